Design review
=============

The plan was worked through with concrete cases before any RTL was written.
Each row below is a fault that a case showed, the fix now in the design, and
the test or run that covers it. A row marked open has no covering test yet.
The D rows come from a first pass over the plan and the R rows from a second
pass over the requirements and the plan.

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
     - open
   * - D2
     - One corrupt sync word. Loss holds rx in reset, which stops the clock
       the monitor watches, so the rx domain never leaves reset without a host
       reset.
     - serious
     - The clock monitor counts a divided forwarded clock that no reset or
       edge-clock stop holds, sampled in ctrl_clk. The gearing start-up
       sequencer runs in ctrl_clk. Framing loss alone no longer resets rx.
     - open
   * - D3
     - An rx reset clears a Gray write pointer of 700 to 0 while the core
       keeps reading. The core sees more entries than the FIFO holds and then
       reads stale ones. The output FIFOs fail the same way on tx loss of lock.
     - serious
     - Every async FIFO is reset as a whole. Both ports close, entries already
       written are drained, both pointers clear, and the FIFO reopens only
       after both domains have seen the acknowledge.
     - open
   * - D4
     - A 12-sample user passes the engine, estimator and demapper before the
       CRC of its payload block arrives, so its packet leaves unflagged with
       corrupt data.
     - serious
     - The end marker is written only after the CRC of the block holding the
       user's last sample is checked and carries the verdict. No user reaches
       the engine before it.
     - open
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
     - open
   * - D7
     - Stream 0 has users of 1,152 then 48. An interleaving scheduler finishes
       the 48 first, so it leaves ahead of the 1,152.
     - serious
     - The demapper takes users strictly in end-marker order. The engine
       scheduler is oldest first.
     - open
   * - D8
     - With whole passes interleaved round-robin, the first of two
       1,200-sample users finishes at 30.0 us instead of 16.7 us and full load
       ends near 79 to 87 us.
     - moderate
     - Oldest-first scheduling, with younger users filling only pipeline gaps.
       The latency is derived again from the final design.
     - open
   * - D9
     - A radix-5 pass followed by a radix-2 pass of another user writes eight
       samples into four single-port banks for 4 to 8 cycles.
     - moderate
     - Every radix is padded to one pipeline latency.
     - open
   * - D10
     - The last pass, the estimator and the demapper share one symbol buffer
       and collide in 2 of 4 cycles.
     - moderate
     - The estimator taps the last pass's output stream and accumulates the
       error against the nominal decision.
     - open
   * - D11
     - One 1,200-sample user per stream, then 600 + 600 on streams 0 to 5 and
       ten 108 plus six 12 on streams 6 and 7. Round-robin by segment starves
       lane 3 and the last LLR of symbol 1 leaves at 109.7 us.
     - serious
     - The transmitter serves the oldest symbol first and shares the link
       among lanes of one symbol by deficit round-robin in words.
     - open
   * - D12
     - General twiddles for four samples per cycle through radix 5 need 32
       multipliers per engine, 168 on a device of 156.
     - serious
     - Prime-factor map between 2^a, 3^b and 5^c and small per-factor twiddle
       tables in distributed RAM, 16 multipliers per engine.
     - open
   * - D13
     - The input buffer and work memory need 16 to 20 EBR against 14 per
       engine.
     - moderate
     - The engine is budgeted at 16 EBR, twiddles in distributed RAM.
     - open
