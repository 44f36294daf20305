// Frame encoder: six port contexts sharing one pipeline over the gate-command buffers.
module frame_encoder (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [5:0]            port_rst_n,
  input  logic                  scan_en,              // opens the data clock gates

  // configuration and bank state
  input  logic [5:0]            tx_enable,
  input  logic [5:0][47:0]      local_mac,
  input  logic [5:0][47:0]      peer_mac,
  input  logic [5:0][15:0]      ethertype,
  input  logic [5:0][6:0]       tx_segments,
  input  logic [5:0][23:0]      tx_period,
  input  logic [5:0]            active_bank,
  input  logic [5:0]            swap_pending,
  input  logic [5:0]            armed,
  output logic [5:0]            swap_take,      // frame start with a swap pending
  output logic [5:0]            ev_tx_frame,

  // gate-command writes from host_in
  input  logic                  gcw_valid,
  input  logic [2:0]            gcw_port,
  input  logic [8:0]            gcw_addr,       // {bank, offset}
  input  logic [31:0]           gcw_data,
  output logic                  gcw_ready,

  // gate-command buffer functional ports
  output logic [5:0]            gc_req,
  output logic [5:0]            gc_we,
  output logic [5:0][8:0]       gc_addr,
  output logic [5:0][31:0]      gc_wdata,
  input  logic [5:0][31:0]      gc_rdata,

  // transmit FIFOs
  output logic [5:0]            tx_valid,
  output logic [5:0][33:0]      tx_data,
  input  logic [5:0][2:0]       tx_free
);

  import lupine_pkg::*;

  localparam logic [2:0] FIFO_DEPTH = 3'd4;

  // CRC MATRICES
  // The package functions step one bit at a time, and synthesis keeps that as
  // a chain of XOR gates. Each next-state bit is rebuilt here as the parity of
  // its masked inputs so that it maps to a balanced tree.
  // Row i of a matrix is bits 48i to 48i+47 (or 32i, 64i) of a flat vector.
  function automatic logic [16*48-1:0] segment_word_rows();
    logic [16*48-1:0] rows;
    logic [15:0]      value;
    for (int j = 0; j < 48; j++) begin
      value = j < 16 ? crc16_word(16'd1 << j, 32'd0) : crc16_word(16'd0, 32'd1 << (j - 16));
      for (int i = 0; i < 16; i++)
        rows[48*i + j] = value[i];
    end
    return rows;
  endfunction

  function automatic logic [16*32-1:0] segment_half_rows();
    logic [16*32-1:0] rows;
    logic [15:0]      value;
    logic [15:0]      data;
    for (int j = 0; j < 32; j++) begin
      data  = j < 16 ? 16'd0 : 16'd1 << (j - 16);
      value = crc16_byte(crc16_byte(j < 16 ? 16'd1 << j : 16'd0, data[7:0]), data[15:8]);
      for (int i = 0; i < 16; i++)
        rows[32*i + j] = value[i];
    end
    return rows;
  endfunction

  function automatic logic [32*64-1:0] frame_word_rows();
    logic [32*64-1:0] rows;
    logic [31:0]      value;
    for (int j = 0; j < 64; j++) begin
      value = j < 32 ? crc32_word(32'd1 << j, 32'd0) : crc32_word(32'd0, 32'd1 << (j - 32));
      for (int i = 0; i < 32; i++)
        rows[64*i + j] = value[i];
    end
    return rows;
  endfunction

  localparam logic [16*48-1:0] SEGMENT_WORD_ROWS = segment_word_rows();   // {data, crc}
  localparam logic [16*32-1:0] SEGMENT_HALF_ROWS = segment_half_rows();   // {data[15:0], crc}
  localparam logic [32*64-1:0] FRAME_WORD_ROWS   = frame_word_rows();     // {data, crc}

  // flags carried with each pick
  typedef struct packed {
    logic       valid;
    logic [2:0] port;
    logic       header;      // words 0 to 3
    logic       fcs;
    logic [1:0] position;    // word index bits 1:0
  } stage_t;

  // CONTEXT STATE
  logic [5:0][8:0]  word;             // next word to pick, 0 while no frame is open
  logic [5:0][2:0]  in_flight;        // picked, not yet written to the transmit FIFO
  logic [5:0][6:0]  frame_segments;
  logic [5:0]       frame_bank;
  logic [5:0]       started;          // a frame has started since reset
  logic [5:0]       period_done;
  logic [5:0][15:0] segment_crc;
  logic [5:0][31:0] frame_crc;

  logic [5:0] busy;
  logic [5:0] last;
  logic [5:0] room;
  logic [5:0] start_ok;
  logic [5:0] request;
  logic [5:0] header_phase;           // header words 1 to 3 still to pick
  logic       header_busy;
  logic [5:0] grant;
  logic [5:0] start;

  // PIPELINE
  logic [5:0]  priority_mask;         // contexts after the last grant
  logic [5:0]  request_upper;
  logic [5:0]  fair_grant;
  logic [2:0]  grant_port;
  logic [8:0]  grant_word;
  stage_t      s1;
  logic [7:0]  s1_word;               // word index bits 7:0
  logic        s1_segment;
  stage_t      s2;
  stage_t      s3;
  stage_t      s4;
  stage_t      s5;
  stage_t      s6;
  logic [5:0]  gc_read;
  logic [5:0]  buffer_write;
  logic [5:0][8:0]  buffer_address;   // one register set per gate-command buffer
  logic [5:0][31:0] buffer_data;
  logic [5:0]  header_select;         // S2: port whose header loads
  logic        header_load;
  logic        header_clk;
  logic [47:0] header_peer_next;
  logic [47:0] header_local_next;
  logic [15:0] header_ethertype_next;
  logic [47:0] header_peer_mac;
  logic [47:0] header_local_mac;
  logic [15:0] header_ethertype;
  logic [31:0] header_word;
  logic [31:0] s5_data;
  logic [15:0] segment_seed;
  logic [15:0] segment_next;
  logic [15:0] segment_check;
  logic [31:0] s6_data;
  logic [31:0] frame_seed;
  logic [31:0] frame_next;
  logic [1:0]  tx_tag;
  logic [33:0] fifo_word;

  // ARBITRATION
  // A frame starts only into an empty FIFO, and its header words 1 to 3 take
  // every grant, so the four header words pass in consecutive cycles and one
  // set of header registers serves all contexts. The next start must wait
  // until the last header word has left S2, because it loads those registers
  // from S1.
  assign header_busy = s2.valid && s2.header;

  for (genvar p = 0; p < 6; p++) begin : g_request
    assign busy[p]         = word[p] != 9'd0;
    assign header_phase[p] = busy[p] && word[p][8:2] == 7'd0;
    assign last[p]         = word[p][8:2] == frame_segments[p] + 7'd1 && word[p][1:0] == 2'd0;
    assign room[p]         = in_flight[p] < tx_free[p];
    assign start_ok[p]     = port_rst_n[p] && tx_enable[p] && (armed[p] || swap_pending[p])
                             && in_flight[p] == 3'd0 && tx_free[p] == FIFO_DEPTH && !header_busy
                             && (!started[p] || period_done[p]);
    assign request[p]      = room[p] && (busy[p] || start_ok[p]);
    assign start[p]        = grant[p] && !busy[p];
  end

  assign request_upper = request & priority_mask;
  assign fair_grant    = (request_upper != 6'd0) ? request_upper & (~request_upper + 6'd1)
                                                 : request & (~request + 6'd1);
  assign grant         = (header_phase != 6'd0) ? header_phase : fair_grant;

  always_comb begin
    grant_port = 3'd0;
    grant_word = 9'd0;
    for (int p = 0; p < 6; p++) begin
      grant_port |= {3{grant[p]}} & 3'(p);
      grant_word |= {9{grant[p]}} & word[p];
    end
  end

  // CONTEXTS
  // Each context clears while its port is in reset. Picks that are already in
  // the shared pipeline drain within eight cycles into a FIFO that is held in
  // reset as well, so they are not cancelled.
  for (genvar p = 0; p < 6; p++) begin : g_context
    logic [8:0]  word_q;
    logic [2:0]  in_flight_q;
    logic [6:0]  segments_q;
    logic        bank_q;
    logic        started_q;
    logic [23:0] elapsed_q;           // core cycles since the last start, saturating
    logic [23:0] elapsed_step;
    logic        period_done_q;
    logic [15:0] segment_crc_q;
    logic [31:0] frame_crc_q;
    logic        segment_load;
    logic        segment_clk;
    logic        frame_load;
    logic        frame_clk;
    logic        swap_take_q;
    logic        ev_tx_frame_q;

    assign elapsed_step = elapsed_q + {23'd0, elapsed_q != 24'hFF_FFFF};

    always_ff @(posedge clk or negedge port_rst_n[p]) begin
      if (!port_rst_n[p]) begin
        word_q        <= 9'd0;
        in_flight_q   <= 3'd0;
        segments_q    <= 7'd0;
        bank_q        <= 1'b0;
        started_q     <= 1'b0;
        elapsed_q     <= 24'd0;
        period_done_q <= 1'b0;
        swap_take_q   <= 1'b0;
        ev_tx_frame_q <= 1'b0;
      end else begin
        // frame start
        if (start[p]) begin
          segments_q <= tx_segments[p];
          bank_q     <= active_bank[p] ^ swap_pending[p];
          started_q  <= 1'b1;
        end
        swap_take_q   <= start[p] && swap_pending[p];
        ev_tx_frame_q <= start[p];

        // word sequence
        if (grant[p])
          word_q <= last[p] ? 9'd0 : word_q + 9'd1;
        in_flight_q <= in_flight_q + {2'd0, grant[p]} - {2'd0, tx_valid[p]};

        // The period compare lags the count by one cycle after a start,
        // which is harmless because the new frame is still open then.
        elapsed_q     <= start[p] ? 24'd1 : elapsed_step;
        period_done_q <= elapsed_step >= tx_period[p];
      end
    end

    // running CRCs, written by the pipeline
    assign segment_load = s5.valid && s5.port == 3'(p);
    assign frame_load   = s6.valid && s6.port == 3'(p);

    data_clock_gate u_segment_gate (
      .clk     (clk),
      .enable  (segment_load),
      .scan_en (scan_en),
      .gclk    (segment_clk)
    );

    always_ff @(posedge segment_clk or negedge port_rst_n[p]) begin
      if (!port_rst_n[p])
        segment_crc_q <= 16'd0;
      else
        segment_crc_q <= segment_next;
    end

    data_clock_gate u_frame_gate (
      .clk     (clk),
      .enable  (frame_load),
      .scan_en (scan_en),
      .gclk    (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge port_rst_n[p]) begin
      if (!port_rst_n[p])
        frame_crc_q <= 32'd0;
      else
        frame_crc_q <= frame_next;
    end

    // HOLD CHECKS
    always_ff @(posedge clk) begin
      if (port_rst_n[p] && !segment_load)
        a_segment_crc_hold : assert (segment_crc_q == ((s5.valid && s5.port == 3'(p)) ? segment_next : segment_crc_q));
      if (port_rst_n[p] && !frame_load)
        a_frame_crc_hold : assert (frame_crc_q == ((s6.valid && s6.port == 3'(p)) ? frame_next : frame_crc_q));
    end

    assign word[p]           = word_q;
    assign in_flight[p]      = in_flight_q;
    assign frame_segments[p] = segments_q;
    assign frame_bank[p]     = bank_q;
    assign started[p]        = started_q;
    assign period_done[p]    = period_done_q;
    assign segment_crc[p]    = segment_crc_q;
    assign frame_crc[p]      = frame_crc_q;
    assign swap_take[p]      = swap_take_q;
    assign ev_tx_frame[p]    = ev_tx_frame_q;
  end

  // S0: PICK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= 6'd0;
      s1            <= '0;
      s1_word       <= 8'd0;
    end else begin
      a_one_header : assert ((header_phase & (header_phase - 6'd1)) == 6'd0);
      priority_mask <= ~(grant | (grant - 6'd1));
      s1.valid      <= grant != 6'd0;
      s1.port       <= grant_port;
      s1.header     <= grant_word[8:2] == 7'd0;
      s1.fcs        <= (grant & last) != 6'd0;
      s1.position   <= grant_word[1:0];
      s1_word       <= grant_word[7:0];
    end
  end

  // S1: BUFFER ACCESS AND HEADER SELECT
  // A host write waits in any cycle where this pick reads the same buffer.
  // Each buffer has its own address and data registers, placed at the macro,
  // so that no register drives all six buffers across the core.
  assign s1_segment = s1.valid && !s1.header && !s1.fcs;
  assign gcw_ready  = !(s1_segment && s1.port == gcw_port);

  for (genvar p = 0; p < 6; p++) begin : g_write
    assign buffer_write[p] = gcw_valid && gcw_ready && gcw_port == 3'(p);
  end

  // The address registers load in every cycle, a read address when no host
  // write comes, so they keep no enable and no gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gc_read        <= 6'd0;
      gc_we          <= 6'd0;
      buffer_address <= '0;
      header_select  <= 6'd0;
      s2             <= '0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        gc_read[p]       <= s1_segment && s1.port == 3'(p);
        gc_we[p]         <= buffer_write[p];
        buffer_address[p] <= buffer_write[p] ? gcw_addr : {frame_bank[s1.port], s1_word - 8'd4};
        header_select[p] <= s1.valid && s1.header && s1.position == 2'd0 && s1.port == 3'(p);
      end
      a_read_or_write : assert ((gc_read & gc_we) == 6'd0);
      s2 <= s1;
    end
  end

  // write data, on its own gate per buffer
  for (genvar p = 0; p < 6; p++) begin : g_buffer
    logic        data_clk;
    logic [31:0] data_q;

    data_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (buffer_write[p]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n)
        data_q <= 32'd0;
      else
        data_q <= gcw_data;
    end

    always_ff @(posedge clk) begin
      if (rst_n && !buffer_write[p])
        a_buffer_data_hold : assert (data_q == ((gcw_valid && gcw_ready && gcw_port == 3'(p)) ? gcw_data : data_q));
    end

    assign buffer_data[p] = data_q;
    assign gc_req[p]      = gc_read[p] || gc_we[p];
    assign gc_addr[p]     = buffer_address[p];
    assign gc_wdata[p]    = buffer_data[p];
  end

  // S2: HEADER
  // The header registers load from the selected port's configuration. The last
  // header word of the frame before has left S4 by then, because a start waits
  // while S2 holds a header word.
  always_comb begin
    header_peer_next      = 48'd0;
    header_local_next     = 48'd0;
    header_ethertype_next = 16'd0;
    for (int p = 0; p < 6; p++) begin
      header_peer_next      |= {48{header_select[p]}} & peer_mac[p];
      header_local_next     |= {48{header_select[p]}} & local_mac[p];
      header_ethertype_next |= {16{header_select[p]}} & ethertype[p];
    end
  end

  assign header_load = header_select != 6'd0;

  data_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_load),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_peer_mac  <= 48'd0;
      header_local_mac <= 48'd0;
      header_ethertype <= 16'd0;
    end else begin
      header_peer_mac  <= header_peer_next;
      header_local_mac <= header_local_next;
      header_ethertype <= header_ethertype_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && header_select != 6'd0) begin
      a_one_select  : assert ((header_select & (header_select - 6'd1)) == 6'd0);
      a_header_free : assert (!(s3.valid && s3.header));
    end
    if (rst_n && !header_load)
      a_header_hold : assert ({header_peer_mac, header_local_mac, header_ethertype}
                              == ((header_select != 6'd0) ? {header_peer_next, header_local_next, header_ethertype_next}
                                                          : {header_peer_mac, header_local_mac, header_ethertype}));
  end

  // S2, S3: BUFFER READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3 <= '0;
      s4 <= '0;
    end else begin
      s3 <= s2;
      s4 <= s3;
    end
  end

  // S4: WORD SELECT
  always_comb begin
    case (s4.position)
      2'd0: header_word = header_peer_mac[31:0];
      2'd1: header_word = {header_local_mac[15:0], header_peer_mac[47:32]};
      2'd2: header_word = header_local_mac[47:16];
      2'd3: header_word = {1'b0, frame_segments[s4.port], 8'd0, header_ethertype[7:0], header_ethertype[15:8]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5      <= '0;
      s5_data <= 32'd0;
    end else begin
      s5      <= s4;
      s5_data <= s4.header ? header_word : gc_rdata[s4.port];
    end
  end

  // S5: SEGMENT CRC
  // The fourth word of a segment carries the CRC-16 of the 14 data bytes in
  // its upper half, low byte first.
  assign segment_seed  = s5.position == 2'd0 ? 16'hFFFF : segment_crc[s5.port];

  for (genvar i = 0; i < 16; i++) begin : g_segment_crc
    assign segment_next[i]  = ^({s5_data, segment_seed} & SEGMENT_WORD_ROWS[48*i +: 48]);
    assign segment_check[i] = ^({s5_data[15:0], segment_seed} & SEGMENT_HALF_ROWS[32*i +: 32]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6      <= '0;
      s6_data <= 32'd0;
    end else begin
      s6      <= s5;
      s6_data <= (!s5.header && s5.position == 2'd3) ? {segment_check, s5_data[15:0]} : s5_data;
    end
  end

  // S6: FRAME CRC AND FIFO WRITE
  assign frame_seed = (s6.header && s6.position == 2'd0) ? 32'hFFFF_FFFF : frame_crc[s6.port];

  for (genvar i = 0; i < 32; i++) begin : g_frame_crc
    assign frame_next[i] = ^({s6_data, frame_seed} & FRAME_WORD_ROWS[64*i +: 64]);
  end

  always_comb begin
    if (s6.header && s6.position == 2'd0)
      tx_tag = TAG_FIRST;
    else if (s6.fcs)
      tx_tag = TAG_END;
    else
      tx_tag = TAG_DATA;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid  <= 6'd0;
      fifo_word <= 34'd0;
    end else begin
      for (int p = 0; p < 6; p++)
        tx_valid[p] <= s6.valid && s6.port == 3'(p);
      fifo_word <= {tx_tag, s6.fcs ? ~frame_crc[s6.port] : s6_data};
    end
  end

  // one word register feeds all six FIFOs
  assign tx_data = {6{fifo_word}};

endmodule
