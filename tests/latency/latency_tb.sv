`timescale 1ns/1ps
module latency_tb;

  localparam int  HOLD_SEGMENTS = 1;          // as lupine_chip builds the core
  localparam int  PORT_GROUP    = 2;          // clock group of port 0's receive units
  localparam real REF_HALF_NS   = 10.0;
  localparam real CORE_HIGH_NS  = 4.167;
  localparam real CORE_LOW_NS   = 4.166;
  localparam real INPUT_MIN_NS  = 2.0;        // RMII input delay
  localparam real INPUT_MAX_NS  = 13.0;
  localparam int  MAX_SEGMENTS  = 64;
  localparam int  SEGMENT_BAD_PCT = 20;
  localparam int  FCS_BAD_PCT     = 10;
  localparam int  SHIFTED_TOGGLE_PCT = 50;

  // CLOCKS AND RESET
  logic    ref_clk = 1'b0;
  logic    core_clk = 1'b0;
  logic    rst_n = 1'b0;
  realtime core_hold_until = 0.0;

  always #(REF_HALF_NS) ref_clk = !ref_clk;

  // The core clock keeps its 8.333 ns period. Before each frame its next
  // rising edge is moved to a chosen offset after a REF_CLK edge by stretching
  // one low phase, which sweeps the phase between the two clocks.
  initial begin
    forever begin
      #(CORE_LOW_NS);
      if (core_hold_until > $realtime)
        #(core_hold_until - $realtime);
      core_clk = 1'b1;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
    end
  end

  logic [3:0] core_gclk;
  logic [3:0] ref_gclk;
  logic [3:0] host_gclk;
  logic       core_rst_n;
  logic [5:0] port_core_rst_n;
  logic [5:0] port_ref_rst_n;
  logic [5:0] port_in_reset;
  logic       hostif_core_rst_n;
  logic       hostif_host_rst_n;

  clk_rst_ctrl u_clk_rst (
    .core_clk          (core_clk),
    .ref_clk           (ref_clk),
    .host_clk          (1'b0),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .core_gclk         (core_gclk),
    .ref_gclk          (ref_gclk),
    .host_gclk         (host_gclk),
    .soft_reset_hold   (6'd0),
    .bist_busy         (1'b0),
    .core_rst_n        (core_rst_n),
    .port_core_rst_n   (port_core_rst_n),
    .port_ref_rst_n    (port_ref_rst_n),
    .port_in_reset     (port_in_reset),
    .hostif_core_rst_n (hostif_core_rst_n),
    .hostif_host_rst_n (hostif_host_rst_n)
  );

  // RECEIVE PATH OF PORT 0
  logic        rx_core_clk;
  logic        rx_ref_clk;
  logic [1:0]  rxd = 2'b00;
  logic        crs_dv = 1'b0;
  logic [47:0] local_mac;
  logic [15:0] ethertype;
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
  logic        rec_avail;
  logic        rd_req = 1'b0;
  logic        rd_ack;
  logic        rec_done = 1'b0;
  logic        mem_req;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] sample_rdata;
  logic        collar_fail;

  assign rx_core_clk = core_gclk[PORT_GROUP];
  assign rx_ref_clk  = ref_gclk[PORT_GROUP];

  rmii_rx u_rmii_rx (
    .clk        (rx_ref_clk),
    .rst_n      (port_ref_rst_n[0]),
    .rxd        (rxd),
    .crs_dv     (crs_dv),
    .fifo_valid (rx_wr_valid),
    .fifo_data  (rx_wr_data),
    .fifo_ready (rx_wr_ready)
  );

  cdc_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (2)
  ) u_rx_fifo (
    .wr_clk   (rx_ref_clk),
    .wr_rst_n (port_ref_rst_n[0]),
    .wr_valid (rx_wr_valid),
    .wr_data  (rx_wr_data),
    .wr_ready (rx_wr_ready),
    .wr_free  (),
    .rd_clk   (rx_core_clk),
    .rd_rst_n (port_core_rst_n[0]),
    .scan_en  (1'b0),
    .rd_valid (rx_rd_valid),
    .rd_data  (rx_rd_data),
    .rd_ready (rx_rd_ready)
  );

  seg_decoder u_seg_decoder (
    .clk                (rx_core_clk),
    .rst_n              (port_core_rst_n[0]),
    .scan_en            (1'b0),
    .fifo_valid         (rx_rd_valid),
    .fifo_data          (rx_rd_data),
    .fifo_ready         (rx_rd_ready),
    .rx_enable          (1'b1),
    .local_mac          (local_mac),
    .ethertype          (ethertype),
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
    .ev_hdr_drop        (),
    .ev_seg_crc_err     (),
    .ev_fcs_err         (),
    .ev_len_err         ()
  );

  hold_buffer #(
    .HOLD_SEGMENTS (HOLD_SEGMENTS)
  ) u_hold_buffer (
    .clk         (rx_core_clk),
    .rst_n       (port_core_rst_n[0]),
    .scan_en     (1'b0),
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
    .rst_n              (port_core_rst_n[0]),
    .scan_en            (1'b0),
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
    .rec_avail          (rec_avail),
    .rd_req             (rd_req),
    .rd_ack             (rd_ack),
    .rec_done           (rec_done),
    .mem_req            (mem_req),
    .mem_we             (mem_we),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .ev_record          (),
    .ev_seg_room_drop   (),
    .ev_rec_drop        ()
  );

  sram_512x32 u_sample_buf (
    .clk         (rx_core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .req         (mem_req),
    .we          (mem_we),
    .addr        (mem_addr),
    .wdata       (mem_wdata),
    .rdata       (sample_rdata),
    .bist_mode   (1'b0),
    .bist_busy   (1'b0),
    .bist_req    (1'b0),
    .bist_we     (1'b0),
    .bist_addr   (9'd0),
    .bist_wdata  (32'd0),
    .bist_check  (1'b0),
    .bist_expect (32'd0),
    .bist_clear  (1'b0),
    .bist_fail   (collar_fail)
  );

  // RUN SETTINGS
  int      seed = 1;
  int      frames = 64;
  int      phase_start_ps = 0;
  string   host_mode = "quiet";
  bit      contend;
  int      errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // REFERENCE MODEL
  // Every macro write is predicted with its address, and every word that the
  // host reads back is predicted too, so a path that stores nothing or stores
  // the wrong words cannot pass.
  typedef struct {
    logic [8:0]  address;
    logic [31:0] data;
    bit          segment_end;             // fourth word of a segment
  } write_t;

  typedef struct {
    realtime sampled;                     // REF_CLK edge that samples the last CRC di-bit
    bit      carrier_low;                 // that di-bit came with CRS_DV low
  } flight_t;

  write_t      expected_writes[$];
  logic [31:0] expected_reads[$];
  flight_t     in_flight[$];
  logic [8:0]  record_base = '0;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      crc = (crc[0] ^ value[i]) ? (crc >> 1) ^ 16'h8408 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      crc = (crc[0] ^ value[i]) ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  task automatic check_crc_functions();
    string text;
    logic [15:0] crc16;
    logic [31:0] crc32;
    text  = "123456789";
    crc16 = 16'hFFFF;
    crc32 = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc16 = crc16_byte(crc16, text[i]);
      crc32 = crc32_byte(crc32, text[i]);
    end
    if (crc16 != 16'h6F91 || ~crc32 != 32'hCBF4_3926)
      fail($sformatf("bench CRC check values %04h %08h", crc16, ~crc32));
  endtask

  // statistics
  int  segments_sent = 0;
  int  segments_good = 0;
  int  segments_stored = 0;
  int  words_read = 0;
  int  read_conflicts = 0;
  real worst_high_ns = 0.0;
  real worst_low_ns = 0.0;
  real sum_high_ns = 0.0;
  real sum_low_ns = 0.0;
  int  count_high = 0;
  int  count_low = 0;

  // RMII DRIVER
  realtime edge_time;

  // The PHY changes RXD and CRS_DV 2 to 13 ns after a REF_CLK edge, and the
  // next edge samples them.
  task automatic drive(input logic [1:0] value, input logic carrier);
    @(posedge ref_clk);
    edge_time = $realtime;
    #($urandom_range(int'(INPUT_MIN_NS * 1000.0), int'(INPUT_MAX_NS * 1000.0)) / 1000.0);
    rxd    = value;
    crs_dv = carrier;
  endtask

  task automatic drive_idle(input int dibits);
    repeat (dibits)
      drive(2'b00, 1'b0);
  endtask

  task automatic send_frame();
    logic [7:0]  bytes[$];
    logic [7:0]  data[14];
    logic [15:0] crc16;
    logic [31:0] crc32;
    logic [31:0] segment_words[MAX_SEGMENTS][4];
    bit          good[MAX_SEGMENTS];
    int          segments;
    int          stored;
    int          toggle_nibbles;
    bit          shifted;
    bit          fcs_bad;
    bit          crc_drop;
    int          dibits;
    logic [31:0] status;

    segments       = $urandom_range(3, MAX_SEGMENTS);
    toggle_nibbles = $urandom_range(0, 24);
    shifted        = $urandom_range(0, 99) < SHIFTED_TOGGLE_PCT;
    fcs_bad        = $urandom_range(0, 99) < FCS_BAD_PCT;

    // header
    for (int b = 0; b < 6; b++)
      bytes.push_back(local_mac[8*b +: 8]);
    for (int b = 0; b < 6; b++)
      bytes.push_back(8'($urandom));
    bytes.push_back(ethertype[15:8]);
    bytes.push_back(ethertype[7:0]);
    bytes.push_back(8'd0);
    bytes.push_back(8'(segments));

    // segments, some with a broken CRC
    stored   = 0;
    crc_drop = 1'b0;
    for (int s = 0; s < segments; s++) begin
      crc16 = 16'hFFFF;
      for (int b = 0; b < 14; b++) begin
        data[b] = 8'($urandom);
        crc16 = crc16_byte(crc16, data[b]);
      end
      good[s] = $urandom_range(0, 99) >= SEGMENT_BAD_PCT;
      if (!good[s])
        crc16 ^= 16'(1) << $urandom_range(0, 15);
      for (int b = 0; b < 14; b++)
        bytes.push_back(data[b]);
      bytes.push_back(crc16[7:0]);
      bytes.push_back(crc16[15:8]);
      segment_words[s][0] = {data[3], data[2], data[1], data[0]};
      segment_words[s][1] = {data[7], data[6], data[5], data[4]};
      segment_words[s][2] = {data[11], data[10], data[9], data[8]};
      segment_words[s][3] = {16'(s), data[13], data[12]};
      if (good[s])
        stored++;
      else
        crc_drop = 1'b1;
    end

    // FCS
    crc32 = 32'hFFFF_FFFF;
    foreach (bytes[i])
      crc32 = crc32_byte(crc32, bytes[i]);
    crc32 = ~crc32;
    if (fcs_bad)
      crc32 ^= 32'(1) << $urandom_range(0, 31);
    for (int b = 0; b < 4; b++)
      bytes.push_back(crc32[8*b +: 8]);

    // expected macro writes and host reads
    status        = '0;
    status[6:0]   = 7'(stored);
    status[14:8]  = 7'(segments);
    status[16]    = fcs_bad;
    status[17]    = crc_drop;
    expected_reads.push_back(status);
    begin
      int j;
      j = 0;
      for (int s = 0; s < segments; s++) begin
        if (!good[s])
          continue;
        for (int w = 0; w < 4; w++) begin
          expected_writes.push_back('{9'(record_base + 1 + 4 * j + w), segment_words[s][w], w == 3});
          expected_reads.push_back(segment_words[s][w]);
        end
        j++;
      end
    end
    expected_writes.push_back('{record_base, status, 1'b0});
    record_base    += 9'(1 + 4 * stored);
    segments_sent  += segments;
    segments_good  += stored;

    // preamble, with a few 00 di-bits while the PHY locks
    repeat ($urandom_range(0, 3))
      drive(2'b00, 1'b1);
    repeat (31)
      drive(2'b01, 1'b1);
    drive(2'b11, 1'b1);

    // Data. Over the last nibbles the PHY toggles CRS_DV, low on the first
    // di-bit of each nibble. A shifted toggle, low on the second di-bit,
    // samples a word's last di-bit with CRS_DV low, which the receiver must
    // hold for a cycle. The frame's last di-bit stays high in both.
    dibits = 4 * bytes.size();
    for (int i = 0; i < dibits; i++) begin
      logic [1:0] value;
      logic       carrier;
      int         segment;
      value   = bytes[i / 4][2 * (i % 4) +: 2];
      carrier = 1'b1;
      if (i >= dibits - 2 * toggle_nibbles && i != dibits - 1)
        carrier = (i % 2 == 0) == shifted;
      drive(value, carrier);
      segment = (i + 1) / 64 - 2;
      if ((i + 1) % 64 == 0 && segment >= 0 && segment < segments && good[segment])
        in_flight.push_back('{edge_time + 2 * REF_HALF_NS, !carrier});
    end
  endtask

  // MACRO MONITOR
  // The wrapper's macro pins are watched at the macro clock, with the same
  // condition on which the kit's model writes.
  always @(posedge u_sample_buf.u_macro.A_CLK) begin
    if (u_sample_buf.u_macro.A_BIST_EN)
      fail("A_BIST_EN high");
    if (u_sample_buf.u_macro.A_MEN && u_sample_buf.u_macro.A_WEN) begin
      write_t expected;
      if (expected_writes.size() == 0) begin
        fail($sformatf("unexpected write %08h at %0d", u_sample_buf.u_macro.A_DIN, u_sample_buf.u_macro.A_ADDR));
      end else begin
        expected = expected_writes.pop_front();
        if (u_sample_buf.u_macro.A_ADDR != expected.address || u_sample_buf.u_macro.A_DIN != expected.data)
          fail($sformatf("write %08h at %0d, expected %08h at %0d", u_sample_buf.u_macro.A_DIN,
                         u_sample_buf.u_macro.A_ADDR, expected.data, expected.address));
        if (expected.segment_end) begin
          if (in_flight.size() == 0) begin
            fail("fourth word written before its last CRC di-bit was sent");
          end else begin
            flight_t flight;
            real     latency;
            flight  = in_flight.pop_front();
            latency = $realtime - flight.sampled;
            segments_stored++;
            if (latency <= 0.0)
              fail($sformatf("fourth word written %0.3f ns after its last CRC di-bit", latency));
            if (flight.carrier_low) begin
              count_low++;
              sum_low_ns += latency;
              if (latency > worst_low_ns)
                worst_low_ns = latency;
            end else begin
              count_high++;
              sum_high_ns += latency;
              if (latency > worst_high_ns)
                worst_high_ns = latency;
            end
          end
        end
      end
    end
  end

  // A good segment still waiting 1 us after its last di-bit was lost.
  always @(posedge ref_clk) begin
    if (in_flight.size() > 0 && $realtime - in_flight[0].sampled > 1000.0) begin
      fail("segment not stored within 1 us");
      void'(in_flight.pop_front());
    end
  end

  // HOST READER
  // Reads a record as host_out does: the status word first, then 4S words,
  // then rec_done. Without contention no read is requested while a good
  // segment is on its way to the buffer. With contention each request is
  // held until taken, at about line rate, so that reads meet drain writes.
  int  issue_left = 0;
  int  reads_open = 0;
  bit  reading_status = 1'b0;
  bit  in_record = 1'b0;
  int  rest = 0;
  bit  [1:0] data_due = '0;

  always @(posedge rx_core_clk) begin
    bit taken;
    bit allowed;
    rec_done <= 1'b0;
    if (port_core_rst_n[0]) begin
      taken = rd_req && rd_ack;
      if (rd_req && drain_valid)
        read_conflicts++;

      // returned words
      if (data_due[1]) begin
        words_read++;
        if (expected_reads.size() == 0) begin
          fail($sformatf("unexpected read data %08h", sample_rdata));
        end else begin
          logic [31:0] expected;
          expected = expected_reads.pop_front();
          if (sample_rdata != expected)
            fail($sformatf("read %08h, expected %08h", sample_rdata, expected));
        end
        if (reading_status) begin
          reading_status = 1'b0;
          issue_left     = 4 * int'(sample_rdata[6:0]);
          reads_open     = issue_left;
          if (issue_left == 0) begin
            rec_done  <= 1'b1;
            in_record = 1'b0;
            rest      = 2;
          end
        end else begin
          reads_open--;
          if (reads_open == 0) begin
            rec_done  <= 1'b1;
            in_record = 1'b0;
            rest      = 2;
          end
        end
      end
      data_due = {data_due[0], taken};
      if (taken)
        issue_left--;

      // next record; rec_avail trails rec_done by two cycles
      if (rest > 0) begin
        rest--;
      end else if (!in_record && rec_avail) begin
        in_record      = 1'b1;
        reading_status = 1'b1;
        issue_left     = 1;
      end

      // request
      allowed = contend || in_flight.size() == 0;
      if (issue_left > 0 && allowed)
        rd_req <= contend ? (rd_req && !taken) || $urandom_range(0, 15) == 0 : $urandom_range(0, 3) == 0;
      else
        rd_req <= 1'b0;
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("phase_ps=%d", phase_start_ps));
    void'($value$plusargs("host=%s", host_mode));
    void'($urandom(seed));
    contend = host_mode == "busy";
    local_mac = {16'($urandom), 32'($urandom)};
    ethertype = 16'($urandom);
    check_crc_functions();

    #100.0;
    rst_n = 1'b1;
    wait (port_core_rst_n[0] && port_ref_rst_n[0]);
    drive_idle(8);

    for (int k = 0; k < frames; k++) begin
      int phase_ps;
      while (in_flight.size() > 0)
        drive_idle(1);
      phase_ps = (phase_start_ps + k * 20000 / frames) % 20000;
      @(posedge ref_clk);
      core_hold_until = $realtime + 4 * REF_HALF_NS + phase_ps / 1000.0;
      drive_idle($urandom_range(48, 96));
      send_frame();
      drive_idle(8);
    end

    // let the host read everything back
    begin
      realtime give_up;
      give_up = $realtime + 200_000.0;
      while ((expected_writes.size() > 0 || expected_reads.size() > 0 || in_flight.size() > 0) && $realtime < give_up)
        drive_idle(1);
    end
    if (expected_writes.size() > 0)
      fail($sformatf("%0d predicted writes never came", expected_writes.size()));
    if (expected_reads.size() > 0)
      fail($sformatf("%0d predicted words never read", expected_reads.size()));
    if (segments_stored != segments_good || segments_good == 0)
      fail($sformatf("%0d of %0d good segments stored", segments_stored, segments_good));
    if (!contend && read_conflicts > 0)
      fail($sformatf("%0d reads requested during a drain write without contention", read_conflicts));

    $display("run: host %s, seed %0d, %0d frames, core clock edge %0.3f to %0.3f ns after a REF_CLK edge",
             host_mode, seed, frames, phase_start_ps / 1000.0,
             ((phase_start_ps + (frames - 1) * 20000 / frames) % 20000) / 1000.0);
    $display("segments: %0d sent, %0d good, %0d stored; %0d words read back, %0d requests met a drain write",
             segments_sent, segments_good, segments_stored, words_read, read_conflicts);
    $display("last CRC di-bit with CRS_DV high: worst %0.3f ns, mean %0.3f ns over %0d segments",
             worst_high_ns, count_high > 0 ? sum_high_ns / count_high : 0.0, count_high);
    $display("last CRC di-bit with CRS_DV low: worst %0.3f ns, mean %0.3f ns over %0d segments",
             worst_low_ns, count_low > 0 ? sum_low_ns / count_low : 0.0, count_low);
    $display("RESULT host=%s worst_ns=%0.3f sum_ns=%0.3f segments=%0d conflicts=%0d errors=%0d",
             host_mode, worst_high_ns > worst_low_ns ? worst_high_ns : worst_low_ns,
             sum_high_ns + sum_low_ns, count_high + count_low, read_conflicts, errors);
    $display("RUN %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
