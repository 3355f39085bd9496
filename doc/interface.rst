Diopside-STR interface
======================

This manual gives every port and register of the block (``diopside_str``)
and of its lane partition (``str_lane``), what a reset of each clock
domain does on its own, and the outcome wherever two requests meet on one
address or resource. The arithmetic behind the carrier outputs is given in
the specification, section "Signal processing".

Block ports
-----------

All ports are on the south edge. N is the lane number, 0 to 7.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - 1.0 GHz core clock, four times the carrier sample rate
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low. core_clk must run while it is low
   * - ``sysref``
     - in
     - 1
     - core_clk
     - SYSREF. A rising edge sets the phase of the local multiblock clock.
       After a core reset no lane is released until an edge has been seen
   * - ``ctl_phase``
     - out
     - 1
     - core_clk
     - high in the core cycle that ends on a rising edge of ctl_clk
   * - ``rxN_clk``
     - in
     - 1
     - 
     - recovered clock of lane N, 125 MHz
   * - ``rxN_rst_n``
     - in
     - 1
     - async
     - lane N receiver reset from the PHY, active low
   * - ``rxN_data``
     - in
     - 66
     - rxN_clk
     - one 64b/66b block a cycle. Bits 65:64 are the sync header, bits
       63:0 the scrambled payload, bit 0 first in time
   * - ``carN_valid``
     - out
     - 1
     - core_clk
     - carrier N sample valid
   * - ``carN_sym``
     - out
     - 1
     - core_clk
     - the sample is a symbol sample (even output index), valid with carN_valid
   * - ``carN_i``, ``carN_q``
     - out
     - 16 each
     - core_clk
     - filtered sample, two's complement
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16 each
     - ctl_clk
     - byte address
   * - ``s_axi_awprot``, ``s_axi_arprot``
     - in
     - 3 each
     - ctl_clk
     - accepted and ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1 each
     - ctl_clk
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ctl_clk
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ctl_clk
     - accepted and ignored: every write updates the whole register
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1 each
     - ctl_clk
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ctl_clk
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1 each
     - ctl_clk
     - write response handshake
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1 each
     - ctl_clk
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ctl_clk
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ctl_clk
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1 each
     - ctl_clk
     - read data handshake
   * - ``irq``
     - out
     - 1
     - ctl_clk
     - interrupt, active high level
   * - ``scan_clk``
     - in
     - 1
     - 
     - 200 MHz scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - selects scan_clk for core_clk and bypasses the ctl_clk divider
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan_clk
     - scan chains 0 to 7; ``scan_out`` is defined in shift only, and may
       be unknown after a reset until the chain has shifted

ctl_clk is core_clk divided by two on the block. The AXI4-Lite ports are
timed against ctl_clk. An AXI master on core_clk samples ``ctl_phase`` to
find the core edges on which ctl_clk rises. Both the divider and the
``ctl_phase`` register leave core reset with ``ctl_phase`` low and
ctl_clk rising on the second core edge after it. The divider is held
while ``core_rst_n`` is low, so ctl_clk stops high and the AXI4-Lite
port takes no transfer until the core reset has ended. Its state and the
global registers are kept.

Partition ports
---------------

``str_lane`` has the following ports. ``release`` is a keyword of
SystemVerilog, so the RTL writes it as the escaped identifier
``\release``. Netlists, LEF and constraints name it ``release``. The RAM groups connect one for one
to the macro pins of the same name (``waddr_in``, ``wen_in`` and so on).
A group that is narrower than its macro uses the low data bits. The top
ties the unused write-data bits low and leaves the unused read-data bits
open.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock (scan_clk in shift mode)
   * - ``core_rst``
     - in
     - 1
     - core_clk
     - registered core reset, active high, the same stage count to every lane
   * - ``rx_clk``
     - in
     - 1
     - 
     - recovered clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - receiver reset from the PHY
   * - ``rx_data``
     - in
     - 66
     - rx_clk
     - block input
   * - ``release``
     - in
     - 1
     - core_clk
     - one-cycle pulse: start reading the elastic buffer
   * - ``lane_ready``
     - out
     - 1
     - core_clk
     - the buffer holds the first entry of a multiblock. A ``release``
       that arrives while it is high, or up to four core cycles after it
       falls, starts the lane on that entry. One that arrives seven or
       more cycles after it falls is ignored
   * - ``cfg_valid``
     - in
     - 1
     - core_clk
     - one-cycle request strobe of the configuration bus
   * - ``cfg_write``
     - in
     - 1
     - core_clk
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - core_clk
     - word address in the lane window
   * - ``cfg_wdata``
     - in
     - 18
     - core_clk
     - write data, bits 17:0 of the register
   * - ``cfg_rdata``
     - out
     - 18
     - core_clk
     - read data, valid from cycle s + 3 for a read strobed in cycle s, and held
       until the next read's data
   * - ``cfg_busy``
     - out
     - 1
     - core_clk
     - the lane's core side is in reset: requests are ignored. ``car_valid``
       falls at most one cycle after ``cfg_busy`` rises
   * - ``irq_lane``
     - out
     - 1
     - core_clk
     - lane interrupt, level
   * - ``ovl_waddr``, ``ovl_raddr``
     - out
     - 7 each
     - core_clk
     - overlap RAM addresses
   * - ``ovl_wen``, ``ovl_ren``
     - out
     - 1 each
     - core_clk
     - overlap RAM enables, active high
   * - ``ovl_wdata``, ``ovl_rdata``
     - out, in
     - 48 each
     - core_clk
     - overlap RAM data, bits 47:0 of the macro
   * - ``dly_waddr``, ``dly_raddr``
     - out
     - 6 each
     - core_clk
     - delay-line RAM addresses
   * - ``dly_wen``, ``dly_ren``
     - out
     - 1 each
     - core_clk
     - delay-line RAM enables
   * - ``dly_wdata``, ``dly_rdata``
     - out, in
     - 24 each
     - core_clk
     - delay-line RAM data, bits 23:0 of the macro
   * - ``spc_waddr``, ``spc_raddr``
     - out
     - 7 each
     - core_clk
     - spectrum RAM addresses (bit 6 is the bank)
   * - ``spc_wen``, ``spc_ren``
     - out
     - 1 each
     - core_clk
     - spectrum RAM enables
   * - ``spc_wdata``, ``spc_rdata``
     - out, in
     - 48 each
     - core_clk
     - spectrum RAM data, bits 47:0 of the macro
   * - ``out_waddr``, ``out_raddr``
     - out
     - 7 each
     - core_clk
     - output RAM addresses (bit 6 is the bank)
   * - ``out_wen``, ``out_ren``
     - out
     - 1 each
     - core_clk
     - output RAM enables
   * - ``out_wdata``, ``out_rdata``
     - out, in
     - 48 each
     - core_clk
     - output RAM data, bits 47:0 of the macro
   * - ``car_valid``, ``car_sym``, ``car_i``, ``car_q``
     - out
     - 1, 1, 16, 16
     - core_clk
     - carrier output, registered
   * - ``test_mode``
     - in
     - 1
     - static
     - feeds the rx_clk tree from ``core_clk`` for scan
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - 
     - scan chains, stitched after synthesis

Every partition output is driven by a flip-flop, and every partition
input other than clocks, resets and test controls is captured by a
flip-flop before any logic. The RAM read data is captured in the
partition on the edge after the macro's read.

RAM macros
----------

Both macros have one write port and one read port, each clocked on the
rising edge of core_clk. A write with ``wen_in`` high stores ``wdata_in``
at ``waddr_in``. A read with ``ren_in`` high gives the word at
``raddr_in`` on ``rdata_out`` after the same edge. The read data holds
until the next read. A read and a write of one address on one edge never
happen in this design, and the project's models return unknown data for
one, so a simulation that reaches it fails. The write masks are tied high.

Register map
------------

Registers are 32 bits wide at word addresses. Address bits 1:0 are
ignored. Unused bits read as 0 and ignore writes. An access to an address
outside the map completes with OKAY, reads 0 and writes nothing. The
global registers are on ctl_clk in the top. The lane registers and
coefficients live in each partition on core_clk and are reached through
the configuration bus.

.. list-table:: Address windows
   :header-rows: 1

   * - Byte address
     - Contents
   * - 0x0000 to 0x00FF
     - global registers
   * - 0x1000 + 0x1000 N, to + 0x00FF
     - lane N registers
   * - 0x1200 + 0x1000 N, to + 0x03FF
     - lane N coefficients 0 to 127

.. list-table:: Global registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5354_5201
     - block identifier and revision
   * - 0x004
     - ``LANE_ENABLE``
     - RW
     - 0xFF
     - bit N enables lane N for release. A disabled lane is never released.
       Clearing the bit of a running lane does not stop it. After its next
       restart it is not released
   * - 0x008
     - ``RELEASE_COUNT``
     - RW
     - 0x40
     - bits 7:0: core cycles from a local multiblock boundary to the release pulse
   * - 0x00C
     - ``ALIGN_STATUS``
     - RO
     - 0
     - bits 7:0 lane_ready of each lane, bits 15:8 lane released and reading,
       bit 16 SYSREF seen since the last core reset (kept by ``s_axi_aresetn``).
       No lane is released while bit 16 is 0
   * - 0x010
     - ``IRQ_STATUS``
     - RO
     - 0
     - bits 7:0 irq_lane of each lane
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 7:0: ``irq`` is high while any bit is set in both ``IRQ_STATUS``
       and ``IRQ_ENABLE``

.. list-table:: Lane registers (offsets in the lane window)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``LANE_CTRL``
     - RW
     - 0
     - bit 0 ``loop_enable``: the Gardner loop moves the delay and takes slips.
       While it is 0 the delay is ``TAU_INIT`` for every block and no slip is taken
   * - 0x004
     - ``LOOP_GAIN``
     - RW
     - 0x0000_130D
     - bits 4:0 ``kp_shift``, bits 12:8 ``ki_shift`` (see "Gardner loop")
   * - 0x008
     - ``TAU_INIT``
     - RW
     - 0
     - bits 17:0, signed delay in units of 1/8192 sample
   * - 0x00C
     - ``LANE_STATUS``
     - RO
     - 0
     - bit 0 ``sh_lock``, bit 1 ``mb_lock``, bit 2 ``lane_ready``,
       bit 3 ``running`` (released and reading)
   * - 0x010
     - ``LANE_EVENTS``
     - W1C
     - 0
     - sticky: bit 0 sync-header error, bit 1 CRC error, bit 2 multiblock lock lost,
       bit 3 overflow, bit 4 underflow, bit 5 slip taken
   * - 0x014
     - ``LANE_IRQ_ENABLE``
     - RW
     - 0
     - same bits: ``irq_lane`` is high while any bit is set in both
       ``LANE_EVENTS`` and ``LANE_IRQ_ENABLE``
   * - 0x018
     - ``CRC_ERRORS``
     - RO, write clears
     - 0
     - bits 15:0, saturating count of multiblocks whose CRC-12 failed
   * - 0x01C
     - ``TAU``
     - RO
     - 0
     - bits 17:0, signed delay used by the latest block since the lane's core
       side left reset, 0 before the first (units of 1/8192 sample)
   * - 0x020
     - ``SLIP_COUNT``
     - RO
     - 0
     - bits 7:0 slips that read 97 samples, bits 15:8 slips that read 95, each wrapping
   * - 0x200 + 4k
     - ``COEF[k]``
     - RW
     - not reset
     - bits 15:0, signed coefficient of bin k, k = 0 to 127, unity is 0x4000

On the configuration bus the lane window is in 32-bit words: ``cfg_addr``
is the byte offset divided by four, so ``COEF[k]`` is at 0x80 + k.

AXI4-Lite slave
---------------

The slave handles one transaction at a time. A write needs both its
address and data: ``s_axi_awready`` and ``s_axi_wready`` rise together
for one ctl cycle once both valids are high, and the response follows. A
read is accepted with ``s_axi_arready`` when no write is pending. A write
is pending once ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high. A
read presented while only one of them is high is taken first. When a
read and a write request are both valid in the same ctl cycle, the write
is taken first and the read that follows returns the written value. A
response is held until the master takes it, and no new request is
accepted before then.

A lane access takes a few ctl cycles more than a global one, because it
crosses to the lane on the configuration bus. A lane access while that
lane's core side is in reset (``cfg_busy`` high) writes nothing, reads 0
and completes with SLVERR.

Reset of each domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What keeps its state
   * - ``core_rst_n``
     - ctl_clk divider, local multiblock clock, release logic, every lane's
       core side: elastic-buffer read side (and, through the handshake below,
       the write side), overlap-save control, frame schedule, engine control,
       Gardner loop, carrier outputs, lane registers
     - coefficients, global registers other than ``ALIGN_STATUS`` bit 16,
       AXI slave, receivers' lock state
   * - ``rxN_rst_n``
     - lane N receiver (block lock, descrambler, CRC, multiblock alignment)
       and buffer write side, and through a synchronizer the lane's whole
       core side as a core reset does, except its registers other than
       ``TAU``
     - lane N registers other than ``TAU``, coefficients, other lanes, top
   * - ``s_axi_aresetn``
     - AXI slave and global registers other than ``ALIGN_STATUS`` bit 16
     - lanes, lane registers, coefficients, datapath

A reset of either side of an elastic buffer holds the other side in reset
until both have cleared. The core side stays in reset until the write side
has been seen in reset through a synchronizer and then seen out of it, so
a short core reset cannot leave a stale write pointer behind. After any
reset the write side starts at the next multiblock start, and the lane
raises ``lane_ready`` once the buffer holds that first entry.

The write side leaves reset only on edges of its rx_clk. ``rxN_rst_n``
also acts only on edges of rxN_clk. With the clock stopped, the lane reads
on until its buffer underflows, and that restart then holds its core side
in reset until the clock runs again. A lane whose rx_clk is stopped
during a core reset keeps its core side in reset until rx_clk runs
again. Until then ``carN_valid`` and ``lane_ready`` stay low,
and its register and coefficient accesses complete with SLVERR and write
nothing. Its coefficients are kept. Because every enabled lane must be
ready, no lane is released after that core reset until the clock runs or
the lane's bit in ``LANE_ENABLE`` is cleared.

No port accepts a transfer while the logic behind it is in reset. While
``s_axi_aresetn`` is low, or its synchronizer has not yet released the
slave, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and ``irq`` is low. While a lane's core
side is in reset, ``carN_valid`` is low and lane register accesses
complete with SLVERR. A request made in the first ctl cycle after a
reset ends is served normally.

Lane alignment and release
--------------------------

The top counts a local multiblock clock of 256 core cycles. A SYSREF
rising edge, seen through the input register, restarts the count at 0.
At count ``RELEASE_COUNT`` the top may release lanes, each by a one-cycle
``release`` pulse sent through the same number of registers. SYSREF is a
single pulse or periodic with a period that is a multiple of 256 core
cycles. Once lanes run, an edge off the local multiblock boundary is not
allowed: it moves every later release point.

After a core reset, no lane is released until a SYSREF edge has been
seen and every enabled lane shows ``lane_ready``. All enabled lanes are
then released on the same core cycle. Software therefore pulses
``sysref`` after every core reset unless SYSREF is periodic. Before its
release each buffer keeps its read pointer on the newest
multiblock-start entry that it holds and overwrites older entries
without raising overflow, so every lane starts reading at the first
entry of one and the same multiblock when the lane skew is inside the
release window. Once the common release has happened, a lane that was
reset alone is released at the first release point after it shows
``lane_ready``, without disturbing the others. A lane that is enabled
later is treated the same way. With no lane enabled the common release
has not happened, and the lanes enabled later are released together.

A SYSREF edge that is high at the ``sysref`` pin on core edge s gives
release points on core edge s + 3 + ``RELEASE_COUNT`` and every 256
cycles after it. A lane's multiblock start that reaches its ``rxN_data``
pin on core edge p is taken by the release points from p + 24 to
p + 8 x (``EB_DEPTH`` - 3) + 23 (p + 159), within one cycle for the
rx_clk phase. ``RELEASE_COUNT`` must therefore place the release point
from 24 core cycles after the latest lane's multiblock start to 159
after the earliest, which leaves 28 settings at 108 ns of lane skew
and phase. A release point reaches the partitions' ``release`` ports 3
core cycles later, and the lanes' first carrier samples are on
``carN_valid`` 1,286 core cycles after the release point.

After its release a lane reads one entry every eight core cycles. It
flags underflow when the entry it is due to read has not arrived and
overflow when the writer is more than ``EB_DEPTH`` entries ahead.

Overflow, underflow and a loss of ``mb_lock`` each restart the lane. Its
core side returns to the state that its reset gives (registers other
than ``TAU`` and coefficients kept), its buffer's write side is cleared
through the same handshake as a core reset and starts again at the next
multiblock start, and the lane is released again at the first release
point after it shows ``lane_ready``. The other lanes are not disturbed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write valid in the same cycle, any addresses
     - the write completes first, the read returns the new value
   * - Coefficient write while the lane is filtering
     - the new value is used from the next bin read after the write
       reaches the lane. A block whose inverse pass is under way at that
       moment uses the old value for earlier bins and the new one for
       later bins. Blocks whose inverse pass starts after the write
       response use only new values
   * - RAM read and write of one address on one edge
     - never issued by the design

Register writes and hardware events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane takes a configuration request in the core cycle after its strobe
on ``cfg_valid``. Its events, counters and status reach the lane registers
on the same core_clk edges. A write takes effect on the edge that ends the
cycle in which the lane takes it. A read returns the register as it stands
in that cycle, and an event of the same cycle appears in the next read. A
write and a hardware event meet when both fall in one core cycle at the
lane registers. Software does not control the core cycle in which its
request arrives. Where the order is given as free, either result can be
seen and neither is an error.

``LANE_STATUS`` and ``TAU`` are read-only and ignore writes. The global
registers that hardware changes (``ALIGN_STATUS``, ``IRQ_STATUS``) are
read-only too, and the writable global fields meet hardware only in the
release logic and at the ``irq`` output.

.. list-table:: Writes and hardware events in one core cycle
   :header-rows: 1
   :widths: 22 30 48

   * - Register
     - Requests in the same cycle
     - Outcome
   * - ``LANE_EVENTS``
     - a write of 1 to a bit, and a new event of that bit
     - The event wins and the bit stays set. This holds for each of bits
       0 to 5, and ``irq_lane`` stays asserted when the bit is enabled.
   * - ``LANE_EVENTS``
     - a write of 1 to a bit, and a new event of another bit
     - The written bit is cleared and the event sets its own bit.
   * - ``LANE_EVENTS``
     - a write of 1 to a bit, and an overflow, underflow or loss of
       ``mb_lock``
     - The event's bit stays set and the other bits written as 1 are
       cleared. The event restarts the lane and ``cfg_busy`` rises one
       cycle later (overflow, underflow) or two cycles later (``mb_lock``
       lost). The write therefore completes with SLVERR although the lane
       took it.
   * - ``CRC_ERRORS``
     - a write of any data, and a CRC failure
     - The write wins. The count becomes 0 and the failure is not counted,
       but it still sets ``LANE_EVENTS`` bit 1.
   * - ``CRC_ERRORS``
     - a CRC failure with the count at 65,535
     - The count stays at 65,535 and the failure sets ``LANE_EVENTS``
       bit 1. A write in the same cycle still sets the count to 0.
   * - ``SLIP_COUNT``
     - a slip with its field at 255
     - That field wraps to 0 and the other field is unchanged. The slip
       sets ``LANE_EVENTS`` bit 5.
   * - ``SLIP_COUNT``
     - a write, and a slip
     - The write is ignored and the slip is counted.
   * - ``LANE_EVENTS``, ``CRC_ERRORS``, ``SLIP_COUNT``
     - a read, and a new event
     - The read returns the value without the event. The next read
       shows it.
   * - ``LANE_STATUS``, ``TAU``
     - a read, and a change of the value
     - The read returns the value held in the cycle in which the lane
       takes it.
   * - ``LANE_IRQ_ENABLE``
     - a write, and a new event
     - The order is free. ``irq_lane`` follows the new enable and the new
       event together, two core cycles after that cycle.
   * - ``LANE_CTRL``, ``LOOP_GAIN``, ``TAU_INIT``
     - a write, and a loop update or the start of a block
     - The order is free. The Gardner loop uses the old value on the edge
       that ends the write cycle and the new value on every later edge.
       A loop update takes ``loop_enable`` once, at its first step, and
       runs whole, so a ``LANE_CTRL`` write that the lane takes during
       an update acts after it.
       Which block first uses the new value depends on the cycle in which
       the write reaches the lane.
   * - any lane register or coefficient
     - a request, and the start of a lane restart
     - A request that the lane takes one or two core cycles before
       ``cfg_busy`` rises completes with SLVERR although the lane took
       it. A write in that window changes the register and a read
       returns 0. At the partition, ``cfg_rdata`` carries the register's
       value, and the block answers SLVERR with 0. A request that
       reaches the lane while ``cfg_busy`` is high writes nothing.
       After a SLVERR on a lane write, software must read the register
       back rather than repeat the write, because a repeated
       write-one-to-clear can clear an event that arrived in between.
   * - ``LANE_ENABLE``, ``RELEASE_COUNT``
     - a write, and a release point
     - The order is free. The new value is in place when the write
       response becomes valid, and every later release point uses it.
   * - ``IRQ_ENABLE``
     - a write, and a change of ``IRQ_STATUS``
     - The order is free. ``irq`` follows each of them one ctl cycle
       later, which for the write is one ctl cycle after its response
       becomes valid.
