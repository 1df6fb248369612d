module vti_tb_tests_control;
  import vti_tb_pkg::*;

  bit traffic_on = 1'b0;
  int traffic_tables [$];

  // longest wait for a clear while fb_ready is low
  localparam int CLEAR_WAIT_CYCLES = 3000;

  task automatic wait_feedback_drained();
      int quiet;
    quiet = 0;
    vti_tb.u_feedback.ready_percent = 100;
    while (quiet < 64) begin
      @(posedge vti_tb.core_clk);
      quiet = vti_tb.fb_valid ? 0 : quiet + 1;
    end
  endtask

  // four pages of one line, banks 4 * half to 4 * half + 3
  function automatic quad_t line_quad(int pt_sel, int line_x, int line_y, int half);
    int lines_x [4] = '{line_x, line_x, line_x, line_x};
    int lines_y [4] = '{line_y, line_y, line_y, line_y};
    int banks [4];
    for (int pixel = 0; pixel < 4; pixel++) begin
      banks[pixel] = 4 * half + pixel;
    end
    return quad_of_lines(pt_sel, 4'd0, lines_x, lines_y, banks);
  endfunction

  function automatic quad_t random_quad(int pt_sel, int lines);
    int lines_x [4];
    int lines_y [4];
    int banks [4];
    for (int pixel = 0; pixel < 4; pixel++) begin
      lines_x[pixel] = $urandom_range(0, lines - 1);
      lines_y[pixel] = 3;
      banks[pixel] = $urandom_range(0, 7);
    end
    return quad_of_lines(pt_sel, 4'd0, lines_x, lines_y, banks);
  endfunction

  task automatic feedback();
      logic [31:0] pushes_start;
    logic [31:0] drops_start;
    logic [31:0] pushes_end;
    logic [31:0] drops_end;
    int candidates_start;
    int requests_start;
    bit once;
    vti_tb.u_common.start('{2, 3, 4}, '{40'h10_0400_0000, 40'h20_0800_0000, 40'h00_0C00_0000}, '{4'd15, 4'd15, 4'd15});
    vti_tb.u_l2.latency_min = 20;
    vti_tb.u_l2.latency_max = 40;

    // twelve pages made many times
    vti_tb.u_feedback.ready_percent = 50;
    for (int index = 0; index < 60; index++) begin
      int lines_x [4];
      int lines_y [4] = '{0, 0, 0, 0};
      int banks [4];
      for (int pixel = 0; pixel < 4; pixel++) begin
        lines_x[pixel] = $urandom_range(0, 2);
        banks[pixel] = $urandom_range(0, 3);
      end
      vti_tb.u_quad.push(quad_of_lines(3, 4'd0, lines_x, lines_y, banks));
    end
    vti_tb.u_common.wait_idle();
    wait_feedback_drained();
    once = 1'b1;
    for (int line = 0; line < 3; line++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int count;
        count = vti_tb.u_feedback.sent_count(vti_tb.frame, page_key(3'd3, 4'd0, line_page_y(0, bank), line_page_x(line, bank)));
        if (count != 1) begin
          once = 1'b0;
          check_bad("fb_once_per_key", $sformatf("page of line %0d bank %0d requested %0d times", line, bank, count));
        end
      end
    end
    if (once) begin
      check_ok("fb_once_per_key");
    end

    // new keys back to back, fb_ready toggling
    vti_tb.u_common.clear();
    vti_tb.u_common.read(REG_COUNTER + 10'd5, pushes_start);
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_start);
    candidates_start = vti_tb.u_feedback.candidates_total;
    requests_start = vti_tb.u_feedback.requests_total;
    vti_tb.u_feedback.ready_percent = 50;
    for (int index = 0; index < 40; index++) begin
      vti_tb.u_quad.push(line_quad(2, index / 2, 5, index % 2));
    end
    vti_tb.u_common.wait_idle();
    wait_feedback_drained();
    vti_tb.u_common.read(REG_COUNTER + 10'd5, pushes_end);
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_end);
    $display("feedback: %0d new candidates, %0d pushed, %0d dropped by the funnel", vti_tb.u_feedback.candidates_total
             - candidates_start, pushes_end - pushes_start, drops_end - drops_start);
    check(vti_tb.u_feedback.repeated_keys(vti_tb.frame) == 0, "fb_no_repeat", "a key made once was requested twice");
    check(pushes_end - pushes_start == 32'(vti_tb.u_feedback.requests_total - requests_start), "fb_push_count",
          "counter 0x085 differs from the requests taken");
    check(drops_end - drops_start == 32'(vti_tb.u_feedback.candidates_total - candidates_start)
          - (pushes_end - pushes_start), "fb_drop_count", "counter 0x086 differs from the candidates not pushed");
    check(drops_end != drops_start, "fb_drops_seen", "back-to-back new keys never filled the funnel");

    // fb_ready low until the fifo fills
    vti_tb.u_common.clear();
    requests_start = vti_tb.u_feedback.requests_total;
    vti_tb.u_feedback.ready_percent = 0;
    for (int index = 0; index < 76; index++) begin
      vti_tb.u_quad.push(line_quad(3, index / 2, 7, index % 2), 8);
    end
    vti_tb.u_common.wait_idle();
    vti_tb.u_common.core_cycles(100);
    check(vti_tb.fb_valid === 1'b1, "fb_waits_while_not_ready", "fb_valid low with requests made and fb_ready low");
    wait_feedback_drained();
    $display("feedback: %0d requests held while fb_ready was low", vti_tb.u_feedback.requests_total - requests_start);
    check(vti_tb.u_feedback.requests_total - requests_start >= 256, "fb_fifo_holds",
          "fewer requests than the 256-entry fifo held while fb_ready was low");
    for (int index = 0; index < 76; index++) begin
      vti_tb.u_quad.push(line_quad(3, index / 2, 7, index % 2), 9);
    end
    vti_tb.u_common.wait_idle();
    wait_feedback_drained();
    $display("feedback: %0d keys of the frame requested more than once after eviction",
             vti_tb.u_feedback.repeated_keys(vti_tb.frame));
    check(vti_tb.u_feedback.unsent_keys(vti_tb.frame) == 0, "fb_every_key_requested",
          $sformatf("%0d pages made this frame were never requested", vti_tb.u_feedback.unsent_keys(vti_tb.frame)));
    vti_tb.u_common.check_counters();
    hash_sets();
    vti_tb.u_common.check_counters();
    counters_restart();
    clear_with_fifo_full();
    vti_tb.u_common.check_counters();
  endtask

  // one unmapped page of table 3 for each index, eight pages to a line
  function automatic quad_t held_quad(int index);
    int lines_x [4];
    int lines_y [4];
    int banks [4];
    for (int pixel = 0; pixel < 4; pixel++) begin
      lines_x[pixel] = index / 8;
      lines_y[pixel] = 40;
      banks[pixel] = index % 8;
    end
    return quad_of_lines(3, 4'd0, lines_x, lines_y, banks);
  endfunction

  function automatic logic [26:0] held_key(int index);
    expect_t item;
    item = translate(held_quad(index), vti_tb.working_base[3], vti_tb.working_mip[3]);
    return item.key[0];
  endfunction

  // With fb_ready low from an empty FIFO, new keys fill the request FIFO and its output stage,
  // and one more waits at the funnel head. CONTROL is then written with fb_ready still low. The
  // clear must finish, quads and ring accesses go on, and once fb_ready rises every held
  // request leaves once with the frame number it was pushed with.
  task automatic clear_with_fifo_full();
    logic [31:0] pushes_start;
    logic [31:0] drops_start;
    logic [31:0] pushes_end;
    logic [31:0] drops_end;
    logic [47:0] response;
    logic [26:0] head_key;
    logic [26:0] again [$];
    bit got;
    bit acknowledged;
    bit kept;
    bit once;
    int frame_start;
    int taken_start;
    int retries;
    int accepted;
    int head_sent;
    longint write_cycle;
    longint ack_cycle;
    vti_tb.u_common.clear();
    wait_feedback_drained();
    vti_tb.u_feedback.clear_counts();
    frame_start = vti_tb.frame;
    vti_tb.u_feedback.ready_percent = 0;
    vti_tb.u_common.core_cycles(2);
    vti_tb.u_common.read(REG_COUNTER + 10'd5, pushes_start);
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_start);
    taken_start = vti_tb.u_feedback.taken_pages.size();
    for (int index = 0; index <= FB_WAITING_REQUESTS; index++) begin
      vti_tb.u_quad.push(held_quad(index), 3);
    end
    vti_tb.u_common.wait_idle();
    vti_tb.u_common.core_cycles(100);
    vti_tb.u_common.read(REG_COUNTER + 10'd5, pushes_end);
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_end);
    check(pushes_end - pushes_start == 32'(FB_WAITING_REQUESTS) && drops_end == drops_start && vti_tb.fb_valid === 1'b1,
          "fb_full_setup", $sformatf("%0d new keys with fb_ready low: %0d pushed, %0d dropped by the funnel, fb_valid %b",
                                     FB_WAITING_REQUESTS + 1, pushes_end - pushes_start, drops_end - drops_start,
                                     vti_tb.fb_valid));

    // The key at the head may be dropped and made again later, or pushed after the clear,
    // when it takes the new frame number.
    head_key = held_key(FB_WAITING_REQUESTS);
    vti_tb.u_feedback.candidates[$].frame_high = frame_start + 1;

    // clear with quads of table 4 offered and the ring probed
    vti_tb.clear_pending = 1'b1;
    vti_tb.u_quad.forget_resident();
    traffic_tables = '{4};
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    vti_tb.u_common.core_cycles(20);
    vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, REG_CONTROL, 32'h1));
    write_cycle = vti_tb.cycle;
    acknowledged = 1'b0;
    retries = 0;
    while (!acknowledged && vti_tb.cycle < write_cycle + CLEAR_WAIT_CYCLES) begin
      vti_tb.u_ring.send(packet(KIND_READ, 4'd2, REG_STATUS, 32'h0));
      vti_tb.u_ring.receive(NODE_DUT, 400, got, response);
      if (got && response[41:32] == REG_CONTROL) begin
        acknowledged = 1'b1;
        ack_cycle = vti_tb.cycle;
        check(response == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, REG_CONTROL, 32'h1), "fb_full_clear_acknowledge",
              packet_text(response));
        vti_tb.u_ring.receive(NODE_DUT, 200, got, response);
        check(got && response[41:32] == REG_STATUS && (response[47:46] == KIND_RESPONSE || response[31:0] == 32'd1),
              "ring_retry_during_clear", $sformatf("probe after the acknowledge answered %0b %s", got, packet_text(response)));
      end
      else begin
        check(got && response[47:46] == KIND_ERROR && response[31:0] == 32'd1, "ring_retry_during_clear",
              $sformatf("access during the frame clear answered %s (got %0b)", packet_text(response), got));
        retries++;
      end
    end
    check(acknowledged, "fb_full_clear_done",
          $sformatf("CONTROL write not acknowledged %0d cycles after it was sent, %0d probes retried, fb_ready low and fb_valid %b",
                    vti_tb.cycle - write_cycle, retries, vti_tb.fb_valid));

    // quads and ring accesses again while fb_ready stays low
    if (acknowledged) begin
      apply_clear();
      accepted = vti_tb.u_quad.accepted;
      while (vti_tb.u_quad.accepted == accepted && vti_tb.cycle < ack_cycle + 200) begin
        @(negedge vti_tb.core_clk);
      end
      $display("feedback: clear with the request FIFO full acknowledged %0d cycles after the write, %0d probes retried",
               ack_cycle - write_cycle, retries);
      check(vti_tb.u_quad.accepted > accepted, "fb_full_quads_resume",
            $sformatf("no quad taken in the %0d cycles after the clear, fb_ready low", vti_tb.cycle - ack_cycle));
      vti_tb.u_ring.access(NODE_DUT, KIND_READ, REG_STATUS, 32'h0, response);
      check(response[47:46] == KIND_RESPONSE && response[2:0] == 3'(vti_tb.frame), "fb_full_ring_after_clear",
            $sformatf("STATUS read after the clear, fb_ready low: %s, frame %0d expected", packet_text(response),
                      vti_tb.frame % 8));
      traffic_on = 1'b0;
      vti_tb.u_common.wait_idle();
      vti_tb.u_common.core_cycles(200);
      check(vti_tb.u_feedback.taken_pages.size() == taken_start && vti_tb.fb_valid === 1'b1, "fb_full_held",
            "a request was taken or withdrawn while fb_ready was low");
    end
    else begin
      // a clear still waiting ends once fb_ready rises
      traffic_on = 1'b0;
      vti_tb.u_feedback.ready_percent = 100;
      vti_tb.u_ring.receive(NODE_DUT, 2000, got, response);
      check(got && response == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, REG_CONTROL, 32'h1), "fb_full_clear_acknowledge",
            $sformatf("after fb_ready rose: %0b %s", got, packet_text(response)));
      apply_clear();
      vti_tb.u_common.wait_idle();
    end
    wait_feedback_drained();

    kept = vti_tb.u_feedback.taken_pages.size() >= taken_start + FB_WAITING_REQUESTS;
    for (int index = 0; kept && index < FB_WAITING_REQUESTS; index++) begin
      logic [33:0] page;
      page = vti_tb.u_feedback.taken_pages[taken_start + index];
      if (page[26:0] != held_key(index) || int'(page[33:31]) != frame_start % 8) begin
        kept = 1'b0;
        $display("feedback: held request %0d left as key %07h frame %0d, expected key %07h frame %0d", index, page[26:0],
                 page[33:31], held_key(index), frame_start % 8);
      end
    end
    check(kept, "fb_full_requests_kept", $sformatf("%0d requests after fb_ready rose, the first %0d must be the held ones",
                                                   vti_tb.u_feedback.taken_pages.size() - taken_start, FB_WAITING_REQUESTS));
    head_sent = 0;
    for (int index = taken_start; index < vti_tb.u_feedback.taken_pages.size(); index++) begin
      head_sent += (vti_tb.u_feedback.taken_pages[index][26:0] == head_key) ? 1 : 0;
    end
    check(head_sent <= 1, "fb_full_head_once", $sformatf("key %07h that waited at the head sent %0d times", head_key, head_sent));

    // the head key and fifteen held keys made again in the new frame are each sent exactly once
    again.push_back(head_key);
    for (int index = 0; index < 15; index++) begin
      again.push_back(held_key(index));
    end
    vti_tb.u_quad.push(held_quad(FB_WAITING_REQUESTS), 3);
    for (int index = 0; index < 15; index++) begin
      vti_tb.u_quad.push(held_quad(index), 3);
    end
    vti_tb.u_common.wait_idle();
    wait_feedback_drained();
    once = vti_tb.u_feedback.repeated_keys(frame_start) == 0 && vti_tb.u_feedback.repeated_keys(frame_start + 1) == 0;
    foreach (again[index]) begin
      if (vti_tb.u_feedback.sent_count(frame_start + 1, again[index]) != 1) begin
        once = 1'b0;
        $display("feedback: key %07h sent %0d times in the frame after the clear", again[index],
                 vti_tb.u_feedback.sent_count(frame_start + 1, again[index]));
      end
    end
    check(once, "fb_full_once_per_frame", "a page was requested twice in one frame, or not again in the new frame");
  endtask

  // the register model after a clear that the bench sent itself
  function automatic void apply_clear();
    for (int index = 0; index < 8; index++) begin
      vti_tb.working_base[index] = vti_tb.staged_base[index];
      vti_tb.working_mip[index] = vti_tb.staged_mip[index];
    end
    vti_tb.working_enable = vti_tb.staged_enable;
    vti_tb.frame++;
    vti_tb.u_quad.forget_resident();
    vti_tb.clear_pending = 1'b0;
  endfunction

  // Each counter is written alone while nothing happens, and must read 0 while its neighbour
  // keeps its value. Afterwards all count again from 0.
  task automatic counters_restart();
    logic [31:0] held [8];
    logic [31:0] value;
    for (int index = 0; index < 8; index++) begin
      vti_tb.u_common.read(REG_COUNTER + 10'(index), held[index]);
      check(held[index] != 32'h0, "counter_clear_setup", $sformatf("counter %03h reads 0 before the clear test",
                                                                     REG_COUNTER + 10'(index)));
    end
    for (int index = 0; index < 8; index++) begin
      int neighbour;
      neighbour = (index + 1) % 8;
      vti_tb.u_common.write(REG_COUNTER + 10'(index), $urandom);
      held[index] = 32'h0;
      vti_tb.u_common.read(REG_COUNTER + 10'(index), value);
      check(value == 32'h0, "counter_write_clears", $sformatf("counter %03h reads %0d after a write",
                                                               REG_COUNTER + 10'(index), value));
      vti_tb.u_common.read(REG_COUNTER + 10'(neighbour), value);
      check(value == held[neighbour], "counter_write_alone",
            $sformatf("counter %03h reads %0d after a write to %03h, %0d before", REG_COUNTER + 10'(neighbour), value,
                      REG_COUNTER + 10'(index), held[neighbour]));
    end

    // every event again, counted from 0
    vti_tb.u_quad.accepted = 0;
    vti_tb.u_quad.lookups = 0;
    vti_tb.u_quad.stall_cycles = 0;
    vti_tb.u_l2.reads_since_reset = 0;
    vti_tb.u_feedback.requests_since_reset = 0;
    vti_tb.u_feedback.ready_percent = 50;
    for (int index = 0; index < 30; index++) begin
      quad_t quad;
      quad = (index % 3 == 0) ? line_quad(2, 60 + index, 9, index % 2) : random_quad(3, 60);
      vti_tb.u_quad.push(quad);
      vti_tb.u_quad.push(quad, 60);
    end
    vti_tb.u_common.wait_idle();
    wait_feedback_drained();
    vti_tb.u_common.check_counters();
    for (int index = 0; index < 8; index++) begin
      vti_tb.u_common.read(REG_COUNTER + 10'(index), value);
      check(index == 6 || value != 32'h0, "counter_counts_after_clear",
            $sformatf("counter %03h reads 0 after new events", REG_COUNTER + 10'(index)));
    end
  endtask

  // model of the recent-miss set and the hash set
  logic [26:0] recent [$];
  logic [26:0] hash_way [64][4];
  bit hash_used [64][4];
  int hash_pointer;
  int held_recent_only;
  int held_hash_only;
  int sent_again;
  bit ever_sent [logic [26:0]];

  function automatic int hash_set(logic [26:0] key);
    return int'(key[5:0] ^ key[11:6] ^ key[17:12] ^ key[23:18] ^ {3'b0, key[26:24]});
  endfunction

  function automatic void model_clear();
    recent.delete();
    for (int set = 0; set < 64; set++) begin
      for (int way = 0; way < 4; way++) begin
        hash_used[set][way] = 1'b0;
      end
    end
    hash_pointer = 0;
    ever_sent.delete();
    held_recent_only = 0;
    held_hash_only = 0;
    sent_again = 0;
  endfunction

  // returns 1 when the candidate is sent
  function automatic bit model_candidate(logic [26:0] key);
    bit in_recent;
    bit in_hash;
    int set;
    int way;
    set = hash_set(key);
    in_recent = 1'b0;
    foreach (recent[index]) begin
      in_recent = in_recent || recent[index] == key;
    end
    in_hash = 1'b0;
    for (int index = 0; index < 4; index++) begin
      in_hash = in_hash || (hash_used[set][index] && hash_way[set][index] == key);
    end
    if (in_recent) begin
      held_recent_only += in_hash ? 0 : 1;
      return 1'b0;
    end
    recent.push_back(key);
    if (recent.size() > 16) begin
      void'(recent.pop_front());
    end
    if (in_hash) begin
      held_hash_only++;
      return 1'b0;
    end
    way = -1;
    for (int index = 3; index >= 0; index--) begin
      if (!hash_used[set][index]) begin
        way = index;
      end
    end
    if (way < 0) begin
      way = hash_pointer;
      hash_pointer = (hash_pointer + 1) % 4;
    end
    hash_used[set][way] = 1'b1;
    hash_way[set][way] = key;
    sent_again += ever_sent.exists(key) ? 1 : 0;
    ever_sent[key] = 1'b1;
    return 1'b1;
  endfunction

  // keys of table 3 at mip 0 in one hash set, from page row row_start up
  function automatic void keys_in_set(int set, int count, int row_start, ref logic [26:0] keys [$]);
    for (int row = row_start; row < 1024 && keys.size() < count; row++) begin
      for (int column = 0; column < 1024 && keys.size() < count; column += 37) begin
        logic [26:0] key;
        key = page_key(3'd3, 4'd0, 10'(row), 10'(column));
        if (hash_set(key) == set) begin
          keys.push_back(key);
        end
      end
    end
  endfunction

  function automatic quad_t key_quad(logic [26:0] key);
    logic [9:0] page_x [4];
    logic [9:0] page_y [4];
    for (int pixel = 0; pixel < 4; pixel++) begin
      page_x[pixel] = key[9:0];
      page_y[pixel] = key[19:10];
    end
    return quad_of_pages(3, {4'd0, 4'($urandom)}, 4'd0, page_x, page_y);
  endfunction

  // Keys that the hash set has evicted but the recent-miss set holds, keys that only the hash
  // set holds, and keys evicted from both, in two hash sets whose replacements share the
  // round-robin pointer. The requests must be exactly the ones the rules predict.
  task automatic hash_sets();
    logic [26:0] set_a [$];
    logic [26:0] set_b [$];
    logic [26:0] fillers [$];
    logic [26:0] sequence_keys [$];
    logic [26:0] predicted [$];
    logic [31:0] drops_start;
    logic [31:0] drops_end;
    int taken_start;
    int next;
    bit match;
    keys_in_set(5, 34, 600, set_a);
    keys_in_set(40, 10, 700, set_b);
    for (int index = 0; index < 48; index++) begin
      logic [26:0] one [$];
      keys_in_set(8 + index % 24, 1, 800 + 4 * index, one);
      fillers.push_back(one[0]);
    end

    // sixteen new keys, then rounds of four new keys and the twelve older ones out of the hash set
    for (int index = 0; index < 16; index++) begin
      sequence_keys.push_back(set_a[index]);
    end
    for (int round = 0; round < 4; round++) begin
      int count;
      count = 20 + 4 * round;
      for (int index = count - 4; index < count; index++) begin
        sequence_keys.push_back(set_a[index]);
      end
      for (int index = count - 16; index < count - 4; index++) begin
        sequence_keys.push_back(set_a[index]);
      end
    end

    // keys held only by the hash set, then evicted from both
    for (int index = 0; index < 4; index++) begin
      sequence_keys.push_back(set_b[index]);
    end
    for (int index = 0; index < 16; index++) begin
      sequence_keys.push_back(fillers[index]);
    end
    for (int index = 0; index < 8; index++) begin
      sequence_keys.push_back(set_b[index % 4 + 4 * (index / 4)]);
    end
    for (int index = 16; index < 32; index++) begin
      sequence_keys.push_back(fillers[index]);
    end
    for (int index = 4; index < 8; index++) begin
      sequence_keys.push_back(set_b[index]);
    end
    for (int index = 0; index < 4; index++) begin
      sequence_keys.push_back(set_b[index]);
    end
    for (int index = 16; index < 32; index++) begin
      sequence_keys.push_back(set_a[index]);
    end

    // replacements alternating between the two sets, then every key of both again
    for (int index = 0; index < 2; index++) begin
      sequence_keys.push_back(set_a[32 + index]);
      sequence_keys.push_back(set_b[8 + index]);
    end
    for (int index = 32; index < 48; index++) begin
      sequence_keys.push_back(fillers[index]);
    end
    for (int index = 0; index < 10; index++) begin
      sequence_keys.push_back(set_b[index]);
    end
    for (int index = 16; index < 34; index++) begin
      sequence_keys.push_back(set_a[index]);
    end

    model_clear();
    foreach (sequence_keys[index]) begin
      if (model_candidate(sequence_keys[index])) begin
        predicted.push_back(sequence_keys[index]);
      end
    end
    $display("feedback: hash set run of %0d candidates, %0d requests expected; %0d held only by the recent-miss set, %0d only by the hash set, %0d sent again",
             sequence_keys.size(), predicted.size(), held_recent_only, held_hash_only, sent_again);

    // The first quads wait at the port during the frame clear and are taken as soon as it ends.
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_start);
    taken_start = vti_tb.u_feedback.taken_pages.size();
    vti_tb.u_feedback.ready_percent = 100;
    vti_tb.u_quad.hold_valid = 1'b1;
    for (next = 0; next < 4; next++) begin
      vti_tb.u_quad.push(key_quad(sequence_keys[next]));
    end
    fork
      vti_tb.u_common.clear();
      begin
        while (vti_tb.qi_ready === 1'b1) begin
          @(negedge vti_tb.core_clk);
        end
        while (vti_tb.qi_ready !== 1'b1) begin
          @(negedge vti_tb.core_clk);
        end
        vti_tb.u_quad.hold_valid = 1'b0;
      end
    join

    // at most six quads in flight, so that the funnel never fills
    while (next < sequence_keys.size()) begin
      if (vti_tb.u_quad.expected.size() + vti_tb.u_quad.pending.size() < 6) begin
        vti_tb.u_quad.push(key_quad(sequence_keys[next]));
        next++;
      end
      @(negedge vti_tb.core_clk);
    end
    vti_tb.u_common.wait_idle();
    wait_feedback_drained();
    vti_tb.u_common.read(REG_COUNTER + 10'd6, drops_end);
    check(drops_end == drops_start, "fb_hash_no_funnel_drops", "candidates dropped by the funnel in the hash set run");

    match = vti_tb.u_feedback.taken_pages.size() - taken_start == predicted.size();
    foreach (predicted[index]) begin
      if (match && vti_tb.u_feedback.taken_pages[taken_start + index][26:0] != predicted[index]) begin
        match = 1'b0;
        $display("feedback: request %0d of the hash set run is key %07h, expected %07h", index,
                 vti_tb.u_feedback.taken_pages[taken_start + index][26:0], predicted[index]);
      end
    end
    check(match, "fb_hash_recent_rules", $sformatf("%0d requests in the hash set run, %0d expected",
                                                   vti_tb.u_feedback.taken_pages.size() - taken_start, predicted.size()));
    check(held_recent_only > 0 && held_hash_only > 0 && sent_again > 0, "fb_hash_cases_made",
          "the hash set run did not make every case");
  endtask

  // background quads on the listed tables
  task automatic traffic();
      while (traffic_on) begin
      if (vti_tb.u_quad.pending.size() < 4 && traffic_tables.size() > 0) begin
        vti_tb.u_quad.push(random_quad(traffic_tables[$urandom_range(0, traffic_tables.size() - 1)], 40));
      end
      @(negedge vti_tb.core_clk);
    end
  endtask

  function automatic bit pending_has_table(int pt_sel);
    foreach (vti_tb.u_quad.pending[index]) begin
      if (int'(vti_tb.u_quad.pending[index].pt_sel) == pt_sel) begin
        return 1'b1;
      end
    end
    return vti_tb.u_quad.presenting && int'(vti_tb.qi_pt_sel) == pt_sel;
  endfunction

  task automatic expect_node(int node, logic [9:0] register, string name);
      bit got;
    logic [47:0] response;
    vti_tb.u_ring.receive(node, 200, got, response);
    check(got && response[41:32] == register && response[47:46] == KIND_RESPONSE, name,
          $sformatf("node %0d: got %0b %s, expected a response for %03h", node, got, packet_text(response), register));
  endtask

  // Nine frame clears with one request made in each frame, so that the frame number takes
  // every value in fb_page and in STATUS. The recent-miss and hash sets are emptied each time,
  // so the same page is requested again.
  task automatic frame_numbers();
    logic [31:0] value;
    quad_t quad;
    expect_t item;
    logic [33:0] expected_page;
    int taken_start;
    quad = line_quad(2, 7, 11, 0);
    for (int pixel = 1; pixel < 4; pixel++) begin
      quad.u[pixel] = quad.u[0];
      quad.v[pixel] = quad.v[0];
    end
    for (int round = 0; round < 9; round++) begin
      item = translate(quad, vti_tb.working_base[2], vti_tb.working_mip[2]);
      expected_page = {3'(vti_tb.frame % 8), item.entry[0][23:20], item.key[0]};
      taken_start = vti_tb.u_feedback.taken_pages.size();
      vti_tb.u_quad.push(quad);
      vti_tb.u_common.wait_idle();
      wait_feedback_drained();
      check(vti_tb.u_feedback.taken_pages.size() == taken_start + 1
            && vti_tb.u_feedback.taken_pages[taken_start] == expected_page, "fb_frame_number",
            $sformatf("frame %0d: %0d requests, expected one of %09h", vti_tb.frame,
                      vti_tb.u_feedback.taken_pages.size() - taken_start, expected_page));
      vti_tb.u_common.read(REG_STATUS, value);
      vti_tb.u_common.clear();
    end
  endtask

  // Every field of every descriptor gets a distinct value, written in two orders. The staged
  // copies read back before the frame clear and the working copies after it. Base bits [4:0]
  // are set, so both copies must read them back and l2_req_addr must leave them out.
  task automatic descriptors();
    logic [39:0] base [8];
    logic [3:0] last_mip [8];
    logic [31:0] value;
    int reads_start;
    for (int index = 0; index < 8; index++) begin
      base[index] = {8'(8'h17 + 8'(29 * index)), 24'($urandom), 3'(index), 5'(31 - 3 * index)};
      last_mip[index] = 4'((5 * index + 3) % 16);
      if (index % 2 == 0) begin
        vti_tb.u_common.write(10'h010 + 10'(4 * index), base[index][31:0]);
        vti_tb.u_common.write(10'h011 + 10'(4 * index), {24'($urandom), base[index][39:32]});
        vti_tb.u_common.write(10'h012 + 10'(4 * index), {28'($urandom), last_mip[index]});
      end
      else begin
        vti_tb.u_common.write(10'h012 + 10'(4 * index), {28'($urandom), last_mip[index]});
        vti_tb.u_common.write(10'h011 + 10'(4 * index), {24'($urandom), base[index][39:32]});
        vti_tb.u_common.write(10'h010 + 10'(4 * index), base[index][31:0]);
      end
    end
    for (int index = 0; index < 8; index++) begin
      for (int field = 0; field < 3; field++) begin
        vti_tb.u_common.read(10'h010 + 10'(4 * index + field), value);
      end
      vti_tb.u_common.read(10'h032 + 10'(4 * index), value);
    end
    vti_tb.u_common.clear();
    for (int index = 0; index < 8; index++) begin
      for (int field = 0; field < 3; field++) begin
        vti_tb.u_common.read(10'h030 + 10'(4 * index + field), value);
      end
    end

    // quads on each table with its new descriptor
    reads_start = vti_tb.u_l2.reads_total;
    for (int index = 0; index < 32; index++) begin
      vti_tb.u_quad.push(random_quad(index % 8, 40));
    end
    vti_tb.u_common.wait_idle();
    wait_feedback_drained();
    check(vti_tb.u_l2.reads_total - reads_start >= 16, "descriptor_base_reads",
          $sformatf("%0d reads with base bits [4:0] set", vti_tb.u_l2.reads_total - reads_start));
  endtask

  // The access time is measured on an empty ring. The slots after a request are then kept
  // full for longer than that, with passing packets and retried requests for the block, and
  // one empty slot follows. The answer must take exactly that slot, the first empty one.
  task automatic ring_first_empty_slot();
    bit got;
    logic [47:0] response;
    int access_slots;
    int full_slots [$];
    vti_tb.u_ring.flush();
    vti_tb.u_ring.send(packet(KIND_READ, 4'd2, REG_ID, 32'h0));
    expect_node(NODE_DUT, REG_ID, "ring_first_empty_slot_setup");
    access_slots = vti_tb.u_ring.answer_slots;
    $display("ring: access answered %0d ring cycles after the request with the ring empty", access_slots);
    full_slots = '{access_slots + 1, access_slots + 2, access_slots + 3, access_slots + 5, 3 * access_slots};
    foreach (full_slots[index]) begin
      int retried;
      vti_tb.u_common.ring_cycles(8);
      vti_tb.u_ring.send(packet(KIND_READ, 4'd2, 10'h010 + 10'(index), 32'h0));
      retried = 0;
      for (int slot = 0; slot < full_slots[index]; slot++) begin
        if (slot % 5 == 2) begin
          vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, 10'h02a, 32'(slot)));
          retried++;
        end
        else if (slot % 2 == 0) begin
          vti_tb.u_ring.send_around(KIND_RESPONSE, 4'(4 + slot % 11), 10'(slot), $urandom);
        end
        else begin
          vti_tb.u_ring.send_around(KIND_READ, 4'(5 + slot % 10), 10'(slot), $urandom);
        end
      end
      vti_tb.u_ring.send_empty();
      for (int slot = 0; slot < 6; slot++) begin
        vti_tb.u_ring.send_around(KIND_ERROR, 4'd9, 10'(slot), $urandom);
      end
      for (int count = 0; count < retried; count++) begin
        vti_tb.u_ring.receive(NODE_DUT, 200, got, response);
        check(got && response == packet(KIND_ERROR, DUT_RESPONSE_HOP, 10'h02a, 32'd1), "ring_busy_retry",
              $sformatf("expected a retry while an answer waits for a slot, got %0b %s", got, packet_text(response)));
      end
      expect_node(NODE_DUT, 10'h010 + 10'(index), "ring_first_empty_slot_answer");
      check(vti_tb.u_ring.answer_empty_before == 0 && vti_tb.u_ring.answer_slots == full_slots[index] + 1,
            "ring_first_empty_slot", $sformatf("after %0d full slots the answer came %0d slots after the request, with %0d empty slots passed before it",
                                               full_slots[index], vti_tb.u_ring.answer_slots, vti_tb.u_ring.answer_empty_before));
    end
    vti_tb.u_common.ring_cycles(20);
    check(vti_tb.u_ring.loop_expected.size() == 0, "ring_pass_through", "packets lost on the way around");
  endtask

  task automatic ring();
      logic [31:0] value;
    logic [47:0] response;
    bit got;
    int taken;
    longint take_cycle;
    int retries;
    bit done;
    logic [9:0] unlisted [$] = '{10'h006, 10'h00f, 10'h013, 10'h02f, 10'h04f, 10'h07f, 10'h088, 10'h3ff};
    vti_tb.u_common.start('{1, 5, 2}, '{40'h00_0400_0000, 40'h30_1000_0000, 40'h20_0800_0000}, '{4'd15, 4'd15, 4'd15});

    // registers
    vti_tb.u_common.read(REG_STATUS, value);
    vti_tb.u_common.read(REG_CONTROL, value);
    foreach (unlisted[index]) begin
      vti_tb.u_common.read(unlisted[index], value);
    end
    vti_tb.u_common.write(10'h013, 32'hdead_beef);
    vti_tb.u_common.write(10'h3ff, 32'h1);
    vti_tb.u_common.write(REG_ID, 32'h0);
    vti_tb.u_common.read(10'h013, value);
    vti_tb.u_common.read(10'h3ff, value);
    vti_tb.u_common.read(REG_ID, value);
    vti_tb.u_common.program_table(6, 40'hAB_CDEF_0120, 4'd7);
    for (int offset = 0; offset < 3; offset++) begin
      vti_tb.u_common.read(10'h028 + 10'(offset), value);
      vti_tb.u_common.read(10'h048 + 10'(offset), value);
      vti_tb.u_common.read(10'h034 + 10'(offset), value);
    end

    // every node answers with the hop count of its distance from the master
    vti_tb.u_ring.send(packet(KIND_READ, 4'd0, 10'h005, 32'h0));
    vti_tb.u_ring.send(packet(KIND_WRITE, 4'd1, 10'h007, 32'h1234_5678));
    vti_tb.u_ring.send(packet(KIND_READ, 4'd2, REG_ID, 32'h0));
    vti_tb.u_ring.send(packet(KIND_READ, 4'd3, 10'h003, 32'h0));
    expect_node(NODE_FIRST, 10'h005, "ring_hop_count");
    expect_node(NODE_SECOND, 10'h007, "ring_hop_count");
    expect_node(NODE_DUT, REG_ID, "ring_hop_count");
    expect_node(NODE_LAST, 10'h003, "ring_hop_count");

    // requests back to back
    for (int count = 2; count <= 3; count++) begin
      for (int index = 0; index < count; index++) begin
        vti_tb.u_ring.send(packet(KIND_READ, 4'd2, 10'(index), 32'h0));
      end
      for (int index = 1; index < count; index++) begin
        vti_tb.u_ring.receive(NODE_DUT, 200, got, response);
        check(got && response == packet(KIND_ERROR, DUT_RESPONSE_HOP, 10'(index), 32'd1), "ring_back_to_back_retry",
              $sformatf("expected a retry for register %0d, got %s", index, packet_text(response)));
      end
      expect_node(NODE_DUT, REG_ID, "ring_back_to_back_first");
    end

    // passing packets and saturating hop counts
    for (int hop = 4; hop < 10; hop++) begin
      vti_tb.u_ring.send_around(2'(hop % 2), 4'(hop), 10'(hop), 32'($urandom));
    end
    for (int hop = 10; hop < 16; hop++) begin
      vti_tb.u_ring.send_around(2'(2 + hop % 2), 4'(hop), 10'(hop), 32'($urandom));
    end
    vti_tb.u_ring.send(packet(KIND_READ, 4'd2, REG_CONFIG, 32'h0));
    for (int index = 0; index < 40; index++) begin
      vti_tb.u_ring.send_around(KIND_RESPONSE, 4'd12, 10'(index), 32'($urandom));
    end
    expect_node(NODE_DUT, REG_CONFIG, "ring_answer_after_full_ring");
    vti_tb.u_common.ring_cycles(20);
    check(vti_tb.u_ring.loop_expected.size() == 0, "ring_pass_through", "packets lost on the way around");
    ring_first_empty_slot();

    // descriptor halves written in mid-traffic stay staged
    vti_tb.u_l2.latency_min = 100;
    vti_tb.u_l2.latency_max = 200;
    vti_tb.u_feedback.ready_percent = 50;
    traffic_tables = '{1, 5};
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    vti_tb.u_common.core_cycles(300);
    vti_tb.u_common.write(10'h024, 32'h1400_0000);
    vti_tb.u_common.core_cycles(200);
    vti_tb.u_common.write(10'h025, 32'h31);
    vti_tb.u_common.core_cycles(200);

    // frame clear in mid-traffic, probed with accesses that must be retried
    traffic_tables = '{1};
    while (pending_has_table(5)) begin
      @(negedge vti_tb.core_clk);
    end
    vti_tb.clear_pending = 1'b1;
    vti_tb.u_quad.forget_resident();
    taken = vti_tb.u_ring.taken_total;
    vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, REG_CONTROL, 32'h1));
    while (vti_tb.u_ring.taken_total == taken) begin
      @(negedge vti_tb.core_clk);
    end
    take_cycle = vti_tb.cycle;
    retries = 0;
    done = 1'b0;
    while (!done) begin
      vti_tb.u_ring.send(packet((retries % 2 == 0) ? KIND_READ : KIND_WRITE, 4'd2, (retries % 2 == 0) ? REG_STATUS : 10'h02a,
                                32'h9));
      vti_tb.u_ring.receive(NODE_DUT, 4000, got, response);
      if (got && response[41:32] == REG_CONTROL) begin
        done = 1'b1;
        check(response == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, REG_CONTROL, 32'h1), "ring_clear_acknowledge", packet_text(response));

        // the last probe may have come after the acknowledge
        vti_tb.u_ring.receive(NODE_DUT, 200, got, response);
        if (got && response == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, 10'h02a, 32'h9)) begin
          vti_tb.u_common.apply_write(10'h02a, 32'h9);
        end
      end
      else begin
        check(got && response[47:46] == KIND_ERROR && response[31:0] == 32'd1, "ring_retry_during_clear",
              $sformatf("access during the frame clear answered %s (got %0b)", packet_text(response), got));
        retries++;
      end
      if (!got) begin
        break;
      end
    end
    foreach (vti_tb.u_quad.expected[index]) begin
      check(vti_tb.u_quad.expected[index].accept_cycle > take_cycle, "clear_after_drain",
            "frame clear acknowledged before a quad accepted ahead of it was out");
    end
    foreach (vti_tb.u_l2.outstanding[index]) begin
      check(vti_tb.u_l2.outstanding[index].issued > take_cycle || vti_tb.u_l2.outstanding[index].stale, "clear_after_drain",
            "frame clear acknowledged with a read outstanding from before it");
    end
    $display("ring: %0d accesses retried during the frame clear", retries);
    for (int index = 0; index < 8; index++) begin
      vti_tb.working_base[index] = vti_tb.staged_base[index];
      vti_tb.working_mip[index] = vti_tb.staged_mip[index];
    end
    vti_tb.working_enable = vti_tb.staged_enable;
    vti_tb.frame++;
    vti_tb.u_quad.forget_resident();
    vti_tb.clear_pending = 1'b0;

    // the next frame reads with the whole new base
    traffic_tables = '{1, 5};
    vti_tb.u_common.core_cycles(400);
    traffic_on = 1'b0;
    for (int offset = 0; offset < 3; offset++) begin
      vti_tb.u_common.read(10'h044 + 10'(offset), value);
    end
    vti_tb.u_common.read(10'h02a, value);
    vti_tb.u_common.read(REG_STATUS, value);
    vti_tb.u_common.wait_idle();
    wait_feedback_drained();
    vti_tb.u_common.check_counters();

    // counters clear on write
    vti_tb.u_common.write(REG_COUNTER, 32'h0);
    vti_tb.u_common.write(REG_COUNTER + 10'd7, 32'h0);
    vti_tb.u_common.read(REG_COUNTER, value);
    check(value == 32'h0, "counter_write_clears", $sformatf("0x080 reads %0d after a write", value));
    vti_tb.u_common.read(REG_COUNTER + 10'd7, value);
    check(value == 32'h0, "counter_write_clears", $sformatf("0x087 reads %0d after a write", value));
    vti_tb.u_quad.accepted = 0;
    vti_tb.u_quad.stall_cycles = 0;

    frame_numbers();
    descriptors();
  endtask

endmodule
