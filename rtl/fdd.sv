module fdd
  import vti_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [NUM_LANES-1:0] cand_valid,
  input  logic [NUM_LANES-1:0][KEY_W-1:0] cand_key,
  input  logic [NUM_LANES-1:0][3:0] cand_mip,
  input  logic [2:0] frame_number,
  input  logic fdd_clear,
  input  logic clear_waiting,

  output logic fb_valid,
  input  logic fb_ready,
  output logic [FB_W-1:0] fb_page,

  output logic fdd_idle,
  output logic fdd_clear_busy,
  output logic ev_fb_push,
  output logic [2:0] ev_fb_drop
);

  logic head_valid;
  logic [KEY_W-1:0] head_key;
  logic [3:0] head_mip;
  logic head_pop;
  logic head_drop;
  logic head_drop_q;
  logic [2:0] funnel_drops;

  logic cam_match;
  logic cam_insert;

  logic read_busy;
  logic compare_busy;
  logic walk_busy;
  logic push;
  logic [KEY_W-1:0] push_key;
  logic [3:0] push_mip;

  logic room_for_one;
  logic room_for_two;
  logic room;

  fdd_funnel u_funnel (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .cand_valid(cand_valid),
    .cand_key(cand_key),
    .cand_mip(cand_mip),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_mip(head_mip),
    .drop_count(funnel_drops)
  );

  // a head found in the recent-miss set is dropped at once; a new key also needs the
  // hash port free and fifo room that counts a push still in the compare stage
  assign room = compare_busy ? room_for_two : room_for_one;
  assign cam_insert = head_valid && !walk_busy && !cam_match && !read_busy && room;

  // A new key with no fifo room is dropped while a frame clear waits, so the clear never
  // waits for fb_ready. It is recorded nowhere and counted with the funnel drops, from a
  // register, which keeps the counter off the compare path.
  assign head_drop = head_valid && !walk_busy && !cam_match && !room && clear_waiting;
  assign head_pop = (head_valid && !walk_busy && cam_match) || cam_insert || head_drop;

  fdd_cam u_cam (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(fdd_clear),
    .lookup_key(head_key),
    .insert(cam_insert),
    .match(cam_match)
  );

  fdd_hash u_hash (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(fdd_clear),
    .start(cam_insert),
    .start_key(head_key),
    .start_mip(head_mip),
    .read_busy(read_busy),
    .compare_busy(compare_busy),
    .walk_busy(walk_busy),
    .push(push),
    .push_key(push_key),
    .push_mip(push_mip)
  );

  fdd_fifo u_fifo (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .reserve(compare_busy),
    .push(push),
    .push_data({frame_number, push_mip, push_key}),
    .room_for_one(room_for_one),
    .room_for_two(room_for_two),
    .out_valid(fb_valid),
    .out_ready(fb_ready),
    .out_data(fb_page)
  );

  // status and events
  assign fdd_idle = !head_valid && !read_busy && !compare_busy && cand_valid == '0;
  assign fdd_clear_busy = walk_busy;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ev_fb_push <= 1'b0;
      head_drop_q <= 1'b0;
    end else begin
      ev_fb_push <= push;
      head_drop_q <= head_drop;
    end
  end

  assign ev_fb_drop = funnel_drops + 3'(head_drop_q);

endmodule
