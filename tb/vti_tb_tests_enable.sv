module vti_tb_tests_enable;
  import vti_tb_pkg::*;

  // fresh line rows, so that every burst makes new keys
  int next_row = 1;

  // Every lookup of these tables is a candidate: even tables have unmapped entries, odd ones
  // entries resident one or two mips coarser than asked for.
  function automatic logic [39:0] table_base(int pt_sel);
    return {(pt_sel % 2 == 0) ? 4'h2 : 4'h1, 4'(pt_sel), 32'h0};
  endfunction

  // four pages of one line, in banks 4 * half to 4 * half + 3
  function automatic quad_t pattern_quad(int pt_sel, int mip, int line_x, int line_y, int half = 0);
    int lines_x [4] = '{line_x, line_x, line_x, line_x};
    int lines_y [4] = '{line_y, line_y, line_y, line_y};
    int banks [4];
    for (int pixel = 0; pixel < 4; pixel++) begin
      banks[pixel] = 4 * half + pixel;
    end
    return quad_of_lines(pt_sel, 4'(mip), lines_x, lines_y, banks);
  endfunction

  // The other half of each line is looked up first, so that the quads hit and reach the
  // funnel one per cycle. Its own keys may be dropped by the funnel and are never made again,
  // so the bench forgets them.
  task automatic warm(quad_t quads [$]);
    foreach (quads[index]) begin
      logic [3:0] mip;
      int line_x;
      int line_y;
      mip = quads[index].lod[7:4];
      line_x = int'(page_of(quads[index].u[0], mip) >> 2);
      line_y = int'(page_of(quads[index].v[0], mip) >> 1);
      vti_tb.u_quad.push(pattern_quad(int'(quads[index].pt_sel), int'(mip), line_x, line_y, 1), 4);
    end
    settle();
    vti_tb.u_feedback.clear_counts();
  endtask

  function automatic quad_t key_quad(logic [26:0] key);
    logic [9:0] page_x [4];
    logic [9:0] page_y [4];
    for (int pixel = 0; pixel < 4; pixel++) begin
      page_x[pixel] = key[9:0];
      page_y[pixel] = key[19:10];
    end
    return quad_of_pages(int'(key[26:24]), {key[23:20], 4'($urandom)}, key[23:20], page_x, page_y);
  endfunction

  function automatic expect_t expected(quad_t quad);
    return translate(quad, vti_tb.working_base[quad.pt_sel], vti_tb.working_mip[quad.pt_sel]);
  endfunction

  function automatic int requests_of(int taken_start, int pt_sel);
    int count;
    count = 0;
    for (int index = taken_start; index < vti_tb.u_feedback.taken_pages.size(); index++) begin
      count += (int'(vti_tb.u_feedback.taken_pages[index][26:24]) == pt_sel) ? 1 : 0;
    end
    return count;
  endfunction

  // times each key of the quad was requested in this frame, fewest and most
  function automatic void sent_range(quad_t quad, output int fewest, output int most);
    expect_t item;
    item = expected(quad);
    fewest = 1 << 30;
    most = 0;
    for (int lane = 0; lane < item.lookups; lane++) begin
      int count;
      count = vti_tb.u_feedback.sent_count(vti_tb.frame, item.key[lane]);
      fewest = (count < fewest) ? count : fewest;
      most = (count > most) ? count : most;
    end
  endfunction

  function automatic void keys_in_set(int pt_sel, int set, int count, int row_start, ref logic [26:0] keys [$]);
    for (int row = row_start; row < 1024 && keys.size() < count; row++) begin
      for (int column = 0; column < 1024 && keys.size() < count; column += 37) begin
        logic [26:0] key;
        key = page_key(3'(pt_sel), 4'd0, 10'(row), 10'(column));
        if (vti_tb.u_tests_control.hash_set(key) == set) begin
          keys.push_back(key);
        end
      end
    end
  endfunction

  // each quad alone, so that no candidate is dropped by the funnel
  task automatic one_at_a_time(quad_t quads [$]);
    foreach (quads[index]) begin
      vti_tb.u_quad.push(quads[index]);
      vti_tb.u_common.wait_idle();
    end
  endtask

  task automatic settle();
    vti_tb.u_common.wait_idle();
    vti_tb.u_tests_control.wait_feedback_drained();
  endtask

  // The sent and made maps are keyed by the frame number, which wraps, so they restart with
  // every frame.
  task automatic new_frame();
    vti_tb.u_common.clear();
    vti_tb.u_feedback.clear_counts();
  endtask

  task automatic read_expect(logic [9:0] register, logic [31:0] value, string name);
    logic [31:0] data;
    vti_tb.u_common.read(register, data);
    check(data == value, name, $sformatf("register %03h reads %08h, expected %08h", register, data, value));
  endtask

  // power-on values, read before the first frame clear
  task automatic start();
    logic [31:0] value;
    vti_tb.u_common.ring_reset_release_after_start();
    vti_tb.u_common.core_cycles(CORE_RESET_CYCLES);
    vti_tb.u_common.core_reset_release();
    vti_tb.u_common.ring_cycles(3);
    read_expect(REG_FEEDBACK_WORKING, 32'h0000_00ff, "fe_reset_value");
    read_expect(REG_FEEDBACK_ENABLE, 32'h0000_00ff, "fe_reset_value");
    read_expect(REG_ID, 32'h5654_4902, "fe_id");
    vti_tb.u_common.read(REG_CONFIG, value);
    vti_tb.mq_entries = int'(value[4:0]);
    vti_tb.u_l2.id_limit = vti_tb.mq_entries;
    for (int pt_sel = 0; pt_sel < 8; pt_sel++) begin
      vti_tb.u_common.program_table(pt_sel, table_base(pt_sel), 4'd15);
    end
    vti_tb.u_common.wait_ready();
    new_frame();
  endtask

  // A write changes only the staged copy, and the frame clear applies it. Bits [31:8] are
  // written as ones and must read 0. A write to the working copy is ignored.
  task automatic staging();
    quad_t quads [$];
    int taken_start;
    vti_tb.u_common.write(REG_FEEDBACK_ENABLE, 32'hffff_ff5a);
    read_expect(REG_FEEDBACK_ENABLE, 32'h0000_005a, "fe_staged_read");
    read_expect(REG_FEEDBACK_WORKING, 32'h0000_00ff, "fe_working_holds");
    for (int pt_sel = 0; pt_sel < 3; pt_sel++) begin
      quads.push_back(pattern_quad(pt_sel, pt_sel + 1, 3 + pt_sel, next_row));
    end
    next_row++;

    taken_start = vti_tb.u_feedback.taken_pages.size();
    one_at_a_time(quads);
    settle();
    check(requests_of(taken_start, 0) == 4 && requests_of(taken_start, 2) == 4, "fe_staged_not_in_use",
          $sformatf("selects 0 and 2 staged off and still on: %0d and %0d requests, expected 4 each",
                    requests_of(taken_start, 0), requests_of(taken_start, 2)));

    vti_tb.u_common.write(REG_FEEDBACK_WORKING, 32'h0000_0000);
    read_expect(REG_FEEDBACK_WORKING, 32'h0000_00ff, "fe_working_read_only");
    read_expect(REG_FEEDBACK_ENABLE, 32'h0000_005a, "fe_working_read_only");

    new_frame();
    read_expect(REG_FEEDBACK_WORKING, 32'h0000_005a, "fe_clear_applies");
    read_expect(REG_FEEDBACK_ENABLE, 32'h0000_005a, "fe_clear_applies");
    taken_start = vti_tb.u_feedback.taken_pages.size();
    one_at_a_time(quads);
    settle();
    check(requests_of(taken_start, 0) == 0 && requests_of(taken_start, 1) == 4 && requests_of(taken_start, 2) == 0,
          "fe_clear_applies", $sformatf("after the frame clear selects 0, 1, 2 made %0d, %0d, %0d requests, expected 0, 4, 0",
                                        requests_of(taken_start, 0), requests_of(taken_start, 1),
                                        requests_of(taken_start, 2)));
  endtask

  // Select 0 is off and select 1 on, with the same pages, first one quad at a time and then
  // back to back. Repeats of a page are requested once on select 1 and never on select 0. Then bursts of new pages on cached lines that
  // overflow the funnel, first on disabled selects alone and then mixed, for counters 0x085
  // and 0x086.
  task automatic suppress();
    quad_t quads [$];
    quad_t burst [$];
    logic [31:0] pushes_start;
    logic [31:0] drops_start;
    logic [31:0] pushes_end;
    logic [31:0] drops_end;
    int requests_start;
    int candidates_start;
    int disabled [4] = '{0, 2, 5, 7};
    for (int pattern = 0; pattern < 6; pattern++) begin
      quads.push_back(pattern_quad(0, pattern % 4, 10 + 7 * pattern, next_row));
      quads.push_back(pattern_quad(1, pattern % 4, 10 + 7 * pattern, next_row));
    end
    next_row++;
    vti_tb.u_common.read(REG_COUNTER + 10'd5, pushes_start);
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_start);
    requests_start = vti_tb.u_feedback.requests_total;
    one_at_a_time(quads);
    for (int round = 0; round < 2; round++) begin
      foreach (quads[index]) begin
        quad_t quad;
        quad = quads[index];
        quad.u[0] = quad.u[0] ^ 24'($urandom_range(0, 255));
        vti_tb.u_quad.push(quad);
      end
    end
    settle();
    foreach (quads[index]) begin
      int fewest;
      int most;
      sent_range(quads[index], fewest, most);
      if (quads[index].pt_sel == 3'd1) begin
        check(fewest == 1 && most == 1, "fe_enabled_once",
              $sformatf("select 1 pattern %0d: keys requested %0d to %0d times, expected once", index / 2, fewest, most));
      end
      else begin
        check(most == 0, "fe_disabled_none", $sformatf("select 0 pattern %0d: a key requested %0d times", index / 2, most));
      end
    end
    vti_tb.u_common.read(REG_COUNTER + 10'd5, pushes_end);
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_end);
    check(pushes_end - pushes_start == 32'(vti_tb.u_feedback.requests_total - requests_start) && pushes_end - pushes_start == 24,
          "fe_counters_enabled_only", $sformatf("0x085 rose by %0d, expected 24", pushes_end - pushes_start));

    // disabled selects alone, back to back
    for (int index = 0; index < 48; index++) begin
      burst.push_back(pattern_quad(disabled[index % 4], index % 3, index, next_row));
    end
    next_row++;
    warm(burst);
    vti_tb.u_common.read(REG_COUNTER + 10'd5, pushes_start);
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_start);
    foreach (burst[index]) begin
      vti_tb.u_quad.push(burst[index]);
    end
    settle();
    vti_tb.u_common.read(REG_COUNTER + 10'd5, pushes_end);
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_end);
    check(pushes_end == pushes_start && drops_end == drops_start, "fe_counters_skip_disabled",
          $sformatf("a burst on disabled selects moved 0x085 by %0d and 0x086 by %0d", pushes_end - pushes_start,
                    drops_end - drops_start));

    // disabled and enabled selects in turn, back to back
    burst.delete();
    for (int index = 0; index < 48; index++) begin
      burst.push_back(pattern_quad((index % 2 == 0) ? disabled[(index / 2) % 4] : 1 + 2 * ((index / 2) % 2), index % 3,
                                   index, next_row));
    end
    next_row++;
    warm(burst);
    vti_tb.u_common.read(REG_COUNTER + 10'd5, pushes_start);
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_start);
    requests_start = vti_tb.u_feedback.requests_total;
    candidates_start = vti_tb.u_feedback.candidates_total;
    foreach (burst[index]) begin
      vti_tb.u_quad.push(burst[index]);
    end
    settle();
    vti_tb.u_common.read(REG_COUNTER + 10'd5, pushes_end);
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_end);
    $display("feedback enable: mixed burst of %0d enabled candidates, %0d pushed, %0d dropped by the funnel",
             vti_tb.u_feedback.candidates_total - candidates_start, pushes_end - pushes_start, drops_end - drops_start);
    check(pushes_end - pushes_start == 32'(vti_tb.u_feedback.requests_total - requests_start), "fe_push_count_mixed",
          "0x085 differs from the requests taken");
    check(drops_end - drops_start == 32'(vti_tb.u_feedback.candidates_total - candidates_start) - (pushes_end - pushes_start),
          "fe_drop_count_mixed", "0x086 differs from the enabled candidates not pushed");
    check(drops_end != drops_start, "fe_drops_seen", "the mixed burst never filled the funnel");
  endtask

  // Keys of a disabled select share a hash set with keys of an enabled one. Were they held in
  // the recent-miss or hash set, they would evict the enabled keys and change which of those
  // are sent again, so the requests must be exactly the ones predicted without them.
  task automatic sets_untouched();
    logic [26:0] enabled_keys [$];
    logic [26:0] disabled_keys [$];
    logic [26:0] fillers [$];
    logic [26:0] sequence_keys [$];
    logic [26:0] predicted [$];
    int taken_start;
    int next;
    bit match;
    keys_in_set(1, 9, 8, 300, enabled_keys);
    keys_in_set(0, 9, 12, 300, disabled_keys);
    for (int index = 0; index < 16; index++) begin
      logic [26:0] one [$];
      keys_in_set(3, 20 + index % 30, 1, 400 + 4 * index, one);
      fillers.push_back(one[0]);
    end
    foreach (enabled_keys[index]) begin
      sequence_keys.push_back(enabled_keys[index]);
    end
    foreach (disabled_keys[index]) begin
      sequence_keys.push_back(disabled_keys[index]);
    end
    foreach (enabled_keys[index]) begin
      sequence_keys.push_back(enabled_keys[index]);
    end
    foreach (fillers[index]) begin
      sequence_keys.push_back(fillers[index]);
    end
    for (int index = 4; index < 8; index++) begin
      sequence_keys.push_back(enabled_keys[index]);
    end
    foreach (disabled_keys[index]) begin
      sequence_keys.push_back(disabled_keys[index]);
    end
    for (int index = 0; index < 8; index++) begin
      sequence_keys.push_back(enabled_keys[index]);
    end

    vti_tb.u_tests_control.model_clear();
    foreach (sequence_keys[index]) begin
      if (vti_tb.working_enable[sequence_keys[index][26:24]] && vti_tb.u_tests_control.model_candidate(sequence_keys[index])) begin
        predicted.push_back(sequence_keys[index]);
      end
    end
    $display("feedback enable: sets run of %0d candidates, %0d requests expected", sequence_keys.size(), predicted.size());

    new_frame();
    taken_start = vti_tb.u_feedback.taken_pages.size();
    next = 0;
    while (next < sequence_keys.size()) begin
      if (vti_tb.u_quad.expected.size() + vti_tb.u_quad.pending.size() < 6) begin
        vti_tb.u_quad.push(key_quad(sequence_keys[next]));
        next++;
      end
      @(negedge vti_tb.core_clk);
    end
    settle();
    match = vti_tb.u_feedback.taken_pages.size() - taken_start == predicted.size();
    foreach (predicted[index]) begin
      if (match && vti_tb.u_feedback.taken_pages[taken_start + index][26:0] != predicted[index]) begin
        match = 1'b0;
        $display("feedback enable: request %0d of the sets run is key %07h, expected %07h", index,
                 vti_tb.u_feedback.taken_pages[taken_start + index][26:0], predicted[index]);
      end
    end
    check(match, "fe_sets_untouched", $sformatf("%0d requests in the sets run, %0d expected",
                                                vti_tb.u_feedback.taken_pages.size() - taken_start, predicted.size()));
  endtask

  // Select 2 is off for a frame, staged on meanwhile, and on after the next frame clear. Its
  // pages then get their requests, once each.
  task automatic reenable();
    quad_t quads [$];
    int taken_start;
    for (int index = 0; index < 6; index++) begin
      quads.push_back(pattern_quad(2, index % 4, 40 + 3 * index, next_row));
    end
    next_row++;
    taken_start = vti_tb.u_feedback.taken_pages.size();
    for (int round = 0; round < 2; round++) begin
      foreach (quads[index]) begin
        vti_tb.u_quad.push(quads[index], 8);
      end
    end
    vti_tb.u_common.write(REG_FEEDBACK_ENABLE, 32'h0000_005e);
    foreach (quads[index]) begin
      vti_tb.u_quad.push(quads[index], 8);
    end
    settle();
    check(requests_of(taken_start, 2) == 0, "fe_reenable_off",
          $sformatf("select 2 made %0d requests while off", requests_of(taken_start, 2)));

    new_frame();
    taken_start = vti_tb.u_feedback.taken_pages.size();
    one_at_a_time(quads);
    foreach (quads[index]) begin
      vti_tb.u_quad.push(quads[index]);
    end
    settle();
    foreach (quads[index]) begin
      int fewest;
      int most;
      sent_range(quads[index], fewest, most);
      check(fewest == 1 && most == 1, "fe_reenable_requests",
            $sformatf("select 2 pattern %0d after the frame clear: keys requested %0d to %0d times", index, fewest, most));
    end
    check(requests_of(taken_start, 2) == 24, "fe_reenable_requests",
          $sformatf("select 2 made %0d requests after the frame clear, expected 24", requests_of(taken_start, 2)));
  endtask

  // A frame clear is held open by reads that L2 holds back. Writes to the enable meanwhile
  // are retried and leave the staged copy alone.
  task automatic clear_retry();
    bit got;
    bit done;
    int taken;
    int retries;
    logic [47:0] response;
    logic [31:0] probe;
    vti_tb.u_l2.hold = 1'b1;
    for (int index = 0; index < 6; index++) begin
      vti_tb.u_quad.push(pattern_quad(1 + 2 * (index % 2), 0, 100 + index, next_row));
    end
    next_row++;
    while (vti_tb.u_quad.pending.size() > 0 || vti_tb.u_l2.live_count() < 6) begin
      @(negedge vti_tb.core_clk);
    end

    vti_tb.clear_pending = 1'b1;
    vti_tb.u_quad.forget_resident();
    vti_tb.u_ring.flush();
    taken = vti_tb.u_ring.taken_total;
    vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, REG_CONTROL, 32'h1));
    while (vti_tb.u_ring.taken_total == taken) begin
      @(negedge vti_tb.core_clk);
    end
    retries = 0;
    done = 1'b0;
    while (!done) begin
      probe = (retries % 2 == 0) ? 32'h0000_0000 : 32'hffff_ff81;
      vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, REG_FEEDBACK_ENABLE, probe));
      vti_tb.u_ring.receive(NODE_DUT, 4000, got, response);
      if (!got) begin
        check_bad("fe_write_retry_during_clear", "no answer to a write during the frame clear");
        break;
      end
      if (response[41:32] == REG_CONTROL) begin
        done = 1'b1;
        check(response == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, REG_CONTROL, 32'h1), "fe_clear_acknowledge",
              packet_text(response));
        for (int index = 0; index < 8; index++) begin
          vti_tb.working_base[index] = vti_tb.staged_base[index];
          vti_tb.working_mip[index] = vti_tb.staged_mip[index];
        end
        vti_tb.working_enable = vti_tb.staged_enable;
        vti_tb.frame++;
        vti_tb.u_quad.forget_resident();
        vti_tb.clear_pending = 1'b0;
        vti_tb.u_feedback.clear_counts();

        // the last probe may have come after the acknowledge
        vti_tb.u_ring.receive(NODE_DUT, 200, got, response);
        if (got && response == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, REG_FEEDBACK_ENABLE, probe)) begin
          vti_tb.u_common.apply_write(REG_FEEDBACK_ENABLE, probe);
        end
      end
      else begin
        check(response == packet(KIND_ERROR, DUT_RESPONSE_HOP, REG_FEEDBACK_ENABLE, 32'd1), "fe_write_retry_during_clear",
              $sformatf("write to 0x004 during the frame clear answered %s", packet_text(response)));
        retries++;
        if (retries == 6) begin
          vti_tb.u_l2.hold = 1'b0;
          vti_tb.u_l2.release_held(3);
        end
      end
    end
    if (vti_tb.u_l2.hold) begin
      vti_tb.u_l2.hold = 1'b0;
      vti_tb.u_l2.release_held(3);
    end
    $display("feedback enable: %0d writes retried during the frame clear", retries);
    check(retries >= 6, "fe_write_retry_during_clear", $sformatf("only %0d writes met the frame clear", retries));
    read_expect(REG_FEEDBACK_WORKING, 32'h0000_005e, "fe_retry_no_change");
    read_expect(REG_FEEDBACK_ENABLE, {24'b0, vti_tb.staged_enable}, "fe_retry_no_change");
    settle();
  endtask

  // Quads accepted before a frame clear keep the enable that was in use, because the clear
  // applies the staged copy only after the drain. L2 holds their reads until the clear has
  // begun and then returns them in order and spaced out, so that the funnel drops nothing.
  // Select 1 goes off and select 2 on.
  task automatic clear_drain();
    quad_t quads [$];
    int taken_start;
    vti_tb.u_common.write(REG_FEEDBACK_ENABLE, 32'h0000_005a);
    new_frame();
    vti_tb.u_common.write(REG_FEEDBACK_ENABLE, 32'h0000_005c);
    for (int index = 0; index < 6; index++) begin
      quads.push_back(pattern_quad(1 + index % 2, index % 3, 140 + index, next_row));
    end
    next_row++;
    taken_start = vti_tb.u_feedback.taken_pages.size();
    vti_tb.u_l2.hold = 1'b1;
    foreach (quads[index]) begin
      vti_tb.u_quad.push(quads[index], 2);
    end
    while (vti_tb.u_quad.pending.size() > 0 || vti_tb.u_l2.live_count() < 6) begin
      @(negedge vti_tb.core_clk);
    end
    fork
      vti_tb.u_common.clear();
      begin
        vti_tb.u_common.core_cycles(300);
        foreach (quads[index]) begin
          vti_tb.u_l2.release_line(expected(quads[index]).address[0], 20 + 30 * index);
        end
      end
    join
    settle();
    vti_tb.u_l2.hold = 1'b0;
    check(requests_of(taken_start, 1) == 12 && requests_of(taken_start, 2) == 0, "fe_clear_after_drain",
          $sformatf("quads from before the frame clear: selects 1 and 2 made %0d and %0d requests, expected 12 and 0",
                    requests_of(taken_start, 1), requests_of(taken_start, 2)));
    read_expect(REG_FEEDBACK_WORKING, 32'h0000_005c, "fe_clear_after_drain");

    taken_start = vti_tb.u_feedback.taken_pages.size();
    one_at_a_time(quads);
    settle();
    check(requests_of(taken_start, 1) == 0 && requests_of(taken_start, 2) == 12, "fe_clear_after_drain",
          $sformatf("quads after the frame clear: selects 1 and 2 made %0d and %0d requests, expected 0 and 12",
                    requests_of(taken_start, 1), requests_of(taken_start, 2)));
  endtask

  // The enable is written and the frame clear follows in the next ring slot that the master
  // has, so the clear must apply the value just written.
  task automatic write_before_clear();
    logic [7:0] values [4] = '{8'h00, 8'ha5, 8'h3c, 8'hff};
    foreach (values[index]) begin
      quad_t quads [$];
      int taken_start;
      vti_tb.u_common.write(REG_FEEDBACK_ENABLE, {24'h00_0000, values[index]});
      new_frame();
      read_expect(REG_FEEDBACK_WORKING, {24'b0, values[index]}, "fe_write_then_clear");
      taken_start = vti_tb.u_feedback.taken_pages.size();
      for (int pt_sel = 0; pt_sel < 8; pt_sel++) begin
        quads.push_back(pattern_quad(pt_sel, (pt_sel + index) % 5, 60 + pt_sel, next_row));
      end
      next_row++;
      one_at_a_time(quads);
      settle();
      for (int pt_sel = 0; pt_sel < 8; pt_sel++) begin
        check(requests_of(taken_start, pt_sel) == (values[index][pt_sel] ? 4 : 0), "fe_write_then_clear",
              $sformatf("enable %02h: select %0d made %0d requests", values[index], pt_sel, requests_of(taken_start, pt_sel)));
      end
    end
  endtask

  // One enabled bit, then one disabled bit, in each position. A quad on each select follows
  // back to back on cached lines, each on its own mip, and then the same quads one at a time,
  // so that a candidate that the funnel dropped is made again.
  task automatic selects();
    logic [7:0] values [$];
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      values.push_back(8'(1 << bit_index));
      values.push_back(~8'(1 << bit_index));
    end
    foreach (values[index]) begin
      quad_t quads [$];
      int taken_start;
      bit right;
      vti_tb.u_common.write(REG_FEEDBACK_ENABLE, {24'($urandom), values[index]});
      new_frame();
      for (int pt_sel = 0; pt_sel < 8; pt_sel++) begin
        quads.push_back(pattern_quad((pt_sel + index) % 8, (pt_sel + 3 * index) % 8, 80 + pt_sel, next_row));
      end
      next_row++;
      warm(quads);
      taken_start = vti_tb.u_feedback.taken_pages.size();
      foreach (quads[position]) begin
        vti_tb.u_quad.push(quads[position]);
      end
      vti_tb.u_common.wait_idle();
      foreach (quads[position]) begin
        vti_tb.u_quad.push(quads[position]);
        vti_tb.u_common.wait_idle();
      end
      settle();
      right = 1'b1;
      for (int pt_sel = 0; pt_sel < 8; pt_sel++) begin
        if ((requests_of(taken_start, pt_sel) > 0) != values[index][pt_sel]) begin
          right = 1'b0;
          $display("feedback enable: enable %02h, select %0d made %0d requests", values[index], pt_sel,
                   requests_of(taken_start, pt_sel));
        end
      end
      check(right, "fe_select_bits", $sformatf("enable %02h: requests on the wrong selects", values[index]));
      check(vti_tb.u_feedback.unsent_keys(vti_tb.frame) == 0, "fe_select_bits",
            $sformatf("enable %02h: %0d pages of enabled selects never requested", values[index],
                      vti_tb.u_feedback.unsent_keys(vti_tb.frame)));
    end
  endtask

  // Both copies go back to 0xff with a core reset and keep their values through a ring
  // reset. The working copy is 0 and the staged one 0x3c when the core reset comes.
  task automatic resets();
    quad_t quads [$];
    int taken_start;
    vti_tb.u_common.write(REG_FEEDBACK_ENABLE, 32'h0000_0000);
    new_frame();
    vti_tb.u_common.write(REG_FEEDBACK_ENABLE, 32'h0000_003c);
    vti_tb.u_common.ring_reset();
    vti_tb.u_common.ring_cycles(3);
    read_expect(REG_FEEDBACK_ENABLE, 32'h0000_003c, "fe_ring_reset_keeps");
    read_expect(REG_FEEDBACK_WORKING, 32'h0000_0000, "fe_ring_reset_keeps");

    vti_tb.u_common.core_reset();
    read_expect(REG_FEEDBACK_WORKING, 32'h0000_00ff, "fe_core_reset_value");
    read_expect(REG_FEEDBACK_ENABLE, 32'h0000_00ff, "fe_core_reset_value");
    for (int pt_sel = 0; pt_sel < 8; pt_sel++) begin
      vti_tb.u_common.program_table(pt_sel, table_base(pt_sel), 4'd15);
    end
    vti_tb.u_common.wait_ready();
    new_frame();
    read_expect(REG_FEEDBACK_WORKING, 32'h0000_00ff, "fe_core_reset_value");
    taken_start = vti_tb.u_feedback.taken_pages.size();
    for (int pt_sel = 0; pt_sel < 8; pt_sel++) begin
      quads.push_back(pattern_quad(pt_sel, pt_sel % 4, 120 + pt_sel, next_row));
    end
    next_row++;
    one_at_a_time(quads);
    settle();
    for (int pt_sel = 0; pt_sel < 8; pt_sel++) begin
      check(requests_of(taken_start, pt_sel) == 4, "fe_core_reset_enables",
            $sformatf("select %0d made %0d requests after the core reset", pt_sel, requests_of(taken_start, pt_sel)));
    end
  endtask

  task automatic feedback_enable();
    start();
    vti_tb.u_l2.latency_min = 20;
    vti_tb.u_l2.latency_max = 60;
    staging();
    suppress();
    sets_untouched();
    reenable();
    clear_retry();
    clear_drain();
    write_before_clear();
    selects();
    resets();
    vti_tb.u_common.check_counters();
  endtask

endmodule
