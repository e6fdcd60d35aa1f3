// Test sequences

  task automatic drain(string what, int timeout);
    int quiet;
    longint start;
    quiet = 0;
    start = sb.core_cycle;
    while (quiet < 24) begin
      @(posedge core_clk);
      quiet = sb.bench_quiet() ? quiet + 1 : 0;
      if (sb.core_cycle - start > timeout) begin
        sb.fail($sformatf("%s: no progress within %0d cycles (hang)", what, timeout));
        sb.report_pending();
        finish_bench();
      end
    end
    if (sb.rd_expect.num() != 0) begin
      foreach (sb.rd_expect[k]) begin
        sb.fail($sformatf("%s: expected read lane %0d addr %h never issued", what, k[68:66], k[63:0]));
        break;
      end
    end
    if (sb.wr_expect.num() != 0) begin
      foreach (sb.wr_expect[k]) begin
        sb.fail($sformatf("%s: expected write lane %0d word %h mask %b data %h never issued", what, k[138:137],
                       {k[136:76], 3'b000}, k[75:68], k[67:4]));
        break;
      end
    end
    $display("BENCH progress: %s done at core cycle %0d (%0d cycles), failures so far %0d", what, sb.core_cycle,
             sb.core_cycle - start, sb.fail_count);
  endtask

  // Resets
  task automatic pulse_resets(bit do_core, bit do_port, real length_ns);
    drive_resets(1'b0, 1'b0, do_core, do_port);
    if (do_core) begin
      sb.core_reset_port_mark = sb.port_cycle;
      sb.core_resets++;
    end
    if (do_port)
      sb.port_resets++;
    #(length_ns);
    drive_resets(1'b1, 1'b1, do_core, do_port);
  endtask

  task automatic wait_out_of_reset();
    longint start;
    start = sb.core_cycle;
    while (!(core_rst_n && sb.core_high_edges > 4 && host_active === 1'b1 && port_rst_n && sb.port_high_edges > 4)) begin
      @(posedge core_clk);
      if (sb.core_cycle - start > 200) begin
        sb.fail("host_active or the port side did not come out of reset");
        finish_bench();
      end
    end
  endtask

  task automatic power_up(real length_ns);
    int write_credits;

    // Keep the case's write credits, which a core reset inside a run returns to 16
    write_credits = sb.wr_cap;
    core_rst_n = 1'b0;
    port_rst_n = 1'b0;
    #(length_ns);
    sb.wr_cap = write_credits;
    drive_resets(1'b1, 1'b1, 1'b1, 1'b1);
    wait_out_of_reset();
    sb.cfg_read(REG_CONTEXTS);
    drain("power-up", 2000);
    $display("BENCH progress: out of reset, CONTEXTS=%0d", sb.num_contexts);
  endtask

  // Sustained throughput
  task automatic measure_window(string figure, bit writes, Desc d, int settle, int window, int minimum);
    longint c0;
    longint c1;
    longint cycle0;
    longint rate;
    int start_wait;
    start_wait = 0;
    while (!d.started) begin
      @(posedge core_clk);
      if (++start_wait > 20000) begin
        sb.fail($sformatf("%s: descriptor never started", figure));
        return;
      end
    end
    core_wait(settle);
    c0 = writes ? sb.count_wr_elements : sb.count_rd_elements;
    cycle0 = sb.core_cycle;
    core_wait(window);
    c1 = writes ? sb.count_wr_elements : sb.count_rd_elements;
    rate = ((c1 - c0) * 1000) / (sb.core_cycle - cycle0);
    $display("FIGURE %s %0d", figure, rate);
    sb.note_check();
    if (rate < minimum)
      sb.fail($sformatf("%s: below %0d, measured %0d elements per kcycle", figure, minimum, rate));
  endtask

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic int elements_issued(Desc d);
    return d.scatter ? d.wr_planned - d.wr_left : d.rd_planned - d.rd_left;
  endfunction

  task automatic wait_started(Desc d, string what);
    longint start;
    start = sb.core_cycle;
    while (!d.started) begin
      @(posedge core_clk);
      if (sb.core_cycle - start > 20000) begin
        sb.fail($sformatf("%s: descriptor id %0d never started", what, d.id));
        sb.report_pending();
        finish_bench();
      end
    end
  endtask

  task automatic wait_completed(Desc d, string what, int timeout);
    longint start;
    start = sb.core_cycle;
    while (!d.completed) begin
      @(posedge core_clk);
      if (sb.core_cycle - start > timeout) begin
        sb.fail($sformatf("%s: descriptor id %0d did not complete within %0d cycles", what, d.id, timeout));
        sb.report_pending();
        finish_bench();
      end
    end
  endtask

  // Count one descriptor's elements from a given cycle; the window must close before the descriptor ends
  task automatic measure_from(string figure, Desc d, longint open, int window, int minimum);
    int count0;
    longint cycle0;
    longint rate;
    while (sb.core_cycle < open)
      @(posedge core_clk);
    count0 = elements_issued(d);
    cycle0 = sb.core_cycle;
    core_wait(window);
    rate = (longint'(elements_issued(d) - count0) * 1000) / (sb.core_cycle - cycle0);
    $display("FIGURE %s %0d", figure, rate);
    sb.note_check();
    if ((d.scatter ? d.wr_left : d.rd_left) == 0)
      sb.fail($sformatf("%s: descriptor id %0d ended inside its window", figure, d.id));
    else if (rate < minimum)
      sb.fail($sformatf("%s: below %0d, measured %0d elements per kcycle", figure, minimum, rate));
  endtask

  // One direction streams indexed elements while the other takes no indexed group. The window opens
  // 1,024 + 2L + 20 cycles after the later of the other direction's last indexed request or write and
  // this direction's first.
  task automatic measure_joined_window(string figure, string wrong, Desc d, int window, int minimum);
    longint open;
    longint other_last;
    int trip;
    int dir;
    dir = d.scatter;
    wait_started(d, figure);
    trip = sb.ring_round_trip();
    open = later(sb.indexed_last[1 - dir], sb.indexed_first[dir]) + 1024 + 2 * trip + 20;
    if (sb.wrong_is(wrong))
      open = d.first_req_cycle + 800;
    $display("BENCH progress: %s: first %s at %0d, other direction last at %0d, L %0d, window opens at %0d",
             figure, sb.choose(dir, "write", "read"), sb.indexed_first[dir], sb.indexed_last[1 - dir], trip, open);
    other_last = sb.indexed_last[1 - dir];
    measure_from(figure, d, open, window, minimum);
    if (sb.indexed_last[1 - dir] != other_last)
      sb.fail($sformatf("%s: the other direction took an indexed group inside the window", figure));
  endtask

  task automatic test_workload();
    Desc d;
    Desc s;
    longint unsigned offsets[$];
    int counts[$];
    int none[$];
    IngBeat beats[$];
    sb.host_profile(20, 80, 160, 100, 100);
    sb.idx_cap = 128;
    sb.wr_cap = 64;
    sb.wr_lat_min = 2;
    sb.wr_lat_max = 10;
    sb.grant_delay_max = 0;
    sb.cmd_bubble_pct = 0;
    sb.cpl_ready_pct = 100;
    sb.ing_gap_pct = 0;
    sb.egr_ready_force = 1;
    power_up(40 * core_period_ns);
    sb.cfg_write(REG_FENCE_CREDITS, 64);
    drain("configure", 2000);

    // Strided gather, 8-byte elements, full packets
    d = sb.make_desc(1'b0, 1'b0, 3, 0);
    d.count0 = 128;
    d.stride0 = 24;
    d.count1 = 128;
    d.stride1 = 4096;
    d.base = sb.alloc_region(128 * 4096);
    sb.submit_gather(d);
    measure_window("gather_elements_per_kcycle", 1'b0, d, 800, 2000, 3960);
    drain("workload strided gather", 20000);

    // Strided scatter, 8-byte elements, 64-beat ingress packets back to back
    d = sb.make_desc(1'b1, 1'b0, 3, 1);
    d.opcode = 1;
    d.count0 = 128;
    d.stride0 = -16;
    d.count1 = 128;
    d.stride1 = 2048;
    d.base = sb.alloc_region(128 * 2048 + 4096) + 2048;
    for (int p = 0; p < 64; p++)
      counts.push_back(256);
    sb.submit_scatter(d, counts, none, beats);
    foreach (beats[i])
      sb.ing_q.push_back(beats[i]);
    measure_window("scatter_elements_per_kcycle", 1'b1, d, 800, 2000, 3960);
    drain("workload strided scatter", 20000);

    // Indexed gather, 64-bit offsets, 100-cycle index round trip
    sb.idx_lat_min = 99;
    sb.idx_lat_max = 99;
    d = sb.make_desc(1'b0, 1'b1, 3, 2);
    d.wide = 1'b1;
    d.sgn = 1'b1;
    d.scale = 3;
    d.count0 = 16384;
    d.index = sb.alloc_region(16384 * 8);
    d.base = sb.alloc_region(64'h10_0000) + 64'h8_0000;
    for (int j = 0; j < d.count0; j++)
      offsets.push_back(longint'(sb.urange(-32768, 32767)));
    sb.write_offsets(d.index, 1'b1, offsets);
    sb.submit_gather(d);
    measure_joined_window("indexed_gather_elements_per_kcycle", "", d, 2000, 3960);
    drain("workload indexed gather", 20000);

    // Open an indexed scatter and give it one short packet, so that it has been served, then stream
    // the same indexed gather beside it while the scatter waits for the rest of its ingress
    s = sb.make_desc(1'b1, 1'b1, 3, 3);
    s.opcode = 1;
    s.wide = 1'b1;
    s.scale = 3;
    s.count0 = 64;
    s.index = sb.alloc_region(64 * 8);
    s.base = sb.alloc_region(64 * 8);
    offsets.delete();
    for (int j = 0; j < s.count0; j++)
      offsets.push_back(longint'(j));
    sb.write_offsets(s.index, 1'b1, offsets);
    counts.delete();
    counts.push_back(8);
    counts.push_back(56);
    beats.delete();
    sb.submit_scatter(s, counts, none, beats);
    do
      sb.ing_q.push_back(beats.pop_front());
    while (!sb.ing_q[$].last);
    for (int wait_cycles = 0; s.wr_left > 56 && wait_cycles < 4000; wait_cycles++)
      @(posedge core_clk);
    if (s.wr_left != 56)
      sb.fail($sformatf("indexed scatter id %0d wrote %0d elements of its first packet of 8", s.id, 64 - s.wr_left));
    d = sb.make_desc(1'b0, 1'b1, 3, 2);
    d.wide = 1'b1;
    d.sgn = 1'b1;
    d.scale = 3;
    d.count0 = 16384;
    d.index = sb.alloc_region(16384 * 8);
    d.base = sb.alloc_region(64'h10_0000) + 64'h8_0000;
    offsets.delete();
    for (int j = 0; j < d.count0; j++)
      offsets.push_back(longint'(sb.urange(-32768, 32767)));
    sb.write_offsets(d.index, 1'b1, offsets);
    sb.submit_gather(d);
    measure_joined_window("indexed_gather_open_scatter_elements_per_kcycle", "open_scatter_window", d, 2000, 3960);

    // Feed the rest of the scatter once the figure is taken
    foreach (beats[i])
      sb.ing_q.push_back(beats[i]);
    drain("workload indexed gather beside an open indexed scatter", 40000);
    sb.check_memory("workload");
  endtask

  // Each group of a long gather completes on a lane 3 response that arrives alone, in the cycle after its
  // request, while the slot's reorder bank still holds the group that used the slot before. The second pass
  // has every lane answer in the cycle after its request.
  task automatic own_cycle_responses();
    Desc d;
    sb.cfg_write(REG_MAX_PAYLOAD, 64);
    drain("MAX_PAYLOAD 64", 2000);
    sb.host_profile(0, 0, 64, 100, 100);
    sb.egr_ready_pct = 100;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0)
        sb.rd_lane_delay[3] = 3;
      else
        sb.rd_lane_delay[3] = 0;
      d = sb.make_desc(1'b0, 1'b0, 3, pass);
      d.count0 = 1024;
      d.stride0 = 8;
      d.base = sb.alloc_region(8192);
      d.case_name = "own-cycle responses";
      sb.submit_gather(d);
      drain($sformatf("own-cycle responses, pass %0d", pass), 20000);
    end
    sb.egr_ready_pct = 80;
  endtask

  task automatic test_gather_strided();
    Desc d;
    Desc batch[$];
    int mps[5] = '{64, 1, 3, 12, 2};
    sb.host_profile(1, 60, 48, 60, 80);
    power_up(40 * core_period_ns);

    // Inner counts 1, 3 and 5, negative strides, three dimensions, every size
    for (int round = 0; round < 5; round++) begin
      sb.cfg_write(REG_MAX_PAYLOAD, mps[round]);
      drain($sformatf("MAX_PAYLOAD %0d", mps[round]), 2000);
      sb.rd_cap = sb.urange(4, 96);
      for (int szc = 0; szc < 4; szc++) begin
        int inner[3] = '{1, 3, 5};
        for (int k = 0; k < 3; k++) begin
          d = sb.make_desc(1'b0, 1'b0, szc, (szc * 3 + k) % sb.num_contexts);
          d.count0 = inner[k];
          d.count1 = sb.urange(1, 6);
          d.count2 = sb.urange(1, 4);
          d.stride0 = longint'(sb.urange(-3, 3)) * d.szb;
          d.stride1 = longint'(sb.urange(-40, 40)) * d.szb;
          d.stride2 = longint'(sb.urange(-400, 400)) * d.szb;
          d.base = sb.alloc_region(64'h1_0000) + 64'h8000 + longint'(sb.urange(0, 255)) * d.szb;
          sb.submit_gather(d);
        end
      end
      drain($sformatf("strided gathers round %0d", round), 60000);
    end

    // Long gathers in three contexts take turns packet by packet
    sb.cfg_write(REG_MAX_PAYLOAD, 1);
    drain("MAX_PAYLOAD 1", 2000);
    sb.egr_ready_pct = 50;
    sb.rr_check = 1'b1;
    for (int c = 0; c < 3; c++) begin
      d = sb.make_desc(1'b0, 1'b0, 3, c);
      d.count0 = 96;
      d.stride0 = 8;
      d.base = sb.alloc_region(4096);
      sb.submit_gather(d);
    end
    drain("round robin", 20000);
    sb.rr_check = 1'b0;

    // Read errors in the middle of multi-beat packets
    sb.cfg_write(REG_MAX_PAYLOAD, 4);
    drain("MAX_PAYLOAD 4", 2000);
    sb.egr_ready_pct = 80;
    for (int k = 0; k < 4; k++) begin
      d = sb.make_desc(1'b0, 1'b0, k, k);
      d.count0 = 200;
      d.stride0 = d.szb * (k + 1);
      d.base = sb.alloc_region(8192);
      sb.rd_err_addr[d.base + 37 * d.stride0] = 1;
      sb.rd_err_addr[d.base + 38 * d.stride0] = 1;
      if (k == 2)
        sb.rd_err_addr[d.base + 150 * d.stride0] = 1;
      sb.submit_gather(d);
    end
    drain("read errors mid-packet", 20000);

    // An error in the first packet, then a clean gather, on every context while completions wait
    sb.cfg_write(REG_MAX_PAYLOAD, 1);
    drain("MAX_PAYLOAD 1", 2000);
    sb.cpl_ready_pct = 20;
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < sb.num_contexts; c++) begin
        d = sb.make_desc(1'b0, 1'b0, 3, c);
        d.count0 = 12;
        d.stride0 = 8;
        d.base = sb.alloc_region(256);
        if (pass == 0)
          sb.rd_err_addr[d.base + 8] = 1;
        sb.submit_gather(d);
      end
    end
    drain("failing then clean gather on every context", 20000);
    sb.cpl_ready_pct = 80;

    // A third of the elements fail, answered far out of order
    sb.cfg_write(REG_MAX_PAYLOAD, 16);
    drain("MAX_PAYLOAD 16", 2000);
    sb.host_profile(1, 120, 48, 90, 70);
    d = sb.make_desc(1'b0, 1'b0, 3, 3);
    d.count0 = 1024;
    d.stride0 = 8;
    d.base = sb.alloc_region(8192);
    for (int j = 0; j < d.count0; j++)
      if (sb.chance(33))
        sb.rd_err_addr[d.base + 8 * j] = 1;
    sb.submit_gather(d);
    drain("many read errors", 30000);

    // Eight whole packets wait in the crossing while egr_ready is low, twice, so that the port side
    // tail count is past eight once
    sb.cfg_write(REG_MAX_PAYLOAD, 4);
    drain("MAX_PAYLOAD 4", 2000);
    for (int round = 0; round < 2; round++) begin
      sb.egr_ready_force = 0;
      d = sb.make_desc(1'b0, 1'b0, 3, round);
      d.count0 = 128;
      d.stride0 = 8;
      d.base = sb.alloc_region(1024);
      sb.submit_gather(d);
      while (d.rd_left > 0)
        @(posedge core_clk);
      core_wait(300);
      sb.egr_ready_force = -1;
      drain($sformatf("eight packets held in the crossing %0d", round), 20000);
    end

    // Repeated reads of one address, and addresses that wrap
    sb.cfg_write(REG_MAX_PAYLOAD, 64);
    drain("MAX_PAYLOAD 64", 2000);
    d = sb.make_desc(1'b0, 1'b0, 2, 5 % sb.num_contexts);
    d.count0 = 9;
    d.stride0 = 0;
    d.count1 = 2;
    d.stride1 = 4;
    d.base = sb.alloc_region(64);
    sb.submit_gather(d);
    d = sb.make_desc(1'b0, 1'b0, 3, 6 % sb.num_contexts);
    d.count0 = 6;
    d.stride0 = 8;
    d.base = 64'hFFFF_FFFF_FFFF_FFE8;
    sb.submit_gather(d);
    drain("repeated and wrapping addresses", 20000);

    // Random batches over every context
    for (int round = 0; round < 6; round++) begin
      sb.host_profile(sb.urange(1, 10), sb.urange(10, 120), sb.urange(2, 128), sb.urange(30, 100), sb.urange(40, 100));
      sb.egr_ready_pct = sb.urange(30, 100);
      for (int c = 0; c < sb.num_contexts; c++)
        sb.submit_gather(sb.random_strided(1'b0, c, 105));
      drain($sformatf("random strided batch %0d", round), 60000);
    end
    own_cycle_responses();
    sb.check_memory("gather_strided");
  endtask

  // Strided counts with bit 15 set in each operand of the loader's two multiplies: count0 - 1 and count1 in the first
  // (the row wrap and the row count), count1 - 1 and count2 in the second (the plane wrap and the element count). Each
  // multiply takes sixteen steps, one a multiplier bit; every element's address and data are checked at the ports, and
  // a count short by its top bit reads the wrong rows or planes, or the wrong number of elements.
  task automatic test_gather_large_counts();
    Desc d;
    rate_host(20, 128);
    power_up(40 * core_period_ns);
    sb.cfg_write(REG_MAX_PAYLOAD, 64);
    drain("MAX_PAYLOAD 64", 2000);

    // count0 = 32,769 (count0 - 1 = 0x8000) in two rows
    d = sb.make_desc(1'b0, 1'b0, 3, 0);
    d.count0 = 32769;
    d.count1 = 2;
    d.stride0 = 8;
    d.stride1 = 32769 * 8 + 64;
    d.base = sb.alloc_region(2 * d.stride1);
    sb.submit_gather(d);

    // count1 = 32,769 (0x8001 in the row count, count1 - 1 = 0x8000) in two planes of one-element rows
    d = sb.make_desc(1'b0, 1'b0, 3, 1 % sb.num_contexts);
    d.count1 = 32769;
    d.count2 = 2;
    d.stride1 = 8;
    d.stride2 = 32769 * 8 + 64;
    d.base = sb.alloc_region(2 * d.stride2);
    sb.submit_gather(d);

    // count2 = 32,768 (0x8000 in the element count) planes of one element
    d = sb.make_desc(1'b0, 1'b0, 3, 2 % sb.num_contexts);
    d.count2 = 32768;
    d.stride2 = -8;
    d.base = sb.alloc_region(32768 * 8) + 32767 * 8;
    sb.submit_gather(d);
    drain("strided gathers with bit 15 of each count set", 400000);
  endtask

  task automatic test_gather_indexed();
    Desc d;
    longint unsigned offsets[$];
    sb.host_profile(1, 100, 64, 70, 80);
    power_up(40 * core_period_ns);

    // 32 and 64-bit offsets, signed, every scale, with misaligned elements
    for (int round = 0; round < 4; round++) begin
      sb.cfg_write(REG_MAX_PAYLOAD, (round == 1) ? 1 : ((round == 2) ? 5 : 64));
      drain("MAX_PAYLOAD", 2000);
      for (int c = 0; c < sb.num_contexts; c++) begin
        d = sb.random_indexed(1'b0, c, sb.urange(1, 90), (c % 3 == 0) ? 10 : 0, 40);
        if (c == 1) begin
          d.wide = 1'b0;
          d.sgn = 1'b1;
        end
        sb.submit_gather(d);
      end
      drain($sformatf("indexed gathers round %0d", round), 60000);
    end

    // Offset line errors and element read errors
    for (int c = 0; c < 4; c++) begin
      d = sb.random_indexed(1'b0, c, 64 + c * 20, 0, 30);
      sb.idx_err_line[(d.index >> 5) + 1 + c] = 1;
      if (c == 3)
        sb.idx_err_line[(d.index >> 5)] = 1;
      sb.submit_gather(d);
    end
    drain("index line errors", 60000);
    for (int c = 0; c < 4; c++) begin
      d = sb.random_indexed(1'b0, c, 40, 0, 0);
      sb.pack_desc(d);
      sb.expand_desc(d);
      sb.rd_err_addr[d.ea[7]] = 1;
      sb.rd_err_addr[d.ea[21]] = 1;
      sb.submit_gather(d);
    end
    drain("indexed read errors", 60000);

    // Misaligned and erroring elements together: READ_ERROR wins
    d = sb.random_indexed(1'b0, 0, 48, 30, 0);
    d.szc = 3;
    d.szb = 8;
    sb.idx_err_line[(d.index >> 5) + 2] = 1;
    sb.submit_gather(d);
    drain("misaligned with line error", 60000);

    // Long indexed gathers at a long index round trip
    sb.idx_lat_min = 60;
    sb.idx_lat_max = 110;
    for (int c = 0; c < 2; c++) begin
      d = sb.random_indexed(1'b0, c, 700, 2, 20);
      sb.submit_gather(d);
    end
    drain("long indexed gathers", 60000);
    sb.check_memory("gather_indexed");
  endtask

  task automatic test_scatter();
    Desc d;
    Desc g;
    int counts[$];
    int beats_override[$];
    IngBeat beats[$];
    sb.host_profile(1, 30, 32, 70, 80);
    sb.wr_lat_min = 1;
    sb.wr_lat_max = 20;
    power_up(40 * core_period_ns);

    // Every opcode at every size, with elements that meet on one address
    for (int op = 0; op <= 8; op++) begin
      for (int szc = 0; szc < 4; szc++) begin
        d = sb.make_desc(1'b1, 1'b0, szc, (op + szc) % sb.num_contexts);
        d.opcode = op;
        d.count0 = sb.urange(1, 6);
        d.count1 = sb.urange(1, 4);
        d.count2 = sb.urange(1, 3);
        d.stride0 = longint'(sb.urange(-2, 2)) * d.szb;
        d.stride1 = longint'(sb.urange(-3, 3)) * d.szb;
        d.stride2 = longint'(sb.urange(-8, 8)) * d.szb;
        d.base = sb.alloc_region(4096) + 2048;
        sb.scatter_simple(d, sb.urange(1, 9));
      end
      drain($sformatf("scatter opcode %0d", op), 60000);
      sb.check_memory($sformatf("scatter opcode %0d", op));
    end

    // Short ingress packets, one to three elements, and stray beats between packets
    for (int c = 0; c < 4; c++) begin
      d = sb.random_strided(1'b1, c, 60);
      d.opcode = sb.urange(0, 8);
      sb.scatter_simple(d, 3);
      sb.junk_beats(sb.urange(0, 2));
    end
    drain("short ingress packets", 60000);

    // Packets that end early, and a packet that brings more than is left
    d = sb.make_desc(1'b1, 1'b0, 3, 0);
    d.count0 = 30;
    d.stride0 = 8;
    d.base = sb.alloc_region(4096);
    counts = '{10, 3, 20};
    beats_override = '{2, 0, 0};
    sb.submit_scatter(d, counts, beats_override, beats);
    foreach (beats[i])
      sb.ing_q.push_back(beats[i]);
    beats.delete();
    d = sb.make_desc(1'b1, 1'b0, 1, 1);
    d.count0 = 20;
    d.stride0 = 2;
    d.base = sb.alloc_region(4096);
    counts = '{7, 40};
    beats_override.delete();
    sb.submit_scatter(d, counts, beats_override, beats);
    foreach (beats[i])
      sb.ing_q.push_back(beats[i]);
    beats.delete();
    drain("short and long packets", 60000);

    // A packet for a context with no scatter descriptor, after completion, out of range
    sb.drop_packet(2, 5, 8);
    sb.drop_packet(3, 0, 1);
    if (sb.num_contexts < 16)
      sb.drop_packet(sb.num_contexts, 9, 4);
    drain("ingress drops", 60000);
    sb.cfg_read(REG_INGRESS_DROPS);
    sb.cfg_read(REG_INGRESS_DROPS);
    drain("INGRESS_DROPS", 2000);

    // A short packet, then a complete fenced scatter, on every context
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < sb.num_contexts; c++) begin
        d = sb.make_desc(1'b1, 1'b0, 3, c);
        d.count0 = 12;
        d.stride0 = 8;
        d.opcode = 1;
        d.fence = (pass == 1);
        d.base = sb.alloc_region(256);
        counts = '{5, 8};
        beats_override.delete();
        if (pass == 0)
          beats_override = '{1, 0};
        sb.submit_scatter(d, counts, beats_override, beats);
        foreach (beats[i])
          sb.ing_q.push_back(beats[i]);
        beats.delete();
      end
    end
    drain("short then fenced scatter on every context", 60000);

    // Dropped packets flow at full rate while fenced and plain gathers load on every context
    begin
      int drop_context;
      int gather_contexts;
      drop_context = (sb.num_contexts < 16) ? sb.num_contexts : 15;
      gather_contexts = (sb.num_contexts < 16) ? sb.num_contexts : 15;
      sb.cpl_ready_pct = 100;
      sb.ing_gap_pct = 0;
      for (int k = 0; k < 300; k++)
        sb.drop_packet(drop_context + k % (16 - drop_context), 8, 8);
      while (sb.ing_cur == null)
        @(posedge core_clk);
      sb.ing_full_rate = 1'b1;
      for (int pass = 0; pass < 2; pass++) begin
        for (int c = 0; c < gather_contexts; c++) begin
          g = sb.make_desc(1'b0, 1'b0, 3, c);
          g.fence = (pass == 0) || (c % 2 == 1);
          g.count0 = 8;
          g.stride0 = 8;
          g.base = sb.alloc_region(256);
          sb.submit_gather(g);
        end
      end
      while (sb.ing_q.size() > 1)
        @(posedge core_clk);
      sb.ing_full_rate = 1'b0;
      $display("BENCH progress: dropped packets beside fenced gathers: %0d cycles of packet starts held for a fence",
               sb.ing_fence_holds);
      drain("dropped packets beside fenced gathers", 20000);
      sb.cpl_ready_pct = 80;
      sb.ing_gap_pct = 20;
    end

    // Indexed scatters, misaligned elements and offset line errors
    for (int c = 0; c < sb.num_contexts; c++) begin
      d = sb.random_indexed(1'b1, c, sb.urange(1, 70), (c % 2) ? 8 : 0, 30);
      d.opcode = (c % 3 == 0) ? 1 : 0;
      if (d.opcode == 0) begin
        // Stores must not meet in this batch
        longint unsigned offsets[$];
        for (int j = 0; j < d.count0; j++)
          offsets.push_back((longint'(j) * 3 * d.szb) >> 0);
        d.scale = 0;
        sb.write_offsets(d.index, d.wide, offsets);
      end
      if (c == 2)
        sb.idx_err_line[(d.index >> 5)] = 1;
      sb.scatter_simple(d, sb.urange(2, 30));
    end
    drain("indexed scatters", 60000);
    sb.check_memory("indexed scatters");

    // Fence: a gather with the fence bit reads what an earlier scatter wrote
    sb.wr_lat_min = 80;
    sb.wr_lat_max = 120;
    d = sb.make_desc(1'b1, 1'b0, 3, 0);
    d.count0 = 64;
    d.stride0 = 8;
    d.base = sb.alloc_region(4096);
    sb.scatter_simple(d, 16);
    drain("scatter before fence", 60000);
    sb.wr_lat_min = 60;
    sb.wr_lat_max = 90;
    d = sb.make_desc(1'b1, 1'b0, 3, 1);
    d.count0 = 64;
    d.stride0 = 8;
    d.base = sb.by_id[d.id - 1].base;
    d.opcode = 0;
    sb.scatter_simple(d, 32);
    while (!d.completed)
      @(posedge core_clk);
    g = sb.make_desc(1'b0, 1'b0, 3, 2);
    g.fence = 1'b1;
    g.count0 = 64;
    g.stride0 = 8;
    g.base = d.base;
    sb.submit_gather(g);
    drain("fenced gather", 60000);
    d = sb.make_desc(1'b1, 1'b0, 3, 3);
    d.count0 = 64;
    d.stride0 = 8;
    d.base = g.base;
    d.opcode = 1;
    sb.wr_lat_min = 150;
    sb.wr_lat_max = 200;
    sb.scatter_simple(d, 64);
    while (!d.completed)
      @(posedge core_clk);
    d = sb.make_desc(1'b1, 1'b0, 3, 4 % sb.num_contexts);
    d.fence = 1'b1;
    d.count0 = 64;
    d.stride0 = 8;
    d.base = g.base;
    d.opcode = 4;
    sb.scatter_simple(d, 64);
    drain("fenced scatter", 60000);
    sb.wr_lat_min = 1;
    sb.wr_lat_max = 20;
    sb.check_memory("scatter");
  endtask

  // A response presented in the cycle of the request with its tag is stray. Every tag 0 request of a long
  // gather meets one, with an error on lanes 1 and 3, and its real answer comes from the next cycle on.
  task automatic own_cycle_stray();
    Desc d;
    sb.cfg_read(REG_STRAY_RESPONSES);
    drain("STRAY_RESPONSES before own-cycle strays", 2000);
    sb.host_profile(0, 20, 32, 100, 80);
    sb.own_cycle_strays = 0;
    sb.own_cycle_stray_tag = 0;
    d = sb.make_desc(1'b0, 1'b0, 3, 1);
    d.count0 = 1024;
    d.stride0 = 8;
    d.base = sb.alloc_region(8192);
    d.case_name = "stray in the request's own cycle";
    sb.submit_gather(d);
    drain("strays in the request's own cycle", 20000);
    sb.own_cycle_stray_tag = -1;
    $display("BENCH progress: %0d stray responses in the cycle of their tag's request", sb.own_cycle_strays);
    sb.note_check();
    if (sb.own_cycle_strays == 0)
      sb.fail("strays in the request's own cycle: no request with tag 0 was presented");
    sb.cfg_read(REG_STRAY_RESPONSES, "own-cycle strays");
    drain("STRAY_RESPONSES after own-cycle strays", 2000);
    sb.host_profile(1, 30, 32, 80, 80);
  endtask

  task automatic test_commands();
    Desc d;
    int before_rd;
    int before_wr;
    int before_idx;
    sb.host_profile(1, 30, 32, 80, 80);
    power_up(40 * core_period_ns);

    // Reset values
    sb.cfg_read(REG_MAX_PAYLOAD);
    sb.cfg_read(REG_FENCE_CREDITS);
    sb.cfg_read(REG_STRAY_RESPONSES);
    sb.cfg_read(REG_INGRESS_DROPS);
    sb.cfg_read(REG_CONTEXTS);
    drain("register reset values", 2000);

    // Every descriptor check, with no host access
    before_rd = sb.rd_issued;
    before_wr = sb.wr_issued;
    before_idx = sb.idx_issued;
    for (int k = 0; k < 14; k++) begin
      d = sb.make_desc(k % 2, (k / 2) % 2, 3, 0);
      d.count0 = 4;
      d.count1 = 1;
      d.count2 = 1;
      d.stride0 = 8;
      d.base = sb.alloc_region(64);
      d.index = sb.alloc_region(64);
      if (d.scatter)
        d.opcode = 1;
      sb.pack_desc(d);
      case (k)
        0: begin d.beat[0][18] = 1'b1; d.reject_code = 1; end
        1: begin d.beat[0][26] = 1'b1; d.reject_code = 1; end
        2: begin d.beat[0][55] = 1'b1; d.reject_code = 1; end
        3: begin d.beat[1][60] = 1'b1; d.reject_code = 1; end
        4: begin d.scatter = 1'b1; d.opcode = 9; sb.pack_desc(d); d.reject_code = 2; end
        5: begin d.scatter = 1'b0; d.opcode = 3; sb.pack_desc(d); d.reject_code = 2; end
        6: begin d.count0 = 0; sb.pack_desc(d); d.reject_code = 3; end
        7: begin d.indexed = 1'b0; d.count1 = 0; sb.pack_desc(d); d.reject_code = 3; end
        8: begin d.indexed = 1'b0; d.count2 = 0; sb.pack_desc(d); d.reject_code = 3; end
        9: begin d.indexed = 1'b0; d.base = d.base + 4; sb.pack_desc(d); d.reject_code = 4; end
        10: begin d.indexed = 1'b0; d.szc = 2; d.szb = 4; d.stride1 = 2; sb.pack_desc(d); d.reject_code = 4; end
        11: begin d.indexed = 1'b0; d.szc = 1; d.szb = 2; d.stride0 = 2; d.stride2 = 7; sb.pack_desc(d); d.reject_code = 4; end
        12: begin d.indexed = 1'b1; d.wide = 1'b1; d.index = d.index + 4; sb.pack_desc(d); d.reject_code = 5; end
        13: begin d.ctx = sb.num_contexts; sb.pack_desc(d); d.reject_code = (sb.num_contexts < 16) ? 6 : 0; end
      endcase
      if (d.reject_code != 0) begin
        sb.by_id[d.id] = d;
        sb.push_desc(d, 1'b1);
      end
    end
    d = sb.make_desc(1'b0, 1'b1, 0, 0);
    d.count0 = 4;
    d.wide = 1'b0;
    d.index = sb.alloc_region(64) + 2;
    sb.pack_desc(d);
    d.reject_code = 5;
    sb.by_id[d.id] = d;
    sb.push_desc(d, 1'b1);
    drain("descriptor rejections", 4000);
    if (sb.rd_issued != before_rd || sb.wr_issued != before_wr || sb.idx_issued != before_idx)
      sb.fail("a rejected descriptor reached a host lane");

    // Fields that are ignored must not reject
    d = sb.make_desc(1'b0, 1'b1, 2, 1);
    d.count0 = 8;
    d.count1 = 0;
    d.count2 = 0;
    d.stride0 = 3;
    d.stride1 = 5;
    d.index = sb.alloc_region(64) + 4;
    d.base = sb.alloc_region(64 * 1024) + 32768;
    begin
      longint unsigned offsets[$];
      for (int j = 0; j < 8; j++)
        offsets.push_back(j * 4);
      sb.write_offsets(d.index, 1'b0, offsets);
    end
    sb.submit_gather(d);
    d = sb.make_desc(1'b0, 1'b0, 3, 2);
    d.count0 = 4;
    d.index = 64'h3;
    d.base = sb.alloc_region(64);
    d.scale = 5;
    sb.submit_gather(d);
    d = sb.make_desc(1'b1, 1'b0, 3, 3);
    d.count0 = 4;
    d.base = sb.alloc_region(64);
    d.route = 64'hDEAD_BEEF_0000_0001;
    sb.scatter_simple(d, 4);
    drain("ignored fields", 10000);

    // Configuration packets, good and bad
    sb.cfg_write(REG_MAX_PAYLOAD, 1);
    sb.cfg_read(REG_MAX_PAYLOAD);
    sb.cfg_write(REG_MAX_PAYLOAD, 64);
    sb.cfg_read(REG_MAX_PAYLOAD);
    void'(sb.cfg_cmd(2, REG_MAX_PAYLOAD, 0, 1'b1, '0));
    void'(sb.cfg_cmd(2, REG_MAX_PAYLOAD, 65, 1'b1, '0));
    void'(sb.cfg_cmd(2, REG_MAX_PAYLOAD, 16'hFFFF, 1'b1, '0));
    sb.cfg_read(REG_MAX_PAYLOAD);
    sb.cfg_write(REG_FENCE_CREDITS, 255);
    sb.cfg_read(REG_FENCE_CREDITS);
    sb.cfg_write(REG_FENCE_CREDITS, 1);
    sb.cfg_read(REG_FENCE_CREDITS);
    void'(sb.cfg_cmd(2, REG_FENCE_CREDITS, 0, 1'b1, '0));
    void'(sb.cfg_cmd(2, REG_FENCE_CREDITS, 256, 1'b1, '0));
    sb.cfg_write(REG_FENCE_CREDITS, 16);
    void'(sb.cfg_cmd(3, REG_FENCE_CREDITS, 77, 1'b0, '0));
    void'(sb.cfg_cmd(2, REG_STRAY_RESPONSES, 3, 1'b1, '0));
    void'(sb.cfg_cmd(2, REG_INGRESS_DROPS, 3, 1'b1, '0));
    void'(sb.cfg_cmd(2, REG_CONTEXTS, 3, 1'b1, '0));
    void'(sb.cfg_cmd(2, 5, 1, 1'b1, '0));
    void'(sb.cfg_cmd(3, 5, 0, 1'b1, '0));
    void'(sb.cfg_cmd(3, 8'hFF, 0, 1'b1, '0));
    void'(sb.cfg_cmd(3, REG_MAX_PAYLOAD, 0, 1'b1, 128'h10));
    void'(sb.cfg_cmd(2, REG_MAX_PAYLOAD, 8, 1'b1, 128'h1 << 100));
    void'(sb.cfg_cmd(3, REG_MAX_PAYLOAD, 0, 1'b1, 128'h1 << 28));
    void'(sb.cfg_cmd(3, REG_MAX_PAYLOAD, 0, 1'b1, 128'h1 << 50));
    void'(sb.cfg_cmd(0, REG_MAX_PAYLOAD, 0, 1'b1, '0));
    void'(sb.cfg_cmd(4, REG_MAX_PAYLOAD, 0, 1'b1, '0));
    void'(sb.cfg_cmd(15, REG_MAX_PAYLOAD, 0, 1'b1, '0));
    sb.cfg_read(REG_MAX_PAYLOAD);
    sb.cfg_read(REG_FENCE_CREDITS);
    sb.cfg_read(REG_CONTEXTS);
    drain("configuration packets", 4000);

    // Completions back up while cmd_cpl_ready is low, and none is lost
    sb.cpl_ready_pct = 0;
    for (int k = 0; k < 40; k++)
      sb.cfg_read(REG_MAX_PAYLOAD);
    for (int c = 0; c < 4; c++)
      sb.drop_packet(c + 4, 1, 8);
    core_wait(300);
    sb.cpl_ready_pct = 60;
    drain("completion backpressure", 4000);
    sb.cfg_read(REG_INGRESS_DROPS);
    drain("INGRESS_DROPS after backpressure", 2000);

    // Stray responses while idle, on every lane
    for (int l = 0; l < 5; l++)
      sb.inject_stray(l, sb.urange(0, 127), l == 2);
    core_wait(20);
    sb.cfg_read(REG_STRAY_RESPONSES);
    sb.cfg_read(REG_STRAY_RESPONSES);
    drain("idle stray responses", 2000);

    // A stray on a lane that the group of that tag does not use
    sb.hold_responses = 1'b1;
    d = sb.make_desc(1'b0, 1'b0, 3, 0);
    d.count0 = 6;
    d.stride0 = 8;
    d.base = sb.alloc_region(64);
    sb.submit_gather(d);
    while (d.rd_left > 0)
      @(posedge core_clk);
    core_wait(4);
    begin
      int tag;
      tag = -1;
      for (int t = 0; t < 128; t++)
        if (sb.pend_valid[0][t] && sb.pend_addr[0][t] == d.base + 32)
          tag = t;
      if (tag < 0)
        sb.fail("short group tag not found on lane 0");
      else begin
        sb.inject_stray(2, tag, 1'b0);
        sb.inject_stray(3, tag, 1'b1);
      end
    end
    core_wait(10);
    sb.hold_responses = 1'b0;
    drain("stray on an unused lane", 4000);
    sb.cfg_read(REG_STRAY_RESPONSES);
    drain("STRAY_RESPONSES", 2000);

    // Saturation of the stray counter
    for (int k = 0; k < 13110; k++) begin
      for (int l = 0; l < 5; l++) begin
        sb.inject_stray(l, k % 128, 1'b0);
      end
    end
    $display("BENCH progress: %0d stray responses queued", sb.strays_pending());
    while (sb.strays_pending() > 0)
      @(posedge core_clk);
    core_wait(10);
    sb.cfg_read(REG_STRAY_RESPONSES);
    sb.cfg_read(REG_STRAY_RESPONSES);
    drain("stray saturation", 2000);

    // Single-element gathers, more of them than a lane has read credits
    for (int k = 0; k < 40; k++) begin
      d = sb.make_desc(1'b0, 1'b0, k % 4, k % sb.num_contexts);
      d.count0 = 1;
      d.base = sb.alloc_region(64) + 64'(8 * sb.urange(0, 7));
      sb.submit_gather(d);
    end
    drain("single-element gathers", 20000);

    // A descriptor for a busy context waits for its completion to be taken
    sb.cpl_ready_pct = 10;
    for (int k = 0; k < 6; k++) begin
      d = sb.make_desc(k % 2, 1'b0, 2, 0);
      d.count0 = 16;
      d.stride0 = 4;
      d.base = sb.alloc_region(256);
      if (d.scatter)
        sb.scatter_simple(d, 16);
      else
        sb.submit_gather(d);
    end
    drain("busy context", 20000);
    sb.cpl_ready_pct = 80;
    own_cycle_stray();
    sb.check_memory("commands");
  endtask

  // Both directions stream indexed elements, each at 2 elements a cycle from 2L + 20 cycles after the
  // later first request or write. When the scatter ends, the gather's lines requested in the 2L cycles
  // before the join are answered after it, with errors, which must affect nothing.
  task automatic ring_both_streaming();
    Desc g;
    Desc s;
    IngBeat beats[$];
    longint open;
    longint change;
    int trip;
    int minimum;
    int gather0;
    int scatter0;
    longint cycle0;
    longint gather_rate;
    longint scatter_rate;
    g = sb.ring_indexed(1'b0, 0, 9216);
    s = sb.ring_indexed(1'b1, 1, 4096);
    sb.submit_gather(g);
    sb.scatter_held(s, 256, beats);
    sb.release_packets(beats, 16, 0);
    wait_started(g, "both streaming");
    wait_started(s, "both streaming");

    // Measure both directions in one window
    trip = sb.ring_round_trip();
    open = later(sb.indexed_first[0], sb.indexed_first[1]) + 2 * trip + 20;
    $display("BENCH progress: both streaming: first read at %0d, first write at %0d, L %0d, window opens at %0d",
             sb.indexed_first[0], sb.indexed_first[1], trip, open);
    while (sb.core_cycle < open)
      @(posedge core_clk);
    gather0 = elements_issued(g);
    scatter0 = elements_issued(s);
    cycle0 = sb.core_cycle;
    core_wait(1000);
    gather_rate = longint'(elements_issued(g) - gather0) * 1000 / (sb.core_cycle - cycle0);
    scatter_rate = longint'(elements_issued(s) - scatter0) * 1000 / (sb.core_cycle - cycle0);
    $display("FIGURE ring_split_gather_elements_per_kcycle %0d", gather_rate);
    $display("FIGURE ring_split_scatter_elements_per_kcycle %0d", scatter_rate);
    minimum = sb.expectation("split_rate", 1980, 3960);
    sb.note_check();
    if (g.rd_left == 0 || s.wr_left == 0)
      sb.fail("both streaming: a descriptor ended inside the window");
    else if (gather_rate < minimum || scatter_rate < minimum)
      sb.fail($sformatf("both streaming: gather %0d and scatter %0d elements per kcycle, below %0d each",
                        gather_rate, scatter_rate, minimum));

    // Answer with errors the lines that the join discards, holding the last ones requested before it
    sb.discard_holds = 0;
    sb.discard_errors_armed = 1'b1;
    wait_completed(s, "both streaming", 20000);
    change = sb.indexed_last[1] + sb.LAPSED_CHANGE_DELAY;
    while (sb.core_cycle < change + 2 * trip + 8)
      @(posedge core_clk);
    sb.discard_errors_armed = 1'b0;
    $display("BENCH progress: discarded lines: scatter's last write at %0d, join at %0d, %0d responses held over it, %0d error responses, gather reading until %0d",
             sb.indexed_last[1], change, sb.discard_holds, sb.discard_errors_sent, sb.indexed_last[0]);
    sb.note_check();
    if (sb.discard_errors_sent == 0 || sb.indexed_last[0] <= change)
      sb.fail("discarded lines: no error response fell on a line in flight at the join");
    drain("both streaming", 60000);
    sb.cfg_read(REG_STRAY_RESPONSES);
    drain("stray count after discarded lines", 2000);
  endtask

  // Both directions stream indexed elements until the gather ends. The gather's want lapses, and the
  // scatter gets both buffers 1,022 cycles after the gather's last request. The change discards the
  // scatter's unread offset lines, so the restart's first request is a line fetched again, and from then on
  // the scatter streams at the joined rate.
  task automatic ring_gather_lapse();
    Desc g;
    Desc s;
    IngBeat beats[$];
    longint change;
    longint expected;
    longint open;
    int delay;
    int trip;

    // Keep each write lane's round trip within its 16 credits, as the joined rate needs
    sb.wr_lat_max = 4;
    g = sb.ring_indexed(1'b0, 0, 4096);
    s = sb.ring_indexed(1'b1, 1, 16384);
    sb.submit_gather(g);
    sb.scatter_held(s, 256, beats);
    sb.release_packets(beats, 64, 0);
    wait_completed(g, "gather lapse", 20000);
    s.refetch_first = -1;

    // Wait for the scatter's first line fetched again after the change
    delay = sb.expectation("lapse_change", sb.LAPSED_CHANGE_DELAY, sb.LAPSED_CHANGE_DELAY + 2);
    change = sb.indexed_last[0] + delay;
    expected = change + sb.RESTART_LINE_DELAY;
    while (s.refetch_first < 0 && sb.core_cycle < change + 1000)
      @(posedge core_clk);
    $display("BENCH progress: gather lapse: last read at %0d, change at %0d, scatter line fetched again at %0d, expected at %0d",
             sb.indexed_last[0], change, s.refetch_first, expected);
    sb.note_check();
    if (s.wr_left == 0)
      sb.fail("gather lapse: the scatter ended before the change");
    else if (s.refetch_first < 0)
      sb.fail($sformatf("gather lapse: no offset line of the scatter fetched again by cycle %0d, the ring did not change hands at %0d",
                        sb.core_cycle, change));
    else if (s.refetch_first != expected)
      sb.fail($sformatf("gather lapse: the scatter's first line fetched again %0d cycles after the gather's last read, expected %0d",
                        s.refetch_first - sb.indexed_last[0], expected - sb.indexed_last[0]));

    // Measure the joined rate from 1,024 + 2L + 20 cycles after the gather's last read
    trip = sb.ring_round_trip();
    open = later(sb.indexed_last[0], sb.indexed_first[1]) + 1024 + 2 * trip + 20;
    if (sb.wrong_is("lapse_window"))
      open = change;
    $display("BENCH progress: gather lapse: L %0d, joined window opens at %0d", trip, open);
    measure_from("ring_lapse_scatter_elements_per_kcycle", s, open, 1000, 3960);
    drain("gather lapse", 60000);
    sb.wr_lat_max = 10;
  endtask

  // Split, then egress and ingress stop together. After both wants have lapsed the scatter resumes with
  // egr_ready still low, and its first write must come within its bound.
  task automatic ring_resume_after_pause();
    Desc g;
    Desc s;
    IngBeat beats[$];
    longint start;
    PacketRecord r;
    g = sb.ring_indexed(1'b0, 2, 8192);
    s = sb.ring_indexed(1'b1, 3, 2048);
    sb.submit_gather(g);
    sb.scatter_held(s, 256, beats);
    sb.release_packets(beats, 4, 0);
    wait_started(s, "resume after a pause");
    while (sb.ing_q.size() > 0 || sb.ing_cur != null)
      @(posedge core_clk);
    sb.egr_ready_force = 0;

    // Wait until neither direction has taken an indexed group for 2,048 cycles
    start = sb.core_cycle;
    while (sb.core_cycle < later(sb.indexed_last[0], sb.indexed_last[1]) + 2048) begin
      @(posedge core_clk);
      if (sb.core_cycle - start > 20000) begin
        sb.fail("resume after a pause: the gather kept reading with egr_ready low");
        break;
      end
    end
    $display("BENCH progress: resume after a pause: egress and ingress stopped at %0d, last read at %0d, last write at %0d",
             start, sb.indexed_last[0], sb.indexed_last[1]);

    // Resume the scatter alone
    s.bound_name = "resume_bound";
    s.bound_wrong = sb.ring_round_trip();
    sb.release_packets(beats, 4, 0);
    start = sb.core_cycle;
    while (!s.completed && sb.core_cycle - start < 20000)
      @(posedge core_clk);
    r = s.packets[4];
    sb.note_check();
    if (!s.completed)
      sb.fail("resume after a pause: the indexed scatter did not finish while egr_ready was low");
    else if (r.bound < 0)
      sb.fail("resume after a pause: the resumed packet was not held to its start bound");
    else
      $display("BENCH progress: resume after a pause: first write %0d cycles after the packet's first beat, bound %0d",
               r.first_write_cycle - r.anchor_cycle, r.bound);
    sb.egr_ready_force = 1;
    drain("resume after a pause", 60000);
  endtask

  // The gather streams while the scatter wakes for one short packet about every 1,400 cycles. Over whole
  // periods of the scatter the gather keeps 2 x (1,024 - R) / (1,024 + R) elements a cycle, R = 2L + 12.
  task automatic ring_heartbeat();
    Desc g;
    Desc s;
    IngBeat beats[$];
    longint start;
    longint elements;
    longint cycles;
    int trip;
    int release_step;
    longint rate;
    longint floor_rate;
    g = sb.ring_indexed(1'b0, 0, 24576);
    s = sb.ring_indexed(1'b1, 1, 4 * 16);
    sb.submit_gather(g);
    sb.scatter_held(s, 16, beats);
    wait_started(g, "heartbeat");
    sb.scatter_first_cycles.delete();
    sb.scatter_first_reads.delete();
    release_step = 1400;
    for (int p = 0; p < 4; p++)
      sb.release_packets(beats, 1, g.first_req_cycle + 400 + p * release_step);
    start = sb.core_cycle;
    while (sb.scatter_first_cycles.size() < 4 && sb.core_cycle - start < 20000)
      @(posedge core_clk);

    // Average over the three whole periods between the scatter's first writes
    trip = sb.ring_round_trip();
    sb.note_check();
    if (sb.scatter_first_cycles.size() < 4) begin
      sb.fail($sformatf("heartbeat: %0d first scatter writes, expected 4", sb.scatter_first_cycles.size()));
    end else begin
      elements = sb.scatter_first_reads[3] - sb.scatter_first_reads[0];
      cycles = sb.scatter_first_cycles[3] - sb.scatter_first_cycles[0];
      rate = elements * 1000 / cycles;
      floor_rate = sb.expectation("heartbeat_floor", 2000 * (1024 - (2 * trip + 12)) / (1024 + 2 * trip + 12), 3960);
      $display("FIGURE ring_heartbeat_gather_elements_per_kcycle %0d", rate);
      $display("BENCH progress: heartbeat: first writes at %0d, %0d, %0d, %0d, L %0d, floor %0d",
               sb.scatter_first_cycles[0], sb.scatter_first_cycles[1], sb.scatter_first_cycles[2],
               sb.scatter_first_cycles[3], trip, floor_rate);
      if (g.rd_left == 0)
        sb.fail("heartbeat: the gather ended inside the periods");
      else if (elements * 1000 * (1024 + 2 * trip + 12) < longint'(2000) * (1024 - (2 * trip + 12)) * cycles ||
               rate < floor_rate)
        sb.fail($sformatf("heartbeat: gather %0d elements per kcycle over whole scatter periods, below %0d", rate,
                          floor_rate));
    end
    drain("heartbeat", 60000);
  endtask

  // Both directions stop after a split. After 2,048 cycles a scatter packet of a new context must start
  // within 2L + 32, and a fenced indexed gather within 2L + 80.
  task automatic ring_both_stopped();
    Desc g;
    Desc s;
    IngBeat beats[$];
    PacketRecord r;
    for (int side = 0; side < 2; side++) begin
      g = sb.ring_indexed(1'b0, 2 - side, 2048);
      s = sb.ring_indexed(1'b1, 3 - side, 1024);
      sb.submit_gather(g);
      sb.scatter_held(s, 256, beats);
      sb.release_packets(beats, 4, 0);
      drain($sformatf("split before a stop %0d", side), 60000);
      $display("BENCH progress: split before a stop %0d: last read at %0d, last write at %0d", side,
               sb.indexed_last[0], sb.indexed_last[1]);
      core_wait(2100);
      if (side == 0) begin
        s = sb.ring_indexed(1'b1, 0, 64);
        s.bound_name = "new_context_bound";
        s.bound_wrong = 34;
        sb.scatter_held(s, 64, beats);
        sb.release_packets(beats, 1, 0);
        drain("scatter packet of a new context", 20000);
        r = s.packets[0];
        sb.note_check();
        if (r.bound < 0)
          sb.fail("scatter packet of a new context: not held to its start bound");
        else
          $display("BENCH progress: scatter packet of a new context: first write %0d cycles after its first beat, bound %0d",
                   r.first_write_cycle - r.anchor_cycle, r.bound);
      end else begin
        g = sb.ring_indexed(1'b0, 3, 256);
        g.fence = 1'b1;
        sb.submit_gather(g);
        drain("fenced indexed gather after a stop", 20000);
      end
    end
  endtask

  // The gather alternates indexed and strided packets of 64 beats while an indexed scatter streams. The
  // gather takes an indexed group at least every few hundred cycles, so its want never lapses, the ring
  // stays split, and none of the scatter's offset lines is discarded and fetched again. The gather's own
  // lines are discarded as its served context changes. No rate is stated for a direction that runs two
  // descriptors, so the scatter's rate is only printed.
  task automatic ring_alternating_gather();
    Desc indexed_gather;
    Desc strided_gather;
    Desc s;
    IngBeat beats[$];
    longint open;
    longint cycle0;
    longint rate;
    int trip;
    int scatter0;
    int indexed0;
    int strided0;
    int scatter_refetches;
    int gather_refetches;
    indexed_gather = sb.ring_indexed(1'b0, 0, 4096);
    strided_gather = sb.make_desc(1'b0, 1'b0, 3, 1);
    strided_gather.count0 = 4096;
    strided_gather.stride0 = 8;
    strided_gather.base = sb.alloc_region(4096 * 8);
    s = sb.ring_indexed(1'b1, 2, 4096);
    sb.submit_gather(indexed_gather);
    sb.submit_gather(strided_gather);
    sb.scatter_held(s, 256, beats);
    sb.release_packets(beats, 16, 0);
    wait_started(indexed_gather, "alternating gather");
    wait_started(strided_gather, "alternating gather");
    wait_started(s, "alternating gather");

    trip = sb.ring_round_trip();
    open = later(sb.indexed_first[0], sb.indexed_first[1]) + 2 * trip + 20;
    $display("BENCH progress: alternating gather: first read at %0d, first write at %0d, L %0d, window opens at %0d",
             sb.indexed_first[0], sb.indexed_first[1], trip, open);
    while (sb.core_cycle < open)
      @(posedge core_clk);
    scatter0 = elements_issued(s);
    indexed0 = elements_issued(indexed_gather);
    strided0 = elements_issued(strided_gather);
    scatter_refetches = s.line_refetches;
    gather_refetches = indexed_gather.line_refetches;
    cycle0 = sb.core_cycle;
    core_wait(1000);
    rate = longint'(elements_issued(s) - scatter0) * 1000 / (sb.core_cycle - cycle0);
    scatter_refetches = s.line_refetches - scatter_refetches;
    gather_refetches = indexed_gather.line_refetches - gather_refetches;
    $display("BENCH progress: alternating gather: %0d indexed and %0d strided gather elements and %0d scatter elements per 1,000 cycles",
             elements_issued(indexed_gather) - indexed0, elements_issued(strided_gather) - strided0, rate);
    $display("BENCH progress: alternating gather: offset lines fetched again: %0d of the scatter, %0d of the gather",
             scatter_refetches, gather_refetches);
    sb.note_check();
    if (s.wr_left == 0)
      sb.fail("alternating gather: the scatter ended inside the window");
    else if (elements_issued(indexed_gather) == indexed0 || elements_issued(strided_gather) == strided0)
      sb.fail("alternating gather: the gather did not take packets of both kinds inside the window");
    else if (sb.wrong_is("alternating_gather") && scatter_refetches + gather_refetches != 0)
      sb.fail($sformatf("alternating gather: %0d offset lines fetched again, expected none in either direction",
                        scatter_refetches + gather_refetches));
    else if (scatter_refetches != 0)
      sb.fail($sformatf("alternating gather: %0d offset lines of the scatter fetched again, the ring changed hands",
                        scatter_refetches));
    drain("alternating gather", 60000);
  endtask

  // A fenced indexed gather that waits for its fence takes no group, so it does not want the index buffers.
  // The indexed scatter that streams alone keeps both, and none of its offset lines is fetched again until
  // the fence is met.
  task automatic ring_fenced_gather_waits();
    Desc g;
    Desc s;
    IngBeat beats[$];
    longint start;
    int refetches;
    int lines;
    bit expect_split;
    s = sb.ring_indexed(1'b1, 3, 2048);
    sb.scatter_held(s, 256, beats);
    sb.release_packets(beats, 8, 0);
    wait_started(s, "fenced gather waiting");
    start = sb.core_cycle;
    while (s.wr_planned - s.wr_left < 256 + 64 && sb.core_cycle - start < 20000)
      @(posedge core_clk);
    g = sb.ring_indexed(1'b0, 0, 256);
    g.fence = 1'b1;
    sb.submit_gather(g);
    while (!g.accepted && sb.core_cycle - start < 20000)
      @(posedge core_clk);
    refetches = s.line_refetches;
    lines = sb.idx_issued;
    while (g.fence_met_cycle < 0 && sb.core_cycle - start < 20000)
      @(posedge core_clk);
    refetches = s.line_refetches - refetches;
    lines = sb.idx_issued - lines;
    $display("BENCH progress: fenced gather waiting: fence met %0d cycles after its acceptance, %0d offset lines requested meanwhile, %0d of them again",
             g.fence_met_cycle - g.accept_cycle, lines, refetches);
    expect_split = sb.wrong_is("fence_wait_split");
    sb.note_check();
    if (g.fence_met_cycle < 0)
      sb.fail("fenced gather waiting: the fence was never met");
    else if (!expect_split && refetches != 0)
      sb.fail($sformatf("fenced gather waiting: %0d offset lines fetched again before its fence was met", refetches));
    else if (expect_split && refetches == 0)
      sb.fail("fenced gather waiting: no offset line fetched again before its fence was met");
    drain("fenced gather waiting", 60000);
  endtask

  // With four index credits the bounds hold at L = 200: packets of an indexed scatter beside an indexed
  // gather (6L + 56), a scatter packet of a new context after both directions stop (2L + 32) and a fenced
  // indexed gather after a stop (2L + 80)
  task automatic ring_four_credits();
    Desc g;
    Desc s;
    IngBeat beats[$];
    PacketRecord r;
    int held;
    sb.idx_lat_min = 199;
    sb.idx_lat_max = 199;
    sb.idx_limit = 4;

    // Spend the credits that the engine holds beyond four
    g = sb.ring_indexed(1'b0, 0, 320);
    sb.submit_gather(g);
    drain("four index credits: spend the rest", 60000);
    held = sb.rd_held[sb.IDX_LANE] + sb.pend_count[sb.IDX_LANE];
    $display("BENCH progress: four index credits: the engine holds %0d index credits", held);
    sb.note_check();
    if (held > 4)
      sb.fail($sformatf("four index credits: the engine still holds %0d index credits", held));
    core_wait(2100);

    // Scatter packets beside an indexed gather
    g = sb.ring_indexed(1'b0, 1, 256);
    s = sb.ring_indexed(1'b1, 2, 64);
    sb.submit_gather(g);
    sb.scatter_held(s, 32, beats);
    sb.release_packets(beats, 2, 0);
    drain("four index credits: scatter beside a gather", 60000);
    foreach (s.packets[p]) begin
      r = s.packets[p];
      sb.note_check();
      if (r.bound < 0)
        sb.fail($sformatf("four index credits: scatter packet %0d beside a gather was not held to its start bound", p));
      else
        $display("BENCH progress: four index credits: packet %0d beside a gather: first write %0d cycles after its start, bound %0d",
                 p, r.first_write_cycle - r.anchor_cycle, r.bound);
    end
    core_wait(2100);

    // A scatter packet of a new context, then a fenced indexed gather, each after a stop
    s = sb.ring_indexed(1'b1, 3, 64);
    s.bound_name = "four_credit_bound";
    s.bound_wrong = sb.ring_round_trip();
    sb.scatter_held(s, 64, beats);
    sb.release_packets(beats, 1, 0);
    drain("four index credits: scatter packet after a stop", 20000);
    r = s.packets[0];
    sb.note_check();
    if (r.bound < 0)
      sb.fail("four index credits: the scatter packet was not held to its start bound");
    else
      $display("BENCH progress: four index credits: first write %0d cycles after the packet's first beat, bound %0d",
               r.first_write_cycle - r.anchor_cycle, r.bound);
    core_wait(2100);
    g = sb.ring_indexed(1'b0, 0, 256);
    g.fence = 1'b1;
    sb.submit_gather(g);
    drain("four index credits: fenced indexed gather after a stop", 20000);
    sb.idx_limit = 0;
    sb.idx_lat_min = 59;
    sb.idx_lat_max = 59;
  endtask

  task automatic ring_cases();
    sb.host_profile(10, 40, 64, 100, 100);
    sb.idx_lat_min = 59;
    sb.idx_lat_max = 59;
    sb.wr_lat_min = 2;
    sb.wr_lat_max = 10;
    sb.cmd_bubble_pct = 0;
    sb.cpl_ready_pct = 100;
    sb.ing_gap_pct = 0;
    sb.egr_ready_force = 1;
    sb.cfg_write(REG_MAX_PAYLOAD, 64);
    drain("index ring set-up", 4000);
    core_wait(2100);
    sb.ring_restart();
    sb.ring_bounds = 1'b1;
    ring_both_streaming();
    core_wait(2100);
    ring_gather_lapse();
    core_wait(2100);
    ring_resume_after_pause();
    core_wait(2100);
    ring_heartbeat();
    core_wait(2100);
    ring_both_stopped();
    core_wait(2100);
    ring_alternating_gather();
    core_wait(2100);
    ring_fenced_gather_waits();
    core_wait(2100);
    ring_four_credits();
    sb.ring_bounds = 1'b0;
    $display("BENCH progress: index ring cases: %0d scatter packets held to their start bounds", sb.packets_checked);
    sb.egr_ready_force = -1;
    sb.check_memory("index ring");
  endtask

  task automatic test_concurrency();
    Desc g;
    Desc s;
    Desc s2;
    int counts[$];
    int counts2[$];
    int none[$];
    IngBeat beats[$];
    IngBeat beats2[$];
    sb.host_profile(1, 40, 64, 80, 90);
    power_up(40 * core_period_ns);

    // A scatter finishes while egr_ready holds a gather back
    sb.egr_ready_force = 0;
    g = sb.make_desc(1'b0, 1'b0, 3, 0);
    g.count0 = 2048;
    g.stride0 = 8;
    g.base = sb.alloc_region(2048 * 8);
    sb.submit_gather(g);
    core_wait(300);
    s = sb.make_desc(1'b1, 1'b0, 3, 1);
    s.count0 = 512;
    s.stride0 = 16;
    s.opcode = 1;
    s.base = sb.alloc_region(512 * 16);
    sb.scatter_simple(s, 64);
    begin
      longint start;
      start = sb.core_cycle;
      while (!s.completed && sb.core_cycle - start < 20000)
        @(posedge core_clk);
      if (!s.completed)
        sb.fail("strided scatter did not finish while egr_ready was low");
      else
        $display("BENCH progress: strided scatter finished with egr_ready low");
    end

    // The same with both directions indexed
    g = sb.random_indexed(1'b0, 2, 1500, 0, 20);
    sb.submit_gather(g);
    core_wait(200);
    s = sb.random_indexed(1'b1, 3, 300, 0, 20);
    s.opcode = 3;
    sb.scatter_simple(s, 40);
    begin
      longint start;
      start = sb.core_cycle;
      while (!s.completed && sb.core_cycle - start < 20000)
        @(posedge core_clk);
      if (!s.completed)
        sb.fail("indexed scatter did not finish while egr_ready was low");
      else
        $display("BENCH progress: indexed scatter finished with egr_ready low");
    end
    sb.egr_ready_force = -1;
    sb.egr_ready_pct = 70;
    drain("gathers released", 60000);

    // Two indexed scatter contexts with interleaved packets
    s = sb.random_indexed(1'b1, 4 % sb.num_contexts, 200, 0, 20);
    s.opcode = 1;
    s2 = sb.random_indexed(1'b1, 5 % sb.num_contexts, 160, 0, 20);
    s2.opcode = 4;
    sb.split_packets(s, 12, counts);
    sb.split_packets(s2, 9, counts2);
    sb.submit_scatter(s, counts, none, beats);
    sb.submit_scatter(s2, counts2, none, beats2);
    while (beats.size() > 0 || beats2.size() > 0) begin
      for (int k = 0; k < 2; k++) begin
        if (k == 0 || beats2.size() == 0) begin
          while (beats.size() > 0) begin
            sb.ing_q.push_back(beats[0]);
            void'(beats.pop_front());
            if (sb.ing_q[$].last)
              break;
          end
        end
        if (k == 1 || beats.size() == 0) begin
          while (beats2.size() > 0) begin
            sb.ing_q.push_back(beats2[0]);
            void'(beats2.pop_front());
            if (sb.ing_q[$].last)
              break;
          end
        end
      end
    end
    drain("interleaved indexed scatters", 60000);

    // Indexed gather and indexed scatter at once, twice over
    for (int round = 0; round < 2; round++) begin
      g = sb.random_indexed(1'b0, 6 % sb.num_contexts, 400, 0, 20);
      sb.submit_gather(g);
      s = sb.random_indexed(1'b1, 7 % sb.num_contexts, 400, 0, 20);
      s.opcode = 2;
      sb.scatter_simple(s, 24);
      g = sb.random_indexed(1'b0, 0, 300, 0, 20);
      sb.submit_gather(g);
      drain($sformatf("indexed gather with indexed scatter %0d", round), 60000);
    end
    sb.check_memory("concurrency");

    // Mixed traffic on every context
    for (int round = 0; round < 4; round++) begin
      sb.host_profile(sb.urange(1, 8), sb.urange(8, 90), sb.urange(4, 128), sb.urange(40, 100), sb.urange(50, 100));
      sb.egr_ready_pct = sb.urange(20, 100);
      for (int c = 0; c < sb.num_contexts; c++) begin
        case (sb.urange(0, 3))
          0: sb.submit_gather(sb.random_strided(1'b0, c, 100));
          1: sb.submit_gather(sb.random_indexed(1'b0, c, sb.urange(1, 100), 3, 30));
          2: begin
            s = sb.random_strided(1'b1, c, 100);
            s.opcode = sb.urange(0, 8);
            sb.scatter_simple(s, sb.urange(1, 40));
          end
          default: begin
            s = sb.random_indexed(1'b1, c, sb.urange(1, 60), 0, 30);
            s.opcode = sb.urange(1, 8);
            sb.scatter_simple(s, sb.urange(1, 40));
          end
        endcase
      end
      drain($sformatf("mixed traffic %0d", round), 60000);
    end
    sb.check_memory("mixed traffic");
    ring_cases();
  endtask

  // Check that everything works after a reset
  task automatic after_reset_check(string what);
    Desc d;
    sb.reset_traffic(3);
    d = sb.make_desc(1'b0, 1'b0, 3, sb.num_contexts - 1);
    d.count0 = 24;
    d.stride0 = 8;
    d.base = sb.alloc_region(256);
    sb.submit_gather(d);
    drain(what, 30000);
  endtask

  // One reset of the chosen kind, with transfers offered in its first cycle and after it
  task automatic reset_event(bit do_core, bit do_port, real length_ns);
    sb.cfg_read(REG_MAX_PAYLOAD);
    sb.drop_packet(sb.num_contexts - 1, 2, 8);
    sb.egr_ready_force = 1;
    fork
      pulse_resets(do_core, do_port, length_ns);
      begin
        // Offer a command and an ingress packet across the release
        while (sb.core_low_edges < 7 && sb.port_low_edges < 7)
          @(posedge core_clk);
        sb.cfg_read(REG_MAX_PAYLOAD);
        sb.drop_packet(sb.num_contexts - 2, 3, 4);
      end
    join
    wait_out_of_reset();
    sb.egr_ready_force = -1;
  endtask

  // Sweep a reset across every cycle of a gather, from host response to egress
  task automatic reset_sweep(string name, bit do_core, bit do_port, int steps);
    Desc d;
    for (int step = 0; step < steps; step++) begin
      sb.host_profile(2, 2, 16, 100, 100);
      sb.cfg_write(REG_MAX_PAYLOAD, 2);
      drain($sformatf("%s sweep %0d set-up", name, step), 4000);
      sb.egr_ready_pct = 100;
      d = sb.make_desc(1'b0, 1'b0, 3, 0);
      d.count0 = 24;
      d.stride0 = 8;
      d.base = sb.alloc_region(256);
      sb.submit_gather(d);

      // Step from the first read request, so that the sweep covers response, packing, crossing and egress
      while (!d.started)
        @(posedge core_clk);
      core_wait(step);
      if (step % 2 == 1)
        @(posedge port_clk);
      $display("BENCH progress: %s at step %0d: reads left %0d, packets delivered %0d of %0d, egress beats %0d",
               name, step, d.rd_left, d.pkts_done, d.npkt, sb.egr_beats_seen);
      reset_event(do_core, do_port, min_reset_ns);
      drain($sformatf("%s sweep %0d", name, step), 4000);
    end
    sb.host_profile(1, 30, 32, 80, 80);
    after_reset_check($sformatf("%s after sweep", name));
  endtask

  // Writes issued before a core reset are held by the host and performed after host_active rises, before
  // the fresh grant and without a credit. After the grant a fenced scatter and a fenced gather must find
  // exactly FENCE_CREDITS on every write lane.
  task automatic late_settled_writes();
    Desc s;
    Desc g;
    longint start;
    sb.host_profile(1, 30, 32, 100, 100);
    sb.wr_lat_min = 150;
    sb.wr_lat_max = 250;
    sb.settle_late = 1'b1;
    sb.late_settled = 0;
    s = sb.make_desc(1'b1, 1'b0, 3, 0);
    s.opcode = 1;
    s.count0 = 256;
    s.stride0 = 8;
    s.base = sb.alloc_region(2048);
    sb.scatter_simple(s, 64);
    start = sb.core_cycle;
    while (s.wr_planned - s.wr_left < 48 && sb.core_cycle - start < 4000)
      @(posedge core_clk);
    $display("BENCH progress: late-settled writes: %0d writes issued, %0d in flight at the core reset",
             s.wr_planned - s.wr_left, sb.host_writes_pending());
    reset_event(1'b1, 1'b0, min_reset_ns);
    sb.settle_late = 1'b0;
    sb.wr_lat_min = 1;
    sb.wr_lat_max = 12;
    core_wait(40);
    $display("BENCH progress: late-settled writes: %0d performed after host_active rose, before the fresh grant",
             sb.late_settled);
    sb.note_check();
    if (sb.late_settled == 0)
      sb.fail("late-settled writes: no write was in flight at the core reset");

    // Fenced scatter, then a fenced gather of what it wrote
    s = sb.make_desc(1'b1, 1'b0, 3, 1);
    s.fence = 1'b1;
    s.count0 = 64;
    s.stride0 = 8;
    s.base = sb.alloc_region(512);
    sb.scatter_simple(s, 16);
    wait_completed(s, "late-settled writes", 20000);
    g = sb.make_desc(1'b0, 1'b0, 3, 2);
    g.fence = 1'b1;
    g.count0 = 64;
    g.stride0 = 8;
    g.base = s.base;
    sb.submit_gather(g);
    drain("fenced scatter and gather after late-settled writes", 20000);
  endtask

  task automatic test_reset_core();
    sb.host_profile(1, 30, 32, 80, 80);
    power_up(40 * core_period_ns);

    // Core reset alone in mid-traffic
    for (int k = 0; k < 4; k++) begin
      sb.reset_traffic(sb.num_contexts);
      core_wait(sb.urange(20, 400));
      reset_event(1'b1, 1'b0, min_reset_ns + sb.urange(0, 30) * core_period_ns);
      drain($sformatf("core reset in traffic %0d", k), 30000);
      after_reset_check($sformatf("after core reset %0d", k));
    end
    late_settled_writes();
    reset_sweep("core reset", 1'b1, 1'b0, 40);
    sb.cfg_read(REG_STRAY_RESPONSES);
    drain("final", 2000);
    sb.check_memory("reset_core");
  endtask

  // A two-packet gather has its last beat taken on egress from four port cycles before a port reset to the
  // reset's third edge, while the confirmation crosses to the core side. It completes with OK or PORT_RESET,
  // data 0, after both packets went out whole.
  task automatic confirmation_crossing();
    Desc d;
    longint start;
    int release_interval;
    int reset_interval;
    int port_reset_count;
    port_reset_count = 0;
    for (int edge_number = -4; edge_number <= 3; edge_number++) begin
      sb.host_profile(2, 2, 16, 100, 100);
      sb.cfg_write(REG_MAX_PAYLOAD, 1);
      drain("confirmation crossing set-up", 4000);
      sb.egr_ready_force = 1;
      sb.egr_stop_at = sb.egr_beats_seen + 3;
      d = sb.make_desc(1'b0, 1'b0, 3, 0);
      d.count0 = 8;
      d.stride0 = 8;
      d.base = sb.alloc_region(64);
      sb.submit_gather(d);

      // Wait until the last beat is offered
      start = sb.core_cycle;
      while (!(egr_valid === 1'b1 && sb.egr_beats_seen == sb.egr_stop_at)) begin
        @(posedge port_clk);
        if (sb.core_cycle - start > 4000) begin
          sb.fail("confirmation crossing: the last beat was never offered");
          finish_bench();
        end
      end
      repeat (4) @(posedge port_clk);

      // Take it at the chosen edge, counted from the first edge at which port_rst_n reads low
      release_interval = (edge_number >= 1) ? edge_number - 1 : 0;
      reset_interval = (edge_number >= 1) ? 0 : 1 - edge_number;
      for (int i = 0; i <= later(release_interval, reset_interval); i++) begin
        @(negedge port_clk);
        if (i == reset_interval) begin
          port_rst_n = 1'b0;
          sb.port_resets++;
        end
        if (i == release_interval) begin
          sb.egr_stop_at = -1;
          sb.egr_ready = 1'b1;
          egr_ready = 1'b1;
        end
      end
      #(min_reset_ns);
      drive_resets(1'b1, 1'b1, 1'b0, 1'b1);
      wait_out_of_reset();
      drain($sformatf("confirmation crossing at reset edge %0d", edge_number), 4000);

      $display("BENCH progress: confirmation crossing: last beat taken at reset edge %0d, %0d of %0d packets, completion status %0d",
               edge_number, d.pkts_done, d.npkt, d.cpl_status);
      sb.note_check();
      if (!d.completed)
        sb.fail($sformatf("confirmation crossing: gather id %0d did not complete", d.id));
      else if (d.pkts_done != d.npkt)
        sb.fail($sformatf("confirmation crossing: gather id %0d delivered %0d of %0d packets with its last beat offered to reset edge %0d",
                          d.id, d.pkts_done, d.npkt, edge_number));
      else if (d.cpl_status == ST_PORT_RESET) begin
        port_reset_count++;
        if (sb.wrong_is("confirm_crossing"))
          sb.fail($sformatf("confirmation crossing: gather id %0d completed with PORT_RESET after its last beat was taken at reset edge %0d",
                            d.id, edge_number));
      end else if (d.cpl_status != ST_OK) begin
        sb.fail($sformatf("confirmation crossing: gather id %0d completed with status %0d", d.id, d.cpl_status));
      end
    end
    $display("BENCH progress: confirmation crossing: %0d of 8 gathers completed with PORT_RESET", port_reset_count);
    sb.host_profile(1, 30, 32, 80, 80);
    sb.egr_ready_force = -1;
    after_reset_check("after the confirmation crossing cases");
  endtask

  task automatic test_reset_port();
    Desc d;
    Desc waiting[$];
    sb.host_profile(1, 30, 32, 80, 80);
    power_up(40 * core_period_ns);

    // Port reset alone in mid-traffic
    for (int k = 0; k < 4; k++) begin
      sb.reset_traffic(sb.num_contexts);
      core_wait(sb.urange(20, 400));
      reset_event(1'b0, 1'b1, min_reset_ns + sb.urange(0, 30) * core_period_ns);
      drain($sformatf("port reset in traffic %0d", k), 30000);
      after_reset_check($sformatf("after port reset %0d", k));
    end

    // Port reset while finished packets wait in the crossing
    sb.egr_ready_force = 0;
    for (int c = 0; c < 3; c++) begin
      d = sb.make_desc(1'b0, 1'b0, 3, c);
      d.count0 = 8;
      d.stride0 = 8;
      d.base = sb.alloc_region(256);
      sb.submit_gather(d);
      waiting.push_back(d);
    end
    foreach (waiting[i])
      while (waiting[i].rd_left > 0)
        @(posedge core_clk);
    core_wait(60);
    pulse_resets(1'b0, 1'b1, min_reset_ns);
    wait_out_of_reset();
    sb.egr_ready_force = -1;
    drain("port reset with packets in the crossing", 30000);

    // The first packet is in the crossing for certain; the others may still wait in the packer
    if (!waiting[0].completed || !waiting[0].lost)
      sb.fail($sformatf("gather id %0d in the crossing did not complete with PORT_RESET", waiting[0].id));
    foreach (waiting[i])
      $display("BENCH progress: gather id %0d after the port reset: %0d of %0d packets delivered", waiting[i].id,
               waiting[i].pkts_done, waiting[i].npkt);
    after_reset_check("after port reset with packets in the crossing");
    confirmation_crossing();
    reset_sweep("port reset", 1'b0, 1'b1, 40);
    sb.check_memory("reset_port");
  endtask

  task automatic test_reset_both();
    sb.host_profile(1, 30, 32, 80, 80);
    power_up(min_reset_ns);
    after_reset_check("after minimum power-up reset");

    // Both resets in mid-traffic, and each alone at its minimum length
    for (int k = 0; k < 3; k++) begin
      sb.reset_traffic(sb.num_contexts);
      core_wait(sb.urange(20, 300));
      reset_event(1'b1, 1'b1, min_reset_ns);
      drain($sformatf("both resets in traffic %0d", k), 30000);
      after_reset_check($sformatf("after both resets %0d", k));
    end
    reset_event(1'b1, 1'b0, min_reset_ns);
    after_reset_check("after minimum core reset");
    reset_event(1'b0, 1'b1, min_reset_ns);
    after_reset_check("after minimum port reset");
    reset_sweep("both resets", 1'b1, 1'b1, 40);
    sb.check_memory("reset_both");
  endtask

  // Fenced gather of elements that a steady scatter has just written. An indexed gather takes those
  // elements as its offsets, so that offsets fetched before the fence would send its reads astray.
  task automatic fence_round(int round, int packet_elements, int packets, int latency_min, int latency_max, int opcode,
                             bit indexed_scatter, bit indexed_gather);
    Desc s;
    Desc g;
    int counts[$];
    int none[$];
    IngBeat beats[$];
    int issued;
    int first;
    int left_at_start;
    longint start;
    sb.wr_lat_min = latency_min;
    sb.wr_lat_max = latency_max;

    // Scatter 8-byte elements in back-to-back packets
    s = sb.make_desc(1'b1, indexed_scatter, 3, 0);
    s.opcode = opcode;
    s.count0 = packet_elements * packets;
    s.stride0 = 8;
    s.base = sb.alloc_region(s.count0 * 8);
    if (indexed_scatter) begin
      longint unsigned offsets[$];
      s.wide = 1'b1;
      s.scale = 3;
      s.index = sb.alloc_region(s.count0 * 8);
      for (int j = 0; j < s.count0; j++)
        offsets.push_back(longint'(j));
      sb.write_offsets(s.index, 1'b1, offsets);
    end
    for (int p = 0; p < packets; p++)
      counts.push_back(packet_elements);
    sb.submit_scatter(s, counts, none, beats);
    foreach (beats[i])
      sb.ing_q.push_back(beats[i]);

    // Wait until the scatter is well under way
    start = sb.core_cycle;
    while (s.n - s.wr_left < s.n / 3) begin
      @(posedge core_clk);
      if (sb.core_cycle - start > 20000) begin
        sb.fail($sformatf("fence round %0d: scatter id %0d made no progress", round, s.id));
        sb.report_pending();
        return;
      end
    end

    // Gather sixteen of the elements written last, with the fence bit
    issued = s.n - s.wr_left;
    first = issued - 20;
    if (indexed_gather) begin
      g = sb.make_desc(1'b0, 1'b1, 0, 1);
      g.wide = 1'b1;
      g.index = s.base + longint'(first) * 8;
      g.base = sb.alloc_region(64);
    end else begin
      g = sb.make_desc(1'b0, 1'b0, 3, 1);
      g.stride0 = 8;
      g.base = s.base + longint'(first) * 8;
    end
    g.fence = 1'b1;
    g.count0 = 16;
    sb.submit_gather(g);
    $display("BENCH progress: fence round %0d: gather id %0d of elements %0d to %0d submitted at cycle %0d, %0d writes issued, %0d in flight",
             round, g.id, first, first + 15, sb.core_cycle, issued, sb.host_writes_pending());

    // The gather starts while the scatter still has elements to write
    start = sb.core_cycle;
    while (!g.started && !s.completed && sb.core_cycle - start < 20000)
      @(posedge core_clk);
    sb.note_check();
    if (!g.started) begin
      sb.fail($sformatf("fence round %0d: fenced gather id %0d had not started when scatter id %0d %s", round, g.id, s.id,
                        s.completed ? "completed" : "stalled"));
    end else begin
      left_at_start = s.wr_left;
      $display("BENCH progress: fence round %0d: accepted at %0d, fence met at %0d, first read at %0d, scatter writes left %0d",
               round, g.accept_cycle, g.fence_met_cycle, g.first_req_cycle, left_at_start);
      if (left_at_start == 0)
        sb.fail($sformatf("fence round %0d: scatter id %0d finished before the fenced gather started", round, s.id));
    end

    // The scatter resumes and completes
    drain($sformatf("fence round %0d", round), 40000);
    sb.note_check();
    if (!s.completed || s.wr_left != 0)
      sb.fail($sformatf("fence round %0d: scatter id %0d did not complete", round, s.id));
  endtask

  task automatic test_fence();
    sb.host_profile(4, 30, 64, 100, 100);
    sb.cmd_bubble_pct = 0;
    sb.cpl_ready_pct = 100;
    sb.ing_gap_pct = 0;
    sb.egr_ready_pct = 100;
    power_up(40 * core_period_ns);
    fence_round(0, 32, 24, 20, 60, 0, 1'b0, 1'b0);
    fence_round(1, 256, 6, 60, 120, 0, 1'b0, 1'b0);
    fence_round(2, 12, 40, 4, 12, 1, 1'b0, 1'b0);
    fence_round(3, 64, 12, 100, 160, 0, 1'b0, 1'b0);

    // Fenced indexed gathers at an index round trip of about 100 cycles, beside a strided and then an
    // indexed scatter
    sb.idx_lat_min = 80;
    sb.idx_lat_max = 100;
    sb.ring_restart();
    fence_round(4, 32, 24, 20, 60, 0, 1'b0, 1'b1);
    fence_round(5, 32, 24, 20, 60, 1, 1'b1, 1'b1);
    sb.wr_lat_min = 1;
    sb.wr_lat_max = 12;
    sb.check_memory("fence");
  endtask

  task automatic test_random();
    sb.host_profile(1, 60, 64, 70, 80);
    power_up(40 * core_period_ns);
    for (int round = 0; round < 8; round++) begin
      sb.host_profile(sb.urange(1, 10), sb.urange(10, 100), sb.urange(2, 160), sb.urange(20, 100), sb.urange(30, 100));
      sb.egr_ready_pct = sb.urange(10, 100);
      sb.ing_gap_pct = sb.urange(0, 60);
      sb.cmd_bubble_pct = sb.urange(0, 60);
      sb.cpl_ready_pct = sb.urange(20, 100);
      if (sb.chance(40)) begin
        sb.cfg_write(REG_MAX_PAYLOAD, sb.urange(1, 64));
        drain("MAX_PAYLOAD", 4000);
      end
      sb.reset_traffic(sb.num_contexts);
      for (int k = 0; k < 3; k++)
        sb.reset_traffic(sb.num_contexts);
      drain($sformatf("random round %0d", round), 80000);
      sb.check_memory($sformatf("random round %0d", round));
    end
  endtask

  // Start a case that shares a run with the one before it, from the host's power-up behaviour
  task automatic next_case(string name);
    $display("BENCH progress: %s follows at core cycle %0d, failures so far %0d", name, sb.core_cycle, sb.fail_count);
    sb.host_defaults();
  endtask

  // Each sign-off run also takes the cases of its subject
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "gather_strided": begin
        test_gather_strided();
        next_case("egress_short_packets");
        test_egress_short_packets();
        next_case("gather_context_changes");
        test_gather_context_changes();
        next_case("gather_turns_4g");
        test_gather_turns_4g();
        next_case("gather_large_counts");
        test_gather_large_counts();
      end
      "gather_indexed": begin
        test_gather_indexed();
        next_case("indexed_skewed");
        test_indexed_skewed();
        next_case("indexed_split_reset");
        test_indexed_split_reset();
        next_case("indexed_scatter_skewed_alone");
        test_indexed_scatter_skewed_alone();
        next_case("indexed_block_answers");
        test_indexed_block_answers();
      end
      "scatter": begin
        test_scatter();
        next_case("scatter_full_count");
        test_scatter_full_count();
        next_case("scatter_early_drop");
        test_scatter_early_drop();
        next_case("scatter_short");
        test_scatter_short();
        next_case("scatter_context_changes");
        test_scatter_context_changes();
        next_case("scatter_split_restart");
        test_scatter_split_restart();
      end
      "commands": test_commands();
      "concurrency": test_concurrency();
      "reset_core": begin
        test_reset_core();
        next_case("egress_core_reset");
        test_egress_core_reset();
      end
      "reset_port": test_reset_port();
      "reset_both": test_reset_both();
      "fence": begin
        test_fence();
        next_case("fence_beside_scatter");
        test_fence_beside_scatter();
      end
      "random": test_random();

      // Each case alone
      "gather_large_counts": test_gather_large_counts();
      "egress_short_packets": test_egress_short_packets();
      "gather_context_changes": test_gather_context_changes();
      "gather_turns_4g": test_gather_turns_4g();
      "indexed_skewed": test_indexed_skewed();
      "indexed_split_reset": test_indexed_split_reset();
      "indexed_scatter_skewed_alone": test_indexed_scatter_skewed_alone();
      "indexed_block_answers": test_indexed_block_answers();
      "indexed_long_block_answers": test_indexed_long_block_answers();
      "scatter_full_count": test_scatter_full_count();
      "scatter_early_drop": test_scatter_early_drop();
      "scatter_short": test_scatter_short();
      "scatter_context_changes": test_scatter_context_changes();
      "scatter_split_restart": test_scatter_split_restart();
      "egress_core_reset": test_egress_core_reset();
      "fence_beside_scatter": test_fence_beside_scatter();

      // Four gather and four scatter contexts in turn, in one run
      "context_changes": test_context_changes();
      default: sb.fail($sformatf("unknown test %s", name));
    endcase
  endtask
