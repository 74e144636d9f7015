// Frame controller. We pop the receive FIFO, count rows and columns, check the
// frame format and hand each accepted pixel to the pipeline with the settings
// sampled at its frame start. After the end token we let the pipeline drain,
// run the solve if the frame needs one, then update the offset and drift, swap
// the copies and count the frame. MBIST may only take over while we are idle,
// and afterwards we drop pixels until the next frame start.
module frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // receive FIFO
  input  logic        rd_valid,
  input  logic [16:0] rd_word,
  output logic        rd_pop,

  // configuration
  input  logic        enable,
  input  logic        solve_enable,
  input  logic        load_pulse,
  input  logic [7:0]  row_count,
  input  logic [3:0]  load_frames,
  input  logic [2:0]  alpha,
  input  logic [7:0]  thresh_scale,
  input  logic [3:0]  thresh_shift,
  input  logic [15:0] thresh_offset,
  input  logic [15:0] edge_thresh,
  input  logic [15:0] det_min,
  input  logic        offset_x_wr,
  input  logic        offset_y_wr,
  input  logic [9:0]  offset_wdata,

  // MBIST hand-off
  input  logic        bist_pending,
  input  logic        bist_active,
  input  logic        load_request,
  output logic        frame_idle,

  // motion estimator
  output logic        frame_start,
  output logic        acc_enable,
  output logic        solve_start,
  input  logic        solve_done,
  input  logic        solve_rejected,
  input  logic [9:0]  shift_x,
  input  logic [9:0]  shift_y,

  // frame settings
  output logic [7:0]  frame_rows,
  output logic [2:0]  frame_alpha,
  output logic [7:0]  frame_scale,
  output logic [3:0]  frame_shift,
  output logic [15:0] frame_offset,
  output logic [15:0] frame_edge_thresh,
  output logic [15:0] frame_det_min,
  output logic        frame_load,
  output logic        copy_select,
  output logic [15:0] frame_count,
  output logic [9:0]  offset_x,
  output logic [9:0]  offset_y,
  output logic [10:0] tap_offset_x,
  output logic [10:0] tap_offset_y,
  output logic        grid_resample,

  // pixel to the pipeline
  output logic        pix_valid,
  output logic [6:0]  pix_row,
  output logic [7:0]  pix_col,
  output logic [13:0] pix_data,

  // status
  output logic [9:0]  drift_x,
  output logic [9:0]  drift_y,
  output logic        load_mode,
  output logic        status_rejected,
  output logic        in_frame,
  output logic [15:0] solve_cycles,
  output logic        format_error_set
);

  // Cycles from the end token to the solve start and the copy swap. The last
  // pixel was popped at least one cycle before the token and reaches the
  // memory write registers and the motion estimator 11 cycles after its pop,
  // so this leaves two cycles of margin.
  localparam logic [15:0] DRAIN_CYCLES = 16'd11;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    DRAIN,
    SOLVE
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        take;
  logic        word_end;
  logic        word_first;
  logic        word_line;
  logic        start;
  logic        restart_blocked;
  logic        end_token;
  logic        sample_take;
  logic        last_row;
  logic        line_full;
  logic        accept;
  logic        error;
  logic        drained;
  logic        solve_needed;
  logic        update;

  logic [6:0]  row_q;
  logic [8:0]  col_count;
  logic        line_extra;
  logic        frame_bad;
  logic        frame_enable;
  logic        frame_solve;
  logic [15:0] cycle_count;

  logic        load_active;
  logic        load_pending;
  logic [3:0]  load_left;
  logic        row_changed;
  logic        load_begin;

  logic        pending_x;
  logic        pending_y;
  logic [9:0]  pending_x_value;
  logic [9:0]  pending_y_value;

  logic        update_y;
  logic signed [9:0] axis_drift;
  logic signed [9:0] axis_shift;
  logic signed [11:0] axis_lead;
  logic        [8:0]  shift_magnitude;
  logic        [8:0]  shift_carried;
  logic signed [9:0] drift_next;
  logic [9:0]  offset_next;
  logic        axis_hold;
  logic        axis_move;

  // word decode
  assign take = rd_pop & rd_valid;
  assign word_end = rd_word[16];
  assign word_first = rd_word[15] & ~word_end;
  assign word_line = rd_word[14] & ~word_end;

  assign rd_pop = (state == IDLE) | (state == FRAME);

  // A frame start while MBIST waits or runs is dropped with its frame.
  assign restart_blocked = bist_pending | bist_active;
  assign start = take & word_first & ~restart_blocked & ((state == IDLE) | (state == FRAME));
  assign end_token = take & word_end & (state == FRAME);
  assign sample_take = take & ~word_end & ~word_first & (state == FRAME);

  assign last_row = {1'b0, row_q} == frame_rows - 8'd1;
  assign line_full = col_count[8];

  // format checks
  always_comb begin
    accept = 1'b0;
    error = 1'b0;
    if (start) begin
      accept = 1'b1;
      error = state == FRAME;
    end else if (take & word_first & (state == FRAME)) begin
      error = 1'b1;
    end else if (end_token) begin
      error = ~last_row | ~line_full | line_extra;
    end else if (sample_take & word_line) begin
      accept = ~last_row & ~line_extra;
      error = ~line_full | last_row | line_extra;
    end else if (sample_take) begin
      accept = ~line_full & ~line_extra;
      error = line_full | line_extra;
    end
  end

  // frame state
  assign drained = cycle_count == DRAIN_CYCLES;
  assign solve_needed = frame_solve & ~frame_load;
  assign update = ((state == DRAIN) & drained & ~solve_needed) | ((state == SOLVE) & solve_done);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = FRAME;
        end
      end
      FRAME: begin
        if (take & word_first & restart_blocked) begin
          state_next = IDLE;
        end else if (end_token & frame_enable) begin
          state_next = DRAIN;
        end else if (end_token) begin
          state_next = IDLE;
        end
      end
      DRAIN: begin
        if (drained & solve_needed) begin
          state_next = SOLVE;
        end else if (drained) begin
          state_next = IDLE;
        end
      end
      SOLVE: begin
        if (solve_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle_count <= '0;
      solve_start <= 1'b0;
      format_error_set <= 1'b0;
    end else begin
      state <= state_next;
      solve_start <= (state == DRAIN) & drained & solve_needed;
      format_error_set <= error & frame_enable;
      if (end_token) begin
        cycle_count <= '0;
      end else if ((state == DRAIN) | (state == SOLVE)) begin
        cycle_count <= cycle_count + 16'd1;
      end
    end
  end

  assign frame_idle = state == IDLE;
  assign in_frame = state != IDLE;

  // row and column counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q <= '0;
      col_count <= '0;
      line_extra <= 1'b0;
      frame_bad <= 1'b0;
    end else begin
      if (start) begin
        row_q <= '0;
        col_count <= 9'd1;
        line_extra <= 1'b0;
      end else if (sample_take & word_line & accept) begin
        row_q <= row_q + 7'd1;
        col_count <= 9'd1;
      end else if (sample_take & word_line) begin
        line_extra <= 1'b1;
      end else if (sample_take & accept) begin
        col_count <= col_count + 9'd1;
      end

      if (start) begin
        frame_bad <= state == FRAME;
      end else if (error) begin
        frame_bad <= 1'b1;
      end
    end
  end

  // pixel output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else if (start) begin
      pix_valid <= enable;
    end else begin
      pix_valid <= accept & frame_enable;
    end
  end

  always_ff @(posedge clk) begin
    pix_data <= rd_word[13:0];
    if (start) begin
      pix_row <= '0;
      pix_col <= '0;
    end else if (word_line) begin
      pix_row <= row_q + 7'd1;
      pix_col <= '0;
    end else begin
      pix_row <= row_q;
      pix_col <= col_count[7:0];
    end
  end

  // frame settings, sampled at frame start behind one clock gate
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_rows <= 8'd128;
      frame_alpha <= 3'd4;
      frame_scale <= 8'h10;
      frame_shift <= 4'h8;
      frame_offset <= 16'd200;
      frame_edge_thresh <= 16'd4000;
      frame_det_min <= 16'd1;
      frame_enable <= 1'b0;
      frame_solve <= 1'b0;
      frame_load <= 1'b0;
      acc_enable <= 1'b0;
    end else begin
      frame_rows <= row_count;
      frame_alpha <= alpha;
      frame_scale <= thresh_scale;
      frame_shift <= thresh_shift;
      frame_offset <= thresh_offset;
      frame_edge_thresh <= edge_thresh;
      frame_det_min <= det_min;
      frame_enable <= enable;
      frame_solve <= solve_enable;
      frame_load <= load_begin | load_active;
      acc_enable <= enable & ~load_begin & ~load_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= start & enable;
    end
  end

  // load mode
  assign row_changed = row_count != frame_rows;
  assign load_begin = enable & (load_pending | row_changed);
  assign load_mode = load_active | load_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_pending <= 1'b1;
      load_left <= '0;
    end else begin
      if (start & load_begin) begin
        load_active <= 1'b1;
        load_left <= (load_frames == 4'd0) ? 4'd1 : load_frames;
      end else if (update & frame_load & ~frame_bad) begin
        load_active <= load_left != 4'd1;
        load_left <= load_left - 4'd1;
      end

      // MBIST leaves the background at zero, so we hold the request for as
      // long as the run lasts rather than rely on the end pulse alone.
      if (load_pulse | load_request | bist_active) begin
        load_pending <= 1'b1;
      end else if (start & load_begin) begin
        load_pending <= 1'b0;
      end else if (start & row_changed) begin
        load_pending <= 1'b1;
      end
    end
  end

  // offset writes wait for the next frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_x <= 1'b0;
      pending_y <= 1'b0;
      pending_x_value <= '0;
      pending_y_value <= '0;
    end else begin
      if (offset_x_wr) begin
        pending_x <= 1'b1;
        pending_x_value <= offset_wdata;
      end else if (start) begin
        pending_x <= 1'b0;
      end

      if (offset_y_wr) begin
        pending_y <= 1'b1;
        pending_y_value <= offset_wdata;
      end else if (start) begin
        pending_y <= 1'b0;
      end
    end
  end

  // offset and drift update
  // One adder chain serves both axes, x on the update cycle and y on the
  // next. The solve results stay in their registers until the next solve.
  function automatic logic [9:0] saturate(input logic signed [11:0] value);
    if (value > 12'sd511) begin
      saturate = 10'h1ff;
    end else if (value < -12'sd512) begin
      saturate = 10'h200;
    end else begin
      saturate = value[9:0];
    end
  endfunction

  assign axis_drift = update_y ? drift_y : drift_x;
  assign axis_shift = update_y ? shift_y : shift_x;
  // e - e / 2^alpha with the quotient truncated toward zero, so a negative
  // shift gets the same lead as a positive one
  assign shift_magnitude = axis_shift[9] ? 9'(-axis_shift) : 9'(axis_shift);
  assign shift_carried = shift_magnitude >> frame_alpha;
  assign axis_lead = axis_shift[9] ? 12'(axis_shift) + 12'(shift_carried) : 12'(axis_shift) - 12'(shift_carried);
  assign drift_next = saturate(12'(axis_drift) + 12'(axis_shift));
  assign offset_next = saturate(12'(drift_next) + axis_lead);
  assign axis_hold = frame_load | (solve_needed & solve_rejected);
  assign axis_move = ~frame_load & solve_needed & ~solve_rejected;

`ifndef SYNTHESIS
  // The solve clips its shifts to -511..511. At -512 the 9-bit magnitude
  // above wraps to 0, so that value must never reach the update.
  always_ff @(posedge clk) begin
    if (rst_n & (update | update_y) & axis_move) begin
      shift_in_range: assert (axis_shift != -10'sd512);
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_y <= 1'b0;
      offset_x <= '0;
      offset_y <= '0;
      drift_x <= '0;
      drift_y <= '0;
      status_rejected <= 1'b0;
    end else begin
      update_y <= update;

      if (start & pending_x) begin
        offset_x <= pending_x_value;
        drift_x <= pending_x_value;
      end else if (update & axis_hold) begin
        offset_x <= drift_x;
      end else if (update & axis_move) begin
        offset_x <= offset_next;
        drift_x <= drift_next;
      end

      if (start & pending_y) begin
        offset_y <= pending_y_value;
        drift_y <= pending_y_value;
      end else if (update_y & axis_hold) begin
        offset_y <= drift_y;
      end else if (update_y & axis_move) begin
        offset_y <= offset_next;
        drift_y <= drift_next;
      end

      if (update & solve_needed) begin
        status_rejected <= solve_rejected;
      end
    end
  end

  // grid phase
  // The write copy takes each pixel's nearest tap, so it lies on the grid of
  // the taps moved to the nearest whole pixel. The next frame reads it at the
  // offset plus the remainder, which is the tap offset's low five bits as a
  // signed value (-16 to 15). A load writes the samples on the pixel grid.
  logic signed [4:0] phase_x;
  logic signed [4:0] phase_y;

  assign tap_offset_x = 11'($signed(offset_x)) + 11'(phase_x);
  assign tap_offset_y = 11'($signed(offset_y)) + 11'(phase_y);

  // An offset of whole pixels would hold a phase off the grid for good, and
  // at half a pixel the taps never see a pattern that alternates from pixel
  // to pixel, so noise would pile up there. Such a frame writes b instead and
  // puts the copy back on the pixel grid.
  assign grid_resample = ((offset_x[4:0] == 5'd0) & (phase_x != 5'sd0))
                       | ((offset_y[4:0] == 5'd0) & (phase_y != 5'sd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_x <= '0;
      phase_y <= '0;
    end else if (update) begin
      phase_x <= (frame_load | grid_resample) ? 5'sd0 : $signed(tap_offset_x[4:0]);
      phase_y <= (frame_load | grid_resample) ? 5'sd0 : $signed(tap_offset_y[4:0]);
    end
  end

  // frame end bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_select <= 1'b0;
      frame_count <= '0;
      solve_cycles <= '0;
    end else if (update) begin
      copy_select <= ~copy_select;
      frame_count <= frame_count + 16'd1;
      if (solve_needed) begin
        solve_cycles <= cycle_count + 16'd1;
      end
    end
  end

endmodule
