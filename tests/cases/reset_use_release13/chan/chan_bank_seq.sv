// Bank sequencer of one pseudo-channel.
// It keeps the open row state and wait counters of 16 banks, takes row
// commands from the head of the row queue and dispatches column commands from
// the head of the column queue into the column pipeline. Stamps order the two
// queues per bank, and a word that follows a drop is a barrier for both.
// Refreshes, power-down entry and exit and the slot register sit here too.

module chan_bank_seq #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        channel_reset,

  // configuration ports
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
  output logic [2:0]  tccd,

  // row queue
  input  logic                                       row_head_eligible,
  input  logic [QUEUE_DEPTH-1:0]                     row_head_select,
  input  logic [QUEUE_DEPTH-1:0]                     row_visible,
  input  logic                                       row_arriving,
  input  logic [$clog2(QUEUE_DEPTH):0]               row_read_code,
  input  logic [$clog2(QUEUE_DEPTH):0]               row_visible_code,
  input  logic [QUEUE_DEPTH-1:0][31:0]               row_entries,
  output logic                                       row_pop,

  // column queue
  input  logic                                       col_head_eligible,
  input  logic [QUEUE_DEPTH-1:0]                     col_head_select,
  input  logic [QUEUE_DEPTH-1:0]                     col_visible,
  input  logic                                       col_arriving,
  input  logic [QUEUE_DEPTH-1:0][37:0]               col_entries,
  output logic                                       col_pop,

  // column pipeline
  output logic        disp_vld,
  output logic        disp_wr,
  output logic [3:0]  disp_bank,
  output logic [6:0]  disp_col,
  output logic [15:0] disp_mask,
  output logic [5:0]  disp_rcd_wait,
  input  logic        can_read,
  input  logic        can_write,
  input  logic        pipe_empty,
  input  logic [15:0] busy_banks,
  output logic [15:0] col_ready,
  input  logic        col_issue,
  input  logic        col_issue_wr,
  input  logic [3:0]  col_issue_bank,
  input  logic [6:0]  col_issue_col,
  input  logic [15:0] col_issue_mask,
  input  logic        col_issue_parity,

  // refresh and power-down control
  input  logic [15:0] ref_pend,
  input  logic        resume,
  input  logic [7:0]  rfc_left,
  input  logic [3:0]  rfc_bank,
  input  logic        trr_vld,
  input  logic [3:0]  trr_bank,
  input  logic [15:0] trr_row,
  output logic        ref_done,
  output logic [3:0]  ref_done_bank,
  output logic        seq_pd,
  output logic [1:0]  perr,
  output logic        active,

  // partition outputs
  output logic [47:0] slot,
  output logic        act_vld,
  output logic [3:0]  act_bank,
  output logic [15:0] act_row,
  output logic [15:0] trr_pend
);

  localparam int DEPTH       = QUEUE_DEPTH;
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int ROW_WIDTH   = 32;
  localparam int COL_WIDTH   = 38;
  localparam int BANKS       = 16;

  localparam logic [1:0] ROW_ACT = 2'd0;
  localparam logic [1:0] ROW_PRE = 2'd1;
  localparam logic [1:0] ROW_PDE = 2'd2;
  localparam logic [1:0] ROW_PDX = 2'd3;

  localparam logic [2:0] SLOT_ACT = 3'd0;
  localparam logic [2:0] SLOT_PRE = 3'd1;
  localparam logic [2:0] SLOT_RD  = 3'd2;
  localparam logic [2:0] SLOT_WR  = 3'd3;
  localparam logic [2:0] SLOT_REF = 3'd4;
  localparam logic [2:0] SLOT_RFM = 3'd5;
  localparam logic [2:0] SLOT_PDE = 3'd6;
  localparam logic [2:0] SLOT_PDX = 3'd7;

  function automatic logic [7:0] less_one(input logic [7:0] value);
    less_one = (value == 8'd0) ? 8'd0 : value - 8'd1;
  endfunction

  // configuration input registers
  logic [5:0] trcd;
  logic [5:0] trp;
  logic [5:0] tras;
  logic [5:0] trtp;
  logic [5:0] twr;
  logic [6:0] trc;
  logic [6:0] tfaw;
  logic [3:0] trrd;
  logic [3:0] txp;
  logic [7:0] trfc;

  always_ff @(posedge clk) begin
    trcd <= cfg_trcd;
    trp  <= cfg_trp;
    tras <= cfg_tras;
    trtp <= cfg_trtp;
    twr  <= cfg_twr;
    trc  <= cfg_trc;
    tfaw <= cfg_tfaw;
    trrd <= cfg_trrd;
    txp  <= cfg_txp;
    tccd <= cfg_tccd;
    trfc <= cfg_trfc;
  end

  // bank state
  logic [BANKS-1:0]      bank_open;
  logic [BANKS-1:0]      bank_lost;
  logic [BANKS-1:0][7:0] cycle_wait;
  logic [BANKS-1:0][5:0] rp_wait;
  logic [BANKS-1:0][5:0] col_wait;
  logic [BANKS-1:0][5:0] ras_wait;
  logic [BANKS-1:0][5:0] rtp_wait;
  logic [BANKS-1:0][5:0] wr_wait;
  logic [BANKS-1:0]      act_ready;
  logic [BANKS-1:0]      pre_ready;
  logic [BANKS-1:0]      target_vld;
  logic [BANKS-1:0][15:0] target_row;

  // PC-wide timers
  logic [3:0]      rrd_wait;
  logic [3:0][6:0] faw_wait;
  logic [1:0]      faw_next;
  logic [3:0]      xp_wait;
  logic            timers_idle;


  // queue order: row entry j against column entry i
  logic [DEPTH-1:0] col_blocked;
  logic [DEPTH-1:0] row_blocked;
  logic [BANKS-1:0] col_queue_banks;

  logic [DEPTH-1:0] col_blocked_next;
  logic [DEPTH-1:0] row_blocked_next;
  logic [BANKS-1:0] col_queue_banks_next;

  always_comb begin
    logic [8:0] age;
    logic       row_older;
    logic       conflict;
    logic       row_wild;
    logic       col_wild;

    col_blocked_next     = '0;
    row_blocked_next     = '0;
    col_queue_banks_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      col_wild = col_entries[i][0];
      for (int j = 0; j < DEPTH; j++) begin
        row_wild  = row_entries[j][0] | row_entries[j][31];
        age       = col_entries[i][9:1] - row_entries[j][9:1];
        row_older = (age < 9'd256);
        conflict  = (col_entries[i][36:33] == row_entries[j][29:26]) | row_wild | col_wild;
        if (row_visible[j] && conflict && row_older) begin
          col_blocked_next[i] = 1'b1;
        end
        if (col_visible[i] && conflict && !row_older) begin
          row_blocked_next[j] = 1'b1;
        end
      end

      // A column word that an older row word holds is left out of the
      // refresh's bank mask. That row word can be a PDE, or an ACT or PRE that
      // waits for the refresh, so waiting for the column word would deadlock.
      if (col_visible[i] && !col_blocked_next[i]) begin
        col_queue_banks_next[col_entries[i][36:33]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_blocked     <= '0;
      row_blocked     <= '0;
      col_queue_banks <= '0;
    end else begin
      col_blocked     <= col_blocked_next;
      row_blocked     <= row_blocked_next;
      col_queue_banks <= col_queue_banks_next;
    end
  end

  // refresh engine
  logic                   ref_active;
  logic [3:0]             ref_bank;
  logic [INDEX_WIDTH:0]   ref_limit;
  logic                   ref_reached;
  logic                   ref_behind;
  logic [3:0]             ref_select;
  logic                   ref_start;

  always_comb begin
    ref_select = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (ref_pend[b]) begin
        ref_select = 4'(b);
      end
    end
  end

  assign ref_start = ~ref_active & ~ref_done & (ref_pend != 16'd0);

  logic ref_clear;
  logic ref_pre_go;
  logic ref_cmd_go;
  logic row_discarded;

  // The bank mask lags the queues by a cycle. An issued row word holds the
  // refresh for longer through its bank's timers, but a discarded one does
  // not, so we wait one cycle after a discard for the column words it held.
  assign ref_clear  = ref_active & ref_behind & ~col_queue_banks[ref_bank] &
                      ~busy_banks[ref_bank] & (xp_wait == 4'd0) & ~row_discarded;
  assign ref_pre_go = ref_clear & bank_open[ref_bank] & pre_ready[ref_bank];
  assign ref_cmd_go = ref_clear & ~bank_open[ref_bank] & act_ready[ref_bank];

  // row queue head
  logic [1:0]  row_op;
  logic [3:0]  row_bank;
  logic [15:0] row_addr;
  logic        row_loss;
  logic        row_ready;
  logic        row_is_act;
  logic        row_is_pre;
  logic        row_is_pde;
  logic        row_is_pdx;
  logic        refresh_holds_row;

  logic [ROW_WIDTH-1:0] row_head;
  logic                 row_head_blocked;

  always_comb begin
    row_head         = '0;
    row_head_blocked = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      row_head         = row_head | (row_entries[j] & {ROW_WIDTH{row_head_select[j]}});
      row_head_blocked = row_head_blocked | (row_blocked[j] & row_head_select[j]);
    end
  end

  assign row_op     = row_head[31:30];
  assign row_bank   = row_head[29:26];
  assign row_addr   = row_head[25:10];
  assign row_loss   = row_head[0];
  assign row_is_act = (row_op == ROW_ACT);
  assign row_is_pre = (row_op == ROW_PRE);
  assign row_is_pde = (row_op == ROW_PDE);
  assign row_is_pdx = (row_op == ROW_PDX);
  assign row_ready  = row_head_eligible & ~row_head_blocked & ~col_arriving;

  // Row words that were visible when the refresh started go ahead of it: the
  // refresh waits until the read pointer reaches the write pointer it saw.
  // A PDE at the head is the exception. It waits for every pending refresh,
  // so a refresh that waited for it in turn would never issue.
  assign ref_behind = ref_reached | (row_read_code == ref_limit) | (row_head_eligible & row_is_pde);

  assign refresh_holds_row = ref_active & (ref_bank == row_bank) & ref_behind;

  logic row_discard;
  logic row_act_go;
  logic row_pre_go;
  logic pdx_go;
  logic pd_close;
  logic pd_pre_go;
  logic pde_go;
  logic [3:0] open_first;

  always_comb begin
    open_first = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_open[b]) begin
        open_first = 4'(b);
      end
    end
  end

  assign row_discard = row_ready & (seq_pd ? ~row_is_pdx : (row_is_pdx | (row_is_act & bank_open[row_bank])));
  assign row_act_go  = row_ready & ~seq_pd & row_is_act & ~bank_open[row_bank] & act_ready[row_bank] &
                       (rrd_wait == 4'd0) & (faw_wait[faw_next] == 7'd0) & (xp_wait == 4'd0) &
                       ~busy_banks[row_bank] & ~refresh_holds_row;
  assign row_pre_go  = row_ready & ~seq_pd & row_is_pre & pre_ready[row_bank] & (xp_wait == 4'd0) &
                       ~busy_banks[row_bank] & ~refresh_holds_row;
  assign pdx_go      = row_ready & seq_pd & row_is_pdx;
  assign pd_close    = row_ready & ~seq_pd & row_is_pde & pipe_empty & ~ref_active & ~ref_done &
                       (ref_pend == 16'd0);
  assign pd_pre_go   = pd_close & (bank_open != 16'd0) & pre_ready[open_first] & (xp_wait == 4'd0);
  assign pde_go      = pd_close & (bank_open == 16'd0) & timers_idle;

  // column queue head
  logic        col_wr;
  logic [3:0]  col_bank;
  logic        col_loss;
  logic        col_ready_head;
  logic        col_discard;

  logic [COL_WIDTH-1:0] col_head;
  logic                 col_head_blocked;

  always_comb begin
    col_head         = '0;
    col_head_blocked = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      col_head         = col_head | (col_entries[i] & {COL_WIDTH{col_head_select[i]}});
      col_head_blocked = col_head_blocked | (col_blocked[i] & col_head_select[i]);
    end
  end

  assign col_wr         = col_head[37];
  assign col_bank       = col_head[36:33];
  assign col_loss       = col_head[0];
  assign col_ready_head = col_head_eligible & ~col_head_blocked & ~row_arriving;
  assign col_discard    = col_ready_head & (seq_pd | col_loss | bank_lost[col_bank] | ~bank_open[col_bank]);

  assign disp_wr       = col_wr;
  assign disp_bank     = col_bank;
  assign disp_col      = col_head[32:26];
  assign disp_mask     = col_head[25:10];
  assign disp_rcd_wait = col_wait[col_bank];
  assign disp_vld      = col_ready_head & ~col_discard & (xp_wait == 4'd0) &
                         (col_wr ? can_write : (can_read & ~col_wait[col_bank][5]));
  assign col_pop       = col_discard | disp_vld;

  // slot arbitration: column, refresh, power-down, row queue. The others are
  // ranked first so that the late column decision only picks at the end.
  logic        other_go;
  logic [2:0]  other_cmd;
  logic [3:0]  other_bank;
  logic [15:0] other_row;
  logic        other_pops_row;

  always_comb begin
    other_go       = 1'b1;
    other_cmd      = SLOT_PRE;
    other_bank     = row_bank;
    other_row      = '0;
    other_pops_row = 1'b0;
    if (ref_pre_go || ref_cmd_go) begin
      other_bank = ref_bank;
      if (ref_cmd_go) begin
        other_cmd = target_vld[ref_bank] ? SLOT_RFM : SLOT_REF;
        other_row = target_vld[ref_bank] ? target_row[ref_bank] : 16'd0;
      end
    end else if (pd_pre_go) begin
      other_bank = open_first;
    end else if (pde_go || pdx_go) begin
      other_cmd      = pde_go ? SLOT_PDE : SLOT_PDX;
      other_bank     = '0;
      other_pops_row = 1'b1;
    end else if (row_act_go) begin
      other_cmd      = SLOT_ACT;
      other_row      = row_addr;
      other_pops_row = 1'b1;
    end else begin
      other_go       = row_pre_go;
      other_pops_row = row_pre_go;
    end
  end

  logic        issue_any;
  logic [2:0]  issue_cmd;
  logic [3:0]  issue_bank;
  logic [15:0] issue_row;
  logic        other_act;
  logic        other_pre;
  logic        other_ref;

  assign issue_any  = col_issue | other_go;
  assign issue_cmd  = col_issue ? (col_issue_wr ? SLOT_WR : SLOT_RD) : other_cmd;
  assign issue_bank = col_issue ? col_issue_bank : other_bank;
  assign issue_row  = col_issue ? 16'd0 : other_row;
  assign row_pop    = row_discard | (~col_issue & other_pops_row);

  assign other_act = other_go & (other_cmd == SLOT_ACT);
  assign other_pre = other_go & (other_cmd == SLOT_PRE);
  assign other_ref = other_go & ((other_cmd == SLOT_REF) | (other_cmd == SLOT_RFM));

  logic issue_act;
  logic issue_ref;
  logic issue_pde;
  logic issue_pdx;

  assign issue_act = ~col_issue & other_act;
  assign issue_ref = ~col_issue & other_ref;
  assign issue_pde = ~col_issue & other_go & (other_cmd == SLOT_PDE);
  assign issue_pdx = ~col_issue & other_go & (other_cmd == SLOT_PDX);

  // bank loads of this cycle
  logic [BANKS-1:0] act_load;
  logic [BANKS-1:0] pre_load;
  logic [BANKS-1:0] ref_load;
  logic [BANKS-1:0] rd_load;
  logic [BANKS-1:0] wr_load;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      act_load[b] = ~col_issue & other_act & (other_bank == 4'(b));
      pre_load[b] = ~col_issue & other_pre & (other_bank == 4'(b));
      ref_load[b] = ~col_issue & other_ref & (other_bank == 4'(b));
      rd_load[b]  = col_issue & ~col_issue_wr & (col_issue_bank == 4'(b));
      wr_load[b]  = col_issue & col_issue_wr & (col_issue_bank == 4'(b));
    end
  end

  // slot word
  logic [47:1] slot_next;
  logic        other_parity;
  logic        slot_parity;

  assign other_parity = ^{1'b1, other_cmd, other_bank, other_row};

  always_comb begin
    slot_next = '0;
    if (issue_any) begin
      slot_next[47]    = 1'b1;
      slot_next[46:44] = issue_cmd;
      slot_next[43:40] = issue_bank;
      slot_next[39:24] = issue_row;
      if (col_issue) begin
        slot_next[23:17] = col_issue_col;
        slot_next[16:1]  = col_issue_wr ? col_issue_mask : 16'd0;
      end
    end
    slot_parity = col_issue ? col_issue_parity : (other_go & other_parity);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot     <= '0;
      act_vld  <= 1'b0;
      act_bank <= '0;
      act_row  <= '0;
    end else begin
      slot     <= {slot_next[47:1], slot_parity};
      act_vld  <= issue_act;
      act_bank <= issue_act ? issue_bank : 4'd0;
      act_row  <= issue_act ? issue_row : 16'd0;
    end
  end

  // bank state and timers
  logic [BANKS-1:0] lost_set;

  assign lost_set = {BANKS{channel_reset | (row_pop & row_loss) | (col_discard & col_loss)}};

  // Each constraint has its own counter, and a later command of a kind always
  // ends its wait later, so plain loads keep the longest wait.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_open  <= '0;
      bank_lost  <= '0;
      cycle_wait <= '0;
      rp_wait    <= '0;
      col_wait   <= '0;
      ras_wait   <= '0;
      rtp_wait   <= '0;
      wr_wait    <= '0;
    end else begin
      bank_lost <= bank_lost | lost_set;
      for (int b = 0; b < BANKS; b++) begin
        cycle_wait[b] <= less_one(cycle_wait[b]);
        rp_wait[b]    <= 6'(less_one(8'(rp_wait[b])));
        col_wait[b]   <= 6'(less_one(8'(col_wait[b])));
        ras_wait[b]   <= 6'(less_one(8'(ras_wait[b])));
        rtp_wait[b]   <= 6'(less_one(8'(rtp_wait[b])));
        wr_wait[b]    <= 6'(less_one(8'(wr_wait[b])));
        if (act_load[b]) begin
          bank_open[b]  <= 1'b1;
          bank_lost[b]  <= 1'b0;
          cycle_wait[b] <= less_one(8'(trc));
          col_wait[b]   <= 6'(less_one(8'(trcd)));
          ras_wait[b]   <= 6'(less_one(8'(tras)));
        end
        if (pre_load[b]) begin
          bank_open[b] <= 1'b0;
          rp_wait[b]   <= 6'(less_one(8'(trp)));
        end
        if (ref_load[b]) begin
          cycle_wait[b] <= less_one(trfc);
        end
        if (rd_load[b]) begin
          rtp_wait[b] <= 6'(less_one(8'(trtp)));
        end
        if (wr_load[b]) begin
          wr_wait[b] <= 6'(less_one(8'(twr)));
        end
        // The tRFC count ran on in the power-down controller while our clock
        // was stopped, so we take its value back at the first edge.
        if (resume && rfc_bank == 4'(b)) begin
          cycle_wait[b] <= less_one(rfc_left);
        end
      end
    end
  end

  // Ready flags of every bank, registered from the counters' next values so
  // that the issue logic starts from a flop and not from a compare
  always_ff @(posedge clk) begin
    if (rst) begin
      act_ready <= '1;
      col_ready <= '1;
      pre_ready <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        act_ready[b] <= ~(act_load[b] | ref_load[b] | pre_load[b]) &
                       (cycle_wait[b] <= 8'd1) & (rp_wait[b] <= 6'd1);
        col_ready[b] <= ~act_load[b] & (col_wait[b] <= 6'd1);
        pre_ready[b] <= ~(act_load[b] | rd_load[b] | wr_load[b]) &
                       (ras_wait[b] <= 6'd1) & (rtp_wait[b] <= 6'd1) & (wr_wait[b] <= 6'd1);
        if (resume && rfc_bank == 4'(b)) begin
          act_ready[b] <= (rfc_left <= 8'd1) & (rp_wait[b] <= 6'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rrd_wait    <= '0;
      faw_wait    <= '0;
      faw_next    <= '0;
      xp_wait     <= '0;
      timers_idle <= 1'b1;
    end else begin
      rrd_wait <= issue_act ? 4'(less_one(8'(trrd))) : 4'(less_one(8'(rrd_wait)));
      for (int k = 0; k < 4; k++) begin
        faw_wait[k] <= 7'(less_one(8'(faw_wait[k])));
      end
      if (issue_act) begin
        faw_wait[faw_next] <= 7'(less_one(8'(tfaw)));
        faw_next           <= faw_next + 2'd1;
      end
      xp_wait     <= issue_pdx ? 4'(less_one(8'(txp))) : 4'(less_one(8'(xp_wait)));
      timers_idle <= ~issue_any & (cycle_wait == '0) & (rp_wait == '0) & (col_wait == '0) &
                     (ras_wait == '0) & (rtp_wait == '0) & (wr_wait == '0) &
                     (rrd_wait == 4'd0) & (faw_wait == '0) & (xp_wait == 4'd0);
    end
  end

  // refresh state
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_active    <= 1'b0;
      ref_bank      <= '0;
      ref_limit     <= '0;
      ref_reached   <= 1'b0;
      ref_done      <= 1'b0;
      ref_done_bank <= '0;
      row_discarded <= 1'b0;
    end else begin
      ref_done      <= issue_ref;
      ref_done_bank <= issue_ref ? ref_bank : 4'd0;
      row_discarded <= row_discard;
      if (ref_start) begin
        ref_active  <= 1'b1;
        ref_bank    <= ref_select;
        ref_limit   <= row_visible_code;
        ref_reached <= 1'b0;
      end else begin
        if (issue_ref) begin
          ref_active <= 1'b0;
        end
        if (channel_reset || ref_behind) begin
          ref_reached <= 1'b1;
        end
      end
    end
  end

  // targeted refresh rows, one per bank
  always_ff @(posedge clk) begin
    if (rst) begin
      target_vld <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (issue_ref && ref_bank == 4'(b)) begin
          target_vld[b] <= 1'b0;
        end else if (trr_vld && trr_bank == 4'(b)) begin
          target_vld[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (trr_vld && trr_bank == 4'(b) && !target_vld[b]) begin
        target_row[b] <= trr_row;
      end
    end
  end

  assign trr_pend = target_vld;

  // power-down state and protocol errors
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_pd <= 1'b0;
      perr   <= '0;
    end else begin
      if (issue_pde) begin
        seq_pd <= 1'b1;
      end else if (issue_pdx) begin
        seq_pd <= 1'b0;
      end
      perr <= 2'(row_discard) + 2'(col_discard);
    end
  end

  assign active = slot[47] | (perr != 2'd0) | ref_done;

endmodule
