`timescale 1ns/1ps

// March C- runs started and read through the TAP: a clean run, one run per
// faulty macro, runs whose status capture meets rst_n, then a clean run again
module mbist_tb;

  localparam real CLK_HALF = 5.68;
  localparam real PIX_HALF = 10.0;
  localparam real TCK_HALF = 50.0;

  localparam logic [3:0]  IR_IDCODE = 4'h1;
  localparam logic [3:0]  IR_MBIST_START = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h14E4_2001;
  localparam int          STATUS_BITS = 121;
  localparam int          MACROS = 10;

  // March C- makes ten accesses to each of the 2,048 words, so a shorter run skipped some
  localparam int          MARCH_CYCLES = 10 * 2048;
  localparam int          CYCLE_LIMIT = 50000;
  localparam int          WAIT_LIMIT = 60000;

  logic        clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        tap_tck = 1'b0;
  logic [13:0] pix_data = '0;
  logic        pix_line = 1'b0;
  logic        pix_frame = 1'b0;
  logic        evt_ready = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  wire         evt_clk;
  wire  [15:0] evt_data;
  wire         evt_valid;
  wire         evt_sop;
  wire         spi_miso;
  wire         tap_tdo;

  nardoo_chip dut (
    .clk        (clk),
    .pix_clk    (pix_clk),
    .pix_data   (pix_data),
    .pix_line   (pix_line),
    .pix_frame  (pix_frame),
    .evt_clk    (evt_clk),
    .evt_data   (evt_data),
    .evt_valid  (evt_valid),
    .evt_sop    (evt_sop),
    .evt_ready  (evt_ready),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .tap_tck    (tap_tck),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_trst_n (tap_trst_n),
    .tap_tdo    (tap_tdo),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // Memory arrays of the kit's macro models, macro m in the order of MBIST_STATUS
`ifdef NETLIST
  `define MACRO_0 dut.\u_core.u_bg_store/g_bank[0].u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_1 dut.\u_core.u_bg_store/g_bank[1].u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_2 dut.\u_core.u_bg_store/g_bank[2].u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_3 dut.\u_core.u_bg_store/g_bank[3].u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_4 dut.\u_core.u_bg_store/g_bank[4].u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_5 dut.\u_core.u_bg_store/g_bank[5].u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_6 dut.\u_core.u_bg_store/g_bank[6].u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_7 dut.\u_core.u_bg_store/g_bank[7].u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_8 dut.\u_core.u_event_fifo/u_mem0/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_9 dut.\u_core.u_event_fifo/u_mem1/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
`else
  `define MACRO_0 dut.u_core.u_bg_store.g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_1 dut.u_core.u_bg_store.g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_2 dut.u_core.u_bg_store.g_bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_3 dut.u_core.u_bg_store.g_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_4 dut.u_core.u_bg_store.g_bank[4].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_5 dut.u_core.u_bg_store.g_bank[5].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_6 dut.u_core.u_bg_store.g_bank[6].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_7 dut.u_core.u_bg_store.g_bank[7].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_8 dut.u_core.u_event_fifo.u_mem0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define MACRO_9 dut.u_core.u_event_fifo.u_mem1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`endif

  // Clocks and core cycle count
  always #(CLK_HALF) clk = ~clk;
  always #(PIX_HALF) pix_clk = ~pix_clk;
  always #(TCK_HALF) tap_tck = ~tap_tck;

  int core_cycles = 0;

  always @(posedge clk)
    core_cycles <= core_cycles + 1;

  task automatic fail(input string message);
    $display("MBIST FAIL: %s", message);
    $fatal(1);
  endtask

  // Stuck-at cells. The macros act on the rising clk edge only, so a cell
  // rewritten on every falling edge holds its value for every read, whatever
  // March C- wrote to it.
  localparam int MAX_FAULTS = 2;
  int          fault_count = 0;
  int          fault_macro [MAX_FAULTS];
  int          fault_addr [MAX_FAULTS];
  int          fault_bit [MAX_FAULTS];
  logic        fault_value [MAX_FAULTS];

  always @(negedge clk) begin
    for (int k = 0; k < fault_count; k++) begin
      case (fault_macro[k])
        0: `MACRO_0[fault_addr[k]][fault_bit[k]] <= fault_value[k];
        1: `MACRO_1[fault_addr[k]][fault_bit[k]] <= fault_value[k];
        2: `MACRO_2[fault_addr[k]][fault_bit[k]] <= fault_value[k];
        3: `MACRO_3[fault_addr[k]][fault_bit[k]] <= fault_value[k];
        4: `MACRO_4[fault_addr[k]][fault_bit[k]] <= fault_value[k];
        5: `MACRO_5[fault_addr[k]][fault_bit[k]] <= fault_value[k];
        6: `MACRO_6[fault_addr[k]][fault_bit[k]] <= fault_value[k];
        7: `MACRO_7[fault_addr[k]][fault_bit[k]] <= fault_value[k];
        8: `MACRO_8[fault_addr[k]][fault_bit[k]] <= fault_value[k];
        9: `MACRO_9[fault_addr[k]][fault_bit[k]] <= fault_value[k];
        default: ;
      endcase
    end
  end

  task automatic add_fault(input int macro, input int addr, input int bit_index, input logic value);
    fault_macro[fault_count] = macro;
    fault_addr[fault_count] = addr;
    fault_bit[fault_count] = bit_index;
    fault_value[fault_count] = value;
    fault_count++;
  endtask

  // TAP access: TMS and TDI change after the falling TCK edge, TDO is taken at the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] instruction);
    logic       tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== IR_CAPTURE)
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  // Returns the core cycle counts at the Capture-DR and Update-DR edges
  task automatic tap_dr(input int length, input logic [STATUS_BITS-1:0] data_in,
                        output logic [STATUS_BITS-1:0] data_out, output int capture_cycle,
                        output int update_cycle);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_cycle = core_cycles;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    update_cycle = core_cycles;
  endtask

  // One run: the request level goes 0 then 1, done is polled, and the whole
  // status is read
  task automatic mbist_run(input string name, output logic [STATUS_BITS-1:0] status);
    logic [STATUS_BITS-1:0] data_out;
    int capture_cycle;
    int update_cycle;
    int start_cycle;
    int done_cycle;
    int run_cycles;

    tap_ir(IR_MBIST_START);
    tap_dr(1, 0, data_out, capture_cycle, update_cycle);
    tap_dr(1, 1, data_out, capture_cycle, start_cycle);
    $display("%s: MBIST_START updated at core cycle %0d", name, start_cycle);

    // Poll done, the first bit of MBIST_STATUS
    tap_ir(IR_MBIST_STATUS);
    done_cycle = -1;
    while (done_cycle < 0) begin
      tap_dr(1, '0, data_out, capture_cycle, update_cycle);
      if (data_out[0] === 1'b1)
        done_cycle = capture_cycle;
      else if (data_out[0] !== 1'b0)
        fail($sformatf("%s: done reads %b", name, data_out[0]));
      else if (capture_cycle - start_cycle > WAIT_LIMIT)
        fail($sformatf("%s: done not seen %0d core cycles after the start", name,
                       capture_cycle - start_cycle));
    end
    run_cycles = done_cycle - start_cycle;

    tap_dr(STATUS_BITS, '0, status, capture_cycle, update_cycle);
    $display("%s: MBIST_STATUS %h", name, status);
    for (int m = 0; m < MACROS; m++)
      if (status[1 + m] !== 1'b0 || status[11 + 11 * m +: 11] !== 11'd0)
        $display("%s: macro %0d fail %b first failing address %0d", name, m, status[1 + m],
                 status[11 + 11 * m +: 11]);
    $display("%s: MBIST cycles %0d from Update-DR to the Capture-DR that saw done (limit %0d)", name,
             run_cycles, CYCLE_LIMIT);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: done is not set in the full status read", name));
    if (run_cycles >= CYCLE_LIMIT)
      fail($sformatf("%s: run took %0d core cycles", name, run_cycles));
    if (run_cycles < MARCH_CYCLES)
      fail($sformatf("%s: run took %0d core cycles, shorter than March C- over 2,048 words", name,
                     run_cycles));
  endtask

  // The status expected with one failing macro, or none for macro < 0
  function automatic logic [STATUS_BITS-1:0] expected_status(input int macro, input int addr);
    logic [STATUS_BITS-1:0] status;
    status = '0;
    status[0] = 1'b1;
    if (macro >= 0) begin
      status[1 + macro] = 1'b1;
      status[11 + 11 * macro +: 11] = 11'(addr);
    end
    return status;
  endfunction

  task automatic status_check(input string name, input logic [STATUS_BITS-1:0] status,
                              input logic [STATUS_BITS-1:0] expected);
    if (status[MACROS:1] !== expected[MACROS:1])
      fail($sformatf("%s: fail flags %b, expected %b", name, status[MACROS:1], expected[MACROS:1]));
    for (int m = 0; m < MACROS; m++)
      if (status[11 + 11 * m +: 11] !== expected[11 + 11 * m +: 11])
        fail($sformatf("%s: first failing address of macro %0d reads %0d, expected %0d", name, m,
                       status[11 + 11 * m +: 11], expected[11 + 11 * m +: 11]));
    if (status !== expected)
      fail($sformatf("%s: status %h, expected %h", name, status, expected));
  endtask

  // MBIST_STATUS scan with rst_n falling near its capture. RESET_BEFORE_CAPTURE drops rst_n 20 ns before
  // the capture edge, RESET_AT_CAPTURE in the same time step as that edge, and RESET_FOURTH_EDGE 20 ns
  // before one extra Run-Test/Idle edge, which puts the capture on the fourth rising edge after the fall.
  typedef enum int {RESET_BEFORE_CAPTURE, RESET_AT_CAPTURE, RESET_FOURTH_EDGE} reset_timing_t;

  task automatic status_scan_reset(input reset_timing_t timing, output logic [STATUS_BITS-1:0] data_out);
    logic tdo;
    data_out = '0;
    if (timing == RESET_FOURTH_EDGE) begin
      @(negedge tap_tck);
      tap_tms = 1'b0;
      tap_tdi = 1'b0;
      #(TCK_HALF - 20.0);
      rst_n = 1'b0;
      @(posedge tap_tck);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    // Capture edge
    @(negedge tap_tck);
    tap_tms = 1'b0;
    tap_tdi = 1'b0;
    if (timing == RESET_BEFORE_CAPTURE) begin
      #(TCK_HALF - 20.0);
      rst_n = 1'b0;
    end
    @(posedge tap_tck);
    if (timing == RESET_AT_CAPTURE)
      rst_n = 1'b0;

    for (int i = 0; i < STATUS_BITS; i++) begin
      tap_step(i == STATUS_BITS - 1, 1'b0, tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic release_core_reset;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
  endtask

  // A capture close to the fall of rst_n reads the whole result or all zeros, never done with cleared
  // flags. Returns which of the two it read.
  task automatic reset_capture_check(input string name, input logic [STATUS_BITS-1:0] status,
                                     input logic [STATUS_BITS-1:0] expected, output string outcome);
    if (status === expected)
      outcome = "result";
    else if (status === '0)
      outcome = "zeros";
    else
      fail($sformatf("%s: MBIST_STATUS %h is neither the result %h nor all zeros", name, status, expected));
  endtask

  // One stuck cell per macro. The addresses take every address bit both
  // ways and include the first and last word of each size, and the FIFO
  // macros, which March C- walks only below 512, get addresses below 512.
  localparam int FAULT_ADDR [MACROS] = '{'h555, 'h2AA, 'h7FF, 'h000, 'h400, 'h3FF, 'h123, 'h6DC,
                                         'h1FF, 'h0A5};
  localparam int FAULT_BIT [MACROS] = '{0, 63, 17, 40, 5, 33, 62, 24, 47, 9};

  // Failing word of the runs that rst_n meets
  localparam int RESET_MACRO = 3;
  localparam int RESET_ADDR = 1971;

  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] data_out;
  string                  selection;
  int                     capture_cycle;
  int                     update_cycle;
  int                     faulted_runs;
  int                     macro;
  logic                   tdo;
  string                  reset_before;
  string                  reset_at;

  initial begin
    // +faults=none, +faults=all (the default) or the macro digits, as +faults=08
    if (!$value$plusargs("faults=%s", selection))
      selection = "all";
    if (selection == "all")
      selection = "0123456789";
    else if (selection == "none")
      selection = "";
    for (int i = 0; i < selection.len(); i++)
      if (selection[i] < "0" || selection[i] > "9")
        fail($sformatf("+faults=%s: give none, all or macro digits 0 to 9", selection));

    $display("reset");
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Test-Logic-Reset, then Run-Test/Idle
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    // IDCODE
    tap_ir(IR_IDCODE);
    tap_dr(32, '0, data_out, capture_cycle, update_cycle);
    if (data_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE read %h, expected %h", data_out[31:0], IDCODE));
    $display("IDCODE %h", data_out[31:0]);

    // Status before the run is all zeros
    tap_ir(IR_MBIST_STATUS);
    tap_dr(STATUS_BITS, '0, status, capture_cycle, update_cycle);
    if (status !== '0)
      fail($sformatf("MBIST_STATUS before the run reads %h", status));

    // Clean run
    mbist_run("clean", status);
    status_check("clean", status, expected_status(-1, 0));

    // One faulty macro at a time; stuck-at-1 fails first in up(r0,w1),
    // stuck-at-0 in up(r1,w0), both at the faulty word
    faulted_runs = 0;
    for (int i = 0; i < selection.len(); i++) begin
      macro = selection.substr(i, i).atoi();
      fault_count = 0;
      add_fault(macro, FAULT_ADDR[macro], FAULT_BIT[macro], macro % 2 == 0);
      mbist_run($sformatf("macro %0d bit %0d stuck at %0d at address %0d", macro, FAULT_BIT[macro],
                          macro % 2 == 0, FAULT_ADDR[macro]), status);
      status_check($sformatf("macro %0d faulty", macro), status,
                   expected_status(macro, FAULT_ADDR[macro]));
      faulted_runs++;
    end

    // Two faults in one macro: a stuck-at-0 low and a stuck-at-1 higher up.
    // The higher one fails first, in up(r0,w1), and is the address reported.
    if (selection.len() > 0) begin
      macro = selection.substr(0, 0).atoi();
      fault_count = 0;
      add_fault(macro, 'h011, 3, 1'b0);
      add_fault(macro, 'h1F0, 60, 1'b1);
      mbist_run($sformatf("macro %0d with faults at 17 and 496", macro), status);
      status_check($sformatf("macro %0d with two faults", macro), status, expected_status(macro, 'h1F0));
      faulted_runs++;

      // rst_n at an MBIST_STATUS capture, each time after a run with macro 3 failing at 1,971. The
      // scan after each one captures long after the fall and must read all zeros, and the next run
      // must start normally once the core is out of reset.
      for (int timing = RESET_BEFORE_CAPTURE; timing <= RESET_FOURTH_EDGE; timing++) begin
        fault_count = 0;
        add_fault(RESET_MACRO, RESET_ADDR, 21, 1'b1);
        mbist_run($sformatf("macro %0d stuck at 1 at address %0d before rst_n", RESET_MACRO, RESET_ADDR),
                  status);
        status_check("result before rst_n", status, expected_status(RESET_MACRO, RESET_ADDR));

        status_scan_reset(reset_timing_t'(timing), data_out);
        case (timing)
          RESET_BEFORE_CAPTURE:
            reset_capture_check("rst_n 20 ns before the capture edge", data_out, status, reset_before);
          RESET_AT_CAPTURE:
            reset_capture_check("rst_n at the capture edge", data_out, status, reset_at);
          default:
            if (data_out !== '0)
              fail($sformatf("capture on the fourth TCK edge after rst_n fell reads %h", data_out));
        endcase
        tap_dr(STATUS_BITS, '0, data_out, capture_cycle, update_cycle);
        if (data_out !== '0)
          fail($sformatf("capture more than four TCK edges after rst_n fell reads %h", data_out));
        release_core_reset();
        tap_dr(STATUS_BITS, '0, data_out, capture_cycle, update_cycle);
        if (data_out !== '0)
          fail($sformatf("MBIST_STATUS after rst_n rose reads %h", data_out));
      end
      $display("MBIST reset captures: 3 runs, 20 ns before the capture edge read %s, at the edge read %s, fourth edge read zeros",
               reset_before, reset_at);

      // A clean run after the faulty ones clears every flag and address
      fault_count = 0;
      mbist_run("clean again", status);
      status_check("clean again", status, expected_status(-1, 0));
    end

    if (faulted_runs > 0)
      $display("MBIST runs: 1 clean, %0d with faults, 1 clean after them", faulted_runs);
    else
      $display("MBIST runs: 1 clean, 0 with faults");
    $display("MBIST PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #6ms;
    fail("watchdog at 6 ms");
  end

endmodule
