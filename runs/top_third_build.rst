Third top build: trunk taps, spread clock buffers, ECO
=======================================================

The second build (``top_rebuild_signoff.rst``) left four causes at the
tree step and one in the ECO. This build starts from that build's
placement (commit 1789a9e, same synthesis and placement keys) and
changes only the tree step, the repair after global routing and the ECO.

Causes and changes
------------------

- Trunk share. Eight taps (four RAM taps, four register-group taps) hung
  on the input of each half's trunk node, 18 fF of pins beside some
  25 fF of wire, and that stage took 43 to 49 ps at SS. The taps now hang
  on one buffer of their own beside the node (``str_tap_net`` in
  ``flow/diopside_str/post_cts.tcl``).
- IR drop. The buffers placed by the tree step were legalised where they
  were put. ``clkbuf_trunk_3`` (a repeater) and ``clkbuf_trunk_8`` (the
  node of lanes 2 and 3) landed on one spot at the west end of a row
  segment beside a RAM's halo, where the M5 straps reach the rails from
  one side only, and drew 1.26%. Each buffer now goes to the nearest site
  that lies a strap pitch inside its row segment and 3 um clear of the
  others (``str_clock_site``).
- Lane 7's RAMs. The delay lines added whole buffers until the offset
  was under half a step, and a first round of six overshot to 26.3 ps
  late (hold -4.3 ps at FF into ``u_spc7``). A line now drops its last
  buffer where the offset is smaller without it (``str_balance``, shared
  by the register groups, the ctl_clk source and the RAMs).
- Repair after global routing runs at the slow corner alone and cannot
  see hold at FF, yet its setup repair removed a buffer. It now removes
  none (``flow/diopside_str/grt.tcl``).
- ECO. Removing a buffer under incremental global routing stopped the
  first ECO with GRT-0703, so the ECO's repair removes none either. Its
  hold margin is 8 ps (was the flow's 25 ps): on extracted parasitics the
  25 ps margin put 266 hold buffers on the second build for 197 endpoints
  whose worst was -4.3 ps at FF.

A wider trunk was tried at the tree step and dropped: with the trunk and
the long tap nets at 0.16 um on M6 and M7 (the kit's next width above
0.032 um), the tree step estimated the partitions' registers at 539.6 ps,
but global routing overflowed (2,033 on M5 and M7, GRT-0116) around the
tap nets that land in the band and at the RAM drivers. That run was not
routed.

Tree step
---------

.. code-block:: text

    [INFO FLW-0953] clkbuf_band_3: 270 registers under u_lane3, 1 delay buffers, -6.7 ps from the partition's registers.
    [INFO FLW-0919] ctl_clk source on clknet_trunk_2: 2 delay buffers, partition registers 578.9 ps, ctl_clk registers 576.2 ps.
    [INFO FLW-0921] u_lane3 RAMs: 3 delay buffers, offset to the partition's registers -3.3 ps.
    [INFO FLW-0921] u_lane7 RAMs: 3 delay buffers, offset to the partition's registers -4.4 ps.

By estimate the partitions' registers arrive at 578.9 ps (600.7 ps in the
second build), the register groups within 7.9 ps of them and each lane's
RAMs within 7.2 ps (26.3 ps before). The slow hold session added 72
buffers, the fast one 888. Global routing had no overflow; its repair
added 147 slew buffers and resized 14 cells, removed none and found no
hold miss at SS.

============================== ========
Step (12 threads, tree 6)      minutes
============================== ========
tree, hold sessions            13
global routing                 4
detailed routing               63
fill, final report, GDS        8
============================== ========

Detailed routing ended with no violation (1,748 after the first pass).

Routed, before the ECO
----------------------

``signoff run --only slack,electrical,clocks,ir`` on the routed build,
and ``make flat-timing clock-report`` with the routed partition:

=================================== ==================== ==================
Top                                 second build         this build
=================================== ==================== ==================
setup, func SS                      -9.4 ps (2)          +50.5 ps
hold, func SS                       -10.0 ps (17)        -8.7 ps (9)
hold, func and shift FF             -4.3 ps (1)          -8.5 ps (6)
output hold, shift FF               met                  met
data slew over 0.32 ns, SS          8 pins, 0.374 ns     7 pins, 0.374 ns
clocks (slew, port skew)            pass                 pass
static IR drop, VDD                 1.26%                0.61% (RAM rows)
core_clk insertion, flat SS         597.2 ps             565.7 ps
trunk to partition pins, flat SS    312.9 to 323.6 ps    286.0 to 302.9 ps
core_clk skew, flat SS / FF         80.9 / 81.7 ps       80.7 / 54.7 ps
=================================== ==================== ==================

The hold misses are on data paths between the configuration bridge and
the AXI slave or the stage flip-flops (``u_cfg_bridge.result_rdata[16]``
into ``u_axi_slave.rdata[16]`` at SS, ``u_cfg_bridge.lane_cfg_wdata[3]``
into ``u_stage4.toward_lane_first[3]`` at FF), not into the RAMs. The
drop now peaks at the delay-line RAMs' own pins, as the grid alone gave.
Lane 4's trunk takes 302.9 ps against its 300 ps share, the other seven
286.0 to 294.6 ps: the node of lanes 4 and 5 (``clkbuf_trunk_13``) went
15 um east of the midpoint of their pins to find a clear site, so lane
4's branch is longer by as much.

ECO
---

``make diopside_str-eco`` (the timing ECO, then the threshold ECO) on the
routed build, 12 threads:

.. code-block:: text

    [INFO FLW-0940] ECO at slow: hold -8.7 to 8.1 ps, setup 49.5 to 49.5 ps by estimate, 25 cells added, 0 resized, 50 nets left for routing.
    [INFO FLW-0940] ECO at fast: hold -8.5 to 4.2 ps, setup 243.4 to 243.1 ps, 19 cells added, 0 resized, 38 nets changed, 0 routing violations.
    [INFO FLW-0946] Threshold ECO at slow: 1 pins over the slew limit, 1 drivers swapped (place5682 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L), 0 left.

The slow session added six slew buffers and 19 hold buffers, the fast one
16 hold buffers. Routing the 88 changed nets still took the router's
passes over the whole die (273 violations after the first pass, 24 min,
then 22, 3 and 6 min), so the ECO took 65 min in all with its final
report and GDS. The repair no longer removes buffers, and GRT-0703 did
not recur.

A sign-off run on the timing ECO's result (stopped once the items below
were read, to judge the threshold ECO's result instead) passed setup,
hold and output hold in both modes at SS, TT and FF, and left one pin
over the slew limit, ``place5682/Y`` at 0.352 ns (limit 0.32 ns, SS), a
BUFx2 that drives ``u_lane0``'s ``cfg_wdata[11]`` from the band. The
threshold ECO swaps the driver of each pin over the limit to the faster
flavour of the same footprint (RVT to LVT here), so no wire moves; it
reads the flow's extraction of the ECO's routing at SS.

The same repair on the second build (``make eco`` of commit 1789a9e's
build in its own folder, margin 25 ps) ran to the end: hold -10.0 to
+26.0 ps at SS by estimate, then -4.3 to +13.5 ps at FF with 266 hold
buffers and no routing violation, in about 100 min beside other runs.
That result was not signed off.

Sign-off of the result
----------------------

``signoff run signoff/diopside_str.toml -j 10 --record`` on the threshold
ECO's result (variant ``eco_vt``, tree of commit c30714a): SIGNOFF FAIL,
26 checks passing, routing and DRC failing. The pending rows of setup,
hold, output hold, slew and IR drop had nothing left under them and were
removed before the run.

=================================== ==================== ==================
Top                                 second build         third build, ECOs
=================================== ==================== ==================
setup, func SS                      -9.4 ps (2)          +50.3 ps
hold, func SS / TT / FF             -10.0 SS, -4.3 FF    +8.8 / +16.0 / +4.2 ps
hold, shift FF                      -4.3 ps              +4.2 ps
data slew over 0.32 ns              8 pins               none
static IR drop, VDD                 1.26%                0.61%
power, workload, TT                 not run              315.2 mW
LVS, equivalence, gate simulation   not run              pass
routing check                       not run              8,656 errors
DRC                                 not run              4,230 markers
=================================== ==================== ==================

.. code-block:: text

    FAIL  routing      5 of 15 items passed, 1167 s
            fail rules/Min_Area/M2: 6178 in .../routing/violations.txt: _0001_ at 461.961 7.749 um, ...
    FAIL  drc          3 of 7 items passed, 3825 s
            fail rule/V1.M2.EN.2: 4022 of 'enclosure of V1 by M2 on one side : 5nm' at (460.05, 15.00) in diopside_str, ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routing check's note names the cause: the ECO's fast session ran
``extract_parasitics`` before ``write_db``, and extraction drops the
router's patch wires. 5,277 of the routing errors lie in the band, the
rest across the RAM row, the gap under the partitions and the channels.
The DRC markers lie at the band's middle as well; that they share the
cause is likely but was not shown. The ECO now writes its database before
extraction (commit 50a26f0). That corrected ECO, run on a copy of this
build, ended as the first did (hold -8.7 to +8.1 ps at SS by estimate,
-8.5 to +4.2 ps at FF, no routing violation, the same threshold swap of
``place5682``); it has not been signed off.

The power figure (315.2 mW, of which 176.4 mW are the 32 SRAMs by their
typical-only view) is 90 mW above the first build's 225.3 mW; the layout
and the testbench that sets the activity both changed between the two
runs, and the difference was not analysed.

Own checks on the same layout: ``make flat-timing`` passes in both modes
at SS and FF (func setup +38.1 ps SS, hold +4.2 ps FF core_clk and
+10.1 ps SS ctl_clk, shift hold +1.8 ps FF, shift links between levels
at least 74.7 / 24.6 ps, Gray spread up to 57.9 / 31.6 ps and delay
96.5 / 49.4 ps, entry data 218.1 / 111.5 ps). ``make clock-report``
fails on lane 4's trunk alone (303.3 ps against 300; insertion up to
566.1 ps against 595, skew 81.0 / 55.0 ps). ``make check-targets
LEVEL=both`` passes. ``make check-scan`` passes on the timing ECO's
netlist (all eight chains, 57,615 flops, 14,480 shift cycles), and
``make check-xprop`` fails on it as before, with ``scan_out`` the only
control output unknown after reset. The threshold ECO changes one
buffer's flavour after that netlist, so both simulations ran on the
netlist before it.
