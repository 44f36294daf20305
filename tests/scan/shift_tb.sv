// Scan shift through every flop and lockup latch of the 16 chains of the chip netlist.
`timescale 1ns/1ps

module shift_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam real TEST_PERIOD = 10.0;   // 100 MHz test clock, one quarter of the shift period

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] host_in_data = '0;
  wire  [15:0] host_out_data;

  lupine_chip dut (
    .REF_CLK        (1'b0),
    .HOST_CLK       (1'b0),
    .CORE_CLK       (core_clk),
    .RST_N          (rst_n),
    .TEST_MODE      (1'b1),
    .SCAN_EN        (1'b1),
    .BIST_START     (1'b0),
    .BIST_DONE      (),
    .BIST_FAIL      (),
    .RMII0_RXD      (2'b00),
    .RMII0_CRS_DV   (1'b0),
    .RMII0_TXD      (),
    .RMII0_TX_EN    (),
    .RMII1_RXD      (2'b00),
    .RMII1_CRS_DV   (1'b0),
    .RMII1_TXD      (),
    .RMII1_TX_EN    (),
    .RMII2_RXD      (2'b00),
    .RMII2_CRS_DV   (1'b0),
    .RMII2_TXD      (),
    .RMII2_TX_EN    (),
    .RMII3_RXD      (2'b00),
    .RMII3_CRS_DV   (1'b0),
    .RMII3_TXD      (),
    .RMII3_TX_EN    (),
    .RMII4_RXD      (2'b00),
    .RMII4_CRS_DV   (1'b0),
    .RMII4_TXD      (),
    .RMII4_TX_EN    (),
    .RMII5_RXD      (2'b00),
    .RMII5_CRS_DV   (1'b0),
    .RMII5_TXD      (),
    .RMII5_TX_EN    (),
    .HOST_IN_DATA   (host_in_data),
    .HOST_IN_VALID  (1'b0),
    .HOST_IN_READY  (),
    .HOST_OUT_DATA  (host_out_data),
    .HOST_OUT_VALID (),
    .HOST_OUT_READY (1'b0)
  );

  // Chain order from the final database: FLOPS, LATCHES, the parity steps and
  // a probe on every flop's Q and every latch's Q and GATE_N.
  `include "chains.svh"

  always #(TEST_PERIOD / 2) core_clk = !core_clk;

  // PATTERNS
  // Each chain gets its own xorshift sequence, so a crossed chain shows up as
  // well as a broken one.
  logic [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // MODEL
  logic model [CHAINS][LONGEST];
  bit   seen_zero [CHAINS][LONGEST];
  bit   seen_one [CHAINS][LONGEST];
  int   latch_holds [LATCHES];
  logic latch_before [LATCHES];

  int flop_errors [CHAINS];
  int latch_errors [CHAINS];
  int out_errors [CHAINS];
  int reported;
  int cycles;

  task automatic complain(string message);
    if (reported < 12) begin
      $display("  %s", message);
    end
    reported++;
  endtask

  // Every flop against the model, and every open latch against the flop ahead
  // of it.
  task automatic check_state(string when);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < FLOPS[chain]; position++) begin
        if (flop_q[chain][position] !== model[chain][position]) begin
          complain($sformatf("%s: chain %0d flop %0d holds %b, expected %b", when, chain, position,
            flop_q[chain][position], model[chain][position]));
          flop_errors[chain]++;
        end
        seen_zero[chain][position] |= flop_q[chain][position] === 1'b0;
        seen_one[chain][position] |= flop_q[chain][position] === 1'b1;
      end
    end
    for (int latch = 0; latch < LATCHES; latch++) begin
      expected = model[LATCH_CHAIN[latch]][LATCH_AFTER[latch]] ^ LATCH_STEP[latch];
      if (latch_gate_n[latch] !== 1'b0 || latch_q[latch] !== expected) begin
        complain($sformatf("%s: latch %0d of chain %0d (GATE_N %b) holds %b, expected %b", when, latch,
          LATCH_CHAIN[latch], latch_gate_n[latch], latch_q[latch], expected));
        latch_errors[LATCH_CHAIN[latch]]++;
      end
    end
  endtask

  // LOCKUP LATCHES
  // In the middle of a group's pulse its latches are closed and must still
  // hold what the flop ahead of them held before the edge. The check counts
  // only where that flop has changed, so a latch that is open during the
  // pulse is caught.
  always @(negedge core_clk) begin
    for (int latch = 0; latch < LATCHES; latch++) begin
      latch_before[latch] = flop_q[LATCH_CHAIN[latch]][LATCH_AFTER[latch]];
    end
  end

  always @(posedge core_clk) begin
    logic now;
    #(TEST_PERIOD / 4);
    for (int latch = 0; latch < LATCHES; latch++) begin
      now = flop_q[LATCH_CHAIN[latch]][LATCH_AFTER[latch]];
      if (rst_n && latch_gate_n[latch] === 1'b1 && now !== latch_before[latch]) begin
        if (latch_q[latch] !== (latch_before[latch] ^ LATCH_STEP[latch])) begin
          complain($sformatf("cycle %0d: latch %0d of chain %0d passed a new value while closed", cycles, latch,
            LATCH_CHAIN[latch]));
          latch_errors[LATCH_CHAIN[latch]]++;
        end else begin
          latch_holds[latch]++;
        end
      end
    end
  end

  // SHIFT CYCLE
  // Inputs change on a falling edge and everything is read four test clocks
  // later, so every group has taken exactly one shift pulse in between.
  task automatic shift_cycle();
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      host_in_data[chain] = next_bit(chain);
    end
    repeat (GROUPS) @(negedge core_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = FLOPS[chain] - 1; position > 0; position--) begin
        model[chain][position] = model[chain][position - 1] ^ FLOP_STEP[chain][position];
      end
      model[chain][0] = host_in_data[chain] ^ FLOP_STEP[chain][0];
      expected = model[chain][FLOPS[chain] - 1] ^ OUT_STEP[chain];
      if (host_out_data[chain] !== expected) begin
        complain($sformatf("cycle %0d: HOST_OUT_DATA[%0d] %b, expected %b", cycles, chain,
          host_out_data[chain], expected));
        out_errors[chain]++;
      end
    end
    cycles++;
    check_state($sformatf("cycle %0d", cycles));
  endtask

  int flops;
  int errors;
  int unseen;
  int idle_latches;

  initial begin
    cycles = 0;
    reported = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      flop_errors[chain] = 0;
      latch_errors[chain] = 0;
      out_errors[chain] = 0;
      for (int position = 0; position < LONGEST; position++) begin
        model[chain][position] = 1'b0;
        seen_zero[chain][position] = 1'b0;
        seen_one[chain][position] = 1'b0;
      end
    end
    for (int latch = 0; latch < LATCHES; latch++) begin
      latch_holds[latch] = 0;
    end

    // RESET
    // Every flop starts at 0, and every latch, open while the clock is low,
    // follows the flop ahead of it.
    #(10 * TEST_PERIOD);
    rst_n = 1'b1;
    #(4 * TEST_PERIOD);
    @(negedge core_clk);
    check_state("after reset");

    // LOAD AND UNLOAD
    // The first pass fills every chain with its pattern, the second shifts it
    // out at HOST_OUT_DATA while the next pattern comes in.
    repeat (2 * LONGEST) shift_cycle();

    // VERDICT
    flops = 0;
    errors = 0;
    unseen = 0;
    idle_latches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < FLOPS[chain]; position++) begin
        unseen += !(seen_zero[chain][position] && seen_one[chain][position]);
      end
      $display("chain %2d group %0d: %4d flops, %0d lockup latches, %0d wrong flop states, %0d wrong latch states, %0d wrong outputs",
        chain, chain / (CHAINS / GROUPS), FLOPS[chain], CHAIN_LATCHES[chain], flop_errors[chain],
        latch_errors[chain], out_errors[chain]);
      flops += FLOPS[chain];
      errors += flop_errors[chain] + latch_errors[chain] + out_errors[chain];
    end
    for (int latch = 0; latch < LATCHES; latch++) begin
      if (latch_holds[latch] == 0) begin
        $display("  latch %0d of chain %0d was never seen holding", latch, LATCH_CHAIN[latch]);
        idle_latches++;
      end
    end
    if (unseen > 0) begin
      $display("  %0d flops were not seen at both 0 and 1", unseen);
    end
    if (errors == 0 && unseen == 0 && idle_latches == 0) begin
      $display("SHIFT PASS %0d chains, %0d flops, %0d lockup latches, %0d cycles", CHAINS, flops, LATCHES, cycles);
    end else begin
      $display("SHIFT FAIL %0d wrong states or outputs, %0d flops not toggled, %0d latches never holding in %0d shift cycles",
        errors, unseen, idle_latches, cycles);
    end
    $finish;
  end

endmodule
