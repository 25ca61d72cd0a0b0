// ============================================================================
// mistelbach_ni.sv
// Mistelbach-NI network interface, one mesh stop
// ============================================================================

module mistelbach_ni
  import mni_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  // Clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // Plane link 0
  input  logic          pl0_rx_valid,
  input  logic          pl0_rx_vc,
  input  logic [639:0]  pl0_rx_flit,
  output logic [1:0]    pl0_rx_credit,
  output logic          pl0_tx_valid,
  output logic          pl0_tx_vc,
  output logic [639:0]  pl0_tx_flit,
  input  logic [1:0]    pl0_tx_credit,

  // Plane link 1
  input  logic          pl1_rx_valid,
  input  logic          pl1_rx_vc,
  input  logic [639:0]  pl1_rx_flit,
  output logic [1:0]    pl1_rx_credit,
  output logic          pl1_tx_valid,
  output logic          pl1_tx_vc,
  output logic [639:0]  pl1_tx_flit,
  input  logic [1:0]    pl1_tx_credit,

  // Plane link 2
  input  logic          pl2_rx_valid,
  input  logic          pl2_rx_vc,
  input  logic [639:0]  pl2_rx_flit,
  output logic [1:0]    pl2_rx_credit,
  output logic          pl2_tx_valid,
  output logic          pl2_tx_vc,
  output logic [639:0]  pl2_tx_flit,
  input  logic [1:0]    pl2_tx_credit,

  // Plane link 3
  input  logic          pl3_rx_valid,
  input  logic          pl3_rx_vc,
  input  logic [639:0]  pl3_rx_flit,
  output logic [1:0]    pl3_rx_credit,
  output logic          pl3_tx_valid,
  output logic          pl3_tx_vc,
  output logic [639:0]  pl3_tx_flit,
  input  logic [1:0]    pl3_tx_credit,

  // Store port
  input  logic          st_valid,
  input  logic [511:0]  st_data,
  input  logic [63:0]   st_ecc,
  input  logic [63:0]   st_header,
  output logic          st_ready,

  // Scratchpad write port 0
  output logic          sp0_valid,
  output logic [23:0]   sp0_addr,
  output logic [19:0]   sp0_tag,
  output logic [511:0]  sp0_data,
  output logic [63:0]   sp0_ecc,
  output logic          sp0_error,
  input  logic          sp0_ready,

  // Scratchpad write port 1
  output logic          sp1_valid,
  output logic [23:0]   sp1_addr,
  output logic [19:0]   sp1_tag,
  output logic [511:0]  sp1_data,
  output logic [63:0]   sp1_ecc,
  output logic          sp1_error,
  input  logic          sp1_ready,

  // Scratchpad write port 2
  output logic          sp2_valid,
  output logic [23:0]   sp2_addr,
  output logic [19:0]   sp2_tag,
  output logic [511:0]  sp2_data,
  output logic [63:0]   sp2_ecc,
  output logic          sp2_error,
  input  logic          sp2_ready,

  // Scratchpad write port 3
  output logic          sp3_valid,
  output logic [23:0]   sp3_addr,
  output logic [19:0]   sp3_tag,
  output logic [511:0]  sp3_data,
  output logic [63:0]   sp3_ecc,
  output logic          sp3_error,
  input  logic          sp3_ready,

  // Configuration, AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // Scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
