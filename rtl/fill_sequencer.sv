module fill_sequencer
  import vti_pkg::*;
(
  input  logic core_clk,
  input  logic rst,

  input  logic frame_clear_req,
  input  logic request_pending,
  input  logic pipe_empty,
  input  logic cq_empty,
  input  logic mq_empty,
  input  logic fdd_idle,
  input  logic tag_walk_busy,
  input  logic fdd_clear_busy,

  output logic accept_enable,
  output logic tag_walk_start,
  output logic fdd_clear,
  output logic frame_clear_done,
  output logic clear_waiting,
  output logic draining
);

  // the walks raise their busy flags within this many cycles of the start pulse
  localparam int START_GUARD_CYCLES = 4;
  // quiet cycles before a clear, enough for the stages behind the completion queue to empty
  localparam int QUIET_CYCLES = 8;

  typedef enum logic [2:0] {
    BOOT,
    BOOT_WALK,
    RUN,
    CLEAR_QUIET,
    CLEAR_WALK,
    CLEAR_RELEASE
  } sequence_state_t;

  sequence_state_t state;
  logic [2:0] guard_count;
  logic [3:0] quiet_count;
  logic [$clog2(L2_MAX_RESPONSE_CYCLES + 1)-1:0] drain_count;
  logic idle;
  logic walks_done;

  assign idle = pipe_empty && cq_empty && mq_empty && fdd_idle;
  assign walks_done = guard_count == '0 && !tag_walk_busy && !fdd_clear_busy;

  // response drain after reset
  always_ff @(posedge core_clk) begin
    if (rst) begin
      drain_count <= ($clog2(L2_MAX_RESPONSE_CYCLES + 1))'(L2_MAX_RESPONSE_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  assign draining = drain_count != '0;

  // the deduplicator drops a funnel head that has no fifo room while a clear waits
  assign clear_waiting = state == CLEAR_QUIET;

  // reset walk and frame clear
  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= BOOT;
      accept_enable <= 1'b0;
      tag_walk_start <= 1'b0;
      fdd_clear <= 1'b0;
      frame_clear_done <= 1'b0;
      guard_count <= '0;
      quiet_count <= '0;
    end else begin
      tag_walk_start <= 1'b0;
      fdd_clear <= 1'b0;
      frame_clear_done <= 1'b0;
      if (guard_count != '0) begin
        guard_count <= guard_count - 3'd1;
      end
      case (state)
        BOOT: begin
          if (pipe_empty) begin
            tag_walk_start <= 1'b1;
            guard_count <= 3'(START_GUARD_CYCLES);
            state <= BOOT_WALK;
          end
        end
        // A ring request still in the crossing may be a clear, so acceptance waits until
        // it has been decoded.
        BOOT_WALK: begin
          if (walks_done && !draining) begin
            if (frame_clear_req) begin
              quiet_count <= '0;
              state <= CLEAR_QUIET;
            end else if (!request_pending) begin
              accept_enable <= 1'b1;
              state <= RUN;
            end
          end
        end
        RUN: begin
          if (frame_clear_req) begin
            accept_enable <= 1'b0;
            quiet_count <= '0;
            state <= CLEAR_QUIET;
          end
        end
        CLEAR_QUIET: begin
          if (!idle) begin
            quiet_count <= '0;
          end else if (quiet_count == 4'(QUIET_CYCLES - 1)) begin
            tag_walk_start <= 1'b1;
            fdd_clear <= 1'b1;
            guard_count <= 3'(START_GUARD_CYCLES);
            state <= CLEAR_WALK;
          end else begin
            quiet_count <= quiet_count + 4'd1;
          end
        end
        CLEAR_WALK: begin
          if (walks_done) begin
            frame_clear_done <= 1'b1;
            state <= CLEAR_RELEASE;
          end
        end
        // The request of the clear just done is still high in the cycle of its done pulse.
        // A request seen after that is the next clear.
        CLEAR_RELEASE: begin
          if (!frame_clear_done && frame_clear_req) begin
            quiet_count <= '0;
            state <= CLEAR_QUIET;
          end else if (!frame_clear_done && !request_pending) begin
            accept_enable <= 1'b1;
            state <= RUN;
          end
        end
        default: begin
          state <= BOOT;
        end
      endcase
    end
  end

endmodule
