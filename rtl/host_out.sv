// Host-out port: round-robin record reader, configuration responses, FIFO to the host and 32 to 16.
module host_out (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             host_clk,
  input  logic             host_rst_n,
  input  logic             scan_en,        // opens the data clock gates

  // sample buffers
  input  logic [5:0]       port_in_reset,
  input  logic [5:0]       rec_avail,
  output logic [5:0]       rd_req,
  input  logic [5:0]       rd_ack,
  output logic [5:0]       rec_done,
  input  logic [5:0][31:0] rd_data,

  // configuration data and events
  input  logic             resp_valid,
  input  logic [31:0]      resp_header,
  input  logic             resp_has_data,
  input  logic [31:0]      resp_data,
  output logic             resp_ready,

  // pads
  output logic [15:0]      host_out_data,
  output logic             host_out_valid,
  input  logic             host_out_ready
);

  import lupine_pkg::*;

  localparam int FIFO_DEPTH_LOG2 = 3;

  // Issues are at least two cycles apart, so at most two earlier words are still on their way to the
  // FIFO (a read takes five cycles from its issue to the FIFO), and three free entries cover the next.
  localparam int ISSUE_ROOM = 3;

  // CORE CLOCK: PORT CHOICE
  logic [2:0] port;       // port of the record in transfer
  logic [2:0] last_port;  // round-robin position
  logic [5:0] port_select;  // one-hot copy of port
  logic [5:0] after_last;
  logic [5:0] candidates;
  logic [2:0] next_port;
  logic [5:0] next_select;
  logic       record_waiting;
  logic       port_resetting;
  logic [31:0] port_data;

  assign record_waiting = |rec_avail;
  assign port_resetting = |(port_select & port_in_reset);

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      after_last[p] = rec_avail[p] && 3'(p) > last_port;
    candidates = |after_last ? after_last : rec_avail;
    next_port  = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (candidates[p])
        next_port = 3'(p);
    end
    next_select = 6'b1 << next_port;
  end


  // CORE CLOCK: TRANSFER CONTROL
  typedef enum logic [1:0] {
    S_IDLE,
    S_RESP_DATA,
    S_STATUS,
    S_SEGMENTS
  } state_t;

  state_t                   state;
  logic                     last_was_resp;
  logic [8:0]               read_left;     // reads of the record not yet taken
  logic [19:0]              status;
  logic                     aborted;
  logic                     issued;        // a read or push was issued last cycle
  logic                     read_taken;    // rd_ack of last cycle
  logic                     data_due;      // the word read two cycles ago is on rd_data
  logic                     push_valid;
  logic [31:0]              push_data;
  logic                     push_load;
  logic [31:0]              push_word;
  logic                     push_clk;
  logic                     status_load;
  logic                     status_clk;
  logic                     fifo_wr_ready;
  logic [FIFO_DEPTH_LOG2:0] fifo_wr_free;
  logic                     go;
  logic                     pipe_empty;
  logic                     more_reads;
  logic                     take_resp;
  logic [6:0]               stored;

  assign go         = !issued && fifo_wr_free >= (FIFO_DEPTH_LOG2+1)'(ISSUE_ROOM);
  assign pipe_empty = !read_taken && !data_due;
  assign more_reads = read_left != {8'd0, read_taken};
  assign take_resp  = resp_valid && (!record_waiting || !last_was_resp);
  assign stored     = status[6:0];

  // A read word is due two cycles after its port's acknowledge. The select
  // that gates each read register is that acknowledge delayed, so that its
  // registers can stand at the port's read register and only the OR crosses
  // the core.
  logic [5:0] ack_delayed;
  logic [5:0] data_select;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_delayed <= '0;
      data_select <= '0;
    end else begin
      ack_delayed <= rd_ack;
      data_select <= ack_delayed;
    end
  end

  always_comb begin
    port_data = '0;
    for (int p = 0; p < PORTS; p++)
      port_data |= {32{data_select[p]}} & rd_data[p];
  end

  // PUSH WORD
  // Every word for the FIFO is chosen here, and push_valid follows push_load.
  always_comb begin
    push_load = 1'b0;
    push_word = '0;
    if (data_due && state == S_SEGMENTS) begin
      push_load = 1'b1;
      push_word = aborted ? '0 : port_data;
    end
    if (go) begin
      case (state)
        S_IDLE: begin
          if (take_resp) begin
            push_load = 1'b1;
            push_word = resp_header;
          end
        end

        S_RESP_DATA: begin
          push_load = 1'b1;
          push_word = resp_data;
        end

        S_STATUS: begin
          if (pipe_empty && !aborted && read_left == '0) begin
            push_load = 1'b1;
            push_word = {PKT_RECORD, 1'b0, port, 8'd0, 7'd0, stored, 2'b01};
          end
        end

        default: begin
          if (pipe_empty && read_left == '0) begin
            push_load = 1'b1;
            push_word = 32'(status) | 32'(aborted) << STATUS_ABORTED;
          end else if (aborted && pipe_empty) begin
            push_load = 1'b1;
            push_word = '0;
          end
        end
      endcase
    end
  end

  data_clock_gate u_push_gate (
    .clk     (core_clk),
    .enable  (push_load),
    .scan_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      push_data <= '0;
    else
      push_data <= push_word;
  end

  // RECORD STATUS
  assign status_load = data_due && state == S_STATUS;

  data_clock_gate u_status_gate (
    .clk     (core_clk),
    .enable  (status_load),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      status <= '0;
    else
      status <= port_data[19:0];
  end

  // TRANSFER STATE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state         <= S_IDLE;
      port          <= '0;
      port_select   <= 6'd1;
      last_port     <= 3'(PORTS - 1);
      last_was_resp <= 1'b0;
      read_left     <= '0;
      aborted       <= 1'b0;
      issued        <= 1'b0;
      read_taken    <= 1'b0;
      data_due      <= 1'b0;
      rd_req        <= '0;
      rec_done      <= '0;
      resp_ready    <= 1'b0;
      push_valid    <= 1'b0;
    end else begin
      a_port_select : assert (port_select == 6'b1 << port);
      a_data_select : assert (data_select == (data_due ? port_select : 6'd0));
      issued     <= 1'b0;
      read_taken <= |rd_ack;
      data_due   <= read_taken;
      rd_req     <= '0;
      rec_done   <= '0;
      resp_ready <= 1'b0;
      push_valid <= push_load;
      read_left  <= read_left - {8'd0, read_taken};
      aborted    <= (state == S_STATUS || state == S_SEGMENTS) && (aborted || port_resetting);

      // decisions
      if (go) begin
        case (state)
          S_IDLE: begin
            if (take_resp) begin
              issued        <= 1'b1;
              last_was_resp <= 1'b1;
              if (resp_has_data)
                state <= S_RESP_DATA;
              else
                resp_ready <= 1'b1;
            end else if (record_waiting) begin
              issued        <= 1'b1;
              rd_req        <= next_select;
              port          <= next_port;
              port_select   <= next_select;
              last_port     <= next_port;
              read_left     <= 9'd1;
              state         <= S_STATUS;
            end
          end

          S_RESP_DATA: begin
            issued     <= 1'b1;
            resp_ready <= 1'b1;
            state      <= S_IDLE;
          end

          // The header goes out only once the status word is in, and a reset seen before then drops
          // the record without a trace and leaves the turn where it was.
          S_STATUS: begin
            if (pipe_empty && (aborted || read_left == '0)) begin
              if (aborted) begin
                state <= S_IDLE;
              end else begin
                // the turn passes to the answers only once the header goes out
                issued        <= 1'b1;
                last_was_resp <= 1'b0;
                read_left     <= {stored, 2'b00};
                rec_done      <= stored == '0 ? port_select : '0;
                state         <= S_SEGMENTS;
              end
            end else if (!aborted && more_reads) begin
              issued <= 1'b1;
              rd_req <= port_select;
            end
          end

          // After a reset of the port the words still to come are sent as zeros.
          default: begin
            if (pipe_empty && read_left == '0) begin
              issued     <= 1'b1;
              state      <= S_IDLE;
            end else if (aborted && pipe_empty) begin
              issued     <= 1'b1;
              read_left  <= read_left - 9'd1;
            end else if (!aborted && more_reads) begin
              issued <= 1'b1;
              rd_req <= port_select;
            end
          end
        endcase
      end

      // whole record read
      if (state == S_SEGMENTS && read_taken && read_left == 9'd1 && !aborted)
        rec_done <= port_select;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push_valid)
      assert (fifo_wr_ready);
  end

  // HOLD CHECKS
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !status_load)
      a_status_hold : assert (status == (data_due && state == S_STATUS ? port_data[19:0] : status));
    if (core_rst_n && !push_load)
      a_push_hold : assert (push_data == (
        go && state == S_IDLE && take_resp                                  ? resp_header :
        go && state == S_RESP_DATA                                          ? resp_data :
        go && state == S_STATUS && pipe_empty && !aborted && read_left == '0 ? {PKT_RECORD, 1'b0, port, 8'd0, 7'd0, stored, 2'b01} :
        go && state == S_SEGMENTS && pipe_empty && read_left == '0          ? 32'(status) | 32'(aborted) << STATUS_ABORTED :
        go && state == S_SEGMENTS && pipe_empty && aborted                  ? '0 :
        data_due && state == S_SEGMENTS                                     ? (aborted ? '0 : port_data) :
                                                                              push_data));
  end

  // CLOCK CROSSING
  logic        fifo_rd_valid;
  logic [31:0] fifo_rd_data;
  logic        fifo_rd_ready;

  cdc_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) u_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (push_valid),
    .wr_data  (push_data),
    .wr_ready (fifo_wr_ready),
    .wr_free  (fifo_wr_free),
    .rd_clk   (host_clk),
    .rd_rst_n (host_rst_n),
    .scan_en  (scan_en),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data),
    .rd_ready (fifo_rd_ready)
  );

  // HOST CLOCK: 32 TO 16 AND PAD REGISTERS
  logic load;
  logic high_half;

  assign load          = !host_out_valid || host_out_ready;
  assign fifo_rd_ready = load && high_half;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_out_valid <= 1'b0;
      host_out_data  <= '0;
      high_half      <= 1'b0;
    end else if (load) begin
      host_out_valid <= fifo_rd_valid;
      if (fifo_rd_valid) begin
        host_out_data <= high_half ? fifo_rd_data[31:16] : fifo_rd_data[15:0];
        high_half     <= !high_half;
      end
    end
  end

endmodule
