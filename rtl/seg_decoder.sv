// Receive decoder: header check, segment CRC-16 check and FCS.
module seg_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,            // opens the data clock gates

  // receive FIFO
  input  logic        fifo_valid,
  input  logic [33:0] fifo_data,
  output logic        fifo_ready,

  // configuration
  input  logic        rx_enable,
  input  logic [47:0] local_mac,
  input  logic [15:0] ethertype,

  // hold buffer
  output logic        word_valid,     // words 0 to 2 of a segment
  output logic [31:0] word_data,
  output logic        seg_done,       // fourth word checked in this cycle
  output logic        seg_ok,
  output logic [31:0] seg_last,       // fourth word, segment number in bits 31:16
  input  logic        slot_free,      // the hold buffer can take the next segment

  // sample writer
  output logic        frame_start,    // header passed
  output logic        frame_end,
  output logic        frame_fcs_error,
  output logic        frame_length_error,
  output logic [6:0]  frame_segments,

  // counter events
  output logic        ev_hdr_drop,
  output logic        ev_seg_crc_err,
  output logic        ev_fcs_err,
  output logic        ev_len_err
);

  import lupine_pkg::*;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    HEADER  = 3'd1,
    SEGMENT = 3'd2,
    FCS     = 3'd3,
    TAIL    = 3'd4,                   // after the FCS word, until the end entry
    DISCARD = 3'd5
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        in_valid;
  logic [33:0] in_word;
  logic        is_first;
  logic        is_end;
  logic        frame_break;
  logic        stall;
  logic        act;
  logic        taken;
  logic [1:0]  word;                  // word within the header or segment
  logic [5:0]  segment;
  logic [5:0]  last_segment;
  logic        header_ok;             // destination address matched so far
  logic        header_pass;
  logic        header_done;
  logic [6:0]  count_field;
  logic [15:0] crc16;
  logic [15:0] crc16_next;
  logic [31:0] crc32;
  logic [31:0] crc32_next;
  logic        fcs_bad;
  logic        long_frame;
  logic        end_now;
  logic        in_load;
  logic        in_clk;
  logic        crc_load;
  logic        crc_clk;

  // INPUT REGISTER
  // The FIFO word is registered before any logic, because the FIFO sits in the
  // receive band away from the decoder. It is loaded only with fifo_valid,
  // since the FIFO storage is written in the REF_CLK domain. One word every two
  // cycles is far above line rate. The word loads while in_valid is low, so
  // its gate must never open on word_valid or act.
  assign fifo_ready = !in_valid;
  assign in_load    = fifo_valid && fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= in_valid ? !taken : fifo_valid;
  end

  data_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (in_load),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n)
      in_word <= '0;
    else
      in_word <= fifo_data;
  end

  // word decode
  assign is_first    = in_word[33:32] == TAG_FIRST;
  assign is_end      = in_word[33:32] == TAG_END;
  assign frame_break = is_first || is_end;
  assign stall       = state == SEGMENT && word == 2'd0 && !slot_free;
  assign act         = in_valid && !stall;

  // A first word inside an open frame ends that frame and stays in the input
  // register, to be taken again as word 0 in the next cycle.
  assign taken = act && !(is_first && state != IDLE);

  // header fields
  assign count_field = in_word[30:24];
  assign header_pass = header_ok
                    && {in_word[7:0], in_word[15:8]} == ethertype
                    && count_field >= 7'd3
                    && count_field <= 7'd64;

  assign header_done  = act && state == HEADER && word == 2'd3 && !frame_break;
  assign last_segment = frame_segments[5:0] - 6'd1;    // N = 64 gives 63

  // CRC
  // Both CRCs step on every accepted word, header and FCS words included, and
  // the CRC-16 reloads on a segment's fourth word.
  assign crc16_next = crc16_word(crc16, in_word[31:0]);
  assign crc32_next = crc32_word(state == IDLE ? 32'hFFFF_FFFF : crc32, in_word[31:0]);

  assign crc_load = act;

  data_clock_gate u_crc_gate (
    .clk     (clk),
    .enable  (crc_load),
    .scan_en (scan_en),
    .gclk    (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc16 <= 16'hFFFF;
      crc32 <= 32'hFFFF_FFFF;
    end else begin
      crc16 <= word == 2'd3 ? 16'hFFFF : crc16_next;
      crc32 <= crc32_next;
    end
  end

  // SEGMENT CHECK
  // seg_ok must stay a pure function of registers through the CRC-16 tree and
  // the zero compare, because the hold buffer releases on it in this cycle.
  assign seg_done   = in_valid && state == SEGMENT && word == 2'd3 && !frame_break;
  assign seg_ok     = crc16_next == 16'h0000;
  assign seg_last   = {10'd0, segment, in_word[15:0]};

  // An end entry may also shift into the hold buffer slot. The slot is filled
  // again by the next segment's three words before it can be released.
  assign word_valid = act && state == SEGMENT && word != 2'd3;
  assign word_data  = in_word[31:0];

  // NEXT STATE
  always_comb begin
    next_state = state;
    if (act) begin
      if (state == IDLE) begin
        if (is_first && rx_enable)
          next_state = HEADER;
        else if (is_first)
          next_state = DISCARD;
      end else if (frame_break) begin
        next_state = IDLE;
      end else begin
        case (state)
          HEADER:
            if (word == 2'd3 && header_pass)
              next_state = SEGMENT;
            else if (word == 2'd3)
              next_state = DISCARD;
          SEGMENT:
            if (word == 2'd3 && segment == last_segment)
              next_state = FCS;
          FCS:
            next_state = TAIL;
          default: ;
        endcase
      end
    end
  end

  assign end_now = act && frame_break && (state == SEGMENT || state == FCS || state == TAIL);

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      word               <= '0;
      segment            <= '0;
      header_ok          <= 1'b0;
      frame_segments     <= '0;
      fcs_bad            <= 1'b0;
      long_frame         <= 1'b0;
      frame_start        <= 1'b0;
      frame_end          <= 1'b0;
      frame_fcs_error    <= 1'b0;
      frame_length_error <= 1'b0;
      ev_hdr_drop        <= 1'b0;
      ev_seg_crc_err     <= 1'b0;
    end else begin
      state <= next_state;

      // word position
      if (next_state == IDLE)
        word <= '0;
      else if (act)
        word <= word + 2'd1;

      // destination address
      if (act && word == 2'd0)
        header_ok <= in_word[31:0] == local_mac[31:0];
      if (act && word == 2'd1)
        header_ok <= header_ok && in_word[15:0] == local_mac[47:32];

      // header result
      frame_start <= header_done && header_pass;
      ev_hdr_drop <= act && state == HEADER && (frame_break || (word == 2'd3 && !header_pass));

      if (header_done && header_pass) begin
        frame_segments <= count_field;
        segment        <= '0;
      end

      // segments
      if (seg_done)
        segment <= segment + 6'd1;
      ev_seg_crc_err <= seg_done && !seg_ok;

      // FCS and length
      if (act && state == FCS) begin
        fcs_bad    <= in_word[31:0] != ~crc32;
        long_frame <= 1'b0;
      end
      if (act && state == TAIL)
        long_frame <= 1'b1;

      // frame end; a short frame reached neither the FCS word nor its end entry
      frame_end          <= end_now;
      frame_fcs_error    <= end_now && (state != TAIL || fcs_bad);
      frame_length_error <= end_now && (state != TAIL || long_frame || is_first || in_word[0]);
    end
  end

  assign ev_fcs_err = frame_fcs_error;
  assign ev_len_err = frame_length_error;

  // HOLD CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !in_load)
      a_in_hold : assert (in_word == (fifo_valid && fifo_ready ? fifo_data : in_word));
    if (rst_n && !crc_load) begin
      a_crc16_hold : assert (crc16 == (act ? (word == 2'd3 ? 16'hFFFF : crc16_next) : crc16));
      a_crc32_hold : assert (crc32 == (act ? crc32_next : crc32));
    end
  end

endmodule
