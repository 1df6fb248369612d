module cq_server
  import vti_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,

  input  logic deferred_any,
  input  logic resolve_valid,
  input  logic resolve_server,
  input  logic [CQ_ID_W-1:0] resolve_slot,
  input  logic [NUM_LANES-1:0] resolve_deferred,

  input  logic view_occupied,
  input  logic [NUM_LANES-1:0] view_pending,
  input  logic [NUM_LANES-1:0] view_deferred,
  input  lane_t [NUM_LANES-1:0] view_lane,

  output logic [CQ_ID_W-1:0] slot,
  output logic [NUM_LANES-1:0] lanes,
  output logic issue,
  output logic [NUM_LANES-1:0][LINE_KEY_W-1:0] line
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    ISSUE,
    WAIT,
    CHECK
  } server_state_t;

  server_state_t state;
  logic found;
  logic retry;
  logic [CQ_ID_W-1:0] slot_next;
  logic line_load;
  logic line_clock;

  assign found = view_deferred != '0;
  assign retry = state == CHECK && resolve_deferred != '0;
  assign slot_next = slot == CQ_ID_W'(CQ_DEPTH - 1) ? '0 : slot + 1'b1;

  // oldest slot with deferred lookups, all of its deferred lanes through the miss queue compare at once
  // issue is a register of its own beside the state, because it selects the lookup line
  // in front of the miss queue compare. The view moves to the next slot while an issue
  // resolves, so that slot can issue straight after the check, and a retry takes its slot
  // back from the resolve stage.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= IDLE;
      issue <= 1'b0;
      slot <= '0;
      lanes <= '0;
    end else begin
      issue <= 1'b0;
      case (state)
        IDLE: begin
          if (resolve_valid && !resolve_server && resolve_deferred != '0) begin
            slot <= resolve_slot;
            state <= SCAN;
          end
        end
        SCAN, CHECK: begin
          if (retry) begin
            lanes <= resolve_deferred;
            issue <= 1'b1;
            slot <= resolve_slot;
            state <= ISSUE;
          end else if (!view_occupied || view_pending != '0) begin
            state <= deferred_any ? SCAN : IDLE;
          end else if (found) begin
            lanes <= view_deferred;
            issue <= 1'b1;
            state <= ISSUE;
          end else if (!deferred_any) begin
            state <= IDLE;
          end else begin
            slot <= slot_next;
            state <= SCAN;
          end
        end
        ISSUE: begin
          slot <= slot_next;
          state <= WAIT;
        end
        WAIT: begin
          state <= CHECK;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign line_load = (state == SCAN || state == CHECK) && !retry && view_occupied && view_pending == '0 && found;

  vti_clock_gate u_line_gate (
    .clk(core_clk),
    .enable(line_load | rst),
    .test_enable(scan_en),
    .gated_clk(line_clock)
  );

  always_ff @(posedge line_clock) begin
    for (int j = 0; j < NUM_LANES; j++) begin
      line[j] <= key_line(view_lane[j].key);
    end
  end

endmodule
