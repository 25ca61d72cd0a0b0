// ============================================================================
// rx_steer.sv
// Slice-to-plane match and receive crossbar
// ============================================================================

module rx_steer
  import mni_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                                                        clk,
  input  logic                                                        rst_n,

  // Plane buffers
  input  logic [NUM_PLANES-1:0][RX_DEPTH-1:0][FLIT_BITS-1:0]          entry_flit,
  input  logic [NUM_PLANES-1:0][NUM_SLICES-1:0]                       landing,
  input  logic [NUM_PLANES-1:0][NUM_SLICES-1:0]                       head_valid,
  input  logic [NUM_PLANES-1:0][NUM_SLICES-1:0][$clog2(RX_DEPTH)-1:0] head_entry,
  input  logic [NUM_PLANES-1:0][NUM_SLICES-1:0][6:0]                  head_index,
  input  logic [NUM_PLANES-1:0][NUM_SLICES-1:0][1:0]                  head_epoch,
  input  logic [NUM_PLANES-1:0][NUM_SLICES-1:0]                       head_marker,
  input  logic [NUM_PLANES-1:0][NUM_SLICES-1:0]                       head_error,
  output logic [NUM_PLANES-1:0][NUM_SLICES-1:0]                       pop,

  // Slices
  input  logic [NUM_SLICES-1:0]                                       slice_open,
  output logic [NUM_SLICES-1:0]                                       slice_pending,
  output logic [NUM_SLICES-1:0]                                       r1_valid,
  output logic [NUM_SLICES-1:0][6:0]                                  r1_index,
  output logic [NUM_SLICES-1:0]                                       r2_valid,
  output logic [NUM_SLICES-1:0][6:0]                                  r2_index,
  output logic [NUM_SLICES-1:0][1:0]                                  r2_epoch,
  output logic [NUM_SLICES-1:0]                                       r2_marker,
  output logic [NUM_SLICES-1:0]                                       r2_error,
  output logic [NUM_SLICES-1:0][FLIT_BITS-1:0]                        r2_flit
);

  localparam int ENTRY_BITS = $clog2(RX_DEPTH);

  // ==========================================================================
  // R1 match
  // ==========================================================================

  logic [NUM_PLANES-1:0][NUM_SLICES-1:0]  request;
  logic [NUM_PLANES-1:0][NUM_SLICES-1:0]  grant;
  logic [NUM_SLICES-1:0][NUM_PLANES-1:0]  offered;
  logic [NUM_SLICES-1:0][NUM_PLANES-1:0]  accept;
  logic [NUM_PLANES-1:0]                  plane_taken;
  logic [NUM_SLICES-1:0]                  slice_phase;
  logic [NUM_PLANES-1:0]                  plane_phase;

  // Priorities rotate as a Latin square. Plane p favours slice (p + t) and
  // slice s favours plane (s - t), so every pair is first choice on both
  // sides once per rotation, and a head whose slice stays open is taken
  // within one rotation. The pointers take no feedback from the match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_phase <= NUM_SLICES'(1);
      plane_phase <= NUM_PLANES'(1);
    end
    else if (|request) begin
      slice_phase <= {slice_phase[NUM_SLICES-2:0], slice_phase[NUM_SLICES-1]};
      plane_phase <= {plane_phase[0], plane_phase[NUM_PLANES-1:1]};
    end
  end

  // Each plane grants one requesting slice
  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_grant
    logic [NUM_SLICES-1:0] pointer;

    assign request[p] = head_valid[p] & slice_open;

    for (genvar i = 0; i < NUM_SLICES; i++) begin : g_pointer
      assign pointer[i] = slice_phase[(i + NUM_SLICES - p % NUM_SLICES) % NUM_SLICES];
    end

    rx_rotate_arbiter #(
      .WIDTH (NUM_SLICES)
    ) u_grant_arbiter (
      .request (request[p]),
      .pointer (pointer),
      .pick    (grant[p])
    );
  end

  // Each slice accepts one granting plane
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_accept
    logic [NUM_PLANES-1:0] pointer;

    for (genvar p = 0; p < NUM_PLANES; p++) begin : g_plane
      assign offered[s][p] = grant[p][s];
      assign pop[p][s]     = accept[s][p];
    end

    for (genvar i = 0; i < NUM_PLANES; i++) begin : g_pointer
      assign pointer[i] = plane_phase[(i + NUM_PLANES - s % NUM_PLANES) % NUM_PLANES];
    end

    rx_rotate_arbiter #(
      .WIDTH (NUM_PLANES)
    ) u_accept_arbiter (
      .request (offered[s]),
      .pointer (pointer),
      .pick    (accept[s])
    );

    assign r1_valid[s] = |accept[s];
  end

  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_taken
    assign plane_taken[p] = |pop[p];
  end

  // Tracker read address and fields of the accepted heads
  logic [NUM_SLICES-1:0][1:0]   r1_epoch;
  logic [NUM_SLICES-1:0]        r1_marker;
  logic [NUM_SLICES-1:0]        r1_error;

  always_comb begin
    r1_index  = '0;
    r1_epoch  = '0;
    r1_marker = '0;
    r1_error  = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < NUM_PLANES; p++) begin
        r1_index[s]  = r1_index[s]  | (head_index[p][s] & {7{accept[s][p]}});
        r1_epoch[s]  = r1_epoch[s]  | (head_epoch[p][s] & {2{accept[s][p]}});
        r1_marker[s] = r1_marker[s] | (head_marker[p][s] & accept[s][p]);
        r1_error[s]  = r1_error[s]  | (head_error[p][s] & accept[s][p]);
      end
    end
  end

  // Entry each plane gives, one-hot
  logic [NUM_PLANES-1:0][RX_DEPTH-1:0]  entry_next;

  always_comb begin
    entry_next = '0;
    for (int p = 0; p < NUM_PLANES; p++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int e = 0; e < RX_DEPTH; e++) begin
          entry_next[p][e] = entry_next[p][e] | (accept[s][p] && head_entry[p][s] == ENTRY_BITS'(e));
        end
      end
    end
  end

  // Look-ahead for the slice branches
  always_comb begin
    slice_pending = '0;
    for (int p = 0; p < NUM_PLANES; p++) begin
      slice_pending = slice_pending | head_valid[p] | landing[p];
    end
  end

  // ==========================================================================
  // R2 controls
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= '0;
    end
    else begin
      r2_valid <= r1_valid;
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_fields
    logic [6:0]   index_q;
    logic [1:0]   epoch_q;
    logic         marker_q;
    logic         error_q;

    always_ff @(posedge clk) begin
      if (r1_valid[s]) begin
        index_q  <= r1_index[s];
        epoch_q  <= r1_epoch[s];
        marker_q <= r1_marker[s];
        error_q  <= r1_error[s];
      end
    end

    assign r2_index[s]  = index_q;
    assign r2_epoch[s]  = epoch_q;
    assign r2_marker[s] = marker_q;
    assign r2_error[s]  = error_q;
  end

  // ==========================================================================
  // R2 crossbar
  // ==========================================================================

  // Every 64-bit group keeps its own copy of the one-hot selects. A copy
  // then sits beside its group's multiplexers and drives 64 bits, where a
  // single register would drive 640 across the whole width.
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic [NUM_PLANES-1:0][RX_DEPTH-1:0]    entry_select;
    logic [NUM_SLICES-1:0][NUM_PLANES-1:0]  plane_select;
    logic [NUM_PLANES-1:0][GROUP_BITS-1:0]  plane_bits;
    logic [NUM_SLICES-1:0][GROUP_BITS-1:0]  slice_bits;

    // Entry of each plane
    for (genvar p = 0; p < NUM_PLANES; p++) begin : g_plane
      logic [RX_DEPTH-1:0] select_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          select_q <= '0;
        end
        else if (plane_taken[p]) begin
          select_q <= entry_next[p];
        end
      end

      assign entry_select[p] = select_q;
    end

    // Plane of each slice
    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
      logic [NUM_PLANES-1:0] select_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          select_q <= '0;
        end
        else if (r1_valid[s]) begin
          select_q <= accept[s];
        end
      end

      assign plane_select[s] = select_q;
      assign r2_flit[s][g*GROUP_BITS +: GROUP_BITS] = slice_bits[s];
    end

    // Entry multiplexer of each plane
    always_comb begin
      plane_bits = '0;
      for (int p = 0; p < NUM_PLANES; p++) begin
        for (int e = 0; e < RX_DEPTH; e++) begin
          plane_bits[p] = plane_bits[p] | (entry_flit[p][e][g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{entry_select[p][e]}});
        end
      end
    end

    // Plane multiplexer of each slice
    always_comb begin
      slice_bits = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int p = 0; p < NUM_PLANES; p++) begin
          slice_bits[s] = slice_bits[s] | (plane_bits[p] & {GROUP_BITS{plane_select[s][p]}});
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert_match_open_slices: assert ((r1_valid & ~slice_open) == '0);
    end
  end

endmodule
