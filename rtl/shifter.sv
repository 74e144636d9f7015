// Bilinear shifter. We interpolate the four taps along x and then along y,
// with weights from 0 to 32/32, and take Ix and Iy from the same 2x2
// neighbourhood. The step bottom - top is Iy before its shift, and the term
// (b11 - b10) - (b01 - b00) serves both gradients, so three stages hold four
// small multipliers. The tap nearest the position runs alongside as the base
// of the write-back.
module shifter (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic        [15:0] tap_00,
  input  logic        [15:0] tap_01,
  input  logic        [15:0] tap_10,
  input  logic        [15:0] tap_11,
  input  logic        [5:0]  in_fx,
  input  logic        [5:0]  in_fy,
  input  logic               in_clamped,
  input  logic               in_near_x,
  input  logic               in_near_y,
  input  logic        [6:0]  in_row,
  input  logic        [7:0]  in_col,
  input  logic        [13:0] in_data,

  output logic               out_valid,
  output logic        [15:0] background,
  output logic        [15:0] nearest,
  output logic signed [16:0] grad_x,
  output logic signed [16:0] grad_y,
  output logic               out_clamped,
  output logic        [6:0]  out_row,
  output logic        [7:0]  out_col,
  output logic        [13:0] out_data
);

  localparam int SIDE_WIDTH = 1 + 7 + 8 + 14;

  logic s1_valid;
  logic s2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      out_valid <= s2_valid;
    end
  end

  // stage 1: tap differences
  logic signed [16:0] diff_top;
  logic signed [16:0] diff_bottom;
  logic signed [16:0] diff_left;
  logic signed [17:0] twist;

  logic        [15:0]       s1_b00;
  logic signed [16:0]       s1_diff_top;
  logic signed [16:0]       s1_diff_left;
  logic signed [17:0]       s1_twist;
  logic        [5:0]        s1_fx;
  logic        [5:0]        s1_fy;
  logic        [15:0]       s1_nearest;
  logic [SIDE_WIDTH-1:0]    s1_side;

  assign diff_top = $signed({1'b0, tap_01}) - $signed({1'b0, tap_00});
  assign diff_bottom = $signed({1'b0, tap_11}) - $signed({1'b0, tap_10});
  assign diff_left = $signed({1'b0, tap_10}) - $signed({1'b0, tap_00});
  assign twist = 18'(diff_bottom) - 18'(diff_top);

  always_ff @(posedge clk) begin
    s1_b00 <= tap_00;
    s1_diff_top <= diff_top;
    s1_diff_left <= diff_left;
    s1_twist <= twist;
    s1_fx <= in_fx;
    s1_fy <= in_fy;
    case ({in_near_y, in_near_x})
      2'b00:   s1_nearest <= tap_00;
      2'b01:   s1_nearest <= tap_01;
      2'b10:   s1_nearest <= tap_10;
      default: s1_nearest <= tap_11;
    endcase
    s1_side <= {in_clamped, in_row, in_col, in_data};
  end

  // stage 2: x step and gradients
  // top = b00 (32 - fx) + b01 fx, and bottom - top = Iy before its shift
  logic signed [20:0] top_product;
  logic signed [21:0] grad_x_product;
  logic signed [21:0] grad_y_product;
  logic        [20:0] top_sum;
  logic signed [21:0] grad_x_sum;
  logic signed [21:0] grad_y_sum;

  logic        [20:0]    s2_top;
  logic signed [16:0]    s2_grad_x;
  logic signed [21:0]    s2_grad_y_sum;
  logic        [5:0]     s2_fy;
  logic        [15:0]    s2_nearest;
  logic [SIDE_WIDTH-1:0] s2_side;

  // A weight of 32 has no other bit set, so it selects the shifted operand
  // and the multiplier only sees the low five bits. Each sum is taken modulo
  // its width, which holds the true result.
  assign top_product = s1_fx[5] ? 21'(s1_diff_top) <<< 5 : 21'(s1_diff_top) * 21'($signed({1'b0, s1_fx[4:0]}));
  assign grad_x_product = s1_fy[5] ? 22'(s1_twist) <<< 5 : 22'(s1_twist) * 22'($signed({1'b0, s1_fy[4:0]}));
  assign grad_y_product = s1_fx[5] ? 22'(s1_twist) <<< 5 : 22'(s1_twist) * 22'($signed({1'b0, s1_fx[4:0]}));
  assign top_sum = {s1_b00, 5'b00000} + top_product;
  assign grad_x_sum = {s1_diff_top, 5'b00000} + grad_x_product;
  assign grad_y_sum = {s1_diff_left, 5'b00000} + grad_y_product;

  always_ff @(posedge clk) begin
    s2_top <= top_sum;
    s2_grad_x <= 17'(grad_x_sum >>> 5);
    s2_grad_y_sum <= grad_y_sum;
    s2_fy <= s1_fy;
    s2_nearest <= s1_nearest;
    s2_side <= s1_side;
  end

  // stage 3: y step with rounding
  logic signed [25:0] background_product;
  logic        [25:0] background_sum;

  assign background_product = s2_fy[5] ? 26'(s2_grad_y_sum) <<< 5 : 26'(s2_grad_y_sum) * 26'($signed({1'b0, s2_fy[4:0]}));
  assign background_sum = {s2_top, 5'b00000} + background_product + 26'd512;

  always_ff @(posedge clk) begin
    background <= 16'(background_sum >> 10);
    nearest <= s2_nearest;
    grad_x <= s2_grad_x;
    grad_y <= 17'(s2_grad_y_sum >>> 5);
    {out_clamped, out_row, out_col, out_data} <= s2_side;
  end

endmodule
