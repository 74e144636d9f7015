// Memory BIST engine running March C- on all ten macros through their BIST ports, started by a 0-to-1 change of
// the synchronised TAP request once the frame logic is idle. We then hold the pipeline off, raise A_BIST_EN with
// a quiet cycle on each side, and step one address counter 0..2047 through the six March elements, with the event
// FIFO macros taking part below address 512. The macro controls are registered in a collar at each macro from
// the command that we send, and each collar returns a registered mismatch for its own macro's read, from which
// we keep the first failing address of every macro. The request synchroniser and edge register have no reset,
// so neither side's reset starts a run.
module mbist (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_request,
  input  logic               frame_idle,
  input  logic [9:0]         mismatch,
  output logic               bist_pending,
  output logic               bist_active,
  output logic               bist_en,
  output nardoo_pkg::bist_command_t command,
  output logic               done,
  output logic [9:0]         fail,
  output logic [109:0]       fail_addr,
  output logic               load_request
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    DISABLE,
    DRAIN
  } bist_state_t;

  // Four quiet cycles before A_BIST_EN rises also cover functional enables registered from bist_active
  localparam logic [2:0] SETTLE_CYCLES  = 3'd3;
  localparam logic [2:0] DISABLE_CYCLES = 3'd1;
  localparam logic [2:0] DRAIN_CYCLES   = 3'd2;

  logic        request_sync;
  logic        request_prev;
  logic        start_edge;

  bist_state_t state;
  logic [2:0]  wait_count;
  logic [2:0]  element;
  logic        phase;
  logic [10:0] address;

  logic        two_ops;
  logic        descending;
  logic        op_read;
  logic        op_data;
  logic        fifo_in_range;
  logic        last_address;
  logic [2:0]  next_element;
  logic [10:0] next_start;

  logic        enable_next;
  logic [10:0] addr0;
  logic [10:0] addr1;
  logic [10:0] addr2;
  logic [10:0] addr3;

  // Request edge, without reset
  sync_2ff #(
    .HAS_RESET (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    request_prev <= request_sync;
  end

  assign start_edge = request_sync & ~request_prev;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_ops = (element >= 3'd1) && (element <= 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read = (element == 3'd5) || (two_ops && !phase);
  assign op_data = (element == 3'd2 || element == 3'd4) ? ~phase : (two_ops & phase);
  assign last_address = descending ? (address == 11'd0) : (address == 11'd2047);
  assign next_element = element + 3'd1;
  assign next_start = (next_element == 3'd3 || next_element == 3'd4) ? 11'd2047 : 11'd0;
  assign fifo_in_range = (address[10:9] == 2'b00);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 3'd0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 11'd0;
      bist_pending <= 1'b0;
      bist_active <= 1'b0;
      done <= 1'b0;
      load_request <= 1'b0;
    end else begin
      load_request <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_pending && frame_idle) begin
            state <= SETTLE;
            wait_count <= SETTLE_CYCLES;
            bist_pending <= 1'b0;
            bist_active <= 1'b1;
            done <= 1'b0;
          end else if (start_edge) begin
            bist_pending <= 1'b1;
          end
        end
        SETTLE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state <= MARCH;
            element <= 3'd0;
            phase <= 1'b0;
            address <= 11'd0;
          end
        end
        MARCH: begin
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 11'd1 : address + 11'd1;
            end else if (element == 3'd5) begin
              state <= DISABLE;
              wait_count <= DISABLE_CYCLES;
            end else begin
              element <= next_element;
              address <= next_start;
            end
          end
        end
        DISABLE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state <= DRAIN;
            wait_count <= DRAIN_CYCLES;
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state <= IDLE;
            bist_active <= 1'b0;
            done <= 1'b1;
            load_request <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command to the collars, the next value of their macro controls. Every
  // enable is low outside MARCH, which gives the quiet cycles around
  // A_BIST_EN. Address and data need no guard, since MEN is low there.
  always_comb begin
    enable_next = bist_en;
    if (state == SETTLE && wait_count == 3'd0) begin
      enable_next = 1'b1;
    end
    if (state == DISABLE && wait_count == 3'd0) begin
      enable_next = 1'b0;
    end
  end

  assign command.en = enable_next;
  assign command.men = (state == MARCH);
  assign command.men_low_half = (state == MARCH) & fifo_in_range;
  assign command.wen = (state == MARCH) & ~op_read;
  assign command.ren = (state == MARCH) & op_read;
  assign command.addr = address;
  assign command.data = op_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else begin
      bist_en <= enable_next;
    end
  end

  // Address of each operation, a copy of the collars' address register,
  // kept until the collars return the mismatch of a read
  always_ff @(posedge clk) begin
    addr0 <= address;
    addr1 <= addr0;
    addr2 <= addr1;
    addr3 <= addr2;
  end

  // Sticky fail and first failing address per macro. We give them no reset, and the last result is cleared only
  // as the first read element begins, thousands of cycles after done fell. The TAP's copy of done lags done by
  // up to three TCK edges, so any reset that cleared the result at once could show a cleared result with done.
  always_ff @(posedge clk) begin
    if (state == MARCH && element == 3'd0 && last_address) begin
      fail <= 10'd0;
      fail_addr <= 110'd0;
    end else begin
      for (int m = 0; m < 10; m++) begin
        if (mismatch[m] && !fail[m]) begin
          fail[m] <= 1'b1;
          fail_addr[11*m +: 11] <= addr3;
        end
      end
    end
  end

endmodule
