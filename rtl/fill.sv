module fill
  import vti_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,

  input  logic frame_clear_req,
  input  logic request_pending,
  input  logic pipe_empty,
  input  logic cq_empty,
  input  logic fdd_idle,
  input  logic tag_walk_busy,
  input  logic fdd_clear_busy,
  input  logic [NUM_TABLES-1:0][ADDR_W-1:0] base,
  output logic accept_enable,
  output logic tag_walk_start,
  output logic fdd_clear,
  output logic frame_clear_done,
  output logic clear_waiting,
  output logic mq_empty,

  output logic fill_req,
  output logic fill_next,
  output logic fill_op_valid,
  input  logic fill_grant,
  output logic [6:0] fill_set,
  output logic [LINE_KEY_W-1:0] fill_line_key,
  output logic [LINE_W-1:0] fill_line,

  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic [ADDR_W-1:0] l2_req_addr,
  output logic [MQ_ID_W-1:0] l2_req_id,
  input  logic l2_rsp_valid,
  output logic l2_rsp_ready,
  input  logic [LINE_W-1:0] l2_rsp_data,
  input  logic [MQ_ID_W-1:0] l2_rsp_id,

  input  logic lookup_valid,
  input  logic lookup_server,
  input  logic [NUM_LANES-1:0] lookup_miss,
  input  logic [NUM_LANES-1:0][LINE_KEY_W-1:0] lookup_line,
  input  logic [CQ_ID_W-1:0] lookup_slot,
  input  logic [2:0] marked_deferrals,
  output logic resolve_valid,
  output logic resolve_server,
  output logic [CQ_ID_W-1:0] resolve_slot,
  output logic [NUM_LANES-1:0] resolve_miss,
  output logic [NUM_LANES-1:0] resolve_deferred,
  output logic [NUM_LANES-1:0][MQ_ID_W-1:0] resolve_entry,
  output logic deferred_any,

  input  logic [MQ_ID_W-1:0] read_entry,
  input  logic read_take,
  input  logic [2:0] read_count,
  output logic [LINE_W-1:0] read_line,
  output logic [MQ_ENTRIES-1:0] line_ready,

  output logic ev_l2_read,
  output logic [2:0] ev_merges
);

  localparam int PICK_GROUP_SIZE = (MQ_ENTRIES + NUM_LANES - 1) / NUM_LANES;

  logic [MQ_ENTRIES-1:0] entry_busy;
  logic [MQ_ENTRIES-1:0] entry_open;
  logic [MQ_ENTRIES-1:0] entry_need_read;
  logic [MQ_ENTRIES-1:0] entry_fill_ready;
  logic [MQ_ENTRIES-1:0][LINE_KEY_W-1:0] entry_key;
  logic [MQ_ENTRIES-1:0][LINE_W-1:0] entry_line;
  logic [MQ_ENTRIES-1:0] entry_allocate;
  logic [MQ_ENTRIES-1:0][LINE_KEY_W-1:0] entry_allocate_key;
  logic [MQ_ENTRIES-1:0] entry_read_pick;
  logic [MQ_ENTRIES-1:0] entry_read_sent;
  logic [MQ_ENTRIES-1:0] entry_response;
  logic [MQ_ENTRIES-1:0] entry_fill_pick;
  logic [MQ_ENTRIES-1:0] entry_fill_granted;
  logic [MQ_ENTRIES-1:0][2:0] entry_increment;
  logic [MQ_ENTRIES-1:0][2:0] entry_decrement;
  logic [MQ_ENTRIES-1:0] entry_release_block;
  logic draining;

  logic [NUM_LANES-1:0] compare_direct_any;
  logic [NUM_LANES-1:0][MQ_ID_W-1:0] compare_direct_index;
  logic [MQ_ENTRIES-1:0] compare_direct_vector;
  logic [NUM_LANES-1:0][NUM_LANES-1:0] compare_forward;
  logic [NUM_LANES-1:0][1:0] compare_leader;

  logic stage2_valid;
  logic stage2_server;
  logic [CQ_ID_W-1:0] stage2_slot;
  logic [NUM_LANES-1:0] stage2_miss;
  logic [NUM_LANES-1:0][LINE_KEY_W-1:0] stage2_line;
  logic [NUM_LANES-1:0] stage2_direct_any;
  logic [NUM_LANES-1:0][MQ_ID_W-1:0] stage2_direct_index;
  logic [MQ_ENTRIES-1:0] stage2_direct_vector;
  logic [NUM_LANES-1:0][NUM_LANES-1:0] stage2_forward;
  logic [NUM_LANES-1:0][1:0] stage2_leader;
  logic stage2_clock;

  logic [NUM_LANES-1:0] resolved_deferred;
  logic [NUM_LANES-1:0] resolved_ok;
  logic [NUM_LANES-1:0] resolved_allocate;
  logic [NUM_LANES-1:0][MQ_ID_W-1:0] resolved_entry;
  logic defer_all;
  logic [NUM_LANES-1:0][LINE_KEY_W-1:0] group_key;
  logic [2:0] merge_count;
  logic decrement_valid;
  logic [MQ_ID_W-1:0] decrement_entry;
  logic [2:0] decrement_count;
  logic [2:0] deferral_count;
  logic [2:0] resolved_count;

  logic [NUM_LANES-1:0] stage3_ok;
  logic [2:0] stage3_new_deferrals;
  logic [2:0] stage3_server_resolved;
  logic [7:0] deferred_count;
  logic [7:0] deferred_older;

  logic read_pick_valid;
  logic [MQ_ID_W-1:0] read_pick_index;
  logic [LINE_INDEX_W-1:0] read_pick_line_index;
  logic [ADDR_W-6:0] read_pick_base;
  logic [LINE_KEY_W-1:0] read_grant_key;
  logic read_pick_load;
  logic read_pick_move;
  logic read_picked;
  logic [MQ_ENTRIES-1:0] read_request;
  logic read_grant_valid;
  logic [MQ_ID_W-1:0] read_grant_index;
  logic read_pick_clock;
  logic l2_req_clock;
  logic read_sent_valid;
  logic [MQ_ID_W-1:0] read_sent_index;

  logic response_valid;
  logic [MQ_ID_W-1:0] response_id;
  logic [LINE_W-1:0] response_data;
  logic response_clock;

  logic read_line_clock;

  logic fill_grant_valid;
  logic [MQ_ID_W-1:0] fill_grant_index;
  logic [MQ_ID_W-1:0] fill_index;
  logic fill_load;
  logic fill_clock;

  // entries
  for (genvar e = 0; e < MQ_ENTRIES; e++) begin : g_entry
    fill_entry u_entry (
      .core_clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .allocate(entry_allocate[e]),
      .allocate_key(entry_allocate_key[e]),
      .read_pick(entry_read_pick[e]),
      .read_sent(entry_read_sent[e]),
      .response_valid(entry_response[e]),
      .response_data(response_data),
      .fill_pick(entry_fill_pick[e]),
      .fill_granted(entry_fill_granted[e]),
      .increment(entry_increment[e]),
      .decrement(entry_decrement[e]),
      .release_block(entry_release_block[e]),
      .busy(entry_busy[e]),
      .open(entry_open[e]),
      .need_read(entry_need_read[e]),
      .fill_ready(entry_fill_ready[e]),
      .line_ready(line_ready[e]),
      .key(entry_key[e]),
      .line(entry_line[e])
    );
  end

  // miss queue compare, E6
  fill_compare u_compare (
    .lookup_miss(lookup_miss),
    .lookup_line(lookup_line),
    .entry_open(entry_open),
    .entry_key(entry_key),
    .resolve_miss(stage2_valid ? stage2_miss : '0),
    .resolve_line(stage2_line),
    .direct_any(compare_direct_any),
    .direct_index(compare_direct_index),
    .direct_vector(compare_direct_vector),
    .forward(compare_forward),
    .leader(compare_leader)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= lookup_valid;
    end
  end

  vti_clock_gate u_stage2_gate (
    .clk(core_clk),
    .enable(lookup_valid | rst),
    .test_enable(scan_en),
    .gated_clk(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_server <= lookup_server;
    stage2_slot <= lookup_slot;
    stage2_miss <= lookup_miss;
    stage2_line <= lookup_line;
    stage2_direct_any <= compare_direct_any;
    stage2_direct_index <= compare_direct_index;
    stage2_direct_vector <= compare_direct_vector;
    stage2_forward <= compare_forward;
    stage2_leader <= compare_leader;
  end

  // lookups deferred ahead of the resolving stage
  assign deferred_older = deferred_count + 8'(stage3_new_deferrals) - 8'(stage3_server_resolved);
  assign deferred_any = deferred_older != '0;

  // deferred lookups resolving are the oldest ones, so only a quad waits behind others
  assign defer_all = !stage2_server && deferred_any;

  // merge, allocate or defer
  fill_resolve u_resolve (
    .defer_all(defer_all),
    .miss(stage2_miss),
    .direct_any(stage2_direct_any),
    .direct_index(stage2_direct_index),
    .forward(stage2_forward),
    .leader(stage2_leader),
    .previous_ok(stage3_ok),
    .previous_entry(resolve_entry),
    .entry_free(~entry_busy),
    .deferred(resolved_deferred),
    .ok(resolved_ok),
    .allocate(resolved_allocate),
    .entry(resolved_entry)
  );

  // one free entry per pick group, so each group needs one allocation key
  always_comb begin
    for (int g = 0; g < NUM_LANES; g++) begin
      group_key[g] = '0;
      for (int j = 0; j < NUM_LANES; j++) begin
        if (resolved_allocate[j] && resolved_entry[j] >= MQ_ID_W'(g * PICK_GROUP_SIZE) && resolved_entry[j] < MQ_ID_W'((g + 1) * PICK_GROUP_SIZE)) begin
          group_key[g] = stage2_line[j];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      entry_allocate[e] = 1'b0;
      for (int j = 0; j < NUM_LANES; j++) begin
        if (stage2_valid && resolved_allocate[j] && resolved_entry[j] == MQ_ID_W'(e)) begin
          entry_allocate[e] = 1'b1;
        end
      end
      entry_allocate_key[e] = group_key[e / PICK_GROUP_SIZE];
    end
  end

  always_comb begin
    merge_count = '0;
    deferral_count = '0;
    resolved_count = '0;
    for (int j = 0; j < NUM_LANES; j++) begin
      merge_count = merge_count + 3'(resolved_ok[j] && !resolved_allocate[j]);
      deferral_count = deferral_count + 3'(resolved_deferred[j]);
      resolved_count = resolved_count + 3'(resolved_ok[j]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      resolve_valid <= 1'b0;
      stage3_ok <= '0;
      stage3_new_deferrals <= '0;
      stage3_server_resolved <= '0;
      ev_merges <= '0;
    end else begin
      resolve_valid <= stage2_valid;
      stage3_ok <= stage2_valid ? resolved_ok : '0;
      stage3_new_deferrals <= '0;
      stage3_server_resolved <= '0;
      ev_merges <= '0;
      if (stage2_valid) begin
        ev_merges <= merge_count;
        if (stage2_server) begin
          stage3_server_resolved <= resolved_count;
        end else begin
          stage3_new_deferrals <= deferral_count;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    resolve_server <= stage2_server;
    resolve_slot <= stage2_slot;
    resolve_miss <= stage2_miss;
    resolve_deferred <= resolved_deferred;
    resolve_entry <= resolved_entry;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      deferred_count <= '0;
    end else begin
      deferred_count <= deferred_older + 8'(marked_deferrals);
    end
  end

  // a read at the head lowers the count by its lanes one cycle later, which only delays a release
  always_ff @(posedge core_clk) begin
    if (rst) begin
      decrement_valid <= 1'b0;
    end else begin
      decrement_valid <= read_take;
    end
  end

  always_ff @(posedge core_clk) begin
    decrement_entry <= read_entry;
    decrement_count <= read_count;
  end

  // waiting counts and release
  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      entry_increment[e] = '0;
      for (int j = 0; j < NUM_LANES; j++) begin
        entry_increment[e] = entry_increment[e] + 3'(stage3_ok[j] && resolve_entry[j] == MQ_ID_W'(e));
      end
      entry_decrement[e] = (decrement_valid && decrement_entry == MQ_ID_W'(e)) ? decrement_count : 3'd0;
    end
  end

  // no release while a merge found in the window is still resolving
  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      entry_release_block[e] = (stage2_valid && stage2_direct_vector[e]) || entry_increment[e] != '0;
    end
  end

  // read pick
  // An entry leaves the request state one cycle after its pick and one cycle after its read
  // is taken, so l2_req_ready drives only the pick, request and taken registers. The entry
  // just picked is kept out of the next pick meanwhile.
  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      read_request[e] = entry_need_read[e] && !(read_picked && read_pick_index == MQ_ID_W'(e));
    end
  end

  fill_arbiter #(
    .WIDTH(MQ_ENTRIES),
    .INDEX_W(MQ_ID_W)
  ) u_read_arbiter (
    .request(draining ? '0 : read_request),
    .last(read_pick_index),
    .grant_valid(read_grant_valid),
    .grant_index(read_grant_index)
  );

  assign read_pick_move = read_pick_valid && (!l2_req_valid || l2_req_ready);
  assign read_pick_load = (!read_pick_valid || read_pick_move) && read_grant_valid;

  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      entry_read_pick[e] = read_picked && read_pick_index == MQ_ID_W'(e);
      entry_read_sent[e] = read_sent_valid && read_sent_index == MQ_ID_W'(e);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_pick_valid <= 1'b0;
      read_picked <= 1'b0;
    end else begin
      if (!read_pick_valid || read_pick_move) begin
        read_pick_valid <= read_grant_valid;
      end
      read_picked <= read_pick_load;
    end
  end

  // The table's base, without address bits 4:0, is selected at the pick, so the request
  // register takes only the sum.
  assign read_grant_key = entry_key[read_grant_index];

  vti_clock_gate u_read_pick_gate (
    .clk(core_clk),
    .enable(read_pick_load | rst),
    .test_enable(scan_en),
    .gated_clk(read_pick_clock)
  );

  always_ff @(posedge read_pick_clock) begin
    if (rst) begin
      read_pick_index <= '0;
    end else begin
      read_pick_index <= read_grant_index;
      read_pick_line_index <= read_grant_key[LINE_INDEX_W-1:0];
      read_pick_base <= base[read_grant_key[LINE_KEY_W-1:LINE_INDEX_W]][ADDR_W-1:5];
    end
  end

  // l2 read
  always_ff @(posedge core_clk) begin
    if (rst) begin
      l2_req_valid <= 1'b0;
      ev_l2_read <= 1'b0;
      read_sent_valid <= 1'b0;
      read_sent_index <= '0;
    end else begin
      ev_l2_read <= l2_req_valid && l2_req_ready;
      read_sent_valid <= l2_req_valid && l2_req_ready;
      read_sent_index <= l2_req_id;
      if (!l2_req_valid || l2_req_ready) begin
        l2_req_valid <= read_pick_valid;
      end
    end
  end

  vti_clock_gate u_l2_req_gate (
    .clk(core_clk),
    .enable(read_pick_move | rst),
    .test_enable(scan_en),
    .gated_clk(l2_req_clock)
  );

  always_ff @(posedge l2_req_clock) begin
    l2_req_addr <= {read_pick_base + (ADDR_W-5)'(read_pick_line_index), 5'b0};
    l2_req_id <= read_pick_index;
  end

  // l2 response, taken whenever out of reset
  always_ff @(posedge core_clk) begin
    if (rst) begin
      l2_rsp_ready <= 1'b0;
    end else begin
      l2_rsp_ready <= 1'b1;
    end
  end

  // The response is registered before it reaches the entries, one cycle behind the pins.
  // Reads are marked taken one cycle late too, so a response still finds its read
  // outstanding exactly when it would at the pins.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= l2_rsp_valid && l2_rsp_ready && !draining;
    end
  end

  vti_clock_gate u_response_gate (
    .clk(core_clk),
    .enable(l2_rsp_valid | rst),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_id <= l2_rsp_id;
    response_data <= l2_rsp_data;
  end

  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      entry_response[e] = response_valid && response_id == MQ_ID_W'(e);
    end
  end

  // fill, one at a time, the next loaded at the grant
  fill_arbiter #(
    .WIDTH(MQ_ENTRIES),
    .INDEX_W(MQ_ID_W)
  ) u_fill_arbiter (
    .request(entry_fill_ready),
    .last(fill_index),
    .grant_valid(fill_grant_valid),
    .grant_index(fill_grant_index)
  );

  assign fill_load = (!fill_req || fill_grant) && fill_grant_valid;

  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      entry_fill_pick[e] = fill_load && fill_grant_index == MQ_ID_W'(e);
      entry_fill_granted[e] = fill_req && fill_grant && fill_index == MQ_ID_W'(e);
    end
  end

  // Grants are never in successive cycles, so in a grant cycle fill_next shows exactly
  // whether a returned line is loaded as the next fill at that edge.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      fill_req <= 1'b0;
      fill_next <= 1'b0;
    end else begin
      if (!fill_req || fill_grant) begin
        fill_req <= fill_grant_valid;
      end
      fill_next <= fill_grant_valid;
    end
  end

  vti_clock_gate u_fill_gate (
    .clk(core_clk),
    .enable(fill_load | rst),
    .test_enable(scan_en),
    .gated_clk(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    if (rst) begin
      fill_index <= '0;
    end else begin
      fill_index <= fill_grant_index;
      fill_line_key <= entry_key[fill_grant_index];
      fill_set <= line_set(entry_key[fill_grant_index]);
    end
  end

  assign fill_op_valid = fill_req;
  assign fill_line = entry_line[fill_index];

  // whole line buffer for the completion queue head, registered; the head picks the words
  vti_clock_gate u_read_line_gate (
    .clk(core_clk),
    .enable(read_take | rst),
    .test_enable(scan_en),
    .gated_clk(read_line_clock)
  );

  always_ff @(posedge read_line_clock) begin
    read_line <= entry_line[read_entry];
  end

  // status
  always_ff @(posedge core_clk) begin
    if (rst) begin
      mq_empty <= 1'b1;
    end else begin
      mq_empty <= !(|entry_busy) && !stage2_valid && !resolve_valid && !lookup_valid;
    end
  end

  fill_sequencer u_sequencer (
    .core_clk(core_clk),
    .rst(rst),
    .frame_clear_req(frame_clear_req),
    .request_pending(request_pending),
    .pipe_empty(pipe_empty),
    .cq_empty(cq_empty),
    .mq_empty(mq_empty),
    .fdd_idle(fdd_idle),
    .tag_walk_busy(tag_walk_busy),
    .fdd_clear_busy(fdd_clear_busy),
    .accept_enable(accept_enable),
    .tag_walk_start(tag_walk_start),
    .fdd_clear(fdd_clear),
    .frame_clear_done(frame_clear_done),
    .clear_waiting(clear_waiting),
    .draining(draining)
  );

endmodule
