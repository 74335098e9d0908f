// PHY front end of the partition.
// Both words are captured at every ch_clk edge and judged in the next cycle:
// refused while the core side is in reset, then parity, power-down, legality
// and room in the target queues, in that order. An accepted word gets its
// PC's loss flag and the write pointer of the PC's other queue, and is written
// into its queues at the same edge that raises phy_alert for a rejected one. A
// PDX taken in power-down opens the gated ch_clk first and is written one
// cycle later.

module chan_phy_in #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,

  // PHY port
  input  logic [39:0] phy_row,
  input  logic        phy_row_par,
  input  logic [31:0] phy_col,
  input  logic        phy_col_par,
  output logic        phy_alert,
  output logic        phy_ref_mark,

  // port registers to the decoders
  output logic [39:0] row_word,
  output logic [31:0] col_word,

  // decoded words
  input  logic        row_nop,
  input  logic        row_is_pde,
  input  logic        row_is_pdx,
  input  logic        row_pc,
  input  logic        row_illegal,
  input  logic        col_nop,
  input  logic        col_pc,
  input  logic        col_illegal,

  // queue writes
  input  logic [1:0]                               row_full,
  input  logic [1:0]                               col_full,
  input  logic [1:0][$clog2(2*QUEUE_DEPTH)-1:0]    row_point,
  input  logic [1:0][$clog2(2*QUEUE_DEPTH)-1:0]    row_point_next,
  input  logic [1:0][$clog2(2*QUEUE_DEPTH)-1:0]    col_point,
  output logic [1:0]                               row_stage,
  output logic [1:0]                               row_write,
  output logic                                     row_force_pdx,
  output logic [1:0][$clog2(2*QUEUE_DEPTH)-1:0]    row_mark,
  output logic [1:0]                               row_loss,
  output logic [1:0]                               col_stage,
  output logic [1:0]                               col_write,
  output logic [$clog2(2*QUEUE_DEPTH)-1:0]         col_mark,
  output logic                                     col_loss,
  output logic                                     queue_write_rst,
  output logic                                     gate_enable,

  // crossings
  input  logic        core_rst_source,
  input  logic        pd_state_source,
  input  logic        ref_mark_source,
  output logic        pdx_request,
  output logic [3:0]  count_row_par,
  output logic [3:0]  count_col_par,
  output logic [3:0]  count_row_drop,
  output logic [3:0]  count_col_drop
);

  // port registers
  logic row_par;
  logic col_par;
  logic port_live;

  always_ff @(posedge clk) begin
    row_word <= phy_row;
    row_par  <= phy_row_par;
    col_word <= phy_col;
    col_par  <= phy_col_par;
  end

  // Words captured before the third edge after ch_rst_n are ignored
  always_ff @(posedge clk) begin
    if (rst) begin
      port_live <= 1'b0;
    end else begin
      port_live <= 1'b1;
    end
  end

  // core side state, seen in ch_clk
  logic core_rst_seen;
  logic core_rst_late;
  logic core_refuse;
  logic pd_seen;
  logic pd_seen_late;
  logic mark_seen;
  logic mark_ref;

  cseq_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_rst_source),
    .q   (core_rst_seen)
  );

  cseq_sync #(.WIDTH(1)) u_pd_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (pd_state_source),
    .q   (pd_seen)
  );

  cseq_sync #(.WIDTH(1)) u_mark_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ref_mark_source),
    .q   (mark_seen)
  );

  always_ff @(posedge clk) begin
    core_rst_late <= core_rst_seen;
    pd_seen_late  <= pd_seen;
  end

  // The mark's toggle is compared with the value it had at the last edge, and
  // with 0, its reset value, while the core reset is seen. Its clearing, which
  // core reset makes in its own first cycle, is then no mark, whether its
  // synchronizer shows it before the core reset's synchronizer releases or in
  // the same edge.
  always_ff @(posedge clk) begin
    mark_ref <= mark_seen & ~core_rst_seen;
  end

  // Refusal lasts one edge past the synchronizer, so that the first word
  // taken after a core reset is the one captured at the third edge.
  assign core_refuse = core_rst_seen | core_rst_late;

  assign queue_write_rst = rst | core_rst_seen;

  // power-down mode
  logic pdx_pending;
  logic pd_mode;

  assign pd_mode = (pd_seen_late & ~pdx_request) | pdx_pending;

  // row word
  logic [1:0] row_target;
  logic       row_refused;
  logic       row_parity_error;
  logic       row_in_pd;
  logic       row_rejected;
  logic       row_dropped;
  logic       row_accepted;
  logic [1:0] row_lost;

  assign row_target       = (row_is_pde | row_is_pdx) ? 2'b11 : {row_pc, ~row_pc};
  assign row_refused      = core_refuse & ~row_nop;
  assign row_parity_error = ~row_refused & (^{row_word, row_par});
  assign row_in_pd        = pd_mode & ~row_nop & ~row_is_pdx;
  assign row_dropped      = port_live & ~row_parity_error &
                            (row_refused | row_in_pd | row_illegal | (~row_nop & ((row_target & row_full) != 2'b00)));
  assign row_rejected     = row_dropped | (port_live & row_parity_error);
  assign row_accepted     = port_live & ~row_nop & ~row_rejected;
  assign row_lost         = (row_refused | row_parity_error) ? 2'b11 : row_target;

  // column word
  logic [1:0] col_target;
  logic       col_refused;
  logic       col_parity_error;
  logic       col_rejected;
  logic       col_dropped;
  logic       col_accepted;
  logic [1:0] col_lost;

  assign col_target       = {col_pc, ~col_pc};
  assign col_refused      = core_refuse & ~col_nop;
  assign col_parity_error = ~col_refused & (^{col_word, col_par});
  assign col_dropped      = port_live & ~col_parity_error &
                            (col_refused | (pd_mode & ~col_nop) | col_illegal | (~col_nop & ((col_target & col_full) != 2'b00)));
  assign col_rejected     = col_dropped | (port_live & col_parity_error);
  assign col_accepted     = port_live & ~col_nop & ~col_rejected;
  assign col_lost         = (col_refused | col_parity_error) ? 2'b11 : col_target;

  // loss flags
  logic [1:0] loss;
  logic [1:0] pdx_loss;
  logic [1:0] row_takes;
  logic [1:0] col_takes;
  logic [1:0] loss_after_row;
  logic       pdx_taken;

  assign row_takes      = {2{row_accepted}} & row_target;
  assign col_takes      = {2{col_accepted}} & col_target;
  assign loss_after_row = (loss & ~row_takes) | ({2{row_rejected}} & row_lost);
  assign pdx_taken      = row_accepted & row_is_pdx & pd_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      loss <= '0;
    end else begin
      loss <= (loss_after_row & ~col_takes) | ({2{col_rejected}} & col_lost);
    end
  end

  always_ff @(posedge clk) begin
    if (pdx_taken) begin
      pdx_loss <= loss;
    end
  end

  // Order marks. A column word takes the row write pointer after this cycle's
  // row word, and a row word the column write pointer before this cycle's
  // column word, so that of two words sent together the row word is older.
  // No column word is accepted while a PDX waits, so a PDX written one cycle
  // late takes the pointer it was judged with.
  logic [1:0][$clog2(2*QUEUE_DEPTH)-1:0] row_point_after;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      row_point_after[p] = row_write[p] ? row_point_next[p] : row_point[p];
    end
  end

  // queue writes
  assign row_force_pdx = pdx_pending;
  assign row_stage     = pdx_pending ? 2'b11 : ({2{port_live & ~row_nop}} & row_target);
  assign row_write     = pdx_pending ? 2'b11 : (row_takes & {2{~pdx_taken}});
  assign row_mark      = col_point;
  assign row_loss      = pdx_pending ? pdx_loss : loss;
  assign col_stage     = {2{port_live & ~col_nop}} & col_target;
  assign col_write     = col_takes;
  assign col_mark      = col_pc ? row_point_after[1] : row_point_after[0];
  assign col_loss      = col_pc ? loss_after_row[1] : loss_after_row[0];

  // power-down exit and the ch_clk gate
  logic pdx_request_next;
  logic pdx_pending_next;

  assign pdx_pending_next = pdx_taken;
  assign pdx_request_next = (row_accepted & row_is_pdx) | (pdx_request & ~(row_accepted & row_is_pde));

  always_ff @(posedge clk) begin
    if (rst) begin
      pdx_pending <= 1'b0;
      pdx_request <= 1'b0;
      gate_enable <= 1'b1;
    end else begin
      pdx_pending <= pdx_pending_next;
      pdx_request <= pdx_request_next;
      gate_enable <= ~(pd_seen & ~pdx_request_next) | pdx_pending_next | core_rst_seen;
    end
  end

  // alert and refresh mark
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_alert    <= 1'b0;
      phy_ref_mark <= 1'b0;
    end else begin
      phy_alert    <= row_rejected | col_rejected;
      phy_ref_mark <= (mark_seen ^ mark_ref) & ~core_rst_seen;
    end
  end

  // event counts, Gray coded for the crossing
  logic [3:0] row_par_events;
  logic [3:0] col_par_events;
  logic [3:0] row_drop_events;
  logic [3:0] col_drop_events;

  function automatic logic [3:0] gray(input logic [3:0] value);
    gray = value ^ (value >> 1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      row_par_events  <= '0;
      col_par_events  <= '0;
      row_drop_events <= '0;
      col_drop_events <= '0;
      count_row_par   <= '0;
      count_col_par   <= '0;
      count_row_drop  <= '0;
      count_col_drop  <= '0;
    end else begin
      row_par_events  <= row_par_events + 4'(port_live & row_parity_error);
      col_par_events  <= col_par_events + 4'(port_live & col_parity_error);
      row_drop_events <= row_drop_events + 4'(row_dropped);
      col_drop_events <= col_drop_events + 4'(col_dropped);
      count_row_par   <= gray(row_par_events + 4'(port_live & row_parity_error));
      count_col_par   <= gray(col_par_events + 4'(port_live & col_parity_error));
      count_row_drop  <= gray(row_drop_events + 4'(row_dropped));
      count_col_drop  <= gray(col_drop_events + 4'(col_dropped));
    end
  end

endmodule
