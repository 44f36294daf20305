package lupine_model_pkg;

  // SIZES AND CODES
  localparam int PORTS = 6;
  localparam int BANK_WORDS = 256;
  localparam int BUFFER_WORDS = 512;
  localparam int MAX_SEGMENTS = 64;

  localparam int PKT_GC_WRITE = 1;
  localparam int PKT_CFG_WRITE = 2;
  localparam int PKT_CFG_READ = 3;
  localparam int PKT_RECORD = 4;
  localparam int PKT_CFG_DATA = 5;
  localparam int PKT_EVENT = 6;
  localparam int EVENT_SWAP_DONE = 1;
  localparam int EVENT_SWAP_REFUSED = 2;
  localparam int GLOBAL_PORT = 15;

  localparam int REG_CONTROL = 'h00;
  localparam int REG_LOCAL_MAC_LO = 'h01;
  localparam int REG_LOCAL_MAC_HI = 'h02;
  localparam int REG_PEER_MAC_LO = 'h03;
  localparam int REG_PEER_MAC_HI = 'h04;
  localparam int REG_ETHERTYPE = 'h05;
  localparam int REG_TX_SEGMENTS = 'h06;
  localparam int REG_TX_PERIOD = 'h07;
  localparam int REG_COMMAND = 'h08;
  localparam int REG_STATUS = 'h09;
  localparam int REG_COUNTERS = 'h10;
  localparam int COUNTERS = 10;

  localparam int CNT_RX_RECORDS = 0;
  localparam int CNT_RX_HDR_DROP = 1;
  localparam int CNT_RX_SEG_CRC_ERR = 2;
  localparam int CNT_RX_SEG_DROP = 3;
  localparam int CNT_RX_FCS_ERR = 4;
  localparam int CNT_RX_LEN_ERR = 5;
  localparam int CNT_RX_REC_DROP = 6;
  localparam int CNT_TX_FRAMES = 7;
  localparam int CNT_GC_REFUSED = 8;
  localparam int CNT_SWAP_REFUSED = 9;

  localparam int REG_ID = 'h00;
  localparam int REG_BIST_STATUS = 'h01;
  localparam int REG_HOST_IN_ERR = 'h02;
  localparam int REG_HOLD_SEGMENTS = 'h03;
  localparam logic [31:0] ID_VALUE = 32'h4C50_0001;

  localparam int ST_FCS_ERROR = 16;
  localparam int ST_CRC_DROP = 17;
  localparam int ST_ROOM_DROP = 18;
  localparam int ST_LENGTH_ERROR = 19;
  localparam int ST_ABORTED = 20;

  localparam int STATUS_SWAP_PENDING = 0;
  localparam int STATUS_ACTIVE_BANK = 1;
  localparam int STATUS_IN_RESET = 2;
  localparam int STATUS_SHADOW_WRITTEN = 3;
  localparam int STATUS_ARMED = 4;

  // PIN TIMING (ps)
  localparam longint REF_PERIOD_PS = 20_000;
  localparam longint WORD_PS = 16 * REF_PERIOD_PS;

  // Bounds on internal events that the pins only bracket. They are loose on
  // purpose: they decide which outcomes the model accepts, never a figure.
  localparam longint HOST_IN_DELAY_PS = 2_000_000;   // packet on the pins to its effect
  localparam longint RX_DELAY_PS = 2_000_000;        // frame end to record commit
  localparam longint TX_LEAD_PS = 5_000_000;         // encoder frame start ahead of TX_EN
  localparam longint DECISION_DELAY_PS = 1_000_000;  // last di-bit of a segment to its room check
  localparam longint RESET_SETTLE_PS = 2_500_000;    // soft reset command to the port out of reset
  localparam longint SURE_IN_RESET_PS = 180_000;     // packets this close behind a soft reset meet it
  localparam int PREFETCH_WORDS = 16;                // words host_out may read ahead of its pins
  localparam int RECORDS_AHEAD = 6;                  // records host_out may have begun ahead of its pins
  localparam longint NEVER_PS = 64'sh3FFF_FFFF_FFFF_FFFF;

  // BENCH STATE
  longint now_ps;
  longint core_period_ps = 8333;
  int unsigned fail_count;
  int unsigned note_count;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

`define LUPINE_FAIL(args) begin $display args ; lupine_model_pkg::fail_count++; end

  // RANDOM NUMBERS
  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'd0, seed} * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 1;
    repeat (8) void'(rand32());
  endfunction

  function automatic int rand_range(int low, int high);
    logic [31:0] span;
    if (high <= low) return low;
    span = high - low + 1;
    return low + int'(rand32() % span);
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // CRC
  function automatic logic [15:0] crc16_update(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {8'h00, data};
    for (int i = 0; i < 8; i++) value = value[0] ? ((value >> 1) ^ 16'h8408) : (value >> 1);
    return value;
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

  function automatic bit crc_self_test();
    logic [15:0] crc16;
    logic [31:0] crc32;
    logic [7:0] text [9] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc16 = 16'hFFFF;
    crc32 = 32'hFFFF_FFFF;
    for (int i = 0; i < 9; i++) begin
      crc16 = crc16_update(crc16, text[i]);
      crc32 = crc32_update(crc32, text[i]);
    end
    return crc16 == 16'h6F91 && ~crc32 == 32'hCBF4_3926;
  endfunction

  function automatic logic [31:0] header_word(int kind, int port, int address, int length);
    logic [31:0] word;
    word = '0;
    word[31:28] = kind[3:0];
    word[27:24] = port[3:0];
    word[23:16] = address[7:0];
    word[8:0] = length[8:0];
    return word;
  endfunction

  function automatic logic [31:0] register_mask(int address);
    case (address)
      REG_CONTROL: return 32'h0000_0003;
      REG_LOCAL_MAC_LO, REG_PEER_MAC_LO: return 32'hFFFF_FFFF;
      REG_LOCAL_MAC_HI, REG_PEER_MAC_HI, REG_ETHERTYPE: return 32'h0000_FFFF;
      REG_TX_SEGMENTS: return 32'h0000_007F;
      REG_TX_PERIOD: return 32'h00FF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(int address);
    return (address == REG_TX_SEGMENTS) ? 32'd3 : 32'd0;
  endfunction

  typedef struct {
    int counter;
    longint t_min;
    longint t_max;
    bit certain;
    int tag;                    // a write whose outcome the bench reads back later
  } counter_event_t;

  // An event the chip owes, from a request or a swap taken within the window.
  typedef struct {
    longint t_min;
    longint t_max;
    bit optional;
  } owed_event_t;

  // CONFIGURATION READ IN FLIGHT
  class read_request;
    int port;
    int address;
    longint t_issue;
    logic [31:0] snapshot;
    bit optional;
    bit answered;
    logic [31:0] value;
    longint t_answer;
    bit tx_quiet;             // no swap in flight when the read was taken
    int records_ahead;        // records begun on host-out while the answer surely waited
    int events_ahead;
  endclass

  // HOST PACKET
  class host_packet;
    int kind;
    int port;
    int address;
    int length;
    logic [31:0] words[$];
    longint t_header;
    longint t_last;
    bit refused;
    bit is_error;
    bit expect_refused;     // set by a test that needs the refusal
    bit expect_accepted;
    bit only_if_pending;    // sent only while the port's swap is surely pending
    bit skipped;
    bit outcome_open;       // may meet the end of a soft reset: resolved by a read
    bit behind_read;        // a read sits between it and the last soft reset
    int idle_before;        // HOST_CLK edges with HOST_IN_VALID low ahead of it
    int timed_reset_state;  // 1 or 0: its timing puts it inside or past the last soft reset
    int tag;
    read_request request;

    function new(int kind, int port, int address, int length);
      this.kind = kind;
      this.port = port;
      this.address = address;
      this.length = length;
      timed_reset_state = -1;
      words.push_back(header_word(kind, port, address, length));
    endfunction
  endclass

  // REGISTER HISTORY
  // Each value with the window in which the chip may have taken it, so that
  // a frame start can be judged against every value it may have seen.
  class register_history;
    logic [31:0] value[$];
    longint from_min[$];
    longint from_max[$];

    function void set(logic [31:0] new_value, longint t_min, longint t_max);
      value.push_back(new_value);
      from_min.push_back(t_min);
      from_max.push_back(t_max);
      while (value.size() > 12) begin
        void'(value.pop_front());
        void'(from_min.pop_front());
        void'(from_max.pop_front());
      end
    endfunction

    function logic [31:0] current();
      return value[value.size() - 1];
    endfunction

    function bit allows(logic [31:0] probe, logic [31:0] mask, longint t0, longint t1);
      for (int i = 0; i < value.size(); i++) begin
        if (from_min[i] > t1) continue;
        if (i < value.size() - 1 && from_max[i + 1] < t0) continue;
        if ((value[i] & mask) == (probe & mask)) return 1;
      end
      return 0;
    endfunction

    // The last value came from a host write (not a reset) after t and
    // changed a bit under the mask.
    function bit written_after(longint t, logic [31:0] mask = 32'hFFFF_FFFF);
      int last;
      last = value.size() - 1;
      if (last < 1) return 0;
      return from_min[last] > t && from_max[last] != from_min[last] && ((value[last] ^ value[last - 1]) & mask) != 0;
    endfunction

    function bit stable_since(longint t0);
      return from_max[from_max.size() - 1] < t0;
    endfunction

    function logic [31:0] min_since(logic [31:0] mask, longint t0);
      logic [31:0] result;
      result = 32'hFFFF_FFFF;
      for (int i = 0; i < value.size(); i++) begin
        if (i < value.size() - 1 && from_max[i + 1] < t0) continue;
        if ((value[i] & mask) < result) result = value[i] & mask;
      end
      return result;
    endfunction
  endclass

  // RECEIVE FRAME
  class rx_frame;
    int port;
    int id;
    int segments;               // N as written into the control field
    int body_segments;          // segments actually built
    logic [47:0] destination;
    logic [47:0] source;
    logic [15:0] ethertype;
    logic [8:0] control_high;
    logic [63:0] bad_crc_mask;
    bit bad_fcs;
    int cut_dibits;             // data di-bits kept, -1 for all
    int extra_dibits;
    int toggle_nibbles;
    int preamble_dibits;
    int preamble_error;         // 1: a 10 before the SFD, 2: a 00 after the first 01
    int leading_zeros;          // 00 di-bits a PHY sends before it locks
    bit carrier_glitch;         // one preamble di-bit with CRS_DV low
    int gap_dibits;
    longint start_edge_ps;      // REF_CLK edge that samples the first di-bit, 0 for any
    bit before_search;          // CRS_DV rises before the port searches for a frame

    logic [7:0] bytes[$];
    logic [1:0] dibits[$];
    bit carrier[$];
    int data_first;
    int data_dibits;

    bit ignored;
    bit header_complete;
    bit header_pass;
    bit seg_complete[MAX_SEGMENTS];
    bit seg_good[MAX_SEGMENTS];
    logic [31:0] seg_words[MAX_SEGMENTS][4];
    bit fcs_error;
    bit crc_drop;
    bit length_error;
    int crc_errors;
    int good_segments;

    longint t_start;
    longint t_sfd;
    longint t_header;
    longint t_end;
    longint t_segment[MAX_SEGMENTS];
    bit optional;
    bit resolved;
    int epoch;
    bit in_rate_window;
    int latency_segment;        // segment whose latency this frame measures, -1 none

    function new(int port, int id);
      this.port = port;
      this.id = id;
      segments = 3;
      body_segments = -1;
      control_high = 0;
      bad_crc_mask = 0;
      bad_fcs = 0;
      cut_dibits = -1;
      extra_dibits = 0;
      toggle_nibbles = 0;
      preamble_dibits = 31;
      preamble_error = 0;
      leading_zeros = 0;
      carrier_glitch = 0;
      gap_dibits = 48;
      latency_segment = -1;
      start_edge_ps = 0;
      before_search = 0;
    endfunction

    function void build();
      logic [15:0] control;
      logic [15:0] crc16;
      logic [31:0] crc32;
      logic [31:0] fcs;
      logic [7:0] segment_bytes [16];
      int flip;
      if (body_segments < 0) body_segments = segments;
      control = {control_high, segments[6:0]};
      bytes.delete();
      for (int i = 0; i < 6; i++) bytes.push_back(destination[8 * i +: 8]);
      for (int i = 0; i < 6; i++) bytes.push_back(source[8 * i +: 8]);
      bytes.push_back(ethertype[15:8]);
      bytes.push_back(ethertype[7:0]);
      bytes.push_back(control[15:8]);
      bytes.push_back(control[7:0]);
      for (int s = 0; s < body_segments; s++) begin
        segment_bytes[0] = id[7:0];
        segment_bytes[1] = id[15:8];
        segment_bytes[2] = s[7:0];
        segment_bytes[3] = 8'h80 | port[7:0];
        for (int b = 4; b < 14; b++) segment_bytes[b] = rand32() & 8'hFF;
        crc16 = 16'hFFFF;
        for (int b = 0; b < 14; b++) crc16 = crc16_update(crc16, segment_bytes[b]);
        segment_bytes[14] = crc16[7:0];
        segment_bytes[15] = crc16[15:8];
        if (s < MAX_SEGMENTS && bad_crc_mask[s]) begin
          flip = rand_range(4, 15);
          segment_bytes[flip] = segment_bytes[flip] ^ (8'h01 << rand_range(0, 7));
        end
        for (int b = 0; b < 16; b++) bytes.push_back(segment_bytes[b]);
      end
      crc32 = 32'hFFFF_FFFF;
      foreach (bytes[i]) crc32 = crc32_update(crc32, bytes[i]);
      fcs = ~crc32;
      if (bad_fcs) fcs = fcs ^ (32'h1 << rand_range(0, 31));
      for (int i = 0; i < 4; i++) bytes.push_back(fcs[8 * i +: 8]);

      // wire image
      dibits.delete();
      carrier.delete();
      for (int i = 0; i < leading_zeros; i++) begin
        dibits.push_back(2'b00);
        carrier.push_back(1);
      end
      for (int i = 0; i < preamble_dibits; i++) begin
        if (preamble_error != 0 && i == preamble_dibits / 2) dibits.push_back(preamble_error == 1 ? 2'b10 : 2'b00);
        else dibits.push_back(2'b01);
        carrier.push_back(!(carrier_glitch && i == preamble_dibits / 2 + 1));
      end
      dibits.push_back(2'b11);
      carrier.push_back(1);
      data_first = dibits.size();
      data_dibits = (cut_dibits >= 0) ? cut_dibits : 4 * bytes.size();
      for (int i = 0; i < data_dibits; i++) begin
        if (i < 4 * bytes.size()) dibits.push_back(bytes[i / 4][2 * (i % 4) +: 2]);
        else dibits.push_back(2'(rand32()));
        carrier.push_back(1);
      end
      for (int i = 0; i < extra_dibits; i++) begin
        dibits.push_back(2'(rand32()));
        carrier.push_back(1);
      end
      data_dibits = data_dibits + extra_dibits;
      if (data_dibits % 2 == 0) begin
        for (int k = 0; k < toggle_nibbles && 2 * k < data_dibits; k++)
          carrier[data_first + data_dibits - 2 - 2 * k] = 0;
      end
      for (int i = 0; i < gap_dibits; i++) begin
        dibits.push_back(2'b00);
        carrier.push_back(0);
      end
    endfunction

    // The data as the port receives it, whether or not it is a whole frame.
    function logic [31:0] received_word(int index);
      logic [31:0] word;
      for (int d = 0; d < 16; d++) word[2 * d +: 2] = dibits[data_first + 16 * index + d];
      return word;
    endfunction

    function void expect_outcome(logic [47:0] local_mac, logic [15:0] local_ethertype, bit rx_enable);
      int words;
      int n;
      logic [15:0] crc16;
      logic [31:0] crc32;
      logic [31:0] word;
      logic [31:0] header [4];
      // a frame that ends before its first whole word leaves no trace
      ignored = preamble_error != 0 || !rx_enable || data_dibits < 16 || before_search;
      words = data_dibits / 16;
      header_complete = words >= 4;
      n = segments;
      header_pass = 0;
      if (header_complete) begin
        for (int i = 0; i < 4; i++) header[i] = received_word(i);
        header_pass = header[0] == local_mac[31:0] && header[1][15:0] == local_mac[47:32]
                      && {header[3][7:0], header[3][15:8]} == local_ethertype
                      && header[3][30:24] >= 3 && header[3][30:24] <= 64;
        n = header[3][30:24];
      end
      crc_errors = 0;
      good_segments = 0;
      crc_drop = 0;
      for (int s = 0; s < MAX_SEGMENTS; s++) begin
        seg_complete[s] = header_pass && s < n && words >= 8 + 4 * s;
        seg_good[s] = 0;
        if (!seg_complete[s]) continue;
        crc16 = 16'hFFFF;
        for (int j = 0; j < 4; j++) begin
          word = received_word(4 + 4 * s + j);
          for (int b = 0; b < 4; b++) crc16 = crc16_update(crc16, word[8 * b +: 8]);
          seg_words[s][j] = word;
        end
        seg_good[s] = crc16 == 16'h0000;
        seg_words[s][3][31:16] = s[15:0];
        if (seg_good[s]) good_segments++;
        else begin
          crc_errors++;
          crc_drop = 1;
        end
      end
      fcs_error = 1;
      if (header_pass && words >= 5 + 4 * n) begin
        crc32 = 32'hFFFF_FFFF;
        for (int i = 0; i < 4 + 4 * n; i++) begin
          word = received_word(i);
          for (int b = 0; b < 4; b++) crc32 = crc32_update(crc32, word[8 * b +: 8]);
        end
        fcs_error = received_word(4 + 4 * n) != ~crc32;
      end
      length_error = data_dibits != 16 * (5 + 4 * n);
      if (header_pass) segments = n;
    endfunction

    function logic [31:0] expected_status(int stored, bit room_drop);
      logic [31:0] status;
      status = '0;
      status[6:0] = stored[6:0];
      status[14:8] = segments[6:0];
      status[ST_FCS_ERROR] = fcs_error;
      status[ST_CRC_DROP] = crc_drop;
      status[ST_ROOM_DROP] = room_drop;
      status[ST_LENGTH_ERROR] = length_error;
      return status;
    endfunction
  endclass

  // RECORD BOOKKEEPING FOR ROOM CHECKS
  class record_info;
    int stored;
  endclass

  typedef class chip_model;

  // ONE PORT
  class port_model;
    int index;
    chip_model chip;
    register_history history[8];

    counter_event_t events[$];
    longint clear_min;
    longint clear_max;

    rx_frame expected[$];
    rx_frame to_send[$];
    rx_frame plan[$];
    rx_frame in_flight;
    bit flying;
    record_info records[$];
    longint delivered[$];
    int epoch;
    longint reset_commands[$];
    longint reset_released[$];      // latest time the command can have left host_in
    read_request reset_holders[$];  // read that the command waits behind in host_in
    longint reset_settled;          // receive side surely out of its last reset
    longint buffer_reset_time;
    int buffer_reset_command;       // soft reset that last cleared the buffer, -1 for another reset
    longint rx_sent_words;
    longint rx_carried_words;
    int records_seen;
    int aborted_records;
    int room_drop_records;
    int empty_records;
    int record_drops;
    longint latency_worst;
    int latency_samples;
    longint header_latency_worst;
    int frames_sent;

    logic [31:0] bank_value[2][BANK_WORDS];
    bit bank_known[2][BANK_WORDS];
    logic [31:0] snap_value[2][BANK_WORDS];
    bit snap_known[2][BANK_WORDS];
    int active;
    bit pending;
    bit armed;
    bit shadow_written;
    bit take_unconfirmed;
    longint swap_time;
    longint done_time;
    longint last_tx_event;
    owed_event_t done_owed[$];
    owed_event_t refused_owed[$];
    longint last_done_arrival;
    int done_optional;
    int refused_optional;
    int swaps_done;
    int swaps_taken;
    int refused_seen;
    int gc_version;

    bit tx_in_frame;
    longint tx_start;
    longint tx_prev_start;
    int tx_prev_words;
    bit tx_prev_valid;
    longint tx_reset_time;
    int tx_frames_seen;
    int tx_frames_cut;
    bit tx_rate_open;
    longint tx_rate_first;
    longint tx_rate_last;
    longint tx_rate_slots;
    bit tx_rate_have_first;
    int tx_current_words;          // words of the frame on the pins (from its control field)

    function new(int index, chip_model chip);
      this.index = index;
      this.chip = chip;
      for (int a = 0; a < 8; a++) begin
        history[a] = new();
        history[a].set(register_reset(a), 0, 0);
      end
      clear_min = 0;
      clear_max = 0;
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < BANK_WORDS; w++) bank_known[b][w] = 0;
      active = 0;
      pending = 0;
      armed = 0;
      shadow_written = 0;
      take_unconfirmed = 0;
      done_optional = 0;
      refused_optional = 0;
      last_done_arrival = 0;
      epoch = 0;
      reset_settled = 0;
      buffer_reset_time = 0;
      buffer_reset_command = -1;
      last_tx_event = 0;
      tx_reset_time = -1;
      tx_prev_valid = 0;
      latency_worst = 0;
      header_latency_worst = 0;
    endfunction

    function logic [31:0] register(int address);
      return history[address].current();
    endfunction

    function logic [47:0] local_mac();
      logic [31:0] high;
      high = register(REG_LOCAL_MAC_HI);
      return {high[15:0], register(REG_LOCAL_MAC_LO)};
    endfunction

    function logic [47:0] peer_mac();
      logic [31:0] high;
      high = register(REG_PEER_MAC_HI);
      return {high[15:0], register(REG_PEER_MAC_LO)};
    endfunction

    function bit rx_config_changed_after(longint t);
      return history[REG_CONTROL].written_after(t, 32'h1) || history[REG_ETHERTYPE].written_after(t)
             || history[REG_LOCAL_MAC_LO].written_after(t) || history[REG_LOCAL_MAC_HI].written_after(t);
    endfunction

    function bit rx_enabled();
      logic [31:0] control;
      control = register(REG_CONTROL);
      return control[0];
    endfunction

    // COUNTERS
    // Host-in events come after any clear that an earlier packet started.
    function void count(int counter, longint t_min, longint t_max, bit certain, bit ordered = 0);
      counter_event_t event_entry;
      event_entry.counter = counter;
      event_entry.t_min = t_min;
      event_entry.t_max = t_max;
      event_entry.certain = certain;
      event_entry.tag = 0;
      if (!ordered && t_max < clear_min) return;
      if (!ordered && t_min < clear_max) event_entry.certain = 0;
      events.push_back(event_entry);
    endfunction

    // A write sent across the end of a soft reset: refused (counted) or written whole.
    host_packet open_write;
    bit has_open_write;

    function void open_write_done(host_packet packet);
      counter_event_t event_entry;
      event_entry.counter = CNT_GC_REFUSED;
      event_entry.t_min = packet.t_header;
      event_entry.t_max = packet.t_last + 200_000;
      event_entry.certain = 0;
      event_entry.tag = packet.tag;
      events.push_back(event_entry);
      open_write = packet;
      has_open_write = 1;
      shadow_written = 0;
    endfunction

    function void resolve_open_write(bit refused);
      counter_event_t kept[$];
      int state;
      if (!has_open_write) return;
      state = in_reset_at(open_write.t_header);
      if (state == 1 && open_write.behind_read) state = 2;
      if (refused && state == 0) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: write at %0.3f us refused after the soft reset had surely ended", index, open_write.t_header / 1.0e6))
      end
      if (!refused && state == 1) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: write at %0.3f us taken during the soft reset", index, open_write.t_header / 1.0e6))
      end
      foreach (events[i]) begin
        if (events[i].tag != open_write.tag || open_write.tag == 0) kept.push_back(events[i]);
        else if (refused) begin
          kept.push_back(events[i]);
          kept[kept.size() - 1].certain = 1;
        end
      end
      events = kept;
      if (!refused) gc_write(open_write);
      has_open_write = 0;
    endfunction

    function void clear_counters(longint t_min, longint t_max);
      counter_event_t kept[$];
      foreach (events[i]) begin
        if (events[i].t_max < t_min) continue;
        if (t_min == t_max && events[i].t_min < t_min) continue;
        kept.push_back(events[i]);
        if (events[i].t_min < t_max) kept[kept.size() - 1].certain = 0;
      end
      events = kept;
      clear_min = t_min;
      clear_max = t_max;
    endfunction

    function void uncertain_events_after(longint t);
      foreach (events[i]) if (events[i].t_max >= t) events[i].certain = 0;
    endfunction

    function void counter_bounds(int counter, longint t_issue, longint t_resp, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (events[i]) begin
        if (events[i].counter != counter) continue;
        if (events[i].certain && events[i].t_max <= t_issue) low++;
        if (events[i].t_min <= t_resp) high++;
      end
      // the encoder may have started a frame whose TX_EN is still to come
      if (counter == CNT_TX_FRAMES && (armed || pending || take_unconfirmed)
          && history[REG_CONTROL].allows(32'h2, 32'h2, t_resp - TX_LEAD_PS, t_resp))
        high++;
      if (flying && in_flight.t_start <= t_resp && !in_flight.ignored) begin
        if (counter == CNT_RX_HDR_DROP) high++;
        if (counter == CNT_RX_SEG_CRC_ERR) high += in_flight.crc_errors;
      end
      foreach (expected[i]) begin
        if (expected[i].resolved || expected[i].t_start > t_resp) continue;
        case (counter)
          CNT_RX_RECORDS, CNT_RX_REC_DROP: high++;
          CNT_RX_FCS_ERR: high += expected[i].fcs_error;
          CNT_RX_LEN_ERR: high += expected[i].length_error;
          CNT_RX_SEG_CRC_ERR: high += expected[i].crc_errors;
          CNT_RX_SEG_DROP: high += expected[i].good_segments;
          default: ;
        endcase
      end
    endfunction

    // RESET STATE
    longint reset_over_before;      // a STATUS answer with IN_RESET 0 ends every
    longint reset_over_from;        // soft reset sent before the read

    // An answered read shows that every command ahead of it was taken by its
    // answer, so that command's 32 cycles end soon after.
    longint reset_ends_by[$];

    function void witness_read(longint t_issue, longint t_answer);
      foreach (reset_commands[i])
        if (reset_commands[i] < t_issue && reset_ends_by[i] > t_answer + 34 * core_period_ps)
          reset_ends_by[i] = t_answer + 34 * core_period_ps;
    endfunction

    function longint last_reset_command();
      if (reset_commands.size() == 0) return -1;
      return reset_commands[reset_commands.size() - 1];
    endfunction

    // 1: surely in soft reset at t, 0: surely not, 2: cannot tell.
    function int in_reset_at(longint t);
      int result;
      result = 0;
      foreach (reset_commands[i]) begin
        if (t < reset_commands[i]) continue;
        if (reset_commands[i] < reset_over_before && t >= reset_over_from) continue;
        if (t > reset_ends_by[i]) continue;
        if (t <= reset_commands[i] + SURE_IN_RESET_PS) return 1;
        if (t <= reset_released[i] + RESET_SETTLE_PS) result = 2;
      end
      return result;
    endfunction

    function bit answered_in_reset(longint t_issue, longint t_resp);
      foreach (reset_commands[i])
        if (reset_commands[i] <= t_issue && t_resp <= reset_commands[i] + 32 * core_period_ps) return 1;
      return 0;
    endfunction

    function void forget_buffer(longint t);
      foreach (expected[i]) if (!expected[i].resolved) expected[i].optional = 1;
      records.delete();
      delivered.delete();
      epoch++;
      buffer_reset_time = t;
      reset_settled = t + RESET_SETTLE_PS;
    endfunction

    function void disarm(longint t);
      if ((pending && !pending_sure(t)) || take_unconfirmed) done_optional++;
      armed = 0;
      pending = 0;
      shadow_written = 0;
      take_unconfirmed = 0;
      active = 0;
      last_tx_event = 0;
      tx_reset_time = t;
      tx_prev_valid = 0;
    endfunction

    // A command behind a read leaves host_in only once that read's answer
    // has been handed to host_out, which the pins show no later than the
    // answer's header. Until then its time is open.
    function void soft_reset(longint t, read_request holder, bit held);
      reset_commands.push_back(t);
      reset_holders.push_back(holder);
      reset_released.push_back(held ? NEVER_PS : t);
      reset_ends_by.push_back(held ? NEVER_PS : t + RESET_SETTLE_PS);
      clear_counters(t, held ? NEVER_PS : t + HOST_IN_DELAY_PS);
      disarm(t);
      forget_buffer(t);
      buffer_reset_command = reset_commands.size() - 1;
    endfunction

    function void release_held_resets();
      longint released;
      foreach (reset_released[i]) begin
        if (reset_released[i] != NEVER_PS || !reset_holders[i].answered) continue;
        released = reset_holders[i].t_answer;
        reset_released[i] = released;
        if (reset_ends_by[i] > released + RESET_SETTLE_PS) reset_ends_by[i] = released + RESET_SETTLE_PS;
        if (i == reset_released.size() - 1 && clear_max == NEVER_PS) clear_max = released + HOST_IN_DELAY_PS;
      end
    endfunction

    // A command still held when host_in is reset is lost with it.
    function void drop_held_resets(longint t);
      foreach (reset_released[i]) if (reset_released[i] == NEVER_PS) reset_released[i] = t;
      foreach (reset_ends_by[i]) if (reset_ends_by[i] == NEVER_PS) reset_ends_by[i] = t + RESET_SETTLE_PS;
      if (clear_max == NEVER_PS) clear_max = t;
    endfunction

    function longint buffer_reset_latest();
      if (buffer_reset_command < 0) return buffer_reset_time;
      return reset_released[buffer_reset_command];
    endfunction

    function longint receive_settled();
      longint settled;
      settled = reset_settled;
      if (buffer_reset_command >= 0 && reset_released[buffer_reset_command] + RESET_SETTLE_PS > settled)
        settled = reset_released[buffer_reset_command] + RESET_SETTLE_PS;
      return settled;
    endfunction

    function void bist_reset(longint t);
      // a frame the encoder had started is counted though its TX_EN never came
      if ((armed || pending || take_unconfirmed) && history[REG_CONTROL].allows(32'h2, 32'h2, t - TX_LEAD_PS, t))
        count(CNT_TX_FRAMES, t - TX_LEAD_PS, t, 0);
      drop_held_resets(t);
      disarm(t);
      foreach (done_owed[i]) done_owed[i].optional = 1;
      foreach (refused_owed[i]) refused_owed[i].optional = 1;
      forget_buffer(t);
      buffer_reset_command = -1;
      reset_settled = NEVER_PS;
      uncertain_events_after(t);
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < BANK_WORDS; w++) bank_known[b][w] = 0;
    endfunction

    // BIST leaves every memory word at 0.
    function void bist_ended(longint t);
      reset_settled = t + RESET_SETTLE_PS;
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < BANK_WORDS; w++) begin
          bank_value[b][w] = 0;
          bank_known[b][w] = 1;
        end
    endfunction

    function void chip_reset(longint t);
      for (int a = 0; a < 8; a++) history[a].set(register_reset(a), t, t);
      drop_held_resets(t);
      clear_counters(t, t);
      disarm(t);
      done_optional = 0;
      done_owed.delete();
      refused_optional = 0;
      refused_owed.delete();
      last_done_arrival = 0;
      expected.delete();
      forget_buffer(t);
      buffer_reset_command = -1;
      reset_settled = t;
    endfunction

    // RECEIVE
    // The bench queues frames by method: push_back on a queue reached
    // through an indexed handle inside a loop is mishandled by Verilator 5.046.
    function void send(rx_frame frame);
      to_send.push_back(frame);
    endfunction

    function void send_first(rx_frame frame);
      to_send.push_front(frame);
    endfunction

    function rx_frame next_frame();
      return to_send.pop_front();
    endfunction

    function void plan_frame(rx_frame frame);
      plan.push_back(frame);
    endfunction

    function rx_frame next_planned();
      return plan.pop_front();
    endfunction

    function rx_frame first_planned();
      return plan[0];
    endfunction

    function rx_frame first_expected();
      return expected[0];
    endfunction

    function void frame_ended(rx_frame frame);
      frames_sent++;
      // its first di-bit is driven a REF_CLK cycle before it is sampled
      if (frame.t_start - REF_PERIOD_PS < receive_settled() && frame.start_edge_ps == 0) frame.optional = 1;
      if (frame.ignored) return;
      frame.epoch = epoch;
      if (!frame.header_pass) begin
        count(CNT_RX_HDR_DROP, frame.t_start, frame.t_end + RX_DELAY_PS, !frame.optional);
        return;
      end
      expected.push_back(frame);
    endfunction

    function int delivered_by(longint t);
      int n;
      n = 0;
      foreach (delivered[i]) if (delivered[i] <= t) n++;
      return n;
    endfunction

    function int used_words();
      int used;
      used = 0;
      foreach (records[i]) used += 1 + 4 * records[i].stored;
      return used;
    endfunction

    function bit record_drop_possible(rx_frame frame);
      return BUFFER_WORDS - used_words() + delivered_by(frame.t_header) < 1;
    endfunction

    function void count_lost(rx_frame frame);
      longint t_max;
      t_max = frame.t_end + RX_DELAY_PS;
      count(CNT_RX_RECORDS, frame.t_start, t_max, 0);
      if (frame.fcs_error) count(CNT_RX_FCS_ERR, frame.t_start, t_max, 0);
      if (frame.length_error) count(CNT_RX_LEN_ERR, frame.t_start, t_max, 0);
      for (int i = 0; i < frame.crc_errors; i++) count(CNT_RX_SEG_CRC_ERR, frame.t_start, t_max, 0);
      for (int i = 0; i < frame.good_segments; i++) count(CNT_RX_SEG_DROP, frame.t_start, t_max, 0);
      count(CNT_RX_REC_DROP, frame.t_start, t_max, 0);
    endfunction

    function void resolve_missing(rx_frame frame, string where);
      frame.resolved = 1;
      if (frame.epoch == epoch && record_drop_possible(frame)) begin
        count(CNT_RX_REC_DROP, frame.t_header, frame.t_end + RX_DELAY_PS, !frame.optional);
        record_drops++;
        // whether a dropped frame's bad segments are counted is left open
        for (int i = 0; i < frame.crc_errors; i++) count(CNT_RX_SEG_CRC_ERR, frame.t_start, frame.t_end + RX_DELAY_PS, 0);
        if (frame.fcs_error) count(CNT_RX_FCS_ERR, frame.t_start, frame.t_end + RX_DELAY_PS, !frame.optional);
        if (frame.length_error) count(CNT_RX_LEN_ERR, frame.t_start, frame.t_end + RX_DELAY_PS, !frame.optional);
        if (frame.in_rate_window) rx_sent_words += 4 * frame.segments;
        return;
      end
      if (frame.optional) begin
        count_lost(frame);
        return;
      end
      `LUPINE_FAIL(("BENCH FAIL port %0d: no record for frame %0d (N %0d, ended at %0.3f us, %0d words free at least) %s",
                    index, frame.id, frame.segments, frame.t_end / 1.0e6,
                    BUFFER_WORDS - used_words() + delivered_by(frame.t_header), where))
    endfunction

    // a soft reset may have acted between t0 and t1
    function bit reset_may_act(longint t0, longint t1);
      foreach (reset_commands[i]) if (reset_commands[i] <= t1 && reset_released[i] >= t0) return 1;
      return 0;
    endfunction

    // a soft reset surely acted between t0 and t1
    function bit reset_surely_acts(longint t0, longint t1);
      foreach (reset_commands[i]) if (reset_commands[i] >= t0 && reset_released[i] <= t1) return 1;
      return 0;
    endfunction

    function void record_arrived(logic [31:0] payload[$], longint t_words[$], longint t_header_pin);
      logic [31:0] status;
      int stored_field;
      int in_packet;
      bit aborted;
      int match;
      int id;
      rx_frame frame;
      int used;
      int free_low;
      int free_high;
      int next_group;
      bit room_drop;
      int room_drops;
      bit prefix_ok;
      record_info info;
      logic [31:0] expected_status;
      longint t_max;

      records_seen++;
      status = payload[payload.size() - 1];
      stored_field = status[6:0];
      in_packet = (payload.size() - 1) / 4;
      aborted = status[ST_ABORTED];
      if ((payload.size() - 1) % 4 != 0) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: record of %0d words is not 4S + 1", index, payload.size()))
        return;
      end
      if (aborted && !reset_may_act(t_header_pin - HOST_IN_DELAY_PS, t_words[t_words.size() - 1])) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: record at %0.3f us has ABORTED set with no soft reset during it",
                      index, t_header_pin / 1.0e6))
      end
      if (aborted) aborted_records++;
      if (!aborted && reset_surely_acts(t_header_pin, t_words[t_words.size() - 1] - HOST_IN_DELAY_PS - 1_000_000)) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: record sent from %0.3f to %0.3f us across a soft reset lacks ABORTED",
                      index, t_header_pin / 1.0e6, t_words[t_words.size() - 1] / 1.0e6))
      end

      // find the frame
      match = -1;
      if (in_packet > 0 && payload[0] != 0) begin
        id = payload[0][15:0];
        foreach (expected[i]) if (match < 0 && expected[i].id == id) match = i;
      end else begin
        foreach (expected[i])
          if (match < 0 && (expected[i].segments == status[14:8] || aborted)) match = i;
      end
      if (match < 0) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: record at %0.3f us (status %h, first word %h) matches no frame sent",
                      index, t_header_pin / 1.0e6, status, in_packet > 0 ? payload[0] : 32'h0))
        return;
      end
      for (int i = 0; i < match; i++) resolve_missing(expected[i], "(a later frame's record arrived)");
      frame = expected[match];
      for (int i = 0; i <= match; i++) void'(expected.pop_front());
      frame.resolved = 1;

      if (t_header_pin <= frame.t_end) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: record of frame %0d starts at %0.3f us, before its frame ended at %0.3f us",
                      index, frame.id, t_header_pin / 1.0e6, frame.t_end / 1.0e6))
      end
      if (frame.epoch != epoch && !aborted && t_header_pin > buffer_reset_latest() + HOST_IN_DELAY_PS) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: record of frame %0d from before the reset at %0.3f us arrived at %0.3f us",
                      index, frame.id, buffer_reset_latest() / 1.0e6, t_header_pin / 1.0e6))
      end

      // aborted packet: a valid prefix, then zeros from the reset on
      if (aborted) begin
        int zero_from;
        int previous;
        zero_from = payload.size() - 1;
        while (zero_from > 0 && payload[zero_from - 1] == 0) zero_from--;
        prefix_ok = 1;
        previous = -1;
        for (int g = 0; g < in_packet && 4 * g < zero_from; g++) begin
          bit group_ok;
          group_ok = 0;
          for (int s = previous + 1; s < frame.segments && !group_ok; s++) begin
            if (!frame.seg_complete[s] || !frame.seg_good[s]) continue;
            group_ok = 1;
            for (int j = 0; j < 4 && 4 * g + j < zero_from; j++)
              if (payload[4 * g + j] != frame.seg_words[s][j]) group_ok = 0;
            if (group_ok) previous = s;
          end
          if (!group_ok) prefix_ok = 0;
        end
        expected_status = frame.expected_status(in_packet, status[ST_ROOM_DROP]);
        if (!prefix_ok || ((status & ~(32'h1 << ST_ABORTED)) != expected_status && (status & ~(32'h1 << ST_ABORTED)) != 0)) begin
          `LUPINE_FAIL(("BENCH FAIL port %0d: aborted record of frame %0d is not a valid prefix and zeros (status %h, expected %h)",
                        index, frame.id, status, expected_status))
        end
        count_lost(frame);
        return;
      end

      // status fields
      if (stored_field != in_packet) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: record of frame %0d has %0d segments but STORED %0d", index, frame.id, in_packet, stored_field))
      end

      // segments, room and order
      used = (frame.epoch == epoch) ? used_words() : 0;
      free_high = BUFFER_WORDS - used + delivered_by(frame.t_header + DECISION_DELAY_PS) + PREFETCH_WORDS;
      if (frame.epoch == epoch && free_high < 1) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: frame %0d got a record with no free word for its status (at most %0d free)",
                      index, frame.id, free_high))
      end
      used++;
      next_group = 0;
      room_drops = 0;
      for (int s = 0; s < frame.segments; s++) begin
        bit stored_here;
        if (!frame.seg_complete[s] || !frame.seg_good[s]) continue;
        stored_here = next_group < in_packet && payload[4 * next_group + 3][31:16] == s;
        free_low = BUFFER_WORDS - used + delivered_by(frame.t_segment[s]);
        free_high = BUFFER_WORDS - used + delivered_by(frame.t_segment[s] + DECISION_DELAY_PS) + PREFETCH_WORDS;
        if (stored_here) begin
          for (int j = 0; j < 4; j++)
            if (payload[4 * next_group + j] != frame.seg_words[s][j]) begin
              `LUPINE_FAIL(("BENCH FAIL port %0d: frame %0d segment %0d word %0d is %h, expected %h",
                            index, frame.id, s, j, payload[4 * next_group + j], frame.seg_words[s][j]))
            end
          if (frame.epoch == epoch && free_high < 4) begin
            `LUPINE_FAIL(("BENCH FAIL port %0d: frame %0d segment %0d stored with at most %0d words free",
                          index, frame.id, s, free_high))
          end
          used += 4;
          next_group++;
        end else begin
          room_drops++;
          if (frame.epoch != epoch || free_low >= 4) begin
            `LUPINE_FAIL(("BENCH FAIL port %0d: frame %0d segment %0d dropped for room with at least %0d words free",
                          index, frame.id, s, free_low))
          end
        end
      end
      if (next_group != in_packet) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: record of frame %0d holds a segment that is not a stored good segment in order (group %0d, segment field %0d)",
                      index, frame.id, next_group, payload[4 * next_group + 3][31:16]))
      end
      room_drop = room_drops > 0;
      if (room_drop) room_drop_records++;
      if (in_packet == 0) empty_records++;
      expected_status = frame.expected_status(in_packet, room_drop);
      if (status != expected_status) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: record of frame %0d status %h, expected %h", index, frame.id, status, expected_status))
      end

      // bookkeeping
      if (frame.epoch == epoch) begin
        info = new();
        info.stored = in_packet;
        records.push_back(info);
        foreach (t_words[i]) delivered.push_back(t_words[i]);
      end
      t_max = frame.t_end + RX_DELAY_PS;
      count(CNT_RX_RECORDS, frame.t_start, t_max, 1);
      if (frame.fcs_error) count(CNT_RX_FCS_ERR, frame.t_start, t_max, 1);
      if (frame.length_error) count(CNT_RX_LEN_ERR, frame.t_start, t_max, 1);
      for (int i = 0; i < frame.crc_errors; i++) count(CNT_RX_SEG_CRC_ERR, frame.t_start, t_max, 1);
      for (int i = 0; i < room_drops; i++) count(CNT_RX_SEG_DROP, frame.t_start, t_max, 1);
      if (frame.in_rate_window) begin
        rx_sent_words += 4 * frame.segments;
        rx_carried_words += 4 * in_packet;
      end
      if (frame.latency_segment >= 0) begin
        longint latency;
        if (frame.latency_segment < frame.segments) latency = t_header_pin - frame.t_segment[frame.latency_segment];
        else latency = t_header_pin - frame.t_header;
        if (frame.latency_segment < frame.segments) begin
          latency_samples++;
          if (latency > latency_worst) latency_worst = latency;
        end else if (latency > header_latency_worst) header_latency_worst = latency;
      end
    endfunction

    function void finish_receive();
      while (expected.size() > 0) begin
        resolve_missing(expected[0], "(end of run)");
        void'(expected.pop_front());
      end
    endfunction

    // TRANSMIT
    // Latest time at which a packet header still surely finds this port's
    // pending swap untaken: the frame on the pins must be well short of its end.
    function longint pending_sure_until();
      if (!pending || !tx_in_frame) return -1;
      return tx_start + (tx_current_words + 2 - 10) * WORD_PS - HOST_IN_DELAY_PS;
    endfunction

    // A packet header at t surely finds the pending swap still untaken.
    function bit pending_sure(longint t);
      if (!pending) return 0;
      if (!history[REG_CONTROL].allows(32'h2, 32'h2, swap_time, t + HOST_IN_DELAY_PS)) return 1;
      return armed && t < pending_sure_until();
    endfunction

    function void gc_write(host_packet packet);
      int target;
      target = 1 - active;
      for (int i = 0; i < packet.length; i++) begin
        bank_value[target][(packet.address + i) % BANK_WORDS] = packet.words[1 + i];
        bank_known[target][(packet.address + i) % BANK_WORDS] = 1;
      end
      shadow_written = 1;
    endfunction

    function void forget_write(host_packet packet);
      for (int i = 0; i < packet.length; i++) begin
        bank_known[0][(packet.address + i) % BANK_WORDS] = 0;
        bank_known[1][(packet.address + i) % BANK_WORDS] = 0;
      end
    endfunction

    function void tx_frame_started(longint t, int low_cycles);
      longint window_start;
      logic [31:0] period;
      tx_in_frame = 1;
      tx_start = t;
      tx_current_words = 5 + 4 * int'(history[REG_TX_SEGMENTS].min_since(32'h7F, t - TX_LEAD_PS - HOST_IN_DELAY_PS));
      snap_value = bank_value;
      snap_known = bank_known;
      window_start = t - TX_LEAD_PS - HOST_IN_DELAY_PS;
      count(CNT_TX_FRAMES, t - TX_LEAD_PS, t, 1);
      if (!history[REG_CONTROL].allows(32'h2, 32'h2, window_start, t)) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: frame started at %0.3f us with TX_ENABLE 0", index, t / 1.0e6))
      end
      if (tx_prev_valid && tx_reset_time < tx_prev_start) begin
        if (low_cycles < 48) begin
          `LUPINE_FAIL(("BENCH FAIL port %0d: TX_EN low for %0d cycles between frames (at %0.3f us)", index, low_cycles, t / 1.0e6))
        end
        if (history[REG_TX_PERIOD].stable_since(tx_prev_start - TX_LEAD_PS)) begin
          period = history[REG_TX_PERIOD].current();
          if (period == 0 && armed && history[REG_CONTROL].stable_since(tx_prev_start - TX_LEAD_PS) && low_cycles != 48) begin
            `LUPINE_FAIL(("BENCH FAIL port %0d: TX_EN low for %0d cycles between frames at TX_PERIOD 0 (at %0.3f us)",
                          index, low_cycles, t / 1.0e6))
          end
          if (t - tx_prev_start < longint'(period) * core_period_ps - 3 * REF_PERIOD_PS) begin
            `LUPINE_FAIL(("BENCH FAIL port %0d: frame start %0.3f us after the previous one, TX_PERIOD is %0d cycles",
                          index, (t - tx_prev_start) / 1.0e6, period))
          end
          if (armed && history[REG_CONTROL].stable_since(tx_prev_start - TX_LEAD_PS)
              && t - tx_prev_start > slot_limit(period, tx_prev_words)) begin
            `LUPINE_FAIL(("BENCH FAIL port %0d: frame start %0.3f us after the previous one (%0d words, TX_PERIOD %0d)",
                          index, (t - tx_prev_start) / 1.0e6, tx_prev_words, period))
          end
        end
        if (tx_rate_open) begin
          if (!tx_rate_have_first) begin
            tx_rate_have_first = 1;
            tx_rate_first = tx_prev_start;
            tx_rate_slots = 0;
          end
          tx_rate_slots += (tx_prev_words + 5) * WORD_PS;
          tx_rate_last = t;
        end
      end
    endfunction

    function longint slot_limit(logic [31:0] period, int words);
      longint by_period;
      longint by_frame;
      by_period = longint'(period) * core_period_ps;
      by_frame = (words + 5) * WORD_PS;
      return ((by_period > by_frame) ? by_period : by_frame) + 2 * WORD_PS;
    endfunction

    function bit bank_matches(int bank, logic [31:0] words[$], int n);
      logic [31:0] mask;
      for (int offset = 0; offset < 4 * n; offset++) begin
        mask = (offset % 4 == 3) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
        if (snap_known[bank][offset] && ((words[4 + offset] & mask) != (snap_value[bank][offset] & mask))) return 0;
      end
      return 1;
    endfunction

    function void tx_frame_ended(logic [1:0] dibits[$], longint t_end);
      logic [31:0] words[$];
      logic [31:0] word;
      logic [15:0] control;
      logic [15:0] crc16;
      logic [31:0] crc32;
      longint t0;
      longint t1;
      int n;
      bit cut;
      bit match_active;
      bit match_shadow;
      bit must_new;
      bit ok;

      tx_in_frame = 0;
      tx_frames_seen++;
      // a frame started just before the chip took a soft reset is cut by it
      cut = tx_reset_time >= tx_start - REF_PERIOD_PS || tx_start - tx_reset_time < HOST_IN_DELAY_PS;
      if (cut) begin
        tx_frames_cut++;
        tx_prev_valid = 0;
        return;
      end
      ok = 1;
      for (int i = 0; i < 31 && i < dibits.size(); i++) if (dibits[i] != 2'b01) ok = 0;
      if (dibits.size() < 32 || dibits[31] != 2'b11 || !ok) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us has no valid preamble and SFD", index, tx_start / 1.0e6))
        tx_prev_valid = 0;
        return;
      end
      if ((dibits.size() - 32) % 16 != 0 || dibits.size() < 32 + 5 * 16) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us has %0d data di-bits, not whole words of a frame",
                      index, tx_start / 1.0e6, dibits.size() - 32))
        tx_prev_valid = 0;
        return;
      end
      for (int w = 0; w < (dibits.size() - 32) / 16; w++) begin
        for (int d = 0; d < 16; d++) word[2 * d +: 2] = dibits[32 + 16 * w + d];
        words.push_back(word);
      end

      // header against the configuration at the frame start
      t0 = tx_start - TX_LEAD_PS - HOST_IN_DELAY_PS;
      t1 = tx_start;
      control = {words[3][23:16], words[3][31:24]};
      n = control[6:0];
      if (!history[REG_PEER_MAC_LO].allows(words[0], 32'hFFFF_FFFF, t0, t1)
          || !history[REG_PEER_MAC_HI].allows({16'h0, words[1][15:0]}, 32'hFFFF, t0, t1)) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us DA %h%h is not PEER_MAC %h",
                      index, tx_start / 1.0e6, words[1][15:0], words[0], peer_mac()))
      end
      if (!history[REG_LOCAL_MAC_LO].allows({words[2][15:0], words[1][31:16]}, 32'hFFFF_FFFF, t0, t1)
          || !history[REG_LOCAL_MAC_HI].allows({16'h0, words[2][31:16]}, 32'hFFFF, t0, t1)) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us SA %h%h is not LOCAL_MAC %h",
                      index, tx_start / 1.0e6, words[2], words[1][31:16], local_mac()))
      end
      if (!history[REG_ETHERTYPE].allows({16'h0, words[3][7:0], words[3][15:8]}, 32'hFFFF, t0, t1)) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us EtherType %h, expected %h",
                      index, tx_start / 1.0e6, {words[3][7:0], words[3][15:8]}, register(REG_ETHERTYPE)))
      end
      if (control[15:7] != 0 || !history[REG_TX_SEGMENTS].allows({25'h0, control[6:0]}, 32'h7F, t0, t1)) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us control %h, TX_SEGMENTS is %0d",
                      index, tx_start / 1.0e6, control, register(REG_TX_SEGMENTS)))
        tx_prev_valid = 0;
        return;
      end
      if (words.size() != 5 + 4 * n) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us has %0d words for N %0d", index, tx_start / 1.0e6, words.size(), n))
        tx_prev_valid = 0;
        return;
      end

      // segment CRCs and FCS
      crc32 = 32'hFFFF_FFFF;
      for (int w = 0; w < 4 + 4 * n; w++)
        for (int b = 0; b < 4; b++) crc32 = crc32_update(crc32, words[w][8 * b +: 8]);
      if (words[4 + 4 * n] != ~crc32) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us FCS %h, expected %h", index, tx_start / 1.0e6, words[4 + 4 * n], ~crc32))
      end
      for (int s = 0; s < n; s++) begin
        crc16 = 16'hFFFF;
        for (int w = 0; w < 4; w++)
          for (int b = 0; b < ((w == 3) ? 2 : 4); b++) crc16 = crc16_update(crc16, words[4 + 4 * s + w][8 * b +: 8]);
        if (words[7 + 4 * s][31:16] != crc16) begin
          `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us segment %0d CRC %h, expected %h",
                        index, tx_start / 1.0e6, s, words[7 + 4 * s][31:16], crc16))
        end
      end

      // exactly one bank
      match_active = bank_matches(active, words, n);
      match_shadow = bank_matches(1 - active, words, n);
      if (take_unconfirmed) begin
        if (match_active) take_unconfirmed = 0;
        else if (!(tx_start < done_time && match_shadow)) begin
          `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us after SWAP_DONE does not carry the new bank %0d",
                        index, tx_start / 1.0e6, active))
        end
      end else if (pending) begin
        must_new = !armed || tx_start > swap_time + HOST_IN_DELAY_PS + TX_LEAD_PS;
        if (match_shadow && (!match_active || must_new)) begin
          active = 1 - active;
          pending = 0;
          shadow_written = 0;
          armed = 1;
          owe(done_owed, tx_start - TX_LEAD_PS, tx_start, last_done_arrival >= tx_start - TX_LEAD_PS);
          swaps_taken++;
          last_tx_event = t_end;
        end else if (!match_active || must_new) begin
          `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us carries neither bank whole (swap pending since %0.3f us, active %0d %0d, shadow %0d)",
                        index, tx_start / 1.0e6, swap_time / 1.0e6, active, match_active, match_shadow))
        end
      end else begin
        if (!armed) begin
          `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us from a port that was never armed by a swap", index, tx_start / 1.0e6))
        end else if (!match_active) begin
          `LUPINE_FAIL(("BENCH FAIL port %0d: frame at %0.3f us does not carry the active bank %0d whole", index, tx_start / 1.0e6, active))
        end
      end
      tx_prev_valid = 1;
      tx_prev_start = tx_start;
      tx_prev_words = words.size();
    endfunction

    // Events of one kind that wait together are sent once, so an event
    // covers every request owed before it left.
    function void owe(ref owed_event_t owed[$], input longint t_min, input longint t_max, input bit optional);
      owed_event_t entry;
      entry.t_min = t_min;
      entry.t_max = t_max;
      entry.optional = optional;
      owed.push_back(entry);
    endfunction

    function int settle_owed(ref owed_event_t owed[$], input longint t);
      owed_event_t kept[$];
      int covered;
      covered = 0;
      foreach (owed[i]) begin
        if (owed[i].t_min >= t) kept.push_back(owed[i]);
        else begin
          covered++;
          if (owed[i].t_max >= t) begin
            kept.push_back(owed[i]);
            kept[kept.size() - 1].optional = 1;
          end
        end
      end
      owed = kept;
      return covered;
    endfunction

    function int unpaid(owed_event_t owed[$]);
      int n;
      n = 0;
      foreach (owed[i]) if (!owed[i].optional) n++;
      return n;
    endfunction

    function void swap_done_arrived(longint t);
      swaps_done++;
      last_done_arrival = t;
      if (settle_owed(done_owed, t) > 0) return;
      if (pending) begin
        active = 1 - active;
        pending = 0;
        shadow_written = 0;
        armed = 1;
        take_unconfirmed = 1;
        done_time = t;
        swaps_taken++;
        last_tx_event = t;
      end else if (done_optional > 0) done_optional--;
      else begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: SWAP_DONE at %0.3f us with no swap pending", index, t / 1.0e6))
      end
    endfunction

    function bit refused_before(longint t);
      foreach (refused_owed[i]) if (!refused_owed[i].optional && refused_owed[i].t_min < t) return 1;
      return 0;
    endfunction

    function void swap_refused_arrived(longint t);
      refused_seen++;
      if (settle_owed(refused_owed, t) > 0) return;
      if (refused_optional > 0) refused_optional--;
      else begin
        `LUPINE_FAIL(("BENCH FAIL port %0d: SWAP_REFUSED at %0.3f us for no refused swap", index, t / 1.0e6))
      end
    endfunction

    // STATUS register: value and the bits the model is sure of
    function logic [31:0] status_now();
      logic [31:0] value;
      value = '0;
      value[STATUS_SWAP_PENDING] = pending;
      value[STATUS_ACTIVE_BANK] = active;
      value[STATUS_SHADOW_WRITTEN] = shadow_written;
      value[STATUS_ARMED] = armed;
      return value;
    endfunction

    function bit tx_quiet();
      return !take_unconfirmed && done_owed.size() == 0 && !(pending && history[REG_CONTROL].allows(32'h2, 32'h2, swap_time, now_ps));
    endfunction

    function void status_expect(read_request request, longint t_resp, output logic [31:0] value, output logic [31:0] mask);
      int reset_state;
      value = request.snapshot;
      mask = 32'hFFFF_FFE0;
      // The read is taken after the command and before its answer leaves, and
      // the reset lasts 32 core cycles from the command, so an answer within
      // that time must show IN_RESET.
      reset_state = in_reset_at(request.t_issue);
      if (reset_state != 0 && answered_in_reset(request.t_issue, t_resp)) begin
        value[STATUS_IN_RESET] = 1;
        mask[STATUS_IN_RESET] = 1;
      end else if (reset_state == 0 && in_reset_at(t_resp) == 0) mask[STATUS_IN_RESET] = 1;
      if (reset_state != 0 || in_reset_at(t_resp) != 0) return;
      if (!request.tx_quiet || !tx_quiet() || has_open_write || last_tx_event > request.t_issue - HOST_IN_DELAY_PS - TX_LEAD_PS) return;
      mask[STATUS_SWAP_PENDING] = 1;
      mask[STATUS_ACTIVE_BANK] = 1;
      mask[STATUS_SHADOW_WRITTEN] = 1;
      mask[STATUS_ARMED] = 1;
    endfunction

    function real tx_rate_pct();
      if (!tx_rate_have_first || tx_rate_last <= tx_rate_first) return -1.0;
      return 100.0 * real'(tx_rate_slots) / real'(tx_rate_last - tx_rate_first);
    endfunction

    function real rx_rate_pct();
      if (rx_sent_words == 0) return -1.0;
      return 100.0 * real'(rx_carried_words) / real'(rx_sent_words);
    endfunction
  endclass

  // THE CHIP AS SEEN AT ITS PINS
  class chip_model;
    port_model ports[PORTS];
    read_request reads[$];
    counter_event_t host_in_errors[$];
    longint host_in_clear;
    bit bist_running;
    bit bist_done;
    bit bist_fail;
    int hold_segments;
    int reads_answered;
    int reads_lost;
    int writes_refused;
    int swaps_refused;

    // host-out parser
    logic [15:0] low_half;
    bit have_low;
    logic [31:0] packet_words[$];
    longint packet_times[$];
    longint packet_t_header;
    int packets_seen;
    longint last_record_start[PORTS];
    longint last_answer;              // header of the last CFG_DATA
    int records_seen;
    int events_seen;

    function new();
      for (int p = 0; p < PORTS; p++) ports[p] = new(p, this);
      host_in_clear = 0;
      bist_running = 0;
      bist_done = 0;
      bist_fail = 0;
      hold_segments = -1;
      last_answer = -1;
      have_low = 0;
      for (int p = 0; p < PORTS; p++) last_record_start[p] = -1;
    endfunction

    // A port whose record was surely committed before this port's previous
    // record started, and that has not been served since, goes first.
    function void check_round_robin(int port, longint t);
      rx_frame waiting;
      for (int q = 0; q < PORTS; q++) begin
        if (q == port || last_record_start[port] < 0 || ports[q].expected.size() == 0) continue;
        if (last_record_start[q] > last_record_start[port]) continue;
        waiting = ports[q].first_expected();
        if (waiting.optional || waiting.epoch != ports[q].epoch) continue;
        if (BUFFER_WORDS - ports[q].used_words() + ports[q].delivered_by(waiting.t_header) < 1) continue;
        if (waiting.t_end + RX_DELAY_PS < last_record_start[port]) begin
          `LUPINE_FAIL(("BENCH FAIL host-out sent a second record of port %0d at %0.3f us while port %0d has waited since %0.3f us",
                        port, t / 1.0e6, q, waiting.t_end / 1.0e6))
        end
      end
      last_record_start[port] = t;
    endfunction

    // Records and responses alternate when both wait, so a read answer that
    // surely waits lets at most one record go ahead of it for each response
    // sent meanwhile, besides those that host_out had begun before.
    function void check_alternation(longint t, bit record);
      read_request head;
      longint waiting_from;
      if (reads.size() == 0) return;
      head = reads[0];
      if (head.optional) return;
      waiting_from = (head.t_issue > last_answer) ? head.t_issue : last_answer;
      if (t <= waiting_from + HOST_IN_DELAY_PS) return;
      if (!record) begin
        head.events_ahead++;
        return;
      end
      head.records_ahead++;
      if (head.records_ahead == RECORDS_AHEAD + 2 + head.events_ahead) begin
        `LUPINE_FAIL(("BENCH FAIL host-out began %0d records and %0d events by %0.3f us while the answer to the read of port %0d register %h waited from %0.3f us",
                      head.records_ahead, head.events_ahead, t / 1.0e6, head.port, head.address, (waiting_from + HOST_IN_DELAY_PS) / 1.0e6))
      end
    endfunction

    // HOST-IN PACKETS
    function bit packet_error(host_packet packet);
      if (packet.kind != PKT_GC_WRITE && packet.kind != PKT_CFG_WRITE && packet.kind != PKT_CFG_READ) return 1;
      if (packet.port >= PORTS && packet.port != GLOBAL_PORT) return 1;
      if (packet.kind == PKT_GC_WRITE && (packet.port == GLOBAL_PORT || packet.length == 0 || packet.length > BANK_WORDS)) return 1;
      if (packet.kind == PKT_CFG_WRITE && packet.length != 1) return 1;
      if (packet.kind == PKT_CFG_READ && packet.length != 0) return 1;
      return 0;
    endfunction

    // A read waits in host_in until host_out takes its answer, so a packet
    // behind one is not surely taken within a soft reset.
    longint last_read_time;

    function int reset_state_at(port_model port, longint t);
      int state;
      state = port.in_reset_at(t);
      if (state == 1 && last_read_time > port.last_reset_command()) state = 2;
      return state;
    endfunction

    function void host_in_header(host_packet packet);
      port_model port;
      int reset_state;
      packet.is_error = packet_error(packet);
      if (packet.is_error || packet.kind != PKT_GC_WRITE) return;
      port = ports[packet.port];
      packet.behind_read = last_read_time > port.last_reset_command();
      reset_state = reset_state_at(port, packet.t_header);
      if (packet.timed_reset_state >= 0) reset_state = packet.timed_reset_state;
      if (packet.outcome_open) return;
      if (reset_state == 2 || (port.pending && !port.pending_sure(packet.t_header))) begin
        `LUPINE_FAIL(("BENCH FAIL bench: write to port %0d at %0.3f us lands where the outcome cannot be told (reset %0d, pending %0d)",
                      packet.port, packet.t_header / 1.0e6, reset_state, port.pending))
      end
      packet.refused = port.pending || reset_state == 1;
      if (packet.expect_refused && !packet.refused) begin
        `LUPINE_FAIL(("BENCH FAIL bench: write to port %0d at %0.3f us was meant to meet a pending swap or a reset", packet.port, packet.t_header / 1.0e6))
      end
    endfunction

    function void host_in_done(host_packet packet);
      port_model port;
      int reset_state;
      logic [31:0] value;
      read_request request;
      read_request holder;
      bit held;
      counter_event_t error_event;
      if (packet.is_error) begin
        error_event.counter = 0;
        error_event.t_min = packet.t_header;
        error_event.t_max = packet.t_last + 200_000;
        error_event.certain = 1;
        host_in_errors.push_back(error_event);
        return;
      end
      case (packet.kind)
        PKT_GC_WRITE: begin
          port = ports[packet.port];
          if (packet.outcome_open) port.open_write_done(packet);
          else if (packet.refused) begin
            writes_refused++;
            port.count(CNT_GC_REFUSED, packet.t_header, packet.t_last + 200_000, 1, 1);
            port.shadow_written = 0;
          end else port.gc_write(packet);
        end
        PKT_CFG_WRITE: begin
          if (packet.port == GLOBAL_PORT) return;
          port = ports[packet.port];
          value = packet.words[1];
          if (packet.address <= REG_TX_PERIOD) begin
            if (packet.address == REG_TX_SEGMENTS) begin
              if (value < 3) value = 3;
              if (value > 64) value = 64;
            end
            value = value & register_mask(packet.address);
            port.history[packet.address].set(value, packet.t_last, packet.t_last + HOST_IN_DELAY_PS);
          end else if (packet.address == REG_COMMAND) begin
            if (value[1]) begin
              held = reads.size() > 0;
              if (held) holder = reads[reads.size() - 1];
              else holder = new();
              if (held && (port.armed || port.pending || port.take_unconfirmed)) begin
                `LUPINE_FAIL(("BENCH FAIL bench: soft reset of port %0d at %0.3f us waits behind a read while the port transmits, which the model does not place",
                              packet.port, packet.t_last / 1.0e6))
              end
              port.soft_reset(packet.t_last, holder, held);
            end else if (value[0]) begin
              reset_state = reset_state_at(port, packet.t_last);
              if (packet.timed_reset_state >= 0) reset_state = packet.timed_reset_state;
              if (reset_state == 2) begin
                `LUPINE_FAIL(("BENCH FAIL bench: SWAP to port %0d at %0.3f us lands where the reset state cannot be told", packet.port, packet.t_last / 1.0e6))
              end
              if (!port.shadow_written || port.pending || reset_state == 1) begin
                port.count(CNT_SWAP_REFUSED, packet.t_header, packet.t_last + 200_000, 1, 1);
                port.owe(port.refused_owed, packet.t_last, packet.t_last + HOST_IN_DELAY_PS, 0);
                swaps_refused++;
                packet.refused = 1;
              end else begin
                port.pending = 1;
                port.swap_time = packet.t_last;
                port.last_tx_event = packet.t_last;
              end
              if (packet.expect_refused && !packet.refused) begin
                `LUPINE_FAIL(("BENCH FAIL bench: SWAP to port %0d at %0.3f us was meant to be refused", packet.port, packet.t_last / 1.0e6))
              end
              if (packet.expect_accepted && packet.refused) begin
                `LUPINE_FAIL(("BENCH FAIL bench: SWAP to port %0d at %0.3f us was meant to be taken", packet.port, packet.t_last / 1.0e6))
              end
            end
          end
        end
        PKT_CFG_READ: begin
          last_read_time = packet.t_last;
          request = packet.request;
          if (request == null) request = new();
          request.port = packet.port;
          request.address = packet.address;
          request.t_issue = packet.t_last;
          request.optional = 0;
          request.snapshot = 0;
          if (packet.port != GLOBAL_PORT && packet.address <= REG_TX_PERIOD)
            request.snapshot = ports[packet.port].register(packet.address);
          if (packet.port < PORTS && packet.address == REG_STATUS) begin
            request.snapshot = ports[packet.port].status_now();
            request.tx_quiet = ports[packet.port].tx_quiet() && !ports[packet.port].has_open_write;
          end
          reads.push_back(request);
        end
        default: ;
      endcase
    endfunction

    // Effects of packets that a reset of host_in may have cut off
    function void host_in_lost(host_packet packet);
      if (packet.kind == PKT_GC_WRITE && packet.port < PORTS) ports[packet.port].forget_write(packet);
    endfunction

    // RESETS
    function void chip_reset(longint t);
      for (int p = 0; p < PORTS; p++) ports[p].chip_reset(t);
      reads.delete();
      host_in_errors.delete();
      host_in_clear = t;
      last_read_time = -1;
      last_answer = t;
      bist_running = 0;
      bist_done = 0;
      bist_fail = 0;
      have_low = 0;
      packet_words.delete();
      packet_times.delete();
      for (int p = 0; p < PORTS; p++) last_record_start[p] = -1;
    endfunction

    function void bist_started(longint t);
      bist_running = 1;
      bist_done = 0;
      for (int p = 0; p < PORTS; p++) ports[p].bist_reset(t);
      foreach (reads[i]) reads[i].optional = 1;
      foreach (host_in_errors[i]) if (host_in_errors[i].t_max >= t) host_in_errors[i].certain = 0;
    endfunction

    function void bist_ended(longint t, bit fail);
      bist_running = 0;
      bist_done = 1;
      bist_fail = fail;
      for (int p = 0; p < PORTS; p++) ports[p].bist_ended(t);
    endfunction

    // The host-out packet cut by a reset of host_out is lost.
    function void host_out_reset();
      have_low = 0;
      packet_words.delete();
      packet_times.delete();
    endfunction

    // HOST-OUT STREAM
    function void host_out_transfer(logic [15:0] data, longint t);
      logic [31:0] word;
      int length;
      if (!have_low) begin
        low_half = data;
        have_low = 1;
        if (packet_words.size() == 0) packet_t_header = t;
        return;
      end
      have_low = 0;
      word = {data, low_half};
      packet_words.push_back(word);
      packet_times.push_back(t);
      length = packet_words[0][8:0];
      if (packet_words.size() == 1) begin
        if (packet_words[0][15:9] != 0) begin
          `LUPINE_FAIL(("BENCH FAIL host-out header %h at %0.3f us has bits 15:9 set", word, t / 1.0e6))
        end
        case (int'(packet_words[0][31:28]))
          PKT_RECORD: if (packet_words[0][27:24] >= PORTS || packet_words[0][23:16] != 0 || length == 0) begin
            `LUPINE_FAIL(("BENCH FAIL host-out record header %h at %0.3f us is malformed", word, t / 1.0e6))
          end
          PKT_CFG_DATA: if (length != 1) begin
            `LUPINE_FAIL(("BENCH FAIL host-out CFG_DATA header %h at %0.3f us has length %0d", word, t / 1.0e6, length))
          end
          PKT_EVENT: if (length != 0) begin
            `LUPINE_FAIL(("BENCH FAIL host-out EVENT header %h at %0.3f us has length %0d", word, t / 1.0e6, length))
          end
          default: begin
            `LUPINE_FAIL(("BENCH FAIL host-out header %h at %0.3f us has an unknown type", word, t / 1.0e6))
          end
        endcase
      end
      if (packet_words.size() < 1 + length) return;
      host_out_packet();
      packet_words.delete();
      packet_times.delete();
    endfunction

    function void host_out_packet();
      logic [31:0] header;
      int kind;
      int port;
      int address;
      logic [31:0] payload[$];
      longint times[$];
      header = packet_words[0];
      kind = header[31:28];
      port = header[27:24];
      address = header[23:16];
      packets_seen++;
      for (int i = 1; i < packet_words.size(); i++) begin
        payload.push_back(packet_words[i]);
        times.push_back(packet_times[i]);
      end
      case (kind)
        PKT_RECORD: begin
          records_seen++;
          check_alternation(packet_t_header, 1);
          if (port < PORTS) begin
            check_round_robin(port, packet_t_header);
            ports[port].record_arrived(payload, times, packet_t_header);
          end
        end
        PKT_CFG_DATA: cfg_data_arrived(port, address, payload[0], packet_t_header);
        PKT_EVENT: begin
          events_seen++;
          check_alternation(packet_t_header, 0);
          if (port >= PORTS) begin
            `LUPINE_FAIL(("BENCH FAIL event %h for port %0d", header, port))
          end else if (address == EVENT_SWAP_DONE) ports[port].swap_done_arrived(packet_t_header);
          else if (address == EVENT_SWAP_REFUSED) ports[port].swap_refused_arrived(packet_t_header);
          else begin
            `LUPINE_FAIL(("BENCH FAIL event code %0d for port %0d", address, port))
          end
        end
        default: ;
      endcase
    endfunction

    function void cfg_data_arrived(int port, int address, logic [31:0] value, longint t);
      read_request request;
      logic [31:0] expected;
      logic [31:0] mask;
      longint low;
      longint high;
      int counter;
      while (reads.size() > 0 && reads[0].optional && (reads[0].port != port || reads[0].address != address)) begin
        void'(reads.pop_front());
        reads_lost++;
      end
      if (reads.size() == 0 || reads[0].port != port || reads[0].address != address) begin
        `LUPINE_FAIL(("BENCH FAIL CFG_DATA for port %0d address %h at %0.3f us answers no outstanding read in order",
                      port, address, t / 1.0e6))
        return;
      end
      request = reads.pop_front();
      last_answer = t;
      request.answered = 1;
      request.value = value;
      request.t_answer = t;
      for (int p = 0; p < PORTS; p++) ports[p].release_held_resets();
      for (int p = 0; p < PORTS; p++) ports[p].witness_read(request.t_issue, t);
      for (int p = 0; p < PORTS; p++)
        if (ports[p].refused_before(request.t_issue)) begin
          `LUPINE_FAIL(("BENCH FAIL CFG_DATA at %0.3f us went out before the SWAP_REFUSED event of port %0d, which was pending first",
                        t / 1.0e6, p))
        end
      reads_answered++;
      mask = 32'hFFFF_FFFF;
      if (port == GLOBAL_PORT) begin
        case (address)
          REG_ID: expected = ID_VALUE;
          REG_BIST_STATUS: begin
            expected = {14'h0, bist_fail, bist_done, 16'h0};
            if (bist_fail) mask = 32'hFFFF_F000;
          end
          REG_HOST_IN_ERR: begin
            low = 0;
            high = 0;
            foreach (host_in_errors[i]) begin
              if (host_in_errors[i].certain && host_in_errors[i].t_max <= request.t_issue) low++;
              if (host_in_errors[i].t_min <= t) high++;
            end
            if (value > 16'hFFFF || value < low || value > high) begin
              `LUPINE_FAIL(("BENCH FAIL HOST_IN_ERR reads %0d, expected %0d to %0d", value, low, high))
            end
            return;
          end
          REG_HOLD_SEGMENTS: begin
            if (value < 1 || value > 4) begin
              `LUPINE_FAIL(("BENCH FAIL HOLD_SEGMENTS reads %0d, expected 1 to 4", value))
            end
            if (hold_segments >= 0 && value != hold_segments) begin
              `LUPINE_FAIL(("BENCH FAIL HOLD_SEGMENTS reads %0d after %0d", value, hold_segments))
            end
            hold_segments = value;
            return;
          end
          default: expected = 0;
        endcase
      end else if (address <= REG_TX_PERIOD) expected = request.snapshot;
      else if (address == REG_STATUS) begin
        ports[port].status_expect(request, t, expected, mask);
        if (!value[STATUS_IN_RESET]) begin
          ports[port].reset_over_before = request.t_issue;
          ports[port].reset_over_from = t;
        end
      end
      else if (address >= REG_COUNTERS && address < REG_COUNTERS + COUNTERS) begin
        counter = address - REG_COUNTERS;
        ports[port].counter_bounds(counter, request.t_issue, t, low, high);
        if (value > 16'hFFFF || value < low || value > high) begin
          `LUPINE_FAIL(("BENCH FAIL port %0d counter %h reads %0d at %0.3f us, expected %0d to %0d",
                        port, address, value, t / 1.0e6, low, high))
        end
        return;
      end else expected = 0;
      if ((value & mask) != (expected & mask)) begin
        `LUPINE_FAIL(("BENCH FAIL port %0d register %h reads %h at %0.3f us, expected %h (mask %h)",
                      port, address, value, t / 1.0e6, expected, mask))
      end
    endfunction

    function int outstanding_reads();
      int n;
      n = 0;
      foreach (reads[i]) if (!reads[i].optional) n++;
      return n;
    endfunction

    function void finish_run();
      for (int p = 0; p < PORTS; p++) begin
        ports[p].finish_receive();
        if (ports[p].unpaid(ports[p].refused_owed) > 0) begin
          `LUPINE_FAIL(("BENCH FAIL port %0d: %0d SWAP_REFUSED events never arrived", p, ports[p].unpaid(ports[p].refused_owed)))
        end
        if (ports[p].unpaid(ports[p].done_owed) > 0) begin
          `LUPINE_FAIL(("BENCH FAIL port %0d: %0d SWAP_DONE events never arrived", p, ports[p].unpaid(ports[p].done_owed)))
        end
      end
      if (outstanding_reads() > 0) begin
        `LUPINE_FAIL(("BENCH FAIL %0d configuration reads never answered", outstanding_reads()))
      end
    endfunction
  endclass

endpackage
