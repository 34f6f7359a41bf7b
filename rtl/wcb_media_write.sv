// Media write port
module wcb_media_write
  import wcb_pkg::*;
#(
  parameter int NUM_VERIFY = 16,
  parameter int INDEX_BITS = $clog2(NUM_VERIFY)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  early_rst_n,
  input  logic                  test_mode,

  // line selected at the north merge point
  input  logic                  line_expected,
  input  logic                  line_offered,
  input  logic                  line_capture,
  input  logic [LINE_BITS-1:0]  line_data,
  input  logic [LINE_BYTES-1:0] line_be,
  input  logic [TAG_BITS-1:0]   line_tag,
  input  logic [CRC_BITS-1:0]   line_crc,
  input  logic [COUNT_BITS-1:0] line_count,
  input  logic [BANK_BITS-1:0]  line_bank,
  input  logic [INDEX_BITS-1:0] line_entry,
  output logic                  line_free,

  // verify entry lookups and fill
  output logic [INDEX_BITS-1:0] entry_index,
  input  logic [SET_BITS-1:0]   entry_set,
  input  logic [SEQ_BITS-1:0]   entry_seq,
  output logic                  written_valid,
  output logic [INDEX_BITS-1:0] written_index,
  output logic [TAG_BITS-1:0]   written_tag,
  output logic [LINE_BYTES-1:0] written_mask,
  output logic [CRC_BITS-1:0]   written_crc,
  output logic [COUNT_BITS-1:0] written_count,

  // media write
  output logic                  media_wr_valid,
  input  logic                  media_wr_ready,
  output logic                  media_wr_seal,
  output logic [ADDR_BITS-1:0]  media_wr_addr,
  output logic [LINE_BYTES-1:0] media_wr_be,
  output logic [LINE_BITS-1:0]  media_wr_data,

  output logic                  idle
);

  localparam int RECORD_BITS = ADDR_BITS + SEQ_BITS + CRC_BITS;

  logic                   data_beat;
  logic                   data_done;
  logic                   beat_clk;
  logic                   side_clk;
  logic [CRC_BITS-1:0]    held_crc;
  logic [COUNT_BITS-1:0]  held_count;
  logic [INDEX_BITS-1:0]  held_entry;
  logic [SEQ_BITS-1:0]    held_seq;
  logic [RECORD_BITS-1:0] seal_record;
  logic                   beat_open;
  (* keep *) logic        line_if_ready;
  (* keep *) logic        line_if_waiting;
  (* keep *) logic        beat_if_ready;
  (* keep *) logic        line_load;
  (* keep *) logic        beat_load;

  // the output register is the north merge point and takes a line as the seal beat leaves
  assign data_beat = media_wr_valid && !media_wr_seal;
  assign data_done = data_beat && media_wr_ready;
  assign line_free = !media_wr_valid || (media_wr_seal && media_wr_ready);

  // drop the beat on the first edge of a core reset
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      media_wr_valid <= 1'b0;
      media_wr_seal <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      written_valid <= line_capture;
      if (line_capture) begin
        media_wr_valid <= 1'b1;
        media_wr_seal <= 1'b0;
      end else if (data_done) begin
        media_wr_seal <= 1'b1;
      end else if (line_free) begin
        media_wr_valid <= 1'b0;
        media_wr_seal <= 1'b0;
      end
    end
  end

  // look up set and sequence of the line to be captured
  assign entry_index = line_entry;
  assign seal_record = {held_crc, held_seq, media_wr_addr};

  // Beat register holds the line, then its seal record. The gate opens for every cycle of a data
  // beat and for every cycle in which a line could be captured. The register's next value is
  // formed first for each value of media_wr_ready, in kept nets, and media_wr_ready picks between
  // the two in the last mux ahead of each register, since its input budget leaves only the fan-out
  // to 600 registers: with media_wr_ready in the gate's enable the port missed the gate's setup by
  // 55.2 ps (run W10), through line_capture ahead of the muxes by 78.5 ps (run T28), and with the
  // choice written last but folded by synthesis into the logic ahead of it, five gates deep, by
  // 65.5 ps (run T29).
  assign beat_open = data_beat || (line_expected && (!media_wr_valid || media_wr_seal));

  wcb_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (beat_open),
    .test_mode(test_mode),
    .gated_clk(beat_clk)
  );

  // A line loads when the register is free, or holds a seal beat that leaves now; the seal
  // record loads as a data beat leaves. Each load is formed first for either value of
  // media_wr_ready in kept nets, and media_wr_ready then selects in one gate: synthesis takes
  // every input to arrive at the clock edge, and without the kept nets it put the port ahead of
  // the drain merge's line offer, four gates from the load.
  assign line_if_ready = line_offered && !data_beat;
  assign line_if_waiting = line_offered && !media_wr_valid;
  assign beat_if_ready = data_beat || line_if_ready;
  assign line_load = media_wr_ready ? line_if_ready : line_if_waiting;
  assign beat_load = media_wr_ready ? beat_if_ready : line_if_waiting;

  always_ff @(posedge beat_clk) begin
    if (beat_load) begin
      if (data_beat) begin
        media_wr_data <= {{(LINE_BITS - RECORD_BITS){1'b0}}, seal_record};
        media_wr_be <= '0;
      end else begin
        media_wr_data <= line_data;
        media_wr_be <= line_be;
      end
    end
    if (line_load) begin
      media_wr_addr <= line_address(line_bank, line_tag, entry_set);
    end
  end

  // CRC, count, entry and sequence of the line in the register. As for the beat register,
  // media_wr_ready reaches them through line_free in their input, not in the gate's enable.
  wcb_clock_gate u_side_gate (
    .clk      (clk),
    .enable   (line_expected && (!media_wr_valid || media_wr_seal)),
    .test_mode(test_mode),
    .gated_clk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (line_free) begin
      held_crc <= line_crc;
      held_count <= line_count;
      held_entry <= line_entry;
      held_seq <= entry_seq;
    end
  end

  // fill the verify entry a cycle after the capture, while the data beat is still held
  assign written_index = held_entry;
  assign written_tag = media_wr_addr[ADDR_BITS-1 -: TAG_BITS];
  assign written_mask = media_wr_be;
  assign written_crc = held_crc;
  assign written_count = held_count;

  assign idle = !media_wr_valid;

  // Arm the checks at the first reset. This flag has an initial value because gate-level runs
  // start every other flop, the reset register included, at any value. Synthesis removes it
  // together with the assertions.
  logic reset_seen = 1'b0;

  // capture only into a free register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(line_capture && !line_free));
    end
  end

endmodule
