// Output rounding, overlap drop and output register

module peq_output
  import peq_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         aligned,
  input  logic [PSUM_FIELDS-1:0][19:0] sum_row,
  input  logic [PSUM_FIELDS-1:0][19:0] carry_row,
  input  logic [3:0]                   out_shift,
  output logic                         out_valid,
  output logic [BEAT_BITS-1:0]         out_data,
  output logic                         out_run,
  output logic [6:0]                   out_pos
);

  // The inverted sign bits leave 2^10 per digit row and 2^8 per rounding row in each product (four digit
  // rows at weights 1, 4, 16 and 64), which the offset takes away again
  localparam int ROW_EXCESS = KERNELS * ((1 << 10) * 85 + (1 << 8));
  localparam logic [19:0] ROW_OFFSET = 20'((1 << 20) - ROW_EXCESS);

  localparam logic [6:0] LAST_POS = 7'(BLOCK_PAIRS - 1);
  localparam logic [6:0] FIRST_KEPT = 7'(DROP_BEATS);

  // Cycles from S1 to S10
  localparam int RUN_DELAY = 9;

  logic [19:0]                 half;
  logic [PSUM_FIELDS-1:0][9:0] saturated;
  logic [PSUM_FIELDS-1:0][9:0] rounded;
  logic [RUN_DELAY-1:0]        run_delay;
  logic [6:0]                  next_pos;
  logic                        next_valid;
  logic [BEAT_BITS-1:0]        beat;

  // Round half up at the output shift
  assign half = (20'd1 << out_shift) >> 1;

  // Add, shift and saturate each output
  for (genvar field = 0; field < PSUM_FIELDS; field++) begin : g_field
    logic [19:0] total;
    logic [19:0] shifted;
    logic        in_range;

    assign total = sum_row[field] + carry_row[field] + ROW_OFFSET + half;
    assign shifted = 20'($signed(total) >>> out_shift);
    assign in_range = (shifted[19:9] == {11{shifted[9]}});
    assign saturated[field] = in_range ? shifted[9:0] : {shifted[19], {9{~shifted[19]}}};
  end

  // S10
  always_ff @(posedge core_clk) begin
    rounded <= saturated;
  end

  // Follow the block position of the beat in S10
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[RUN_DELAY-2:0], aligned};
    end
  end

  assign next_pos = (!out_run || out_pos == LAST_POS) ? 7'd0 : out_pos + 7'd1;
  // Drop the beats still in flight when the run stops, so that a direct switch never meets a kept beat
  assign next_valid = run_delay[RUN_DELAY-1] && aligned && (next_pos >= FIRST_KEPT);

  // Place sample s, component c at bit 40s + 10c
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    for (genvar component = 0; component < KERNELS; component++) begin : g_component
      assign beat[4*OUT_BITS*sample + OUT_BITS*component +: OUT_BITS] = rounded[2*component+sample];
    end
  end

  // S11
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_run <= 1'b0;
      out_pos <= 7'd0;
      out_valid <= 1'b0;
    end else begin
      out_run <= run_delay[RUN_DELAY-1];
      out_pos <= run_delay[RUN_DELAY-1] ? next_pos : 7'd0;
      out_valid <= next_valid;
    end
  end

  // The data needs no reset: next_valid is low from the second reset cycle on, which clears it
  always_ff @(posedge core_clk) begin
    out_data <= next_valid ? beat : '0;
  end

endmodule
