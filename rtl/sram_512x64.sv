// 512 x 64 event memory with its read capture register and MBIST collar
module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_active,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  input  nardoo_pkg::bist_command_t bist_command,
  output logic [63:0] rdata_q,
  output logic        bist_mismatch
);

  logic [63:0] dout;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_read;
  logic        read_q;
  logic        read_clk;

  mbist_collar #(
    .ADDR_BITS (9),
    .LOW_HALF  (1'b1)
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

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // The macro's clock-to-output leaves about 1.3 ns, so A_DOUT goes into
  // this register with nothing in between. It loads only in the cycle after
  // a read by either port.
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
