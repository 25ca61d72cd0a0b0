// ============================================================================
// tx_link.sv
// Plane transmit output register, credits and marker queue
// ============================================================================

module tx_link
  import mni_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    branch_clk,
  input  logic                    branch_enable,

  // Plane port
  output logic                    tx_valid,
  output logic                    tx_vc,
  output logic [FLIT_BITS-1:0]    tx_flit,
  input  logic [1:0]              tx_credit,

  // Stores from the decision stage
  input  logic                    store_send,
  input  logic [FLIT_BITS-1:0]    store_flit,
  input  logic                    store_pending,
  output logic [3:0]              vc0_credits,
  output logic [4:0]              vc0_reach,
  output logic                    store_slot_free,

  // Markers
  input  logic                    marker_push,
  input  logic [7:0]              marker_dest,
  input  logic [1:0]              marker_epoch,
  output logic                    marker_room,
  input  logic [7:0]              cfg_stop_id,
  input  logic [3:0]              cfg_margin,

  // Acknowledgements
  input  logic                    offer_valid,
  input  logic [7:0]              offer_source,
  input  logic [1:0]              offer_epoch,
  input  logic                    offer_wake,
  output logic                    take,

  output logic                    wake
);

  logic [1:0]              credit_q;
  logic [3:0]              vc0_count;
  logic [3:0]              vc0_count_up;
  logic [3:0]              vc0_down;
  logic [3:0]              vc0_up;
  logic                    vc0_sent;
  logic [4:0]              margin_least;
  logic [4:0]              reach_sent;
  logic [4:0]              reach_kept;
  logic [4:0]              reach_gained;
  logic [4:0]              reach_count;
  logic [4:0]              reach_count_up;
  logic [2:0]              vc1_count;
  logic                    vc0_any;
  logic                    vc1_any;

  logic [1:0][7:0]         queue_dest;
  logic [1:0][1:0]         queue_epoch;
  logic [1:0]              queue_count;
  logic                    queue_read;
  logic                    queue_write;
  logic                    queue_empty;

  logic                    ack_go;
  logic                    marker_go;
  logic                    send_any;
  logic [HEADER_BITS-1:0]  control_header;

  // ==========================================================================
  // Slot arbitration
  // ==========================================================================

  // Acknowledgement first, then a queued marker, then a store
  assign queue_empty     = (queue_count == 2'd0);
  assign ack_go          = offer_valid && vc1_any;
  assign marker_go       = !ack_go && !queue_empty && vc0_any;
  assign store_slot_free = !ack_go && queue_empty && vc0_any;
  assign send_any        = ack_go || marker_go || store_send;
  assign take            = ack_go;

  assign marker_room = (queue_count != 2'd2);

  // ==========================================================================
  // Credit counters
  // ==========================================================================

  // The credit pins land in a register on the free clock that loads every
  // cycle, because a gate enabled by the late pins is clocked too early. A
  // landed pulse counts in the cycle it lands, through a second register that
  // holds the count plus one, so a credit returned in one cycle can be used
  // in the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 2'b00;
    end
    else begin
      credit_q <= tx_credit;
    end
  end

  assign vc0_credits = credit_q[0] ? vc0_count_up : vc0_count;
  assign vc0_any     = credit_q[0] || (vc0_count != 4'd0);
  assign vc1_any     = credit_q[1] || (vc1_count != 3'd0);

  // Both next counts are ready before the decision, which only selects
  assign vc0_sent = marker_go || store_send;
  assign vc0_down = vc0_credits - 4'd1;
  assign vc0_up   = vc0_credits + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vc0_count    <= 4'(PEER_CREDITS_VC0);
      vc0_count_up <= 4'(PEER_CREDITS_VC0 + 1);
      vc1_count    <= 3'(PEER_CREDITS_VC1);
    end
    else begin
      vc0_count    <= vc0_sent ? vc0_down : vc0_credits;
      vc0_count_up <= vc0_sent ? vc0_credits : vc0_up;
      vc1_count    <= vc1_count + 3'(credit_q[1]) - 3'(ack_go);
    end
  end

  // Credits plus the switching margin, at least one, kept beside the count
  // so that the decision compares without an adder. They follow the margin
  // every cycle.
  assign margin_least = (cfg_margin == 4'd0) ? 5'd1 : {1'b0, cfg_margin};

  assign reach_sent   = {1'b0, vc0_down} + margin_least;
  assign reach_kept   = {1'b0, vc0_credits} + margin_least;
  assign reach_gained = {1'b0, vc0_up} + margin_least;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_count    <= 5'(PEER_CREDITS_VC0) + margin_least;
      reach_count_up <= 5'(PEER_CREDITS_VC0 + 1) + margin_least;
    end
    else begin
      reach_count    <= vc0_sent ? reach_sent : reach_kept;
      reach_count_up <= vc0_sent ? reach_kept : reach_gained;
    end
  end

  assign vc0_reach = credit_q[0] ? reach_count_up : reach_count;

  // ==========================================================================
  // Marker queue
  // ==========================================================================

  // Two entries, the older always in entry 0
  assign queue_read  = marker_go;
  assign queue_write = marker_push;

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end
    else begin
      queue_count <= queue_count + 2'(queue_write) - 2'(queue_read);
    end
  end

  always_ff @(posedge branch_clk) begin
    if (queue_read) begin
      queue_dest[0]  <= queue_dest[1];
      queue_epoch[0] <= queue_epoch[1];
    end

    if (queue_write && (queue_count == 2'(queue_read))) begin
      queue_dest[0]  <= marker_dest;
      queue_epoch[0] <= marker_epoch;
    end

    if (queue_write && (queue_count != 2'(queue_read))) begin
      queue_dest[1]  <= marker_dest;
      queue_epoch[1] <= marker_epoch;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Acknowledgements and markers carry a header only
  always_comb begin
    control_header                        = '0;
    control_header[HDR_SOURCE_LSB +: 8]   = cfg_stop_id;
    if (ack_go) begin
      control_header[HDR_DEST_LSB +: 8]   = offer_source;
      control_header[HDR_TYPE_LSB +: 2]   = TYPE_ACK;
      control_header[HDR_EPOCH_LSB +: 2]  = offer_epoch;
    end
    else begin
      control_header[HDR_DEST_LSB +: 8]   = queue_dest[0];
      control_header[HDR_TYPE_LSB +: 2]   = TYPE_MARKER;
      control_header[HDR_EPOCH_LSB +: 2]  = queue_epoch[0];
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_vc    <= 1'b0;
    end
    else begin
      tx_valid <= send_any;
      if (send_any) begin
        tx_vc <= ack_go;
      end
    end
  end

  always_ff @(posedge branch_clk) begin
    if (send_any) begin
      if (ack_go || marker_go) begin
        tx_flit <= {control_header, {(DATA_BITS + ECC_BITS){1'b0}}};
      end
      else begin
        tx_flit <= store_flit;
      end
    end
  end

  // ==========================================================================
  // Look-ahead and closed-branch check
  // ==========================================================================

  // A flit can leave next cycle only if a store waits in the transmit path, a
  // marker in the queue, or an acknowledgement in its queue now.
  assign wake = store_pending || offer_valid || offer_wake || !queue_empty;

  assert_closed_branch_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    !branch_enable |-> !(send_any || queue_write || (tx_valid != send_any))
  );

endmodule
