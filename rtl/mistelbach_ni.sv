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


  // ==========================================================================
  // Port bundles
  // ==========================================================================

  logic [NUM_PLANES-1:0]                 rx_valid;
  logic [NUM_PLANES-1:0]                 rx_vc;
  logic [NUM_PLANES-1:0][FLIT_BITS-1:0]  rx_flit;
  logic [NUM_PLANES-1:0][1:0]            rx_credit;
  logic [NUM_PLANES-1:0]                 tx_valid;
  logic [NUM_PLANES-1:0]                 tx_vc;
  logic [NUM_PLANES-1:0][FLIT_BITS-1:0]  tx_flit;
  logic [NUM_PLANES-1:0][1:0]            tx_credit;

  assign rx_valid = {pl3_rx_valid, pl2_rx_valid, pl1_rx_valid, pl0_rx_valid};
  assign rx_vc    = {pl3_rx_vc, pl2_rx_vc, pl1_rx_vc, pl0_rx_vc};
  assign rx_flit  = {pl3_rx_flit, pl2_rx_flit, pl1_rx_flit, pl0_rx_flit};
  assign tx_credit = {pl3_tx_credit, pl2_tx_credit, pl1_tx_credit, pl0_tx_credit};

  assign pl0_rx_credit = rx_credit[0];
  assign pl1_rx_credit = rx_credit[1];
  assign pl2_rx_credit = rx_credit[2];
  assign pl3_rx_credit = rx_credit[3];
  assign pl0_tx_valid  = tx_valid[0];
  assign pl1_tx_valid  = tx_valid[1];
  assign pl2_tx_valid  = tx_valid[2];
  assign pl3_tx_valid  = tx_valid[3];
  assign pl0_tx_vc     = tx_vc[0];
  assign pl1_tx_vc     = tx_vc[1];
  assign pl2_tx_vc     = tx_vc[2];
  assign pl3_tx_vc     = tx_vc[3];
  assign pl0_tx_flit   = tx_flit[0];
  assign pl1_tx_flit   = tx_flit[1];
  assign pl2_tx_flit   = tx_flit[2];
  assign pl3_tx_flit   = tx_flit[3];

  logic [3:0]                    sp_valid;
  logic [3:0][SP_ADDR_BITS-1:0]  sp_addr;
  logic [3:0][SP_TAG_BITS-1:0]   sp_tag;
  logic [3:0][DATA_BITS-1:0]     sp_data;
  logic [3:0][ECC_BITS-1:0]      sp_ecc;
  logic [3:0]                    sp_error;
  logic [3:0]                    sp_ready;

  assign sp_ready = {sp3_ready, sp2_ready, sp1_ready, sp0_ready};

  assign sp0_valid = sp_valid[0];
  assign sp1_valid = sp_valid[1];
  assign sp2_valid = sp_valid[2];
  assign sp3_valid = sp_valid[3];
  assign sp0_addr  = sp_addr[0];
  assign sp1_addr  = sp_addr[1];
  assign sp2_addr  = sp_addr[2];
  assign sp3_addr  = sp_addr[3];
  assign sp0_tag   = sp_tag[0];
  assign sp1_tag   = sp_tag[1];
  assign sp2_tag   = sp_tag[2];
  assign sp3_tag   = sp_tag[3];
  assign sp0_data  = sp_data[0];
  assign sp1_data  = sp_data[1];
  assign sp2_data  = sp_data[2];
  assign sp3_data  = sp_data[3];
  assign sp0_ecc   = sp_ecc[0];
  assign sp1_ecc   = sp_ecc[1];
  assign sp2_ecc   = sp_ecc[2];
  assign sp3_ecc   = sp_ecc[3];
  assign sp0_error = sp_error[0];
  assign sp1_error = sp_error[1];
  assign sp2_error = sp_error[2];
  assign sp3_error = sp_error[3];

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Clock control
  // ==========================================================================

  logic [NUM_PLANES-1:0]  plane_clk;
  logic [NUM_PLANES-1:0]  plane_enable;
  logic [NUM_PLANES-1:0]  plane_wake;
  logic [NUM_SLICES-1:0]  slice_clk;
  logic [NUM_SLICES-1:0]  slice_enable;
  logic [NUM_SLICES-1:0]  slice_wake;
  logic                   tx_clk;
  logic                   tx_enable;
  logic                   tx_wake;
  logic                   init_active;
  logic [6:0]             init_addr;
  logic [STAMP_BITS-1:0]  stamp;

  clk_ctrl #(
    .NUM_SLICES (NUM_SLICES)
  ) u_clk_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .plane_wake   (plane_wake),
    .slice_wake   (slice_wake),
    .tx_wake      (tx_wake),
    .plane_clk    (plane_clk),
    .slice_clk    (slice_clk),
    .tx_clk       (tx_clk),
    .plane_enable (plane_enable),
    .slice_enable (slice_enable),
    .tx_enable    (tx_enable),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .stamp        (stamp)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic                   cfg_switch_en;
  logic [7:0]             cfg_stop_id;
  logic [15:0]            cfg_idle_gap;
  logic [3:0]             cfg_margin;
  logic                   cfg_ready;
  logic [2:0]             rx_error_count;
  logic [2:0]             ack_error_count;
  logic                   switch_pulse;

  cfg_ahb u_cfg (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .clk             (clk),
    .rst_n           (rst_n),
    .init_active     (init_active),
    .cfg_switch_en   (cfg_switch_en),
    .cfg_stop_id     (cfg_stop_id),
    .cfg_idle_gap    (cfg_idle_gap),
    .cfg_margin      (cfg_margin),
    .cfg_ready       (cfg_ready),
    .rx_error_count  (rx_error_count),
    .ack_error_count (ack_error_count),
    .switch_pulse    (switch_pulse)
  );

  // ==========================================================================
  // Receive links
  // ==========================================================================

  logic [NUM_PLANES-1:0][RX_DEPTH-1:0][FLIT_BITS-1:0]  entry_flit;
  logic [NUM_PLANES-1:0][NUM_SLICES-1:0]               landing;
  logic [NUM_PLANES-1:0][NUM_SLICES-1:0]               head_valid;
  logic [NUM_PLANES-1:0][NUM_SLICES-1:0][2:0]          head_entry;
  logic [NUM_PLANES-1:0][NUM_SLICES-1:0][6:0]          head_index;
  logic [NUM_PLANES-1:0][NUM_SLICES-1:0][1:0]          head_epoch;
  logic [NUM_PLANES-1:0][NUM_SLICES-1:0]               head_marker;
  logic [NUM_PLANES-1:0][NUM_SLICES-1:0]               head_error;
  logic [NUM_PLANES-1:0][NUM_SLICES-1:0]               pop;
  logic [NUM_PLANES-1:0]                               ack_valid;
  logic [NUM_PLANES-1:0][7:0]                          ack_source;
  logic [NUM_PLANES-1:0]                               ack_error;
  logic [NUM_PLANES-1:0]                               rx_link_wake;

  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_rx_link
    rx_link #(
      .NUM_SLICES (NUM_SLICES)
    ) u_rx_link (
      .clk           (clk),
      .rst_n         (rst_n),
      .branch_clk    (plane_clk[p]),
      .branch_enable (plane_enable[p]),
      .scan_en       (scan_en),
      .rx_valid      (rx_valid[p]),
      .rx_vc         (rx_vc[p]),
      .rx_flit       (rx_flit[p]),
      .rx_credit     (rx_credit[p]),
      .cfg_stop_id   (cfg_stop_id),
      .entry_flit    (entry_flit[p]),
      .landing       (landing[p]),
      .head_valid    (head_valid[p]),
      .head_entry    (head_entry[p]),
      .head_index    (head_index[p]),
      .head_epoch    (head_epoch[p]),
      .head_marker   (head_marker[p]),
      .head_error    (head_error[p]),
      .pop           (pop[p]),
      .ack_valid     (ack_valid[p]),
      .ack_source    (ack_source[p]),
      .ack_error     (ack_error[p]),
      .wake          (rx_link_wake[p])
    );
  end

  // ==========================================================================
  // Steering and crossbar
  // ==========================================================================

  logic [NUM_SLICES-1:0]                  slice_open;
  logic [NUM_SLICES-1:0]                  slice_admit;
  logic [NUM_SLICES-1:0]                  r1_valid;
  logic [NUM_SLICES-1:0][6:0]             r1_index;
  logic [NUM_SLICES-1:0]                  r2_valid;
  logic [NUM_SLICES-1:0][6:0]             r2_index;
  logic [NUM_SLICES-1:0][1:0]             r2_epoch;
  logic [NUM_SLICES-1:0]                  r2_marker;
  logic [NUM_SLICES-1:0]                  r2_error;
  logic [NUM_SLICES-1:0][FLIT_BITS-1:0]   r2_flit;
  logic [NUM_SLICES-1:0]                  slice_pending;

  // Flits wait in the plane buffers until the first snapshot after a mesh
  // reset has brought the stop number.
  assign slice_admit = slice_open & {NUM_SLICES{cfg_ready}};

  rx_steer #(
    .NUM_SLICES (NUM_SLICES)
  ) u_rx_steer (
    .clk           (clk),
    .rst_n         (rst_n),
    .entry_flit    (entry_flit),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_index    (head_index),
    .head_epoch    (head_epoch),
    .head_marker   (head_marker),
    .head_error    (head_error),
    .landing       (landing),
    .slice_open    (slice_admit),
    .pop           (pop),
    .r1_valid      (r1_valid),
    .r1_index      (r1_index),
    .r2_valid      (r2_valid),
    .r2_index      (r2_index),
    .r2_epoch      (r2_epoch),
    .r2_marker     (r2_marker),
    .r2_error      (r2_error),
    .r2_flit       (r2_flit),
    .slice_pending (slice_pending)
  );

  // ==========================================================================
  // Receive slices
  // ==========================================================================

  logic [NUM_SLICES-1:0]        ack_push;
  logic [NUM_SLICES-1:0][7:0]   ack_push_source;
  logic [NUM_SLICES-1:0][1:0]   ack_push_epoch;
  logic [NUM_SLICES-1:0]        ack_room2;
  logic [NUM_SLICES-1:0]        slice_error;
  logic [NUM_SLICES-1:0]        slice_unit_wake;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    rx_slice #(
      .NUM_SLICES (NUM_SLICES),
      .SLICE      (k)
    ) u_slice (
      .clk           (clk),
      .rst_n         (rst_n),
      .branch_clk    (slice_clk[k]),
      .branch_enable (slice_enable[k]),
      .init_active   (init_active),
      .init_addr     (init_addr),
      .r1_valid      (r1_valid[k]),
      .r1_index      (r1_index[k]),
      .r2_valid      (r2_valid[k]),
      .r2_index      (r2_index[k]),
      .r2_epoch      (r2_epoch[k]),
      .r2_marker     (r2_marker[k]),
      .r2_error      (r2_error[k]),
      .r2_flit       (r2_flit[k]),
      .slice_open    (slice_open[k]),
      .ack_push      (ack_push[k]),
      .ack_source    (ack_push_source[k]),
      .ack_epoch     (ack_push_epoch[k]),
      .ack_room2     (ack_room2[k]),
      .error_pulse   (slice_error[k]),
      .sp_valid      (sp_valid[k]),
      .sp_addr       (sp_addr[k]),
      .sp_tag        (sp_tag[k]),
      .sp_data       (sp_data[k]),
      .sp_ecc        (sp_ecc[k]),
      .sp_error      (sp_error[k]),
      .sp_ready      (sp_ready[k]),
      .wake          (slice_unit_wake[k])
    );

    assign slice_wake[k] = slice_unit_wake[k] | slice_pending[k];
  end

  // Ports of absent slices
  for (genvar k = NUM_SLICES; k < 4; k++) begin : g_no_slice
    assign sp_valid[k] = 1'b0;
    assign sp_addr[k]  = '0;
    assign sp_tag[k]   = '0;
    assign sp_data[k]  = '0;
    assign sp_ecc[k]   = '0;
    assign sp_error[k] = 1'b0;
  end

  // Protocol errors of this cycle
  always_comb begin
    rx_error_count = '0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      rx_error_count = rx_error_count + 3'(slice_error[k]);
    end
  end

  // ==========================================================================
  // Acknowledgement queue
  // ==========================================================================

  logic [NUM_PLANES-1:0]        offer_valid;
  logic [NUM_PLANES-1:0][7:0]   offer_source;
  logic [NUM_PLANES-1:0][1:0]   offer_epoch;
  logic [NUM_PLANES-1:0]        offer_take;
  logic                         ack_queue_wake;

  ack_queue #(
    .NUM_SLICES (NUM_SLICES)
  ) u_ack_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .branch_clk    (tx_clk),
    .branch_enable (tx_enable),
    .push          (ack_push),
    .push_source   (ack_push_source),
    .push_epoch    (ack_push_epoch),
    .room2         (ack_room2),
    .offer_valid   (offer_valid),
    .offer_source  (offer_source),
    .offer_epoch   (offer_epoch),
    .take          (offer_take),
    .wake          (ack_queue_wake)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic [NUM_PLANES-1:0][3:0]   vc0_credits;
  logic [NUM_PLANES-1:0][4:0]   vc0_reach;
  logic [NUM_PLANES-1:0]        store_slot_free;
  logic [NUM_PLANES-1:0]        marker_room;
  logic [NUM_PLANES-1:0]        store_send;
  logic [FLIT_BITS-1:0]         store_flit;
  logic                         store_pending;
  logic [NUM_PLANES-1:0]        ack_arriving;
  logic [NUM_PLANES-1:0]        marker_push;
  logic [7:0]                   marker_dest;
  logic [1:0]                   marker_epoch;
  logic                         tx_path_wake;

  tx_path #(
    .NUM_SLICES (NUM_SLICES)
  ) u_tx_path (
    .clk             (clk),
    .rst_n           (rst_n),
    .branch_clk      (tx_clk),
    .branch_enable   (tx_enable),
    .init_active     (init_active),
    .init_addr       (init_addr),
    .st_valid        (st_valid),
    .st_data         (st_data),
    .st_ecc          (st_ecc),
    .st_header       (st_header),
    .st_ready        (st_ready),
    .cfg_switch_en   (cfg_switch_en),
    .cfg_stop_id     (cfg_stop_id),
    .cfg_idle_gap    (cfg_idle_gap),
    .cfg_ready       (cfg_ready),
    .stamp           (stamp),
    .vc0_credits     (vc0_credits),
    .vc0_reach       (vc0_reach),
    .store_slot_free (store_slot_free),
    .marker_room     (marker_room),
    .store_send      (store_send),
    .store_flit      (store_flit),
    .store_pending   (store_pending),
    .marker_push     (marker_push),
    .marker_dest     (marker_dest),
    .marker_epoch    (marker_epoch),
    .ack_arriving    (ack_arriving),
    .ack_valid       (ack_valid),
    .ack_source      (ack_source),
    .ack_error       (ack_error),
    .switch_pulse    (switch_pulse),
    .ack_error_count (ack_error_count),
    .wake            (tx_path_wake)
  );

  assign tx_wake = tx_path_wake | ack_queue_wake;

  // Acknowledgements seen one cycle before the links report them
  assign ack_arriving = rx_valid & rx_vc;

  // ==========================================================================
  // Transmit links
  // ==========================================================================

  logic [NUM_PLANES-1:0]  tx_link_wake;

  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_tx_link
    tx_link u_tx_link (
      .clk             (clk),
      .rst_n           (rst_n),
      .branch_clk      (plane_clk[p]),
      .branch_enable   (plane_enable[p]),
      .tx_valid        (tx_valid[p]),
      .tx_vc           (tx_vc[p]),
      .tx_flit         (tx_flit[p]),
      .tx_credit       (tx_credit[p]),
      .store_send      (store_send[p]),
      .store_flit      (store_flit),
      .store_pending   (store_pending),
      .vc0_credits     (vc0_credits[p]),
      .vc0_reach       (vc0_reach[p]),
      .store_slot_free (store_slot_free[p]),
      .marker_room     (marker_room[p]),
      .marker_push     (marker_push[p]),
      .marker_dest     (marker_dest),
      .marker_epoch    (marker_epoch),
      .cfg_stop_id     (cfg_stop_id),
      .cfg_margin      (cfg_margin),
      .offer_valid     (offer_valid[p]),
      .offer_source    (offer_source[p]),
      .offer_epoch     (offer_epoch[p]),
      .offer_wake      (ack_queue_wake),
      .take            (offer_take[p]),
      .wake            (tx_link_wake[p])
    );

    assign plane_wake[p] = tx_link_wake[p] | rx_link_wake[p];
  end

endmodule
