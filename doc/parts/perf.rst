Stimulus
--------

Test users are drawn by ``model/stimulus.py`` from a seed (numpy
``default_rng``), so a seed and a user mix always give the same samples. Bits
are mapped with the Gray maps of 3GPP TS 38.211, "NR; Physical channels and
modulation", section 5.1 (QPSK, 16QAM and 64QAM at unit average power), and
the M symbols of a user are transform-precoded by the unitary DFT of size M.

Each equalized sample is ``y = beta x + n``. Here ``x`` is the precoded symbol,
``beta = g / (1 + g)`` is the bias of an MMSE equalizer and ``n`` is circular
white Gaussian noise of variance ``g / (1 + g)^2``. The value ``g`` is the
unbiased post-equalizer SINR, ``beta^2 / E|n|^2``, and it is the true SINR
against which the estimator is judged. It is the nominal value of the draw,
not a figure measured on the drawn noise. Samples are scaled so that an
amplitude of 1.0 is 8,192, rounded to the nearest integer and saturated to 16
bits. Saturated samples are counted per user. Unallocated subcarriers carry
unit-power noise unless zero fill is asked for.

.. list-table:: Stimulus functions
   :header-rows: 1

   * - Function
     - Returns
   * - ``make_user(seed, modulation, size, sinr_db)``
     - ``User`` with ``bits`` (``size`` times 2, 4 or 6, in 38.211 order),
       ``symbols`` (complex, unit power), ``samples`` ([size, 2] int16 I and
       Q in subcarrier order) and ``saturated``
   * - ``make_symbol(seed, mixes, sinr_db, number, fill)``
     - ``Symbol`` with ``users`` and ``samples`` ([8, 1200, 2] int16), where
       ``mixes`` holds one list of (modulation, first subcarrier, size) per
       stream
   * - ``map_bits``, ``dft_precode``, ``quantize``, ``realized_sinr_db``
     - the single steps, for tests

A modulation is given by its header code (0, 1, 2) or name. ``make_symbol``
raises ``ValueError`` for a list that the header rules would reject. Each
stream draws from its own generator, seeded from the symbol's seed, so a
change to one stream's mix leaves the other streams' samples unchanged.

Throughput and latency
----------------------

``tools/latency_model.py`` is a cycle-level model of the lanes and the output
link. It counts time in ticks of 1/450 us, so that rx_sclk, tx_sclk and
core_clk cycles are whole numbers of ticks (3, 3 and 5). The model follows the
input frame layout word by word (payload words 110 to 6559, a block CRC after
every 128 data words) and releases an end marker only after the CRC of the
block that holds the user's last sample. Each lane runs its engine on the
users in end-marker order, four samples per cycle and ``M/4`` cycles per
pass. A size ``2^a 3^b 5^c`` takes ``floor(a/2)`` radix-4 passes, then
``a mod 2`` radix-2 passes, ``b`` radix-3 and ``c`` radix-5 passes. The divider runs when a user reaches the head of the release queue, in
series with the demapper, which takes users strictly in end-marker order at
one sample per core cycle and stalls while the lane's output FIFO is full. The
transmitter cuts packets into segments of at most 64 words plus a segment
header, starts a segment only when all of it is in the FIFO, serves the oldest
symbol first, and shares the link among the lanes of that symbol by deficit
round-robin in words. Every 1,024th slot is a sync word.

Two engine schedulers are modelled. Under ``gap`` scheduling, the default,
the oldest user runs whole passes and a younger user runs a pass only if the
pass ends before the oldest user's previous pass has drained. Under
``interleave`` scheduling the engine issues, every cycle, a beat of the oldest
user that has one ready, so a younger pass is suspended when the oldest
user's drain ends.

A user holds input buffer space from its open (before its first sample) until
its first pass ends. By default the space is returned in open order, as a
ring does, so a user also waits for every user that opened before it
(``--input-pool`` returns each user's space at once instead). Work memory is
held from the first pass until the last pass has drained, and symbol buffer
space from the end marker until the demapper has written the user's CRC word.
Latency is measured from the end of input word 6558 (the last sample of
subcarrier 1199, stream 7) on the input pins to the end of the symbol's last
packet word on the output pins.

The transmitter part is checked against ``model/link_out.py``. For each named
case the entry arrival cycles of the model are fed to ``link_out.transmit``,
and every segment grant (cycle, lane, length) must agree. A model with the
sync phase moved by seven slots gives 292 mismatched grants on the DR11
sequence, and a quantum of 64 instead of 65 gives 452.

.. list-table:: Timing figures of the model
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - IDFT pass latency, every radix
     - 32 core cycles
     - assumed
   * - Estimator pipeline after the last beat
     - 8 core cycles
     - assumed
   * - Divider, in series with the demapper
     - 23 core cycles
     - lane section, Divider
   * - Demapper time per user
     - ``M + 45`` core cycles with the divider
     - lane section, Divider
   * - Input pins to splitter
     - 22 rx_sclk cycles (20 plus the gearing)
     - assumed
   * - CRC verdict to end marker
     - 2 rx_sclk cycles
     - assumed
   * - Input FIFO crossing
     - 4 core cycles
     - assumed
   * - Output FIFO crossing, each way
     - 4 tx_sclk cycles
     - assumed
   * - Transmitter to output pins
     - 22 tx_sclk cycles (20 plus the gearing)
     - assumed
   * - Output FIFO depth per lane
     - 512 entries
     - assumed
   * - Idle slot after the last word of a packet
     - 1 tx_sclk cycle
     - ``model/link_out.py``

Budget
------

.. list-table:: Sizes and margins per symbol
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Core cycles per symbol
     - 4,320
     - 7,200 words at 150 MHz take 48.0 us, which is 4,320 cycles at 90 MHz
   * - Engine load, worst legal mix
     - 3,528 cycles (81.7 %)
     - two streams of 1,152 + 48, each 6 x 288 + 3 x 12 = 1,764 cycles
   * - Engine time with pass latency, gap scheduling
     - 4,262 cycles (98.7 %)
     - two streams of 12 + 4 x 216 + 324, where 216 takes 5 x 54 + 4 x 32 =
       398 cycles, 324 takes 5 x 81 + 4 x 32 = 533 and 12 takes 2 x 3 = 6 in
       the gaps, so a stream needs 2,131
   * - Demapper time per lane
     - 3,841 cycles (88.9 %)
     - two streams of 16 users filling 1,200 subcarriers, each
       1,200 + 16 x 45 = 1,920 cycles, and one symbol-end entry
   * - Output link, worst legal load
     - 6,656 words (92.4 %)
     - 16 users a stream at 64QAM, ten of 108 (68 LLR words, 3 packet words
       and 2 segment headers), five of 12 (8 + 3 + 1) and one of 60
       (38 + 3 + 1), 832 words a stream
   * - Output link slots at that load
     - 6,791 of 7,200
     - 6,656 words, one idle slot after each of 128 packets and 7 sync words
   * - Output drain of one symbol at that load
     - 45.3 us
     - 6,791 slots at 150 MHz
   * - Worst latency found
     - 64.18 us of 100 us
     - see below
   * - Input buffer per lane, space returned in open order
     - 4,800 samples, over the 4,096 planned
     - two symbols of 2,400 samples, held while the first user opened in the
       older symbol waits for its first pass
   * - Input buffer per lane, space returned at once
     - 4,152 samples, over the 4,096 planned
     - search result, and 4,092 in the constructed case below
   * - Work memory per lane
     - 2,532 of 4,096 samples
     - search result
   * - Symbol buffer per lane
     - 3,960 of 6,144 samples
     - search result
   * - Input FIFO per lane
     - 18 records
     - user list in the guard at one record per rx_sclk cycle, read at one per
       core cycle
   * - Output FIFO per lane
     - 512 entries, full at times
     - without a depth limit DR11 needs 800 and another search case 818, with
       no change in latency

The worst latency comes from two users of 1,152 that end a lane's two streams.
Their end markers reach the lane 0.21 us after the last sample. Under gap
scheduling the second one starts when the first has issued its last pass, so
both have drained 3,808 cycles (42.3 us) later, and the estimator and divider
add 31 cycles (0.34 us). The four lanes then hold 4 x 735 = 2,940 link words,
which leave in 19.6 us behind the first segment, itself filled at the
demapper's rate in about 1.2 us. With the transmitter pipeline this is
64.03 us (48 + 1,152 on every stream). Alternating that mix with 1,152 + 48
gives the worst figure found, 64.18 us, a margin of 35.8 us. Interleave
scheduling gives 62.85 us.

Under gap scheduling the pass latency is not hidden for a user whose pass is
longer than the latency. A lane then needs, per symbol, twice the largest sum
over one stream's legal users of ``P M/4 + (P - 1) L`` (for ``M/4 > L``) or
``P M/4`` (otherwise), with ``P`` passes and pass latency ``L``. This is 4,262
cycles at ``L = 32``, 4,302 at 33 and 4,342 at 34. From 34 cycles on, the
backlog of the mix 12 + 4 x 216 + 324 grows from symbol to symbol (0.1 us a
symbol at 34, 2.8 us at 40), so the pass latency must not exceed 33 cycles
with gap scheduling. Interleave scheduling hides the latency whenever a second
user is queued and keeps the lane at 3,528 cycles.

The input buffer of 4,096 samples is too small for legal sequences. In the
constructed case the even streams carry 12 + 864 + 324 and the odd streams
1,200, followed by a symbol of 1,200 on every stream. The 864 closes 11.2 us
before the end of its symbol and is still in its passes when the next
symbol's users open, so 324 + 1,200 wait behind it while 2,400 samples are
opened for the next symbol (3,924 samples with space returned at once). With
space returned in open order the 1,200 of the odd stream, opened first, holds
back the 864 and the 324 as well, and the lane needs 4,788 samples. A second
case alternates 48 + 1,152 with a symbol of 648 + 540 (from subcarrier 12) on
even streams and 1,152 + 48 on odd streams, and needs 4,092 and 4,788. An
input buffer of 4,800 samples or more (for example 12 DP16KD for 6,144) is
needed in every lane, or the first pass of a waiting user must run ahead of
the older user's later passes.

.. list-table:: Named cases, gap scheduling, pass latency 32
   :header-rows: 1

   * - Case
     - Latency (us)
     - Input buffer, open order
     - Symbol buffer
   * - DR8, one 1,200 per stream, 64QAM
     - 61.41
     - 3,600
     - 3,600
   * - DR11, 1,200 then 600 + 600 and 10 x 108 + 6 x 12
     - 61.41, then 55.16 falling to 29.64
     - 2,400
     - 3,696
   * - 48 + 1,152 on every stream
     - 64.03
     - 3,552
     - 3,648
   * - 48 + 1,152 alternating with 1,152 + 48
     - 64.18
     - 3,648
     - 3,648
   * - 16 users at 64QAM, 15 x 72 + 120
     - 9.16
     - 384
     - 312
   * - worst link load, 10 x 12 + 5 x 108 + 540
     - 29.93
     - 1,296
     - 1,536
   * - 12 + 864 + 324 with 1,200, alternating with 1,200
     - 61.41
     - 4,788
     - 3,600

The search is a heuristic. Its hill climbs did not reach the constructed
input buffer cases, which therefore sit in the named cases. The model leaves
out bank conflicts, the drift of the forwarded clock, flagged packets (which
are shorter than good ones), the limit of two users in the engine's work
memory (``--work-users 2`` models it, and on the named cases it leaves every
latency and the worst buffer depths unchanged) and any stall of the engine for lack of symbol buffer space. It
reports each depth instead and fails when one exceeds its capacity.

Estimator accuracy
------------------

``tools/accuracy_run.py`` draws users with ``model/stimulus.py``, runs them
through ``model/idft.py`` and the estimator and divider of
``model/backend.py`` (with ``model/correction.py``), and compares the reported
SINR with the true SINR. Every modulation is run at sizes 48, 96, 300, 600,
1,152 and 1,200 from 3 to 25 dB in steps of 1 dB. A point uses 400 users at
sizes 48 and 96 and 300 users at the larger sizes, on its own seed from 1000
up. The correction table is derived on seeds below 1000, so none of these
users was used to build it.

The bar is a mean error within 1 dB. A point is met when its mean error is
inside the bar by at least two standard errors and missed when it is outside
by at least two. Any other point is undecided, and the run fails on a missed
or an undecided point.

.. list-table:: Estimator accuracy
   :header-rows: 1

   * - Modulation
     - Largest mean error
     - At
     - Standard error there
   * - QPSK
     - +0.18 dB
     - size 1,152, 4 dB
     - 0.01 dB
   * - 16QAM
     - +0.21 dB
     - size 96, 5 dB
     - 0.08 dB
   * - 64QAM
     - -0.37 dB
     - size 48, 8 dB
     - 0.18 dB

Every point is met. The closest to the bar is 64QAM at size 48 and 7 dB, at
0.73 dB with two standard errors added, and the largest standard error of any
point is 0.19 dB. The same check applied to the SINR before correction fails
at 84 of 216 points, by up to 12.3 dB for 64QAM at 3 dB. The run and its full
table are kept in ``runs/accuracy/README.md``.
