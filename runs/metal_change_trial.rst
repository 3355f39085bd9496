Trial metal-only change on release 1.2
======================================

Top: trial in the band on release 1.2
-------------------------------------

Run on release 1.2 as declared (``make signoff`` of commit 6b66d02,
``runs/spare_release.rst``), its build folder copied to one of its own
and a checkout of commit 22da5e6, 4 threads. ``make release-copy`` of
both levels, then ``make metal-trial LEVEL=diopside_str`` (25 s) picked
14 register inputs within 15 um of group ``band3`` (under lane 3) with
at least 300 ps of setup slack on a path from a register, and wrote
``eco/diopside_str/trial.patch``: spare inverters ``spare_band3_inv0``
and ``inv1`` in series into ``cfg_wdata_q[8]`` ahead of
``u_stage3.toward_lane_first[8]``, 11.0 um from the group. The first
attempt, in the previous session, searched each candidate with
``find_timing_paths -through`` its data input, and the search of
``u_align.release_pulse[1]`` had not ended after 40 minutes; the pick
now searches with ``-to`` (the same paths, a second each). The
changed-path timing had the same fault at the top (its first session ran
33 minutes and was stopped) and now reads each pin's own slack property,
which gave the partition's figures below again to the last digit.

``make metal LEVEL=diopside_str PATCH=eco/diopside_str/trial.patch``::

  [INFO FLW-0988] 5 connections changed on 4 nets, 2 wires destroyed.
  [INFO FLW-1013] Non-default rule lifted from 61 untouched nets for the route.
  [INFO FLW-1014] Non-default rule put back: 61 nets keep their released wires, 0 were rerouted.
  [INFO FLW-0994] Metal change trial.patch: 5 connections on 4 nets, 0 nets routed again after DRT-1231, 211255 cells (none added, moved or removed), 0 routing violations, 4436 s.

The router's first pass over the whole top found 29 violations, all
cleared by the fourth pass. The stage took 4,436 s at 4 threads, nearly
all in the router's passes over the whole die, then the final report and
GDS about 9 minutes. The changed paths timed by the flow (``make
metal-timing``, 35 pins, worst of each):

::

  corner  check   before    after
  SS      setup   552.1     571.1 ps
  SS      hold     83.6      70.6 ps
  FF      setup   762.7     770.4 ps
  FF      hold     23.8      16.4 ps

The worst hold at both corners is not on the new branch but on the other
loads of the driver's net (``_2071_/Y`` through the buffer ``place5558`` to the
endpoint beyond it): the cut moved the net's wire, and their hold fell by 7.4 ps at
FF and 13.0 ps at SS. The patched input ``u_stage3.toward_lane_first[8]``
gained hold (58.3 to 70.6 ps at FF) and lost 8.5 ps of setup at FF
(841.6 to 833.1 ps). No short path was made, so no buffer or delay cell
of the group was used.

``signoff run signoff/diopside_str-metal.toml -D variant=metal_trial
--only frozen,routing,lvs,equiv,slack -j 6`` with its own ``--out``:
SIGNOFF PARTIAL (not signed off), 5 of 5 run checks passed in 755 s.
Figures: cells added, removed, resized and moved 0, nets rerouted 4 (the
patch's four), base layers, ports, pins, pin order, outline, logic and
clock tree unchanged; setup func SS +35.2 ps (release +34.7 ps), hold
+8.427 ps (release +8.433 ps), wire 356,800 um. DRC ran as a run of its
own (``--only drc -j 5``, own ``--out``) beside the run above: PASS, 3
of 3 items, on 354 of the die's 1,767 windows, 121,050 markers in the 16
rules that stock blocks also break (121,047 in release 1.2's run), 5,888
s.

Partition: trial on release 1.2
-------------------------------

Run on the partition of the release build of commit 5c27a3d (make
signoff from a clean checkout, the partition signed off with SIGNOFF PASS
and its record compared), copied to a build folder of its own, 4 threads.
``make metal-trial LEVEL=str_lane`` wrote the same trial patch as below,
byte for byte. ``make metal-reject LEVEL=str_lane`` stopped every bad
patch with the error that it names (exit 0, the nine lines listed below).

The first run of the stage on this build rerouted, as the earlier one
did, the clock nets that carry the tree's non-default rule. Its per-pass
DRC reports (``-drc_report_iter_step 1``) showed that all 47 markers of
the router's first pass lay between such a clock net and VDD, VSS or a
signal net, at the clock pins' access vias, and sign-off's frozen check
counted 20 rerouted nets. A comparison of the two DEF files showed that
16 of them, the clock nets, had the same shapes and vias as released and
had only lost the rule's mark on their paths. The stage now lifts the
rule from the nets that the patch does not touch for the route, keeps a
copy of each such released wire attached to no net, and puts the copy
back where the routed wire has the same shapes (``FLW-1013``,
``FLW-1014`` in ``flow/common/metal.tcl``). Its log of this run:

::

  [INFO FLW-0988] 5 connections changed on 4 nets, 2 wires destroyed.
  [INFO FLW-1013] Non-default rule lifted from 16 untouched nets for the route.
  [INFO FLW-1014] Non-default rule put back: 16 nets keep their released wires, 0 were rerouted.
  [INFO FLW-0994] Metal change trial.patch: 5 connections on 4 nets, 0 nets routed again after DRT-1231, 92973 cells (none added, moved or removed), 0 routing violations, 1282 s.

The router's first pass found 0 violations. ``make metal`` took 2,002 s
in all (stage 1,282 s, then final report, GDS, three views and four
timing sessions) on a machine shared with the release build. The changed
paths timed by the flow: setup at SS 392.8 ps before, 367.8 ps after;
hold at SS 153.3 and 171.9 ps; setup at FF 682.6 and 669.6 ps; hold at
FF 68.5 and 78.4 ps.

``signoff run signoff/str_lane-metal.toml -D build=... -D
variant=metal_trial --only frozen,routing,drc,lvs,equiv,slack -j 4``
with its own ``--out``: SIGNOFF PARTIAL (not signed off), 6 of 6 run
checks passed in 1,021 s (frozen, equiv, lvs, slack, routing, drc on 36
of 121 windows). Figures: cells added, removed, resized and moved 0,
nets rerouted 4 (the patch's four), wire 184,412.8 um. Slack equals the
release's to the last digit: setup func SS +40.159 ps, hold func
SS/TT/FF +6.216/+5.595/+1.172 ps, hold shift FF +0.725 ps.

The partition of release 1.2 as declared is this build's: its stages
were current in the declaring run, and its released database and GDS are
byte-identical to the ones of this trial (``cmp``), so the trial stands
for release 1.2.

Earlier runs
------------

Release 1.2 carries spare cells at both levels, so that a fix after
release can be made in metal alone. The stage that makes such a fix
(``make metal``, ``flow/common/metal.tcl``) was run first on the release
1.1 partition, which has no spares, to test its mechanics and its patch
reader, and then on the partition of release 1.2 with the trial patch, a
pair of spare inverters that changes no function. The 1.2 partition was
the routed database of the 1.2 rebuild from commit aa08921 (``base``,
92,973 instances with 508 spare cells in 25 groups and two reset
synchronizer spares), copied to a build folder of its own. An earlier
build of the same partition from the spare scripts before they were
committed gave the same trial patch and every figure below, stage and
sign-off alike, to the last digit. Every run used 4 threads or fewer on a
machine shared with the rebuild of the top.

Patch reader
------------

``make metal-reject LEVEL=str_lane`` reads each bad patch in
``tests/cases/metal/`` on the signed database and passes only when the
reader stops with the error that the patch names. On release 1.2 every
patch was stopped as expected:

::

  metal-reject: str_lane_cut_spare: [ERROR FLW-0977] str_lane_cut_spare.patch:3: spare_g22_inv0/A is a spare's pin, which only connect may join to a net.
  metal-reject: str_lane_driven_net: [ERROR FLW-0980] str_lane_driven_net.patch:3: release is already driven by port release.
  metal-reject: str_lane_left_open: [ERROR FLW-0983] str_lane_left_open.patch: u_buffer.entry_q\[10\]$_DFF_P_/D is left unconnected.
  metal-reject: str_lane_not_disconnected: [ERROR FLW-0979] str_lane_not_disconnected.patch:3: u_buffer.entry_q\[10\]$_DFF_P_/D is a pin of a cell that is not a spare, and the patch has not disconnected it.
  metal-reject: str_lane_unknown_command: [ERROR FLW-0970] str_lane_unknown_command.patch:3: unknown command join.
  metal-reject: str_lane_unknown_instance: [ERROR FLW-0972] str_lane_unknown_instance.patch:3: no instance spare_g55_buf0.
  metal-reject: str_lane_unknown_net: [ERROR FLW-0974] str_lane_unknown_net.patch:3: no net u_buffer.entry_selected\[10.
  metal-reject: str_lane_unknown_pin: [ERROR FLW-0973] str_lane_unknown_pin.patch:3: SDFHx1_ASAP7_75t_L has no signal pin Q.
  metal-reject: str_lane_used_pin: [ERROR FLW-0978] str_lane_used_pin.patch:4: spare_g22_inv0/A is already used, on net release.

The target was seen failing on release 1.1, where the inverter that
``str_lane_used_pin.patch`` takes twice does not exist. The reader stopped
there with FLW-0972 (no instance ``spare_g22_inv0``) instead of FLW-0978,
and the target ended with exit code 2::

  metal-reject: str_lane_used_pin was not stopped by FLW-0978

``make metal-check`` read the trial patch cleanly on release 1.2 (``5
connections on 4 nets (_07239_, metal_trial_0, metal_trial_1,
spare_g22_zero)``).

Trial patch
-----------

``make metal-trial LEVEL=str_lane`` took group ``g22``, whose inverters
stand nearest the core's centre, and the nearest register input within
15 um whose worst path starts at a register: the D input of
``u_datapath.u_bin_multiply.u_rotate.u_im.kept[57]``, 2.1 um from the
inverters, fed by ``_61676_`` (NOR2) on a path from
``u_sine_cosine.sine[1]``, with 393 ps of setup and 153 ps of hold slack
at SS. No register input near the centre is fed straight from another
register. The patch cuts the D input off net ``_07239_`` and puts
``spare_g22_inv0`` and ``spare_g22_inv1`` between them
(``eco/str_lane/trial.patch``).

``make metal LEVEL=str_lane PATCH=eco/str_lane/trial.patch`` took 26 min
16 s, of which the stage itself took 1,222 s and the final report (1 min
44 s), GDS, the three views and the four timing sessions the rest. Its
log reads::

  [INFO FLW-0988] 5 connections changed on 4 nets, 2 wires destroyed.
  [INFO FLW-0994] Metal change trial.patch: 5 connections on 4 nets, 0 nets routed again after DRT-1231, 92973 cells (none added, moved or removed), 0 routing violations, 1222 s.

The detailed router's first pass covers the whole die however few nets
changed. On the released wiring it found 47 violations, which stayed
through the second optimization pass and were cleared by the guide and
stubborn-tile passes (2, then 0). No pin lacked an access point. The
total wire length went from 184,412 to 184,413 um.

The inverter pair adds 24.6 ps at SS (``_61676_/Y`` at 797.3 ps, the D
input at 822.0 ps). The pins of the changed nets, timed on the release
copy and on the variant with the flow's constraints and each database's
extraction:

.. list-table::
   :header-rows: 1

   * - Worst path through the changed nets
     - Release 1.2
     - Trial variant
   * - setup at SS (ps)
     - 392.8
     - 368.7
   * - hold at SS (ps)
     - 153.3
     - 170.9
   * - setup at FF (ps)
     - 682.6
     - 670.0
   * - hold at FF (ps)
     - 68.5
     - 77.7

The change made no short path, so no buffer or delay cell of the group
was needed.

Sign-off of the trial
---------------------

``signoff run signoff/str_lane-metal.toml -D build=... -D
variant=metal_trial --only frozen,routing,drc,lvs,equiv,slack -j 3``
passed every check it ran (SIGNOFF PARTIAL, 6 passed) in 13 min 23 s:

::

  PASS  frozen       6 of 6 items passed, 93 s
  PASS  lvs          7 of 7 items passed, 127 s
  PASS  equiv        5 of 5 items passed, 246 s
  PASS  slack        39 of 39 items passed, 305 s
  PASS  routing      6 of 6 items passed, 436 s
  PASS  drc          3 of 3 items passed, 800 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27 ... router_violations=0 drc_violations=0

Equivalence proved 7,117 registers' next states against the synthesized
netlist, and frozen found no change of base layers, ports, pins, pin order,
outline or logic. The DRC deck ran on 36 of the die's 121 windows, as in
every partition run. The release copy's slack was read by the same
configuration (``-D variant=base --only slack``) for comparison.

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ns)
     - Release 1.2
     - Trial variant
   * - setup, func, SS
     - 0.040159
     - 0.040251
   * - hold, func, SS
     - 0.006216
     - 0.006042
   * - hold, func, FF
     - 0.001172
     - 0.001080
   * - hold, shift, FF
     - 0.000725
     - 0.000976

The worst paths are the same in both and lie away from the patch, so the
small differences come from the wiring that the router moved elsewhere.

Wires outside the patch
-----------------------

The frozen table first also named the routing layers, read as the layers
that may change. On the release 1.1 mechanics test (one load of a
placement buffer moved onto the buffer's input net, 2 connections) it
failed every named layer, since ``layers`` freezes the layers it names::

  fail layer/M2: 19 changes: _27818_ (VIA12 new at 39.879 50.607), clkbuf_core_gates_net (VIA12 new at 2.781 52.605), clkbuf_core_registers_net (VIA12 new at 2.781 51.615), ...

The routing layers were then left out of the tables of the changed
levels. The same reading on the trial shows 27 rerouted nets for the 4
that the patch changed, among them the roots of the core_clk and rx_clk
trees beside the clock ports on the west edge and several of their
branch nets, 50 um from the patch. These are the nets with the tree's
non-default rule, which sign-off's routing check holds to the LEF's
spacing only, so the router's first pass most likely found them against
their own rule (the 47 violations above). Sign-off's slack check passed
on the moved wires, but the clock tree's wiring is not held by the
stage.

Release 1.1 mechanics and the paired top
----------------------------------------

On release 1.1 the whole stage ran through GDS, views and timing in
24 min 34 s (stage 1,159 s, 2 connections, 0 violations). The same build
folder served the paired top: ``make metal LEVEL=diopside_str
PATCH=eco/diopside_str/unchanged.patch METAL_LANE=metal_r11_bypass``
rebuilt the release 1.1 top on that partition variant's views and GDS in
4 min 42 s (no route, 210,572 cells unchanged), and
``signoff/diopside_str-lane_metal.toml --only frozen`` passed its 20
items (netlist, clock tree, base layers, ports, pins, pin order, outline
and every wire on M1 to M7 unchanged). Its ``macros,lvs`` run is
reported below.

Not run
-------

- The top of release 1.2 was still being built, so neither the top's
  trial patch (``eco/diopside_str/trial.patch``, written by ``make
  metal-trial LEVEL=diopside_str`` from its release copy) nor the top's
  change, its pairing with the partition's trial and the sign-off of
  either was run.
- The partition's trial was signed off only on frozen, routing, DRC,
  LVS, equivalence and slack. Clocks, electrical, the function checks,
  the levels check of a paired top and the flat scripts were not run on
  it.
- No patch that repairs a short path with a group's buffer or delay
  cell was run.
