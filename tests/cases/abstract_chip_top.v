module abstract_chip_top (
  input          core_clk,
  input          core_rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input          qi_valid,
  output         qi_ready,
  input  [95:0]  qi_u,
  input  [95:0]  qi_v,
  input  [7:0]   qi_lod,
  input  [2:0]   qi_pt_sel,
  output         l2_req_valid,
  input          l2_req_ready,
  output [39:0]  l2_req_addr,
  output [4:0]   l2_req_id,
  input          l2_rsp_valid,
  output         l2_rsp_ready,
  input  [255:0] l2_rsp_data,
  input  [4:0]   l2_rsp_id,
  output         fb_valid,
  input          fb_ready,
  output [33:0]  fb_page,
  input          ring_in_valid,
  input  [47:0]  ring_in_data,
  output         ring_out_valid,
  output [47:0]  ring_out_data,
  input          scan_en,
  input  [23:0]  scan_in,
  output [23:0]  scan_out
);

  wire         fo_valid;
  wire [239:0] fo_data;

  vti u_vti (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .qi_valid(qi_valid),
    .qi_ready(qi_ready),
    .qi_u(qi_u),
    .qi_v(qi_v),
    .qi_lod(qi_lod),
    .qi_pt_sel(qi_pt_sel),
    .fo_valid(fo_valid),
    .fo_data(fo_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_id(l2_rsp_id),
    .fb_valid(fb_valid),
    .fb_ready(fb_ready),
    .fb_page(fb_page),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  texture_filter_stand_in u_filter (
    .fo_valid(fo_valid),
    .fo_data(fo_data)
  );

endmodule
