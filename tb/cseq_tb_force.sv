// Forces on partition ports and queue synchronizers for the forced run
`timescale 1ns/1ps

module cseq_tb_force;

  initial cseq_tb.force_present = 1;

  // Targeted refresh at a partition's trr port for one core cycle
  `define TRR_PORT(CH, PC) \
    always @(negedge cseq_tb.core_clk) begin \
      if (cseq_tb.trr_armed[2*CH+PC] && cseq_tb_pkg::core_cyc == cseq_tb.trr_cycle[2*CH+PC]) begin \
        force cseq_tb.dut.u_chan``CH.trr``PC``_vld = 1'b1; \
        force cseq_tb.dut.u_chan``CH.trr``PC``_bank = 4'(cseq_tb.trr_bank[2*CH+PC]); \
        force cseq_tb.dut.u_chan``CH.trr``PC``_row = 16'(cseq_tb.trr_row[2*CH+PC]); \
        cseq_tb.trr_armed[2*CH+PC] = 0; \
        @(negedge cseq_tb.core_clk); \
        release cseq_tb.dut.u_chan``CH.trr``PC``_vld; \
        release cseq_tb.dut.u_chan``CH.trr``PC``_bank; \
        release cseq_tb.dut.u_chan``CH.trr``PC``_row; \
      end \
      if (cseq_tb.dut.u_chan``CH.trr``PC``_pend[cseq_tb.trr_bank[2*CH+PC]] === 1'b1) \
        cseq_tb.trr_seen[2*CH+PC] = 1; \
    end

  // Row queue write pointer as seen in core_clk, held at its old value from
  // the edge at which it would change. It then arrives hold_cycles later
  // than the column queue's pointer that moved on the same ch_clk edge.
  `define ROW_POINTER(CH, PC) \
    logic [$bits(cseq_tb.dut.u_chan``CH.u_row_queue``PC.u_write_ptr_sync.q)-1:0] held_pointer_``CH``_``PC; \
    always @(negedge cseq_tb.core_clk) begin \
      if (cseq_tb.hold_armed[CH] && cseq_tb.hold_pc[CH] == PC && \
          cseq_tb.dut.u_chan``CH.u_row_queue``PC.u_write_ptr_sync.stage1 != \
          cseq_tb.dut.u_chan``CH.u_row_queue``PC.u_write_ptr_sync.stage2) begin \
        cseq_tb.hold_armed[CH] = 0; \
        held_pointer_``CH``_``PC = cseq_tb.dut.u_chan``CH.u_row_queue``PC.u_write_ptr_sync.stage2; \
        force cseq_tb.dut.u_chan``CH.u_row_queue``PC.u_write_ptr_sync.q = held_pointer_``CH``_``PC; \
        repeat (cseq_tb.hold_cycles[CH] + 1) @(negedge cseq_tb.core_clk); \
        release cseq_tb.dut.u_chan``CH.u_row_queue``PC.u_write_ptr_sync.q; \
        cseq_tb.hold_done[CH] = cseq_tb.hold_cycles[CH]; \
      end \
    end

  `TRR_PORT(0, 0)
  `TRR_PORT(0, 1)
  `TRR_PORT(1, 0)
  `TRR_PORT(1, 1)
  `TRR_PORT(2, 0)
  `TRR_PORT(2, 1)
  `TRR_PORT(3, 0)
  `TRR_PORT(3, 1)
  `TRR_PORT(4, 0)
  `TRR_PORT(4, 1)
  `TRR_PORT(5, 0)
  `TRR_PORT(5, 1)
  `TRR_PORT(6, 0)
  `TRR_PORT(6, 1)
  `TRR_PORT(7, 0)
  `TRR_PORT(7, 1)

  `ROW_POINTER(0, 0)
  `ROW_POINTER(0, 1)
  `ROW_POINTER(1, 0)
  `ROW_POINTER(1, 1)
  `ROW_POINTER(2, 0)
  `ROW_POINTER(2, 1)
  `ROW_POINTER(3, 0)
  `ROW_POINTER(3, 1)
  `ROW_POINTER(4, 0)
  `ROW_POINTER(4, 1)
  `ROW_POINTER(5, 0)
  `ROW_POINTER(5, 1)
  `ROW_POINTER(6, 0)
  `ROW_POINTER(6, 1)
  `ROW_POINTER(7, 0)
  `ROW_POINTER(7, 1)

  `undef TRR_PORT
  `undef ROW_POINTER

endmodule
