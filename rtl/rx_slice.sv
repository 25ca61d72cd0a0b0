// ============================================================================
// rx_slice.sv
// Receive slice: tracker, hold buffer, release and output
// ============================================================================

module rx_slice
  import mni_pkg::*;
#(
  parameter int NUM_SLICES = 4,
  parameter int SLICE      = 0
) (
  // Clocks and reset
  input  logic          clk,
  input  logic          rst_n,
  input  logic          branch_clk,
  input  logic          branch_enable,

  // Table initialization
  input  logic          init_active,
  input  logic [6:0]    init_addr,

  // Match (R1) and crossbar (R2)
  input  logic          r1_valid,
  input  logic [6:0]    r1_index,
  input  logic          r2_valid,
  input  logic [6:0]    r2_index,
  input  logic [1:0]    r2_epoch,
  input  logic          r2_marker,
  input  logic          r2_error,
  input  logic [639:0]  r2_flit,
  output logic          slice_open,

  // Acknowledgements
  output logic          ack_push,
  output logic [7:0]    ack_source,
  output logic [1:0]    ack_epoch,
  input  logic          ack_room2,

  // Protocol errors
  output logic          error_pulse,

  // Scratchpad write port
  output logic          sp_valid,
  output logic [23:0]   sp_addr,
  output logic [19:0]   sp_tag,
  output logic [511:0]  sp_data,
  output logic [63:0]   sp_ecc,
  output logic          sp_error,
  input  logic          sp_ready,

  // Branch look-ahead
  output logic          wake
);

  localparam int SOURCES      = sources_per_slice(NUM_SLICES);
  localparam int QUOTA        = quota(NUM_SLICES);
  localparam int COUNT_BITS   = $clog2(QUOTA + 1);
  localparam int PAYLOAD_BITS = SP_TAG_BITS + SP_ADDR_BITS + ECC_BITS + DATA_BITS;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  logic  skid_empty;
  logic  grant;
  logic  admit;
  logic  engine_request;
  logic  claim;

  assign admit      = skid_empty & grant & ack_room2 & ~init_active;
  assign claim      = admit & engine_request;
  assign slice_open = admit & ~engine_request;

  // --------------------------------------------------------------------------
  // Slice register
  // --------------------------------------------------------------------------

  // The line, its ECC, line address and store tag. The scratchpad takes no
  // other header field, so header bits 19:0 are not kept.
  logic [PAYLOAD_BITS-1:0] slice_payload_q;

  always_ff @(posedge branch_clk) begin
    if (r2_valid) begin
      slice_payload_q <= {r2_flit[639:596], r2_flit[575:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  logic [6:0]                          claim_index;
  logic [SOURCES-1:0]                  claim_select;
  logic                                engine_slot;
  logic [6:0]                          engine_index;
  logic                                engine_last;
  logic                                store;
  logic                                pass;
  logic                                pass_error;
  logic                                hold;
  logic                                drain_start;
  logic [SOURCES-1:0]                  slot_select;
  logic [SOURCES-1:0][COUNT_BITS-1:0]  line_count;
  logic                                hold_write;
  logic [6:0]                          hold_addr;
  logic                                table_read_enable;
  logic [6:0]                          table_read_addr;
  logic [63:0]                         table_read_data;
  logic                                table_write_enable;
  logic [6:0]                          table_write_addr;
  logic [3:0]                          table_write_data;
  logic                                tracker_active;
  logic                                tracker_update;

  rx_tracker #(
    .NUM_SLICES (NUM_SLICES),
    .SLICE      (SLICE)
  ) u_tracker (
    .branch_clk         (branch_clk),
    .rst_n              (rst_n),
    .init_active        (init_active),
    .init_addr          (init_addr),
    .r1_valid           (r1_valid),
    .r1_index           (r1_index),
    .claim              (claim),
    .claim_index        (claim_index),
    .claim_select       (claim_select),
    .r2_valid           (r2_valid),
    .r2_index           (r2_index),
    .r2_epoch           (r2_epoch),
    .r2_marker          (r2_marker),
    .r2_error           (r2_error),
    .engine_slot        (engine_slot),
    .engine_index       (engine_index),
    .engine_last        (engine_last),
    .store              (store),
    .pass               (pass),
    .pass_error         (pass_error),
    .hold               (hold),
    .drain_start        (drain_start),
    .slot_select        (slot_select),
    .line_count         (line_count),
    .ack_push           (ack_push),
    .ack_source         (ack_source),
    .ack_epoch          (ack_epoch),
    .hold_write         (hold_write),
    .hold_addr          (hold_addr),
    .error_pulse        (error_pulse),
    .table_read_enable  (table_read_enable),
    .table_read_addr    (table_read_addr),
    .table_read_data    (table_read_data[3:0]),
    .table_write_enable (table_write_enable),
    .table_write_addr   (table_write_addr),
    .table_write_data   (table_write_data),
    .active             (tracker_active),
    .update             (tracker_update)
  );

  mni_sram_128x64 u_tracker_ram (
    .clk          (branch_clk),
    .read_enable  (table_read_enable),
    .read_addr    (table_read_addr),
    .read_data    (table_read_data),
    .write_enable (table_write_enable),
    .write_addr   (table_write_addr),
    .write_data   ({60'd0, table_write_data})
  );

  // --------------------------------------------------------------------------
  // Release engine
  // --------------------------------------------------------------------------

  logic        hold_read;
  logic [6:0]  hold_read_addr;
  logic        release_active;
  logic        release_update;

  rx_release #(
    .NUM_SLICES (NUM_SLICES)
  ) u_release (
    .branch_clk     (branch_clk),
    .rst_n          (rst_n),
    .claim          (claim),
    .request        (engine_request),
    .claim_index    (claim_index),
    .claim_select   (claim_select),
    .slot_select    (slot_select),
    .hold           (hold),
    .drain_start    (drain_start),
    .line_count     (line_count),
    .engine_slot    (engine_slot),
    .engine_index   (engine_index),
    .engine_last    (engine_last),
    .hold_read      (hold_read),
    .hold_read_addr (hold_read_addr),
    .active         (release_active),
    .update         (release_update)
  );

  // --------------------------------------------------------------------------
  // Hold buffer
  // --------------------------------------------------------------------------

  // Macro g holds flit bits 64g+63 to 64g. Header bits 19:0 of macro 9 are
  // written as zero.
  logic [NUM_GROUPS-1:0][63:0]  hold_write_data;
  logic [NUM_GROUPS-1:0][63:0]  hold_read_data;
  logic [PAYLOAD_BITS-1:0]      release_payload;

  assign hold_write_data = {slice_payload_q[619:576], 20'd0, slice_payload_q[575:0]};
  assign release_payload = {hold_read_data[9][63:20], hold_read_data[8:0]};

  mni_sram_128x64 u_hold_ram0 (
    .clk          (branch_clk),
    .read_enable  (hold_read),
    .read_addr    (hold_read_addr),
    .read_data    (hold_read_data[0]),
    .write_enable (hold_write),
    .write_addr   (hold_addr),
    .write_data   (hold_write_data[0])
  );

  mni_sram_128x64 u_hold_ram1 (
    .clk          (branch_clk),
    .read_enable  (hold_read),
    .read_addr    (hold_read_addr),
    .read_data    (hold_read_data[1]),
    .write_enable (hold_write),
    .write_addr   (hold_addr),
    .write_data   (hold_write_data[1])
  );

  mni_sram_128x64 u_hold_ram2 (
    .clk          (branch_clk),
    .read_enable  (hold_read),
    .read_addr    (hold_read_addr),
    .read_data    (hold_read_data[2]),
    .write_enable (hold_write),
    .write_addr   (hold_addr),
    .write_data   (hold_write_data[2])
  );

  mni_sram_128x64 u_hold_ram3 (
    .clk          (branch_clk),
    .read_enable  (hold_read),
    .read_addr    (hold_read_addr),
    .read_data    (hold_read_data[3]),
    .write_enable (hold_write),
    .write_addr   (hold_addr),
    .write_data   (hold_write_data[3])
  );

  mni_sram_128x64 u_hold_ram4 (
    .clk          (branch_clk),
    .read_enable  (hold_read),
    .read_addr    (hold_read_addr),
    .read_data    (hold_read_data[4]),
    .write_enable (hold_write),
    .write_addr   (hold_addr),
    .write_data   (hold_write_data[4])
  );

  mni_sram_128x64 u_hold_ram5 (
    .clk          (branch_clk),
    .read_enable  (hold_read),
    .read_addr    (hold_read_addr),
    .read_data    (hold_read_data[5]),
    .write_enable (hold_write),
    .write_addr   (hold_addr),
    .write_data   (hold_write_data[5])
  );

  mni_sram_128x64 u_hold_ram6 (
    .clk          (branch_clk),
    .read_enable  (hold_read),
    .read_addr    (hold_read_addr),
    .read_data    (hold_read_data[6]),
    .write_enable (hold_write),
    .write_addr   (hold_addr),
    .write_data   (hold_write_data[6])
  );

  mni_sram_128x64 u_hold_ram7 (
    .clk          (branch_clk),
    .read_enable  (hold_read),
    .read_addr    (hold_read_addr),
    .read_data    (hold_read_data[7]),
    .write_enable (hold_write),
    .write_addr   (hold_addr),
    .write_data   (hold_write_data[7])
  );

  mni_sram_128x64 u_hold_ram8 (
    .clk          (branch_clk),
    .read_enable  (hold_read),
    .read_addr    (hold_read_addr),
    .read_data    (hold_read_data[8]),
    .write_enable (hold_write),
    .write_addr   (hold_addr),
    .write_data   (hold_write_data[8])
  );

  mni_sram_128x64 u_hold_ram9 (
    .clk          (branch_clk),
    .read_enable  (hold_read),
    .read_addr    (hold_read_addr),
    .read_data    (hold_read_data[9]),
    .write_enable (hold_write),
    .write_addr   (hold_addr),
    .write_data   (hold_write_data[9])
  );

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  logic output_active;
  logic output_update;

  rx_output #(
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_output (
    .clk             (clk),
    .branch_clk      (branch_clk),
    .rst_n           (rst_n),
    .store           (store),
    .pass            (pass),
    .pass_error      (pass_error),
    .release_line    (engine_slot),
    .pass_payload    (slice_payload_q),
    .release_payload (release_payload),
    .grant           (grant),
    .skid_empty      (skid_empty),
    .sp_valid        (sp_valid),
    .sp_addr         (sp_addr),
    .sp_tag          (sp_tag),
    .sp_data         (sp_data),
    .sp_ecc          (sp_ecc),
    .sp_error        (sp_error),
    .sp_ready        (sp_ready),
    .active          (output_active),
    .update          (output_update)
  );

  // --------------------------------------------------------------------------
  // Look-ahead
  // --------------------------------------------------------------------------

  // An R1 slot of the match needs an entry in a plane buffer one cycle
  // earlier, which the steering unit reports for this branch itself.
  assign wake = tracker_active | release_active | output_active | init_active;

  // --------------------------------------------------------------------------
  // Closed branch check
  // --------------------------------------------------------------------------

  logic branch_update;

  assign branch_update = tracker_update
                       | release_update
                       | output_update
                       | r2_valid
                       | table_read_enable
                       | table_write_enable
                       | hold_read
                       | hold_write;

  assert_closed_branch_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    !branch_enable |-> !branch_update
  );

  // Unused macro and flit bits
  logic unused_bits;

  assign unused_bits = ^{table_read_data[63:4], hold_read_data[9][19:0], r2_flit[595:576]};

endmodule
