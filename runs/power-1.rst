Power split of signoff-9 (power-1)
==================================

Release 1.0.1 (run signoff-9) draws 129.4 mW on the bench workload at the typical corner. We split that
figure by unit, by clock-tree level and by register group, to decide which registers release 1.1 gates.
The split is ``make power-split`` (scripts/power/split.tcl in one OpenROAD session, then
scripts/power/tables.py), run on the sign-off's own files of signoff-9: final.odb, the typical SPEF and the
workload's per-pin activity.

Method
------

- The session repeats the sign-off's power method: the typical standard-cell, pad and SRAM libraries of
  the kit, the extracted SPEF, the sign-off's port loads and drivers, the workload's activity on every pin
  it names, and ``sta::instance_power`` on every leaf cell.
- The clock tree is found by connectivity, from the three clock pads through buffers, inverters, delay
  cells, muxes (A0, the functional input, only) and clock gates down to the register and memory clock
  pins. Dummy loads and antenna diodes on a tree net belong to the tree.
- Level a runs from the pad to the group gates (sg13g2_lgcp_1, included), level c is the last buffer in
  front of the clock pins with its net, and level b is everything between, data clock gates included.
- The clock-pin part of a register's internal power is computed again with every other pin of the
  register at zero transitions, duty kept. The remainder is the data part.
- Cells added by the flow (placement, repair and hold buffers) are counted with the cell that drives them.
- A register group is the flops of one name stem. A flattened vector wider than 64 bits is taken in 16-bit
  slices (the counters of cfg_regs are one 960-bit vector). A leaf net's power is shared equally among the
  clock pins that it drives.
- A group's load share is estimated from toggle rates only: its Q pins' transitions per second over the
  clock frequency. The busiest bit gives a lower bound, the sum over its bits (at most 1) an upper bound.
  The saving of a gate is the group's clock-pin and leaf power times one minus the load share, so the
  "saving low" column uses the upper share.

The split totals 129.421 mW against the sign-off's 129.440 mW (-0.015%, limit 0.5%). The clock tree comes
to 66.78 mW and the pads to 18.65 mW, as in the sign-off's record.

::

  power split PASS: 129.421 mW against the sign-off's 129.440 mW, -0.015% (limit 0.5%)

Power by unit

Clock power by tree level

Register groups by unit

The 30 groups with the largest saving follow (build/power/split/groups.csv holds all 1,134, with the
ports in full). Every group of the list has a load share below 6%, so the bounds lie close together.

Register groups of 16 flops or more,, by saving (first 30 of 372)

Which groups to gate
--------------------

In order of gain, at the upper load share: cfg_regs (22.6 mW, of which the 60 counter slices and the
MAC, configuration and bank registers), the memory collars (7.4 mW, BIST bus registers that load while
BIST runs only) with the read registers (2.6 mW), the transmit FIFO storage (6.3 mW), the frame encoder
(4.1 mW), the segment decoders (3.3 mW), the host FIFOs (2.7 mW), the receive FIFO storage (1.7 mW) and
the host units (0.2 mW). These add up to 50.8 mW, and 55.9 mW at the lower load share, against the
44.4 mW that release 1.1 needs.

- The sample writers' registers (468 flops) form no group of 16 or more by name (address and count
  registers of 9 and 10 bits each). Gated together on their common load condition they save at most
  their clock-pin and leaf power, 4.5 mW.
- The read registers load every cycle from A_DOUT by design (a 6.5 ns path). Their low toggle rate does
  not mean a low load rate, and gating them is a decision for the memory wrapper.
- rmii_rx's shift registers (192 flops) include the pad registers, which stay ungated.

Clock-tree database
-------------------

The second mode reads a database without a sign-off run: signoff-9's 4_2_cts_repair.odb (the clock
stage's output, CTS_DB of the Makefile) with parasitics estimated from placement after the flow's typical
wire and layer values, the sign-off's activity by pin name, and each data clock gate's nets at the clock's
activity times the gate's enable duty. The duties come from ``make power-duty``, which binds
scripts/power/gate_duty_probe.sv into every data_clock_gate and runs the bench's workload run.

====================================  ==========  ================
figure (mW)                           final.odb   4_2_cts_repair
====================================  ==========  ================
total                                 129.42      129.32
clock tree                            66.78       66.75
level a                               0.52        0.52
level b                               29.71       29.09
level c buffers and nets              36.54       37.14
register clock pins                   39.89       39.88
pads                                  18.65       18.65
saving of the listed groups           50.8-55.9   51.2-56.3
====================================  ==========  ================

The probe's duties of the twelve hold-buffer gates match the rate that the sign-off's activity shows at
their GCLK pins to the fourth digit (slot gates 0.0141 to 0.0335, last-word gates 0.983 to 0.993).

Unchecked and left out
----------------------

- 768 pins have no activity of their own with the kit's SRAM Liberty: the D pins of the read registers,
  behind A_DOUT, which that library gives a clocked arc. The sign-off reads a copy of the library with a
  combinational arc and annotates them. The difference is 0.02 mW in total.
- Load shares rest on toggle rates. A load of an unchanged value, or a clear of a register already at 0,
  does not toggle and is not seen, so the enable duty of a new gate can exceed the share given here.
- The savings leave out the gates' own power, the tree above the gates (level b stays as it is until the
  clock stage rebuilds it), the removed hold multiplexers and any change of the data paths.
- The bad-input check: with an instances.tsv whose totals were raised by 1%, the split stops with
  "power split FAIL: 129.421 mW against the sign-off's 130.735 mW, -1.005% (limit 0.5%)".
