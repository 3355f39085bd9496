Top rebuilt on an aligned RAM row
=================================

Release 1.0 missed one figure of the clock report: lane 4's share of the
core_clk trunk, 303.3 ps at SS against the specification's 300 ps
(``top_third_signoff.rst``, "Lane 4's trunk share"). Each partition's
delay-line RAM (``u_dlyN``, the 28 um 64x64 macro) had been snapped down
on the 2.16 um grid from the partition's gap by itself, so its top edge
stood at 71.2 um against 70.32 um for the three 33.6 um macros. Its 2 um
halo cut the rows of the channel under the partition's middle, where the
trunk nodes fall, and the clock-site rule then put every node 8.6 to 11.9
um east of its point.

Cause and fix
-------------

The top's floorplan now takes the lowest of the RAMs' own top edges as
one line and snaps every RAM down from it (commit 9a5c4cd). The heights
differ by 5.6 um, which is not a multiple of the 2.16 um grid that keeps
the RAM pins on the M4 tracks, so the delay-line RAMs now span 41.04 to
69.04 um, 1.28 um under the line, and their halo ends below the channel
rows. A 1.08 um step would have left the top 0.2 um under the line but
put the RAM pins half a track off the M4 grid. Every macro stays in R0
on the grid, the pin orders are unchanged, and ``make check-floorplan
LEVEL=diopside_str DB=3_place.odb`` passes as before (32 RAMs beneath
their lanes, 961 pins on the south edge in order, no cell in a keep-out).

Trunk before routing
--------------------

``make trunk-report`` (new, ``scripts/trunk_report.tcl``) reads the
partition pins' core_clk arrival at SS in the top's own session and each
trunk node against the point that the tree script asks for. On the
database after the tree every node now stands at its point:

::

  node (lanes)      asked x   release 1.0   this build
  clkbuf_trunk_2    411.48    420.12        411.48
  clkbuf_trunk_4    182.52    191.16        182.52
  clkbuf_trunk_5     68.04     76.68         68.04
  clkbuf_trunk_8    297.00    308.88        297.00 (one row lower, beside a repeater)
  clkbuf_trunk_12   640.44    649.08        640.44
  clkbuf_trunk_13   525.96    537.84        525.96 (one row lower, beside a repeater)
  clkbuf_trunk_16   754.92    763.56        754.92

The pin arrivals at SS, with wires estimated from placement after the
tree and from the global routes after global routing:

::

  lane                 0      1      2      3      4      5      6      7    spread
  tree, release 1.0    378.8  373.8  378.3  373.3  378.0  373.0  377.9  373.9  5.8
  tree, this build     375.3  373.0  373.8  372.5  374.8  373.5  373.7  372.3  2.9
  grt, release 1.0     396.1  390.8  395.2  390.3  398.7  390.1  394.1  389.8  9.0
  grt, this build      385.9  382.6  382.8  381.3  382.4  381.0  380.9  379.4  6.5

Lane 4 led lane 3 by 8.4 ps after global routing in release 1.0 and
leads it by 1.1 ps now. Global routing had no overflow, and detailed
routing ended with 0 violations and 354,463 um of wire.

First sign-off: record missed on setup
--------------------------------------

``make signoff LANE_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release``
on a clean checkout of commit 88222cc, with the build folder of the
rebuild, routed the top, ran its ECOs and both sign-off runs and every
own check. The partition gave SIGNOFF PASS (28 checks). The top failed
the record alone:

::

  FAIL  record       17 of 18 items passed, 0 s
          fail setup_slack_ns: 0.005678, recorded as 0.050294 (within 0.02)
  SIGNOFF FAIL diopside_str (not signed off): 29 passed; failed: record; ...

The clock report, flat timing, scan shift, four-state reset, targets and
hand-off passed in the same run. Lane 4's trunk share came out at 289.5
ps, and flat core_clk setup at SS at +5.7 ps.

The worst path ran from ``u_register_file.release_count[6]`` (ctl_clk)
to ``u_align.release_pulse[2]`` (core_clk) through five hold buffers
(HB4xp67) shared with shift paths, one of them driving six loads at 178
ps of slew. At FF the same path held 145 ps of hold slack, so the
buffers serve other endpoints. The ctl_clk source had taken a third
delay buffer in this build (ctl_clk registers 584.7 ps against the
partitions' 576.7 ps after the tree, 576.2 against 578.9 in release 1.0),
and hold repair placed its buffers differently. The timing ECO's slow
session repairs setup below the flow's 5 ps only, and the path stood at
5.2 ps in its estimate, so it left it.

The top's ECO now repairs setup below 30 ps (``ECO_SETUP_MARGIN``,
commit f686f4c); the partition keeps 5 ps. In the slow session one
threshold swap on the path took the estimate from 5.2 to 80.8 ps:

::

  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
  [INFO FLW-0940] ECO at slow: hold 6.3 to 8.8 ps, setup 5.2 to 80.8 ps by estimate,
  14 cells added, 1 resized, 30 nets left for routing.
  [INFO FLW-0940] ECO at fast: hold 10.3 to 10.2 ps, setup 262.3 to 263.2 ps, 0 cells added,
  0 resized, 0 nets changed, 0 routing violations.

``signoff run signoff/diopside_str.toml --only slack --record`` on that
database gave setup +82.6 ps (``sysref`` to ``u_align.sysref_q``) and
hold +8.1 ps at SS, and renewed those two recorded figures. The other
recorded figures had passed the comparison in the first run.

Release sign-off
----------------

``make signoff LANE_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release``
on a clean checkout of commit f686f4c, with the build folder of the
rebuild and its new ECO, took 102 min 43 s on the 15-core machine. Every
stage of the build was current, and the partition's stage keys are
those of release 1.0. The target exited 0:

::

  SIGNOFF PASS str_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  check_scan: passed
  check_xprop: passed
  check_targets: passed
  check_targets: passed
  SIGNOFF PASS diopside_str: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  flat_timing: passed
  clock_report: passed
  check_handoff_sdc: passed, 4 files
  signoff: passed

Both reports give ``"release": true``, and the top's record was compared.
The top's scan shift walked all 57,615 flops in 14,480 shift cycles
(3,601 s of simulation), and ``make handoff`` wrote every view from this
run. ``doc/reports/`` and the IR map hold the excerpts of this run.

Before and after
----------------

Release 1.0 is the release run of commit ac8e4f3
(``clean_build_signoff.rst``); this build is the release run of commit
f686f4c above. The partition is the same in both.

::

  figure                              release 1.0          this build          limit
  core_clk trunk, lanes 0 to 7, SS    285.9 to 303.3 ps    287.3 to 292.9 ps   300 ps
  lane 4 trunk, SS / FF               303.3 / 204.8 ps     289.5 / 193.1 ps    300 ps
  partition pin spread, SS            17.4 ps              5.6 ps
  core_clk insertion, SS / FF         566.1 / 367.0 ps     555.5 / 358.4 ps    595 ps
  core_clk skew, SS / FF              81.0 / 55.0 ps       63.1 / 44.1 ps      100 ps
  partition inside, SS                262.8 ps             262.6 ps            265 ps
  ctl_clk insertion, SS               528.8 ps             531.6 ps            714 ps
  top setup, func SS                  +50.3 ps             +82.6 ps            0
  top setup, shift SS                 +2,509 ps            +2,565 ps           0
  top hold, func SS / TT / FF         +8.8 / +16.0 / +4.2  +8.1 / +13.9 / +10.2 ps  0
  top hold, shift FF                  +4.2 ps              +10.2 ps            0
  top clock slew, TT                  35.7 ps              34.9 ps             60 ps
  port skew, core_clk SS              31.0 ps              23.0 ps             50 ps
  flat setup core_clk, SS             +38.1 ps             +51.2 ps            0
  flat hold core_clk, FF              +4.2 ps              +4.6 ps             0
  flat hold ctl_clk, SS               +10.1 ps             +9.7 ps             0
  Gray spread / delay, SS             57.9 / 96.5 ps       57.9 / 96.5 ps      150 / 600 ps
  shift hold between levels, SS / FF  74.7 / 24.6 ps       84.8 / 37.6 ps      0
  static IR drop, VDD / VSS           0.717 / 0.785%       0.717 / 0.785%      1.0%
  power, workload TT (estimate)       345.6 mW             345.6 mW
  wire length                         354,930 um           354,479 um
  top cells placed                    9,364                9,289
  routing, DRC (354 windows), LVS     clean                clean
  clock report                        fails on lane 4      passes

Flat hold ctl_clk at SS is 0.4 ps lower and the top's hold at SS and TT
0.7 and 2.1 ps lower. Every other figure is the same or better.

Not checked
-----------

The trunk report runs on estimated wires only, and its arrivals stood
85 to 95 ps above the clock report's shares of the same build, a gap
that was not traced. It served to compare lanes and node places, and the
routed trunk was judged by the clock report on sign-off's extraction. The bench's ten runs took
37.4 and 38.2 s in the release runs, and 42.4 s in the top's run of the
first sign-off above, on a machine that ran a second ``make signoff`` at
the same time. Sign-off advises 40 s, so the margin depends on the load
(listed in ``signoff/pending``).
