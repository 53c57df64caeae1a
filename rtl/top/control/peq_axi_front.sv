// AXI4-Lite front end

module peq_axi_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,

  // AXI4-Lite slave, byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Request to the core side
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_strobe_full,
  output logic        link_up,

  // Response from the core side
  input  logic        ack_toggle,
  input  logic [1:0]  ack_resp,
  input  logic [31:0] ack_rdata,
  input  logic        drop_done
);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic write_ready;
  logic read_ready;
  logic last_write;
  logic write_waiting;
  logic read_waiting;
  logic take_write;
  logic take_read;
  logic write_accepted;
  logic read_accepted;
  logic [1:0] resp;

  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign read_waiting = s_axi_arvalid;

  // Serve the kind not served last when a read and a write both wait
  assign take_write = write_waiting && !(read_waiting && last_write);
  assign take_read = read_waiting && !take_write;

  assign write_accepted = (state == ACCEPT) && write_ready && write_waiting;
  assign read_accepted = (state == ACCEPT) && read_ready && read_waiting;

  // Handshake and response. The request and acknowledge toggles cross to
  // core_clk, which is edge-aligned and timed with axi_clk, so they need no
  // synchronizers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      last_write <= 1'b0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      link_up <= 1'b0;
      resp <= 2'b00;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      // Open once the core side has dropped what it held from before this reset
      if (drop_done) begin
        link_up <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (link_up && core_up) begin
            if (take_write) begin
              write_ready <= 1'b1;
              state <= ACCEPT;
            end else if (take_read) begin
              read_ready <= 1'b1;
              state <= ACCEPT;
            end
          end
        end

        ACCEPT: begin
          write_ready <= 1'b0;
          read_ready <= 1'b0;
          if (write_accepted || read_accepted) begin
            req_toggle <= !req_toggle;
            req_write <= write_accepted;
            last_write <= write_accepted;
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end

        WAIT: begin
          if (ack_toggle == req_toggle) begin
            resp <= ack_resp;
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= !req_write;
            if (!req_write) begin
              s_axi_rdata <= ack_rdata;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the accepted request, held until the next one
  always_ff @(posedge clk) begin
    if (write_accepted) begin
      req_addr <= s_axi_awaddr[15:2];
      req_wdata <= s_axi_wdata;
      req_strobe_full <= (s_axi_wstrb == 4'hF);
    end else if (read_accepted) begin
      req_addr <= s_axi_araddr[15:2];
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp = resp;
  assign s_axi_rresp = resp;

endmodule
