// ============================================================================
// mni_quota_tb.sv
// Quota of a pending switch at two to four slices
// ============================================================================

module mni_quota_bench
  import mni_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic  clk,
  input  logic  rst_n,
  input  logic  hclk,
  input  logic  hresetn,
  output bit    done,
  output int    errors
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [FLIT_BITS-1:0] flit_t;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int QUOTA         = quota(NUM_SLICES);
  localparam int PORTS         = 4;
  localparam int HEADER_LSB    = DATA_BITS + ECC_BITS;
  localparam int STOP          = 120;
  localparam int DEST          = 94;
  localparam int MARGIN        = 1;
  localparam int SLOTS         = 4;
  localparam int QUIET_CYCLES  = 24;
  localparam int WAIT_LIMIT    = 400;
  localparam int STATUS_WAIT   = 48;
  localparam int COUNTER_WAIT  = 40;

  // The held store and three behind it fill the slots, and one more waits
  // at the port.
  localparam int STORES        = QUOTA + 6;

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STOP_ID    = 12'h004;
  localparam logic [11:0] REG_IDLE_GAP   = 12'h008;
  localparam logic [11:0] REG_MARGIN     = 12'h00C;
  localparam logic [11:0] REG_RX_ERRORS  = 12'h010;
  localparam logic [11:0] REG_ACK_ERRORS = 12'h014;
  localparam logic [11:0] REG_SWITCHES   = 12'h018;
  localparam logic [11:0] REG_STATUS     = 12'h01C;

  localparam logic [31:0] CTRL_VALUE     = 32'hF1;

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic         rx_valid  [NUM_PLANES];
  logic         rx_vc     [NUM_PLANES];
  flit_t        rx_flit   [NUM_PLANES];
  logic [1:0]   rx_credit [NUM_PLANES];
  logic         tx_valid  [NUM_PLANES];
  logic         tx_vc     [NUM_PLANES];
  flit_t        tx_flit   [NUM_PLANES];
  logic [1:0]   tx_credit [NUM_PLANES];

  logic         st_valid;
  logic [511:0] st_data;
  logic [63:0]  st_ecc;
  logic [63:0]  st_header;
  logic         st_ready;

  logic         sp_valid  [PORTS];
  logic [23:0]  sp_addr   [PORTS];
  logic [19:0]  sp_tag    [PORTS];
  logic [511:0] sp_data   [PORTS];
  logic [63:0]  sp_ecc    [PORTS];
  logic         sp_error  [PORTS];

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic [SCAN_CHAINS-1:0] scan_out;

  mistelbach_ni #(.NUM_SLICES(NUM_SLICES)) dut (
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
    .sp0_ready      (1'b1),

    .sp1_valid      (sp_valid[1]),
    .sp1_addr       (sp_addr[1]),
    .sp1_tag        (sp_tag[1]),
    .sp1_data       (sp_data[1]),
    .sp1_ecc        (sp_ecc[1]),
    .sp1_error      (sp_error[1]),
    .sp1_ready      (1'b1),

    .sp2_valid      (sp_valid[2]),
    .sp2_addr       (sp_addr[2]),
    .sp2_tag        (sp_tag[2]),
    .sp2_data       (sp_data[2]),
    .sp2_ecc        (sp_ecc[2]),
    .sp2_error      (sp_error[2]),
    .sp2_ready      (1'b1),

    .sp3_valid      (sp_valid[3]),
    .sp3_addr       (sp_addr[3]),
    .sp3_tag        (sp_tag[3]),
    .sp3_data       (sp_data[3]),
    .sp3_ecc        (sp_ecc[3]),
    .sp3_error      (sp_error[3]),
    .sp3_ready      (1'b1),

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

    .scan_en        (1'b0),
    .scan_in        ('0),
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
    int      plane;
    int      epoch;
    int      switching_store;
    bit      seen;
  } marker_t;

  longint   cycle            = 0;
  bit       checking         = 0;
  bit       presenting       = 0;
  bit       store_taken      = 0;
  longint   last_activity    = 0;

  // Stores by order taken
  flit_t    store_flit       [STORES];
  int       store_plane      [STORES];
  longint   taken_at         [STORES];
  longint   due_at           [STORES];
  longint   sent_at          [STORES];
  int       stores_taken     = 0;
  int       stores_decided   = 0;
  int       stores_sent      = 0;

  marker_t  markers          [$];

  // Path table entry of the destination and the credits left on each plane
  int       credits          [NUM_PLANES];
  int       path_plane       = DEST % NUM_PLANES;
  int       path_epoch       = 0;
  bit       pending          = 0;
  int       quota_count      = 0;
  int       switches         = 0;

  // Releases and the channel-1 credits owed for acknowledgements
  bit       held_once        = 0;
  longint   release_due      = -1;
  longint   credit_due       [NUM_PLANES][$];
  int       acknowledgements = 0;

  function automatic void fail(string message);
    errors++;
    $error("slices %0d: %s", NUM_SLICES, message);
  endfunction

  function automatic flit_t make_flit(int dest, int source, logic [1:0] kind, int epoch,
                                      logic [43:0] address_tag, logic [575:0] payload);
    return {address_tag, epoch[1:0], kind, source[7:0], dest[7:0], payload};
  endfunction

  function automatic string describe(flit_t flit);
    return $sformatf("dest %0d source %0d type %0d epoch %0d",
                     flit[HEADER_LSB + HDR_DEST_LSB +: 8], flit[HEADER_LSB + HDR_SOURCE_LSB +: 8],
                     kind(flit), flit[HEADER_LSB + HDR_EPOCH_LSB +: 2]);
  endfunction

  function automatic logic [1:0] kind(flit_t flit);
    return flit[HEADER_LSB + HDR_TYPE_LSB +: 2];
  endfunction

  // ==========================================================================
  // Transmit decision
  // ==========================================================================

  function automatic bit quota_used();
    return pending && quota_count >= QUOTA;
  endfunction

  function automatic bit held();
    return stores_decided < stores_taken && quota_used();
  endfunction

  // IDLE_GAP is 0, so the destination always counts as idle. No router
  // returns a channel-0 credit, so the counts below change only by this
  // stop's own flits and the decisions do not depend on their timing. A
  // marker's credit is taken at its switch, because no switch is weighed
  // again before the marker has left.
  function automatic void decide();
    int best;

    while (stores_decided < stores_taken && !quota_used()) begin
      best = path_plane;
      for (int p = 0; p < NUM_PLANES; p++) begin
        if (credits[p] > credits[best]) best = p;
      end

      // Switch, with its marker down the old plane
      if (!pending && best != path_plane && credits[best] >= credits[path_plane] + MARGIN) begin
        path_epoch = (path_epoch + 1) % 4;
        markers.push_back('{plane: path_plane, epoch: path_epoch, switching_store: stores_decided, seen: 0});
        credits[path_plane]--;
        path_plane  = best;
        pending     = 1;
        quota_count = 0;
        switches++;
      end

      if (pending) quota_count++;
      credits[path_plane]--;
      store_plane[stores_decided] = path_plane;
      store_flit[stores_decided][HEADER_LSB + HDR_EPOCH_LSB +: 2] = path_epoch[1:0];

      // A store leaves four cycles after it is taken, and a released one
      // three cycles after its acknowledgement. Behind a released store
      // only the order is fixed.
      if (!held_once) begin
        due_at[stores_decided] = taken_at[stores_decided] + 4;
      end else begin
        due_at[stores_decided] = release_due;
        release_due            = -1;
      end
      stores_decided++;
    end
    if (held()) held_once = 1;
  endfunction

  // ==========================================================================
  // Drivers, at the falling edge
  // ==========================================================================

  initial begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      rx_valid[p]  = 0;
      rx_vc[p]     = 0;
      rx_flit[p]   = '0;
      tx_credit[p] = '0;
      credits[p]   = PEER_CREDITS_VC0;
    end
    st_valid  = 0;
    st_data   = '0;
    st_ecc    = '0;
    st_header = '0;
    done      = 0;
    errors    = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Header bits 19:8 carry noise, which the interface must replace
  always @(negedge clk) begin
    if (store_taken) begin
      st_valid    = 0;
      store_taken = 0;
    end
    if (presenting && stores_taken < STORES && !st_valid) begin
      st_valid  = 1;
      st_ecc    = {$urandom(), $urandom()};
      st_header = {$urandom(), $urandom()};
      st_header[HDR_DEST_LSB +: 8] = DEST[7:0];
      for (int i = 0; i < 16; i++) begin
        st_data[32 * i +: 32] = $urandom();
      end
    end else if (!st_valid) begin
      st_header = '0;
      st_data   = '0;
      st_ecc    = '0;
    end
  end

  // ==========================================================================
  // Monitor, at the rising edge
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && checking) monitor(cycle);
  end

  function automatic void monitor(longint c);
    longint store_cycle;

    // Known control outputs
    for (int p = 0; p < NUM_PLANES; p++) begin
      if ($isunknown({tx_valid[p], rx_credit[p]})) begin
        fail($sformatf("cycle %0d: a control output of plane %0d is unknown", c, p));
      end
    end
    for (int k = 0; k < PORTS; k++) begin
      if ($isunknown(sp_valid[k])) begin
        fail($sformatf("cycle %0d: sp%0d_valid is unknown", c, k));
      end
      if (sp_valid[k] === 1'b1) begin
        fail($sformatf("cycle %0d: scratchpad port %0d wrote with no flit received", c, k));
      end
    end
    if ($isunknown(st_ready)) begin
      fail($sformatf("cycle %0d: st_ready is unknown", c));
    end

    // Stores first, so that a marker can name its store in the same cycle
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (tx_valid[p] === 1'b1 && tx_vc[p] === 1'b0 && kind(tx_flit[p]) == TYPE_STORE) begin
        store_sent(p, c);
      end
    end
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (tx_valid[p] === 1'b1 && tx_vc[p] === 1'b0 && kind(tx_flit[p]) == TYPE_MARKER) begin
        marker_sent(p, c);
      end else if (tx_valid[p] === 1'b1 && (tx_vc[p] !== 1'b0 || kind(tx_flit[p]) != TYPE_STORE)) begin
        fail($sformatf("cycle %0d: plane %0d sent an unexpected flit on channel %b: %s",
                       c, p, tx_vc[p], describe(tx_flit[p])));
      end
    end

    // Overdue flits
    if (stores_sent < stores_decided && due_at[stores_sent] >= 0 && c == due_at[stores_sent] + 1) begin
      fail($sformatf("cycle %0d: store %0d was due on plane %0d in cycle %0d",
                     c, stores_sent + 1, store_plane[stores_sent], due_at[stores_sent]));
    end
    foreach (markers[i]) begin
      store_cycle = sent_at[markers[i].switching_store];
      if (!markers[i].seen && store_cycle >= 0 && c == store_cycle + 2) begin
        fail($sformatf("cycle %0d: marker of epoch %0d was due on plane %0d in cycle %0d",
                       c, markers[i].epoch, markers[i].plane, store_cycle + 1));
      end
    end

    // Receive side: only the credits of the acknowledgements
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (rx_credit[p][0] === 1'b1) begin
        fail($sformatf("cycle %0d: plane %0d returned a channel-0 credit with no flit sent to it", c, p));
      end
      if (rx_credit[p][1] === 1'b1) begin
        if (credit_due[p].size() > 0 && credit_due[p][0] == c) begin
          void'(credit_due[p].pop_front());
        end else begin
          fail($sformatf("cycle %0d: plane %0d returned an unexpected channel-1 credit", c, p));
        end
      end
      if (credit_due[p].size() > 0 && c > credit_due[p][0]) begin
        fail($sformatf("cycle %0d: plane %0d has not returned the channel-1 credit due in cycle %0d",
                       c, p, credit_due[p][0]));
        void'(credit_due[p].pop_front());
      end
    end

    // Store port
    if (st_valid && st_ready === 1'b1 && stores_taken < STORES) begin
      store_flit[stores_taken] = {st_header, st_ecc, st_data};
      store_flit[stores_taken][HEADER_LSB + HDR_SOURCE_LSB +: 8] = STOP[7:0];
      store_flit[stores_taken][HEADER_LSB + HDR_TYPE_LSB +: 2] = TYPE_STORE;
      taken_at[stores_taken] = c;
      sent_at[stores_taken]  = -1;
      stores_taken++;
      store_taken            = 1;
      last_activity          = c;
      decide();
    end
  endfunction

  function automatic void store_sent(int p, longint c);
    int index;

    last_activity = c;
    index         = stores_sent;
    if (index >= stores_decided) begin
      fail($sformatf("cycle %0d: plane %0d sent a store that must wait on the quota: %s",
                     c, p, describe(tx_flit[p])));
      return;
    end
    if (p != store_plane[index]) begin
      fail($sformatf("cycle %0d: store %0d left on plane %0d, expected plane %0d",
                     c, index + 1, p, store_plane[index]));
    end
    if (tx_flit[p] !== store_flit[index]) begin
      fail($sformatf("cycle %0d: store %0d is %s, expected %s%s", c, index + 1, describe(tx_flit[p]),
                     describe(store_flit[index]), tx_flit[p][HEADER_LSB-1:0] !== store_flit[index][HEADER_LSB-1:0] ?
                     ", and its line or ECC differs" : ""));
    end
    if (due_at[index] >= 0 && c != due_at[index]) begin
      fail($sformatf("cycle %0d: store %0d left, due in cycle %0d", c, index + 1, due_at[index]));
    end
    if (index > 0 && c <= sent_at[index - 1]) begin
      fail($sformatf("cycle %0d: store %0d left with or before store %0d", c, index + 1, index));
    end
    sent_at[index] = c;
    stores_sent++;
    $display("slices %0d: cycle %0d store %0d taken in cycle %0d on plane %0d, epoch %0d",
             NUM_SLICES, c, index + 1, taken_at[index], p, tx_flit[p][HEADER_LSB + HDR_EPOCH_LSB +: 2]);
  endfunction

  // A marker joins its queue at the edge that ends the switch decision and,
  // ahead of any store, takes the output register in the next cycle.
  function automatic void marker_sent(int p, longint c);
    flit_t  want;
    int     index;
    longint store_cycle;

    last_activity = c;
    index         = -1;
    foreach (markers[i]) begin
      if (index < 0 && !markers[i].seen) index = i;
    end
    if (index < 0) begin
      fail($sformatf("cycle %0d: plane %0d sent an unexpected marker: %s", c, p, describe(tx_flit[p])));
      return;
    end
    markers[index].seen = 1;
    $display("slices %0d: cycle %0d marker on plane %0d, epoch %0d", NUM_SLICES, c, p,
             tx_flit[p][HEADER_LSB + HDR_EPOCH_LSB +: 2]);
    want = make_flit(DEST, STOP, TYPE_MARKER, markers[index].epoch, '0, '0);
    if (p != markers[index].plane || tx_flit[p] !== want) begin
      fail($sformatf("cycle %0d: plane %0d sent marker %s, expected %s on plane %0d",
                     c, p, describe(tx_flit[p]), describe(want), markers[index].plane));
    end
    store_cycle = sent_at[markers[index].switching_store];
    if (store_cycle < 0 || c != store_cycle + 1) begin
      fail($sformatf("cycle %0d: marker of epoch %0d left, its switching store in cycle %0d",
                     c, markers[index].epoch, store_cycle));
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic tick(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic register_check(logic [11:0] address, logic [31:0] mask, logic [31:0] want, string name);
    logic [31:0] data;

    u_ahb.read(address, data);
    if ((data & mask) !== want) begin
      fail($sformatf("%s reads %h, expected %h", name, data & mask, want));
    end
  endtask

  task automatic configure();
    longint limit;

    limit = cycle + WAIT_LIMIT;
    while (st_ready !== 1'b1 && cycle < limit) tick(1);
    if (st_ready !== 1'b1) fail("st_ready did not rise after reset");

    u_ahb.write(REG_CTRL, CTRL_VALUE);
    u_ahb.write(REG_STOP_ID, STOP);
    u_ahb.write(REG_IDLE_GAP, 0);
    u_ahb.write(REG_MARGIN, MARGIN);
    u_ahb.idle(STATUS_WAIT);

    // Bits 7:4 of both read 0 in release 1.0, which has no plane mask
    register_check(REG_STATUS, 32'h1, 32'h1, "STATUS");
    register_check(REG_CTRL, 32'h1, 32'h1, "CTRL");
    register_check(REG_STOP_ID, 32'hFF, STOP, "STOP_ID");
    register_check(REG_IDLE_GAP, 32'hFFFF, 0, "IDLE_GAP");
    register_check(REG_MARGIN, 32'hF, MARGIN, "MARGIN");
  endtask

  // Waits until nothing has been taken or sent for a while
  task automatic settle();
    longint limit;

    limit = cycle + WAIT_LIMIT;
    while (cycle < limit && (stores_sent < stores_decided || cycle < last_activity + QUIET_CYCLES)) tick(1);
    if (cycle >= limit) fail($sformatf("cycle %0d: traffic did not settle", cycle));
  endtask

  // Ready is high exactly when the slots could take every store held, the
  // store taken in this cycle and one more.
  task automatic check_ready();
    int in_flight;

    in_flight = stores_taken - stores_sent;
    if (in_flight > SLOTS) begin
      fail($sformatf("cycle %0d: %0d stores are held, more than the slots", cycle, in_flight));
    end
    if (st_ready !== (in_flight + 1 <= SLOTS)) begin
      fail($sformatf("cycle %0d: st_ready is %b with %0d stores held", cycle, st_ready, in_flight));
    end
  endtask

  // Returned by the receiver on the plane that carried the marker
  task automatic acknowledge();
    int     plane;
    int     epoch;
    longint ack_cycle;

    plane = markers[markers.size() - 1].plane;
    epoch = path_epoch;
    rx_valid[plane] = 1;
    rx_vc[plane]    = 1;
    rx_flit[plane]  = make_flit(STOP, DEST, TYPE_ACK, epoch, '0, '0);
    ack_cycle       = cycle;
    credit_due[plane].push_back(ack_cycle + 2);

    // The block applies it at the edge that ends the next cycle and decides
    // the held store in the cycle after, which sends it one cycle later.
    pending     = 0;
    quota_count = 0;
    release_due = ack_cycle + 3;
    decide();

    tick(1);
    rx_valid[plane] = 0;
    rx_vc[plane]    = 0;
    rx_flit[plane]  = '0;
    acknowledgements++;
    $display("slices %0d: cycle %0d acknowledgement of epoch %0d on plane %0d, %0d stores held, st_ready %b",
             NUM_SLICES, ack_cycle, epoch, plane, stores_taken - stores_sent, st_ready);
  endtask

  initial begin
    @(posedge rst_n);
    tick(1);
    checking = 1;
    configure();
    tick(8);

    presenting    = 1;
    last_activity = cycle;
    forever begin
      settle();
      foreach (markers[i]) begin
        if (!markers[i].seen) fail($sformatf("marker of epoch %0d never left", markers[i].epoch));
      end
      if (stores_sent == STORES) break;
      if (!held()) begin
        fail($sformatf("cycle %0d: %0d of %0d stores sent, and none waits on the quota",
                       cycle, stores_sent, STORES));
        break;
      end
      check_ready();
      acknowledge();
    end

    u_ahb.idle(COUNTER_WAIT);
    register_check(REG_SWITCHES, 32'hFFFF, switches, "SWITCHES");
    register_check(REG_ACK_ERRORS, 32'hFFFF, 0, "ACK_ERRORS");
    register_check(REG_RX_ERRORS, 32'hFFFF, 0, "RX_ERRORS");

    $display("slices %0d: quota %0d, %0d stores, %0d switches, %0d acknowledgements, %0d errors",
             NUM_SLICES, QUOTA, stores_sent, switches, acknowledgements, errors);
    done = 1;
  end

endmodule

module mni_quota_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     RESET_CYCLES = 6;
  localparam longint WATCHDOG     = 20000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real     clk_period  = 0.6667;
  real     hclk_period = 2.5;
  logic    clk         = 0;
  logic    hclk        = 0;
  logic    rst_n       = 0;
  logic    hresetn     = 0;
  longint  cycle       = 0;

  initial begin
    real high;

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

  // Released a little after an edge, never at one
  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    #(hclk_period * 0.1);
    hresetn = 1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(clk_period * 0.1);
    rst_n = 1;
  end

  // ==========================================================================
  // One build per slice count
  // ==========================================================================

  bit  done   [3];
  int  errors [3];

  mni_quota_bench #(.NUM_SLICES(2)) slices_2 (.clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
                                              .done(done[0]), .errors(errors[0]));
  mni_quota_bench #(.NUM_SLICES(3)) slices_3 (.clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
                                              .done(done[1]), .errors(errors[1]));
  mni_quota_bench #(.NUM_SLICES(4)) slices_4 (.clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
                                              .done(done[2]), .errors(errors[2]));

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int total;

    wait (done[0] && done[1] && done[2]);
    total = errors[0] + errors[1] + errors[2] + slices_2.u_ahb.errors + slices_3.u_ahb.errors +
            slices_4.u_ahb.errors;
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", total);
    end
  end

  always @(posedge clk) begin
    if (cycle > WATCHDOG) $fatal(1, "watchdog: the builds did not finish in %0d cycles", WATCHDOG);
  end

endmodule
