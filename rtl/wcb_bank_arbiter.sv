// Bank operation arbiter
module wcb_bank_arbiter
  import wcb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ready,
  output logic                phase,

  // request queue head
  input  logic                drq_head_valid,
  input  logic                drq_head_release,
  input  logic [SET_BITS-1:0] drq_head_set,
  input  logic [WAY_BITS-1:0] drq_head_way,
  output logic                drq_pop,

  // drain path
  input  logic [1:0]          drain_held,
  input  logic                drain_staged,
  input  logic                merge_write,
  output logic                line_read_next,
  output logic                line_read_odd,
  output logic                line_read_done,

  // input queue
  input  logic                merge_pending,
  input  logic                merge_in_flight,
  input  logic [TAG_BITS-1:0] merge_tag,
  input  logic [SET_BITS-1:0] merge_set,

  // sweep walk
  input  logic                sweep_pending,
  input  logic                sweep_urgent,
  input  logic [SET_BITS-1:0] sweep_set,
  output logic                sweep_taken,

  // seal reservation
  input  logic                reserve_ok,
  output logic                reserve,

  // outcome of the head merge
  input  logic                merge_commit,
  input  logic                merge_wait,
  input  logic                merge_evicted,
  input  logic                merge_evict_blocked,
  input  logic                release_written,
  output logic                head_evicted,

  // tag SRAM read
  output logic                tag_read,
  output logic [SET_BITS-1:0] tag_read_set,

  // slot register
  output logic                s0_valid,
  output logic                s0_merge,
  output logic                s0_release,
  output logic                s0_drain,
  output logic                s0_sweep,
  output logic [SET_BITS-1:0] s0_set,
  output logic [TAG_BITS-1:0] s0_tag,
  output logic [WAY_BITS-1:0] s0_way
);

  logic head_waiting;
  logic evict_owed;
  logic release_seen;
  logic slot_open;
  logic [2:0] drain_lines;
  logic drain_ok;
  logic request_go;
  logic retry_ok;
  logic merge_ok;
  logic sweep_ok;
  logic sweep_first;
  logic merge_take;
  logic sweep_take;

  // slot phase, 1 in the cycle before an issue edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // The drain output and spare registers hold two lines, so at most two drain reads may be
  // between issue and grant.
  assign drain_lines = 3'(drain_held) + 3'(s0_drain) + 3'(drain_staged);
  assign drain_ok = drain_lines <= 3'd1;
  assign request_go = drq_head_valid && (drq_head_release || drain_ok);

  // A waiting head merge issues again after a release, or at once when its eviction
  // met a way still being merged. That blocked eviction counts as its one eviction,
  // because the merge ahead may have sealed the way, and the retry evicts only if the
  // set still holds no SEALED way.
  assign retry_ok = merge_in_flight || !head_waiting || release_seen || evict_owed;
  assign merge_ok = merge_pending && reserve_ok && retry_ok;
  assign sweep_ok = sweep_pending && reserve_ok;

  // pick by priority
  assign slot_open = phase && ready;
  assign sweep_first = !request_go && sweep_ok && sweep_urgent;
  assign merge_take = !request_go && !sweep_first && merge_ok;
  assign sweep_take = sweep_first || (!request_go && !merge_ok && sweep_ok);

  // read the set of the chosen operation
  assign tag_read = slot_open && (request_go || merge_ok || sweep_ok);
  assign tag_read_set = request_go ? drq_head_set : (sweep_take ? sweep_set : merge_set);

  // slot register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_merge <= 1'b0;
      s0_release <= 1'b0;
      s0_drain <= 1'b0;
      s0_sweep <= 1'b0;
    end else if (phase) begin
      s0_valid <= tag_read;
      s0_merge <= slot_open && merge_take;
      s0_release <= slot_open && request_go && drq_head_release;
      s0_drain <= slot_open && request_go && !drq_head_release;
      s0_sweep <= slot_open && sweep_take;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      s0_set <= tag_read_set;
      s0_tag <= merge_tag;
      s0_way <= drq_head_way;
    end
  end

  // A drain read takes the data SRAMs at the write edge after its issue when the merge two slots
  // ahead writes no line there, and then skips its read at b+2. Its line reaches the drain
  // registers a cycle sooner. The choice is registered at the issue edge, so that the SRAM address
  // keeps a single multiplexer behind the tag compare.
  assign line_read_next = slot_open && request_go && !drq_head_release && !merge_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_read_odd <= 1'b0;
      line_read_done <= 1'b0;
    end else begin
      line_read_odd <= phase && line_read_next;
      line_read_done <= line_read_odd;
    end
  end

  // Queues and counters follow the slot register in the cycle after the issue edge.
  assign drq_pop = !phase && (s0_release || s0_drain);
  assign reserve = !phase && (s0_merge || s0_sweep);
  assign sweep_taken = !phase && s0_sweep;

  // head merge state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_waiting <= 1'b0;
      head_evicted <= 1'b0;
      evict_owed <= 1'b0;
      release_seen <= 1'b0;
    end else begin
      if (merge_commit) begin
        head_waiting <= 1'b0;
        head_evicted <= 1'b0;
        evict_owed <= 1'b0;
      end else if (merge_wait) begin
        head_waiting <= 1'b1;
        head_evicted <= head_evicted || merge_evicted || merge_evict_blocked;
        evict_owed <= merge_evict_blocked;
      end
      if (release_written) begin
        release_seen <= 1'b1;
      end else if (!phase && s0_merge) begin
        release_seen <= 1'b0;
      end
    end
  end

endmodule
