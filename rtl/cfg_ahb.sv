// ============================================================================
// cfg_ahb.sv
// AHB-Lite configuration slave and clock-domain crossing
// ============================================================================

module cfg_ahb (
  // Configuration fabric
  input  logic          hclk,
  input  logic          hresetn,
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

  // Mesh domain
  input  logic          clk,
  input  logic          rst_n,
  input  logic          init_active,
  output logic          cfg_switch_en,
  output logic [7:0]    cfg_stop_id,
  output logic [15:0]   cfg_idle_gap,
  output logic [3:0]    cfg_margin,
  output logic          cfg_ready,

  // Status events
  input  logic [2:0]    rx_error_count,
  input  logic [2:0]    ack_error_count,
  input  logic          switch_pulse
);

  // Register word index, address bits 4:2
  localparam logic [2:0] REG_CTRL       = 3'd0;
  localparam logic [2:0] REG_STOP_ID    = 3'd1;
  localparam logic [2:0] REG_IDLE_GAP   = 3'd2;
  localparam logic [2:0] REG_MARGIN     = 3'd3;
  localparam logic [2:0] REG_RX_ERRORS  = 3'd4;
  localparam logic [2:0] REG_ACK_ERRORS = 3'd5;
  localparam logic [2:0] REG_SWITCHES   = 3'd6;
  localparam logic [2:0] REG_STATUS     = 3'd7;

  // Reset values
  localparam logic        RESET_SWITCH_EN = 1'b1;
  localparam logic [7:0]  RESET_STOP_ID   = 8'h00;
  localparam logic [15:0] RESET_IDLE_GAP  = 16'h0100;
  localparam logic [3:0]  RESET_MARGIN    = 4'h4;

  localparam int CONFIG_BITS = 1 + 8 + 16 + 4;
  localparam int STATUS_BITS = 1 + 3 * 16;

  // hclk domain
  logic                    phase_valid;
  logic                    phase_write;
  logic [2:0]              phase_index;
  logic                    config_write;
  logic                    reg_switch_en;
  logic [7:0]              reg_stop_id;
  logic [15:0]             reg_idle_gap;
  logic [3:0]              reg_margin;
  logic [15:0]             reg_rx_errors;
  logic [15:0]             reg_ack_errors;
  logic [15:0]             reg_switches;
  logic                    reg_mesh_ready;
  logic                    config_request;
  logic                    config_dirty;
  logic                    config_copy;
  logic                    config_busy;
  logic [CONFIG_BITS-1:0]  config_hold;
  logic                    config_ack_sync;
  logic                    snapshot_wanted_sync;
  logic                    status_request_sync;
  logic                    status_request_delay1;
  logic                    status_request_delay2;
  logic                    status_ack;
  logic                    status_capture;
  logic                    mesh_domain_up;

  // clk domain
  logic                    config_request_sync;
  logic                    config_request_delay1;
  logic                    config_request_delay2;
  logic                    config_ack;
  logic                    config_capture;
  logic                    config_domain_up;
  logic                    snapshot_wanted;
  logic [15:0]             rx_errors;
  logic [15:0]             ack_errors;
  logic [15:0]             switches;
  logic                    status_request;
  logic                    status_ack_sync;
  logic                    status_copy;
  logic [STATUS_BITS-1:0]  status_hold;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ==========================================================================
  // AHB-Lite slave, hclk
  // ==========================================================================

  // No wait states and no error response
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // Address phase, word index only
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_index <= 3'd0;
    end
    else begin
      phase_valid <= ahb_hsel && ahb_hready && ahb_htrans[1] && (ahb_haddr[11:5] == 7'd0);
      phase_write <= ahb_hwrite;
      phase_index <= ahb_haddr[4:2];
    end
  end

  // Data phase writes
  assign config_write = phase_valid && phase_write && !phase_index[2];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reg_switch_en <= RESET_SWITCH_EN;
      reg_stop_id   <= RESET_STOP_ID;
      reg_idle_gap  <= RESET_IDLE_GAP;
      reg_margin    <= RESET_MARGIN;
    end
    else if (config_write) begin
      case (phase_index)
        REG_CTRL     : reg_switch_en <= ahb_hwdata[0];
        REG_STOP_ID  : reg_stop_id   <= ahb_hwdata[7:0];
        REG_IDLE_GAP : reg_idle_gap  <= ahb_hwdata[15:0];
        default      : reg_margin    <= ahb_hwdata[3:0];
      endcase
    end
  end

  // Data phase reads
  always_comb begin
    ahb_hrdata = '0;
    if (phase_valid && !phase_write) begin
      case (phase_index)
        REG_CTRL       : ahb_hrdata[0]    = reg_switch_en;
        REG_STOP_ID    : ahb_hrdata[7:0]  = reg_stop_id;
        REG_IDLE_GAP   : ahb_hrdata[15:0] = reg_idle_gap;
        REG_MARGIN     : ahb_hrdata[3:0]  = reg_margin;
        REG_RX_ERRORS  : ahb_hrdata[15:0] = reg_rx_errors;
        REG_ACK_ERRORS : ahb_hrdata[15:0] = reg_ack_errors;
        REG_SWITCHES   : ahb_hrdata[15:0] = reg_switches;
        REG_STATUS     : ahb_hrdata[0]    = reg_mesh_ready;
        default        : ahb_hrdata       = '0;
      endcase
    end
  end

  // ==========================================================================
  // Configuration snapshot, hclk side
  // ==========================================================================

  // The holding register changes only after the mesh side has returned the
  // toggle. It has no reset, so a configuration reset alone never alters a
  // snapshot that may be on its way.
  mni_sync u_config_ack_sync (
    .clk      (hclk),
    .async_in (config_ack),
    .sync_out (config_ack_sync)
  );

  mni_sync u_snapshot_wanted_sync (
    .clk      (hclk),
    .async_in (snapshot_wanted),
    .sync_out (snapshot_wanted_sync)
  );

  assign config_busy = (config_request != config_ack_sync);
  assign config_copy = !config_busy && (config_dirty || snapshot_wanted_sync);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_request <= 1'b0;
      config_dirty   <= 1'b0;
    end
    else begin
      if (config_copy) begin
        config_request <= !config_request;
      end
      config_dirty <= (config_dirty && !config_copy) || config_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (config_copy) begin
      config_hold <= {reg_switch_en, reg_stop_id, reg_idle_gap, reg_margin};
    end
  end

  // ==========================================================================
  // Configuration snapshot, clk side
  // ==========================================================================

  mni_sync u_config_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  mni_sync u_config_reset_sync (
    .clk      (clk),
    .async_in (hresetn),
    .sync_out (config_domain_up)
  );

  // The toggle takes two stages more than the reset level, so a toggle flipped
  // by a configuration reset always finds capture blocked. While the level is
  // low the stages are cleared like the request itself, so they are aligned
  // with it when the level rises.
  always_ff @(posedge clk) begin
    if (!config_domain_up) begin
      config_request_delay1 <= 1'b0;
      config_request_delay2 <= 1'b0;
      config_ack            <= 1'b0;
    end
    else begin
      config_request_delay1 <= config_request_sync;
      config_request_delay2 <= config_request_delay1;
      config_ack            <= config_request_delay2;
    end
  end

  assign config_capture = (config_request_delay2 != config_ack) && config_domain_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_switch_en <= RESET_SWITCH_EN;
      cfg_stop_id   <= RESET_STOP_ID;
      cfg_idle_gap  <= RESET_IDLE_GAP;
      cfg_margin    <= RESET_MARGIN;
      cfg_ready     <= 1'b0;
    end
    else if (config_capture) begin
      {cfg_switch_en, cfg_stop_id, cfg_idle_gap, cfg_margin} <= config_hold;
      cfg_ready <= 1'b1;
    end
  end

  // Every mesh reset asks for a fresh snapshot until one arrives
  assign snapshot_wanted = !cfg_ready;

  // ==========================================================================
  // Status counters, clk
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_errors  <= '0;
      ack_errors <= '0;
      switches   <= '0;
    end
    else begin
      rx_errors  <= saturating_add(rx_errors, rx_error_count);
      ack_errors <= saturating_add(ack_errors, ack_error_count);
      switches   <= saturating_add(switches, {2'b00, switch_pulse});
    end
  end

  // ==========================================================================
  // Status return, clk side
  // ==========================================================================

  // A new copy goes out as soon as the last one has been returned
  mni_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  assign status_copy = rst_n && (status_request == status_ack_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end
    else if (status_copy) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge clk) begin
    if (status_copy) begin
      status_hold <= {cfg_ready && !init_active, switches, ack_errors, rx_errors};
    end
  end

  // ==========================================================================
  // Status return, hclk side
  // ==========================================================================

  mni_sync u_status_request_sync (
    .clk      (hclk),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  mni_sync u_mesh_reset_sync (
    .clk      (hclk),
    .async_in (rst_n),
    .sync_out (mesh_domain_up)
  );

  // Same rule as the snapshot, with the mesh reset level
  always_ff @(posedge hclk) begin
    if (!mesh_domain_up) begin
      status_request_delay1 <= 1'b0;
      status_request_delay2 <= 1'b0;
      status_ack            <= 1'b0;
    end
    else begin
      status_request_delay1 <= status_request_sync;
      status_request_delay2 <= status_request_delay1;
      status_ack            <= status_request_delay2;
    end
  end

  assign status_capture = (status_request_delay2 != status_ack) && mesh_domain_up;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reg_rx_errors  <= '0;
      reg_ack_errors <= '0;
      reg_switches   <= '0;
      reg_mesh_ready <= 1'b0;
    end
    else if (status_capture) begin
      {reg_mesh_ready, reg_switches, reg_ack_errors, reg_rx_errors} <= status_hold;
    end
  end

endmodule
