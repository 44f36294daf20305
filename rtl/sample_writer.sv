// Sample writer: record framing, room check and sample-buffer port arbitration.
module sample_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,            // opens the data clock gates

  // decoder
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        frame_fcs_error,
  input  logic        frame_length_error,
  input  logic [6:0]  frame_segments,
  input  logic        seg_done,
  input  logic        seg_ok,
  output logic        seg_accept,

  // hold buffer drain; always taken
  input  logic        drain_valid,
  input  logic [31:0] drain_data,

  // host_out reader
  output logic        rec_avail,      // at least one committed record
  input  logic        rd_req,         // read the next word
  output logic        rd_ack,         // taken this cycle; data on the buffer's rdata two cycles later
  input  logic        rec_done,       // host_out has read the whole oldest record

  // sample buffer functional port
  output logic        mem_req,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_wdata,

  // counter events
  output logic        ev_record,
  output logic        ev_seg_room_drop,
  output logic        ev_rec_drop
);

  import lupine_pkg::*;

  typedef enum logic [1:0] {
    CLOSED  = 2'd0,                   // no record, or the frame's record was dropped
    OPEN    = 2'd1,
    CLOSING = 2'd2                    // frame ended, status word waits for the drain
  } record_t;

  record_t     record;
  logic [8:0]  write_addr;
  logic [8:0]  status_addr;
  logic [8:0]  read_addr;
  logic [9:0]  used;                  // claimed words not yet read by the host
  logic [9:0]  used_next;
  logic        room_one;
  logic        room_four;
  logic        claim;
  logic        stored;                // a segment was accepted in the last cycle
  logic        read_taken;            // a word was read in the last cycle
  logic [9:0]  readable;              // committed words not yet read
  logic [9:0]  records;               // committed records not yet done
  logic [6:0]  stored_segments;
  logic        fcs_error;
  logic        length_error;
  logic        crc_drop;
  logic        room_drop;
  logic        status_write;
  logic [31:0] status_word;

  // ROOM
  // Accepted segments and host reads reach the count one cycle late. That is
  // safe because neither seg_done nor frame_start follows a release within
  // three cycles, and a late read only hides room for one cycle.
  assign claim     = frame_start && room_one;
  assign used_next = used + {9'd0, claim} + {7'd0, stored, 2'd0} - {9'd0, read_taken};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used       <= '0;
      room_one   <= 1'b1;
      room_four  <= 1'b1;
      stored     <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      used       <= used_next;
      room_one   <= used_next <= 10'd511;
      room_four  <= used_next <= 10'd508;
      stored     <= seg_done && seg_ok && seg_accept;
      read_taken <= rd_ack;
    end
  end

  assign seg_accept = record == OPEN && room_four;

  // RECORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record           <= CLOSED;
      status_addr      <= '0;
      stored_segments  <= '0;
      fcs_error        <= 1'b0;
      length_error     <= 1'b0;
      crc_drop         <= 1'b0;
      room_drop        <= 1'b0;
      ev_record        <= 1'b0;
      ev_rec_drop      <= 1'b0;
      ev_seg_room_drop <= 1'b0;
    end else begin
      ev_record        <= status_write;
      ev_rec_drop      <= frame_start && !room_one;
      ev_seg_room_drop <= record == OPEN && seg_done && seg_ok && !room_four;

      if (stored)
        stored_segments <= stored_segments + 7'd1;

      case (record)
        CLOSED: begin
          if (claim) begin
            record          <= OPEN;
            status_addr     <= write_addr;
            stored_segments <= '0;
            crc_drop        <= 1'b0;
            room_drop       <= 1'b0;
          end
        end

        OPEN: begin
          if (seg_done && !seg_ok)
            crc_drop <= 1'b1;
          if (seg_done && seg_ok && !room_four)
            room_drop <= 1'b1;
          if (frame_end) begin
            record       <= CLOSING;
            fcs_error    <= frame_fcs_error;
            length_error <= frame_length_error;
          end
        end

        default: begin
          if (status_write)
            record <= CLOSED;
        end
      endcase
    end
  end

  // The decoder holds frame_segments until its next frame_start, which comes
  // long after the status word of this record is written.
  always_comb begin
    status_word                      = '0;
    status_word[6:0]                 = stored_segments;
    status_word[14:8]                = frame_segments;
    status_word[STATUS_FCS_ERROR]    = fcs_error;
    status_word[STATUS_CRC_DROP]     = crc_drop;
    status_word[STATUS_ROOM_DROP]    = room_drop;
    status_word[STATUS_LENGTH_ERROR] = length_error;
  end

  // MEMORY PORT
  // Priority: drain write, status write, host read.
  assign status_write = record == CLOSING && !drain_valid;
  assign rd_ack       = rd_req && !drain_valid && !status_write && readable != '0;

  assign mem_req   = drain_valid || status_write || rd_ack;
  assign mem_we    = drain_valid || status_write;
  assign mem_addr  = drain_valid ? write_addr : (status_write ? status_addr : read_addr);
  assign mem_wdata = drain_valid ? drain_data : status_word;

  // POINTERS AND COMMITTED RECORDS
  // A record becomes readable when its status word is written, as 4S + 1 words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr  <= '0;
      readable   <= '0;
      records    <= '0;
    end else begin
      if (drain_valid || claim)
        write_addr <= write_addr + 9'd1;
      if (rd_ack)
        read_addr <= read_addr + 9'd1;

      if (status_write)
        readable <= readable + {1'b0, stored_segments, 2'b01};
      else if (rd_ack)
        readable <= readable - 10'd1;

      records <= records + {9'd0, status_write} - {9'd0, rec_done};
    end
  end

  assign rec_avail = records != '0;

  // Both would break the room count, which trails a release by a cycle.
  always_ff @(posedge clk) begin
    if (frame_start)
      assert (record == CLOSED && !stored);
    if (seg_done)
      assert (!stored);
  end

endmodule
