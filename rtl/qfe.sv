module qfe
  import vti_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,

  input  logic qi_valid,
  output logic qi_ready,
  input  logic [NUM_PIXELS*COORD_W-1:0] qi_u,
  input  logic [NUM_PIXELS*COORD_W-1:0] qi_v,
  input  logic [7:0] qi_lod,
  input  logic [2:0] qi_pt_sel,

  input  logic [NUM_TABLES-1:0][3:0] last_mip,
  input  logic accept_enable,
  input  logic [CQ_ID_W:0] cq_free_slots,
  input  logic fill_req,
  input  logic fill_next,
  input  logic e5_valid,

  output logic fill_grant,
  output logic pipe_empty,
  output logic ev_quad,
  output logic [2:0] ev_lookups,
  output logic ev_stall,

  output logic issue_valid,
  output logic [1:0] issue_slot,
  output logic issue_last,
  output lane_t [NUM_LANES-1:0] issue_lane,
  output logic [NUM_LANES-1:0][6:0] issue_set,
  output logic [NUM_LANES-1:0][1:0] issue_lane_slot,
  output quad_payload_t issue_payload
);

  // ten page bits, eleven mip cases
  localparam int PAGE_BITS = 10;
  localparam int PAGE_MIPS = 11;

  logic accept;
  logic ready_q;

  assign accept = qi_valid & ready_q;
  assign qi_ready = ready_q;

  // pixel pairs 01, 02, 03, 12, 13, 23
  localparam int NUM_PAIRS = 6;
  localparam int PAIR_FIRST [NUM_PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [NUM_PAIRS] = '{1, 2, 3, 2, 3, 3};

  // pairs that agree in each page bit
  logic [NUM_PAIRS-1:0][PAGE_BITS-1:0] u_match;
  logic [NUM_PAIRS-1:0][PAGE_BITS-1:0] v_match;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      u_match[pair] = ~(qi_u[PAIR_FIRST[pair]*COORD_W+14 +: PAGE_BITS] ^ qi_u[PAIR_SECOND[pair]*COORD_W+14 +: PAGE_BITS]);
      v_match[pair] = ~(qi_v[PAIR_FIRST[pair]*COORD_W+14 +: PAGE_BITS] ^ qi_v[PAIR_SECOND[pair]*COORD_W+14 +: PAGE_BITS]);
    end
  end

  // same page, same bank and any collision, for every mip at once
  logic [PAGE_MIPS-1:0][NUM_PAIRS-1:0] mip_same_page;
  logic [PAGE_MIPS-1:0][NUM_PAIRS-1:0] mip_same_bank;
  logic [PAGE_MIPS-1:0] mip_collide;

  always_comb begin
    for (int m = 0; m < PAGE_MIPS; m++) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        mip_same_page[m][pair] = 1'b1;
        mip_same_bank[m][pair] = 1'b1;
        for (int b = m; b < PAGE_BITS; b++) begin
          mip_same_page[m][pair] = mip_same_page[m][pair] & u_match[pair][b] & v_match[pair][b];
        end
        if (m < PAGE_BITS) begin
          mip_same_bank[m][pair] = u_match[pair][m] & v_match[pair][m];
        end
        if (m + 1 < PAGE_BITS) begin
          mip_same_bank[m][pair] = mip_same_bank[m][pair] & u_match[pair][m+1];
        end
      end
      mip_collide[m] = |(mip_same_bank[m] & ~mip_same_page[m]);
    end
  end

  // requested mip of the quad
  logic [3:0] lod_mip;
  logic [NUM_TABLES-1:0][3:0] table_mip;
  logic [3:0] present_mip;

  assign lod_mip = qi_lod[7:4];

  always_comb begin
    for (int t = 0; t < NUM_TABLES; t++) begin
      table_mip[t] = (lod_mip < last_mip[t]) ? lod_mip : last_mip[t];
    end
  end

  assign present_mip = table_mip[qi_pt_sel];

  // last_mip of each table as a thermometer
  // The thermometer is registered so that the mip select below takes no magnitude compare
  // on the input path. It lags the working descriptor by one cycle, which is safe because
  // the descriptor changes only at a frame clear, while acceptance is off.
  logic [NUM_TABLES-1:0][PAGE_BITS-1:0] last_above_q;

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < NUM_TABLES; t++) begin
      for (int m = 0; m < PAGE_BITS; m++) begin
        last_above_q[t][m] <= last_mip[t] > 4'(m);
      end
    end
  end

  // requested mip as a one-hot select, mips 10 and above sharing the last
  logic [PAGE_BITS-1:0] select_above;
  logic [PAGE_BITS-1:0] last_equal;
  logic [PAGE_MIPS-1:0] mip_select;

  assign select_above = last_above_q[qi_pt_sel];

  always_comb begin
    last_equal[0] = ~select_above[0];
    for (int m = 1; m < PAGE_BITS; m++) begin
      last_equal[m] = select_above[m-1] & ~select_above[m];
    end
    for (int m = 0; m < PAGE_BITS; m++) begin
      mip_select[m] = (lod_mip == 4'(m) && select_above[m]) || (last_equal[m] && lod_mip >= 4'(m));
    end
    mip_select[PAGE_MIPS-1] = lod_mip >= 4'(PAGE_MIPS - 1) && select_above[PAGE_BITS-1];
  end

  logic present_collide;

  always_comb begin
    present_collide = 1'b0;
    for (int m = 0; m < PAGE_MIPS; m++) begin
      present_collide = present_collide | (mip_select[m] & mip_collide[m]);
    end
  end

  // input register
  logic e0_valid_q;
  logic [NUM_PIXELS*COORD_W-1:0] e0_u_q;
  logic [NUM_PIXELS*COORD_W-1:0] e0_v_q;
  logic [2:0] e0_pt_q;
  logic [3:0] e0_mip_q;
  logic [PAGE_MIPS-1:0] e0_mip_select_q;
  logic [PAGE_MIPS-1:0][NUM_PAIRS-1:0] e0_mip_same_page_q;
  logic [PAGE_MIPS-1:0][NUM_PAIRS-1:0] e0_mip_same_bank_q;
  logic e0_clk;

  vti_clock_gate u_e0_gate (
    .clk(core_clk),
    .enable(accept | rst),
    .test_enable(scan_en),
    .gated_clk(e0_clk)
  );

  always_ff @(posedge e0_clk) begin
    e0_u_q <= qi_u;
    e0_v_q <= qi_v;
    e0_pt_q <= qi_pt_sel;
    e0_mip_q <= present_mip;
    e0_mip_select_q <= mip_select;
    e0_mip_same_page_q <= mip_same_page;
    e0_mip_same_bank_q <= mip_same_bank;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      e0_valid_q <= 1'b0;
    end else begin
      e0_valid_q <= accept;
    end
  end

  // pair relations at the requested mip
  // The relations are registered for every mip and selected here, which keeps the mip
  // select off the input path. Only the collision bit for qi_ready is selected at E0.
  logic [NUM_PAIRS-1:0] e0_same_page;
  logic [NUM_PAIRS-1:0] e0_same_bank;

  always_comb begin
    e0_same_page = '0;
    e0_same_bank = '0;
    for (int m = 0; m < PAGE_MIPS; m++) begin
      e0_same_page = e0_same_page | ({NUM_PAIRS{e0_mip_select_q[m]}} & e0_mip_same_page_q[m]);
      e0_same_bank = e0_same_bank | ({NUM_PAIRS{e0_mip_select_q[m]}} & e0_mip_same_bank_q[m]);
    end
  end

  // pair relations as matrices
  logic [NUM_PIXELS-1:0][NUM_PIXELS-1:0] same_page;
  logic [NUM_PIXELS-1:0][NUM_PIXELS-1:0] same_bank;

  always_comb begin
    same_page = '0;
    same_bank = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      same_page[PAIR_FIRST[pair]][PAIR_SECOND[pair]] = e0_same_page[pair];
      same_page[PAIR_SECOND[pair]][PAIR_FIRST[pair]] = e0_same_page[pair];
      same_bank[PAIR_FIRST[pair]][PAIR_SECOND[pair]] = e0_same_bank[pair];
      same_bank[PAIR_SECOND[pair]][PAIR_FIRST[pair]] = e0_same_bank[pair];
    end
  end

  // collision count of the quad
  logic [NUM_PIXELS-1:0] first;
  logic [NUM_PIXELS-1:0][1:0] bank_others;
  logic [1:0] e0_collisions;

  always_comb begin
    e0_collisions = 2'd0;
    for (int j = 0; j < NUM_PIXELS; j++) begin
      first[j] = 1'b1;
      for (int i = 0; i < j; i++) begin
        first[j] = first[j] & ~same_page[i][j];
      end
    end
    for (int i = 0; i < NUM_PIXELS; i++) begin
      bank_others[i] = 2'd0;
      for (int j = 0; j < NUM_PIXELS; j++) begin
        if (j != i && first[j] && same_bank[i][j]) begin
          bank_others[i] = bank_others[i] + 2'd1;
        end
      end
      if (first[i] && bank_others[i] > e0_collisions) begin
        e0_collisions = bank_others[i];
      end
    end
  end

  // lane and issue slot of each first pixel
  logic [NUM_PIXELS-1:0][1:0] first_rank;
  logic [NUM_PIXELS-1:0][1:0] first_slot;
  logic [NUM_PIXELS-1:0][1:0] pixel_lane;

  always_comb begin
    for (int j = 0; j < NUM_PIXELS; j++) begin
      first_rank[j] = 2'd0;
      first_slot[j] = 2'd0;
      for (int i = 0; i < j; i++) begin
        if (first[i]) begin
          first_rank[j] = first_rank[j] + 2'd1;
        end
        if (first[i] && same_bank[i][j]) begin
          first_slot[j] = first_slot[j] + 2'd1;
        end
      end
    end
    for (int j = 0; j < NUM_PIXELS; j++) begin
      pixel_lane[j] = first_rank[j];
      for (int i = j - 1; i >= 0; i--) begin
        if (same_page[i][j]) begin
          pixel_lane[j] = first_rank[i];
        end
      end
    end
  end

  // page per pixel
  logic [NUM_PIXELS-1:0][PAGE_BITS-1:0] page_x;
  logic [NUM_PIXELS-1:0][PAGE_BITS-1:0] page_y;

  always_comb begin
    for (int p = 0; p < NUM_PIXELS; p++) begin
      page_x[p] = e0_u_q[p*COORD_W+14 +: PAGE_BITS] >> e0_mip_q;
      page_y[p] = e0_v_q[p*COORD_W+14 +: PAGE_BITS] >> e0_mip_q;
    end
  end

  // merged lookups in order of first pixel
  lane_t [NUM_LANES-1:0] lane_next;
  logic [NUM_LANES-1:0][6:0] set_next;
  logic [NUM_LANES-1:0][1:0] slot_next;
  logic [2:0] lookup_count;

  always_comb begin
    lookup_count = 3'd0;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_next[l] = '0;
      slot_next[l] = 2'd0;
      for (int p = 0; p < NUM_PIXELS; p++) begin
        if (first[p] && first_rank[p] == 2'(l)) begin
          lane_next[l].valid = 1'b1;
          lane_next[l].key = {e0_pt_q, e0_mip_q, page_y[p], page_x[p]};
          slot_next[l] = first_slot[p];
        end
      end
      set_next[l] = line_set(key_line(lane_next[l].key));
      lookup_count = lookup_count + 3'(lane_next[l].valid);
    end
  end

  // lookup register, held while a colliding quad issues
  logic e1_valid_q;
  logic [1:0] e1_collisions_q;
  logic [1:0] issue_slot_q;
  lane_t [NUM_LANES-1:0] e1_lane_q;
  logic [NUM_LANES-1:0][6:0] e1_set_q;
  logic [NUM_LANES-1:0][1:0] e1_slot_q;
  quad_payload_t e1_payload_q;
  logic e1_clk;

  vti_clock_gate u_e1_gate (
    .clk(core_clk),
    .enable(e0_valid_q | rst),
    .test_enable(scan_en),
    .gated_clk(e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_collisions_q <= e0_collisions;
    e1_lane_q <= lane_next;
    e1_set_q <= set_next;
    e1_slot_q <= slot_next;
    e1_payload_q.u <= e0_u_q;
    e1_payload_q.v <= e0_v_q;
    e1_payload_q.mip <= e0_mip_q;
    e1_payload_q.pixel_lane <= pixel_lane;
  end

  assign issue_last = (issue_slot_q == e1_collisions_q);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      e1_valid_q <= 1'b0;
      issue_slot_q <= 2'd0;
    end else begin
      e1_valid_q <= e0_valid_q | (e1_valid_q & ~issue_last);
      if (e1_valid_q && !issue_last) begin
        issue_slot_q <= issue_slot_q + 2'd1;
      end else begin
        issue_slot_q <= 2'd0;
      end
    end
  end

  assign issue_valid = e1_valid_q;
  assign issue_slot = issue_slot_q;
  assign issue_lane = e1_lane_q;
  assign issue_set = e1_set_q;
  assign issue_lane_slot = e1_slot_q;
  assign issue_payload = e1_payload_q;

  // acceptance control
  // tail counts the macro edges still to be used by accepted quads; a quad accepted at
  // edge a samples the macros at edges a+3 to a+3+k. Only the collide bit is taken from
  // the inputs at the accepting edge, and the count k is added one edge later from the
  // input register, which keeps the count off the input path.
  logic [1:0] stall_q;
  logic [2:0] tail_q;
  logic [2:0] inflight_q;
  logic inflight_zero_q;
  logic booked_q;
  logic grant_q;
  logic book_now;
  logic grant_now;
  logic common_open;
  logic credit_open_accept;
  logic credit_open_idle;
  logic [2:0] inflight_idle;

  // the next fill is booked in the grant cycle of the one before, so fills can be two cycles apart
  assign book_now = fill_req & ~booked_q & (~grant_q | fill_next);
  assign grant_now = booked_q & (tail_q <= 3'd2);
  assign common_open = accept_enable & ~book_now & (~booked_q | grant_now);

  // The free count does not yet show the slot taken at this edge by the quad in E5,
  // so that quad still counts as in flight.
  assign credit_open_idle = cq_free_slots > (CQ_ID_W + 1)'(inflight_q);
  assign credit_open_accept = cq_free_slots > (CQ_ID_W + 1)'(inflight_q) + (CQ_ID_W + 1)'(1);
  assign inflight_idle = inflight_q - 3'(e5_valid);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      stall_q <= 2'd0;
      tail_q <= 3'd0;
      inflight_q <= 3'd0;
      inflight_zero_q <= 1'b1;
      booked_q <= 1'b0;
      grant_q <= 1'b0;
    end else begin
      if (accept) begin
        ready_q <= common_open & credit_open_accept & ~present_collide;
        stall_q <= 2'd0;
        tail_q <= 3'd3;
        inflight_q <= inflight_idle + 3'd1;
        inflight_zero_q <= 1'b0;
      end else begin
        if (e0_valid_q) begin
          ready_q <= common_open & credit_open_idle & (e0_collisions <= 2'd1);
          stall_q <= (e0_collisions == 2'd0) ? 2'd0 : e0_collisions - 2'd1;
          tail_q <= tail_q - 3'd1 + 3'(e0_collisions);
        end else begin
          ready_q <= common_open & credit_open_idle & (stall_q <= 2'd1);
          stall_q <= (stall_q == 2'd0) ? 2'd0 : stall_q - 2'd1;
          tail_q <= (tail_q == 3'd0) ? 3'd0 : tail_q - 3'd1;
        end
        inflight_q <= inflight_idle;
        inflight_zero_q <= (inflight_idle == 3'd0);
      end
      booked_q <= book_now | (booked_q & ~grant_now);
      grant_q <= grant_now;
    end
  end

  assign fill_grant = grant_q;

  // A quad can still be accepted while qi_ready is high, so the pipeline counts as
  // empty only with qi_ready low.
  assign pipe_empty = inflight_zero_q & ~ready_q;

  // counter events
  logic [2:0] ev_lookups_q;
  logic ev_stall_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ev_lookups_q <= 3'd0;
      ev_stall_q <= 1'b0;
    end else begin
      ev_lookups_q <= e0_valid_q ? lookup_count : 3'd0;
      ev_stall_q <= qi_valid & ~ready_q;
    end
  end

  assign ev_quad = e0_valid_q;
  assign ev_lookups = ev_lookups_q;
  assign ev_stall = ev_stall_q;

endmodule
