Uplink deprecoder specification
===============================

The deprecoder image runs on an LFE5U-85F, speed grade 8, in the CABGA381
package. It receives equalized frequency-domain samples of eight layer
streams from the equalizer card, undoes each user's transform precoding with
an inverse DFT of the user's allocation size, estimates each user's bias and
SINR from hard decisions, and sends five-bit LLRs with one report per user to
the decoder card. Every LLR and report is bit-exact to the Python model in
``model/``, and the last LLR of a symbol leaves the pins within 100 us of the
symbol's last input sample.

Data flows from the left side of the die to the right. The link receiver
recovers one 48-bit word per rx_sclk cycle, finds the symbol frame and checks
the CRCs. The header parser validates the user lists and the splitter sends
each lane the lists, samples and end markers of its two streams. Streams 2k
and 2k+1 belong to lane k (k = 0 to 3). Each lane has one IDFT engine, one
symbol buffer with its estimator, one divider and one demapper, all in
core_clk. The link transmitter packs the four lanes' packets into segments on
the output link. The host reaches limits, counters and the trace buffer over
SPI in ctrl_clk.

Link words
----------

Both links carry one 48-bit word per 150 MHz word clock on twelve data pairs.
Pair ``p`` (0 to 11) carries word bits ``4p+3`` to ``4p``, most significant
bit first on the wire. All multi-bit fields are packed most significant bit
first.

.. list-table:: Fixed link words
   :header-rows: 1

   * - Word
     - Value
     - Use
   * - Idle
     - ``0xAAAA_AAAA_AAAA``
     - fill on both links
   * - Sync block, words 0 to 3
     - ``0x0000_0000_0000``, ``0x2222_2222_2222``, ``0xDDDD_DDDD_DDDD``,
       ``0xFFFF_FFFF_FFFF``
     - start of every input frame, so every pair carries the 16-bit pattern
       ``0x02DF``
   * - Output sync
     - ``0xF628_4D3C_A7B1``
     - every 1,024th word slot of the output link

The pair pattern ``0x02DF`` differs in at least four bits from every other
16-bit window of idle bits followed by the pattern, which is what the per-pair
bit and word alignment searches for.

Input frame
-----------

An input frame carries one symbol and is exactly 7,200 words long (48.0 us at
150 MHz). Word positions are counted from the first sync word.

.. list-table:: Input frame layout
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 3
     - sync block
   * - 4
     - header word
   * - 5 to 68
     - 128 user entries, two per word
   * - 69
     - header CRC word
   * - 70 to 109
     - guard, idle words
   * - 110 to 6559
     - payload, 50 blocks of 128 data words and one CRC word (129 words each)
   * - 6560 to 7199
     - idle words

The header word carries the symbol number in bits 47 to 40 (modulo 256) and
the number of users of stream ``s`` in bits ``5s+4`` to ``5s``. Entry ``i``
(0 to 127) describes user ``i mod 16`` of stream ``i div 16``. An even entry
occupies bits 47 to 24 of its word and an odd entry bits 23 to 0.

.. list-table:: User entry (24 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 23:22
     - modulation: 0 QPSK, 1 16QAM, 2 64QAM, 3 reserved
   * - 21:11
     - first subcarrier, 0 to 1,199
   * - 10:4
     - size divided by 12, 1 to 100
   * - 3:0
     - reserved, zero

A header is accepted only if all of the following hold. Otherwise it is
discarded whole, counted as a header error, and the symbol produces no output.

* The header CRC is good.
* Each stream's user count is at most 16.
* Every listed entry has modulation 0, 1 or 2, zero reserved bits, and a size
  ``12 n`` whose only prime factors are 2, 3 and 5 (34 sizes).
* Within a stream, listed entries are sorted by first subcarrier, do not
  overlap, and end at subcarrier 1,199 or earlier.
* Entries beyond a stream's user count are all zero.

Payload block ``b`` (0 to 49) holds subcarriers ``24b`` to ``24b+23`` of all
eight streams, subcarrier-major and stream-minor, so sample ``n`` of the block
is subcarrier ``24b + n div 8`` of stream ``n mod 8``. A sample is 32 bits,
16-bit I above 16-bit Q, both two's complement, with unit RMS at 8,192. Samples
are packed three to two words as one bit string, sample ``3k`` in bits 47 to 16
of word ``2k``, sample ``3k+1`` in bits 15 to 0 of word ``2k`` and 47 to 32 of
word ``2k+1``, and sample ``3k+2`` in bits 31 to 0 of word ``2k+1``.

Both CRC words carry a CRC-32 in bits 31 to 0 and zero in bits 47 to 32, and
a CRC word with any of its 48 bits wrong fails its check. The
CRC uses polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no bit
reflection and a final inversion (the parameters known as CRC-32/BZIP2, check
value ``0xFC891918``), and runs over the 48 bits of each covered word, most
significant bit first. The header CRC covers words 4 to 68 and a block CRC
covers the block's 128 data words.

Lane records
------------

The splitter writes one record stream per lane into that lane's input FIFO
(36 bits, rx_sclk to core_clk). Bit 32 selects the stream of the lane (0 for
stream ``2k``, 1 for stream ``2k+1``).

.. list-table:: Lane record (36 bits)
   :header-rows: 1

   * - Kind (35:33)
     - Record
     - Fields
   * - 0
     - sample
     - 32 stream, 31:16 I, 15:0 Q
   * - 1
     - symbol start
     - 31:24 symbol number, 23:19 users of stream ``2k``, 18:14 users of
       stream ``2k+1``, 13:10 clip level
   * - 2
     - user entry
     - 32 stream, 31:28 user index, 27:26 modulation, 25:15 first subcarrier,
       14:8 size divided by 12
   * - 3
     - end marker
     - 32 stream, 31:28 user index, 27:26 verdict: 0 good, 1 corrupt, 2 lost
   * - 4
     - abort
     - 31:24 symbol number

After an accepted header the splitter writes, during the guard, one symbol
start and then the user entries of stream ``2k`` followed by those of stream
``2k+1``. Samples of allocated subcarriers follow in arrival order.
Unallocated subcarriers are dropped. A user's end marker is written only after
the CRC of the block holding its last sample has been checked, and its verdict
is corrupt if any block carrying one of its samples failed. An abort ends the
symbol in progress: every listed user without an end marker is lost. An abort
that arrives when no symbol is in progress has no effect.

The clip level (and any later output-affecting limit) is captured from the
register bank when the header is accepted and travels with the symbol start,
so a host write takes effect from the first symbol whose header is accepted
after the write has crossed into rx_sclk.

IDFT engine port
----------------

The lane front end reads the lane records and drives the engine. All signals
are in core_clk. A sample or close transfers on a cycle with valid and ready
high. An open is taken in the cycle that ``open_valid`` is high, and the engine
answers it two cycles later with ``open_done`` high for one cycle and
``open_accepted`` telling whether it took the user. Every engine input goes
into a register and every engine output comes from registers, so no path runs
from the front end through the engine and back in one cycle (``make
idft-ports``).

.. list-table:: Engine input
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``open_valid``
     - 1
     - a user of ``open_stream`` starts, before its first sample
   * - ``open_stream``
     - 1
     - stream of the lane
   * - ``open_size``
     - 7
     - size divided by 12
   * - ``open_done``
     - 1
     - output, high for one cycle two cycles after ``open_valid``
   * - ``open_accepted``
     - 1
     - output with ``open_done``, 1 when the engine took the user
   * - ``sample_valid``, ``sample_ready``
     - 1
     - one sample of the current user of ``sample_stream``
   * - ``sample_stream``
     - 1
     -
   * - ``sample_data``
     - 32
     - I in 31:16, Q in 15:0
   * - ``close_valid``, ``close_ready``
     - 1
     - end marker of the oldest open user of ``close_stream``
   * - ``close_stream``
     - 1
     -
   * - ``close_keep``
     - 1
     - 1 queues the user for the transform, 0 discards its samples
   * - ``close_tag``
     - 6
     - lane-local user tag, returned with the results

The engine starts kept users in order of their close and writes each user's
result in natural order, four samples per cycle, with no backpressure. A user
can leave before an older one, and the result beats of at most two users
interleave, because the lane's estimator holds the running sums of two users.
The lane reserves symbol buffer space for a user before it closes the user
with ``close_keep`` high.

.. list-table:: Engine output
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``result_valid``
     - 1
     - one beat of four consecutive output samples
   * - ``result_tag``
     - 6
     - tag given at close
   * - ``result_first``, ``result_last``
     - 1
     - first and last beat of the user
   * - ``result_data``
     - 144
     - sample ``4j+i`` in bits ``36i+35`` to ``36i``, 18-bit I above 18-bit Q

Transform scaling
-----------------

The engine extends each input sample to 18 bits by multiplying it by 4, so
unit RMS is 32,768. Across all passes of a size ``M`` the engine divides by
``2^S(M)`` with ``S(M) = floor(log2(M)/2 + 1/2)``, so its output is
``K(M) = sqrt(M) / 2^S(M)`` times the unitary inverse DFT, with ``K(M)``
between 0.7 and 1.42. How the shifts are split among the passes, and every
rounding, is given in the IDFT section and in ``model/idft.py``.

Output link
-----------

Each lane's demapper writes complete packets into the lane's output FIFO
(core_clk to tx_sclk), one link word per entry with a first-word and a
last-word flag. A packet is one user.

.. list-table:: Packet
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - packet header
   * - 1
     - report
   * - 2 to ``n+1``
     - ``n = ceil(5 M q / 48)`` LLR words for ``M`` samples of ``q`` bits,
       zero-padded at the end
   * - ``n+2``
     - CRC word, CRC-32 as on the input link over words 0 to ``n+1``

.. list-table:: Packet header word
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - ``0xA``
   * - 43:41
     - stream, 0 to 7
   * - 40:37
     - user index
   * - 36:29
     - symbol number
   * - 28:27
     - modulation
   * - 26:20
     - size divided by 12
   * - 19:18
     - status: 0 good, 1 corrupt, 2 lost
   * - 17:8
     - number of LLR words ``n``, zero unless the status is good
   * - 7:0
     - zero

.. list-table:: Report word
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
     - corrected SINR in quarter-dB steps
   * - 31:30
     - zero
   * - 29:20
     - bias ``20 log10(b)`` in quarter-dB steps
   * - 19:10
     - zero
   * - 9:0
     - raw SINR in quarter-dB steps

The three report fields are signed and saturate at -512 and 511. A flagged
packet (status corrupt or lost) has its header with zero LLR words, the
report word ``0xB000_0000_0000`` and the CRC word.

After the last packet of a symbol the demapper writes one symbol-end entry,
which has both flags set and ``0xE0`` in bits 47 to 40 and the symbol number in
bits 36 to 29. It is never sent. The transmitter takes a symbol as complete
when it has read the symbol-end entry of every lane, which is what the latency
counter stops on. A lane writes its symbol-end entry even when it has no users
in that symbol.

LLRs are packed in sample order, the bits of one sample most significant
first, each LLR as a five-bit two's complement value, filling each word from
bit 47 down.

The transmitter carries each packet in segments of at most 64 packet words,
each behind one segment header word. A segment is started only when the lane
FIFO holds all of it. Idle words fill the link between segments, and the
output sync word takes word slots 0, 1,024, 2,048 and so on (counted from the
transmitter's reset), pausing a segment in progress for one word.

.. list-table:: Segment header word
   :header-rows: 1

   * - Bits
     - Field
   * - 47:40
     - ``0x5E``
   * - 39:37
     - stream
   * - 36:33
     - user index
   * - 32:25
     - symbol number
   * - 24
     - first segment of the packet
   * - 23
     - last segment of the packet
   * - 22:16
     - packet words in this segment, 1 to 64
   * - 15:0
     - zero

The transmitter serves the lane whose next segment belongs to the oldest
symbol, and shares the link between lanes of the same symbol by deficit
round-robin counted in words. Symbol numbers are compared modulo 256 (``a``
is older than ``b`` when ``(b - a) mod 256`` lies in 1 to 127).

Receiver
--------

The receiver (``rx_core``) runs in rx_sclk. It takes four bits a cycle from
each pair behind the IDDRX2F gearing (bit 3 the earliest on the wire, no word
alignment), aligns and deskews them into one word a cycle, checks the frame
and writes the lane records into the four lane FIFOs. For any stream of link
words in which the pair pattern occurs only in sync blocks, ``split`` and
``link_events`` in ``model/frame.py`` give exactly the records and event
counts that the receiver produces. The framer hunts at all four bit positions
of every pair, while the model looks for word-aligned sync blocks only. A
payload that carries the pair pattern shifted by one to three bits on every
pair can therefore lock the receiver where the model does not lock.

yosys maps most magnitude compares onto a carry chain, even when one operand
is a constant. The function ``below`` in ``rx_pkg`` builds such a compare in
plain logic, and it is used for the framer's payload window, the header's
user counts and user ends, and the room limits of the lane queues.

Alignment and deskew
~~~~~~~~~~~~~~~~~~~~

Each pair keeps its last 19 bits and compares the four 16-bit windows that
end in the newest nibble with the pair pattern. While the framer hunts, a
match sets the pair's bit slip (0 to 3) and restarts the write pointer of the
pair's deskew FIFO, which is 8 nibbles deep in distributed RAM, so the first
nibble after the pattern lands at address 0. The framer locks when all twelve
pairs have seen the pattern within three consecutive cycles, and then reads
every deskew FIFO from address 0 with one pointer. A skew of up to 8 bit
times between pairs is removed this way. Lock is taken two registers after
the last sighting, so a pair leads the common read pointer by at most five of
its eight nibbles. Bit slip and deskew stay fixed while the framer is locked.

Framer
~~~~~~

.. list-table:: Framer states
   :header-rows: 1

   * - State
     - Behaviour
     - Leaves
   * - Hunt
     - no words are passed on, every pair searches for the pattern
     - to Locked when all twelve pairs have seen it within three cycles
   * - Locked
     - one word a cycle with its frame position (0 to 7,199), starting at
       position 4
     - to Hunt when the consecutive sync misses reach ``SYNC_LOSS_LIMIT``

In the locked state the four sync words are compared in all 48 bits. A sync
block with any differing bit is a miss, and a good one clears the miss count.
The decision is taken two words after the sync block and applied one word
later. The frame whose sync block caused the loss is dropped without a
header check, and the framer hunts from the next cycle. A frame whose sync
block missed below the limit is processed normally.

The framer marks the start and the CRC word of each payload block from a
block count that restarts at every header word. The blocks of a frame
therefore start at positions 110, 239 and so on, however long ago the rx
domain left reset.

Header check and guard
~~~~~~~~~~~~~~~~~~~~~~

One CRC engine serves the header and the payload blocks, because their spans
never overlap. In a serial CRC the upper 32 bits of a 48-bit word enter the
register exactly as if they were XORed into it before the step. The engine
therefore keeps its register with the upper 32 bits of the word in the data
stage already folded in (``folded`` is the CRC register XOR ``data[47:16]``).
A step is ``crc_update(folded, 0)`` XOR a registered term of the low 16 data
bits XOR the upper bits of the next word, so the data term of each output bit
has 16 inputs in place of 48. A CRC word is good when ``folded XOR
data[47:16] XOR data[31:0]`` is all ones and bits 47 to 32 are zero. Both
terms are registered beside ``folded`` as the word enters the data stage, so
the check is one AND of 33 registered bits. The register steps on every
cycle, invalid words included, which is safe only because the framer starts
every read with a header word and therefore with a preset. A simulation
assertion fails if a check word follows a step over an invalid word with no
preset in between.

The header rules are checked in a four-stage pipeline as the entries arrive.
The capture stage also forms ``3n`` of each entry, so the end of an entry
(``first + 12n``) takes one adder in the second stage. The third stage
registers the compares of each end with 1,200 and of each first subcarrier
with the end before it, and the fourth sets the rule flag. The last entry word
sets the flag in the verdict cycle itself, and a simulation assertion fails if
a verdict is taken while an entry is still in the pipeline. The entries are
kept in one 16 x 20-bit table per stream, five TRELLIS_DPR16X4 addressed by
the user index. A discarded header leaves
the tables unused and the symbol writes nothing.

.. list-table:: Guard timing, by frame position of the word leaving the framer
   :header-rows: 1

   * - Position
     - Event
   * - 69
     - header CRC word
   * - 71
     - CRC result known
   * - 72
     - rule result known, verdict, clip level captured
   * - 74
     - symbol start written to all four lanes
   * - 76 to 107
     - user entries, one a cycle per lane, stream ``2k`` before ``2k+1``
   * - 110
     - first payload word
   * - 117
     - first sample record, at the earliest

With 32 users in a lane the guard writes end at position 107, which leaves
two of the 40 guard words spare.

A header word carries the two entries of one stream, but a table has one
write port. The even entry is therefore written one cycle after its word and
the odd entry nine cycles after it, through a shift register of eight 26-bit
stages and one more register. Flip-flops are cheaper here than a distributed
RAM with its pointer. The two writes of a cycle then belong to
streams of opposite parity, and the even and the odd streams each have one
shared write address and data select. The last entries written are the odd
entries of stream 7. Entry ``2p+1`` of that stream is written at frame
position ``70 + p``, and the guard writer reads it at position ``76 + 2p`` at
the earliest. A simulation assertion fails if a table entry is written in the
cycle in which the guard writer reads it.

Splitter
~~~~~~~~

The payload reaches the splitter six words after it leaves the framer. The
block verdict is ready two words after the block CRC word leaves the framer,
which is four words before the splitter reaches that CRC word.

A payload word completes at most two samples, the first for the stream at the
current stream index and the second for the stream after it, and only odd
block words complete a second sample. The splitter keeps one register for
each of the two samples, and the second is loaded by odd words only. A lane
can receive both of its streams in one word. The sample of stream ``2k`` is
then written at once and that of stream ``2k+1`` in the next cycle from the
second register, which the even word in between leaves unchanged. The lane's
next sample comes five words later.

Each stream follows its user list with registered flags, which need exactly
the five words that separate two samples of one stream. A simulation
assertion fails if a sample arrives earlier. A stream finds the first
subcarrier of its current user with an equality and holds the result. The
flag is held clear for three cycles after a user change, because the table
read is two registers behind the user index. It is also held clear until the
payload has reached the fourth stage of the delay line, because the guard
writer uses the table read port after the header. The header rules make users
of a stream disjoint and ordered by subcarrier, so the equality cannot be
passed over.

The last sample of a user is found by counting its samples in twelfths and
dozens. The dozen count starts at one, so the last sample has twelfth 11 and a
dozen count equal to ``n``. The user index never passes the user count, so a
stream owns a sample while ``user != count`` and its flag is set. A
simulation assertion compares the held flag, the ownership and the
last-sample flag with full magnitude compares on every sample. The payload
stage of the hold is the last one that keeps the first sample of stream 0
correct, and with the next stage the assertion fails in the ``traffic`` case.

The subcarrier and user counters of each
stream are cleared by the accepted header through their synchronous reset.
They have no asynchronous reset, because no sample reaches a stream before the
first header is accepted.

An end marker is queued when its user's last sample passes and is written in
the gap after the lane's last sample of that block. Within a lane the markers
of stream ``2k`` go first, each stream in user order. At most two users of a
stream end in one block, so a lane writes at most four markers there, and
every window below holds four. A simulation assertion fails if a sample meets
a waiting marker.

.. list-table:: End marker windows, by block word at the splitter
   :header-rows: 1

   * - Lane
     - Last sample of block ``b``
     - Markers
     - First sample of block ``b+1``
   * - 0
     - 124 (from the second register)
     - 125 to 128
     - 0
   * - 1
     - 125
     - 126 to 0
     - 1
   * - 2
     - 126
     - 127 to 2
     - 3
   * - 3
     - 128 (from the second register)
     - 0 to 3
     - 4

Block words wrap from 128 to 0 of the next block.

Lane queues and overflow
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a 512-entry record queue in one EBR in front of its lane FIFO.
Samples are admitted while the queue holds fewer than 446 entries and other
records while it holds fewer than 510, so 64 entries stay free for symbol
starts, user entries, end markers and aborts. A dropped sample asserts
``event_overflow``. A control record that finds no room is dropped with every
record after it, ``event_overflow`` is asserted, an abort is written as soon
as an entry frees, and the lane then waits for the next symbol start.
``event_overflow`` is asserted in every rx_sclk cycle in which any lane drops
a record.

While ``lane_open`` is low the queue is emptied and records are discarded
without an event. After ``lane_open`` rises the lane writes nothing until the
next symbol start, so a reopened FIFO always starts at a symbol boundary.

The queue writes an entry into its block RAM in the cycle in which it is
admitted, one cycle before ``push`` counts it. The entry is therefore in the
memory by the time it can become the head, and the head is read from the
memory alone with no bypass. The write pointer leads the count by that cycle
and is cleared with it when the lane closes. The read port reaches the write
address only while the queue is empty, so the memory carries the yosys
attribute ``no_rw_check``, which leaves that collision undefined. Without it
yosys emulates read-before-write in logic. Note that ``lane_data`` is then
undefined while ``lane_valid`` is low.

``admit`` drives the write enable of the block RAM, so the products of lane
state and record kind that form it are registered from their next values. The
low 24 bits of an abort record are forced to zero at the queue write by the
registered abort state, one LUT per bit, and the input register has no reset.

IDFT engine
-----------

Each lane has one engine (``idft_engine``). It keeps every user in the input
buffer until the user's first pass, computes the transform of the user's size
in two to six passes over a work memory, and writes the result in natural
time order, four samples a beat. Its output equals ``model.idft.transform``
bit for bit.

Index maps and passes
~~~~~~~~~~~~~~~~~~~~~

A size ``M = 2^a 3^b 5^c`` is split into the coprime factors ``N1 = 2^a``,
``N2 = 3^b`` and ``N3 = 5^c``. Input sample ``k`` (subcarrier order) is placed
at the factor indices ``k mod N_f``, and output sample ``n`` is read from
``n v_f mod N_f``, where ``v_f`` is the inverse of ``M / N_f`` modulo ``N_f``.
The transform is then a three-dimensional DFT with no twiddles between
factors.

Each factor is computed by decimation-in-time passes. The factor of two runs
first, with ``floor(a/2)`` radix-4 passes and one radix-2 pass when ``a`` is
odd. Radix-3 passes follow, then radix-5 passes. Within a factor the input
index is digit-reversed and the output comes out in natural order. Pass ``s``
of a factor with radix ``r`` multiplies its input digit ``j`` by
``W_T^(j d T / N_s)``, where ``d`` is the value of the factor's earlier output
digits, ``N_s`` is the product of the factor's first ``s`` radices and ``T``
is the table length of the factor (256, 243 or 25). The exponent is always
below ``T``. The first pass of every factor has no twiddles.

The input is extended to 18 bits by multiplying it by 4. After each pass the
butterfly outputs are divided by ``2^s`` with rounding half up and saturated
to 18 bits. The cumulative shift after a pass is the smallest ``C`` with
``4^C`` at least the product of the radices so far, capped at ``S(M)``, and
the last pass takes what remains of ``S(M)``. The first pass is always radix
4 with shift 1. For example size 648 runs radices 4, 2, 3, 3, 3, 3 with shifts
1, 1, 1, 1, 0, 1.

Arithmetic
~~~~~~~~~~

All steps are exact integer operations unless a rounding is named.

#. Twiddle multiply. A twiddle has 18 bits with 16 fraction bits
   (``round(65536 cos)``, ``round(65536 sin)``, so ``W^0`` is 65,536). The
   product is ``(x_r w_r - x_i w_i + 2^15) >> 16`` and
   ``(x_r w_i + x_i w_r + 2^15) >> 16``, saturated to 18 bits.
#. Butterfly. Radix 2 and 4 use additions only. Radix 3 and 5 work at a scale
   of ``2^G`` with ``G = 4`` and multiply by a constant as a sum of terms
   ``sign * ((v << G) >> e)``, one for each canonical signed digit
   ``sign * 2^-e`` of the constant, each term floored on its own.
#. Output. Every butterfly output (radix 2 and 4 first shifted up by ``G``)
   becomes ``(y + 2^(G+s-1)) >> (G+s)``, saturated to 18 bits.

The inverse DFT sign is used throughout (``W_r = e^(+j 2 pi / r)``). The
radix-3 butterfly is ``y0 = x0 + s``, ``y1,2 = x0 - s/2 +- j c3 (x1 - x2)``
with ``s = x1 + x2``. The radix-5 butterfly uses ``s1 = x1 + x4``,
``s2 = x1 - x4``, ``s3 = x2 + x3``, ``s4 = x3 - x2``, ``t1 = s1 + s3``,
``t2 = s1 - s3``, ``A = x0 - t1/4``, ``K = k1 t2``, ``m3 = sa (s2 + s4)``,
``B1 = m3 - sapb s4``, ``B2 = m3 - samb s2``, and gives ``y0 = x0 + t1``,
``y1,4 = A + K +- j B1``, ``y2,3 = A - K +- j B2``.

.. list-table:: Butterfly constants, 15 fraction bits
   :header-rows: 1

   * - Name
     - Value
     - Canonical signed digits
   * - c3
     - sin(2 pi / 3)
     - 1 - 2^-3 - 2^-7 - 2^-10 - 2^-12 + 2^-14
   * - k1
     - sqrt(5) / 4
     - 2^-1 + 2^-4 - 2^-8 + 2^-11 - 2^-14
   * - sa
     - sin(2 pi / 5)
     - 1 - 2^-4 + 2^-6 - 2^-9 - 2^-13
   * - sapb
     - sin(2 pi / 5) + sin(4 pi / 5)
     - 2 - 2^-1 + 2^-5 + 2^-7 - 2^-12 + 2^-15
   * - samb
     - sin(2 pi / 5) - sin(4 pi / 5)
     - 2^-1 - 2^-3 - 2^-6 + 2^-8

The model builds W256 from its first octant and W243 from its first half, so
the symmetries of both tables hold exactly. The RTL stores W256, W243 and W25
whole with the model's values in a block RAM of 1,024 entries of 36 bits
(cosine in bits 35 to 18, sine in bits 17 to 0). W256 starts at entry 0, W243
at 256 and W25 at 512. The address is the table number followed by the 8-bit
exponent, and no quadrant or symmetry logic is needed. Each bank needs its own
twiddle in a pass of the factor of two and has its own read port, which takes
two dual-port copies of two DP16KD each. In passes of the factors three and
five every bank computes the same exponent.

The exponent of bank ``t`` on row ``j`` of a group is ``j`` times the bank's
base, modulo 256. Each bank keeps it in a register that is cleared at the
first row of a group and adds the base on every following row, and that
register addresses the twiddle block RAM directly.

The exponent goes into the block RAM's own address register, and the table
output is registered again before the multipliers, because the block RAM's
clock-to-output time (4.3 ns) leaves too little of the cycle.

Memories
~~~~~~~~

The first output digit of the factor of two selects the bank. The address is
the factor-two part plus ``N1 / 4`` times the factor-three and factor-five
part, so the four samples of a memory word differ only in the bank digit. A
pass of radix ``r`` reads ``r`` words that differ in its own digit, runs four
butterflies (one per bank) and writes output digit ``q`` back to the word it
read as input digit ``q``. Every radix is therefore free of bank conflicts and
works in place. The four samples of an output beat also sit in four banks, so
the read-out needs no reorder buffer.

.. list-table:: Memories of one engine
   :header-rows: 1

   * - Memory
     - Organisation
     - Storage
     - Use
   * - Input buffer
     - 4 banks of 1,024 and 512 words of 32 bits
     - 12 DP16KD
     - one region of ``M / 4`` words per user
   * - Work groups 0 and 1
     - 4 banks of 512 words of 36 bits each
     - 8 DP16KD
     - one user each, from its first pass to the end of its read-out
   * - Read-out table
     - 1,024 words of four 9-bit bank addresses
     - 2 DP16KD
     - the bank addresses of every beat, 512 words per work group
   * - User queue
     - 4 RAMs of 16 entries of 26 bits
     - 28 TRELLIS_DPR16X4
     - closed users in order of close
   * - Region list
     - 64 entries of stream and ``M / 12`` (8 bits)
     - 8 TRELLIS_DPR16X4
     - regions in order of open
   * - Open users
     - 4 entries per stream of ``M / 12`` and base (18 bits)
     - 5 TRELLIS_DPR16X4
     - opened users that are not yet closed
   * - Twiddle tables
     - 1,024 entries of 36 bits, two dual-port copies
     - 4 DP16KD
     - W256, W243 and W25 whole, one read port per bank
   * - Constant tables
     - 1,024 entries each
     - 3 DP16KD
     - low parts of the radix-5 constant products
   * - Group collection
     - 4 RAMs of 8 words of 36 bits
     - distributed RAM
     - rows 0 to ``r - 2`` of a group
   * - Write-back
     - 5 RAMs of 8 words of 36 bits
     - distributed RAM
     - butterfly results of a group

The engine uses 29 EBR. Each input buffer bank is split into a 1,024-word and
a 512-word memory, whose read data needs a single select. Every block RAM that
the engine writes carries the yosys attribute ``no_rw_check`` and has no
read-first bypass, because a read whose data is used never meets a write to the same
word. A first pass reads a closed user's region, and no write reaches a word
of it before the word has been read and returned. A pass writes a word only
after it has read it, and the next pass of the user starts after the last
write. The read-out takes a work group only after its writes have ended, and
a table is never written while its group is read out. A simulation assertion
checks each of these.

Every work-group bank has its own registers in front of its block RAM: write
enable, write address and write data, a copy of the pass read address, and
the flag that gives its read port to the read-out. Each bank column also has
its own copy of the group that the pass reads and of the group that the
read-out reads. These registers carry the yosys attribute ``keep``, so no
register drives more than one bank, and ``make idft-synth`` fails unless the
448 bank registers and the 8 column copies are found in the netlist. A write
reaches its bank one cycle after the pass presents it, which the pass
latencies under Datapath and scheduler include. The pass read address is
copied from the next value of the pass's own address register, so the copy
adds no cycle to a read.

The input buffer is one circular buffer of 6,144 samples shared by both
streams, and its size is derived under Budgets. A user's region is reserved
whole at its open, because the digit-reversed placement writes it out of
order. Regions are returned in order of open, the oldest word by word as its
first pass reads it, and a region freed out of order is returned when the
regions before it have gone. Region bases and sample addresses wrap at 1,536
words.

Each stream frees its own regions in order of open. The engine therefore keeps
a count per stream of the freed regions that have not been returned, and the
oldest region is free exactly when that count is not zero for its stream. A
discarded user that leaves the queue while an older user of its stream is in
its first pass is held back until that pass ends. A discard enters the count
one cycle after it leaves the queue, and the tail check adds it in that cycle.
The test for a freed region at the tail is registered and skips the cycle
after a return, so at most one region is returned every second cycle. The
quarter ``M / 4`` of the returned region comes from a register loaded a cycle
earlier. This is exact because the tail test is never true in two cycles
running, so the returned region was already the tail, and already written, in
the cycle before. The running first pass reads the oldest region only when
that region belongs to its stream and no region of its stream waits to be
returned.

A sample reaches the input buffer three cycles after its handshake. Each
stream keeps in registers the shift ``a - 2``, the low ``a - 2`` bits of its
factor-two index, the bank above them, the digits of its factor-three and
factor-five indices and the sum ``s`` of the two digit-reversed indices.
Registers are used because a distributed RAM read is too slow in front of the
placement adders. The bank is taken directly, and only the low bits go through
the digit reversal. The low bits are cleared and the bank steps when the low
bits are all ones. The second stage forms ``a2 | (s << (a - 2))`` and adds the
region base, and the third wraps the address at 1,536 words.

The factor-three and factor-five digits count in reversed order, from the
highest digit in use down. When the carry stops at digit ``j``, the digits
above it wrap, so the digit-reversed index moves by a constant of ``j`` and
the size.

.. list-table:: Moves of the digit-reversed indices
   :header-rows: 1

   * - Factor
     - Carry stops at the top digit
     - Carry stops at digit ``j`` below the top
     - Every digit wraps
   * - three
     - ``4 * 3^(b-1) - 3^b``
     - ``4 * 3^j - 3^b``
     - ``1 - 3^b``
   * - five, ``c = 1``
     - ``3^b``
     - none
     - ``-4 * 3^b``
   * - five, ``c = 2``
     - ``5 * 3^b``
     - ``-19 * 3^b``
     - ``-24 * 3^b``

Both indices step with every sample, so ``s`` takes the sum of the two moves
mod 256, which is exact because ``s`` stays below 243. The three factor-five
moves, each less ``3^b``, are formed as 8-bit constants (``fast``, ``back``
and ``wrap``) from ``b`` and ``c`` after the stream select, so no stream
holds them. With ``c = 0`` the factor-five
index stays zero and ``wrap`` is ``-3^b``. The factor-three move without its
``-3^b`` is ``4 * 3^j``, or 1 when every digit wraps.

Datapath and scheduler
~~~~~~~~~~~~~~~~~~~~~~

A pass reads one word of four samples a cycle, multiplies each sample by its
twiddle, gathers the ``r`` words of a group, runs one or two butterflies a
cycle on the samples of one bank, and writes the group back row by row. The
twiddle stage uses four MULT18X18D per bank with registered products. The
real part is formed as ``(((p_rr - p_ii) >> 15) + 1) >> 1`` in two stages and
saturated, which equals the rounding of the twiddle multiply, and the
imaginary part likewise. The offset is applied as an increment after the
shift, because yosys builds a 37-bit sum with the constant ``2^15`` from extra
LUTs.

Rows 0 to ``r - 2`` of a group are written to four distributed RAMs of 36
bits, and the last row stays in a register. Bank ``t`` of row ``j`` goes to
RAM ``t XOR j`` at address ``{half, t}``, and consecutive groups use the two
halves in turn. A row, the first four rows of one bank, row 0 of banks ``k``
and ``k XOR 1`` (radix 2), and rows 0 and 1 of banks ``k`` and ``k XOR 3``
(radix 3) each lie in four different RAMs, so every step reads what it needs
in one cycle. The second bank of a step arrives in the positions that the
first leaves unused and needs no select of its own.

.. list-table:: Butterfly steps of a group, by bank
   :header-rows: 1

   * - Radix
     - Step 0
     - Step 1
     - Step 2
     - Step 3
     - Step 4
   * - 4
     - 0
     - 1
     - 2
     - 3
     -
   * - 2
     - 0 and 1
     - 2 and 3
     -
     -
     -
   * - 3
     - 0
     - 1, and 2 to the radix-5 unit
     - 2 and 3
     -
     -
   * - 5
     - idle
     - 0
     - 1
     - 2
     - 3

The radix-5 unit reads a registered copy of the selected rows, so its first
adder level has no select in front of it and its results belong to the step
after the one that selected them. Radix 5 therefore starts with an idle step,
and in radix 3 the bank selected for the radix-5 unit in step 1 comes out
with bank 3 in step 2.

.. list-table:: Butterfly units
   :header-rows: 1

   * - Unit
     - Work
   * - radix 4
     - a radix-4 butterfly, two radix-2 butterflies, or the first-pass
       butterfly across the banks of a word (inputs scaled by 4, shift 1)
   * - radix 3
     - one radix-3 butterfly
   * - radix 5
     - a radix-5 butterfly, or in radix-3 passes a radix-3 butterfly on
       ``x0``, ``x1`` and ``x4`` with ``x2 = x3 = 0``, ``c3`` in place of
       ``sa``, ``t1 / 2`` in place of ``t1 / 4`` and ``k1 t2`` forced to 0,
       whose outputs 0, 1 and 4 are then ``y0``, ``y1`` and ``y2``

Every unit has four register stages and ends with the output step of its
butterflies. The rounding offset ``2^(G+s-1)`` is added with ``x0``, which is
exact because every output carries ``x0`` with weight one, and the last
register takes the sum shifted by ``G + s`` and saturated to 18 bits. The
radix-3 and radix-5 units add ``s`` to ``x0``, and when ``s`` is 0 they set
bit 3 of their guard-scaled ``x0`` terms. The radix-4 unit adds ``s`` to
``x0`` (and to ``x1`` in radix-2 mode) and sets no bit when ``s`` is 0,
because its sums carry no guard bits and need no rounding then. An idle unit
holds zero in its last register, so the results of the three units are merged
by OR and the pass itself does no rounding. The first pass rounds in the
radix-4 unit in the same way.

The saturation is split between the last register and the logic in front of
it. The negative limit and idle cycles clear the lower 17 bits of each value
through the synchronous reset of the register, and the logic in front of each
bit only adds the positive limit. The overflow flag of each value is a net of
its own with the yosys attribute ``keep``, because synthesis otherwise copies
the range check into every bit.

The constant products of the radix-5 unit, and the ``c3`` product of the
radix-3 unit, use a MULT18X18D for their upper part in place of
shift-and-add. For a split ``K`` an input is ``v = h 2^K + l`` with
``0 <= l < 2^K``, and each term ``sign * floor(v 2^-e)`` with ``e <= K``
equals ``sign * (h 2^(K-e) + floor(l 2^-e))``. The product is therefore
``h C + g(l)``, where ``C`` is an integer and ``g`` is the model's product of
``l``, held in a table. A single term one place beyond the split with a plus
sign is folded in as ``(h (2 C + 1)) >> 1``.

.. list-table:: Split constant products
   :header-rows: 1

   * - Constant
     - ``K``
     - Multiplier constant
     - Lower part
   * - k1
     - 10
     - 9,159
     - block RAM, 1,024 entries
   * - sa
     - 9
     - 15,582, halved after the product
     - block RAM shared with c3, entries 0 to 511
   * - c3, radix-5 unit
     - 9
     - 14,189, halved after the product (folded term)
     - block RAM shared with sa, entries 512 to 1,023
   * - sapb
     - 10
     - 50,425, halved after the product (folded term)
     - block RAM, 1,024 entries
   * - samb
     - 4
     - 93
     - logic, 16 entries
   * - c3, radix-3 unit
     - 10
     - 14,189, on a k1 multiplier of the radix-5 unit
     - shift-and-add of ``l``, two terms from a 16-entry table

The tables are read with the first adder level and registered again, for the
same reason as the twiddles. The registers past the first adder level are as
wide as 18-bit inputs can make them (24 bits in the radix-3 unit, 24 to 26
bits in the radix-5 unit).

The radix-3 unit takes the upper part ``h C`` of its ``c3`` product from the
two k1 multipliers of the radix-5 unit. They are free in every cycle in which
the radix-3 unit needs them, because the radix-3 unit runs only in radix-3
passes, where ``k1 t2`` is forced to zero. The radix-5 copy of the product is
cleared in those cycles, and the first-stage enable of the radix-3 unit
selects the multiplier input and constant. The lower part is the model's
shift-and-add on the ten low bits,
``14 l - floor(l/8) - floor(l/64) - floor(l/256)``, which lies between 0 and
14,177. The sum of the last two terms is read from a 16-entry table of
``l[9:6]``, so the lower part takes two adder levels.
``tools/gen_idft_tables.py --check`` compares the split product with the
model's ``c3`` product for every 21-bit input.

Every MULT18X18D takes its operands straight from registers that drive
nothing else, and its product goes straight into registers. The operand
select of the k1 multipliers (the radix-5 ``t2`` term or the radix-3 ``c3``
upper part) sits in front of their operand registers, so the radix-3 unit
passes its difference out before its own register. The scale of the ``sa``
multipliers (``sa`` or ``c3``) is a register of its own. These registers and
the enable registers that have the same inputs (``three_1`` of the radix-5
unit, ``en_1`` of the radix-3 unit) carry ``keep``, because synthesis
otherwise merges them and the merged register also drives fabric logic.
``make idft-synth`` fails if any multiplier pin is driven through logic or by
a register with other loads.

The rounded results go to five distributed RAMs of 36 bits. Row ``q`` of bank
``t`` goes to RAM ``(q + 2t) mod 5`` at address ``{half, t}``, so one bank's
rows, one row's banks and the four results of a radix-2 step each meet
different RAMs. In a radix-2 step of banks ``k`` and ``k + 1`` the radix-4
unit leaves bank ``k + 1`` in positions 2 and 3, which the write pattern of
bank ``k`` already sends to the RAMs of rows 0 and 1 of bank ``k + 1``. Only
the address of those two RAMs differs. A dual final step of radix 3 has six
results for five RAMs, and row 0 of its bank 3 is kept in a register. The
``r`` rows of a group are written one a cycle from the cycle after its final
step, at the group's addresses. The source of each output RAM and the RAM that
feeds each bank of the write-back are held one-hot in registers set one cycle
ahead, so the data pass through one AND-OR on either side of the RAMs. A
binary source select maps to about twice the logic.

The first pass reads the input buffer, runs its radix-4 butterfly across the
four banks of a word in the radix-4 unit, bypassing the twiddle stage, and
writes the word to its work group seven cycles after the read. The scheduler
uses this latency (``LATENCY_FIRST``) in the admission test and in the span
of a first pass. It must equal the delay to the bank write, because a smaller
value lets a user's next pass start before the last write of its first pass.
The benches do not detect that error (verification manual, Not covered). A
pass occupies the read port for ``M / 4`` cycles plus 6 cycles of decision
and set-up.

.. list-table:: Pass latency, row read to row write
   :header-rows: 1

   * - Pass
     - core_clk cycles
   * - first pass
     - 7
   * - radix 2
     - 14
   * - radix 3
     - 16
   * - radix 4
     - 18
   * - radix 5
     - 20

Every latency includes the bank write register.

Simulation assertions stop the run when a first-pass write meets a group
write, when the first-pass butterfly meets a group butterfly in the radix-4
unit, when a group is loaded while the previous one is still in its steps,
and when the write-back of a group starts before the previous one has
finished.

Users are admitted from the queue in order of close into a free work group,
the one freed longest ago when both are free. The oldest user has the read
port whenever its previous pass has drained. A younger user runs a pass only
while the oldest waits, and only if that pass ends at most 24 cycles after the
oldest becomes ready. A younger user's first pass is always let in because it
returns input buffer space, so a large younger user can delay the oldest once
by up to ``M / 4 + 6`` cycles. A pass starts only when its first write falls
after the last write of the pass before it, which costs at most 13 cycles (a
radix-5 pass followed by a first pass). A user's next pass starts only after
every write of its previous pass.

The open users, the user queue and the region list hold a user's size as
``M / 12``, and an illegal size is held as 1 (size 12). The quarter ``M / 4``
is three times that value, so one adder forms it at the open and one at the queue
head. A queue entry holds the keep flag, the stream, ``M / 12``, the region
base and the tag (26 bits). The quarter and the size index of the registered
head are both formed one cycle before they are used, which is exact because
the head register holds the same user in the two cycles before an admission.
The size index addresses the pass table and the read-out constants. The
first-pass span ``M / 4 + 12`` is added at the admission itself. The queue is
built as four distributed RAMs of 16 entries, and the head register is split
into four registers, one per RAM. Each of them is cleared by its synchronous
reset unless its RAM holds the head, and the head is the OR of the four. The
keep flag and the stream are read through a select, because a discard leaves
the queue in the cycle it reaches the head. The user queue and the region list
are full when their write and read pointers differ in the top bit only.

The pass table gives the table select from the radix. The latency ``L`` of a
user's next pass is kept as two thresholds, ``L + 6`` for the ready test and
``L + 5`` for the span, and the ready test compares the five low bits of the
busy count of the running group. A younger pass may run when
``busy_oldest + 17 - M_young / 4`` is not negative, which cannot wrap because
a busy count stays below 400. The pass takes ``M / 4`` only at its
start, so the ``quarter`` port is driven from the size of the running group
with no register of its own.

The pass table is read in two register stages. The first holds four quarter
tables, each for 16 size indices, and the second selects the quarter. The
pass number is set one scheduler state earlier than the table is needed, so
the table still gives this pass at ``S_SETUP``, the pass after next at
``S_START`` and the next pass from ``S_RUN``. The read-out constants are
formed in two stages as well, the size parameters in the first and the
shifts by ``a - 2`` in the second, and the table of a user starts two cycles
after it is pending.

Output sample ``n`` sits at the factor indices ``n v_f mod N_f``. After a user
is admitted, the engine works out one output sample a cycle and writes its
word address into the read-out table, in the field of its bank and the word
of its beat ``n div 4``. The factor-three and factor-five indices are kept
shifted up by ``a - 2``, so a bank address is their sum with the factor-two
word index in the low bits. The read-out reads one table word a beat and
gives each bank its address directly. Sample ``i`` of a beat comes from bank
``i v1 mod 4``, so samples 1 and 3 are swapped on the data side when ``v1`` is
3 mod 4.

Each work group has its own read-out. It starts when the group's user has
finished its passes, the last write has landed and the user's address table is
complete, and it begins with four preparation cycles. The address table is
read in the last of them, one cycle ahead of the beat. While both groups are
read out they fetch beats in turn, one beat a cycle in all, so a small user
that completes during the read-out of a large user leaves at once and frees
its group for the next user, and two large users of one lane can run side by
side. The group, the first and last flags and the tag of every beat travel
with it through the table read, the bank read and the lane select, so
``result_valid``, ``result_first``, ``result_last``, ``result_tag`` and
``result_data`` keep the timing that the latency model uses. A group's read
ports are taken in every cycle in which it fetches a beat. The group has had
no write for at least four cycles when its read-out starts, and the next user
of the group writes it no sooner than seven cycles after the read-out ends.
Banks 0 and 2 are registered after the group select. Samples 1 and 3 have four
candidate words each (bank 1 or 3 of either group), each candidate has its own
register that is cleared by its synchronous reset unless the group and the
swap choose it, and the sample is the OR of the four. The build of a table
ends when the incremented word index equals ``M / 4``.

Tables are built in order of admission, one user at a time. A user's table
takes ``4 q + 2`` cycles with ``q = M / 4``, which is two cycles to fetch its
size parameters and one cycle per sample. A builder that is idle at an
admission is pointed at the admitted group, because one group can be
admitted twice running. A younger user can finish its passes while the table
of an older large user is still being built ahead of its own. Each group
therefore has a flag that is cleared at the admission and set when the
group's table is complete, and the read-out waits for it. A simulation
assertion fails if a read-out starts before the table of its own user is
complete. Others fail if a read-out fetches from a group during one of its
writes or during a table write of its group.

Only control state has an asynchronous reset: valid flags, state machines,
pointers and counts whose value after a reset matters, and the halves of the
group collection and write-back RAMs. Data registers have none. In the pass
this includes the token and step pipelines apart from their valid and write
flags, the rows left, the step count, the read selects and the write-back
row. The engine holds 191 flip-flops with an asynchronous reset, 19 of them
in the pass. A bank write enable without reset can write one word of a work
group in the first cycle after a reset, which is harmless because every word
is written by a pass before it is read.

Engine handshakes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Low while
   * - ``open_accepted``
     - in reset and the first cycle after it, the user's region does not fit,
       64 regions are outstanding, or four users of ``open_stream`` are open
   * - ``sample_ready``
     - in reset and the first cycle after it
   * - ``close_ready``
     - in reset and the first cycle after it, while the user queue is full,
       and in the cycle after a close is taken

``result_valid`` gives one beat a cycle for ``M / 4`` cycles per user and is
never stalled. Samples of a stream go to the user of that stream opened last,
and a close applies to the oldest open user of its stream. A sample shown in
the cycle of an open goes to the user opened before it, so a driver shows the
first sample of a user after the open's answer. A user closed with
``close_keep`` low is dropped and its region returned. A sample or close with
no open user on its stream is accepted and ignored. An illegal ``open_size``
is computed as size 12. A reset clears the queue, the regions and every user
in progress.

Lane
----

A lane serves streams ``2k`` and ``2k+1`` in core_clk. The front end reads
the lane records and drives the engine. The engine writes each kept user into
the symbol buffer and the estimator taps the same result stream, so a user's
sums are complete a few cycles after its last beat. The divider turns the
sums into the report and the demapper factors, and the demapper reads the
user back and writes its packet into the output FIFO. Users leave in
end-marker order. The lane is modelled by ``run_lane`` in ``model/lane.py``
and its arithmetic by ``model/backend.py``.

Front end
~~~~~~~~~

The record FIFO's read port and the lane can be placed far apart on a full
die, so every signal of the lane's record port ends or starts at a register
with no logic on the port side. ``record_data`` and ``record_valid`` are taken
into an input register in every cycle with ``record_ready`` high,
``record_open`` and ``record_valid`` are copied into two flags in every cycle,
and ``record_ready`` is a register output. The front end reads a head register
of its own, and a spare register between the input and head registers covers
the cycle that the registered ready needs. Records pass at one a cycle when
the front end takes one a cycle.

.. list-table:: Record input stage
   :header-rows: 1

   * - Figure
     - Value
   * - FIFO pop to the record at the front end
     - 2 core_clk cycles
   * - Records popped while the front end stalls
     - up to 2 (input and spare registers)
   * - Throughput
     - one record a cycle
   * - ``record_ready`` after reset
     - low for the first 65 cycles after the release

``record_ready`` is computed for the next cycle on the assumption that a
record arrives whenever ready was high. It is low only while the spare
register holds a record, and for the first 65 cycles after reset while the
completion flags are cleared. A record that is still at the port, or that was
taken in the previous cycle, counts as open for the front end, because the
FIFO keeps the records that it took before a close.

A symbol start clears the user lists and the user entries fill them. A count
above 16 is taken as 16 and a clip level of 0 as 1. Samples of a stream
belong to its listed users in index order, each taking exactly its size, and
samples beyond the last listed user are discarded. ``open_valid`` is shown for
exactly once before a user's first sample, and the front end waits for
``open_done`` with the sample at its input, three cycles in all. If
``open_accepted`` is low the user is dropped, its samples are discarded and
``event_overflow`` pulses. A sample waits in a one-word register while
``sample_ready`` is low, and opens and closes wait for that register to
empty, so the engine sees each stream's opens, samples and closes in record
order.

An end marker releases its user. A user whose verdict is good, whose samples
have all arrived and which the engine took is closed with ``close_keep`` high
if the symbol buffer has room, and otherwise with ``close_keep`` low, status
lost and an ``event_overflow`` pulse. Every other opened user is closed with
``close_keep`` low. Status is good, corrupt for verdict 1 and lost otherwise.

Each released user takes one slot of the 64-entry release queue, and the slot
number is its ``close_tag``. After the last listed user of both streams a
symbol-end slot follows, at once for a symbol with no users. An abort, a new
symbol start, or the input FIFO read side closing with no record left
releases every listed user without an end marker (stream ``2k`` first, in
index order) with status lost and then writes the symbol-end slot. The front
end stalls the input FIFO only while the release queue is full or the engine
holds ``close_ready`` or ``sample_ready`` low, so user lists and end markers
are never dropped in the lane.

The modulation, the size and the written, opened and done flags of the
lane's 32 users are kept together in one 32 x 12-bit distributed RAM with one
read port. The read address is the current user of a sample record's stream,
the user of an end marker or the scanned user of the release scan, and every
write is a read-modify-write at the read address. A 32-bit touched vector is
set by every write and cleared by a symbol start. An untouched entry reads as
all zero, which gives no flag and the default of QPSK of size 12.

The flag bits of each stream's half of the lists are also written into a
16 x 3-bit copy per stream, which is read at that stream's current user. The owner
tests of a sample record (user listed, first sample of an unopened user, user
opened, user done) are made for both streams from these copies and the stream
registers, so only the stream select lies between the head register and the
front end's ready. The size of each stream's current user is copied into a
register whenever a sample of that stream is at the input. The copy lags a
change of user by one sample, which cannot change the last-sample compare
because every user has at least 12 samples.

The release queue is kept in two 64-entry distributed RAMs. The head copy
holds every field of an entry except the symbol buffer base, together with the
size index of the slicer amplitude. The base of the head user is the read
position of the symbol buffer ring, which advances by ``M / 12`` units on
every release of a kept user. The tag copy holds the base, the modulation and
the slicer amplitude ``A`` and is read at the engine's ``result_tag``. ``A``
is read from the table block RAM while the front end holds the user's
modulation and size, which it does for at least one cycle before the push.

Symbol buffer
~~~~~~~~~~~~~

The symbol buffer holds 6,144 samples as 1,536 beats of four 36-bit samples.
It is built as a 1,024-beat part of eight DP16KD in 1,024 x 18 mode and a
512-beat part of four DP16KD in 512 x 36 mode. A read selects between two
block RAM outputs, and the selected data is registered once more. The buffer
is a ring in end-marker order. A kept user reserves ``M / 4`` beats at its
close and returns them when the demapper has read it. Each result beat is
written at the address held in the user's estimator slot, which starts at the
user's base and advances by one a beat, so interleaved beats of two users land
in their own places.

The ring is counted in units of three beats, one size step of 12 samples, so
it holds 512 units. The write and read positions are 9-bit unit counts that
wrap by themselves, a base is three times its position, and the free space is
a unit count compared with ``M / 12``. Elaboration stops if ``BUFFER_BEATS``
is not 1,536.

Both parts carry the yosys attribute ``no_rw_check``. A read never meets a
write to its own address, because the demapper reads a user only after its
last beat has been written, so no collision logic is needed.

Estimator
~~~~~~~~~

Every component ``y`` of a sample is sliced on its magnitude with the unit
amplitude ``A`` of the user's size and modulation,
``A = round(2^(15 - S(M)) sqrt(M / n))`` with ``n`` = 2, 10 and 42 for QPSK,
16QAM and 64QAM. The decision has the sign of the sample (zero counts as
positive) and the level ``m = min(2 floor(|y| / 2A) + 1, m_max)``, with
``m_max`` 1, 3 and 7. A magnitude on a threshold goes to the outer level.
``A`` comes with the tag from the release queue and is registered with the
beat, together with ``3A``. The thresholds ``2A``, ``4A`` and ``6A`` are
multiples of 2, 4 and 2, so the decisions compare ``|y| >> 1`` with ``A``,
``|y| >> 2`` with ``A`` and ``|y| >> 1`` with ``3A``. The amplitude table sets
how many upper bits they need.

.. list-table:: Slicer amplitude ``A`` over the 34 sizes
   :header-rows: 1

   * - Modulation
     - Smallest ``A``
     - Largest ``A``
     - Thresholds used
   * - QPSK
     - 16,826
     - 31,727
     - none
   * - 16QAM
     - 7,525
     - 14,189
     - ``2A`` below ``2^15``
   * - 64QAM
     - 3,672
     - 6,924
     - ``2A`` and ``4A`` below ``2^15``, ``6A`` below ``2^16``

A magnitude of ``2^15`` or more is above ``2A`` and ``4A`` of every user that
uses them, and a magnitude of ``2^16`` or more is above every ``6A``. Each
compare is therefore the OR of a test of those upper magnitude bits and a
carry chain of 14, 13 or 15 bits on ``A`` (14 bits) or ``3A`` (15 bits). A
compare that the modulation does not use is masked to zero. The compares hold
only for 16QAM amplitudes below ``2^14`` and 64QAM amplitudes below ``2^13``.
``tools/gen_correction.py`` refuses a table outside these limits, and
simulation flags any beat whose amplitude lies outside the ranges of the
table above (``$error`` in ``lane_estimator``).

.. list-table:: Sums per user, over I and Q of every sample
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

A square is at most ``2^34``, a beat adds at most ``2^37`` and a user has at
most 300 beats, so ``Y`` fits 46 bits. ``R`` is at most ``2,400 x 7 x 2^17``
and ``D`` at most ``2,400 x 49``, which fit 32 and 17 bits. The model bounds a
component only by the engine's 18-bit saturation, so ``Y`` and ``R`` keep
their full width.

Every level gives ``m^2 = 1 + 8 T`` with ``T`` = 0, 1, 3 or 6, and every beat
has exactly eight components, because a user's size is a multiple of 12. A
beat therefore adds ``8 (1 + sum of T)`` to ``D``, and the three low bits of
``D`` are always zero. The energy tree sums the three-bit values ``T``, and
the accumulator holds ``D / 8`` in 14 bits. The finished ``D`` keeps its 17
bits and its place in the sums memories.

The error sum against the decisions is not accumulated. The divider forms
it exactly from the three sums as
``E = sum of (|y| - m A)^2 = Y - A (2 R - A D)``, which saves an error
subtractor and its threshold select on each of the eight components. The
eight squares of a beat take eight MULT18X18D. Six of the eight correlation
terms ``|y| m`` are a single adder each, formed as ``2|y| - |y|``,
``2|y| + |y|``, ``4|y| + |y|`` or ``8|y| - |y|``, so the shifted operand is a
choice of three and the sign of the second operand is the carry-in of the
adder. The other two are formed on two further MULT18X18D.

The slot and buffer address of a beat are decided in the cycle in which the
beat arrives, and the beat is written to the symbol buffer from registers one
cycle later. The address is advanced once, from the address selected for the
beat (the user's base on a first beat, otherwise the address held for its
slot). The sums are complete four cycles after the beat register.

.. list-table:: Estimator pipeline, counted from the beat register
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - beat, the multipliers' copy of the beat and the thresholds registered,
       symbol buffer write
   * - 1
     - magnitudes, decisions, squares registered
   * - 2
     - correlation terms, levels, pair sums of squares
   * - 3
     - sums of four correlation and energy terms, quad sums of squares
   * - 4
     - beat sums, accumulation, the last beat writes the finished sums

The eight multipliers read a copy of the beat of their own, which is loaded
from the engine result on every valid beat. The beat register drives the
symbol buffer write data and the slicer, and the copy can be placed beside
the multipliers, so the route from the engine ends in a register and never
runs on through a multiplier in the same cycle. The load enable also keeps
synthesis from merging the two registers. The eight squares are registered
directly behind their multipliers, and the tree adds them in full width: four pair sums of 36 bits in stage 2, two quad
sums of 37 bits in stage 3 and the 38-bit beat sum in stage 4.

The running sums are held in two slots of flip-flops, so the result beats of
at most two users may interleave. Distributed RAM for two entries of 95 bits
would take 25 TRELLIS_DPR16X4, which cost more cells than the slot select. A
user takes a free slot with its first beat and frees it with its last. The
finished sums are written by tag into two DP16KD used as 128 x 36-bit memories
(low and high), addressed by the word number and the tag.

.. list-table:: Finished sums per tag
   :header-rows: 1

   * - Memory
     - Word 0
     - Word 1
   * - low
     - ``R`` (35:4), ``D`` bits 3 to 0 (3:0)
     - ``Y`` bits 45 to 23 (22:0)
   * - high
     - ``D`` bits 16 to 4 (35:23), ``Y`` bits 22 to 0 (22:0)
     - unused

Word 0 of both memories is written with the last beat. The upper part of
``Y`` waits in a two-entry queue and is written in the first cycle without a
last beat, and the user's done flag is set with that write, seven cycles
after the engine shows the last beat or eight when two last beats come back
to back. Two users hold slots and a user has at least three beats, so three
last beats span at least five cycles and at most two upper parts wait at a
time. Both memories carry
``no_rw_check``, because the divider reads a tag only after its done flag is
set.

Divider
~~~~~~~

The divider works in base-2 logarithms with 12 fraction bits. For an integer
``x > 0`` with its leading one at bit ``e``, ``L(x) = 4096 e + TL[f]``, where
``f`` is the eight bits below the leading one (zero-filled when ``e < 8``) and
``TL[f] = round(4096 log2(1 + (2f + 1)/512))``. The antilogarithm with ``r``
fraction bits is ``X(v, r) = floor(TX[v[11:4]] 2^(floor(v/4096) + r - 16))``
with ``TX[f] = round(65536 2^((2f + 1)/512))`` (17 bits). Both tables have 256
entries, and every shift of a negative value rounds toward minus infinity.

The bias is ``b = R / (A D)`` and the bias-corrected error power is
``N = E - (R - A D)^2 / D``, which keeps ``E`` at full precision at 25 dB.
The steps are:

#. ``P = A D`` (33 bits), ``S = max(R, 1)``, ``delta = S - P``.
#. ``E = Y - A (2 R - P)``, with ``2 R - P`` (34 bits signed) split at bit 17
   into two products. The result is exact in 46 bits.
#. ``s = max(bitlength(E) - 18, 0)`` and ``Em = E >> s``.
#. ``Cm = min(X(2 L(|delta|) - L(D) - 4096 s, 0), 2^18)``, or 0 when
   ``delta`` is 0.
#. ``Nm = max(Em - Cm, 1)`` and ``LN = L(Nm) + 4096 s``.
#. ``LSINR = 2 L(S) - L(D) - LN`` and ``Lb = L(S) - L(P)``.
#. ``q_raw = floor(((LSINR >> 2) 12330 + 2^19) / 2^20)`` and
   ``q_b = floor(((Lb >> 2) 24660 + 2^19) / 2^20)``, in quarter-dB steps.
#. ``q = q_raw + T[mod][class][clamp(q_raw + 24, 0, 127)]`` (SINR correction
   below).
#. ``qs = clamp(q, -160, 200)`` and ``LG = floor((21770 qs + 32) / 64) - Ln``,
   with ``Ln`` = 4096, 13607 and 22087 for QPSK, 16QAM and 64QAM.
#. ``G = min(X(LG, 8), 2^24 - 1)`` and ``Lc = LG + L(D) - L(S)``.

``D / R`` removes the bias and the constellation step from a sample, and
``G = 10^(q/40) / n`` is the reciprocal noise variance in constellation
units. The demapper gets their product ``c = G / (b A)`` as a 17-bit mantissa
``TX[Lc[11:4]]`` with a shift ``f = floor(Lc / 4096) - 8`` (8 bits signed), and
``G`` itself (24 bits, 8 fraction bits) for the region limits. The sequence
takes 33 cycles on one MULT18X18D, which also forms ``P`` and both products of
``E``. The logarithm and antilogarithm tables share one DP16KD, and the two
antilogarithms share one right shift of the table mantissa. ``A`` is read
through the table port of the correction offsets, addressed by the user
being divided while the divider is idle. That user is stable for at least two
cycles before a start, so ``A`` is in the port's output register at step 0.
The divider starts as soon as its user's last beat has been summed, ahead of
the demapper, as described under Shared divider.

``R`` is taken at the start. The zero test that forms ``S`` is made one cycle
later on the held ``R``, because ``R`` comes from a block RAM output without
its output register. Counting the cycles of the sequence from 0, ``S`` is
first read in cycle 1, ``D`` is read from the sums memories up to cycle 3, and from cycle 3 the low
memory is addressed at word 1. The whole of ``Y`` is read in cycle 4.
``2 R - P``, ``S - P`` and ``S`` are formed from ``R`` and the product
register, which holds ``P`` from cycle 2 to cycle 4, and one subtractor
removes both products from ``Y`` in cycles 5 and 6.

``E`` is normalized through the logarithm pipeline, which is 46 bits wide,
and has no leading-one encoder or shifter of its own. It enters the pipeline
in cycle 7 like any logarithm operand. Its leading-one position is raised to
at least bit 17 in cycle 8, and in cycle 9 the 18-bit window below and
including the leading one is ``Em``, while ``s`` is that position less 17.
The same window gives the table address of every logarithm (its bits 16 to
9). The logarithm result of cycle 11 is not used. The window shift goes in
three steps (by 16, by 4 and by 1) and the antilogarithm shift in two (by 4
and by 1). Within the leading-one encoder, the bit inside the leading group
is selected by the same priority as the group.

The saturation of the report fields to 10 bits tests whether bits 11 to 9
are all equal. The other compares with constants (``q_raw`` against the
correction range, ``qs`` against -160 and 200, the size class of ``M / 12``,
the antilogarithm exponent against 16 and 18 and the clamp of the shift to
31) are gate chains on the bits or tests of the upper bits, so none of them
takes a carry chain. The test ``Nm = max(Em - Cm, 1)`` uses the sign and a
zero test of the 19-bit difference.

Shared divider
~~~~~~~~~~~~~~

Lanes 0 and 1 share one divider, and lanes 2 and 3 share another. The shared
divider is ``lane_divider`` with ``PORTS`` set to 2. Each lane keeps its own
estimator sums, table block RAM, release queue and demapper. The divider reads
the sums and the table port of the lane it serves, and it holds the results of
each lane until that lane's next division. A lane built with
``SHARED_DIVIDER`` low contains its own one-port divider, which is the
configuration of the lane testbench. The top level sets it high.

.. list-table:: Lane ports to a shared divider
   :header-rows: 1

   * - Field
     - Direction
     - Width
     - Use
   * - ``start``
     - lane to divider
     - 1
     - request, one cycle
   * - ``amplitude_address``
     - lane to divider
     - 10
     - table address of the user's amplitude
   * - ``modulation``, ``size12``
     - lane to divider
     - 2, 7
     - taken at the start
   * - ``square_sum``, ``correlation_sum``, ``energy_sum``
     - lane to divider
     - 46, 32, 17
     - ``Y``, ``R`` and ``D`` from the lane's estimator
   * - ``correction_word``
     - lane to divider
     - 18
     - output register of the lane's table port
   * - ``done``
     - divider to lane
     - 1
     - results ready, one cycle
   * - ``sums_upper``
     - divider to lane
     - 1
     - selects the upper part of ``Y`` in the estimator
   * - ``correction_address``
     - divider to lane
     - 10
     - table port address, ``amplitude_address`` while the lane is not
       served
   * - ``sinr_raw``, ``sinr``, ``bias``, ``factor_mantissa``,
       ``factor_shift``, ``gain``
     - divider to lane
     - 10, 10, 10, 17, 8, 24
     - results, held until the lane's next division

Division ahead of the demapper
""""""""""""""""""""""""""""""

The lane divides each kept user as soon as its sums are complete, while the
demapper still streams the users before it. A look-ahead pointer walks the
release queue in order, passes over flagged users and symbol ends, and stops
at the next kept user. The demapper reads the head of the queue only in its
idle state, so the look-ahead reads the queue through the same port in every
other cycle. The estimator's sums port is addressed by the look-ahead tag. The
look-ahead user's modulation and size are held in registers for at least two
cycles before the request, so its amplitude is in the table port's output
register at step 0.

The estimator's completion of a tag is kept as one bit per tag in a 64 x 1
distributed RAM. The bit is set by ``done_valid`` at ``done_tag`` and cleared
when the look-ahead takes the user's factors, which is the last time the bit
of that tag is read. A done wins the write port, and a clear that meets a
done waits in a register for the next cycle without one. The clear has
several cycles to land, because the tag is pushed again only after the
demapper has streamed and popped the user. After reset the 64 bits are
cleared in 64 cycles while records are held off.

One finished result waits in the divider. When the demapper asks for the
factors of its head, which is then the look-ahead user, the result is copied
into the lane's own registers and ``divide_done`` is asserted in the next
cycle. The look-ahead then moves on and can start the next division at once,
because the demapper reads the copy through its setup and report states. The
demapper's ``head_done`` input is tied high.

Arbitration
"""""""""""

A request that finds the divider idle starts in the same cycle. Otherwise it
is held, and it starts in the cycle in which the running division asserts
``done``. When both lanes ask in one idle cycle, the lane that was not served
last wins. A division holds the divider for 33 cycles, so a request waits at
most 33 cycles, and no lane waits for two divisions in a row. The results and
the order of every lane are those of a lane with its own divider.

.. list-table:: Divider timing in core_clk cycles
   :header-rows: 1

   * - Figure
     - Own divider in series
     - Shared, divided ahead
   * - Demapper cycles per kept user with its factors ready
     - ``M + 55``
     - ``M + 23``
   * - Sums complete to ``divide_done``, divider free
     - 34
     - 35
   * - Sums complete to ``divide_done``, worst
     - 34
     - 68
   * - Wait of a request for the other lane's division, worst
     - none
     - 33

The look-ahead normally stands on a user before its sums are complete. When
the demapper passes a flagged user or a symbol end before the look-ahead does,
the division starts 3 cycles after the demapper's request, and
``divide_done`` follows at most 70 cycles after it.

Throughput
""""""""""

The two lanes of a pair need at most 2,112 of the 4,320 cycles of a symbol
from their divider (32 kept users each). A demapper that is behind has the
division of its next user done while it streams the current one, so it loses
cycles to the other lane only on users that stream in fewer cycles than two
divisions take. ``tb/lane_dev/pair_demapper_time.py`` models two lanes with
every user ready at the start of the symbol and searches the other lane's
users and offset. For the worst mix of the latency model (fourteen users of
12, one of 60 and one of 972 on each stream, QPSK) it gives the demapper
times below. ``make lane-dev`` runs it with the symbol period as its limit.

.. list-table:: Demapper time per lane for the worst mix, cycles of 4,320
   :header-rows: 1

   * - Configuration
     - Cycles
   * - Own divider in series
     - 4,291
   * - Own divider, divided ahead
     - 3,300
   * - Shared, other lane with up to 32 users of one size up to 300
     - 3,811
   * - Shared, both lanes with the worst mix
     - 4,060

The shared configuration needs the look-ahead, because sharing without it
exceeds the symbol period (design review, A2).

SINR correction
~~~~~~~~~~~~~~~

Decision errors make the raw SINR read high at low SINR (QPSK at a true 0 dB
reads about 3.3 dB, 64QAM reads 14.5 to 18 dB for any true SINR up to 15 dB).
``T`` holds offsets per modulation and size class (``M`` up to 60, up to 192,
up to 480, above), indexed by the raw value. Raw values below -6 dB use the
first entry and above 25.75 dB the last, which is 0.

``tools/gen_correction.py statistics`` derives ``T`` from the model's own
estimator and engine. It draws users with ``model/stimulus.py`` at true SINR
from -4 to 36 dB in 0.5 dB steps on seeds 0 to 971, inverts the curve of the
mean raw SINR, and refines each entry four times by the mean error left at the
true SINR the entry maps to. It writes ``model/correction.py``, and
``tools/gen_correction.py rtl`` writes ``rtl/lane/lane_tables.sv`` from the
model (``make lane-correction`` runs both).

Demapper
~~~~~~~~

A component is scaled to
``u = clamp(round(y c_m 2^f), -(2^24 - 1), 2^24 - 1)``, rounding by adding one
half before the shift, so ``u = G z`` for the sample ``z`` in constellation
units and ``u`` shares the 8 fraction bits of ``G``. With ``a = |u|``:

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
     - ``sgn(u) 4a`` for ``a < 2G``, else ``sgn(u) (8a - 8G)``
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

The values are continuous at the region limits. The limit on ``u`` can change
the third 64QAM bit when ``G`` is near ``2^24 / 6``, so the RTL limits ``u``
exactly as the model does. Each value ``v`` becomes
``floor((v + 128) / 256)`` clipped to the symbol's clip level. The Gray maps
are those of 3GPP TS 38.211, "NR; Physical channels and modulation", section
5.1, and the LLRs of a sample are written in label order ``b0`` (I sign),
``b1`` (Q sign), ``b2`` to ``b5``.

Each component takes two MULT18X18D. The factor ``c_m 2^f`` is applied as
``y (c_m 2^s)`` followed by a 27-bit window at bit ``17 w`` of the product, so
the multipliers do every shift except a choice among three windows. With
``e = -1 - f`` the window and the pre-shift are chosen as below, and the
window holds ``t = floor(y c_m 2^(f+1))``. ``c_m 2^s`` has at most 33 bits and
enters the multipliers as a low part of 17 bits and a high part of 16 bits. It
is formed on the I multiplier in the report cycle of each user and needs no
shifter. A nonzero product with ``f > 7`` overflows the window and
saturates, as in the model.

.. list-table:: Multiplier pre-shift and window
   :header-rows: 1

   * - ``e``
     - Window ``w``
     - Pre-shift ``s``
   * - below -16
     - 0
     - 16
   * - -16 to 0
     - 0
     - ``-e``
   * - 1 to 17
     - 1
     - ``17 - e``
   * - 18 to 34
     - 2
     - ``34 - e``
   * - above 34
     - 2
     - 0

The window is folded to ``T``, which is ``t`` with every bit inverted for a
negative product, and ``T`` is set to ``2^25 - 2`` when the window overflows
or ``T`` reaches ``2^25 - 1``, so ``T`` is kept to 25 bits. Then
``a = (T + 1) >> 1`` is ``|u|`` limited to ``2^24 - 1``, and each distance
``a - kG`` is ``(T - (2kG - 1)) >> 1``, one subtractor each. No adder forms
``a`` itself. The limits ``2kG - 1`` are the per-user constants ``G - 1`` and
``3G - 1`` with ones appended (``12G - 1`` is ``3G - 1`` with two ones), and
``3G - 1`` is formed as ``2G + (G - 1)`` by a 27-bit adder.

The LLR terms are formed in units of ``2^-6``. A distance ``dk = a - kG`` is
kept to 11 bits with a flag that it lies in -1,024 to 1,023, which holds when
bits 28 to 11 of its difference are all equal (tested as the exclusive OR of
adjacent bits), and ``a`` is carried by the low 11 bits of ``T`` with a flag
for ``a >= 1,024``. Every LLR that can leave its clip level is formed from
these. In region ``r`` (the number of the limits ``2G``, ``4G`` and ``6G`` at
or below ``a``) the sign-bit value is ``(r + 1)(a - rG)``, which is ``a``,
``a + d2``, ``3 d2`` or ``2 d2 + 2 d4``, and it is at least ``a``. The second
64QAM bit is ``-(d4 + d2)``, ``-d4`` or ``-(d4 + d6)`` for ``a`` below ``2G``,
below ``6G`` or above, and the second 16QAM bit is ``-d2``. The third bit is
``d2`` below ``4G`` and ``-d6`` above. The adder of the second bit selects
both its operands first (``d2`` or ``d4``, and ``d2``, ``d6`` or zero), so the
16QAM case needs no select behind the adder. A term with a flagged operand is
forced to the clip level of its sign. A negated value ``v`` is rounded as
``~floor((v - 33) / 64)``, which equals ``-floor((v + 32) / 64)``. The clip
compare relies on a clip level of at least 1, which the front end ensures.

LLRs go to the packer in chunks of 30 bits, which is one 64QAM sample, three
QPSK samples or one and a half 16QAM samples. The header and the report are
three further chunks behind six bits (``0xA`` and the lane number) that the
packer and the CRC take as preset. The packer takes one 24-bit half word from
each chunk, or two when the pending bits and the chunk fill 48 bits, and pairs
the halves into words. When ``M / 12`` is odd at QPSK or 64QAM the last word
is completed by one chunk of zeros.

A data chunk is assembled in the chunk register itself. At QPSK the register
shifts in each 10-bit sample. For the second 16QAM sample of a group it
shifts in the upper 10 bits of the sample, and the lower 10 bits of every
16QAM sample are kept aside for the third chunk of the group.

The CRC is updated with 30 bits per chunk, starting from the CRC of the six
preset bits. The zero chunk of an odd user adds six bits more than the packet
has, so the CRC word carries the register with six zero steps undone.

The LLR word count by modulation and size and the pre-shift and window by
``f`` are read from one DP16KD, the first as the entry is taken and the
second as the divider finishes.

Packets and symbol-end entries pass through a 16-entry word FIFO in
distributed RAM. A sample is read, and a header chunk or a closing entry is
started, only while the FIFO held at most 6 entries in the cycle before. The
entries that follow from it are written within 10 cycles, and no 12
consecutive cycles write more than 8 entries (5 in every 8 chunks of 64QAM,
and the header and report words back to back), so the FIFO never holds more
than 14.

.. list-table:: Demapper cycles
   :header-rows: 1

   * - Item
     - Cycles
   * - Kept user of ``M`` samples, factors ready
     - ``M + 23``
   * - Extra when ``M / 12`` is odd, at QPSK and 64QAM
     - 1
   * - Flagged user
     - 6
   * - Symbol end
     - 3
   * - Sample read to its chunk in the FIFO
     - 10

When ``packet_open`` falls in the middle of a packet the rest of that packet
is discarded, and once the output FIFO is open again the lane writes a lost
packet for the cut user before the next packet. The CRC of that packet is
formed one bit a cycle in 96 cycles from the cut. When ``packet_open`` is low
between packets the writer waits and nothing is lost. After a core_clk reset
the FIFO reopens only once its read side has sent the words written before
the reset, up to 512 per lane, and the writer waits for that too.

A tx_sclk reset holds the FIFO closed from its read side, which the FIFO's
``wr_held`` output (``packet_held`` at the writer) shows. From the 257th held
cycle until the FIFO reopens the writer takes every word and drops it, so the
lane keeps running and holds no user through the reset. Packets and symbol-end entries that reach
the writer while the FIFO stays closed are dropped whole, like the entries
that the FIFO drops at its close. A packet that is still being dropped when
the FIFO reopens is sent as lost, unless the lost packet of a cut user is
still waiting, in which case it is dropped too. At most one lost packet
waits at a time, because no packet passes while one does.

The packet port is not registered. ``packet_valid`` and ``packet_data`` come
from the writer's output select, and ``packet_ready`` and ``packet_open``
feed its state logic. A register stage between the writer and the port would
hold a word that the FIFO loses when it closes while the writer has already
counted it as sent, so a packet cut after its last word was handed over would
get no lost packet. Such a stage belongs inside the writer, where the cut
decision can follow the registered word.

The constant loads of the writer's checksum and bit count use the
flip-flops' synchronous set and reset. The writer registers the header bit
for the next count, which keeps the header select out of the checksum taps.

Reset
~~~~~

The core reset reaches only the lane registers whose value after reset
matters, which are listed below. Every other lane register is written before
it is read: in every cycle, at a symbol start, at a user's end marker or scan
step, on a valid result beat, at a division start or in the demapper's idle
state. Those registers have no reset, and after a core reset in the middle of
traffic they keep old values that no port shows. The engine takes its open,
sample and close fields only while the matching valid is high. The open and
close fields keep their reset all the same, because the lane synthesized with
the real engine took about 120 LUT4 more without it.

.. list-table:: Lane registers on the core reset
   :header-rows: 1

   * - Unit
     - Registers
     - Flip-flops
   * - record input
     - ``input_loaded``, ``input_used``, ``spare_valid``, ``head_valid``,
       ``record_ready``
     - 5
   * - release queue, ring and look-ahead
     - ``queue_write``, ``queue_read``, ``read_unit``, ``flag_clear``,
       ``demapper_idle``, ``ahead``, ``ahead_loaded``, ``requested``,
       ``prepared``, ``asked``, ``divide_done``, ``settle``,
       ``clear_waiting``
     - 46
   * - front end
     - ``state``, ``in_symbol``, ``scanning``, ``free_units``,
       ``write_unit``, ``open_valid``, ``open_stream``, ``open_size``,
       ``sample_valid``, ``close_valid``, ``close_stream``, ``close_keep``,
       ``event_overflow``
     - 42
   * - estimator
     - ``valid``, ``slot_busy``, ``waiting``
     - 9
   * - divider
     - ``busy``, ``step``, ``done``, ``waiting``, ``port``
     - 8 with one port, 10 with two
   * - demapper
     - ``state``, ``fifo_write``, ``fifo_read``, ``flight``,
       ``factor_load``, ``chunk_valid``, ``chunk_checksum``, ``chunk_end``
     - 32
   * - writer
     - ``state``, ``in_packet``, ``owed``, ``summing``, ``closed_time``,
       ``event_flagged_user``
     - 17

The state machines are counted as synthesis encodes them, one hot. A lane
with its own one-port divider has 159 flip-flops on the reset.

Transmitter
-----------

The transmitter (``tx_core``) sends one word to the output gearing in every
tx_sclk cycle: the output sync word, a segment header, a packet word or the
idle word. The word sequence from reset is bit-exact to ``transmit()`` in
``model/link_out.py``, and ``decode_link()`` in the same file reassembles the
packets as the decoder card does.

Each lane has a pull register and four lookahead slots. An entry is decoded on
its way into a slot, and a sending lane keeps four entries in its slots, so
the entry behind a segment's last word is visible when the third-last word is
read. The FIFO head and level enter registers directly, so no path runs from
the FIFO head through the arbiter back into the read pointer. Entries present
on a lane are counted as the entries pulled plus the FIFO level, which can
only understate. A slot is ready when that count reaches the position one past
its segment.

Positions are counted modulo 1,024. A finish position counts as reached unless
the present count less the finish position falls between 768 and 1,023. The
test is exact because a held segment never finishes 256 or more entries
beyond the present count, and the present count never runs more than 767
entries past a held finish, since the FIFO level is at most 512. The slack
sign test uses the same window, and a simulation assertion in ``tx_core``
stops on any level above 512.

The readiness compares are registered a cycle ahead of the slot flags, from
the present count of the cycle before. A slot written in that cycle has no
finish position yet, so its compare is formed from the FIFO level, the
segment length and whether the pull register kept an entry, because the
present count less the write position is always the level plus that flag
less three. A simulation assertion stops when a registered compare differs
from the compare of the present count and the slot's finish.

Entries that take no link slot are read when they reach the head of a lane
between packets. A symbol-end entry is queued for the latency measurement
(at most four wait on a lane), and any other entry without the first-word
flag, or with both flags set, is dropped.

Each lane writes every entry that it takes from its FIFO into two 16-entry
distributed RAMs at its pulled position. One holds the whole 48-bit word for
the head read. The other holds 28 bits for the inspect read: the stream,
user, symbol and status, the LLR word count less 61 and the single-segment
flag. The flag and the difference are formed on the take side, because a
decode or a subtraction after the RAM read would be the worst path. The
difference is the number of words that remain after a first segment of 64
words, and for a single segment its low seven bits with bit 6 inverted give
the segment length (count + 3). The inspect read is used only for
an entry that is held in a slot. Between packets and on the first segment of
a packet, the RAM row at inspect holds the same entry as the slot.

The pull register keeps only the flags, the top byte and the LLR word count of
the entry. The slot registers keep only the flags that steer the reads (start,
end, readiness, drop and skip) and the finish position, which the four
readiness compares of a lane need side by side. The skip flag says whether an
entry other than a symbol end is read without a link slot. The inspect and
read positions are four bits wide, since the pulled position runs at most five
entries ahead of the read position. The symbol-end queue of each lane holds
at most four entries in an eight-row ring and the queue of symbol starts is a
16-entry ring, both in distributed RAM. The row past the last entry of the
symbol-end queue is written in every cycle, and reading a symbol end only
moves the write position on, so the read decision drives no write enable of
the ring.

Between packets the read position and the inspect position are equal, and the
head entry is decoded through the inspect selects. An entry at inspect is read
without a link slot when it is a symbol end with room in its queue, a stray
word, or a packet start that is dropped on a close. That decision selects the
registered skip flags and the registered queue-full flag with a one-hot copy
of the inspect position (``inspect_one``), which saves a LUT level against a
binary select. A slot's drop flag is registered beside its readiness. It marks
a packet start that was not written at the last edge and whose finish
position has not been reached. The word that a lane sends next is read from
its RAM one cycle early into one register shared by all lanes. Both the RAM
address and the lane select are registers. The address (``head_position``)
is the read position plus the lane's pop and is formed from the next read
position, the pop strobe and its next value. The lane select (``lane_next``)
follows the decision. After a decision without a grant it may name the wrong
lane, which is harmless because no segment is sent two cycles later. A
sending lane is busy, so only its own pops move its read position, and a
consume never falls in the cycle of a pop or the cycle before one.
Simulation assertions in ``tx_core`` stop on a decision in the cycle after a
turn change, on a lane select that differs from the granted or active lane,
on a consume beside a pop and on an ``inspect_one`` that differs from
``inspect``.

The view, comparison and next-segment fields, the segment word, the deficit
refill bound and the head, comparison and report fields of the latency pairing
have no reset. Each of them is loaded before it is read, and every register
that steers the arbiter, the lookahead or the latency reports keeps its reset.

Arbitration
~~~~~~~~~~~

A decision is taken when no segment is being sent and on the last word of a
segment, but not in the three cycles after a grant. Segments of three words
or more therefore follow each other with no idle slot. A two-word segment is
followed by one idle slot and a one-word segment by two. No legal user ends
in a one-word segment, and only the QPSK user of 300 ends in a two-word
segment (63 LLR words and 66 packet words, sent as segments of 64 and 2).

The candidates are the ready lanes whose segments belong to the oldest
symbol. A lane of a younger symbol is served when no lane of an older symbol
has a whole segment ready. The candidates share the link by deficit
round-robin in words. A segment costs its packet words plus one, and the
quantum is 65 words.

* The lane holding the turn keeps it while it is a candidate and its deficit
  covers its next segment, and the cost is taken from its deficit.
* Otherwise the turn passes to the next candidate in lane order, whose
  deficit becomes ``min(deficit, 65) + 65 - cost``. The lane that lost the
  turn keeps its deficit if it was ready and loses it if not.

A lane holds the stream, user and symbol of a packet in its view registers
while it is inside the packet. The view is loaded from the inspect read on
the first segment, and the inspect position moves only in the cycle after the
grant, so the view of that cycle already holds the packet fields. The
comparison stage registers, for each pair of lanes, whether the first is
ready and holds an older symbol than the second (one subtraction per pair),
and whether the lane holding the turn is ready and its deficit covers its
next segment. The turn used for that stay test is the one of the cycle
before the decision, which is exact because the turn moves only on a grant
and no decision falls in the cycle after a grant. The order of the search
from the turn is held in twelve precedence bits loaded with the turn. The
decision is therefore taken from registers in about four LUT levels, and its
grant is one-hot and zero when no lane is a candidate. The hold-off of three
cycles after a grant is one register (``quiet``) formed from next state. The
pop strobe of a lane is formed from the one-hot grant and the lane's own sending
flag.

A symbol-end entry right behind a packet is read only after its lane stops
sending, so that lane is not a candidate at the decision on the packet's last
word. Another lane is served if one is ready, otherwise the link idles for
four slots.

The carry of the deficit less the segment cost says whether the deficit
covers the segment, so one subtraction gives both the stay decision and the
spent deficit. The rest of a long packet is reduced by 64 with a four-bit
decrement of its upper bits.

A last segment has at most 61 words and ``write_ahead`` is always three past
``write_position``. The finish position of a slot is therefore
``write_ahead`` plus either the segment length or 61, which takes one sum.
The step is registered with the pulled entry to keep the sum off the
last-segment decode. The start age of a latency report and its limit come
from one subtraction. The constant compares use a copy of the receiver's
``below`` function.

Latency measurement
~~~~~~~~~~~~~~~~~~~

The receiver's last-payload-word event reaches tx_sclk through
``handshake_sync``. The transmitter queues each symbol start with its number
and arrival time in a 16-entry ring. A start that finds four starts waiting
is marked late, and its symbol is reported incomplete when it is paired.
Starts arrive a frame apart and age out after 61,440 cycles, so at most ten
wait and the ring never fills. A simulation assertion in ``tx_core`` stops on
a start that finds it full.

A symbol is complete when every lane's symbol-end entry for it has been read,
which is after its last packet word has left. A completion is formed once
every lane's symbol-end queue holds an entry. Symbol numbers are ordered only
when they lie within 15 of each other, because the upstream card may restart
its numbering after a link loss, and numbers further apart are unrelated. A
lane whose head is passed by the head of another lane stays out of the
completion, so a completion takes only the lanes that hold the oldest symbol
end. A lane that lost a symbol end in a reset is therefore back in step at
its next symbol.

Each lane counts the flagged packets it sends, with their lost and corrupt
flags and the symbol number of those packets. A flagged packet of another
symbol restarts the count, and a symbol-end entry takes the flags only when
they carry its own number. A packet cut by a tx reset is sent as lost after
the release, when the symbol ends of its symbol may have been dropped in the
hold, so its flags reach no report of a later symbol. The ring entry keeps the
symbol of the flags beside the symbol of the end, and the second register
stage of the pairing compares the two. A flagged grant reaches the flags a
cycle late, from registers that hold its status, its symbol and whether
that symbol matches the flags', and the clear after a symbol-end read is a
cycle late as well. Both are exact because a lane sends for at least three
cycles after a grant and is never granted in the cycle of its symbol-end
read; a simulation assertion in ``tx_core`` stops on either.

A completion is paired with the oldest waiting start. When a completion has
waited with no start queued, either its own start comes next or its start
was lost, because the start of an older symbol always arrives before the
header of a younger one. The first start to arrive therefore decides it.

A start that is in flight in ``handshake_sync`` while the transmitter is held
in reset is delivered after the release. After a reset of more than 15 frames
its number is unrelated to the completions that follow, and it would hold
every later start back until it aged out. A waiting start whose number is
unrelated to the completion is therefore reported incomplete when the start
behind it lies within 15 numbers of the completion.

A symbol cut by an rx reset has no last payload word and therefore no start.
A lane reads a symbol-end entry only while fewer than four of its symbol ends
wait, and the packets behind the entry wait with it. When a lane holds a
symbol-end entry behind four waiting ends and no start waits, the oldest
completion is reported incomplete at once. The wait of 16,383 cycles at the
head is longer than a frame (7,200 cycles), and without this rule a run of
cut symbols would fill the rings and hold back the packets behind them.

.. list-table:: Latency reports
   :header-rows: 1

   * - Case
     - Report
   * - start and completion of one symbol
     - cycles between them, flags from the symbol's packets
   * - completion before its start
     - the start's age when the two are paired, which is one cycle, or a few
       cycles when an older completion is reported first
   * - start that found four waiting, and its completion
     - ``0xFFFF`` with the incomplete flag and the flags of the completion
   * - completion that finds a start queued 1 to 15 numbers before its own,
       or an unrelated start with a start behind it within 15 numbers of the
       completion
     - ``0xFFFF`` with the incomplete flag for the start, and the completion
       waits on
   * - completion that finds a start queued with any other number
     - ``0xFFFF`` with the incomplete flag for the completion, and the start
       waits on
   * - completion that waited with no start queued, then a start with another
       number
     - ``0xFFFF`` with the incomplete flag for the completion, and the start
       waits on
   * - start with no completion for 61,440 cycles
     - ``0xFFFF`` with the incomplete flag
   * - completion with no start for 16,383 cycles at the head
     - ``0xFFFF`` with the incomplete flag
   * - symbol-end entry held behind four waiting ends, an end waiting on
       every lane, no start waiting
     - ``0xFFFF`` with the incomplete flag for the oldest completion
   * - completion of fewer than four lanes, or of lanes with unrelated numbers
     - paired as any other completion, always with the incomplete flag

The report starts when the start event has crossed into tx_sclk and ends
before the output gearing. It is 0.10 to 0.12 us (15 to 18 tx_sclk cycles)
less than the latency at the pins as defined under Budgets. A completion that
waits while incomplete reports of older symbols are made is reported later,
and its report is longer by that wait.

The pairing registers the ring and start heads as read, compares them in a
second register stage and forms the completion in a third. No decision is
taken in the four cycles after a pop or after a FIFO reopen restarts a
symbol-end queue. A report waits in a holding register until
``latency_valid`` is low, so ``latency_ready`` only clears ``latency_valid``.
The flagged total of a completion is added in two halves in the third stage
and completed into the holding register.

Register bank
-------------

The register bank (``ctrl_top``) runs in ctrl_clk and contains the SPI slave,
the address decode, six event counters, the worst latency, the trace buffer
and the crossings of the overflow counts. One 32-bit shift register takes every
MOSI bit of a frame, and MISO is loaded at each SCK rising edge of bits 32 to
63 from the read latch, about three ctrl_clk cycles after the edge. An address
is decoded by page (limits, counters, trace) from bits 15:2 only when bits
1:0 are zero, and every other address reads zero and ignores writes.

The six counters are held in a distributed RAM of eight 32-bit entries and
one adder brings them up to date in turn, one entry per cycle. Each counter
collects its events between visits in a small sum (4 bits for the symbol,
error and loss counters, 10 bits for ``FLAGGED_USERS``, 8 bits for
``FIFO_OVERFLOWS``), and the largest sum between two visits (9, 765 and 130)
stays below its range. A host read takes the read port for one cycle and the
visit waits, so every counter is visited at least once in nine cycles.
``COUNTER_CLEAR`` and a control reset mark every counter as cleared, and a
cleared counter reads zero until its next visit writes its sum alone, so the
RAM needs no reset. The trace marks an entry as written once the write
pointer has passed it or wrapped.

Clocks and resets
-----------------

Two PLLs make every clock outside the input link from the 100 MHz
``ref_clk``. The tx PLL takes ``ref_clk`` from its dedicated input pin,
because the output link most needs a clean reference, and the core PLL takes
it over general routing, which adds jitter to core_clk and ctrl_clk only.
Both PLLs feed back from CLKOP, and neither ``RST`` nor
``STDBY`` is used. The sites below are those of the routed image.

.. list-table:: PLLs
   :header-rows: 1

   * - PLL
     - Site
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Outputs
   * - ``core_pll``
     - lower right (X124/Y94)
     - 10
     - 9
     - 450 MHz
     - CLKOP_DIV 5 gives core_clk, CLKOS_DIV 9 gives ctrl_clk
   * - ``tx_pll``
     - upper right (X125/Y4)
     - 1
     - 3
     - 600 MHz
     - CLKOP_DIV 2 gives tx_eclk, CLKOS_DIV 2 with CLKOS_FPHASE 4 gives
       tx_eclk90

The four fine phase steps of CLKOS are an eighth of a VCO period each, which
is 90 degrees at 300 MHz. Every edge clock has its own edge clock
synchronizer (ECLKSYNCB), and each link has one CLKDIVF, which divides the
word clock from the data edge clock of one bank.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
     - Drives
   * - ``core_clk``
     - 90 MHz
     - core PLL CLKOP
     - global
     - the four lanes (front end, IDFT engine, symbol buffer, estimator,
       demapper and writer), the two shared dividers, the read side of the
       record FIFOs, the write side of the packet FIFOs, the lane overflow
       count
   * - ``ctrl_clk``
     - 50 MHz
     - core PLL CLKOS
     - global
     - register bank and SPI slave (``ctrl_top``), clock monitor, gearing
       start-up sequencers and domain holds (``clock_reset``), DELAYF
       stepping, the destination of every crossing into the control domain
   * - ``rx_clk``
     - 300 MHz, constrained at 310.2 MHz
     - pin G2
     - global, which also feeds both receive ECLKSYNCB
     - free-running divider of the clock monitor, STOP synchronizer and
       retiming flops of the input link
   * - ``rx_phy.eclk_upper``, ``rx_phy.eclk_lower``
     - 300 MHz, constrained at 310.2 MHz
     - ECLKSYNCB on ``rx_clk``
     - edge clock ECLK0 of bank 7 and of bank 6
     - IDDRX2F of pairs 0 to 5 and of pairs 6 to 11, CLKDIVF (bank 6)
   * - ``rx_sclk``
     - 150 MHz, constrained at 155.1 MHz
     - CLKDIVF, ``DIV`` 2.0, on the bank 6 edge clock
     - global
     - IDDRX2F word side, receiver (``rx_core``), write side of the record
       FIFOs, receive copies of the clip level and sync loss limit, receiver
       overflow count
   * - ``tx_eclk``
     - 300 MHz
     - tx PLL CLKOP
     - global, which also feeds both transmit data ECLKSYNCB
     - STOP synchronizer and retiming flops of the data edge clocks
   * - ``tx_eclk90``
     - 300 MHz, 90 degrees late
     - tx PLL CLKOS
     - dedicated route to its ECLKSYNCB, general routing to its flops
     - STOP synchronizer and retiming flop of the ``tx_clk`` edge clock
   * - ``tx_phy.eclk_upper``, ``tx_phy.eclk_lower``
     - 300 MHz
     - ECLKSYNCB on ``tx_eclk``
     - edge clock ECLK0 of bank 2 and ECLK1 of bank 3
     - ODDRX2F of pairs 0 to 5 and of pairs 6 to 11, CLKDIVF (bank 3)
   * - ``tx_phy.eclk90_lower``
     - 300 MHz, 90 degrees late
     - ECLKSYNCB on ``tx_eclk90``
     - edge clock ECLK0 of bank 3
     - ODDRX2F of ``tx_clk``, which sends the pattern 1, 0, 1, 0
   * - ``tx_sclk``
     - 150 MHz
     - CLKDIVF, ``DIV`` 2.0, on the bank 3 data edge clock
     - global
     - ODDRX2F word side and the link word register, transmitter
       (``tx_core``), read side of the packet FIFOs, latency report

The image uses eight of the 16 global networks: six clocks (core_clk,
ctrl_clk, rx_sclk, tx_sclk, ``rx_clk`` and ``tx_eclk``) and the rx_sclk and
core_clk resets described under Resets. nextpnr-ecp5 promotes clock nets
only, so a reset reaches a global network only through a DCCA instance in
the RTL. ``tx_eclk90`` drives only its ECLKSYNCB and its STOP synchronizer,
and nextpnr leaves it on general routing.

The network column describes the routed image of 751ed73 (``make pnr``,
static placer, seed 5, ``runs/pnr``), which has no reset DCCAs.
``rx_clk`` and ``tx_eclk`` also clock fabric flip-flops and are promoted to
globals, and nextpnr feeds their ECLKSYNCB from the global network through
the edge clocks' fabric entry. Only ``tx_eclk90`` reaches its ECLKSYNCB over
the dedicated PLL route. The edge clocks of a link therefore carry the
insertion delay of a global network, which the link budgets of the interface
manual do not hold, and on the output link ``tx_clk`` and the data do not
share it. The skew on the general routing of ``tx_eclk90`` is the reason its
synchronizer is bound beside its STOP flop, as described under Clock
crossings.

Gearing start-up
~~~~~~~~~~~~~~~~

Each data pair has a DELAYF and an IDDRX2F on the input link and an ODDRX2F on
the output link, with 4:1 gearing. The gearing of a link starts in the order
that the ECP5 and ECP5-5G High-Speed I/O Interface technical note requires,
sequenced in ctrl_clk with 16 cycles per step:

#. The edge clock runs while CLKDIVF and the gearing cells are in reset.
#. STOP is raised on both ECLKSYNCB of the link.
#. The CLKDIVF and gearing resets are released with the edge clocks stopped.
#. STOP is released and every cell of the link starts on the same edge.
#. The domain reset of rx_sclk or tx_sclk is released.

Both banks of a link start on the same edge only if both ECLKSYNCB see the
release of STOP before the same sampling edge. The release is therefore
retimed on the source clock (``rx_clk``, ``tx_eclk`` or ``tx_eclk90``) by
one flop per ECLKSYNCB, all fed from one three-stage synchronizer per source
clock, and each retiming flop is bound beside its ECLKSYNCB before placement.
The route from a retiming flop to its STOP pin must stay below 1.40 ns on
the output link and 1.34 ns on the input link, whose edge clock is taken at
the fastest forwarded clock allowed (310.2 MHz).

.. list-table:: STOP route bound
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - Half an edge clock period
     - 1.667, 1.612
     - 300 MHz output, 310.2 MHz input
   * - STOP sampled on the falling edge of ECLKI
     -
     - assumed, not published
   * - Setup of the ECLKSYNCB synchronizer
     - 0.27
     - assumed
   * - Bound, retiming flop clock edge to STOP pin
     - 1.40, 1.34
     - output, input

The routed STOP figures are given under Clock crossings. The bound does not
cover a difference in clock arrival between the network that clocks the
retiming flop and the ECLKI of the ECLKSYNCB. The simulation model of
ECLKSYNCB can start one bank late. A late output bank loses the output link
until a device reset, and a late input bank is absorbed (``make
sim-faults``).

The input delay of a pair follows its ``RX_DELAY`` register. The cell is
reloaded to zero taps when the register is lower than the current setting and
then moves one tap every four ctrl_clk cycles until they agree.

Resets
~~~~~~

Every reset is asserted asynchronously and released by two flip-flops in its
own clock, and the tx_sclk reset by a third. ctrl_clk uses ``reset_sync``.
The rx_sclk and core_clk resets are released by the same two flip-flops
inside ``clock_reset``, but the second holds the reset asserted high and
drives a DCCA. The tx_sclk reset leaves ``reset_sync`` for five copies, one
for the transmitter and the tx_sclk side of the crossings and one for the
read side of each packet FIFO. The copies are released on the same edge and
are placed beside their loads, so no single net of about 800 LSR pins spans
the die. The ctrl_clk
logic decides when each other domain is held, and that decision is
registered before it reaches the domain.
A soft reset is a level in ``CONTROL`` and holds its domain until the bit is
written 0. The hold follows the bit three ctrl_clk cycles after the cycle in
which the write takes effect. A soft reset of rx or tx leaves that link's
gearing running. Clock loss, framing loss and loss of tx PLL lock restart the
gearing of their link.

.. list-table:: Reset plan
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released
     - Covers
     - Distribution
   * - ``ctrl_rst_n``
     - ``reset_n`` low, core PLL unlocked
     - second ctrl_clk edge after both are good
     - everything in ctrl_clk
     - general routing
   * - ``rx_rst_n``
     - ``ctrl_rst_n``, ``reset_n``, ``rx_hold``: input gearing not yet
       running, clock or framing loss, ``CONTROL`` bit 0
     - second rx_sclk edge after ``rx_hold`` falls
     - receiver, write side of the record FIFOs, the rx_sclk side of every
       crossing
     - DCCA ``rx_reset_buffer``, global line
   * - ``core_rst_n``
     - ``ctrl_rst_n``, ``reset_n``, ``core_hold``: ``CONTROL`` bit 1
     - second core_clk edge after ``core_hold`` falls
     - lanes, dividers, read side of the record FIFOs, write side of the
       packet FIFOs, the core_clk side of every crossing
     - DCCA ``core_reset_buffer``, global line
   * - ``tx_rst_n``
     - ``ctrl_rst_n``, ``reset_n``, ``tx_hold``: output gearing not yet
       running, tx PLL unlocked, ``CONTROL`` bit 2
     - third tx_sclk edge after ``tx_hold`` falls
     - transmitter, latency queue, read side of the packet FIFOs, the tx_sclk
       side of every crossing
     - general routing from five copies
   * - ``rx_gear_reset``, ``tx_gear_reset``
     - sequencer states held and stopping, decoded from the ctrl_clk state
       register without a flip-flop
     - in the releasing state, with the edge clocks stopped
     - CLKDIVF and the gearing cells of the link
     - general routing
   * - ``rx_gear_stop``, ``tx_gear_stop``
     - sequencer states stopping and releasing
     - three-stage ``sync_bit`` and one retiming flop per ECLKSYNCB in the
       source clock
     - ECLKSYNCB STOP
     - retiming flops bound beside their ECLKSYNCB

The DCCA drives a global line that reaches the LSR pin of every flip-flop of
the domain. The line carries the reset asserted high, which is the polarity
of the slice LSR input, so no LUT sits between the DCCA and any flip-flop.
Only global lines 0 to 7 reach logic inputs, and the six clocks take six of
them, so the tx_sclk reset stays on general routing. nextpnr leaves a DCCA
net without a global line when none is free and routes it as a plain net
without a message, so ``flow/postroute.py`` fails the run when a reset DCCA
does not drive a global line.

The DCCA enable is tied high. A DCCA takes its enable while its input is low,
and the reset flop comes out of configuration high. The state of the enable
at configuration is not published, so the first reset after configuration is
assumed to reach the global line, and the project's simulation model starts
enabled. Every flip-flop also powers up at its reset value. If the assumption
fails, the domain starts from those values without its first reset while its
clock may still be settling, and every later reset reaches it.

.. list-table:: Flip-flops on each domain reset, synthesized image of c75cc41
   :header-rows: 1

   * - Reset
     - LSR pins
     - Route
   * - ``ctrl_rst_n``
     - 526
     - general routing
   * - ``rx_rst_n``
     - 642
     - global line
   * - ``core_rst_n``
     - 1,353
     - global line
   * - ``tx_rst_n``
     - 803
     - general routing

The release leaves the second flip-flop on a clock edge, reaches the DCCA on
general routing and then runs to every flip-flop on a global line of the
same kind as the domain clock. The clock and the release therefore arrive at
each flip-flop with the same insertion delay, to within the skew between two
global lines. nextpnr does not time the route into a DCCA, so
``flow/preplace.py`` binds the second flip-flop and its LUT to the free slice
nearest the DCCA site that the packer chose, and ``flow/postroute.py`` writes
that route to ``scripts.txt`` in the run folder (1.02 ns for rx_sclk and
1.06 ns for core_clk in a routed trial). The release reaches the LSR pins
about 1.5 ns after the launching edge plus the skew between the two lines.
Recovery then holds with about 4.8 ns to spare at 155.1 MHz and 9.6 ns at
90 MHz, and removal holds as long as the skew between the reset line and the
clock line stays below 1.5 ns. nextpnr models a global line without delay, so
neither check is made by a tool, and both rest on that skew.

Registers whose value is only read together with its own valid flag have no
reset. In the receiver these are the framer's word and sync compare, the pair
history, the CRC register and its check terms, the header fields and entry
pipeline, the table reads, the splitter's delay line and samples, the guard
lists and the record fields. In ctrl_clk they are the SPI slave's shift
register and address and the read latch of the register bank. Control state,
every valid flag and every synchronizer except the SPI slave's ``spi_cs_n``
synchronizer keep their asynchronous reset. After an rx reset the pattern
search therefore runs on the bits received just before the release, which are
real link bits. The resets of the engine, the lane and the transmitter are
described under their own sections.

Some state has no reset and starts from its configuration value: the
forwarded clock divider of the clock monitor, the STOP synchronizers, the
``spi_cs_n`` synchronizer of the SPI slave, the toggles of ``pulse_sync`` and
``handshake_sync`` and the overflow counts. No reset can hold them, which
keeps the clock monitor running through every reset and keeps a reset from
looking like an event or a transfer on the far side of a crossing.

The ``spi_cs_n`` synchronizer samples the pin through a control reset. The
SPI slave is therefore armed in the first cycle after the release only if
``spi_cs_n`` was high at the ctrl_clk edge before the releasing edge, and a
frame whose ``spi_cs_n`` fell during the reset is discarded.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Held by
     - Clears
     - Meanwhile, elsewhere
     - First cycle after release
   * - ctrl_clk
     - ``reset_n``, core PLL lock
     - register bank, counters, trace, SPI slave, clock monitor, start-up
       sequencers
     - every other domain is held as well
     - the SPI slave waits for ``spi_cs_n`` to rise, and a frame that starts
       in that cycle is served
   * - rx_sclk
     - as ctrl_clk, ``CONTROL`` bit 0, clock loss, framing loss, input gearing
       start-up
     - receiver, header parser, splitter, rx copy of the clip level and sync
       loss limit
     - the lanes drain the records written before the reset and release the
       users without an end marker as lost
     - no lane FIFO write is accepted, the FIFOs reopen after their close
       handshake, and the first transfer is the clip level and sync loss
       limit sent again from ctrl_clk
   * - core_clk
     - as ctrl_clk, ``CONTROL`` bit 1
     - lanes, engines, the users of the symbols in the lanes
     - the receiver sees its lane FIFOs closed and drops records without an
       event, the transmitter sends the segments written whole and drops the
       rest of the packet, and the output FIFOs stay closed until the
       transmitter has taken the entries written before the reset
     - no FIFO access is accepted, the lanes take no record for 65 cycles
       while their completion flags are cleared, and the receiver resumes at
       the next symbol start once the FIFOs reopen
   * - tx_sclk
     - as ctrl_clk, ``CONTROL`` bit 2, tx PLL lock, output gearing start-up
     - transmitter, latency queue
     - the lanes see their output FIFOs closed and keep running. The entries
       held are dropped, and after the first 256 cycles of the hold so is
       every packet that a lane finishes. A packet cut in the lane is sent again as
       lost after the reopen. The link carries idle words and no sync word
       under a soft reset, and no valid word while the output gearing
       restarts.
     - no FIFO entry is taken, idle words are sent, and the first slot
       carries the output sync word. A symbol start held in
       ``handshake_sync`` during the reset is queued about four cycles after
       the release.

A domain leaves reset with its FIFOs still closed. A FIFO reopens only after
its close handshake has passed through both clocks, which takes about 13 to 24
cycles of the slower clock, so no FIFO port accepts a transfer in the first
cycle after its reset ends. ``pair_bits`` is valid in the first rx_sclk cycle
after release, because the gearing has run for 16 ctrl_clk cycles by then.

.. list-table:: Common cells at a reset
   :header-rows: 1

   * - Cell
     - Behaviour
   * - ``sync_bit``
     - output low in reset, and the chain starts at zero at power-up as the
       device does, which matters for chains whose reset is tied off
   * - ``pulse_sync``
     - a reset of either side never creates an event, and an event in flight
       when the destination is reset can be lost
   * - ``handshake_sync``
     - a source reset never loses or repeats the word in flight, and a
       destination reset can lose the word whose delivery it interrupts.
       ``dst_data`` has no reset and is only meaningful with ``dst_valid``
   * - ``async_fifo``
     - a reset of either side closes both ports, the write pointer is frozen
       and the reader keeps the entries written before the close
       (``rd_valid`` high, ``rd_open`` low)

The read side of ``async_fifo`` acknowledges the close once it has drained and
``rd_hold`` is low, or at once while it is itself in reset. Both pointers are
cleared at the acknowledge, and the FIFO reopens when both sides are out of
reset and have seen it. Close, acknowledge and the read side's reset request
are levels held until answered, so a one-cycle reset is never missed and a
stopped write clock only delays the reopening. ``rd_level`` counts the
entries the reader can still take, the head included. ``wr_held`` is the read
side's reset request as the write side sees it, high while the read side is
in reset and until it has seen the close.

Each side registers its path into the block RAM. An accepted write is
registered once before the memory, and the write's Gray pointer advances only
with the registered write, so the reader never sees an entry before it is
stored. Each side decodes the other's synchronized pointer in two registered
halves, because the decode maps to a chain of one LUT4 per bit. The reader
holds up to two entries ahead of ``rd_data``, one in the block RAM's read
register and one in a fabric register, so ``rd_data`` and ``rd_valid`` come
from flip-flops. The close leaves the write side two cycles after the state
change, or at once when the write side is reset, and passes nine flops on
the read side. A write reset can raise the close up to one write cycle
before the last accepted write is stored and its pointer leaves. The five
flops more than the pointer and its decode cover that cycle while the write
period is at most three read periods, so the final pointer always arrives
first. The record FIFOs (6.67 ns write, 11.1 ns read) and the packet FIFOs
(11.1 ns write, 6.67 ns read) are inside that limit.

The transmitter holds
``rd_hold`` while a lane sends, has a grant in flight or holds entries in its
lookahead. From seven cycles after a close it drops a packet whose next
segment is not whole, and the segments already sent stay on the link, so the
decoder card sees a packet without its last segment. After a reopen the
lane's symbol-end queue and flag counts restart, symbols in flight are
reported incomplete, and entries before the next packet header are dropped.

Clock crossings
---------------

Every crossing is listed below. A bound runs from the clock edge of the
source flop to the first synchronizer flop or primitive pin. The routed
figures are from ``make pnr-pins``, which places the PLLs, both phys and a
test FIFO with the committed pinout and fails when a STOP path reaches its
bound.

On the whole image, ``make pnr`` runs ``flow/crossings.py`` on the routed
log and on the SPI routes that ``flow/postroute.py`` writes to
``scripts.txt`` in the run folder. nextpnr reports only the worst path of
each clock pair, so every pair is held to the tightest bound among the rows
that apply to it. A pair whose rows are all asynchronous assertions or pin
inputs has no bound, and a pair that is not in the table fails the check, as
does a log without finished routing or without the STOP paths.

Each STOP retiming flop is bound before placement (``flow/preplace.py``) to
the slice beside its ECLKSYNCB, at X2/Y45 and X2/Y47 on the left side and at
X124/Y45, X124/Y47 and X124/Y48 on the right. Row 46, which holds the
ECLKSYNCB inputs, has no slices, so no site lies nearer. The three
``sync_bit`` stages ahead of each STOP flop are bound in the same slices, and
the ctrl_clk flop that registers the STOP request in the slice next to them
(X3/Y47 and X123/Y47). ``tx_eclk90`` reaches its flops on general routing, so
a synchronizer spread over the die loses its period to clock skew.

The router gives no weight to a route that ends on a STOP pin.
``flow/preroute.py`` therefore routes each STOP net on its fastest free path
within three tiles of its ends and locks it before the router starts. The
routed figures of the first two rows below are from ``make pnr-trial``, which
places and routes the image with ``lanes[3]`` emptied, and not from
``make pnr-pins``.

The host timing of the SPI pins rests on their routes, which the pin to
ctrl_clk bound of 20 ns does not hold. ``flow/preplace.py`` therefore binds
the first flip-flop behind ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` and
the flip-flop that drives ``spi_miso`` to the free slice nearest each pin.
After routing, the routes must meet the bounds of the two SPI rows below,
and a pin that is not wired to exactly one flip-flop fails the check.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
     - Bound
     - Routed
   * - ctrl_clk
     - ``rx_clk``, ``tx_eclk``, ``tx_eclk90``
     - gearing STOP request, from a flop
     - ``sync_bit``, three stages
     - 3.22 ns into ``rx_clk``, 3.3 ns into the others
     - 0.76, 0.77, 0.97 ns
   * - retiming flops
     - ECLKSYNCB STOP
     - STOP
     - one retiming flop per bank
     - 1.34 ns from ``rx_clk``, 1.40 ns from the others
     - 1.20, 1.06, 1.21 ns
   * - ctrl_clk
     - CLKDIVF, IDDRX2F, ODDRX2F
     - gearing reset
     - none, released only while the edge clock is stopped
     - 300 ns
     - below 6.5 ns
   * - ctrl_clk
     - DELAYF
     - ``LOADN``, ``MOVE``
     - none, the cell has no clock
     -
     -
   * - ``rx_clk``
     - ctrl_clk
     - bit 4 of the forwarded clock divider
     - ``sync_bit``, two stages
     - 20 ns
     - 0.91 ns
   * - host pins
     - ctrl_clk
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - two flip-flops each, of equal depth (``spi_slave``)
     - SCK route 3.5 ns, MOSI and ``spi_cs_n`` routes within 3.5 ns of it
     -
   * - ctrl_clk
     - host pin
     - ``spi_miso``
     - none, the host samples it on SCK
     - route 3.5 ns
     -
   * - tx PLL
     - ctrl_clk
     - ``LOCK``
     - ``sync_bit``, two stages
     - 20 ns
     -
   * - ctrl_clk
     - rx_sclk, core_clk, tx_sclk
     - domain resets
     - ``reset_sync``
     - asynchronous assertion
     -
   * - rx_sclk
     - core_clk
     - lane records, four FIFOs of 512 x 36 bits
     - ``async_fifo``
     - one period of the faster clock
     -
   * - core_clk
     - tx_sclk
     - lane packets, four FIFOs of 512 x 50 bits
     - ``async_fifo``
     - one period of the faster clock
     -
   * - write clock
     - read clock, and back
     - ``async_fifo`` Gray pointers, close, acknowledge, read request
     - two stages, nine for the close
     - one period of the faster clock
     - 0.94 and 0.97 ns on the test FIFO
   * - ctrl_clk
     - rx_sclk
     - clip level and sync loss limit
     - ``handshake_sync``, 8 bits
     - one rx_sclk period
     -
   * - rx_sclk
     - tx_sclk
     - last payload word of a symbol, with its number
     - ``handshake_sync``, 8 bits
     - one tx_sclk period
     -
   * - tx_sclk
     - ctrl_clk
     - latency report
     - ``handshake_sync``, 35 bits
     - one ctrl_clk period
     -
   * - rx_sclk
     - ctrl_clk
     - symbol, header error, payload CRC error, framing loss
     - ``pulse_sync`` each
     - 20 ns
     -
   * - rx_sclk
     - ctrl_clk
     - running count of receiver overflow events
     - ``handshake_sync``, 4 bits
     - one ctrl_clk period
     -
   * - core_clk
     - ctrl_clk
     - running count of lane overflow events, four lanes together
     - ``handshake_sync``, 6 bits
     - one ctrl_clk period
     -
   * - rx_sclk, core_clk, tx_sclk
     - ctrl_clk
     - framer locked, domain reset states
     - ``sync_bit`` each
     - 20 ns
     -

The ``async_fifo`` bound keeps the skew between the bits of a Gray pointer,
and between the last pointer and the close, within one cycle, which the
five extra read stages of the close allow for. A ``handshake_sync`` word is captured two destination cycles after its request.
A ``pulse_sync`` passes at most one event per four destination cycles, which
the receiver's other events never exceed.

The overflow events are counted at their source instead. The receiver counts
a run of consecutive overflow cycles once, in four bits, and the lanes count
their dropped users together in six bits. Neither count has a reset. Each is
copied into ctrl_clk by a ``handshake_sync`` whose source is always valid, and
the register bank adds the difference between successive copies. Copies are
at most about 110 ns apart, in which the receiver can start at most 8 events
and the lanes at most 40, both below the count ranges.

Loss of clock or framing
------------------------

The clock monitor watches bit 4 of a free-running counter on the raw
forwarded clock, which no reset and no STOP can hold. The bit toggles every
53 ns, so ``CLOCK_LOSS_LIMIT`` must be 3 or more. The clock is lost when no
toggle is seen for ``CLOCK_LOSS_LIMIT`` ctrl_clk cycles. Framing is lost when
the framer's consecutive sync misses reach ``SYNC_LOSS_LIMIT``.

On a framing loss the receiver writes one abort into each lane whose last
symbol start has not yet been closed. Loss is only declared at a sync block,
so the symbol before it has all its end markers in the lanes and keeps their
verdicts. Each lane releases every listed user of the aborted symbol that has
no end marker with status lost, including users whose first sample never
arrived, so the decoder card receives a flagged packet for each of them in
order. A clock loss has the same effect through the rx reset, because the
lanes release the missing users when their input FIFO closes.

Either loss holds the rx domain in reset and restarts the input gearing. The
rx domain is released once the forwarded clock has run for
``CLOCK_GOOD_TIME`` ctrl_clk cycles without a gap of ``CLOCK_LOSS_LIMIT``
cycles, after the gearing start-up sequence. The clean time restarts only on
a clock loss, so after a framing loss alone the rx domain is released as soon
as the gearing has started again, about 1 us later. The framer then hunts, and
decoding resumes at the next header whose CRC and rules are good, with no host
action. A payload block with a bad CRC flags only the users with samples in
that block.

Floorplan
---------

The die has three rows of MULT18X18D (y = 10, 34 and 58) and four rows of
DP16KD (y = 22, 46, 70 and 82), 52 sites each, spread evenly over x from 4
to 120. Logic slices fill columns 2 to 124 in rows 2 to 93 between them. A
lane needs 38 MULT18X18D, 48 DP16KD, about 14,800 LUT cells and 9,200
flip-flops, so a quarter of the columns holds one lane's multipliers and
block RAM with one DSP site and four DP16KD to spare. The three DSP rows
cannot be shared evenly between four lanes by rows, so the quadrant set gives
the upper lanes DSP rows 10 and 34 and the lower lanes rows 34 and 58, with
both halves overlapping between y = 30 and 46.

``FLOORPLAN`` in ``mk/flow.mk`` lists placement regions, each a cell name
prefix and a box (``x0,y0,x1,y1``). ``flow/preplace.py`` constrains every
logic cell whose name, or the name of a net it drives, starts with that
prefix to the box. Multipliers and block RAM are not constrained.
``FLOORPLAN`` is empty in the committed flow, for the reasons below.

.. list-table:: Region sets
   :header-rows: 1

   * - Set
     - Regions
   * - narrow bands
     - lanes at x 2 to 35, 28 to 65, 58 to 95 and 88 to 124, receiver at x 2
       to 40 and y 20 to 75, transmitter at x 86 to 124 and y 20 to 75
   * - wide bands
     - lanes at x 2 to 40, 25 to 70, 56 to 101 and 86 to 124
   * - quadrants
     - lanes 0 and 1 at x 2 to 64 and 61 to 124 with y 2 to 46, lanes 2 and 3
       at the same columns with y 30 to 93

.. list-table:: Placer estimates after placement in MHz, RTL of 751ed73 with the reset buffers (``runs/pnr``)
   :header-rows: 1

   * - Placer, seed, regions
     - Wirelength
     - core_clk
     - rx_sclk
     - tx_sclk
     - ctrl_clk
   * - static, 5, none
     - 725,637
     - 59.13
     - 96.50
     - 86.11
     - 87.09
   * - static, 5, wide bands
     - 774,814
     - 57.06
     - 141.34
     - 147.02
     - 62.23
   * - static, 5, quadrants
     - 698,876
     - 58.39
     - 135.98
     - 123.35
     - 83.61
   * - static, 1, none
     - 812,370
     - 54.17
     - 132.82
     - 115.14
     - 83.18
   * - static, 1, quadrants
     - 716,509
     - 63.07
     - 139.51
     - 123.35
     - 85.84
   * - heap, 5, none
     - 845,073
     - 44.45
     - 152.00
     - 103.17
     - 81.91

The narrow bands did not place. The static placer was stopped after 23
minutes in its strict legaliser and the heap placer after 15 minutes in its
analytic placer, both without a legal placement. ``tx_eclk`` and
``tx_eclk90`` estimate above 985 MHz in every run, because their flip-flops
are bound.

The quadrants shorten the wirelength on both seeds, but they pack each lane
into a smaller area, and the router pays for it. The netlist of
``make pnr-trial``, placed on seed 1 with lanes 0 to 2 in their quadrants,
still had 187,922 arcs to route after 788 s of routing, against 81,984 after
908 s without regions. The run without regions finished in 2,206 s, and the
one with regions was stopped unfinished.

Budgets
-------

A symbol is 7,200 input words at 150 MHz, which is 48.0 us or 4,320 core_clk
cycles. Latency is counted from the end of input word 6558 (the last sample
of subcarrier 1,199 of stream 7) on the pins to the end of the symbol's last
packet word on the pins. The model figures come from
``tools/latency_model.py`` (record in ``runs/latency``). It takes the pass
latencies under Datapath and scheduler and the engine's read cost, fitted to
the measured close-to-last-beat cycles, and the lane and link stages below.
Every divider request is given the worst wait for the other lane of its pair.

.. list-table:: Fixed stages of the latency model
   :header-rows: 1

   * - Stage
     - Cycles
   * - Input pins to the receiver
     - 22 rx_sclk
   * - Input FIFO crossing
     - 4 core_clk
   * - Lane record input stage, FIFO pop to front end
     - 2 core_clk
   * - Estimator, last beat shown by the engine to the done flag
     - 8 core_clk (7 unless two last beats come back to back)
   * - Divider, sums complete to ``divide_done``
     - 68 core_clk
   * - Demapper, kept user of ``M`` samples
     - ``M + 23`` core_clk, 1 more at QPSK and 64QAM when ``M / 12`` is odd
   * - Output FIFO crossing
     - 4 tx_sclk
   * - Transmitter to output pins
     - 22 tx_sclk

The pin stages and the FIFO crossings are assumed, and the others follow the
RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Input link load
     - 6,400 of 7,200 words
     - 8 streams of 1,200 samples of 32 bits, in 50 blocks of 128 words
   * - Lane record rate
     - 60.5 M records/s peak, 51.4 M over a frame
     - 48 samples and 4 end markers per 129-word block, against 90 M reads/s
   * - Engine load, worst legal mix
     - 3,528 cycles (81.7 %)
     - two streams of 1,152 + 48, each ``6 x 288 + 3 x 12 = 1,764``
   * - Engine, same mix, measured
     - 3,973 cycles (92.0 %)
     - first close to last beat, ``make idft-dev-sim``
   * - Sustained engine time, model
     - 4,244 of 4,320 cycles
     - shortest symbol period at which the backlog of a lane stops growing,
       with the frame scaled to the period, worst of 262 pairs of per-stream
       orders (fourteen users of 24 and one of 864 per stream, the two 864s
       closing apart)
   * - Sustained engine time, engine bench
     - 4,112 of 4,320 cycles
     - the same measure on ``idft_dev_tb`` for the ten worst pairs of the
       model and ten random ones (``tb/idft_dev/sustained_period.py``)
   * - Pass latency margin
     - 6 cycles above the pass latencies under Datapath and scheduler
     - with 7 more on every pass, a mix of nine to eleven users of 24, four
       of 72 and one of 648 needs 4,326 cycles with every user closed at
       once in one order (run of 384807c in ``runs/latency``, not run again
       with per-stream orders)
   * - Demapper time per lane
     - 3,171 cycles (73.4 %)
     - two streams of ``14 x 12 + 60 + 972`` at QPSK,
       ``2 (1,200 + 16 x 24) + 3``
   * - Output link, worst legal load
     - 6,663 of 7,200 slots (92.5 %)
     - 16 64QAM users per stream (ten of 108 at 73 slots, five of 12 at 12,
       one of 60 at 42) give 832 slots, times 8, plus 7 sync slots
   * - Output drain of that symbol
     - 44.4 us
     - 6,663 slots at 150 MHz
   * - Worst latency, model
     - 68.86 us of 100 us
     - 48 + 1,152 alternating with 1,152 + 48 on every stream
   * - Worst latency, measured
     - 67.39 us of 100 us
     - ``full`` case of ``make sim-full`` at 1abbf62, symbols of one 1,152
       or 1,200 user per stream
   * - Input buffer per lane
     - 4,800 of 6,144 samples, 3,828 if space were returned at once
     - model search, two symbols of 2,400 samples held while the first user
       opened in the older symbol waits for its first pass
   * - Work memory per lane
     - 2,400 of 4,096 samples
     - model search
   * - Symbol buffer per lane
     - 4,212 of 6,144 samples
     - model search
   * - Input FIFO per lane
     - 18 of 512 records
     - user list in the guard at one record per rx_sclk cycle, read at one
       per core_clk cycle
   * - Output FIFO per lane
     - 512 of 512 entries, full at times
     - unbounded, the D11 sequence of the design review needs 800 and one
       search case 818, with no change in latency

The worst latency is made up as follows. The two users of 1,152 in a lane
close together. The second runs its first pass at once and then waits for
every pass of the first, so its read-out ends last. The demapper, the first
segment and the four lanes' last users on the link add the rest.

The sustained engine time is set by the order in which the large users of
the two streams close. When the 864s of the two streams close far apart,
each runs with only small users beside it, and the small users of the other
stream gain one pass at each of its pass boundaries. The lane then needs
4,244 cycles a symbol in the model, 76 below the symbol period, which allows
the upstream card's clock to run up to 1.7 % fast.

The model's named cases give 67.99 us for one 1,200 user per stream and
61.44, 54.89 and 48.35 us for the three D11 symbols. That is about 0.6 us
above the ``make sim-full`` figures of 751ed73 for the same symbols (67.34,
60.81, 54.28 and 47.75 us). The model was not run on the symbols of that case.

The model search needs 4,800 input buffer samples per lane, two full symbols.
Two constructed legal sequences need 4,788, for example even symbols of
``12 + 864 + 324`` on even streams and 1,200 on odd streams, alternating with
symbols of 1,200 on every stream. The 864 closes 11.2 us
before its symbol ends and is still in its passes when the next symbol's
users open, so 2,400 further samples are reserved behind it. With 4,096
samples an open is refused four times and the front end drops a user.
The engine's input buffer therefore holds 6,144 samples (12 DP16KD).
Both constructed sequences run at link pace in ``make idft-dev-sim``, which
fails if an open is ever held (verification manual, Unit benches).

Resources
---------

LUT4 counts each CCU2C as two LUT4 and leaves out distributed RAM.
TRELLIS_COMB is the count after pack, in which each TRELLIS_DPR16X4 takes six
cells. Each unit is synthesized alone with ``synth_ecp5`` and placed and
routed alone with ``nextpnr-ecp5 --out-of-context`` at a target a third above
its clock, and each table names the run that made it. The plan column holds
the estimate of the architecture plan. A hold violation count is given where
the run reported one. nextpnr prints that count only when it is not zero, so
no hold slack is known for any unit.

.. list-table:: Receiver and header parser, one instance, ``make rx-synth rx-pnr`` at 200 MHz, RTL of b05785e
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - LUT4
     - 4,300
     - 3,349
   * - TRELLIS_DPR16X4
     -
     - 52
   * - TRELLIS_COMB
     -
     - 3,895
   * - TRELLIS_FF
     -
     - 2,556
   * - TRELLIS_FF with an asynchronous reset
     -
     - 599
   * - DP16KD
     - 8
     - 4
   * - MULT18X18D
     - 0
     - 0
   * - Fmax
     -
     - 214.1, 211.6, 205.8 MHz (seeds 1 to 3)
   * - Hold violations, seeds 1 to 3
     -
     - 0, 0, 0

The receiver keeps its user tables in distributed RAM and needs four of the
plan's eight EBR. It meets 200 MHz on seeds 1 to 3 with at least 5.8 MHz to
spare. Its worst paths are a lane queue's read address, a pair's pattern
match into its deskew write address and the guard writer's user count
compare, each four LUT levels with about 3 ns of routing. The result of
``make rx-pnr`` at its target of 207 MHz is given in the verification manual,
Unit benches.

.. list-table:: IDFT engine, one of four, commands of ``make idft-synth idft-pnr`` at 120 MHz, RTL of 1abbf62
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - LUT4
     - 6,000
     - 8,356
   * - TRELLIS_DPR16X4
     -
     - 124
   * - TRELLIS_COMB
     -
     - 9,730
   * - TRELLIS_FF
     -
     - 6,203
   * - DP16KD
     - 16
     - 29
   * - MULT18X18D
     - 16
     - 24
   * - Fmax, seeds 1 to 3
     -
     - 129.52, 125.00, 123.03 MHz
   * - Hold violations, seeds 1 to 3
     -
     - 0, 0, 0

The run holds the control and the pass datapath together. The timing of the
engine with a read-out per work group (528fcb7) is given in the verification
manual, Unit benches (``make idft-pnr``).

.. list-table:: Engine control (``idft_engine`` without ``idft_pass``), ``synth_ecp5`` of the engine with the hierarchy kept, RTL of 751ed73
   :header-rows: 1

   * - Figure
     - Value
   * - LUT4, without CCU2C
     - 1,757
   * - CCU2C
     - 176
   * - TRELLIS_DPR16X4
     - 43
   * - Comb cells, LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4
     - 2,367
   * - TRELLIS_FF
     - 1,320
   * - DP16KD
     - 22

Most of the control's flip-flops are the candidate registers of the read-out
(360) and the four head registers of the user queue. Removing one structure
at a time measured the pass table at about 175 LUT4, the read-out constants
at about 150, the select of the work-group read data at about 135, the input
buffer read select at about 90 and the sample placement at about 150.

``make idft-tb`` takes 105,867 cycles for its 136 kept users on the RTL of
1abbf62. The worst legal mix is given under Budgets.

.. list-table:: Pass datapath (``idft_pass``, radix units included), ``make idft-synth idft-pnr`` at 120 MHz, seeds 1 and 2, RTL of 1abbf62
   :header-rows: 1

   * - Figure
     - Measured
   * - LUT4
     - 6,279
   * - TRELLIS_DPR16X4
     - 81
   * - TRELLIS_COMB
     - 7,247
   * - TRELLIS_FF
     - 4,350
   * - DP16KD
     - 7
   * - MULT18X18D
     - 24

The engine is about 1.4 times its estimate. It uses 13 EBR more than the
plan, for the larger input buffer, the read-out table, the twiddle tables and
the constant tables, and 8 MULT18X18D more for the radix-5 constant products.
Every worst path of the engine lies in the control, with about two thirds of
its delay in routing: the sample placement from ``place_user`` into
``place_count`` (8.13 ns on seed 3), the write-back pick from ``st4`` into
``w_pick`` (8.00 ns on seed 2) and the close handshake into ``close_pop``
(7.72 ns on seed 1). The worst path of the pass alone is a twiddle
multiplier, from its operand register ``wk2`` through the MULT18X18D into its
product register (6.84 ns on seed 1). The pass misses its budget of 5,500
comb cells (LUT4, two per CCU2C and four per TRELLIS_DPR16X4) with 6,603, so
``make idft-budget`` fails.

.. list-table:: Lane without its engine, one of four, ``make lane-timing`` at 120 MHz (stand-in engine), RTL of ef6cdde
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - TRELLIS_COMB
     -
     - 7,438
   * - TRELLIS_FF
     -
     - 4,057
   * - DP16KD
     - 13
     - 17
   * - MULT18X18D
     - 14
     - 15
   * - Fmax
     -
     - 119.59, 126.87, 124.95 MHz (seeds 1 to 3)
   * - Hold violations, seeds 1 to 3
     -
     - 0, 0, 0

The plan estimates 5,200 LUT4 for the lane without its engine. The lane
contains its own one-port divider. ``make lane-timing`` passes when two of
the three seeds reach 120 MHz and no seed reports a hold violation. The worst
path on seeds 1 and 3 runs from the head register through the user-list
read-modify-write into the list RAM's write data (8.36 and 8.00 ns, about
6 ns of it routing). On seed 2 it runs from the estimator's sums block RAM
output through the divider's logarithm input select (7.88 ns, 4.26 ns of it
the block RAM's clock to output). The run of the lane of 05a9aa8 is given in
the verification manual, Unit benches.

.. list-table:: Lane modules, one of four, ``synth_ecp5`` with the hierarchy kept
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - Comb cells
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
   * - ``lane`` (own logic)
     - 523
     - 30
     - 72
     - 1,015
     - 426
     - 13
     - 0
   * - ``lane_front``
     - 480
     - 52
     - 8
     - 632
     - 214
     - 0
     - 0
   * - ``lane_estimator``
     - 973
     - 523
     - 0
     - 2,019
     - 1,616
     - 2
     - 10
   * - ``lane_divider``, ``PORTS`` 2, one per lane pair
     - 1,043
     - 180
     - 0
     - 1,403
     - 698
     - 1
     - 1
   * - ``lane_demapper``
     -
     -
     -
     - 2,052
     - 755
     - 1
     - 4
   * - ``lane_writer``
     -
     -
     -
     - 166
     - 77
     - 0
     - 0

The front end and estimator rows are from the RTL of ef6cdde and the other
rows from that of 751ed73. LUT4 is counted
here without CCU2C. Comb cells are LUT4 plus two per CCU2C
plus six per TRELLIS_DPR16X4, except for ``lane_demapper`` and
``lane_writer``, whose figures are the TRELLIS_COMB of a pack of each module
alone (``nextpnr-ecp5 --pack-only --out-of-context``). The own logic and the
front end include about 45 cells for the record input stage, and the
estimator holds its two slots of running sums in flip-flops.

The lane's own logic holds the symbol buffer (12 DP16KD), the table block RAM,
the two copies of the release queue and the completion flags. The plan counts
2,200 LUT4 for the symbol buffer and estimator, 1,400 for the divider and
1,600 for the demapper, and none for the front end and the release queue,
which hold the user lists. The demapper and its writer take about 2,200
cells, most of it datapath at one sample a cycle: the 30-bit CRC step (about
220 cells), the packer and its FIFO input with the checksum and symbol-end
words (about 300 with the 13 distributed RAMs), the product sum, window and
fold of both components (about 230), the six distance subtractors with their
flags (about 230), the chunk register with the header, joint and report
chunks (about 130) and the sample select (about 110). The estimator slices,
squares and sums eight components a cycle. The lane uses four more DP16KD
than the plan, for the table of correction offsets and amplitudes, the
finished sums and the demapper's decode table.

.. list-table:: Transmitter, one instance, ``make txctrl-pnr`` at 200 MHz, RTL of 4cde758 (``runs/tx_ooc`` has later figures)
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - LUT4
     - 2,600
     - 2,615
   * - TRELLIS_DPR16X4
     -
     - 101
   * - TRELLIS_COMB
     -
     - 3,611
   * - TRELLIS_FF
     -
     - 1,907
   * - DP16KD
     - 6
     - 0
   * - MULT18X18D
     - 0
     - 0

At 4cde758 the transmitter missed its 200 MHz target. Its worst paths ran through the ``reached`` compare of the
lookahead readiness, not the pairing. Logically equal netlists move each seed
by about 5 %, and none of the forms tried met 200 MHz on more than three of
six seeds. The worst paths are about four LUT levels each with 3 to 4 ns of
routing: from ``present`` through a readiness compare into the slot flags,
from ``granted`` through the next pop into ``head_position``, and from the
stay test through the one-hot grant into ``granted_lane``. The largest items
are the slot flags with their 16 readiness compares (about 390 cells), the lookahead counters and positions
(about 320), the two distributed RAMs of each lane (456 in all) and the
48-bit word selects into the link word (about 260). The output FIFOs sit at
the top level, so the transmitter itself needs no EBR.

.. list-table:: Register bus, counters and trace, one instance, ``make txctrl-pnr`` at 67 MHz
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - LUT4
     - 2,000
     - 1,411
   * - DP16KD
     - 8
     - 1
   * - MULT18X18D
     - 0
     - 0
   * - Fmax, seed 1
     -
     - 129.1 MHz

The four lane FIFOs (512 x 36 bits) take one EBR each and the four packet
FIFOs (512 x 50 bits) two each, which the plan does not count.

.. list-table:: PLLs and both phys, ``make pnr-pins``
   :header-rows: 1

   * - Clock
     - Fmax
   * - ``tx_eclk``
     - 1093 MHz
   * - ``tx_eclk90``
     - 1406 MHz
   * - ``rx_clk`` fabric
     - 483 MHz
   * - ``tx_sclk``
     - 239 MHz
   * - ``rx_sclk``
     - 193 MHz
   * - ``ctrl_clk``
     - 151 MHz

.. list-table:: Device totals
   :header-rows: 1

   * - Resource
     - Sum of units
     - Plan
     - Device
   * - TRELLIS_COMB
     - 76,178 without the register bus
     -
     - 83,640
   * - DP16KD
     - 201
     - 138
     - 208
   * - MULT18X18D
     - 156
     - 120
     - 156
   * - I/O pins
     - 59
     -
     - 205

The sum takes the receiver, transmitter and register bus once and the engine
and the lane four times, and adds the 12 EBR of the FIFOs. The TRELLIS_COMB
sum of the units' own runs includes the lane's stand-in engine and fills
91 % of the device. The plan estimates 54,000
LUT4 for the whole image. The lane runs contain one divider per lane, where
the image has one per lane pair, so the image uses two DP16KD and two
MULT18X18D fewer than the sum. The whole-image ``make synth pack`` of b4eed03
gives 75,769 TRELLIS_COMB (90.6 %), 46,446 TRELLIS_FF, 199 DP16KD and 154
MULT18X18D (``runs/synth``), and that of the RTL of this document 76,974
TRELLIS_COMB (92.0 %), 46,886 TRELLIS_FF, 199 DP16KD and 154 MULT18X18D.
