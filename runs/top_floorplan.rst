Top floorplan and placement
===========================

The top's outline is derived from the partition's abstract. Each of the
eight partitions (108.0 um square) has an 8.64 um channel to its west, where
its control pins face, and the row keeps a 2.16 um core margin at both ends,
so the die is 2 x 2.16 + 8 x (108.0 + 8.64) = 937.44 um wide. It is
2 x 2.16 + 10.8 (south band) + 34.56 (RAM row) + 4.32 (gap to the
partitions) + 108.0 = 162.0 um tall, 5.8:1. The band is at its floor of
10.8 um, because the top's own logic is only 3,308 cells (about 690 um2)
against the planned 11,000.

.. code-block:: text

    [INFO FLW-0905] Top outline: 937.44 x 162.00 um (5.8:1), band 10.80 um for 678 um2 of own cells.
    [INFO MPL-0017] No unfixed macros.
    [INFO MPL-0013] Skipping macro placement.

Partitions are ordered by the ``rxN_clk`` port on their ``rx_clk`` pin, and
each RAM goes to the lane and slot of the partition pin that drives its
write enable. Four faults were found on the way, each by the floorplan
checks or by reading the placement:

- The RAM slot (channel and macro, 17.0 um) was off the 0.054 um site grid,
  so three RAMs of every lane were illegal. The slot is now rounded up to
  the 0.432 um grid (17.28 um).
- With the RAM bottoms aligned, the shorter delay-line RAM stood 10.88 um
  below its partition. The RAMs are now aligned at their tops, 4.4 um (64x64)
  and 5.3 um (128x64) under the partition, where their enables and clocks
  sit.
- The abstract's obstructions ended at the partition's last shape, so the
  top's grid left 160 short M5 pieces in the partitions' north margins, on
  a layer the partitions own. The obstructions now cover the whole outline,
  and no top M5 lies over a partition.
- Lane 0's control pins faced the die edge, with no channel for its stage
  logic. Every partition now has its channel to the west.

With the lane 0 channel the placement failed one scan link: chain i left
lane 7 at the east end and took its share of the top's flops by columns,
so the chain for the west column crossed the die in one hop
(``u_lane7/scan_out[2]`` to ``u_stage0...SI``, five BUFx16f, -33.5 ps). The
top's flops are now taken in horizontal stripes, each walked west from
lane 7 and back east to the scan ports.

==================================== ========= ============ ==========
Top at the slow corner               first     lane 0 chan. stripes
==================================== ========= ============ ==========
die, um                              928.8     937.4        937.4
core_clk setup WNS, ps               +7.2      -33.5        +110.2
worst path                           scan link scan link    car3_q[7]
==================================== ========= ============ ==========

A global route of the first placement, drawn outside the flow, had no
overflow (6.5% of the M2 to M7 resources used), against 0.88% of tiles
over capacity in the placer's own estimate. The grid's M6 to M7 vias are
cut at a 0.34 by 0.08 um pitch, so their cuts stand 48 nm apart.

Open: ``check_placed.tcl`` fails on the top with 240 unconstrained
endpoints. They are fed by partition outputs that the partition drives
with constants and its view gives no arc for:

.. code-block:: text

    FAIL Warning: There are 240 unconstrained endpoints.
        128 u_outN.u_macro/wdata_in[N]
        112 u_stageN.from_lane_first[N]$_DFF_P_/D

These are ``out_wdata`` bits 0 to 3, 16 to 19, 32 to 35 and 48 to 51 (the
four zero bits of each 16-bit sample) and ``cfg_rdata`` bits 18 to 31 of
every lane. With the RTL of about 08:00 those are gone, and 64 others take
their place: ``carN_i[3:0]`` and ``carN_q[3:0]``, which the partition drives
low. The check is right to fail, and the fix belongs to the RTL or the
constraints, not to the flow.

The build from the RTL of about 08:00 (2,855 own cells, 1,275 scan flops)
placed with a core_clk setup WNS of +124.4 ps (worst ``car3_q[7]``).

In the last build, from the RTL of 08:17, the partition is 105.84 um and
the die 920.16 by 159.84 um (5.8:1). The top has 2,348 cells of its own at
synthesis and 6,559 after placement, 1,023 scan flops in chains of 127 and
128, a core_clk setup WNS of +109.5 ps (worst ``car3_q[5]``) and a worst
hold of -6.7 ps at the fast corner (shift-mode removal on the core reset
synchronizer, before any hold repair). No constant partition output is left
and ``check_placed.tcl`` passes on the top.
