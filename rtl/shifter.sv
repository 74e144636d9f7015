// Shifter. Each slot brings the four rows y0 - 1 to y0 + 2 of one column. We
// step that column along y, for b, and take its central difference across
// the rows, for Iy, and keep both for the column before the next pixel's.
// Stepping along x between the kept column and the new one then gives b and
// an Iy centred on the tap at every offset. The line-start fetch brings the
// first kept column, and a clamped column keeps the one before it.
module shifter (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_fetch,
  input  logic        [15:0] tap_above,
  input  logic        [15:0] tap_upper,
  input  logic        [15:0] tap_lower,
  input  logic        [15:0] tap_below,
  input  logic        [5:0]  in_fx,
  input  logic        [5:0]  in_fy,
  input  logic               in_clamped,
  input  logic               in_column_clamped,
  input  logic               in_outside,
  input  logic        [6:0]  in_row,
  input  logic        [7:0]  in_col,
  input  logic        [13:0] in_data,

  output logic               out_valid,
  output logic        [15:0] background,
  output logic signed [16:0] grad_y,
  output logic               out_clamped,
  output logic               out_outside,
  output logic        [6:0]  out_row,
  output logic        [7:0]  out_col,
  output logic        [13:0] out_data
);

  localparam int SIDE_WIDTH = 1 + 1 + 7 + 8 + 14;

  // A weight of 32 has no other bit set, so it selects the shifted value and
  // the multiplier only sees the low five bits.
  function automatic logic [27:0] weighted(input logic signed [22:0] value, input logic [5:0] weight);
    if (weight[5])
      return 28'(value) <<< 5;
    return 28'(value) * 28'($signed({1'b0, weight[4:0]}));
  endfunction

  logic s1_valid;
  logic s1_fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fetch <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid & ~in_fetch;
      s1_fetch <= in_valid & in_fetch;
      out_valid <= s1_valid;
    end
  end

  // stage 1: the column along y
  // column = upper (32 - fy) + lower fy, and the difference is
  // (lower - above) (32 - fy) + (below - upper) fy, both taken modulo their
  // width, which holds the true value.
  logic signed [16:0] step;
  logic signed [16:0] span_upper;
  logic signed [16:0] span_lower;
  logic signed [17:0] twist;
  logic        [20:0] column_sum;
  logic        [22:0] difference_sum;

  logic        [20:0]    s1_column;
  logic signed [22:0]    s1_difference;
  logic        [5:0]     s1_fx;
  logic                  s1_keep;
  logic [SIDE_WIDTH-1:0] s1_side;

  assign step = $signed({1'b0, tap_lower}) - $signed({1'b0, tap_upper});
  assign span_upper = $signed({1'b0, tap_lower}) - $signed({1'b0, tap_above});
  assign span_lower = $signed({1'b0, tap_below}) - $signed({1'b0, tap_upper});
  assign twist = 18'(span_lower) - 18'(span_upper);
  assign column_sum = {tap_upper, 5'b00000} + 21'(weighted(23'(step), in_fy));
  assign difference_sum = (23'(span_upper) <<< 5) + 23'(weighted(23'(twist), in_fy));

  always_ff @(posedge clk) begin
    s1_column <= column_sum;
    s1_difference <= difference_sum;
    s1_fx <= in_fx;
    s1_keep <= in_fetch | ~in_column_clamped;
    s1_side <= {in_clamped, in_outside, in_row, in_col, in_data};
  end

  // column kept for the next pixel
  logic        [20:0] kept_column;
  logic signed [22:0] kept_difference;

  always_ff @(posedge clk) begin
    if ((s1_valid | s1_fetch) & s1_keep) begin
      kept_column <= s1_column;
      kept_difference <= s1_difference;
    end
  end

  // stage 2: step along x with rounding, and Iy
  logic signed [21:0] column_step;
  logic signed [23:0] difference_step;
  logic        [26:0] background_sum;
  logic        [27:0] grad_sum;

  assign column_step = $signed({1'b0, s1_column}) - $signed({1'b0, kept_column});
  assign difference_step = 24'(s1_difference) - 24'(kept_difference);
  assign background_sum = {1'b0, kept_column, 5'b00000} + 27'(weighted(23'(column_step), s1_fx)) + 27'd512;
  assign grad_sum = (28'(kept_difference) <<< 5) + weighted(23'(difference_step), s1_fx);

  always_ff @(posedge clk) begin
    background <= 16'(background_sum >> 10);
    grad_y <= 17'($signed(grad_sum) >>> 11);
    {out_clamped, out_outside, out_row, out_col, out_data} <= s1_side;
  end

endmodule
