Both levels built from an empty build folder and signed off
===========================================================

The machine that held the build folder of ``top_third_signoff.rst`` was
replaced, and the folder went with it; a ``make signoff`` from a clean
checkout that was under way there was cut off before the top's routing.
This record covers the build of both levels from an empty ``build/`` on
the new machine, its sign-off, and the record of the top's power that
the partition's re-count called for.

What ran
--------

- 13:04: a clone of commit 6f59cc6 with ``build/`` linked to an empty
  folder, ``make diopside_str-eco``. It built the partition through
  global routing; it was stopped 11 minutes into the partition's detailed
  routing so that the rest could run as ``make signoff``.
- 13:27: the clone brought to commit fc16573 (the three-phase
  ``make signoff``; no stage reads the recipe), and ``make signoff
  TOP_SIGNOFF_FLAGS=--record``. Every stage up to global routing was
  current (same keys), and the partition's detailed routing ran again
  from its start. The top's run was made with ``--record`` because the
  top counts each partition at its own run's power, which moved from
  11.23 to 15.03 mW with the bench (``top_third_signoff.rst``).

Every stage key of the top equals that of the signed build of
``top_third_signoff.rst`` (yosys b4cec5b88ba0, synth 8f0d391b1209,
floorplan fa965026a175, place 4110df003de3, cts 161337920551, grt
1112d2417f0e), and the logs repeat its lines: the top's detailed routing
passes had 1,748, 239, 142, 11, 2, 2 and 0 violations, and the ECOs wrote

::

  [INFO FLW-0940] ECO at slow: hold -8.7 to 8.1 ps, setup 49.5 to 49.5 ps by estimate, 25 cells added, 0 resized, 50 nets left for routing.
  [INFO FLW-0940] ECO at fast: hold -8.5 to 4.2 ps, setup 243.4 to 243.1 ps, 19 cells added, 0 resized, 38 nets changed, 0 routing violations.
  [INFO FLW-0946] Threshold ECO at slow: 1 pins over the slew limit, 1 drivers swapped (place5682 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L), 0 left.

The new machine runs the flow about three times as fast as the old one
(the top's detailed routing 18 minutes, was 63; the partition's 12, was
32).

============================================ ================ =========
Step                                         threads          minutes
============================================ ================ =========
partition, synthesis to global routing       4 to 12          10
partition, detailed routing                  12               12
partition, fill, GDS, views                  12, 4            3
top, synthesis to floorplan                  4, 6             1
top, placement                               12               8
top, tree and hold sessions, global routing  6, 12            3
top, detailed routing                        12               18
top, fill, final report, GDS                 6                3
top, timing ECO                              12               22
top, threshold ECO                           4                3
partition sign-off (beside the top's build)  -j 3             22
top sign-off                                 -j 11            24
============================================ ================ =========

Sign-off
--------

``signoff run signoff/str_lane.toml -j 3`` (in ``make signoff``)::

  SIGNOFF PASS str_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every recorded figure equals ``runs/signoff.csv`` (setup +43.0 ps func
SS, hold +1.8 ps shift FF, 15.0312 mW).

``signoff run signoff/diopside_str.toml -j 11 --record`` (in ``make
signoff``)::

  PASS  drc          3 of 3 items passed, 1405 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS diopside_str: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` changed in one figure, the top's power, from 315.216
to 345.603 mW (committed as ac8e4f3); every other figure is the same to
the last digit (setup +50.3 ps func SS, hold +4.2 ps FF, cell area
1,069.05 um2, wire length 354,930 um).

============================= ====================== ==========================
Top                           top_third_signoff      this run
============================= ====================== ==========================
setup, func SS / TT / FF      +50.3 ps SS            +50.3 / +176.3 / +243.3 ps
hold, func SS / TT / FF       +8.8 / +16.0 / +4.2 ps the same
hold, shift SS / TT / FF      +4.2 ps FF             +49.9 / +25.4 / +4.2 ps
clock slew, TT                35.7 ps                35.7 ps
static IR drop, VDD / VSS     0.615 / 0.607%         0.717 / 0.785%
power, workload TT (estimate) 315.2 mW               345.6 mW
bench, ten runs               62 s                   34.1 s
DRC                           clean, 354 windows     clean, 354 windows
============================= ====================== ==========================

The static drop rose because sign-off hangs each partition's power on a
single pin at its middle, and that power is now 15.03 mW: the worst
point moved from the delay-line RAMs' pins to ``u_lane6``'s pin (5.02 mV
on VDD, 5.5 mV on VSS), still under the 1.0% limit. The power split:
32 SRAMs by their typical view 176.4 mW, the limits' per-SRAM figures
44.0 mW, the eight partitions at 15.03 mW each 120.2 mW, which make the
macro share of 340.7 mW, and the top's own cells 4.9 mW.

The bench's ten runs took 33.4 s in the partition's run and 34.1 s in the
top's, against 51 to 62 s on the old machine; the bench did not change.

A release run of the partition on the same build, ``signoff run
signoff/str_lane.toml --release -j 3 --out build/signoff/str_lane_release``
beside the top's sign-off::

  SIGNOFF PASS str_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

(``report.json`` says ``"release": true``).

The partition's GDS differs between two builds from empty only in the
dates that GDS records carry (846 bytes); KLayout's layout comparison
finds the two layouts identical. The top's ``finish`` stage reads that
GDS, so its key differs between the two builds while every earlier key
is equal.

Second make signoff, with release runs
--------------------------------------

The top's record changed in the run above, so ``make signoff`` was run
once more on a clean clone of commit ac8e4f3, which holds that record,
with ``build/`` linked to an empty folder and both levels' runs made as
release runs::

  make signoff LANE_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release

Every stage key through the top's routing equals those above, and the
ECO lines are the same. Both runs report ``"release": true``::

  SIGNOFF PASS str_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS diopside_str: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run compared its figures with the record this time
(``PASS record 18 of 18``). Setup +42.988 and +50.294 ps, hold +1.751
and +4.175 ps, power 15.03 and 345.6 mW and static drop 0.285% and
0.785% are the same as in the first run. The bench's ten runs took
35.2 s and 38.9 s, on a machine that also ran a layout build.

The own checks in the same ``make signoff``::

  check_scan: passed        (top 57,615 flops, 14,480 shift cycles, 3,297 s)
  check_xprop: passed       (top 15 control outputs known after reset)
  check_targets: passed     (both levels)
  flat_timing: passed
  clock_report: failed      (lane4_core_clk_trunk 303.3 ps SS, limit 300)
  check_handoff_sdc: passed, 4 files
  signoff: failed

Every flat figure and clock figure equals the first run's and
``top_third_signoff.rst``'s. The make target fails on the clock report
alone, whose miss stands in ``signoff/pending``. The whole ``make
signoff`` took 4 h 50 min, from 13:10 to 18:00 on a machine that also
ran a CI check for 26 minutes; the top's scan shift simulation (55
minutes) bounds its second phase.

==================== ===== =========== ===================================
Run                  level commit      verdict
==================== ===== =========== ===================================
make signoff (1)     both  fc16573     SIGNOFF PASS 28 / 29, top --record
release runs (2)     both  ac8e4f3     SIGNOFF PASS 28 / 30, release
==================== ===== =========== ===================================
