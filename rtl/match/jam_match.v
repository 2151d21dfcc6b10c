// Match partition

module jam_match #(
  parameter RULES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hdr0_valid,
  input  wire         hdr0_half,
  input  wire         hdr0_sds,
  input  wire [255:0] hdr0_data,
  input  wire         hdr1_valid,
  input  wire         hdr1_half,
  input  wire         hdr1_sds,
  input  wire [255:0] hdr1_data,
  input  wire         hdr2_valid,
  input  wire         hdr2_half,
  input  wire         hdr2_sds,
  input  wire [255:0] hdr2_data,
  input  wire         hdr3_valid,
  input  wire         hdr3_half,
  input  wire         hdr3_sds,
  input  wire [255:0] hdr3_data,
  input  wire         crc_ok,
  input  wire         lock,
  output wire         act0_valid,
  output wire         act0_half,
  output wire         act0_rewrite,
  output wire [15:0]  act0_op,
  output wire [39:0]  act0_rule,
  output wire         act1_valid,
  output wire         act1_half,
  output wire         act1_rewrite,
  output wire [15:0]  act1_op,
  output wire [39:0]  act1_rule,
  output wire         act2_valid,
  output wire         act2_half,
  output wire         act2_rewrite,
  output wire [15:0]  act2_op,
  output wire [39:0]  act2_rule,
  output wire         act3_valid,
  output wire         act3_half,
  output wire         act3_rewrite,
  output wire [15:0]  act3_op,
  output wire [39:0]  act3_rule,
  output wire         cfg_valid,
  output wire         cfg_version,
  output wire [3:0]   cfg_rule,
  output wire         cfg_field,
  output wire [31:0]  cfg_data,
  output wire [15:0]  evt_trig,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  localparam GOOD = 0;
  localparam FRAMED = 2;
  localparam REWRITE_LOGGED = 3;
  localparam ADVANCE = 7;
  localparam APPLY = 8;

  // Pass scan through, stitched after placement
  assign scan_out = scan_in;

  // Register the reset at the pin
  reg reset_pin_n;

  always @(posedge clk) begin
    reset_pin_n <= rst_n;
  end

  // Test mode holds the internal reset off, so that scan alone controls the flops
  wire reset = ~reset_pin_n & ~test_mode;

  // Register the inputs
  reg  [1023:0] header_data;
  reg           crc_ok_15;

  always @(posedge clk) begin
    header_data <= {hdr3_data, hdr2_data, hdr1_data, hdr0_data};
    crc_ok_15 <= crc_ok;
  end

  // Shift the lock from cycle 11 to 15 in every cycle, so that each stage holds the lock of its own
  // flit. A spanning header takes the next flit's lock from whichever stage that flit has reached.
  reg  [15:11]  lock_chain;

  always @(posedge clk) begin
    lock_chain <= {lock_chain[14:11], lock};
  end

  // Register the markers of each edge on its own. The header pins sit on the west and east edges,
  // and the input budget leaves no time to cross the partition before the register.
  reg           west_first;
  reg           east_first;
  reg           west_any;
  reg           east_any;
  reg           west_sds;
  reg           east_sds;

  always @(posedge clk) begin
    if (reset) begin
      west_first <= 1'b0;
      east_first <= 1'b0;
      west_any <= 1'b0;
      east_any <= 1'b0;
    end else begin
      west_first <= hdr0_valid & hdr1_valid & ~(hdr0_half | hdr1_half);
      east_first <= hdr2_valid & hdr3_valid & ~(hdr2_half | hdr3_half);
      west_any <= (hdr0_valid & ~hdr0_half) | (hdr1_valid & ~hdr1_half);
      east_any <= (hdr2_valid & ~hdr2_half) | (hdr3_valid & ~hdr3_half);
    end
  end

  always @(posedge clk) begin
    west_sds <= hdr0_sds | hdr1_sds;
    east_sds <= hdr2_sds | hdr3_sds;
  end

  wire header_first = west_first & east_first;
  wire header_any = west_any | east_any;
  wire header_sds = west_sds | east_sds;

  // Note whether a flit has started since reset, in any group
  reg seen;

  always @(posedge clk) begin
    if (reset) begin
      seen <= 1'b0;
    end else if (header_any) begin
      seen <= 1'b1;
    end
  end

  // Reorder each half, slice g carries flit DWs 4k+g
  wire [1023:0] header_words;

  genvar word;
  generate
    for (word = 0; word < 32; word = word + 1) begin : order
      assign header_words[32*word +: 32] = header_data[256*(word % 4) + 32*(word / 4) +: 32];
    end
  endgenerate

  // Take the sequence number from flit DW 59 bits [25:16] in cycle 11
  wire [9:0] header_number = header_words[32*27+16 +: 10];

  // Track flits, valid[k] marks a flit in cycle k
  reg  [21:11] valid_chain;
  wire [21:10] valid = {valid_chain, header_first};

  always @(posedge clk) begin
    if (reset) begin
      valid_chain <= 11'd0;
    end else begin
      valid_chain <= valid[20:10];
    end
  end

  // Copy the cycle 17 valid for every four DWs that the lanes select, so that the select needs no
  // buffer tree across the partition
  reg  [9:0]  group_select;

  genvar lane_copy;
  generate
    for (lane_copy = 0; lane_copy < 10; lane_copy = lane_copy + 1) begin : group_copies
      (* keep *)
      always @(posedge clk) begin
        if (reset) begin
          group_select[lane_copy] <= 1'b0;
        end else begin
          group_select[lane_copy] <= valid[16];
        end
      end
    end
  endgenerate

  // Gate each pipeline stage
  wire [19:10] stage_clock;
  wire         lane_clock;
  wire         compare_clock;
  wire         output_clock;

  genvar stage;
  generate
    for (stage = 10; stage < 20; stage = stage + 1) begin : stages
      jam_clock_gate u_gate (
        .clk(clk),
        .enable(valid[stage]),
        .scan_en(scan_en),
        .gated_clk(stage_clock[stage])
      );
    end
  endgenerate

  // Gate the registers that serve two cycles of a flit
  jam_clock_gate u_lane_gate (
    .clk(clk),
    .enable(valid[16] | valid[17]),
    .scan_en(scan_en),
    .gated_clk(lane_clock)
  );

  jam_clock_gate u_compare_gate (
    .clk(clk),
    .enable(valid[17] | valid[18]),
    .scan_en(scan_en),
    .gated_clk(compare_clock)
  );

  jam_clock_gate u_output_gate (
    .clk(clk),
    .enable(valid[19] | valid[20] | reset),
    .scan_en(scan_en),
    .gated_clk(output_clock)
  );

  // Hold the TLP DWs for the lanes. Alternate stages are held inverted, because the library's flops
  // have only an inverted output and a plain chain of them needs an inverter behind every flop.
  reg  [1023:0] low_inverted_11;
  reg  [1023:0] low_13;
  reg  [1023:0] low_inverted_15;
  reg  [863:0]  high_inverted_12;
  reg  [863:0]  high_14;
  reg  [863:0]  high_inverted_16;
  reg  [9:0]    number_12;
  reg  [9:0]    number_14;
  reg  [9:0]    number_16;
  reg           sds_11;
  reg           first_11;
  reg           stream_start_12;

  // Give every reader the DWs as received
  wire [1023:0] low_11 = ~low_inverted_11;
  wire [1023:0] low_15 = ~low_inverted_15;
  wire [863:0]  high_12 = ~high_inverted_12;
  wire [863:0]  high_16 = ~high_inverted_16;

  always @(posedge stage_clock[10]) begin
    low_inverted_11 <= ~header_words;
    sds_11 <= header_sds;
    first_11 <= ~seen;
  end

  // Only the first flit after reset may start from carry 0 at its data stream marker
  always @(posedge stage_clock[11]) begin
    high_inverted_12 <= ~header_words[863:0];
    number_12 <= header_number;
    stream_start_12 <= first_11 & (sds_11 | header_sds);
  end

  always @(posedge stage_clock[12]) begin
    low_13 <= low_11;
  end

  always @(posedge stage_clock[13]) begin
    high_14 <= high_12;
    number_14 <= number_12;
  end

  always @(posedge stage_clock[14]) begin
    low_inverted_15 <= ~low_13;
  end

  always @(posedge stage_clock[15]) begin
    high_inverted_16 <= ~high_14;
    number_16 <= number_14;
  end

  // Connect the units
  wire [10:0]          carry_next_13;
  wire [10:0]          carry_14;
  wire [10:0]          carry_out_15;
  wire [15:0]          start_low_15;
  wire [31:0]          start_middle_16;
  wire [10:0]          start_high_16;
  wire [31:0]          start_low_18;
  wire [26:0]          start_high_20;
  wire                 carry_nonzero_20;
  wire                 advance_15;
  wire [9:0]           status_16;
  wire [9:0]           status_18;
  wire [9:0]           status_20;
  wire                 version_next_16;
  wire                 version_18;
  wire                 version_20;
  wire                 span_logged_hit_18;
  wire [3:0]           span_logged_rule_18;
  wire                 null_in_19;
  wire [11:0]          replace_in_19;
  wire                 log_write_enable;
  wire [9:0]           log_write_number;
  wire [31:0]          log_write_data;
  wire [127:0]         log_read_data;
  wire                 version_live_16;
  wire                 span_hit_19;
  wire [3:0]           span_rule_19;
  wire                 null_out_20;
  wire [11:0]          replace_out_20;
  wire [RULES*128-1:0] rule_ones;
  wire [RULES*128-1:0] rule_zeros;
  wire [RULES*12-1:0]  rule_controls;
  wire [10:0]          message;
  wire [21:0]          message_kind;
  wire [43:0]          message_rule;
  wire [43:0]          message_field;
  wire [351:0]         message_data;
  wire [252:0]         first_results;
  wire [11:0]          first_triggers;
  wire [206:0]         second_results;
  wire [11:0]          second_triggers;
  wire                 second_effective_19;
  wire                 span_unmatched_20;
  wire                 rule_write_enable;
  wire                 rule_write_version;
  wire [3:0]           rule_write_rule;
  wire [3:0]           rule_write_field;
  wire [31:0]          rule_write_data;
  wire                 refused_19;
  wire [3:0]           act_valid;
  wire [3:0]           act_half;
  wire [3:0]           act_rewrite;
  wire [63:0]          act_op;
  wire [159:0]         act_rule;

  jam_match_tracker u_tracker (
    .clock_10(stage_clock[10]),
    .clock_11(stage_clock[11]),
    .clock_12(stage_clock[12]),
    .clock_13(stage_clock[13]),
    .clock_14(stage_clock[14]),
    .clock_15(stage_clock[15]),
    .clock_16(stage_clock[16]),
    .clock_17(stage_clock[17]),
    .clock_19(stage_clock[19]),
    .header_words(header_words),
    .low_11(low_11),
    .low_13(low_13),
    .high_12(high_12),
    .high_14(high_14),
    .carry_next_13(carry_next_13),
    .carry_14(carry_14),
    .carry_out_15(carry_out_15),
    .start_low_15(start_low_15),
    .start_middle_16(start_middle_16),
    .start_high_16(start_high_16),
    .start_low_18(start_low_18),
    .start_high_20(start_high_20),
    .carry_nonzero_20(carry_nonzero_20)
  );

  jam_match_replay u_replay (
    .clk(clk),
    .reset(reset),
    .clock_12(stage_clock[12]),
    .clock_13(stage_clock[13]),
    .clock_15(stage_clock[15]),
    .clock_16(stage_clock[16]),
    .clock_17(stage_clock[17]),
    .clock_19(stage_clock[19]),
    .valid(valid[21:14]),
    .number_12(number_12),
    .stream_start_12(stream_start_12),
    .crc_ok_15(crc_ok_15),
    .lock_15(lock_chain[15]),
    .stored_12(log_read_data),
    .carry_in_14(carry_14),
    .carry_out_15(carry_out_15),
    .version_live_16(version_live_16),
    .span_hit_19(span_hit_19),
    .span_rule_19(span_rule_19),
    .null_out_20(null_out_20),
    .replace_out_20(replace_out_20),
    .carry_next_13(carry_next_13),
    .advance_15(advance_15),
    .status_16(status_16),
    .status_18(status_18),
    .status_20(status_20),
    .version_next_16(version_next_16),
    .version_18(version_18),
    .version_20(version_20),
    .span_logged_hit_18(span_logged_hit_18),
    .span_logged_rule_18(span_logged_rule_18),
    .null_in_19(null_in_19),
    .replace_in_19(replace_in_19),
    .write_enable_20(log_write_enable),
    .write_number_20(log_write_number),
    .write_data_20(log_write_data)
  );

  // Read the record in cycle 11, straight from the input register
  jam_match_log u_log (
    .clk(clk),
    .reset(reset),
    .read_enable(valid[11]),
    .read_number(header_number),
    .write_enable(log_write_enable),
    .write_number(log_write_number),
    .write_data(log_write_data),
    .read_data(log_read_data)
  );

  jam_match_rules #(
    .RULES(RULES)
  ) u_rules (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_enable(rule_write_enable),
    .write_version(rule_write_version),
    .write_rule(rule_write_rule),
    .write_field(rule_write_field),
    .write_data(rule_write_data),
    .clock_version(stage_clock[16]),
    .version_next(version_next_16),
    .ones(rule_ones),
    .zeros(rule_zeros),
    .controls(rule_controls)
  );

  jam_match_lanes #(
    .RULES(RULES)
  ) u_lanes (
    .clock_lanes(lane_clock),
    .clock_compare(compare_clock),
    .clock_18(stage_clock[18]),
    .clock_19(stage_clock[19]),
    .group_one(group_select),
    .valid(valid[15:11]),
    .lock(lock_chain),
    .low_15(low_15),
    .high_16(high_16),
    .next_13(low_13[95:0]),
    .next_11(low_11[95:0]),
    .next_number_14(number_14),
    .next_number_12(number_12),
    .next_number_11(header_number),
    .number_16(number_16),
    .start_low_15(start_low_15),
    .start_middle_16(start_middle_16),
    .start_high_16(start_high_16),
    .framed_16(status_16[FRAMED]),
    .logged_18(status_18[REWRITE_LOGGED]),
    .recorded_hit_18(span_logged_hit_18),
    .recorded_rule_18(span_logged_rule_18),
    .ones(rule_ones),
    .zeros(rule_zeros),
    .controls(rule_controls),
    .message(message),
    .message_kind(message_kind),
    .message_rule(message_rule),
    .message_field(message_field),
    .message_data(message_data),
    .first_results(first_results),
    .first_triggers(first_triggers),
    .second_results(second_results),
    .second_triggers(second_triggers),
    .second_effective_19(second_effective_19),
    .span_hit_19(span_hit_19),
    .span_rule_19(span_rule_19),
    .span_unmatched_20(span_unmatched_20)
  );

  jam_match_config u_config (
    .clk(clk),
    .reset(reset),
    .clock_15(stage_clock[15]),
    .clock_16(stage_clock[16]),
    .clock_17(stage_clock[17]),
    .clock_18(stage_clock[18]),
    .valid(valid[20:18]),
    .advance_15(advance_15),
    .advance_16(valid[16] & status_16[ADVANCE]),
    .apply_18(status_18[APPLY]),
    .message(message),
    .message_kind(message_kind),
    .message_rule(message_rule),
    .message_field(message_field),
    .message_data(message_data),
    .version_live_16(version_live_16),
    .write_enable(rule_write_enable),
    .write_version(rule_write_version),
    .write_rule(rule_write_rule),
    .write_field(rule_write_field),
    .write_data(rule_write_data),
    .refused_19(refused_19),
    .cfg_valid(cfg_valid),
    .cfg_version(cfg_version),
    .cfg_rule(cfg_rule),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data)
  );

  jam_match_actions u_actions (
    .clk(clk),
    .reset(reset),
    .clock_19(stage_clock[19]),
    .clock_output(output_clock),
    .valid(valid[20:19]),
    .start_low_18(start_low_18),
    .start_high_20(start_high_20),
    .first_results(first_results),
    .second_results(second_results),
    .second_effective_19(second_effective_19),
    .null_in_19(null_in_19),
    .replace_in_19(replace_in_19),
    .allowed_19(status_18[GOOD] & status_18[FRAMED]),
    .allowed_20(status_20[GOOD] & status_20[FRAMED]),
    .version_19(version_18),
    .version_20(version_20),
    .carry_nonzero_20(carry_nonzero_20),
    .act_valid(act_valid),
    .act_half(act_half),
    .act_rewrite(act_rewrite),
    .act_op(act_op),
    .act_rule(act_rule),
    .null_out_20(null_out_20),
    .replace_out_20(replace_out_20)
  );

  jam_match_trigger u_trigger (
    .clk(clk),
    .reset(reset),
    .valid_20(valid[20]),
    .status_20(status_20),
    .first_triggers(first_triggers),
    .second_triggers(second_triggers),
    .span_unmatched_20(span_unmatched_20),
    .refused_20(refused_19),
    .evt_trig(evt_trig)
  );

  // Send each slice its own DWs
  assign act0_valid = act_valid[0];
  assign act1_valid = act_valid[1];
  assign act2_valid = act_valid[2];
  assign act3_valid = act_valid[3];
  assign act0_half = act_half[0];
  assign act1_half = act_half[1];
  assign act2_half = act_half[2];
  assign act3_half = act_half[3];
  assign act0_rewrite = act_rewrite[0];
  assign act1_rewrite = act_rewrite[1];
  assign act2_rewrite = act_rewrite[2];
  assign act3_rewrite = act_rewrite[3];
  assign act0_op = act_op[15:0];
  assign act1_op = act_op[31:16];
  assign act2_op = act_op[47:32];
  assign act3_op = act_op[63:48];
  assign act0_rule = act_rule[39:0];
  assign act1_rule = act_rule[79:40];
  assign act2_rule = act_rule[119:80];
  assign act3_rule = act_rule[159:120];

endmodule
