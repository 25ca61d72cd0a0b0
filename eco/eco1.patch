diff -ruN a/rtl/cfg_ahb.sv b/rtl/cfg_ahb.sv
--- a/rtl/cfg_ahb.sv
+++ b/rtl/cfg_ahb.sv
@@ -26,6 +26,7 @@
   output logic [7:0]    cfg_stop_id,
   output logic [15:0]   cfg_idle_gap,
   output logic [3:0]    cfg_margin,
+  output logic [3:0]    cfg_plane_en,
   output logic          cfg_ready,
 
   // Status events
@@ -49,9 +50,10 @@
   localparam logic [7:0]  RESET_STOP_ID   = 8'h00;
   localparam logic [15:0] RESET_IDLE_GAP  = 16'h0100;
   localparam logic [3:0]  RESET_MARGIN    = 4'h4;
+  localparam logic [3:0]  RESET_PLANE_EN  = 4'hF;
 
-  localparam int CONFIG_BITS = 1 + 8 + 16 + 4;
-  localparam int STATUS_BITS = 1 + 3 * 16;
+  localparam int CONFIG_BITS = 4 + 1 + 8 + 16 + 4;
+  localparam int STATUS_BITS = 4 + 1 + 3 * 16;
 
   // hclk domain
   logic                    phase_valid;
@@ -62,10 +64,12 @@
   logic [7:0]              reg_stop_id;
   logic [15:0]             reg_idle_gap;
   logic [3:0]              reg_margin;
+  logic [3:0]              reg_plane_en;
   logic [15:0]             reg_rx_errors;
   logic [15:0]             reg_ack_errors;
   logic [15:0]             reg_switches;
   logic                    reg_mesh_ready;
+  logic [3:0]              reg_plane_mask;
   logic                    config_request;
   logic                    config_dirty;
   logic                    config_copy;
@@ -133,10 +137,11 @@
       reg_stop_id   <= RESET_STOP_ID;
       reg_idle_gap  <= RESET_IDLE_GAP;
       reg_margin    <= RESET_MARGIN;
+      reg_plane_en  <= RESET_PLANE_EN;
     end
     else if (config_write) begin
       case (phase_index)
-        REG_CTRL     : reg_switch_en <= ahb_hwdata[0];
+        REG_CTRL     : {reg_plane_en, reg_switch_en} <= {ahb_hwdata[7:4], ahb_hwdata[0]};
         REG_STOP_ID  : reg_stop_id   <= ahb_hwdata[7:0];
         REG_IDLE_GAP : reg_idle_gap  <= ahb_hwdata[15:0];
         default      : reg_margin    <= ahb_hwdata[3:0];
@@ -149,14 +154,14 @@
     ahb_hrdata = '0;
     if (phase_valid && !phase_write) begin
       case (phase_index)
-        REG_CTRL       : ahb_hrdata[0]    = reg_switch_en;
+        REG_CTRL       : {ahb_hrdata[7:4], ahb_hrdata[0]} = {reg_plane_en, reg_switch_en};
         REG_STOP_ID    : ahb_hrdata[7:0]  = reg_stop_id;
         REG_IDLE_GAP   : ahb_hrdata[15:0] = reg_idle_gap;
         REG_MARGIN     : ahb_hrdata[3:0]  = reg_margin;
         REG_RX_ERRORS  : ahb_hrdata[15:0] = reg_rx_errors;
         REG_ACK_ERRORS : ahb_hrdata[15:0] = reg_ack_errors;
         REG_SWITCHES   : ahb_hrdata[15:0] = reg_switches;
-        REG_STATUS     : ahb_hrdata[0]    = reg_mesh_ready;
+        REG_STATUS     : {ahb_hrdata[7:4], ahb_hrdata[0]} = {reg_plane_mask, reg_mesh_ready};
         default        : ahb_hrdata       = '0;
       endcase
     end
@@ -199,7 +204,7 @@
 
   always_ff @(posedge hclk) begin
     if (config_copy) begin
-      config_hold <= {reg_switch_en, reg_stop_id, reg_idle_gap, reg_margin};
+      config_hold <= {reg_plane_en, reg_switch_en, reg_stop_id, reg_idle_gap, reg_margin};
     end
   end
 
@@ -244,10 +249,11 @@
       cfg_stop_id   <= RESET_STOP_ID;
       cfg_idle_gap  <= RESET_IDLE_GAP;
       cfg_margin    <= RESET_MARGIN;
+      cfg_plane_en  <= RESET_PLANE_EN;
       cfg_ready     <= 1'b0;
     end
     else if (config_capture) begin
-      {cfg_switch_en, cfg_stop_id, cfg_idle_gap, cfg_margin} <= config_hold;
+      {cfg_plane_en, cfg_switch_en, cfg_stop_id, cfg_idle_gap, cfg_margin} <= config_hold;
       cfg_ready <= 1'b1;
     end
   end
@@ -296,7 +302,7 @@
 
   always_ff @(posedge clk) begin
     if (status_copy) begin
-      status_hold <= {cfg_ready && !init_active, switches, ack_errors, rx_errors};
+      status_hold <= {cfg_plane_en, cfg_ready && !init_active, switches, ack_errors, rx_errors};
     end
   end
 
@@ -338,9 +344,10 @@
       reg_ack_errors <= '0;
       reg_switches   <= '0;
       reg_mesh_ready <= 1'b0;
+      reg_plane_mask <= '0;
     end
     else if (status_capture) begin
-      {reg_mesh_ready, reg_switches, reg_ack_errors, reg_rx_errors} <= status_hold;
+      {reg_plane_mask, reg_mesh_ready, reg_switches, reg_ack_errors, reg_rx_errors} <= status_hold;
     end
   end
 
diff -ruN a/rtl/mistelbach_ni.sv b/rtl/mistelbach_ni.sv
--- a/rtl/mistelbach_ni.sv
+++ b/rtl/mistelbach_ni.sv
@@ -234,6 +234,7 @@
   logic [7:0]             cfg_stop_id;
   logic [15:0]            cfg_idle_gap;
   logic [3:0]             cfg_margin;
+  logic [3:0]             cfg_plane_en;
   logic                   cfg_ready;
   logic [2:0]             rx_error_count;
   logic [2:0]             ack_error_count;
@@ -259,6 +260,7 @@
     .cfg_stop_id     (cfg_stop_id),
     .cfg_idle_gap    (cfg_idle_gap),
     .cfg_margin      (cfg_margin),
+    .cfg_plane_en    (cfg_plane_en),
     .cfg_ready       (cfg_ready),
     .rx_error_count  (rx_error_count),
     .ack_error_count (ack_error_count),
@@ -488,6 +490,7 @@
     .cfg_switch_en   (cfg_switch_en),
     .cfg_stop_id     (cfg_stop_id),
     .cfg_idle_gap    (cfg_idle_gap),
+    .cfg_plane_en    (cfg_plane_en),
     .cfg_ready       (cfg_ready),
     .stamp           (stamp),
     .vc0_credits     (vc0_credits),
diff -ruN a/rtl/tx_path.sv b/rtl/tx_path.sv
--- a/rtl/tx_path.sv
+++ b/rtl/tx_path.sv
@@ -26,6 +26,7 @@
   input  logic                               cfg_switch_en,
   input  logic [7:0]                         cfg_stop_id,
   input  logic [15:0]                        cfg_idle_gap,
+  input  logic [NUM_PLANES-1:0]              cfg_plane_en,
   input  logic                               cfg_ready,
   input  logic [STAMP_BITS-1:0]              stamp,
 
@@ -137,6 +138,11 @@
   logic                                  idle;
 
   // Plane choice
+  logic [NUM_PLANES-1:0]                 plane_enabled;
+  logic [NUM_PLANES-1:0][3:0]            credits_enabled;
+  logic [NUM_PLANES-1:0][4:0]            reach_enabled;
+  logic                                  plane_any;
+  logic                                  current_disabled;
   logic [NUM_PLANES-1:0][NUM_PLANES-1:0] credits_above;
   logic [NUM_PLANES-1:0][NUM_PLANES-1:0] margin_met;
   logic [NUM_PLANES-1:0][NUM_PLANES-1:0] best_other;
@@ -436,11 +442,30 @@
   // the margin, and at least one credit, above the current plane, which each
   // link gives as its reach. Such a plane beats the current one, so the best
   // plane meets the margin too, and the check does not wait for it.
+  //
+  // The mask is registered on the free clock beside the credit compares,
+  // because the mesh copy lies across the block behind the snapshot gate.
+  // It changes only with a snapshot, so the cycle it lags does not matter.
+  always_ff @(posedge clk) begin
+    plane_enabled <= cfg_plane_en;
+    plane_any     <= (cfg_plane_en != '0);
+  end
+
+  // A plane outside the mask counts as having no credits, so it is never
+  // chosen, and its reach counts as zero, so a store on it meets the margin
+  // with any plane and leaves for the best enabled one. If no enabled plane
+  // has a credit, none is best and the store waits, as it would on a plane
+  // without a credit.
   always_comb begin
+    for (int p = 0; p < NUM_PLANES; p++) begin
+      credits_enabled[p] = plane_enabled[p] ? vc0_credits[p] : 4'd0;
+      reach_enabled[p]   = plane_enabled[p] ? vc0_reach[p] : 5'd0;
+    end
+
     for (int q = 0; q < NUM_PLANES; q++) begin
       for (int r = 0; r < NUM_PLANES; r++) begin
-        credits_above[q][r] = (vc0_credits[q] > vc0_credits[r]);
-        margin_met[q][r]    = ({1'b0, vc0_credits[q]} >= vc0_reach[r]);
+        credits_above[q][r] = (credits_enabled[q] > credits_enabled[r]);
+        margin_met[q][r]    = ({1'b0, credits_enabled[q]} >= reach_enabled[r]);
       end
     end
 
@@ -469,10 +494,14 @@
     end
   end
 
-  assign switch_allowed = switch_ok & marker_room & {NUM_PLANES{cfg_switch_en && !s3_pending}};
-
-  assign current_plane = s3_entry.plane;
-  assign switch_intent = idle && switch_allowed[current_plane];
+  // With every plane masked no switch is taken. A store on a disabled plane
+  // switches whatever its idle time. Without marker room it waits, because
+  // a full marker queue also holds back the stores of its plane.
+  assign switch_allowed = switch_ok & marker_room & {NUM_PLANES{cfg_switch_en && plane_any && !s3_pending}};
+
+  assign current_plane    = s3_entry.plane;
+  assign current_disabled = !plane_enabled[current_plane];
+  assign switch_intent    = (idle || current_disabled) && switch_allowed[current_plane];
   assign target_plane  = switch_intent ? best_plane[current_plane] : current_plane;
   assign new_epoch     = s3_entry.epoch + 2'(switch_intent);
 
diff -ruN a/tb/mistelbach_ni_tb.sv b/tb/mistelbach_ni_tb.sv
--- a/tb/mistelbach_ni_tb.sv
+++ b/tb/mistelbach_ni_tb.sv
@@ -526,6 +526,9 @@
       end
       mesh_up     = 1;
       ready_cycle = c;
+
+      // The snapshot that the reset asked for has arrived
+      take_snapshot();
     end
     if (!mesh_up && c == release_cycle + READY_LIMIT) begin
       fail($sformatf("cycle %0d: st_ready has not risen %0d cycles after mesh reset", c, READY_LIMIT));
@@ -802,10 +805,10 @@
   endtask
 
   // Writes the four registers, spaced so that each takes its own snapshot
-  task automatic configure(int stop, bit switch_en, int gap, int margin);
+  task automatic configure(int stop, bit switch_en, int gap, int margin, logic [3:0] plane_en = PLANES_ALL);
     cfg_write(REG_STOP_ID, stop);
     u_ahb.idle(SNAPSHOT_WAIT);
-    cfg_write(REG_CTRL, switch_en);
+    cfg_write(REG_CTRL, ctrl_word(switch_en, plane_en));
     u_ahb.idle(SNAPSHOT_WAIT);
     cfg_write(REG_IDLE_GAP, gap);
     u_ahb.idle(SNAPSHOT_WAIT);
@@ -1558,7 +1561,7 @@
 
     // Non-default configuration, odd writes
     writes = 0;
-    cfg_write(REG_CTRL, 0);
+    cfg_write(REG_CTRL, ctrl_word(0, PLANES_ALL));
     u_ahb.idle(SNAPSHOT_WAIT);
     configure(STOP, 0, CFG_GAP, CFG_MARGIN);
     if (writes % 2 != 1) fail("first configuration reset is not after an odd number of writes");
@@ -1650,7 +1653,7 @@
     u_ahb.run(requests, rdata);
     model.register_write(REG_CTRL, 32'hFFFF_FFFE);
     model.register_write(REG_IDLE_GAP, 32'h1234_0040);
-    if (rdata[1]  !== 32'h0)    fail($sformatf("CTRL reads %h after a byte write at 0x001", rdata[1]));
+    if (rdata[1]  !== ctrl_word(0, PLANES_ALL)) fail($sformatf("CTRL reads %h after a byte write at 0x001", rdata[1]));
     if (rdata[3]  !== 32'h0040) fail($sformatf("IDLE_GAP reads %h right after its write", rdata[3]));
     if (rdata[5]  !== 32'h0)    fail($sformatf("unmapped 0x0F0 reads %h", rdata[5]));
     if (rdata[6]  !== 32'h0)    fail($sformatf("unmapped 0x800 reads %h", rdata[6]));
@@ -1881,7 +1884,7 @@
     traffic_off();
 
     // Late credits (finding 7)
-    cfg_write(REG_CTRL, 0);
+    cfg_write(REG_CTRL, ctrl_word(0, PLANES_ALL));
     u_ahb.idle(SNAPSHOT_WAIT);
     take_snapshot();
     // The first burst ends with every credit used, and the credits come
@@ -1911,7 +1914,7 @@
       `MNI_WAIT(credits_home(), QUIET_LIMIT, "the held credits to return")
       wait_quiet();
     end
-    cfg_write(REG_CTRL, 1);
+    cfg_write(REG_CTRL, ctrl_word(1, PLANES_ALL));
     u_ahb.idle(SNAPSHOT_WAIT);
     take_snapshot();
 
@@ -2199,6 +2202,555 @@
   endtask
 
   // ==========================================================================
+  // Run: plane_mask
+  // ==========================================================================
+
+  localparam int BUSY_GAP    = 2048;
+  localparam int MARKER_FILL = 10;
+
+  // Writes a register and lets the model take the old or the new mask until
+  // the snapshot has arrived for certain
+  task automatic snapshot_write(logic [11:0] addr, logic [31:0] data);
+    model.plane_en_previous = model.plane_en;
+    model.mask_window       = 1;
+    cfg_write(addr, data);
+    take_snapshot();
+    u_ahb.idle(SNAPSHOT_WAIT);
+    tick(3);
+    model.mask_window = 0;
+  endtask
+
+  task automatic mask_write(logic [3:0] mask);
+    snapshot_write(REG_CTRL, ctrl_word(model.registers[0][0], mask));
+  endtask
+
+  task automatic check_status();
+    u_ahb.idle(STATUS_WAIT);
+    cfg_check(REG_STATUS);
+  endtask
+
+  function automatic logic [3:0] all_but(int plane);
+    return PLANES_ALL & ~(4'b1 << plane);
+  endfunction
+
+  // Expected plane of a mask case
+  function automatic int mask_plane(int kept [NUM_PLANES], int current);
+    logic [3:0] mask;
+    int         credits [NUM_PLANES];
+    int         best;
+
+    mask = model.plane_en;
+    if (!model.switch_en || mask == 0) return current;
+    for (int p = 0; p < NUM_PLANES; p++) begin
+      credits[p] = mask[p] ? PEER_CREDITS_VC0 - kept[p] : 0;
+    end
+
+    // Best enabled plane, even one without a credit
+    if (!mask[current]) begin
+      best = -1;
+      for (int p = 0; p < NUM_PLANES; p++) begin
+        if (mask[p] && (best < 0 || credits[p] > credits[best])) best = p;
+      end
+      return best;
+    end
+
+    best = current;
+    for (int p = 0; p < NUM_PLANES; p++) begin
+      if (credits[p] > credits[best]) best = p;
+    end
+    return (best != current && credits[best] - credits[current] >= model.margin) ? best : current;
+  endfunction
+
+  // One store to an idle destination of `current` with the credits given.
+  // With no credit on any enabled plane it must wait, and then leave on the
+  // lowest enabled plane, since every plane gets its credits back at once.
+  task automatic mask_case(int current, int kept [NUM_PLANES]);
+    int ballast [$];
+    int dest;
+    int want;
+    int base;
+    int switches_before;
+    bit starved;
+
+    set_credits(kept, ballast);
+    dest    = idle_dest(current, ballast);
+    want    = mask_plane(kept, current);
+    starved = want != current && kept[want] == PEER_CREDITS_VC0;
+    switches_before = model.switches;
+    base    = model.tx_count[dest];
+    store_push(dest, 0);
+    if (starved) begin
+      tick(30);
+      if (model.tx_count[dest] != base) begin
+        fail($sformatf("store to %0d left disabled plane %0d with no credit on any enabled plane", dest, current));
+      end
+      release_credits();
+    end
+    `MNI_WAIT(model.tx_count[dest] == base + 1, 40, "the store of a mask case")
+    if (model.tx_plane[dest] != want || (model.switches != switches_before) != (want != current)) begin
+      fail($sformatf("mask %b, credits kept %0d %0d %0d %0d, margin %0d: store to %0d on plane %0d left on plane %0d, expected %0d",
+                     model.plane_en, kept[0], kept[1], kept[2], kept[3], model.margin, dest, current,
+                     model.tx_plane[dest], want));
+    end
+    release_credits();
+    wait_quiet();
+  endtask
+
+  // Each plane is disabled in turn, first as the plane with the most credits
+  // and then as the current plane
+  task automatic mask_matrix();
+    int kept [NUM_PLANES];
+    int second;
+
+    for (int off = 0; off < NUM_PLANES; off++) begin
+      mask_write(all_but(off));
+      check_status();
+
+      // Disabled candidate
+      for (int current = 0; current < NUM_PLANES; current++) begin
+        if (current == off) continue;
+        for (int delta = -1; delta <= 1; delta++) begin
+          do begin
+            second = $urandom_range(NUM_PLANES - 1);
+          end while (second == off || second == current);
+          kept[off]     = 0;
+          kept[second]  = $urandom_range(7 - model.margin - 1, 1);
+          kept[current] = kept[second] + model.margin + delta;
+          for (int p = 0; p < NUM_PLANES; p++) begin
+            if (p == off || p == current || p == second) continue;
+            kept[p] = $urandom_range(7, kept[second] + (p < second ? 1 : 0));
+          end
+          mask_case(current, kept);
+        end
+      end
+
+      // Disabled current plane, with ties, random credits, few credits and none
+      for (int i = 0; i < 4; i++) begin
+        for (int p = 0; p < NUM_PLANES; p++) begin
+          case (i)
+            0:       kept[p] = 3;
+            1:       kept[p] = $urandom_range(7, 1);
+            2:       kept[p] = $urandom_range(7, 6);
+            default: kept[p] = PEER_CREDITS_VC0;
+          endcase
+        end
+        kept[off] = 0;
+        mask_case(off, kept);
+      end
+    end
+  endtask
+
+  // No switch with every bit clear, or with switching disabled
+  task automatic mask_off_cases();
+    int kept [NUM_PLANES];
+
+    mask_write(4'b0000);
+    check_status();
+    for (int current = 0; current < 2; current++) begin
+      for (int p = 0; p < NUM_PLANES; p++) begin
+        kept[p] = (p == current) ? 7 : 0;
+      end
+      mask_case(current, kept);
+    end
+
+    cfg_write(REG_CTRL, ctrl_word(0, all_but(3)));
+    u_ahb.idle(SNAPSHOT_WAIT);
+    take_snapshot();
+    check_status();
+    for (int p = 0; p < NUM_PLANES; p++) begin
+      kept[p] = (p == 3) ? 0 : 2;
+    end
+    mask_case(3, kept);
+    kept[3] = 7;
+    mask_case(3, kept);
+
+    cfg_write(REG_CTRL, ctrl_word(1, PLANES_ALL));
+    u_ahb.idle(SNAPSHOT_WAIT);
+    take_snapshot();
+  endtask
+
+  // Busy destinations of a plane being disabled
+  task automatic busy_case(int off);
+    int dests [$];
+    int base;
+
+    cfg_write(REG_IDLE_GAP, BUSY_GAP);
+    u_ahb.idle(SNAPSHOT_WAIT);
+    take_snapshot();
+    for (int i = 0; i < 4; i++) begin
+      dests.push_back(idle_dest(off, dests));
+      store_push(dests[i], 0);
+    end
+    wait_quiet();
+
+    mask_write(all_but(off));
+    base = model.forced_busy;
+    foreach (dests[i]) begin
+      store_push(dests[i], cycle + 1 + 2 * i);
+    end
+    wait_quiet();
+    foreach (dests[i]) begin
+      if (model.tx_plane[dests[i]] == off) begin
+        fail($sformatf("busy destination %0d is still on disabled plane %0d", dests[i], off));
+      end
+    end
+    if (model.forced_busy - base != dests.size()) begin
+      fail($sformatf("%0d of %0d busy destinations left disabled plane %0d", model.forced_busy - base,
+                     dests.size(), off));
+    end
+
+    cfg_write(REG_IDLE_GAP, SWITCH_GAP);
+    u_ahb.idle(SNAPSHOT_WAIT);
+    take_snapshot();
+    mask_write(PLANES_ALL);
+  endtask
+
+  // Markers fill the queue of a disabled plane without credits, and the
+  // next switching store must wait in the decision stage until one leaves.
+  task automatic marker_full(int off);
+    int dests [$];
+    int counts [$];
+    int none [$];
+    int filler;
+    int base;
+    int markers_before;
+    int sent;
+    int sent_later;
+    int queued;
+
+    `MNI_WAIT(credits_home(), 400, "the credits to come home")
+    routers[off].hold[0] = 1;
+    filler = idle_dest(off, none);
+    base   = model.tx_count[filler];
+    for (int n = 0; n < PEER_CREDITS_VC0; n++) begin
+      store_push(filler, 0);
+    end
+    `MNI_WAIT(model.tx_count[filler] == base + PEER_CREDITS_VC0, 100, "the stores that use up a plane's credits")
+    if (model.tx_plane[filler] != off) fail($sformatf("the stores to %0d left plane %0d", filler, off));
+
+    mask_write(all_but(off));
+    markers_before = model.plane_markers[off];
+    dests.push_back(filler);
+    for (int i = 0; i < MARKER_FILL; i++) begin
+      dests.push_back(idle_dest(off, dests));
+      counts.push_back(model.tx_count[dests[i + 1]]);
+      store_push(dests[i + 1], 0);
+    end
+    void'(dests.pop_front());
+    tick(60);
+    sent = 0;
+    foreach (dests[i]) begin
+      sent += model.tx_count[dests[i]] != counts[i];
+    end
+    queued = model.markers[off].size();
+    tick(20);
+    sent_later = 0;
+    foreach (dests[i]) begin
+      sent_later += model.tx_count[dests[i]] != counts[i];
+    end
+    $display("plane_mask: %0d markers queued on plane %0d hold back the next switching store", queued, off);
+    if (sent == 0 || sent >= MARKER_FILL || sent_later != sent || queued != sent) begin
+      fail($sformatf("with no credit on disabled plane %0d: %0d then %0d switching stores sent, %0d markers queued",
+                     off, sent, sent_later, queued));
+    end
+    if (st_ready !== 1'b0) begin
+      fail($sformatf("st_ready is %b while a store waits for room in the marker queue of plane %0d", st_ready, off));
+    end
+
+    routers[off].release_held(0, cycle + 1, 2);
+    wait_quiet();
+    foreach (dests[i]) begin
+      if (model.tx_plane[dests[i]] == off) begin
+        fail($sformatf("destination %0d is still on disabled plane %0d", dests[i], off));
+      end
+    end
+    if (model.plane_markers[off] - markers_before != MARKER_FILL) begin
+      fail($sformatf("plane %0d sent %0d markers for %0d switches away from it", off,
+                     model.plane_markers[off] - markers_before, MARKER_FILL));
+    end
+    mask_write(PLANES_ALL);
+  endtask
+
+  // The new plane of a pending switch is disabled. The destination stays on
+  // it for the rest of its quota, and leaves it with the store after the
+  // acknowledgement.
+  task automatic pending_case();
+    int     dest;
+    int     base;
+    int     plane;
+    int     stores_before;
+    int     markers_before;
+    longint ack_at;
+    int     none [$];
+
+    auto_ack = 0;
+    dest = idle_dest(1, none);
+    base = model.tx_count[dest];
+    mask_write(all_but(1));
+    store_push(dest, 0);
+    `MNI_WAIT(model.tx_count[dest] == base + 1, 40, "the switch away from plane 1")
+    plane = model.tx_plane[dest];
+    if (plane == 1 || !model.tx_pending[dest]) begin
+      fail($sformatf("destination %0d is on plane %0d with switch pending %0d", dest, plane, model.tx_pending[dest]));
+    end
+
+    mask_write(all_but(plane));
+    stores_before  = model.plane_stores[plane];
+    markers_before = model.plane_markers[plane];
+    for (int j = 0; j < QUOTA_LINES; j++) begin
+      store_push(dest, 0);
+    end
+    `MNI_WAIT(model.tx_count[dest] == base + QUOTA_LINES, 60, "the quota on a disabled plane")
+    tick(20);
+    if (model.tx_count[dest] != base + QUOTA_LINES || model.plane_stores[plane] - stores_before != QUOTA_LINES - 1) begin
+      fail($sformatf("destination %0d sent %0d stores, %0d on disabled plane %0d, with its switch pending",
+                     dest, model.tx_count[dest] - base, model.plane_stores[plane] - stores_before, plane));
+    end
+
+    ack_at = cycle + 2;
+    present((plane + 1) % NUM_PLANES, 1, ack_flit(dest, model.tx_epoch[dest]), ack_at);
+    `MNI_WAIT(model.tx_count[dest] == base + QUOTA_LINES + 1, 60, "the store after the acknowledgement")
+    if (model.tx_plane[dest] == plane || model.tx_last[dest] <= ack_at) begin
+      fail($sformatf("store after the acknowledgement of cycle %0d left in cycle %0d on plane %0d",
+                     ack_at, model.tx_last[dest], model.tx_plane[dest]));
+    end
+    `MNI_WAIT(model.tx_quiet(), 60, "the marker of the second switch")
+    if (model.plane_markers[plane] - markers_before != 1) begin
+      fail($sformatf("plane %0d sent %0d markers for the switch away from it", plane,
+                     model.plane_markers[plane] - markers_before));
+    end
+    present(0, 1, ack_flit(dest, model.tx_epoch[dest]), cycle + 2);
+    wait_quiet();
+    auto_ack = 1;
+    mask_write(PLANES_ALL);
+  endtask
+
+  // Masks written while both directions run
+  task automatic mid_traffic();
+    logic [3:0] masks [4] = '{4'b1011, 4'b0110, 4'b1000, 4'b1111};
+    int         earlier [NUM_PLANES];
+
+    all_sources();
+    some_dests(16);
+    rx_rate           = 50;
+    rx_switch_percent = 5;
+    tx_rate           = 60;
+    rx_traffic_on     = 1;
+    tx_traffic_on     = 1;
+    for (int p = 0; p < NUM_PLANES; p++) begin
+      routers[p].return_delay[0] = 1 + 2 * p;
+    end
+    tick(200);
+    foreach (masks[i]) begin
+      mask_write(masks[i]);
+      earlier = model.plane_stores;
+      tick(300);
+      $display("plane_mask: mask %b, stores per plane %0d %0d %0d %0d, %0d switches away from disabled planes",
+               masks[i], model.plane_stores[0] - earlier[0], model.plane_stores[1] - earlier[1],
+               model.plane_stores[2] - earlier[2], model.plane_stores[3] - earlier[3], model.forced_switches);
+    end
+    traffic_off();
+    for (int p = 0; p < NUM_PLANES; p++) begin
+      routers[p].return_delay[0] = 1;
+    end
+    check_status();
+  endtask
+
+  // Mask written after the tile has been idle long enough for every branch
+  // gate to close
+  task automatic idle_write();
+    int dests [$];
+    int base  [$];
+
+    tick(300);
+    mask_write(all_but(0));
+    check_status();
+    for (int i = 0; i < 4; i++) begin
+      dests.push_back(idle_dest(0, dests));
+      base.push_back(model.tx_count[dests[i]]);
+      for (int n = 0; n <= i % 2; n++) begin
+        store_push(dests[i], 0);
+      end
+    end
+    rx_traffic_on = 1;
+    tick(100);
+    traffic_off();
+    foreach (dests[i]) begin
+      if (model.tx_count[dests[i]] != base[i] + 1 + i % 2 || model.tx_plane[dests[i]] == 0) begin
+        fail($sformatf("destination %0d sent %0d stores and is on plane %0d after plane 0 was disabled while idle",
+                       dests[i], model.tx_count[dests[i]] - base[i], model.tx_plane[dests[i]]));
+      end
+    end
+    mask_write(PLANES_ALL);
+  endtask
+
+  task automatic test_plane_mask();
+    logic [31:0] patterns [4] = '{32'h0000_005A, 32'hFFFF_FFA5, 32'h0000_000F, 32'hFFFF_FF3E};
+
+    start_up();
+    configure(STOP, 1, SWITCH_GAP, RESET_MARGIN);
+
+    // Register fields
+    foreach (patterns[i]) begin
+      cfg_write(REG_CTRL, patterns[i]);
+      cfg_check(REG_CTRL);
+      u_ahb.idle(SNAPSHOT_WAIT);
+      take_snapshot();
+      check_status();
+    end
+    cfg_write(REG_CTRL, ctrl_word(1, PLANES_ALL));
+    u_ahb.idle(SNAPSHOT_WAIT);
+    take_snapshot();
+
+    // Switch decision
+    mask_matrix();
+    mask_off_cases();
+    busy_case(2);
+    marker_full(3);
+    pending_case();
+
+    // Writes in traffic and while idle
+    mid_traffic();
+    idle_write();
+    $display("plane_mask: %0d switches, %0d away from a disabled plane, %0d of them busy",
+             model.switches, model.forced_switches, model.forced_busy);
+    finish_test();
+  endtask
+
+  // ==========================================================================
+  // Run: plane_reset
+  // ==========================================================================
+
+  // The registers other than CTRL keep their defaults, so that a
+  // configuration reset changes only the mask in the registers.
+  task automatic test_plane_reset();
+    ahb_request_t requests [$];
+    logic [31:0]  rdata    [$];
+    logic [31:0]  data;
+    int           stores_before;
+    int           markers_before;
+    int           dests [$];
+    int           dest;
+
+    start_up();
+    configure(RESET_STOP_ID, 1, RESET_IDLE_GAP, RESET_MARGIN, all_but(2));
+    check_status();
+    stores_before = model.plane_stores[2];
+
+    all_sources();
+    some_dests(16);
+    rx_rate           = 50;
+    rx_switch_percent = 5;
+    tx_rate           = 60;
+    rx_traffic_on     = 1;
+    tx_traffic_on     = 1;
+    for (int p = 0; p < NUM_PLANES; p++) begin
+      routers[p].return_delay[0] = 2 + 3 * p;
+    end
+    tick(300);
+
+    // Configuration reset in traffic, STATUS and CTRL read in the first cycle
+    config_reset_assert();
+    config_reset_release();
+    requests.push_back(ahb_read(REG_STATUS));
+    requests.push_back(ahb_read(REG_CTRL));
+    u_ahb.run(requests, rdata);
+    if (rdata[0] !== 32'h0) fail($sformatf("STATUS reads %h in the first cycle after configuration reset", rdata[0]));
+    if (rdata[1] !== RESET_CTRL) fail($sformatf("CTRL reads %h in the first cycle after configuration reset", rdata[1]));
+    tick(300);
+    check_status();
+
+    // A write of MARGIN alone carries the default mask
+    snapshot_write(REG_MARGIN, RESET_MARGIN);
+    check_status();
+    if (model.plane_stores[2] != stores_before) begin
+      fail($sformatf("disabled plane 2 carried %0d stores before the write of MARGIN",
+                     model.plane_stores[2] - stores_before));
+    end
+    traffic_off();
+    `MNI_WAIT(credits_home(), 400, "the credits to come home")
+    stores_before = model.plane_stores[2];
+    for (int i = 0; i < 4; i++) begin
+      dests.push_back(idle_dest(2, dests));
+      store_push(dests[i], 0);
+    end
+    wait_quiet();
+    if (model.plane_stores[2] - stores_before != dests.size()) begin
+      fail($sformatf("plane 2 carried %0d of %0d stores to its destinations after the write of MARGIN",
+                     model.plane_stores[2] - stores_before, dests.size()));
+    end
+
+    // Configuration reset in traffic, CTRL rewritten in the first cycle
+    mask_write(all_but(0));
+    stores_before = model.plane_stores[0];
+    rx_traffic_on = 1;
+    tx_traffic_on = 1;
+    tick(200);
+    config_reset_assert();
+    config_reset_release();
+    cfg_write(REG_CTRL, ctrl_word(1, all_but(0)));
+    take_snapshot();
+    cfg_check(REG_CTRL);
+    tick(300);
+    check_status();
+    traffic_off();
+    if (model.plane_stores[0] != stores_before) begin
+      fail($sformatf("disabled plane 0 carried %0d stores across a configuration reset",
+                     model.plane_stores[0] - stores_before));
+    end
+
+    // Mesh reset in traffic with plane 1 disabled, CTRL read in the first cycle
+    mask_write(all_but(1));
+    stores_before = model.plane_stores[1];
+    rx_traffic_on = 1;
+    tx_traffic_on = 1;
+    tick(200);
+    tx_traffic_on = 0;
+    reset_flits   = 1;
+    reset_vc_mode = 2;
+    mesh_reset_assert();
+    reset_flits   = 0;
+    mesh_reset_release();
+    u_ahb.read(REG_CTRL, data);
+    if (data !== ctrl_word(1, all_but(1))) fail($sformatf("CTRL reads %h in the first cycle after mesh reset", data));
+    `MNI_WAIT(mesh_up, READY_LIMIT + 10, "st_ready after mesh reset")
+    $display("plane_reset: st_ready rose %0d cycles after mesh reset", ready_cycle - release_cycle);
+
+    // First stores, inside the idle gap, to destinations of every plane
+    markers_before = model.plane_markers[1];
+    dests.delete();
+    for (int i = 0; i < 3 * NUM_PLANES; i++) begin
+      dest = 4 * (3 + i) + i % NUM_PLANES;
+      dests.push_back(dest);
+      store_push(dest, 0);
+    end
+    `MNI_WAIT(store_queue.size() == 0 && model.tx_quiet(), 100, "the first stores after mesh reset")
+    foreach (dests[i]) begin
+      dest = dests[i];
+      if (model.tx_count[dest] != 1 || model.tx_last[dest] - 1 >= release_cycle + model.idle_gap) begin
+        fail($sformatf("first store to %0d decided %0d cycles after mesh reset, gap %0d", dest,
+                       model.tx_last[dest] - 1 - release_cycle, model.idle_gap));
+      end
+      if (model.tx_plane[dest] == 1 || (dest % NUM_PLANES != 1 && model.tx_plane[dest] != dest % NUM_PLANES)) begin
+        fail($sformatf("first store to %0d left on plane %0d", dest, model.tx_plane[dest]));
+      end
+    end
+    if (model.plane_markers[1] - markers_before < 3) begin
+      fail($sformatf("disabled plane 1 sent %0d markers for the 3 destinations that start on it",
+                     model.plane_markers[1] - markers_before));
+    end
+    rx_traffic_on = 1;
+    tx_traffic_on = 1;
+    tick(300);
+    traffic_off();
+    check_status();
+    if (model.plane_stores[1] != stores_before) begin
+      fail($sformatf("disabled plane 1 carried %0d stores across a mesh reset", model.plane_stores[1] - stores_before));
+    end
+    finish_test();
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2216,6 +2768,8 @@
       "errors":       begin watchdog = 20000; test_errors();       end
       "idle":         begin watchdog = 20000; test_idle();         end
       "random":       begin watchdog = 30000; test_random();       end
+      "plane_mask":   begin watchdog = 40000; test_plane_mask();   end
+      "plane_reset":  begin watchdog = 20000; test_plane_reset();  end
       default: begin
         $error("unknown test %s", test_name);
         $display("BENCH FAIL");
diff -ruN a/tb/mni_reference_model.sv b/tb/mni_reference_model.sv
--- a/tb/mni_reference_model.sv
+++ b/tb/mni_reference_model.sv
@@ -51,11 +51,13 @@
   localparam logic [11:0] REG_SWITCHES   = 12'h018;
   localparam logic [11:0] REG_STATUS     = 12'h01C;
 
-  localparam logic [31:0] RESET_CTRL     = 32'h1;
+  localparam logic [31:0] RESET_CTRL     = 32'hF1;
   localparam logic [31:0] RESET_STOP_ID  = 32'h0;
   localparam logic [31:0] RESET_IDLE_GAP = 32'h100;
   localparam logic [31:0] RESET_MARGIN   = 32'h4;
 
+  localparam logic [3:0]  PLANES_ALL     = 4'hF;
+
   // ==========================================================================
   // Types
   // ==========================================================================
@@ -153,9 +155,13 @@
     return {$urandom(), $urandom()};
   endfunction
 
+  function automatic logic [31:0] ctrl_word(bit switch_en, logic [3:0] plane_en);
+    return {24'b0, plane_en, 3'b0, switch_en};
+  endfunction
+
   function automatic logic [31:0] register_mask(logic [11:0] addr);
     case (addr[11:2])
-      10'd0:   return 32'h0000_0001;
+      10'd0:   return 32'h0000_00F1;
       10'd1:   return 32'h0000_00FF;
       10'd2:   return 32'h0000_FFFF;
       10'd3:   return 32'h0000_000F;
@@ -174,6 +180,11 @@
     bit          switch_en;
     int          idle_gap;
     int          margin;
+    logic [3:0]  plane_en;
+
+    // Mask of the snapshot before, while a new one may be on its way
+    logic [3:0]  plane_en_previous;
+    bit          mask_window;
 
     // Configuration registers of the hclk domain
     logic [31:0] registers [4];
@@ -225,6 +236,12 @@
     int          switch_dest;
     int          switch_from;
 
+    // Flits sent per plane, and switches away from a disabled plane
+    int          plane_stores     [NUM_PLANES];
+    int          plane_markers    [NUM_PLANES];
+    int          forced_switches;
+    int          forced_busy;
+
     // Figures
     int          pass_latency_max;
     int          marker_latency_max;
@@ -240,6 +257,12 @@
       latency_check = 0;
       drain_check   = 0;
       measure       = 0;
+      for (int p = 0; p < NUM_PLANES; p++) begin
+        plane_stores[p]  = 0;
+        plane_markers[p] = 0;
+      end
+      forced_switches = 0;
+      forced_busy     = 0;
       reset_registers();
       snapshot();
       reset_mesh();
@@ -275,7 +298,7 @@
         10'd4:   return saturate(rx_errors);
         10'd5:   return saturate(ack_errors);
         10'd6:   return saturate(switches);
-        10'd7:   return {31'b0, mesh_ready};
+        10'd7:   return {24'b0, plane_en, 3'b0, mesh_ready};
         default: return 32'h0;
       endcase
     endfunction
@@ -286,6 +309,7 @@
 
     function void snapshot();
       switch_en = registers[0][0];
+      plane_en  = registers[0][7:4];
       stop_id   = registers[1];
       idle_gap  = registers[2];
       margin    = registers[3];
@@ -330,6 +354,12 @@
       end
       ack_events.delete();
 
+      // The mesh copy of the mask restarts with every plane, until the
+      // snapshot that the reset asks for
+      plane_en          = PLANES_ALL;
+      plane_en_previous = PLANES_ALL;
+      mask_window       = 0;
+
       rx_errors    = 0;
       ack_errors   = 0;
       switches     = 0;
@@ -621,20 +651,74 @@
       end
     endfunction
 
+    // What is wrong with a store's plane and epoch under the given mask, or
+    // an empty string
+    function string judge(logic [3:0] mask, int dest, int plane, int epoch, int credits [NUM_PLANES],
+                          longint idle, bit idle_known, output bit forced);
+      int  current;
+      int  target;
+      int  next;
+      int  usable [NUM_PLANES];
+      bit  allowed;
+      bit  must;
+      bit  may;
+      bit  switched;
+
+      current = tx_plane[dest];
+      next    = (tx_epoch[dest] + 1) % 4;
+      forced  = switch_en && mask != 0 && !mask[current] && !tx_pending[dest];
+      for (int p = 0; p < NUM_PLANES; p++) begin
+        usable[p] = mask[p] ? credits[p] : 0;
+      end
+
+      // Disabled current plane
+      if (forced) begin
+        target = -1;
+        for (int p = 0; p < NUM_PLANES; p++) begin
+          if (mask[p] && (target < 0 || usable[p] > usable[target])) target = p;
+        end
+        must = 1;
+        may  = 1;
+
+      // Enabled current plane, disabled planes without credits
+      end else begin
+        target = current;
+        for (int p = 0; p < NUM_PLANES; p++) begin
+          if (usable[p] > usable[target]) target = p;
+        end
+        allowed = switch_en && mask != 0 && !tx_pending[dest] && target != current &&
+                  usable[target] >= usable[current] + margin;
+        must    = allowed && idle >= idle_gap && idle_known && markers[current].size() == 0;
+        may     = allowed && (idle >= idle_gap || !idle_known);
+      end
+
+      switched = plane != current || epoch != tx_epoch[dest];
+      if (switched && (!may || plane != target || epoch != next)) begin
+        return $sformatf("store to %0d left on plane %0d epoch %0d; expected plane %0d epoch %0d%s",
+                         dest, plane, epoch, current, tx_epoch[dest],
+                         may ? $sformatf(" or plane %0d epoch %0d", target, next) : "");
+      end
+      if (!switched && must) begin
+        return $sformatf("store to %0d stayed on %s plane %0d; a switch to plane %0d was due",
+                         dest, forced ? "disabled" : "its", plane, target);
+      end
+      return "";
+    endfunction
+
     function void tx_store(int plane, flit_t flit, longint cycle);
       int        dest;
       int        current;
-      int        target;
       int        next;
       int        credits [NUM_PLANES];
       longint    decided;
       longint    idle;
       bit        idle_known;
-      bit        allowed;
-      bit        must;
-      bit        may;
+      bit        forced;
+      bit        previous_forced;
       bit        switched;
       bit        pending;
+      string     message;
+      string     previous_message;
       tx_store_t want;
 
       dest    = flit_dest(flit);
@@ -665,11 +749,7 @@
         credits[p] = PEER_CREDITS_VC0 - credit_sent[p] + credit_back[p] - credit_back_last[p];
       end
       current = tx_plane[dest];
-      target  = current;
-      for (int p = 0; p < NUM_PLANES; p++) begin
-        if (credits[p] > credits[target]) target = p;
-      end
-      next = (tx_epoch[dest] + 1) % 4;
+      next    = (tx_epoch[dest] + 1) % 4;
 
       if (tx_stamped[dest]) begin
         idle       = decided - tx_stamp[dest];
@@ -679,29 +759,37 @@
         idle_known = (idle > idle_gap + STAMP_SLACK) || (idle < idle_gap - STAMP_SLACK);
       end
 
-      allowed = switch_en && !tx_pending[dest] && target != current &&
-                credits[target] >= credits[current] + margin;
-      must    = allowed && idle >= idle_gap && idle_known && markers[current].size() == 0;
-      may     = allowed && (idle >= idle_gap || !idle_known);
-
       pending  = tx_pending[dest];
       switched = plane != current || flit_epoch(flit) != tx_epoch[dest];
       if (pending && !switched && tx_quota[dest] >= QUOTA_LINES) begin
         fail($sformatf("cycle %0d: store %0d to %0d left while its switch was pending",
                        cycle, tx_quota[dest] + 1, dest));
       end
+
+      // While a new mask is on its way either one may decide, and the first
+      // decision that only the new one explains shows that it has arrived.
+      message = judge(plane_en, dest, plane, flit_epoch(flit), credits, idle, idle_known, forced);
+      if (mask_window) begin
+        previous_message = judge(plane_en_previous, dest, plane, flit_epoch(flit), credits, idle, idle_known,
+                                 previous_forced);
+        if (message != "" && previous_message == "") begin
+          message = "";
+          forced  = previous_forced;
+        end else if (message == "" && previous_message != "") begin
+          mask_window = 0;
+        end
+      end
       apply_acks(decided);
 
+      if (message != "") begin
+        fail($sformatf("cycle %0d: %s (mask %b, credits %0d %0d %0d %0d, idle %0d, pending %0d)",
+                       cycle, message, plane_en, credits[0], credits[1], credits[2], credits[3], idle, pending));
+        if (switched) return;
+      end
+
       if (switched) begin
-        if (!may || plane != target || flit_epoch(flit) != next) begin
-          fail($sformatf("cycle %0d: store to %0d left on plane %0d epoch %0d; expected plane %0d epoch %0d%s (credits %0d %0d %0d %0d, idle %0d, pending %0d)",
-                         cycle, dest, plane, flit_epoch(flit), current, tx_epoch[dest],
-                         may ? $sformatf(" or plane %0d epoch %0d", target, next) : "",
-                         credits[0], credits[1], credits[2], credits[3], idle, pending));
-          return;
-        end
         markers[current].push_back('{dest: dest, epoch: next, decided: decided});
-        tx_plane[dest]   = target;
+        tx_plane[dest]   = plane;
         tx_epoch[dest]   = next;
         tx_pending[dest] = 1;
         tx_quota[dest]   = 1;
@@ -709,17 +797,18 @@
         switch_cycle     = cycle;
         switch_dest      = dest;
         switch_from      = current;
-      end else begin
-        if (must) begin
-          fail($sformatf("cycle %0d: store to %0d stayed on plane %0d; a switch to plane %0d was due (credits %0d %0d %0d %0d, idle %0d)",
-                         cycle, dest, plane, target, credits[0], credits[1], credits[2], credits[3], idle));
+        if (forced) begin
+          forced_switches++;
+          if (idle < idle_gap) forced_busy++;
         end
+      end else begin
         if (tx_pending[dest]) tx_quota[dest]++;
       end
       tx_stamp[dest]   = decided;
       tx_stamped[dest] = 1;
       tx_count[dest]++;
       tx_last[dest]    = cycle;
+      plane_stores[plane]++;
 
       // A queued marker holds back the stores of its plane
       for (int i = 0; i < markers[plane].size(); i++) begin
@@ -748,6 +837,7 @@
         return;
       end
       markers[plane].delete(found);
+      plane_markers[plane]++;
       if (flit[DATA_BITS-1:0] !== '0) begin
         fail($sformatf("cycle %0d: marker to %0d on plane %0d carries line bits", cycle, dest, plane));
       end
diff -ruN a/tb/tb.mk b/tb/tb.mk
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -5,7 +5,7 @@
 
 TB_TOP      := mistelbach_ni_tb
 TB_FILES    := tb/mni_reference_model.sv tb/mni_tb_agents.sv tb/mni_tb_ahb_master.sv tb/mistelbach_ni_tb.sv
-TB_RUNS     := workload switch epoch_loop drain_queue mesh_reset cfg_reset backpressure errors idle random
+TB_RUNS     := workload switch epoch_loop drain_queue mesh_reset cfg_reset backpressure errors idle random plane_mask plane_reset
 TB_DIR      := build/tb
 TB_THREADS  := 2
 TB_PERIOD   := 0.6667
