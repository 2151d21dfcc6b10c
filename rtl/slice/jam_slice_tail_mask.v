// Byte mask for the last local DW

module jam_slice_tail_mask #(
  parameter BYTE_SET = 0
) (
  input  wire [1:0]  slice_id,
  input  wire        half_second,
  output wire [31:0] keep
);

  // Byte set 0 keeps every byte, 1 the CRC-A check bytes, 2 the CRC-B
  // check bytes and 3 the bytes of the outgoing CRC
  function byte_kept(input integer flit_byte);
    begin
      case (BYTE_SET)
        1: byte_kept = flit_byte <= 245;
        2: byte_kept = (flit_byte <= 241) || (flit_byte >= 246 && flit_byte <= 249);
        3: byte_kept = flit_byte <= 241;
        default: byte_kept = 1'b1;
      endcase
    end
  endfunction

  // Local DW 15 holds flit bytes 240 + 4 slice_id to 243 + 4 slice_id
  genvar slice;
  genvar lane;
  wire [15:0] kept_table;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        localparam [0:0] KEPT = byte_kept(240 + 4*slice + lane);
        assign kept_table[4*slice + lane] = KEPT;
      end
    end
  endgenerate

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_keep
      assign keep[8*(3-lane) +: 8] = {8{~half_second | kept_table[4*slice_id + lane]}};
    end
  endgenerate

endmodule
