// AXI4-Lite slave in cfg_clk. It takes one transfer at a time and hands it to the register
// file with a four-phase request and acknowledge across the cfg_clk to core_clk boundary.
// Both clocks come from one root, so every crossing bit goes flop to flop and is timed
// normally. A write wins over a read that is valid in the same cycle.

module top_axi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] rsp_data,
  input  logic [1:0]  rsp_resp
);

  // Port registers
  logic        awvalid_in;
  logic [11:0] awaddr_in;
  logic        wvalid_in;
  logic [31:0] wdata_in;
  logic [3:0]  wstrb_in;
  logic        arvalid_in;
  logic [11:0] araddr_in;
  logic        ack_in;

  always_ff @(posedge clk) begin
    awvalid_in <= axi_awvalid;
    awaddr_in <= axi_awaddr;
    wvalid_in <= axi_wvalid;
    wdata_in <= axi_wdata;
    wstrb_in <= axi_wstrb;
    arvalid_in <= axi_arvalid;
    araddr_in <= axi_araddr;
    ack_in <= ack;
  end

  // Transfer sequence
  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;
  logic   write_ready;
  logic   accept_write;
  logic   accept_read;
  logic   bvalid_next;
  logic   rvalid_next;

  assign accept_write = (state == IDLE) & ~ack_in & awvalid_in & wvalid_in;
  assign accept_read = (state == IDLE) & ~ack_in & ~accept_write & arvalid_in;

  // The ready inputs reach the valid flops through one gate, because a response must drop
  // at the edge that takes it.
  assign bvalid_next = axi_bvalid & ~axi_bready;
  assign rvalid_next = axi_rvalid & ~axi_rready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      write_ready <= 1'b0;
      axi_arready <= 1'b0;
      req <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= '0;
      axi_rvalid <= 1'b0;
      axi_rresp <= '0;
    end else begin
      write_ready <= accept_write;
      axi_arready <= accept_read;
      axi_bvalid <= bvalid_next;
      axi_rvalid <= rvalid_next;
      case (state)
        IDLE: begin
          if (accept_write | accept_read) begin
            req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_in) begin
            req <= 1'b0;
            axi_bvalid <= req_write;
            axi_rvalid <= ~req_write;
            if (req_write) begin
              axi_bresp <= rsp_resp;
            end else begin
              axi_rresp <= rsp_resp;
            end
            state <= RESPOND;
          end
        end
        default: begin
          if (~bvalid_next & ~rvalid_next & ~ack_in) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  // Transfer held for the register file while req is high
  always_ff @(posedge clk) begin
    if (accept_write | accept_read) begin
      req_write <= accept_write;
      req_addr <= accept_write ? awaddr_in : araddr_in;
      req_wdata <= wdata_in;
      req_strb <= wstrb_in;
    end
    if (state == WAIT_ACK && ack_in && !req_write) begin
      axi_rdata <= rsp_data;
    end
  end

endmodule
