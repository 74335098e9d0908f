// Channel partition: PHY front end, queues, two pseudo-channel back ends

module cseq_chan #(
  parameter int QUEUE_DEPTH = 8
) (
  // PHY, ch_clk
  input  logic        ch_clk,
  input  logic        ch_rst_n,
  input  logic [39:0] phy_row,
  input  logic        phy_row_par,
  input  logic [31:0] phy_col,
  input  logic        phy_col_par,
  output logic        phy_alert,
  output logic        phy_ref_mark,

  // core side, core_clk
  input  logic        core_clk,
  input  logic        core_rst_sync,
  output logic [47:0] slot0,
  output logic [47:0] slot1,
  output logic        rsv_req0_vld,
  output logic [4:0]  rsv_req0_early,
  output logic [5:0]  rsv_req0_space,
  output logic        rsv_req1_vld,
  output logic [4:0]  rsv_req1_early,
  output logic [5:0]  rsv_req1_space,
  input  logic        rsv_gnt0_vld,
  input  logic [4:0]  rsv_gnt0_delay,
  input  logic        rsv_gnt1_vld,
  input  logic [4:0]  rsv_gnt1_delay,
  output logic        act0_vld,
  output logic [3:0]  act0_bank,
  output logic [15:0] act0_row,
  output logic        act1_vld,
  output logic [3:0]  act1_bank,
  output logic [15:0] act1_row,
  input  logic        trr0_vld,
  input  logic [3:0]  trr0_bank,
  input  logic [15:0] trr0_row,
  input  logic        trr1_vld,
  input  logic [3:0]  trr1_bank,
  input  logic [15:0] trr1_row,
  output logic [15:0] trr0_pend,
  output logic [15:0] trr1_pend,
  input  logic [1:0]  ref_tick,
  input  logic [5:0]  cfg_trcd,
  input  logic [5:0]  cfg_trp,
  input  logic [5:0]  cfg_tras,
  input  logic [5:0]  cfg_trtp,
  input  logic [5:0]  cfg_twr,
  input  logic [6:0]  cfg_trc,
  input  logic [6:0]  cfg_tfaw,
  input  logic [3:0]  cfg_trrd,
  input  logic [3:0]  cfg_txp,
  input  logic [2:0]  cfg_tccd,
  input  logic [7:0]  cfg_trfc,
  input  logic [11:0] cfg_ref_win,
  output logic        pd_state,
  output logic [3:0]  evt_row_par,
  output logic [3:0]  evt_col_par,
  output logic [3:0]  evt_row_drop,
  output logic [3:0]  evt_col_drop,
  output logic [3:0]  evt_perr,

  // scan
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int ROW_WIDTH   = 32;
  localparam int COL_WIDTH   = 38;

  // The chains are stitched into the netlist, so scan_in has no RTL load
  assign scan_out = '0;

  // clocks and resets
  logic       ch_clk_root;
  logic       ch_clk_gated;
  logic       core_clk_root;
  logic [1:0] core_clk_gated;
  logic       ch_rst;
  logic       ch_rst_core;
  logic       ch_gate_enable;
  logic [1:0] core_gate_enable;
  logic       core_rst;
  logic       queue_rst;
  logic       queue_hold;
  logic       channel_reset;
  logic       queue_write_rst;

  chan_clk_rst u_clk_rst (
    .ch_clk           (ch_clk),
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .ch_rst_n         (ch_rst_n),
    .ch_gate_enable   (ch_gate_enable),
    .core_gate_enable (core_gate_enable),
    .ch_clk_root      (ch_clk_root),
    .ch_clk_gated     (ch_clk_gated),
    .core_clk_root    (core_clk_root),
    .core_clk_gated   (core_clk_gated),
    .ch_rst           (ch_rst),
    .ch_rst_core      (ch_rst_core)
  );

  // front end
  logic [39:0]      row_word;
  logic [31:0]      col_word;
  logic             row_nop;
  logic             row_is_pde;
  logic             row_is_pdx;
  logic             row_pc;
  logic             row_illegal;
  logic [1:0]       row_entry_op;
  logic [3:0]       row_entry_bank;
  logic [15:0]      row_entry_row;
  logic             col_nop;
  logic             col_pc;
  logic             col_illegal;
  logic             col_entry_wr;
  logic [3:0]       col_entry_bank;
  logic [6:0]       col_entry_col;
  logic [15:0]      col_entry_mask;
  logic [1:0]       row_full;
  logic [1:0]       col_full;
  logic [1:0]       row_stage;
  logic [1:0]       row_write;
  logic             row_force_pdx;
  logic [1:0][8:0]  row_stamp;
  logic [1:0]       row_loss;
  logic [1:0]       col_stage;
  logic [1:0]       col_write;
  logic [8:0]       col_stamp;
  logic             col_loss;
  logic             pdx_request;
  logic [3:0]       count_row_par;
  logic [3:0]       count_col_par;
  logic [3:0]       count_row_drop;
  logic [3:0]       count_col_drop;
  logic             ref_mark;

  chan_phy_in u_phy_in (
    .clk             (ch_clk_root),
    .rst             (ch_rst),
    .phy_row         (phy_row),
    .phy_row_par     (phy_row_par),
    .phy_col         (phy_col),
    .phy_col_par     (phy_col_par),
    .phy_alert       (phy_alert),
    .phy_ref_mark    (phy_ref_mark),
    .row_word        (row_word),
    .col_word        (col_word),
    .row_nop         (row_nop),
    .row_is_pde      (row_is_pde),
    .row_is_pdx      (row_is_pdx),
    .row_pc          (row_pc),
    .row_illegal     (row_illegal),
    .col_nop         (col_nop),
    .col_pc          (col_pc),
    .col_illegal     (col_illegal),
    .row_full        (row_full),
    .col_full        (col_full),
    .row_stage       (row_stage),
    .row_write       (row_write),
    .row_force_pdx   (row_force_pdx),
    .row_stamp       (row_stamp),
    .row_loss        (row_loss),
    .col_stage       (col_stage),
    .col_write       (col_write),
    .col_stamp       (col_stamp),
    .col_loss        (col_loss),
    .queue_write_rst (queue_write_rst),
    .gate_enable     (ch_gate_enable),
    .core_rst_source (core_rst),
    .pd_state_source (pd_state),
    .ref_mark_source (ref_mark),
    .pdx_request     (pdx_request),
    .count_row_par   (count_row_par),
    .count_col_par   (count_col_par),
    .count_row_drop  (count_row_drop),
    .count_col_drop  (count_col_drop)
  );

  chan_row_dec u_row_dec (
    .word       (row_word),
    .force_pdx  (row_force_pdx),
    .nop        (row_nop),
    .is_pde     (row_is_pde),
    .is_pdx     (row_is_pdx),
    .pc         (row_pc),
    .illegal    (row_illegal),
    .entry_op   (row_entry_op),
    .entry_bank (row_entry_bank),
    .entry_row  (row_entry_row)
  );

  chan_col_dec u_col_dec (
    .word       (col_word),
    .nop        (col_nop),
    .pc         (col_pc),
    .illegal    (col_illegal),
    .entry_wr   (col_entry_wr),
    .entry_bank (col_entry_bank),
    .entry_col  (col_entry_col),
    .entry_mask (col_entry_mask)
  );

  // queues; the sequencer needs the pointer codes of the row queues only
  logic [1:0]                                  row_pop;
  logic [1:0]                                  row_head_eligible;
  logic [1:0][QUEUE_DEPTH-1:0]                 row_head_select;
  logic [1:0][QUEUE_DEPTH-1:0]                 row_visible;
  logic [1:0]                                  row_arriving;
  logic [1:0][$clog2(QUEUE_DEPTH):0]           row_read_code;
  logic [1:0][$clog2(QUEUE_DEPTH):0]           row_visible_code;
  logic [1:0][QUEUE_DEPTH-1:0][ROW_WIDTH-1:0]  row_entries;
  logic [1:0]                                  col_pop;
  logic [1:0]                                  col_head_eligible;
  logic [1:0][QUEUE_DEPTH-1:0]                 col_head_select;
  logic [1:0][QUEUE_DEPTH-1:0]                 col_visible;
  logic [1:0]                                  col_arriving;
  logic [1:0][QUEUE_DEPTH-1:0][COL_WIDTH-1:0]  col_entries;

  chan_cmd_queue #(.DEPTH(QUEUE_DEPTH), .WIDTH(ROW_WIDTH)) u_row_queue0 (
    .wr_clk        (ch_clk_gated),
    .wr_rst        (queue_write_rst),
    .wr_stage      (row_stage[0]),
    .wr_en         (row_write[0]),
    .wr_data       ({row_entry_op, row_entry_bank, row_entry_row, row_stamp[0], row_loss[0]}),
    .full          (row_full[0]),
    .rd_clk        (core_clk_gated[0]),
    .rd_rst        (queue_rst),
    .rd_hold       (queue_hold),
    .rd_pop        (row_pop[0]),
    .head_eligible (row_head_eligible[0]),
    .head_select   (row_head_select[0]),
    .visible       (row_visible[0]),
    .arriving      (row_arriving[0]),
    .read_code     (row_read_code[0]),
    .visible_code  (row_visible_code[0]),
    .entries       (row_entries[0])
  );

  chan_cmd_queue #(.DEPTH(QUEUE_DEPTH), .WIDTH(ROW_WIDTH)) u_row_queue1 (
    .wr_clk        (ch_clk_gated),
    .wr_rst        (queue_write_rst),
    .wr_stage      (row_stage[1]),
    .wr_en         (row_write[1]),
    .wr_data       ({row_entry_op, row_entry_bank, row_entry_row, row_stamp[1], row_loss[1]}),
    .full          (row_full[1]),
    .rd_clk        (core_clk_gated[1]),
    .rd_rst        (queue_rst),
    .rd_hold       (queue_hold),
    .rd_pop        (row_pop[1]),
    .head_eligible (row_head_eligible[1]),
    .head_select   (row_head_select[1]),
    .visible       (row_visible[1]),
    .arriving      (row_arriving[1]),
    .read_code     (row_read_code[1]),
    .visible_code  (row_visible_code[1]),
    .entries       (row_entries[1])
  );

  /* verilator lint_off PINCONNECTEMPTY */
  chan_cmd_queue #(.DEPTH(QUEUE_DEPTH), .WIDTH(COL_WIDTH)) u_col_queue0 (
    .wr_clk        (ch_clk_gated),
    .wr_rst        (queue_write_rst),
    .wr_stage      (col_stage[0]),
    .wr_en         (col_write[0]),
    .wr_data       ({col_entry_wr, col_entry_bank, col_entry_col, col_entry_mask, col_stamp, col_loss}),
    .full          (col_full[0]),
    .rd_clk        (core_clk_gated[0]),
    .rd_rst        (queue_rst),
    .rd_hold       (queue_hold),
    .rd_pop        (col_pop[0]),
    .head_eligible (col_head_eligible[0]),
    .head_select   (col_head_select[0]),
    .visible       (col_visible[0]),
    .arriving      (col_arriving[0]),
    .read_code     (),
    .visible_code  (),
    .entries       (col_entries[0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  /* verilator lint_off PINCONNECTEMPTY */
  chan_cmd_queue #(.DEPTH(QUEUE_DEPTH), .WIDTH(COL_WIDTH)) u_col_queue1 (
    .wr_clk        (ch_clk_gated),
    .wr_rst        (queue_write_rst),
    .wr_stage      (col_stage[1]),
    .wr_en         (col_write[1]),
    .wr_data       ({col_entry_wr, col_entry_bank, col_entry_col, col_entry_mask, col_stamp, col_loss}),
    .full          (col_full[1]),
    .rd_clk        (core_clk_gated[1]),
    .rd_rst        (queue_rst),
    .rd_hold       (queue_hold),
    .rd_pop        (col_pop[1]),
    .head_eligible (col_head_eligible[1]),
    .head_select   (col_head_select[1]),
    .visible       (col_visible[1]),
    .arriving      (col_arriving[1]),
    .read_code     (),
    .visible_code  (),
    .entries       (col_entries[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // back ends
  logic [1:0][2:0]   tccd;
  logic [1:0]        disp_vld;
  logic [1:0]        disp_wr;
  logic [1:0][3:0]   disp_bank;
  logic [1:0][6:0]   disp_col;
  logic [1:0][15:0]  disp_mask;
  logic [1:0][5:0]   disp_rcd_wait;
  logic [1:0]        can_read;
  logic [1:0]        can_write;
  logic [1:0]        pipe_empty;
  logic [1:0][15:0]  busy_banks;
  logic [1:0][15:0]  col_ready;
  logic [1:0]        col_issue;
  logic [1:0]        col_issue_wr;
  logic [1:0][3:0]   col_issue_bank;
  logic [1:0][6:0]   col_issue_col;
  logic [1:0][15:0]  col_issue_mask;
  logic [1:0]        col_issue_parity;
  logic [1:0][15:0]  ref_pend;
  logic [1:0]        resume;
  logic [1:0][7:0]   rfc_left;
  logic [1:0][3:0]   rfc_bank;
  logic [1:0]        trr_vld;
  logic [1:0][3:0]   trr_bank;
  logic [1:0][15:0]  trr_row;
  logic [1:0]        ref_done;
  logic [1:0][3:0]   ref_done_bank;
  logic [1:0]        seq_pd;
  logic [1:0][1:0]   seq_perr;
  logic [1:0]        seq_active;

  chan_rsv_client u_rsv0 (
    .clk           (core_clk_gated[0]),
    .rst           (core_rst),
    .tccd          (tccd[0]),
    .disp_vld      (disp_vld[0]),
    .disp_wr       (disp_wr[0]),
    .disp_bank     (disp_bank[0]),
    .disp_col      (disp_col[0]),
    .disp_mask     (disp_mask[0]),
    .disp_rcd_wait (disp_rcd_wait[0]),
    .can_read      (can_read[0]),
    .can_write     (can_write[0]),
    .pipe_empty    (pipe_empty[0]),
    .busy_banks    (busy_banks[0]),
    .col_ready     (col_ready[0]),
    .issue         (col_issue[0]),
    .issue_wr      (col_issue_wr[0]),
    .issue_bank    (col_issue_bank[0]),
    .issue_col     (col_issue_col[0]),
    .issue_mask    (col_issue_mask[0]),
    .issue_parity  (col_issue_parity[0]),
    .rsv_req_vld   (rsv_req0_vld),
    .rsv_req_early (rsv_req0_early),
    .rsv_req_space (rsv_req0_space),
    .rsv_gnt_vld   (rsv_gnt0_vld),
    .rsv_gnt_delay (rsv_gnt0_delay)
  );

  chan_rsv_client u_rsv1 (
    .clk           (core_clk_gated[1]),
    .rst           (core_rst),
    .tccd          (tccd[1]),
    .disp_vld      (disp_vld[1]),
    .disp_wr       (disp_wr[1]),
    .disp_bank     (disp_bank[1]),
    .disp_col      (disp_col[1]),
    .disp_mask     (disp_mask[1]),
    .disp_rcd_wait (disp_rcd_wait[1]),
    .can_read      (can_read[1]),
    .can_write     (can_write[1]),
    .pipe_empty    (pipe_empty[1]),
    .busy_banks    (busy_banks[1]),
    .col_ready     (col_ready[1]),
    .issue         (col_issue[1]),
    .issue_wr      (col_issue_wr[1]),
    .issue_bank    (col_issue_bank[1]),
    .issue_col     (col_issue_col[1]),
    .issue_mask    (col_issue_mask[1]),
    .issue_parity  (col_issue_parity[1]),
    .rsv_req_vld   (rsv_req1_vld),
    .rsv_req_early (rsv_req1_early),
    .rsv_req_space (rsv_req1_space),
    .rsv_gnt_vld   (rsv_gnt1_vld),
    .rsv_gnt_delay (rsv_gnt1_delay)
  );

  chan_bank_seq #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_seq0 (
    .clk               (core_clk_gated[0]),
    .rst               (core_rst),
    .channel_reset     (channel_reset),
    .cfg_trcd          (cfg_trcd),
    .cfg_trp           (cfg_trp),
    .cfg_tras          (cfg_tras),
    .cfg_trtp          (cfg_trtp),
    .cfg_twr           (cfg_twr),
    .cfg_trc           (cfg_trc),
    .cfg_tfaw          (cfg_tfaw),
    .cfg_trrd          (cfg_trrd),
    .cfg_txp           (cfg_txp),
    .cfg_tccd          (cfg_tccd),
    .cfg_trfc          (cfg_trfc),
    .tccd              (tccd[0]),
    .row_head_eligible (row_head_eligible[0]),
    .row_head_select   (row_head_select[0]),
    .row_visible       (row_visible[0]),
    .row_arriving      (row_arriving[0]),
    .row_read_code     (row_read_code[0]),
    .row_visible_code  (row_visible_code[0]),
    .row_entries       (row_entries[0]),
    .row_pop           (row_pop[0]),
    .col_head_eligible (col_head_eligible[0]),
    .col_head_select   (col_head_select[0]),
    .col_visible       (col_visible[0]),
    .col_arriving      (col_arriving[0]),
    .col_entries       (col_entries[0]),
    .col_pop           (col_pop[0]),
    .disp_vld          (disp_vld[0]),
    .disp_wr           (disp_wr[0]),
    .disp_bank         (disp_bank[0]),
    .disp_col          (disp_col[0]),
    .disp_mask         (disp_mask[0]),
    .disp_rcd_wait     (disp_rcd_wait[0]),
    .can_read          (can_read[0]),
    .can_write         (can_write[0]),
    .pipe_empty        (pipe_empty[0]),
    .busy_banks        (busy_banks[0]),
    .col_ready         (col_ready[0]),
    .col_issue         (col_issue[0]),
    .col_issue_wr      (col_issue_wr[0]),
    .col_issue_bank    (col_issue_bank[0]),
    .col_issue_col     (col_issue_col[0]),
    .col_issue_mask    (col_issue_mask[0]),
    .col_issue_parity  (col_issue_parity[0]),
    .ref_pend          (ref_pend[0]),
    .resume            (resume[0]),
    .rfc_left          (rfc_left[0]),
    .rfc_bank          (rfc_bank[0]),
    .trr_vld           (trr_vld[0]),
    .trr_bank          (trr_bank[0]),
    .trr_row           (trr_row[0]),
    .ref_done          (ref_done[0]),
    .ref_done_bank     (ref_done_bank[0]),
    .seq_pd            (seq_pd[0]),
    .perr              (seq_perr[0]),
    .active            (seq_active[0]),
    .slot              (slot0),
    .act_vld           (act0_vld),
    .act_bank          (act0_bank),
    .act_row           (act0_row),
    .trr_pend          (trr0_pend)
  );

  chan_bank_seq #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_seq1 (
    .clk               (core_clk_gated[1]),
    .rst               (core_rst),
    .channel_reset     (channel_reset),
    .cfg_trcd          (cfg_trcd),
    .cfg_trp           (cfg_trp),
    .cfg_tras          (cfg_tras),
    .cfg_trtp          (cfg_trtp),
    .cfg_twr           (cfg_twr),
    .cfg_trc           (cfg_trc),
    .cfg_tfaw          (cfg_tfaw),
    .cfg_trrd          (cfg_trrd),
    .cfg_txp           (cfg_txp),
    .cfg_tccd          (cfg_tccd),
    .cfg_trfc          (cfg_trfc),
    .tccd              (tccd[1]),
    .row_head_eligible (row_head_eligible[1]),
    .row_head_select   (row_head_select[1]),
    .row_visible       (row_visible[1]),
    .row_arriving      (row_arriving[1]),
    .row_read_code     (row_read_code[1]),
    .row_visible_code  (row_visible_code[1]),
    .row_entries       (row_entries[1]),
    .row_pop           (row_pop[1]),
    .col_head_eligible (col_head_eligible[1]),
    .col_head_select   (col_head_select[1]),
    .col_visible       (col_visible[1]),
    .col_arriving      (col_arriving[1]),
    .col_entries       (col_entries[1]),
    .col_pop           (col_pop[1]),
    .disp_vld          (disp_vld[1]),
    .disp_wr           (disp_wr[1]),
    .disp_bank         (disp_bank[1]),
    .disp_col          (disp_col[1]),
    .disp_mask         (disp_mask[1]),
    .disp_rcd_wait     (disp_rcd_wait[1]),
    .can_read          (can_read[1]),
    .can_write         (can_write[1]),
    .pipe_empty        (pipe_empty[1]),
    .busy_banks        (busy_banks[1]),
    .col_ready         (col_ready[1]),
    .col_issue         (col_issue[1]),
    .col_issue_wr      (col_issue_wr[1]),
    .col_issue_bank    (col_issue_bank[1]),
    .col_issue_col     (col_issue_col[1]),
    .col_issue_mask    (col_issue_mask[1]),
    .col_issue_parity  (col_issue_parity[1]),
    .ref_pend          (ref_pend[1]),
    .resume            (resume[1]),
    .rfc_left          (rfc_left[1]),
    .rfc_bank          (rfc_bank[1]),
    .trr_vld           (trr_vld[1]),
    .trr_bank          (trr_bank[1]),
    .trr_row           (trr_row[1]),
    .ref_done          (ref_done[1]),
    .ref_done_bank     (ref_done_bank[1]),
    .seq_pd            (seq_pd[1]),
    .perr              (seq_perr[1]),
    .active            (seq_active[1]),
    .slot              (slot1),
    .act_vld           (act1_vld),
    .act_bank          (act1_bank),
    .act_row           (act1_row),
    .trr_pend          (trr1_pend)
  );

  // power-down and refresh control
  chan_pd_ctrl u_pd (
    .clk            (core_clk_root),
    .core_rst_sync  (core_rst_sync),
    .ch_rst_core    (ch_rst_core),
    .core_rst       (core_rst),
    .queue_rst      (queue_rst),
    .queue_hold     (queue_hold),
    .channel_reset  (channel_reset),
    .ref_tick       (ref_tick),
    .cfg_trfc       (cfg_trfc),
    .cfg_ref_win    (cfg_ref_win),
    .trr_vld_in     ({trr1_vld, trr0_vld}),
    .trr_bank_in    ({trr1_bank, trr0_bank}),
    .trr_row_in     ({trr1_row, trr0_row}),
    .trr_vld        (trr_vld),
    .trr_bank       (trr_bank),
    .trr_row        (trr_row),
    .seq_pd         (seq_pd),
    .seq_active     (seq_active),
    .ref_done       (ref_done),
    .ref_done_bank  (ref_done_bank),
    .seq_perr       (seq_perr),
    .ref_pend       (ref_pend),
    .resume         (resume),
    .rfc_left       (rfc_left),
    .rfc_bank       (rfc_bank),
    .gate_enable    (core_gate_enable),
    .pdx_request    (pdx_request),
    .count_row_par  (count_row_par),
    .count_col_par  (count_col_par),
    .count_row_drop (count_row_drop),
    .count_col_drop (count_col_drop),
    .ref_mark       (ref_mark),
    .pd_state       (pd_state),
    .evt_row_par    (evt_row_par),
    .evt_col_par    (evt_col_par),
    .evt_row_drop   (evt_row_drop),
    .evt_col_drop   (evt_col_drop),
    .evt_perr       (evt_perr)
  );

endmodule
