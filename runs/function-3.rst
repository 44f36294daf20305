function-3: three RTL mends against the interface specification and their tests
===============================================================================

Three faults broke rules of the interface specification. Each had a small, local cause:

- ``rmii_rx``: the SFD search kept the flag of a preamble di-bit 01 when two low ``CRS_DV`` samples ended a runt
  preamble, so the next frame's leading 00s counted as "a 00 after the first 01" and the whole frame was ignored.
  The search now clears the flag on a carrier end (commit cfb2af2).
- ``rmii_tx``: reset put the gap counter at 0, so after any reset of the port's ``REF_CLK`` side (a soft reset or
  ``RST_N``, cutting a frame or falling in the gap after one) the next preamble started on the first word, 29 to
  46 ``REF_CLK`` cycles after ``TX_EN`` fell. Reset now loads the full gap.
- ``host_out``: the turn passed from the answers to the records when a record was picked. A port reset that dropped
  the record before its header then let a second answer overtake the next record. The turn now passes when a
  record's header is pushed.

Each mend has a directed test in the chip testbench, written from the specification. The sign-off allows twelve
bench runs, so a run may now name several tests, each later one after an ``RST_N`` pulse; the directed tests run
after ``latency`` at seed 1, and ``tx_gap_reset`` and ``host_out_turn`` again after the second seeds of ``swap`` and
``errors``. The workload run is unchanged (its log is the same line for line, wall time aside).

- ``runt_preamble``: twelve frames on every port, with runt preambles (0 to 3 di-bits 00, 1 to 23 di-bits 01),
  carrier gaps of 2 to 200 cycles and 1 to 11 leading 00s, the extremes on every port. Every frame must give a
  record within 20 us, and the model checks contents and counters.
- ``tx_gap_reset``: soft resets 2 to 10 us into a frame and just after a normal frame end, and ``RST_N`` pulses,
  on every port, each followed by a new frame as soon as the chip takes one. ``tx_monitor`` now checks the 48-cycle
  gap before every frame on the pins in every test, resets included (the model's own gap check shares a guard with
  the ``TX_PERIOD`` spacing, which a reset restarts).
- ``host_out_turn``: eight trials of the case that showed the fault (a record at the pins, two ``CFG_READ`` and a
  ``SOFT_RESET`` of the next record's port, back to back), with the expected packet order checked, and four trials
  in which two to four swap events become pending while records wait. The model now times a soft reset that waits
  behind a read.

Runs of ``signoff run signoff/lupine.toml --only bench`` at 3c57fa5, and on a copy with the named units taken back
to d02be46:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - First failure
   * - mended
     - 17 of 17 items pass
     - --
   * - ``rmii_rx`` before the mend (at 84739ee)
     - only the latency chain fails
     - ``port 0: no record within 20 us for good frame 8 with 1 leading 00s after a runt preamble (0 di-bits 00,
       1 di-bits 01, CRS_DV low for 2 cycles)``
   * - ``rmii_tx`` before the mend (at 84739ee)
     - the latency chain and ``swap,tx_gap_reset`` fail
     - ``port 5: TX_EN low for 29 REF_CLK cycles before the frame at 244.269 us, at least 48 required``
   * - ``host_out`` before the mend (at 84739ee)
     - the latency chain and ``errors,host_out_turn`` fail
     - ``host-out sent the CFG_DATA of port 3 register 13 at 283.336 us right after the CFG_DATA of port 0
       register 11, while the record of port 3 waited from 279.329 us``
   * - all three before the mends
     - the three runs above fail, the other nine pass
     - as above

The mutants check at 84739ee caught 26 of 30 and 19 of 20. The new survivor, 30, moved the ``S_IDLE`` decode of
``host_out``'s turn flag to ``S_RESP_DATA``, so that an event (a packet without payload, sent from ``S_IDLE``) no
longer passed the turn; the event trials of ``host_out_turn`` catch it (32 of 32 trials over eight seeds), and the
mutants check at 3c57fa5 catches 27 of 30 and 19 of 20. Survivors 3, 14, 23 and 94 are those of signoff-11.

::

   mutants: pass, 27 of 30 (26 needed), 19 of 20 in control logic (14 needed), 321 s at 4 jobs
   bench: 17 of 17 items, rtl_simulation_s 25.3 at 84739ee

Weaknesses left in the tests:

- No runt preamble in ``runt_preamble`` holds a single low ``CRS_DV`` cycle, which must be skipped, and each port
  waits for a frame's record before it sends the next.
- ``tx_gap_reset`` relies on a gate-command write 16 ``HOST_CLK`` cycles behind a soft reset landing after the
  reset's 32 core cycles; a later write would fail the test as a refused write, not as a gap. The model does not
  check the content of the first frame after each reset.
- ``host_out_turn``'s answer-side check (at most one record ahead of a waiting answer) never arms in its traffic;
  its record-side check and the expected sequences catch the faults. The model does not handle a soft reset behind
  a read on a port that is transmitting, and reports that case as a bench fault.
