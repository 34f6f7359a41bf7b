// Bank drain output register
module wcb_bank_drain_output
  import wcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   phase,

  // drain read in its compare result register, and its early line read
  input  logic                   s1_drain,
  input  logic                   line_read_done,
  input  logic [WAY_BITS-1:0]    s1_way,
  input  logic [NUM_WAYS*64-1:0] s1_word,

  // line and mask read from the SRAMs
  input  logic [LINE_BITS-1:0]   data_word,
  input  logic [LINE_BYTES-1:0]  mask_word,

  // drain response
  output logic                   drn_valid,
  output logic [LINE_BITS-1:0]   drn_data,
  output logic [LINE_BYTES-1:0]  drn_be,
  output logic [TAG_BITS-1:0]    drn_tag,
  output logic [CRC_BITS-1:0]    drn_crc,
  output logic [COUNT_BITS-1:0]  drn_count,
  input  logic                   drn_grant,

  // lines waiting for a grant, and a line that arrives at the next slot edge
  output logic [1:0]             drain_held,
  output logic                   drain_staged
);

  localparam int FIELD = 64;

  logic                  grant_q;
  logic                  s1_read_early;
  logic                  arrival;
  logic                  output_free;
  logic                  fresh_load;
  logic                  spare_move;
  logic                  output_load;
  logic                  output_clk;
  logic                  spare_valid;
  logic                  spare_load;
  logic                  spare_clk;
  logic [LINE_BITS-1:0]  spare_data;
  logic [LINE_BYTES-1:0] spare_be;
  logic [TAG_BITS-1:0]   spare_tag;
  logic [CRC_BITS-1:0]   spare_crc;
  logic [COUNT_BITS-1:0] spare_count;

  // capture the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= drn_grant;
    end
  end

  // A line read at the write edge after its issue arrives a cycle before the next slot edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_read_early <= 1'b0;
    end else if (phase) begin
      s1_read_early <= line_read_done;
    end
  end

  // The spare register takes a line that arrives while the output register waits for its grant,
  // and moves it up at the edge that empties the output register.
  assign arrival = s1_drain && (s1_read_early ? !phase : phase);
  assign drain_staged = s1_drain && !s1_read_early;
  assign output_free = !drn_valid || grant_q;
  assign spare_move = spare_valid && output_free;
  assign fresh_load = arrival && output_free && !spare_valid;
  assign output_load = fresh_load || spare_move;
  assign spare_load = arrival && (output_free ? spare_valid : !spare_valid);
  assign drain_held = 2'(drn_valid && !grant_q) + 2'(spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (output_load) begin
        drn_valid <= 1'b1;
      end else if (grant_q) begin
        drn_valid <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (spare_move) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // spare register
  wcb_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .test_mode(test_mode),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= data_word;
    spare_be <= mask_word;
    spare_tag <= s1_word[s1_way*FIELD + WORD_TAG_LSB +: TAG_BITS];
    spare_crc <= s1_word[s1_way*FIELD + WORD_CRC_LSB +: CRC_BITS];
    spare_count <= s1_word[s1_way*FIELD + WORD_COUNT_LSB +: COUNT_BITS];
  end

  // output register, loaded from the spare whenever the spare holds a line
  wcb_clock_gate u_load_gate (
    .clk      (clk),
    .enable   (output_load),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (spare_valid) begin
      drn_data <= spare_data;
      drn_be <= spare_be;
      drn_tag <= spare_tag;
      drn_crc <= spare_crc;
      drn_count <= spare_count;
    end else begin
      drn_data <= data_word;
      drn_be <= mask_word;
      drn_tag <= s1_word[s1_way*FIELD + WORD_TAG_LSB +: TAG_BITS];
      drn_crc <= s1_word[s1_way*FIELD + WORD_CRC_LSB +: CRC_BITS];
      drn_count <= s1_word[s1_way*FIELD + WORD_COUNT_LSB +: COUNT_BITS];
    end
  end

  // Arm the checks at the first reset. This flag has an initial value because gate-level runs
  // start every other flop, the reset register included, at any value. Synthesis removes it
  // together with the assertions.
  logic reset_seen = 1'b0;

  // check the grant protocol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(grant_q && !drn_valid));
      assert (!(spare_valid && !drn_valid));
      assert (!(arrival && !output_free && spare_valid));
    end
  end

endmodule
