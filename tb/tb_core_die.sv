// Core-die model of one pseudo-channel: slot format, bank state, timers,
`timescale 1ns/1ps
// refresh windows and host order
module tb_core_die (
  input int          PC,
  input logic        core_clk,
  input logic [47:0] slot
);
  import cseq_tb_pkg::*;
  import cseq_ref_model::*;

  localparam longint NEVER = -1000000;

  longint last_act[16];
  longint last_pre[16];
  longint last_rd[16];
  longint last_wr[16];
  longint last_ref[16];
  bit     bank_open[16];
  longint act_history[4];
  longint last_act_any;
  longint last_col;
  longint last_pdx;
  bit     in_pd;

  // Refresh windows
  bit     window_open[16];
  longint window_deadline[16];
  longint next_window[16];
  longint anchor_used;
  bit     anchor_set;

  longint edge_ps;
  longint launch_ps;

  function automatic void clear_state();
    for (int k = 0; k < 16; k++) begin
      last_act[k] = NEVER;
      last_pre[k] = NEVER;
      last_rd[k] = NEVER;
      last_wr[k] = NEVER;
      last_ref[k] = NEVER;
      bank_open[k] = 0;
      window_open[k] = 0;
    end
    for (int i = 0; i < 4; i++)
      act_history[i] = NEVER;
    last_act_any = NEVER;
    last_col = NEVER;
    last_pdx = NEVER;
    pdx_follow[PC] = 0;
    in_pd = 0;
    pc_in_pd[PC] = 0;
    anchor_set = 0;
  endfunction

  initial clear_state();

  function automatic void need(longint since, int field, string what);
    int value;
    if (since == NEVER)
      return;
    value = cfg_at(field, since);
    if (core_cyc - since < value)
      fail($sformatf("PC%0d: %s after %0d cycles, %s needs %0d", PC, what, core_cyc - since,
                     field == F_TRCD ? "tRCD" : field == F_TRP ? "tRP" : field == F_TRAS ? "tRAS" :
                     field == F_TRC ? "tRC" : field == F_TRRD ? "tRRD" : field == F_TFAW ? "tFAW" :
                     field == F_TCCD ? "tCCD" : field == F_TRTP ? "tRTP" : field == F_TWR ? "tWR" :
                     field == F_TRFC ? "tRFC" : "tXP", value));
  endfunction

  // Constraints that an ACT to bank k would have to meet now
  function automatic void act_rules(int k, string what);
    need(last_pre[k], F_TRP, what);
    need(last_act[k], F_TRC, what);
    need(last_ref[k], F_TRFC, what);
  endfunction

  function automatic void pc_act_rules(string what);
    need(last_act_any, F_TRRD, what);
    need(act_history[3], F_TFAW, what);
  endfunction

  // First pin cycle at which a row command to bank k meets the timers, for
  // the wait bound of the sequencer run
  function automatic longint row_ready(int op, int k);
    longint ready;
    if (op == ROW_PRE) begin
      ready = last_act[k] + cfg_cur[F_TRAS];
      if (last_rd[k] + cfg_cur[F_TRTP] > ready)
        ready = last_rd[k] + cfg_cur[F_TRTP];
      if (last_wr[k] + cfg_cur[F_TWR] > ready)
        ready = last_wr[k] + cfg_cur[F_TWR];
    end else begin
      ready = last_pre[k] + cfg_cur[F_TRP];
      if (last_act[k] + cfg_cur[F_TRC] > ready)
        ready = last_act[k] + cfg_cur[F_TRC];
      if (last_ref[k] + cfg_cur[F_TRFC] > ready)
        ready = last_ref[k] + cfg_cur[F_TRFC];
      if (last_act_any + cfg_cur[F_TRRD] > ready)
        ready = last_act_any + cfg_cur[F_TRRD];
      if (act_history[3] + cfg_cur[F_TFAW] > ready)
        ready = act_history[3] + cfg_cur[F_TFAW];
    end
    return ready;
  endfunction

  function automatic void field_zero(logic [47:0] w, logic [47:0] used, string name);
    if ((w & ~(used | 48'h7000_0000_0000) & 48'h7fff_ffff_fffe) != 0)
      fail($sformatf("PC%0d: %s slot word %012h has unused fields set", PC, name, w));
  endfunction

  // Schedule of this PC's windows from the current anchor
  function automatic void place_windows();
    longint ref_int;
    ref_int = cfg_cur[F_REF_INT];
    // A window that started before a mark gave the schedule is not judged
    for (int k = 0; k < 16; k++) begin
      next_window[k] = ref_anchor + k * ref_int + (PC % 2) * (ref_int / 2);
      if (next_window[k] < core_cyc - 2)
        next_window[k] += 16 * ref_int;
      window_open[k] = 0;
    end
    anchor_used = ref_anchor;
    anchor_set = 1;
  endfunction

  function automatic void track_windows();
    longint ref_int;
    if (!ref_anchor_valid) begin
      anchor_set = 0;
      return;
    end
    if (!anchor_set || anchor_used != ref_anchor)
      place_windows();
    ref_int = cfg_cur[F_REF_INT];
    for (int k = 0; k < 16; k++) begin
      if (core_cyc >= next_window[k] - 4) begin
        if (window_open[k])
          fail($sformatf("PC%0d: bank %0d window still open at the next one", PC, k));
        window_open[k] = 1;
        window_deadline[k] = next_window[k] + cfg_cur[F_REF_WIN] + 12;
        refresh_window(PC, k);
        next_window[k] += 16 * ref_int;
      end
      // A refresh that a directed run holds past its window counts one
      // protocol error and must still come within tRC
      if (window_open[k] && core_cyc > window_deadline[k] && late_expected[PC][k]) begin
        late_expected[PC][k] = 0;
        count_event(PC / 2, EVT_PERR);
        window_deadline[k] += cfg_cur[F_TRC];
      end
      if (window_open[k] && core_cyc > window_deadline[k]) begin
        fail($sformatf("PC%0d: no refresh of bank %0d in its window", PC, k));
        window_open[k] = 0;
      end
    end
  endfunction

  function automatic void refresh(int cmd, int bank, int row);
    int kind;
    if (window_open[bank]) begin
      window_open[bank] = 0;
    end else if (ref_anchor_valid && core_cyc >= ref_grace_until) begin
      fail($sformatf("PC%0d: %s of bank %0d outside its refresh window", PC, cmd == SLOT_REF ? "REF" : "RFM", bank));
    end
    kind = refresh_kind(PC, bank, core_cyc);
    if (cmd == SLOT_REF && kind == 1)
      fail($sformatf("PC%0d: REF of bank %0d, but target row %0d has been pending since cycle %0d", PC, bank,
                     trk_pend_row[PC][bank], trk_pend_since[PC][bank]));
    if (cmd == SLOT_RFM) begin
      if (kind == 0)
        fail($sformatf("PC%0d: RFM of bank %0d row %0d with no target pending", PC, bank, row));
      else if (row != trk_pend_row[PC][bank])
        fail($sformatf("PC%0d: RFM of bank %0d row %0d, target is row %0d", PC, bank, row, trk_pend_row[PC][bank]));
      trk_pend[PC][bank] = 0;
      rfm_count[PC]++;
    end
    ref_count[PC]++;
    refresh_done(PC, bank);
  endfunction

  function automatic void command(logic [47:0] w);
    int cmd, bank, row, col, mask;
    longint capture;
    real latency;
    bit matched;
    if (trace_pc == PC)
      $display("[%0t] PC%0d slot cycle %0d cmd %0d bank %0d row %0d col %0d", $realtime, PC, core_cyc, w[46:44],
               w[43:40], w[39:24], w[23:17]);
    cmd = int'(w[46:44]);
    bank = int'(w[43:40]);
    row = int'(w[39:24]);
    col = int'(w[23:17]);
    mask = int'(w[16:1]);

    if (w[0] != ^w[47:1])
      fail($sformatf("PC%0d: slot word %012h has bad parity", PC, w));
    if (pdx_follow[PC]) begin
      pdx_follow[PC] = 0;
      pdx_next_gap[PC] = core_cyc - last_pdx;
      pdx_next_cmd[PC] = cmd;
    end
    if (last_pdx != NEVER)
      need(last_pdx, F_TXP, "command after PDX");
    if (in_pd && !(cmd inside {SLOT_REF, SLOT_RFM, SLOT_PDX}))
      fail($sformatf("PC%0d: command %0d in power-down", PC, cmd));

    case (cmd)
      SLOT_ACT: begin
        field_zero(w, 48'h0fff_ff00_0000, "ACT");
        if (bank_open[bank])
          fail($sformatf("PC%0d: ACT to open bank %0d", PC, bank));
        act_rules(bank, "ACT");
        pc_act_rules("ACT");
        if (!slot_row(PC, SLOT_ACT, bank, row))
          fail($sformatf("PC%0d: ACT bank %0d row %0d not in host order", PC, bank, row));
        tracker_act(PC, bank, row, core_cyc);
        if (last_ref[bank] != NEVER)
          act_ref_gap[PC][bank] = int'(core_cyc - last_ref[bank]);
        bank_open[bank] = 1;
        last_act[bank] = core_cyc;
        last_act_any = core_cyc;
        last_act_cyc[PC] = core_cyc;
        act_history[3] = act_history[2];
        act_history[2] = act_history[1];
        act_history[1] = act_history[0];
        act_history[0] = core_cyc;
      end
      SLOT_PRE: begin
        field_zero(w, 48'h0f00_0000_0000, "PRE");
        need(last_act[bank], F_TRAS, "PRE");
        need(last_rd[bank], F_TRTP, "PRE after RD");
        need(last_wr[bank], F_TWR, "PRE after WR");
        matched = slot_row(PC, SLOT_PRE, bank, 0);
        if (!matched && !(bank_open[bank] && (window_open[bank] || pde_next(PC) || !ref_anchor_valid ||
                                              core_cyc < ref_grace_until)))
          fail($sformatf("PC%0d: PRE bank %0d neither in host order nor for a refresh or power-down", PC, bank));
        bank_open[bank] = 0;
        last_pre[bank] = core_cyc;
      end
      SLOT_RD, SLOT_WR: begin
        field_zero(w, cmd == SLOT_RD ? 48'h0f00_00fe_0000 : 48'h0f00_00ff_fffe, cmd == SLOT_RD ? "RD" : "WR");
        if (!bank_open[bank])
          fail($sformatf("PC%0d: %s to closed bank %0d", PC, cmd == SLOT_RD ? "RD" : "WR", bank));
        need(last_act[bank], F_TRCD, cmd == SLOT_RD ? "RD" : "WR");
        need(last_col, F_TCCD, cmd == SLOT_RD ? "RD" : "WR");
        capture = slot_column(PC, cmd, bank, col, mask);
        if (latency_track && capture > 0) begin
          latency = real'(launch_ps - capture) / (core_period_ns * 1000.0);
          if (latency > latency_max)
            latency_max = latency;
          latency_count++;
        end
        if (cmd == SLOT_RD) begin
          register_return(core_cyc + cfg_cur[F_RL]);
          last_rd[bank] = core_cyc;
          rd_issued[PC]++;
        end else begin
          last_wr[bank] = core_cyc;
          wr_issued[PC]++;
        end
        last_col = core_cyc;
        col_issued[PC]++;
      end
      SLOT_REF, SLOT_RFM: begin
        field_zero(w, cmd == SLOT_REF ? 48'h0f00_0000_0000 : 48'h0fff_ff00_0000, cmd == SLOT_REF ? "REF" : "RFM");
        if (bank_open[bank])
          fail($sformatf("PC%0d: refresh of open bank %0d", PC, bank));
        need(last_pre[bank], F_TRP, "refresh");
        need(last_ref[bank], F_TRFC, "refresh");
        refresh(cmd, bank, row);
        last_ref[bank] = core_cyc;
        last_ref_cyc[PC] = core_cyc;
        last_ref_bank[PC] = bank;
      end
      SLOT_PDE: begin
        field_zero(w, 48'h0000_0000_0000, "PDE");
        if (in_pd)
          fail($sformatf("PC%0d: PDE in power-down", PC));
        for (int k = 0; k < 16; k++) begin
          if (bank_open[k])
            fail($sformatf("PC%0d: PDE with bank %0d open", PC, k));
          act_rules(k, "PDE");
        end
        pc_act_rules("PDE");
        need(last_col, F_TCCD, "PDE");
        if (!slot_row(PC, SLOT_PDE, 0, 0))
          fail($sformatf("PC%0d: PDE not in host order", PC));
        in_pd = 1;
        pc_in_pd[PC] = 1;
      end
      default: begin
        field_zero(w, 48'h0000_0000_0000, "PDX");
        if (!in_pd)
          fail($sformatf("PC%0d: PDX outside power-down", PC));
        if (!slot_row(PC, SLOT_PDX, 0, 0))
          fail($sformatf("PC%0d: PDX not in host order", PC));
        in_pd = 0;
        pc_in_pd[PC] = 0;
        last_pdx = core_cyc;
        last_pdx_cyc[PC] = core_cyc;
        pdx_follow[PC] = 1;
      end
    endcase
  endfunction

  function automatic void register_return(longint cycle);
    int bus, index;
    bus = PC / 4;
    index = int'(cycle % 64);
    if (ret_valid[bus][index])
      fail($sformatf("PC%0d: read returns in cycle %0d, which PC%0d already owns on bus %0d", PC, cycle,
                     bus * 4 + ret_sel[bus][index], bus));
    ret_valid[bus][index] = 1;
    ret_sel[bus][index] = PC % 4;
    ret_cycle[bus][index] = cycle;
  endfunction

  always @(posedge core_clk)
    edge_ps = longint'($realtime * 1000.0 + 0.5);

  // Sample half a cycle after the launching edge
  always @(negedge core_clk) begin
    launch_ps = edge_ps;
    if (!check_en) begin
      clear_state();
    end else if ($isunknown(slot)) begin
      fail($sformatf("PC%0d: slot is unknown", PC));
    end else begin
      if (slot[47])
        command(slot);
      else if (slot != '0)
        fail($sformatf("PC%0d: idle slot word %012h is not 0", PC, slot));
      track_windows();
    end
  end

  function automatic bit powered_down();
    return in_pd;
  endfunction

endmodule

// Return-bus owner check
module tb_return_bus (
  input int         BUS,
  input logic       core_clk,
  input logic [1:0] sel,
  input logic       vld
);
  import cseq_tb_pkg::*;

  int returns;

  always @(negedge core_clk) begin
    int index;
    index = int'(core_cyc % 64);
    if (check_en) begin
      if ($isunknown({vld, sel}))
        fail($sformatf("bus %0d: return select is unknown", BUS));
      if (ret_valid[BUS][index] && ret_cycle[BUS][index] == core_cyc) begin
        if (vld !== 1'b1 || int'(sel) != ret_sel[BUS][index])
          fail($sformatf("bus %0d: cycle %0d expects PC%0d (sel %0d), bus shows vld %0d sel %0d", BUS, core_cyc,
                         BUS * 4 + ret_sel[BUS][index], ret_sel[BUS][index], vld, sel));
        returns++;
      end else if (vld === 1'b1) begin
        fail($sformatf("bus %0d: vld in cycle %0d with no read owning it (sel %0d)", BUS, core_cyc, sel));
      end else if (sel != 0) begin
        fail($sformatf("bus %0d: sel %0d without vld", BUS, sel));
      end
    end
    ret_valid[BUS][index] = 0;
  end

endmodule
