// ============================================================================
// rx_output.sv
// Scratchpad output register and skid buffer of a slice
// ============================================================================

module rx_output
  import mni_pkg::*;
#(
  parameter int PAYLOAD_BITS = SP_TAG_BITS + SP_ADDR_BITS + ECC_BITS + DATA_BITS
) (
  input  logic                     clk,
  input  logic                     branch_clk,
  input  logic                     rst_n,

  // R2 slot and decision
  input  logic                     store,
  input  logic                     pass,
  input  logic                     pass_error,
  input  logic                     release_line,

  // R3 data
  input  logic [PAYLOAD_BITS-1:0]  pass_payload,
  input  logic [PAYLOAD_BITS-1:0]  release_payload,

  // Admission
  output logic                     grant,
  output logic                     skid_empty,

  // Scratchpad write port
  output logic                     sp_valid,
  output logic [23:0]              sp_addr,
  output logic [19:0]              sp_tag,
  output logic [511:0]             sp_data,
  output logic [63:0]              sp_ecc,
  output logic                     sp_error,
  input  logic                     sp_ready,

  // Look-ahead and checks
  output logic                     active,
  output logic                     update
);

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  // The grant of the previous cycle allows one store into the output
  // register at this edge. It runs on the free clock, because the pin can
  // change while the branch is closed.
  logic grant_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
    end
    else begin
      grant_q <= sp_ready;
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic                     pass_q;
  logic                     pass_error_q;
  logic                     release_q;
  logic                     out_valid_q;
  logic                     out_error_q;
  logic [PAYLOAD_BITS-1:0]  out_payload_q;
  logic [1:0]               skid_valid_q;
  logic [1:0]               skid_error_q;
  logic [PAYLOAD_BITS-1:0]  skid_payload_q [2];
  logic                     skid_read_q;
  logic                     skid_write_q;
  logic [1:0]               select_skid_q;
  logic                     select_pass_q;
  logic                     select_release_q;

  // --------------------------------------------------------------------------
  // R3 arrival
  // --------------------------------------------------------------------------

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      pass_q       <= 1'b0;
      pass_error_q <= 1'b0;
      release_q    <= 1'b0;
    end
    else begin
      pass_q       <= pass;
      pass_error_q <= pass & pass_error;
      release_q    <= release_line;
    end
  end

  logic                     skid_any;
  logic                     arrival;
  logic                     take;
  logic                     pop;
  logic                     push;
  logic [PAYLOAD_BITS-1:0]  arrival_payload;

  assign skid_any = |skid_valid_q;
  assign arrival  = pass_q | release_q;
  assign take     = grant_q & (skid_any | arrival);
  assign pop      = grant_q & skid_any;
  assign push     = arrival & ~(grant_q & ~skid_any);

  assign arrival_payload = ({PAYLOAD_BITS{pass_q}}    & pass_payload)
                         | ({PAYLOAD_BITS{release_q}} & release_payload);

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [1:0]  skid_valid_d;
  logic        skid_read_d;
  logic        skid_write_d;

  always_comb begin
    skid_valid_d = skid_valid_q;
    if (pop) begin
      skid_valid_d[skid_read_q] = 1'b0;
    end
    if (push) begin
      skid_valid_d[skid_write_q] = 1'b1;
    end
  end

  assign skid_read_d  = skid_read_q ^ pop;
  assign skid_write_d = skid_write_q ^ push;

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      skid_valid_q <= '0;
      skid_read_q  <= 1'b0;
      skid_write_q <= 1'b0;
    end
    else if (pop | push) begin
      skid_valid_q <= skid_valid_d;
      skid_read_q  <= skid_read_d;
      skid_write_q <= skid_write_d;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    always_ff @(posedge branch_clk) begin
      if (push & (skid_write_q == 1'(e))) begin
        skid_payload_q[e] <= arrival_payload;
        skid_error_q[e]   <= pass_error_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The selects are registered one-hot so that the 620-bit multiplexer is a
  // single AND-OR level behind the hold macros' read data. A held store also
  // selects the slice register, which keeps the tracker read data off these
  // selects. Nothing is loaded then, because no store arrives.
  logic [1:0]  select_skid_d;
  logic        select_pass_d;
  logic        select_release_d;
  logic        skid_any_d;

  assign skid_any_d       = |skid_valid_d;
  assign select_skid_d[0] = skid_valid_d[0] & ~skid_read_d;
  assign select_skid_d[1] = skid_valid_d[1] & skid_read_d;
  assign select_pass_d    = ~skid_any_d & store;
  assign select_release_d = ~skid_any_d & release_line;

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      select_skid_q    <= '0;
      select_pass_q    <= 1'b0;
      select_release_q <= 1'b0;
    end
    else begin
      select_skid_q    <= select_skid_d;
      select_pass_q    <= select_pass_d;
      select_release_q <= select_release_d;
    end
  end

  logic [PAYLOAD_BITS-1:0]  out_payload_d;
  logic                     out_error_d;

  assign out_payload_d = ({PAYLOAD_BITS{select_skid_q[0]}} & skid_payload_q[0])
                       | ({PAYLOAD_BITS{select_skid_q[1]}} & skid_payload_q[1])
                       | ({PAYLOAD_BITS{select_pass_q}}    & pass_payload)
                       | ({PAYLOAD_BITS{select_release_q}} & release_payload);

  assign out_error_d = (select_skid_q[0] & skid_error_q[0])
                     | (select_skid_q[1] & skid_error_q[1])
                     | (select_pass_q & pass_error_q);

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_error_q <= 1'b0;
    end
    else begin
      out_valid_q <= take;
      out_error_q <= take & out_error_d;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (take) begin
      out_payload_q <= out_payload_d;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign sp_valid = out_valid_q;
  assign sp_error = out_error_q;
  assign sp_data  = out_payload_q[511:0];
  assign sp_ecc   = out_payload_q[575:512];
  assign sp_addr  = out_payload_q[599:576];
  assign sp_tag   = out_payload_q[619:600];

  assign grant      = grant_q;
  assign skid_empty = ~skid_any;

  assign active = arrival | skid_any | out_valid_q;
  assign update = arrival | store | release_line | skid_any | out_valid_q
                | (select_skid_d != select_skid_q) | (select_pass_d ^ select_pass_q) | (select_release_d ^ select_release_q);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert_one_arrival : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    !(pass_q && release_q)
  );

  assert_skid_room : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    (push && skid_valid_q[skid_write_q]) |-> pop
  );

  assert_select_one_hot : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    $onehot0({select_skid_q, select_pass_q, select_release_q})
  );

  assert_select_pass : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    (pass_q && !skid_any) |-> select_pass_q
  );

  assert_select_release : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    select_release_q == (release_q && !skid_any)
  );

  assert_pass_is_store : assert property (
    @(posedge branch_clk) disable iff (!rst_n)
    pass |-> store
  );

endmodule
