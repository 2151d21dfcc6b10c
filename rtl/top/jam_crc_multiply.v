// CRC constant multiply

module jam_crc_multiply #(
  parameter [31:0]  POLY  = 32'h04C11DB7,
  parameter integer SHIFT = 32
) (
  input  wire [31:0] data_in,
  output wire [31:0] data_out
);

  // Build the rows of x^SHIFT mod G, row r in bits [32r +: 32]
  function [1023:0] shift_matrix;
    input [31:0]  poly;
    input integer shift;
    reg   [31:0]  column;
    integer       step;
    integer       bit_in;
    integer       bit_out;
    begin
      shift_matrix = {1024{1'b0}};
      column = 32'h00000001;
      for (step = 0; step < shift; step = step + 1)
        column = {column[30:0], 1'b0} ^ (column[31] ? poly : 32'h00000000);
      for (step = 0; step > shift; step = step - 1)
        column = column[0] ? {1'b1, column[31:1] ^ poly[31:1]} : {1'b0, column[31:1]};
      for (bit_in = 0; bit_in < 32; bit_in = bit_in + 1) begin
        for (bit_out = 0; bit_out < 32; bit_out = bit_out + 1)
          shift_matrix[32 * bit_out + bit_in] = column[bit_out];
        column = {column[30:0], 1'b0} ^ (column[31] ? poly : 32'h00000000);
      end
    end
  endfunction

  localparam [1023:0] MATRIX = shift_matrix(POLY, SHIFT);

  genvar r;

  // Reduce each row to one output bit
  generate
    for (r = 0; r < 32; r = r + 1) begin : gen_row
      assign data_out[r] = ^(data_in & MATRIX[32 * r +: 32]);
    end
  endgenerate

endmodule
