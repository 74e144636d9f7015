// Event FIFO of 1,024 words in two 512 x 64 macros.
// We put entry i in macro i mod 2 at word i / 2, so back-to-back pushes alternate between the macros.
// A write always goes ahead, and a read that would meet it on the same macro waits one cycle.
// Read data pass through the macro's capture register into a one-event output register, which hides the
// four-cycle read latency from the transmitter, and a full FIFO drops new events and counts them.
module event_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        pop_valid,
  output logic [63:0] pop_data,
  output logic [15:0] dropped,
  input  logic        clear_dropped,
  input  logic        bist_active,
  input  logic        bist_en,
  input  nardoo_pkg::bist_command_t bist_command,
  output logic [1:0]  bist_mismatch
);

  logic [10:0] write_ptr;
  logic [10:0] read_ptr;
  logic [10:0] head_ptr;
  logic        full;
  logic        empty;
  logic        functional;
  logic        write_go;
  logic        drop;
  logic        read_go;
  logic        in_flight;
  logic        take;

  logic [1:0]  men_q;
  logic [1:0]  wen_q;
  logic [1:0]  ren_q;
  logic [8:0]  addr_q [2];
  logic [63:0] din_q;
  logic [1:0]  macro_men;
  logic [63:0] rdata [2];

  logic [2:0]  read_stage;
  logic [2:0]  read_macro;

  // Occupancy counts up to the output register, so the FIFO holds exactly 1,024 events
  assign full = (write_ptr[10] != head_ptr[10]) && (write_ptr[9:0] == head_ptr[9:0]);
  assign empty = (read_ptr == write_ptr);
  assign functional = ~bist_active & ~bist_en & ~flush;
  assign write_go = push & ~full & functional;
  assign drop = push & full & functional;
  assign in_flight = |read_stage;
  assign take = pop & pop_valid;

  // Read issue, yielding to a write on the same macro
  assign read_go = functional & ~empty & ~in_flight & (~pop_valid | take) & ~(write_go & (write_ptr[0] == read_ptr[0]));

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 11'd0;
      read_ptr <= 11'd0;
      head_ptr <= 11'd0;
    end else if (flush) begin
      write_ptr <= 11'd0;
      read_ptr <= 11'd0;
      head_ptr <= 11'd0;
    end else begin
      if (write_go) begin
        write_ptr <= write_ptr + 11'd1;
      end
      if (read_go) begin
        read_ptr <= read_ptr + 11'd1;
      end
      if (take) begin
        head_ptr <= head_ptr + 11'd1;
      end
    end
  end

  // Macro controls, registered next to the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 2'b00;
      wen_q <= 2'b00;
      ren_q <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        wen_q[m] <= write_go & (write_ptr[0] == m[0]);
        ren_q[m] <= read_go & (read_ptr[0] == m[0]);
        men_q[m] <= (write_go & (write_ptr[0] == m[0])) | (read_go & (read_ptr[0] == m[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_go & (write_ptr[0] == m[0])) begin
        addr_q[m] <= write_ptr[9:1];
      end else if (read_go & (read_ptr[0] == m[0])) begin
        addr_q[m] <= read_ptr[9:1];
      end
    end
    if (write_go) begin
      din_q <= push_data;
    end
  end

  // A_MEN drops in the same cycle as bist_active, so no functional access can meet a BIST enable change
  assign macro_men = men_q & {2{~bist_active}};

  sram_512x64 u_mem0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bist_active   (bist_active),
    .men           (macro_men[0]),
    .wen           (wen_q[0]),
    .ren           (ren_q[0]),
    .addr          (addr_q[0]),
    .din           (din_q),
    .bm            ({64{1'b1}}),
    .bist_command  (bist_command),
    .rdata_q       (rdata[0]),
    .bist_mismatch (bist_mismatch[0])
  );

  sram_512x64 u_mem1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bist_active   (bist_active),
    .men           (macro_men[1]),
    .wen           (wen_q[1]),
    .ren           (ren_q[1]),
    .addr          (addr_q[1]),
    .din           (din_q),
    .bm            ({64{1'b1}}),
    .bist_command  (bist_command),
    .rdata_q       (rdata[1]),
    .bist_mismatch (bist_mismatch[1])
  );

  // Read pipeline: issue, macro read, capture, output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'b000;
      read_macro <= 3'b000;
      pop_valid <= 1'b0;
    end else if (flush) begin
      read_stage <= 3'b000;
      pop_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], read_go};
      read_macro <= {read_macro[1:0], read_ptr[0]};
      if (read_stage[2]) begin
        pop_valid <= 1'b1;
      end else if (take) begin
        pop_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      pop_data <= read_macro[2] ? rdata[1] : rdata[0];
    end
  end

  // Saturating drop count. A drop in the clearing cycle is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (clear_dropped) begin
      dropped <= {15'd0, drop};
    end else if (drop && dropped != 16'hFFFF) begin
      dropped <= dropped + 16'd1;
    end
  end

endmodule
