// Kythnos-CSEQ top-level testbench
`timescale 1ns/1ps

module cseq_tb;
  import cseq_tb_pkg::*;
  import cseq_ref_model::*;

  localparam string CASE_LIST = "tests/cases/contention.list";
  localparam string CASE_DIR = "tests/cases/";

  real   period;
  string test_name;

  // Clocks and resets. The resets start high, so that asserting them is an edge.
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
  logic [1:0]  tsv_ret_sel [4];
  logic [3:0]  tsv_ret_vld;

  // AXI4-Lite
  logic        cfg_clk_out;
  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;

  // Scan inputs stay at 0, and test_mode too but at the end of the errors run.
  // scan_clk runs at the tester's 10 ns in every run, because with test_mode
  // at 0 no root mux may let it through.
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
    .tsv_slot0(tsv_slot[0]),
    .tsv_slot1(tsv_slot[1]),
    .tsv_slot2(tsv_slot[2]),
    .tsv_slot3(tsv_slot[3]),
    .tsv_slot4(tsv_slot[4]),
    .tsv_slot5(tsv_slot[5]),
    .tsv_slot6(tsv_slot[6]),
    .tsv_slot7(tsv_slot[7]),
    .tsv_slot8(tsv_slot[8]),
    .tsv_slot9(tsv_slot[9]),
    .tsv_slot10(tsv_slot[10]),
    .tsv_slot11(tsv_slot[11]),
    .tsv_slot12(tsv_slot[12]),
    .tsv_slot13(tsv_slot[13]),
    .tsv_slot14(tsv_slot[14]),
    .tsv_slot15(tsv_slot[15]),
    .tsv_ret0_sel(tsv_ret_sel[0]), .tsv_ret0_vld(tsv_ret_vld[0]),
    .tsv_ret1_sel(tsv_ret_sel[1]), .tsv_ret1_vld(tsv_ret_vld[1]),
    .tsv_ret2_sel(tsv_ret_sel[2]), .tsv_ret2_vld(tsv_ret_vld[2]),
    .tsv_ret3_sel(tsv_ret_sel[3]), .tsv_ret3_vld(tsv_ret_vld[3]),
    .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_araddr(axi_araddr), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready),
    .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Models
  for (genvar i = 0; i < 8; i++) begin : g_host
    tb_host u_host (
      .CH(i),
      .ch_clk(ch_clk[i]),
      .phy_row(phy_row[i]),
      .phy_row_par(phy_row_par[i]),
      .phy_col(phy_col[i]),
      .phy_col_par(phy_col_par[i]),
      .phy_alert(phy_alert[i]),
      .phy_ref_mark(phy_ref_mark[i])
    );
  end

  for (genvar p = 0; p < 16; p++) begin : g_core_die
    tb_core_die u_core_die (
      .PC(p),
      .core_clk(core_clk),
      .slot(tsv_slot[p])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_return
    tb_return_bus u_return (
      .BUS(b),
      .core_clk(core_clk),
      .sel(tsv_ret_sel[b]),
      .vld(tsv_ret_vld[b])
    );
  end

  tb_axi_master u_axi (
    .cfg_clk(cfg_clk_out), .cfg_rst_n(cfg_rst_n),
    .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_araddr(axi_araddr), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready)
  );

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", rng_seed))
      rng_seed = 1;
    if (!$value$plusargs("trace_pc=%d", trace_pc))
      trace_pc = -1;
    core_period_ns = period;
    for (int i = 0; i < 8; i++)
      ch_period_ns[i] = test_name == "refresh" ? period * 1.005 : period;
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #5.0 scan_clk = ~scan_clk;
  end

  for (genvar i = 0; i < 8; i++) begin : g_ch_clock
    initial begin
      #(0.05 + period * real'(i + 1) / 9.0);
      forever #(ch_period_ns[i] / 2.0) ch_clk[i] = ~ch_clk[i];
    end
  end

  // Tracker clears at tREFI starts
  always @(negedge core_clk)
    if (check_en)
      tracker_interval(core_cyc);

  // Core cycle count and read credit of each bus
  always @(posedge core_clk) begin
    core_cyc <= core_cyc + 1;
    for (int b = 0; b < 4; b++)
      if (bus_credit[b] < 1)
        bus_credit[b] <= bus_credit[b] + 1;
  end

  // Cycle start times for the refresh mark check
  always @(posedge core_clk)
    core_edge(core_cyc + 1, $realtime);

  // cfg_clk edges, to see it stop in core reset
  int cfg_edges;
  always @(posedge cfg_clk_out)
    cfg_edges++;

  // Rising edges of every clock, so that a directed test can place a word on
  // an exact edge
  realtime core_rise_ns;
  realtime ch_rise_ns[8];

  always @(posedge core_clk)
    core_rise_ns = $realtime;

  for (genvar i = 0; i < 8; i++) begin : g_ch_rise
    always @(posedge ch_clk[i])
      ch_rise_ns[i] = $realtime;
  end

  // The n-th rising edge of a clock strictly after a time
  function automatic realtime edge_after(realtime last_rise, real clock_period, realtime t, int n);
    realtime edge_ns;
    edge_ns = last_rise;
    while (edge_ns - clock_period > t + 0.001)
      edge_ns -= clock_period;
    while (edge_ns <= t + 0.001)
      edge_ns += clock_period;
    return edge_ns + real'(n - 1) * clock_period;
  endfunction

  function automatic realtime core_edge_after(realtime t, int n);
    return edge_after(core_rise_ns, period, t, n);
  endfunction

  function automatic realtime ch_edge_after(int channel, realtime t, int n);
    return edge_after(ch_rise_ns[channel], ch_period_ns[channel], t, n);
  endfunction

  // Loop bounds kept as variables, so the simulator keeps the loops rolled
  int num_channels = 8;
  int num_pcs = 16;

  // Shared tasks

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic void all_modes(int mode);
    for (int i = 0; i < num_channels; i++)
      host_mode[i] = mode;
  endfunction

  function automatic void push_word(int channel, logic [39:0] row, logic [31:0] col);
    script_q[channel].push_back(make_word(row, col));
  endfunction

  function automatic void push_nops(int channel, int count);
    for (int i = 0; i < count; i++)
      script_q[channel].push_back('0);
  endfunction

  task automatic wait_scripts();
    int busy_count;
    do begin
      @(negedge core_clk);
      busy_count = 0;
      for (int i = 0; i < num_channels; i++)
        busy_count += script_q[i].size();
    end while (busy_count > 0);
    wait_core(4);
  endtask

  longint release_cyc;
  realtime release_done_ns;

  // Marks seen on each channel, in all and up to the last release
  int mark_rises[8];
  int rises_at_release[8];

  // Core reset released: the synchronizer, its register and the top's copy
  // take three edges, and the first window starts in the cycle after
  task automatic core_released();
    @(posedge core_clk);
    @(negedge core_clk);
    release_cyc = core_cyc;
    core_reset_end(release_cyc);
    ref_anchor = release_cyc + 3;
    ref_anchor_valid = 1;
    refint_moved = 0;
    ref_grace_until = 0;
    @(negedge core_clk);
    @(negedge core_clk);
    release_done_ns = $realtime - period / 2.0;
    @(negedge core_clk);
    check_en = 1;
    core_in_reset = 0;
    for (int i = 0; i < num_channels; i++) begin
      host_mark_hc[i] = host_hc[i] + 3;
      mark_valid[i] = 1;
      rises_at_release[i] = mark_rises[i];
    end
  endtask

  task automatic release_core();
    #(period * 0.3);
    core_rst_n = 1;
    core_released();
  endtask

  task automatic do_reset();
    check_en = 0;
    core_in_reset = 1;
    for (int i = 0; i < num_channels; i++) begin
      if (port_state[i] != PORT_START)
        port_state[i] = PORT_UNSURE;
      host_quiet[i] = 1;
      mark_valid[i] = 0;
      host_forget[i] = 1;
      script_q[i].delete();
    end
    ref_anchor_valid = 0;
    // Read credit starts empty, whatever the variables held at power-up
    for (int b = 0; b < 4; b++)
      bus_credit[b] = 0;
    core_reset_begin();
    core_rst_n = 0;
    cfg_rst_n = 0;
    ch_rst_n = '0;
    // At power-up the PHY outputs show their registers' power-up contents
    // until the channel reset has passed its register, at the second ch_clk
    // edge
    wait_core(3);
    for (int i = 0; i < num_channels; i++)
      if (port_state[i] == PORT_START)
        port_state[i] = PORT_UNSURE;
    wait_core(5);
    #(period * 0.3);
    ch_rst_n = '1;
    cfg_rst_n = 1;
    release_core();
    wait_core(8);
    for (int i = 0; i < num_channels; i++) begin
      port_state[i] = PORT_OPEN;
      host_quiet[i] = 0;
    end
  endtask

  task automatic schedule_state(int channel, realtime edge_ns, int state);
    state_next[channel] = state;
    state_at_ns[channel] = edge_ns - 0.05;
  endtask

  // Words on consecutive edges from the first ch_clk edge at or after a time
  task automatic timed_words(int channel, real earliest, host_word_t words[$]);
    // The host drives a word at the falling edge before its capture edge
    if (earliest + 0.05 - ch_period_ns[channel] / 2.0 < $realtime)
      fail($sformatf("bench: ch%0d word asked for an edge that has passed", channel));
    access_q[channel] = words;
    access_ns[channel] = earliest;
    access_pending[channel] = 1;
  endtask

  task automatic wait_accesses();
    int pending;
    do begin
      @(negedge core_clk);
      pending = 0;
      for (int i = 0; i < num_channels; i++)
        pending += access_pending[i];
    end while (pending > 0);
  endtask

  // Every accepted command must have issued by now
  task automatic drain(int cycles);
    wait_core(cycles);
    for (int p = 0; p < num_pcs; p++) begin
      foreach (expect_q[p][i]) begin
        if (int'(expect_q[p][i].status) == ST_PENDING) begin
          fail($sformatf("PC%0d: %s op %0d bank %0d (command %0d) never reached the slot", p,
                         expect_q[p][i].is_col ? "column" : "row", expect_q[p][i].op, expect_q[p][i].bank,
                         expect_q[p][i].seq));
          break;
        end
      end
      expect_q[p].delete();
    end
  endtask

  task automatic check_all_counters();
    for (int i = 0; i < num_channels; i++)
      u_axi.check_counters(i);
  endtask

  function automatic longint columns_issued();
    longint total;
    total = 0;
    for (int p = 0; p < num_pcs; p++)
      total += col_issued[p];
    return total;
  endfunction

  task automatic wait_pd(int channel, bit state, int limit);
    int waited;
    waited = 0;
    while ((pc_in_pd[2*channel] != state || pc_in_pd[2*channel+1] != state) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("ch%0d: both PCs did not %s power-down within %0d cycles", channel, state ? "enter" : "leave",
                     limit));
  endtask

  // Runs

  task automatic run_workload();
    longint start_count, end_count;
    realtime start_ns;
    do_reset();
    all_modes(HOST_WORKLOAD);
    wait_core(1500);
    start_count = columns_issued();
    start_ns = $realtime;
    wait_core(8192);
    end_count = columns_issued();
    $display("FIGURE load_start_ns %0d", longint'(start_ns));
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    $display("FIGURE col_per_kcycle %0d", (end_count - start_count) * 1000 / 8192);
    all_modes(HOST_IDLE);
    drain(400);
    check_all_counters();
    if (run_drops != 0)
      fail($sformatf("workload: %0d words dropped", run_drops));
  endtask

  task automatic run_latency();
    do_reset();
    all_modes(HOST_SCRIPT);
    for (int i = 0; i < num_channels; i++) begin
      push_word(i, row_word(ROW_ACT, 0, 10, 100 + i), '0);
      push_word(i, row_word(ROW_ACT, 1, 11, 200 + i), '0);
    end
    wait_scripts();
    wait_core(40);
    latency_track = 1;

    // Channel i sends 4i cycles into each round, so no two reads of a bus meet
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < num_channels; i++) begin
        push_nops(i, 4 * i);
        push_word(i, '0, round % 4 < 2 ? col_word(COL_RD, round % 2, 10 + round % 2, round, 0)
                                       : col_word(COL_WR, round % 2, 10 + round % 2, round, 16'h00ff));
      end
      wait_scripts();
      wait_core(40);
    end
    latency_track = 0;
    drain(100);
    if (latency_count != 64)
      fail($sformatf("latency: %0d column commands measured, expected 64", latency_count));
    $display("latency: longest %0.2f cycles over %0d column commands", latency_max, latency_count);
    $display("FIGURE col_latency_max %0d", int'($ceil(latency_max - 1e-6)));
    check_all_counters();
  endtask

  task automatic run_random();
    longint start_count;
    do_reset();
    all_modes(HOST_RANDOM);
    start_count = columns_issued();
    wait_core(6000);
    all_modes(HOST_IDLE);
    drain(400);
    $display("random: %0d column commands, %0d words dropped", columns_issued() - start_count, run_drops);
    if (run_drops != 0)
      fail($sformatf("random: %0d words dropped inside the traffic envelope", run_drops));
    check_all_counters();
  endtask

  // Directed case files

  typedef struct {
    int cycle;
    int channel;
    bit is_col;
    logic [39:0] row;
    logic [31:0] col;
  } case_word_t;

  function automatic int token_count(string line);
    int count;
    bit inside_token;
    count = 0;
    inside_token = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        inside_token = 0;
      end else if (!inside_token) begin
        inside_token = 1;
        count++;
      end
    end
    return count;
  endfunction

  task automatic run_case(string path);
    int fd, line_no, count, cycle, channel, pc, bank, argument, value, field, last_cycle;
    int slot_id, want_rd, want_wr;
    string line, keyword, name, kind, op;
    case_word_t words[$];
    int set_field_id[$], set_value[$], expect_slot[$], expect_rd[$], expect_wr[$];
    int rd_start[16], wr_start[16];
    int drops_start;
    bit bad;
    case_word_t w;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("contention: case file %s is missing", path));
      return;
    end
    line_no = 0;
    last_cycle = 0;
    bad = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      line_no++;
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      keyword = "";
      count = $sscanf(line, "%s", keyword);
      if (count <= 0 || keyword == "")
        continue;
      if (keyword == "set") begin
        count = $sscanf(line, "%s %s %d", keyword, name, value);
        field = field_by_name(name);
        if (count != 3 || token_count(line) != 3 || field < 0) begin
          fail($sformatf("contention: %s line %0d: cannot read '%s'", path, line_no, line));
          bad = 1;
          continue;
        end
        set_field_id.push_back(field);
        set_value.push_back(value);
      end else if (keyword == "expect") begin
        count = $sscanf(line, "%s %d %d %d", keyword, slot_id, want_rd, want_wr);
        if (count != 4 || token_count(line) != 4 || slot_id < 0 || slot_id > 15) begin
          fail($sformatf("contention: %s line %0d: cannot read '%s'", path, line_no, line));
          bad = 1;
          continue;
        end
        expect_slot.push_back(slot_id);
        expect_rd.push_back(want_rd);
        expect_wr.push_back(want_wr);
      end else begin
        count = $sscanf(line, "%d %d %s %s %d %d %d", cycle, channel, kind, op, pc, bank, argument);
        if (count != 7 || token_count(line) != 7 || cycle < 0 || channel < 0 || channel > 7 || pc < 0 || pc > 1 || bank < 0 || bank > 15 ||
            argument < 0 || !((kind == "row" && (op == "ACT" || op == "PRE") && argument < 65536 &&
                               (op == "ACT" || argument == 0)) ||
                              (kind == "col" && (op == "RD" || op == "WR") && argument < 128))) begin
          fail($sformatf("contention: %s line %0d: cannot read '%s'", path, line_no, line));
          bad = 1;
          continue;
        end
        w.cycle = cycle;
        w.channel = channel;
        w.is_col = kind == "col";
        w.row = '0;
        w.col = '0;
        if (w.is_col)
          w.col = col_word(op == "RD" ? COL_RD : COL_WR, pc, bank, argument, op == "WR" ? 16'hffff : 0);
        else
          w.row = row_word(op == "ACT" ? ROW_ACT : ROW_PRE, pc, bank, argument);
        foreach (words[i])
          if (words[i].cycle == cycle && words[i].channel == channel && words[i].is_col == w.is_col) begin
            fail($sformatf("contention: %s line %0d: two %s words for channel %0d in cycle %0d", path, line_no,
                           kind, channel, cycle));
            bad = 1;
          end
        words.push_back(w);
        if (cycle > last_cycle)
          last_cycle = cycle;
      end
    end
    $fclose(fd);
    if (bad)
      return;

    do_reset();
    foreach (set_field_id[i])
      u_axi.set_field(set_field_id[i], set_value[i]);
    wait_core(8);
    for (int p = 0; p < num_pcs; p++) begin
      rd_start[p] = rd_issued[p];
      wr_start[p] = wr_issued[p];
    end
    drops_start = run_drops;

    // Load every channel at one edge, so cycle 0 is one edge for all
    @(negedge core_clk);
    for (int i = 0; i < num_channels; i++) begin
      for (int c = 0; c <= last_cycle; c++) begin
        logic [39:0] row;
        logic [31:0] col;
        row = '0;
        col = '0;
        foreach (words[j])
          if (words[j].channel == i && words[j].cycle == c) begin
            if (words[j].is_col)
              col = words[j].col;
            else
              row = words[j].row;
          end
        push_word(i, row, col);
      end
      host_mode[i] = HOST_SCRIPT;
    end
    wait_scripts();
    drain(300);
    foreach (expect_slot[i]) begin
      slot_id = expect_slot[i];
      if (rd_issued[slot_id] - rd_start[slot_id] != expect_rd[i] || wr_issued[slot_id] - wr_start[slot_id] != expect_wr[i])
        fail($sformatf("contention: %s: slot %0d carried %0d reads and %0d writes, expected %0d and %0d", path,
                       slot_id, rd_issued[slot_id] - rd_start[slot_id], wr_issued[slot_id] - wr_start[slot_id],
                       expect_rd[i], expect_wr[i]));
    end
    if (run_drops != drops_start)
      fail($sformatf("contention: %s: %0d words dropped", path, run_drops - drops_start));
    check_all_counters();
    $display("contention: case %s done, %0d words", path, words.size());
  endtask

  task automatic run_contention();
    int fd, cases;
    string name, line;
    int rd_start[16];

    // Every PC of every bus reads back to back at once
    do_reset();
    all_modes(HOST_SCRIPT);
    for (int i = 0; i < num_channels; i++) begin
      push_word(i, row_word(ROW_ACT, 0, 8, 11 + i), '0);
      push_word(i, row_word(ROW_ACT, 1, 9, 21 + i), '0);
    end
    wait_scripts();
    wait_core(30);
    for (int p = 0; p < num_pcs; p++)
      rd_start[p] = rd_issued[p];
    @(negedge core_clk);
    for (int i = 0; i < num_channels; i++)
      for (int c = 0; c < 16; c++)
        push_word(i, '0, col_word(COL_RD, c % 2, 8 + c % 2, c, 0));
    wait_scripts();
    drain(200);
    for (int p = 0; p < num_pcs; p++)
      if (rd_issued[p] - rd_start[p] != 8)
        fail($sformatf("contention: PC%0d issued %0d of its 8 reads", p, rd_issued[p] - rd_start[p]));

    // Reads and writes interleaved, so the spacing covers writes in between
    @(negedge core_clk);
    for (int i = 0; i < num_channels; i++)
      for (int c = 0; c < 24; c++)
        push_word(i, '0, (c / 2 + i) % 3 == 1 ? col_word(COL_WR, c % 2, 8 + c % 2, c, 16'h0f0f)
                                             : col_word(COL_RD, c % 2, 8 + c % 2, c, 0));
    wait_scripts();
    drain(200);
    check_all_counters();

    // Case files named in the list, none skipped
    fd = $fopen(CASE_LIST, "r");
    if (fd == 0) begin
      fail($sformatf("contention: case list %s is missing", CASE_LIST));
      return;
    end
    cases = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      name = "";
      if ($sscanf(line, "%s", name) != 1 || name == "" || name[0] == "#")
        continue;
      run_case({CASE_DIR, name});
      cases++;
    end
    $fclose(fd);
    $display("contention: %0d case files run", cases);
  endtask

  // Errors

  task automatic bad_parity(int channel, bit row, bit col);
    host_word_t h;
    h = '0;
    h.row_flip = row;
    h.col_flip = col;
    script_q[channel].push_back(h);
  endtask

  // NOP words on a full queue of PC 0, on every channel. A NOP decodes to
  // PC 0 but takes no queue room, so it must pass a full row or column queue
  // of PC 0 with no alert, no count and no loss. Each phase ends with one real
  // word into the full queue, whose drop shows that the queue was still full.
  task automatic full_queue_nops();
    int banks[8][$];
    int depth, fill_end;
    int counts_before[8][5];
    host_word_t probe;
    // A depth out of range has already failed the overflow checks
    depth = learned_row_depth;
    if (depth < 6 || depth > 12 || learned_col_depth != depth)
      return;
    u_axi.set_field(F_TRAS, 63);
    u_axi.set_field(F_TRC, 127);
    wait_core(12);

    // Row queue: a PRE waits out tRAS at the head, behind it PREs to a closed
    // bank. The real word goes in at most 53 cycles after the ACT that the PRE
    // waits for, well inside tRAS.
    for (int c = 0; c < num_channels; c++) begin
      counts_before[c] = evt_exp[c];
      find_free(c, 0, 320);
      banks[c] = free_list;
      if (banks[c].size() < 3) begin
        fail($sformatf("errors: only %0d banks of channel %0d PC0 clear of refresh", banks[c].size(), c));
        continue;
      end
      plan(c, 0, make_word(row_word(ROW_ACT, 0, banks[c][0], 200 + c), '0));
      plan(c, 5, make_word(row_word(ROW_ACT, 0, banks[c][1], 210 + c), '0));
      plan(c, 24, make_word(row_word(ROW_PRE, 0, banks[c][1], 0), '0));
      for (int i = 0; i < depth - 1; i++)
        plan(c, 25 + i, make_word(row_word(ROW_PRE, 0, banks[c][2], 0), '0));
      fill_end = 24 + depth;
      for (int i = 0; i < 4; i++)
        plan(c, fill_end + 6 + 3 * i, make_word('0, i % 2 == 0 ? col_word(COL_WR, 0, banks[c][0], 40 + i, 16'h0f00 >> i)
                                                               : col_word(COL_RD, 0, banks[c][0], 40 + i, 0)));
      probe = make_word(row_word(ROW_PRE, 0, banks[c][2], 0), '0);
      probe.row_full_unsure = 1;
      plan(c, fill_end + 22, probe);
      plan(c, fill_end + 60, make_word(row_word(ROW_PRE, 0, banks[c][0], 0), '0));
    end
    run_plans();
    drain(220);
    for (int c = 0; c < num_channels; c++) begin
      if (evt_exp[c][EVT_ROW_DROP] != counts_before[c][EVT_ROW_DROP] + 1)
        fail($sformatf("errors: ch%0d: %0d words dropped at PC0's full row queue, expected only the last",
                       c, evt_exp[c][EVT_ROW_DROP] - counts_before[c][EVT_ROW_DROP]));
      for (int e = 0; e < 5; e++)
        if (e != EVT_ROW_DROP && evt_exp[c][e] != counts_before[c][e])
          fail($sformatf("errors: ch%0d: event %0d counted at PC0's full row queue", c, e));
    end
    check_all_counters();

    // Column queue: a read waits for the ACT of its bank, which waits out tRC
    for (int c = 0; c < num_channels; c++) begin
      counts_before[c] = evt_exp[c];
      find_free(c, 0, 320);
      banks[c] = free_list;
      if (banks[c].size() < 2) begin
        fail($sformatf("errors: only %0d banks of channel %0d PC0 clear of refresh", banks[c].size(), c));
        continue;
      end
      plan(c, 0, make_word(row_word(ROW_ACT, 0, banks[c][0], 220 + c), '0));
      plan(c, 24, make_word(row_word(ROW_PRE, 0, banks[c][0], 0), '0));
      plan(c, 25, make_word(row_word(ROW_ACT, 0, banks[c][0], 230 + c), col_word(COL_RD, 0, banks[c][0], 50, 0)));
      for (int i = 0; i < depth - 1; i++)
        plan(c, 26 + i, make_word('0, col_word(COL_WR, 0, banks[c][0], 51 + i, 16'h0001 << i)));
      fill_end = 25 + depth;
      plan(c, fill_end + 6, make_word(row_word(ROW_ACT, 0, banks[c][1], 240 + c), '0));
      plan(c, fill_end + 12, make_word(row_word(ROW_PRE, 0, banks[c][1], 0), '0));
      probe = make_word('0, col_word(COL_WR, 0, banks[c][0], 70, 16'hffff));
      probe.col_full_unsure = 1;
      plan(c, fill_end + 22, probe);
      plan(c, fill_end + 30, make_word(row_word(ROW_PRE, 0, banks[c][0], 0), '0));
    end
    run_plans();
    drain(260);
    for (int c = 0; c < num_channels; c++) begin
      if (evt_exp[c][EVT_COL_DROP] != counts_before[c][EVT_COL_DROP] + 1)
        fail($sformatf("errors: ch%0d: %0d words dropped at PC0's full column queue, expected only the last",
                       c, evt_exp[c][EVT_COL_DROP] - counts_before[c][EVT_COL_DROP]));
      for (int e = 0; e < 5; e++)
        if (e != EVT_COL_DROP && evt_exp[c][e] != counts_before[c][e])
          fail($sformatf("errors: ch%0d: event %0d counted at PC0's full column queue", c, e));
    end
    check_all_counters();

    // PC 0 takes commands again in host order
    u_axi.set_field(F_TRAS, 30);
    u_axi.set_field(F_TRC, 43);
    wait_core(12);
    for (int c = 0; c < num_channels; c++) begin
      find_free(c, 0, 150);
      if (free_list.size() < 1) begin
        fail($sformatf("errors: no bank of channel %0d PC0 clear of refresh", c));
        continue;
      end
      plan(c, 0, make_word(row_word(ROW_ACT, 0, free_list[0], 250 + c), '0));
      plan(c, 24, make_word('0, col_word(COL_RD, 0, free_list[0], 80, 0)));
      plan(c, 26, make_word('0, col_word(COL_WR, 0, free_list[0], 81, 16'h8421)));
      plan(c, 60, make_word(row_word(ROW_PRE, 0, free_list[0], 0), '0));
    end
    run_plans();
    drain(80);
  endtask

  task automatic run_errors();
    host_word_t h;
    int depth;
    do_reset();
    all_modes(HOST_SCRIPT);

    // Parity bursts, then single errors at both cfg_clk phases
    repeat (4) bad_parity(1, 1, 0);
    repeat (3) bad_parity(1, 0, 1);
    repeat (2) bad_parity(1, 1, 1);
    for (int gap = 1; gap <= 6; gap++) begin
      push_nops(1, gap);
      bad_parity(1, gap % 2, 1 - gap % 2);
    end
    h = make_word(row_word(ROW_ACT, 0, 12, 3), '0);
    h.row_flip = 1;
    script_q[1].push_back(h);
    wait_scripts();
    wait_core(30);
    u_axi.check_counters(1);

    // Illegal words
    push_word(1, row_word(5, 0, 0, 0), '0);
    push_word(1, {4'd15, 36'b0}, '0);
    push_word(1, row_word(ROW_PRE, 0, 12, 5), '0);
    push_word(1, row_word(ROW_PDE, 1, 0, 0), '0);
    push_word(1, row_word(ROW_PDX, 0, 3, 0), '0);
    push_word(1, row_word(ROW_NOP, 0, 0, 9), '0);
    push_word(1, row_word(ROW_ACT, 1, 12, 4) | 40'h1, '0);
    push_word(1, '0, col_word(3, 0, 12, 1, 0));
    push_word(1, '0, col_word(COL_RD, 1, 12, 1, 1));
    push_word(1, '0, col_word(COL_NOP, 0, 0, 7, 0));
    push_word(1, row_word(9, 0, 0, 0), col_word(9, 1, 2, 0, 0));
    wait_scripts();
    wait_core(30);
    u_axi.check_counters(1);

    // Loss and recovery: both PCs carry a loss flag from the drops above
    push_word(1, row_word(ROW_ACT, 0, 12, 7), '0);
    push_word(1, row_word(ROW_ACT, 1, 12, 9), '0);
    push_nops(1, 20);
    push_word(1, '0, col_word(COL_RD, 0, 12, 1, 0));
    push_nops(1, 1);
    push_word(1, '0, col_word(COL_RD, 0, 13, 1, 0));
    push_nops(1, 4);
    h = make_word(row_word(ROW_ACT, 0, 13, 3), '0);
    h.row_flip = 1;
    script_q[1].push_back(h);
    push_word(1, '0, col_word(COL_RD, 0, 12, 2, 0));
    push_nops(1, 1);
    push_word(1, '0, col_word(COL_RD, 1, 12, 2, 0));
    push_nops(1, 4);
    push_word(1, row_word(ROW_PRE, 0, 12, 0), '0);
    push_word(1, row_word(ROW_ACT, 0, 12, 8), '0);
    push_nops(1, 4);
    push_word(1, row_word(ROW_ACT, 0, 13, 3), '0);
    push_word(1, row_word(ROW_PRE, 1, 12, 0), '0);
    push_word(1, row_word(ROW_ACT, 1, 12, 10), '0);
    push_nops(1, 30);
    push_word(1, '0, col_word(COL_RD, 0, 12, 3, 0));
    push_nops(1, 1);
    push_word(1, '0, col_word(COL_RD, 0, 13, 3, 0));
    push_nops(1, 1);
    push_word(1, '0, col_word(COL_WR, 1, 12, 3, 16'h8001));
    wait_scripts();
    drain(100);
    u_axi.check_counters(1);

    // Queue overflow: a long tRAS and tRC hold the row queue head
    u_axi.set_field(F_TRAS, 63);
    u_axi.set_field(F_TRC, 127);
    push_word(2, row_word(ROW_ACT, 1, 10, 5), '0);
    push_nops(2, 30);
    push_word(2, row_word(ROW_PRE, 1, 10, 0), '0);
    push_word(2, row_word(ROW_ACT, 1, 10, 6), col_word(COL_RD, 1, 10, 3, 0));
    overflow_accepts = 0;
    overflow_drop_seen = 0;
    for (int i = 0; i < 16; i++) begin
      h = make_word(row_word(ROW_PRE, 1, 11, 0), '0);
      h.row_full_unsure = 1;
      script_q[2].push_back(h);
    end
    wait_scripts();
    depth = 2 + overflow_accepts;
    $display("errors: the row queue took %0d words before it overflowed", depth);
    if (!overflow_drop_seen || depth < 6 || depth > 12)
      fail($sformatf("errors: row queue overflowed after %0d words, the queue holds 6 to 12", depth));
    learned_row_depth = depth;
    drain(220);
    u_axi.check_counters(2);

    // The column queue head waits behind the ACT to its bank
    push_word(2, row_word(ROW_PRE, 1, 10, 0), '0);
    push_word(2, row_word(ROW_ACT, 1, 10, 7), col_word(COL_RD, 1, 10, 4, 0));
    overflow_accepts = 0;
    overflow_drop_seen = 0;
    for (int i = 0; i < 16; i++) begin
      h = make_word('0, col_word(COL_WR, 1, 10, i, 16'h1234));
      h.col_full_unsure = 1;
      script_q[2].push_back(h);
    end
    wait_scripts();
    depth = 1 + overflow_accepts;
    $display("errors: the column queue took %0d words before it overflowed", depth);
    if (!overflow_drop_seen || depth < 6 || depth > 12)
      fail($sformatf("errors: column queue overflowed after %0d words, the queue holds 6 to 12", depth));
    learned_col_depth = depth;
    if (learned_row_depth != learned_col_depth)
      fail($sformatf("errors: row queue holds %0d words and column queue %0d", learned_row_depth, learned_col_depth));
    drain(220);

    // Recovery after the overflow
    push_word(2, row_word(ROW_PRE, 1, 10, 0), '0);
    push_word(2, row_word(ROW_ACT, 1, 10, 8), '0);
    push_nops(2, 20);
    push_word(2, '0, col_word(COL_RD, 1, 10, 5, 0));
    wait_scripts();
    u_axi.set_field(F_TRAS, 30);
    u_axi.set_field(F_TRC, 43);
    drain(200);
    full_queue_nops();

    // A NOP with one field bit set is illegal on every channel, each of
    // which has its own decoders
    for (int i = 0; i < num_channels; i++) begin
      for (int bit_index = 0; bit_index < 36; bit_index++) begin
        push_word(i, 40'h1 << bit_index, '0);
        push_nops(i, 1);
      end
      for (int bit_index = 0; bit_index < 28; bit_index++) begin
        push_word(i, '0, 32'h1 << bit_index);
        push_nops(i, 1);
      end
    end
    wait_scripts();
    drain(60);
    check_all_counters();
    test_mode_phase();
  endtask

  // Test mode: every root mux passes scan_clk, so each channel's PHY side
  // moves only at scan_clk's rising edges, although its ch_clk keeps running.
  // Nothing else is judged here, and the run ends with it.
  realtime scan_rise_ns;
  bit      scan_watch;
  int      alert_moves[8];

  always @(posedge scan_clk)
    scan_rise_ns = $realtime;

  for (genvar i = 0; i < 8; i++) begin : g_scan_watch
    always @(phy_alert[i]) begin
      if (scan_watch) begin
        alert_moves[i]++;
        if ($realtime != scan_rise_ns)
          fail($sformatf("ch%0d: phy_alert moved %0.3f ns after scan_clk rose in test mode", i,
                         $realtime - scan_rise_ns));
      end
    end
  end

  task automatic test_mode_phase();
    check_en = 0;
    for (int i = 0; i < num_channels; i++) begin
      port_state[i] = PORT_START;
      host_mode[i] = HOST_SCRIPT;
      script_q[i].delete();
      alert_moves[i] = 0;
    end
    @(negedge scan_clk);
    test_mode = 1;
    repeat (4) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_watch = 1;
    // Bad parity for about three scan_clk periods, then NOPs, twice
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < num_channels; i++) begin
        repeat (27) bad_parity(i, 1, 0);
        push_nops(i, 27);
      end
    wait_scripts();
    repeat (3) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_watch = 0;
    test_mode = 0;
    for (int i = 0; i < num_channels; i++)
      if (alert_moves[i] < 4)
        fail($sformatf("ch%0d: phy_alert moved %0d times in test mode, expected 4", i, alert_moves[i]));
  endtask

  // Power-down

  // PDE right behind an ACT to PC 1 bank 2, so that the PDE still waits at the
  // head of the row queue (closing the bank, then tRP and tRC) when bank 1's
  // window of PC 1 starts at cycle 328. The refresh must go first and every
  // channel must then enter power-down.
  task automatic pde_at_window();
    all_modes(HOST_SCRIPT);
    while (core_cyc < release_cyc + 285)
      @(negedge core_clk);
    for (int c = 0; c < num_channels; c++) begin
      push_word(c, row_word(ROW_ACT, 1, 2, 77), '0);
      push_nops(c, 11);
      push_word(c, row_word(ROW_PDE, 0, 0, 0), '0);
    end
    wait_scripts();
    for (int c = 0; c < num_channels; c++)
      wait_pd(c, 1, 600);
    wait_core(16);
    for (int c = 0; c < num_channels; c++)
      port_state[c] = PORT_POWERDOWN;
    status_pd = 8'hff;
    u_axi.check(ADDR_STATUS);
    $display("powerdown: every channel entered power-down with a window starting behind its PDE");

    for (int c = 0; c < num_channels; c++)
      push_word(c, row_word(ROW_PDX, 0, 0, 0), '0);
    wait_scripts();
    for (int c = 0; c < num_channels; c++)
      port_state[c] = PORT_UNSURE;
    for (int c = 0; c < num_channels; c++)
      wait_pd(c, 0, 200);
    wait_core(16);
    for (int c = 0; c < num_channels; c++)
      port_state[c] = PORT_OPEN;
    status_pd = 8'h00;
  endtask

  // On every channel, ACT to PC 0 bank k 40 cycles before bank k's window,
  // then PDE, then a read to bank k that the host should not have sent. The
  // PDE still waits at the head of the row queue to close bank k when the
  // window starts, and the read waits behind the PDE. The refresh must not
  // wait for the read, the channel must enter power-down, and the read is
  // discarded and counted as a protocol error.
  task automatic pde_read_behind();
    longint start, first;
    int bank, at;
    all_modes(HOST_SCRIPT);
    for (int c = 0; c < num_channels; c++) begin
      first = 0;
      bank = 0;
      for (int k = 0; k < 16; k++) begin
        start = next_window_start(c, 0, k, 60);
        if (start != 0 && (first == 0 || start < first)) begin
          first = start;
          bank = k;
        end
      end
      at = int'(first - host_hc[c]) - 41;
      plan(c, at, make_word(row_word(ROW_ACT, 0, bank, 90 + c), '0));
      plan(c, at + 1, make_word(row_word(ROW_PDE, 0, 0, 0), '0));
      plan(c, at + 2, make_word('0, col_word(COL_RD, 0, bank, 3, 0)));
    end
    run_plans();
    for (int c = 0; c < num_channels; c++)
      wait_pd(c, 1, 600);
    wait_core(16);
    for (int c = 0; c < num_channels; c++)
      port_state[c] = PORT_POWERDOWN;
    status_pd = 8'hff;
    u_axi.check(ADDR_STATUS);

    // Two more windows of every PC while down
    wait_core(2 * cfg_cur[F_REF_INT] + cfg_cur[F_REF_WIN]);
    for (int c = 0; c < num_channels; c++)
      push_word(c, row_word(ROW_PDX, 0, 0, 0), '0);
    wait_scripts();
    for (int c = 0; c < num_channels; c++)
      port_state[c] = PORT_UNSURE;
    for (int c = 0; c < num_channels; c++)
      wait_pd(c, 0, 200);
    wait_core(16);
    for (int c = 0; c < num_channels; c++)
      port_state[c] = PORT_OPEN;
    status_pd = 8'h00;
    drain(20);
    check_all_counters();
    $display("powerdown: every channel entered power-down with a read behind its PDE, which was counted");
  endtask

  task automatic run_powerdown();
    int refreshes, ref_bank;
    longint ref_cycle, act_wait;
    do_reset();
    pde_at_window();
    pde_read_behind();
    all_modes(HOST_RANDOM);
    wait_core(800);

    // Channel 3 enters with its queues still full of random traffic
    host_mode[3] = HOST_SCRIPT;
    push_word(3, row_word(ROW_PDE, 0, 0, 0), '0);
    // Channel 5 sends PDX while it is still entering
    host_mode[5] = HOST_SCRIPT;
    push_word(5, row_word(ROW_PDE, 0, 0, 0), '0);
    push_nops(5, 1);
    push_word(5, row_word(ROW_PDX, 0, 0, 0), '0);
    wait_pd(3, 1, 800);
    wait_core(16);
    port_state[3] = PORT_POWERDOWN;
    status_pd = 8'h08;
    u_axi.check(ADDR_STATUS);

    // Words in power-down are dropped and counted
    push_word(3, '0, col_word(COL_RD, 0, 3, 1, 0));
    push_nops(3, 2);
    push_word(3, row_word(ROW_ACT, 1, 4, 1), '0);
    push_nops(3, 2);
    push_word(3, row_word(ROW_PDE, 0, 0, 0), col_word(COL_WR, 1, 2, 2, 1));
    wait_scripts();
    wait_core(20);
    u_axi.check_counters(3);

    // A long stretch across many windows
    refreshes = ref_count[6] + ref_count[7];
    wait_core(1600);
    refreshes = ref_count[6] + ref_count[7] - refreshes;
    $display("powerdown: %0d refreshes on channel 3 in 1600 cycles of power-down", refreshes);
    if (refreshes < 2 * (1600 / 219) - 1)
      fail($sformatf("powerdown: only %0d refreshes in power-down", refreshes));
    host_mode[5] = HOST_RANDOM;
    host_forget[5] = 1;

    // Exit right after a refresh, then ACT to that bank at tRFC
    ref_cycle = last_ref_cyc[6];
    while (last_ref_cyc[6] == ref_cycle)
      @(negedge core_clk);
    ref_cycle = last_ref_cyc[6];
    ref_bank = last_ref_bank[6];
    push_word(3, row_word(ROW_PDX, 0, 0, 0), '0);
    wait_core(2);
    port_state[3] = PORT_UNSURE;
    wait_pd(3, 0, 200);
    wait_core(16);
    port_state[3] = PORT_OPEN;
    status_pd = 8'h00;

    // The bank is inside its idle window here, which the host breaks on purpose
    idle_rule_check = 0;
    push_word(3, row_word(ROW_ACT, 0, ref_bank, 77), '0);
    wait_scripts();
    idle_rule_check = 1;

    // The reads wait for the end of the bank's idle span, however long the exit took
    do begin
      @(negedge core_clk);
      refresh_spans(3);
    end while (busy(3, 0, ref_bank, host_hc[3], host_hc[3] + 4));
    push_word(3, '0, col_word(COL_RD, 0, ref_bank, 5, 0));
    push_nops(3, 1);
    push_word(3, '0, col_word(COL_RD, 0, ref_bank, 6, 0));
    push_nops(3, 1);
    push_word(3, '0, col_word(COL_WR, 0, ref_bank, 7, 16'h00f0));
    push_nops(3, 1);
    push_word(3, '0, col_word(COL_RD, 0, ref_bank, 8, 0));
    push_nops(3, 20);
    push_word(3, row_word(ROW_PRE, 0, ref_bank, 0), '0);
    wait_scripts();
    act_wait = last_act_cyc[6] - ref_cycle;
    $display("powerdown: ACT %0d cycles after the refresh of bank %0d, tRFC is %0d", act_wait, ref_bank,
             cfg_cur[F_TRFC]);
    if (act_wait > cfg_cur[F_TRFC] + 3)
      fail($sformatf("powerdown: ACT after exit waited %0d cycles from its bank's refresh, tRFC is %0d", act_wait,
                     cfg_cur[F_TRFC]));
    host_forget[3] = 1;
    host_mode[3] = HOST_RANDOM;
    wait_core(600);
    all_modes(HOST_IDLE);
    drain(400);
    check_all_counters();
    u_axi.check(ADDR_STATUS);
    exit_at_txp(15);
    exit_at_txp(6);
    exit_pc_ahead();
    u_axi.set_field(F_TXP, 8);
    check_all_counters();
  endtask

  // Every channel leaves power-down with an ACT right behind its PDX, which
  // must be the first command of its PC and issue exactly tXP after the PDX.
  // The word right after a PDX is still judged as in power-down, so the ACT
  // is the second. The exit is placed 60 cycles after a window start of that
  // PC, so that no refresh takes the slot.
  task automatic exit_at_txp(int txp);
    int pc, bank, at, found;
    longint start, exit_hc;
    u_axi.set_field(F_TXP, txp);
    wait_core(12);
    all_modes(HOST_SCRIPT);
    for (int c = 0; c < num_channels; c++)
      push_word(c, row_word(ROW_PDE, 0, 0, 0), '0);
    wait_scripts();
    for (int c = 0; c < num_channels; c++)
      wait_pd(c, 1, 400);
    wait_core(16);
    for (int c = 0; c < num_channels; c++)
      port_state[c] = PORT_POWERDOWN;
    status_pd = 8'hff;
    for (int c = 0; c < num_channels; c++) begin
      pc = c % 2;
      refresh_spans(c);
      exit_hc = 0;
      for (int k = 0; k < 16; k++)
        for (int n = 0; n < 3; n++) begin
          start = span_lo[c][pc * 16 + k][n] + 32;
          if (start >= host_hc[c] + 30 && (exit_hc == 0 || start + 60 < exit_hc))
            exit_hc = start + 60;
        end
      found = 0;
      for (int k = 0; k < 16 && !found; k++)
        if (!busy(c, pc, k, host_hc[c], exit_hc + 80)) begin
          bank = k;
          found = 1;
        end
      if (exit_hc == 0 || !found) begin
        fail($sformatf("powerdown: bench found no exit time for channel %0d at tXP %0d", c, txp));
        continue;
      end
      at = int'(exit_hc - host_hc[c] - 1);
      plan(c, at, make_word(row_word(ROW_PDX, 0, 0, 0), '0));
      plan(c, at + 2, with_state(make_word(row_word(ROW_ACT, pc, bank, 300 + c), '0), PORT_OPEN));
      plan(c, at + 60, make_word(row_word(ROW_PRE, pc, bank, 0), '0));
    end
    run_plans();
    for (int c = 0; c < num_channels; c++)
      wait_pd(c, 0, 200);
    status_pd = 8'h00;
    u_axi.check(ADDR_STATUS);
    for (int c = 0; c < num_channels; c++) begin
      pc = 2 * c + c % 2;
      if (pdx_next_cmd[pc] != SLOT_ACT || pdx_next_gap[pc] != txp)
        fail($sformatf("powerdown: PC%0d: first command after PDX was %0d after %0d cycles, expected the ACT at tXP %0d",
                       pc, pdx_next_cmd[pc], pdx_next_gap[pc], txp));
    end
    $display("powerdown: every channel's ACT issued exactly tXP %0d after its PDX", txp);
    drain(100);
  endtask

  // An unused tracker entry of PC p, so that a pair of ACTs to the row gives
  // exactly one target at threshold 2
  function automatic int fresh_row(int p, int bank, int first);
    int index;
    for (int row = first; row < first + 512; row++) begin
      index = trk_index(bank, row, cfg_cur[F_SEED]);
      if (trk_count[p][index] == 0 && !trk_unsure[p][index])
        return row;
    end
    fail($sformatf("powerdown: bench found no unused tracker entry of PC%0d bank %0d", p, bank));
    return first;
  endfunction

  // One channel of each pair leaves power-down while the other stays down.
  // The exit is placed around a window start of one of its PCs, whose gate
  // the refresh has opened, so that PC issues its PDX one or two cycles ahead
  // of the other. At tXP 2 its ACT then reaches the partition's port before
  // the top sees the channel up, with the bus's port registers idle. At
  // threshold 2 every ACT behind a PDX is the second to an unused tracker
  // entry, so the bank's next window must carry RFM with that row, and an
  // ACT that the top's port registers miss leaves REF there instead.
  task automatic exit_pc_ahead();
    int channel[4], early[4];
    int bank[4][2], row[4][2];
    int skew_count[4];
    int at, p, skew, rfm_before, rfms;
    longint start, first, exit_hc[4];
    bit one_ahead[4];
    u_axi.set_field(F_TXP, 2);
    u_axi.set_field(F_THRESHOLD, 2);
    wait_core(12);
    all_modes(HOST_SCRIPT);

    // Bus b wakes channel 2b or 2b + 1, ahead on PC 0 for buses 0 and 1
    for (int b = 0; b < 4; b++) begin
      channel[b] = 2 * b + b % 2;
      early[b] = b / 2;
      one_ahead[b] = 0;
      push_word(channel[b] ^ 1, row_word(ROW_PDE, 0, 0, 0), '0);
    end
    wait_scripts();
    for (int b = 0; b < 4; b++)
      wait_pd(channel[b] ^ 1, 1, 400);
    wait_core(16);
    for (int b = 0; b < 4; b++)
      port_state[channel[b] ^ 1] = PORT_POWERDOWN;
    for (int i = 0; i < 4; i++)
      skew_count[i] = 0;
    rfm_before = 0;
    for (int b = 0; b < 4; b++)
      rfm_before += rfm_count[2 * channel[b]] + rfm_count[2 * channel[b] + 1];

    for (int delta = -3; delta <= 3; delta++) begin
      // First ACT of each pair, then PDE
      for (int b = 0; b < 4; b++) begin
        exit_hc[b] = 0;
        for (int k = 0; k < 16; k++) begin
          start = next_window_start(channel[b], early[b], k, 140);
          if (start != 0 && (exit_hc[b] == 0 || start + delta < exit_hc[b]))
            exit_hc[b] = start + delta;
        end
        for (int pc = 0; pc < 2; pc++) begin
          p = 2 * channel[b] + pc;
          bank[b][pc] = 0;
          first = 0;
          for (int k = 0; k < 16; k++) begin
            start = next_window_start(channel[b], pc, k, int'(exit_hc[b] - host_hc[channel[b]]) + 40);
            if (start != 0 && (first == 0 || start < first)) begin
              first = start;
              bank[b][pc] = k;
            end
          end
          if (busy(channel[b], pc, bank[b][pc], host_hc[channel[b]], exit_hc[b] + 6) || trk_pend[p][bank[b][pc]])
            fail($sformatf("powerdown: bench found PC%0d bank %0d not free for the exit at tXP 2", p, bank[b][pc]));
          row[b][pc] = fresh_row(p, bank[b][pc], 4000 + 600 * pc + 40 * (delta + 3));
          plan(channel[b], pc, make_word(row_word(ROW_ACT, pc, bank[b][pc], row[b][pc]), '0));
        end
        plan(channel[b], 3, make_word(row_word(ROW_PDE, 0, 0, 0), '0));
      end
      run_plans();
      for (int b = 0; b < 4; b++)
        wait_pd(channel[b], 1, 400);
      wait_core(16);

      // PDX, and the second ACT of each pair right behind it
      for (int b = 0; b < 4; b++) begin
        port_state[channel[b]] = PORT_POWERDOWN;
        at = int'(exit_hc[b] - host_hc[channel[b]]) - 1;
        if (at < 2) begin
          fail($sformatf("powerdown: bench left no time for the exit of channel %0d", channel[b]));
          continue;
        end
        plan(channel[b], at, make_word(row_word(ROW_PDX, 0, 0, 0), '0));
        plan(channel[b], at + 2, with_state(make_word(row_word(ROW_ACT, early[b], bank[b][early[b]],
                                                               row[b][early[b]]), '0), PORT_OPEN));
        plan(channel[b], at + 3, make_word(row_word(ROW_ACT, 1 - early[b], bank[b][1 - early[b]],
                                                    row[b][1 - early[b]]), '0));
      end
      run_plans();
      for (int b = 0; b < 4; b++)
        wait_pd(channel[b], 0, 200);
      wait_core(4);

      for (int b = 0; b < 4; b++) begin
        p = 2 * channel[b] + early[b];
        skew = int'(last_pdx_cyc[p ^ 1] - last_pdx_cyc[p]);
        if (pdx_next_cmd[p] != SLOT_ACT || pdx_next_gap[p] != 2)
          fail($sformatf("powerdown: PC%0d: first command after PDX was %0d after %0d cycles, expected the ACT at tXP 2",
                         p, pdx_next_cmd[p], pdx_next_gap[p]));
        skew_count[skew >= 0 && skew <= 2 ? skew : 3]++;
        if (skew == 1)
          one_ahead[b] = 1;
      end
    end

    // The last targets meet their windows, then every channel comes up
    wait_core(cfg_cur[F_REF_INT] + cfg_cur[F_REF_WIN] + 24);
    for (int b = 0; b < 4; b++) begin
      if (!one_ahead[b])
        fail($sformatf("powerdown: no exit of channel %0d left PC%0d exactly one cycle ahead", channel[b],
                       2 * channel[b] + early[b]));
      push_word(channel[b] ^ 1, row_word(ROW_PDX, 0, 0, 0), '0);
    end
    wait_scripts();
    for (int b = 0; b < 4; b++)
      port_state[channel[b] ^ 1] = PORT_UNSURE;
    for (int b = 0; b < 4; b++)
      wait_pd(channel[b] ^ 1, 0, 200);
    wait_core(16);
    for (int b = 0; b < 4; b++)
      port_state[channel[b] ^ 1] = PORT_OPEN;
    rfms = -rfm_before;
    for (int b = 0; b < 4; b++)
      rfms += rfm_count[2 * channel[b]] + rfm_count[2 * channel[b] + 1];
    if (rfms != 2 * 4 * 7)
      fail($sformatf("powerdown: %0d RFM after the exits at tXP 2, expected %0d", rfms, 2 * 4 * 7));
    $display("powerdown: 28 exits at tXP 2 beside a channel in power-down, one PC ahead by one cycle in %0d, by two in %0d, by none in %0d, otherwise in %0d; %0d RFM",
             skew_count[1], skew_count[2], skew_count[0], skew_count[3], rfms);
    drain(100);
    u_axi.set_field(F_THRESHOLD, 1000);
  endtask

  // Resets

  int accesses_done;
  int core_ready_edge;

  // The word at the second ch_clk edge after the partitions' core reset ends
  // is still refused, and the one at the third edge is the first accepted
  task automatic core_reset_access(int channel, realtime port_release_ns, logic [39:0] first_row);
    host_word_t words[$];
    words.push_back(with_state(make_word(row_word(ROW_PRE, 0, 5, 0), col_word(COL_WR, 0, 5, 1, 1)), PORT_REFUSE));
    words.push_back(with_state(make_word(first_row, '0), PORT_OPEN));
    timed_words(channel, ch_edge_after(channel, port_release_ns, 2) - 0.05, words);
  endtask

  // Refused words while the core side is in reset may or may not reach the
  // top's counters, so the drop counters are cleared once those have settled
  task automatic clear_drop_counters();
    for (int i = 0; i < num_channels; i++)
      u_axi.write(ADDR_EVT_BASE + 12'(i * 16 + 4), 32'h0);
  endtask

  // The last word that a ch_clk reset ignores, at the third edge after the
  // release, carries bad parity on both words, so that it would raise an
  // alert if it were judged. The next edge takes the first word.
  task automatic ch_reset_access(int channel, realtime release_ns, logic [39:0] first_row);
    host_word_t words[$];
    host_word_t ignored;
    // NOPs with bad parity name no bank, so the idle windows do not matter
    ignored = '0;
    ignored.row_flip = 1;
    ignored.col_flip = 1;
    words.push_back(ignored);
    words.push_back(with_state(make_word(first_row, '0), PORT_OPEN));
    timed_words(channel, ch_edge_after(channel, release_ns, 3) - 0.05, words);
  endtask

  task automatic run_resets();
    int resp, ready_edge;
    logic [31:0] data;
    realtime port_edge_ns;
    do_reset();

    // Register values that differ from reset, set while nothing is in flight
    u_axi.set_field(F_TRCD, 16);
    u_axi.set_field(F_TRP, 15);
    u_axi.set_field(F_TWR, 18);
    u_axi.set_field(F_TRTP, 6);
    u_axi.set_field(F_RL, 14);
    all_modes(HOST_RANDOM);
    wait_core(700);

    // Each channel's ch_clk reset alone, mid-traffic, one channel after another
    for (int ch = 0; ch < num_channels; ch++) begin
      $display("resets: ch_rst_n%0d at cycle %0d", ch, core_cyc);
      host_quiet[ch] = 1;
      wait_core(3);
      ch_rst_n[ch] = 0;
      port_state[ch] = PORT_IGNORE;
      channel_reset(ch);
      host_quiet[ch] = 0;
      wait_core(12);
      #(period * 0.4);
      ch_rst_n[ch] = 1;
      host_mode[ch] = HOST_SCRIPT;
      host_quiet[ch] = 1;
      ch_reset_access(ch, $realtime, row_word(ROW_PRE, 1, 0, 0));
      wait_accesses();
      host_quiet[ch] = 0;
      // Banks in their windows are closed by their refresh instead
      for (int pc = 0; pc < 2; pc++)
        for (int k = 0; k < 16; k++)
          if (!busy(ch, pc, k, host_hc[ch], host_hc[ch] + 200) && !(pc == 1 && k == 0)) begin
            push_word(ch, row_word(ROW_PRE, pc, k, 0), '0);
            push_nops(ch, 4);
          end
      wait_scripts();
      host_forget[ch] = 1;
      host_mode[ch] = HOST_RANDOM;
      wait_core(ch == 0 ? 400 : 150);
      check_all_counters();
    end

    // Core reset alone, mid-traffic. The reset reaches the partitions' port
    // registers at the second core_clk edge, and their synchronizers pass it
    // to ch_clk at the second ch_clk edge after that, where refusal starts.
    // Every channel sends a command in every cycle across that edge.
    $display("resets: core_rst_n at cycle %0d", core_cyc);
    for (int i = 0; i < num_channels; i++)
      host_quiet[i] = 1;
    wait_core(2);
    #(period * 0.2);
    core_rst_n = 0;
    core_reset_begin();
    check_en = 0;
    core_in_reset = 1;
    ref_anchor_valid = 0;
    idle_rule_check = 0;
    port_edge_ns = core_edge_after($realtime, 2);
    for (int i = 0; i < num_channels; i++) begin
      mark_valid[i] = 0;
      host_mode[i] = HOST_SCRIPT;
      script_q[i].delete();
      port_state[i] = PORT_OPEN;
      schedule_state(i, ch_edge_after(i, port_edge_ns, 2), PORT_REFUSE);
      for (int c = 0; c < 20; c++)
        push_word(i, row_word(ROW_ACT, c % 2, 5, c), col_word(COL_RD, c % 2, 5, c, 0));
      host_quiet[i] = 0;
    end
    wait_scripts();
    for (int i = 0; i < num_channels; i++)
      if (port_state[i] != PORT_REFUSE)
        fail($sformatf("resets: bench never reached the refusal edge of channel %0d", i));
    idle_rule_check = 1;
    wait_core(4);
    cfg_edges = 0;
    wait_core(8);
    if (cfg_edges != 0)
      fail($sformatf("resets: cfg_clk_out toggled %0d times in core reset", cfg_edges));
    // A write waits through the reset. Its valid is captured at cfg_clk's
    // first edge, so ready rises at the second.
    accesses_done = 0;
    fork
      begin
        u_axi.reset_write(ADDR_HASH, 32'h0000_0000, core_ready_edge);
        if (core_ready_edge != 2)
          fail($sformatf("resets: AXI ready rose at cfg_clk edge %0d after core reset, expected the second",
                         core_ready_edge));
        u_axi.check(ADDR_TIMING2);
        accesses_done++;
      end
    join_none
    release_core();

    // The partitions' port registers leave reset one edge after the release
    // completes. The second ch_clk edge after that still refuses a word, and
    // the third takes the first one.
    $display("resets: core reset released at cycle %0d", release_cyc);
    cfg_edges = 0;
    fork
      begin
        wait_core(10);
        if (cfg_edges == 0)
          fail("resets: cfg_clk_out did not start again after core reset");
      end
    join_none
    port_edge_ns = release_done_ns + period;
    for (int i = 0; i < num_channels; i++)
      core_reset_access(i, port_edge_ns, row_word(ROW_ACT, 1, 8, 33));
    wait_accesses();
    while (accesses_done < 1)
      @(negedge core_clk);
    for (int i = 0; i < num_channels; i++)
      host_quiet[i] = 0;
    for (int i = 0; i < num_channels; i++) begin
      push_nops(i, 20);
      push_word(i, '0, col_word(COL_RD, 1, 8, 9, 0));
      push_nops(i, 8);
      push_word(i, row_word(ROW_PRE, 1, 8, 0), '0);
    end
    wait_scripts();
    clear_drop_counters();
    for (int i = 0; i < num_channels; i++) begin
      host_forget[i] = 1;
      host_mode[i] = HOST_RANDOM;
    end
    wait_core(200);
    check_all_counters();

    // Configuration reset alone, in the middle of a read
    $display("resets: cfg_rst_n at cycle %0d", core_cyc);
    u_axi.set_field(F_TRCD, 16);
    u_axi.set_field(F_TRP, 15);
    u_axi.set_field(F_TWR, 18);
    wait_core(100);
    fork
      u_axi.read(ADDR_TIMING0, data, resp);
      begin
        do @(negedge cfg_clk_out); while (axi_arready !== 1'b1);
        @(posedge cfg_clk_out);
        #(period * 0.2);
        cfg_rst_n = 0;
      end
    join
    if (resp != -2)
      fail("resets: the read interrupted by cfg_rst_n finished anyway");
    repeat (5) @(negedge cfg_clk_out);
    fork
      u_axi.reset_write(ADDR_TIMING0, reg_value(ADDR_TIMING0, 8'h00) & 32'hffff_ffc0 | 32'd17, ready_edge);
      begin
        #(period * 0.5);
        cfg_rst_n = 1;
      end
    join
    if (ready_edge != 3)
      fail($sformatf("resets: AXI ready rose at cfg_clk edge %0d after cfg_rst_n, expected the third", ready_edge));
    for (logic [11:0] a = 12'h004; a <= 12'h024; a += 4)
      if (reg_kind(a) == 1)
        u_axi.check(a);
    wait_core(300);
    all_modes(HOST_IDLE);
    drain(400);
    check_all_counters();
    first_mark_after_core_reset();
    counters_after_core_reset();
    short_core_resets();
  endtask

  // Register access

  // AXI ready, seen at cfg_clk's falling edge
  realtime axi_ready_ns;

  always @(negedge cfg_clk_out)
    if ((axi_awready === 1'b1 && axi_wready === 1'b1) || axi_arready === 1'b1)
      axi_ready_ns = $realtime;

  localparam int SPLIT_LENGTH = 16;

  // One event a cycle for one register of a channel: parity errors on both
  // words, illegal words, or reads of closed banks on both PCs
  task automatic event_stream(int channel, int register_index, int banks[2]);
    for (int i = 0; i < SPLIT_LENGTH; i++)
      case (register_index)
        0: bad_parity(channel, 1, 1);
        1: push_word(channel, row_word(5, 0, 0, 0), col_word(3, 0, 0, 0, 0));
        default: push_word(channel, '0, col_word(COL_RD, i % 2, banks[i % 2], i, 0));
      endcase
  endtask

  // A stream starts at a fixed phase of cfg_clk, and the access is presented a
  // fixed number of cycles later, so that a clear and a read meet the stream
  // at the same point. Returns the time from the stream to AXI ready.
  task automatic split_access(int channel, int register_index, int banks[2], bit by_read,
                              output logic [31:0] data, output realtime distance_ns);
    logic [11:0] addr;
    realtime start_ns;
    int resp;
    addr = ADDR_EVT_BASE + 12'(channel * 16 + register_index * 4);
    @(posedge cfg_clk_out);
    @(negedge core_clk);
    start_ns = $realtime;
    event_stream(channel, register_index, banks);
    wait_core(register_index == 2 ? 14 : 9);
    data = '0;
    if (by_read) begin
      u_axi.read(addr, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("axi: read of %03h during a stream answered %0d", addr, resp));
    end else begin
      u_axi.write(addr, 32'h0);
    end
    distance_ns = axi_ready_ns - start_ns;
    wait_scripts();
    wait_core(40);
  endtask

  // A clear keeps the increment of its own cycle, and a read returns the count
  // as it stands before that cycle's increment. A clear and a read placed alike
  // in a stream of one event a cycle therefore split it: what the clear leaves
  // and what the read adds come to the stream's length, with no event lost or
  // counted twice. Every register of every channel is split so.
  task automatic counter_clear_split();
    int banks[2];
    int kinds, first_kind;
    int kept[2];
    logic [31:0] data, left;
    realtime clear_distance, read_distance;
    int resp;
    all_modes(HOST_SCRIPT);
    for (int c = 0; c < num_channels; c++) begin
      for (int pc = 0; pc < 2; pc++) begin
        find_free(c, pc, 600);
        banks[pc] = free_list.size() > 0 ? free_list[0] : -1;
      end
      if (banks[0] < 0 || banks[1] < 0) begin
        fail($sformatf("axi: no bank of channel %0d clear of refresh for the counter streams", c));
        continue;
      end
      for (int r = 0; r < 3; r++) begin
        kinds = r == 2 ? 1 : 2;
        first_kind = 2 * r;
        split_access(c, r, banks, 0, data, clear_distance);
        u_axi.read(ADDR_EVT_BASE + 12'(c * 16 + r * 4), left, resp);
        for (int h = 0; h < kinds; h++) begin
          kept[h] = int'(left[16 * h +: 16]);
          if (kept[h] <= 0 || kept[h] >= SPLIT_LENGTH)
            fail($sformatf("axi: ch%0d EVT%0d: clear kept %0d of %0d events, so it missed the stream", c, r,
                           kept[h], SPLIT_LENGTH));
          evt_exp[c][first_kind + h] = kept[h];
        end
        split_access(c, r, banks, 1, data, read_distance);
        // Times are whole picoseconds; the subtraction leaves rounding dust
        if (read_distance - clear_distance > 0.0005 || clear_distance - read_distance > 0.0005)
          fail($sformatf("axi: ch%0d EVT%0d: read ready %0.3f ns after its stream, clear %0.3f ns", c, r,
                         read_distance, clear_distance));
        for (int h = 0; h < kinds; h++)
          if (int'(data[16 * h +: 16]) != SPLIT_LENGTH)
            fail($sformatf("axi: ch%0d EVT%0d count %0d: clear left %0d and the read then gave %0d, expected %0d",
                           c, r, h, kept[h], data[16 * h +: 16], SPLIT_LENGTH));
        if (c == 0)
          $display("axi: ch0 EVT%0d: clear kept %0d of %0d events", r, kept[0], SPLIT_LENGTH);
      end
      u_axi.check_counters(c);
    end
  endtask

  task automatic run_axi();
    int resp;
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h00c, 12'h01c, 12'h028, 12'h02c, 12'h034, 12'h0fc, 12'h10c, 12'h180};
    logic [11:0] unaligned [4] = '{12'h001, 12'h012, 12'h103, 12'h02b};
    do_reset();
    powerup_request_check();

    // Reset values
    for (logic [11:0] a = 12'h000; a <= 12'h034; a += 4)
      u_axi.check(a);
    for (int i = 0; i < num_channels; i++)
      u_axi.check_counters(i);

    // Every RW register, with the unlisted bits set
    u_axi.write(ADDR_CTRL, 32'hffff_fffe);
    u_axi.check(ADDR_CTRL);
    u_axi.write(ADDR_CTRL, 32'h0000_0001);
    u_axi.write(ADDR_HASH, 32'hffff_ff5a);
    u_axi.check(ADDR_HASH);
    u_axi.write(ADDR_TIMING0, 32'h80_c0_c0_c0 | {1'b0, 7'd50, 2'b0, 6'd33, 2'b0, 6'd14, 2'b0, 6'd15});
    u_axi.check(ADDR_TIMING0);
    u_axi.write(ADDR_TIMING1, 32'hc0_f8_80_f0 | {2'b0, 6'd7, 5'b0, 3'd3, 1'b0, 7'd20, 4'b0, 4'd5});
    u_axi.check(ADDR_TIMING1);
    u_axi.write(ADDR_TIMING2, 32'he0_f0_00_c0 | {3'b0, 5'd12, 4'b0, 4'd9, 8'd90, 2'b0, 6'd16});
    u_axi.check(ADDR_TIMING2);
    u_axi.write(ADDR_REFRESH, 32'hf000_f000 | {4'b0, 12'd170, 4'b0, 12'd219});
    u_axi.check(ADDR_REFRESH);
    u_axi.write(ADDR_TRACKER, {16'd4000, 16'd900});
    u_axi.check(ADDR_TRACKER);

    // Byte strobes
    u_axi.write(ADDR_TIMING0, 32'h2b_10_0e_0d, 4'b0010);
    u_axi.check(ADDR_TIMING0);
    u_axi.write(ADDR_TIMING0, 32'h30_1f_0e_0d, 4'b1101);
    u_axi.check(ADDR_TIMING0);
    u_axi.write(ADDR_TRACKER, 32'h0001_03e8, 4'b0011);
    u_axi.check(ADDR_TRACKER);
    u_axi.write(ADDR_TRACKER, 32'h2000_0000, 4'b1000);
    u_axi.check(ADDR_TRACKER);
    u_axi.write(ADDR_HASH, 32'h0000_0033, 4'b0000);
    u_axi.check(ADDR_HASH);

    // Read-only, unmapped and unaligned
    u_axi.write(ADDR_ID, 32'h0);
    u_axi.write(ADDR_STATUS, 32'hff);
    u_axi.check(ADDR_ID);
    u_axi.check(ADDR_STATUS);
    foreach (unmapped[i]) begin
      u_axi.write(unmapped[i], 32'h1);
      u_axi.check(unmapped[i]);
    end
    foreach (unaligned[i]) begin
      u_axi.write(unaligned[i], 32'h1);
      u_axi.check(unaligned[i]);
    end
    for (logic [11:0] a = 12'h004; a <= 12'h024; a += 4)
      if (reg_kind(a) == 1)
        u_axi.check(a);

    // Write and read in the same cycle
    u_axi.write_and_read(ADDR_HASH, 32'h0000_00a5);
    u_axi.write_and_read(ADDR_REFRESH, {4'b0, 12'd180, 4'b0, 12'd219});

    // Back to reset values, then traffic
    u_axi.write(ADDR_TIMING0, {1'b0, 7'd43, 2'b0, 6'd30, 2'b0, 6'd13, 2'b0, 6'd13});
    u_axi.write(ADDR_TIMING1, {2'b0, 6'd5, 5'b0, 3'd2, 1'b0, 7'd16, 4'b0, 4'd4});
    u_axi.write(ADDR_TIMING2, {3'b0, 5'd12, 4'b0, 4'd8, 8'd100, 2'b0, 6'd15});
    u_axi.write(ADDR_TRACKER, {16'd8192, 16'd1000});
    u_axi.write(ADDR_HASH, 32'h0);

    counter_clear_split();

    // Event counters clear on any write
    all_modes(HOST_RANDOM);
    host_mode[6] = HOST_SCRIPT;
    repeat (5) bad_parity(6, 1, 1);
    wait_scripts();
    wait_core(20);
    u_axi.check_counters(6);
    u_axi.write(ADDR_EVT_BASE + 12'h60, 32'h0, 4'b0000);
    u_axi.write(ADDR_EVT_BASE + 12'h64, 32'h0);
    u_axi.check_counters(6);
    host_mode[6] = HOST_RANDOM;
    host_forget[6] = 1;

    // Timers written under traffic
    wait_core(300);
    $display("axi: timers written under traffic from cycle %0d", core_cyc);
    u_axi.set_field(F_TRCD, 18);
    u_axi.set_field(F_TRP, 16);
    u_axi.set_field(F_TRRD, 6);
    u_axi.set_field(F_TFAW, 24);
    u_axi.set_field(F_TWR, 20);
    u_axi.set_field(F_TRTP, 8);
    u_axi.set_field(F_TRAS, 34);
    u_axi.set_field(F_TRC, 52);
    wait_core(300);

    // tCCD is changed only with no column command in flight, because reads
    // already granted keep the spacing they were granted with
    all_modes(HOST_IDLE);
    drain(400);
    $display("axi: tCCD 3 at cycle %0d", core_cyc);
    u_axi.set_field(F_TCCD, 3);
    all_modes(HOST_RANDOM);
    // At tCCD 3 a PC drains one column word in three cycles, slower than the
    // random hosts send, so the stretch is kept short of a full queue
    wait_core(60);
    all_modes(HOST_IDLE);
    drain(400);
    u_axi.set_field(F_TCCD, 2);
    all_modes(HOST_RANDOM);
    u_axi.set_field(F_TRCD, 12);
    u_axi.set_field(F_TRP, 12);
    u_axi.set_field(F_TRAS, 28);
    u_axi.set_field(F_TRC, 40);
    wait_core(300);
    all_modes(HOST_IDLE);
    drain(400);
    check_all_counters();
    u_axi.check(ADDR_STATUS);

    // A new refresh interval moves the schedule, so it comes last
    u_axi.write(ADDR_REFRESH, {4'b0, 12'd170, 4'b0, 12'd230});
    u_axi.check(ADDR_REFRESH);
    wait_core(50);
  endtask

  // Refresh and the activation tracker

  // A row of bank whose count sits at SRAM address, low or high half
  function automatic int row_for(int bank, int address, int half, int seed);
    logic [7:0] low;
    logic [3:0] b;
    b = 4'(bank);
    low = 8'(address) ^ {b, b} ^ 8'(seed);
    // index[0] is row[0] ^ bank[0]; row[8] balances row[0] in the address
    if ((low[0] ^ b[0]) != 1'(half))
      return int'({8'h01, low ^ 8'h01});
    return int'({8'h00, low});
  endfunction

  task automatic activate_twice(int channel, int pc, int bank, int row, int times);
    for (int i = 0; i < times; i++) begin
      push_word(channel, row_word(ROW_ACT, pc, bank, row), '0);
      push_nops(channel, 40);
      push_word(channel, row_word(ROW_PRE, pc, bank, 0), '0);
      push_nops(channel, 20);
    end
  endtask

  task automatic run_refresh();
    int early_row, single_row, second_row, ref_before, rfm_before;
    int queued_bank[8], other_bank[8];
    longint queued_lo[8];
    logic [7:0] queued_sent;
    longint stamp;
    do_reset();
    all_modes(HOST_SCRIPT);
    u_axi.set_field(F_THRESHOLD, 2);
    u_axi.set_field(F_SEED, 8'hf0);

    // Two activates before the sweep reaches their word: both are lost
    early_row = row_for(12, 8'hf8, 0, 8'hf0);
    activate_twice(6, 0, 12, early_row, 2);
    wait_scripts();
    if (trk_index(12, early_row, 8'hf0) >> 1 != 8'hf8)
      fail("refresh: bench picked the wrong row for the sweep check");

    // After the sweep, one activate leaves the count at 1
    while (core_cyc < release_cyc + 700)
      @(negedge core_clk);
    activate_twice(6, 0, 12, early_row, 1);

    // A target for bank 13, then a second one while it is pending
    single_row = row_for(13, 8'h40, 0, 8'hf0);
    second_row = single_row ^ 32'h0101;
    activate_twice(6, 0, 13, single_row, 2);
    activate_twice(6, 0, 13, second_row, 2);
    // Channel 0 takes one target alone, which its bank's window must use once
    activate_twice(0, 0, 13, single_row, 2);
    wait_scripts();
    if (!trk_pend[12][13] || trk_pend_row[12][13] != single_row)
      fail("refresh: bench expected a pending target for bank 13");

    // Other channels add traffic from here, with ch_clk slower than core_clk
    for (int i = 0; i < num_channels; i++)
      if (i != 6 && i != 0) begin
        host_forget[i] = 1;
        host_mode[i] = HOST_RANDOM;
      end

    // Bank 12's window must bring a plain REF, bank 13's the RFM of the first target
    rfm_before = rfm_count[12];
    while (core_cyc < release_cyc + 13 * 219 + 200)
      @(negedge core_clk);
    if (rfm_count[12] != rfm_before + 1)
      fail($sformatf("refresh: %0d RFM on PC12 in the first tREFI, expected 1", rfm_count[12] - rfm_before));

    // The second target's count waits at threshold - 1, across the tREFI boundary
    while (core_cyc < release_cyc + 16 * 219 + 100)
      @(negedge core_clk);
    activate_twice(6, 0, 13, second_row, 1);
    activate_twice(6, 0, 12, early_row, 1);
    wait_scripts();
    rfm_before = rfm_count[12];
    while (core_cyc < release_cyc + 16 * 219 + 13 * 219 + 200)
      @(negedge core_clk);
    if (rfm_count[12] != rfm_before + 2)
      fail($sformatf("refresh: %0d RFM on PC12 in the second tREFI, expected 2", rfm_count[12] - rfm_before));
    if (rfm_count[0] != 1)
      fail($sformatf("refresh: %0d RFM on PC0 in two tREFI, expected 1 for its one target", rfm_count[0]));
    ref_before = 0;
    for (int p = 0; p < num_pcs; p++)
      ref_before += ref_count[p];
    $display("refresh: %0d refreshes, %0d of them RFM on PC12", ref_before, rfm_count[12]);
    all_modes(HOST_IDLE);
    drain(400);

    // A read that still waits in its column queue when its bank's window
    // starts goes ahead of the refresh. Writes at tCCD 7 to another bank fill
    // the column pipeline and the queue, so the read, sent just before the
    // host's idle span, is still queued at the window start.
    u_axi.set_field(F_TCCD, 7);
    for (int pc = 0; pc < 2; pc++) begin
      for (int c = 0; c < num_channels; c++) begin
        host_mode[c] = HOST_SCRIPT;
        refresh_spans(c);
        queued_bank[c] = -1;
        for (int k = 0; k < 16; k++)
          for (int n = 0; n < 3; n++)
            if (queued_bank[c] < 0 && span_lo[c][pc * 16 + k][n] > host_hc[c] + 300 &&
                span_lo[c][pc * 16 + k][n] < host_hc[c] + 3000) begin
              queued_bank[c] = k;
              queued_lo[c] = span_lo[c][pc * 16 + k][n];
            end
        other_bank[c] = -1;
        for (int k = 0; k < 16; k++)
          if (other_bank[c] < 0 && queued_bank[c] >= 0 && k != queued_bank[c] &&
              !busy(c, pc, k, host_hc[c], queued_lo[c] + 600))
            other_bank[c] = k;
        if (queued_bank[c] < 0 || other_bank[c] < 0)
          fail($sformatf("refresh: bench found no bank pair for the queued read on channel %0d", c));
        push_word(c, row_word(ROW_PRE, pc, queued_bank[c], 0), '0);
        push_nops(c, 20);
        push_word(c, row_word(ROW_PRE, pc, other_bank[c], 0), '0);
        push_nops(c, 20);
        push_word(c, row_word(ROW_ACT, pc, queued_bank[c], 21), '0);
        push_nops(c, 10);
        push_word(c, row_word(ROW_ACT, pc, other_bank[c], 22), '0);
      end
      wait_scripts();
      queued_sent = '0;
      while (queued_sent != 8'hff) begin
        @(negedge core_clk);
        for (int c = 0; c < num_channels; c++)
          if (!queued_sent[c] && host_hc[c] >= queued_lo[c] - 48) begin
            for (int i = 0; i < 16; i++) begin
              push_word(c, '0, col_word(COL_WR, pc, other_bank[c], i, 16'hffff));
              push_nops(c, 1);
            end
            push_word(c, '0, col_word(COL_RD, pc, queued_bank[c], 9, 0));
            queued_sent[c] = 1;
          end
      end
      wait_scripts();
      drain(700);
    end
    u_axi.set_field(F_TCCD, 2);
    window_pair();
    check_all_counters();
    short_interval();
    check_all_counters();
  endtask

  // Idle: every channel in power-down

  task automatic run_idle();
    do_reset();
    all_modes(HOST_SCRIPT);
    for (int i = 0; i < num_channels; i++)
      push_word(i, row_word(ROW_PDE, 0, 0, 0), '0);
    wait_scripts();
    for (int i = 0; i < num_channels; i++)
      wait_pd(i, 1, 400);
    wait_core(16);
    for (int i = 0; i < num_channels; i++)
      port_state[i] = PORT_POWERDOWN;
    status_pd = 8'hff;
    u_axi.check(ADDR_STATUS);
    wait_core(20);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_core(4000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    for (int i = 0; i < num_channels; i++)
      push_word(i, row_word(ROW_PDX, 0, 0, 0), '0);
    wait_scripts();
    for (int i = 0; i < num_channels; i++)
      port_state[i] = PORT_UNSURE;
    for (int i = 0; i < num_channels; i++)
      wait_pd(i, 0, 200);
    wait_core(16);
    for (int i = 0; i < num_channels; i++)
      port_state[i] = PORT_OPEN;
    status_pd = 8'h00;
    drain(100);
    u_axi.check(ADDR_STATUS);

    // Traffic on every bus after the exit, so that a bus whose clock gate
    // stayed closed loses its grants
    for (int i = 0; i < num_channels; i++) begin
      host_forget[i] = 1;
      host_mode[i] = HOST_RANDOM;
    end
    wait_core(600);
    all_modes(HOST_IDLE);
    drain(400);
    check_all_counters();
    resets_in_powerdown();
  endtask

  // Each reset alone with every channel in power-down, and an access in the
  // first cycle after it ends. Power-down is core-side state, so cfg_rst_n and
  // ch_rst_n leave every channel down, and core_rst_n brings every one up.
  task automatic resets_in_powerdown();
    int ready_edge;
    realtime port_edge_ns;
    host_word_t words[$];
    host_word_t ignored;
    all_modes(HOST_SCRIPT);
    for (int i = 0; i < num_channels; i++)
      push_word(i, row_word(ROW_PDE, 0, 0, 0), '0);
    wait_scripts();
    for (int i = 0; i < num_channels; i++)
      wait_pd(i, 1, 400);
    wait_core(16);
    for (int i = 0; i < num_channels; i++)
      port_state[i] = PORT_POWERDOWN;
    status_pd = 8'hff;

    // Configuration reset, with a write waiting at the release
    $display("idle: cfg_rst_n in power-down at cycle %0d", core_cyc);
    @(posedge cfg_clk_out);
    #(period * 0.2);
    cfg_rst_n = 0;
    repeat (5) @(negedge cfg_clk_out);
    fork
      u_axi.reset_write(ADDR_HASH, 32'h0000_0000, ready_edge);
      begin
        #(period * 0.5);
        cfg_rst_n = 1;
      end
    join
    if (ready_edge != 3)
      fail($sformatf("idle: AXI ready rose at cfg_clk edge %0d after cfg_rst_n, expected the third", ready_edge));
    u_axi.check(ADDR_STATUS);

    // Each ch_clk reset in turn. The first word taken is an ACT, which the
    // channel drops because it is still in power-down.
    for (int ch = 0; ch < num_channels; ch++) begin
      ch_rst_n[ch] = 0;
      port_state[ch] = PORT_IGNORE;
      channel_reset(ch);
      wait_core(12);
      #(period * 0.4);
      ch_rst_n[ch] = 1;
      ignored = make_word(row_word(ROW_PDX, 0, 0, 0), '0);
      ignored.row_flip = 1;
      words.delete();
      words.push_back(ignored);
      words.push_back(with_state(make_word(row_word(ROW_ACT, ch % 2, 4, 12), '0), PORT_POWERDOWN));
      timed_words(ch, ch_edge_after(ch, $realtime, 3) - 0.05, words);
      wait_accesses();
      wait_core(20);
      if (!pc_in_pd[2 * ch] || !pc_in_pd[2 * ch + 1])
        fail($sformatf("idle: channel %0d left power-down after ch_rst_n", ch));
    end
    u_axi.check(ADDR_STATUS);
    check_all_counters();

    // Core reset: every channel comes up, and its first word is an ordinary command
    $display("idle: core_rst_n in power-down at cycle %0d", core_cyc);
    #(period * 0.2);
    core_rst_n = 0;
    core_reset_begin();
    check_en = 0;
    core_in_reset = 1;
    ref_anchor_valid = 0;
    for (int i = 0; i < num_channels; i++) begin
      mark_valid[i] = 0;
      port_state[i] = PORT_UNSURE;
    end
    wait_core(12);
    release_core();
    status_pd = 8'h00;
    port_edge_ns = release_done_ns + period;
    for (int i = 0; i < num_channels; i++)
      core_reset_access(i, port_edge_ns, row_word(ROW_ACT, 1, 8, 40 + i));
    wait_accesses();
    for (int i = 0; i < num_channels; i++) begin
      push_nops(i, 20);
      push_word(i, '0, col_word(COL_RD, 1, 8, 10, 0));
      push_nops(i, 8);
      push_word(i, row_word(ROW_PRE, 1, 8, 0), '0);
    end
    wait_scripts();
    u_axi.check(ADDR_STATUS);
    clear_drop_counters();
    for (int i = 0; i < num_channels; i++) begin
      host_forget[i] = 1;
      host_mode[i] = HOST_RANDOM;
    end
    wait_core(300);
    all_modes(HOST_IDLE);
    drain(400);
    check_all_counters();
  endtask

  // Shortest refresh interval, at the end of the refresh run: every bank's
  // window broken on purpose, and the tracker's clear period at short values

  // The first window of a bank that starts at least a margin from now, in
  // host cycles
  function automatic longint next_window_start(int channel, int pc, int bank, int margin);
    longint start, found;
    found = 0;
    refresh_spans(channel);
    for (int n = 0; n < 3; n++) begin
      start = span_lo[channel][pc * 16 + bank][n] + 32;
      if (start >= host_hc[channel] + margin && (found == 0 || start < found))
        found = start;
    end
    return found;
  endfunction

  // On both PCs of every channel, bank k is opened 40 cycles before its
  // window, and the host breaks the window with ACT k and a read to bank k 2
  // and 3 cycles into it, while the refresh waits for tRP after closing the
  // bank. The ACT waits for the refresh, so it issues exactly tRFC after it,
  // and the read follows the ACT. The PC's later windows must all be served.
  task automatic window_pair();
    longint start;
    longint first[8][2];
    int bank[8][2];
    bit cleared[8][2];
    int at, left, gap;
    all_modes(HOST_SCRIPT);
    idle_rule_check = 0;
    for (int c = 0; c < num_channels; c++)
      for (int pc = 0; pc < 2; pc++) begin
        first[c][pc] = 0;
        bank[c][pc] = -1;
        cleared[c][pc] = 0;
        for (int k = 0; k < 16; k++) begin
          start = next_window_start(c, pc, k, 60);
          if (start != 0 && !model_open[2 * c + pc][k] && (first[c][pc] == 0 || start < first[c][pc])) begin
            first[c][pc] = start;
            bank[c][pc] = k;
          end
        end
        if (bank[c][pc] < 0) begin
          fail($sformatf("refresh: bench found no closed bank of channel %0d PC%0d for the broken window", c, pc));
          continue;
        end
        at = int'(first[c][pc] - host_hc[c]) - 1;
        plan(c, at - 40, make_word(row_word(ROW_ACT, pc, bank[c][pc], 500 + c), '0));
        plan(c, at + 2, make_word(row_word(ROW_ACT, pc, bank[c][pc], 600 + c), '0));
        plan(c, at + 3, make_word('0, col_word(COL_RD, pc, bank[c][pc], 11, 0)));
        plan(c, at + 200, make_word(row_word(ROW_PRE, pc, bank[c][pc], 0), '0));
      end

    // The first ACT has issued by the window start, where the gap is cleared
    fork
      run_plans();
      do begin
        @(negedge core_clk);
        left = 0;
        for (int c = 0; c < num_channels; c++)
          for (int pc = 0; pc < 2; pc++)
            if (bank[c][pc] >= 0 && !cleared[c][pc]) begin
              if (host_hc[c] >= first[c][pc]) begin
                act_ref_gap[2 * c + pc][bank[c][pc]] = -1;
                cleared[c][pc] = 1;
              end
              left += !cleared[c][pc];
            end
      end while (left > 0);
    join
    idle_rule_check = 1;
    wait_core(2 * cfg_cur[F_REF_INT]);
    for (int c = 0; c < num_channels; c++)
      for (int pc = 0; pc < 2; pc++) begin
        if (bank[c][pc] < 0)
          continue;
        gap = act_ref_gap[2 * c + pc][bank[c][pc]];
        if (gap < 0)
          fail($sformatf("refresh: PC%0d: no ACT to bank %0d since its broken window started", 2 * c + pc,
                         bank[c][pc]));
        else if (gap != cfg_cur[F_TRFC])
          fail($sformatf("refresh: PC%0d: ACT to bank %0d issued %0d cycles after its refresh, tRFC is %0d",
                         2 * c + pc, bank[c][pc], gap, cfg_cur[F_TRFC]));
      end
    drain(20);
    $display("refresh: ACT and read in a window of an open bank: the ACT exactly tRFC after the refresh");
  endtask

  // Every bank of every PC gets an ACT 8 cycles into its own window, which
  // waits behind the bank's refresh and then for tRFC, and a PRE 62 cycles
  // later. The row queue is in host order, so the next bank's ACT
  // is not held.
  task automatic window_breaks();
    longint start;
    int at;
    idle_rule_check = 0;
    for (int p = 0; p < num_pcs; p++)
      for (int k = 0; k < 16; k++)
        act_ref_gap[p][k] = -1;
    for (int c = 0; c < num_channels; c++)
      for (int pc = 0; pc < 2; pc++)
        for (int k = 0; k < 16; k++) begin
          start = next_window_start(c, pc, k, 40);
          if (start == 0) begin
            fail($sformatf("refresh: bench found no window of channel %0d PC%0d bank %0d", c, pc, k));
            continue;
          end
          at = int'(start - host_hc[c]) + 7;
          plan(c, at, make_word(row_word(ROW_ACT, pc, k, row_for(k, 8'h80 + k, 0, 0)), '0));
          plan(c, at + 62, make_word(row_word(ROW_PRE, pc, k, 0), '0));
        end
    run_plans();
    wait_core(60);
    idle_rule_check = 1;
    for (int p = 0; p < num_pcs; p++)
      for (int k = 0; k < 16; k++)
        if (act_ref_gap[p][k] != cfg_cur[F_TRFC])
          fail($sformatf("refresh: PC%0d: ACT to bank %0d issued %0d cycles after its refresh, tRFC is %0d", p, k,
                         act_ref_gap[p][k], cfg_cur[F_TRFC]));
    $display("refresh: every bank's ACT issued exactly tRFC %0d after its refresh", cfg_cur[F_TRFC]);
  endtask

  // Two ACTs to one row in every tREFI, with a threshold of 3, reach it only
  // when the tREFI start between them left the table alone; the bank's window
  // later in the same tREFI then brings RFM. TRK_CLEAR is 1 for two tREFI
  // and 2 for the next two, written once the sweep of a clear is over, so
  // only the third of the four tREFI brings RFM on every PC.
  localparam int PROBE_BANK = 10;

  task automatic tracker_clear_period();
    longint start;
    int at, row;
    int rfm_before[16];
    row = row_for(PROBE_BANK, 3, 0, 0);
    // The new period must be in force at the next tREFI start, not race it
    start = next_window_start(0, 0, 0, 0);
    if (start - host_hc[0] < 100)
      wait_core(int'(start - host_hc[0]) + 20);
    u_axi.set_field(F_THRESHOLD, 3);
    u_axi.set_field(F_CLEAR, 1);
    for (int p = 0; p < num_pcs; p++)
      rfm_before[p] = rfm_count[p];
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < num_channels; c++) begin
        start = next_window_start(c, 0, 0, 20);
        for (int pc = 0; pc < 2; pc++) begin
          at = int'(start - host_hc[c]) + 99 - 2 * pc;
          plan(c, at, make_word(row_word(ROW_ACT, pc, PROBE_BANK, row), '0));
          plan(c, at + 40, make_word(row_word(ROW_PRE, pc, PROBE_BANK, 0), '0));
          plan(c, at + 64, make_word(row_word(ROW_ACT, pc, PROBE_BANK, row), '0));
          plan(c, at + 104, make_word(row_word(ROW_PRE, pc, PROBE_BANK, 0), '0));
        end
      end
      run_plans();
      wait_core(150);
      if (t == 1)
        u_axi.set_field(F_CLEAR, 2);
      if (t == 2)
        for (int p = 0; p < num_pcs; p++)
          if (rfm_count[p] != rfm_before[p])
            fail($sformatf("refresh: PC%0d: RFM after the tREFI starts that TRK_CLEAR 1 clears at", p));
    end
    wait_core(16 * 64);
    for (int p = 0; p < num_pcs; p++)
      if (rfm_count[p] != rfm_before[p] + 1)
        fail($sformatf("refresh: PC%0d: %0d RFM in four tREFI, expected one in the third", p,
                       rfm_count[p] - rfm_before[p]));
    u_axi.set_field(F_CLEAR, 8192);
    u_axi.set_field(F_THRESHOLD, 1000);
  endtask

  task automatic short_interval();
    bit waiting;
    int waited;
    all_modes(HOST_SCRIPT);
    u_axi.set_field(F_THRESHOLD, 1000);
    u_axi.set_field(F_SEED, 0);

    // REF_INT at its minimum of 64, so tREFI is 1024 cycles. The window of
    // 48 must hold tRTP, tWR, tRP, tRFC and 8, so those are cut to fit.
    u_axi.set_field(F_TRTP, 4);
    u_axi.set_field(F_TWR, 6);
    u_axi.set_field(F_TRP, 6);
    u_axi.set_field(F_TRFC, 24);
    u_axi.write(ADDR_REFRESH, {4'b0, 12'd48, 4'b0, 12'd64});
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      waiting = 0;
      for (int c = 0; c < num_channels; c++)
        waiting |= !mark_valid[c];
    end while (waiting && waited < 2000);
    if (waiting)
      fail("refresh: no refresh mark after the new REF_INT");
    wait_core(8);
    window_breaks();
    tracker_clear_period();
    drain(100);
    long_interval();
  endtask

  // REF_INT above 512, so that the interval's position counter uses its
  // upper bits. It is written in bank 15's interval of PC 0, so the new
  // interval starts at the next tREFI start and the mark follows at once.
  // Two new intervals are then judged by the windows.
  task automatic long_interval();
    longint target;
    bit waiting;
    int waited;
    target = ref_anchor + 15 * cfg_cur[F_REF_INT] + 8;
    while (target < core_cyc + 4)
      target += 16 * cfg_cur[F_REF_INT];
    while (core_cyc < target)
      @(negedge core_clk);
    u_axi.set_field(F_REF_INT, 600);
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      waiting = 0;
      for (int c = 0; c < num_channels; c++)
        waiting |= !mark_valid[c];
    end while (waiting && waited < 200);
    if (waiting)
      fail("refresh: no refresh mark within 200 cycles of REF_INT 600");
    wait_core(2 * 600 + 40);
    held_window(180, 0);
    held_window(48, 1);
    u_axi.set_field(F_TRC, 43);
  endtask

  // REF_WIN is written right after a window start of PC 0, so PC 1's next
  // window comes before the next one of PC 0. Before that window, ACT, PRE
  // and ACT to another bank of PC 1 at tRC 127 hold the row queue about 100
  // cycles into the window, and the refresh waits for them. At REF_WIN 180
  // it is on time, and at REF_WIN 48 it is late and counts a protocol error.
  task automatic held_window(int ref_win, bit late);
    longint start, first;
    int bank, other, at;
    first = 0;
    for (int k = 0; k < 16; k++) begin
      start = next_window_start(0, 0, k, 0);
      if (start != 0 && (first == 0 || start < first))
        first = start;
    end
    while (host_hc[0] < first + 2)
      @(negedge core_clk);
    u_axi.set_field(F_TRC, 127);
    u_axi.set_field(F_REF_WIN, ref_win);
    for (int c = 0; c < num_channels; c++) begin
      first = 0;
      bank = -1;
      for (int k = 0; k < 16; k++) begin
        start = next_window_start(c, 1, k, 60);
        if (start != 0 && (first == 0 || start < first)) begin
          first = start;
          bank = k;
        end
      end
      other = -1;
      for (int k = 0; k < 16; k++)
        if (other < 0 && k != bank && !model_open[2 * c + 1][k] && !busy(c, 1, k, host_hc[c], first + 200))
          other = k;
      if (bank < 0 || other < 0) begin
        fail($sformatf("refresh: bench found no bank pair on channel %0d for the held window", c));
        continue;
      end
      late_expected[2 * c + 1][bank] = late;
      at = int'(first - host_hc[c]) - 1;
      plan(c, at - 30, make_word(row_word(ROW_ACT, 1, other, 700 + c), '0));
      plan(c, at - 29, make_word(row_word(ROW_PRE, 1, other, 0), '0));
      plan(c, at - 28, make_word(row_word(ROW_ACT, 1, other, 710 + c), '0));
      plan(c, at + 150, make_word(row_word(ROW_PRE, 1, other, 0), '0));
    end
    run_plans();
    wait_core(100);
    check_all_counters();
    $display("refresh: a refresh held about 100 cycles into its window at REF_WIN %0d, %0s", ref_win,
             late ? "counted late" : "on time");
  endtask

  // Order and row timers at their limits, on every channel at once

  // Words placed by host cycle from now, then handed to the hosts as scripts
  host_word_t plan_q[8][$];

  function automatic void plan(int channel, int cycle, host_word_t word);
    host_word_t slot_word;
    while (plan_q[channel].size() <= cycle)
      plan_q[channel].push_back('0);
    slot_word = plan_q[channel][cycle];
    if (word.row != '0 || word.row_flip)
      if (slot_word.row != '0 || slot_word.row_flip)
        fail($sformatf("order: bench planned two row words for channel %0d in cycle %0d", channel, cycle));
    if (word.col != '0 && slot_word.col != '0)
      fail($sformatf("order: bench planned two column words for channel %0d in cycle %0d", channel, cycle));
    slot_word.row = slot_word.row | word.row;
    slot_word.row_flip = slot_word.row_flip | word.row_flip;
    slot_word.col = slot_word.col | word.col;
    slot_word.row_full_unsure = slot_word.row_full_unsure | word.row_full_unsure;
    slot_word.col_full_unsure = slot_word.col_full_unsure | word.col_full_unsure;
    if (word.state_valid) begin
      slot_word.state_valid = 1;
      slot_word.state = word.state;
    end
    plan_q[channel][cycle] = slot_word;
  endfunction

  task automatic run_plans();
    for (int i = 0; i < num_channels; i++) begin
      foreach (plan_q[i][n])
        script_q[i].push_back(plan_q[i][n]);
      plan_q[i].delete();
    end
    wait_scripts();
  endtask

  // Banks of a PC that stay clear of their refresh windows from now on for a while
  int free_list[$];

  function automatic void find_free(int channel, int pc, int cycles);
    free_list.delete();
    refresh_spans(channel);
    for (int k = 0; k < 16; k++)
      if (!busy(channel, pc, k, host_hc[channel], host_hc[channel] + cycles))
        free_list.push_back(k);
  endfunction

  // A column command sent with the ACT of its bank waits for the ACT. The
  // pairs pass through every slot of the column queue twice, and two spare
  // row words in every eight pairs move the stamps by 2 between the passes,
  // so that each slot meets stamps with either value of their low bits.
  task automatic order_pairs();
    int banks[$];
    int bank, at;
    for (int c = 0; c < num_channels; c++) begin
      for (int pc = 0; pc < 2; pc++) begin
        find_free(c, pc, 320);
        banks = free_list;
        if (banks.size() < 9) begin
          fail($sformatf("order: only %0d banks of channel %0d PC%0d clear of refresh", banks.size(), c, pc));
          continue;
        end
        for (int j = 0; j < 16; j++) begin
          bank = banks[j % 8];
          at = (j < 8 ? 0 : 100) + 5 * (j % 8) + 2 * pc;
          plan(c, at, make_word(row_word(ROW_ACT, pc, bank, 1000 * c + 16 * j + bank),
                                j % 2 == 0 ? col_word(COL_RD, pc, bank, j, 0)
                                           : col_word(COL_WR, pc, bank, j, 16'h0ff0 + j)));
          if (j % 8 == 3 || j % 8 == 6)
            plan(c, at + 1, make_word(row_word(ROW_PRE, pc, banks[8], 0), '0));
          plan(c, at + 40, make_word(row_word(ROW_PRE, pc, bank, 0), '0));
        end
      end
    end
    run_plans();
    drain(150);
  endtask

  // tRC above tRAS + tRP, so that ACT, PRE, ACT, PRE sent at once to a bank
  // wait for tRAS, tRC and tRAS again in the row queue. Banks are taken four
  // at a time per PC as they come clear of their windows.
  task automatic order_row_timers();
    int banks[$];
    bit done[8][2][16];
    int left, rounds;
    u_axi.set_field(F_TRC, 90);
    wait_core(12);
    for (int c = 0; c < num_channels; c++)
      for (int pc = 0; pc < 2; pc++)
        for (int k = 0; k < 16; k++)
          done[c][pc][k] = 0;
    rounds = 0;
    do begin
      for (int c = 0; c < num_channels; c++) begin
        for (int pc = 0; pc < 2; pc++) begin
          int group[$];
          find_free(c, pc, 240);
          banks = free_list;
          foreach (banks[i])
            if (!done[c][pc][banks[i]] && group.size() < 4)
              group.push_back(banks[i]);
          foreach (group[i]) begin
            done[c][pc][group[i]] = 1;
            plan(c, 5 * i + 2 * pc, make_word(row_word(ROW_ACT, pc, group[i], 40 + i), '0));
            plan(c, 20 + 5 * i + 2 * pc, make_word(row_word(ROW_PRE, pc, group[i], 0), '0));
            plan(c, 70 + 5 * i + 2 * pc, make_word(row_word(ROW_ACT, pc, group[i], 50 + i), '0));
            plan(c, 100 + 5 * i + 2 * pc, make_word(row_word(ROW_PRE, pc, group[i], 0), '0));
          end
        end
      end
      run_plans();
      wait_core(30);
      left = 0;
      for (int c = 0; c < num_channels; c++)
        for (int pc = 0; pc < 2; pc++)
          for (int k = 0; k < 16; k++)
            left += !done[c][pc][k];
      rounds++;
    end while (left > 0 && rounds < 12);
    if (left > 0)
      fail($sformatf("order: %0d banks never came clear of refresh for the row timers", left));
    drain(40);
    order_after_window(0);
    order_after_window(1);
    drain(40);
    u_axi.set_field(F_TRC, 43);
  endtask

  // The bank that a PC refreshed last is used as soon as its window is over,
  // with tRC binding, because its tRC shares a counter with the refresh
  task automatic order_after_window(int pc);
    int chosen[8];
    longint ends[8];
    bit waiting;
    for (int c = 0; c < num_channels; c++) begin
      refresh_spans(c);
      chosen[c] = -1;
      for (int k = 0; k < 16; k++)
        for (int n = 0; n < 3; n++)
          if (span_hi[c][pc * 16 + k][n] >= host_hc[c] + 4 &&
              (chosen[c] < 0 || span_hi[c][pc * 16 + k][n] < ends[c])) begin
            chosen[c] = k;
            ends[c] = span_hi[c][pc * 16 + k][n];
          end
    end
    do begin
      @(negedge core_clk);
      waiting = 0;
      for (int c = 0; c < num_channels; c++)
        waiting |= host_hc[c] <= ends[c];
    end while (waiting);
    for (int c = 0; c < num_channels; c++) begin
      plan(c, 0, make_word(row_word(ROW_ACT, pc, chosen[c], 81), '0));
      plan(c, 20, make_word(row_word(ROW_PRE, pc, chosen[c], 0), '0));
      plan(c, 50, make_word(row_word(ROW_ACT, pc, chosen[c], 82), '0));
      plan(c, 100, make_word(row_word(ROW_PRE, pc, chosen[c], 0), '0));
    end
    run_plans();
    wait_core(40);
  endtask

  // A PRE sent right behind a read to its bank waits for the read, also while
  // the read sits in a column queue that has wrapped. A read whose spacing
  // passes 63 holds the queue head until the writes ahead of it have issued
  // at tCCD 7, and five writes and the read to the precharged bank fill the
  // queue to seven words behind it. That read goes to each slot in turn.
  task automatic order_queued_read();
    int banks[$];
    int writes, burst, wait_until;
    u_axi.set_field(F_TCCD, 7);
    wait_core(12);
    for (int slot = 0; slot < 8; slot++) begin
      for (int c = 0; c < num_channels; c++) begin
        for (int pc = 0; pc < 2; pc++) begin
          find_free(c, pc, 300);
          banks = free_list;
          if (banks.size() < 2) begin
            fail($sformatf("order: no two banks of channel %0d PC%0d clear of refresh", c, pc));
            continue;
          end
          // The holding read goes two slots after the tested one, behind 9 to 16 writes
          writes = 9 + (((slot + 2 - col_words[2 * c + pc] - 9) % 8) + 8) % 8;
          plan(c, 1 - pc, make_word(row_word(ROW_ACT, pc, banks[0], 61), '0));
          plan(c, 7 - pc, make_word(row_word(ROW_ACT, pc, banks[1], 62), '0));
          for (int i = 0; i < writes; i++)
            plan(c, 24 + 2 * i + pc, make_word('0, col_word(COL_WR, pc, banks[0], i, 16'h8000 >> i)));
          plan(c, 24 + 2 * writes + pc, make_word('0, col_word(COL_RD, pc, banks[0], 20, 0)));
          // The burst starts once the writes ahead of the holding read have left
          // the queue, and ends well before that read is released
          wait_until = 36 + 7 * (writes - 9);
          burst = 30 + 2 * writes > wait_until ? 30 + 2 * writes : wait_until;
          burst += burst % 2;
          for (int i = 0; i < 5; i++)
            plan(c, burst + 2 * i + pc, make_word('0, col_word(COL_WR, pc, banks[0], 21 + i, 16'h0001 << i)));
          plan(c, burst + 10 + pc, make_word('0, col_word(COL_RD, pc, banks[1], 9, 0)));
          plan(c, burst + 13 - pc, make_word(row_word(ROW_PRE, pc, banks[1], 0), '0));
          plan(c, burst + 41 - pc, make_word(row_word(ROW_PRE, pc, banks[0], 0), '0));
        end
      end
      run_plans();
      drain(110);
    end
    u_axi.set_field(F_TCCD, 2);
  endtask

  // After a parity error every bank of both PCs is lost: column commands to
  // open banks are discarded and counted until each bank is opened again
  task automatic order_loss();
    int banks[2][$];
    int at, count;
    host_word_t h;
    for (int c = 0; c < num_channels; c++) begin
      for (int pc = 0; pc < 2; pc++) begin
        find_free(c, pc, 330);
        banks[pc] = free_list;
      end
      count = banks[0].size() > banks[1].size() ? banks[0].size() : banks[1].size();
      for (int n = 0; n < count; n++)
        for (int pc = 0; pc < 2; pc++)
          if (n < banks[pc].size())
            plan(c, 5 * n + 2 * pc, make_word(row_word(ROW_ACT, pc, banks[pc][n], 70 + n), '0));
      at = 5 * count + 20;
      h = '0;
      h.row_flip = 1;
      plan(c, at, h);
      // The flagged word is an ACT to an open bank, discarded, so that every
      // column command after it meets a bank that only the loss has closed
      for (int pc = 0; pc < 2; pc++)
        plan(c, at + 1 + pc, make_word(row_word(ROW_ACT, pc, banks[pc][0], 99), '0));
      at += 4;
      for (int n = 0; n < count; n++)
        for (int pc = 0; pc < 2; pc++)
          if (n < banks[pc].size())
            plan(c, at + 2 * n + pc, make_word('0, n % 2 == 0 ? col_word(COL_RD, pc, banks[pc][n], n, 0)
                                                              : col_word(COL_WR, pc, banks[pc][n], n, 16'h00ff)));
      at += 2 * count + 10;
      for (int n = 0; n < count; n++)
        for (int pc = 0; pc < 2; pc++)
          if (n < banks[pc].size())
            plan(c, at + 2 * n + pc, make_word(row_word(ROW_PRE, pc, banks[pc][n], 0), '0));
      at += 2 * count + 20;
      for (int pc = 0; pc < 2; pc++) begin
        plan(c, at + 2 * pc, make_word(row_word(ROW_ACT, pc, banks[pc][1], 77), '0));
        plan(c, at + 30 + pc, make_word('0, col_word(COL_RD, pc, banks[pc][1], 5, 0)));
        plan(c, at + 50 + 2 * pc, make_word(row_word(ROW_PRE, pc, banks[pc][1], 0), '0));
      end
    end
    run_plans();
    drain(120);
  endtask

  task automatic run_order();
    do_reset();
    all_modes(HOST_SCRIPT);
    wait_core(40);
    order_loss();
    order_pairs();
    order_row_timers();
    order_queued_read();
    order_loss();
    check_all_counters();
  endtask

  // Sequencer steps: long row waits, late refresh, row words among column
  // words, and the partition-port steps that need forced inputs

  string step_name;

  function automatic bit step_on(string name);
    return step_name == "" || step_name == name;
  endfunction

  // Words of a PC that may still sit in its queue. A discarded word counts
  // until every older word has left, which can only overstate the fill.
  function automatic int waiting_words(int p, bit is_col);
    int n;
    n = 0;
    foreach (expect_q[p][i])
      if (expect_q[p][i].is_col == is_col && int'(expect_q[p][i].status) != ST_OPTIONAL)
        n++;
    return n;
  endfunction

  // A new REF_INT written in bank 15's interval of PC 0 starts at the next
  // tREFI start, so the mark follows at once
  task automatic move_interval(int ref_int, int ref_win);
    longint target;
    bit waiting;
    int waited;
    target = ref_anchor + 15 * cfg_cur[F_REF_INT] + 8;
    while (target < core_cyc + 4)
      target += 16 * cfg_cur[F_REF_INT];
    while (core_cyc < target)
      @(negedge core_clk);
    u_axi.write(ADDR_REFRESH, {4'b0, 12'(ref_win), 4'b0, 12'(ref_int)});
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      waiting = 0;
      for (int c = 0; c < num_channels; c++)
        waiting |= !mark_valid[c];
    end while (waiting && waited < 400);
    if (waiting)
      fail($sformatf("sequencer: no refresh mark within 400 cycles of REF_INT %0d", ref_int));
    wait_core(8);
  endtask

  // One word a ch_clk cycle, handed to the host just before it drives it
  task automatic next_word(int channel, host_word_t word);
    @(posedge ch_clk[channel]);
    script_q[channel].push_back(word);
  endtask

  // Case A of the stamp order. Channel 7 PC 0 writes bank 6 in every even
  // cycle and sends PRE and ACT of bank 11 in odd cycles while the row queue
  // has room, at tRAS and tRP 63, so row words wait hundreds of cycles. From
  // cycle 600 every 200th write is a read of bank 11, which must follow every
  // older PRE and ACT of bank 11. The host keeps three words of room in the
  // column queue and one in the row queue, so no word is dropped.
  task automatic slow_row_read();
    localparam int CH = 7;
    localparam int P = 14;
    bit next_pre, read_due;
    int row;
    host_word_t w;
    u_axi.write(ADDR_TIMING0, {1'b0, 7'd127, 2'b0, 6'd63, 2'b0, 6'd63, 2'b0, 6'd63});
    wait_core(12);
    host_mode[CH] = HOST_SCRIPT;
    next_word(CH, make_word(row_word(ROW_ACT, 0, 6, 'h22), '0));
    next_word(CH, make_word(row_word(ROW_ACT, 0, 11, 'h11), '0));
    repeat (70)
      next_word(CH, '0);
    next_pre = 1;
    read_due = 0;
    row = 'h12;
    for (int n = 0; n < 1900; n++) begin
      w = '0;
      if (n % 2 == 0) begin
        if (n >= 600 && n % 200 == 0)
          read_due = 1;
        if (waiting_words(P, 1) < 5) begin
          if (read_due) begin
            w.col = col_word(COL_RD, 0, 11, n % 128, 0);
            read_due = 0;
          end else begin
            w.col = col_word(COL_WR, 0, 6, n % 128, 16'hffff);
          end
        end
      end else if (waiting_words(P, 0) < 7) begin
        if (next_pre) begin
          w.row = row_word(ROW_PRE, 0, 11, 0);
        end else begin
          w.row = row_word(ROW_ACT, 0, 11, row);
          row++;
        end
        next_pre = !next_pre;
      end
      next_word(CH, w);
    end
    wait_scripts();
    drain(1200);
    for (int k = 0; k < 16; k++)
      if (model_open[P][k])
        push_word(CH, row_word(ROW_PRE, 0, k, 0), '0);
    wait_scripts();
    drain(200);
    u_axi.write(ADDR_TIMING0, {1'b0, 7'd43, 2'b0, 6'd30, 2'b0, 6'd13, 2'b0, 6'd13});
    wait_core(12);
    check_all_counters();
    $display("sequencer: reads of bank 11 behind slow PRE and ACT on PC%0d", P);
  endtask

  // Row words among column words at one every two cycles. Channel 6 PC 1
  // opens bank 2 and writes it in every even cycle; bank 9 gets ACT, PRE,
  // ACT and so on every 30 cycles in odd cycles. The slot is free in every
  // other cycle, so each row word must reach the pin within 15 cycles of its
  // capture (the 11 of an uncontended column word and 4 more for one lost
  // slot and the order hold), or within 4 cycles of the cycle in which its
  // bank's timers allow it, whichever is later.
  // No word may be dropped.
  localparam int ROW_BOUND = 15;
  localparam int TIMER_BOUND = 4;

  bit [15:0] row_watch;
  int row_late;

  // The oldest row word of each watched PC against the bound, once per core
  // cycle. It is not judged while an older column word to its bank waits.
  for (genvar p = 0; p < 16; p++) begin : g_row_watch
    always @(negedge core_clk) begin
      real age;
      longint ready;
      if (row_watch[p] && check_en) begin
        foreach (expect_q[p][i]) begin
          if (!expect_q[p][i].is_col && int'(expect_q[p][i].status) == ST_PENDING) begin
            age = ($realtime - real'(expect_q[p][i].capture_ps) / 1000.0) / period;
            ready = g_core_die[p].u_core_die.row_ready(int'(expect_q[p][i].op), int'(expect_q[p][i].bank));
            for (int j = 0; j < i; j++)
              if (expect_q[p][j].is_col && int'(expect_q[p][j].status) == ST_PENDING &&
                  expect_q[p][j].bank == expect_q[p][i].bank)
                ready = core_cyc;
            if (age > real'(ROW_BOUND) && core_cyc > ready + TIMER_BOUND) begin
              if (row_late == 0)
                fail($sformatf("PC%0d: row op %0d bank %0d (command %0d) still waits %0d cycles after its capture, bound %0d, and %0d cycles after its timers allow it, bound %0d",
                               p, expect_q[p][i].op, expect_q[p][i].bank, expect_q[p][i].seq, int'(age), ROW_BOUND,
                               core_cyc - ready, TIMER_BOUND));
              row_late++;
            end
            break;
          end
        end
      end
    end
  end

  task automatic rows_among_writes(int lead);
    localparam int CH = 6;
    int drops;
    host_word_t w;
    drops = run_drops;
    row_late = 0;
    row_watch[13] = 1;
    host_mode[CH] = HOST_SCRIPT;
    next_word(CH, make_word(row_word(ROW_ACT, 1, 2, 'h40), '0));
    repeat (lead)
      next_word(CH, '0);
    for (int n = 0; n < 400; n++) begin
      w = '0;
      if (n % 2 == 0)
        w.col = col_word(COL_WR, 1, 2, n % 128, 16'h0ff0);
      else if (n % 30 == 15)
        w.row = (n / 30) % 2 == 0 ? row_word(ROW_ACT, 1, 9, 'h50 + n / 30) : row_word(ROW_PRE, 1, 9, 0);
      next_word(CH, w);
    end
    wait_scripts();
    drain(300);
    row_watch = '0;
    if (run_drops != drops)
      fail($sformatf("sequencer: %0d words dropped among writes at one every two cycles", run_drops - drops));
    if (row_late > 0)
      $display("sequencer: a row word of PC13 stayed past its bound in %0d cycles", row_late);
    push_word(CH, row_word(ROW_PRE, 1, 2, 0), '0);
    if (model_open[13][9])
      push_word(CH, row_word(ROW_PRE, 1, 9, 0), '0);
    wait_scripts();
    drain(100);
    check_all_counters();
    if (row_late == 0)
      $display("sequencer: row words of PC13 among writes within their bound, writes from %0d cycles after the ACT",
               lead + 1);
  endtask

  // Case B of the stamp order: the writes of bank 2 go on for 2,000 cycles
  // with an ACT or PRE of bank 9 every 150 cycles. A row word that may meet
  // a full queue is left to the alert, so a drop and its loss barrier can
  // happen, but the PC must go on: every accepted word reaches the slot and
  // the refreshes keep coming. A drop in this traffic fails the step too.
  task automatic long_write_stream(int lead);
    localparam int CH = 6;
    localparam int P = 13;
    int drops, act_row;
    bit next_act;
    host_word_t w;
    drops = run_drops;
    overflow_accepts = 0;
    overflow_drop_seen = 0;
    host_mode[CH] = HOST_SCRIPT;
    next_word(CH, make_word(row_word(ROW_ACT, 1, 2, 'h60), '0));
    repeat (lead)
      next_word(CH, '0);
    next_act = 1;
    act_row = 'h70;
    for (int n = 0; n < 2000; n++) begin
      w = '0;
      if (n % 2 == 0) begin
        if (waiting_words(P, 1) < 5)
          w.col = col_word(COL_WR, 1, 2, n % 128, 16'hf00f);
      end else if (n % 150 == 75 && (!overflow_drop_seen || waiting_words(P, 0) < 7)) begin
        if (next_act) begin
          w.row = row_word(ROW_ACT, 1, 9, act_row);
          act_row++;
        end else begin
          w.row = row_word(ROW_PRE, 1, 9, 0);
        end
        w.row_full_unsure = waiting_words(P, 0) >= 7;
        next_act = !next_act;
      end
      next_word(CH, w);
    end
    wait_scripts();
    drain(600);
    push_word(CH, row_word(ROW_PRE, 1, 2, 0), '0);
    if (model_open[P][9])
      push_word(CH, row_word(ROW_PRE, 1, 9, 0), '0);
    wait_scripts();
    drain(200);
    check_all_counters();
    if (run_drops != drops)
      fail($sformatf("sequencer: %0d row words dropped in the long write stream", run_drops - drops));
    overflow_accepts = 0;
    overflow_drop_seen = 0;
    $display("sequencer: PC%0d went on through 2,000 cycles of writes", P);
  endtask

  // A host ACT after a late refresh. At REF_INT 400, REF_WIN 150 and tRC
  // 127, channel 5 PC 0 opens bank k 250 cycles before its window and sends
  // ACT, PRE, ACT, PRE, ACT of bank k+8 60 cycles before it, so the refresh
  // of k waits for them past the window's end. ACT k and a read of k follow
  // 170 and 172 cycles into the window. The ACT must wait for the refresh
  // and issue exactly tRFC after it, the read must follow, and only the
  // lateness is counted.
  task automatic act_after_late_refresh();
    localparam int CH = 5;
    localparam int P = 10;
    longint first, start;
    int bank, other, at;
    u_axi.write(ADDR_TIMING0, {1'b0, 7'd127, 2'b0, 6'd63, 2'b0, 6'd63, 2'b0, 6'd13});
    u_axi.set_field(F_TRFC, 8);
    move_interval(400, 150);
    host_mode[CH] = HOST_SCRIPT;
    first = 0;
    bank = -1;
    for (int k = 0; k < 16; k++) begin
      start = next_window_start(CH, 0, k, 300);
      if (start != 0 && (first == 0 || start < first) && !busy(CH, 0, (k + 8) % 16, host_hc[CH], start + 600)) begin
        first = start;
        bank = k;
      end
    end
    if (bank < 0) begin
      fail("sequencer: bench found no bank for the late refresh");
      return;
    end
    other = (bank + 8) % 16;
    idle_rule_check = 0;
    late_expected[P][bank] = 1;
    at = int'(first - host_hc[CH]) - 1;
    plan(CH, at - 250, make_word(row_word(ROW_ACT, 0, bank, 'h200), '0));
    plan(CH, at - 60, make_word(row_word(ROW_ACT, 0, other, 'h210), '0));
    plan(CH, at - 59, make_word(row_word(ROW_PRE, 0, other, 0), '0));
    plan(CH, at - 58, make_word(row_word(ROW_ACT, 0, other, 'h211), '0));
    plan(CH, at - 57, make_word(row_word(ROW_PRE, 0, other, 0), '0));
    plan(CH, at - 56, make_word(row_word(ROW_ACT, 0, other, 'h212), '0));
    plan(CH, at + 170, make_word(row_word(ROW_ACT, 0, bank, 'h201), '0));
    plan(CH, at + 172, make_word('0, col_word(COL_RD, 0, bank, 7, 0)));
    plan(CH, at + 420, '0);

    // The first ACT to bank k has issued by the window start, where the gap is cleared
    fork
      run_plans();
      begin
        while (host_hc[CH] < first)
          @(negedge core_clk);
        act_ref_gap[P][bank] = -1;
      end
    join
    idle_rule_check = 1;
    if (act_ref_gap[P][bank] < 0)
      fail($sformatf("sequencer: PC%0d: no ACT to bank %0d after its late refresh", P, bank));
    else if (act_ref_gap[P][bank] != cfg_cur[F_TRFC])
      fail($sformatf("sequencer: PC%0d: ACT to bank %0d issued %0d cycles after its late refresh, tRFC is %0d", P,
                     bank, act_ref_gap[P][bank], cfg_cur[F_TRFC]));
    if (late_expected[P][bank])
      fail($sformatf("sequencer: PC%0d: the refresh of bank %0d was not late", P, bank));
    push_word(CH, row_word(ROW_PRE, 0, bank, 0), '0);
    push_word(CH, row_word(ROW_PRE, 0, other, 0), '0);
    wait_scripts();
    drain(150);
    check_all_counters();
    $display("sequencer: ACT after the late refresh of PC%0d bank %0d, %0d cycles after it", P, bank,
             act_ref_gap[P][bank]);
  endtask

  task automatic run_sequencer();
    do_reset();
    all_modes(HOST_IDLE);
    if (step_on("row_past_read")) begin
      rows_past_waiting_read();
      do_reset();
      all_modes(HOST_IDLE);
    end
    if (step_on("late_refresh")) begin
      act_after_late_refresh();
      do_reset();
    end
    if (step_on("among_writes") || step_on("long_stream") || step_on("slow_row")) begin
      move_interval(4095, 300);
      if (step_on("among_writes")) begin
        for (int lead = 0; lead < 4; lead++)
          rows_among_writes(lead);
      end
      if (step_on("long_stream"))
        for (int lead = 0; lead < 4; lead++)
          long_write_stream(lead);
      if (step_on("slow_row"))
        slow_row_read();
    end
    if (step_on("read_after_write")) begin
      do_reset();
      read_after_waiting_write();
    end
    if (step_on("precharge_wait")) begin
      do_reset();
      precharge_behind_columns();
    end
  endtask

  // On every bank of every PC, four banks of a PC at a time: ACT with a read
  // in one word and PRE 20 cycles later, then ACT, a write 20 cycles later
  // and PRE right behind the write. tRAS binds the first PRE, well after the
  // read's tRTP has run out, and tWR binds the second. The ACTs of a group
  // go ahead of its PREs, so that no row word waits behind another. Every
  // row word is held to the wait bound, and the core-die model checks tRCD
  // and tWR.
  task automatic precharge_behind_columns();
    int at, bank;
    bit wait_window;
    move_interval(4095, 300);
    for (int ch = 0; ch < num_channels; ch++)
      host_mode[ch] = HOST_SCRIPT;
    row_late = 0;
    row_watch = '1;
    for (int group = 0; group < 4; group++) begin
      do begin
        wait_window = 0;
        for (int ch = 0; ch < num_channels; ch++) begin
          refresh_spans(ch);
          for (int pc = 0; pc < 2; pc++)
            for (int i = 0; i < 4; i++)
              if (busy(ch, pc, 4 * group + i, host_hc[ch], host_hc[ch] + 200))
                wait_window = 1;
        end
        if (wait_window)
          wait_core(20);
      end while (wait_window);
      for (int ch = 0; ch < num_channels; ch++)
        for (int pc = 0; pc < 2; pc++)
          for (int i = 0; i < 4; i++) begin
            at = 4 + 2 * pc + 5 * i;
            bank = 4 * group + i;
            plan(ch, at, make_word(row_word(ROW_ACT, pc, bank, 'h60 + bank), col_word(COL_RD, pc, bank, i, 0)));
            plan(ch, at + 20, make_word(row_word(ROW_PRE, pc, bank, 0), '0));
            plan(ch, at + 70, make_word(row_word(ROW_ACT, pc, bank, 'h70 + bank), '0));
            plan(ch, at + 90, make_word('0, col_word(COL_WR, pc, bank, i, 'h0ff0)));
            plan(ch, at + 91, make_word(row_word(ROW_PRE, pc, bank, 0), '0));
            plan(ch, at + 160, '0);
          end
      run_plans();
    end
    wait_scripts();
    drain(100);
    row_watch = '0;
    check_all_counters();
    if (row_late == 0)
      $display("sequencer: PREs behind reads and writes on every bank of every PC within their bound");
    else
      $display("sequencer: a row word stayed past its bound in %0d cycles", row_late);
  endtask

  // On every PC, a write that waits for its bank's tRCD, and right behind it
  // a read of a bank that is ready. The read must still keep tCCD behind the
  // write, at every tCCD and at four distances from the write's ACT, so that
  // the write's ready cycle is odd and even against the read.
  task automatic read_after_waiting_write();
    int at;
    bit wait_window;
    move_interval(4095, 300);
    for (int ch = 0; ch < num_channels; ch++)
      host_mode[ch] = HOST_SCRIPT;
    for (int tccd = 3; tccd <= 7; tccd++) begin
      u_axi.set_field(F_TCCD, tccd);
      for (int gap = 0; gap < 4; gap++) begin
        do begin
          wait_window = 0;
          for (int ch = 0; ch < num_channels; ch++)
            for (int pc = 0; pc < 2; pc++)
              if (busy(ch, pc, 2, host_hc[ch], host_hc[ch] + 160) || busy(ch, pc, 5, host_hc[ch], host_hc[ch] + 160))
                wait_window = 1;
          if (wait_window)
            wait_core(20);
        end while (wait_window);
        for (int ch = 0; ch < num_channels; ch++)
          for (int pc = 0; pc < 2; pc++) begin
            at = 4 + 10 * pc;
            plan(ch, at, make_word(row_word(ROW_ACT, pc, 2, 'h30 + gap), '0));
            plan(ch, at + 40, make_word(row_word(ROW_ACT, pc, 5, 'h40 + gap), '0));
            plan(ch, at + 41 + gap, make_word('0, col_word(COL_WR, pc, 5, gap, 'hffff)));
            plan(ch, at + 42 + gap, make_word('0, col_word(COL_RD, pc, 2, gap, 0)));
            plan(ch, at + 90, make_word(row_word(ROW_PRE, pc, 5, 0), '0));
            plan(ch, at + 92, make_word(row_word(ROW_PRE, pc, 2, 0), '0));
            plan(ch, at + 120, '0);
          end
        run_plans();
      end
    end
    u_axi.set_field(F_TCCD, 2);
    wait_scripts();
    drain(100);
    check_all_counters();
    $display("sequencer: reads behind waiting writes at tCCD 3 to 7 on every PC");
  endtask

  // Row words past a waiting read. At tRCD 63 a read sent with the ACT of its
  // bank waits about 32 cycles in the column queue before its early fits, and
  // an ACT of another bank sent behind it must not wait for it. Spare PREs of
  // a closed bank put that ACT in row slot 4, and 0, 5 or 6 writes behind the
  // read move the read through column slots 0, 1, 8, 9, 15, 6 and 7, so that
  // the ACT is judged with both pointers in one lap, across a lap, and with
  // the column queue wrapped behind a read in its last slot.
  localparam int PASS_ROUNDS = 7;
  localparam int PASS_SLACK = 3;

  bit     pass_watch;
  longint pass_acts[16][$];
  longint pass_seen[16];
  longint pass_read[16];
  int     pass_reads[16];
  int     pass_rows[16];

  always @(negedge core_clk) begin
    if (pass_watch) begin
      for (int p = 0; p < 16; p++) begin
        if (last_act_cyc[p] != pass_seen[p]) begin
          pass_acts[p].push_back(last_act_cyc[p]);
          pass_seen[p] = last_act_cyc[p];
        end
        if (rd_issued[p] != pass_reads[p] && pass_read[p] == 0)
          pass_read[p] = core_cyc;
        pass_reads[p] = rd_issued[p];
      end
    end
  end

  // Writes behind the read, from the read's column slot
  function automatic int pass_writes(int read_point);
    if (read_point == 1)
      return 6;
    if (read_point == 9)
      return 5;
    if (read_point % 8 == 7)
      return 6;
    return 0;
  endfunction

  task automatic rows_past_waiting_read();
    int banks[16][$];
    int writes[16];
    int p, at, spares, drops, bound;
    longint gap;
    bit wait_window;
    drops = run_drops;
    move_interval(4095, 300);
    u_axi.set_field(F_TRCD, 63);
    wait_core(12);
    for (int ch = 0; ch < num_channels; ch++)
      host_mode[ch] = HOST_SCRIPT;
    for (p = 0; p < 16; p++)
      pass_rows[p] = 0;
    for (int round = 0; round < PASS_ROUNDS; round++) begin
      do begin
        wait_window = 0;
        for (int ch = 0; ch < num_channels; ch++)
          for (int pc = 0; pc < 2; pc++) begin
            find_free(ch, pc, 200);
            banks[2 * ch + pc] = free_list;
            if (free_list.size() < 3)
              wait_window = 1;
          end
        if (wait_window)
          wait_core(20);
      end while (wait_window);
      for (int ch = 0; ch < num_channels; ch++)
        for (int pc = 0; pc < 2; pc++) begin
          p = 2 * ch + pc;
          writes[p] = pass_writes(col_words[p] % 16);
          spares = ((3 - pass_rows[p]) % 8 + 8) % 8;
          for (int s = 0; s < spares; s++)
            plan(ch, 2 * s + pc, make_word(row_word(ROW_PRE, pc, banks[p][2], 0), '0));
          at = 16 + pc;
          plan(ch, at, make_word(row_word(ROW_ACT, pc, banks[p][0], 'h90 + round),
                                 col_word(COL_RD, pc, banks[p][0], round, 0)));
          for (int i = 1; i <= writes[p]; i++)
            plan(ch, at + 2 * i, make_word('0, col_word(COL_WR, pc, banks[p][0], 8 * round + i, 16'h0101 << i)));
          plan(ch, at + 2 * writes[p] + 2, make_word(row_word(ROW_ACT, pc, banks[p][1], 'ha0 + round), '0));
          plan(ch, at + 2 * writes[p] + 4, make_word(row_word(ROW_PRE, pc, banks[p][0], 0), '0));
          plan(ch, at + 2 * writes[p] + 6, make_word(row_word(ROW_PRE, pc, banks[p][1], 0), '0));
          pass_rows[p] += spares + 4;
          pass_acts[p].delete();
          pass_seen[p] = last_act_cyc[p];
          pass_read[p] = 0;
          pass_reads[p] = rd_issued[p];
        end
      pass_watch = 1;
      run_plans();
      drain(150);
      pass_watch = 0;

      // The second ACT comes within its capture distance or tRRD of the first
      for (p = 0; p < 16; p++) begin
        if (pass_acts[p].size() != 2) begin
          fail($sformatf("sequencer: PC%0d: %0d ACTs in round %0d of rows past a read, expected 2", p,
                         pass_acts[p].size(), round));
          continue;
        end
        gap = pass_acts[p][1] - pass_acts[p][0];
        bound = 2 * writes[p] + 2 > cfg_cur[F_TRRD] ? 2 * writes[p] + 2 : cfg_cur[F_TRRD];
        bound += PASS_SLACK;
        if (gap > bound || pass_read[p] < pass_acts[p][1])
          fail($sformatf("sequencer: PC%0d: ACT bank %0d issued %0d cycles after ACT bank %0d, bound %0d, behind a read of bank %0d in column slot %0d (read at cycle %0d)",
                         p, banks[p][1], gap, banks[p][0], bound, banks[p][0], (col_words[p] - writes[p] - 1) % 16,
                         pass_read[p]));
      end
    end
    u_axi.set_field(F_TRCD, 13);
    wait_core(12);
    if (run_drops != drops)
      fail($sformatf("sequencer: %0d words dropped in rows past a read", run_drops - drops));
    check_all_counters();
    $display("sequencer: ACTs past reads waiting for tRCD on every PC, %0d rounds", PASS_ROUNDS);
  endtask

  // The forced steps drive the partitions' trr ports and hold a row queue's
  // pointer synchronizer, which the pins cannot do. The forces are in
  // tb/cseq_tb_force.sv, a second top that answers these requests, so this
  // run needs that file and stays out of the sign-off run list.
  bit     force_present;
  bit     trr_armed[16];
  longint trr_cycle[16];
  int     trr_bank[16];
  int     trr_row[16];
  bit     trr_seen[16];
  bit     hold_armed[8];
  int     hold_pc[8];
  int     hold_cycles[8];
  int     hold_done[8];

  // A target at the trr port of each PC at a different cycle around its
  // bank's window start, from 4 cycles before to 11 after, so that one of
  // them meets the REF's issue cycle. Each target must show on trr{pc}_pend
  // and be used as RFM of its row, in this window or the bank's next one.
  task automatic target_at_refresh();
    longint start;
    int bank, left;
    bit marked[16];
    u_axi.set_field(F_TRTP, 4);
    u_axi.set_field(F_TWR, 6);
    u_axi.set_field(F_TRP, 6);
    u_axi.set_field(F_TRFC, 24);
    move_interval(64, 48);
    start = 0;
    bank = -1;
    for (int k = 0; k < 16; k++)
      if (next_window_start(0, 0, k, 40) != 0 && (start == 0 || next_window_start(0, 0, k, 40) < start)) begin
        start = next_window_start(0, 0, k, 40);
        bank = k;
      end
    if (bank < 0) begin
      fail("forced: bench found no window for the targets");
      return;
    end
    for (int p = 0; p < num_pcs; p++) begin
      // Window start in core cycles, as the core-die model places it
      start = ref_anchor + bank * cfg_cur[F_REF_INT] + (p % 2) * (cfg_cur[F_REF_INT] / 2);
      while (start < core_cyc + 30)
        start += 16 * cfg_cur[F_REF_INT];
      trr_cycle[p] = start + p - 4;
      trr_bank[p] = bank;
      trr_row[p] = 'h3000 + 16 * p + bank;
      trr_seen[p] = 0;
      trr_armed[p] = 1;
    end
    // The tracker model learns each target in the cycle it is driven
    for (int p = 0; p < num_pcs; p++)
      marked[p] = 0;
    do begin
      @(negedge core_clk);
      left = 0;
      for (int p = 0; p < num_pcs; p++) begin
        if (!marked[p] && core_cyc >= trr_cycle[p]) begin
          trk_pend[p][bank] = 1;
          trk_pend_row[p][bank] = trr_row[p];
          trk_pend_since[p][bank] = core_cyc;
          marked[p] = 1;
        end
        left += !marked[p];
      end
    end while (left > 0);
    wait_core(16 * cfg_cur[F_REF_INT] + 100);
    for (int p = 0; p < num_pcs; p++) begin
      if (trr_armed[p])
        fail($sformatf("forced: PC%0d: the target was never driven", p));
      else if (!trr_seen[p])
        fail($sformatf("forced: PC%0d: trr%0d_pend never showed bank %0d after its target %0d cycles from the window start",
                       p, p % 2, bank, p - 4));
      if (trk_pend[p][bank])
        fail($sformatf("forced: PC%0d: no RFM of bank %0d row %0d after its target %0d cycles from the window start",
                       p, bank, trr_row[p], p - 4));
    end
    $display("forced: targets at the trr ports from 4 cycles before to 11 after the window start of bank %0d", bank);
  endtask

  // ACT and read of one bank in one word, with the row queue's write pointer
  // seen 1 cycle (channels 0 to 3) or 2 cycles (channels 4 to 7) after the
  // column queue's. The read must follow the ACT and reach its slot.
  task automatic pointer_skew();
    int banks[8];
    int pc;
    for (int c = 0; c < num_channels; c++) begin
      pc = c % 2;
      find_free(c, pc, 200);
      banks[c] = free_list.size() > 0 ? free_list[0] : -1;
      if (banks[c] < 0) begin
        fail($sformatf("forced: no bank of channel %0d PC%0d clear of refresh", c, pc));
        continue;
      end
      hold_pc[c] = pc;
      hold_cycles[c] = c < 4 ? 1 : 2;
      hold_done[c] = 0;
      hold_armed[c] = 1;
      plan(c, 2, make_word(row_word(ROW_ACT, pc, banks[c], 'h700 + c), col_word(COL_RD, pc, banks[c], 40 + c, 0)));
    end
    run_plans();
    drain(60);
    for (int c = 0; c < num_channels; c++)
      if (banks[c] >= 0)
        push_word(c, row_word(ROW_PRE, c % 2, banks[c], 0), '0);
    wait_scripts();
    drain(40);
    for (int c = 0; c < num_channels; c++)
      if (banks[c] >= 0 && hold_done[c] != hold_cycles[c])
        fail($sformatf("forced: ch%0d: the row pointer was held %0d cycles, asked for %0d", c, hold_done[c],
                       hold_cycles[c]));
    check_all_counters();
    $display("forced: ACT and read in one word with the row pointer 1 or 2 cycles late");
  endtask

  // One channel of each pair leaves power-down while the other stays down,
  // with an ACT and a read to one PC in the second word behind the PDX and
  // an ACT to the other PC right after. The exit is placed within a cycle of
  // a window start of the reading PC, whose gate the refresh opens two cycles
  // early, and the other PC's row pointer is held one cycle in its
  // synchronizer, so that PC issues its PDX three cycles after the reading
  // PC. The read's request then reaches the partition's port while the top
  // still sees both channels of the pair in power-down, and only the request
  // itself can open the bus's port gate.
  task automatic exit_read_ahead();
    int channel[4], reader[4];
    int bank[4][2];
    int at, p, skew, found, offset, reads;
    int skew_min, skew_max;
    longint start, exit_hc[4];
    u_axi.set_field(F_TXP, 2);
    wait_core(12);
    all_modes(HOST_SCRIPT);

    // Bus b wakes channel 2b or 2b + 1, reading on PC 0 for buses 0 and 1
    for (int b = 0; b < 4; b++) begin
      channel[b] = 2 * b + b % 2;
      reader[b] = b / 2;
      push_word(channel[b] ^ 1, row_word(ROW_PDE, 0, 0, 0), '0);
    end
    wait_scripts();
    for (int b = 0; b < 4; b++)
      wait_pd(channel[b] ^ 1, 1, 400);
    wait_core(16);
    for (int b = 0; b < 4; b++)
      port_state[channel[b] ^ 1] = PORT_POWERDOWN;
    skew_min = 1000;
    skew_max = 0;
    reads = 0;
    for (int b = 0; b < 4; b++)
      reads -= rd_issued[2 * channel[b] + reader[b]];

    for (offset = -1; offset <= 1; offset++) begin
      for (int b = 0; b < 4; b++)
        plan(channel[b], 0, make_word(row_word(ROW_PDE, 0, 0, 0), '0));
      run_plans();
      for (int b = 0; b < 4; b++)
        wait_pd(channel[b], 1, 400);
      wait_core(16);

      // Exit around a window start of the reading PC
      for (int b = 0; b < 4; b++) begin
        port_state[channel[b]] = PORT_POWERDOWN;
        exit_hc[b] = 0;
        for (int k = 0; k < 16; k++) begin
          start = next_window_start(channel[b], reader[b], k, 30);
          if (start != 0 && (exit_hc[b] == 0 || start + offset < exit_hc[b]))
            exit_hc[b] = start + offset;
        end
        for (int pc = 0; pc < 2; pc++) begin
          found = 0;
          for (int k = 0; k < 16 && !found; k++)
            if (!busy(channel[b], pc, (k + offset + 5) % 16, host_hc[channel[b]], exit_hc[b] + 120)) begin
              bank[b][pc] = (k + offset + 5) % 16;
              found = 1;
            end
          if (!found)
            fail($sformatf("forced: bench found no free bank of PC%0d for the exit", 2 * channel[b] + pc));
        end
        at = int'(exit_hc[b] - host_hc[channel[b]]) - 1;
        if (at < 2) begin
          fail($sformatf("forced: bench left no time for the exit of channel %0d", channel[b]));
          continue;
        end

        // PDX, then the read with its ACT, then the other PC's ACT
        plan(channel[b], at, make_word(row_word(ROW_PDX, 0, 0, 0), '0));
        plan(channel[b], at + 2, with_state(make_word(row_word(ROW_ACT, reader[b], bank[b][reader[b]], 805 + offset),
                                                      col_word(COL_RD, reader[b], bank[b][reader[b]], 5 + offset, 0)),
                                            PORT_OPEN));
        plan(channel[b], at + 3, make_word(row_word(ROW_ACT, 1 - reader[b], bank[b][1 - reader[b]], 905 + offset), '0));
        hold_pc[channel[b]] = 1 - reader[b];
        hold_cycles[channel[b]] = 1;
        hold_done[channel[b]] = 0;
        hold_armed[channel[b]] = 1;
      end
      run_plans();
      for (int b = 0; b < 4; b++)
        wait_pd(channel[b], 0, 200);
      wait_core(4);

      for (int b = 0; b < 4; b++) begin
        p = 2 * channel[b] + reader[b];
        skew = int'(last_pdx_cyc[p ^ 1] - last_pdx_cyc[p]);
        if (hold_done[channel[b]] != 1)
          fail($sformatf("forced: ch%0d: the row pointer of PC%0d was held %0d cycles at the exit, asked for 1",
                         channel[b], p ^ 1, hold_done[channel[b]]));
        if (pdx_next_cmd[p] != SLOT_ACT || pdx_next_gap[p] != 2)
          fail($sformatf("forced: PC%0d: first command after PDX was %0d after %0d cycles, expected the ACT at tXP 2",
                         p, pdx_next_cmd[p], pdx_next_gap[p]));
        if (skew < 3)
          fail($sformatf("forced: PC%0d issued its PDX %0d cycles after PC%0d, expected 3 or more", p ^ 1, skew, p));
        if (skew < skew_min)
          skew_min = skew;
        if (skew > skew_max)
          skew_max = skew;
      end
      drain(100);
    end

    // The other channels come up
    for (int b = 0; b < 4; b++)
      push_word(channel[b] ^ 1, row_word(ROW_PDX, 0, 0, 0), '0);
    wait_scripts();
    for (int b = 0; b < 4; b++)
      port_state[channel[b] ^ 1] = PORT_UNSURE;
    for (int b = 0; b < 4; b++)
      wait_pd(channel[b] ^ 1, 0, 200);
    wait_core(16);
    for (int b = 0; b < 4; b++)
      port_state[channel[b] ^ 1] = PORT_OPEN;
    for (int b = 0; b < 4; b++)
      reads += rd_issued[2 * channel[b] + reader[b]];
    if (reads != 12)
      fail($sformatf("forced: %0d reads issued after the exits with a read ahead, expected 12", reads));
    $display("forced: 12 exits at tXP 2 with a read behind the ACT of one PC, the other PC's PDX %0d to %0d cycles later; %0d reads issued",
             skew_min, skew_max, reads);
    u_axi.set_field(F_TXP, 8);
    check_all_counters();
  endtask

  task automatic run_forced();
    do_reset();
    all_modes(HOST_SCRIPT);
    wait_core(4);
    if (!force_present) begin
      fail("forced: no force module answers; the run needs tb/cseq_tb_force.sv as a second top");
      return;
    end
    if (step_on("pointer_skew"))
      pointer_skew();
    if (step_on("read_ahead"))
      exit_read_ahead();
    if (step_on("target_at_ref"))
      target_at_refresh();
  endtask

  // Core reset steps

  function automatic void quiet_hosts();
    for (int i = 0; i < num_channels; i++) begin
      host_quiet[i] = 1;
      script_q[i].delete();
    end
  endfunction

  function automatic void quiet_core_fall();
    core_rst_n = 0;
    core_reset_begin();
    check_en = 0;
    core_in_reset = 1;
    ref_anchor_valid = 0;
    for (int i = 0; i < num_channels; i++) begin
      mark_valid[i] = 0;
      port_state[i] = PORT_UNSURE;
    end
  endfunction

  // Core reset alone with every host sending NOPs, the other resets high
  task automatic quiet_core_reset(int cycles);
    quiet_hosts();
    wait_core(2);
    #(period * 0.2);
    quiet_core_fall();
    wait_core(cycles);
    release_core();
  endtask

  task automatic open_ports();
    wait_core(8);
    for (int i = 0; i < num_channels; i++) begin
      port_state[i] = PORT_OPEN;
      host_quiet[i] = 0;
    end
  endtask

  // The first window starts in the first cycle after core reset, so every
  // channel marks it within 13 cycles of the release
  task automatic first_mark_after_core_reset();
    int marks_before[8];
    $display("resets: first mark after core_rst_n at cycle %0d", core_cyc);
    all_modes(HOST_SCRIPT);
    quiet_core_reset(20);
    for (int i = 0; i < num_channels; i++)
      marks_before[i] = mark_count[i];
    wait_core(10);
    for (int i = 0; i < num_channels; i++)
      if (mark_count[i] == marks_before[i])
        fail($sformatf("resets: ch%0d: no phy_ref_mark for the first tREFI after core reset (released at cycle %0d)",
                       i, release_cyc));
    open_ports();
  endtask

  // Row words dropped before a core reset must not reach EVT1 after it, four
  // rounds of one to four illegal row words on channel 0
  task automatic counters_after_core_reset();
    int resp;
    logic [31:0] data;
    all_modes(HOST_SCRIPT);
    for (int round = 1; round <= 4; round++) begin
      $display("resets: %0d illegal row words and core_rst_n at cycle %0d", round, core_cyc);
      for (int n = 0; n < round; n++) begin
        push_word(0, row_word(9, 0, 0, 0), '0);
        push_nops(0, 3);
      end
      wait_scripts();
      wait_core(20);
      quiet_core_reset(30);
      wait_core(40);
      u_axi.read(ADDR_EVT_BASE + 12'h004, data, resp);
      if (resp != RESP_OKAY || data !== 32'h0)
        fail($sformatf("resets: EVT1 of channel 0 reads %08h (response %0d) 40 cycles after core reset, expected 0",
                       data, resp));
      open_ports();
    end
  endtask

  // Marks on each channel: the longest run of ch_clk cycles and the first two
  // marks since the last short core reset fell
  int      rises_at_fall[8];
  int      watch_run[8];
  int      watch_longest[8];
  longint  watch_rise_cyc[8];
  longint  watch_long_cyc[8];
  longint  watch_second_cyc[8];
  realtime watch_first_ns[8];
  bit      watch_unknown[8];

  for (genvar i = 0; i < 8; i++) begin : g_mark_watch
    always @(negedge ch_clk[i]) begin
      if ($isunknown(phy_ref_mark[i]))
        watch_unknown[i] = 1;
      if (phy_ref_mark[i] === 1'b1) begin
        if (watch_run[i] == 0) begin
          mark_rises[i]++;
          watch_rise_cyc[i] = core_cyc;
          if (mark_rises[i] - rises_at_fall[i] == 1)
            watch_first_ns[i] = $realtime - ch_period_ns[i] / 2.0;
          if (mark_rises[i] - rises_at_fall[i] == 2)
            watch_second_cyc[i] = core_cyc;
        end
        watch_run[i]++;
        if (watch_run[i] > watch_longest[i]) begin
          watch_longest[i] = watch_run[i];
          watch_long_cyc[i] = watch_rise_cyc[i];
        end
      end else begin
        watch_run[i] = 0;
      end
    end
  end

  // Wait until every channel has marked the given number of tREFIs since the
  // last core reset
  task automatic wait_marks(int count);
    bit waiting;
    longint limit;
    limit = ref_anchor + (count - 1) * 16 * cfg_cur[F_REF_INT] + 20;
    do begin
      @(negedge core_clk);
      waiting = 0;
      for (int i = 0; i < num_channels; i++)
        waiting |= mark_rises[i] - rises_at_release[i] < count;
    end while (waiting && core_cyc < limit);
    for (int i = 0; i < num_channels; i++)
      if (mark_rises[i] - rises_at_release[i] != count)
        fail($sformatf("resets: ch%0d: %0d phy_ref_marks since core reset at cycle %0d, expected %0d",
                       i, mark_rises[i] - rises_at_release[i], release_cyc, count));
  endtask

  function automatic string short_pulse(int edges, int marks);
    return $sformatf("core_rst_n low across %0d core_clk edge%s after %0d mark%s", edges, edges == 1 ? "" : "s",
                     marks, marks == 1 ? "" : "s");
  endfunction

  // core_rst_n falls a quarter period after a core_clk edge and rises a
  // quarter period after the edge that lies the given number of edges later,
  // or half a period after it fell when it meets no edge
  task automatic short_core_reset(int edges, int marks);
    $display("resets: %s at cycle %0d", short_pulse(edges, marks), core_cyc);
    quiet_hosts();
    wait_core(2);
    @(posedge core_clk);
    #(period * 0.25);
    quiet_core_fall();
    for (int i = 0; i < num_channels; i++) begin
      rises_at_fall[i] = mark_rises[i];
      watch_longest[i] = 0;
      watch_unknown[i] = 0;
    end
    if (edges == 0) begin
      #(period * 0.5);
    end else begin
      repeat (edges) @(posedge core_clk);
      #(period * 0.25);
    end
    core_rst_n = 1;
    core_released();
  endtask

  // Exactly one mark since the pulse fell, one ch_clk cycle long and in place
  task automatic judge_first_tREFI(int edges, int marks_before);
    string pulse;
    longint start;
    int marks;
    start = ref_anchor;
    pulse = $sformatf("%s (released at cycle %0d)", short_pulse(edges, marks_before), release_cyc);
    for (int i = 0; i < num_channels; i++) begin
      marks = mark_rises[i] - rises_at_fall[i];
      if (watch_unknown[i])
        fail($sformatf("resets: ch%0d: phy_ref_mark unknown after %s", i, pulse));
      if (marks == 0) begin
        fail($sformatf("resets: ch%0d: no phy_ref_mark for the tREFI that started at cycle %0d, after %s",
                       i, start, pulse));
        continue;
      end
      if (!mark_fits(i, start, watch_first_ns[i]))
        fail($sformatf("resets: ch%0d: phy_ref_mark %0.3f ns after the window start at cycle %0d, expected %0.3f to %0.3f ns, after %s",
                       i, watch_first_ns[i] - cycle_start_ns(start), start,
                       mark_earliest_ns(i, start) - cycle_start_ns(start) + MARK_SLACK_NS,
                       mark_latest_ns(i, start) - cycle_start_ns(start) - MARK_SLACK_NS, pulse));
      if (watch_longest[i] > 1)
        fail($sformatf("resets: ch%0d: phy_ref_mark %0d ch_clk cycles long from cycle %0d, after %s",
                       i, watch_longest[i], watch_long_cyc[i], pulse));
      if (marks > 1)
        fail($sformatf("resets: ch%0d: %0d phy_ref_marks in the first tREFI, the second at cycle %0d, after %s",
                       i, marks, watch_second_cyc[i], pulse));
    end
  endtask

  // Short core resets of six lengths, each given after two marks since the
  // last core reset (mark toggle at 0) and then after one (toggle at 1). The
  // pulse after one mark is judged over its whole first tREFI, the pulse
  // after two up to the next pulse. In this order the two pulses of a length
  // are one mark apart, so they meet both toggle values even where a short
  // pulse leaves the toggle as it was.
  task automatic short_core_resets();
    all_modes(HOST_SCRIPT);
    for (int edges = 0; edges <= 5; edges++) begin
      wait_marks(2);
      wait_core(20);
      short_core_reset(edges, 2);
      wait_core(24);
      judge_first_tREFI(edges, 2);
      wait_marks(1);
      short_core_reset(edges, 1);
      while (core_cyc < ref_anchor + 16 * cfg_cur[F_REF_INT])
        @(negedge core_clk);
      judge_first_tREFI(edges, 1);
    end
    open_ports();
  endtask

  // Power-up request of the AXI slave. Run with tb/powerup_request.sv, the
  // slave starts with a write of 0 to TIMING0 that it keeps through core
  // reset; every register must still hold its reset value after the reset.
  task automatic powerup_request_check();
    int resp;
    logic [31:0] data;
    for (logic [11:0] a = 12'h000; a <= 12'h034; a += 4)
      if (reg_kind(a) != 0) begin
        u_axi.read(a, data, resp);
        if (resp != RESP_OKAY || data !== reg_value(a, status_pd))
          fail($sformatf("axi: %03h reads %08h (response %0d) after core reset with a request in the AXI slave at power-up, reset value %08h",
                         a, data, resp, reg_value(a, status_pd)));
      end
  endtask

  // Verdict

  task automatic finish_run();
    mark_final();
    if (fail_count == 0) begin
      $display("%s: %0d slot commands checked, %0d failures", test_name, columns_issued(), fail_count);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d checks failed", test_name, fail_count);
      $display("BENCH FAIL: %s", fail_first);
    end
    $finish;
  endtask

  initial begin
    #200000;
    fail($sformatf("watchdog: %s still running after 200 us", test_name));
    finish_run();
  end

  // Each run is a process of its own, so that the simulator's code for one
  // run stays small enough to compile quickly
  bit run_started;

  initial begin
    model_init();
    idle_rule_check = 1;
    status_pd = '0;
    #0.1;
    run_started = 1;
    if (!(test_name inside {"workload", "latency", "random", "contention", "errors", "powerdown", "resets", "axi", "refresh", "idle", "order",
                         "sequencer", "forced"})) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      run_random();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "contention") begin
      run_contention();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "errors") begin
      run_errors();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "powerdown") begin
      run_powerdown();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "axi") begin
      run_axi();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "refresh") begin
      run_refresh();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "idle") begin
      run_idle();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "order") begin
      run_order();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sequencer") begin
      if (!$value$plusargs("step=%s", step_name))
        step_name = "";
      run_sequencer();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "forced") begin
      if (!$value$plusargs("step=%s", step_name))
        step_name = "";
      run_forced();
      finish_run();
    end
  end

endmodule
