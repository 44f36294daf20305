// Configuration registers, port bank state, soft resets and counters.
module cfg_regs #(
  parameter int HOLD_SEGMENTS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,          // opens the data clock gates

  // access from host_in
  input  logic             cfg_wr_valid,
  input  logic             cfg_rd_valid,
  input  logic [3:0]       cfg_port,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ready,

  // responses to host_out
  output logic             resp_valid,
  output logic [31:0]      resp_header,
  output logic             resp_has_data,
  output logic [31:0]      resp_data,
  input  logic             resp_ready,

  // port configuration
  output logic [5:0]       rx_enable,
  output logic [5:0]       tx_enable,
  output logic [5:0][47:0] local_mac,
  output logic [5:0][47:0] peer_mac,
  output logic [5:0][15:0] ethertype,
  output logic [5:0][6:0]  tx_segments,
  output logic [5:0][23:0] tx_period,

  // bank state
  output logic [5:0]       active_bank,
  output logic [5:0]       swap_pending,
  output logic [5:0]       armed,
  input  logic [5:0]       swap_take,
  input  logic [5:0]       gc_write_done,
  input  logic [5:0]       gc_refused,

  // resets
  output logic [5:0]       soft_reset_hold,  // to clk_rst_ctrl
  input  logic [5:0]       port_in_reset,    // soft reset or BIST

  // counter events
  input  logic [5:0]       ev_record,
  input  logic [5:0]       ev_hdr_drop,
  input  logic [5:0]       ev_seg_crc_err,
  input  logic [5:0]       ev_seg_room_drop,
  input  logic [5:0]       ev_fcs_err,
  input  logic [5:0]       ev_len_err,
  input  logic [5:0]       ev_rec_drop,
  input  logic [5:0]       ev_tx_frame,
  input  logic             ev_host_in_err,

  // BIST results
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic [11:0]      bist_fail_flags
);

  import lupine_pkg::*;

  // ADDRESS MAP
  localparam logic [7:0] ADDR_CONTROL       = 8'h00;
  localparam logic [7:0] ADDR_LOCAL_MAC_LO  = 8'h01;
  localparam logic [7:0] ADDR_LOCAL_MAC_HI  = 8'h02;
  localparam logic [7:0] ADDR_PEER_MAC_LO   = 8'h03;
  localparam logic [7:0] ADDR_PEER_MAC_HI   = 8'h04;
  localparam logic [7:0] ADDR_ETHERTYPE     = 8'h05;
  localparam logic [7:0] ADDR_TX_SEGMENTS   = 8'h06;
  localparam logic [7:0] ADDR_TX_PERIOD     = 8'h07;
  localparam logic [7:0] ADDR_COMMAND       = 8'h08;
  localparam logic [7:0] ADDR_STATUS        = 8'h09;
  localparam logic [3:0] ADDR_COUNTER_PAGE  = 4'h1;  // 0x10 to 0x19

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_BIST_STATUS   = 8'h01;
  localparam logic [7:0] ADDR_HOST_IN_ERR   = 8'h02;
  localparam logic [7:0] ADDR_HOLD_SEGMENTS = 8'h03;

  localparam int COUNTERS       = 10;
  localparam int PORT_EVENTS    = 8;  // counters fed by the port logic
  localparam int MIN_SEGMENTS   = 3;
  localparam int MAX_SEGMENTS   = 64;

  // WRITE DECODE
  logic [5:0] port_write;
  logic [5:0] soft_reset_write;
  logic [5:0] swap_write;
  logic [5:0] swap_refuse;
  logic [5:0] swap_accept;
  logic [5:0] shadow_written;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_write[p]       = cfg_wr_valid && cfg_port == 4'(p);
      soft_reset_write[p] = port_write[p] && cfg_addr == ADDR_COMMAND && cfg_wdata[1];
      swap_write[p]       = port_write[p] && cfg_addr == ADDR_COMMAND && cfg_wdata[0] && !cfg_wdata[1];
      swap_refuse[p]      = swap_write[p] && (!shadow_written[p] || swap_pending[p] || port_in_reset[p]);
      swap_accept[p]      = swap_write[p] && !swap_refuse[p];
    end
  end

  function automatic logic [6:0] clamp_segments(logic [31:0] data);
    if (|data[31:7] || data[6:0] > 7'(MAX_SEGMENTS))
      return 7'(MAX_SEGMENTS);
    else if (data[6:0] < 7'(MIN_SEGMENTS))
      return 7'(MIN_SEGMENTS);
    else
      return data[6:0];
  endfunction

  // PORT REGISTERS
  logic [5:0][COUNTERS-1:0]       counter_event;
  logic [5:0][COUNTERS-1:0][15:0] counter;
  logic [5:0]                     config_write;
  logic [5:0]                     bank_select;
  logic [5:0][7:0]                bank_addr;
  logic [5:0][31:0]               bank_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [4:0] soft_reset_count;

    // write register
    // Configuration writes reach the bank a cycle after host_in, so that the
    // broadcast from host_in ends at a register placed with the bank. COMMAND
    // writes act at once, because host_in judges the next gate-command write on
    // the swap and reset state they set.
    logic [7:0]  config_addr;
    logic [31:0] config_data;
    logic        config_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        config_write[p] <= 1'b0;
      else
        config_write[p] <= port_write[p] && cfg_addr != ADDR_COMMAND;
    end

    data_clock_gate u_config_gate (.clk (clk), .enable (port_write[p]), .scan_en (scan_en), .gclk (config_clk));

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        config_addr <= '0;
        config_data <= '0;
      end else begin
        config_addr <= cfg_addr;
        config_data <= cfg_wdata;
      end
    end

    // configuration words
    logic [31:0] local_mac_low;
    logic [15:0] local_mac_high;
    logic [31:0] peer_mac_low;
    logic [15:0] peer_mac_high;
    logic [15:0] ethertype_value;
    logic [23:0] tx_period_value;
    logic        local_mac_low_load;
    logic        local_mac_high_load;
    logic        peer_mac_low_load;
    logic        peer_mac_high_load;
    logic        ethertype_load;
    logic        tx_period_load;
    logic        local_mac_low_clk;
    logic        local_mac_high_clk;
    logic        peer_mac_low_clk;
    logic        peer_mac_high_clk;
    logic        ethertype_clk;
    logic        tx_period_clk;

    assign local_mac_low_load  = config_write[p] && config_addr == ADDR_LOCAL_MAC_LO;
    assign local_mac_high_load = config_write[p] && config_addr == ADDR_LOCAL_MAC_HI;
    assign peer_mac_low_load   = config_write[p] && config_addr == ADDR_PEER_MAC_LO;
    assign peer_mac_high_load  = config_write[p] && config_addr == ADDR_PEER_MAC_HI;
    assign ethertype_load      = config_write[p] && config_addr == ADDR_ETHERTYPE;
    assign tx_period_load      = config_write[p] && config_addr == ADDR_TX_PERIOD;

    data_clock_gate u_local_mac_low_gate (.clk (clk), .enable (local_mac_low_load), .scan_en (scan_en), .gclk (local_mac_low_clk));
    data_clock_gate u_local_mac_high_gate (.clk (clk), .enable (local_mac_high_load), .scan_en (scan_en), .gclk (local_mac_high_clk));
    data_clock_gate u_peer_mac_low_gate (.clk (clk), .enable (peer_mac_low_load), .scan_en (scan_en), .gclk (peer_mac_low_clk));
    data_clock_gate u_peer_mac_high_gate (.clk (clk), .enable (peer_mac_high_load), .scan_en (scan_en), .gclk (peer_mac_high_clk));
    data_clock_gate u_ethertype_gate (.clk (clk), .enable (ethertype_load), .scan_en (scan_en), .gclk (ethertype_clk));
    data_clock_gate u_tx_period_gate (.clk (clk), .enable (tx_period_load), .scan_en (scan_en), .gclk (tx_period_clk));

    always_ff @(posedge local_mac_low_clk or negedge rst_n) begin
      if (!rst_n)
        local_mac_low <= '0;
      else
        local_mac_low <= config_data;
    end

    always_ff @(posedge local_mac_high_clk or negedge rst_n) begin
      if (!rst_n)
        local_mac_high <= '0;
      else
        local_mac_high <= config_data[15:0];
    end

    always_ff @(posedge peer_mac_low_clk or negedge rst_n) begin
      if (!rst_n)
        peer_mac_low <= '0;
      else
        peer_mac_low <= config_data;
    end

    always_ff @(posedge peer_mac_high_clk or negedge rst_n) begin
      if (!rst_n)
        peer_mac_high <= '0;
      else
        peer_mac_high <= config_data[15:0];
    end

    always_ff @(posedge ethertype_clk or negedge rst_n) begin
      if (!rst_n)
        ethertype_value <= '0;
      else
        ethertype_value <= config_data[15:0];
    end

    always_ff @(posedge tx_period_clk or negedge rst_n) begin
      if (!rst_n)
        tx_period_value <= '0;
      else
        tx_period_value <= config_data[23:0];
    end

    assign local_mac[p] = {local_mac_high, local_mac_low};
    assign peer_mac[p]  = {peer_mac_high, peer_mac_low};
    assign ethertype[p] = ethertype_value;
    assign tx_period[p] = tx_period_value;

    // enables and segment count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_enable[p]   <= 1'b0;
        tx_enable[p]   <= 1'b0;
        tx_segments[p] <= 7'(MIN_SEGMENTS);
      end else if (config_write[p]) begin
        case (config_addr)
          ADDR_CONTROL: begin
            rx_enable[p] <= config_data[0];
            tx_enable[p] <= config_data[1];
          end
          ADDR_TX_SEGMENTS: tx_segments[p] <= clamp_segments(config_data);
          default: ;
        endcase
      end
    end

    // HOLD CHECKS
    always_ff @(posedge clk) begin
      if (rst_n && !port_write[p])
        a_config_hold : assert ({config_addr, config_data} == (port_write[p] ? {cfg_addr, cfg_wdata} : {config_addr, config_data}));
      if (rst_n && !local_mac_low_load)
        a_local_mac_low_hold : assert (local_mac_low == (config_write[p] && config_addr == ADDR_LOCAL_MAC_LO ? config_data : local_mac_low));
      if (rst_n && !local_mac_high_load)
        a_local_mac_high_hold : assert (local_mac_high == (config_write[p] && config_addr == ADDR_LOCAL_MAC_HI ? config_data[15:0] : local_mac_high));
      if (rst_n && !peer_mac_low_load)
        a_peer_mac_low_hold : assert (peer_mac_low == (config_write[p] && config_addr == ADDR_PEER_MAC_LO ? config_data : peer_mac_low));
      if (rst_n && !peer_mac_high_load)
        a_peer_mac_high_hold : assert (peer_mac_high == (config_write[p] && config_addr == ADDR_PEER_MAC_HI ? config_data[15:0] : peer_mac_high));
      if (rst_n && !ethertype_load)
        a_ethertype_hold : assert (ethertype_value == (config_write[p] && config_addr == ADDR_ETHERTYPE ? config_data[15:0] : ethertype_value));
      if (rst_n && !tx_period_load)
        a_tx_period_hold : assert (tx_period_value == (config_write[p] && config_addr == ADDR_TX_PERIOD ? config_data[23:0] : tx_period_value));
    end

    // bank state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_bank[p]    <= 1'b0;
        swap_pending[p]   <= 1'b0;
        shadow_written[p] <= 1'b0;
        armed[p]          <= 1'b0;
      end else if (port_in_reset[p]) begin
        active_bank[p]    <= 1'b0;
        swap_pending[p]   <= 1'b0;
        shadow_written[p] <= 1'b0;
        armed[p]          <= 1'b0;
      end else begin
        if (swap_take[p]) begin
          active_bank[p]  <= !active_bank[p];
          swap_pending[p] <= 1'b0;
          armed[p]        <= 1'b1;
        end else if (swap_accept[p]) begin
          swap_pending[p] <= 1'b1;
        end

        if (swap_take[p] || gc_refused[p])
          shadow_written[p] <= 1'b0;
        else if (gc_write_done[p])
          shadow_written[p] <= 1'b1;
      end
    end

    // soft reset, 32 cycles from the command
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        soft_reset_hold[p] <= 1'b0;
        soft_reset_count   <= '0;
      end else if (soft_reset_write[p]) begin
        soft_reset_hold[p] <= 1'b1;
        soft_reset_count   <= 5'd31;
      end else if (soft_reset_hold[p]) begin
        if (soft_reset_count == 5'd0)
          soft_reset_hold[p] <= 1'b0;
        else
          soft_reset_count <= soft_reset_count - 5'd1;
      end
    end

    // counters
    // A refused swap is counted a cycle after the command, so that the
    // command decode from host_in ends at a register; the next command comes
    // two cycles later at the earliest.
    logic swap_refused;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        swap_refused <= 1'b0;
      else
        swap_refused <= swap_refuse[p];
    end

    assign counter_event[p] = {swap_refused, gc_refused[p], ev_tx_frame[p], ev_rec_drop[p], ev_len_err[p],
                               ev_fcs_err[p], ev_seg_room_drop[p], ev_seg_crc_err[p], ev_hdr_drop[p], ev_record[p]};

    // The port logic can still report events in the cycles between the command and its reset, so those
    // counters clear through the whole hold. Refusals during the hold must be counted, so the two refusal
    // counters clear only in the command cycle.
    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
      logic [15:0] count;
      logic        clear;
      logic        load;
      logic        count_clk;

      if (c < PORT_EVENTS) begin : g_port_event
        assign clear = soft_reset_hold[p];
      end else begin : g_refusal
        assign clear = soft_reset_write[p];
      end

      // The soft-reset clear mostly comes in cycles without an event, so it
      // must open the gate as well.
      assign load = clear || counter_event[p][c];

      data_clock_gate u_count_gate (.clk (clk), .enable (load), .scan_en (scan_en), .gclk (count_clk));

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n)
          count <= '0;
        else if (clear)
          count <= '0;
        else
          count <= count + 16'd1;
      end

      assign counter[p][c] = count;

      // HOLD CHECK
      always_ff @(posedge clk) begin
        if (rst_n && !load)
          a_counter_hold : assert (count == (clear ? '0 : counter_event[p][c] ? count + 16'd1 : count));
      end
    end
  end

  // GLOBAL COUNTER
  logic [15:0] host_in_errors;
  logic        host_in_errors_clk;

  data_clock_gate u_host_in_errors_gate (.clk (clk), .enable (ev_host_in_err), .scan_en (scan_en), .gclk (host_in_errors_clk));

  always_ff @(posedge host_in_errors_clk or negedge rst_n) begin
    if (!rst_n)
      host_in_errors <= '0;
    else
      host_in_errors <= host_in_errors + 16'd1;
  end

  // READ STAGES
  // A taken read loads a request into every bank, each bank loads its own read
  // register, and resp_data takes the OR of the seven. Only one read is in
  // flight, so read_port and read_addr hold for the response header.
  logic        read_take;
  logic        read_request;      // banks load their read registers
  logic        read_loaded;       // read registers hold the answer
  logic [3:0]  read_port;
  logic [7:0]  read_addr;
  logic        global_select;
  logic [31:0] global_data;
  logic [5:0][31:0] port_read;
  logic [31:0] global_read;
  logic [31:0] read_data;
  logic        read_load;         // read registers load, then clear

  // The read registers take their answer with read_request and return to 0 in
  // the next cycle, so every bank's gate opens for both cycles, whichever bank
  // was read. They are 0 at any other time.
  assign read_load = read_request || read_loaded;

  for (genvar p = 0; p < PORTS; p++) begin : g_read
    always_comb begin
      case (bank_addr[p])
        ADDR_CONTROL:      port_read[p] = {30'd0, tx_enable[p], rx_enable[p]};
        ADDR_LOCAL_MAC_LO: port_read[p] = local_mac[p][31:0];
        ADDR_LOCAL_MAC_HI: port_read[p] = {16'd0, local_mac[p][47:32]};
        ADDR_PEER_MAC_LO:  port_read[p] = peer_mac[p][31:0];
        ADDR_PEER_MAC_HI:  port_read[p] = {16'd0, peer_mac[p][47:32]};
        ADDR_ETHERTYPE:    port_read[p] = {16'd0, ethertype[p]};
        ADDR_TX_SEGMENTS:  port_read[p] = {25'd0, tx_segments[p]};
        ADDR_TX_PERIOD:    port_read[p] = {8'd0, tx_period[p]};
        ADDR_STATUS:       port_read[p] = {27'd0, armed[p], shadow_written[p], port_in_reset[p], active_bank[p],
                                           swap_pending[p]};
        default: begin
          if (bank_addr[p][7:4] == ADDR_COUNTER_PAGE && bank_addr[p][3:0] < 4'(COUNTERS))
            port_read[p] = {16'd0, counter[p][bank_addr[p][3:0]]};
          else
            port_read[p] = '0;
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_select[p] <= 1'b0;
        bank_addr[p]   <= '0;
      end else begin
        // Loaded for this bank's own reads only, which also keeps synthesis
        // from merging the six copies into one register.
        bank_select[p] <= read_take && cfg_port == 4'(p);
        if (read_take && cfg_port == 4'(p))
          bank_addr[p] <= cfg_addr;
      end
    end

    logic [31:0] bank_word;
    logic        bank_clk;

    data_clock_gate u_bank_gate (.clk (clk), .enable (read_load), .scan_en (scan_en), .gclk (bank_clk));

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n)
        bank_word <= '0;
      else
        bank_word <= bank_select[p] ? port_read[p] : '0;
    end

    assign bank_data[p] = bank_word;

    // HOLD CHECK
    always_ff @(posedge clk) begin
      if (rst_n && !read_load)
        a_bank_data_hold : assert (bank_word == (bank_select[p] ? port_read[p] : '0));
    end
  end

  always_comb begin
    case (read_addr)
      ADDR_ID:            global_read = CHIP_ID;
      ADDR_BIST_STATUS:   global_read = {14'd0, bist_fail, bist_done, 4'd0, bist_fail_flags};
      ADDR_HOST_IN_ERR:   global_read = {16'd0, host_in_errors};
      ADDR_HOLD_SEGMENTS: global_read = 32'(HOLD_SEGMENTS);
      default:            global_read = '0;
    endcase
  end

  always_comb begin
    read_data = global_data;
    for (int p = 0; p < PORTS; p++)
      read_data |= bank_data[p];
  end

  // EVENTS
  logic [11:0] event_pending;  // SWAP_DONE of ports 0-5, then SWAP_REFUSED of ports 0-5
  logic [11:0] event_grant;
  logic        event_any;
  logic        event_take;
  logic [2:0]  event_port;

  assign event_any   = |event_pending;
  assign event_grant = event_pending & (~event_pending + 12'd1);
  assign event_take  = event_any && !resp_valid && !read_request && !read_loaded;

  always_comb begin
    event_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (event_grant[p] || event_grant[PORTS+p])
        event_port = 3'(p);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      event_pending <= '0;
    else if (event_take)
      event_pending <= (event_pending & ~event_grant) | {swap_refuse, swap_take};
    else
      event_pending <= event_pending | {swap_refuse, swap_take};
  end

  // RESPONSE SLOT
  // Events go first, so a read waits for the slot and for every pending event.
  logic [3:0] resp_port;
  logic [7:0] resp_addr;

  assign cfg_ready = !cfg_rd_valid || (!resp_valid && !event_any && !read_request && !read_loaded);
  assign read_take = cfg_rd_valid && cfg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request  <= 1'b0;
      read_loaded   <= 1'b0;
      read_port     <= '0;
      read_addr     <= '0;
      global_select <= 1'b0;
    end else begin
      read_request  <= read_take;
      read_loaded   <= read_request;
      global_select <= read_take && cfg_port >= 4'(PORTS);
      if (read_take) begin
        read_port   <= cfg_port;
        read_addr   <= cfg_addr;
      end
    end
  end

  logic global_clk;

  data_clock_gate u_global_gate (.clk (clk), .enable (read_load), .scan_en (scan_en), .gclk (global_clk));

  always_ff @(posedge global_clk or negedge rst_n) begin
    if (!rst_n)
      global_data <= '0;
    else
      global_data <= global_select ? global_read : '0;
  end

  logic resp_data_load;
  logic resp_data_clk;

  assign resp_data_load = !resp_valid && read_loaded;

  data_clock_gate u_resp_data_gate (.clk (clk), .enable (resp_data_load), .scan_en (scan_en), .gclk (resp_data_clk));

  always_ff @(posedge resp_data_clk or negedge rst_n) begin
    if (!rst_n)
      resp_data <= '0;
    else
      resp_data <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid    <= 1'b0;
      resp_has_data <= 1'b0;
      resp_port     <= '0;
      resp_addr     <= '0;
    end else if (resp_valid) begin
      if (resp_ready)
        resp_valid <= 1'b0;
    end else if (read_loaded) begin
      resp_valid    <= 1'b1;
      resp_has_data <= 1'b1;
      resp_port     <= read_port;
      resp_addr     <= read_addr;
    end else if (event_take) begin
      resp_valid    <= 1'b1;
      resp_has_data <= 1'b0;
      resp_port     <= {1'b0, event_port};
      resp_addr     <= |event_grant[5:0] ? EVENT_SWAP_DONE : EVENT_SWAP_REFUSED;
    end
  end

  // HOLD CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !ev_host_in_err)
      a_host_in_errors_hold : assert (host_in_errors == (ev_host_in_err ? host_in_errors + 16'd1 : host_in_errors));
    if (rst_n && !read_load)
      a_global_data_hold : assert (global_data == (global_select ? global_read : '0));
    if (rst_n && !resp_data_load)
      a_resp_data_hold : assert (resp_data == (resp_valid || !read_loaded ? resp_data : read_data));
  end

  assign resp_header = {resp_has_data ? PKT_CFG_DATA : PKT_EVENT, resp_port, resp_addr, 7'd0, 8'd0, resp_has_data};

endmodule
