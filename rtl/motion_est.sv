// Motion estimator.
//
// We clip the gradients and the difference of every unclamped pixel of a
// normal frame, form the five products Ix Ix, Iy Iy, Ix Iy, Ix It and Iy It in
// a two-stage multiplier bank and add them into the sums of the pixel's
// region. One adder per term serves every region: the region's one-hot load
// enable selects its sums through an AND-OR read mux, and the new sums go
// back into that region alone, since only its clock gate opens. A region
// that sees an edge, saturated or event pixel is dropped, and at frame end
// motion_solve takes the sums once the pipeline has drained.
module motion_est #(
  parameter int N_REGIONS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            row_count,
  input  logic [15:0]           edge_thresh,
  input  logic [15:0]           det_min,
  input  logic                  frame_start,
  input  logic                  acc_enable,
  input  logic                  pix_valid,
  input  logic [6:0]            pix_row,
  input  logic [7:0]            pix_col,
  input  logic                  pix_clamped,
  input  logic                  pix_saturated,
  input  logic                  pix_event,
  input  logic signed [16:0]    ix,
  input  logic signed [16:0]    iy,
  input  logic signed [16:0]    it,
  input  logic                  solve_start,
  output logic                  solve_done,
  output logic                  solve_rejected,
  output logic signed [9:0]     shift_x,
  output logic signed [9:0]     shift_y,
  output logic [N_REGIONS-1:0]  kept
);

  localparam int COLUMNS = N_REGIONS / 2;
  localparam int REGION_BITS = $clog2(N_REGIONS);
  localparam int SUM_BITS = 40;
  localparam int PRODUCT_BITS = 25;
  localparam int TERMS = 5;

  // solve_start may follow the last pixel by one cycle, and that pixel is in
  // the sums three cycles later. motion_solve reads them from the cycle after
  // its start, so two delay stages are enough.
  localparam int DRAIN = 2;

  typedef logic [PRODUCT_BITS-1:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } pair_t;

  // Sign bits of the seven Booth rows, folded into one constant
  localparam row_t BOOTH_BIAS = row_t'(-(1365 * 16384));

  // Arithmetic helpers

  function automatic logic signed [12:0] clip(input logic signed [16:0] value);
    if (value > 17'sd4095)
      return 13'sd4095;
    if (value < -17'sd4095)
      return -13'sd4095;
    return value[12:0];
  endfunction

  function automatic logic [16:0] magnitude(input logic signed [16:0] value);
    return value[16] ? 17'(-value) : 17'(value);
  endfunction

  function automatic logic [REGION_BITS-1:0] region_of(input logic [7:0] column, input logic lower);
    logic [REGION_BITS-1:0] index;
    index = '0;
    for (int k = 1; k < COLUMNS; k++)
      if (column >= 8'((k * 256) / COLUMNS))
        index = REGION_BITS'(k);
    if (lower)
      index = index + REGION_BITS'(COLUMNS);
    return index;
  endfunction

  function automatic pair_t compress(input row_t a, input row_t b, input row_t c);
    row_t majority;
    pair_t result;
    majority = (a & b) | (c & (a ^ b));
    result.sum = a ^ b ^ c;
    result.carry = majority << 1;
    return result;
  endfunction

  // Radix-4 Booth product a * b modulo 2^25, left as a carry-save pair
  function automatic pair_t booth_product(input logic signed [12:0] a, input logic signed [12:0] b);
    logic [14:0] multiplier;
    logic [2:0] digit;
    logic one;
    logic two;
    logic [13:0] selected;
    row_t rows [8];
    pair_t first;
    pair_t second;
    pair_t third;
    pair_t fourth;
    pair_t fifth;
    multiplier = {b[12], b, 1'b0};
    rows[7] = BOOTH_BIAS;
    for (int i = 0; i < 7; i++) begin
      digit = multiplier[2*i +: 3];
      one = digit[1] ^ digit[0];
      two = (digit == 3'b011) || (digit == 3'b100);
      selected = ({14{one}} & {a[12], a}) | ({14{two}} & {a, 1'b0});
      selected = selected ^ {14{digit[2]}};
      rows[i] = row_t'({~selected[13], selected}) << (2 * i);
      rows[7][2*i] = digit[2];
    end
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(first.sum, first.carry, second.sum);
    fourth = compress(second.carry, rows[6], rows[7]);
    fifth = compress(third.sum, third.carry, fourth.sum);
    return compress(fifth.sum, fifth.carry, fourth.carry);
  endfunction

  // Square of a 12-bit magnitude, each cross term counted once at twice the weight
  function automatic pair_t square(input logic [11:0] value);
    logic [11:0] cross_terms;
    row_t rows [12];
    pair_t first;
    pair_t second;
    pair_t third;
    pair_t fourth;
    pair_t fifth;
    pair_t sixth;
    pair_t seventh;
    pair_t eighth;
    pair_t ninth;
    rows[11] = '0;
    for (int i = 0; i < 12; i++)
      rows[11][2*i] = value[i];
    for (int j = 0; j < 11; j++) begin
      cross_terms = {12{value[j]}} & (value >> (j + 1));
      rows[j] = row_t'(cross_terms) << (2 * j + 2);
    end
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(rows[6], rows[7], rows[8]);
    fourth = compress(rows[9], rows[10], rows[11]);
    fifth = compress(first.sum, first.carry, second.sum);
    sixth = compress(second.carry, third.sum, third.carry);
    seventh = compress(fifth.sum, fifth.carry, sixth.sum);
    eighth = compress(sixth.carry, fourth.sum, fourth.carry);
    ninth = compress(seventh.sum, seventh.carry, eighth.sum);
    return compress(ninth.sum, ninth.carry, eighth.carry);
  endfunction

  // Ripple carry on purpose: these adds have most of a cycle, and the
  // prefix adders synthesis would infer cost up to twice the cells.
  function automatic row_t ripple_add(input row_t a, input row_t b);
    row_t result;
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < PRODUCT_BITS; i++) begin
      result[i] = a[i] ^ b[i] ^ carry;
      carry = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
    return result;
  endfunction

  // Frame settings. row_count, edge_thresh, det_min and acc_enable come
  // from the frame settings registers, which hold from frame_start until the
  // solve is done, so we use them without a copy of our own.

  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear <= 1'b0;
    else
      clear <= frame_start;
  end

  // Input register. Pixels still in flight at a frame start belong to an
  // abandoned frame, so frame_start drops them at every stage.

  logic               in_valid;
  logic [6:0]         in_row;
  logic [7:0]         in_col;
  logic               in_flagged;
  logic signed [16:0] in_ix;
  logic signed [16:0] in_iy;
  logic signed [16:0] in_it;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= pix_valid & ~pix_clamped & acc_enable & ~frame_start;
  end

  always_ff @(posedge clk) begin
    in_row <= pix_row;
    in_col <= pix_col;
    in_flagged <= pix_saturated | pix_event;
    in_ix <= ix;
    in_iy <= iy;
    in_it <= it;
  end

  // Clip, edge test, region and the first half of the multiplier bank

  logic                   edge_found;
  logic signed [12:0]     clipped_x;
  logic signed [12:0]     clipped_y;
  logic signed [12:0]     clipped_t;
  logic                   partial_valid;
  logic [REGION_BITS-1:0] partial_region;
  logic                   partial_reject;
  pair_t [TERMS-1:0]      partial;

  assign edge_found = {1'b0, magnitude(in_ix)} + {1'b0, magnitude(in_iy)} > {2'b0, edge_thresh};
  assign clipped_x = clip(in_ix);
  assign clipped_y = clip(in_iy);
  assign clipped_t = clip(in_it);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= in_valid & ~frame_start;
  end

  always_ff @(posedge clk) begin
    partial_region <= region_of(in_col, {1'b0, in_row} >= row_count >> 1);
    partial_reject <= in_flagged | edge_found;
    partial[0] <= square(12'(clipped_x[12] ? -clipped_x : clipped_x));
    partial[1] <= square(12'(clipped_y[12] ? -clipped_y : clipped_y));
    partial[2] <= booth_product(clipped_x, clipped_y);
    partial[3] <= booth_product(clipped_x, clipped_t);
    partial[4] <= booth_product(clipped_y, clipped_t);
  end

  // Final add of the multiplier bank, and the region load enables

  logic [N_REGIONS-1:0] load;
  logic                 product_reject;
  row_t                 completed [TERMS];
  row_t                 product [TERMS];

  always_comb
    for (int j = 0; j < TERMS; j++)
      completed[j] = ripple_add(partial[j].sum, partial[j].carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      load <= '0;
    else
      for (int r = 0; r < N_REGIONS; r++)
        load[r] <= partial_valid & ~frame_start & (partial_region == REGION_BITS'(r));
  end

  // Squares stay below 2^24, so their top bit is tied low and those sums
  // never count down.
  always_ff @(posedge clk) begin
    product_reject <= partial_reject;
    product[0] <= {1'b0, completed[0][PRODUCT_BITS-2:0]};
    product[1] <= {1'b0, completed[1][PRODUCT_BITS-2:0]};
    product[2] <= completed[2];
    product[3] <= completed[3];
    product[4] <= completed[4];
  end

  // Region sums. The read mux is an AND-OR over the one-hot load enables,
  // so no region selects when no pixel is loaded, and clear writes zero into
  // every region. The product is sign-extended, so the sums are exact modulo
  // 2^40 and cannot overflow (see the specification).

  logic [N_REGIONS-1:0]                region_kept;
  logic [N_REGIONS*TERMS*SUM_BITS-1:0] region_sums;
  logic [SUM_BITS-1:0]                 selected [TERMS];
  logic [SUM_BITS-1:0]                 next_total [TERMS];

  always_comb
    for (int j = 0; j < TERMS; j++) begin
      selected[j] = '0;
      for (int r = 0; r < N_REGIONS; r++)
        selected[j] = selected[j] | ({SUM_BITS{load[r]}} & region_sums[(r*TERMS+j)*SUM_BITS +: SUM_BITS]);
      next_total[j] = clear ? '0
                            : selected[j] + {{(SUM_BITS-PRODUCT_BITS){product[j][PRODUCT_BITS-1]}}, product[j]};
    end

  for (genvar r = 0; r < N_REGIONS; r++) begin : g_region
    logic                region_clk;
    logic                rejected;
    logic [SUM_BITS-1:0] total [TERMS];

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load[r] | clear),
      .test_enable (scan_en),
      .gclk        (region_clk)
    );

    always_ff @(posedge region_clk) begin
      rejected <= ~clear & (rejected | product_reject);
      for (int j = 0; j < TERMS; j++)
        total[j] <= next_total[j];
    end

    assign region_kept[r] = ~rejected;

    for (genvar j = 0; j < TERMS; j++) begin : g_term
      assign region_sums[(r*TERMS+j)*SUM_BITS +: SUM_BITS] = total[j];
    end
  end

  // Frame-end solve

  logic [DRAIN-1:0] drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drain <= '0;
    else
      drain <= {drain[DRAIN-2:0], solve_start};
  end

  motion_solve #(
    .N_REGIONS (N_REGIONS)
  ) u_solve (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (drain[DRAIN-1]),
    .det_min     (det_min),
    .region_kept (region_kept),
    .region_sums (region_sums),
    .done        (solve_done),
    .rejected    (solve_rejected),
    .shift_x     (shift_x),
    .shift_y     (shift_y),
    .kept        (kept)
  );

endmodule
