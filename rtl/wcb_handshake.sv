// Four-phase handshake crossing
module wcb_handshake #(
  parameter int REQUEST_BITS = 1,
  parameter int RESPONSE_BITS = 1
) (
  // source side
  input  logic                     src_clk,
  input  logic                     src_rst_n,
  input  logic                     src_peer_running,
  input  logic                     src_start,
  input  logic [REQUEST_BITS-1:0]  src_request,
  output logic                     src_ready,
  output logic                     src_busy,
  output logic                     src_done,
  output logic                     src_abort,
  output logic [RESPONSE_BITS-1:0] src_response,

  // destination side
  input  logic                     dst_clk,
  input  logic                     dst_rst_n,
  input  logic                     dst_peer_running,
  output logic                     dst_valid,
  output logic [REQUEST_BITS-1:0]  dst_request,
  input  logic [RESPONSE_BITS-1:0] dst_response
);

  logic                     request_q;
  logic [REQUEST_BITS-1:0]  request_data_q;
  logic                     request_sync;
  logic                     acknowledge_q;
  logic [RESPONSE_BITS-1:0] response_q;
  logic                     acknowledge_sync;
  logic                     capture;

  // synchronize both flags
  wcb_sync u_request_sync (
    .clk(dst_clk),
    .d  (request_q),
    .q  (request_sync)
  );

  wcb_sync u_acknowledge_sync (
    .clk(src_clk),
    .d  (acknowledge_q),
    .q  (acknowledge_sync)
  );

  // Derive the source flags. Each peer-running input must change only on edges of its own side's
  // clock, because it reaches several flops in the cycle in which it changes.
  assign src_ready = !request_q && !acknowledge_sync && src_peer_running;
  assign src_busy = request_q;
  assign src_done = request_q && acknowledge_sync && src_peer_running;
  assign src_abort = request_q && !src_peer_running;
  assign src_response = response_q;

  // raise and drop the request
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request_q <= 1'b0;
    end else begin
      if (src_start) begin
        request_q <= 1'b1;
      end else if (src_done || src_abort) begin
        request_q <= 1'b0;
      end
    end
  end

  // Arm the checks at the first reset. This flag has an initial value because gate-level runs
  // start every other flop, the reset register included, at any value. Synthesis removes it
  // together with the assertions.
  logic reset_seen = 1'b0;

  // check the request start
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      reset_seen <= 1'b1;
    end
    if (src_rst_n && reset_seen) begin
      assert (!(src_start && !src_ready));
    end
  end

  // Keep the request data out of reset. It must stay stable while the destination may still
  // see the request up, which can outlast a reset of the source by two destination cycles.
  always_ff @(posedge src_clk) begin
    if (src_start) begin
      request_data_q <= src_request;
    end
  end

  // take a new request
  assign capture = request_sync && !acknowledge_q && !dst_valid;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n || !dst_peer_running) begin
      dst_valid <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      dst_valid <= capture;
      if (dst_valid) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // capture the request, hold the response
  always_ff @(posedge dst_clk) begin
    if (capture) begin
      dst_request <= request_data_q;
    end
    if (dst_valid) begin
      response_q <= dst_response;
    end
  end

endmodule
