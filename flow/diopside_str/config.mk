export DESIGN_NAME = diopside_str
export DESIGN_NICKNAME = diopside_str

include $(dir $(DESIGN_CONFIG))../common/settings.mk

# partition abstract, one Liberty view per corner
LANE_ABSTRACT = $(PROJECT_ROOT)/build/str_lane/abstract
export SYNTH_BLACKBOXES = str_lane
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_ABSTRACT)/str_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/str_lane/results/asap7/str_lane/eco/6_final.gds
SLOW_MACRO_LIBS = $(SRAM_LIBS) $(LANE_ABSTRACT)/str_lane_slow.lib
FAST_MACRO_LIBS = $(SRAM_LIBS) $(LANE_ABSTRACT)/str_lane_fast.lib
TYPICAL_MACRO_LIBS = $(SRAM_LIBS) $(LANE_ABSTRACT)/str_lane_typical.lib

# with both corners in one session the ctl_clk divider's output takes the
# slow corner's latency at the fast one too, and repair chased setup and hold
# misses that a one-corner analysis does not show. The steps load the slow
# corner, and hold at the fast one is repaired after the tree in a session
# of its own (hold_fast.tcl).
export CORNERS = slow

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/diopside_str/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/diopside_str/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/diopside_str/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/diopside_str/band.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/diopside_str/stitch.tcl
# the improver after legalization does not keep the spares' padding: it left
# spare_centre1_dly1 against a neighbour and the placement check stopped the
# stage (DPL-0033) on the top of the mended RTL
export ENABLE_DPO = 0

# clock tree. Its nets run on M6 and M7 above the partitions and the RAM
# row: on M4 and M5 the trunk to the partitions' pins took 280 ps by
# estimate, which with the partitions' own 340 ps left nothing of the 595 ps
# insertion budget.
export STR_CLOCK_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M6
export STR_CTS_TCL = $(PROJECT_ROOT)/flow/diopside_str/cts.tcl
export STR_POST_CTS_TCL = $(PROJECT_ROOT)/flow/diopside_str/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/diopside_str/grt.tcl
# global routing repairs slew and timing again on its own parasitics, at the
# slow corner alone. Without it, routing left 37 data pins over the 0.32 ns
# slew limit at SS (place buffers driving stage flops along the band), and
# the fast session's hold buffers cost u_align up to 159 ps of setup at SS.
# With both corners loaded here the ctl_clk tree behind its divider took
# the slow corner's latency into the fast one, which is why CORNERS is slow.
export SKIP_INCREMENTAL_REPAIR = 0

# repair runs once, on placement parasitics, and routing took up to 20 ps of
# hold from it (sign-off of the first route at 5:1: -15 ps at SS, -12.3 ps at
# FF with a 5 ps margin) and pushed 22 data pins over the 0.32 ns slew limit
# at SS. The top's repair aims 25 ps beyond hold and 20% below the slew
# limit, so that its timing ECO finds little or nothing left.
export HOLD_SLACK_MARGIN = 25
export SLEW_MARGIN = 20
