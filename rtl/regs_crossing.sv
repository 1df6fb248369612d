module regs_crossing (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic ring_rst,

  input  logic cross_req_toggle,
  input  logic cross_req_write,
  input  logic [9:0] cross_req_reg,
  input  logic [31:0] cross_req_data,
  output logic cross_ack_toggle,
  output logic [31:0] cross_ack_data,

  input  logic hold,
  output logic request_waiting,
  output logic request_valid,
  output logic request_write,
  output logic [9:0] request_reg,
  output logic [31:0] request_data,
  input  logic respond,
  input  logic [31:0] respond_data
);

  logic ring_in_reset;
  logic pair_rst;
  logic request_sync;
  logic request_seen;
  logic capture;
  logic capture_clk;
  logic ack_owed;
  logic ack_load;
  logic ack_send;
  logic ack_clk;

  // ring reset as seen from the core; free running, flushed by either reset
  vti_sync u_ring_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(ring_rst),
    .q(ring_in_reset)
  );

  // either reset clears this half of the pair
  assign pair_rst = rst || ring_in_reset;

  // request toggle
  vti_sync u_request_sync (
    .clk(clk),
    .rst(pair_rst),
    .d(cross_req_toggle),
    .q(request_sync)
  );

  assign request_waiting = request_sync != request_seen;
  assign capture = request_waiting && !hold;

  always_ff @(posedge clk) begin
    if (pair_rst) begin
      request_seen <= 1'b0;
    end else if (capture) begin
      request_seen <= request_sync;
    end
  end

  // words held by the ring, taken when the synchronized toggle moves
  vti_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_write <= cross_req_write;
    request_reg <= cross_req_reg;
    request_data <= cross_req_data;
  end

  // an access that has started completes even if the ring resets meanwhile
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= capture;
    end
  end

  // acknowledge, only for an access that the ring still waits for
  always_ff @(posedge clk) begin
    if (pair_rst) begin
      ack_owed <= 1'b0;
    end else if (capture) begin
      ack_owed <= 1'b1;
    end else if (respond) begin
      ack_owed <= 1'b0;
    end
  end

  assign ack_load = respond && ack_owed;

  vti_clock_gate u_ack_gate (
    .clk(clk),
    .enable(ack_load),
    .test_enable(scan_en),
    .gated_clk(ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    cross_ack_data <= respond_data;
  end

  // the toggle moves one cycle after the data, which then stays until the next access
  always_ff @(posedge clk) begin
    if (pair_rst) begin
      ack_send <= 1'b0;
      cross_ack_toggle <= 1'b0;
    end else begin
      ack_send <= ack_load;
      if (ack_send) begin
        cross_ack_toggle <= !cross_ack_toggle;
      end
    end
  end

endmodule
