// ============================================================================
// rx_order_queue.sv
// Arrival-order queue of plane buffer entry numbers
// ============================================================================

module rx_order_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 3
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              push,
  input  logic [WIDTH-1:0]  push_entry,
  input  logic              pop,

  output logic              head_valid,
  output logic [WIDTH-1:0]  head_entry
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0]          write_ptr;
  logic [PTR_BITS-1:0]          read_ptr;
  logic [PTR_BITS-1:0]          read_next;
  logic                         last_one;
  logic [DEPTH-1:0][WIDTH-1:0]  slot;

  // Pop comes late from the match, so it only steps the read pointer and
  // clears the valid flag; the slots never shift.
  assign read_next = read_ptr + 1'b1;
  assign last_one  = write_ptr == read_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end
    else if (push) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end
    else if (pop) begin
      read_ptr <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end
    else if (push || pop) begin
      head_valid <= push || !last_one;
    end
  end

  // Slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge clk) begin
      if (push && write_ptr == PTR_BITS'(i)) begin
        entry_q <= push_entry;
      end
    end

    assign slot[i] = entry_q;
  end

  assign head_entry = slot[read_ptr];

  // Protocol checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert_pop_not_empty: assert (!pop || head_valid);
      assert_push_not_full: assert (!push || pop || !head_valid || write_ptr != read_ptr);
    end
  end

endmodule
