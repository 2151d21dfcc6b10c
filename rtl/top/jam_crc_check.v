// Check-CRC combine

module jam_crc_check (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   check_valid,
  input  wire [255:0] check_crc,
  input  wire         uncorrectable,
  output reg          crc_ok
);

  localparam [31:0] POLY_A = 32'h04C11DB7;
  localparam [31:0] POLY_B = 32'h1EDC6F41;

  genvar g;

  // Capture the slice partials
  wire [3:0]   input_clk;
  wire [255:0] input_crc;
  reg  [3:0]   input_valid;

  always @(posedge clk) begin
    if (!rst_n)
      input_valid <= 4'b0000;
    else
      input_valid <= check_valid;
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_input
      reg [63:0] captured;

      jam_clock_gate u_gate (
        .clk(clk),
        .enable(check_valid[g]),
        .scan_en(scan_en),
        .gated_clk(input_clk[g])
      );

      always @(posedge input_clk[g])
        captured <= check_crc[64 * g +: 64];

      assign input_crc[64 * g +: 64] = captured;
    end
  endgenerate

  wire [31:0] partial_a0 = input_crc[63:32];
  wire [31:0] partial_a1 = input_crc[127:96];
  wire [31:0] partial_a2 = input_crc[191:160];
  wire [31:0] partial_a3 = input_crc[255:224];
  wire [31:0] partial_b0 = input_crc[31:0];
  wire [31:0] partial_b1 = input_crc[95:64];
  wire [31:0] partial_b2 = input_crc[159:128];
  wire [31:0] partial_b3 = input_crc[223:192];
  wire        combine_valid = |input_valid;

  // Fold slices 0 to 2, (P0 x^32 + P1) x^32 + P2
  wire [31:0] shifted_a0;
  wire [31:0] shifted_a1;
  wire [31:0] shifted_b0;
  wire [31:0] shifted_b1;

  jam_crc_multiply #(
    .POLY(POLY_A),
    .SHIFT(32)
  ) u_shift_a0 (
    .data_in(partial_a0),
    .data_out(shifted_a0)
  );

  jam_crc_multiply #(
    .POLY(POLY_A),
    .SHIFT(32)
  ) u_shift_a1 (
    .data_in(shifted_a0 ^ partial_a1),
    .data_out(shifted_a1)
  );

  jam_crc_multiply #(
    .POLY(POLY_B),
    .SHIFT(32)
  ) u_shift_b0 (
    .data_in(partial_b0),
    .data_out(shifted_b0)
  );

  jam_crc_multiply #(
    .POLY(POLY_B),
    .SHIFT(32)
  ) u_shift_b1 (
    .data_in(shifted_b0 ^ partial_b1),
    .data_out(shifted_b1)
  );

  // Register the fold and the last partial
  wire       fold_clk;
  reg        fold_valid;
  reg [31:0] fold_a;
  reg [31:0] fold_b;
  reg [31:0] last_a;
  reg [31:0] last_b;

  jam_clock_gate u_gate_fold (
    .clk(clk),
    .enable(combine_valid),
    .scan_en(scan_en),
    .gated_clk(fold_clk)
  );

  always @(posedge fold_clk) begin
    fold_a <= shifted_a1 ^ partial_a2;
    fold_b <= shifted_b1 ^ partial_b2;
    last_a <= partial_a3;
    last_b <= partial_b3;
  end

  always @(posedge clk) begin
    if (!rst_n)
      fold_valid <= 1'b0;
    else
      fold_valid <= combine_valid;
  end

  // Finish the fold with slice 3
  wire [31:0] shifted_a2;
  wire [31:0] shifted_b2;

  jam_crc_multiply #(
    .POLY(POLY_A),
    .SHIFT(32)
  ) u_shift_a2 (
    .data_in(fold_a),
    .data_out(shifted_a2)
  );

  jam_crc_multiply #(
    .POLY(POLY_B),
    .SHIFT(32)
  ) u_shift_b2 (
    .data_in(fold_b),
    .data_out(shifted_b2)
  );

  wire remainder_zero = (shifted_a2 == last_a) && (shifted_b2 == last_b);

  // Delay the FEC verdict from cycle 7 to the fold
  reg [5:0] uncorrectable_delay;

  always @(posedge clk) begin
    if (!rst_n)
      uncorrectable_delay <= 6'd0;
    else
      uncorrectable_delay <= {uncorrectable_delay[4:0], uncorrectable};
  end

  // Pass when both remainders are zero and every codeword was correctable
  always @(posedge clk) begin
    if (!rst_n)
      crc_ok <= 1'b0;
    else
      crc_ok <= fold_valid && remainder_zero && !uncorrectable_delay[5];
  end

endmodule
