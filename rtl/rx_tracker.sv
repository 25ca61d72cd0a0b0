// ============================================================================
// rx_tracker.sv
// Marker tracker, epoch check and hold decision of a slice
// ============================================================================

module rx_tracker
  import mni_pkg::*;
#(
  parameter  int NUM_SLICES = 4,
  parameter  int SLICE      = 0,
  localparam int SOURCES    = sources_per_slice(NUM_SLICES),
  localparam int QUOTA      = quota(NUM_SLICES),
  localparam int COUNT_BITS = $clog2(QUOTA + 1)
) (
  input  logic                                branch_clk,
  input  logic                                rst_n,

  // Table initialization
  input  logic                                init_active,
  input  logic [6:0]                          init_addr,

  // R1 slot
  input  logic                                r1_valid,
  input  logic [6:0]                          r1_index,
  input  logic                                claim,
  input  logic [6:0]                          claim_index,
  input  logic [SOURCES-1:0]                  claim_select,

  // R2 slot
  input  logic                                r2_valid,
  input  logic [6:0]                          r2_index,
  input  logic [1:0]                          r2_epoch,
  input  logic                                r2_marker,
  input  logic                                r2_error,
  input  logic                                engine_slot,
  input  logic [6:0]                          engine_index,
  input  logic                                engine_last,
  output logic                                store,
  output logic                                pass,
  output logic                                pass_error,
  output logic                                hold,
  output logic                                drain_start,
  output logic [SOURCES-1:0]                  slot_select,
  output logic [SOURCES-1:0][COUNT_BITS-1:0]  line_count,

  // Acknowledgement
  output logic                                ack_push,
  output logic [7:0]                          ack_source,
  output logic [1:0]                          ack_epoch,

  // R3 hold write and error
  output logic                                hold_write,
  output logic [6:0]                          hold_addr,
  output logic                                error_pulse,

  // Tracker macro
  output logic                                table_read_enable,
  output logic [6:0]                          table_read_addr,
  input  logic [3:0]                          table_read_data,
  output logic                                table_write_enable,
  output logic [6:0]                          table_write_addr,
  output logic [3:0]                          table_write_data,

  // Look-ahead and checks
  output logic                                active,
  output logic                                update
);

  // Entry states, word bits [3:2]
  localparam logic [1:0] STATE_PASS     = 2'd0;
  localparam logic [1:0] STATE_HOLDING  = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic                                select_newest_q;
  logic                                select_older_q;
  logic                                select_table_q;
  logic [SOURCES-1:0]                  slot_select_q;
  logic                                update_valid_q;
  logic                                update_write_q;
  logic [6:0]                          update_index_q;
  logic [3:0]                          update_entry_q;
  logic [SOURCES-1:0]                  update_select_q;
  logic [3:0]                          older_entry_q;
  logic [SOURCES-1:0][COUNT_BITS-1:0]  line_count_q;
  logic                                hold_write_q;
  logic [6:0]                          hold_addr_q;

  // --------------------------------------------------------------------------
  // R1 read and bypass compares
  // --------------------------------------------------------------------------

  // The macro misses two updates: the one decided in R2 during this cycle,
  // and the one written at the edge that ends it, for which the read returns
  // unknown data. Both compares and the decoded source are registered, so
  // that R2 selects the entry and the line count with one AND-OR level each.
  logic                slot_valid;
  logic [6:0]          slot_index;
  logic [6:0]          read_index;
  logic                newest_hit;
  logic                older_hit;
  logic [SOURCES-1:0]  read_select;
  logic [SOURCES-1:0]  match_select;

  assign read_index        = claim ? claim_index : r1_index;
  assign table_read_enable = r1_valid | claim;
  assign table_read_addr   = read_index;

  // A claim compares decoded sources and a match compares indexes, each
  // apart, because the claim and the match index both arrive late.
  logic  newest_claim;
  logic  older_claim;
  logic  newest_match;
  logic  older_match;

  assign newest_claim = slot_valid & (|(claim_select & slot_select_q));
  assign older_claim  = update_valid_q & (|(claim_select & update_select_q));
  assign newest_match = slot_valid & (r1_index == slot_index);
  assign older_match  = update_valid_q & (r1_index == update_index_q);

  assign newest_hit = claim ? newest_claim : newest_match;
  assign older_hit  = claim ? older_claim : older_match;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      match_select[i] = r1_index == 7'(i);
    end
  end

  assign read_select = claim ? claim_select : match_select;

  // The selects load without an enable to save a level. With no slot in R2
  // and no update in R3 they rest at the macro select.
  logic [2:0] select_d;

  assign select_d = {newest_hit, older_hit & ~newest_hit, ~older_hit & ~newest_hit};

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      select_newest_q <= 1'b0;
      select_older_q  <= 1'b0;
      select_table_q  <= 1'b1;
    end
    else begin
      select_newest_q <= select_d[2];
      select_older_q  <= select_d[1];
      select_table_q  <= select_d[0];
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      slot_select_q <= '0;
    end
    else if (table_read_enable) begin
      slot_select_q <= read_select;
    end
  end

  // --------------------------------------------------------------------------
  // R2 slot and entry
  // --------------------------------------------------------------------------

  logic [3:0]  entry;
  logic [1:0]  epoch;
  logic        in_pass;
  logic        holding;
  logic        draining;

  assign slot_valid = r2_valid | engine_slot;
  assign slot_index = ({7{r2_valid}} & r2_index) | ({7{engine_slot}} & engine_index);

  assign entry = ({4{select_newest_q}} & update_entry_q)
               | ({4{select_older_q}}  & older_entry_q)
               | ({4{select_table_q}}  & table_read_data);

  assign epoch    = entry[1:0];
  assign holding  = entry[2];
  assign draining = entry[3];
  assign in_pass  = ~entry[2] & ~entry[3];

  // Line count of the slot's source
  logic [COUNT_BITS-1:0]  slot_count;
  logic                   room;

  assign slot_select = slot_select_q;

  always_comb begin
    slot_count = '0;
    for (int i = 0; i < SOURCES; i++) begin
      slot_count = slot_count | ({COUNT_BITS{slot_select[i]}} & line_count_q[i]);
    end
  end

  assign room = slot_count != COUNT_BITS'(QUOTA);

  // First hold line of the slot's source
  logic [6:0] slot_base;

  always_comb begin
    slot_base = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (slot_select_q[i]) begin
        slot_base = slot_base | 7'(i * QUOTA);
      end
    end
  end

  // --------------------------------------------------------------------------
  // R2 decision
  // --------------------------------------------------------------------------

  // A source index beyond the slice's sources can only come from a corrupt
  // source field, so such a flit is taken as an erroneous store and leaves
  // every tracker entry alone.
  logic        index_bad;
  logic        flit_bad;
  logic        good_store;
  logic        marker;
  logic [1:0]  previous_epoch;
  logic        accepted;
  logic        next;
  logic        clean;
  logic        advance;

  assign index_bad      = r2_index >= 7'(SOURCES);
  assign flit_bad       = r2_error | index_bad;
  assign store          = r2_valid & (~r2_marker | flit_bad);
  assign good_store     = r2_valid & ~r2_marker & ~flit_bad;
  assign marker         = r2_valid & r2_marker & ~flit_bad;
  assign previous_epoch = r2_epoch - 2'd1;

  assign accepted = epoch == r2_epoch;
  assign next     = epoch == previous_epoch;

  assign hold        = good_store & room & (draining ? accepted : next);
  assign clean       = good_store & ~draining & accepted;
  assign pass        = store & ~hold;
  assign pass_error  = ~clean;
  assign advance     = marker & next & ~draining;
  assign drain_start = advance & holding;

  // Acknowledgement
  assign ack_push   = (advance & in_pass) | engine_last;
  assign ack_epoch  = marker ? r2_epoch : epoch;
  assign ack_source = 8'(slot_index * NUM_SLICES + SLICE);

  // Tracker update
  logic        entry_write;
  logic [1:0]  state_d;
  logic [1:0]  epoch_d;

  assign entry_write = advance | (hold & in_pass) | engine_last;
  assign epoch_d     = advance ? r2_epoch : epoch;

  always_comb begin
    state_d = entry[3:2];
    if (drain_start) begin
      state_d = STATE_DRAINING;
    end
    else if (hold & in_pass) begin
      state_d = STATE_HOLDING;
    end
    else if (engine_last) begin
      state_d = STATE_PASS;
    end
  end

  // --------------------------------------------------------------------------
  // Update registers
  // --------------------------------------------------------------------------

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      update_write_q <= 1'b0;
    end
    else begin
      update_valid_q <= slot_valid;
      update_write_q <= entry_write;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      update_index_q  <= '0;
      update_select_q <= '0;
      update_entry_q  <= '0;
    end
    else if (slot_valid) begin
      update_index_q  <= slot_index;
      update_select_q <= slot_select_q;
      update_entry_q  <= {state_d, epoch_d};
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      older_entry_q <= '0;
    end
    else if (update_valid_q) begin
      older_entry_q <= update_entry_q;
    end
  end

  // Macro write in R3, initial words while initializing
  assign table_write_enable = init_active | update_write_q;
  assign table_write_addr   = init_active ? init_addr : update_index_q;
  assign table_write_data   = init_active ? 4'd0 : update_entry_q;

  // --------------------------------------------------------------------------
  // Line counts
  // --------------------------------------------------------------------------

  // The slot's count loads in every slot, so that the enable comes early and
  // the late decision only selects the value.
  logic [COUNT_BITS-1:0] count_d;

  always_comb begin
    count_d = slot_count;
    if (engine_last) begin
      count_d = '0;
    end
    else if (hold) begin
      count_d = slot_count + 1'b1;
    end
  end

  always_ff @(posedge branch_clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (!rst_n) begin
        line_count_q[i] <= '0;
      end
      else if (slot_valid & slot_select[i]) begin
        line_count_q[i] <= count_d;
      end
    end
  end

  assign line_count = line_count_q;

  // --------------------------------------------------------------------------
  // R3 hold write and error
  // --------------------------------------------------------------------------

  // The error is formed in R3 from registered terms, which keeps it off the
  // R2 paths behind the tracker read data.
  logic pass_q;
  logic clean_q;
  logic marker_q;
  logic advance_q;

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      hold_write_q <= 1'b0;
      pass_q       <= 1'b0;
      clean_q      <= 1'b0;
      marker_q     <= 1'b0;
      advance_q    <= 1'b0;
    end
    else begin
      hold_write_q <= hold;
      pass_q       <= pass;
      clean_q      <= clean;
      marker_q     <= marker;
      advance_q    <= advance;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      hold_addr_q <= '0;
    end
    else if (r2_valid) begin
      hold_addr_q <= slot_base + 7'(slot_count);
    end
  end

  assign hold_write  = hold_write_q;
  assign hold_addr   = hold_addr_q;
  assign error_pulse = (pass_q & ~clean_q) | (marker_q & ~advance_q);

  // --------------------------------------------------------------------------
  // Look-ahead and checks
  // --------------------------------------------------------------------------

  assign active = slot_valid | update_valid_q;
  assign update = table_read_enable | slot_valid | update_valid_q | (select_d != {select_newest_q, select_older_q, select_table_q});

  assert_state_known : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    slot_valid |-> (entry[3:2] != 2'd3)
  );

  assert_engine_slot_draining : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    engine_slot |-> (entry[3:2] == STATE_DRAINING)
  );

  assert_one_slot : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    !(r2_valid && engine_slot)
  );

endmodule
