// Syndrome partial of a flit

module jam_slice_syndrome #(
  parameter BYTE_SET = 0
) (
  input  wire         clk,
  input  wire         scan_en,
  input  wire [1:0]   slice_id,
  input  wire [255:0] half_data,
  input  wire         half_second,
  input  wire         sum_load,
  input  wire         first_load,
  input  wire         out_load,
  output wire [47:0]  syndrome
);

  // Field polynomial x^8 + x^4 + x^3 + x^2 + 1 without x^8, and alpha
  localparam [7:0] FIELD_POLY = 8'h1d;
  localparam [7:0] ALPHA = 8'h02;

  function [7:0] gf_multiply(input [7:0] a, input [7:0] b);
    integer step;
    reg [7:0] shifted;
    begin
      gf_multiply = 8'h00;
      shifted = a;
      for (step = 0; step < 8; step = step + 1) begin
        if (b[step]) begin
          gf_multiply = gf_multiply ^ shifted;
        end
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_POLY : 8'h00);
      end
    end
  endfunction

  function [7:0] alpha_power(input integer power);
    integer step;
    begin
      alpha_power = 8'h01;
      for (step = 0; step < power; step = step + 1) begin
        alpha_power = gf_multiply(alpha_power, ALPHA);
      end
    end
  endfunction

  // Weigh byte y = 16 dw + lane by alpha^(y div 3) and add it to group
  // y mod 3, as if the half started at flit byte 0. S1 sums sit in bits
  // [23:0] and S0 sums in [47:24], group s at [8s +: 8].
  function [48*256-1:0] sum_matrix(input [7:0] alpha);
    integer bit_index;
    integer out_bit;
    integer offset;
    integer group;
    integer step;
    reg [7:0] weight;
    reg [7:0] weighted;
    begin
      for (out_bit = 0; out_bit < 48; out_bit = out_bit + 1) begin
        sum_matrix[256*out_bit +: 256] = {256{1'b0}};
      end
      for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin
        offset = 16*(bit_index/32) + 3 - (bit_index%32)/8;
        group = offset % 3;
        weight = 8'h01;
        for (step = 0; step < offset/3; step = step + 1) begin
          weight = gf_multiply(weight, alpha);
        end
        weighted = gf_multiply(8'h01 << (bit_index%8), weight);
        for (out_bit = 0; out_bit < 8; out_bit = out_bit + 1) begin
          sum_matrix[256*(8*group + out_bit) + bit_index] = weighted[out_bit];
        end
        sum_matrix[256*(24 + 8*group + bit_index%8) + bit_index] = 1'b1;
      end
    end
  endfunction

  localparam [48*256-1:0] SUM_MATRIX = sum_matrix(ALPHA);

  wire [31:0]  tail_keep;
  wire [255:0] kept;
  wire [47:0]  sum_next;
  wire [47:0]  sum_q;
  wire [191:0] first_option;
  wire [191:0] second_option;
  wire [47:0]  first_scaled;
  wire [47:0]  first_q;
  wire [47:0]  syndrome_next;

  // Drop bytes outside the byte set
  jam_slice_tail_mask #(
    .BYTE_SET(BYTE_SET)
  ) u_tail_mask (
    .slice_id(slice_id),
    .half_second(half_second),
    .keep(tail_keep)
  );

  assign kept = {half_data[255:224] & tail_keep, half_data[223:0]};

  // Sum each group
  genvar out_bit;
  generate
    for (out_bit = 0; out_bit < 48; out_bit = out_bit + 1) begin : g_sum
      assign sum_next[out_bit] = ^(kept & SUM_MATRIX[256*out_bit +: 256]);
    end
  endgenerate

  jam_slice_stage #(
    .WIDTH(48)
  ) u_sum (
    .clk(clk),
    .scan_en(scan_en),
    .load(sum_load),
    .d(sum_next),
    .q(sum_q)
  );

  // Move the sums to the true codewords and positions. A half that starts
  // at flit byte o = 3 q + r sends group s to codeword (r + s) mod 3, one
  // position further when r + s wraps.
  genvar slice;
  genvar codeword;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
      for (codeword = 0; codeword < 3; codeword = codeword + 1) begin : g_codeword
        localparam integer FIRST_OFFSET = 4*slice;
        localparam integer FIRST_GROUP = (codeword + 3 - FIRST_OFFSET%3) % 3;
        localparam integer FIRST_POWER = FIRST_OFFSET/3 + (FIRST_OFFSET%3 + FIRST_GROUP >= 3 ? 1 : 0);
        localparam [7:0] FIRST_FACTOR = alpha_power(FIRST_POWER);
        localparam integer SECOND_OFFSET = 128 + 4*slice;
        localparam integer SECOND_GROUP = (codeword + 3 - SECOND_OFFSET%3) % 3;
        localparam integer SECOND_POWER = SECOND_OFFSET/3 + (SECOND_OFFSET%3 + SECOND_GROUP >= 3 ? 1 : 0);
        localparam [7:0] SECOND_FACTOR = alpha_power(SECOND_POWER);
        assign first_option[48*slice + 16*codeword + 8 +: 8] = gf_multiply(sum_q[8*FIRST_GROUP +: 8], FIRST_FACTOR);
        assign first_option[48*slice + 16*codeword +: 8] = sum_q[24 + 8*FIRST_GROUP +: 8];
        assign second_option[48*slice + 16*codeword + 8 +: 8] = gf_multiply(sum_q[8*SECOND_GROUP +: 8], SECOND_FACTOR);
        assign second_option[48*slice + 16*codeword +: 8] = sum_q[24 + 8*SECOND_GROUP +: 8];
      end
    end
  endgenerate

  assign first_scaled = first_option[48*slice_id +: 48];

  // Hold half 0 until half 1 arrives
  jam_slice_stage #(
    .WIDTH(48)
  ) u_first (
    .clk(clk),
    .scan_en(scan_en),
    .load(first_load),
    .d(first_scaled),
    .q(first_q)
  );

  // Fold the halves
  assign syndrome_next = second_option[48*slice_id +: 48] ^ first_q;

  jam_slice_stage #(
    .WIDTH(48)
  ) u_syndrome (
    .clk(clk),
    .scan_en(scan_en),
    .load(out_load),
    .d(syndrome_next),
    .q(syndrome)
  );

endmodule
