// Action generator

module jam_match_actions (
  input  wire         clk,
  input  wire         reset,
  input  wire         clock_19,
  input  wire         clock_output,
  input  wire [20:19] valid,
  input  wire [31:0]  start_low_18,
  input  wire [26:0]  start_high_20,
  input  wire [252:0] first_results,
  input  wire [206:0] second_results,
  input  wire         second_effective_19,
  input  wire         null_in_19,
  input  wire [11:0]  replace_in_19,
  input  wire         allowed_19,
  input  wire         allowed_20,
  input  wire         version_19,
  input  wire         version_20,
  input  wire         carry_nonzero_20,
  output reg  [3:0]   act_valid,
  output reg  [3:0]   act_half,
  output reg  [3:0]   act_rewrite,
  output reg  [63:0]  act_op,
  output reg  [159:0] act_rule,
  output wire         null_out_20,
  output wire [11:0]  replace_out_20
);

  localparam [1:0] REPLACE = 2'd1;
  localparam [1:0] NULL = 2'd2;

  // Each lane result holds, from bit 0, valid, start (6 bits), hit, action (2), rule (4), target DW (7),
  // a flag for a DW changed in this flit and a flag for a target in the next flit
  wire [459:0] results = {second_results, first_results};

  reg          null_31;
  reg          rewrite_20;

  // Act on DWs 0 to 31 in cycle 19
  reg [31:0]  set_low;
  reg [31:0]  value_low;
  reg [31:0]  null_low;
  reg [31:0]  replace_low;
  reg [159:0] rule_low;
  reg         changed_low;
  integer     dw;
  integer     step;
  integer     lane;

  always @(*) begin
    set_low = start_low_18;
    value_low = 32'd0;
    for (dw = 0; dw < 32; dw = dw + 1) begin
      lane = dw / 3;
      value_low[dw] = results[23*lane] & (results[23*lane+1 +: 6] == dw[5:0]) & results[23*lane+7] & (results[23*lane+8 +: 2] == NULL);
    end

    // Spread each null to the next start
    for (step = 1; step < 32; step = step * 2) begin
      for (dw = 31; dw >= 0; dw = dw - 1) begin
        if (dw >= step) begin
          value_low[dw] = set_low[dw] ? value_low[dw] : value_low[dw - step];
          set_low[dw] = set_low[dw] | set_low[dw - step];
        end
      end
    end
    for (dw = 0; dw < 32; dw = dw + 1) begin
      null_low[dw] = set_low[dw] ? value_low[dw] : null_in_19;
    end

    // Mark the replace targets
    replace_low = 32'd0;
    rule_low = 160'd0;
    for (dw = 0; dw < 32; dw = dw + 1) begin
      if (replace_in_19[0] && replace_in_19[11:6] == dw[5:0]) begin
        replace_low[dw] = 1'b1;
        rule_low[5*dw +: 5] = replace_in_19[5:1];
      end
      for (lane = 0; lane < 11; lane = lane + 1) begin
        if (3 * lane <= dw && dw <= 3 * lane + 17) begin
          if (results[23*lane+21] && results[23*lane+8 +: 2] == REPLACE && results[23*lane+14 +: 7] == dw[6:0]) begin
            replace_low[dw] = 1'b1;
            rule_low[5*dw +: 5] = rule_low[5*dw +: 5] | {version_19, results[23*lane+10 +: 4]};
          end
        end
      end
    end

    changed_low = null_in_19 | replace_in_19[0] | second_effective_19;
    for (lane = 0; lane < 11; lane = lane + 1) begin
      changed_low = changed_low | results[23*lane+21];
    end
  end

  always @(posedge clock_19) begin
    null_31 <= null_low[31];
    rewrite_20 <= allowed_19 & changed_low;
  end

  // Act on DWs 32 to 58 in cycle 20
  reg [26:0]  set_high;
  reg [26:0]  value_high;
  reg [26:0]  null_high;
  reg [26:0]  replace_high;
  reg [134:0] rule_high;
  reg [11:0]  carried;
  integer     high_dw;
  integer     high_step;
  integer     high_lane;
  integer     flit_index;

  always @(*) begin
    set_high = start_high_20;
    value_high = 27'd0;
    for (high_dw = 0; high_dw < 27; high_dw = high_dw + 1) begin
      flit_index = high_dw + 32;
      high_lane = flit_index / 3;
      value_high[high_dw] = results[23*high_lane] & (results[23*high_lane+1 +: 6] == flit_index[5:0]) & results[23*high_lane+7] & (results[23*high_lane+8 +: 2] == NULL);
    end

    for (high_step = 1; high_step < 32; high_step = high_step * 2) begin
      for (high_dw = 26; high_dw >= 0; high_dw = high_dw - 1) begin
        if (high_dw >= high_step) begin
          value_high[high_dw] = set_high[high_dw] ? value_high[high_dw] : value_high[high_dw - high_step];
          set_high[high_dw] = set_high[high_dw] | set_high[high_dw - high_step];
        end
      end
    end
    for (high_dw = 0; high_dw < 27; high_dw = high_dw + 1) begin
      null_high[high_dw] = set_high[high_dw] ? value_high[high_dw] : null_31;
    end

    replace_high = 27'd0;
    rule_high = 135'd0;
    for (high_dw = 0; high_dw < 27; high_dw = high_dw + 1) begin
      for (high_lane = 0; high_lane < 20; high_lane = high_lane + 1) begin
        flit_index = high_dw + 32;
        if (3 * high_lane <= flit_index && flit_index <= 3 * high_lane + 17) begin
          if (results[23*high_lane+21] && results[23*high_lane+8 +: 2] == REPLACE && results[23*high_lane+14 +: 7] == flit_index[6:0]) begin
            replace_high[high_dw] = 1'b1;
            rule_high[5*high_dw +: 5] = rule_high[5*high_dw +: 5] | {version_20, results[23*high_lane+10 +: 4]};
          end
        end
      end
    end

    // Carry a replace into the next flit
    carried = 12'd0;
    for (high_lane = 11; high_lane < 20; high_lane = high_lane + 1) begin
      if (results[23*high_lane+22]) begin
        carried = carried | {results[23*high_lane+14 +: 6] - 6'd59, version_20, results[23*high_lane+10 +: 4], 1'b1};
      end
    end
  end

  assign null_out_20 = null_high[26] & carry_nonzero_20;
  assign replace_out_20 = carried;

  // Map DWs to the slices' halves
  reg [63:0]  op_low;
  reg [159:0] slice_rule_low;
  reg [63:0]  op_high;
  reg [159:0] slice_rule_high;
  integer     slice;
  integer     local_dw;
  integer     flit_dw;

  always @(*) begin
    op_low = 64'd0;
    slice_rule_low = 160'd0;
    op_high = 64'd0;
    slice_rule_high = 160'd0;
    for (slice = 0; slice < 4; slice = slice + 1) begin
      for (local_dw = 0; local_dw < 8; local_dw = local_dw + 1) begin
        flit_dw = 4 * local_dw + slice;
        if (allowed_19 && null_low[flit_dw]) begin
          op_low[16*slice + 2*local_dw +: 2] = NULL;
        end else if (allowed_19 && replace_low[flit_dw]) begin
          op_low[16*slice + 2*local_dw +: 2] = REPLACE;
          slice_rule_low[40*slice + 5*local_dw +: 5] = rule_low[5*flit_dw +: 5];
        end
        if (flit_dw < 27) begin
          if (allowed_20 && null_high[flit_dw]) begin
            op_high[16*slice + 2*local_dw +: 2] = NULL;
          end else if (allowed_20 && replace_high[flit_dw]) begin
            op_high[16*slice + 2*local_dw +: 2] = REPLACE;
            slice_rule_high[40*slice + 5*local_dw +: 5] = rule_high[5*flit_dw +: 5];
          end
        end
      end
    end
  end

  // Register the outputs, half 0 in cycle 20 and half 1 in 21
  always @(posedge clock_output) begin
    if (reset) begin
      act_op <= 64'd0;
      act_rule <= 160'd0;
    end else begin
      act_op <= valid[20] ? op_high : op_low;
      act_rule <= valid[20] ? slice_rule_high : slice_rule_low;
    end
  end

  // Give each slice its own markers, since the slices sit on both sides of the partition
  wire rewrite_next = valid[20] ? rewrite_20 : (allowed_19 & changed_low);

  genvar copy;
  generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : markers
      (* keep *)
      always @(posedge clk) begin
        if (reset) begin
          act_valid[copy] <= 1'b0;
        end else begin
          act_valid[copy] <= valid[19] | valid[20];
        end
      end

      (* keep *)
      always @(posedge clock_output) begin
        if (reset) begin
          act_half[copy] <= 1'b0;
          act_rewrite[copy] <= 1'b0;
        end else begin
          act_half[copy] <= valid[20];
          act_rewrite[copy] <= rewrite_next;
        end
      end
    end
  endgenerate

endmodule
