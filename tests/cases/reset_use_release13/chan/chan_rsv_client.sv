// Column pipeline of one pseudo-channel.
// Dispatched column commands wait here in host order, at most 8, and only the
// oldest can issue. Each read sends a request with its earliest issue offset
// and its spacing after the previous read, and issues exactly at the cycle
// that its grant names. A write issues as soon as its bank's tRCD and tCCD
// allow. The request's offset covers the writes between two reads, so a
// granted read always finds the older writes gone when its cycle comes.

module chan_rsv_client (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  tccd,

  // dispatch from the sequencer
  input  logic        disp_vld,
  input  logic        disp_wr,
  input  logic [3:0]  disp_bank,
  input  logic [6:0]  disp_col,
  input  logic [15:0] disp_mask,
  input  logic [5:0]  disp_rcd_wait,
  output logic        can_read,
  output logic        can_write,
  output logic        pipe_empty,
  output logic [15:0] busy_banks,

  // issue to the slot
  input  logic [15:0] col_ready,
  output logic        issue,
  output logic        issue_wr,
  output logic [3:0]  issue_bank,
  output logic [6:0]  issue_col,
  output logic [15:0] issue_mask,
  output logic        issue_parity,

  // reservation ports
  output logic        rsv_req_vld,
  output logic [4:0]  rsv_req_early,
  output logic [5:0]  rsv_req_space,
  input  logic        rsv_gnt_vld,
  input  logic [4:0]  rsv_gnt_delay
);

  localparam int ENTRIES       = 8;
  localparam int MAX_UNGRANTED = 4;

  // grant input register
  logic       grant_vld;
  logic [4:0] grant_delay;

  always_ff @(posedge clk) begin
    grant_vld   <= rsv_gnt_vld;
    grant_delay <= rsv_gnt_delay;
  end

  logic grant_now;

  assign grant_now = grant_vld;

  // pipeline entries
  logic [ENTRIES-1:0]       entry_vld;
  logic [ENTRIES-1:0]       entry_wr;
  logic [ENTRIES-1:0][3:0]  entry_bank;
  logic [ENTRIES-1:0][6:0]  entry_col;
  logic [ENTRIES-1:0][15:0] entry_mask;
  logic [ENTRIES-1:0]       entry_parity;
  logic [ENTRIES-1:0]       head;
  logic [2:0]               tail;
  logic [3:0]               count;
  logic [2:0]               ungranted;

  // granted reads, due cycles in issue order
  logic [ENTRIES-1:0][5:0]  due;
  logic [ENTRIES-1:0]       due_next_cycle;
  logic [2:0]               due_head;
  logic [2:0]               due_tail;
  logic [3:0]               due_count;
  logic [5:0]               now;

  // spacing state
  logic [2:0]               ccd_wait;
  logic [6:0]               chain;
  logic [5:0]               spacing;
  logic                     spacing_over;
  logic                     write_pending;
  logic [5:0]               write_rcd;
  logic [6:0]               write_chain;

  // head issue
  logic        head_vld;
  logic        head_wr;
  logic        head_ready;
  logic [3:0]  head_bank;
  logic [6:0]  head_col;
  logic [15:0] head_mask;
  logic        head_parity;
  logic        grant_bypass;
  logic        read_due;
  logic        write_go;

  always_comb begin
    head_wr     = 1'b0;
    head_ready  = 1'b0;
    head_bank   = '0;
    head_col    = '0;
    head_mask   = '0;
    head_parity = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_wr     = head_wr | (head[i] & entry_wr[i]);
      head_ready  = head_ready | (head[i] & entry_wr[i] & col_ready[entry_bank[i]]);
      head_bank   = head_bank | (entry_bank[i] & {4{head[i]}});
      head_col    = head_col | (entry_col[i] & {7{head[i]}});
      head_mask   = head_mask | (entry_mask[i] & {16{head[i]}});
      head_parity = head_parity | (head[i] & entry_parity[i]);
    end
  end

  assign head_vld     = (count != 4'd0);
  assign grant_bypass = grant_now & (grant_delay == 5'd1);
  assign read_due     = ((due_count != 4'd0) & due_next_cycle[due_head]) | grant_bypass;
  assign write_go     = head_vld & head_ready & (ccd_wait == 3'd0);

  assign issue        = write_go | read_due;
  assign issue_wr     = head_wr;
  assign issue_bank   = head_bank;
  assign issue_col    = head_col;
  assign issue_mask   = head_mask;
  assign issue_parity = head_parity;

  // A read whose spacing would pass 63 waits until every older command has
  // issued and tCCD has run out. Its previous read then lies more than 63
  // cycles back and can no longer bind, so the request carries 63.
  logic drained;

  assign drained = ~head_vld & (ccd_wait == 3'd0);

  // capacity
  assign pipe_empty = ~head_vld;
  assign can_write  = (count != 4'(ENTRIES)) & ~write_pending;
  assign can_read   = (count != 4'(ENTRIES)) & ~write_pending & (ungranted != 3'(MAX_UNGRANTED)) & ~chain[6] & ~chain[5]
                    & (~spacing_over | drained);

  // request offsets
  logic [4:0] early;
  logic [7:0] chain_plus;
  logic [7:0] rcd_plus;
  logic [7:0] chain_after_write;
  logic [6:0] spacing_sum;
  logic       disp_read;
  logic       disp_write;

  assign disp_read   = disp_vld & ~disp_wr;
  assign disp_write  = disp_vld & disp_wr;
  assign early       = (chain[4:0] > disp_rcd_wait[4:0]) ? chain[4:0] : disp_rcd_wait[4:0];
  assign spacing_sum = {1'b0, spacing} + 7'(tccd);

  // A write moves the bound for the next column command to its own ready
  // cycle plus tCCD. We apply it a cycle later, one cycle older, and hold
  // dispatch for that cycle to keep the sum off the dispatch path.
  assign chain_plus        = {1'b0, write_chain} + 8'(tccd) - 8'd2;
  assign rcd_plus          = {2'b00, write_rcd} + 8'(tccd) - 8'd2;
  assign chain_after_write = (write_chain > {1'b0, write_rcd}) ? chain_plus : rcd_plus;

  // A write enters the pipeline at the end of its dispatch cycle, so it can
  // issue one cycle later at the earliest even when nothing else holds it.
  always_ff @(posedge clk) begin
    if (disp_write) begin
      write_rcd   <= (disp_rcd_wait == 6'd0) ? 6'd1 : disp_rcd_wait;
      write_chain <= chain;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsv_req_vld   <= 1'b0;
      rsv_req_early <= '0;
      rsv_req_space <= '0;
      chain         <= '0;
      spacing       <= 6'(tccd);
      spacing_over  <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      rsv_req_vld   <= disp_read;
      rsv_req_early <= disp_read ? early : 5'd0;
      rsv_req_space <= disp_read ? spacing : 6'd0;
      write_pending <= disp_write;
      if (disp_read) begin
        chain        <= '0;
        spacing      <= 6'(tccd);
        spacing_over <= 1'b0;
      end else if (write_pending) begin
        chain <= chain_after_write[7] ? 7'd127 : chain_after_write[6:0];
      end else if (chain != 7'd0) begin
        chain <= chain - 7'd1;
      end
      if (disp_write) begin
        spacing      <= spacing_sum[6] ? 6'd63 : spacing_sum[5:0];
        spacing_over <= spacing_over | spacing_sum[6];
      end
    end
  end

  // entry storage
  always_ff @(posedge clk) begin
    if (disp_vld) begin
      entry_wr[tail]     <= disp_wr;
      entry_bank[tail]   <= disp_bank;
      entry_col[tail]    <= disp_col;
      entry_mask[tail]   <= disp_mask;
      entry_parity[tail] <= ^{1'b1, 1'b1, disp_wr, disp_bank, disp_col, disp_mask};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_vld <= '0;
      head      <= ENTRIES'(1);
      tail      <= '0;
      count     <= '0;
      ungranted <= '0;
      ccd_wait  <= '0;
      now       <= '0;
    end else begin
      now <= now + 6'd1;
      if (disp_vld) begin
        tail <= tail + 3'd1;
      end
      if (issue) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (disp_vld && tail == 3'(i)) begin
          entry_vld[i] <= 1'b1;
        end else if (issue && head[i]) begin
          entry_vld[i] <= 1'b0;
        end
      end
      count     <= count + 4'(disp_vld) - 4'(issue);
      ungranted <= ungranted + 3'(disp_read) - 3'(grant_now);
      if (issue) begin
        ccd_wait <= tccd - 3'd1;
      end else if (ccd_wait != 3'd0) begin
        ccd_wait <= ccd_wait - 3'd1;
      end
    end
  end

  // due cycles of granted reads
  logic push_due;
  logic pop_due;

  assign push_due = grant_now & ~grant_bypass;
  assign pop_due  = read_due & ~grant_bypass;

  always_ff @(posedge clk) begin
    if (push_due) begin
      due[due_tail] <= now + 6'(grant_delay) - 6'd1;
    end
  end

  // which granted read is due in the next cycle, decided a cycle ahead
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push_due && due_tail == 3'(i)) begin
        due_next_cycle[i] <= (grant_delay == 5'd2);
      end else begin
        due_next_cycle[i] <= (due[i] == now + 6'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      due_head  <= '0;
      due_tail  <= '0;
      due_count <= '0;
    end else begin
      if (push_due) begin
        due_tail <= due_tail + 3'd1;
      end
      if (pop_due) begin
        due_head <= due_head + 3'd1;
      end
      due_count <= due_count + 4'(push_due) - 4'(pop_due);
    end
  end

  // banks with a command in the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_banks <= '0;
    end else begin
      busy_banks <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_vld[i]) begin
          busy_banks[entry_bank[i]] <= 1'b1;
        end
      end
    end
  end

  // Checks start after the first reset of four cycles or more. Registers
  // power up at random, the registered reset among them, so a reset of one or
  // two cycles can be a power-up value. The simulator randomizes a
  // declaration's value too, so an initial block clears the count.
  int reset_cycles;

  initial begin
    reset_cycles = 0;
  end

  always @(posedge clk) begin
    if (reset_cycles < 4) begin
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 1 : 0;
    end
  end

  wire checks_on = reset_cycles >= 4;

  // A granted read is at the head with its bank and tCCD ready
  property read_at_head;
    @(posedge clk) disable iff (rst || !checks_on)
      read_due |-> (head_vld && !head_wr && col_ready[head_bank] && ccd_wait == 3'd0);
  endproperty

  assert property (read_at_head);

  property grant_has_request;
    @(posedge clk) disable iff (rst || !checks_on)
      grant_vld |-> (ungranted != 3'd0 && grant_delay != 5'd0);
  endproperty

  assert property (grant_has_request);

  property one_read_due;
    @(posedge clk) disable iff (rst || !checks_on)
      grant_bypass |-> !((due_count != 4'd0) && due_next_cycle[due_head]);
  endproperty

  assert property (one_read_due);

endmodule
