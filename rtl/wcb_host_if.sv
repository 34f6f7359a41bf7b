// Host write interface
module wcb_host_if
  import wcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      early_rst_n,
  input  logic                      test_mode,
  input  logic                      accept_enable,

  // host writes
  input  logic                      host_valid,
  output logic                      host_ready,
  input  logic [ADDR_BITS-1:0]      host_addr,
  input  logic [LINE_BYTES-1:0]     host_be,
  input  logic [LINE_BITS-1:0]      host_data,

  // merge requests to the banks
  output logic [NUM_BANKS-1:0]      ing_valid,
  output logic [TAG_BITS-1:0]       ing_tag,
  output logic [SET_BITS-1:0]       ing_set,
  output logic [LINE_BYTES-1:0]     ing_be,
  output logic [LINE_BITS-1:0]      ing_data,
  input  logic [NUM_BANKS-1:0]      ing_credit,

  output logic                      idle,
  output logic                      count_write
);

  localparam int CREDIT_BITS = $clog2(INGRESS_DEPTH + 1);

  logic                                  accept;
  logic [BANK_BITS-1:0]                  bank;
  logic                                  data_clk;
  logic [NUM_BANKS-1:0]                  credit_return;
  logic [NUM_BANKS-1:0][CREDIT_BITS-1:0] credits;
  logic [NUM_BANKS-1:0][CREDIT_BITS-1:0] credits_next;
  logic                                  ready_next;
  logic [NUM_BANKS-1:0]                  at_zero;
  logic [NUM_BANKS-1:0]                  at_one;
  logic                                  credits_full;

  // hash before the input register so the credit is taken in the transfer cycle
  assign accept = host_valid && host_ready;
  assign bank = bank_of(host_addr);

  // count credits one cycle ahead
  always_comb begin
    credits_full = 1'b1;
    for (int k = 0; k < NUM_BANKS; k++) begin
      credits_next[k] = credits[k];
      if (credit_return[k]) begin
        credits_next[k] = credits_next[k] + 1'b1;
      end
      if (accept && bank == BANK_BITS'(k)) begin
        credits_next[k] = credits_next[k] - 1'b1;
      end
      if (credits[k] != CREDIT_BITS'(INGRESS_DEPTH)) begin
        credits_full = 1'b0;
      end
    end
  end

  // Drop host_ready when a bank would end the cycle without credit. Only the term for a
  // bank at one credit uses the hash, which keeps the rest off the host_addr path.
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      at_zero[k] = !credit_return[k] && credits[k] == '0;
      at_one[k] = !credit_return[k] && credits[k] == CREDIT_BITS'(1);
    end
  end

  assign ready_next = accept_enable && at_zero == '0 && !(accept && at_one[bank]);

  // credit counters and returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int k = 0; k < NUM_BANKS; k++) begin
        credits[k] <= CREDIT_BITS'(INGRESS_DEPTH);
      end
    end else begin
      credit_return <= ing_credit;
      for (int k = 0; k < NUM_BANKS; k++) begin
        credits[k] <= credits_next[k];
      end
    end
  end

  // host_ready falls on the first edge of a core reset
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      host_ready <= 1'b0;
    end else begin
      host_ready <= ready_next;
    end
  end

  // input register valid, one bank at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= '0;
      count_write <= 1'b0;
    end else begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        ing_valid[k] <= accept && bank == BANK_BITS'(k);
      end
      count_write <= accept;
    end
  end

  // Input register data, shared by the four banks. It loads in every cycle that host_ready is
  // high, whether or not host_valid is, and a bank reads it only behind ing_valid. The gate's
  // enable is then a register, where host_valid through accept missed the gate's setup after
  // layout (85.7 ps at SS): the port's budget leaves no room for the wire to gates that stand
  // ahead of 600 registers in the clock tree.
  wcb_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (host_ready),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    ing_tag <= host_addr[ADDR_BITS-1 -: TAG_BITS];
    ing_set <= host_addr[SET_BITS+1:2];
    ing_be <= host_be;
    ing_data <= host_data;
  end

  assign idle = credits_full && ing_valid == '0 && credit_return == '0;

  // Arm the checks at the first reset. This flag has an initial value because gate-level runs
  // start every other flop, the reset register included, at any value. Synthesis removes it
  // together with the assertions.
  logic reset_seen = 1'b0;

  // credit underflow and overflow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        assert (!(accept && bank == BANK_BITS'(k) && credits[k] == '0));
        assert (credits_next[k] <= CREDIT_BITS'(INGRESS_DEPTH));
      end
    end
  end

endmodule
