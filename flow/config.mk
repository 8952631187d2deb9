# COMMON
export DESIGN_NAME = chengde_fdi
export PLATFORM = asap7

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(PROJECT_ROOT)/flow
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json

export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang

export FUNC_SDC ?= $(PROJECT_ROOT)/constraints/func.sdc
export SDC_FILE = $(FLOW_DIR)/flow.sdc

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair as well.
export SDC_TEST_PINS_FREE = 1

# LVT comes first, so it gives the flops, ties and clock buffers
export ASAP7_USE_VT = LVT SLVT

# CORNER picks the Liberty that Yosys maps to and the supply of the drop analysis
export CORNER = WC
export CORNERS = slow fast

# The SDC drives the inputs with the RVT BUFx2 of the port budgets, so the
# RVT buffers are read at both corners and barred from the netlist.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Every repair_design of the flow, at the floorplan, placement and global
# route, fixes slew to 20% below the Liberty limit. Without it the lane
# broadcast nets, fed by SDFHx1 over half the core, came out 40 ps over the
# 320 ps limit at SS once extracted.
export SLEW_MARGIN = 20

# 1.1 GHz GRADE
# Repair leaves 20 ps of setup slack, and the hold pass 40 ps, because the
# port paths at 909 ps lost 10 to 19 ps between the tree and global routing
# in grade-1, where the stream ready inputs ended at +2.4 ps.
ifeq ($(FLOW_VARIANT),1100)
export SETUP_SLACK_MARGIN = 20
export HOLD_SETUP_MARGIN = 40
endif

# SYNTHESIS
# The core period of the speed grade, from constraints/grade_GRADE.tcl
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The stock adder map ties every sum to FAx1 and HAxp5, which are slow at SS
export ADDER_MAP_FILE =

export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# POWER
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# The 1.1 GHz grade draws 10% more current through the same M8 and M9
# straps. Its M5 straps stand twice as dense, which took the projected VSS
# drop in the north-east corner from 1.97% to 1.00% (grade-0).
ifeq ($(FLOW_VARIANT),1100)
export PDN_M5_PITCH = 2.7
endif

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# The FFT stage registers take the balance target of flow/balance.tcl for
# global placement and for one setup repair after the placement repair.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_balance.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_balance.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# CLOCK
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# Timing repair moves to POST_CTS_TCL, after the SDC is read on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export HOLD_SLACK_MARGIN = 15

# ROUTING
# The stock metrics report times both corners again at every stage, about a
# minute and a half here. make report reads the saved stages instead.
export SKIP_REPORT_METRICS = 1
# Routing obstructions keep other nets' M4 line ends out of the end-of-line
# keep-out of the SRAM pins (flow/pin_keepout.tcl); they are taken out again
# after detailed routing. The repair after global routing fixes hold with
# the kit's hold buffers (flow/hold_repair.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_release.tcl

# ECO
# flow/eco.tcl balances the stages on the routed database, and
# flow/eco_hold.tcl repairs hold on it with the extracted parasitics.
# A repair to 10 ps at FF ended at 9.2 ps once its buffers were routed and
# extracted, and at 10.3 ps in the sign-off, 5.3 ps above the floor. More
# margin puts more hold buffers on the stream ready inputs, whose setup at
# SS the 10 ps repair already took from 81 to 27 ps.
export ECO_HOLD_MARGIN = 10

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
