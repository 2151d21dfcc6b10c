// Rule table, two versions

module jam_match_rules #(
  parameter RULES = 4
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,
  input  wire                 write_enable,
  input  wire                 write_version,
  input  wire [3:0]           write_rule,
  input  wire [3:0]           write_field,
  input  wire [31:0]          write_data,
  input  wire                 clock_version,
  input  wire                 version_next,
  output wire [RULES*128-1:0] ones,
  output wire [RULES*128-1:0] zeros,
  output wire [RULES*12-1:0]  controls
);

  wire [1:0] version_clock;

  reg  [RULES*128-1:0] value_0;
  reg  [RULES*128-1:0] mask_0;
  reg  [RULES*12-1:0]  control_0;
  reg  [RULES*128-1:0] value_1;
  reg  [RULES*128-1:0] mask_1;
  reg  [RULES*12-1:0]  control_1;

  // Gate each version, open for its writes and in reset
  jam_clock_gate u_gate_0 (
    .clk(clk),
    .enable(reset | (write_enable & ~write_version)),
    .scan_en(scan_en),
    .gated_clk(version_clock[0])
  );

  jam_clock_gate u_gate_1 (
    .clk(clk),
    .enable(reset | (write_enable & write_version)),
    .scan_en(scan_en),
    .gated_clk(version_clock[1])
  );

  // Clear through the write data, so that each register takes only its own field's select
  wire [31:0] stored_data = reset ? 32'd0 : write_data;

  // Store fields 0 to 3 value, 4 to 7 mask and 8 control
  genvar rule;
  genvar word;
  generate
    for (rule = 0; rule < RULES; rule = rule + 1) begin : entries
      wire hit = write_enable & (write_rule == rule);

      for (word = 0; word < 4; word = word + 1) begin : words
        wire value_select = reset | (hit & (write_field == word));
        wire mask_select = reset | (hit & (write_field == word + 4));

        always @(posedge version_clock[0]) begin
          if (value_select) begin
            value_0[128*rule + 32*word +: 32] <= stored_data;
          end
          if (mask_select) begin
            mask_0[128*rule + 32*word +: 32] <= stored_data;
          end
        end

        always @(posedge version_clock[1]) begin
          if (value_select) begin
            value_1[128*rule + 32*word +: 32] <= stored_data;
          end
          if (mask_select) begin
            mask_1[128*rule + 32*word +: 32] <= stored_data;
          end
        end
      end

      // Reset clears every field, so every rule is invalid
      wire control_select = reset | (hit & (write_field == 4'd8));

      always @(posedge version_clock[0]) begin
        if (control_select) begin
          control_0[12*rule +: 12] <= stored_data[11:0];
        end
      end

      always @(posedge version_clock[1]) begin
        if (control_select) begin
          control_1[12*rule +: 12] <= stored_data[11:0];
        end
      end
    end
  endgenerate

  // Hold the flit's version twice for each rule, one copy for the value and one for the mask and
  // control, so that no select drives more than one rule's fields
  reg  [2*RULES-1:0] version;

  genvar copy;
  generate
    for (copy = 0; copy < 2 * RULES; copy = copy + 1) begin : version_copies
      (* keep *)
      always @(posedge clock_version) begin
        version[copy] <= version_next;
      end
    end
  endgenerate

  // Select the flit's version as the bits that must be one and must be zero
  wire [RULES*128-1:0] value;
  wire [RULES*128-1:0] mask;

  generate
    for (rule = 0; rule < RULES; rule = rule + 1) begin : select
      assign value[128*rule +: 128] = version[2*rule] ? value_1[128*rule +: 128] : value_0[128*rule +: 128];
      assign mask[128*rule +: 128] = version[2*rule+1] ? mask_1[128*rule +: 128] : mask_0[128*rule +: 128];
      assign controls[12*rule +: 12] = version[2*rule+1] ? control_1[12*rule +: 12] : control_0[12*rule +: 12];
    end
  endgenerate

  assign ones = value & mask;
  assign zeros = ~value & mask;

endmodule
