// Radix-4 digits of one coefficient set, in the form the lanes take.
module ilf_alf_booth (
  input  logic [7:0][6:0]      coef,
  input  logic [11:0]          coef_centre,
  output logic [7:0][3:0][3:0] pair_digits,      // {-2, -1, +2, +1} selects per digit
  output logic [5:0][3:0]      centre_digits
);

  // A digit of bits (b2, b1, b0) is -2 b2 + b1 + b0. Its four selects are one-hot or all zero,
  // and -0 (bits 111) counts as zero, as ilf_alf_offset assumes.
  function automatic logic [3:0] selects(input logic [2:0] bits);
    logic one;
    logic two;

    one = bits[1] ^ bits[0];
    two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    return {two & bits[2], one & bits[2], two & !bits[2], one & !bits[2]};
  endfunction

  for (genvar i = 0; i < 8; i++) begin : pair
    for (genvar j = 0; j < 4; j++) begin : digit
      assign pair_digits[i][j] = selects(3'({coef[i][6], coef[i], 1'b0} >> (2 * j)));
    end
  end

  for (genvar j = 0; j < 6; j++) begin : centre
    assign centre_digits[j] = selects(3'({coef_centre, 1'b0} >> (2 * j)));
  end

endmodule
