Diopside-STR specification
==========================

Lane receiver
-------------

The receiver takes one 66-bit block per rx_clk cycle. Bits 65:64 are the
sync header. A header of 2'b10 carries a sync bit of 1 and 2'b01 a sync
bit of 0. 2'b00 and 2'b11 are invalid.

Block lock
   ``sh_lock`` rises after 64 consecutive valid headers. While locked, the
   receiver counts invalid headers in windows of 64 blocks and drops lock
   when a window reaches 16. Each invalid header while locked is a
   sync-header error event.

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
   Once ``sh_lock`` is high, the receiver searches the sync bits for the
   end-of-multiblock pattern. ``mb_lock`` rises when the pattern is seen
   twice 32 blocks apart, and the block after the second one starts a
   multiblock. While locked, a missing pattern where one is due drops
   ``mb_lock`` (a multiblock-lock-lost event) and the search starts again.
   Losing ``sh_lock`` also drops ``mb_lock``.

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
   shifted left by four (``car_i = {y_i, 4'b0000}``). ``car_sym`` is high
   on even output sample numbers.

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
   97 samples (slip -1) after block b+2. It is due, and its
   -8192 p is applied to tau, at the update after block b+2, so that tau
   for block b+3 carries it. A slip is pending from its decision to that
   update, and a new slip may be decided at the update that applies the
   old one. With ``loop_enable`` at 0, tau is ``TAU_INIT`` for every
   block, integ is 0 and nothing is pending. tau after the update after
   block b is used by block b+1. Block 0 uses ``TAU_INIT``, and integ
   starts at 0. The lane's core-side reset returns this state.

   Each slip taken is an event and counts in ``SLIP_COUNT``.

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
