module vti_tb_tests_reset;
  import vti_tb_pkg::*;

  task automatic push_random(int count, int tables [$], int lines);
      for (int index = 0; index < count; index++) begin
      vti_tb.u_quad.push(vti_tb.u_tests_control.random_quad(tables[$urandom_range(0, tables.size() - 1)], lines));
    end
  endtask

  task automatic wait_taken(int count_before);
      while (vti_tb.u_ring.taken_total == count_before) begin
      @(negedge vti_tb.core_clk);
    end
  endtask

  // ring port monitor: answers of the block for one register, and requests for it at its input
  bit watch_on = 1'b0;
  logic [9:0] watch_register;
  int watch_count = 0;
  realtime watch_time;
  longint watch_cycle;
  bit slot_watch_on = 1'b0;
  logic [9:0] slot_register;
  realtime slot_time;

  always @(posedge vti_tb.ring_clk) begin
    if (watch_on && vti_tb.ring_out_valid && vti_tb.ring_out_data[47] && vti_tb.ring_out_data[45:42] == 4'd0
        && vti_tb.ring_out_data[41:32] == watch_register) begin
      watch_count++;
      watch_time = $realtime;
      watch_cycle = vti_tb.cycle;
    end
    if (slot_watch_on && vti_tb.ring_in_valid && !vti_tb.ring_in_data[47] && vti_tb.ring_in_data[45:42] == 4'd0
        && vti_tb.ring_in_data[41:32] == slot_register) begin
      slot_time = $realtime;
      slot_watch_on = 1'b0;
    end
  end

  // first quad accepted, and first cycle with qi_ready high, after a marker
  bit accept_watch_on = 1'b0;
  longint accept_watch_cycle;
  bit ready_watch_on = 1'b0;
  longint ready_watch_cycle;

  always @(posedge vti_tb.core_clk) begin
    if (accept_watch_on && vti_tb.qi_valid && vti_tb.qi_ready) begin
      accept_watch_cycle = vti_tb.cycle;
      accept_watch_on = 1'b0;
    end
    if (ready_watch_on && vti_tb.qi_ready === 1'b1) begin
      ready_watch_cycle = vti_tb.cycle;
      ready_watch_on = 1'b0;
    end
  end

  function automatic void watch(logic [9:0] register);
    watch_register = register;
    watch_count = 0;
    watch_on = 1'b1;
  endfunction

  // ring edges from the pin edge at time start to the port sample at time sample
  function automatic int ring_edges_after(realtime start, realtime sample);
    return int'($ceil((sample - start) / vti_tb.ring_period_ns));
  endfunction

  // all answers that reached the master from the block so far
  function automatic void collect(ref logic [47:0] answers [$]);
    while (vti_tb.u_ring.received[NODE_DUT].size() > 0) begin
      answers.push_back(vti_tb.u_ring.received[NODE_DUT].pop_front());
    end
  endfunction

  // an access to the block repeated on retry, checked by the caller and not against the register model
  task automatic raw_access(logic [1:0] kind, logic [9:0] register, logic [31:0] data, output logic [47:0] response);
    for (int attempt = 0; attempt < 50; attempt++) begin
      vti_tb.u_ring.access(NODE_DUT, kind, register, data, response);
      if (!(response[47:46] == KIND_ERROR && response[31:0] == 32'd1)) begin
        return;
      end
      vti_tb.u_common.ring_cycles(1);
    end
  endtask

  task automatic other_node_accesses(int count);
    logic [47:0] response;
    for (int index = 0; index < count; index++) begin
      vti_tb.u_ring.access(($urandom_range(0, 1) == 0) ? NODE_FIRST : NODE_LAST, 2'($urandom_range(0, 1)),
                           10'($urandom_range(0, 15)), $urandom, response);
    end
  endtask

  task automatic reprogram();
      vti_tb.u_common.program_table(1, 40'h00_0400_0000, 4'd15);
    vti_tb.u_common.program_table(4, 40'h30_0C00_0000, 4'd15);
    vti_tb.u_common.wait_ready();
    vti_tb.u_common.clear();
  endtask

  // both pins fall in the same instant, and each rises after its own minimum length
  task automatic both_reset();
      vti_tb.u_common.core_reset_assert();
    vti_tb.ring_rst_n = 1'b0;
    fork
      begin
        vti_tb.u_common.core_cycles(CORE_RESET_CYCLES);
        vti_tb.u_common.core_reset_release();
      end
      begin
        vti_tb.u_common.ring_cycles(RING_RESET_CYCLES);
        vti_tb.u_common.ring_reset_release();
      end
    join
    vti_tb.u_common.ring_cycles(3);
    vti_tb.u_ring.flush();
  endtask

  task automatic core_reset();
      bit got;
    logic [47:0] response;
    logic [31:0] value;
    int taken;
    vti_tb.u_common.start('{1, 4}, '{40'h00_0400_0000, 40'h30_0C00_0000}, '{4'd15, 4'd15});
    vti_tb.u_l2.latency_min = 150;
    vti_tb.u_l2.latency_max = 400;
    vti_tb.u_feedback.ready_percent = 30;

    // reads outstanding and a ring access in progress when the reset comes
    push_random(150, '{1, 4}, 48);
    while (vti_tb.u_l2.live_count() < 8) begin
      @(negedge vti_tb.core_clk);
    end
    taken = vti_tb.u_ring.taken_total;
    vti_tb.u_ring.send(packet(KIND_READ, 4'd2, REG_ID, 32'h0));
    wait_taken(taken);
    vti_tb.u_common.core_reset_assert();

    // quads wait at the port through the reset and the drain, on the table that is now 0
    push_random(20, '{0}, 8);
    vti_tb.u_common.core_cycles(CORE_RESET_CYCLES);
    vti_tb.u_common.core_reset_release();
    vti_tb.u_ring.send(packet(KIND_READ, 4'd2, REG_STATUS, 32'h0));
    vti_tb.u_ring.receive(NODE_DUT, 400, got, response);
    check(got && response[41:32] == REG_ID, "ring_in_progress_answered",
          $sformatf("access in progress at the core reset: got %0b %s", got, packet_text(response)));
    vti_tb.u_ring.receive(NODE_DUT, 400, got, response);
    check(got && response[41:32] == REG_STATUS, "ring_first_access_after_core_reset",
          $sformatf("access right after the core reset: got %0b %s", got, packet_text(response)));
    vti_tb.u_common.wait_ready();
    vti_tb.u_common.wait_idle();
    check(vti_tb.u_quad.accepted == 20, "quads_after_core_reset", "quads held through the reset were not all taken");

    // stall cycles around the release depend on the synchronizer, so that counter restarts here
    vti_tb.u_common.write(REG_COUNTER + 10'd7, 32'h0);
    vti_tb.u_quad.stall_cycles = 0;
    vti_tb.u_common.check_counters();

    // normal traffic again, then a ring access that meets a reset of the core alone
    reprogram();
    push_random(120, '{1, 4}, 48);
    vti_tb.u_common.core_cycles(250);
    vti_tb.u_common.core_reset_assert();
    vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, 10'h018, 32'h1234_5600));
    vti_tb.u_common.core_cycles(CORE_RESET_CYCLES);
    vti_tb.u_common.core_reset_release();
    vti_tb.u_ring.receive(NODE_DUT, 400, got, response);
    check(got && response == packet(KIND_ERROR, DUT_RESPONSE_HOP, 10'h018, 32'd2), "ring_error_during_core_reset",
          $sformatf("write during the core reset answered %0b %s", got, packet_text(response)));
    vti_tb.u_common.read(10'h018, value);
    reprogram();
    push_random(120, '{1, 4}, 48);
    vti_tb.u_common.wait_idle();
    vti_tb.u_common.check_counters(1'b0);
    clear_in_drain();
    vti_tb.u_common.check_counters(1'b0);
    access_at_drain_end();
    vti_tb.u_common.check_counters(1'b0);
    core_reset_sweep();
  endtask

  // core reset alone in each core cycle of a ring access
  localparam logic [9:0] SWEEP_REGISTER = 10'h018;
  logic [9:0] burst_registers [$] = '{10'h01c, 10'h020, 10'h024, 10'h028, 10'h02c, REG_FEEDBACK_ENABLE};

  // Loop bounds are variables, so that Verilator does not unroll the loops around the inlined tests.
  bit sweep_writes [$] = '{1'b1, 1'b0};
  int clear_rounds = 2;
  bit table_staged = 1'b0;
  string sweep_outcomes;
  int burst_taken_slots [6];
  longint quad_offset_min;
  longint quad_offset_max;

  // ring accesses of a random start state, which also leave the handshake toggles at random
  task automatic core_sweep_stage();
    vti_tb.u_common.write(SWEEP_REGISTER, $urandom | 32'h1);
    foreach (burst_registers[index]) begin
      if ($urandom_range(0, 3) != 0) begin
        vti_tb.u_common.write(burst_registers[index], (burst_registers[index] == REG_FEEDBACK_ENABLE)
                                                      ? {24'b0, 8'($urandom_range(0, 254))} : $urandom | 32'h1);
      end
    end
    table_staged = $urandom_range(0, 1) == 1;
    if (table_staged) begin
      vti_tb.u_common.program_table(1, 40'h10_0400_0000, 4'd15);
    end
    other_node_accesses($urandom_range(0, 2));
  endtask

  // reads for the block in the first six ring slots after the core reset pin rises
  task automatic first_slot_burst(realtime release_time);
    realtime half;
    realtime first_slot;
    half = vti_tb.ring_period_ns / 2.0;
    first_slot = half + vti_tb.ring_period_ns * ($floor((release_time - half) / vti_tb.ring_period_ns) + 1.0);
    #(first_slot - 3.0 * vti_tb.ring_period_ns - $realtime - 0.01);
    @(posedge vti_tb.ring_clk);
    slot_register = burst_registers[0];
    slot_watch_on = 1'b1;
    foreach (burst_registers[index]) begin
      vti_tb.u_ring.send(packet(KIND_READ, 4'd2, burst_registers[index], 32'h0));
    end
  endtask

  task automatic core_sweep_point(bit write, int delay);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] value;
    bit known;
    bit error_answer;
    int first_response;
    realtime assert_time;
    realtime release_time;
    logic [47:0] answers [$];
    logic [47:0] swept [$];
    int burst_count [6];
    logic [47:0] burst [6];
    int tables [$];
    string kinds;

    // random start state in the core
    if (table_staged) begin
      vti_tb.u_common.clear();
      tables = '{0, 1};
    end
    else begin
      tables = '{0};
    end
    vti_tb.u_l2.latency_min = $urandom_range(10, 80);
    vti_tb.u_l2.latency_max = vti_tb.u_l2.latency_min + $urandom_range(0, 250);
    vti_tb.u_feedback.ready_percent = $urandom_range(20, 100);
    push_random($urandom_range(4, 40), tables, 48);
    vti_tb.u_common.core_cycles($urandom_range(0, 80));

    // the access, taken at the third ring edge after it is queued, and the reset
    vti_tb.u_ring.flush();
    data = write ? $urandom : 32'h0;
    vti_tb.u_common.expected_read(SWEEP_REGISTER, known, expected, mask);
    if (write) begin
      expected = data;
    end
    vti_tb.u_common.ring_cycles(1);
    vti_tb.u_ring.send(packet(write ? KIND_WRITE : KIND_READ, 4'd2, SWEEP_REGISTER, data));
    watch(SWEEP_REGISTER);
    vti_tb.u_common.ring_cycles(3);
    vti_tb.u_common.core_cycles(delay);
    vti_tb.u_common.core_reset_assert();
    assert_time = $realtime;
    release_time = assert_time + CORE_RESET_CYCLES * vti_tb.period_ns;
    fork
      begin
        vti_tb.u_common.core_cycles(CORE_RESET_CYCLES);
        vti_tb.u_common.core_reset_release();
        vti_tb.u_quad.push(vti_tb.u_tests_control.random_quad(0, 48));
      end
      first_slot_burst(release_time);
    join
    vti_tb.u_common.ring_cycles(30);
    watch_on = 1'b0;
    collect(answers);
    foreach (burst_registers[slot]) begin
      burst_count[slot] = 0;
      burst[slot] = '0;
    end
    foreach (answers[index]) begin
      if (answers[index][41:32] == SWEEP_REGISTER) begin
        swept.push_back(answers[index]);
      end
      foreach (burst_registers[slot]) begin
        if (answers[index][41:32] == burst_registers[slot]) begin
          burst_count[slot]++;
          burst[slot] = answers[index];
        end
      end
    end

    // the access that the reset met: error 2, or the answer of the finished access
    error_answer = swept.size() == 1 && swept[0] == packet(KIND_ERROR, DUT_RESPONSE_HOP, SWEEP_REGISTER, 32'd2);
    check(swept.size() == 1 && (error_answer || swept[0] == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, SWEEP_REGISTER, expected)),
          "core_sweep_answer", $sformatf("%s with the core reset %0d cycles after the take: %0d answers, first %s",
                                         write ? "write" : "read", delay, swept.size(),
                                         (swept.size() > 0) ? packet_text(swept[0]) : "none"));
    check(!(error_answer && watch_count == 1 && watch_time < assert_time), "core_sweep_answer",
          $sformatf("error 2 left the block before the core reset pin fell, %0d cycles after the take", delay));
    sweep_outcomes = {sweep_outcomes, error_answer ? "E" : "R"};

    // The reads get error 2 while the node sees the reset, then one is taken and the rest are
    // retried. All are retried only if the answer of the access that the reset ended still waits
    // for an empty slot.
    kinds = "";
    first_response = -1;
    foreach (burst_registers[slot]) begin
      vti_tb.u_common.expected_read(burst_registers[slot], known, expected, mask);
      if (burst_count[slot] != 1) begin
        kinds = {kinds, "?"};
      end
      else if (burst[slot] == packet(KIND_ERROR, DUT_RESPONSE_HOP, burst_registers[slot], 32'd2)) begin
        kinds = {kinds, "E"};
      end
      else if (burst[slot] == packet(KIND_ERROR, DUT_RESPONSE_HOP, burst_registers[slot], 32'd1)) begin
        kinds = {kinds, "B"};
      end
      else if (burst[slot] == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, burst_registers[slot], expected)) begin
        kinds = {kinds, "R"};
        if (first_response < 0) begin
          first_response = slot;
        end
      end
      else begin
        kinds = {kinds, "?"};
      end
    end
    begin
      bit good;
      good = first_response >= 0 || (kinds == "BBBBBB" && watch_count == 1 && watch_time > slot_time);
      foreach (burst_registers[slot]) begin
        if (first_response >= 0 && slot > first_response) begin
          good = good && kinds[slot] == "B";
        end
        else if (first_response >= 0 && slot < first_response) begin
          good = good && kinds[slot] == "E";
        end
      end
      check(good, "core_sweep_first_slot", $sformatf("reads from the first slot after the core reset answered %s (E error 2, B retry, R read); swept %s answered at %0.3f ns",
                                                     kinds, write ? "write" : "read", watch_time));
    end
    if (first_response >= 0) begin
      burst_taken_slots[first_response]++;
    end
    check(slot_time > release_time && slot_time - vti_tb.ring_period_ns < release_time, "core_sweep_slot_timing",
          $sformatf("first read at %0.3f ns, core reset released at %0.3f ns", slot_time, release_time));

    // no stale access after the reset, then the ring part of the next start state while the drain runs
    fork
      begin
        vti_tb.u_common.read(SWEEP_REGISTER, value);
        check(value == 32'h0, "core_sweep_stale_access",
              $sformatf("0x018 reads %08h after a core reset %0d cycles into the %s", value, delay, write ? "write" : "read"));
        core_sweep_stage();
      end
      begin
        while (vti_tb.u_quad.accepted == 0 && vti_tb.cycle < vti_tb.core_release_cycle + 3000) begin
          @(negedge vti_tb.core_clk);
        end
      end
    join
    quad_offset_min = (vti_tb.u_quad.last_accept_cycle - vti_tb.core_release_cycle < quad_offset_min)
                      ? vti_tb.u_quad.last_accept_cycle - vti_tb.core_release_cycle : quad_offset_min;
    quad_offset_max = (vti_tb.u_quad.last_accept_cycle - vti_tb.core_release_cycle > quad_offset_max)
                      ? vti_tb.u_quad.last_accept_cycle - vti_tb.core_release_cycle : quad_offset_max;
    check(vti_tb.u_quad.accepted == 1 && vti_tb.u_quad.last_accept_cycle >= vti_tb.core_release_cycle + 512
          && vti_tb.u_quad.last_accept_cycle <= vti_tb.core_release_cycle + 520, "core_sweep_first_quad",
          $sformatf("quad presented from the release accepted %0d cycles after it (%0d accepted)",
                    vti_tb.u_quad.last_accept_cycle - vti_tb.core_release_cycle, vti_tb.u_quad.accepted));
  endtask

  task automatic core_reset_sweep();
    longint take_cycle;
    int transfer;
    logic [47:0] response;
    bit got;
    vti_tb.watchdog_cycles = vti_tb.cycle + 100000;
    for (int slot = 0; slot < 6; slot++) begin
      burst_taken_slots[slot] = 0;
    end
    quad_offset_min = 1 << 20;
    quad_offset_max = 0;

    // length of one access from the take to the answer at the block's port
    vti_tb.u_ring.flush();
    vti_tb.u_common.ring_cycles(1);
    vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, SWEEP_REGISTER, 32'h0000_0040));
    watch(SWEEP_REGISTER);
    vti_tb.u_common.ring_cycles(3);
    take_cycle = vti_tb.cycle;
    vti_tb.u_ring.receive(NODE_DUT, 400, got, response);
    watch_on = 1'b0;
    vti_tb.u_common.apply_write(SWEEP_REGISTER, 32'h0000_0040);
    transfer = int'(watch_cycle - take_cycle);
    $display("core reset sweep: the answer leaves %0d core cycles after the take", transfer);

    core_sweep_stage();
    foreach (sweep_writes[pass]) begin
      sweep_outcomes = "";
      for (int delay = 0; delay <= transfer; delay++) begin
        core_sweep_point(sweep_writes[pass], delay);
      end
      $display("core reset sweep, %s: outcome by cycle %s (E error 2, R answer of the finished access)",
               sweep_writes[pass] ? "write" : "read", sweep_outcomes);
      check(sweep_outcomes.len() > 0 && sweep_outcomes[0] == "E" && sweep_outcomes[sweep_outcomes.len() - 1] == "R",
            "core_sweep_outcomes", $sformatf("sweep did not span the access: %s", sweep_outcomes));
    end
    $display("core reset sweep: read taken in ring slot 0 to 5 after the release: %0d %0d %0d %0d %0d %0d times",
             burst_taken_slots[0], burst_taken_slots[1], burst_taken_slots[2], burst_taken_slots[3],
             burst_taken_slots[4], burst_taken_slots[5]);
    $display("core reset sweep: first quad accepted %0d to %0d cycles after the release", quad_offset_min, quad_offset_max);

    // stall cycles around the release depend on the synchronizer, so that counter restarts here
    vti_tb.u_common.wait_idle();
    vti_tb.u_common.write(REG_COUNTER + 10'd7, 32'h0);
    vti_tb.u_quad.stall_cycles = 0;
    push_random($urandom_range(50, 70), '{0}, 48);
    vti_tb.u_common.wait_idle();
    vti_tb.u_tests_control.wait_feedback_drained();
    vti_tb.u_common.check_counters();
  endtask

  // The acknowledge of a clear reaches the master through the ring synchronizer, the node, its
  // output slot and the node behind the block in about eight ring cycles, so qi_ready may rise
  // that long before the master sees it. The check allows twice that.
  localparam int ACK_PATH_RING_CYCLES = 16;

  longint first_ready_cycle;

  task automatic watch_first_ready(longint from_cycle);
    first_ready_cycle = -1;
    while (first_ready_cycle < 0 && vti_tb.cycle < from_cycle + 5000) begin
      @(posedge vti_tb.core_clk);
      if (vti_tb.qi_ready === 1'b1 && vti_tb.cycle > from_cycle) begin
        first_ready_cycle = vti_tb.cycle;
      end
    end
  endtask

  // A frame clear is written while qi_ready is still low for the walks and the response drain
  // after a core reset, with quads of the table that it changes waiting at the port. No quad
  // may be taken before the clear is done, so the first read uses the base staged before it.
  // The write reaches the block at a later point of the drain in each round.
  task automatic clear_in_drain();
    int ack_path;
    ack_path = int'(ACK_PATH_RING_CYCLES * vti_tb.ring_period_ns / vti_tb.period_ns);
    vti_tb.u_feedback.ready_percent = 100;
    vti_tb.u_l2.latency_min = 100;
    vti_tb.u_l2.latency_max = 100;
    for (int round = 0; round < 10; round++) begin
      logic [39:0] base;
      longint release_cycle;
      longint take_cycle;
      longint ack_cycle;
      int taken;
      int reads_start;
      bit got;
      logic [47:0] response;
      quad_t quads [$];
      expect_t first;
      base = {8'h0, 4'(round + 3), 28'h0};
      vti_tb.u_common.core_reset();
      release_cycle = vti_tb.core_release_cycle;
      reads_start = vti_tb.u_l2.read_addresses.size();
      fork
        watch_first_ready(release_cycle);
      join_none

      // Base bits [39:32] keep their reset value 0, so two writes are enough and the sweep can
      // start early in the drain.
      vti_tb.u_common.ring_cycles(4);
      vti_tb.u_common.write(10'h014, base[31:0]);
      vti_tb.u_common.write(10'h016, 32'd15);
      for (int index = 0; index < 6; index++) begin
        quads.push_back(vti_tb.u_tests_path.page_quad(8 * round + index, 60, index));
      end
      first = translate(quads[0], base, 4'd15);
      while (vti_tb.cycle < release_cycle + 166 + 31 * round) begin
        @(negedge vti_tb.core_clk);
      end

      // every quad taken from here on must use the staged descriptor
      for (int index = 0; index < 8; index++) begin
        vti_tb.working_base[index] = vti_tb.staged_base[index];
        vti_tb.working_mip[index] = vti_tb.staged_mip[index];
      end
      vti_tb.frame++;
      taken = vti_tb.u_ring.taken_total;
      vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, REG_CONTROL, 32'h1));
      foreach (quads[index]) begin
        vti_tb.u_quad.push(quads[index]);
      end
      wait_taken(taken);
      take_cycle = vti_tb.cycle;
      vti_tb.u_ring.receive(NODE_DUT, 1000, got, response);
      ack_cycle = vti_tb.cycle;
      check(got && response == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, REG_CONTROL, 32'h1), "drain_clear_acknowledge",
            $sformatf("round %0d: CONTROL write in the drain answered %0b %s", round, got, packet_text(response)));
      // a write taken by R+474 reaches the core by R+482
      check(take_cycle - release_cycle >= 175 && take_cycle - release_cycle <= 474, "drain_clear_window",
            $sformatf("round %0d: CONTROL write taken %0d cycles after the core reset", round, take_cycle - release_cycle));
      while (first_ready_cycle < 0 && vti_tb.cycle < release_cycle + 5000) begin
        @(negedge vti_tb.core_clk);
      end
      $display("clear in the drain, round %0d: write taken at R+%0d, qi_ready first high at R+%0d, acknowledge at the master at R+%0d",
               round, take_cycle - release_cycle, first_ready_cycle - release_cycle, ack_cycle - release_cycle);
      check(first_ready_cycle >= ack_cycle - ack_path, "drain_clear_ready_low",
            $sformatf("round %0d: qi_ready high at R+%0d, %0d cycles before the acknowledge of a clear taken at R+%0d reached the master",
                      round, first_ready_cycle - release_cycle, ack_cycle - first_ready_cycle, take_cycle - release_cycle));
      vti_tb.u_common.wait_idle();
      check(vti_tb.u_l2.read_addresses.size() > reads_start && vti_tb.u_l2.read_addresses[reads_start] == first.address[0],
            "drain_clear_first_read", $sformatf("round %0d: first read after the reset at %010h, expected %010h from base %010h",
                                                round, (vti_tb.u_l2.read_addresses.size() > reads_start)
                                                ? vti_tb.u_l2.read_addresses[reads_start] : 40'h0, first.address[0], base));
    end
  endtask

  // ring access at the end of the drain
  localparam int DRAIN_ACCESS_STEPS = 20;
  localparam logic [9:0] DRAIN_ACCESS_REGISTER = 10'h014;

  int drain_access_slot;
  longint drain_release_cycle;
  longint drain_take_cycle;
  int drain_reads_start;
  int drain_pushed;
  expect_t drain_first;
  int drain_early = 0;
  int drain_late = 0;
  string drain_ready_offsets;

  // A ring access reaches the block as the walks and the response drain after a core reset
  // end. The request is queued at a fixed ring edge and the reset released one core cycle
  // later in each step, so that the request meets the end of the drain at every core cycle
  // over about four ring cycles. The access must be answered, quads waiting at the port must
  // all be taken with the descriptors of the reset, and qi_ready must rise within the bound
  // that the core sweep uses.
  task automatic drain_access_point(bit write, int step);
    logic [9:0] register;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value;
    logic [47:0] response;
    logic [47:0] answers [$];
    longint release_cycle;
    int taken;
    bit got;
    register = write ? DRAIN_ACCESS_REGISTER : REG_ID;
    data = write ? {8'(step + 1), 24'h40_0000} : 32'h0;
    expected = write ? data : ID_EXPECTED;
    vti_tb.u_ring.flush();
    watch(register);
    @(posedge vti_tb.ring_clk);
    fork
      begin
        vti_tb.u_common.core_cycles(step);
        vti_tb.u_common.core_reset();
        drain_release_cycle = vti_tb.core_release_cycle;
        drain_reads_start = vti_tb.u_l2.read_addresses.size();
        ready_watch_on = 1'b1;

        // quads on table 1, whose descriptor the write stages but does not make working
        while (vti_tb.cycle < drain_release_cycle + 100) begin
          @(negedge vti_tb.core_clk);
        end
        drain_pushed = $urandom_range(2, 6);
        for (int index = 0; index < drain_pushed; index++) begin
          quad_t quad;
          quad = vti_tb.u_tests_path.page_quad(4 * step + index, 20 + int'(write), index);
          if (index == 0) begin
            drain_first = translate(quad, 40'h0, 4'd0);
          end
          vti_tb.u_quad.push(quad);
        end
      end
      begin
        vti_tb.u_common.ring_cycles(drain_access_slot - 3);
        taken = vti_tb.u_ring.taken_total;
        vti_tb.u_ring.send(packet(write ? KIND_WRITE : KIND_READ, 4'd2, register, data));
        wait_taken(taken);
        drain_take_cycle = vti_tb.cycle;
      end
    join
    release_cycle = drain_release_cycle;
    vti_tb.u_ring.receive(NODE_DUT, 100, got, response);
    check(got && response == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, register, expected), "drain_access_answer",
          $sformatf("%s of %03h taken at R+%0d answered %0b %s", write ? "write" : "read", register,
                    drain_take_cycle - release_cycle, got, packet_text(response)));
    while (ready_watch_on && vti_tb.cycle < release_cycle + 3000) begin
      @(negedge vti_tb.core_clk);
    end
    check(!ready_watch_on && ready_watch_cycle >= release_cycle + 512 && ready_watch_cycle <= release_cycle + 520,
          "drain_access_ready", $sformatf("%s taken at R+%0d: qi_ready first high at R+%0d (%0b)", write ? "write" : "read",
                                          drain_take_cycle - release_cycle, ready_watch_cycle - release_cycle, ready_watch_on));
    ready_watch_on = 1'b0;
    drain_ready_offsets = $sformatf("%s %0d/%0d", drain_ready_offsets, drain_take_cycle - release_cycle,
                                    ready_watch_cycle - release_cycle);
    if (drain_take_cycle + 10 < ready_watch_cycle) begin
      drain_early++;
    end
    if (drain_take_cycle > ready_watch_cycle) begin
      drain_late++;
    end

    // every quad taken, on the working descriptor that the reset left
    vti_tb.u_common.wait_idle();
    check(vti_tb.u_quad.accepted == drain_pushed, "drain_access_quads",
          $sformatf("%0d of %0d quads taken after an access at R+%0d", vti_tb.u_quad.accepted, drain_pushed,
                    drain_take_cycle - release_cycle));
    check(vti_tb.u_l2.read_addresses.size() > drain_reads_start
          && vti_tb.u_l2.read_addresses[drain_reads_start] == drain_first.address[0], "drain_access_quads",
          $sformatf("first read after the reset at %010h, expected %010h from base 0",
                    (vti_tb.u_l2.read_addresses.size() > drain_reads_start)
                    ? vti_tb.u_l2.read_addresses[drain_reads_start] : 40'h0, drain_first.address[0]));
    watch_on = 1'b0;
    collect(answers);
    check(watch_count == 1 && answers.size() == 0, "drain_access_answer",
          $sformatf("%0d answers for %03h, %0d other answers", watch_count, register, answers.size()));

    // a write is staged only
    if (write) begin
      vti_tb.u_common.apply_write(register, data);
      vti_tb.u_common.read(register, value);
      vti_tb.u_common.read(register + 10'h020, value);
      vti_tb.u_common.read(REG_STATUS, value);
    end
  endtask

  task automatic access_at_drain_end();
    vti_tb.watchdog_cycles = vti_tb.cycle + 2 * DRAIN_ACCESS_STEPS * 1500;
    vti_tb.u_feedback.ready_percent = 100;
    vti_tb.u_l2.latency_min = 30;
    vti_tb.u_l2.latency_max = 60;

    // at mid-sweep the take comes about a ring cycle before the end of the drain
    drain_access_slot = int'($ceil(((DRAIN_ACCESS_STEPS / 2 + CORE_RESET_CYCLES + L2_MAX_RESPONSE) * vti_tb.period_ns
                                    - vti_tb.ring_period_ns) / vti_tb.ring_period_ns));
    foreach (sweep_writes[pass]) begin
      drain_early = 0;
      drain_late = 0;
      drain_ready_offsets = "";
      for (int step = 0; step < DRAIN_ACCESS_STEPS; step++) begin
        drain_access_point(sweep_writes[pass], step);
      end
      $display("access at the end of the drain, %s: take/qi_ready after the release:%s", sweep_writes[pass] ? "write" : "read",
               drain_ready_offsets);
      check(drain_early > 0 && drain_late > 0, "drain_access_span",
            $sformatf("%0d steps took the request well before qi_ready rose and %0d after it", drain_early, drain_late));
    end
  endtask

  task automatic ring_reset();
      bit got;
    logic [47:0] response;
    logic [31:0] value;
    int taken;
    vti_tb.u_common.start('{1}, '{40'h00_0400_0000}, '{4'd15});
    vti_tb.u_l2.latency_min = 20;
    vti_tb.u_l2.latency_max = 100;
    vti_tb.u_tests_control.traffic_tables = '{1};
    vti_tb.u_tests_control.traffic_on = 1'b1;
    fork
      vti_tb.u_tests_control.traffic();
    join_none
    vti_tb.u_common.core_cycles(200);

    // a ring reset in mid-access: the write is made but never answered
    taken = vti_tb.u_ring.taken_total;
    vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, 10'h028, 32'h5566_7780));
    wait_taken(taken);
    vti_tb.u_common.ring_cycles(2);
    vti_tb.u_common.ring_reset();
    vti_tb.u_ring.receive(NODE_DUT, 30, got, response);
    check(!got, "ring_reset_no_response", $sformatf("answer %s after the ring reset", packet_text(response)));
    vti_tb.u_common.apply_write(10'h028, 32'h5566_7780);
    vti_tb.u_common.read(10'h028, value);
    check(value == 32'h5566_7780, "ring_reset_access_completes", $sformatf("register reads %08h", value));

    // a request in each slot around the end of the reset
    for (int delay = 0; delay < 7; delay++) begin
      int offset;
      vti_tb.u_common.ring_reset_assert();
      fork
        begin
          vti_tb.u_common.ring_cycles(RING_RESET_CYCLES);
          vti_tb.u_common.ring_reset_release();
        end
        begin
          vti_tb.u_common.ring_cycles(delay);
          vti_tb.u_ring.send(packet(KIND_READ, 4'd2, REG_ID, 32'h0));
        end
      join
      vti_tb.u_ring.receive(NODE_DUT, 40, got, response);
      offset = int'(vti_tb.u_ring.last_request_cycle - vti_tb.u_ring.release_cycle);
      $display("ring reset: request %0d ring cycles after the release answered %0b", offset, got);
      if (offset >= 2) begin
        check(got && response == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, REG_ID, ID_EXPECTED), "ring_first_access_after_reset",
              $sformatf("request %0d cycles after the ring reset answered %0b %s", offset, got, packet_text(response)));
      end
      vti_tb.u_ring.flush();
    end
    vti_tb.u_tests_control.traffic_on = 1'b0;
    vti_tb.u_common.wait_idle();
    vti_tb.u_tests_control.wait_feedback_drained();
    vti_tb.u_common.check_counters();

    // the same access swept with the ring reset, then frame clears that meet it, with quads on table 1 meanwhile
    vti_tb.u_tests_control.traffic_on = 1'b1;
    fork
      vti_tb.u_tests_control.traffic();
    join_none
    ring_reset_sweep();
    vti_tb.u_l2.latency_min = 20;
    vti_tb.u_l2.latency_max = 100;
    for (int round = 0; round < clear_rounds; round++) begin
      clear_meets_ring_reset(round);
    end
    vti_tb.u_tests_control.traffic_on = 1'b0;
    second_clear_meets_ring_reset();
    vti_tb.u_common.wait_idle();
    vti_tb.u_tests_control.wait_feedback_drained();
    vti_tb.u_common.check_counters();
  endtask

  // ring reset alone in each ring cycle of a ring access
  localparam logic [9:0] OTHER_REGISTER = 10'h01c;
  int ring_sweep_made = 0;
  int ring_sweep_kept = 0;
  int ring_sweep_answered = 0;
  int ring_sweep_lines = 0;

  task automatic ring_sweep_point(bit write, int delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [31:0] value;
    logic [47:0] response;
    logic [47:0] answers [$];
    realtime assert_time;
    int swept;
    int lost;
    int other;
    bit swept_good;
    bit other_good;

    // random start state, with values that differ from each other in every half
    vti_tb.u_l2.latency_min = $urandom_range(10, 60);
    vti_tb.u_l2.latency_max = vti_tb.u_l2.latency_min + $urandom_range(0, 200);
    repeat ($urandom_range(0, 3)) begin
      vti_tb.u_quad.push(vti_tb.u_tests_control.line_quad(1, $urandom_range(0, 255), 100 + ring_sweep_lines % 300, $urandom_range(0, 1)));
      ring_sweep_lines++;
    end
    old_value = ($urandom & 32'h7fff_fffe) | 32'h0100_0001;
    new_value = ~old_value;
    other_value = old_value ^ 32'h0000_ffff;
    vti_tb.u_common.write(SWEEP_REGISTER, old_value);
    vti_tb.u_common.write(OTHER_REGISTER, other_value);
    other_node_accesses($urandom_range(0, 2));
    vti_tb.u_common.ring_cycles($urandom_range(1, 12));
    vti_tb.u_ring.flush();

    // the request reaches the block at the third ring edge after it is queued
    vti_tb.u_ring.send(packet(write ? KIND_WRITE : KIND_READ, 4'd2, SWEEP_REGISTER, write ? new_value : 32'h0));
    watch(SWEEP_REGISTER);
    vti_tb.u_common.ring_cycles(3 + delay);
    vti_tb.u_common.ring_reset_assert();
    assert_time = $realtime;

    // requests in the two slots that are lost after the release and in the first one taken
    fork
      begin
        vti_tb.u_common.ring_cycles(RING_RESET_CYCLES);
        vti_tb.u_common.ring_reset_release();
      end
      begin
        vti_tb.u_common.ring_cycles(RING_RESET_CYCLES - 2);
        vti_tb.u_ring.send(packet(KIND_READ, 4'd2, REG_ID, 32'h0));
        vti_tb.u_ring.send(packet(KIND_READ, 4'd2, REG_CONFIG, 32'h0));
        vti_tb.u_ring.send(packet(KIND_READ, 4'd2, OTHER_REGISTER, 32'h0));
      end
    join
    vti_tb.u_common.ring_cycles(30);
    watch_on = 1'b0;
    check(vti_tb.u_ring.last_request_cycle - vti_tb.u_ring.release_cycle == 2, "ring_sweep_slot_timing",
          $sformatf("read %0d ring cycles after the release", vti_tb.u_ring.last_request_cycle - vti_tb.u_ring.release_cycle));
    collect(answers);
    swept = 0;
    lost = 0;
    other = 0;
    swept_good = 1'b1;
    other_good = 1'b1;
    foreach (answers[index]) begin
      if (answers[index][41:32] == SWEEP_REGISTER) begin
        swept++;
        swept_good = swept_good && answers[index] == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, SWEEP_REGISTER,
                                                             write ? new_value : old_value);
      end
      else if (answers[index][41:32] == OTHER_REGISTER) begin
        other++;
        other_good = other_good && answers[index] == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, OTHER_REGISTER, other_value);
      end
      else begin
        lost++;
      end
    end

    // an answer of the reset access may only leave before the reset acts at the third edge
    check(swept == 0 || (swept == 1 && swept_good && watch_count == 1 && ring_edges_after(assert_time, watch_time) <= 3),
          "ring_sweep_no_answer", $sformatf("%s with the ring reset %0d ring cycles after the take: %0d answers, %0d ring edges after the pin fell",
                                            write ? "write" : "read", delay, swept, ring_edges_after(assert_time, watch_time)));
    check(lost == 0, "ring_sweep_lost_slots", $sformatf("%0d answers to requests in the two ring cycles after the release", lost));
    check(other == 1 && other_good, "ring_sweep_first_slot",
          $sformatf("read in the first slot allowed after the ring reset: %0d answers, expected data %08h", other, other_value));

    // the write is made whole or not at all
    raw_access(KIND_READ, SWEEP_REGISTER, 32'h0, response);
    value = response[31:0];
    check(response[47:46] == KIND_RESPONSE && (value == old_value || (write && value == new_value))
          && !(write && swept == 1 && value != new_value), "ring_sweep_whole_value",
          $sformatf("0x018 reads %08h after a ring reset %0d cycles into the %s of %08h over %08h", value, delay,
                    write ? "write" : "read", new_value, old_value));
    if (write && value == new_value) begin
      vti_tb.u_common.apply_write(SWEEP_REGISTER, new_value);
      ring_sweep_made++;
    end
    else if (write) begin
      ring_sweep_kept++;
    end
    if (swept > 0) begin
      ring_sweep_answered++;
    end
  endtask

  task automatic ring_reset_sweep();
    realtime send_time;
    int answer_edges;
    logic [47:0] response;
    bit got;

    // ring edges from the take to the answer at the block's port
    vti_tb.u_ring.flush();
    vti_tb.u_common.ring_cycles(1);
    send_time = $realtime;
    vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, SWEEP_REGISTER, 32'h0000_0040));
    watch(SWEEP_REGISTER);
    vti_tb.u_ring.receive(NODE_DUT, 100, got, response);
    watch_on = 1'b0;
    vti_tb.u_common.apply_write(SWEEP_REGISTER, 32'h0000_0040);
    answer_edges = ring_edges_after(send_time, watch_time) - 3;
    $display("ring reset sweep: the answer leaves %0d ring cycles after the take", answer_edges);

    // from three cycles before the take, where the request meets the reset, until the answer has left
    foreach (sweep_writes[pass]) begin
      for (int delay = -3; delay <= answer_edges; delay++) begin
        ring_sweep_point(sweep_writes[pass], delay);
      end
    end
    $display("ring reset sweep: %0d writes made, %0d not made, %0d answers before the reset acted", ring_sweep_made,
             ring_sweep_kept, ring_sweep_answered);
    check(ring_sweep_made > 0 && ring_sweep_kept > 0 && ring_sweep_answered > 0, "ring_sweep_outcomes",
          "the sweep did not reach every outcome");
  endtask

  // A frame clear held open by reads that L2 holds back meets a ring reset, and a request for
  // the block follows in the first slot taken after the reset. The node must hold it, so it
  // is neither answered nor leaves room for another access while the clear goes on.
  task automatic clear_then_ring_reset(int round, logic [47:0] request);
    logic [47:0] response;
    logic [47:0] answers [$];
    bit got;
    int taken;
    int misses;

    vti_tb.u_l2.hold = 1'b1;
    misses = $urandom_range(1, 4);
    for (int index = 0; index < misses; index++) begin
      vti_tb.u_quad.push(vti_tb.u_tests_control.line_quad(1, 50 + 4 * round + index, 60 + round, index % 2));
    end
    while (vti_tb.u_l2.live_count() < misses) begin
      @(negedge vti_tb.core_clk);
    end

    // The clear, and a ring reset while it waits. Every held read must still be answered
    // within the fabric's response time, so the waits below stay short.
    vti_tb.clear_pending = 1'b1;
    vti_tb.u_quad.forget_resident();
    vti_tb.u_ring.flush();
    taken = vti_tb.u_ring.taken_total;
    vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, REG_CONTROL, 32'h1));
    wait_taken(taken);
    vti_tb.u_common.ring_cycles(6 + $urandom_range(0, 8));
    check(vti_tb.u_quad.last_accept_cycle + 20 < vti_tb.cycle, "clear_ring_reset_in_progress",
          $sformatf("quad accepted %0d cycles before the ring reset", vti_tb.cycle - vti_tb.u_quad.last_accept_cycle));
    ready_watch_on = 1'b1;
    vti_tb.u_ring.send(packet(KIND_READ, 4'd2, REG_STATUS, 32'h0));
    vti_tb.u_ring.receive(NODE_DUT, 40, got, response);
    check(got && response == packet(KIND_ERROR, DUT_RESPONSE_HOP, REG_STATUS, 32'd1), "clear_ring_reset_retry",
          $sformatf("read during the frame clear answered %0b %s", got, packet_text(response)));
    watch(request[41:32]);
    accept_watch_on = 1'b1;
    vti_tb.u_common.ring_reset_assert();
    fork
      begin
        vti_tb.u_common.ring_cycles(RING_RESET_CYCLES);
        vti_tb.u_common.ring_reset_release();
      end
      begin
        vti_tb.u_common.ring_cycles(RING_RESET_CYCLES);
        vti_tb.u_ring.send(request);
      end
    join
    vti_tb.u_common.ring_cycles(20);
    check(vti_tb.u_ring.last_request_cycle - vti_tb.u_ring.release_cycle == 2, "ring_sweep_slot_timing",
          $sformatf("write %0d ring cycles after the release", vti_tb.u_ring.last_request_cycle - vti_tb.u_ring.release_cycle));
    collect(answers);
    check(answers.size() == 0, "clear_ring_reset_waits",
          $sformatf("%0d answers while the clear waits, first %s", answers.size(), (answers.size() > 0) ? packet_text(answers[0]) : ""));

    // the node holds the write
    vti_tb.u_ring.send(packet(KIND_READ, 4'd2, REG_STATUS, 32'h0));
    vti_tb.u_ring.receive(NODE_DUT, 40, got, response);
    check(got && response == packet(KIND_ERROR, DUT_RESPONSE_HOP, REG_STATUS, 32'd1), "clear_ring_reset_taken",
          $sformatf("read while the write waits answered %0b %s", got, packet_text(response)));
  endtask

  // A write in the first slot after the ring reset waits in the crossing until the clear is
  // done, and the value that it stages is used from the next clear on.
  task automatic clear_meets_ring_reset(int round);
    logic [9:0] register;
    logic [9:0] working_register;
    logic [31:0] data;
    logic [31:0] value;
    logic [47:0] response;
    logic [47:0] answers [$];
    bit got;

    // a staged descriptor for the clear that the reset meets
    other_node_accesses($urandom_range(0, 2));
    if (round == 0) begin
      vti_tb.u_common.program_table(6, 40'h10_0800_0000, 4'd15);
      register = 10'h029;
      working_register = 10'h049;
      data = 32'h0000_0030;
    end
    else begin
      vti_tb.u_common.write(10'h02a, 32'h0000_0007);
      register = REG_FEEDBACK_ENABLE;
      working_register = REG_FEEDBACK_WORKING;
      data = {24'b0, vti_tb.staged_enable ^ 8'h40};
    end
    clear_then_ring_reset(round, packet(KIND_WRITE, 4'd2, register, data));

    // the clear ends once L2 answers, and the write is made after it
    vti_tb.u_l2.hold = 1'b0;
    vti_tb.u_l2.release_held(3);
    vti_tb.u_ring.receive(NODE_DUT, 400, got, response);
    check(got && response == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, register, data), "clear_ring_reset_answer",
          $sformatf("write after the ring reset answered %0b %s", got, packet_text(response)));
    check(!accept_watch_on && watch_count == 1 && watch_cycle > accept_watch_cycle, "clear_ring_reset_answer",
          $sformatf("write answered at cycle %0d, first quad after the clear accepted at %0d (%0b)", watch_cycle,
                    accept_watch_cycle, accept_watch_on));
    watch_on = 1'b0;
    accept_watch_on = 1'b0;
    for (int index = 0; index < 8; index++) begin
      vti_tb.working_base[index] = vti_tb.staged_base[index];
      vti_tb.working_mip[index] = vti_tb.staged_mip[index];
    end
    vti_tb.working_enable = vti_tb.staged_enable;
    vti_tb.frame++;
    vti_tb.u_quad.forget_resident();
    vti_tb.clear_pending = 1'b0;
    vti_tb.u_common.apply_write(register, data);

    // the clear that the reset met is done, and the write is staged only
    vti_tb.u_common.read(REG_STATUS, value);
    for (int field = 0; field < 3; field++) begin
      vti_tb.u_common.read(10'h048 + 10'(field), value);
    end
    vti_tb.u_common.read(register, value);
    vti_tb.u_common.read(working_register, value);
    check(value != data, "clear_ring_reset_next_clear", $sformatf("working copy reads %08h before the next clear", value));
    push_random($urandom_range(8, 16), '{6}, 40);
    while (vti_tb.u_tests_control.pending_has_table(6)) begin
      @(negedge vti_tb.core_clk);
    end
    vti_tb.u_common.clear();
    vti_tb.u_common.read(working_register, value);
    check(value == data, "clear_ring_reset_next_clear", $sformatf("working copy reads %08h after the next clear", value));
    push_random($urandom_range(8, 16), '{6}, 40);
    while (vti_tb.u_tests_control.pending_has_table(6)) begin
      @(negedge vti_tb.core_clk);
    end
    collect(answers);
    check(answers.size() == 0, "clear_ring_reset_no_answer",
          $sformatf("%0d stray answers, first %s", answers.size(), (answers.size() > 0) ? packet_text(answers[0]) : ""));
  endtask

  // second clear in the crossing
  localparam logic [39:0] SECOND_CLEAR_BASE = 40'h14_0400_0000;

  function automatic bit table_in_flight(int pt_sel);
    foreach (vti_tb.u_quad.expected[index]) begin
      if (int'(vti_tb.u_quad.expected[index].quad.pt_sel) == pt_sel) begin
        return 1'b1;
      end
    end
    return vti_tb.u_tests_control.pending_has_table(pt_sel);
  endfunction

  // The request that waits in the crossing is itself a second clear. The ring reset loses the
  // first clear's acknowledge, and the second clear runs as soon as the first is done. The
  // node holds the second write throughout, so nothing can be staged between the two clears,
  // and what was staged before the first is in use after the second. No quad may be taken
  // between the two, so the quads on table 6, the only ones waiting at the port, carry the
  // frame number of the second clear.
  task automatic second_clear_meets_ring_reset();
    logic [31:0] value;
    logic [47:0] response;
    logic [47:0] answers [$];
    logic [33:0] page;
    bit got;
    bit read_seen;
    int ack_path;
    int frame_start;
    int reads_start;
    int taken_start;
    int requests;
    int wrong_frame;
    longint ack_cycle;
    expect_t first;
    ack_path = int'(ACK_PATH_RING_CYCLES * vti_tb.ring_period_ns / vti_tb.period_ns);

    // table 6 and every select enabled, staged before the first clear
    other_node_accesses($urandom_range(0, 2));
    vti_tb.u_common.program_table(6, SECOND_CLEAR_BASE, 4'd15);
    vti_tb.u_common.write(REG_FEEDBACK_ENABLE, 32'h0000_00ff);
    frame_start = vti_tb.frame;
    clear_then_ring_reset(clear_rounds, packet(KIND_WRITE, 4'd2, REG_CONTROL, 32'h1));

    // quads on table 6 wait at the port and must see both clears
    for (int index = 0; index < 8; index++) begin
      vti_tb.working_base[index] = vti_tb.staged_base[index];
      vti_tb.working_mip[index] = vti_tb.staged_mip[index];
    end
    vti_tb.working_enable = vti_tb.staged_enable;
    vti_tb.frame += 2;
    vti_tb.u_quad.forget_resident();
    vti_tb.clear_pending = 1'b0;
    reads_start = vti_tb.u_l2.read_addresses.size();
    taken_start = vti_tb.u_feedback.taken_pages.size();
    for (int index = 0; index < 4; index++) begin
      quad_t quad;
      quad = vti_tb.u_tests_control.line_quad(6, 70 + index, 90, index % 2);
      if (index == 0) begin
        first = translate(quad, SECOND_CLEAR_BASE, 4'd15);
      end
      vti_tb.u_quad.push(quad);
    end

    // the first clear ends once L2 answers, and only the second is acknowledged
    vti_tb.u_l2.hold = 1'b0;
    vti_tb.u_l2.release_held(3);
    vti_tb.u_ring.receive(NODE_DUT, 400, got, response);
    ack_cycle = vti_tb.cycle;
    check(got && response == packet(KIND_RESPONSE, DUT_RESPONSE_HOP, REG_CONTROL, 32'h1), "second_clear_answer",
          $sformatf("second CONTROL write answered %0b %s", got, packet_text(response)));
    check(watch_count == 1 && !accept_watch_on && accept_watch_cycle >= watch_cycle - ack_path, "second_clear_answer",
          $sformatf("%0d CONTROL answers, first quad after the ring reset accepted %0d cycles before the answer left the block (%0b)",
                    watch_count, watch_cycle - accept_watch_cycle, accept_watch_on));
    watch_on = 1'b0;
    accept_watch_on = 1'b0;
    while (ready_watch_on && vti_tb.cycle < ack_cycle + 200) begin
      @(negedge vti_tb.core_clk);
    end
    $display("second clear in the crossing: qi_ready first high %0d cycles before the acknowledge reached the master",
             ack_cycle - ready_watch_cycle);
    check(!ready_watch_on && ready_watch_cycle >= ack_cycle - ack_path && ready_watch_cycle <= ack_cycle,
          "second_clear_ready_low", $sformatf("qi_ready high %0d cycles before the acknowledge of the second clear reached the master (%0b)",
                                              ack_cycle - ready_watch_cycle, ready_watch_on));
    ready_watch_on = 1'b0;

    // two frames on, with the descriptors staged before the first clear
    vti_tb.u_common.read(REG_STATUS, value);
    check(value[2:0] == 3'(frame_start + 2), "second_clear_frame",
          $sformatf("STATUS reads frame %0d after two clears from frame %0d", value[2:0], frame_start % 8));
    for (int field = 0; field < 3; field++) begin
      vti_tb.u_common.read(10'h048 + 10'(field), value);
    end
    vti_tb.u_common.read(REG_FEEDBACK_WORKING, value);
    while (table_in_flight(6)) begin
      @(negedge vti_tb.core_clk);
    end
    vti_tb.u_tests_control.wait_feedback_drained();
    read_seen = 1'b0;
    for (int index = reads_start; index < vti_tb.u_l2.read_addresses.size(); index++) begin
      read_seen = read_seen || vti_tb.u_l2.read_addresses[index] == first.address[0];
    end
    check(read_seen, "second_clear_descriptor", $sformatf("no read of line %010h from base %010h", first.address[0],
                                                          SECOND_CLEAR_BASE));
    requests = 0;
    wrong_frame = 0;
    for (int index = taken_start; index < vti_tb.u_feedback.taken_pages.size(); index++) begin
      page = vti_tb.u_feedback.taken_pages[index];
      if (page[26:24] == 3'd6) begin
        requests++;
        wrong_frame += (page[33:31] != 3'(frame_start + 2)) ? 1 : 0;
      end
    end
    check(requests > 0 && wrong_frame == 0, "second_clear_frame",
          $sformatf("%0d requests for table 6, %0d not in frame %0d", requests, wrong_frame, (frame_start + 2) % 8));
    collect(answers);
    check(answers.size() == 0, "clear_ring_reset_no_answer",
          $sformatf("%0d stray answers, first %s", answers.size(), (answers.size() > 0) ? packet_text(answers[0]) : ""));
  endtask

  task automatic both_resets();
      logic [31:0] value;
    int taken;
    longint start_cycle;
    int transfer;
    bit got;
    logic [47:0] response;
    vti_tb.u_common.start('{1, 4}, '{40'h00_0400_0000, 40'h30_0C00_0000}, '{4'd15, 4'd15});
    vti_tb.u_l2.latency_min = 50;
    vti_tb.u_l2.latency_max = 200;
    vti_tb.u_feedback.ready_percent = 50;

    // both resets in mid-traffic, then traffic again
    push_random(300, '{1, 4}, 64);
    vti_tb.u_common.core_cycles(400);
    both_reset();
    reprogram();
    push_random(150, '{1, 4}, 64);
    vti_tb.u_common.wait_idle();
    vti_tb.u_tests_control.wait_feedback_drained();
    vti_tb.u_common.check_counters();

    // length of one access from the block's ring input to its answer
    taken = vti_tb.u_ring.taken_total;
    vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, 10'h018, 32'h40));
    wait_taken(taken);
    start_cycle = vti_tb.cycle;
    vti_tb.u_ring.receive(NODE_DUT, 400, got, response);
    transfer = int'(vti_tb.cycle - start_cycle);
    vti_tb.u_common.apply_write(10'h018, 32'h40);
    $display("both resets: one ring access takes %0d core cycles, swept with both resets", transfer);

    // both resets in each cycle of the access
    for (int delay = 0; delay <= transfer; delay++) begin
      taken = vti_tb.u_ring.taken_total;
      vti_tb.u_ring.send(packet(KIND_WRITE, 4'd2, 10'h018, 32'h100 * (delay + 1)));
      wait_taken(taken);
      vti_tb.u_common.core_cycles(delay);
      both_reset();
      vti_tb.u_common.read(10'h018, value);
      check(value == 32'h0, "both_resets_no_stale_write",
            $sformatf("staged register reads %08h after both resets %0d cycles into the write", value, delay));
    end

    // normal traffic afterwards
    reprogram();
    push_random(150, '{1, 4}, 64);
    vti_tb.u_common.wait_idle();
    vti_tb.u_tests_control.wait_feedback_drained();
    vti_tb.u_common.check_counters();
  endtask

endmodule
