// Constant row that a coefficient set adds to the lane's adder tree.
module ilf_alf_offset (
  input  logic [7:0][6:0] coef,
  input  logic [11:0]     coef_centre,
  output logic [22:0]     offset
);

  // The lane adds each radix-4 partial product as (m ^ neg) without its sign and without the
  // +neg of the negation. What that leaves out depends on the coefficients alone, so it is summed
  // here once per set, together with the rounding constant:
  // offset = 32 - 4095 * sum(pattern of c0..c7) - 2047 * pattern(c8),
  // where a pattern holds the flags of the negative nonzero digits of a coefficient at their digit
  // weights, as ilf_alf_booth encodes them.

  function automatic logic negative(input logic [2:0] bits);
    return bits[2] & !(bits[1] & bits[0]);
  endfunction

  logic [7:0][6:0] pair_pattern;
  logic [9:0]      pair_patterns;
  logic [10:0]     centre_pattern;

  for (genvar i = 0; i < 8; i++) begin : pair
    for (genvar j = 0; j < 4; j++) begin : digit
      assign pair_pattern[i][2*j] = negative(3'({coef[i][6], coef[i], 1'b0} >> (2 * j)));
      if (j < 3) begin : gap
        assign pair_pattern[i][2*j+1] = 1'b0;
      end
    end
  end

  for (genvar j = 0; j < 6; j++) begin : centre
    assign centre_pattern[2*j] = negative(3'({coef_centre, 1'b0} >> (2 * j)));
    if (j < 5) begin : gap
      assign centre_pattern[2*j+1] = 1'b0;
    end
  end

  always_comb begin
    pair_patterns = '0;
    for (int i = 0; i < 8; i++) pair_patterns = pair_patterns + 10'(pair_pattern[i]);
  end

  assign offset = 23'd32 + 23'(pair_patterns) + 23'(centre_pattern)
                - (23'(pair_patterns) << 12) - (23'(centre_pattern) << 11);

endmodule
