// One level of 3:2 carry-save compression over rows of equal width.
module ilf_alf_csa #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 23
) (
  input  logic [ROWS-1:0][WIDTH-1:0]                  in_rows,
  output logic [2*(ROWS/3)+(ROWS%3)-1:0][WIDTH-1:0]   out_rows
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;

  // FULL ADDER ROWS
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-2:0] carry;

    assign a = in_rows[3*g];
    assign b = in_rows[3*g+1];
    assign c = in_rows[3*g+2];
    assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                 | (b[WIDTH-2:0] & c[WIDTH-2:0]);

    assign out_rows[2*g] = a ^ b ^ c;
    assign out_rows[2*g+1] = {carry, 1'b0};
  end

  // ROWS PASSED ON
  for (genvar r = 0; r < REST; r++) begin : rest
    assign out_rows[2*GROUPS+r] = in_rows[3*GROUPS+r];
  end

endmodule
