export DESIGN_NAME = str_lane
export DESIGN_NICKNAME = str_lane

include $(dir $(DESIGN_CONFIG))../common/settings.mk

# the RAM LEFs are read only to size the slots beneath the partition
export ADDITIONAL_LEFS = $(SRAM_LEFS)

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/str_lane/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/str_lane/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/str_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/str_lane/stitch.tcl

# clock tree. The chains are ordered by clock leaf after it, which took
# hold buffers on scan links from 2,424 to 462 for 80% more link wire.
export STR_CTS_TCL = $(PROJECT_ROOT)/flow/str_lane/cts.tcl
export STR_POST_CTS_TCL = $(PROJECT_ROOT)/flow/str_lane/post_cts.tcl
