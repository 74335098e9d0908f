// Register file in core_clk: configuration, status and the per-channel event counters.
// A transfer from the AXI slave is taken when its request is seen and acknowledged one cycle
// later, with the read data and response already registered. The partitions send each event
// count modulo 16, and we add its change every cycle to a 16-bit saturating counter.
// The configuration registers and the counters run on a gated clock that is enabled only in
// reset, in the cycle of a write, and while an event count moves, so they keep their values
// exactly as on the free clock. The copies of the configuration get a second gate, enabled for
// the two edges that carry a change of the registers down their two stages.

module top_cfg_regs (
  input  logic            clk,
  input  logic            regs_clk,
  input  logic            rst,
  output logic            regs_enable,
  output logic            copy_enable,

  input  logic            req,
  input  logic            req_write,
  input  logic [11:0]     req_addr,
  input  logic [31:0]     req_wdata,
  input  logic [3:0]      req_strb,
  output logic            ack,
  output logic [31:0]     rsp_data,
  output logic [1:0]      rsp_resp,

  input  logic [7:0]      pd_state_in,
  input  logic [7:0][3:0] evt_row_par,
  input  logic [7:0][3:0] evt_col_par,
  input  logic [7:0][3:0] evt_row_drop,
  input  logic [7:0][3:0] evt_col_drop,
  input  logic [7:0][3:0] evt_perr,
  output logic [7:0]      pd_state,

  output logic            trk_en,
  output logic [7:0]      hash_seed,
  output logic [5:0]      t_rcd,
  output logic [5:0]      t_rp,
  output logic [5:0]      t_ras,
  output logic [6:0]      t_rc,
  output logic [3:0]      t_rrd,
  output logic [6:0]      t_faw,
  output logic [2:0]      t_ccd,
  output logic [5:0]      t_rtp,
  output logic [5:0]      t_wr,
  output logic [7:0]      t_rfc,
  output logic [3:0]      t_xp,
  output logic [4:0]      rl,
  output logic [11:0]     ref_int,
  output logic [11:0]     ref_win,
  output logic [15:0]     trk_threshold,
  output logic [15:0]     trk_clear
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // Core-side registers of the transfer
  logic        req_core;
  logic        write_core;
  logic [11:0] addr_core;
  logic [31:0] wdata_core;
  logic [3:0]  strb_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_core <= 1'b0;
      ack <= 1'b0;
    end else begin
      req_core <= req;
      ack <= req_core;
    end
    write_core <= req_write;
    addr_core <= req_addr;
    wdata_core <= req_wdata;
    strb_core <= req_strb;
  end

  // Address decode
  logic       access;
  logic       aligned;
  logic [9:0] word;
  logic       sel_id;
  logic       sel_ctrl;
  logic       sel_hash;
  logic       sel_timing0;
  logic       sel_timing1;
  logic       sel_timing2;
  logic       sel_refresh;
  logic       sel_tracker;
  logic       sel_status;
  logic       sel_event;
  logic [2:0] event_chan;
  logic [1:0] event_reg;
  logic       mapped;
  logic       read_only;
  logic       write_en;

  assign access = req_core & ~ack;
  assign aligned = addr_core[1:0] == 2'd0;
  assign word = addr_core[11:2];
  assign sel_id = word == 10'h000;
  assign sel_ctrl = word == 10'h001;
  assign sel_hash = word == 10'h002;
  assign sel_timing0 = word == 10'h004;
  assign sel_timing1 = word == 10'h005;
  assign sel_timing2 = word == 10'h006;
  assign sel_refresh = word == 10'h008;
  assign sel_tracker = word == 10'h009;
  assign sel_status = word == 10'h00c;
  assign event_chan = word[4:2];
  assign event_reg = word[1:0];
  assign sel_event = (word[9:5] == 5'd2) & (event_reg != 2'd3);
  assign read_only = sel_id | sel_status;
  assign mapped = read_only | sel_ctrl | sel_hash | sel_timing0 | sel_timing1 | sel_timing2
                | sel_refresh | sel_tracker | sel_event;
  assign write_en = access & write_core & aligned & mapped & ~read_only;

  // Register images, unlisted bits 0
  logic [31:0] image_ctrl;
  logic [31:0] image_hash;
  logic [31:0] image_timing0;
  logic [31:0] image_timing1;
  logic [31:0] image_timing2;
  logic [31:0] image_refresh;
  logic [31:0] image_tracker;

  assign image_ctrl = {31'd0, trk_en};
  assign image_hash = {24'd0, hash_seed};
  assign image_timing0 = {1'b0, t_rc, 2'd0, t_ras, 2'd0, t_rp, 2'd0, t_rcd};
  assign image_timing1 = {2'd0, t_rtp, 5'd0, t_ccd, 1'b0, t_faw, 4'd0, t_rrd};
  assign image_timing2 = {3'd0, rl, 4'd0, t_xp, t_rfc, 2'd0, t_wr};
  assign image_refresh = {4'd0, ref_win, 4'd0, ref_int};
  assign image_tracker = {trk_clear, trk_threshold};

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old[8*lane +: 8];
    end
    return result;
  endfunction

  // Write data merged byte by byte into the addressed register
  logic [31:0] read_value;
  logic [31:0] written;

  assign written = merge(read_value, wdata_core, strb_core);

  // Configuration registers
  always_ff @(posedge regs_clk) begin
    if (rst) begin
      trk_en <= 1'b1;
      hash_seed <= 8'd0;
      t_rcd <= 6'd13;
      t_rp <= 6'd13;
      t_ras <= 6'd30;
      t_rc <= 7'd43;
      t_rrd <= 4'd4;
      t_faw <= 7'd16;
      t_ccd <= 3'd2;
      t_rtp <= 6'd5;
      t_wr <= 6'd15;
      t_rfc <= 8'd100;
      t_xp <= 4'd8;
      rl <= 5'd12;
      ref_int <= 12'd219;
      ref_win <= 12'd180;
      trk_threshold <= 16'd1000;
      trk_clear <= 16'd8192;
    end else if (write_en) begin
      if (sel_ctrl) begin
        trk_en <= written[0];
      end
      if (sel_hash) begin
        hash_seed <= written[7:0];
      end
      if (sel_timing0) begin
        t_rcd <= written[5:0];
        t_rp <= written[13:8];
        t_ras <= written[21:16];
        t_rc <= written[30:24];
      end
      if (sel_timing1) begin
        t_rrd <= written[3:0];
        t_faw <= written[14:8];
        t_ccd <= written[18:16];
        t_rtp <= written[29:24];
      end
      if (sel_timing2) begin
        t_wr <= written[5:0];
        t_rfc <= written[15:8];
        t_xp <= written[19:16];
        rl <= written[28:24];
      end
      if (sel_refresh) begin
        ref_int <= written[11:0];
        ref_win <= written[27:16];
      end
      if (sel_tracker) begin
        trk_threshold <= written[15:0];
        trk_clear <= written[31:16];
      end
    end
  end

  // Partition status and event port registers. The last count follows the port during
  // reset, so counting starts from whatever the partition shows when reset ends.
  logic [7:0][4:0][3:0]  event_in;
  logic [7:0][4:0][3:0]  event_last;
  logic [7:0][4:0][3:0]  event_step;
  logic [7:0][4:0][15:0] event_count;

  always_ff @(posedge clk) begin
    pd_state <= pd_state_in;
    for (int chan = 0; chan < 8; chan++) begin
      event_in[chan][0] <= evt_row_par[chan];
      event_in[chan][1] <= evt_col_par[chan];
      event_in[chan][2] <= evt_row_drop[chan];
      event_in[chan][3] <= evt_col_drop[chan];
      event_in[chan][4] <= evt_perr[chan];
    end
  end

  always_ff @(posedge regs_clk) begin
    event_last <= event_in;
  end

  // Counters: EVT0 holds counts 0 and 1, EVT1 counts 2 and 3, EVT2 count 4. A write clears
  // both counts of its register and keeps that cycle's step.
  always_ff @(posedge regs_clk) begin
    for (int chan = 0; chan < 8; chan++) begin
      for (int kind = 0; kind < 5; kind++) begin
        logic        cleared;
        logic [16:0] sum;
        cleared = write_en & sel_event & (event_chan == 3'(chan)) & (event_reg == 2'(kind / 2));
        sum = {1'b0, event_count[chan][kind]} + {13'd0, event_step[chan][kind]};
        if (rst) begin
          event_step[chan][kind] <= '0;
          event_count[chan][kind] <= '0;
        end else begin
          event_step[chan][kind] <= event_in[chan][kind] - event_last[chan][kind];
          if (cleared) begin
            event_count[chan][kind] <= {12'd0, event_step[chan][kind]};
          end else if (sum[16]) begin
            event_count[chan][kind] <= 16'hffff;
          end else begin
            event_count[chan][kind] <= sum[15:0];
          end
        end
      end
    end
  end

  // Clock enables
  // The register gate opens in every cycle whose edge could change a register: reset, a write,
  // a port count that differs from the last one taken, or a step not yet added. With all of
  // them low every register of the gated clock would load its own value.
  logic       event_moving;
  logic [1:0] copy_pending;

  assign event_moving = (event_in != event_last) | (event_step != '0);
  assign regs_enable = rst | write_en | event_moving;

  always_ff @(posedge clk) begin
    copy_pending <= {copy_pending[0], rst | write_en};
  end

  assign copy_enable = |copy_pending;

  // Read data and response, ready when ack rises
  always_comb begin
    read_value = '0;
    if (sel_id) begin
      read_value = 32'h4353_4551;
    end
    if (sel_ctrl) begin
      read_value = image_ctrl;
    end
    if (sel_hash) begin
      read_value = image_hash;
    end
    if (sel_timing0) begin
      read_value = image_timing0;
    end
    if (sel_timing1) begin
      read_value = image_timing1;
    end
    if (sel_timing2) begin
      read_value = image_timing2;
    end
    if (sel_refresh) begin
      read_value = image_refresh;
    end
    if (sel_tracker) begin
      read_value = image_tracker;
    end
    if (sel_status) begin
      read_value = {24'd0, pd_state};
    end
    if (sel_event) begin
      case (event_reg)
        2'd0: read_value = {event_count[event_chan][1], event_count[event_chan][0]};
        2'd1: read_value = {event_count[event_chan][3], event_count[event_chan][2]};
        default: read_value = {16'd0, event_count[event_chan][4]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_resp <= OKAY;
    end else if (access) begin
      if (!aligned) begin
        rsp_resp <= SLVERR;
      end else if (!mapped) begin
        rsp_resp <= DECERR;
      end else if (write_core && read_only) begin
        rsp_resp <= SLVERR;
      end else begin
        rsp_resp <= OKAY;
      end
    end
    if (access && !write_core) begin
      rsp_data <= (aligned & mapped) ? read_value : 32'd0;
    end
  end

endmodule
