// RMII receiver: pad registers, SFD search and di-bit to word packing.
module rmii_rx (
  input  logic        clk,            // REF_CLK
  input  logic        rst_n,
  input  logic [1:0]  rxd,            // from the pads
  input  logic        crs_dv,
  output logic        fifo_valid,
  output logic [33:0] fifo_data,      // {tag, word}
  input  logic        fifo_ready      // not read: a word the FIFO cannot take is lost
);

  import lupine_pkg::*;

  typedef enum logic [1:0] {
    IGNORE = 2'd0,                    // wait for the carrier to end
    HUNT   = 2'd1,                    // preamble and SFD
    DATA   = 2'd2
  } state_t;

  state_t      state;
  logic [1:0]  rxd_pad;
  logic        crs_pad;
  logic        crs_last;
  logic        carrier_end;
  logic [31:0] shift;                 // newest di-bit enters at bits 31:30
  logic [3:0]  count;                 // di-bits in the current word
  logic        held;                  // 16th di-bit taken with CRS_DV low
  logic        word_push;
  logic        end_push;
  logic        first;
  logic        locked;                // a preamble di-bit 01 has been seen

  // PAD REGISTERS
  // crs_pad resets high, so leaving reset needs two real low samples of CRS_DV
  // before a frame is searched for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_pad  <= 2'b00;
      crs_pad  <= 1'b1;
      crs_last <= 1'b0;
    end else begin
      rxd_pad  <= rxd;
      crs_pad  <= crs_dv;
      crs_last <= crs_pad;
    end
  end

  assign carrier_end = !crs_pad && !crs_last;

  // FRAMING AND PACKING
  // A di-bit sampled with CRS_DV low is shifted in at once and kept when CRS_DV
  // is high again in the next cycle. Two low cycles end the frame, and the
  // first of the two low di-bits is then already in the shift register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IGNORE;
      shift     <= '0;
      count     <= '0;
      held      <= 1'b0;
      word_push <= 1'b0;
      end_push  <= 1'b0;
      first     <= 1'b0;
      locked    <= 1'b0;
    end else begin
      held      <= 1'b0;
      word_push <= 1'b0;
      end_push  <= 1'b0;

      if (fifo_valid)
        first <= 1'b0;

      case (state)
        IGNORE: begin
          locked <= 1'b0;
          if (carrier_end)
            state <= HUNT;
        end

        // A PHY drives 00 after CRS_DV rises until it has locked on to the
        // preamble, so 00 is skipped until the first 01. Two low samples end
        // the carrier, and the next rise of CRS_DV starts a new search.
        HUNT: begin
          if (carrier_end) begin
            locked <= 1'b0;
          end else if (crs_pad) begin
            if (rxd_pad == 2'b11) begin
              state <= DATA;
              count <= '0;
              first <= 1'b1;
            end else if (rxd_pad == 2'b01) begin
              locked <= 1'b1;
            end else if (rxd_pad == 2'b10 || locked) begin
              state <= IGNORE;
            end
          end
        end

        default: begin
          if (carrier_end) begin
            // end entry; count still holds the first low di-bit, which is dropped
            state    <= HUNT;
            locked   <= 1'b0;
            shift[0] <= count != 4'd1;
            end_push <= 1'b1;
            first    <= 1'b0;
          end else begin
            shift <= {rxd_pad, shift[31:2]};
            count <= count + 4'd1;
            if (count == 4'd15) begin
              word_push <= crs_pad;
              held      <= !crs_pad;
            end
          end
        end
      endcase
    end
  end

  // FIFO WRITE
  // A held word goes out in the cycle that confirms it, while its successor's
  // first di-bit enters the shift register.
  assign fifo_valid = word_push || end_push || (held && crs_pad);
  assign fifo_data  = {end_push ? TAG_END : (first ? TAG_FIRST : TAG_DATA), shift};

endmodule
