// ============================================================================
// mni_tb_agents.sv
// Router, peer stop and AHB-Lite request models
// ============================================================================

package mni_tb_agents;

  import mni_pkg::*;
  import mni_reference_model::*;

  // ==========================================================================
  // AHB-Lite requests
  // ==========================================================================

  typedef struct {
    bit           select;
    logic [1:0]   trans;
    bit           ready;
    bit           write;
    logic [2:0]   size;
    logic [11:0]  addr;
    logic [31:0]  wdata;
  } ahb_request_t;

  function automatic ahb_request_t ahb_write(logic [11:0] addr, logic [31:0] data);
    return '{select: 1, trans: 2'b10, ready: 1, write: 1, size: 3'b010, addr: addr, wdata: data};
  endfunction

  function automatic ahb_request_t ahb_read(logic [11:0] addr);
    return '{select: 1, trans: 2'b10, ready: 1, write: 0, size: 3'b010, addr: addr, wdata: $urandom()};
  endfunction

  // ==========================================================================
  // Router of one plane
  // ==========================================================================

  // Sends flits toward the block under the block's credits with a credit
  // turnaround of two cycles, and takes the block's flits into buffers of
  // the peer's depth, returning each credit after a set delay. A hold keeps
  // every credit back, and `keep` the given number of them.
  class plane_router;

    int       plane;
    int       errors;

    // Toward the block
    flit_t    queue        [2][$];
    longint   not_before   [2][$];
    int       owed         [2];
    int       late         [2];
    longint   vc1_sent     [$];
    bit       vc1_timed    [$];
    bit       quiet;
    bit       out_valid;
    bit       out_vc;
    flit_t    out_flit;

    // From the block
    int       outstanding  [2];
    int       return_delay [2];
    bit       hold         [2];
    int       keep         [2];
    longint   due          [2][$];
    bit [1:0] out_credit;

    function new(int plane_index);
      plane           = plane_index;
      errors          = 0;
      return_delay[0] = 1;
      return_delay[1] = 1;
      hold[0]         = 0;
      hold[1]         = 0;
      keep[0]         = 0;
      keep[1]         = 0;
      quiet           = 0;
      reset();
    endfunction

    function void fail(string message);
      errors++;
      $error("%s", message);
    endfunction

    function int depth(int vc);
      return vc ? PEER_CREDITS_VC1 : PEER_CREDITS_VC0;
    endfunction

    // Mesh reset: buffers empty, credits full
    function void reset();
      for (int vc = 0; vc < 2; vc++) begin
        queue[vc].delete();
        not_before[vc].delete();
        due[vc].delete();
        owed[vc]        = 0;
        late[vc]        = 0;
        outstanding[vc] = 0;
      end
      vc1_sent.delete();
      vc1_timed.delete();
      out_valid  = 0;
      out_vc     = 0;
      out_flit   = '0;
      out_credit = '0;
    endfunction

    function void push(bit vc, flit_t flit, longint when);
      queue[vc].push_back(flit);
      not_before[vc].push_back(when);
    endfunction

    function int queued();
      return queue[0].size() + queue[1].size();
    endfunction

    // Sampled at the edge that ends `cycle`
    function void sample(longint cycle, bit [1:0] credit_in, bit tx_valid, bit tx_vc, bit mesh_up);
      longint sent;
      bit     timed;

      for (int vc = 0; vc < 2; vc++) begin
        if (credit_in[vc]) begin
          if (owed[vc] == 0) begin
            fail($sformatf("cycle %0d: plane %0d returned a channel-%0d credit with no flit outstanding",
                           cycle, plane, vc));
          end else begin
            owed[vc]--;
          end
        end
        late[vc] = credit_in[vc];
      end

      // Channel 1 is consumed in the cycle after arrival and credited one later
      if (credit_in[1] && vc1_sent.size() > 0) begin
        sent  = vc1_sent.pop_front();
        timed = vc1_timed.pop_front();
        if (timed && cycle != sent + 2) begin
          fail($sformatf("cycle %0d: plane %0d returned the channel-1 credit of the flit of cycle %0d",
                         cycle, plane, sent));
        end
      end
      if (mesh_up) begin
        foreach (vc1_sent[i]) begin
          if (vc1_timed[i] && cycle > vc1_sent[i] + 2) begin
            fail($sformatf("cycle %0d: plane %0d has not credited the channel-1 flit of cycle %0d",
                           cycle, plane, vc1_sent[i]));
            vc1_timed[i] = 0;
          end
        end
      end

      if (tx_valid) begin
        outstanding[tx_vc]++;
        if (outstanding[tx_vc] > depth(tx_vc)) begin
          fail($sformatf("cycle %0d: plane %0d sent on channel %0d with no credit", cycle, plane, tx_vc));
        end
        due[tx_vc].push_back(cycle + return_delay[tx_vc]);
      end
    endfunction

    // Driven for `cycle`
    function void drive(longint cycle, bit mesh_up);
      out_credit = '0;
      for (int vc = 0; vc < 2; vc++) begin
        if (!hold[vc] && outstanding[vc] > keep[vc] && due[vc].size() > 0 && due[vc][0] <= cycle) begin
          void'(due[vc].pop_front());
          outstanding[vc]--;
          out_credit[vc] = 1;
        end
      end

      out_valid = 0;
      out_vc    = 0;
      out_flit  = quiet ? '0 : {$urandom(), $urandom()};
      for (int vc = 1; vc >= 0; vc--) begin
        if (!out_valid && queue[vc].size() > 0 && not_before[vc][0] <= cycle &&
            owed[vc] + late[vc] < depth(vc)) begin
          out_valid = 1;
          out_vc    = vc[0];
          out_flit  = queue[vc].pop_front();
          void'(not_before[vc].pop_front());
          owed[vc]++;
          if (vc == 1) begin
            vc1_sent.push_back(cycle);
            vc1_timed.push_back(mesh_up);
          end
        end
      end
    endfunction

    function void release_held(int vc, longint cycle, int spacing);
      longint when;

      when = cycle;
      for (int i = 0; i < due[vc].size(); i++) begin
        due[vc][i] = when;
        when += spacing;
      end
      hold[vc] = 0;
    endfunction

  endclass

  // ==========================================================================
  // Peer stops that send to this one
  // ==========================================================================

  // Each source follows the flowlet protocol toward this stop: one plane per
  // epoch, a marker on the old plane at a switch, and at most QUOTA stores of
  // the new epoch until this stop's acknowledgement.
  class source_peers;

    int  stop_id;
    int  plane      [SOURCE_SLOTS];
    int  epoch      [SOURCE_SLOTS];
    bit  pending    [SOURCE_SLOTS];
    int  quota_used [SOURCE_SLOTS];
    int  serial     [SOURCE_SLOTS];

    function new();
      stop_id = 0;
      reset();
      for (int s = 0; s < NUM_STOPS; s++) begin
        serial[s] = 0;
      end
    endfunction

    function void reset();
      for (int s = 0; s < NUM_STOPS; s++) begin
        plane[s]      = (s / SLICES) % NUM_PLANES;
        epoch[s]      = 0;
        pending[s]    = 0;
        quota_used[s] = 0;
      end
    endfunction

    function bit can_send(int source);
      return !(pending[source] && quota_used[source] >= QUOTA_LINES);
    endfunction

    function flit_t store(int source);
      if (pending[source]) quota_used[source]++;
      return custom(source, TYPE_STORE, epoch[source], stop_id);
    endfunction

    // A store-like flit with any type, epoch and destination
    function flit_t custom(int source, logic [1:0] kind, int epoch_field, int dest);
      serial[source]++;
      return make_flit(dest, source, kind, epoch_field, random_word(), random_word(),
                       random_line(source, serial[source]), random_word());
    endfunction

    function flit_t marker(int source, int marker_epoch);
      return make_flit(stop_id, source, TYPE_MARKER, marker_epoch, '0, '0, '0, '0);
    endfunction

    // Moves the source to a new plane; returns the old plane for the marker
    function int begin_switch(int source, int new_plane);
      int old_plane;

      old_plane          = plane[source];
      plane[source]      = new_plane;
      epoch[source]      = (epoch[source] + 1) % 4;
      pending[source]    = 1;
      quota_used[source] = 0;
      return old_plane;
    endfunction

    function void ack_seen(int source, int ack_epoch);
      if (pending[source] && ack_epoch == epoch[source]) pending[source] = 0;
    endfunction

  endclass

endpackage
