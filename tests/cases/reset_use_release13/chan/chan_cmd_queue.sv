// Command queue between ch_clk and core_clk.
// An asynchronous FIFO: the write side stores decoded words and publishes a
// Gray write pointer, the read side publishes a Gray read pointer. Pointers
// count modulo 2*DEPTH and use a cyclic Gray code cut from the middle of the
// reflected code, so any depth works, not only powers of two. The read side
// shows every visible entry to the sequencer, which takes the head from them
// and scans the other queue of its PC for order, and marks the head eligible one cycle after it is visible.

module chan_cmd_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 32
) (
  // write side (ch_clk, gated)
  input  logic                         wr_clk,
  input  logic                         wr_rst,
  input  logic                         wr_stage,
  input  logic                         wr_en,
  input  logic [WIDTH-1:0]             wr_data,
  output logic                         full,

  // read side (core_clk of the PC, gated)
  input  logic                         rd_clk,
  input  logic                         rd_rst,
  input  logic                         rd_hold,
  input  logic                         rd_pop,
  output logic                         head_eligible,
  output logic [DEPTH-1:0]             head_select,
  output logic [DEPTH-1:0]             visible,
  output logic                         arriving,
  output logic [$clog2(2*DEPTH)-1:0]   read_code,
  output logic [$clog2(2*DEPTH)-1:0]   visible_code,
  output logic [DEPTH-1:0][WIDTH-1:0]  entries
);

  localparam int PTR_MOD     = 2 * DEPTH;
  localparam int PTR_WIDTH   = $clog2(PTR_MOD);
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int GRAY_OFFSET = (1 << (PTR_WIDTH - 1)) - DEPTH;

  function automatic logic [PTR_WIDTH-1:0] ptr_next(input logic [PTR_WIDTH-1:0] ptr);
    ptr_next = (ptr == PTR_WIDTH'(PTR_MOD - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // XOR with the offset's own code so that pointer 0 is code 0, the
  // synchronizers' reset value
  localparam logic [PTR_WIDTH-1:0] GRAY_ZERO = PTR_WIDTH'(GRAY_OFFSET ^ (GRAY_OFFSET >> 1));

  function automatic logic [PTR_WIDTH-1:0] to_gray(input logic [PTR_WIDTH-1:0] ptr);
    logic [PTR_WIDTH-1:0] shifted;
    shifted = ptr + PTR_WIDTH'(GRAY_OFFSET);
    to_gray = shifted ^ (shifted >> 1) ^ GRAY_ZERO;
  endfunction

  function automatic logic [PTR_WIDTH-1:0] from_gray(input logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] code;
    logic [PTR_WIDTH-1:0] binary;
    code = gray ^ GRAY_ZERO;
    binary[PTR_WIDTH-1] = code[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    from_gray = binary - PTR_WIDTH'(GRAY_OFFSET);
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] ptr_index(input logic [PTR_WIDTH-1:0] ptr);
    ptr_index = (ptr >= PTR_WIDTH'(DEPTH)) ? INDEX_WIDTH'(ptr - PTR_WIDTH'(DEPTH)) : INDEX_WIDTH'(ptr);
  endfunction

  function automatic logic ptr_lap(input logic [PTR_WIDTH-1:0] ptr);
    ptr_lap = (ptr >= PTR_WIDTH'(DEPTH));
  endfunction

  // distance from b to a, modulo 2*DEPTH
  function automatic logic [PTR_WIDTH:0] ptr_distance(input logic [PTR_WIDTH-1:0] a,
                                                      input logic [PTR_WIDTH-1:0] b);
    logic [PTR_WIDTH:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    if (difference[PTR_WIDTH]) begin
      difference = difference + (PTR_WIDTH+1)'(PTR_MOD);
    end
    ptr_distance = difference;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [PTR_WIDTH-1:0]        write_ptr;
  logic [PTR_WIDTH-1:0]        write_gray;
  logic [PTR_WIDTH-1:0]        read_ptr;
  logic [PTR_WIDTH-1:0]        read_gray;
  logic [PTR_WIDTH-1:0]        read_gray_at_write;
  logic [PTR_WIDTH-1:0]        write_gray_visible;
  logic [PTR_WIDTH-1:0]        write_gray_seen;

  // write side
  cseq_sync #(.WIDTH(PTR_WIDTH)) u_read_ptr_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (read_gray),
    .q   (read_gray_at_write)
  );

  logic [PTR_WIDTH:0] write_fill;
  logic               full_if_write;
  logic               full_if_idle;
  logic [PTR_WIDTH-1:0] write_ptr_next;

  assign write_fill     = ptr_distance(write_ptr, from_gray(read_gray_at_write));
  assign full_if_idle   = (write_fill >= (PTR_WIDTH+1)'(DEPTH));
  assign full_if_write  = (write_fill >= (PTR_WIDTH+1)'(DEPTH - 1));
  assign write_ptr_next = ptr_next(write_ptr);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_ptr  <= '0;
      write_gray <= '0;
      full       <= 1'b0;
    end else begin
      full <= wr_en ? full_if_write : full_if_idle;
      if (wr_en) begin
        write_ptr  <= write_ptr_next;
        write_gray <= to_gray(write_ptr_next);
      end
    end
  end

  // The slot at the write pointer is not visible yet, so it takes every
  // candidate word while there is room, and wr_en, which comes late in the
  // cycle, only moves the pointer.
  always_ff @(posedge wr_clk) begin
    if (wr_stage && !full) begin
      storage[ptr_index(write_ptr)] <= wr_data;
    end
  end

  // read side
  cseq_sync #(.WIDTH(PTR_WIDTH)) u_write_ptr_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (write_gray),
    .q   (write_gray_visible)
  );

  logic [PTR_WIDTH-1:0] read_ptr_next;

  assign read_ptr_next = ptr_next(read_ptr);

  // one-hot copy of the read index, so the head is an AND-OR of the entries
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      head_select <= DEPTH'(1);
    end else if (rd_pop) begin
      head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_ptr        <= '0;
      read_gray       <= '0;
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_visible;
      if (rd_pop) begin
        read_ptr  <= read_ptr_next;
        read_gray <= to_gray(read_ptr_next);
      end
    end
  end

  // visible entries
  logic [PTR_WIDTH-1:0]   write_ptr_visible;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   same_lap;

  assign write_ptr_visible = from_gray(write_gray_visible);
  assign write_index       = ptr_index(write_ptr_visible);
  assign read_index        = ptr_index(read_ptr);
  assign same_lap          = (ptr_lap(write_ptr_visible) == ptr_lap(read_ptr));

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (same_lap) begin
        visible[i] = ~rd_hold & (INDEX_WIDTH'(i) >= read_index) & (INDEX_WIDTH'(i) < write_index);
      end else begin
        visible[i] = ~rd_hold & ((INDEX_WIDTH'(i) >= read_index) | (INDEX_WIDTH'(i) < write_index));
      end
    end
  end

  assign head_eligible = ~rd_hold & (write_gray_seen != read_gray);
  assign arriving      = (write_gray_visible != write_gray_seen);
  assign read_code     = read_gray;
  assign visible_code  = write_gray_visible;
  assign entries       = storage;

endmodule
