Lane
====

A lane serves the two streams ``2k`` and ``2k+1`` in core_clk. Its front end
reads the lane records from the input FIFO and drives the IDFT engine. The
engine writes each kept user's result into the symbol buffer, and the
estimator taps the same result stream, so the sums of a user are complete
when its last beat has been written. The divider turns the sums into the
report and the demapper factors, and the demapper reads the user back from
the symbol buffer, computes its LLRs and writes the packet into the output
FIFO. Users leave in the order of their end markers. The model of the whole
lane is ``run_lane(records, lane_index)`` in ``model/lane.py``, and the
arithmetic is in ``model/backend.py``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``clk``, ``rst_n``
     - 1
     - in
     - core_clk and its reset
   * - ``lane_index``
     - 2
     - in
     - constant lane number ``k``, which sets the stream field of the packet header
   * - ``record_valid``, ``record_data``, ``record_ready``, ``record_open``
     - 1, 36, 1, 1
     - in, in, out, in
     - read side of the input FIFO, first-word-fall-through
   * - ``packet_valid``, ``packet_data``, ``packet_ready``, ``packet_open``
     - 1, 50, 1, 1
     - out, out, in, in
     - write side of the output FIFO, ``{first, last, word}``
   * - ``event_flagged_user``
     - 1
     - out
     - pulse for every packet header written with status corrupt or lost
   * - ``event_overflow``
     - 1
     - out
     - pulse for every user dropped for lack of engine or symbol buffer room

Front end
---------

The symbol start record clears the user lists, and the user entries that
follow fill them. A count above 16 is taken as 16, and a clip level of 0 as 1.
Samples of a stream belong to its listed users in index order, each user
taking exactly its size, and samples beyond the last listed user are
discarded. Before the first sample of a user the front end shows
``open_valid`` for exactly one cycle. If ``open_ready`` is low in that cycle
the user is dropped, its samples are discarded and ``event_overflow`` pulses.
The engine's ``open_ready`` must therefore be a level that says whether a new
user can be taken. A sample waits in a one-word register while
``sample_ready`` is low, and the front end waits for that register to empty
before an open or a close, so the engine sees opens, samples and closes of a
stream in record order.

An end marker releases its user. The user is kept when the verdict is good,
all its samples have arrived and the engine took it. A kept user is closed
with ``close_keep`` high if the symbol buffer has room for it, and otherwise
with ``close_keep`` low, status lost and an overflow pulse. Every other
released user that the engine opened is closed with ``close_keep`` low.
``close_stream`` closes the oldest open user of that stream, because the next
user of a stream usually opens before the end marker of the previous one
arrives. The status of a released user is good, corrupt for verdict 1, and
lost otherwise.

Each released user takes one slot of the 64-entry release queue, and the slot
number is the user's tag (``close_tag``). After the last listed user of both
streams has been released, a symbol-end slot follows. A symbol with no users
gets its symbol-end slot at once. An abort record, a new symbol start, or the
input FIFO read side closing (``record_open`` low with no record left)
releases every listed user of the symbol in progress that has no end marker,
stream ``2k`` first and in index order, with status lost, and then writes the
symbol-end slot. An open takes two cycles and a release three or four. Beyond
that the front end stalls the input FIFO only while the queue is full or the
engine holds ``close_ready`` or ``sample_ready`` low, so user lists and end
markers are never lost.

Symbol buffer
-------------

The symbol buffer holds 6,144 samples as 1,536 beats of four 36-bit samples
(12 DP16KD). It is a ring in
end-marker order. A kept user reserves ``M/4`` beats at its close, which is
always possible to place because every size is a multiple of four, and
returns them when the demapper has read it. The estimator writes each result
beat at the user's base plus the beat count kept in the user's slot, so beats
of two users that interleave land in their own places.

The latency model (``tools/latency_model.py``, 49 sequences of six symbols,
divider latency 42 cycles) found a peak of 3,864 reserved samples, which
leaves 2,280 samples of margin. Two full symbols of one lane are 4,800
samples.

Estimator
---------

Every beat is sliced on magnitudes with the unit amplitude ``A`` of the
user's size and modulation. The decision has the sign of the sample (zero
counts as positive) and the level
``m = min(2 floor(|y| / 2A) + 1, m_max)``, with ``m_max`` 1, 3 and 7 for
QPSK, 16QAM and 64QAM. A magnitude on a threshold goes to the outer level.
The amplitude is the constellation step of the engine output,

``A = round(2^(15 - S(M)) sqrt(M / n))``, with ``n`` = 2, 10 and 42,

which is ``32,768 K(M)`` over the RMS of the unnormalized constellation. It
ranges from 16,826 to 31,727 for QPSK, 7,525 to 14,189 for 16QAM and 3,672
to 6,924 for 64QAM. It is read from the table block RAM by the tag's
modulation and size, one cycle after the tag, and the slicer uses it one
stage later. Every threshold in use is below 2^16 (``2A`` of 16QAM is at most
28,378 and ``6A`` of 64QAM at most 41,544), so the slicer compares are 16
bits wide.

The estimator does not form the error of each component. It sums the squares
of the samples instead, and the divider recovers the error sum exactly as

``E = sum of (|y| - m A)^2 = Y - A (2 R - A D)``,

which saves an error subtractor and its threshold multiplexer on each of the
eight components.

.. list-table:: Sums per user (``y`` over I and Q of every sample)
   :header-rows: 1

   * - Sum
     - Definition
     - Width
   * - ``Y``
     - sum of ``y^2``
     - 46 bits unsigned
   * - ``R``
     - sum of ``|y| m``, which is ``Re(y d*) / A``
     - 32 bits unsigned
   * - ``D``
     - sum of ``m^2``, which is ``|d|^2 / A^2``
     - 17 bits unsigned

The eight squares of a beat take the estimator's 8 MULT18X18D. Each
correlation term ``|y| m`` is one adder, ``0``, ``2|y|``, ``4|y|`` or
``8|y|`` plus ``|y|``, or minus ``|y|`` on the top level.

The running sums are held in two slots, so the result beats of at most two
users may interleave. A user takes a free slot with its first beat and frees
it with its last, and its finished sums are written to a 64-entry table by
tag in distributed RAM, where the divider reads them. The engine reads out
one work group at a time, and the stand-in interleaves the two oldest users.
The testbench fails a run in which a third user starts while two are open.

Divider
-------

The divider works in base-2 logarithms with 12 fraction bits, to avoid an
iterative divide. For an integer ``x > 0`` with leading one at bit ``e``,
``L(x) = 4096 e + TL[f]``, where ``f`` is the eight bits below the leading
one (zero-filled when ``e < 8``) and
``TL[f] = round(4096 log2(1 + (2f + 1)/512))``. The antilogarithm with ``r``
fraction bits is ``X(v, r) = floor(TX[v[11:4]] 2^(floor(v/4096) + r - 16))``
with ``TX[f] = round(65536 2^((2f + 1)/512))``, 17 bits. Both tables have 256
entries. All shifts of negative values are arithmetic, rounding toward minus
infinity.

The bias is ``b = R / (A D)``, and the error power corrected for the bias is
``N = E - (b - 1)^2 A^2 D = E - (R - A D)^2 / D``. The correction term is
small next to ``E`` at high SINR, so ``E`` keeps its precision at 25 dB. The
steps, in order:

#. ``P = A D`` (33 bits) and ``S = max(R, 1)``, ``delta = S - P``.
#. ``E = Y - A (2R - P)``, with ``2R - P`` (34 bits signed) split at bit 17
   into two products. The result is exact in 46 bits.
#. ``s = max(bitlength(E) - 18, 0)``, ``Em = E >> s`` (18 bits).
#. ``Cm = min(X(2 L(|delta|) - L(D) - 4096 s, 0), 2^18)``, or 0 when
   ``delta`` is 0.
#. ``Nm = max(Em - Cm, 1)`` and ``LN = L(Nm) + 4096 s``.
#. ``LSINR = 2 L(S) - L(D) - LN`` and ``Lb = L(S) - L(P)``.
#. The raw SINR is ``q_raw = floor(((LSINR >> 2) 12330 + 2^19) / 2^20)`` and
   the bias is ``q_b = floor(((Lb >> 2) 24660 + 2^19) / 2^20)``, both in
   quarter-dB steps. The constants are ``40 log10(2)`` and ``80 log10(2)``
   with 10 fraction bits.
#. The corrected SINR is ``q = q_raw + T[mod][class][clamp(q_raw + 24, 0, 127)]``.
#. ``qs = clamp(q, -160, 200)`` and ``LG = floor((21770 qs + 32) / 64) - Ln``,
   with ``Ln`` = 4096, 13607 and 22087 (``log2 n`` with 12 fraction bits).
#. ``G = min(X(LG, 8), 2^24 - 1)`` and ``Lc = LG + L(D) - L(S)``.

The divider forms two reciprocals. ``1/(bA) = D / R``, taken as
``2^(L(D) - L(S))``, removes the bias and the constellation step from a
sample. ``G = 10^(q/40) / n`` is the reciprocal of the noise variance in
constellation units and scales the LLRs. The demapper gets their product as
the factor ``c = G / (bA)``, a 17-bit mantissa ``TX[Lc[11:4]]`` and a shift
``f = floor(Lc / 4096) - 8`` (8 bits signed), and ``G`` itself (24 bits, 8
fraction bits) for the region limits. ``qs`` is clamped so that ``G`` stays
below 2^24.

The sequence takes 33 cycles on one MULT18X18D, which also forms ``P`` and
the two products of ``E``. The two antilogarithms share one right shift of
the table mantissa. The divider reads ``A`` through the table port it uses
for the correction offsets, addressed by the head of the release queue while
the divider is idle. The head is stable for at least two cycles before a
start, so the amplitude is in the port's output register at step 0.

The divider starts when its user reaches the head of the release queue and
its last beat has been accumulated. It does not overlap the demapping of the
user before it, so each kept user costs ``M + 55`` cycles of demapper time.
QPSK and 64QAM users whose ``M / 12`` is odd end with a word that is half
full, and completing it costs 3 (64QAM) or 4 (QPSK) cycles more. A flagged
user costs 6 cycles and a symbol end 3. Sixteen users of 12 on each stream
take about 2,200 cycles (24 us) of the 4,320 cycles of a symbol.

SINR correction
---------------

Decision errors distort the raw SINR at low SINR. In the model's statistics
they make it read high. QPSK at a true 0 dB reads about 3.3 dB, and 64QAM
reads between 14.5 and 18 dB for any true SINR from 0 to 15 dB. The
correction is a table of offsets per modulation and size class, indexed by
the raw value. The classes are ``M`` up to 60, up to 192, up to 480 and
above, because the distortion depends on the size. Raw values below -6 dB use
the first entry and above 25.75 dB the last, which is 0.

``tools/gen_correction.py statistics`` derives the table from the model's own
estimator and engine model. It draws users with ``model/stimulus.py`` at true
SINR from -4 to 36 dB in 0.5 dB steps, on seeds 0 to 971 (one per modulation,
class and SINR), with 640, 240, 96 and 32 users per size for the four classes
(sizes 48 and 60, 96 to 192, 240 to 480, 600 to 1,200). The first table
inverts the curve of the mean raw SINR. Four refinements then shift each
entry by the mean error found at the true SINR that the entry maps to, which
removes most of the error left by the scatter of single users around the
curve. The generator writes ``model/correction.py``, with the measured curves,
and ``tools/gen_correction.py rtl`` writes ``rtl/lane/lane_tables.sv`` from the
model. ``make lane-correction`` runs both (about 7 minutes on two cores), and
``make lane-tables-check`` fails when the committed table package differs
from what the generator writes.

Demapper
--------

A sample component ``y`` is scaled to ``u = clamp(round(y c_m 2^f), -(2^24 - 1), 2^24 - 1)``,
where rounding adds one half before the shift. ``u`` is ``G z``, with ``z``
the sample in constellation units, so ``u`` and ``G`` share 8 fraction bits.
With ``a = |u|``, the max-log LLRs of one component are:

.. list-table:: LLR of one component, in units of 2^-8, positive for bit 0
   :header-rows: 1

   * - Modulation
     - Bit
     - Value
   * - QPSK
     - sign
     - ``4u``
   * - 16QAM
     - sign
     - ``sgn(u) (4a)`` for ``a < 2G``, else ``sgn(u) (8a - 8G)``
   * - 16QAM
     - magnitude
     - ``8G - 4a``
   * - 64QAM
     - sign
     - ``sgn(u)`` times ``4a``, ``8a - 8G``, ``12a - 24G`` or ``16a - 48G``
       for ``a`` below ``2G``, ``4G``, ``6G`` or above
   * - 64QAM
     - second
     - ``24G - 8a``, ``16G - 4a`` or ``40G - 8a`` for ``a`` below ``2G``,
       below ``6G`` or above
   * - 64QAM
     - third
     - ``4a - 8G`` for ``a < 4G``, else ``24G - 4a``

The values are continuous at the region limits, so the choice at a limit
does not matter. The limit on ``u`` does change LLRs. With ``G`` near
``2^24 / 6`` the third 64QAM bit is close to zero at ``a = 2^24 - 1``, so the
RTL limits ``u`` exactly as the model does. Each value ``v`` is rounded to
``floor((v + 128) / 256)`` and clipped to the symbol's clip level.
The Gray maps are those of 3GPP TS 38.211, "NR; Physical channels and
modulation", section 5.1. The LLRs of a sample are written in label order
``b0`` (I sign), ``b1`` (Q sign), ``b2``, ``b3``, ``b4``, ``b5``, each as five
bits two's complement, filling words from bit 47 down, and the last word is
zero-padded. A user has ``ceil(5 M q / 48)`` LLR words for ``q`` bits per
sample. The scaling uses the lane's two demapper MULT18X18D.

The product ``y c_m`` is scaled as ``t = floor(y c_m 2^(f+1))`` by a right
shift of the product times 256 over 0 to 42 places, and ``u`` is
``(t + 1) >> 1``. The magnitude ``a`` is taken with the same adder, as
``((t XOR s) + 1) >> 1`` for the sign mask ``s``. Overflow of ``t`` beyond
27 bits is found by masking product bits 16 to 34 with a per-user mask, and
``f > 7`` saturates every nonzero product.

Only the distances ``a - 2G``, ``a - 4G`` and ``a - 6G`` are formed at full
width. They give the region and the LLRs that cross zero at a region limit.
Every other LLR is ``4a`` in the lowest region, or at least ``8G`` and at
least ``4a/3`` in magnitude. A value of 3,968 (15.5 in LLR units) or more
clips at any clip level, so these LLRs are formed from the low 12 bits of
``a`` and the low 10 bits of ``G``. A flag forces the clip level when a high
bit that the LLR depends on is set. The distances themselves are limited to
12 bits signed.

The packer shifts each sample's 10, 20 or 30 bits in at the bottom of a
register and takes a word at an even offset below 30. The last word of a user
is completed by shifting in zero samples, to avoid a second shifter.

Report word
-----------

.. list-table:: Report word (packet word 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - ``0xB``
   * - 43
     - 1 when the fields below hold an estimate, 0 in a flagged packet
   * - 42
     - zero
   * - 41:32
     - corrected SINR in quarter-dB steps, signed, saturated to -512 and 511
   * - 31:30
     - zero
   * - 29:20
     - bias ``20 log10(b)`` in quarter-dB steps, signed, saturated to -512 and 511
   * - 19:10
     - zero
   * - 9:0
     - raw SINR in quarter-dB steps, signed, saturated to -512 and 511

A flagged packet (status corrupt or lost) has its header with zero LLR
words, the report word ``0xB000_0000_0000`` and the CRC word.

Output FIFO
-----------

Packets and symbol-end entries are written in release-queue order through a
32-entry word FIFO inside the lane, which lets the demapper run on while the
output FIFO is full. The demapper reads a new sample only while that FIFO has
room for everything in flight.

When ``packet_open`` falls while a packet is partly written, the rest of that
packet is discarded. Once the output FIFO is open again the lane writes a
lost packet for the cut user (its header with status lost and no LLR words,
the empty report and the CRC) and then goes on with the next packet. When
``packet_open`` is low between packets the lane waits and nothing is lost.

Resources and timing
--------------------

The lane was synthesized with ``synth_ecp5`` and each unit also alone. The
engine is replaced by a small synthesizable stand-in
(``tb/lane_dev/idft_timing_standin.sv``), so the figures are the lane's own.
A unit alone keeps logic that the lane would share or prune, so the units do
not add up to the lane.

.. list-table:: Resources per lane, each unit synthesized alone
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Distributed RAM (DPR16X4)
     - FF
     - EBR
     - MULT18X18D
   * - Front end
     - 1,246
     - 63
     - 0
     - 567
     - 0
     - 0
   * - Estimator
     - 1,242
     - 569
     - 96
     - 2,350
     - 0
     - 8
   * - Divider
     - 963
     - 252
     - 0
     - 834
     - 1
     - 1
   * - Demapper
     - 2,670
     - 388
     - 26
     - 1,420
     - 0
     - 2
   * - Output writer
     - 192
     - 4
     - 0
     - 75
     - 0
     - 0
   * - Whole lane
     - 7,060
     - 1,289
     - 186
     - 6,142
     - 14
     - 11

The 14 EBR are the symbol buffer (12), the shared table of correction offsets
and slicer amplitudes (1) and the divider's logarithm tables (1). The
multipliers meet the limits of 8 for the estimator, 4 for the divider and 2
for the demapper. The distributed RAM holds the release queue (64 entries,
read by the head and by the estimator's tag), the finished sums per tag and
the demapper's 32-word FIFO.

The largest savings against the first version of the lane came from the
demapper's LLR stage, which forms three distances at full width and the
rest on 12-bit operands, from the estimator's single adder per correlation
term, its 16-bit slicer compares and the sum of squares in place of the error
terms, from the two slots that replace a second copy of the per-tag sums,
and from reading the slicer amplitude from the table block RAM instead of
the release queue.

The estimator, divider and demapper together take 4,875 LUT4 and 1,209
CCU2C, against the plan's estimate of 5,200 LUTs. The whole lane misses the
aim of 6,500 logic cells (TRELLIS_COMB) by about 5,000. The rest of the cost
is spread over the eight parallel
slicers, squares and adder trees of the estimator, the demapper's 48-bit
packet CRC (about 340 LUT4), its word packer (about 370 LUT4) and scaling
shifters, the divider's shifters and wide adders, and the front end's two
user lists with their four read ports.

Place and route ran with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --freq 120`` through ``make lane-timing``.

.. list-table:: Out-of-context place and route of the lane
   :header-rows: 1

   * - Seed
     - Fmax of clk
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
     - MULT18X18D
   * - 1
     - 127.2 MHz
     - 11,472
     - 6,142
     - 186
     - 14
     - 11
   * - 2
     - 129.0 MHz
     - 11,472
     - 6,142
     - 186
     - 14
     - 11

The worst path of both seeds runs from a release queue read through the size
index to an address of the table block RAM, on the estimator's tag for seed 1
(7.86 ns) and on the head for seed 2 (7.75 ns). Because the engine is a stand-in and
the lane is placed alone, the figure does not stand for the lane inside the
full design.

Verification
------------

``make lane-dev`` runs ``tb/lane_dev/tb_lane.sv`` in Verilator against
``model/lane.py``. Records are made by ``split()`` of ``model/frame.py`` from
encoded frames, and the engine is a stand-in that replays the results of
``model/idft.py`` in close order, serving the two oldest users a beat each in
turn with random gaps. The stand-in also checks the size and a hash of the
samples of every kept user. Records arrive with random gaps and the output
FIFO is randomly not ready.

.. list-table:: Bench cases
   :header-rows: 1

   * - Case
     - Content
   * - every modulation
     - QPSK, 16QAM and 64QAM users of 12 to 1,152 on both streams, clip 15
   * - corrupt block
     - payload block 4 fails its CRC, so one user per stream is corrupt, clip 7
   * - end-marker order
     - 1,152 then 48 on one stream, sixteen users of 12 on the other, clip 1
   * - empty symbol
     - no users on the lane
   * - abort
     - framing lost at word 1,500 of a symbol, then the next symbol
   * - closing
     - the input FIFO closes after word 4,000 of a symbol
   * - engine refusal
     - the stand-in drops ``open_ready`` in one cycle of six
   * - full symbol buffer
     - the stand-in holds every result for 30,000 cycles
   * - output cut
     - ``packet_open`` falls for about 16 cycles, on average every 3,000 cycles

Every case compares every output FIFO entry with the model, and every case
checks that at most two users are between their first and last result beat.
A run with that limit lowered to one must fail. In the last three
cases a lost packet may stand for an expected packet of the same user, and
the bench then requires an overflow pulse or a cut for each such packet,
one flagged-user pulse more, the empty report and a correct CRC. The entries
of a packet cut by a closing output FIFO are taken back, as the FIFO reset
would. A planted mismatch in the expected entries must make the run fail.

``tb/lane_dev/tb_demapper.sv`` runs the demapper alone on 512 users of 12
samples per seed (seeds 1 to 3), with factors that the lane bench never
reaches: shifts from -128 to 127, gains up to ``2^24 - 1`` and near
``2^24 / 6``, and samples placed at the region limits. Every LLR word is
compared with ``backend.demap`` and ``backend.pack_llrs`` of the model, and
a planted mismatch must fail. Four faults planted by hand in the limits of
the small operands, of ``u`` and of the shift were each caught.

The accuracy run of ``tools/accuracy_run.py`` on the model (seeds 1000 to
1413, 138,000 users, sizes 48 to 1,200, true SINR 3 to 25 dB in 1 dB steps)
gives these largest mean errors of the reported SINR, against the limit of
1 dB:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Largest mean error
     - Where
   * - QPSK
     - 0.18 dB
     - size 1,152 at 4 dB
   * - 16QAM
     - 0.21 dB
     - size 96 at 5 dB
   * - 64QAM
     - -0.37 dB
     - size 48 at 8 dB
