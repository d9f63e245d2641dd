Model tests
-----------

The tests in ``tests/model`` check each part of ``model/`` against the rules of
this specification, against numpy and against first principles. Expected
values never come from another part of the model. The only figures taken from
``model/idft.py`` are the per-pass shifts, which the IDFT error bound needs
and which this specification leaves to the model. ``make model-test`` runs
them with pytest under a time limit of 900 s. A model function that is missing
fails its tests, and no test is skipped.

.. list-table:: Model test groups
   :header-rows: 1

   * - File
     - Checks
   * - ``test_crc.py``
     - check value ``0xFC891918``, word CRC against the bit-reversed zlib CRC
       of the same bytes, single-bit errors, both model copies of the CRC
   * - ``test_link_words.py``
     - ``0x02DF`` on every pair, distance of at least four bits from every
       shifted window of idle bits and pattern, fixed link words
   * - ``test_header.py``
     - an accepted and a rejected header for every rule, every multiple of 12
       up to 1,200, every modulation code
   * - ``test_frame.py``
     - frame layout word by word, three-to-two sample packing, encode and
       decode round trip, pair bit order
   * - ``test_splitter.py``
     - record order per lane, end markers after the block verdict, corrupt
       verdicts, abort on clock loss, resumption, sync-loss limit
   * - ``test_idft.py``
     - transform against numpy for all 34 sizes at three input levels,
       unit-power scaling, single tones, saturation without wrap
   * - ``test_demapper.py``
     - LLR sign of every Gray-mapped bit, clipping at every level from 1 to
       15, clip level 0 taken as 1, flagged packets, user order, LLR packing
   * - ``test_divider.py``
     - slicer amplitude and sums, divider steps against an implementation
       written from the lane section, quarter-dB rounding next to every
       half step, report word, LLR region table
   * - ``test_link_out.py``
     - packet format, link round trip through a parser written from the
       output link rules, segment limits, sync slots, oldest symbol first
   * - ``test_top.py``
     - packets of two frames through receiver, lanes and link, with one
       failed payload block

Every group also feeds its own check a wrong result and expects a rejection:
a CRC with one parameter changed, a header checker that leaves out one rule,
an IDFT output with one spike or a 0.1 % scale error, wrapped and sign-flipped
LLRs, a divider that truncates or skips a step, an early end marker, and a
link without a sync word or with a segment of 65 words.

No quarter-dB value of the report can fall exactly on a half step, because
the products ``(L >> 2) 12330`` and ``(L >> 2) 24660`` reach an odd multiple
of ``2^19`` only far outside the report range. The rounding test therefore
takes 40,000 random sums and checks every case whose product lies within one
step of the half point, on both signs.

The header cases include sizes whose size code is 5-smooth but above 100
(codes 108 and 125), a start of 1,200 and above, and an unused entry with only
its reserved bits set, because a checker that tests only the prime factors or
only the end subcarrier accepts them.

IDFT error bound
~~~~~~~~~~~~~~~~

The transform is compared with ``4 M ifft(X) / 2^S(M)``, which is ``K(M)``
times the unitary inverse DFT of the extended input. Each pass adds at most
the following errors at its output:

* 0.71 LSB in magnitude from rounding both components to 18 bits,
* 0.71 LSB at the pass input from rounding the twiddle product, on every pass
  but the first of its prime factor,
* 1/16 input LSB per truncated canonical-signed-digit term of the radix-3 and
  radix-5 constants, with at most 4 and 10 such terms per component,
* a relative error of 2^-16.5 from the twiddles and 2^-16 per constant product
  (three reach a radix-5 output).

An error at one node reaches each output by exactly one path of unit-magnitude
weights, so a later pass of radix ``r`` and shift ``s`` scales it by at most
``r / 2^s`` and by ``sqrt(r) / 2^s`` in RMS. The relative errors are bounded
by ``4 sum|X| / 2^S(M)`` for the peak and by the reference RMS for the RMS.
The RMS bound is about five times the error seen, and the peak bound on
random input is loose because the L1 norm of the input is large.

.. list-table:: IDFT error at half unit RMS, Gaussian input (LSB)
   :header-rows: 1

   * - Size
     - RMS error
     - RMS bound
     - Peak error
     - Peak bound
   * - 12
     - 0.29
     - 1.6
     - 0.41
     - 2.4
   * - 648
     - 1.43
     - 10.2
     - 8.1
     - 73.6
   * - 1152
     - 1.85
     - 10.7
     - 7.6
     - 92.2
   * - 1200
     - 1.28
     - 8.9
     - 7.6
     - 114.5

IDFT engine testbench
---------------------

``make idft-tb`` builds ``idft_engine`` alone in Verilator with the C++
harness ``tb/idft/tb_idft.cpp`` and drives it from vectors that
``tb/idft/gen_vectors.py`` writes under ``build/verify/idft`` with
``model.idft.transform``. The harness checks every result beat against the
model, bit for bit, together with ``result_tag``, ``result_first`` and
``result_last``. Kept users must come out in the order of their close, and a
result beat with no kept user outstanding fails the run, which covers users
closed with ``close_keep`` low. After the last user the harness watches the
result port for 20,000 more cycles. A missing source or vector file, an
unparsed line, 200,000 cycles without a transfer or a result, or a run longer
than ``IDFT_TB_TIMEOUT`` (1,800 s) also fails.

The run has three phases:

* every one of the 34 sizes alone, one user at a time with the result drained
  before the next open, alternating between the two streams,
* sizes 12, 648 and 1,200 with a constant full-scale input and with random
  samples of -32,768 and 32,767, which saturate inside the engine,
* eight symbols back to back at the pace of the input link (a frame every
  4,320 core cycles, each sample presented in the core cycle in which its link
  word has arrived), with the samples of both streams interleaved
  subcarrier-major, opens before the first sample of a user, and closes after
  the CRC word of the block holding the user's last sample.

The first symbol of the second phase carries 1,152 + 48 on both streams, the
worst engine load. The second carries sixteen users of 12 on each stream, and
the other six are random mixes in which a fifth of the users are closed with
``close_keep`` low. Tags wrap through all 64 values. Note that the next user
of a stream opens and sends samples before the previous user of that stream
is closed, because end markers wait for the block CRC. A close therefore
refers to the oldest open user of its stream.

.. list-table:: Engine cycles for one user alone (core_clk)
   :header-rows: 1

   * - Size
     - Passes
     - Close to first beat
     - Close to last beat
   * - 12
     - 2
     - 41
     - 43
   * - 60
     - 3
     - 101
     - 115
   * - 300
     - 4
     - 377
     - 451
   * - 648
     - 6
     - 1,073
     - 1,234
   * - 1152
     - 6
     - 1,833
     - 2,120
   * - 1200
     - 5
     - 1,596
     - 1,895

In the worst-load symbol the last result leaves 3,889 cycles (43.2 us) after
the last payload word of the frame. No sample of the paced phase waited for
``sample_ready``.
