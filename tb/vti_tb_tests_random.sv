module vti_tb_tests_random;
  import vti_tb_pkg::*;

  bit ring_traffic_on = 1'b0;

  // hot pages, single pages and random coordinates mixed
  function automatic quad_t random_quad(int tables [$]);
    quad_t quad;
    int table_index;
    logic [3:0] mip;
    int mode;
    table_index = tables[$urandom_range(0, tables.size() - 1)];
    quad.pt_sel = 3'(table_index);
    quad.lod = ($urandom_range(0, 7) == 0) ? 8'($urandom) : {4'($urandom_range(0, 1)), 4'($urandom)};
    mip = request_mip(quad.lod, vti_tb.working_mip[table_index]);
    mode = $urandom_range(0, 19);
    for (int pixel = 0; pixel < 4; pixel++) begin
      int bank;
      int line_x;
      int line_y;
      bank = $urandom_range(0, 7);
      line_x = 16 * $urandom_range(0, 7);
      line_y = 0;
      if (mode < 16) begin
        quad.u[pixel] = coordinate(line_page_x(line_x, bank), mip, 24'($urandom));
        quad.v[pixel] = coordinate(line_page_y(line_y, bank), mip, 24'($urandom));
      end
      else if (mode < 19) begin
        quad.u[pixel] = (pixel == 0) ? 24'($urandom) : quad.u[0] + 24'(pixel % 2);
        quad.v[pixel] = (pixel == 0) ? 24'($urandom) : quad.v[0] + 24'(pixel / 2);
      end
      else begin
        quad.u[pixel] = 24'($urandom);
        quad.v[pixel] = 24'($urandom);
      end
    end
    return quad;
  endfunction

  task automatic push_quads(int count, int tables [$]);
      for (int index = 0; index < count; index++) begin
      vti_tb.u_quad.push(random_quad(tables), ($urandom_range(0, 7) == 0) ? $urandom_range(1, 5) : 0);
    end
  endtask

  // accesses to the other nodes pass through the block meanwhile
  task automatic ring_traffic();
      logic [47:0] response;
    while (ring_traffic_on) begin
      int node;
      node = ($urandom_range(0, 1) == 0) ? NODE_FIRST : NODE_LAST;
      vti_tb.u_ring.access(node, 2'($urandom_range(0, 1)), 10'($urandom_range(0, 15)), $urandom, response);
      vti_tb.u_common.ring_cycles($urandom_range(0, 10));
    end
  endtask

  function automatic bit neutral(int table_index);
    return vti_tb.staged_base[table_index] == vti_tb.working_base[table_index]
           && vti_tb.staged_mip[table_index] == vti_tb.working_mip[table_index]
           && vti_tb.staged_enable[table_index] == vti_tb.working_enable[table_index];
  endfunction

  task automatic random();
      int tables [$] = '{0, 2, 3, 5, 7};
    int neutral_tables [$];
    logic [39:0] bases [$];
    logic [3:0] mips [$];
    bit clearing;
    bases = '{40'h00_8000_0000, 40'h10_0400_0000, 40'h30_0C00_0000, {4'(4 + vti_tb.seed), 10'($urandom), 26'b0},
              40'h20_0800_0000};
    mips = '{4'd15, 4'($urandom_range(4, 15)), 4'($urandom_range(0, 15)), 4'd15, 4'($urandom_range(1, 15))};
    vti_tb.u_common.start(tables, bases, mips);
    vti_tb.u_l2.latency_min = $urandom_range(10, 30);
    vti_tb.u_l2.latency_max = $urandom_range(60, 200);
    vti_tb.u_l2.ready_percent = 80;
    vti_tb.u_l2.in_order = vti_tb.seed % 2 == 0;
    vti_tb.u_feedback.ready_percent = 60;
    ring_traffic_on = 1'b1;
    fork
      ring_traffic();
    join_none

    // old descriptors stay in use while new ones are staged
    push_quads(300, tables);
    vti_tb.u_common.core_cycles(300);
    vti_tb.u_common.write(10'h024, {$urandom_range(0, 63) << 26});
    vti_tb.u_common.write(10'h025, {24'b0, 4'(4 + vti_tb.seed), 4'($urandom)});
    vti_tb.u_common.write(10'h01e, {28'b0, 4'($urandom_range(0, 15))});
    vti_tb.u_common.write(REG_FEEDBACK_ENABLE, {24'($urandom), 8'($urandom) | 8'b1000_0101});
    $display("random: feedback enable %02h staged for the next frame", vti_tb.staged_enable);
    push_quads(300, tables);

    // frame clear in mid-traffic, with quads meanwhile on the tables it leaves alone
    while (vti_tb.u_quad.pending.size() > 0) begin
      @(negedge vti_tb.core_clk);
    end
    foreach (tables[index]) begin
      if (neutral(tables[index])) begin
        neutral_tables.push_back(tables[index]);
      end
    end
    clearing = 1'b1;
    fork
      begin
        vti_tb.u_common.clear();
        clearing = 1'b0;
      end
      while (clearing) begin
        if (vti_tb.u_quad.pending.size() < 2) begin
          vti_tb.u_quad.push(random_quad(neutral_tables));
        end
        @(negedge vti_tb.core_clk);
      end
    join

    // new frame, and for the second seed a core reset in mid-traffic
    push_quads(300, tables);
    if (vti_tb.seed == 2) begin
      vti_tb.u_common.core_cycles(400);
      ring_traffic_on = 1'b0;
      vti_tb.u_common.ring_cycles(40);
      vti_tb.u_ring.flush();
      vti_tb.u_common.core_reset();
      vti_tb.u_common.program_table(0, bases[0], mips[0]);
      vti_tb.u_common.program_table(2, bases[1], mips[1]);
      vti_tb.u_common.wait_ready();
      vti_tb.u_common.clear();
      push_quads(200, '{0, 2});
    end
    vti_tb.u_common.wait_idle(20000);
    ring_traffic_on = 1'b0;
    vti_tb.u_tests_control.wait_feedback_drained();
    vti_tb.u_common.ring_cycles(40);
    vti_tb.u_common.check_counters();
    vti_tb.u_common.check_status_idle();
  endtask

endmodule
