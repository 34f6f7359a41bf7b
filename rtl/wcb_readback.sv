// Readback check
module wcb_readback
  import wcb_pkg::*;
#(
  parameter int NUM_VERIFY = 16,
  parameter int INDEX_BITS = $clog2(NUM_VERIFY),
  parameter int RETRY_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  early_rst_n,
  input  logic                  test_mode,
  input  logic                  accept_enable,
  input  logic [RETRY_BITS-1:0] retry_limit,

  // media readback
  input  logic                  media_rd_valid,
  output logic                  media_rd_ready,
  input  logic [SEQ_BITS-1:0]   media_rd_seq,
  input  logic [ADDR_BITS-1:0]  media_rd_addr,
  input  logic [LINE_BITS-1:0]  media_rd_data,

  // verify table lookups
  output logic [SEQ_BITS-1:0]   lookup_seq,
  input  logic [NUM_VERIFY-1:0] lookup_hit,
  input  logic [LINE_BYTES-1:0] lookup_mask,
  output logic [NUM_VERIFY-1:0] check_select,
  input  logic [BANK_BITS-1:0]  check_bank,
  input  logic [SET_BITS-1:0]   check_set,
  input  logic [WAY_BITS-1:0]   check_way,
  input  logic [TAG_BITS-1:0]   check_tag,
  input  logic [CRC_BITS-1:0]   check_crc,
  input  logic [COUNT_BITS-1:0] check_count,
  input  logic [RETRY_BITS-1:0] check_retries,

  // release and free, or replay
  output logic                  release_valid,
  output logic                  replay_valid,
  output logic [NUM_VERIFY-1:0] outcome_select,
  output logic [INDEX_BITS-1:0] outcome_index,
  output logic [BANK_BITS-1:0]  outcome_bank,
  output logic [SET_BITS-1:0]   outcome_set,
  output logic [WAY_BITS-1:0]   outcome_way,

  // acknowledgments
  output logic                  ack_valid,
  output logic [ADDR_BITS-1:0]  ack_addr,
  output logic [COUNT_BITS-1:0] ack_writes,
  output logic                  ack_error,

  output logic                  count_ack,
  output logic                  count_ack_error,
  output logic                  count_replay,
  output logic                  count_dropped,
  output logic                  idle
);

  logic                   accept;
  logic                   input_clk;
  logic                   input_valid;
  logic [SEQ_BITS-1:0]    input_seq;
  logic [ADDR_BITS-1:0]   input_addr;
  logic [LINE_BITS-1:0]   input_data;
  logic [NUM_VERIFY-1:0]  outcome_kill;
  logic                   match_valid;
  logic [NUM_VERIFY-1:0]  match_select;
  logic [ADDR_BITS-1:0]   match_addr;
  logic [LINE_BYTES-1:0]  match_mask;
  logic [LINE_BITS-1:0]   match_data;
  logic [LINE_BITS-1:0]   masked_data;
  logic                   crc_valid;
  logic [NUM_VERIFY-1:0]  crc_select;
  logic [ADDR_BITS-1:0]   returned_addr;
  logic [CRC_BITS-1:0]    expected_crc;
  logic [RETRY_BITS-1:0]  retries;
  logic [BANK_BITS-1:0]   crc_bank;
  logic [SET_BITS-1:0]    crc_set;
  logic [WAY_BITS-1:0]    crc_way;
  logic [ADDR_BITS-1:0]   crc_addr;
  logic [COUNT_BITS-1:0]  crc_count;
  logic [CRC_BITS-1:0]    crc;
  logic                   check_hit;
  logic                   line_ok;
  logic                   retry_left;
  logic                   outcome_error;
  logic                   outcome_drop;
  logic [ADDR_BITS-1:0]   outcome_addr;
  logic [COUNT_BITS-1:0]  outcome_count;

  // media_rd_ready falls on the first edge of a core reset
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      media_rd_ready <= 1'b0;
    end else begin
      media_rd_ready <= accept_enable;
    end
  end

  // input register
  assign accept = media_rd_valid && media_rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Input register data. It loads in every cycle that media_rd_ready is high, whether or not
  // media_rd_valid is, and the stages after it read it only behind input_valid. The gate's enable
  // is then a register, where media_rd_valid through accept missed the gate's setup at the tree
  // stage (84.5 ps at SS, run T29): the port's budget leaves no room for the wire to gates that
  // stand ahead of 570 registers in the clock tree.
  wcb_clock_gate u_input_gate (
    .clk      (clk),
    .enable   (media_rd_ready),
    .test_mode(test_mode),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_seq <= media_rd_seq;
    input_addr <= media_rd_addr;
    input_data <= media_rd_data;
  end

  // drop matches on the entry that the outcome stage frees or replays now
  assign outcome_kill = (release_valid || replay_valid) ? outcome_select : '0;

  // match by sequence
  assign lookup_seq = input_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_select <= lookup_hit & ~outcome_kill;
    match_addr <= input_addr;
    match_mask <= lookup_mask;
    match_data <= input_data;
  end

  // zero the bytes outside the mask in front of the CRC, which has room for it
  always_comb begin
    for (int b = 0; b < LINE_BYTES; b++) begin
      masked_data[8*b +: 8] = match_data[8*b +: 8] & {8{match_mask[b]}};
    end
  end

  // CRC in two stages, entry fields beside the first
  wcb_crc32c #(
    .STAGES(2)
  ) u_crc (
    .clk     (clk),
    .in_valid(match_valid),
    .data    (masked_data),
    .crc     (crc)
  );

  assign check_select = match_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    crc_select <= match_select & ~outcome_kill;
    returned_addr <= match_addr;
    expected_crc <= check_crc;
    retries <= check_retries;
    crc_bank <= check_bank;
    crc_set <= check_set;
    crc_way <= check_way;
    crc_addr <= line_address(check_bank, check_tag, check_set);
    crc_count <= check_count;
  end

  // compare and decide
  assign check_hit = crc_select != '0 && (crc_select & outcome_kill) == '0;
  assign line_ok = returned_addr == crc_addr && crc == expected_crc;
  assign retry_left = retries < retry_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      replay_valid <= 1'b0;
      outcome_drop <= 1'b0;
    end else begin
      release_valid <= crc_valid && check_hit && (line_ok || !retry_left);
      replay_valid <= crc_valid && check_hit && !line_ok && retry_left;
      outcome_drop <= crc_valid && !check_hit;
    end
  end

  always_ff @(posedge clk) begin
    outcome_select <= crc_select;
    outcome_bank <= crc_bank;
    outcome_set <= crc_set;
    outcome_way <= crc_way;
    outcome_error <= !line_ok;
    outcome_addr <= crc_addr;
    outcome_count <= crc_count;
  end

  // entry number for the order FIFO
  always_comb begin
    outcome_index = '0;
    for (int i = 0; i < NUM_VERIFY; i++) begin
      if (outcome_select[i]) begin
        outcome_index = INDEX_BITS'(i);
      end
    end
  end

  // acknowledgment output register and counter pulses, cleared on the first edge of a core reset
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      ack_valid <= 1'b0;
      ack_error <= 1'b0;
      count_ack <= 1'b0;
      count_ack_error <= 1'b0;
      count_replay <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      ack_valid <= release_valid;
      ack_error <= release_valid && outcome_error;
      count_ack <= release_valid && !outcome_error;
      count_ack_error <= release_valid && outcome_error;
      count_replay <= replay_valid;
      count_dropped <= outcome_drop;
    end
  end

  always_ff @(posedge clk) begin
    ack_addr <= outcome_addr;
    ack_writes <= outcome_count;
  end

  assign idle = !input_valid && !match_valid && !crc_valid && !release_valid && !replay_valid;

endmodule
