# threads of each stage. A stage repeats exactly only at the same count, so
# the count is one of the settings it reads and a new count reruns it.
str_lane_yosys_THREADS = 4
str_lane_synth_THREADS = 4
str_lane_floorplan_THREADS = 8
str_lane_place_THREADS = 12
str_lane_cts_THREADS = 12
str_lane_grt_THREADS = 12
str_lane_route_THREADS = 12
str_lane_finish_THREADS = 12
str_lane_abstract_THREADS = 4
str_lane_eco_THREADS = 4
str_lane_eco_vt_THREADS = 4

diopside_str_yosys_THREADS = 4
diopside_str_synth_THREADS = 4
diopside_str_floorplan_THREADS = 6
diopside_str_place_THREADS = 12
diopside_str_cts_THREADS = 6
diopside_str_grt_THREADS = 12
diopside_str_route_THREADS = 12
diopside_str_finish_THREADS = 6
diopside_str_eco_THREADS = 12
diopside_str_eco_vt_THREADS = 4

threads = $(or $($(1)_$(2)_THREADS),$(error no thread count for stage $(2) of $(1)))

# a stage runs its command only when what it reads has changed since its
# stamp. ADOPT=1 stamps results that are already there instead of rebuilding.
# The stage lines carry a + so that make -n asks each stage what it would do.
STAGE = python3 scripts/stage.py
stage = $(STAGE) $(1) $(2) --config "$(call orfs,$(1),$(2))" $(if $(ADOPT),--adopt) $(3) --
