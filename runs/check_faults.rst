The placement checks on bad inputs
==================================

``scripts/check_placed.tcl`` and ``scripts/check_floorplan.tcl`` were each
run once on a database or constraint set with one fault put in by hand
(scratch scripts in the build, not kept), and each failed as below. The
good databases pass both checks, except the top's unconstrained endpoints
(``top_floorplan.rst``).

=============================================== ======================================================================
Fault put in                                    Check output
=============================================== ======================================================================
a cell's VDD pin disconnected (str_lane)        ``FAIL 1 supply pins on no supply net``
buffers from placement left unconnected         ``FAIL 3622 supply pins on no supply net`` (a real run)
a RAM moved onto its neighbour, off the grid    ``FAIL macros u_dly0.u_macro and u_ovl0.u_macro overlap``, ``... is off the site grid``
a query in the SDC that matches nothing         ``FAIL constraint matches nothing: get_pins u_no_such_cell/D (nothing.sdc)``
carrier output delays removed from the SDC      ``FAIL Warning: There are 34 unconstrained endpoints.``
a RAM turned to R90                             ``FAIL u_spc3.u_macro is in R90, not R0 or MY``
12,000 cells removed (str_lane)                 ``FAIL utilization 47.6% is outside 58 +/- 4%``
a cell moved into the core margin               ``FAIL 1 cells outside the core``
a cell moved beside a RAM (top)                 ``FAIL 1 cells inside the 2 um keep-out of a macro``
``ovl_wen`` moved to the north edge             ``FAIL pins of ovl RAM off their south stretch or out of order: ovl_wen``
a plain DFFHQN added                            ``FAIL 1 flops without a scan twin: extra_plain_flop``
one SI pin disconnected                         ``FAIL chain 3 does not reach scan_out[3]``
a synchronizer's first stage made a chain end   ``FAIL chain 0 ends on u_buffer.u_event_sync.stage\[0\]\[0\]$_DFF_P_, which captures a clock crossing``
chains ending on receiver flops (earlier run)   ``FAIL chain 0 ends on u_rx.data_q\[21\]$_DFF_P_, which is not clocked from core_clk``
an M6 strap added to the partition              ``FAIL shapes above M5 on M6``
=============================================== ======================================================================

The rotated RAM also failed the RAM-row test (order, channel and distance
to its partition). Not tried on a bad input: the square-outline test, the
core-margin test, the top's aspect-ratio test and the partition's supply
pins on M5.

The excerpt writers were each run once on a bad input in a scratch
folder (not kept), and each stopped as below.

=============================================== ======================================================================
Fault put in                                    Output
=============================================== ======================================================================
a setup report whose one path has no slack line ``report_excerpts: a path in .../timing/func/SS/setup.rpt lacks its start, end, group or slack line``
a voltage file with a letter for a Y location   ``ir_map: .../VDD.voltage.csv:2: unparsed line ['a', 'VDD', 'M1', '1.0', 'zz', '0.7']``
=============================================== ======================================================================

The verdict test of ``make signoff`` (``signoff_end`` in the Makefile) was
run through make on a scratch log folder (not kept). A log whose last line
was ``SIGNOFF OPEN str_lane: 27 passed; open: clocks`` with exit code 0
set the target's status to failed, and the same log ending in ``SIGNOFF
PASS str_lane: 28 passed`` left it passed.
