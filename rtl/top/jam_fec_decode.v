// FEC syndrome decode

module jam_fec_decode (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   syndrome_valid,
  input  wire [191:0] syndrome,
  input  wire         lock,
  output reg  [11:0]  fix_valid,
  output wire [83:0]  fix_pos,
  output wire [95:0]  fix_mag,
  output reg          uncorrectable
);

  genvar g;
  genvar c;
  integer copy;

  // Capture the slice partials
  wire [3:0]   input_clk;
  wire [191:0] input_syndrome;
  reg  [3:0]   input_valid;

  always @(posedge clk) begin
    if (!rst_n)
      input_valid <= 4'b0000;
    else
      input_valid <= syndrome_valid;
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_input
      reg [47:0] captured;

      jam_clock_gate u_gate (
        .clk(clk),
        .enable(syndrome_valid[g]),
        .scan_en(scan_en),
        .gated_clk(input_clk[g])
      );

      always @(posedge input_clk[g])
        captured <= syndrome[48 * g +: 48];

      assign input_syndrome[48 * g +: 48] = captured;
    end
  endgenerate

  // Add the partials
  wire [47:0] syndrome_sum = input_syndrome[47:0] ^ input_syndrome[95:48] ^ input_syndrome[143:96] ^ input_syndrome[191:144];
  wire        sum_valid = |input_valid;

  // Register the logarithms per codeword
  wire sum_clk;
  reg  decode_valid;

  jam_clock_gate u_gate_sum (
    .clk(clk),
    .enable(sum_valid),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      decode_valid <= 1'b0;
    else
      decode_valid <= sum_valid;
  end

  wire [2:0]  correctable;
  wire [2:0]  clean;
  wire [20:0] position;
  wire [23:0] magnitude;

  generate
    for (c = 0; c < 3; c = c + 1) begin : gen_codeword
      localparam [8:0] LENGTH = (c == 0) ? 9'd86 : 9'd85;
      localparam [8:0] WRAPPED_LENGTH = 9'd255 + LENGTH;

      wire [7:0] log_s1_next;
      wire [7:0] log_s0_inverse_next;
      reg  [7:0] s0;
      reg  [7:0] log_s1;
      reg  [7:0] log_s0_inverse;
      reg        s0_zero;
      reg        s1_zero;

      jam_gf_log #(
        .INVERSE(0)
      ) u_log_s1 (
        .value(syndrome_sum[16 * c + 8 +: 8]),
        .logarithm(log_s1_next)
      );

      jam_gf_log #(
        .INVERSE(1)
      ) u_log_s0 (
        .value(syndrome_sum[16 * c +: 8]),
        .logarithm(log_s0_inverse_next)
      );

      always @(posedge sum_clk) begin
        s0 <= syndrome_sum[16 * c +: 8];
        log_s1 <= log_s1_next;
        log_s0_inverse <= log_s0_inverse_next;
        s0_zero <= ~|syndrome_sum[16 * c +: 8];
        s1_zero <= ~|syndrome_sum[16 * c + 8 +: 8];
      end

      // Find the position as log(S1) - log(S0) mod 255
      wire [8:0] log_sum = {1'b0, log_s1} + {1'b0, log_s0_inverse};
      wire       wrap = log_sum >= 9'd255;

      // Compare the unreduced sum, which keeps the mod 255 step off the range check
      wire in_range = wrap ? (log_sum < WRAPPED_LENGTH) : (log_sum < LENGTH);

      assign position[7 * c +: 7] = log_sum[6:0] + {6'd0, wrap};
      assign magnitude[8 * c +: 8] = s0;
      assign correctable[c] = !s0_zero && !s1_zero && in_range;
      assign clean[c] = s0_zero && s1_zero;
    end
  endgenerate

  // Send one correction per codeword to every slice
  always @(posedge clk) begin
    if (!rst_n) begin
      fix_valid <= 12'd0;
      uncorrectable <= 1'b0;
    end else begin
      for (copy = 0; copy < 4; copy = copy + 1)
        fix_valid[3 * copy +: 3] <= (decode_valid && lock) ? correctable : 3'b000;
      uncorrectable <= decode_valid && ((~clean & ~correctable) != 3'b000);
    end
  end

  // Keep one register copy per slice, so that each copy can be placed beside its slice
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_output
      wire       output_clk;
      reg [20:0] pos_copy;
      reg [23:0] mag_copy;

      jam_clock_gate u_gate (
        .clk(clk),
        .enable(decode_valid),
        .scan_en(scan_en),
        .gated_clk(output_clk)
      );

      always @(posedge output_clk) begin
        pos_copy <= position;
        mag_copy <= magnitude;
      end

      assign fix_pos[21 * g +: 21] = pos_copy;
      assign fix_mag[24 * g +: 24] = mag_copy;
    end
  endgenerate

endmodule
