// CRC partial of a flit

module jam_slice_crc #(
  parameter [31:0] GENERATOR = 32'h04c11db7,
  parameter        BYTE_SET = 3
) (
  input  wire         clk,
  input  wire         scan_en,
  input  wire [1:0]   slice_id,
  input  wire [255:0] half_data,
  input  wire         half_second,
  input  wire         first_load,
  input  wire         out_load,
  output wire [31:0]  partial
);

  // Bit n of local DW k in a half weighs x^(n + 128 (7 - k)) mod G. Row r
  // of the matrix lists the input bits that reach remainder bit r.
  function [32*256-1:0] half_matrix(input [31:0] generator);
    integer power;
    integer bit_index;
    integer out_bit;
    reg [31:0] remainder;
    begin
      half_matrix = {32*256{1'b0}};
      remainder = 32'h00000001;
      for (power = 0; power < 928; power = power + 1) begin
        if (power % 128 < 32) begin
          bit_index = 32*(7 - power/128) + power%128;
          for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin
            half_matrix[256*out_bit + bit_index] = remainder[out_bit];
          end
        end
        remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? generator : 32'h00000000);
      end
    end
  endfunction

  // Multiply half 0 by x^1024 mod G, since it lies 1024 bits above half 1
  function [32*32-1:0] fold_matrix(input [31:0] generator);
    integer power;
    integer out_bit;
    reg [31:0] remainder;
    begin
      fold_matrix = {32*32{1'b0}};
      remainder = 32'h00000001;
      for (power = 0; power < 1056; power = power + 1) begin
        if (power >= 1024) begin
          for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin
            fold_matrix[32*out_bit + power - 1024] = remainder[out_bit];
          end
        end
        remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? generator : 32'h00000000);
      end
    end
  endfunction

  localparam [32*256-1:0] HALF_MATRIX = half_matrix(GENERATOR);
  localparam [32*32-1:0] FOLD_MATRIX = fold_matrix(GENERATOR);

  wire [31:0]  tail_keep;
  wire [255:0] kept;
  wire [31:0]  half_remainder;
  wire [31:0]  first_q;
  wire [31:0]  partial_next;

  // Drop bytes outside the byte set
  jam_slice_tail_mask #(
    .BYTE_SET(BYTE_SET)
  ) u_tail_mask (
    .slice_id(slice_id),
    .half_second(half_second),
    .keep(tail_keep)
  );

  assign kept = {half_data[255:224] & tail_keep, half_data[223:0]};

  // Reduce the half, then fold in half 0
  genvar out_bit;
  generate
    for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_remainder
      assign half_remainder[out_bit] = ^(kept & HALF_MATRIX[256*out_bit +: 256]);
      assign partial_next[out_bit] = half_remainder[out_bit] ^ (^(first_q & FOLD_MATRIX[32*out_bit +: 32]));
    end
  endgenerate

  jam_slice_stage #(
    .WIDTH(32)
  ) u_first (
    .clk(clk),
    .scan_en(scan_en),
    .load(first_load),
    .d(half_remainder),
    .q(first_q)
  );

  jam_slice_stage #(
    .WIDTH(32)
  ) u_partial (
    .clk(clk),
    .scan_en(scan_en),
    .load(out_load),
    .d(partial_next),
    .q(partial)
  );

endmodule
