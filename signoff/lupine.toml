include = "signoff/lupine.limits.toml"
design = "design.json"
patience = 4   # the chip is large: every tool time-out is four times its default

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[timing]
max_delay_ns = 20.0

[[timing.macro_pin]]
name = ["u_pad_RMII*_TX*/pad", "u_pad_HOST_OUT_*/pad", "u_pad_HOST_IN_READY/pad", "u_pad_BIST_DONE/pad", "u_pad_BIST_FAIL/pad"]
reason = "the board's 5 pF is above the output pads' Liberty max_capacitance (2.1 pF at 16 mA, 2.6 pF at 30 mA) and within their delay tables, which reach 15 pF"

[[timing.offset]]
name = ["u_core/g_port*.u_rmii_tx/txd*", "u_core/g_port*.u_rmii_tx/tx_en*"]
reason = "the 18 RMII transmit registers hang on their own balanced REF_CLK branch, whose delay is chosen for the output window of 13.0 ns and -2.0 ns rather than to match the rest of the tree"

[[allow]]
what = "latch"
names = ["scan_*_lockup"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) where a scan chain passes from one clock tree to another; they are transparent on the low clock phase and matter only in shift"

[[inserted]]
hold = { SCAN_EN = 0 }
stage = "layout"
reason = "scan flops, lockup latches and the scan-out muxes at HOST_OUT_DATA are inserted in the layout, and SCAN_EN low gives the functional netlist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["RST_N"]
modes = ["func"]
reason = "RST_N asserts asynchronously and is released in each clock by a reset_sync"

[[crossing]]
scheme = "other"
from = ["RST_N"]
modes = ["shift", "capture"]
reason = "in the test modes every reset_sync and reset register is bypassed, so the tester drives RST_N straight to every register and changes it only while the test clock is stopped"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.port_release", "u_core.u_clk_rst.hostif_release"]
modes = ["func"]
reason = "port and host interface resets from the core clock assert at once and are released in the REF_CLK and HOST_CLK trees by a reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["BIST_START"]
reason = "an outside pin, taken by the two-flop synchronizer in mbist"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port*.u_rx_fifo.wr_gray", "u_core.g_port*.u_rx_fifo.rd_gray", "u_core.g_port*.u_tx_fifo.wr_gray", "u_core.g_port*.u_tx_fifo.rd_gray", "u_core.u_host_in.u_fifo.wr_gray", "u_core.u_host_in.u_fifo.rd_gray", "u_core.u_host_out.u_fifo.wr_gray", "u_core.u_host_out.u_fifo.rd_gray"]
reason = "Gray-coded cdc_fifo pointers, each taken by a sync_2ff in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_in.core_alive"]
reason = "a level that rises once after reset, taken by a sync_2ff in the host clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port*.u_rx_fifo.storage", "u_core.g_port*.u_tx_fifo.storage", "u_core.u_host_in.u_fifo.storage", "u_core.u_host_out.u_fifo.storage"]
reason = "cdc_fifo words, read only once the synchronized write pointer shows them written"

# GOALS
# Release 1.1 gates the data registers' clocks for the bench workload's power
# at the typical corner.
[[goal]]
figure = "power_mw"
max = 85.0

# POWER
# The sources are the centres of the supply terminal pins on the pad-to-grid
# straps over the five VDD and five VSS pads, as scripts/checks/supply_sources.tcl
# prints them from the placed database. make check-sources holds them to the
# final database.
[power]
workload = "test=workload"
sources.VDD = [
  ["TopMetal2", 300.75, 996.00],
  ["TopMetal2", 300.75, 1006.00],
  ["TopMetal2", 300.75, 1016.00],
  ["TopMetal2", 300.75, 2288.00],
  ["TopMetal2", 300.75, 2298.00],
  ["TopMetal2", 300.75, 2308.00],
  ["TopMetal2", 836.00, 300.75],
  ["TopMetal2", 846.00, 300.75],
  ["TopMetal2", 856.00, 300.75],
  ["TopMetal2", 994.00, 2359.25],
  ["TopMetal2", 1004.00, 2359.25],
  ["TopMetal2", 1014.00, 2359.25],
  ["TopMetal2", 2359.25, 516.00],
  ["TopMetal2", 2359.25, 526.00],
  ["TopMetal2", 2359.25, 536.00],
]
sources.VSS = [
  ["TopMetal1", 1485.00, 310.00],
  ["TopMetal1", 1495.00, 310.00],
  ["TopMetal1", 1505.00, 310.00],
  ["TopMetal1", 2042.50, 2350.00],
  ["TopMetal1", 2052.50, 2350.00],
  ["TopMetal1", 2062.50, 2350.00],
  ["TopMetal2", 310.00, 352.00],
  ["TopMetal2", 310.00, 362.00],
  ["TopMetal2", 310.00, 372.00],
  ["TopMetal2", 310.00, 1641.00],
  ["TopMetal2", 310.00, 1651.00],
  ["TopMetal2", 310.00, 1661.00],
  ["TopMetal2", 2350.00, 1334.00],
  ["TopMetal2", 2350.00, 1344.00],
  ["TopMetal2", 2350.00, 1354.00],
]

# FILES
[files]
synth = "build/flow/results/ihp-sg13g2/lupine/base/1_2_yosys.v"
odb = "build/flow/db/6_1_eco.odb"
gds = "build/flow/gds/lupine_chip.gds"

# OWN CHECKS AGAINST PLANTED FAULTS
# The four-state reset check and the internal latency check each fail on a
# copy with one deliberate bug.
[[fault]]
patch = "tests/faults/bist_done_unreset.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"

[[fault]]
patch = "tests/faults/latency_drain_delay.patch"
command = "scripts/latency.sh"
says = "over the 150 ns limit"

# Each data clock gate's hold assertions fail the bench on a planted enable
# narrower than the group's load condition.

[[fault]]
patch = "tests/faults/gate_cfg_regs.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_sram_512x32.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_cdc_fifo.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_frame_encoder.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_seg_decoder.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_host_in.patch"
fails = "bench"

# A BIST wait count without its reset fails the bench, where a reset in the
# first or last eight cycles of BIST shortens the next run, and the
# four-state check, where BIST never ends after power-up.

[[fault]]
name = "wait_count_unreset_bench"
patch = "tests/faults/wait_count_unreset.patch"
fails = "bench"

[[fault]]
name = "wait_count_unreset_xcheck"
patch = "tests/faults/wait_count_unreset.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"
