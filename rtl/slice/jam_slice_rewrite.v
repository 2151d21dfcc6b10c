// Rewrite of the delayed halves

module jam_slice_rewrite #(
  parameter RULES = 4
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire [255:0] delayed,
  input  wire         stage_first,
  input  wire         stage_second,
  input  wire         rewrite_load,
  input  wire [44:0]  fix,
  input  wire         act_valid,
  input  wire         act_half,
  input  wire         act_rewrite,
  input  wire [15:0]  act_op,
  input  wire [39:0]  act_rule,
  input  wire         cfg_valid,
  input  wire         cfg_version,
  input  wire [3:0]   cfg_rule,
  input  wire         cfg_field,
  input  wire [31:0]  cfg_data,
  output wire [255:0] rewritten,
  output wire         rewritten_half
);

  localparam [1:0] OP_REPLACE = 2'd1;
  localparam [1:0] OP_NULL = 2'd2;

  reg          act_valid_q;
  reg          act_half_q;
  reg          act_rewrite_q;
  reg  [15:0]  act_op_q;
  reg  [39:0]  act_rule_q;
  wire [255:0] value;
  wire [255:0] mask;
  wire [255:0] correction;
  wire         apply;
  wire         rewrite;
  wire [255:0] result;

  // Action input register
  always @(posedge clk) begin
    if (reset) begin
      act_valid_q <= 1'b0;
    end else begin
      act_valid_q <= act_valid;
    end
  end

  always @(posedge clk) begin
    act_half_q <= act_half;
    act_rewrite_q <= act_rewrite;
    act_op_q <= act_op;
    act_rule_q <= act_rule;
  end

  // Look up the replace values
  jam_slice_replace_table #(
    .RULES(RULES)
  ) u_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_version(cfg_version),
    .cfg_rule(cfg_rule),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .read_rule(act_rule_q),
    .read_value(value),
    .read_mask(mask)
  );

  // Rebuild the corrections of the half
  genvar codeword;
  genvar dw;
  genvar lane;
  generate
    for (dw = 0; dw < 8; dw = dw + 1) begin : g_correct_dw
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_correct_lane
        localparam [4:0] PLACE = 4*dw + lane;
        wire [23:0] hit_magnitude;
        for (codeword = 0; codeword < 3; codeword = codeword + 1) begin : g_codeword
          wire [14:0] located = fix[15*codeword +: 15];
          wire        hit = located[14] & (located[13] == act_half_q) & (located[12:8] == PLACE);
          assign hit_magnitude[8*codeword +: 8] = hit ? located[7:0] : 8'h00;
        end
        assign correction[32*dw + 8*(3-lane) +: 8] = hit_magnitude[7:0] | hit_magnitude[15:8] | hit_magnitude[23:16];
      end
    end
  endgenerate

  // Actions count only for the half that is here
  assign apply = act_valid_q & (act_half_q ? stage_second : stage_first);
  assign rewrite = apply & act_rewrite_q;

  // Keep, replace or null each DW of a rewritten half
  generate
    for (dw = 0; dw < 8; dw = dw + 1) begin : g_dw
      wire [31:0] raw = delayed[32*dw +: 32];
      wire [31:0] corrected = raw ^ correction[32*dw +: 32];
      wire [31:0] replaced = (corrected & ~mask[32*dw +: 32]) | (value[32*dw +: 32] & mask[32*dw +: 32]);
      wire [1:0]  op = act_op_q[2*dw +: 2];
      wire [31:0] acted = (op == OP_NULL) ? 32'd0 : (op == OP_REPLACE) ? replaced : corrected;
      assign result[32*dw +: 32] = rewrite ? acted : raw;
    end
  endgenerate

  jam_slice_stage #(
    .WIDTH(257)
  ) u_rewritten (
    .clk(clk),
    .scan_en(scan_en),
    .load(rewrite_load),
    .d({rewrite, result}),
    .q({rewritten_half, rewritten})
  );

endmodule
