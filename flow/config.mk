PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build

export DESIGN_NAME = cataract
export DESIGN_NICKNAME = cataract
export PLATFORM = asap7
export NUM_CORES = 4

# synthesis
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/cataract/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

SRAM_MACROS = fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# repair runs at both corners, and the SRAMs have only their typical view in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform's bars and the flop without a scan twin; the platform would overwrite a plain setting.
# Hold repair after the tree needs the HB*xp67 buffers freed again.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# floorplan
-include $(BUILD_DIR)/cataract/outline.mk
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# place
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan.tcl
export PLACE_PINS_ARGS = -exclude top:* -exclude right:*
export PLACE_DENSITY_LB_ADDON = 0.2
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# cts
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# the constraints' signal slew limit, and B0's, which the repairs after the tree keep to
export SIGNAL_SLEW_LIMIT = 150
export REPAIR_SLEW_LIMIT = 110

# route
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_repair.tcl
# The platform appends its fillers and decap cells of the other two Vt flavours to this list, so the
# fill after routing holds decaps too. Every routed layout so far took them without a routing or DRC fault.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# final
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_prepare.tcl
