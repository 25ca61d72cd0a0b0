// ============================================================================
// mni_reference_model.sv
// Reference model of the Mistelbach-NI ports
// ============================================================================

package mni_reference_model;

  import mni_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int SLICES         = 4;
  localparam int QUOTA_LINES    = quota(SLICES);
  localparam int HEADER_LSB     = DATA_BITS + ECC_BITS;
  localparam int INIT_CYCLES    = 128;
  localparam int PASS_LIMIT     = 5;
  localparam int MARKER_LIMIT   = 7;
  localparam int COUNTER_MAX    = 65535;

  // An acknowledgement presented in cycle a is applied at the edge that ends
  // cycle a + ACK_APPLY: a decision in that cycle still sees the switch
  // pending, and the acknowledgement goes ahead of that decision's update.
  localparam int ACK_APPLY      = 1;

  // The cycle stamp starts near the end of the mesh reset, so the idle time
  // of a destination not sent to since is only known to within this slack.
  localparam int STAMP_SLACK    = 2;

  localparam logic [7:0] LINE_MAGIC = 8'hA5;

  // Per-source tables take the size of the destination tables, a power of
  // two, because class arrays of 144 queues lose entries in Verilator 5.046.
  localparam int SOURCE_SLOTS   = NUM_DESTS;

  localparam int STATE_PASS     = 0;
  localparam int STATE_HOLDING  = 1;
  localparam int STATE_DRAINING = 2;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STOP_ID    = 12'h004;
  localparam logic [11:0] REG_IDLE_GAP   = 12'h008;
  localparam logic [11:0] REG_MARGIN     = 12'h00C;
  localparam logic [11:0] REG_RX_ERRORS  = 12'h010;
  localparam logic [11:0] REG_ACK_ERRORS = 12'h014;
  localparam logic [11:0] REG_SWITCHES   = 12'h018;
  localparam logic [11:0] REG_STATUS     = 12'h01C;

  localparam logic [31:0] RESET_CTRL     = 32'h1;
  localparam logic [31:0] RESET_STOP_ID  = 32'h0;
  localparam logic [31:0] RESET_IDLE_GAP = 32'h100;
  localparam logic [31:0] RESET_MARGIN   = 32'h4;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef logic [FLIT_BITS-1:0] flit_t;

  typedef struct {
    flit_t   flit;
    bit      error;
    bit      direct;
    bit      released;
    bit      first;
    longint  presented;
    longint  marker;
  } rx_write_t;

  typedef struct {
    flit_t   flit;
    longint  taken;
  } tx_store_t;

  typedef struct {
    int      dest;
    int      epoch;
    longint  decided;
  } marker_t;

  typedef struct {
    int      dest;
    longint  applied;
  } ack_event_t;

  // ==========================================================================
  // Flit fields
  // ==========================================================================

  function automatic flit_t make_flit(int dest, int source, logic [1:0] kind, int epoch,
                                      logic [23:0] addr, logic [19:0] tag,
                                      logic [511:0] line, logic [63:0] ecc);
    logic [7:0] dest_field;
    logic [7:0] source_field;
    logic [1:0] epoch_field;

    dest_field   = dest[7:0];
    source_field = source[7:0];
    epoch_field  = epoch[1:0];
    return {tag, addr, epoch_field, kind, source_field, dest_field, ecc, line};
  endfunction

  function automatic int flit_dest(flit_t flit);
    return int'(flit[HEADER_LSB +: 8]);
  endfunction

  function automatic int flit_source(flit_t flit);
    return int'(flit[HEADER_LSB + 8 +: 8]);
  endfunction

  function automatic int flit_type(flit_t flit);
    return int'(flit[HEADER_LSB + 16 +: 2]);
  endfunction

  function automatic int flit_epoch(flit_t flit);
    return int'(flit[HEADER_LSB + 18 +: 2]);
  endfunction

  function automatic logic [23:0] flit_addr(flit_t flit);
    return flit[HEADER_LSB + 20 +: 24];
  endfunction

  function automatic logic [19:0] flit_tag(flit_t flit);
    return flit[HEADER_LSB + 44 +: 20];
  endfunction

  function automatic string describe(flit_t flit);
    return $sformatf("dest %0d source %0d type %0d epoch %0d addr %h tag %h line %0d.%0d",
                     flit_dest(flit), flit_source(flit), flit_type(flit), flit_epoch(flit),
                     flit_addr(flit), flit_tag(flit), flit[15:8], flit[47:16]);
  endfunction

  // Lines carry a marker byte, their source and a serial number in the low
  // bits, so that a scratchpad write names the source it belongs to.
  function automatic logic [511:0] random_line(int source, int serial);
    logic [511:0] line;

    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = $urandom();
    end
    line[7:0]   = LINE_MAGIC;
    line[15:8]  = source[7:0];
    line[47:16] = serial;
    return line;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    case (addr[11:2])
      10'd0:   return 32'h0000_0001;
      10'd1:   return 32'h0000_00FF;
      10'd2:   return 32'h0000_FFFF;
      10'd3:   return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class reference_model;

    // Configuration snapshot of the mesh domain
    int          stop_id;
    bit          switch_en;
    int          idle_gap;
    int          margin;

    // Configuration registers of the hclk domain
    logic [31:0] registers [4];

    // Checking
    int          errors;
    bit          latency_check;
    bit          drain_check;
    bit          measure;
    longint      mesh_release;

    // Receive trackers, per source
    int          rx_epoch     [SOURCE_SLOTS];
    int          rx_state     [SOURCE_SLOTS];
    longint      rx_marker    [SOURCE_SLOTS];
    int          rx_region    [SOURCE_SLOTS];
    int          rx_released  [SOURCE_SLOTS];
    rx_write_t   rx_held      [SOURCE_SLOTS][$];
    rx_write_t   rx_expected  [SOURCE_SLOTS][$];
    rx_write_t   rx_faulty    [SOURCE_SLOTS][$];
    int          ack_expected [SOURCE_SLOTS][$];
    int          drain_owner  [SLICES];

    // Transmit path table, per destination
    int          tx_plane     [NUM_DESTS];
    int          tx_epoch     [NUM_DESTS];
    longint      tx_stamp     [NUM_DESTS];
    bit          tx_stamped   [NUM_DESTS];
    bit          tx_pending   [NUM_DESTS];
    int          tx_quota     [NUM_DESTS];
    int          tx_count     [NUM_DESTS];
    longint      tx_last      [NUM_DESTS];
    tx_store_t   tx_expected  [NUM_DESTS][$];
    marker_t     markers      [NUM_PLANES][$];
    ack_event_t  ack_events   [$];

    // Channel-0 credits of the transmit side
    int          credit_sent      [NUM_PLANES];
    int          credit_back      [NUM_PLANES];
    int          credit_back_last [NUM_PLANES];

    // Status counters
    int          rx_errors;
    int          ack_errors;
    int          switches;

    // Last switch, for tests that react to it
    longint      switch_cycle;
    int          switch_dest;
    int          switch_from;

    // Figures
    int          pass_latency_max;
    int          marker_latency_max;
    int          sp_count;
    longint      sp_first;
    longint      sp_last;
    int          st_count;
    longint      st_first;
    longint      st_last;

    function new();
      errors        = 0;
      latency_check = 0;
      drain_check   = 0;
      measure       = 0;
      reset_registers();
      snapshot();
      reset_mesh();
      clear_figures();
    endfunction

    function void fail(string message);
      errors++;
      $error("%s", message);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function void reset_registers();
      registers[0] = RESET_CTRL;
      registers[1] = RESET_STOP_ID;
      registers[2] = RESET_IDLE_GAP;
      registers[3] = RESET_MARGIN;
    endfunction

    function void register_write(logic [11:0] addr, logic [31:0] data);
      if (addr[11:2] < 4) begin
        registers[addr[3:2]] = data & register_mask(addr);
      end
    endfunction

    // Value a read must return; mesh_ready stands for STATUS.MESH_READY.
    function logic [31:0] register_read(logic [11:0] addr, bit mesh_ready);
      case (addr[11:2])
        10'd0, 10'd1, 10'd2, 10'd3: return registers[addr[3:2]];
        10'd4:   return saturate(rx_errors);
        10'd5:   return saturate(ack_errors);
        10'd6:   return saturate(switches);
        10'd7:   return {31'b0, mesh_ready};
        default: return 32'h0;
      endcase
    endfunction

    function logic [31:0] saturate(int count);
      return (count > COUNTER_MAX) ? COUNTER_MAX : count;
    endfunction

    function void snapshot();
      switch_en = registers[0][0];
      stop_id   = registers[1];
      idle_gap  = registers[2];
      margin    = registers[3];
    endfunction

    // ------------------------------------------------------------------------
    // Mesh reset
    // ------------------------------------------------------------------------

    function void reset_mesh();
      for (int s = 0; s < NUM_STOPS; s++) begin
        rx_epoch[s]    = 0;
        rx_state[s]    = STATE_PASS;
        rx_marker[s]   = -100;
        rx_region[s]   = 0;
        rx_released[s] = 0;
        rx_held[s].delete();
        rx_expected[s].delete();
        rx_faulty[s].delete();
        ack_expected[s].delete();
      end
      for (int k = 0; k < SLICES; k++) begin
        drain_owner[k] = -1;
      end

      for (int d = 0; d < NUM_DESTS; d++) begin
        tx_plane[d]   = d % NUM_PLANES;
        tx_epoch[d]   = 0;
        tx_stamp[d]   = 0;
        tx_stamped[d] = 0;
        tx_pending[d] = 0;
        tx_quota[d]   = 0;
        tx_count[d]   = 0;
        tx_last[d]    = -1;
        tx_expected[d].delete();
      end
      for (int p = 0; p < NUM_PLANES; p++) begin
        markers[p].delete();
        credit_sent[p]      = 0;
        credit_back[p]      = 0;
        credit_back_last[p] = 0;
      end
      ack_events.delete();

      rx_errors    = 0;
      ack_errors   = 0;
      switches     = 0;
      switch_cycle = -1;
      switch_dest  = -1;
      switch_from  = -1;
      mesh_release = 0;
    endfunction

    function void clear_figures();
      pass_latency_max   = 0;
      marker_latency_max = 0;
      sp_count           = 0;
      sp_first           = -1;
      sp_last            = -1;
      st_count           = 0;
      st_first           = -1;
      st_last            = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Receive: a flit presented at a plane port
    // ------------------------------------------------------------------------

    function void rx_present(int plane, bit vc, flit_t flit, longint cycle);
      int        source;
      int        kind;
      int        epoch;
      int        next;
      rx_write_t write;

      source = flit_source(flit);
      kind   = flit_type(flit);
      epoch  = flit_epoch(flit);

      // Channel 1
      if (vc) begin
        if (kind == TYPE_ACK) begin
          ack_events.push_back('{dest: source, applied: cycle + ACK_APPLY});
        end else begin
          ack_errors++;
        end
        return;
      end

      write = '{flit: flit, error: 0, direct: 1, released: 0, first: 0,
                presented: cycle, marker: -1};

      if (source >= NUM_STOPS) begin
        fail($sformatf("bench sent a flit from source %0d", source));
        return;
      end

      // Not a store or marker for this stop
      if ((kind != TYPE_STORE && kind != TYPE_MARKER) || flit_dest(flit) != stop_id) begin
        error_write(source, write);
        return;
      end

      // A drain is seen only by a flit decided in the cycle after its marker
      if (rx_state[source] == STATE_DRAINING && cycle > rx_marker[source] + 1) begin
        rx_state[source]  = STATE_PASS;
        rx_region[source] = 0;
      end
      next = (rx_epoch[source] + 1) % 4;

      // Marker
      if (kind == TYPE_MARKER) begin
        if (epoch != next || rx_state[source] == STATE_DRAINING) begin
          rx_errors++;
          return;
        end
        rx_epoch[source] = next;
        ack_expected[source].push_back(next);
        if (rx_state[source] == STATE_HOLDING) begin
          for (int i = 0; i < rx_held[source].size(); i++) begin
            rx_held[source][i].marker = cycle;
            rx_held[source][i].first  = (i == 0);
            rx_expected[source].push_back(rx_held[source][i]);
          end
          rx_released[source] += rx_held[source].size();
          rx_region[source]    = rx_held[source].size();
          rx_held[source].delete();
          rx_state[source]     = STATE_DRAINING;
          rx_marker[source]    = cycle;
        end
        return;
      end

      // Store of the accepted epoch
      if (epoch == rx_epoch[source]) begin
        if (rx_state[source] != STATE_DRAINING) begin
          rx_expected[source].push_back(write);
        end else if (rx_region[source] >= QUOTA_LINES) begin
          error_write(source, write);
        end else begin
          write.direct   = 0;
          write.released = 1;
          rx_region[source]++;
          rx_released[source]++;
          rx_expected[source].push_back(write);
        end
        return;
      end

      // Store of the next epoch
      if (epoch == next && rx_state[source] != STATE_DRAINING) begin
        if (rx_held[source].size() >= QUOTA_LINES) begin
          error_write(source, write);
        end else begin
          write.direct     = 0;
          write.released   = 1;
          rx_state[source] = STATE_HOLDING;
          rx_held[source].push_back(write);
        end
        return;
      end

      // Any other epoch, or the next one while draining
      error_write(source, write);
    endfunction

    // A store that broke the protocol is written when it is decided, so it
    // keeps no order with the source's held lines.
    function void error_write(int source, rx_write_t write);
      write.error = 1;
      rx_errors++;
      rx_faulty[source].push_back(write);
    endfunction

    // ------------------------------------------------------------------------
    // Receive: a store written at a scratchpad port
    // ------------------------------------------------------------------------

    function void sp_write(int port, logic [23:0] addr, logic [19:0] tag, logic [511:0] line,
                           logic [63:0] ecc, bit error, longint cycle);
      int        source;
      int        latency;
      int        owner;
      int        found;
      rx_write_t want;

      if (line[7:0] != LINE_MAGIC || line[15:8] >= NUM_STOPS) begin
        fail($sformatf("cycle %0d: port %0d wrote a line the bench never sent (%h)",
                       cycle, port, line[63:0]));
        return;
      end
      source = line[15:8];

      if (port != source % SLICES) begin
        fail($sformatf("cycle %0d: line %0d.%0d of source %0d left through port %0d",
                       cycle, source, line[47:16], source, port));
      end
      found = -1;
      for (int i = 0; i < rx_faulty[source].size(); i++) begin
        if (found < 0 && line == rx_faulty[source][i].flit[DATA_BITS-1:0]) found = i;
      end
      if (found >= 0) begin
        want = rx_faulty[source][found];
        rx_faulty[source].delete(found);
      end else if (rx_expected[source].size() == 0) begin
        fail($sformatf("cycle %0d: port %0d wrote line %0d.%0d, which is not due (held %0d)",
                       cycle, port, source, line[47:16], rx_held[source].size()));
        return;
      end else begin
        want = rx_expected[source].pop_front();
      end
      if (line != want.flit[DATA_BITS-1:0]) begin
        fail($sformatf("cycle %0d: port %0d wrote line %0d.%0d where %0d.%0d was due",
                       cycle, port, source, line[47:16], source, want.flit[47:16]));
        return;
      end
      if (addr !== flit_addr(want.flit) || tag !== flit_tag(want.flit) ||
          ecc !== want.flit[DATA_BITS +: ECC_BITS] || error !== want.error) begin
        fail($sformatf("cycle %0d: port %0d wrote line %0d.%0d, presented in cycle %0d, with addr %h tag %h ecc %h error %b, expected %h %h %h %b",
                       cycle, port, source, line[47:16], want.presented, addr, tag, ecc, error,
                       flit_addr(want.flit), flit_tag(want.flit),
                       want.flit[DATA_BITS +: ECC_BITS], want.error));
      end

      // Drains of one slice never interleave
      if (want.released) begin
        owner = drain_owner[port];
        if (drain_check && owner >= 0 && owner != source && rx_released[owner] > 0) begin
          fail($sformatf("cycle %0d: port %0d released a line of source %0d inside the drain of source %0d",
                         cycle, port, source, owner));
        end
        rx_released[source]--;
        drain_owner[port] = (rx_released[source] > 0) ? source : -1;
      end

      // Latencies
      if (want.direct) begin
        latency = int'(cycle - want.presented);
        if (latency > pass_latency_max && measure) pass_latency_max = latency;
        if (latency_check && latency > PASS_LIMIT) begin
          fail($sformatf("cycle %0d: line %0d.%0d took %0d cycles from plane to scratchpad (limit %0d)",
                         cycle, source, line[47:16], latency, PASS_LIMIT));
        end
      end
      if (want.first) begin
        latency = int'(cycle - want.marker);
        if (latency > marker_latency_max && measure) marker_latency_max = latency;
        if (latency_check && latency > MARKER_LIMIT) begin
          fail($sformatf("cycle %0d: first line of source %0d came %0d cycles after its marker (limit %0d)",
                         cycle, source, latency, MARKER_LIMIT));
        end
      end

      if (measure) begin
        if (sp_first < 0) sp_first = cycle;
        sp_last = cycle;
        sp_count++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Transmit: a store taken at the store port
    // ------------------------------------------------------------------------

    function void st_taken(logic [63:0] header, logic [511:0] line, logic [63:0] ecc, longint cycle);
      int dest;

      dest = header[7:0];
      tx_expected[dest].push_back('{flit: {header, ecc, line}, taken: cycle});
      if (measure) begin
        if (st_first < 0) st_first = cycle;
        st_last = cycle;
        st_count++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Transmit: a flit sent on a plane
    // ------------------------------------------------------------------------

    function void tx_sent(int plane, bit vc, flit_t flit, longint cycle);
      int kind;

      kind = flit_type(flit);
      if (flit_source(flit) != stop_id) begin
        fail($sformatf("cycle %0d: plane %0d sent %s with source %0d, this stop is %0d",
                       cycle, plane, describe(flit), flit_source(flit), stop_id));
      end

      if (!vc && kind == TYPE_STORE) begin
        tx_store(plane, flit, cycle);
      end else if (!vc && kind == TYPE_MARKER) begin
        tx_marker(plane, flit, cycle);
      end else if (vc && kind == TYPE_ACK) begin
        tx_ack(plane, flit, cycle);
      end else begin
        fail($sformatf("cycle %0d: plane %0d sent type %0d on channel %0d", cycle, plane, kind, vc));
      end
    endfunction

    // Credits at the end of each cycle, after every flit of the cycle
    function void tx_cycle_end(int plane, bit sent, bit returned);
      credit_sent[plane]      += sent;
      credit_back[plane]      += returned;
      credit_back_last[plane]  = returned;
    endfunction

    // Of two acknowledgements of one destination at one edge, one may clear
    // a pending switch and the other is an error
    function void apply_acks(longint upto);
      ack_event_t event_;
      bit         twin;

      while (ack_events.size() > 0 && ack_events[0].applied <= upto) begin
        event_ = ack_events.pop_front();
        twin   = 0;
        for (int i = 0; i < ack_events.size(); i++) begin
          if (ack_events[i].applied == event_.applied && ack_events[i].dest == event_.dest) begin
            ack_events.delete(i);
            twin = 1;
            break;
          end
        end
        if (twin) begin
          ack_errors++;
        end
        if (tx_pending[event_.dest]) begin
          tx_pending[event_.dest] = 0;
          tx_quota[event_.dest]   = 0;
        end else begin
          ack_errors++;
        end
      end
    endfunction

    function void tx_store(int plane, flit_t flit, longint cycle);
      int        dest;
      int        current;
      int        target;
      int        next;
      int        credits [NUM_PLANES];
      longint    decided;
      longint    idle;
      bit        idle_known;
      bit        allowed;
      bit        must;
      bit        may;
      bit        switched;
      bit        pending;
      tx_store_t want;

      dest    = flit_dest(flit);
      decided = cycle - 1;
      apply_acks(decided - 1);

      if (tx_expected[dest].size() == 0) begin
        fail($sformatf("cycle %0d: plane %0d sent a store that was never taken: %s",
                       cycle, plane, describe(flit)));
        return;
      end
      want = tx_expected[dest].pop_front();

      // Contents
      if (flit[HEADER_LSB-1:0] !== want.flit[HEADER_LSB-1:0]) begin
        fail($sformatf("cycle %0d: plane %0d sent line %0d.%0d to %0d where %0d.%0d was due",
                       cycle, plane, flit[15:8], flit[47:16], dest, want.flit[15:8], want.flit[47:16]));
        return;
      end
      if (flit[HEADER_LSB + 20 +: 44] !== want.flit[HEADER_LSB + 20 +: 44]) begin
        fail($sformatf("cycle %0d: plane %0d sent addr %h tag %h to %0d, taken with %h %h",
                       cycle, plane, flit_addr(flit), flit_tag(flit), dest,
                       flit_addr(want.flit), flit_tag(want.flit)));
      end

      // Decision in the cycle before the flit leaves
      for (int p = 0; p < NUM_PLANES; p++) begin
        credits[p] = PEER_CREDITS_VC0 - credit_sent[p] + credit_back[p] - credit_back_last[p];
      end
      current = tx_plane[dest];
      target  = current;
      for (int p = 0; p < NUM_PLANES; p++) begin
        if (credits[p] > credits[target]) target = p;
      end
      next = (tx_epoch[dest] + 1) % 4;

      if (tx_stamped[dest]) begin
        idle       = decided - tx_stamp[dest];
        idle_known = 1;
      end else begin
        idle       = decided - mesh_release;
        idle_known = (idle > idle_gap + STAMP_SLACK) || (idle < idle_gap - STAMP_SLACK);
      end

      allowed = switch_en && !tx_pending[dest] && target != current &&
                credits[target] >= credits[current] + margin;
      must    = allowed && idle >= idle_gap && idle_known && markers[current].size() == 0;
      may     = allowed && (idle >= idle_gap || !idle_known);

      pending  = tx_pending[dest];
      switched = plane != current || flit_epoch(flit) != tx_epoch[dest];
      if (pending && !switched && tx_quota[dest] >= QUOTA_LINES) begin
        fail($sformatf("cycle %0d: store %0d to %0d left while its switch was pending",
                       cycle, tx_quota[dest] + 1, dest));
      end
      apply_acks(decided);

      if (switched) begin
        if (!may || plane != target || flit_epoch(flit) != next) begin
          fail($sformatf("cycle %0d: store to %0d left on plane %0d epoch %0d; expected plane %0d epoch %0d%s (credits %0d %0d %0d %0d, idle %0d, pending %0d)",
                         cycle, dest, plane, flit_epoch(flit), current, tx_epoch[dest],
                         may ? $sformatf(" or plane %0d epoch %0d", target, next) : "",
                         credits[0], credits[1], credits[2], credits[3], idle, pending));
          return;
        end
        markers[current].push_back('{dest: dest, epoch: next, decided: decided});
        tx_plane[dest]   = target;
        tx_epoch[dest]   = next;
        tx_pending[dest] = 1;
        tx_quota[dest]   = 1;
        switches++;
        switch_cycle     = cycle;
        switch_dest      = dest;
        switch_from      = current;
      end else begin
        if (must) begin
          fail($sformatf("cycle %0d: store to %0d stayed on plane %0d; a switch to plane %0d was due (credits %0d %0d %0d %0d, idle %0d)",
                         cycle, dest, plane, target, credits[0], credits[1], credits[2], credits[3], idle));
        end
        if (tx_pending[dest]) tx_quota[dest]++;
      end
      tx_stamp[dest]   = decided;
      tx_stamped[dest] = 1;
      tx_count[dest]++;
      tx_last[dest]    = cycle;

      // A queued marker holds back the stores of its plane
      for (int i = 0; i < markers[plane].size(); i++) begin
        if (cycle > markers[plane][i].decided + 1) begin
          fail($sformatf("cycle %0d: store to %0d on plane %0d overtook the marker for %0d queued in cycle %0d",
                         cycle, dest, plane, markers[plane][i].dest, markers[plane][i].decided));
          markers[plane][i].decided = cycle;
        end
      end
    endfunction

    function void tx_marker(int plane, flit_t flit, longint cycle);
      int dest;
      int epoch;
      int found;

      dest  = flit_dest(flit);
      epoch = flit_epoch(flit);
      found = -1;
      for (int i = 0; i < markers[plane].size(); i++) begin
        if (found < 0 && markers[plane][i].dest == dest && markers[plane][i].epoch == epoch) found = i;
      end
      if (found < 0) begin
        fail($sformatf("cycle %0d: plane %0d sent a marker that no switch queued: %s",
                       cycle, plane, describe(flit)));
        return;
      end
      markers[plane].delete(found);
      if (flit[DATA_BITS-1:0] !== '0) begin
        fail($sformatf("cycle %0d: marker to %0d on plane %0d carries line bits", cycle, dest, plane));
      end
    endfunction

    function void tx_ack(int plane, flit_t flit, longint cycle);
      int source;
      int epoch;

      source = flit_dest(flit);
      if (source >= NUM_STOPS || ack_expected[source].size() == 0) begin
        fail($sformatf("cycle %0d: plane %0d sent an acknowledgement that is not due: %s",
                       cycle, plane, describe(flit)));
        return;
      end
      epoch = ack_expected[source].pop_front();
      if (flit_epoch(flit) != epoch) begin
        fail($sformatf("cycle %0d: acknowledgement to %0d carries epoch %0d, expected %0d",
                       cycle, source, flit_epoch(flit), epoch));
      end
      if (flit[DATA_BITS-1:0] !== '0) begin
        fail($sformatf("cycle %0d: acknowledgement to %0d carries line bits", cycle, source));
      end
    endfunction

    // ------------------------------------------------------------------------
    // State queries
    // ------------------------------------------------------------------------

    function bit rx_quiet();
      for (int s = 0; s < NUM_STOPS; s++) begin
        if (rx_expected[s].size() != 0 || rx_faulty[s].size() != 0 || rx_held[s].size() != 0 ||
            ack_expected[s].size() != 0) return 0;
      end
      return 1;
    endfunction

    function bit tx_quiet();
      for (int d = 0; d < NUM_DESTS; d++) begin
        if (tx_expected[d].size() != 0) return 0;
      end
      for (int p = 0; p < NUM_PLANES; p++) begin
        if (markers[p].size() != 0) return 0;
      end
      return 1;
    endfunction

    function int held_lines(int source);
      return rx_held[source].size();
    endfunction

    function bit ack_due(int source);
      return ack_expected[source].size() != 0;
    endfunction

    // Everything predicted has appeared
    function void final_check();
      for (int s = 0; s < NUM_STOPS; s++) begin
        if (rx_expected[s].size() != 0) begin
          fail($sformatf("%0d lines of source %0d never reached the scratchpad, first %0d.%0d presented in cycle %0d",
                         rx_expected[s].size(), s, s, rx_expected[s][0].flit[47:16],
                         rx_expected[s][0].presented));
        end
        if (rx_faulty[s].size() != 0) begin
          fail($sformatf("%0d faulty stores of source %0d were never written, first %0d.%0d presented in cycle %0d",
                         rx_faulty[s].size(), s, s, rx_faulty[s][0].flit[47:16], rx_faulty[s][0].presented));
        end
        if (rx_held[s].size() != 0) begin
          fail($sformatf("%0d lines of source %0d are still held for a marker", rx_held[s].size(), s));
        end
        if (ack_expected[s].size() != 0) begin
          fail($sformatf("acknowledgement of epoch %0d to source %0d was never sent",
                         ack_expected[s][0], s));
        end
      end
      for (int d = 0; d < NUM_DESTS; d++) begin
        if (tx_expected[d].size() != 0) begin
          fail($sformatf("%0d stores to %0d were taken and never sent, first taken in cycle %0d",
                         tx_expected[d].size(), d, tx_expected[d][0].taken));
        end
      end
      for (int p = 0; p < NUM_PLANES; p++) begin
        if (markers[p].size() != 0) begin
          fail($sformatf("marker for %0d epoch %0d was never sent on plane %0d",
                         markers[p][0].dest, markers[p][0].epoch, p));
        end
      end
    endfunction

  endclass

endpackage
