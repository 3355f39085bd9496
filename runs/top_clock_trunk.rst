The top's clock trunk, ctl_clk source and hold a corner at a time
=================================================================

The top's first pass left the tree builder to reach the eight partitions'
core_clk pins through its macro tree. Its last buffer drove four pins
over up to 300 um, and the pins saw the clock 553 ps after the source at
SS with a 449 ps slew:

.. code-block:: text

     3   58.30   82.23   70.03  343.75 ^ clkbuf_1_0_3_core_clk_root/Y (BUFx8_ASAP7_75t_L)
     2   57.37   22.33   59.60  403.35 ^ wire5219/Y (BUFx24_ASAP7_75t_L)
                449.44  149.51  552.86 ^ u_lane0/core_clk (str_lane)

The builder then delayed the register tree through 19 buffers to meet the
partitions' registers (272 to 340 ps behind the pin), which put the top's
registers about 890 ps after the block pin.

Fix, in ``flow/diopside_str/cts.tcl`` and ``post_cts.tcl``:

- The partition pins are taken off before the tree and get a trunk of
  their own after it: a balanced binary tree along the partitions' south
  edge, each node midway between its pins, a repeater on every span over
  130 um and a buffer beside each pin (17 BUFx16f cells). The clock mux
  is swapped to its LVT twin.
- Clock nets are estimated and routed on M6 and M7
  (``MIN_CLK_ROUTING_LAYER``, ``STR_CLOCK_LAYER``). On M5 estimates the
  trunk took 277 ps from the mux; on M6 it takes about 240 ps.
- The register tree is then delayed, a buffer at a time, until the mean
  arrival of the top's registers meets the mean of the partitions'
  registers (pin arrival plus the mid-point of the partition view's
  clock tree path).
- The ctl_clk divider flop and the bypass of the ctl_clk mux are taken
  off the tree and fed from the register tree's input, so that the
  ctl_clk registers land beside the core_clk ones instead of a register
  tree's delay after them.
- The clock gates stay on the builder's tree, which builds their gated
  branches and balances them (10 delay buffers).

.. code-block:: text

    [INFO FLW-0915] Partition clock trunk: 17 buffers for 8 core_clk pins.
    [INFO FLW-0917] Round 0: partition registers 659.3 ps, top registers 444.2 ps (936), offset -215.1 ps.
    [INFO FLW-0917] Round 12: partition registers 645.3 ps, top registers 652.6 ps (936), offset 7.3 ps.
    [INFO FLW-0919] ctl_clk source on clkbuf_tree_delay_0_net: partition registers 645.3 ps, top registers 661.7 ps, ctl_clk registers 670.9 ps.

Hold repair inside the tree step found 238 endpoints, inserted 44
buffers and stopped at -217 ps, while reporting a setup miss of -374 ps
on ``u_axi_slave.access_addr[4]`` that a fresh session of the same
corner does not show (worst setup +98.6 ps there). The step's timing
after the clock edits is not to be trusted, so hold is now repaired
after the step in a fresh session a corner (``flow/diopside_str/hold.tcl``,
``make diopside_str-cts``), slow and then fast. The top's flow steps
load the slow corner only, because with both corners loaded the ctl_clk
divider's output takes the slow latency at the fast corner too.

The RAM clocks were last moved off the register tree. Hung on the nearest
leaf through a buffer beside the RAM, they arrived at 662 to 809 ps, 20
to 150 ps after the lane's registers, by how far the leaf lay from the
RAM row. With the buffer beside the leaf driver instead, driving the wire
to the row, the spread grew to 627 to 910 ps. Each lane's RAMs now have a
driver of their own beside them, fed from the trunk beside the lane's pin
through a delay line that is lengthened a buffer at a time until the
RAMs' mean arrival meets that of the lane's registers:

.. code-block:: text

    [INFO FLW-0921] u_lane0 RAMs: 12 delay buffers, offset to the partition's registers 6.9 ps.
    [INFO FLW-0921] u_lane1 RAMs: 9 delay buffers, offset to the partition's registers 7.4 ps.

All figures at the tree, placement parasitics, slow corner for arrivals,
RTL caaf1c6, partition views from the previous routed partition.
Arrivals count from the ideal clock source and include about 45 ps of
the driving cell that the constraints put on the core_clk port.

=================================== ============ ============ ============
Top after the tree                  first pass   tree step    + hold a
                                                              corner
=================================== ============ ============ ============
partition core_clk pins             553 ps       337-340 ps   337-340 ps
partition registers (pin + view)    about 890 ps 609-680 ps   609-680 ps
top core_clk registers              about 890 ps 606-727 ps   606-727 ps
RAM clock pins                      not read     633-677 ps   633-677 ps
ctl_clk registers                   not read     672-675 ps   672-675 ps
setup WNS, SS                       -395 ps      +98.6 ps     +37.5 ps
hold WNS, SS / FF                   -748 ps      -216 / -47   -6.4 / +5.0
hold buffers                                     about 40     285
=================================== ============ ============ ============

From the block pin, the partitions' registers reach about 635 ps against
the plan's 595 ps. The trunk's share (about 292 ps to the pins) is inside
its 345 ps; the partition's own tree, at 272 to 340 ps, is over its
250 ps. The top's register tree spreads over about 120 ps by itself.
Both are open.

Routing and sign-off
--------------------

Global routing had no overflow (M5 14%, M6 5%, M7 0.6%). Detailed
routing started from 1,767 violations and ended with none after
1 h 46 min on 6 threads; for its first 45 minutes a stray router of an
earlier run shared the folder, because stopping make had left its
OpenROAD child running. The GDS merge first stopped on an empty
``str_lane`` cell, and the partition's GDS is now an additional GDS of
the top.

The top's complete sign-off run on the routed top, with the views and GDS
of the partition's second pass, passes 23 checks: setup at every corner in
both modes (+74.2 ps at SS), gate simulation, equivalence, the rtl check,
DRC, LVS, routing, power (224 mW) and the mutant draws (29 of 30, 16 of
20). Structure failed on 28 unread and 9 constant AXI ports, now listed
under [[allow]] with the interface manual's reasons. Its misses after
routing:

.. code-block:: text

    fail hold/func/FF: -0.039 ns (at least 0), u_stage2.from_lane_second[17]$_DFF_P_/QN to u_stage1.from_lane_second[17]$_DFF_P_/SI; 35 of 6063 endpoints miss
    fail slew/func/SS: 52 pins over; worst u_stage7.from_lane_second[12]$_DFF_P_/SI 0.5113 ns (at most 0.32)
    fail slew/func/TT: 151.46 ps (at most 60), u_stage4.from_lane_first[19]$_DFF_P_/CLK; 59 of 1029 pins over
    fail drop/VDD: 3.4347 % (at most 1), 24 mV at clkbuf_ram_2 (300.834, 45.09)

The hold and data slew misses sit on scan links between stage flops in
the channels, where placement parasitics read the links shorter than
routing made them. The clock slew misses are on register-tree leaves
whose flops spread along a channel. The IR drop is at a RAM clock driver
that legalisation put in the channel between two RAMs, where only the
cell rows reach.
