PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_COMMON = $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7

# design
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang

SRAM_MACROS = fakeregfile_128x64 fakeregfile_64x64
SRAM_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# ORFS copies the SDC into its results, where relative sources break, so the
# flow reads a one-line file in the build that sources the committed one
export SDC_FILE = $(WORK_HOME)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 16384
export SYNTH_SCRIPT = $(FLOW_COMMON)/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(FLOW_COMMON)/canonicalize.tcl

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
# typical, for the partition's third timing view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_LIBS)

# floorplan
export PLACE_UTILIZATION = 58
export UTILIZATION_TOLERANCE = 4
export SCAN_TCL = $(FLOW_COMMON)/scan.tcl
export SPARES_TCL = $(FLOW_COMMON)/spares.tcl
export FLOW_GEOMETRY_TCL = $(FLOW_COMMON)/geometry.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_COMMON)/connect.tcl
# spares are padded by a site in every stage that legalizes
export SPARE_PADDING_TCL = $(FLOW_COMMON)/spare_padding.tcl
export PRE_DETAIL_PLACE_TCL = $(SPARE_PADDING_TCL)
export PRE_GLOBAL_ROUTE_TCL = $(SPARE_PADDING_TCL)
export SKIP_REPORT_METRICS = 1

# clock tree: built for the registers, then the constraints are read again
# with propagated clocks and the flow's repair runs from the hook
export PRE_CTS_TCL = $(FLOW_COMMON)/cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# clock wires are estimated on the layer that carries them
export STR_CLOCK_LAYER ?= M5
export STR_SDC_FILE = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-root_buf BUFx16f_ASAP7_75t_L \
	-buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
	-sink_clustering_size 20 -sink_clustering_max_diameter 40
# flat timing reads hold inside a partition a few ps worse than the block
# alone, so repair leaves that margin. At 15 ps every scan link between
# neighbouring flops needed a buffer (8,605 in the partition, 4,975 of them
# on SI pins), which crowded M2 for the router.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# routing
export MIN_CLK_ROUTING_LAYER = M4
