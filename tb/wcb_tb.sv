// Whewellite-WCB top-level testbench
`timescale 1ns/1ps

module wcb_tb;

  import wcb_pkg::*;
  import wcb_tb_pkg::*;

  localparam real FAB_PERIOD_NS = 2.5;
  localparam real MIN_RESET_NS = 20.0;
  localparam int TAG_CLEAR_CYCLES = 128;
  localparam int BIST_CYCLE_LIMIT = 30000;
  localparam int BIST_MIN_CYCLES = 2560;
  localparam int BIST_ONE_BACKGROUND_CYCLES = 2563;
  localparam int BIST_SETTLE_LIMIT = BIST_ONE_BACKGROUND_CYCLES + 1000;
  localparam int MAX_ERRORS = 10;

  // outcomes of a BIST start
  localparam int START_RAN = 0;
  localparam int START_REFUSED = 1;
  localparam int START_HUNG = 2;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  // host writes
  logic                  host_valid = 1'b0;
  logic                  host_ready;
  logic [ADDR_BITS-1:0]  host_addr = '0;
  logic [LINE_BYTES-1:0] host_be = '0;
  logic [LINE_BITS-1:0]  host_data = '0;

  // acknowledgments
  logic                  ack_valid;
  logic [ADDR_BITS-1:0]  ack_addr;
  logic [COUNT_BITS-1:0] ack_writes;
  logic                  ack_error;

  // media
  logic                  media_wr_valid;
  logic                  media_wr_ready;
  logic                  media_wr_seal;
  logic [ADDR_BITS-1:0]  media_wr_addr;
  logic [LINE_BYTES-1:0] media_wr_be;
  logic [LINE_BITS-1:0]  media_wr_data;
  logic                  media_rd_valid;
  logic                  media_rd_ready;
  logic [SEQ_BITS-1:0]   media_rd_seq;
  logic [ADDR_BITS-1:0]  media_rd_addr;
  logic [LINE_BITS-1:0]  media_rd_data;
  logic                  readback_corrupt;

  // AHB-Lite
  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic [31:0]           ahb_hrdata;

  // test
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  wcb_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .host_valid    (host_valid),
    .host_ready    (host_ready),
    .host_addr     (host_addr),
    .host_be       (host_be),
    .host_data     (host_data),
    .ack_valid     (ack_valid),
    .ack_addr      (ack_addr),
    .ack_writes    (ack_writes),
    .ack_error     (ack_error),
    .media_wr_valid(media_wr_valid),
    .media_wr_ready(media_wr_ready),
    .media_wr_seal (media_wr_seal),
    .media_wr_addr (media_wr_addr),
    .media_wr_be   (media_wr_be),
    .media_wr_data (media_wr_data),
    .media_rd_valid(media_rd_valid),
    .media_rd_ready(media_rd_ready),
    .media_rd_seq  (media_rd_seq),
    .media_rd_addr (media_rd_addr),
    .media_rd_data (media_rd_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wcb_tb_ahb u_ahb (
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata)
  );

  wcb_tb_media u_media (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .media_wr_valid  (media_wr_valid),
    .media_wr_ready  (media_wr_ready),
    .media_wr_seal   (media_wr_seal),
    .media_wr_addr   (media_wr_addr),
    .media_wr_be     (media_wr_be),
    .media_wr_data   (media_wr_data),
    .media_rd_valid  (media_rd_valid),
    .media_rd_ready  (media_rd_ready),
    .media_rd_seq    (media_rd_seq),
    .media_rd_addr   (media_rd_addr),
    .media_rd_data   (media_rd_data),
    .readback_corrupt(readback_corrupt)
  );

  // run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period_ns = 0.8889;
  real         fab_phase_ns = 0.3;
  longint      cycle = 0;
  longint      watchdog_cycles = 60000;
  int          errors = 0;
  bit          started = 1'b0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // scoreboard types
  typedef struct {
    host_write_t write;
    longint      cycle;
  } pending_write_t;

  typedef struct {
    logic [ADDR_BITS-1:0]  address;
    logic [LINE_BYTES-1:0] byte_enable;
    logic [LINE_BITS-1:0]  data;
    logic [15:0]           write_counts;
    int                    corrupted;
    int                    replays;
    bit                    last_corrupt;
    bit                    awaiting_readback;
    bit                    ack_due;
    longint                ack_deadline;
  } version_t;

  // scoreboard state
  pending_write_t        pending [logic [ADDR_BITS-1:0]][$];
  version_t              versions [int];
  int                    in_flight [logic [ADDR_BITS-1:0]];
  logic [LINE_BITS-1:0]  durable_data [logic [ADDR_BITS-1:0]];
  logic [LINE_BYTES-1:0] durable_known [logic [ADDR_BITS-1:0]];
  int                    seal_count [logic [ADDR_BITS-1:0]];
  longint                sealed_cycle [logic [ADDR_BITS-1:0]];
  longint                acked_cycle [logic [ADDR_BITS-1:0]];
  int                    acked_writes [logic [ADDR_BITS-1:0]];
  int                    pending_total = 0;
  bit                    beat_pending = 1'b0;
  logic [ADDR_BITS-1:0]  beat_address = '0;
  logic [LINE_BYTES-1:0] beat_enable = '0;
  logic [LINE_BITS-1:0]  beat_data = '0;
  bit                    beat_held = 1'b0;
  bit                    held_seal = 1'b0;
  logic [ADDR_BITS-1:0]  held_address = '0;
  logic [LINE_BYTES-1:0] held_enable = '0;
  logic [LINE_BITS-1:0]  held_data = '0;
  bit                    seq_known = 1'b0;
  logic [SEQ_BITS-1:0]   last_seq = '0;
  int                    retry_limit = 2;
  longint                max_seal_age = 0;
  longint                age_limit = 0;

  // counts since the last core reset
  int count_writes = 0;
  int count_acks = 0;
  int count_ack_errors = 0;
  int count_replays = 0;
  int count_dropped = 0;
  int data_beats = 0;
  int first_seals = 0;
  int held_data_beats = 0;
  int held_seal_beats = 0;

  // port history
  int     reset_cycles = 0;
  bit     released_once = 1'b0;
  longint cycles_since_release = 0;
  longint host_ready_cycles = 0;
  longint readback_ready_cycles = 0;
  bit     unknown_reported = 1'b0;
  bit     readback_expected = 1'b0;
  bit     bist_expected = 1'b0;
  bit     record_accepts = 1'b0;
  bit     record_acks = 1'b0;
  longint accept_cycles [$];
  longint refused_cycles [$];
  longint ack_cycles [$];

  // register access requests
  bit          access_pending = 1'b0;
  bit          access_write = 1'b0;
  logic [11:0] access_address = '0;
  logic [31:0] access_data = '0;
  ahb_result_t access_result;

  // host driver state
  logic [ADDR_BITS+LINE_BYTES-1:0] host_queue [$];
  int          host_gap_percent = 0;
  bit          host_taken = 1'b0;

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.8889;
    end
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // start the fabric clock at a phase that varies with the seed
  initial begin
    clk_fab = 1'b0;
    fab_phase_ns = 0.17 + 0.11 * (run_seed() % 9);
    #(fab_phase_ns);
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  // reporting and random numbers

  // take +seed, or derive one from the test name
  function automatic int unsigned run_seed();
    string       name;
    int unsigned value;
    if ($value$plusargs("seed=%d", value)) begin
      return value;
    end
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    value = 0;
    for (int index = 0; index < name.len(); index++) begin
      value += name[index] * (index + 1);
    end
    return value;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL [cycle %0d, %0t] %s", cycle, $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic string pick(input bit condition, input string if_true, input string if_false);
    return condition ? if_true : if_false;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [LINE_BITS-1:0] random_line();
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      line[32*word +: 32] = random_word();
    end
    return line;
  endfunction

  function automatic logic [TAG_BITS-1:0] random_tag();
    logic [31:0] word;
    word = random_word();
    return word[TAG_BITS-1:0];
  endfunction

  function automatic logic [ADDR_BITS-1:0] address_at(input int bank, input int set, input logic [TAG_BITS-1:0] tag);
    return line_address(BANK_BITS'(bank), tag, SET_BITS'(set));
  endfunction

  // host driver

  // queue a write, its data is drawn when it is offered
  function automatic void send(input logic [ADDR_BITS-1:0] address, input logic [LINE_BYTES-1:0] byte_enable);
    host_queue.push_back({address, byte_enable});
  endfunction

  // hold valid and data until the write is taken
  always @(negedge clk_core) begin
    logic [ADDR_BITS+LINE_BYTES-1:0] next;
    if (host_taken) begin
      host_valid = 1'b0;
      host_taken = 1'b0;
    end
    if (!host_valid && host_queue.size() > 0
        && (host_gap_percent == 0 || random_below(100) >= host_gap_percent)) begin
      next = host_queue.pop_front();
      host_valid = 1'b1;
      {host_addr, host_be} = next;
      host_data = random_line();
    end

    // Drive fresh random values on an idle port in every cycle, so that a register which samples
    // the host's lines outside a transfer stores something other than the last write.
    if (!host_valid) begin
      host_addr = ADDR_BITS'({random_word(), random_word()});
      host_be = LINE_BYTES'({random_word(), random_word()});
      host_data = random_line();
    end
  end

  // scoreboard

  // forget unacknowledged writes, which a core reset discards
  function automatic void discard_on_core_reset();
    foreach (pending[address]) begin
      foreach (pending[address][index]) begin
        if (durable_known.exists(address)) begin
          durable_known[address] = durable_known[address] & ~pending[address][index].write.byte_enable;
        end
      end
    end
    pending.delete();
    versions.delete();
    in_flight.delete();
    pending_total = 0;
    beat_pending = 1'b0;
    beat_held = 1'b0;
    seq_known = 1'b0;
    readback_expected = 1'b0;
    count_writes = 0;
    count_acks = 0;
    count_ack_errors = 0;
    count_replays = 0;
    count_dropped = 0;
  endfunction

  always @(negedge rst_core_n) begin
    discard_on_core_reset();
  end

  function automatic void watch_host();
    pending_write_t entry;
    if (host_valid && host_ready) begin
      entry.write.address = host_addr;
      entry.write.byte_enable = host_be;
      entry.write.data = host_data;
      entry.cycle = cycle;
      pending[host_addr].push_back(entry);
      pending_total++;
      count_writes++;
      if (record_accepts) begin
        accept_cycles.push_back(cycle);
      end
    end
    if (host_valid && !host_ready && record_accepts) begin
      refused_cycles.push_back(cycle);
    end
  endfunction

  // count refused host cycles
  function automatic int held_cycles(input longint from);
    int count;
    count = 0;
    foreach (refused_cycles[index]) begin
      if (refused_cycles[index] >= from) begin
        count++;
      end
    end
    return count;
  endfunction

  // bit n set when the oldest n unacknowledged writes merge into this line
  function automatic logic [15:0] matching_write_counts(input logic [ADDR_BITS-1:0] address,
                                                        input logic [LINE_BYTES-1:0] byte_enable,
                                                        input logic [LINE_BITS-1:0] data);
    logic [15:0]           counts;
    logic [LINE_BYTES-1:0] enables;
    logic [LINE_BITS-1:0]  line;
    counts = '0;
    enables = '0;
    line = '0;
    if (!pending.exists(address)) begin
      return counts;
    end
    for (int count = 1; count <= pending[address].size() && count <= MERGE_LIMIT; count++) begin
      enables |= pending[address][count-1].write.byte_enable;
      line = merge_bytes(line, pending[address][count-1].write.data, pending[address][count-1].write.byte_enable);
      if (enables == byte_enable && ((line ^ data) & bit_mask(enables)) == '0) begin
        counts[count] = 1'b1;
      end
    end
    return counts;
  endfunction

  function automatic void check_seal_beat();
    logic [SEQ_BITS-1:0] seq;
    logic [CRC_BITS-1:0] crc;
    logic [CRC_BITS-1:0] expected_crc;
    logic [15:0]         counts;
    version_t            version;
    int                  key;
    int                  count;
    longint              age;

    seq = media_wr_data[57:34];
    crc = media_wr_data[89:58];
    key = int'(seq);
    expected_crc = crc32c_line(beat_data, beat_enable);

    // record fields
    if (media_wr_addr != beat_address || media_wr_data[33:0] != beat_address) begin
      fail($sformatf("seal beat carries address 0x%09h (record 0x%09h) after a data beat for 0x%09h",
                     media_wr_addr, media_wr_data[33:0], beat_address));
    end
    if (media_wr_be != '0) begin
      fail($sformatf("seal beat for 0x%09h has media_wr_be 0x%016h", beat_address, media_wr_be));
    end
    if (media_wr_data[LINE_BITS-1:90] != '0) begin
      fail($sformatf("seal beat for 0x%09h has bits above 89 set", beat_address));
    end
    if (crc != expected_crc) begin
      fail($sformatf("seal beat for 0x%09h sequence %0d carries CRC 0x%08h, line gives 0x%08h",
                     beat_address, seq, crc, expected_crc));
    end

    // replay of a line already written
    if (versions.exists(key)) begin
      version = versions[key];
      if (version.address != beat_address || version.byte_enable != beat_enable
          || ((version.data ^ beat_data) & bit_mask(beat_enable)) != '0) begin
        fail($sformatf("replay of sequence %0d differs from its first write (0x%09h)", seq, beat_address));
      end
      if (version.awaiting_readback || version.replays >= version.corrupted) begin
        fail($sformatf("replay of sequence %0d for 0x%09h without a failed readback", seq, beat_address));
      end
      versions[key].replays++;
      versions[key].awaiting_readback = 1'b1;
      count_replays++;
      return;
    end

    // first write of a line
    if (seq_known && seq != last_seq + 1'b1) begin
      fail($sformatf("seal beat sequence %0d follows %0d", seq, last_seq));
    end
    seq_known = 1'b1;
    last_seq = seq;
    if (in_flight.exists(beat_address)) begin
      fail($sformatf("sequence %0d for 0x%09h written while sequence %0d of the same address is unacknowledged",
                     seq, beat_address, in_flight[beat_address]));
    end
    counts = matching_write_counts(beat_address, beat_enable, beat_data);
    if (counts == '0) begin
      fail($sformatf("line 0x%09h sequence %0d (mask 0x%016h) is not the merge of its oldest unacknowledged writes",
                     beat_address, seq, beat_enable));
    end
    // read assoc entries only behind exists(), because a read of a missing key creates it
    age = 0;
    if (pending.exists(beat_address)) begin
      age = cycle - pending[beat_address][0].cycle;
    end
    if (age > max_seal_age) begin
      max_seal_age = age;
    end
    version.address = beat_address;
    version.byte_enable = beat_enable;
    version.data = beat_data;
    version.write_counts = counts;
    version.corrupted = 0;
    version.replays = 0;
    version.last_corrupt = 1'b0;
    version.awaiting_readback = 1'b1;
    version.ack_due = 1'b0;
    version.ack_deadline = 0;
    versions[key] = version;
    in_flight[beat_address] = key;
    first_seals++;
    count = seals_of(beat_address) + 1;
    seal_count[beat_address] = count;
    sealed_cycle[beat_address] = cycle;
    if (age_limit > 0 && age > age_limit) begin
      fail($sformatf("line 0x%09h reached the media %0d cycles after its first write, limit %0d",
                     beat_address, age, age_limit));
    end
  endfunction

  function automatic void watch_media_write();
    if (beat_held && !(media_wr_valid && media_wr_seal == held_seal && media_wr_addr == held_address
                       && media_wr_be == held_enable && media_wr_data == held_data)) begin
      fail($sformatf("media beat for 0x%09h changed or withdrawn before media_wr_ready", held_address));
    end

    // count beats that meet back-pressure
    if (media_wr_valid && !media_wr_ready && !beat_held) begin
      if (media_wr_seal) begin
        held_seal_beats++;
      end else begin
        held_data_beats++;
      end
    end
    beat_held = media_wr_valid && !media_wr_ready;
    held_seal = media_wr_seal;
    held_address = media_wr_addr;
    held_enable = media_wr_be;
    held_data = media_wr_data;
    if (!(media_wr_valid && media_wr_ready)) begin
      return;
    end
    if (!media_wr_seal) begin
      if (beat_pending) begin
        fail($sformatf("data beat for 0x%09h follows the data beat for 0x%09h without a seal beat",
                       media_wr_addr, beat_address));
      end
      if ((media_wr_data & ~bit_mask(media_wr_be)) != '0) begin
        fail($sformatf("data beat for 0x%09h has bytes outside its mask that are not zero", media_wr_addr));
      end
      beat_pending = 1'b1;
      beat_address = media_wr_addr;
      beat_enable = media_wr_be;
      beat_data = media_wr_data;
      data_beats++;
    end else begin
      if (!beat_pending) begin
        fail($sformatf("seal beat for 0x%09h without a data beat", media_wr_addr));
      end else begin
        check_seal_beat();
      end
      beat_pending = 1'b0;
    end
  endfunction

  function automatic void watch_readback();
    int key;
    bit awaited;
    if (!(media_rd_valid && media_rd_ready)) begin
      return;
    end
    key = int'(media_rd_seq);
    awaited = 1'b0;
    if (versions.exists(key)) begin
      awaited = versions[key].awaiting_readback;
    end
    if (awaited) begin
      versions[key].awaiting_readback = 1'b0;
      versions[key].last_corrupt = readback_corrupt;
      if (readback_corrupt) begin
        versions[key].corrupted++;
      end
      if (!readback_corrupt || versions[key].corrupted > retry_limit) begin
        versions[key].ack_due = 1'b1;
        versions[key].ack_deadline = cycle + READBACK_TO_ACK;
      end
    end else begin
      count_dropped++;
    end
  endfunction

  function automatic void check_media_image(input logic [ADDR_BITS-1:0] address);
    logic [LINE_BITS-1:0] line;
    line = u_media.line_of(address);
    for (int index = 0; index < LINE_BYTES; index++) begin
      if (durable_known[address][index] && line[8*index +: 8] != durable_data[address][8*index +: 8]) begin
        fail($sformatf("media byte %0d of 0x%09h is 0x%02h after its acknowledgment, expected 0x%02h",
                       index, address, line[8*index +: 8], durable_data[address][8*index +: 8]));
        return;
      end
    end
  endfunction

  function automatic void watch_ack();
    version_t       version;
    pending_write_t entry;
    int             key;
    int             writes;
    int             expected_replays;
    if (!ack_valid) begin
      return;
    end
    if (!in_flight.exists(ack_addr)) begin
      fail($sformatf("acknowledgment for 0x%09h (%0d writes), which has no line written to the media",
                     ack_addr, ack_writes));
      return;
    end
    key = in_flight[ack_addr];
    version = versions[key];
    writes = int'(ack_writes);

    // outcome against the readbacks that the media returned
    if (!version.ack_due) begin
      fail($sformatf("acknowledgment for 0x%09h sequence %0d before a readback that ends its check", ack_addr, key));
    end
    if (ack_error != version.last_corrupt) begin
      fail($sformatf("acknowledgment for 0x%09h sequence %0d has ack_error=%0d after a %s readback",
                     ack_addr, key, ack_error, pick(version.last_corrupt, "failing", "good")));
    end
    if (ack_error && version.corrupted != retry_limit + 1) begin
      fail($sformatf("ack_error for 0x%09h after %0d failing readbacks with retry limit %0d",
                     ack_addr, version.corrupted, retry_limit));
    end
    expected_replays = ack_error ? version.corrupted - 1 : version.corrupted;
    if (version.replays != expected_replays) begin
      fail($sformatf("0x%09h sequence %0d acknowledged after %0d replays, expected %0d",
                     ack_addr, key, version.replays, expected_replays));
    end

    // retire the oldest writes
    if (writes == 0 || !version.write_counts[writes]) begin
      fail($sformatf("ack_writes %0d for 0x%09h, but its line is the merge of the oldest writes in mask 0x%04h",
                     writes, ack_addr, version.write_counts));
    end else begin
      if (!durable_known.exists(ack_addr)) begin
        durable_known[ack_addr] = '0;
        durable_data[ack_addr] = '0;
      end
      for (int count = 0; count < writes; count++) begin
        entry = pending[ack_addr].pop_front();
        pending_total--;
        if (ack_error) begin
          durable_known[ack_addr] &= ~entry.write.byte_enable;
        end else begin
          durable_data[ack_addr] = merge_bytes(durable_data[ack_addr], entry.write.data, entry.write.byte_enable);
          durable_known[ack_addr] |= entry.write.byte_enable;
        end
      end
      if (pending[ack_addr].size() == 0) begin
        pending.delete(ack_addr);
      end
      if (!ack_error) begin
        check_media_image(ack_addr);
      end
    end
    if (ack_error) begin
      count_ack_errors++;
    end else begin
      count_acks++;
    end
    versions.delete(key);
    in_flight.delete(ack_addr);
    acked_cycle[ack_addr] = cycle;
    acked_writes[ack_addr] = writes_acked(ack_addr) + writes;
    if (record_acks) begin
      ack_cycles.push_back(cycle);
    end
  endfunction

  function automatic void watch_deadlines();
    foreach (versions[key]) begin
      if (versions[key].ack_due && cycle > versions[key].ack_deadline) begin
        fail($sformatf("no acknowledgment for 0x%09h sequence %0d within %0d cycles of its readback",
                       versions[key].address, key, READBACK_TO_ACK));
        versions[key].ack_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end
  endfunction

  function automatic void check_outputs_known();
    if (!unknown_reported
        && $isunknown({host_ready, ack_valid, ack_addr, ack_writes, ack_error, media_wr_valid, media_wr_seal,
                       media_wr_addr, media_wr_be, media_wr_data, media_rd_ready, scan_out})) begin
      fail("unknown value on a core output after reset");
      unknown_reported = 1'b1;
    end
  endfunction

  // sample every port on the core clock
  always @(posedge clk_core) begin
    cycle++;
    host_taken = host_valid && host_ready;
    if (!rst_core_n) begin
      reset_cycles++;
      cycles_since_release = 0;
      // give the power-up reset two more edges, since the synchronizer starts from an unknown state
      if (reset_cycles >= (released_once ? 2 : 4) && (host_ready || media_rd_ready)) begin
        fail($sformatf("host_ready=%0d media_rd_ready=%0d at edge %0d of a core reset", host_ready, media_rd_ready,
                       reset_cycles));
      end
      if (reset_cycles >= (released_once ? 2 : 4) && (ack_valid || media_wr_valid || media_wr_seal)) begin
        fail($sformatf("ack_valid=%0d media_wr_valid=%0d media_wr_seal=%0d at edge %0d of a core reset", ack_valid,
                       media_wr_valid, media_wr_seal, reset_cycles));
      end
    end else begin
      reset_cycles = 0;
      released_once = 1'b1;
      cycles_since_release++;
      check_outputs_known();
      if (media_wr_seal && !media_wr_valid) begin
        fail("media_wr_seal high with no beat offered");
      end
      if (cycles_since_release <= TAG_CLEAR_CYCLES && (host_ready || media_rd_ready)) begin
        fail($sformatf("ready %0d cycles after the core reset ends, before the tag clear", cycles_since_release));
      end
      if (readback_expected && !media_rd_ready) begin
        fail("media_rd_ready low outside reset, tag clear and BIST");
        readback_expected = 1'b0;
      end
      if (host_ready) begin
        host_ready_cycles++;
        readback_expected = !bist_expected;
      end
      if (media_rd_ready) begin
        readback_ready_cycles++;
      end
      watch_host();
      watch_media_write();
      watch_readback();
      watch_ack();
      watch_deadlines();
    end
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cycle));
      finish_run();
    end
  end

  // test steps

  task automatic finish_run();
    errors += u_ahb.errors;
    note($sformatf("%0d writes, %0d acknowledgments, %0d with error, %0d replays, %0d dropped readbacks since the last core reset",
                   count_writes, count_acks, count_ack_errors, count_replays, count_dropped));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_host_idle(input int limit);
    longint start;
    start = cycle;
    while (host_queue.size() > 0 || host_valid) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("host writes still waiting after %0d cycles (%0d queued)", limit, host_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_host_ready(input int limit);
    longint start;
    start = cycle;
    while (!(rst_core_n && host_ready)) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("host_ready still low after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_acknowledged(input int limit);
    longint start;
    start = cycle;
    while (host_queue.size() > 0 || host_valid || pending_total > 0 || versions.size() > 0) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%0d writes still unacknowledged after %0d cycles", pending_total, limit));
        return;
      end
    end
  endtask

  // serve register accesses from one process
  always begin
    wait (access_pending);
    if (access_write) begin
      u_ahb.write(access_address, access_data, access_result);
    end else begin
      u_ahb.read(access_address, access_result);
    end
    access_pending = 1'b0;
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output ahb_result_t result);
    access_write = write;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
    result = access_result;
  endtask

  // AHB-Lite access that must end with OKAY
  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    ahb_result_t result;
    reg_access(1'b0, address, '0, result);
    if (result.aborted || result.error) begin
      fail($sformatf("read of 0x%03h ended with %s", address, pick(result.aborted, "an abort", "ERROR")));
    end
    value = result.rdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    ahb_result_t result;
    reg_access(1'b1, address, value, result);
    if (result.aborted || result.error) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with %s", value, address, pick(result.aborted, "an abort", "ERROR")));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    end
  endtask

  task automatic set_sweep_interval(input int interval);
    reg_write(REG_SWEEP_INTERVAL, 32'(interval));
    wait_cycles(40);
  endtask

  task automatic set_retry_limit(input int limit);
    reg_write(REG_RETRY_LIMIT, 32'(limit));
    wait_cycles(40);
    retry_limit = limit;
  endtask

  task automatic flush();
    reg_write(REG_CONTROL, 32'(1) << CONTROL_FLUSH);
  endtask

  // seal every open line, then wait for every acknowledgment and the end of the walk
  task automatic drain_all(input int limit);
    longint      start;
    longint      last_change;
    int          last_pending;
    logic [31:0] status;
    bit          walking;
    bit          empty_walking;
    wait_host_idle(limit);
    flush();
    start = cycle;
    last_change = cycle;
    last_pending = pending_total;
    while (pending_total > 0 || versions.size() > 0) begin
      wait_cycles(16);
      if (pending_total != last_pending) begin
        last_pending = pending_total;
        last_change = cycle;
      end else if (cycle - last_change > 600) begin
        // A flush seals every write transferred before it, so a stop this long means a line left
        // open. Flush again so that the run goes on to its other checks.
        fail($sformatf("%0d writes transferred before the flush still unacknowledged, none for 600 cycles",
                       pending_total));
        flush();
        last_change = cycle;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%0d writes still unacknowledged %0d cycles after the flush", pending_total, limit));
        return;
      end
    end

    // Wait for FLUSH_BUSY to clear, because the walk can outlast the last acknowledgment and would
    // seal lines that the next step opens. The first read comes 16 cycles after the flush so that it
    // sees a walk started by it.
    empty_walking = 1'b0;
    do begin
      wait_cycles(16);
      reg_read(REG_STATUS, status);
      walking = status[STATUS_FLUSH_BUSY];

      // A walk takes every slot that nothing else takes, so a step is always in flight and the buffer
      // is not empty while it runs. FLUSH_BUSY reaches STATUS through fewer registers than EMPTY, so
      // only the first cycles of a walk, never two reads in a row, may show both.
      if (walking && status[STATUS_EMPTY] && empty_walking) begin
        fail($sformatf("STATUS 0x%08h shows EMPTY in two reads during a sweep walk", status));
      end
      empty_walking = walking && status[STATUS_EMPTY];
      if (walking && cycle - start > limit) begin
        fail($sformatf("sweep walk still running (STATUS 0x%08h) %0d cycles after the flush", status, limit));
        return;
      end
    end while (walking);
  endtask

  task automatic expect_counters();
    expect_register(REG_WRITES, 32'(count_writes), "WRITES");
    expect_register(REG_ACKS, 32'(count_acks), "ACKS");
    expect_register(REG_ACK_ERRORS, 32'(count_ack_errors), "ACK_ERRORS");
    expect_register(REG_REPLAYS, 32'(count_replays), "REPLAYS");
    expect_register(REG_DROPPED, 32'(count_dropped), "DROPPED");
  endtask

  // check the end state of every run
  task automatic final_check();
    logic [31:0] status;
    bit          empty;
    note("final check: drain, then STATUS and counters");
    drain_all(20000);
    empty = 1'b0;
    for (int poll = 0; poll < 40 && !empty; poll++) begin
      reg_read(REG_STATUS, status);
      empty = status[STATUS_EMPTY] && status[STATUS_READY] && !status[STATUS_FLUSH_BUSY] && !status[STATUS_BIST_BUSY];
      if (!empty) begin
        wait_cycles(32);
      end
    end
    if (!empty) begin
      fail($sformatf("STATUS 0x%08h at the end: buffer not EMPTY and READY", status));
    end
    if (status[STATUS_SEQUENCE_GAP]) begin
      fail("STATUS shows SEQUENCE_GAP");
    end
    if (beat_pending) begin
      fail("a data beat at the end has no seal beat");
    end
    if (u_media.backlog() != 0) begin
      fail($sformatf("%0d readbacks still waiting at the end", u_media.backlog()));
    end
    expect_counters();
    note($sformatf("final check done: STATUS 0x%08h, %0d lines written to the media", status, first_seals));
  endtask

  // traffic

  // one line of 1 to 3 partial writes, or a full line
  function automatic void send_line(input logic [ADDR_BITS-1:0] address);
    int writes;
    if (random_below(3) == 0) begin
      send(address, '1);
    end else begin
      writes = 1 + random_below(3);
      for (int count = 0; count < writes; count++) begin
        send(address, byte_run(random_below(LINE_BYTES), 1 + random_below(16)));
      end
    end
  endfunction

  function automatic void send_random_lines(input int lines, input int bank_mask);
    int bank;
    for (int line = 0; line < lines; line++) begin
      do begin
        bank = random_below(NUM_BANKS);
      end while (!bank_mask[bank]);
      send_line(address_at(bank, random_below(NUM_SETS), random_tag()));
    end
  endfunction

  // one partial write to a new tag in every set of every bank
  function automatic void send_every_set(input int tags);
    for (int index = 0; index < tags * NUM_SETS * NUM_BANKS; index++) begin
      send(address_at(index % NUM_BANKS, (index / NUM_BANKS) % NUM_SETS, random_tag()), byte_run(random_below(56), 8));
    end
  endfunction

  function automatic int writes_acked(input logic [ADDR_BITS-1:0] address);
    if (acked_writes.exists(address)) begin
      return acked_writes[address];
    end
    return 0;
  endfunction

  function automatic int seals_of(input logic [ADDR_BITS-1:0] address);
    if (seal_count.exists(address)) begin
      return seal_count[address];
    end
    return 0;
  endfunction

  // tests

  task automatic test_workload();
    localparam int FILL_LINES = 320;
    localparam int STREAM_LINES = 2560;
    localparam int SETTLE_WRITES = 2048;
    logic [ADDR_BITS-1:0] lines [$];
    logic [31:0]          params;
    int                   line;
    int                   first;
    int                   reported;
    longint               span;
    int                   merges_per_kcycle;
    int                   skip;
    real                  retire_cycles;
    int                   verify_entries;

    // Fill the drain queue and its credits with full lines first. The eight-byte stream alone fills
    // them only after about 30,000 cycles, because the verify table retires lines almost as fast as
    // the host port delivers them.
    note($sformatf("workload: %0d full-line writes fill the drain queue", FILL_LINES));
    for (int index = 0; index < FILL_LINES; index++) begin
      send(address_at(index % NUM_BANKS, (index / NUM_BANKS) % NUM_SETS, random_tag()), '1);
    end

    // stream eight-byte writes, 32 lines at a time
    note($sformatf("workload: %0d eight-byte writes to %0d lines, 32 lines interleaved at a time",
                   8 * STREAM_LINES, STREAM_LINES));
    for (int index = 0; index < STREAM_LINES; index++) begin
      lines.push_back(address_at(index % NUM_BANKS, (index / NUM_BANKS) % NUM_SETS, random_tag()));
    end
    for (int index = 0; index < 8 * STREAM_LINES; index++) begin
      line = (index / 256) * 32 + index % 32;
      send(lines[line], byte_run(8 * ((index / 32 + line) % 8), 8));
    end

    // report progress while the stream runs
    record_accepts = 1'b1;
    reported = 0;
    while (host_queue.size() > 0 || host_valid) begin
      wait_cycles(2000);
      note($sformatf("workload: %0d writes taken in the last 2000 cycles, %0d unacknowledged",
                     accept_cycles.size() - reported, pending_total));
      reported = accept_cycles.size();
    end
    record_accepts = 1'b0;

    // A merge is one accepted host write. The window starts SETTLE_WRITES into the eight-byte stream,
    // when the full lines have left, and ends at its last write.
    first = FILL_LINES + SETTLE_WRITES;
    span = accept_cycles[accept_cycles.size() - 1] - accept_cycles[first];
    merges_per_kcycle = int'((1000.0 * (accept_cycles.size() - 1 - first)) / span);
    $display("FIGURE merges_per_kcycle %0d", merges_per_kcycle);
    note($sformatf("workload: %0d writes in a window of %0d cycles, host held off in %0d of them",
                   accept_cycles.size() - 1 - first, span, held_cycles(accept_cycles[first])));
    if (merges_per_kcycle < 900) begin
      fail($sformatf("sustained merge rate %0d per 1000 cycles is below the goal of 900", merges_per_kcycle));
    end
    drain_all(20000);

    // full lines, one offered per cycle, each sealed by its own merge
    note("workload: 512 full-line writes offered one per cycle");
    reg_read(REG_PARAMS, params);
    verify_entries = int'(params[7:0]);
    record_acks = 1'b1;
    for (int index = 0; index < 512; index++) begin
      send(address_at(index % NUM_BANKS, (index / NUM_BANKS) % NUM_SETS, random_tag()), '1);
    end
    wait_acknowledged(20000);
    record_acks = 1'b0;

    // Retirement is measured between acknowledgments, skipping the first 64 while the verify table
    // fills. Each line holds its verify entry for the 64-cycle media round trip, so N entries retire
    // one line every 64/N cycles (4.0 with 16 entries).
    skip = 64;
    retire_cycles = real'(ack_cycles[ack_cycles.size() - 1] - ack_cycles[skip]) / real'(ack_cycles.size() - 1 - skip);
    $display("FIGURE retire_cycles_per_line %0.2f", retire_cycles);
    $display("FIGURE verify_entries %0d", verify_entries);
    if (verify_entries < 8 || verify_entries > 24) begin
      fail($sformatf("PARAMS gives %0d verify entries, outside 8 to 24", verify_entries));
    end else if (retire_cycles > 1.25 * real'(ROUND_TRIP) / real'(verify_entries)) begin
      fail($sformatf("full lines retire every %0.2f cycles, expected about %0.2f",
                     retire_cycles, real'(ROUND_TRIP) / real'(verify_entries)));
    end

    final_check();
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_same_line();
    logic [ADDR_BITS-1:0] address;
    logic [ADDR_BITS-1:0] other;
    logic [ADDR_BITS-1:0] tags [5];
    logic [ADDR_BITS-1:0] lines [$];

    set_sweep_interval(0);

    // eight back-to-back merges that fill one line
    note("same_line: eight back-to-back 8-byte writes to one line");
    address = address_at(0, 3, random_tag());
    for (int chunk = 0; chunk < 8; chunk++) begin
      send(address, byte_run(8 * chunk, 8));
    end
    wait_host_idle(2000);
    wait_acknowledged(3000);
    if (seals_of(address) != 1) begin
      fail($sformatf("a line filled by eight merges was written %0d times", seals_of(address)));
    end

    // forward merges into every way
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int way = 0; way < NUM_WAYS; way++) begin
        note($sformatf("same_line: bank %0d, eight back-to-back 8-byte writes to a line behind %0d open lines of its set",
                       bank, way));
        for (int line = 0; line < way; line++) begin
          send(address_at(bank, 60 + way, random_tag()), byte_run(0, 4));
        end
        wait_host_idle(500);
        wait_cycles(20);
        address = address_at(bank, 60 + way, random_tag());
        for (int chunk = 0; chunk < 8; chunk++) begin
          send(address, byte_run(8 * chunk, 8));
        end
        drain_all(3000);
        expect_versions(address, 1, 8);
      end
    end

    // Each bank is otherwise idle, so every write is the next operation after the one before and the
    // chain of passed seals ends at the merge limit.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      note($sformatf("same_line: bank %0d, twenty back-to-back full-line writes to one address", bank));
      wait_cycles(20);
      address = address_at(bank, 17, random_tag());
      for (int count = 0; count < 20; count++) begin
        send(address, '1);
      end
      wait_host_idle(2000);
      while (writes_acked(address) == 0 && pending_total > 0) begin
        wait_cycles(1);
      end
      if (writes_acked(address) != MERGE_LIMIT) begin
        fail($sformatf("the first version of twenty chained full-line writes holds %0d writes, expected %0d",
                       writes_acked(address), MERGE_LIMIT));
      end
      wait_acknowledged(6000);
      expect_versions(address, 2, 20);
    end

    // alternating merges to two ways of one set
    note("same_line: alternating merges to two ways of one set");
    address = address_at(2, 40, random_tag());
    other = address_at(2, 40, random_tag());
    for (int chunk = 0; chunk < 12; chunk++) begin
      send(address, byte_run(4 * chunk, 4));
      send(other, byte_run(60 - 4 * chunk, 4));
    end
    drain_all(4000);

    // fill a line, then miss in its full set so that the eviction meets the new seal
    note("same_line: a line made full followed by a missing merge in its set");
    for (int round = 0; round < 4; round++) begin
      for (int way = 0; way < 5; way++) begin
        tags[way] = address_at(3, 8 + round, random_tag());
      end
      for (int way = 0; way < 4; way++) begin
        send(tags[way], byte_run(0, 8));
      end
      wait_host_idle(1000);
      wait_cycles(30);
      send(tags[round], byte_run(8, 56));
      send(tags[4], byte_run(0, 8));
      wait_host_idle(2000);
      wait_cycles(400);
    end
    drain_all(6000);

    // make lines full while a flush walks the sets
    note("same_line: lines made full while a flush walks the sets");
    for (int round = 0; round < 12; round++) begin
      lines.delete();
      for (int line = 0; line < 8; line++) begin
        lines.push_back(address_at(line % NUM_BANKS, random_below(NUM_SETS), random_tag()));
        send(lines[line], byte_run(0, 8));
      end
      wait_host_idle(1000);
      wait_cycles(20);
      fork
        flush();
        begin
          wait_cycles(2 * round);
          foreach (lines[line]) begin
            send(lines[line], byte_run(8, 56));
          end
        end
      join
      drain_all(4000);
    end

    // join a line just made full
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      note($sformatf("same_line: bank %0d, two full-line writes in consecutive slots", bank));
      wait_cycles(20);
      address = address_at(bank, 50 + bank, random_tag());
      send(address, '1);
      send(address, '1);
      wait_acknowledged(1000);
      expect_versions(address, 1, 2);

      note($sformatf("same_line: bank %0d, bytes 56 to 63 fill a line and bytes 0 to 7 follow in the next slot", bank));
      wait_cycles(20);
      address = address_at(bank, 54 + bank, random_tag());
      send(address, byte_run(0, 56));
      wait_host_idle(200);
      wait_cycles(20);
      send(address, byte_run(56, 8));
      send(address, byte_run(0, 8));
      wait_acknowledged(1000);
      expect_versions(address, 1, 3);

      // Both lines are the first in their sets, so they take the same way.
      note($sformatf("same_line: bank %0d, a full line followed in the next slot by a write to another set", bank));
      wait_cycles(20);
      address = address_at(bank, 20 + bank, random_tag());
      other = address_at(bank, 24 + bank, random_tag());
      send(address, '1);
      send(other, byte_run(0, 8));
      wait_cycles(150);
      expect_versions(address, 1, 1);
      if (seals_of(other) != 0) begin
        fail($sformatf("an 8-byte line 0x%09h reached the media without a seal", other));
      end
      drain_all(2000);
      expect_versions(other, 1, 1);
    end

    // reach the merge limit at every spacing
    for (int spacing = 1; spacing <= 4; spacing++) begin
      note($sformatf("same_line: twenty one-byte writes to one line, %0d cycles apart", spacing));
      wait_cycles(20);
      address = address_at(spacing - 1, 30 + spacing, random_tag());
      for (int count = 0; count < 20; count++) begin
        send(address, byte_run(count, 1));
        for (int gap = 1; gap < spacing; gap++) begin
          send(address_at((spacing - 1 + gap) % NUM_BANKS, 40 + count % 8, random_tag()), byte_run(0, 8));
        end
      end
      wait_host_idle(1000);
      wait_cycles(200);
      if (seals_of(address) != 1 || writes_acked(address) != MERGE_LIMIT) begin
        fail($sformatf("after twenty open writes 0x%09h was written %0d times with %0d writes acknowledged, expected once with %0d",
                       address, seals_of(address), writes_acked(address), MERGE_LIMIT));
      end
      drain_all(3000);
      expect_versions(address, 2, 20);
    end

    // Reach the merge limit with the last writes in consecutive slots, so that each merge takes the count
    // of the one ahead from its bypass and not from the SRAM word. Bank k puts the line in way k.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      note($sformatf("same_line: bank %0d, way %0d, thirteen one-byte writes, then four in consecutive slots", bank, bank));
      wait_cycles(20);
      for (int line = 0; line < bank; line++) begin
        send(address_at(bank, 36 + bank, random_tag()), byte_run(32, 4));
      end
      address = address_at(bank, 36 + bank, random_tag());
      for (int count = 0; count < MERGE_LIMIT - 2; count++) begin
        send(address, byte_run(count, 1));
      end
      wait_host_idle(1000);
      wait_cycles(20);
      for (int count = MERGE_LIMIT - 2; count < MERGE_LIMIT + 2; count++) begin
        send(address, byte_run(count, 1));
      end
      wait_host_idle(1000);
      wait_cycles(200);
      if (seals_of(address) != 1 || writes_acked(address) != MERGE_LIMIT) begin
        fail($sformatf("after seventeen open writes 0x%09h was written %0d times with %0d writes acknowledged, expected once with %0d",
                       address, seals_of(address), writes_acked(address), MERGE_LIMIT));
      end
      drain_all(3000);
      expect_versions(address, 2, MERGE_LIMIT + 2);
    end

    // A line is made full while the ways below it are sealed, and a miss in its set follows in the next
    // slot. Its eviction first meets the line that just became full.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int way = 0; way < NUM_WAYS; way++) begin
        note($sformatf("same_line: bank %0d, line %0d of a set made full with %0d sealed below it, then a miss",
                       bank, way, way));
        eviction_after_fill(bank, 2 + way, way);
      end
    end

    final_check();
  endtask

  // Open four lines in a set, seal the lowest ones, then fill the next one and miss in the next slot.
  // The eviction that meets the filled line must leave it sealed once. Whether the deferred eviction
  // then seals the next open way is checked in the conflict run.
  task automatic eviction_after_fill(input int bank, input int set, input int way);
    logic [ADDR_BITS-1:0] lines [5];
    int                   sealed;
    for (int line = 0; line < 5; line++) begin
      lines[line] = address_at(bank, set, random_tag());
    end
    for (int line = 0; line < 4; line++) begin
      send(lines[line], byte_run(0, 8));
    end
    wait_host_idle(500);
    wait_cycles(30);
    for (int line = 0; line < way; line++) begin
      send(lines[line], byte_run(8, 56));
    end
    wait_sealed(lines, way, 400);
    send(lines[way], byte_run(8, 56));
    send(lines[4], byte_run(0, 8));
    wait_cycles(150);

    // count the sealed lines
    sealed = sealed_lines(lines);
    if (seals_of(lines[4]) != 0) begin
      fail($sformatf("a waiting miss 0x%09h reached the media", lines[4]));
    end
    if (way == NUM_WAYS - 1 && sealed != NUM_WAYS) begin
      fail($sformatf("the four lines of a set were written %0d times, expected 4", sealed));
    end else if (sealed != way + 1 && sealed != way + 2) begin
      fail($sformatf("a miss behind a just-filled line left %0d lines of its set written, expected %0d or %0d",
                     sealed, way + 1, way + 2));
    end
    drain_all(3000);
  endtask

  // wait for sealed lines
  task automatic wait_sealed(input logic [ADDR_BITS-1:0] lines [5], input int count, input int limit);
    longint start;
    start = cycle;
    while (sealed_lines(lines) < count) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("%0d full lines not written to the media after %0d cycles", count, limit));
        return;
      end
    end
  endtask

  function automatic int sealed_lines(input logic [ADDR_BITS-1:0] lines [5]);
    int sealed;
    sealed = 0;
    for (int line = 0; line < 4; line++) begin
      sealed += seals_of(lines[line]);
    end
    return sealed;
  endfunction

  function automatic void expect_versions(input logic [ADDR_BITS-1:0] address, input int seals, input int writes);
    if (seals_of(address) != seals || writes_acked(address) != writes) begin
      fail($sformatf("0x%09h was written %0d times with %0d writes acknowledged, expected %0d times with %0d",
                     address, seals_of(address), writes_acked(address), seals, writes));
    end
  endfunction

  function automatic string eviction_case(input int index);
    case (index)
      0: return "with no other traffic";
      1: return "with releases around it";
      2: return "in the slot after a write to its first line";
      3: return "with its first line sealed";
      4: return "in the slot after a write to its second line, the first sealed";
      default: return "in the slot after a write to its fourth line, the first two sealed";
    endcase
  endfunction

  function automatic string pair_kind(input int kind);
    if (kind < HASH_BITS) begin
      return $sformatf("in tag hash bit %0d", kind);
    end
    case (kind)
      HASH_BITS: return "in the bank";
      HASH_BITS + 1: return "in the set";
      default: return "in the tag with the same hash";
    endcase
  endfunction

  // second line of a pair
  function automatic logic [ADDR_BITS-1:0] paired_line(input logic [ADDR_BITS-1:0] first, input int kind);
    logic [BANK_BITS-1:0] bank;
    logic [TAG_BITS-1:0]  tag;
    logic [SET_BITS-1:0]  set;
    bank = bank_of(first);
    tag = first[ADDR_BITS-1:ADDR_BITS-TAG_BITS];
    set = first[SET_BITS+1:2];
    if (kind < HASH_BITS) begin
      tag[kind] = ~tag[kind];
    end else if (kind == HASH_BITS) begin
      bank = bank + 1'b1;
    end else if (kind == HASH_BITS + 1) begin
      set = set + 1'b1;
    end else begin
      tag[0] = ~tag[0];
      tag[16] = ~tag[16];
    end
    return line_address(bank, tag, set);
  endfunction

  // Lines with the same bank, set and hash drain one after the other, so the later one reaches the
  // media only after the earlier one is acknowledged. Other pairs must not wait for each other.
  function automatic void check_pair(input logic [ADDR_BITS-1:0] first, input logic [ADDR_BITS-1:0] second,
                                     input bit same_hash);
    logic [ADDR_BITS-1:0] earlier;
    logic [ADDR_BITS-1:0] later;
    if (seals_of(first) != 1 || seals_of(second) != 1) begin
      fail($sformatf("lines 0x%09h and 0x%09h were written %0d and %0d times", first, second, seals_of(first),
                     seals_of(second)));
      return;
    end
    earlier = sealed_cycle[first] <= sealed_cycle[second] ? first : second;
    later = sealed_cycle[first] <= sealed_cycle[second] ? second : first;
    if (same_hash && sealed_cycle[later] < acked_cycle[earlier]) begin
      fail($sformatf("0x%09h reached the media at cycle %0d, before 0x%09h with the same bank, set and hash was acknowledged at %0d",
                     later, sealed_cycle[later], earlier, acked_cycle[earlier]));
    end
    if (!same_hash && sealed_cycle[later] > acked_cycle[earlier]) begin
      fail($sformatf("0x%09h reached the media at cycle %0d, after 0x%09h of another bank, set or hash was acknowledged at %0d",
                     later, sealed_cycle[later], earlier, acked_cycle[earlier]));
    end
  endfunction

  task automatic test_conflict();
    logic [ADDR_BITS-1:0] tags [5];
    logic [ADDR_BITS-1:0] firsts [4];
    logic [ADDR_BITS-1:0] seconds [4];
    int                   sealed;
    int                   expected;
    int                   bank;
    int                   set;

    set_sweep_interval(0);

    // A miss in a full set evicts exactly one way: alone in its bank, with releases of other sets, in
    // the slot after a write to the way it selects, which defers the eviction to a later slot, and with
    // a sealed line in the set, which the eviction leaves alone. A deferred eviction counts as the
    // merge's one eviction, so with a sealed line already in the set the miss evicts nothing more and
    // waits for that line's release. A write to a higher way than the one that the eviction selects
    // must not defer it.
    for (int round = 0; round < 6 * NUM_BANKS; round++) begin
      bank = round / 6;
      set = 10 + round;
      note($sformatf("conflict: miss in full set %0d of bank %0d %s", set, bank, eviction_case(round % 6)));
      for (int way = 0; way < 5; way++) begin
        tags[way] = address_at(bank, set, random_tag());
      end
      for (int way = 0; way < 4; way++) begin
        send(tags[way], byte_run(8 * way, 8));
      end
      wait_host_idle(1000);
      wait_cycles(30);
      case (round % 6)
        1: begin
          for (int line = 0; line < 8; line++) begin
            send(address_at(bank, 40 + line, random_tag()), '1);
          end
        end
        2: begin
          send(tags[0], byte_run(40, 8));
        end
        3: begin
          send(tags[0], byte_run(8, 56));
          wait_sealed(tags, 1, 400);
        end
        4: begin
          send(tags[0], byte_run(8, 56));
          wait_sealed(tags, 1, 400);
          send(tags[1], byte_run(40, 8));
        end
        5: begin
          send(tags[0], '1);
          send(tags[1], '1);
          wait_sealed(tags, 2, 400);
          send(tags[3], byte_run(40, 8));
        end
        default: ;
      endcase
      send(tags[4], byte_run(0, 8));
      wait_host_idle(2000);
      wait_cycles(600);

      // expect the sealed line, if any, and the eviction that the specification gives
      sealed = sealed_lines(tags);
      expected = round % 6 == 3 ? 2 : (round % 6 == 5 ? 3 : 1);
      if (sealed != expected || seals_of(tags[4]) != 0) begin
        fail($sformatf("a waiting miss in set %0d of bank %0d (%s) left %0d of its four lines and its own line %0d times written, expected %0d and 0",
                       set, bank, eviction_case(round % 6), sealed, seals_of(tags[4]), expected));
      end
      drain_all(6000);
    end

    // Two sealed lines drain side by side unless they share bank, set and tag hash. The second line of
    // each pair differs from the first in one tag hash bit, in the bank or in the set, or only in tag
    // bits that the hash folds together.
    for (int kind = 0; kind < HASH_BITS + 3; kind++) begin
      note($sformatf("conflict: four pairs of full lines that differ %s", pair_kind(kind)));
      for (int pair = 0; pair < 4; pair++) begin
        firsts[pair] = address_at(pair, 20 + 2 * pair, random_tag());
        seconds[pair] = paired_line(firsts[pair], kind);
        send(firsts[pair], '1);
        send(seconds[pair], '1);
      end
      wait_acknowledged(2000);
      for (int pair = 0; pair < 4; pair++) begin
        check_pair(firsts[pair], seconds[pair], kind == HASH_BITS + 2);
      end
      wait_cycles(10);
    end

    // every write to bank 3 while its head merge waits for a release, readbacks back to back
    note("conflict: all traffic to bank 3 behind a waiting merge, readbacks in bursts");
    u_media.set_batch(32);
    for (int way = 0; way < 5; way++) begin
      send(address_at(3, 0, random_tag()), '1);
    end
    for (int line = 0; line < 40; line++) begin
      send(address_at(3, 1 + line, random_tag()), '1);
    end
    wait_host_idle(4000);
    for (int line = 0; line < 160; line++) begin
      send(address_at(3, random_below(NUM_SETS), random_tag()), random_below(2) == 0 ? '1 : byte_run(0, 32));
    end
    drain_all(20000);
    u_media.set_batch(1);

    final_check();
  endtask

  // Seal the four ways of one set with full lines whose readbacks the media keeps back, leave a partial
  // write to a fifth address waiting in that set with up to five more writes of the bank queued behind
  // it, flush, and return the readbacks once the walk has passed the set. The one flush must still seal
  // all of these writes, since each was transferred before it. The walk waits for as many merges as the
  // bank held writes at the command, so each count from one to six gives a different hold.
  task automatic flush_with_waiting_write(input int bank, input int set, input int behind, input int delay,
                                          output bit passed);
    logic [ADDR_BITS-1:0] lines [5];
    logic [ADDR_BITS-1:0] queued [$];
    logic [31:0]          status;
    longint               start;
    bit                   empty;
    bit                   fresh;
    note($sformatf("sweep: bank %0d set %0d full with sealed lines, a fifth write waiting with %0d behind it, flush, readbacks %0d cycles later",
                   bank, set, behind, delay));
    passed = 1'b0;

    // draw five different tags
    for (int line = 0; line < 5; line++) begin
      do begin
        lines[line] = address_at(bank, set, random_tag());
        fresh = 1'b1;
        for (int other = 0; other < line; other++) begin
          fresh &= lines[other] != lines[line];
        end
      end while (!fresh);
    end

    // seal four ways and keep their readbacks
    u_media.hold(1'b1);
    for (int line = 0; line < 4; line++) begin
      send(lines[line], '1);
    end
    wait_sealed(lines, 4, 1000);

    // a partial line that waits for a release in the full set
    send(lines[4], byte_run(random_below(56), 8));

    // queue partial lines of other sets behind it
    for (int line = 1; line <= behind; line++) begin
      queued.push_back(address_at(bank, (set + 8 * line) % NUM_SETS, random_tag()));
      send(queued[line - 1], byte_run(random_below(56), 8));
    end
    wait_host_idle(500);
    wait_cycles(20);
    flush();
    wait_cycles(delay);
    u_media.hold(1'b0);

    // poll without another flush
    start = cycle;
    empty = 1'b0;
    while (!empty && cycle - start <= 3000) begin
      wait_cycles(32);
      reg_read(REG_STATUS, status);
      empty = status[STATUS_READY] && status[STATUS_EMPTY];
    end
    if (!empty || pending_total != 0) begin
      fail($sformatf("one flush left %0d writes unacknowledged, STATUS 0x%08h after %0d cycles, fifth write 0x%09h written to the media %0d times",
                     pending_total, status, cycle - start, lines[4], seals_of(lines[4])));
      flush();
      wait_acknowledged(3000);
      return;
    end
    expect_versions(lines[4], 1, 1);
    foreach (queued[index]) begin
      expect_versions(queued[index], 1, 1);
    end
    passed = 1'b1;
  endtask

  task automatic test_sweep();
    logic [ADDR_BITS-1:0] address;
    logic [ADDR_BITS-1:0] old_lines [$];
    logic [ADDR_BITS-1:0] group [$];
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] fresh;
    longint               written;
    longint               bound;
    int                   interval;
    bit                   passed;

    // flush of partial lines
    set_sweep_interval(0);
    note("sweep: 64 partial lines sealed by a flush");
    for (int count = 0; count < 64; count++) begin
      send(address_at(random_below(NUM_BANKS), random_below(NUM_SETS), random_tag()), byte_run(random_below(48), 16));
    end
    drain_all(4000);

    // bytes 0 to 7 sealed by the sweep, then bytes 8 to 15 sealed again
    note("sweep: bytes 0 to 7 of a line, flush, then bytes 8 to 15, flush");
    address = address_at(1, 33, random_tag());
    send(address, byte_run(0, 8));
    drain_all(2000);
    send(address, byte_run(8, 8));
    drain_all(2000);
    line = u_media.line_of(address);
    fresh = fresh_media_line(address);
    if (seals_of(address) != 2) begin
      fail($sformatf("two flushed partial lines of 0x%09h were written %0d times", address, seals_of(address)));
    end
    if (line[LINE_BITS-1:128] != fresh[LINE_BITS-1:128]) begin
      fail("media bytes 16 to 63, never written by the host, changed");
    end

    // idle lines in a bank kept busy by merges must still be sealed by the periodic sweep
    interval = 64;
    set_sweep_interval(interval);
    note("sweep: 16 idle partial lines in bank 1 under sustained merges to 16 other sets, sweep interval 64");
    for (int set = 0; set < 16; set++) begin
      old_lines.push_back(address_at(1, set, random_tag()));
      send(old_lines[set], byte_run(4 * set, 4));
    end
    wait_host_idle(1000);
    written = cycle;

    // A walk step waits at most 32 cycles under sustained merges, and a walk here takes one step per set
    // and one more for each of up to 16 extra open lines. A line therefore stays open at most the
    // interval and two walks. The drain queue and verify table add up to 512 cycles before the media.
    bound = interval + 2 * 32 * (NUM_SETS + 16) + 512;
    age_limit = bound;
    max_seal_age = 0;
    for (int line = 0; line < 400; line++) begin
      group.push_back(address_at(1, 16 + (line / 8) % 2 * 8 + line % 8, random_tag()));
    end
    for (int index = 0; index < 400 * 8; index++) begin
      send(group[(index / 64) * 8 + index % 8], byte_run(8 * ((index / 8) % 8), 8));
    end
    wait_host_idle(20000);
    foreach (old_lines[index]) begin
      if (seals_of(old_lines[index]) == 0 && cycle - written > bound) begin
        fail($sformatf("idle line 0x%09h still open %0d cycles after its write under sustained merges",
                       old_lines[index], cycle - written));
      end
    end
    note($sformatf("sweep: stream of %0d cycles, age bound %0d, oldest line reached the media after %0d cycles",
                   cycle - written, bound, max_seal_age));
    if (cycle - written <= bound) begin
      fail($sformatf("the merge stream lasted only %0d cycles, not longer than the age bound", cycle - written));
    end
    drain_all(8000);
    age_limit = 0;
    set_sweep_interval(0);

    // full lines at one per cycle for thousands of cycles
    note("sweep: 800 full-line writes offered one per cycle");
    for (int count = 0; count < 800; count++) begin
      send(address_at(count % NUM_BANKS, random_below(NUM_SETS), random_tag()), '1);
    end
    wait_host_idle(8000);
    wait_acknowledged(8000);

    // every way of every bank open, then one flush
    note("sweep: fill all 1024 ways with partial lines, then flush");
    send_every_set(NUM_WAYS);
    wait_host_idle(4000);
    drain_all(12000);

    // a write waiting at a full set as the flush arrives, with 0 to 5 writes behind it, until the first failure
    passed = 1'b1;
    for (int round = 0; round < 6 && passed; round++) begin
      flush_with_waiting_write(round % NUM_BANKS, round % 3, round, 40 + 16 * round, passed);
    end

    final_check();
  endtask

  // Open lines in one bank, leave a head merge of that bank waiting for a release that the held
  // readbacks keep back, then let the sweep interval start a walk. The waiting merge must leave the
  // free slots to the walk, so the lines reach the media at about one step per slot.
  task automatic test_wait_sweep();
    localparam int BANK = 1;
    localparam int FULL_SET = NUM_SETS - 1;
    localparam int LINES = 6;
    localparam int BEHIND = 3;
    localparam int REGISTER_COPY = 40;
    localparam int SEAL_TO_MEDIA = 64;
    localparam int GIVE_UP = 4000;
    logic [ADDR_BITS-1:0] lines [LINES];
    logic [ADDR_BITS-1:0] set_lines [5];
    logic [31:0]          params;
    longint               start;
    longint               latest;
    longint               bound;
    int                   written;
    string                offsets;
    bit                   fresh;
    int                   acks_before;

    // Every written line keeps its verify entry while the readbacks are held, so the eviction and the
    // measured lines must fit in the table together.
    reg_read(REG_PARAMS, params);
    if (int'(params[7:0]) < LINES + 1) begin
      fail($sformatf("wait_sweep: PARAMS gives %0d verify entries, the test needs %0d", params[7:0], LINES + 1));
      return;
    end
    // Stop interval walks, and let one that an earlier test started run out over the empty sets.
    set_sweep_interval(0);
    wait_cycles(1000);
    acks_before = count_acks + count_ack_errors;
    u_media.hold(1'b1);

    // open lines in every tenth set
    note($sformatf("wait_sweep: %0d partial lines in sets %0d to %0d of bank %0d, readbacks held", LINES,
                   FULL_SET - 1 - 10 * (LINES - 1), FULL_SET - 1, BANK));
    for (int line = 0; line < LINES; line++) begin
      lines[line] = address_at(BANK, FULL_SET - 1 - 10 * (LINES - 1 - line), random_tag());
      send(lines[line], byte_run(8 * line, 8));
    end

    // fill the last set, then miss in it
    note($sformatf("wait_sweep: four open lines in set %0d, then a miss to that set with %0d writes behind it",
                   FULL_SET, BEHIND));
    for (int line = 0; line < 5; line++) begin
      do begin
        set_lines[line] = address_at(BANK, FULL_SET, random_tag());
        fresh = 1'b1;
        for (int other = 0; other < line; other++) begin
          fresh &= set_lines[other] != set_lines[line];
        end
      end while (!fresh);
    end
    for (int line = 0; line < 4; line++) begin
      send(set_lines[line], byte_run(16 * line, 8));
    end
    wait_host_idle(500);
    wait_cycles(30);
    send(set_lines[4], byte_run(0, 8));

    // Queue writes to other sets behind the miss, as in a loaded bank. They wait with it, and they
    // must not take the walk's slots either.
    for (int line = 1; line <= BEHIND; line++) begin
      send(address_at(BANK, line, random_tag()), byte_run(0, 8));
    end
    wait_host_idle(500);
    wait_sealed(set_lines, 1, 400);
    wait_cycles(100);

    // one eviction, no other line written
    if (sealed_lines(set_lines) != 1 || seals_of(set_lines[4]) != 0) begin
      fail($sformatf("wait_sweep: the miss in set %0d left %0d of its four lines and its own line %0d times written, expected 1 and 0",
                     FULL_SET, sealed_lines(set_lines), seals_of(set_lines[4])));
    end
    foreach (lines[line]) begin
      if (seals_of(lines[line]) != 0) begin
        fail($sformatf("wait_sweep: open line 0x%09h written before the walk", lines[line]));
      end
    end

    // A nonzero interval written over 0 starts a walk at once.
    note("wait_sweep: SWEEP_INTERVAL written over 0, measuring the walk at the media write port");
    start = cycle;
    reg_write(REG_SWEEP_INTERVAL, SWEEP_INTERVAL_DEFAULT);

    // wait for the seal beats of the open lines
    written = 0;
    while (written < LINES && cycle - start <= GIVE_UP) begin
      wait_cycles(1);
      written = 0;
      foreach (lines[line]) begin
        written += seals_of(lines[line]) != 0;
      end
    end
    latest = 0;
    offsets = "";
    foreach (lines[line]) begin
      if (seals_of(lines[line]) != 0) begin
        offsets = {offsets, $sformatf(" %0d", sealed_cycle[lines[line]] - start)};
        if (sealed_cycle[lines[line]] - start > latest) begin
          latest = sealed_cycle[lines[line]] - start;
        end
      end
    end

    // While the merge waits, the walk takes every slot that the drain reads leave. A step's outcome is
    // known only as the next slot issues, so each set takes two steps. Allow twice those slots, plus
    // the register copy and the way from seal to seal beat. A walk left only its overdue steps, one in
    // 16 slots, needs about 2,000 cycles to reach the last line.
    bound = REGISTER_COPY + 2 * 2 * (2 * NUM_SETS + LINES) + SEAL_TO_MEDIA;
    note($sformatf("wait_sweep: %0d of %0d lines written, at cycles%s after the interval write, bound %0d",
                   written, LINES, offsets, bound));
    if (written < LINES) begin
      fail($sformatf("wait_sweep: only %0d of %0d open lines written %0d cycles after the interval started the walk, bound %0d",
                     written, LINES, GIVE_UP, bound));
    end else if (latest > bound) begin
      fail($sformatf("wait_sweep: the last of %0d open lines written %0d cycles after the interval started the walk, bound %0d",
                     LINES, latest, bound));
    end
    if (count_acks + count_ack_errors != acks_before) begin
      fail($sformatf("wait_sweep: %0d acknowledgments, each with its release, while the readbacks were held",
                     count_acks + count_ack_errors - acks_before));
    end

    // return the readbacks
    note("wait_sweep: readbacks returned");
    u_media.hold(1'b0);
    final_check();
  endtask

  task automatic test_replay();
    logic [ADDR_BITS-1:0] address;
    int                   dropped;

    // failing readbacks: one replay, two replays, past the limit
    note("replay: retry limit 2, readbacks failing once, twice and three times");
    for (int fails = 1; fails <= 3; fails++) begin
      address = address_at(fails, 5 * fails, random_tag());
      u_media.corrupt(address, fails);
      send(address, '1);
    end
    send_random_lines(30, 4'hF);
    drain_all(6000);

    // other retry limits
    note("replay: retry limit 0, then 4");
    set_retry_limit(0);
    address = address_at(0, 9, random_tag());
    u_media.corrupt(address, 1);
    send(address, byte_run(0, 24));
    drain_all(3000);
    set_retry_limit(4);
    address = address_at(2, 9, random_tag());
    u_media.corrupt(address, 4);
    send(address, '1);
    address = address_at(3, 9, random_tag());
    u_media.corrupt(address, 5);
    send(address, '1);
    drain_all(4000);
    set_retry_limit(2);

    // version N fails its readback while version N+1 of the address is sealed
    note("replay: failing readback of one version while the next version waits");
    address = address_at(1, 50, random_tag());
    u_media.corrupt(address, 1);
    send(address, '1);
    wait_host_idle(1000);
    while (seals_of(address) == 0) begin
      wait_cycles(1);
    end
    send(address, '1);
    send(address_at(1, 51, random_tag()), '1);
    wait_acknowledged(3000);
    if (seals_of(address) != 2) begin
      fail($sformatf("two versions of 0x%09h were written %0d times", address, seals_of(address)));
    end

    // readbacks that match no entry
    note("replay: readbacks with an unused and a retired sequence number");
    dropped = count_dropped;
    u_media.inject(last_seq + 24'h40_0000, address_at(0, 1, random_tag()));
    u_media.inject(last_seq, address);
    wait_cycles(40);
    if (count_dropped != dropped + 2) begin
      fail("injected readbacks were not taken");
    end

    // random failing readbacks in mixed traffic
    note("replay: 80 lines with random failing readbacks and gaps between host writes");
    host_gap_percent = 20;
    for (int count = 0; count < 80; count++) begin
      address = address_at(random_below(NUM_BANKS), random_below(NUM_SETS), random_tag());
      if (random_below(4) == 0) begin
        u_media.corrupt(address, 1 + random_below(3));
      end
      send_line(address);
    end
    drain_all(10000);
    host_gap_percent = 0;

    final_check();
  endtask

  task automatic test_stalls();
    int beats;
    int held_data;
    int held_seal;

    // random ready
    note("stalls: 150 lines with gaps between host writes, media_wr_ready random at 50%");
    u_media.set_ready(READY_RANDOM, 50);
    held_data = held_data_beats;
    held_seal = held_seal_beats;
    host_gap_percent = 30;
    send_random_lines(150, 4'hF);
    drain_all(10000);
    host_gap_percent = 0;
    held_data = held_data_beats - held_data;
    held_seal = held_seal_beats - held_seal;
    note($sformatf("stalls: %0d data beats and %0d seal beats held by media_wr_ready", held_data, held_seal));
    if (held_data == 0 || held_seal == 0) begin
      fail("random media_wr_ready held no data beat or no seal beat");
    end

    // long stalls
    note("stalls: 150 lines, media_wr_ready low for long stretches");
    u_media.set_ready(READY_LONG_STALLS, 0);
    send_random_lines(150, 4'hF);
    drain_all(20000);
    u_media.set_ready(READY_ALWAYS, 100);

    // every verify entry held by bank 0 while the media stops taking writes
    note("stalls: 48 full lines to bank 0, media stalled after 16 lines while readbacks return");
    beats = data_beats;
    for (int line = 0; line < 48; line++) begin
      send(address_at(0, line, random_tag()), '1);
    end
    while (data_beats < beats + 16) begin
      wait_cycles(1);
    end
    u_media.stall(600);
    wait_host_idle(4000);
    wait_acknowledged(8000);

    // lines of all banks at a slow media port keep their seal order
    note("stalls: 200 full lines across the banks, media_wr_ready random at 70%");
    u_media.set_ready(READY_RANDOM, 70);
    for (int line = 0; line < 200; line++) begin
      send(address_at(random_below(NUM_BANKS), random_below(NUM_SETS), random_tag()), '1);
    end
    drain_all(10000);
    u_media.set_ready(READY_ALWAYS, 100);

    final_check();
  endtask

  task automatic test_core_reset();
    logic [ADDR_BITS-1:0] addresses [$];
    logic [ADDR_BITS-1:0] address;
    ahb_result_t          result;
    longint               released;
    bit                   beat_moves;

    // set a retry limit of 3
    set_retry_limit(3);

    // traffic to every set, then a reset in the middle of it
    note("core_reset: traffic to every set with the media stalling at random");
    u_media.set_ready(READY_RANDOM, 60);
    for (int index = 0; index < NUM_SETS * NUM_BANKS; index++) begin
      addresses.push_back(address_at(index % NUM_BANKS, index / NUM_BANKS, random_tag()));
    end
    foreach (addresses[index]) begin
      send(addresses[index], random_below(3) == 0 ? '1 : byte_run(random_below(48), 16));
    end
    wait_cycles(700);

    // Assert the reset in a cycle in which a data beat moves, so that it must also drop the seal beat
    // that would follow. The flush puts the open lines on their way to the media.
    flush();
    beat_moves = 1'b0;
    for (int tries = 0; tries < 400 && !beat_moves; tries++) begin
      @(negedge clk_core);
      #(core_period_ns / 4.0);
      beat_moves = media_wr_valid && !media_wr_seal && media_wr_ready;
    end
    if (!beat_moves) begin
      fail("no data beat met media_wr_ready within 400 cycles of traffic");
    end
    note($sformatf("core_reset: rst_core_n low as a data beat moves, with %0d writes unacknowledged and %0d queued",
                   pending_total, host_queue.size()));
    rst_core_n = 1'b0;

    // registers during the reset: core ones answer ERROR, fabric ones work
    wait_cycles(20);
    reg_access(1'b0, REG_WRITES, '0, result);
    if (!result.error) begin
      fail("read of WRITES during a core reset did not end with ERROR");
    end
    expect_register(REG_SWEEP_INTERVAL, SWEEP_INTERVAL_DEFAULT, "SWEEP_INTERVAL during a core reset");
    wait_cycles(40);

    // release with a write, a readback and a register access waiting
    u_media.set_ready(READY_ALWAYS, 100);
    send(addresses[0], byte_run(0, 8));
    rst_core_n = 1'b1;
    released = cycle;
    u_media.inject(24'h5A_5A5A, addresses[1]);
    reg_access(1'b0, REG_WRITES, '0, result);
    if (!result.error) begin
      fail("WRITES read in the first fabric cycle after a core reset did not end with ERROR");
    end

    // from the fourth fabric edge on, core registers answer while the tag clear runs
    repeat (4) begin
      @(posedge clk_fab);
    end
    reg_access(1'b0, REG_STATUS, '0, result);
    if (result.error || result.rdata[STATUS_READY]) begin
      fail($sformatf("STATUS read four fabric edges after a core reset gave %s 0x%08h",
                     pick(result.error, "ERROR", "OKAY"), result.rdata));
    end
    wait_host_idle(2000);
    note($sformatf("core_reset: first write after the reset taken %0d cycles after release", cycle - released));

    // check the copied retry limit
    note("core_reset: readbacks failing three and four times with RETRY_LIMIT at 3 from before the reset");
    address = address_at(1, 12, random_tag());
    u_media.corrupt(address, 3);
    send(address, '1);
    address = address_at(2, 12, random_tag());
    u_media.corrupt(address, 4);
    send(address, '1);
    drain_all(4000);

    // the same addresses again, and a second tag in every set
    note("core_reset: every set again after the reset");
    foreach (addresses[index]) begin
      send(addresses[index], byte_run(random_below(48), 16));
    end
    send_every_set(1);
    final_check();
  endtask

  task automatic test_fab_reset();
    ahb_result_t result;
    logic [31:0] writes_before;
    logic [31:0] value;

    // configuration that the fabric reset must undo
    set_sweep_interval(256);
    reg_write(REG_BIST_BACKGROUNDS, 32'h3);

    note("fab_reset: rst_fab_n low in mid-traffic");
    u_media.set_ready(READY_RANDOM, 80);
    send_random_lines(200, 4'hF);
    wait_cycles(400);
    reg_read(REG_WRITES, writes_before);
    @(negedge clk_fab);
    #(FAB_PERIOD_NS / 5.0);
    rst_fab_n = 1'b0;
    #(MIN_RESET_NS + 5.0);
    rst_fab_n = 1'b1;

    // a write in the first fabric cycle after the reset ends is ignored with OKAY
    reg_access(1'b1, REG_SWEEP_INTERVAL, 32'h0000_0123, result);
    if (result.error || result.aborted) begin
      fail($sformatf("write in the first cycle after a fabric reset ended with %s", pick(result.error, "ERROR", "an abort")));
    end

    // from the fourth fabric edge on, registers answer with their defaults
    repeat (4) begin
      @(posedge clk_fab);
    end
    expect_register(REG_ID, ID_VALUE, "ID after a fabric reset");
    expect_register(REG_SWEEP_INTERVAL, SWEEP_INTERVAL_DEFAULT, "SWEEP_INTERVAL after a fabric reset");
    expect_register(REG_BIST_BACKGROUNDS, BIST_BACKGROUNDS_DEFAULT, "BIST_BACKGROUNDS after a fabric reset");
    expect_register(REG_RETRY_LIMIT, RETRY_LIMIT_DEFAULT, "RETRY_LIMIT after a fabric reset");

    // core traffic goes on and keeps its counts
    reg_read(REG_WRITES, value);
    if (value < writes_before) begin
      fail($sformatf("WRITES fell from %0d to %0d across a fabric reset", writes_before, value));
    end
    send_random_lines(100, 4'hF);
    drain_all(12000);
    u_media.set_ready(READY_ALWAYS, 100);
    final_check();
  endtask

  task automatic test_resets();
    logic [ADDR_BITS-1:0] address;
    ahb_result_t result;
    longint      start;
    int          span;
    int          id;
    bit          core;
    bit          fab;
    realtime     fell;
    logic [31:0] value;

    // measure one core-register access
    start = cycle;
    reg_read(REG_STATUS, value);
    span = int'(cycle - start) + 4;
    note($sformatf("resets: a core-register access takes %0d core cycles, resets placed in each of %0d",
                   span - 4, span));

    // reset at each core cycle of an access, for each combination
    reg_write(REG_SWEEP_INTERVAL, 32'h0000_2000);
    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      fab = kind != 0;
      note($sformatf("resets: %s reset of %0.0f ns across a core-register access",
                     pick(kind == 0, "core", pick(kind == 1, "fabric", "core and fabric")), MIN_RESET_NS));
      for (int offset = 0; offset < span; offset++) begin
        send_random_lines(1, 4'hF);
        @(negedge clk_fab);
        id = u_ahb.submit(1'b1, HTRANS_NONSEQ, offset % 2 == 1, offset % 2 == 1 ? REG_CONTROL : REG_STATUS,
                          HSIZE_WORD, '0, 0);
        wait_cycles(offset);
        #(core_period_ns / 4.0);
        fell = $realtime;
        if (core) begin
          rst_core_n = 1'b0;
        end
        if (fab) begin
          rst_fab_n = 1'b0;
        end
        #(MIN_RESET_NS);
        rst_core_n = 1'b1;
        rst_fab_n = 1'b1;

        // An access may still end with OKAY up to the fourth fabric edge after a core reset
        // falls, and every access has ended by the sixth.
        u_ahb.wait_result(id, result);
        if (!fab && result.aborted) begin
          fail($sformatf("core-register access aborted by a core reset at offset %0d", offset));
        end
        if (!fab && result.finished > fell + 4 * FAB_PERIOD_NS && !result.error) begin
          fail($sformatf("core-register access in progress when the core reset fell (offset %0d) ended with OKAY %0.1f ns after the fall",
                         offset, result.finished - fell));
        end
        if (!fab && result.finished > fell + 6 * FAB_PERIOD_NS) begin
          fail($sformatf("core-register access in progress when the core reset fell (offset %0d) ended %0.1f ns after the fall",
                         offset, result.finished - fell));
        end
        if (core) begin
          wait_host_ready(600);
        end else begin
          wait_cycles(12);
        end

        // the next accesses complete with current values
        expect_register(REG_ID, ID_VALUE, "ID after a reset");
        expect_register(REG_SWEEP_INTERVAL, fab ? SWEEP_INTERVAL_DEFAULT : 32'h0000_2000, "SWEEP_INTERVAL after a reset");
        if (fab) begin
          reg_write(REG_SWEEP_INTERVAL, 32'h0000_2000);
        end
        expect_register(REG_WRITES, 32'(count_writes), "WRITES after a reset");
      end
    end

    // The core starts from its own default retry limit of 2 while the fabric reset is still held,
    // because no copy of RETRY_LIMIT can arrive before the fabric side is out of reset.
    note("resets: core reset released while the fabric reset is held, readbacks failing twice and three times");
    set_retry_limit(5);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #(MIN_RESET_NS);
    rst_core_n = 1'b1;
    retry_limit = int'(RETRY_LIMIT_DEFAULT);
    wait_host_ready(600);
    address = address_at(0, 30, random_tag());
    u_media.corrupt(address, 2);
    send(address, '1);
    address = address_at(3, 30, random_tag());
    u_media.corrupt(address, 3);
    send(address, '1);
    wait_acknowledged(3000);
    rst_fab_n = 1'b1;
    repeat (4) begin
      @(posedge clk_fab);
    end
    expect_register(REG_RETRY_LIMIT, RETRY_LIMIT_DEFAULT, "RETRY_LIMIT after the fabric reset");
    expect_register(REG_SWEEP_INTERVAL, SWEEP_INTERVAL_DEFAULT, "SWEEP_INTERVAL after the fabric reset");

    note("resets: traffic to every set after the resets");
    send_every_set(1);
    final_check();
  endtask

  task automatic test_ahb();
    ahb_result_t result;
    logic [31:0] params;
    int          ids [$];
    logic [11:0] unmapped [5];

    // reset values
    note("ahb: reset values of every register");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'd0, "CONTROL");
    expect_register(REG_SWEEP_INTERVAL, SWEEP_INTERVAL_DEFAULT, "SWEEP_INTERVAL");
    expect_register(REG_RETRY_LIMIT, RETRY_LIMIT_DEFAULT, "RETRY_LIMIT");
    expect_register(REG_BIST_BACKGROUNDS, BIST_BACKGROUNDS_DEFAULT, "BIST_BACKGROUNDS");
    expect_register(REG_STATUS, (32'd1 << STATUS_READY) | (32'd1 << STATUS_EMPTY), "STATUS");
    expect_register(REG_BIST_FAIL, 32'd0, "BIST_FAIL");
    expect_counters();
    reg_read(REG_PARAMS, params);
    if (params[7:0] < 8 || params[7:0] > 24 || params[15:8] != BANK_CHAINS || params[23:16] != TOP_CHAINS
        || params[31:24] != 0) begin
      fail($sformatf("PARAMS reads 0x%08h", params));
    end

    // fabric registers answer with no wait state
    reg_access(1'b0, REG_ID, '0, result);
    if (result.waits != 0) begin
      fail($sformatf("ID read took %0d wait states", result.waits));
    end
    reg_access(1'b0, REG_PARAMS, '0, result);
    if (result.waits != 0) begin
      fail($sformatf("PARAMS read took %0d wait states", result.waits));
    end
    reg_access(1'b0, REG_STATUS, '0, result);
    note($sformatf("ahb: STATUS read took %0d wait states", result.waits));

    // writable fields
    note("ahb: writable fields and read-only registers");
    reg_write(REG_SWEEP_INTERVAL, 32'hFFFF_ABCD);
    expect_register(REG_SWEEP_INTERVAL, 32'h0000_ABCD, "SWEEP_INTERVAL");
    reg_write(REG_RETRY_LIMIT, 32'hFFFF_FFFD);
    expect_register(REG_RETRY_LIMIT, 32'h5, "RETRY_LIMIT");
    reg_write(REG_BIST_BACKGROUNDS, 32'hFFFF_FFF5);
    expect_register(REG_BIST_BACKGROUNDS, 32'h5, "BIST_BACKGROUNDS");
    reg_write(REG_SWEEP_INTERVAL, SWEEP_INTERVAL_DEFAULT);
    reg_write(REG_RETRY_LIMIT, RETRY_LIMIT_DEFAULT);
    reg_write(REG_BIST_BACKGROUNDS, BIST_BACKGROUNDS_DEFAULT);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_PARAMS, 32'hFFFF_FFFF);
    reg_write(REG_BIST_FAIL, 32'hFFFF_FFFF);
    reg_write(REG_WRITES, 32'hFFFF_FFFF);
    reg_write(REG_DROPPED, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CONTROL, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_PARAMS, params, "PARAMS after a write");
    expect_register(REG_BIST_FAIL, 32'd0, "BIST_FAIL after a write");
    expect_register(REG_STATUS, (32'd1 << STATUS_READY) | (32'd1 << STATUS_EMPTY), "STATUS after a write");
    expect_counters();

    // ERROR for unmapped offsets and for sizes other than a word
    note("ahb: ERROR responses");
    unmapped[0] = 12'h01C;
    unmapped[1] = 12'h038;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'hFFC;
    foreach (unmapped[index]) begin
      reg_access(1'b0, unmapped[index], '0, result);
      if (!result.error || result.waits != 1) begin
        fail($sformatf("read of unmapped 0x%03h: error=%0d after %0d wait states", unmapped[index], result.error, result.waits));
      end
      ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b1, unmapped[index], HSIZE_WORD, 32'h1234_5678, 0));
    end
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b1, REG_SWEEP_INTERVAL, HSIZE_HALF, 32'h0000_0123, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, HSIZE_BYTE, '0, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b1, REG_CONTROL, HSIZE_HALF, 32'h0000_0001, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, HSIZE_BYTE, '0, 0));
    foreach (ids[index]) begin
      u_ahb.wait_result(ids[index], result);
      if (!result.error) begin
        fail($sformatf("transfer %0d of the ERROR sequence ended with OKAY", index));
      end
    end
    ids.delete();
    expect_register(REG_SWEEP_INTERVAL, SWEEP_INTERVAL_DEFAULT, "SWEEP_INTERVAL after a halfword write");
    expect_register(REG_STATUS, (32'd1 << STATUS_READY) | (32'd1 << STATUS_EMPTY), "STATUS after a halfword flush");

    // the master drops the transfer that follows an ERROR
    u_ahb.cancel_after_error = 1'b1;
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, 12'h01C, HSIZE_WORD, '0, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, HSIZE_WORD, '0, 0));
    u_ahb.wait_result(ids[0], result);
    if (!result.error) begin
      fail("read of 0x01C ended with OKAY");
    end
    u_ahb.wait_result(ids[1], result);
    if (result.error || result.rdata != ID_VALUE) begin
      fail("ID read after a cancelled transfer failed");
    end
    ids.delete();
    u_ahb.cancel_after_error = 1'b0;

    // back-to-back transfers, fabric and core registers mixed
    note("ahb: back-to-back transfers");
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b1, REG_SWEEP_INTERVAL, HSIZE_WORD, 32'h0000_0777, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, REG_SWEEP_INTERVAL, HSIZE_WORD, '0, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, HSIZE_WORD, '0, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b1, REG_RETRY_LIMIT, HSIZE_WORD, 32'h3, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, REG_WRITES, HSIZE_WORD, '0, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, REG_RETRY_LIMIT, HSIZE_WORD, '0, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, HSIZE_WORD, '0, 0));
    foreach (ids[index]) begin
      u_ahb.wait_result(ids[index], result);
      if (result.error) begin
        fail($sformatf("back-to-back transfer %0d ended with ERROR", index));
      end
      if (index == 1 && result.rdata != 32'h777) begin
        fail($sformatf("SWEEP_INTERVAL read back-to-back after its write gives 0x%08h", result.rdata));
      end
      if (index == 5 && result.rdata != 32'h3) begin
        fail($sformatf("RETRY_LIMIT read back-to-back after its write gives 0x%08h", result.rdata));
      end
      if (index == 6 && result.rdata != ID_VALUE) begin
        fail("ID read back-to-back gives a wrong value");
      end
    end
    ids.delete();
    set_retry_limit(2);
    set_sweep_interval(int'(SWEEP_INTERVAL_DEFAULT));

    // transfers held behind another slave with hready low, IDLE and BUSY to this one
    note("ahb: hready low from another slave, IDLE and BUSY transfers with hsel high");
    ids.push_back(u_ahb.submit(1'b0, HTRANS_NONSEQ, 1'b1, 12'h040, HSIZE_WORD, 32'hFFFF_FFFF, 3));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b1, REG_SWEEP_INTERVAL, HSIZE_WORD, 32'h0000_0200, 0));
    ids.push_back(u_ahb.submit(1'b0, HTRANS_NONSEQ, 1'b0, 12'h044, HSIZE_WORD, '0, 5));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, REG_SWEEP_INTERVAL, HSIZE_WORD, '0, 0));
    ids.push_back(u_ahb.submit(1'b0, HTRANS_NONSEQ, 1'b0, 12'h048, HSIZE_WORD, '0, 7));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, REG_ACKS, HSIZE_WORD, '0, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_IDLE, 1'b1, REG_CONTROL, HSIZE_WORD, 32'h3, 0));
    ids.push_back(u_ahb.submit(1'b0, HTRANS_NONSEQ, 1'b1, 12'h04C, HSIZE_WORD, '0, 2));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_BUSY, 1'b0, REG_STATUS, HSIZE_WORD, '0, 0));
    ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, HSIZE_WORD, '0, 0));
    foreach (ids[index]) begin
      u_ahb.wait_result(ids[index], result);
      if (result.error) begin
        fail($sformatf("transfer %0d behind another slave ended with ERROR", index));
      end
      if (index == 3 && result.rdata != 32'h200) begin
        fail($sformatf("SWEEP_INTERVAL gives 0x%08h after a write held behind another slave", result.rdata));
      end
      if (index == 9 && (result.rdata[STATUS_BIST_BUSY] || result.rdata[STATUS_BIST_REFUSED] || !result.rdata[STATUS_EMPTY])) begin
        fail($sformatf("an IDLE transfer to CONTROL changed STATUS to 0x%08h", result.rdata));
      end
    end
    ids.delete();
    set_sweep_interval(int'(SWEEP_INTERVAL_DEFAULT));

    // counters against traffic
    note("ahb: counters after traffic");
    send_random_lines(24, 4'hF);
    drain_all(6000);
    expect_counters();
    final_check();
  endtask

  // start BIST and wait for done, checking that the ports stay closed meanwhile
  task automatic run_bist(input bit offer_write, input bit second_start, output logic [31:0] status,
                          output longint duration);
    longint start;
    longint host_before;
    longint readback_before;
    bit     done;

    // start only from an empty buffer
    wait_empty(2000);
    bist_expected = 1'b1;
    readback_expected = 1'b0;
    reg_write(REG_CONTROL, 32'(1) << CONTROL_BIST_START);
    start = cycle;
    host_before = host_ready_cycles;
    readback_before = readback_ready_cycles;

    // offer a write, which must wait for the end of BIST and the tag clear
    if (offer_write) begin
      send(address_at(2, 7, random_tag()), '1);
    end

    // a second start while BIST runs is refused and changes nothing else
    if (second_start) begin
      wait_cycles(200);
      reg_write(REG_CONTROL, 32'(1) << CONTROL_BIST_START);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BIST_REFUSED] || !status[STATUS_BIST_BUSY]) begin
        fail($sformatf("STATUS 0x%08h after a second BIST start during BIST", status));
      end
      reg_write(REG_STATUS, 32'd1 << STATUS_BIST_REFUSED);
    end
    done = 1'b0;
    while (!done) begin
      wait_cycles(120);
      reg_read(REG_STATUS, status);
      if (status[STATUS_BIST_REFUSED]) begin
        fail($sformatf("BIST start refused with an empty buffer, STATUS 0x%08h", status));
        done = 1'b1;
      end
      if (status[STATUS_BIST_BUSY]) begin
        if (host_ready_cycles != host_before || readback_ready_cycles != readback_before) begin
          fail("host_ready or media_rd_ready high while BIST runs");
          host_before = host_ready_cycles;
          readback_before = readback_ready_cycles;
        end
        if (status[STATUS_READY]) begin
          fail("STATUS shows READY while BIST runs");
        end
      end
      if (status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) begin
        done = 1'b1;
      end
      if (cycle - start > BIST_CYCLE_LIMIT + 2000) begin
        fail($sformatf("BIST not done after %0d cycles, STATUS 0x%08h", cycle - start, status));
        done = 1'b1;
      end
    end
    duration = cycle - start;
    bist_expected = 1'b0;
  endtask

  // wait for READY and EMPTY
  task automatic wait_empty(input int limit);
    logic [31:0] status;
    longint      start;
    start = cycle;
    reg_read(REG_STATUS, status);
    while (!(status[STATUS_READY] && status[STATUS_EMPTY])) begin
      if (cycle - start > limit) begin
        fail($sformatf("buffer not READY and EMPTY after %0d cycles, STATUS 0x%08h", limit, status));
        return;
      end
      wait_cycles(32);
      reg_read(REG_STATUS, status);
    end
  endtask

  // transfer cycle of the oldest write
  function automatic longint first_pending_cycle(input logic [ADDR_BITS-1:0] address);
    if (pending.exists(address)) begin
      return pending[address][0].cycle;
    end
    return -1;
  endfunction

  // wait for BIST done
  task automatic wait_bist_done(output logic [31:0] status);
    longint start;
    start = cycle;
    reg_read(REG_STATUS, status);
    while (!(status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY])) begin
      if (cycle - start > BIST_CYCLE_LIMIT + 2000) begin
        fail($sformatf("BIST not done after %0d cycles, STATUS 0x%08h", cycle - start, status));
        return;
      end
      wait_cycles(120);
      reg_read(REG_STATUS, status);
    end
  endtask

  // end a hang with a core reset of the minimum length
  task automatic reset_core();
    note("core reset to end the hang");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(MIN_RESET_NS);
    rst_core_n = 1'b1;
    wait_host_ready(600);
    bist_expected = 1'b0;

    // let the copy of the fabric registers arrive
    wait_cycles(40);
  endtask

  // wait for host_ready and media_rd_ready at the ports
  task automatic wait_ports_open(input int limit);
    longint start;
    start = cycle;
    while (!(rst_core_n && host_ready && media_rd_ready)) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("host_ready=%0d media_rd_ready=%0d still %0d cycles after BIST ended", host_ready,
                       media_rd_ready, limit));
        return;
      end
    end
  endtask

  // Follow a BIST_START that has just been written until it has run to BIST_DONE or been refused, and
  // until host_ready and media_rd_ready are back. The start is taken before the write completes and
  // checked 8 cycles later, so 40 cycles on a start still busy has passed its check.
  task automatic settle_bist_start(input string label, output int outcome);
    logic [31:0] status;
    longint      start;
    longint      host_before;
    longint      readback_before;
    bit          passed_check;
    start = cycle;
    host_before = host_ready_cycles;
    readback_before = readback_ready_cycles;
    wait_cycles(40);
    reg_read(REG_STATUS, status);
    passed_check = status[STATUS_BIST_BUSY];

    // poll with a bound of one background's run, so that a start that never ends stops with a message
    while (status[STATUS_BIST_BUSY] && cycle - start <= BIST_SETTLE_LIMIT) begin
      if (host_ready_cycles != host_before || readback_ready_cycles != readback_before) begin
        fail($sformatf("%s: host_ready or media_rd_ready high while STATUS shows BIST_BUSY", label));
        host_before = host_ready_cycles;
        readback_before = readback_ready_cycles;
      end
      wait_cycles(100);
      reg_read(REG_STATUS, status);
    end
    if (status[STATUS_BIST_BUSY]) begin
      fail($sformatf("%s: BIST start hung, STATUS 0x%08h %0d cycles after the write with neither BIST_DONE nor BIST_REFUSED, host_ready=%0d media_rd_ready=%0d",
                     label, status, cycle - start, host_ready, media_rd_ready));
      outcome = START_HUNG;
      return;
    end

    // classify the start
    if (status[STATUS_BIST_REFUSED]) begin
      outcome = START_REFUSED;
      reg_write(REG_STATUS, 32'd1 << STATUS_BIST_REFUSED);
    end else if (passed_check && status[STATUS_BIST_DONE]) begin
      outcome = START_RAN;
    end else begin
      fail($sformatf("%s: STATUS 0x%08h, the start neither ran to BIST_DONE nor was refused", label, status));
      outcome = START_REFUSED;
    end

    wait_ports_open(1000);
    bist_expected = 1'b0;
  endtask

  // FLUSH and BIST_START in one write to an idle buffer, after a different number of idle cycles each time
  task automatic bist_start_with_flush(input int writes);
    int outcome;
    int ran;
    int refused;
    ran = 0;
    refused = 0;
    note($sformatf("bist: %0d writes of 0x3 to CONTROL on an idle buffer, sweep interval 0, one background", writes));
    for (int index = 0; index < writes; index++) begin
      wait_empty(2000);
      wait_cycles(5 * index + random_below(5));
      bist_expected = 1'b1;
      readback_expected = 1'b0;
      reg_write(REG_CONTROL, (32'd1 << CONTROL_FLUSH) | (32'd1 << CONTROL_BIST_START));
      settle_bist_start($sformatf("write %0d of 0x3 to CONTROL", index + 1), outcome);
      if (outcome == START_HUNG) begin
        reset_core();
        return;
      end
      ran += outcome == START_RAN;
      refused += outcome == START_REFUSED;
    end
    wait_empty(3000);
    note($sformatf("bist: of %0d writes of 0x3, %0d started a run and %0d were refused", writes, ran, refused));
  endtask

  // BIST_START after READY and EMPTY while the periodic walk runs, until enough starts have run
  task automatic bist_start_between_walks(input int starts, input int attempts);
    logic [31:0] status;
    longint      start;
    int          interval;
    int          outcome;
    int          ran;
    int          refused;
    ran = 0;
    refused = 0;
    note($sformatf("bist: BIST_START after READY and EMPTY with sweep intervals of 40 to 75, until %0d starts have run",
                   starts));
    for (int attempt = 0; attempt < attempts && ran < starts; attempt++) begin
      interval = 40 + (13 * attempt) % 36;
      reg_write(REG_SWEEP_INTERVAL, 32'(interval));

      // poll STATUS at varied spacing, then write after a varied pause
      start = cycle;
      reg_read(REG_STATUS, status);
      while (!(status[STATUS_READY] && status[STATUS_EMPTY])) begin
        if (cycle - start > 3000) begin
          fail($sformatf("buffer not READY and EMPTY between walks after 3000 cycles, STATUS 0x%08h", status));
          return;
        end
        wait_cycles(random_below(24));
        reg_read(REG_STATUS, status);
      end
      wait_cycles(random_below(16));
      bist_expected = 1'b1;
      readback_expected = 1'b0;
      reg_write(REG_CONTROL, 32'd1 << CONTROL_BIST_START);
      settle_bist_start($sformatf("BIST_START %0d, sweep interval %0d", attempt + 1, interval), outcome);
      if (outcome == START_HUNG) begin
        reset_core();
        break;
      end
      ran += outcome == START_RAN;
      refused += outcome == START_REFUSED;
    end
    note($sformatf("bist: between walks, %0d starts ran and %0d were refused", ran, refused));

    // the documented procedure must reach BIST_DONE at any sweep interval
    if (ran == 0 && refused == attempts) begin
      fail($sformatf("no BIST start ran in %0d attempts between walks", attempts));
    end
    set_sweep_interval(0);
    wait_empty(3000);
  endtask

  // BIST_START and then FLUSH in a transfer of its own, with a growing number of idle bus cycles between
  // them. Sent back to back, the FLUSH reaches the core about 20 cycles after the start, past its 8-cycle
  // check, so the pair meets the check only if core accesses take fewer wait states.
  task automatic bist_start_then_flush(input int tries);
    ahb_result_t result;
    realtime     started;
    int          ids [$];
    int          outcome;
    int          ran;
    int          refused;
    ran = 0;
    refused = 0;
    note($sformatf("bist: BIST_START followed by FLUSH in a transfer of its own, %0d times", tries));
    for (int gap = 0; gap < tries; gap++) begin
      wait_empty(2000);
      wait_cycles(random_below(8));
      bist_expected = 1'b1;
      readback_expected = 1'b0;
      ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b1, REG_CONTROL, HSIZE_WORD, 32'd1 << CONTROL_BIST_START, 0));
      repeat (gap) begin
        ids.push_back(u_ahb.submit(1'b1, HTRANS_IDLE, 1'b0, REG_STATUS, HSIZE_WORD, '0, 0));
      end
      ids.push_back(u_ahb.submit(1'b1, HTRANS_NONSEQ, 1'b1, REG_CONTROL, HSIZE_WORD, 32'd1 << CONTROL_FLUSH, 0));
      foreach (ids[index]) begin
        u_ahb.wait_result(ids[index], result);
        if (result.error || result.aborted) begin
          fail($sformatf("transfer %0d of a BIST_START and FLUSH pair did not end with OKAY", index));
        end
        if (index == 0) begin
          started = result.finished;
        end
      end
      ids.delete();
      note($sformatf("bist: FLUSH completed %0.0f core cycles after BIST_START", (result.finished - started) / core_period_ns));
      settle_bist_start($sformatf("BIST_START and FLUSH %0d idle cycles apart", gap), outcome);
      if (outcome == START_HUNG) begin
        reset_core();
        return;
      end
      ran += outcome == START_RAN;
      refused += outcome == START_REFUSED;
    end
    wait_empty(3000);
    note($sformatf("bist: with a FLUSH after the start, %0d starts ran and %0d were refused", ran, refused));
  endtask

  task automatic test_bist();
    logic [ADDR_BITS-1:0] address;
    logic [31:0]          status;
    longint               duration;
    longint               offered;
    longint               requested;
    longint               taken;
    bit                   accepted;

    // refused while a line is buffered
    set_sweep_interval(0);
    note("bist: start refused while a line is open");
    send(address_at(0, 7, random_tag()), byte_run(0, 8));
    wait_host_idle(500);
    wait_cycles(20);
    reg_write(REG_CONTROL, 32'(1) << CONTROL_BIST_START);
    wait_cycles(60);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BIST_REFUSED] || status[STATUS_BIST_BUSY] || !status[STATUS_READY]) begin
      fail($sformatf("STATUS 0x%08h after a BIST start with a line buffered", status));
    end
    send(address_at(1, 7, random_tag()), byte_run(0, 8));
    wait_host_idle(500);
    reg_write(REG_STATUS, 32'd1 << STATUS_BIST_REFUSED);
    reg_read(REG_STATUS, status);
    if (status[STATUS_BIST_REFUSED]) begin
      fail("BIST_REFUSED stays set after a write of 1");
    end
    drain_all(4000);

    // refuse with sealed lines waiting
    note("bist: start refused while 40 sealed lines wait for a stalled media port");
    u_media.stall(3000);
    for (int line = 0; line < 40; line++) begin
      send(address_at(line % NUM_BANKS, 8 + line / NUM_BANKS, random_tag()), '1);
    end
    wait_host_idle(1000);
    wait_cycles(100);
    reg_write(REG_CONTROL, 32'(1) << CONTROL_BIST_START);
    wait_cycles(60);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BIST_REFUSED] || status[STATUS_BIST_BUSY] || status[STATUS_EMPTY]) begin
      fail($sformatf("STATUS 0x%08h after a BIST start with sealed lines waiting", status));
    end
    reg_write(REG_STATUS, 32'd1 << STATUS_BIST_REFUSED);
    u_media.stall(0);
    wait_acknowledged(3000);

    // A start meets a write to bank 0 that is still on its way into the bank. Each attempt offers the
    // write one cycle later, until a start is accepted, which must find the write waiting at the host port.
    note("bist: starts against a write to bank 0 offered 0 to 59 cycles later, until one is accepted");
    reg_write(REG_BIST_BACKGROUNDS, 32'h1);
    wait_cycles(40);
    accepted = 1'b0;
    for (int offset = 0; offset < 60 && !accepted; offset++) begin
      address = address_at(0, 9, random_tag());
      wait_empty(2000);
      bist_expected = 1'b1;
      readback_expected = 1'b0;
      requested = cycle;
      fork
        reg_write(REG_CONTROL, 32'(1) << CONTROL_BIST_START);
        begin
          wait_cycles(offset);
          send(address, byte_run(0, 8));
        end
      join
      reg_read(REG_STATUS, status);
      if (status[STATUS_BIST_REFUSED]) begin
        reg_write(REG_STATUS, 32'd1 << STATUS_BIST_REFUSED);
      end else begin
        accepted = 1'b1;
        note($sformatf("bist: start accepted with the write offered %0d cycles after the request", offset));
        wait_bist_done(status);
        wait_host_idle(1000);
        taken = first_pending_cycle(address);
        if (taken - requested < BIST_MIN_CYCLES) begin
          fail($sformatf("a write to bank 0 was taken %0d cycles after an accepted BIST start", taken - requested));
        end
      end
      wait_host_ready(1000);
      bist_expected = 1'b0;
      drain_all(2000);
    end
    if (!accepted) begin
      fail("no BIST start accepted with the write offered up to 59 cycles later");
    end
    reg_write(REG_BIST_BACKGROUNDS, BIST_BACKGROUNDS_DEFAULT);
    wait_cycles(40);

    // March C- on all 25 macros with every background
    note("bist: March C- on all 25 macros, four backgrounds, a host write waiting");
    run_bist(1'b1, 1'b1, status, duration);
    note($sformatf("bist: done after about %0d core cycles, STATUS 0x%08h", duration, status));
    if (duration > BIST_CYCLE_LIMIT) begin
      fail($sformatf("BIST took %0d core cycles", duration));
    end
    if (status[STATUS_BIST_FAIL]) begin
      fail("STATUS shows BIST_FAIL with fault-free memories");
    end
    expect_register(REG_BIST_FAIL, 32'd0, "BIST_FAIL");

    // traffic after BIST
    offered = cycle;
    wait_host_idle(2000);
    note($sformatf("bist: the waiting write was taken %0d cycles after done was seen", cycle - offered));
    wait_acknowledged(2000);

    // starts that meet a sweep walk
    reg_write(REG_BIST_BACKGROUNDS, 32'h1);
    wait_cycles(40);
    bist_start_with_flush(8);
    bist_start_between_walks(10, 60);
    bist_start_then_flush(3);
    reg_write(REG_BIST_BACKGROUNDS, BIST_BACKGROUNDS_DEFAULT);
    wait_cycles(40);

    note("bist: traffic to every set after BIST");
    send_every_set(1);
    final_check();
  endtask

  task automatic test_bist_fault();
    logic [31:0] status;
    logic [31:0] fails;
    longint      duration;

    // Expect the fault of each of banks 0 to 2 from its own engine, and no other. The run forces bit 5
    // of one macro in each, and the solid background fails a bit stuck at one on its first read.
    note("bist_fault: March C- with the solid background, bit 5 stuck in bank 0 mask, bank 1 tag and bank 2 data SRAM 1");
    reg_write(REG_BIST_BACKGROUNDS, 32'h1);
    wait_cycles(40);
    run_bist(1'b0, 1'b0, status, duration);
    note($sformatf("bist_fault: done after about %0d core cycles, STATUS 0x%08h", duration, status));
    reg_read(REG_BIST_FAIL, fails);
    if (fails != (32'd1 << 5 | 32'd1 << 6 | 32'd1 << 14)) begin
      fail($sformatf("BIST_FAIL reads 0x%08h, expected bits 5, 6 and 14 (bank 0 mask, bank 1 tag, bank 2 data SRAM 1)",
                     fails));
    end
    if (!status[STATUS_BIST_FAIL]) begin
      fail("STATUS does not show BIST_FAIL");
    end

    // traffic that avoids the faulty banks
    note("bist_fault: traffic to bank 3");
    send_random_lines(60, 4'b1000);
    final_check();
  endtask

  // run

  initial begin
    logic [31:0] check;
    string       sram_init;

    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = run_seed();
    random_state = {32'h9E37_79B9, seed} ^ 64'h7F4A_7C15_0000_0000;
    u_media.seed({seed, 32'hC0FF_EE11});
    case (test_name)
      "sweep", "resets", "same_line", "conflict": watchdog_cycles = 40000;
      "bist": watchdog_cycles = 160000;
      "workload": watchdog_cycles = 60000;
      default: watchdog_cycles = 30000;
    endcase
    if (!$value$plusargs("sram_init=%s", sram_init)) begin
      sram_init = "model default";
    end
    $display("[cycle 0] test %s, seed %0d, clk_core %0.4f ns, clk_fab %0.1f ns, SRAM contents %s", test_name, seed,
             core_period_ns, FAB_PERIOD_NS, sram_init);

    // check the CRC-32C model on the standard check string
    check = crc32c_check_string();
    if (check != 32'hE306_9283) begin
      fail($sformatf("bench CRC-32C of \"123456789\" is 0x%08h, expected 0xE3069283", check));
    end

    // hold both resets for 30 ns, release the fabric one a little later
    #30.0;
    rst_core_n = 1'b1;
    #3.7;
    rst_fab_n = 1'b1;
    wait_host_ready(1000);
    wait_cycles(40);
    note("out of reset, host_ready high");

    case (test_name)
      "workload", "same_line", "conflict", "sweep", "replay", "stalls", "core_reset", "fab_reset", "resets", "ahb",
      "bist", "bist_fault": started = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // run each test in its own process, because Verilator inlines every task into its caller and one
  // process holding all tests takes minutes to compile
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "same_line") begin
      test_same_line();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "conflict") begin
      test_conflict();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "sweep") begin
      test_sweep();
      test_wait_sweep();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "replay") begin
      test_replay();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ahb") begin
      test_ahb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist_fault") begin
      test_bist_fault();
      finish_run();
    end
  end

endmodule
