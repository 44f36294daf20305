Lupine-RTE design specification
===============================

Lupine-RTE links the control unit of a wind-turbine converter to its six power stacks. Each of its six ports
receives sample frames over 100 Mb/s RMII and sends the stack a cyclic setpoint frame. The host reaches every port
over one 16-bit valid/ready stream in each direction, and the same streams carry configuration. The chip is a single
flat level, ``lupine``, inside a 100-pad ring, ``lupine_chip``, in IHP SG13G2. It holds twelve 512x32 SRAMs and runs
its core at 120 MHz.

Everything visible at the pins (signals, frame and packet formats, registers, resets and the outcome when requests
meet) is given in the interface specification. This document describes the structure behind the pins and derives
its main sizes and margins. Figures derived from the kit's Liberty tables are marked as estimates, and measured
figures name the run that made them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - pad ``CORE_CLK``, middle of the north edge
     - 8.333 ns
     - func
   * - ``ref_clk``
     - pad ``REF_CLK``, west edge, next to the south-west corner
     - 20 ns
     - func
   * - ``host_clk``
     - pad ``HOST_CLK``, east edge, next to the north-east corner
     - 20 ns
     - func
   * - ``test_clk``
     - pad ``CORE_CLK``
     - 10 ns
     - shift, capture
   * - ``scan_clk<k>_<tree>``
     - group clock gate k of tree core, ref or host
     - 40 ns, one 5 ns pulse in quarter k
     - shift, capture

The three functional clocks are asynchronous to each other. Setup uncertainty is 3% of the period (0.25 ns on
``core_clk``, 0.6 ns on ``ref_clk`` and ``host_clk``, 0.3 ns on ``test_clk``, 1.2 ns on the group clocks) and hold
uncertainty is 50 ps. Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast (1.32 V, -40 C)
corners, both with 5% OCV. Every ``REF_CLK`` and ``HOST_CLK`` sink is reached within 3.5 ns of its pad.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``TEST_MODE``
     - ``SCAN_EN``
     - Clocking
   * - func
     - 0
     - 0
     - each tree from its own pad, every group gate open
   * - shift
     - 1
     - 1
     - all trees from ``test_clk``, group k pulses in quarter k, 25 MHz per group
   * - capture
     - 1
     - 0
     - as shift, one pulse per group, so a path between groups has at least 10 ns

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Count
     - Contents
   * - ``rmii_rx``
     - ``g_port[p].u_rmii_rx``
     - ref
     - 6
     - pad registers, SFD search, di-bit packer, first-word tag, tag-only end-of-frame entry
   * - ``cdc_fifo`` (receive)
     - ``g_port[p].u_rx_fifo``
     - ref to core
     - 6
     - 4 words of 34 bits, Gray pointers, two-flop synchronizers
   * - ``seg_decoder``
     - ``g_port[p].u_seg_decoder``
     - core
     - 6
     - header check, CRC-16 per segment, CRC-32 over the frame
   * - ``hold_buffer``
     - ``g_port[p].u_hold_buffer``
     - core
     - 6
     - ``HOLD_SEGMENTS`` slots of three words, released by the segment check
   * - ``sample_writer``
     - ``g_port[p].u_sample_writer``
     - core
     - 6
     - status slot, segment writes, record commit, free-word count
   * - ``sram_512x32``
     - ``g_port[p].u_sample_buf``, ``g_port[p].u_gc_buf``
     - core
     - 12
     - macro, read register, BIST collar
   * - ``frame_encoder``
     - ``u_frame_encoder``
     - core
     - 1
     - six port contexts, gate-command reads, CRC-16 and FCS insertion
   * - ``cdc_fifo`` (transmit) and ``rmii_tx``
     - ``g_port[p].u_tx_fifo``, ``g_port[p].u_rmii_tx``
     - core to ref
     - 6
     - 4-word FIFO, preamble and SFD, di-bit serializer, 48-cycle gap (counted from reset too), pad registers
   * - ``host_in``
     - ``u_host_in``
     - host to core
     - 1
     - pad registers, 16 to 32 packing, 8-word FIFO, packet parser
   * - ``host_out``
     - ``u_host_out``
     - core to host
     - 1
     - round-robin record reader, responses and events, 8-word FIFO, 32 to 16, pad registers
   * - ``cfg_regs``
     - ``u_cfg_regs``
     - core
     - 1
     - port and global registers, counters, soft-reset timers, bank and swap state
   * - ``mbist``
     - ``u_mbist``
     - core
     - 1
     - March C- on all twelve macros in parallel
   * - ``clk_rst_ctrl``
     - ``u_clk_rst``
     - all
     - 1
     - test clock muxes, group clock gates, phase counter, reset synchronizers

Receive. ``rmii_rx`` packs di-bits into 32-bit words and pushes each word into the receive FIFO as soon as its last
di-bit is in. It never holds a word back to learn whether the frame ends there. A frame ends after two low
``CRS_DV`` cycles, so a di-bit taken with ``CRS_DV`` low is kept for one cycle until the next sample shows whether it
is data. Two low samples during the SFD search end the carrier as well and clear the search, so the next frame's
leading 00s are skipped again. The decoder takes N from the header and counts words to find the segments and the
FCS word. It uses the tag-only end-of-frame entry only to catch short, long and misaligned frames.

- The decoder updates the CRC-16 on every word. On a segment's fourth word it finishes the CRC, compares it and
  releases the held segment in one core cycle. The fourth word goes to the drain directly behind the three held
  words, so a slot holds three words.
- Released words drain into the sample buffer one per cycle, ahead of host reads. The fourth word is stored with
  the segment number in bits 31:16 in place of its CRC.
- ``sample_writer`` claims the record's status slot when the header passes and checks room for four words per
  segment. The status word goes into its slot at the end of the frame, and only then is the record committed to
  ``host_out``.

Transmit. The encoder serves one port context per cycle, whenever that port's transmit FIFO has room. It reads the
active bank of the port's gate-command buffer, replaces bits 31:16 of every fourth word with the running CRC-16 and
appends the FCS. Bank swaps are taken only at a frame start and are acknowledged with an event on host-out. A port
starts no frame until it has been armed by a taken swap.

.. list-table:: Encoder pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - pick one context (round robin), take ``TX_SEGMENTS`` and the bank at a frame start
   * - S1
     - buffer request, address and write data for each gate-command buffer, header port select
   * - S2
     - header registers load (first header word), buffer access
   * - S3
     - buffer read register
   * - S4
     - word select: a header word or the buffer word
   * - S5
     - segment CRC-16
   * - S6
     - frame CRC-32 and FCS, transmit FIFO write

A frame starts only into an empty transmit FIFO and only while S2 holds no header word. Its header words 1 to 3
then take every pick, so the four header words pass in consecutive cycles and one set of header registers serves
all six contexts. The header state is the context's word count, which the port's reset clears, so a port reset during a header frees the pipeline within eight cycles.

Host. ``host_in`` parses packets and writes gate commands straight into the shadow banks. A write to a port that
is in reset or has a swap pending is refused as a whole, so the stream never waits on one port. ``host_out`` reads
each record's status slot first to learn its length, then sends the segment words and the status word last. A
record takes the turn from waiting answers only when its header is pushed, so a record that a port reset drops
before its header leaves the turn where it was.

Registers on long paths
~~~~~~~~~~~~~~~~~~~~~~~

Units that serve all six ports stand in the middle of the core or in the north band, while the ports, their
registers and their buffers are spread over the whole core. The first full layout (sign-off run signoff-2) missed
setup by 2.09 ns at the slow corner on paths that crossed the core twice, through a multiplexer placed between its
inputs and its output, and 914 of its nets were over 1 mm. Every path that crosses the core therefore starts at a
register and ends at a register with at most one long wire between them, and a register that feeds one port's
logic sits with that port:

- ``cfg_regs`` reads through a bank stage. A taken ``CFG_READ`` loads a read request (a select bit and the 8-bit
  address) into each port bank and into the global bank. In the next cycle each bank loads its own 32-bit read
  register, which holds 0 unless the bank was selected, and in the cycle after that the response slot takes the OR
  of the seven read registers into ``resp_data``. The answer reaches the slot two cycles after the read was taken,
  one cycle later than before. ``cfg_regs`` has one response slot for answers and events. A read is taken only
  while no event is pending and the slot is empty, and an event is not taken into the slot while a read is on its
  way to it, so the answer and the events keep their order. An event that a request ahead of the read causes is
  pending before the read can be taken, because ``COMMAND`` writes act at once. An event's pending flag clears
  when the event moves into the slot, so a repeat that comes later is sent again.
- The new registers in ``cfg_regs`` (write registers, read requests, read registers) are reset by ``RST_N`` only,
  like the rest of ``cfg_regs``. A port's soft reset or BIST clears none of them, so a configuration write taken
  during a soft reset reaches its register.
- ``cfg_regs`` writes the port configuration registers (``CONTROL``, both MAC addresses, ``ETHERTYPE``,
  ``TX_SEGMENTS``, ``TX_PERIOD``) through a write register in each port bank (valid bit, address, 32-bit data),
  one core cycle after the write is taken. ``COMMAND`` writes keep their timing, because ``host_in`` judges the next
  gate-command write on the swap and reset state they set. A read taken in the cycle after a write still returns
  the new value, because the read request takes a cycle before the bank is read.
- The frame encoder's buffer-access registers (request, write enable, address and write data) exist once for each
  gate-command buffer instead of once for all six. They load in S1 as before, so reads and writes keep their cycles.
- The encoder's header registers (both MAC addresses and the EtherType) load in S2 instead of S1, through a one-hot
  port select registered in S1 and an AND-OR of the six ports' configuration. The last header word of a frame
  reads them in S4. A start needs S2 free of header words, so the next frame's first word reaches S2 no earlier
  than the cycle after the previous frame's last header word has left S4, and the header registers never change
  under a word that still needs them.
- ``host_out`` keeps a one-hot copy of its record port beside the binary one, loaded in the same cycles and reset
  to port 0 like the binary one, and takes the sample-buffer read data through an AND-OR of the six read registers.
- ``cfg_regs`` takes the port-in-reset state from the port release register in ``clk_rst_ctrl``, ahead of the
  test-mode reset bypass. In func mode the two are the same. In test mode ``RST_N`` then reaches only reset pins, not
  the counter logic behind the swap refusal.

The change adds about 750 scan flops, mostly in ``cfg_regs`` (about 530) and the frame encoder (about 200), and
moves the scan groups as given under Clocking.

Frame layout
------------

After preamble and SFD a frame is a sequence of 32-bit words, first byte in bits 7:0, each byte sent low di-bit
first. Four header words (destination and source MAC, EtherType, control with N) are followed by N segments of
four words (14 data bytes and their CRC-16) and the FCS word. N runs from 3, the Ethernet minimum, to 64, which
fills one 256-word bank. The byte positions and the CRC definitions are in the interface specification.

.. list-table::
   :header-rows: 1

   * - N
     - Frame after SFD
     - On the wire (preamble, SFD, 96-bit gap)
     - Time at 100 Mb/s
     - Stored record
   * - 3
     - 17 words, 68 bytes
     - 88 bytes
     - 7.04 us
     - 13 words
   * - 64
     - 261 words, 1,044 bytes
     - 1,064 bytes
     - 85.12 us
     - 257 words

Memories
--------

All twelve memories are ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros (416.64 um by 191.34 um), single port, each
inside ``sram_512x32`` as ``u_macro``. The wrapper ties ``A_BM`` and ``A_BIST_BM`` high and ``A_DLY`` to 1. Each
wrapper also holds a 32-bit read register placed at the ``A_DOUT`` pins and the BIST collar that drives the macro's
``A_BIST_*`` pins.

- Sample buffer. Written by ``sample_writer`` (status slots, segments, status words) and read by ``host_out``. It is a
  circular buffer of records. A write and a read in the same cycle are resolved in favour of the write.
- Gate-command buffer. Two banks of 256 words. The encoder reads the active bank and ``host_in`` writes the shadow
  bank. The read goes first when both meet.
- BIST. While ``A_BIST_EN`` changes, the wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and the
  cycle after the change, as the macro's datasheet requires. An assertion in the wrapper checks this rule in every
  simulation.

Floorplan
---------

The die is 2,660 um square and the core 1,950 um square (derived under Budgets and derivations). Core coordinates
below have their origin at the south-west corner of the core. Signals route on Metal1 to Metal5. Metal5 and both top
metals carry the supply grid.

The macros are never rotated, because their signal pins are Metal2 on one long edge (the south edge in R0). They
stand in four rows of three across the middle of the core. Each row is 1,370 um wide, from x = 330 um to 1,700 um,
with the macros at about x = 330, 807 and 1,283 um and 60 um gaps between them. The gaps carry the buses that cross
the rows. Rows 1 and 2 stand back to back, as do rows 3 and 4, 20 um apart. Pin edges sit on the row grid, so the
y values below are rounded.

.. list-table::
   :header-rows: 1

   * - Band or row (south to north)
     - y (um)
     - Orientation
     - Contents
   * - south band
     - 0 to 329
     -
     - ports 3 to 5: ``rmii_rx``, FIFOs, ``rmii_tx``, decoders, hold buffers, sample writers, next to their pads
   * - row 1
     - 329 to 520
     - R0, pins south
     - sample buffers of ports 3, 4, 5 (west to east)
   * - row 2
     - 542 to 733
     - MX, pins north
     - gate-command buffers of ports 3, 4, 5
   * - middle channel
     - 733 to 1,017
     -
     - frame encoder, write side of ``host_in``, gate-command read registers
   * - row 3
     - 1,017 to 1,208
     - R0, pins south
     - gate-command buffers of ports 0, 1, 2 (west to east)
   * - row 4
     - 1,230 to 1,421
     - MX, pins north
     - sample buffers of ports 0, 1, 2
   * - upper channel
     - 1,421 to 1,685
     -
     - decoders, hold buffers and sample writers of ports 0 to 2, sample read registers
   * - north band
     - 1,685 to 1,950
     -
     - ``host_out``, ``cfg_regs``, ``mbist``

Beside the rows, ports 0 to 2 keep ``rmii_rx``, both FIFOs and ``rmii_tx`` in a west band (x below 330 um), so their
receive words reach the upper channel without crossing a macro. ``host_in`` sits in an east band (x above 1,700 um)
next to its pads. All six gate-command buffers face the encoder in the middle channel.

- Every macro has a 5 um hard halo. Beyond it, a 20 um strip along each pin edge is a partial blockage at half
  density. The detailed placer takes it as a hard blockage, so no cell stands in it after legalization, and the
  read registers and input drivers stand in the rows beyond it.
- Every macro input has an antenna diode in the first free row site in front of its pin beyond the strip, and every
  gate on a macro output has one beside it, because the macro's abstract hides the metal and gates behind its pins.
- The RMII and host pad registers are placed in the core row nearest their pads.
- The pads follow the board's order, ports 0 to 2 on the west edge, ports 3 to 5 on the south, host inputs on the
  east and host outputs on the north (table in the integration notes).

Clocking
--------

Trees. Each functional clock has its own tree from its pad. The ``ref`` and ``host`` trees start at a
``clock_mux`` (``sg13g2_mux2_2``) selected by ``TEST_MODE``, which passes the ``CORE_CLK`` pad clock in both test
modes. Each of the three trees then splits into four group branches, each behind a ``clock_gate``
(``sg13g2_lgcp_1``) with enable ``!test_mode | (phase == k)``. In func mode every group gate is open. Units are
assigned to groups in the core module, balanced on the scan flop counts of the placed netlist after the change
under Registers on long paths (run route-4, 9,981 scan flops):

.. list-table:: Scan groups
   :header-rows: 1

   * - Group
     - Units
     - Scan flops
   * - 0
     - receive units of ports 3 to 5, gate-command buffer of port 3, host_out, mbist, clock and reset control
     - 2,514
   * - 1
     - frame_encoder, transmit units of ports 0, 1, 2, 4 and 5
     - 2,530
   * - 2
     - receive units of ports 0 to 2, transmit FIFO and rmii_tx of port 3, host_in
     - 2,495
   * - 3
     - cfg_regs
     - 2,442

A port's receive units are rmii_rx, the receive FIFO, seg_decoder, hold_buffer, sample_writer and the sample
buffer; its transmit units are the gate-command buffer, the transmit FIFO and rmii_tx. The groups differ by 3.6%
and the 16 chains hold 610 to 633 flops (3.8%), inside the 5% that the chain lengths are allowed.

Phase counter. A 2-bit counter on the ``CORE_CLK`` pad clock, ahead of every gate, selects the group that pulses. It
is reset by ``RST_N`` and is not scanned, so the tester knows the phase from reset.

RMII pad registers. The 18 transmit registers (``TXD[1:0]`` and ``TX_EN`` of six ports) and the 18 receive registers
are clocked by one balanced branch from the ``REF_CLK`` pad through the test mux and the group gates of the ports'
groups. This branch is built first, on its own. Its delay from the pad's ``p2c`` pin to the register clock pins
must stay within the output window derived below.

- At the slow corner the branch takes 1.47 to 1.67 ns, target 1.57 ns. At the fast corner it takes at least 0.62 ns.
- The 36 registers are balanced within 0.1 ns, so ports 0 and 3 beside the ``REF_CLK`` pad get added delay to match
  ports 2 and 5, about 1.7 mm away.
- The output pads are ``sg13g2_IOPadOut30mA``. With the 16 mA pad the window is only 0.09 ns wide.
- The rest of the ``REF_CLK`` tree is built to a mean insertion within 0.5 ns of this branch, because sign-off
  holds port registers to the mean arrival of their clock.
- The project's clock script reports the branch delay at both corners right after placement. A branch outside the
  window stops the flow.

Host pad registers. The 36 host-port registers get a balanced branch of their own from the ``HOST_CLK`` pad,
within 3.5 ns of the pad at the slow corner. The input hold budget allows about 4.6 ns and the output setup budget
about 6.6 ns, so this branch has room.

Macro clock lead. The macro clock pins are taken from the core tree about 0.8 ns ahead of the registers around
them (0.7 to 0.9 ns at the slow corner). The lead covers the macro input hold (0.89 ns at the slow corner) and adds to
the read slack, since the read register captures 0.8 ns later. The macro clock pins are left off the tree
while it is built and joined to their taps afterwards, and the clock script reports the lead of every macro.

Clock gating
~~~~~~~~~~~~

Data registers that load together are clocked through a data clock gate (``data_clock_gate``, an
``sg13g2_slgcp_1`` with ``SCE`` on ``SCAN_EN``). A gate replaces the group's hold multiplexers, and its enable is
exactly the condition under which the ungated design of release 1.0.1 loaded a new value into the group, clears,
loads of zero and idle loads included. A group has 16 flops at least (a 32-bit word, a counter, a context). Smaller
groups keep their D-input enables. A register that loads on another stage or source than its neighbours has a gate
of its own. At line rate a port moves one word each way every 16 ``REF_CLK`` cycles (38.4 core cycles), so most
enables are high in a few percent of cycles. The duties below are measured in the bench's workload run by a probe
bound into every gate (``make power-duty``).

.. list-table:: Gated groups
   :header-rows: 1

   * - Unit
     - Groups (flops each)
     - Gates
     - Gated flops
     - Enable
     - Duty in the bench workload
   * - ``cfg_regs``
     - 60 port-event counters (16), host-in error counter (16), write register (40), MAC address words (32, 16),
       EtherType (16), transmit period (24), bank read registers (32), global read register, response data
     - 111
     - 2,275
     - counters: event or soft-reset clear; configuration words: write strobe of their address; read registers:
       read request and the cycle after it, for every bank; response data: a loaded read with no response waiting
     - counters 0 to 0.1%, read registers 0.35%, configuration words under 0.1%
   * - ``sram_512x32`` (12)
     - BIST collar (78)
     - 12
     - 936
     - ``bist_busy``, which stays high until the collar's last load (mode back to 0, last compare)
     - 0 (no BIST in the workload)
   * - ``cdc_fifo`` (14)
     - storage words (34 in the port FIFOs, 32 in the host FIFOs)
     - 64
     - 2,144
     - the word's write
     - receive 0.8 to 1.4% of ``REF_CLK`` cycles, transmit 0.4 to 0.6%, host 1.4 to 2.9%
   * - ``frame_encoder``
     - header registers (112), segment CRC per port (16), frame CRC per port (32), gate-command write data per
       buffer (32)
     - 19
     - 592
     - header select in S2, the port's word in S5, the port's word in S6, the host's write to that buffer
     - CRCs 1.8 to 2.4%, write data 0.5 to 2.2%, header 0.24%
   * - ``seg_decoder`` (6)
     - input word (34), CRC-16 and CRC-32 (48)
     - 12
     - 492
     - input word: FIFO valid with the stage empty; CRCs: every accepted word
     - 1.4 to 2.3%
   * - ``host_in``
     - low half word (16, ``HOST_CLK``), payload word (32)
     - 2
     - 48
     - the half word's transfer; a payload word read from the FIFO
     - 22.9%, 9.0%
   * - ``host_out``
     - push word (32), record status (20)
     - 2
     - 52
     - a word pushed to the FIFO; the status slot read
     - 10.9%, 0.18%
   * - ``hold_buffer`` (6)
     - slot words (96), last word (32)
     - 12
     - 768
     - slot shift; drain start
     - 1.4 to 3.4%; 98 to 99%

Never gated:

- The 36 RMII and 36 host pad registers, because they hang on balanced branches whose delay is set by the port
  windows.
- Synchronizers, Gray pointers and reset synchronizers, since a gate in front of them would add a clock path that
  the crossing and reset checks do not expect.
- The phase counter, which runs ahead of every gate.
- The ``BIST_START``, ``BIST_DONE`` and ``BIST_FAIL`` registers and the small control state of every unit
  (state machines, flags, pointers and counters under 16 flops).
- The encoder's transmit period counters, which count every cycle, its pipeline data registers, which load every
  cycle, the memories' read registers, which load every cycle from ``A_DOUT`` on the 6.5 ns clock-to-output path,
  and every register of ``sample_writer``, whose groups are all under 16 flops.

Enable timing. The gate's clock pin sits ahead of its registers by the delay of its leaf tree, so the enable is
timed to that earlier edge at the gate's latch. Each enable is decoded from registers. The deepest are the
transmit and host FIFO write enables behind the write pointer compare and the refusal counters' clear, decoded
from a host write. On the clock-tree database of run cts-3 every enable meets setup by 1.229 ns at the slow corner
and hold by 0.190 ns at the fast corner (``make gate-timing``), so none needs to be computed a cycle earlier.

Gates in scan and trees. A gate lies in its registers' scan group, below the group gate, and ``SCAN_EN`` on its
``SCE`` pin holds it open in shift. In capture the functional enable acts. Chains, groups and lockup latches are
unchanged, because every gated flop stays a scan flop. The clock stage copies a gate whose registers spread over
more than 500 um (half perimeter), one copy for each part of its registers on the same clock, enable and
scan-enable nets, and places every gate next to the first buffer of its leaf tree. The receive FIFO word gates of
the ``REF_CLK`` tree are copied down to runs of at most eight registers instead, each copy driving its run
through one leaf buffer, because a far port's FIFO is reached from the pad corner only 1.3 ns after the group
gate and a leaf tree below the gate cannot be made up there. The stage then moves each gate's clock pin up its
branch by the delay below it, measured against the ungated registers around it or, where there are none, against
the gate's own pin as first built. Gated registers keep the arrival of ungated ones within the windows of the
clock report, which stay as they are (run cts-4: ``ref_clk`` mean 2.54 ns at slow against 2.49 ns in release
1.0.1).

Clock crossings. Every crossing is a FIFO word read after its Gray pointer has passed a two-flop synchronizer, or a
single bit through ``sync_2ff``. The constraints bound each crossing to one core period without clock latency.

Resets
------

``RST_N`` asserts asynchronously in every register and is released through one ``reset_sync`` per clock domain.
A port's soft reset and BIST hold the port's core and ``REF_CLK`` logic in reset, and BIST also holds ``host_in`` and
``host_out``. Each FIFO is cleared on both sides by the same reset event. In the test modes every synchronizer is
bypassed, so ``RST_N`` reaches every register directly. Minimum lengths and the behaviour of each side are in the
interface specification.

Test
----

Scan. Every register except the phase counter is an ``sg13g2_sdfrbpq_1`` scan flop. The chains, their lockup
latches and the scan-out muxes at the ``HOST_OUT_DATA`` pads (selected by ``SCAN_EN``) are inserted after synthesis
by the project's own odb scripts, which stitch the chains by placement.

- 16 chains in four groups of four. Chain k runs from ``HOST_IN_DATA[k]`` to ``HOST_OUT_DATA[k]`` in group k/4, and
  starts and ends on a core-tree flop.
- Each group holds 25% of the scan flops (30% at most), and all 16 chains agree in length within 5%. A chain stays
  in its group.
- Where a chain passes from one tree to another, a lockup latch (``sg13g2_dllrq_1``) is inserted, clocked by the
  launching flop's group clock.
- Functional clock gates, such as those of the hold-buffer words, are forced open by ``SCAN_EN``.
- Shift runs at 25 MHz per group from the 100 MHz test clock. Group k pulses in quarter k, so no edge clocks more
  than one group, and a path between groups has 10 ns between launch and capture.

Memory BIST. ``mbist`` runs March C- on all twelve macros in parallel through their BIST ports, in func mode at
120 MHz. It takes 5,120 operations per macro, about 43 us. ``BIST_START`` is synchronized, ``BIST_DONE`` and
``BIST_FAIL`` are registered, and each wrapper keeps a sticky fail flag readable over the host port. From the
synchronized ``BIST_START`` edge to the end of BIST every port, ``host_in`` and ``host_out`` are held in reset, so
``TX_EN`` and ``HOST_IN_READY`` stay low. Afterwards the buffers are empty and the ports unarmed, as after ``RST_N``.

Power
-----

The core has one supply, VDD at 1.2 V and VSS, fed only by the five VDD and five VSS pads. The nine IOVDD and IOVSS
pads feed the pad ring alone.

- Ring. VDD and VSS rings, 10 um wide, on TopMetal1 along the west and east sides and TopMetal2 along the south and
  north, 5 um apart and starting 4.5 um outside the core. They fill 29.5 um of the 35 um between the core and the pad
  ring and join all ten core supply pads.
- Straps. TopMetal1 straps run north to south and TopMetal2 straps east to west, 2.2 um wide at 75.6 um pitch for
  each net, and extend to the ring.
- Macros. Metal5 straps run east to west over each macro row, cross the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and
  ``VSS!`` pins and join TopMetal1 above them. ``VDDARRAY!`` is joined to VDD.
- Rails. Metal1 rails follow the standard-cell rows and join the TopMetal1 straps through via stacks at every
  crossing.
- TopMetal2 spacing. A TopMetal2 line wider than 5 um keeps 5 um to any neighbour that runs beside it for over
  50 um (the kit's TM2.bR). This holds for the rings, their pad connections and any wide strap. The 2.2 um straps
  keep the ordinary 2 um, and the outermost TopMetal2 strap keeps at least 5 um from the ring.

Workload power. The bench workload (all six ports at line rate both ways, the host streaming) must draw 85 mW or
less at the typical corner, as the sign-off measures it from the workload's activity on the final netlist with
extracted parasitics. Release 1.0.1 drew 129.4 mW (run signoff-9): clock trees 66.8 mW, sequential cells 41.2 mW
and pads 18.7 mW. The split of that figure (run power-1) puts 106.7 mW in the clock trees and the register clock
pins, of which 51 to 56 mW sit in groups of 16 flops or more that load in under 6% of the workload's cycles. The
data clock gates of release 1.1 take that part, so the budget is as follows.

.. list-table:: Workload power budget at the typical corner (mW)
   :header-rows: 1

   * - Part
     - Release 1.0.1 (power-1)
     - Release 1.1 budget
   * - Clock leaves and register clock pins of the gated groups
     - 53
     - 3
   * - Rest of the clock trees and clock pins
     - 54
     - 54
   * - Data paths, memories and leakage
     - 4
     - 4
   * - Pads
     - 18.7
     - 18.7
   * - Total
     - 129.4
     - 80, within the 85 mW target

Measured: 78.86 mW in run signoff-14, the build of release 1.2 (the sign-off's power check on its extracted
parasitics; clock network 43.6 mW, sequential cells 14.7 mW, combinational cells 1.8 mW, macros 0.1 mW, pads 18.6
mW). The project's split of that figure puts 55.7 mW in the clock trees and the register clock pins, against 106.7
mW in release 1.0.1 and 57.9 mW in release 1.1 (81.07 mW in all, run signoff-11).

Static IR drop is held within 1.6% of the supply per rail at the power of each load, peak traffic and shift at 50%
toggle (derived below). The chip is one level, so the whole budget belongs to it.

Budgets and derivations
-----------------------

Each figure below comes from the kit's Liberty tables, interpolated at the stated slew and load: the standard cells
(``sg13g2_stdcell``), the pads (``sg13g2_io``) and the SRAM (``RM_IHPSG13_1P_512x32_c2_bm_bist``) at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C, the SRAM's -55 C view). Late paths are derated by 1.05 and early
paths by 0.95. We assume a clock slew of 0.15 ns (slow) and 0.08 ns (fast) at register clock pins, a data slew of
0.10 and 0.05 ns, and the board driver ``sg13g2_buf_4``, which gives a pad input slew of 0.36 and 0.15 ns. Cell
count and area are given both as first estimated and as measured in signoff-5. Power and IR drop below are estimates.

The figures are computed by ``scripts/budgets/budgets.py`` (run it from its folder with ``PDK_ROOT`` set), which
reads the Liberty files and prints every table of this section.

.. list-table:: Kit figures (ns)
   :header-rows: 1

   * - Item
     - Condition
     - Slow
     - Fast
   * - ``sg13g2_IOPadIn`` pad to ``p2c``, rise
     - 0.03 pF
     - 0.138
     - 0.055
   * - ``sg13g2_IOPadIn`` pad to ``p2c``, fall
     - 0.03 pF
     - 0.769
     - 0.319
   * - ``sg13g2_IOPadOut16mA`` ``c2p`` to pad, rise / fall
     - 5 pF
     - 3.532 / 3.263
     - 1.469 / 1.136
   * - ``sg13g2_IOPadOut30mA`` ``c2p`` to pad, rise / fall
     - 5 pF
     - 3.669 / 3.454
     - 1.582 / 1.240
   * - ``sg13g2_sdfrbpq_1`` CLK to Q, rise / fall
     - 0.06 pF
     - 0.619 / 0.596
     - 0.257 / 0.246
   * - ``sg13g2_sdfrbpq_1`` D setup / hold
     -
     - 0.325 / -0.220
     - 0.129 / -0.091
   * - SRAM ``A_CLK`` to ``A_DOUT``
     - 0.007 pF
     - 6.33 to 6.45
     - 2.33 to 2.36
   * - SRAM input hold, worst pin (``A_ADDR``)
     -
     - 0.893
     - 0.363
   * - SRAM input hold, ``A_DIN`` / ``A_MEN``, ``A_WEN``
     -
     - 0.867 / 0.422
     - 0.333 / 0.203
   * - SRAM input setup, worst pin (``A_MEN``)
     -
     - 0.399
     - 0.182
   * - Clock cells, slow to fast delay ratio
     - ``mux2_2``, ``buf_2`` to ``buf_8``, ``dlygate4sd3_1``
     - 2.31 to 2.39
     -

RMII output window
~~~~~~~~~~~~~~~~~~

The RMII outputs are timed at the pins against ``REF_CLK`` at its pin. The path is the ``REF_CLK`` pad, the branch
B to the transmit register, CLK to Q and the output pad into 5 pF.

- Setup (slow). The data must reach the pin 13.0 ns before the next edge, so
  1.05 (pad + B + CLK to Q + output pad) + 0.6 <= 20 - 13.0, which gives B <= 6.095 - pad - (CLK to Q + output pad).
- Hold (fast). The data must not change before 2.0 ns after the edge, so
  0.95 (pad + B + CLK to Q + output pad) >= 2.0 + 0.05, which gives B >= 2.158 - pad - (CLK to Q + output pad).
- The fast minimum is carried to the slow corner with the largest cell ratio (2.39). A branch with some wire delay
  has a lower ratio, which only widens the window.

.. list-table:: REF_CLK branch to the transmit registers (ns)
   :header-rows: 1

   * - Item
     - 16 mA pad
     - 30 mA pad
   * - ``REF_CLK`` pad, slow / fast
     - 0.138 / 0.055
     - 0.138 / 0.055
   * - CLK to Q + output pad, slow (worst edge)
     - 4.150
     - 4.288
   * - CLK to Q + output pad, fast (best edge)
     - 1.382
     - 1.487
   * - Largest branch, slow
     - 1.81
     - 1.67
   * - Least branch, fast
     - 0.72
     - 0.62
   * - Least branch, carried to slow
     - 1.72
     - 1.47
   * - Window at slow (width)
     - 1.72 to 1.81 (0.09)
     - 1.47 to 1.67 (0.20)

We fit the 30 mA pads and build the branch to 1.57 ns at the slow corner. A 0.09 ns window leaves nothing for the
skew of 18 registers spread over 1.7 mm, so the 16 mA pad is not usable. The window moves with the load on the
transmit register's Q. From 0.04 to 0.08 pF it shifts by about 0.1 ns either way, and the width stays 0.18 to 0.21 ns,
so each transmit register sits within about 100 um of its pad's ``c2p`` pin.

RMII input and host port
~~~~~~~~~~~~~~~~~~~~~~~~

Inputs are timed the same way. Hold at the fast corner sets the latest clock arrival at the input register,
(2.0 + 0.95 pad - hold - 0.05) / 1.05 - ``REF_CLK`` pad. Setup at the slow corner sets no lower bound.

.. list-table:: Port budgets (ns)
   :header-rows: 1

   * - Port
     - Budget (max, min)
     - Register insertion allowed
     - Slack at the planned insertion
   * - RMII inputs
     - 13.0, 2.0
     - 1.94 fast, about 4.6 slow (hold)
     - at 1.57 slow: setup 6.89, hold 1.35
   * - RMII outputs
     - 13.0, -2.0
     - 1.47 to 1.67 slow (window above)
     - at 1.57 slow: 0.10 either side
   * - Host inputs
     - 8.0, 2.0
     - 1.94 fast, about 4.6 slow (hold)
     - at 3.5 slow: setup 13.72, hold 0.50
   * - Host outputs (16 mA)
     - 8.0, 0
     - 6.57 slow (setup)
     - at 3.5 slow: setup 3.22, hold at least 1.32

The receive registers share the transmit branch, which leaves them 6.9 ns of setup and 1.35 ns of hold. The host
branch can take the full 3.5 ns.

These figures take the ``REF_CLK`` pad's own delay at a small input slew. The first clock-tree run (run cts-1)
measured 0.42 ns from the port to the pad's ``p2c`` pin with the ``sg13g2_buf_4`` board driver, and found that a bare
scan flop gives the output pad a slow input slew; with a pad driver after each transmit register the branch came out
at 1.52 to 1.57 ns (slow) and 0.67 to 0.78 ns (fast), leaving 0.078 to 0.145 ns of output setup and 0.091 to 0.196
ns of output hold. The same run measured the receive registers' allowed insertion at about 2.0 ns at the slow corner,
not 4.6 ns as the table gives, so hold repair adds delay on the receive data paths where the branch is later.

SRAM read and macro input hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``A_DOUT`` goes straight into the read register at the pins. With the macro clock pin on a branch 0.3 ns below the
common point of the tree and the registers on a branch 0.3 ns + lead below it, we get the following.

- Read (slow): slack = 8.333 - 0.25 + 0.95 (register branch) - 1.05 (macro branch) - 1.05 ``A_DOUT`` - setup.
- Macro input hold: slack = 0.95 (register branch + CLK to Q) - 1.05 (macro branch) - hold - 0.05, with CLK to Q at
  0.01 pF (0.387 slow, 0.161 fast). At the fast corner the branches are divided by 2.39.

.. list-table:: Core clock lead to the macros (ns)
   :header-rows: 1

   * - Lead at slow
     - Read slack (slow)
     - Input hold slack, ``A_ADDR`` (slow / fast)
     - Time left for logic ahead of a macro input (slow)
   * - 0
     - 0.96
     - -0.61 / -0.27
     - 7.19
   * - 0.5
     - 1.44
     - -0.13 / -0.07
     - 6.66
   * - 0.8
     - 1.72
     - 0.15 / 0.05
     - 6.35

A lead of 0.8 ns clears the input hold of every macro pin at both corners without hold cells. The fast margin of
50 ps is thin, so the strip along each pin edge keeps room for the hold cells that placement may still need.

Segment latency
~~~~~~~~~~~~~~~

The limit is 150 ns from the ``REF_CLK`` edge that samples a segment's last CRC di-bit to the write of that segment's
last word into the sample buffer, without host contention.

.. list-table:: Latency of a segment's last word (ns)
   :header-rows: 1

   * - Stage
     - Worst case
   * - ``REF_CLK`` insertion at the receive registers (at most)
     - 3.5
   * - Pad register and di-bit packer, 2 ``REF_CLK`` cycles
     - 40.0
   * - End-of-frame look-ahead, when the last di-bit came with ``CRS_DV`` low, 1 ``REF_CLK`` cycle
     - 20.0
   * - Write pointer through the two-flop synchronizer, up to 3 core cycles
     - 25.0
   * - FIFO read and segment check, 2 core cycles
     - 16.7
   * - Drain of four words, 4 core cycles
     - 33.3
   * - Total
     - 138.5

This leaves 11.5 ns. The RTL does better than the budget, because ``rmii_rx`` pushes a word held for a low
``CRS_DV`` sample in the same cycle that the next sample confirms it, so the look-ahead costs nothing.
``scripts/latency.sh`` measures the receive path of one port as the core connects it (the units, the kit's SRAM model
and ``clk_rst_ctrl``), with the core clock swept over the whole ``REF_CLK`` period in 12.5 ps steps: the worst
segment takes 106.7 ns from its sampling edge to the write of its last word, with or without host reads
contending. Adding a full ``REF_CLK`` period for the di-bit on the pins before its sampling edge and the 3.5 ns
insertion limit gives 130.2 ns.

The chip bench sees only the pins, so its run without host reads bounds the figure from above, from the last CRC
di-bit to the first ``HOST_CLK`` edge that shows the record header. That bound (241.3 ns) also holds the end-of-frame
detection, the status write and the host-out path, and it is over the limit; the internal figure above stands in
for it.

Throughput
~~~~~~~~~~

A port at line rate moves one 32-bit word every 16 ``REF_CLK`` cycles (320 ns, 38.4 core cycles) in each direction.
A host-out frame at N = 64 costs a record packet (header, 256 segment words, status word) and a swap-done event,
259 words per 85.12 us. Host-in costs a 256-word gate-command write with its header and a two-word swap command,
also 259 words.

.. list-table:: Throughput at line rate on all six ports
   :header-rows: 1

   * - Resource
     - Capacity
     - Demand
     - Use
   * - Host-out
     - 800 Mb/s
     - 584 Mb/s at N = 64, 409 Mb/s at N = 3
     - 73%
   * - Host-in
     - 800 Mb/s
     - 584 Mb/s at N = 64, 409 Mb/s at N = 3
     - 73%
   * - Sample buffer (each)
     - one access per core cycle
     - a write every 38.4 cycles, a host read at most every 4.8
     - 23%
   * - Gate-command buffer (each)
     - one access per core cycle
     - an encoder read every 38.4 cycles, a host write at most every 4.8
     - 23%
   * - Frame encoder
     - one word per core cycle
     - six contexts, one word every 6.4 cycles
     - 16%

Single-port memories are therefore enough. A drain burst of four writes delays a host read by at most four
cycles, which the 8-word ``host_out`` FIFO absorbs. One hold slot also keeps up, because the next segment's
first word arrives 38 core cycles after a release and the drain needs four.

Cell count and hold-buffer share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

First estimate. We counted flip-flops per unit from the data widths and assumed 2.9 other cells of 10.9 um2 (six
sites) per flip-flop outside the hold buffers. Every flip-flop was taken as ``sg13g2_sdfrbpq_1`` at 63.504 um2 in the
kit. A hold slot was three 32-bit word registers loaded through one ``sg13g2_lgcp_1`` each, with the drain taken from
the oldest word, plus four control flops per slot and six per buffer.

.. list-table:: Flip-flops per unit (first estimate)
   :header-rows: 1

   * - Unit
     - Per port
     - Total
   * - ``rmii_rx``, ``rmii_tx``
     - 47, 49
     - 576
   * - receive and transmit ``cdc_fifo``
     - 160, 160
     - 1,920
   * - ``seg_decoder``
     - 121
     - 726
   * - ``sample_writer``
     - 103
     - 618
   * - ``sram_512x32`` (two)
     - 70
     - 420
   * - ``cfg_regs`` (port and global registers, counters)
     - 247
     - 1,542
   * - ``frame_encoder`` (contexts and datapath)
     - 87
     - 602
   * - ``host_in``, ``host_out``
     -
     - 840
   * - ``mbist``, ``clk_rst_ctrl``
     -
     - 46
   * - Total without hold buffers
     -
     - 7,290

.. list-table:: Hold-buffer share of standard-cell area (first estimate)
   :header-rows: 1

   * - ``HOLD_SEGMENTS``
     - Flip-flops
     - Cells
     - Hold buffers (um2)
     - Standard cells (mm2)
     - Share
     - Share with enable muxes
   * - 1
     - 7,926
     - 29,500
     - 47,000
     - 0.740
     - 6.3%
     - 8.4%
   * - 2
     - 8,526
     - 30,300
     - 86,900
     - 0.780
     - 11.1%
     - 15.2%
   * - 3
     - 9,126
     - 31,000
     - 126,800
     - 0.820
     - 15.5%
     - 21.0%
   * - 4
     - 9,726
     - 31,700
     - 166,700
     - 0.860
     - 19.4%
     - 26.1%

Only one slot per port keeps the units under 8%, and only with gated word registers. Word registers loaded through
an enable mux (``sg13g2_mux2_1`` on every flop) and a full drain mux would put one slot at 8.4%. The first estimate
of about 29,500 cells lay below the planned 33,000.

Two figures, one limit. The requirement "hold buffers under 8% of cell area" is held by two figures, each under 8%
of the standard-cell area (macros, pads, fill, decap and taps left out):

- Hold-fixing cells (check ``hold_fix_share``), the reading of physical design: the buffers and delay cells that
  the flow inserts to fix hold, by the clock-tree repair, by the repair on the global routes and by the ECO. Each
  repair writes the cells that it inserted, with the mode whose miss called for them (func for the flow's repairs;
  func, shift or capture for the ECO's delay cells), to a list of its own; the check finds the cells by those
  lists, not by their type, since the clock trim uses delay cells as well, and fails on a listed cell that the
  database does not hold. It is measured on the clock-tree repair's database (that repair's list) and on the
  final database (all three lists).
- The hold-buffer units (check ``hold_share``), the units that the architecture sizes by ``HOLD_SEGMENTS``: the six
  ``u_hold_buffer`` instances, every flop at the scan flop's area, at synthesis and in the final layout.

``HOLD_SEGMENTS`` = 1. One slot already gives 54,903 cells after synthesis against the 33,000 planned (see Measured
size), so one slot is the setting nearest the planned size; the units' share, under 8% only at one slot with gated
word registers, is the second figure. No other setting was built, so the hold-fixing cells are measured at this
one only.

Measured size. The synthesized netlist of signoff-5 (commit f4821b6) has 54,903 cells and 10,049 flip-flops. The
planned size is therefore this count, not 33,000, and nothing was added to reach it. Every area below leaves out fill,
decap and taps and counts each flip-flop at the scan flop's 63.504 um2, as the first estimate did, so the scan
multiplexer inside the scan flop is not a difference. The hold-buffer share at synthesis and in the final layout
comes from the project's hold-share check.

.. list-table:: Size by stage (signoff-5)
   :header-rows: 1

   * - Stage
     - Cells
     - Flip-flops
     - Standard cells (um2)
     - Hold buffers (um2)
     - Hold-buffer share
   * - First estimate, one hold slot
     - 29,500
     - 7,926
     - 740,000
     - 47,000
     - 6.3%
   * - Synthesis
     - 54,903
     - 10,049
     - 1,060,577
     - 57,143
     - 5.39%
   * - Floorplan, synthesis buffers removed
     - 50,823
     - 10,049
     - 1,016,804
     - 56,566
     - 5.56%
   * - Detailed placement
     - 59,406
     - 10,049
     - 1,082,584
     - 57,103
     - 5.27%
   * - Final, after the ECO
     - 65,478
     - 10,047 scan flops
     - 1,250,417
     - 58,279
     - 4.66%

The sign-off counts 54,903 cells in the synthesized netlist. The hold-share check counts its standard cells only
(54,822), and the synthesis area in the table is theirs. The final flip-flop count is that of the scan-enable check,
which leaves out the two flops of the phase counter. The flow reports no size by unit after placement, so the table
below ends there. Its synthesis column is counted by the floorplan stage, after it has removed the synthesis
buffers.

.. list-table:: Size by unit (signoff-5) against the first estimate
   :header-rows: 1

   * - Unit
     - Flip-flops, first estimate
     - Flip-flops
     - Cells after synthesis
     - Cells placed
     - Area placed (um2)
   * - ``rmii_rx``
     - 282
     - 288
     - 972
     - 1,007
     - 25,412
   * - ``rmii_tx``
     - 294
     - 72
     - 882
     - 901
     - 11,362
   * - receive and transmit ``cdc_fifo``
     - 1,920
     - 1,896
     - 9,228
     - 10,507
     - 204,890
   * - ``seg_decoder``
     - 726
     - 660
     - 7,985
     - 8,306
     - 118,664
   * - ``hold_buffer``
     - 636
     - 798
     - 1,512
     - 1,586
     - 57,103
   * - ``sample_writer``
     - 618
     - 468
     - 3,174
     - 3,267
     - 54,920
   * - ``sram_512x32`` (two per port)
     - 420
     - 1,356
     - 3,048
     - 3,230
     - 103,383
   * - ``cfg_regs``
     - 1,542
     - 2,496
     - 12,403
     - 13,416
     - 248,036
   * - ``frame_encoder``
     - 602
     - 1,115
     - 7,209
     - 7,931
     - 134,082
   * - ``host_in``, ``host_out``
     - 840
     - 819
     - 4,066
     - 4,597
     - 84,357
   * - ``mbist``, ``clk_rst_ctrl``
     - 46
     - 81
     - 344
     - 364
     - 7,952
   * - core glue, chip top and flow buffers
     -
     -
     -
     - 4,294
     - 32,423
   * - Total
     - 7,926
     - 10,049
     - 50,823
     - 59,406
     - 1,082,584

Flip-flops. The design has 2,123 more than first estimated. The large differences per unit are these:

- ``cfg_regs`` (+954). The write, read-request and read registers of the banks, added under Registers on long
  paths, take 512. The other 1,984 are mostly the sixty 16-bit counters (960) and both MAC addresses of every port
  (576), where the first estimate allowed 247 per port and 60 shared.
- ``sram_512x32`` (+936). Every collar registers the BIST bus that ``mbist`` broadcasts (address, write data,
  expected data and five controls, 78 flops) beside its macro, so a wrapper holds 113 flops instead of 35.
- ``frame_encoder`` (+513). The six contexts take 96 flops each instead of 87. The shared part takes 539 instead of
  80: the buffer-access registers of each gate-command buffer (258) and the header registers with their port select
  (118), both from the long-path change, and the registers of stages S1 to S6.
- ``hold_buffer`` (+162). The segment's fourth word waits for the drain in a gated 32-bit register of its own, and
  the control takes 5 flops instead of 10, so a port holds 133.
- ``rmii_tx`` (-222). There is no shift register. The serializer selects each di-bit from the word at the transmit
  FIFO's read port and pops the word with its last di-bit, so 12 flops per port remain.
- ``sample_writer`` (-150). A port needs 78: three 9-bit addresses, three 10-bit counts, the segment count, the
  record state and 11 status and event bits.

Cells. After synthesis the design has 1.9 times the first estimate's cells. At the floorplan stage there are 4.1
other cells per flip-flop of 9.3 um2 on average, where the first estimate assumed 2.9 of 10.9 um2. The logic is
densest where a 32-bit word passes a CRC in one cycle, with 11 other cells per flip-flop in ``seg_decoder`` (CRC-16
and CRC-32) and 5.5 in ``frame_encoder`` (CRC-16, CRC-32 and the selects over six contexts). ``rmii_tx`` has 11 per
flip-flop as well, because its di-bit select replaces the shift register. The other counts follow from the flow:

- The synthesized netlist holds the synthesis buffers, 4,836 of which the floorplan stage removes.
- Placement repairs slew, capacitance and fanout again. Global placement inserts 6,573 and 163 buffers and
  detailed placement 1,834 on 17 nets. The placement report puts 4,294 of the placed cells outside the units.
- After detailed placement, scan stitching adds 24 lockup latches and 199 scan buffers. The clock-tree builder
  creates 1,950 clock buffers. Hold repair inserts 686 delay cells after the clock tree, 33 at global routing and
  84 in the ECO. Global routing adds 434 repair buffers and 282 antenna diodes, and the ECO 3 more diodes.

Hold-buffer share. The hold buffers take 57,143 um2 at synthesis, 22% above the first estimate, mainly because of
the fourth-word register. Their share is still lower, 5.39% at synthesis and 4.66% in the final layout, since the rest
of the standard cells grew more. One slot per port stays under the 8% limit. The hold-fixing cells, the second
figure under the same limit, are counted from the flow's own lists (check ``hold_fix_share``; figures in the run
records from signoff-8 on).

Whole units are too coarse to balance the scan groups on the first estimate, so the groups are assigned from placed
counts (see Clocking).

Die, core and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - 25 pads of 80 um per side
     - 2,000
   * - I/O fillers per side
     - 20
   * - Two corner cells of 180 um
     - 360
   * - Bond pad (70 um) and seal ring offset (70 um), both sides
     - 280
   * - Die side
     - 2,660
   * - Inside the pad ring
     - 2,020
   * - Core ring margin, both sides
     - 70
   * - Core side
     - 1,950

Some of the kit's supply pads break its rules where they abut another pad, so an I/O filler goes between every
supply pad and its neighbour. The west edge has the most such places, eight between pads and two at the corners,
and 20 um covers a 2 um filler (``sg13g2_Filler400``) at each.

The core is 3.80 mm2. The twelve macros take 0.957 mm2. With the first estimate of 0.740 mm2 of standard cells
(one hold slot) the utilization was about 45%. In signoff-5 the standard cells take 1.017 mm2 at the floorplan and
1.250 mm2 in the final layout, so the utilization is 51.99% at the start and 58.15% at the end. A core at 52% would
be 1,948 um square, so the pad ring, which leaves 1,950 um, still sets the core size.

Static IR drop (estimate)
~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 2% of the supply per rail at 1.25 times the power of each of two loads, peak traffic and shift at 50%
toggle. Static drop scales with current, so this is 2% / 1.25 = 1.6% at the load's own power, 19.2 mV per rail at
1.2 V (typical corner).

We estimate power from the typical Liberty view. The clock dominates at 21 fJ per flop cycle inside
``sg13g2_sdfrbpq_1`` plus about 7 fF of pin and wire, with 30% added for the tree. The SRAMs take 36 to 42 pJ per
access. Shift clocks every flop at 25 MHz, so it draws less than the workload despite its 50% toggle.

The grid model is a resistor mesh with a node pair at every TopMetal1 and TopMetal2 crossing, both rings, 0.6 ohm
between the layers at each crossing and the kit's sheet resistance (TopMetal1 0.021, TopMetal2 0.0145 ohm per
square). It is fed only at the five pads of the net and loaded evenly. The drop from a TopMetal1 strap down the via
stack and along a Metal1 rail adds under 0.1 mV at the average current density.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Limit per rail at the load's own power
     - 19.2 mV (1.6%)
   * - Workload power (clock 34.8, logic 1.1, SRAM 3.1 mW)
     - 39 mW, 32.5 mA
   * - Shift power at 50% toggle
     - 12 mW, 10 mA
   * - Grid, VDD / VSS
     - 0.127 / 0.089 mV per mA
   * - Drop at the workload, VDD / VSS
     - 4.1 mV (0.34%) / 2.9 mV (0.24%)
   * - Current allowed within the limit, VDD
     - 151 mA

The grid carries about 4.6 times the estimated current, so the stock 2.2 um straps are kept. With 5 um rings the
VDD allowance falls to 113 mA. Sign-off measures both loads from the bench activity on the final netlist.

Open points
~~~~~~~~~~~

- Trial synthesis sets ``HOLD_SEGMENTS``, the cell count, the scan group assignment and the utilization at RTL
  freeze.
- The ``REF_CLK`` branch and the macro lead are checked at both corners after placement, before the rest of the
  trees are built.
- Power and IR drop are estimates until sign-off runs the bench activity on the routed design.
