// Local byte of each correction

module jam_slice_fix_locate (
  input  wire [1:0]  slice_id,
  input  wire [47:0] fix,
  output wire [44:0] located
);

  // Flit byte b = 3 j + c lies in this slice when b[3:2] is the slice
  // number, at half b[7], local DW b[6:4] and lane b[1:0]
  genvar codeword;
  generate
    for (codeword = 0; codeword < 3; codeword = codeword + 1) begin : g_codeword
      localparam [8:0] OFFSET = codeword;
      wire [6:0] position = fix[24 + 7*codeword +: 7];
      wire [8:0] flit_byte = {1'b0, position, 1'b0} + {2'b00, position} + OFFSET;
      wire       in_slice = fix[45 + codeword] & ~flit_byte[8] & (flit_byte[3:2] == slice_id);
      assign located[15*codeword +: 15] = {in_slice, flit_byte[7:4], flit_byte[1:0], fix[8*codeword +: 8]};
    end
  endgenerate

endmodule
