// Background store. Two copies of four banks hold the background, and each
// frame one copy is read while the other is written. Bank k holds the rows
// r mod 4 = k, so the four rows y0 - 1 to y0 + 2 of a tap come from the four
// banks of the read copy in one cycle. A pixel reads the column x0 + 1 of each
// row, and the shifter keeps what it made of the column before. The fetch
// cycle at each line start reads the column x0 of the line's first pixel. The
// lane of each bank is selected beside its macros, so only 16-bit taps travel
// to the shifter. Writes from the difference stage reach one lane of one bank
// of the write copy through the bit mask.
module bg_store (
  input  logic             clk,
  input  logic             rst_n,

  // frame settings
  input  logic [7:0]       frame_rows,
  input  logic [9:0]       offset_x,
  input  logic [9:0]       offset_y,
  input  logic             copy_select,
  input  logic             frame_load,
  input  logic             bist_active,
  input  logic             scan_en,

  // pixel in
  input  logic             pix_valid,
  input  logic             pix_fetch,
  input  logic [6:0]       pix_row,
  input  logic [7:0]       pix_col,
  input  logic [13:0]      pix_data,

  // taps out
  output logic             tap_valid,
  output logic             tap_fetch,
  output logic [15:0]      tap_above,
  output logic [15:0]      tap_upper,
  output logic [15:0]      tap_lower,
  output logic [15:0]      tap_below,
  output logic [5:0]       tap_fx,
  output logic [5:0]       tap_fy,
  output logic             tap_clamped,
  output logic             tap_column_clamped,
  output logic             tap_outside,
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

  // Macro m is copy m / 4 (A, B), bank m % 4. Pixel (r, c) is in bank r[1:0],
  // word {r[6:2], c[7:2]}, lane c[1:0].

  // tap position
  logic signed [13:0] row_pos;
  logic signed [14:0] col_pos;
  logic        [12:0] row_last;
  logic        [6:0]  rows_minus_two;
  logic        [6:0]  y0;
  logic        [7:0]  x0;
  logic        [7:0]  x0_next;
  logic        [5:0]  fy;
  logic        [5:0]  fx;
  logic               row_clamped;
  logic               col_clamped;
  logic               rows_outside;

  logic               a_read;
  logic        [6:0]  a_row;
  logic        [7:0]  a_col;
  logic        [13:0] a_data;
  logic        [6:0]  a_y0;
  logic        [7:0]  a_column;
  logic        [5:0]  a_fy;
  logic        [5:0]  a_fx;
  logic               a_clamped;
  logic               a_column_clamped;
  logic               a_outside;
  logic               a_fetch;

  assign row_pos = $signed({2'b00, pix_row, 5'b00000}) + 14'($signed(offset_y));
  assign col_pos = $signed({2'b00, pix_col, 5'b00000}) + 15'($signed(offset_x));
  assign row_last = {frame_rows - 8'd1, 5'b00000};
  assign rows_minus_two = 7'(frame_rows - 8'd2);

  always_comb begin
    if (row_pos < 0) begin
      y0 = '0;
      fy = '0;
      row_clamped = 1'b1;
    end else if (row_pos >= $signed({1'b0, row_last})) begin
      y0 = rows_minus_two;
      fy = 6'd32;
      row_clamped = row_pos != $signed({1'b0, row_last});
    end else begin
      y0 = row_pos[11:5];
      fy = {1'b0, row_pos[4:0]};
      row_clamped = 1'b0;
    end

    if (col_pos < 0) begin
      x0 = '0;
      fx = '0;
      col_clamped = 1'b1;
    end else if (col_pos >= 15'sd8160) begin
      x0 = 8'd254;
      fx = 6'd32;
      col_clamped = col_pos != 15'sd8160;
    end else begin
      x0 = col_pos[12:5];
      fx = {1'b0, col_pos[4:0]};
      col_clamped = 1'b0;
    end
  end

  // Iy needs rows y0 - 1 and y0 + 2 inside the segment
  assign rows_outside = (y0 == 7'd0) | ({1'b0, y0} + 8'd3 > frame_rows);
  assign x0_next = x0 + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read <= 1'b0;
    end else begin
      a_read <= pix_valid | pix_fetch;
    end
  end

  // A pixel reads column x0 + 1, and the line-start fetch column x0.
  always_ff @(posedge clk) begin
    a_row <= pix_row;
    a_col <= pix_col;
    a_data <= pix_data;
    a_y0 <= y0;
    a_column <= pix_fetch ? x0 : x0_next;
    a_fy <= fy;
    a_fx <= fx;
    a_clamped <= row_clamped | col_clamped;
    a_column_clamped <= col_clamped;
    a_outside <= rows_outside;
    a_fetch <= pix_fetch;
  end

  // bank addresses
  // Bank k reads whichever of rows y0 - 1 to y0 + 2 it holds. A row outside
  // the segment is read from another row of the bank, and its value is never
  // used, so every address stays inside the rows written by the load.
  logic [7:0]  row_base;
  logic [10:0] read_addr [4];
  logic [10:0] write_addr;
  logic [1:0]  write_bank;
  logic [3:0]  write_lane;

  assign row_base = {1'b0, a_y0} - 8'd1;

  for (genvar k = 0; k < 4; k++) begin : g_bank_row
    logic [1:0] step;
    logic [7:0] row;
    logic [7:0] row_read;

    assign step = 2'(k) - row_base[1:0];
    assign row = row_base + {6'd0, step};

    always_comb begin
      if (row == 8'd255) begin
        row_read = 8'd3;
      end else if (row >= frame_rows) begin
        row_read = row - 8'd4;
      end else begin
        row_read = row;
      end
    end

    assign read_addr[k] = {row_read[6:2], a_column[7:2]};
  end

  assign write_addr = {write_row[6:2], write_col[7:2]};
  assign write_bank = write_row[1:0];

  always_comb begin
    write_lane = '0;
    write_lane[write_col[1:0]] = 1'b1;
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
    assign read_here = is_read & a_read & ~frame_load;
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
  localparam int SIDE_WIDTH = 7 + 8 + 14 + 6 + 6 + 1 + 1 + 1 + 1 + 2 + 2;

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
      valid_b <= a_read;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      tap_valid <= valid_e;
    end
  end

  always_ff @(posedge clk) begin
    side_b <= {a_row, a_col, a_data, a_fx, a_fy, a_clamped, a_column_clamped, a_outside, a_fetch,
               a_column[1:0], row_base[1:0]};
    side_c <= side_b;
    side_d <= side_c;
  end

  logic [6:0]  d_row;
  logic [7:0]  d_col;
  logic [13:0] d_data;
  logic [5:0]  d_fx;
  logic [5:0]  d_fy;
  logic        d_clamped;
  logic        d_column_clamped;
  logic        d_outside;
  logic        d_fetch;
  logic [1:0]  d_lane;
  logic [1:0]  d_base;

  assign {d_row, d_col, d_data, d_fx, d_fy, d_clamped, d_column_clamped, d_outside, d_fetch,
          d_lane, d_base} = side_d;

  // lane select beside the macros
  logic [15:0] lane_q [4];
  logic [6:0]  e_row;
  logic [7:0]  e_col;
  logic [13:0] e_data;
  logic [5:0]  e_fx;
  logic [5:0]  e_fy;
  logic        e_clamped;
  logic        e_column_clamped;
  logic        e_outside;
  logic        e_fetch;
  logic [1:0]  e_base;

  // The selects are one-hot, so an AND-OR replaces the mux trees.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [7:0]  select;
    logic [15:0] word;

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        for (int l = 0; l < 4; l++) begin
          select[4 * c + l] = (copy_select == c[0]) & (d_lane == l[1:0]);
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
    e_column_clamped <= d_column_clamped;
    e_outside <= d_outside;
    e_fetch <= d_fetch;
    e_base <= d_base;
  end

  // row routing
  // Row j (y0 - 1 + j) sits in bank (y0 - 1 + j) mod 4.
  logic [15:0] routed [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      routed[j] = '0;
      for (int k = 0; k < 4; k++) begin
        routed[j] = routed[j] | (lane_q[k] & {16{e_base + 2'(j) == k[1:0]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_above <= routed[0];
    tap_upper <= routed[1];
    tap_lower <= routed[2];
    tap_below <= routed[3];
    tap_fetch <= e_fetch;
    tap_fx <= e_fx;
    tap_fy <= e_fy;
    tap_clamped <= e_clamped;
    tap_column_clamped <= e_column_clamped;
    tap_outside <= e_outside;
    tap_row <= e_row;
    tap_col <= e_col;
    tap_data <= e_data;
  end

endmodule
