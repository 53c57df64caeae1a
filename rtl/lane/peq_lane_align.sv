// Lane alignment and read side

module peq_lane_align
  import peq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 read_reset,
  input  logic [3:0]           write_gray,
  output logic [3:0]           read_entry,
  output logic                 read_half,
  input  logic [PAIR_BITS:0]   head_pair,
  input  logic [1:0]           head_markers,
  input  logic                 al_start,
  input  logic                 al_release,
  output logic                 al_parked,
  output logic                 al_running,
  output logic                 al_marker_err,
  output logic [PAIR_BITS-1:0] sample_pair
);

  localparam int POSITION_BITS = 7;

  logic [3:0] write_gray_sync;
  logic [4:0] read_pointer;
  logic [3:0] read_binary;
  logic entry_ready;
  logic marker_here;
  logic marker_next;
  logic [POSITION_BITS-1:0] block_position;
  logic block_start;
  logic block_end;
  logic marker_mismatch;

  // Synchronize the write pointer
  for (genvar i = 0; i < 4; i++) begin : gen_write_sync
    peq_sync u_write_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (write_gray[i]),
      .sync_out (write_gray_sync[i])
    );
  end

  // Address the head entry in Gray code
  assign read_binary = read_pointer[4:1];
  assign read_entry = read_binary ^ (read_binary >> 1);
  assign read_half = read_pointer[0];
  assign entry_ready = read_entry != write_gray_sync;

  // Look for a marker at the head and in the half after it
  assign marker_here = read_half ? head_markers[1] : head_markers[0];
  assign marker_next = !read_half && head_markers[1];

  // Hunt, park and run
  always_ff @(posedge clk) begin
    if (read_reset) begin
      al_parked <= 1'b0;
      al_running <= 1'b0;
      read_pointer <= '0;
    end else if (al_running) begin
      read_pointer <= read_pointer + 5'd1;
    end else if (al_parked && al_start) begin
      al_parked <= 1'b0;
      al_running <= 1'b1;
    end else if (al_parked && al_release) begin
      al_parked <= 1'b0;
      read_pointer <= read_pointer + 5'd1;
    end else if (!al_parked && entry_ready) begin
      if (marker_here) begin
        al_parked <= 1'b1;
      end else if (marker_next) begin
        al_parked <= 1'b1;
        read_pointer <= read_pointer + 5'd1;
      end else begin
        read_pointer <= {read_binary + 4'd1, 1'b0};
      end
    end
  end

  // Count the block position of each pair read
  assign block_start = block_position == '0;
  assign block_end = block_position == POSITION_BITS'(BLOCK_PAIRS - 1);

  always_ff @(posedge clk) begin
    if (read_reset || block_end) begin
      block_position <= '0;
    end else if (al_running) begin
      block_position <= block_position + 1'b1;
    end
  end

  // Register the pair read (S1), zero unless running
  always_ff @(posedge clk) begin
    if (read_reset || !al_running) begin
      sample_pair <= '0;
    end else begin
      sample_pair <= head_pair[PAIR_BITS-1:0];
    end
  end

  // Check that the marker is set at block position 0 and nowhere else
  always_ff @(posedge clk) begin
    if (read_reset) begin
      marker_mismatch <= 1'b0;
      al_marker_err <= 1'b0;
    end else begin
      marker_mismatch <= al_running && (head_pair[PAIR_BITS] != block_start);
      al_marker_err <= al_marker_err || marker_mismatch;
    end
  end

endmodule
