// RMII transmitter: preamble, SFD, di-bit serializer, inter-frame gap and pad registers.
module rmii_tx (
  input  logic        clk,            // REF_CLK
  input  logic        rst_n,
  input  logic        fifo_valid,
  input  logic [33:0] fifo_data,      // {tag, word}
  output logic        fifo_ready,
  output logic [1:0]  txd,            // to the pads
  output logic        tx_en
);

  import lupine_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    DATA
  } state_t;

  localparam logic [5:0] GAP_CYCLES = 6'd47;   // counted down to 0, so 48 cycles low

  state_t      state;
  logic [5:0]  count;          // gap cycles left, or di-bit within the preamble or word
  logic [1:0]  tag;
  logic [1:0]  dibit;
  logic        word_done;

  assign tag       = fifo_data[33:32];
  assign dibit     = fifo_data[2*count[3:0] +: 2];
  assign word_done = count[3:0] == 4'd15;

  // FIFO POP
  // The word stays in the FIFO while it is shifted out and is popped with its
  // last di-bit. In idle every word other than a first word is dropped.
  assign fifo_ready = state == IDLE ? tag != TAG_FIRST : state == DATA && word_done;

  // SEQUENCE AND PAD REGISTERS
  // txd and tx_en are the last flops before the pads, with no logic after them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= GAP_CYCLES;     // the low time from a reset on counts as gap
      txd   <= 2'b00;
      tx_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          txd   <= 2'b00;
          tx_en <= 1'b0;
          if (count != 6'd0)
            count <= count - 6'd1;
          else if (fifo_valid && tag == TAG_FIRST)
            state <= PREAMBLE;
        end

        // seven 0x55 bytes and the SFD 0xD5, bits 1:0 first
        PREAMBLE: begin
          txd   <= count == 6'd31 ? 2'b11 : 2'b01;
          tx_en <= 1'b1;
          if (count == 6'd31) begin
            state <= DATA;
            count <= 6'd0;
          end else begin
            count <= count + 6'd1;
          end
        end

        // DATA. A missing word ends the frame at once, and idle then drops
        // the rest of it up to the next first word.
        default: begin
          if (!fifo_valid) begin
            txd   <= 2'b00;
            tx_en <= 1'b0;
            state <= IDLE;
            count <= GAP_CYCLES;
          end else begin
            txd   <= dibit;
            tx_en <= 1'b1;
            if (!word_done)
              count <= count + 6'd1;
            else if (tag == TAG_END) begin
              state <= IDLE;
              count <= GAP_CYCLES;
            end else
              count <= 6'd0;
          end
        end
      endcase
    end
  end

endmodule
