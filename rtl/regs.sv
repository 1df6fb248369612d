module regs
  import vti_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,

  input  logic ring_rst,
  input  logic cross_req_toggle,
  input  logic cross_req_write,
  input  logic [9:0] cross_req_reg,
  input  logic [31:0] cross_req_data,
  output logic cross_ack_toggle,
  output logic [31:0] cross_ack_data,

  input  logic mq_empty,
  input  logic cq_empty,
  input  logic frame_clear_done,
  output logic frame_clear_req,
  output logic request_pending,
  output logic [2:0] frame_number,
  output logic [NUM_TABLES-1:0][ADDR_W-1:0] base,
  output logic [NUM_TABLES-1:0][3:0] last_mip,
  output logic [NUM_TABLES-1:0] feedback_enable,

  input  logic ev_quad,
  input  logic [2:0] ev_lookups,
  input  logic [2:0] ev_hits,
  input  logic ev_l2_read,
  input  logic [2:0] ev_merges,
  input  logic ev_fb_push,
  input  logic [2:0] ev_fb_drop,
  input  logic ev_stall
);

  localparam int COUNTERS = 8;
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_CONFIG = 10'h003;
  localparam logic [9:0] REG_FEEDBACK_ENABLE = 10'h004;
  localparam logic [9:0] REG_FEEDBACK_WORKING = 10'h005;
  localparam logic [9:0] REG_STAGED = 10'h010;
  localparam logic [9:0] REG_WORKING = 10'h030;
  localparam logic [9:0] REG_COUNTER = 10'h080;

  logic request_waiting;
  logic request_valid;
  logic request_write;
  logic [9:0] request_reg;
  logic [31:0] request_data;
  logic respond;
  logic [31:0] respond_data;

  logic [9:0] staged_offset;
  logic [9:0] working_offset;
  logic staged_hit;
  logic working_hit;
  logic counter_hit;
  logic [2:0] table_index;
  logic [1:0] field;
  logic [2:0] counter_index;
  logic clear_write;
  logic apply;

  logic [NUM_TABLES-1:0][31:0] staged_base_low;
  logic [NUM_TABLES-1:0][7:0] staged_base_high;
  logic [NUM_TABLES-1:0][3:0] staged_last_mip;
  logic [NUM_TABLES-1:0] staged_write;
  logic enable_write;
  logic enable_clk;
  logic [NUM_TABLES-1:0] staged_feedback_enable;
  logic working_clk;

  logic [COUNTERS-1:0][2:0] event_count;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0] counter_clear;

  logic [ADDR_W-1:0] working_base;
  logic [31:0] read_value;

  regs_crossing u_crossing (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .ring_rst(ring_rst),
    .cross_req_toggle(cross_req_toggle),
    .cross_req_write(cross_req_write),
    .cross_req_reg(cross_req_reg),
    .cross_req_data(cross_req_data),
    .cross_ack_toggle(cross_ack_toggle),
    .cross_ack_data(cross_ack_data),
    .hold(frame_clear_req),
    .request_waiting(request_waiting),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_reg(request_reg),
    .request_data(request_data),
    .respond(respond),
    .respond_data(respond_data)
  );

  // register decode
  assign staged_offset = request_reg - REG_STAGED;
  assign working_offset = request_reg - REG_WORKING;
  assign staged_hit = staged_offset < 10'h020;
  assign working_hit = working_offset < 10'h020;
  assign counter_hit = request_reg[9:3] == REG_COUNTER[9:3];
  assign table_index = staged_hit ? staged_offset[4:2] : working_offset[4:2];
  assign field = request_reg[1:0];
  assign counter_index = request_reg[2:0];

  // frame clear
  assign clear_write = request_valid && request_write && request_reg == REG_CONTROL && request_data[0];
  assign apply = frame_clear_req && frame_clear_done;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      frame_clear_req <= 1'b0;
      frame_number <= '0;
    end else if (apply) begin
      frame_clear_req <= 1'b0;
      frame_number <= frame_number + 3'd1;
    end else if (clear_write) begin
      frame_clear_req <= 1'b1;
    end
  end

  // a frame clear write is acknowledged when the clear is done
  assign respond = (request_valid && !clear_write) || apply;

  // a ring request not yet decoded may still start a clear
  assign request_pending = request_waiting || request_valid;

  // staged descriptors
  for (genvar s = 0; s < NUM_TABLES; s++) begin : g_staged
    logic staged_clk;

    assign staged_write[s] = request_valid && request_write && staged_hit && table_index == 3'(s);

    vti_clock_gate u_gate (
      .clk(core_clk),
      .enable(staged_write[s] || rst),
      .test_enable(scan_en),
      .gated_clk(staged_clk)
    );

    logic [31:0] base_low;
    logic [7:0] base_high;
    logic [3:0] mip;

    always_ff @(posedge staged_clk) begin
      if (rst) begin
        base_low <= '0;
        base_high <= '0;
        mip <= '0;
      end else begin
        if (field == 2'd0) begin
          base_low <= request_data;
        end
        if (field == 2'd1) begin
          base_high <= request_data[7:0];
        end
        if (field == 2'd2) begin
          mip <= request_data[3:0];
        end
      end
    end

    assign staged_base_low[s] = base_low;
    assign staged_base_high[s] = base_high;
    assign staged_last_mip[s] = mip;
  end

  // staged feedback enable
  assign enable_write = request_valid && request_write && request_reg == REG_FEEDBACK_ENABLE;

  vti_clock_gate u_enable_gate (
    .clk(core_clk),
    .enable(enable_write || rst),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (rst) begin
      staged_feedback_enable <= '1;
    end else begin
      staged_feedback_enable <= request_data[NUM_TABLES-1:0];
    end
  end

  // working descriptors and feedback enable
  vti_clock_gate u_working_gate (
    .clk(core_clk),
    .enable(apply || rst),
    .test_enable(scan_en),
    .gated_clk(working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (rst) begin
      base <= '0;
      last_mip <= '0;
      feedback_enable <= '1;
    end else begin
      feedback_enable <= staged_feedback_enable;
      for (int s = 0; s < NUM_TABLES; s++) begin
        base[s] <= {staged_base_high[s], staged_base_low[s]};
        last_mip[s] <= staged_last_mip[s];
      end
    end
  end

  // events, registered where they arrive
  always_ff @(posedge core_clk) begin
    if (rst) begin
      event_count <= '0;
    end else begin
      event_count[0] <= 3'(ev_quad);
      event_count[1] <= ev_lookups;
      event_count[2] <= ev_hits;
      event_count[3] <= 3'(ev_l2_read);
      event_count[4] <= ev_merges;
      event_count[5] <= 3'(ev_fb_push);
      event_count[6] <= ev_fb_drop;
      event_count[7] <= 3'(ev_stall);
    end
  end

  // counters; a clearing write wins over the events of its cycle
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;

    assign counter_clear[i] = request_valid && request_write && counter_hit && counter_index == 3'(i);

    vti_clock_gate u_gate (
      .clk(core_clk),
      .enable(event_count[i] != 3'd0 || counter_clear[i] || rst),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk) begin
      if (rst || counter_clear[i]) begin
        value <= '0;
      end else begin
        value <= value + 32'(event_count[i]);
      end
    end

    assign counter[i] = value;
  end

  // read
  assign working_base = base[table_index];

  always_comb begin
    read_value = '0;
    if (request_reg == REG_ID) begin
      read_value = ID_VALUE;
    end
    if (request_reg == REG_STATUS) begin
      read_value = {22'd0, cq_empty, mq_empty, 5'd0, frame_number};
    end
    if (request_reg == REG_CONFIG) begin
      read_value = 32'(MQ_ENTRIES);
    end
    if (request_reg == REG_FEEDBACK_ENABLE) begin
      read_value = 32'(staged_feedback_enable);
    end
    if (request_reg == REG_FEEDBACK_WORKING) begin
      read_value = 32'(feedback_enable);
    end
    if (staged_hit && field == 2'd0) begin
      read_value = staged_base_low[table_index];
    end
    if (staged_hit && field == 2'd1) begin
      read_value = 32'(staged_base_high[table_index]);
    end
    if (staged_hit && field == 2'd2) begin
      read_value = 32'(staged_last_mip[table_index]);
    end
    if (working_hit && field == 2'd0) begin
      read_value = working_base[31:0];
    end
    if (working_hit && field == 2'd1) begin
      read_value = 32'(working_base[ADDR_W-1:32]);
    end
    if (working_hit && field == 2'd2) begin
      read_value = 32'(last_mip[table_index]);
    end
    if (counter_hit) begin
      read_value = counter[counter_index];
    end
  end

  // a write answers with the data written
  assign respond_data = request_write ? request_data : read_value;

endmodule
