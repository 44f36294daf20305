// Lupine-RTE core: six RMII ports, the shared encoder, the host port, configuration and BIST.
module lupine #(
  parameter int HOLD_SEGMENTS = 1
) (
  input  logic            core_clk,
  input  logic            ref_clk,
  input  logic            host_clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            scan_en,          // opens the data clock gates; scan flops use it after insertion
  input  logic            bist_start,
  output logic            bist_done,
  output logic            bist_fail,
  input  logic [5:0][1:0] rmii_rxd,
  input  logic [5:0]      rmii_crs_dv,
  output logic [5:0][1:0] rmii_txd,
  output logic [5:0]      rmii_tx_en,
  input  logic [15:0]     host_in_data,
  input  logic            host_in_valid,
  output logic            host_in_ready,
  output logic [15:0]     host_out_data,
  output logic            host_out_valid,
  input  logic            host_out_ready
);

  // Scan group of each unit. Each group holds a quarter of the scan flops
  // and is clocked in its own quarter of the shift period. A port's receive
  // units, its gate-command buffer and the rest of its transmit units are
  // assigned separately, two bits a port, port 5 first.
  localparam logic [11:0] PORT_RX_GROUP = {2'd0, 2'd0, 2'd0, 2'd2, 2'd2, 2'd2};
  localparam logic [11:0] PORT_TX_GROUP = {2'd1, 2'd1, 2'd2, 2'd1, 2'd1, 2'd1};
  localparam logic [11:0] PORT_GC_GROUP = {2'd1, 2'd1, 2'd0, 2'd1, 2'd1, 2'd1};
  localparam int HOST_IN_GROUP  = 2;
  localparam int HOST_OUT_GROUP = 0;
  localparam int MBIST_GROUP    = 0;
  localparam int ENCODER_GROUP  = 1;
  localparam int CFG_GROUP      = 3;

  // CLOCKS AND RESETS
  logic [3:0]  core_gclk;
  logic [3:0]  ref_gclk;
  logic [3:0]  host_gclk;
  logic [5:0]  soft_reset_hold;
  logic        bist_busy;
  logic        core_rst_n;
  logic [5:0]  port_core_rst_n;
  logic [5:0]  port_ref_rst_n;
  logic [5:0]  port_in_reset;
  logic        hostif_core_rst_n;
  logic        hostif_host_rst_n;

  clk_rst_ctrl u_clk_rst (
    .core_clk          (core_clk),
    .ref_clk           (ref_clk),
    .host_clk          (host_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .core_gclk         (core_gclk),
    .ref_gclk          (ref_gclk),
    .host_gclk         (host_gclk),
    .soft_reset_hold   (soft_reset_hold),
    .bist_busy         (bist_busy),
    .core_rst_n        (core_rst_n),
    .port_core_rst_n   (port_core_rst_n),
    .port_ref_rst_n    (port_ref_rst_n),
    .port_in_reset     (port_in_reset),
    .hostif_core_rst_n (hostif_core_rst_n),
    .hostif_host_rst_n (hostif_host_rst_n)
  );

  // CONFIGURATION
  logic [5:0]       rx_enable;
  logic [5:0]       tx_enable;
  logic [5:0][47:0] local_mac;
  logic [5:0][47:0] peer_mac;
  logic [5:0][15:0] ethertype;
  logic [5:0][6:0]  tx_segments;
  logic [5:0][23:0] tx_period;
  logic [5:0]       active_bank;
  logic [5:0]       swap_pending;
  logic [5:0]       armed;
  logic [5:0]       swap_take;
  logic [5:0]       gc_write_done;
  logic [5:0]       gc_refused;
  logic             cfg_wr_valid;
  logic             cfg_rd_valid;
  logic [3:0]       cfg_port;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cfg_ready;
  logic             resp_valid;
  logic [31:0]      resp_header;
  logic             resp_has_data;
  logic [31:0]      resp_data;
  logic             resp_ready;
  logic [5:0]       ev_record;
  logic [5:0]       ev_hdr_drop;
  logic [5:0]       ev_seg_crc_err;
  logic [5:0]       ev_seg_room_drop;
  logic [5:0]       ev_fcs_err;
  logic [5:0]       ev_len_err;
  logic [5:0]       ev_rec_drop;
  logic [5:0]       ev_tx_frame;
  logic             ev_host_in_err;
  logic [11:0]      bist_fail_flags;

  cfg_regs #(
    .HOLD_SEGMENTS (HOLD_SEGMENTS)
  ) u_cfg_regs (
    .clk              (core_gclk[CFG_GROUP]),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_rd_valid     (cfg_rd_valid),
    .cfg_port         (cfg_port),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ready        (cfg_ready),
    .resp_valid       (resp_valid),
    .resp_header      (resp_header),
    .resp_has_data    (resp_has_data),
    .resp_data        (resp_data),
    .resp_ready       (resp_ready),
    .rx_enable        (rx_enable),
    .tx_enable        (tx_enable),
    .local_mac        (local_mac),
    .peer_mac         (peer_mac),
    .ethertype        (ethertype),
    .tx_segments      (tx_segments),
    .tx_period        (tx_period),
    .active_bank      (active_bank),
    .swap_pending     (swap_pending),
    .armed            (armed),
    .swap_take        (swap_take),
    .gc_write_done    (gc_write_done),
    .gc_refused       (gc_refused),
    .soft_reset_hold  (soft_reset_hold),
    .port_in_reset    (port_in_reset),
    .ev_record        (ev_record),
    .ev_hdr_drop      (ev_hdr_drop),
    .ev_seg_crc_err   (ev_seg_crc_err),
    .ev_seg_room_drop (ev_seg_room_drop),
    .ev_fcs_err       (ev_fcs_err),
    .ev_len_err       (ev_len_err),
    .ev_rec_drop      (ev_rec_drop),
    .ev_tx_frame      (ev_tx_frame),
    .ev_host_in_err   (ev_host_in_err),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_flags  (bist_fail_flags)
  );

  // MEMORY BIST
  logic        bist_mode;
  logic        bist_req;
  logic        bist_we;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        bist_check;
  logic [31:0] bist_expect;
  logic        bist_clear;
  logic [11:0] collar_fail;

  mbist u_mbist (
    .clk         (core_gclk[MBIST_GROUP]),
    .rst_n       (core_rst_n),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .fail_flags  (bist_fail_flags),
    .bist_mode   (bist_mode),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .collar_fail (collar_fail)
  );

  // HOST PORT
  logic             gcw_valid;
  logic [2:0]       gcw_port;
  logic [8:0]       gcw_addr;
  logic [31:0]      gcw_data;
  logic             gcw_ready;
  logic [5:0]       rec_avail;
  logic [5:0]       rd_req;
  logic [5:0]       rd_ack;
  logic [5:0]       rec_done;
  logic [5:0][31:0] sample_rdata;

  host_in u_host_in (
    .host_clk       (host_gclk[HOST_IN_GROUP]),
    .host_rst_n     (hostif_host_rst_n),
    .core_clk       (core_gclk[HOST_IN_GROUP]),
    .core_rst_n     (hostif_core_rst_n),
    .scan_en        (scan_en),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .active_bank    (active_bank),
    .swap_pending   (swap_pending),
    .port_in_reset  (port_in_reset),
    .gcw_valid      (gcw_valid),
    .gcw_port       (gcw_port),
    .gcw_addr       (gcw_addr),
    .gcw_data       (gcw_data),
    .gcw_ready      (gcw_ready),
    .gc_write_done  (gc_write_done),
    .gc_refused     (gc_refused),
    .cfg_wr_valid   (cfg_wr_valid),
    .cfg_rd_valid   (cfg_rd_valid),
    .cfg_port       (cfg_port),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready),
    .ev_host_in_err (ev_host_in_err)
  );

  host_out u_host_out (
    .core_clk       (core_gclk[HOST_OUT_GROUP]),
    .core_rst_n     (hostif_core_rst_n),
    .host_clk       (host_gclk[HOST_OUT_GROUP]),
    .host_rst_n     (hostif_host_rst_n),
    .scan_en        (scan_en),
    .port_in_reset  (port_in_reset),
    .rec_avail      (rec_avail),
    .rd_req         (rd_req),
    .rd_ack         (rd_ack),
    .rec_done       (rec_done),
    .rd_data        (sample_rdata),
    .resp_valid     (resp_valid),
    .resp_header    (resp_header),
    .resp_has_data  (resp_has_data),
    .resp_data      (resp_data),
    .resp_ready     (resp_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready)
  );

  // FRAME ENCODER
  logic [5:0]       gc_req;
  logic [5:0]       gc_we;
  logic [5:0][8:0]  gc_addr;
  logic [5:0][31:0] gc_wdata;
  logic [5:0][31:0] gc_rdata;
  logic [5:0]       tx_valid;
  logic [5:0][33:0] tx_data;
  logic [5:0][2:0]  tx_free;

  frame_encoder u_frame_encoder (
    .clk          (core_gclk[ENCODER_GROUP]),
    .rst_n        (hostif_core_rst_n),
    .port_rst_n   (port_core_rst_n),
    .scan_en      (scan_en),
    .tx_enable    (tx_enable),
    .local_mac    (local_mac),
    .peer_mac     (peer_mac),
    .ethertype    (ethertype),
    .tx_segments  (tx_segments),
    .tx_period    (tx_period),
    .active_bank  (active_bank),
    .swap_pending (swap_pending),
    .armed        (armed),
    .swap_take    (swap_take),
    .ev_tx_frame  (ev_tx_frame),
    .gcw_valid    (gcw_valid),
    .gcw_port     (gcw_port),
    .gcw_addr     (gcw_addr),
    .gcw_data     (gcw_data),
    .gcw_ready    (gcw_ready),
    .gc_req       (gc_req),
    .gc_we        (gc_we),
    .gc_addr      (gc_addr),
    .gc_wdata     (gc_wdata),
    .gc_rdata     (gc_rdata),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .tx_free      (tx_free)
  );

  // PORTS
  for (genvar p = 0; p < 6; p++) begin : g_port
    logic        rx_core_clk;
    logic        rx_ref_clk;
    logic        tx_core_clk;
    logic        tx_ref_clk;
    logic        gc_core_clk;
    logic        rx_wr_valid;
    logic [33:0] rx_wr_data;
    logic        rx_wr_ready;
    logic        rx_rd_valid;
    logic [33:0] rx_rd_data;
    logic        rx_rd_ready;
    logic        word_valid;
    logic [31:0] word_data;
    logic        seg_done;
    logic        seg_ok;
    logic [31:0] seg_last;
    logic        slot_free;
    logic        seg_accept;
    logic        frame_start;
    logic        frame_end;
    logic        frame_fcs_error;
    logic        frame_length_error;
    logic [6:0]  frame_segments;
    logic        drain_valid;
    logic [31:0] drain_data;
    logic        mem_req;
    logic        mem_we;
    logic [8:0]  mem_addr;
    logic [31:0] mem_wdata;
    logic        tx_rd_valid;
    logic [33:0] tx_rd_data;
    logic        tx_rd_ready;

    assign rx_core_clk = core_gclk[PORT_RX_GROUP[2*p +: 2]];
    assign rx_ref_clk  = ref_gclk[PORT_RX_GROUP[2*p +: 2]];
    assign tx_core_clk = core_gclk[PORT_TX_GROUP[2*p +: 2]];
    assign gc_core_clk = core_gclk[PORT_GC_GROUP[2*p +: 2]];
    assign tx_ref_clk  = ref_gclk[PORT_TX_GROUP[2*p +: 2]];

    // receive
    rmii_rx u_rmii_rx (
      .clk        (rx_ref_clk),
      .rst_n      (port_ref_rst_n[p]),
      .rxd        (rmii_rxd[p]),
      .crs_dv     (rmii_crs_dv[p]),
      .fifo_valid (rx_wr_valid),
      .fifo_data  (rx_wr_data),
      .fifo_ready (rx_wr_ready)
    );

    cdc_fifo #(
      .WIDTH      (34),
      .DEPTH_LOG2 (2)
    ) u_rx_fifo (
      .wr_clk   (rx_ref_clk),
      .wr_rst_n (port_ref_rst_n[p]),
      .wr_valid (rx_wr_valid),
      .wr_data  (rx_wr_data),
      .wr_ready (rx_wr_ready),
      .wr_free  (),
      .rd_clk   (rx_core_clk),
      .rd_rst_n (port_core_rst_n[p]),
      .scan_en  (scan_en),
      .rd_valid (rx_rd_valid),
      .rd_data  (rx_rd_data),
      .rd_ready (rx_rd_ready)
    );

    seg_decoder u_seg_decoder (
      .clk                (rx_core_clk),
      .rst_n              (port_core_rst_n[p]),
      .scan_en            (scan_en),
      .fifo_valid         (rx_rd_valid),
      .fifo_data          (rx_rd_data),
      .fifo_ready         (rx_rd_ready),
      .rx_enable          (rx_enable[p]),
      .local_mac          (local_mac[p]),
      .ethertype          (ethertype[p]),
      .word_valid         (word_valid),
      .word_data          (word_data),
      .seg_done           (seg_done),
      .seg_ok             (seg_ok),
      .seg_last           (seg_last),
      .slot_free          (slot_free),
      .frame_start        (frame_start),
      .frame_end          (frame_end),
      .frame_fcs_error    (frame_fcs_error),
      .frame_length_error (frame_length_error),
      .frame_segments     (frame_segments),
      .ev_hdr_drop        (ev_hdr_drop[p]),
      .ev_seg_crc_err     (ev_seg_crc_err[p]),
      .ev_fcs_err         (ev_fcs_err[p]),
      .ev_len_err         (ev_len_err[p])
    );

    hold_buffer #(
      .HOLD_SEGMENTS (HOLD_SEGMENTS)
    ) u_hold_buffer (
      .clk         (rx_core_clk),
      .rst_n       (port_core_rst_n[p]),
      .scan_en     (scan_en),
      .word_valid  (word_valid),
      .word_data   (word_data),
      .seg_done    (seg_done),
      .seg_ok      (seg_ok),
      .seg_accept  (seg_accept),
      .seg_last    (seg_last),
      .slot_free   (slot_free),
      .drain_valid (drain_valid),
      .drain_data  (drain_data)
    );

    sample_writer u_sample_writer (
      .clk                (rx_core_clk),
      .rst_n              (port_core_rst_n[p]),
      .scan_en            (scan_en),
      .frame_start        (frame_start),
      .frame_end          (frame_end),
      .frame_fcs_error    (frame_fcs_error),
      .frame_length_error (frame_length_error),
      .frame_segments     (frame_segments),
      .seg_done           (seg_done),
      .seg_ok             (seg_ok),
      .seg_accept         (seg_accept),
      .drain_valid        (drain_valid),
      .drain_data         (drain_data),
      .rec_avail          (rec_avail[p]),
      .rd_req             (rd_req[p]),
      .rd_ack             (rd_ack[p]),
      .rec_done           (rec_done[p]),
      .mem_req            (mem_req),
      .mem_we             (mem_we),
      .mem_addr           (mem_addr),
      .mem_wdata          (mem_wdata),
      .ev_record          (ev_record[p]),
      .ev_seg_room_drop   (ev_seg_room_drop[p]),
      .ev_rec_drop        (ev_rec_drop[p])
    );

    sram_512x32 u_sample_buf (
      .clk         (rx_core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .req         (mem_req),
      .we          (mem_we),
      .addr        (mem_addr),
      .wdata       (mem_wdata),
      .rdata       (sample_rdata[p]),
      .bist_mode   (bist_mode),
      .bist_busy   (bist_busy),
      .bist_req    (bist_req),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (collar_fail[p])
    );

    // transmit
    sram_512x32 u_gc_buf (
      .clk         (gc_core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .req         (gc_req[p]),
      .we          (gc_we[p]),
      .addr        (gc_addr[p]),
      .wdata       (gc_wdata[p]),
      .rdata       (gc_rdata[p]),
      .bist_mode   (bist_mode),
      .bist_busy   (bist_busy),
      .bist_req    (bist_req),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (collar_fail[6+p])
    );

    cdc_fifo #(
      .WIDTH      (34),
      .DEPTH_LOG2 (2)
    ) u_tx_fifo (
      .wr_clk   (tx_core_clk),
      .wr_rst_n (port_core_rst_n[p]),
      .wr_valid (tx_valid[p]),
      .wr_data  (tx_data[p]),
      .wr_ready (),
      .wr_free  (tx_free[p]),
      .rd_clk   (tx_ref_clk),
      .rd_rst_n (port_ref_rst_n[p]),
      .scan_en  (scan_en),
      .rd_valid (tx_rd_valid),
      .rd_data  (tx_rd_data),
      .rd_ready (tx_rd_ready)
    );

    rmii_tx u_rmii_tx (
      .clk        (tx_ref_clk),
      .rst_n      (port_ref_rst_n[p]),
      .fifo_valid (tx_rd_valid),
      .fifo_data  (tx_rd_data),
      .fifo_ready (tx_rd_ready),
      .txd        (rmii_txd[p]),
      .tx_en      (rmii_tx_en[p])
    );
  end

endmodule
