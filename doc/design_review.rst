Design review
=============

Each row below is a fault of the plan that a concrete case shows, the fix in
the design, and the test or run that covers it. A row marked open has no
covering test. The D rows concern the plan, the R rows the requirements and
the plan, and the A rows the area of the units and the lane's division.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The forwarded clock stops at subcarrier 500 of a symbol with 16 users
       of 72 samples per stream. Users 7 to 15 of each stream never had a
       descriptor, so they get neither LLRs nor a lost flag.
     - serious
     - After a good header the parser sends each lane the full user list of
       its two streams during the guard. On loss every listed user without a
       good end marker gets a packet with status lost.
     - ``make sim`` (CI case, forwarded clock stopped mid-symbol, and
       ``clock_loss`` case, clock stopped at subcarrier 492 with 16 users of
       72 per stream, users 6 to 15 of every stream lost), ``make lane-dev``
       (abort case)
   * - D2
     - One corrupt sync word. Loss holds rx in reset, which stops the clock
       the monitor watches, so the rx domain never leaves reset without a host
       reset.
     - serious
     - The clock monitor counts a divided forwarded clock that no reset or
       edge-clock stop holds, sampled in ctrl_clk. The gearing start-up
       sequencer runs in ctrl_clk. A framing loss restarts the input gearing
       and the rx domain, which is released after the gearing start-up. A
       clock loss also clears the clean time, so the rx domain is then
       released once the clock has run cleanly for CLOCK_GOOD_TIME.
     - ``make sim`` (CI case, clock stop) and ``sync_miss`` case, recovery
       with no host access. ``clock_loss`` case, recovery with no host write
       after a 5.5 us clock stop, at the first good header behind a bad sync
       block and a bad header CRC. ``framing_loss`` case, the next frame
       decoded at the reset value of ``CLOCK_GOOD_TIME``, ``clock_restart``
       case, and ``make sim-phy`` (rx domain back within 1.2 us of a framing
       loss)
   * - D3
     - An rx reset clears a Gray write pointer of 700 to 0 while the core
       keeps reading. The core sees more entries than the FIFO holds and then
       reads stale ones. The output FIFOs fail the same way on tx loss of lock.
     - serious
     - Every async FIFO is reset as a whole. Both ports close, entries already
       written are drained, both pointers clear, and the FIFO reopens only
       after both domains have seen the acknowledge. The close passes nine
       read stages, so the pointer of the last write before a write reset
       arrives ahead of it while the write period is at most three read
       periods.
     - ``make sim-common`` (FIFO bench, each side reset alone, stopped write
       clock, write reset behind an isolated write), ``resets`` case
   * - D4
     - A 12-sample user passes the engine, estimator and demapper before the
       CRC of its payload block arrives, so its packet leaves unflagged with
       corrupt data.
     - serious
     - The end marker is written only after the CRC of the block holding the
       user's last sample is checked and carries the verdict. No user reaches
       the engine before it.
     - ``make sim`` (CI case, corrupt block), ``make rx-tb``, ``tests/model/test_splitter.py``
   * - D5
     - After pi/2-BPSK is added, an unchanged parser discards headers with
       modulation code 3 and the correction table has no entry for it.
     - moderate
     - The later change covers the header rules and the correction table,
       with a regression test mixing codes 0 to 3.
     - open, later change
   * - D6
     - The clip level changes at sample 700 of a 1,200-sample 64QAM user, so
       the user's LLRs use two levels.
     - moderate
     - Output-affecting limits are captured when a header is accepted and
       travel with the symbol start record (see R5).
     - ``clip_switch`` case in ``make sim``
   * - D7
     - Stream 0 has users of 1,152 then 48. An interleaving scheduler finishes
       the 48 first, so it leaves ahead of the 1,152.
     - serious
     - The demapper takes users strictly in end-marker order. The engine
       admits users oldest first, and a younger user's result can reach the
       symbol buffer first.
     - ``make sim`` (1,152 then 48 on stream 0), ``make lane-dev``
   * - D8
     - With whole passes interleaved round-robin, the first of two
       1,200-sample users finishes at 30.0 us instead of 16.7 us and full load
       ends near 79 to 87 us.
     - moderate
     - Oldest-first scheduling, with younger users filling only pipeline gaps.
       Each work group reads out on its own, so a small user beside a large
       one leaves at once and the large users of both streams of a lane run
       side by side. The latency of the design is derived in the
       specification, Budgets.
     - ``tools/latency_model.py``, ``make idft-dev-sim`` (worst mix, sustained
       mixes), ``make sim-full``, ``sustained_mix`` case in ``make sim-mix``
   * - D9
     - A radix-5 pass followed by a radix-2 pass of another user writes eight
       samples into four single-port banks for 4 to 8 cycles.
     - moderate
     - Each radix keeps its own latency and a pass starts only when its first
       write falls after the last write of the pass before, which gives the
       same guarantee as padding without its cost in cycles.
     - ``make idft-tb`` and ``make idft-dev-sim`` (mixed back-to-back users)
   * - D10
     - The last pass, the estimator and the demapper share one symbol buffer
       and collide in 2 of 4 cycles.
     - moderate
     - The estimator taps the last pass's output stream and accumulates the
       error against the nominal decision.
     - ``make lane-dev``, ``make sim``
   * - D11
     - One 1,200-sample user per stream, then 600 + 600 on streams 0 to 5 and
       ten 108 plus six 12 on streams 6 and 7. Round-robin by segment starves
       lane 3 and the last LLR of symbol 1 leaves at 109.7 us.
     - serious
     - The transmitter serves the oldest symbol first and shares the link
       among lanes of one symbol by deficit round-robin in words.
     - ``tools/latency_model.py`` and ``make sim-full`` (D11 sequence)
   * - D12
     - General twiddles for four samples per cycle through radix 5 need 32
       multipliers per engine, 168 on a device of 156.
     - serious
     - Prime-factor map between 2^a, 3^b and 5^c and small per-factor twiddle
       tables, 16 twiddle multipliers per engine.
     - ``make synth`` utilization check (device totals)
   * - D13
     - The input buffer and work memory need 16 to 20 EBR against 14 per
       engine.
     - moderate
     - The input buffer holds 6,144 samples, because legal sequences need
       4,788, and the twiddle tables, the constant tables and the read-out
       addresses are in block RAM (A1). The engine's memories are listed in
       the specification, Memories.
     - ``make synth`` utilization check (device totals), ``make idft-dev-sim`` (no open held)
   * - R1
     - Symbol n ends with one 1,200-sample user per stream, so all eight end
       markers are written just before the next sync, which is corrupted. A
       loss that resets the FIFOs at once would clear the markers in flight
       and flush 9,600 good samples.
     - serious
     - Covered by the fix of D3. A FIFO closed by a reset keeps its write
       pointer and the reader drains every entry written before the close.
       The receiver writes an abort behind the last end marker.
     - ``sync_miss`` case in ``make sim``
   * - R2
     - A reset of one domain alone reopens a FIFO in the middle of a record,
       so the reader takes LLR words as a packet header or samples of a user
       whose list is gone.
     - serious
     - After a reopen the receiver writes nothing until the next symbol start
       and the demapper nothing until the next packet start, the reader
       reports the cut users as lost, and the transmitter holds the FIFO
       closed until its segment ends. The framer's block count restarts at
       every header, so the release point of an rx reset cannot move the
       block boundaries. A latency completion takes only the lanes whose
       symbol-end head no other lane passes, so a lane that lost a symbol end
       is back in step at its next symbol. A symbol cut by an rx reset has no
       start, so when a lane holds a symbol end behind a full ring and no
       start waits, the oldest completion is reported incomplete at once and
       the packets behind it leave. A core reset loses the user lists in
       flight without lost packets (open).
     - ``resets``, ``rx_release``, ``cut_symbols``, ``tx_reopen``,
       ``tx_reopen_idle`` and ``start_drop`` cases in ``make sim``
   * - R3
     - A 1 ms transmit reset under full load overflows the lane FIFOs, drops
       user lists and end markers, and leaves a backlog that misses the
       latency limit for dozens of symbols.
     - serious
     - The lane front end never stalls its input FIFO. A user that cannot be
       buffered is dropped and reported lost, and lists and markers always
       have room. The lane writer waits at most 256 core_clk cycles on an
       output FIFO that a transmit reset holds closed and then drops what
       reaches it, so no lane holds users through the reset. A FIFO closed
       only while it drains after a core reset is waited for. A symbol start delivered after the reset
       with an unrelated number gives way to the start behind it, so the
       symbols after the release are reported complete.
     - ``tx_hold`` case in ``make sim-faults`` (exact from the first header
       after the release, ``FIFO_OVERFLOWS`` 0) and ``tx_hold_lost`` (every
       packet with LLRs within 100 us, symbols 24 to 27 reported complete),
       ``make txctrl-tx-tb`` (``reset_start``)
   * - R4
     - The STOP release of the two edge-clock banks of a link, sampled on
       different 300 MHz edges, starts one bank a cycle late. Ideal models
       and static timing do not show it.
     - serious
     - STOP is retimed by one flop per bank in the source edge-clock domain,
       with a bound on the routed delay to each ECLKSYNCB (specification,
       Gearing start-up). The simulation model can start one bank late.
     - ``make pnr-pins``, ``make pnr-trial`` (STOP nets routed and locked
       before the router), ``make pnr`` (every routed
       STOP path against its bound, retiming flops and their synchronizers
       bound beside their ECLKSYNCB before placement), ``make sim-faults`` (a
       forced late output bank loses the link, a late input bank is absorbed)
   * - R5
     - A clip level written while symbol n's LLRs are leaving and symbol
       n+1's payload is arriving has two natural readings of "next symbol
       boundary", and the model can predict neither.
     - moderate
     - Output-affecting limits are captured when a header is accepted and
       travel with the symbol start record to every lane.
     - ``clip_switch`` case in ``make sim``
   * - A1
     - The whole image packs into 121,786 logic cells against the device's
       83,640 (146 %), so no placement exists.
     - critical
     - Every unit built for area: twiddle tables whole in block RAM,
       transpositions in distributed RAM, queues, lists and tables in RAM, no
       read-before-write logic on block RAMs, the demapper's packer and CRC on
       30-bit chunks, and one divider per lane pair (A2). The packed image
       is given in the specification, Resources.
     - ``make pack``, ``make pnr`` (``runs/pnr``)
   * - A2
     - Two lanes share one divider in series with their demappers. With the
       worst mix on one lane (14 x 12 + 60 + 972 per stream, QPSK) and 32
       users of 48 on the other, a demapper needs 4,947 of the 4,320 cycles
       of a symbol.
     - serious
     - Each lane divides a kept user as soon as its sums are complete, ahead
       of its demapper, and one result waits in the divider (specification,
       Shared divider).
     - ``make lane-dev`` (``tb_lane_pair``, ``pair_demapper_time.py``),
       ``make sim``
