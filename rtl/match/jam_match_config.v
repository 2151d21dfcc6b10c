// Configuration message decoder

module jam_match_config (
  input  wire         clk,
  input  wire         reset,
  input  wire         clock_15,
  input  wire         clock_16,
  input  wire         clock_17,
  input  wire         clock_18,
  input  wire [20:18] valid,
  input  wire         advance_15,
  input  wire         advance_16,
  input  wire         apply_18,
  input  wire [10:0]  message,
  input  wire [21:0]  message_kind,
  input  wire [43:0]  message_rule,
  input  wire [43:0]  message_field,
  input  wire [351:0] message_data,
  output wire         version_live_16,
  output wire         write_enable,
  output wire         write_version,
  output wire [3:0]   write_rule,
  output wire [3:0]   write_field,
  output wire [31:0]  write_data,
  output reg          refused_19,
  output reg          cfg_valid,
  output reg          cfg_version,
  output reg  [3:0]   cfg_rule,
  output reg          cfg_field,
  output reg  [31:0]  cfg_data
);

  localparam [1:0] WRITE = 2'd1;
  localparam [1:0] COMMIT = 2'd2;

  reg         active;
  reg  [8:0]  lockout;
  reg         allowed_16;
  reg         allowed_17;
  reg         allowed_18;

  // Pick the first two messages in DW order. Each lane learns from the lanes below it whether it
  // holds the first or the second message, so the pick is a flat AND-OR rather than a chain.
  reg [10:0]  one_below;
  reg [10:0]  two_below;
  reg [41:0]  pick_first;
  reg [41:0]  pick_second;
  reg [1:0]   count;
  integer     lane;

  wire [10:0] lowest = message & ~(message - 11'd1);
  wire [10:0] others = message & ~lowest;

  always @(*) begin
    for (lane = 0; lane < 11; lane = lane + 1) begin
      one_below[lane] = |(message & ((11'd1 << lane) - 11'd1));
      two_below[lane] = |(others & ((11'd1 << lane) - 11'd1));
    end
  end

  wire [10:0] first_lane = lowest;
  wire [10:0] second_lane = message & one_below & ~two_below;
  wire        third = |(message & two_below);

  always @(*) begin
    pick_first = 42'd0;
    pick_second = 42'd0;
    for (lane = 0; lane < 11; lane = lane + 1) begin
      pick_first = pick_first | ({42{first_lane[lane]}} & {message_kind[2*lane +: 2], message_rule[4*lane +: 4], message_field[4*lane +: 4], message_data[32*lane +: 32]});
      pick_second = pick_second | ({42{second_lane[lane]}} & {message_kind[2*lane +: 2], message_rule[4*lane +: 4], message_field[4*lane +: 4], message_data[32*lane +: 32]});
    end
    count = third ? 2'd3 : ((|second_lane) ? 2'd2 : ((|first_lane) ? 2'd1 : 2'd0));
  end

  // Keep lanes 0 to 10 from cycle 17
  reg [41:0]  group_first;
  reg [41:0]  group_second;
  reg [1:0]   group_count;

  always @(posedge clock_17) begin
    group_first <= pick_first;
    group_second <= pick_second;
    group_count <= count;
    allowed_18 <= allowed_17;
  end

  // Add lanes 11 to 19 in cycle 18
  wire [41:0] message_1 = (group_count != 2'd0) ? group_first : pick_first;
  wire [41:0] message_2 = group_count[1] ? group_second : ((group_count == 2'd1) ? pick_first : pick_second);
  wire        present_1 = (group_count != 2'd0) | (count != 2'd0);
  wire        present_2 = group_count[1] | ((group_count == 2'd1) & (count != 2'd0)) | count[1];
  wire [2:0]  total = {1'b0, group_count} + {1'b0, count};
  wire        accept = valid[18] & apply_18;
  wire        commit_1 = accept & present_1 & (message_1[41:40] == COMMIT);
  wire        commit_2 = accept & present_2 & (message_2[41:40] == COMMIT);
  wire        write_1 = accept & present_1 & (message_1[41:40] == WRITE) & allowed_18;
  wire        write_2 = accept & present_2 & (message_2[41:40] == WRITE) & allowed_18 & ~commit_1;
  wire        commit_now = commit_1 | commit_2;
  wire        flip = commit_1 ^ commit_2;
  wire        refused = accept & ((total > 3'd2) | (present_1 & ~commit_1 & ~write_1) | (present_2 & ~commit_2 & ~write_2));

  // Give a commit in cycle 18 to the flit now in cycle 16
  assign version_live_16 = active ^ flip;

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (flip) begin
      active <= ~active;
    end
  end

  // Refuse writes for 511 new flits after a commit. New flits already past cycle 15 count at once.
  always @(posedge clk) begin
    if (reset) begin
      lockout <= 9'd0;
    end else if (commit_now) begin
      lockout <= 9'd511 - {8'd0, advance_15} - {8'd0, advance_16};
    end else if (advance_15 & (lockout != 9'd0)) begin
      lockout <= lockout - 9'd1;
    end
  end

  always @(posedge clock_15) begin
    allowed_16 <= (lockout == 9'd0) & ~commit_now;
  end

  always @(posedge clock_16) begin
    allowed_17 <= allowed_16 & ~commit_now;
  end

  // Keep both messages for cycle 19
  reg [39:0]  second_19;
  reg         second_write_19;
  reg [39:0]  first_19;
  reg         first_write_19;
  reg         version_19;

  always @(posedge clock_18) begin
    first_19 <= message_1[39:0];
    first_write_19 <= write_1;
    second_19 <= message_2[39:0];
    second_write_19 <= write_2;
    version_19 <= ~active;
    refused_19 <= refused;
  end

  // Write fields 0 to 8 to the rule table
  wire        second_now = valid[19] & second_write_19;
  wire [39:0] written = valid[18] ? message_1[39:0] : second_19;

  assign write_enable = (write_1 | second_now) & (written[35:32] <= 4'd8);
  assign write_version = ~active;
  assign write_rule = written[39:36];
  assign write_field = written[35:32];
  assign write_data = written[31:0];

  // Send fields 9 and 10 to the slices
  wire        send_first = valid[19] & first_write_19 & (first_19[35:32] >= 4'd9);
  wire        send_second = valid[20] & second_write_19 & (second_19[35:32] >= 4'd9);
  wire [3:0]  sent_rule = valid[19] ? first_19[39:36] : second_19[39:36];
  wire        sent_field = valid[19] ? first_19[33] : second_19[33];
  wire [31:0] sent_data = valid[19] ? first_19[31:0] : second_19[31:0];

  always @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= send_first | send_second;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      cfg_version <= 1'b0;
      cfg_rule <= 4'd0;
      cfg_field <= 1'b0;
      cfg_data <= 32'd0;
    end else if (send_first | send_second) begin
      cfg_version <= version_19;
      cfg_rule <= sent_rule;
      cfg_field <= sent_field;
      cfg_data <= sent_data;
    end
  end

endmodule
