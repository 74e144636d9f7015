// Difference stage. We subtract the shifted background from the pixel,
// compare the difference with the background-scaled threshold and form the new
// background from the tap nearest the position, so the stored copy is moved
// by whole pixels and never resampled: the tap for an event pixel, and
// otherwise a step of (p - b) / 2^alpha from it. A clamped pixel takes the
// whole step, and a load frame writes the pixel. In a frame that resamples,
// b stands in for the tap. Event pixels leave as 64-bit event words,
// and the motion estimator reads the same output register.
module diff_stage (
  input  logic               clk,
  input  logic               rst_n,

  // frame settings
  input  logic               frame_load,
  input  logic        [2:0]  frame_alpha,
  input  logic        [7:0]  frame_scale,
  input  logic        [3:0]  frame_shift,
  input  logic        [15:0] frame_offset,
  input  logic        [15:0] frame_count,
  input  logic               grid_resample,

  // from the shifter
  input  logic               in_valid,
  input  logic        [15:0] background,
  input  logic        [15:0] nearest,
  input  logic signed [16:0] grad_x,
  input  logic signed [16:0] grad_y,
  input  logic               in_clamped,
  input  logic        [6:0]  in_row,
  input  logic        [7:0]  in_col,
  input  logic        [13:0] in_data,

  // write request and motion estimator inputs
  output logic               out_valid,
  output logic        [6:0]  out_row,
  output logic        [7:0]  out_col,
  output logic        [15:0] write_data,
  output logic               out_clamped,
  output logic               out_saturated,
  output logic               out_event,
  output logic signed [16:0] out_ix,
  output logic signed [16:0] out_iy,
  output logic signed [16:0] out_it,

  // event FIFO
  output logic               event_push,
  output logic        [63:0] event_word
);

  logic        [15:0] pixel;
  logic signed [16:0] diff;
  logic signed [17:0] margin;
  logic        [23:0] product;
  logic        [31:0] margin_scaled;
  logic               is_event;
  logic        [15:0] start;
  logic        [2:0]  step_shift;
  logic signed [17:0] updated;
  logic        [15:0] out_background;

  assign pixel = {in_data, 2'b00};
  assign diff = $signed({1'b0, pixel}) - $signed({1'b0, background});

  // threshold
  // It > ((b * scale) >> shift) + offset holds exactly when the margin
  // m = It - offset is positive and b * scale < m * 2^shift. The margin and
  // its shift then run beside the multiplier instead of after it.
  assign margin = 18'(diff) - $signed({2'b00, frame_offset});
  assign product = background * frame_scale;
  assign margin_scaled = 32'(margin[15:0]) << frame_shift;
  assign is_event = in_valid & ~frame_load & (margin > 0) & (32'(product) < margin_scaled);

  // The step is taken from the tap, not from b, so it may leave the 16-bit
  // range and is clipped.
  assign start = grid_resample ? background : nearest;
  assign step_shift = in_clamped ? 3'd0 : frame_alpha;
  assign updated = $signed({2'b00, start}) + 18'(diff >>> step_shift);

  function automatic logic [15:0] clip(input logic signed [17:0] value);
    if (value < 0) begin
      clip = '0;
    end else if (value > 18'sd65535) begin
      clip = 16'hffff;
    end else begin
      clip = value[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_event <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_event <= is_event;
    end
  end

  always_ff @(posedge clk) begin
    out_row <= in_row;
    out_col <= in_col;
    out_clamped <= in_clamped;
    out_saturated <= in_data == 14'h3fff;
    out_ix <= grad_x;
    out_iy <= grad_y;
    out_it <= diff;
    out_background <= background;
    if (frame_load) begin
      write_data <= pixel;
    end else if (is_event & ~in_clamped) begin
      write_data <= start;
    end else begin
      write_data <= clip(updated);
    end
  end

  // event word
  assign event_push = out_event;
  assign event_word = {out_row, out_col, frame_count, out_it, out_background};

endmodule
