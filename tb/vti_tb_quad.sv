module vti_tb_quad
  import vti_tb_pkg::*;
(
  input  logic core_clk,
  output logic qi_valid,
  input  logic qi_ready,
  output logic [95:0] qi_u,
  output logic [95:0] qi_v,
  output logic [7:0] qi_lod,
  output logic [2:0] qi_pt_sel,
  input  logic fo_valid,
  input  logic [239:0] fo_data
);

  // lines count as resident this long after their response, so that every fill is written
  localparam int RESIDENT_DELAY = 128;

  // driver
  quad_t pending [$];
  int pending_gap [$];
  int gap_left = 0;
  bit presenting = 1'b0;
  bit hold_valid = 1'b0;

  // scoreboard
  expect_t expected [$];
  int nonqualifying_ahead = 0;
  int wanted [logic [39:0]];
  longint resident_since [logic [39:0]];
  logic [23:0] set_lines [int][$];
  logic [23:0] address_line [logic [39:0]];

  // results
  int accepted = 0;
  int lookups = 0;
  int outputs = 0;
  int stall_cycles = 0;
  int qualifying_count = 0;
  int latency_max = 0;
  int collision_low_left = 0;
  int collision_k = 0;
  longint last_accept_cycle = 0;
  longint last_output_cycle = 0;
  longint near_fill_count = 0;
  longint last_fill_cycle = -1000;

  initial begin
    qi_valid = 1'b0;
    qi_u = '0;
    qi_v = '0;
    qi_lod = '0;
    qi_pt_sel = '0;
  end

  function automatic void push(quad_t quad, int gap = 0);
    pending.push_back(quad);
    pending_gap.push_back(gap);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !presenting && expected.size() == 0;
  endfunction

  function automatic bit line_wanted(logic [39:0] address);
    return wanted.exists(address) && wanted[address] > 0;
  endfunction

  function automatic void forget_resident();
    resident_since.delete();
    set_lines.delete();
  endfunction

  function automatic void line_returned(logic [39:0] address);
    logic [23:0] line_key;
    int set;
    bit known;
    logic [23:0] members [$];
    if (!address_line.exists(address)) begin
      return;
    end
    line_key = address_line[address];
    set = int'(line_set(line_key));
    resident_since[address] = vti_tb.cycle;
    last_fill_cycle = vti_tb.cycle;
    known = 1'b0;
    if (set_lines.exists(set)) begin
      members = set_lines[set];
    end
    foreach (members[index]) begin
      if (members[index] == line_key) begin
        known = 1'b1;
      end
    end
    if (!known) begin
      members.push_back(line_key);
      set_lines[set] = members;
    end
  endfunction

  function automatic bit resident(logic [23:0] line_key, logic [39:0] address);
    int set;
    set = int'(line_set(line_key));
    if (!resident_since.exists(address) || vti_tb.cycle - resident_since[address] < RESIDENT_DELAY) begin
      return 1'b0;
    end
    return set_lines.exists(set) && set_lines[set].size() <= 2;
  endfunction

  // quads in flight are lost with a core reset
  function automatic void core_reset();
    pending.delete();
    pending_gap.delete();
    expected.delete();
    wanted.delete();
    presenting = 1'b0;
    gap_left = 0;
    nonqualifying_ahead = 0;
    collision_low_left = 0;
    forget_resident();
    accepted = 0;
    lookups = 0;
    stall_cycles = 0;
  endfunction

  function automatic void accept(quad_t quad);
    expect_t item;
    int table_index;
    bit all_resident;
    table_index = int'(quad.pt_sel);
    if (vti_tb.clear_pending) begin
      check(vti_tb.staged_base[table_index] == vti_tb.working_base[table_index]
            && vti_tb.staged_mip[table_index] == vti_tb.working_mip[table_index]
            && vti_tb.staged_enable[table_index] == vti_tb.working_enable[table_index], "bench_neutral_quads",
            $sformatf("quad on table %0d accepted during a frame clear that changes it", table_index));
    end
    item = translate(quad, vti_tb.working_base[table_index], vti_tb.working_mip[table_index]);
    item.accept_cycle = vti_tb.cycle;

    // a disabled select makes no candidate
    for (int lane = 0; lane < 4; lane++) begin
      item.candidate[lane] = item.candidate[lane] && vti_tb.working_enable[table_index];
    end
    item.frame_low = vti_tb.frame;
    item.frame_high = vti_tb.clear_pending ? vti_tb.frame + 1 : vti_tb.frame;

    all_resident = !vti_tb.clear_pending;
    for (int lane = 0; lane < item.lookups; lane++) begin
      logic [39:0] address;
      address = item.address[lane];
      wanted[address] = wanted.exists(address) ? wanted[address] + 1 : 1;
      address_line[address] = item.line_key[lane];
      if (!resident(item.line_key[lane], address)) begin
        all_resident = 1'b0;
      end
    end
    item.qualifying = all_resident && nonqualifying_ahead == 0;
    if (!item.qualifying) begin
      nonqualifying_ahead++;
    end
    if (item.qualifying && vti_tb.cycle - last_fill_cycle < 40) begin
      near_fill_count++;
    end

    expected.push_back(item);
    vti_tb.u_feedback.add_quad(item);
    accepted++;
    lookups += item.lookups;
    last_accept_cycle = vti_tb.cycle;
    collision_low_left = item.collisions;
    collision_k = item.collisions;
  endfunction

  function automatic void retire(expect_t item);
    int latency;
    latency = int'(vti_tb.cycle - 1 - item.accept_cycle);
    for (int lane = 0; lane < item.lookups; lane++) begin
      wanted[item.address[lane]]--;
    end
    if (!item.qualifying) begin
      nonqualifying_ahead--;
    end
    check(fo_data === item.data, "output_data",
          $sformatf("quad accepted at %0d table %0d mip %0d: fo_data %060h, expected %060h", item.accept_cycle,
                    item.quad.pt_sel, item.mip, fo_data, item.data));
    check(latency >= HIT_LATENCY + item.collisions, "output_latency_minimum",
          $sformatf("quad accepted at %0d left after %0d cycles", item.accept_cycle, latency));
    if (item.qualifying) begin
      check(latency == HIT_LATENCY + item.collisions, "hit_latency",
            $sformatf("all-hit quad accepted at %0d with k %0d left after %0d cycles, expected %0d", item.accept_cycle,
                      item.collisions, latency, HIT_LATENCY + item.collisions));
      qualifying_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    outputs++;
    last_output_cycle = vti_tb.cycle;
  endfunction

  // sample at the edge
  always @(posedge core_clk) begin
    if (vti_tb.core_reset_pin || vti_tb.core_reset_recent) begin
      if (vti_tb.core_reset_pin && vti_tb.cycle >= vti_tb.core_reset_assert_cycle + RESET_ASSERT_EDGES) begin
        check(!qi_ready && !fo_valid, "reset_outputs_low", "qi_ready or fo_valid high during core reset");
      end
    end
    else begin
      if (collision_low_left > 0) begin
        check(!qi_ready, "qi_ready_collision", $sformatf("qi_ready high within %0d cycles of a quad with k %0d",
                                                          collision_k, collision_k));
        collision_low_left--;
      end
      if (qi_valid && !qi_ready && vti_tb.cycle >= vti_tb.core_release_cycle + 2) begin
        stall_cycles++;
      end
      if (qi_valid && qi_ready) begin
        accept(pending[0]);
        void'(pending.pop_front());
        void'(pending_gap.pop_front());
        presenting = 1'b0;
      end
      if (fo_valid) begin
        if (expected.size() == 0) begin
          check_bad("output_order", $sformatf("fo_valid with no quad outstanding, fo_data %060h", fo_data));
        end
        else begin
          retire(expected.pop_front());
        end
      end
    end
  end

  // drive between the edges
  always @(negedge core_clk) begin
    #(0.1);
    if (!presenting && pending.size() > 0 && !hold_valid) begin
      if (gap_left == 0) begin
        gap_left = pending_gap[0] + 1;
      end
      gap_left--;
      if (gap_left == 0) begin
        presenting = 1'b1;
      end
    end
    if (presenting) begin
      qi_valid <= 1'b1;
      qi_u <= pending[0].u;
      qi_v <= pending[0].v;
      qi_lod <= pending[0].lod;
      qi_pt_sel <= pending[0].pt_sel;
    end
    else begin
      qi_valid <= 1'b0;
      qi_u <= {3{$urandom}};
      qi_v <= {3{$urandom}};
      qi_lod <= 8'($urandom);
      qi_pt_sel <= 3'($urandom);
    end
  end

endmodule
