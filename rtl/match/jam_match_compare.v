// Masked header compare of one lane

module jam_match_compare #(
  parameter RULES = 4
) (
  input  wire [127:0]         header,
  input  wire                 enable,
  input  wire [5:0]           position,
  input  wire                 forced,
  input  wire [3:0]           forced_rule,
  input  wire [RULES*128-1:0] ones,
  input  wire [RULES*128-1:0] zeros,
  input  wire [RULES*7-1:0]   controls,
  output wire [RULES-1:0]     hit,
  output wire [RULES-1:0]     effective,
  output wire [15:0]          beyond
);

  localparam [1:0] REPLACE = 2'd1;
  localparam [1:0] NULL = 2'd2;

  // Decode the TLP length
  wire [10:0] payload = header[30] ? {(header[9:0] == 10'd0), header[9:0]} : 11'd0;
  wire [10:0] length = (header[29] ? 11'd4 : 11'd3) + payload;

  // Place each replace target in this flit or the next
  wire [15:0] fits;

  genvar offset;
  generate
    for (offset = 0; offset < 16; offset = offset + 1) begin : targets
      wire in_tlp = (length > offset);
      wire in_flit = ({1'b0, position} + offset <= 58);

      assign fits[offset] = in_tlp & in_flit;
      assign beyond[offset] = in_tlp & ~in_flit;
    end
  endgenerate

  // Compare with every rule
  genvar rule;
  genvar group;
  generate
    for (rule = 0; rule < RULES; rule = rule + 1) begin : rules
      wire        rule_valid = controls[7*rule];
      wire [1:0]  action = controls[7*rule+1 +: 2];
      wire [3:0]  target = controls[7*rule+3 +: 4];
      wire [127:0] mismatch = (header & zeros[128*rule +: 128]) | (~header & ones[128*rule +: 128]);

      // Reduce each group of four DW bits on its own. The floorplan places the DW bits in columns,
      // and the kept group results stop synthesis from joining bits of distant columns in one tree.
      (* keep *)
      wire [7:0]   group_mismatch;

      for (group = 0; group < 8; group = group + 1) begin : groups
        assign group_mismatch[group] = |{mismatch[96+4*group +: 4], mismatch[64+4*group +: 4],
                                         mismatch[32+4*group +: 4], mismatch[4*group +: 4]};
      end

      wire        matched = ~|group_mismatch;

      assign hit[rule] = forced ? (forced_rule == rule) : (enable & rule_valid & matched);
      assign effective[rule] = (action == NULL) | ((action == REPLACE) & fits[target]);
    end
  endgenerate

endmodule
