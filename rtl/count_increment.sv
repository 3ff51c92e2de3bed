// Increment of a 32-bit counter with a shallow carry tree, for the histogram update loop.
module count_increment (
  input  logic [31:0] value,
  output logic [31:0] result
);

  logic [6:0]  group_ones;   // all four bits of the group are one
  logic [7:0]  group_carry;  // every group below is all ones
  logic [31:0] carry;

  // Bit i toggles when every bit below it is one. The carries are written as
  // a two-level tree of 4-bit groups, so that synthesis starts from a shallow
  // form of the loop rather than from a ripple adder.
  for (genvar g = 0; g < 7; g++) begin : ones
    assign group_ones[g] = &value[4*g +: 4];
  end

  for (genvar g = 0; g < 8; g++) begin : group
    if (g == 0) begin : lowest
      assign group_carry[g] = 1'b1;
    end else begin : upper
      assign group_carry[g] = &group_ones[g-1:0];
    end

    assign carry[4*g] = group_carry[g];
    for (genvar j = 1; j < 4; j++) begin : in_group
      assign carry[4*g + j] = group_carry[g] && &value[4*g +: j];
    end
  end

  assign result = value ^ carry;

endmodule
