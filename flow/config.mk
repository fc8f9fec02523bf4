# camaqua-irr settings for OpenROAD-flow-scripts, by stage

export DESIGN_NAME = camaqua_irr
export DESIGN_NICKNAME = camaqua_irr
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
MACRO_VIEWS ?= $(WORK_HOME)/macros
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_SRAMS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# macros
SRAMS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT_SRAMS)/gds/$(sram).gds)

# corners
# The SRAMs have a typical view only, which the SDC derates by 10% at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# ABC's area script maps for delay, and leaving adders and the generic ABC pass to it gave the
# fastest logic on sky130hd at this size, for about a tenth more area.
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_ASPECT = 1.5
export CORE_MARGIN = 4
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export MACRO_CHANNEL = 60
export MACRO_STRIP = 40
export SOUTH_PIN_GAP = 300
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/capture.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl

# placement, clock tree, routing and repair
# These settings do not reach synthesis or the floorplan, so the make stages count them from global
# placement on, and a change in them leaves synthesis and the floorplan as they are.
include $(PROJECT_ROOT)/flow/place.mk
