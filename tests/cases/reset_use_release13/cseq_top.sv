// Top level of the command sequencer: eight channel partitions, the return-slot schedulers,
// the activation trackers with their SRAMs, the register file and the refresh timebase

module cseq_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  output logic        cfg_clk_out,

  input  logic        ch_clk0,
  input  logic        ch_rst_n0,
  input  logic [39:0] phy0_row,
  input  logic        phy0_row_par,
  input  logic [31:0] phy0_col,
  input  logic        phy0_col_par,
  output logic        phy0_alert,
  output logic        phy0_ref_mark,

  input  logic        ch_clk1,
  input  logic        ch_rst_n1,
  input  logic [39:0] phy1_row,
  input  logic        phy1_row_par,
  input  logic [31:0] phy1_col,
  input  logic        phy1_col_par,
  output logic        phy1_alert,
  output logic        phy1_ref_mark,

  input  logic        ch_clk2,
  input  logic        ch_rst_n2,
  input  logic [39:0] phy2_row,
  input  logic        phy2_row_par,
  input  logic [31:0] phy2_col,
  input  logic        phy2_col_par,
  output logic        phy2_alert,
  output logic        phy2_ref_mark,

  input  logic        ch_clk3,
  input  logic        ch_rst_n3,
  input  logic [39:0] phy3_row,
  input  logic        phy3_row_par,
  input  logic [31:0] phy3_col,
  input  logic        phy3_col_par,
  output logic        phy3_alert,
  output logic        phy3_ref_mark,

  input  logic        ch_clk4,
  input  logic        ch_rst_n4,
  input  logic [39:0] phy4_row,
  input  logic        phy4_row_par,
  input  logic [31:0] phy4_col,
  input  logic        phy4_col_par,
  output logic        phy4_alert,
  output logic        phy4_ref_mark,

  input  logic        ch_clk5,
  input  logic        ch_rst_n5,
  input  logic [39:0] phy5_row,
  input  logic        phy5_row_par,
  input  logic [31:0] phy5_col,
  input  logic        phy5_col_par,
  output logic        phy5_alert,
  output logic        phy5_ref_mark,

  input  logic        ch_clk6,
  input  logic        ch_rst_n6,
  input  logic [39:0] phy6_row,
  input  logic        phy6_row_par,
  input  logic [31:0] phy6_col,
  input  logic        phy6_col_par,
  output logic        phy6_alert,
  output logic        phy6_ref_mark,

  input  logic        ch_clk7,
  input  logic        ch_rst_n7,
  input  logic [39:0] phy7_row,
  input  logic        phy7_row_par,
  input  logic [31:0] phy7_col,
  input  logic        phy7_col_par,
  output logic        phy7_alert,
  output logic        phy7_ref_mark,

  output logic [47:0] tsv_slot0,
  output logic [47:0] tsv_slot1,
  output logic [47:0] tsv_slot2,
  output logic [47:0] tsv_slot3,
  output logic [47:0] tsv_slot4,
  output logic [47:0] tsv_slot5,
  output logic [47:0] tsv_slot6,
  output logic [47:0] tsv_slot7,
  output logic [47:0] tsv_slot8,
  output logic [47:0] tsv_slot9,
  output logic [47:0] tsv_slot10,
  output logic [47:0] tsv_slot11,
  output logic [47:0] tsv_slot12,
  output logic [47:0] tsv_slot13,
  output logic [47:0] tsv_slot14,
  output logic [47:0] tsv_slot15,

  output logic        tsv_ret0_vld,
  output logic [1:0]  tsv_ret0_sel,
  output logic        tsv_ret1_vld,
  output logic [1:0]  tsv_ret1_sel,
  output logic        tsv_ret2_vld,
  output logic [1:0]  tsv_ret2_sel,
  output logic        tsv_ret3_vld,
  output logic [1:0]  tsv_ret3_sel,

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

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic        core_clk_root;
  logic        cfg_clk;
  logic [3:0]  bus_clk;
  logic [3:0]  port_clk;
  logic        regs_clk;
  logic        copy_clk;
  logic        regs_enable;
  logic        copy_enable;
  logic        core_rst;
  logic [7:0]  core_rst_sync;
  logic        cfg_rst;
  logic [7:0]  pd_state_raw;
  logic [7:0]  pd_state;
  logic [3:0]  sched_idle;
  logic [3:0]  sched_wake;
  logic [15:0] track_idle;
  logic [15:0] track_wake;
  logic [15:0] rsv_req_vld;
  logic [15:0] act_vld;

  top_clk_rst u_clk_rst (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .pd_state      (pd_state),
    .sched_idle    (sched_idle),
    .sched_wake    (sched_wake),
    .track_idle    (track_idle),
    .track_wake    (track_wake),
    .regs_enable   (regs_enable),
    .copy_enable   (copy_enable),
    .act_vld       (act_vld),
    .rsv_req_vld   (rsv_req_vld),
    .core_clk_root (core_clk_root),
    .cfg_clk       (cfg_clk),
    .cfg_clk_out   (cfg_clk_out),
    .bus_clk       (bus_clk),
    .port_clk      (port_clk),
    .regs_clk      (regs_clk),
    .copy_clk      (copy_clk),
    .core_rst      (core_rst),
    .core_rst_sync (core_rst_sync),
    .cfg_rst       (cfg_rst)
  );

  // AXI slave and register file
  logic        cfg_req;
  logic        cfg_req_write;
  logic [11:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic [3:0]  cfg_req_strb;
  logic        cfg_ack;
  logic [31:0] cfg_rsp_data;
  logic [1:0]  cfg_rsp_resp;

  top_axi_slave u_axi (
    .clk         (cfg_clk),
    .rst         (cfg_rst),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .req         (cfg_req),
    .req_write   (cfg_req_write),
    .req_addr    (cfg_req_addr),
    .req_wdata   (cfg_req_wdata),
    .req_strb    (cfg_req_strb),
    .ack         (cfg_ack),
    .rsp_data    (cfg_rsp_data),
    .rsp_resp    (cfg_rsp_resp)
  );

  logic [7:0][3:0] evt_row_par;
  logic [7:0][3:0] evt_col_par;
  logic [7:0][3:0] evt_row_drop;
  logic [7:0][3:0] evt_col_drop;
  logic [7:0][3:0] evt_perr;
  logic            trk_en;
  logic [7:0]      hash_seed;
  logic [5:0]      t_rcd;
  logic [5:0]      t_rp;
  logic [5:0]      t_ras;
  logic [6:0]      t_rc;
  logic [3:0]      t_rrd;
  logic [6:0]      t_faw;
  logic [2:0]      t_ccd;
  logic [5:0]      t_rtp;
  logic [5:0]      t_wr;
  logic [7:0]      t_rfc;
  logic [3:0]      t_xp;
  logic [4:0]      rl;
  logic [11:0]     ref_int;
  logic [11:0]     ref_win;
  logic [15:0]     trk_threshold;
  logic [15:0]     trk_clear;

  top_cfg_regs u_regs (
    .clk           (core_clk_root),
    .regs_clk      (regs_clk),
    .rst           (core_rst),
    .regs_enable   (regs_enable),
    .copy_enable   (copy_enable),
    .req           (cfg_req),
    .req_write     (cfg_req_write),
    .req_addr      (cfg_req_addr),
    .req_wdata     (cfg_req_wdata),
    .req_strb      (cfg_req_strb),
    .ack           (cfg_ack),
    .rsp_data      (cfg_rsp_data),
    .rsp_resp      (cfg_rsp_resp),
    .pd_state_in   (pd_state_raw),
    .evt_row_par   (evt_row_par),
    .evt_col_par   (evt_col_par),
    .evt_row_drop  (evt_row_drop),
    .evt_col_drop  (evt_col_drop),
    .evt_perr      (evt_perr),
    .pd_state      (pd_state),
    .trk_en        (trk_en),
    .hash_seed     (hash_seed),
    .t_rcd         (t_rcd),
    .t_rp          (t_rp),
    .t_ras         (t_ras),
    .t_rc          (t_rc),
    .t_rrd         (t_rrd),
    .t_faw         (t_faw),
    .t_ccd         (t_ccd),
    .t_rtp         (t_rtp),
    .t_wr          (t_wr),
    .t_rfc         (t_rfc),
    .t_xp          (t_xp),
    .rl            (rl),
    .ref_int       (ref_int),
    .ref_win       (ref_win),
    .trk_threshold (trk_threshold),
    .trk_clear     (trk_clear)
  );

  // Configuration copies
  logic [3:0]       bus_trk_en;
  logic [3:0][7:0]  bus_hash_seed;
  logic [3:0][15:0] bus_threshold_m1;
  logic [3:0][4:0]  bus_rl;
  logic [7:0][5:0]  cfg_trcd;
  logic [7:0][5:0]  cfg_trp;
  logic [7:0][5:0]  cfg_tras;
  logic [7:0][5:0]  cfg_trtp;
  logic [7:0][5:0]  cfg_twr;
  logic [7:0][6:0]  cfg_trc;
  logic [7:0][6:0]  cfg_tfaw;
  logic [7:0][3:0]  cfg_trrd;
  logic [7:0][3:0]  cfg_txp;
  logic [7:0][2:0]  cfg_tccd;
  logic [7:0][7:0]  cfg_trfc;
  logic [7:0][11:0] cfg_ref_win;

  top_cfg_dist u_dist (
    .clk              (copy_clk),
    .trk_en           (trk_en),
    .hash_seed        (hash_seed),
    .t_rcd            (t_rcd),
    .t_rp             (t_rp),
    .t_ras            (t_ras),
    .t_rc             (t_rc),
    .t_rrd            (t_rrd),
    .t_faw            (t_faw),
    .t_ccd            (t_ccd),
    .t_rtp            (t_rtp),
    .t_wr             (t_wr),
    .t_rfc            (t_rfc),
    .t_xp             (t_xp),
    .rl               (rl),
    .ref_win          (ref_win),
    .trk_threshold    (trk_threshold),
    .bus_trk_en       (bus_trk_en),
    .bus_hash_seed    (bus_hash_seed),
    .bus_threshold_m1 (bus_threshold_m1),
    .bus_rl           (bus_rl),
    .cfg_trcd         (cfg_trcd),
    .cfg_trp          (cfg_trp),
    .cfg_tras         (cfg_tras),
    .cfg_trtp         (cfg_trtp),
    .cfg_twr          (cfg_twr),
    .cfg_trc          (cfg_trc),
    .cfg_tfaw         (cfg_tfaw),
    .cfg_trrd         (cfg_trrd),
    .cfg_txp          (cfg_txp),
    .cfg_tccd         (cfg_tccd),
    .cfg_trfc         (cfg_trfc),
    .cfg_ref_win      (cfg_ref_win)
  );

  // Refresh timebase, never gated
  logic [7:0][1:0] ref_tick;
  logic            track_clear;

  top_ref_timebase u_timebase (
    .clk          (core_clk_root),
    .rst          (core_rst),
    .chan_rst     (core_rst_sync),
    .ref_int      (ref_int),
    .clear_period (trk_clear),
    .ref_tick     (ref_tick),
    .track_clear  (track_clear)
  );

  // Partition signals by PC (PC p is pc p mod 2 of channel p / 2)
  logic [15:0][47:0] slot;
  logic [15:0][4:0]  rsv_req_early;
  logic [15:0][5:0]  rsv_req_space;
  logic [15:0]       rsv_gnt_vld;
  logic [15:0][4:0]  rsv_gnt_delay;
  logic [15:0][3:0]  act_bank;
  logic [15:0][15:0] act_row;
  logic [15:0]       trr_vld;
  logic [15:0][3:0]  trr_bank;
  logic [15:0][15:0] trr_row;
  logic [15:0][15:0] trr_pend;
  logic [8:0][7:0]   scan_chain;

  // Channel partitions, with scan chain k passing through each in turn
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[8];

  cseq_chan u_chan0 (
    .ch_clk         (ch_clk0),
    .ch_rst_n       (ch_rst_n0),
    .phy_row        (phy0_row),
    .phy_row_par    (phy0_row_par),
    .phy_col        (phy0_col),
    .phy_col_par    (phy0_col_par),
    .phy_alert      (phy0_alert),
    .phy_ref_mark   (phy0_ref_mark),
    .core_clk       (core_clk_root),
    .core_rst_sync  (core_rst_sync[0]),
    .slot0          (slot[0]),
    .slot1          (slot[1]),
    .rsv_req0_vld   (rsv_req_vld[0]),
    .rsv_req0_early (rsv_req_early[0]),
    .rsv_req0_space (rsv_req_space[0]),
    .rsv_req1_vld   (rsv_req_vld[1]),
    .rsv_req1_early (rsv_req_early[1]),
    .rsv_req1_space (rsv_req_space[1]),
    .rsv_gnt0_vld   (rsv_gnt_vld[0]),
    .rsv_gnt0_delay (rsv_gnt_delay[0]),
    .rsv_gnt1_vld   (rsv_gnt_vld[1]),
    .rsv_gnt1_delay (rsv_gnt_delay[1]),
    .act0_vld       (act_vld[0]),
    .act0_bank      (act_bank[0]),
    .act0_row       (act_row[0]),
    .act1_vld       (act_vld[1]),
    .act1_bank      (act_bank[1]),
    .act1_row       (act_row[1]),
    .trr0_vld       (trr_vld[0]),
    .trr0_bank      (trr_bank[0]),
    .trr0_row       (trr_row[0]),
    .trr0_pend      (trr_pend[0]),
    .trr1_vld       (trr_vld[1]),
    .trr1_bank      (trr_bank[1]),
    .trr1_row       (trr_row[1]),
    .trr1_pend      (trr_pend[1]),
    .ref_tick       (ref_tick[0]),
    .cfg_trcd       (cfg_trcd[0]),
    .cfg_trp        (cfg_trp[0]),
    .cfg_tras       (cfg_tras[0]),
    .cfg_trtp       (cfg_trtp[0]),
    .cfg_twr        (cfg_twr[0]),
    .cfg_trc        (cfg_trc[0]),
    .cfg_tfaw       (cfg_tfaw[0]),
    .cfg_trrd       (cfg_trrd[0]),
    .cfg_txp        (cfg_txp[0]),
    .cfg_tccd       (cfg_tccd[0]),
    .cfg_trfc       (cfg_trfc[0]),
    .cfg_ref_win    (cfg_ref_win[0]),
    .pd_state       (pd_state_raw[0]),
    .evt_row_par    (evt_row_par[0]),
    .evt_col_par    (evt_col_par[0]),
    .evt_row_drop   (evt_row_drop[0]),
    .evt_col_drop   (evt_col_drop[0]),
    .evt_perr       (evt_perr[0]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  cseq_chan u_chan1 (
    .ch_clk         (ch_clk1),
    .ch_rst_n       (ch_rst_n1),
    .phy_row        (phy1_row),
    .phy_row_par    (phy1_row_par),
    .phy_col        (phy1_col),
    .phy_col_par    (phy1_col_par),
    .phy_alert      (phy1_alert),
    .phy_ref_mark   (phy1_ref_mark),
    .core_clk       (core_clk_root),
    .core_rst_sync  (core_rst_sync[1]),
    .slot0          (slot[2]),
    .slot1          (slot[3]),
    .rsv_req0_vld   (rsv_req_vld[2]),
    .rsv_req0_early (rsv_req_early[2]),
    .rsv_req0_space (rsv_req_space[2]),
    .rsv_req1_vld   (rsv_req_vld[3]),
    .rsv_req1_early (rsv_req_early[3]),
    .rsv_req1_space (rsv_req_space[3]),
    .rsv_gnt0_vld   (rsv_gnt_vld[2]),
    .rsv_gnt0_delay (rsv_gnt_delay[2]),
    .rsv_gnt1_vld   (rsv_gnt_vld[3]),
    .rsv_gnt1_delay (rsv_gnt_delay[3]),
    .act0_vld       (act_vld[2]),
    .act0_bank      (act_bank[2]),
    .act0_row       (act_row[2]),
    .act1_vld       (act_vld[3]),
    .act1_bank      (act_bank[3]),
    .act1_row       (act_row[3]),
    .trr0_vld       (trr_vld[2]),
    .trr0_bank      (trr_bank[2]),
    .trr0_row       (trr_row[2]),
    .trr0_pend      (trr_pend[2]),
    .trr1_vld       (trr_vld[3]),
    .trr1_bank      (trr_bank[3]),
    .trr1_row       (trr_row[3]),
    .trr1_pend      (trr_pend[3]),
    .ref_tick       (ref_tick[1]),
    .cfg_trcd       (cfg_trcd[1]),
    .cfg_trp        (cfg_trp[1]),
    .cfg_tras       (cfg_tras[1]),
    .cfg_trtp       (cfg_trtp[1]),
    .cfg_twr        (cfg_twr[1]),
    .cfg_trc        (cfg_trc[1]),
    .cfg_tfaw       (cfg_tfaw[1]),
    .cfg_trrd       (cfg_trrd[1]),
    .cfg_txp        (cfg_txp[1]),
    .cfg_tccd       (cfg_tccd[1]),
    .cfg_trfc       (cfg_trfc[1]),
    .cfg_ref_win    (cfg_ref_win[1]),
    .pd_state       (pd_state_raw[1]),
    .evt_row_par    (evt_row_par[1]),
    .evt_col_par    (evt_col_par[1]),
    .evt_row_drop   (evt_row_drop[1]),
    .evt_col_drop   (evt_col_drop[1]),
    .evt_perr       (evt_perr[1]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  cseq_chan u_chan2 (
    .ch_clk         (ch_clk2),
    .ch_rst_n       (ch_rst_n2),
    .phy_row        (phy2_row),
    .phy_row_par    (phy2_row_par),
    .phy_col        (phy2_col),
    .phy_col_par    (phy2_col_par),
    .phy_alert      (phy2_alert),
    .phy_ref_mark   (phy2_ref_mark),
    .core_clk       (core_clk_root),
    .core_rst_sync  (core_rst_sync[2]),
    .slot0          (slot[4]),
    .slot1          (slot[5]),
    .rsv_req0_vld   (rsv_req_vld[4]),
    .rsv_req0_early (rsv_req_early[4]),
    .rsv_req0_space (rsv_req_space[4]),
    .rsv_req1_vld   (rsv_req_vld[5]),
    .rsv_req1_early (rsv_req_early[5]),
    .rsv_req1_space (rsv_req_space[5]),
    .rsv_gnt0_vld   (rsv_gnt_vld[4]),
    .rsv_gnt0_delay (rsv_gnt_delay[4]),
    .rsv_gnt1_vld   (rsv_gnt_vld[5]),
    .rsv_gnt1_delay (rsv_gnt_delay[5]),
    .act0_vld       (act_vld[4]),
    .act0_bank      (act_bank[4]),
    .act0_row       (act_row[4]),
    .act1_vld       (act_vld[5]),
    .act1_bank      (act_bank[5]),
    .act1_row       (act_row[5]),
    .trr0_vld       (trr_vld[4]),
    .trr0_bank      (trr_bank[4]),
    .trr0_row       (trr_row[4]),
    .trr0_pend      (trr_pend[4]),
    .trr1_vld       (trr_vld[5]),
    .trr1_bank      (trr_bank[5]),
    .trr1_row       (trr_row[5]),
    .trr1_pend      (trr_pend[5]),
    .ref_tick       (ref_tick[2]),
    .cfg_trcd       (cfg_trcd[2]),
    .cfg_trp        (cfg_trp[2]),
    .cfg_tras       (cfg_tras[2]),
    .cfg_trtp       (cfg_trtp[2]),
    .cfg_twr        (cfg_twr[2]),
    .cfg_trc        (cfg_trc[2]),
    .cfg_tfaw       (cfg_tfaw[2]),
    .cfg_trrd       (cfg_trrd[2]),
    .cfg_txp        (cfg_txp[2]),
    .cfg_tccd       (cfg_tccd[2]),
    .cfg_trfc       (cfg_trfc[2]),
    .cfg_ref_win    (cfg_ref_win[2]),
    .pd_state       (pd_state_raw[2]),
    .evt_row_par    (evt_row_par[2]),
    .evt_col_par    (evt_col_par[2]),
    .evt_row_drop   (evt_row_drop[2]),
    .evt_col_drop   (evt_col_drop[2]),
    .evt_perr       (evt_perr[2]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  cseq_chan u_chan3 (
    .ch_clk         (ch_clk3),
    .ch_rst_n       (ch_rst_n3),
    .phy_row        (phy3_row),
    .phy_row_par    (phy3_row_par),
    .phy_col        (phy3_col),
    .phy_col_par    (phy3_col_par),
    .phy_alert      (phy3_alert),
    .phy_ref_mark   (phy3_ref_mark),
    .core_clk       (core_clk_root),
    .core_rst_sync  (core_rst_sync[3]),
    .slot0          (slot[6]),
    .slot1          (slot[7]),
    .rsv_req0_vld   (rsv_req_vld[6]),
    .rsv_req0_early (rsv_req_early[6]),
    .rsv_req0_space (rsv_req_space[6]),
    .rsv_req1_vld   (rsv_req_vld[7]),
    .rsv_req1_early (rsv_req_early[7]),
    .rsv_req1_space (rsv_req_space[7]),
    .rsv_gnt0_vld   (rsv_gnt_vld[6]),
    .rsv_gnt0_delay (rsv_gnt_delay[6]),
    .rsv_gnt1_vld   (rsv_gnt_vld[7]),
    .rsv_gnt1_delay (rsv_gnt_delay[7]),
    .act0_vld       (act_vld[6]),
    .act0_bank      (act_bank[6]),
    .act0_row       (act_row[6]),
    .act1_vld       (act_vld[7]),
    .act1_bank      (act_bank[7]),
    .act1_row       (act_row[7]),
    .trr0_vld       (trr_vld[6]),
    .trr0_bank      (trr_bank[6]),
    .trr0_row       (trr_row[6]),
    .trr0_pend      (trr_pend[6]),
    .trr1_vld       (trr_vld[7]),
    .trr1_bank      (trr_bank[7]),
    .trr1_row       (trr_row[7]),
    .trr1_pend      (trr_pend[7]),
    .ref_tick       (ref_tick[3]),
    .cfg_trcd       (cfg_trcd[3]),
    .cfg_trp        (cfg_trp[3]),
    .cfg_tras       (cfg_tras[3]),
    .cfg_trtp       (cfg_trtp[3]),
    .cfg_twr        (cfg_twr[3]),
    .cfg_trc        (cfg_trc[3]),
    .cfg_tfaw       (cfg_tfaw[3]),
    .cfg_trrd       (cfg_trrd[3]),
    .cfg_txp        (cfg_txp[3]),
    .cfg_tccd       (cfg_tccd[3]),
    .cfg_trfc       (cfg_trfc[3]),
    .cfg_ref_win    (cfg_ref_win[3]),
    .pd_state       (pd_state_raw[3]),
    .evt_row_par    (evt_row_par[3]),
    .evt_col_par    (evt_col_par[3]),
    .evt_row_drop   (evt_row_drop[3]),
    .evt_col_drop   (evt_col_drop[3]),
    .evt_perr       (evt_perr[3]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  cseq_chan u_chan4 (
    .ch_clk         (ch_clk4),
    .ch_rst_n       (ch_rst_n4),
    .phy_row        (phy4_row),
    .phy_row_par    (phy4_row_par),
    .phy_col        (phy4_col),
    .phy_col_par    (phy4_col_par),
    .phy_alert      (phy4_alert),
    .phy_ref_mark   (phy4_ref_mark),
    .core_clk       (core_clk_root),
    .core_rst_sync  (core_rst_sync[4]),
    .slot0          (slot[8]),
    .slot1          (slot[9]),
    .rsv_req0_vld   (rsv_req_vld[8]),
    .rsv_req0_early (rsv_req_early[8]),
    .rsv_req0_space (rsv_req_space[8]),
    .rsv_req1_vld   (rsv_req_vld[9]),
    .rsv_req1_early (rsv_req_early[9]),
    .rsv_req1_space (rsv_req_space[9]),
    .rsv_gnt0_vld   (rsv_gnt_vld[8]),
    .rsv_gnt0_delay (rsv_gnt_delay[8]),
    .rsv_gnt1_vld   (rsv_gnt_vld[9]),
    .rsv_gnt1_delay (rsv_gnt_delay[9]),
    .act0_vld       (act_vld[8]),
    .act0_bank      (act_bank[8]),
    .act0_row       (act_row[8]),
    .act1_vld       (act_vld[9]),
    .act1_bank      (act_bank[9]),
    .act1_row       (act_row[9]),
    .trr0_vld       (trr_vld[8]),
    .trr0_bank      (trr_bank[8]),
    .trr0_row       (trr_row[8]),
    .trr0_pend      (trr_pend[8]),
    .trr1_vld       (trr_vld[9]),
    .trr1_bank      (trr_bank[9]),
    .trr1_row       (trr_row[9]),
    .trr1_pend      (trr_pend[9]),
    .ref_tick       (ref_tick[4]),
    .cfg_trcd       (cfg_trcd[4]),
    .cfg_trp        (cfg_trp[4]),
    .cfg_tras       (cfg_tras[4]),
    .cfg_trtp       (cfg_trtp[4]),
    .cfg_twr        (cfg_twr[4]),
    .cfg_trc        (cfg_trc[4]),
    .cfg_tfaw       (cfg_tfaw[4]),
    .cfg_trrd       (cfg_trrd[4]),
    .cfg_txp        (cfg_txp[4]),
    .cfg_tccd       (cfg_tccd[4]),
    .cfg_trfc       (cfg_trfc[4]),
    .cfg_ref_win    (cfg_ref_win[4]),
    .pd_state       (pd_state_raw[4]),
    .evt_row_par    (evt_row_par[4]),
    .evt_col_par    (evt_col_par[4]),
    .evt_row_drop   (evt_row_drop[4]),
    .evt_col_drop   (evt_col_drop[4]),
    .evt_perr       (evt_perr[4]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5])
  );

  cseq_chan u_chan5 (
    .ch_clk         (ch_clk5),
    .ch_rst_n       (ch_rst_n5),
    .phy_row        (phy5_row),
    .phy_row_par    (phy5_row_par),
    .phy_col        (phy5_col),
    .phy_col_par    (phy5_col_par),
    .phy_alert      (phy5_alert),
    .phy_ref_mark   (phy5_ref_mark),
    .core_clk       (core_clk_root),
    .core_rst_sync  (core_rst_sync[5]),
    .slot0          (slot[10]),
    .slot1          (slot[11]),
    .rsv_req0_vld   (rsv_req_vld[10]),
    .rsv_req0_early (rsv_req_early[10]),
    .rsv_req0_space (rsv_req_space[10]),
    .rsv_req1_vld   (rsv_req_vld[11]),
    .rsv_req1_early (rsv_req_early[11]),
    .rsv_req1_space (rsv_req_space[11]),
    .rsv_gnt0_vld   (rsv_gnt_vld[10]),
    .rsv_gnt0_delay (rsv_gnt_delay[10]),
    .rsv_gnt1_vld   (rsv_gnt_vld[11]),
    .rsv_gnt1_delay (rsv_gnt_delay[11]),
    .act0_vld       (act_vld[10]),
    .act0_bank      (act_bank[10]),
    .act0_row       (act_row[10]),
    .act1_vld       (act_vld[11]),
    .act1_bank      (act_bank[11]),
    .act1_row       (act_row[11]),
    .trr0_vld       (trr_vld[10]),
    .trr0_bank      (trr_bank[10]),
    .trr0_row       (trr_row[10]),
    .trr0_pend      (trr_pend[10]),
    .trr1_vld       (trr_vld[11]),
    .trr1_bank      (trr_bank[11]),
    .trr1_row       (trr_row[11]),
    .trr1_pend      (trr_pend[11]),
    .ref_tick       (ref_tick[5]),
    .cfg_trcd       (cfg_trcd[5]),
    .cfg_trp        (cfg_trp[5]),
    .cfg_tras       (cfg_tras[5]),
    .cfg_trtp       (cfg_trtp[5]),
    .cfg_twr        (cfg_twr[5]),
    .cfg_trc        (cfg_trc[5]),
    .cfg_tfaw       (cfg_tfaw[5]),
    .cfg_trrd       (cfg_trrd[5]),
    .cfg_txp        (cfg_txp[5]),
    .cfg_tccd       (cfg_tccd[5]),
    .cfg_trfc       (cfg_trfc[5]),
    .cfg_ref_win    (cfg_ref_win[5]),
    .pd_state       (pd_state_raw[5]),
    .evt_row_par    (evt_row_par[5]),
    .evt_col_par    (evt_col_par[5]),
    .evt_row_drop   (evt_row_drop[5]),
    .evt_col_drop   (evt_col_drop[5]),
    .evt_perr       (evt_perr[5]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6])
  );

  cseq_chan u_chan6 (
    .ch_clk         (ch_clk6),
    .ch_rst_n       (ch_rst_n6),
    .phy_row        (phy6_row),
    .phy_row_par    (phy6_row_par),
    .phy_col        (phy6_col),
    .phy_col_par    (phy6_col_par),
    .phy_alert      (phy6_alert),
    .phy_ref_mark   (phy6_ref_mark),
    .core_clk       (core_clk_root),
    .core_rst_sync  (core_rst_sync[6]),
    .slot0          (slot[12]),
    .slot1          (slot[13]),
    .rsv_req0_vld   (rsv_req_vld[12]),
    .rsv_req0_early (rsv_req_early[12]),
    .rsv_req0_space (rsv_req_space[12]),
    .rsv_req1_vld   (rsv_req_vld[13]),
    .rsv_req1_early (rsv_req_early[13]),
    .rsv_req1_space (rsv_req_space[13]),
    .rsv_gnt0_vld   (rsv_gnt_vld[12]),
    .rsv_gnt0_delay (rsv_gnt_delay[12]),
    .rsv_gnt1_vld   (rsv_gnt_vld[13]),
    .rsv_gnt1_delay (rsv_gnt_delay[13]),
    .act0_vld       (act_vld[12]),
    .act0_bank      (act_bank[12]),
    .act0_row       (act_row[12]),
    .act1_vld       (act_vld[13]),
    .act1_bank      (act_bank[13]),
    .act1_row       (act_row[13]),
    .trr0_vld       (trr_vld[12]),
    .trr0_bank      (trr_bank[12]),
    .trr0_row       (trr_row[12]),
    .trr0_pend      (trr_pend[12]),
    .trr1_vld       (trr_vld[13]),
    .trr1_bank      (trr_bank[13]),
    .trr1_row       (trr_row[13]),
    .trr1_pend      (trr_pend[13]),
    .ref_tick       (ref_tick[6]),
    .cfg_trcd       (cfg_trcd[6]),
    .cfg_trp        (cfg_trp[6]),
    .cfg_tras       (cfg_tras[6]),
    .cfg_trtp       (cfg_trtp[6]),
    .cfg_twr        (cfg_twr[6]),
    .cfg_trc        (cfg_trc[6]),
    .cfg_tfaw       (cfg_tfaw[6]),
    .cfg_trrd       (cfg_trrd[6]),
    .cfg_txp        (cfg_txp[6]),
    .cfg_tccd       (cfg_tccd[6]),
    .cfg_trfc       (cfg_trfc[6]),
    .cfg_ref_win    (cfg_ref_win[6]),
    .pd_state       (pd_state_raw[6]),
    .evt_row_par    (evt_row_par[6]),
    .evt_col_par    (evt_col_par[6]),
    .evt_row_drop   (evt_row_drop[6]),
    .evt_col_drop   (evt_col_drop[6]),
    .evt_perr       (evt_perr[6]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7])
  );

  cseq_chan u_chan7 (
    .ch_clk         (ch_clk7),
    .ch_rst_n       (ch_rst_n7),
    .phy_row        (phy7_row),
    .phy_row_par    (phy7_row_par),
    .phy_col        (phy7_col),
    .phy_col_par    (phy7_col_par),
    .phy_alert      (phy7_alert),
    .phy_ref_mark   (phy7_ref_mark),
    .core_clk       (core_clk_root),
    .core_rst_sync  (core_rst_sync[7]),
    .slot0          (slot[14]),
    .slot1          (slot[15]),
    .rsv_req0_vld   (rsv_req_vld[14]),
    .rsv_req0_early (rsv_req_early[14]),
    .rsv_req0_space (rsv_req_space[14]),
    .rsv_req1_vld   (rsv_req_vld[15]),
    .rsv_req1_early (rsv_req_early[15]),
    .rsv_req1_space (rsv_req_space[15]),
    .rsv_gnt0_vld   (rsv_gnt_vld[14]),
    .rsv_gnt0_delay (rsv_gnt_delay[14]),
    .rsv_gnt1_vld   (rsv_gnt_vld[15]),
    .rsv_gnt1_delay (rsv_gnt_delay[15]),
    .act0_vld       (act_vld[14]),
    .act0_bank      (act_bank[14]),
    .act0_row       (act_row[14]),
    .act1_vld       (act_vld[15]),
    .act1_bank      (act_bank[15]),
    .act1_row       (act_row[15]),
    .trr0_vld       (trr_vld[14]),
    .trr0_bank      (trr_bank[14]),
    .trr0_row       (trr_row[14]),
    .trr0_pend      (trr_pend[14]),
    .trr1_vld       (trr_vld[15]),
    .trr1_bank      (trr_bank[15]),
    .trr1_row       (trr_row[15]),
    .trr1_pend      (trr_pend[15]),
    .ref_tick       (ref_tick[7]),
    .cfg_trcd       (cfg_trcd[7]),
    .cfg_trp        (cfg_trp[7]),
    .cfg_tras       (cfg_tras[7]),
    .cfg_trtp       (cfg_trtp[7]),
    .cfg_twr        (cfg_twr[7]),
    .cfg_trc        (cfg_trc[7]),
    .cfg_tfaw       (cfg_tfaw[7]),
    .cfg_trrd       (cfg_trrd[7]),
    .cfg_txp        (cfg_txp[7]),
    .cfg_tccd       (cfg_tccd[7]),
    .cfg_trfc       (cfg_trfc[7]),
    .cfg_ref_win    (cfg_ref_win[7]),
    .pd_state       (pd_state_raw[7]),
    .evt_row_par    (evt_row_par[7]),
    .evt_col_par    (evt_col_par[7]),
    .evt_row_drop   (evt_row_drop[7]),
    .evt_col_drop   (evt_col_drop[7]),
    .evt_perr       (evt_perr[7]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8])
  );

  // Return-slot schedulers, one per bus (channels 2b and 2b + 1)
  logic [3:0]      ret_vld;
  logic [3:0][1:0] ret_sel;

  top_rsv_sched u_sched0 (
    .clk       (bus_clk[0]),
    .clk_root  (port_clk[0]),
    .rst       (core_rst),
    .rl        (bus_rl[0]),
    .req_vld   (rsv_req_vld[3:0]),
    .req_early (rsv_req_early[3:0]),
    .req_space (rsv_req_space[3:0]),
    .gnt_vld   (rsv_gnt_vld[3:0]),
    .gnt_delay (rsv_gnt_delay[3:0]),
    .ret_vld   (ret_vld[0]),
    .ret_sel   (ret_sel[0]),
    .idle      (sched_idle[0]),
    .wake      (sched_wake[0])
  );

  top_rsv_sched u_sched1 (
    .clk       (bus_clk[1]),
    .clk_root  (port_clk[1]),
    .rst       (core_rst),
    .rl        (bus_rl[1]),
    .req_vld   (rsv_req_vld[7:4]),
    .req_early (rsv_req_early[7:4]),
    .req_space (rsv_req_space[7:4]),
    .gnt_vld   (rsv_gnt_vld[7:4]),
    .gnt_delay (rsv_gnt_delay[7:4]),
    .ret_vld   (ret_vld[1]),
    .ret_sel   (ret_sel[1]),
    .idle      (sched_idle[1]),
    .wake      (sched_wake[1])
  );

  top_rsv_sched u_sched2 (
    .clk       (bus_clk[2]),
    .clk_root  (port_clk[2]),
    .rst       (core_rst),
    .rl        (bus_rl[2]),
    .req_vld   (rsv_req_vld[11:8]),
    .req_early (rsv_req_early[11:8]),
    .req_space (rsv_req_space[11:8]),
    .gnt_vld   (rsv_gnt_vld[11:8]),
    .gnt_delay (rsv_gnt_delay[11:8]),
    .ret_vld   (ret_vld[2]),
    .ret_sel   (ret_sel[2]),
    .idle      (sched_idle[2]),
    .wake      (sched_wake[2])
  );

  top_rsv_sched u_sched3 (
    .clk       (bus_clk[3]),
    .clk_root  (port_clk[3]),
    .rst       (core_rst),
    .rl        (bus_rl[3]),
    .req_vld   (rsv_req_vld[15:12]),
    .req_early (rsv_req_early[15:12]),
    .req_space (rsv_req_space[15:12]),
    .gnt_vld   (rsv_gnt_vld[15:12]),
    .gnt_delay (rsv_gnt_delay[15:12]),
    .ret_vld   (ret_vld[3]),
    .ret_sel   (ret_sel[3]),
    .idle      (sched_idle[3]),
    .wake      (sched_wake[3])
  );

  // Activation trackers, one per PC
  top_act_track u_track0 (
    .clk          (bus_clk[0]),
    .clk_root     (port_clk[0]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[0]),
    .hash_seed    (bus_hash_seed[0]),
    .threshold_m1 (bus_threshold_m1[0]),
    .clear        (track_clear),
    .act_vld      (act_vld[0]),
    .act_bank     (act_bank[0]),
    .act_row      (act_row[0]),
    .trr_pend     (trr_pend[0]),
    .trr_vld      (trr_vld[0]),
    .trr_bank     (trr_bank[0]),
    .trr_row      (trr_row[0]),
    .idle         (track_idle[0]),
    .wake         (track_wake[0])
  );

  top_act_track u_track1 (
    .clk          (bus_clk[0]),
    .clk_root     (port_clk[0]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[0]),
    .hash_seed    (bus_hash_seed[0]),
    .threshold_m1 (bus_threshold_m1[0]),
    .clear        (track_clear),
    .act_vld      (act_vld[1]),
    .act_bank     (act_bank[1]),
    .act_row      (act_row[1]),
    .trr_pend     (trr_pend[1]),
    .trr_vld      (trr_vld[1]),
    .trr_bank     (trr_bank[1]),
    .trr_row      (trr_row[1]),
    .idle         (track_idle[1]),
    .wake         (track_wake[1])
  );

  top_act_track u_track2 (
    .clk          (bus_clk[0]),
    .clk_root     (port_clk[0]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[0]),
    .hash_seed    (bus_hash_seed[0]),
    .threshold_m1 (bus_threshold_m1[0]),
    .clear        (track_clear),
    .act_vld      (act_vld[2]),
    .act_bank     (act_bank[2]),
    .act_row      (act_row[2]),
    .trr_pend     (trr_pend[2]),
    .trr_vld      (trr_vld[2]),
    .trr_bank     (trr_bank[2]),
    .trr_row      (trr_row[2]),
    .idle         (track_idle[2]),
    .wake         (track_wake[2])
  );

  top_act_track u_track3 (
    .clk          (bus_clk[0]),
    .clk_root     (port_clk[0]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[0]),
    .hash_seed    (bus_hash_seed[0]),
    .threshold_m1 (bus_threshold_m1[0]),
    .clear        (track_clear),
    .act_vld      (act_vld[3]),
    .act_bank     (act_bank[3]),
    .act_row      (act_row[3]),
    .trr_pend     (trr_pend[3]),
    .trr_vld      (trr_vld[3]),
    .trr_bank     (trr_bank[3]),
    .trr_row      (trr_row[3]),
    .idle         (track_idle[3]),
    .wake         (track_wake[3])
  );

  top_act_track u_track4 (
    .clk          (bus_clk[1]),
    .clk_root     (port_clk[1]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[1]),
    .hash_seed    (bus_hash_seed[1]),
    .threshold_m1 (bus_threshold_m1[1]),
    .clear        (track_clear),
    .act_vld      (act_vld[4]),
    .act_bank     (act_bank[4]),
    .act_row      (act_row[4]),
    .trr_pend     (trr_pend[4]),
    .trr_vld      (trr_vld[4]),
    .trr_bank     (trr_bank[4]),
    .trr_row      (trr_row[4]),
    .idle         (track_idle[4]),
    .wake         (track_wake[4])
  );

  top_act_track u_track5 (
    .clk          (bus_clk[1]),
    .clk_root     (port_clk[1]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[1]),
    .hash_seed    (bus_hash_seed[1]),
    .threshold_m1 (bus_threshold_m1[1]),
    .clear        (track_clear),
    .act_vld      (act_vld[5]),
    .act_bank     (act_bank[5]),
    .act_row      (act_row[5]),
    .trr_pend     (trr_pend[5]),
    .trr_vld      (trr_vld[5]),
    .trr_bank     (trr_bank[5]),
    .trr_row      (trr_row[5]),
    .idle         (track_idle[5]),
    .wake         (track_wake[5])
  );

  top_act_track u_track6 (
    .clk          (bus_clk[1]),
    .clk_root     (port_clk[1]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[1]),
    .hash_seed    (bus_hash_seed[1]),
    .threshold_m1 (bus_threshold_m1[1]),
    .clear        (track_clear),
    .act_vld      (act_vld[6]),
    .act_bank     (act_bank[6]),
    .act_row      (act_row[6]),
    .trr_pend     (trr_pend[6]),
    .trr_vld      (trr_vld[6]),
    .trr_bank     (trr_bank[6]),
    .trr_row      (trr_row[6]),
    .idle         (track_idle[6]),
    .wake         (track_wake[6])
  );

  top_act_track u_track7 (
    .clk          (bus_clk[1]),
    .clk_root     (port_clk[1]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[1]),
    .hash_seed    (bus_hash_seed[1]),
    .threshold_m1 (bus_threshold_m1[1]),
    .clear        (track_clear),
    .act_vld      (act_vld[7]),
    .act_bank     (act_bank[7]),
    .act_row      (act_row[7]),
    .trr_pend     (trr_pend[7]),
    .trr_vld      (trr_vld[7]),
    .trr_bank     (trr_bank[7]),
    .trr_row      (trr_row[7]),
    .idle         (track_idle[7]),
    .wake         (track_wake[7])
  );

  top_act_track u_track8 (
    .clk          (bus_clk[2]),
    .clk_root     (port_clk[2]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[2]),
    .hash_seed    (bus_hash_seed[2]),
    .threshold_m1 (bus_threshold_m1[2]),
    .clear        (track_clear),
    .act_vld      (act_vld[8]),
    .act_bank     (act_bank[8]),
    .act_row      (act_row[8]),
    .trr_pend     (trr_pend[8]),
    .trr_vld      (trr_vld[8]),
    .trr_bank     (trr_bank[8]),
    .trr_row      (trr_row[8]),
    .idle         (track_idle[8]),
    .wake         (track_wake[8])
  );

  top_act_track u_track9 (
    .clk          (bus_clk[2]),
    .clk_root     (port_clk[2]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[2]),
    .hash_seed    (bus_hash_seed[2]),
    .threshold_m1 (bus_threshold_m1[2]),
    .clear        (track_clear),
    .act_vld      (act_vld[9]),
    .act_bank     (act_bank[9]),
    .act_row      (act_row[9]),
    .trr_pend     (trr_pend[9]),
    .trr_vld      (trr_vld[9]),
    .trr_bank     (trr_bank[9]),
    .trr_row      (trr_row[9]),
    .idle         (track_idle[9]),
    .wake         (track_wake[9])
  );

  top_act_track u_track10 (
    .clk          (bus_clk[2]),
    .clk_root     (port_clk[2]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[2]),
    .hash_seed    (bus_hash_seed[2]),
    .threshold_m1 (bus_threshold_m1[2]),
    .clear        (track_clear),
    .act_vld      (act_vld[10]),
    .act_bank     (act_bank[10]),
    .act_row      (act_row[10]),
    .trr_pend     (trr_pend[10]),
    .trr_vld      (trr_vld[10]),
    .trr_bank     (trr_bank[10]),
    .trr_row      (trr_row[10]),
    .idle         (track_idle[10]),
    .wake         (track_wake[10])
  );

  top_act_track u_track11 (
    .clk          (bus_clk[2]),
    .clk_root     (port_clk[2]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[2]),
    .hash_seed    (bus_hash_seed[2]),
    .threshold_m1 (bus_threshold_m1[2]),
    .clear        (track_clear),
    .act_vld      (act_vld[11]),
    .act_bank     (act_bank[11]),
    .act_row      (act_row[11]),
    .trr_pend     (trr_pend[11]),
    .trr_vld      (trr_vld[11]),
    .trr_bank     (trr_bank[11]),
    .trr_row      (trr_row[11]),
    .idle         (track_idle[11]),
    .wake         (track_wake[11])
  );

  top_act_track u_track12 (
    .clk          (bus_clk[3]),
    .clk_root     (port_clk[3]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[3]),
    .hash_seed    (bus_hash_seed[3]),
    .threshold_m1 (bus_threshold_m1[3]),
    .clear        (track_clear),
    .act_vld      (act_vld[12]),
    .act_bank     (act_bank[12]),
    .act_row      (act_row[12]),
    .trr_pend     (trr_pend[12]),
    .trr_vld      (trr_vld[12]),
    .trr_bank     (trr_bank[12]),
    .trr_row      (trr_row[12]),
    .idle         (track_idle[12]),
    .wake         (track_wake[12])
  );

  top_act_track u_track13 (
    .clk          (bus_clk[3]),
    .clk_root     (port_clk[3]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[3]),
    .hash_seed    (bus_hash_seed[3]),
    .threshold_m1 (bus_threshold_m1[3]),
    .clear        (track_clear),
    .act_vld      (act_vld[13]),
    .act_bank     (act_bank[13]),
    .act_row      (act_row[13]),
    .trr_pend     (trr_pend[13]),
    .trr_vld      (trr_vld[13]),
    .trr_bank     (trr_bank[13]),
    .trr_row      (trr_row[13]),
    .idle         (track_idle[13]),
    .wake         (track_wake[13])
  );

  top_act_track u_track14 (
    .clk          (bus_clk[3]),
    .clk_root     (port_clk[3]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[3]),
    .hash_seed    (bus_hash_seed[3]),
    .threshold_m1 (bus_threshold_m1[3]),
    .clear        (track_clear),
    .act_vld      (act_vld[14]),
    .act_bank     (act_bank[14]),
    .act_row      (act_row[14]),
    .trr_pend     (trr_pend[14]),
    .trr_vld      (trr_vld[14]),
    .trr_bank     (trr_bank[14]),
    .trr_row      (trr_row[14]),
    .idle         (track_idle[14]),
    .wake         (track_wake[14])
  );

  top_act_track u_track15 (
    .clk          (bus_clk[3]),
    .clk_root     (port_clk[3]),
    .rst          (core_rst),
    .trk_en       (bus_trk_en[3]),
    .hash_seed    (bus_hash_seed[3]),
    .threshold_m1 (bus_threshold_m1[3]),
    .clear        (track_clear),
    .act_vld      (act_vld[15]),
    .act_bank     (act_bank[15]),
    .act_row      (act_row[15]),
    .trr_pend     (trr_pend[15]),
    .trr_vld      (trr_vld[15]),
    .trr_bank     (trr_bank[15]),
    .trr_row      (trr_row[15]),
    .idle         (track_idle[15]),
    .wake         (track_wake[15])
  );

  // North-edge output registers
  logic [15:0][47:0] tsv_slot;
  logic [3:0]        tsv_ret_vld;
  logic [3:0][1:0]   tsv_ret_sel;

  top_slot_out u_slot_out (
    .clk         (core_clk_root),
    .bus_clk     (bus_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .slot_in     (slot),
    .ret_vld_in  (ret_vld),
    .ret_sel_in  (ret_sel),
    .tsv_slot    (tsv_slot),
    .tsv_ret_vld (tsv_ret_vld),
    .tsv_ret_sel (tsv_ret_sel)
  );

  assign tsv_slot0 = tsv_slot[0];
  assign tsv_slot1 = tsv_slot[1];
  assign tsv_slot2 = tsv_slot[2];
  assign tsv_slot3 = tsv_slot[3];
  assign tsv_slot4 = tsv_slot[4];
  assign tsv_slot5 = tsv_slot[5];
  assign tsv_slot6 = tsv_slot[6];
  assign tsv_slot7 = tsv_slot[7];
  assign tsv_slot8 = tsv_slot[8];
  assign tsv_slot9 = tsv_slot[9];
  assign tsv_slot10 = tsv_slot[10];
  assign tsv_slot11 = tsv_slot[11];
  assign tsv_slot12 = tsv_slot[12];
  assign tsv_slot13 = tsv_slot[13];
  assign tsv_slot14 = tsv_slot[14];
  assign tsv_slot15 = tsv_slot[15];

  assign tsv_ret0_vld = tsv_ret_vld[0];
  assign tsv_ret0_sel = tsv_ret_sel[0];
  assign tsv_ret1_vld = tsv_ret_vld[1];
  assign tsv_ret1_sel = tsv_ret_sel[1];
  assign tsv_ret2_vld = tsv_ret_vld[2];
  assign tsv_ret2_sel = tsv_ret_sel[2];
  assign tsv_ret3_vld = tsv_ret_vld[3];
  assign tsv_ret3_sel = tsv_ret_sel[3];

endmodule
