A1_LOGS := $(A1_FLOW_DIR)/logs
A1_SIGNOFF_OUT := build/signoff-a1
A1_MAKE = $(MAKE) --no-print-directory BACKEND_DIR=$(A1_FLOW_DIR)

.PHONY: a1 a1-eco a1-gds a1-views a1-scan-shift a1-reset-sim check-landings check-landings-bad signoff-a1

# the rules below belong to the make that holds A0 in FLOW_DIR. the A1 synthesis runs the A0 synthesis stage in
# a make of its own with FLOW_DIR set to the A1 folder, and the A1 GDS and views come from a make with
# BACKEND_DIR set to it, where these rules would point the ECO at its own result
ifneq ($(FLOW_DIR),$(A1_FLOW_DIR))
ifeq ($(BACKEND_DIR),$(FLOW_DIR))

a1: a1-synth a1-gds
a1-eco: $(A1_FLOW_DIR)/final.odb

# the metal-only ECO on the routed A0 database, redone when the content of its inputs changes
$(A1_FLOW_DIR)/eco.hash: FORCE $(FLOW_DIR)/final.odb
	@scripts/stamp.sh $@ $(FLOW_DIR)/final.odb flow/eco_a1.tcl flow/eco_landings.tcl flow/route_common.tcl flow/guides.tcl flow/guides_kept.tcl $(BACKEND_COMMON) \
		$(FLOW_SDC)

$(A1_FLOW_DIR)/final.odb: $(A1_FLOW_DIR)/eco.hash
	mkdir -p $(A1_LOGS)
	BACKEND_DIR=$(A1_FLOW_DIR) /usr/bin/time -f 'elapsed %e s, peak %M KB' taskset -c $(BACKEND_CPUS) \
		openroad -no_init -exit -threads $(BACKEND_CORES) flow/eco_a1.tcl > $(A1_LOGS)/eco.log 2>&1 \
		|| (grep -v '^\[INFO' $(A1_LOGS)/eco.log | tail -40; exit 1)
	@grep -E '^(fill|free spare|change|line_first|spare|nets with|router|antenna round|landings|eco |after eco|electrical)' $(A1_LOGS)/eco.log
	@tail -1 $(A1_LOGS)/eco.log

$(A1_FLOW_DIR)/final.def $(A1_FLOW_DIR)/final.v: $(A1_FLOW_DIR)/final.odb

# GDS and hand-off views of A1, by the A0 rules on the A1 folder
a1-gds: a1-eco
	$(A1_MAKE) $(A1_FLOW_DIR)/final.gds

a1-views: a1-eco
	$(A1_MAKE) views

# own checks on the A1 netlist. the ECO keeps every scan chain of A0, so the chains come from the A0 stitch
a1-scan-shift: $(A1_FLOW_DIR)/final.v $(FLOW_DIR)/stitch.odb
	scripts/scan_shift.sh $(A1_FLOW_DIR)/final.v $(FLOW_DIR)/reports/scan_chains.tsv $(A1_FLOW_DIR)/sim/scan

a1-reset-sim: $(A1_FLOW_DIR)/final.v
	scripts/reset_sim.sh $(A1_FLOW_DIR)/final.v $(A1_FLOW_DIR)/sim/reset

# li1 of the A1 landings against A0's. the check must fail on a copy of the A1 database with one landing moved
# past its pin
check-landings: $(A1_FLOW_DIR)/final.odb
	mkdir -p $(A1_LOGS)
	REFERENCE_DB=$(FLOW_DIR)/final.odb CHECK_DB=$(A1_FLOW_DIR)/final.odb $(BACKEND_CHECK) scripts/check_landings.tcl \
		> $(A1_LOGS)/check_landings.log 2>&1; status=$$?; grep -E '^(ok|MISS)' $(A1_LOGS)/check_landings.log; exit $$status

check-landings-bad: $(A1_FLOW_DIR)/final.odb
	mkdir -p $(A1_FLOW_DIR)/check_bad $(A1_LOGS)
	BREAK_SOURCE=$(A1_FLOW_DIR)/final.odb BREAK_TARGET=$(A1_FLOW_DIR)/check_bad/final_landing.odb $(BACKEND_CHECK) \
		scripts/move_landing.tcl > $(A1_LOGS)/move_landing.log 2>&1 || (tail -20 $(A1_LOGS)/move_landing.log; exit 1)
	REFERENCE_DB=$(FLOW_DIR)/final.odb CHECK_DB=$(A1_FLOW_DIR)/check_bad/final_landing.odb $(BACKEND_CHECK) \
		scripts/check_landings.tcl > $(A1_LOGS)/check_landings_bad.log 2>&1; \
		status=$$?; net=$$(sed -n 's/^moved landing of \(.*\) at .*/\1/p' $(A1_LOGS)/move_landing.log); \
		grep -E '^MISS' $(A1_LOGS)/check_landings_bad.log; \
		if [ $$status -eq 0 ]; then echo "check_landings passed a moved landing"; exit 1; fi; \
		grep -qF "differs: new $$net " $(A1_LOGS)/check_landings_bad.log \
		|| (echo "check_landings failed, but not on $$net"; exit 1)
	@echo "check_landings rejects the moved landing"

# the sign-off command on level silba_cci_a1 and the own checks on A1, the base-layer comparison of the two GDS
# files and its bad input among them, failing if any of them failed
signoff-a1: a1 a1-views
	status=0; \
	taskset -c $(BACKEND_CPUS) signoff run signoff/silba_cci_a1.toml -j $(BACKEND_CORES) --out $(A1_SIGNOFF_OUT) \
		$(SIGNOFF_FLAGS) || status=1; \
	for check in a1-scan-shift a1-reset-sim compare-base-layers compare-base-layers-bad check-landings check-landings-bad; do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

endif
endif
