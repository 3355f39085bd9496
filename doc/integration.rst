Diopside-STR integration notes
==============================

The block ``diopside_str`` is placed in the chip as one hard macro. It
contains eight instances of the hardened lane partition ``str_lane``
(``u_lane0`` to ``u_lane7``) in a row along its north edge, four SRAM
macros beneath each partition, and the top's own logic in a band along
the south edge. Every signal pin is on the south edge on M5, and the
supply pins are M7 straps over the whole block. The chip drives
``core_clk`` at 1.0 GHz, eight recovered lane clocks from its PHY, and
``scan_clk`` in test. ctl_clk, on which the AXI4-Lite slave runs, is
divided from core_clk inside the block.

Both levels of the current RTL pass sign-off. Both were built from an
empty build folder, the partition at commit aef05a7 and the block at
commit 5ae6d8a on that partition's views, and ``signoff run`` gave
SIGNOFF PASS with 28 checks for the partition (its record compared 18 of
18 with the partition's record of commit 67b516c) and 29 for the block
in the run of commit 5ae6d8a with ``--record``, which renewed the
block's record (``runs/current_rtl_build.rst``). Flat timing, the clock
report, scan shift, four-state reset, the targets, the spare reports and
the hand-off checks passed on the same databases, so no figure of either
level is missed. These runs were made one by one on that build, not as
one ``make signoff``, and no run with ``--release`` has been made on it.
The sign-off, flat timing and clock figures below come from those runs
and ``make flat-timing`` and ``make clock-report`` on their extraction,
and the places of pins and macros are those of the block's routed
database. Against release 1.2 the mend moves the outlines
(partition 108.00 um square, block 937.44 x 187.92 um), the scan chain
counts and the release latencies (Diopside-STR interface, section "Lane
alignment and release").

Each figure names its run. Figures that rest on the SRAMs' typical-only
model are marked as estimates.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Item
     - Value
     - Source
   * - Block outline
     - 937.44 x 187.92 um, 176,164 um2, aspect 4.99. The goals are at
       most 178,000 um2 and an aspect of 4.75 to 5.25
     - block sign-off of the current layout, ``runs/current_rtl_build.rst``
   * - Partition outline
     - 108.00 um square, 11,664 um2
     - partition sign-off of the current layout, ``runs/current_rtl_build.rst``
   * - Partition places
     - lower left corner of ``u_laneN`` at x = 10.8 + 116.64 N um,
       y = 77.76 um, all in orientation R0
     - routed database of the mended design
   * - SRAM row
     - four macros a lane, all in orientation R0. The 128x64 macros span
       y = 38.88 to 72.48 um and the 64x64 macros (``u_dlyN``) y = 43.20
       to 71.20 um. Every RAM is snapped down on the 2.16 um grid from one
       top line (the lowest of the RAMs' own top edges), so the tops of
       the 64x64 macros stand 1.28 um under the line and their halo
       leaves the channel rows under the partitions. The west edges of
       ``u_ovlN``, ``u_dlyN``, ``u_spcN`` and ``u_outN`` lie 34.56,
       51.84, 69.12 and 86.40 um east of the west edge of ``u_laneN``
     - routed database of the mended design
   * - Routing and obstruction
     - M1 to M7. The LEF obstructs M1 to M7 over the whole outline
     - hand-off LEF

The chip may route over the block on M8 and above only. The 2.16 um die
margin on the west and east sides and the 2.16 um strip above the
partitions are part of the obstruction, so a chip wire does not enter
them.

Pins
----

All 961 signal pins lie on the south edge on M5, each 0.024 um wide and
0.192 um deep, on a pitch of 0.192 um or more. The places below are
those of the routed database of the mended design, from
which ``make handoff`` writes ``diopside_str_pins.csv`` with every pin's exact place.
From west to east the groups are as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Group
     - Pins
     - x (um)
     - Order within the group
   * - lane input N, N = 0 to 3
     - 68
     - 10.99 + 116.64 N to 36.55 + 116.64 N
     - ``rxN_rst_n``, ``rxN_data[0]`` to ``[32]``, ``rxN_clk``,
       ``rxN_data[33]`` to ``[65]``
   * - carrier output N, N = 0 to 2
     - 34
     - 106.03 + 116.64 N to 118.63 + 116.64 N
     - ``carN_valid``, ``carN_sym``, ``carN_i[0]`` to ``[15]``,
       ``carN_q[0]`` to ``[15]``
   * - carrier output 3
     - 34
     - 455.86 to 462.22
     - as above
   * - core
     - 4
     - 462.38 to 462.98
     - ``core_clk``, ``core_rst_n``, ``sysref``, ``ctl_phase``
   * - AXI4-Lite
     - 122
     - 463.15 to 486.46
     - ``s_axi_aresetn`` to ``s_axi_rready`` in the order of the block
       port table of Diopside-STR interface, each bus from bit 0, then
       ``irq``
   * - test
     - 19
     - 486.62 to 490.10
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``[7]``, ``scan_out[0]`` to ``[7]``
   * - lane input 4
     - 68
     - 490.27 to 503.21
     - as lane input 0
   * - carrier output N, lane input N+1, N = 4 to 6, and carrier output 7
     - 34, 68
     - as lanes 0 to 3, shifted by 116.64 um a lane
     - as above

Within the other lane and carrier groups the pins stand 0.336 to 0.384 um
apart. The groups from carrier output 3 to lane input 4 are packed at
0.192 to 0.240 um to fit the middle of the edge. The order is set by the
block's floorplan script.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are pins on M7, 173 straps each, 0.544 um wide on a
5.4 um pitch and running the height of the core. The chip connects them
from M8. The grid beneath them is as follows, as it stands in the routed
database of the mended design.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, pitch (um)
     - Covers
   * - M1, M2
     - 0.018, 0.54
     - cell rails everywhere
   * - M5
     - 0.12, 5.4
     - the top's core area
   * - M5
     - 0.12, 1.08
     - over the SRAMs, across their M4 supply rails
   * - M5
     - 0.12, 4.32
     - inside each partition, its supply pins, joined from M6
   * - M6
     - 0.288, 5.4
     - whole die
   * - M7
     - 0.544, 5.4
     - whole die, supply pins

The requirements allow a static drop of 2.5% on each rail. That limit
belongs to the block, counted from its M7 pins with ideal supplies at
those pins, and it is shared as 1.5% inside the partition and 1.0% in the
top's grid. The block therefore takes the whole 2.5%, and any drop in
the chip's grid down to the M7 pins comes on top of it. The block's
analysis takes each SRAM at the power of its typical view plus 1.5 mW
for a 128x64 and 1.0 mW for a 64x64, and it draws each partition's
15.42 mW through a single point at the partition's middle.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured (VDD, VSS)
     - Run
   * - ``str_lane``
     - 1.5%
     - 0.281%, 0.287% (1.96 mV, 2.01 mV)
     - partition sign-off of the current layout, ``runs/current_rtl_build.rst``
   * - ``diopside_str``
     - 1.0%
     - 0.620%, 0.615% (4.34 mV at the supply point of ``u_lane7``,
       4.31 mV at ``u_dly5``)
     - block sign-off of the current layout, ``runs/current_rtl_build.rst``

Added together, the worst drops of the two levels come to 0.90% on VDD
and 0.90% on VSS, against the block's 2.5%.

.. figure:: images/diopside_str_ir.png
   :alt: static IR drop of the top, VDD above VSS

   Static IR drop of the top in the record run of commit 5ae6d8a
   (``runs/current_rtl_build.rst``), VDD above VSS, from no drop (blue)
   to the worst 4.34 mV (red), each pin drawn over 5 x 5 pixels (``make
   excerpts``, ``scripts/ir_map.py``). The red and orange points are the
   single pins that sign-off's drop analysis gives each partition and
   RAM, at the middle of its outline.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Relation
   * - ``core_clk``
     - 1.0 GHz
     - reference of the block. ctl_clk (500 MHz) is divided from it on
       the block and timed as synchronous to it
   * - ``rx0_clk`` to ``rx7_clk``
     - 125 MHz
     - recovered by the PHY, asynchronous to core_clk and to each other
   * - ``scan_clk``
     - 200 MHz
     - shift only, selected for core_clk by ``test_mode``

The chip's clock tree ends at the ``core_clk`` pin. Inside the block a
trunk runs from the pin to the eight partitions' clock pins, each
partition has its own tree, and the top's registers and the SRAMs are
delayed to meet the partitions' registers. The top's registers stand in
groups under the partitions, each on a buffer of its own, and the two
spare flip-flops under ``u_lane7``, where the top has no registers, have
a buffer beside them. ctl_clk is generated on the
block and needs nothing from the chip. The figures below count from the
block pin, with the driving cell that the constraints place ahead of it
taken off, and skew is the spread of mean arrivals.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion, pin to the latest register
     - 540.5 ps
     - 350.3 ps
     - 595 ps
   * - core_clk skew over all registers and SRAM clock pins
     - 75.7 ps
     - 40.4 ps
     - 100 ps
   * - core_clk to the partition pins (trunk)
     - 288.6 to 292.6 ps
     - 191.7 to 194.4 ps
     - 300 ps
   * - core_clk inside a partition
     - 247.8 to 248.0 ps
     - 155.8 to 155.9 ps
     - 265 ps
   * - core_clk to the top's registers
     - 524.3 ps
     - 326.2 ps
     -
   * - core_clk to the SRAM clock pins (estimate)
     - 526.8 ps
     - 349.2 ps
     -
   * - ctl_clk insertion
     - 527.9 ps
     - 305.6 ps
     - 714 ps
   * - rxN_clk insertion from the block pin
     - 269.0 to 270.7 ps
     - 158.4 to 159.0 ps
     -
   * - rxN_clk insertion inside the partition
     - 255.2 to 255.7 ps
     - 152.7 to 152.9 ps
     - 350 ps
   * - rxN_clk skew
     - 15.2 ps
     - 13.3 ps
     - 80 ps

All rows come from ``make clock-report`` on both levels, on the
extraction of their sign-off runs (``runs/current_rtl_build.rst``), and
``doc/reports/clock_report.txt`` holds the report. Every node of the
trunk stands at the point that the tree script asks for (``make
trunk-report`` on the signed-off database), and the partitions' clock
pins spread 4.0 ps at SS. The latest trunk, to ``u_lane0``, is 292.6 ps
against its 300 ps share; the trunk report, which times the partitions
by their Liberty views rather than flat, reads 289.0 to 293.5 ps. The timing ECO keeps the
trunk's wires as routed (``doc/flow.rst``, Metal-only changes). The block's Liberty views
give core_clk's clock tree paths without the 5% derate that these
figures carry, taken from the timer's clock latency with the partition's
own tree included. The block's views have no clock tree path for
``rx0_clk`` to ``rx7_clk``: the chip takes the rx insertion from the
table above.

A lane's input is timed from its rx clock at the block pin, because the
PHY sends data and clock together. The chip must route ``rxN_clk`` and
``rxN_data`` of a lane with matched delay, since any offset between them
comes out of the 3.2 ns valid and 0.3 ns hold window.

Port budgets
------------

The budgets are given in Diopside-STR timing constraints, section "Block
port budgets", and the hand-off SDC carries them with every value
resolved. Core-clock and ctl_clk budgets count from the mean clock
arrival at the block's registers. In the SDC each such budget names,
with ``-reference_pin``, the register whose arrival lies nearest that
mean at both SS and FF, so the chip's timer measures it against the
block's own tree. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs
drive 10 fF.

Resets
------

All resets are asynchronous and active low. Each is synchronized inside
the block, and ``core_rst`` reaches every partition through the same
number of registers, so all lanes leave reset on one core_clk edge. A
start-up from power on runs in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - Hold ``test_mode`` and ``scan_en`` low, start ``core_clk`` and
       assert ``core_rst_n`` and ``s_axi_aresetn``. core_clk must run
       while ``core_rst_n`` is low.
   * - 2
     - Let each PHY lane that is to carry data run its ``rxN_clk``.
       A lane's core side leaves a core reset only after its rx clock
       has run (F3 under Known limits). ``rxN_rst_n`` comes from the PHY.
   * - 3
     - Release ``core_rst_n`` and ``s_axi_aresetn``, in either order. The
       AXI4-Lite port takes no transfer until both have ended, because
       ctl_clk stops high during the core reset. A lane's core side
       leaves reset up to about 50 ns after the core reset ends at the
       partition, and its lane registers answer SLVERR until then.
   * - 4
     - Load each lane's coefficients and registers, write
       ``LANE_ENABLE`` with the lanes whose PHY is up and
       ``RELEASE_COUNT``, and pulse ``sysref``. ``ALIGN_STATUS`` shows
       when every enabled lane is ready and released. No lane is
       released after a core reset until a ``sysref`` edge has been
       seen, so software pulses ``sysref`` after every core reset unless
       SYSREF is periodic.

A reset of one domain alone does the following. The full lists of what
is cleared and kept are in Diopside-STR interface, section "Reset of each
domain alone".

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - stops every carrier (``carN_valid`` low), clears the alignment
       and every lane's core side and, through the buffers' handshake,
       their write sides. Coefficients, global registers and the AXI
       slave are kept. No lane is released again until a ``sysref``
       edge has been seen and every enabled lane is ready, and then all
       are released on one core cycle at the release point that SYSREF
       sets.
   * - ``rxN_rst_n``
     - clears lane N's receiver and buffer and restarts its core side,
       keeping its registers and coefficients. Lane N rejoins at the first
       release point after it is ready, at the same latency as before,
       and the other lanes are not disturbed.
   * - ``s_axi_aresetn``
     - clears the AXI4-Lite slave and the global registers, which
       returns ``LANE_ENABLE``, ``RELEASE_COUNT`` and ``IRQ_ENABLE`` to
       their reset values. The lanes and their registers keep running.

Scan
----

In test the chip holds ``test_mode`` high, which selects ``scan_clk``
for core_clk and bypasses the ctl_clk divider, and raises ``scan_en`` to
shift. Each partition feeds its rx_clk tree from its own core_clk pin in
test, so the lane clocks need not run. Chain i runs from ``scan_in[i]``
through chain i of each partition in lane order and then through the
top's own flip-flops to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - In each partition
     - In the top
     - Total
   * - 0
     - 917
     - 132
     - 7,468
   * - 1, 3, 4, 6
     - 918
     - 132
     - 7,476
   * - 2, 5, 7
     - 918
     - 133
     - 7,477

The counts include the spare flip-flops, which are links of their
region's chains. Chain 0 of the partition inverts its data once end to
end and the other chains do not, as the shift simulation measures it;
the block's chain 0 passes eight partitions and so does not invert, and
its chains 2, 5 and 7 invert once. A load of the longest chain takes 7,477 cycles, 37.4 us
at 200 MHz. The counts were confirmed by the scan shift simulation of
both levels' signed-off netlists (``make check-scan``: chains of 917
and 918 flops in the partition in 1,900 shift cycles, and 59,803 flops
in 15,018 shift cycles in the block, ``runs/current_rtl_build.rst``).
The reset synchronizers are on no chain.

SRAM views
----------

.. list-table::
   :header-rows: 1

   * - Cell
     - Size (um)
     - Per lane
     - In the block
     - Power taken
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 3 (``ovl``, ``spc``, ``out``)
     - 24
     - 1.5 mW
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1 (``dly``)
     - 8
     - 1.0 mW

The kit's SRAMs have a typical Liberty view only, which stands in at SS
and FF, and no layout. Their cells in the block's GDS are empty, so the
chip's own SRAM layouts must replace them before chip DRC and LVS, and
the block's DRC and LVS did not see inside them. The constraints derate
their cell delays by 10% each way instead of 5%. The following rest on
the typical view and are estimates: the partition's budgets on its RAM
ports, setup and hold of every path to or from an SRAM, the SRAM clock
insertion above and the block's power. The IR drop is an estimate as
well, because it rests on the same SRAM powers.

Power
-----

Power is measured at TT on the activity of the testbench's sustained
workload (``test=workload``, every carrier at 250 MS/s, 22.68 us of
simulated time). The partition's figure comes from ``u_lane0`` in that
run.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - one partition's logic
     - 15.42 mW
     - partition sign-off of the current layout, ``runs/current_rtl_build.rst``
   * - eight partitions
     - 123.4 mW
     - eight times the above, as the block's sign-off counts them
   * - the top's own cells
     - 4.9 mW
     - block sign-off of the current layout, ``runs/current_rtl_build.rst``
   * - 32 SRAMs as their typical view gives them (estimate)
     - 176.4 mW
     - block sign-off of the current layout
   * - 32 SRAMs at the requirements' 1.5 and 1.0 mW
     - 44.0 mW
     - block sign-off of the current layout
   * - block figure of the sign-off (estimate)
     - 348.7 mW
     - block sign-off of the current layout, ``runs/current_rtl_build.rst``
       (348.0 mW on the layout of commit fee8bc6, 346.4 mW in release 1.2)

The block's sign-off figure is the sum of the rows above it. It counts
each partition with the power of the partition's own sign-off run, and
it counts the SRAMs twice, once by their typical view and once more at
the requirements' figures. Taking the SRAMs at the requirements' figures
alone gives an estimate of about 172 mW for the block, and taking them
by their typical view alone about 304 mW.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` (or the folder
that ``HANDOFF`` names) from the final stage's files of both levels and
from sign-off's extraction. It never runs a flow step, and it stops when a
file is missing or the partition's views are older than its routed
database. A README in the folder lists every file and the estimates.

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Block
   * - GDS
     - ``str_lane.gds``
     - ``diopside_str.gds``, partitions merged, SRAM cells empty
   * - LEF
     - ``str_lane.lef``
     - ``diopside_str.lef``, written from the routed block
   * - Liberty, SS, FF and TT
     - ``str_lane_slow.lib`` and the others, as the block used them
     - ``diopside_str_slow.lib`` and the others, written one corner at
       a time
   * - netlist
     - ``str_lane.v``
     - ``diopside_str.v``, partitions as instances of ``str_lane``
   * - SPEF, SS and FF
     - ``str_lane_SS.spef``, ``str_lane_FF.spef``
     - ``diopside_str_SS.spef``, ``diopside_str_FF.spef``
   * - SDC, func and shift
     - ``str_lane_func.sdc``, ``str_lane_shift.sdc``
     - ``diopside_str_func.sdc``, ``diopside_str_shift.sdc``
   * - pins
     - ``str_lane_pins.csv``
     - ``diopside_str_pins.csv``

Note that the kit's extraction rules have one corner, so the SS and FF
parasitics of a level hold the same values. The block's Liberty views
model the ports timed against core_clk and the lane clocks. The
AXI4-Lite ports and ``irq`` are timed against ctl_clk, a clock generated
inside the block, for which the model writer makes no arcs, so the chip
must time them from the SDC and the netlist.

Each SDC is written by the timer after it has read the mode's
constraints on the final database with SS and FF loaded, and it is then
read back on the handed-off netlist by a plain sta run, which must
report no warning. ``scripts/check_handoff_sdc.sh`` then searches each
file for sourced files, paths of the build machine and Tcl left to
evaluate, and it fails on the project's own mode files, which source the
shared pieces and the clock-arrival procedures of the sign-off command.

Spare cells
-----------

Both levels carry spare cells, so that a fix found after release can be
made in metal alone. They are instances ``spare_<group>_<cell>`` at the
level's top, added after global placement and legalized with a site of
padding on each side. The combinational spares and the ties are
``dont_touch`` and have open outputs. Every spare input is held by its
group's tie-high or tie-low cell (NAND and OAI inputs high, all others
low).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cell
     - Kind
     - Note
   * - ``inv0``, ``inv1``
     - INVx1, INVx2 (LVT)
     -
   * - ``buf0``, ``buf1``
     - BUFx2, BUFx4f (LVT)
     -
   * - ``dly0``, ``dly1``
     - HB1xp67, HB3xp67 (RVT)
     - hold delay cells for a short path that a change makes
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - NAND2x1, NOR2x1 (LVT)
     -
   * - ``aoi0``, ``oai0``
     - AOI21x1, OAI21x1 (LVT)
     -
   * - ``xor0``, ``xnor0``
     - XOR2x1, XNOR2x1 (LVT)
     -
   * - ``mux0``, ``mux1``
     - AO22x1 (LVT)
     - the kit has no two-input multiplexer, so one is made from an
       AO22 and a group inverter on the select
   * - ``core0``, ``core1``
     - SDFHx1 (LVT), on the core_clk tree
     - D tied low, SE on ``scan_en``, a link of the region's chain
   * - ``rx0``, ``rx1`` or ``ctl0``, ``ctl1``
     - SDFHx1 (LVT), on the rx_clk or ctl_clk tree
     - where that clock's registers are, as above
   * - ``tieone``, ``tiezero``
     - TIEHIx1, TIELOx1
     - hold every spare input of the group
   * - ``reset0``
     - DFFASRHQNx1, the reset synchronizers' kind
     - in a group ``sync<clock>`` beside each domain's synchronizers,
       with its own ties, outside the chains as the synchronizers are

The partition holds 25 groups on a five by five grid of about 21 um over
its core (``g00`` at the south-west corner to ``g44``), 516 cells with
the two synchronizer spares. The four groups among the receiver's registers
in the south-west corner (``g00``, ``g01``, ``g10``, ``g11``) carry rx_clk
flip-flops besides the core_clk ones. The top holds one group in the band
under each partition (``band0`` to ``band7``, 19.4 um above the south
edge) and three at its central logic (``centre0`` to ``centre2``, 20 um
apart), 232 cells. The central groups carry ctl_clk flip-flops besides
the core_clk ones, and no group stands in the channel rows under the
partitions, where the core_clk trunk nodes are. ``make spare-report``
lists every group with its place, kinds and clocks
(``doc/reports/str_lane_spares.rst``, ``doc/reports/diopside_str_spares.rst``,
and the pictures ``doc/images/*_spares.png``), and fails when a group lacks
a kind, a spare input floats or a spare flip-flop is outside its chain.

The spares came with release 1.2 and stand in the mended design's layouts at
both levels, signed off in full. Every later metal-only change starts
from the current release. A change is a patch in ``eco/LEVEL/`` that names the spare pins
to connect and the nets to cut and join. ``make metal`` applies it to the
level's released database, destroys and reroutes the wires of the changed
nets, and writes a flow variant of its own with GDS, netlist, parasitics
and, for the partition, its LEF and Liberty views, adding, removing and
moving no cell. A short path that the change makes is repaired with the
group's buffers and delay cells. Its sign-off configuration
(``signoff/LEVEL-metal.toml``) includes the locked limits and a
``[frozen]`` table whose start is the released database and which keeps
the base layers, ports, pins, pin order and outline, and the logic where
the patch changes no function. A partition change is one change to all
eight copies, so it is paired with a top configuration on the same
changed views and GDS (``signoff/diopside_str-lane_metal.toml``), frozen
against the released top on its netlist, clock tree and base layers.
The flat timing, clock report, scan shift and reset checks of ``make
signoff`` read the released databases and have no target for a changed
pair yet, so a change to be released runs them by hand on its variants.
``doc/flow.rst`` gives the patch format and the stages. A trial patch of
two spare inverters in a non-critical register input ran at each level
on release 1.2: no cell added, moved or resized, 4 nets rerouted, and
sign-off's frozen, routing, DRC, LVS, equivalence and slack checks
passed (``runs/metal_change_trial.rst``). The trials are not released.

Known limits
------------

Two faults found in review were accepted without a fix (Diopside-STR
design review, F2 and F3). Both are exercised by the testbench, F2 in
``test=align`` and F3 in ``test=reset_core``:

* F2. After a core reset with an enabled lane whose PHY lane is silent,
  that lane never becomes ready and no carrier is released. Software sees
  the missing lane in ``ALIGN_STATUS`` and clears its bit in
  ``LANE_ENABLE``, after which the other lanes are released together at
  the next release point. Enabled again once its stream runs, the lane
  joins alone at the common latency.
* F3. A core reset while a lane's rx clock is stopped leaves that lane's
  core side in reset until the clock runs, and its registers and
  coefficients answer SLVERR. Software loads such a lane once its PHY is
  up and keeps it out of ``LANE_ENABLE`` until then.

Both levels of the current layouts pass sign-off. The items kept in
``signoff/pending`` are these.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Item
     - Figure
     - Run
   * - bench time
     - the twelve runs took 60.8 s (partition sign-off run) and 62.2 s
       (block record run) on a machine that also ran layout or sign-off
       jobs (50 s and 60 s for release 1.2's ten runs), against the 40 s
       that sign-off advises
     - ``runs/current_rtl_build.rst``
   * - surviving mutants
     - both levels meet their bars (block 29 of 30 and 19 of 20 control
       mutants caught, partition 28 of 30 and 20 of 20). Each survivor
       is named in ``signoff/pending``
     - ``runs/current_rtl_build.rst``
   * - features no run reaches
     - ``CRC_ERRORS`` saturation, ``SLIP_COUNT`` wrap and a
       write-one-to-clear on the cycle of a new event, checked only in
       the unit bench of the lane registers
     -
   * - CRC registers on random cycles
     - 21 of the partition's 22,607 compare points rest on random cycles
       in the equivalence to the RTL (What the sign-off checks judge)
     - partition sign-off run of ``runs/current_rtl_build.rst``
   * - release runs
     - no ``make signoff`` from a clean checkout, and no run with
       ``--release``, has been made on the current layouts
     - ``signoff/pending``
   * - short path repaired by a metal-only change
     - no patch that makes a short path and lengthens it with a group's
       buffer or delay cell has been run (design review, E5)
     - ``runs/metal_change_trial.rst``

Sign-off advises 40 s for the runs together, because gate and mutant
runs repeat them, so the margin depends on the load of the machine.

``scan_out`` carries the last flip-flop of each chain and is defined in
shift only. Chains 4 to 7 end on data registers of the top without a
reset, so after a reset those bits are unknown until the chains shift:
the chip leaves ``scan_out`` unread outside test mode, or gates it with
``test_mode``.

The layout differs from the specification in one place, and the hand-off
pin files describe the layout. All four SRAMs of a lane stand in R0, and
each RAM pin group on the partition's south edge is in R0 order
(``rdata[0]`` first, ``ren`` last), where the specification's tables of
lane memories and partition pins give ``ovl`` and ``spc`` in MY. The
lane input groups, the partition's west edge with ``core_clk`` at its
middle, and the AXI4-Lite group follow the specification.

What the sign-off checks judge
------------------------------

Three of sign-off's checks judge less than their names say, and the
figures are those of the sign-off runs of the current layouts
(``runs/current_rtl_build.rst``).

* Equivalence to the RTL (``rtl``) is not a full proof for the partition.
  22,586 of its 22,607 compare points are proved. The other 21 are the
  next states of CRC registers, ``u_rx.crc_running`` bits 0 to 6, 9
  and 11 and ``u_rx.crc_previous`` bits 0 to 11, and they rest
  on 64 random runs of 20,000 cycles with no difference. The
  registers keep their names in the netlist, so the cause is not lost or
  merged registers: each bit is an XOR of up to 76 inputs
  (``str_crc12``, 12 CRC bits and 64 data bits), and synthesis builds
  those XORs with a structure unlike the RTL's, so the miter's SAT calls
  need more conflicts than the check gives them (3,000 each). The same
  calls on the check's remaining miter of release 1.2, run by hand with
  a limit of 2,000,000, ended unsatisfiable after 14,700 conflicts each
  on average; that run is not part of sign-off and was not repeated on
  the mended design, and the points stay on random cycles
  in sign-off's record. The comparison holds ``scan_en`` at 0, and
  ``scan_out`` is not compared; the scan shift simulation covers shift.
  The partition's comparison with its synthesis netlist (``equiv``), the
  block's two comparisons, which take each partition as a block proved at
  its own level, and the metal-only trial's are full proofs.
* LVS on this kit has no device deck: it traces the GDS's metal and vias
  to the cells' pins and the ports and compares the connections with the
  netlist, and extracts no transistor. The SRAM cells are empty views, so
  nothing inside them is checked, and the block's LVS traces each
  partition to its pins, whose inside the partition's own LVS checks.
* DRC runs the flow's KLayout deck on windows that sign-off samples, 36 of
  the partition's 121 and 358 of the block's 1,786, and does not judge
  the rules that the kit's stock blocks also break: in those runs 14,990
  markers lay in 12 such rules on the partition's windows and 129,432 in
  17 on the block's. Every other rule found no marker in the
  windows sampled; the windows not sampled were not checked, and the SRAM
  cells, empty here, were not checked at all.

What was run
------------

The current layouts' rows come from runs made one by one on a build of
both levels from an empty build folder (``runs/current_rtl_build.rst``),
not from one ``make signoff``: the partition's sign-off run and the
block's record run of commit 5ae6d8a, and the project's own checks on
the same databases.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Block
   * - complete ``signoff run``
     - run of commit aef05a7's partition, SIGNOFF PASS (28 checks,
       record compared 18 of 18)
     - ``--record`` run of commit 5ae6d8a, SIGNOFF PASS (29 checks)
   * - DRC, LVS, routing, equivalence, gate simulation, power, clocks
     - pass in those runs; DRC on the deck's 36 sampled windows of 121
     - pass in those runs, with the SRAM cells empty; DRC on the deck's
       358 sampled windows of 1,786
   * - flat timing and clock report
     - ``make -k flat-timing clock-report`` on both levels together at
       SS and FF, on the sign-off runs' extraction. Hold inside the
       partition and every Gray bus pass
     - the same run. Flat timing passes in both modes at both corners,
       and the clock report passes
   * - scan shift through every chain
     - ``make check-scan`` on the ECO's netlist, passes (7,343 flops,
       1,900 shift cycles)
     - the same run on the signed-off netlist, passes (59,803 flops,
       15,018 shift cycles)
   * - four-state reset simulation
     - ``make check-xprop`` on RTL and the ECO's netlist, passes (12
       control outputs known)
     - the same run, passes (15 control outputs known; ``scan_out``
       watched as data)
   * - own targets (utilization, outline, SLVT share, layers)
     - ``make check-targets LEVEL=both``, passes
     - the same run, passes
   * - spare report (groups, kinds, ties, chains)
     - ``make spare-report``, passes
     - ``make spare-report``, passes
   * - ECO for timing misses
     - timing ECO (setup margin 5 ps, hold margin 8 ps) as a stage
     - timing ECO (setup margin 30 ps) and threshold ECO as stages
   * - hand-off views
     - written by ``make handoff``, SDC checks pass
     - written by ``make handoff``, SDC checks pass

Release 1.2's rows came from one ``make signoff
LANE_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 6b66d02 with the build folder of its first build
kept, which exited 0 after 3 h 29 min (``runs/spare_release.rst``).
