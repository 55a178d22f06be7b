export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = srsce
export DESIGN_NICKNAME = srsce

export SKIP_REPORT_METRICS = 1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SDC_FILE = $(FLOW_SCRIPTS)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 904.224
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the outline that 54% utilization and 2.2:1 gave the netlist at the RTL freeze, kept fixed since
export DIE_AREA = 0 0 351.397 161.892
export CORE_AREA = 2.052 2.160 349.380 159.840
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl
# run 9 lost 31 ps of setup between the tree's estimate and the routed extraction, so every repair keeps
# that much in hand
export REPAIR_SETUP_MARGIN = 30
export SETUP_SLACK_MARGIN = $(REPAIR_SETUP_MARGIN)
export TNS_END_PERCENT = 100
# repair_timing's buffer removal took the buffers of some scan ports away in run 9
export SKIP_BUFFER_REMOVAL = 1
# run 9's repair left buffers driving long nets up to 367.7 ps of slew at SS against the 320 ps limit
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree, routing and final report
export FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
