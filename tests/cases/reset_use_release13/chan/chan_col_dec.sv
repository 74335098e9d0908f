// Column word decode and legality check

module chan_col_dec (
  input  logic [31:0] word,
  output logic        nop,
  output logic        pc,
  output logic        illegal,
  output logic        entry_wr,
  output logic [3:0]  entry_bank,
  output logic [6:0]  entry_col,
  output logic [15:0] entry_mask
);

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_RD  = 4'd1;
  localparam logic [3:0] OP_WR  = 4'd2;

  logic [3:0] op;
  logic       fields_zero;

  assign op          = word[31:28];
  assign fields_zero = (word[27:0] == 28'd0);

  assign nop = (op == OP_NOP) & fields_zero;
  assign pc  = word[27];

  always_comb begin
    case (op)
      OP_NOP:  illegal = ~fields_zero;
      OP_RD:   illegal = (word[15:0] != 16'd0);
      OP_WR:   illegal = 1'b0;
      default: illegal = 1'b1;
    endcase
  end

  assign entry_wr   = (op == OP_WR);
  assign entry_bank = word[26:23];
  assign entry_col  = word[22:16];
  assign entry_mask = word[15:0];

endmodule
