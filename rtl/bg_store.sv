// Background store. Two copies of four banks hold the background, and each
// frame one copy is read while the other is written. We turn the pixel
// position and offset into a clamped tap position, read the four taps from the
// four banks of the read copy in one cycle, and select each bank's lane beside
// its macros, so only 16-bit taps travel to the shifter. Writes from the
// difference stage reach one lane of one bank of the write copy through the
// bit mask.
module bg_store (
  input  logic             clk,
  input  logic             rst_n,

  // frame settings
  input  logic [7:0]       frame_rows,
  input  logic [10:0]      tap_offset_x,
  input  logic [10:0]      tap_offset_y,
  input  logic             copy_select,
  input  logic             frame_load,
  input  logic             bist_active,
  input  logic             scan_en,

  // pixel in
  input  logic             pix_valid,
  input  logic [6:0]       pix_row,
  input  logic [7:0]       pix_col,
  input  logic [13:0]      pix_data,

  // taps out
  output logic             tap_valid,
  output logic [15:0]      tap_00,
  output logic [15:0]      tap_01,
  output logic [15:0]      tap_10,
  output logic [15:0]      tap_11,
  output logic [5:0]       tap_fx,
  output logic [5:0]       tap_fy,
  output logic             tap_clamped,
  output logic             tap_near_x,
  output logic             tap_near_y,
  output logic [6:0]       tap_row,
  output logic [7:0]       tap_col,
  output logic [13:0]      tap_data,

  // write request
  input  logic             write_valid,
  input  logic [6:0]       write_row,
  input  logic [7:0]       write_col,
  input  logic [15:0]      write_data,

  // BIST ports
  input  nardoo_pkg::bist_command_t bist_command,
  output logic [7:0]       bist_mismatch
);

  // Macro m is copy m / 4 (A, B), bank m % 4. Pixel (r, c) is in bank
  // 2 * r[0] + c[0], word {r[6:1], c[7:3]}, lane c[2:1].

  // tap position
  logic signed [13:0] row_pos;
  logic signed [14:0] col_pos;
  logic        [12:0] row_last;
  logic        [6:0]  rows_minus_two;
  logic signed [13:0] row_beyond;
  logic signed [14:0] col_beyond;
  logic        [6:0]  y0;
  logic        [7:0]  x0;
  logic        [5:0]  fy;
  logic        [5:0]  fx;
  logic               row_clamped;
  logic               col_clamped;
  logic        [1:0]  row_outward;
  logic        [1:0]  col_outward;
  logic               row_near;
  logic               col_near;
  logic               row_odd_whole;
  logic               col_odd_whole;

  logic               a_valid;
  logic        [6:0]  a_row;
  logic        [7:0]  a_col;
  logic        [13:0] a_data;
  logic        [6:0]  a_y0;
  logic        [7:0]  a_x0;
  logic        [5:0]  a_fy;
  logic        [5:0]  a_fx;
  logic               a_clamped;
  logic        [1:0]  a_row_outward;
  logic        [1:0]  a_col_outward;
  logic               a_row_near;
  logic               a_col_near;

  assign row_pos = $signed({2'b00, pix_row, 5'b00000}) + 14'($signed(tap_offset_y));
  assign col_pos = $signed({2'b00, pix_col, 5'b00000}) + 15'($signed(tap_offset_x));
  assign row_last = {frame_rows - 8'd1, 5'b00000};
  assign rows_minus_two = 7'(frame_rows - 8'd2);

  // A clamped tap reads the edge cell and is interpolated between the edge
  // tap and one extrapolated a pixel beyond it, by its distance past the edge
  // (0 to 32, held beyond one pixel). On the high side the cell's two taps are
  // routed in reverse, so the edge tap always comes first (outward bit 1 low
  // side, bit 0 high side). Held at the edge tap instead, the leading border
  // would compare each new sample with a background up to one pixel behind it.
  assign row_beyond = row_pos - $signed({1'b0, row_last});
  assign col_beyond = col_pos - 15'sd8160;

  // A tap on a whole pixel at an odd row or column takes the cell below it
  // with weight 32. The 2x2 differences then sit half a pixel after the tap
  // on even and half a pixel before it on odd positions, and the offsets
  // cancel in the region sums instead of biasing the solve across the drift.
  assign row_odd_whole = pix_row[0] & (row_pos[4:0] == 5'd0) & (row_pos[11:5] != 7'd0);
  assign col_odd_whole = pix_col[0] & (col_pos[4:0] == 5'd0) & (col_pos[12:5] != 8'd0);

  always_comb begin
    row_outward = 2'b00;
    if (row_pos < 0) begin
      y0 = '0;
      fy = (row_pos < -14'sd32) ? 6'd32 : 6'(-row_pos);
      row_clamped = 1'b1;
      row_outward = 2'b10;
    end else if (row_pos > $signed({1'b0, row_last})) begin
      y0 = rows_minus_two;
      fy = (row_beyond > 14'sd32) ? 6'd32 : 6'(row_beyond);
      row_clamped = 1'b1;
      row_outward = 2'b01;
    end else if (row_pos == $signed({1'b0, row_last})) begin
      y0 = rows_minus_two;
      fy = 6'd32;
      row_clamped = 1'b0;
    end else if (row_odd_whole) begin
      y0 = row_pos[11:5] - 7'd1;
      fy = 6'd32;
      row_clamped = 1'b0;
    end else begin
      y0 = row_pos[11:5];
      fy = {1'b0, row_pos[4:0]};
      row_clamped = 1'b0;
    end

    // The write takes the second tap when the nearest whole pixel, ties
    // upward, is that tap. On the low side the second tap lies below the edge.
    row_near = row_outward[1] ? (row_pos < -14'sd16) : (fy >= 6'd16);

    col_outward = 2'b00;
    if (col_pos < 0) begin
      x0 = '0;
      fx = (col_pos < -15'sd32) ? 6'd32 : 6'(-col_pos);
      col_clamped = 1'b1;
      col_outward = 2'b10;
    end else if (col_pos > 15'sd8160) begin
      x0 = 8'd254;
      fx = (col_beyond > 15'sd32) ? 6'd32 : 6'(col_beyond);
      col_clamped = 1'b1;
      col_outward = 2'b01;
    end else if (col_pos == 15'sd8160) begin
      x0 = 8'd254;
      fx = 6'd32;
      col_clamped = 1'b0;
    end else if (col_odd_whole) begin
      x0 = col_pos[12:5] - 8'd1;
      fx = 6'd32;
      col_clamped = 1'b0;
    end else begin
      x0 = col_pos[12:5];
      fx = {1'b0, col_pos[4:0]};
      col_clamped = 1'b0;
    end

    col_near = col_outward[1] ? (col_pos < -15'sd16) : (fx >= 6'd16);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_row <= pix_row;
    a_col <= pix_col;
    a_data <= pix_data;
    a_y0 <= y0;
    a_x0 <= x0;
    a_fy <= fy;
    a_fx <= fx;
    a_clamped <= row_clamped | col_clamped;
    a_row_outward <= row_outward;
    a_col_outward <= col_outward;
    a_row_near <= row_near;
    a_col_near <= col_near;
  end

  // bank addresses
  // Banks of even row parity hold row y0 or y0 + 1, whichever is even, and
  // likewise for columns, so each bank needs only a rounded half position.
  logic [5:0]  half_row_even;
  logic [5:0]  half_row_odd;
  logic [6:0]  half_col_even;
  logic [6:0]  half_col_odd;
  logic [10:0] read_addr [4];
  logic [10:0] write_addr;
  logic [1:0]  write_bank;
  logic [3:0]  write_lane;

  assign half_row_even = a_y0[6:1] + {5'd0, a_y0[0]};
  assign half_row_odd = a_y0[6:1];
  assign half_col_even = a_x0[7:1] + {6'd0, a_x0[0]};
  assign half_col_odd = a_x0[7:1];

  assign read_addr[0] = {half_row_even, half_col_even[6:2]};
  assign read_addr[1] = {half_row_even, half_col_odd[6:2]};
  assign read_addr[2] = {half_row_odd, half_col_even[6:2]};
  assign read_addr[3] = {half_row_odd, half_col_odd[6:2]};

  assign write_addr = {write_row[6:1], write_col[7:3]};
  assign write_bank = {write_row[0], write_col[0]};

  always_comb begin
    write_lane = '0;
    write_lane[write_col[2:1]] = 1'b1;
  end

  // macro input registers
  logic [10:0] macro_addr [8];
  logic [7:0]  macro_men;
  logic [7:0]  macro_ren;
  logic [7:0]  macro_wen;
  logic [7:0]  write_next;

  // The copy select sits in front of these registers, so every macro input
  // comes straight from a flop.
  for (genvar m = 0; m < 8; m++) begin : g_macro_regs
    logic is_read;
    logic read_here;
    logic write_here;

    assign is_read = copy_select == m[2];
    assign read_here = is_read & a_valid & ~frame_load;
    assign write_here = ~is_read & write_valid & (write_bank == m[1:0]);
    assign write_next[m] = write_here;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_men[m] <= 1'b0;
        macro_ren[m] <= 1'b0;
        macro_wen[m] <= 1'b0;
      end else begin
        macro_men[m] <= read_here | write_here;
        macro_ren[m] <= read_here;
        macro_wen[m] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (is_read) begin
        macro_addr[m] <= read_addr[m[1:0]];
      end else begin
        macro_addr[m] <= write_addr;
      end
    end
  end

  // macros
  logic [63:0] rdata [8];

  for (genvar m = 0; m < 8; m++) begin : g_bank
    sram_2048x64 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .bist_active   (bist_active),
      .write_next    (write_next[m]),
      .men           (macro_men[m] & ~bist_active),
      .wen           (macro_wen[m]),
      .ren           (macro_ren[m]),
      .addr          (macro_addr[m]),
      .write_data    (write_data),
      .write_lane    (write_lane),
      .bist_command  (bist_command),
      .rdata_q       (rdata[m]),
      .bist_mismatch (bist_mismatch[m])
    );
  end

  // sideband through the read
  localparam int SIDE_WIDTH = 7 + 8 + 14 + 6 + 6 + 1 + 2 + 2 + 2 + 2 + 2 + 2;

  logic [SIDE_WIDTH-1:0] side_b;
  logic [SIDE_WIDTH-1:0] side_c;
  logic [SIDE_WIDTH-1:0] side_d;
  logic                  valid_b;
  logic                  valid_c;
  logic                  valid_d;
  logic                  valid_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      valid_b <= a_valid;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      tap_valid <= valid_e;
    end
  end

  always_ff @(posedge clk) begin
    side_b <= {a_row, a_col, a_data, a_fx, a_fy, a_clamped, a_row_outward, a_col_outward, a_row_near, a_col_near,
               a_y0[0] ^ a_row_outward[0], a_x0[0] ^ a_col_outward[0], half_col_even[1:0], half_col_odd[1:0]};
    side_c <= side_b;
    side_d <= side_c;
  end

  logic [6:0]  d_row;
  logic [7:0]  d_col;
  logic [13:0] d_data;
  logic [5:0]  d_fx;
  logic [5:0]  d_fy;
  logic        d_clamped;
  logic [1:0]  d_row_outward;
  logic [1:0]  d_col_outward;
  logic        d_row_near;
  logic        d_col_near;
  logic        d_parity_y;
  logic        d_parity_x;
  logic [1:0]  d_lane_even;
  logic [1:0]  d_lane_odd;

  assign {d_row, d_col, d_data, d_fx, d_fy, d_clamped, d_row_outward, d_col_outward, d_row_near, d_col_near,
          d_parity_y, d_parity_x,
          d_lane_even, d_lane_odd} = side_d;

  // lane select beside the macros
  logic [15:0] lane_q [4];
  logic [6:0]  e_row;
  logic [7:0]  e_col;
  logic [13:0] e_data;
  logic [5:0]  e_fx;
  logic [5:0]  e_fy;
  logic        e_clamped;
  logic [1:0]  e_row_outward;
  logic [1:0]  e_col_outward;
  logic        e_row_near;
  logic        e_col_near;
  logic        e_parity_y;
  logic        e_parity_x;

  // The selects are one-hot, so an AND-OR replaces the mux trees.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [1:0]  lane;
    logic [7:0]  select;
    logic [15:0] word;

    assign lane = k[0] ? d_lane_odd : d_lane_even;

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        for (int l = 0; l < 4; l++) begin
          select[4 * c + l] = (copy_select == c[0]) & (lane == l[1:0]);
        end
      end

      word = '0;
      for (int c = 0; c < 2; c++) begin
        for (int l = 0; l < 4; l++) begin
          word = word | (rdata[4 * c + k][16 * l +: 16] & {16{select[4 * c + l]}});
        end
      end
    end

    always_ff @(posedge clk) begin
      lane_q[k] <= word;
    end
  end

  always_ff @(posedge clk) begin
    e_row <= d_row;
    e_col <= d_col;
    e_data <= d_data;
    e_fx <= d_fx;
    e_fy <= d_fy;
    e_clamped <= d_clamped;
    e_row_outward <= d_row_outward;
    e_col_outward <= d_col_outward;
    e_row_near <= d_row_near;
    e_col_near <= d_col_near;
    e_parity_y <= d_parity_y;
    e_parity_x <= d_parity_x;
  end

  // tap routing
  // Tap 00 comes from bank {y0[0], x0[0]}, and the other three from the banks
  // with one or both parities flipped.
  logic [3:0]  route [4];
  logic [15:0] routed [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      routed[t] = '0;
      for (int k = 0; k < 4; k++) begin
        route[t][k] = ({e_parity_y, e_parity_x} ^ t[1:0]) == k[1:0];
        routed[t] = routed[t] | (lane_q[k] & {16{route[t][k]}});
      end
    end
  end

  // edge cell
  // An outward axis replaces its second taps by 2 x edge - inner, clipped to
  // 16 bits, along x first and then along y.
  function automatic logic [15:0] beyond(input logic [15:0] inner, input logic [15:0] edge_tap);
    logic signed [17:0] value;
    value = $signed({1'b0, edge_tap, 1'b0}) - $signed({2'b00, inner});
    if (value < 0) begin
      beyond = '0;
    end else if (value > 18'sd65535) begin
      beyond = 16'hffff;
    end else begin
      beyond = value[15:0];
    end
  endfunction

  logic        out_x;
  logic        out_y;
  logic [15:0] row_taps [4];
  logic [15:0] cell_taps [4];

  assign out_x = |e_col_outward;
  assign out_y = |e_row_outward;

  assign row_taps[0] = routed[0];
  assign row_taps[1] = out_x ? beyond(routed[1], routed[0]) : routed[1];
  assign row_taps[2] = routed[2];
  assign row_taps[3] = out_x ? beyond(routed[3], routed[2]) : routed[3];

  assign cell_taps[0] = row_taps[0];
  assign cell_taps[1] = row_taps[1];
  assign cell_taps[2] = out_y ? beyond(row_taps[2], row_taps[0]) : row_taps[2];
  assign cell_taps[3] = out_y ? beyond(row_taps[3], row_taps[1]) : row_taps[3];

  always_ff @(posedge clk) begin
    tap_00 <= cell_taps[0];
    tap_01 <= cell_taps[1];
    tap_10 <= cell_taps[2];
    tap_11 <= cell_taps[3];
    tap_fx <= e_fx;
    tap_fy <= e_fy;
    tap_near_x <= e_col_near;
    tap_near_y <= e_row_near;
    tap_clamped <= e_clamped;
    tap_row <= e_row;
    tap_col <= e_col;
    tap_data <= e_data;
  end

endmodule
