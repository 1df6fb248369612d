module vti_tb_tests_path;
  import vti_tb_pkg::*;

  // lines of the warm working set, and fresh lines kept out of its sets
  bit warm_set [128];
  int fresh_x = 0;
  int fresh_y = 100;

  // round trips of the sustained miss cases, short and long
  localparam int MISS_RATE_LATENCIES [3] = '{20, 40, 400};
  localparam int MISS_RATE_TURNS = 6;

  bit feeding = 1'b0;

  task automatic wait_accepted(int count);
      while (vti_tb.u_quad.accepted < count) begin
      @(negedge vti_tb.core_clk);
    end
  endtask

  task automatic wait_out();
      while (vti_tb.u_quad.expected.size() > 0 || vti_tb.u_quad.pending.size() > 0) begin
      @(negedge vti_tb.core_clk);
    end
  endtask

  function automatic void fresh_line(int pt_sel, int mip, output int line_x, output int line_y);
    do begin
      fresh_x++;
      if (fresh_x == 256) begin
        fresh_x = 0;
        fresh_y++;
      end
    end while (warm_set[set_of_line(pt_sel, mip, fresh_x, fresh_y)]);
    line_x = fresh_x;
    line_y = fresh_y;
  endfunction

  // one quad on lines 0 to count-1 of line y 0, pixels in distinct banks
  function automatic quad_t spread_quad(int pt_sel, int count, int collisions);
    int lines_x [4];
    int lines_y [4];
    int banks [4];
    int order [8];
    for (int bank = 0; bank < 8; bank++) begin
      order[bank] = bank;
    end
    order.shuffle();
    for (int pixel = 0; pixel < 4; pixel++) begin
      lines_x[pixel] = $urandom_range(0, count - 1);
      lines_y[pixel] = 0;
      banks[pixel] = order[pixel];
    end

    // pixels 0 to k share a bank
    for (int pixel = 1; pixel <= collisions; pixel++) begin
      banks[pixel] = banks[0];
      lines_x[pixel] = (lines_x[0] + pixel) % count;
    end
    return quad_of_lines(pt_sel, 4'd0, lines_x, lines_y, banks);
  endfunction

  task automatic warm(int pt_sel, int count);
      for (int line = 0; line < count; line++) begin
      int lines_x [4] = '{line, line, line, line};
      int lines_y [4] = '{0, 0, 0, 0};
      int banks [4] = '{0, 1, 2, 3};
      warm_set[set_of_line(pt_sel, 0, line, 0)] = 1'b1;
      vti_tb.u_quad.push(quad_of_lines(pt_sel, 4'd0, lines_x, lines_y, banks));
    end
    vti_tb.u_common.wait_idle();
    vti_tb.u_common.core_cycles(130);
  endtask

  // quad with one pixel on a fresh line and three on the working set
  function automatic quad_t miss_quad(int pt_sel, int count);
    quad_t quad;
    int line_x;
    int line_y;
    int bank;
    quad = spread_quad(pt_sel, count, 0);
    fresh_line(pt_sel, 0, line_x, line_y);
    bank = 4 * int'(page_of(quad.v[0], 4'd0) % 2) + int'(page_of(quad.u[0], 4'd0) % 4);
    quad.u[0] = coordinate(line_page_x(line_x, bank), 4'd0, 24'($urandom));
    quad.v[0] = coordinate(line_page_y(line_y, bank), 4'd0, 24'($urandom));
    return quad;
  endfunction

  task automatic workload();
      int accepted_start;
    int lookups_start;
    longint cycle_start;
    int figure;
    int stalls_start;
    int responses_start;
    int clear_sent;
    int clear_answered;
    logic [31:0] quads_counted;
    vti_tb.u_common.start('{4}, '{40'h30_0C00_0000}, '{4'd15});
    vti_tb.u_l2.latency_min = 20;
    vti_tb.u_l2.latency_max = 40;
    warm(4, 24);

    // steady hits, one quad per cycle when nothing stalls
    for (int index = 0; index < 2000; index++) begin
      vti_tb.u_quad.push(spread_quad(4, 24, 0));
    end
    wait_accepted(vti_tb.u_quad.accepted + 50);
    accepted_start = vti_tb.u_quad.accepted;
    lookups_start = vti_tb.u_quad.lookups;
    cycle_start = vti_tb.u_quad.last_accept_cycle;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));

    // The quad counter is cleared while a quad is accepted in every cycle. The clear wins over
    // the events of its cycle, so the counter holds only quads taken after the write was sent
    // and at least those taken after it was answered.
    wait_accepted(vti_tb.u_quad.accepted + 200);
    clear_sent = vti_tb.u_quad.accepted;
    vti_tb.u_common.write(REG_COUNTER, 32'h0);
    clear_answered = vti_tb.u_quad.accepted;
    check(vti_tb.u_quad.pending.size() > 0, "counter_clear_in_stream", "the stream ended before the counter was cleared");
    wait_out();
    vti_tb.u_common.read(REG_COUNTER, quads_counted);
    check(quads_counted <= 32'(vti_tb.u_quad.accepted - clear_sent) && quads_counted >= 32'(vti_tb.u_quad.accepted - clear_answered),
          "counter_clear_in_stream", $sformatf("0x080 reads %0d after a clear in the stream; %0d quads since it was sent, %0d since it was answered",
                                               quads_counted, vti_tb.u_quad.accepted - clear_sent,
                                               vti_tb.u_quad.accepted - clear_answered));
    vti_tb.u_quad.accepted = int'(quads_counted);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    figure = int'((longint'(vti_tb.u_quad.lookups - lookups_start) * 1000) / (vti_tb.u_quad.last_accept_cycle - cycle_start));
    $display("FIGURE lookups_per_kcycle %0d", figure);
    check(figure == 4000, "workload_throughput", $sformatf("%0d lookups per 1000 cycles on hits without collisions", figure));

    // the same hits with misses outstanding behind them
    vti_tb.u_l2.latency_min = 12;
    vti_tb.u_l2.latency_max = 12;
    vti_tb.u_l2.clear_counts();
    stalls_start = vti_tb.u_quad.stall_cycles;
    responses_start = vti_tb.u_l2.responses_total;
    for (int index = 0; index < 1200; index++) begin
      vti_tb.u_quad.push((index % 8 == 7) ? miss_quad(4, 24) : spread_quad(4, 24, 0));
    end
    wait_accepted(vti_tb.u_quad.accepted + 20);
    accepted_start = vti_tb.u_quad.accepted;
    lookups_start = vti_tb.u_quad.lookups;
    cycle_start = vti_tb.u_quad.last_accept_cycle;
    wait_out();
    figure = int'((longint'(vti_tb.u_quad.lookups - lookups_start) * 1000) / (vti_tb.u_quad.last_accept_cycle - cycle_start));
    $display("workload with misses: %0d lookups per 1000 cycles, %0d fills, %0d stall cycles, %0d reads outstanding at most",
             figure, vti_tb.u_l2.responses_total - responses_start, vti_tb.u_quad.stall_cycles - stalls_start,
             vti_tb.u_l2.outstanding_max);
    check(vti_tb.u_quad.stall_cycles - stalls_start <= 2 * (vti_tb.u_l2.responses_total - responses_start),
          "workload_misses_stalls", "qi_ready low for more than the two slots of each fill");
    check(vti_tb.u_l2.outstanding_max >= 2, "workload_misses_outstanding", "no misses outstanding together");

    vti_tb.u_common.wait_idle();
    vti_tb.u_common.check_counters();
    vti_tb.u_common.check_status_idle();
  endtask

  task automatic latency();
      vti_tb.u_common.start('{1}, '{40'h00_0400_0000}, '{4'd15});
    vti_tb.u_l2.latency_min = 30;
    vti_tb.u_l2.latency_max = 60;
    warm(1, 24);

    // collisions of every count, also back to back
    for (int index = 0; index < 160; index++) begin
      vti_tb.u_quad.push(spread_quad(1, 24, (index < 80) ? index / 20 : $urandom_range(0, 3)));
    end
    wait_out();

    // A quad misses a fresh line. Hits follow either as soon as it is out, or as soon as its
    // line is returned, so that they are accepted around the fill.
    vti_tb.u_l2.latency_min = 20;
    vti_tb.u_l2.latency_max = 30;
    for (int round = 0; round < 40; round++) begin
      int responses;
      responses = vti_tb.u_l2.responses_total;
      vti_tb.u_quad.push(miss_quad(1, 24));
      if (round % 2 == 0) begin
        wait_out();
      end
      else begin
        while (vti_tb.u_l2.responses_total == responses) begin
          @(negedge vti_tb.core_clk);
        end
      end
      vti_tb.u_quad.push(spread_quad(1, 24, 3));
      for (int index = 0; index < 16; index++) begin
        vti_tb.u_quad.push(spread_quad(1, 24, $urandom_range(0, 3)));
      end
      wait_out();
    end

    $display("FIGURE hit_latency_cycles %0d", vti_tb.u_quad.latency_max);
    $display("latency: %0d all-hit quads met an empty completion queue, %0d of them within 40 cycles of a line return",
             vti_tb.u_quad.qualifying_count, vti_tb.u_quad.near_fill_count);
    check(vti_tb.u_quad.latency_max == HIT_LATENCY + 3, "hit_latency_figure",
          $sformatf("largest all-hit latency %0d", vti_tb.u_quad.latency_max));
    check(vti_tb.u_quad.near_fill_count > 20, "hits_around_fill", "too few all-hit quads accepted around a fill");
    vti_tb.u_common.wait_idle();
    vti_tb.u_common.check_counters();
  endtask

  // quads whose pixels are on four given lines, banks 0 to 3
  function automatic quad_t four_lines(int pt_sel, int lines_x [4], int line_y);
    int lines_y [4] = '{line_y, line_y, line_y, line_y};
    int banks [4] = '{0, 1, 2, 3};
    return quad_of_lines(pt_sel, 4'd0, lines_x, lines_y, banks);
  endfunction

  function automatic bit reads_once(string name);
    bit once;
    once = 1'b1;
    foreach (vti_tb.u_l2.reads_of[address]) begin
      if (vti_tb.u_l2.reads_of[address] != 1) begin
        once = 1'b0;
        check_bad(name, $sformatf("line %010h read %0d times", address, vti_tb.u_l2.reads_of[address]));
      end
    end
    if (once) begin
      check_ok(name);
    end
    return once;
  endfunction

  task automatic misses();
      int line_x;
    int line_y;
    longint cycle_start;
    int reads_start;
    logic [31:0] status;
    int first_max;
    vti_tb.u_common.start('{1}, '{40'h00_0400_0000}, '{4'd15});

    // merges: two lookups of one quad on one line, and later quads on lines being read
    vti_tb.u_l2.latency_min = 80;
    vti_tb.u_l2.latency_max = 120;
    vti_tb.u_l2.clear_counts();
    for (int group = 0; group < 10; group++) begin
      int base_x;
      base_x = 4 * group;
      vti_tb.u_quad.push(four_lines(1, '{base_x, base_x, base_x + 1, base_x + 1}, 1));
      vti_tb.u_quad.push(four_lines(1, '{base_x, base_x, base_x, base_x}, 1));
      vti_tb.u_quad.push(four_lines(1, '{base_x + 1, base_x + 2, base_x + 2, base_x + 1}, 1));
    end
    vti_tb.u_common.wait_idle();
    void'(reads_once("merge_one_read_per_line"));
    check(vti_tb.u_l2.reads_total == 30, "merge_read_count", $sformatf("%0d reads for 30 lines", vti_tb.u_l2.reads_total));

    // a response with no read outstanding is dropped
    vti_tb.u_l2.inject(5'd3);
    vti_tb.u_l2.inject(5'd17);
    vti_tb.u_common.core_cycles(20);
    vti_tb.u_quad.push(four_lines(1, '{0, 1, 2, 3}, 1));
    vti_tb.u_quad.push(four_lines(1, '{200, 201, 202, 203}, 1));
    vti_tb.u_common.wait_idle();

    // Quads missing four lines each take every entry, one more waits for a free entry and as
    // many again touch the first ones' pages. Lines come back late and out of order.
    vti_tb.u_l2.hold = 1'b1;
    for (int quad = 0; quad < vti_tb.mq_entries / 4; quad++) begin
      vti_tb.u_quad.push(four_lines(1, '{4 * quad, 4 * quad + 1, 4 * quad + 2, 4 * quad + 3}, 2));
    end
    if (vti_tb.mq_entries % 4 != 0) begin
      int last;
      last = vti_tb.mq_entries - 1;
      vti_tb.u_quad.push(four_lines(1, '{last - vti_tb.mq_entries % 4 + 1, last, last, last}, 2));
    end
    vti_tb.u_quad.push(four_lines(1, '{100, 100, 100, 100}, 2));
    for (int quad = 0; quad < vti_tb.mq_entries / 4; quad++) begin
      vti_tb.u_quad.push(four_lines(1, '{4 * quad, 4 * quad + 1, 4 * quad + 2, 4 * quad + 3}, 2));
    end
    for (int index = 0; index < 40; index++) begin
      vti_tb.u_quad.push(four_lines(1, '{200, 201, 202, 203}, 1));
    end
    vti_tb.u_common.core_cycles(150);
    check(vti_tb.u_l2.live_count() == vti_tb.mq_entries, "miss_queue_full",
          $sformatf("%0d reads outstanding with every entry taken", vti_tb.u_l2.live_count()));

    vti_tb.u_common.read(REG_STATUS, status);
    check(status[9:8] == 2'b00, "status_busy", $sformatf("STATUS reads %08h with both queues holding misses", status));

    // quads are still taken with the miss queue full, until the completion queue is
    $display("misses: %0d quads in flight with the miss queue full", vti_tb.u_quad.expected.size());
    check(vti_tb.u_quad.expected.size() >= vti_tb.mq_entries + 8, "cq_depth",
          $sformatf("%0d quads in flight, completion queue of %0d", vti_tb.u_quad.expected.size(), vti_tb.mq_entries + 8));
    vti_tb.u_l2.hold = 1'b0;
    vti_tb.u_l2.release_held(9);
    vti_tb.u_common.wait_idle();
    check(vti_tb.u_quad.idle(), "deferred_allocation_completes", "quads waiting for a free entry did not finish");

    // Single-miss quads with a fixed round trip keep every entry busy, first when the queue
    // fills and again after each round trip, once waiting lookups take the entries that free.
    vti_tb.u_l2.latency_min = 150;
    vti_tb.u_l2.latency_max = 150;
    vti_tb.u_l2.clear_counts();
    for (int index = 0; index < 100; index++) begin
      fresh_line(1, 0, line_x, line_y);
      vti_tb.u_quad.push(four_lines(1, '{line_x, line_x, line_x, line_x}, line_y));
    end
    while (vti_tb.u_l2.reads_total < 2 * vti_tb.mq_entries) begin
      @(negedge vti_tb.core_clk);
    end
    first_max = vti_tb.u_l2.outstanding_max;
    vti_tb.u_l2.outstanding_max = vti_tb.u_l2.live_count();
    cycle_start = vti_tb.cycle;
    reads_start = vti_tb.u_l2.reads_total;
    wait_accepted(vti_tb.u_quad.accepted + 40);
    $display("misses: %0d reads outstanding at most in the first round trip and %0d after it (MQ_ENTRIES %0d)", first_max,
             vti_tb.u_l2.outstanding_max, vti_tb.mq_entries);
    $display("misses: %0d reads per 1000 cycles with a 150-cycle round trip after the first", int'(longint'(vti_tb.u_l2.reads_total
             - reads_start) * 1000 / (vti_tb.cycle - cycle_start)));
    check(first_max == vti_tb.mq_entries, "mq_entries_outstanding", $sformatf("at most %0d reads outstanding", first_max));
    check(vti_tb.u_l2.outstanding_max == vti_tb.mq_entries, "mq_outstanding_sustained",
          $sformatf("at most %0d reads outstanding after the first round trip, with lookups waiting for an entry",
                    vti_tb.u_l2.outstanding_max));
    vti_tb.u_common.wait_idle();
    void'(reads_once("all_miss_one_read_per_line"));

    // quads stream over a line while it returns, is filled and its entry frees
    vti_tb.u_l2.clear_counts();
    for (int round = 0; round < 16; round++) begin
      int target_x;
      int target_y;
      vti_tb.u_l2.latency_min = 30 + round;
      vti_tb.u_l2.latency_max = 30 + round;
      fresh_line(1, 0, target_x, target_y);
      warm_set[set_of_line(1, 0, target_x, target_y)] = 1'b1;
      for (int index = 0; index < 60; index++) begin
        quad_t quad;
        quad = four_lines(1, '{target_x, target_x, target_x, target_x}, target_y);
        if ($urandom_range(0, 3) == 0) begin
          fresh_line(1, 0, line_x, line_y);
          quad.u[3] = coordinate(line_page_x(line_x, 3), 4'd0, 24'($urandom));
          quad.v[3] = coordinate(line_page_y(line_y, 3), 4'd0, 24'($urandom));
        end
        vti_tb.u_quad.push(quad);
      end
      vti_tb.u_common.wait_idle();
      warm_set[set_of_line(1, 0, target_x, target_y)] = 1'b0;
    end
    void'(reads_once("fill_window_one_read_per_line"));
    release_merge_same_cycle();
    waiting_lookup_service();
    read_order();
    foreach (MISS_RATE_LATENCIES[index]) begin
      miss_rate(MISS_RATE_LATENCIES[index], 1'b0);
      miss_rate(MISS_RATE_LATENCIES[index], 1'b1);
    end
    vti_tb.u_common.check_counters();
  endtask

  task automatic feed_fresh(bit one_line);
    while (feeding) begin
      if (vti_tb.u_quad.pending.size() < 4) begin
        if (one_line) begin
          int line_x;
          int line_y;
          fresh_line(1, 0, line_x, line_y);
          vti_tb.u_quad.push(four_lines(1, '{line_x, line_x, line_x, line_x}, line_y));
        end
        else begin
          push_fresh(4);
        end
      end
      @(negedge vti_tb.core_clk);
    end
  endtask

  // A quad at mip 0 on lines never read before is offered in every cycle, and every read is
  // answered exactly latency cycles after it is taken. Case A has each pixel on its own line,
  // case B four pages of one line. Reads come in bursts, so the rate is taken over whole turns
  // of the miss queue, from read 3 * MQ_ENTRIES on, which is after three round trips.
  task automatic miss_rate(int latency, bit one_line);
    int reads_start;
    longint window_start;
    longint window_end;
    int window_reads;
    int figure;
    string name;
    vti_tb.u_l2.latency_min = latency;
    vti_tb.u_l2.latency_max = latency;
    vti_tb.u_l2.ready_percent = 100;
    vti_tb.u_feedback.ready_percent = 100;
    reads_start = vti_tb.u_l2.reads_total;
    feeding = 1'b1;
    fork
      feed_fresh(one_line);
    join_none

    wait_reads(reads_start + 3 * MQ_ENTRIES);
    window_start = vti_tb.u_l2.last_read_cycle;
    wait_reads(reads_start + (3 + MISS_RATE_TURNS) * MQ_ENTRIES);
    window_end = vti_tb.u_l2.last_read_cycle;
    feeding = 1'b0;
    window_reads = MISS_RATE_TURNS * MQ_ENTRIES;

    name = $sformatf("miss_reads_per_kcycle_%s_%0d", one_line ? "b" : "a", latency);
    figure = int'(longint'(window_reads) * 1000 / (window_end - window_start));
    $display("FIGURE %s %0d", name, figure);
    $display("misses: case %s, round trip %0d: %0d reads in %0d cycles, an entry turns in %0d cycles", one_line ? "B" : "A",
             latency, window_reads, window_end - window_start, (window_end - window_start) * MQ_ENTRIES / window_reads);
    check(longint'(window_reads) * (latency + TURNAROUND_EXTRA_CYCLES) >= longint'(MQ_ENTRIES) * (window_end - window_start),
          "miss_rate", $sformatf("case %s, round trip %0d: %0d reads per 1000 cycles, below %0d/(%0d + %0d)",
                                 one_line ? "B" : "A", latency, figure, MQ_ENTRIES, latency, TURNAROUND_EXTRA_CYCLES));
    vti_tb.u_common.wait_idle(20000);
  endtask

  // quads of count lookups in all, each on a fresh line
  task automatic push_fresh(int count);
    for (int quad = 0; quad < (count + 3) / 4; quad++) begin
      int lines_x [4];
      int lines_y [4];
      int banks [4] = '{0, 1, 2, 3};
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * quad + lane < count) begin
          fresh_line(1, 0, lines_x[lane], lines_y[lane]);
        end
        else begin
          lines_x[lane] = lines_x[0];
          lines_y[lane] = lines_y[0];
          banks[lane] = banks[0];
        end
      end
      vti_tb.u_quad.push(quad_of_lines(1, 4'd0, lines_x, lines_y, banks));
    end
  endtask

  // lowest ID above previous among the reads from index on, else the lowest of them
  function automatic int next_read(int previous, int index, int last, bit only_first_quad, expect_t first_quad);
    int above;
    int lowest;
    above = -1;
    lowest = -1;
    for (int later = index; later < last; later++) begin
      int id;
      bit in_quad;
      id = int'(vti_tb.u_l2.read_ids[later]);
      in_quad = 1'b0;
      for (int lane = 0; lane < first_quad.lookups; lane++) begin
        in_quad = in_quad || vti_tb.u_l2.read_addresses[later] == first_quad.address[lane];
      end
      if (only_first_quad && !in_quad) begin
        continue;
      end
      if (id > previous && (above < 0 || id < above)) begin
        above = id;
      end
      if (lowest < 0 || id < lowest) begin
        lowest = id;
      end
    end
    return (above >= 0) ? above : lowest;
  endfunction

  // Every entry holds a read, and l2_req_ready is low while the two oldest quads are served in
  // turn, each freeing its entries for a new quad of four misses. Once all are issued the bench
  // knows which IDs waited, and each read from the third on must be the lowest waiting ID above
  // the one before it, else the lowest waiting ID. The second read may have been chosen while
  // only the first new quad's entries waited, and the bench accepts either choice for it.
  task automatic read_order();
    int first;
    int wraps;
    bit ordered;
    string order;
    expect_t first_quad;
    vti_tb.u_l2.latency_min = 12;
    vti_tb.u_l2.latency_max = 12;
    vti_tb.u_l2.hold = 1'b1;
    first = vti_tb.u_l2.read_ids.size();
    push_fresh(vti_tb.mq_entries);
    while (vti_tb.u_l2.read_ids.size() < first + vti_tb.mq_entries) begin
      @(negedge vti_tb.core_clk);
    end

    vti_tb.u_l2.ready_percent = 0;
    vti_tb.u_common.core_cycles(2);
    first = vti_tb.u_l2.read_ids.size();
    vti_tb.u_l2.release_quad(vti_tb.u_quad.expected[0], 3);
    vti_tb.u_common.core_cycles(60);
    push_fresh(4);
    vti_tb.u_common.core_cycles(40);
    first_quad = vti_tb.u_quad.expected[$];
    vti_tb.u_l2.release_quad(vti_tb.u_quad.expected[0], 3);
    vti_tb.u_common.core_cycles(60);
    push_fresh(4);
    vti_tb.u_common.core_cycles(100);
    check(vti_tb.l2_req_valid === 1'b1 && vti_tb.u_l2.read_ids.size() == first, "l2_read_waits",
          "no read presented, or one taken, while l2_req_ready was low");
    vti_tb.u_l2.ready_percent = 50;
    while (vti_tb.u_l2.read_ids.size() < first + 8) begin
      @(negedge vti_tb.core_clk);
    end

    ordered = 1'b1;
    wraps = 0;
    order = $sformatf("%0d", vti_tb.u_l2.read_ids[first]);
    for (int index = first + 1; index < first + 8; index++) begin
      int previous;
      int id;
      previous = int'(vti_tb.u_l2.read_ids[index - 1]);
      id = int'(vti_tb.u_l2.read_ids[index]);
      if (id != next_read(previous, index, first + 8, 1'b0, first_quad)
          && !(index == first + 1 && id == next_read(previous, index, first + 8, 1'b1, first_quad))) begin
        ordered = 1'b0;
      end
      if (id < previous) begin
        wraps++;
      end
      order = {order, $sformatf(" %0d", id)};
    end
    $display("misses: reads after l2_req_ready rose took IDs %s", order);
    check(ordered, "l2_read_order", $sformatf("IDs read in the order %s", order));
    check(wraps > 0, "l2_read_order_wraps", $sformatf("IDs read in the order %s never wrapped", order));

    vti_tb.u_l2.ready_percent = 100;
    vti_tb.u_l2.hold = 1'b0;
    vti_tb.u_l2.release_held(3);
    vti_tb.u_common.wait_idle();
  endtask

  // one lookup, every pixel on the page of one bank of a line
  function automatic quad_t page_quad(int line_x, int line_y, int bank);
    int lines_x [4] = '{line_x, line_x, line_x, line_x};
    int lines_y [4] = '{line_y, line_y, line_y, line_y};
    int banks [4] = '{bank, bank, bank, bank};
    return quad_of_lines(1, 4'd0, lines_x, lines_y, banks);
  endfunction

  function automatic logic [39:0] quad_line(quad_t quad, int lane);
    expect_t item;
    item = translate(quad, vti_tb.working_base[1], vti_tb.working_mip[1]);
    return item.address[lane];
  endfunction

  task automatic wait_reads(int count);
    while (vti_tb.u_l2.reads_total < count) begin
      @(negedge vti_tb.core_clk);
    end
  endtask

  task automatic wait_outputs(int count);
    while (vti_tb.u_quad.outputs < count) begin
      @(negedge vti_tb.core_clk);
    end
  endtask

  // Entry E holds line L for quad Q0 and entry F line K for Q1, with every read held. QA
  // misses a new line and waits, and QD, a miss on L, waits behind it. K returns, then L.
  // Q0 reads L, Q1 reads K and frees F, QA takes F, and QD reaches the compare a few cycles
  // later as E, its count at zero, ends its open window. L's return is stepped one cycle at
  // a time, so that QD's merge falls in the cycle that would otherwise release E (R8).
  task automatic release_merge_same_cycle();
    int line_x;
    int line_y;
    quad_t q0;
    quad_t q1;
    quad_t qa;
    quad_t qd;
    vti_tb.u_l2.latency_min = 12;
    vti_tb.u_l2.latency_max = 12;
    for (int offset = 0; offset < 12; offset++) begin
      vti_tb.u_l2.clear_counts();
      vti_tb.u_l2.hold = 1'b1;
      fresh_line(1, 0, line_x, line_y);
      q0 = page_quad(line_x, line_y, 0);
      qd = page_quad(line_x, line_y, 0);
      fresh_line(1, 0, line_x, line_y);
      q1 = page_quad(line_x, line_y, 1);
      fresh_line(1, 0, line_x, line_y);
      qa = page_quad(line_x, line_y, 2);
      vti_tb.u_quad.push(q0);
      vti_tb.u_quad.push(q1);
      push_fresh(vti_tb.mq_entries - 2);
      vti_tb.u_quad.push(qa);
      vti_tb.u_quad.push(qd);
      wait_reads(vti_tb.mq_entries);
      wait_out_pending();
      vti_tb.u_common.core_cycles(30);
      vti_tb.u_l2.release_line(quad_line(q1, 0), 0);
      vti_tb.u_common.core_cycles(20 + offset);
      vti_tb.u_l2.release_line(quad_line(q0, 0), 0);
      vti_tb.u_common.core_cycles(80);
      vti_tb.u_l2.hold = 1'b0;
      vti_tb.u_l2.release_held(3);
      vti_tb.u_common.wait_idle();
    end
  endtask

  // Every entry holds a held read. Q0 waits on entry E0, and Q1 on line H and then on line
  // L1, which returns early, so that E1 frees when Q1 reads it after H. QA misses a new line
  // and waits. L0 returns, E0 frees and QA takes it. QB, a miss on a new line, is stepped
  // across the cycle after QA's allocation, where it finds no entry and waits with nothing
  // older waiting. H returns when QA's read appears, and QB must take E1 as soon as it frees.
  task automatic waiting_lookup_service();
    int line_x;
    int line_y;
    int hx;
    int hy;
    quad_t q0;
    quad_t q1;
    quad_t qa;
    quad_t qb;
    int outputs_start;
    longint q1_out;
    int lines_x [4];
    int lines_y [4];
    int banks [4] = '{1, 2, 2, 2};
    vti_tb.u_l2.latency_min = 12;
    vti_tb.u_l2.latency_max = 12;
    for (int offset = 4; offset < 16; offset++) begin
      vti_tb.u_l2.clear_counts();
      vti_tb.u_l2.hold = 1'b1;
      fresh_line(1, 0, line_x, line_y);
      q0 = page_quad(line_x, line_y, 0);
      fresh_line(1, 0, hx, hy);
      fresh_line(1, 0, line_x, line_y);
      lines_x = '{hx, line_x, line_x, line_x};
      lines_y = '{hy, line_y, line_y, line_y};
      q1 = quad_of_lines(1, 4'd0, lines_x, lines_y, banks);
      fresh_line(1, 0, line_x, line_y);
      qa = page_quad(line_x, line_y, 3);
      fresh_line(1, 0, line_x, line_y);
      qb = page_quad(line_x, line_y, 0);
      outputs_start = vti_tb.u_quad.outputs;
      vti_tb.u_quad.push(q0);
      vti_tb.u_quad.push(q1);
      push_fresh(vti_tb.mq_entries - 3);
      vti_tb.u_quad.push(qa);
      wait_reads(vti_tb.mq_entries);
      wait_out_pending();
      vti_tb.u_common.core_cycles(30);
      vti_tb.u_l2.release_line(quad_line(q1, 1), 0);
      vti_tb.u_common.core_cycles(40);
      vti_tb.u_l2.release_line(quad_line(q0, 0), 0);
      vti_tb.u_common.core_cycles(offset);
      vti_tb.u_quad.push(qb);
      while (!vti_tb.u_l2.read_cycle_of.exists(quad_line(qa, 0))) begin
        @(negedge vti_tb.core_clk);
      end
      vti_tb.u_l2.release_line(quad_line(q1, 0), 0);
      wait_outputs(outputs_start + 2);
      q1_out = vti_tb.u_quad.last_output_cycle;
      while (!vti_tb.u_l2.read_cycle_of.exists(quad_line(qb, 0))) begin
        @(negedge vti_tb.core_clk);
      end
      check(vti_tb.u_l2.read_cycle_of[quad_line(qb, 0)] - q1_out <= WAITING_READ_CYCLES, "waiting_lookup_takes_entry",
            $sformatf("offset %0d: read of the waiting lookup %0d cycles after the quad that freed an entry left",
                      offset, vti_tb.u_l2.read_cycle_of[quad_line(qb, 0)] - q1_out));
      vti_tb.u_l2.hold = 1'b0;
      vti_tb.u_l2.release_held(3);
      vti_tb.u_common.wait_idle();
    end
  endtask

  task automatic wait_out_pending();
    while (vti_tb.u_quad.pending.size() > 0 || vti_tb.u_quad.presenting) begin
      @(negedge vti_tb.core_clk);
    end
  endtask

  // every mip, clamps to last_mip, fallback, unmapped and a base that wraps
  task automatic mips();
      quad_t quads [$];
    int high_mips;
    int tables [$] = '{0, 1, 2, 3, 5, 6, 7};
    vti_tb.u_common.start(tables, '{40'h00_8000_0000, 40'h10_0400_0000, 40'h20_0800_0000, 40'h30_0C00_0000,
                                    40'h5A_BC00_0000, 40'hFF_FFFF_FFE0, 40'h71_2345_6780},
                          '{4'd15, 4'd15, 4'd12, 4'd9, 4'd3, 4'd15, 4'd11});
    vti_tb.u_l2.latency_min = 20;
    vti_tb.u_l2.latency_max = 80;
    vti_tb.u_l2.ready_percent = 70;
    vti_tb.u_feedback.ready_percent = 60;
    high_mips = 0;
    foreach (tables[index]) begin
      for (int lod = 0; lod < 16; lod++) begin
        for (int count = 0; count < 3; count++) begin
          quad_t quad;
          quad.pt_sel = 3'(tables[index]);
          quad.lod = {4'(lod), 4'($urandom)};
          for (int pixel = 0; pixel < 4; pixel++) begin
            quad.u[pixel] = (count == 2) ? 24'hff_ffff - 24'(pixel) : 24'($urandom);
            quad.v[pixel] = (count == 2) ? 24'hff_fff0 + 24'(pixel) : 24'($urandom);
          end
          if (request_mip(quad.lod, vti_tb.working_mip[tables[index]]) >= 4'd10) begin
            high_mips++;
          end
          quads.push_back(quad);
        end
      end
    end
    foreach (quads[index]) begin
      vti_tb.u_quad.push(quads[index]);
    end
    vti_tb.u_common.wait_idle();
    foreach (quads[index]) begin
      vti_tb.u_quad.push(quads[index], $urandom_range(0, 1));
    end
    vti_tb.u_common.wait_idle();
    $display("mips: %0d quads at mips 10 to 15 of %0d", 2 * high_mips, 2 * quads.size());
    check(high_mips > 0, "mips_high_covered", "no quad at mips 10 to 15");
    vti_tb.u_feedback.ready_percent = 100;
    vti_tb.u_common.core_cycles(600);
    vti_tb.u_common.check_counters();
  endtask

endmodule
