Design review
=============

The plan was reviewed before any design work by working concrete cases through it step by step and recomputing
its budgets. Findings R1 to R9 came from that review. A second reading worked the frame end, bank swaps, dropped
segments, BIST, resets and host framing through cycle by cycle and found six more cases, C1 to C6. Each was fixed
in the plan, which the design specification now carries. A later change to the architecture gets the same review.

Covering tests are named by their bench run (``+test=NAME``). The SRAM wrapper's assertion on the ``A_BIST_EN`` rule is
active in every run. All twelve bench runs pass on the RTL (commit ff3543d). For C1, the frame end is also checked
inside the chip by ``scripts/latency.sh``, whose PHY model toggles ``CRS_DV`` over the last nibbles. The physical
findings are checked by the first full sign-off run, signoff-1 (``runs/signoff-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A port at N = 64 sends back to back while the host rewrites every frame. A swap written mid-frame waits up to
       85 us for the next frame start. The host's next writes land either in the bank being sent, so one frame
       carries two command sets with valid CRCs and FCS, or in a bank not yet sent. The host cannot tell when the
       swap took effect.
     - A swap-pending flag per port. The encoder takes the new bank only at a frame start, clears the flag and sends
       a swap-done event, and only then does the shadow bank change. Gate-command writes while a swap is pending are
       refused and counted.
     - ``test=swap``, ``test=workload``
   * - R2
     - serious
     - If ``rmii_rx`` tags a data word as the frame's last, it must wait for ``CRS_DV`` after that word, two
       ``REF_CLK`` cycles with end-of-frame toggling. That adds 40 ns to about 115 ns of segment latency, over the
       150 ns limit.
     - Words are pushed as soon as they are complete. The decoder finds the segments and the FCS from N, and a
       tag-only end-of-frame entry catches short, long and misaligned frames.
     - ``test=latency`` (``FIGURE segment_latency_ns``), ``test=errors``
   * - R3
     - minor
     - One MAC register per port, but a transmitted header needs a destination (peer) and a source (local) address.
     - A local and a peer MAC register per port.
     - ``test=workload`` (transmitted header fields), ``test=errors`` (header mismatch)
   * - R4
     - minor
     - At N = 64 a record is 257 words. Reserving a whole record at the frame start in a 512-word buffer drops every
       second frame while the host reads the one before.
     - Room is checked for each released segment, never a record ahead. A segment without room is dropped and
       flagged in the status word.
     - ``test=overflow``
   * - R5
     - serious
     - ``BIST_START`` during line-rate traffic changes ``A_BIST_EN`` while a macro has ``A_MEN`` high in the cycle
       before or after, which the macro's datasheet forbids. The encoder also sends BIST patterns as valid setpoint
       frames.
     - Every port, ``host_in`` and ``host_out`` are held in reset from the synchronized ``BIST_START`` edge until
       BIST ends. Each wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and after every
       ``A_BIST_EN`` change.
     - ``test=bist``, SRAM wrapper assertion
   * - R6
     - serious
     - A level soft-reset bit for port 4 puts the gate-command path behind ``host_in`` into reset. ``HOST_IN_READY``
       drops, and the write that would clear the bit can never be taken, so all six ports lose configuration until
       ``RST_N``.
     - The soft reset clears itself. A configuration write starts a counter that holds the port in reset for its
       minimum length. Writes to a port in reset are refused and counted while ``host_in`` stays ready.
     - ``test=softreset``, ``test=resets``
   * - R7
     - serious
     - RMII output hold (-2.0 ns) at the fast corner needs at least about 0.75 ns of ``REF_CLK`` branch to the transmit
       registers, about 1.7 ns at the slow corner, while setup allows about 1.9 ns at most. The planned ceiling of
       1.6 ns left no window.
     - Window derived from the kit's tables (design specification, Budgets and derivations). It is 1.47 to 1.67 ns at
       the slow corner with the 30 mA pad and only 0.09 ns wide with the 16 mA pad, so 30 mA pads are fitted. One
       balanced branch feeds all 36 RMII pad registers and is built first.
     - Clock report of the branch at both corners (cts-1); sign-off output setup and hold on every RMII transmit
       pad at three corners in run signoff-1: worst setup +0.077 ns (slow), worst hold +0.044 ns (fast), met
   * - R8
     - minor
     - Macro input hold is about 0.9 ns at the slow corner. A 0.5 ns clock lead, less OCV, plus clock to Q gives
       about 0.75 ns, so about 1,000 macro inputs would need hold cells.
     - A macro clock lead of about 0.8 ns, which leaves 0.15 ns (slow) and 0.05 ns (fast) of hold slack and raises
       the read slack. Room for hold cells along every pin edge.
     - Sign-off hold in func at three corners in run signoff-1: worst +0.104 ns (slow, a macro's ``A_BIST_DIN``),
       +0.044 ns (fast), met; macro lead 0.74 to 0.80 ns in the clock report of cts-1
   * - R9
     - minor
     - Every side is exactly 2,000 um of pads, but the kit needs an I/O filler between a supply pad and its
       neighbour.
     - The die is sized with 20 um of fillers a side, 2,660 um square.
     - Pad ring fillers placed by the pad ring script (``flow/floorplan.tcl``, held by ``scripts/check_floorplan.tcl``),
       sign-off DRC of the whole chip in run signoff-1: 0 violations
   * - C1
     - serious
     - The frame ends at the first ``CRS_DV`` drop. A PHY that toggles ``CRS_DV`` while it empties its buffer (low on
       the first di-bit of each nibble) ends the frame inside its last nibbles, and the FCS and often the last
       segment are lost.
     - The frame ends only after two consecutive low ``REF_CLK`` cycles. A single low cycle is data. The bench PHY
       toggles ``CRS_DV`` at frame end.
     - ``test=latency``, ``test=errors``
   * - C2
     - serious
     - A gate-command write is refused and the host then requests a swap. The shadow bank still holds the old
       setpoints, which go out with valid CRCs and FCS as if they were new.
     - A shadow-written flag per port, set by a completely accepted write and cleared by a refused write, a taken
       swap or any reset. A swap request while it is clear is refused with an error event.
     - ``test=swap`` (swap refusal after a refused write)
   * - C3
     - serious
     - After a segment is dropped, the stored segments of the record close up, and the host cannot tell which
       samples each one holds.
     - Bits 31:16 of a stored segment's fourth word carry the segment number in place of the checked CRC.
     - ``test=errors``, ``test=overflow``
   * - C4
     - serious
     - After BIST or ``RST_N`` an enabled port starts sending from a bank that holds BIST patterns or random SRAM
       contents.
     - A port transmits only once it is armed by a taken swap of a newly written bank. ``RST_N``, soft reset and
       BIST disarm it.
     - ``test=bist``, ``test=resets``
   * - C5
     - serious
     - Segments fill the sample buffer and leave no word for the record's status word, so the record cannot be
       closed and ``host_out`` cannot learn its length.
     - The status slot is claimed when the header passes. If no word is free, the record is dropped and counted.
     - ``test=overflow`` (status slot rule)
   * - C6
     - serious
     - A port's soft reset during its record transfer cuts the packet short of its announced length, and the host
       loses packet framing on host-out.
     - ``host_out`` always sends the announced length, fills the remaining words with zeros and sets the aborted bit
       in the final status word.
     - ``test=softreset`` (soft reset mid record transfer)

Registers on long paths
-----------------------

The change that adds registers on the paths across the core (design specification, Registers on long paths; its
reason is the setup miss of sign-off run signoff-2) was reviewed the same way before its RTL was written, by a
reader who saw only the requirements and the two specifications. Findings A1 to A8 follow. Where a finding turned
out to hold in the design as it stood, the specification now says so and the row names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - serious
     - With one shared set of header registers, a start that waits for the previous frame's header to clear S4
       makes the six ports start in turn, about 21 cycles apart, and later starts slip past the stated 30 cycles.
     - None needed in the design: a frame starts only into an empty FIFO, and its header words 1 to 3 take every
       pick, so the header passes in four consecutive cycles. The specification now has the stage table and the
       start rule.
     - ``test=workload`` (six ports sending, frame spacing), assertion ``a_header_free``
   * - A2
     - serious
     - A port reset during a frame's header leaves the header "in use" and stops every port.
     - None needed: the header state is the context's word count, which the port's reset clears, and the pipeline
       drains within eight cycles. Stated in the specification.
     - ``test=softreset``, ``test=bist``
   * - A3
     - serious
     - Events held back while a read is in flight could let ``CFG_DATA`` overtake an event caused by a request ahead
       of the read.
     - None needed: a read is taken only while no event is pending, and ``COMMAND`` writes still act at once, so such
       an event is pending before the read is taken. The read and event rules are stated in the specification.
     - ``test=swap``, ``test=softreset`` (event and answer order)
   * - A4
     - serious
     - The new flops put about 2,900 flops in scan group 3 against about 2,300 in group 0, far outside the 5% chain
       rule.
     - Groups rebalanced on the synthesized counts: ``host_out`` to group 0, the transmit FIFO and ``rmii_tx`` of
       port 3 to group 2, port 3's gate-command buffer stays in group 0 (design specification, Clocking).
     - chain check of signoff-5 (16 chains of 623 to 633 flops)
   * - A5
     - serious
     - A gate-command write directly behind a ``SOFT_RESET`` is judged before the port shows in reset, so it is
       accepted.
     - None needed: host_in judges a packet one cycle after its header, which is three cycles after the command's
       write reached ``cfg_regs``, and the port shows in reset from the second. Unchanged by this change in func
       mode.
     - ``test=softreset`` (a write directly behind the command)
   * - A6
     - minor
     - The reset of the new ``cfg_regs`` registers is not stated; cleared by a soft reset or BIST they would lose a
       write or an answer.
     - Stated: they are reset by ``RST_N`` only.
     - ``test=softreset``, ``test=bist``
   * - A7
     - minor
     - "Three register stages" against one does not add up to "one cycle later".
     - The read is now described by its cycles: the answer reaches the response slot two cycles after the read is
       taken, one more than before.
     - ``test=registers``
   * - A8
     - minor
     - The encoder stages S0 to S6 are not defined, and a paragraph under the cell estimate gives an old group
       assignment.
     - Stage table added; the paragraph now refers to Clocking.
     - none (documentation)

Sign-off findings before release 1.0
------------------------------------

The full runs signoff-4 and signoff-5 left three findings that the specification's limits or the sign-off's bars
still miss. Each is fixed at its cause in the flow or, where no fix at the pins exists, stated with what limits it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - The clock tree is built and trimmed on estimated parasitics. On the extracted layout of signoff-5 the 18
       RMII transmit registers sat 0.02 to 0.12 ns below their window at slow (1.351 to 1.454 ns against 1.47) and
       at fast (0.583 to 0.611 ns against 0.62), which left RMII output hold at +0.005 ns. Port 2's receive pad
       registers were 0.606 ns ahead of ref_clk's mean (0.600 allowed), and five clock pins read up to 0.184 ns
       of slew at slow (0.150 limit).
     - The ECO trims these on the extracted parasitics before it repairs setup and hold: a delay cell and a leaf
       size for each transmit leaf (target 1.52 ns at slow) and for each receive leaf too far ahead of the mean,
       and a larger driver, smaller buffer loads or a checked repeater on each clock net over the slew target. No
       other branch changes.
     - runs eco-clock-1 to eco-clock-3 (the ECO on signoff-5's filled layout; eco-clock-3 passes every mode and
       corner), the clock reports of signoff-6 and of signoff-7, the release build (windows met: transmit branch
       1.501 to 1.527 ns at slow and 0.641 to 0.651 ns at fast, receive registers within 0.508 ns of the mean,
       RMII output hold +0.059 ns at fast; still open: port 4's transmit leaf and its three registers at 0.167 ns of
       slew at slow in both runs, so the clock report fails on that one leaf), and run eco-clock-4 after the
       release (a trimmed leaf keeps the tree's size, commit 6fba716: all nine sessions pass on signoff-7's filled
       layout; in no full run yet)
   * - S2
     - serious
     - Placement repair left each port's reset net as a chain of ``sg13g2_buf_1``, twelve deep on port 5, so
       recovery from ``RST_N`` in shift and capture failed by -0.512 ns in signoff-4 and the ECO had to size every
       buffer on it.
     - The reset nets are rebuilt as balanced trees after global placement and kept dont_touch.
     - run reset-1 (depth 12 to 4, shift recovery 0.141 to 4.158 ns at placement), the reset reports of signoff-6
       and of signoff-7, the release build (no ECO sizing; trees 5 deep at placement and on the final layout;
       recovery from ``RST_N`` +3.175 ns in shift and capture at slow on the sign-off's extracted parasitics)
   * - S3
     - minor
     - Five mutants survive the benches over all modules (25 of 30 caught, 26 needed) and two in control logic.
     - None in the design. The check's proofs run under a fixed limit that patience does not raise, and the other
       survivors need a memory fault or a state that no input reaches. The pending row gives each one's reason.
     - mutants check of signoff-5, signoff-6 and signoff-7 (25 of 30 each time, the same survivors), ``make
       sim-bist`` (a planted macro fault raises ``BIST_FAIL``)

Findings after release 1.0
--------------------------

The release check of 1.0 and the own checks of signoff-7 left three findings. Each is fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The ECO's clock trim kept port 4's transmit leaf at ``sg13g2_buf_2`` in signoff-6 and signoff-7, and the
       own clock report read 0.167 ns of slew at slow on its three registers (0.150 ns limit). The trim's slew
       measure read only load pins of use ``SIGNAL``, and register clock pins are of use ``CLOCK``, so it read
       0 ns on every register leaf and its leaf limit never held. The ECO also read 130 STA-1648/1650 warnings a
       corner, because the clock fanout buffers carried the hierarchy separator in their names, so their nets were
       timed on estimates.
     - Slews are read at every non-supply input pin. The trim runs in a stage of its own and is routed; that
       layout is extracted again and the ECO plans once more on it against the clock report's limits, and stops
       the flow on any miss, before its repairs, which then time the trimmed clock on extracted parasitics. The
       clock stage names its fanout and slew buffers flat where it makes them. The leaf-size floor of 6fba716 is
       dropped, since the mended limit refuses the small leaf on extracted figures.
     - run eco-clock-5 (the probe of the trim's session on signoff-7's layout; the ECO of a1dc0c5 on a copy of
       that layout: judgement 0 items, 0 STA-1648/1650 warnings, the own clock report passes in all nine
       sessions, worst slew 0.139 ns at slow); signoff-8 from an empty build (the same trim, judgement 0 items,
       0 such warnings in every ECO session, the own clock report passes in all nine sessions); signoff-9, the build of
       release 1.0.1 from an empty build (the same figures)
   * - R2
     - serious
     - The physical target "hold buffers under 8% of cell area" was measured only as the area of the six
       ``u_hold_buffer`` units. In physical design it reads as the cells that the flow inserts to fix hold, which
       no check counted.
     - Each hold repair (clock-tree repair, global-route repair, ECO) writes the cells that it inserted, with their
       mode, and the own check ``hold_fix_share`` measures them on the clock-tree repair's database and on the
       final database; the units' share keeps its own check ``hold_share``. The specification states both figures
       and the reason for ``HOLD_SEGMENTS`` = 1 (the setting nearest the planned size).
     - ``make test-checks`` (the final database passes; a planted repair of delay cells at a tenth of the cell area
       fails; a missing list fails; from dfa0efb, a list naming absent cells fails); signoff-8's own table
       (``hold_fix_cts`` 0.89%; ``hold_fix_final`` passed at 0.91% but missed the ECO's 86 cells, listed under the
       names asked for, which dfa0efb mends); run hold-list-1 (the ECO of dfa0efb on signoff-8's layout: 1.00%,
       785 cells); signoff-9, the build of release 1.0.1 from an empty build (``hold_fix_cts`` 0.89%, ``hold_fix_final``
       1.00% in 785 cells with the ECO's 86; the four hold-fixing cases of ``make test-checks`` as they must be)
   * - R3
     - minor
     - The synthesis stamp held the worktree's absolute RTL paths, and the clock-tree and routing stamps their
       input database's, so a checkout at another path reran every stage; the views, the GDS, the ECO's
       parasitics and the scan products were remade by date, so a new checkout remade them.
     - Every product is remade on a content stamp whose settings hold relative paths; the stamp recipes run under
       ``make -n``.
     - run stamps-1 (nothing to redo after a move and after a new checkout; synthesis and every later stage after
       an RTL change); the worktrees of signoff-8 and signoff-9 moved after their runs (``make -n`` of every stage
       lists nothing to redo)

Clock gating for release 1.1
----------------------------

Release 1.1 gates the clocks of the data registers. A review of that plan worked the gating of each unit through
the interface specification and the RTL of release 1.0.1 and found five cases, P1 to P5. The bench and its model
are those of release 1.0.1 and cannot gain a test in this change, so every unit carries assertions in its RTL,
active in every bench run: whenever a gate is closed, the value that release 1.0.1 would have loaded into the
group equals the value that it holds. Each unit's assertions are seen to fail on a planted enable narrower than
the load condition (``tests/faults/gate_*.patch``, the sign-off's fault check).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - Counters in ``cfg_regs`` gated on their event keep their count through a port's soft reset, whose clear is
       a load in a cycle with no event (``softreset`` run). A bank's read register loads 0 whenever its bank is
       not selected, so gated on its own bank's select it keeps its last answer and corrupts the OR of the read
       registers on the next read (``registers`` run).
     - Each counter's enable is its event or its clear. The read registers are gated on the read request and the
       cycle after it, for every bank, which is the whole of their load condition.
     - ``softreset`` and ``registers`` runs; the hold assertions of ``cfg_regs`` (the planted counter gated on
       its event alone fails the ``softreset`` run; a read register gated on the read request alone, or on its
       own bank's select, failed the ``registers`` run when tried during the change, and those two patches were
       not kept)
   * - P2
     - serious
     - Frame encoder groups gated on the port's word step (grant): the header registers load on the header select
       in S2, the segment CRC and FCS registers in S5 and S6, the gate-command buffer registers on a host write, and
       the transmit period counters count every cycle. Every frame would carry wrong headers, CRCs and FCS, host
       writes would be lost and the period would count grants.
     - Each group is gated on its own load condition. The period counters, and the pipeline registers that load
       every cycle, stay ungated.
     - ``workload``, ``swap`` and ``registers`` runs; the encoder's hold assertions (the planted frame CRC gated on
       the grant fails the ``workload`` run)
   * - P3
     - serious
     - ``seg_decoder`` gated on its word-valid signal: the input word loads while that signal is low, the CRC-16
       reloads on each segment's fourth word and the CRC-32 steps on every word, header and FCS included. Nothing
       would be received after reset, and every later segment and FCS would fail.
     - The input word is gated on FIFO valid with the stage empty, and both CRCs on every accepted word.
     - ``workload`` and ``errors`` runs; the decoder's hold assertions (the planted CRC gate on word-valid fails the
       ``workload`` run)
   * - P4
     - serious
     - BIST collars gated on ``bist_mode``: ``mbist`` drops it seven cycles before ``bist_busy``, so the collar's
       last loads (mode back to 0, the last compare) never happen. ``A_BIST_EN`` stays high, no functional access
       reaches a macro after BIST, and the last compare is lost.
     - The collars are gated on ``bist_busy``, brought to every wrapper. Outside the march ``mbist`` now holds its
       write and expect outputs low, the collars' reset values, so a closed collar gate never skips a load that
       would have changed a register (in release 1.0.1 the collars took a write flag and an all-ones expect word
       in the cycles after reset).
     - ``bist`` run; the collar's hold assertion (the planted collar gated on ``bist_mode`` fails the ``bist`` run);
       ``make sim-bist`` on the final netlist with its planted macro fault
   * - P5
     - minor
     - Gates balanced as plain sinks of their group branch leave the 816 gated receive FIFO flops of ``REF_CLK`` a
       few hundred ps late, which moves the ``ref_clk`` mean by about 0.2 ns and pushes the receive registers past
       the 0.6 ns offset of the clock report.
     - The clock stage moves each gate's clock pin up its branch by the delay of its leaf tree, against the
       ungated registers around it or, where every register around it is gated, against its own pin as first built.
     - the own clock report of the release run, signoff-11: it passes in all nine sessions, with ref_clk's 36
       port registers within 0.474 ns of the mean (0.600 ns allowed), the transmit branch at 1.498 to 1.562 ns at
       slow and the worst clock-pin slew 0.140 ns at slow; at the clock tree it passed in all nine (run cts-4,
       ``ref_clk`` mean 2.541 ns) once the receive FIFO gates were copied down to leaf runs, which the gate taps
       alone could not do (run cts-3: 0.63 ns)
