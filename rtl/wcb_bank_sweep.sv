// Bank sweep walk
module wcb_bank_sweep
  import wcb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phase,
  input  logic                ready,

  // flush pins
  input  logic                flush_req,
  input  logic [15:0]         flush_interval,
  output logic                flush_busy,

  // walk state for the arbiter
  output logic                sweep_pending,
  output logic                sweep_urgent,
  output logic [SET_BITS-1:0] sweep_set,
  input  logic                sweep_taken,

  // a step has left no more to seal in its set
  input  logic                step_done,
  input  logic [SET_BITS-1:0] step_set,

  // writes entering and leaving the input queue
  input  logic                write_valid,
  input  logic                write_merged
);

  localparam int STARVE_LIMIT = 15;
  localparam int QUEUE_BITS = $clog2(INGRESS_DEPTH + 1);

  logic                  flush_req_q;
  logic [15:0]           interval_q;
  logic [15:0]           countdown;
  logic [3:0]            starve;
  logic                  timer_expired;
  logic                  command;
  logic                  start;
  logic                  advance;
  logic                  write_valid_q;
  logic [QUEUE_BITS-1:0] queued;
  logic [QUEUE_BITS-1:0] queued_next;
  logic [QUEUE_BITS-1:0] owed;
  logic [QUEUE_BITS-1:0] owed_next;
  logic                  owed_clear;

  // capture the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_req_q <= 1'b0;
      interval_q <= 16'd0;
      write_valid_q <= 1'b0;
    end else begin
      flush_req_q <= flush_req;
      interval_q <= flush_interval;
      write_valid_q <= write_valid;
    end
  end

  // Count the input queue as the ingress does, so that a flush command knows how many
  // writes were transferred before it.
  assign queued_next = queued + QUEUE_BITS'(write_valid_q) - QUEUE_BITS'(write_merged);

  // A walk that a command starts holds its steps until those writes have merged. A write
  // that waits at a full set for a release would otherwise open its line behind the walk.
  assign command = ready && flush_req_q;
  assign owed_next = command ? queued_next : owed - QUEUE_BITS'(write_merged && !owed_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      owed <= '0;
      owed_clear <= 1'b1;
    end else begin
      queued <= queued_next;
      owed <= owed_next;
      owed_clear <= owed_next == '0;
    end
  end

  // The interval counts from the end of the previous walk, so walks never overlap.
  assign timer_expired = interval_q != 16'd0 && countdown[15:1] == 15'd0;
  assign start = command || (ready && !flush_busy && timer_expired);

  // A step advances the walk only if it read the current set after the owed merges.
  // Two steps can be in flight on one set, and a stale step must not skip the next set
  // after a restart.
  assign advance = step_done && step_set == sweep_set && owed_clear;

  assign sweep_pending = flush_busy && owed_clear;
  assign sweep_urgent = starve == 4'(STARVE_LIMIT);

  // walk over the sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
      sweep_set <= '0;
    end else if (!ready) begin
      flush_busy <= 1'b0;
    end else if (start) begin
      flush_busy <= 1'b1;
      sweep_set <= '0;
    end else if (advance) begin
      flush_busy <= sweep_set != SET_BITS'(NUM_SETS - 1);
      sweep_set <= sweep_set + 1'b1;
    end
  end

  // count the interval down between walks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      countdown <= 16'd0;
    end else if (!ready || flush_busy || start || interval_q == 16'd0) begin
      countdown <= interval_q;
    end else begin
      countdown <= countdown - 16'd1;
    end
  end

  // count slots that went to other operations during the walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve <= 4'd0;
    end else if (!sweep_pending || sweep_taken) begin
      starve <= 4'd0;
    end else if (!phase && !sweep_urgent) begin
      starve <= starve + 4'd1;
    end
  end

endmodule
