// CRC and parity assembly

module jam_crc_parity (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   partial_valid,
  input  wire [191:0] partial_syndrome,
  input  wire [255:0] partial_crc,
  output wire [127:0] ins_data
);

  localparam [31:0] POLY_A = 32'h04C11DB7;
  localparam [31:0] POLY_B = 32'h1EDC6F41;

  // Multiply two field elements
  function [7:0] gf_times;
    input [7:0] left;
    input [7:0] right;
    reg   [7:0] shifted;
    integer     index;
    begin
      gf_times = 8'h00;
      shifted = left;
      for (index = 0; index < 8; index = index + 1) begin
        if (right[index])
          gf_times = gf_times ^ shifted;
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
      end
    end
  endfunction

  // Raise alpha to a power
  function [7:0] gf_power;
    input integer exponent;
    integer       index;
    begin
      gf_power = 8'h01;
      for (index = 0; index < exponent; index = index + 1)
        gf_power = gf_times(gf_power, 8'h02);
    end
  endfunction

  // Invert a field element as v^254
  function [7:0] gf_inverse;
    input [7:0] value;
    integer     index;
    begin
      gf_inverse = 8'h01;
      for (index = 0; index < 254; index = index + 1)
        gf_inverse = gf_times(gf_inverse, value);
    end
  endfunction

  genvar g;
  genvar c;
  genvar b;

  // Capture the slice partials
  wire [3:0]   input_clk;
  wire [191:0] input_syndrome;
  wire [255:0] input_crc;
  reg  [3:0]   input_valid;

  always @(posedge clk) begin
    if (!rst_n)
      input_valid <= 4'b0000;
    else
      input_valid <= partial_valid;
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_input
      reg [47:0] captured_syndrome;
      reg [63:0] captured_crc;

      jam_clock_gate u_gate (
        .clk(clk),
        .enable(partial_valid[g]),
        .scan_en(scan_en),
        .gated_clk(input_clk[g])
      );

      always @(posedge input_clk[g]) begin
        captured_syndrome <= partial_syndrome[48 * g +: 48];
        captured_crc <= partial_crc[64 * g +: 64];
      end

      assign input_syndrome[48 * g +: 48] = captured_syndrome;
      assign input_crc[64 * g +: 64] = captured_crc;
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

  // Register the fold, the last partial and the syndrome sum
  wire       fold_clk;
  reg        fold_valid;
  reg [31:0] fold_a;
  reg [31:0] fold_b;
  reg [31:0] last_a;
  reg [31:0] last_b;
  reg [47:0] fold_syndrome;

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
    fold_syndrome <= input_syndrome[47:0] ^ input_syndrome[95:48] ^ input_syndrome[143:96] ^ input_syndrome[191:144];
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

  wire       remainder_clk;
  reg        remainder_valid;
  reg [31:0] remainder_a;
  reg [31:0] remainder_b;
  reg [47:0] remainder_syndrome;

  jam_clock_gate u_gate_remainder (
    .clk(clk),
    .enable(fold_valid),
    .scan_en(scan_en),
    .gated_clk(remainder_clk)
  );

  always @(posedge remainder_clk) begin
    remainder_a <= shifted_a2 ^ last_a;
    remainder_b <= shifted_b2 ^ last_b;
    remainder_syndrome <= fold_syndrome;
  end

  always @(posedge clk) begin
    if (!rst_n)
      remainder_valid <= 1'b0;
    else
      remainder_valid <= fold_valid;
  end

  // Scale the remainders from M x^112 back to M x^32 and M x^64
  wire [31:0] crc_a;
  wire [31:0] crc_b;

  jam_crc_multiply #(
    .POLY(POLY_A),
    .SHIFT(-80)
  ) u_unshift_a (
    .data_in(remainder_a),
    .data_out(crc_a)
  );

  jam_crc_multiply #(
    .POLY(POLY_B),
    .SHIFT(-48)
  ) u_unshift_b (
    .data_in(remainder_b),
    .data_out(crc_b)
  );

  // Add the syndrome terms of CRC bytes 242 to 249
  wire [63:0] crc_bytes = {crc_a, crc_b};
  wire [63:0] crc_terms;

  generate
    for (b = 0; b < 8; b = b + 1) begin : gen_crc_byte
      jam_gf_multiply #(
        .FACTOR(gf_power((242 + b) / 3))
      ) u_term (
        .data_in(crc_bytes[63 - 8 * b -: 8]),
        .data_out(crc_terms[63 - 8 * b -: 8])
      );
    end
  endgenerate

  wire [47:0] crc_syndrome;

  assign crc_syndrome[7:0] = crc_bytes[55:48] ^ crc_bytes[31:24] ^ crc_bytes[7:0];
  assign crc_syndrome[15:8] = crc_terms[55:48] ^ crc_terms[31:24] ^ crc_terms[7:0];
  assign crc_syndrome[23:16] = crc_bytes[47:40] ^ crc_bytes[23:16];
  assign crc_syndrome[31:24] = crc_terms[47:40] ^ crc_terms[23:16];
  assign crc_syndrome[39:32] = crc_bytes[63:56] ^ crc_bytes[39:32] ^ crc_bytes[15:8];
  assign crc_syndrome[47:40] = crc_terms[63:56] ^ crc_terms[39:32] ^ crc_terms[15:8];

  wire       solve_clk;
  reg        solve_valid;
  reg [31:0] solve_crc_a;
  reg [31:0] solve_crc_b;
  reg [47:0] solve_syndrome;

  jam_clock_gate u_gate_solve (
    .clk(clk),
    .enable(remainder_valid),
    .scan_en(scan_en),
    .gated_clk(solve_clk)
  );

  always @(posedge solve_clk) begin
    solve_crc_a <= crc_a;
    solve_crc_b <= crc_b;
    solve_syndrome <= remainder_syndrome ^ crc_syndrome;
  end

  always @(posedge clk) begin
    if (!rst_n)
      solve_valid <= 1'b0;
    else
      solve_valid <= remainder_valid;
  end

  // Solve each codeword for its check bytes at positions n-2 and n-1
  wire [23:0] check_low;
  wire [23:0] check_high;

  generate
    for (c = 0; c < 3; c = c + 1) begin : gen_solve
      localparam integer LOW = (c == 0) ? 84 : 83;
      localparam [7:0] SCALE = gf_inverse(gf_power(LOW) ^ gf_power(LOW + 1));
      localparam [7:0] SHIFTED_SCALE = gf_times(gf_power(LOW + 1), SCALE);

      wire [7:0] s0 = solve_syndrome[16 * c +: 8];
      wire [7:0] s1 = solve_syndrome[16 * c + 8 +: 8];
      wire [7:0] s1_scaled;
      wire [7:0] s0_scaled;

      jam_gf_multiply #(
        .FACTOR(SCALE)
      ) u_scale_s1 (
        .data_in(s1),
        .data_out(s1_scaled)
      );

      jam_gf_multiply #(
        .FACTOR(SHIFTED_SCALE)
      ) u_scale_s0 (
        .data_in(s0),
        .data_out(s0_scaled)
      );

      assign check_low[8 * c +: 8] = s1_scaled ^ s0_scaled;
      assign check_high[8 * c +: 8] = s0 ^ s1_scaled ^ s0_scaled;
    end
  endgenerate

  // Assemble flit DWs 60 to 63, one per slice
  wire [127:0] assembled;

  assign assembled[31:0] = {16'h0000, solve_crc_a[31:16]};
  assign assembled[63:32] = {solve_crc_a[15:0], solve_crc_b[31:16]};
  assign assembled[95:64] = {solve_crc_b[15:0], check_low[15:8], check_low[23:16]};
  assign assembled[127:96] = {check_low[7:0], check_high[15:8], check_high[23:16], check_high[7:0]};

  // Register each slice's DW in its own group, so that it can be placed beside the slice
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_output
      localparam integer WIDTH = (g == 0) ? 16 : 32;

      wire             output_clk;
      reg [WIDTH-1:0] data_copy;

      jam_clock_gate u_gate (
        .clk(clk),
        .enable(solve_valid),
        .scan_en(scan_en),
        .gated_clk(output_clk)
      );

      always @(posedge output_clk)
        data_copy <= assembled[32 * g +: WIDTH];

      assign ins_data[32 * g +: WIDTH] = data_copy;
    end
  endgenerate

  // Tie the DLP bytes, which slice 0 keeps from its own flit
  assign ins_data[31:16] = assembled[31:16];

endmodule
