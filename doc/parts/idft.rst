IDFT engine
===========

Each lane has one IDFT engine (``idft_engine``) in core_clk. It takes the
samples of its two streams as the front end delivers them, keeps every user in
the input buffer until the user's first pass, computes the inverse DFT of the
user's size in two to six passes over a work memory, and writes the result in
natural time order, four samples per beat. The arithmetic is defined by
``model/idft.py``, and the engine output equals ``model.idft.transform`` bit
for bit.

Index maps
----------

A size ``M = 2^a 3^b 5^c`` (``a`` at least 2, ``b`` at least 1) is split into
the coprime factors ``N1 = 2^a``, ``N2 = 3^b`` and ``N3 = 5^c``. Input sample
``k`` (subcarrier order within the user) is placed at the factor indices
``k mod N1``, ``k mod N2`` and ``k mod N3``, and output sample ``n`` (time
order) is read from the factor indices ``k_f = n v_f mod N_f``, where ``v_f`` is
the inverse of ``M / N_f`` modulo ``N_f``. With these two maps the transform is
a three-dimensional DFT and needs no twiddles between factors.

Each factor is computed by decimation-in-time passes. The factor of two runs
first with radix 4, then further radix-4 passes and, when ``a`` is odd, one
radix-2 pass. Radix-3 passes follow, then radix-5 passes. Within a factor the
input index is digit-reversed against the order of its passes and the output
index comes out in natural order. Pass ``s`` of a factor with radix ``r``
multiplies its input digit ``j`` by the twiddle ``W_T^(j d T / N_s)``, where
``d`` is the value of the factor's earlier output digits, ``N_s`` is the
product of the factor's first ``s`` radices and ``T`` is the table length of
the factor (256, 243 or 25). The exponent is always below ``T``, so no modulo
is needed. The first pass of every factor has no twiddles.

Memory layout
-------------

The first output digit of the factor of two (the digit of the first radix-4
pass) selects the bank, so every sample of a user lives in one of four banks
at an address formed by all its other digits. The address is the factor-two
part plus ``N1 / 4`` times the factor-three and factor-five part, so all four
samples of a memory word share every digit except the bank digit. Every pass
reads and writes whole words. A pass of radix ``r`` reads ``r`` words that
differ in its own digit, which gives four butterflies (one per bank), and
writes the four results of output digit ``q`` back to the word it read as
input digit ``q``. Reads and writes are therefore free of bank conflicts for
every radix, and the passes work in place.

The output digit of the first pass equals ``k_1 mod 4``, which is a bijection
of ``n mod 4``. The four samples of an output beat therefore sit in four
different banks, each at its own address, and the read-out needs no reorder
buffer.

.. list-table:: Memories of one engine
   :header-rows: 1

   * - Memory
     - Organisation
     - EBR
     - Use
   * - Input buffer
     - 4 banks of 1,536 words of 32 bits
     - 12
     - one region of ``M / 4`` words per user, written one sample per cycle
   * - Work group 0 and 1
     - 4 banks of 512 words of 36 bits each
     - 4 + 4
     - one user each, from its first pass to the end of its read-out
   * - User queue
     - 64 entries, distributed RAM
     - 0
     - closed users in order of close
   * - Twiddle tables
     - logic
     - 0
     - W256 first quadrant (64 entries), W243 first half (122), W25 (25)

The engine uses 20 EBR. The input buffer is one circular buffer of 1,536 words
(6,144 samples) shared by both streams, and region bases and sample addresses
wrap at 1,536. A region is reserved in full when its user opens, because the
digit-reversed placement writes it out of order, and regions are returned in
order of open. The region of the oldest user is returned word by word while
its first pass reads it, and a region that is freed out of order (a younger
user that closed first) is returned when the regions before it have gone. The
check for a freed region at the tail is registered, so at most one region goes
back every second cycle. ``open_ready`` is held low while the new user's region
does not fit or 64 regions are outstanding.

The buffer size follows from the throughput model (``runs/latency``), whose
two constructed sequences need 4,788 samples (1,197 words) when regions go back
in open order. A buffer of 1,024 words held ``open_ready`` low on the first of
them, which would make the front end drop a user. Both sequences run in the
development bench at the pace of the input link (``make idft-dev-sim``, cases
``held`` and ``late``, eight symbols each). The 1,536-word buffer leaves
339 words of margin over the worst case found.

.. list-table:: Input buffer peak occupancy, development bench
   :header-rows: 1

   * - Case
     - Sequence on the lane's two streams
     - Peak words
     - Opens held
   * - held
     - 12 + 864 + 324 on one stream and 1,200 on the other, alternating with
       1,200 on both
     - 1,197
     - 0
   * - late
     - 48 + 1,152 on both, alternating with 648 + 540 (from subcarrier 12) and 1,152 + 48
     - 747
     - 0
   * - worstlink
     - 48 + 1,152 on both, every symbol
     - 600
     - 0
   * - worst
     - 1,152 + 48 on both
     - 965
     - 0
   * - random
     - random legal mixes, 12 symbols
     - 936
     - 0

Passes and scaling
------------------

The input is extended to 18 bits by multiplying it by 4, so unit RMS is
32,768. After each pass the butterfly outputs are divided by ``2^s`` with
rounding half up and saturated to 18 bits. The cumulative shift after a pass is
the smallest integer ``C`` with ``4^C`` at least the product of the radices so
far, capped at ``S(M) = floor(log2(M)/2 + 1/2)``, and the last pass takes what
remains of ``S(M)``. The RMS level between passes is therefore between 0.5 and
1 times the input level, and the output is ``K(M) = sqrt(M) / 2^S(M)`` times
the unitary inverse DFT. The first pass always has radix 4 and shift 1.

.. list-table:: Passes per size
   :header-rows: 1

   * - Size
     - Radices in order
     - Shifts
     - S(M)
     - K(M)
     - Pass cycles
     - First beat
     - Last beat
   * - 12
     - 4, 3
     - 1, 1
     - 2
     - 0.866
     - 6
     - 48
     - 50
   * - 24
     - 4, 2, 3
     - 1, 1, 0
     - 2
     - 1.225
     - 18
     - 77
     - 82
   * - 36
     - 4, 3, 3
     - 1, 1, 1
     - 3
     - 0.750
     - 27
     - 88
     - 96
   * - 48
     - 4, 4, 3
     - 1, 1, 1
     - 3
     - 0.866
     - 36
     - 99
     - 110
   * - 60
     - 4, 3, 5
     - 1, 1, 1
     - 3
     - 0.968
     - 45
     - 110
     - 124
   * - 72
     - 4, 2, 3, 3
     - 1, 1, 1, 0
     - 3
     - 1.061
     - 72
     - 150
     - 167
   * - 96
     - 4, 4, 2, 3
     - 1, 1, 1, 0
     - 3
     - 1.225
     - 96
     - 176
     - 199
   * - 108
     - 4, 3, 3, 3
     - 1, 1, 1, 0
     - 3
     - 1.299
     - 108
     - 188
     - 214
   * - 120
     - 4, 2, 3, 5
     - 1, 1, 1, 0
     - 3
     - 1.369
     - 120
     - 202
     - 231
   * - 144
     - 4, 4, 3, 3
     - 1, 1, 1, 1
     - 4
     - 0.750
     - 144
     - 226
     - 261
   * - 180
     - 4, 3, 3, 5
     - 1, 1, 1, 1
     - 4
     - 0.839
     - 180
     - 264
     - 308
   * - 192
     - 4, 4, 4, 3
     - 1, 1, 1, 1
     - 4
     - 0.866
     - 192
     - 276
     - 323
   * - 216
     - 4, 2, 3, 3, 3
     - 1, 1, 1, 1, 0
     - 4
     - 0.919
     - 270
     - 367
     - 420
   * - 240
     - 4, 4, 3, 5
     - 1, 1, 1, 1
     - 4
     - 0.968
     - 240
     - 326
     - 385
   * - 288
     - 4, 4, 2, 3, 3
     - 1, 1, 1, 1, 0
     - 4
     - 1.061
     - 360
     - 459
     - 530
   * - 300
     - 4, 3, 5, 5
     - 1, 1, 1, 1
     - 4
     - 1.083
     - 300
     - 388
     - 462
   * - 324
     - 4, 3, 3, 3, 3
     - 1, 1, 1, 1, 0
     - 4
     - 1.125
     - 405
     - 504
     - 584
   * - 360
     - 4, 2, 3, 3, 5
     - 1, 1, 1, 1, 0
     - 4
     - 1.186
     - 450
     - 551
     - 640
   * - 384
     - 4, 4, 4, 2, 3
     - 1, 1, 1, 1, 0
     - 4
     - 1.225
     - 480
     - 581
     - 676
   * - 432
     - 4, 4, 3, 3, 3
     - 1, 1, 1, 1, 0
     - 4
     - 1.299
     - 540
     - 641
     - 748
   * - 480
     - 4, 4, 2, 3, 5
     - 1, 1, 1, 1, 0
     - 4
     - 1.369
     - 600
     - 703
     - 822
   * - 540
     - 4, 3, 3, 3, 5
     - 1, 1, 1, 1, 1
     - 5
     - 0.726
     - 675
     - 778
     - 912
   * - 576
     - 4, 4, 4, 3, 3
     - 1, 1, 1, 1, 1
     - 5
     - 0.750
     - 720
     - 823
     - 966
   * - 600
     - 4, 2, 3, 5, 5
     - 1, 1, 1, 1, 1
     - 5
     - 0.765
     - 750
     - 855
     - 1004
   * - 648
     - 4, 2, 3, 3, 3, 3
     - 1, 1, 1, 1, 0, 1
     - 5
     - 0.795
     - 972
     - 1088
     - 1249
   * - 720
     - 4, 4, 3, 3, 5
     - 1, 1, 1, 1, 1
     - 5
     - 0.839
     - 900
     - 1005
     - 1184
   * - 768
     - 4, 4, 4, 4, 3
     - 1, 1, 1, 1, 1
     - 5
     - 0.866
     - 960
     - 1065
     - 1256
   * - 864
     - 4, 4, 2, 3, 3, 3
     - 1, 1, 1, 1, 1, 0
     - 5
     - 0.919
     - 1296
     - 1414
     - 1629
   * - 900
     - 4, 3, 3, 5, 5
     - 1, 1, 1, 1, 1
     - 5
     - 0.938
     - 1125
     - 1232
     - 1456
   * - 960
     - 4, 4, 4, 3, 5
     - 1, 1, 1, 1, 1
     - 5
     - 0.968
     - 1200
     - 1307
     - 1546
   * - 972
     - 4, 3, 3, 3, 3, 3
     - 1, 1, 1, 1, 1, 0
     - 5
     - 0.974
     - 1458
     - 1576
     - 1818
   * - 1080
     - 4, 2, 3, 3, 3, 5
     - 1, 1, 1, 1, 0, 1
     - 5
     - 1.027
     - 1620
     - 1740
     - 2009
   * - 1152
     - 4, 4, 4, 2, 3, 3
     - 1, 1, 1, 1, 1, 0
     - 5
     - 1.061
     - 1728
     - 1848
     - 2135
   * - 1200
     - 4, 4, 3, 5, 5
     - 1, 1, 1, 1, 1
     - 5
     - 1.083
     - 1500
     - 1609
     - 1908

Pass cycles is the plan's measure, passes times ``M / 4``. First beat and last
beat are measured on the development bench for a user alone in the engine, in
core_clk cycles from the cycle its close is accepted to its first and last
output beat.

Arithmetic
----------

Samples are 18-bit two's complement I and Q. All steps below are exact integer
operations unless a rounding is named.

1. Twiddle multiply. The twiddle ``w`` has 18 bits with 16 fractional bits
   (``round(65536 cos)``, ``round(65536 sin)``, so ``W^0`` is exactly 65,536).
   The product is ``(x_r w_r - x_i w_i + 2^15) >> 16`` and
   ``(x_r w_i + x_i w_r + 2^15) >> 16``, saturated to 18 bits. A pass without
   twiddles multiplies by ``W^0``, which leaves the sample unchanged.
2. Butterfly. Radix 2 and 4 use additions only. Radix 3 and 5 work at a scale
   of ``2^G`` with ``G = 4``, and multiply by a constant as a sum of shifted
   copies of the operand, ``sign * ((v << G) >> e)`` for each canonical signed
   digit ``sign * 2^-e`` of the constant, where ``>>`` floors. Each term is
   truncated on its own, so no wide adder is needed.
3. Output. Every butterfly output (radix 2 and 4 first shifted up by ``G``) is
   ``(y + 2^(G+s-1)) >> (G+s)``, saturated to 18 bits.

The inverse DFT sign is used throughout (``W_r = e^(+j 2 pi / r)``). The
radix-3 butterfly is ``y0 = x0 + s``, ``y1,2 = x0 - s/2 +- j c3 (x1 - x2)``
with ``s = x1 + x2``. The radix-5 butterfly uses ``s1 = x1 + x4``,
``s2 = x1 - x4``, ``s3 = x2 + x3``, ``s4 = x3 - x2``, ``t1 = s1 + s3``,
``t2 = s1 - s3``, ``A = x0 - t1/4``, ``K = k1 t2``,
``m3 = sa (s2 + s4)``, ``B1 = m3 - sapb s4``, ``B2 = m3 - samb s2``, and
``y0 = x0 + t1``, ``y1,4 = A + K +- j B1``, ``y2,3 = A - K +- j B2``.

.. list-table:: Butterfly constants, 15 fractional bits
   :header-rows: 1

   * - Name
     - Value
     - Canonical signed digits
   * - c3
     - sin(2 pi / 3) = 0.8660254
     - 1 - 2^-3 - 2^-7 - 2^-10 - 2^-12 + 2^-14
   * - k1
     - sqrt(5) / 4 = 0.5590170
     - 2^-1 + 2^-4 - 2^-8 + 2^-11 - 2^-14
   * - sa
     - sin(2 pi / 5) = 0.9510565
     - 1 - 2^-4 + 2^-6 - 2^-9 - 2^-13
   * - sapb
     - sin(2 pi / 5) + sin(4 pi / 5) = 1.5388418
     - 2 - 2^-1 + 2^-5 + 2^-7 - 2^-12 + 2^-15
   * - samb
     - sin(2 pi / 5) - sin(4 pi / 5) = 0.3632713
     - 2^-1 - 2^-3 - 2^-6 + 2^-8

Against ``numpy.fft.ifft`` scaled by ``4 M / 2^S(M)``, the model's largest
error over unit-RMS noise and DFT-spread QPSK inputs of every size is 14.4 LSB
of the 18-bit output and the largest RMS error is 2.1 LSB. ``make
model-test`` checks the bounds 24 LSB and 3 LSB, for inputs that do not
saturate.

Twiddle tables
--------------

The factor of two reads W256, the factor of three W243 and the factor of five
W25. W256 stores its first quadrant and rotates it by the two top exponent
bits. W243 stores its first half (exponents 0 to 121) and returns the conjugate
of ``W243^(243-e)`` above it. The model builds W256 from its first octant and
W243 from its first half, so the symmetries hold exactly, and the RTL stores
the model's values. In a pass of the factor of two the four banks need four
different twiddles, so lanes 1 to 3 have their own W256 read port. In passes of
the other factors all four banks share one twiddle.

The tables are packed constants. The exponent register in front of them has a
reset, which keeps synthesis from merging it into the table as a read register
and so putting the exponent logic and the table in one cycle. A radix-3 pass
reads W243 on rows 1 and 2 only, and the folded exponents of both rows are
computed in the cycle before row 1. W243 is the deepest table, so its output
has a register of its own and the choice between tables is made in the next
stage, together with the quadrant rotation.

Datapath
--------

A pass reads one word per cycle. The twiddle stage multiplies the four samples
with four complex multipliers of four MULT18X18D each. The twiddled words of a
group shift through a chain of four words, so that row ``j`` of a radix-``r``
group sits at position ``r - 1 - j``, and the whole group is copied into the
butterfly register when its last row arrives. The butterflies then run bank by
bank: radix 4 one bank per cycle, radix 2 and 3 two banks per cycle (the
radix-4 unit also runs two radix-2 butterflies, and there are two radix-3
units). The bank is selected in two levels (bank 0 or 2 and bank 1 or 3, then
one of the two), and radix 2 and 3 take banks 0 and 1, then 2 and 3, from the
first level. The radix-5 unit reads a registered copy of the selected bank on
steps 1 to 4 of its five-step group, so its first adder level has no select in
front of it.

A unit that is idle outputs zero, and the outputs of all units are merged by
OR. Each unit adds the rounding offset ``2^(G+s-1)`` of the output stage
itself: the radix-3 and radix-5 units add ``s`` to ``x0`` and set bit 3 of
their guard-scaled ``x0`` terms when ``s`` is 0, and the radix-4 unit adds
``s`` to ``x0`` (and to ``x1`` in radix-2 mode) and sets bit 3 of every output
when ``s`` is 0. Every output carries ``x0`` with weight one, so the result is
the arithmetic above, and the output stage only shifts by ``G + s`` and
saturates. The results are gathered per group and written back one word per
cycle. The first pass reads the input buffer, does its radix-4 butterfly
across the four banks of a word, and writes the word to its work group six
cycles after reading it through a delay line that bypasses the twiddle stage.

.. list-table:: Pass latency, row read to row write, core_clk cycles
   :header-rows: 1

   * - Pass
     - Latency
   * - first pass
     - 6
   * - radix 2
     - 16
   * - radix 3
     - 18
   * - radix 4
     - 20
   * - radix 5
     - 22

A pass occupies the read port for ``M / 4`` cycles plus 6 cycles of decision
and set-up.

Scheduler
---------

Users are admitted from the queue in order of close, each into the work group
that was freed longest ago, so the two groups alternate and read-out order is
admission order. The oldest user has the read port whenever its previous pass
has drained. The younger user runs a pass only while the oldest waits, and
only if that pass would end at most 24 cycles after the oldest becomes ready,
except that the younger user's first pass is always let in because it returns
input buffer space. The first pass of a big younger user therefore delays the
oldest once, by up to ``M / 4 + 6`` cycles.

Passes of different users and radices can follow each other on the read port.
Because their latencies differ, a pass starts only when its first write comes
after the last write of the pass before it, which costs at most 16 cycles at a
change from a radix-5 pass to a first pass and nothing when the radix does not
fall. A user's next pass starts only after all writes of its previous pass.

When a user's last pass has drained, its group is read out in natural order,
four samples per beat, with ``result_first`` and ``result_last`` and the tag
given at close. Each bank's address comes from three accumulators per lane
(``n v_f mod N_f``) that advance by ``4 v_f`` per beat.

For the worst legal mix (two streams of 1,152 + 48), the development bench
measured 4,082 cycles from the first close of a symbol to the last output beat
of that symbol, of the 4,320 cycles of a symbol, with the oldest 1,152 user's
first beat 2,141 cycles after its close. ``make idft-dev-sim`` fails if this
figure exceeds 4,082 cycles.

Port behaviour
--------------

.. list-table:: Engine handshakes
   :header-rows: 1

   * - Signal
     - Rule
   * - ``open_ready``
     - low in reset and in the first cycle after it, while the user's region
       does not fit in the input buffer, while 64 regions are outstanding, or
       while four users of ``open_stream`` are open and not yet closed
   * - ``sample_ready``
     - low in reset and in the first cycle after it, and while ``open_valid``
       is high for the same stream (the sample then belongs to the new user)
   * - ``close_ready``
     - low in reset and in the first cycle after it, and while the user queue
       is full
   * - ``result_valid``
     - one beat per cycle for ``M / 4`` cycles per user, never stalled

Samples of a stream go to the user of that stream opened last. A close applies
to the oldest open user of its stream. A user closed with ``close_keep`` low is
dropped from the queue and its region is returned without a transform. A
sample or a close with no open user on its stream is accepted and ignored. ``open_size`` must be a
legal size divided by 12; any other value is computed as size 12. A reset
clears the queue, the regions and every user in progress.

Resources and timing
--------------------

See ``runs/idft_ooc/README.md`` for the synthesis and place-and-route figures
of one engine alone.

Known issues
------------

* One engine takes about 16,200 TRELLIS_COMB after placement, against a target
  of 10,000. The butterfly units, the twiddle adders and the rounders hold
  about 5,000 of them, the twiddle tables about 1,000, and the engine outside
  the pass (allocation, placement, queue, scheduler, read-out) about 4,000.
  ``runs/idft_ooc/README.md`` gives the breakdown and the changes that were
  weighed and not made.
* The engine uses 20 EBR, four more than the plan's 16, because the input
  buffer holds 1,536 words.
* The worst legal mix takes 4,082 of 4,320 cycles per symbol, above the plan's
  3,528 cycles plus latency, because of the pass latencies, the set-up cycles
  and the younger first pass that delays the oldest user.
