// Host reads of the capture memories on the capture region clock.
module capture_read (
  input  logic             clk_cap,
  input  logic             rst_n,
  input  logic             mem_req,             // an access to CAP_ACT, CAP_NBR or CAP_OBS
  input  logic             mem_write,
  input  logic [13:2]      mem_addr,
  input  logic             cap_running,
  input  logic             pass_running,
  output logic             mem_ack,
  output logic [31:0]      mem_rdata,
  output logic [1:0]       mem_resp,
  output logic [3:0]       act_ce,
  output logic [7:0]       act_addr,
  input  logic [3:0][63:0] act_rdata,
  output logic [3:0]       obs_ren,
  output logic [6:0]       obs_raddr,
  input  logic [3:0][63:0] obs_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DATA
  } read_state_t;

  (* fsm_encoding = "none" *)
  read_state_t state;  // kept as coded, so that the netlist's registers match the RTL's
  logic        observation;                       // CAP_OBS, else CAP_ACT or CAP_NBR
  logic        neighbour;                         // CAP_NBR
  logic [9:0]  index;
  logic [63:0] act_word;
  logic [63:0] obs_word;
  logic [63:0] word;

  // HANDSHAKE
  always_ff @(posedge clk_cap) begin
    if (!rst_n) begin
      state       <= IDLE;
      mem_ack     <= 1'b0;
      mem_rdata   <= '0;
      mem_resp    <= RESP_OKAY;
      observation <= 1'b0;
      neighbour   <= 1'b0;
      index       <= '0;
    end else if (mem_ack) begin
      if (!mem_req) begin
        mem_ack <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (mem_req) begin
            if (mem_write || cap_running || pass_running) begin
              mem_ack   <= 1'b1;
              mem_rdata <= '0;
              mem_resp  <= RESP_SLVERR;
            end else begin
              observation <= mem_addr[13];
              neighbour   <= mem_addr[12];
              index       <= mem_addr[11:2];
              state       <= READ;
            end
          end
        end

        READ: begin
          state <= DATA;
        end

        DATA: begin
          mem_ack   <= 1'b1;
          mem_rdata <= index[0] ? word[63:32] : word[31:0];
          mem_resp  <= RESP_OKAY;
          state     <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MEMORY PORTS
  // Sample n of u or v sits in SRAM n/512 of its pair, sample m of the
  // observation in register file m/256.
  always_comb begin
    act_ce = 4'b0000;
    obs_ren = 4'b0000;
    if (state == READ) begin
      if (observation) begin
        obs_ren[index[9:8]] = 1'b1;
      end else begin
        act_ce[{neighbour, index[9]}] = 1'b1;
      end
    end
  end

  assign act_addr = index[8:1];
  assign obs_raddr = index[7:1];

  assign act_word = act_rdata[{neighbour, index[9]}];
  assign obs_word = obs_rdata[index[9:8]];
  assign word = observation ? obs_word : act_word;

endmodule
