// Bank tag clear, BIST start and status
module wcb_bank_control
  import wcb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phase,

  // BIST
  input  logic                bist_start,
  input  logic                engine_running,
  input  logic                engine_done,
  output logic                bist_go,

  // ways in use
  input  logic                way_allocated,
  input  logic                way_released,

  // queues, FIFO, pipeline and drain register all empty
  input  logic                idle,

  // tag clear
  output logic                clear_write,
  output logic [SET_BITS-1:0] clear_set,

  output logic                ready,
  output logic                flush_empty
);

  localparam int LIVE_WIDTH = $clog2(NUM_SETS * NUM_WAYS + 1);

  logic                  bist_start_q;
  logic                  clearing;
  logic                  bist_armed;
  logic                  bist_finish;
  logic                  accept;
  logic                  empty;
  logic [LIVE_WIDTH-1:0] live_ways;

  // capture the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  // count ways other than INVALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_ways <= '0;
    end else begin
      live_ways <= live_ways + LIVE_WIDTH'(way_allocated) - LIVE_WIDTH'(way_released);
    end
  end

  assign empty = idle && live_ways == '0;
  assign accept = bist_start_q && ready && empty;

  // The engine drops running and raises done together, a cycle or more after start.
  assign bist_finish = bist_armed && !engine_running && engine_done;

  // Write every set word to INVALID in the write cycles, one word per slot, after
  // reset and after BIST, before the bank is ready.
  assign clear_write = clearing && !phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
      ready <= 1'b0;
      bist_armed <= 1'b0;
      bist_go <= 1'b0;
      flush_empty <= 1'b0;
    end else begin
      bist_go <= accept;
      bist_armed <= (bist_armed || bist_go) && !bist_finish;
      flush_empty <= ready && empty && !accept;
      if (accept) begin
        ready <= 1'b0;
      end else if (bist_finish) begin
        clearing <= 1'b1;
      end else if (clear_write) begin
        clear_set <= clear_set + 1'b1;
        clearing <= clear_set != SET_BITS'(NUM_SETS - 1);
        ready <= clear_set == SET_BITS'(NUM_SETS - 1);
      end
    end
  end

  // Arm the checks at the first reset. This flag has an initial value because gate-level runs
  // start every other flop, the reset register included, at any value. Synthesis removes it
  // together with the assertions.
  logic reset_seen = 1'b0;

  // check the way count and the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(way_allocated && live_ways == LIVE_WIDTH'(NUM_SETS * NUM_WAYS)));
      assert (!(way_released && live_ways == '0));
      assert (!(bist_start_q && !accept));
    end
  end

endmodule
