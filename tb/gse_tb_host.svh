// Host memory model with read, index and write lanes

  localparam int IDX_LANE = 4;

  // Host behaviour, set by the tests
  int rd_lat_min = 4;
  int rd_lat_max = 40;
  int idx_lat_min = 4;
  int idx_lat_max = 40;
  int wr_lat_min = 1;
  int wr_lat_max = 12;
  int rd_cap = 64;
  int idx_cap = 64;
  int wr_cap = 16;
  int credit_pct = 70;
  int rsp_pct = 80;
  int grant_delay_max = 8;
  bit hold_responses = 1'b0;

  // Directed host behaviours, off unless a case sets them
  int rd_lane_delay[4] = '{0, 0, 0, 0};
  int idx_limit = 0;
  int own_cycle_stray_tag = -1;
  int own_cycle_strays = 0;
  bit settle_late = 1'b0;
  int late_settled = 0;

  // Index answers in blocks of idx_block requests, in request order (0 for answers by latency), and each
  // index credit held back to the cycle after its answer
  int idx_block = 0;
  int idx_block_delay = 0;
  int idx_block_trip = 0;
  bit idx_credit_lag = 1'b0;

  // Open block of index requests, and the planned answers of closed blocks in the order they go out
  int        block_tag[$];
  longint    block_cycle[$];
  int        block_evens = 0;
  int        answer_tag[$];
  longint    answer_due[$];
  int        blocks_closed = 0;
  int        blocks_consecutive = 0;
  int        blocks_alternating = 0;

  // Read and index lanes, indexed by lane then tag
  int        rd_held[5];
  int        rd_owed[5];
  bit        pend_valid[5][128];
  longint unsigned pend_addr[5][128];
  int        pend_szc[5][128];
  longint    pend_due[5][128];
  bit [255:0] pend_data[5][128];
  Desc       pend_desc[5][128];
  int        pend_count[5];

  // Write lanes, performed in order on each lane. Queues are kept in associative arrays because
  // push_back on an element of a fixed array of queues loses entries in this Verilator release.
  int        wr_held[4];
  int        wr_owed[4];
  longint    wq_due[int][$];
  longint unsigned wq_word[int][$];
  bit [7:0]  wq_mask[int][$];
  bit [63:0] wq_data[int][$];
  int        wq_op[int][$];

  bit        host_was_active = 1'b0;
  bit        need_grant = 1'b1;
  longint    grant_at = 0;
  int        stray_tag[int][$];
  bit        stray_error[int][$];

  // Requests that the lane registers present in the coming cycle, seen just after the edge
  logic [3:0]  next_rd_req_valid = '0;
  logic [27:0] next_rd_req_tag = '0;

  // Last data answered on each read lane and tag, which a slot's reorder bank holds until it is written again
  bit [63:0] rsp_last_value[4][128];
  bit        rsp_last_known[4][128];

  // Writes issued before a core reset, held by the host until host_active rises again
  longint unsigned stale_word[int][$];
  bit [7:0]  stale_mask[int][$];
  bit [63:0] stale_data[int][$];
  int        stale_op[int][$];
  int        stale_credit[4];

  // Offset lines requested so far, and requests for a line that was requested before
  bit        idx_line_seen[longint unsigned];
  int        idx_refetches = 0;

  // Throughput counters
  longint    count_rd_elements = 0;
  longint    count_wr_elements = 0;
  longint    count_idx_lines = 0;

  function void host_clear();
    for (int l = 0; l < 5; l++) begin
      rd_held[l] = 0;
      rd_owed[l] = 0;
      pend_count[l] = 0;
      for (int t = 0; t < 128; t++) begin
        pend_valid[l][t] = 1'b0;
        pend_desc[l][t] = null;
      end
    end
    for (int l = 0; l < 4; l++) begin
      wr_held[l] = 0;
      wr_owed[l] = 0;
    end
    block_tag.delete();
    block_cycle.delete();
    block_evens = 0;
    answer_tag.delete();
    answer_due.delete();
  endfunction

  // Apply one write to host memory
  function void host_perform(longint unsigned word, bit [7:0] mask, bit [63:0] data, int op);
    bit [63:0] w;
    bit [63:0] old_value;
    bit [63:0] value;
    int lo;
    int bytes;
    lo = 0;
    while (lo < 8 && !mask[lo])
      lo++;
    bytes = 0;
    for (int i = 0; i < 8; i++)
      if (mask[i])
        bytes++;
    if (bytes == 0)
      return;
    w = host_word(word);
    old_value = (w >> (8 * lo)) & size_mask(bytes);
    value = atomic_op(op, bytes, old_value, (data >> (8 * lo)) & size_mask(bytes));
    w = (w & ~(size_mask(bytes) << (8 * lo))) | (value << (8 * lo));
    host_mem[word] = w;
  endfunction

  // Host falls idle: owed responses dropped, issued writes completed or lost
  function void host_deactivate();
    for (int l = 0; l < 4; l++) begin
      while (settle_late && wq_due[l].size() > 0) begin
        stale_word[l].push_back(wq_word[l][0]);
        stale_mask[l].push_back(wq_mask[l][0]);
        stale_data[l].push_back(wq_data[l][0]);
        stale_op[l].push_back(wq_op[l][0]);
        void'(wq_due[l].pop_front());
        void'(wq_word[l].pop_front());
        void'(wq_mask[l].pop_front());
        void'(wq_data[l].pop_front());
        void'(wq_op[l].pop_front());
      end
      while (wq_due[l].size() > 0) begin
        if (chance(50))
          host_perform(wq_word[l][0], wq_mask[l][0], wq_data[l][0], wq_op[l][0]);
        else
          dontcare_word[wq_word[l][0]] = 1'b1;
        void'(wq_due[l].pop_front());
        void'(wq_word[l].pop_front());
        void'(wq_mask[l].pop_front());
        void'(wq_data[l].pop_front());
        void'(wq_op[l].pop_front());
      end
    end
    host_clear();
    for (int l = 0; l < 5; l++) begin
      stray_tag[l].delete();
      stray_error[l].delete();
    end
    need_grant = 1'b1;
  endfunction

  // Find the active indexed descriptor that an index line belongs to. A fenced gather that still waits
  // for its fence is kept in line_waiting when no other descriptor holds the line.
  Desc line_waiting = null;

  function bit index_line_expected(longint unsigned line);
    longint unsigned first;
    longint unsigned last;
    bit found;
    line_waiting = null;
    found = 1'b0;
    for (int c = 0; c < 16; c++) begin
      Desc d;
      d = ctx_desc[c];
      if (d == null)
        continue;
      if (d.indexed) begin
        first = d.index >> 5;
        last = (d.index + longint'(d.n) * (d.wide ? 8 : 4) - 1) >> 5;
        if (line >= first && line <= last) begin
          if (fenced_gather_waiting(d))
            line_waiting = d;
          else
            found = 1'b1;
        end
      end
    end
    // Keep the handle test out of a logical or, which this Verilator release evaluates as false
    if (found)
      line_waiting = null;
    else if (line_waiting != null)
      found = 1'b1;
    return found;
  endfunction

  // Active indexed descriptor whose offset array holds a line
  function Desc line_owner(longint unsigned line);
    for (int c = 0; c < 16; c++) begin
      Desc d;
      d = ctx_desc[c];
      if (d == null)
        continue;
      if (d.indexed && line >= (d.index >> 5) && line <= ((d.index + longint'(d.n) * (d.wide ? 8 : 4) - 1) >> 5))
        return d;
    end
    return null;
  endfunction

  // A fenced gather waits until its fence is met; the wrong expectation holds it until its first read
  function bit fenced_gather_waiting(Desc d);
    if (d.scatter || !d.fence)
      return 1'b0;
    if (wrong_is("fence_line"))
      return !d.started;
    return d.fence_met_cycle < 0;
  endfunction

  // Fenced descriptors: the fence is met once every write lane holds FENCE_CREDITS credits
  localparam int FENCE_START_LIMIT = 64;

  function void fence_watch();
    bit full;
    full = 1'b1;
    for (int l = 0; l < 4; l++)
      if (wr_held[l] != reg_fence_credits)
        full = 1'b0;
    for (int c = 0; c < 16; c++) begin
      Desc d;
      d = ctx_desc[c];
      if (d == null)
        continue;
      if (!d.fence || d.started)
        continue;
      for (int o = 0; o < 16; o++)
        if (o != c && ctx_desc[o] != null)
          if (!ctx_desc[o].scatter && !d.scatter)
            d.shared = 1'b1;
      if (full && d.fence_met_cycle < 0) begin
        d.fence_met_cycle = core_cycle;
        if (trace)
          $display("TRACE %0d fence met for %s id %0d", core_cycle, choose(d.scatter, "scatter", "gather"), d.id);
      end
    end
  endfunction

  // Writes of packets that start once the fence is met may go out before the first read, so the
  // credits are judged when the fence is met and not at the read
  function void fenced_gather_start(Desc d, int snapshot[4]);
    longint from;
    int limit;
    int trip;
    bit scatter_near;
    note_check();
    if (d.fence_met_cycle < 0) begin
      fail($sformatf("fenced gather id %0d issued its first read before its fence was met (write credits %0d %0d %0d %0d of %0d)",
                     d.id, snapshot[0], snapshot[1], snapshot[2], snapshot[3], reg_fence_credits));
      return;
    end
    if (d.shared)
      return;

    // The start bound holds only while no other gather context is active
    from = (d.fence_met_cycle > d.accept_cycle) ? d.fence_met_cycle : d.accept_cycle;
    limit = FENCE_START_LIMIT;

    // An indexed gather fetches its offsets after the fence: 2L + 80 with no indexed scatter active from
    // 2,048 cycles before, else 6L + 104
    if (d.indexed) begin
      if (!ring_host_ok()) begin
        $display("BENCH note: fenced indexed gather id %0d not held to its start bound, the host keeps credits back", d.id);
        return;
      end
      trip = ring_round_trip();
      scatter_near = indexed_active_last[1] >= from - 2048;
      limit = scatter_near ? 6 * trip + 104 : 2 * trip + 80;
      limit = expectation("fence_indexed_bound", limit, FENCE_START_LIMIT);
      $display("BENCH progress: fenced indexed gather id %0d: first read %0d cycles after its start, bound %0d (L %0d, %s)",
               d.id, core_cycle - from, limit, trip, choose(scatter_near, "indexed scatter within 2,048 cycles",
               "no indexed scatter within 2,048 cycles"));
    end
    note_check();
    if (core_cycle - from > limit)
      fail($sformatf("fenced %s gather id %0d issued its first read %0d cycles after its fence was met (accepted at %0d, fence met at %0d), limit %0d",
                     choose(d.indexed, "indexed", "strided"), d.id, core_cycle - from, d.accept_cycle, d.fence_met_cycle, limit));
  endfunction

  // Sample the requests transferred at this edge
  function void host_sample();
    int snapshot[4];
    bit active;
    active = host_active;
    if (!active) begin
      if (host_was_active || core_low_edges > 0)
        host_deactivate();
      host_was_active = 1'b0;
      return;
    end
    host_was_active = 1'b1;
    for (int l = 0; l < 4; l++)
      snapshot[l] = wr_held[l];

    // Read lanes
    for (int l = 0; l < 4; l++) begin
      if (host_rd_req_valid[l]) begin
        longint unsigned a;
        int szc;
        int tag;
        bit [68:0] key;
        Desc d;
        a = host_rd_req_addr[64 * l +: 64];
        szc = host_rd_req_size[2 * l +: 2];
        tag = host_rd_req_tag[7 * l +: 7];
        count_rd_elements++;
        rd_issued++;
        note_check();
        if (rd_held[l] == 0)
          fail($sformatf("read lane %0d: request without a credit (addr %h tag %0d)", l, a, tag));
        else
          rd_held[l]--;
        if (pend_valid[l][tag])
          fail($sformatf("read lane %0d: tag %0d reused while in flight (addr %h)", l, tag, a));
        if ((a % (64'd1 << szc)) != 0)
          fail($sformatf("read lane %0d: address %h not aligned to size code %0d", l, a, szc));
        key = rd_key(l, szc, a);
        d = null;
        if (rd_expect.exists(key) && rd_expect[key].size() > 0) begin
          d = rd_expect[key].pop_front();
          if (rd_expect[key].size() == 0)
            rd_expect.delete(key);
          d.rd_left--;
          if (d.indexed)
            indexed_note(0);
          if (!d.started) begin
            d.started = 1'b1;
            d.first_req_cycle = core_cycle;
            if (d.fence)
              fenced_gather_start(d, snapshot);
          end
        end else begin
          fail($sformatf("read lane %0d: unexpected request addr %h size code %0d tag %0d", l, a, szc, tag));
        end
        if (!pend_valid[l][tag])
          pend_count[l]++;
        pend_valid[l][tag] = 1'b1;
        pend_addr[l][tag] = a;
        pend_szc[l][tag] = szc;
        pend_desc[l][tag] = d;
        // Take the data now, so that a read issued before a write is performed returns the old value
        pend_data[l][tag] = 256'(host_word(a >> 3));
        pend_due[l][tag] = core_cycle + urange(rd_lat_min, rd_lat_max) + rd_lane_delay[l];
      end
    end

    // Index lane
    if (host_idx_req_valid) begin
      longint unsigned line;
      int tag;
      line = longint'(host_idx_req_addr);
      tag = host_idx_req_tag;
      count_idx_lines++;
      idx_issued++;
      note_check();
      if (rd_held[IDX_LANE] == 0)
        fail($sformatf("index lane: request without a credit (line %h)", line << 5));
      else
        rd_held[IDX_LANE]--;
      if (pend_valid[IDX_LANE][tag])
        fail($sformatf("index lane: tag %0d reused while in flight", tag));
      if (!index_line_expected(line))
        fail($sformatf("index lane: line %h outside every active offset array", line << 5));
      else if (line_waiting != null)
        fail($sformatf("index lane: line %h of fenced gather id %0d requested before its fence was met", line << 5,
                       line_waiting.id));
      idx_request_cycle[tag] = core_cycle;
      idx_held[tag] = 1'b0;
      if (idx_line_seen.exists(line)) begin
        Desc owner;
        idx_refetches++;
        owner = line_owner(line);
        if (owner != null) begin
          owner.line_refetches++;
          if (owner.refetch_first < 0)
            owner.refetch_first = core_cycle;
        end
      end
      idx_line_seen[line] = 1'b1;
      if (!pend_valid[IDX_LANE][tag])
        pend_count[IDX_LANE]++;
      pend_valid[IDX_LANE][tag] = 1'b1;
      pend_addr[IDX_LANE][tag] = line;
      for (int w = 0; w < 4; w++)
        pend_data[IDX_LANE][tag][64 * w +: 64] = host_word(line * 4 + w);
      pend_due[IDX_LANE][tag] = core_cycle + urange(idx_lat_min, idx_lat_max);
      if (idx_block > 0) begin
        block_tag.push_back(tag);
        block_cycle.push_back(core_cycle);
        if (block_tag.size() == idx_block)
          block_close();
      end
    end

    // Write lanes
    for (int l = 0; l < 4; l++) begin
      if (host_wr_valid[l]) begin
        longint unsigned word;
        bit [7:0] mask;
        bit [63:0] data;
        int op;
        int lo;
        int bytes;
        bit [138:0] key;
        Desc d;
        word = longint'(host_wr_addr[61 * l +: 61]);
        mask = host_wr_mask[8 * l +: 8];
        data = host_wr_data[64 * l +: 64];
        op = host_wr_op[4 * l +: 4];
        count_wr_elements++;
        wr_issued++;
        note_check();
        if (wr_held[l] == 0)
          fail($sformatf("write lane %0d: write without a credit (word %h)", l, word << 3));
        else
          wr_held[l]--;
        lo = 0;
        while (lo < 8 && !mask[lo])
          lo++;
        bytes = 0;
        for (int i = 0; i < 8; i++)
          if (mask[i])
            bytes++;
        if (!(bytes == 1 || bytes == 2 || bytes == 4 || bytes == 8) || (lo % bytes) != 0 ||
            mask != 8'(((1 << bytes) - 1) << lo))
          fail($sformatf("write lane %0d: mask %b is not an aligned element", l, mask));
        for (int i = 0; i < 8; i++)
          if (!mask[i] && data[8 * i +: 8] != 8'd0)
            fail($sformatf("write lane %0d: unmasked byte %0d is not 0 (data %h mask %b)", l, i, data, mask));
        if (op > 8)
          fail($sformatf("write lane %0d: opcode %0d", l, op));
        key = wr_key(l, word, mask, data, op);
        if (wr_expect.exists(key) && wr_expect[key].size() > 0) begin
          d = wr_expect[key].pop_front();
          if (wr_expect[key].size() == 0)
            wr_expect.delete(key);
          d.wr_left--;
          if (d.indexed)
            indexed_note(1);
          packet_written(d);
          if (!d.started) begin
            d.started = 1'b1;
            d.first_req_cycle = core_cycle;
            if (d.fence)
              for (int w = 0; w < 4; w++)
                if (snapshot[w] != reg_fence_credits)
                  fail($sformatf("fenced scatter id %0d started with %0d write credits on lane %0d", d.id, snapshot[w], w));
          end
        end else begin
          fail($sformatf("write lane %0d: unexpected write word %h mask %b data %h op %0d", l, word << 3, mask, data, op));
        end
        wq_due[l].push_back(core_cycle + urange(wr_lat_min, wr_lat_max));
        wq_word[l].push_back(word);
        wq_mask[l].push_back(mask);
        wq_data[l].push_back(data);
        wq_op[l].push_back(op);
      end
    end
  endfunction

  // Choose one due response on a lane, scanning from a random tag
  function int pick_due(int l);
    int start;
    int t;
    if (pend_count[l] == 0 || hold_responses)
      return -1;
    start = urange(0, 127);
    for (int i = 0; i < 128; i++) begin
      t = (start + i) & 127;
      if (pend_valid[l][t] && pend_due[l][t] <= core_cycle) begin
        if (l == IDX_LANE && discard_hold(t)) begin
          if (!idx_held[t])
            discard_holds++;
          idx_held[t] = 1'b1;
          continue;
        end
        return t;
      end
    end
    return -1;
  endfunction

  // Answer the index lane in blocks of idx_block requests, taken in request order whatever their tags. A block's
  // answers go out one a cycle from idx_block_delay cycles after its first request, first the requests at even
  // places of the block and then those at odd places, so that while the engine alternates tag bit 0 one index
  // buffer macro gets all its lines of the block before the other. An even place that has not been requested by
  // its turn closes the block there, and the odd places follow. Timing the block from its first request keeps
  // every answer within idx_block_delay + (idx_block + 1) / 2 - 1 cycles of its request whatever gaps the engine
  // leaves.
  function void block_close();
    int n;
    int evens;
    int place;
    bit alternating;
    n = block_tag.size();
    evens = (n + 1) / 2;
    for (int rank = block_evens; rank < n; rank++) begin
      place = (rank < evens) ? 2 * rank : 2 * (rank - evens) + 1;
      answer_tag.push_back(block_tag[place]);
      answer_due.push_back(block_cycle[0] + idx_block_delay + rank - 1);
    end

    // Note whether the block came in consecutive cycles with tag bit 0 alternating
    alternating = 1'b1;
    for (int k = 1; k < n; k++)
      if (block_tag[k] % 2 == block_tag[k - 1] % 2)
        alternating = 1'b0;
    blocks_closed++;
    if (block_cycle[n - 1] - block_cycle[0] == n - 1)
      blocks_consecutive++;
    if (alternating)
      blocks_alternating++;
    block_tag.delete();
    block_cycle.delete();
    block_evens = 0;
  endfunction

  // Next answer of the blocks, one a cycle. A closed block's answers all come before the open block's turns.
  function int block_answer();
    int t;
    if (hold_responses)
      return -1;

    // Take an even place of the open block in its turn, or close the block
    if (answer_tag.size() == 0 && block_tag.size() > 0)
      if (core_cycle >= block_cycle[0] + idx_block_delay + block_evens - 1) begin
        if (2 * block_evens < block_tag.size()) begin
          t = block_tag[2 * block_evens];
          block_evens++;
          return t;
        end
        block_close();
      end

    // Closed blocks in plan order
    if (answer_tag.size() == 0)
      return -1;
    if (answer_due[0] > core_cycle)
      return -1;
    t = answer_tag.pop_front();
    void'(answer_due.pop_front());
    return pend_valid[IDX_LANE][t] ? t : -1;
  endfunction

  // Drive responses and credits for the next cycle, after the edge
  function void host_drive();
    int t;
    int lagging;
    host_rd_rsp_valid = '0;
    host_rd_rsp_tag = '0;
    host_rd_rsp_data = '0;
    host_rd_rsp_error = '0;
    host_rd_req_credit = '0;
    host_wr_credit = '0;
    host_idx_rsp_valid = 1'b0;
    host_idx_rsp_error = 1'b0;
    host_idx_rsp_tag = '0;
    host_idx_rsp_data = '0;
    host_idx_req_credit = 1'b0;
    lagging = 0;

    if (host_active && host_was_active && need_grant && stale_writes() > 0) begin
      for (int l = 0; l < 4; l++) begin
        if (stale_word[l].size() > 0) begin
          host_perform(stale_word[l][0], stale_mask[l][0], stale_data[l][0], stale_op[l][0]);
          void'(stale_word[l].pop_front());
          void'(stale_mask[l].pop_front());
          void'(stale_data[l].pop_front());
          void'(stale_op[l].pop_front());
          late_settled++;
          stale_credit[l]++;
        end
      end
    end else if (host_active && host_was_active) begin
      // Grant fresh credits after host_active rises. The wrong expectation counts a credit for each write
      // settled late, as the host of the protocol model's counterexample returned one.
      if (need_grant) begin
        need_grant = 1'b0;
        for (int l = 0; l < 4; l++) begin
          if (wrong_is("late_write_credit"))
            wr_held[l] += stale_credit[l];
          stale_credit[l] = 0;
        end
        grant_at = core_cycle + urange(0, grant_delay_max);
        for (int l = 0; l < 4; l++) begin
          rd_owed[l] = rd_cap;
          wr_owed[l] = wr_cap;
        end
        rd_owed[IDX_LANE] = idx_cap;
      end

      // A stray response in the cycle in which its tag's request is presented
      for (int l = 0; l < 4; l++) begin
        if (own_cycle_stray_tag >= 0 && next_rd_req_valid[l] && int'(next_rd_req_tag[7 * l +: 7]) == own_cycle_stray_tag) begin
          host_rd_rsp_valid = host_rd_rsp_valid | (4'b1 << l);
          host_rd_rsp_tag = host_rd_rsp_tag | (28'(own_cycle_stray_tag) << (7 * l));
          host_rd_rsp_data = host_rd_rsp_data | (256'(rand64()) << (64 * l));
          host_rd_rsp_error = host_rd_rsp_error | (4'(l % 2) << l);
          own_cycle_strays++;
          if (!wrong_is("own_cycle_stray"))
            reg_stray = (reg_stray >= 65535) ? 65535 : reg_stray + 1;
        end
      end

      // Read responses and stray responses
      for (int l = 0; l < 4; l++) begin
        t = (chance(rsp_pct) && !host_rd_rsp_valid[l]) ? pick_due(l) : -1;
        if (t >= 0) begin
          longint unsigned a;
          int bytes;
          bit [63:0] value;
          bit error;
          a = pend_addr[l][t];
          bytes = 1 << pend_szc[l][t];
          error = rd_err_addr.exists(a);
          value = ((pend_data[l][t][63:0] >> (8 * (a & 7))) & size_mask(bytes)) | (rand64() & ~size_mask(bytes));
          if (error)
            value = rand64();
          own_cycle_wrong(l, t, a, value & size_mask(bytes));
          host_rd_rsp_valid = host_rd_rsp_valid | (4'b1 << l);
          host_rd_rsp_tag = host_rd_rsp_tag | (28'(t) << (7 * l));
          host_rd_rsp_data = host_rd_rsp_data | (256'(value) << (64 * l));
          host_rd_rsp_error = host_rd_rsp_error | (4'(error) << l);
          pend_valid[l][t] = 1'b0;
          pend_desc[l][t] = null;
          pend_count[l]--;
          rd_owed[l]++;
        end
      end
      if (idx_block > 0)
        t = block_answer();
      else
        t = (chance(rsp_pct) || idx_lat_min == idx_lat_max) ? pick_due(IDX_LANE) : -1;
      if (t >= 0) begin
        longint unsigned line;
        line = pend_addr[IDX_LANE][t];
        host_idx_rsp_valid = 1'b1;
        host_idx_rsp_tag = 7'(t);
        host_idx_rsp_data = pend_data[IDX_LANE][t];
        host_idx_rsp_error = idx_err_line.exists(line);
        if (!host_idx_rsp_error && discarded_line_error(t)) begin
          host_idx_rsp_error = 1'b1;
          discard_errors_sent++;
          if (wrong_is("discarded_error"))
            discarded_error_wrong(line);
        end
        if (host_idx_rsp_error)
          host_idx_rsp_data = rand256();

        // Keep held responses, and those queued behind them, out of L
        if (idx_held[t])
          idx_backlog = 1'b1;
        if (!idx_backlog && core_cycle + 1 - idx_request_cycle[t] > idx_round_trip_max)
          idx_round_trip_max = int'(core_cycle + 1 - idx_request_cycle[t]);
        idx_held[t] = 1'b0;
        pend_valid[IDX_LANE][t] = 1'b0;
        pend_count[IDX_LANE]--;
        rd_owed[IDX_LANE]++;
        lagging = idx_credit_lag;
      end
      if (idx_backlog && !idx_due_waiting())
        idx_backlog = 1'b0;
      if (stray_tag[IDX_LANE].size() > 0 && !host_idx_rsp_valid && !pend_valid[IDX_LANE][stray_tag[IDX_LANE][0]]) begin
        host_idx_rsp_valid = 1'b1;
        host_idx_rsp_tag = 7'(stray_tag[IDX_LANE][0]);
        host_idx_rsp_error = stray_error[IDX_LANE][0];
        host_idx_rsp_data = rand256();
        reg_stray = (reg_stray >= 65535) ? 65535 : reg_stray + 1;
        void'(stray_tag[IDX_LANE].pop_front());
        void'(stray_error[IDX_LANE].pop_front());
      end
      for (int l = 0; l < 4; l++) begin
        if (stray_tag[l].size() > 0 && !host_rd_rsp_valid[l] && !pend_valid[l][stray_tag[l][0]]) begin
          host_rd_rsp_valid = host_rd_rsp_valid | (4'b1 << l);
          host_rd_rsp_tag = host_rd_rsp_tag | (28'(stray_tag[l][0]) << (7 * l));
          host_rd_rsp_error = host_rd_rsp_error | (4'(stray_error[l][0]) << l);
          host_rd_rsp_data = host_rd_rsp_data | (256'(rand64()) << (64 * l));
          reg_stray = (reg_stray >= 65535) ? 65535 : reg_stray + 1;
          void'(stray_tag[l].pop_front());
          void'(stray_error[l].pop_front());
        end
      end

      // Perform due writes, one a lane per cycle
      for (int l = 0; l < 4; l++) begin
        if (wq_due[l].size() > 0 && wq_due[l][0] <= core_cycle) begin
          host_perform(wq_word[l][0], wq_mask[l][0], wq_data[l][0], wq_op[l][0]);
          void'(wq_due[l].pop_front());
          void'(wq_word[l].pop_front());
          void'(wq_mask[l].pop_front());
          void'(wq_data[l].pop_front());
          void'(wq_op[l].pop_front());
          wr_owed[l]++;
        end
      end

      // Return credits at a random pace
      if (core_cycle >= grant_at) begin
        for (int l = 0; l < 4; l++) begin
          if (rd_owed[l] > 0 && chance(credit_pct)) begin
            host_rd_req_credit = host_rd_req_credit | (4'b1 << l);
            rd_owed[l]--;
            rd_held[l]++;
          end
          if (wr_owed[l] > 0 && chance(credit_pct)) begin
            host_wr_credit = host_wr_credit | (4'b1 << l);
            wr_owed[l]--;
            wr_held[l]++;
          end
        end
        // Count a lagging answer as still in flight, so that its credit goes out in the next cycle
        if (rd_owed[IDX_LANE] > lagging && chance(credit_pct) &&
            (idx_limit == 0 || rd_held[IDX_LANE] + pend_count[IDX_LANE] + lagging < idx_limit)) begin
          host_idx_req_credit = 1'b1;
          rd_owed[IDX_LANE]--;
          rd_held[IDX_LANE]++;
        end
      end
    end

    // Drive noise on the response fields of idle lanes, which the engine must ignore
    for (int l = 0; l < 4; l++) begin
      if (!host_rd_rsp_valid[l]) begin
        host_rd_rsp_tag[7 * l +: 7] = 7'(noise64(l));
        host_rd_rsp_data[64 * l +: 64] = noise64(l + 8);
        host_rd_rsp_error[l] = 1'(noise64(l + 16));
      end
    end
    if (!host_idx_rsp_valid) begin
      host_idx_rsp_tag = 7'(noise64(4));
      host_idx_rsp_data = {noise64(5), noise64(6), noise64(7), noise64(12)};
      host_idx_rsp_error = 1'(noise64(20));
    end
  endfunction

  // Expect, wrongly, that an element answered last in its group takes the data that its slot's reorder bank
  // held before, as the regfile returned in the protocol model's counterexample
  function void own_cycle_wrong(int l, int t, longint unsigned a, bit [63:0] value);
    Desc d;
    int j;
    d = pend_desc[l][t];
    if (d != null && l == 3 && rsp_last_known[l][t])
      if (d.case_name == "own-cycle responses" && wrong_is("own_cycle_response")) begin
        j = int'((a - d.base) >> 3);
        d.ev[j] = rsp_last_value[l][t];
      end
    rsp_last_value[l][t] = value;
    rsp_last_known[l][t] = 1'b1;
  endfunction

  function int stale_writes();
    int n;
    n = 0;
    for (int l = 0; l < 4; l++)
      n += stale_word[l].size();
    return n;
  endfunction

  // Queue a response for a tag that is not in flight
  function void inject_stray(int lane, int tag, bit error);
    stray_tag[lane].push_back(tag);
    stray_error[lane].push_back(error);
  endfunction

  function int strays_pending();
    int n;
    n = 0;
    for (int l = 0; l < 5; l++)
      n += stray_tag[l].size();
    return n;
  endfunction

  function int host_reads_pending();
    int n;
    n = 0;
    for (int l = 0; l < 5; l++)
      n += pend_count[l];
    return n;
  endfunction

  function int host_writes_pending();
    int n;
    n = 0;
    for (int l = 0; l < 4; l++)
      n += wq_due[l].size();
    return n;
  endfunction
