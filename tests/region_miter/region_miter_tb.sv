// Miter of the motion estimator against a reference copy of the unit.
//
// Both take the same stimulus: frames of random length and row count, pixels
// in raster order with random gaps, frames with and without random flags,
// and gradients that favour
// the clip limits and zero, solves at random frame ends and frame starts
// that cut a frame short. Every cycle the region sums, the kept flags and the
// solve's outputs of the two must be equal. scripts/region_miter.sh builds it.
module region_miter_tb;

  localparam int N_REGIONS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] row_count;
  logic [15:0] edge_thresh;
  logic [15:0] det_min;
  logic frame_start;
  logic acc_enable;
  logic pix_valid;
  logic [6:0] pix_row;
  logic [7:0] pix_col;
  logic pix_clamped;
  logic pix_saturated;
  logic pix_event;
  logic signed [16:0] ix;
  logic signed [16:0] iy;
  logic signed [16:0] it;
  logic solve_start;

  logic dut_done, ref_done;
  logic dut_rejected, ref_rejected;
  logic signed [9:0] dut_x, ref_x, dut_y, ref_y;
  logic [N_REGIONS-1:0] dut_kept, ref_kept;

  motion_est #(.N_REGIONS(N_REGIONS)) dut (
    .clk, .rst_n, .scan_en(1'b0), .row_count, .edge_thresh, .det_min, .frame_start, .acc_enable,
    .pix_valid, .pix_row, .pix_col, .pix_clamped, .pix_saturated, .pix_event, .ix, .iy, .it,
    .solve_start, .solve_done(dut_done), .solve_rejected(dut_rejected), .shift_x(dut_x),
    .shift_y(dut_y), .kept(dut_kept)
  );

  motion_est_ref #(.N_REGIONS(N_REGIONS)) ref_unit (
    .clk, .rst_n, .scan_en(1'b0), .row_count, .edge_thresh, .det_min, .frame_start, .acc_enable,
    .pix_valid, .pix_row, .pix_col, .pix_clamped, .pix_saturated, .pix_event, .ix, .iy, .it,
    .solve_start, .solve_done(ref_done), .solve_rejected(ref_rejected), .shift_x(ref_x),
    .shift_y(ref_y), .kept(ref_kept)
  );

  always #5 clk = ~clk;

  int unsigned seed;
  int unsigned frames;
  longint unsigned cycles = 0;
  longint unsigned loaded = 0;
  longint unsigned solves = 0;
  longint unsigned kept_solves = 0;
  int mismatches = 0;

  // Values past the clip limit only where wide is set, since |Ix| + |Iy|
  // beyond EDGE_THRESH rejects the region
  function automatic logic signed [16:0] gradient(input logic wide);
    int unsigned pick = $urandom_range(wide ? 0 : 7, 15);
    case (pick)
      0: return 17'sd65535;
      1: return -17'sd65536;
      2, 3: return 17'($signed($urandom_range(0, 131071)));
      7: return 17'sd4095;
      8: return -17'sd4095;
      9: return 17'sd0;
      10: return 17'($signed($urandom_range(0, 16383)) - 8192);
      default: return 17'($signed($urandom_range(0, 8191)) - 4096);
    endcase
  endfunction

  // Compare on the falling edge, when both have settled
  always @(negedge clk) if (rst_n) begin
    cycles++;
    if (dut.region_sums !== ref_unit.region_sums || dut_kept !== ref_kept || dut_done !== ref_done ||
        dut_rejected !== ref_rejected || dut_x !== ref_x || dut_y !== ref_y) begin
      mismatches++;
      if (mismatches <= 5)
        $display("MISMATCH at cycle %0d: sums %0s, kept %b/%b, done %b/%b, rejected %b/%b, x %0d/%0d, y %0d/%0d",
                 cycles, dut.region_sums === ref_unit.region_sums ? "equal" : "differ", dut_kept, ref_kept,
                 dut_done, ref_done, dut_rejected, ref_rejected, dut_x, ref_x, dut_y, ref_y);
    end
    if (|dut.load) loaded++;
    if (dut_done) begin
      solves++;
      if (!dut_rejected) kept_solves++;
    end
  end

  task automatic idle();
    frame_start <= 1'b0;
    pix_valid <= 1'b0;
    solve_start <= 1'b0;
    @(posedge clk);
  endtask

  task automatic frame();
    int rows = $urandom_range(16, 128);
    int cut = ($urandom_range(0, 7) == 0) ? $urandom_range(1, 256 * rows) : 0;
    int count = 0;
    int flag_odds = ($urandom_range(0, 3) != 0) ? 0 : 2047;
    row_count <= 8'(rows);
    edge_thresh <= ($urandom_range(0, 7) == 0) ? 16'($urandom_range(0, 20000)) : 16'hffff;
    det_min <= 16'($urandom_range(0, 3));
    acc_enable <= ($urandom_range(0, 7) != 0);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    for (int r = 0; r < rows; r++)
      for (int c = 0; c < 256; c++) begin
        while ($urandom_range(0, 15) == 0) idle();
        if (cut != 0 && count == cut) return;
        count++;
        pix_valid <= 1'b1;
        pix_row <= 7'(r);
        pix_col <= 8'(c);
        pix_clamped <= ($urandom_range(0, 31) == 0);
        pix_saturated <= flag_odds != 0 && ($urandom_range(0, flag_odds) == 0);
        pix_event <= flag_odds != 0 && ($urandom_range(0, flag_odds) == 0);
        ix <= gradient(flag_odds != 0);
        iy <= gradient(flag_odds != 0);
        it <= gradient(1'b1);
        @(posedge clk);
      end
    pix_valid <= 1'b0;
    if ($urandom_range(0, 3) != 0) begin
      solve_start <= 1'b1;
      @(posedge clk);
      solve_start <= 1'b0;
      repeat (1300) @(posedge clk);
    end else
      repeat ($urandom_range(1, 4)) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 12;
    void'($urandom(seed));
    frame_start = 1'b0;
    pix_valid = 1'b0;
    solve_start = 1'b0;
    acc_enable = 1'b1;
    row_count = 8'd128;
    edge_thresh = 16'hffff;
    det_min = 16'd0;
    {pix_row, pix_col, pix_clamped, pix_saturated, pix_event} = '0;
    {ix, iy, it} = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    for (int f = 0; f < frames; f++) frame();
    repeat (10) @(posedge clk);
    $display("seed %0d: %0d frames, %0d cycles, %0d loads, %0d solves (%0d not rejected), %0d mismatching cycles",
             seed, frames, cycles, loaded, solves, kept_solves, mismatches);
    if (mismatches == 0 && loaded > 0 && kept_solves > 0)
      $display("MITER PASS");
    else
      $display("MITER FAIL");
    $finish;
  end

endmodule
