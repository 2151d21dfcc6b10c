// Insertion, inverse alignment and TX register

module jam_slice_tx (
  input  wire         clk,
  input  wire         scan_en,
  input  wire [1:0]   slice_id,
  input  wire [255:0] half_data,
  input  wire         insert,
  input  wire [31:0]  insert_data,
  input  wire         final_load,
  input  wire         previous_final_load,
  input  wire         tx_load,
  input  wire [2:0]   tx_align_pos,
  output wire [255:0] tx_data
);

  wire [31:0]  inserted_dw;
  wire [255:0] final_next;
  wire [255:0] final_half;
  wire [255:32] previous_half;
  wire [255:0] beat;
  wire [255:0] reversed;
  wire [255:0] tx_next;
  wire [2:0]   window_select;

  // Insert CRC and check bytes into local DW 15. Slice 0 keeps DLP bytes
  // 240 and 241.
  assign inserted_dw = (slice_id == 2'd0) ? {half_data[255:240], insert_data[15:0]} : insert_data;
  assign final_next = insert ? {inserted_dw, half_data[223:0]} : half_data;

  jam_slice_stage #(
    .WIDTH(256)
  ) u_final (
    .clk(clk),
    .scan_en(scan_en),
    .load(final_load),
    .d(final_next),
    .q(final_half)
  );

  // Local DW 0 of the previous half never reaches TX
  jam_slice_stage #(
    .WIDTH(224)
  ) u_previous (
    .clk(clk),
    .scan_en(scan_en),
    .load(previous_final_load),
    .d(final_half[255:32]),
    .q(previous_half)
  );

  // Rebuild each lane's beat from the previous and current halves. Beat
  // byte k is byte 8 - p + k of the two halves' lane bytes in a row.
  assign window_select = ~tx_align_pos;

  genvar lane;
  genvar index;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [119:0] window;
      for (index = 1; index < 8; index = index + 1) begin : g_previous
        assign window[8*(index-1) +: 8] = previous_half[32*index + 8*(3-lane) +: 8];
      end
      for (index = 0; index < 8; index = index + 1) begin : g_final
        assign window[56 + 8*index +: 8] = final_half[32*index + 8*(3-lane) +: 8];
      end
      for (index = 0; index < 8; index = index + 1) begin : g_byte
        wire [63:0] candidates = window[8*index +: 64];
        assign beat[64*lane + 8*index +: 8] = candidates[8*window_select +: 8];
      end
    end
  endgenerate

  // Restore the mirrored bit order
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin : g_reverse
      assign reversed[bit_index] = beat[255-bit_index];
    end
  endgenerate

  assign tx_next = slice_id[1] ? reversed : beat;

  // TX port register
  jam_slice_stage #(
    .WIDTH(256)
  ) u_tx (
    .clk(clk),
    .scan_en(scan_en),
    .load(tx_load),
    .d(tx_next),
    .q(tx_data)
  );

endmodule
