// Host and PHY model of one channel
`timescale 1ns/1ps
module tb_host (
  input  int          CH,
  input  logic        ch_clk,
  output logic [39:0] phy_row,
  output logic        phy_row_par,
  output logic [31:0] phy_col,
  output logic        phy_col_par,
  input  logic        phy_alert,
  input  logic        phy_ref_mark
);
  import cseq_tb_pkg::*;
  import cseq_ref_model::*;

  longint hc;
  bit     mark_last;

  // Word on the pins and the one captured at the previous edge
  host_word_t current;
  host_word_t previous;
  int         previous_state;
  longint     previous_capture_ps;
  int         current_state;

  // Host view of its banks
  bit     host_open[2][16];
  longint usable_from[2][16];
  longint act_hc[2][16];
  longint pre_hc[2][16];
  longint last_act_hc[2];
  int     next_bank[2];
  int     column_address;
  int     seed;

  initial begin
    phy_row = '0;
    phy_row_par = 1'b0;
    phy_col = '0;
    phy_col_par = 1'b0;
    current = '0;
    previous = '0;
    previous_state = PORT_START;
    hc = 0;
    mark_last = 0;
    seed = 1 + CH * 7919;
    for (int p = 0; p < 2; p++) begin
      last_act_hc[p] = -100;
      next_bank[p] = 0;
      for (int k = 0; k < 16; k++) begin
        host_open[p][k] = 0;
        usable_from[p][k] = 0;
        act_hc[p][k] = -1000;
        pre_hc[p][k] = -1000;
      end
    end
  end

  function automatic int rand_below(int n);
    seed = seed * 1103515245 + 12345 + rng_seed;
    return int'((unsigned'(seed) >> 8) % unsigned'(n));
  endfunction

  function automatic bit busy(int pc, int bank, longint from_hc, longint to_hc);
    return cseq_ref_model::busy(CH, pc, bank, from_hc, to_hc);
  endfunction

  function automatic bit uses_bank(host_word_t w, output int pc, output int bank);
    pc = 0;
    bank = 0;
    if (int'(w.col[31:28]) inside {COL_RD, COL_WR}) begin
      pc = int'(w.col[27]);
      bank = int'(w.col[26:23]);
      return 1;
    end
    return 0;
  endfunction

  function automatic bit row_uses_bank(host_word_t w, output int pc, output int bank);
    pc = int'(w.row[35]);
    bank = int'(w.row[34:31]);
    return int'(w.row[39:36]) inside {ROW_ACT, ROW_PRE};
  endfunction

  // Pick an open, usable bank of pc, round robin
  function automatic int pick_bank(int pc, bit random_start);
    int start, bank;
    start = random_start ? rand_below(16) : next_bank[pc];
    for (int i = 0; i < 16; i++) begin
      bank = (start + i) % 16;
      if (host_open[pc][bank] && hc >= usable_from[pc][bank] && !busy(pc, bank, hc, hc + 2)) begin
        next_bank[pc] = (bank + 1) % 16;
        return bank;
      end
    end
    return -1;
  endfunction

  function automatic int open_count(int pc);
    int n;
    n = 0;
    for (int k = 0; k < 16; k++)
      n += host_open[pc][k];
    return n;
  endfunction

  // Activate one closed bank that stays clear of its window for a while. A row
  // command that waits for a bank timer holds the whole row queue, and the
  // column commands behind it, so the host keeps tRC and tRP itself.
  function automatic logic [39:0] next_act(int limit);
    int pc, bank;
    for (int i = 0; i < 2; i++) begin
      pc = (int'(hc) + i) % 2;
      if (hc - last_act_hc[pc] < 6 || open_count(pc) >= limit)
        continue;
      for (int j = 0; j < 16; j++) begin
        bank = (int'(hc / 2) + j) % 16;
        if (!host_open[pc][bank] && !busy(pc, bank, hc, hc + 48) &&
            hc - act_hc[pc][bank] >= cfg_cur[F_TRC] + 16 && hc - pre_hc[pc][bank] >= cfg_cur[F_TRP] + 16) begin
          host_open[pc][bank] = 1;
          usable_from[pc][bank] = hc + 24;
          last_act_hc[pc] = hc;
          act_hc[pc][bank] = hc;
          return row_word(ROW_ACT, pc, bank, rand_below(65536));
        end
      end
    end
    return '0;
  endfunction

  function automatic host_word_t generate_workload();
    host_word_t w;
    int pc, bank, bus;
    bit read;
    w = '0;
    pc = int'(hc % 2);
    read = ((hc >> 1) & 1) == (CH % 2);
    bank = pick_bank(pc, 0);
    if (bank >= 0) begin
      column_address = (column_address + 1) % 128;
      w.col = read ? col_word(COL_RD, pc, bank, column_address, 0)
                   : col_word(COL_WR, pc, bank, column_address, int'(hc[15:0]) | 1);
    end
    w.row = next_act(16);
    return w;
  endfunction

  // The row word is chosen first: a column word to a bank that the same
  // cycle precharges would wait at the column queue head for the PRE
  function automatic host_word_t generate_random();
    host_word_t w;
    int pc, bank, bus, other;
    w = '0;
    if (rand_below(24) == 0) begin
      other = rand_below(2);
      bank = rand_below(16);
      if (open_count(other) > 3 && host_open[other][bank] && !busy(other, bank, hc, hc + 2) &&
          hc - act_hc[other][bank] >= cfg_cur[F_TRAS] + 24) begin
        host_open[other][bank] = 0;
        pre_hc[other][bank] = hc;
        w.row = row_word(ROW_PRE, other, bank, 0);
      end
    end
    if (w.row == '0)
      w.row = next_act(6 + rand_below(8));

    pc = int'(hc % 2);
    bus = CH / 2;
    if (rand_below(4) != 0) begin
      bank = pick_bank(pc, 1);
      if (bank >= 0) begin
        if (rand_below(2) == 0 && bus_credit[bus] > 0) begin
          bus_credit[bus]--;
          w.col = col_word(COL_RD, pc, bank, rand_below(128), 0);
        end else begin
          w.col = col_word(COL_WR, pc, bank, rand_below(128), rand_below(65536));
        end
      end
    end
    return w;
  endfunction

  always @(negedge ch_clk) begin
    int pc, bank;
    hc++;
    host_hc[CH] = hc;
    if (host_forget[CH]) begin
      host_forget[CH] = 0;
      forget_banks();
    end

    // Judge the word captured one edge earlier against the alert it raised
    model_word(CH, previous_state, previous.row, (^previous.row) ^ previous.row_flip,
               previous.col, (^previous.col) ^ previous.col_flip, previous.row_full_unsure,
               previous.col_full_unsure, phy_alert === 1'b1, previous_capture_ps);
    if ($isunknown(phy_alert) && previous_state != PORT_UNSURE && previous_state != PORT_IGNORE
        && previous_state != PORT_START)
      fail($sformatf("ch%0d: phy_alert is unknown", CH));
    previous = current;
    previous_state = port_state[CH];
    previous_capture_ps = longint'((($realtime - ch_period_ns[CH] / 2.0) * 1000.0) + 0.5);

    // Refresh mark
    if (phy_ref_mark === 1'b1 && port_state[CH] != PORT_START) begin
      if (mark_last)
        fail($sformatf("ch%0d: phy_ref_mark longer than one cycle", CH));
      if (port_state[CH] == PORT_IGNORE)
        fail($sformatf("ch%0d: phy_ref_mark during ch_rst_n", CH));
      host_mark_hc[CH] = hc;
      mark_valid[CH] = 1;
      mark_event(CH, core_cyc, $realtime - ch_period_ns[CH] / 2.0);
    end
    mark_last = phy_ref_mark === 1'b1;
    if (port_state[CH] == PORT_IGNORE || port_state[CH] == PORT_START)
      mark_quiet(CH, $realtime);

    // Banks entering their windows are closed by the refresh
    refresh_spans(CH);
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 16; k++)
        if (host_open[p][k] && busy(p, k, hc, hc + 2))
          host_open[p][k] = 0;

    // Next word
    current = '0;
    if (!host_quiet[CH]) begin
      case (host_mode[CH])
        HOST_SCRIPT: if (script_q[CH].size() > 0) current = script_q[CH].pop_front();
        HOST_WORKLOAD: current = generate_workload();
        HOST_RANDOM: current = generate_random();
        default: ;
      endcase
    end
    if (access_pending[CH] && $realtime + ch_period_ns[CH] / 2.0 >= access_ns[CH]) begin
      current = access_q[CH].pop_front();
      access_ns[CH] = 0;
      access_pending[CH] = access_q[CH].size() > 0;
    end
    if (state_at_ns[CH] > 0 && $realtime + ch_period_ns[CH] / 2.0 >= state_at_ns[CH]) begin
      port_state[CH] = state_next[CH];
      state_at_ns[CH] = 0;
    end
    if (current.state_valid)
      port_state[CH] = int'(current.state);
    if (idle_rule_check) begin
      if (uses_bank(current, pc, bank) && busy(pc, bank, hc, hc))
        fail($sformatf("ch%0d: bench sent a column word to PC%0d bank %0d inside its refresh idle window", CH, pc, bank));
      if (row_uses_bank(current, pc, bank) && busy(pc, bank, hc, hc))
        fail($sformatf("ch%0d: bench sent a row word to PC%0d bank %0d inside its refresh idle window", CH, pc, bank));
    end
    if (current.row != '0 || current.col != '0)
      host_sent[CH]++;
    if (trace_pc >= 0 && trace_pc / 2 == CH && (current.row != '0 || current.col != '0))
      $display("[%0t] ch%0d host cycle %0d row %010h col %08h", $realtime, CH, hc, current.row, current.col);
    phy_row <= current.row;
    phy_row_par <= ^current.row ^ current.row_flip;
    phy_col <= current.col;
    phy_col_par <= ^current.col ^ current.col_flip;
  end

  // Hooks for directed tests
  function automatic void forget_banks();
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 16; k++)
        host_open[p][k] = 0;
  endfunction

endmodule
