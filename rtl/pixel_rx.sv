// Pixel bus receiver. The FIFO takes each sample, and an end-of-frame token
// when pix_frame falls, on the very pix_clk edge that samples the bus, so
// nothing waits for a later edge and pix_clk may stop after any edge. The
// registers hold what earlier edges saw: pix_frame, and whether a frame or
// line start and a sample have been seen. A word that meets a full FIFO is
// dropped, and we pass the drop to the core as a toggle that comes out as a
// one-cycle pix_overflow pulse.
module pixel_rx (
  input  logic        scan_en,

  input  logic        pix_clk,
  input  logic        rst_pix_n,
  input  logic [13:0] pix_data,
  input  logic        pix_line,
  input  logic        pix_frame,

  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [16:0] rd_word,
  output logic        pix_overflow
);

  logic        frame_prev;
  logic        frame_armed;
  logic        line_armed;
  logic        frame_has_samples;

  logic        sample;
  logic        frame_end;
  logic        push;
  logic [16:0] push_word;
  logic        full;
  logic        overflow_toggle;
  logic        overflow_sync;
  logic        overflow_seen;

  // The bus pins reach the FIFO on the edge that samples them.
  assign sample = pix_frame & pix_line;
  assign frame_end = frame_prev & ~pix_frame & frame_has_samples;

  // frame_prev resets to 1 and the markers to 0, so a bus that is already
  // inside a frame when reset ends gives no frame start until pix_frame has
  // been sampled low.
  always_ff @(posedge pix_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      frame_prev <= 1'b1;
      frame_armed <= 1'b0;
      line_armed <= 1'b0;
      frame_has_samples <= 1'b0;
    end else begin
      frame_prev <= pix_frame;

      if (!pix_frame) begin
        frame_armed <= 1'b1;
      end else if (sample) begin
        frame_armed <= 1'b0;
      end

      if (!pix_line) begin
        line_armed <= 1'b1;
      end else if (sample) begin
        line_armed <= 1'b0;
      end

      if (!pix_frame) begin
        frame_has_samples <= 1'b0;
      end else if (sample) begin
        frame_has_samples <= 1'b1;
      end
    end
  end

  // FIFO word: {kind, sof, sol, data}
  assign push = sample | frame_end;
  assign push_word = frame_end ? 17'h10000 : {1'b0, frame_armed, line_armed, pix_data};

  gray_fifo u_fifo (
    .test_enable (scan_en),
    .write_clk   (pix_clk),
    .write_rst_n (rst_pix_n),
    .write_en    (push),
    .write_data  (push_word),
    .full        (full),
    .read_clk    (clk),
    .read_rst_n  (rst_core_n),
    .read_en     (rd_pop),
    .read_valid  (rd_valid),
    .read_data   (rd_word)
  );

  // overflow crossing
  always_ff @(posedge pix_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      overflow_toggle <= 1'b0;
    end else if (push & full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
    end
  end

  assign pix_overflow = overflow_sync ^ overflow_seen;

endmodule
