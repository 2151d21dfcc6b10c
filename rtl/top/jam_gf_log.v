// GF(256) logarithm table

module jam_gf_log #(
  parameter integer INVERSE = 0
) (
  input  wire [7:0] value,
  output wire [7:0] logarithm
);

  // Build the table of log(v), or of log(1/v) when inverse is set
  function [2047:0] log_table;
    input integer inverse;
    reg   [7:0]   power;
    integer       exponent;
    reg   [7:0]   entry;
    begin
      log_table = {2048{1'b0}};
      power = 8'h01;
      for (exponent = 0; exponent < 255; exponent = exponent + 1) begin
        entry = (inverse == 0 || exponent == 0) ? exponent[7:0] : 8'd255 - exponent[7:0];
        log_table[8 * power +: 8] = entry;
        power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
      end
    end
  endfunction

  localparam [2047:0] TABLE = log_table(INVERSE);

  // Entry 0 reads 0 and is never used
  assign logarithm = TABLE[{value, 3'b000} +: 8];

endmodule
