module vti_tb_l2
  import vti_tb_pkg::*;
(
  input  logic core_clk,
  input  logic l2_req_valid,
  output logic l2_req_ready,
  input  logic [39:0] l2_req_addr,
  input  logic [4:0] l2_req_id,
  output logic l2_rsp_valid,
  input  logic l2_rsp_ready,
  output logic [255:0] l2_rsp_data,
  output logic [4:0] l2_rsp_id
);

  typedef struct {
    logic [39:0] address;
    logic [4:0] id;
    longint issued;
    longint due;
    bit stale;
    bit spurious;
    bit released;
    logic [255:0] data;
  } read_t;

  // settings
  int latency_min = 20;
  int latency_max = 60;
  int ready_percent = 100;
  bit in_order = 1'b0;
  bit hold = 1'b0;
  int id_limit = 24;

  // state
  read_t outstanding [$];
  read_t presented;
  bit presenting = 1'b0;
  int outstanding_max = 0;
  int reads_of [logic [39:0]];
  longint read_cycle_of [logic [39:0]];
  int reads_total = 0;
  int reads_since_reset = 0;
  int responses_total = 0;
  longint last_response_cycle = 0;
  longint last_read_cycle = 0;
  bit request_waiting = 1'b0;
  logic [39:0] waiting_address;
  logic [4:0] waiting_id;
  logic [4:0] read_ids [$];
  logic [39:0] read_addresses [$];

  initial begin
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_data = '0;
    l2_rsp_id = '0;
  end

  function automatic int live_count();
    int count;
    count = 0;
    foreach (outstanding[index]) begin
      if (!outstanding[index].stale && !outstanding[index].spurious) begin
        count++;
      end
    end
    if (presenting && !presented.stale && !presented.spurious) begin
      count++;
    end
    return count;
  endfunction

  function automatic bit id_busy(logic [4:0] id);
    foreach (outstanding[index]) begin
      if (!outstanding[index].stale && !outstanding[index].spurious && outstanding[index].id == id) begin
        return 1'b1;
      end
    end
    return presenting && !presented.stale && !presented.spurious && presented.id == id;
  endfunction

  function automatic bit address_busy(logic [39:0] address);
    foreach (outstanding[index]) begin
      if (!outstanding[index].stale && !outstanding[index].spurious && outstanding[index].address == address) begin
        return 1'b1;
      end
    end
    return presenting && !presented.stale && !presented.spurious && presented.address == address;
  endfunction

  function automatic void clear_counts();
    reads_of.delete();
    reads_total = 0;
    outstanding_max = 0;
  endfunction

  // reads made before a core reset come back late, within the fabric's response time
  function automatic void core_reset();
    foreach (outstanding[index]) begin
      longint latest;
      outstanding[index].stale = 1'b1;
      latest = outstanding[index].issued + L2_MAX_RESPONSE - 24;
      outstanding[index].due = vti_tb.cycle + 40 + longint'($urandom_range(0, 400));
      if (outstanding[index].due > latest) begin
        outstanding[index].due = latest;
      end
    end
    if (presenting) begin
      presented.stale = 1'b1;
    end
    request_waiting = 1'b0;
    reads_since_reset = 0;
  endfunction

  // a response whose ID has no outstanding read
  function automatic void inject(logic [4:0] id);
    read_t read;
    read.address = 40'hA5_0000_0000 ^ {35'b0, id};
    read.id = id;
    read.issued = vti_tb.cycle;
    read.due = vti_tb.cycle;
    read.stale = 1'b0;
    read.spurious = 1'b1;
    read.released = 1'b0;
    read.data = table_line(read.address) ^ {8{32'hffff_ffff}};
    outstanding.push_back(read);
  endfunction

  // held reads return in a random order, one every spacing cycles from now
  function automatic void release_held(int spacing);
    int order [$];
    foreach (outstanding[index]) begin
      order.push_back(index);
    end
    order.shuffle();
    foreach (order[position]) begin
      outstanding[order[position]].due = vti_tb.cycle + 2 + longint'(position * spacing);
    end
  endfunction

  // the held reads of a quad's lines, one every spacing cycles from now
  function automatic void release_quad(expect_t quad, int spacing);
    int position;
    position = 0;
    foreach (outstanding[index]) begin
      bit hit;
      hit = 1'b0;
      for (int lane = 0; lane < quad.lookups; lane++) begin
        hit = hit || outstanding[index].address == quad.address[lane];
      end
      if (hit && !outstanding[index].stale && !outstanding[index].spurious) begin
        outstanding[index].due = vti_tb.cycle + 2 + longint'(position * spacing);
        outstanding[index].released = 1'b1;
        position++;
      end
    end
  endfunction

  // the held read of one line, delay cycles from now
  function automatic void release_line(logic [39:0] address, int delay);
    foreach (outstanding[index]) begin
      if (outstanding[index].address == address && !outstanding[index].stale && !outstanding[index].spurious) begin
        outstanding[index].due = vti_tb.cycle + longint'(delay);
        outstanding[index].released = 1'b1;
      end
    end
  endfunction

  function automatic int pick();
    int chosen [$];
    foreach (outstanding[index]) begin
      if (outstanding[index].due <= vti_tb.cycle && (!hold || outstanding[index].stale || outstanding[index].spurious
                                                     || outstanding[index].released)) begin
        chosen.push_back(index);
        if (in_order) begin
          break;
        end
      end
    end
    if (chosen.size() == 0) begin
      return -1;
    end
    return chosen[$urandom_range(0, chosen.size() - 1)];
  endfunction

  // transfers
  always @(posedge core_clk) begin
    bit in_reset;
    in_reset = vti_tb.core_reset_pin;

    if (request_waiting && !in_reset && !vti_tb.core_reset_recent) begin
      check(l2_req_valid && l2_req_addr == waiting_address && l2_req_id == waiting_id, "l2_request_hold",
            $sformatf("read %010h id %0d withdrawn or changed before it was taken", waiting_address, waiting_id));
    end
    request_waiting = l2_req_valid && !l2_req_ready;
    waiting_address = l2_req_addr;
    waiting_id = l2_req_id;

    // a read that the reset overtakes is answered like the reads before it
    if (l2_req_valid && l2_req_ready && in_reset) begin
      read_t read;
      check(vti_tb.cycle < vti_tb.core_reset_assert_cycle + RESET_ASSERT_EDGES, "l2_no_read_in_drain",
            $sformatf("read %010h id %0d during reset", l2_req_addr, l2_req_id));
      read.address = l2_req_addr;
      read.id = l2_req_id;
      read.issued = vti_tb.cycle;
      read.due = vti_tb.cycle + 100;
      read.stale = 1'b1;
      read.spurious = 1'b0;
      read.released = 1'b0;
      read.data = table_line(l2_req_addr);
      outstanding.push_back(read);
    end
    else if (l2_req_valid && l2_req_ready) begin
      read_t read;
      check(!vti_tb.core_reset_recent && vti_tb.cycle >= vti_tb.core_reads_allowed_cycle, "l2_no_read_in_drain",
            $sformatf("read %010h id %0d during reset or the response drain", l2_req_addr, l2_req_id));
      check(int'(l2_req_id) < id_limit && !id_busy(l2_req_id), "l2_id_unique",
            $sformatf("read id %0d out of range or already outstanding", l2_req_id));
      check(!address_busy(l2_req_addr), "l2_line_once", $sformatf("line %010h read again while outstanding", l2_req_addr));
      check(l2_req_addr[4:0] == 5'b0 && vti_tb.u_quad.line_wanted(l2_req_addr), "l2_address",
            $sformatf("read %010h is no line of an outstanding lookup", l2_req_addr));
      read.address = l2_req_addr;
      read.id = l2_req_id;
      read.issued = vti_tb.cycle;
      read.due = vti_tb.cycle + longint'($urandom_range(latency_min, latency_max));
      read.stale = 1'b0;
      read.spurious = 1'b0;
      read.released = 1'b0;
      read.data = table_line(l2_req_addr);
      outstanding.push_back(read);
      read_cycle_of[l2_req_addr] = vti_tb.cycle;
      if (reads_of.exists(l2_req_addr)) begin
        reads_of[l2_req_addr]++;
      end
      else begin
        reads_of[l2_req_addr] = 1;
      end
      read_ids.push_back(l2_req_id);
      read_addresses.push_back(l2_req_addr);
      reads_total++;
      reads_since_reset++;
      last_read_cycle = vti_tb.cycle;
      if (live_count() > outstanding_max) begin
        outstanding_max = live_count();
      end
    end

    if (l2_rsp_valid && l2_rsp_ready) begin
      check(vti_tb.cycle - presented.issued <= L2_MAX_RESPONSE, "l2_model_response_time",
            $sformatf("the bench answered id %0d after %0d cycles", presented.id, vti_tb.cycle - presented.issued));
      if (!presented.stale && !presented.spurious) begin
        vti_tb.u_quad.line_returned(presented.address);
        responses_total++;
      end
      last_response_cycle = vti_tb.cycle;
      presenting = 1'b0;
    end
  end

  // drive between the edges
  always @(negedge core_clk) begin
    int index;
    #(0.1);
    l2_req_ready <= ($urandom_range(0, 99) < ready_percent);
    if (!presenting) begin
      index = pick();
      if (index >= 0) begin
        presented = outstanding[index];
        outstanding.delete(index);
        presenting = 1'b1;
      end
    end
    l2_rsp_valid <= presenting;
    l2_rsp_id <= presenting ? presented.id : 5'($urandom);
    l2_rsp_data <= presenting ? presented.data : {8{$urandom}};
  end

endmodule
