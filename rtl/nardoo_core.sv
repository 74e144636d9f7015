// Nardoo-BGC core: every unit of the chip inside the pad ring
module nardoo_core #(
  parameter int N_REGIONS = 8
) (
  input  logic        clk,
  input  logic        pix_clk,
  input  logic [13:0] pix_data,
  input  logic        pix_line,
  input  logic        pix_frame,
  output logic        evt_clk,
  output logic [15:0] evt_data,
  output logic        evt_valid,
  output logic        evt_sop,
  input  logic        evt_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  input  logic        tap_trst_n,
  output logic        tap_tdo,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en
);

  import nardoo_pkg::*;

  // clocks and resets
  logic pix_clk_root;
  logic tck_root;
  logic rst_core_n;
  logic rst_pix_n;
  logic evt_clk_q;
  logic evt_phase;

  clock_reset u_clock_reset (
    .clk          (clk),
    .pix_clk      (pix_clk),
    .tap_tck      (tap_tck),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .pix_clk_root (pix_clk_root),
    .tck_root     (tck_root),
    .rst_core_n   (rst_core_n),
    .rst_pix_n    (rst_pix_n),
    .evt_clk_q    (evt_clk_q),
    .evt_phase    (evt_phase)
  );

  assign evt_clk = evt_clk_q;

  // register bus and settings
  logic                   reg_wr;
  logic                   reg_rd;
  logic [6:0]             reg_addr;
  logic [15:0]            reg_wdata;
  logic [15:0]            reg_rdata;

  logic                   enable;
  logic                   solve_enable;
  logic                   load_pulse;
  logic [7:0]             row_count;
  logic [3:0]             load_frames;
  logic [2:0]             alpha;
  logic [7:0]             thresh_scale;
  logic [3:0]             thresh_shift;
  logic [15:0]            thresh_offset;
  logic [15:0]            edge_thresh;
  logic [15:0]            det_min;
  logic                   offset_x_wr;
  logic                   offset_y_wr;
  logic [OFFSET_WIDTH-1:0] offset_wdata;
  logic                   clear_dropped;

  // frame control
  logic                        rd_valid;
  logic [16:0]                 rd_word;
  logic                        rd_pop;
  logic                        pix_overflow;
  logic                        frame_idle;
  logic                        frame_start;
  logic                        acc_enable;
  logic                        solve_start;
  logic [7:0]                  frame_rows;
  logic [2:0]                  frame_alpha;
  logic [7:0]                  frame_scale;
  logic [3:0]                  frame_shift;
  logic [15:0]                 frame_offset;
  logic [15:0]                 frame_edge_thresh;
  logic [15:0]                 frame_det_min;
  logic                        frame_load;
  logic                        copy_select;
  logic [FRAME_COUNT_WIDTH-1:0] frame_count;
  logic [OFFSET_WIDTH-1:0]     offset_x;
  logic [OFFSET_WIDTH-1:0]     offset_y;
  logic [OFFSET_WIDTH:0]       tap_offset_x;
  logic [OFFSET_WIDTH:0]       tap_offset_y;
  logic                        grid_resample;
  logic [OFFSET_WIDTH-1:0]     drift_x;
  logic [OFFSET_WIDTH-1:0]     drift_y;
  logic                        load_mode;
  logic                        status_rejected;
  logic                        in_frame;
  logic [15:0]                 solve_cycles;
  logic                        format_error_set;

  // pipeline
  logic                          pix_valid;
  logic [ROW_WIDTH-1:0]          pix_row;
  logic [COLUMN_WIDTH-1:0]       pix_col;
  logic [PIXEL_WIDTH-1:0]        pix_sample;

  logic                          tap_valid;
  logic [BACKGROUND_WIDTH-1:0]   tap_00;
  logic [BACKGROUND_WIDTH-1:0]   tap_01;
  logic [BACKGROUND_WIDTH-1:0]   tap_10;
  logic [BACKGROUND_WIDTH-1:0]   tap_11;
  logic [5:0]                    tap_fx;
  logic [5:0]                    tap_fy;
  logic                          tap_clamped;
  logic                          tap_near_x;
  logic                          tap_near_y;
  logic [ROW_WIDTH-1:0]          tap_row;
  logic [COLUMN_WIDTH-1:0]       tap_col;
  logic [PIXEL_WIDTH-1:0]        tap_data;

  logic                          shift_valid;
  logic [BACKGROUND_WIDTH-1:0]   shift_background;
  logic [BACKGROUND_WIDTH-1:0]   shift_nearest;
  logic [DIFF_WIDTH-1:0]         shift_grad_x;
  logic [DIFF_WIDTH-1:0]         shift_grad_y;
  logic                          shift_clamped;
  logic [ROW_WIDTH-1:0]          shift_row;
  logic [COLUMN_WIDTH-1:0]       shift_col;
  logic [PIXEL_WIDTH-1:0]        shift_data;

  logic                          diff_valid;
  logic [ROW_WIDTH-1:0]          diff_row;
  logic [COLUMN_WIDTH-1:0]       diff_col;
  logic [BACKGROUND_WIDTH-1:0]   diff_write_data;
  logic                          diff_clamped;
  logic                          diff_saturated;
  logic                          diff_event;
  logic [DIFF_WIDTH-1:0]         diff_ix;
  logic [DIFF_WIDTH-1:0]         diff_iy;
  logic [DIFF_WIDTH-1:0]         diff_it;
  logic                          event_push;
  logic [EVENT_WIDTH-1:0]        event_word;

  // motion estimator
  logic                 solve_done;
  logic                 solve_rejected;
  logic [OFFSET_WIDTH-1:0] shift_x;
  logic [OFFSET_WIDTH-1:0] shift_y;
  logic [N_REGIONS-1:0] kept;

  // event path
  logic                   ev_valid;
  logic [EVENT_WIDTH-1:0] ev_data;
  logic                   ev_pop;
  logic [15:0]            dropped;
  logic [15:0]            evt_data_func;

  // MBIST
  logic               mbist_request;
  logic               bist_pending;
  logic               bist_active;
  logic               bist_en;
  nardoo_pkg::bist_command_t bist_command;
  logic [9:0]         bist_mismatch;
  logic               mbist_done;
  logic [9:0]         mbist_fail;
  logic [109:0]       mbist_fail_addr;
  logic               load_request;

  // pixel input
  pixel_rx u_pixel_rx (
    .scan_en      (scan_en),
    .pix_clk      (pix_clk_root),
    .rst_pix_n    (rst_pix_n),
    .pix_data     (pix_data),
    .pix_line     (pix_line),
    .pix_frame    (pix_frame),
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .rd_pop       (rd_pop),
    .rd_valid     (rd_valid),
    .rd_word      (rd_word),
    .pix_overflow (pix_overflow)
  );

  frame_ctrl u_frame_ctrl (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid),
    .rd_word           (rd_word),
    .rd_pop            (rd_pop),
    .enable            (enable),
    .solve_enable      (solve_enable),
    .load_pulse        (load_pulse),
    .row_count         (row_count),
    .load_frames       (load_frames),
    .alpha             (alpha),
    .thresh_scale      (thresh_scale),
    .thresh_shift      (thresh_shift),
    .thresh_offset     (thresh_offset),
    .edge_thresh       (edge_thresh),
    .det_min           (det_min),
    .offset_x_wr       (offset_x_wr),
    .offset_y_wr       (offset_y_wr),
    .offset_wdata      (offset_wdata),
    .bist_pending      (bist_pending),
    .bist_active       (bist_active),
    .load_request      (load_request),
    .frame_idle        (frame_idle),
    .frame_start       (frame_start),
    .acc_enable        (acc_enable),
    .solve_start       (solve_start),
    .solve_done        (solve_done),
    .solve_rejected    (solve_rejected),
    .shift_x           (shift_x),
    .shift_y           (shift_y),
    .frame_rows        (frame_rows),
    .frame_alpha       (frame_alpha),
    .frame_scale       (frame_scale),
    .frame_shift       (frame_shift),
    .frame_offset      (frame_offset),
    .frame_edge_thresh (frame_edge_thresh),
    .frame_det_min     (frame_det_min),
    .frame_load        (frame_load),
    .copy_select       (copy_select),
    .frame_count       (frame_count),
    .offset_x          (offset_x),
    .offset_y          (offset_y),
    .tap_offset_x      (tap_offset_x),
    .tap_offset_y      (tap_offset_y),
    .grid_resample     (grid_resample),
    .pix_valid         (pix_valid),
    .pix_row           (pix_row),
    .pix_col           (pix_col),
    .pix_data          (pix_sample),
    .drift_x           (drift_x),
    .drift_y           (drift_y),
    .load_mode         (load_mode),
    .status_rejected   (status_rejected),
    .in_frame          (in_frame),
    .solve_cycles      (solve_cycles),
    .format_error_set  (format_error_set)
  );

  // background, shift and difference
  bg_store u_bg_store (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .frame_rows  (frame_rows),
    .tap_offset_x (tap_offset_x),
    .tap_offset_y (tap_offset_y),
    .copy_select (copy_select),
    .frame_load  (frame_load),
    .bist_active (bist_active),
    .scan_en     (scan_en),
    .pix_valid   (pix_valid),
    .pix_row     (pix_row),
    .pix_col     (pix_col),
    .pix_data    (pix_sample),
    .tap_valid   (tap_valid),
    .tap_00      (tap_00),
    .tap_01      (tap_01),
    .tap_10      (tap_10),
    .tap_11      (tap_11),
    .tap_fx      (tap_fx),
    .tap_fy      (tap_fy),
    .tap_clamped (tap_clamped),
    .tap_near_x  (tap_near_x),
    .tap_near_y  (tap_near_y),
    .tap_row     (tap_row),
    .tap_col     (tap_col),
    .tap_data    (tap_data),
    .write_valid (diff_valid),
    .write_row   (diff_row),
    .write_col   (diff_col),
    .write_data  (diff_write_data),
    .bist_command  (bist_command),
    .bist_mismatch (bist_mismatch[7:0])
  );

  shifter u_shifter (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .in_valid    (tap_valid),
    .tap_00      (tap_00),
    .tap_01      (tap_01),
    .tap_10      (tap_10),
    .tap_11      (tap_11),
    .in_fx       (tap_fx),
    .in_fy       (tap_fy),
    .in_clamped  (tap_clamped),
    .in_near_x   (tap_near_x),
    .in_near_y   (tap_near_y),
    .in_row      (tap_row),
    .in_col      (tap_col),
    .in_data     (tap_data),
    .out_valid   (shift_valid),
    .background  (shift_background),
    .nearest     (shift_nearest),
    .grad_x      (shift_grad_x),
    .grad_y      (shift_grad_y),
    .out_clamped (shift_clamped),
    .out_row     (shift_row),
    .out_col     (shift_col),
    .out_data    (shift_data)
  );

  diff_stage u_diff_stage (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .frame_load    (frame_load),
    .frame_alpha   (frame_alpha),
    .frame_scale   (frame_scale),
    .frame_shift   (frame_shift),
    .frame_offset  (frame_offset),
    .frame_count   (frame_count),
    .grid_resample (grid_resample),
    .in_valid      (shift_valid),
    .background    (shift_background),
    .nearest       (shift_nearest),
    .grad_x        (shift_grad_x),
    .grad_y        (shift_grad_y),
    .in_clamped    (shift_clamped),
    .in_row        (shift_row),
    .in_col        (shift_col),
    .in_data       (shift_data),
    .out_valid     (diff_valid),
    .out_row       (diff_row),
    .out_col       (diff_col),
    .write_data    (diff_write_data),
    .out_clamped   (diff_clamped),
    .out_saturated (diff_saturated),
    .out_event     (diff_event),
    .out_ix        (diff_ix),
    .out_iy        (diff_iy),
    .out_it        (diff_it),
    .event_push    (event_push),
    .event_word    (event_word)
  );

  motion_est #(
    .N_REGIONS (N_REGIONS)
  ) u_motion_est (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .row_count      (frame_rows),
    .edge_thresh    (frame_edge_thresh),
    .det_min        (frame_det_min),
    .frame_start    (frame_start),
    .acc_enable     (acc_enable),
    .pix_valid      (diff_valid),
    .pix_row        (diff_row),
    .pix_col        (diff_col),
    .pix_clamped    (diff_clamped),
    .pix_saturated  (diff_saturated),
    .pix_event      (diff_event),
    .ix             (diff_ix),
    .iy             (diff_iy),
    .it             (diff_it),
    .solve_start    (solve_start),
    .solve_done     (solve_done),
    .solve_rejected (solve_rejected),
    .shift_x        (shift_x),
    .shift_y        (shift_y),
    .kept           (kept)
  );

  // events out
  event_fifo u_event_fifo (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .flush         (bist_active),
    .scan_en       (scan_en),
    .push          (event_push),
    .push_data     (event_word),
    .pop           (ev_pop),
    .pop_valid     (ev_valid),
    .pop_data      (ev_data),
    .dropped       (dropped),
    .clear_dropped (clear_dropped),
    .bist_active   (bist_active),
    .bist_en       (bist_en),
    .bist_command  (bist_command),
    .bist_mismatch (bist_mismatch[9:8])
  );

  event_tx u_event_tx (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .evt_phase (evt_phase),
    .evt_ready (evt_ready),
    .ev_valid  (ev_valid),
    .ev_data   (ev_data),
    .ev_pop    (ev_pop),
    .evt_data  (evt_data_func),
    .evt_valid (evt_valid),
    .evt_sop   (evt_sop)
  );

  // SPI and registers
  spi_slave u_spi_slave (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_wr    (reg_wr),
    .reg_rd    (reg_rd),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  config_regs #(
    .N_REGIONS (N_REGIONS)
  ) u_config_regs (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .enable           (enable),
    .solve_enable     (solve_enable),
    .load_pulse       (load_pulse),
    .row_count        (row_count),
    .load_frames      (load_frames),
    .alpha            (alpha),
    .thresh_scale     (thresh_scale),
    .thresh_shift     (thresh_shift),
    .thresh_offset    (thresh_offset),
    .edge_thresh      (edge_thresh),
    .det_min          (det_min),
    .offset_x_wr      (offset_x_wr),
    .offset_y_wr      (offset_y_wr),
    .offset_wdata     (offset_wdata),
    .clear_dropped    (clear_dropped),
    .offset_x         (offset_x),
    .offset_y         (offset_y),
    .drift_x          (drift_x),
    .drift_y          (drift_y),
    .load_mode        (load_mode),
    .solve_rejected   (status_rejected),
    .format_error_set (format_error_set),
    .pix_overflow_set (pix_overflow),
    .mbist_done       (mbist_done),
    .mbist_active     (bist_active),
    .in_frame         (in_frame),
    .frame_count      (frame_count),
    .dropped          (dropped),
    .solve_cycles     (solve_cycles),
    .kept             (kept)
  );

  // TAP and MBIST
  tap_ctrl u_tap_ctrl (
    .tap_tck         (tck_root),
    .tap_trst_n      (tap_trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr),
    .tap_tdo         (tap_tdo),
    .mbist_request   (mbist_request)
  );

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .mbist_request (mbist_request),
    .frame_idle    (frame_idle),
    .mismatch      (bist_mismatch),
    .bist_pending  (bist_pending),
    .bist_active   (bist_active),
    .bist_en       (bist_en),
    .command       (bist_command),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .fail_addr     (mbist_fail_addr),
    .load_request  (load_request)
  );

  // Scan chains leave on evt_data[7:0] in test mode. The anchors stand in for
  // the chain ends until the stitch script connects them.
  logic [7:0] scan_out;

  scan_anchor u_scan_out_0 (.scan_out (scan_out[0]));
  scan_anchor u_scan_out_1 (.scan_out (scan_out[1]));
  scan_anchor u_scan_out_2 (.scan_out (scan_out[2]));
  scan_anchor u_scan_out_3 (.scan_out (scan_out[3]));
  scan_anchor u_scan_out_4 (.scan_out (scan_out[4]));
  scan_anchor u_scan_out_5 (.scan_out (scan_out[5]));
  scan_anchor u_scan_out_6 (.scan_out (scan_out[6]));
  scan_anchor u_scan_out_7 (.scan_out (scan_out[7]));

  assign evt_data[15:8] = evt_data_func[15:8];
  assign evt_data[7:0] = test_mode ? scan_out : evt_data_func[7:0];

endmodule
