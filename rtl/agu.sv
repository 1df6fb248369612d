module agu
  import vti_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,

  input  logic cq_out_valid,
  input  quad_payload_t cq_out_payload,
  input  lane_t [NUM_LANES-1:0] cq_out_lane,
  input  logic [NUM_LANES-1:0][ENTRY_W-1:0] cq_out_entry,
  input  logic [NUM_TABLES-1:0] feedback_enable,

  output logic fo_valid,
  output logic [NUM_PIXELS*PIXEL_OUT_W-1:0] fo_data,

  output logic [NUM_LANES-1:0] cand_valid,
  output logic [NUM_LANES-1:0][KEY_W-1:0] cand_key,
  output logic [NUM_LANES-1:0][3:0] cand_mip
);

  // fallback shift and page concatenation per pixel
  logic [NUM_PIXELS-1:0][PIXEL_OUT_W-1:0] pixel;

  always_comb begin
    for (int p = 0; p < NUM_PIXELS; p++) begin
      logic [ENTRY_W-1:0] entry;
      logic [3:0] resident_mip;
      logic mapped;
      logic fallback;
      logic [13:0] u_shifted;
      logic [13:0] v_shifted;

      entry = cq_out_entry[cq_out_payload.pixel_lane[p]];
      resident_mip = entry[23:20];
      mapped = entry[24];
      fallback = resident_mip > cq_out_payload.mip;
      u_shifted = 14'(cq_out_payload.u[p] >> resident_mip);
      v_shifted = 14'(cq_out_payload.v[p] >> resident_mip);

      pixel[p] = '0;
      if (mapped) begin
        pixel[p][23:0] = {entry[9:0], u_shifted};
        pixel[p][47:24] = {entry[19:10], v_shifted};
      end
      pixel[p][51:48] = resident_mip;
      pixel[p][59:52] = {entry[31:26], fallback, mapped};
    end
  end

  // feedback candidates per lookup, from enabled page tables only
  logic [NUM_LANES-1:0] candidate;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      logic [2:0] select;
      logic missing;

      select = cq_out_lane[l].key[KEY_W-1:KEY_W-3];
      missing = ~cq_out_entry[l][24] | (cq_out_entry[l][23:20] > cq_out_payload.mip);
      candidate[l] = cq_out_valid & cq_out_lane[l].valid & missing & feedback_enable[select];
    end
  end

  // edge 7 register
  logic e7_valid_q;
  logic [NUM_PIXELS-1:0][PIXEL_OUT_W-1:0] e7_pixel_q;
  logic [NUM_LANES-1:0] cand_valid_q;
  logic [NUM_LANES-1:0][KEY_W-1:0] cand_key_q;
  logic [NUM_LANES-1:0][3:0] cand_mip_q;
  logic e7_clk;

  vti_clock_gate u_e7_gate (
    .clk(core_clk),
    .enable(cq_out_valid | rst),
    .test_enable(scan_en),
    .gated_clk(e7_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      e7_valid_q <= 1'b0;
      cand_valid_q <= '0;
    end else begin
      e7_valid_q <= cq_out_valid;
      cand_valid_q <= candidate;
    end
  end

  always_ff @(posedge e7_clk) begin
    e7_pixel_q <= pixel;
    for (int l = 0; l < NUM_LANES; l++) begin
      cand_key_q[l] <= cq_out_lane[l].key;
      cand_mip_q[l] <= cq_out_entry[l][23:20];
    end
  end

  assign cand_valid = cand_valid_q;
  assign cand_key = cand_key_q;
  assign cand_mip = cand_mip_q;

  // output register at the filter
  logic fo_valid_q;
  logic [NUM_PIXELS*PIXEL_OUT_W-1:0] fo_data_q;
  logic e8_clk;

  vti_clock_gate u_e8_gate (
    .clk(core_clk),
    .enable(e7_valid_q | rst),
    .test_enable(scan_en),
    .gated_clk(e8_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      fo_valid_q <= 1'b0;
    end else begin
      fo_valid_q <= e7_valid_q;
    end
  end

  always_ff @(posedge e8_clk) begin
    fo_data_q <= e7_pixel_q;
  end

  assign fo_valid = fo_valid_q;
  assign fo_data = fo_data_q;

endmodule
