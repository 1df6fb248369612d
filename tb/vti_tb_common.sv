module vti_tb_common;
  import vti_tb_pkg::*;

  int retries_total = 0;

  task automatic core_cycles(int count);
        repeat (count) @(posedge vti_tb.core_clk);
  endtask

  task automatic ring_cycles(int count);
        repeat (count) @(posedge vti_tb.ring_clk);
  endtask

  // core reset pin
  task automatic core_reset_assert();
        @(negedge vti_tb.core_clk);
    #(0.1);
    vti_tb.core_rst_n = 1'b0;
    vti_tb.core_reset_pin = 1'b1;
    vti_tb.core_reset_recent = 1'b1;
    vti_tb.core_reset_assert_cycle = vti_tb.cycle;
    core_model_reset();
  endtask

  // The power-on reset runs this too, so that the model starts at the reset values and not at the simulator's fill.
  function automatic void core_model_reset();
    vti_tb.u_quad.core_reset();
    vti_tb.u_l2.core_reset();
    vti_tb.u_feedback.core_reset();
    for (int index = 0; index < 8; index++) begin
      vti_tb.staged_base[index] = '0;
      vti_tb.working_base[index] = '0;
      vti_tb.staged_mip[index] = '0;
      vti_tb.working_mip[index] = '0;
    end
    vti_tb.staged_enable = 8'hff;
    vti_tb.working_enable = 8'hff;
    vti_tb.frame = 0;
    vti_tb.clear_pending = 1'b0;
  endfunction

  task automatic core_reset_release();
        @(negedge vti_tb.core_clk);
    #(0.1);
    vti_tb.core_rst_n = 1'b1;
    vti_tb.core_reset_pin = 1'b0;
    vti_tb.core_release_cycle = vti_tb.cycle;
    vti_tb.core_reads_allowed_cycle = vti_tb.cycle + 512;
  endtask

  // the pin is low for exactly length rising edges
  task automatic core_reset(int length = CORE_RESET_CYCLES);
        core_reset_assert();
    core_cycles(length);
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
        @(negedge vti_tb.ring_clk);
    vti_tb.ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
        @(negedge vti_tb.ring_clk);
    vti_tb.ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length = RING_RESET_CYCLES);
        ring_reset_assert();
    ring_cycles(length);
    ring_reset_release();
  endtask

  // register model
  function automatic void expected_read(logic [9:0] register, output bit known, output logic [31:0] value,
                                        output logic [31:0] mask);
    int index;
    index = int'(register[4:2] + 3'd4);
    known = 1'b1;
    mask = 32'hffff_ffff;
    value = 32'h0;
    if (register == REG_ID) begin
      value = ID_EXPECTED;
    end
    else if (register == REG_STATUS) begin
      value = 32'(vti_tb.frame % 8);
      mask = 32'h0000_0007;
    end
    else if (register == REG_CONFIG) begin
      known = 1'b0;
    end
    else if (register == REG_FEEDBACK_ENABLE) begin
      value = {24'b0, vti_tb.staged_enable};
    end
    else if (register == REG_FEEDBACK_WORKING) begin
      value = {24'b0, vti_tb.working_enable};
    end
    else if (register >= 10'h010 && register < 10'h030 && register[1:0] != 2'd3) begin
      case (register[1:0])
        2'd0: value = vti_tb.staged_base[index][31:0];
        2'd1: value = {24'b0, vti_tb.staged_base[index][39:32]};
        default: value = {28'b0, vti_tb.staged_mip[index]};
      endcase
    end
    else if (register >= 10'h030 && register < 10'h050 && register[1:0] != 2'd3) begin
      case (register[1:0])
        2'd0: value = vti_tb.working_base[index][31:0];
        2'd1: value = {24'b0, vti_tb.working_base[index][39:32]};
        default: value = {28'b0, vti_tb.working_mip[index]};
      endcase
    end
    else if (register >= REG_COUNTER && register < REG_COUNTER + 8) begin
      known = 1'b0;
    end
  endfunction

  function automatic void apply_write(logic [9:0] register, logic [31:0] data);
    int index;
    index = int'(register[4:2] + 3'd4);
    if (register == REG_FEEDBACK_ENABLE) begin
      vti_tb.staged_enable = data[7:0];
    end
    if (register >= 10'h010 && register < 10'h030) begin
      case (register[1:0])
        2'd0: vti_tb.staged_base[index][31:0] = data;
        2'd1: vti_tb.staged_base[index][39:32] = data[7:0];
        2'd2: vti_tb.staged_mip[index] = data[3:0];
        default: ;
      endcase
    end
  endfunction

  // One access to the block, repeated while it is answered with retry. Status 0 is done,
  // 2 is the core in reset, 3 is no answer.
  task automatic access(logic [1:0] kind, logic [9:0] register, logic [31:0] data, output int status,
                        output logic [47:0] response);
        status = 3;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      vti_tb.u_ring.access(NODE_DUT, kind, register, data, response);
      if (response[47:46] == KIND_ERROR && response[31:0] == 32'd1) begin
        retries_total++;
        ring_cycles(1);
        continue;
      end
      if (response[47:46] == KIND_RESPONSE) begin
        status = 0;
      end
      else if (response[47:46] == KIND_ERROR && response[31:0] == 32'd2) begin
        status = 2;
      end
      return;
    end
  endtask

  task automatic serve_write(logic [9:0] register, logic [31:0] data, output int status);
        logic [47:0] response;
    access(KIND_WRITE, register, data, status, response);
    if (status == 0) begin
      check(response[31:0] == data, "ring_write_response",
            $sformatf("write of %08h to %03h answered %s", data, register, packet_text(response)));
      apply_write(register, data);
    end
  endtask

  task automatic serve_read(logic [9:0] register, output logic [31:0] data);
        int status;
    logic [47:0] response;
    bit known;
    logic [31:0] value;
    logic [31:0] mask;
    access(KIND_READ, register, 32'($urandom), status, response);
    data = response[31:0];
    check(status == 0, "ring_read_done", $sformatf("read of %03h ended with status %0d", register, status));
    expected_read(register, known, value, mask);
    if (status == 0 && known) begin
      check((data & mask) == (value & mask), "ring_read_value",
            $sformatf("register %03h reads %08h, expected %08h under mask %08h", register, data, value, mask));
    end
  endtask


  // frame clear, with quads allowed meanwhile only on tables that it does not change
  task automatic serve_frame_clear(output int status);
        vti_tb.clear_pending = 1'b1;
    vti_tb.u_quad.forget_resident();
    serve_write(REG_CONTROL, 32'h1, status);
    if (status == 0) begin
      for (int index = 0; index < 8; index++) begin
        vti_tb.working_base[index] = vti_tb.staged_base[index];
        vti_tb.working_mip[index] = vti_tb.staged_mip[index];
      end
      vti_tb.working_enable = vti_tb.staged_enable;
      vti_tb.frame++;
      vti_tb.u_quad.forget_resident();
    end
    vti_tb.clear_pending = 1'b0;
  endtask


  task automatic wait_ready(int limit = 3000);
        int count;
    count = 0;
    while (!(vti_tb.qi_ready === 1'b1) && count < limit) begin
      @(posedge vti_tb.core_clk);
      count++;
    end
    check(vti_tb.qi_ready === 1'b1, "ready_after_reset", $sformatf("qi_ready still low %0d cycles after the reset",
                                                                   vti_tb.cycle - vti_tb.core_release_cycle));
    if (count > 0) begin
      $display("qi_ready high %0d cycles after the core reset pin rose", vti_tb.cycle - vti_tb.core_release_cycle);
    end
  endtask

  task automatic wait_idle(int limit = 6000);
        int count;
    count = 0;
    while (!(vti_tb.u_quad.idle() && vti_tb.u_l2.live_count() == 0) && count < limit) begin
      @(posedge vti_tb.core_clk);
      count++;
    end
    check(vti_tb.u_quad.idle(), "quads_complete",
          $sformatf("%0d quads still outstanding after %0d cycles", vti_tb.u_quad.expected.size(), limit));
    core_cycles(4);
  endtask

  // reset both domains and set up the tables that a run uses
  task automatic start(int tables [$], logic [39:0] bases [$], logic [3:0] mips [$]);
        logic [31:0] value;
    ring_reset_release_after_start();
    core_cycles(CORE_RESET_CYCLES);
    core_reset_release();
    ring_cycles(3);
    read(REG_CONFIG, value);
    vti_tb.mq_entries = int'(value[4:0]);
    vti_tb.u_l2.id_limit = vti_tb.mq_entries;
    check(value[4:0] >= 5'd16 && value[4:0] <= 5'd28 && value[31:5] == 27'b0, "config_mq_entries",
          $sformatf("CONFIG reads %08h", value));
    read(REG_ID, value);
    foreach (tables[index]) begin
      program_table(tables[index], bases[index], mips[index]);
    end
    wait_ready();
    clear();
  endtask

  task automatic ring_reset_release_after_start();
        fork
      begin
        ring_cycles(RING_RESET_CYCLES);
        ring_reset_release();
      end
    join_none
  endtask

  // counters against what the bench saw since the core reset
  task automatic serve_counters(bit feedback_drained);
        logic [31:0] counter [8];
    for (int index = 0; index < 8; index++) begin
      serve_read(REG_COUNTER + 10'(index), counter[index]);
    end
    $display("counters: quads %0d lookups %0d hits %0d reads %0d merges %0d pushes %0d drops %0d stalls %0d",
             counter[0], counter[1], counter[2], counter[3], counter[4], counter[5], counter[6], counter[7]);
    check(counter[0] == 32'(vti_tb.u_quad.accepted), "counter_quads",
          $sformatf("0x080 reads %0d, %0d quads accepted", counter[0], vti_tb.u_quad.accepted));
    check(counter[1] == 32'(vti_tb.u_quad.lookups), "counter_lookups",
          $sformatf("0x081 reads %0d, %0d lookups", counter[1], vti_tb.u_quad.lookups));
    check(counter[3] == 32'(vti_tb.u_l2.reads_since_reset), "counter_reads",
          $sformatf("0x083 reads %0d, %0d L2 reads", counter[3], vti_tb.u_l2.reads_since_reset));
    check(counter[2] + counter[3] + counter[4] == counter[1], "counter_balance",
          "hits, reads and merges do not add up to the lookups");
    if (feedback_drained) begin
      check(counter[5] == 32'(vti_tb.u_feedback.requests_since_reset), "counter_feedback",
            $sformatf("0x085 reads %0d, %0d requests taken", counter[5], vti_tb.u_feedback.requests_since_reset));
    end
    check(counter[7] == 32'(vti_tb.u_quad.stall_cycles), "counter_stalls",
          $sformatf("0x087 reads %0d, %0d stall cycles", counter[7], vti_tb.u_quad.stall_cycles));
  endtask

  task automatic serve_status_idle();
        logic [31:0] value;
    serve_read(REG_STATUS, value);
    check(value[9:8] == 2'b11, "status_idle", $sformatf("STATUS reads %08h with nothing outstanding", value));
  endtask

  // Register accesses are served by one process, so that the many calls from the runs stay
  // small after Verilator inlines them.
  localparam int OPERATION_READ = 0;
  localparam int OPERATION_WRITE = 1;
  localparam int OPERATION_CLEAR = 2;
  localparam int OPERATION_COUNTERS = 3;
  localparam int OPERATION_STATUS = 4;

  bit request = 1'b0;
  int request_operation;
  logic [9:0] request_register;
  logic [31:0] request_data;
  bit request_flag;
  int result_status;
  logic [31:0] result_data;

  always begin
    wait (request);
    case (request_operation)
      OPERATION_READ: serve_read(request_register, result_data);
      OPERATION_WRITE: serve_write(request_register, request_data, result_status);
      OPERATION_CLEAR: serve_frame_clear(result_status);
      OPERATION_COUNTERS: serve_counters(request_flag);
      default: serve_status_idle();
    endcase
    request = 1'b0;
  end

  task automatic call(int operation, logic [9:0] register, logic [31:0] data, bit flag);
    wait (!request);
    request_operation = operation;
    request_register = register;
    request_data = data;
    request_flag = flag;
    request = 1'b1;
    wait (!request);
  endtask

  task automatic read(logic [9:0] register, output logic [31:0] data);
    call(OPERATION_READ, register, 32'h0, 1'b0);
    data = result_data;
  endtask

  task automatic reg_write(logic [9:0] register, logic [31:0] data, output int status);
    call(OPERATION_WRITE, register, data, 1'b0);
    status = result_status;
  endtask

  task automatic write(logic [9:0] register, logic [31:0] data);
    call(OPERATION_WRITE, register, data, 1'b0);
    check(result_status == 0, "ring_write_done", "a write was not done");
  endtask

  task automatic program_table(int index, logic [39:0] base, logic [3:0] last_mip);
    write(10'h010 + 10'(4 * index), base[31:0]);
    write(10'h011 + 10'(4 * index), {24'b0, base[39:32]});
    write(10'h012 + 10'(4 * index), {28'b0, last_mip});
  endtask

  task automatic frame_clear(output int status);
    call(OPERATION_CLEAR, 10'h0, 32'h0, 1'b0);
    status = result_status;
  endtask

  task automatic clear();
    call(OPERATION_CLEAR, 10'h0, 32'h0, 1'b0);
    check(result_status == 0, "frame_clear_done", "a frame clear was not done");
  endtask

  task automatic check_counters(bit feedback_drained = 1'b1);
    call(OPERATION_COUNTERS, 10'h0, 32'h0, feedback_drained);
  endtask

  task automatic check_status_idle();
    call(OPERATION_STATUS, 10'h0, 32'h0, 1'b0);
  endtask

endmodule
