module fill_entry
  import vti_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,

  input  logic allocate,
  input  logic [LINE_KEY_W-1:0] allocate_key,
  input  logic read_pick,
  input  logic read_sent,
  input  logic response_valid,
  input  logic [LINE_W-1:0] response_data,
  input  logic fill_pick,
  input  logic fill_granted,
  input  logic [2:0] increment,
  input  logic [2:0] decrement,
  input  logic release_block,

  output logic busy,
  output logic open,
  output logic need_read,
  output logic fill_ready,
  output logic line_ready,
  output logic [LINE_KEY_W-1:0] key,
  output logic [LINE_W-1:0] line
);

  // lookups that read the tags before the fill reach E6 within this many cycles of fill_grant
  localparam int FILL_WINDOW_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    NEED_READ,
    READ_QUEUED,
    OUTSTANDING,
    RETURNED,
    FILL_REQUESTED,
    WINDOW,
    DONE
  } entry_state_t;

  entry_state_t state;
  entry_state_t state_next;
  logic [3:0] window_count;
  logic [7:0] wait_count;
  logic response_write;
  logic key_clock;
  logic line_clock;

  assign response_write = response_valid && state == OUTSTANDING;

  // state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (allocate) begin
          state_next = NEED_READ;
        end
      end
      NEED_READ: begin
        if (read_pick) begin
          state_next = READ_QUEUED;
        end
      end
      READ_QUEUED: begin
        if (read_sent) begin
          state_next = OUTSTANDING;
        end
      end
      OUTSTANDING: begin
        if (response_write) begin
          state_next = RETURNED;
        end
      end
      RETURNED: begin
        if (fill_pick) begin
          state_next = FILL_REQUESTED;
        end
      end
      FILL_REQUESTED: begin
        if (fill_granted) begin
          state_next = WINDOW;
        end
      end
      WINDOW: begin
        if (window_count == 4'd1) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (wait_count == '0 && !release_block) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // window after the fill grant
  always_ff @(posedge core_clk) begin
    if (rst) begin
      window_count <= '0;
    end else if (state == FILL_REQUESTED && fill_granted) begin
      window_count <= 4'(FILL_WINDOW_CYCLES);
    end else if (state == WINDOW) begin
      window_count <= window_count - 4'd1;
    end
  end

  // waiting lookups
  always_ff @(posedge core_clk) begin
    if (rst) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 8'(increment) - 8'(decrement);
    end
  end

  // line key
  vti_clock_gate u_key_gate (
    .clk(core_clk),
    .enable(allocate | rst),
    .test_enable(scan_en),
    .gated_clk(key_clock)
  );

  always_ff @(posedge key_clock) begin
    key <= allocate_key;
  end

  // line buffer
  vti_clock_gate u_line_gate (
    .clk(core_clk),
    .enable(response_write | rst),
    .test_enable(scan_en),
    .gated_clk(line_clock)
  );

  always_ff @(posedge line_clock) begin
    line <= response_data;
  end

  // a filled entry takes no new merges once the window has passed, so a line
  // evicted later is read again instead of being served from the line buffer
  assign busy = state != IDLE;
  assign open = state != IDLE && state != DONE;
  assign need_read = state == NEED_READ;
  assign fill_ready = state == RETURNED;
  assign line_ready = state == RETURNED || state == FILL_REQUESTED || state == WINDOW || state == DONE;

endmodule
