FLOW_DIR := build/flow
FLOW_CORES := 8
FLOW_LOGS := $(FLOW_DIR)/logs
ORFS_WORK := $(CURDIR)/$(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/silba_cci/base
OPENROAD_RUN := /usr/bin/time -f 'elapsed %e s, peak %M KB' openroad -no_init -exit -threads $(FLOW_CORES)
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(FLOW_DIR)/views/$(SRAM).lef $(FLOW_DIR)/views/$(SRAM).lib
DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES = $(shell python3 -c 'import glob, json, sys; print(" ".join(sorted(name for folder in json.load(open(sys.argv[1])).get("inc") or [] for name in glob.glob(folder + "/*.vh"))))' $(DESIGN_JSON))
FLOW_COMMON := flow/load.tcl flow/settings.tcl flow/geometry.tcl scripts/stamp.sh

.PHONY: synth floorplan tapcell scan pdn place spread place-report check-floorplan check-floorplan-bad early FORCE

synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
tapcell: $(FLOW_DIR)/tapcell.odb
scan: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/spread.odb
spread: $(FLOW_DIR)/spread.odb

# run-time views
$(FLOW_DIR)/views.hash: FORCE
	@scripts/stamp.sh $@ flow/prepare_views.tcl $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib

$(SRAM_VIEWS) &: $(FLOW_DIR)/views.hash
	tclsh flow/prepare_views.tcl $(FLOW_DIR)/views

# synthesis
# OpenSTA's Verilog reader rejects the signed ports that hierarchical synthesis writes, so the keyword is
# dropped from the gate netlist, where it means nothing
ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_CORES) PROJECT_ROOT=$(CURDIR) DESIGN_JSON=$(abspath $(DESIGN_JSON))

$(FLOW_DIR)/synth.hash: FORCE $(SRAM_VIEWS)
	@scripts/stamp.sh $@ $(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDES) flow/config.mk flow/synth_keep.tcl flow/silba_cci.sdc constraints/silba_cci_func.sdc $(SRAM_VIEWS)

$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/synth.hash
	rm -rf $(ORFS_WORK)
	mkdir -p $(FLOW_LOGS)
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_LOGS)/synth.log 2>&1 || (tail -40 $(FLOW_LOGS)/synth.log; exit 1)
	sed -i -E 's/^(\s*(input|output|inout|wire|reg)) signed /\1 /' $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS_MAKE) synth >> $(FLOW_LOGS)/synth.log 2>&1 || (tail -40 $(FLOW_LOGS)/synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
	cp $(ORFS_WORK)/reports/sky130hd/silba_cci/base/synth_stat.txt $(FLOW_DIR)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@
	mkdir -p $(FLOW_DIR)/reports
	openroad -no_init -exit flow/synth_report.tcl > $(FLOW_LOGS)/synth_report.log 2>&1 \
		|| (tail -20 $(FLOW_LOGS)/synth_report.log; exit 1)
	@tail -1 $(FLOW_LOGS)/synth_report.log

# own stages
define flow_stage
$(FLOW_DIR)/$(1).hash: FORCE $(FLOW_DIR)/$(2).odb
	@scripts/stamp.sh $$@ $(FLOW_DIR)/$(2).odb flow/$(3).tcl $(FLOW_COMMON) $(4)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).hash
	mkdir -p $(FLOW_LOGS)
	$(OPENROAD_RUN) flow/$(3).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || (tail -40 $(FLOW_LOGS)/$(1).log; exit 1)
	@tail -1 $(FLOW_LOGS)/$(1).log
endef

FLOW_SDC := flow/silba_cci.sdc constraints/silba_cci_func.sdc

$(eval $(call flow_stage,floorplan,synth,floorplan,$(FLOW_SDC)))
$(eval $(call flow_stage,tapcell,floorplan,tapcell,))
$(eval $(call flow_stage,scan,tapcell,scan_replace,))
$(eval $(call flow_stage,pdn,scan,pdn,))
$(eval $(call flow_stage,place,pdn,place,$(FLOW_SDC)))
# the second placement runs on four threads, the count that gave run r26's placement
$(FLOW_DIR)/spread.hash: FORCE $(FLOW_DIR)/place.odb
	@scripts/stamp.sh $@ $(FLOW_DIR)/place.odb flow/spread.tcl flow/backend_settings.tcl $(FLOW_COMMON)

$(FLOW_DIR)/spread.odb: $(FLOW_DIR)/spread.hash
	mkdir -p $(FLOW_LOGS)
	/usr/bin/time -f 'elapsed %e s, peak %M KB' openroad -no_init -exit -threads 4 flow/spread.tcl \
		> $(FLOW_LOGS)/spread.log 2>&1 || (tail -40 $(FLOW_LOGS)/spread.log; exit 1)
	@tail -1 $(FLOW_LOGS)/spread.log

# checks on the placed design
place-report: $(FLOW_DIR)/spread.odb
	$(OPENROAD_RUN) flow/shift_check.tcl > $(FLOW_LOGS)/shift_check.log 2>&1 \
		|| (grep -v '^\[INFO' $(FLOW_LOGS)/shift_check.log | tail -30; exit 1)
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/place_report.tcl > $(FLOW_LOGS)/place_report.log 2>&1 \
		|| (grep -v '^\[INFO' $(FLOW_LOGS)/place_report.log | tail -40; exit 1)
	@grep -E "^(setup|worst path|  [a-z_]+ ->|Total|place report|FAIL)" $(FLOW_LOGS)/place_report.log

check-floorplan: $(FLOW_DIR)/spread.odb
	CHECK_DB=$(FLOW_DIR)/spread.odb CHECK_FIRST_DB=$(FLOW_DIR)/place.odb openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(ok|MISS|check_floorplan)' $(FLOW_LOGS)/check_floorplan.log; exit $$status

# one bad input of check_floorplan: $(1) is the script that breaks a copy of the placed design, $(2) the copy's
# name, $(3) the miss that the check must report on it, $(4) what the copy holds
define floorplan_bad_case
	BREAK_SOURCE=$(FLOW_DIR)/spread.odb BREAK_TARGET=$(FLOW_DIR)/check_bad/$(2).odb \
		openroad -no_init -exit scripts/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
		|| (tail -20 $(FLOW_LOGS)/$(1).log; exit 1)
	CHECK_DB=$(FLOW_DIR)/check_bad/$(2).odb CHECK_FIRST_DB=$(FLOW_DIR)/place.odb openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(FLOW_LOGS)/check_floorplan_$(2).log 2>&1; \
		status=$$?; grep -E '^MISS' $(FLOW_LOGS)/check_floorplan_$(2).log; \
		if [ $$status -eq 0 ]; then echo "check_floorplan passed $(4)"; exit 1; fi; \
		grep -q '$(3)' $(FLOW_LOGS)/check_floorplan_$(2).log \
		|| (echo "check_floorplan failed, but not on $(4)"; exit 1)
	@echo "check_floorplan rejects $(4)"
endef

# the check must fail on a copy of the placed design with bank 0 flipped, on one with an li1 wire, on one
# with a macro pin's buffer moved away, and on a copy of the first placement with a unit moved out of its zone
check-floorplan-bad: $(FLOW_DIR)/spread.odb
	$(call floorplan_bad_case,flip_macro,place_flipped,^MISS  bank 0 orientation,the flipped macro)
	$(call floorplan_bad_case,add_li1_wire,place_li1,^MISS  pins and wires on met1 to met5 only,the li1 wire)
	$(call floorplan_bad_case,move_pin_cell,place_far_pin_cell,^MISS  macro input drivers,the moved pin buffer)
	BREAK_SOURCE=$(FLOW_DIR)/place.odb BREAK_TARGET=$(FLOW_DIR)/check_bad/place_first_unit_moved.odb \
		openroad -no_init -exit scripts/move_unit.tcl > $(FLOW_LOGS)/move_unit.log 2>&1 \
		|| (tail -20 $(FLOW_LOGS)/move_unit.log; exit 1)
	CHECK_FIRST_DB=$(FLOW_DIR)/check_bad/place_first_unit_moved.odb CHECK_DB=$(FLOW_DIR)/spread.odb \
		openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_unit_moved.log 2>&1; \
		status=$$?; grep -E '^MISS' $(FLOW_LOGS)/check_floorplan_unit_moved.log; \
		if [ $$status -eq 0 ]; then echo "check_floorplan passed the moved unit"; exit 1; fi; \
		grep -q '^MISS  units u_registers: first placement' $(FLOW_LOGS)/check_floorplan_unit_moved.log \
		|| (echo "check_floorplan failed, but not on the moved unit"; exit 1)
	@echo "check_floorplan rejects the moved unit"

early: $(FLOW_DIR)/spread.odb
	signoff run signoff/silba_cci.toml -j $(FLOW_CORES) --early $(FLOW_DIR)/spread.odb --out build/signoff-early

FORCE:
