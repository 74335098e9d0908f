// Activation tracker of one PC: a table of 512 hashed 16-bit activate counts in one SRAM.
// Each activate waits in a four-entry FIFO, then its word is read at one edge and written back
// at the next with the count plus one, or with 0 and a targeted refresh request once the count
// reaches the threshold. A sweep writes zeros through the table in cycles that no activate uses,
// and a word at or past the sweep pointer reads as 0, so stale contents never reach a count.

module top_act_track (
  input  logic        clk,
  input  logic        clk_root,
  input  logic        rst,
  input  logic        trk_en,
  input  logic [7:0]  hash_seed,
  input  logic [15:0] threshold_m1,
  input  logic        clear,
  input  logic        act_vld,
  input  logic [3:0]  act_bank,
  input  logic [15:0] act_row,
  input  logic [15:0] trr_pend,
  output logic        trr_vld,
  output logic [3:0]  trr_bank,
  output logic [15:0] trr_row,
  output logic        idle,
  output logic        wake
);

  // Activate port registers, on the bus's port clock, which runs whenever an activate is at the
  // port or in these registers, so that no activate is lost while the tracker's clock is off
  logic        act_in_vld;
  logic [3:0]  act_in_bank;
  logic [15:0] act_in_row;

  always_ff @(posedge clk_root) begin
    if (rst) begin
      act_in_vld <= 1'b0;
    end else begin
      act_in_vld <= act_vld;
    end
    act_in_bank <= act_bank;
    act_in_row <= act_row;
  end

  assign wake = act_in_vld | clear;

  // Input FIFO
  logic [3:0][3:0]  fifo_bank;
  logic [3:0][15:0] fifo_row;
  logic [1:0]       fifo_head;
  logic [1:0]       fifo_tail;
  logic [2:0]       fifo_count;
  logic             fifo_push;
  logic             fifo_pop;

  // Cycle use of the SRAM: the write of a read-modify-write, the read of the FIFO head, or a
  // sweep write
  logic        write_cycle;
  logic        read_cycle;
  logic        sweep_cycle;
  logic        sweeping;
  logic [7:0]  sweep_pointer;

  assign read_cycle = ~write_cycle & (fifo_count != 3'd0);
  assign sweep_cycle = ~write_cycle & (fifo_count == 3'd0) & sweeping;
  assign fifo_pop = read_cycle;
  assign fifo_push = act_in_vld & trk_en & ((fifo_count != 3'd4) | fifo_pop);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_bank[fifo_tail] <= act_in_bank;
      fifo_row[fifo_tail] <= act_in_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      fifo_head <= fifo_head + 2'(fifo_pop);
      fifo_tail <= fifo_tail + 2'(fifo_push);
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // Hash of the head's bank and row: word address and half
  logic [3:0]  head_bank;
  logic [15:0] head_row;
  logic [7:0]  head_addr;

  assign head_bank = fifo_bank[fifo_head];
  assign head_row = fifo_row[fifo_head];
  assign head_addr = head_row[15:8] ^ head_row[7:0] ^ {head_bank, head_bank} ^ hash_seed;

  // Word in flight between its read and its write
  logic [7:0]  flight_addr;
  logic        flight_half;
  logic [3:0]  flight_bank;
  logic [15:0] flight_row;
  logic        flight_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_cycle <= 1'b0;
    end else begin
      write_cycle <= read_cycle;
    end
    if (read_cycle) begin
      flight_addr <= head_addr;
      flight_half <= head_row[0] ^ head_bank[0];
      flight_bank <= head_bank;
      flight_row <= head_row;
      flight_stale <= sweeping & (head_addr >= sweep_pointer);
    end
  end

  // Sweep, restarted at every clear
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_pointer <= '0;
    end else if (clear) begin
      sweeping <= 1'b1;
      sweep_pointer <= '0;
    end else if (sweep_cycle) begin
      sweeping <= sweep_pointer != 8'd255;
      sweep_pointer <= sweep_pointer + 8'd1;
    end
  end

  // Count update in the write cycle
  logic [31:0] read_word;
  logic [15:0] selected;
  logic [15:0] other;
  logic [15:0] count;
  logic [15:0] kept_half;
  logic [15:0] next_count;
  logic [31:0] write_word;
  logic [15:0] pend_in;
  logic [15:0] pend_local;
  logic [3:0]  pend_timer;
  logic        pending;
  logic        reached;
  logic        send;

  assign selected = flight_half ? read_word[31:16] : read_word[15:0];
  assign other = flight_half ? read_word[15:0] : read_word[31:16];
  assign count = flight_stale ? 16'd0 : selected;
  assign kept_half = flight_stale ? 16'd0 : other;
  assign reached = count >= threshold_m1;
  assign pending = pend_in[flight_bank] | pend_local[flight_bank];
  assign send = write_cycle & reached & ~pending;

  always_comb begin
    if (!reached) begin
      next_count = (count == 16'hffff) ? count : count + 16'd1;
    end else if (pending) begin
      next_count = threshold_m1;
    end else begin
      next_count = '0;
    end
  end

  assign write_word = flight_half ? {next_count, kept_half} : {kept_half, next_count};

  // SRAM port, enabled only in cycles that use it
  logic       sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;

  assign sram_ce = write_cycle | read_cycle | sweep_cycle;
  assign sram_we = write_cycle | sweep_cycle;

  always_comb begin
    if (write_cycle) begin
      sram_addr = flight_addr;
    end else if (read_cycle) begin
      sram_addr = head_addr;
    end else begin
      sram_addr = sweep_pointer;
    end
  end

  cseq_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (write_cycle ? write_word : 32'd0),
    .rdata (read_word)
  );

  // Targets sent in the last cycles count as pending until the partition shows them on its
  // pending mask, because that mask comes back four or more cycles after the request. The
  // timer clears them in case the partition never takes one.
  always_ff @(posedge clk) begin
    pend_in <= trr_pend;
    if (rst) begin
      pend_local <= '0;
      pend_timer <= '0;
    end else if (send) begin
      pend_local <= (pend_local & ~pend_in) | (16'd1 << flight_bank);
      pend_timer <= 4'd15;
    end else if (pend_timer == 4'd1) begin
      pend_local <= '0;
      pend_timer <= '0;
    end else begin
      pend_local <= pend_local & ~pend_in;
      pend_timer <= pend_timer - 4'(pend_timer != 4'd0);
    end
  end

  // Targeted refresh request at the partition port
  always_ff @(posedge clk) begin
    if (rst) begin
      trr_vld <= 1'b0;
      trr_bank <= '0;
      trr_row <= '0;
    end else begin
      trr_vld <= send;
      if (send) begin
        trr_bank <= flight_bank;
        trr_row <= flight_row;
      end
    end
  end

  assign idle = ~wake & (fifo_count == 3'd0) & ~write_cycle & ~sweeping & ~trr_vld & (pend_timer == 4'd0);

endmodule
