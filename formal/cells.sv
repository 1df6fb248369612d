// kit clock gate, latched enable
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Macro read data is left free in every cycle.
module fakeram7_64x28 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  (* anyseq *) logic [27:0] free_data;

  assign rd_out = free_data;

endmodule

module fakeram7_256x34 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  (* anyseq *) logic [33:0] free_data;

  assign rd_out = free_data;

endmodule
