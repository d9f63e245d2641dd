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
beat at the user's base plus the beat count of its tag, so beats of two
users that interleave land in their own places.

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
to 6,924 for 64QAM. Because the decision has the sign of the sample, the
three sums need magnitudes only.

.. list-table:: Sums per user (``y`` over I and Q of every sample)
   :header-rows: 1

   * - Sum
     - Definition
     - Width
   * - ``E``
     - sum of ``(|y| - m A)^2``, the error against the nominal decision
     - 46 bits unsigned
   * - ``R``
     - sum of ``|y| m``, which is ``Re(y d*) / A``
     - 32 bits unsigned
   * - ``D``
     - sum of ``m^2``, which is ``|d|^2 / A^2``
     - 17 bits unsigned

The error term always fits 18 bits signed, because a clipped decision has
the sign of its sample. The eight squares of a beat take the estimator's 8
MULT18X18D. The sums of a tag are read, added and written back in one cycle
from distributed RAM, so beats of different tags may follow each other in any
order.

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

The sequence takes 31 cycles on one MULT18X18D, which also forms ``P``. The
divider starts when its user reaches the head of the release queue and its
last beat has been accumulated. It does not overlap the demapping of the user
before it, so each kept user costs about ``M + 51`` cycles of demapper time,
a flagged user 6 and a symbol end 3. Sixteen users of 12 on each stream take
about 2,000 cycles (22 us) of the 4,320 cycles of a symbol.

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
does not matter. Saturating ``u`` never changes an LLR, because every value
at ``a = 2^24 - 1`` is beyond the largest clip level. Each value ``v`` is
rounded to ``floor((v + 128) / 256)`` and clipped to the symbol's clip level.
The Gray maps are those of 3GPP TS 38.211, "NR; Physical channels and
modulation", section 5.1. The LLRs of a sample are written in label order
``b0`` (I sign), ``b1`` (Q sign), ``b2``, ``b3``, ``b4``, ``b5``, each as five
bits two's complement, filling words from bit 47 down, and the last word is
zero-padded. A user has ``ceil(5 M q / 48)`` LLR words for ``q`` bits per
sample. The scaling uses the lane's two demapper MULT18X18D.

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

.. list-table:: Resources per lane
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Distributed RAM (DPR16X4)
     - FF
     - EBR
     - MULT18X18D
   * - Front end
     - 1,681
     - 63
     - 0
     - 567
     - 0
     - 0
   * - Estimator
     - 1,847
     - 1,052
     - 212
     - 2,007
     - 0
     - 8
   * - Divider
     - 1,065
     - 196
     - 0
     - 715
     - 1
     - 1
   * - Demapper
     - 3,992
     - 593
     - 26
     - 1,264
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
     - 9,248
     - 1,889
     - 326
     - 5,524
     - 14
     - 11

The 14 EBR are the symbol buffer (12), the shared table of correction offsets
and slicer amplitudes (1) and the divider's logarithm tables (1). The
multipliers meet the limits of 8 for the estimator, 4 for the divider and 2
for the demapper.

The lane uses far more logic than the plan's estimate of 5,200 LUTs per lane
(2,200 for the estimator, 1,400 for the divider, 1,600 for the demapper).
The causes are the estimator's eight parallel slicers, squares and
accumulator RAM for four samples per cycle, the demapper's six LLR paths and
48-bit CRC at one sample per cycle, and the front end's two user lists, which
the plan did not count. Four lanes at this size leave too little of the
device for the four engines and the link units, so the lane must shrink
before the whole design is placed.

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
     - 130.9 MHz
     - 15,872
     - 5,524
     - 326
     - 14
     - 11
   * - 2
     - 126.3 MHz
     - 15,872
     - 5,524
     - 326
     - 14
     - 11

The worst path of seed 1 runs from the modulation register of the demapper
through the region compare to the LLR register (7.64 ns). Because the engine
is a stand-in and the lane is placed alone, the figure does not stand for the
lane inside the full design.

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

Every case compares every output FIFO entry with the model. In the last three
cases a lost packet may stand for an expected packet of the same user, and
the bench then requires an overflow pulse or a cut for each such packet,
one flagged-user pulse more, the empty report and a correct CRC. The entries
of a packet cut by a closing output FIFO are taken back, as the FIFO reset
would. A planted mismatch in the expected entries must make the run fail.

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
