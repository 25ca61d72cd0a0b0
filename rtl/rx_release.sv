// ============================================================================
// rx_release.sv
// Release engine and drain-pending bits of a slice
// ============================================================================

module rx_release
  import mni_pkg::*;
#(
  parameter  int NUM_SLICES = 4,
  localparam int SOURCES    = sources_per_slice(NUM_SLICES),
  localparam int QUOTA      = quota(NUM_SLICES),
  localparam int COUNT_BITS = $clog2(QUOTA + 1)
) (
  input  logic                                branch_clk,
  input  logic                                rst_n,

  // R1 slot
  input  logic                                claim,
  output logic                                request,
  output logic [6:0]                          claim_index,
  output logic [SOURCES-1:0]                  claim_select,

  // R2 slot
  input  logic [SOURCES-1:0]                  slot_select,
  input  logic                                hold,
  input  logic                                drain_start,
  input  logic [SOURCES-1:0][COUNT_BITS-1:0]  line_count,
  output logic                                engine_slot,
  output logic [6:0]                          engine_index,
  output logic                                engine_last,

  // Hold buffer read
  output logic                                hold_read,
  output logic [6:0]                          hold_read_addr,

  // Look-ahead and checks
  output logic                                active,
  output logic                                update
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic                    busy_q;
  logic                    request_q;
  logic                    pending_any_q;
  logic                    slot_q;
  logic [SOURCES-1:0]      pending_q;
  logic [SOURCES-1:0]      lowest_q;
  logic [6:0]              index_q;
  logic [SOURCES-1:0]      current_q;
  logic [6:0]              base_q;
  logic [COUNT_BITS-1:0]   offset_q;
  logic [6:0]              read_addr_q;

  // --------------------------------------------------------------------------
  // Lowest pending source
  // --------------------------------------------------------------------------

  // The lowest pending source is kept in a register beside the pending bits,
  // so that a claim of a new source starts from flops. Its next value is
  // found from the two lowest bits now pending and the bit that a marker
  // sets in this cycle.
  logic [6:0]          lowest_index;
  logic [6:0]          lowest_base;

  always_comb begin
    lowest_index = '0;
    lowest_base  = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (lowest_q[i]) begin
        lowest_index = lowest_index | 7'(i);
        lowest_base  = lowest_base | 7'(i * QUOTA);
      end
    end
  end

  // --------------------------------------------------------------------------
  // R1 claim
  // --------------------------------------------------------------------------

  logic                    take_source;
  logic [COUNT_BITS-1:0]   offset_d;
  logic [6:0]              read_addr_d;

  assign take_source  = claim & ~busy_q;
  assign claim_index  = busy_q ? index_q : lowest_index;
  assign claim_select = busy_q ? current_q : lowest_q;
  assign read_addr_d  = busy_q ? base_q + 7'(offset_q) : lowest_base;

  always_comb begin
    offset_d = offset_q;
    if (take_source) begin
      offset_d = COUNT_BITS'(1);
    end
    else if (claim) begin
      offset_d = offset_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // R2 slot
  // --------------------------------------------------------------------------

  // The request of a busy engine tells whether a line was left after the
  // slot's claim, so a slot without a request read the last counted line.
  assign engine_last = slot_q & ~request_q;

  logic busy_d;

  always_comb begin
    busy_d = busy_q;
    if (busy_q) begin
      busy_d = ~engine_last;
    end
    else if (take_source) begin
      busy_d = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Drain-pending bits
  // --------------------------------------------------------------------------

  logic [SOURCES-1:0]  pending_d;
  logic [SOURCES-1:0]  pending_rest;
  logic                pending_other;
  logic                pending_any_d;
  logic [SOURCES-1:0]  second_pending;
  logic [SOURCES-1:0]  below_slot;
  logic                slot_below_lowest;
  logic                slot_below_second;
  logic [SOURCES-1:0]  lowest_kept;
  logic [SOURCES-1:0]  lowest_taken;
  logic [SOURCES-1:0]  lowest_d;

  assign pending_d     = (pending_q & ~({SOURCES{take_source}} & lowest_q)) | ({SOURCES{drain_start}} & slot_select);
  assign pending_rest  = pending_q & ~lowest_q;
  assign pending_other = |pending_rest;
  assign pending_any_d = (take_source ? pending_other : pending_any_q) | drain_start;

  // Next lowest pending source, for a cycle without and with a new source
  assign second_pending    = pending_rest & (~pending_rest + 1'b1);
  assign below_slot        = slot_select - 1'b1;
  assign slot_below_lowest = ~|(lowest_q & below_slot);
  assign slot_below_second = ~|(second_pending & below_slot);
  assign lowest_kept       = (drain_start & slot_below_lowest) ? slot_select : lowest_q;
  assign lowest_taken      = (drain_start & slot_below_second) ? slot_select : second_pending;
  assign lowest_d          = take_source ? lowest_taken : lowest_kept;

  // --------------------------------------------------------------------------
  // Next request
  // --------------------------------------------------------------------------

  // While the engine is busy every admitted slot is its own, so its source's
  // count cannot change. A store held in the cycle that takes a new source
  // counts for the next claim, because its hold write lands before that
  // claim's read.
  logic [COUNT_BITS-1:0]   current_count;
  logic [COUNT_BITS-1:0]   lowest_count;
  logic                    lowest_join;
  logic [COUNT_BITS:0]     offset_next;
  logic                    left_after_claim;
  logic                    left_new_source;
  logic                    request_d;

  always_comb begin
    current_count = '0;
    lowest_count  = '0;
    for (int i = 0; i < SOURCES; i++) begin
      current_count = current_count | ({COUNT_BITS{current_q[i]}} & line_count[i]);
      lowest_count  = lowest_count  | ({COUNT_BITS{lowest_q[i]}} & line_count[i]);
    end
  end

  assign lowest_join      = |(slot_select & lowest_q);
  assign offset_next      = {1'b0, offset_q} + 1'b1;
  assign left_after_claim = offset_next < {1'b0, current_count};
  assign left_new_source  = (hold & lowest_join) ? (lowest_count != '0) : ({1'b0, lowest_count} > (COUNT_BITS + 1)'(1));

  always_comb begin
    if (claim) begin
      request_d = busy_q ? left_after_claim : left_new_source;
    end
    else if (busy_q & ~engine_last) begin
      request_d = 1'b1;
    end
    else begin
      request_d = pending_any_d;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      request_q     <= 1'b0;
      slot_q        <= 1'b0;
      pending_q     <= '0;
      lowest_q      <= '0;
      pending_any_q <= 1'b0;
    end
    else begin
      busy_q        <= busy_d;
      request_q     <= request_d;
      slot_q        <= claim;
      pending_q     <= pending_d;
      lowest_q      <= lowest_d;
      pending_any_q <= pending_any_d;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      index_q   <= '0;
      current_q <= '0;
      base_q    <= '0;
    end
    else if (take_source) begin
      index_q   <= lowest_index;
      current_q <= lowest_q;
      base_q    <= lowest_base;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      offset_q    <= '0;
      read_addr_q <= '0;
    end
    else if (claim) begin
      offset_q    <= offset_d;
      read_addr_q <= read_addr_d;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign request        = request_q;
  assign engine_slot    = slot_q;
  assign engine_index   = index_q;
  assign hold_read      = slot_q;
  assign hold_read_addr = read_addr_q;

  assign active = busy_q | slot_q | pending_any_q;
  assign update = claim | slot_q | (busy_d ^ busy_q) | (request_d ^ request_q) | (pending_d != pending_q);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert_lowest_pending : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    lowest_q == (pending_q & (~pending_q + 1'b1))
  );

  assert_busy_owns_slots : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    busy_q |-> !(hold || drain_start)
  );

  assert_claim_only_on_request : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    claim |-> request_q
  );

  assert_last_matches_count : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    slot_q |-> (engine_last == (offset_q == current_count))
  );

  assert_read_counted_line : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    (claim && busy_q) |-> (offset_q < current_count)
  );

endmodule
