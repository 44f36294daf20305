module lupine_tb;
  import lupine_model_pkg::*;

  // PINS
  logic        REF_CLK = 0;
  logic        HOST_CLK = 0;
  logic        CORE_CLK = 0;
  logic        RST_N = 1;
  logic        TEST_MODE = 0;
  logic        SCAN_EN = 0;
  logic        BIST_START = 0;
  wire         BIST_DONE;
  wire         BIST_FAIL;
  logic [1:0]  rxd [PORTS];
  logic        crs_dv [PORTS];
  wire  [1:0]  txd [PORTS];
  wire         tx_en [PORTS];
  logic [15:0] HOST_IN_DATA = 0;
  logic        HOST_IN_VALID = 0;
  wire         HOST_IN_READY;
  wire  [15:0] HOST_OUT_DATA;
  wire         HOST_OUT_VALID;
  logic        HOST_OUT_READY = 0;

  lupine_chip dut (
    .REF_CLK(REF_CLK),
    .HOST_CLK(HOST_CLK),
    .CORE_CLK(CORE_CLK),
    .RST_N(RST_N),
    .TEST_MODE(TEST_MODE),
    .SCAN_EN(SCAN_EN),
    .BIST_START(BIST_START),
    .BIST_DONE(BIST_DONE),
    .BIST_FAIL(BIST_FAIL),
    .RMII0_RXD(rxd[0]),
    .RMII0_CRS_DV(crs_dv[0]),
    .RMII0_TXD(txd[0]),
    .RMII0_TX_EN(tx_en[0]),
    .RMII1_RXD(rxd[1]),
    .RMII1_CRS_DV(crs_dv[1]),
    .RMII1_TXD(txd[1]),
    .RMII1_TX_EN(tx_en[1]),
    .RMII2_RXD(rxd[2]),
    .RMII2_CRS_DV(crs_dv[2]),
    .RMII2_TXD(txd[2]),
    .RMII2_TX_EN(tx_en[2]),
    .RMII3_RXD(rxd[3]),
    .RMII3_CRS_DV(crs_dv[3]),
    .RMII3_TXD(txd[3]),
    .RMII3_TX_EN(tx_en[3]),
    .RMII4_RXD(rxd[4]),
    .RMII4_CRS_DV(crs_dv[4]),
    .RMII4_TXD(txd[4]),
    .RMII4_TX_EN(tx_en[4]),
    .RMII5_RXD(rxd[5]),
    .RMII5_CRS_DV(crs_dv[5]),
    .RMII5_TXD(txd[5]),
    .RMII5_TX_EN(tx_en[5]),
    .HOST_IN_DATA(HOST_IN_DATA),
    .HOST_IN_VALID(HOST_IN_VALID),
    .HOST_IN_READY(HOST_IN_READY),
    .HOST_OUT_DATA(HOST_OUT_DATA),
    .HOST_OUT_VALID(HOST_OUT_VALID),
    .HOST_OUT_READY(HOST_OUT_READY)
  );

  // BENCH STATE
  chip_model model;
  string test_name;
  int seed;
  real period_ns;
  longint ref_offset_ps;
  longint host_offset_ps;
  longint host_period_ps;
  longint core_offset_ps;
  longint ref_edge_ps;
  longint host_edge_ps;
  longint limit_ps;
  event ref_sample;
  event host_sample;
  bit started;
  bit checking;            // outputs are judged
  bit rst_low;             // RST_N is low
  bit bist_quiet;          // BIST surely holds ports, host_in and host_out
  bit host_out_cut;        // host_out was reset since the last sample
  bit reset_window;        // a reset of host_out may act any moment now
  bit test_clock;          // the test-mode sequence drives CORE_CLK
  bit pins_taken;          // the test-mode sequence drives the host pins

  bit rx_busy [PORTS];
  bit rx_stream [PORTS];
  bit rx_hold [PORTS];
  int rx_segments [PORTS];
  int rx_error_pct;
  int rx_toggle_pct;
  int next_id [PORTS];
  bit rate_window;
  longint rate_open;
  longint rate_close;

  host_packet host_queue[$];
  host_packet host_recent[$];
  bit host_in_hold;
  int host_in_epoch;
  int host_in_idle_pct;
  int host_out_ready_pct;
  bit gc_stream [PORTS];
  bit gc_stream_busy [PORTS];
  int gc_words [PORTS];
  longint last_host_out_ps;
  longint last_record_header_ps [PORTS];
  longint core_edge_ps;       // last rising CORE_CLK edge
  longint bist_done_edge_ps;  // CORE_CLK edge that raised BIST_DONE
  int bist_ends;

  // CLOCKS
  // Each generator keeps its own edge times in ps and raises a sample event
  // 100 ps ahead of every rising edge, where outputs are judged.
  task automatic run_ref_clock();
    longint t;
    t = ref_offset_ps;
    #(ref_offset_ps / 1000.0);
    forever begin
      now_ps = t;
      ref_edge_ps = t;
      REF_CLK = 1;
      #10.0;
      t += 10_000;
      now_ps = t;
      REF_CLK = 0;
      #9.9;
      t += 9_900;
      now_ps = t;
      ->ref_sample;
      #0.1;
      t += 100;
    end
  endtask

  task automatic run_host_clock();
    longint t;
    longint high;
    high = host_period_ps / 2;
    t = host_offset_ps;
    #(host_offset_ps / 1000.0);
    forever begin
      now_ps = t;
      host_edge_ps = t;
      HOST_CLK = 1;
      #(high / 1000.0);
      t += high;
      now_ps = t;
      HOST_CLK = 0;
      #((host_period_ps - high - 100) / 1000.0);
      t += host_period_ps - high - 100;
      now_ps = t;
      ->host_sample;
      #0.1;
      t += 100;
    end
  endtask

  task automatic run_core_clock();
    longint t;
    longint high;
    high = core_period_ps / 2;
    t = core_offset_ps;
    #(core_offset_ps / 1000.0);
    forever begin
      now_ps = t;
      core_edge_ps = t;
      if (!test_clock) CORE_CLK = 1;
      #(high / 1000.0);
      t += high;
      now_ps = t;
      if (!test_clock) CORE_CLK = 0;
      #((core_period_ps - high) / 1000.0);
      t += core_period_ps - high;
    end
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // Edge number k (1, 2, ...) of a clock after time t, or -1 when an edge
  // lies so close to t that the order in the simulator decides.
  function automatic longint edge_after(longint t, longint offset, longint period, int k);
    longint first;
    if (t < offset) first = offset;
    else first = offset + ((t - offset) / period + 1) * period;
    if (first - t < 500 || t - (first - period) < 500) return -1;
    return first + (k - 1) * period;
  endfunction

  always @(posedge BIST_DONE) bist_done_edge_ps = core_edge_ps;

  task automatic wait_ref(int cycles);
    repeat (cycles) @(posedge REF_CLK);
  endtask

  task automatic wait_until_ps(longint t);
    while (now_ps < t) @(posedge HOST_CLK);
  endtask

  // RECEIVE DRIVERS
  function automatic logic [47:0] random_mac();
    logic [31:0] high;
    high = rand32();
    return {high[15:0], rand32() & 32'hFFFF_FFFE};
  endfunction

  function automatic rx_frame new_frame(int port, int segments);
    rx_frame frame;
    frame = new(port, next_id[port]);
    next_id[port] = (next_id[port] + 1) & 16'hFFFF;
    frame.segments = segments;
    frame.destination = model.ports[port].local_mac();
    frame.source = model.ports[port].peer_mac();
    frame.ethertype = model.ports[port].register(REG_ETHERTYPE);
    return frame;
  endfunction

  function automatic void add_random_error(rx_frame frame);
    case (rand_range(0, 11))
      0: frame.bad_crc_mask[rand_range(0, frame.segments - 1)] = 1;
      1: frame.bad_fcs = 1;
      2: frame.cut_dibits = rand_range(0, 16 * (5 + 4 * frame.segments) - 1);
      3: frame.cut_dibits = 16 * rand_range(4, 4 + 4 * frame.segments);
      4: frame.extra_dibits = rand_range(1, 40);
      5: frame.extra_dibits = 16 * rand_range(1, 3);
      6: frame.destination = frame.destination ^ (48'h1 << rand_range(0, 47));
      7: frame.ethertype ^= 16'h0100;
      8: frame.segments = (rand_range(0, 1) == 1) ? rand_range(65, 127) : rand_range(0, 2);
      9: frame.control_high = rand32() & 9'h1FF;
      10: frame.preamble_error = rand_range(1, 2);
      default: frame.bad_crc_mask = {rand32(), rand32()};
    endcase
    if (frame.segments < 3 || frame.segments > 64) frame.body_segments = 3;
  endfunction

  function automatic rx_frame stream_frame(int port);
    rx_frame frame;
    frame = new_frame(port, rx_segments[port]);
    if (chance(rx_error_pct)) add_random_error(frame);
    if (chance(rx_toggle_pct)) frame.toggle_nibbles = rand_range(1, 6);
    return frame;
  endfunction

  task automatic rx_drive(int port);
    rx_frame frame;
    port_model state;
    longint t_sample;
    int data_index;
    rxd[port] = 2'b00;
    crs_dv[port] = 0;
    while (!started) @(posedge REF_CLK);
    state = model.ports[port];
    forever begin
      frame = null;
      if (rx_hold[port]) ;
      else if (state.to_send.size() > 0) frame = state.next_frame();
      else if (rx_stream[port]) frame = stream_frame(port);
      if (frame == null) begin
        rx_busy[port] = 0;
        @(posedge REF_CLK);
        continue;
      end
      rx_busy[port] = 1;
      if (frame.dibits.size() == 0) frame.build();
      frame.expect_outcome(state.local_mac(), state.register(REG_ETHERTYPE), state.rx_enabled());
      if (!state.history[REG_CONTROL].stable_since(now_ps) || !state.history[REG_ETHERTYPE].stable_since(now_ps)
          || !state.history[REG_LOCAL_MAC_LO].stable_since(now_ps) || !state.history[REG_LOCAL_MAC_HI].stable_since(now_ps))
        frame.optional = 1;
      if (frame.start_edge_ps > 0) begin
        if (ref_edge_ps > frame.start_edge_ps - 2 * REF_PERIOD_PS) begin
          `LUPINE_FAIL(("BENCH FAIL bench: port %0d frame %0d missed its start edge at %0.3f us", port, frame.id, frame.start_edge_ps / 1.0e6))
        end
        while (ref_edge_ps < frame.start_edge_ps - 2 * REF_PERIOD_PS) @(posedge REF_CLK);
      end
      state.in_flight = frame;
      state.flying = 1;
      if (rate_window && now_ps >= rate_open && now_ps + frame.dibits.size() * REF_PERIOD_PS < rate_close)
        frame.in_rate_window = 1;
      for (int i = 0; i < frame.dibits.size(); i++) begin
        @(posedge REF_CLK);
        #1;
        rxd[port] = frame.dibits[i];
        crs_dv[port] = frame.carrier[i];
        t_sample = ref_edge_ps + REF_PERIOD_PS;
        data_index = i - frame.data_first;
        if (i == 0) frame.t_start = t_sample;
        if (i == frame.data_first - 1) frame.t_sfd = t_sample;
        if (data_index == 63) frame.t_header = t_sample;
        if (data_index >= 127 && data_index < frame.data_dibits && (data_index + 1) % 64 == 0 && (data_index + 1) / 64 - 2 < MAX_SEGMENTS)
          frame.t_segment[(data_index + 1) / 64 - 2] = t_sample;
        if (i == frame.data_first + frame.data_dibits + 1) begin
          frame.t_end = t_sample;
          state.flying = 0;
          state.frame_ended(frame);
          if (!frame.optional && state.rx_config_changed_after(frame.t_start)) begin
            `LUPINE_FAIL(("BENCH FAIL bench: port %0d receive configuration changed during frame %0d", port, frame.id))
          end
        end
      end
    end
  endtask

  // TRANSMIT MONITORS
  task automatic tx_monitor(int port);
    logic [1:0] dibits[$];
    bit in_frame;
    bit gap_known;                    // a frame ended on the pins while checking
    int low_cycles;
    in_frame = 0;
    gap_known = 0;
    low_cycles = 0;
    forever begin
      @(ref_sample);
      if (!checking) begin
        in_frame = 0;
        gap_known = 0;
        continue;
      end
      if (tx_en[port] && (rst_low || bist_quiet)) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: TX_EN high at %0.3f us while the chip is held in reset", port, ref_edge_ps / 1.0e6))
      end
      if (tx_en[port]) begin
        if (!in_frame) begin
          // the gap holds across resets as well, unlike the model's spacing checks
          if (gap_known && low_cycles < 48) begin
            `LUPINE_FAIL(("BENCH FAIL port %0d: TX_EN low for %0d REF_CLK cycles before the frame at %0.3f us, at least 48 required",
                          port, low_cycles, ref_edge_ps / 1.0e6))
          end
          in_frame = 1;
          dibits.delete();
          model.ports[port].tx_frame_started(ref_edge_ps, low_cycles);
        end
        dibits.push_back(txd[port]);
      end else begin
        if (in_frame) begin
          in_frame = 0;
          model.ports[port].tx_frame_ended(dibits, ref_edge_ps);
          gap_known = 1;
          low_cycles = 0;
        end
        low_cycles++;
        if (txd[port] != 2'b00) begin
          `LUPINE_FAIL(("BENCH FAIL port %0d: TXD %b while TX_EN is low at %0.3f us", port, txd[port], ref_edge_ps / 1.0e6))
        end
      end
    end
  endtask

  // HOST-IN DRIVER
  // Null tests stay simple: Verilator 5.046 miscompiles a handle compared
  // with null inside a larger expression, so a flag tracks the packet.
  task automatic host_in_drive();
    host_packet packet;
    bit busy;
    int index;
    int half;
    int epoch;
    int idle;
    bit fire;
    longint t;
    busy = 0;
    epoch = 0;
    index = 0;
    half = 0;
    idle = 0;
    forever begin
      @(host_sample);
      if (pins_taken) continue;
      fire = HOST_IN_VALID && HOST_IN_READY && !rst_low;
      @(posedge HOST_CLK);
      t = host_edge_ps;
      if (fire && busy && epoch == host_in_epoch) begin
        if (index == 0 && half == 1) begin
          packet.t_header = t;
          model.host_in_header(packet);
        end
        half = 1 - half;
        if (half == 0) index++;
        if (index == packet.words.size()) begin
          packet.t_last = t;
          model.host_in_done(packet);
          host_recent.push_back(packet);
          if (host_recent.size() > 64) void'(host_recent.pop_front());
          busy = 0;
        end
      end
      #1;
      if (epoch != host_in_epoch) begin
        busy = 0;
        epoch = host_in_epoch;
        HOST_IN_VALID = 0;
      end
      if (!busy && !host_in_hold && host_queue.size() > 0 && (!HOST_IN_VALID || fire)) begin
        packet = host_queue.pop_front();
        busy = 1;
        index = 0;
        half = 0;
        idle = packet.idle_before;
        if (packet.only_if_pending && !model.ports[packet.port].pending_sure(now_ps + 1_000_000)) begin
          packet.skipped = 1;
          busy = 0;
        end
      end
      if (!busy) HOST_IN_VALID = 0;
      else if (HOST_IN_VALID && !fire) ;
      else if (idle > 0) begin
        idle--;
        HOST_IN_VALID = 0;
      end else if (host_in_idle_pct > 0 && chance(host_in_idle_pct)) HOST_IN_VALID = 0;
      else begin
        HOST_IN_VALID = 1;
        HOST_IN_DATA = half ? packet.words[index][31:16] : packet.words[index][15:0];
      end
    end
  endtask

  // HOST-OUT MONITOR
  task automatic host_out_monitor();
    bit waiting;
    logic [15:0] held;
    waiting = 0;
    held = 0;
    forever begin
      @(host_sample);
      if (!checking) continue;
      if (rst_low || bist_quiet) begin
        if (HOST_OUT_VALID) begin
          `LUPINE_FAIL(("BENCH FAIL HOST_OUT_VALID high at %0.3f us while host_out is held in reset", host_edge_ps / 1.0e6))
        end
        if (HOST_IN_READY) begin
          `LUPINE_FAIL(("BENCH FAIL HOST_IN_READY high at %0.3f us while host_in is held in reset", host_edge_ps / 1.0e6))
        end
        waiting = 0;
        continue;
      end
      if (host_out_cut || reset_window) begin
        host_out_cut = 0;
        waiting = 0;
      end
      if (waiting && (!HOST_OUT_VALID || HOST_OUT_DATA != held)) begin
        `LUPINE_FAIL(("BENCH FAIL host-out dropped valid or changed data before its transfer at %0.3f us", host_edge_ps / 1.0e6))
      end
      if (HOST_OUT_VALID && HOST_OUT_READY) begin
        last_host_out_ps = host_edge_ps + host_period_ps;
        model.host_out_transfer(HOST_OUT_DATA, host_edge_ps + host_period_ps);
        if (model.packet_words.size() == 1 && !model.have_low && model.packet_words[0][31:28] == 4'(PKT_RECORD)) begin
          if (model.packet_words[0][27:24] < PORTS) last_record_header_ps[model.packet_words[0][27:24]] = model.packet_t_header;
        end
      end
      waiting = HOST_OUT_VALID && !HOST_OUT_READY;
      held = HOST_OUT_DATA;
    end
  endtask

  task automatic host_out_ready_drive();
    forever begin
      @(posedge HOST_CLK);
      #1;
      if (pins_taken) continue;
      HOST_OUT_READY = (host_out_ready_pct >= 100) ? 1'b1 : chance(host_out_ready_pct);
    end
  endtask

  // HOST PACKETS
  function automatic host_packet send(host_packet packet);
    host_queue.push_back(packet);
    return packet;
  endfunction

  function automatic host_packet cfg_write(int port, int address, logic [31:0] value);
    host_packet packet;
    packet = new(PKT_CFG_WRITE, port, address, 1);
    packet.words.push_back(value);
    return send(packet);
  endfunction

  function automatic read_request cfg_read(int port, int address);
    host_packet packet;
    packet = new(PKT_CFG_READ, port, address, 0);
    packet.request = new();
    void'(send(packet));
    return packet.request;
  endfunction

  function automatic host_packet swap(int port);
    return cfg_write(port, REG_COMMAND, 32'h1);
  endfunction

  function automatic host_packet soft_reset(int port);
    return cfg_write(port, REG_COMMAND, 32'h2);
  endfunction

  // Every word carries the write's version in bits 15:8, the part of a
  // segment's fourth word that is sent, so that banks can be told apart.
  function automatic logic [31:0] command_word(int port, int offset);
    logic [31:0] noise;
    noise = rand32();
    return {noise[31:16], 8'(model.ports[port].gc_version), 8'(offset)};
  endfunction

  function automatic host_packet gc_write(int port, int offset, int length);
    host_packet packet;
    model.ports[port].gc_version++;
    packet = new(PKT_GC_WRITE, port, offset, length);
    for (int i = 0; i < length; i++) packet.words.push_back(command_word(port, (offset + i) % BANK_WORDS));
    return send(packet);
  endfunction

  task automatic wait_sent(host_packet packet);
    while (packet.t_last == 0 && !packet.skipped) @(posedge HOST_CLK);
  endtask

  task automatic wait_answer(read_request request, longint timeout_ps);
    longint give_up;
    give_up = now_ps + timeout_ps;
    while (!request.answered && now_ps < give_up) @(posedge HOST_CLK);
    if (!request.answered) begin
      `LUPINE_FAIL(("BENCH FAIL no answer to the read of port %0d register %h by %0.3f us", request.port, request.address, now_ps / 1.0e6))
    end
  endtask

  task automatic wait_host_idle();
    while (host_queue.size() > 0 || HOST_IN_VALID) @(posedge HOST_CLK);
  endtask

  task automatic wait_records(longint timeout_ps);
    longint give_up;
    bit waiting;
    give_up = now_ps + timeout_ps;
    forever begin
      waiting = 0;
      for (int p = 0; p < PORTS; p++) if (model.ports[p].expected.size() > 0 || rx_busy[p]) waiting = 1;
      if (!waiting || now_ps > give_up) break;
      @(posedge HOST_CLK);
    end
  endtask

  task automatic wait_reads(longint timeout_ps);
    longint give_up;
    give_up = now_ps + timeout_ps;
    wait_host_idle();
    while (model.outstanding_reads() > 0 && now_ps < give_up) @(posedge HOST_CLK);
  endtask

  // GATE-COMMAND STREAM
  task automatic gc_stream_run(int port);
    host_packet command;
    port_model state;
    int epoch;
    while (!started) @(posedge HOST_CLK);
    state = model.ports[port];
    forever begin
      gc_stream_busy[port] = 0;
      @(posedge HOST_CLK);
      if (!gc_stream[port] || state.pending || state.in_reset_at(now_ps) != 0 || host_in_hold) continue;
      gc_stream_busy[port] = 1;
      epoch = host_in_epoch;
      void'(gc_write(port, 0, gc_words[port]));
      command = swap(port);
      while (command.t_last == 0 && gc_stream[port] && epoch == host_in_epoch) @(posedge HOST_CLK);
      while (state.pending && gc_stream[port] && epoch == host_in_epoch) @(posedge HOST_CLK);
    end
  endtask

  // Stop one port's command stream and let its last swap be taken.
  task automatic quiet_port(int port);
    longint give_up;
    gc_stream[port] = 0;
    while (gc_stream_busy[port]) @(posedge HOST_CLK);
    give_up = now_ps + 100_000_000;
    while ((model.ports[port].pending || model.ports[port].take_unconfirmed) && now_ps < give_up) @(posedge HOST_CLK);
  endtask

  task automatic quiet_all();
    longint give_up;
    bit waiting;
    for (int p = 0; p < PORTS; p++) gc_stream[p] = 0;
    for (int p = 0; p < PORTS; p++) while (gc_stream_busy[p]) @(posedge HOST_CLK);
    give_up = now_ps + 100_000_000;
    forever begin
      waiting = 0;
      for (int p = 0; p < PORTS; p++) if (model.ports[p].pending || model.ports[p].take_unconfirmed) waiting = 1;
      if (!waiting || now_ps > give_up) break;
      @(posedge HOST_CLK);
    end
  endtask

  task automatic stop_gc_streams();
    for (int p = 0; p < PORTS; p++) gc_stream[p] = 0;
    for (int p = 0; p < PORTS; p++) while (gc_stream_busy[p]) @(posedge HOST_CLK);
  endtask

  task automatic stop_rx_streams();
    for (int p = 0; p < PORTS; p++) rx_stream[p] = 0;
    for (int p = 0; p < PORTS; p++) while (rx_busy[p] || model.ports[p].to_send.size() > 0) @(posedge REF_CLK);
  endtask

  // CONFIGURATION
  task automatic configure_port(int port, int tx_segments, bit rx_enable, bit tx_enable);
    logic [47:0] local_mac;
    logic [47:0] peer_mac;
    local_mac = {16'h02A0 | 16'(port), rand32()};
    peer_mac = random_mac();
    void'(cfg_write(port, REG_LOCAL_MAC_LO, local_mac[31:0]));
    void'(cfg_write(port, REG_LOCAL_MAC_HI, {16'h0, local_mac[47:32]}));
    void'(cfg_write(port, REG_PEER_MAC_LO, peer_mac[31:0]));
    void'(cfg_write(port, REG_PEER_MAC_HI, {16'h0, peer_mac[47:32]}));
    void'(cfg_write(port, REG_ETHERTYPE, 32'h88B5 + port));
    void'(cfg_write(port, REG_TX_SEGMENTS, tx_segments));
    void'(cfg_write(port, REG_TX_PERIOD, 0));
    void'(cfg_write(port, REG_CONTROL, {30'h0, tx_enable, rx_enable}));
    gc_words[port] = 4 * tx_segments;
  endtask

  // Wait until the configuration has surely reached the chip.
  task automatic settle_configuration();
    wait_host_idle();
    wait_until_ps(now_ps + HOST_IN_DELAY_PS);
  endtask

  // RESETS
  function automatic void forget_recent(longint t);
    foreach (host_recent[i]) if (host_recent[i].t_last > t - HOST_IN_DELAY_PS) model.host_in_lost(host_recent[i]);
  endfunction

  // RST_N low for 100 ns, starting a given number of ps after the next REF_CLK edge.
  task automatic pulse_reset(longint phase_ps, longint length_ps);
    longint t_fall;
    longint t_release;
    @(posedge REF_CLK);
    t_fall = ref_edge_ps + phase_ps;
    host_in_hold = 1;
    host_in_epoch++;
    host_queue.delete();
    #(phase_ps / 1000.0);
    RST_N = 0;
    rst_low = 1;
    now_ps = t_fall;
    model.chip_reset(t_fall);
    model.host_out_reset();
    forget_recent(t_fall);
    #1;
    check_reset_outputs("RST_N low");
    #((length_ps - 1000) / 1000.0);
    RST_N = 1;
    rst_low = 0;
    host_out_cut = 1;
    host_in_hold = 0;
    if (!BIST_START) fork check_ready_rises("RST_N"); join_none
    t_release = rst_release_edge(t_fall + length_ps);
    if (!BIST_START && t_release > 0) fork check_ready_edge(t_release, "RST_N"); join_none
  endtask

  // host_in leaves reset within 3 + 1 core cycles and 3 HOST_CLK cycles.
  task automatic check_ready_rises(string after);
    longint t0;
    t0 = now_ps;
    while (!HOST_IN_READY && now_ps < t0 + 5 * core_period_ps + 4 * host_period_ps) @(posedge HOST_CLK);
    #1;
    if (!HOST_IN_READY && !rst_low && !bist_quiet) begin
      `LUPINE_FAIL(("BENCH FAIL HOST_IN_READY still low %0.1f ns after %s", (now_ps - t0) / 1000.0, after))
    end
  endtask

  // HOST_IN_READY rises on the fifth HOST_CLK edge after the CORE_CLK edge
  // that releases host_in's core side, and not before.
  task automatic check_ready_edge(longint release_ps, string after);
    longint rise;
    int epoch;
    rise = edge_after(release_ps, host_offset_ps, host_period_ps, 5);
    if (rise < 0) return;
    epoch = host_in_epoch;
    do @(host_sample); while (host_edge_ps + host_period_ps < rise);
    if (epoch != host_in_epoch || rst_low || bist_quiet) return;
    if (HOST_IN_READY !== 1'b0) begin
      `LUPINE_FAIL(("BENCH FAIL HOST_IN_READY %b before the fifth HOST_CLK edge after the release by %s", HOST_IN_READY, after))
    end
    @(host_sample);
    if (epoch != host_in_epoch || rst_low || bist_quiet) return;
    if (HOST_IN_READY !== 1'b1) begin
      `LUPINE_FAIL(("BENCH FAIL HOST_IN_READY %b after the fifth HOST_CLK edge after the release by %s", HOST_IN_READY, after))
    end
  endtask

  // The core logic leaves reset on the third CORE_CLK edge after RST_N rises,
  // and that edge releases the ports' and host_in's core side.
  function automatic longint rst_release_edge(longint rise_ps);
    return edge_after(rise_ps, core_offset_ps, core_period_ps, 3);
  endfunction

  task automatic check_reset_outputs(string when);
    for (int p = 0; p < PORTS; p++)
      if (tx_en[p] !== 1'b0) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: TX_EN %b just after %s", p, tx_en[p], when))
      end
    if (HOST_IN_READY !== 1'b0 || HOST_OUT_VALID !== 1'b0) begin
      `LUPINE_FAIL(("BENCH FAIL HOST_IN_READY %b HOST_OUT_VALID %b just after %s", HOST_IN_READY, HOST_OUT_VALID, when))
    end
    if (when == "RST_N low" && (BIST_DONE !== 1'b0 || BIST_FAIL !== 1'b0)) begin
      `LUPINE_FAIL(("BENCH FAIL BIST_DONE %b BIST_FAIL %b just after %s", BIST_DONE, BIST_FAIL, when))
    end
  endtask

  // Soft reset of one port, with the packets that must meet it queued behind.
  task automatic soft_reset_port(int port);
    host_packet command;
    command = soft_reset(port);
    wait_sent(command);
  endtask

  task automatic wait_out_of_reset(int port);
    read_request request;
    for (int tries = 0; tries < 40; tries++) begin
      request = cfg_read(port, REG_STATUS);
      wait_answer(request, 100_000_000);
      if (request.answered && !request.value[STATUS_IN_RESET]) return;
    end
    `LUPINE_FAIL(("BENCH FAIL port %0d: IN_RESET still set at %0.3f us", port, now_ps / 1.0e6))
  endtask

  task automatic step(string what);
    $display("  %0.1f us: %s", now_ps / 1.0e6, what);
  endtask

  // END OF A RUN
  task automatic drain(longint timeout_ps);
    longint give_up;
    bit waiting;
    stop_gc_streams();
    stop_rx_streams();
    give_up = now_ps + timeout_ps;
    forever begin
      wait_ns(1000);
      waiting = 0;
      for (int p = 0; p < PORTS; p++) if (model.ports[p].expected.size() > 0) waiting = 1;
      if (!waiting && host_queue.size() == 0) break;
      if (now_ps > give_up) break;
      if (now_ps > last_host_out_ps + 6_000_000 && host_queue.size() == 0 && !HOST_OUT_VALID) break;
    end
  endtask

  task automatic read_all_counters();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < COUNTERS; c++) void'(cfg_read(p, REG_COUNTERS + c));
    end
    void'(cfg_read(GLOBAL_PORT, REG_HOST_IN_ERR));
    wait_reads(40_000_000);
  endtask

  task automatic finish();
    model.finish_run();
    $display("run %s seed %0d: %0.1f us simulated, %0d records, %0d host-out packets, %0d reads answered",
             test_name, seed, now_ps / 1.0e6, model.records_seen, model.packets_seen, model.reads_answered);
    for (int p = 0; p < PORTS; p++)
      $display("  port %0d: %0d frames sent, %0d records (%0d with room drops, %0d empty, %0d aborted, %0d dropped), %0d TX frames (%0d cut), %0d swaps taken, %0d SWAP_REFUSED",
               p, model.ports[p].frames_sent, model.ports[p].records_seen, model.ports[p].room_drop_records,
               model.ports[p].empty_records, model.ports[p].aborted_records, model.ports[p].record_drops,
               model.ports[p].tx_frames_seen, model.ports[p].tx_frames_cut, model.ports[p].swaps_taken, model.ports[p].refused_seen);
    $display("  %0d gate-command writes and %0d swaps refused", model.writes_refused, model.swaps_refused);
    if (fail_count > 0) begin
      $display("BENCH FAIL test=%s: %0d mismatches", test_name, fail_count);
      $error("test %s failed", test_name);
    end else $display("BENCH PASS");
    $finish;
  endtask

  // Hold a port's receive side between frames, for a configuration change.
  task automatic hold_rx(int port);
    rx_hold[port] = 1;
    while (rx_busy[port]) @(posedge REF_CLK);
  endtask

  // STREAM SETUP
  task automatic start_traffic(int segments_low, int segments_high, bit rx_on, bit tx_on);
    for (int p = 0; p < PORTS; p++) hold_rx(p);
    for (int p = 0; p < PORTS; p++) begin
      rx_segments[p] = rand_range(segments_low, segments_high);
      configure_port(p, rand_range(segments_low, segments_high), rx_on, tx_on);
    end
    settle_configuration();
    for (int p = 0; p < PORTS; p++) begin
      rx_stream[p] = rx_on;
      rx_hold[p] = 0;
      gc_stream[p] = tx_on;
    end
  endtask

  // TEST: WORKLOAD
  // Six ports receive back-to-back frames and transmit back to back, while
  // the host rewrites every port's commands for each frame and reads every
  // record. line_rate_pct is the least over ports and directions of words
  // carried against words offered at full rate in the window.
  task automatic test_workload();
    int segments [PORTS] = '{64, 64, 40, 16, 7, 3};
    real worst;
    real pct;
    host_out_ready_pct = 100;
    for (int p = 0; p < PORTS; p++) begin
      configure_port(p, segments[p], 1, 1);
      rx_segments[p] = segments[p];
    end
    settle_configuration();
    rate_open = now_ps + 2_000_000;
    rate_close = rate_open + 186_000_000;
    rate_window = 1;
    for (int p = 0; p < PORTS; p++) begin
      rx_stream[p] = 1;
      gc_stream[p] = 1;
    end
    wait_until_ps(rate_open);
    for (int p = 0; p < PORTS; p++) model.ports[p].tx_rate_open = 1;
    wait_until_ps(rate_close);
    for (int p = 0; p < PORTS; p++) model.ports[p].tx_rate_open = 0;
    drain(40_000_000);
    read_all_counters();
    worst = 1000.0;
    for (int p = 0; p < PORTS; p++) begin
      pct = model.ports[p].tx_rate_pct();
      $display("  port %0d: transmit %0.2f %%, receive %0.2f %% (%0d of %0d words)", p, pct, model.ports[p].rx_rate_pct(),
               model.ports[p].rx_carried_words, model.ports[p].rx_sent_words);
      if (pct < 0.0 || model.ports[p].rx_rate_pct() < 0.0) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: no line-rate window measured", p))
      end
      if (pct >= 0.0 && pct < worst) worst = pct;
      pct = model.ports[p].rx_rate_pct();
      if (pct >= 0.0 && pct < worst) worst = pct;
    end
    if (worst > 100.0) worst = 100.0;
    $display("FIGURE line_rate_pct %0.2f", worst);
  endtask

  // TEST: LATENCY
  // The 150 ns limit ends inside the chip, at the sample buffer, which the
  // pins do not show. What they show is the first moment a record can be
  // read: its status is written after its last stored word. Each frame is
  // therefore cut two REF_CLK cycles after the last CRC di-bit of the segment
  // under test (CRS_DV toggling over the last nibbles, as a PHY emptying its
  // buffer does), and the figure is the time from that di-bit's sampling edge
  // to the first HOST_CLK edge with the record's header valid. Nothing else
  // uses host_out then, and no host read touches that buffer while the
  // segment is in flight, so the figure bounds the segment latency from above.
  // It includes the end-of-frame detection (40 ns), the status write, the
  // status read by host_out and its crossing to HOST_CLK.
  task automatic test_latency();
    longint window_from[$];
    longint window_to[$];
    rx_frame frame;
    int left;
    host_out_ready_pct = 100;
    for (int p = 0; p < PORTS; p++) configure_port(p, 3, 1, 0);
    settle_configuration();

    // per port: one segment deep in a long frame, four of the first eight,
    // a record cut after its header and a whole frame
    for (int p = 0; p < PORTS; p++) begin
      int positions[$];
      positions.push_back(10 * p + rand_range(10, 13));
      for (int k = 0; k < 4; k++) positions.push_back((p % 2 == 0) ? 2 * k : 2 * k + 1);
      positions.push_back(-2);
      positions.push_back(-1);
      foreach (positions[i]) begin
        int k;
        k = positions[i];
        frame = new_frame(p, k >= 0 ? rand_range((k < 2) ? 3 : k + 1, 64) : rand_range(3, 8));
        frame.toggle_nibbles = rand_range(1, 4);
        if (k >= 0) begin
          frame.cut_dibits = 16 * (8 + 4 * k);
          frame.latency_segment = k;
        end else if (k == -2) begin
          frame.cut_dibits = 64;
          frame.latency_segment = MAX_SEGMENTS;
        end
        frame.build();
        model.ports[p].plan_frame(frame);
      end
    end

    // start a frame only if its record cannot meet another one on host-out
    left = 0;
    for (int p = 0; p < PORTS; p++) left += model.ports[p].plan.size();
    while (left > 0) begin
      @(posedge REF_CLK);
      for (int p = 0; p < PORTS; p++) begin
        longint frame_end;
        longint record_done;
        int record_words;
        bit clear;
        if (model.ports[p].plan.size() == 0 || rx_busy[p] || model.ports[p].to_send.size() > 0) continue;
        frame = model.ports[p].first_planned();
        frame_end = now_ps + (frame.data_first + frame.data_dibits + 3) * REF_PERIOD_PS;
        if (frame.latency_segment < 0) record_words = 4 * frame.segments + 2;
        else if (frame.latency_segment >= MAX_SEGMENTS) record_words = 2;
        else record_words = 4 * (frame.latency_segment + 1) + 2;
        record_done = frame_end + record_words * 2 * host_period_ps + 1_500_000;
        clear = 1;
        foreach (window_from[i]) if (frame_end - 500_000 < window_to[i] && record_done > window_from[i]) clear = 0;
        if (!clear) continue;
        window_from.push_back(frame_end - 500_000);
        window_to.push_back(record_done);
        model.ports[p].send(model.ports[p].next_planned());
        rx_busy[p] = 1;
        left--;
      end
    end
    drain(40_000_000);
    read_all_counters();
    begin
      longint worst;
      longint header_worst;
      int samples;
      worst = 0;
      header_worst = 0;
      samples = 0;
      for (int p = 0; p < PORTS; p++) begin
        samples += model.ports[p].latency_samples;
        if (model.ports[p].latency_worst > worst) worst = model.ports[p].latency_worst;
        if (model.ports[p].header_latency_worst > header_worst) header_worst = model.ports[p].header_latency_worst;
      end
      $display("  %0d segments measured; a record cut after its header is readable %0.1f ns after the last header di-bit",
               samples, header_worst / 1000.0);
      if (samples < 6 * 5) begin
        `LUPINE_FAIL(("BENCH FAIL only %0d segment latencies measured", samples))
      end
      $display("FIGURE segment_latency_ns %0.1f", worst / 1000.0);
    end
  endtask

  // TEST: SWAP
  task automatic swap_port_run(int port, longint stop_at);
    port_model state;
    host_packet command;
    host_packet write;
    int words;
    state = model.ports[port];
    words = gc_words[port];
    while (now_ps < stop_at) begin
      while (state.pending && now_ps < stop_at) @(posedge HOST_CLK);
      if (now_ps >= stop_at) break;

      // refused: no accepted write since the last taken swap
      if (state.armed && !state.shadow_written && chance(30)) begin
        command = swap(port);
        command.expect_refused = 1;
        wait_sent(command);
      end

      // whole or partial shadow write, then a swap at a random point of the frame
      if (chance(70) || !state.armed) void'(gc_write(port, 0, words));
      else void'(gc_write(port, rand_range(0, BANK_WORDS - 1), rand_range(1, words)));
      wait_ns(rand_range(0, 4 * words * 320));
      command = swap(port);
      command.expect_accepted = 1;
      wait_sent(command);

      // writes and swaps while the swap is surely pending are refused
      if (chance(60)) begin
        write = gc_write(port, rand_range(0, BANK_WORDS - 1), rand_range(1, 8));
        write.only_if_pending = 1;
        write.expect_refused = 1;
        wait_sent(write);
        if (!write.skipped) begin
          command = swap(port);
          command.expect_refused = 1;
          wait_sent(command);
        end
      end
    end
  endtask

  int swap_runs_done;

  task automatic test_swap();
    longint stop_at;
    rx_error_pct = 20;
    host_out_ready_pct = 90;
    host_in_idle_pct = 10;
    for (int p = 0; p < PORTS; p++) begin
      configure_port(p, rand_range(6, 16), 1, 1);
      rx_segments[p] = rand_range(3, 10);
    end
    settle_configuration();
    for (int p = 0; p < PORTS; p++) rx_stream[p] = 1;
    stop_at = now_ps + 150_000_000;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        begin
          swap_port_run(port, stop_at);
          swap_runs_done++;
        end
      join_none
    end
    wait_until_ps(stop_at + 1_000_000);
    while (swap_runs_done < PORTS) @(posedge HOST_CLK);
    wait_host_idle();
    drain(40_000_000);
    read_all_counters();
    if (model.writes_refused < 2 || model.swaps_refused < PORTS) begin
      `LUPINE_FAIL(("BENCH FAIL the swap run refused only %0d writes and %0d swaps", model.writes_refused, model.swaps_refused))
    end
  endtask

  // TEST: ERRORS
  function automatic rx_frame error_frame(int port, int kind);
    rx_frame frame;
    frame = new_frame(port, rand_range(3, 6));
    case (kind)
      0: ;
      1: frame.bad_crc_mask[rand_range(0, frame.segments - 1)] = 1;
      2: frame.bad_crc_mask = '1;
      3: frame.bad_fcs = 1;
      4: frame.cut_dibits = rand_range(1, 63);
      5: frame.cut_dibits = 16 * (4 + 4 * rand_range(1, frame.segments - 1));
      6: frame.cut_dibits = 16 * (4 + 4 * rand_range(0, frame.segments - 1)) + 2 * rand_range(1, 31);
      7: frame.extra_dibits = 32;
      8: frame.extra_dibits = 4 * rand_range(1, 3);
      9: frame.extra_dibits = 1;
      10: frame.destination = frame.destination ^ (48'h1 << rand_range(0, 47));
      11: frame.ethertype = frame.ethertype ^ 16'h0001;
      12: begin
        frame.segments = rand_range(0, 2);
        frame.body_segments = 3;
      end
      13: begin
        frame.segments = (rand_range(0, 1) == 1) ? 65 : 127;
        frame.body_segments = 3;
      end
      14: frame.control_high = 9'h1FF;
      15: frame.preamble_error = 1;
      16: frame.preamble_dibits = 7;
      17: frame.toggle_nibbles = rand_range(1, 6);
      18: frame.cut_dibits = 64;
      19: frame.cut_dibits = 16 * (4 + 4 * frame.segments) + rand_range(1, 15);
      20: frame.cut_dibits = rand_range(0, 15);
      21: frame.leading_zeros = rand_range(1, 12);
      22: frame.carrier_glitch = 1;
      23: frame.preamble_error = 2;
      24: frame.cut_dibits = 16 * rand_range(1, 3);
      default: ;
    endcase
    return frame;
  endfunction

  task automatic test_errors();
    rx_frame frame;
    host_out_ready_pct = 80;
    for (int p = 0; p < PORTS; p++) configure_port(p, rand_range(3, 8), 1, 1);
    settle_configuration();
    for (int p = 0; p < PORTS; p++) gc_stream[p] = 1;
    for (int p = 0; p < PORTS; p++) begin
      int kinds[$];
      for (int k = 0; k <= 24; k++) kinds.push_back(k);
      for (int k = 0; k < kinds.size(); k++) begin
        int other;
        int held;
        other = rand_range(0, kinds.size() - 1);
        held = kinds[k];
        kinds[k] = kinds[other];
        kinds[other] = held;
      end
      foreach (kinds[k]) begin
        frame = error_frame(p, kinds[k]);
        if (chance(30)) frame.toggle_nibbles = rand_range(1, 4);
        frame.gap_dibits = rand_range(48, 120);
        model.ports[p].send(frame);
      end
    end

    // receive disabled: frames are dropped and not counted
    begin
      int port;
      port = rand_range(0, PORTS - 1);
      while (model.ports[port].to_send.size() > 10) @(posedge REF_CLK);
      hold_rx(port);
      void'(cfg_write(port, REG_CONTROL, 32'h2));
      settle_configuration();
      frame = error_frame(port, 0);
      model.ports[port].send_first(frame);
      model.ports[port].send_first(error_frame(port, 0));
      rx_hold[port] = 0;
      while (frame.t_end == 0) @(posedge REF_CLK);
      hold_rx(port);
      void'(cfg_write(port, REG_CONTROL, 32'h3));
      settle_configuration();
      rx_hold[port] = 0;
    end
    stop_rx_streams();
    drain(40_000_000);
    read_all_counters();
  endtask

  // TEST: OVERFLOW
  task automatic test_overflow();
    rx_frame frame;
    host_out_ready_pct = 0;
    for (int p = 0; p < PORTS; p++) configure_port(p, 3, 1, 0);
    settle_configuration();

    // Fill every port with the host stopped. After two 64-segment frames
    // 2 to 14 words are left for any host_out read-ahead up to 16 words, so
    // a frame of bad segments gets an empty record, the next frame runs out
    // of room (its last segment bad) and frames cut after their header then
    // find no word for their status.
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2; i++) model.ports[p].send(new_frame(p, 64));
      frame = new_frame(p, 3);
      frame.bad_crc_mask = '1;
      model.ports[p].send(frame);
      frame = new_frame(p, 5);
      frame.bad_crc_mask[4] = 1;
      model.ports[p].send(frame);
      for (int i = 0; i < 6; i++) begin
        frame = new_frame(p, 3);
        frame.cut_dibits = 64;
        model.ports[p].send(frame);
      end
      frame = new_frame(p, 3);
      frame.bad_crc_mask[0] = 1;
      model.ports[p].send(frame);
    end
    for (int p = 0; p < PORTS; p++) while (rx_busy[p] || model.ports[p].to_send.size() > 0) @(posedge REF_CLK);

    // throttled host: room comes back a word at a time while frames arrive
    host_out_ready_pct = 20;
    for (int p = 0; p < 4; p++) begin
      rx_segments[p] = 5;
      rx_stream[p] = 1;
    end
    wait_ns(15_000);
    stop_rx_streams();
    host_out_ready_pct = 100;
    drain(150_000_000);
    read_all_counters();
    for (int p = 0; p < PORTS; p++) model.ports[p].finish_receive();
    for (int p = 0; p < PORTS; p++)
      if (model.ports[p].room_drop_records == 0 || model.ports[p].record_drops == 0 || model.ports[p].empty_records == 0) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: the overflow run made %0d records with room drops, %0d empty records and %0d record drops",
                      p, model.ports[p].room_drop_records, model.ports[p].empty_records, model.ports[p].record_drops))
      end

    // Reads while records back up on every port: each answer may wait for
    // one record only, since host_out alternates when both wait.
    host_out_ready_pct = 30;
    for (int p = 0; p < PORTS; p++) begin
      rx_segments[p] = 3;
      rx_stream[p] = 1;
    end
    wait_ns(20_000);
    for (int i = 0; i < 4; i++) begin
      void'(cfg_read(GLOBAL_PORT, REG_ID));
      void'(cfg_read(i, REG_CONTROL));
    end
    wait_reads(60_000_000);
    stop_rx_streams();
    host_out_ready_pct = 100;
    drain(150_000_000);
    read_all_counters();
  endtask

  // After BIST a port's REF_CLK logic leaves reset on the third REF_CLK edge
  // after the CORE_CLK edge that releases its core side, and then searches
  // only once it has sampled CRS_DV low at two edges. A frame whose first
  // di-bit is sampled at the fourth edge after the release is therefore
  // ignored, and one sampled at the fifth is received. The ports take turns.
  task automatic release_frames(longint release_ps);
    rx_frame frames [PORTS];
    bit sent [PORTS];
    longint first_edge;
    int k;
    first_edge = edge_after(release_ps, ref_offset_ps, REF_PERIOD_PS, 1);
    if (first_edge < 0) begin
      step("no release frames: a REF_CLK edge meets the release edge");
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      sent[p] = 0;
      if (rx_busy[p] || model.ports[p].to_send.size() > 0) continue;
      k = 4 + (p + bist_ends) % 2;
      frames[p] = new_frame(p, 3);
      frames[p].start_edge_ps = first_edge + (k - 1) * REF_PERIOD_PS;
      frames[p].before_search = k == 4;
      model.ports[p].send(frames[p]);
      sent[p] = 1;
    end
    bist_ends++;
    for (int p = 0; p < PORTS; p++) if (sent[p]) while (frames[p].t_end == 0) @(posedge REF_CLK);
  endtask

  // TEST: BIST
  localparam longint BIST_CYCLES = 5_138;  // first CORE_CLK edge that samples BIST_START to the edge raising BIST_DONE

  // The sequencer counts eight core cycles from the third edge after the one
  // that samples BIST_START, and eight more up to the edge raising BIST_DONE.
  // RST_N must clear a count that it cuts, or the next run comes out short.
  typedef enum {UNCUT, CUT_IN_ENTER, CUT_IN_MARCH, CUT_IN_LEAVE} bist_cut_t;

  // RST_N falls at a random time between two CORE_CLK edges, at least 500 ps
  // clear of every CORE_CLK edge and at least one REF_CLK period from now.
  task automatic reset_between(longint from_ps, longint to_ps);
    longint t_fall;
    @(posedge REF_CLK);
    if (from_ps < ref_edge_ps + REF_PERIOD_PS) from_ps = ref_edge_ps + REF_PERIOD_PS;
    t_fall = from_ps + 500 + rand_range(0, int'(to_ps - from_ps) - 1_000);
    if (edge_after(t_fall, core_offset_ps, core_period_ps, 1) < 0) t_fall += 1_000;
    while (ref_edge_ps + 2 * REF_PERIOD_PS <= t_fall) @(posedge REF_CLK);
    pulse_reset(t_fall - ref_edge_ps - REF_PERIOD_PS, 100_000);
  endtask

  task automatic run_bist(int extra_edge_pct, bist_cut_t cut, bit from_reset, output longint duration);
    bit streaming [PORTS];
    longint t_start;
    longint t_done;
    longint give_up;
    longint phase_ps;
    longint release_ps;
    longint sample_edge_ps;
    read_request request;
    duration = 0;

    // The start is kept at least 500 ps clear of CORE_CLK edges, so the first
    // edge that samples BIST_START high is known: the next edge after its rise,
    // or the third after RST_N rises when BIST_START is high at the release.
    if (from_reset) begin
      BIST_START = 1;
      wait_ns(50);
      @(posedge REF_CLK);
      phase_ps = rand_range(0, 19_999);
      release_ps = ref_edge_ps + REF_PERIOD_PS + phase_ps + 100_000;
      if (rst_release_edge(release_ps) < 0) begin
        phase_ps += phase_ps < 1_000 ? 1_000 : -1_000;
        release_ps = ref_edge_ps + REF_PERIOD_PS + phase_ps + 100_000;
      end
      sample_edge_ps = rst_release_edge(release_ps);
      pulse_reset(phase_ps, 100_000);
    end else begin
      @(posedge CORE_CLK);
      #(rand_range(500, int'(core_period_ps) - 500) / 1000.0);
      sample_edge_ps = core_edge_ps + core_period_ps;
    end
    t_start = now_ps;
    BIST_START = 1;
    reset_window = 1;
    host_in_hold = 1;
    host_in_epoch++;
    host_queue.delete();
    model.bist_started(t_start);
    forget_recent(t_start);
    if (cut == CUT_IN_ENTER) begin
      fork
        begin
          wait_ns(100);
          BIST_START = 0;
        end
      join_none
      reset_between(sample_edge_ps + 3 * core_period_ps, sample_edge_ps + 10 * core_period_ps);
    end else begin
      wait_ns(100);
      BIST_START = 0;
      wait_ns(200);
      bist_quiet = 1;
      if (BIST_DONE !== 1'b0) begin
        `LUPINE_FAIL(("BENCH FAIL BIST_DONE %b while BIST runs", BIST_DONE))
      end
    end
    if (cut == CUT_IN_MARCH) begin
      wait_ns(rand_range(2_000, 20_000));
      bist_quiet = 0;
      pulse_reset(rand_range(0, 19_999), 100_000);
    end
    if (cut == CUT_IN_LEAVE) begin
      reset_between(sample_edge_ps + (BIST_CYCLES - 7) * core_period_ps, sample_edge_ps + BIST_CYCLES * core_period_ps);
      bist_quiet = 0;
    end
    if (cut != UNCUT) begin
      reset_window = 0;
      if (bist_done_edge_ps > sample_edge_ps) begin
        `LUPINE_FAIL(("BENCH FAIL BIST_DONE rose %0d core cycles after the first edge that sampled BIST_START, before RST_N",
          (bist_done_edge_ps - sample_edge_ps) / core_period_ps))
      end
      wait_ns(100);
      if (BIST_DONE !== 1'b0 || BIST_FAIL !== 1'b0) begin
        `LUPINE_FAIL(("BENCH FAIL BIST_DONE %b BIST_FAIL %b after RST_N stopped BIST", BIST_DONE, BIST_FAIL))
      end
      request = cfg_read(GLOBAL_PORT, REG_BIST_STATUS);
      wait_answer(request, 10_000_000);
      return;
    end
    host_in_hold = 0;
    request = cfg_read(GLOBAL_PORT, REG_BIST_STATUS);
    for (int p = 0; p < PORTS; p++) begin
      streaming[p] = rx_stream[p];
      rx_stream[p] = 0;
    end
    give_up = t_start + 400_000_000;
    while (BIST_DONE !== 1'b1 && now_ps < give_up) begin
      @(posedge CORE_CLK);
      if (extra_edge_pct > 0 && now_ps > t_start + 5_000_000 && chance(1)) begin
        BIST_START = 1;
        wait_ns(100);
        BIST_START = 0;
        extra_edge_pct = 0;
      end
      if (BIST_DONE !== 1'b0 && BIST_DONE !== 1'b1) begin
        `LUPINE_FAIL(("BENCH FAIL BIST_DONE unknown during BIST"))
      end
    end
    t_done = now_ps;
    bist_quiet = 0;
    model.host_out_reset();
    reset_window = 0;
    host_out_cut = 1;
    if (BIST_DONE !== 1'b1) begin
      `LUPINE_FAIL(("BENCH FAIL BIST_DONE never rose within 400 us"))
      return;
    end
    duration = t_done - t_start;
    model.bist_ended(t_done, BIST_FAIL);
    fork check_ready_rises("BIST_DONE"); join_none
    fork check_ready_edge(bist_done_edge_ps + core_period_ps, "BIST_DONE"); join_none
    release_frames(bist_done_edge_ps + core_period_ps);
    for (int p = 0; p < PORTS; p++) rx_stream[p] = streaming[p];
    if (bist_done_edge_ps - sample_edge_ps != BIST_CYCLES * core_period_ps) begin
      `LUPINE_FAIL(("BENCH FAIL BIST_DONE rose %0d core cycles after the first edge that sampled BIST_START, not %0d",
        (bist_done_edge_ps - sample_edge_ps) / core_period_ps, BIST_CYCLES))
    end
    if (BIST_FAIL !== 1'b0) begin
      `LUPINE_FAIL(("BENCH FAIL BIST_FAIL %b at BIST_DONE", BIST_FAIL))
    end
    $display("  BIST from %0.3f us took %0.3f us, BIST_DONE %0d core cycles after the first edge that sampled BIST_START",
      t_start / 1.0e6, duration / 1.0e6, (bist_done_edge_ps - sample_edge_ps) / core_period_ps);
    wait_answer(request, 10_000_000);
  endtask

  task automatic test_bist();
    longint first;
    longint second;
    longint ignored;
    int zero_port;
    host_packet packet;
    host_out_ready_pct = 100;
    start_traffic(3, 8, 1, 1);
    wait_ns(rand_range(8_000, 12_000));
    zero_port = rand_range(0, PORTS - 1);
    quiet_port(zero_port);
    step("BIST mid-traffic");
    run_bist(0, UNCUT, 0, first);

    // configuration and counters are kept, ports are disarmed and empty
    for (int p = 0; p < PORTS; p++)
      for (int a = REG_CONTROL; a <= REG_TX_PERIOD; a++) void'(cfg_read(p, a));
    wait_reads(20_000_000);
    wait_ns(rand_range(3_000, 8_000));
    for (int p = 0; p < PORTS; p++) void'(cfg_read(p, REG_STATUS));
    read_all_counters();

    // memories read 0 after BIST: one segment written, the rest sent as zeros
    void'(gc_write(zero_port, 0, 4));
    packet = swap(zero_port);
    packet.expect_accepted = 1;
    for (int p = 0; p < PORTS; p++) if (p != zero_port) gc_stream[p] = 1;
    wait_ns(rand_range(10_000, 14_000));
    gc_stream[zero_port] = 1;

    step("BIST with a second start edge");
    run_bist(100, UNCUT, 0, second);
    if (first > 0 && second > 0 && (second > first + 100_000 || second < first - 100_000)) begin
      `LUPINE_FAIL(("BENCH FAIL BIST with a second start edge took %0.3f us, without it %0.3f us", second / 1.0e6, first / 1.0e6))
    end
    for (int p = 0; p < PORTS; p++) gc_stream[p] = 1;
    wait_ns(rand_range(6_000, 10_000));

    step("RST_N during BIST");
    run_bist(0, CUT_IN_MARCH, 0, ignored);
    step("BIST_START high when RST_N is released");
    run_bist(0, UNCUT, 1, ignored);

    // A count left by either cut shortens the full run that follows.
    step("RST_N in the first eight cycles of BIST");
    run_bist(0, CUT_IN_ENTER, 0, ignored);
    step("RST_N in the last eight cycles of BIST");
    run_bist(0, CUT_IN_LEAVE, 0, ignored);
    step("BIST after the cuts");
    run_bist(0, UNCUT, 0, ignored);
    start_traffic(3, 6, 1, 1);
    wait_ns(8_000);
    step("drain");
    drain(40_000_000);
    read_all_counters();
  endtask

  // TEST: SOFT RESET
  task automatic test_softreset();
    int victim;
    host_packet packet;
    read_request request;
    rx_frame frame;
    host_out_ready_pct = 100;
    start_traffic(3, 6, 1, 1);
    wait_ns(10_000);

    // Reads wait in host_in until host_out takes their answer, so no read may
    // be in flight before a soft reset with requests right behind it.
    step("soft reset mid-traffic, a write behind it");
    victim = rand_range(0, PORTS - 1);
    quiet_port(victim);
    wait_reads(20_000_000);
    while (!model.ports[victim].tx_in_frame) @(posedge REF_CLK);
    wait_ref(rand_range(0, 100));
    packet = soft_reset(victim);
    packet = gc_write(victim, 0, 2);
    packet.expect_refused = 1;
    request = cfg_read(victim, REG_STATUS);
    wait_answer(request, 10_000_000);
    wait_out_of_reset(victim);
    void'(cfg_read(victim, REG_COUNTERS + CNT_GC_REFUSED));
    gc_stream[victim] = 1;
    wait_ns(rand_range(3_000, 6_000));

    // With host-out idle the STATUS answer comes within the reset.
    step("soft reset, a swap, a read and a configuration write behind it");
    victim = rand_range(0, PORTS - 1);
    quiet_port(victim);
    for (int p = 0; p < PORTS; p++) hold_rx(p);
    wait_records(20_000_000);
    wait_reads(20_000_000);
    packet = soft_reset(victim);
    packet = swap(victim);
    packet.expect_refused = 1;
    void'(cfg_read(victim, REG_STATUS));
    void'(cfg_write(victim, REG_ETHERTYPE, 32'h88B5 + 16 + victim));
    wait_out_of_reset(victim);
    void'(cfg_read(victim, REG_ETHERTYPE));
    void'(cfg_read(victim, REG_COUNTERS + CNT_SWAP_REFUSED));
    wait_reads(10_000_000);
    settle_configuration();
    for (int p = 0; p < PORTS; p++) rx_hold[p] = 0;
    gc_stream[victim] = 1;
    wait_ns(rand_range(3_000, 6_000));

    // Writes to an unused address space the commands: the write lands 360 ns
    // after the first command, past its 32 cycles, and 120 ns after the second.
    // The command streams stay off through the rounds on every port.
    step("second soft reset while the first runs, on every port");
    quiet_all();
    for (int port = 0; port < PORTS; port++) begin
      wait_reads(20_000_000);
      host_in_hold = 1;
      packet = soft_reset(port);
      for (int i = 0; i < 2; i++) void'(cfg_write(port, 'h0C, 32'h0));
      packet = soft_reset(port);
      void'(cfg_write(port, 'h0C, 32'h0));
      packet = gc_write(port, 0, 1);
      packet.expect_refused = 1;
      host_in_hold = 0;
      wait_sent(packet);
      wait_out_of_reset(port);
    end
    for (int p = 0; p < PORTS; p++) gc_stream[p] = 1;
    wait_ns(rand_range(3_000, 6_000));

    step("soft reset with a swap pending");
    victim = rand_range(0, PORTS - 1);
    quiet_port(victim);
    void'(cfg_write(victim, REG_CONTROL, 32'h1));
    packet = gc_write(victim, 0, gc_words[victim]);
    packet = swap(victim);
    packet.expect_accepted = 1;
    wait_sent(packet);
    packet = soft_reset(victim);
    wait_sent(packet);
    wait_out_of_reset(victim);
    void'(cfg_write(victim, REG_CONTROL, 32'h3));
    wait_ns(8_000);
    void'(cfg_read(victim, REG_STATUS));
    gc_stream[victim] = 1;

    step("soft reset during the port's record on host-out");
    victim = rand_range(0, PORTS - 1);
    stop_rx_streams();
    quiet_port(victim);
    host_out_ready_pct = 10;
    frame = new_frame(victim, 16);
    model.ports[victim].send(frame);
    while (frame.t_end == 0) @(posedge REF_CLK);
    begin
      longint give_up;
      give_up = now_ps + 60_000_000;
      while (last_record_header_ps[victim] < frame.t_end && now_ps < give_up) @(posedge HOST_CLK);
      if (last_record_header_ps[victim] < frame.t_end) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: the record of a 64-segment frame did not start on host-out", victim))
      end
    end
    wait_ns(rand_range(500, 3_000));
    packet = soft_reset(victim);
    wait_sent(packet);
    host_out_ready_pct = 100;
    wait_out_of_reset(victim);
    while (model.ports[victim].aborted_records == 0 && now_ps < packet.t_last + 40_000_000) @(posedge HOST_CLK);
    if (model.ports[victim].aborted_records == 0) begin
      `LUPINE_FAIL(("BENCH FAIL port %0d: no aborted record after a soft reset during its record", victim))
    end
    gc_stream[victim] = 1;
    for (int p = 0; p < PORTS; p++) rx_stream[p] = 1;
    wait_ns(5_000);

    // The SFD comes 640 ns after the frame starts, the command up to 1.2 us later.
    step("soft resets against the SFD of a frame, on every port");
    quiet_all();
    for (int round = 0; round < PORTS; round++) begin
      victim = round;
      rx_stream[victim] = 0;
      while (rx_busy[victim] || model.ports[victim].to_send.size() > 0) @(posedge REF_CLK);
      frame = new_frame(victim, 3);
      model.ports[victim].send(frame);
      while (!rx_busy[victim]) @(posedge REF_CLK);
      wait_ns(round * 200 + rand_range(0, 200));
      packet = soft_reset(victim);
      wait_sent(packet);
      wait_out_of_reset(victim);
      while (rx_busy[victim]) @(posedge REF_CLK);
      model.ports[victim].send(new_frame(victim, 3));
      rx_stream[victim] = 1;
    end

    // The hold starts two core cycles after host_in hands the command over
    // and lasts 32 cycles. A write is judged as its header leaves host_in.
    // That header and the command's data word take the same path from the
    // pins, so their distance carries over to the core, rounded to a whole
    // cycle by the pointer synchronizer. Headers 12 and 20 HOST_CLK cycles
    // behind the command (28.8 and 48 core cycles) are therefore judged in
    // cycle 27 or 28 of the hold and about 15 cycles after it. The interface
    // leaves open how much longer host_in takes over a header than over a
    // data word, and four cycles more would still meet the hold. A hold of
    // 26 cycles or fewer lets the first write through.
    step("gate-command writes timed inside and after a soft reset, on every port");
    for (int port = 0; port < PORTS; port++) begin
      host_packet command;
      host_packet early_write;
      host_packet late_write;
      read_request request;
      wait_reads(20_000_000);
      host_in_hold = 1;
      command = soft_reset(port);
      early_write = gc_write(port, 0, 1);
      early_write.idle_before = 10;
      early_write.timed_reset_state = 1;
      early_write.expect_refused = 1;
      late_write = gc_write(port, 0, gc_words[port]);
      late_write.idle_before = 4;
      late_write.timed_reset_state = 0;
      host_in_hold = 0;
      wait_sent(late_write);
      if (early_write.t_header - command.t_last != 12 * host_period_ps || late_write.t_header - command.t_last != 20 * host_period_ps) begin
        `LUPINE_FAIL(("BENCH FAIL bench: port %0d writes %0.0f and %0.0f ns behind the soft reset, not 240 and 400", port,
                      (early_write.t_header - command.t_last) / 1000.0, (late_write.t_header - command.t_last) / 1000.0))
      end
      wait_out_of_reset(port);
      request = cfg_read(port, REG_COUNTERS + CNT_GC_REFUSED);
      wait_answer(request, 20_000_000);
      if (request.answered && request.value != 1) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: GC_REFUSED %0d after writes 240 and 400 ns behind a soft reset, 1 expected", port, request.value))
      end
      packet = swap(port);
      packet.expect_accepted = 1;
      wait_sent(packet);
    end
    quiet_all();

    // A write swept across the end of the reset is either refused and
    // counted or written whole; the count read afterwards tells which.
    step("gate-command writes against the end of a soft reset, on every port");
    for (int round = 0; round < 2 * PORTS; round++) begin
      read_request request;
      victim = round % PORTS;
      wait_reads(20_000_000);
      host_in_hold = 1;
      packet = soft_reset(victim);
      void'(cfg_read(victim, REG_STATUS));
      for (int i = 0; i < 1 + (round + round / PORTS) % 4; i++) void'(cfg_write(victim, 'h0C, 32'h0));
      packet = gc_write(victim, 0, gc_words[victim]);
      packet.outcome_open = 1;
      packet.tag = round + 1;
      host_in_hold = 0;
      wait_sent(packet);
      wait_out_of_reset(victim);
      request = cfg_read(victim, REG_COUNTERS + CNT_GC_REFUSED);
      wait_answer(request, 20_000_000);
      model.ports[victim].resolve_open_write(request.value != 0);
      $display("  write %0.0f ns after the soft reset: %s", (packet.t_header - model.ports[victim].reset_commands[model.ports[victim].reset_commands.size() - 1]) / 1000.0,
               request.value != 0 ? "refused" : "written");
      packet = swap(victim);
      wait_sent(packet);
    end
    for (int p = 0; p < PORTS; p++) gc_stream[p] = 1;
    wait_ns(5_000);
    step("drain");
    drain(60_000_000);
    read_all_counters();
  endtask

  // TEST MODE
  // In capture mode every clock tree runs from the test clock at the CORE_CLK
  // pad, and each scan group takes every fourth rising edge, counted from the
  // release of RST_N. The bench learns the quarter of each output from its
  // first change and holds it to that quarter afterwards. It drives and reads
  // the host pins on those edges itself, without the model.
  localparam int PIN_SETS = 3 + PORTS;

  int test_edges;
  int set_quarter [PIN_SETS];
  int test_in_half;
  bit test_out_have_low;
  logic [15:0] test_out_low;
  logic [31:0] test_in_words[$];
  logic [31:0] test_out_words[$];
  logic [31:0] test_expected[$];
  logic [1:0] test_dibits [PORTS][80];
  int test_dibit_count [PORTS];

  // output pins that change together
  function automatic logic [16:0] pin_set(int set);
    case (set)
      0: return {15'd0, BIST_DONE, BIST_FAIL};
      1: return {16'd0, HOST_IN_READY};
      2: return {HOST_OUT_VALID, HOST_OUT_DATA};
      default: return {14'd0, tx_en[set - 3], txd[set - 3]};
    endcase
  endfunction

  function automatic string set_name(int set);
    case (set)
      0: return "BIST_DONE and BIST_FAIL";
      1: return "HOST_IN_READY";
      2: return "HOST_OUT_VALID and HOST_OUT_DATA";
      default: return $sformatf("TX_EN and TXD of port %0d", set - 3);
    endcase
  endfunction

  // One 10 ns period of the test clock, rising edge first
  task automatic test_cycle();
    logic [16:0] old_pins [PIN_SETS];
    logic [16:0] new_pins [PIN_SETS];
    logic [15:0] out_data;
    bit in_take;
    bit out_take;
    int quarter;
    for (int s = 0; s < PIN_SETS; s++) old_pins[s] = pin_set(s);
    in_take = HOST_IN_VALID && HOST_IN_READY;
    out_take = HOST_OUT_VALID && HOST_OUT_READY;
    out_data = HOST_OUT_DATA;
    quarter = test_edges % 4;
    CORE_CLK = 1;
    test_edges++;
    #1;
    for (int s = 0; s < PIN_SETS; s++) begin
      new_pins[s] = pin_set(s);
      if (new_pins[s] === old_pins[s]) continue;
      if (set_quarter[s] < 0) set_quarter[s] = quarter;
      else if (set_quarter[s] != quarter) begin
        `LUPINE_FAIL(("BENCH FAIL test mode: %s changed at test clock edge %0d (quarter %0d), before in quarter %0d",
                      set_name(s), test_edges, quarter, set_quarter[s]))
      end
    end

    // host-in transfers in the quarter of HOST_IN_READY
    if (quarter == set_quarter[1]) begin
      if (in_take) begin
        test_in_half = 1 - test_in_half;
        if (test_in_half == 0) void'(test_in_words.pop_front());
      end
      HOST_IN_VALID = test_in_words.size() > 0;
      if (HOST_IN_VALID) HOST_IN_DATA = test_in_half ? test_in_words[0][31:16] : test_in_words[0][15:0];
    end

    // host-out transfers in the quarter of HOST_OUT_VALID
    if (quarter == set_quarter[2] && out_take) begin
      if (test_out_have_low) test_out_words.push_back({out_data, test_out_low});
      test_out_low = out_data;
      test_out_have_low = !test_out_have_low;
    end

    for (int p = 0; p < PORTS; p++)
      if (quarter == set_quarter[3 + p] && tx_en[p] && test_dibit_count[p] < 80) begin
        test_dibits[p][test_dibit_count[p]] = txd[p];
        test_dibit_count[p]++;
      end
    #4;
    CORE_CLK = 0;
    #1;
    for (int s = 0; s < PIN_SETS; s++)
      if (pin_set(s) !== new_pins[s]) begin
        `LUPINE_FAIL(("BENCH FAIL test mode: %s changed at a falling test clock edge", set_name(s)))
      end
    #4;
  endtask

  function automatic void test_read(int port, int address, logic [31:0] value);
    test_in_words.push_back(header_word(PKT_CFG_READ, port, address, 0));
    test_expected.push_back(header_word(PKT_CFG_DATA, port, address, 1));
    test_expected.push_back(value);
  endfunction

  function automatic void test_write(int port, int address, logic [31:0] value);
    test_in_words.push_back(header_word(PKT_CFG_WRITE, port, address, 1));
    test_in_words.push_back(value);
  endfunction

  // Run the test clock until the expected host-out words are in.
  task automatic test_answers(string what);
    for (int i = 0; i < 4000 && test_out_words.size() < test_expected.size(); i++) test_cycle();
    repeat (40) test_cycle();
    if (test_out_words.size() != test_expected.size()) begin
      `LUPINE_FAIL(("BENCH FAIL test mode, %s: %0d host-out words, %0d expected", what, test_out_words.size(), test_expected.size()))
    end
    for (int i = 0; i < test_expected.size() && i < test_out_words.size(); i++)
      if (test_out_words[i] !== test_expected[i]) begin
        `LUPINE_FAIL(("BENCH FAIL test mode, %s: host-out word %0d is %h, expected %h", what, i, test_out_words[i], test_expected[i]))
      end
    test_out_words.delete();
    test_expected.delete();
  endtask

  task automatic test_capture_mode();
    read_request status [PORTS];
    logic [16:0] held [PIN_SETS];
    bit all_set;
    longint t;

    // every port armed on bank 1, then transmit stopped
    quiet_all();
    for (int attempt = 0; attempt < 3; attempt++) begin
      for (int p = 0; p < PORTS; p++) status[p] = cfg_read(p, REG_STATUS);
      wait_reads(20_000_000);
      all_set = 1;
      for (int p = 0; p < PORTS; p++)
        if (status[p].value[STATUS_ACTIVE_BANK] !== 1'b1) begin
          all_set = 0;
          void'(gc_write(p, 0, gc_words[p]));
          void'(swap(p));
        end
      if (all_set) break;
      settle_configuration();
      quiet_all();
    end
    for (int p = 0; p < PORTS; p++) void'(cfg_write(p, REG_CONTROL, 32'h1));
    settle_configuration();
    for (int quiet = 0; quiet < 200; quiet++) begin
      @(ref_sample);
      for (int p = 0; p < PORTS; p++) if (tx_en[p]) quiet = 0;
    end
    wait_reads(20_000_000);
    while (HOST_OUT_VALID || now_ps < last_host_out_ps + 2_000_000) @(posedge HOST_CLK);

    // capture mode entered, and RST_N pulsed, with the test clock stopped
    step("capture mode, RST_N with the test clock stopped");
    checking = 0;
    pins_taken = 1;
    HOST_IN_VALID = 0;
    HOST_OUT_READY = 1;
    @(negedge CORE_CLK);
    test_clock = 1;
    #20;
    TEST_MODE = 1;
    #20;
    RST_N = 0;
    rst_low = 1;
    #1;
    for (int s = 0; s < PIN_SETS; s++) held[s] = pin_set(s);
    if (held[0] !== '0 || held[1] !== '0 || held[2][16] !== 1'b0 || held[3] !== '0 || held[4] !== '0 || held[5] !== '0
        || held[6] !== '0 || held[7] !== '0 || held[8] !== '0) begin
      `LUPINE_FAIL(("BENCH FAIL test mode: outputs not at their reset values while RST_N is low and the test clock stopped"))
    end
    #99;
    RST_N = 1;
    rst_low = 0;

    // REF_CLK and HOST_CLK run on, and nothing may move without the test clock
    for (int s = 0; s < PIN_SETS; s++) held[s] = pin_set(s);
    wait_ns(300);
    for (int s = 0; s < PIN_SETS; s++)
      if (pin_set(s) !== held[s]) begin
        `LUPINE_FAIL(("BENCH FAIL test mode: %s changed with the test clock stopped", set_name(s)))
      end

    // registers read their reset values, and the first read goes in at once
    test_edges = 0;
    test_in_half = 0;
    test_out_have_low = 0;
    for (int s = 0; s < PIN_SETS; s++) set_quarter[s] = -1;
    test_in_words.delete();
    test_out_words.delete();
    test_expected.delete();
    for (int p = 0; p < PORTS; p++) test_dibit_count[p] = 0;
    test_read(GLOBAL_PORT, REG_ID, ID_VALUE);
    for (int p = 0; p < PORTS; p++) begin
      test_read(p, REG_STATUS, 32'h0);
      test_read(p, REG_CONTROL, 32'h0);
      test_read(p, REG_ETHERTYPE, 32'h0);
      test_read(p, REG_TX_SEGMENTS, 32'd3);
      test_read(p, REG_COUNTERS + CNT_TX_FRAMES, 32'h0);
    end
    test_read(GLOBAL_PORT, REG_BIST_STATUS, 32'h0);
    test_read(GLOBAL_PORT, REG_HOST_IN_ERR, 32'h0);
    test_answers("reads after RST_N");

    // frames on ports 0 and 3, one di-bit per pulse of their group
    step("capture mode, transmit");
    for (int p = 0; p < 4; p += 3) begin
      test_in_words.push_back(header_word(PKT_GC_WRITE, p, 0, 12));
      for (int i = 0; i < 12; i++) test_in_words.push_back({8'(p), 8'(i), 16'hA5C3});
      test_write(p, REG_CONTROL, 32'h2);
      test_write(p, REG_COMMAND, 32'h1);
    end
    test_expected.push_back(header_word(PKT_EVENT, 0, EVENT_SWAP_DONE, 0));
    test_expected.push_back(header_word(PKT_EVENT, 3, EVENT_SWAP_DONE, 0));
    for (int i = 0; i < 6000 && (test_dibit_count[0] < 80 || test_dibit_count[3] < 80); i++) test_cycle();
    if (test_out_words.size() == 2 && test_out_words[0] == test_expected[1]) test_out_words.reverse();
    test_answers("swaps");
    for (int p = 0; p < 4; p += 3) begin
      if (test_dibit_count[p] < 80) begin
        `LUPINE_FAIL(("BENCH FAIL test mode: port %0d sent %0d di-bits", p, test_dibit_count[p]))
        continue;
      end

      // preamble and SFD, then both MAC addresses, which RST_N cleared
      for (int i = 0; i < 80; i++)
        if (test_dibits[p][i] !== (i < 31 ? 2'b01 : i == 31 ? 2'b11 : 2'b00)) begin
          `LUPINE_FAIL(("BENCH FAIL test mode: port %0d di-bit %0d is %b", p, i, test_dibits[p][i]))
          break;
        end
    end
    for (int s = 0; s < PIN_SETS; s++)
      if (set_quarter[s] >= 0) $display("    %s in quarter %0d", set_name(s), set_quarter[s]);

    // back to functional mode, through RST_N with the clocks running
    step("functional mode again");
    t = longint'($realtime * 1000.0);
    RST_N = 0;
    rst_low = 1;
    now_ps = t;
    model.chip_reset(t);
    model.host_out_reset();
    forget_recent(t);
    host_in_hold = 1;
    host_in_epoch++;
    host_queue.delete();
    #20;
    TEST_MODE = 0;
    test_clock = 0;
    pins_taken = 0;
    checking = 1;
    wait_ns(150);
    RST_N = 1;
    rst_low = 0;
    host_out_cut = 1;
    host_in_hold = 0;
    fork check_ready_rises("RST_N after test mode"); join_none
    status[0] = cfg_read(GLOBAL_PORT, REG_ID);
    for (int p = 0; p < PORTS; p++) void'(cfg_read(p, REG_STATUS));
    wait_answer(status[0], 5_000_000);
    wait_reads(10_000_000);
  endtask

  // TEST: RUNT PREAMBLE
  // A preamble whose carrier ends before its SFD must leave no state, so the
  // next rise of CRS_DV skips the PHY's 00 di-bits again. Each frame waits for
  // its record before the next is sent, so that a lost frame is named.
  function automatic void put_runt_ahead(rx_frame frame, int zeros, int preamble, int gap);
    for (int i = 0; i < gap; i++) begin
      frame.dibits.push_front(2'b00);
      frame.carrier.push_front(0);
    end
    for (int i = 0; i < preamble; i++) begin
      frame.dibits.push_front(2'b01);
      frame.carrier.push_front(1);
    end
    for (int i = 0; i < zeros; i++) begin
      frame.dibits.push_front(2'b00);
      frame.carrier.push_front(1);
    end
    frame.data_first += zeros + preamble + gap;
  endfunction

  int runt_runs_done;

  task automatic runt_port_run(int port, int frames);
    rx_frame frame;
    bit runt;
    int zeros;
    int preamble;
    int gap;
    int records;
    longint give_up;
    for (int k = 0; k < frames; k++) begin
      frame = new_frame(port, rand_range(3, 5));
      frame.gap_dibits = 50;

      // runt and leading 00s, runt alone, leading 00s alone
      runt = k % 4 != 3;
      frame.leading_zeros = (k % 4 == 2) ? 0 : rand_range(1, 11);
      zeros = rand_range(0, 3);
      preamble = rand_range(1, 23);
      gap = chance(30) ? rand_range(2, 4) : rand_range(2, 200);

      // shortest and longest runt, gap and 00s first
      if (k == 0) begin
        zeros = 0;
        preamble = 1;
        gap = 2;
        frame.leading_zeros = 1;
      end else if (k == 1) begin
        zeros = 3;
        preamble = 23;
        gap = 200;
        frame.leading_zeros = 11;
      end
      frame.build();
      if (runt) put_runt_ahead(frame, zeros, preamble, gap);

      // send and wait for its record
      records = model.ports[port].records_seen;
      model.ports[port].send(frame);
      while (frame.t_end == 0) @(posedge REF_CLK);
      give_up = now_ps + 20_000_000;
      while (model.ports[port].records_seen == records && now_ps < give_up) @(posedge HOST_CLK);

      // The message is formatted only when it is printed, because Verilator
      // 5.046 shares a string local of an automatic task between forked calls.
      if (model.ports[port].records_seen == records && runt) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: no record within 20 us for good frame %0d with %0d leading 00s after a runt preamble (%0d di-bits 00, %0d di-bits 01, CRS_DV low for %0d cycles)",
                      port, frame.id, frame.leading_zeros, zeros, preamble, gap))
      end
      if (model.ports[port].records_seen == records && !runt) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: no record within 20 us for good frame %0d with %0d leading 00s and no runt preamble",
                      port, frame.id, frame.leading_zeros))
      end
    end
  endtask

  task automatic test_runt_preamble();
    host_out_ready_pct = 100;
    for (int p = 0; p < PORTS; p++) configure_port(p, 3, 1, 0);
    settle_configuration();
    runt_runs_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        begin
          runt_port_run(port, 12);
          runt_runs_done++;
        end
      join_none
    end
    while (runt_runs_done < PORTS) @(posedge HOST_CLK);
    drain(40_000_000);
    read_all_counters();
  endtask

  // TEST: TX GAP RESET
  // tx_monitor checks every gap on the pins, resets included. This test's own
  // count also names the reset that fell into the gap.
  localparam int GAP_LEAST = 48;

  bit gap_high [PORTS];
  bit gap_seen_high [PORTS];
  bit gap_done [PORTS];             // port already used in this step
  int gap_low [PORTS];              // REF_CLK samples with TX_EN low since it fell
  int gap_last_low [PORTS];         // low samples ahead of the last rise
  longint gap_rise_ps [PORTS];
  longint gap_fall_ps [PORTS];
  string gap_cause [PORTS];         // reset that lands in the current gap

  task automatic gap_monitor(int port);
    forever begin
      @(ref_sample);
      if (tx_en[port] !== 1'b0) begin
        if (!gap_high[port]) begin
          if (gap_seen_high[port] && gap_low[port] < GAP_LEAST) begin
            `LUPINE_FAIL(("BENCH FAIL port %0d: TX_EN low for %0d REF_CLK cycles between frames across %s (%0.3f to %0.3f us), at least %0d required",
                          port, gap_low[port], gap_cause[port], gap_fall_ps[port] / 1.0e6, ref_edge_ps / 1.0e6, GAP_LEAST))
          end
          gap_last_low[port] = gap_low[port];
          gap_rise_ps[port] = ref_edge_ps;
          gap_cause[port] = "no reset";
        end
        gap_high[port] = 1;
        gap_seen_high[port] = 1;
      end else begin
        if (gap_high[port]) begin
          gap_fall_ps[port] = ref_edge_ps;
          gap_low[port] = 0;
        end
        gap_high[port] = 0;
        gap_low[port]++;
      end
    end
  endtask

  // An unused port whose frame started after t_min is on the pins and will
  // still be cut_ps after its start.
  task automatic gap_pick_frame(longint cut_ps, longint t_min, output int port);
    port = -1;
    while (port < 0) begin
      @(posedge REF_CLK);
      for (int p = 0; p < PORTS; p++)
        if (port < 0 && !gap_done[p] && gap_high[p] && gap_rise_ps[p] > t_min && now_ps + 100_000 < gap_rise_ps[p] + cut_ps) port = p;
    end
    gap_done[port] = 1;
  endtask

  // An unused port whose frame has just ended.
  task automatic gap_pick_end(longint t_min, output int port);
    port = -1;
    while (port < 0) begin
      @(posedge REF_CLK);
      for (int p = 0; p < PORTS; p++)
        if (port < 0 && !gap_done[p] && !gap_high[p] && gap_fall_ps[p] > t_min) port = p;
    end
    gap_done[port] = 1;
  endtask

  // Wait for the port's first frame after t, the time of a reset.
  task automatic gap_next_frame(int port, longint t, string cause);
    longint give_up;
    give_up = now_ps + 20_000_000;
    while (gap_rise_ps[port] <= t && now_ps < give_up) @(posedge REF_CLK);
    if (gap_rise_ps[port] <= t) begin
      `LUPINE_FAIL(("BENCH FAIL port %0d: no frame within 20 us after %s", port, cause))
      return;
    end
    $display("  port %0d, %s: TX_EN fell %0.0f ns from the reset and stayed low %0d REF_CLK cycles",
             port, cause, (gap_fall_ps[port] - t) / 1000.0, gap_last_low[port]);
  endtask

  // A soft reset with a one-word write and a swap behind it. A write header
  // 16 or more HOST_CLK cycles behind the command reaches the core at least
  // five cycles after the 32-cycle hold, so it is taken, and the new frame
  // comes as early as the host can ask for it.
  task automatic gap_soft_reset(int port, int write_cycles, bit cut, string cause);
    host_packet command;
    host_packet write;
    host_packet take;
    host_in_hold = 1;
    command = soft_reset(port);
    write = gc_write(port, 0, 1);
    write.idle_before = write_cycles - 2;
    write.timed_reset_state = 0;
    take = swap(port);
    take.timed_reset_state = 0;
    take.expect_accepted = 1;
    gap_cause[port] = cause;
    host_in_hold = 0;
    wait_sent(take);
    if (write.t_header - command.t_last != write_cycles * host_period_ps) begin
      `LUPINE_FAIL(("BENCH FAIL bench: port %0d write %0.0f ns behind the soft reset, not %0d", port,
                    (write.t_header - command.t_last) / 1000.0, write_cycles * host_period_ps / 1000))
    end
    gap_next_frame(port, command.t_last, cause);
    if (cut && gap_fall_ps[port] < command.t_last) begin
      `LUPINE_FAIL(("BENCH FAIL bench: port %0d frame ended before the soft reset meant to cut it", port))
    end
  endtask

  task automatic gap_cut_by_soft_reset(int port, longint cut_ps, int write_cycles);
    longint t0;
    if (!gap_high[port] || now_ps > gap_rise_ps[port] + cut_ps - 100_000) begin
      t0 = now_ps;
      while (gap_rise_ps[port] <= t0) @(posedge REF_CLK);
    end
    wait_until_ps(gap_rise_ps[port] + cut_ps);
    gap_soft_reset(port, write_cycles, 1, $sformatf("soft reset %0.2f us into a frame, write %0d cycles behind",
                                                    (now_ps - gap_rise_ps[port]) / 1.0e6, write_cycles));
  endtask

  // RST_N cuts every port's frame that is on the pins. The lead port is set
  // up first after the release, the others in turn behind it.
  task automatic gap_reset_pin(int lead, bit in_gap);
    host_packet take;
    longint t_fall;
    string cause;
    if (in_gap) cause = $sformatf("RST_N %0.0f ns after the end of a frame", (now_ps - gap_fall_ps[lead]) / 1000.0);
    else cause = $sformatf("RST_N %0.2f us into a frame", (now_ps - gap_rise_ps[lead]) / 1.0e6);
    for (int p = 0; p < PORTS; p++) gap_cause[p] = "RST_N";
    gap_cause[lead] = cause;
    pulse_reset(rand_range(0, 19_999), 100_000);
    t_fall = model.ports[lead].tx_reset_time;

    // first transfers after HOST_IN_READY rises
    for (int k = 0; k < PORTS; k++) begin
      void'(cfg_write((lead + k) % PORTS, REG_CONTROL, 32'h2));
      void'(gc_write((lead + k) % PORTS, 0, 1));
      take = swap((lead + k) % PORTS);
      take.expect_accepted = 1;
    end
    for (int k = 0; k < PORTS; k++) gap_next_frame((lead + k) % PORTS, t_fall, k == 0 ? cause : "RST_N");
    if (!in_gap && gap_fall_ps[lead] < t_fall - REF_PERIOD_PS) begin
      `LUPINE_FAIL(("BENCH FAIL bench: port %0d frame ended before RST_N meant to cut it", lead))
    end
  endtask

  task automatic test_tx_gap_reset();
    host_packet take;
    longint cut_ps;
    longint long_frames;
    longint give_up;
    int port;
    host_out_ready_pct = 100;
    for (int p = 0; p < PORTS; p++) begin
      automatic int monitored = p;
      gap_high[p] = 0;
      gap_seen_high[p] = 0;
      gap_low[p] = 0;
      gap_last_low[p] = 0;
      gap_rise_ps[p] = 0;
      gap_fall_ps[p] = 0;
      gap_cause[p] = "no reset";
      fork gap_monitor(monitored); join_none
    end

    // 20-segment frames back to back on every port
    for (int p = 0; p < PORTS; p++) begin
      configure_port(p, 20, 0, 1);
      void'(gc_write(p, 0, 80));
      take = swap(p);
      take.expect_accepted = 1;
    end
    wait_host_idle();
    give_up = now_ps + 100_000_000;
    for (int p = 0; p < PORTS; p++) while (model.ports[p].pending && now_ps < give_up) @(posedge HOST_CLK);

    // Two rounds a port, the second cutting the frame that the first let
    // through. Cut times step from 2 to 10 us over the twelve rounds.
    step("soft resets 2 to 10 us into a frame, on every port");
    for (int p = 0; p < PORTS; p++) gap_done[p] = 0;
    for (int pair = 0; pair < PORTS; pair++) begin
      cut_ps = 2_000_000 + 1_400_000 * pair + rand_range(0, 300_000);
      gap_pick_frame(cut_ps, 0, port);
      gap_cut_by_soft_reset(port, cut_ps, 16 + (2 * pair) % 7);
      gap_cut_by_soft_reset(port, cut_ps + 700_000, 16 + (2 * pair + 1) % 7);
    end

    // TX_PERIOD keeps the odd ports' next frame out of the transmit FIFO, the
    // even ports have it queued when the reset lands.
    step("soft resets just after the end of a frame, on every port");
    for (int p = 1; p < PORTS; p += 2) void'(cfg_write(p, REG_TX_PERIOD, 6000));
    settle_configuration();
    for (int p = 0; p < PORTS; p++) gap_done[p] = 0;
    for (int round = 0; round < PORTS; round++) begin
      gap_pick_end(now_ps, port);
      wait_ns(rand_range(0, 60));
      gap_soft_reset(port, 16 + round % 7, 0, $sformatf("soft reset %0.0f ns after the end of a frame, write %0d cycles behind",
                                                        (now_ps - gap_fall_ps[port]) / 1000.0, 16 + round % 7));
    end

    // RST_N leaves TX_SEGMENTS at 3, so the next cut waits for a 20-segment
    // frame, one 3-segment frame length after the write has settled.
    step("RST_N in frames and just after the end of a frame");
    for (int p = 0; p < PORTS; p++) gap_done[p] = 0;
    long_frames = now_ps;
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 0) begin
        cut_ps = rand_range(2_000_000, 10_000_000);
        gap_pick_frame(cut_ps, long_frames, port);
        wait_until_ps(gap_rise_ps[port] + cut_ps);
      end else begin
        gap_pick_end(now_ps, port);
        wait_ns(rand_range(0, 40));
      end
      gap_reset_pin(port, round % 2);
      for (int p = 0; p < PORTS; p++) void'(cfg_write(p, REG_TX_SEGMENTS, 20));
      settle_configuration();
      long_frames = now_ps + 7_000_000;
    end

    step("drain");
    wait_ns(5_000);
    drain(40_000_000);
    read_all_counters();
  endtask

  // TEST: HOST OUT TURN
  // Every packet seen on host-out, with the earliest time at which host_out
  // can have begun it. By then every earlier word had been pushed, and at
  // most PREFETCH_WORDS of them were still to go out on the pins.
  typedef struct {
    int kind;
    int port;
    int address;
    longint t_header;
    longint t_begun;
    longint t_waiting;    // surely waiting at host_out from then on
    bit aborted;
  } turn_packet_t;

  localparam int TURN_TRIALS = 8;

  turn_packet_t turn_packets[$];
  longint turn_word_ps[$];
  longint turn_record_from [PORTS];  // the port's record surely committed

  function automatic string turn_record_name(int port, bit aborted);
    if (aborted) return $sformatf("record of port %0d (aborted)", port);
    return $sformatf("record of port %0d", port);
  endfunction

  function automatic string turn_answer_name(int port, int address);
    return $sformatf("CFG_DATA of port %0d register %02h", port, address);
  endfunction

  function automatic string turn_event_name(int port, int code);
    if (code == EVENT_SWAP_DONE) return $sformatf("SWAP_DONE of port %0d", port);
    if (code == EVENT_SWAP_REFUSED) return $sformatf("SWAP_REFUSED of port %0d", port);
    return $sformatf("event %0d of port %0d", code, port);
  endfunction

  function automatic string turn_name(turn_packet_t packet);
    case (packet.kind)
      PKT_RECORD: return turn_record_name(packet.port, packet.aborted);
      PKT_CFG_DATA: return turn_answer_name(packet.port, packet.address);
      PKT_EVENT: return turn_event_name(packet.port, packet.address);
      default: return $sformatf("packet of type %0d", packet.kind);
    endcase
  endfunction

  function automatic void turn_packet_done(turn_packet_t packet);
    int records;
    int events;
    int last;
    turn_packets.push_back(packet);
    last = turn_packets.size() - 1;

    // a waiting answer lets one record begin ahead of it, and one more for each event sent meanwhile
    if (packet.kind == PKT_CFG_DATA) begin
      records = 0;
      events = 0;
      for (int i = last - 1; i >= 0 && turn_packets[i].kind != PKT_CFG_DATA && turn_packets[i].t_begun > packet.t_waiting; i--) begin
        if (turn_packets[i].kind == PKT_RECORD) records++;
        else events++;
      end
      if (records > 1 + events) begin
        `LUPINE_FAIL(("BENCH FAIL host-out began %0d records and %0d events ahead of the %s at %0.3f us, which waited from %0.3f us",
                      records, events, turn_name(packet), packet.t_header / 1.0e6, packet.t_waiting / 1.0e6))
      end
    end

    // after an answer or an event a waiting record goes next
    if (packet.kind == PKT_RECORD) begin
      for (int i = last - 1; i > 0 && turn_packets[i].t_begun > packet.t_waiting; i--) begin
        if (turn_packets[i].kind != PKT_RECORD && turn_packets[i - 1].kind != PKT_RECORD) begin
          `LUPINE_FAIL(("BENCH FAIL host-out sent the %s at %0.3f us right after the %s, while the %s waited from %0.3f us",
                        turn_name(turn_packets[i]), turn_packets[i].t_header / 1.0e6, turn_name(turn_packets[i - 1]),
                        turn_name(packet), packet.t_waiting / 1.0e6))
          break;
        end
      end
    end
  endfunction

  task automatic turn_monitor();
    turn_packet_t packet;
    read_request request;
    logic [15:0] low;
    logic [31:0] word;
    longint t_low;
    longint last_answer;
    bit have_low;
    int left;
    int words;
    have_low = 0;
    left = 0;
    last_answer = 0;
    forever begin
      @(host_sample);
      if (!checking || rst_low || bist_quiet) begin
        have_low = 0;
        left = 0;
        continue;
      end
      if (!HOST_OUT_VALID || !HOST_OUT_READY) continue;
      if (!have_low) begin
        low = HOST_OUT_DATA;
        t_low = host_edge_ps + host_period_ps;
        have_low = 1;
        continue;
      end
      have_low = 0;
      word = {HOST_OUT_DATA, low};
      turn_word_ps.push_back(host_edge_ps + host_period_ps);
      words = turn_word_ps.size();
      if (left > 0) begin
        left--;
        if (left == 0) begin
          packet.aborted = packet.kind == PKT_RECORD && word[ST_ABORTED];
          turn_packet_done(packet);
        end
        continue;
      end

      // header
      packet.kind = word[31:28];
      packet.port = word[27:24];
      packet.address = word[23:16];
      packet.t_header = t_low;
      packet.t_begun = (words > PREFETCH_WORDS + 1) ? turn_word_ps[words - PREFETCH_WORDS - 2] : 0;
      packet.t_waiting = NEVER_PS;
      packet.aborted = 0;
      if (packet.kind == PKT_RECORD && packet.port < PORTS) packet.t_waiting = turn_record_from[packet.port];
      if (packet.kind == PKT_CFG_DATA && model.reads.size() > 0) begin
        request = model.reads[0];
        packet.t_waiting = ((request.t_issue > last_answer) ? request.t_issue : last_answer) + HOST_IN_DELAY_PS;
        last_answer = t_low;
      end
      left = word[8:0];
      if (left == 0) turn_packet_done(packet);
    end
  endtask

  task automatic turn_send_after(rx_frame frame, int cycles);
    wait_ref(cycles);
    model.ports[frame.port].send(frame);
  endtask

  // Port x's long record holds host_out while z = x + 1 and y get records
  // and two reads and a soft reset of z queue up behind it. The second read
  // is taken only when host_out takes the first answer, and the soft reset
  // right behind it meets z's record as host_out turns to it. A record that
  // the reset drops before its header must leave the turn with the records.
  task automatic turn_trial(int trial, output bit dropped);
    turn_packet_t after_first;
    bit have_after;
    rx_frame frame_x;
    rx_frame frame_y;
    rx_frame frame_z;
    read_request first;
    read_request second;
    host_packet command;
    string observed;
    string expected;
    longint committed;
    longint give_up;
    int x;
    int y;
    int z;
    int length_x;
    int delay_y;
    int delay_z;
    int start;
    int answers;
    bit record_y;
    bit record_z;
    bit aborted_z;

    x = rand_range(0, PORTS - 1);
    z = (x + 1) % PORTS;
    y = (x + rand_range(2, 4)) % PORTS;
    frame_x = new_frame(x, rand_range(20 + 44 * trial / TURN_TRIALS, 19 + 44 * (trial + 1) / TURN_TRIALS));
    frame_z = new_frame(z, 3);
    frame_y = new_frame(y, 3);
    frame_x.build();
    frame_z.build();
    frame_y.build();
    start = turn_packets.size();
    step($sformatf("trial %0d: record of port %0d (N %0d), then ports %0d and %0d", trial, x, frame_x.segments, z, y));

    // z and y end 0.1 to 2 us after x, in either order
    length_x = frame_x.data_first + frame_x.data_dibits;
    delay_z = length_x - frame_z.data_first - frame_z.data_dibits + rand_range(5, 100);
    delay_y = length_x - frame_y.data_first - frame_y.data_dibits + rand_range(5, 100);
    @(posedge REF_CLK);
    model.ports[x].send(frame_x);
    fork
      turn_send_after(frame_z, delay_z);
      turn_send_after(frame_y, delay_y);
    join_none

    // x's record waits at the pins, and the reads and the reset queue behind it
    give_up = now_ps + 120_000_000;
    while (frame_x.t_end == 0 && now_ps < give_up) @(posedge HOST_CLK);
    turn_record_from[x] = frame_x.t_end + RX_DELAY_PS;
    while (!HOST_OUT_VALID && now_ps < give_up) @(posedge HOST_CLK);
    if (!HOST_OUT_VALID) begin
      `LUPINE_FAIL(("BENCH FAIL port %0d: no record on host-out after its frame ended at %0.3f us", x, frame_x.t_end / 1.0e6))
    end
    first = cfg_read(x, REG_COUNTERS + rand_range(0, COUNTERS - 1));
    second = cfg_read(y, REG_COUNTERS + rand_range(0, COUNTERS - 1));
    command = soft_reset(z);
    while ((frame_y.t_end == 0 || frame_z.t_end == 0) && now_ps < give_up) @(posedge REF_CLK);
    turn_record_from[y] = frame_y.t_end + RX_DELAY_PS;
    turn_record_from[z] = frame_z.t_end + RX_DELAY_PS;
    committed = (frame_y.t_end > frame_z.t_end) ? turn_record_from[y] : turn_record_from[z];
    wait_until_ps(committed + rand_range(0, 1_000_000));
    host_out_ready_pct = (trial % 2 == 0) ? 100 : rand_range(80, 99);

    // x, the first answer, then z or y, and the second answer before or after y
    give_up = now_ps + 60_000_000;
    forever begin
      answers = 0;
      record_y = 0;
      for (int i = start; i < turn_packets.size(); i++) begin
        if (turn_packets[i].kind == PKT_CFG_DATA) answers++;
        if (turn_packets[i].kind == PKT_RECORD && turn_packets[i].port == y) record_y = 1;
      end
      if ((answers >= 2 && record_y) || now_ps > give_up) break;
      @(posedge HOST_CLK);
    end
    observed = "";
    have_after = 0;
    answers = 0;
    record_y = 0;
    record_z = 0;
    aborted_z = 0;
    for (int i = start; i < turn_packets.size() && (answers < 2 || !record_y); i++) begin
      if (answers == 1 && !have_after) begin
        after_first = turn_packets[i];
        have_after = 1;
      end
      if (turn_packets[i].kind == PKT_CFG_DATA) answers++;
      if (turn_packets[i].kind == PKT_RECORD && turn_packets[i].port == y) record_y = 1;
      if (turn_packets[i].kind == PKT_RECORD && turn_packets[i].port == z) begin
        record_z = 1;
        aborted_z = turn_packets[i].aborted;
      end
      if (i > start) observed = {observed, ", "};
      observed = {observed, turn_name(turn_packets[i])};
    end
    expected = {turn_record_name(x, 0), ", ", turn_answer_name(first.port, first.address), ", "};
    if (record_z) begin
      expected = {expected, turn_record_name(z, 1), ", ", turn_answer_name(second.port, second.address), ", ", turn_record_name(y, 0)};
    end else begin
      expected = {expected, turn_record_name(y, 0), ", ", turn_answer_name(second.port, second.address)};
    end
    $display("    %s", observed);
    if (observed != expected) begin
      `LUPINE_FAIL(("BENCH FAIL host_out_turn trial %0d: host-out sent %s; expected %s", trial, observed, expected))
    end
    dropped = !record_z;

    // the packet after the first answer must be judged with y's record surely waiting
    if (!have_after || after_first.t_begun <= turn_record_from[y]) begin
      `LUPINE_FAIL(("BENCH FAIL bench: host_out_turn trial %0d: the packet after the first answer may have begun before the record of port %0d surely waited",
                    trial, y))
    end

    wait_out_of_reset(z);
    wait_reads(20_000_000);
    give_up = now_ps + 20_000_000;
    while ((HOST_OUT_VALID || now_ps < last_host_out_ps + 1_000_000) && now_ps < give_up) @(posedge HOST_CLK);
    for (int p = 0; p < PORTS; p++) turn_record_from[p] = NEVER_PS;
    host_out_ready_pct = 0;
  endtask

  // Records of several ports and events of several ports wait together
  // behind a record held at the pins. The first refused swap takes the
  // response slot at once, and the other events stay pending until host_out
  // moves it on. Once the pins run, every event must have a record between
  // it and the next event, as long as records wait.
  localparam int EVENT_TRIALS = 4;

  function automatic void turn_shuffle(ref int list[$]);
    int other;
    int moved;
    for (int i = list.size() - 1; i > 0; i--) begin
      other = rand_range(0, i);
      moved = list[i];
      list[i] = list[other];
      list[other] = moved;
    end
  endfunction

  task automatic turn_event_trial(int trial);
    rx_frame frames [PORTS];
    host_packet command;
    string record_names[$];
    string event_names[$];
    string observed;
    string expected;
    int order[$];
    int record_ports[$];
    int event_ports[$];
    bit done [PORTS];
    bit refused [PORTS];
    longint committed;
    longint give_up;
    int records;
    int events;
    int dones;
    int first;
    int start;

    // ports of the records and of the events
    for (int p = 0; p < PORTS; p++) order.push_back(p);
    turn_shuffle(order);
    events = rand_range(2, 4);
    records = events + rand_range(0, 1);
    for (int i = 0; i < records; i++) record_ports.push_back(order[i]);
    turn_shuffle(order);
    dones = (trial % 2 == 1) ? rand_range(1, events - 1) : 0;
    first = order[0];
    for (int p = 0; p < PORTS; p++) begin
      done[p] = 0;
      refused[p] = 0;
    end
    for (int i = 1; i < events; i++) begin
      if (i <= dones) done[order[i]] = 1;
      else refused[order[i]] = 1;
    end
    start = turn_packets.size();
    step($sformatf("event trial %0d: %0d records from port %0d on, %0d events (%0d SWAP_DONE), first SWAP_REFUSED of port %0d",
                   trial, records, record_ports[0], events, dones, first));

    // The other frames end 3 us after the first, which has committed by then
    // and holds host_out, so that the order of the records is known.
    foreach (record_ports[i]) begin
      frames[record_ports[i]] = new_frame(record_ports[i], 3);
      frames[record_ports[i]].build();
    end
    @(posedge REF_CLK);
    model.ports[record_ports[0]].send(frames[record_ports[0]]);
    for (int i = 1; i < records; i++) begin
      automatic rx_frame frame = frames[record_ports[i]];
      fork turn_send_after(frame, 150); join_none
    end
    give_up = now_ps + 40_000_000;
    committed = 0;
    foreach (record_ports[i]) begin
      while (frames[record_ports[i]].t_end == 0 && now_ps < give_up) @(posedge REF_CLK);
      turn_record_from[record_ports[i]] = frames[record_ports[i]].t_end + RX_DELAY_PS;
      if (turn_record_from[record_ports[i]] > committed) committed = turn_record_from[record_ports[i]];
    end
    wait_until_ps(committed);
    if (!HOST_OUT_VALID) begin
      `LUPINE_FAIL(("BENCH FAIL event trial %0d: no record of port %0d on host-out", trial, record_ports[0]))
    end

    // refused swaps and taken swaps, in random order after the first
    command = swap(first);
    command.expect_refused = 1;
    for (int i = 1; i < events; i++) event_ports.push_back(order[i]);
    turn_shuffle(event_ports);
    foreach (event_ports[i]) begin
      if (done[event_ports[i]]) void'(gc_write(event_ports[i], 0, gc_words[event_ports[i]]));
      command = swap(event_ports[i]);
      if (done[event_ports[i]]) command.expect_accepted = 1;
      else command.expect_refused = 1;
      if (done[event_ports[i]]) void'(cfg_write(event_ports[i], REG_CONTROL, 32'h3));
    end
    settle_configuration();
    wait_ns(1_000);

    // expected turn: the held record, then events and records in turn
    record_names.push_back(turn_record_name(record_ports[0], 0));
    for (int k = 1; k < PORTS; k++)
      foreach (record_ports[i]) if (record_ports[i] == (record_ports[0] + k) % PORTS) record_names.push_back(turn_record_name(record_ports[i], 0));
    event_names.push_back(turn_event_name(first, EVENT_SWAP_REFUSED));
    for (int p = 0; p < PORTS; p++) if (done[p]) event_names.push_back(turn_event_name(p, EVENT_SWAP_DONE));
    for (int p = 0; p < PORTS; p++) if (refused[p]) event_names.push_back(turn_event_name(p, EVENT_SWAP_REFUSED));
    expected = record_names[0];
    for (int i = 0; i < events || i + 1 < records; i++) begin
      if (i < events) expected = {expected, ", ", event_names[i]};
      if (i + 1 < records) expected = {expected, ", ", record_names[i + 1]};
    end

    // run the pins and compare
    host_out_ready_pct = (trial % 2 == 0) ? 100 : rand_range(80, 99);
    give_up = now_ps + 20_000_000;
    while (turn_packets.size() < start + records + events && now_ps < give_up) @(posedge HOST_CLK);
    observed = "";
    for (int i = start; i < turn_packets.size() && i < start + records + events; i++) begin
      if (i > start) observed = {observed, ", "};
      observed = {observed, turn_name(turn_packets[i])};
    end
    $display("    %s", observed);
    if (observed != expected) begin
      `LUPINE_FAIL(("BENCH FAIL host_out_turn event trial %0d: host-out sent %s; expected %s", trial, observed, expected))
    end

    // transmit off again, and host-out quiet
    if (dones > 0) begin
      for (int p = 0; p < PORTS; p++) if (done[p]) void'(cfg_write(p, REG_CONTROL, 32'h1));
      settle_configuration();
      for (int quiet = 0; quiet < 100; quiet++) begin
        @(ref_sample);
        for (int p = 0; p < PORTS; p++) if (tx_en[p]) quiet = 0;
      end
    end
    give_up = now_ps + 20_000_000;
    while ((HOST_OUT_VALID || now_ps < last_host_out_ps + 1_000_000) && now_ps < give_up) @(posedge HOST_CLK);
    for (int p = 0; p < PORTS; p++) turn_record_from[p] = NEVER_PS;
    host_out_ready_pct = 0;
  endtask

  task automatic test_host_out_turn();
    int dropped;
    bit drop;
    host_out_ready_pct = 0;
    for (int p = 0; p < PORTS; p++) turn_record_from[p] = NEVER_PS;
    fork turn_monitor(); join_none
    for (int p = 0; p < PORTS; p++) configure_port(p, 3, 1, 0);
    settle_configuration();
    dropped = 0;
    for (int trial = 0; trial < TURN_TRIALS; trial++) begin
      turn_trial(trial, drop);
      dropped += drop;
    end
    $display("  z's record dropped before its header in %0d of %0d trials", dropped, TURN_TRIALS);
    if (dropped < 2) begin
      `LUPINE_FAIL(("BENCH FAIL host_out_turn: z's record was dropped before its header in only %0d of %0d trials", dropped, TURN_TRIALS))
    end
    for (int trial = 0; trial < EVENT_TRIALS; trial++) turn_event_trial(trial);
    host_out_ready_pct = 100;
    drain(20_000_000);
    read_all_counters();
  endtask

  // TEST: RESETS
  task automatic test_resets();
    read_request request;
    host_packet packet;
    rx_error_pct = 20;
    for (int round = 0; round < 6; round++) begin
      int kind;
      host_out_ready_pct = rand_range(50, 100);
      start_traffic(3, 12, 1, 1);
      wait_ns(rand_range(6_000, 14_000));
      kind = round % 3;

      // soft reset running when RST_N falls
      if (kind == 2) begin
        int port;
        port = rand_range(0, PORTS - 1);
        quiet_port(port);
        packet = soft_reset(port);
        wait_sent(packet);
        wait_ns(rand_range(0, 250));
      end
      for (int p = 0; p < PORTS; p++) begin
        rx_stream[p] = 0;
        gc_stream[p] = 0;
      end
      pulse_reset(rand_range(0, 19_999), 100_000);

      // first cycles after RST_N: a read, a write and its read-back
      request = cfg_read(GLOBAL_PORT, REG_ID);
      void'(cfg_write(0, REG_ETHERTYPE, 32'h1234 + round));
      void'(cfg_read(0, REG_ETHERTYPE));
      for (int p = 0; p < PORTS; p++) void'(cfg_read(p, REG_STATUS));
      void'(cfg_read(GLOBAL_PORT, REG_BIST_STATUS));
      wait_answer(request, 5_000_000);
      for (int p = 0; p < PORTS; p++) while (rx_busy[p]) @(posedge REF_CLK);
      for (int p = 0; p < PORTS; p++) for (int c = 0; c < COUNTERS; c++) void'(cfg_read(p, REG_COUNTERS + c));
      wait_reads(20_000_000);
    end
    start_traffic(3, 8, 1, 1);
    wait_ns(10_000);
    drain(40_000_000);
    read_all_counters();
    test_capture_mode();
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    host_packet packet;
    int port;
    int tx_port;
    int period_port;
    host_out_ready_pct = 100;

    // reset values
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a <= REG_STATUS; a++) void'(cfg_read(p, a));
      for (int c = 0; c < COUNTERS; c++) void'(cfg_read(p, REG_COUNTERS + c));
      void'(cfg_read(p, 'h0A));
      void'(cfg_read(p, 'h0F));
      void'(cfg_read(p, 'h1A));
      void'(cfg_read(p, 'hFF));
    end
    for (int a = 0; a <= 4; a++) void'(cfg_read(GLOBAL_PORT, a));
    void'(cfg_read(GLOBAL_PORT, 'h80));
    wait_reads(40_000_000);

    // read and write, with bits outside the fields set
    for (int p = 0; p < PORTS; p++) begin
      for (int a = REG_CONTROL; a <= REG_TX_PERIOD; a++) begin
        if (a == REG_CONTROL) value = 32'hFFFF_FFFC | (rand32() & 3);
        else if (a == REG_TX_SEGMENTS) value = rand_range(3, 64);
        else value = rand32() | 32'hFF00_0000;
        void'(cfg_write(p, a, value));
        void'(cfg_read(p, a));
      end
      void'(cfg_write(p, REG_CONTROL, 0));
    end
    wait_reads(40_000_000);

    // every address, with the registers non-zero and SHADOW_WRITTEN set
    for (int p = 0; p < PORTS; p++) begin
      void'(cfg_write(p, REG_CONTROL, 32'h1));
      for (int a = REG_LOCAL_MAC_LO; a <= REG_TX_PERIOD; a++) void'(cfg_write(p, a, rand32() | 32'h0000_0101));
      void'(cfg_write(p, REG_TX_SEGMENTS, 7));
      void'(gc_write(p, rand_range(0, BANK_WORDS - 1), 1));
    end
    wait_reads(10_000_000);
    wait_ns(8_000);
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < 'h20; a++) void'(cfg_read(p, a));
      for (int a = 'h20; a < 'h100; a += 'h1F) void'(cfg_read(p, a));
      void'(cfg_write(p, REG_CONTROL, 32'h0));
    end
    for (int a = 0; a < 'h20; a++) void'(cfg_read(GLOBAL_PORT, a));
    wait_reads(40_000_000);
    for (int p = 0; p < PORTS; p++) void'(soft_reset(p));
    for (int p = 0; p < PORTS; p++) wait_out_of_reset(p);

    // TX_SEGMENTS clamps to 3..64
    port = rand_range(0, PORTS - 1);
    begin
      int values [13] = '{0, 1, 2, 3, 4, 63, 64, 65, 100, 127, 'h80, 'h103, -1};
      for (int i = 0; i < 13; i++) begin
        void'(cfg_write(port, REG_TX_SEGMENTS, values[i]));
        void'(cfg_read(port, REG_TX_SEGMENTS));
      end
    end

    // read-only, write-only and unused addresses
    for (int p = 0; p < PORTS; p++) begin
      void'(cfg_write(p, REG_COMMAND, 32'h0));
      void'(cfg_read(p, REG_COMMAND));
      void'(cfg_write(p, REG_STATUS, 32'hFFFF_FFFF));
      void'(cfg_read(p, REG_STATUS));
      void'(cfg_write(p, REG_COUNTERS + rand_range(0, COUNTERS - 1), 32'h0000_1234));
      void'(cfg_write(p, 'h0C, 32'hFFFF_FFFF));
      void'(cfg_read(p, 'h0C));
      void'(cfg_write(p, 'h40, 32'hFFFF_FFFF));
      void'(cfg_read(p, 'h40));
      for (int c = 0; c < COUNTERS; c++) void'(cfg_read(p, REG_COUNTERS + c));
    end
    void'(cfg_write(GLOBAL_PORT, REG_ID, 32'h0));
    void'(cfg_write(GLOBAL_PORT, REG_HOST_IN_ERR, 32'h55));
    void'(cfg_read(GLOBAL_PORT, REG_ID));
    void'(cfg_read(GLOBAL_PORT, REG_HOST_IN_ERR));
    wait_reads(40_000_000);

    // packets counted in HOST_IN_ERR, each followed by a read that must parse
    begin
      host_packet bad;
      bad = new(0, 0, 0, 0);
      void'(send(bad));
      void'(cfg_read(0, REG_CONTROL));
      bad = new(0, 1, REG_CONTROL, 2);
      bad.words.push_back(header_word(PKT_CFG_WRITE, 1, REG_CONTROL, 1));
      bad.words.push_back(32'h3);
      void'(send(bad));
      void'(cfg_read(1, REG_CONTROL));
      bad = new(7, 2, 0, 1);
      bad.words.push_back(header_word(PKT_CFG_READ, 2, REG_STATUS, 0));
      void'(send(bad));
      void'(cfg_read(2, REG_CONTROL));
      bad = new(15, 3, 0, 3);
      for (int i = 0; i < 3; i++) bad.words.push_back(header_word(PKT_CFG_WRITE, 3, REG_CONTROL, 1));
      void'(send(bad));
      void'(cfg_read(3, REG_CONTROL));
      bad = new(PKT_CFG_READ, 6, REG_CONTROL, 0);
      void'(send(bad));
      bad = new(PKT_CFG_WRITE, 9, REG_CONTROL, 1);
      bad.words.push_back(32'h3);
      void'(send(bad));
      bad = new(PKT_GC_WRITE, 14, 0, 2);
      bad.words.push_back(header_word(PKT_CFG_WRITE, 4, REG_CONTROL, 1));
      bad.words.push_back(32'h3);
      void'(send(bad));
      bad = new(PKT_GC_WRITE, GLOBAL_PORT, 0, 1);
      bad.words.push_back(header_word(PKT_CFG_READ, 4, REG_STATUS, 0));
      void'(send(bad));
      void'(cfg_read(4, REG_CONTROL));
      bad = new(PKT_CFG_WRITE, 5, REG_CONTROL, 0);
      void'(send(bad));
      void'(cfg_read(5, REG_CONTROL));
      bad = new(PKT_CFG_WRITE, 5, REG_CONTROL, 2);
      bad.words.push_back(32'h3);
      bad.words.push_back(header_word(PKT_CFG_WRITE, 5, REG_CONTROL, 1));
      void'(send(bad));
      void'(cfg_read(5, REG_CONTROL));
      bad = new(PKT_CFG_READ, 2, REG_CONTROL, 1);
      bad.words.push_back(header_word(PKT_CFG_WRITE, 2, REG_CONTROL, 1));
      void'(send(bad));
      void'(cfg_read(2, REG_CONTROL));
      bad = new(PKT_CFG_READ, 3, REG_STATUS, 2);
      bad.words.push_back(header_word(PKT_CFG_READ, 3, REG_CONTROL, 0));
      bad.words.push_back(32'h0);
      void'(send(bad));
      bad = new(PKT_GC_WRITE, 0, 0, 257);
      for (int i = 0; i < 257; i++) bad.words.push_back(header_word(PKT_CFG_WRITE, 0, REG_CONTROL, 1));
      void'(send(bad));
      void'(cfg_read(0, REG_CONTROL));
      bad = new(PKT_GC_WRITE, 1, 0, 0);
      void'(send(bad));
      packet = swap(1);
      packet.expect_refused = 1;
      void'(cfg_read(1, REG_STATUS));
      wait_reads(40_000_000);
      void'(cfg_read(GLOBAL_PORT, REG_HOST_IN_ERR));
      wait_reads(10_000_000);
    end

    // transmit header fields and a swap held by TX_ENABLE 0
    tx_port = rand_range(0, PORTS - 1);
    configure_port(tx_port, 64, 1, 0);
    settle_configuration();
    void'(gc_write(tx_port, 250, 12));
    void'(gc_write(tx_port, 6, 244));
    packet = swap(tx_port);
    packet.expect_accepted = 1;
    wait_sent(packet);
    wait_ns(8_000);
    void'(cfg_read(tx_port, REG_STATUS));
    wait_reads(10_000_000);
    void'(cfg_write(tx_port, REG_CONTROL, 32'h3));

    // a transmit period longer than the frame
    period_port = (tx_port + rand_range(1, PORTS - 1)) % PORTS;
    configure_port(period_port, 3, 1, 1);
    void'(cfg_write(period_port, REG_TX_PERIOD, 2400));
    settle_configuration();
    void'(gc_write(period_port, 0, 12));
    void'(swap(period_port));

    // receive destination check
    port = (tx_port + 1) % PORTS;
    if (port == period_port) port = (port + 1) % PORTS;
    if (port == tx_port) port = (port + 1) % PORTS;
    configure_port(port, 3, 1, 0);
    settle_configuration();
    for (int k = 0; k < 6; k++) begin
      rx_frame frame;
      frame = new_frame(port, 3);
      frame.destination = frame.destination ^ (48'h1 << (8 * k + rand_range(0, 7)));
      model.ports[port].send(frame);
      model.ports[port].send(new_frame(port, 3));
    end
    wait_ns(60_000);

    // configuration changes while transmitting
    void'(cfg_write(tx_port, REG_PEER_MAC_LO, rand32()));
    void'(cfg_write(tx_port, REG_TX_SEGMENTS, 5));
    void'(cfg_write(tx_port, REG_ETHERTYPE, 32'h0800));
    wait_ns(20_000);
    void'(cfg_write(period_port, REG_CONTROL, 32'h1));
    settle_configuration();
    wait_ns(30_000);
    void'(cfg_read(period_port, REG_STATUS));
    drain(20_000_000);
    read_all_counters();
  endtask

  // WATCHDOG
  // A later test of the run moves limit_ps on.
  task automatic watchdog();
    while ($realtime * 1000.0 < limit_ps) #(limit_ps / 1000.0 - $realtime);
    $display("BENCH FAIL test=%s: watchdog at %0.1f us", test_name, now_ps / 1.0e6);
    $error("watchdog");
    $finish;
  endtask

  // TESTS OF A RUN
  // A run may name several tests, separated by commas, to keep the number of
  // runs down. Each later test starts from the end checks of the one before
  // and an RST_N pulse, with the bench's defaults and a time limit of its own.
  typedef string string_queue[$];

  function automatic string_queue split_tests(string names);
    string_queue list;
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    return list;
  endfunction

  task automatic next_test(string name);
    model.finish_run();
    step($sformatf("next test %s", name));
    pulse_reset(rand_range(0, 19_999), 100_000);
    host_in_idle_pct = 0;
    host_out_ready_pct = 100;
    rx_error_pct = 0;
    rx_toggle_pct = 20;
    rate_window = 0;
    limit_ps = now_ps + 700_000_000;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "swap": test_swap();
      "errors": test_errors();
      "overflow": test_overflow();
      "bist": test_bist();
      "softreset": test_softreset();
      "resets": test_resets();
      "registers": test_registers();
      "runt_preamble": test_runt_preamble();
      "tx_gap_reset": test_tx_gap_reset();
      "host_out_turn": test_host_out_turn();
      default: begin
        `LUPINE_FAIL(("BENCH FAIL unknown test %s", name))
      end
    endcase
  endtask

  // MAIN
  initial begin
    longint power_on_ps;
    string_queue names;
    for (int p = 0; p < PORTS; p++) begin
      rxd[p] = 2'b00;
      crs_dv[p] = 0;
      rx_busy[p] = 0;
      rx_stream[p] = 0;
      rx_hold[p] = 0;
      gc_stream[p] = 0;
      gc_stream_busy[p] = 0;
      next_id[p] = 1;
      last_record_header_ps[p] = 0;
    end
    bist_ends = 0;
    core_edge_ps = 0;
    bist_done_edge_ps = 0;
    started = 0;
    checking = 0;
    rst_low = 0;
    bist_quiet = 0;
    host_out_cut = 0;
    test_clock = 0;
    pins_taken = 0;
    host_in_hold = 0;
    host_in_epoch = 0;
    host_in_idle_pct = 0;
    host_out_ready_pct = 100;
    rx_error_pct = 0;
    rx_toggle_pct = 20;
    rate_window = 0;
    last_host_out_ps = 0;
    fail_count = 0;
    now_ps = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    rng_seed(seed);
    core_period_ps = longint'(period_ns * 1000.0);
    core_offset_ps = 1_000 + rand_range(0, 3_000);
    ref_offset_ps = 2_000 + rand_range(0, 15_000);
    host_offset_ps = 3_000 + rand_range(0, 15_000);
    host_period_ps = 20_000;
    limit_ps = 700_000_000;
    model = new();
    if (!crc_self_test()) begin
      `LUPINE_FAIL(("BENCH FAIL model CRC check values"))
    end
    $display("run test=%s seed=%0d: CORE_CLK %0d ps, REF_CLK at +%0d ps, HOST_CLK at +%0d ps",
             test_name, seed, core_period_ps, ref_offset_ps, host_offset_ps);

    fork
      run_ref_clock();
      run_host_clock();
      run_core_clock();
      host_in_drive();
      host_out_monitor();
      host_out_ready_drive();
      watchdog();
    join_none
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        rx_drive(port);
        tx_monitor(port);
        gc_stream_run(port);
      join_none
    end

    // power-on reset
    #5;
    RST_N = 0;
    rst_low = 1;
    model.chip_reset(5_000);
    host_in_hold = 1;
    power_on_ps = 300_000 + rand_range(0, 19_999);
    wait_ns(power_on_ps / 1000.0);
    RST_N = 1;
    rst_low = 0;
    host_in_hold = 0;
    if (rst_release_edge(5_000 + power_on_ps) > 0) fork check_ready_edge(rst_release_edge(5_000 + power_on_ps), "RST_N"); join_none
    started = 1;
    checking = 1;
    wait_ns(20);

    names = split_tests(test_name);
    foreach (names[n]) begin
      if (n > 0) next_test(names[n]);
      run_test(names[n]);
    end
    finish();
  end

endmodule
