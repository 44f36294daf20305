// Counts the clock cycles in which a data clock gate is open, for the power split.
module gate_duty_probe (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint cycles = 0;
  longint open_cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1 || scan_en === 1'b1)
      open_cycles++;
  end

  // The bench takes its verdict from the last line not marked "- ", so the
  // duty lines carry that mark.
  final $display("- %m %.6f", cycles == 0 ? 0.0 : real'(open_cycles) / real'(cycles));

endmodule

bind data_clock_gate gate_duty_probe u_duty_probe (.clk (clk), .enable (enable), .scan_en (scan_en));
