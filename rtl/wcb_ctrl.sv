// Control, status and BIST start
module wcb_ctrl
  import wcb_pkg::*;
#(
  parameter int NUM_VERIFY = 16
) (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,
  input  logic        core_rst_n,
  input  logic        fab_rst_n,
  input  logic        test_mode,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core-side configuration and commands
  output logic        flush_pulse,
  output logic [15:0] sweep_interval,
  output logic [2:0]  retry_limit,
  output logic [3:0]  bist_backgrounds,
  output logic        bist_start_pulse,
  output logic        bist_busy,

  // core-side status
  input  logic        buffer_empty,
  input  logic        banks_ready,
  input  logic        flush_busy,
  input  logic [3:0]  bank_bist_done,
  input  logic [23:0] bank_bist_fail,
  input  logic        top_bist_done,
  input  logic        top_bist_fail,
  input  logic        sequence_gap,
  input  logic        count_write,
  input  logic        count_ack,
  input  logic        count_ack_error,
  input  logic        count_replay,
  input  logic        count_dropped
);

  logic        core_running_fab;
  logic        fab_running_core;
  logic        access_start;
  logic [36:0] access_request_fab;
  logic        access_ready;
  logic        access_busy;
  logic        access_done;
  logic        access_abort;
  logic [31:0] access_response_fab;
  logic        access_valid;
  logic [36:0] access_request_core;
  logic [31:0] access_response_core;
  logic        config_start;
  logic [22:0] config_data_fab;
  logic        config_ready;
  logic        config_busy;
  logic        config_valid;
  logic [22:0] config_data_core;
  logic        bist_request;
  logic        bist_done;
  logic [24:0] bist_fail;
  logic        bist_refused;

  // See the other domain's reset. A plain two-flop synchronizer is used here, not a reset
  // synchronizer, so that each flag falls on an edge of its own clock as well as rises on one. A
  // flag that fell between edges would reach the slave's state flops and the handshake flags
  // asynchronously, and they could resolve differently.
  wcb_sync u_core_reset_fab_sync (
    .clk(clk_fab),
    .d  (rst_core_n),
    .q  (core_running_fab)
  );

  wcb_sync u_fab_reset_core_sync (
    .clk(clk_core),
    .d  (rst_fab_n),
    .q  (fab_running_core)
  );

  // serve the bus and fabric registers
  wcb_ahb_slave #(
    .NUM_VERIFY(NUM_VERIFY)
  ) u_ahb_slave (
    .clk            (clk_fab),
    .rst_n          (fab_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .core_running   (core_running_fab),
    .access_start   (access_start),
    .access_request (access_request_fab),
    .access_ready   (access_ready),
    .access_busy    (access_busy),
    .access_done    (access_done),
    .access_abort   (access_abort),
    .access_response(access_response_fab),
    .config_start   (config_start),
    .config_data    (config_data_fab),
    .config_ready   (config_ready),
    .config_busy    (config_busy)
  );

  // cross core register accesses
  wcb_handshake #(
    .REQUEST_BITS (37),
    .RESPONSE_BITS(32)
  ) u_access_handshake (
    .src_clk         (clk_fab),
    .src_rst_n       (fab_rst_n),
    .src_peer_running(core_running_fab),
    .src_start       (access_start),
    .src_request     (access_request_fab),
    .src_ready       (access_ready),
    .src_busy        (access_busy),
    .src_done        (access_done),
    .src_abort       (access_abort),
    .src_response    (access_response_fab),
    .dst_clk         (clk_core),
    .dst_rst_n       (core_rst_n),
    .dst_peer_running(fab_running_core),
    .dst_valid       (access_valid),
    .dst_request     (access_request_core),
    .dst_response    (access_response_core)
  );

  // cross the configuration
  wcb_handshake #(
    .REQUEST_BITS (23),
    .RESPONSE_BITS(1)
  ) u_config_handshake (
    .src_clk         (clk_fab),
    .src_rst_n       (fab_rst_n),
    .src_peer_running(core_running_fab),
    .src_start       (config_start),
    .src_request     (config_data_fab),
    .src_ready       (config_ready),
    .src_busy        (config_busy),
    .src_done        (),
    .src_abort       (),
    .src_response    (),
    .dst_clk         (clk_core),
    .dst_rst_n       (core_rst_n),
    .dst_peer_running(fab_running_core),
    .dst_valid       (config_valid),
    .dst_request     (config_data_core),
    .dst_response    (1'b0)
  );

  // keep core-side registers and counters
  wcb_core_regs u_core_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .access_valid    (access_valid),
    .access_request  (access_request_core),
    .access_response (access_response_core),
    .config_valid    (config_valid),
    .config_data     (config_data_core),
    .flush_pulse     (flush_pulse),
    .sweep_interval  (sweep_interval),
    .retry_limit     (retry_limit),
    .bist_backgrounds(bist_backgrounds),
    .bist_request    (bist_request),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_refused    (bist_refused),
    .buffer_empty    (buffer_empty),
    .banks_ready     (banks_ready),
    .flush_busy      (flush_busy),
    .sequence_gap    (sequence_gap),
    .count_write     (count_write),
    .count_ack       (count_ack),
    .count_ack_error (count_ack_error),
    .count_replay    (count_replay),
    .count_dropped   (count_dropped)
  );

  // start and collect the BIST
  wcb_bist_ctrl u_bist_ctrl (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .request     (bist_request),
    .buffer_empty(buffer_empty),
    .banks_ready (banks_ready),
    .start_pulse (bist_start_pulse),
    .bank_done   (bank_bist_done),
    .bank_fail   (bank_bist_fail),
    .top_done    (top_bist_done),
    .top_fail    (top_bist_fail),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .refused     (bist_refused)
  );

endmodule
