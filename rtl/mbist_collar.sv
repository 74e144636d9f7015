// MBIST collar beside one macro. It holds a copy of the engine's macro
// control registers, loaded from the engine's command on the same edge as
// the engine would load its own, so that only the command crosses the die
// and each 64-bit data broadcast starts at the macro. It also checks its own
// macro's reads against the data background and returns one registered
// mismatch bit, in the cycle in which the engine used to register the
// compare of the whole word. Its registers are clocked only during a run;
// they reset to the idle command, which is also what the last edge of a run
// loads, so a gated collar matches an ungated one in every cycle.
module mbist_collar #(
  parameter int ADDR_BITS = 11,
  parameter bit LOW_HALF  = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      bist_active,
  input  nardoo_pkg::bist_command_t command,
  input  logic [63:0]               rdata_q,
  output logic                      bist_en,
  output logic                      bist_men,
  output logic                      bist_wen,
  output logic                      bist_ren,
  output logic [ADDR_BITS-1:0]      bist_addr,
  output logic                      bist_data,
  output logic                      bist_read,
  output logic                      mismatch
);

  logic collar_clk;

  logic read1;
  logic read2;
  logic expect1;
  logic expect2;
  logic word_wrong;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (bist_active),
    .test_enable (scan_en),
    .gclk        (collar_clk)
  );

  // Macro controls
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_en <= command.en;
      bist_men <= LOW_HALF ? command.men_low_half : command.men;
      bist_wen <= command.wen;
      bist_ren <= command.ren;
      bist_addr <= command.addr[ADDR_BITS-1:0];
      bist_data <= command.data;
    end
  end

  // Read check: macro read, capture register, compare
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      read1 <= bist_ren & bist_men;
      read2 <= read1;
      mismatch <= read2 & word_wrong;
    end
  end

  always_ff @(posedge collar_clk) begin
    expect1 <= bist_data;
    expect2 <= expect1;
  end

  // A_DOUT of the last edge's BIST read, for the wrapper's read gate
  assign bist_read = read1;

  // The background is all zeros or all ones, so two reductions replace a
  // 64-bit compare and expect2 drives one mux instead of 64 gates.
  assign word_wrong = expect2 ? ~&rdata_q : |rdata_q;

endmodule
