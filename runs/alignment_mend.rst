Alignment and loop mend: both levels rebuilt from the mended RTL
================================================================

Four faults of release 1.2 were mended in the RTL (commit 609590d), a
fifth, found by the new release window run, in commit d0af79d, and a
clear met by a set within one loop update in commit c264f89 (last
section):

- ``str_align`` took release points from a count that a core reset had
  restarted, before SYSREF had phased it. A release point now needs
  ``sysref_seen``.
- ``str_elastic_buffer`` found a rewritten multiblock start only after the
  rewrite (``distance > EB_DEPTH`` on the synchronized pointer) and let a
  release win over it. The buffer now drops ``lane_ready`` at a distance of
  ``EB_DEPTH - 2`` and refuses a release from ``EB_DEPTH - 1``, so a
  release decided on ``lane_ready`` at the top still arrives in time and
  the capture stays at least 8 ns clear of the rewrite.
- Those margins and the 13 cycles from a start entry's write to a usable
  release closed the window at 16 entries, so ``EB_DEPTH`` is 20.
- ``str_gardner`` took ``loop_enable`` separately at each of its three
  update steps. It now takes it once, at the first step, and acts on a
  clear after the update.
- With a lane taking its release after its ``lane_ready`` had fallen,
  ``str_align`` cleared the lane's released flag on that dip, so
  ``ALIGN_STATUS`` showed a running lane as not released until the next
  release point. The flag is now kept for eight cycles after a release
  point.

Tests
-----

Each fault has a test that fails on commit 62ea84f (release 1.2's RTL)
and passes on the mend. The figures are those of the runs in the commit
messages of 763f57c, 839b1fe, a24af62, 9638505 and 21bfc1a.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.2's RTL
     - Mended RTL
   * - unit ``str_elastic_buffer`` (release n cycles before ``lane_ready``
       falls), depth 20 and 24
     - ``lane_ready`` falls 6.4 ns after the held entry is rewritten;
       releases 2 to 8 cycles before the fall start 20 entries into the
       multiblock (8 failures)
     - ``lane_ready`` falls 18.6 ns before the rewrite; releases from 14
       cycles before to 6 after the fall start on the announced block,
       later ones are refused
   * - unit ``str_lane`` (``LANE_CTRL`` writes at each cycle of a loop
       update)
     - at k = 4 tau 177 for E = 89022 (167 or 524 expected); at k = 5 the
       slip is counted and no new slip decided
     - whole update or none at every k
   * - ``test=release_sysref`` (core reset ending 7, 13 and 19 cycles
       after a SYSREF edge, then an rx reset alone)
     - carriers back 1420, 1426 and 1432 cycles after their boundary
       against 1411; lane 7 rejoins 21 cycles off lane 0
     - every start and the rejoin at 1411
   * - ``test=release_window`` (108 ns of lane spread, ``RELEASE_COUNT``
       stepped by one)
     - 7 good counts (134 to 140); the earliest lane started away from a
       multiblock start at 141 to 144
     - 28 good counts (134 to 161); first ``car_valid`` 1,289 cycles after
       SYSREF plus ``RELEASE_COUNT``
   * - ``test=release_window``, ``ALIGN_STATUS`` 40 cycles after each
       release point (commit d0af79d against 609590d)
     - counts 156 to 161 showed one or two running lanes unreleased
     - every running lane shown

Two existing checks encoded the faults and were changed: the elastic
buffer bench's hold of ``lane_ready`` for about 8 x ``EB_DEPTH`` + 8 ns,
and the alignment unit bench's release after a core reset with no SYSREF
edge. The wider window moved the bring-up's release target of
``test=align`` four cycles later, and its ``LANE_ENABLE`` write then
landed just after a release point with some seeds; the bench now clears
the bit well before it (commit e544d1e).

Partition
---------

The partition was rebuilt from synthesis on commit 609590d's RTL at the
flow's thread counts. Commit d0af79d changes only ``str_align``, which the
partition's synthesis reads but does not use: the partition's yosys stage
run again in a scratch folder gave a byte-identical netlist (SHA-256
88076bde...), so the partition's stages were stamped as built
(``make abstract ADOPT=1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Mended RTL
   * - cells at synthesis
     - 42,074
     - 43,029
   * - die
     - 105.84 um square
     - 108.00 um square
   * - utilization (``make check-targets``)
     - 60.2%
     - 59.3% (6,639 of 11,202 um2)
   * - setup SS, hold (sign-off)
     - +40.2 ps, +0.7 ps
     - +62.6 ps, +3.0 ps
   * - power, workload TT
     - 15.13 mW
     - 15.30 mW
   * - clock slew TT (limit 60 ps)
     - 56.2 ps
     - 64.9 ps, 62 pins over
   * - equivalence to the RTL
     - 17 of 21,975 points on random cycles
     - 14 of 22,603

``signoff run signoff/str_lane.toml --record`` at commit 2b2c9c8 gave
SIGNOFF FAIL, 25 checks passing, with two failures::

   FAIL  clocks   slew/func/TT: 64.946 ps (at most 60), u_datapath.u_coef_table.g_word[89].value[1]$_DFF_P_/CLK; 62 of 7358 pins over
   FAIL  gatesim  synth/test=align: fails from seed2 ... final/test=align: fails from seed2

The gate simulation failure is the bench's ``LANE_ENABLE`` race above.
With the bench of commit e544d1e, ``signoff run --only gatesim`` on the
same netlists passed 24 of 24, and ``--only design,bench,coverage``
passed at the partition level.
Every pin over the slew limit is on a coefficient word, whose gate
drives its 16 flops directly and whose flops lie up to 43 um apart in
this placement. Swapping the 152 clock gates to other cells in a scratch
timing session on the same parasitics gave 59.7 ps (ICGx4 LVT), 59.9 ps
(ICGx5 RVT) and 59.6 ps (ICGx5 LVT), too little margin for a new route,
so the flow now gives every gate of more than 12 flops (the coefficient
words and two others) a buffer among its flops, as it did for the
buffer's entry gates.

The first ``make signoff`` of the mended RTL was started with
``--release --record`` at both levels and sign-off refused it at once
(``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``); the build went on and the sign-off runs
were started by hand.

Partition with the clock fix
----------------------------

The partition was built again from its clock tree with commit cb6856b
(gates of more than 12 flops drive a buffer among them, 303 nets kept
off the tree builder against 173), in a folder of its own at the flow's
thread counts, and ``signoff run signoff/str_lane.toml --record`` at that
commit gave SIGNOFF FAIL with 26 checks passing. Clock slew at TT is
57.5 ps and every clock check passes. One check fails::

   FAIL  slack    removal/shift/FF: -0.000924 ns (at least 0), rx_rst_n to u_rx_reset_sync.chain[0]$_DFF_PN0_/RESETN; 3 of 12 endpoints miss, by 0.002516 ns in all

In shift the rx reset synchronizer is clocked through the rx clock
multiplexer and the register branch's delay buffers, 58 ps after the
core register that ``rx_rst_n``'s budget refers to, and the 13 hold
buffers that the flow put on the input leave it 0.9 ps short at FF with
sign-off's extraction. The record it wrote was not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the clock fix
     - With the clock fix
   * - clock slew TT
     - 64.9 ps, 62 pins over
     - 57.5 ps
   * - setup SS (func)
     - +62.6 ps
     - +52.9 ps
   * - hold, worst of func
     - +3.0 ps
     - +0.03 ps (FF)
   * - removal, shift FF
     - met
     - -0.9 ps, 3 endpoints
   * - placed cells, utilization
     - 45,452, 59.3%
     - 45,600, 59.7%
   * - power, workload TT
     - 15.30 mW
     - 15.31 mW
   * - static IR drop
     - 
     - 0.27%

DRC (36 sampled windows), LVS, equivalence, gate simulation (24 of 24),
mutants (survivors 21, 25 and 104), coverage and the bench pass in that
run.

Partition with the reset margin
------------------------------

The flow's constraints now aim hold repair on ``rx_rst_n`` in shift
15 ps beyond its budget, as they do for ``scan_in`` and the control
inputs (commit 3449ac9). The partition was built again from synthesis
in an empty build folder at the flow's thread counts (synthesis to
views in 74 minutes), and ``signoff run signoff/str_lane.toml
--record`` at commit 3b9f63e gave SIGNOFF PASS with 27 checks::

   PASS  slack    setup/func/SS: 0.055274 ns, cfg_wdata[15] to u_regs.wdata_q[15]$_DFF_P_/D
   PASS  slack    hold/func/FF: 0.000469 ns, u_datapath.u_transform.u_line_32.line[13][8]$_DFF_P_/QN to u_datapath.u_coef_table.g_word[55].value[11]$_DFF_P_/SI
   PASS  slack    removal/shift/FF: 0.010995 ns, u_buffer.write_enable$_SDFFE_PP0P_/QN to u_buffer.u_write_reset_sync.chain[0]$_DFF_PN0_/RESETN
   PASS  clocks   slew/func/TT: 57.68 ps (at most 60), u_buffer.g_entry[16].entry[36]$_DFF_P_/CLK; 0 of 7358 pins over
   PASS  ir       drop/VDD: 0.24914 %, drop/VSS: 0.27057 %

The worst hold is a scan link timed in functional mode, 0.5 ps clear at
FF. The record of that run is committed (``runs/signoff.csv``). ``make
check-targets LEVEL=str_lane`` passes: 59.7% utilization (6,683 of
11,202 um2), 0% SLVT, M5 the highest layer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock fix (cb6856b)
     - Reset margin (3b9f63e)
   * - setup SS (func)
     - +52.9 ps
     - +55.3 ps
   * - hold, worst of func
     - +0.03 ps (FF)
     - +0.47 ps (FF)
   * - removal, shift FF
     - -0.9 ps, 3 endpoints
     - +11.0 ps
   * - clock slew TT
     - 57.5 ps
     - 57.7 ps
   * - power, workload TT
     - 15.31 mW
     - 15.31 mW

Mutant 104 of that run's draw (``u_buffer.run`` stuck at 1 in the reset
branch of ``str_gardner``'s ``slip_applied``) survived: a restart that
begins in the cycle of a loop update discards the update, and with the
mutant the slip is still counted. ``test=reset_rx`` now ends with three
rx resets of lane 0 that begin 0, 1 and 2 cycles after the burst that
shows a slip, with ``TAU_INIT`` at the positive limit and gains too
small to move tau, and checks ``SLIP_COUNT`` and ``LANE_EVENTS`` bit 5
after each (commit 60ab1c2). The slip must be discarded in the first
trial and counted in the last. On the design the outcomes are
discarded, discarded, counted; with the mutant applied by hand to a
scratch copy of the RTL the second trial reads ``SLIP_COUNT`` 0001 and
fails. ``signoff run --only design,bench,coverage,gatesim,mutants`` of
the partition at commit f006636 passed, with survivors 21 and 25 only
(28 of 30 and 20 of 20), gate simulation 24 of 24 and the twelve runs
in 81 s on a machine that was also building the top.

Top
---

The first top built on the mended RTL (commit d0af79d, on the partition
before its clock fix) had +28.7 ps of setup at global route after
repair. Its timing ECO stopped (FLW-0944): the fast session's detailed
route kept 104 violations through 64 passes, 45 of them end-of-line
keep-outs on ``net8526``, a 105 um net that the slow session's slew
repair had made in the channel beside lane 7's RAMs, and most of the
rest among the hold buffers packed at the central logic near (470, 10).
The ECO now gives the nets that the route's violation report names new
wires from their guides, at most twice (commit 3b9f63e).

The top was built again from synthesis on the partition above. Its
placement stopped once (DPL-0033): the improver after legalization left
``spare_centre1_dly1`` inside its padding, and the top now places without
it (commit 5f73453). From placement to routing took 95 minutes (the
detailed route 58 minutes, 0 violations). The timing ECO read -62.8 ps
of setup at SS on the flow's extraction and added 12 cells and resized 7
in its slow session and one hold buffer in its fast one; its route
reached 0 violations in its own passes, so the new reroute step did not
run::

   [INFO FLW-0940] ECO at slow: hold 4.1 to 8.8 ps, setup -62.8 to 52.6 ps by estimate, 12 cells added, 7 resized, 38 nets left for routing.
   [INFO FLW-0940] ECO at fast: hold 6.7 to 14.7 ps, setup 272.0 to 259.1 ps, 1 cells added, 0 resized, 2 nets changed, 0 routing violations.
   [INFO FLW-0946] Threshold ECO at slow: 0 pins over the slew limit, 0 drivers swapped (), 0 left.

``signoff run signoff/diopside_str.toml --record`` at commit acb57ce
gave SIGNOFF PASS with 29 checks::

   PASS  slack    setup/func/SS: 0.052353 ns, u_register_file.lane_step_q[1]$_SDFFE_PP0P_/QN to u_cfg_bridge.lane_cfg_valid[1]$_SDFF_PP0_/D
   PASS  slack    hold/func/SS: 0.0089 ns, u_cfg_bridge.result_rdata[6]$_DFF_P_/QN to u_axi_slave.rdata[6]$_SDFF_PN0_/D
   PASS  clocks   slew/func/TT: 52.726 ps (at most 60), spare_band7_core1/CLK; 0 of 1067 pins over
   PASS  ir       drop/VDD: 0.61586 %, drop/VSS: 0.61543 %
   PASS  drc      ran 258 rules on 358 of the die's 1786 windows

Its mutant draw met both bars with survivors 8 and 105 (analysed in
release 1.2) and 17, a constant bit inverted in the last stage of lane
2's pointer synchronizer, not analysed yet.

Mutant 17 makes ``u_lane2.u_buffer.u_pointer_sync`` return its first
stage, so lane 2's buffer sees the write pointer two core cycles early.
Its ``lane_ready`` and its release window come two cycles early, and so
does its overflow. ``test=release_window`` passed with it for two
reasons. It asked for 16 releasing counts where the interface gives 28,
and each edge of the common window was set by one lane only, the last
count by the earliest lane and the first count by the latest, so the
other six lanes' edges were never reached. Lane 2 was neither. The run
now moves every lane to the skew that sets an edge before it probes that
edge one count at a time (108 ns late for the first count, 4 ns for the
last), and fails when a release point is not 24 or 159 cycles, within
one, after the lanes' multiblock starts at their rx_clk edges. On the
design the edges stay at counts 134 and 161, 24.5 and 159.5 cycles. With
the mutant applied by hand to a scratch copy of the RTL, in lane 2 and
then in lane 5 alone, the run fails::

   ERROR 16349.000 ns: release_window: with every lane at 4 ns of skew the last count that releases them is 159, whose release point is 157.5 cycles after their multiblock starts at their rx_clk edges, and it must be 159 within one cycle

The earlier bench passed with the same mutant and found the same window,
counts 134 to 161. The run's simulated time grows from 27.07 to 27.32
us. The probes end two multiblocks later, and the coefficient writes
made while the skews move make up one of them. The mutants check was not
run again. An early pointer does not move the first count, which the
lanes without the fault set, and no run checks the cycle on which
overflow is flagged.

``make flat-timing`` on both runs' netlists and extraction passed in
both modes at SS and FF (setup +52.4 ps SS and hold +3.3 ps FF on
core_clk, Gray bus spread 104.8 ps SS against 150). ``make
clock-report`` failed on one share::

   FAIL func SS clock lane0_core_clk_inside: 271.5 against max 265

The partition's latest register is 271.5 ps after its clock pin at SS
(261.8 ps in release 1.2), while the trunk share (291.2 to 294.9 ps
against 300), the insertion (566.4 ps against 595) and the skew (76.8 ps
against 100) pass. The buffer that the partition's clock fix put under
every gate of more than 12 flops is the likely cause; the latest sinks
were not traced, because a standalone timing session on the partition's
extraction crashed in OpenSTA and time ran out.

``make check-targets LEVEL=both``, both spare reports and ``make
handoff`` passed. ``make check-scan`` and ``make check-xprop`` were run
on the top's routed netlist before its ECO
(``SIGNED_VARIANT_diopside_str=base``), beside the ECO, and passed: every
chain of 918 flops in the partition and 59,811 scan flops at the top
shifted in 15,018 cycles, and no control output was unknown after reset.
They were not run on the netlist after the ECO, since the top's scan
simulation takes about two hours on one thread. No ``--release`` run was
made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Mended RTL
   * - top setup SS, hold (sign-off)
     - +34.7 ps, +8.4 ps
     - +52.4 ps, +8.9 ps
   * - top clock slew TT
     - 51.7 ps
     - 52.7 ps
   * - core_clk inside a partition, flat SS
     - 261.8 ps
     - 271.5 ps (share 265)
   * - static IR drop, top
     - 0.790%
     - 0.616%
   * - power, workload TT
     - 346.4 mW
     - 347.9 mW

Partition clock share and hold ECO
----------------------------------

A timing session on the partition's sign-off extraction at SS (the
netlist and SPEF of the run at commit 3b9f63e) found the latest core_clk
registers to be the 49 flops of ``u_buffer.entry_q``, 269 to 279 ps
after the partition pin, 20 ps after every other register (the next are
coefficient words at 259.5 ps). Their gate ``u_buffer.u_entry_gate``
lay 30 um below its leaf buffer of the gates' tree, which also drives 12
coefficient word gates at 53 ps of slew, and it drives one buffer among
its flops, which spread over 24 by 34 um::

   13 27.7 53.1 47.4 1137.5 ^ clkbuf_4_0_0_clkbuf_core_gates_net/Y (BUFx8_ASAP7_75t_L)
    1  4.5 26.2 47.8 1185.3 ^ u_buffer.u_entry_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
   49 37.9 41.5 33.7 1219.0 ^ clkbuf_gate_41/Y (BUFx16f_ASAP7_75t_L)

After the tree, a gate whose flops arrive more than 10 ps after the
registers' tree's latest flop now leaves its leaf for a buffer of its
own beside the first-level buffer above that leaf (commit 6d1ae11).
Four placements of that buffer were compared on the tree step's
database before the change (at the first level directly, beside the
gate as BUFx4f or BUFx8, and beside the first-level buffer as BUFx4f).
The last moved the entry flops least, by 32 ps, into the span of the
other registers. In the rebuild from the tree
step only the entry gate moved::

   [INFO FLW-0923] Core clock: gate u_buffer.u_entry_gate.u_icg (49 flops, latest 289.5 ps) moved to a buffer of its own.
   [INFO FLW-0924] Core clock: 1 gates moved; latest gated flop 265.4 ps, latest register 273.8 ps.

On the routed partition's extraction the entry flops arrive at 236.7 ps
and the latest register is a coefficient word at 259.4 ps. The
partition's sign-off run with ``--record`` on that build then failed
hold at FF by 1.2 ps on one scan link timed in functional mode,
``u_line_32.line[16][8]`` to ``g_word[53].value[11]/SI``, which joins a
flop of the registers' tree to one behind a coefficient word's gate
26 ps later with no cell between. The flow repairs hold with 5 ps of
margin on global-route parasitics, so the run was stopped and the
partition now takes the timing ECO (``make str_lane-eco``, setup margin
5 ps, hold margin 8 ps) on its routed extraction, as the top does, and
its views, its sign-off and the top's GDS come from the ECO's results
(commits bd7aa8a and 67b516c)::

   [INFO FLW-0940] ECO at slow: hold 4.7 to 11.7 ps, setup 58.2 to 58.2 ps by estimate, 1 cells added, 0 resized, 2 nets left for routing.
   [INFO FLW-0940] ECO at fast: hold -7.4 to -0.2 ps, setup 215.0 to 204.9 ps, 196 cells added, 0 resized, 392 nets changed, 0 routing violations.

The ECO reads the flow's constraints, which leave scan_en free and aim
repair beyond some port budgets, so its own figures are lower than
sign-off's. The ECO's stage first claimed every file in its results
folder, including the constraints that the views write there, and ran
again once the views were written. It now owns only its own files.

``signoff run signoff/str_lane.toml --record`` at commit 67b516c gave
SIGNOFF PASS with 27 checks::

   PASS  slack    setup/func/SS: 0.056962 ns, cfg_wdata[14] to u_regs.wdata_q[14]$_DFF_P_/D
   PASS  slack    output_setup/func/SS: 0.044685 ns, u_datapath.u_burst_reader.car_q[8]$_SDFFE_PN0P_/QN to car_q[8]
   PASS  slack    hold/func/FF: 0.007711 ns, u_datapath.u_bin_multiply.read_bin[0]$_SDFFE_PP0P_/QN to u_datapath.u_transform.u_stage_32.g_twiddle.u_twiddle.g_general.u_sine_cosine...
   PASS  slack    removal/shift/FF: 0.008905 ns, u_buffer.write_enable$_SDFFE_PP0P_/QN to u_buffer.u_write_reset_sync.chain[0]$_DFF_PN0_/RESETN
   PASS  clocks   slew/func/TT: 58.23 ps (at most 60), u_buffer.g_entry[16].entry[36]$_DFF_P_/CLK; 0 of 7358 pins over
   PASS  ir       drop/VDD: 0.24986 %, drop/VSS: 0.26871 %

Its mutant draw met both bars with survivors 21 and 25 (as before), the
gate simulation passed 24 of 24, DRC ran on 36 of 121 windows and 12 of
22,602 equivalence points rest on random cycles. ``make check-targets
LEVEL=str_lane`` passes (59.8% utilization, 0% SLVT, M5), as does the
spare report (516 spares, none used). The scan shift simulation
(``scripts/scan_shift.py``) and the four-state reset simulation
(``scripts/reset_xprop.py``) of the ECO's netlist pass: eight chains of
918 flops in 1,900 shift cycles, and no control output unknown after
reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reset margin (3b9f63e)
     - Entry gate and ECO (67b516c)
   * - setup SS, worst of modes
     - +55.3 ps
     - +44.7 ps (output ``car_q[8]``)
   * - hold, worst of func
     - +0.47 ps (FF)
     - +7.7 ps (FF)
   * - removal, shift FF
     - +11.0 ps
     - +8.9 ps
   * - clock slew TT
     - 57.7 ps
     - 58.2 ps
   * - core_clk inside the partition, flat SS
     - 271.5 ps
     - 251.6 ps (top of acb57ce)
   * - cells placed, cell area
     - 45,607, 6,683 um2
     - 45,840, 6,700 um2
   * - power, workload TT
     - 15.31 mW
     - 15.33 mW

The views changed with the ECO: hold buffers on output paths moved some
fast clock-to-output arcs by up to 12.6 ps (228.3 to 241.0 ps at the
first load), so the top is laid out again on them.

``make clock-report`` on the partition after its ECO (``LANE_DB``, the
flow's extraction) with the top of the sign-off run at commit acb57ce,
built on the earlier partition views, passes. It reads the partition's
share at 251.6 ps against 265 (271.5 before), and the whole insertion
and skew fall with it::

   clock             lane0_core_clk_inside                  251.6     159.5       <= 265  pass
   clock             core_clk_insertion                     546.5     356.4       <= 595  pass
   clock             core_clk_skew                           61.0      38.8       <= 100  pass

That top is not the one that the current partition views give, so
this was no sign-off of the block; the top was laid out again on them
(below). A ``--release`` run of the partition at commit 240f557 had
passed 24 checks and had not finished when a session ended.

Top on the partition's new views
--------------------------------

The top was built again from synthesis on the views of the partition's
ECO (commit e25ff84). Global route left no overflow, and the detailed
route took 57 minutes at 12 threads and ended with 0 violations. The
timing ECO read setup +13.2 ps and hold -13.6 ps at SS on the flow's
extraction, added 30 cells and resized 2 in its slow session, and added
none in its fast one, whose route of the slow session's 63 nets ended
with 0 violations and kept the wires of all 61 clock nets with a
non-default rule. The threshold ECO swapped nothing::

   [INFO FLW-0940] ECO at slow: hold -13.6 to 8.9 ps, setup 13.2 to 84.9 ps by estimate, 30 cells added, 2 resized, 63 nets left for routing.
   [INFO FLW-0940] ECO at fast: hold 11.4 to 11.5 ps, setup 268.7 to 268.6 ps, 0 cells added, 0 resized, 0 nets changed, 0 routing violations.
   [INFO FLW-0946] Threshold ECO at slow: 0 pins over the slew limit, 0 drivers swapped (), 0 left.

``signoff run signoff/diopside_str.toml --record`` at commit fee8bc6
gave SIGNOFF PASS with 29 checks, its levels check reading the
partition's record run of commit 67b516c::

   PASS  slack    setup/func/SS: 0.084525 ns, u_register_file.lane_step_q[1]$_SDFFE_PP0P_/QN to u_cfg_bridge.lane_cfg_valid[2]$_SDFF_PP0_/D
   PASS  slack    hold/func/SS: 0.008708 ns, u_cfg_bridge.status_irq[6]$_DFF_P_/QN to u_register_file.release_count[7]$_SDFFE_PN0P_/SI
   PASS  slack    hold/func/FF: 0.012724 ns, u_stage5.toward_lane_first[7]$_DFF_P_/QN to u_stage5.toward_lane_second[7]$_DFF_P_/D
   PASS  clocks   slew/func/TT: 52.875 ps (at most 60), spare_band7_core0/CLK; 0 of 1067 pins over
   PASS  ir       drop/VDD: 0.61657 %, drop/VSS: 0.61543 %
   PASS  drc      the deck ran on 358 of the die's 1786 windows

Its mutant draw met both bars with survivors 8 and 105 only: mutant 17
is caught by ``test=release_window``'s edge check in this run. The
gate simulation passed 24 of 24 and the bench's runs took 72 s.

``make -k flat-timing clock-report FLAT_JOBS=4`` on the two record runs
passes. The partition's share of core_clk is 251.5 to 251.9 ps against
265, so the clock report's miss is closed on the signed pair. The trunk
of lane 2, 299.7 ps against 300, is the thinnest margin of the report::

   clock             core_clk_insertion                     551.5     361.1       <= 595  pass
   clock             core_clk_skew                           82.7      47.1       <= 100  pass
   clock             lane2_core_clk_trunk                   299.7     201.4       <= 300  pass
   clock             lane2_core_clk_inside                  251.9     159.7       <= 265  pass
   setup             core_clk                                69.9     247.0         >= 0  pass
   hold              core_clk                                30.7       8.2         >= 0  pass
   hold              ctl_clk                                 15.8      35.4         >= 0  pass

The scan shift simulation of both levels' final netlists (59,811 scan
flops walked at the top), the four-state reset simulation (0 of 15
control outputs unknown after reset at the top, 0 of 12 in the
partition), ``make check-targets LEVEL=both`` (top 1.6% utilization,
9,544 cells, widest channel 8.92 um, M7; partition as above), both spare
reports (no spare used) and ``make handoff`` were run on these
databases; their results are in the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of acb57ce (earlier views)
     - Top of fee8bc6 (ECO views)
   * - setup SS, func
     - +52.4 ps
     - +84.5 ps
   * - hold SS / TT / FF, func
     - +8.9 / +13.5 / +14.7 ps
     - +8.7 / +13.9 / +12.7 ps
   * - clock slew TT
     - 52.7 ps
     - 52.9 ps
   * - core_clk trunk, flat SS
     - 291.2 to 294.9 ps
     - 292.7 to 299.7 ps
   * - core_clk inside the partition, flat SS
     - 271.5 ps (earlier partition)
     - 251.5 to 251.9 ps
   * - core_clk insertion and skew, flat SS
     - 566.4 ps, 76.8 ps
     - 551.5 ps, 82.7 ps
   * - flat setup SS, hold FF (core_clk)
     - +52.4 ps, +3.3 ps
     - +69.9 ps, +8.2 ps
   * - power, workload TT (estimate)
     - 347.9 mW
     - 348.0 mW

In the rebuild the trunk's range moved from 291.2-294.9 to 292.7-299.7
ps and the skew from 76.8 to 82.7 ps; the cause was not traced.

``make trunk-report`` on the signed-off top with sign-off's SS
extraction (``TRUNK_DB=../eco_vt/6_final.odb``) finds every trunk buffer
at the point that the tree script asks for and reads the partitions'
shares at 293.1 to 300.1 ps, spread 7.0 ps. It times the partitions by
their Liberty views, where the clock report times both levels flat, and
reads lane 2's share 0.4 ps later than the clock report's 299.7 ps. The
margin is listed in ``signoff/pending`` (``trunk_margin``).

Release runs
------------

``signoff run signoff/str_lane.toml --release`` at commit fee8bc6 gave
SIGNOFF PASS with 28 checks, its record compared 18 of 18 (setup +44.7
ps, hold +7.7 ps, 15.33 mW, survivors 21 and 25, DRC on 36 of 121
windows with 14,777 markers in 13 rules that stock blocks break too, 12
of 22,602 equivalence points on random cycles, the bench's twelve runs in
77 s). ``signoff run signoff/diopside_str.toml --release`` at commit
85b7250, whose RTL, constraints and flow are those of fee8bc6, gave SIGNOFF PASS with
30 checks, its record compared 18 of 18 (the record run's figures,
survivors 8 and 105, DRC on 358 of 1,786 windows with 126,816 markers in
16 such rules). Each ran with its own output folder beside the other
runs of this section. These runs judged the RTL of commit fee8bc6, before the mend below, and
no ``make signoff`` from a clean checkout has been run.

Clear and set within one loop update
------------------------------------

A write of ``LANE_CTRL`` 0 and then 1 that the partition takes on
consecutive cycles within one loop update kept the update's tau or its
pending slip. ``str_gardner`` cleared the integrator in any cycle with
``loop_enable`` low, but tau and the pending slip only in a cycle with
``loop_enable`` low after the update's steps, so a set before they ended
hid the clear. A clear seen in the update's second or third step is now
kept until the update ends, and then discards tau (to ``TAU_INIT``), the
integrator and the pending slip (commit c264f89). The block's bridge
spaces lane accesses 9 core cycles apart, so only the partition's own
ports can give such a pair.

The ``str_lane`` unit bench gained two checks of the pair, its first
write taken k = 2 to 7 cycles after a burst's last sample (commit
62ccaf2). Before and after the mend::

   FAIL LANE_CTRL written 0 then 1 against an update, next block's tau by k: 2:restarted 3:cleared 4:kept 5:cleared 6:cleared 7:cleared
   FAIL LANE_CTRL written 0 then 1 against an update with a slip pending, by k: 2:dropped 3:dropped 4:applied 5:applied 6:dropped 7:dropped

   ok   LANE_CTRL written 0 then 1 against an update, next block's tau by k: 2:restarted 3:cleared 4:cleared 5:cleared 6:cleared 7:cleared
   ok   LANE_CTRL written 0 then 1 against an update with a slip pending, by k: 2:dropped 3:dropped 4:dropped 5:dropped 6:dropped 7:dropped

Before the mend, at k = 4 the next block used tau -196 where
``TAU_INIT`` was -352, and at k = 4 and 5 ``SLIP_COUNT`` moved by one
with ``LANE_EVENTS`` bit 5 set. The single-write checks pass as before,
and ``signoff run --only lock,design,bench,mutants,coverage`` passes at
both levels on the mended RTL (survivors 21 and 25 in the partition, 8
and 105 at the top, the top's bench runs in 75 s). Both checks ran on
one seed (rx phase 5.120 ns), and the bench takes 3 min 20 s, 35 s more
than before. The layouts of both levels have not been built on this
RTL.
