// Correction of both halves and header bus

module jam_slice_header (
  input  wire         clk,
  input  wire         scan_en,
  input  wire [1:0]   slice_id,
  input  wire [255:0] stage_data,
  input  wire         hold_load,
  input  wire         second_load,
  input  wire         header_load,
  input  wire         header_second,
  input  wire [47:0]  fix,
  output wire [255:0] hdr_data
);

  wire [255:0] first_held;
  wire [255:0] first_correction;
  wire [255:0] second_correction;
  wire [255:0] second_corrected;
  wire [255:0] second_held;
  wire [255:0] header_next;

  // Hold half 0 one stage longer so that both halves meet the fix
  jam_slice_stage #(
    .WIDTH(256)
  ) u_first (
    .clk(clk),
    .scan_en(scan_en),
    .load(hold_load),
    .d(stage_data),
    .q(first_held)
  );

  // Correct both halves
  jam_slice_correct u_correct_first (
    .slice_id(slice_id),
    .half_second(1'b0),
    .fix_valid(fix[47:45]),
    .fix_pos(fix[44:24]),
    .fix_mag(fix[23:0]),
    .correction(first_correction)
  );

  jam_slice_correct u_correct_second (
    .slice_id(slice_id),
    .half_second(1'b1),
    .fix_valid(fix[47:45]),
    .fix_pos(fix[44:24]),
    .fix_mag(fix[23:0]),
    .correction(second_correction)
  );

  assign second_corrected = stage_data ^ second_correction;

  // Send half 0 first, then half 1
  jam_slice_stage #(
    .WIDTH(256)
  ) u_second (
    .clk(clk),
    .scan_en(scan_en),
    .load(second_load),
    .d(second_corrected),
    .q(second_held)
  );

  assign header_next = header_second ? second_held : (first_held ^ first_correction);

  jam_slice_stage #(
    .WIDTH(256)
  ) u_header (
    .clk(clk),
    .scan_en(scan_en),
    .load(header_load),
    .d(header_next),
    .q(hdr_data)
  );

endmodule
