// ============================================================================
// tx_path.sv
// Store port, path table and flowlet decision
// ============================================================================

module tx_path
  import mni_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               branch_clk,
  input  logic                               branch_enable,
  input  logic                               init_active,
  input  logic [6:0]                         init_addr,

  // Store port
  input  logic                               st_valid,
  input  logic [DATA_BITS-1:0]               st_data,
  input  logic [ECC_BITS-1:0]                st_ecc,
  input  logic [HEADER_BITS-1:0]             st_header,
  output logic                               st_ready,

  // Configuration snapshot and cycle stamp
  input  logic                               cfg_switch_en,
  input  logic [7:0]                         cfg_stop_id,
  input  logic [15:0]                        cfg_idle_gap,
  input  logic                               cfg_ready,
  input  logic [STAMP_BITS-1:0]              stamp,

  // Transmit links
  input  logic [NUM_PLANES-1:0][3:0]         vc0_credits,
  input  logic [NUM_PLANES-1:0][4:0]         vc0_reach,
  input  logic [NUM_PLANES-1:0]              store_slot_free,
  input  logic [NUM_PLANES-1:0]              marker_room,
  output logic [NUM_PLANES-1:0]              store_send,
  output logic [FLIT_BITS-1:0]               store_flit,
  output logic                               store_pending,
  output logic [NUM_PLANES-1:0]              marker_push,
  output logic [7:0]                         marker_dest,
  output logic [1:0]                         marker_epoch,

  // Landed acknowledgements
  input  logic [NUM_PLANES-1:0]              ack_arriving,
  input  logic [NUM_PLANES-1:0]              ack_valid,
  input  logic [NUM_PLANES-1:0][7:0]         ack_source,
  input  logic [NUM_PLANES-1:0]              ack_error,

  // Status
  output logic                               switch_pulse,
  output logic [2:0]                         ack_error_count,

  output logic                               wake
);

  localparam int QUOTA      = quota(NUM_SLICES);
  localparam int SLOTS      = 4;
  localparam int LINE_BITS  = DATA_BITS + ECC_BITS;
  localparam int UPPER_BITS = HEADER_BITS - HDR_ADDR_LSB;
  localparam int ENTRY_BITS = STAMP_BITS + 4;

  // Path table word, bits 27:0 of the macro word
  typedef struct packed {
    logic [STAMP_BITS-1:0]  stamp;
    logic [1:0]             epoch;
    logic [1:0]             plane;
  } entry_t;

  // Input register and store slots
  logic                                  accept;
  logic                                  in_valid;
  logic [LINE_BITS-1:0]                  in_line;
  logic [7:0]                            in_dest;
  logic [UPPER_BITS-1:0]                 in_upper;
  logic [SLOTS-1:0][LINE_BITS-1:0]       slot_line;
  logic [SLOTS-1:0][7:0]                 slot_dest;
  logic [SLOTS-1:0][UPPER_BITS-1:0]      slot_upper;
  logic [SLOTS-1:0]                      slot_head;
  logic [SLOTS-1:0]                      slot_tail;
  logic [2:0]                            slot_count;
  logic [2:0]                            slot_count_next;
  logic [2:0]                            held_count;
  logic                                  held_up_to_2;
  logic                                  held_up_to_3;
  logic                                  ready_next;

  // Stage order
  logic                                  s1_from_slot;
  logic                                  s1_valid;
  logic                                  s2_valid;
  logic                                  s2_first;
  logic                                  s3_valid;
  logic                                  s1_moves;
  logic                                  s2_moves;
  logic                                  s2_valid_next;
  logic                                  s3_valid_next;
  logic [SLOTS-1:0]                      s1_slot;
  logic [SLOTS-1:0]                      s2_slot;
  logic [7:0]                            s1_dest;
  logic [7:0]                            s2_dest;
  logic [7:0]                            s3_dest;
  logic [LINE_BITS-1:0]                  s3_line;
  logic [UPPER_BITS-1:0]                 s3_upper;

  // Path table
  logic [1:0][63:0]                      table_read;
  logic [1:0]                            table_read_enable;
  logic [1:0]                            table_write;
  logic [6:0]                            table_write_addr;
  logic [1:0][63:0]                      table_write_word;

  // Entries and bypass
  logic                                  update1_valid;
  logic [7:0]                            update1_dest;
  entry_t                                update1_entry;
  logic                                  update2_valid;
  logic [7:0]                            update2_dest;
  entry_t                                update2_entry;
  entry_t                                macro_entry;
  entry_t                                s2_early_entry;
  logic                                  s2_use_macro;
  logic                                  s2_update1_hit;
  logic                                  s2_update2_hit;
  entry_t                                s2_entry;
  entry_t                                s2_held_entry;
  entry_t                                s3_entry;
  entry_t                                update_entry;
  logic                                  chain_update;

  // Idle window of the current cycle
  logic [STAMP_BITS-1:0]                 stamp_ahead;
  logic [STAMP_BITS-1:0]                 now_stamp;
  logic [STAMP_BITS-1:0]                 window_low;
  logic                                  window_wraps;
  logic                                  gap_zero;
  logic                                  idle;

  // Plane choice
  logic [NUM_PLANES-1:0][NUM_PLANES-1:0] credits_above;
  logic [NUM_PLANES-1:0][NUM_PLANES-1:0] margin_met;
  logic [NUM_PLANES-1:0][NUM_PLANES-1:0] best_other;
  logic [NUM_PLANES-1:0][1:0]            best_plane;
  logic [NUM_PLANES-1:0]                 switch_ok;
  logic [NUM_PLANES-1:0]                 switch_allowed;
  logic [1:0]                            current_plane;
  logic                                  switch_intent;
  logic [1:0]                            target_plane;
  logic [1:0]                            new_epoch;
  logic                                  s3_go;
  logic                                  send;
  logic                                  switch_send;

  // Switch-pending and quota
  logic [NUM_DESTS-1:0]                  pending;
  logic [NUM_DESTS-1:0][1:0]             quota_count;
  logic                                  s3_pending;
  logic [1:0]                            s3_quota;
  logic                                  s4_valid;
  logic                                  s4_pending;
  logic [1:0]                            s4_quota;
  logic [NUM_PLANES-1:0]                 ack_pending;
  logic                                  quota_stall;
  logic [NUM_PLANES-1:0]                 ack_ok;
  logic [NUM_PLANES-1:0]                 ack_bad;
  logic [NUM_PLANES-1:0]                 ack_bad_last;
  logic [NUM_DESTS-1:0]                  ack_clear;
  logic                                  s3_ack_clear;
  logic                                  s2_ack_clear;
  logic                                  s3_next_pending;
  logic [1:0]                            s3_next_quota;

  function automatic logic [SLOTS-1:0] next_slot(input logic [SLOTS-1:0] slot);
    return {slot[SLOTS-2:0], slot[SLOTS-1]};
  endfunction

  // Idle when the last send lies outside the window (low, now] of the last
  // gap cycles, taken modulo the stamp width
  function automatic logic stamp_idle(
    input logic [STAMP_BITS-1:0]  sent,
    input logic [STAMP_BITS-1:0]  now,
    input logic [STAMP_BITS-1:0]  low,
    input logic                   wraps,
    input logic                   empty
  );
    logic after_low;
    logic until_now;
    after_low = (sent > low);
    until_now = (sent <= now);
    if (wraps) begin
      return empty || !(after_low || until_now);
    end
    return empty || !(after_low && until_now);
  endfunction

  function automatic logic [7:0] slot_dest_at(
    input logic [SLOTS-1:0]        slot,
    input logic [SLOTS-1:0][7:0]   dest
  );
    logic [7:0] value;
    value = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot[i]) begin
        value = value | dest[i];
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // S0, input register
  // ==========================================================================

  assign accept = st_valid && st_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= accept;
    end
  end

  // The store lands here every cycle with no enable, so no clock gate waits
  // for st_valid, which arrives late in the cycle.
  always_ff @(posedge clk) begin
    in_line  <= {st_ecc, st_data};
    in_dest  <= st_header[HDR_DEST_LSB +: 8];
    in_upper <= st_header[HEADER_BITS-1:HDR_ADDR_LSB];
  end

  // ==========================================================================
  // Store slots and stage order
  // ==========================================================================

  // Four slots hold the stores of S2 and S3 and two more. The input register
  // empties into the tail slot in the cycle after the accept, and the stages
  // point at slots, so a send moves no data.
  always_ff @(posedge branch_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (in_valid && slot_tail[i]) begin
        slot_line[i]  <= in_line;
        slot_dest[i]  <= in_dest;
        slot_upper[i] <= in_upper;
      end
    end
  end

  // S3 holds the oldest store, S2 the next and S1 the one after. S1 reads
  // the input register when no older store waits in a slot.
  assign s2_slot      = s3_valid ? next_slot(slot_head) : slot_head;
  assign s1_slot      = s2_valid ? next_slot(s2_slot) : s2_slot;
  assign s1_from_slot = (slot_count > (3'(s3_valid) + 3'(s2_valid)));
  assign s1_valid     = s1_from_slot || in_valid;

  assign s2_moves = s2_valid && (!s3_valid || send);
  assign s1_moves = s1_valid && (!s2_valid || s2_moves);

  assign s3_valid_next   = (s3_valid && !send) || s2_moves;
  assign s2_valid_next   = (s2_valid && !s2_moves) || s1_moves;
  assign slot_count_next = slot_count + 3'(in_valid) - 3'(send);

  // Ready promises a slot to one more store even if S3 stalls from now on.
  // The stores held in the slots and the input register, with this cycle's
  // accept and less this cycle's send, must leave one slot free. The accept
  // and the send come last, because both are late.
  assign held_count   = slot_count + 3'(in_valid);
  assign held_up_to_2 = (held_count <= 3'd2);
  assign held_up_to_3 = (held_count <= 3'd3);

  assign ready_next = cfg_ready && !init_active
                   && (accept ? (send ? held_up_to_3 : held_up_to_2) : (send || held_up_to_3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head  <= SLOTS'(1);
      slot_tail  <= SLOTS'(1);
      slot_count <= 3'd0;
      s2_valid   <= 1'b0;
      s2_first   <= 1'b0;
      s3_valid   <= 1'b0;
      st_ready   <= 1'b0;
    end
    else begin
      if (in_valid) begin
        slot_tail <= next_slot(slot_tail);
      end
      if (send) begin
        slot_head <= next_slot(slot_head);
      end
      slot_count <= slot_count_next;
      s2_valid   <= s2_valid_next;
      s2_first   <= s1_moves;
      s3_valid   <= s3_valid_next;
      st_ready   <= ready_next;
    end
  end

  // The destinations of S2 and S3 follow the stores in registers, so the
  // decision starts from flops.
  assign s1_dest = s1_from_slot ? slot_dest_at(s1_slot, slot_dest) : in_dest;

  always_ff @(posedge branch_clk) begin
    if (s1_moves) begin
      s2_dest <= s1_dest;
    end
    if (s2_moves) begin
      s3_dest <= s2_dest;
    end
  end

  always_comb begin
    s3_line  = '0;
    s3_upper = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_head[i]) begin
        s3_line  = s3_line | slot_line[i];
        s3_upper = s3_upper | slot_upper[i];
      end
    end
  end

  // ==========================================================================
  // S1, path table read
  // ==========================================================================

  assign table_read_enable[0] = s1_valid && !s1_dest[0];
  assign table_read_enable[1] = s1_valid && s1_dest[0];

  // Initial words take plane destination mod 4, epoch 0 and stamp 0
  assign table_write_addr = init_active ? init_addr : update1_dest[7:1];
  assign table_write[0]   = init_active || (update1_valid && !update1_dest[0]);
  assign table_write[1]   = init_active || (update1_valid && update1_dest[0]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      table_write_word[b] = '0;
      if (init_active) begin
        table_write_word[b][1:0] = {init_addr[0], 1'(b)};
      end
      else begin
        table_write_word[b][ENTRY_BITS-1:0] = update1_entry;
      end
    end
  end

  mni_sram_128x64 u_table_ram0 (
    .clk          (branch_clk),
    .read_enable  (table_read_enable[0]),
    .read_addr    (s1_dest[7:1]),
    .read_data    (table_read[0]),
    .write_enable (table_write[0]),
    .write_addr   (table_write_addr),
    .write_data   (table_write_word[0])
  );

  mni_sram_128x64 u_table_ram1 (
    .clk          (branch_clk),
    .read_enable  (table_read_enable[1]),
    .read_addr    (s1_dest[7:1]),
    .read_data    (table_read[1]),
    .write_enable (table_write[1]),
    .write_addr   (table_write_addr),
    .write_data   (table_write_word[1])
  );

  // ==========================================================================
  // S2, table entry
  // ==========================================================================

  // The macro data, past the bank select and the bypass, go straight into
  // the entry register of S3, and the decision runs a stage later from flops.
  // The read missed the update written at its own edge and the one
  // registered since, so both are bypassed here.
  assign macro_entry = s2_dest[0] ? entry_t'(table_read[1][ENTRY_BITS-1:0])
                                  : entry_t'(table_read[0][ENTRY_BITS-1:0]);

  // A store held in S2 keeps the entry of its first cycle there
  assign s2_update1_hit = update1_valid && (update1_dest == s2_dest);
  assign s2_update2_hit = update2_valid && (update2_dest == s2_dest);
  assign s2_use_macro   = s2_first && !s2_update1_hit && !s2_update2_hit;

  always_comb begin
    if (!s2_first) begin
      s2_early_entry = s2_held_entry;
    end
    else if (s2_update1_hit) begin
      s2_early_entry = update1_entry;
    end
    else begin
      s2_early_entry = update2_entry;
    end
  end

  assign s2_entry = s2_use_macro ? macro_entry : s2_early_entry;

  // ==========================================================================
  // S3, decision
  // ==========================================================================

  // The entry register of S3 takes the table update of the store leaving S3
  // when the next store has the same destination, so S3 needs no bypass.
  assign chain_update = send && (s2_dest == s3_dest);

  assign update_entry.plane = target_plane;
  assign update_entry.epoch = new_epoch;
  assign update_entry.stamp = stamp;

  always_ff @(posedge branch_clk) begin
    if (s2_valid) begin
      s2_held_entry <= s2_entry;
    end
    if (s2_moves) begin
      s3_entry <= chain_update ? update_entry : s2_entry;
    end
  end

  // The window of the last gap cycles is registered on the free clock one
  // cycle early, because the gap register lies across the block and the
  // stamp moves every cycle. The compare then starts from flops, beside the
  // credit compares, and a waiting store checks again every cycle.
  assign stamp_ahead = stamp + STAMP_BITS'(1);

  always_ff @(posedge clk) begin
    now_stamp    <= stamp_ahead;
    window_low   <= stamp_ahead - STAMP_BITS'(cfg_idle_gap);
    window_wraps <= (stamp_ahead < STAMP_BITS'(cfg_idle_gap));
    gap_zero     <= (cfg_idle_gap == 16'd0);
  end

  assign idle = stamp_idle(s3_entry.stamp, now_stamp, window_low, window_wraps, gap_zero);

  // Best other plane for each possible current plane. Ties go to the
  // current plane, then to the lowest index. A switch needs some plane with
  // the margin, and at least one credit, above the current plane, which each
  // link gives as its reach. Such a plane beats the current one, so the best
  // plane meets the margin too, and the check does not wait for it.
  always_comb begin
    for (int q = 0; q < NUM_PLANES; q++) begin
      for (int r = 0; r < NUM_PLANES; r++) begin
        credits_above[q][r] = (vc0_credits[q] > vc0_credits[r]);
        margin_met[q][r]    = ({1'b0, vc0_credits[q]} >= vc0_reach[r]);
      end
    end

    for (int c = 0; c < NUM_PLANES; c++) begin
      best_plane[c] = 2'(c);
      switch_ok[c]  = 1'b0;
      for (int q = 0; q < NUM_PLANES; q++) begin
        best_other[c][q] = (q != c) && credits_above[q][c];
        for (int r = 0; r < NUM_PLANES; r++) begin
          if ((r != c) && (r != q)) begin
            if (r < q) begin
              best_other[c][q] = best_other[c][q] && credits_above[q][r];
            end
            else begin
              best_other[c][q] = best_other[c][q] && !credits_above[r][q];
            end
          end
        end
        if (best_other[c][q]) begin
          best_plane[c] = 2'(q);
        end
        if ((q != c) && margin_met[q][c]) begin
          switch_ok[c] = 1'b1;
        end
      end
    end
  end

  assign switch_allowed = switch_ok & marker_room & {NUM_PLANES{cfg_switch_en && !s3_pending}};

  assign current_plane = s3_entry.plane;
  assign switch_intent = idle && switch_allowed[current_plane];
  assign target_plane  = switch_intent ? best_plane[current_plane] : current_plane;
  assign new_epoch     = s3_entry.epoch + 2'(switch_intent);

  // Send on the target plane when its slot is free
  assign s3_go = s3_valid && !quota_stall;

  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      store_send[p] = s3_go && store_slot_free[p]
                   && (switch_intent ? best_other[current_plane][p] : (current_plane == 2'(p)));
    end
  end

  assign send        = (store_send != '0);
  assign switch_send = send && switch_intent;

  // Store flit with source, type and epoch filled in
  assign store_flit    = {s3_upper, new_epoch, TYPE_STORE, cfg_stop_id, s3_dest, s3_line};
  assign store_pending = (slot_count != 3'd0);

  // Marker to the old plane
  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      marker_push[p] = switch_send && (current_plane == 2'(p));
    end
  end

  assign marker_dest  = s3_dest;
  assign marker_epoch = new_epoch;

  // ==========================================================================
  // S4, table update
  // ==========================================================================

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      update1_valid <= 1'b0;
      update2_valid <= 1'b0;
    end
    else begin
      update1_valid <= send;
      update2_valid <= update1_valid;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (s3_valid) begin
      update1_dest  <= s3_dest;
      update1_entry <= update_entry;
    end
    if (update1_valid) begin
      update2_dest  <= update1_dest;
      update2_entry <= update1_entry;
    end
  end

  // ==========================================================================
  // Switch-pending and quota
  // ==========================================================================

  assign quota_stall = s3_pending && (s3_quota >= 2'(QUOTA));

  // A second acknowledgement for one destination in the same cycle finds no
  // switch pending and counts as an error.
  always_comb begin
    ack_clear = '0;
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (s4_valid && (update1_dest == ack_source[p])) begin
        ack_pending[p] = s4_pending;
      end
      else begin
        ack_pending[p] = pending[ack_source[p]];
      end
      ack_ok[p]  = ack_valid[p] && !ack_error[p];
      ack_bad[p] = ack_valid[p] && (ack_error[p] || !ack_pending[p]);
      for (int q = 0; q < p; q++) begin
        if (ack_ok[q] && (ack_source[q] == ack_source[p])) begin
          ack_bad[p] = ack_valid[p];
        end
      end
      if (ack_ok[p]) begin
        ack_clear[ack_source[p]] = 1'b1;
      end
    end
  end

  always_comb begin
    s2_ack_clear = 1'b0;
    s3_ack_clear = 1'b0;
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (ack_ok[p] && (ack_source[p] == s2_dest)) begin
        s2_ack_clear = 1'b1;
      end
      if (ack_ok[p] && (ack_source[p] == s3_dest)) begin
        s3_ack_clear = 1'b1;
      end
    end
  end

  // The acknowledgement applies first, and a switch in the same cycle stands
  always_comb begin
    s3_next_pending = switch_send || (s3_pending && !s3_ack_clear);
    if (switch_send) begin
      s3_next_quota = 2'd1;
    end
    else if (s3_ack_clear) begin
      s3_next_quota = 2'd0;
    end
    else if (send && s3_pending) begin
      s3_next_quota = s3_quota + 2'd1;
    end
    else begin
      s3_next_quota = s3_quota;
    end
  end

  // S3 keeps its own copy of its destination's bits, read in S2 as they will
  // be after this cycle's updates, so the decision starts from flops.
  always_ff @(posedge branch_clk) begin
    if (s2_moves) begin
      if (s3_valid && (s2_dest == s3_dest)) begin
        s3_pending <= s3_next_pending;
        s3_quota   <= s3_next_quota;
      end
      else if (s2_ack_clear) begin
        s3_pending <= 1'b0;
        s3_quota   <= 2'd0;
      end
      else if (s4_valid && (s2_dest == update1_dest)) begin
        s3_pending <= s4_pending;
        s3_quota   <= s4_quota;
      end
      else begin
        s3_pending <= pending[s2_dest];
        s3_quota   <= quota_count[s2_dest];
      end
    end
    else if (s3_valid) begin
      s3_pending <= s3_next_pending;
      s3_quota   <= s3_next_quota;
    end
  end

  // S3 writes its destination's bits back a cycle later from the S4 copy, so
  // the decision does not drive the 256 entries. Until then the lookup in S2
  // and the acknowledgement check read the S4 copy. An acknowledgement that
  // lands meanwhile is newer than the copy and wins.
  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end
    else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (s3_valid) begin
      s4_pending <= s3_next_pending;
      s4_quota   <= s3_next_quota;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      pending     <= '0;
      quota_count <= '0;
    end
    else begin
      for (int d = 0; d < NUM_DESTS; d++) begin
        if (ack_clear[d]) begin
          pending[d]     <= 1'b0;
          quota_count[d] <= 2'd0;
        end
        else if (s4_valid && (update1_dest == 8'(d))) begin
          pending[d]     <= s4_pending;
          quota_count[d] <= s4_quota;
        end
      end
    end
  end

  // ==========================================================================
  // Status pulses
  // ==========================================================================

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      switch_pulse <= 1'b0;
      ack_bad_last <= '0;
    end
    else begin
      switch_pulse <= switch_send;
      ack_bad_last <= ack_bad;
    end
  end

  always_comb begin
    ack_error_count = '0;
    for (int p = 0; p < NUM_PLANES; p++) begin
      ack_error_count = ack_error_count + 3'(ack_bad_last[p]);
    end
  end

  // ==========================================================================
  // Look-ahead and closed-branch check
  // ==========================================================================

  // Landed acknowledgements are consumed in the cycle after they arrive, so
  // the arrival at the plane ports opens the branch for them.
  assign wake = (slot_count != 3'd0) || in_valid || accept || update1_valid
             || (ack_arriving != '0) || (ack_valid != '0);

  // The store of the input register always finds a slot, and it is the
  // next to read when no older store waits
  assert_input_has_slot : assert property (
    @(posedge clk) disable iff (!rst_n)
    in_valid |-> (slot_count_next <= 3'(SLOTS))
  );

  assert_input_in_order : assert property (
    @(posedge clk) disable iff (!rst_n)
    (in_valid && !s1_from_slot) |-> (slot_tail == s1_slot)
  );

  assert_closed_branch_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    !branch_enable |-> !(in_valid || s2_valid || s3_valid || s4_valid || update1_valid || update2_valid
                         || (ack_clear != '0) || (table_read_enable != 2'b00)
                         || (table_write != 2'b00) || switch_pulse
                         || (ack_bad_last != ack_bad))
  );

endmodule
