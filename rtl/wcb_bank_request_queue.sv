// Bank drain and release request queue
module wcb_bank_request_queue
  import wcb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // requests from the top
  input  logic                drq_valid,
  input  logic                drq_release,
  input  logic [SET_BITS-1:0] drq_set,
  input  logic [WAY_BITS-1:0] drq_way,
  output logic                drq_credit,

  // oldest request
  output logic                head_valid,
  output logic                head_release,
  output logic [SET_BITS-1:0] head_set,
  output logic [WAY_BITS-1:0] head_way,
  input  logic                pop,

  output logic                empty
);

  localparam int DEPTH = DRQ_QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                valid_q;
  logic                release_q;
  logic [SET_BITS-1:0] set_q;
  logic [WAY_BITS-1:0] way_q;

  logic [INDEX_BITS-1:0]  tail;
  logic [INDEX_BITS-1:0]  head;
  logic [COUNT_WIDTH-1:0] count;

  logic                entry_release [DEPTH];
  logic [SET_BITS-1:0] entry_set [DEPTH];
  logic [WAY_BITS-1:0] entry_way [DEPTH];

  // capture the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= drq_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_q <= drq_release;
    set_q <= drq_set;
    way_q <= drq_way;
  end

  // store
  always_ff @(posedge clk) begin
    if (valid_q) begin
      entry_release[tail] <= release_q;
      entry_set[tail] <= set_q;
      entry_way[tail] <= way_q;
    end
  end

  // An empty queue presents the request from its pin register, a cycle before it is stored.
  assign head_valid = count != '0 || valid_q;
  assign head_release = count == '0 ? release_q : entry_release[head];
  assign head_set = count == '0 ? set_q : entry_set[head];
  assign head_way = count == '0 ? way_q : entry_way[head];
  assign empty = count == '0 && !valid_q;

  // pointers and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      drq_credit <= 1'b0;
    end else begin
      if (valid_q) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + COUNT_WIDTH'(valid_q) - COUNT_WIDTH'(pop);
      drq_credit <= pop;
    end
  end

  // Arm the checks at the first reset. This flag has an initial value because gate-level runs
  // start every other flop, the reset register included, at any value. Synthesis removes it
  // together with the assertions.
  logic reset_seen = 1'b0;

  // check the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(valid_q && count == COUNT_WIDTH'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end

endmodule
