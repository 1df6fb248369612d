module vti_tb_ring
  import vti_tb_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic core_rst_n,
  output logic dut_in_valid,
  output logic [47:0] dut_in_data,
  input  logic dut_out_valid,
  input  logic [47:0] dut_out_data
);

  // master, two nodes ahead of the block and one behind it
  logic master_valid;
  logic [47:0] master_data;
  logic first_valid;
  logic [47:0] first_data;
  logic last_valid;
  logic [47:0] last_data;
  int node_latency = 2;

  // The block's slots carry its start fill until the power-on ring reset has acted, so the
  // node behind it takes none of them before then. The checker below still sees every slot.
  bit dut_out_known = 1'b0;

  vti_tb_ring_node u_first (
    .clk(ring_clk),
    .in_valid(master_valid),
    .in_data(master_data),
    .out_valid(first_valid),
    .out_data(first_data),
    .latency(node_latency)
  );

  vti_tb_ring_node u_second (
    .clk(ring_clk),
    .in_valid(first_valid),
    .in_data(first_data),
    .out_valid(dut_in_valid),
    .out_data(dut_in_data),
    .latency(node_latency)
  );

  vti_tb_ring_node u_last (
    .clk(ring_clk),
    .in_valid(dut_out_valid && dut_out_known),
    .in_data(dut_out_data),
    .out_valid(last_valid),
    .out_data(last_data),
    .latency(node_latency)
  );

  // master queues
  logic [47:0] transmit [$];
  bit transmit_valid [$];
  logic [47:0] received [4][$];
  logic [47:0] loop_expected [$];
  longint ring_cycle = 0;
  int responses_total = 0;

  initial begin
    master_valid = 1'b0;
    master_data = '0;
  end

  always @(negedge ring_clk) begin
    ring_cycle++;

    // returning slot
    if (last_valid) begin
      logic [1:0] kind;
      logic [3:0] hop;
      kind = last_data[47:46];
      hop = last_data[45:42];
      if (kind[1] && hop <= 4'd3) begin
        received[3 - int'(hop)].push_back(last_data);
        responses_total++;
      end
      else if (loop_expected.size() > 0) begin
        check(last_data == loop_expected[0], "ring_pass_through",
              $sformatf("got %s, expected %s", packet_text(last_data), packet_text(loop_expected[0])));
        void'(loop_expected.pop_front());
      end
      else begin
        check_bad("ring_pass_through", $sformatf("unexpected packet %s", packet_text(last_data)));
      end
    end

    // outgoing slot
    if (transmit.size() > 0) begin
      master_valid <= transmit_valid.pop_front();
      master_data <= transmit.pop_front();
    end
    else begin
      master_valid <= 1'b0;
      master_data <= {$urandom, 16'($urandom)};
    end
  end

  function automatic void send(logic [47:0] value);
    transmit.push_back(value);
    transmit_valid.push_back(1'b1);
  endfunction

  function automatic void send_empty();
    transmit.push_back({$urandom, 16'($urandom)});
    transmit_valid.push_back(1'b0);
  endfunction

  // a packet that travels the whole ring and comes back to the master
  function automatic void send_around(logic [1:0] kind, logic [3:0] hop, logic [9:0] register, logic [31:0] data);
    logic [3:0] back;
    send(packet(kind, hop, register, data));
    if (kind[1]) begin
      back = (hop > 4'd11) ? 4'd15 : hop + 4'd4;
    end
    else begin
      back = hop - 4'd4;
    end
    loop_expected.push_back(packet(kind, back, register, data));
  endfunction

  task automatic receive(input int node, input int timeout, output bit got, output logic [47:0] value);
      got = 1'b0;
    value = '0;
    for (int count = 0; count < timeout; count++) begin
      if (received[node].size() > 0) begin
        value = received[node].pop_front();
        got = 1'b1;
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic access(input int node, input logic [1:0] kind, input logic [9:0] register, input logic [31:0] data,
                        output logic [47:0] response);
      bit got;
    send(packet(kind, 4'(node), register, data));
    receive(node, 4000, got, response);
    check(got, "ring_response_arrives", $sformatf("no response from node %0d to register %03h", node, register));
    if (got) begin
      check(response[41:32] == register, "ring_response_register",
            $sformatf("node %0d answered %s for register %03h", node, packet_text(response), register));
    end
  endtask

  function automatic void flush();
    for (int node = 0; node < 4; node++) begin
      received[node].delete();
    end
  endfunction

  // Checker at the block's ring ports. Each output slot answers the input slot one ring cycle
  // earlier. A request for the block is taken, or retried when the block is busy, and a finished
  // access may use only an empty slot. Slots in the two ring cycles after the reset is released
  // may be lost, so a request taken there leaves the busy state unknown until it is answered.
  bit busy = 1'b0;
  bit busy_unknown = 1'b0;
  bit retry_maybe = 1'b0;
  int reset_low_samples = 0;
  logic [47:0] taken;
  logic [47:0] taken_maybe;
  longint taken_cycle = 0;
  longint core_reset_seen_cycle = -100;
  longint release_cycle = -100;
  longint checker_cycle = 0;
  logic [47:0] expect_data;
  bit expect_free = 1'b1;
  bit expect_skip = 1'b1;
  int taken_total = 0;
  longint last_request_cycle = -100;
  int retry_total = 0;
  int core_error_total = 0;

  // where the last answer went: ring cycles from the take, and empty slots it let pass
  int empty_since_take = 0;
  int answer_slots = 0;
  int answer_empty_before = 0;

  function automatic bit core_error_allowed();
    return !core_rst_n || checker_cycle - core_reset_seen_cycle <= 4 || taken_cycle - core_reset_seen_cycle <= 4;
  endfunction

  function automatic bit is_answer(logic [47:0] value);
    if (value[45:42] != 4'd0 || value[41:32] != taken[41:32]) begin
      return 1'b0;
    end
    if (value[47:46] == KIND_ERROR) begin
      return value[31:0] == 32'd2 && core_error_allowed();
    end
    if (value[47:46] != KIND_RESPONSE) begin
      return 1'b0;
    end
    return taken[47:46] != KIND_WRITE || value[31:0] == taken[31:0];
  endfunction

  always @(posedge ring_clk) begin
    logic [1:0] kind;
    logic [3:0] hop;
    bit lenient;
    checker_cycle++;
    if (!core_rst_n) begin
      core_reset_seen_cycle = checker_cycle;
    end

    // output slot for the previous input slot
    reset_low_samples = ring_rst_n ? 0 : reset_low_samples + 1;
    if (reset_low_samples >= RESET_ASSERT_EDGES) begin
      dut_out_known = 1'b1;
      check(!dut_out_valid, "ring_reset_quiet", $sformatf("ring_out_valid high %0d ring cycles into the ring reset with %s",
                                                          reset_low_samples - 1, packet_text(dut_out_data)));
    end
    else if (!expect_skip) begin
      if (retry_maybe) begin
        if (dut_out_valid && dut_out_data == {KIND_ERROR, 4'd0, taken_maybe[41:32], 32'd1}) begin
          expect_free = 1'b0;
          expect_data = dut_out_data;
        end
        else begin
          busy = 1'b1;
          busy_unknown = 1'b0;
          taken = taken_maybe;
          taken_cycle = checker_cycle - 1;
        end
      end
      if (expect_free) begin
        if (dut_out_valid && (busy || busy_unknown) && is_answer(dut_out_data)) begin
          if (dut_out_data[47:46] == KIND_ERROR) begin
            core_error_total++;
          end
          answer_slots = int'(checker_cycle - 1 - taken_cycle);
          answer_empty_before = empty_since_take - 1;
          busy = 1'b0;
          busy_unknown = 1'b0;
          check_ok("ring_answer");
        end
        else begin
          check(!dut_out_valid, "ring_answer", $sformatf("unexpected packet %s in an empty slot", packet_text(dut_out_data)));
        end
      end
      else begin
        check(dut_out_valid && dut_out_data == expect_data, "ring_forward",
              $sformatf("slot %s left as %s (valid %0b)", packet_text(expect_data), packet_text(dut_out_data), dut_out_valid));
      end
    end
    retry_maybe = 1'b0;
    if (!ring_rst_n) begin
      busy = 1'b0;
      busy_unknown = 1'b0;
      release_cycle = checker_cycle + 1;
    end

    // input slot
    lenient = checker_cycle - release_cycle < 2;
    kind = dut_in_data[47:46];
    hop = dut_in_data[45:42];
    expect_skip = !ring_rst_n || lenient;
    expect_free = 1'b1;
    if (dut_in_valid && !kind[1] && hop == 4'd0) begin
      last_request_cycle = checker_cycle;
    end
    if (!dut_in_valid) begin
      empty_since_take++;
    end
    if (ring_rst_n && dut_in_valid) begin
      if (kind[1]) begin
        expect_free = 1'b0;
        expect_data = {kind, (hop == 4'd15) ? 4'd15 : hop + 4'd1, dut_in_data[41:0]};
      end
      else if (hop != 4'd0) begin
        expect_free = 1'b0;
        expect_data = {kind, hop - 4'd1, dut_in_data[41:0]};
      end
      else if (busy) begin
        expect_free = 1'b0;
        expect_data = {KIND_ERROR, 4'd0, dut_in_data[41:32], 32'd1};
        retry_total++;
      end
      else if (busy_unknown || lenient) begin
        retry_maybe = busy_unknown && !lenient;
        busy_unknown = 1'b1;
        taken_maybe = dut_in_data;
        if (!retry_maybe) begin
          taken = dut_in_data;
          taken_cycle = checker_cycle;
        end
      end
      else begin
        busy = 1'b1;
        taken = dut_in_data;
        taken_cycle = checker_cycle;
        taken_total++;
        empty_since_take = 0;
      end
    end
  end

endmodule
