// Reference memory, descriptors and expected results

  // Reference and host memories, one 64-bit word per entry
  bit [63:0] host_mem[longint unsigned];
  bit [63:0] ref_mem[longint unsigned];
  bit        dontcare_word[longint unsigned];
  bit [63:0] amb_mask[longint unsigned];
  bit [63:0] amb_vals[longint unsigned][$];
  int        amb_size[longint unsigned];

  function bit [63:0] content_word(longint unsigned word);
    return mix64(word ^ mem_seed);
  endfunction

  function bit [63:0] host_word(longint unsigned word);
    if (host_mem.exists(word))
      return host_mem[word];
    return content_word(word);
  endfunction

  function bit [63:0] ref_word(longint unsigned word);
    if (ref_mem.exists(word))
      return ref_mem[word];
    return content_word(word);
  endfunction

  function bit [63:0] ref_read(longint unsigned addr, int bytes);
    bit [63:0] w;
    w = ref_word(addr >> 3);
    return (w >> (8 * (addr & 7))) & size_mask(bytes);
  endfunction

  function void ref_store(longint unsigned addr, int bytes, bit [63:0] value);
    bit [63:0] w;
    bit [63:0] m;
    int sh;
    sh = 8 * int'(addr & 7);
    m = size_mask(bytes) << sh;
    w = ref_word(addr >> 3);
    w = (w & ~m) | ((value << sh) & m);
    ref_mem[addr >> 3] = w;
  endfunction

  // Preload both memories, used for offset arrays
  function void preload(longint unsigned addr, int bytes, bit [63:0] value);
    bit [63:0] w;
    bit [63:0] m;
    int sh;
    sh = 8 * int'(addr & 7);
    m = size_mask(bytes) << sh;
    w = host_word(addr >> 3);
    host_mem[addr >> 3] = (w & ~m) | ((value << sh) & m);
    ref_store(addr, bytes, value);
  endfunction

  // Atomic result at the element width
  function bit [63:0] atomic_op(int op, int bytes, bit [63:0] old_value, bit [63:0] value);
    bit [63:0] m;
    bit [63:0] r;
    longint so;
    longint sv;
    int sh;
    m = size_mask(bytes);
    old_value &= m;
    value &= m;
    sh = 64 - 8 * bytes;
    so = longint'(old_value << sh) >>> sh;
    sv = longint'(value << sh) >>> sh;
    case (op)
      0: r = value;
      1: r = old_value + value;
      2: r = old_value & value;
      3: r = old_value | value;
      4: r = old_value ^ value;
      5: r = (sv < so) ? value : old_value;
      6: r = (sv > so) ? value : old_value;
      7: r = (value < old_value) ? value : old_value;
      8: r = (value > old_value) ? value : old_value;
      default: r = old_value;
    endcase
    return r & m;
  endfunction

  // Register model
  int reg_max_payload = 64;
  int reg_fence_credits = 16;
  int reg_stray = 0;
  int reg_drops = 0;
  int num_contexts = 4;
  bit num_contexts_known = 1'b0;
  int built_contexts = 0;

  function void reset_register_model();
    reg_max_payload = 64;
    reg_fence_credits = 16;
    reg_stray = 0;
    reg_drops = 0;
  endfunction

  // Scoreboard state
  int next_id = 1;
  Desc by_id[int];
  Desc ctx_desc[16];
  Cmd cfg_expect[int];
  int drop_expect[int][$];
  Desc rd_expect[bit [68:0]][$];
  Desc wr_expect[bit [138:0]][$];
  bit [63:0] idx_line_owner[longint unsigned];
  int rd_err_addr[longint unsigned];
  int idx_err_line[longint unsigned];
  Cmd cmd_q[$];
  IngBeat ing_q[$];
  int completions_seen = 0;
  int packets_seen = 0;
  longint rd_issued = 0;
  longint wr_issued = 0;
  longint idx_issued = 0;

  function bit [68:0] rd_key(int lane, int szc, longint unsigned addr);
    return {lane[2:0], szc[1:0], addr};
  endfunction

  function bit [138:0] wr_key(int lane, longint unsigned word, bit [7:0] mask, bit [63:0] data, int op);
    return {lane[1:0], word[60:0], mask, data, op[3:0]};
  endfunction

  function int alloc_id();
    int id;
    id = next_id;
    next_id = (next_id >= 65535) ? 1 : next_id + 1;
    return id;
  endfunction

  // Build a descriptor with default fields
  function Desc make_desc(bit scatter, bit indexed, int szc, int ctx);
    Desc d;
    d = new();
    d.id = alloc_id();
    d.ctx = ctx;
    d.scatter = scatter;
    d.indexed = indexed;
    d.szc = szc;
    d.szb = 1 << szc;
    d.opcode = 0;
    d.fence = 1'b0;
    d.scale = 0;
    d.wide = 1'b0;
    d.sgn = 1'b0;
    d.base = 0;
    d.index = 0;
    d.route = rand64();
    d.count0 = 1;
    d.count1 = 1;
    d.count2 = 1;
    d.stride0 = d.szb;
    d.stride1 = 0;
    d.stride2 = 0;
    d.reject_code = 0;
    d.mp = 64;
    d.fence_met_cycle = -1;
    d.shared = 1'b0;
    d.bound_name = "";
    d.case_name = "";
    d.cpl_status = -1;
    d.line_refetches = 0;
    d.refetch_first = -1;
    return d;
  endfunction

  function void pack_desc(Desc d);
    bit [127:0] b0;
    bit [127:0] b1;
    b0 = 128'd1 | (128'(d.scatter) << 4) | (128'(d.indexed) << 5) | (128'(d.szc & 3) << 6) | (128'(d.opcode & 15) << 8) |
         (128'(d.fence) << 12) | (128'(d.scale & 7) << 13) | (128'(d.wide) << 16) | (128'(d.sgn) << 17) |
         (128'(d.ctx & 15) << 20) | (128'(d.id & 16'hFFFF) << 32) | (128'(d.base) << 64);
    b1 = 128'(d.count0 & 16'hFFFF) | (128'(d.count1 & 16'hFFFF) << 16) | (128'(d.count2 & 16'hFFFF) << 32) |
         (128'(d.index) << 64);
    d.beat[0] = b0;
    d.beat[1] = b1;
    d.beat[2] = {d.stride1, d.stride0};
    d.beat[3] = {d.route, d.stride2};
  endfunction

  // Expand the element list, in descriptor order, from the reference memory
  function void expand_desc(Desc d);
    longint unsigned a;
    longint unsigned off;
    longint unsigned oaddr;
    int w;
    d.ea.delete();
    d.ev.delete();
    d.flag.delete();
    d.lane.delete();
    d.err_count = 0;
    d.mis_count = 0;
    if (!d.indexed) begin
      d.n = d.count0 * d.count1 * d.count2;
      for (int i2 = 0; i2 < d.count2; i2++)
        for (int i1 = 0; i1 < d.count1; i1++)
          for (int i0 = 0; i0 < d.count0; i0++) begin
            a = d.base + longint'(i0) * d.stride0 + longint'(i1) * d.stride1 + longint'(i2) * d.stride2;
            d.ea.push_back(a);
            d.flag.push_back(FLAG_NONE);
          end
    end else begin
      d.n = d.count0;
      w = d.wide ? 8 : 4;
      for (int j = 0; j < d.n; j++) begin
        oaddr = d.index + longint'(j) * w;
        off = ref_read(oaddr, w);
        if (!d.wide && d.sgn && off[31])
          off = off | 64'hFFFF_FFFF_0000_0000;
        a = d.base + (off << d.scale);
        d.ea.push_back(a);
        if (idx_err_line.exists(oaddr >> 5))
          d.flag.push_back(FLAG_LINE_ERROR);
        else if ((a % d.szb) != 0)
          d.flag.push_back(FLAG_MISALIGNED);
        else
          d.flag.push_back(FLAG_NONE);
      end
    end
    for (int j = 0; j < d.n; j++) begin
      if (d.flag[j] == FLAG_NONE && !d.scatter && rd_err_addr.exists(d.ea[j]))
        d.flag[j] = FLAG_READ_ERROR;
      if (d.flag[j] == FLAG_READ_ERROR || d.flag[j] == FLAG_LINE_ERROR)
        d.err_count++;
      if (d.flag[j] == FLAG_MISALIGNED)
        d.mis_count++;
      d.ev.push_back(64'd0);
      d.lane.push_back(j % 4);
    end
  endfunction

  // Gather: expected data and read requests
  function void plan_gather(Desc d);
    d.mp = reg_max_payload;
    d.epp = d.mp * 32 / d.szb;
    d.npkt = (d.n + d.epp - 1) / d.epp;
    d.rd_left = 0;
    for (int j = 0; j < d.n; j++) begin
      if (d.flag[j] == FLAG_NONE || d.flag[j] == FLAG_READ_ERROR) begin
        rd_expect[rd_key(j % 4, d.szc, d.ea[j])].push_back(d);
        d.rd_left++;
      end
      d.ev[j] = (d.flag[j] == FLAG_NONE) ? ref_read(d.ea[j], d.szb) : 64'd0;
    end
    d.rd_planned = d.rd_left;
  endfunction

  function int packet_elements(Desc d, int p);
    int left;
    left = d.n - p * d.epp;
    return (left < d.epp) ? left : d.epp;
  endfunction

  function bit [255:0] expected_header(Desc d, int p);
    int bytes;
    int beats;
    bytes = packet_elements(d, p) * d.szb;
    beats = (bytes + 31) / 32;
    return 256'(d.route) | (256'(d.id & 16'hFFFF) << 64) | (256'(d.ctx & 15) << 80) | (256'(beats & 127) << 88) |
           (256'(p == d.npkt - 1) << 95) | (256'((bytes == 2048) ? 0 : bytes) << 96) | (256'(p & 16'hFFFF) << 112);
  endfunction

  function bit [255:0] expected_beat(Desc d, int p, int b, output bit poisoned);
    bit [255:0] v;
    int first;
    int count;
    int per_beat;
    int e;
    per_beat = 32 / d.szb;
    first = p * d.epp + b * per_beat;
    count = packet_elements(d, p) - b * per_beat;
    if (count > per_beat)
      count = per_beat;
    v = '0;
    poisoned = 1'b0;
    for (int i = 0; i < count; i++) begin
      e = first + i;
      v = v | (256'(d.ev[e] & size_mask(d.szb)) << (8 * d.szb * i));
    end
    return v;
  endfunction

  function bit packet_poisoned(Desc d, int p);
    int first;
    first = p * d.epp;
    for (int e = first; e < first + packet_elements(d, p); e++)
      if (d.flag[e] == FLAG_READ_ERROR || d.flag[e] == FLAG_LINE_ERROR)
        return 1'b1;
    return 1'b0;
  endfunction

  // Scatter: element data, ingress packets, expected writes and reference memory
  function void plan_scatter(Desc d, int counts[$], int beats_override[$], ref IngBeat beats[$]);
    int e;
    int per_beat;
    int c;
    int nb;
    int delivered;
    int used;
    int written;
    int lane;
    bit [255:0] data;
    bit [63:0] stores[longint unsigned][$];
    bit [63:0] value;
    bit [63:0] m;
    longint unsigned word;
    int sh;
    IngBeat ib;
    per_beat = 32 / d.szb;
    e = 0;
    d.short_count = 0;
    d.wr_left = 0;
    for (int j = 0; j < d.n; j++)
      d.ev[j] = rand64() & size_mask(d.szb);
    for (int p = 0; p < counts.size(); p++) begin
      // A count of 0 announces 2,048 elements
      c = (counts[p] == 0) ? 2048 : counts[p];
      nb = (c * d.szb + 31) / 32;
      if (p < beats_override.size() && beats_override[p] > 0)
        nb = beats_override[p];
      // A packet covers the elements that its count announces, and those it does not bring stay unwritten
      delivered = (c < per_beat * nb) ? c : per_beat * nb;
      used = (c < d.n - e) ? c : d.n - e;
      written = (delivered < used) ? delivered : used;
      for (int j = e + written; j < e + used; j++) begin
        if (d.flag[j] == FLAG_READ_ERROR || d.flag[j] == FLAG_LINE_ERROR)
          d.err_count--;
        if (d.flag[j] == FLAG_MISALIGNED)
          d.mis_count--;
        d.flag[j] = FLAG_SHORT;
        d.short_count++;
      end
      for (int b = 0; b < nb; b++) begin
        data = rand256();
        for (int i = 0; i < per_beat; i++) begin
          int k;
          k = b * per_beat + i;
          if (k < written)
            data = (data & ~(256'(size_mask(d.szb)) << (8 * d.szb * i))) | (256'(d.ev[e + k]) << (8 * d.szb * i));
        end
        ib = new();
        ib.data = data;
        ib.first = (b == 0);
        ib.last = (b == nb - 1);
        ib.ctx = (b == 0) ? d.ctx[3:0] : 4'(rand64());
        ib.count = (b == 0) ? 12'((c == 2048) ? 0 : c) : 12'(rand64());
        ib.kind = BEAT_NORMAL;
        ib.gate = (b == 0) ? d : null;
        ib.not_before = 0;
        beats.push_back(ib);
      end
      for (int k = 0; k < written; k++)
        d.lane[e + k] = k % 4;
      plan_packet_record(d, p, e, used);
      e += used;
    end
    if (e < d.n)
      $display("BENCH note: scatter id %0d plan leaves %0d elements unwritten", d.id, d.n - e);

    // Expected writes and their effect, in descriptor order
    d.wr_planned = 0;
    for (int j = 0; j < e; j++) begin
      if (d.flag[j] != FLAG_NONE)
        continue;
      sh = int'(d.ea[j] & 7);
      word = d.ea[j] >> 3;
      m = size_mask(d.szb) << (8 * sh);
      wr_expect[wr_key(d.lane[j], word, 8'(((1 << d.szb) - 1) << sh), d.ev[j] << (8 * sh), d.opcode)].push_back(d);
      d.wr_left++;
      d.wr_planned++;
      if (dontcare_word.exists(word))
        continue;
      if (d.opcode == 0) begin
        stores[d.ea[j]].push_back(d.ev[j]);
        ref_store(d.ea[j], d.szb, d.ev[j]);
      end else begin
        if (amb_mask.exists(word) && ((amb_mask[word] & m) != 0))
          $display("BENCH note: atomic on an ambiguous store at %h, word left unchecked", d.ea[j]);
        value = atomic_op(d.opcode, d.szb, ref_read(d.ea[j], d.szb), d.ev[j]);
        ref_store(d.ea[j], d.szb, value);
      end
    end

    // Stores that meet on one element leave any of their values
    foreach (stores[a]) begin
      word = a >> 3;
      m = size_mask(d.szb) << (8 * int'(a & 7));
      if (amb_vals.exists(a))
        amb_vals.delete(a);
      if (amb_mask.exists(word))
        amb_mask[word] &= ~m;
      if (stores[a].size() > 1) begin
        bit same;
        same = 1'b1;
        for (int i = 1; i < stores[a].size(); i++)
          if (stores[a][i] != stores[a][0])
            same = 1'b0;
        if (!same) begin
          amb_vals[a] = stores[a];
          amb_size[a] = d.szb;
          if (!amb_mask.exists(word))
            amb_mask[word] = 64'd0;
          amb_mask[word] |= m;
        end
      end
    end
  endfunction

  // Write ordinals of a packet's first and last written elements; a packet that writes nothing has none
  function void plan_packet_record(Desc d, int p, int first, int used);
    PacketRecord r;
    int ahead;
    int written;
    ahead = 0;
    for (int j = 0; j < first; j++)
      if (d.flag[j] == FLAG_NONE)
        ahead++;
    written = 0;
    for (int j = first; j < first + used; j++)
      if (d.flag[j] == FLAG_NONE)
        written++;
    r = new();
    r.index = p;
    r.first_ordinal = (written > 0) ? ahead : -1;
    r.last_ordinal = (written > 0) ? ahead + written - 1 : -1;
    r.accept_cycle = -1;
    r.first_write_cycle = -1;
    r.last_write_cycle = -1;
    r.anchor_cycle = -1;
    r.bound = -1;
    r.previous = null;
    d.packets.push_back(r);
  endfunction

  function void expected_status(Desc d, output int st, output int sd);
    if (d.err_count > 0) begin
      st = ST_READ_ERROR;
      sd = (d.err_count > 65535) ? 65535 : d.err_count;
    end else if (d.mis_count > 0) begin
      st = ST_MISALIGNED;
      sd = (d.mis_count > 65535) ? 65535 : d.mis_count;
    end else if (d.lost) begin
      st = ST_PORT_RESET;
      sd = 0;
    end else if (d.scatter && d.short_count > 0) begin
      st = ST_INGRESS_SHORT;
      sd = (d.short_count > 65535) ? 65535 : d.short_count;
    end else begin
      st = ST_OK;
      sd = 0;
    end
  endfunction

  // Mark a region whose final content is not defined
  function void mark_dontcare(Desc d);
    d.dontcare = 1'b1;
    for (int j = 0; j < d.ea.size(); j++)
      dontcare_word[d.ea[j] >> 3] = 1'b1;
  endfunction

  // Mark what a core reset discards as soon as the reset is seen, since egress may start filling
  function void mark_discarded();
    foreach (by_id[i]) begin
      Desc d;
      d = by_id[i];
      if (!d.completed && !d.discarded) begin
        d.discarded = 1'b1;
        if (d.scatter)
          mark_dontcare(d);
      end
    end
  endfunction

  // Drop every expectation at a core reset
  function void scoreboard_core_reset();
    mark_discarded();
    for (int c = 0; c < 16; c++) begin
      ctx_desc[c] = null;
      drop_expect[c].delete();
    end
    waiting_desc = null;
    rd_expect.delete();
    wr_expect.delete();
    reset_register_model();
  endfunction
