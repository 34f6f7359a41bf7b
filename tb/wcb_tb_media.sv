// Media channel model
`timescale 1ns/1ps

module wcb_tb_media
  import wcb_pkg::*;
  import wcb_tb_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  media_wr_valid,
  output logic                  media_wr_ready,
  input  logic                  media_wr_seal,
  input  logic [ADDR_BITS-1:0]  media_wr_addr,
  input  logic [LINE_BYTES-1:0] media_wr_be,
  input  logic [LINE_BITS-1:0]  media_wr_data,
  output logic                  media_rd_valid,
  input  logic                  media_rd_ready,
  output logic [SEQ_BITS-1:0]   media_rd_seq,
  output logic [ADDR_BITS-1:0]  media_rd_addr,
  output logic [LINE_BITS-1:0]  media_rd_data,
  output logic                  readback_corrupt
);

  typedef struct {
    logic [SEQ_BITS-1:0]   seq;
    logic [ADDR_BITS-1:0]  address;
    logic [LINE_BYTES-1:0] byte_enable;
    longint                due;
  } readback_t;

  logic [LINE_BITS-1:0]  image [logic [ADDR_BITS-1:0]];
  int                    corrupt_plan [logic [ADDR_BITS-1:0]];
  readback_t             readbacks [$];
  longint                cycle = 0;
  int                    ready_mode = READY_ALWAYS;
  int                    ready_percent = 100;
  int                    stall_left = 0;
  int                    window_left = 0;
  bit                    window_ready = 1'b1;
  int                    batch = 1;
  int                    corruptions = 0;
  bit                    readback_taken = 1'b0;
  bit                    holding = 1'b0;
  logic [LINE_BYTES-1:0] data_beat_enable = '0;
  logic [63:0]           random_state = 64'h2545_F491_4F6C_DD1D;

  initial begin
    media_wr_ready = 1'b0;
    media_rd_valid = 1'b0;
    media_rd_seq = '0;
    media_rd_addr = '0;
    media_rd_data = '0;
    readback_corrupt = 1'b0;
  end

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic logic [LINE_BITS-1:0] line_of(input logic [ADDR_BITS-1:0] address);
    // look the key up first, because reading a missing key would create it
    if (image.exists(address)) begin
      return image[address];
    end
    return fresh_media_line(address);
  endfunction

  // settings from the test
  function automatic void seed(input logic [63:0] value);
    random_state = value | 64'h1;
  endfunction

  function automatic void set_ready(input int mode, input int percent);
    ready_mode = mode;
    ready_percent = percent;
    window_left = 0;
  endfunction

  function automatic void stall(input int cycles);
    stall_left = cycles;
  endfunction

  function automatic void set_batch(input int cycles);
    batch = cycles < 1 ? 1 : cycles;
  endfunction

  // keep every readback back until released, as a media whose reads lag far behind
  function automatic void hold(input bit enable);
    holding = enable;
  endfunction

  function automatic void corrupt(input logic [ADDR_BITS-1:0] address, input int count);
    corrupt_plan[address] = count;
  endfunction

  function automatic void inject(input logic [SEQ_BITS-1:0] seq, input logic [ADDR_BITS-1:0] address);
    readbacks.push_back('{seq: seq, address: address, byte_enable: '1, due: 0});
  endfunction

  function automatic int backlog();
    return readbacks.size() + (media_rd_valid ? 1 : 0);
  endfunction

  // take beats
  always @(posedge clk_core) begin
    logic [LINE_BITS-1:0] line;
    longint               due;
    cycle++;
    readback_taken = media_rd_valid && media_rd_ready;
    if (rst_core_n && media_wr_valid && media_wr_ready) begin
      if (!media_wr_seal) begin
        line = merge_bytes(line_of(media_wr_addr), media_wr_data, media_wr_be);
        image[media_wr_addr] = line;
        data_beat_enable = media_wr_be;
      end else begin
        // answer on the edge READBACK_DELAY cycles after this one, so present it one cycle earlier
        due = cycle + READBACK_DELAY - 1;
        if (batch > 1) begin
          due = ((due + batch - 1) / batch) * batch;
        end
        readbacks.push_back('{seq: media_wr_data[57:34], address: media_wr_addr,
                              byte_enable: data_beat_enable, due: due});
      end
    end
  end

  // offer readbacks and set the write ready
  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      readbacks.delete();
      media_rd_valid = 1'b0;
      readback_corrupt = 1'b0;
      readback_taken = 1'b0;
    end else begin
      if (readback_taken) begin
        media_rd_valid = 1'b0;
        readback_corrupt = 1'b0;
        readback_taken = 1'b0;
      end
      if (!media_rd_valid && !holding && readbacks.size() > 0 && readbacks[0].due <= cycle) begin
        offer(readbacks.pop_front());
      end
    end
    if (!media_rd_valid) begin
      drive_idle();
    end
    media_wr_ready = next_ready();
  end

  function automatic logic [LINE_BITS-1:0] random_line();
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      line[32*word +: 32] = random_word();
    end
    return line;
  endfunction

  // Drive fresh random values on the idle port in every cycle, so that a register which samples it
  // outside a readback stores something other than the last one. One idle cycle in four repeats the
  // sequence and address of a waiting readback, with its line or with random data, because random
  // sequence numbers almost never reach a busy verify entry.
  function automatic void drive_idle();
    int chosen;
    media_rd_seq = SEQ_BITS'(random_word());
    media_rd_addr = ADDR_BITS'({random_word(), random_word()});
    media_rd_data = random_line();
    if (readbacks.size() > 0 && random_word() % 4 == 0) begin
      chosen = int'(random_word() % readbacks.size());
      media_rd_seq = readbacks[chosen].seq;
      media_rd_addr = readbacks[chosen].address;
      if (random_word() % 2 == 0) begin
        media_rd_data = line_of(readbacks[chosen].address);
      end
    end
  endfunction

  function automatic void offer(input readback_t readback);
    logic [LINE_BITS-1:0] line;
    logic [ADDR_BITS-1:0] address;
    int                   flip;
    bit                   corrupt;
    corrupt = 1'b0;
    line = line_of(readback.address);
    address = readback.address;
    readback_corrupt = 1'b0;
    if (corrupt_plan.exists(readback.address)) begin
      corrupt = corrupt_plan[readback.address] > 0;
    end
    if (corrupt) begin
      corrupt_plan[readback.address]--;
      readback_corrupt = 1'b1;

      // flip one stored bit, or every third time the address
      if (corruptions % 3 == 2 || readback.byte_enable == '0) begin
        address[4] = ~address[4];
      end else begin
        flip = random_word() % LINE_BYTES;
        while (!readback.byte_enable[flip]) begin
          flip = (flip + 1) % LINE_BYTES;
        end
        line[8 * flip + (corruptions % 8)] = ~line[8 * flip + (corruptions % 8)];
      end
      corruptions++;
    end
    media_rd_valid = 1'b1;
    media_rd_seq = readback.seq;
    media_rd_addr = address;
    media_rd_data = line;
  endfunction

  function automatic bit next_ready();
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: begin
        return (random_word() % 100) < ready_percent;
      end
      READY_LONG_STALLS: begin
        if (window_left == 0) begin
          window_ready = !window_ready;
          window_left = window_ready ? 20 + int'(random_word() % 80) : 50 + int'(random_word() % 300);
        end
        window_left--;
        return window_ready;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

endmodule
