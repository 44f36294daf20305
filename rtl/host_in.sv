// Host-in port: pad registers, 16 to 32 packing, FIFO to the core and packet parser.
module host_in (
  input  logic             host_clk,
  input  logic             host_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,        // opens the data clock gates

  // pads
  input  logic [15:0]      host_in_data,
  input  logic             host_in_valid,
  output logic             host_in_ready,

  // port state
  input  logic [5:0]       active_bank,
  input  logic [5:0]       swap_pending,
  input  logic [5:0]       port_in_reset,

  // gate-command writes
  output logic             gcw_valid,
  output logic [2:0]       gcw_port,
  output logic [8:0]       gcw_addr,
  output logic [31:0]      gcw_data,
  input  logic             gcw_ready,
  output logic [5:0]       gc_write_done,  // a write packet was accepted completely
  output logic [5:0]       gc_refused,

  // configuration access
  output logic             cfg_wr_valid,
  output logic             cfg_rd_valid,
  output logic [3:0]       cfg_port,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic             cfg_ready,
  output logic             ev_host_in_err
);

  import lupine_pkg::*;

  localparam int FIFO_DEPTH_LOG2 = 3;
  localparam int BANK_WORDS      = 256;

  // HOST CLOCK: PAD REGISTERS
  logic [15:0] pad_data;
  logic        pad_valid;
  logic        ready_seen;  // HOST_IN_READY at the edge that loaded the pad registers

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      pad_data   <= '0;
      pad_valid  <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      pad_data   <= host_in_data;
      pad_valid  <= host_in_valid;
      ready_seen <= host_in_ready;
    end
  end

  // HOST CLOCK: PACKING
  logic                     transfer;
  logic                     high_half;
  logic [15:0]              low_data;
  logic                     low_load;
  logic                     low_clk;
  logic                     fifo_wr_valid;
  logic                     fifo_wr_ready;
  logic [FIFO_DEPTH_LOG2:0] fifo_wr_free;

  assign transfer      = pad_valid && ready_seen;
  assign fifo_wr_valid = transfer && high_half;

  assign low_load      = transfer && !high_half;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n)
      high_half <= 1'b0;
    else if (transfer)
      high_half <= !high_half;
  end

  data_clock_gate u_low_gate (
    .clk     (host_clk),
    .enable  (low_load),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk or negedge host_rst_n) begin
    if (!host_rst_n)
      low_data <= '0;
    else
      low_data <= pad_data;
  end

  // HOST CLOCK: READY
  // Up to three halves can already be on their way when READY is decided (the low half in the packer,
  // the pad registers and the transfer at the coming edge), which with the next one make two words.
  logic core_alive;
  logic core_alive_host;

  sync_2ff u_alive_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (core_alive),
    .q     (core_alive_host)
  );

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n)
      host_in_ready <= 1'b0;
    else
      host_in_ready <= core_alive_host && fifo_wr_free >= (FIFO_DEPTH_LOG2+1)'(2);
  end

  always_ff @(posedge host_clk) begin
    if (fifo_wr_valid)
      assert (fifo_wr_ready);
  end

  // CLOCK CROSSING
  logic        fifo_rd_valid;
  logic [31:0] fifo_rd_data;
  logic        fifo_rd_ready;

  cdc_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) u_fifo (
    .wr_clk   (host_clk),
    .wr_rst_n (host_rst_n),
    .wr_valid (fifo_wr_valid),
    .wr_data  ({pad_data, low_data}),
    .wr_ready (fifo_wr_ready),
    .wr_free  (fifo_wr_free),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .scan_en  (scan_en),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data),
    .rd_ready (fifo_rd_ready)
  );

  // CORE CLOCK: ALIVE FLAG
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_alive <= 1'b0;
    else
      core_alive <= 1'b1;
  end

  // CORE CLOCK: PACKET PARSER
  typedef enum logic [2:0] {
    S_HEADER,
    S_DISPATCH,
    S_GC_WRITE,
    S_DISCARD,
    S_CFG_DATA,
    S_CFG_WAIT
  } state_t;

  state_t      state;
  logic [3:0]  header_type;
  logic [3:0]  header_port;
  logic [7:0]  offset;          // bank offset or register address
  logic [8:0]  words_left;
  logic        bank;
  logic [31:0] payload;
  logic        payload_load;
  logic        payload_clk;
  logic        write_last;
  logic [5:0]  port_select;

  // header checks
  logic port_is_data;
  logic port_is_cfg;
  logic gc_ok;
  logic cfg_write_ok;
  logic cfg_read_ok;
  logic header_ok;
  logic port_busy;

  assign port_is_data = header_port < 4'(PORTS);
  assign port_is_cfg  = port_is_data || header_port == GLOBAL_PORT;
  assign gc_ok        = header_type == PKT_GC_WRITE && port_is_data && words_left != '0
                        && words_left <= 9'(BANK_WORDS);
  assign cfg_write_ok = header_type == PKT_CFG_WRITE && port_is_cfg && words_left == 9'd1;
  assign cfg_read_ok  = header_type == PKT_CFG_READ && port_is_cfg && words_left == '0;
  assign header_ok    = gc_ok || cfg_write_ok || cfg_read_ok;
  assign port_select  = 6'b1 << header_port[2:0];
  assign port_busy    = |(port_select & (swap_pending | port_in_reset));
  assign write_last   = gcw_valid && gcw_ready && words_left == '0;

  always_comb begin
    case (state)
      S_HEADER:   fifo_rd_ready = 1'b1;
      S_GC_WRITE: fifo_rd_ready = !gcw_valid;
      S_DISCARD:  fifo_rd_ready = 1'b1;
      S_CFG_DATA: fifo_rd_ready = 1'b1;
      default:    fifo_rd_ready = 1'b0;
    endcase
  end

  // PAYLOAD
  // A gate-command word is taken only while gcw_valid is low, and a register
  // word in S_CFG_DATA.
  assign payload_load = fifo_rd_valid && ((state == S_GC_WRITE && !gcw_valid) || state == S_CFG_DATA);

  data_clock_gate u_payload_gate (
    .clk     (core_clk),
    .enable  (payload_load),
    .scan_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      payload <= '0;
    else
      payload <= fifo_rd_data;
  end

  // PARSER STATE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= S_HEADER;
      header_type  <= '0;
      header_port  <= '0;
      offset       <= '0;
      words_left   <= '0;
      bank         <= 1'b0;
      gcw_valid    <= 1'b0;
      cfg_wr_valid <= 1'b0;
      cfg_rd_valid <= 1'b0;
    end else begin
      case (state)
        S_HEADER: begin
          if (fifo_rd_valid) begin
            header_type <= fifo_rd_data[31:28];
            header_port <= fifo_rd_data[27:24];
            offset      <= fifo_rd_data[23:16];
            words_left  <= fifo_rd_data[8:0];
            state       <= S_DISPATCH;
          end
        end

        // Checked one cycle after the header leaves the FIFO, so a soft reset or swap written by the
        // packet before has reached port_in_reset and swap_pending.
        S_DISPATCH: begin
          bank <= (port_select & active_bank) == '0;
          if ((!header_ok || (gc_ok && port_busy)) && words_left == '0)
            state <= S_HEADER;
          else if (!header_ok || (gc_ok && port_busy))
            state <= S_DISCARD;
          else if (gc_ok)
            state <= S_GC_WRITE;
          else if (cfg_write_ok)
            state <= S_CFG_DATA;
          else begin
            cfg_rd_valid <= 1'b1;
            state        <= S_CFG_WAIT;
          end
        end

        S_GC_WRITE: begin
          if (gcw_valid && gcw_ready) begin
            gcw_valid <= 1'b0;
            offset    <= offset + 8'd1;
            if (words_left == '0)
              state <= S_HEADER;
          end else if (!gcw_valid && fifo_rd_valid) begin
            gcw_valid  <= 1'b1;
            words_left <= words_left - 9'd1;
          end
        end

        S_DISCARD: begin
          if (fifo_rd_valid) begin
            words_left <= words_left - 9'd1;
            if (words_left == 9'd1)
              state <= S_HEADER;
          end
        end

        S_CFG_DATA: begin
          if (fifo_rd_valid) begin
            cfg_wr_valid <= 1'b1;
            state        <= S_CFG_WAIT;
          end
        end

        default: begin
          if (cfg_ready) begin
            cfg_wr_valid <= 1'b0;
            cfg_rd_valid <= 1'b0;
            state        <= S_HEADER;
          end
        end
      endcase
    end
  end

  // result pulses
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gc_write_done  <= '0;
      gc_refused     <= '0;
      ev_host_in_err <= 1'b0;
    end else begin
      gc_write_done  <= write_last ? port_select : '0;
      gc_refused     <= state == S_DISPATCH && gc_ok && port_busy ? port_select : '0;
      ev_host_in_err <= state == S_DISPATCH && !header_ok;
    end
  end

  assign gcw_port  = header_port[2:0];
  assign gcw_addr  = {bank, offset};
  assign gcw_data  = payload;
  assign cfg_port  = header_port;
  assign cfg_addr  = offset;
  assign cfg_wdata = payload;

  // HOLD CHECKS
  always_ff @(posedge host_clk) begin
    if (host_rst_n && !low_load)
      a_low_hold : assert (low_data == (transfer && !high_half ? pad_data : low_data));
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && !payload_load)
      a_payload_hold : assert (payload == ((state == S_GC_WRITE && !(gcw_valid && gcw_ready) && !gcw_valid && fifo_rd_valid)
                                           || (state == S_CFG_DATA && fifo_rd_valid) ? fifo_rd_data : payload));
  end

endmodule
