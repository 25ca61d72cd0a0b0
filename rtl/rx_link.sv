// ============================================================================
// rx_link.sv
// Plane receive buffers, slice order queues and credit return
// ============================================================================

module rx_link
  import mni_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          branch_clk,
  input  logic                                          branch_enable,
  input  logic                                          scan_en,

  // Plane port
  input  logic                                          rx_valid,
  input  logic                                          rx_vc,
  input  logic [FLIT_BITS-1:0]                          rx_flit,
  output logic [1:0]                                    rx_credit,

  // Configuration
  input  logic [7:0]                                    cfg_stop_id,

  // Channel 0 entries and the oldest entry of each slice
  output logic [RX_DEPTH-1:0][FLIT_BITS-1:0]            entry_flit,
  output logic [NUM_SLICES-1:0]                         landing,
  output logic [NUM_SLICES-1:0]                         head_valid,
  output logic [NUM_SLICES-1:0][$clog2(RX_DEPTH)-1:0]   head_entry,
  output logic [NUM_SLICES-1:0][6:0]                    head_index,
  output logic [NUM_SLICES-1:0][1:0]                    head_epoch,
  output logic [NUM_SLICES-1:0]                         head_marker,
  output logic [NUM_SLICES-1:0]                         head_error,
  input  logic [NUM_SLICES-1:0]                         pop,

  // Channel 1 acknowledgement
  output logic                                          ack_valid,
  output logic [7:0]                                    ack_source,
  output logic                                          ack_error,

  output logic                                          wake
);

  localparam int          ENTRY_BITS  = $clog2(RX_DEPTH);
  localparam int          HEADER_LSB  = DATA_BITS + ECC_BITS;
  localparam logic [7:0]  SLICE_COUNT = 8'(NUM_SLICES);

  // ==========================================================================
  // Presented flit
  // ==========================================================================

  logic [7:0]             rx_source;
  logic [1:0]             rx_type;
  logic [7:0]             rx_slice;
  logic                   rx_marker;
  logic                   rx_type_error;

  assign rx_source = rx_flit[HEADER_LSB + HDR_SOURCE_LSB +: 8];
  assign rx_type   = rx_flit[HEADER_LSB + HDR_TYPE_LSB   +: 2];
  assign rx_slice  = rx_source % SLICE_COUNT;
  assign rx_marker = rx_type == TYPE_MARKER;
  assign rx_type_error = (rx_type != TYPE_STORE) && (rx_type != TYPE_MARKER);

  // ==========================================================================
  // Channel 0 entries
  // ==========================================================================

  logic [RX_DEPTH-1:0]                  free;
  logic [RX_DEPTH-1:0]                  chosen;
  logic [ENTRY_BITS-1:0]                chosen_entry;
  logic                                 land;
  logic [RX_DEPTH-1:0]                  land_entry;
  logic [RX_DEPTH-1:0]                  released;
  logic [RX_DEPTH-1:0][7:0]             entry_source;
  logic [RX_DEPTH-1:0][1:0]             entry_epoch;
  logic [RX_DEPTH-1:0]                  entry_marker;
  logic [RX_DEPTH-1:0]                  entry_error;

  // Lowest free entry
  assign chosen = free & (~free + RX_DEPTH'(1));

  always_comb begin
    chosen_entry = '0;
    for (int e = 0; e < RX_DEPTH; e++) begin
      if (chosen[e]) begin
        chosen_entry = ENTRY_BITS'(e);
      end
    end
  end

  // A flit presented during reset is dropped, because the free mask and the
  // order queues take their reset values at the same edge.
  assign land       = rx_valid && !rx_vc;
  assign land_entry = chosen & {RX_DEPTH{land}};

  // Entries popped by the match
  always_comb begin
    released = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (pop[s]) begin
        released[head_entry[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end
    else if (land || (|pop)) begin
      free <= (free & ~land_entry) | released;
    end
  end

  // Entry registers, each on its own gate
  for (genvar e = 0; e < RX_DEPTH; e++) begin : g_entry
    logic                   entry_clk;
    logic [FLIT_BITS-1:0]   flit_q;
    logic                   marker_q;
    logic                   type_error_q;

    mni_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (land_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit_q   <= rx_flit;
      marker_q <= rx_marker;
      type_error_q <= rx_type_error;
    end

    assign entry_flit[e]   = flit_q;
    assign entry_source[e] = flit_q[HEADER_LSB + HDR_SOURCE_LSB +: 8];
    assign entry_epoch[e]  = flit_q[HEADER_LSB + HDR_EPOCH_LSB  +: 2];
    assign entry_marker[e] = marker_q;
    // The destination is compared with the stop number in use when the entry
    // is matched, because a flit may land before the first snapshot.
    assign entry_error[e]  = type_error_q || (flit_q[HEADER_LSB + HDR_DEST_LSB +: 8] != cfg_stop_id);
  end

  // ==========================================================================
  // Slice order queues
  // ==========================================================================

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    assign landing[s] = land && rx_slice == 8'(s);

    rx_order_queue #(
      .DEPTH (RX_DEPTH),
      .WIDTH (ENTRY_BITS)
    ) u_order_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (landing[s]),
      .push_entry (chosen_entry),
      .pop        (pop[s]),
      .head_valid (head_valid[s]),
      .head_entry (head_entry[s])
    );

    // Head fields
    assign head_index[s]  = 7'(entry_source[head_entry[s]] / SLICE_COUNT);
    assign head_epoch[s]  = entry_epoch[head_entry[s]];
    assign head_marker[s] = entry_marker[head_entry[s]];
    assign head_error[s]  = entry_error[head_entry[s]];
  end

  // ==========================================================================
  // Channel 1 acknowledgement
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end
    else begin
      ack_valid <= rx_valid && rx_vc;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid && rx_vc) begin
      ack_source <= rx_source;
      ack_error  <= rx_type != TYPE_ACK;
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  logic [1:0] credit_next;

  assign credit_next = {ack_valid, |pop};

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      rx_credit <= '0;
    end
    else begin
      rx_credit <= credit_next;
    end
  end

  // Branch look-ahead
  assign wake = rx_valid || (|head_valid) || ack_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert_closed_branch_stable: assert (branch_enable || credit_next == rx_credit);
      assert_pop_one_slice:        assert ((pop & (pop - 1'b1)) == '0);
      assert_landing_entry_free:   assert (!land || (|free));
    end
  end

endmodule
