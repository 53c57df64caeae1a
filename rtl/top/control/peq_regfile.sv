// Register file and AXI core side

module peq_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI front end
  input  logic        front_rst_n,
  input  logic        link_up,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_strobe_full,
  output logic        ack_toggle,
  output logic [1:0]  ack_resp,
  output logic [31:0] ack_rdata,
  output logic        drop_done,

  // Lane control and status
  output logic [3:0]  lane_reset,
  input  logic        aligned,
  input  logic [3:0]  lane_running,
  input  logic [3:0]  lane_parked,
  input  logic [3:0]  lane_marker_err,

  // Kernel bank and loader
  output logic        staging_we,
  output logic [2:0]  staging_word,
  output logic [31:0] staging_wdata,
  input  logic [31:0] staging_rdata,
  output logic        commit_req,
  output logic [5:0]  commit_row,
  output logic        bank_read_req,
  output logic [5:0]  bank_row,
  output logic [2:0]  bank_word,
  input  logic        bank_read_done,
  input  logic [31:0] bank_read_data,
  output logic        select_req,
  output logic [3:0]  select_set,
  input  logic        loading,
  input  logic        switch_pending,
  input  logic        switch_done,

  // History
  output logic        release_req,
  output logic        hist_read_req,
  output logic [9:0]  hist_pos,
  output logic [1:0]  hist_word,
  input  logic        hist_read_done,
  input  logic [31:0] hist_read_data,
  input  logic        frozen,
  input  logic        armed,
  input  logic [3:0]  last_slot,
  input  logic        trigger_missed,

  // Clip flags from the datapath
  input  logic [7:0]  clip_set
);

  localparam logic [31:0] ID_VALUE = 32'h5045_5131;
  localparam logic [9:0] RING_POSITIONS = 10'd1020;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Targets, one-hot
  localparam int T_ID = 0;
  localparam int T_CONTROL = 1;
  localparam int T_STATUS = 2;
  localparam int T_SELECT = 3;
  localparam int T_HISTORY_CONTROL = 4;
  localparam int T_COMMIT = 5;
  localparam int T_STAGING = 6;
  localparam int T_BANK = 7;
  localparam int T_HISTORY = 8;
  localparam int T_CLIP = 9;
  localparam int TARGETS = 10;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT
  } state_t;

  state_t state;
  logic [TARGETS-1:0] target;
  logic [TARGETS-1:0] target_q;
  logic write_q;
  logic strobe_full_q;
  logic beyond_ring_q;
  logic req_seen;
  logic executing;
  logic [3:0] requested_set;
  logic [3:0] active_set;
  logic [31:0] status;

  logic write_full;
  logic read_only;
  logic select_refused;
  logic history_refused;
  logic hold;
  logic finish;
  logic [1:0] resp_next;
  logic [31:0] rdata_next;
  logic control_write;
  logic select_write;
  logic staging_write;
  logic commit_write;
  logic release_write;
  logic bank_read;
  logic hist_read;

  logic register_enable;
  logic register_clk;

  logic [7:0] clip;
  logic [1:0] clip_resp;
  logic clip_write;

  // Route fields of the held request
  assign staging_word = req_addr[4:2];
  assign staging_wdata = req_wdata;
  assign commit_row = req_wdata[5:0];
  assign bank_row = req_addr[10:5];
  assign bank_word = req_addr[4:2];
  assign select_set = req_wdata[3:0];
  assign hist_pos = req_addr[13:4];
  assign hist_word = req_addr[3:2];

  // Decode the address
  always_comb begin
    target = '0;
    if (req_addr[15:6] == '0) begin
      if (req_addr[5]) begin
        target[T_STAGING] = 1'b1;
      end else begin
        case (req_addr[4:2])
          3'd0: target[T_ID] = 1'b1;
          3'd1: target[T_CONTROL] = 1'b1;
          3'd2: target[T_STATUS] = 1'b1;
          3'd3: target[T_SELECT] = 1'b1;
          3'd4: target[T_HISTORY_CONTROL] = 1'b1;
          3'd5: target[T_COMMIT] = 1'b1;
          3'd6: target[T_CLIP] = 1'b1;
          default: target = '0;
        endcase
      end
    end else if (req_addr[15:11] == 5'b00010) begin
      target[T_BANK] = 1'b1;
    end else if (req_addr[15:14] == 2'b01) begin
      target[T_HISTORY] = 1'b1;
    end
  end

  assign status = {12'b0, armed, frozen, switch_pending, loading, lane_marker_err, lane_parked, lane_running, 3'b0, aligned};

  // Read the registers, zero for every other target
  assign rdata_next = ({32{target_q[T_ID]}} & ID_VALUE)
                    | ({32{target_q[T_CONTROL]}} & {28'b0, lane_reset})
                    | ({32{target_q[T_STATUS]}} & status)
                    | ({32{target_q[T_SELECT]}} & {20'b0, requested_set, 4'b0, active_set})
                    | ({32{target_q[T_HISTORY_CONTROL]}} & {14'b0, trigger_missed, 9'b0, last_slot, 2'b0, armed, frozen})
                    | ({32{target_q[T_STAGING]}} & staging_rdata);

  // Find the response
  assign write_full = write_q && strobe_full_q;
  assign read_only = target_q[T_ID] || target_q[T_STATUS] || target_q[T_BANK] || target_q[T_HISTORY];
  assign select_refused = target_q[T_SELECT] && (loading || switch_pending);
  assign history_refused = target_q[T_HISTORY] && (!frozen || beyond_ring_q);

  always_comb begin
    if (target_q == '0) begin
      resp_next = RESP_DECERR;
    end else if (write_q && (read_only || !strobe_full_q || select_refused)) begin
      resp_next = RESP_SLVERR;
    end else if (!write_q && history_refused) begin
      resp_next = RESP_SLVERR;
    end else begin
      resp_next = RESP_OKAY;
    end
  end

  // Act on the access. Bank commits and reads wait until the loader has read its set.
  assign control_write = write_full && target_q[T_CONTROL];
  assign select_write = write_full && target_q[T_SELECT] && !select_refused;
  assign release_write = write_full && target_q[T_HISTORY_CONTROL] && req_wdata[0];
  assign staging_write = write_full && target_q[T_STAGING];
  assign commit_write = write_full && target_q[T_COMMIT] && !loading;
  assign bank_read = !write_q && target_q[T_BANK] && !loading;
  assign hist_read = !write_q && target_q[T_HISTORY] && !history_refused;
  assign hold = loading && ((write_full && target_q[T_COMMIT]) || (!write_q && target_q[T_BANK]));
  assign finish = !hold && !bank_read && !hist_read;

  // CLIP takes full-word writes only, like every register
  assign clip_resp = (write_q && !strobe_full_q) ? RESP_SLVERR : RESP_OKAY;
  assign clip_write = write_full && target_q[T_CLIP];

  assign executing = (state == EXECUTE) && front_rst_n;

  // Sequence accesses and answer them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // Follow the front end's toggle, so an access it took just before the
      // reset is answered with SLVERR and none is left pending afterwards
      state <= IDLE;
      req_seen <= req_toggle;
      ack_toggle <= req_toggle;
      ack_resp <= RESP_SLVERR;
      ack_rdata <= '0;
      drop_done <= 1'b1;
      target_q <= '0;
      write_q <= 1'b0;
      strobe_full_q <= 1'b0;
      beyond_ring_q <= 1'b0;
      active_set <= '0;
      staging_we <= 1'b0;
      commit_req <= 1'b0;
      bank_read_req <= 1'b0;
      select_req <= 1'b0;
      release_req <= 1'b0;
      hist_read_req <= 1'b0;
    end else begin
      staging_we <= executing && staging_write;
      commit_req <= executing && commit_write;
      bank_read_req <= executing && bank_read;
      select_req <= executing && select_write;
      release_req <= executing && release_write;
      hist_read_req <= executing && hist_read;

      if (switch_done) begin
        active_set <= requested_set;
      end

      if (!front_rst_n) begin
        // Drop the access and its response, and match the front end's toggles in reset
        state <= IDLE;
        req_seen <= 1'b0;
        ack_toggle <= 1'b0;
        drop_done <= 1'b1;
      end else begin
        if (link_up) begin
          drop_done <= 1'b0;
        end

        if (state == IDLE) begin
          if (req_toggle != req_seen) begin
            req_seen <= req_toggle;
            target_q <= target;
            write_q <= req_write;
            strobe_full_q <= req_strobe_full;
            beyond_ring_q <= (hist_pos >= RING_POSITIONS);
            state <= EXECUTE;
          end
        end else if (state == EXECUTE) begin
          // Answer CLIP at once, ahead of the other targets
          if (target_q[T_CLIP]) begin
            ack_toggle <= req_seen;
            ack_resp <= clip_resp;
            ack_rdata <= {24'b0, clip};
            state <= IDLE;
          end else if (finish) begin
            ack_toggle <= req_seen;
            ack_resp <= resp_next;
            ack_rdata <= rdata_next;
            state <= IDLE;
          end else if (!hold) begin
            state <= WAIT;
          end
        end else begin
          if (bank_read_done || hist_read_done) begin
            ack_toggle <= req_seen;
            ack_resp <= RESP_OKAY;
            ack_rdata <= bank_read_done ? bank_read_data : hist_read_data;
            state <= IDLE;
          end
        end
      end
    end
  end

  // Hold each clip flag until a one is written to it. A flag set in the
  // cycle of its clear stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip <= '0;
    end else begin
      clip <= (clip & ~({8{executing && clip_write}} & req_wdata[7:0])) | clip_set;
    end
  end

  // Clock the written registers only on a write
  assign register_enable = !rst_n || (executing && (control_write || select_write));

  peq_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (register_enable),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      lane_reset <= '0;
      requested_set <= '0;
    end else begin
      if (executing && control_write) begin
        lane_reset <= req_wdata[3:0];
      end
      if (executing && select_write) begin
        requested_set <= req_wdata[3:0];
      end
    end
  end

endmodule
