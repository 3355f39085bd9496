Run records
===========

``runs.csv`` holds one row for each run that decided something, with the
stage it reached. Slack is at the slow corner (SS, 0.63 V, 100 C) with the
flow constraints (``constraints/LEVEL/flow.sdc``), scan flip-flops, clock
gates, the 5% derates and the clock uncertainty, on estimated placement
parasitics and ideal clocks. Hold is the worst of both corners before the
clock tree, so it is before any hold repair. Overflow is that of a global
route of the placed database, drawn outside the flow. No run has reached
detailed routing, so there is no DRC count yet. The top's figures rest on
the partition's abstract and on the typical-only SRAM view and are
estimates. ``rtl`` is the time of the RTL snapshot that was built.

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
