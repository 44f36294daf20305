Interface specification
=======================

Lupine-RTE connects one host to six 100 Mb/s RMII ports. Each port receives sample frames from a power stack
and sends it a cyclic setpoint frame. This document gives everything that can be seen at the pins: the signals,
the frame and packet formats, the registers, what each reset does, and the outcome wherever two requests meet
on one address or resource. A testbench can be written from it alone.

Pins
----

All inputs are sampled and all outputs are driven on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``CORE_CLK``
     - in
     - --
     - Core clock, 120 MHz. Test clock (100 MHz) in the test modes.
   * - ``REF_CLK``
     - in
     - --
     - RMII reference clock, 50 MHz, shared by the six ports.
   * - ``HOST_CLK``
     - in
     - --
     - Host port clock, 50 MHz.
   * - ``RST_N``
     - in
     - async
     - Chip reset, active low.
   * - ``RMII<n>_RXD[1:0]``, ``RMII<n>_CRS_DV``
     - in
     - ``REF_CLK``
     - Receive di-bit and carrier sense / data valid of port n (0 to 5).
   * - ``RMII<n>_TXD[1:0]``, ``RMII<n>_TX_EN``
     - out
     - ``REF_CLK``
     - Transmit di-bit and enable of port n.
   * - ``HOST_IN_DATA[15:0]``, ``HOST_IN_VALID``
     - in
     - ``HOST_CLK``
     - Host-in stream. Scan inputs in the test modes (chain k on bit k).
   * - ``HOST_IN_READY``
     - out
     - ``HOST_CLK``
     - Host-in ready. Low whenever host_in or the logic behind it is in reset.
   * - ``HOST_OUT_DATA[15:0]``, ``HOST_OUT_VALID``
     - out
     - ``HOST_CLK``
     - Host-out stream. Scan outputs in the test modes (chain k on bit k).
   * - ``HOST_OUT_READY``
     - in
     - ``HOST_CLK``
     - Host-out ready.
   * - ``BIST_START``
     - in
     - async
     - A rising edge starts the memory BIST.
   * - ``BIST_DONE``, ``BIST_FAIL``
     - out
     - ``CORE_CLK``
     - BIST finished; at least one memory failed. Both are low after ``RST_N`` and while BIST runs.
   * - ``TEST_MODE``, ``SCAN_EN``
     - in
     - static
     - Low in functional operation. See Test modes.

A transfer on either host stream takes place on a rising ``HOST_CLK`` edge at which valid and ready are both
high. The sender holds data and valid until then. A 32-bit word crosses the port as two transfers, bits 15:0
first.

Ethernet frames
---------------

Both directions use the same frame. After the preamble (seven bytes 0x55) and the SFD (0xD5) the frame is a
sequence of 32-bit words. The first byte of a word is in bits 7:0, and each byte goes on the wire as four
di-bits, bits 1:0 first. One word takes 16 ``REF_CLK`` cycles.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 7:0
     - Bits 15:8
     - Bits 23:16
     - Bits 31:24
   * - 0
     - DA byte 0
     - DA byte 1
     - DA byte 2
     - DA byte 3
   * - 1
     - DA byte 4
     - DA byte 5
     - SA byte 0
     - SA byte 1
   * - 2
     - SA byte 2
     - SA byte 3
     - SA byte 4
     - SA byte 5
   * - 3
     - EtherType 15:8
     - EtherType 7:0
     - control 15:8
     - control 7:0
   * - 4 + 4s to 6 + 4s
     - segment s, data bytes 0 to 11
     -
     -
     -
   * - 7 + 4s
     - data byte 12
     - data byte 13
     - CRC-16 7:0
     - CRC-16 15:8
   * - 4 + 4N
     - FCS 7:0
     - FCS 15:8
     - FCS 23:16
     - FCS 31:24

The control value holds the segment count N in bits 6:0; bits 15:7 are sent as 0 and ignored on receive.
N runs from 3 to 64, so a frame has 20 + 16N bytes (68 to 1,044).

The segment CRC-16 covers the segment's 14 data bytes: polynomial 0x1021, initial value 0xFFFF, input and
output reflected, no final XOR (check value 0x6F91 for the ASCII string "123456789"). Run over all 16 bytes of
a good segment, the same CRC gives 0. The FCS is the Ethernet CRC-32 over every byte from DA byte 0 to the end
of the last segment.

Receive
-------

Port n samples ``RMII<n>_RXD`` and ``RMII<n>_CRS_DV`` on each rising ``REF_CLK`` edge. After ``CRS_DV`` rises the
port skips di-bits 00 (a PHY drives them until it has locked on to the preamble), then takes di-bits 01 and the first
11, even with no 01 before it, as the end of the SFD. A 10 before the SFD, or a 00 after the first 01, makes the port
ignore the frame until the carrier ends. A single di-bit sampled with ``CRS_DV`` low before the SFD is skipped, and two
in a row end the carrier, so the next rise of ``CRS_DV`` starts a new search. Data starts with the next di-bit after
the SFD. A frame that ends before its first whole word leaves no trace.

The frame ends when ``CRS_DV`` is low on two consecutive ``REF_CLK`` cycles. A PHY may toggle ``CRS_DV`` while it
empties its buffer at the end of a frame (low on the first di-bit of a nibble, high on the second), so a single
low cycle followed by a high one is data, and both di-bits are kept. The two low di-bits that end the frame are
discarded. The next frame may begin in the following cycle.

A frame is checked as follows:

- Header. DA must equal ``LOCAL_MAC``, the EtherType must equal ``ETHERTYPE`` and N must be 3 to 64. A frame that
  fails, or that ends before its header is complete, is discarded without a record and counted in
  ``RX_HDR_DROP``. While ``RX_ENABLE`` is 0 every frame is discarded and not counted.
- Record start. When the header passes, the port claims one word of its sample buffer for the record's status
  word. If no word is free the whole frame is discarded and counted in ``RX_REC_DROP``. Its segments are still
  checked, and a failing one counts in ``RX_SEG_CRC_ERR``, but none counts in ``RX_SEG_DROP``.
- Segments. Each segment is checked by its CRC-16 the moment its last word has arrived. A failing segment is
  dropped and counted in ``RX_SEG_CRC_ERR``. A good segment is stored if four words are free, else it is dropped,
  counted in ``RX_SEG_DROP`` and flagged in the status word. Room is never reserved ahead of a segment.
- End. The FCS word is compared with the CRC-32 of the frame. When the frame ends, the status word is written
  into its slot and the record becomes visible to the host. ``RX_RECORDS`` counts records. ``RX_FCS_ERR`` counts
  frames with a passed header whose FCS did not match or never came, and ``RX_LEN_ERR`` those that were short (ended before the FCS word),
  long (more words after it) or misaligned (not a whole number of words), whether or not their record was kept.
  A segment cut off by the end of a short frame is dropped without a CRC check.

``RX_ENABLE`` is taken at a frame's first word. Room counts the status slot and accepted segments that are still
on their way to the buffer as used; a word freed by a host read can be used from the next core cycle on.

A stored segment keeps its four words, except that bits 31:16 of its fourth word hold the segment number s
(0 to 63) in place of the checked CRC-16. The host can therefore place every segment even when others were
dropped.

The last word of a segment reaches the sample buffer at most 150 ns after its last CRC di-bit was sampled, as
long as the host is not reading the same buffer. Stored words never wait for the end of the frame.

Sample record
-------------

A record is the status word followed by the stored segments, four words each. The host receives it as a
host-out record packet, in which the status word comes last.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 6:0
     - ``STORED``
     - Segments stored (S). The record has 4S + 1 words.
   * - 14:8
     - ``SEGMENTS``
     - N from the frame header.
   * - 16
     - ``FCS_ERROR``
     - The FCS did not match, or the frame ended before the FCS word.
   * - 17
     - ``CRC_DROP``
     - At least one segment was dropped for its CRC-16.
   * - 18
     - ``ROOM_DROP``
     - At least one segment was dropped for lack of room.
   * - 19
     - ``LENGTH_ERROR``
     - The frame was short, long or misaligned.
   * - 20
     - ``ABORTED``
     - Set by host_out only: the port was reset while the record was being sent.
   * - others
     - --
     - 0.

Transmit
--------

The gate-command buffer of each port has two banks of 256 words. The encoder sends the active bank, and the host
writes the shadow bank. After ``RST_N`` bank 0 is active.

Frame content. DA is ``PEER_MAC``, SA is ``LOCAL_MAC``, the EtherType is ``ETHERTYPE`` and N is ``TX_SEGMENTS``, all
taken at the frame start. Segment s is built from bank words 4s to 4s + 3: the first three words as they are,
and bits 15:0 of the fourth word followed by the segment's CRC-16 in bits 31:16 (bank bits 31:16 are not sent).
The FCS follows the last segment. ``RMII<n>_TX_EN`` stays low for at least 48 ``REF_CLK`` cycles between frames,
also after a frame that a reset has cut.

Frame start. A frame starts when ``TX_ENABLE`` is 1, the port is armed or has a swap pending, the previous frame
has been fully handed to the transmitter, and ``TX_PERIOD`` core cycles have passed since the previous frame
start. ``TX_PERIOD`` is a minimum spacing: the encoder serves one port a cycle, so a start can come up to about 30
core cycles late, and later frames keep their spacing from the actual start. The register is read live, so a new
value takes effect at once, and the first frame after a reset does not wait. ``TX_PERIOD`` = 0 sends frames back to
back with exactly 48 ``REF_CLK`` cycles of gap. ``TXD`` is 00 while ``TX_EN`` is low. ``TX_FRAMES`` counts frames
started.

Bank swap. A ``SWAP`` command sets the port's swap-pending flag. At the next frame start the encoder takes the
shadow bank as the active bank, clears the flag, arms the port and sends a ``SWAP_DONE`` event on host-out. Only
after that does the shadow bank change. Every frame therefore carries exactly one bank.

A port is disarmed by ``RST_N``, by its soft reset and by BIST. It starts no frame until a swap has been taken, so
it never sends a bank that the host has not written since.

Gate-command writes. A write goes to the shadow bank at the packet's offset, word by word (offsets wrap within the
bank). A write to a port whose swap is pending or which is in reset is refused as a whole, and counted in
``GC_REFUSED``. The port's ``SHADOW_WRITTEN`` flag is set when a write has been accepted completely, and cleared by a
refused write, by a taken swap and by every reset of the port. A ``SWAP`` command is refused, counted in
``SWAP_REFUSED`` and answered by a ``SWAP_REFUSED`` event when ``SHADOW_WRITTEN`` is 0, a swap is already pending or
the port is in reset.

Host packets
------------

Every packet starts with a header word. Its payload follows directly, one word after another.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - type
   * - 27:24
     - port (0 to 5, or 15 for the global registers)
   * - 23:16
     - address: bank offset, register address or event code
   * - 15:9
     - 0
   * - 8:0
     - payload length in words

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Direction
     - Name
     - Address field
     - Length
     - Payload
   * - 1
     - host-in
     - ``GC_WRITE``
     - first bank offset
     - 1 to 256
     - gate-command words
   * - 2
     - host-in
     - ``CFG_WRITE``
     - register
     - 1
     - register value
   * - 3
     - host-in
     - ``CFG_READ``
     - register
     - 0
     - --
   * - 4
     - host-out
     - ``RECORD``
     - 0
     - 4S + 1
     - stored segments, then the status word
   * - 5
     - host-out
     - ``CFG_DATA``
     - register
     - 1
     - register value
   * - 6
     - host-out
     - ``EVENT``
     - 1 = ``SWAP_DONE``, 2 = ``SWAP_REFUSED``
     - 0
     - --

A host-in packet with another type, a port of 6 to 14 (15 for a ``GC_WRITE``), a ``CFG_WRITE`` whose length is not 1,
a ``CFG_READ`` whose length is not 0 or a ``GC_WRITE`` of length 0 or over 256 is consumed with its payload, has no
effect and is counted in ``HOST_IN_ERR``. Every
``CFG_READ`` is answered by one ``CFG_DATA`` packet, in the order of the reads. Reads of unused addresses return 0
and writes to them are ignored. The register block takes a read only while no event is waiting, and its answer is
ready for host_out three core cycles after host_in has handed over the read. A configuration write reaches its
register two core cycles after host_in has handed it over, and a read handed over in the next cycle already
returns the new value.

host_out sends records of the six ports in round-robin order, and configuration data and events between
packets, alternating with records when both wait (see Requests that meet). Each port has one pending flag per event
kind, which clears when the event moves to the response slot for host_out, so a repeat is merged only with an event
that has not reached that slot. Pending events go out before a waiting ``CFG_DATA``, every ``SWAP_DONE`` first and
then every ``SWAP_REFUSED``, each kind from port 0 up.

A record packet always has the length announced in its header. If its port is reset after the header has been
sent, every remaining segment word is sent as 0 and the final status word is the record's status with ``ABORTED``
set. If the port is reset
before the header is sent, the record is dropped and no packet is sent.

host_in handles packets in order. A ``CFG_READ`` holds the packets behind it until the register block has taken it,
and its answer reaches the response slot before any event that those packets cause. An event that a request ahead of a read causes (a ``SWAP_REFUSED``, say) goes out before that read's
``CFG_DATA``. A configuration write takes effect within a few core cycles of its last transfer, so a packet directly
behind a ``SOFT_RESET`` command meets the reset.

Registers
---------

.. list-table:: Port registers (port 0 to 5)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``CONTROL``
     - rw
     - 0
     - bit 0 ``RX_ENABLE``, bit 1 ``TX_ENABLE``
   * - 0x01
     - ``LOCAL_MAC_LO``
     - rw
     - 0
     - MAC bytes 0 to 3, byte 0 in bits 7:0 (as in frame word 0)
   * - 0x02
     - ``LOCAL_MAC_HI``
     - rw
     - 0
     - MAC bytes 4 and 5 in bits 15:0
   * - 0x03
     - ``PEER_MAC_LO``
     - rw
     - 0
     - as ``LOCAL_MAC_LO``
   * - 0x04
     - ``PEER_MAC_HI``
     - rw
     - 0
     - as ``LOCAL_MAC_HI``
   * - 0x05
     - ``ETHERTYPE``
     - rw
     - 0
     - bits 15:0
   * - 0x06
     - ``TX_SEGMENTS``
     - rw
     - 3
     - N for transmit, bits 6:0; written values are clamped to 3 to 64
   * - 0x07
     - ``TX_PERIOD``
     - rw
     - 0
     - core cycles between frame starts, bits 23:0
   * - 0x08
     - ``COMMAND``
     - w
     - --
     - bit 0 ``SWAP``, bit 1 ``SOFT_RESET`` (a write with both is a soft reset only); reads 0
   * - 0x09
     - ``STATUS``
     - r
     - --
     - bit 0 ``SWAP_PENDING``, 1 ``ACTIVE_BANK``, 2 ``IN_RESET``, 3 ``SHADOW_WRITTEN``, 4 ``ARMED``
   * - 0x10 to 0x19
     - counters
     - r
     - 0
     - ``RX_RECORDS``, ``RX_HDR_DROP``, ``RX_SEG_CRC_ERR``, ``RX_SEG_DROP``, ``RX_FCS_ERR``, ``RX_LEN_ERR``,
       ``RX_REC_DROP``, ``TX_FRAMES``, ``GC_REFUSED``, ``SWAP_REFUSED``, in this order

.. list-table:: Global registers (port 15)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - r
     - 0x4C500001
   * - 0x01
     - ``BIST_STATUS``
     - r
     - bits 5:0 sample buffer of port 0 to 5 failed, bits 11:6 gate-command buffer of port 0 to 5 failed,
       bit 16 done, bit 17 fail
   * - 0x02
     - ``HOST_IN_ERR``
     - r
     - counter
   * - 0x03
     - ``HOLD_SEGMENTS``
     - r
     - slots per hold buffer

Writes to read-only registers are ignored, and bits outside a field read 0. A frame that ends in a preamble error
leaves no count. Counters are 16 bits wide and wrap. They are cleared by ``RST_N``, and a port's counters by its soft reset: the
receive and ``TX_FRAMES`` counters stay 0 for the whole soft reset, while ``GC_REFUSED`` and ``SWAP_REFUSED`` clear in
the cycle of the command and then count the requests refused during the reset. ``TX_SEGMENTS`` clamps the whole
written value (0x103 reads back as 64). ``STATUS.IN_RESET`` is 1 during a soft reset and during BIST. A read response or
event waiting when BIST starts is sent after BIST ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Does not clear
   * - ``RST_N`` low
     - 100 ns
     - every register, asynchronously; released per clock through a synchronizer
     - memory contents
   * - Port soft reset (``COMMAND.SOFT_RESET``)
     - self-timed, 32 core cycles
     - the port's receive, transmit and buffer state in both clocks, its counters, ``ARMED``, ``SHADOW_WRITTEN``,
       ``SWAP_PENDING``; the active bank returns to 0
     - the port's configuration registers, other ports, host_in, host_out
   * - BIST (``BIST_START`` rising)
     - until ``BIST_DONE`` rises
     - every port as its soft reset does (counters aside), host_in and host_out
     - configuration registers and counters

``RST_N`` asserts asynchronously in every clock, and its release reaches each clock through a two-stage
synchronizer. Logic leaves reset on the first edge of its clock at which it acts. The core logic leaves reset on the
third ``CORE_CLK`` edge after ``RST_N`` rises. That edge is the releasing edge for the ports' core side and for the
core side of host_in and host_out, which leave reset on the next ``CORE_CLK`` edge. At the end of BIST the releasing
edge is the ``CORE_CLK`` edge after the one on which ``BIST_DONE`` rises. After the releasing edge:

- each port's ``REF_CLK`` logic leaves reset on the third ``REF_CLK`` edge,
- the ``HOST_CLK`` logic of host_in and host_out leaves reset on the third ``HOST_CLK`` edge,
- ``HOST_IN_READY`` rises on the fifth ``HOST_CLK`` edge, so the first transfer can be taken on the sixth.

The receive FIFOs' readers and the transmit FIFOs' writers therefore leave reset first. An edge of another clock
that falls together with the releasing edge may count either way. A soft reset holds the port's core logic for 32
core cycles, and its ``REF_CLK`` logic leaves reset on the third ``REF_CLK`` edge after the core side is released. A
soft reset written while one runs starts the 32 cycles again.

Each FIFO between two clocks is cleared on both sides by the same reset event. While one side is still in
reset, the other side sees the FIFO empty (reader) or with full room (writer), so either side may leave reset
first. A packet or frame that a reset cuts is lost. While a port's receive side is in reset it ignores its pins.
After it leaves reset it searches for a frame only once it has sampled ``CRS_DV`` low on two consecutive ``REF_CLK``
edges, so a frame whose ``CRS_DV`` is high at either of the first two edges is ignored until the carrier ends. While
its transmit side is in reset ``TX_EN`` is low.

``HOST_IN_READY`` is low while host_in or the core logic behind it is in reset, and rises as given above.
``HOST_OUT_VALID`` is low while host_out is in reset.
Configuration writes to a port in soft reset are taken; gate-command writes and ``SWAP`` commands to it are
refused.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Sample-buffer write (drain) and host read, same cycle
     - The write goes first; the read waits one cycle.
   * - Gate-command read (encoder) and gate-command write (host), same buffer
     - The read goes first; the write waits. They never meet on one address, since reads use the active bank and
       writes the shadow bank.
   * - ``SWAP`` and gate-command writes
     - Writes after the ``SWAP`` are refused until ``SWAP_DONE``; a write in progress when the swap is taken cannot
       exist, since the ``SWAP`` arrives after it on host-in.
   * - ``SWAP`` after a refused write
     - Refused until a write has been accepted completely.
   * - BIST and traffic
     - BIST wins: ports, host_in and host_out are held in reset from the synchronized ``BIST_START`` edge until BIST
       ends. Memories are empty afterwards, as after ``RST_N``, and the ports are disarmed.
   * - Soft reset and host traffic to the port
     - Configuration writes are taken, gate-command writes and swaps are refused and counted, and a record packet
       in progress is completed as described under Host packets.
   * - Counter read and counter increment, same cycle
     - Order free: the read returns either value.
   * - Records and configuration data or events
     - host_out alternates when both wait. After a record it sends a waiting ``CFG_DATA`` or event, and after one of
       those a waiting record, so a waiting answer lets at most one more record begin ahead of it. Configuration
       data keep the order of the reads.

Memory BIST
-----------

A rising edge of ``BIST_START`` (at least two core cycles high, after synchronization) starts March C- on all
twelve memories at once. ``BIST_DONE`` and ``BIST_FAIL`` are low while it runs; at the end ``BIST_DONE`` rises and
``BIST_FAIL`` shows whether any memory failed. ``BIST_STATUS`` holds a flag per memory; the flags read 0 while BIST
runs. A run leaves every memory word at 0.

A run takes 5,138 core cycles (about 43 us), counted from the first ``CORE_CLK`` rising edge that samples
``BIST_START`` high to the ``CORE_CLK`` edge on which ``BIST_DONE`` rises. Two of them pass in the synchronizer. A
``BIST_START`` that is already high when ``RST_N`` is released counts as a rising edge, and is first sampled on the
third ``CORE_CLK`` edge after ``RST_N`` rises. A ``BIST_START`` edge while BIST runs is ignored, and ``RST_N`` stops
it. BIST runs at 120 MHz in functional mode.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``TEST_MODE``
     - ``SCAN_EN``
     - Behaviour
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan chains shift, ``HOST_IN_DATA[k]`` to ``HOST_OUT_DATA[k]``
   * - capture
     - 1
     - 0
     - one capture pulse per group

In both test modes every register is clocked from ``CORE_CLK`` (100 MHz test clock), each of the four chain groups
in its own quarter of a 40 ns period, and ``RST_N`` resets every register directly.
