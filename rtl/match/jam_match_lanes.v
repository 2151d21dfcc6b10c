// Compare lanes

module jam_match_lanes #(
  parameter RULES = 4
) (
  input  wire                 clock_lanes,
  input  wire                 clock_compare,
  input  wire                 clock_18,
  input  wire                 clock_19,
  input  wire [9:0]           group_one,
  input  wire [15:11]         valid,
  input  wire [15:11]         lock,
  input  wire [1023:0]        low_15,
  input  wire [863:0]         high_16,
  input  wire [95:0]          next_13,
  input  wire [95:0]          next_11,
  input  wire [9:0]           next_number_14,
  input  wire [9:0]           next_number_12,
  input  wire [9:0]           next_number_11,
  input  wire [9:0]           number_16,
  input  wire [15:0]          start_low_15,
  input  wire [31:0]          start_middle_16,
  input  wire [10:0]          start_high_16,
  input  wire                 framed_16,
  input  wire                 logged_18,
  input  wire                 recorded_hit_18,
  input  wire [3:0]           recorded_rule_18,
  input  wire [RULES*128-1:0] ones,
  input  wire [RULES*128-1:0] zeros,
  input  wire [RULES*12-1:0]  controls,
  output wire [10:0]          message,
  output wire [21:0]          message_kind,
  output wire [43:0]          message_rule,
  output wire [43:0]          message_field,
  output wire [351:0]         message_data,
  output reg  [252:0]         first_results,
  output reg  [11:0]          first_triggers,
  output reg  [206:0]         second_results,
  output reg  [11:0]          second_triggers,
  output wire                 second_effective_19,
  output wire                 span_hit_19,
  output wire [3:0]           span_rule_19,
  output reg                  span_unmatched_20
);

  localparam LANES = 11;
  localparam integer RULE_COUNT = RULES;
  localparam [4:0] RULE_LIMIT = RULE_COUNT[4:0];
  localparam [1:0] REFUSED = 2'd0;
  localparam [1:0] WRITE = 2'd1;
  localparam [1:0] COMMIT = 2'd2;
  localparam [1:0] REPLACE = 2'd1;

  // Lane registers, triples 0 to 10 from cycle 16 and 11 to 19 from cycle 17
  reg  [LANES-1:0]       lane_valid;
  reg  [6*LANES-1:0]     lane_position;
  reg  [128*LANES-1:0]   lane_header;
  reg  [32*LANES-1:0]    lane_data;
  reg  [LANES-1:0]       lane_message;
  reg  [2*LANES-1:0]     lane_kind;
  reg  [LANES-1:0]       lane_spanning;
  reg  [LANES-1:0]       lane_tail;

  // Compare registers
  reg  [RULES*LANES-1:0] compare_hit;
  reg  [RULES*LANES-1:0] compare_effective;
  reg  [16*LANES-1:0]    compare_beyond;
  reg  [6*LANES-1:0]     compare_position;
  reg  [LANES-1:0]       compare_valid;
  reg  [LANES-1:0]       compare_spanning;
  reg  [RULES*12-1:0]    compare_controls;
  reg                    compare_unmatched;

  // Find the next flit for a header that spans. It is the oldest flit after this one that all four
  // groups started, which the slices took or which has a lock of 0. It counts only when locked.
  wire [15:11] present = valid | ~lock;
  wire         next_at_15 = present[15];
  wire         next_at_14 = ~present[15] & present[14];
  wire         next_at_13 = ~present[15] & ~present[14] & present[13];
  wire         next_at_12 = ~present[15] & ~present[14] & ~present[13] & present[12];
  wire         next_at_11 = ~present[15] & ~present[14] & ~present[13] & ~present[12] & present[11];
  wire [95:0]  tail_words = next_at_15 ? low_15[95:0] :
                            ((next_at_14 | next_at_13) ? next_13 :
                            ((next_at_12 | next_at_11) ? next_11 : 96'd0));
  wire [9:0]   tail_number = (next_at_15 | next_at_14) ? next_number_14 :
                             ((next_at_13 | next_at_12) ? next_number_12 : next_number_11);
  wire         tail_locked = (next_at_15 & lock[15]) | (next_at_14 & lock[14]) | (next_at_13 & lock[13]) |
                             (next_at_12 & lock[12]) | (next_at_11 & lock[11]);
  wire         tail_ok = tail_locked & (tail_number == number_16 + 10'd1);

  // Pad the DWs for the windows of unused lanes
  wire [32*70-1:0] words = {256'd0, tail_words, high_16, low_15};
  // Clear the starts past DW 58, so that lanes 9 and 10 stay empty for triples 20 and 21
  wire [65:0]      flit_starts = {7'd0, start_high_16, start_middle_16, start_low_15};

  // Take valid, action and target of every rule
  wire [RULES*7-1:0] compare_controls_in;

  genvar lane;
  genvar entry;
  genvar dw;
  generate
    for (entry = 0; entry < RULES; entry = entry + 1) begin : rule_fields
      assign compare_controls_in[7*entry +: 7] = controls[12*entry +: 7];
    end
  endgenerate

  // Select the DWs of this cycle's triples, four DWs on each copy of the select. Neighbouring lanes
  // share the selected DWs, since their windows overlap.
  wire [32*37-1:0] chosen_words;
  wire [32:0]      chosen_starts;

  generate
    for (dw = 0; dw < 37; dw = dw + 1) begin : choose
      assign chosen_words[32*dw +: 32] = group_one[dw / 4] ? words[32*(dw+33) +: 32] : words[32*dw +: 32];
      if (dw < 33) begin : starts
        assign chosen_starts[dw] = group_one[dw / 4] ? flit_starts[dw+33] : flit_starts[dw];
      end
    end
  endgenerate

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : capture
      wire            second = group_one[(3 * lane) / 4];
      wire    [223:0] window = chosen_words[32*3*lane +: 224];
      wire    [2:0]   window_starts = chosen_starts[3*lane +: 3];
      wire    [5:0]   base = second ? (6'd33 + 6'd3 * lane) : (6'd3 * lane);
      reg     [127:0] header;
      reg     [31:0]  data;
      reg     [5:0]   position;
      reg             found;
      integer         slot;

      // Take the TLP that starts in the triple
      always @(*) begin
        header = 128'd0;
        data = 32'd0;
        position = 6'd0;
        found = 1'b0;
        for (slot = 0; slot < 3; slot = slot + 1) begin
          if (framed_16 && window_starts[slot] && (window[32*slot+24 +: 8] != 8'h00)) begin
            header = header | window[32*slot +: 128];
            data = data | window[32*slot+128 +: 32];
            position = position | (base + slot[5:0]);
            found = 1'b1;
          end
        end
      end

      // Recognise configuration messages
      wire       opening = (header[31:24] == 8'h74) & (header[9:0] == 10'd1);
      wire       labelled = (header[39:32] == 8'h7F) & (header[95:64] == 32'h4A414D31) & ((position <= 6'd56) | tail_ok);
      wire       spans = (position >= 6'd55);
      wire [3:0] operation = header[127:124];
      wire       write_ok = (operation == 4'd1) & ({1'b0, header[123:120]} < RULE_LIMIT) & (header[119:116] <= 4'd10);
      wire [1:0] kind = spans ? REFUSED : (write_ok ? WRITE : ((operation == 4'd2) ? COMMIT : REFUSED));

      always @(posedge clock_lanes) begin
        lane_valid[lane] <= found;
        lane_position[6*lane +: 6] <= position;
        lane_header[128*lane +: 128] <= header;
        lane_data[32*lane +: 32] <= data;
        lane_message[lane] <= found & opening & labelled;
        lane_kind[2*lane +: 2] <= kind;
        lane_spanning[lane] <= second & (position >= 6'd56);
        lane_tail[lane] <= tail_ok;
      end

      assign message[lane] = lane_message[lane];
      assign message_kind[2*lane +: 2] = lane_kind[2*lane +: 2];
      assign message_rule[4*lane +: 4] = lane_header[128*lane+120 +: 4];
      assign message_field[4*lane +: 4] = lane_header[128*lane+116 +: 4];
      assign message_data[32*lane +: 32] = lane_data[32*lane +: 32];

      // Compare, except that a logged replay takes a spanning header's result from its record
      wire             spanning = lane_spanning[lane];
      wire [RULES-1:0] hit;
      wire [RULES-1:0] effective;
      wire [15:0]      beyond;

      jam_match_compare #(
        .RULES(RULES)
      ) u_compare (
        .header(lane_header[128*lane +: 128]),
        .enable(lane_valid[lane] & ~(spanning & (~lane_tail[lane] | logged_18))),
        .position(lane_position[6*lane +: 6]),
        .forced(spanning & logged_18 & recorded_hit_18),
        .forced_rule(recorded_rule_18),
        .ones(ones),
        .zeros(zeros),
        .controls(compare_controls_in),
        .hit(hit),
        .effective(effective),
        .beyond(beyond)
      );

      always @(posedge clock_compare) begin
        compare_hit[RULES*lane +: RULES] <= hit;
        compare_effective[RULES*lane +: RULES] <= effective;
        compare_beyond[16*lane +: 16] <= beyond;
        compare_position[6*lane +: 6] <= lane_position[6*lane +: 6];
        compare_valid[lane] <= lane_valid[lane];
        compare_spanning[lane] <= spanning;
      end
    end
  endgenerate

  // Keep the flit's controls for the priority stage
  always @(posedge clock_compare) begin
    compare_controls <= controls;
    compare_unmatched <= |(lane_valid & lane_spanning & ~lane_tail) & ~logged_18;
  end

  // Pick the lowest rule that hits
  wire [23*LANES-1:0] results;
  wire [12*LANES-1:0] triggers;
  wire [LANES-1:0]    winner_effective;
  wire [LANES-1:0]    span_hits;
  wire [4*LANES-1:0]  span_rules;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : ranking
      reg     [RULES-1:0] first;
      reg     [11:0]      control;
      reg     [3:0]       rule;
      reg                 taken;
      integer             index;

      always @(*) begin
        first = {RULES{1'b0}};
        control = 12'd0;
        rule = 4'd0;
        taken = 1'b0;
        for (index = 0; index < RULES; index = index + 1) begin
          if (compare_hit[RULES*lane + index] && !taken) begin
            first[index] = 1'b1;
            taken = 1'b1;
          end
        end
        for (index = 0; index < RULES; index = index + 1) begin
          if (first[index]) begin
            control = control | compare_controls[12*index +: 12];
            rule = rule | index[3:0];
          end
        end
      end

      wire [1:0]  action = control[2:1];
      wire [3:0]  target = control[6:3];
      wire        effective = |(first & compare_effective[RULES*lane +: RULES]);
      wire        past = (action == REPLACE) & compare_beyond[16*lane + target];
      wire [5:0]  position = compare_position[6*lane +: 6];
      wire [6:0]  target_position = {1'b0, position} + {3'd0, target};
      wire [11:0] trigger = {11'd0, taken & control[7]} << control[11:8];

      assign results[23*lane +: 23] = {past, effective, target_position, rule, action, taken, position, compare_valid[lane]};
      assign triggers[12*lane +: 12] = trigger;
      assign winner_effective[lane] = effective;
      assign span_hits[lane] = compare_spanning[lane] & taken;
      assign span_rules[4*lane +: 4] = compare_spanning[lane] ? rule : 4'd0;
    end
  endgenerate

  // Collect the trigger bits
  reg     [11:0] trigger_any;
  integer        member;

  always @(*) begin
    trigger_any = 12'd0;
    for (member = 0; member < LANES; member = member + 1) begin
      trigger_any = trigger_any | triggers[12*member +: 12];
    end
  end

  always @(posedge clock_18) begin
    first_results <= results;
    first_triggers <= trigger_any;
  end

  always @(posedge clock_19) begin
    second_results <= results[206:0];
    second_triggers <= trigger_any;
    span_unmatched_20 <= compare_unmatched;
  end

  assign second_effective_19 = |winner_effective;
  assign span_hit_19 = |span_hits;
  // Report the header that spans
  reg     [3:0]  span_rule;

  always @(*) begin
    span_rule = 4'd0;
    for (member = 0; member < LANES; member = member + 1) begin
      span_rule = span_rule | span_rules[4*member +: 4];
    end
  end

  assign span_rule_19 = span_rule;

endmodule
