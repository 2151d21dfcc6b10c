// RX register and lane alignment

module jam_slice_align (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         mirrored,
  input  wire [255:0] rx_data,
  input  wire         rx_valid,
  input  wire [2:0]   align_pos,
  input  wire         previous_load,
  input  wire         align_load,
  output wire [255:0] aligned
);

  wire [255:0] rx_q;
  wire [255:0] reversed;
  wire [255:0] current;
  wire [255:0] previous;
  wire [255:0] aligned_next;

  // RX port register
  jam_slice_stage #(
    .WIDTH(256)
  ) u_rx (
    .clk(clk),
    .scan_en(scan_en),
    .load(rx_valid),
    .d(rx_data),
    .q(rx_q)
  );

  // Undo the mirrored bit order
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin : g_reverse
      assign reversed[bit_index] = rx_q[255-bit_index];
    end
  endgenerate

  assign current = mirrored ? reversed : rx_q;

  // Keep the previous beat
  jam_slice_stage #(
    .WIDTH(256)
  ) u_previous (
    .clk(clk),
    .scan_en(scan_en),
    .load(previous_load),
    .d(current),
    .q(previous)
  );

  // Select lane bytes from the previous and current beats
  genvar lane;
  genvar dw;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [119:0] window = {current[64*lane +: 56], previous[64*lane +: 64]};
      for (dw = 0; dw < 8; dw = dw + 1) begin : g_dw
        wire [63:0] candidates = window[8*dw +: 64];
        assign aligned_next[32*dw + 8*(3-lane) +: 8] = candidates[8*align_pos +: 8];
      end
    end
  endgenerate

  // Aligned half register
  jam_slice_stage #(
    .WIDTH(256)
  ) u_aligned (
    .clk(clk),
    .scan_en(scan_en),
    .load(align_load),
    .d(aligned_next),
    .q(aligned)
  );

endmodule
