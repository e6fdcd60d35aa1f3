// Gather contexts in turn across 4 GiB boundaries

  // Place each descriptor in its own 2^46-byte slot, so that no two read one word
  longint unsigned turn_slot = 64'h2000_0000_0000_0000;

  function automatic longint unsigned next_turn_slot();
    longint unsigned slot;
    slot = turn_slot;
    turn_slot = turn_slot + 64'h0000_4000_0000_0000;
    return slot;
  endfunction

  function automatic longint unsigned high_half(longint unsigned address);
    return address >> 32;
  endfunction

  // Submit a gather. The wrong expectation keeps every element's high half at the base's, as a cursor
  // would whose high half never took its carry.
  function automatic void submit_turn_gather(Desc d);
    sb.pack_desc(d);
    sb.expand_desc(d);
    if (sb.wrong_is("turn_high_half"))
      foreach (d.ea[j])
        d.ea[j] = (d.base & 64'hFFFF_FFFF_0000_0000) | (d.ea[j] & 64'h0000_0000_FFFF_FFFF);
    sb.trace_desc(d);
    sb.plan_gather(d);
    sb.by_id[d.id] = d;
    sb.push_desc(d, 1'b0);
  endfunction

  // Strided gather whose addresses cross multiples of 2^32 in one of five ways:
  //   0: a 2^32 / epp stride, so the high half steps at the same element of every packet (phase)
  //   1: the same stride downward
  //   2: a stride just above 2^32, so the high half steps at every element
  //   3: a stride of exactly -2^32, with the low half unchanged
  //   4: three-element rows a little under 4 GiB apart, planes far apart downward
  function automatic Desc turn_gather(int ctx, int szc, int epp, int pattern, int phase, int packets);
    Desc d;
    longint unsigned slot;
    longint step;
    d = sb.make_desc(1'b0, 1'b0, szc, ctx);
    slot = next_turn_slot() + 64'h0000_2000_0000_0000;
    d.case_name = $sformatf("turns across 4 GiB, pattern %0d phase %0d", pattern, phase);
    case (pattern)
      0, 1: begin
        step = longint'(64'h1_0000_0000 / epp);
        d.stride0 = (pattern == 0) ? step : -step;
        d.count0 = packets * epp;
        d.base = (pattern == 0) ? slot - longint'(phase) * step : slot + longint'(phase - 1) * step;
      end
      2: begin
        d.stride0 = 64'h1_0000_0000 + 64'(d.szb * (1 + 2 * phase));
        d.count0 = packets * epp;
        d.base = slot - 64'(d.szb * 5);
      end
      3: begin
        d.stride0 = -64'sh1_0000_0000;
        d.count0 = packets * epp;
        d.base = slot + 64'(d.szb * phase);
      end
      default: begin
        d.count0 = 3;
        d.stride0 = d.szb;
        d.count1 = packets * epp / 6;
        d.stride1 = 64'h1_0000_0000 - 64'(d.szb * (2 + phase));
        d.count2 = 2;
        d.stride2 = -(64'sh100_0000_0000 + 64'(d.szb * 7));
        d.base = slot - 64'(d.szb * 2);
      end
    endcase
    return d;
  endfunction

  // Start a fresh record of egress packets in arrival order
  function automatic void turn_watch_start();
    sb.turn_watch = 1'b1;
    sb.turn_desc.delete();
    sb.turn_packet.delete();
  endfunction

  // Count packets whose context comes back after exactly `others` packets of other contexts, with the high
  // half of its cursor changed across the last group of its packet before. `groups` > 0 also asks that
  // those other packets be one packet of that many groups.
  function automatic int turn_returns(int others, int groups);
    int last_seen[int];
    int count;
    count = 0;
    for (int i = 0; i < sb.turn_desc.size(); i++) begin
      Desc d;
      int p;
      d = sb.turn_desc[i];
      p = sb.turn_packet[i];
      if (last_seen.exists(d.id) && p > 0 && i - last_seen[d.id] - 1 == others) begin
        int first;
        int last_group;
        first = p * d.epp;
        last_group = first - 4;
        if (high_half(d.ea[first]) != high_half(d.ea[last_group])) begin
          if (groups == 0)
            count++;
          else if ((sb.packet_elements(sb.turn_desc[i - 1], sb.turn_packet[i - 1]) + 3) / 4 == groups)
            count++;
        end
      end
      last_seen[d.id] = i;
    end
    return count;
  endfunction

  // Require that the case produced the returns it was built for
  function automatic void check_turn_returns(string what, int others, int groups, int minimum);
    int count;
    count = turn_returns(others, groups);
    $display("BENCH progress: %s: %0d returns after %0d other packet%s%s with the high half just changed", what,
             count, others, sb.choose(others == 1, "", "s"), (groups > 0) ? $sformatf(" of %0d groups", groups) : "");
    sb.note_check();
    if (count < sb.expectation("turn_returns", minimum, 1000000))
      sb.fail($sformatf("%s: %0d returns with the high half just changed, expected at least %0d", what, count,
                        minimum));
  endfunction

  // Two or three contexts in turn, each crossing 4 GiB boundaries
  task automatic turns_round(int turns, int szc, int max_payload, int first_context, int variant);
    Desc d;
    int epp;
    int groups;
    int packets;
    string what;
    epp = max_payload * 32 / (1 << szc);
    groups = epp / 4;
    packets = (groups == 1) ? 96 : 64;
    what = $sformatf("%0d contexts in turn, %0d-byte elements, MAX_PAYLOAD %0d (%0d group%s a packet)", turns,
                     1 << szc, max_payload, groups, sb.choose(groups == 1, "", "s"));
    sb.cfg_write(REG_MAX_PAYLOAD, max_payload);
    drain($sformatf("MAX_PAYLOAD %0d", max_payload), 2000);
    $display("BENCH progress: %s", what);

    // Walk the patterns and phases over the contexts of the round
    turn_watch_start();
    sb.rr_check = 1'b1;
    for (int k = 0; k < turns; k++) begin
      int pattern;
      int phase;
      pattern = (variant + k) % 5;
      case ((variant + 2 * k) % 4)
        0: phase = 0;
        1: phase = epp - 1;
        2: phase = 4;
        default: phase = 1;
      endcase
      d = turn_gather((first_context + k) % sb.num_contexts, szc, epp, pattern, phase, packets);
      submit_turn_gather(d);
    end
    drain(what, 40000);
    sb.rr_check = 1'b0;
    sb.turn_watch = 1'b0;
    check_turn_returns(what, turns - 1, 0, 8);
  endtask

  // Single two-group packets of one context between packets of another that crosses a boundary at every
  // element, then one-group packets of 8-byte elements against two-group packets of 4-byte elements
  task automatic turns_two_group_returns();
    Desc long_gather;
    Desc d;
    Desc singles[$];
    int ran;
    sb.cfg_write(REG_MAX_PAYLOAD, 2);
    drain("MAX_PAYLOAD 2", 2000);
    $display("BENCH progress: single two-group packets between packets of a context crossing 4 GiB at every element");
    turn_watch_start();
    long_gather = turn_gather(1 % sb.num_contexts, 3, 8, 2, 0, 1024);
    submit_turn_gather(long_gather);

    // Queue the single packets, which wait in turn for their context to become free
    for (int k = 0; k < 14; k++) begin
      d = turn_gather(2 % sb.num_contexts, 3, 8, (k % 2 == 0) ? 0 : 3, k % 8, 1);
      submit_turn_gather(d);
      singles.push_back(d);
    end
    drain("single two-group packets", 40000);
    sb.turn_watch = 1'b0;
    ran = 0;
    foreach (singles[k])
      if (singles[k].complete_cycle < long_gather.complete_cycle)
        ran++;
    $display("BENCH progress: %0d single two-group packets completed while the long gather ran", ran);
    check_turn_returns("single two-group packets", 1, 2, 8);

    // One-group packets come back after a two-group packet, and the other way round
    sb.cfg_write(REG_MAX_PAYLOAD, 1);
    drain("MAX_PAYLOAD 1", 2000);
    for (int pass = 0; pass < 2; pass++) begin
      $display("BENCH progress: 8-byte and 4-byte elements in turn, pass %0d", pass);
      turn_watch_start();
      sb.rr_check = 1'b1;
      d = turn_gather((3 + pass) % sb.num_contexts, 3, 4, pass, 0, 160);
      submit_turn_gather(d);
      d = turn_gather((4 + pass) % sb.num_contexts, 2, 8, 1 - pass, (pass == 0) ? 0 : 7, 80);
      submit_turn_gather(d);
      drain($sformatf("8-byte and 4-byte elements in turn, pass %0d", pass), 40000);
      sb.rr_check = 1'b0;
      sb.turn_watch = 1'b0;
      check_turn_returns($sformatf("8-byte and 4-byte elements in turn, pass %0d", pass), 1, 2, 8);
    end
  endtask

  task automatic test_gather_turns_4g();
    int sizes[6] = '{3, 3, 2, 3, 2, 1};
    int payloads[6] = '{1, 2, 1, 4, 2, 1};
    int variant;
    rate_host(20, 128);
    power_up(40 * core_period_ns);

    // Run every round at full rate, then with egress and read credits holding the walker back
    variant = 0;
    for (int sweep = 0; sweep < 2; sweep++) begin
      if (sweep == 1) begin
        sb.host_profile(10, 60, 12, 70, 80);
        sb.egr_ready_force = -1;
        sb.egr_ready_pct = 60;
      end
      for (int turns = 2; turns <= 3; turns++)
        foreach (sizes[k]) begin
          turns_round(turns, sizes[k], payloads[k], (turns == 2) ? k : sb.num_contexts - 1 + k, variant);
          variant++;
        end
    end
    rate_host(20, 128);
    turns_two_group_returns();
    sb.check_memory("gather turns across 4 GiB");
  endtask
