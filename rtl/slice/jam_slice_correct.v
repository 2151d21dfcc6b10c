// FEC correction mask of a half

module jam_slice_correct (
  input  wire [1:0]   slice_id,
  input  wire         half_second,
  input  wire [2:0]   fix_valid,
  input  wire [20:0]  fix_pos,
  input  wire [23:0]  fix_mag,
  output wire [255:0] correction
);

  wire [255:0] byte_hit;
  wire [2:0]   option;

  // Decode each codeword's error position to flit byte 3 j + c
  genvar flit_byte;
  generate
    for (flit_byte = 0; flit_byte < 256; flit_byte = flit_byte + 1) begin : g_decode
      localparam integer CODEWORD = flit_byte % 3;
      localparam integer POSITION = flit_byte / 3;
      assign byte_hit[flit_byte] = fix_valid[CODEWORD] & (fix_pos[7*CODEWORD +: 7] == POSITION[6:0]);
    end
  endgenerate

  assign option = {half_second, slice_id};

  // Pick each local byte's flit byte for this slice and half
  genvar dw;
  genvar lane;
  genvar choice;
  generate
    for (dw = 0; dw < 8; dw = dw + 1) begin : g_dw
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        wire [7:0]  option_hit;
        wire [63:0] option_magnitude;
        for (choice = 0; choice < 8; choice = choice + 1) begin : g_choice
          localparam integer FLIT_BYTE = 128*(choice/4) + 16*dw + 4*(choice%4) + lane;
          assign option_hit[choice] = byte_hit[FLIT_BYTE];
          assign option_magnitude[8*choice +: 8] = fix_mag[8*(FLIT_BYTE%3) +: 8];
        end
        assign correction[32*dw + 8*(3-lane) +: 8] = option_hit[option] ? option_magnitude[8*option +: 8] : 8'h00;
      end
    end
  endgenerate

endmodule
