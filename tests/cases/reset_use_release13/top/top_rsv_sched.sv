// Return-slot scheduler of one TSV return bus, shared by the four PCs of two channels.
// Every cycle each PC with a waiting read searches the reservation wheel for the first free
// return cycle that meets both its earliest issue time and its spacing after its previous
// return, and a round robin picks one of the PCs that found an entry. Search, pick, mark and
// record all happen in one cycle, so the next request already sees the new reservation.
// We index the wheel by issue delay: entry k is the return cycle of a grant given now with
// d = k, so the search result is the delay itself and the return select taps the wheel RL + 2
// entries below entry 0.

module top_rsv_sched (
  input  logic            clk,
  input  logic            clk_root,
  input  logic            rst,
  input  logic [4:0]      rl,
  input  logic [3:0]      req_vld,
  input  logic [3:0][4:0] req_early,
  input  logic [3:0][5:0] req_space,
  output logic [3:0]      gnt_vld,
  output logic [3:0][4:0] gnt_delay,
  output logic            ret_vld,
  output logic [1:0]      ret_sel,
  output logic            idle,
  output logic            wake
);

  // Entry k of the wheel sits at index k + TAIL. The wheel ends at T + 32, so entries 1 to
  // 29 - RL can be booked, and entries -22 to 0 carry booked returns down to the return-select
  // tap at k = -2 - RL. Entry 29 is always free, because a booking made there has moved to
  // entry 28 by the next cycle, so it is not stored.
  localparam int TAIL = 22;
  localparam int DEPTH = TAIL + 29;

  // Request port registers, on the bus's port clock, which runs whenever a request is at the
  // port or in these registers, so that a request is not lost while the bus clock is still
  // stopped. in_spaced is the previous return plus the new request's spacing, added here so
  // that the search only compares. While the bus clock is stopped the previous returns sit at
  // their stop value, so the sum taken on the port clock is still right.
  logic [3:0]      in_vld;
  logic [3:0][4:0] in_early;
  logic [3:0][5:0] in_space;
  logic [3:0][7:0] in_spaced;
  logic [3:0][7:0] in_spaced_next;

  always_ff @(posedge clk_root) begin
    if (rst) begin
      in_vld <= '0;
    end else begin
      in_vld <= req_vld;
    end
    in_early <= req_early;
    in_space <= req_space;
    in_spaced <= in_spaced_next;
  end

  assign wake = |in_vld;

  // Wheel and per-PC state
  logic [DEPTH-1:0]      wheel_vld;
  logic [DEPTH-1:0][1:0] wheel_owner;
  logic [29:1]           in_window;
  logic [1:0]            last;
  logic [3:0][6:0]       prev_return;
  logic [3:0][7:0]       head_spaced;
  logic [3:0][7:0]       head_spaced_next;
  logic [3:0][2:0]       queue_count;
  logic [3:0][3:0][4:0]  queue_early;
  logic [3:0][3:0][5:0]  queue_space;

  // Parallel prefix OR, so the search stays at five levels
  function automatic logic [31:0] prefix_or(input logic [31:0] value);
    logic [31:0] level;
    level = value;
    for (int step = 0; step < 5; step++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (((bit_index >> step) & 1) == 1) begin
          level[bit_index] = level[bit_index] | level[((bit_index >> step) << step) - 1];
        end
      end
    end
    return level;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int position = 0; position < 32; position++) begin
      if (one_hot[position]) begin
        index = index | 5'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] count_down(input logic [4:0] value);
    return (value == 5'd0) ? 5'd0 : value - 5'd1;
  endfunction

  // Search of each PC
  logic [DEPTH:0]    booked;
  logic [3:0]        has_queued;
  logic [3:0]        has_req;
  logic [3:0][4:0]   head_early;
  logic [3:0][31:0]  candidate;
  logic [3:0][31:0]  reach;
  logic [3:0][31:0]  first;
  logic [3:0]        found;
  logic [3:0][4:0]   found_delay;

  assign booked = {1'b0, wheel_vld};

  always_comb begin
    for (int pc = 0; pc < 4; pc++) begin
      logic [7:0] spaced;
      has_queued[pc] = queue_count[pc] != 3'd0;
      has_req[pc] = has_queued[pc] | in_vld[pc];
      head_early[pc] = has_queued[pc] ? queue_early[pc][0] : in_early[pc];
      spaced = has_queued[pc] ? head_spaced[pc] : in_spaced[pc];
      candidate[pc] = '0;
      for (int k = 1; k < 30; k++) begin
        candidate[pc][k] = has_req[pc]
                         & ~booked[k + TAIL]
                         & in_window[k]
                         & ({1'b0, head_early[pc]} <= 6'(k + 3))
                         & ($signed(spaced) <= $signed(8'(k)));
      end
      reach[pc] = prefix_or(candidate[pc]);
      first[pc] = candidate[pc] & ~{reach[pc][30:0], 1'b0};
      found[pc] = reach[pc][31];
      found_delay[pc] = encode(first[pc]);
    end
  end

  // Round robin from the PC after the last one granted. The ranks come from a register, so
  // only the found bits are late.
  logic [3:0][1:0] rank;
  logic [3:0]      pick;
  logic [1:0]      pick_index;
  logic [31:0]     mark;
  logic [4:0]      delay;

  always_comb begin
    for (int pc = 0; pc < 4; pc++) begin
      rank[pc] = 2'(pc) - last - 2'd1;
    end
    for (int pc = 0; pc < 4; pc++) begin
      logic ahead;
      ahead = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (other != pc && rank[other] < rank[pc]) begin
          ahead = ahead | found[other];
        end
      end
      pick[pc] = found[pc] & ~ahead;
    end
    pick_index = '0;
    mark = '0;
    delay = '0;
    for (int pc = 0; pc < 4; pc++) begin
      if (pick[pc]) begin
        pick_index = pick_index | 2'(pc);
        mark = mark | first[pc];
        delay = delay | found_delay[pc];
      end
    end
  end

  // Wheel advance and booking
  always_ff @(posedge clk) begin
    if (rst) begin
      wheel_vld <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (index >= TAIL && mark[index + 1 - TAIL]) begin
          wheel_vld[index] <= 1'b1;
        end else begin
          wheel_vld[index] <= booked[index + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH - 1; index++) begin
      if (index >= TAIL && mark[index + 1 - TAIL]) begin
        wheel_owner[index] <= pick_index;
      end else begin
        wheel_owner[index] <= wheel_owner[index + 1];
      end
    end
    wheel_owner[DEPTH-1] <= pick_index;
  end

  // Entries past T + 32 are outside the wheel. RL is static, so the window is registered.
  always_ff @(posedge clk) begin
    for (int k = 1; k < 30; k++) begin
      in_window[k] <= (6'(k) + {1'b0, rl}) <= 6'd29;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 2'd3;
    end else if (|pick) begin
      last <= pick_index;
    end
  end

  // Previous return of each PC as a wheel index, counting down with the wheel. It stops at
  // -64, where no spacing up to 63 can reach entry 1 any more.
  logic [3:0][6:0] prev_count;

  always_comb begin
    for (int pc = 0; pc < 4; pc++) begin
      prev_count[pc] = (prev_return[pc] == -7'sd64) ? prev_return[pc] : prev_return[pc] - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int pc = 0; pc < 4; pc++) begin
      if (rst) begin
        prev_return[pc] <= -7'sd64;
      end else if (pick[pc]) begin
        prev_return[pc] <= {2'd0, found_delay[pc]} - 7'd1;
      end else begin
        prev_return[pc] <= prev_count[pc];
      end
    end
  end

  // Next cycle's previous return plus spacing, for the queue head and the input register.
  // The spacings are known a cycle ahead, so only the found delay of a granted PC arrives
  // late, and it meets a spacing that already has the 1 taken off. This keeps the adder
  // out of the next cycle's search.
  always_comb begin
    for (int pc = 0; pc < 4; pc++) begin
      logic [5:0] held_space;
      logic [5:0] next_space;
      logic [6:0] next_less_one;
      logic [6:0] port_less_one;
      held_space = (queue_count[pc] == 3'd0) ? in_space[pc] : queue_space[pc][0];
      next_space = (queue_count[pc] == 3'd1) ? in_space[pc] : queue_space[pc][1];
      next_less_one = {1'b0, next_space} - 7'd1;
      port_less_one = {1'b0, req_space[pc]} - 7'd1;
      if (pick[pc]) begin
        head_spaced_next[pc] = {3'd0, found_delay[pc]} + {next_less_one[6], next_less_one};
        in_spaced_next[pc] = {3'd0, found_delay[pc]} + {port_less_one[6], port_less_one};
      end else begin
        head_spaced_next[pc] = {prev_count[pc][6], prev_count[pc]} + {2'd0, held_space};
        in_spaced_next[pc] = {prev_count[pc][6], prev_count[pc]} + {2'd0, req_space[pc]};
      end
    end
  end

  always_ff @(posedge clk) begin
    head_spaced <= head_spaced_next;
  end

  // Request queue of each PC, where waiting requests count their early offset down
  logic [3:0]      pop;
  logic [3:0]      push;
  logic [3:0][2:0] kept;

  always_comb begin
    for (int pc = 0; pc < 4; pc++) begin
      pop[pc] = pick[pc] & has_queued[pc];
      push[pc] = in_vld[pc] & ~(pick[pc] & ~has_queued[pc]);
      kept[pc] = queue_count[pc] - 3'(pop[pc]);
    end
  end

  always_ff @(posedge clk) begin
    for (int pc = 0; pc < 4; pc++) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (push[pc] && kept[pc] == 3'(entry)) begin
          queue_early[pc][entry] <= count_down(in_early[pc]);
          queue_space[pc][entry] <= in_space[pc];
        end else if (pop[pc] && entry < 3) begin
          queue_early[pc][entry] <= count_down(queue_early[pc][entry + 1]);
          queue_space[pc][entry] <= queue_space[pc][entry + 1];
        end else begin
          queue_early[pc][entry] <= count_down(queue_early[pc][entry]);
        end
      end
      if (rst) begin
        queue_count[pc] <= '0;
      end else begin
        queue_count[pc] <= kept[pc] + 3'(push[pc]);
      end
    end
  end

  // Grant registers at the partition ports
  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_vld <= '0;
      gnt_delay <= '0;
    end else begin
      gnt_vld <= pick;
      for (int pc = 0; pc < 4; pc++) begin
        if (pick[pc]) begin
          gnt_delay[pc] <= delay;
        end
      end
    end
  end

  // Return select for the cycle about to start
  always_comb begin
    ret_vld = 1'b0;
    ret_sel = '0;
    for (int index = 0; index <= 20; index++) begin
      if ({1'b0, rl} == 6'(20 - index) && wheel_vld[index]) begin
        ret_vld = 1'b1;
        ret_sel = wheel_owner[index];
      end
    end
  end

  // Idle once nothing waits, nothing is booked and every spacing has run out
  always_comb begin
    idle = ~wake & ~|wheel_vld & ~|gnt_vld;
    for (int pc = 0; pc < 4; pc++) begin
      idle = idle & ~has_queued[pc] & (prev_return[pc] == -7'sd64);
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

  // At most one grant a cycle, never on a booked entry, never beyond four waiting reads
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) (pick & (pick - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) (mark[28:1] & wheel_vld[DEPTH-1:TAIL+1]) == 28'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) ~|pick | (delay != 5'd0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) (push & {kept[3][2], kept[2][2], kept[1][2], kept[0][2]}) == 4'd0);

endmodule
