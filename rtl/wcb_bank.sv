// Write-combining bank partition
module wcb_bank
  import wcb_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,

  // merge requests
  input  logic                      ing_valid,
  input  logic [TAG_BITS-1:0]       ing_tag,
  input  logic [SET_BITS-1:0]       ing_set,
  input  logic [LINE_BYTES-1:0]     ing_be,
  input  logic [LINE_BITS-1:0]      ing_data,
  output logic                      ing_credit,
  output logic                      ing_ready,

  // drain, replay and release requests
  input  logic                      drq_valid,
  input  logic                      drq_release,
  input  logic [SET_BITS-1:0]       drq_set,
  input  logic [WAY_BITS-1:0]       drq_way,
  output logic                      drq_credit,

  // drain response
  output logic                      drn_valid,
  output logic [LINE_BITS-1:0]      drn_data,
  output logic [LINE_BYTES-1:0]     drn_be,
  output logic [TAG_BITS-1:0]       drn_tag,
  output logic [CRC_BITS-1:0]       drn_crc,
  output logic [COUNT_BITS-1:0]     drn_count,
  input  logic                      drn_grant,

  // seal events
  output logic                      seal_valid,
  output logic [SET_BITS-1:0]       seal_set,
  output logic [WAY_BITS-1:0]       seal_way,
  output logic [HASH_BITS-1:0]      seal_hash,
  input  logic                      seal_credit,
  input  logic                      seal_popped,

  // flush and sweep
  input  logic                      flush_req,
  input  logic [15:0]               flush_interval,
  output logic                      flush_busy,
  output logic                      flush_empty,

  // memory BIST
  input  logic                      bist_start,
  input  logic [3:0]                bist_backgrounds,
  output logic                      bist_done,
  output logic [BANK_MACROS-1:0]    bist_fail,

  // test
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [BANK_CHAINS-1:0]    scan_in,
  output logic [BANK_CHAINS-1:0]    scan_out
);

  localparam int WORD_BITS = NUM_WAYS * 64;
  localparam int DATA_SLICE = LINE_BITS / 4;

  logic rst_n_q;

  // slot and arbiter
  logic                  phase;
  logic                  ready;
  logic                  tag_read;
  logic [SET_BITS-1:0]   tag_read_set;
  logic                  reserve;
  logic                  reserve_ok;
  logic                  head_evicted;
  logic                  s0_valid;
  logic                  s0_merge;
  logic                  s0_release;
  logic                  s0_drain;
  logic                  s0_sweep;
  logic [SET_BITS-1:0]   s0_set;
  logic [TAG_BITS-1:0]   s0_tag;
  logic [WAY_BITS-1:0]   s0_way;

  // input queue
  logic                  merge_pending;
  logic                  merge_in_flight;
  logic [TAG_BITS-1:0]   merge_tag;
  logic [SET_BITS-1:0]   merge_set;
  logic [LINE_BYTES-1:0] head_be;
  logic [LINE_BITS-1:0]  head_data;
  logic                  ingress_empty;

  // request queue
  logic                  drq_head_valid;
  logic                  drq_head_release;
  logic [SET_BITS-1:0]   drq_head_set;
  logic [WAY_BITS-1:0]   drq_head_way;
  logic                  drq_pop;
  logic                  request_empty;

  // sweep
  logic                  sweep_pending;
  logic                  sweep_urgent;
  logic [SET_BITS-1:0]   sweep_set;
  logic                  sweep_taken;
  logic                  sweep_done;

  // tag compare
  logic                  data_read;
  logic [WAY_BITS-1:0]   data_read_way;
  logic                  merge_commit;
  logic                  merge_wait;
  logic                  merge_evicted;
  logic                  merge_evict_blocked;
  logic                  way_allocated;
  logic                  way_released;
  logic                  s1_valid;
  logic                  s1_merge_write;
  logic                  s1_alloc;
  logic                  s1_drain;
  logic                  s1_release;
  logic                  s1_modify;
  logic                  s1_seal;
  logic                  s1_reserved;
  logic [SET_BITS-1:0]   s1_set;
  logic [WAY_BITS-1:0]   s1_way;
  logic [TAG_BITS-1:0]   s1_tag;
  logic [1:0]            s1_state;
  logic [COUNT_BITS-1:0] s1_count;
  logic [WORD_BITS-1:0]  s1_word;

  // merge and write-back
  logic [LINE_BITS-1:0]  line_q;
  logic [LINE_BYTES-1:0] mask_q;
  logic [CRC_BITS-1:0]   crc;
  logic                  mask_full;
  logic                  s2_valid;
  logic                  s2_merge_write;
  logic [SET_BITS-1:0]   s2_set;
  logic [WAY_BITS-1:0]   s2_way;
  logic [WORD_BITS-1:0]  written_word;
  logic                  tag_write;
  logic                  data_write;
  logic                  reserve_return;
  logic                  release_written;
  logic                  fifo_pop;
  logic                  fifo_empty;

  // drain, clear and status
  logic [1:0]            drain_held;
  logic                  drain_staged;
  logic                  line_read_next;
  logic                  line_read_odd;
  logic                  line_read_done;
  logic                  clear_write;
  logic [SET_BITS-1:0]   clear_set;
  logic                  idle;

  // SRAM ports
  logic                  tag_ce;
  logic [SET_BITS-1:0]   tag_addr;
  logic [WORD_BITS-1:0]  tag_wd;
  logic [WORD_BITS-1:0]  tag_rd;
  logic                  line_ce;
  logic                  line_we;
  logic [7:0]            line_addr;
  logic [7:0]            line_write_addr;
  logic [LINE_BITS-1:0]  data_rd;
  logic [LINE_BYTES-1:0] mask_rd;

  // BIST
  logic                  bist_go;
  logic                  bist_sel;
  logic                  engine_running;
  logic                  engine_done;
  logic                  op_valid;
  logic                  op_write;
  logic [7:0]            op_addr;
  logic                  op_invert;
  logic [1:0]            op_background;
  logic [31:0]           op_lfsr;
  logic [3:0]            bist_backgrounds_q;
  logic                  bist_started;
  logic [5:0]            macro_fail;
  logic [5:0]            bist_ce;
  logic [5:0]            bist_we;
  logic [5:0]            tag_bist_addr;
  logic [7:0]            line_bist_addr [1:5];
  logic [WORD_BITS-1:0]  tag_bist_wd;
  logic [DATA_SLICE-1:0] data_bist_wd [4];
  logic [LINE_BYTES-1:0] mask_bist_wd;

  logic unused_scan;

  // register the reset pin
  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_n;
  end

  // queue merges, drain reads and releases
  wcb_bank_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (rst_n_q),
    .test_mode      (test_mode),
    .phase          (phase),
    .ing_valid      (ing_valid),
    .ing_tag        (ing_tag),
    .ing_set        (ing_set),
    .ing_be         (ing_be),
    .ing_data       (ing_data),
    .ing_credit     (ing_credit),
    .issue_pending  (merge_pending),
    .issue_in_flight(merge_in_flight),
    .issue_tag      (merge_tag),
    .issue_set      (merge_set),
    .s0_merge       (s0_merge),
    .merge_commit   (merge_commit),
    .merge_wait     (merge_wait),
    .head_be        (head_be),
    .head_data      (head_data),
    .empty          (ingress_empty)
  );

  wcb_bank_request_queue u_request_queue (
    .clk         (clk_core),
    .rst_n       (rst_n_q),
    .drq_valid   (drq_valid),
    .drq_release (drq_release),
    .drq_set     (drq_set),
    .drq_way     (drq_way),
    .drq_credit  (drq_credit),
    .head_valid  (drq_head_valid),
    .head_release(drq_head_release),
    .head_set    (drq_head_set),
    .head_way    (drq_head_way),
    .pop         (drq_pop),
    .empty       (request_empty)
  );

  // schedule the slots
  wcb_bank_sweep u_sweep (
    .clk           (clk_core),
    .rst_n         (rst_n_q),
    .phase         (phase),
    .ready         (ready),
    .flush_req     (flush_req),
    .flush_interval(flush_interval),
    .flush_busy    (flush_busy),
    .sweep_pending (sweep_pending),
    .sweep_urgent  (sweep_urgent),
    .sweep_set     (sweep_set),
    .sweep_taken   (sweep_taken),
    .step_done     (sweep_done),
    .step_set      (s1_set),
    .write_valid   (ing_valid),
    .write_merged  (merge_commit)
  );

  wcb_bank_credits u_credits (
    .clk           (clk_core),
    .rst_n         (rst_n_q),
    .seal_popped   (seal_popped),
    .reserve       (reserve),
    .reserve_return(reserve_return),
    .fifo_pop      (fifo_pop),
    .reserve_ok    (reserve_ok)
  );

  wcb_bank_arbiter u_arbiter (
    .clk                (clk_core),
    .rst_n              (rst_n_q),
    .ready              (ready),
    .phase              (phase),
    .drq_head_valid     (drq_head_valid),
    .drq_head_release   (drq_head_release),
    .drq_head_set       (drq_head_set),
    .drq_head_way       (drq_head_way),
    .drq_pop            (drq_pop),
    .drain_held         (drain_held),
    .drain_staged       (drain_staged),
    .merge_write        (s1_merge_write),
    .line_read_next     (line_read_next),
    .line_read_odd      (line_read_odd),
    .line_read_done     (line_read_done),
    .merge_pending      (merge_pending),
    .merge_in_flight    (merge_in_flight),
    .merge_tag          (merge_tag),
    .merge_set          (merge_set),
    .sweep_pending      (sweep_pending),
    .sweep_urgent       (sweep_urgent),
    .sweep_set          (sweep_set),
    .sweep_taken        (sweep_taken),
    .reserve_ok         (reserve_ok),
    .reserve            (reserve),
    .merge_commit       (merge_commit),
    .merge_wait         (merge_wait),
    .merge_evicted      (merge_evicted),
    .merge_evict_blocked(merge_evict_blocked),
    .release_written    (release_written),
    .head_evicted       (head_evicted),
    .tag_read           (tag_read),
    .tag_read_set       (tag_read_set),
    .s0_valid           (s0_valid),
    .s0_merge           (s0_merge),
    .s0_release         (s0_release),
    .s0_drain           (s0_drain),
    .s0_sweep           (s0_sweep),
    .s0_set             (s0_set),
    .s0_tag             (s0_tag),
    .s0_way             (s0_way)
  );

  // compare, merge and write back
  wcb_bank_tag_stage u_tag_stage (
    .clk                (clk_core),
    .rst_n              (rst_n_q),
    .test_mode          (test_mode),
    .phase              (phase),
    .s0_valid           (s0_valid),
    .s0_merge           (s0_merge),
    .s0_release         (s0_release),
    .s0_drain           (s0_drain),
    .s0_sweep           (s0_sweep),
    .s0_set             (s0_set),
    .s0_tag             (s0_tag),
    .s0_way             (s0_way),
    .head_evicted       (head_evicted),
    .tag_word           (tag_rd),
    .s2_valid           (s2_valid),
    .s2_set             (s2_set),
    .written_word       (written_word),
    .data_read          (data_read),
    .data_read_way      (data_read_way),
    .merge_commit       (merge_commit),
    .merge_wait         (merge_wait),
    .merge_evicted      (merge_evicted),
    .merge_evict_blocked(merge_evict_blocked),
    .sweep_done         (sweep_done),
    .way_allocated      (way_allocated),
    .way_released       (way_released),
    .s1_valid           (s1_valid),
    .s1_merge_write     (s1_merge_write),
    .s1_alloc           (s1_alloc),
    .s1_drain           (s1_drain),
    .s1_release         (s1_release),
    .s1_modify          (s1_modify),
    .s1_seal            (s1_seal),
    .s1_reserved        (s1_reserved),
    .s1_set             (s1_set),
    .s1_way             (s1_way),
    .s1_tag             (s1_tag),
    .s1_state           (s1_state),
    .s1_count           (s1_count),
    .s1_word            (s1_word)
  );

  wcb_bank_merge_stage u_merge_stage (
    .clk           (clk_core),
    .test_mode     (test_mode),
    .phase         (phase),
    .s0_merge      (s0_merge),
    .head_be       (head_be),
    .head_data     (head_data),
    .data_word     (data_rd),
    .mask_word     (mask_rd),
    .s1_merge_write(s1_merge_write),
    .s1_alloc      (s1_alloc),
    .s1_set        (s1_set),
    .s1_way        (s1_way),
    .s2_merge_write(s2_merge_write),
    .s2_set        (s2_set),
    .s2_way        (s2_way),
    .line_q        (line_q),
    .mask_q        (mask_q),
    .crc           (crc),
    .mask_full     (mask_full)
  );

  wcb_bank_writeback u_writeback (
    .clk            (clk_core),
    .rst_n          (rst_n_q),
    .test_mode      (test_mode),
    .phase          (phase),
    .s1_valid       (s1_valid),
    .s1_merge_write (s1_merge_write),
    .s1_release     (s1_release),
    .s1_modify      (s1_modify),
    .s1_seal        (s1_seal),
    .s1_reserved    (s1_reserved),
    .s1_set         (s1_set),
    .s1_way         (s1_way),
    .s1_tag         (s1_tag),
    .s1_state       (s1_state),
    .s1_count       (s1_count),
    .s1_word        (s1_word),
    .crc            (crc),
    .mask_full      (mask_full),
    .s2_valid       (s2_valid),
    .s2_merge_write (s2_merge_write),
    .s2_set         (s2_set),
    .s2_way         (s2_way),
    .written_word   (written_word),
    .tag_write      (tag_write),
    .data_write     (data_write),
    .reserve_return (reserve_return),
    .release_written(release_written),
    .fifo_pop       (fifo_pop),
    .fifo_empty     (fifo_empty),
    .seal_valid     (seal_valid),
    .seal_set       (seal_set),
    .seal_way       (seal_way),
    .seal_hash      (seal_hash),
    .seal_credit    (seal_credit)
  );

  // hold the drained line for the top
  wcb_bank_drain_output u_drain_output (
    .clk           (clk_core),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .phase         (phase),
    .s1_drain      (s1_drain),
    .line_read_done(line_read_done),
    .s1_way        (s1_way),
    .s1_word       (s1_word),
    .data_word     (data_rd),
    .mask_word     (mask_rd),
    .drn_valid     (drn_valid),
    .drn_data      (drn_data),
    .drn_be        (drn_be),
    .drn_tag       (drn_tag),
    .drn_crc       (drn_crc),
    .drn_count     (drn_count),
    .drn_grant     (drn_grant),
    .drain_held    (drain_held),
    .drain_staged  (drain_staged)
  );

  // nothing buffered and nothing in flight
  assign idle = ingress_empty && request_empty && fifo_empty && !s0_valid && !s1_valid && !s2_valid && !drn_valid;

  // clear the tags and start BIST
  wcb_bank_control u_control (
    .clk           (clk_core),
    .rst_n         (rst_n_q),
    .phase         (phase),
    .bist_start    (bist_start),
    .engine_running(engine_running),
    .engine_done   (engine_done),
    .bist_go       (bist_go),
    .way_allocated (way_allocated),
    .way_released  (way_released),
    .idle          (idle),
    .clear_write   (clear_write),
    .clear_set     (clear_set),
    .ready         (ready),
    .flush_empty   (flush_empty)
  );

  // ready for merges once the tags are clear
  assign ing_ready = ready;

  // Reads take the slot cycles and writes the cycles between, so the ports never collide. A drain
  // read may also take a write cycle that no line write uses.
  assign tag_ce = phase ? tag_read : (tag_write || clear_write);
  assign tag_addr = phase ? tag_read_set : (clear_write ? clear_set : s2_set);
  assign tag_wd = clear_write ? '0 : written_word;
  assign line_ce = phase ? data_read && !line_read_done : data_write || line_read_odd;
  assign line_we = !phase && !line_read_odd;
  assign line_addr = phase ? {data_read_way, s0_set} : line_write_addr;

  // set the write-cycle address at the slot edge, for the write two slots on or an early drain read
  always_ff @(posedge clk_core) begin
    if (phase) begin
      line_write_addr <= line_read_next ? {drq_head_way, tag_read_set} : {s1_way, s1_set};
    end
  end

  // memories
  wcb_sram #(
    .WORDS(NUM_SETS),
    .BITS (WORD_BITS)
  ) u_tag_ram (
    .clk      (clk_core),
    .test_mode(test_mode),
    .ce       (tag_ce),
    .we       (!phase),
    .addr     (tag_addr),
    .wd       (tag_wd),
    .bist_sel (bist_sel),
    .bist_ce  (bist_ce[0]),
    .bist_we  (bist_we[0]),
    .bist_addr(tag_bist_addr),
    .bist_wd  (tag_bist_wd),
    .rd_q     (tag_rd)
  );

  wcb_sram #(
    .WORDS(256),
    .BITS (DATA_SLICE)
  ) u_data_ram0 (
    .clk      (clk_core),
    .test_mode(test_mode),
    .ce       (line_ce),
    .we       (line_we),
    .addr     (line_addr),
    .wd       (line_q[0*DATA_SLICE +: DATA_SLICE]),
    .bist_sel (bist_sel),
    .bist_ce  (bist_ce[1]),
    .bist_we  (bist_we[1]),
    .bist_addr(line_bist_addr[1]),
    .bist_wd  (data_bist_wd[0]),
    .rd_q     (data_rd[0*DATA_SLICE +: DATA_SLICE])
  );

  wcb_sram #(
    .WORDS(256),
    .BITS (DATA_SLICE)
  ) u_data_ram1 (
    .clk      (clk_core),
    .test_mode(test_mode),
    .ce       (line_ce),
    .we       (line_we),
    .addr     (line_addr),
    .wd       (line_q[1*DATA_SLICE +: DATA_SLICE]),
    .bist_sel (bist_sel),
    .bist_ce  (bist_ce[2]),
    .bist_we  (bist_we[2]),
    .bist_addr(line_bist_addr[2]),
    .bist_wd  (data_bist_wd[1]),
    .rd_q     (data_rd[1*DATA_SLICE +: DATA_SLICE])
  );

  wcb_sram #(
    .WORDS(256),
    .BITS (DATA_SLICE)
  ) u_data_ram2 (
    .clk      (clk_core),
    .test_mode(test_mode),
    .ce       (line_ce),
    .we       (line_we),
    .addr     (line_addr),
    .wd       (line_q[2*DATA_SLICE +: DATA_SLICE]),
    .bist_sel (bist_sel),
    .bist_ce  (bist_ce[3]),
    .bist_we  (bist_we[3]),
    .bist_addr(line_bist_addr[3]),
    .bist_wd  (data_bist_wd[2]),
    .rd_q     (data_rd[2*DATA_SLICE +: DATA_SLICE])
  );

  wcb_sram #(
    .WORDS(256),
    .BITS (DATA_SLICE)
  ) u_data_ram3 (
    .clk      (clk_core),
    .test_mode(test_mode),
    .ce       (line_ce),
    .we       (line_we),
    .addr     (line_addr),
    .wd       (line_q[3*DATA_SLICE +: DATA_SLICE]),
    .bist_sel (bist_sel),
    .bist_ce  (bist_ce[4]),
    .bist_we  (bist_we[4]),
    .bist_addr(line_bist_addr[4]),
    .bist_wd  (data_bist_wd[3]),
    .rd_q     (data_rd[3*DATA_SLICE +: DATA_SLICE])
  );

  wcb_sram #(
    .WORDS(256),
    .BITS (LINE_BYTES)
  ) u_mask_ram (
    .clk      (clk_core),
    .test_mode(test_mode),
    .ce       (line_ce),
    .we       (line_we),
    .addr     (line_addr),
    .wd       (mask_q),
    .bist_sel (bist_sel),
    .bist_ce  (bist_ce[5]),
    .bist_we  (bist_we[5]),
    .bist_addr(line_bist_addr[5]),
    .bist_wd  (mask_bist_wd),
    .rd_q     (mask_rd)
  );

  // The port fail flops have no reset and are cleared by the first start, so the
  // fail pins follow them only from then on.
  always_ff @(posedge clk_core) begin
    if (!rst_n_q) begin
      bist_backgrounds_q <= 4'd0;
      bist_started <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_backgrounds_q <= bist_backgrounds;
      bist_started <= bist_started || bist_go;
      bist_done <= engine_done;
      bist_fail <= bist_started ? macro_fail : '0;
    end
  end

  // March C- engine and one port per macro
  wcb_bist_engine u_bist_engine (
    .clk          (clk_core),
    .rst_n        (rst_n_q),
    .start        (bist_go),
    .backgrounds  (bist_backgrounds_q),
    .bist_sel     (bist_sel),
    .op_valid     (op_valid),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_invert    (op_invert),
    .op_background(op_background),
    .op_lfsr      (op_lfsr),
    .running      (engine_running),
    .done         (engine_done)
  );

  wcb_bist_port #(
    .WORDS(NUM_SETS),
    .BITS (WORD_BITS)
  ) u_tag_bist (
    .clk          (clk_core),
    .start        (bist_go),
    .op_valid     (op_valid),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_invert    (op_invert),
    .op_background(op_background),
    .op_lfsr      (op_lfsr),
    .bist_ce      (bist_ce[0]),
    .bist_we      (bist_we[0]),
    .bist_addr    (tag_bist_addr),
    .bist_wd      (tag_bist_wd),
    .rd_q         (tag_rd),
    .fail         (macro_fail[0])
  );

  for (genvar k = 0; k < 4; k++) begin : g_data_bist
    wcb_bist_port #(
      .WORDS(256),
      .BITS (DATA_SLICE)
    ) u_data_bist (
      .clk          (clk_core),
      .start        (bist_go),
      .op_valid     (op_valid),
      .op_write     (op_write),
      .op_addr      (op_addr),
      .op_invert    (op_invert),
      .op_background(op_background),
      .op_lfsr      (op_lfsr),
      .bist_ce      (bist_ce[k+1]),
      .bist_we      (bist_we[k+1]),
      .bist_addr    (line_bist_addr[k+1]),
      .bist_wd      (data_bist_wd[k]),
      .rd_q         (data_rd[k*DATA_SLICE +: DATA_SLICE]),
      .fail         (macro_fail[k+1])
    );
  end

  wcb_bist_port #(
    .WORDS(256),
    .BITS (LINE_BYTES)
  ) u_mask_bist (
    .clk          (clk_core),
    .start        (bist_go),
    .op_valid     (op_valid),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_invert    (op_invert),
    .op_background(op_background),
    .op_lfsr      (op_lfsr),
    .bist_ce      (bist_ce[5]),
    .bist_we      (bist_we[5]),
    .bist_addr    (line_bist_addr[5]),
    .bist_wd      (mask_bist_wd),
    .rd_q         (mask_rd),
    .fail         (macro_fail[5])
  );

  // Scan flops are swapped in and stitched after placement.
  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in};

endmodule
