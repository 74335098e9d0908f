// AXI4-Lite master on the forwarded cfg_clk
`timescale 1ns/1ps
module tb_axi_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic [11:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [11:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);
  import cseq_tb_pkg::*;

  localparam int TIMEOUT = 400;

  bit     pending_write;
  bit     pending_read;

  initial begin
    axi_awaddr = '0;
    axi_awvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = '0;
    axi_arvalid = 0;
    axi_rready = 0;
  end

  // Ready without valid, or an unexpected response
  always @(negedge cfg_clk) begin
    if (check_en && cfg_rst_n === 1'b1) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail($sformatf("AXI: handshake outputs unknown (awready %b wready %b bvalid %b arready %b rvalid %b)",
                       axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
      if (axi_bvalid === 1'b1 && !pending_write)
        fail("AXI: write response without a write");
      if (axi_rvalid === 1'b1 && !pending_read)
        fail("AXI: read response without a read");
    end
  end

  task automatic write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output int resp);
    int wait_cycles;
    pending_write = 1;
    @(negedge cfg_clk);
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_awvalid = 1;
    axi_wvalid = 1;
    wait_cycles = 0;
    forever begin
      @(negedge cfg_clk);
      if (axi_awready !== axi_wready)
        fail($sformatf("AXI: awready %0d and wready %0d differ", axi_awready, axi_wready));
      if (cfg_rst_n !== 1'b1) begin
        resp = -2;
        axi_awvalid = 0;
        axi_wvalid = 0;
        pending_write = 0;
        return;
      end
      if (axi_awready === 1'b1 && axi_wready === 1'b1)
        break;
      if (++wait_cycles > TIMEOUT) begin
        fail($sformatf("AXI: write to %03h never accepted", addr));
        resp = -1;
        axi_awvalid = 0;
        axi_wvalid = 0;
        pending_write = 0;
        return;
      end
    end
    @(negedge cfg_clk);
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 1;
    if (axi_awready === 1'b1 || axi_wready === 1'b1)
      fail("AXI: awready or wready held for more than one cycle");
    wait_cycles = 0;
    while (axi_bvalid !== 1'b1) begin
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        resp = -2;
        axi_bready = 0;
        pending_write = 0;
        return;
      end
      if (++wait_cycles > TIMEOUT) begin
        fail($sformatf("AXI: no write response for %03h", addr));
        resp = -1;
        axi_bready = 0;
        pending_write = 0;
        return;
      end
    end
    resp = int'(axi_bresp);
    @(negedge cfg_clk);
    axi_bready = 0;
    pending_write = 0;
    if (resp == RESP_OKAY)
      reg_write(addr, data, strb, core_cyc);
  endtask

  task automatic read_raw(input logic [11:0] addr, output logic [31:0] data, output int resp);
    int wait_cycles;
    pending_read = 1;
    @(negedge cfg_clk);
    axi_araddr = addr;
    axi_arvalid = 1;
    wait_cycles = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        resp = -2;
        data = '0;
        axi_arvalid = 0;
        pending_read = 0;
        return;
      end
      if (axi_arready === 1'b1)
        break;
      if (++wait_cycles > TIMEOUT) begin
        fail($sformatf("AXI: read of %03h never accepted", addr));
        resp = -1;
        data = '0;
        axi_arvalid = 0;
        pending_read = 0;
        return;
      end
    end
    @(negedge cfg_clk);
    axi_arvalid = 0;
    axi_rready = 1;
    if (axi_arready === 1'b1)
      fail("AXI: arready held for more than one cycle");
    wait_cycles = 0;
    while (axi_rvalid !== 1'b1) begin
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        resp = -2;
        data = '0;
        axi_rready = 0;
        pending_read = 0;
        return;
      end
      if (++wait_cycles > TIMEOUT) begin
        fail($sformatf("AXI: no read response for %03h", addr));
        resp = -1;
        data = '0;
        axi_rready = 0;
        pending_read = 0;
        return;
      end
    end
    resp = int'(axi_rresp);
    data = axi_rdata;
    @(negedge cfg_clk);
    axi_rready = 0;
    pending_read = 0;
  endtask

  // Valid is presented while cfg_rst_n is low; returns the cfg_clk edge after the
  // release at which ready was launched
  task automatic write_after_reset(input logic [11:0] addr, input logic [31:0] data, output int ready_edge);
    int edges, resp;
    pending_write = 1;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1;
    axi_wvalid = 1;
    wait (cfg_rst_n === 1'b1);
    edges = 0;
    ready_edge = -1;
    while (edges < 20) begin
      @(posedge cfg_clk);
      edges++;
      @(negedge cfg_clk);
      if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
        ready_edge = edges;
        break;
      end
    end
    @(negedge cfg_clk);
    axi_awvalid = 0;
    axi_wvalid = 0;
    if (ready_edge < 0) begin
      fail($sformatf("AXI: write to %03h after cfg_rst_n never accepted", addr));
      pending_write = 0;
      return;
    end
    axi_bready = 1;
    edges = 0;
    while (axi_bvalid !== 1'b1 && edges < TIMEOUT) begin
      @(negedge cfg_clk);
      edges++;
    end
    resp = int'(axi_bresp);
    @(negedge cfg_clk);
    axi_bready = 0;
    pending_write = 0;
    if (edges >= TIMEOUT)
      fail($sformatf("AXI: no write response for %03h after cfg_rst_n", addr));
    else if (resp != RESP_OKAY)
      fail($sformatf("AXI: write to %03h after cfg_rst_n answered %0d", addr, resp));
    else
      reg_write(addr, data, 4'hf, core_cyc);
  endtask

  // One transfer engine serves every caller, so the transfer code exists once
  localparam int DO_WRITE = 0;
  localparam int DO_READ = 1;
  localparam int DO_WRITE_AND_READ = 2;
  localparam int DO_AFTER_RESET = 3;

  bit          request;
  int          request_kind;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic [3:0]  request_strb;
  int          answer_resp;
  logic [31:0] answer_data;

  initial begin
    request = 0;
    forever begin
      wait (request);
      case (request_kind)
        DO_WRITE: write_raw(request_addr, request_data, request_strb, answer_resp);
        DO_READ: read_raw(request_addr, answer_data, answer_resp);
        DO_WRITE_AND_READ: same_cycle(request_addr, request_data, answer_resp);
        default: write_after_reset(request_addr, request_data, answer_resp);
      endcase
      request = 0;
    end
  end

  task automatic access(input int kind, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                        output int resp, output logic [31:0] read_data);
    wait (!request);
    request_kind = kind;
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    request = 1;
    wait (!request);
    resp = answer_resp;
    read_data = answer_data;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    access(DO_READ, addr, '0, '0, resp, data);
  endtask

  task automatic reset_write(input logic [11:0] addr, input logic [31:0] data, output int ready_edge);
    logic [31:0] unused;
    access(DO_AFTER_RESET, addr, data, 4'hf, ready_edge, unused);
  endtask

  // Write and check the response against the register map
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf);
    int resp;
    logic [31:0] unused;
    access(DO_WRITE, addr, data, strb, resp, unused);
    if (resp != expected_resp(addr, 1))
      fail($sformatf("AXI: write to %03h answered %0d, expected %0d", addr, resp, expected_resp(addr, 1)));
  endtask

  // Read and check response and data against the register model
  task automatic check(input logic [11:0] addr);
    int resp;
    logic [31:0] data, want;
    access(DO_READ, addr, '0, '0, resp, data);
    want = reg_value(addr, status_pd);
    if (resp != expected_resp(addr, 0))
      fail($sformatf("AXI: read of %03h answered %0d, expected %0d", addr, resp, expected_resp(addr, 0)));
    else if (resp == RESP_OKAY && data !== want)
      fail($sformatf("AXI: %03h reads %08h, expected %08h", addr, data, want));
  endtask

  task automatic set_field(input int field, input int value);
    logic [11:0] addr;
    int lsb, width;
    logic [31:0] data;
    field_place(field, addr, lsb, width);
    data = reg_value(addr, 8'h00);
    data = (data & ~(((32'd1 << width) - 1) << lsb)) | ((32'(value) & ((32'd1 << width) - 1)) << lsb);
    write(addr, data);
  endtask

  task automatic check_counters(input int channel);
    for (int offset = 0; offset < 12; offset += 4)
      check(ADDR_EVT_BASE + 12'(channel * 16 + offset));
  endtask

  // Write and read presented at the same edge; the read must see the write
  task automatic write_and_read(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    logic [31:0] unused;
    access(DO_WRITE_AND_READ, addr, data, 4'hf, resp, unused);
  endtask

  task automatic same_cycle(input logic [11:0] addr, input logic [31:0] data, output int resp);
    int write_resp, read_resp;
    logic [31:0] read_data;
    fork
      write_raw(addr, data, 4'hf, write_resp);
      read_raw(addr, read_data, read_resp);
    join
    resp = write_resp;
    if (write_resp != RESP_OKAY || read_resp != RESP_OKAY)
      fail($sformatf("AXI: same-cycle write and read of %03h answered %0d and %0d", addr, write_resp, read_resp));
    else if (read_data !== reg_value(addr, status_pd))
      fail($sformatf("AXI: read in the write's cycle gives %08h, expected the written %08h", read_data,
                     reg_value(addr, status_pd)));
  endtask

endmodule
