// Bilinear shifter. We interpolate the four taps along x and then along y and
// take Ix and Iy from the same 2x2 neighbourhood. The step bottom - top is Iy
// before its shift, and the term (b11 - b10) - (b01 - b00) serves both
// gradients, so three stages hold four small multipliers. A clamped pixel may
// extrapolate the edge cell, so the weights run from -32 to 64 and b is
// clipped to 16 bits. The nearest tap runs alongside for the write-back.
module shifter (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic        [15:0] tap_00,
  input  logic        [15:0] tap_01,
  input  logic        [15:0] tap_10,
  input  logic        [15:0] tap_11,
  input  logic signed [7:0]  in_fx,
  input  logic signed [7:0]  in_fy,
  input  logic               in_clamped,
  input  logic        [6:0]  in_row,
  input  logic        [7:0]  in_col,
  input  logic        [13:0] in_data,

  output logic               out_valid,
  output logic        [15:0] background,
  output logic        [15:0] nearest,
  output logic signed [18:0] grad_x,
  output logic signed [18:0] grad_y,
  output logic               out_clamped,
  output logic        [6:0]  out_row,
  output logic        [7:0]  out_col,
  output logic        [13:0] out_data
);

  localparam int SIDE_WIDTH = 1 + 7 + 8 + 14;

  // A weight w is w[4:0] plus 32 times w >>> 5 (-1 to 2), so the multiplier
  // only sees five bits and the rest is a shifted add.
  function automatic logic signed [31:0] weigh(input logic signed [31:0] value, input logic signed [7:0] weight);
    logic signed [31:0] whole;
    case (weight[7:5])
      3'b111:  whole = -value;
      3'b001:  whole = value;
      3'b010:  whole = value <<< 1;
      default: whole = '0;
    endcase
    weigh = value * $signed({27'd0, weight[4:0]}) + (whole <<< 5);
  endfunction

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

  // stage 1: tap differences and the nearest tap
  logic signed [16:0] diff_top;
  logic signed [16:0] diff_bottom;
  logic signed [16:0] diff_left;
  logic signed [17:0] twist;
  logic               near_right;
  logic               near_lower;

  logic        [15:0]       s1_b00;
  logic signed [16:0]       s1_diff_top;
  logic signed [16:0]       s1_diff_left;
  logic signed [17:0]       s1_twist;
  logic signed [7:0]        s1_fx;
  logic signed [7:0]        s1_fy;
  logic        [15:0]       s1_nearest;
  logic [SIDE_WIDTH-1:0]    s1_side;

  assign diff_top = $signed({1'b0, tap_01}) - $signed({1'b0, tap_00});
  assign diff_bottom = $signed({1'b0, tap_11}) - $signed({1'b0, tap_10});
  assign diff_left = $signed({1'b0, tap_10}) - $signed({1'b0, tap_00});
  assign twist = 18'(diff_bottom) - 18'(diff_top);
  assign near_right = in_fx >= 8'sd16;
  assign near_lower = in_fy >= 8'sd16;

  always_ff @(posedge clk) begin
    s1_b00 <= tap_00;
    s1_diff_top <= diff_top;
    s1_diff_left <= diff_left;
    s1_twist <= twist;
    s1_fx <= in_fx;
    s1_fy <= in_fy;
    case ({near_lower, near_right})
      2'b00:   s1_nearest <= tap_00;
      2'b01:   s1_nearest <= tap_01;
      2'b10:   s1_nearest <= tap_10;
      default: s1_nearest <= tap_11;
    endcase
    s1_side <= {in_clamped, in_row, in_col, in_data};
  end

  // stage 2: x step and gradients
  // top = b00 (32 - fx) + b01 fx, and bottom - top = Iy before its shift
  logic signed [23:0] top_sum;
  logic signed [24:0] grad_x_sum;
  logic signed [24:0] grad_y_sum;

  logic signed [23:0]    s2_top;
  logic signed [18:0]    s2_grad_x;
  logic signed [24:0]    s2_grad_y_sum;
  logic signed [7:0]     s2_fy;
  logic        [15:0]    s2_nearest;
  logic [SIDE_WIDTH-1:0] s2_side;

  assign top_sum = 24'($signed({3'b000, s1_b00, 5'b00000}) + weigh(32'(s1_diff_top), s1_fx));
  assign grad_x_sum = 25'((32'(s1_diff_top) <<< 5) + weigh(32'(s1_twist), s1_fy));
  assign grad_y_sum = 25'((32'(s1_diff_left) <<< 5) + weigh(32'(s1_twist), s1_fx));

  always_ff @(posedge clk) begin
    s2_top <= top_sum;
    s2_grad_x <= 19'(grad_x_sum >>> 5);
    s2_grad_y_sum <= grad_y_sum;
    s2_fy <= s1_fy;
    s2_nearest <= s1_nearest;
    s2_side <= s1_side;
  end

  // stage 3: y step with rounding and the clip
  logic signed [31:0] background_sum;
  logic signed [21:0] background_raw;

  assign background_sum = (32'(s2_top) <<< 5) + weigh(32'(s2_grad_y_sum), s2_fy) + 32'sd512;
  assign background_raw = 22'(background_sum >>> 10);

  always_ff @(posedge clk) begin
    if (background_raw < 0) begin
      background <= '0;
    end else if (background_raw > 22'sd65535) begin
      background <= 16'hffff;
    end else begin
      background <= background_raw[15:0];
    end
    nearest <= s2_nearest;
    grad_x <= s2_grad_x;
    grad_y <= 19'(s2_grad_y_sum >>> 5);
    {out_clamped, out_row, out_col, out_data} <= s2_side;
  end

endmodule
