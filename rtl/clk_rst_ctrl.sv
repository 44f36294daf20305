// Clock and reset control: test clock muxes, group clock gates, phase counter and reset synchronizers.
module clk_rst_ctrl (
  input  logic       core_clk,        // CORE_CLK pad, also test_clk
  input  logic       ref_clk,
  input  logic       host_clk,
  input  logic       rst_n,           // RST_N pad
  input  logic       test_mode,

  output logic [3:0] core_gclk,       // group clocks of each tree
  output logic [3:0] ref_gclk,
  output logic [3:0] host_gclk,

  input  logic [5:0] soft_reset_hold,
  input  logic       bist_busy,

  output logic       core_rst_n,      // cfg_regs, mbist, encoder pipeline
  output logic [5:0] port_core_rst_n,
  output logic [5:0] port_ref_rst_n,
  output logic [5:0] port_in_reset,
  output logic       hostif_core_rst_n,
  output logic       hostif_host_rst_n
);

  logic       ref_root;
  logic       host_root;
  logic [1:0] phase;
  logic [3:0] group_enable;
  logic [5:0] port_release;
  logic       hostif_release;

  // TEST CLOCK MUXES
  clock_mux u_ref_clk_mux (
    .clk0    (ref_clk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (ref_root)
  );

  clock_mux u_host_clk_mux (
    .clk0    (host_clk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (host_root)
  );

  // PHASE COUNTER
  // Runs on the ungated pad clock and is left out of the scan chains, so the
  // four groups take their capture and shift pulses in a fixed order.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // GROUP CLOCK GATES
  for (genvar k = 0; k < 4; k++) begin : g_group
    assign group_enable[k] = !test_mode || phase == k;

    clock_gate u_core_gate (
      .clk    (core_clk),
      .enable (group_enable[k]),
      .gclk   (core_gclk[k])
    );

    clock_gate u_ref_gate (
      .clk    (ref_root),
      .enable (group_enable[k]),
      .gclk   (ref_gclk[k])
    );

    clock_gate u_host_gate (
      .clk    (host_root),
      .enable (group_enable[k]),
      .gclk   (host_gclk[k])
    );
  end

  // CORE RESET
  reset_sync u_core_rst_sync (
    .clk        (core_gclk[0]),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  // PORT RESETS
  // A register holds each port in soft reset or BIST. In test mode RST_N
  // takes its place, so every port register is reset from the pin.
  always_ff @(posedge core_gclk[0] or negedge core_rst_n) begin
    if (!core_rst_n)
      port_release <= '0;
    else
      port_release <= ~soft_reset_hold & {6{!bist_busy}};
  end

  for (genvar p = 0; p < 6; p++) begin : g_port
    sg13g2_mux2_1 u_core_bypass (
      .A0 (port_release[p]),
      .A1 (rst_n),
      .S  (test_mode),
      .X  (port_core_rst_n[p])
    );

    reset_sync u_ref_rst_sync (
      .clk        (ref_gclk[0]),
      .rst_n_in   (port_core_rst_n[p]),
      .test_mode  (test_mode),
      .test_rst_n (rst_n),
      .rst_n_out  (port_ref_rst_n[p])
    );
  end

  // Taken ahead of the bypass, so that in test mode RST_N reaches reset pins only.
  assign port_in_reset = ~port_release;

  // HOST INTERFACE RESETS
  always_ff @(posedge core_gclk[0] or negedge core_rst_n) begin
    if (!core_rst_n)
      hostif_release <= 1'b0;
    else
      hostif_release <= !bist_busy;
  end

  sg13g2_mux2_1 u_hostif_core_bypass (
    .A0 (hostif_release),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (hostif_core_rst_n)
  );

  reset_sync u_hostif_host_rst_sync (
    .clk        (host_gclk[0]),
    .rst_n_in   (hostif_core_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (hostif_host_rst_n)
  );

endmodule
