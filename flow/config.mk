export PLATFORM = sky130hd
export DESIGN_NAME = silba_cci
export DESIGN_NICKNAME = silba_cci

PROJECT_ROOT ?= $(CURDIR)
VIEWS_DIR ?= $(PROJECT_ROOT)/build/flow/views

DESIGN_JSON ?= $(PROJECT_ROOT)/design.json

export VERILOG_FILES := $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) $(PROJECT_ROOT))
export VERILOG_INCLUDE_DIRS := $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON) $(PROJECT_ROOT))
export SDC_FILE = $(PROJECT_ROOT)/flow/silba_cci.sdc

# macros
export ADDITIONAL_LEFS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# corners
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# units stay whole so that equal pipeline registers of different units are not merged across the die,
# while wrappers and other small modules below the threshold are flattened into their unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export ABC_AREA = 1
# an empty adder map and no ABC inside synth keep adders off the slow ripple cells of the kit's map
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500
# the sine and coefficient tables are read-only arrays of up to 1024 words that synthesis maps to logic
export SYNTH_MEMORY_MAX_BITS = 16384
