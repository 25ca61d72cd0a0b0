// ============================================================================
// rx_rotate_arbiter.sv
// Rotating-priority pick under a one-hot pointer
// ============================================================================

module rx_rotate_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0]  request,
  input  logic [WIDTH-1:0]  pointer,
  output logic [WIDTH-1:0]  pick
);

  // Requester i wins when the pointer sits at some j and nothing requests
  // from j up to i. Written flat so that the pick stays a two-level AND-OR.
  always_comb begin
    pick = '0;
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        logic clear;
        clear = pointer[j];
        for (int m = 0; m < (i - j + WIDTH) % WIDTH; m++) begin
          clear = clear & !request[(j + m) % WIDTH];
        end
        pick[i] = pick[i] | (request[i] & clear);
      end
    end
  end

endmodule
