// Whewellite-WCB write-combining buffer
module wcb_top
  import wcb_pkg::*;
#(
  parameter int NUM_VERIFY = 8
) (
  input  logic                      clk_core,
  input  logic                      clk_fab,
  input  logic                      rst_core_n,
  input  logic                      rst_fab_n,

  // host writes
  input  logic                      host_valid,
  output logic                      host_ready,
  input  logic [ADDR_BITS-1:0]      host_addr,
  input  logic [LINE_BYTES-1:0]     host_be,
  input  logic [LINE_BITS-1:0]      host_data,

  // acknowledgments
  output logic                      ack_valid,
  output logic [ADDR_BITS-1:0]      ack_addr,
  output logic [COUNT_BITS-1:0]     ack_writes,
  output logic                      ack_error,

  // media write
  output logic                      media_wr_valid,
  input  logic                      media_wr_ready,
  output logic                      media_wr_seal,
  output logic [ADDR_BITS-1:0]      media_wr_addr,
  output logic [LINE_BYTES-1:0]     media_wr_be,
  output logic [LINE_BITS-1:0]      media_wr_data,

  // media readback
  input  logic                      media_rd_valid,
  output logic                      media_rd_ready,
  input  logic [SEQ_BITS-1:0]       media_rd_seq,
  input  logic [ADDR_BITS-1:0]      media_rd_addr,
  input  logic [LINE_BITS-1:0]      media_rd_data,

  // AHB-Lite control and status
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,

  // test
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int INDEX_BITS = $clog2(NUM_VERIFY);
  localparam int ENTRY_BITS = SEQ_STORED_BITS + HASH_BITS + BANK_BITS + SET_BITS + WAY_BITS;
  localparam int RETRY_BITS = 3;

  // resets
  logic                                  core_rst_n;
  logic                                  fab_rst_n;
  logic                                  rst_n;
  logic [NUM_BANKS-1:0]                  bank_rst_n;

  // bank ports
  logic [NUM_BANKS-1:0]                  ing_valid;
  logic [TAG_BITS-1:0]                   ing_tag;
  logic [SET_BITS-1:0]                   ing_set;
  logic [LINE_BYTES-1:0]                 ing_be;
  logic [LINE_BITS-1:0]                  ing_data;
  logic [NUM_BANKS-1:0]                  ing_credit;
  logic [NUM_BANKS-1:0]                  ing_ready;
  logic [NUM_BANKS-1:0]                  drq_valid;
  logic [NUM_BANKS-1:0]                  drq_release;
  logic [NUM_BANKS-1:0][SET_BITS-1:0]    drq_set;
  logic [NUM_BANKS-1:0][WAY_BITS-1:0]    drq_way;
  logic [NUM_BANKS-1:0]                  drq_credit;
  logic [NUM_BANKS-1:0]                  drn_valid;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0]   drn_data;
  logic [NUM_BANKS-1:0][LINE_BYTES-1:0]  drn_be;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]    drn_tag;
  logic [NUM_BANKS-1:0][CRC_BITS-1:0]    drn_crc;
  logic [NUM_BANKS-1:0][COUNT_BITS-1:0]  drn_count;
  logic [NUM_BANKS-1:0]                  drn_grant;
  logic [NUM_BANKS-1:0]                  seal_valid;
  logic [NUM_BANKS-1:0][SET_BITS-1:0]    seal_set;
  logic [NUM_BANKS-1:0][WAY_BITS-1:0]    seal_way;
  logic [NUM_BANKS-1:0][HASH_BITS-1:0]   seal_hash;
  logic [NUM_BANKS-1:0]                  seal_credit;
  logic [NUM_BANKS-1:0]                  seal_popped;
  logic                                  flush_req;
  logic [15:0]                           flush_interval;
  logic [NUM_BANKS-1:0]                  flush_busy;
  logic [NUM_BANKS-1:0]                  flush_empty;
  logic                                  bist_start;
  logic [3:0]                            bist_backgrounds_q;
  logic [NUM_BANKS-1:0]                  bist_done;
  logic [NUM_BANKS-1:0][BANK_MACROS-1:0] bist_fail;

  // captured bank status
  logic [NUM_BANKS-1:0]                  ing_ready_q;
  logic [NUM_BANKS-1:0]                  flush_busy_q;
  logic [NUM_BANKS-1:0]                  flush_empty_q;
  logic [NUM_BANKS-1:0]                  bist_done_q;
  logic [NUM_BANKS-1:0][BANK_MACROS-1:0] bist_fail_q;

  // control and status
  logic                                  flush_pulse;
  logic [15:0]                           sweep_interval;
  logic [RETRY_BITS-1:0]                 retry_limit;
  logic [3:0]                            bist_backgrounds;
  logic                                  bist_start_pulse;
  logic                                  bist_busy;
  logic                                  banks_ready;
  logic                                  flush_busy_any;
  logic                                  accept_enable;
  logic                                  buffer_idle;
  logic                                  buffer_idle_q;
  logic [2:0]                            idle_cycles;
  logic                                  buffer_empty;
  logic                                  sequence_gap;
  logic                                  count_write;
  logic                                  count_ack;
  logic                                  count_ack_error;
  logic                                  count_replay;
  logic                                  count_dropped;

  // top units
  logic                                  host_idle;
  logic                                  seal_idle;
  logic                                  push_valid;
  logic [ENTRY_BITS-1:0]                 push_entry;
  logic                                  push_taken;
  logic                                  head_valid;
  logic [ENTRY_BITS-1:0]                 head_entry;
  logic                                  pop;
  logic                                  queue_empty;
  logic                                  free_valid;
  logic [INDEX_BITS-1:0]                 free_index;
  logic                                  query_busy;
  logic [BANK_BITS-1:0]                  query_bank;
  logic [SET_BITS-1:0]                   query_set;
  logic [HASH_BITS-1:0]                  query_hash;
  logic                                  alloc_valid;
  logic [SEQ_BITS-1:0]                   alloc_seq;
  logic                                  request_valid;
  logic [BANK_BITS-1:0]                  request_bank;
  logic [SET_BITS-1:0]                   request_set;
  logic [WAY_BITS-1:0]                   request_way;
  logic [INDEX_BITS-1:0]                 request_entry;
  logic [NUM_BANKS-1:0]                  read_push;
  logic [NUM_BANKS-1:0]                  outcome_push;
  logic [NUM_BANKS-1:0]                  direct_ready;
  logic [NUM_BANKS-1:0]                  request_idle;
  logic                                  order_push;
  logic [BANK_BITS-1:0]                  order_bank;
  logic [INDEX_BITS-1:0]                 order_entry;
  logic                                  global_valid;
  logic [BANK_BITS-1:0]                  global_bank;
  logic [INDEX_BITS-1:0]                 global_entry;
  logic                                  global_pop;
  logic                                  south_valid;
  logic                                  south_bank;
  logic                                  south_pop;
  logic                                  order_idle;
  logic                                  line_free;
  logic                                  line_offered;
  logic                                  line_capture;
  logic [LINE_BITS-1:0]                  line_data;
  logic [LINE_BYTES-1:0]                 line_be;
  logic [TAG_BITS-1:0]                   line_tag;
  logic [CRC_BITS-1:0]                   line_crc;
  logic [COUNT_BITS-1:0]                 line_count;
  logic [BANK_BITS-1:0]                  line_bank;
  logic [INDEX_BITS-1:0]                 line_entry;
  logic                                  merge_idle;
  logic                                  written_valid;
  logic [INDEX_BITS-1:0]                 written_index;
  logic [TAG_BITS-1:0]                   written_tag;
  logic [LINE_BYTES-1:0]                 written_mask;
  logic [CRC_BITS-1:0]                   written_crc;
  logic [COUNT_BITS-1:0]                 written_count;
  logic [INDEX_BITS-1:0]                 media_index;
  logic [SET_BITS-1:0]                   media_set;
  logic [SEQ_BITS-1:0]                   media_seq;
  logic                                  media_idle;
  logic [SEQ_BITS-1:0]                   lookup_seq;
  logic [NUM_VERIFY-1:0]                 lookup_hit;
  logic [LINE_BYTES-1:0]                 lookup_mask;
  logic [NUM_VERIFY-1:0]                 check_select;
  logic [BANK_BITS-1:0]                  check_bank;
  logic [SET_BITS-1:0]                   check_set;
  logic [WAY_BITS-1:0]                   check_way;
  logic [TAG_BITS-1:0]                   check_tag;
  logic [CRC_BITS-1:0]                   check_crc;
  logic [COUNT_BITS-1:0]                 check_count;
  logic [RETRY_BITS-1:0]                 check_retries;
  logic                                  release_valid;
  logic                                  replay_valid;
  logic [NUM_VERIFY-1:0]                 outcome_select;
  logic [INDEX_BITS-1:0]                 outcome_index;
  logic [BANK_BITS-1:0]                  outcome_bank;
  logic [SET_BITS-1:0]                   outcome_set;
  logic [WAY_BITS-1:0]                   outcome_way;
  logic                                  table_empty;
  logic                                  readback_idle;

  // top BIST
  logic                                  bist_sel;
  logic                                  op_valid;
  logic                                  op_write;
  logic [7:0]                            op_addr;
  logic                                  op_invert;
  logic [1:0]                            op_background;
  logic [31:0]                           op_lfsr;
  logic                                  queue_bist_ce;
  logic                                  queue_bist_we;
  logic [7:0]                            queue_bist_addr;
  logic [ENTRY_BITS-1:0]                 queue_bist_wd;
  logic [ENTRY_BITS-1:0]                 queue_rd_q;
  logic                                  top_bist_done;
  logic                                  top_bist_fail;

  // synchronize both resets
  wcb_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_n)
  );

  wcb_reset_sync u_fab_reset_sync (
    .clk      (clk_fab),
    .rst_in_n (rst_fab_n),
    .rst_out_n(fab_rst_n)
  );

  // Register the core reset for the top and again for each bank, each register kept apart so that
  // it can be placed beside its loads. Synthesis merged the equal registers, and the one left drove
  // all four banks' reset pins through more than 600 ps of wire.
  (* keep *) always_ff @(posedge clk_core) begin
    rst_n <= core_rst_n;
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_reset
    (* keep *) always_ff @(posedge clk_core) begin
      bank_rst_n[bank] <= core_rst_n;
    end
  end

  // north-west bank
  wcb_bank u_bank0 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[0]),
    .ing_valid       (ing_valid[0]),
    .ing_tag         (ing_tag),
    .ing_set         (ing_set),
    .ing_be          (ing_be),
    .ing_data        (ing_data),
    .ing_credit      (ing_credit[0]),
    .ing_ready       (ing_ready[0]),
    .drq_valid       (drq_valid[0]),
    .drq_release     (drq_release[0]),
    .drq_set         (drq_set[0]),
    .drq_way         (drq_way[0]),
    .drq_credit      (drq_credit[0]),
    .drn_valid       (drn_valid[0]),
    .drn_data        (drn_data[0]),
    .drn_be          (drn_be[0]),
    .drn_tag         (drn_tag[0]),
    .drn_crc         (drn_crc[0]),
    .drn_count       (drn_count[0]),
    .drn_grant       (drn_grant[0]),
    .seal_valid      (seal_valid[0]),
    .seal_set        (seal_set[0]),
    .seal_way        (seal_way[0]),
    .seal_hash       (seal_hash[0]),
    .seal_credit     (seal_credit[0]),
    .seal_popped     (seal_popped[0]),
    .flush_req       (flush_req),
    .flush_interval  (flush_interval),
    .flush_busy      (flush_busy[0]),
    .flush_empty     (flush_empty[0]),
    .bist_start      (bist_start),
    .bist_backgrounds(bist_backgrounds_q),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[0*BANK_CHAINS +: BANK_CHAINS])
  );

  // north-east bank
  wcb_bank u_bank1 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[1]),
    .ing_valid       (ing_valid[1]),
    .ing_tag         (ing_tag),
    .ing_set         (ing_set),
    .ing_be          (ing_be),
    .ing_data        (ing_data),
    .ing_credit      (ing_credit[1]),
    .ing_ready       (ing_ready[1]),
    .drq_valid       (drq_valid[1]),
    .drq_release     (drq_release[1]),
    .drq_set         (drq_set[1]),
    .drq_way         (drq_way[1]),
    .drq_credit      (drq_credit[1]),
    .drn_valid       (drn_valid[1]),
    .drn_data        (drn_data[1]),
    .drn_be          (drn_be[1]),
    .drn_tag         (drn_tag[1]),
    .drn_crc         (drn_crc[1]),
    .drn_count       (drn_count[1]),
    .drn_grant       (drn_grant[1]),
    .seal_valid      (seal_valid[1]),
    .seal_set        (seal_set[1]),
    .seal_way        (seal_way[1]),
    .seal_hash       (seal_hash[1]),
    .seal_credit     (seal_credit[1]),
    .seal_popped     (seal_popped[1]),
    .flush_req       (flush_req),
    .flush_interval  (flush_interval),
    .flush_busy      (flush_busy[1]),
    .flush_empty     (flush_empty[1]),
    .bist_start      (bist_start),
    .bist_backgrounds(bist_backgrounds_q),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[1*BANK_CHAINS +: BANK_CHAINS])
  );

  // south-west bank
  wcb_bank u_bank2 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[2]),
    .ing_valid       (ing_valid[2]),
    .ing_tag         (ing_tag),
    .ing_set         (ing_set),
    .ing_be          (ing_be),
    .ing_data        (ing_data),
    .ing_credit      (ing_credit[2]),
    .ing_ready       (ing_ready[2]),
    .drq_valid       (drq_valid[2]),
    .drq_release     (drq_release[2]),
    .drq_set         (drq_set[2]),
    .drq_way         (drq_way[2]),
    .drq_credit      (drq_credit[2]),
    .drn_valid       (drn_valid[2]),
    .drn_data        (drn_data[2]),
    .drn_be          (drn_be[2]),
    .drn_tag         (drn_tag[2]),
    .drn_crc         (drn_crc[2]),
    .drn_count       (drn_count[2]),
    .drn_grant       (drn_grant[2]),
    .seal_valid      (seal_valid[2]),
    .seal_set        (seal_set[2]),
    .seal_way        (seal_way[2]),
    .seal_hash       (seal_hash[2]),
    .seal_credit     (seal_credit[2]),
    .seal_popped     (seal_popped[2]),
    .flush_req       (flush_req),
    .flush_interval  (flush_interval),
    .flush_busy      (flush_busy[2]),
    .flush_empty     (flush_empty[2]),
    .bist_start      (bist_start),
    .bist_backgrounds(bist_backgrounds_q),
    .bist_done       (bist_done[2]),
    .bist_fail       (bist_fail[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[2*BANK_CHAINS +: BANK_CHAINS])
  );

  // south-east bank
  wcb_bank u_bank3 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[3]),
    .ing_valid       (ing_valid[3]),
    .ing_tag         (ing_tag),
    .ing_set         (ing_set),
    .ing_be          (ing_be),
    .ing_data        (ing_data),
    .ing_credit      (ing_credit[3]),
    .ing_ready       (ing_ready[3]),
    .drq_valid       (drq_valid[3]),
    .drq_release     (drq_release[3]),
    .drq_set         (drq_set[3]),
    .drq_way         (drq_way[3]),
    .drq_credit      (drq_credit[3]),
    .drn_valid       (drn_valid[3]),
    .drn_data        (drn_data[3]),
    .drn_be          (drn_be[3]),
    .drn_tag         (drn_tag[3]),
    .drn_crc         (drn_crc[3]),
    .drn_count       (drn_count[3]),
    .drn_grant       (drn_grant[3]),
    .seal_valid      (seal_valid[3]),
    .seal_set        (seal_set[3]),
    .seal_way        (seal_way[3]),
    .seal_hash       (seal_hash[3]),
    .seal_credit     (seal_credit[3]),
    .seal_popped     (seal_popped[3]),
    .flush_req       (flush_req),
    .flush_interval  (flush_interval),
    .flush_busy      (flush_busy[3]),
    .flush_empty     (flush_empty[3]),
    .bist_start      (bist_start),
    .bist_backgrounds(bist_backgrounds_q),
    .bist_done       (bist_done[3]),
    .bist_fail       (bist_fail[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[3*BANK_CHAINS +: BANK_CHAINS])
  );

  // tie the top chains to zero until the flow stitches them
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // capture bank status
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ing_ready_q <= '0;
      flush_busy_q <= '0;
      flush_empty_q <= '0;
      bist_done_q <= '0;
      bist_fail_q <= '0;
    end else begin
      ing_ready_q <= ing_ready;
      flush_busy_q <= flush_busy;
      flush_empty_q <= flush_empty;
      bist_done_q <= bist_done;
      bist_fail_q <= bist_fail;
    end
  end

  // drive flush and BIST controls to the banks from flops
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush_req <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      flush_req <= flush_pulse;
      bist_start <= bist_start_pulse;
    end
  end

  // Stop the interval timers while a BIST start is checked or runs, so that no walk starts
  // in a bank between the start check and the bank's start. A walk started before they stop
  // clears EMPTY in time for the check, which then refuses the start.
  always_ff @(posedge clk_core) begin
    flush_interval <= bist_busy ? 16'd0 : sweep_interval;
    bist_backgrounds_q <= bist_backgrounds;
  end

  // host writes
  wcb_host_if u_host_if (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .early_rst_n  (core_rst_n),
    .test_mode    (test_mode),
    .accept_enable(accept_enable),
    .host_valid   (host_valid),
    .host_ready   (host_ready),
    .host_addr    (host_addr),
    .host_be      (host_be),
    .host_data    (host_data),
    .ing_valid    (ing_valid),
    .ing_tag      (ing_tag),
    .ing_set      (ing_set),
    .ing_be       (ing_be),
    .ing_data     (ing_data),
    .ing_credit   (ing_credit),
    .idle         (host_idle),
    .count_write  (count_write)
  );

  // seal events into the drain queue
  wcb_seal_collect u_seal_collect (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .seal_valid (seal_valid),
    .seal_set   (seal_set),
    .seal_way   (seal_way),
    .seal_hash  (seal_hash),
    .seal_credit(seal_credit),
    .push_valid (push_valid),
    .push_entry (push_entry),
    .push_taken (push_taken),
    .idle       (seal_idle)
  );

  wcb_drain_queue u_drain_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .push_taken(push_taken),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .pop       (pop),
    .empty     (queue_empty),
    .bist_sel  (bist_sel),
    .bist_ce   (queue_bist_ce),
    .bist_we   (queue_bist_we),
    .bist_addr (queue_bist_addr),
    .bist_wd   (queue_bist_wd),
    .rd_q      (queue_rd_q)
  );

  // pop, allocate and request drain reads
  wcb_drain_sequencer #(
    .NUM_VERIFY(NUM_VERIFY)
  ) u_drain_sequencer (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .pop           (pop),
    .free_valid    (free_valid),
    .free_index    (free_index),
    .query_busy    (query_busy),
    .query_bank    (query_bank),
    .query_set     (query_set),
    .query_hash    (query_hash),
    .alloc_valid   (alloc_valid),
    .alloc_seq     (alloc_seq),
    .outcome_push  (release_valid || replay_valid),
    .outcome_replay(replay_valid),
    .outcome_bank  (outcome_bank),
    .direct_ready  (direct_ready),
    .request_valid (request_valid),
    .request_bank  (request_bank),
    .request_set   (request_set),
    .request_way   (request_way),
    .request_entry (request_entry),
    .seal_popped   (seal_popped),
    .sequence_gap  (sequence_gap)
  );

  // split sequencer and readback requests by bank
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      read_push[k] = request_valid && request_bank == BANK_BITS'(k);
      outcome_push[k] = (release_valid || replay_valid) && outcome_bank == BANK_BITS'(k);
    end
  end

  // Arm the checks at the first reset. This flag has an initial value because gate-level runs
  // start every other flop, the reset register included, at any value. Synthesis removes it
  // together with the assertions.
  logic reset_seen = 1'b0;

  // check the request pushes
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(request_valid && replay_valid));
    end
  end

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_request
    wcb_request_fifo #(
      .NUM_VERIFY(NUM_VERIFY)
    ) u_request_fifo (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .read_push      (read_push[k]),
      .read_set       (request_set),
      .read_way       (request_way),
      .outcome_push   (outcome_push[k]),
      .outcome_release(release_valid),
      .outcome_set    (outcome_set),
      .outcome_way    (outcome_way),
      .direct_ready   (direct_ready[k]),
      .drq_valid      (drq_valid[k]),
      .drq_release    (drq_release[k]),
      .drq_set        (drq_set[k]),
      .drq_way        (drq_way[k]),
      .drq_credit     (drq_credit[k]),
      .idle           (request_idle[k])
    );
  end

  // keep lines in the order their drain reads were sent
  assign order_push = request_valid || replay_valid;
  assign order_bank = replay_valid ? outcome_bank : request_bank;
  assign order_entry = replay_valid ? outcome_index : request_entry;

  wcb_order_fifo #(
    .NUM_VERIFY(NUM_VERIFY)
  ) u_order_fifo (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .push        (order_push),
    .push_bank   (order_bank),
    .push_entry  (order_entry),
    .global_valid(global_valid),
    .global_bank (global_bank),
    .global_entry(global_entry),
    .global_pop  (global_pop),
    .south_valid (south_valid),
    .south_bank  (south_bank),
    .south_pop   (south_pop),
    .idle        (order_idle)
  );

  wcb_drain_merge #(
    .NUM_VERIFY(NUM_VERIFY)
  ) u_drain_merge (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .drn_valid   (drn_valid),
    .drn_data    (drn_data),
    .drn_be      (drn_be),
    .drn_tag     (drn_tag),
    .drn_crc     (drn_crc),
    .drn_count   (drn_count),
    .drn_grant   (drn_grant),
    .global_valid(global_valid),
    .global_bank (global_bank),
    .global_entry(global_entry),
    .global_pop  (global_pop),
    .south_valid (south_valid),
    .south_bank  (south_bank),
    .south_pop   (south_pop),
    .line_free   (line_free),
    .line_offered(line_offered),
    .line_capture(line_capture),
    .line_data   (line_data),
    .line_be     (line_be),
    .line_tag    (line_tag),
    .line_crc    (line_crc),
    .line_count  (line_count),
    .line_bank   (line_bank),
    .line_entry  (line_entry),
    .idle        (merge_idle)
  );

  // media write beats
  wcb_media_write #(
    .NUM_VERIFY(NUM_VERIFY)
  ) u_media_write (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .early_rst_n   (core_rst_n),
    .test_mode     (test_mode),
    .line_expected (global_valid),
    .line_offered  (line_offered),
    .line_capture  (line_capture),
    .line_data     (line_data),
    .line_be       (line_be),
    .line_tag      (line_tag),
    .line_crc      (line_crc),
    .line_count    (line_count),
    .line_bank     (line_bank),
    .line_entry    (line_entry),
    .line_free     (line_free),
    .entry_index   (media_index),
    .entry_set     (media_set),
    .entry_seq     (media_seq),
    .written_valid (written_valid),
    .written_index (written_index),
    .written_tag   (written_tag),
    .written_mask  (written_mask),
    .written_crc   (written_crc),
    .written_count (written_count),
    .media_wr_valid(media_wr_valid),
    .media_wr_ready(media_wr_ready),
    .media_wr_seal (media_wr_seal),
    .media_wr_addr (media_wr_addr),
    .media_wr_be   (media_wr_be),
    .media_wr_data (media_wr_data),
    .idle          (media_idle)
  );

  // lines in flight between drain read and release
  wcb_verify_table #(
    .NUM_VERIFY(NUM_VERIFY),
    .RETRY_BITS(RETRY_BITS)
  ) u_verify_table (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .free_valid    (free_valid),
    .free_index    (free_index),
    .alloc_valid   (alloc_valid),
    .alloc_seq     (alloc_seq),
    .alloc_bank    (request_bank),
    .alloc_set     (request_set),
    .alloc_way     (request_way),
    .alloc_hash    (query_hash),
    .query_bank    (query_bank),
    .query_set     (query_set),
    .query_hash    (query_hash),
    .query_busy    (query_busy),
    .written_valid (written_valid),
    .written_index (written_index),
    .written_tag   (written_tag),
    .written_mask  (written_mask),
    .written_crc   (written_crc),
    .written_count (written_count),
    .media_index   (media_index),
    .media_set     (media_set),
    .media_seq     (media_seq),
    .lookup_seq    (lookup_seq),
    .lookup_hit    (lookup_hit),
    .lookup_mask   (lookup_mask),
    .check_select  (check_select),
    .check_bank    (check_bank),
    .check_set     (check_set),
    .check_way     (check_way),
    .check_tag     (check_tag),
    .check_crc     (check_crc),
    .check_count   (check_count),
    .check_retries (check_retries),
    .release_valid (release_valid),
    .replay_valid  (replay_valid),
    .outcome_select(outcome_select),
    .empty         (table_empty)
  );

  // readback check and acknowledgments
  wcb_readback #(
    .NUM_VERIFY(NUM_VERIFY),
    .RETRY_BITS(RETRY_BITS)
  ) u_readback (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .early_rst_n    (core_rst_n),
    .test_mode      (test_mode),
    .accept_enable  (accept_enable),
    .retry_limit    (retry_limit),
    .media_rd_valid (media_rd_valid),
    .media_rd_ready (media_rd_ready),
    .media_rd_seq   (media_rd_seq),
    .media_rd_addr  (media_rd_addr),
    .media_rd_data  (media_rd_data),
    .lookup_seq     (lookup_seq),
    .lookup_hit     (lookup_hit),
    .lookup_mask    (lookup_mask),
    .check_select   (check_select),
    .check_bank     (check_bank),
    .check_set      (check_set),
    .check_way      (check_way),
    .check_tag      (check_tag),
    .check_crc      (check_crc),
    .check_count    (check_count),
    .check_retries  (check_retries),
    .release_valid  (release_valid),
    .replay_valid   (replay_valid),
    .outcome_select (outcome_select),
    .outcome_index  (outcome_index),
    .outcome_bank   (outcome_bank),
    .outcome_set    (outcome_set),
    .outcome_way    (outcome_way),
    .ack_valid      (ack_valid),
    .ack_addr       (ack_addr),
    .ack_writes     (ack_writes),
    .ack_error      (ack_error),
    .count_ack      (count_ack),
    .count_ack_error(count_ack_error),
    .count_replay   (count_replay),
    .count_dropped  (count_dropped),
    .idle           (readback_idle)
  );

  // drain queue BIST
  wcb_bist_engine u_bist_engine (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .start        (bist_start),
    .backgrounds  (bist_backgrounds_q),
    .bist_sel     (bist_sel),
    .op_valid     (op_valid),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_invert    (op_invert),
    .op_background(op_background),
    .op_lfsr      (op_lfsr),
    .running      (),
    .done         (top_bist_done)
  );

  wcb_bist_port #(
    .WORDS(NUM_BANKS * DQ_CREDITS),
    .BITS (ENTRY_BITS)
  ) u_bist_port (
    .clk          (clk_core),
    .start        (bist_start),
    .op_valid     (op_valid),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_invert    (op_invert),
    .op_background(op_background),
    .op_lfsr      (op_lfsr),
    .bist_ce      (queue_bist_ce),
    .bist_we      (queue_bist_we),
    .bist_addr    (queue_bist_addr),
    .bist_wd      (queue_bist_wd),
    .rd_q         (queue_rd_q),
    .fail         (top_bist_fail)
  );

  // status for the control block
  assign buffer_idle = flush_empty_q == '1 && flush_busy_q == '0 && host_idle && seal_idle && queue_empty
                       && seal_popped == '0 && request_idle == '1 && order_idle && merge_idle && media_idle
                       && table_empty && readback_idle;
  assign accept_enable = banks_ready && !bist_busy;

  // Report empty only after eight idle cycles, to cover status still on its way from the banks.
  // A running walk counts as not empty, and EMPTY falls as soon as FLUSH_BUSY rises.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      banks_ready <= 1'b0;
      flush_busy_any <= 1'b0;
      buffer_idle_q <= 1'b0;
      idle_cycles <= '0;
      buffer_empty <= 1'b0;
    end else begin
      banks_ready <= ing_ready_q == '1;
      flush_busy_any <= flush_busy_q != '0;
      buffer_idle_q <= buffer_idle;
      if (!buffer_idle_q) begin
        idle_cycles <= '0;
      end else if (idle_cycles != '1) begin
        idle_cycles <= idle_cycles + 1'b1;
      end
      buffer_empty <= buffer_idle_q && idle_cycles == '1 && flush_busy_q == '0;
    end
  end

  // registers, crossings and BIST control
  wcb_ctrl #(
    .NUM_VERIFY(NUM_VERIFY)
  ) u_ctrl (
    .clk_core        (clk_core),
    .clk_fab         (clk_fab),
    .rst_core_n      (rst_core_n),
    .rst_fab_n       (rst_fab_n),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .flush_pulse     (flush_pulse),
    .sweep_interval  (sweep_interval),
    .retry_limit     (retry_limit),
    .bist_backgrounds(bist_backgrounds),
    .bist_start_pulse(bist_start_pulse),
    .bist_busy       (bist_busy),
    .buffer_empty    (buffer_empty),
    .banks_ready     (banks_ready),
    .flush_busy      (flush_busy_any),
    .bank_bist_done  (bist_done_q),
    .bank_bist_fail  (bist_fail_q),
    .top_bist_done   (top_bist_done),
    .top_bist_fail   (top_bist_fail),
    .sequence_gap    (sequence_gap),
    .count_write     (count_write),
    .count_ack       (count_ack),
    .count_ack_error (count_ack_error),
    .count_replay    (count_replay),
    .count_dropped   (count_dropped)
  );

endmodule
