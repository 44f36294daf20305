signoff-5: the closing make signoff with the test-mode ECO
==========================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit f4821b6, in the work tree of
signoff-4 with a copy of signoff-4's build folder. make found the checksums of every input from synthesis to fill
unchanged and took those stages as they stood; the ECO's test-mode sessions, the ECO, the GDS, the views, the
sign-off and the own checks ran anew. Against signoff-4 the only change in the flow is commit 5728df2: the ECO's
test-mode sessions at the slow corner size cells along their own failing setup and recovery paths.

.. list-table:: Stages (8 threads)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to fill
     - signoff-4's databases (54,903 cells after synthesis, detailed route with no violation)
     - --
   * - ECO
     - test modes: 24 cells sized on ``RST_N``'s path into port 5's reset tree (-0.515 to +0.490 ns in the
       session); func: setup -0.916 ns to +0.055 ns, 47 cells sized in all; 67 hold endpoints mended with 84 delay
       cells, the 18 RMII outputs left at +0.005 to +0.023 ns; routed with no violation after two antenna rounds
     - 16 min
   * - GDS, views
     - seal ring and fill; views one session a corner
     - 17 min
   * - sign-off
     - SIGNOFF OPEN, 28 checks passed; DRC took 72 minutes of it, alongside the release run
     - --

Result: SIGNOFF OPEN. Every check passes except mutants (25 of 30, 26 needed) and routing (the tool row for the
ports on the bond pads, tried again with signoff 1.6d), both on the pending list. The recovery from ``RST_N`` in the
test modes went from -0.512 ns to +0.492 ns; nothing else moved by more than a few picoseconds::

  PASS  slack        57 of 57 items passed, 346 s
  PASS  clocks       60 of 60 items passed, 606 s
  PASS  electrical   28 of 28 items passed, 335 s
  OPEN  mutants      1 of 2 items passed, 1348 s
  OPEN  routing      4 of 5 items passed, 708 s

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (d3e8b1a)
     - signoff-4 (d257626)
     - signoff-5 (f4821b6)
   * - core_clk setup, func, slow / typical / fast (ns)
     - -0.218 / +2.519 / +3.647
     - +0.064 / +2.575 / +3.747
     - +0.069 / +2.575 / +3.747
   * - setup and recovery, shift and capture, slow (ns)
     - +0.591
     - -0.512
     - +0.492
   * - hold, worst of all modes and corners (ns)
     - +0.019
     - +0.005
     - +0.005 (func, fast, ``RMII5_TX_EN`` at the pin)
   * - RMII outputs, setup slow / hold fast (ns)
     - +0.093 / +0.029
     - +0.185 / +0.005
     - +0.185 / +0.005
   * - clock-pin slew, typical (sign-off)
     - 292.6 ps, 6 pins over
     - none over
     - none over
   * - placed cells, cell area (um2)
     - 65,291, 1,210,121
     - 65,475, 1,249,739
     - 65,478, 1,250,417 (58.1%)
   * - power on the bench workload, clock trees (mW)
     - 108.2, 46.5
     - 129.4, 66.7
     - 129.4, 66.7
   * - IR drop (sign-off)
     - 0.65%
     - 0.76%
     - 0.76% (9.1 mV)
   * - DRC, LVS
     - 0, 20 of 20
     - 0, 20 of 20
     - 0, 20 of 20

The worst hold is the RMII transmit outputs at the fast corner (+0.005 ns). Their clock branch is 0.583 to 0.611 ns
at fast, under the 0.62 ns that the own clock report asks for, which is the same fact seen from the tree; the ECO
leaves ports to the clock plan and puts no delay cell there.

Release run. ``signoff run signoff/lupine.toml --release -j 6 --out build/signoff/release`` ran on the same build,
alongside the sign-off of ``make signoff``. It ended SIGNOFF FAIL with 28 checks passed; failed: mutants, routing (a
release admits no open row) and record. The record check compares ``runs/signoff.csv`` of the commit, which still
held signoff-3's figures; the commit that records this run renews it::

  fail setup_slack_ns: 0.068627, recorded as -0.21791 (within 0.167)
  fail power_mw: 129.37, recorded as 108.2 (within 2.16)

Own checks (``make signoff``'s own table; 0 failed outside the pending lists):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - hold_share (synthesis, final)
     - pass
     - 5.39%, 4.66% of standard-cell area (limit 8%)
   * - utilization
     - pass
     - start 51.99%, final 58.15%
   * - power_sources
     - pass
     - the 30 terminal pins of the database
   * - ir_shift, ir_workload (1.25 times the power)
     - pass
     - VDD 0.54%, VSS 0.58% at 65.0 mW; VDD 1.46%, VSS 0.93% at 111.6 mW (limit 2% per rail)
   * - tm2_spacing, signal_layers, scan_enable
     - pass
     - 0 violations; no signal shape above Metal5; 10,047 scan flops take SCAN_EN through buffers only
   * - clock_report
     - open (pending)
     - see below
   * - check_chains
     - pass
     - 8 of 8 cases; 16 chains of 623 to 633 flops (1.6%), groups 24.8 to 25.2%
   * - sim_shift, sim_bist
     - pass
     - 16 chains, 10,047 flops, 24 lockup latches, 1,266 cycles, 2 planted faults caught; 12 macros, 5,120
       operations each, 5,140 core cycles, 1 planted fault caught
   * - pinout, latency, xcheck
     - pass
     - 100 pads and 4 supply nets; 130.2 ns, and the planted drain delay fails at 155.2 ns; four-state check
   * - check_tests
     - open (pending)
     - 17 of 18 cases; the TopMetal2-only IR case reads 1.20% (listed), the narrowed case 2.58% and fails as it must

The clock report (nine sessions, extracted parasitics of this run):

- Insertion at slow: core_clk 3.74 ns mean, ref_clk 2.38 ns mean and 2.73 ns at most, host_clk 2.10 ns mean and
  2.14 ns at most; at fast 1.62, 1.03 and 0.89 ns mean.
- Macro leads 0.729 to 0.840 ns, inside the 0.7 to 0.9 ns window.
- Transmit branch: the 18 RMII transmit registers at 1.351 to 1.454 ns at slow (window 1.47 to 1.67 ns) and 0.583
  to 0.611 ns at fast (at least 0.62 ns). The pending row of commit f4821b6 gave 1.433 ns, which is port 0's; the
  row now gives the range.
- Port 2's three receive pad registers sit 0.606 ns ahead of ref_clk's mean, where 0.600 ns is allowed.
- Clock-pin slew: five pins over 0.150 ns at slow in each mode, up to 0.184 ns at the clock buffer of a hold-buffer
  slot gate of port 4; none at typical or fast.

The macro-lead window applies at the slow corner; the report checks the transmit window at slow and fast.

.. list-table:: Clock report of signoff-5 by mode and corner (insertion: mean / most, ns)
   :header-rows: 1

   * - Mode, corner
     - Limits missed
     - Insertion
     - Worst clock-pin slew (ns)
     - Macro leads (ns)
     - Transmit branch misses (ns)
   * - func, slow
     - 26
     - core_clk 3.740/3.966; ref_clk 2.378/2.726; host_clk 2.098/2.138
     - 0.184
     - 0.729 to 0.840
     - 1.351 to 1.454
   * - func, typ
     - 0
     - core_clk 2.390/2.530; ref_clk 1.525/1.760; host_clk 1.333/1.364
     - 0.150
     - 0.474 to 0.538
     - in window
   * - func, fast
     - 18
     - core_clk 1.624/1.722; ref_clk 1.030/1.199; host_clk 0.892/0.917
     - 0.127
     - 0.328 to 0.370
     - 0.583 to 0.611
   * - shift, slow
     - 5
     - test_clk 1.199/1.199; scan_clk0_core 3.647/3.822; scan_clk0_host 2.730/2.761; scan_clk0_ref 3.629/3.879; scan_clk1_core 3.775/3.889; scan_clk1_ref 3.235/3.375; scan_clk2_core 3.689/3.919; scan_clk2_host 2.806/2.838; scan_clk2_ref 3.817/4.029; scan_clk3_core 3.809/3.966
     - 0.184
     - 0.729 to 0.840
     - in window
   * - shift, typ
     - 0
     - test_clk 0.765/0.765; scan_clk0_core 2.336/2.446; scan_clk0_host 1.736/1.758; scan_clk0_ref 2.319/2.478; scan_clk1_core 2.414/2.479; scan_clk1_ref 2.056/2.141; scan_clk2_core 2.361/2.517; scan_clk2_host 1.783/1.808; scan_clk2_ref 2.449/2.590; scan_clk3_core 2.428/2.530
     - 0.150
     - 0.474 to 0.538
     - in window
   * - shift, fast
     - 0
     - test_clk 0.515/0.515; scan_clk0_core 1.588/1.663; scan_clk0_host 1.179/1.190; scan_clk0_ref 1.582/1.691; scan_clk1_core 1.644/1.688; scan_clk1_ref 1.395/1.452; scan_clk2_core 1.603/1.712; scan_clk2_host 1.206/1.228; scan_clk2_ref 1.675/1.777; scan_clk3_core 1.645/1.722
     - 0.127
     - 0.328 to 0.370
     - in window
   * - capture, slow
     - 5
     - test_clk 1.199/1.199; scan_clk0_core 3.647/3.822; scan_clk0_host 2.730/2.761; scan_clk0_ref 3.629/3.879; scan_clk1_core 3.775/3.889; scan_clk1_ref 3.235/3.375; scan_clk2_core 3.689/3.919; scan_clk2_host 2.806/2.838; scan_clk2_ref 3.817/4.029; scan_clk3_core 3.809/3.966
     - 0.184
     - 0.729 to 0.840
     - in window
   * - capture, typ
     - 0
     - test_clk 0.765/0.765; scan_clk0_core 2.336/2.446; scan_clk0_host 1.736/1.758; scan_clk0_ref 2.319/2.478; scan_clk1_core 2.414/2.479; scan_clk1_ref 2.056/2.141; scan_clk2_core 2.361/2.517; scan_clk2_host 1.783/1.808; scan_clk2_ref 2.449/2.590; scan_clk3_core 2.428/2.530
     - 0.150
     - 0.474 to 0.538
     - in window
   * - capture, fast
     - 0
     - test_clk 0.515/0.515; scan_clk0_core 1.588/1.663; scan_clk0_host 1.179/1.190; scan_clk0_ref 1.582/1.691; scan_clk1_core 1.644/1.688; scan_clk1_ref 1.395/1.452; scan_clk2_core 1.603/1.712; scan_clk2_host 1.206/1.228; scan_clk2_ref 1.675/1.777; scan_clk3_core 1.645/1.722
     - 0.127
     - 0.328 to 0.370
     - in window

Not done in this run: no stage before the ECO was rebuilt (their inputs were unchanged from signoff-4, which built
them from an empty folder).

Pending list
------------

The rows of ``signoff/pending`` after this run, each with its key and reason::

  lupine:mutants  25 of 30 over all modules caught (26 needed), 18 of 20 in control logic (14 needed) on the RTL of commits 7710b89 (signoff-3) and efa4107; this pass added a capture-mode phase to test=resets (TEST_MODE and the test clock at the pins) and a timed write behind a soft reset to test=softreset (the 24-cycle hold); survivors over all modules: 4 (a BIST read enable in a write cycle, a write-through that the next read overwrites before any compare), 13 (a synchronizer stage without reset: its input is the other side's Gray pointer, which the same reset clears, so the stage is cleared on the first clock edge in reset; only the capture-mode reset pulse with the test clock stopped keeps it, until the first pulse, on which the writer is still idle), 17 (the hold-buffer clock gate's scan enable, which acts only with SCAN_EN high, where RTL and netlist differ by the scan chains), 24 (an unreachable record state value), 29 (a BIST fail flag that toggles but is sampled a fixed count after its clear); in control logic: 94 (as 4) and 101 (the BIST memory enable in the collar switch cycles writes zero to address 0); the assertions that state these rules (a_no_write_through, a_fail_sticky, a_check_after_read) fail on such copies in the RTL bench, but the mutants check runs without assertions; a later review of every survivor found no test that stays at the pins: 29 shows only on a miscompare, which needs a fault inside a memory model, and the bench does not reach inside the design

  lupine:routing:top_layer  tool: the check counts the chip's ports, which lie on the bond pads (the kit's Metal2 to TopMetal2 stacks, TopMetal2 on top), as 81 signal nets above Metal5; no signal wire or via is above Metal5, which the own check scripts/checks/signal_layers.py (make check-signal-layers) stands in for

  clock_report  on signoff-5's layout (commit f4821b6) with the sign-off's extracted parasitics, the same tree as signoff-4: the 18 RMII transmit registers at 1.351 to 1.454 ns at slow (window 1.47 to 1.67 ns) and 0.583 to 0.611 ns at fast (at least 0.62 ns), where the pin timing of the RMII outputs passes with hold +0.005 ns at fast; port 2's three receive pad registers 0.606 ns ahead of ref_clk's mean (0.600 allowed); clock-pin slew up to 0.184 ns at slow at the clock buffer of a hold-buffer slot gate of port 4, five pins over 0.150 ns at slow in each mode and none at typical or fast; macro leads (0.729 to 0.840 ns) and REF_CLK and HOST_CLK insertion (2.73 and 2.14 ns at most) are within their windows, and the sign-off's clock-slew check at typical passes; attempts: the stock tree (signoff-2), the tree with edge bands (signoff-3), and the rebuilt tree of cts-2 (signoff-4 and signoff-5), which met all of these on estimated parasitics; what limits it: the tree is built on estimated parasitics, on which every branch meets its window, and the extraction puts the transmit branch 0.02 to 0.12 ns short at slow and five clock nets 4 to 34 ps over at slow; the next tree run needs the transmit branch's delay set from extracted figures

  check_tests  the IR-drop fault that takes out VDD's TopMetal2 straps reads 1.20% on signoff-5's routed grid (1.25% on signoff-3), under the 2% limit, so that planted case does not fail; it stays in, next to the case that also narrows the TopMetal1 straps to an eighth (2.58% on signoff-5, fails as it must) and the case that takes out both top metals, on which the check stops


Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items passed
     - Failed items (first two)
   * - lock
     - pass
     - 2 of 2
     - --
   * - design
     - pass
     - 14 of 14
     - --
   * - bench
     - pass
     - 17 of 17
     - --
   * - coverage
     - pass
     - 3 of 3
     - --
   * - mutants
     - OPEN
     - 1 of 2
     - all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/lupine5/signoff/lupine/mutants/mutants.csv
   * - gatesim
     - pass
     - 24 of 24
     - --
   * - size
     - pass
     - 2 of 2
     - --
   * - equiv
     - pass
     - 6 of 6
     - --
   * - rtl
     - pass
     - 6 of 6
     - --
   * - structure
     - pass
     - 7 of 7
     - --
   * - crossings
     - pass
     - 11 of 11
     - --
   * - frozen
     - n/a
     - 0 of 0
     - nothing to judge
   * - placement
     - pass
     - 3 of 3
     - --
   * - macros
     - pass
     - 7 of 7
     - --
   * - grid
     - pass
     - 11 of 11
     - --
   * - routing
     - OPEN
     - 4 of 5
     - top_layer: 81 nets above Metal5: BIST_DONE on TopMetal2 at 2216.000 105.000 um, BIST_FAIL on TopMetal2 at 2296.000 105.000 um, BIST_START on TopMetal2 at 2136.000 105.000 
   * - antenna
     - pass
     - 1 of 1
     - --
   * - power
     - pass
     - 5 of 5
     - --
   * - ir
     - pass
     - 2 of 2
     - --
   * - drc
     - pass
     - 3 of 3
     - --
   * - lvs
     - pass
     - 20 of 20
     - --
   * - corners
     - pass
     - 15 of 15
     - --
   * - parasitics
     - pass
     - 3 of 3
     - --
   * - slack
     - pass
     - 57 of 57
     - --
   * - clocks
     - pass
     - 60 of 60
     - --
   * - electrical
     - pass
     - 28 of 28
     - --
   * - sdc
     - pass
     - 34 of 34
     - --
   * - constrained
     - pass
     - 26 of 26
     - --
   * - exceptions
     - pass
     - 3 of 3
     - --
   * - rebuilt
     - n/a
     - 0 of 0
     - nothing to judge
   * - levels
     - n/a
     - 0 of 0
     - nothing to judge
   * - goals
     - pass
     - 2 of 2
     - --
   * - faults
     - pass
     - 2 of 2
     - --
   * - record
     - n/a
     - 0 of 0
     - nothing to judge

Worst setup and hold path of each mode and corner
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check/mode/corner
     - Verdict
     - Worst slack and path
   * - recovery/func/slow_1p08V_125C
     - pass
     - 0.57691 ns (at least 0), u_core/u_clk_rst/port_release[4]$_DFF_PN0_/Q to u_core/g_port[4].u_sample_writer/stored_segments[1]$_DFF_PN0_/RESET_B
   * - output_setup/func/slow_1p08V_125C
     - pass
     - 0.18492 ns (at least 0), u_core/g_port[3].u_rmii_tx/txd[1]$_DFF_PN0_/Q to RMII3_TXD[1]
   * - setup/func/slow_1p08V_125C
     - pass
     - 0.068627 ns (at least 0), u_core/u_host_in/cfg_port[0]$_DFFE_PN0P_/Q to u_core/u_host_in/gc_refused[0]$_DFF_PN0_/D
   * - removal/func/slow_1p08V_125C
     - pass
     - 0.55187 ns (at least 0), u_core/u_clk_rst/g_port[0].u_ref_rst_sync/stage2$_DFF_PN0_/Q to u_core/g_port[0].u_rx_fifo/storage[75]$_DFFE_PN0P_/RESET_B
   * - hold/func/slow_1p08V_125C
     - pass
     - 0.17478 ns (at least 0), u_core/g_port[5].u_sample_buf/addr_q[0]$_DFF_PN0_/Q to u_core/g_port[5].u_sample_buf/u_macro/A_BIST_ADDR[0]
   * - output_hold/func/slow_1p08V_125C
     - pass
     - 3.3061 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/func/slow_1p08V_125C
     - pass
     - 3.19 ns (at least 0), u_core/u_frame_encoder/g_context[5].segments_q[1]$_DFFE_PN0P_/CLK
   * - recovery/func/typ_1p20V_25C
     - pass
     - 3.5908 ns (at least 0), u_core/u_clk_rst/port_release[4]$_DFF_PN0_/Q to u_core/g_port[4].u_sample_writer/stored_segments[1]$_DFF_PN0_/RESET_B
   * - output_setup/func/typ_1p20V_25C
     - pass
     - 2.575 ns (at least 0), u_core/g_port[3].u_rmii_tx/txd[1]$_DFF_PN0_/Q to RMII3_TXD[1]
   * - setup/func/typ_1p20V_25C
     - pass
     - 3.0952 ns (at least 0), u_core/u_host_in/cfg_port[0]$_DFFE_PN0P_/Q to u_core/u_host_in/gc_refused[0]$_DFF_PN0_/D
   * - removal/func/typ_1p20V_25C
     - pass
     - 0.29849 ns (at least 0), u_core/u_clk_rst/g_port[0].u_ref_rst_sync/stage2$_DFF_PN0_/Q to u_core/g_port[0].u_rx_fifo/storage[75]$_DFFE_PN0P_/RESET_B
   * - hold/func/typ_1p20V_25C
     - pass
     - 0.10953 ns (at least 0), u_core/g_port[5].u_sample_buf/addr_q[0]$_DFF_PN0_/Q to u_core/g_port[5].u_sample_buf/u_macro/A_BIST_ADDR[0]
   * - output_hold/func/typ_1p20V_25C
     - pass
     - 1.0593 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/func/typ_1p20V_25C
     - pass
     - 3.5427 ns (at least 0), u_core/u_frame_encoder/g_context[5].segments_q[1]$_DFFE_PN0P_/CLK
   * - recovery/func/fast_1p32V_m40C
     - pass
     - 5.3208 ns (at least 0), u_core/u_clk_rst/port_release[4]$_DFF_PN0_/Q to u_core/g_port[4].u_sample_writer/stored_segments[1]$_DFF_PN0_/RESET_B
   * - output_setup/func/fast_1p32V_m40C
     - pass
     - 3.7473 ns (at least 0), u_core/g_port[3].u_rmii_tx/txd[1]$_DFF_PN0_/Q to RMII3_TXD[1]
   * - setup/func/fast_1p32V_m40C
     - pass
     - 3.7798 ns (at least 0), u_core/g_port[4].u_hold_buffer/slot_word0[14]$_DFF_PN0_/Q to scan_1_64_lockup/D
   * - removal/func/fast_1p32V_m40C
     - pass
     - 0.17113 ns (at least 0), u_core/u_clk_rst/g_port[0].u_ref_rst_sync/stage2$_DFF_PN0_/Q to u_core/g_port[0].u_rx_fifo/storage[75]$_DFFE_PN0P_/RESET_B
   * - hold/func/fast_1p32V_m40C
     - pass
     - 0.058239 ns (at least 0), u_core/g_port[1].u_seg_decoder/frame_segments[1]$_DFFE_PN0P_/Q to u_core/g_port[1].u_sample_buf/u_macro/A_DIN[9]
   * - output_hold/func/fast_1p32V_m40C
     - pass
     - 0.004622 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/func/fast_1p32V_m40C
     - pass
     - 3.7748 ns (at least 0), u_core/g_port[5].u_sample_buf/expect_q[27]$_DFF_PN0_/CLK
   * - recovery/shift/slow_1p08V_125C
     - pass
     - 0.49212 ns (at least 0), RST_N to u_core/g_port[0].u_tx_fifo/storage[17]$_DFFE_PN0P_/RESET_B
   * - setup/shift/slow_1p08V_125C
     - pass
     - 1.3961 ns (at least 0), RST_N to u_core/u_frame_encoder/g_context[5].word_q[8]$_DFFE_PN0P_/D
   * - output_setup/shift/slow_1p08V_125C
     - pass
     - 21.587 ns (at least 0), u_core/g_port[5].u_gc_buf/rdata[25]$_DFF_PN0_/Q to HOST_OUT_DATA[5]
   * - hold/shift/slow_1p08V_125C
     - pass
     - 0.14072 ns (at least 0), HOST_IN_DATA[12] to u_core/u_cfg_regs/counter[825]$_DFFE_PN0P_/SCD
   * - output_hold/shift/slow_1p08V_125C
     - pass
     - 4.5994 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/shift/slow_1p08V_125C
     - pass
     - 4.076 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
   * - recovery/shift/typ_1p20V_25C
     - pass
     - 4.4397 ns (at least 0), RST_N to u_core/g_port[0].u_tx_fifo/storage[21]$_DFFE_PN0P_/RESET_B
   * - setup/shift/typ_1p20V_25C
     - pass
     - 3.3755 ns (at least 0), u_core/g_port[5].u_rmii_rx/rxd_pad[0]$_DFF_PN0_/Q to scan_1_427_lockup/D
   * - output_setup/shift/typ_1p20V_25C
     - pass
     - 25.186 ns (at least 0), u_core/g_port[5].u_gc_buf/rdata[25]$_DFF_PN0_/Q to HOST_OUT_DATA[5]
   * - hold/shift/typ_1p20V_25C
     - pass
     - 0.09471 ns (at least 0), u_core/g_port[5].u_rx_fifo/rd_gray[0]$_DFFE_PN0P_/Q to u_core/g_port[5].u_rx_fifo/u_rd_gray_sync/stage1[0]$_DFF_PN0_/D
   * - output_hold/shift/typ_1p20V_25C
     - pass
     - 2.6092 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/shift/typ_1p20V_25C
     - pass
     - 4.4219 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
   * - recovery/shift/fast_1p32V_m40C
     - pass
     - 6.6914 ns (at least 0), RST_N to u_core/g_port[0].u_tx_fifo/storage[46]$_DFFE_PN0P_/RESET_B
   * - setup/shift/fast_1p32V_m40C
     - pass
     - 3.5422 ns (at least 0), u_core/g_port[5].u_rmii_rx/rxd_pad[0]$_DFF_PN0_/Q to scan_1_427_lockup/D
   * - output_setup/shift/fast_1p32V_m40C
     - pass
     - 27.048 ns (at least 0), u_core/g_port[5].u_gc_buf/rdata[25]$_DFF_PN0_/Q to HOST_OUT_DATA[5]
   * - hold/shift/fast_1p32V_m40C
     - pass
     - 0.024393 ns (at least 0), u_core/u_host_in/u_fifo/storage[191]$_DFFE_PN0P_/Q to u_core/u_host_in/header_type[3]$_DFFE_PN0P_/D
   * - output_hold/shift/fast_1p32V_m40C
     - pass
     - 1.711 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/shift/fast_1p32V_m40C
     - pass
     - 4.635 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
   * - recovery/capture/slow_1p08V_125C
     - pass
     - 0.49212 ns (at least 0), RST_N to u_core/g_port[0].u_tx_fifo/storage[17]$_DFFE_PN0P_/RESET_B
   * - setup/capture/slow_1p08V_125C
     - pass
     - 1.3961 ns (at least 0), RST_N to u_core/u_frame_encoder/g_context[5].word_q[8]$_DFFE_PN0P_/D
   * - output_setup/capture/slow_1p08V_125C
     - pass
     - 23.487 ns (at least 0), u_core/u_mbist/bist_done$_DFFE_PN0P_/Q to BIST_DONE
   * - hold/capture/slow_1p08V_125C
     - pass
     - 0.16932 ns (at least 0), u_core/g_port[5].u_rx_fifo/rd_gray[0]$_DFFE_PN0P_/Q to u_core/g_port[5].u_rx_fifo/u_rd_gray_sync/stage1[0]$_DFF_PN0_/D
   * - output_hold/capture/slow_1p08V_125C
     - pass
     - 4.5993 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/capture/slow_1p08V_125C
     - pass
     - 4.076 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
   * - recovery/capture/typ_1p20V_25C
     - pass
     - 4.4397 ns (at least 0), RST_N to u_core/g_port[0].u_tx_fifo/storage[21]$_DFFE_PN0P_/RESET_B
   * - setup/capture/typ_1p20V_25C
     - pass
     - 3.3755 ns (at least 0), u_core/g_port[5].u_rmii_rx/rxd_pad[0]$_DFF_PN0_/Q to scan_1_427_lockup/D
   * - output_setup/capture/typ_1p20V_25C
     - pass
     - 26.337 ns (at least 0), u_core/u_mbist/bist_done$_DFFE_PN0P_/Q to BIST_DONE
   * - hold/capture/typ_1p20V_25C
     - pass
     - 0.094741 ns (at least 0), u_core/g_port[5].u_rx_fifo/rd_gray[0]$_DFFE_PN0P_/Q to u_core/g_port[5].u_rx_fifo/u_rd_gray_sync/stage1[0]$_DFF_PN0_/D
   * - output_hold/capture/typ_1p20V_25C
     - pass
     - 2.6092 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/capture/typ_1p20V_25C
     - pass
     - 4.4219 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
   * - recovery/capture/fast_1p32V_m40C
     - pass
     - 6.6914 ns (at least 0), RST_N to u_core/g_port[0].u_tx_fifo/storage[46]$_DFFE_PN0P_/RESET_B
   * - setup/capture/fast_1p32V_m40C
     - pass
     - 3.5421 ns (at least 0), u_core/g_port[5].u_rmii_rx/rxd_pad[0]$_DFF_PN0_/Q to scan_1_427_lockup/D
   * - output_setup/capture/fast_1p32V_m40C
     - pass
     - 27.777 ns (at least 0), u_core/u_mbist/bist_done$_DFFE_PN0P_/Q to BIST_DONE
   * - hold/capture/fast_1p32V_m40C
     - pass
     - 0.024368 ns (at least 0), u_core/u_host_in/u_fifo/storage[191]$_DFFE_PN0P_/Q to u_core/u_host_in/header_type[3]$_DFFE_PN0P_/D
   * - output_hold/capture/fast_1p32V_m40C
     - pass
     - 1.711 ns (at least 0), u_core/g_port[5].u_rmii_tx/tx_en$_DFF_PN0_/Q to RMII5_TX_EN
   * - pulse_width/capture/fast_1p32V_m40C
     - pass
     - 4.635 ns (at least 0), u_core/u_clk_rst/phase[1]$_DFF_PN0_/CLK
