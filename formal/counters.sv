// Each counter takes the sum of its old value and the events of the cycle before, modulo
// 2^32, so it wraps. A clearing write, or the core reset, sets it to zero instead. No reset
// is assumed, so the proof starts from every value, those next to 2^32 among them.
module counters_check (
  input logic core_clk,
  input logic rst,
  input logic [7:0][31:0] counter,
  input logic [7:0][2:0] event_count,
  input logic [7:0] counter_clear
);

  logic past_valid = 1'b0;
  logic rst_before;
  logic [7:0][31:0] counter_before;
  logic [7:0][2:0] events_before;
  logic [7:0] clear_before;

  core_clock u_clock (
    .clk(core_clk)
  );

  always_ff @(posedge core_clk) begin
    past_valid <= 1'b1;
    rst_before <= rst;
    counter_before <= counter;
    events_before <= event_count;
    clear_before <= counter_clear;
  end

  // the carry out of bit 31 is dropped
  always_ff @(posedge core_clk) begin
    if (past_valid) begin
      for (int i = 0; i < 8; i++) begin
        if (rst_before || clear_before[i]) begin
          assert (counter[i] == 32'd0);
        end
        else begin
          assert (counter[i] == 32'({1'b0, counter_before[i]} + 33'(events_before[i])));
        end
      end
    end
  end

endmodule

bind regs counters_check u_counters_check (
  .core_clk(core_clk),
  .rst(rst),
  .counter(counter),
  .event_count(event_count),
  .counter_clear(counter_clear)
);
