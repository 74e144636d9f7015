// 2048x64 single-port macro with its read capture register and MBIST collar
module sram_2048x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_active,
  input  logic        write_next,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [10:0] addr,
  input  logic [15:0] write_data,
  input  logic [3:0]  write_lane,
  input  nardoo_pkg::bist_command_t bist_command,
  output logic [63:0] rdata_q,
  output logic        bist_mismatch
);

  logic [63:0] dout;
  logic [15:0] data_q;
  logic [3:0]  lane_q;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [10:0] bist_addr;
  logic        bist_data;
  logic        bist_read;
  logic        read_q;
  logic        write_clk;
  logic        read_clk;

  mbist_collar #(
    .ADDR_BITS (11),
    .LOW_HALF  (1'b0)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .bist_active (bist_active),
    .command   (bist_command),
    .rdata_q   (rdata_q),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_read (bist_read),
    .mismatch  (bist_mismatch)
  );

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       ({4{data_q}}),
    .A_BM        ({{16{lane_q[3]}}, {16{lane_q[2]}}, {16{lane_q[1]}}, {16{lane_q[0]}}}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Write data and lane enables are registered here, in each macro's own
  // wrapper, so that the 64 data and mask pins are driven from beside the
  // macro and only 20 bits cross the die to each of the eight. They load
  // on the edge that sets A_WEN for a write.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    data_q <= write_data;
    lane_q <= write_lane;
  end

  // The read path leaves about 1.3 ns after the macro's clock to output, so
  // this register takes A_DOUT with no logic in front and sits at the pins.
  // It loads only in the cycle after a read by either port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= men & ren;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q | bist_read),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= dout;
  end

endmodule
