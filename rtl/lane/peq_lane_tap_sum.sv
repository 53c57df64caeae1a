// Lane tap sum and rounding

module peq_lane_tap_sum
  import peq_pkg::*;
(
  input  logic                                              clk,
  input  logic [TAPS-1:0][WEIGHT_BITS/2-1:0][SAMPLE_BITS+1:0] product_rows,
  output logic [PSUM_BITS-1:0]                              partial_sum
);

  localparam int DIGITS = WEIGHT_BITS / 2;
  localparam int ROW_BITS = SAMPLE_BITS + 2;
  localparam int SUM_BITS = PSUM_BITS + 2;
  localparam int ROUND_BITS = SUM_BITS - PSUM_BITS;
  localparam int INPUT_ROWS = DIGITS * TAPS;

  typedef logic [INPUT_ROWS-1:0][SUM_BITS-1:0] row_masks_t;

  // Rows left after a number of 3:2 levels
  function automatic int rows_at(int level);
    int rows;
    rows = INPUT_ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  // Levels down to two rows
  function automatic int last_level();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  // Place of a level in the node array
  function automatic int level_offset(int level);
    int offset;
    offset = 0;
    for (int l = 0; l < level; l++) begin
      offset = offset + rows_at(l);
    end
    return offset;
  endfunction

  // Bits of each row that can be nonzero after a number of levels
  function automatic row_masks_t level_masks(int level);
    row_masks_t masks;
    row_masks_t next;
    int rows;
    int groups;
    for (int r = 0; r < INPUT_ROWS; r++) begin
      masks[r] = SUM_BITS'({ROW_BITS{1'b1}}) << (2 * (r / TAPS));
    end
    rows = INPUT_ROWS;
    for (int l = 0; l < level; l++) begin
      groups = rows / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = masks[3*g] | masks[3*g+1] | masks[3*g+2];
        next[2*g+1] = ((masks[3*g] & masks[3*g+1]) | (masks[3*g] & masks[3*g+2]) | (masks[3*g+1] & masks[3*g+2])) << 1;
      end
      for (int r = 3 * groups; r < rows; r++) begin
        next[r-groups] = masks[r];
      end
      masks = next;
      rows = rows - groups;
    end
    return masks;
  endfunction

  // Rounding half, less the biases of all rows
  function automatic logic [SUM_BITS-1:0] sum_offset();
    int bias;
    bias = 0;
    for (int j = 0; j < DIGITS; j++) begin
      bias = bias + ((1 << (ROW_BITS - 1)) << (2 * j));
    end
    return SUM_BITS'((1 << (ROUND_BITS - 1)) - TAPS * bias);
  endfunction

  // Bits worth storing after a number of levels.
  // A lone bit in column 0 never reaches the partial sum, since nothing else is added there.
  function automatic row_masks_t stored_masks(int level);
    row_masks_t masks;
    int height;
    masks = level_masks(level);
    height = 0;
    for (int r = 0; r < INPUT_ROWS; r++) begin
      height = height + int'(masks[r][0]);
    end
    if (height == 1 && sum_offset() % 2 == 0) begin
      for (int r = 0; r < INPUT_ROWS; r++) begin
        masks[r][0] = 1'b0;
      end
    end
    return masks;
  endfunction

  // Give S3 the smaller half of the levels, since it also selects the partial products
  localparam int LAST_LEVEL = last_level();
  localparam int SPLIT_LEVEL = LAST_LEVEL / 2;
  localparam int NODE_ROWS = level_offset(LAST_LEVEL + 1);
  localparam row_masks_t SPLIT_MASKS = stored_masks(SPLIT_LEVEL);
  localparam row_masks_t LAST_MASKS = stored_masks(LAST_LEVEL);
  localparam logic [SUM_BITS-1:0] SUM_OFFSET = sum_offset();

  logic [NODE_ROWS-1:0][SUM_BITS-1:0] node;
  logic [1:0][SUM_BITS-1:0] carry_save;

  // Align the Booth rows, digit by digit
  for (genvar j = 0; j < DIGITS; j++) begin : gen_digit
    for (genvar t = 0; t < TAPS; t++) begin : gen_tap
      assign node[j*TAPS+t] = SUM_BITS'(product_rows[t][j]) << (2 * j);
    end
  end

  // Reduce three rows to two at each level, registering S3 on the way
  for (genvar level = 0; level < LAST_LEVEL; level++) begin : gen_level
    localparam int ROWS = rows_at(level);
    localparam int GROUPS = ROWS / 3;
    localparam int FROM = level_offset(level);
    localparam int TO = level_offset(level + 1);
    localparam int NEXT_ROWS = ROWS - GROUPS;

    logic [NEXT_ROWS-1:0][SUM_BITS-1:0] reduced;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [SUM_BITS-1:0] a;
      logic [SUM_BITS-1:0] b;
      logic [SUM_BITS-1:0] c;
      logic [SUM_BITS-2:0] majority;

      assign a = node[FROM+3*g];
      assign b = node[FROM+3*g+1];
      assign c = node[FROM+3*g+2];
      assign majority = (a[SUM_BITS-2:0] & b[SUM_BITS-2:0]) | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0]) | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]);
      assign reduced[2*g] = a ^ b ^ c;
      assign reduced[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : gen_pass
      assign reduced[r-GROUPS] = node[FROM+r];
    end

    if (level + 1 == SPLIT_LEVEL) begin : gen_stage3
      peq_lane_sum_register #(
        .ROWS  (NEXT_ROWS),
        .WIDTH (SUM_BITS),
        .MASK  (SPLIT_MASKS[NEXT_ROWS-1:0])
      ) u_stage3 (
        .clk (clk),
        .d   (reduced),
        .q   (node[TO+NEXT_ROWS-1:TO])
      );
    end else begin : gen_wire
      assign node[TO+NEXT_ROWS-1:TO] = reduced;
    end
  end

  // Register the two carry-save rows (S4)
  peq_lane_sum_register #(
    .ROWS  (2),
    .WIDTH (SUM_BITS),
    .MASK  (LAST_MASKS[1:0])
  ) u_stage4 (
    .clk (clk),
    .d   (node[NODE_ROWS-1:NODE_ROWS-2]),
    .q   (carry_save)
  );

  // Add the rows with the offset and drop the rounded bits (S5)
  always_ff @(posedge clk) begin
    partial_sum <= PSUM_BITS'((carry_save[0] + carry_save[1] + SUM_OFFSET) >> ROUND_BITS);
  end

endmodule
