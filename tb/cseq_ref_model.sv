// Reference model: PHY port decisions, the sequencers' host-order view, and the
`timescale 1ns/1ps
// expected command stream that the core-die model consumes
package cseq_ref_model;
  import cseq_tb_pkg::*;

  // Rejection reasons, in the order the interface gives them
  localparam int WHY_NONE = 0;
  localparam int WHY_REFUSED = 1;
  localparam int WHY_PARITY = 2;
  localparam int WHY_POWERDOWN = 3;
  localparam int WHY_ILLEGAL = 4;
  localparam int WHY_FULL = 5;

  function automatic bit row_legal(logic [39:0] w);
    case (int'(w[39:36]))
      ROW_NOP: return w == '0;
      ROW_ACT: return w[14:0] == '0;
      ROW_PRE: return w[30:0] == '0;
      ROW_PDE, ROW_PDX: return w[35:0] == '0;
      default: return 0;
    endcase
  endfunction

  function automatic bit col_legal(logic [31:0] w);
    case (int'(w[31:28]))
      COL_NOP: return w == '0;
      COL_RD: return w[15:0] == '0;
      COL_WR: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int judge(int state, bit is_nop, bit parity_bad, bit pd_allowed, bit legal);
    if (state == PORT_REFUSE && !is_nop)
      return WHY_REFUSED;
    if (parity_bad)
      return WHY_PARITY;
    if (state == PORT_POWERDOWN && !pd_allowed)
      return WHY_POWERDOWN;
    if (!legal)
      return WHY_ILLEGAL;
    return WHY_NONE;
  endfunction

  // A host row command that arrives after a window start waits for the
  // refresh, so it finds the bank closed even while the refresh still waits
  // for tRP, and the refresh then leaves the bank as that command set it
  localparam int REF_NONE = 0;
  localparam int REF_AHEAD = 1;
  localparam int REF_PASSED = 2;
  int refresh_state[16][16];

  function automatic void refresh_window(int p, int bank);
    refresh_state[p][bank] = REF_AHEAD;
  endfunction

  function automatic void refresh_before_row(int p, int bank);
    if (refresh_state[p][bank] == REF_AHEAD) begin
      model_open[p][bank] = 0;
      refresh_state[p][bank] = REF_PASSED;
    end
  endfunction

  // Host-order processing of one accepted command of PC p
  function automatic void host_order(int p, bit is_col, int op, int bank, int row, int col, int mask, longint capture_ps);
    entry_t e;
    int channel;
    channel = p / 2;
    e = '0;
    e.is_col = is_col;
    e.op = 4'(op);
    e.bank = 4'(bank);
    e.row = 16'(row);
    e.col = 7'(col);
    e.mask = 16'(mask);
    e.seq = 32'(seq_next[p]);
    e.capture_ps = 64'(capture_ps);
    e.status = 2'(ST_PENDING);
    seq_next[p]++;
    if (is_col)
      col_words[p]++;

    // A word that carries the loss flag marks every bank lost first
    if (loss_flag[p]) begin
      loss_flag[p] = 0;
      for (int k = 0; k < 16; k++)
        model_lost[p][k] = 1;
    end

    if (model_in_pd[p] && !(!is_col && op == ROW_PDX)) begin
      e.status = 2'(ST_DISCARD);
      count_event(channel, EVT_PERR);
    end else if (is_col) begin
      if (!model_open[p][bank] || model_lost[p][bank]) begin
        e.status = 2'(ST_DISCARD);
        count_event(channel, EVT_PERR);
      end
    end else begin
      if (op == ROW_ACT || op == ROW_PRE)
        refresh_before_row(p, bank);
      case (op)
        ROW_ACT: begin
          if (model_open[p][bank]) begin
            e.status = 2'(ST_DISCARD);
            count_event(channel, EVT_PERR);
          end else begin
            model_open[p][bank] = 1;
            model_lost[p][bank] = 0;
          end
        end
        ROW_PRE: model_open[p][bank] = 0;
        ROW_PDE: begin
          for (int k = 0; k < 16; k++)
            model_open[p][k] = 0;
          model_in_pd[p] = 1;
        end
        ROW_PDX: model_in_pd[p] = 0;
        default: ;
      endcase
    end
    expect_q[p].push_back(e);
  endfunction

  // Judge the word captured at one ch_clk edge, given the alert seen two edges later
  function automatic void model_word(int channel, int state, logic [39:0] row, logic row_par, logic [31:0] col, logic col_par,
                                     bit row_full_unsure, bit col_full_unsure, bit alert, longint capture_ps);
    int row_why, col_why;
    int row_op, col_op, row_pc, col_pc;
    bit row_nop, col_nop;
    row_nop = row == '0;
    col_nop = col == '0;

    // Registers power up at random, so nothing is judged before the first reset
    if (state == PORT_START)
      return;
    if (state == PORT_IGNORE) begin
      if (alert)
        fail($sformatf("ch%0d: phy_alert during or right after ch_rst_n", channel));
      return;
    end
    if (state == PORT_UNSURE) begin
      if (!row_nop || !col_nop || row_par || col_par)
        fail($sformatf("ch%0d: bench drove a word in an uncertain window", channel));
      if (alert)
        fail($sformatf("ch%0d: phy_alert for a NOP", channel));
      return;
    end

    row_op = int'(row[39:36]);
    col_op = int'(col[31:28]);
    row_pc = int'(row[35]);
    col_pc = int'(col[27]);
    row_why = judge(state, row_nop, ^{row, row_par}, row_nop || row_op == ROW_PDX, row_legal(row));
    col_why = judge(state, col_nop, ^{col, col_par}, col_nop, col_legal(col));

    // A word sent into a queue that may be full is resolved by the alert
    if (row_full_unsure && row_why == WHY_NONE && alert && col_why == WHY_NONE)
      row_why = WHY_FULL;
    if (col_full_unsure && col_why == WHY_NONE && alert && row_why == WHY_NONE)
      col_why = WHY_FULL;
    if ((row_full_unsure && !row_nop && row_why == WHY_NONE) || (col_full_unsure && !col_nop && col_why == WHY_NONE)) begin
      if (overflow_drop_seen)
        fail($sformatf("ch%0d: a word was accepted after the queue had overflowed", channel));
      overflow_accepts++;
    end
    if (row_why == WHY_FULL || col_why == WHY_FULL)
      overflow_drop_seen = 1;

    if (alert != (row_why != WHY_NONE || col_why != WHY_NONE))
      fail($sformatf("ch%0d: phy_alert %0d, expected %0d (row %010h par %0d reason %0d, col %08h par %0d reason %0d)",
                     channel, alert, !alert, row, row_par, row_why, col, col_par, col_why));

    // Counts and loss flags of rejected words
    case (row_why)
      WHY_REFUSED: begin count_event(channel, EVT_ROW_DROP); loss_flag[2*channel] = 1; loss_flag[2*channel+1] = 1; end
      WHY_PARITY: begin count_event(channel, EVT_ROW_PAR); loss_flag[2*channel] = 1; loss_flag[2*channel+1] = 1; end
      WHY_POWERDOWN, WHY_ILLEGAL, WHY_FULL: begin
        count_event(channel, EVT_ROW_DROP);
        if (row_op == ROW_PDE || row_op == ROW_PDX) begin
          loss_flag[2*channel] = 1;
          loss_flag[2*channel+1] = 1;
        end else begin
          loss_flag[2*channel+row_pc] = 1;
        end
      end
      default: ;
    endcase
    case (col_why)
      WHY_REFUSED: begin count_event(channel, EVT_COL_DROP); loss_flag[2*channel] = 1; loss_flag[2*channel+1] = 1; end
      WHY_PARITY: begin count_event(channel, EVT_COL_PAR); loss_flag[2*channel] = 1; loss_flag[2*channel+1] = 1; end
      WHY_POWERDOWN, WHY_ILLEGAL, WHY_FULL: begin count_event(channel, EVT_COL_DROP); loss_flag[2*channel+col_pc] = 1; end
      default: ;
    endcase
    if (row_why != WHY_NONE && !row_nop)
      run_drops++;
    if (col_why != WHY_NONE && !col_nop)
      run_drops++;

    // Accepted words, row first because it is the older of a cycle
    if (row_why == WHY_NONE && !row_nop) begin
      if (row_op == ROW_PDE || row_op == ROW_PDX) begin
        host_order(2*channel, 0, row_op, 0, 0, 0, 0, capture_ps);
        host_order(2*channel+1, 0, row_op, 0, 0, 0, 0, capture_ps);
      end else begin
        host_order(2*channel+row_pc, 0, row_op, int'(row[34:31]), int'(row[30:15]), 0, 0, capture_ps);
      end
    end
    if (col_why == WHY_NONE && !col_nop)
      host_order(2*channel+col_pc, 1, col_op, int'(col[26:23]), 0, int'(col[22:16]), int'(col[15:0]), capture_ps);
  endfunction

  // Slot events from the core-die model

  function automatic int find_next(int p, bit is_col);
    for (int i = 0; i < expect_q[p].size(); i++)
      if (expect_q[p][i].is_col == is_col && int'(expect_q[p][i].status) != ST_DISCARD)
        return i;
    return -1;
  endfunction

  function automatic void prune(int p);
    while (expect_q[p].size() > 0 && int'(expect_q[p][0].status) == ST_DISCARD)
      void'(expect_q[p].pop_front());
  endfunction

  // A column command at the pin; returns its capture time, or 0
  function automatic longint slot_column(int p, int op, int bank, int col, int mask);
    int i;
    longint capture;
    int want_op;
    want_op = op == SLOT_RD ? COL_RD : COL_WR;
    forever begin
      i = find_next(p, 1);
      if (i < 0) begin
        fail($sformatf("PC%0d: %s bank %0d col %0d on the slot, but no column command is pending",
                       p, op == SLOT_RD ? "RD" : "WR", bank, col));
        return 0;
      end
      if (int'(expect_q[p][i].op) == want_op && int'(expect_q[p][i].bank) == bank &&
          int'(expect_q[p][i].col) == col && int'(expect_q[p][i].mask) == mask)
        break;
      if (int'(expect_q[p][i].status) == ST_OPTIONAL) begin
        expect_q[p].delete(i);
        continue;
      end
      fail($sformatf("PC%0d: %s bank %0d col %0d mask %04h on the slot, host order expects %s bank %0d col %0d mask %04h",
                     p, op == SLOT_RD ? "RD" : "WR", bank, col, mask,
                     int'(expect_q[p][i].op) == COL_RD ? "RD" : "WR", expect_q[p][i].bank, expect_q[p][i].col,
                     expect_q[p][i].mask));
      expect_q[p].delete(i);
      return 0;
    end
    for (int j = 0; j < i; j++)
      if (!expect_q[p][j].is_col && int'(expect_q[p][j].status) == ST_PENDING &&
          (int'(expect_q[p][j].bank) == bank || int'(expect_q[p][j].op) inside {ROW_PDE, ROW_PDX}))
        fail($sformatf("PC%0d: column command to bank %0d passed an older row command (op %0d) to its bank",
                       p, bank, expect_q[p][j].op));
    capture = longint'(expect_q[p][i].capture_ps);
    expect_q[p].delete(i);
    prune(p);
    return capture;
  endfunction

  // A host row command at the pin; returns 1 when it matched the host stream
  function automatic bit slot_row(int p, int op, int bank, int row);
    int i;
    int want_op;
    case (op)
      SLOT_ACT: want_op = ROW_ACT;
      SLOT_PRE: want_op = ROW_PRE;
      SLOT_PDE: want_op = ROW_PDE;
      default: want_op = ROW_PDX;
    endcase
    forever begin
      i = find_next(p, 0);
      if (i < 0)
        return 0;
      if (int'(expect_q[p][i].op) == want_op &&
          (want_op inside {ROW_PDE, ROW_PDX} || int'(expect_q[p][i].bank) == bank) &&
          (want_op != ROW_ACT || int'(expect_q[p][i].row) == row))
        break;
      if (int'(expect_q[p][i].status) == ST_OPTIONAL) begin
        expect_q[p].delete(i);
        continue;
      end
      return 0;
    end
    for (int j = 0; j < i; j++) begin
      if (int'(expect_q[p][j].status) != ST_PENDING)
        continue;
      if (want_op inside {ROW_PDE, ROW_PDX})
        fail($sformatf("PC%0d: %s issued while an older command is pending", p, want_op == ROW_PDE ? "PDE" : "PDX"));
      else if (int'(expect_q[p][j].bank) == bank)
        fail($sformatf("PC%0d: %s bank %0d passed an older column command to its bank",
                       p, want_op == ROW_ACT ? "ACT" : "PRE", bank));
    end
    expect_q[p].delete(i);
    prune(p);
    return 1;
  endfunction

  // The next pending row command of PC p is PDE
  function automatic bit pde_next(int p);
    int i;
    i = find_next(p, 0);
    return i >= 0 && int'(expect_q[p][i].op) == ROW_PDE;
  endfunction

  function automatic int pending_count(int p);
    int n;
    n = 0;
    foreach (expect_q[p][i])
      if (int'(expect_q[p][i].status) == ST_PENDING)
        n++;
    return n;
  endfunction

  // A refresh closes its bank in host order; the host keeps the bank idle around it
  function automatic void refresh_done(int p, int bank);
    if (refresh_state[p][bank] != REF_PASSED)
      model_open[p][bank] = 0;
    refresh_state[p][bank] = REF_NONE;
  endfunction

  // Refresh marks. Each mark is judged against the window start of bank 0 of
  // PC 0 in the core-die model's schedule, the cycle in which its tick sits in
  // the partition's ref_tick port register: it must come one core_clk cycle and
  // 2 to 4 ch_clk cycles after that start, and every tREFI has exactly one.
  // Slack for the simulator's rounding of the clock periods
  localparam real MARK_SLACK_NS = 0.01;

  longint  mark_next[8];
  longint  mark_next_anchor;
  bit      mark_next_set;
  realtime mark_reset_ns;
  realtime mark_quiet_from_ns[8];
  realtime mark_quiet_to_ns[8];
  longint  edge_cyc;
  realtime edge_ns;
  real     edge_period_ns;

  // Called at every core_clk rising edge with the cycle that it starts
  function automatic void core_edge(longint cyc, realtime now_ns);
    if (edge_ns > 0)
      edge_period_ns = (now_ns - edge_ns) / real'(cyc - edge_cyc);
    edge_cyc = cyc;
    edge_ns = now_ns;
    mark_sync();
  endfunction

  function automatic realtime cycle_start_ns(longint cyc);
    return edge_ns - real'(edge_cyc - cyc) * edge_period_ns;
  endfunction

  function automatic realtime mark_earliest_ns(int channel, longint start);
    return cycle_start_ns(start) + edge_period_ns + 2.0 * ch_period_ns[channel] - MARK_SLACK_NS;
  endfunction

  function automatic realtime mark_latest_ns(int channel, longint start);
    return cycle_start_ns(start) + edge_period_ns + 4.0 * ch_period_ns[channel] + MARK_SLACK_NS;
  endfunction

  function automatic bit mark_fits(int channel, longint start, realtime mark_ns);
    return mark_ns >= mark_earliest_ns(channel, start) && mark_ns <= mark_latest_ns(channel, start);
  endfunction

  // Channel resets and test mode suppress marks; a tREFI whose mark would
  // fall in such a span may go unmarked
  function automatic void mark_quiet(int channel, realtime now_ns);
    if (now_ns > mark_quiet_to_ns[channel] + 2.0 * ch_period_ns[channel])
      mark_quiet_from_ns[channel] = now_ns - 2.0 * ch_period_ns[channel];
    mark_quiet_to_ns[channel] = now_ns + 2.0 * ch_period_ns[channel];
  endfunction

  function automatic bit mark_excused(int channel, longint start);
    return mark_quiet_to_ns[channel] > 0 && mark_earliest_ns(channel, start) <= mark_quiet_to_ns[channel] &&
           mark_latest_ns(channel, start) >= mark_quiet_from_ns[channel];
  endfunction

  function automatic void mark_missing(int channel, longint start);
    fail($sformatf("ch%0d: no phy_ref_mark for the tREFI that started at cycle %0d", channel, start));
  endfunction

  // The tREFI that each channel marks next follows the core-die model's anchor
  function automatic void mark_sync();
    if (!ref_anchor_valid || (mark_next_set && mark_next_anchor == ref_anchor))
      return;
    for (int i = 0; i < 8; i++)
      mark_next[i] = ref_anchor;
    mark_next_anchor = ref_anchor;
    mark_next_set = 1;
  endfunction

  // A tREFI whose mark was due before a time must have had it
  function automatic void mark_due_before(realtime limit_ns);
    if (!mark_next_set)
      return;
    for (int i = 0; i < 8; i++)
      if (mark_latest_ns(i, mark_next[i]) < limit_ns && !mark_excused(i, mark_next[i]))
        mark_missing(i, mark_next[i]);
  endfunction

  // Core reset asserted: a mark for a window that started before it may
  // still come in the next 7 ch_clk cycles
  function automatic void mark_core_reset();
    mark_due_before($realtime);
    mark_reset_ns = $realtime;
  endfunction

  // End of a run: every tREFI whose mark is due has had it
  function automatic void mark_final();
    if (core_in_reset && !ref_anchor_valid)
      return;
    mark_due_before($realtime);
  endfunction

  function automatic void mark_position(int channel, longint start, realtime mark_ns);
    if (!mark_fits(channel, start, mark_ns))
      fail($sformatf("ch%0d: phy_ref_mark %0.3f ns after the window start at cycle %0d, expected %0.3f to %0.3f ns",
                     channel, mark_ns - cycle_start_ns(start), start,
                     mark_earliest_ns(channel, start) - cycle_start_ns(start) + MARK_SLACK_NS,
                     mark_latest_ns(channel, start) - cycle_start_ns(start) - MARK_SLACK_NS));
  endfunction

  // The old interval runs on to the first window start of PC 0 after the
  // write, and the banks count on from there with the new one, so the next
  // mark comes at bank 0 of that count. The write reaches the timebase a few
  // cycles after its response, so a start within 8 cycles of it may go
  // either way.
  function automatic longint moved_tREFI_start(longint seen_from);
    longint start, windows;
    windows = (seen_from - refint_anchor) / refint_old + 1;
    start = refint_anchor + windows * refint_old;
    return start + ((16 - windows % 16) % 16) * cfg_cur[F_REF_INT];
  endfunction

  // The first mark after a new REF_INT gives the schedule the start that it fits
  function automatic void moved_mark(int channel, longint cyc, realtime mark_ns);
    longint early, late;
    early = moved_tREFI_start(refint_when);
    late = moved_tREFI_start(refint_when + 8);
    mark_due_before(cycle_start_ns(refint_when));
    if (mark_fits(channel, early, mark_ns)) begin
      ref_anchor = early;
    end else if (mark_fits(channel, late, mark_ns)) begin
      ref_anchor = late;
    end else begin
      fail($sformatf("ch%0d: first phy_ref_mark after the new REF_INT at cycle %0d fits neither window start %0d nor %0d",
                     channel, cyc, early, late));
      ref_anchor = early;
    end
    refint_moved = 0;
    ref_anchor_valid = 1;
    ref_grace_until = cyc + cfg_cur[F_REF_WIN] + 24;
  endfunction

  // A mark seen by a host, launched at mark_ns
  function automatic void mark_event(int channel, longint cyc, realtime mark_ns);
    longint interval, start, distance;
    int tREFIs;
    mark_count[channel]++;
    if (core_in_reset && !ref_anchor_valid) begin
      if (mark_next_set && mark_ns <= mark_reset_ns + 7.0 * ch_period_ns[channel] + MARK_SLACK_NS &&
          mark_fits(channel, mark_next[channel], mark_ns)) begin
        mark_next[channel] += 16 * cfg_cur[F_REF_INT];
        return;
      end
      fail($sformatf("ch%0d: phy_ref_mark at cycle %0d while the core side is in reset", channel, cyc));
      return;
    end
    if (!ref_anchor_valid) begin
      if (!refint_moved) begin
        fail($sformatf("ch%0d: phy_ref_mark at cycle %0d with no window schedule known", channel, cyc));
        return;
      end
      moved_mark(channel, cyc, mark_ns);
    end
    mark_sync();

    // The tREFI whose start lies nearest to 5 cycles before the mark
    interval = 16 * cfg_cur[F_REF_INT];
    distance = cyc - 5 - mark_next[channel];
    tREFIs = distance >= 0 ? int'((distance + interval / 2) / interval) : -int'((interval / 2 - distance) / interval);
    start = mark_next[channel] + tREFIs * interval;
    mark_position(channel, start, mark_ns);
    if (tREFIs < 0)
      fail($sformatf("ch%0d: second phy_ref_mark for the tREFI that started at cycle %0d", channel, start));
    for (int n = 0; n < tREFIs; n++)
      if (!mark_excused(channel, mark_next[channel] + n * interval)) begin
        mark_missing(channel, mark_next[channel] + n * interval);
        break;
      end
    mark_next[channel] = start + interval;
  endfunction

  // Host view of the refresh schedule: a bank is busy from 24 cycles before its
  // window to the window's end, widened by the mark's uncertainty and the crossing.
  // The spans of the tREFI before, at and after the last mark are kept per channel.
  longint span_lo[8][32][3];
  longint span_hi[8][32][3];
  longint span_mark[8];
  int     span_ref_int[8];
  int     span_ref_win[8];

  function automatic void place_spans(int channel);
    real ratio, start;
    longint ref_int;
    ratio = core_period_ns / ch_period_ns[channel];
    ref_int = cfg_cur[F_REF_INT];
    for (int index = 0; index < 32; index++)
      for (int n = 0; n < 3; n++) begin
        start = real'(host_mark_hc[channel] - 4) +
                real'((n - 1) * 16 * ref_int + (index % 16) * ref_int + (index / 16) * (ref_int / 2)) * ratio;
        span_lo[channel][index][n] = longint'(start) - 24 - 8;
        span_hi[channel][index][n] = longint'(start) + longint'(real'(cfg_cur[F_REF_WIN]) * ratio) + 8;
      end
    span_mark[channel] = host_mark_hc[channel];
    span_ref_int[channel] = cfg_cur[F_REF_INT];
    span_ref_win[channel] = cfg_cur[F_REF_WIN];
  endfunction

  function automatic void refresh_spans(int channel);
    if (span_mark[channel] != host_mark_hc[channel] || span_ref_int[channel] != cfg_cur[F_REF_INT] ||
        span_ref_win[channel] != cfg_cur[F_REF_WIN])
      place_spans(channel);
  endfunction

  // Call refresh_spans first in every cycle that uses this
  function automatic bit busy(int channel, int pc, int bank, longint from_hc, longint to_hc);
    int index;
    if (!mark_valid[channel])
      return 1;
    index = pc * 16 + bank;
    for (int n = 0; n < 3; n++)
      if (from_hc <= span_hi[channel][index][n] && to_hc >= span_lo[channel][index][n])
        return 1;
    return 0;
  endfunction

  // Tracker model, fed by every ACT at the pins
  function automatic void tracker_act(int p, int bank, int row, longint cyc);
    int index, address, count, threshold;
    longint since;
    if (cfg_cur[F_TRK_EN] == 0)
      return;
    index = trk_index(bank, row, cfg_cur[F_SEED]);
    address = index >> 1;
    threshold = cfg_cur[F_THRESHOLD];
    since = cyc - trk_reset_cyc;
    trk_acts[p]++;

    // The sweep clears one word a cycle at most, and activates slow it down
    if (since + 24 < address)
      return;
    if (since <= address + 2 * trk_acts[p] + 48) begin
      trk_unsure[p][index] = 1;
      return;
    end

    count = trk_count[p][index] + 1;
    if (trk_unsure[p][index] && count + 1 >= threshold) begin
      fail($sformatf("PC%0d: bench cannot predict the tracker count of index %0d", p, index));
      return;
    end
    if (count >= threshold) begin
      if (trk_pend[p][bank]) begin
        trk_count[p][index] = threshold - 1;
      end else begin
        trk_count[p][index] = 0;
        trk_pend[p][bank] = 1;
        trk_pend_row[p][bank] = row;
        trk_pend_since[p][bank] = cyc;
      end
    end else begin
      trk_count[p][index] = count > 65535 ? 65535 : count;
    end
  endfunction

  // Expected refresh kind at a window: 0 REF, 1 RFM, 2 either (target just raised)
  function automatic int refresh_kind(int p, int bank, longint cyc);
    if (!trk_pend[p][bank])
      return 0;
    if (cyc - trk_pend_since[p][bank] < 20)
      return 2;
    return 1;
  endfunction

  // A sweep of every table from a cycle on; targets already sent stay pending
  function automatic void tracker_clear(longint cyc);
    trk_reset_cyc = cyc;
    for (int p = 0; p < 16; p++) begin
      trk_acts[p] = 0;
      for (int i = 0; i < 512; i++) begin
        trk_count[p][i] = 0;
        trk_unsure[p][i] = 0;
      end
    end
  endfunction

  function automatic void tracker_reset(longint cyc);
    tracker_clear(cyc);
    for (int p = 0; p < 16; p++)
      for (int k = 0; k < 16; k++)
        trk_pend[p][k] = 0;
    clear_intervals = 0;
    clear_boundary = 0;
    clear_from_reset = 1;
  endfunction

  // The tables are cleared after core reset and at every tREFI start at which
  // TRK_CLEAR intervals have passed since the last clear. The first anchor
  // after reset is the reset's own tREFI; one found from a mark after a new
  // REF_INT is itself a tREFI start.
  function automatic void tracker_interval(longint cyc);
    if (!ref_anchor_valid) begin
      clear_boundary = 0;
      return;
    end
    if (clear_boundary == 0 || clear_anchor != ref_anchor) begin
      clear_anchor = ref_anchor;
      clear_boundary = clear_from_reset ? ref_anchor + 16 * cfg_cur[F_REF_INT] : ref_anchor;
      clear_from_reset = 0;
    end
    if (cyc >= clear_boundary) begin
      clear_intervals++;
      if (clear_intervals >= cfg_cur[F_CLEAR]) begin
        tracker_clear(clear_boundary);
        clear_intervals = 0;
      end
      clear_boundary += 16 * cfg_cur[F_REF_INT];
    end
  endfunction

  // Resets

  function automatic void mark_optional(int p);
    foreach (expect_q[p][i])
      if (int'(expect_q[p][i].status) == ST_PENDING)
        expect_q[p][i].status = 2'(ST_OPTIONAL);
  endfunction

  function automatic void channel_reset(int channel);
    for (int pc = 0; pc < 2; pc++) begin
      mark_optional(2*channel+pc);
      loss_flag[2*channel+pc] = 0;
      col_words[2*channel+pc] = 0;
      for (int k = 0; k < 16; k++) begin
        model_lost[2*channel+pc][k] = 1;
        model_open[2*channel+pc][k] = 0;
        refresh_state[2*channel+pc][k] = REF_NONE;
      end
    end
  endfunction

  // Core reset asserted: what is queued may or may not have issued already
  function automatic void core_reset_begin();
    mark_core_reset();
    for (int p = 0; p < 16; p++)
      mark_optional(p);
  endfunction

  // Core reset released: queues, bank state, registers, counters and wheels restart
  function automatic void core_reset_end(longint cyc);
    for (int p = 0; p < 16; p++) begin
      expect_q[p].delete();
      model_in_pd[p] = 0;
      col_words[p] = 0;
      for (int k = 0; k < 16; k++) begin
        model_open[p][k] = 0;
        model_lost[p][k] = 0;
        refresh_state[p][k] = REF_NONE;
      end
    end
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 64; i++)
        ret_valid[b][i] = 0;
    cfg_reset();
    tracker_reset(cyc);
  endfunction

  function automatic void model_init();
    fail_count = 0;
    for (int p = 0; p < 16; p++) begin
      loss_flag[p] = 0;
      seq_next[p] = 0;
      col_issued[p] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      port_state[i] = PORT_START;
      host_mode[i] = HOST_IDLE;
    end
    learned_row_depth = 0;
    learned_col_depth = 0;
    latency_max = 0;
    latency_count = 0;
    core_reset_end(0);
  endfunction

endpackage
