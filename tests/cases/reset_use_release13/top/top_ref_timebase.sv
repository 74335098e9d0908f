// Refresh timebase: window ticks of both PCs for every partition and the tracker clear period.
// Window starts are counted where the partitions see them, in their ref_tick port registers.
// Cycle 0 is the first cycle after core reset and holds the window of bank 0 of PC 0. The
// counter runs two cycles ahead of the partitions, because the tick passes the top's port
// register and then the partition's.

module top_ref_timebase (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      chan_rst,
  input  logic [11:0]     ref_int,
  input  logic [15:0]     clear_period,
  output logic [7:0][1:0] ref_tick,
  output logic            track_clear
);

  // Position in the bank interval two cycles ahead of the partitions. A new REF_INT is taken at
  // the start of a bank interval, so that every interval holds exactly one tick of each PC. Taken
  // at once, it could skip or repeat PC 1's tick and leave PC 1 a bank off PC 0 until reset.
  logic [11:0] position;
  logic [11:0] position_next;
  logic [11:0] interval;
  logic        tick_pc0;
  logic        tick_pc1;

  assign position_next = position + 12'd1;
  assign tick_pc0 = ~rst & (position == 12'd0);
  assign tick_pc1 = ~rst & (position == {1'b0, interval[11:1]});

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 12'd2;
      interval <= ref_int;
    end else if (position_next >= interval) begin
      position <= '0;
      interval <= ref_int;
    end else begin
      position <= position_next;
    end
  end

  // Tick registers at the partition ports. They are reset with the partition's own reset
  // register, one cycle ahead of the top, so the tick of bank 0 reaches the partition in its
  // first cycle out of reset.
  always_ff @(posedge clk) begin
    for (int chan = 0; chan < 8; chan++) begin
      if (chan_rst[chan]) begin
        ref_tick[chan] <= 2'b01;
      end else begin
        ref_tick[chan] <= {tick_pc1, tick_pc0};
      end
    end
  end

  // Bank of the next PC 0 window. Bank 0 starts a refresh interval (tREFI).
  logic [3:0]  bank;
  logic [15:0] intervals;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= 4'd1;
      intervals <= '0;
      track_clear <= 1'b0;
    end else begin
      track_clear <= 1'b0;
      if (tick_pc0) begin
        bank <= bank + 4'd1;
        if (bank == 4'd0) begin
          if (intervals + 16'd1 >= clear_period) begin
            intervals <= '0;
            track_clear <= 1'b1;
          end else begin
            intervals <= intervals + 16'd1;
          end
        end
      end
    end
  end

endmodule
