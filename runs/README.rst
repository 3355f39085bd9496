Run records
===========

``runs.csv`` holds one row for each run that decided something, with the
stage it reached. Slack is at the slow corner (SS, 0.63 V, 100 C) and hold
the worst of both corners, with the flow constraints
(``constraints/LEVEL/flow.sdc``), scan flip-flops, clock gates, the 5%
derates and the clock uncertainty. Up to placement the clocks are ideal and
the parasitics estimated from placement, so hold is before any repair. At
the clock tree the clocks are propagated, still on placement parasitics.
A ``6_final`` row is from ``signoff run`` on the extracted layout. DRC is
the detailed router's count at the last pass the run reached. The top's
figures rest on the partition's views and on the typical-only SRAM view
and are estimates. ``rtl`` is the time of the RTL snapshot that was built
in earlier rows and its commit in later ones.

The records:

- ``str_lane_size.rst``: the partition's size at first synthesis
- ``scan_swap_exceptions.rst``: the scan swap that widened the crossing bounds
- ``supply_connect.rst``: supply pins left open by placement
- ``str_lane_place.rst``: the partition through placement
- ``top_abstract_modes.rst``: a partition view without modes
- ``top_floorplan.rst``: the top's floorplan and placement
- ``scan_chain_ends.rst``: chains that ended on receiver flops
- ``scan_flop_sizing.rst``: scan flops that repair could not size
- ``check_faults.rst``: each check seen failing on a bad input
- ``lane_tree_scan_clock.rst``: a second clock on the partition's clock port
- ``lane_hold_margin.rst``: the hold margin and the first detailed route
- ``top_tree_leaf_placement.rst``: a top clock leaf on a partition's edge
- ``top_tree_rams.rst``: the top's tree for RAMs, clock gates and the ctl_clk bypass
- ``top_final_pass.rst``: the top's first pass to routing
- ``lane_first_signoff.rst``: the partition's first complete sign-off run
- ``lane_rtl_pairing.rst``: shift registers merged into memory rows
- ``top_clock_trunk.rst``: the top's clock trunk, ctl_clk source and hold a corner at a time
- ``lane_second_pass.rst``: the partition's second pass to GDS
- ``build_by_content.rst``: flow stages rebuilt by content, thread counts fixed
- ``flat_timing_fixes.rst``: scan links taken out of functional flat timing by case analysis, the Gray-bus table and the clock split checks
- ``lane_tree_split.rst``: the partition tree split into register and gate trees
- ``top_band_floorplan.rst``: the top at 5:1 with its logic placed in the band
- ``lane_third_pass.rst``: the partition's third pass to GDS and its sign-off
- ``register_groups_grid.rst``: receiver gates, the top's register groups under the partitions, the grid over the RAM row, and the timing ECO in the build
- ``lane_fourth_pass.rst``: the partition rebuilt with shift budgets in the flow, and its passing sign-off
- ``top_rebuild_signoff.rst``: the top rebuilt on the signed-off partition, its sign-off, flat timing, the stopped ECO and the next build at global routing
- ``top_third_build.rst``: the top's third build with trunk taps, spread clock buffers and finer delay lines, the completed timing ECO, the threshold ECO, and the patch wires that the ECO dropped
- ``top_third_signoff.rst``: the corrected ECO's result signed off (SIGNOFF PASS at both levels), the power figures, the own checks on it and the trunk share's cause
- ``clean_build_signoff.rst``: both levels built from an empty build folder on a new machine, signed off, and the top's power recorded again, then the release make signoff from empty
- ``top_ram_row_trunk.rst``: the top rebuilt with every RAM under one top line, the trunk nodes at their points and lane 4's share met, the ECO's setup margin on the top, and the release make signoff that passes every check
- ``trunk_report_offset.rst``: what the trunk report's arrivals count against the clock report's trunk shares, and the share it now prints
- ``handoff_own_folder.rst``: the top's abstract in the hand-off moved out of the threshold ECO's results
- ``spare_report_check.rst``: the spare report on the partition with spares and on bad inputs
- ``metal_change_trial.rst``: the scripted metal-only change, its patch reader on bad patches, and the trial pair of spare inverters at each level of release 1.2 with its sign-off
- ``spare_release.rst``: release 1.2 with spares: the first build's trunk miss and its cause (the ECO rerouting the trunk), the declaring make signoff, and the figures against release 1.1
- ``alignment_mend.rst``: the alignment and loop mend, its tests and the rebuild of both levels
- ``current_rtl_build.rst``: both levels on the current RTL from an empty build folder, the lane 7 spare flops' clock buffer, the top's setup paths and its renewed record
