// Rate and fence bound tests

  // Host for the rate cases: fixed read latency, credits returned without delay
  task automatic rate_host(int read_latency, int read_credits);
    sb.host_profile(read_latency, read_latency, read_credits, 100, 100);
    sb.wr_lat_min = 1;
    sb.wr_lat_max = 3;
    sb.grant_delay_max = 0;
    sb.cmd_bubble_pct = 0;
    sb.cpl_ready_pct = 100;
    sb.ing_gap_pct = 0;
    sb.egr_ready_force = 1;
  endtask

  // Indexed descriptor as for the index ring cases, with its offset array starting skew bytes into a line
  function automatic Desc skewed_indexed(bit scatter, int ctx, int n, bit wide, int skew);
    Desc d;
    longint unsigned offsets[$];
    longint offset;
    d = sb.make_desc(scatter, 1'b1, 3, ctx);
    d.wide = wide;
    d.sgn = !scatter;
    d.scale = 3;
    d.count0 = n;
    d.index = sb.alloc_region(n * 8 + 32) + longint'(skew);
    if (scatter) begin
      d.opcode = 1;
      d.base = sb.alloc_region(n * 8);
    end else begin
      d.base = sb.alloc_region(64'h10_0000) + 64'h8_0000;
    end
    for (int j = 0; j < n; j++) begin
      offset = scatter ? longint'(j) : longint'(sb.urange(-32768, 32767));
      offsets.push_back(wide ? offset : (offset & 64'hFFFF_FFFF));
    end
    sb.write_offsets(d.index, wide, offsets);
    return d;
  endfunction

  // Egress elements of full payload beats, counted at the port from settle cycles after the first read
  task automatic measure_egress(string figure, Desc d, int settle, int window, int minimum);
    longint beats0;
    longint cycle0;
    longint rate;
    wait_started(d, figure);
    core_wait(settle);
    beats0 = sb.egr_beats_seen - sb.packets_seen;
    cycle0 = sb.core_cycle;
    core_wait(window);
    rate = (sb.egr_beats_seen - sb.packets_seen - beats0) * (32 / d.szb) * 1000 / (sb.core_cycle - cycle0);
    $display("FIGURE %s %0d", figure, rate);
    sb.note_check();
    if (d.completed)
      sb.fail($sformatf("%s: gather id %0d ended inside its window", figure, d.id));
    else if (rate < minimum)
      sb.fail($sformatf("%s: below %0d, measured %0d elements per kcycle", figure, minimum, rate));
  endtask

  // Put a scatter's packets on ingress one context after another, a packet each in turn
  function automatic void interleave_packets(ref IngBeat lists[int][$], input int turns);
    bit left;
    do begin
      left = 1'b0;
      for (int k = 0; k < turns; k++) begin
        while (lists[k].size() > 0) begin
          sb.ing_q.push_back(lists[k].pop_front());
          if (sb.ing_q[$].last)
            break;
        end
        if (lists[k].size() > 0)
          left = 1'b1;
      end
    end while (left);
  endfunction

  function automatic string turns_word(int turns);
    case (turns)
      2: return "two";
      3: return "three";
      default: return "four";
    endcase
  endfunction

  // A strided scatter takes write credits and completes. An indexed scatter packet then starts and its first
  // group waits for its offsets, while a fenced gather is loaded and the credits come home. The gather must
  // start within its bound of the later of its acceptance and its fence, whatever the waiting group does.
  task automatic fence_beside_waiting_packet(bit indexed_gather);
    Desc warm;
    Desc s;
    Desc g;
    IngBeat beats[$];
    int counts[$];
    int none[$];
    string what;
    longint start;
    longint from;
    int trip;
    int limit;
    what = $sformatf("fenced %s gather beside a waiting scatter packet", sb.choose(indexed_gather, "indexed", "strided"));

    // Take write credits with a strided scatter
    warm = sb.make_desc(1'b1, 1'b0, 3, 0);
    warm.opcode = 1;
    warm.count0 = 120;
    warm.stride0 = 8;
    warm.base = sb.alloc_region(120 * 8);
    counts.push_back(120);
    sb.submit_scatter(warm, counts, none, beats);
    foreach (beats[i])
      sb.ing_q.push_back(beats[i]);
    beats.delete();
    wait_completed(warm, what, 20000);

    // Start an indexed scatter packet while those writes are still being performed
    s = sb.ring_indexed(1'b1, 1, 400);
    sb.scatter_held(s, 256, beats);
    sb.release_packets(beats, 2, 0);
    start = sb.core_cycle;
    while (s.packets_in == 0) begin
      @(posedge core_clk);
      if (sb.core_cycle - start > 2000) begin
        sb.fail($sformatf("%s: the indexed scatter's first packet never started", what));
        return;
      end
    end

    // Load the fenced gather behind it
    if (indexed_gather) begin
      g = sb.ring_indexed(1'b0, 2, 300);
    end else begin
      g = sb.make_desc(1'b0, 1'b0, 3, 2);
      g.count0 = 300;
      g.stride0 = 8;
      g.base = sb.alloc_region(300 * 8);
    end
    g.fence = 1'b1;
    sb.submit_gather(g);
    $display("BENCH progress: %s: scatter id %0d completed at %0d, packet of scatter id %0d started at %0d, gather id %0d submitted at %0d, %0d writes in flight",
             what, warm.id, warm.complete_cycle, s.id, s.packets[0].accept_cycle, g.id, sb.core_cycle,
             sb.host_writes_pending());

    // The case needs the credits home while the packet's first group still waits
    while (g.fence_met_cycle < 0 && !g.started) begin
      @(posedge core_clk);
      if (sb.core_cycle - start > 20000) begin
        sb.fail($sformatf("%s: the write credits never came home", what));
        return;
      end
    end
    sb.note_check();
    if (g.fence_met_cycle < 0 || s.writes_seen != 0 || !g.accepted)
      sb.fail($sformatf("%s: set-up missed, fence met at %0d with %0d writes of the scatter packet issued",
                        what, g.fence_met_cycle, s.writes_seen));
    wait_started(g, what);

    // The first read against the bound
    from = later(g.accept_cycle, g.fence_met_cycle);
    trip = sb.ring_round_trip();
    limit = indexed_gather ? 6 * trip + 104 : sb.FENCE_START_LIMIT;
    limit = sb.expectation("fence_drain_bound", limit, indexed_gather ? sb.FENCE_START_LIMIT : 4);
    $display("BENCH progress: %s: accepted at %0d, fence met at %0d, first read at %0d, %0d cycles, bound %0d (L %0d)",
             what, g.accept_cycle, g.fence_met_cycle, g.first_req_cycle, g.first_req_cycle - from, limit, trip);
    sb.note_check();
    if (g.first_req_cycle - from > limit)
      sb.fail($sformatf("%s: gather id %0d issued its first read %0d cycles after the later of its acceptance and its fence, bound %0d",
                        what, g.id, g.first_req_cycle - from, limit));
    drain(what, 60000);
  endtask

  task automatic test_fence_beside_scatter();
    rate_host(20, 64);
    sb.idx_lat_min = 149;
    sb.idx_lat_max = 149;
    sb.idx_cap = 27;
    sb.wr_lat_min = 200;
    sb.wr_lat_max = 200;
    power_up(40 * core_period_ns);
    sb.ring_restart();
    fence_beside_waiting_packet(1'b1);
    core_wait(2100);
    fence_beside_waiting_packet(1'b0);
    sb.check_memory("fence beside a waiting scatter packet");
  endtask

  // Gather packets of one, two and four beats: N + 1 port cycles a packet, and one packet opened at most
  // every second core cycle
  task automatic test_egress_short_packets();
    Desc d;
    int payloads[6] = '{1, 2, 4, 1, 2, 4};
    int header_rate;
    int ceiling;
    int minimum;
    string figure;
    rate_host(20, 128);
    power_up(40 * core_period_ns);
    foreach (payloads[k]) begin
      int beats;
      beats = payloads[k];

      // Answer reads after 100 cycles in the second pass, within the 128 credits of a lane
      if (k == 3)
        sb.host_profile(100, 100, 128, 100, 100);
      figure = $sformatf("egress_%0d_beat_%0d_elements_per_kcycle", beats, sb.rd_lat_min);
      sb.cfg_write(REG_MAX_PAYLOAD, beats);
      drain($sformatf("MAX_PAYLOAD %0d", beats), 2000);
      header_rate = 4000 * beats * 909 / ((beats + 1) * 833);
      ceiling = (header_rate < 2000 * beats) ? header_rate : 2000 * beats;
      minimum = sb.expectation($sformatf("egress_rate_%0d_%0d", beats, sb.rd_lat_min), ceiling * 99 / 100,
                               (beats == 1) ? header_rate : 4000);
      $display("BENCH progress: %0d-beat packets, reads answered after %0d cycles: header-beat rate %0d, opening rate %0d, minimum %0d",
               beats, sb.rd_lat_min, header_rate, 2000 * beats, minimum);
      // Size the gather to outlast its window at the expected rate
      d = sb.make_desc(1'b0, 1'b0, 3, k % 4);
      d.count0 = (3500 * ceiling / 1000 + 255) / 256 * 256;
      d.stride0 = 8;
      d.base = sb.alloc_region(d.count0 * 8);
      sb.submit_gather(d);
      measure_egress(figure, d, 1000, 2000, minimum);
      drain(figure, 100000);
    end
    sb.check_memory("short gather packets");
  endtask

  // Several gather contexts take turns packet by packet at four elements a cycle
  task automatic gather_context_rates(int turns, int payloads[$]);
    Desc d;
    Desc first;
    int elements;
    string figure;
    string expected;

    // Hold the total at 16,384 elements so that the gathers outlast the window at any rate
    elements = (16384 / turns + 255) / 256 * 256;

    // Strided gathers in turn, at the rate that the header beat leaves
    foreach (payloads[k]) begin
      int beats;
      int header_rate;
      int ceiling;
      beats = payloads[k];
      sb.cfg_write(REG_MAX_PAYLOAD, beats);
      drain($sformatf("MAX_PAYLOAD %0d", beats), 2000);
      header_rate = 4000 * beats * 909 / ((beats + 1) * 833);
      ceiling = (header_rate < 2000 * beats) ? header_rate : 2000 * beats;
      ceiling = (ceiling < 4000) ? ceiling : 4000;
      figure = $sformatf("gather_%s_contexts_%0d_beat_elements_per_kcycle", turns_word(turns), beats);
      expected = (turns == 4) ? $sformatf("context_gather_rate_%0d", beats)
                              : $sformatf("context_gather_rate_%0d_of_%0d", beats, turns);
      $display("BENCH progress: %0d gather contexts in turn, %0d-beat packets, %0d elements each, minimum %0d", turns,
               beats, elements, ceiling * 99 / 100);
      for (int c = 0; c < turns; c++) begin
        d = sb.make_desc(1'b0, 1'b0, 3, c % sb.num_contexts);
        d.count0 = elements;
        d.stride0 = 8 * (c + 1);
        d.base = sb.alloc_region(elements * 8 * (c + 1));
        sb.submit_gather(d);
        if (c == 0)
          first = d;
      end
      // Set the wrong expectation above 4,256, because the 64 beats of the crossing FIFO can add 256 elements
      // per kcycle to a 2,000-cycle window on top of four a cycle
      measure_egress(figure, first, 1000, 2000, sb.expectation(expected, ceiling * 99 / 100, 4300));
      drain($sformatf("%s gather contexts, %0d-beat packets", turns_word(turns), beats), 40000);
    end
  endtask

  // Several scatter contexts interleave their packets on ingress at four elements a cycle
  task automatic scatter_context_rates(int turns);
    Desc d;
    Desc scatters[4];
    IngBeat lists[int][$];
    IngBeat beats_one[$];
    int counts[$];
    int none[$];
    int payloads[3] = '{64, 4, 1};
    int elements;
    string expected;

    // Hold the total at 16,384 elements so that the scatters outlast the window
    elements = (16384 / turns + 255) / 256 * 256;

    // Strided scatters on contexts that every build has, a packet from each in turn
    foreach (payloads[k]) begin
      int beats;
      beats = payloads[k];
      $display("BENCH progress: %0d scatter contexts in turn, %0d-beat packets, %0d elements each", turns, beats,
               elements);
      for (int c = 0; c < turns; c++) begin
        d = sb.make_desc(1'b1, 1'b0, 3, (4 + c) % sb.num_contexts);
        d.opcode = c % 2;
        d.count0 = elements;
        d.stride0 = 8;
        d.base = sb.alloc_region(elements * 8);
        counts.delete();
        for (int p = 0; p < elements / (4 * beats); p++)
          counts.push_back(4 * beats);
        beats_one.delete();
        sb.submit_scatter(d, counts, none, beats_one);
        lists[c] = beats_one;
        scatters[c] = d;
      end
      interleave_packets(lists, turns);
      expected = (turns == 4) ? $sformatf("context_scatter_rate_%0d", beats)
                              : $sformatf("context_scatter_rate_%0d_of_%0d", beats, turns);
      measure_window($sformatf("scatter_%s_contexts_%0d_beat_elements_per_kcycle", turns_word(turns), beats), 1'b1,
                     scatters[0], 200, 2000, sb.expectation(expected, 3960, 4001));
      drain($sformatf("%s scatter contexts, %0d-beat packets", turns_word(turns), beats), 40000);
    end
  endtask

  task automatic test_gather_context_changes();
    rate_host(20, 128);
    power_up(40 * core_period_ns);
    gather_context_rates(4, '{64, 12, 4, 1});
    gather_context_rates(2, '{64, 12, 4, 1});
    sb.check_memory("gather context changes");
  endtask

  task automatic test_scatter_context_changes();
    rate_host(20, 128);
    power_up(40 * core_period_ns);
    for (int turns = 4; turns >= 2; turns--)
      scatter_context_rates(turns);
    sb.check_memory("scatter context changes");
  endtask

  task automatic test_context_changes();
    rate_host(20, 128);
    power_up(40 * core_period_ns);
    gather_context_rates(4, '{64, 12, 4, 1});
    scatter_context_rates(4);
    sb.check_memory("context changes");
  endtask

  // Indexed gather and indexed scatter together, each offset array starting skew bytes into a line
  task automatic split_rates(string what, string figure, string check, int trip_cycles, bit wide, int gather_skew,
                             int scatter_skew, int elements);
    Desc g;
    Desc s;
    IngBeat beats[$];
    longint open;
    longint cycle0;
    longint gather_rate;
    longint scatter_rate;
    int gather0;
    int scatter0;
    int trip;
    int minimum;
    sb.idx_lat_min = trip_cycles - 1;
    sb.idx_lat_max = trip_cycles - 1;
    sb.idx_limit = trip_cycles + 3;
    sb.ring_restart();
    g = skewed_indexed(1'b0, 0, elements, wide, gather_skew);
    s = skewed_indexed(1'b1, 1, elements, wide, scatter_skew);
    sb.submit_gather(g);
    sb.scatter_held(s, 256, beats);
    sb.release_packets(beats, (elements + 255) / 256, 0);
    wait_started(g, what);
    wait_started(s, what);

    // One window for both directions
    trip = sb.ring_round_trip();
    open = later(sb.indexed_first[0], sb.indexed_first[1]) + 2 * trip + 20;
    $display("BENCH progress: %s at L %0d, %0d-bit offsets from byte %0d and %0d of a line: first read at %0d, first write at %0d, window opens at %0d",
             what, trip, wide ? 64 : 32, gather_skew, scatter_skew, sb.indexed_first[0], sb.indexed_first[1], open);
    while (sb.core_cycle < open)
      @(posedge core_clk);
    gather0 = elements_issued(g);
    scatter0 = elements_issued(s);
    cycle0 = sb.core_cycle;
    core_wait(2000);
    gather_rate = longint'(elements_issued(g) - gather0) * 1000 / (sb.core_cycle - cycle0);
    scatter_rate = longint'(elements_issued(s) - scatter0) * 1000 / (sb.core_cycle - cycle0);
    $display("FIGURE %s_gather_L%0d_%0d_elements_per_kcycle %0d", figure, trip, wide ? 64 : 32, gather_rate);
    $display("FIGURE %s_scatter_L%0d_%0d_elements_per_kcycle %0d", figure, trip, wide ? 64 : 32, scatter_rate);
    minimum = sb.expectation(check, 1980, 3960);
    sb.note_check();
    if (g.rd_left == 0 || s.wr_left == 0)
      sb.fail($sformatf("%s at L %0d, %0d-bit offsets from byte %0d and %0d: a descriptor ended inside the window",
                        what, trip, wide ? 64 : 32, gather_skew, scatter_skew));
    else if (gather_rate < minimum || scatter_rate < minimum)
      sb.fail($sformatf("%s at L %0d, %0d-bit offsets from byte %0d and %0d: gather %0d and scatter %0d elements per kcycle, below %0d each",
                        what, trip, wide ? 64 : 32, gather_skew, scatter_skew, gather_rate, scatter_rate, minimum));
    drain($sformatf("%s at L %0d", what, trip), 60000);
  endtask

  // The gather streams while the scatter wakes for one short packet every 1,400 cycles, each offset array
  // starting its own number of bytes into a line. Over whole periods of the scatter the gather keeps
  // 2 x (1,024 - R) / (1,024 + R) elements a cycle, R = 2L + 12.
  task automatic heartbeat_rates(string what, string figure, string check, int trip_cycles, int gather_skew,
                                 int scatter_skew);
    Desc g;
    Desc s;
    IngBeat beats[$];
    string where;
    longint start;
    longint elements;
    longint cycles;
    longint rate;
    int trip;
    int floor_rate;
    sb.idx_lat_min = trip_cycles - 1;
    sb.idx_lat_max = trip_cycles - 1;
    sb.idx_limit = trip_cycles + 3;
    sb.ring_restart();
    g = skewed_indexed(1'b0, 2, 16384, 1'b1, gather_skew);
    s = skewed_indexed(1'b1, 3, 4 * 16, 1'b1, scatter_skew);
    sb.submit_gather(g);
    sb.scatter_held(s, 16, beats);
    wait_started(g, what);
    for (int p = 0; p < 4; p++)
      sb.release_packets(beats, 1, g.first_req_cycle + 400 + p * 1400);
    start = sb.core_cycle;
    while (sb.scatter_first_cycles.size() < 4 && sb.core_cycle - start < 20000)
      @(posedge core_clk);

    // Average over the three whole periods between the scatter's first writes
    trip = sb.ring_round_trip();
    where = $sformatf("%s at L %0d, offsets from byte %0d and %0d", what, trip, gather_skew, scatter_skew);
    sb.note_check();
    if (sb.scatter_first_cycles.size() < 4) begin
      sb.fail($sformatf("%s: %0d first scatter writes, expected 4", where, sb.scatter_first_cycles.size()));
    end else begin
      elements = sb.scatter_first_reads[3] - sb.scatter_first_reads[0];
      cycles = sb.scatter_first_cycles[3] - sb.scatter_first_cycles[0];
      rate = elements * 1000 / cycles;
      floor_rate = sb.expectation(check, 2000 * (1024 - (2 * trip + 12)) / (1024 + 2 * trip + 12), 3960);
      $display("FIGURE %s_gather_L%0d_elements_per_kcycle %0d", figure, trip, rate);
      $display("BENCH progress: %s: first writes at %0d, %0d, %0d, %0d, gather %0d elements in %0d cycles, floor %0d",
               where, sb.scatter_first_cycles[0], sb.scatter_first_cycles[1], sb.scatter_first_cycles[2],
               sb.scatter_first_cycles[3], elements, cycles, floor_rate);
      if (g.rd_left == 0)
        sb.fail($sformatf("%s: the gather ended inside the periods", where));
      else if (elements * 1000 * (1024 + 2 * trip + 12) < longint'(2000) * (1024 - (2 * trip + 12)) * cycles ||
               rate < floor_rate)
        sb.fail($sformatf("%s: gather %0d elements per kcycle over whole scatter periods, below %0d", where, rate,
                          floor_rate));
    end
    drain(where, 60000);
  endtask

  task automatic test_indexed_skewed();
    int trips[5] = '{10, 40, 80, 120, 120};
    int gather_skews[5] = '{8, 16, 24, 8, 20};
    int scatter_skews[5] = '{8, 24, 16, 24, 12};
    rate_host(20, 128);

    // Grant the index lane enough for the longest round trip; each case holds the engine to L + 3
    sb.idx_cap = 128;
    sb.idx_limit = trips[0] + 3;
    power_up(40 * core_period_ns);
    foreach (trips[k]) begin
      split_rates("skewed offsets", "skewed_split", "skewed_split_rate", trips[k], k < 4, gather_skews[k],
                  scatter_skews[k], 8192);
      core_wait(2100);

      // The start-stop row at L = 52, before the index credits grow past 55
      if (trips[k] == 40) begin
        heartbeat_rates("skewed heartbeat", "skewed_heartbeat", "skewed_heartbeat_floor", 52, 8, 24);
        core_wait(2100);
        heartbeat_rates("aligned heartbeat", "aligned_heartbeat", "aligned_heartbeat_floor", 52, 0, 0);
        core_wait(2100);
      end

      // The start-stop row at the longest round trip of 64-bit offsets
      if (trips[k] == 120 && k < 4) begin
        heartbeat_rates("aligned heartbeat", "aligned_heartbeat", "aligned_heartbeat_floor", 120, 0, 0);
        core_wait(2100);
        heartbeat_rates("skewed heartbeat", "skewed_heartbeat", "skewed_heartbeat_floor", 120, 8, 24);
        core_wait(2100);
      end
    end
    sb.idx_limit = 0;
    sb.check_memory("skewed offset arrays");
  endtask

  // Both directions stream from a core reset. The gather holds both buffers until the scatter's first
  // indexed write splits them, so the window opens on offsets fetched again after a change of hands.
  task automatic test_indexed_split_reset();
    int trips[5] = '{120, 100, 120, 120, 120};
    int skews[5] = '{0, 0, 8, 16, 24};
    foreach (trips[k]) begin

      // Hold the index lane to L + 3 credits from the end of reset
      rate_host(20, 128);
      sb.idx_cap = 128;
      sb.idx_lat_min = trips[k] - 1;
      sb.idx_lat_max = trips[k] - 1;
      sb.idx_limit = trips[k] + 3;
      power_up(40 * core_period_ns);
      split_rates("split from a core reset", $sformatf("reset_split_byte%0d", skews[k]), "reset_split_rate", trips[k],
                  1'b1, skews[k], skews[k], 16000);
    end
    sb.idx_limit = 0;
    sb.check_memory("split from a core reset");
  endtask

  // Count one indexed direction alone on its host lanes in whole windows of 1,000 cycles, from 1,024 + 2L + 20
  // cycles after the later of the other direction's last indexed request or write and this direction's first.
  // A window that the end of the descriptor falls in is left out, and the figure is the lowest window.
  task automatic alone_windows(string figure, string check, Desc d);
    longint open;
    longint other_last;
    longint count0;
    longint cycle0;
    longint rate;
    longint lowest;
    bit ended;
    int windows;
    int minimum;
    int trip;
    int dir;
    dir = d.scatter;
    wait_started(d, figure);
    trip = sb.ring_round_trip();
    open = later(sb.indexed_last[1 - dir], sb.indexed_first[dir]) + 1024 + 2 * trip + 20;
    other_last = sb.indexed_last[1 - dir];
    $display("BENCH progress: %s: first indexed %s at %0d, L %0d, windows open at %0d", figure,
             sb.choose(dir, "write", "read"), sb.indexed_first[dir], trip, open);
    while (sb.core_cycle < open)
      @(posedge core_clk);

    // Count whole windows until the descriptor ends
    lowest = -1;
    windows = 0;
    ended = 1'b0;
    while (!ended) begin
      count0 = dir ? sb.count_wr_elements : sb.count_rd_elements;
      cycle0 = sb.core_cycle;
      core_wait(1000);
      ended = (dir ? d.wr_left : d.rd_left) == 0;
      if (!ended) begin
        rate = ((dir ? sb.count_wr_elements : sb.count_rd_elements) - count0) * 1000 / (sb.core_cycle - cycle0);
        windows++;
        $display("BENCH progress: %s: window %0d from cycle %0d, %0d elements", figure, windows, cycle0, rate);
        if (lowest < 0 || rate < lowest)
          lowest = rate;
      end
    end

    // Judge the lowest window
    minimum = sb.expectation(check, 3960, 4001);
    sb.note_check();
    if (windows == 0) begin
      sb.fail($sformatf("%s: descriptor id %0d ended before a whole window", figure, d.id));
    end else begin
      $display("FIGURE %s %0d", figure, lowest);
      if (lowest < minimum)
        sb.fail($sformatf("%s: below %0d, lowest of %0d windows %0d elements per kcycle", figure, minimum, windows,
                          lowest));
    end
    if (sb.indexed_last[1 - dir] != other_last)
      sb.fail($sformatf("%s: the other direction took an indexed group", figure));
  endtask

  // Start an indexed descriptor alone, a scatter with its 64-beat packets offered back to back
  task automatic start_alone(Desc d);
    IngBeat beats[$];
    if (d.scatter) begin
      sb.scatter_held(d, 256, beats);
      sb.release_packets(beats, (d.count0 + 255) / 256, 0);
    end else begin
      sb.submit_gather(d);
    end
  endtask

  // One direction alone from a core reset, its offset array starting skew bytes into a line. Each offset line
  // is answered L - 1 cycles after its request, in order, and its credit comes in the cycle after the answer.
  task automatic skewed_alone_row(bit scatter, int trip, bit wide, int skew);
    Desc d;
    string figure;
    sb.idx_lat_min = trip - 2;
    sb.idx_lat_max = trip - 2;
    sb.idx_credit_lag = 1'b1;
    sb.idx_limit = trip + 3;
    power_up(40 * core_period_ns);
    sb.ring_restart();
    figure = $sformatf("alone_byte%0d_%s_L%0d_%0d_elements_per_kcycle", skew, sb.choose(scatter, "scatter", "gather"),
                       trip, wide ? 64 : 32);
    d = skewed_indexed(scatter, 1, 12000, wide, skew);
    start_alone(d);
    alone_windows(figure, "alone_skewed_rate", d);
    drain(figure, 60000);
  endtask

  // An indexed scatter alone streams at 4 elements a cycle wherever its offset array starts in a line
  task automatic test_indexed_scatter_skewed_alone();
    int trips[3] = '{20, 60, 120};
    rate_host(20, 128);

    // Give the rows their own cycles beyond the run's watchdog
    sb.watchdog_cycles = sb.core_cycle + 100000;

    // 64-bit offsets from byte 8 of a line
    foreach (trips[k])
      skewed_alone_row(1'b1, trips[k], 1'b1, 8);

    // Companions: an array from the start of a line, 32-bit offsets, and the gather
    skewed_alone_row(1'b1, 120, 1'b1, 0);
    skewed_alone_row(1'b1, 120, 1'b0, 8);
    skewed_alone_row(1'b0, 120, 1'b1, 8);
    sb.idx_limit = 0;
    sb.idx_credit_lag = 1'b0;
    sb.check_memory("indexed scatter alone, skewed offset arrays");
  endtask

  // One direction alone from a core reset while the host answers the index lane in blocks (see block_close). The
  // block delay puts the latest answer L - 4 cycles after its request, so its credit comes at L - 3 and the
  // request that the credit carries by L. Every credit is checked against L, because the rates hold only then.
  task automatic block_row(bit scatter, int block, int trip);
    Desc d;
    string figure;
    int limit;
    int longest;
    sb.idx_block = block;
    sb.idx_block_trip = trip;
    sb.idx_block_delay = trip - 3 - (block + 1) / 2;
    sb.idx_credit_lag = 1'b1;
    sb.idx_limit = trip + 3;
    power_up(40 * core_period_ns);
    sb.ring_restart();
    sb.blocks_closed = 0;
    sb.blocks_consecutive = 0;
    sb.blocks_alternating = 0;
    figure = $sformatf("index_block%0d_%s_L%0d_elements_per_kcycle", block, sb.choose(scatter, "scatter", "gather"),
                       trip);
    d = skewed_indexed(scatter, 1, 12000, 1'b1, 0);
    start_alone(d);
    alone_windows(figure, "block_answer_rate", d);
    drain(figure, 60000);

    // Hold the host to L over the whole descriptor
    longest = sb.idx_round_trip_max;
    limit = sb.expectation("block_answer_limit", trip, trip - 8);
    $display("BENCH progress: %s: %0d blocks, %0d requested in consecutive cycles, %0d alternating tag bit 0, longest answer %0d cycles, its credit at %0d, L %0d",
             figure, sb.blocks_closed, sb.blocks_consecutive, sb.blocks_alternating, longest, longest + 1, trip);
    sb.note_check();
    if (longest + 1 > limit)
      sb.fail($sformatf("%s: an offset line's credit came back %0d cycles after its request, beyond %0d", figure,
                        longest + 1, limit));
  endtask

  // One indexed direction alone keeps 4 elements a cycle while the host answers the index lane in blocks, one
  // index buffer macro's lines first
  task automatic test_indexed_block_answers();
    rate_host(20, 128);

    // Give the rows their own cycles beyond the run's watchdog
    sb.watchdog_cycles = sb.core_cycle + 150000;

    // Blocks of 16 at L = 120, both directions
    block_row(1'b0, 16, 120);
    block_row(1'b1, 16, 120);

    // Companion: answers in request order, the longest as in the blocks of 16
    block_row(1'b0, 1, 120);
    sb.idx_block = 0;
    sb.idx_limit = 0;
    sb.idx_credit_lag = 1'b0;
    sb.check_memory("indexed direction alone, index answers in blocks");
  endtask

  // The same with blocks of 32, 56 and 64. A run of more than twelve of one macro's lines outgrows the write
  // queue, so these rows are listed misses of the indexed rate and run outside the sign-off runs.
  task automatic test_indexed_long_block_answers();
    int blocks[3] = '{32, 64, 56};
    int trips[3] = '{120, 120, 119};
    rate_host(20, 128);

    // Give the rows their own cycles beyond the run's watchdog
    sb.watchdog_cycles = sb.core_cycle + 150000;

    // Larger blocks, both directions
    foreach (blocks[k]) begin
      block_row(1'b0, blocks[k], trips[k]);
      block_row(1'b1, blocks[k], trips[k]);
    end
    sb.idx_block = 0;
    sb.idx_limit = 0;
    sb.idx_credit_lag = 1'b0;
    sb.check_memory("indexed direction alone, index answers in long blocks");
  endtask

  // Wait for the core edge that follows a rising edge of port_clk most closely. The gather's response to
  // egr_ready depends on the phase of port_clk, so each round starts from the same phase wherever it falls in
  // the run.
  task automatic align_port_phase();
    real phase;
    real step;
    step = (core_period_ns > port_period_ns) ? core_period_ns - port_period_ns : port_period_ns - core_period_ns;
    for (int k = 0; k < 64; k++) begin
      @(posedge core_clk);
      phase = $realtime - last_port_edge + (port_clk ? 0.0 : port_half_ns);
      if (phase < step)
        return;
    end
  endtask

  // An indexed gather held back by egress keeps the ring split while scatter A streams. One packet of
  // scatter B then changes the scatter's context in the split ring, and the restart's lines return to the
  // scatter's one macro back to back. Every scatter packet is held to 6L + 56.
  task automatic split_restart_round(int trip, int lead, int offer, int rise, output int late);
    Desc w;
    Desc g;
    Desc a;
    Desc b;
    IngBeat w_beats[$];
    IngBeat a_beats[$];
    IngBeat b_beats[$];
    PacketRecord r;
    string what;
    longint start;
    longint t;
    late = -1;
    what = $sformatf("split restart at L %0d, %0d lead lines, B offered from T + %0d, egr_ready %s", trip, lead,
                     offer, (rise < 0) ? "low until A ends" : $sformatf("up %0d cycles after B's first beat", rise));

    // Start each round from reset, with the scatter's ring pointer moved on by a lead-in scatter of its own
    power_up(40 * core_period_ns);
    sb.idx_lat_min = trip - 1;
    sb.idx_lat_max = trip - 1;
    if (lead > 0) begin
      w = sb.ring_indexed(1'b1, 3, 4 * lead);
      sb.scatter_held(w, 64, w_beats);
      sb.release_packets(w_beats, lead, 0);
      drain($sformatf("%s, lead-in", what), 20000);
    end
    core_wait(2100);
    align_port_phase();
    sb.ring_restart();
    sb.egr_ready_force = 0;

    // Gather that fills its 128 groups and stops
    g = sb.ring_indexed(1'b0, 0, 3000);
    sb.submit_gather(g);
    start = sb.core_cycle;
    while (sb.core_cycle < start + 600)
      @(posedge core_clk);

    // Scatters A and B, with A's packets offered one after another
    a = sb.ring_indexed(1'b1, 2, 6000);
    b = sb.ring_indexed(1'b1, 1, 2000);
    b.bound_name = "split_restart_bound";
    b.bound_wrong = trip;
    sb.scatter_held(a, 16, a_beats);
    sb.scatter_held(b, 64, b_beats);
    sb.release_packets(a_beats, 1, 0);
    start = sb.core_cycle;
    while (a.packets_in == 0) begin
      @(posedge core_clk);
      if (sb.ing_q.size() == 0)
        sb.release_packets(a_beats, 1, 0);
      if (sb.core_cycle - start > 4000) begin
        sb.fail($sformatf("%s: scatter A never started", what));
        return;
      end
    end
    t = a.packets[0].accept_cycle;
    while (sb.core_cycle < t + offer) begin
      if (sb.ing_q.size() == 0)
        sb.release_packets(a_beats, 1, 0);
      @(posedge core_clk);
    end

    // One packet of B behind the A packet on ingress, then A again
    sb.release_packets(b_beats, 1, 0);
    while (a_beats.size() > 0) begin
      @(posedge core_clk);
      if (sb.ing_q.size() == 0)
        sb.release_packets(a_beats, 1, 0);
      if (rise >= 0 && b.packets_in > 0 && sb.egr_ready_force == 0)
        if (sb.core_cycle >= b.packets[0].accept_cycle + rise)
          sb.egr_ready_force = 1;
    end
    wait_completed(a, what, 20000);

    // Rest of B with egress running
    sb.egr_ready_force = 1;
    sb.release_packets(b_beats, b_beats.size(), 0);
    drain(what, 60000);

    // B's packet against its bound
    r = b.packets[0];
    sb.note_check();
    if (r.bound < 0) begin
      sb.fail($sformatf("%s: B's packet was not held to its start bound", what));
    end else begin
      late = int'(r.first_write_cycle - r.anchor_cycle);
      $display("BENCH progress: %s: T %0d, B accepted at %0d, anchor %0d, first write at %0d, %0d cycles, bound %0d",
               what, t, r.accept_cycle, r.anchor_cycle, r.first_write_cycle, late, r.bound);
    end
  endtask

  // B's offer is swept over T + 894 to T + 946. The scatter's join comes about T + 1,030, and egr_ready
  // rising about 93 cycles after B's first beat splits the ring again just after it, so that B's packet meets
  // three restarts, the first in the split ring.
  task automatic test_scatter_split_restart();
    int trips[3] = '{10, 11, 12};
    int offers[4] = '{894, 914, 934, 946};
    int rises[2] = '{-1, 93};
    int worst;
    int checked;
    int late;
    rate_host(20, 64);
    sb.idx_cap = 128;

    // Give the rounds their own cycles beyond the run's watchdog
    sb.watchdog_cycles = sb.core_cycle + 600000;
    sb.ring_bounds = 1'b1;
    foreach (trips[k]) begin
      worst = 0;
      checked = 0;
      foreach (offers[i])
        foreach (rises[j]) begin
          split_restart_round(trips[k], 0, offers[i], rises[j], late);
          worst = (late > worst) ? late : worst;
          checked += sb.packets_checked;
        end

      // Repeat T + 934 after a lead-in of 18 lines, which changes the rows that B's restarts start from
      for (int rise = 92; rise <= 94; rise++) begin
        split_restart_round(trips[k], 18, 934, rise, late);
        worst = (late > worst) ? late : worst;
        checked += sb.packets_checked;
      end
      $display("BENCH progress: split restart at L %0d: B's packet started at most %0d cycles after its anchor, bound %0d, %0d scatter packets held to the bound",
               trips[k], worst, 6 * trips[k] + 56, checked);
    end
    sb.ring_bounds = 1'b0;
    sb.egr_ready_force = -1;
    sb.check_memory("scatter split restart");
  endtask
