module vti_tb;
  import vti_tb_pkg::*;

  // ports of the block
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic qi_valid;
  logic qi_ready;
  logic [95:0] qi_u;
  logic [95:0] qi_v;
  logic [7:0] qi_lod;
  logic [2:0] qi_pt_sel;
  logic fo_valid;
  logic [239:0] fo_data;
  logic l2_req_valid;
  logic l2_req_ready;
  logic [39:0] l2_req_addr;
  logic [4:0] l2_req_id;
  logic l2_rsp_valid;
  logic l2_rsp_ready;
  logic [255:0] l2_rsp_data;
  logic [4:0] l2_rsp_id;
  logic fb_valid;
  logic fb_ready;
  logic [33:0] fb_page;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  real ring_period_ns = 5.0;
  longint watchdog_cycles = 30000;

  // cycle count and reset bookkeeping
  longint cycle = 0;
  bit core_reset_pin = 1'b1;
  bit core_reset_recent = 1'b1;
  longint core_reset_assert_cycle = 0;
  longint core_release_cycle = 0;
  longint core_reads_allowed_cycle = 1 << 30;

  // register model
  logic [39:0] staged_base [8];
  logic [39:0] working_base [8];
  logic [3:0] staged_mip [8];
  logic [3:0] working_mip [8];
  logic [7:0] staged_enable;
  logic [7:0] working_enable;
  int frame = 0;
  bit clear_pending = 1'b0;
  int mq_entries = 24;

  vti dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .qi_valid(qi_valid),
    .qi_ready(qi_ready),
    .qi_u(qi_u),
    .qi_v(qi_v),
    .qi_lod(qi_lod),
    .qi_pt_sel(qi_pt_sel),
    .fo_valid(fo_valid),
    .fo_data(fo_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_id(l2_rsp_id),
    .fb_valid(fb_valid),
    .fb_ready(fb_ready),
    .fb_page(fb_page),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  vti_tb_quad u_quad (
    .core_clk(core_clk),
    .qi_valid(qi_valid),
    .qi_ready(qi_ready),
    .qi_u(qi_u),
    .qi_v(qi_v),
    .qi_lod(qi_lod),
    .qi_pt_sel(qi_pt_sel),
    .fo_valid(fo_valid),
    .fo_data(fo_data)
  );

  vti_tb_l2 u_l2 (
    .core_clk(core_clk),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_id(l2_rsp_id)
  );

  vti_tb_feedback u_feedback (
    .core_clk(core_clk),
    .fb_valid(fb_valid),
    .fb_ready(fb_ready),
    .fb_page(fb_page)
  );

  vti_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .dut_in_valid(ring_in_valid),
    .dut_in_data(ring_in_data),
    .dut_out_valid(ring_out_valid),
    .dut_out_data(ring_out_data)
  );

  vti_tb_common u_common ();
  vti_tb_tests_path u_tests_path ();
  vti_tb_tests_control u_tests_control ();
  vti_tb_tests_reset u_tests_reset ();
  vti_tb_tests_random u_tests_random ();
  vti_tb_tests_enable u_tests_enable ();

  // both pins fall at the start, so that the resets are asserted by an edge
  initial begin
    #(0.05);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    u_common.core_model_reset();
  end

  // clocks
  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // outputs come from registers, so inputs changed between the edges must not move them
  logic [4:0] outputs_low_phase;

  always @(negedge core_clk) begin
    core_reset_recent = core_reset_pin || cycle < core_release_cycle + 3;
    outputs_low_phase = {qi_ready, fo_valid, l2_req_valid, l2_rsp_ready, fb_valid};
  end

  always @(posedge core_clk) begin
    if (cycle > 0) begin
      check(outputs_low_phase === {qi_ready, fo_valid, l2_req_valid, l2_rsp_ready, fb_valid}, "outputs_registered",
            "a core output changed between the clock edges");
    end
    if (core_reset_pin && cycle >= core_reset_assert_cycle + RESET_ASSERT_EDGES) begin
      check(!l2_req_valid && !fb_valid && !l2_rsp_ready, "reset_outputs_low",
            $sformatf("during core reset l2_req_valid %b fb_valid %b l2_rsp_ready %b, %0d cycles after assertion",
                      l2_req_valid, fb_valid, l2_rsp_ready, cycle - core_reset_assert_cycle));
    end
    if (!core_reset_recent) begin
      check(l2_rsp_ready === 1'b1, "l2_rsp_ready_high", "l2_rsp_ready low out of reset");
      if (cycle < core_release_cycle + 512) begin
        check(!qi_ready && !l2_req_valid, "drain_after_reset",
              $sformatf("qi_ready or l2_req_valid high %0d cycles after the core reset", cycle - core_release_cycle));
      end
    end
  end

  // watchdog
  initial begin
    #(1.0);
    while (cycle < watchdog_cycles) begin
      @(posedge core_clk);
    end
    check_bad("watchdog", $sformatf("run %s still going after %0d cycles", test_name, cycle));
    finish();
  end

  function automatic void finish();
    $display("run %s seed %0d: %0d cycles, %0d quads out, %0d L2 reads, %0d feedback requests, %0d ring responses",
             test_name, seed, cycle, u_quad.outputs, u_l2.reads_total, u_feedback.requests_total,
             u_ring.responses_total);
    $display("block ring port: %0d requests taken, %0d retried, %0d answered with error 2", u_ring.taken_total,
             u_ring.retry_total, u_ring.core_error_total);
    if (u_quad.expected.size() > 0) begin
      $display("oldest quad in flight accepted at %0d, table %0d; last output %0d, last accept %0d, %0d reads outstanding, last read %0d, last response %0d",
               u_quad.expected[0].accept_cycle, u_quad.expected[0].quad.pt_sel, u_quad.last_output_cycle,
               u_quad.last_accept_cycle, u_l2.live_count(), u_l2.last_read_cycle, u_l2.last_response_cycle);
    end
    check(u_quad.expected.size() == 0 && u_quad.pending.size() == 0, "all_quads_out",
          $sformatf("%0d quads accepted and not out, %0d not accepted", u_quad.expected.size(), u_quad.pending.size()));
    report_checks();
    if (error_count == 0 && check_names.size() > 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // run selection, one process per run
  initial begin
    #(0.01);
    if (test_name == "workload") begin
      u_tests_path.workload();
      finish();
    end
  end

  initial begin
    #(0.01);
    if (test_name == "latency") begin
      u_tests_path.latency();
      finish();
    end
  end

  initial begin
    #(0.01);
    if (test_name == "misses") begin
      watchdog_cycles = 60000;
      u_tests_path.misses();
      finish();
    end
  end

  initial begin
    #(0.01);
    if (test_name == "mips") begin
      u_tests_path.mips();
      finish();
    end
  end

  initial begin
    #(0.01);
    if (test_name == "feedback") begin
      u_tests_control.feedback();
      finish();
    end
  end

  initial begin
    #(0.01);
    if (test_name == "ring") begin
      u_tests_control.ring();
      finish();
    end
  end

  initial begin
    #(0.01);
    if (test_name == "core_reset") begin
      u_tests_reset.core_reset();
      finish();
    end
  end

  initial begin
    #(0.01);
    if (test_name == "ring_reset") begin
      u_tests_reset.ring_reset();
      finish();
    end
  end

  initial begin
    #(0.01);
    if (test_name == "both_resets") begin
      u_tests_reset.both_resets();
      finish();
    end
  end

  initial begin
    #(0.01);
    if (test_name == "random") begin
      watchdog_cycles = 60000;
      u_tests_random.random();
      finish();
    end
  end

  initial begin
    #(0.01);
    if (test_name == "feedback_enable") begin
      watchdog_cycles = 60000;
      u_tests_enable.feedback_enable();
      finish();
    end
  end

  initial begin
    string runs [$] = '{"workload", "latency", "misses", "mips", "feedback", "ring", "core_reset", "ring_reset",
                        "both_resets", "random", "feedback_enable"};
    bit known;
    #(0.01);
    known = 1'b0;
    foreach (runs[index]) begin
      known = known || runs[index] == test_name;
    end
    if (!known) begin
      check_bad("test_name", $sformatf("no run named %s", test_name));
      finish();
    end
  end

endmodule
