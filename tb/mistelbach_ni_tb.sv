// ============================================================================
// mistelbach_ni_tb.sv
// Self-checking testbench of the Mistelbach-NI block
// ============================================================================

`define MNI_WAIT(condition, limit, what)                                        \
  begin                                                                        \
    longint until_cycle;                                                       \
    until_cycle = cycle + (limit);                                             \
    while (!(condition)) begin                                                 \
      if (cycle > until_cycle) begin                                           \
        fail($sformatf("cycle %0d: timed out waiting for %s", cycle, what));   \
        break;                                                                 \
      end                                                                      \
      @(negedge clk);                                                          \
    end                                                                        \
  end

module mistelbach_ni_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mni_pkg::*;
  import mni_reference_model::*;
  import mni_tb_agents::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int STOP            = 45;
  localparam int READY_LIMIT     = 400;
  localparam int SNAPSHOT_WAIT   = 17;
  localparam int STATUS_WAIT     = 33;
  localparam int RESET_CYCLES    = 6;
  localparam int WORK_FLITS      = 1500;
  localparam int WORK_STORES     = 1500;
  localparam int MARKER_ROUNDS   = 3;
  localparam int SWITCH_GAP      = 24;
  localparam int SWITCH_COUNT    = 8;
  localparam int SWITCH_BURST    = 12;
  localparam int IDLE_CYCLES     = 3000;
  localparam int RANDOM_CYCLES   = 5000;
  localparam int RX_BACKLOG      = 6;
  localparam int QUIET_LIMIT     = 4000;

  // One hop: link, receive, drain and the acknowledgement's way back
  localparam int PEER_TURNAROUND = 14;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    clk_period  = 0.6667;
  real    hclk_period = 2.5;
  logic   clk         = 0;
  logic   hclk        = 0;
  logic   rst_n       = 0;
  logic   hresetn     = 0;
  longint cycle       = 0;
  string  test_name   = "workload";
  int     seed        = 1;

  initial begin
    real high;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    #(clk_period);
    forever begin
      clk = 1;
      #(high);
      clk = 0;
      #(clk_period - high);
    end
  end

  initial begin
    #(hclk_period * 0.37);
    forever begin
      hclk = 1;
      #(hclk_period / 2);
      hclk = 0;
      #(hclk_period / 2);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic                    rx_valid  [NUM_PLANES];
  logic                    rx_vc     [NUM_PLANES];
  flit_t                   rx_flit   [NUM_PLANES];
  logic [1:0]              rx_credit [NUM_PLANES];
  logic                    tx_valid  [NUM_PLANES];
  logic                    tx_vc     [NUM_PLANES];
  flit_t                   tx_flit   [NUM_PLANES];
  logic [1:0]              tx_credit [NUM_PLANES];

  logic                    st_valid;
  logic [511:0]            st_data;
  logic [63:0]             st_ecc;
  logic [63:0]             st_header;
  logic                    st_ready;

  logic                    sp_valid  [SLICES];
  logic [23:0]             sp_addr   [SLICES];
  logic [19:0]             sp_tag    [SLICES];
  logic [511:0]            sp_data   [SLICES];
  logic [63:0]             sp_ecc    [SLICES];
  logic                    sp_error  [SLICES];
  logic                    sp_ready  [SLICES];

  logic                    ahb_hsel;
  logic [11:0]             ahb_haddr;
  logic [1:0]              ahb_htrans;
  logic                    ahb_hwrite;
  logic [2:0]              ahb_hsize;
  logic [31:0]             ahb_hwdata;
  logic                    ahb_hready;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;

  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;

  mistelbach_ni dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),

    .pl0_rx_valid   (rx_valid[0]),
    .pl0_rx_vc      (rx_vc[0]),
    .pl0_rx_flit    (rx_flit[0]),
    .pl0_rx_credit  (rx_credit[0]),
    .pl0_tx_valid   (tx_valid[0]),
    .pl0_tx_vc      (tx_vc[0]),
    .pl0_tx_flit    (tx_flit[0]),
    .pl0_tx_credit  (tx_credit[0]),

    .pl1_rx_valid   (rx_valid[1]),
    .pl1_rx_vc      (rx_vc[1]),
    .pl1_rx_flit    (rx_flit[1]),
    .pl1_rx_credit  (rx_credit[1]),
    .pl1_tx_valid   (tx_valid[1]),
    .pl1_tx_vc      (tx_vc[1]),
    .pl1_tx_flit    (tx_flit[1]),
    .pl1_tx_credit  (tx_credit[1]),

    .pl2_rx_valid   (rx_valid[2]),
    .pl2_rx_vc      (rx_vc[2]),
    .pl2_rx_flit    (rx_flit[2]),
    .pl2_rx_credit  (rx_credit[2]),
    .pl2_tx_valid   (tx_valid[2]),
    .pl2_tx_vc      (tx_vc[2]),
    .pl2_tx_flit    (tx_flit[2]),
    .pl2_tx_credit  (tx_credit[2]),

    .pl3_rx_valid   (rx_valid[3]),
    .pl3_rx_vc      (rx_vc[3]),
    .pl3_rx_flit    (rx_flit[3]),
    .pl3_rx_credit  (rx_credit[3]),
    .pl3_tx_valid   (tx_valid[3]),
    .pl3_tx_vc      (tx_vc[3]),
    .pl3_tx_flit    (tx_flit[3]),
    .pl3_tx_credit  (tx_credit[3]),

    .st_valid       (st_valid),
    .st_data        (st_data),
    .st_ecc         (st_ecc),
    .st_header      (st_header),
    .st_ready       (st_ready),

    .sp0_valid      (sp_valid[0]),
    .sp0_addr       (sp_addr[0]),
    .sp0_tag        (sp_tag[0]),
    .sp0_data       (sp_data[0]),
    .sp0_ecc        (sp_ecc[0]),
    .sp0_error      (sp_error[0]),
    .sp0_ready      (sp_ready[0]),

    .sp1_valid      (sp_valid[1]),
    .sp1_addr       (sp_addr[1]),
    .sp1_tag        (sp_tag[1]),
    .sp1_data       (sp_data[1]),
    .sp1_ecc        (sp_ecc[1]),
    .sp1_error      (sp_error[1]),
    .sp1_ready      (sp_ready[1]),

    .sp2_valid      (sp_valid[2]),
    .sp2_addr       (sp_addr[2]),
    .sp2_tag        (sp_tag[2]),
    .sp2_data       (sp_data[2]),
    .sp2_ecc        (sp_ecc[2]),
    .sp2_error      (sp_error[2]),
    .sp2_ready      (sp_ready[2]),

    .sp3_valid      (sp_valid[3]),
    .sp3_addr       (sp_addr[3]),
    .sp3_tag        (sp_tag[3]),
    .sp3_data       (sp_data[3]),
    .sp3_ecc        (sp_ecc[3]),
    .sp3_error      (sp_error[3]),
    .sp3_ready      (sp_ready[3]),

    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),

    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  mni_tb_ahb_master u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [63:0]   header;
    logic [511:0]  line;
    logic [63:0]   ecc;
    longint        not_before;
  } store_t;

  reference_model  model;
  plane_router     routers [NUM_PLANES];
  source_peers     sources;

  int              errors          = 0;
  longint          watchdog        = 400000;

  // Mesh reset
  bit              rst_n_last      = 1;
  bit              mesh_up         = 0;
  longint          release_cycle   = 0;
  longint          ready_cycle     = 0;

  // Store port
  store_t          store_queue [$];
  bit              store_taken     = 0;
  int              store_sequence  = 0;
  longint          taken_cycle     = 0;
  bit              count_lost      = 0;
  int              lost_cycles     = 0;

  // Scratchpad grants: 0 high, 1 toggling, 2 random, 3 low, 4 low from
  // sp_low_from to sp_low_to
  int              sp_mode [SLICES];
  int              sp_percent      = 50;
  longint          sp_low_from [SLICES];
  longint          sp_low_to   [SLICES];
  bit              grant_1 [SLICES];
  bit              grant_2 [SLICES];

  // Flits and credits presented while the mesh is in reset, none of which
  // may be taken: 0 channel 0 only, 1 channel 1 only, 2 both by plane
  bit              reset_flits     = 0;
  int              reset_vc_mode   = 1;

  // Peer stops acknowledging this stop's markers
  bit              auto_ack        = 1;
  int              ack_delay_min   = PEER_TURNAROUND;
  int              ack_delay_max   = PEER_TURNAROUND;

  // Traffic generators
  bit              rx_traffic_on   = 0;
  int              rx_rate         = 50;
  int              rx_switch_percent = 0;
  int              rx_sources [$];
  bit              tx_traffic_on   = 0;
  int              tx_rate         = 50;
  int              tx_dests [$];

  // Idle check; quiet inputs hold still when not valid
  bit              quiet_inputs    = 0;
  bit              idle_check      = 0;
  flit_t           idle_tx_flit   [NUM_PLANES];
  logic [3:0]      idle_plane     [NUM_PLANES];
  logic [621:0]    idle_sp        [SLICES];
  logic            idle_st_ready;
  logic [31:0]     idle_hrdata;
  logic [SCAN_CHAINS-1:0] idle_scan_out;

  initial begin
    model   = new();
    sources = new();
    for (int p = 0; p < NUM_PLANES; p++) begin
      routers[p] = new(p);
    end
    for (int k = 0; k < SLICES; k++) begin
      sp_mode[k]     = 0;
      sp_low_from[k] = 0;
      sp_low_to[k]   = -1;
      grant_1[k]     = 0;
      grant_2[k]     = 0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // ==========================================================================
  // Drivers, at the falling edge
  // ==========================================================================

  initial begin
    st_valid  = 0;
    st_data   = '0;
    st_ecc    = '0;
    st_header = '0;
    scan_en   = 0;
    scan_in   = '0;
    for (int p = 0; p < NUM_PLANES; p++) begin
      rx_valid[p]  = 0;
      rx_vc[p]     = 0;
      rx_flit[p]   = '0;
      tx_credit[p] = '0;
    end
    for (int k = 0; k < SLICES; k++) begin
      sp_ready[k] = 0;
    end
  end

  always @(negedge clk) begin
    // Routers
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (rst_n) begin
        routers[p].drive(cycle, mesh_up);
      end else begin
        routers[p].out_valid  = 0;
        routers[p].out_credit = '0;
      end
      rx_valid[p]  = routers[p].out_valid;
      rx_vc[p]     = routers[p].out_vc;
      rx_flit[p]   = routers[p].out_flit;
      tx_credit[p] = routers[p].out_credit;
      if (!rst_n && reset_flits) begin
        rx_valid[p]  = 1;
        rx_vc[p]     = (reset_vc_mode == 2) ? p[0] : reset_vc_mode[0];
        rx_flit[p]   = rx_vc[p] ? ack_flit($urandom_range(NUM_DESTS - 1), $urandom_range(3))
                                : sources.custom(SLICES * $urandom_range(8, 1) + p, TYPE_STORE, 0, model.stop_id);
        tx_credit[p] = 2'b11;
      end
    end

    // Scratchpad grants
    for (int k = 0; k < SLICES; k++) begin
      case (sp_mode[k])
        0:       sp_ready[k] = 1;
        1:       sp_ready[k] = cycle[0];
        2:       sp_ready[k] = $urandom_range(99) < sp_percent;
        4:       sp_ready[k] = cycle < sp_low_from[k] || cycle > sp_low_to[k];
        default: sp_ready[k] = 0;
      endcase
    end

    // Store port
    if (store_taken) begin
      void'(store_queue.pop_front());
      store_taken = 0;
    end
    if (store_queue.size() > 0 && store_queue[0].not_before <= cycle) begin
      st_valid  = 1;
      st_header = store_queue[0].header;
      st_data   = store_queue[0].line;
      st_ecc    = store_queue[0].ecc;
    end else if (quiet_inputs) begin
      st_valid  = 0;
      st_header = '0;
      st_data   = '0;
      st_ecc    = '0;
    end else begin
      st_valid  = 0;
      st_header = random_word();
      st_data   = random_line(0, 0);
      st_ecc    = random_word();
    end

    // Traffic
    if (rst_n && rx_traffic_on) rx_generate();
    if (rst_n && tx_traffic_on) tx_generate();
  end

  // ==========================================================================
  // Monitor, at the rising edge
  // ==========================================================================

  always @(posedge clk) begin
    monitor(cycle);
  end

  function automatic void monitor(longint c);
    logic known;

    // Outputs after a reset edge
    if (!rst_n_last) begin
      for (int p = 0; p < NUM_PLANES; p++) begin
        if (tx_valid[p] !== 1'b0 || rx_credit[p] !== 2'b00) begin
          fail($sformatf("cycle %0d: plane %0d is active during or right after mesh reset", c, p));
        end
      end
      for (int k = 0; k < SLICES; k++) begin
        if (sp_valid[k] !== 1'b0) begin
          fail($sformatf("cycle %0d: scratchpad port %0d is active during or right after mesh reset", c, k));
        end
      end
      if (st_ready !== 1'b0) begin
        fail($sformatf("cycle %0d: st_ready is high during or right after mesh reset", c));
      end
    end

    if (!rst_n) begin
      if (rst_n_last) begin
        model.reset_mesh();
        sources.reset();
        for (int p = 0; p < NUM_PLANES; p++) begin
          routers[p].reset();
        end
      end
      for (int k = 0; k < SLICES; k++) begin
        grant_1[k] = 0;
        grant_2[k] = 0;
      end
      rst_n_last = 0;
      mesh_up    = 0;
      return;
    end

    if (!rst_n_last) begin
      release_cycle      = c;
      model.mesh_release = c;
    end
    rst_n_last = 1;

    // Control outputs known
    known = 1;
    for (int p = 0; p < NUM_PLANES; p++) begin
      if ($isunknown(tx_valid[p]) || $isunknown(rx_credit[p])) known = 0;
      if (tx_valid[p] === 1'b1 && $isunknown(tx_vc[p])) known = 0;
    end
    for (int k = 0; k < SLICES; k++) begin
      if ($isunknown(sp_valid[k])) known = 0;
      if (sp_valid[k] === 1'b1 && $isunknown(sp_error[k])) known = 0;
    end
    if ($isunknown(st_ready)) known = 0;
    if (!known) begin
      fail($sformatf("cycle %0d: a control output is unknown", c));
    end

    // Transmit
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (tx_valid[p]) begin
        model.tx_sent(p, tx_vc[p], tx_flit[p], c);
        peer_reaction(p, c);
      end
    end
    for (int p = 0; p < NUM_PLANES; p++) begin
      model.tx_cycle_end(p, tx_valid[p] && !tx_vc[p], tx_credit[p][0]);
      routers[p].sample(c, rx_credit[p], tx_valid[p], tx_vc[p], mesh_up);
    end

    // Receive
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (rx_valid[p]) model.rx_present(p, rx_vc[p], rx_flit[p], c);
    end

    // Scratchpad, granted two cycles ahead
    for (int k = 0; k < SLICES; k++) begin
      if (sp_valid[k] && !grant_2[k]) begin
        fail($sformatf("cycle %0d: scratchpad port %0d wrote without a grant", c, k));
      end
      if (sp_valid[k]) begin
        model.sp_write(k, sp_addr[k], sp_tag[k], sp_data[k], sp_ecc[k], sp_error[k], c);
      end
      grant_2[k] = grant_1[k];
      grant_1[k] = sp_ready[k];
    end

    // Store port
    if (st_valid && st_ready) begin
      model.st_taken(st_header, st_data, st_ecc, c);
      store_taken = 1;
      taken_cycle = c;
    end
    if (count_lost && st_valid && !st_ready) lost_cycles++;
    if (st_ready && !mesh_up) begin
      if (c < release_cycle + INIT_CYCLES) begin
        fail($sformatf("cycle %0d: st_ready rose %0d cycles after mesh reset, before table initialization",
                       c, c - release_cycle));
      end
      mesh_up     = 1;
      ready_cycle = c;
    end
    if (!mesh_up && c == release_cycle + READY_LIMIT) begin
      fail($sformatf("cycle %0d: st_ready has not risen %0d cycles after mesh reset", c, READY_LIMIT));
    end

    if (idle_check) check_idle(c);
  endfunction

  // Peer stops: this stop's acknowledgements release their sources, and its
  // markers are acknowledged after the one-hop turnaround.
  function automatic void peer_reaction(int plane, longint c);
    flit_t flit;
    int    dest;
    int    delay;

    flit = tx_flit[plane];
    dest = flit_dest(flit);
    if (tx_vc[plane] && flit_type(flit) == TYPE_ACK && dest < NUM_STOPS) begin
      sources.ack_seen(dest, flit_epoch(flit));
    end
    if (!tx_vc[plane] && flit_type(flit) == TYPE_MARKER && auto_ack) begin
      delay = $urandom_range(ack_delay_max, ack_delay_min);
      routers[$urandom_range(NUM_PLANES - 1)].push(1, ack_flit(dest, flit_epoch(flit)), c + delay);
    end
  endfunction

  function automatic flit_t ack_flit(int dest, int epoch);
    return make_flit(model.stop_id, dest, TYPE_ACK, epoch, '0, '0, '0, '0);
  endfunction

  // ==========================================================================
  // Idle check
  // ==========================================================================

  function automatic void capture_outputs();
    for (int p = 0; p < NUM_PLANES; p++) begin
      idle_tx_flit[p] = tx_flit[p];
      idle_plane[p]   = {tx_valid[p], tx_vc[p], rx_credit[p]};
    end
    for (int k = 0; k < SLICES; k++) begin
      idle_sp[k] = {sp_valid[k], sp_addr[k], sp_tag[k], sp_data[k], sp_ecc[k], sp_error[k]};
    end
    idle_st_ready = st_ready;
    idle_hrdata   = ahb_hrdata;
    idle_scan_out = scan_out;
  endfunction

  function automatic void check_idle(longint c);
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (tx_flit[p] !== idle_tx_flit[p] || {tx_valid[p], tx_vc[p], rx_credit[p]} !== idle_plane[p]) begin
        fail($sformatf("cycle %0d: plane %0d outputs moved while idle", c, p));
        idle_check = 0;
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if ({sp_valid[k], sp_addr[k], sp_tag[k], sp_data[k], sp_ecc[k], sp_error[k]} !== idle_sp[k]) begin
        fail($sformatf("cycle %0d: scratchpad port %0d moved while idle", c, k));
        idle_check = 0;
      end
    end
    if (st_ready !== idle_st_ready || ahb_hrdata !== idle_hrdata || scan_out !== idle_scan_out) begin
      fail($sformatf("cycle %0d: st_ready, ahb_hrdata or scan_out moved while idle", c));
      idle_check = 0;
    end
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      $error("watchdog: %s did not finish in %0d cycles", test_name, watchdog);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic void present(int plane, bit vc, flit_t flit, longint when);
    routers[plane].push(vc, flit, when);
  endfunction

  function automatic void store_push(int dest, longint not_before);
    store_t      store;
    logic [63:0] fields;

    store_sequence++;
    fields           = random_word();
    store.header     = {fields[63:20], 12'($urandom()), 8'(dest)};
    store.line       = random_line(dest, store_sequence);
    store.ecc        = random_word();
    store.not_before = not_before;
    store_queue.push_back(store);
  endfunction

  // Stores and markers of the active sources on their planes, with switches
  // at the given rate
  function automatic void rx_generate();
    int source;
    int fresh;
    int old_plane;
    int held;

    for (int n = 0; n < NUM_PLANES; n++) begin
      if ($urandom_range(99) >= rx_rate || rx_sources.size() == 0) continue;
      source = rx_sources[$urandom_range(rx_sources.size() - 1)];
      if (routers[sources.plane[source]].queue[0].size() >= RX_BACKLOG) continue;

      if (!sources.pending[source] && $urandom_range(99) < rx_switch_percent) begin
        fresh     = (sources.plane[source] + 1 + $urandom_range(2)) % NUM_PLANES;
        old_plane = sources.begin_switch(source, fresh);
        held      = $urandom_range(QUOTA_LINES);
        for (int h = 0; h < held; h++) begin
          present(fresh, 0, sources.store(source), cycle + 1);
        end
        present(old_plane, 0, sources.marker(source, sources.epoch[source]),
                cycle + 1 + $urandom_range(6));
      end else if (sources.can_send(source)) begin
        present(sources.plane[source], 0, sources.store(source), cycle + 1);
      end
    end
  endfunction

  function automatic void tx_generate();
    if (store_queue.size() < 3 && tx_dests.size() > 0 && $urandom_range(99) < tx_rate) begin
      store_push(tx_dests[$urandom_range(tx_dests.size() - 1)], 0);
    end
  endfunction

  // Sources 1 to 3 are kept out of generated traffic for injected errors
  function automatic void all_sources();
    rx_sources.delete();
    for (int s = 4; s < NUM_STOPS; s++) begin
      if (s != model.stop_id) rx_sources.push_back(s);
    end
  endfunction

  function automatic void some_dests(int count);
    int dest;

    tx_dests.delete();
    while (tx_dests.size() < count) begin
      dest = $urandom_range(NUM_STOPS - 1);
      if (dest != model.stop_id) tx_dests.push_back(dest);
    end
  endfunction

  // A source of the slice with no switch under way
  function automatic int pick_source(int slice, int avoid [$]);
    int start;
    int source;
    bit used;

    start = $urandom_range(NUM_STOPS - 1);
    for (int i = 0; i < NUM_STOPS; i++) begin
      source = (start + i) % NUM_STOPS;
      if (source % SLICES != slice || source == model.stop_id || sources.pending[source]) continue;
      if (model.held_lines(source) != 0 || model.ack_due(source)) continue;
      used = 0;
      foreach (avoid[j]) begin
        if (avoid[j] == source) used = 1;
      end
      if (!used) return source;
    end
    fail($sformatf("no free source in slice %0d", slice));
    return (slice + SLICES) % NUM_STOPS;
  endfunction

  function automatic void set_sp_mode(int mode);
    for (int k = 0; k < SLICES; k++) begin
      sp_mode[k] = mode;
    end
  endfunction

  function automatic bit credits_home();
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (routers[p].outstanding[0] != 0 || routers[p].outstanding[1] != 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit quiet();
    if (store_queue.size() != 0) return 0;
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (routers[p].queued() != 0 || routers[p].owed[0] != 0 || routers[p].owed[1] != 0) return 0;
    end
    return model.rx_quiet() && model.tx_quiet();
  endfunction

  task automatic tick(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet();
    `MNI_WAIT(quiet(), QUIET_LIMIT, "all traffic to arrive")
  endtask

  task automatic traffic_off();
    rx_traffic_on = 0;
    tx_traffic_on = 0;
    wait_quiet();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Resets change a little after an edge, never at one: the simulators
  // differ in whether a process woken by an edge is seen by that edge.
  task automatic start_up();
    rst_n   = 0;
    hresetn = 0;
    repeat (RESET_CYCLES) @(posedge hclk);
    config_reset_release();
    repeat (RESET_CYCLES) @(posedge clk);
    mesh_reset_release();
    `MNI_WAIT(mesh_up, READY_LIMIT + 10, "st_ready after reset")
  endtask

  // Asserted between edges; returns in the last cycle of reset
  task automatic mesh_reset_assert();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 0;
    tick(RESET_CYCLES);
  endtask

  // Released early in the next cycle
  task automatic mesh_reset_release();
    @(posedge clk);
    #(clk_period * 0.1);
    rst_n = 1;
  endtask

  task automatic config_reset_assert();
    @(posedge hclk);
    #(hclk_period * 0.6);
    hresetn = 0;
    model.reset_registers();
    repeat (RESET_CYCLES) @(posedge hclk);
  endtask

  task automatic config_reset_release();
    @(posedge hclk);
    #(hclk_period * 0.1);
    hresetn = 1;
  endtask

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  int writes = 0;

  task automatic cfg_write(logic [11:0] addr, logic [31:0] data);
    u_ahb.write(addr, data);
    model.register_write(addr, data);
    writes++;
  endtask

  task automatic cfg_check(logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] want;

    u_ahb.read(addr, data);
    want = model.register_read(addr, mesh_up);
    if (data !== want) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, want));
    end
  endtask

  // Writes the four registers, spaced so that each takes its own snapshot
  task automatic configure(int stop, bit switch_en, int gap, int margin);
    cfg_write(REG_STOP_ID, stop);
    u_ahb.idle(SNAPSHOT_WAIT);
    cfg_write(REG_CTRL, switch_en);
    u_ahb.idle(SNAPSHOT_WAIT);
    cfg_write(REG_IDLE_GAP, gap);
    u_ahb.idle(SNAPSHOT_WAIT);
    cfg_write(REG_MARGIN, margin);
    u_ahb.idle(SNAPSHOT_WAIT);
    take_snapshot();
  endtask

  function automatic void take_snapshot();
    model.snapshot();
    sources.stop_id = model.stop_id;
  endfunction

  // Error counters once they have returned, named after the case just run
  task automatic check_counters(string what);
    logic [31:0] rx_count;
    logic [31:0] ack_count;

    u_ahb.idle(STATUS_WAIT);
    model.apply_acks(cycle);
    u_ahb.read(REG_RX_ERRORS, rx_count);
    u_ahb.read(REG_ACK_ERRORS, ack_count);
    if (rx_count !== model.saturate(model.rx_errors) || ack_count !== model.saturate(model.ack_errors)) begin
      fail($sformatf("after %s: RX_ERRORS %0d ACK_ERRORS %0d, expected %0d and %0d",
                     what, rx_count, ack_count, model.rx_errors, model.ack_errors));
    end
  endtask

  task automatic check_registers();
    u_ahb.idle(STATUS_WAIT);
    model.apply_acks(cycle);
    for (int i = 0; i < 8; i++) begin
      cfg_check(12'(4 * i));
    end
  endtask

  // ==========================================================================
  // End of a run
  // ==========================================================================

  task automatic finish_test();
    int total;

    wait_quiet();
    tick(8);
    check_registers();
    model.final_check();

    $display("FIGURE cycles %0d", cycle);
    total = errors + model.errors + u_ahb.errors;
    for (int p = 0; p < NUM_PLANES; p++) begin
      total += routers[p].errors;
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Four planes at full rate, the k-th flit of plane p for slice (p + k) mod 4,
  // so that every cycle brings one store for each slice
  function automatic void rx_rotating(int per_plane);
    int slice;
    int source;

    for (int i = 0; i < per_plane; i++) begin
      for (int p = 0; p < NUM_PLANES; p++) begin
        slice = (p + i) % SLICES;
        do begin
          source = slice + SLICES * p + 16 * $urandom_range(8);
        end while (source == model.stop_id || source >= NUM_STOPS);
        present(p, 0, sources.store(source), 0);
      end
    end
  endfunction

  // One source of every slice switches with two held lines, so that no
  // drain waits for another
  task automatic marker_round();
    int     chosen    [SLICES];
    int     old_plane [SLICES];
    int     new_plane [SLICES];
    longint start;
    int     none [$];

    for (int k = 0; k < SLICES; k++) begin
      chosen[k]    = pick_source(k, none);
      new_plane[k] = (sources.plane[chosen[k]] + 1) % NUM_PLANES;
      old_plane[k] = sources.begin_switch(chosen[k], new_plane[k]);
    end
    start = cycle + 2;
    for (int k = 0; k < SLICES; k++) begin
      present(new_plane[k], 0, sources.store(chosen[k]), start);
      present(new_plane[k], 0, sources.store(chosen[k]), start + 1);
    end
    for (int k = 0; k < SLICES; k++) begin
      present(old_plane[k], 0, sources.marker(chosen[k], sources.epoch[chosen[k]]), start + 8);
    end
    wait_quiet();
  endtask

  task automatic test_workload();
    int     dest;
    real    rx_gbps;
    real    tx_gbps;
    real    start_ns;
    longint start_cycle;
    longint full_first;
    longint full_last;

    start_up();
    configure(STOP, 0, RESET_IDLE_GAP, RESET_MARGIN);
    tick(4);

    // Sustained traffic, both directions (finding 4)
    start_ns    = $realtime;
    start_cycle = cycle;
    model.clear_figures();
    model.measure       = 1;
    model.latency_check = 1;
    lost_cycles         = 0;
    count_lost          = 1;
    rx_rotating(WORK_FLITS);
    for (int i = 0; i < WORK_STORES; i++) begin
      dest = (7 * i) % NUM_STOPS;
      if (dest == STOP) dest = (dest + 4) % NUM_STOPS;
      store_push(dest, 0);
    end
    wait_quiet();
    model.measure = 0;
    count_lost    = 0;
    if (lost_cycles != 0) begin
      fail($sformatf("store port refused a store in %0d cycles with switching disabled and credits returned",
                     lost_cycles));
    end

    rx_gbps = 96.0 * model.sp_count / (model.sp_last - model.sp_first + 1);
    tx_gbps = 96.0 * model.st_count / (model.st_last - model.st_first + 1);
    $display("FIGURE rx_gbps %0.2f", rx_gbps);
    $display("FIGURE tx_gbps %0.2f", tx_gbps);
    $display("FIGURE rx_latency_max %0d", model.pass_latency_max);

    // Power window, while both directions run at full rate
    full_first = model.sp_first > model.st_first ? model.sp_first : model.st_first;
    full_last  = model.sp_last < model.st_last ? model.sp_last : model.st_last;
    $display("FIGURE power_from_ns %0.3f", start_ns + (full_first - start_cycle) * clk_period);
    $display("FIGURE power_to_ns %0.3f", start_ns + (full_last - start_cycle) * clk_period);
    $display("workload: %0d stores written in cycles %0d to %0d, %0d taken in cycles %0d to %0d",
             model.sp_count, model.sp_first, model.sp_last,
             model.st_count, model.st_first, model.st_last);

    // Uncontended marker latency
    model.clear_figures();
    model.measure = 1;
    for (int r = 0; r < MARKER_ROUNDS; r++) begin
      marker_round();
    end
    model.measure       = 0;
    model.latency_check = 0;
    $display("FIGURE marker_latency_max %0d", model.marker_latency_max);
    finish_test();
  endtask

  // ==========================================================================
  // Run: switch
  // ==========================================================================

  // Holds the credits of the plane of `dest` while `count` stores go to it,
  // then lets `dest` go idle.
  task automatic unbalance(int dest, int count);
    int plane;
    int base;

    `MNI_WAIT(credits_home(), 400, "the credits to come home")
    plane = model.tx_plane[dest];
    routers[plane].hold[0] = 1;
    base = model.tx_count[dest];
    for (int i = 0; i < count; i++) begin
      store_push(dest, 0);
    end
    `MNI_WAIT(model.tx_count[dest] == base + count, 200, "stores before the switch")
    tick(model.idle_gap + 2);
  endtask

  // A destination on the plane, with no switch pending, not sent to for a
  // while and not in `avoid`
  function automatic int idle_dest(int plane, int avoid [$]);
    int start;
    int dest;
    bit used;

    start = $urandom_range(NUM_DESTS - 1);
    for (int i = 0; i < NUM_DESTS; i++) begin
      dest = (start + i) % NUM_DESTS;
      if (model.tx_plane[dest] != plane || model.tx_pending[dest]) continue;
      if (model.tx_last[dest] >= 0 && model.tx_last[dest] + model.idle_gap + 8 > cycle) continue;
      used = 0;
      foreach (avoid[j]) begin
        if (avoid[j] == dest) used = 1;
      end
      if (!used) return dest;
    end
    fail($sformatf("no idle destination on plane %0d", plane));
    return plane;
  endfunction

  // Leaves plane p with PEER_CREDITS_VC0 - kept[p] credits: the routers keep
  // back the credits of a burst to one destination of each plane. Planes
  // with fewer kept credits go first, so every burst starts on a plane with
  // the most credits and never switches.
  task automatic set_credits(int kept [NUM_PLANES], ref int ballast [$]);
    int order [$];
    int dest;

    `MNI_WAIT(credits_home(), 400, "the credits to come home")
    for (int p = 0; p < NUM_PLANES; p++) begin
      order.push_back(p);
    end
    order.sort() with (kept[item]);
    ballast.delete();
    foreach (order[i]) begin
      if (kept[order[i]] == 0) continue;
      dest = idle_dest(order[i], ballast);
      ballast.push_back(dest);
      routers[order[i]].keep[0] = kept[order[i]];
      for (int n = 0; n < kept[order[i]]; n++) begin
        store_push(dest, 0);
      end
    end
    `MNI_WAIT(store_queue.size() == 0 && model.tx_quiet(), 200, "the bursts that keep credits back")
    tick(6);
  endtask

  task automatic release_credits();
    for (int p = 0; p < NUM_PLANES; p++) begin
      routers[p].keep[0] = 0;
    end
  endtask

  // Plane with the most credits, ties to the current plane and then to the
  // lowest index
  function automatic int best_plane(int kept [NUM_PLANES], int current);
    int best;

    best = current;
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (kept[p] < kept[best]) best = p;
    end
    return best;
  endfunction

  // One store to an idle destination of `current` with the credits given
  task automatic credit_case(int current, int kept [NUM_PLANES]);
    int ballast [$];
    int dest;
    int best;
    int base;
    bit due;
    int switches_before;

    set_credits(kept, ballast);
    dest  = idle_dest(current, ballast);
    best  = best_plane(kept, current);
    due   = best != current && kept[current] - kept[best] >= model.margin;
    switches_before = model.switches;
    base  = model.tx_count[dest];
    store_push(dest, 0);
    `MNI_WAIT(model.tx_count[dest] == base + 1, 40, "the store of a credit case")
    if ((model.switches != switches_before) != due || model.tx_plane[dest] != (due ? best : current)) begin
      fail($sformatf("credits kept %0d %0d %0d %0d, margin %0d: store to %0d on plane %0d left on plane %0d, expected %0d",
                     kept[0], kept[1], kept[2], kept[3], model.margin, dest, current, model.tx_plane[dest],
                     due ? best : current));
    end
    release_credits();
    wait_quiet();
  endtask

  // Every plane as the current one and every other as the best, with
  // credit differences below, at and above the margin
  task automatic credit_matrix();
    int kept [NUM_PLANES];
    int switches_before;

    switches_before = model.switches;
    for (int current = 0; current < NUM_PLANES; current++) begin
      for (int best = 0; best < NUM_PLANES; best++) begin
        if (best == current) continue;
        for (int delta = -1; delta <= 1; delta++) begin
          kept[best]    = $urandom_range(7 - model.margin - 1, 0);
          kept[current] = kept[best] + model.margin + delta;
          for (int p = 0; p < NUM_PLANES; p++) begin
            if (p == current || p == best) continue;
            kept[p] = $urandom_range(7, kept[best] + (p < best ? 1 : 0));
          end
          credit_case(current, kept);
        end
      end
    end

    // Ties and random spreads
    for (int i = 0; i < 12; i++) begin
      for (int p = 0; p < NUM_PLANES; p++) begin
        kept[p] = (i < 6) ? 2 * $urandom_range(3) : $urandom_range(7);
      end
      credit_case(i % NUM_PLANES, kept);
    end
    $display("switch: %0d switches in 48 credit cases with margin %0d", model.switches - switches_before, model.margin);
  endtask

  // Two stores to one destination `spacing` cycles apart, for every idle gap
  // that the bypassed table updates decide. The routers return credits late,
  // so the first store leaves its plane a credit short at the second's
  // decision, which then must switch exactly when the spacing reaches the gap.
  task automatic idle_gap_sweep();
    int none [$];
    int dest;
    int plane;
    int base;
    int switches_before;
    bit due;

    cfg_write(REG_MARGIN, 1);
    for (int p = 0; p < NUM_PLANES; p++) begin
      routers[p].return_delay[0] = 9;
    end
    for (int gap = 0; gap <= 5; gap++) begin
      cfg_write(REG_IDLE_GAP, gap);
      u_ahb.idle(SNAPSHOT_WAIT);
      take_snapshot();
      for (int spacing = 1; spacing <= 6; spacing++) begin
        `MNI_WAIT(credits_home(), 400, "the credits to come home")
        plane = spacing % NUM_PLANES;
        dest  = idle_dest(plane, none);
        base  = model.tx_count[dest];
        switches_before = model.switches;
        store_push(dest, cycle + 1);
        store_push(dest, cycle + 1 + spacing);
        `MNI_WAIT(model.tx_count[dest] == base + 2, 60, "two stores spaced for the idle gap")
        due = spacing >= gap;
        if ((model.switches != switches_before) != due) begin
          fail($sformatf("idle gap %0d: stores %0d cycles apart made %0d switches, expected %0d",
                         gap, spacing, model.switches - switches_before, due));
        end
        wait_quiet();
      end
    end
    for (int p = 0; p < NUM_PLANES; p++) begin
      routers[p].return_delay[0] = 1;
    end
    cfg_write(REG_IDLE_GAP, SWITCH_GAP);
    cfg_write(REG_MARGIN, RESET_MARGIN);
    u_ahb.idle(SNAPSHOT_WAIT);
    take_snapshot();
  endtask

  task automatic test_switch();
    int  dest;
    int  plane;
    int  base;
    int  switches_before;
    real lost;

    start_up();
    configure(STOP, 1, SWITCH_GAP, RESET_MARGIN);

    // Switch cost (finding 3)
    dest        = 7;
    lost_cycles = 0;
    for (int i = 0; i < SWITCH_COUNT; i++) begin
      plane = model.tx_plane[dest];
      unbalance(dest, 5);
      switches_before = model.switches;
      base   = model.tx_count[dest];
      for (int j = 0; j < SWITCH_BURST; j++) begin
        store_push(dest, cycle + 1);
      end
      count_lost = 1;
      `MNI_WAIT(model.switches > switches_before, 100, "the switch of a burst")
      routers[plane].release_held(0, cycle + 1, 1);
      `MNI_WAIT(model.tx_count[dest] == base + SWITCH_BURST, 400, "the burst after a switch")
      count_lost = 0;
      if (model.switches != switches_before + 1) begin
        fail($sformatf("burst %0d made %0d switches, expected one", i, model.switches - switches_before));
      end
      wait_quiet();
    end
    lost = real'(lost_cycles) / SWITCH_COUNT;
    $display("FIGURE switch_lost_cycles %0.2f", lost);

    // Switch from a creditless plane (finding 3)
    plane = model.tx_plane[dest];
    unbalance(dest, PEER_CREDITS_VC0);
    switches_before = model.switches;
    base   = model.tx_count[dest];
    for (int j = 0; j < 6; j++) begin
      store_push(dest, cycle + 1);
    end
    `MNI_WAIT(model.switches > switches_before, 100, "a switch away from a plane with no credit")
    `MNI_WAIT(model.tx_count[dest] == base + QUOTA_LINES, 20, "the stores of the quota")
    tick(40);
    if (model.markers[plane].size() != 1 || model.tx_count[dest] != base + QUOTA_LINES) begin
      fail($sformatf("with no credit on plane %0d: %0d markers queued, %0d stores sent, expected 1 and %0d",
                     plane, model.markers[plane].size(), model.tx_count[dest] - base, QUOTA_LINES));
    end
    routers[plane].release_held(0, cycle + 1, 3);
    wait_quiet();

    // Plane choice and idle gap
    credit_matrix();
    cfg_write(REG_MARGIN, 1);
    u_ahb.idle(SNAPSHOT_WAIT);
    take_snapshot();
    credit_matrix();
    idle_gap_sweep();

    // Switches in both directions
    all_sources();
    some_dests(12);
    rx_rate           = 60;
    rx_switch_percent = 8;
    tx_rate           = 40;
    rx_traffic_on     = 1;
    tx_traffic_on     = 1;
    for (int round = 0; round < 15; round++) begin
      for (int p = 0; p < NUM_PLANES; p++) begin
        routers[p].return_delay[0] = $urandom_range(12, 1);
      end
      tick(100);
    end
    traffic_off();
    for (int p = 0; p < NUM_PLANES; p++) begin
      routers[p].return_delay[0] = 1;
    end
    $display("switch: %0d switches taken by this stop", model.switches);
    finish_test();
  endtask

  // ==========================================================================
  // Run: epoch_loop
  // ==========================================================================

  task automatic test_epoch_loop();
    int     source;
    int     other;
    int     old_plane;
    int     new_plane;
    int     other_old;
    int     other_new;
    longint start;
    longint marker_at;
    int     none [$];
    int     avoid [$];

    start_up();
    configure(STOP, 1, RESET_IDLE_GAP, RESET_MARGIN);
    model.drain_check = 1;

    // Store after its marker (finding 1)
    for (int k = 0; k < SLICES; k++) begin
      for (int offset = 0; offset <= 2; offset++) begin
        source    = pick_source(k, none);
        old_plane = sources.plane[source];
        new_plane = (old_plane + 1 + offset) % NUM_PLANES;
        void'(sources.begin_switch(source, new_plane));
        start = cycle + 2;
        present(old_plane, 0, sources.marker(source, sources.epoch[source]), start);
        present(new_plane, 0, sources.store(source), start + offset);
        wait_quiet();
      end
    end

    // Store meets last release (finding 1)
    for (int held = 1; held <= 2; held++) begin
      for (int offset = 0; offset <= 6; offset++) begin
        source    = pick_source(offset % SLICES, none);
        old_plane = sources.plane[source];
        new_plane = (old_plane + 2) % NUM_PLANES;
        void'(sources.begin_switch(source, new_plane));
        start = cycle + 2;
        for (int h = 0; h < held; h++) begin
          present(new_plane, 0, sources.store(source), start + h);
        end
        marker_at = start + held + 1;
        present(old_plane, 0, sources.marker(source, sources.epoch[source]), marker_at);
        present(new_plane, 0, sources.store(source), marker_at + offset);
        wait_quiet();
      end
    end

    // Hold during a release (finding 1)
    for (int offset = 0; offset <= 7; offset++) begin
      source    = pick_source(offset % SLICES, none);
      avoid     = '{source};
      other     = pick_source(offset % SLICES, avoid);
      old_plane = sources.plane[source];
      new_plane = (old_plane + 1) % NUM_PLANES;
      other_old = sources.plane[other];
      other_new = (other_old + 2) % NUM_PLANES;
      void'(sources.begin_switch(source, new_plane));
      void'(sources.begin_switch(other, other_new));
      start = cycle + 2;
      for (int h = 0; h < QUOTA_LINES; h++) begin
        present(new_plane, 0, sources.store(source), start + h);
      end
      marker_at = start + QUOTA_LINES + 1;
      present(old_plane, 0, sources.marker(source, sources.epoch[source]), marker_at);
      present(other_new, 0, sources.store(other), marker_at + offset);
      present(other_old, 0, sources.marker(other, sources.epoch[other]), marker_at + 24);
      wait_quiet();
    end

    finish_test();
  endtask

  // ==========================================================================
  // Run: drain_queue
  // ==========================================================================

  // A source of every index of each slice waits with its drain pending while
  // the engine takes a source of lower index. The two markers arrive a cycle
  // apart and the grant falls for one cycle near the second, so that both
  // are decided before the first drain takes its slot.
  task automatic pending_pairs();
    int     lower;
    int     upper;
    int     old_lower;
    int     old_upper;
    int     fresh;
    longint start;
    longint marker_at;

    for (int index = 1; index < sources_per_slice(SLICES); index++) begin
      for (int offset = 1; offset <= 3; offset++) begin
        start = cycle + 2;
        for (int k = 0; k < SLICES; k++) begin
          upper = k + SLICES * index;
          do begin
            lower = k + SLICES * $urandom_range(index - 1);
          end while (lower == model.stop_id && index > 1);
          if (upper >= NUM_STOPS || upper == model.stop_id || lower == model.stop_id) continue;

          // One held line each, on a plane that carries neither marker
          old_lower = sources.plane[lower];
          old_upper = sources.plane[upper];
          fresh     = 0;
          while (fresh == old_lower || fresh == old_upper) fresh++;
          void'(sources.begin_switch(lower, fresh));
          void'(sources.begin_switch(upper, fresh));
          marker_at = start + 8 * k + 5;
          present(fresh, 0, sources.store(lower), marker_at - 5);
          present(fresh, 0, sources.store(upper), marker_at - 4);
          present(old_lower, 0, sources.marker(lower, sources.epoch[lower]), marker_at);
          present(old_upper, 0, sources.marker(upper, sources.epoch[upper]), marker_at + 1);
          sp_mode[k]     = 4;
          sp_low_from[k] = marker_at + offset;
          sp_low_to[k]   = marker_at + offset;
        end
        wait_quiet();
      end
    end
    set_sp_mode(0);
  endtask

  task automatic test_drain_queue();
    int     chosen [4];
    int     old_plane [4];
    int     new_plane [4];
    int     avoid [$];
    int     slice;
    longint start;
    longint marker_at;

    start_up();
    configure(STOP, 1, RESET_IDLE_GAP, RESET_MARGIN);
    model.drain_check = 1;

    for (int round = 0; round < 8; round++) begin
      slice = round % SLICES;
      avoid.delete();
      for (int i = 0; i < 4; i++) begin
        chosen[i]    = pick_source(slice, avoid);
        avoid.push_back(chosen[i]);
        old_plane[i] = sources.plane[chosen[i]];
        new_plane[i] = (old_plane[i] + 1 + i % 3) % NUM_PLANES;
        void'(sources.begin_switch(chosen[i], new_plane[i]));
      end
      start     = cycle + 2;
      marker_at = start + 5;

      // Two queued drains
      for (int h = 0; h < QUOTA_LINES; h++) begin
        present(new_plane[0], 0, sources.store(chosen[0]), start + h);
      end
      for (int h = 0; h < 2; h++) begin
        present(new_plane[1], 0, sources.store(chosen[1]), start + h);
      end
      present(old_plane[0], 0, sources.marker(chosen[0], sources.epoch[chosen[0]]), marker_at);
      present(old_plane[1], 0, sources.marker(chosen[1], sources.epoch[chosen[1]]), marker_at + round % 3);

      // Hold during the first drain
      present(new_plane[2], 0, sources.store(chosen[2]), marker_at + 2 + round % 4);
      present(old_plane[2], 0, sources.marker(chosen[2], sources.epoch[chosen[2]]), marker_at + 30);

      // Empty drain alongside
      present(old_plane[3], 0, sources.marker(chosen[3], sources.epoch[chosen[3]]), marker_at + 1);
      present(new_plane[3], 0, sources.store(chosen[3]), marker_at + 8);

      wait_quiet();
    end

    // Drains pending in pairs
    pending_pairs();

    finish_test();
  endtask

  // ==========================================================================
  // Run: mesh_reset
  // ==========================================================================

  // Injects two protocol errors so that the counters have something to clear
  task automatic inject_errors(int source);
    present(sources.plane[source], 0, sources.custom(source, TYPE_STORE, (sources.epoch[source] + 2) % 4, STOP),
            cycle + 1);
    present(sources.plane[source], 0, sources.custom(source, TYPE_STORE, sources.epoch[source], STOP + 1),
            cycle + 2);
  endtask

  // Mesh reset in mid-traffic; the routers and peers are reset with the mesh
  // and present a flit on every plane in the first cycle after it.
  task automatic mesh_reset_in_traffic();
    longint first;
    int     source;

    mesh_reset_assert();
    first = cycle + 1;
    for (int p = 0; p < NUM_PLANES; p++) begin
      do begin
        source = p * SLICES + (p + 1) % SLICES + 16 * $urandom_range(8);
      end while (source == STOP || source >= NUM_STOPS);
      present(p, 0, sources.store(source), first);
    end
    set_sp_mode(0);
    mesh_reset_release();
    `MNI_WAIT(mesh_up, READY_LIMIT + 10, "st_ready after mesh reset")
    $display("mesh_reset: st_ready rose %0d cycles after reset", ready_cycle - release_cycle);
  endtask

  task automatic test_mesh_reset();
    int dest;
    int none [$];

    start_up();

    // Reset after odd writes (findings 5, 6)
    configure(STOP, 1, SWITCH_GAP, RESET_MARGIN);
    cfg_write(REG_STOP_ID, STOP);
    u_ahb.idle(SNAPSHOT_WAIT);
    all_sources();
    some_dests(16);
    rx_rate           = 50;
    rx_switch_percent = 5;
    tx_rate           = 50;
    set_sp_mode(2);
    sp_percent        = 70;
    rx_traffic_on     = 1;
    tx_traffic_on     = 1;
    for (int p = 0; p < NUM_PLANES; p++) begin
      routers[p].return_delay[0] = 2 + 3 * p;
    end
    tick(300);
    inject_errors(1);
    tick(100);
    if (writes % 2 != 1) fail("first mesh reset is not after an odd number of writes");
    reset_flits   = 1;
    reset_vc_mode = 1;
    mesh_reset_in_traffic();
    tick(300);
    u_ahb.idle(STATUS_WAIT);
    cfg_check(REG_RX_ERRORS);
    cfg_check(REG_ACK_ERRORS);
    cfg_check(REG_STATUS);

    // Reset after even writes (findings 5, 6)
    cfg_write(REG_STOP_ID, STOP);
    u_ahb.idle(SNAPSHOT_WAIT);
    tick(200);
    inject_errors(2);
    tick(50);
    if (writes % 2 != 0) fail("second mesh reset is not after an even number of writes");
    reset_vc_mode = 0;
    mesh_reset_in_traffic();
    set_sp_mode(2);
    tick(300);
    u_ahb.idle(STATUS_WAIT);
    cfg_check(REG_RX_ERRORS);
    cfg_check(REG_STOP_ID);
    traffic_off();

    // Initialization without traffic (finding 7)
    // The paths that switched above must start again from their initial
    // plane and epoch.
    reset_vc_mode = 2;
    mesh_reset_assert();
    mesh_reset_release();
    reset_flits = 0;
    `MNI_WAIT(mesh_up, READY_LIMIT + 10, "st_ready after a mesh reset with no traffic")
    tick(100);
    foreach (tx_dests[i]) begin
      store_push(tx_dests[i], 0);
    end
    for (int s = 0; s < 40; s++) begin
      if (s != STOP) present(sources.plane[s], 0, sources.store(s), cycle + 1);
    end
    finish_test();
  endtask

  // ==========================================================================
  // Run: cfg_reset
  // ==========================================================================

  localparam int CFG_GAP    = 16;
  localparam int CFG_MARGIN = 1;

  // Holds plane 0's credits for a while so that the planes stay uneven, which
  // would make the default configuration switch
  task automatic uneven_traffic(int cycles);
    for (int i = 0; i < cycles / 50; i++) begin
      routers[0].hold[0] = (i % 4) != 3;
      if (!routers[0].hold[0]) routers[0].release_held(0, cycle + 1, 1);
      tick(50);
    end
    routers[0].release_held(0, cycle + 1, 1);
  endtask

  task automatic test_cfg_reset();
    int           source;
    logic [31:0]  data;
    ahb_request_t requests [$];
    logic [31:0]  rdata [$];
    int           none [$];

    start_up();

    // Non-default configuration, odd writes
    writes = 0;
    cfg_write(REG_CTRL, 0);
    u_ahb.idle(SNAPSHOT_WAIT);
    configure(STOP, 0, CFG_GAP, CFG_MARGIN);
    if (writes % 2 != 1) fail("first configuration reset is not after an odd number of writes");

    all_sources();
    tx_dests.delete();
    for (int d = 0; d < NUM_STOPS; d++) begin
      if (d != STOP) tx_dests.push_back(d);
    end
    rx_rate           = 40;
    rx_switch_percent = 4;
    tx_rate           = 25;
    rx_traffic_on     = 1;
    tx_traffic_on     = 1;
    uneven_traffic(300);
    inject_errors(3);

    // Reset in traffic (findings 5, 6)
    fork
      uneven_traffic(600);
      begin
        config_reset_assert();
        u_ahb.write(REG_STOP_ID, 32'h77);
        config_reset_release();
        writes = 0;

        // Read in the first cycle
        u_ahb.read(REG_CTRL, data);
        if (data !== RESET_CTRL) fail($sformatf("CTRL reads %h in the first cycle after reset", data));
      end
    join

    // Defaults read back
    for (int i = 0; i < 4; i++) begin
      cfg_check(12'(4 * i));
    end
    tx_traffic_on = 0;
    `MNI_WAIT(store_queue.size() == 0 && model.tx_quiet(), 1000, "the store port to drain")
    u_ahb.idle(STATUS_WAIT);
    model.apply_acks(cycle);
    cfg_check(REG_RX_ERRORS);
    cfg_check(REG_SWITCHES);
    cfg_check(REG_STATUS);

    // Reset after even writes (findings 5, 6)
    configure(STOP, 0, CFG_GAP, CFG_MARGIN);
    if (writes % 2 != 0) fail("second configuration reset is not after an even number of writes");
    tx_traffic_on = 1;
    uneven_traffic(200);
    tx_traffic_on = 0;
    `MNI_WAIT(store_queue.size() == 0 && model.tx_quiet(), 1000, "the store port to drain")
    config_reset_assert();
    config_reset_release();

    // A write in the first cycle after reset takes a snapshot with the other
    // registers at their defaults.
    cfg_write(REG_STOP_ID, STOP);
    u_ahb.idle(SNAPSHOT_WAIT);
    take_snapshot();
    tx_traffic_on = 1;
    uneven_traffic(400);
    tx_traffic_on = 0;
    `MNI_WAIT(store_queue.size() == 0 && model.tx_quiet(), 1000, "the store port to drain")
    rx_traffic_on = 0;
    wait_quiet();

    // Address decoding and transfer types
    requests.delete();
    requests.push_back(ahb_write(12'h001, 32'hFFFF_FFFE));
    requests[0].size = 3'b000;
    requests.push_back(ahb_read(REG_CTRL));
    requests.push_back(ahb_write(REG_IDLE_GAP, 32'h1234_0040));
    requests.push_back(ahb_read(REG_IDLE_GAP));
    requests.push_back(ahb_write(12'h0F0, 32'h5));
    requests.push_back(ahb_read(12'h0F0));
    requests.push_back(ahb_read(12'h800));
    requests.push_back(ahb_write(REG_SWITCHES, 32'h5));
    requests.push_back(ahb_write(REG_MARGIN, 32'h7));
    requests[8].select = 0;
    requests.push_back(ahb_write(REG_MARGIN, 32'h8));
    requests[9].trans = 2'b01;
    requests.push_back(ahb_write(REG_MARGIN, 32'h9));
    requests[10].ready = 0;
    requests.push_back(ahb_write(REG_MARGIN, 32'hA));
    requests[11].trans = 2'b00;
    requests.push_back(ahb_read(REG_MARGIN));
    requests.push_back(ahb_write(REG_STOP_ID, 32'hFFFF_FF00 | STOP));
    requests.push_back(ahb_read(REG_STOP_ID));
    u_ahb.run(requests, rdata);
    model.register_write(REG_CTRL, 32'hFFFF_FFFE);
    model.register_write(REG_IDLE_GAP, 32'h1234_0040);
    if (rdata[1]  !== 32'h0)    fail($sformatf("CTRL reads %h after a byte write at 0x001", rdata[1]));
    if (rdata[3]  !== 32'h0040) fail($sformatf("IDLE_GAP reads %h right after its write", rdata[3]));
    if (rdata[5]  !== 32'h0)    fail($sformatf("unmapped 0x0F0 reads %h", rdata[5]));
    if (rdata[6]  !== 32'h0)    fail($sformatf("unmapped 0x800 reads %h", rdata[6]));
    if (rdata[12] !== RESET_MARGIN) fail($sformatf("MARGIN reads %h after transfers that are not taken", rdata[12]));
    if (rdata[14] !== STOP)     fail($sformatf("STOP_ID reads %h after a write of %h", rdata[14], 32'hFFFF_FF00 | STOP));
    u_ahb.idle(SNAPSHOT_WAIT);
    take_snapshot();

    // Stop number change
    for (int round = 0; round < 2; round++) begin
      cfg_write(REG_STOP_ID, STOP + 1 - round);
      u_ahb.idle(SNAPSHOT_WAIT);
      take_snapshot();
      for (int k = 0; k < SLICES; k++) begin
        source = pick_source(k, none);
        present(sources.plane[source], 0, sources.store(source), cycle + 1);
        present(sources.plane[source], 0, sources.custom(source, TYPE_STORE, sources.epoch[source], STOP + round),
                cycle + 2);
      end
      wait_quiet();
    end

    // Second write while a snapshot is on its way, back to back and then
    // with idle cycles between the two
    for (int spacing = 0; spacing <= 9; spacing += 3) begin
      requests.delete();
      requests.push_back(ahb_write(REG_STOP_ID, STOP + 3));
      for (int i = 0; i < spacing; i++) begin
        requests.push_back(ahb_read(REG_CTRL));
        requests[i + 1].select = 0;
      end
      requests.push_back(ahb_write(REG_STOP_ID, STOP));
      u_ahb.run(requests, rdata);
      model.register_write(REG_STOP_ID, STOP);
      u_ahb.idle(SNAPSHOT_WAIT);
      take_snapshot();
      for (int k = 0; k < SLICES; k++) begin
        source = pick_source(k, none);
        present(sources.plane[source], 0, sources.store(source), cycle + 1);
        store_push(5 + k, 0);
      end
      wait_quiet();
    end

    finish_test();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  // Acknowledgements pile up behind channel-1 credits held at zero. Markers
  // of every slice's sources use up the credits and the offer registers,
  // then markers of one slice's sources, each with nothing held, fill that
  // slice's queue. Every acknowledgement must leave exactly once after the
  // credits return.
  task automatic ack_pileup();
    int source;
    int old_plane;
    int slice;
    int filler;
    int avoid [$];

    // Enough markers to send every channel-1 credit and fill every offer,
    // then six for the slice under test, more than its queue holds
    filler = NUM_PLANES * (PEER_CREDITS_VC1 + 1);
    for (int k = 0; k < SLICES; k++) begin
      avoid.delete();
      for (int p = 0; p < NUM_PLANES; p++) begin
        routers[p].hold[1] = 1;
      end
      for (int i = 0; i < filler + 6; i++) begin
        slice  = (i < filler) ? i % SLICES : k;
        source = pick_source(slice, avoid);
        avoid.push_back(source);
        old_plane = sources.begin_switch(source, (sources.plane[source] + 1 + i % 3) % NUM_PLANES);
        present(old_plane, 0, sources.marker(source, sources.epoch[source]), cycle + 2 + i + (i >= filler ? 8 : 0));
      end
      tick(filler + 40);
      for (int p = 0; p < NUM_PLANES; p++) begin
        if (routers[p].outstanding[1] != PEER_CREDITS_VC1) begin
          fail($sformatf("plane %0d used %0d of its %0d channel-1 credits", p, routers[p].outstanding[1],
                         PEER_CREDITS_VC1));
        end
      end
      for (int p = 0; p < NUM_PLANES; p++) begin
        routers[p].release_held(1, cycle + 1 + p, 1 + k);
      end
      wait_quiet();
    end
  endtask

  // Every destination number switches and then fills its quota between
  // stores to the others of its group, so each count is kept in the table
  // of pending switches and read back. In the first pass each destination's
  // last store of the quota goes alone and is acknowledged once the path is
  // idle; in the second its next store waits on the quota until the
  // acknowledgement. A group's plane keeps credits back so that its
  // destinations must switch, which they cannot while a switch is pending.
  localparam int SWEEP_GROUP = 16;
  localparam int SWEEP_KEEP  = 5;

  task automatic sweep_group(int plane, int group [$], bit idle_acks);
    int base [$];

    // Credits kept back by a burst to the first destination
    `MNI_WAIT(credits_home(), 400, "the credits to come home")
    routers[plane].keep[0] = SWEEP_KEEP;
    for (int n = 0; n < SWEEP_KEEP; n++) begin
      store_push(group[0], 0);
    end
    `MNI_WAIT(store_queue.size() == 0 && model.tx_quiet(), 100, "the burst that keeps credits back")
    tick(model.idle_gap + 4);
    foreach (group[i]) begin
      base.push_back(model.tx_count[group[i]]);
    end

    // Switches, spaced so that the markers find credits
    foreach (group[i]) begin
      store_push(group[i], cycle + 1 + 3 * i);
    end
    `MNI_WAIT(store_queue.size() == 0 && model.tx_quiet(), 200, "the switches of a group")
    foreach (group[i]) begin
      if (!model.tx_pending[group[i]] || model.tx_plane[group[i]] == plane) begin
        fail($sformatf("destination %0d did not switch away from plane %0d", group[i], plane));
      end
    end

    // The rest of the quota, interleaved
    for (int round = 1; round < QUOTA_LINES - (idle_acks ? 1 : 0); round++) begin
      foreach (group[i]) begin
        store_push(group[i], 0);
      end
    end
    `MNI_WAIT(store_queue.size() == 0 && model.tx_quiet(), 200, "the quota of a group")

    // Last store of the quota alone, then the acknowledgement
    if (idle_acks) begin
      foreach (group[i]) begin
        store_push(group[i], 0);
        `MNI_WAIT(store_queue.size() == 0 && model.tx_quiet(), 40, "the last store of a quota")
        tick(2);
        present(i % NUM_PLANES, 1, ack_flit(group[i], model.tx_epoch[group[i]]), cycle + 1);
        tick(4);
      end
    end

    // One store more each, which waits on the quota if not acknowledged
    foreach (group[i]) begin
      store_push(group[i], 0);
    end
    if (!idle_acks) begin
      foreach (group[i]) begin
        present((i + 2) % NUM_PLANES, 1, ack_flit(group[i], model.tx_epoch[group[i]]), cycle + 16 + 5 * i);
      end
    end
    wait_quiet();
    foreach (group[i]) begin
      if (model.tx_count[group[i]] != base[i] + QUOTA_LINES + 1) begin
        fail($sformatf("destination %0d sent %0d stores of the %0d of its group", group[i],
                       model.tx_count[group[i]] - base[i], QUOTA_LINES + 1));
      end
    end
    routers[plane].keep[0] = 0;
  endtask

  task automatic destination_sweep();
    int members [NUM_PLANES][$];
    int group   [$];
    int switches_before;

    auto_ack = 0;
    switches_before = model.switches;
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < NUM_PLANES; p++) begin
        members[p].delete();
      end
      for (int d = 0; d < NUM_DESTS; d++) begin
        members[model.tx_plane[d]].push_back(d);
      end
      for (int p = 0; p < NUM_PLANES; p++) begin
        while (members[p].size() > 0) begin
          group.delete();
          while (group.size() < SWEEP_GROUP && members[p].size() > 0) begin
            group.push_back(members[p].pop_front());
          end
          sweep_group(p, group, pass == 0);
        end
      end
    end
    auto_ack = 1;
    wait_quiet();
    $display("backpressure: %0d switches over all %0d destinations", model.switches - switches_before, NUM_DESTS);
    check_counters("acknowledgements across every destination");
  endtask

  task automatic test_backpressure();
    int dest;
    int plane;
    int base;
    int switches_before;
    longint switched;
    longint ack_at;
    int     offsets [5] = '{2, 3, 4, 5, 8};

    start_up();
    configure(STOP, 1, SWITCH_GAP, RESET_MARGIN);

    // Grants toggling every cycle (finding 11)
    all_sources();
    rx_rate           = 100;
    rx_switch_percent = 3;
    set_sp_mode(1);
    rx_traffic_on = 1;
    tick(600);
    traffic_off();

    // Random grants, one port stopped
    set_sp_mode(2);
    sp_percent    = 40;
    rx_traffic_on = 1;
    tick(300);
    sp_mode[2] = 3;
    tick(150);
    sp_mode[2] = 2;
    tick(200);
    set_sp_mode(0);
    traffic_off();

    // Late credits (finding 7)
    cfg_write(REG_CTRL, 0);
    u_ahb.idle(SNAPSHOT_WAIT);
    take_snapshot();
    // The first burst ends with every credit used, and the credits come
    // back long after it; the second burst must find all of them.
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < NUM_PLANES; p++) begin
        routers[p].hold[0] = 1;
      end
      for (int i = 0; i < PEER_CREDITS_VC0 + 4 * round; i++) begin
        for (int p = 0; p < NUM_PLANES; p++) begin
          store_push(p + 4 * (i % 8) + 4, 0);
        end
      end
      tick(150);
      for (int p = 0; p < NUM_PLANES; p++) begin
        if (routers[p].outstanding[0] != PEER_CREDITS_VC0) begin
          fail($sformatf("plane %0d used %0d of its %0d credits", p, routers[p].outstanding[0], PEER_CREDITS_VC0));
        end
      end
      if (st_ready !== (round == 0)) begin
        fail($sformatf("st_ready is %b with every plane out of credits and %0d stores waiting",
                       st_ready, store_queue.size()));
      end
      for (int p = 0; p < NUM_PLANES; p++) begin
        routers[p].release_held(0, cycle + 60, round == 0 ? 40 : 1);
      end
      `MNI_WAIT(credits_home(), QUIET_LIMIT, "the held credits to return")
      wait_quiet();
    end
    cfg_write(REG_CTRL, 1);
    u_ahb.idle(SNAPSHOT_WAIT);
    take_snapshot();

    // Quota against acknowledgement (finding 2)
    auto_ack = 0;
    dest     = 11;
    foreach (offsets[i]) begin
      plane = model.tx_plane[dest];
      unbalance(dest, 5);
      switches_before = model.switches;
      base   = model.tx_count[dest];
      for (int j = 0; j < 6; j++) begin
        store_push(dest, cycle + 1);
      end
      `MNI_WAIT(model.switches > switches_before, 100, "the switch before the quota")
      switched = model.switch_cycle;
      routers[plane].release_held(0, cycle + 1, 1);
      ack_at = switched + offsets[i];
      if (ack_at <= cycle) ack_at = cycle + 1;
      present((plane + 2) % NUM_PLANES, 1, ack_flit(dest, model.tx_epoch[dest]), ack_at);
      `MNI_WAIT(model.tx_count[dest] == base + QUOTA_LINES + 1, 100, "the store after the quota")
      if (model.tx_last[dest] > switched + QUOTA_LINES && model.tx_last[dest] > ack_at + 3) begin
        fail($sformatf("store after the quota left in cycle %0d, acknowledgement presented in cycle %0d",
                       model.tx_last[dest], ack_at));
      end
      wait_quiet();
    end
    auto_ack = 1;

    ack_pileup();
    destination_sweep();

    finish_test();
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic test_errors();
    int     source;
    int     dest;
    int     plane;
    int     old_plane;
    int     new_plane;
    int     epoch;
    int     latency;
    int     switches_before;
    longint start;
    longint marker_at;
    longint decision;
    int     none [$];

    start_up();
    configure(STOP, 1, SWITCH_GAP, RESET_MARGIN);

    // Store of another epoch
    source = pick_source(0, none);
    plane  = sources.plane[source];
    epoch  = sources.epoch[source];
    start  = cycle + 2;
    present(plane, 0, sources.custom(source, TYPE_STORE, (epoch + 2) % 4, STOP), start);
    present(plane, 0, sources.custom(source, TYPE_STORE, (epoch + 3) % 4, STOP), start + 4);
    present(plane, 0, sources.store(source), start + 8);
    wait_quiet();
    check_counters("stores of another epoch");

    // Next epoch while draining
    source    = pick_source(1, none);
    old_plane = sources.plane[source];
    new_plane = (old_plane + 1) % NUM_PLANES;
    void'(sources.begin_switch(source, new_plane));
    start     = cycle + 2;
    present(new_plane, 0, sources.store(source), start);
    marker_at = start + 3;
    present(old_plane, 0, sources.marker(source, sources.epoch[source]), marker_at);
    present(old_plane, 0, sources.custom(source, TYPE_STORE, (sources.epoch[source] + 1) % 4, STOP), marker_at + 1);
    wait_quiet();
    check_counters("a next-epoch store while draining");

    // Store beyond the region
    source    = pick_source(2, none);
    old_plane = sources.plane[source];
    new_plane = (old_plane + 3) % NUM_PLANES;
    void'(sources.begin_switch(source, new_plane));
    start     = cycle + 2;
    for (int i = 0; i <= QUOTA_LINES; i++) begin
      present(new_plane, 0, sources.custom(source, TYPE_STORE, sources.epoch[source], STOP), start + i);
    end
    present(old_plane, 0, sources.marker(source, sources.epoch[source]), start + 8);
    wait_quiet();
    check_counters("a store beyond the region");

    // Wrong type or destination
    source = pick_source(3, none);
    plane  = sources.plane[source];
    epoch  = sources.epoch[source];
    start  = cycle + 2;
    present(plane, 0, sources.custom(source, TYPE_ACK, epoch, STOP), start);
    present(plane, 0, sources.custom(source, 2'd3, epoch, STOP), start + 3);
    present(plane, 0, sources.custom(source, TYPE_STORE, epoch, STOP + 1), start + 6);
    present(plane, 0, sources.custom(source, TYPE_MARKER, (epoch + 1) % 4, STOP - 1), start + 9);
    present(plane, 0, sources.store(source), start + 12);
    wait_quiet();
    check_counters("wrong types and destinations on channel 0");

    // Marker of another epoch
    source = pick_source(0, none);
    plane  = sources.plane[source];
    epoch  = sources.epoch[source];
    start  = cycle + 2;
    present(plane, 0, sources.marker(source, epoch), start);
    present(plane, 0, sources.marker(source, (epoch + 2) % 4), start + 3);
    present(plane, 0, sources.store(source), start + 6);
    wait_quiet();
    check_counters("markers of another epoch");

    // Marker while draining
    source    = pick_source(1, none);
    old_plane = sources.plane[source];
    new_plane = (old_plane + 2) % NUM_PLANES;
    void'(sources.begin_switch(source, new_plane));
    start     = cycle + 2;
    present(new_plane, 0, sources.store(source), start);
    marker_at = start + 3;
    present(old_plane, 0, sources.marker(source, sources.epoch[source]), marker_at);
    present(old_plane, 0, sources.marker(source, (sources.epoch[source] + 1) % 4), marker_at + 1);
    wait_quiet();
    present(new_plane, 0, sources.store(source), cycle + 2);
    wait_quiet();
    check_counters("a marker while draining");

    // Channel-1 errors
    source = pick_source(2, none);
    start  = cycle + 2;
    present(0, 1, sources.custom(source, TYPE_STORE, 0, STOP), start);
    present(1, 1, sources.marker(source, 1), start + 1);
    present(2, 1, ack_flit(9, 0), start + 2);
    present(3, 1, ack_flit(9, 1), start + 2);
    wait_quiet();
    check_counters("channel-1 flits, and two acknowledgements for 9 in one cycle with no switch pending");

    // Acknowledgement meets a switch
    dest = 13;
    store_push(dest, cycle + 2);
    `MNI_WAIT(model.tx_count[dest] == 1, 50, "the first store to 13")
    latency = int'(model.tx_last[dest] - taken_cycle);
    for (int offset = -2; offset <= 2; offset++) begin
      plane = model.tx_plane[dest];
      unbalance(dest, 5);
      switches_before   = model.switches;
      start    = cycle + 8;
      decision = start + latency - 1;
      store_push(dest, start);
      for (int j = 0; j < 4; j++) begin
        store_push(dest, start + 1);
      end
      present((plane + 2) % NUM_PLANES, 1, ack_flit(dest, 0), decision - ACK_APPLY + offset);
      `MNI_WAIT(model.switches > switches_before, 100, "the switch against an acknowledgement")
      if (model.switch_cycle != decision + 1) begin
        fail($sformatf("switching store left in cycle %0d, expected %0d", model.switch_cycle, decision + 1));
      end
      routers[plane].release_held(0, cycle + 1, 1);
      wait_quiet();
    end
    check_counters("acknowledgements against switching stores");

    // Two acknowledgements in one cycle
    auto_ack = 0;
    plane    = model.tx_plane[dest];
    unbalance(dest, 5);
    switches_before = model.switches;
    store_push(dest, cycle + 1);
    `MNI_WAIT(model.switches > switches_before, 100, "the switch before two acknowledgements")
    routers[plane].release_held(0, cycle + 1, 1);
    start = cycle + 2;
    present((plane + 1) % NUM_PLANES, 1, ack_flit(dest, model.tx_epoch[dest]), start);
    present((plane + 2) % NUM_PLANES, 1, ack_flit(dest, model.tx_epoch[dest]), start);
    wait_quiet();
    auto_ack = 1;
    check_counters("two acknowledgements in one cycle for a pending switch");

    finish_test();
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================

  task automatic test_idle();
    real start_ns;

    start_up();
    configure(STOP, 1, RESET_IDLE_GAP, RESET_MARGIN);

    // Traffic, then none
    all_sources();
    some_dests(8);
    rx_rate       = 30;
    tx_rate       = 30;
    rx_traffic_on = 1;
    tx_traffic_on = 1;
    tick(200);
    traffic_off();
    tick(50);

    quiet_inputs = 1;
    for (int p = 0; p < NUM_PLANES; p++) begin
      routers[p].quiet = 1;
    end
    tick(2);
    capture_outputs();
    idle_check = 1;
    start_ns   = $realtime;
    tick(IDLE_CYCLES);
    idle_check = 0;
    $display("idle: outputs held for %0d cycles", IDLE_CYCLES);

    // Power window, no traffic and configuration held
    $display("FIGURE power_from_ns %0.3f", start_ns);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    finish_test();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic test_random();
    int stop;
    int chosen;
    int none [$];

    start_up();
    do begin
      stop = $urandom_range(NUM_STOPS - 1);
    end while (stop == 0);
    configure(stop, 1, $urandom_range(64, 4), $urandom_range(6));
    $display("random: seed %0d stop %0d idle gap %0d margin %0d", seed, stop, model.idle_gap, model.margin);

    rx_sources.delete();
    while (rx_sources.size() < 24) begin
      chosen = $urandom_range(NUM_STOPS - 1);
      if (chosen != stop) rx_sources.push_back(chosen);
    end
    some_dests(12);
    rx_rate           = 60;
    rx_switch_percent = 4;
    tx_rate           = 60;
    set_sp_mode(2);
    sp_percent        = 70;
    ack_delay_min     = 4;
    ack_delay_max     = 40;
    rx_traffic_on     = 1;
    tx_traffic_on     = 1;

    fork
      for (int round = 0; round < RANDOM_CYCLES / 100; round++) begin
        for (int p = 0; p < NUM_PLANES; p++) begin
          routers[p].return_delay[0] = $urandom_range(10, 1);
          routers[p].return_delay[1] = $urandom_range(6, 1);
          if (routers[p].hold[0]) begin
            routers[p].release_held(0, cycle + 1, 1);
          end else if ($urandom_range(9) == 0) begin
            routers[p].hold[0] = 1;
          end
        end
        sp_percent = $urandom_range(100, 20);
        tick(100);
      end
      for (int round = 0; round < RANDOM_CYCLES / 500; round++) begin
        u_ahb.idle(40);
        cfg_check(REG_STOP_ID);
        cfg_check(REG_CTRL);
        cfg_check(REG_STATUS);
        cfg_write(REG_IDLE_GAP, model.registers[2]);
      end
    join
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (routers[p].hold[0]) routers[p].release_held(0, cycle + 1, 1);
    end
    traffic_off();
    $display("random: %0d switches taken by this stop", model.switches);
    finish_test();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($urandom(seed));
    #1;
    case (test_name)
      "workload":     begin watchdog = 30000; test_workload();     end
      "switch":       begin watchdog = 20000; test_switch();       end
      "epoch_loop":   begin watchdog = 20000; test_epoch_loop();   end
      "drain_queue":  begin watchdog = 20000; test_drain_queue();  end
      "mesh_reset":   begin watchdog = 20000; test_mesh_reset();   end
      "cfg_reset":    begin watchdog = 30000; test_cfg_reset();    end
      "backpressure": begin watchdog = 20000; test_backpressure(); end
      "errors":       begin watchdog = 20000; test_errors();       end
      "idle":         begin watchdog = 20000; test_idle();         end
      "random":       begin watchdog = 30000; test_random();       end
      default: begin
        $error("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule

`undef MNI_WAIT
