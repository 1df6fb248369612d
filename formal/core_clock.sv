// core_clk toggles at every step of the solver
module core_clock (
  input logic clk
);

  (* gclk *) logic formal_clock;
  logic started = 1'b0;

  always_ff @(posedge formal_clock) begin
    started <= 1'b1;
    if (started) begin
      assume (clk == !$past(clk));
    end
  end

endmodule
