// Lane elastic buffer

module peq_lane_buffer
  import peq_pkg::*;
(
  input  logic                 lane_clk,
  input  logic                 write_reset_n,
  input  logic [PAIR_BITS:0]   capture_rise,
  input  logic [PAIR_BITS:0]   capture_fall,
  output logic [3:0]           write_gray,
  input  logic [3:0]           read_entry,
  input  logic                 read_half,
  output logic [PAIR_BITS:0]   head_pair,
  output logic [1:0]           head_markers
);

  localparam int ENTRIES = 16;
  localparam int HALF_BITS = PAIR_BITS + 1;
  localparam int ENTRY_BITS = 2 * HALF_BITS;

  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entries;
  logic [3:0] write_binary;
  logic [3:0] next_binary;
  logic [3:0] next_gray;
  logic [ENTRY_BITS-1:0] head_entry;

  // Step the write pointer in Gray code
  for (genvar i = 0; i < 4; i++) begin : gen_binary
    assign write_binary[i] = ^write_gray[3:i];
  end

  assign next_binary = write_binary + 4'd1;
  assign next_gray = next_binary ^ (next_binary >> 1);

  always_ff @(posedge lane_clk) begin
    if (!write_reset_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= next_gray;
    end
  end

  // Write one entry per cycle, the rising-edge pair in the low half.
  // Entries are addressed by the Gray code itself, and the read side does the same.
  always_ff @(posedge lane_clk) begin
    entries[write_gray] <= {capture_fall, capture_rise};
  end

  // Read the head entry
  assign head_entry = entries[read_entry];
  assign head_pair = read_half ? head_entry[ENTRY_BITS-1:HALF_BITS] : head_entry[HALF_BITS-1:0];
  assign head_markers = {head_entry[ENTRY_BITS-1], head_entry[HALF_BITS-1]};

endmodule
