// Configuration copies: a first register per return bus, placed between its two partitions,
// then the port register of each partition. The bus copy also serves the bus's scheduler and
// trackers, which take the tracker threshold less one.

module top_cfg_dist (
  input  logic            clk,
  input  logic            trk_en,
  input  logic [7:0]      hash_seed,
  input  logic [5:0]      t_rcd,
  input  logic [5:0]      t_rp,
  input  logic [5:0]      t_ras,
  input  logic [6:0]      t_rc,
  input  logic [3:0]      t_rrd,
  input  logic [6:0]      t_faw,
  input  logic [2:0]      t_ccd,
  input  logic [5:0]      t_rtp,
  input  logic [5:0]      t_wr,
  input  logic [7:0]      t_rfc,
  input  logic [3:0]      t_xp,
  input  logic [4:0]      rl,
  input  logic [11:0]     ref_win,
  input  logic [15:0]     trk_threshold,

  output logic [3:0]      bus_trk_en,
  output logic [3:0][7:0] bus_hash_seed,
  output logic [3:0][15:0] bus_threshold_m1,
  output logic [3:0][4:0] bus_rl,

  output logic [7:0][5:0] cfg_trcd,
  output logic [7:0][5:0] cfg_trp,
  output logic [7:0][5:0] cfg_tras,
  output logic [7:0][5:0] cfg_trtp,
  output logic [7:0][5:0] cfg_twr,
  output logic [7:0][6:0] cfg_trc,
  output logic [7:0][6:0] cfg_tfaw,
  output logic [7:0][3:0] cfg_trrd,
  output logic [7:0][3:0] cfg_txp,
  output logic [7:0][2:0] cfg_tccd,
  output logic [7:0][7:0] cfg_trfc,
  output logic [7:0][11:0] cfg_ref_win
);

  // Bus copies
  logic [3:0][5:0]  bus_trcd;
  logic [3:0][5:0]  bus_trp;
  logic [3:0][5:0]  bus_tras;
  logic [3:0][5:0]  bus_trtp;
  logic [3:0][5:0]  bus_twr;
  logic [3:0][6:0]  bus_trc;
  logic [3:0][6:0]  bus_tfaw;
  logic [3:0][3:0]  bus_trrd;
  logic [3:0][3:0]  bus_txp;
  logic [3:0][2:0]  bus_tccd;
  logic [3:0][7:0]  bus_trfc;
  logic [3:0][11:0] bus_ref_win;

  always_ff @(posedge clk) begin
    for (int bus = 0; bus < 4; bus++) begin
      bus_trk_en[bus] <= trk_en;
      bus_hash_seed[bus] <= hash_seed;
      bus_threshold_m1[bus] <= trk_threshold - 16'd1;
      bus_rl[bus] <= rl;
      bus_trcd[bus] <= t_rcd;
      bus_trp[bus] <= t_rp;
      bus_tras[bus] <= t_ras;
      bus_trtp[bus] <= t_rtp;
      bus_twr[bus] <= t_wr;
      bus_trc[bus] <= t_rc;
      bus_tfaw[bus] <= t_faw;
      bus_trrd[bus] <= t_rrd;
      bus_txp[bus] <= t_xp;
      bus_tccd[bus] <= t_ccd;
      bus_trfc[bus] <= t_rfc;
      bus_ref_win[bus] <= ref_win;
    end
  end

  // Partition port registers
  always_ff @(posedge clk) begin
    for (int chan = 0; chan < 8; chan++) begin
      cfg_trcd[chan] <= bus_trcd[chan / 2];
      cfg_trp[chan] <= bus_trp[chan / 2];
      cfg_tras[chan] <= bus_tras[chan / 2];
      cfg_trtp[chan] <= bus_trtp[chan / 2];
      cfg_twr[chan] <= bus_twr[chan / 2];
      cfg_trc[chan] <= bus_trc[chan / 2];
      cfg_tfaw[chan] <= bus_tfaw[chan / 2];
      cfg_trrd[chan] <= bus_trrd[chan / 2];
      cfg_txp[chan] <= bus_txp[chan / 2];
      cfg_tccd[chan] <= bus_tccd[chan / 2];
      cfg_trfc[chan] <= bus_trfc[chan / 2];
      cfg_ref_win[chan] <= bus_ref_win[chan / 2];
    end
  end

endmodule
