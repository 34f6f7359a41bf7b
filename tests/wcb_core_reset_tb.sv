// Core reset during a core-register access
`timescale 1ns/1ps

// AHB slave state register, forced to each value at the edge that first sees the core reset
`define SLAVE_STATE dut.u_ctrl.u_ahb_slave.state_q

module wcb_core_reset_tb
  import wcb_pkg::*;
  import wcb_tb_pkg::*;
;

  localparam real CORE_PERIOD_NS = 0.8889;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_PHASE_NS = 0.41;
  localparam real RESET_NS = 20.0;
  localparam real DRIVE_NS = 0.2;
  localparam int ACCESS_LIMIT = 100;
  localparam int READY_LIMIT = 1000;
  localparam int OBSERVE_CYCLES = 2000;
  localparam int MAX_REPORTS = 200;

  // The core reset falls 10 ps ahead of a clk_fab edge, inside its setup window, and the slave's
  // state register is overwritten 50 ps after that edge and released 50 ps later, which stands for
  // each way in which its flops could resolve at that edge.
  localparam real FALL_LEAD_NS = 0.01;
  localparam real FORCE_DELAY_NS = 0.05;
  localparam real FORCE_HOLD_NS = 0.05;

  // Interface, Resets: an access answered before the fall may still end with OKAY at one of the
  // first four clk_fab edges after it, and every access in progress has ended by the sixth.
  localparam int RELEASE_LIMIT = 6;
  localparam int OKAY_EDGES = 4;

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

  // media, which takes every beat and returns no readback
  logic                  media_wr_valid;
  logic                  media_wr_seal;
  logic [ADDR_BITS-1:0]  media_wr_addr;
  logic [LINE_BYTES-1:0] media_wr_be;
  logic [LINE_BITS-1:0]  media_wr_data;
  logic                  media_rd_ready;

  // AHB-Lite with this slave alone on the bus
  logic                  ahb_hsel = 1'b0;
  logic [11:0]           ahb_haddr = '0;
  logic [1:0]            ahb_htrans = HTRANS_IDLE;
  logic                  ahb_hwrite = 1'b0;
  logic [2:0]            ahb_hsize = HSIZE_WORD;
  logic [31:0]           ahb_hwdata = '0;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic [31:0]           ahb_hrdata;

  // test
  logic [SCAN_CHAINS-1:0] scan_out;

  wcb_top dut (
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
    .media_wr_ready(1'b1),
    .media_wr_seal (media_wr_seal),
    .media_wr_addr (media_wr_addr),
    .media_wr_be   (media_wr_be),
    .media_wr_data (media_wr_data),
    .media_rd_valid(1'b0),
    .media_rd_ready(media_rd_ready),
    .media_rd_seq  ('0),
    .media_rd_addr ('0),
    .media_rd_data ('0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // outcome of one transfer on the bus
  typedef struct {
    bit          done;
    bit          error;
    bit          malformed;
    logic [31:0] rdata;
    int          waits;
    int          done_edge;
    int          low_after_fall;
  } outcome_t;

  // run state
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
  int          failures = 0;
  int          reports = 0;
  int          cases = 0;
  int          skipped = 0;
  int          hangs = 0;
  int          writes_counted = 0;
  bit          timeline_done = 1'b1;
  bit          skip_case = 1'b0;

  // reset timeline of one case
  realtime     fall_time = 0.0;
  int          fall_edge_case = 0;
  int          forced_value = 0;
  event        start_timeline;

  // Fall the core reset unless the access has already completed, and overwrite the state register
  // at the edge that first sees the fall. A process of the module does this, because Verilator
  // loses a task's arguments in a forked process that forces a signal.
  always begin
    @(start_timeline);
    #(fall_time - $realtime);
    if (ahb_hreadyout && fall_edge_case > 0) begin
      skip_case = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      #(FALL_LEAD_NS + FORCE_DELAY_NS);
      force `SLAVE_STATE = type(`SLAVE_STATE)'(forced_value);
      #(FORCE_HOLD_NS);
      release `SLAVE_STATE;
      #(RESET_NS - FALL_LEAD_NS - FORCE_DELAY_NS - FORCE_HOLD_NS);
      rst_core_n = 1'b1;
    end
    timeline_done = 1'b1;
  end

  // clocks
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(FAB_PHASE_NS);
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
    failures++;
    reports++;
    if (reports <= MAX_REPORTS) begin
      $display("core_reset: FAIL [%0.3f ns] %s", $realtime, message);
    end
  endfunction

  // host side

  task automatic wait_host_ready();
    int count;
    count = 0;
    while (!host_ready) begin
      @(posedge clk_core);
      count++;
      if (count > READY_LIMIT) begin
        fail($sformatf("host_ready still low %0d core cycles after the reset", READY_LIMIT));
        return;
      end
    end
  endtask

  // offer full lines until the given number has been transferred
  task automatic send_lines(input int count);
    for (int line = 0; line < count; line++) begin
      @(negedge clk_core);
      host_valid = 1'b1;
      host_addr = ADDR_BITS'({random_word(), random_word()});
      for (int word = 0; word < LINE_BITS / 32; word++) begin
        host_data[32*word +: 32] = random_word();
      end
      do begin
        @(posedge clk_core);
      end while (!host_ready);
      writes_counted++;
    end
    @(negedge clk_core);
    host_valid = 1'b0;
  endtask

  // bus side

  // Sample the slave's outputs between edges, where they are stable, and step to the edge at which
  // the master sees them.
  task automatic next_edge(output logic ready, output logic resp, output logic [31:0] rdata);
    @(negedge clk_fab);
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    @(posedge clk_fab);
  endtask

  task automatic drive_address(input bit write, input logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = HSIZE_WORD;
  endtask

  task automatic drive_idle(input logic [31:0] wdata);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 12'h000;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
  endtask

  // Follow a data phase from the edge after its address phase. The ERROR response must be the
  // two-cycle one. From edge first_counted on, the edges at which HREADYOUT is low are counted.
  task automatic follow_data_phase(input int first_counted, input int limit, output outcome_t outcome);
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    bit          error_first;
    outcome = '{done: 1'b0, error: 1'b0, malformed: 1'b0, rdata: '0, waits: 0, done_edge: 0, low_after_fall: 0};
    error_first = 1'b0;
    for (int edge_index = 1; edge_index <= limit; edge_index++) begin
      next_edge(ready, resp, rdata);
      if (!ready && first_counted > 0 && edge_index >= first_counted) begin
        outcome.low_after_fall++;
      end
      if (ready) begin
        outcome.done = 1'b1;
        outcome.error = resp;
        outcome.rdata = rdata;
        outcome.done_edge = edge_index;
        outcome.malformed = outcome.malformed || resp != error_first;
        break;
      end
      outcome.waits++;
      outcome.malformed = outcome.malformed || error_first;
      error_first = resp;
    end
    #(DRIVE_NS);
  endtask

  // one access with no reset, which must complete with OKAY
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int waits);
    logic     ready;
    logic     resp;
    outcome_t outcome;
    @(posedge clk_fab);
    #(DRIVE_NS);
    drive_address(write, address);
    next_edge(ready, resp, rdata);
    if (!ready) begin
      fail($sformatf("bus busy at the address phase of an access to 0x%03h", address));
    end
    #(DRIVE_NS);
    drive_idle(wdata);
    follow_data_phase(0, ACCESS_LIMIT, outcome);
    rdata = outcome.rdata;
    waits = outcome.waits;
    if (!outcome.done || outcome.error || outcome.malformed) begin
      fail($sformatf("access to 0x%03h without a reset: done %0d, error %0d, malformed %0d after %0d wait states",
                     address, outcome.done, outcome.error, outcome.malformed, outcome.waits));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    int          waits;
    bus_access(1'b0, address, '0, value, waits);
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    end
  endtask

  // bring the fabric side back after a hang
  task automatic reset_fabric();
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    drive_idle('0);
    #(RESET_NS);
    rst_fab_n = 1'b1;
    repeat (4) begin
      @(posedge clk_fab);
    end
  endtask

  // The core reset falls ahead of edge fall_edge of the data phase (0 for the address phase itself)
  // and the state register is overwritten at that edge. The fall is skipped when the access has
  // already completed.
  task automatic run_case(input string label, input bit write, input logic [11:0] address, input int fall_edge,
                          input int forced, input logic [31:0] expected);
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    logic [31:0] wdata;
    outcome_t    outcome;
    realtime     edge_time;
    int          edges_after;
    bit          hang;
    bit          okay_allowed;
    string       name;
    string       verdict;

    name = $sformatf("%s, fall before edge %0d, state forced to %0d", label, fall_edge, forced);
    wdata = write ? 32'h0000_0000 : 32'hA5A5_5A5A;
    hang = 1'b0;

    // drive the address phase for the next edge, and time the fall from that edge
    @(posedge clk_fab);
    #(DRIVE_NS);
    drive_address(write, address);
    edge_time = $realtime - DRIVE_NS + FAB_PERIOD_NS;
    skip_case = 1'b0;
    timeline_done = 1'b0;
    fall_time = edge_time + fall_edge * FAB_PERIOD_NS - FALL_LEAD_NS;
    fall_edge_case = fall_edge;
    forced_value = forced;
    -> start_timeline;

    // address phase, then the data phase
    next_edge(ready, resp, rdata);
    if (!ready) begin
      fail($sformatf("%s: bus busy at the address phase", name));
    end
    #(DRIVE_NS);
    drive_idle(wdata);
    follow_data_phase(fall_edge + 1, fall_edge + OBSERVE_CYCLES, outcome);
    if (skip_case) begin
      wait (timeline_done);
      skipped++;
      $display("core_reset: %s: access completed before the fall, case skipped", name);
      if (fall_edge <= 2) begin
        fail($sformatf("%s: access completed at edge %0d of its data phase, too soon for the case", name,
                       outcome.done_edge));
      end
      return;
    end
    cases++;

    // count edges from the one that first sees the fall, which is edge 1
    edges_after = outcome.done_edge - fall_edge + 1;
    okay_allowed = fall_edge > 0 && edges_after <= OKAY_EDGES && (write || outcome.rdata == expected);
    if (!outcome.done || edges_after > RELEASE_LIMIT) begin
      hang = 1'b1;
      hangs++;
      fail($sformatf("%s: HREADYOUT low in %0d of the %0d clk_fab cycles after the forced edge%s", name,
                     outcome.low_after_fall, OBSERVE_CYCLES,
                     outcome.done ? $sformatf(", transfer ended at edge %0d", edges_after) : ""));
    end else if (outcome.malformed) begin
      fail($sformatf("%s: HRESP breaks the two-cycle ERROR response, transfer ended with %s at edge %0d after the fall",
                     name, outcome.error ? "ERROR" : "OKAY", edges_after));
    end else if (!outcome.error && !okay_allowed) begin
      fail($sformatf("%s: ends with OKAY at edge %0d after the fall, read data 0x%08h%s", name, edges_after,
                     outcome.rdata, fall_edge == 0 ? ", for an access that was not made" : ""));
    end else begin
      verdict = outcome.error ? "ERROR" : "OKAY";
      $display("core_reset: %s: %s at edge %0d after the fall", name, verdict, edges_after);
    end

    // the bus is free for a fabric register
    if (hang) begin
      reset_fabric();
    end else begin
      @(negedge clk_fab);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("%s: slave drives hreadyout %0d hresp %0d after the transfer", name, ahb_hreadyout,
                       ahb_hresp));
        hang = 1'b1;
        reset_fabric();
      end else begin
        expect_read(REG_ID, ID_VALUE, $sformatf("%s: ID right after the transfer", name));
      end
    end

    // the next core-register access sees the cleared counters
    wait (timeline_done);
    wait_host_ready();
    writes_counted = 0;
    expect_read(REG_WRITES, 32'd0, $sformatf("%s: WRITES after the reset", name));
  endtask

  initial begin
    logic [31:0] value;
    int          waits;
    int          most_waits;
    int          lines;
    int          state_values;

    state_values = 1 << $bits(`SLAVE_STATE);
    $display("core_reset: slave state register of %0d bits, %0d values forced", $bits(`SLAVE_STATE), state_values);

    // release both resets
    #(30.0);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_host_ready();

    // time a core-register read
    most_waits = 0;
    for (int trial = 0; trial < 8; trial++) begin
      bus_access(1'b0, REG_WRITES, '0, value, waits);
      most_waits = waits > most_waits ? waits : most_waits;
    end
    $display("core_reset: a core-register read takes up to %0d wait states", most_waits);
    if (most_waits < 2) begin
      fail($sformatf("a core-register read took %0d wait states, too few to fall the reset inside it", most_waits));
    end

    // reset in each wait state of a read of WRITES and of a write to CONTROL
    for (int forced = 0; forced < state_values; forced++) begin
      for (int fall_edge = 1; fall_edge <= most_waits; fall_edge++) begin
        for (int kind = 0; kind < 2; kind++) begin
          lines = 1 + int'(random_word() % 7);
          send_lines(lines);
          expect_read(REG_WRITES, 32'(writes_counted), "WRITES before the case");
          run_case(kind == 0 ? "read of WRITES waiting for the core" : "write to CONTROL waiting for the core",
                   kind == 1, kind == 0 ? REG_WRITES : REG_CONTROL, fall_edge, forced, 32'(writes_counted));
        end
      end
    end

    // reset at the address phase of a read and of a write
    for (int forced = 0; forced < state_values; forced++) begin
      for (int kind = 0; kind < 2; kind++) begin
        lines = 1 + int'(random_word() % 7);
        send_lines(lines);
        expect_read(REG_WRITES, 32'(writes_counted), "WRITES before the case");
        run_case(kind == 0 ? "address phase of a read of STATUS" : "address phase of a write to CONTROL",
                 kind == 1, kind == 0 ? REG_STATUS : REG_CONTROL, 0, forced, '0);
      end
    end

    $display("core_reset: %0d cases judged, %0d skipped, %0d failed, %0d of them with the bus held",
             cases, skipped, failures, hangs);
    if (failures == 0) begin
      $display("CORE RESET PASS");
    end else begin
      $display("CORE RESET FAIL");
    end
    $finish;
  end

endmodule
