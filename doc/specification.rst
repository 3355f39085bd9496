Diopside-STR specification
==========================

Diopside-STR is the matched-filter and symbol-timing front end for eight
carriers of a DVB-S2X gateway demodulator. A converter outside the block
resamples each carrier to 250 MS/s (two samples a symbol, 16-bit I and Q)
and sends it on its own JESD204C lane, and the PHY delivers each lane as
66-bit blocks on that lane's recovered clock. The block filters each
carrier with a software-loaded root-raised-cosine response by overlap-save
in the frequency domain, corrects its symbol timing with a Gardner loop
that steers a fractional-delay phase ramp, and delivers it as 16-bit I and
Q with a symbol strobe on the 1.0 GHz core clock. Detection filtering in
the frequency domain under closed-loop timing control follows the parallel
receiver of Parallel-Processing High-Rate Digital Demodulator ASIC (NASA
Tech Briefs, NPO-21230).

In each lane the receiver locks to the blocks, descrambles them and finds
the multiblock. Each block carries two samples into an elastic buffer,
which the top releases a fixed count after a multiblock boundary, so that
all carriers start on one core cycle. The overlap-save control writes the
samples into the overlap RAM and reads 128-sample blocks that advance by 96
samples. One transform engine takes the forward transform of a block into
the spectrum RAM and, in the same frame, the inverse transform of the
previous block. On the way into the inverse pass each bin is multiplied by
its coefficient and rotated by the phase ramp. The inverse output is
reordered in the output RAM, and its 96 kept samples leave as one burst.
The Gardner loop measures the timing error on these samples, sets the
ramp slope for the next block and, once the delay has moved by half a
sample, slips the overlap read pointer by a whole sample.

A lane finishes one block every 384 core cycles, the time in which 96 new
samples arrive, and so sustains 250 MS/s. The workload run of the
testbench prints the slowest carrier's sustained rate over whole blocks as
``FIGURE carrier_msps``, which must be at least 250.

Levels and units
----------------

The lane partition ``str_lane`` is hardened once and placed eight times
(``u_lane0`` to ``u_lane7``) under the top ``diopside_str``, which holds
the 32 SRAM macros and the common control. The counts per level are the
estimates of the requirements. The split into units is derived from them at about
0.16 um2 a cell with scan flip-flops, and it remains an estimate until
the first synthesis reports counts.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Instances
     - Cells
     - Cell area (um2)
   * - ``str_lane``
     - 8
     - 29,000 each
     - 4,640 each
   * - ``diopside_str``
     - 1
     - 11,000 of its own
     - 1,760
   * - block
     - 
     - 243,000
     - 38,880

.. list-table:: Partition units (derived estimate)
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Cells
     - Area (um2)
   * - Lane receiver
     - rx_clk
     - block lock, descrambler of 64 bits a cycle, CRC-12 check,
       multiblock alignment
     - 2,500
     - 400
   * - Elastic buffer
     - rx_clk and core_clk
     - ``EB_DEPTH`` entries of 65 bits (two samples and a multiblock-start
       flag), Gray write pointer, read side with overflow and underflow
       detection
     - 2,600
     - 416
   * - Overlap-save control
     - core_clk
     - overlap RAM writes and block reads, slips in the read pointer
     - 1,000
     - 160
   * - Transform engine
     - core_clk
     - radix-2^2 single-path delay-feedback pipeline, one point a cycle.
       The 64-deep delay line is the delay-line RAM and the shorter ones
       are flip-flops
     - 10,000
     - 1,600
   * - Per-bin multiply
     - core_clk
     - 128 coefficients of 16 bits in flip-flops, phase ramp over the
       signed bin index, sine and cosine table, complex multiply
     - 7,500
     - 1,200
   * - Gardner loop
     - core_clk
     - detector, proportional-integral filter, slope register, slip
       decision
     - 2,200
     - 352
   * - Lane registers and boundary
     - core_clk
     - configuration bus, lane registers, flip-flops on the RAM and
       carrier ports
     - 2,700
     - 432
   * - Clock tree and repair
     - 
     - clock buffers, hold and slew repair
     - 500
     - 80

.. list-table:: Top units (derived estimate)
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Cells
     - Area (um2)
   * - AXI4-Lite slave
     - ctl_clk
     - slave, global registers, status and interrupt
     - 1,400
     - 224
   * - Configuration bridge
     - ctl_clk and core_clk
     - lane window decode, transfers on each lane's configuration bus
     - 600
     - 96
   * - Lane stages
     - core_clk
     - registered stages of ``core_rst``, ``release``, the configuration
       bus and status between the middle of the block and each lane
     - 3,750
     - 600
   * - Alignment
     - core_clk
     - SYSREF capture, local multiblock counter, release pulses
     - 500
     - 80
   * - Reset and clock generation
     - all
     - reset synchronizers, ctl_clk divider and gate, scan clock
       multiplexer, ``ctl_phase``
     - 500
     - 80
   * - Port buffers
     - 
     - one buffer for each of the 961 ports
     - 1,000
     - 160
   * - SRAM ties
     - 
     - one tie cell for each of the 2,752 write-mask and unused data pins
     - 2,750
     - 440
   * - Clock tree and repair
     - 
     - clock buffers, hold and slew repair
     - 500
     - 80

Memories
--------

The 32 macros are placed at the top, four beneath each partition. Both
types have one write port and one read port on core_clk, and all their
signal pins lie on one long edge on M4 (the west edge in orientation R0),
from ``rdata_out[0]`` at the south end to ``rclk`` at the north end. The
kit ships no usable model of either type, so the project supplies its
own. Its Liberty view is typical-only, so figures on SRAM paths are
estimates and carry a 10% derate.

.. list-table:: Macros
   :header-rows: 1

   * - Cell
     - Size (um)
     - Power (mW)
     - Per lane
     - Block
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1.5
     - 3
     - 24
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1.0
     - 1
     - 8

.. list-table:: Lane memories, west to east
   :header-rows: 1

   * - Group
     - Macro
     - Contents
     - Bits used
     - Orientation
   * - ``ovl``
     - 128x64
     - 256-sample circular input buffer, two 12-bit complex samples a word
     - 48
     - MY
   * - ``dly``
     - 64x64
     - first engine stage, 64 deep with the partition's boundary registers
     - 24
     - R0
   * - ``spc``
     - 128x64
     - two banks of 64 words, two 12-bit complex bins a word
     - 48
     - MY
   * - ``out``
     - 128x64
     - inverse output, two banks, two complex samples a word
     - 48
     - R0

The overlap RAM keeps only the engine input x = s >>> 4 of each I and Q
(see "Signal processing"), and the shift is applied when the word is
written. Released sample n is stored in word (n / 2) mod 128, an even
sample in bits 23:0 and an odd one in bits 47:24, each with I in its low
12 bits and Q above it.

The output RAM keeps 12 bits of I and of Q for each sample, and the
carrier output register sign-extends them to 16 bits.

Lane receiver
-------------

The receiver takes one 66-bit block per rx_clk cycle. Bits 65:64 are the
sync header. A header of 2'b10 carries a sync bit of 1 and 2'b01 a sync
bit of 0. 2'b00 and 2'b11 are invalid.

Block lock
   ``sh_lock`` rises after 64 consecutive valid headers. While locked, the
   receiver counts invalid headers in windows of 64 blocks and drops lock
   when a window reaches 16. The windows are consecutive groups of 64
   blocks, the first starting with the block after the one that raised
   ``sh_lock``. Each invalid header while locked is a sync-header error
   event.

Descrambler
   The payload is scrambled by the self-synchronous polynomial
   x^58 + x^39 + 1. Number the payload bits of the stream serially,
   bit i of block k being c[64k + i]. The descrambled bit is
   b[n] = c[n] ^ c[n-39] ^ c[n-58]. The descrambler runs on every block,
   so its state is right 58 bits after any start.

Samples
   Bits 15:0 of the descrambled payload are sample 0 I, 31:16 sample 0 Q,
   47:32 sample 1 I and 63:48 sample 1 Q, two's complement. Sample 0 is the
   earlier one.

Sync word
   A multiblock is 32 blocks. Its 32 sync bits, p = 0 for the first block,
   form the sync word:

   .. list-table::
      :header-rows: 1

      * - Positions
        - Content
      * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
        - CRC-12 bits 11 down to 0
      * - 3, 7, 11, 15, 19, 23
        - 1
      * - 16, 17, 18, 20, 21, 22, 24
        - command bits, ignored
      * - 25
        - end of extended multiblock
      * - 26, 27, 28, 29, 30
        - 0
      * - 31
        - 1

   The pattern 0, 0, 0, 0, 1 at positions 27 to 31 occurs nowhere else.

Multiblock lock
   Once ``sh_lock`` is high, the receiver searches the sync bits from the
   block after the one that raised ``sh_lock`` for the end-of-multiblock
   pattern. ``mb_lock`` rises when the pattern is seen twice 32 blocks
   apart, and the block after the second one starts a multiblock. While
   locked, a missing pattern where one is due drops
   ``mb_lock`` (a multiblock-lock-lost event) and the search starts again.
   Losing ``sh_lock`` also drops ``mb_lock``, which is a
   multiblock-lock-lost event too. An rx reset is not.

CRC-12
   The polynomial is x^12 + x^11 + x^3 + x^2 + x + 1. The CRC of a
   multiblock is taken over its 2048 scrambled payload bits in stream
   order, starting from zero, with no final inversion. It is carried in
   the sync word of the next multiblock. A mismatch with ``mb_lock`` high
   over both multiblocks is a CRC error event and counts in
   ``CRC_ERRORS``.

Buffer write
   After a reset the write side waits for ``mb_lock`` and then writes
   every block, starting with the first block of a multiblock, as an
   entry of two samples and a multiblock-start flag. It stops writing
   when ``mb_lock`` drops and starts again at the next multiblock start.

Signal processing
-----------------

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift
(rounding toward minus infinity). sat12 clamps to -2048 to 2047.

Blocks
   The released sample stream of a lane is numbered from 0, the first
   sample of the multiblock at which the lane was released. Block 0 is
   samples 0 to 127. Block b+1 starts 96 samples after block b, or 95 or
   97 when a slip applies to it (see "Gardner loop"). The input to the
   engine is x = s >>> 4 for each I and Q of sample s, 12 bits.

Transform
   The engine is a radix-2^2 decimation-in-frequency pipeline of seven
   butterfly stages. The same computation on a 128-element vector v,
   positions 0 to 127, is as follows. For stage pairs with group size
   G = 128, 32 and 8, over each group of G consecutive positions with
   position q in the group:

   1. Butterfly of span G/2: for q < G/2, a = v[q], b = v[q+G/2],
      v[q] = B(a + b), v[q+G/2] = B(a - b).
   2. Trivial rotation: each position in the last quarter of the group
      (3G/4 <= q) is multiplied by -j, that is (re, im) becomes
      (im, sat12(-re)).
   3. Butterfly of span G/4 within each half of the group, as in step 1.
   4. Twiddle: position q = k1 G/2 + k2 G/4 + n3 (k1, k2 in 0..1,
      n3 < G/4) is multiplied by W_G^(n3 (k1 + 2 k2)), for every
      position including exponent 0, as T below.

   A final radix-2 butterfly of span 1 follows on pairs (2m, 2m+1). Bin k
   of the transform is then at position bitrev7(k).

   B is the stage output rule. In the forward direction B(z) = z >>> 1
   (a + b fits in 13 bits, so the result always fits in 12). In the
   inverse direction B(z) = sat12(z).

   The twiddle W_G^m = exp(-j 2 pi m / G) uses the phase index
   i = m 1024 / G and the sine table below: c = cos1024(i),
   s = sin1024(i). T(x) gives re = sat12((xr c + xi s) >>> 11) and
   im = sat12((xi c - xr s) >>> 11).

   Inverse transform: the input's I and Q are swapped, the same
   computation is run with the inverse B, and the output's I and Q are
   swapped back.

Sine table
   S[j] = floor(2047 sin(2 pi j / 1024) + 0.5) for j = 0 to 256. For a
   10-bit index i with quadrant q = i >> 8 and j = i mod 256:
   sin1024(i) is S[j], S[256 - j], -S[j] or -S[256 - j] for q = 0, 1, 2
   or 3, and cos1024(i) = sin1024((i + 256) mod 1024).

Per-bin multiply
   Bin k of the forward transform of block b, X[k], is multiplied by the
   coefficient H[k] (16 bits, 0x4000 is unity):
   Y = sat12((X H) >>> 14) for I and Q alike. Y is then rotated by the
   phase ramp. With delay d = 16 + tau / 8192 samples, tau the 18-bit
   signed value used for block b, the slope is
   sl = 131072 + tau (phase units of 2 pi / 2^20 a bin). The phase
   accumulator is 20 bits, modulo 2^20:
   phi(0) = 0, phi(k+1) = phi(k) - sl for k from 0 to 62,
   phi(64) = 64 sl, phi(k+1) = phi(k) - sl for k from 64 to 126.
   So phi(k) is -k_s sl, with k_s the signed bin index. The rotation uses
   i = phi >> 10, c = cos1024(i), s = sin1024(i):
   Zr = sat12((Yr c - Yi s) >>> 11) and Zi = sat12((Yr s + Yi c) >>> 11).
   Z is the inverse transform's input for bin k.

Output
   Of the 128 inverse outputs of block b, indices 32 to 127 are kept and
   leave in natural order as output samples 96b to 96b + 95 of the lane,
   whatever slips were taken. The carrier output is the 12-bit value
   sign-extended to 16 bits, so every output bit is driven by the result
   and a unity response returns the input divided by 16. ``car_sym`` is
   high on even output sample numbers.

Gardner loop
   The detector uses the kept outputs y (12-bit, I and Q). For each even
   output sample n of block b (48 of them):
   e = (yI[n] - yI[n-2]) yI[n-1] + (yQ[n] - yQ[n-2]) yQ[n-1].
   Samples before the first block of a lane are 0. E is the sum of the
   48 values (32 bits, no overflow occurs). After the last output sample
   of block b the loop updates, when ``loop_enable`` is 1:

   1. integ = clamp18(integ + (E >>> ki_shift))
   2. tau = clamp18(tau + (E >>> kp_shift) + integ - 8192 p), where p is
      the slip due at this update (see below), else 0
   3. If no slip is pending and tau >= 4096, a slip of +1 is decided.
      If no slip is pending and tau < -4096, a slip of -1 is decided.

   clamp18 clamps to -16384 to 16383. A slip decided at the update after
   block b is applied to block b+3, which starts 95 samples (slip +1) or
   97 samples (slip -1) after block b+2. The read of block b+3 is moved
   when the slip is decided, and nothing that happens to the loop later
   moves it back. The slip is due, and its -8192 p is applied to tau, at
   the update after block b+2, so that tau for block b+3 carries it. A
   slip is pending from its decision to that update, and a new slip may
   be decided at the update that applies the old one. tau after the
   update after block b is used by block b+1. Block 0 uses ``TAU_INIT``,
   and integ starts at 0. The lane's core-side reset returns this state.

   A slip is taken at the update that applies its -8192 p. Only then is
   it an event, and only then does it count in ``SLIP_COUNT``.

   A block takes tau when its inverse pass begins. An update takes
   ``loop_enable`` once, at its first step, and runs whole if it is 1
   then. A clear that arrives during an update acts after it. While
   ``loop_enable`` is 0, tau is ``TAU_INIT``, integ is 0 and nothing is
   pending. Clearing ``loop_enable`` therefore discards the loop state
   at once, or after the update under way. A slip
   that is pending at that moment keeps the moved read of its block, but
   its -8192 p is never applied, it is not counted and it raises no
   event. Every block whose inverse pass begins after the clear uses
   ``TAU_INIT``.

   Up to the first update after the lane's core-side reset, tau follows
   ``TAU_INIT`` whether ``loop_enable`` is set or not, so ``TAU_INIT``
   may be written before or after ``loop_enable`` is set. Each block up
   to that update takes the value that ``TAU_INIT`` holds when its
   inverse pass begins, and the first update starts from the value that
   ``TAU_INIT`` holds at that update. Once the loop has updated, tau
   follows ``TAU_INIT`` only while ``loop_enable`` is 0. When the loop is
   enabled again, tau keeps the ``TAU_INIT`` value of that moment until
   the next update, and a write of ``TAU_INIT`` in between is not taken.

Frame schedule
--------------

Block b is ready when its last new sample is in the overlap RAM: for block
0 its 128th sample, afterwards its 95th, 96th or 97th new sample. The two
samples of an entry are written together. The second is counted as
written four cycles after the first, so a slip moves a frame by four
cycles. Frame f starts a fixed number of cycles after block f is ready.
In frame cycles 0 to 127 the engine takes the forward transform of block
f from the overlap RAM. In frame cycles 128 to 255 it takes the inverse of
block f-1 from the spectrum RAM, through the per-bin multiply, and its
output goes to the output RAM. The 96 kept samples of block f-1 then leave
as one burst, one a cycle. The first frame after a lane starts has no
inverse pass and no output. The slope for block f, from the output of
block f-1, is in place before the inverse pass of block f begins.

Slope loop timing
-----------------

L is the latency from a bin entering the per-bin multiply to its inverse
sample being written at the output RAM macro, boundary registers
included. The events that close the timing loop are counted from the
first cycle of frame f.

.. list-table::
   :header-rows: 1

   * - Event
     - Frame cycle
   * - first bin of block f-1 enters the multiply
     - 128
   * - first inverse sample of block f-1 written
     - 128 + L
   * - sample 32 readable in the bit-reversed output
     - 237 + L
   * - sample 127 at the carrier port, after 95 more reads and the RAM
       read, boundary and output registers
     - 335 + L
   * - slope for block f in place, 16 cycles after the last sample
     - 351 + L
   * - frame f+1 starts, earliest (after a slip)
     - 380
   * - first bin of block f enters the multiply
     - 508

The slope must be in place by cycle 508, so L can be at most 157. L is
limited to 150 cycles, which keeps 7 cycles of margin.

The update after block f-1 comes as late as cycle 501, after block f+1
has started to be read, so a slip that it decides is applied to block
f+2, as the Gardner loop rules state. Slipped blocks are at least two
apart, so block f+1 has 96 new samples and block f+2 cannot be
ready before cycle 764 - K, where K is the fixed offset from a block being
ready to its frame start. The slip must be known before block f+2 counts
its 95th new sample, so 351 + L must stay below 764 - K. With L at 150,
K must stay below about 250 cycles.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Setup uncertainty
   * - ``core_clk``
     - port ``core_clk``
     - 1.0 ns
     - func
     - 30 ps
   * - ``ctl_clk``
     - core_clk divided by two on the top, defined on the clock gate
       after the divider flip-flop
     - 2.0 ns
     - func
     - 60 ps
   * - ``rx0_clk`` to ``rx7_clk``
     - ports of the same names
     - 8.0 ns
     - func
     - 240 ps
   * - ``scan_clk``
     - port ``scan_clk``
     - 5.0 ns
     - shift
     - 150 ps

Hold uncertainty is 10 ps for all clocks. The rx clocks are asynchronous
to core_clk and to each other, while core_clk and ctl_clk are related and
timed as synchronous clocks. In the partition the functional clocks are
``core_clk`` and ``rx_clk`` on ports of those names. In shift mode the
partition has the single clock ``scan_clk``, defined on its ``core_clk``
port.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - func
     - 0
     - 0
     - core_clk from its port, ctl_clk from the divider, each rx_clk tree
       from its port
   * - shift
     - 1
     - 1
     - scan_clk on the core_clk tree, ctl_clk divider bypassed, each
       partition's rx_clk tree fed from its ``core_clk`` port

A clock multiplexer at the top's clock root selects scan_clk for core_clk.
The test multiplexer of the rx_clk tree is inside the partition, so both
domains of a lane shift from the partition's ``core_clk`` port and
their shift-mode hold is the same in all eight lanes. Clock gates are
the kit's ICG behind the clock-gate wrapper, with the test enable tied to
``scan_en`` so that all gates are open during shift.

There are eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain
i runs through chain i of each partition in lane order and ends in the
top's flip-flops. A partition chain may step from rx_clk to core_clk
flip-flops, because that step is timed in the partition's shift-mode run
and in the flat shift timing at both corners. No chain ends on the first
stage of a synchronizer. The reset synchronizers need an asynchronous
reset, which no ASAP7 scan flip-flop has, so they stay off the chains.
All other flip-flops use a synchronous reset. At the estimated sizes a
partition holds about 7,500 flip-flops and the top about 1,600, so a
chain is about 7,700 flip-flops long and loads in about 39 us (estimates).

``scan_out[i]`` is the output of the last flip-flop of chain i in every
mode, and carries a defined value only in shift. The chain's last
flip-flops may be data registers without a reset (in the top, those of
chains 4 to 7), so after a reset ``scan_out`` need not be known until the
chain has shifted. Outside test mode the chip does not read it, or gates
it with ``test_mode``; the reset checks treat it as data at both levels.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clock
     - Synchronized
     - Reaches
   * - ``core_rst_n``
     - core_clk
     - once on the top, then sent as ``core_rst`` through the same number
       of registers to every partition
     - top core logic, ctl_clk divider, the core side of each lane, and
       each buffer's write side through a reset synchronizer in rx_clk
   * - ``rxN_rst_n``
     - rxN_clk
     - in partition N, into rx_clk and into core_clk
     - lane N receiver and buffer write side, and the lane's core side
   * - ``s_axi_aresetn``
     - ctl_clk
     - on the top
     - AXI slave and global registers

What each reset clears and keeps is given in Diopside-STR interface,
section "Reset of each domain alone".

Crossings and alignment
-----------------------

The only asynchronous crossings are between rx_clk and core_clk inside
each partition. Each goes through the synchronizer wrapper (three
flip-flops) or the reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Method
     - Timing
   * - write pointer
     - rx to core
     - Gray code registered at the source, three-stage synchronizer
     - at most 0.6 ns from source to first stage, ignoring clock latency,
       hold cut, bits within 150 ps of each other at the first stage
   * - entry data
     - rx to core
     - entry multiplexer selected by the read pointer
     - at most 1.5 ns from the entry register to the core capture
       flip-flop
   * - core reset
     - core to rx
     - reset synchronizer
     - single bit, cut at the first stage
   * - rx reset
     - rx to core
     - reset synchronizer
     - single bit, cut at the first stage
   * - write-side reset state
     - rx to core
     - reset synchronizer
     - single bit, cut at the first stage
   * - ``sh_lock``, ``mb_lock`` and receiver events
     - rx to core
     - levels through three-stage synchronizers, each event as one toggle
     - single bit, cut at the first stage

The write pointer counts modulo 2 x ``EB_DEPTH``. For a depth that is not
a power of two it steps through the centred segment of the reflected Gray
code, which keeps a one-bit step at the wrap.

.. list-table:: Write pointer code
   :header-rows: 1

   * - ``EB_DEPTH``
     - Modulus
     - Bits
     - Gray codes used (by index)
   * - 14
     - 28
     - 5
     - 2 to 29
   * - 15
     - 30
     - 5
     - 1 to 30
   * - 16
     - 32
     - 5
     - 0 to 31
   * - 20
     - 40
     - 6
     - 12 to 51
   * - 24
     - 48
     - 6
     - 8 to 55

The pointer never changes before its entry is written, and the core side
captures an entry no sooner than three core cycles after the pointer
change reaches the first synchronizer stage. Entry data within its 1.5 ns
bound is therefore stable at least 1.5 ns before capture. The read
decision (pointer decode, empty compare, entry select) takes one core
cycle.

The top counts a local multiblock of 256 core cycles (32 blocks of 8 ns)
phased by SYSREF, and a release can happen once in each, ``RELEASE_COUNT``
cycles after the boundary. The count runs from the end of a core reset,
so no release point is taken after a core reset until a SYSREF edge has
been seen.

A buffer raises ``lane_ready`` once it holds a multiblock start, and the
entry must still be there when a release decided on ``lane_ready``
arrives. ``lane_ready`` and the release take seven core cycles between
them to the top and back, the pointer synchronizer lags the writer by up
to five core cycles, and the first entry is captured two cycles after
the release arrives. The buffer therefore drops ``lane_ready`` once the
writer is three entries from rewriting the held start, still takes a
release during the next entry, and refuses one from two entries before
the rewrite, so the capture is at least 8 ns clear of it. A multiblock
start that reaches ``rxN_data`` in core cycle p is written at about
p + 14 and can be taken by the release points from p + 24 to
p + 8 x (``EB_DEPTH`` - 3) + 23, within one cycle for the rx_clk phase.
With lane skew up to 100 ns and one rx_clk period of phase, the window
for a fixed release time is::

   window = 8 x (EB_DEPTH - 3) ns - 100 ns - 8 ns

.. list-table:: Release window and buffer cost
   :header-rows: 1

   * - ``EB_DEPTH``
     - Buffer span (ns)
     - Window (ns)
     - Buffer cells
     - Partition cells
     - Partition side (um)
   * - 16
     - 128
     - none
     - 2,600
     - 29,000
     - 89.4
   * - 18
     - 144
     - 12
     - 2,860
     - 29,260
     - 89.8
   * - 19
     - 152
     - 20
     - 2,990
     - 29,390
     - 90.0
   * - 20
     - 160
     - 28
     - 3,120
     - 29,520
     - 90.2
   * - 24
     - 192
     - 60
     - 3,640
     - 30,040
     - 91.0

The buffer cells assume about 130 cells an entry and 520 for the pointers,
synchronizers and control. ``EB_DEPTH`` is 20. It is not set below 19,
although 14 to 24 is accepted, because 18 entries leave only 12 ns of
window and 17 leave 4 ns. ``RELEASE_COUNT`` must place the release point
from 24 core cycles after the latest lane's multiblock start can reach its
``rxN_data`` pin to 8 x (``EB_DEPTH`` - 3) + 23 core cycles after the
earliest can, that is from 132 to 159 core cycles after the earliest
at 20 entries and 108 ns of skew and phase. The latencies from the
``sysref`` pin are in Diopside-STR interface, section "Lane alignment and
release".

A lane that became ready just after a release point would start one
multiblock, 256 cycles, after a lane that was ready just before it. After a
core reset the top therefore releases no lane until SYSREF has phased the
count and every enabled lane is ready, and then releases them together, while each buffer keeps its read
pointer on the newest multiblock start that it holds. Once that common
release has happened, a lane that was reset alone rejoins at the first
release point after it is ready, at the same multiblock phase as the
others. The rules are in Diopside-STR interface, section "Lane alignment
and release".

A core reset reaches the write side through a reset synchronizer, but the
write pointer clears only on an rx_clk edge. The core side of the buffer
therefore stays in reset until it has seen the write side in reset and
then out of it through a synchronizer. The write side is seen in reset
within one rx_clk period and a synchronizer delay, then needs three rx_clk
edges to leave reset, and its release is seen through a synchronizer one
rx_clk edge later. A lane's core side therefore leaves reset up to about
50 ns after ``core_rst`` falls at the partition (five rx_clk periods and
about eight core cycles), and ``cfg_busy`` stays high until then. An rx reset alone holds the core side in the same way.

Port timing
-----------

Core-clock budgets count from the mean clock arrival at the registers. The
lane input counts from the rx clock edge at the pin, because the PHY sends
data and clock together. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs drive 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay, min and max
     - Output delay, max
   * - ``rxN_data``
     - rxN_clk
     - func
     - 0.3 ns, 3.2 ns
     - 
   * - ``carN_valid``, ``carN_sym``, ``carN_i``, ``carN_q``, ``ctl_phase``
     - core_clk
     - func
     - 
     - 0.45 ns
   * - ``sysref``
     - core_clk
     - func
     - 0, 0.55 ns
     - 
   * - ``s_axi_*``, ``irq``
     - ctl_clk
     - func
     - 0, 1.0 ns
     - 1.0 ns
   * - all ports
     - scan_clk
     - shift
     - 0, 1.5 ns
     - 1.5 ns

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

A partition is square at 58% utilization. Its 29,000 cells of 0.16 um2
need 4,640 um2, so its outline is 8,000 um2 and its side 89.4 um (331 rows
of 0.27 um). This rests on the estimated count, and the outline is
fixed from the synthesized count at RTL freeze.

The receiver and the buffer's write side sit in the south-west corner next
to the rx_clk pin. The engine spans the middle above the delay-line and
spectrum pins, the coefficient table and ramp lie to the north, and the
Gardner loop sits in the south-east corner next to the output RAM and
carrier pins.

Block outline
~~~~~~~~~~~~~

The eight partitions stand in one row along the north edge in lane order,
each with a channel of at most 10 um on its west side that feeds its
narrow pins. Beneath each partition its four macros stand in one row in
data-flow order, paired face to face so that each pair shares one fan-out
channel of at most 10 um. A pair is 2 x 8.36 + 10 = 26.7 um wide, and the
busier channel carries the 256 signals of the spectrum and output macros
on 277 M3 and 208 M5 tracks. The macro row is 53.4 um wide and leaves
about 46 um of the 99.4 um lane pitch for the lane input bus, which rises
past its west end, and the carrier bus, which descends past its east end.
Every macro has its top edge on one line under the partitions, whatever
its height, so that the rows of the channel between the macros and the
partitions, where the core_clk trunk nodes fall, run unbroken. The top's
logic fills a band along the south edge. Its middle, between
lanes 3 and 4, holds the AXI slave, register file, alignment and clock
root, and each lane's stages and port buffers lie under that lane. The
register stages of a signal between the top and a partition are at most
about 300 um apart, so each hop fits in one core cycle.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Made up of
     - Size
   * - width
     - 8 x (89.4 um partition + 10 um channel)
     - 795 um
   * - height
     - 89.4 um partition, 10 um channel, 33.6 um macro row, 20 um band
     - 153 um
   * - aspect
     - 
     - 5.2 to 1
   * - area
     - 
     - 0.122 mm2

The 20 um band holds the top's 1,760 um2 of cells well below 58%
utilization and leaves room for the horizontal control bundles of four
lanes on each side of the middle. The outline is an estimate until the
partition outline is measured.

Measured outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit caaf1c6. Later changes to it need a reason
from a report, a review finding or a failing test. The outlines below are
those of the layouts built from that commit, and they replace the
estimates above as the goal for later runs.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - partition ``str_lane``
     - 105.84
     - 105.84
     - 11,202
   * - block ``diopside_str``
     - 920.16
     - 159.84
     - 147,078

The partition holds 40,863 cells after placement instead of the 29,000
estimated, so its side is 105.84 um and the stacked block was 5.8 to 1
instead of 5.2 to 1. The block's height is therefore set by its aspect
rather than by its contents. At 5 to 1 the 920.16 um row gives a height of
183.60 um (85 rows of 2.16 um), an area of 168,941 um2 and an aspect of
5.01. The partition row, its 8.64 um channels and the macro row keep their
sizes, and the south band takes the extra height, 34.56 um instead of
10.80 um.

The four buffer entries of ``EB_DEPTH`` 20 (commit 609590d) raise the
partition's cell area with scan to 6,335 um2 at synthesis, so its side at
58% is 108.00 um (11,664 um2) and the block is 937.44 x 187.92 um
(176,164 um2, 4.99 to 1), inside the limits of 11,800 um2 and
178,000 um2. The band is then 36.72 um high.

Each macro stands in orientation R0 in a slot of its own beneath the
partition, with its pin edge facing an 8.64 um fan-out channel on its
west side, so a slot is 17.28 um wide and the four slots of a lane take
69.12 um. The band holds, from north to south, each lane's RAM clock
driver under the middle of its macros, the lane's stage flip-flops on the
way from the middle of the band to the foot of the lane's channel, and in
the middle the AXI slave, register file, alignment and clock root. The
stages of a lane are placed at equal shares of that way, which puts the
outer stages of lanes 0 and 7 under their neighbouring lanes and keeps
every hop below about 190 um.

Pins
~~~~

Pins on the south edges are on M5 and those on the partition's west edge
are on M4. Both layers have a 0.048 um pitch, and pins are placed on every
second track (0.096 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups
     - Pins
     - Edge (um)
     - Length at 0.096 um (um)
   * - block south
     - 8 lane inputs of 68, 8 carrier outputs of 34, core 4, AXI4-Lite
       122, test 19
     - 961
     - 795
     - 92
   * - partition south
     - lane input 68, ``ovl`` 112, ``dly`` 62, ``spc`` 112, ``out`` 112,
       carrier output 34
     - 500
     - 89.4
     - 48
   * - partition west
     - ``core_clk``, ``core_rst``, ``release``, ``lane_ready``,
       configuration bus 47, ``irq_lane``, ``test_mode``, ``scan_en``,
       scan 16
     - 70
     - 89.4
     - 6.7

A lane's 102 block pins take 9.8 um of its 99.4 um pitch. On the
partition the ``ovl`` and ``dly`` groups (174 pins, 16.7 um) and the
``spc`` and ``out`` groups (224 pins, 21.5 um) each lie above their
26.7 um macro pair.

The block pins run from west to east as lane input 0, carrier output 0,
and so on to carrier output 3, then the core, AXI4-Lite and test groups,
then lane input 4 to carrier output 7. Within the groups the order is:

* lane input N: ``rxN_rst_n``, ``rxN_data[0]`` to ``[32]``, ``rxN_clk``,
  ``rxN_data[33]`` to ``[65]``. The clock sits among its data, away
  from the carrier pins that switch on core_clk.
* carrier output N: ``carN_valid``, ``carN_sym``, ``carN_i[0]`` to
  ``[15]``, ``carN_q[0]`` to ``[15]``.
* core: ``core_clk``, ``core_rst_n``, ``sysref``, ``ctl_phase``.
* AXI4-Lite: in the order of the block port table of Diopside-STR
  interface, bit 0 first.
* test: ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
  ``[7]``, ``scan_out[0]`` to ``[7]``.

The partition's south edge runs from west to east as lane input (in the
order of the block's lane input group), ``ovl``, ``dly``, ``spc``, ``out``
and carrier output (in the order of the block's carrier group). Each RAM
group follows its macro's pins so that each wire turns once in the
channel and no two wires of a group cross. The wire of the southmost
macro pin therefore lies farthest from its macro.

* ``ovl`` and ``spc`` (MY, pins facing east): ``ren``, ``wen``,
  ``waddr`` from the high bit, ``raddr`` from the high bit, ``wdata`` from
  the high bit, ``rdata`` from the high bit.
* ``dly`` and ``out`` (R0, pins facing west): ``rdata[0]`` upward,
  ``wdata[0]`` upward, ``raddr[0]`` upward, ``waddr[0]`` upward, ``wen``,
  ``ren``.

On the west edge ``core_clk`` sits at the middle, so that the
partition's tree starts on its centre line. North of it follow
``core_rst``, ``release``, ``lane_ready``, ``cfg_valid``, ``cfg_write``,
``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``, ``cfg_busy`` and ``irq_lane``,
and south of it ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``,
each bus from bit 0 outward.

Clock insertion
~~~~~~~~~~~~~~~

The core_clk limits (insertion 595 ps, skew 100 ps) apply flat, from the
block pin to all registers and SRAM clock pins. They are split between the
top's tree, which runs from the pin in the middle of the south edge through
the scan clock multiplexer to each partition's west edge (up to about
500 um), and the partition's tree. At the slow corner a clock buffer
stage costs about 50 ps, so the top's path takes the multiplexer and about
six stages and the partition's tree about five stages including its clock
gates. The three skew shares in the table add up to the flat 100 ps.

The shares are set in the terms of the flat measurement: from the block
pin after its driving cell, with the 5% derates and the slew that the top
delivers at each partition pin. At RTL freeze the trunk took 283 ps and
the partition's tree up to 326 ps, and the flat figure was 647 ps, because
derate and the pin slew added about 38 ps that neither part counted. The
trunk's share is therefore 300 ps and the partition's 265 ps, which leaves
30 ps of the 595 ps. The clock report checks each part at both corners.

.. list-table::
   :header-rows: 1

   * - Clock
     - From
     - To
     - Insertion
     - Skew
   * - core_clk
     - block pin
     - each partition's ``core_clk`` pin
     - 300 ps
     - 20 ps across the eight pins
   * - core_clk
     - partition pin
     - partition registers
     - 265 ps
     - 60 ps
   * - core_clk
     - block pin
     - top registers and SRAM clock pins
     - 595 ps
     - within 20 ps of the partitions' register span
   * - ctl_clk
     - block pin
     - ctl_clk registers
     - 714 ps
     - 
   * - rx_clk
     - partition pin
     - rx_clk registers, test multiplexer included
     - 350 ps
     - 80 ps
   * - rx_clk
     - partition pin
     - ``rx_data`` capture flip-flops
     - 250 ps
     - 

The partition's tree starts at the pin in the middle of its west edge and
splits at once into two trees, one for the registers and one for the
clock gates. Each gate drives its flip-flops directly, sized for their
count, so a gated flip-flop arrives one gate delay after the gate, and
the gates' own tree is shallower than the registers' by about that
delay. With the gates on the leaves of the register tree, gated
flip-flops arrived about 85 ps late, and balancing them delayed every
other register by 110 ps.

The top's tree is built in four parts. A trunk carries core_clk from the
multiplexer to the partition pins as a balanced binary tree along the
partitions' south edge, with a repeater on each span over 130 um and a
buffer beside each pin in the channel west of the partition. Each lane's
four SRAMs hang on a driver of their own in the band beneath them, fed
from the trunk node ahead of the lane's pin buffer through a delay line
that brings their mean arrival to the mean of the lane's registers.
The top's registers and clock gates get the tree builder's register tree,
which is delayed as a whole until its mean arrival meets the mean of the
partitions' registers. The ctl_clk divider flop and the multiplexer's
bypass are fed from the input of that register tree, a tree's delay ahead
of its leaves, which allows for the divider's clock-to-output delay and
the gate after it within the 119 ps by which the ctl_clk limit exceeds
the core_clk limit. Clock nets run on M6 and M7. The lane input is timed from the rx clock at the block
pin, so the insertion to its capture flip-flops counts against the 0.3 ns
hold. At the full 350 ps it would fail hold by about 50 ps at the slow
corner, so these flip-flops are kept within 250 ps and delay cells close
any remainder out of the 4.5 ns of setup slack.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static drop of a partition's rails adds to that of the top's grid
feeding it, so the 2.5% of the requirements is divided between the
levels. The macro powers are those of the macro table, 5.5 mW for each
lane's four macros and 44 mW in all. The logic power of both levels comes
from the workload run's activity.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of supply
     - Grid
     - Carries
   * - ``str_lane``
     - 1.5%
     - M1 and M2 rails, M5 straps with the supply pins
     - the partition's logic
   * - ``diopside_str``
     - 1.0%
     - M6 and M7 straps over the whole block, M5 straps over the macros
     - the top's logic, the 32 macros and all eight partitions

Layers and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Routing
     - SLVT cells
   * - ``str_lane``
     - M1 to M5
     - at most 32% (about 9,300 at the estimated size)
   * - ``diopside_str``
     - M1 to M7, over the partitions M6 and M7 only
     - at most 32% (about 3,500 at the estimated size)
