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
  input  logic [KERNELS-1:0]           level_clip,
  output logic                         out_valid,
  output logic [BEAT_BITS-1:0]         out_data,
  output logic                         out_run,
  output logic [6:0]                   out_pos,
  output logic [7:0]                   clip_set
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
  logic                        next_run;
  logic [6:0]                  next_pos;
  logic                        next_valid;
  logic [BEAT_BITS-1:0]        beat;
  logic [KERNELS-1:0]          level_clip_s9;
  logic [KERNELS-1:0]          level_clip_s10;
  logic [KERNELS-1:0]          output_clip;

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

  // Carry the activation flags along with their beat to S10
  always_ff @(posedge core_clk) begin
    level_clip_s9 <= level_clip;
    level_clip_s10 <= level_clip_s9;
  end

  // Follow the block position of the beat in S10
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[RUN_DELAY-2:0], aligned};
    end
  end

  // The run at the output ends with the alignment: the beats still in flight
  // when it stops are dropped, so that a direct switch never meets a kept beat
  // and the history ring writes no row after the last beat sent
  assign next_run = run_delay[RUN_DELAY-1] && aligned;
  assign next_pos = (!out_run || out_pos == LAST_POS) ? 7'd0 : out_pos + 7'd1;
  assign next_valid = next_run && (next_pos >= FIRST_KEPT);

  // Place sample s, component c at bit 40s + 10c
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    for (genvar component = 0; component < KERNELS; component++) begin : g_component
      assign beat[4*OUT_BITS*sample + OUT_BITS*component +: OUT_BITS] = rounded[2*component+sample];
    end
  end

  // Flag the components at full scale in a beat that is sent. The register
  // file takes the flags with the edge that loads the beat into S11, and
  // they never load out_data's registers, which drive the east ports.
  for (genvar component = 0; component < KERNELS; component++) begin : g_clip
    assign output_clip[component] = (rounded[2*component] == 10'h1ff) || (rounded[2*component] == 10'h200)
                                  || (rounded[2*component+1] == 10'h1ff) || (rounded[2*component+1] == 10'h200);
  end

  assign clip_set = {8{next_valid}} & {level_clip_s10, output_clip};

  // S11
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_run <= 1'b0;
      out_pos <= 7'd0;
      out_valid <= 1'b0;
    end else begin
      out_run <= next_run;
      out_pos <= next_run ? next_pos : 7'd0;
      out_valid <= next_valid;
    end
  end

  // Clear the data with out_valid, so it is zero from the first reset cycle on
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= next_valid ? beat : '0;
    end
  end

endmodule
