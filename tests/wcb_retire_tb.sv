// Retire rate testbench
`timescale 1ns/1ps

module wcb_retire_tb
  import wcb_pkg::*;
  import wcb_tb_pkg::*;
#(
  parameter int NUM_VERIFY = 16
);

  localparam real CORE_PERIOD_NS = 0.8889;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real RESET_NS = 30.0;
  localparam int SETTLE_CYCLES = 2000;
  localparam int FIRST_ACK = 640;
  localparam int LAST_ACK = 960;
  localparam int REPORT_CYCLES = 2000;
  localparam int CYCLE_LIMIT = 40000;
  localparam real ENTRY_CYCLES_GOAL = 64.0;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  // host writes and acknowledgments
  logic                  host_valid = 1'b0;
  logic                  host_ready;
  logic [ADDR_BITS-1:0]  host_addr = '0;
  logic [LINE_BYTES-1:0] host_be = '1;
  logic [LINE_BITS-1:0]  host_data = '0;
  logic                  ack_valid;
  logic [ADDR_BITS-1:0]  ack_addr;
  logic [COUNT_BITS-1:0] ack_writes;
  logic                  ack_error;

  // media
  logic                  media_wr_valid;
  logic                  media_wr_ready;
  logic                  media_wr_seal;
  logic [ADDR_BITS-1:0]  media_wr_addr;
  logic [LINE_BYTES-1:0] media_wr_be;
  logic [LINE_BITS-1:0]  media_wr_data;
  logic                  media_rd_valid;
  logic                  media_rd_ready;
  logic [SEQ_BITS-1:0]   media_rd_seq;
  logic [ADDR_BITS-1:0]  media_rd_addr;
  logic [LINE_BITS-1:0]  media_rd_data;
  logic                  readback_corrupt;

  // AHB-Lite, left idle
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic [31:0]           ahb_hrdata;

  // test
  logic [SCAN_CHAINS-1:0] scan_out;

  wcb_top #(
    .NUM_VERIFY(NUM_VERIFY)
  ) dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .host_valid    (host_valid),
    .host_ready    (host_ready),
    .host_addr     (host_addr),
    .host_be       (host_be),
    .host_data     (host_data),
    .ack_valid     (ack_valid),
    .ack_addr      (ack_addr),
    .ack_writes    (ack_writes),
    .ack_error     (ack_error),
    .media_wr_valid(media_wr_valid),
    .media_wr_ready(media_wr_ready),
    .media_wr_seal (media_wr_seal),
    .media_wr_addr (media_wr_addr),
    .media_wr_be   (media_wr_be),
    .media_wr_data (media_wr_data),
    .media_rd_valid(media_rd_valid),
    .media_rd_ready(media_rd_ready),
    .media_rd_seq  (media_rd_seq),
    .media_rd_addr (media_rd_addr),
    .media_rd_data (media_rd_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (HTRANS_IDLE),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (HSIZE_WORD),
    .ahb_hwdata    (32'h0000_0000),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // The media model keeps media_wr_ready high and answers each seal beat 49 cycles later with the
  // line it holds, so every line acknowledges without error.
  wcb_tb_media u_media (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .media_wr_valid  (media_wr_valid),
    .media_wr_ready  (media_wr_ready),
    .media_wr_seal   (media_wr_seal),
    .media_wr_addr   (media_wr_addr),
    .media_wr_be     (media_wr_be),
    .media_wr_data   (media_wr_data),
    .media_rd_valid  (media_rd_valid),
    .media_rd_ready  (media_rd_ready),
    .media_rd_seq    (media_rd_seq),
    .media_rd_addr   (media_rd_addr),
    .media_rd_data   (media_rd_data),
    .readback_corrupt(readback_corrupt)
  );

  // run state
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  bit          running = 1'b0;
  bit          host_taken = 1'b0;
  longint      cycle = 0;
  int          writes = 0;
  int          acks = 0;
  int          counted_acks = 0;
  int          errors = 0;
  longint      first_ack_cycle = 0;
  longint      last_ack_cycle = 0;
  int          outstanding [logic [ADDR_BITS-1:0]];

  // clocks
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("retire: FAIL [cycle %0d] %s", cycle, message);
  endfunction

  // draw a full line to a random address, which the bank hash spreads evenly
  function automatic void draw_write();
    host_addr = ADDR_BITS'({random_word(), random_word()});
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      host_data[32*word +: 32] = random_word();
    end
  endfunction

  // offer a new write in every cycle after the last one was taken
  always @(negedge clk_core) begin
    if (running) begin
      if (!host_valid || host_taken) begin
        draw_write();
      end
      host_valid = 1'b1;
      host_taken = 1'b0;
    end
  end

  // count transfers and acknowledgments
  always @(posedge clk_core) begin
    if (running) begin
      cycle++;
      if (host_valid && host_ready) begin
        host_taken = 1'b1;
        writes++;
        if (outstanding.exists(host_addr)) begin
          outstanding[host_addr]++;
        end else begin
          outstanding[host_addr] = 1;
        end
      end
      if (ack_valid) begin
        acks++;
        if (ack_error || ack_writes != 1) begin
          fail($sformatf("acknowledgment of 0x%09h with ack_error %0d and ack_writes %0d",
                         ack_addr, ack_error, ack_writes));
        end
        if (!outstanding.exists(ack_addr)) begin
          fail($sformatf("acknowledgment of 0x%09h, which has no unacknowledged write", ack_addr));
        end else if (outstanding[ack_addr] == 1) begin
          outstanding.delete(ack_addr);
        end else begin
          outstanding[ack_addr]--;
        end
        if (cycle > SETTLE_CYCLES) begin
          counted_acks++;
          if (counted_acks == FIRST_ACK) begin
            first_ack_cycle = cycle;
          end
          if (counted_acks == LAST_ACK) begin
            last_ack_cycle = cycle;
          end
        end
      end
      if (cycle % REPORT_CYCLES == 0) begin
        $display("retire: cycle %0d, %0d writes taken, %0d acknowledged", cycle, writes, acks);
      end
    end
  end

  initial begin
    real period;
    real entry_cycles;
    int  seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = {32'(seed), 32'h7F4A_7C15} | 64'h1;
    end
    u_media.set_ready(READY_ALWAYS, 100);
    $display("retire: wcb_top with NUM_VERIFY %0d, a full-line write offered every cycle, readbacks %0d cycles after the seal beat",
             NUM_VERIFY, READBACK_DELAY);

    // release both resets and wait for the tag clear
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    for (int wait_cycles = 0; !host_ready; wait_cycles++) begin
      @(posedge clk_core);
      if (wait_cycles > 2000) begin
        $display("retire: FAIL host_ready still low 2000 cycles after the reset");
        $display("RETIRE FAIL");
        $finish;
      end
    end

    // stream until the last counted acknowledgment
    @(negedge clk_core);
    running = 1'b1;
    while (counted_acks < LAST_ACK && cycle < CYCLE_LIMIT && errors < 10) begin
      @(posedge clk_core);
    end
    if (counted_acks < LAST_ACK) begin
      fail($sformatf("only %0d acknowledgments after cycle %0d within %0d cycles", counted_acks,
                     SETTLE_CYCLES, CYCLE_LIMIT));
    end else begin
      period = real'(last_ack_cycle - first_ack_cycle) / real'(LAST_ACK - FIRST_ACK);
      entry_cycles = period * real'(NUM_VERIFY);
      $display("retire: acknowledgments %0d to %0d after cycle %0d came at cycles %0d and %0d",
               FIRST_ACK, LAST_ACK, SETTLE_CYCLES, first_ack_cycle, last_ack_cycle);
      $display("retire: NUM_VERIFY %0d period %0.2f cycles per line, %0.1f entry cycles, goal at most %0.1f",
               NUM_VERIFY, period, entry_cycles, ENTRY_CYCLES_GOAL);
      if (entry_cycles > ENTRY_CYCLES_GOAL) begin
        fail($sformatf("%0d entries retire a line every %0.2f cycles, over 64 / %0d = %0.2f",
                       NUM_VERIFY, period, NUM_VERIFY, ENTRY_CYCLES_GOAL / real'(NUM_VERIFY)));
      end
    end
    if (errors == 0) begin
      $display("RETIRE PASS");
    end else begin
      $display("RETIRE FAIL");
    end
    $finish;
  end

endmodule
