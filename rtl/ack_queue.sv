// ============================================================================
// ack_queue.sv
// Acknowledgement requests from the slices to the plane links
// ============================================================================

module ack_queue
  import mni_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                branch_clk,
  input  logic                                branch_enable,

  // Receive slices
  input  logic [NUM_SLICES-1:0]               push,
  input  logic [NUM_SLICES-1:0][7:0]          push_source,
  input  logic [NUM_SLICES-1:0][1:0]          push_epoch,
  output logic [NUM_SLICES-1:0]               room2,

  // Transmit links
  output logic [NUM_PLANES-1:0]               offer_valid,
  output logic [NUM_PLANES-1:0][7:0]          offer_source,
  output logic [NUM_PLANES-1:0][1:0]          offer_epoch,
  input  logic [NUM_PLANES-1:0]               take,

  output logic                                wake
);

  localparam int ACK_DEPTH = 4;
  localparam int ACK_BITS  = 10;

  // ==========================================================================
  // Slice queues
  // ==========================================================================

  // The queues take a push in the cycle it is presented, which no branch
  // enable can see in advance, so they run on the free clock.
  logic [NUM_SLICES-1:0]                queued;
  logic [NUM_SLICES-1:0][ACK_BITS-1:0]  queued_ack;
  logic [NUM_SLICES-1:0]                dequeue;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    ack_fifo #(
      .DEPTH (ACK_DEPTH),
      .WIDTH (ACK_BITS)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (push[s]),
      .push_data  ({push_epoch[s], push_source[s]}),
      .room2      (room2[s]),
      .pop        (dequeue[s]),
      .head_valid (queued[s]),
      .head_data  (queued_ack[s])
    );
  end

  // ==========================================================================
  // Offer registers
  // ==========================================================================

  // One acknowledgement per cycle moves from a slice queue to an empty
  // offer register, both chosen in rotating order.
  logic [NUM_SLICES-1:0]  slice_pointer;
  logic [NUM_SLICES-1:0]  slice_pick;
  logic [NUM_PLANES-1:0]  plane_pointer;
  logic [NUM_PLANES-1:0]  plane_pick;
  logic                   move;
  logic [ACK_BITS-1:0]    moved_ack;
  logic [NUM_PLANES-1:0]  offer_load;
  logic [NUM_PLANES-1:0]  offer_clear;

  assign move = (|queued) && !(&offer_valid);

  rx_rotate_arbiter #(
    .WIDTH (NUM_SLICES)
  ) u_slice_arbiter (
    .request (queued),
    .pointer (slice_pointer),
    .pick    (slice_pick)
  );

  rx_rotate_arbiter #(
    .WIDTH (NUM_PLANES)
  ) u_plane_arbiter (
    .request (~offer_valid),
    .pointer (plane_pointer),
    .pick    (plane_pick)
  );

  // Priority moves one past each winner
  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      slice_pointer <= NUM_SLICES'(1);
      plane_pointer <= NUM_PLANES'(1);
    end
    else if (move) begin
      slice_pointer <= {slice_pick[NUM_SLICES-2:0], slice_pick[NUM_SLICES-1]};
      plane_pointer <= {plane_pick[NUM_PLANES-2:0], plane_pick[NUM_PLANES-1]};
    end
  end

  assign dequeue = slice_pick & {NUM_SLICES{move}};

  always_comb begin
    moved_ack = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      moved_ack = moved_ack | (queued_ack[s] & {ACK_BITS{slice_pick[s]}});
    end
  end

  assign offer_load  = plane_pick & {NUM_PLANES{move}};
  assign offer_clear = take & offer_valid;

  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_offer
    logic         valid_q;
    logic [7:0]   source_q;
    logic [1:0]   epoch_q;

    always_ff @(posedge branch_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end
      else if (offer_load[p]) begin
        valid_q <= 1'b1;
      end
      else if (offer_clear[p]) begin
        valid_q <= 1'b0;
      end
    end

    always_ff @(posedge branch_clk) begin
      if (offer_load[p]) begin
        {epoch_q, source_q} <= moved_ack;
      end
    end

    assign offer_valid[p]  = valid_q;
    assign offer_source[p] = source_q;
    assign offer_epoch[p]  = epoch_q;
  end

  // Branch look-ahead
  assign wake = (|push) || (|queued) || (|offer_valid);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert_closed_branch_stable: assert (branch_enable || (!move && offer_clear == '0));
      assert_take_offered:         assert ((take & ~offer_valid) == '0);
    end
  end

endmodule
