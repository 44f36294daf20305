// Asynchronous FIFO with Gray pointers and two-flop synchronizers.
module cdc_fifo #(
  parameter int WIDTH      = 34,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                wr_valid,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_ready,
  output logic [DEPTH_LOG2:0] wr_free,    // free entries as seen by the writer
  input  logic                rd_clk,
  input  logic                rd_rst_n,
  input  logic                scan_en,    // opens the data clock gates
  output logic                rd_valid,
  output logic [WIDTH-1:0]    rd_data,
  input  logic                rd_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  pointer_t         wr_pointer;
  pointer_t         wr_gray;
  pointer_t         rd_gray_synced;
  pointer_t         wr_pointer_next;
  pointer_t         wr_used;
  logic             wr_push;
  pointer_t         rd_pointer;
  pointer_t         rd_gray;
  pointer_t         wr_gray_synced;
  pointer_t         rd_pointer_next;
  logic [DEPTH-1:0] word_write;

  // WRITE SIDE
  sync_2ff #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  assign wr_used         = wr_pointer - from_gray(rd_gray_synced);
  assign wr_free         = pointer_t'(DEPTH) - wr_used;
  assign wr_ready        = wr_free != '0;
  assign wr_push         = wr_valid & wr_ready;
  assign wr_pointer_next = wr_pointer + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer <= '0;
      wr_gray    <= '0;
    end else if (wr_push) begin
      wr_pointer <= wr_pointer_next;
      wr_gray    <= to_gray(wr_pointer_next);
    end
  end

  // STORAGE
  // Each word has its own clock gate. Words narrower than 16 bits keep a
  // D-input enable instead, because their gate would save less than it costs.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    assign word_write[i] = wr_push && wr_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i);

    if (WIDTH >= 16) begin : g_gated
      logic word_clk;

      data_clock_gate u_word_gate (
        .clk     (wr_clk),
        .enable  (word_write[i]),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk or negedge wr_rst_n) begin
        if (!wr_rst_n)
          storage[i] <= '0;
        else
          storage[i] <= wr_data;
      end
    end else begin : g_plain
      always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n)
          storage[i] <= '0;
        else if (word_write[i])
          storage[i] <= wr_data;
      end
    end

    // HOLD CHECK
    a_storage_hold : assert property (@(posedge wr_clk)
      !wr_rst_n || word_write[i] || !(wr_push && wr_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i)) || storage[i] == wr_data
    );
  end

  // READ SIDE
  sync_2ff #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  // A word is read straight from the write-side storage. It was written at
  // least two read clocks before its pointer shows here, so it is stable.
  assign rd_valid        = rd_gray != wr_gray_synced;
  assign rd_data         = storage[rd_pointer[DEPTH_LOG2-1:0]];
  assign rd_pointer_next = rd_pointer + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_pointer <= rd_pointer_next;
      rd_gray    <= to_gray(rd_pointer_next);
    end
  end

endmodule
