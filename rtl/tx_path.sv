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
  input  logic                               scan_en,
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
  input  logic [3:0]                         cfg_margin,
  input  logic                               cfg_ready,
  input  logic [STAMP_BITS-1:0]              stamp,

  // Transmit links
  input  logic [NUM_PLANES-1:0][3:0]         vc0_credits,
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
  localparam int GROUPS     = LINE_BITS / GROUP_BITS + 1;
  localparam int ENTRY_BITS = STAMP_BITS + 4;

  // Path table word, bits 27:0 of the macro word
  typedef struct packed {
    logic [STAMP_BITS-1:0]  stamp;
    logic [1:0]             epoch;
    logic [1:0]             plane;
  } entry_t;

  // Store slots and stage order
  logic                                  accept;
  logic [LINE_BITS-1:0]                  slot_input;
  logic [SLOTS-1:0][LINE_BITS-1:0]       slot_line;
  logic [SLOTS-1:0][7:0]                 slot_dest;
  logic [SLOTS-1:0][UPPER_BITS-1:0]      slot_upper;
  logic [SLOTS-1:0]                      slot_head;
  logic [SLOTS-1:0]                      slot_tail;
  logic [2:0]                            slot_count;
  logic [2:0]                            slot_count_next;
  logic [2:0]                            input_count_staying;
  logic                                  ready_next;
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
  logic [1:0]                            bank_idle_next;
  logic                                  early_idle_next;
  logic                                  held_idle_next;
  entry_t                                s2_entry;
  entry_t                                s2_held_entry;
  entry_t                                s3_entry;
  entry_t                                update_entry;
  logic                                  chain_update;

  // Idle check for the next cycle
  logic [STAMP_BITS-1:0]                 next_stamp;
  logic [STAMP_BITS-1:0]                 window_low;
  logic                                  window_wraps;
  logic                                  gap_zero;
  logic                                  gap_up_to_1;
  logic                                  gap_up_to_2;
  logic                                  gap_up_to_3;
  logic [STAMP_BITS-1:0]                 stamp_ahead;
  logic                                  s2_idle_next;
  logic                                  s3_idle_next;
  logic                                  chain_idle_next;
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
  // S0, store slots
  // ==========================================================================

  // Four slots hold the stores of the input register (two entries), S2 and
  // S3. The stages point at slots, so a send moves no data.
  assign accept     = st_valid && st_ready;
  assign slot_input = {st_ecc, st_data};

  // One gate for each slot and 64-bit group, so that each gate sits at the
  // leaves of the tree; a single gate for all slots is clocked too early for
  // st_valid, which arrives late in the cycle.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_load;

    assign slot_load = accept && slot_tail[i];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic group_clk;

      mni_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      if (g < GROUPS - 1) begin : g_line
        logic [GROUP_BITS-1:0] line_q;

        always_ff @(posedge group_clk) begin
          line_q <= slot_input[g*GROUP_BITS +: GROUP_BITS];
        end

        assign slot_line[i][g*GROUP_BITS +: GROUP_BITS] = line_q;
      end
      else begin : g_header
        logic [7:0]             dest_q;
        logic [UPPER_BITS-1:0]  upper_q;

        always_ff @(posedge group_clk) begin
          dest_q  <= st_header[HDR_DEST_LSB +: 8];
          upper_q <= st_header[HEADER_BITS-1:HDR_ADDR_LSB];
        end

        assign slot_dest[i]  = dest_q;
        assign slot_upper[i] = upper_q;
      end
    end
  end

  // S3 holds the oldest store, S2 the next and S1 the one after
  assign s2_slot  = s3_valid ? next_slot(slot_head) : slot_head;
  assign s1_slot  = s2_valid ? next_slot(s2_slot) : s2_slot;
  assign s1_valid = (slot_count > (3'(s3_valid) + 3'(s2_valid)));

  assign s2_moves = s2_valid && (!s3_valid || send);
  assign s1_moves = s1_valid && (!s2_valid || s2_moves);

  assign s3_valid_next    = (s3_valid && !send) || s2_moves;
  assign s2_valid_next    = (s2_valid && !s2_moves) || s1_moves;
  assign slot_count_next     = slot_count + 3'(accept) - 3'(send);
  assign input_count_staying = slot_count - 3'(send) - 3'(s3_valid_next) - 3'(s2_valid_next);

  // Ready promises room for one more store even if S3 stalls. The port's
  // own accept comes last.
  assign ready_next = cfg_ready && !init_active
                   && (accept ? (input_count_staying == 3'd0) : (input_count_staying <= 3'd1));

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
      if (accept) begin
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
  assign s1_dest = slot_dest_at(s1_slot, slot_dest);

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

  // The macro data go straight into the S3 registers, and the decision runs
  // a stage later from flops. The read missed the update written at its own
  // edge and the one registered since, so both are bypassed here.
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

  // Idle is decided a cycle ahead against the next stamp, for the store that
  // will be in S3, and a waiting store checks again every cycle. After a
  // chained update the last send is the current cycle.
  // The window is registered on the free clock one cycle early, because the
  // gap register lies across the block and the stamp moves every cycle.
  assign stamp_ahead = stamp + STAMP_BITS'(2);

  always_ff @(posedge clk) begin
    next_stamp   <= stamp_ahead;
    window_low   <= stamp_ahead - STAMP_BITS'(cfg_idle_gap);
    window_wraps <= (stamp_ahead < STAMP_BITS'(cfg_idle_gap));
    gap_zero     <= (cfg_idle_gap == 16'd0);
    gap_up_to_1  <= (cfg_idle_gap <= 16'd1);
    gap_up_to_2  <= (cfg_idle_gap <= 16'd2);
    gap_up_to_3  <= (cfg_idle_gap <= 16'd3);
  end

  assign s3_idle_next    = stamp_idle(s3_entry.stamp,
                                      next_stamp, window_low, window_wraps, gap_zero);
  assign chain_idle_next = gap_up_to_1;

  // One comparator for each macro bank and one for the held entry, so the
  // macro data meet a single multiplexer. A bypassed update was stamped one
  // or two cycles ago and needs no comparator.
  assign bank_idle_next[0] = stamp_idle(table_read[0][ENTRY_BITS-1:4],
                                        next_stamp, window_low, window_wraps, gap_zero);
  assign bank_idle_next[1] = stamp_idle(table_read[1][ENTRY_BITS-1:4],
                                        next_stamp, window_low, window_wraps, gap_zero);
  assign held_idle_next    = stamp_idle(s2_held_entry.stamp,
                                        next_stamp, window_low, window_wraps, gap_zero);

  always_comb begin
    if (!s2_first) begin
      early_idle_next = held_idle_next;
    end
    else if (s2_update1_hit) begin
      early_idle_next = gap_up_to_2;
    end
    else begin
      early_idle_next = gap_up_to_3;
    end
  end

  assign s2_idle_next = s2_use_macro ? bank_idle_next[s2_dest[0]] : early_idle_next;

  always_ff @(posedge branch_clk) begin
    if (s2_moves) begin
      idle <= chain_update ? chain_idle_next : s2_idle_next;
    end
    else if (s3_valid) begin
      idle <= s3_idle_next;
    end
  end

  // Best plane for each possible current plane. Ties go to the current
  // plane, then to the lowest index.
  always_comb begin
    for (int q = 0; q < NUM_PLANES; q++) begin
      for (int r = 0; r < NUM_PLANES; r++) begin
        credits_above[q][r] = (vc0_credits[q] > vc0_credits[r]);
        margin_met[q][r]    = ({1'b0, vc0_credits[q]} >= ({1'b0, vc0_credits[r]} + {1'b0, cfg_margin}));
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
          switch_ok[c]  = margin_met[q][c];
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
      store_send[p] = s3_go && (target_plane == 2'(p)) && store_slot_free[p];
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
      ack_ok[p]  = ack_valid[p] && !ack_error[p];
      ack_bad[p] = ack_valid[p] && (ack_error[p] || !pending[ack_source[p]]);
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

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      pending     <= '0;
      quota_count <= '0;
    end
    else begin
      for (int d = 0; d < NUM_DESTS; d++) begin
        if (s3_valid && (s3_dest == 8'(d))) begin
          pending[d]     <= s3_next_pending;
          quota_count[d] <= s3_next_quota;
        end
        else if (ack_clear[d]) begin
          pending[d]     <= 1'b0;
          quota_count[d] <= 2'd0;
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
  assign wake = (slot_count != 3'd0) || accept || update1_valid
             || (ack_arriving != '0) || (ack_valid != '0);

  assert_closed_branch_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    !branch_enable |-> !(s2_valid || s3_valid || update1_valid || update2_valid
                         || (ack_clear != '0) || (table_read_enable != 2'b00)
                         || (table_write != 2'b00) || switch_pulse
                         || (ack_bad_last != ack_bad))
  );

endmodule
