// ============================================================================
// mni_pkg.sv
// Mistelbach-NI sizes, header fields and flit types
// ============================================================================

package mni_pkg;

  // Mesh and block sizes
  localparam int NUM_PLANES   = 4;
  localparam int NUM_STOPS    = 144;
  localparam int NUM_DESTS    = 256;
  localparam int FLIT_BITS    = 640;
  localparam int DATA_BITS    = 512;
  localparam int ECC_BITS     = 64;
  localparam int HEADER_BITS  = 64;
  localparam int GROUP_BITS   = 64;
  localparam int NUM_GROUPS   = FLIT_BITS / GROUP_BITS;

  // Receive plane buffers and credits
  localparam int RX_DEPTH     = 8;
  localparam int RX_ACK_DEPTH = 4;
  localparam int PEER_CREDITS_VC0 = 8;
  localparam int PEER_CREDITS_VC1 = 4;

  // Hold buffer and tracker
  localparam int HOLD_LINES   = 128;
  localparam int HOLD_AW      = 7;

  // Path table time stamps
  localparam int STAMP_BITS   = 24;

  // Scan chains (the last one carries the hclk flops)
  localparam int SCAN_CHAINS  = 80;

  // Scratchpad line address and store tag
  localparam int SP_ADDR_BITS = 24;
  localparam int SP_TAG_BITS  = 20;

  // Header fields
  localparam int HDR_DEST_LSB   = 0;
  localparam int HDR_SOURCE_LSB = 8;
  localparam int HDR_TYPE_LSB   = 16;
  localparam int HDR_EPOCH_LSB  = 18;
  localparam int HDR_ADDR_LSB   = 20;
  localparam int HDR_TAG_LSB    = 44;

  // Flit types
  localparam logic [1:0] TYPE_STORE  = 2'd0;
  localparam logic [1:0] TYPE_MARKER = 2'd1;
  localparam logic [1:0] TYPE_ACK    = 2'd2;

  // Sources per slice and hold lines per source
  function automatic int sources_per_slice(input int num_slices);
    return (NUM_STOPS + num_slices - 1) / num_slices;
  endfunction

  function automatic int quota(input int num_slices);
    return HOLD_LINES / sources_per_slice(num_slices);
  endfunction

endpackage
