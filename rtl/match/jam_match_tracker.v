// Boundary tracker

module jam_match_tracker (
  input  wire          clock_10,
  input  wire          clock_11,
  input  wire          clock_12,
  input  wire          clock_13,
  input  wire          clock_14,
  input  wire          clock_15,
  input  wire          clock_16,
  input  wire          clock_17,
  input  wire          clock_19,
  input  wire [1023:0] header_words,
  input  wire [1023:0] low_11,
  input  wire [1023:0] low_13,
  input  wire [863:0]  high_12,
  input  wire [863:0]  high_14,
  input  wire [10:0]   carry_next_13,
  output reg  [10:0]   carry_14,
  output wire [10:0]   carry_out_15,
  output reg  [15:0]   start_low_15,
  output reg  [31:0]   start_middle_16,
  output reg  [10:0]   start_high_16,
  output wire [31:0]   start_low_18,
  output reg  [26:0]   start_high_20,
  output reg           carry_nonzero_20
);

  // Positions are held minus 59, so these bounds mark the segments' last DWs 31 and 47
  localparam signed [11:0] LAST_SECOND = -12'sd28;
  localparam signed [11:0] LAST_THIRD = -12'sd12;

  wire [191:0] exit_0;
  wire [255:0] start_table_0;
  wire [191:0] exit_1;
  wire [255:0] start_table_1;
  wire [191:0] exit_2;
  wire [255:0] start_table_2;
  wire [131:0] exit_3_short;
  wire [120:0] start_table_3_short;
  wire [191:0] exit_3;
  wire [175:0] start_table_3;

  reg  [15:0]  start_1_15;
  reg  [11:0]  point_2_15;
  reg  [10:0]  carry_out_16;
  reg  [15:0]  start_low_17;
  reg          carry_nonzero_18;
  reg  [58:0]  start_18;

  // Build the tables of DWs 0 to 31 from half 0
  jam_match_segment #(
    .BASE(0),
    .SIZE(16),
    .SECOND(12),
    .THIRD(8),
    .FOURTH(4)
  ) u_segment_0 (
    .clock_1(clock_10),
    .clock_2(clock_11),
    .clock_3(clock_12),
    .clock_4(clock_13),
    .words_1(header_words[511:0]),
    .words_2(low_11[511:0]),
    .words_3(low_11[511:0]),
    .words_4(low_13[511:0]),
    .exit_table(exit_0),
    .start_table(start_table_0)
  );

  jam_match_segment #(
    .BASE(16),
    .SIZE(16),
    .SECOND(12),
    .THIRD(8),
    .FOURTH(4)
  ) u_segment_1 (
    .clock_1(clock_10),
    .clock_2(clock_11),
    .clock_3(clock_12),
    .clock_4(clock_13),
    .words_1(header_words[1023:512]),
    .words_2(low_11[1023:512]),
    .words_3(low_11[1023:512]),
    .words_4(low_13[1023:512]),
    .exit_table(exit_1),
    .start_table(start_table_1)
  );

  // Build the tables of DWs 32 to 58 from half 1
  jam_match_segment #(
    .BASE(32),
    .SIZE(16),
    .SECOND(12),
    .THIRD(8),
    .FOURTH(4)
  ) u_segment_2 (
    .clock_1(clock_11),
    .clock_2(clock_12),
    .clock_3(clock_13),
    .clock_4(clock_14),
    .words_1(header_words[511:0]),
    .words_2(high_12[511:0]),
    .words_3(high_12[511:0]),
    .words_4(high_14[511:0]),
    .exit_table(exit_2),
    .start_table(start_table_2)
  );

  jam_match_segment #(
    .BASE(48),
    .SIZE(11),
    .SECOND(8),
    .THIRD(5),
    .FOURTH(2)
  ) u_segment_3 (
    .clock_1(clock_11),
    .clock_2(clock_12),
    .clock_3(clock_13),
    .clock_4(clock_14),
    .words_1(header_words[863:512]),
    .words_2(high_12[863:512]),
    .words_3(high_12[863:512]),
    .words_4(high_14[863:512]),
    .exit_table(exit_3_short),
    .start_table(start_table_3_short)
  );

  // Pad the short segment to sixteen entries
  assign exit_3 = {60'd0, exit_3_short};
  assign start_table_3 = {55'd0, start_table_3_short};

  // Take the carry in, which the replay decision selects from the previous flit's carry out
  always @(posedge clock_13) begin
    carry_14 <= carry_next_13;
  end

  // Cross segments 0 and 1 in cycle 14
  wire               first_inside = (carry_14[10:4] == 7'd0);
  wire        [11:0] first_pass = {1'b0, carry_14} + 12'd4037;
  wire        [11:0] point_1 = first_inside ? exit_0[12*carry_14[3:0] +: 12] : first_pass;
  wire signed [11:0] point_1_signed = point_1;
  wire               second_inside = (point_1_signed <= LAST_SECOND);
  wire        [3:0]  offset_1 = point_1[3:0] + 4'd11;
  wire        [11:0] point_2 = second_inside ? exit_1[12*offset_1 +: 12] : point_1;
  wire        [15:0] start_0 = first_inside ? start_table_0[16*carry_14[3:0] +: 16] : 16'd0;
  wire        [15:0] start_1 = second_inside ? start_table_1[16*offset_1 +: 16] : 16'd0;

  // Take the starts of segments 0 and 1 while their tables hold
  always @(posedge clock_14) begin
    point_2_15 <= point_2;
    start_low_15 <= start_0;
    start_1_15 <= start_1;
  end

  // Cross segments 2 and 3 in cycle 15
  wire signed [11:0] point_2_signed = point_2_15;
  wire               third_inside = (point_2_signed <= LAST_THIRD);
  wire        [3:0]  offset_2 = point_2_15[3:0] + 4'd11;
  wire        [11:0] point_3 = third_inside ? exit_2[12*offset_2 +: 12] : point_2_15;
  wire               fourth_inside = point_3[11];
  wire        [3:0]  offset_3 = point_3[3:0] + 4'd11;
  wire        [15:0] start_2 = third_inside ? start_table_2[16*offset_2 +: 16] : 16'd0;
  wire        [10:0] start_3 = fourth_inside ? start_table_3[11*offset_3 +: 11] : 11'd0;

  assign carry_out_15 = fourth_inside ? exit_3[12*offset_3 +: 11] : point_3[10:0];

  // Take the starts of segments 2 and 3 while their tables hold
  always @(posedge clock_15) begin
    carry_out_16 <= carry_out_15;
    start_middle_16 <= {start_2, start_1_15};
    start_high_16 <= start_3;
  end

  // Delay the starts of segment 0 to the others
  always @(posedge clock_16) begin
    start_low_17 <= start_low_15;
  end

  // Keep the starts for the actions
  always @(posedge clock_17) begin
    start_18 <= {start_high_16, start_middle_16, start_low_17};
    carry_nonzero_18 <= (carry_out_16 != 11'd0);
  end

  assign start_low_18 = start_18[31:0];

  always @(posedge clock_19) begin
    start_high_20 <= start_18[58:32];
    carry_nonzero_20 <= carry_nonzero_18;
  end

endmodule
