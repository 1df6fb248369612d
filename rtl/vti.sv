module vti
  import vti_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic qi_valid,
  output logic qi_ready,
  input  logic [95:0] qi_u,
  input  logic [95:0] qi_v,
  input  logic [7:0] qi_lod,
  input  logic [2:0] qi_pt_sel,

  output logic fo_valid,
  output logic [239:0] fo_data,

  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic [39:0] l2_req_addr,
  output logic [4:0] l2_req_id,

  input  logic l2_rsp_valid,
  output logic l2_rsp_ready,
  input  logic [255:0] l2_rsp_data,
  input  logic [4:0] l2_rsp_id,

  output logic fb_valid,
  input  logic fb_ready,
  output logic [33:0] fb_page,

  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset synchronizers
  logic core_rst;
  logic ring_rst;

  vti_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  vti_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst(ring_rst)
  );

  // descriptors and frame control
  logic [NUM_TABLES-1:0][ADDR_W-1:0] base;
  logic [NUM_TABLES-1:0][3:0] last_mip;
  logic [NUM_TABLES-1:0] feedback_enable;
  logic [2:0] frame_number;
  logic frame_clear_req;
  logic frame_clear_done;
  logic request_pending;

  // front end and cache
  logic accept_enable;
  logic [CQ_ID_W:0] cq_free_slots;
  logic fill_req;
  logic fill_next;
  logic fill_grant;
  logic pipe_empty;
  logic issue_valid;
  logic [1:0] issue_slot;
  logic issue_last;
  lane_t [NUM_LANES-1:0] issue_lane;
  logic [NUM_LANES-1:0][6:0] issue_set;
  logic [NUM_LANES-1:0][1:0] issue_lane_slot;
  quad_payload_t issue_payload;
  logic fill_op_valid;
  logic [6:0] fill_set;
  logic [LINE_KEY_W-1:0] fill_line_key;
  logic [LINE_W-1:0] fill_line;
  logic tag_walk_start;
  logic tag_walk_busy;
  logic e5_valid;
  quad_payload_t e5_payload;
  lane_t [NUM_LANES-1:0] e5_lane;
  logic [NUM_LANES-1:0] e5_hit;
  logic [NUM_LANES-1:0][ENTRY_W-1:0] e5_entry;

  // completion queue and miss queue
  logic cq_out_valid;
  quad_payload_t cq_out_payload;
  lane_t [NUM_LANES-1:0] cq_out_lane;
  logic [NUM_LANES-1:0][ENTRY_W-1:0] cq_out_entry;
  logic cq_empty;
  logic mq_empty;
  logic lookup_valid;
  logic lookup_server;
  logic [NUM_LANES-1:0] lookup_miss;
  logic [NUM_LANES-1:0][LINE_KEY_W-1:0] lookup_line;
  logic [CQ_ID_W-1:0] lookup_slot;
  logic [2:0] marked_deferrals;
  logic resolve_valid;
  logic resolve_server;
  logic [CQ_ID_W-1:0] resolve_slot;
  logic [NUM_LANES-1:0] resolve_miss;
  logic [NUM_LANES-1:0] resolve_deferred;
  logic [NUM_LANES-1:0][MQ_ID_W-1:0] resolve_entry;
  logic deferred_any;
  logic [MQ_ID_W-1:0] read_entry;
  logic read_take;
  logic [2:0] read_count;
  logic [LINE_W-1:0] read_line;
  logic [MQ_ENTRIES-1:0] line_ready;

  // feedback
  logic [NUM_LANES-1:0] cand_valid;
  logic [NUM_LANES-1:0][KEY_W-1:0] cand_key;
  logic [NUM_LANES-1:0][3:0] cand_mip;
  logic fdd_clear;
  logic clear_waiting;
  logic fdd_idle;
  logic fdd_clear_busy;

  // ring crossing
  logic cross_req_toggle;
  logic cross_req_write;
  logic [9:0] cross_req_reg;
  logic [31:0] cross_req_data;
  logic cross_ack_toggle;
  logic [31:0] cross_ack_data;

  // counter events
  logic ev_quad;
  logic [2:0] ev_lookups;
  logic ev_stall;
  logic [2:0] ev_hits;
  logic ev_l2_read;
  logic [2:0] ev_merges;
  logic ev_fb_push;
  logic [2:0] ev_fb_drop;

  qfe u_qfe (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .qi_valid(qi_valid),
    .qi_ready(qi_ready),
    .qi_u(qi_u),
    .qi_v(qi_v),
    .qi_lod(qi_lod),
    .qi_pt_sel(qi_pt_sel),
    .last_mip(last_mip),
    .accept_enable(accept_enable),
    .cq_free_slots(cq_free_slots),
    .fill_req(fill_req),
    .fill_next(fill_next),
    .e5_valid(e5_valid),
    .fill_grant(fill_grant),
    .pipe_empty(pipe_empty),
    .ev_quad(ev_quad),
    .ev_lookups(ev_lookups),
    .ev_stall(ev_stall),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_last(issue_last),
    .issue_lane(issue_lane),
    .issue_set(issue_set),
    .issue_lane_slot(issue_lane_slot),
    .issue_payload(issue_payload)
  );

  icache u_icache (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_last(issue_last),
    .issue_lane(issue_lane),
    .issue_set(issue_set),
    .issue_lane_slot(issue_lane_slot),
    .issue_payload(issue_payload),
    .fill_grant(fill_grant),
    .fill_op_valid(fill_op_valid),
    .fill_set(fill_set),
    .fill_line_key(fill_line_key),
    .fill_line(fill_line),
    .tag_walk_start(tag_walk_start),
    .tag_walk_busy(tag_walk_busy),
    .e5_valid(e5_valid),
    .e5_payload(e5_payload),
    .e5_lane(e5_lane),
    .e5_hit(e5_hit),
    .e5_entry(e5_entry),
    .ev_hits(ev_hits)
  );

  cq u_cq (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .e5_valid(e5_valid),
    .e5_payload(e5_payload),
    .e5_lane(e5_lane),
    .e5_hit(e5_hit),
    .e5_entry(e5_entry),
    .cq_out_valid(cq_out_valid),
    .cq_out_payload(cq_out_payload),
    .cq_out_lane(cq_out_lane),
    .cq_out_entry(cq_out_entry),
    .cq_free_slots(cq_free_slots),
    .cq_empty(cq_empty),
    .lookup_valid(lookup_valid),
    .lookup_server(lookup_server),
    .lookup_miss(lookup_miss),
    .lookup_line(lookup_line),
    .lookup_slot(lookup_slot),
    .marked_deferrals(marked_deferrals),
    .resolve_valid(resolve_valid),
    .resolve_server(resolve_server),
    .resolve_slot(resolve_slot),
    .resolve_miss(resolve_miss),
    .resolve_deferred(resolve_deferred),
    .resolve_entry(resolve_entry),
    .deferred_any(deferred_any),
    .read_entry(read_entry),
    .read_take(read_take),
    .read_count(read_count),
    .read_line(read_line),
    .line_ready(line_ready)
  );

  fill u_fill (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .frame_clear_req(frame_clear_req),
    .request_pending(request_pending),
    .pipe_empty(pipe_empty),
    .cq_empty(cq_empty),
    .fdd_idle(fdd_idle),
    .tag_walk_busy(tag_walk_busy),
    .fdd_clear_busy(fdd_clear_busy),
    .base(base),
    .accept_enable(accept_enable),
    .tag_walk_start(tag_walk_start),
    .fdd_clear(fdd_clear),
    .frame_clear_done(frame_clear_done),
    .clear_waiting(clear_waiting),
    .mq_empty(mq_empty),
    .fill_req(fill_req),
    .fill_next(fill_next),
    .fill_op_valid(fill_op_valid),
    .fill_grant(fill_grant),
    .fill_set(fill_set),
    .fill_line_key(fill_line_key),
    .fill_line(fill_line),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_id(l2_rsp_id),
    .lookup_valid(lookup_valid),
    .lookup_server(lookup_server),
    .lookup_miss(lookup_miss),
    .lookup_line(lookup_line),
    .lookup_slot(lookup_slot),
    .marked_deferrals(marked_deferrals),
    .resolve_valid(resolve_valid),
    .resolve_server(resolve_server),
    .resolve_slot(resolve_slot),
    .resolve_miss(resolve_miss),
    .resolve_deferred(resolve_deferred),
    .resolve_entry(resolve_entry),
    .deferred_any(deferred_any),
    .read_entry(read_entry),
    .read_take(read_take),
    .read_count(read_count),
    .read_line(read_line),
    .line_ready(line_ready),
    .ev_l2_read(ev_l2_read),
    .ev_merges(ev_merges)
  );

  agu u_agu (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cq_out_valid(cq_out_valid),
    .cq_out_payload(cq_out_payload),
    .cq_out_lane(cq_out_lane),
    .cq_out_entry(cq_out_entry),
    .feedback_enable(feedback_enable),
    .fo_valid(fo_valid),
    .fo_data(fo_data),
    .cand_valid(cand_valid),
    .cand_key(cand_key),
    .cand_mip(cand_mip)
  );

  fdd u_fdd (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cand_valid(cand_valid),
    .cand_key(cand_key),
    .cand_mip(cand_mip),
    .frame_number(frame_number),
    .fdd_clear(fdd_clear),
    .clear_waiting(clear_waiting),
    .fb_valid(fb_valid),
    .fb_ready(fb_ready),
    .fb_page(fb_page),
    .fdd_idle(fdd_idle),
    .fdd_clear_busy(fdd_clear_busy),
    .ev_fb_push(ev_fb_push),
    .ev_fb_drop(ev_fb_drop)
  );

  ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .cross_req_toggle(cross_req_toggle),
    .cross_req_write(cross_req_write),
    .cross_req_reg(cross_req_reg),
    .cross_req_data(cross_req_data),
    .cross_ack_toggle(cross_ack_toggle),
    .cross_ack_data(cross_ack_data)
  );

  regs u_regs (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .ring_rst(ring_rst),
    .cross_req_toggle(cross_req_toggle),
    .cross_req_write(cross_req_write),
    .cross_req_reg(cross_req_reg),
    .cross_req_data(cross_req_data),
    .cross_ack_toggle(cross_ack_toggle),
    .cross_ack_data(cross_ack_data),
    .mq_empty(mq_empty),
    .cq_empty(cq_empty),
    .frame_clear_done(frame_clear_done),
    .frame_clear_req(frame_clear_req),
    .request_pending(request_pending),
    .frame_number(frame_number),
    .base(base),
    .last_mip(last_mip),
    .feedback_enable(feedback_enable),
    .ev_quad(ev_quad),
    .ev_lookups(ev_lookups),
    .ev_hits(ev_hits),
    .ev_l2_read(ev_l2_read),
    .ev_merges(ev_merges),
    .ev_fb_push(ev_fb_push),
    .ev_fb_drop(ev_fb_drop),
    .ev_stall(ev_stall)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
