// 512x32 single-port memory with its read register and BIST collar.
module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,        // opens the data clock gates

  // functional port: rdata is valid two cycles after req
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // BIST collar, driven by mbist
  input  logic        bist_mode,      // 1 while BIST owns the macro
  input  logic        bist_busy,      // 1 from BIST start until the collar's last load
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_check,     // compare rdata with bist_expect in this cycle
  input  logic [31:0] bist_expect,
  input  logic        bist_clear,     // clear the fail flag
  output logic        bist_fail       // sticky
);

  logic        mode_q;
  logic        req_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic        check_q;
  logic [31:0] expect_q;
  logic        clear_q;
  logic        bist_enable;           // drives A_BIST_EN
  logic        bist_enable_prev;
  logic        port_open;             // functional port may access
  logic        bist_open;             // BIST port may access
  logic        macro_men;
  logic        macro_ren;
  logic        macro_bist_men;
  logic        macro_bist_ren;
  logic [31:0] macro_dout;
  logic        collar_load;
  logic        collar_clk;

  // BROADCAST REGISTERS
  // Gated on bist_busy, not bist_mode, because mbist drops the mode seven
  // cycles before the collar's last loads (mode back to 0, last compare).
  // Outside a run mbist holds the broadcast at the reset values.
  assign collar_load = bist_busy;

  data_clock_gate u_collar_gate (
    .clk     (clk),
    .enable  (collar_load),
    .scan_en (scan_en),
    .gclk    (collar_clk)
  );

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q   <= 1'b0;
      req_q    <= 1'b0;
      we_q     <= 1'b0;
      addr_q   <= '0;
      wdata_q  <= '0;
      check_q  <= 1'b0;
      expect_q <= '0;
      clear_q  <= 1'b0;
    end else begin
      mode_q   <= bist_mode;
      req_q    <= bist_req;
      we_q     <= bist_we;
      addr_q   <= bist_addr;
      wdata_q  <= bist_wdata;
      check_q  <= bist_check;
      expect_q <= bist_expect;
      clear_q  <= bist_clear;
    end
  end

  // PORT SWITCH-OVER
  // A_BIST_EN follows the mode one cycle late. Both enables stay low from the
  // cycle in which the mode changes until the cycle after A_BIST_EN has
  // followed, because the macro allows no access in the cycle before or after
  // an A_BIST_EN change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable      <= 1'b0;
      bist_enable_prev <= 1'b0;
    end else begin
      bist_enable      <= mode_q;
      bist_enable_prev <= bist_enable;
    end
  end

  assign port_open = !mode_q && !bist_enable && !bist_enable_prev;
  assign bist_open = mode_q && bist_enable && bist_enable_prev;

  assign macro_men      = req && port_open;
  assign macro_ren      = req && !we;
  assign macro_bist_men = req_q && bist_open;
  assign macro_bist_ren = req_q && !we_q;

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (we),
    .A_REN       (macro_ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (we_q),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (addr_q),
    .A_BIST_DIN  (wdata_q),
    .A_BIST_BM   ({32{1'b1}})
  );

  // READ REGISTER
  // Loaded every cycle straight from A_DOUT, which holds the last read, to
  // keep any gate out of the 6.5 ns clock-to-output path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rdata <= '0;
    else
      rdata <= macro_dout;
  end

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (clear_q)
      bist_fail <= 1'b0;
    else if (check_q && rdata != expect_q)
      bist_fail <= 1'b1;
  end

  // ENABLE RULE
  a_bist_enable_change : assert property (@(posedge clk)
    !rst_n || bist_enable == $past(bist_enable) ||
    (!macro_men && !macro_bist_men && !$past(macro_men) && !$past(macro_bist_men))
  );

  // ACCESS RULE
  // A request that comes while its port is switched off never reaches the
  // macro, so neither port may request outside its own window.
  a_bist_request_open : assert property (@(posedge clk) !rst_n || !req_q || bist_open);
  a_port_request_open : assert property (@(posedge clk) !rst_n || !req || port_open);

  // WRITE-THROUGH RULE
  // The read register takes A_DOUT in every cycle and relies on it holding the
  // last read. A read enable in a write cycle makes the write a write-through,
  // which drives the written word onto A_DOUT.
  a_no_write_through : assert property (@(posedge clk)
    !rst_n || !(macro_men && we && macro_ren) && !(macro_bist_men && we_q && macro_bist_ren)
  );

  // FAIL FLAG RULE
  // mbist samples the flag once, after the last compare of the run, so a
  // miscompare must stay recorded until the next clear.
  a_fail_sticky : assert property (@(posedge clk)
    !rst_n || !$past(rst_n) || $past(clear_q) || bist_fail == ($past(bist_fail) || $past(check_q && rdata != expect_q))
  );

  // HOLD CHECK
  // Release 1.0.1 loaded the collar in every cycle, so a closed gate must
  // find the broadcast equal to the registers.
  a_collar_hold : assert property (@(posedge clk)
    !rst_n || collar_load ||
    {bist_mode, bist_req, bist_we, bist_addr, bist_wdata, bist_check, bist_expect, bist_clear} ==
    {mode_q, req_q, we_q, addr_q, wdata_q, check_q, expect_q, clear_q}
  );

endmodule
