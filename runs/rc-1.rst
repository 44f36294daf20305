rc-1: parasitics of the resizer against the sign-off's extraction
=================================================================

signoff-2 (commit 881dda3) left 670 pins over the slew limit, 268 over the load limit and 13 over the fanout
limit of 8 at the slow corner, although every stage of the flow ends with ``repair_design``. We compared the
resizer's parasitics with the sign-off's extraction on the 20 nets with the worst slew of the final database
(``6_1_eco.odb`` and ``slow_1p08V_125C.spef``), and on the same driver pins of ``5_1_global_route.odb``. The
comparison is ``scripts/rc_correlation.tcl``.

Correlation
-----------

Medians over the 20 nets, estimate over extraction:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Wire C
     - R
     - Wire delay
     - Load slew
   * - ``estimate_parasitics -placement``, platform RC
     - 0.21
     - 0.61
     - 0.13
     - --
   * - ``estimate_parasitics -global_routing``, platform RC
     - 0.68 (0.50 to 0.96)
     - 1.13
     - 0.85
     - 0.76
   * - ``estimate_parasitics -global_routing``, ``flow/rc.tcl``
     - 0.99 (0.88 to 1.19)
     - 1.08
     - 1.02
     - 1.01

The placement estimate sees Steiner trees, and 19 of these nets are routed 2.3 to 5.5 times longer than their
trees (``write_address[8]``: 1,283 um of tree, 5,616 um globally routed, 5,050 um after detailed routing). The
detours are the global router's: the detailed routes are 0.74 to 0.99 of the global ones, with the same share on
Metal4 and Metal5 (42% to 99% of a net, within 7 points). Over all 58,048 routed nets, those with trees over
500 um are routed 1.56 times their tree length, the shorter ones 1.04 to 1.06 times.

On the same routes the platform's RC is low in C: the per-layer fit to the extraction (10,437 nets of 100 um
or more, slow corner, C error 10% median, 30% at the 90th percentile) gives

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform C (fF/um)
     - Extracted C (fF/um)
     - Platform R (ohm/um)
     - Extracted R (ohm/um)
   * - Metal2
     - 0.169
     - 0.128
     - 2.54
     - 0.44
   * - Metal3
     - 0.183
     - 0.169
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.184
     - 0.63
     - 0.44
   * - Metal5
     - 0.086
     - 0.223
     - 0.68
     - 0.44
   * - Via1 to Via4 (a cut)
     - --
     - 0.31 fF
     - 2
     - 20

The sign-off scales C by 1.12 at the slow corner (``*C_UNIT 1.12 PF``) and 0.88 at the fast one, and sets 20 ohm
a cut on Via1 to Via4. The platform file applies neither.

Why the repair left them
------------------------

We ran the signoff-2 global route stage again from its ``4_2_cts_repair.odb`` with a count of the pins over a
limit after each step (core pins, functional constraints, platform RC, 4 threads; it reproduced the stage's 127
buffers and 232 diodes):

.. list-table::
   :header-rows: 1

   * - After
     - Slew
     - Load
     - Fanout
     - Setup WNS (ns)
   * - first global route
     - 230
     - 109
     - 0
     - -2.731
   * - ``repair_design``
     - 16
     - 1
     - 0
     - -0.594
   * - incremental route of the repaired nets
     - 104
     - 40
     - 0
     - -1.063
   * - setup and hold repair
     - 103
     - 40
     - 0
     - 0.003
   * - antenna repair (stage end)
     - 126
     - 48
     - 11
     - -0.678

None of the 20 nets was over a limit on the first global route or after the repair. Thirteen went over in the
incremental route after the repair, which routes again the nets of every cell that the repair changed or the
legalization moved, into what the channels between the SRAM rows have left. One went over after the timing
repair, four after the antenna diodes, and two were never over with the platform's Metal5 C. No repair
followed any of these steps, and the ECO repairs timing only. The repair did not give up: it reported nothing
left on its own estimate. Every fanout violation of signoff-2 is antenna diodes added after the last repair
(up to eight sinks with four or five diodes, and one clock net with four sinks and nine diodes).

The table of the 20 nets (placement and global estimates with the platform RC unless marked):

.. list-table::
   :header-rows: 1

   * - Driver pin
     - Cell
     - um routed (global)
     - Wire C fF (placement, global, global with rc.tcl, extracted)
     - R ohm (global, extracted)
     - Wire delay ps (global, global with rc.tcl, extracted)
     - Load slew ns (global, global with rc.tcl, extracted)
     - First over a limit
   * - ``u_core/u_frame_encoder/write_address[8]$_DFF_PN0_/Q``
     - sdfrbpq_1
     - 5,050 (5,616)
     - 221, 676, 981, 992
     - 5,620, 4,106
     - 1,900, 1,604, 1,795
     - 5.40, 6.84, 7.11
     - incremental route
   * - ``u_core/u_frame_encoder/write_address[2]$_DFF_PN0_/Q``
     - sdfrbpq_1
     - 4,613 (5,177)
     - 206, 575, 930, 973
     - 4,774, 3,851
     - 1,097, 1,230, 1,290
     - 4.16, 6.31, 6.59
     - incremental route
   * - ``wire20374/X``
     - buf_8
     - 5,074 (5,818)
     - 158, 645, 1053, 1052
     - 4,418, 3,962
     - 1,237, 1,886, 1,806
     - 3.12, 4.74, 4.54
     - incremental route
   * - ``u_core/u_cfg_regs/_10529_/Y``
     - inv_1
     - 4,873 (5,594)
     - 182, 633, 974, 886
     - 5,263, 4,272
     - 1,490, 1,281, 1,167
     - 4.79, 6.58, 5.99
     - incremental route
   * - ``u_core/g_port[1].u_gc_buf/rdata[29]$_DFF_PN0_/Q``
     - sdfrbpq_1
     - 3,397 (4,428)
     - 120, 572, 641, 722
     - 4,758, 3,582
     - 1,318, 1,337, 1,185
     - 4.30, 4.69, 5.04
     - incremental route
   * - ``u_core/u_cfg_regs/ethertype[24]$_DFFE_PN0P_/Q``
     - sdfrbpq_1
     - 3,340 (4,493)
     - 113, 536, 651, 659
     - 4,671, 3,558
     - 1,202, 1,193, 1,051
     - 4.05, 4.68, 4.63
     - incremental route
   * - ``u_core/u_frame_encoder/place17247/X``
     - buf_2
     - 4,841 (5,638)
     - 232, 668, 961, 912
     - 5,261, 4,513
     - 1,712, 2,196, 1,977
     - 3.66, 4.84, 4.46
     - incremental route
   * - ``u_core/u_cfg_regs/_10450_/Y``
     - inv_2
     - 4,666 (5,544)
     - 161, 633, 941, 930
     - 4,859, 4,587
     - 1,580, 1,816, 1,888
     - 4.86, 6.72, 4.41
     - antenna repair
   * - ``place19119/X``
     - buf_1
     - 2,994 (3,838)
     - 119, 414, 623, 626
     - 2,894, 3,265
     - 542, 1,142, 1,000
     - 2.81, 4.42, 4.33
     - antenna repair
   * - ``place19137/X``
     - buf_4
     - 5,521 (6,466)
     - 207, 799, 1038, 1116
     - 6,797, 5,102
     - 2,188, 2,009, 2,175
     - 4.19, 3.89, 4.21
     - incremental route
   * - ``place19823/X``
     - buf_1
     - 2,742 (3,420)
     - 123, 379, 535, 606
     - 3,080, 3,171
     - 597, 767, 859
     - 2.64, 3.65, 4.13
     - incremental route
   * - ``u_core/u_cfg_regs/place15158/X``
     - buf_2
     - 3,750 (4,464)
     - 182, 448, 802, 899
     - 3,615, 3,419
     - 876, 1,586, 1,750
     - 2.09, 3.69, 4.09
     - never
   * - ``u_core/u_cfg_regs/local_mac[57]$_DFFE_PN0P_/Q``
     - sdfrbpq_1
     - 3,181 (4,313)
     - 122, 553, 651, 576
     - 4,154, 3,328
     - 1,141, 1,211, 922
     - 4.09, 4.68, 4.05
     - incremental route
   * - ``u_core/place19824/X``
     - buf_1
     - 3,347 (4,205)
     - 168, 457, 699, 585
     - 3,329, 3,320
     - 536, 744, 626
     - 3.06, 4.62, 3.87
     - timing repair
   * - ``u_core/u_cfg_regs/_13534_/Y``
     - nand3_1
     - 1,215 (1,231)
     - 149, 142, 252, 276
     - 840, 976
     - 60, 103, 153
     - 1.97, 3.43, 3.76
     - never
   * - ``scan_8_tail_buffer/X``
     - buf_1
     - 2,871 (3,622)
     - 192, 421, 564, 540
     - 3,387, 2,868
     - 762, 1,066, 841
     - 2.98, 4.02, 3.72
     - antenna repair
   * - ``u_core/u_frame_encoder/place19347/X``
     - buf_2
     - 4,550 (5,249)
     - 209, 618, 899, 929
     - 4,738, 4,170
     - 1,154, 1,256, 1,297
     - 2.82, 3.60, 3.72
     - incremental route
   * - ``u_core/u_cfg_regs/local_mac[77]$_DFFE_PN0P_/Q``
     - sdfrbpq_1
     - 2,730 (3,305)
     - 151, 361, 571, 552
     - 2,818, 2,951
     - 388, 605, 606
     - 2.46, 3.84, 3.72
     - incremental route
   * - ``u_core/u_cfg_regs/local_mac[218]$_DFFE_PN0P_/Q``
     - sdfrbpq_1
     - 2,617 (3,154)
     - 145, 365, 527, 536
     - 2,650, 2,758
     - 413, 696, 678
     - 2.52, 3.65, 3.68
     - antenna repair
   * - ``u_core/u_cfg_regs/local_mac[102]$_DFFE_PN0P_/Q``
     - sdfrbpq_1
     - 2,682 (3,254)
     - 200, 353, 545, 544
     - 2,751, 2,767
     - 403, 554, 542
     - 2.42, 3.64, 3.63
     - incremental route


Fix
---

* ``flow/rc.tcl`` replaces the platform's file in ``load_stage``: per-layer R and C from the fit above, 20 ohm a
  via cut, C scaled by 1.12 at slow and 0.88 at fast as the sign-off does. The Steiner estimates take R and C
  per um of tree from the extraction of nets with trees of 100 to 500 um (signal 2.29 ohm and 0.210 fF at slow,
  clock 2.00 ohm and 0.182 fF, against the platform's 2.07 and 0.173, 2.49 and 0.145).
* ``repair_design`` works 20% inside the slew and load limits in every stage we own (``design_slew_margin``,
  ``design_cap_margin``).
* At global route the repair is estimated, rerouted and repeated up to three times (``route_repair_passes``),
  and runs again after the antenna repair, whose last round then uses jumpers only.
* An SRAM input whose slew is still over 80% of its 0.595 ns limit gets a ``sg13g2_buf_4`` in front of it.
  Its driver is often an ``o21ai_1``, which has no larger size, so ``repair_design`` reports the pin and
  leaves it.

Result
------

We ran ``flow/cts_repair.tcl`` and ``flow/global_route.tcl`` with these changes from signoff-2's
``4_1_cts.odb`` (4 threads, 79 s and 29 min), then ``flow/detail_route.tcl``. Both global-routed databases are
counted with ``flow/rc.tcl``; the detailed routes are extracted as the sign-off extracts and counted at each
corner in the functional mode (pad pins left out, as the sign-off leaves them out):

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - signoff-2 flow: slew, load, fanout
     - This flow: slew, load, fanout
     - Setup WNS (ns), signoff-2 flow / this flow
   * - Global route, estimated with ``flow/rc.tcl``
     - 683, 269, 11
     - 3, 0, 0
     - -2.974 / -0.534
   * - Global route with the SRAM input buffers
     - --
     - 0, 0, 0
     - -- / -0.534
   * - Detailed route, extracted, slow
     - 750, 296, 12
     - 4, 0, 2
     - -3.344 / -0.839
   * - Detailed route, extracted, typical
     - 70, 216, 12
     - 0, 0, 2
     - 1.122 / 2.498
   * - Detailed route, extracted, fast
     - 21, 155, 12
     - 0, 0, 2
     - 3.289 / 3.700

The signoff-2 column at detailed route is its ``5_2_detail_route.odb``, before the ECO; the sign-off found 670,
268 and 13 on the ECO's database. The shift and capture modes give the same counts as the functional mode at
every corner. The estimate with ``flow/rc.tcl`` on signoff-2's global routes (683 and 269) predicts the
extraction of its detailed routes (750 and 296) where the platform's RC saw 126 and 48. Fast-corner hold on
the new detailed routes is -0.021 ns before any ECO (signoff-2: +0.023 ns). Signal wire is 5,213,241 um
(signoff-2 5,214,759 um).

The repair passes at global route found 1,323, 178 and 17 pins over a limit, and 25 and 3 after the antenna
repair. They added 674 buffers, and the repair after the tree 186 (signoff-2: 136 and 16); utilization 55.1%
against 54.6%. The four slew pins left after detailed routing are SRAM address inputs driven by ``o21ai_1``
(0.625 to 0.696 ns against 0.595 ns). The SRAM input buffers were added to the stage after this run. With them
the stage was run again from the same ``4_2_cts_repair.odb`` (31 min): they buffer nine pins, these four among
them, and the global-routed database has no pin over a slew, load or fanout limit (setup -0.534 ns at slow,
hold -0.052 ns at fast). That database was not routed in detail.

What remains
------------

* Two nets are over the fanout limit after detailed routing (13 and 9 loads), both from the diodes that the
  detailed router's antenna rounds add after the last repair. Only the ECO routes changed nets again, and it
  repairs timing only, so the ECO should end with ``repair_design`` on the extracted parasitics.
* The ECO's own parasitics (``flow/views.tcl``) are written with ``*C_UNIT 1 PF`` at every corner, 12% less C
  at slow than the sign-off's, and ``flow/eco_endpoints.tcl`` and ``scripts/clock_report.tcl`` still source
  the platform's RC.
* The clock tree was not built again. Its clock wire C rises by a quarter with ``flow/rc.tcl``, which is what
  the extraction showed (ref_clk insertion 2.90 ns estimated in cts-1, 3.715 ns extracted in signoff-2), so the
  transmit branch and SRAM lead targets of the tree need trimming again with it.
* Setup is -0.839 ns at slow on the new detailed routes before the ECO, and the shift and capture
  modes still miss setup from ``RST_N`` as in signoff-2. Placement, scan stitching and the tree ran with the
  platform's RC in this run.
* The channels between the SRAM rows set the detours. The repair now follows them, at the cost of about 860
  buffers; fewer long nets (route-3) would need fewer.
