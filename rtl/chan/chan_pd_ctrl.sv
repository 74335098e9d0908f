// Power-down and refresh control of the partition, on the ungated core_clk.
// It holds the core reset input register, counts each PC's refresh windows
// from ref_tick, and keeps the refreshes due until the sequencer reports
// them. The root gates of both PCs close in power-down and open for each due
// refresh, a targeted refresh request, a reset, or the exit request from
// ch_clk. The ch_clk event counts cross here as Gray codes and are added to
// running counts together with the sequencers' protocol errors.

module chan_pd_ctrl (
  input  logic        clk,

  // resets
  input  logic        core_rst_sync,
  input  logic        ch_rst_core,
  output logic        core_rst,
  output logic        queue_rst,
  output logic        queue_hold,
  output logic        channel_reset,

  // refresh schedule and configuration ports
  input  logic [1:0]  ref_tick,
  input  logic [7:0]  cfg_trfc,
  input  logic [11:0] cfg_ref_win,

  // targeted refresh ports, held for the gated sequencers
  input  logic [1:0]        trr_vld_in,
  input  logic [1:0][3:0]   trr_bank_in,
  input  logic [1:0][15:0]  trr_row_in,
  output logic [1:0]        trr_vld,
  output logic [1:0][3:0]   trr_bank,
  output logic [1:0][15:0]  trr_row,

  // sequencers
  input  logic [1:0]        seq_pd,
  input  logic [1:0]        seq_active,
  input  logic [1:0]        ref_done,
  input  logic [1:0][3:0]   ref_done_bank,
  input  logic [1:0][1:0]   seq_perr,
  output logic [1:0][15:0]  ref_pend,
  output logic [1:0]        resume,
  output logic [1:0][7:0]   rfc_left,
  output logic [1:0][3:0]   rfc_bank,
  output logic [1:0]        gate_enable,

  // crossings with ch_clk
  input  logic        pdx_request,
  input  logic [3:0]  count_row_par,
  input  logic [3:0]  count_col_par,
  input  logic [3:0]  count_row_drop,
  input  logic [3:0]  count_col_drop,
  output logic        ref_mark,

  // partition outputs
  output logic        pd_state,
  output logic [3:0]  evt_row_par,
  output logic [3:0]  evt_col_par,
  output logic [3:0]  evt_row_drop,
  output logic [3:0]  evt_col_drop,
  output logic [3:0]  evt_perr
);

  localparam int HOLD_CYCLES = 4;

  localparam logic [1:0] PD_RUN   = 2'd0;
  localparam logic [1:0] PD_SLEEP = 2'd1;
  localparam logic [1:0] PD_WAKE  = 2'd2;

  // input registers
  logic [1:0]  tick;
  logic [7:0]  trfc;
  logic [11:0] ref_win;
  logic [1:0]        trr_port_vld;
  logic [1:0][3:0]   trr_port_bank;
  logic [1:0][15:0]  trr_port_row;

  always_ff @(posedge clk) begin
    core_rst      <= core_rst_sync;
    tick          <= ref_tick;
    trfc          <= cfg_trfc;
    ref_win       <= cfg_ref_win;
    trr_port_vld  <= trr_vld_in;
    trr_port_bank <= trr_bank_in;
    trr_port_row  <= trr_row_in;
  end

  // queue read sides stay empty a few cycles past either reset, until a
  // stale write pointer from before the reset has left the synchronizers
  logic [2:0] hold_count;

  always_ff @(posedge clk) begin
    if (core_rst || ch_rst_core) begin
      hold_count <= 3'(HOLD_CYCLES);
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  assign queue_rst  = core_rst | ch_rst_core;
  assign queue_hold = (hold_count != 3'd0);

  // a channel reset, and its hold, for the sequencers to mark banks lost
  logic channel_hold;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      channel_hold <= 1'b0;
    end else if (ch_rst_core) begin
      channel_hold <= 1'b1;
    end else if (hold_count == 3'd0) begin
      channel_hold <= 1'b0;
    end
  end

  assign channel_reset = ch_rst_core | channel_hold;

  // refresh windows
  logic [1:0][3:0]  window_bank;
  logic [1:0][11:0] window_left;
  logic [1:0][3:0]  window_check_bank;
  logic [1:0]       late;
  logic [1:0]       clocked;
  logic [1:0][15:0] ref_pend_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ref_pend_next[p] = ref_pend[p];
      if (ref_done[p] && clocked[p]) begin
        ref_pend_next[p][ref_done_bank[p]] = 1'b0;
      end
      if (tick[p]) begin
        ref_pend_next[p][window_bank[p]] = 1'b1;
      end
      late[p] = (window_left[p] == 12'd1) & ref_pend_next[p][window_check_bank[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ref_pend          <= '0;
      window_bank       <= '0;
      window_left       <= '0;
      window_check_bank <= '0;
    end else begin
      ref_pend <= ref_pend_next;
      for (int p = 0; p < 2; p++) begin
        if (tick[p]) begin
          window_bank[p]       <= window_bank[p] + 4'd1;
          window_left[p]       <= ref_win;
          window_check_bank[p] <= window_bank[p];
        end else if (window_left[p] != 12'd0) begin
          window_left[p] <= window_left[p] - 12'd1;
        end
      end
    end
  end

  // tRFC of the last refresh, counted on while the gate is closed
  always_ff @(posedge clk) begin
    if (core_rst) begin
      rfc_left <= '0;
      rfc_bank <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (ref_done[p] && clocked[p]) begin
          rfc_left[p] <= (trfc < 8'd2) ? 8'd0 : trfc - 8'd2;
          rfc_bank[p] <= ref_done_bank[p];
        end else if (rfc_left[p] != 8'd0) begin
          rfc_left[p] <= rfc_left[p] - 8'd1;
        end
      end
    end
  end

  // A toggle per tREFI for phy_ref_mark. Core reset clears it from its first
  // cycle, so that the clearing reaches ch_clk while the core reset masks the
  // mark there, and chan_phy_in compares it with 0 until that mask ends. The
  // tick of the first window after core reset toggles it.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ref_mark <= 1'b0;
    end else if (tick[0] && window_bank[0] == 4'd0) begin
      ref_mark <= ~ref_mark;
    end
  end

  // targeted refresh requests wait here until their sequencer is clocked
  always_ff @(posedge clk) begin
    if (core_rst) begin
      trr_vld <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (trr_port_vld[p]) begin
          trr_vld[p] <= 1'b1;
        end else if (gate_enable[p]) begin
          trr_vld[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (trr_port_vld[p]) begin
        trr_bank[p] <= trr_port_bank[p];
        trr_row[p]  <= trr_port_row[p];
      end
    end
  end

  // power-down state
  logic       pdx_seen;
  logic [1:0] pd_mode;
  logic [1:0] pd_mode_next;

  cseq_sync #(.WIDTH(1)) u_pdx_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (pdx_request),
    .q   (pdx_seen)
  );

  always_comb begin
    pd_mode_next = pd_mode;
    case (pd_mode)
      PD_RUN: begin
        if (seq_pd == 2'b11 && !pdx_seen) begin
          pd_mode_next = PD_SLEEP;
        end
      end
      PD_SLEEP: begin
        if (pdx_seen) begin
          pd_mode_next = PD_WAKE;
        end
      end
      default: begin
        if (seq_pd == 2'b00) begin
          pd_mode_next = PD_RUN;
        end
      end
    endcase
  end

  logic [1:0] gate_enable_next;
  logic [1:0] trr_vld_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      trr_vld_next[p]     = trr_port_vld[p] | (trr_vld[p] & ~gate_enable[p]);
      gate_enable_next[p] = (pd_mode_next != PD_SLEEP) | ch_rst_core | queue_hold |
                            (ref_pend_next[p] != 16'd0) | trr_vld_next[p] | seq_active[p];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pd_mode     <= PD_RUN;
      pd_state    <= 1'b0;
      gate_enable <= 2'b11;
      clocked     <= 2'b11;
    end else begin
      pd_mode     <= pd_mode_next;
      pd_state    <= (pd_mode_next != PD_RUN);
      gate_enable <= gate_enable_next;
      clocked     <= gate_enable;
    end
  end

  assign resume = gate_enable & ~clocked;

  // event counts
  logic [3:0][3:0] count_gray;
  logic [3:0][3:0] count_seen;
  logic [3:0][3:0] baseline;
  logic [3:0][3:0] running;

  cseq_sync #(.WIDTH(16)) u_count_sync (
    .clk (clk),
    .rst (ch_rst_core),
    .d   ({count_col_drop, count_row_drop, count_col_par, count_row_par}),
    .q   (count_gray)
  );

  function automatic logic [3:0] from_gray(input logic [3:0] code);
    from_gray = {code[3], ^code[3:2], ^code[3:1], ^code[3:0]};
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count_seen[k] = from_gray(count_gray[k]);
    end
  end

  // The baselines return to 0 with the counts during a channel reset and its
  // hold. During a core reset and its hold they follow the counts, so a
  // count judged before the release that is still in the synchronizer is
  // not added.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      baseline <= count_seen;
      running  <= '0;
    end else if (ch_rst_core || channel_hold) begin
      baseline <= '0;
    end else if (queue_hold) begin
      baseline <= count_seen;
    end else begin
      baseline <= count_seen;
      for (int k = 0; k < 4; k++) begin
        running[k] <= running[k] + count_seen[k] - baseline[k];
      end
    end
  end

  assign evt_row_par  = running[0];
  assign evt_col_par  = running[1];
  assign evt_row_drop = running[2];
  assign evt_col_drop = running[3];

  // protocol errors
  always_ff @(posedge clk) begin
    if (core_rst) begin
      evt_perr <= '0;
    end else begin
      evt_perr <= evt_perr + 4'(seq_perr[0] & {2{clocked[0]}}) + 4'(seq_perr[1] & {2{clocked[1]}}) +
                  4'(late[0]) + 4'(late[1]);
    end
  end

endmodule
