route-4: the register change judged at global route
====================================================

The RTL of commit 3da1b9b (registers on the paths across the core, design specification, Registers on long paths)
went from synthesis to global route in a side folder, 4 threads, with the flow scripts of that commit, which were
those of signoff-2. The estimates use the platform's layer RC, which run rc-1 shows to be low against the
sign-off's extraction, so the figures judge the structure, not the final slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ns)
     - Other
   * - scan stitching (ideal clocks)
     - +0.419
     - 16 chains of 610 to 633 flops (3.8%), 26 lockup latches; groups 2,514 / 2,530 / 2,495 / 2,442
   * - tree and repair
     - +0.317
     - ref_clk +0.062, hold +0.074 fast; 56.3% utilization
   * - global route, before repair
     - -1.407
     - worst endpoint ``u_cfg_regs/bank_data[53]``
   * - global route, after repair
     - -0.329 (3 endpoints)
     - ref_clk -0.002 (RMII2 outputs); overflow 0 on Metal2 to Metal5; 252 slew, load and fanout pins over

For signoff-2 at the same point the repair reached +0.007 ns on the same RC, so the two are comparable only in
their worst paths. Those of signoff-2 crossed the core twice; these cross it once, with two exceptions that the
paths show:

::

  Startpoint: u_core/u_cfg_regs/read_addr[2]$_DFFE_PN0P_
  Endpoint:   u_core/u_cfg_regs/bank_data[70]$_DFF_PN0_        -0.329 slack (VIOLATED)
  Startpoint: u_core/u_host_out/port_select[5]$_DFFE_PN0P_
  Endpoint:   u_core/u_host_out/push_data[20]$_DFF_PN0_        -0.211 slack (VIOLATED)

- Synthesis merged the six per-bank read addresses with ``read_addr``, since all seven loaded ``cfg_addr`` on the
  same enable. Each bank now loads its address on its own reads only (commit 7710b89).
- ``host_out``'s one-hot port register also drives its control logic, so the placer kept it there, far from the
  read registers that it gates. A separate copy, high only in the cycle that a read word is due, now gates the
  data (commit 7710b89).

The 252 pins over a limit are the subject of rc-1. Nothing was routed in detail in this run.
