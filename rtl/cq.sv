module cq
  import vti_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,

  input  logic e5_valid,
  input  quad_payload_t e5_payload,
  input  lane_t [NUM_LANES-1:0] e5_lane,
  input  logic [NUM_LANES-1:0] e5_hit,
  input  logic [NUM_LANES-1:0][ENTRY_W-1:0] e5_entry,

  output logic cq_out_valid,
  output quad_payload_t cq_out_payload,
  output lane_t [NUM_LANES-1:0] cq_out_lane,
  output logic [NUM_LANES-1:0][ENTRY_W-1:0] cq_out_entry,
  output logic [CQ_ID_W:0] cq_free_slots,
  output logic cq_empty,

  output logic lookup_valid,
  output logic lookup_server,
  output logic [NUM_LANES-1:0] lookup_miss,
  output logic [NUM_LANES-1:0][LINE_KEY_W-1:0] lookup_line,
  output logic [CQ_ID_W-1:0] lookup_slot,
  output logic [2:0] marked_deferrals,
  input  logic resolve_valid,
  input  logic resolve_server,
  input  logic [CQ_ID_W-1:0] resolve_slot,
  input  logic [NUM_LANES-1:0] resolve_miss,
  input  logic [NUM_LANES-1:0] resolve_deferred,
  input  logic [NUM_LANES-1:0][MQ_ID_W-1:0] resolve_entry,
  input  logic deferred_any,

  output logic [MQ_ID_W-1:0] read_entry,
  output logic read_take,
  output logic [2:0] read_count,
  input  logic [LINE_W-1:0] read_line,
  input  logic [MQ_ENTRIES-1:0] line_ready
);

  // lane states of a slot, a done lane holds its entry and a waiting lane its miss queue entry number
  localparam logic [1:0] LANE_DONE = 2'd0;
  localparam logic [1:0] LANE_PENDING = 2'd1;
  localparam logic [1:0] LANE_DEFERRED = 2'd2;
  localparam logic [1:0] LANE_WAITING = 2'd3;

  quad_payload_t slot_payload [CQ_DEPTH];
  lane_t [NUM_LANES-1:0] slot_lane [CQ_DEPTH];
  logic [NUM_LANES-1:0][ENTRY_W-1:0] slot_entry [CQ_DEPTH];
  logic [NUM_LANES-1:0][1:0] slot_state [CQ_DEPTH];
  logic [CQ_DEPTH-1:0] slot_occupied;
  logic [CQ_DEPTH-1:0] slot_write;
  logic [CQ_DEPTH-1:0] slot_resolve;
  logic [CQ_DEPTH-1:0] slot_release;

  logic [CQ_ID_W-1:0] tail;
  logic [CQ_DEPTH-1:0] head;
  logic [CQ_ID_W:0] occupancy;
  logic [CQ_ID_W:0] occupancy_next;
  logic queue_empty;

  logic [NUM_LANES-1:0] e5_miss;
  logic bypass;
  logic enqueue;
  logic [NUM_LANES-1:0][1:0] enqueue_state;
  logic [2:0] miss_count;

  logic [NUM_LANES-1:0] resolve_lanes;
  logic [NUM_LANES-1:0][1:0] resolve_state;
  logic [NUM_LANES-1:0][MQ_ID_W-1:0] resolve_number;

  logic server_issue;
  logic [CQ_ID_W-1:0] server_slot;
  logic [NUM_LANES-1:0] server_lanes;
  logic [NUM_LANES-1:0][LINE_KEY_W-1:0] server_line;
  logic [NUM_LANES-1:0] view_pending;
  logic [NUM_LANES-1:0] view_deferred;

  logic head_valid;
  logic head_valid_next;
  quad_payload_t head_payload;
  lane_t [NUM_LANES-1:0] head_lane;
  logic [NUM_LANES-1:0][ENTRY_W-1:0] head_entry;
  logic [NUM_LANES-1:0][1:0] head_state;
  logic head_done;
  logic slot_ready;
  logic head_slot_occupied;
  quad_payload_t head_slot_payload;
  lane_t [NUM_LANES-1:0] head_slot_lane;
  logic [NUM_LANES-1:0][ENTRY_W-1:0] head_slot_entry;
  logic [NUM_LANES-1:0][1:0] head_slot_state;
  logic head_load;
  logic head_free;
  logic read_valid;
  logic [NUM_LANES-1:0] read_lanes;
  logic peek_ready;
  logic [NUM_LANES-1:0] peek_waiting;
  logic [NUM_LANES-1:0][MQ_ID_W-1:0] peek_number;
  logic [2:0][NUM_LANES-1:0] setup_waiting;
  logic [2:0][NUM_LANES-1:0][MQ_ID_W-1:0] setup_number;
  logic [2:0] setup_valid;
  logic [2:0][NUM_LANES-1:0] setup_lanes;
  logic [2:0][MQ_ID_W-1:0] setup_entry;
  logic [2:0][2:0] setup_count;
  logic read_data_valid;
  logic [NUM_LANES-1:0] read_data_lanes;
  logic [NUM_LANES-1:0][ENTRY_W-1:0] head_entry_read;
  logic head_clock;
  logic head_entry_clock;
  logic out_clock;

  // E6 bypass or enqueue
  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      e5_miss[j] = e5_lane[j].valid && !e5_hit[j];
    end
  end

  assign bypass = e5_valid && e5_miss == '0 && queue_empty;
  assign enqueue = e5_valid && !bypass;

  // while a deferred lookup uses the compare, the misses of a new quad wait behind it
  always_comb begin
    miss_count = '0;
    for (int j = 0; j < NUM_LANES; j++) begin
      enqueue_state[j] = !e5_miss[j] ? LANE_DONE : server_issue ? LANE_DEFERRED : LANE_PENDING;
      miss_count = miss_count + 3'(e5_miss[j]);
    end
  end

  assign marked_deferrals = enqueue && server_issue ? miss_count : '0;

  // miss queue lookups
  always_comb begin
    lookup_valid = server_issue || (enqueue && e5_miss != '0);
    lookup_server = server_issue;
    lookup_miss = server_issue ? server_lanes : e5_miss;
    lookup_slot = server_issue ? server_slot : tail;
    for (int j = 0; j < NUM_LANES; j++) begin
      lookup_line[j] = server_issue ? server_line[j] : key_line(e5_lane[j].key);
    end
  end

  // resolved lookups
  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      resolve_lanes[j] = resolve_miss[j];
      resolve_state[j] = resolve_deferred[j] ? LANE_DEFERRED : LANE_WAITING;
      resolve_number[j] = resolve_entry[j];
    end
  end

  // slots
  for (genvar s = 0; s < CQ_DEPTH; s++) begin : g_slot
    logic payload_clock;
    logic entry_clock;
    quad_payload_t payload;
    lane_t [NUM_LANES-1:0] lanes;
    logic [NUM_LANES-1:0][ENTRY_W-1:MQ_ID_W] entry_high;
    logic [NUM_LANES-1:0][MQ_ID_W-1:0] entry_low;

    assign slot_write[s] = enqueue && tail == CQ_ID_W'(s);
    assign slot_resolve[s] = resolve_valid && resolve_slot == CQ_ID_W'(s);
    assign slot_release[s] = head_load && head[s];

    vti_clock_gate u_payload_gate (
      .clk(core_clk),
      .enable(slot_write[s] | rst),
      .test_enable(scan_en),
      .gated_clk(payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      payload <= e5_payload;
      lanes <= e5_lane;
      for (int j = 0; j < NUM_LANES; j++) begin
        entry_high[j] <= e5_entry[j][ENTRY_W-1:MQ_ID_W];
      end
    end

    // a waiting lane keeps its miss queue entry number in the low entry bits
    vti_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(slot_write[s] | slot_resolve[s] | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      for (int j = 0; j < NUM_LANES; j++) begin
        if (slot_write[s]) begin
          entry_low[j] <= e5_entry[j][MQ_ID_W-1:0];
        end else if (resolve_lanes[j]) begin
          entry_low[j] <= resolve_number[j];
        end
      end
    end

    assign slot_payload[s] = payload;
    assign slot_lane[s] = lanes;
    for (genvar j = 0; j < NUM_LANES; j++) begin : g_lane
      assign slot_entry[s][j] = {entry_high[j], entry_low[j]};
    end

    always_ff @(posedge core_clk) begin
      if (rst) begin
        slot_occupied[s] <= 1'b0;
        slot_state[s] <= '0;
      end else begin
        if (slot_write[s]) begin
          slot_occupied[s] <= 1'b1;
          slot_state[s] <= enqueue_state;
        end else if (slot_release[s]) begin
          slot_occupied[s] <= 1'b0;
        end
        if (slot_resolve[s]) begin
          for (int j = 0; j < NUM_LANES; j++) begin
            if (resolve_lanes[j]) begin
              slot_state[s][j] <= resolve_state[j];
            end
          end
        end
      end
    end
  end

  // deferred lookups, oldest first
  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      view_pending[j] = slot_state[server_slot][j] == LANE_PENDING;
      view_deferred[j] = slot_state[server_slot][j] == LANE_DEFERRED;
    end
  end

  cq_server u_server (
    .core_clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .deferred_any(deferred_any),
    .resolve_valid(resolve_valid),
    .resolve_server(resolve_server),
    .resolve_slot(resolve_slot),
    .resolve_deferred(resolve_deferred),
    .view_occupied(slot_occupied[server_slot]),
    .view_pending(view_pending),
    .view_deferred(view_deferred),
    .view_lane(slot_lane[server_slot]),
    .slot(server_slot),
    .lanes(server_lanes),
    .issue(server_issue),
    .line(server_line)
  );

  // oldest slot
  // The head pointer is one-hot, so each slot's read select drives only that slot's
  // words instead of every bit of a binary pointer driving half of them.
  always_comb begin
    head_slot_occupied = 1'b0;
    head_slot_payload = '0;
    head_slot_lane = '0;
    head_slot_entry = '0;
    head_slot_state = '0;
    for (int s = 0; s < CQ_DEPTH; s++) begin
      head_slot_occupied = head_slot_occupied | (head[s] & slot_occupied[s]);
      head_slot_payload = head_slot_payload | ({$bits(quad_payload_t){head[s]}} & slot_payload[s]);
      head_slot_lane = head_slot_lane | ({$bits(head_slot_lane){head[s]}} & slot_lane[s]);
      head_slot_entry = head_slot_entry | ({$bits(head_slot_entry){head[s]}} & slot_entry[s]);
      head_slot_state = head_slot_state | ({$bits(head_slot_state){head[s]}} & slot_state[s]);
    end
  end

  // head register
  always_comb begin
    slot_ready = head_slot_occupied;
    for (int j = 0; j < NUM_LANES; j++) begin
      if (head_slot_state[j] == LANE_PENDING || head_slot_state[j] == LANE_DEFERRED) begin
        slot_ready = 1'b0;
      end
    end
  end

  assign head_done = head_valid && head_state == '0;
  assign head_free = !head_valid || head_done;
  assign head_load = slot_ready && head_free;
  assign head_valid_next = head_load || (head_valid && !head_done);

  // one line buffer per cycle, every waiting lane on it at once
  // The first read of a slot is set up from a copy of its waiting lanes taken in the cycle
  // before, which keeps the slot select off the read registers. A ready slot no longer
  // changes, so the copy holds if the slot was ready then and the head was busy, and the
  // slot is then taken as soon as the head is free; otherwise the first read waits one cycle.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      peek_ready <= 1'b0;
    end else begin
      peek_ready <= slot_ready && !head_free;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < NUM_LANES; j++) begin
      peek_waiting[j] <= head_slot_state[j] == LANE_WAITING;
      peek_number[j] <= head_slot_entry[j][MQ_ID_W-1:0];
    end
  end

  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      setup_waiting[0][j] = peek_waiting[j];
      setup_number[0][j] = peek_number[j];
      setup_waiting[1][j] = head_state[j] == LANE_WAITING && !read_lanes[j];
      setup_number[1][j] = head_entry[j][MQ_ID_W-1:0];
      setup_waiting[2][j] = head_state[j] == LANE_WAITING;
      setup_number[2][j] = head_entry[j][MQ_ID_W-1:0];
    end
  end

  // first waiting lane and the lanes that share its entry
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      logic [NUM_LANES-1:0] first;
      logic seen;
      seen = 1'b0;
      setup_entry[p] = '0;
      for (int i = 0; i < NUM_LANES; i++) begin
        first[i] = setup_waiting[p][i] && !seen;
        seen = seen || setup_waiting[p][i];
        setup_entry[p] = setup_entry[p] | (first[i] ? setup_number[p][i] : '0);
      end
      setup_valid[p] = seen;
      setup_count[p] = '0;
      for (int j = 0; j < NUM_LANES; j++) begin
        setup_lanes[p][j] = 1'b0;
        for (int i = 0; i < NUM_LANES; i++) begin
          setup_lanes[p][j] = setup_lanes[p][j] || (first[i] && setup_number[p][i] == setup_number[p][j]);
        end
        setup_lanes[p][j] = setup_lanes[p][j] && setup_waiting[p][j];
        setup_count[p] = setup_count[p] + 3'(setup_lanes[p][j]);
      end
    end
  end

  assign read_take = read_valid && line_ready[read_entry];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_lanes <= '0;
      read_entry <= '0;
      read_count <= '0;
    end else if (head_free) begin
      read_valid <= peek_ready && setup_valid[0];
      read_lanes <= setup_lanes[0];
      read_entry <= setup_entry[0];
      read_count <= setup_count[0];
    end else if (read_take) begin
      read_valid <= setup_valid[1];
      read_lanes <= setup_lanes[1];
      read_entry <= setup_entry[1];
      read_count <= setup_count[1];
    end else begin
      read_valid <= setup_valid[2];
      read_lanes <= setup_lanes[2];
      read_entry <= setup_entry[2];
      read_count <= setup_count[2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_data_valid <= 1'b0;
      read_data_lanes <= '0;
    end else begin
      read_data_valid <= read_take;
      read_data_lanes <= read_lanes;
    end
  end

  // head entries with the words read in the previous cycle
  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      if (read_data_valid && read_data_lanes[j]) begin
        head_entry_read[j] = read_line[key_bank(head_lane[j].key) * ENTRY_W +: ENTRY_W];
      end else begin
        head_entry_read[j] = head_entry[j];
      end
    end
  end

  vti_clock_gate u_head_gate (
    .clk(core_clk),
    .enable(head_load | rst),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_payload <= head_slot_payload;
    head_lane <= head_slot_lane;
  end

  vti_clock_gate u_head_entry_gate (
    .clk(core_clk),
    .enable(head_load | read_data_valid | rst),
    .test_enable(scan_en),
    .gated_clk(head_entry_clock)
  );

  always_ff @(posedge head_entry_clock) begin
    if (head_load) begin
      head_entry <= head_slot_entry;
    end else begin
      head_entry <= head_entry_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_state <= '0;
    end else begin
      head_valid <= head_valid_next;
      if (head_load) begin
        head_state <= head_slot_state;
      end else if (read_take) begin
        for (int j = 0; j < NUM_LANES; j++) begin
          if (read_lanes[j]) begin
            head_state[j] <= LANE_DONE;
          end
        end
      end
    end
  end

  // pointers and occupancy
  assign occupancy_next = occupancy + (CQ_ID_W+1)'(enqueue) - (CQ_ID_W+1)'(head_load);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      tail <= '0;
      head <= CQ_DEPTH'(1);
      occupancy <= '0;
      queue_empty <= 1'b1;
      cq_free_slots <= (CQ_ID_W+1)'(CQ_DEPTH);
    end else begin
      if (enqueue) begin
        tail <= tail == CQ_ID_W'(CQ_DEPTH - 1) ? '0 : tail + 1'b1;
      end
      if (head_load) begin
        head <= {head[CQ_DEPTH-2:0], head[CQ_DEPTH-1]};
      end
      occupancy <= occupancy_next;
      queue_empty <= occupancy_next == '0 && !head_valid_next;
      cq_free_slots <= (CQ_ID_W+1)'(CQ_DEPTH) - occupancy_next;
    end
  end

  assign cq_empty = queue_empty;

  // E6 output register
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cq_out_valid <= 1'b0;
    end else begin
      cq_out_valid <= bypass || head_done;
    end
  end

  vti_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(bypass | head_done | rst),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (bypass) begin
      cq_out_payload <= e5_payload;
      cq_out_lane <= e5_lane;
      cq_out_entry <= e5_entry;
    end else begin
      cq_out_payload <= head_payload;
      cq_out_lane <= head_lane;
      cq_out_entry <= head_entry_read;
    end
  end

endmodule
