// Lane alignment control

module peq_align_ctrl
  import peq_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] al_parked,
  input  logic [LANES-1:0] al_running,
  output logic [LANES-1:0] al_start,
  output logic [LANES-1:0] al_release,
  output logic             aligned,
  output logic [6:0]       block_pos
);

  typedef enum logic [1:0] {
    HUNT,
    GATHER,
    SETTLE,
    RUN
  } state_t;

  // GATHER counts from the first park, SETTLE from the last
  localparam logic [3:0] PARK_WINDOW = 4'd8;
  localparam logic [3:0] START_DELAY = 4'd8;

  // Set al_start one count early, since it is registered, and run the block counter two counts later,
  // when pair 0 is in S1
  localparam logic [3:0] START_COUNT = START_DELAY - 4'd1;
  localparam logic [3:0] RUN_COUNT = START_DELAY + 4'd1;

  // A rejoin start leaves at position 65, so that pair 0 of the lane is in S1 at position 0
  localparam logic [6:0] LAST_POS = 7'(BLOCK_PAIRS - 1);
  localparam logic [6:0] REJOIN_POS = 7'(BLOCK_PAIRS - 3);

  // Start a rejoining lane only if it parked at positions 46 to 65, and release
  // it at once otherwise, so that no buffer wraps while its lane waits
  localparam logic [6:0] REJOIN_WINDOW = 7'd20;
  localparam logic [6:0] REJOIN_FIRST = REJOIN_POS - REJOIN_WINDOW + 7'd1;

  state_t           state;
  logic [3:0]       wait_count;
  logic             start_echo;
  logic [LANES-1:0] parked;
  logic             all_parked;
  logic             any_parked;
  logic             stopped;
  logic             rejoin_window;

  // Mask lanes that still report parked in their release or start cycle
  assign parked = al_parked & ~al_release & ~al_start;
  assign all_parked = &parked;
  assign any_parked = |parked;

  // Keep the block count while a start is in flight, since the started lane may not report running yet
  assign stopped = (al_running == '0) && (al_start == '0) && !start_echo;

  assign aligned = (state == RUN);

  assign rejoin_window = (block_pos >= REJOIN_FIRST) && (block_pos <= REJOIN_POS);

  // Hunt, gather, settle and run
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= HUNT;
      wait_count <= 4'd0;
      start_echo <= 1'b0;
      al_start <= '0;
      al_release <= '0;
      block_pos <= 7'd0;
    end else begin
      al_start <= '0;
      al_release <= '0;
      start_echo <= |al_start;
      case (state)
        HUNT: begin
          wait_count <= 4'd1;
          if (all_parked) begin
            state <= SETTLE;
          end else if (any_parked) begin
            state <= GATHER;
          end
        end
        GATHER: begin
          wait_count <= wait_count + 4'd1;
          if (all_parked) begin
            wait_count <= 4'd1;
            state <= SETTLE;
          end else if (wait_count == PARK_WINDOW) begin
            al_release <= al_parked;
            state <= HUNT;
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == RUN_COUNT) begin
            state <= RUN;
          end else if (wait_count <= START_COUNT && !all_parked) begin
            al_release <= al_parked;
            state <= HUNT;
          end else if (wait_count == START_COUNT) begin
            al_start <= '1;
          end
        end
        RUN: begin
          block_pos <= (block_pos == LAST_POS) ? 7'd0 : block_pos + 7'd1;
          if (stopped) begin
            block_pos <= 7'd0;
            state <= HUNT;
          end else if (block_pos == REJOIN_POS) begin
            al_start <= al_parked;
          end else if (!rejoin_window) begin
            al_release <= parked;
          end
        end
      endcase
    end
  end

endmodule
