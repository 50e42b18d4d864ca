BACKEND_DIR ?= $(FLOW_DIR)
PLACE_DB ?= $(FLOW_DIR)/spread.odb
BACKEND_CORES := 12
BACKEND_CPUS ?= 2-13
BACKEND_LOGS := $(BACKEND_DIR)/logs
HANDOFF := $(BACKEND_DIR)/handoff
BACKEND_RUN := BACKEND_DIR=$(BACKEND_DIR) PLACE_DB=$(PLACE_DB) /usr/bin/time -f 'elapsed %e s, peak %M KB' \
	taskset -c $(BACKEND_CPUS) openroad -no_init -exit -threads $(BACKEND_CORES)
BACKEND_CHECK := BACKEND_DIR=$(BACKEND_DIR) taskset -c $(BACKEND_CPUS) openroad -no_init -exit
BACKEND_COMMON := flow/backend.tcl flow/backend_settings.tcl $(FLOW_COMMON)
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

.PHONY: spares stitch cts groute route eco final gds views backend check-spares check-spares-bad scan-shift \
	scan-shift-bad reset-sim reset-sim-bad clock-report clock-report-bad clock-slew-bad check-final-floorplan \
	compare-base-layers compare-base-layers-bad check-groute check-groute-bad own-checks signoff

spares: $(BACKEND_DIR)/spares.odb
stitch: $(BACKEND_DIR)/stitch.odb
cts: $(BACKEND_DIR)/cts.odb
groute: $(BACKEND_DIR)/groute.odb
route: $(BACKEND_DIR)/route.odb
eco: $(BACKEND_DIR)/eco.odb
final: $(BACKEND_DIR)/final.odb
gds: $(BACKEND_DIR)/final.gds
views: $(HANDOFF)/views.done
backend: gds views

# stages after global placement, each redone when the content of its inputs changes
define backend_stage
$(BACKEND_DIR)/$(1).hash: FORCE $(2)
	@scripts/stamp.sh $$@ $(2) flow/$(3).tcl $(BACKEND_COMMON) $(4)

$(BACKEND_DIR)/$(1).odb: $(BACKEND_DIR)/$(1).hash
	mkdir -p $(BACKEND_LOGS)
	$(BACKEND_RUN) flow/$(3).tcl > $(BACKEND_LOGS)/$(1).log 2>&1 || (grep -v '^\[INFO' $(BACKEND_LOGS)/$(1).log | tail -40; exit 1)
	@grep -E '^(spare|chain|[0-9]+ +(adc|msg)_clk|after|global route|ungated|adc_clk|port registers|idle|detailed route|repair|electrical|antenna round|antenna nets|router violations|routing round|nets with new|eco)' $(BACKEND_LOGS)/$(1).log || true
	@tail -1 $(BACKEND_LOGS)/$(1).log
endef

$(eval $(call backend_stage,spares,$(PLACE_DB),spares,))
$(eval $(call backend_stage,stitch,$(BACKEND_DIR)/spares.odb,scan_stitch,$(FLOW_SDC)))
$(eval $(call backend_stage,cts_tree,$(BACKEND_DIR)/stitch.odb,cts,$(FLOW_SDC)))
$(eval $(call backend_stage,cts,$(BACKEND_DIR)/cts_tree.odb,cts_repair,$(FLOW_SDC)))
$(eval $(call backend_stage,groute,$(BACKEND_DIR)/cts.odb,groute,flow/guides.tcl $(FLOW_SDC)))
# the first detailed route, then two repair rounds, each in a session of its own on the parasitics that the
# stage before extracted
REPAIR_COMMON := flow/route_repair.tcl flow/route_common.tcl flow/guides.tcl flow/guides_kept.tcl $(FLOW_SDC)
$(eval $(call backend_stage,route_unrepaired,$(BACKEND_DIR)/groute.odb,droute,flow/route_common.tcl $(FLOW_SDC)))
$(eval $(call backend_stage,route_repaired,$(BACKEND_DIR)/route_unrepaired.odb,route_repair_1,$(REPAIR_COMMON) \
	$(BACKEND_DIR)/route_slow.spef $(BACKEND_DIR)/route_fast.spef))
$(eval $(call backend_stage,route,$(BACKEND_DIR)/route_repaired.odb,route_repair_2,$(REPAIR_COMMON) \
	$(BACKEND_DIR)/route_repaired_slow.spef $(BACKEND_DIR)/route_repaired_fast.spef))
# the closing ECO on the second round's route and parasitics: repeaters on the nets still over the slew limit and
# diodes on the nets still breaking an antenna rule, with only the changed nets routed again
$(eval $(call backend_stage,eco,$(BACKEND_DIR)/route.odb,eco,flow/route_common.tcl flow/guides.tcl flow/guides_kept.tcl $(FLOW_SDC) \
	$(BACKEND_DIR)/route_final_slow.spef $(BACKEND_DIR)/route_final_fast.spef))
$(eval $(call backend_stage,final,$(BACKEND_DIR)/eco.odb,finish,))

$(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.v: $(BACKEND_DIR)/final.odb
$(BACKEND_DIR)/route_slow.spef $(BACKEND_DIR)/route_fast.spef: $(BACKEND_DIR)/route_unrepaired.odb
$(BACKEND_DIR)/route_repaired_slow.spef $(BACKEND_DIR)/route_repaired_fast.spef: $(BACKEND_DIR)/route_repaired.odb
$(BACKEND_DIR)/route_final_slow.spef $(BACKEND_DIR)/route_final_fast.spef: $(BACKEND_DIR)/route.odb

# the final database of the folder. make brings A0's up to date through the stages above; any other folder
# (the A1 ECO's, or a test copy) must already hold final.odb and final.def, which a content stamp then stands for
ifeq ($(BACKEND_DIR),$(FLOW_DIR))
FINAL_DB := $(BACKEND_DIR)/final.odb
else
FINAL_DB := $(BACKEND_DIR)/final_given.hash
$(FINAL_DB): FORCE
	@scripts/stamp.sh $@ $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.def
endif

# GDS
# klayout reads the LEF paths relative to the DEF's folder, so the layer file is written for that folder
$(BACKEND_DIR)/final.gds: $(FINAL_DB)
	mkdir -p $(BACKEND_LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
		--output $(BACKEND_DIR)/klayout.lyt --reference-dir $(CURDIR)/$(BACKEND_DIR) \
		--lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
		$(CURDIR)/$(FLOW_DIR)/views/$(SRAM).lef
	taskset -c $(BACKEND_CPUS) klayout -zz -rd design_name=silba_cci -rd in_def=$(BACKEND_DIR)/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM).gds" \
		-rd seal_file="" -rd layer_map="" -rd out_file=$(BACKEND_DIR)/final_part.gds -rd tech_file=$(BACKEND_DIR)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_LOGS)/gds.log 2>&1 || (tail -20 $(BACKEND_LOGS)/gds.log; exit 1)
	@! grep -E '^\[ERROR\]' $(BACKEND_LOGS)/gds.log
	mv $(BACKEND_DIR)/final_part.gds $@

# hand-off views: parasitics and a timing model in one session a corner, then the constraints in one session a
# mode, and the GDS
VIEW_MODES := func shift
HANDOFF_FILES := silba_cci.gds silba_cci.lef silba_cci.v silba_cci_pg.v \
	$(foreach corner,$(VIEW_CORNERS),silba_cci_$(corner).lib silba_cci_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),silba_cci_$(mode).sdc)
$(HANDOFF)/views.done: $(FINAL_DB) $(BACKEND_DIR)/final.gds flow/views.tcl flow/views_sdc.tcl \
		$(foreach mode,$(VIEW_MODES),constraints/silba_cci_$(mode).sdc)
	mkdir -p $(HANDOFF) $(BACKEND_LOGS)
	rm -f $@ $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(BACKEND_RUN) flow/views.tcl > $(BACKEND_LOGS)/views_$$corner.log 2>&1 \
			|| { grep -v '^\[INFO' $(BACKEND_LOGS)/views_$$corner.log | tail -20; exit 1; }; \
		tail -1 $(BACKEND_LOGS)/views_$$corner.log; \
	done
	for mode in $(VIEW_MODES); do \
		VIEW_MODE=$$mode $(BACKEND_RUN) flow/views_sdc.tcl > $(BACKEND_LOGS)/views_$$mode.log 2>&1 \
			|| { grep -v '^\[INFO' $(BACKEND_LOGS)/views_$$mode.log | tail -20; exit 1; }; \
		tail -1 $(BACKEND_LOGS)/views_$$mode.log; \
	done
	cp $(BACKEND_DIR)/final.gds $(HANDOFF)/silba_cci.gds
	for view in $(HANDOFF_FILES); do \
		test -s $(HANDOFF)/$$view || { echo "hand-off view $(HANDOFF)/$$view missing or empty"; exit 1; }; \
	done
	touch $@

# own checks
check-spares: $(BACKEND_DIR)/final.odb
	CHECK_DB=$(BACKEND_DIR)/final.odb $(BACKEND_CHECK) scripts/check_spares.tcl > $(BACKEND_LOGS)/check_spares.log 2>&1; \
		status=$$?; grep -E '^(ok|MISS|check_spares)' $(BACKEND_LOGS)/check_spares.log; exit $$status

# the check must fail on a copy of the final design with one hub cluster removed
check-spares-bad: $(BACKEND_DIR)/final.odb
	mkdir -p $(BACKEND_DIR)/check_bad
	BREAK_SOURCE=$(BACKEND_DIR)/final.odb BREAK_TARGET=$(BACKEND_DIR)/check_bad/final_no_cluster.odb \
		$(BACKEND_CHECK) scripts/remove_cluster.tcl > $(BACKEND_LOGS)/remove_cluster.log 2>&1 \
		|| (tail -20 $(BACKEND_LOGS)/remove_cluster.log; exit 1)
	CHECK_DB=$(BACKEND_DIR)/check_bad/final_no_cluster.odb $(BACKEND_CHECK) scripts/check_spares.tcl \
		> $(BACKEND_LOGS)/check_spares_bad.log 2>&1; \
		status=$$?; grep -E '^MISS' $(BACKEND_LOGS)/check_spares_bad.log; \
		if [ $$status -eq 0 ]; then echo "check_spares passed a design with a cluster removed"; exit 1; fi; \
		grep -q '^MISS .* cells beyond' $(BACKEND_LOGS)/check_spares_bad.log \
		|| (echo "check_spares failed, but not on distance"; exit 1)
	@echo "check_spares rejects the missing cluster"

scan-shift: $(BACKEND_DIR)/final.v $(BACKEND_DIR)/stitch.odb
	scripts/scan_shift.sh $(BACKEND_DIR)/final.v $(BACKEND_DIR)/reports/scan_chains.tsv $(BACKEND_DIR)/sim/scan

# the shift must fail on a copy of the final netlist with one chain cut in its middle
scan-shift-bad: $(BACKEND_DIR)/final.v $(BACKEND_DIR)/stitch.odb
	mkdir -p $(BACKEND_DIR)/check_bad
	python3 scripts/break_netlist.py scan $(BACKEND_DIR)/final.v $(BACKEND_DIR)/check_bad/final_cut_chain.v \
		$(BACKEND_DIR)/reports/scan_chains.tsv
	if scripts/scan_shift.sh $(BACKEND_DIR)/check_bad/final_cut_chain.v $(BACKEND_DIR)/reports/scan_chains.tsv \
		$(BACKEND_DIR)/sim/scan_bad; then echo "scan shift passed a cut chain"; exit 1; fi
	@echo "scan shift rejects the cut chain"

reset-sim: $(BACKEND_DIR)/final.v
	scripts/reset_sim.sh $(BACKEND_DIR)/final.v $(BACKEND_DIR)/sim/reset

# the reset simulation must fail on a copy of the final netlist whose out_lock register lost its reset
reset-sim-bad: $(BACKEND_DIR)/final.v
	mkdir -p $(BACKEND_DIR)/check_bad
	python3 scripts/break_netlist.py reset $(BACKEND_DIR)/final.v $(BACKEND_DIR)/check_bad/final_no_reset.v
	if scripts/reset_sim.sh $(BACKEND_DIR)/check_bad/final_no_reset.v $(BACKEND_DIR)/sim/reset_bad; then \
		echo "reset simulation passed an unreset out_lock"; exit 1; fi
	@echo "reset simulation rejects the unreset out_lock"

clock-report: $(HANDOFF)/views.done
	for mode in func shift; do \
		CHECK_DB=$(BACKEND_DIR)/final.odb MODE=$$mode $(BACKEND_CHECK) scripts/clock_report.tcl \
			> $(BACKEND_LOGS)/clock_report_$$mode.log 2>&1; \
		echo $$? > $(BACKEND_LOGS)/clock_report_$$mode.status; \
		grep -v '^\[' $(BACKEND_LOGS)/clock_report_$$mode.log | grep -E '^(corner|ss|tt|ff|ok|MISS|note|clock_report)'; \
	done; \
	! grep -qv '^0$$' $(BACKEND_LOGS)/clock_report_func.status $(BACKEND_LOGS)/clock_report_shift.status

# the report must fail on a copy of the final design with a capture register's clock delayed
clock-report-bad: $(BACKEND_DIR)/final.odb
	mkdir -p $(BACKEND_DIR)/check_bad
	BREAK_SOURCE=$(BACKEND_DIR)/final.odb BREAK_TARGET=$(BACKEND_DIR)/check_bad/final_late_capture.odb \
		$(BACKEND_CHECK) scripts/delay_capture_clock.tcl > $(BACKEND_LOGS)/delay_capture_clock.log 2>&1 \
		|| (tail -20 $(BACKEND_LOGS)/delay_capture_clock.log; exit 1)
	CHECK_DB=$(BACKEND_DIR)/check_bad/final_late_capture.odb PARASITICS=placement MODE=func $(BACKEND_CHECK) \
		scripts/clock_report.tcl > $(BACKEND_LOGS)/clock_report_bad.log 2>&1; \
		status=$$?; grep -E '^MISS' $(BACKEND_LOGS)/clock_report_bad.log; \
		if [ $$status -eq 0 ]; then echo "clock report passed a late capture register"; exit 1; fi; \
		grep -q '^MISS .*port registers' $(BACKEND_LOGS)/clock_report_bad.log \
		|| (echo "clock report failed, but not on the port registers"; exit 1)
	@echo "clock report rejects the late capture register"

# the report must fail on slew on a copy of the final design with one clock leaf buffer downsized, at that buffer's net
clock-slew-bad: $(BACKEND_DIR)/final.odb
	mkdir -p $(BACKEND_DIR)/check_bad
	BREAK_SOURCE=$(BACKEND_DIR)/final.odb BREAK_TARGET=$(BACKEND_DIR)/check_bad/final_weak_leaf.odb \
		$(BACKEND_CHECK) scripts/downsize_clock_leaf.tcl > $(BACKEND_LOGS)/downsize_clock_leaf.log 2>&1 \
		|| (tail -20 $(BACKEND_LOGS)/downsize_clock_leaf.log; exit 1)
	CHECK_DB=$(BACKEND_DIR)/check_bad/final_weak_leaf.odb PARASITICS=placement MODE=func $(BACKEND_CHECK) \
		scripts/clock_report.tcl > $(BACKEND_LOGS)/clock_slew_bad.log 2>&1; \
		status=$$?; grep -E '^MISS .* slew ' $(BACKEND_LOGS)/clock_slew_bad.log; \
		if [ $$status -eq 0 ]; then echo "clock report passed a downsized clock leaf buffer"; exit 1; fi; \
		net=$$(sed -n 's/^output net //p' $(BACKEND_LOGS)/downsize_clock_leaf.log); \
		grep -E '^MISS .* slew ' $(BACKEND_LOGS)/clock_slew_bad.log | grep -qF " of net $$net," \
		|| (echo "clock report failed, but not on the slew behind the downsized buffer"; exit 1)
	@echo "clock report rejects the downsized clock leaf buffer"

check-final-floorplan: $(BACKEND_DIR)/final.odb
	CHECK_DB=$(BACKEND_DIR)/final.odb $(BACKEND_CHECK) scripts/check_floorplan.tcl > $(BACKEND_LOGS)/check_final_floorplan.log 2>&1; \
		status=$$?; grep -E '^(ok|MISS|check_floorplan)' $(BACKEND_LOGS)/check_final_floorplan.log; exit $$status

# gates before detailed routing, on the global route
check-groute: $(BACKEND_DIR)/groute.odb
	CHECK_DB=$(BACKEND_DIR)/groute.odb GROUTE_LOG=$(BACKEND_LOGS)/groute.log $(BACKEND_CHECK) scripts/check_groute.tcl \
		> $(BACKEND_LOGS)/check_groute.log 2>&1; \
		status=$$?; grep -E '^(ok|MISS|check_groute)' $(BACKEND_LOGS)/check_groute.log; grep -E '^      detour' $(BACKEND_LOGS)/check_groute.log | head -20; \
	CHECK_DB=$(BACKEND_DIR)/groute.odb $(BACKEND_CHECK) scripts/check_floorplan.tcl > $(BACKEND_LOGS)/check_groute_floorplan.log 2>&1; \
		floorplan=$$?; grep -E '^(ok|MISS).*(region|fence|units|strips)' $(BACKEND_LOGS)/check_groute_floorplan.log; \
	CHECK_DB=$(BACKEND_DIR)/groute.odb $(BACKEND_CHECK) scripts/channel_traffic.tcl > $(BACKEND_LOGS)/channel_traffic.log 2>&1 \
		|| (tail -20 $(BACKEND_LOGS)/channel_traffic.log; exit 1); \
	grep -v '^\[' $(BACKEND_LOGS)/channel_traffic.log | grep -E '^(area|h[12]|v[12]|hub|mouth)'; \
	test $$status -eq 0 && ! grep -qE '^MISS.*region' $(BACKEND_LOGS)/check_groute_floorplan.log

# the gates must fail on a copy of the global route with one short net given a long detour
check-groute-bad: $(BACKEND_DIR)/groute.odb
	mkdir -p $(BACKEND_DIR)/check_bad
	BREAK_SOURCE=$(BACKEND_DIR)/groute.odb BREAK_TARGET=$(BACKEND_DIR)/check_bad/groute_detour.odb \
		$(BACKEND_CHECK) scripts/stretch_guide.tcl > $(BACKEND_LOGS)/stretch_guide.log 2>&1 \
		|| (tail -20 $(BACKEND_LOGS)/stretch_guide.log; exit 1)
	CHECK_DB=$(BACKEND_DIR)/check_bad/groute_detour.odb GROUTE_LOG=$(BACKEND_LOGS)/groute.log $(BACKEND_CHECK) \
		scripts/check_groute.tcl > $(BACKEND_LOGS)/check_groute_bad.log 2>&1; \
		net=$$(sed -n 's/^stretched //p' $(BACKEND_LOGS)/stretch_guide.log); \
		grep -qF "detour $$net:" $(BACKEND_LOGS)/check_groute_bad.log \
		|| (echo "check_groute did not report the stretched net $$net"; exit 1)
	@echo "check_groute rejects the detoured net"

# base layers of the two revisions
# a metal-only revision may change mcon, met1 to met5 and the vias, and nothing below them
COMPARE_A0_GDS ?= $(FLOW_DIR)/final.gds
COMPARE_A1_GDS ?= build/flow_a1/final.gds
COMPARE_RUN := taskset -c $(BACKEND_CPUS) /usr/bin/time -f 'elapsed %e s, peak %M KB' \
	$(PYTHON) scripts/compare_base_layers.py --threads $(BACKEND_CORES)

compare-base-layers: $(COMPARE_A0_GDS) $(COMPARE_A1_GDS)
	mkdir -p $(BACKEND_LOGS)
	$(COMPARE_RUN) $(COMPARE_A0_GDS) $(COMPARE_A1_GDS) > $(BACKEND_LOGS)/compare_base_layers.log 2>&1; \
		status=$$?; cat $(BACKEND_LOGS)/compare_base_layers.log; exit $$status

# the comparison must fail on a base layer for a copy of the A1 GDS with one standard cell moved by a site
compare-base-layers-bad: $(COMPARE_A0_GDS) $(COMPARE_A1_GDS)
	mkdir -p $(BACKEND_DIR)/check_bad $(BACKEND_LOGS)
	taskset -c $(BACKEND_CPUS) $(PYTHON) scripts/move_gds_cell.py $(COMPARE_A1_GDS) $(BACKEND_DIR)/check_bad/final_moved_cell.gds
	$(COMPARE_RUN) $(COMPARE_A0_GDS) $(BACKEND_DIR)/check_bad/final_moved_cell.gds \
		> $(BACKEND_LOGS)/compare_base_layers_bad.log 2>&1; \
		status=$$?; grep -E '^MISS|^compare_base_layers|^elapsed' $(BACKEND_LOGS)/compare_base_layers_bad.log; \
		if [ $$status -eq 0 ]; then echo "compare_base_layers passed a moved cell"; exit 1; fi; \
		grep -qE '^MISS +base +diff\.drawing ' $(BACKEND_LOGS)/compare_base_layers_bad.log \
		|| (echo "compare_base_layers failed, but not on diffusion"; exit 1)
	@echo "compare_base_layers rejects the moved cell"

own-checks: check-spares check-spares-bad scan-shift scan-shift-bad reset-sim reset-sim-bad clock-report clock-report-bad \
	clock-slew-bad check-final-floorplan

# sign-off runs the whole build, the command and the own checks, and fails if any of them failed.
# SIGNOFF_FLAGS passes more options to the command, such as --record. Each level that SIGNOFF_LEVELS names is
# built and signed off afterwards by its own target signoff-LEVEL (a1: the ECO, flow/eco.mk)
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS ?= a1
signoff: backend
	mkdir -p $(BACKEND_LOGS)
	status=0; \
	taskset -c $(BACKEND_CPUS) signoff run signoff/silba_cci.toml -j $(BACKEND_CORES) --out build/signoff $(SIGNOFF_FLAGS) || status=1; \
	for check in check-spares check-spares-bad scan-shift scan-shift-bad reset-sim reset-sim-bad clock-report clock-report-bad \
		clock-slew-bad check-final-floorplan; do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
		$(MAKE) --no-print-directory signoff-$$level || { echo "level $$level failed"; status=1; }; \
	done; \
	exit $$status
