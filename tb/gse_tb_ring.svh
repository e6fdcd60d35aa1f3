// Index ring monitors

  // Set by the cases whose host meets the conditions of the indexed bounds
  bit ring_bounds = 1'b0;

  // Index line round trips, edge of the request to edge of the response
  longint idx_request_cycle[128];
  int idx_round_trip_max = 0;

  // Indexed element requests (direction 0) and writes (direction 1) on the host lanes
  longint indexed_first[2] = '{-1, -1};
  longint indexed_last[2] = '{-1, -1};
  longint scatter_first_cycles[$];
  longint scatter_first_reads[$];

  // Last cycle with an active indexed descriptor of each direction
  longint indexed_active_last[2] = '{-100000, -100000};

  longint write_dry_last = -1;
  PacketRecord last_packet = null;
  int packets_checked = 0;

  // Error responses to lines that a change of hands has discarded
  bit discard_errors_armed = 1'b0;
  int discard_errors_sent = 0;
  int discard_holds = 0;
  bit idx_held[128];

  // Set from the release of held responses until the index lane has caught up with its due responses
  bit idx_backlog = 1'b0;

  // A check named by +wrong=NAME runs against a deliberately wrong expectation, so that it can be seen to fail
  string wrong_name = "";
  bit wrong_noted = 1'b0;

  function bit wrong_is(string name);
    if (name == "" || wrong_name != name)
      return 1'b0;
    if (!wrong_noted)
      $display("BENCH note: %s runs against a deliberately wrong expectation", name);
    wrong_noted = 1'b1;
    return 1'b1;
  endfunction

  function int expectation(string name, int value, int wrong_value);
    if (!wrong_is(name))
      return value;
    $display("BENCH note: %s expects %0d instead of %0d", name, wrong_value, value);
    return wrong_value;
  endfunction

  // L: the longest index round trip seen, and never less than the host's own setting. A credit held back to the
  // cycle after its answer adds that cycle.
  function int ring_round_trip();
    int configured;
    int measured;
    configured = (idx_block > 0) ? idx_block_trip : idx_lat_max + 1 + idx_credit_lag;
    measured = idx_round_trip_max + idx_credit_lag;
    return (measured > configured) ? measured : configured;
  endfunction

  // The bounds need every credit back with its response and at least four index credits
  function bit ring_host_ok();
    return credit_pct == 100 && idx_cap >= 4;
  endfunction

  function void ring_restart();
    idx_round_trip_max = 0;
    scatter_first_cycles.delete();
    scatter_first_reads.delete();
    packets_checked = 0;
  endfunction

  function void ring_core_reset();
    for (int dir = 0; dir < 2; dir++) begin
      indexed_first[dir] = -1;
      indexed_last[dir] = -1;
    end
    last_packet = null;
  endfunction

  // Note an indexed request or write; a first one comes after a reset or more than 1,024 cycles without one
  function void indexed_note(int dir);
    if (indexed_last[dir] < 0 || core_cycle - indexed_last[dir] - 1 > 1024) begin
      indexed_first[dir] = core_cycle;
      if (dir == 1) begin
        scatter_first_cycles.push_back(core_cycle);
        scatter_first_reads.push_back(count_rd_elements);
      end
      if (trace)
        $display("TRACE %0d first indexed %s", core_cycle, choose(dir, "write", "read"));
    end
    indexed_last[dir] = core_cycle;
  endfunction

  function void ring_watch();
    for (int c = 0; c < 16; c++)
      if (ctx_desc[c] != null)
        if (ctx_desc[c].indexed)
          indexed_active_last[ctx_desc[c].scatter] = core_cycle;
    for (int l = 0; l < 4; l++)
      if (wr_held[l] == 0)
        write_dry_last = core_cycle;
  endfunction

  // Scatter packets in arrival order; only packets that write something can be a previous packet
  function void packet_accepted(Desc d);
    PacketRecord r;
    if (d.packets_in >= d.packets.size())
      return;
    r = d.packets[d.packets_in];
    d.packets_in++;
    r.accept_cycle = core_cycle;
    r.previous = last_packet;
    if (r.first_ordinal >= 0)
      last_packet = r;
  endfunction

  function void packet_written(Desc d);
    PacketRecord r;
    d.writes_seen++;
    while (d.packets_watched < d.packets_in) begin
      r = d.packets[d.packets_watched];
      if (r.first_ordinal < 0) begin
        d.packets_watched++;
        continue;
      end
      if (r.first_write_cycle < 0) begin
        if (d.writes_seen <= r.first_ordinal)
          return;
        r.first_write_cycle = core_cycle;
        packet_start_check(d, r);
      end
      if (d.writes_seen <= r.last_ordinal)
        return;
      r.last_write_cycle = core_cycle;
      d.packets_watched++;
    end
  endfunction

  // First element write of an indexed scatter packet: 2L + 32 after the later of its first beat and the
  // previous packet's last write with no indexed gather active from 2,048 cycles before, else 6L + 56
  function void packet_start_check(Desc d, PacketRecord r);
    int trip;
    bit gather_near;
    r.anchor_cycle = r.accept_cycle;
    if (r.previous != null)
      if (r.previous.last_write_cycle > r.anchor_cycle)
        r.anchor_cycle = r.previous.last_write_cycle;
    if (!ring_bounds || !d.indexed || !ring_host_ok() || r.accept_cycle < 0)
      return;
    if (r.previous != null)
      if (r.previous.last_write_cycle < 0)
        return;
    if (write_dry_last >= r.anchor_cycle) begin
      $display("BENCH note: scatter id %0d packet %0d not held to its start bound, a write lane ran out of credits",
               d.id, r.index);
      return;
    end
    trip = ring_round_trip();
    gather_near = indexed_active_last[0] >= r.anchor_cycle - 2048;
    r.bound = gather_near ? 6 * trip + 56 : 2 * trip + 32;
    if (d.bound_name != "")
      r.bound = expectation(d.bound_name, r.bound, d.bound_wrong);
    packets_checked++;
    note_check();
    if (core_cycle - r.anchor_cycle > r.bound)
      fail($sformatf("scatter id %0d packet %0d: first element write %0d cycles after its start, bound %0d (L %0d, %s)",
                     d.id, r.index, core_cycle - r.anchor_cycle, r.bound, trip,
                     choose(gather_near, "indexed gather within 2,048 cycles", "no indexed gather within 2,048 cycles")));
  endfunction

  // A change of hands that a lapsed want causes takes effect 1,022 cycles after the direction's last request
  // or write
  localparam int LAPSED_CHANGE_DELAY = 1022;

  // The restart after a change of hands forms its first line address in four cycles and presents the request
  // in the fifth, when neither its row nor a credit holds it back
  localparam int RESTART_LINE_DELAY = 5;

  // A response that arrives after a change of hands, to a line presented before it, belongs to a discarded
  // line
  function bit discarded_line_error(int tag);
    longint change;
    if (!discard_errors_armed || indexed_last[1] < 0)
      return 1'b0;
    change = indexed_last[1] + LAPSED_CHANGE_DELAY;
    return idx_request_cycle[tag] <= change - 2 && core_cycle + 1 >= change + 2;
  endfunction

  // Hold the responses of lines requested in the 2L cycles before the join until after it. The gather
  // fetches its lines in bursts, and a join in a gap between them would otherwise find no line in flight.
  function bit discard_hold(int tag);
    longint change;
    if (!discard_errors_armed || indexed_last[1] < 0)
      return 1'b0;
    change = indexed_last[1] + LAPSED_CHANGE_DELAY;
    return idx_request_cycle[tag] >= change - 2 * ring_round_trip() && idx_request_cycle[tag] <= change - 2 &&
           core_cycle + 1 < change + 2;
  endfunction

  function bit idx_due_waiting();
    for (int t = 0; t < 128; t++)
      if (pend_valid[IDX_LANE][t] && pend_due[IDX_LANE][t] <= core_cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  // Expect, wrongly, that a discarded line's error reaches the gather whose offsets it holds
  function void discarded_error_wrong(longint unsigned line);
    for (int c = 0; c < 16; c++) begin
      Desc d;
      d = ctx_desc[c];
      if (d == null)
        continue;
      if (d.scatter || !d.indexed)
        continue;
      for (int j = 0; j < d.n; j++)
        if (((d.index + longint'(j) * (d.wide ? 8 : 4)) >> 5) == line)
          d.err_count++;
    end
  endfunction
