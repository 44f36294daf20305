Integration notes
=================

Lupine-RTE is a complete chip in IHP SG13G2: the core ``lupine`` inside a ring of 100 pads (``lupine_chip``) on a
die of 2,660 um by 2,660 um. Each side carries 25 I/O cells of 80 um by 180 um between two 180 um corner cells.
A 70 um bond pad on TopMetal2 sits outside every I/O cell at the same 80 um pitch, with its centre 105 um from the
die edge, and the kit's seal ring surrounds the bond pads. The document "Lupine-RTE pinout" gives every pad with
its side, position, cell, signal, use in each mode and bond-pad centre. It is generated from the final database,
so it replaces any hand-made list.

**The design is not signed off.** Release 1.2 is the build of run signoff-14 (commit cdc3c89; its stages up to the
clock stage come from earlier builds of the same flow inputs, as the release notes say). Its sign-off ended SIGNOFF
OPEN, not SIGNOFF PASS, with one item of the routing check open, as listed under Open items below; the project's own
checks all pass. The figures in the sections on power, clocks, pin timing, test and IR are those of signoff-14
unless another run is named.

Supplies and pads
-----------------

The core has one supply, fed only by its five VDD and five VSS pads. The IOVDD and IOVSS pads feed the pad ring
alone. The IR analysis feeds the core grid at all ten core supply pads, so each of them must be bonded.

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal (corners)
     - Pads
     - Feeds
   * - VDD
     - 1.2 V (1.08 to 1.32 V)
     - 5: west 9 and 25, south 7, east 3, north 9
     - core grid and pad ring
   * - VSS
     - 0 V
     - 5: west 1 and 17, south 15, east 13, north 22
     - core grid and pad ring
   * - IOVDD
     - 3.3 V (3.0 to 3.6 V)
     - 5: west 10, south 16, east 4, north 10 and 23
     - pad ring only
   * - IOVSS
     - 0 V
     - 4: west 18, south 8, east 14, north 13
     - pad ring only

The sign-off's power analysis of signoff-14, at the typical corner on the bench workload (all six ports at line
rate in both directions, host streaming), gives 78.9 mW: 60.2 mW in the core and 18.6 mW in the pads (release 1.1:
81.1 mW; release 1.0.1: 129.4 mW, before the data registers' clocks were gated). Its activity comes from a simulation without cell delays, so
glitch power is left out. The static drop of the core grid is given
under Static IR drop.

The signal pads are the kit's ``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut30mA`` for the 18 RMII outputs, which
the ``REF_CLK`` output window requires, and ``sg13g2_IOPadOut16mA`` for the other 20 outputs. Every output was timed
into 5 pF. That load is above the output pads' Liberty limit for capacitance (2.1 pF at 16 mA, 2.6 pF at 30 mA) but
within their delay tables, which reach 15 pF, so the board must keep each output net at or below 5 pF.

Clocks
------

The three clocks are asynchronous to each other, and the chip assumes nothing about their phase. ``REF_CLK`` times
the RMII pins of all six ports, so the six PHYs and the chip must share one reference clock. The insertion below
runs from the clock pin to the register clock pins, with the extracted parasitics of signoff-14 (commit cdc3c89) and
without derate, as the project's clock report of signoff-14 measured it in func mode.

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source on the board
     - Insertion, slow (ns)
     - Insertion, fast (ns)
   * - ``CORE_CLK``
     - 120 MHz, 100 MHz test clock in shift and capture
     - oscillator, or the tester
     - 1.167 to 3.921
     - 0.502 to 1.664
   * - ``REF_CLK``
     - 50 MHz
     - the RMII reference clock of the six PHYs
     - 1.808 to 2.957
     - 0.777 to 1.296
   * - ``HOST_CLK``
     - 50 MHz
     - the host, which also times ``HOST_IN_*`` and ``HOST_OUT_*`` on it
     - 1.778 to 2.418
     - 0.754 to 1.023

The board sees the insertion at the port registers. The 18 RMII transmit registers sit 1.476 to 1.539 ns from the
``REF_CLK`` pad cell's output at the slow corner (0.634 to 0.653 ns fast), inside the report's window of 1.47 to 1.67
ns (at least 0.62 ns fast), and the 36 RMII registers lie within 0.464 ns of the tree's mean of 2.407 ns. The 43
host-port registers lie within 0.375 ns of their tree's mean of 2.153 ns. In operation no data pin is timed against
``CORE_CLK``, since the BIST pins are asynchronous.

Pin timing at the board
-----------------------

Delays are at the package pins, against the rising edge of the named clock at its own pin, and were signed off with
each output driving 5 pF and each input driven as by an ``sg13g2_buf_4``. A maximum output delay is the time that
the board takes from the pin to the receiver's setup, so the chip drives the pin that long before the next edge.
The RMII minimum output delay of -2.0 ns means that the PHY needs the old value for 2.0 ns after the edge. The RMII
budgets leave 35% of the period on the chip, because the PHY's timing and the short traces take the rest.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Delay (max, min)
     - Worst setup slack
     - Worst hold slack
   * - ``RMII<n>_RXD[1:0]``, ``RMII<n>_CRS_DV`` (in)
     - ``REF_CLK``
     - 13.0 ns, 2.0 ns
     - 6.526 ns (fast)
     - 0.461 ns (slow)
   * - ``RMII<n>_TXD[1:0]``, ``RMII<n>_TX_EN`` (out)
     - ``REF_CLK``
     - 13.0 ns, -2.0 ns
     - 0.098 ns (slow)
     - 0.054 ns (fast)
   * - ``HOST_IN_DATA[15:0]``, ``HOST_IN_VALID``, ``HOST_OUT_READY`` (in)
     - ``HOST_CLK``
     - 8.0 ns, 2.0 ns
     - 9.728 ns (slow)
     - 0.635 ns (slow)
   * - ``HOST_OUT_DATA[15:0]``, ``HOST_OUT_VALID``, ``HOST_IN_READY`` (out)
     - ``HOST_CLK``
     - 8.0 ns, 0 ns
     - 3.963 ns (slow)
     - 1.985 ns (fast)

The slacks are the worst of the func-mode timing of signoff-14 (commit cdc3c89) over the slow, typical and fast
corners, with extracted parasitics and 5% OCV. Every port path passes. The RMII outputs have little room either way
(0.098 ns of setup against 13.0 ns at ``RMII3_TX_EN``, 0.054 ns of hold against -2.0 ns at ``RMII5_TX_EN``), so the
board must not add skew between ``REF_CLK`` at the chip and at the PHYs beyond what these budgets already hold.

``RST_N`` and ``BIST_START`` are asynchronous and reach only synchronizers in operation. ``BIST_DONE`` and
``BIST_FAIL`` are levels, to be read after ``BIST_DONE`` has risen. ``TEST_MODE`` and ``SCAN_EN`` are tied low in
operation.

Reset
-----

``RST_N`` asserts asynchronously in every register and is released in each clock through a two-stage synchronizer.
The interface specification, section Resets, gives the whole sequence. In short:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``RST_N`` low
     - 100 ns
     - core logic on the third ``CORE_CLK`` edge after ``RST_N`` rises (the releasing edge), then each port's
       ``REF_CLK`` logic on the third ``REF_CLK`` edge and ``HOST_IN_READY`` on the fifth ``HOST_CLK`` edge after the
       releasing edge
   * - Port soft reset (``COMMAND.SOFT_RESET``)
     - self-timed, 32 core cycles
     - the port's ``REF_CLK`` logic on the third ``REF_CLK`` edge after its core side
   * - BIST, from a rising ``BIST_START``
     - until ``BIST_DONE`` rises
     - as after ``RST_N``, counted from the ``CORE_CLK`` edge after the one on which ``BIST_DONE`` rises

All three clocks should run while ``RST_N`` is released, because each domain leaves reset on edges of its own
clock. The first host transfer can be taken on the sixth ``HOST_CLK`` edge after the core's releasing edge.

Test
----

``TEST_MODE``, ``SCAN_EN`` and ``RST_N`` are static in the test constraints. The tester changes them only while
``CORE_CLK`` is stopped low, and we ask it to keep the clock stopped for at least two test clock periods (20 ns)
around each change. In the sign-off of signoff-14 (commit cdc3c89), ``RST_N`` reaches the last register input
8.80 ns after the pin at the slow corner with derate (a data input behind the frame encoder's logic), and meets its
10 ns bound in shift and capture by 0.857 ns; at the registers' reset pins its recovery passes by 3.274 ns.
``TEST_MODE`` and ``SCAN_EN`` are constants in the test constraints, so the sign-off does not time them, and their
delays to the last register input were not measured on signoff-14. The stopped clock is there to cover them.

Shift. The tester sets ``TEST_MODE`` and ``SCAN_EN`` high, pulses ``RST_N`` low for at least 100 ns and releases
it, all with the clock stopped. It then runs ``CORE_CLK`` at 100 MHz. The phase counter starts at 0 with ``RST_N``,
so the first rising edge pulses group 0, the second group 1 and so on, each group once in every 40 ns shift cycle.
Chain k (group k/4) enters at ``HOST_IN_DATA[k]`` and leaves at ``HOST_OUT_DATA[k]``.

- Each scan input changes between 2 and 8 ns after the rising ``CORE_CLK`` edge of its group's quarter and holds
  for the whole 40 ns shift cycle.
- Each scan output is strobed in the last 8 ns before its group's next edge.
- The chains hold 623 to 633 flops, 10,041 in all, so a full load takes 633 shift cycles (25.32 us). The other
  inputs are held at 0 while shifting.

Capture. With the clock stopped, the tester sets ``SCAN_EN`` low, runs four test clock edges (one capture pulse
per group, in the same order), stops the clock and sets ``SCAN_EN`` high again. In capture the host data pins are
host data again, timed against the host-port group clocks as the pinout's capture column names them.

Memory BIST. BIST runs in operation (``TEST_MODE`` and ``SCAN_EN`` low) with ``CORE_CLK`` at 120 MHz, after
``RST_N`` has been released. A rising edge of ``BIST_START``, held high for at least two core cycles, starts March
C- on all twelve memories at once. ``BIST_DONE`` and ``BIST_FAIL`` are low while it runs, and ``BIST_FAIL`` is valid
once ``BIST_DONE`` is high. Every port, ``host_in`` and ``host_out`` are held in reset meanwhile, so ``TX_EN`` and
``HOST_IN_READY`` stay low, and afterwards the memories are empty and the ports unarmed.

Both procedures were simulated on the final netlist of signoff-14 (commit cdc3c89) with the testbenches of that
commit (``make sim-shift``, ``make sim-bist``):

.. list-table::
   :header-rows: 1

   * - Simulation
     - Result
   * - Shift, every chain loaded and unloaded, every flop and lockup latch compared after each shift cycle
     - 16 chains, 10,041 flops, 24 lockup latches, 1,266 shift cycles, no wrong bit
   * - Shift with one chain link broken, and with one lockup latch held open
     - both rejected
   * - BIST from ``BIST_START``
     - ``BIST_DONE`` after 5,138 core cycles (42.8 us) from the first edge that samples ``BIST_START``, the
       interface specification's count, checked exactly; ``BIST_FAIL`` low, ``HOST_IN_READY`` low throughout, all
       5,120 March C- operations made on each memory, every word 0 afterwards
   * - BIST with one memory data bit tied low
     - ``BIST_FAIL`` high

Static IR drop
--------------

The limit is 2% of the supply per rail at 1.25 times the power of each of two loads, peak traffic and shift at 50%
toggle. The project's IR checks of signoff-14 measured, at the typical corner with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Load
     - Core power
     - VDD drop at 1.25 times
     - VSS drop at 1.25 times
   * - Peak traffic (bench workload activity)
     - 60.6 mW
     - 9.67 mV (0.81%)
     - 10.59 mV (0.88%)
   * - Shift, 50% toggle at 25 MHz per group
     - 68.1 mW
     - 6.82 mV (0.57%)
     - 10.87 mV (0.91%)

The sign-off's own IR analysis of signoff-14 found 5.3 mV (0.44%) on VDD and 4.8 mV (0.40%) on VSS at 60.2 mW.
Both loads pass. The pad ring's own drop on IOVDD and IOVSS was not analysed.

Hand-off views
--------------

``make views`` builds every view from the final database into the build folder, and ``make pinout`` writes the
pinout document. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``lupine_chip.gds``
     - the chip with pad ring, bond pads, seal ring and metal fill
   * - ``lupine_chip.lef``
     - abstract of the chip
   * - ``lupine_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the chip's pins in func mode, one corner per session
   * - ``lupine_chip.v``, ``lupine_chip_pg.v``
     - final netlist, without and with supply pins
   * - ``lupine_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics, one file per corner from the kit's single extraction table
   * - ``lupine_chip_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the constraints of each mode as the sign-off reads them, with propagated clocks

Changes from release 1.1
------------------------

Release 1.2 keeps release 1.1's pads, clocks, register map and packet formats. Three behaviours now follow the
interface specification where release 1.1 did not:

- Receive. A carrier that ends inside its preamble, before the SFD, clears the port's SFD search, so a next frame
  whose preamble starts with 00 di-bits (as PHYs drive until they lock on to the preamble) is received. Release 1.1
  dropped such a frame without a record or a count.
- Transmit. After a soft reset or ``RST_N``, ``TX_EN`` stays low for at least 48 ``REF_CLK`` cycles before the next
  frame, also when the reset cut a frame or fell in the gap after one. Release 1.1 could start the next frame 29
  cycles after ``TX_EN`` fell.
- Host-out. When a port is reset while its record waits for its header, the record is dropped and the turn between
  answers and records stays where it was, so a waiting answer lets at most one record begin ahead of it. Release
  1.1 could send two answers in a row while another record waited.

Open items
----------

Run signoff-14 (commit cdc3c89), the build of release 1.2, ended SIGNOFF OPEN with 29 checks passed and none
failed outside the pending list, and every one of the project's own checks passed. One sign-off item and one test
of our checks stand open, with the figures of signoff-14:

- The sign-off's routing check counts the 81 ports on the bond pads as signal nets above Metal5, a fault of the
  check. Our own layer check finds no signal or clock shape above Metal5 outside the bond pads.
- Checks of our checks. They pass 28 of 29 of their cases. The planted IR fault that takes out VDD's TopMetal2 straps
  reads 1.52% in shift, under the 2% limit, so it does not fail (the case that also narrows the TopMetal1 straps
  fails as it must). The pending row of this check names this case.

The workload power is 78.9 mW, within the 85 mW target, and the mutation analysis passes (27 of 30 over all
modules, 19 of 20 in the control logic). The worst clock-pin slew at slow is 0.140 ns against the clock report's
0.150 ns, and setup at slow passes by 0.066 ns: both margins are thin. The hold-fixing cells are 2.14% of the
standard-cell area (limit 8%). Slew, load and fanout stay within their limits at every corner. The segment latency
is held by the internal check (130.2 ns in signoff-14); the 241.3 ns at the pins is an upper bound only.
