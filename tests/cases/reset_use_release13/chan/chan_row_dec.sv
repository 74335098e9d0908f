// Row word decode and legality check

module chan_row_dec (
  input  logic [39:0] word,
  input  logic        force_pdx,
  output logic        nop,
  output logic        is_pde,
  output logic        is_pdx,
  output logic        pc,
  output logic        illegal,
  output logic [1:0]  entry_op,
  output logic [3:0]  entry_bank,
  output logic [15:0] entry_row
);

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_ACT = 4'd1;
  localparam logic [3:0] OP_PRE = 4'd2;
  localparam logic [3:0] OP_PDE = 4'd3;
  localparam logic [3:0] OP_PDX = 4'd4;

  localparam logic [1:0] ENTRY_ACT = 2'd0;
  localparam logic [1:0] ENTRY_PRE = 2'd1;
  localparam logic [1:0] ENTRY_PDE = 2'd2;
  localparam logic [1:0] ENTRY_PDX = 2'd3;

  logic [3:0] op;
  logic       fields_zero;
  logic       row_zero;
  logic       reserved_zero;

  assign op            = word[39:36];
  assign fields_zero   = (word[35:0] == 36'd0);
  assign row_zero      = (word[30:15] == 16'd0);
  assign reserved_zero = (word[14:0] == 15'd0);

  assign nop    = (op == OP_NOP) & fields_zero;
  assign is_pde = (op == OP_PDE);
  assign is_pdx = (op == OP_PDX);
  assign pc     = word[35];

  always_comb begin
    case (op)
      OP_NOP:  illegal = ~fields_zero;
      OP_ACT:  illegal = ~reserved_zero;
      OP_PRE:  illegal = ~row_zero | ~reserved_zero;
      OP_PDE:  illegal = ~fields_zero;
      OP_PDX:  illegal = ~fields_zero;
      default: illegal = 1'b1;
    endcase
  end

  // a PDX taken in power-down is written one cycle late
  always_comb begin
    entry_op   = ENTRY_ACT;
    entry_bank = word[34:31];
    entry_row  = word[30:15];
    if (force_pdx) begin
      entry_op   = ENTRY_PDX;
      entry_bank = '0;
      entry_row  = '0;
    end else if (op == OP_PRE) begin
      entry_op = ENTRY_PRE;
    end else if (op == OP_PDE) begin
      entry_op = ENTRY_PDE;
    end else if (op == OP_PDX) begin
      entry_op = ENTRY_PDX;
    end
  end

endmodule
