// Core-side registers
module wcb_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // register access from the fabric side
  input  logic        access_valid,
  input  logic [36:0] access_request,
  output logic [31:0] access_response,

  // configuration copy from the fabric side
  input  logic        config_valid,
  input  logic [22:0] config_data,

  // configuration and commands
  output logic        flush_pulse,
  output logic [15:0] sweep_interval,
  output logic [2:0]  retry_limit,
  output logic [3:0]  bist_backgrounds,
  output logic        bist_request,

  // BIST controller
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [24:0] bist_fail,
  input  logic        bist_refused,

  // status and events
  input  logic        buffer_empty,
  input  logic        banks_ready,
  input  logic        flush_busy,
  input  logic        sequence_gap,
  input  logic        count_write,
  input  logic        count_ack,
  input  logic        count_ack_error,
  input  logic        count_replay,
  input  logic        count_dropped
);

  // register offsets, in words
  localparam logic [3:0] INDEX_CONTROL = 4'h1;
  localparam logic [3:0] INDEX_STATUS = 4'h5;
  localparam logic [3:0] INDEX_BIST_FAIL = 4'h6;
  localparam logic [3:0] INDEX_WRITES = 4'h8;
  localparam logic [3:0] INDEX_ACKS = 4'h9;
  localparam logic [3:0] INDEX_ACK_ERRORS = 4'hA;
  localparam logic [3:0] INDEX_REPLAYS = 4'hB;
  localparam logic [3:0] INDEX_DROPPED = 4'hC;

  // defaults until the first copy
  localparam logic [15:0] SWEEP_INTERVAL_DEFAULT = 16'h1000;
  localparam logic [2:0] RETRY_LIMIT_DEFAULT = 3'd2;
  localparam logic [3:0] BIST_BACKGROUNDS_DEFAULT = 4'hF;

  logic        access_write;
  logic [3:0]  access_index;
  logic [31:0] access_data;
  logic        control_write;
  logic        status_write;
  logic        flush_write;
  logic        start_write;
  logic        flush_held;
  logic        bist_pending;
  logic        refused_q;
  logic        sequence_gap_q;
  logic [4:0]  events_q;
  logic [31:0] writes_q;
  logic [31:0] acks_q;
  logic [31:0] ack_errors_q;
  logic [31:0] replays_q;
  logic [31:0] dropped_q;
  logic [31:0] status;

  assign access_write = access_request[36];
  assign access_index = access_request[35:32];
  assign access_data = access_request[31:0];
  assign control_write = access_valid && access_write && (access_index == INDEX_CONTROL);
  assign status_write = access_valid && access_write && (access_index == INDEX_STATUS);
  assign flush_write = control_write && access_data[0];
  assign start_write = control_write && access_data[1];

  // take the configuration copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_interval <= SWEEP_INTERVAL_DEFAULT;
      retry_limit <= RETRY_LIMIT_DEFAULT;
      bist_backgrounds <= BIST_BACKGROUNDS_DEFAULT;
    end else if (config_valid) begin
      sweep_interval <= config_data[15:0];
      retry_limit <= config_data[18:16];
      bist_backgrounds <= config_data[22:19];
    end
  end

  // Hold a FLUSH while a BIST start is checked or runs, so that no walk reaches a bank ahead
  // of the start. After a refusal it goes out at once, and after a run the banks, still
  // clearing their tags, ignore it.
  assign bist_pending = start_write || bist_request || bist_busy;

  // send the commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pulse <= 1'b0;
      flush_held <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      flush_pulse <= (flush_write || flush_held) && !bist_pending;
      flush_held <= (flush_write || flush_held) && bist_pending;
      bist_request <= start_write;
    end
  end

  // hold sticky status, write 1 to clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
      sequence_gap_q <= 1'b0;
    end else begin
      if (bist_refused) begin
        refused_q <= 1'b1;
      end else if (status_write && access_data[8]) begin
        refused_q <= 1'b0;
      end
      if (sequence_gap) begin
        sequence_gap_q <= 1'b1;
      end else if (status_write && access_data[9]) begin
        sequence_gap_q <= 1'b0;
      end
    end
  end

  // register the event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= 5'd0;
    end else begin
      events_q <= {count_dropped, count_replay, count_ack_error, count_ack, count_write};
    end
  end

  // count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_q <= 32'd0;
      acks_q <= 32'd0;
      ack_errors_q <= 32'd0;
      replays_q <= 32'd0;
      dropped_q <= 32'd0;
    end else begin
      writes_q <= writes_q + 32'(events_q[0]);
      acks_q <= acks_q + 32'(events_q[1]);
      ack_errors_q <= ack_errors_q + 32'(events_q[2]);
      replays_q <= replays_q + 32'(events_q[3]);
      dropped_q <= dropped_q + 32'(events_q[4]);
    end
  end

  // read back
  assign status = {22'd0, sequence_gap_q, refused_q, 2'd0, |bist_fail, bist_done, bist_busy, buffer_empty, flush_busy, banks_ready && !bist_busy};

  always_comb begin
    unique case (access_index)
      INDEX_STATUS: access_response = status;
      INDEX_BIST_FAIL: access_response = {7'd0, bist_fail};
      INDEX_WRITES: access_response = writes_q;
      INDEX_ACKS: access_response = acks_q;
      INDEX_ACK_ERRORS: access_response = ack_errors_q;
      INDEX_REPLAYS: access_response = replays_q;
      INDEX_DROPPED: access_response = dropped_q;
      default: access_response = 32'd0;
    endcase
  end

endmodule
