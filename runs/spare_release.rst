Release 1.2 candidate: spares at both levels, make signoff from a clean checkout
================================================================================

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

So release 1.2 is not declared, and the clock trunk is listed in
``signoff/pending``.

Before and after
----------------

Release 1.1 figures from ``top_ram_row_trunk.rst``; 1.2 from this run.

::

  figure                               release 1.1          this run
  partition placed cells               43,930               44,432 (514 spares)
  partition cells at synthesis         42,074               42,074
  partition cell area                  6,402 um2            6,468 um2
  partition utilization (sign-off)     59.6%                60.6%
  partition setup func SS              +43.0 ps             +40.2 ps
  partition hold func SS / TT / FF     +13.3 / +9.2 / +2.4  +6.2 / +5.6 / +1.2 ps
  partition hold shift FF              +1.8 ps              +0.7 ps
  partition clock slew TT              55.9 ps              56.2 ps
  partition power, workload TT         15.03 mW             15.13 mW
  partition IR drop                    0.285%               0.241%
  partition wire                       183,139 um           184,409 um
  top cell area                        1,069 um2            1,102 um2 (232 spares)
  top setup func SS                    +82.6 ps             +37.2 ps
  top hold (worst)                     +8.1 ps              +7.4 ps
  core_clk trunk, SS                   287.3 to 292.9 ps    286.0 to 303.7 ps (fails)
  core_clk partition inside, SS        262.6 ps             261.8 ps

The partition's hold at SS and TT fell by 7.1 and 3.6 ps. Its worst
paths are scan links timed in func (the kit's scan flop keeps an
unconditioned SI arc), whose order follows the placement, and release
1.1's worst SS path is not in the committed excerpts, so the move was
not traced path by path. The top's setup fell by 45 ps onto
``u_register_file.release_count[0]`` to ``u_align.common_done_q``,
which still meets. The record values were renewed at commit 5c27a3d.
