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
are in core_clk and a transfer happens on a cycle with valid and ready high.

.. list-table:: Engine input
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``open_valid``, ``open_ready``
     - 1
     - a user of ``open_stream`` starts, before its first sample
   * - ``open_stream``
     - 1
     - stream of the lane
   * - ``open_size``
     - 7
     - size divided by 12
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

The engine computes kept users oldest first in order of their close, and
writes each user's result in natural order, four samples per cycle, with no
backpressure. The lane reserves symbol buffer space for a user before it
closes the user with ``close_keep`` high.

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
