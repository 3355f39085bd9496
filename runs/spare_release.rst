Release 1.2: spares at both levels, make signoff from a clean checkout
=====================================================================

Release 1.2 is commit 6b66d02. ``make signoff
LANE_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release`` on a clean
checkout of that commit, with the build folder of the first build below
kept, exited 0 after 12,555 s (3 h 29 min, 15 cores). Every stage of
both levels was current by its key except the top's timing ECO and
threshold ECO, whose script had changed, so those two ran again and both
levels were signed off anew.

- ``str_lane``: SIGNOFF PASS, 28 checks, record 18 of 18.
- ``diopside_str``: SIGNOFF PASS, 30 checks, record 18 of 18.
- Own checks passed: scan shift through every chain (partition chains of
  891 and 892 flops, top 58,107 flops in 14,600 shift cycles), four-state
  reset simulation, ``check-targets`` at both levels, ``spare-report`` at
  both levels, ``flat-timing``, ``clock-report`` and the hand-off.
- The core_clk trunk shares at SS are 289.2, 287.3, 288.3, 287.3, 291.5,
  289.9, 289.5 and 288.5 ps for lanes 0 to 7 (limit 300), a spread of
  4.3 ps between partition pins (5.6 ps in release 1.1). At FF they are
  190.9 to 194.3 ps.

Cause of the trunk miss in the first build
------------------------------------------

The trunk report (``make trunk-report``) on the first build's signed top
with sign-off's SS extraction reproduced the clock report to 0.8 ps
(lane 2: 304.1 ps). Arrivals at each trunk buffer showed the late lanes
losing their time on one wire each: from ``clkbuf_trunk_4`` to
``clkbuf_trunk_8`` (lanes 2 and 3) 23.8 ps with 76.9 ps of slew, against
13.7 ps and 52.1 ps on the same length to ``clkbuf_trunk_5`` (lanes 0
and 1), and the same on the east side from ``clkbuf_trunk_12`` to
``clkbuf_trunk_13`` (lanes 4 and 5). Sign-off's extraction gave those
branches 3,365 ohm against 1,371 ohm. The routed database of the flow's
``base`` variant had both branches on M6, but in the signed ``eco_vt``
variant ``clknet_trunk_3``, ``clknet_trunk_4`` and ``clknet_trunk_12``
ran on 113 um of M2 and M4: the timing ECO's detailed route had ripped
up and rerouted them, though the ECO had not touched their pins. The
clock nets carry the tree's non-default rule (double spacing), and read
back from a routed database their pin-access vias break it, most where
two trunk buffers stand stacked (``clkbuf_trunk_3`` and ``_8``,
``_11`` and ``_13``); the router's first pass found 251 markers. The
metal-only stage had met the same fault and kept the wires by lifting
the rule for the route (``runs/metal_change_trial.rst``). Commit 6b66d02
moves that into ``flow/common/keep_wires.tcl`` and uses it in the ECO
too. In the rebuild the ECO's first pass found 159 markers, and all 61
clock nets kept their wires (FLW-1016: 61 kept, 0 routed again); the
ECO's estimate at FF after its route read hold +8.5 ps and setup
+272.8 ps (first build +7.4 and +272.1 ps).

This is a fault of the flow's ECO, not of the spares: the band spare
groups and their padding had been the first suspect, and they are
unchanged in release 1.2.

First build: commit 5c27a3d
---------------------------

``make signoff LANE_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release
LANE_SIGNOFF_JOBS=10`` on a clean checkout of commit 5c27a3d with an
empty build folder, on a new 15-core machine, exited 2 after 19,417 s
(5 h 24 min, shared for most of that time with the metal-only trial runs
of ``runs/metal_change_trial.rst``).

- ``str_lane``: SIGNOFF PASS, 28 checks, record 18 of 18.
- ``diopside_str``: SIGNOFF PASS, 30 checks, record 18 of 18.
- Own checks passed: scan shift through every chain (partition chains of
  891 and 892 flops, spares included), four-state reset simulation,
  ``check-targets`` at both levels, ``spare-report`` at both levels,
  ``flat-timing``, the hand-off.
- ``clock-report`` failed: the core_clk trunk share of lanes 2 to 5 at
  SS is 303.7, 302.7, 302.4 and 300.8 ps against 300 ps. Lanes 0, 1, 6
  and 7 read 290.9, 289.0, 287.2 and 286.0 ps, so the spread between
  partition pins is 17.6 ps against 5.6 ps in release 1.1. The share
  inside each partition is 261.7 to 261.8 ps (265), insertion up to
  565.4 ps (595), ctl_clk 528.3 ps, rx_clk 249.7 to 250.7 ps with 22.1 ps
  skew. The trunk report on the routed top with the flow's extraction had
  read 287.7 to 292.0 ps in the build of the previous session, so that
  reading did not foresee sign-off's extraction here; the cause (the band
  spares and their padding under the middle lanes, or the trunk's routes)
  is not traced.

Release 1.2 was therefore not declared from this run.

Before and after
----------------

Release 1.1 figures from ``top_ram_row_trunk.rst``; the first build and
release 1.2 from the runs above. Flat and clock figures are at SS unless
marked.

::

  figure                               release 1.1          first build (5c27a3d)  release 1.2 (6b66d02)
  partition placed cells               43,930               44,432 (514 spares)    44,432
  partition cells at synthesis         42,074               42,074                 42,074
  partition cell area                  6,402 um2            6,468 um2              6,468 um2
  partition utilization (sign-off)     59.6%                60.6%                  60.6%
  partition setup func SS              +43.0 ps             +40.2 ps               +40.2 ps
  partition hold func SS / TT / FF     +13.3 / +9.2 / +2.4  +6.2 / +5.6 / +1.2 ps  +6.2 / +5.6 / +1.2 ps
  partition hold shift FF              +1.8 ps              +0.7 ps                +0.7 ps
  partition clock slew TT              55.9 ps              56.2 ps                56.2 ps
  partition power, workload TT         15.03 mW             15.13 mW               15.13 mW
  partition IR drop                    0.285%               0.241%                 0.241%
  partition wire                       183,139 um           184,409 um             184,409 um
  top cell area                        1,069 um2            1,102 um2 (232 spares) 1,102 um2
  top setup func SS                    +82.6 ps             +37.2 ps               +34.7 ps
  top hold (worst)                     +8.1 ps              +7.4 ps                +8.4 ps
  top clock slew TT                    34.9 ps              not recorded           51.7 ps
  top power, workload TT               345.6 mW             346.4 mW               346.4 mW
  top IR drop                          0.785%               not recorded           0.790%
  core_clk trunk                       287.3 to 292.9 ps    286.0 to 303.7 (fails) 287.3 to 291.5 ps
  core_clk partition inside            262.6 ps             261.8 ps               261.8 ps
  core_clk insertion, skew             555.5, 63.1 ps       565.4, 82.9 ps         553.3, 75.3 ps
  ctl_clk insertion                    531.6 ps             528.3 ps               527.9 ps
  rx_clk insertion, skew               243 to 244, 13.9 ps  249.7 to 250.7, 22.1   249.7 to 250.7, 22.1 ps
  flat setup core_clk                  +51.2 ps             not recorded           +34.7 ps
  flat hold core_clk FF                +4.6 ps              not recorded           +2.1 ps
  entry data bound SS                  218.1 ps             not recorded           239.8 ps

Figures that moved by more than a few picoseconds, and why:

- The partition is the same in both builds of 1.2 (its stages were
  current). Its hold at SS and TT fell by 7.1 and 3.6 ps against 1.1.
  The worst SS hold path of release 1.2 is a scan link timed in func,
  ``u_transform.u_line_32.line[14][14]`` to
  ``u_coef_table.g_word[44].value[3]`` (the kit's scan flop keeps an
  unconditioned SI arc), and the chains are stitched by place, with the
  spare flops in them, so the neighbouring pairs differ from 1.1's.
  Release 1.1's SS hold path is not in its committed excerpts, so the
  move was not traced path by path.
- rx_clk insertion rose 6 to 7 ps and its skew 8 ps inside the partition.
  The tree gained the eight rx_clk spare flops of the four
  receiver-corner groups; which sinks set the new latest arrival was not
  traced.
- The top's setup fell from +82.6 to +34.7 ps onto
  ``u_register_file.release_count[0]`` (ctl_clk) to
  ``u_align.common_done_q`` (core_clk), a crossing that carries seven
  hold cells (about 0.55 ns) from the flow's hold repair at FF. Release
  1.1's worst path is another one, so the growth of this path was not
  traced cell by cell. It meets.
- The top's clock slew rose to 51.7 ps (limit 60) at
  ``spare_band7_core1/CLK``: the two spare flops under lane 7, where the
  top has no registers, join the lane 6 group's tree (commit ce89796), so
  their leaf net runs about 115 um.
- core_clk skew rose from 63.1 to 75.3 ps (limit 100) and the first
  build's 82.9 ps included the slow trunk branches. The band trees now
  carry the spare flops; the sinks that set the new skew were not traced.
- The entry data bound rose 21.7 ps (limit 1,500 ps), not traced, and the
  flat setup follows the top's own setup above.
