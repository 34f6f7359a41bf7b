// Drain queue
module wcb_drain_queue
  import wcb_pkg::*;
#(
  parameter int ENTRY_BITS = SEQ_STORED_BITS + HASH_BITS + BANK_BITS + SET_BITS + WAY_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // entries in seal order
  input  logic                  push_valid,
  input  logic [ENTRY_BITS-1:0] push_entry,
  output logic                  push_taken,

  // read-ahead head
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  input  logic                  pop,

  output logic                  empty,

  // memory BIST
  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic [ENTRY_BITS-1:0] bist_wd,
  output logic [ENTRY_BITS-1:0] rd_q
);

  localparam int DEPTH = NUM_BANKS * DQ_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    read_issue;
  logic                    read_stage1;
  logic                    read_stage2;
  logic [2:0]              slots_used;
  logic                    spare_valid;
  logic [ENTRY_BITS-1:0]   spare_entry;
  logic                    third_valid;
  logic [ENTRY_BITS-1:0]   third_entry;

  // Read ahead while fewer than three entries are held or in flight, so that the head can be popped
  // every other cycle.
  assign slots_used = 3'(head_valid) + 3'(spare_valid) + 3'(third_valid) + 3'(read_stage1) + 3'(read_stage2);
  assign read_issue = stored != '0 && slots_used < 3'd3;
  assign push_taken = push_valid && !read_issue;

  // shared single port
  wcb_sram #(
    .WORDS(DEPTH),
    .BITS (ENTRY_BITS)
  ) u_drain_queue_ram (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (read_issue || push_taken),
    .we       (push_taken),
    .addr     (read_issue ? read_pointer : write_pointer),
    .wd       (push_entry),
    .bist_sel (bist_sel),
    .bist_ce  (bist_ce),
    .bist_we  (bist_we),
    .bist_addr(bist_addr),
    .bist_wd  (bist_wd),
    .rd_q     (rd_q)
  );

  // pointers, fill level and read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
      if (push_taken) begin
        write_pointer <= write_pointer + 1'b1;
        stored <= stored + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
        stored <= stored - 1'b1;
      end
    end
  end

  // head, spare and third
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      third_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= spare_valid || read_stage2;
      spare_valid <= third_valid || (spare_valid && read_stage2);
      third_valid <= third_valid && read_stage2;
    end else if (read_stage2) begin
      head_valid <= 1'b1;
      spare_valid <= head_valid;
      third_valid <= spare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_entry <= spare_valid ? spare_entry : rd_q;
      spare_entry <= third_valid ? third_entry : rd_q;
      third_entry <= rd_q;
    end else if (read_stage2) begin
      if (!head_valid) begin
        head_entry <= rd_q;
      end
      if (head_valid && !spare_valid) begin
        spare_entry <= rd_q;
      end
      if (spare_valid) begin
        third_entry <= rd_q;
      end
    end
  end

  assign empty = stored == '0 && !head_valid && !spare_valid && !third_valid && !read_stage1 && !read_stage2;

  // Arm the checks at the first reset. This flag has an initial value because gate-level runs
  // start every other flop, the reset register included, at any value. Synthesis removes it
  // together with the assertions.
  logic reset_seen = 1'b0;

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(push_taken && stored == (POINTER_BITS+1)'(DEPTH)));
      assert (!(pop && !head_valid));
      assert (!(read_stage2 && third_valid && !pop));
    end
  end

endmodule
