// Kernel bank, staging row and loader

module peq_kernel_bank
  import peq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register file
  input  logic        staging_we,
  input  logic [2:0]  staging_word,
  input  logic [31:0] staging_wdata,
  output logic [31:0] staging_rdata,
  input  logic        commit_req,
  input  logic [5:0]  commit_row,
  input  logic        read_req,
  input  logic [5:0]  read_row,
  input  logic [2:0]  read_word,
  output logic        read_done,
  output logic [31:0] read_data,
  input  logic        select_req,
  input  logic [3:0]  select_set,
  output logic        loading,
  output logic        switch_pending,

  // Lane shadow registers
  output logic [3:0]  kw_we,
  output logic [2:0]  kw_addr,
  output logic [31:0] kw_data,

  // Datapath shadow fields and switch
  output logic        kf_we,
  output logic [1:0]  kf_addr,
  output logic [31:0] kf_data,
  output logic        sw_request,
  input  logic        sw_done
);

  localparam int ROW_WORDS = 8;
  localparam int COUNT_BITS = $clog2(SET_WORDS);
  localparam logic [2:0] FIELD_DEST = 3'd4;
  localparam logic [2:0] LAST_FIELD = 3'd2;
  localparam logic [2:0] LAST_LANE_WORD = 3'(LANE_WORDS - 1);

  logic [ROW_WORDS-1:0][31:0] staging;
  logic [ROW_WORDS-1:0] staging_enable;

  logic issuing;
  logic [3:0] load_set;
  logic [COUNT_BITS-1:0] word_count;
  logic [2:0] dest;
  logic [2:0] dest_word;
  logic fetch_last;

  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [255:0] ram_rd;

  logic fetch_load;
  logic fetch_read;
  logic [2:0] fetch_word;
  logic [2:0] fetch_dest;
  logic [2:0] fetch_index;
  logic fetch_end;

  logic row_load;
  logic row_read;
  logic [2:0] row_word;
  logic [2:0] row_dest;
  logic [2:0] row_index;
  logic row_end;

  logic [31:0] word_data;
  logic [2:0] word_index;
  logic word_end;

  // Staging row, one clock gate per word
  for (genvar word = 0; word < ROW_WORDS; word++) begin : g_staging
    logic word_clk;
    logic [31:0] word_q;

    assign staging_enable[word] = !rst_n || (staging_we && (staging_word == 3'(word)));

    peq_clock_gate u_gate (
      .clk       (clk),
      .enable    (staging_enable[word]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= staging_wdata;
      end
    end

    assign staging[word] = word_q;
  end

  assign staging_rdata = staging[staging_word];

  // Step through the set, lane words first, then the datapath fields
  assign fetch_last = (dest == FIELD_DEST) && (dest_word == LAST_FIELD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      loading <= 1'b0;
      sw_request <= 1'b0;
      load_set <= '0;
      word_count <= '0;
      dest <= '0;
      dest_word <= '0;
    end else begin
      if (select_req) begin
        issuing <= 1'b1;
        loading <= 1'b1;
        load_set <= select_set;
        word_count <= '0;
        dest <= '0;
        dest_word <= '0;
      end else if (issuing) begin
        word_count <= word_count + 1'b1;
        if (dest != FIELD_DEST && dest_word == LAST_LANE_WORD) begin
          dest <= dest + 3'd1;
          dest_word <= '0;
        end else begin
          dest_word <= dest_word + 3'd1;
        end
        if (fetch_last) begin
          issuing <= 1'b0;
        end
      end

      // Raise the switch request a cycle after the last shadow write
      if (word_end) begin
        loading <= 1'b0;
        sw_request <= 1'b1;
      end else if (sw_done) begin
        sw_request <= 1'b0;
      end
    end
  end

  assign switch_pending = sw_request;

  // Drive the macro from registers only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_ce <= issuing || commit_req || read_req;
      ram_we <= commit_req && !issuing;
      if (issuing) begin
        ram_addr <= {load_set, 2'(word_count / ROW_WORDS)};
      end else if (commit_req) begin
        ram_addr <= commit_row;
      end else if (read_req) begin
        ram_addr <= read_row;
      end
    end
  end

  peq_kernel_ram u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (staging),
    .rd_out  (ram_rd)
  );

  // Carry each fetch's word and destination alongside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_load <= 1'b0;
      fetch_read <= 1'b0;
      fetch_end <= 1'b0;
      row_load <= 1'b0;
      row_read <= 1'b0;
      row_end <= 1'b0;
    end else begin
      fetch_load <= issuing;
      fetch_read <= read_req && !issuing;
      fetch_end <= issuing && fetch_last;
      row_load <= fetch_load;
      row_read <= fetch_read;
      row_end <= fetch_end;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= issuing ? word_count[2:0] : read_word;
    fetch_dest <= dest;
    fetch_index <= dest_word;
    row_word <= fetch_word;
    row_dest <= fetch_dest;
    row_index <= fetch_index;
  end

  // Pick the word out of the row and write it to its shadow register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_data <= '0;
      word_index <= '0;
      word_end <= 1'b0;
      kw_we <= '0;
      kf_we <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (row_load || row_read) begin
        word_data <= ram_rd[32*row_word +: 32];
      end
      if (row_load) begin
        word_index <= row_index;
      end
      word_end <= row_end;
      kw_we <= (row_load && row_dest != FIELD_DEST) ? 4'(1 << row_dest[1:0]) : 4'b0;
      kf_we <= row_load && (row_dest == FIELD_DEST);
      read_done <= row_read;
    end
  end

  assign kw_addr = word_index;
  assign kw_data = word_data;
  assign kf_addr = word_index[1:0];
  assign kf_data = word_data;
  assign read_data = word_data;

endmodule
