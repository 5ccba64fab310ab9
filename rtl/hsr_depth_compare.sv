// IEEE binary32 depth compare of a new sample against the stored one.
module hsr_depth_compare (
  input  logic [2:0]  compare,
  input  logic [31:0] new_depth,
  input  logic [31:0] old_depth,
  output logic        holds
);

  // OPERAND CLASSES
  logic new_nan;
  logic old_nan;
  logic unordered;
  logic both_zero;
  logic magnitude_less;
  logic magnitude_equal;

  assign new_nan = (&new_depth[30:23]) & (|new_depth[22:0]);
  assign old_nan = (&old_depth[30:23]) & (|old_depth[22:0]);
  assign unordered = new_nan | old_nan;
  assign both_zero = ~|new_depth[30:0] & ~|old_depth[30:0];
  assign magnitude_less = new_depth[30:0] < old_depth[30:0];
  assign magnitude_equal = new_depth[30:0] == old_depth[30:0];

  // ORDER
  logic new_sign;
  logic old_sign;
  logic less;
  logic equal;

  assign new_sign = new_depth[31];
  assign old_sign = old_depth[31];
  assign equal = both_zero | (magnitude_equal & (new_sign == old_sign));

  always_comb begin
    case ({new_sign, old_sign})
      2'b00:   less = magnitude_less;
      2'b11:   less = ~magnitude_less & ~magnitude_equal;
      2'b10:   less = ~both_zero;
      default: less = 1'b0;
    endcase
  end

  // FUNCTION
  always_comb begin
    case (compare)
      3'd0:    holds = 1'b0;
      3'd1:    holds = ~unordered & less;
      3'd2:    holds = ~unordered & equal;
      3'd3:    holds = ~unordered & (less | equal);
      3'd4:    holds = ~unordered & ~less & ~equal;
      3'd5:    holds = unordered | ~equal;
      3'd6:    holds = ~unordered & ~less;
      default: holds = 1'b1;
    endcase
  end

endmodule
