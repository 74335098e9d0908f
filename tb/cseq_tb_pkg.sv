// Testbench types, shared state and the register model
`timescale 1ns/1ps
package cseq_tb_pkg;

  // Row word ops
  localparam int ROW_NOP = 0;
  localparam int ROW_ACT = 1;
  localparam int ROW_PRE = 2;
  localparam int ROW_PDE = 3;
  localparam int ROW_PDX = 4;

  // Column word ops
  localparam int COL_NOP = 0;
  localparam int COL_RD  = 1;
  localparam int COL_WR  = 2;

  // Slot commands
  localparam int SLOT_ACT = 0;
  localparam int SLOT_PRE = 1;
  localparam int SLOT_RD  = 2;
  localparam int SLOT_WR  = 3;
  localparam int SLOT_REF = 4;
  localparam int SLOT_RFM = 5;
  localparam int SLOT_PDE = 6;
  localparam int SLOT_PDX = 7;

  // Register addresses
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_HASH     = 12'h008;
  localparam logic [11:0] ADDR_TIMING0  = 12'h010;
  localparam logic [11:0] ADDR_TIMING1  = 12'h014;
  localparam logic [11:0] ADDR_TIMING2  = 12'h018;
  localparam logic [11:0] ADDR_REFRESH  = 12'h020;
  localparam logic [11:0] ADDR_TRACKER  = 12'h024;
  localparam logic [11:0] ADDR_STATUS   = 12'h030;
  localparam logic [11:0] ADDR_EVT_BASE = 12'h100;
  localparam logic [31:0] ID_VALUE      = 32'h4353_4551;

  // AXI responses
  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;

  // Register fields
  localparam int F_TRCD = 0;
  localparam int F_TRP = 1;
  localparam int F_TRAS = 2;
  localparam int F_TRC = 3;
  localparam int F_TRRD = 4;
  localparam int F_TFAW = 5;
  localparam int F_TCCD = 6;
  localparam int F_TRTP = 7;
  localparam int F_TWR = 8;
  localparam int F_TRFC = 9;
  localparam int F_TXP = 10;
  localparam int F_RL = 11;
  localparam int F_REF_INT = 12;
  localparam int F_REF_WIN = 13;
  localparam int F_THRESHOLD = 14;
  localparam int F_CLEAR = 15;
  localparam int F_SEED = 16;
  localparam int F_TRK_EN = 17;
  localparam int NUM_FIELDS = 18;

  // Event counts per channel
  localparam int EVT_ROW_PAR = 0;
  localparam int EVT_COL_PAR = 1;
  localparam int EVT_ROW_DROP = 2;
  localparam int EVT_COL_DROP = 3;
  localparam int EVT_PERR = 4;

  // Acceptance state of a channel's PHY port, as the bench knows it
  localparam int PORT_OPEN = 0;
  localparam int PORT_IGNORE = 1;
  localparam int PORT_REFUSE = 2;
  localparam int PORT_POWERDOWN = 3;
  localparam int PORT_UNSURE = 4;
  localparam int PORT_START = 5;

  // Host generator modes
  localparam int HOST_IDLE = 0;
  localparam int HOST_SCRIPT = 1;
  localparam int HOST_WORKLOAD = 2;
  localparam int HOST_RANDOM = 3;

  // Expected command status
  localparam int ST_PENDING = 0;
  localparam int ST_DISCARD = 1;
  localparam int ST_OPTIONAL = 2;

  // Timer slack when a register write is in flight: the new value applies from
  // 6 cycles after the write reaches the register file, and the slot pin is one
  // register later, so either value is accepted for 8 cycles after the response.
  localparam int CFG_WINDOW = 8;

  typedef struct packed {
    logic        is_col;
    logic [3:0]  op;
    logic [3:0]  bank;
    logic [15:0] row;
    logic [6:0]  col;
    logic [15:0] mask;
    logic [1:0]  status;
    logic [31:0] seq;
    logic [63:0] capture_ps;
  } entry_t;

  // A word may carry the port state that applies from its own capture on
  typedef struct packed {
    logic [39:0] row;
    logic        row_flip;
    logic [31:0] col;
    logic        col_flip;
    logic        row_full_unsure;
    logic        col_full_unsure;
    logic        state_valid;
    logic [2:0]  state;
  } host_word_t;

  // Run state
  int     fail_count;
  string  fail_first;
  longint core_cyc;
  bit     check_en;
  bit     core_in_reset;
  int     run_drops;
  int     trace_pc = -1;

  // Register model
  int     cfg_cur[NUM_FIELDS];
  longint hist_time[NUM_FIELDS][$];
  int     hist_old[NUM_FIELDS][$];
  int     hist_new[NUM_FIELDS][$];
  int     evt_exp[8][5];

  // Reference model of the PHY ports and the sequencers' host-order view
  int     port_state[8];
  bit     loss_flag[16];
  int     seq_next[16];
  bit     model_open[16][16];
  bit     model_lost[16][16];
  bit     model_in_pd[16];
  entry_t expect_q[16][$];
  int     col_words[16];

  // Queue depth learned from the first overflow (0 until then)
  int     learned_row_depth;
  int     learned_col_depth;
  int     overflow_accepts;

  // Return-bus expectations, indexed by cycle modulo 64
  bit     ret_valid[4][64];
  int     ret_sel[4][64];
  longint ret_cycle[4][64];

  // Refresh schedule as the core-die model sees it
  bit     ref_anchor_valid;
  longint ref_anchor;
  longint ref_grace_until;

  // Schedule before the last REF_INT change, to place the first mark after it
  bit     refint_moved;
  longint refint_anchor;
  longint refint_when;
  int     refint_old;
  int     ref_count[16];

  // Activation tracker model
  int     trk_count[16][512];
  bit     trk_unsure[16][512];
  bit     trk_pend[16][16];
  int     trk_pend_row[16][16];
  longint trk_pend_since[16][16];
  longint trk_reset_cyc;
  int     trk_acts[16];
  int     rfm_count[16];
  longint clear_anchor;
  longint clear_boundary;
  int     clear_intervals;
  bit     clear_from_reset;

  // Figures
  longint col_issued[16];
  real    latency_max;
  int     latency_count;
  bit     latency_track;

  // Read credit per bus, one per core cycle
  int     bus_credit[4];

  // Host control
  int         host_mode[8];
  host_word_t script_q[8][$];
  bit         host_quiet[8];
  int         host_sent[8];
  bit         mark_valid[8];
  longint     host_hc[8];
  longint     host_mark_hc[8];
  bit         host_forget[8];
  logic [7:0] status_pd;

  // Slot events that directed tests wait for
  bit         pc_in_pd[16];
  longint     last_ref_cyc[16];
  int         last_ref_bank[16];
  longint     last_act_cyc[16];
  int         rd_issued[16];
  int         wr_issued[16];
  bit         overflow_drop_seen;
  bit         pdx_follow[16];
  longint     last_pdx_cyc[16];
  longint     pdx_next_gap[16];
  int         pdx_next_cmd[16];
  int         act_ref_gap[16][16];
  bit         late_expected[16][16];

  // Words presented on consecutive ch_clk edges from the first edge at or
  // after a time, each applying its own port state
  bit         access_pending[8];
  real        access_ns[8];
  host_word_t access_q[8][$];

  // A port state that applies from the first word captured at or after a time
  real        state_at_ns[8];
  int         state_next[8];
  int         mark_count[8];
  bit         idle_rule_check;
  real        core_period_ns;
  real        ch_period_ns[8];
  int         rng_seed;

  // Failure reporting
  function automatic void fail(string msg);
    if (fail_count == 0)
      fail_first = msg;
    fail_count++;
    if (fail_count <= 60)
      $display("[%0t] CHECK FAILED: %s", $realtime, msg);
  endfunction

  // Word builders
  function automatic logic parity_of(logic [47:0] value);
    return ^value;
  endfunction

  function automatic logic [39:0] row_word(int op, int pc, int bank, int row);
    logic [39:0] w;
    w = '0;
    w[39:36] = 4'(op);
    w[35] = 1'(pc);
    w[34:31] = 4'(bank);
    w[30:15] = 16'(row);
    return w;
  endfunction

  function automatic logic [31:0] col_word(int op, int pc, int bank, int col, int mask);
    logic [31:0] w;
    w = '0;
    w[31:28] = 4'(op);
    w[27] = 1'(pc);
    w[26:23] = 4'(bank);
    w[22:16] = 7'(col);
    w[15:0] = 16'(mask);
    return w;
  endfunction

  function automatic host_word_t make_word(logic [39:0] row, logic [31:0] col);
    host_word_t h;
    h = '0;
    h.row = row;
    h.col = col;
    return h;
  endfunction

  function automatic host_word_t with_state(host_word_t h, int state);
    h.state_valid = 1;
    h.state = 3'(state);
    return h;
  endfunction

  // Register model
  function automatic int field_reset(int f);
    case (f)
      F_TRCD: return 13;
      F_TRP: return 13;
      F_TRAS: return 30;
      F_TRC: return 43;
      F_TRRD: return 4;
      F_TFAW: return 16;
      F_TCCD: return 2;
      F_TRTP: return 5;
      F_TWR: return 15;
      F_TRFC: return 100;
      F_TXP: return 8;
      F_RL: return 12;
      F_REF_INT: return 219;
      F_REF_WIN: return 180;
      F_THRESHOLD: return 1000;
      F_CLEAR: return 8192;
      F_SEED: return 0;
      F_TRK_EN: return 1;
      default: return 0;
    endcase
  endfunction

  // Field position: address, low bit, width
  function automatic void field_place(int f, output logic [11:0] addr, output int lsb, output int width);
    case (f)
      F_TRK_EN:    begin addr = ADDR_CTRL;    lsb = 0;  width = 1;  end
      F_SEED:      begin addr = ADDR_HASH;    lsb = 0;  width = 8;  end
      F_TRCD:      begin addr = ADDR_TIMING0; lsb = 0;  width = 6;  end
      F_TRP:       begin addr = ADDR_TIMING0; lsb = 8;  width = 6;  end
      F_TRAS:      begin addr = ADDR_TIMING0; lsb = 16; width = 6;  end
      F_TRC:       begin addr = ADDR_TIMING0; lsb = 24; width = 7;  end
      F_TRRD:      begin addr = ADDR_TIMING1; lsb = 0;  width = 4;  end
      F_TFAW:      begin addr = ADDR_TIMING1; lsb = 8;  width = 7;  end
      F_TCCD:      begin addr = ADDR_TIMING1; lsb = 16; width = 3;  end
      F_TRTP:      begin addr = ADDR_TIMING1; lsb = 24; width = 6;  end
      F_TWR:       begin addr = ADDR_TIMING2; lsb = 0;  width = 6;  end
      F_TRFC:      begin addr = ADDR_TIMING2; lsb = 8;  width = 8;  end
      F_TXP:       begin addr = ADDR_TIMING2; lsb = 16; width = 4;  end
      F_RL:        begin addr = ADDR_TIMING2; lsb = 24; width = 5;  end
      F_REF_INT:   begin addr = ADDR_REFRESH; lsb = 0;  width = 12; end
      F_REF_WIN:   begin addr = ADDR_REFRESH; lsb = 16; width = 12; end
      F_THRESHOLD: begin addr = ADDR_TRACKER; lsb = 0;  width = 16; end
      F_CLEAR:     begin addr = ADDR_TRACKER; lsb = 16; width = 16; end
      default:     begin addr = 12'hfff;      lsb = 0;  width = 0;  end
    endcase
  endfunction

  function automatic int field_by_name(string name);
    string names[NUM_FIELDS] = '{"tRCD", "tRP", "tRAS", "tRC", "tRRD", "tFAW", "tCCD", "tRTP", "tWR",
                                 "tRFC", "tXP", "RL", "REF_INT", "REF_WIN", "TRK_THRESHOLD",
                                 "TRK_CLEAR", "HASH_SEED", "TRK_EN"};
    for (int f = 0; f < NUM_FIELDS; f++)
      if (names[f] == name)
        return f;
    return -1;
  endfunction

  function automatic void cfg_reset();
    for (int f = 0; f < NUM_FIELDS; f++) begin
      cfg_cur[f] = field_reset(f);
      hist_time[f].delete();
      hist_old[f].delete();
      hist_new[f].delete();
    end
    for (int i = 0; i < 8; i++)
      for (int e = 0; e < 5; e++)
        evt_exp[i][e] = 0;
  endfunction

  // 0 unmapped, 1 RW, 2 RO, 3 event counters
  function automatic int reg_kind(logic [11:0] addr);
    if (addr inside {ADDR_CTRL, ADDR_HASH, ADDR_TIMING0, ADDR_TIMING1, ADDR_TIMING2, ADDR_REFRESH, ADDR_TRACKER})
      return 1;
    if (addr inside {ADDR_ID, ADDR_STATUS})
      return 2;
    if (addr >= 12'h100 && addr < 12'h180 && addr[3:0] <= 4'h8)
      return 3;
    return 0;
  endfunction

  function automatic int expected_resp(logic [11:0] addr, bit write);
    if (addr[1:0] != 0)
      return RESP_SLVERR;
    if (reg_kind(addr) == 0)
      return RESP_DECERR;
    if (write && reg_kind(addr) == 2)
      return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  function automatic int sat16(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  // Expected read value; status_pd is the bench's view of pd_state
  function automatic logic [31:0] reg_value(logic [11:0] addr, logic [7:0] status_pd);
    logic [31:0] value;
    logic [11:0] a;
    int lsb, width;
    int channel;
    value = '0;
    if (addr == ADDR_ID)
      return ID_VALUE;
    if (addr == ADDR_STATUS)
      return {24'b0, status_pd};
    if (reg_kind(addr) == 3) begin
      channel = (addr - 12'h100) >> 4;
      case (addr[3:0])
        4'h0: value = {16'(sat16(evt_exp[channel][EVT_COL_PAR])), 16'(sat16(evt_exp[channel][EVT_ROW_PAR]))};
        4'h4: value = {16'(sat16(evt_exp[channel][EVT_COL_DROP])), 16'(sat16(evt_exp[channel][EVT_ROW_DROP]))};
        4'h8: value = {16'b0, 16'(sat16(evt_exp[channel][EVT_PERR]))};
        default: value = '0;
      endcase
      return value;
    end
    for (int f = 0; f < NUM_FIELDS; f++) begin
      field_place(f, a, lsb, width);
      if (a == addr)
        value = value | ((32'(cfg_cur[f]) & ((32'd1 << width) - 1)) << lsb);
    end
    return value;
  endfunction

  // Apply an accepted write at the response cycle
  function automatic void reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, longint when);
    logic [31:0] old_value, new_value, byte_mask;
    logic [11:0] a;
    int lsb, width, channel, updated;
    if (expected_resp(addr, 1) != RESP_OKAY)
      return;
    if (reg_kind(addr) == 3) begin
      channel = (addr - 12'h100) >> 4;
      case (addr[3:0])
        4'h0: begin evt_exp[channel][EVT_ROW_PAR] = 0; evt_exp[channel][EVT_COL_PAR] = 0; end
        4'h4: begin evt_exp[channel][EVT_ROW_DROP] = 0; evt_exp[channel][EVT_COL_DROP] = 0; end
        4'h8: evt_exp[channel][EVT_PERR] = 0;
        default: ;
      endcase
      return;
    end
    byte_mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    old_value = reg_value(addr, 8'h00);
    new_value = (old_value & ~byte_mask) | (data & byte_mask);
    for (int f = 0; f < NUM_FIELDS; f++) begin
      field_place(f, a, lsb, width);
      if (a != addr)
        continue;
      updated = int'((new_value >> lsb) & ((32'd1 << width) - 1));
      // A new interval moves every window: wait for the next mark to find them
      if (f == F_REF_INT && updated != cfg_cur[f]) begin
        refint_moved = ref_anchor_valid;
        refint_anchor = ref_anchor;
        refint_when = when;
        refint_old = cfg_cur[f];
        ref_anchor_valid = 0;
        for (int i = 0; i < 8; i++)
          mark_valid[i] = 0;
      end
      if (updated != cfg_cur[f]) begin
        if (trace_pc >= 0)
          $display("[%0t] field %0d: %0d -> %0d at cycle %0d", $realtime, f, cfg_cur[f], updated, when);
        hist_time[f].push_back(when);
        hist_old[f].push_back(cfg_cur[f]);
        hist_new[f].push_back(updated);
        cfg_cur[f] = updated;
      end
    end
  endfunction

  // Smallest value of field f that may apply to a constraint starting at cycle start
  function automatic int cfg_at(int f, longint start);
    int value;
    value = cfg_cur[f];
    for (int i = hist_time[f].size() - 1; i >= 0; i--) begin
      if (start >= hist_time[f][i] + CFG_WINDOW)
        break;
      if (start >= hist_time[f][i]) begin
        value = hist_old[f][i] < hist_new[f][i] ? hist_old[f][i] : hist_new[f][i];
        break;
      end
      value = hist_old[f][i];
    end
    return value;
  endfunction

  // Tracker hash
  function automatic int trk_index(int bank, int row, int seed);
    logic [15:0] r;
    logic [3:0] b;
    logic [7:0] s;
    r = 16'(row);
    b = 4'(bank);
    s = 8'(seed);
    return int'({r[15:8] ^ r[7:0] ^ {b, b} ^ s, r[0] ^ b[0]});
  endfunction

  function automatic void count_event(int channel, int which);
    evt_exp[channel][which]++;
  endfunction

endpackage
