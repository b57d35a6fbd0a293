// AXI4-Lite slave on clk_axi that hands one transfer at a time to the register file.
module axi_lite_slave (
  input  logic        clk_axi,
  input  logic        rst_n,               // AXI side reset on clk_axi
  input  logic        core_rst_n,          // core reset on clk_axi, asserted at once
  input  logic        test_mode,

  // AXI4-LITE
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // REGISTER FILE HANDSHAKE
  output logic        host_req_q,
  output logic        host_write_q,
  output logic [15:0] host_addr_q,
  output logic [31:0] host_wdata_q,
  output logic [3:0]  host_strb_q,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic [1:0]  host_resp
);

  // Every output comes from a register, because the port budget leaves
  // about half of the clk_axi period inside the block. The readies also
  // pass one gate that holds them low from the assertion of either reset,
  // so that no transfer is taken at the first edge of a reset.
  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    REQUEST,
    RESPOND
  } state_t;

  (* fsm_encoding = "none" *)
  state_t     state_q;  // kept as coded, so that the netlist's registers match the RTL's
  logic       write_taken;
  logic       read_taken;
  logic [1:0] resp_q;
  logic       awready_q;
  logic       wready_q;
  logic       arready_q;
  logic       core_run_q;
  logic       ready_open;
  logic       abort;

  assign write_taken = axi_awvalid & axi_wvalid;
  assign read_taken  = axi_arvalid & ~write_taken;

  // The gate stays open in shift mode, where the reset synchronizers pass
  // the reset ports straight through, so that no port reaches a ready.
  assign ready_open  = test_mode | (rst_n & core_rst_n);
  assign axi_awready = awready_q & ready_open;
  assign axi_wready  = wready_q & ready_open;
  assign axi_arready = arready_q & ready_open;

  // CORE RESET
  // The core reset does not reset this side. A request that the register
  // file has not acknowledged when it is seen is given up and answered with
  // SLVERR, and a response on the bus stays there until the host takes it.
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      core_run_q <= 1'b0;
    end else begin
      core_run_q <= core_rst_n;
    end
  end

  assign abort = (state_q == REQUEST) && !host_ack && !core_run_q;

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
      arready_q    <= 1'b0;
      axi_bvalid   <= 1'b0;
      axi_rvalid   <= 1'b0;
      host_req_q   <= 1'b0;
      host_write_q <= 1'b0;
    end else begin
      case (state_q)
        // The request and the readies are cleared here too, so that a reset
        // asserted at this edge leaves no ready or request behind.
        IDLE: begin
          host_req_q <= 1'b0;
          awready_q  <= 1'b0;
          wready_q   <= 1'b0;
          arready_q  <= 1'b0;
          if (!host_ack && core_rst_n && write_taken) begin
            awready_q <= 1'b1;
            wready_q  <= 1'b1;
            state_q   <= ACCEPT_WRITE;
          end else if (!host_ack && core_rst_n && read_taken) begin
            arready_q <= 1'b1;
            state_q   <= ACCEPT_READ;
          end
        end

        // A ready that a reset held low at this edge took no transfer.
        ACCEPT_WRITE: begin
          awready_q    <= 1'b0;
          wready_q     <= 1'b0;
          host_req_q   <= core_rst_n;
          host_write_q <= 1'b1;
          if (core_rst_n) begin
            state_q <= REQUEST;
          end else begin
            state_q <= IDLE;
          end
        end

        ACCEPT_READ: begin
          arready_q    <= 1'b0;
          host_req_q   <= core_rst_n;
          host_write_q <= 1'b0;
          if (core_rst_n) begin
            state_q <= REQUEST;
          end else begin
            state_q <= IDLE;
          end
        end

        REQUEST: begin
          if (host_ack || abort) begin
            host_req_q <= 1'b0;
            axi_bvalid <= host_write_q;
            axi_rvalid <= ~host_write_q;
            state_q    <= RESPOND;
          end
        end

        RESPOND: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            state_q    <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // TRANSFER AND RESPONSE
  always_ff @(posedge clk_axi) begin
    if (state_q == ACCEPT_WRITE) begin
      host_addr_q  <= axi_awaddr;
      host_wdata_q <= axi_wdata;
      host_strb_q  <= axi_wstrb;
    end else if (state_q == ACCEPT_READ) begin
      host_addr_q <= axi_araddr;
    end

    if (state_q == REQUEST && host_ack) begin
      axi_rdata <= host_rdata;
    end else if (abort) begin
      axi_rdata <= 32'd0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      resp_q <= 2'b00;
    end else if (state_q == REQUEST && host_ack) begin
      resp_q <= host_resp;
    end else if (abort) begin
      resp_q <= 2'b10;
    end
  end

  assign axi_bresp = resp_q;
  assign axi_rresp = resp_q;

endmodule
