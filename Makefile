SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/silba_cci.toml

.PHONY: all tables cases bench mutants ci test signoff clean

all: place

tables:
	$(PYTHON) model/tables.py

cases:
	$(PYTHON) model/make_cases.py
	$(PYTHON) model/make_cases.py --revision A1

# function checks that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-mutants

include flow/flow.mk
include flow/backend.mk
include flow/a1.mk
include flow/eco.mk

# what CI runs on every landing
ci: mutants place place-report check-floorplan check-floorplan-bad early

test: ci

clean:
	rm -rf build/flow build/signoff-*
