// Drain response merge
module wcb_drain_merge
  import wcb_pkg::*;
#(
  parameter int NUM_VERIFY = 16,
  parameter int INDEX_BITS = $clog2(NUM_VERIFY)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  // bank drain responses
  input  logic [NUM_BANKS-1:0]                 drn_valid,
  input  logic [NUM_BANKS-1:0][LINE_BITS-1:0]  drn_data,
  input  logic [NUM_BANKS-1:0][LINE_BYTES-1:0] drn_be,
  input  logic [NUM_BANKS-1:0][TAG_BITS-1:0]   drn_tag,
  input  logic [NUM_BANKS-1:0][CRC_BITS-1:0]   drn_crc,
  input  logic [NUM_BANKS-1:0][COUNT_BITS-1:0] drn_count,
  output logic [NUM_BANKS-1:0]                 drn_grant,

  // line order
  input  logic                                 global_valid,
  input  logic [BANK_BITS-1:0]                 global_bank,
  input  logic [INDEX_BITS-1:0]                global_entry,
  output logic                                 global_pop,
  input  logic                                 south_valid,
  input  logic                                 south_bank,
  output logic                                 south_pop,

  // north merge point, held in the media output register
  input  logic                                 line_free,
  output logic                                 line_offered,
  output logic                                 line_capture,
  output logic [LINE_BITS-1:0]                 line_data,
  output logic [LINE_BYTES-1:0]                line_be,
  output logic [TAG_BITS-1:0]                  line_tag,
  output logic [CRC_BITS-1:0]                  line_crc,
  output logic [COUNT_BITS-1:0]                line_count,
  output logic [BANK_BITS-1:0]                 line_bank,
  output logic [INDEX_BITS-1:0]                line_entry,

  output logic                                 idle
);

  localparam int RECORD_BITS = LINE_BITS + LINE_BYTES + TAG_BITS + CRC_BITS + COUNT_BITS;

  logic [NUM_BANKS-1:0][RECORD_BITS-1:0] bank_record;
  logic [NUM_BANKS-1:0]                  offered;
  logic [NUM_BANKS-1:0]                  grant_delayed;
  logic                                  south_full;
  logic                                  south_source;
  logic [RECORD_BITS-1:0]                south_record;
  logic                                  south_capture;
  logic                                  south_clk;
  logic [RECORD_BITS-1:0]                north_record;

  // ignore a granted bank until it has dropped drn_valid two edges later
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      bank_record[k] = {drn_data[k], drn_be[k], drn_tag[k], drn_crc[k], drn_count[k]};
      offered[k] = drn_valid[k] && !drn_grant[k] && !grant_delayed[k];
    end
  end

  // south merge register for banks 2 and 3
  assign south_capture = !south_full && south_valid && offered[{1'b1, south_bank}];
  assign south_pop = south_capture;

  wcb_clock_gate u_south_gate (
    .clk      (clk),
    .enable   (!south_full && south_valid),
    .test_mode(test_mode),
    .gated_clk(south_clk)
  );

  always_ff @(posedge south_clk) begin
    south_record <= (bank_record[2] & {RECORD_BITS{!south_bank}}) | (bank_record[3] & {RECORD_BITS{south_bank}});
    south_source <= south_bank;
  end

  // north merge point in global drain order
  always_comb begin
    if (global_bank[1]) begin
      line_offered = global_valid && south_full;
    end else begin
      line_offered = global_valid && offered[global_bank];
    end
  end

  assign line_capture = line_free && line_offered;

  assign global_pop = line_capture;

  // select as an AND-OR so that each bit maps to one complex gate
  always_comb begin
    north_record = '0;
    if (global_bank == 2'd0) begin
      north_record = north_record | bank_record[0];
    end
    if (global_bank == 2'd1) begin
      north_record = north_record | bank_record[1];
    end
    if (global_bank[1]) begin
      north_record = north_record | south_record;
    end
  end

  assign {line_data, line_be, line_tag, line_crc, line_count} = north_record;
  assign line_bank = global_bank;
  assign line_entry = global_entry;

  // register states and grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_full <= 1'b0;
      drn_grant <= '0;
      grant_delayed <= '0;
    end else begin
      if (south_capture) begin
        south_full <= 1'b1;
      end else if (line_capture && global_bank[1]) begin
        south_full <= 1'b0;
      end
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (k < 2) begin
          drn_grant[k] <= line_capture && global_bank == BANK_BITS'(k);
        end else begin
          drn_grant[k] <= south_capture && south_bank == k[0];
        end
      end
      grant_delayed <= drn_grant;
    end
  end

  assign idle = !south_full && drn_grant == '0 && grant_delayed == '0;

  // Arm the checks at the first reset. This flag has an initial value because gate-level runs
  // start every other flop, the reset register included, at any value. Synthesis removes it
  // together with the assertions.
  logic reset_seen = 1'b0;

  // the south register holds the bank that the global order expects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(line_capture && global_bank[1] && south_source != global_bank[0]));
    end
  end

endmodule
