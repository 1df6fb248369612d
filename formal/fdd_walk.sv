// The recent-miss set is emptied when the hash walk starts and takes no key until it ends,
// so a funnel head never matches it during the walk, and head_pop is the same without its
// walk term.
module fdd_walk_check (
  input logic core_clk,
  input logic rst,
  input logic head_valid,
  input logic walk_busy,
  input logic cam_match,
  input logic cam_insert,
  input logic head_drop,
  input logic head_pop
);

  logic reset_seen = 1'b0;

  core_clock u_clock (
    .clk(core_clk)
  );

  always_ff @(posedge core_clk) begin
    reset_seen <= reset_seen | rst;
    if (!reset_seen) begin
      assume (rst);
    end
    else begin
      assert (!(head_valid && walk_busy && cam_match));
      assert (head_pop == ((head_valid && cam_match) || cam_insert || head_drop));
    end
  end

endmodule

bind fdd fdd_walk_check u_walk_check (
  .core_clk(core_clk),
  .rst(rst),
  .head_valid(head_valid),
  .walk_busy(walk_busy),
  .cam_match(cam_match),
  .cam_insert(cam_insert),
  .head_drop(head_drop),
  .head_pop(head_pop)
);
