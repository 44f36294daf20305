// Memory BIST of all twelve macros from the test pins of the chip netlist, in functional mode.
`timescale 1ns/1ps

module bist_tb;

  localparam real CORE_PERIOD = 8.333;   // 120 MHz
  localparam real PORT_PERIOD = 20.0;    // REF_CLK and HOST_CLK, 50 MHz
  localparam int  RUN_CYCLES = 5138;     // first CORE_CLK edge that samples BIST_START to the edge raising BIST_DONE
  localparam int  GIVE_UP = 8000;

  localparam int WORDS = 512;
  localparam int WRITES = 5;             // March C- per word: w0, w1, w0, w1, w0
  localparam int READS = 5;              // r0, r1, r0, r1, r0
  localparam int READY_CYCLES = 20;      // core cycles for HOST_IN_READY to follow BIST

  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  wire  bist_done;
  wire  bist_fail;
  wire  host_in_ready;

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
    .HOST_IN_DATA   (16'h0000),
    .HOST_IN_VALID  (1'b0),
    .HOST_IN_READY  (host_in_ready),
    .HOST_OUT_DATA  (),
    .HOST_OUT_VALID (),
    .HOST_OUT_READY (1'b1)
  );

  // Macro names, a probe on each macro's BIST port and macro_word() to read
  // its array, generated from the netlist.
  `include "macros.svh"

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(PORT_PERIOD / 2) ref_clk = !ref_clk;
  initial #3.1 forever #(PORT_PERIOD / 2) host_clk = !host_clk;

  // BIST PORT ACCESSES
  // Every macro must see each word written and read as often as March C-
  // asks, through its own BIST port.
  int writes [MACROS][WORDS];
  int reads [MACROS][WORDS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_count
    always @(posedge macro_clk[macro]) begin
      if (macro_enable[macro] === 1'b1 && macro_select[macro] === 1'b1) begin
        if (macro_write[macro] === 1'b1) begin
          writes[macro][macro_address[macro]]++;
        end else if (macro_read[macro] === 1'b1) begin
          reads[macro][macro_address[macro]]++;
        end
      end
    end
  end

  int  cycles;
  bit  failed;
  bit  ready_seen;
  int  wrong_words;
  int  wrong_counts;
  int  operations;

  task automatic finish(string message);
    $display("%s", message);
    $finish;
  endtask

  initial begin
    failed = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int word = 0; word < WORDS; word++) begin
        writes[macro][word] = 0;
        reads[macro][word] = 0;
      end
    end

    // RESET
    #200;
    rst_n = 1'b1;
    #1000;
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      finish($sformatf("BIST FAIL BIST_DONE %b BIST_FAIL %b after RST_N, before BIST_START", bist_done, bist_fail));
    end
    if (host_in_ready !== 1'b1) begin
      finish($sformatf("BIST FAIL HOST_IN_READY %b before BIST_START", host_in_ready));
    end

    // START
    // BIST_START rises over 2 ns ahead of a CORE_CLK edge, the first to sample
    // it, and is held for 100 ns, longer than the two synchronizer cycles.
    #1.7;
    bist_start = 1'b1;
    fork
      begin
        #100;
        bist_start = 1'b0;
      end
    join_none

    // RUN
    // Outputs are judged at the falling edge, so cycles ends as the number of
    // the rising edge that raised BIST_DONE, counted from the sampling edge.
    // host_in is held in reset while BIST runs, so HOST_IN_READY stays low.
    @(posedge core_clk);
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < GIVE_UP) begin
      @(posedge core_clk);
      cycles++;
      @(negedge core_clk);
      if (bist_fail !== 1'b0) begin
        failed = 1;
      end
      if (cycles > READY_CYCLES && host_in_ready !== 1'b0) begin
        finish($sformatf("BIST FAIL HOST_IN_READY %b in core cycle %0d of BIST", host_in_ready, cycles));
      end
    end
    if (bist_done !== 1'b1) begin
      finish($sformatf("BIST FAIL BIST_DONE did not rise within %0d core cycles", GIVE_UP));
    end
    $display("BIST_DONE rose %0d core cycles after the first edge that sampled BIST_START, BIST_FAIL %b", cycles,
      bist_fail);
    if (failed || bist_fail !== 1'b0) begin
      finish("BIST FAIL BIST_FAIL was high");
    end
    if (cycles != RUN_CYCLES) begin
      finish($sformatf("BIST FAIL the run took %0d core cycles, not %0d", cycles, RUN_CYCLES));
    end

    // Both flags hold until the next start or reset, and host_in leaves reset.
    ready_seen = 0;
    repeat (100) begin
      @(posedge core_clk);
      ready_seen |= host_in_ready === 1'b1;
    end
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
      finish($sformatf("BIST FAIL BIST_DONE %b BIST_FAIL %b 100 cycles after the end", bist_done, bist_fail));
    end
    if (!ready_seen) begin
      finish("BIST FAIL HOST_IN_READY did not rise after BIST");
    end

    // MACROS
    // March C- leaves every word at 0.
    operations = 0;
    wrong_counts = 0;
    wrong_words = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (writes[macro][word] != WRITES || reads[macro][word] != READS) begin
          if (wrong_counts < 5) begin
            $display("  %s word %0d: %0d writes, %0d reads", MACRO_NAME[macro], word, writes[macro][word],
              reads[macro][word]);
          end
          wrong_counts++;
        end
        if (macro_word(macro, word) !== 32'h0) begin
          if (wrong_words < 5) begin
            $display("  %s word %0d holds %h after BIST", MACRO_NAME[macro], word, macro_word(macro, word));
          end
          wrong_words++;
        end
        operations += writes[macro][word] + reads[macro][word];
      end
    end
    if (wrong_counts > 0 || wrong_words > 0) begin
      finish($sformatf("BIST FAIL %0d words with wrong access counts, %0d not 0 after BIST", wrong_counts,
        wrong_words));
    end
    finish($sformatf("BIST PASS %0d macros, %0d operations each, %0d core cycles", MACROS, operations / MACROS,
      cycles));
  end

endmodule
