// Double-buffered replace table

module jam_slice_replace_table #(
  parameter RULES = 4
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         cfg_valid,
  input  wire         cfg_version,
  input  wire [3:0]   cfg_rule,
  input  wire         cfg_field,
  input  wire [31:0]  cfg_data,
  input  wire [39:0]  read_rule,
  output wire [255:0] read_value,
  output wire [255:0] read_mask
);

  function integer index_bits(input integer count);
    begin
      index_bits = 1;
      while ((1 << index_bits) < count) begin
        index_bits = index_bits + 1;
      end
    end
  endfunction

  localparam INDEX_BITS = index_bits(RULES);
  localparam integer RULE_COUNT = RULES;
  localparam [4:0] RULE_LIMIT = RULE_COUNT[4:0];

  reg                  cfg_valid_q;
  reg                  cfg_version_q;
  reg  [3:0]           cfg_rule_q;
  reg                  cfg_field_q;
  reg  [31:0]          cfg_data_q;
  reg  [32*RULES-1:0]  value_0;
  reg  [32*RULES-1:0]  mask_0;
  reg  [32*RULES-1:0]  value_1;
  reg  [32*RULES-1:0]  mask_1;
  wire                 write;
  wire                 version_0_clk;
  wire                 version_1_clk;

  // Configuration input register
  always @(posedge clk) begin
    if (reset) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always @(posedge clk) begin
    cfg_version_q <= cfg_version;
    cfg_rule_q <= cfg_rule;
    cfg_field_q <= cfg_field;
    cfg_data_q <= cfg_data;
  end

  // Writes to rules beyond the table are dropped
  assign write = cfg_valid_q & ({1'b0, cfg_rule_q} < RULE_LIMIT);

  // Version 0, cleared at reset with the gate open
  jam_clock_gate u_gate_0 (
    .clk(clk),
    .enable((write & ~cfg_version_q) | reset),
    .scan_en(scan_en),
    .gated_clk(version_0_clk)
  );

  always @(posedge version_0_clk) begin : write_0
    integer entry;
    if (reset) begin
      value_0 <= {32*RULES{1'b0}};
      mask_0 <= {32*RULES{1'b0}};
    end else begin
      for (entry = 0; entry < RULES; entry = entry + 1) begin
        if (cfg_rule_q == entry[3:0] && !cfg_field_q) begin
          value_0[32*entry +: 32] <= cfg_data_q;
        end
        if (cfg_rule_q == entry[3:0] && cfg_field_q) begin
          mask_0[32*entry +: 32] <= cfg_data_q;
        end
      end
    end
  end

  // Version 1
  jam_clock_gate u_gate_1 (
    .clk(clk),
    .enable((write & cfg_version_q) | reset),
    .scan_en(scan_en),
    .gated_clk(version_1_clk)
  );

  always @(posedge version_1_clk) begin : write_1
    integer entry;
    if (reset) begin
      value_1 <= {32*RULES{1'b0}};
      mask_1 <= {32*RULES{1'b0}};
    end else begin
      for (entry = 0; entry < RULES; entry = entry + 1) begin
        if (cfg_rule_q == entry[3:0] && !cfg_field_q) begin
          value_1[32*entry +: 32] <= cfg_data_q;
        end
        if (cfg_rule_q == entry[3:0] && cfg_field_q) begin
          mask_1[32*entry +: 32] <= cfg_data_q;
        end
      end
    end
  end

  // One read port per DW. A rule beyond the table reads as mask 0, so the
  // DW keeps its value.
  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : g_port
      wire [3:0]            rule = read_rule[5*port +: 4];
      wire                  version = read_rule[5*port + 4];
      wire [INDEX_BITS-1:0] index = rule[INDEX_BITS-1:0];
      wire                  in_table = {1'b0, rule} < RULE_LIMIT;
      wire [31:0]           value = version ? value_1[32*index +: 32] : value_0[32*index +: 32];
      wire [31:0]           mask = version ? mask_1[32*index +: 32] : mask_0[32*index +: 32];
      assign read_value[32*port +: 32] = in_table ? value : 32'd0;
      assign read_mask[32*port +: 32] = in_table ? mask : 32'd0;
    end
  endgenerate

endmodule
