// March C- memory BIST controller for the twelve buffers.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,      // from the pad, asynchronous
  output logic        bist_busy,       // holds ports, host_in and host_out in reset
  output logic        bist_done,
  output logic        bist_fail,
  output logic [11:0] fail_flags,

  // broadcast to every collar
  output logic        bist_mode,
  output logic        bist_req,
  output logic        bist_we,
  output logic [8:0]  bist_addr,
  output logic [31:0] bist_wdata,
  output logic        bist_check,
  output logic [31:0] bist_expect,
  output logic        bist_clear,
  input  logic [11:0] collar_fail
);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,                              // collars switch to the BIST port
    MARCH,
    LEAVE                               // last checks, collars switch back
  } state_t;

  state_t      state;
  logic        start_synced;
  logic        start_prev;
  logic [2:0]  wait_count;
  logic [2:0]  element;                 // 0 to 5
  logic        second_operation;
  logic [8:0]  address;
  logic        write_bit;               // data of the word on bist_wdata
  logic        read_pending;
  logic        expect_pending;
  logic        expect_bit;
  logic        two_operations;
  logic        down;
  logic        write_operation;
  logic        last_operation;
  logic        last_address;
  logic [2:0]  element_next;
  logic        down_next;

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  // Odd elements write ones and even ones zeros, and every read expects the
  // complement of its own element's write data.
  assign two_operations  = element != 3'd0 && element != 3'd5;
  assign down            = element == 3'd3 || element == 3'd4;
  assign write_operation = element == 3'd0 || second_operation;
  assign last_operation  = !two_operations || second_operation;
  assign last_address    = down ? address == 9'd0 : address == 9'd511;
  assign element_next    = element == 3'd5 ? 3'd0 : element + 3'd1;
  assign down_next       = element_next == 3'd3 || element_next == 3'd4;

  // START
  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start),
    .q     (start_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_prev <= 1'b0;
    else
      start_prev <= start_synced;
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      wait_count       <= '0;
      element          <= '0;
      second_operation <= 1'b0;
      address          <= '0;
      bist_busy        <= 1'b0;
      bist_done        <= 1'b0;
      bist_fail        <= 1'b0;
      fail_flags       <= '0;
      bist_mode        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_synced && !start_prev) begin
            state      <= ENTER;
            bist_busy  <= 1'b1;
            bist_done  <= 1'b0;
            bist_fail  <= 1'b0;
            fail_flags <= '0;
            bist_mode  <= 1'b1;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd7)
            state <= MARCH;
        end

        MARCH: begin
          second_operation <= two_operations && !second_operation;
          if (last_operation) begin
            address <= down ? address - 9'd1 : address + 9'd1;
            if (last_address) begin
              element <= element_next;
              address <= down_next ? 9'd511 : 9'd0;
              if (element == 3'd5)
                state <= LEAVE;
            end
          end
        end

        LEAVE: begin
          // The last request goes out on the edge into LEAVE, so the collars
          // are released one cycle later, and the last compare and the fall of
          // A_BIST_EN follow within the eight cycles.
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd0)
            bist_mode <= 1'b0;
          if (wait_count == 3'd7) begin
            state      <= IDLE;
            bist_busy  <= 1'b0;
            bist_done  <= 1'b1;
            bist_fail  <= |collar_fail;
            fail_flags <= collar_fail;
          end
        end
      endcase
    end
  end

  // BROADCAST
  // bist_check follows a read's bist_req by two cycles, the latency of the
  // macro and the read register behind each collar's input register.
  // bist_we and bist_expect are held low outside the march, so the bus rests
  // at the collars' reset values whenever bist_busy is low and the collar
  // gates are closed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_clear     <= 1'b0;
      bist_req       <= 1'b0;
      bist_we        <= 1'b0;
      bist_addr      <= '0;
      write_bit      <= 1'b0;
      read_pending   <= 1'b0;
      expect_pending <= 1'b0;
      bist_check     <= 1'b0;
      expect_bit     <= 1'b0;
    end else begin
      bist_clear     <= state == IDLE && start_synced && !start_prev;
      bist_req       <= state == MARCH;
      bist_we        <= state == MARCH && write_operation;
      bist_addr      <= address;
      write_bit      <= element[0];
      read_pending   <= bist_req && !bist_we;
      expect_pending <= bist_req && !write_bit;
      bist_check     <= read_pending;
      expect_bit     <= expect_pending;
    end
  end

  assign bist_wdata  = {32{write_bit}};
  assign bist_expect = {32{expect_bit}};

  // CHECK RULE
  // Every read is compared exactly two cycles after its request, the latency
  // of the collar's input register and of the macro into the read register.
  a_check_after_read : assert property (@(posedge clk)
    !rst_n || !$past(rst_n) || !$past(rst_n, 2) || bist_check == $past(bist_req && !bist_we, 2)
  );

endmodule
