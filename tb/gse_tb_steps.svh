// Stimulus routines

  longint unsigned region_next = 64'h0000_0100_0000_0000;

  // Take a fresh memory region, so that descriptors do not meet by chance
  function longint unsigned alloc_region(longint unsigned bytes);
    longint unsigned a;
    a = region_next;
    region_next = region_next + ((bytes + 64'h1_0000) & ~64'hFFFF) + 64'h1_0000;
    return a;
  endfunction

  // Commands
  function void push_desc(Desc d, bit reject);
    Cmd c;
    c = new();
    for (int b = 0; b < 4; b++)
      c.beats.push_back(d.beat[b]);
    c.d = d;
    c.id = d.id;
    c.kind = 0;
    c.expect_reject = reject;
    c.exp_data = d.reject_code;
    if (reject)
      cfg_expect[d.id] = c;
    cmd_q.push_back(c);
  endfunction

  function void trace_desc(Desc d);
    if (trace)
      $display("TRACE %0d submit id %0d context %0d %s %s size %0d op %0d fence %0d scale %0d wide %0d signed %0d base %h index %h counts %0d %0d %0d strides %0d %0d %0d",
               core_cycle, d.id, d.ctx, d.scatter ? "scatter" : "gather", d.indexed ? "indexed" : "strided", d.szb,
               d.opcode, d.fence, d.scale, d.wide, d.sgn, d.base, d.index, d.count0, d.count1, d.count2, d.stride0,
               d.stride1, d.stride2);
    if (trace && d.indexed && $test$plusargs("trace_elements"))
      for (int j = 0; j < d.n; j++)
        $display("TRACE   id %0d element %0d offset %h address %h flag %0d lane %0d", d.id, j,
                 ref_read(d.index + longint'(j) * (d.wide ? 8 : 4), d.wide ? 8 : 4), d.ea[j], d.flag[j], d.lane[j]);
  endfunction

  function void submit_gather(Desc d);
    pack_desc(d);
    expand_desc(d);
    trace_desc(d);
    plan_gather(d);
    by_id[d.id] = d;
    push_desc(d, 1'b0);
  endfunction

  function void submit_scatter(Desc d, int counts[$], int beats_override[$], ref IngBeat beats[$]);
    pack_desc(d);
    expand_desc(d);
    trace_desc(d);
    plan_scatter(d, counts, beats_override, beats);
    by_id[d.id] = d;
    push_desc(d, 1'b0);
  endfunction

  // Split n elements into ingress packets of 1 to max_count elements
  function void split_packets(Desc d, int max_count, ref int counts[$]);
    int left;
    int c;
    int cap;
    cap = 2048 / d.szb;
    if (max_count > cap)
      max_count = cap;
    left = d.indexed ? d.count0 : d.count0 * d.count1 * d.count2;
    counts.delete();
    while (left > 0) begin
      c = urange(1, max_count);
      if (c > left)
        c = left;
      counts.push_back(c);
      left -= c;
    end
  endfunction

  function void scatter_simple(Desc d, int max_count);
    int counts[$];
    int none[$];
    IngBeat beats[$];
    split_packets(d, max_count, counts);
    submit_scatter(d, counts, none, beats);
    foreach (beats[i])
      ing_q.push_back(beats[i]);
  endfunction

  function int cfg_cmd(int kind, int reg_addr, int value, bit reject, bit [127:0] extra);
    Cmd c;
    bit [127:0] b;
    c = new();
    c.id = alloc_id();
    b = extra | 128'(kind & 15) | (128'(reg_addr & 255) << 16) | (128'(c.id & 16'hFFFF) << 32) |
        (128'(value & 16'hFFFF) << 64);
    c.beats.push_back(b);
    c.d = null;
    c.kind = (kind == 3) ? 1 : ((kind == 2) ? 2 : 3);
    c.reg_addr = reg_addr;
    c.value = value;
    c.expect_reject = reject;
    c.exp_data = 1;
    c.label = "";
    cfg_expect[c.id] = c;
    cmd_q.push_back(c);
    return c.id;
  endfunction

  function void cfg_read(int reg_addr, string label = "");
    int id;
    id = cfg_cmd(3, reg_addr, 0, 1'b0, '0);
    cfg_expect[id].label = label;
  endfunction

  function void cfg_write(int reg_addr, int value);
    void'(cfg_cmd(2, reg_addr, value, 1'b0, '0));
  endfunction

  // Ingress packets for a context without a scatter descriptor
  function void drop_packet(int ctx, int count, int szb);
    int nb;
    IngBeat ib;
    nb = (((count == 0) ? 2048 : count) * szb + 31) / 32;
    if (nb > 64)
      nb = 64;
    for (int b = 0; b < nb; b++) begin
      ib = new();
      ib.data = rand256();
      ib.first = (b == 0);
      ib.last = (b == nb - 1);
      ib.ctx = (b == 0) ? 4'(ctx) : 4'(rand64());
      ib.count = (b == 0) ? 12'(count) : 12'(rand64());
      ib.kind = BEAT_DROP;
      ib.gate = null;
      ib.not_before = 0;
      ing_q.push_back(ib);
    end
  endfunction

  function void junk_beats(int n);
    IngBeat ib;
    for (int b = 0; b < n; b++) begin
      ib = new();
      ib.data = rand256();
      ib.first = 1'b0;
      ib.last = 1'(rand64());
      ib.ctx = 4'(rand64());
      ib.count = 12'(rand64());
      ib.kind = BEAT_JUNK;
      ib.gate = null;
      ib.not_before = 0;
      ing_q.push_back(ib);
    end
  endfunction

  // Offset arrays, written straight into host memory
  function void write_offsets(longint unsigned index, bit wide, longint unsigned offsets[$]);
    for (int j = 0; j < offsets.size(); j++)
      preload(index + longint'(j) * (wide ? 8 : 4), wide ? 8 : 4, offsets[j]);
  endfunction

  // Quiet means nothing queued, owed or in flight
  function bit bench_quiet();
    if (cmd_q.size() != 0 || cmd_cur != null || cfg_expect.num() != 0 || waiting_desc != null)
      return 1'b0;
    if (ing_q.size() != 0 || ing_cur != null || fab_in_packet)
      return 1'b0;
    for (int c = 0; c < 16; c++)
      if (ctx_desc[c] != null || drop_expect[c].size() != 0)
        return 1'b0;
    if (host_reads_pending() != 0 || host_writes_pending() != 0)
      return 1'b0;
    return 1'b1;
  endfunction

  function void report_pending();
    $display("BENCH state: cmd_q=%0d cmd_cur=%0d cfg_expect=%0d ing_q=%0d ing_cur=%0d fab_in_packet=%0d reads=%0d writes=%0d",
             cmd_q.size(), cmd_cur != null, cfg_expect.num(), ing_q.size(), ing_cur != null, fab_in_packet,
             host_reads_pending(), host_writes_pending());
    foreach (cfg_expect[i])
      $display("BENCH state: command id %0d accepted=%0d still owes its completion", i, cfg_expect[i].accepted);
    for (int c = 0; c < 16; c++) begin
      if (ctx_desc[c] != null)
        $display("BENCH state: context %0d id %0d %s: reads left %0d, writes left %0d, packets %0d of %0d",
                 c, ctx_desc[c].id, ctx_desc[c].scatter ? "scatter" : "gather", ctx_desc[c].rd_left,
                 ctx_desc[c].wr_left, ctx_desc[c].pkts_done, ctx_desc[c].npkt);
      if (drop_expect[c].size() != 0)
        $display("BENCH state: context %0d owes %0d INGRESS_DROP completions", c, drop_expect[c].size());
    end
    for (int l = 0; l < 4; l++)
      $display("BENCH state: lane %0d host holds credits read %0d write %0d", l, rd_held[l], wr_held[l]);
  endfunction

  // Compare final memory with the reference, allowing any order where writes meet
  function void check_memory(string what);
    int bad;
    bit [63:0] h;
    bit [63:0] r;
    bit [63:0] m;
    bad = 0;
    foreach (ref_mem[w]) begin
      if (dontcare_word.exists(w))
        continue;
      m = amb_mask.exists(w) ? amb_mask[w] : 64'd0;
      h = host_word(w);
      r = ref_mem[w];
      note_check();
      if ((h & ~m) != (r & ~m)) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("%s: memory word %h holds %h, expected %h", what, w << 3, h, r));
      end
    end
    foreach (host_mem[w]) begin
      if (dontcare_word.exists(w) || ref_mem.exists(w))
        continue;
      if (host_mem[w] != content_word(w)) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("%s: memory word %h written without a reason", what, w << 3));
      end
    end
    foreach (amb_vals[a]) begin
      bit [63:0] v;
      bit hit;
      if (dontcare_word.exists(a >> 3))
        continue;
      v = (host_word(a >> 3) >> (8 * (a & 7))) & size_mask(amb_size[a]);
      hit = 1'b0;
      for (int i = 0; i < amb_vals[a].size(); i++)
        if (amb_vals[a][i] == v)
          hit = 1'b1;
      note_check();
      if (!hit) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("%s: element %h holds %h, none of the stored values", what, a, v));
      end
    end
    $display("BENCH progress: %s memory check, %0d words, %0d mismatches", what, ref_mem.num(), bad);
  endfunction

  // Return the host and stream models to their power-up behaviour, for a case that follows another in one run
  function void host_defaults();
    host_profile(4, 40, 64, 70, 80);
    wr_lat_min = 1;
    wr_lat_max = 12;
    wr_cap = 16;
    grant_delay_max = 8;
    hold_responses = 1'b0;
    rd_lane_delay = '{0, 0, 0, 0};
    idx_limit = 0;
    idx_block = 0;
    idx_credit_lag = 1'b0;
    own_cycle_stray_tag = -1;
    settle_late = 1'b0;
    ring_bounds = 1'b0;
    cmd_bubble_pct = 20;
    cpl_ready_pct = 80;
    ing_gap_pct = 20;
    ing_gate_delay = 64;
    egr_ready_pct = 80;
    egr_ready_force = -1;
    egr_stop_at = -1;
  endfunction

  function void host_profile(int lat_min, int lat_max, int cap, int credit, int rsp);
    rd_lat_min = lat_min;
    rd_lat_max = lat_max;
    idx_lat_min = lat_min;
    idx_lat_max = lat_max;
    rd_cap = cap;
    idx_cap = (cap > 128) ? 128 : cap;
    credit_pct = credit;
    rsp_pct = rsp;
  endfunction

  // Random strided descriptor over a fresh region
  function Desc random_strided(bit scatter, int ctx, int max_elements);
    Desc d;
    int szc;
    longint span;
    szc = urange(0, 3);
    d = make_desc(scatter, 1'b0, szc, ctx);
    d.count0 = urange(1, 7);
    d.count1 = urange(1, 5);
    d.count2 = urange(1, 3);
    while (d.count0 * d.count1 * d.count2 > max_elements && d.count2 > 1)
      d.count2--;
    while (d.count0 * d.count1 * d.count2 > max_elements && d.count1 > 1)
      d.count1--;
    d.stride0 = longint'(urange(-4, 4)) * d.szb;
    if (d.stride0 == 0 && !scatter && chance(60))
      d.stride0 = d.szb;
    d.stride1 = longint'(urange(-64, 64)) * d.szb;
    d.stride2 = longint'(urange(-512, 512)) * d.szb;
    if (scatter) begin
      // Keep scatter elements apart unless the opcode is an atomic
      d.stride0 = (d.stride0 == 0) ? d.szb : d.stride0;
      d.stride1 = longint'(d.count0) * d.stride0 * (chance(50) ? 1 : -1) * 2;
      d.stride2 = d.stride1 * longint'(d.count1) * 2;
    end
    span = 8 * (64 + 4 * 7 + 64 * 5 + 512 * 3) * 4;
    d.base = alloc_region(span * 2) + span;
    d.base = d.base & ~longint'(d.szb - 1);
    return d;
  endfunction

  // Random indexed descriptor with its offset array
  function Desc random_indexed(bit scatter, int ctx, int n, int misaligned_pct, int negative_pct);
    Desc d;
    longint unsigned offsets[$];
    longint unsigned region;
    longint unsigned o;
    int w;
    d = make_desc(scatter, 1'b1, urange(0, 3), ctx);
    d.wide = chance(50);
    d.sgn = chance(50);
    d.scale = urange(0, 7);
    d.count0 = n;
    d.count1 = urange(0, 3);
    d.count2 = urange(0, 3);
    w = d.wide ? 8 : 4;
    d.index = alloc_region(n * 8 + 64) + longint'(urange(0, 31 / w)) * w;
    region = alloc_region(64'h20_0000);
    d.base = region + 64'h10_0000;
    for (int j = 0; j < n; j++) begin
      longint k;
      int step;
      // Offsets land on elements unless this one is chosen to be misaligned
      step = (d.scale >= d.szc) ? 1 : (d.szb >> d.scale);
      k = longint'(urange(0, 4095)) * step;
      if (d.sgn && chance(negative_pct))
        k = -k;
      if (step > 1 && chance(misaligned_pct))
        k = k + 1;
      o = k;
      if (!d.wide)
        o = o & 64'hFFFF_FFFF;
      offsets.push_back(o);
    end
    write_offsets(d.index, d.wide, offsets);
    return d;
  endfunction

  // Traffic for the reset tests, kept short
  function void reset_traffic(int n);
    Desc d;
    for (int c = 0; c < n && c < num_contexts; c++) begin
      case (urange(0, 3))
        0: submit_gather(random_strided(1'b0, c, 60));
        1: submit_gather(random_indexed(1'b0, c, urange(1, 60), 0, 30));
        2: begin
          d = random_strided(1'b1, c, 60);
          d.opcode = urange(0, 8);
          scatter_simple(d, urange(1, 20));
        end
        default: begin
          d = random_indexed(1'b1, c, urange(1, 40), 0, 30);
          d.opcode = urange(1, 8);
          scatter_simple(d, urange(1, 20));
        end
      endcase
    end
  endfunction

  // Indexed descriptor for the index ring cases, 8-byte elements and 64-bit offsets. A scatter's offsets
  // are its element numbers, so that its writes never meet.
  function Desc ring_indexed(bit scatter, int ctx, int n);
    Desc d;
    longint unsigned offsets[$];
    d = make_desc(scatter, 1'b1, 3, ctx);
    d.wide = 1'b1;
    d.sgn = !scatter;
    d.scale = 3;
    d.count0 = n;
    d.index = alloc_region(n * 8);
    if (scatter) begin
      d.opcode = 1;
      d.base = alloc_region(n * 8);
    end else begin
      d.base = alloc_region(64'h10_0000) + 64'h8_0000;
    end
    for (int j = 0; j < n; j++)
      offsets.push_back(scatter ? longint'(j) : longint'(urange(-32768, 32767)));
    write_offsets(d.index, 1'b1, offsets);
    return d;
  endfunction

  // Plan a scatter in equal packets and keep its beats back for the test to release
  function void scatter_held(Desc d, int packet_elements, ref IngBeat beats[$]);
    int counts[$];
    int none[$];
    for (int left = d.count0; left > 0; left -= packet_elements)
      counts.push_back((left < packet_elements) ? left : packet_elements);
    submit_scatter(d, counts, none, beats);
  endfunction

  // Release whole packets to ingress, the first not before the given cycle
  function void release_packets(ref IngBeat beats[$], input int packets, input longint not_before);
    for (int p = 0; p < packets && beats.size() > 0; p++) begin
      beats[0].not_before = not_before;
      do
        ing_q.push_back(beats.pop_front());
      while (!ing_q[$].last && beats.size() > 0);
    end
  endfunction
