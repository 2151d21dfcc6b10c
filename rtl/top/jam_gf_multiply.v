// GF(256) constant multiply

module jam_gf_multiply #(
  parameter [7:0] FACTOR = 8'h02
) (
  input  wire [7:0] data_in,
  output wire [7:0] data_out
);

  // Build the rows of the product by FACTOR, row r in bits [8r +: 8]
  function [63:0] factor_matrix;
    input [7:0] factor;
    reg   [7:0] column;
    integer     bit_in;
    integer     bit_out;
    begin
      factor_matrix = {64{1'b0}};
      column = factor;
      for (bit_in = 0; bit_in < 8; bit_in = bit_in + 1) begin
        for (bit_out = 0; bit_out < 8; bit_out = bit_out + 1)
          factor_matrix[8 * bit_out + bit_in] = column[bit_out];
        column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1D : 8'h00);
      end
    end
  endfunction

  localparam [63:0] MATRIX = factor_matrix(FACTOR);

  genvar r;

  // Reduce each row to one output bit
  generate
    for (r = 0; r < 8; r = r + 1) begin : gen_row
      assign data_out[r] = ^(data_in & MATRIX[8 * r +: 8]);
    end
  endgenerate

endmodule
