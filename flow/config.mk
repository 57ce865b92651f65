# Kluang-XCE settings for OpenROAD-flow-scripts
FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = kluang_xce
export DESIGN_NICKNAME = kluang_xce
export PLATFORM = asap7

# The behavioural SRAM model never enters synthesis: the macro is a black box
# from its Liberty view. The files are named relative to the checkout, in which
# the Makefile runs the flow: the Verilog reader writes a source file's path into
# the names of function-call results (one reached r09's final netlist, SPEF and
# database from rtl/edge_fifo.v) and into the src attributes, so with full paths
# the netlist depended on where the checkout lay.
export VERILOG_FILES ?= $(filter-out rtl/macros/%, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE ?= $(WORK_HOME)/flow.sdc

# libraries and corners
# LVT comes first, so flops, clock buffers and ties are LVT. SLVT is for timing
# repair, and RVT is loaded because the ports' driving cell is BUFx2 in RVT.
# The SRAM has only a typical view, which serves both corners (the SDC derates
# it by 10%).
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The stock metrics reports can hang in report_checks where a clock passes the
# controllers' gates ahead of a -reference_pin, and they cost half a minute a
# stage. place_report.tcl gives the placement figures.
export SKIP_REPORT_METRICS = 1

# synthesis
# Adders are left to Yosys's own mapping with a Kogge-Stone carry tree, not the
# platform's FAx1/HAxp5 map, whose ripple chains miss 941 ps in the 35-bit bank
# loop. -noabc leaves all mapping to one ABC run, and ABC_AREA selects ABC's
# delay mapping with area recovery for it. After placement that left 121 ps on
# proc_clk against 84 ps from the default script, for 3% more area and 17%
# more cells.
export CORNER = WC
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 941

# floorplan
include $(FLOW_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_post.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
# Every repair_design from here on keeps slew and load 10% inside their limits. In run
# r08 repair after global route left four buffer inputs on one 90 um net at 323.5 ps in
# sign-off's extraction (limit 320 ps), where the global-route estimate had them met.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# clock tree
# The SRAM clock pins come off the clock nets for the tree and go onto their
# bank's leaves after it. Timing repair then runs in our own hook, after the
# SDC has been read again against the built tree.
# The tree is built from each controller's output (the OR's net) and from scan_clk,
# whose three sinks are the controllers' scan gates. The nets from the clock ports to
# the controllers stay unbuffered: the gates stand beside the pins (clock_roots.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {fe_clock proc_clock host_clock scan_clk}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export KLUANG_SDC = $(PROJECT_DIR)/constraints/flow.sdc
# In run r06 the flow's repair left the SRAM read addresses 9 ps short of hold at FF
# in sign-off's extracted timing, where the flow's own estimate had them met with the
# 5 ps margin; the margin is therefore 15 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5

# routing
export MIN_CLK_ROUTING_LAYER = M5
export ROUTING_LAYER_ADJUSTMENT = 0.3

# final
# The ASAP7 platform ships no metal fill rules (FILL_CONFIG), so the final stage copies the
# routed database without metal fill. Filler cells are placed after detailed routing.
export USE_FILL = 0
