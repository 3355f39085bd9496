Diopside-STR design review
==========================

The plan was reviewed before design work by reviewers who had no part in
it and worked from the requirements and the plan alone. They worked
concrete cases through it and reported only faults that they could show.
R1 to R8 are their findings. C1 to C3 are further faults of the plan's
reset and alignment scheme, fixed in Diopside-STR interface. F1 to F3 were
found while deriving the budgets of the specification and checking the
fixes of C1 and C3. A fault is serious when it breaks function or an exit
criterion, and minor when only a margin, a budget or a recovery step
suffers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 20 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A real response is centred on sample 0, so a 29-tap response spans
       -14 to +14 and only inverse outputs 14 to 113 are exact. With
       outputs 32 to 127 kept, outputs 114 to 127 of every block were
       wrong, about 21 dB below the signal.
     - Serious. All output blocks carried filter errors.
     - A fixed delay of 16 samples in the ramp makes the response causal,
       so outputs 32 to 127 are exact. The response is limited to 29 taps.
     - ``test=impulse``
   * - R2
     - Slips that read 95 samples bring each block forward by 4 cycles. On
       a grid of 128-cycle slots, after about 16 such slips a block took
       an earlier slot and its inverse pass began before the previous
       block's burst had set the slope.
     - Serious. A steady symbol-rate offset made the loop filter with a
       stale slope.
     - Each frame starts a fixed count after its block is ready, and at
       most one slip is taken a block, so inverse passes are 380 to 388
       cycles apart. The engine control counts from each block's start.
     - ``test=timing``, with the RTL assertion on the slope update
   * - R3
     - Bins 64 to 127 are negative frequencies, but the ramp accumulated
       over the unsigned bin index and gave them an extra 2 pi tau. At
       tau = 0.5 every negative-frequency bin was negated.
     - Serious. Any fractional delay distorted the filter (0 dB error at
       tau = 0.25).
     - The ramp runs over the signed bin index, and the accumulator is
       reloaded at bin 64 with -64 times the slope.
     - ``test=impulse``
   * - R4
     - With 16 entries and 100 ns of skew, the rx-side full test of the
       earliest lane saw the read pointer three rx cycles late and counted
       the buffer full while the core side held 14 entries. Blocks were
       dropped or overflow was flagged at every start.
     - Serious. Alignment failed inside the required skew.
     - No full test on the rx side and no read pointer crossing. Every
       block is written, and overflow and underflow are found on the core
       side.
     - ``test=buffer``
   * - R5
     - The burst end was counted from the wrong slot as 331 + L, without
       the output RAM write, read and boundary registers. Recounted, the
       stated margin of 5 cycles was gone at L = 160.
     - Minor. The schedule closes once L is bounded, and only the stated
       budget was wrong.
     - L is defined up to the write at the output macro and limited to
       150 cycles. The burst ends by 335 + L and the slope is ready by
       351 + L, against 508.
     - ``test=timing``, with the RTL assertion on the slope update
   * - R6
     - A core reset returned the read pointer to 0 while the write side
       kept writing, so entry 0 held a block from mid-multiblock and the
       lanes started from different blocks. An rx reset alone was the
       mirror case, and only a core reset of all eight lanes realigned it.
     - Serious. A relock of one PHY lane broke the alignment of all.
     - Each buffer takes both resets, each synchronized into the other
       domain. Either reset clears both pointers and synchronizers, drops
       ``lane_ready`` and restarts writing at the next multiblock start.
       Each lane gets a separate release pulse.
     - ``test=reset_core``, ``test=reset_rx``
   * - R7
     - With the rx scan multiplexers at the top beside each port, scan_clk
       reached the rx tree of lane 4 about 300 ps before that of lane 0,
       so an rx-to-core chain step that closed in the partition run missed
       hold by about 100 ps in some lanes.
     - Serious. Shift would fail in some lanes while the partition runs
       passed.
     - The rx test multiplexer is inside the partition and fed from its
       ``core_clk`` port, so both domains shift from one port in all
       lanes. Shift mode is also timed flat at both corners.
     - The partition's placement timing report (``make str_lane-report``),
       which times scan_clk through the rx test multiplexer at SS and FF,
       and the floorplan check, which holds every chain to end on a core_clk
       flip-flop that captures no crossing. Partition shift-mode sign-off, flat
       shift timing and the scan shift simulation come with the first full
       pass and are not yet run
   * - R8
     - The locked cell limit is twice each level's estimate, so a lane of
       45,000 cells would pass the cell check.
     - Minor, claimed serious and not accepted. An oversized lane still
       fails the utilization and outline checks.
     - None. The counts are estimates that synthesis settings alone move by
       half, so the limit only stops a runaway synthesis. The size is held
       by the cell count of each synthesis against 29,000 and 11,000, the
       58% utilization check and the outline that joins the limits at RTL
       freeze.
     - Cell counts in the README and runs table at every synthesis, and
       the utilization check in CI
   * - C1
     - With 90 ns of skew and one core reset, one lane became ready just
       before a release point and another just after it. They were
       released a multiblock apart, so their first outputs differed by 256
       cycles, and which lanes lagged changed from one reset to the next.
     - Serious. It breaks the exit criterion that every carrier's first
       sample lands on one core cycle across resets.
     - After a core reset no lane is released until every enabled lane is
       ready, and then all are released on one edge. Until then each
       buffer keeps its read pointer on its newest multiblock start and
       overwrites older entries without flagging overflow. A lane reset
       alone still rejoins by itself.
     - ``test=align``
   * - C2
     - An rx reset alone cleared the receiver and buffer but left the core
       side running. With the overlap-save control 40 samples into a block
       of 96, the next block completed early from old and new samples,
       under the old slope and with an old slip pending.
     - Serious. The carrier was wrong for several blocks after a PHY
       relock and did not restart as it does after a reset.
     - The rx reset, synchronized into core_clk, restarts the lane's
       overlap-save control, frame schedule, output valid and Gardner loop
       as a core reset does. Configuration and coefficients are kept.
     - ``test=reset_rx``
   * - C3
     - After a core reset of 3 ns the write pointer, which clears only on
       an rx_clk edge, still held its old value when the core side left
       reset and synchronized it again. The lane reported ready from that
       old pointer.
     - Serious. The lane could be released on stale entries, out of
       alignment and with no error flagged.
     - The core side of the buffer stays in reset until it has seen,
       through a synchronizer, the rx side in reset with its pointer
       cleared and then out of reset.
     - ``test=reset_core``, with a core reset pulse of 3 ns
   * - F1
     - The lane input is timed from rx_clk at the block pin and held only
       0.3 ns, while the rx_clk insertion may reach 350 ps from the
       partition pin. A capture flip-flop at the full insertion misses hold
       by about 50 ps at SS, on each of the 528 data inputs.
     - Minor. Delay cells can close it out of about 4.5 ns of setup slack,
       at some cost in area.
     - The ``rx_data`` capture flip-flops are kept within 250 ps of the
       partition pin (specification, section "Clock insertion"), and delay
       cells close any remainder.
     - Top sign-off hold on ``rxN_data`` at SS and FF, planned with the
       first full pass and not yet run
   * - F2
     - After a core reset with lane 5 enabled but its PHY lane silent,
       lane 5 never becomes ready, so under the fix of C1 no carrier is
       released.
     - Minor. Software sees the missing lane in ``ALIGN_STATUS`` and can
       go on without it.
     - None. Clearing the lane's bit in ``LANE_ENABLE`` lets the other
       lanes be released together, and the lane joins alone once it is
       enabled and ready.
     - ``test=align``, before its ten resets: the core reset that starts
       the run finds lane 5 enabled and silent, nothing is released at the
       two release points that follow, clearing its bit releases the other
       seven on one cycle, and lane 5 joins alone at the same multiblock
       phase once it is enabled again and its stream returns
   * - F3
     - A core reset while one lane's rx_clk is stopped (PHY not locked)
       never completes the handshake of C3, so that lane's core side stays
       in reset and its registers and coefficients answer SLVERR until
       rx_clk runs.
     - Minor. Nothing is lost, but the lane cannot be configured before
       its link is up.
     - None. The lane carries no data without rx_clk. Software loads it
       once its rx_clk runs and keeps it out of ``LANE_ENABLE`` until it
       is loaded.
     - ``test=reset_core``: a core reset with rx2_clk stopped for six
       multiblocks. Lane 2 answers SLVERR and drops the write to its
       coefficient, the other lanes answer and become ready, none is
       released until rx2_clk runs, and then all three start together

The reviewers also checked and found sound the sample-rate arithmetic,
engine occupancy, spectrum bank alternation and word packing, the delay
of the bit-reversed burst, overlap RAM headroom, the Gray segment for
depths that are not powers of two, the 1.5 ns entry bound, the release
window at 14, 15 and 16 entries, the partition outline and die aspect,
south-edge pin capacity, SRAM boundary timing with the derate of the
typical view, the release and reset hops, the port budgets, and the IR,
SLVT and layer split.

The release window at 16 entries did not hold: with 108 ns of lane
spread, release 1.2 released all eight lanes from one multiblock at only
7 settings of ``RELEASE_COUNT``. With the buffer's margins around a
rewritten multiblock start and the 13 cycles from a start entry's write
to a usable release counted, ``EB_DEPTH`` is now 20, which gives 28
settings (specification, "Crossings and alignment").

Review of the outline and clock-budget change
---------------------------------------------

The change of outline and clock split at RTL freeze was reviewed in the
same way. O1 to O8 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 20 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - The trunk (283 ps) and the partition's tree (up to 326 ps) add up
       to 609 ps, but the flat figure was 647 ps, because derate and the
       slew at the partition pin add about 38 ps that neither part
       counted. Read as 595 ps less the trunk, the partition's share
       would fail again.
     - Serious
     - The split is set in the flat measurement's terms on the 5:1
       outline: 300 ps from the block pin to the partition pins and
       265 ps from the partition pin to its registers, with 30 ps left.
       The partition's tree starts at the middle of its west edge and
       its clock gates get a tree of their own.
     - ``make clock-report`` checks each part at SS and FF on the routed
       levels
   * - O2
     - Balancing the top's registers to the partitions would start
       ctl_clk at 595 ps, and the divider, its gate and a tree would take
       it to about 775 ps against 714 ps.
     - Serious in the plan, handled in the design
     - The divider and its gate are clocked from the root ahead of the
       balanced trees.
     - ``make clock-report`` (ctl_clk insertion)
   * - O3
     - A 2% aspect window would have passed a partition of 105.84 by
       107.95 um.
     - Serious
     - Width equal to height on the placement grid, with bounds that only
       absorb rounding (0.999 to 1.001).
     - partition sign-off goal ``die_aspect``
   * - O4
     - The row was given without its margins, and a 108.7 um partition
       exceeds the 11,800 um2 goal.
     - Minor
     - The 920.16 um row is derived from the partition, an 8.64 um
       channel each and 2.16 um margins, and the goals from a 108.6 um
       partition.
     - top sign-off goals ``die_area_um2`` and ``die_aspect``
   * - O5
     - Moving the RAM clock drivers out of the channels alone does not
       cure the IR drop, because M6 runs parallel to the rails and a
       driver halfway between M7 straps reaches the grid through stacks
       only.
     - Minor
     - The drivers stand in the band under their RAMs, where the core
       grid's M5 straps at 5.4 um pitch join M6 and M7.
     - top static IR at the old place and across the band
   * - O6
     - Twice the top's planned 2,300 cells is below the 7,500 placed.
     - Claimed minor, not a fault
     - None. The locked ceiling is 22,000 cells and the size check reads
       the synthesized netlist.
     - top sign-off ``cells``
   * - O7
     - With the core tree cut to about 260 ps and the rx tree up to
       350 ps behind the test multiplexer, a scan link into the next
       partition's first flip-flop runs against hold.
     - Minor
     - Each link between levels keeps a hold budget that flat shift
       timing checks at both corners. In shift the partition's rx tree
       starts from its own buffer at the pin, beside the core trees.
     - ``make flat-timing`` (shift links between levels, SS and FF)
   * - O8
     - From the central logic to the nearest point under lane 0 or 7 is
       at least 348 um, above the 300 um a stage may span.
     - Minor
     - Each lane's stages stand at equal shares of the way from the
       middle of the band to the middle of its partition's west edge,
       which puts the outer stages of lanes 0 and 7 under their
       neighbours, every hop below about 190 um.
     - top sign-off setup at SS

Review of the spare cells and metal-only changes
------------------------------------------------

The plan's spare cells and metal-only change, added for release 1.2, were
reviewed in the same way. E1 to E5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 20 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A fix that adds a register to the slip decision from a spare with
       tied scan pins leaves every copy of the partition short of full
       scan. Stitching it in later takes three more cuts and a new shift
       link at FF, where the hold margin is 1.8 ps.
     - Serious
     - Spare flip-flops are links of their region's chain from the
       start, with their data input tied. A fix reconnects only data
       input and output.
     - ``make check-scan`` (shift through every chain with the spares
       in) and ``make spare-report``, which fails a spare flip-flop
       outside a chain
   * - E2
     - A fix that adds a synchronized status bit or a third synchronizer
       stage needs core_clk flip-flops beside the buffer's read side, and
       a fix to a reset synchronizer needs that flip-flop's kind, which no
       group had.
     - Serious
     - The receiver corner's groups carry core_clk and rx_clk
       flip-flops. One flip-flop of the reset synchronizers' kind for
       each domain stands beside the synchronizers at both levels.
     - ``make spare-report`` by group, kind and clock, read against the
       spare pictures of both levels
   * - E3
     - The top's run needs the partition's PASS on the same GDS and RTL,
       so a top configuration that still names the released sources
       fails ``levels``, and flat timing, the insertion split, shift
       across the links and the alignment run go unchecked on the new
       views.
     - Serious
     - Each partition change is paired with a top configuration on the
       same changed sources, frozen against the released top (netlist,
       clock tree, base layers). The flat scripts take the pair's
       netlists and extraction through their make variables; ``make
       signoff`` has no target for a changed pair yet.
     - the paired top configuration of a metal-only change, read by
       ``signoff validate``, and the first metal-only change to the
       partition
   * - E4
     - About 500 cells after global placement move the detailed
       placement, add clock sinks and change hold repair and routing, so
       a frozen table against release 1.1 fails on placement, netlist and
       clock tree, and the narrow margins of 1.1 must be met again.
     - Serious
     - The spares are released as 1.2, rebuilt by make and signed off in
       full at both levels with the flat scripts. Later frozen tables
       start from 1.2.
     - release 1.2's ``make signoff`` and its before-and-after table
   * - E5
     - A spare gate between two nearby registers makes a short path that
       must cover 10 ps of uncertainty, and the groups had no delay cell.
       A rerouted neighbour in a dense M1 to M5 region can lose its 2 ps
       of hold margin.
     - Serious, accepted in part
     - Each group holds two hold delay cells, and each spare has a site
       of padding on each side. A general hold target above the
       specification's was not adopted for release 1.2, because the
       change's own sign-off judges hold and the group's buffers and
       delay cells repair it.
     - the trial metal-only change at each level and its sign-off
       (``runs/metal_change_trial.rst``): the changed paths' hold at FF
       and the sign-off hold of both levels. Neither trial made a short
       path, so no repair by a delay cell has been run yet
