// ============================================================================
// ack_fifo.sv
// Acknowledgement request queue of one receive slice
// ============================================================================

module ack_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 10
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  output logic              room2,

  input  logic              pop,
  output logic              head_valid,
  output logic [WIDTH-1:0]  head_data
);

  logic [DEPTH-1:0]             occupied;
  logic [DEPTH-1:0]             occupied_above;
  logic [DEPTH-1:0]             occupied_below;
  logic [DEPTH-1:0]             last_slot;
  logic [DEPTH-1:0]             first_free;
  logic [DEPTH-1:0]             take_new;
  logic [DEPTH-1:0][WIDTH-1:0]  slot;
  logic [DEPTH-1:0][WIDTH-1:0]  slot_above;

  // Slot positions
  assign occupied_above = {1'b0, occupied[DEPTH-1:1]};
  assign occupied_below = {occupied[DEPTH-2:0], 1'b1};
  assign last_slot      = occupied & ~occupied_above;
  assign first_free     = ~occupied & occupied_below;
  assign slot_above     = {{WIDTH{1'b0}}, slot[DEPTH-1:1]};

  // A push that meets a pop goes one slot lower, because the queue shifts.
  assign take_new = pop ? {DEPTH{push}} & last_slot : {DEPTH{push}} & first_free;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end
    else if (push && !pop) begin
      occupied <= occupied_below;
    end
    else if (pop && !push) begin
      occupied <= occupied_above;
    end
  end

  // Slots, head first
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic [WIDTH-1:0] data_q;

    always_ff @(posedge clk) begin
      if (pop || take_new[i]) begin
        data_q <= take_new[i] ? push_data : slot_above[i];
      end
    end

    assign slot[i] = data_q;
  end

  assign head_valid = occupied[0];
  assign head_data  = slot[0];
  assign room2      = !occupied[DEPTH-2];

  // Protocol checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert_pop_not_empty: assert (!pop || occupied[0]);
      assert_push_not_full: assert (!push || pop || !occupied[DEPTH-1]);
    end
  end

endmodule
