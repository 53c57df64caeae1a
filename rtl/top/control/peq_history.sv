// Block history ring

module peq_history
  import peq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Recording
  input  logic [LANES-1:0][PAIR_BITS-1:0]   smp_pair,
  input  logic                              out_run,
  input  logic [6:0]                        out_pos,
  input  logic [BEAT_BITS-1:0]              out_data,
  input  logic                              fec_trigger,

  // Register file
  input  logic                              release_req,
  input  logic                              read_req,
  input  logic [9:0]                        read_pos,
  input  logic [1:0]                        read_word,
  output logic                              read_done,
  output logic [31:0]                       read_data,
  output logic                              frozen,
  output logic                              armed,
  output logic [3:0]                        last_slot,
  output logic                              trigger_missed
);

  // S1 to the output register
  localparam int PAIR_DELAY = 10;
  localparam int MACROS = 4;
  localparam int ROW_BITS = 128;
  localparam logic [3:0] LAST_SLOT_NUMBER = 4'd14;
  localparam logic [9:0] LAST_SLOT_BASE = 10'(BLOCK_PAIRS * 14);
  localparam logic [6:0] LAST_BEAT = 7'(BLOCK_PAIRS - 1);

  logic [PAIR_DELAY-1:0][LANES*PAIR_BITS-1:0] pair_delay;

  logic fec_seen;
  logic fec_prev;
  logic trigger_event;
  logic recording;
  logic [3:0] slot;
  logic [9:0] slot_base;

  logic beat_zero;
  logic start;
  logic record_now;
  logic write_now;
  logic arm_now;
  logic freeze_now;
  logic [3:0] next_slot;
  logic [9:0] next_base;
  logic [3:0] write_slot;
  logic [9:0] write_base;
  logic [9:0] write_pos;

  logic [MACROS-1:0] ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [ROW_BITS-1:0] ram_wd;
  logic [MACROS-1:0][ROW_BITS-1:0] ram_rd;
  logic write_clk;

  logic fetch_read;
  logic [1:0] fetch_macro;
  logic [1:0] fetch_word;
  logic row_read;
  logic [1:0] row_macro;
  logic [1:0] row_word;
  logic [1:0][31:0] side_word;

  // Delay the input pairs to line up with the output register
  always_ff @(posedge clk) begin
    pair_delay[0] <= smp_pair;
    for (int stage = 1; stage < PAIR_DELAY; stage++) begin
      pair_delay[stage] <= pair_delay[stage-1];
    end
  end

  // Place the beat in the ring. A run at the output ends with the alignment,
  // and the next run starts again at slot 0, as after core reset and RELEASE.
  assign beat_zero = out_run && (out_pos == '0);
  assign start = beat_zero && !recording && !frozen;
  assign record_now = out_run && (recording || start);
  assign write_now = record_now;

  assign next_slot = (slot == LAST_SLOT_NUMBER) ? '0 : slot + 4'd1;
  assign next_base = (slot_base == LAST_SLOT_BASE) ? '0 : slot_base + 10'(BLOCK_PAIRS);

  assign write_slot = start ? '0 : next_slot;
  assign write_base = start ? '0 : next_base;

  // Beat 0 takes the next slot's base as it is, which keeps the adder off that path
  assign write_pos = beat_zero ? write_base : slot_base + 10'(out_pos);

  // Freeze after the last beat of the block being written when a trigger arrives
  assign arm_now = fec_seen && record_now && !armed;
  assign freeze_now = write_now && (out_pos == LAST_BEAT) && (armed || arm_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_seen <= 1'b0;
      recording <= 1'b0;
      slot <= '0;
      slot_base <= '0;
      armed <= 1'b0;
      frozen <= 1'b0;
      last_slot <= '0;
    end else begin
      fec_seen <= fec_trigger;

      // The end of the run ends the recording and drops a freeze that is armed
      if (!out_run) begin
        recording <= 1'b0;
        armed <= 1'b0;
      end

      if (write_now && beat_zero) begin
        recording <= 1'b1;
        slot <= write_slot;
        slot_base <= write_base;
      end

      if (arm_now) begin
        armed <= 1'b1;
      end

      if (freeze_now) begin
        recording <= 1'b0;
        armed <= 1'b0;
        frozen <= 1'b1;
        last_slot <= slot;
      end else if (release_req) begin
        frozen <= 1'b0;
      end
    end
  end

  // A trigger event is the sampled trigger's rising edge. One while frozen
  // sets TRIGGER_MISSED, which RELEASE and core reset clear (the clear wins)
  // and which is 1 only while frozen.
  assign trigger_event = fec_seen && !fec_prev;

  always_ff @(posedge clk) begin
    fec_prev <= fec_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || release_req || !frozen) begin
      trigger_missed <= 1'b0;
    end else if (trigger_event) begin
      trigger_missed <= 1'b1;
    end
  end

  // Drive the macros from registers only, reads only while frozen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= 1'b0;
      ram_addr <= '0;
    end else if (read_req) begin
      ram_ce <= MACROS'(1 << read_pos[9:8]);
      ram_we <= 1'b0;
      ram_addr <= read_pos[7:0];
    end else if (write_now) begin
      ram_ce <= MACROS'(1 << write_pos[9:8]);
      ram_we <= 1'b1;
      ram_addr <= write_pos[7:0];
    end else begin
      ram_ce <= '0;
      ram_we <= 1'b0;
    end
  end

  peq_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_now),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_wd <= {out_data, pair_delay[PAIR_DELAY-1]};
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_ram
    peq_history_ram u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce_in   (ram_ce[macro]),
      .we_in   (ram_we),
      .addr_in (ram_addr),
      .wd_in   (ram_wd),
      .rd_out  (ram_rd[macro])
    );
  end

  // Return the word a cycle after the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_read <= 1'b0;
      row_read <= 1'b0;
      read_done <= 1'b0;
    end else begin
      fetch_read <= read_req;
      row_read <= fetch_read;
      read_done <= row_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_req) begin
      fetch_macro <= read_pos[9:8];
      fetch_word <= read_word;
    end
    row_macro <= fetch_macro;
    row_word <= fetch_word;
  end

  // Select the word on each side before the side
  // Macros 0 and 1 sit north and 2 and 3 south, so only the two words cross
  // between the SRAM pairs, not whole rows.
  for (genvar side = 0; side < 2; side++) begin : g_side
    assign side_word[side] = ram_rd[2*side + row_macro[0]][32*row_word +: 32];
  end

  always_ff @(posedge clk) begin
    if (row_read) begin
      read_data <= side_word[row_macro[1]];
    end
  end

endmodule
