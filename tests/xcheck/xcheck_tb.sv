// Four-state check of cseq_top: no control output unknown after reset
`timescale 1ps/1ps

module xcheck_tb;

  localparam int CORE_PERIOD = 1111;
  localparam int SETTLE_CYCLES = 300;
  // Traffic runs past the first refresh window of bank 0 (one tREFI of 16 x
  // 219 cycles after reset), so that a targeted refresh request from the
  // tracker reaches the slots.
  localparam int TRAFFIC_CYCLES = 3400;
  localparam int REPORT_LIMIT = 20;

  // Clocks and resets
  logic       core_clk = 0;
  logic [7:0] ch_clk = '0;
  logic       core_rst_n = 1;
  logic       cfg_rst_n = 1;
  logic [7:0] ch_rst_n = '1;

  // PHY side
  logic [39:0] phy_row [8];
  logic [7:0]  phy_row_par;
  logic [31:0] phy_col [8];
  logic [7:0]  phy_col_par;
  logic [7:0]  phy_alert;
  logic [7:0]  phy_ref_mark;

  // Core-die side
  logic [47:0] tsv_slot [16];
  logic [3:0]  tsv_ret_vld;
  logic [1:0]  tsv_ret_sel [4];

  // AXI4-Lite
  logic        cfg_clk_out;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1;

  // Scan off
  logic       scan_clk = 0;
  logic       scan_en = 0;
  logic       test_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cseq_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n), .cfg_clk_out(cfg_clk_out),
    .ch_clk0(ch_clk[0]), .ch_rst_n0(ch_rst_n[0]),
    .phy0_row(phy_row[0]), .phy0_row_par(phy_row_par[0]), .phy0_col(phy_col[0]), .phy0_col_par(phy_col_par[0]),
    .phy0_alert(phy_alert[0]), .phy0_ref_mark(phy_ref_mark[0]),
    .ch_clk1(ch_clk[1]), .ch_rst_n1(ch_rst_n[1]),
    .phy1_row(phy_row[1]), .phy1_row_par(phy_row_par[1]), .phy1_col(phy_col[1]), .phy1_col_par(phy_col_par[1]),
    .phy1_alert(phy_alert[1]), .phy1_ref_mark(phy_ref_mark[1]),
    .ch_clk2(ch_clk[2]), .ch_rst_n2(ch_rst_n[2]),
    .phy2_row(phy_row[2]), .phy2_row_par(phy_row_par[2]), .phy2_col(phy_col[2]), .phy2_col_par(phy_col_par[2]),
    .phy2_alert(phy_alert[2]), .phy2_ref_mark(phy_ref_mark[2]),
    .ch_clk3(ch_clk[3]), .ch_rst_n3(ch_rst_n[3]),
    .phy3_row(phy_row[3]), .phy3_row_par(phy_row_par[3]), .phy3_col(phy_col[3]), .phy3_col_par(phy_col_par[3]),
    .phy3_alert(phy_alert[3]), .phy3_ref_mark(phy_ref_mark[3]),
    .ch_clk4(ch_clk[4]), .ch_rst_n4(ch_rst_n[4]),
    .phy4_row(phy_row[4]), .phy4_row_par(phy_row_par[4]), .phy4_col(phy_col[4]), .phy4_col_par(phy_col_par[4]),
    .phy4_alert(phy_alert[4]), .phy4_ref_mark(phy_ref_mark[4]),
    .ch_clk5(ch_clk[5]), .ch_rst_n5(ch_rst_n[5]),
    .phy5_row(phy_row[5]), .phy5_row_par(phy_row_par[5]), .phy5_col(phy_col[5]), .phy5_col_par(phy_col_par[5]),
    .phy5_alert(phy_alert[5]), .phy5_ref_mark(phy_ref_mark[5]),
    .ch_clk6(ch_clk[6]), .ch_rst_n6(ch_rst_n[6]),
    .phy6_row(phy_row[6]), .phy6_row_par(phy_row_par[6]), .phy6_col(phy_col[6]), .phy6_col_par(phy_col_par[6]),
    .phy6_alert(phy_alert[6]), .phy6_ref_mark(phy_ref_mark[6]),
    .ch_clk7(ch_clk[7]), .ch_rst_n7(ch_rst_n[7]),
    .phy7_row(phy_row[7]), .phy7_row_par(phy_row_par[7]), .phy7_col(phy_col[7]), .phy7_col_par(phy_col_par[7]),
    .phy7_alert(phy_alert[7]), .phy7_ref_mark(phy_ref_mark[7]),
    .tsv_slot0(tsv_slot[0]), .tsv_slot1(tsv_slot[1]), .tsv_slot2(tsv_slot[2]), .tsv_slot3(tsv_slot[3]),
    .tsv_slot4(tsv_slot[4]), .tsv_slot5(tsv_slot[5]), .tsv_slot6(tsv_slot[6]), .tsv_slot7(tsv_slot[7]),
    .tsv_slot8(tsv_slot[8]), .tsv_slot9(tsv_slot[9]), .tsv_slot10(tsv_slot[10]), .tsv_slot11(tsv_slot[11]),
    .tsv_slot12(tsv_slot[12]), .tsv_slot13(tsv_slot[13]), .tsv_slot14(tsv_slot[14]), .tsv_slot15(tsv_slot[15]),
    .tsv_ret0_vld(tsv_ret_vld[0]), .tsv_ret0_sel(tsv_ret_sel[0]), .tsv_ret1_vld(tsv_ret_vld[1]), .tsv_ret1_sel(tsv_ret_sel[1]),
    .tsv_ret2_vld(tsv_ret_vld[2]), .tsv_ret2_sel(tsv_ret_sel[2]), .tsv_ret3_vld(tsv_ret_vld[3]), .tsv_ret3_sel(tsv_ret_sel[3]),
    .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_araddr(axi_araddr), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready),
    .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Clocks, each channel at its own phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar i = 0; i < 8; i++) begin : g_ch_clk
    initial begin
      #(37 + 131 * i);
      forever #(CORE_PERIOD / 2) ch_clk[i] = ~ch_clk[i];
    end
  end

  // Words with even parity, NOP by default
  function automatic logic [39:0] row_act(input logic pc, input logic [3:0] bank, input logic [15:0] row);
    return {4'd1, pc, bank, row, 15'd0};
  endfunction

  function automatic logic [31:0] col_read(input logic pc, input logic [3:0] bank, input logic [6:0] col);
    return {4'd1, pc, bank, col, 16'd0};
  endfunction

  initial begin
    for (int i = 0; i < 8; i++) begin
      phy_row[i] = '0;
      phy_col[i] = '0;
    end
    phy_row_par = '0;
    phy_col_par = '0;
  end

  task automatic send_row(input int channel, input logic [39:0] word);
    @(negedge ch_clk[channel]);
    phy_row[channel] = word;
    phy_row_par[channel] = ^word;
    @(negedge ch_clk[channel]);
    phy_row[channel] = '0;
    phy_row_par[channel] = 1'b0;
  endtask

  task automatic send_col(input int channel, input logic [31:0] word);
    @(negedge ch_clk[channel]);
    phy_col[channel] = word;
    phy_col_par[channel] = ^word;
    @(negedge ch_clk[channel]);
    phy_col[channel] = '0;
    phy_col_par[channel] = 1'b0;
  endtask

  // Valid bits at the partition ports, which are control outputs of their own
  // level and of the units that drive them
  logic [8:0] partition_control [8];

  assign partition_control[0] = {dut.u_chan0.rsv_req0_vld, dut.u_chan0.rsv_req1_vld, dut.u_chan0.rsv_gnt0_vld,
                                dut.u_chan0.rsv_gnt1_vld, dut.u_chan0.act0_vld, dut.u_chan0.act1_vld,
                                dut.u_chan0.trr0_vld, dut.u_chan0.trr1_vld, dut.u_chan0.pd_state};
  assign partition_control[1] = {dut.u_chan1.rsv_req0_vld, dut.u_chan1.rsv_req1_vld, dut.u_chan1.rsv_gnt0_vld,
                                dut.u_chan1.rsv_gnt1_vld, dut.u_chan1.act0_vld, dut.u_chan1.act1_vld,
                                dut.u_chan1.trr0_vld, dut.u_chan1.trr1_vld, dut.u_chan1.pd_state};
  assign partition_control[2] = {dut.u_chan2.rsv_req0_vld, dut.u_chan2.rsv_req1_vld, dut.u_chan2.rsv_gnt0_vld,
                                dut.u_chan2.rsv_gnt1_vld, dut.u_chan2.act0_vld, dut.u_chan2.act1_vld,
                                dut.u_chan2.trr0_vld, dut.u_chan2.trr1_vld, dut.u_chan2.pd_state};
  assign partition_control[3] = {dut.u_chan3.rsv_req0_vld, dut.u_chan3.rsv_req1_vld, dut.u_chan3.rsv_gnt0_vld,
                                dut.u_chan3.rsv_gnt1_vld, dut.u_chan3.act0_vld, dut.u_chan3.act1_vld,
                                dut.u_chan3.trr0_vld, dut.u_chan3.trr1_vld, dut.u_chan3.pd_state};
  assign partition_control[4] = {dut.u_chan4.rsv_req0_vld, dut.u_chan4.rsv_req1_vld, dut.u_chan4.rsv_gnt0_vld,
                                dut.u_chan4.rsv_gnt1_vld, dut.u_chan4.act0_vld, dut.u_chan4.act1_vld,
                                dut.u_chan4.trr0_vld, dut.u_chan4.trr1_vld, dut.u_chan4.pd_state};
  assign partition_control[5] = {dut.u_chan5.rsv_req0_vld, dut.u_chan5.rsv_req1_vld, dut.u_chan5.rsv_gnt0_vld,
                                dut.u_chan5.rsv_gnt1_vld, dut.u_chan5.act0_vld, dut.u_chan5.act1_vld,
                                dut.u_chan5.trr0_vld, dut.u_chan5.trr1_vld, dut.u_chan5.pd_state};
  assign partition_control[6] = {dut.u_chan6.rsv_req0_vld, dut.u_chan6.rsv_req1_vld, dut.u_chan6.rsv_gnt0_vld,
                                dut.u_chan6.rsv_gnt1_vld, dut.u_chan6.act0_vld, dut.u_chan6.act1_vld,
                                dut.u_chan6.trr0_vld, dut.u_chan6.trr1_vld, dut.u_chan6.pd_state};
  assign partition_control[7] = {dut.u_chan7.rsv_req0_vld, dut.u_chan7.rsv_req1_vld, dut.u_chan7.rsv_gnt0_vld,
                                dut.u_chan7.rsv_gnt1_vld, dut.u_chan7.act0_vld, dut.u_chan7.act1_vld,
                                dut.u_chan7.trr0_vld, dut.u_chan7.trr1_vld, dut.u_chan7.pd_state};

  // Unknown values
  int unknowns = 0;
  bit check_control = 0;
  bit check_slots = 0;

  task automatic report(input string name, input int cycle);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("xcheck: %s is unknown at core cycle %0d", name, cycle);
    end
  endtask

  int core_cycle = 0;
  int reads_seen = 0;
  int activates_seen = 0;
  int refreshes_seen = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    if (check_control) begin
      for (int p = 0; p < 16; p++) begin
        if ($isunknown(tsv_slot[p][47])) report($sformatf("tsv_slot%0d[47]", p), core_cycle);
        if (check_slots && $isunknown(tsv_slot[p])) report($sformatf("tsv_slot%0d", p), core_cycle);
      end
      for (int b = 0; b < 4; b++) begin
        if ($isunknown(tsv_ret_vld[b])) report($sformatf("tsv_ret%0d_vld", b), core_cycle);
        if (check_slots && $isunknown(tsv_ret_sel[b])) report($sformatf("tsv_ret%0d_sel", b), core_cycle);
      end
      for (int i = 0; i < 8; i++) begin
        if ($isunknown(phy_alert[i])) report($sformatf("phy%0d_alert", i), core_cycle);
        if ($isunknown(phy_ref_mark[i])) report($sformatf("phy%0d_ref_mark", i), core_cycle);
      end
      if ($isunknown({axi_awready, axi_wready, axi_arready})) report("axi ready", core_cycle);
      if ($isunknown({axi_bvalid, axi_rvalid})) report("axi valid", core_cycle);
      for (int i = 0; i < 8; i++) begin
        if ($isunknown(partition_control[i])) report($sformatf("a valid bit at the ports of u_chan%0d", i), core_cycle);
      end
    end
    for (int p = 0; p < 16; p++) begin
      if (check_slots && tsv_slot[p][47] === 1'b1 && tsv_slot[p][46:44] === 3'd2) reads_seen++;
      if (check_slots && tsv_slot[p][47] === 1'b1 && tsv_slot[p][46:44] === 3'd0) activates_seen++;
      if (check_slots && tsv_slot[p][47] === 1'b1 && tsv_slot[p][46:45] === 2'b10) refreshes_seen++;
    end
  end

  // STATUS read
  task automatic read_status(output logic [31:0] data, output logic [1:0] response);
    @(negedge cfg_clk_out);
    axi_araddr = 12'h030;
    axi_arvalid = 1;
    do @(posedge cfg_clk_out); while (axi_arready !== 1'b1);
    @(negedge cfg_clk_out);
    axi_arvalid = 0;
    while (axi_rvalid !== 1'b1) begin
      @(posedge cfg_clk_out);
      if (core_cycle > 100000) $fatal(1, "xcheck: no read response");
    end
    data = axi_rdata;
    response = axi_rresp;
  endtask

  initial begin
    logic [31:0] status;
    logic [1:0]  response;

    // Every reset is asserted with a falling edge, because the synchronizers
    // assert on the edge and would stay unknown from a reset low since time 0.
    #100;
    core_rst_n = 0;
    cfg_rst_n = 0;
    ch_rst_n = '0;
    repeat (20) @(posedge core_clk);
    cfg_rst_n = 1;
    ch_rst_n = '1;
    repeat (4) @(posedge core_clk);
    core_rst_n = 1;

    // idle inputs
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    check_control = 1;
    repeat (50) @(posedge core_clk);

    read_status(status, response);
    if ($isunknown(status[7:0]) || $isunknown(response)) begin
      report("STATUS pd_state", core_cycle);
    end
    $display("xcheck: STATUS = 0x%08h, response %0d", status, response);

    // one ACT and one RD per channel
    check_slots = 1;
    for (int i = 0; i < 8; i++) begin
      fork
        automatic int channel = i;
        begin
          send_row(channel, row_act(1'b0, 4'd0, 16'(channel + 1)));
          repeat (20) @(negedge ch_clk[channel]);
          send_col(channel, col_read(1'b0, 4'd0, 7'd5));
        end
      join_none
    end
    wait fork;
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);

    read_status(status, response);
    if ($isunknown(status[7:0]) || $isunknown(response)) begin
      report("STATUS pd_state", core_cycle);
    end

    $display("xcheck: %0d ACT, %0d RD and %0d REF or RFM seen on the slots", activates_seen, reads_seen, refreshes_seen);
    if (activates_seen != 8 || reads_seen != 8 || refreshes_seen < 16) begin
      $fatal(1, "xcheck: expected 8 ACT, 8 RD and a refresh on every slot, the traffic did not run");
    end
    if (unknowns != 0) begin
      $fatal(1, "xcheck: FAIL, %0d unknown values", unknowns);
    end
    $display("xcheck: PASS");
    $finish;
  end

  // A hung design must not look like a pass
  initial begin
    #(CORE_PERIOD * 6000);
    $fatal(1, "xcheck: time-out");
  end

endmodule
