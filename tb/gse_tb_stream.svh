// Command, completion, ingress and egress models

  int cmd_bubble_pct = 20;
  int cpl_ready_pct = 80;
  int ing_gap_pct = 20;
  int ing_gate_delay = 64;
  int egr_ready_pct = 80;
  int egr_ready_force = -1;
  longint egr_stop_at = -1;

  // Set while only dropped packets flow
  bit ing_full_rate = 1'b0;
  int ing_fence_holds = 0;

  // Command driver
  Cmd cmd_cur = null;
  int cmd_beat = 0;
  longint cmd_last_accept_cycle = 0;

  // A descriptor for a busy context waits, with cmd_ready low, until that context is free
  Desc waiting_desc = null;

  function void start_desc(Desc d);
    d.active = 1'b1;
    d.accept_cycle = core_cycle;
    ctx_desc[d.ctx] = d;
    if (!d.scatter && (port_low_edges > 0 || port_high_edges < 13))
      d.port_hit = 1'b1;
  endfunction

  function void cmd_accepted(Cmd c);
    Desc d;
    c.accepted = 1'b1;
    cmd_last_accept_cycle = core_cycle;
    if (trace)
      $display("TRACE %0d command id %0d accepted%s", core_cycle, c.id, (c.d != null) ? $sformatf(" context %0d %s",
               c.d.ctx, c.d.scatter ? "scatter" : "gather") : "");
    d = c.d;
    if (d != null && !c.expect_reject) begin
      d.accepted = 1'b1;
      if (ctx_desc[d.ctx] != null)
        waiting_desc = d;
      else
        start_desc(d);
      return;
    end
    if (c.expect_reject) begin
      c.exp_status = ST_REJECTED;
      c.check_data = 1'b1;
      return;
    end

    // Configuration packets act on the register model
    c.exp_status = ST_CONFIG;
    c.check_data = 1'b0;
    if (c.kind == 1) begin
      c.check_data = 1'b1;
      case (c.reg_addr)
        REG_MAX_PAYLOAD: c.exp_data = reg_max_payload;
        REG_FENCE_CREDITS: c.exp_data = reg_fence_credits;
        REG_STRAY_RESPONSES: begin
          c.exp_data = reg_stray;
          reg_stray = 0;
        end
        REG_INGRESS_DROPS: begin
          c.exp_data = reg_drops;
          reg_drops = 0;
        end
        REG_CONTEXTS: begin
          c.exp_data = num_contexts;
          c.check_data = num_contexts_known;
        end
        default: c.check_data = 1'b0;
      endcase
    end else if (c.kind == 2) begin
      case (c.reg_addr)
        REG_MAX_PAYLOAD: reg_max_payload = c.value;
        REG_FENCE_CREDITS: reg_fence_credits = c.value;
        default: ;
      endcase
    end
  endfunction

  bit cmd_hold = 1'b0;

  function void cmd_sample();
    cmd_hold = 1'b0;
    if (cmd_cur != null && cmd_valid) begin
      if (cmd_ready && waiting_desc != null)
        fail($sformatf("command beat taken while descriptor id %0d waits for context %0d", waiting_desc.id,
                       waiting_desc.ctx));
      if (cmd_ready) begin
        cmd_beat++;
        if (cmd_beat == cmd_cur.beats.size()) begin
          cmd_accepted(cmd_cur);
          cmd_cur = null;
          cmd_beat = 0;
        end
      end else begin
        cmd_hold = 1'b1;
      end
    end
  endfunction

  function void cmd_drive();
    if (cmd_hold)
      return;
    if (cmd_cur == null && cmd_q.size() > 0 && (core_low_edges == 0 || core_low_edges >= 6))
      cmd_cur = cmd_q.pop_front();
    if (cmd_cur != null && !chance(cmd_bubble_pct)) begin
      cmd_valid = 1'b1;
      cmd_data = cmd_cur.beats[cmd_beat];
    end else begin
      cmd_valid = 1'b0;
      cmd_data = {rand64(), rand64()};
    end
  endfunction

  // Restart or drop the command in progress at a core reset
  function void cmd_core_reset();
    Cmd keep;
    keep = null;
    if (cmd_cur != null)
      if (cmd_cur.d == null)
        keep = cmd_cur;
    if (keep != null) begin
      cmd_beat = 0;
    end else begin
      cmd_cur = null;
      cmd_beat = 0;
    end
    cmd_q.delete();
    cmd_hold = 1'b0;
    begin
      int ids[$];
      foreach (cfg_expect[i])
        if (cfg_expect[i] != keep)
          ids.push_back(i);
      foreach (ids[k])
        cfg_expect.delete(ids[k]);
    end
  endfunction

  // Completion monitor
  function void completion_check(int ctx, int id, int st, int data);
    Desc d;
    Cmd c;
    int est;
    int esd;
    completions_seen++;
    note_check();
    if (trace)
      $display("TRACE %0d completion context %0d id %0d status %0d data %0d", core_cycle, ctx, id, st, data);
    if (st == ST_INGRESS_DROP) begin
      if (id != 0)
        fail($sformatf("INGRESS_DROP completion with id %0d", id));
      if (drop_expect[ctx].size() == 0)
        fail($sformatf("unexpected INGRESS_DROP completion for context %0d (data %0d)", ctx, data));
      else begin
        int n;
        n = drop_expect[ctx].pop_front();
        if (data != ((n > 65535) ? 65535 : n))
          fail($sformatf("INGRESS_DROP completion for context %0d: data %0d, expected %0d", ctx, data, n));
      end
      return;
    end
    if (cfg_expect.exists(id)) begin
      c = cfg_expect[id];
      cfg_expect.delete(id);
      if (!c.accepted)
        fail($sformatf("completion for id %0d before its command was accepted", id));
      else if (st != c.exp_status || (c.check_data && data != c.exp_data))
        fail($sformatf("completion id %0d%s: status %0d data %0d, expected status %0d data %0d", id,
                       (c.label != "") ? {" (", c.label, ")"} : "", st, data, c.exp_status, c.check_data ? c.exp_data : -1));
      else if (c.kind == 1 && c.reg_addr == REG_CONTEXTS && !num_contexts_known) begin
        if (data < 4 || data > 16)
          fail($sformatf("CONTEXTS reads %0d, outside 4 to 16", data));
        if (built_contexts != 0 && data != built_contexts)
          fail($sformatf("CONTEXTS reads %0d, but this build asks for %0d contexts", data, built_contexts));
        num_contexts = data;
        num_contexts_known = 1'b1;
      end
      return;
    end
    d = ctx_desc[ctx];
    if (d == null) begin
      fail($sformatf("unexpected completion context %0d id %0d status %0d data %0d", ctx, id, st, data));
      return;
    end
    if (d.id != id) begin
      fail($sformatf("unexpected completion context %0d id %0d status %0d data %0d", ctx, id, st, data));
      return;
    end
    ctx_desc[ctx] = null;
    d.completed = 1'b1;
    d.cpl_status = st;
    d.cpl_data = data;
    if (waiting_desc != null)
      if (waiting_desc.ctx == ctx) begin
        start_desc(waiting_desc);
        waiting_desc = null;
      end
    d.complete_cycle = core_cycle;
    if (d.scatter) begin
      if (d.wr_left != 0)
        fail($sformatf("scatter id %0d completed with %0d writes not issued", id, d.wr_left));
    end else begin
      if (d.rd_left != 0)
        fail($sformatf("gather id %0d completed with %0d reads not issued", id, d.rd_left));
      if (d.port_hit)
        d.lost = (d.pkts_done < d.npkt);
      else if (d.pkts_done != d.npkt)
        fail($sformatf("gather id %0d completed after %0d of %0d packets", id, d.pkts_done, d.npkt));
    end
    expected_status(d, est, esd);
    if (d.port_hit && !d.lost && est == ST_OK && st == ST_PORT_RESET && data == 0)
      return;
    if (st != est || data != esd)
      fail($sformatf("completion context %0d id %0d: status %0d data %0d, expected status %0d data %0d",
                     ctx, id, st, data, est, esd));
  endfunction

  function void cpl_sample();
    if (cmd_cpl_valid && cmd_cpl_ready) begin
      if (core_low_edges >= 4)
        return;
      completion_check(cmd_cpl_context, cmd_cpl_id, cmd_cpl_status, cmd_cpl_data);
    end
  endfunction

  function void cpl_drive();
    cmd_cpl_ready = chance(cpl_ready_pct);
  endfunction

  // Ingress driver
  IngBeat ing_cur = null;

  function void ing_sample();
    if (ing_full_rate && ing_valid && ing_cur != null) begin
      note_check();
      if (!ing_ready && !ing_cur.first)
        fail("ingress beat inside a dropped packet held back");
      else if (!ing_ready && !fenced_wait_pending())
        fail("ingress packet start of a dropped packet held back while no fenced descriptor waits for its fence");
      else if (!ing_ready)
        ing_fence_holds++;
    end
    if (ing_cur != null && ing_valid && ing_ready) begin
      if (trace && ing_cur.first)
        $display("TRACE %0d ingress packet context %0d count %0d kind %0d", core_cycle, ing_cur.ctx, ing_cur.count,
                 ing_cur.kind);
      if (ing_cur.first && ing_cur.kind == BEAT_NORMAL && ing_cur.gate != null)
        if (ing_cur.gate.fence && !ing_cur.gate.started)
          for (int l = 0; l < 4; l++)
            if (wr_held[l] != reg_fence_credits)
              fail($sformatf("ingress packet for scatter id %0d taken before its fence, lane %0d holds %0d write credits",
                             ing_cur.gate.id, l, wr_held[l]));
      if (ing_cur.first)
        fenced_gather_hold_check();
      if (ing_cur.first && ing_cur.kind == BEAT_NORMAL && ing_cur.gate != null)
        packet_accepted(ing_cur.gate);
      if (ing_cur.first && ing_cur.kind == BEAT_DROP) begin
        drop_expect[ing_cur.ctx].push_back((ing_cur.count == 0) ? 2048 : int'(ing_cur.count));
        reg_drops = (reg_drops >= 65535) ? 65535 : reg_drops + 1;
      end
      ing_cur = null;
    end
  endfunction

  // A fenced descriptor waits for its fence, as the ports show it, from the cycle after its acceptance. A
  // gather waits until its first element request, because the engine tests the fence as the first group is
  // picked, which may come well after the credits are back while other gathers are served. A scatter waits
  // until its fence is met and then has the specification's 64 cycles to take packets.
  function bit fenced_wait_pending();
    for (int c = 0; c < 16; c++) begin
      Desc d;
      d = ctx_desc[c];
      if (d == null)
        continue;
      if (!d.fence || d.started || core_cycle <= d.accept_cycle)
        continue;
      if (!d.scatter && !wrong_is("drop_hold"))
        return 1'b1;
      if (d.scatter && (d.fence_met_cycle < 0 || core_cycle <= d.fence_met_cycle + FENCE_START_LIMIT))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // No ingress packet starts while a gather waits for its fence, once the descriptor has had the
  // specification's 64 cycles to load. Each waiting gather is reported once.
  function void fenced_gather_hold_check();
    for (int c = 0; c < 16; c++) begin
      Desc d;
      d = ctx_desc[c];
      if (d == null)
        continue;
      if (d.scatter || !d.fence || d.started || d.fence_met_cycle >= 0)
        continue;
      note_check();
      if (core_cycle > d.accept_cycle + FENCE_START_LIMIT && !d.hold_reported) begin
        d.hold_reported = 1'b1;
        fail($sformatf("ingress packet for context %0d started %0d cycles after fenced gather id %0d was accepted, before its fence was met",
                       ing_cur.ctx, core_cycle - d.accept_cycle, d.id));
      end
    end
  endfunction

  function bit ing_gate_open(IngBeat b);
    if (b.not_before > core_cycle)
      return 1'b0;
    if (b.gate == null)
      return 1'b1;
    return b.gate.active && core_cycle >= b.gate.accept_cycle + ing_gate_delay;
  endfunction

  function void ing_drive();
    if (ing_cur != null)
      return;
    if (ing_q.size() > 0 && (core_low_edges == 0 || core_low_edges >= 6))
      if (ing_gate_open(ing_q[0]) && !chance(ing_gap_pct))
        ing_cur = ing_q.pop_front();
    ing_valid = (ing_cur != null);
    if (ing_cur != null) begin
      ing_data = ing_cur.data;
      ing_first = ing_cur.first;
      ing_last = ing_cur.last;
      ing_context = ing_cur.ctx;
      ing_count = ing_cur.count;
    end else begin
      ing_data = rand256();
      ing_first = 1'(rand64());
      ing_last = 1'(rand64());
      ing_context = 4'(rand64());
      ing_count = 12'(rand64());
    end
  endfunction

  // Keep only the rest of a packet cut by a core reset
  function void ing_core_reset();
    IngBeat keep[$];
    bit mid;
    mid = 1'b0;
    if (ing_cur != null) begin
      if (ing_cur.first) begin
        ing_cur.kind = BEAT_DROP;
        ing_cur.gate = null;
        keep.push_back(ing_cur);
        ing_cur = null;
        mid = 1'b1;
      end else begin
        ing_cur.kind = BEAT_CUT;
        keep.push_back(ing_cur);
        ing_cur = null;
        mid = !keep[0].last;
      end
    end else if (ing_q.size() > 0) begin
      mid = !ing_q[0].first;
    end
    while (mid && ing_q.size() > 0) begin
      IngBeat b;
      if (ing_q[0].first)
        break;
      b = ing_q.pop_front();
      b.kind = BEAT_CUT;
      if (keep.size() > 0)
        if (keep[0].kind == BEAT_DROP)
          b.kind = BEAT_DROP;
      keep.push_back(b);
    end
    ing_q = keep;
  endfunction

  // Egress fabric model
  bit     fab_in_packet = 1'b0;
  Desc    fab_desc = null;
  int     fab_pkt = 0;
  int     fab_beat = 0;
  int     fab_beats = 0;
  bit     fab_fill = 1'b0;
  bit     fab_poison = 1'b0;
  longint core_reset_port_mark = -1000;
  longint egr_beats_seen = 0;
  bit     rr_check = 1'b0;
  int     rr_last_ctx = -1;

  // Egress packets in arrival order, kept while a case watches the turns of gather contexts
  bit     turn_watch = 1'b0;
  Desc    turn_desc[$];
  int     turn_packet[$];

  function bit core_in_reset_view();
    return core_low_edges > 0 || core_high_edges <= 4;
  endfunction

  function void fabric_header(bit [255:0] data, bit last);
    int id;
    int p;
    Desc d;
    bit [255:0] h;
    packets_seen++;
    note_check();
    id = data[79:64];
    p = data[127:112];
    fab_in_packet = 1'b1;
    fab_beat = 0;
    fab_fill = 1'b0;
    fab_pkt = p;
    fab_beats = (data[94:88] == 0) ? 64 : int'(data[94:88]);
    fab_desc = null;
    if (last)
      fail($sformatf("egress header of id %0d carries egr_last", id));
    if (core_in_reset_view() && egr_offer_cycle > core_reset_port_mark + 8)
      fail($sformatf("egress header id %0d packet %0d sent while the core side is in reset", id, p));
    if (!by_id.exists(id)) begin
      fail($sformatf("egress header with unknown id %0d: %h", id, data));
      return;
    end
    d = by_id[id];
    if (d.scatter) begin
      fail($sformatf("egress header for scatter id %0d", id));
      return;
    end
    if (d.discarded && egr_offer_cycle > core_reset_port_mark + 8)
      fail($sformatf("egress header for id %0d, discarded by a core reset", id));
    if (d.completed && !d.port_hit)
      fail($sformatf("egress packet %0d of id %0d after its completion", p, id));
    if (p >= d.npkt || p < d.next_pkt) begin
      fail($sformatf("egress packet number %0d of id %0d, expected %0d of %0d", p, id, d.next_pkt, d.npkt));
      return;
    end
    if (p > d.next_pkt && !d.port_hit && !d.discarded)
      fail($sformatf("egress packets %0d to %0d of id %0d missing", d.next_pkt, p - 1, id));
    h = expected_header(d, p);
    if (data != h) begin
      fail($sformatf("egress header id %0d packet %0d: got %h expected %h", id, p, data, h));
      return;
    end
    // Contexts served before, with packets left, must not be passed over
    if (rr_check && rr_last_ctx >= 0) begin
      int want;
      want = -1;
      for (int k = 1; k <= 16 && want < 0; k++) begin
        int c;
        c = (rr_last_ctx + k) % 16;
        if (c == d.ctx)
          want = c;
        else if (ctx_desc[c] != null)
          if (!ctx_desc[c].scatter && ctx_desc[c].next_pkt < ctx_desc[c].npkt && ctx_desc[c].rr_seen > 0)
            want = c;
      end
      if (want != d.ctx)
        fail($sformatf("round robin: packet from context %0d after context %0d, expected context %0d",
                       d.ctx, rr_last_ctx, want));
    end
    rr_last_ctx = d.ctx;
    d.rr_seen++;
    fab_desc = d;
    fab_poison = packet_poisoned(d, p);
    d.next_pkt = p + 1;
    if (turn_watch) begin
      turn_desc.push_back(d);
      turn_packet.push_back(p);
    end
  endfunction

  function void fabric_payload(bit [255:0] data, bit last, bit error);
    bit [255:0] e;
    bit poisoned;
    Desc d;
    d = fab_desc;
    fab_beat++;
    if (d == null) begin
      if (fab_beat == fab_beats)
        fab_in_packet = 1'b0;
      return;
    end
    e = expected_beat(d, fab_pkt, fab_beat - 1, poisoned);
    note_check();
    if (d.discarded) begin
      if (data != e) begin
        if (data == '0)
          fab_fill = 1'b1;
        else
          fail($sformatf("egress id %0d packet %0d beat %0d after core reset: neither data nor fill: %h",
                         d.id, fab_pkt, fab_beat - 1, data));
      end else if (fab_fill && data != '0) begin
        fail($sformatf("egress id %0d packet %0d beat %0d: data after fill", d.id, fab_pkt, fab_beat - 1));
      end
    end else if (data != e) begin
      fail($sformatf("egress id %0d packet %0d beat %0d%s: got %h expected %h", d.id, fab_pkt, fab_beat - 1,
                     (d.case_name != "") ? {" (", d.case_name, ")"} : "", data, e));
    end
    if (fab_beat == fab_beats) begin
      if (!last)
        fail($sformatf("egress id %0d packet %0d: no egr_last on beat %0d", d.id, fab_pkt, fab_beat));
      if (d.discarded) begin
        if (fab_fill && !error)
          fail($sformatf("egress id %0d packet %0d: filled after core reset without egr_error", d.id, fab_pkt));
        if (!fab_fill && !error && fab_poison)
          fail($sformatf("egress id %0d packet %0d: poisoned packet without egr_error", d.id, fab_pkt));
      end else if (error != fab_poison) begin
        fail($sformatf("egress id %0d packet %0d: egr_error %0d, expected %0d", d.id, fab_pkt, error, fab_poison));
      end
      d.pkts_done++;
      fab_in_packet = 1'b0;
      fab_desc = null;
    end else if (last) begin
      fail($sformatf("egress id %0d packet %0d: egr_last on beat %0d of %0d", d.id, fab_pkt, fab_beat, fab_beats));
      fab_in_packet = 1'b0;
      fab_desc = null;
    end
  endfunction

  function void fabric_beat(bit [255:0] data, bit last, bit error);
    egr_beats_seen++;
    if (!fab_in_packet)
      fabric_header(data, last);
    else
      fabric_payload(data, last, error);
  endfunction

  // Drop the partial packet cut by a port reset
  function void fabric_port_reset();
    if (fab_in_packet && fab_desc != null)
      fab_desc.lost = 1'b1;
    fab_in_packet = 1'b0;
    fab_desc = null;
    rr_last_ctx = -1;
  endfunction
