// AHB-Lite slave and fabric registers
module wcb_ahb_slave
  import wcb_pkg::*;
#(
  parameter int NUM_VERIFY = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core domain out of reset, synchronized to clk
  input  logic        core_running,

  // core register access
  output logic        access_start,
  output logic [36:0] access_request,
  input  logic        access_ready,
  input  logic        access_busy,
  input  logic        access_done,
  input  logic        access_abort,
  input  logic [31:0] access_response,

  // configuration copy
  output logic        config_start,
  output logic [22:0] config_data,
  input  logic        config_ready,
  input  logic        config_busy
);

  // register offsets, in words
  localparam logic [3:0] INDEX_ID = 4'h0;
  localparam logic [3:0] INDEX_CONTROL = 4'h1;
  localparam logic [3:0] INDEX_SWEEP_INTERVAL = 4'h2;
  localparam logic [3:0] INDEX_RETRY_LIMIT = 4'h3;
  localparam logic [3:0] INDEX_BIST_BACKGROUNDS = 4'h4;
  localparam logic [3:0] INDEX_STATUS = 4'h5;
  localparam logic [3:0] INDEX_BIST_FAIL = 4'h6;
  localparam logic [3:0] INDEX_WRITES = 4'h8;
  localparam logic [3:0] INDEX_ACKS = 4'h9;
  localparam logic [3:0] INDEX_ACK_ERRORS = 4'hA;
  localparam logic [3:0] INDEX_REPLAYS = 4'hB;
  localparam logic [3:0] INDEX_DROPPED = 4'hC;
  localparam logic [3:0] INDEX_PARAMS = 4'hD;

  // fixed values and defaults
  localparam logic [31:0] ID_VALUE = 32'h5743_4201;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(TOP_CHAINS), 8'(BANK_CHAINS), 8'(NUM_VERIFY)};
  localparam logic [15:0] SWEEP_INTERVAL_DEFAULT = 16'h1000;
  localparam logic [2:0] RETRY_LIMIT_DEFAULT = 3'd2;
  localparam logic [3:0] BIST_BACKGROUNDS_DEFAULT = 4'hF;

  // transfer states
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_ERROR_FIRST = 3'd1;
  localparam logic [2:0] STATE_ERROR_SECOND = 3'd2;
  localparam logic [2:0] STATE_CORE_WAIT = 3'd3;
  localparam logic [2:0] STATE_CORE_BUSY = 3'd4;

  logic [2:0]  state_q;
  logic        take;
  logic [3:0]  index;
  logic        mapped;
  logic        fab_register;
  logic        core_register;
  logic        refuse;
  logic        core_waiting;
  logic        write_pending_q;
  logic [3:0]  write_index_q;
  logic        core_write_q;
  logic [3:0]  core_index_q;
  logic [15:0] sweep_interval_q;
  logic [2:0]  retry_limit_q;
  logic [3:0]  bist_backgrounds_q;
  logic [15:0] sweep_interval_next;
  logic [2:0]  retry_limit_next;
  logic [3:0]  bist_backgrounds_next;
  logic        config_write;
  logic        config_dirty_q;
  logic [31:0] read_value;

  // decode the address phase
  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign index = ahb_haddr[5:2];

  always_comb begin
    fab_register = 1'b0;
    core_register = 1'b0;
    unique case (index)
      INDEX_ID,
      INDEX_SWEEP_INTERVAL,
      INDEX_RETRY_LIMIT,
      INDEX_BIST_BACKGROUNDS,
      INDEX_PARAMS: fab_register = 1'b1;
      INDEX_CONTROL,
      INDEX_STATUS,
      INDEX_BIST_FAIL,
      INDEX_WRITES,
      INDEX_ACKS,
      INDEX_ACK_ERRORS,
      INDEX_REPLAYS,
      INDEX_DROPPED: core_register = 1'b1;
      default: ;
    endcase
  end

  // refuse unmapped, non-word and core-in-reset accesses
  assign mapped = (ahb_haddr[11:6] == 6'd0) && (ahb_haddr[1:0] == 2'd0) && (fab_register || core_register);
  assign refuse = !mapped || (ahb_hsize != 3'b010) || (core_register && !core_running);

  // compute the fabric registers after a pending write
  always_comb begin
    sweep_interval_next = sweep_interval_q;
    retry_limit_next = retry_limit_q;
    bist_backgrounds_next = bist_backgrounds_q;
    if (write_pending_q) begin
      unique case (write_index_q)
        INDEX_SWEEP_INTERVAL: sweep_interval_next = ahb_hwdata[15:0];
        INDEX_RETRY_LIMIT: retry_limit_next = ahb_hwdata[2:0];
        INDEX_BIST_BACKGROUNDS: bist_backgrounds_next = ahb_hwdata[3:0];
        default: ;
      endcase
    end
  end

  assign config_write = write_pending_q && (write_index_q == INDEX_SWEEP_INTERVAL || write_index_q == INDEX_RETRY_LIMIT || write_index_q == INDEX_BIST_BACKGROUNDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_interval_q <= SWEEP_INTERVAL_DEFAULT;
      retry_limit_q <= RETRY_LIMIT_DEFAULT;
      bist_backgrounds_q <= BIST_BACKGROUNDS_DEFAULT;
    end else begin
      sweep_interval_q <= sweep_interval_next;
      retry_limit_q <= retry_limit_next;
      bist_backgrounds_q <= bist_backgrounds_next;
    end
  end

  // Read the fabric registers from their next values, so that a read right after a write
  // returns the written data without a wait state.
  always_comb begin
    unique case (index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_SWEEP_INTERVAL: read_value = {16'd0, sweep_interval_next};
      INDEX_RETRY_LIMIT: read_value = {29'd0, retry_limit_next};
      INDEX_BIST_BACKGROUNDS: read_value = {28'd0, bist_backgrounds_next};
      INDEX_PARAMS: read_value = PARAMS_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  // copy the configuration after writes and resets
  assign config_data = {bist_backgrounds_q, retry_limit_q, sweep_interval_q};
  assign config_start = config_dirty_q && config_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_dirty_q <= 1'b1;
    end else if (config_write || !core_running) begin
      config_dirty_q <= 1'b1;
    end else if (config_start) begin
      config_dirty_q <= 1'b0;
    end
  end

  // Start a core access only after the configuration copy has landed, so that a command
  // never overtakes a setting written before it.
  assign access_start = (state_q == STATE_CORE_WAIT) && !ahb_hreadyout && !ahb_hresp && core_running && access_ready &&
                        !config_dirty_q && !config_busy;
  assign access_request = {core_write_q, core_index_q, ahb_hwdata};
  assign core_waiting = (state_q == STATE_CORE_WAIT) || (state_q == STATE_CORE_BUSY);

  // Step the transfer. The branches follow the registered outputs rather than state_q alone, so
  // that any state code, used or not, still ends a held transfer with the two-cycle ERROR response
  // and then frees the bus.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      write_pending_q <= 1'b0;
      write_index_q <= 4'd0;
      core_write_q <= 1'b0;
      core_index_q <= 4'd0;
    end else begin
      write_pending_q <= 1'b0;

      // take the next address phase
      if (ahb_hreadyout) begin
        ahb_hresp <= 1'b0;
        ahb_hrdata <= 32'd0;
        if (take && refuse) begin
          state_q <= STATE_ERROR_FIRST;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (take && core_register) begin
          state_q <= STATE_CORE_WAIT;
          ahb_hreadyout <= 1'b0;
          core_write_q <= ahb_hwrite;
          core_index_q <= index;
        end else if (take) begin
          state_q <= STATE_IDLE;
          write_pending_q <= ahb_hwrite;
          write_index_q <= index;
          ahb_hrdata <= ahb_hwrite ? 32'd0 : read_value;
        end else begin
          state_q <= STATE_IDLE;
        end

      // end the ERROR response
      end else if (ahb_hresp) begin
        state_q <= STATE_ERROR_SECOND;
        ahb_hreadyout <= 1'b1;

      // wait for the core
      end else if (core_waiting) begin
        if (!core_running || access_abort || (state_q == STATE_CORE_BUSY && !access_busy)) begin
          state_q <= STATE_ERROR_FIRST;
          ahb_hresp <= 1'b1;
        end else if (access_done) begin
          state_q <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hrdata <= core_write_q ? 32'd0 : access_response;
        end else if (access_start) begin
          state_q <= STATE_CORE_BUSY;
        end

      // refuse a held transfer that no state accounts for
      end else begin
        state_q <= STATE_ERROR_FIRST;
        ahb_hresp <= 1'b1;
      end
    end
  end

  // Arm the checks at the first reset. This flag has an initial value because gate-level runs
  // start every other flop, the reset register included, at any value. Synthesis removes it
  // together with the assertions.
  logic reset_seen = 1'b0;

  // check for transfers while the bus is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(take && !ahb_hreadyout));
    end
  end

endmodule
