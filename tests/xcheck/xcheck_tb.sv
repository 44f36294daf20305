// Four-state reset check: no control output of the chip is unknown after reset, and BIST ends on time.
`timescale 1ns/1ps
module xcheck_tb;

  logic        core_clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        bist_start = 1'b0;
  logic [1:0]  rxd [6];
  logic [5:0]  crs_dv = '0;
  wire  [1:0]  txd [6];
  wire  [5:0]  tx_en;
  wire  [15:0] host_out_data;
  wire         host_out_valid;
  wire         host_in_ready;
  wire         bist_done;
  wire         bist_fail;
  int          errors = 0;
  int          cycles;
  string       bist_error = "";

  localparam int BIST_CYCLES = 5_138;  // first CORE_CLK edge that samples BIST_START to the edge raising BIST_DONE

  always #4.1665 core_clk = ~core_clk;
  always #10.0 ref_clk = ~ref_clk;
  always #10.3 host_clk = ~host_clk;

  initial begin
    for (int p = 0; p < 6; p++)
      rxd[p] = 2'b00;
  end

  lupine_chip dut (
    .REF_CLK        (ref_clk),
    .HOST_CLK       (host_clk),
    .CORE_CLK       (core_clk),
    .RST_N          (rst_n),
    .TEST_MODE      (1'b0),
    .SCAN_EN        (1'b0),
    .BIST_START     (bist_start),
    .BIST_DONE      (bist_done),
    .BIST_FAIL      (bist_fail),
    .RMII0_RXD      (rxd[0]),
    .RMII0_CRS_DV   (crs_dv[0]),
    .RMII0_TXD      (txd[0]),
    .RMII0_TX_EN    (tx_en[0]),
    .RMII1_RXD      (rxd[1]),
    .RMII1_CRS_DV   (crs_dv[1]),
    .RMII1_TXD      (txd[1]),
    .RMII1_TX_EN    (tx_en[1]),
    .RMII2_RXD      (rxd[2]),
    .RMII2_CRS_DV   (crs_dv[2]),
    .RMII2_TXD      (txd[2]),
    .RMII2_TX_EN    (tx_en[2]),
    .RMII3_RXD      (rxd[3]),
    .RMII3_CRS_DV   (crs_dv[3]),
    .RMII3_TXD      (txd[3]),
    .RMII3_TX_EN    (tx_en[3]),
    .RMII4_RXD      (rxd[4]),
    .RMII4_CRS_DV   (crs_dv[4]),
    .RMII4_TXD      (txd[4]),
    .RMII4_TX_EN    (tx_en[4]),
    .RMII5_RXD      (rxd[5]),
    .RMII5_CRS_DV   (crs_dv[5]),
    .RMII5_TXD      (txd[5]),
    .RMII5_TX_EN    (tx_en[5]),
    .HOST_IN_DATA   (16'h0000),
    .HOST_IN_VALID  (1'b0),
    .HOST_IN_READY  (host_in_ready),
    .HOST_OUT_DATA  (host_out_data),
    .HOST_OUT_VALID (host_out_valid),
    .HOST_OUT_READY (1'b1)
  );

  // control outputs sampled on each clock after reset has acted
  task automatic check(input string name, input logic value);
    if ((^value) === 1'bx) begin
      if (errors < 20)
        $display("XCHECK unknown %s at %0t ns", name, $time);
      errors++;
    end
  endtask

  // RST_N falls after time 0 so that the asynchronous clears see an edge
  initial begin
    #1.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #400.0;
    repeat (200) begin
      @(posedge host_clk);
      check("HOST_IN_READY", host_in_ready);
      check("HOST_OUT_VALID", host_out_valid);
      check("BIST_DONE", bist_done);
      check("BIST_FAIL", bist_fail);
      for (int p = 0; p < 6; p++)
        check($sformatf("RMII%0d_TX_EN", p), tx_en[p]);
    end

    // BIST FROM A START PULSE
    // Outputs are sampled on falling edges, half a cycle after the rising
    // edge that sets them. The next rising edge samples BIST_START first.
    @(negedge core_clk);
    bist_start = 1'b1;
    cycles = -1;
    while (bist_done !== 1'b1 && cycles < 2 * BIST_CYCLES) begin
      @(negedge core_clk);
      cycles++;
      if (cycles == 12)
        bist_start = 1'b0;
      check("BIST_DONE", bist_done);
      check("BIST_FAIL", bist_fail);
    end
    if (bist_done !== 1'b1)
      bist_error = $sformatf("BIST_DONE still %b %0d core cycles after the first edge that sampled BIST_START", bist_done, cycles);
    else if (cycles != BIST_CYCLES)
      bist_error = $sformatf("BIST_DONE rose %0d core cycles after the first edge that sampled BIST_START, not %0d", cycles, BIST_CYCLES);
    else if (bist_fail !== 1'b0)
      bist_error = $sformatf("BIST_FAIL %b at BIST_DONE", bist_fail);
    else
      $display("XCHECK BIST_DONE %0d core cycles after the first edge that sampled BIST_START", cycles);

    if (errors > 0)
      $display("XCHECK FAIL %0d unknown samples", errors);
    if (bist_error != "")
      $display("XCHECK FAIL %s", bist_error);
    if (errors == 0 && bist_error == "")
      $display("XCHECK PASS");
    $finish;
  end

endmodule
