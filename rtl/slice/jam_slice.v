// Lane-group slice

module jam_slice #(
  parameter RULES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   slice_id,

  input  wire [255:0] rx_data,
  input  wire         rx_valid,
  input  wire         rx_start,
  input  wire [2:0]   rx_pos,
  input  wire         rx_sds,

  output wire [255:0] tx_data,
  output wire         tx_valid,
  output wire         tx_start,
  output wire [2:0]   tx_pos,
  output wire         tx_sds,

  output wire         part_rx_valid,
  output wire [47:0]  part_rx_syn,

  input  wire [2:0]   fix_valid,
  input  wire [20:0]  fix_pos,
  input  wire [23:0]  fix_mag,

  output wire         hdr_valid,
  output wire         hdr_half,
  output wire         hdr_sds,
  output wire [255:0] hdr_data,

  output wire         part_chk_valid,
  output wire [63:0]  part_chk_crc,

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

  output wire         part_tx_valid,
  output wire [47:0]  part_tx_syn,
  output wire [63:0]  part_tx_crc,

  input  wire [31:0]  ins_data,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  localparam [31:0] CRC_A = 32'h04c11db7;
  localparam [31:0] CRC_B = 32'h1edc6f41;

  reg            rst_n_q;
  wire           reset;
  wire [2:0]     align_pos;
  wire           previous_load;
  wire           align_load;
  wire [6:1]     early_load;
  wire           hold_load;
  wire           second_load;
  wire           header_load;
  wire           header_second;
  wire           fix_load;
  wire [7:1]     fix_chain_load;
  wire           rx_sum_load;
  wire           rx_first_load;
  wire           rx_out_load;
  wire           check_first_load;
  wire           check_out_load;
  wire           read_enable;
  wire           delayed_load;
  wire           rewrite_first;
  wire           rewrite_second;
  wire           rewrite_load;
  wire           tx_sum_load;
  wire           tx_first_load;
  wire           tx_out_load;
  wire           tx_half_second;
  wire [8:1]     late_load;
  wire           insert_load;
  wire           insert_half;
  wire           final_load;
  wire           previous_final_load;
  wire           tx_load;
  wire [2:0]     tx_align_pos;
  wire [256*7-1:0] early;
  wire [48*7-1:0]  fix_chain;
  wire [44:0]    fix_located;
  wire [44:0]    fix_last;
  wire [255:0]   sram_data;
  wire [255:0]   delayed;
  wire [257*9-1:0] late;
  wire [31:0]    insert_data;

  // Reset pin register
  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q & ~test_mode;

  // Pass scan through. Chains are stitched after placement.
  assign scan_out = scan_in;

  // Markers and stage enables
  jam_slice_control u_control (
    .clk(clk),
    .reset(reset),
    .rx_valid(rx_valid),
    .rx_start(rx_start),
    .rx_pos(rx_pos),
    .rx_sds(rx_sds),
    .align_pos(align_pos),
    .previous_load(previous_load),
    .align_load(align_load),
    .early_load(early_load),
    .hold_load(hold_load),
    .second_load(second_load),
    .header_load(header_load),
    .header_second(header_second),
    .fix_load(fix_load),
    .fix_chain_load(fix_chain_load),
    .rx_sum_load(rx_sum_load),
    .rx_first_load(rx_first_load),
    .rx_out_load(rx_out_load),
    .check_first_load(check_first_load),
    .check_out_load(check_out_load),
    .read_enable(read_enable),
    .delayed_load(delayed_load),
    .rewrite_first(rewrite_first),
    .rewrite_second(rewrite_second),
    .rewrite_load(rewrite_load),
    .tx_sum_load(tx_sum_load),
    .tx_first_load(tx_first_load),
    .tx_out_load(tx_out_load),
    .tx_half_second(tx_half_second),
    .late_load(late_load),
    .insert_load(insert_load),
    .insert_half(insert_half),
    .final_load(final_load),
    .previous_final_load(previous_final_load),
    .tx_load(tx_load),
    .tx_align_pos(tx_align_pos),
    .part_rx_valid(part_rx_valid),
    .hdr_valid(hdr_valid),
    .hdr_half(hdr_half),
    .hdr_sds(hdr_sds),
    .part_chk_valid(part_chk_valid),
    .part_tx_valid(part_tx_valid),
    .tx_valid(tx_valid),
    .tx_start(tx_start),
    .tx_pos(tx_pos),
    .tx_sds(tx_sds)
  );

  // RX register and alignment
  jam_slice_align u_align (
    .clk(clk),
    .scan_en(scan_en),
    .mirrored(slice_id[1]),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .align_pos(align_pos),
    .previous_load(previous_load),
    .align_load(align_load),
    .aligned(early[255:0])
  );

  // Flop pipeline to the correction
  genvar stage;
  generate
    for (stage = 1; stage < 7; stage = stage + 1) begin : g_early
      jam_slice_stage #(
        .WIDTH(256)
      ) u_stage (
        .clk(clk),
        .scan_en(scan_en),
        .load(early_load[stage]),
        .d(early[256*(stage-1) +: 256]),
        .q(early[256*stage +: 256])
      );
    end
  endgenerate

  // Received syndromes
  jam_slice_syndrome #(
    .BYTE_SET(0)
  ) u_rx_syndrome (
    .clk(clk),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .half_data(early[255:0]),
    .half_second(1'b0),
    .sum_load(rx_sum_load),
    .first_load(rx_first_load),
    .out_load(rx_out_load),
    .syndrome(part_rx_syn)
  );

  // Fix input register
  jam_slice_stage #(
    .WIDTH(48)
  ) u_fix (
    .clk(clk),
    .scan_en(scan_en),
    .load(fix_load),
    .d({fix_valid, fix_pos, fix_mag}),
    .q(fix_chain[47:0])
  );

  // Correction and header bus
  jam_slice_header u_header (
    .clk(clk),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .stage_data(early[256*6 +: 256]),
    .hold_load(hold_load),
    .second_load(second_load),
    .header_load(header_load),
    .header_second(header_second),
    .fix(fix_chain[47:0]),
    .hdr_data(hdr_data)
  );

  // Check CRC partials
  jam_slice_crc #(
    .GENERATOR(CRC_A),
    .BYTE_SET(1)
  ) u_check_a (
    .clk(clk),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .half_data(hdr_data),
    .half_second(hdr_half),
    .first_load(check_first_load),
    .out_load(check_out_load),
    .partial(part_chk_crc[63:32])
  );

  jam_slice_crc #(
    .GENERATOR(CRC_B),
    .BYTE_SET(2)
  ) u_check_b (
    .clk(clk),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .half_data(hdr_data),
    .half_second(hdr_half),
    .first_load(check_first_load),
    .out_load(check_out_load),
    .partial(part_chk_crc[31:0])
  );

  // Keep the fix until the rewrite, one stage per flit slot
  generate
    for (stage = 1; stage < 7; stage = stage + 1) begin : g_fix_chain
      jam_slice_stage #(
        .WIDTH(48)
      ) u_stage (
        .clk(clk),
        .scan_en(scan_en),
        .load(fix_chain_load[stage]),
        .d(fix_chain[48*(stage-1) +: 48]),
        .q(fix_chain[48*stage +: 48])
      );
    end
  endgenerate

  // Find the corrected bytes of this slice before the last stage
  jam_slice_fix_locate u_fix_locate (
    .slice_id(slice_id),
    .fix(fix_chain[48*6 +: 48]),
    .located(fix_located)
  );

  jam_slice_stage #(
    .WIDTH(45)
  ) u_fix_last (
    .clk(clk),
    .scan_en(scan_en),
    .load(fix_chain_load[7]),
    .d(fix_located),
    .q(fix_last)
  );

  // Delay line
  jam_slice_delay_line u_delay_line (
    .clk(clk),
    .reset(reset),
    .aligned(early[255:0]),
    .read_enable(read_enable),
    .delayed(sram_data)
  );

  jam_slice_stage #(
    .WIDTH(256)
  ) u_delayed (
    .clk(clk),
    .scan_en(scan_en),
    .load(delayed_load),
    .d(sram_data),
    .q(delayed)
  );

  // Rewrite
  jam_slice_rewrite #(
    .RULES(RULES)
  ) u_rewrite (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .delayed(delayed),
    .stage_first(rewrite_first),
    .stage_second(rewrite_second),
    .rewrite_load(rewrite_load),
    .fix(fix_last),
    .act_valid(act_valid),
    .act_half(act_half),
    .act_rewrite(act_rewrite),
    .act_op(act_op),
    .act_rule(act_rule),
    .cfg_valid(cfg_valid),
    .cfg_version(cfg_version),
    .cfg_rule(cfg_rule),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .rewritten(late[255:0]),
    .rewritten_half(late[256])
  );

  // Outgoing partials
  jam_slice_syndrome #(
    .BYTE_SET(3)
  ) u_tx_syndrome (
    .clk(clk),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .half_data(late[255:0]),
    .half_second(tx_half_second),
    .sum_load(tx_sum_load),
    .first_load(tx_first_load),
    .out_load(tx_out_load),
    .syndrome(part_tx_syn)
  );

  jam_slice_crc #(
    .GENERATOR(CRC_A),
    .BYTE_SET(3)
  ) u_tx_a (
    .clk(clk),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .half_data(late[257 +: 256]),
    .half_second(tx_out_load),
    .first_load(tx_first_load),
    .out_load(tx_out_load),
    .partial(part_tx_crc[63:32])
  );

  jam_slice_crc #(
    .GENERATOR(CRC_B),
    .BYTE_SET(3)
  ) u_tx_b (
    .clk(clk),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .half_data(late[257 +: 256]),
    .half_second(tx_out_load),
    .first_load(tx_first_load),
    .out_load(tx_out_load),
    .partial(part_tx_crc[31:0])
  );

  // Flop pipeline to the insertion
  generate
    for (stage = 1; stage < 9; stage = stage + 1) begin : g_late
      jam_slice_stage #(
        .WIDTH(257)
      ) u_stage (
        .clk(clk),
        .scan_en(scan_en),
        .load(late_load[stage]),
        .d(late[257*(stage-1) +: 257]),
        .q(late[257*stage +: 257])
      );
    end
  endgenerate

  // CRC and check bytes from the top
  jam_slice_stage #(
    .WIDTH(32)
  ) u_insert (
    .clk(clk),
    .scan_en(scan_en),
    .load(insert_load),
    .d(ins_data),
    .q(insert_data)
  );

  // Insertion and TX
  jam_slice_tx u_tx (
    .clk(clk),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .half_data(late[257*8 +: 256]),
    .insert(insert_half & late[257*8 + 256]),
    .insert_data(insert_data),
    .final_load(final_load),
    .previous_final_load(previous_final_load),
    .tx_load(tx_load),
    .tx_align_pos(tx_align_pos),
    .tx_data(tx_data)
  );

endmodule
