// Douro-JAM top level

module jam_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [255:0] rx0_data,
  input  wire         rx0_valid,
  input  wire         rx0_start,
  input  wire [2:0]   rx0_pos,
  input  wire         rx0_sds,
  input  wire [255:0] rx1_data,
  input  wire         rx1_valid,
  input  wire         rx1_start,
  input  wire [2:0]   rx1_pos,
  input  wire         rx1_sds,
  input  wire [255:0] rx2_data,
  input  wire         rx2_valid,
  input  wire         rx2_start,
  input  wire [2:0]   rx2_pos,
  input  wire         rx2_sds,
  input  wire [255:0] rx3_data,
  input  wire         rx3_valid,
  input  wire         rx3_start,
  input  wire [2:0]   rx3_pos,
  input  wire         rx3_sds,
  output wire [255:0] tx0_data,
  output wire         tx0_valid,
  output wire         tx0_start,
  output wire [2:0]   tx0_pos,
  output wire         tx0_sds,
  output wire [255:0] tx1_data,
  output wire         tx1_valid,
  output wire         tx1_start,
  output wire [2:0]   tx1_pos,
  output wire         tx1_sds,
  output wire [255:0] tx2_data,
  output wire         tx2_valid,
  output wire         tx2_start,
  output wire [2:0]   tx2_pos,
  output wire         tx2_sds,
  output wire [255:0] tx3_data,
  output wire         tx3_valid,
  output wire         tx3_start,
  output wire [2:0]   tx3_pos,
  output wire         tx3_sds,
  output wire [15:0]  trig,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [43:0]  scan_in,
  output wire [43:0]  scan_out
);

  // Reset
  wire partition_rst_n;
  wire top_rst_n;

  jam_reset_pipe u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .partition_rst_n(partition_rst_n),
    .top_rst_n(top_rst_n)
  );

  // Reverse the data bits of the mirrored slices
  wire [255:0] slice2_rx_data;
  wire [255:0] slice3_rx_data;
  wire [255:0] slice2_tx_data;
  wire [255:0] slice3_tx_data;

  genvar i;

  generate
    for (i = 0; i < 256; i = i + 1) begin : gen_mirror
      assign slice2_rx_data[255 - i] = rx2_data[i];
      assign slice3_rx_data[255 - i] = rx3_data[i];
      assign tx2_data[i] = slice2_tx_data[255 - i];
      assign tx3_data[i] = slice3_tx_data[255 - i];
    end
  endgenerate

  // Partition crossings
  wire [3:0]    part_rx_valid;
  wire [191:0]  part_rx_syn;
  wire [3:0]    part_chk_valid;
  wire [255:0]  part_chk_crc;
  wire [3:0]    part_tx_valid;
  wire [191:0]  part_tx_syn;
  wire [255:0]  part_tx_crc;
  wire [11:0]   fix_valid;
  wire [83:0]   fix_pos;
  wire [95:0]   fix_mag;
  wire [127:0]  ins_data;
  wire [3:0]    hdr_valid;
  wire [3:0]    hdr_half;
  wire [3:0]    hdr_sds;
  wire [1023:0] hdr_data;
  wire [3:0]    act_valid;
  wire [3:0]    act_half;
  wire [3:0]    act_rewrite;
  wire [63:0]   act_op;
  wire [159:0]  act_rule;
  wire          cfg_valid;
  wire          cfg_version;
  wire [3:0]    cfg_rule;
  wire          cfg_field;
  wire [31:0]   cfg_data;
  wire          crc_ok;
  wire          lock;
  wire [15:0]   evt_trig;

  // Slice 0
  jam_slice u_slice0 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .slice_id(2'd0),
    .rx_data(rx0_data),
    .rx_valid(rx0_valid),
    .rx_start(rx0_start),
    .rx_pos(rx0_pos),
    .rx_sds(rx0_sds),
    .tx_data(tx0_data),
    .tx_valid(tx0_valid),
    .tx_start(tx0_start),
    .tx_pos(tx0_pos),
    .tx_sds(tx0_sds),
    .part_rx_valid(part_rx_valid[0]),
    .part_rx_syn(part_rx_syn[47:0]),
    .fix_valid(fix_valid[2:0]),
    .fix_pos(fix_pos[20:0]),
    .fix_mag(fix_mag[23:0]),
    .hdr_valid(hdr_valid[0]),
    .hdr_half(hdr_half[0]),
    .hdr_sds(hdr_sds[0]),
    .hdr_data(hdr_data[255:0]),
    .part_chk_valid(part_chk_valid[0]),
    .part_chk_crc(part_chk_crc[63:0]),
    .act_valid(act_valid[0]),
    .act_half(act_half[0]),
    .act_rewrite(act_rewrite[0]),
    .act_op(act_op[15:0]),
    .act_rule(act_rule[39:0]),
    .cfg_valid(cfg_valid),
    .cfg_version(cfg_version),
    .cfg_rule(cfg_rule),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .part_tx_valid(part_tx_valid[0]),
    .part_tx_syn(part_tx_syn[47:0]),
    .part_tx_crc(part_tx_crc[63:0]),
    .ins_data(ins_data[31:0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  // Slice 1
  jam_slice u_slice1 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .slice_id(2'd1),
    .rx_data(rx1_data),
    .rx_valid(rx1_valid),
    .rx_start(rx1_start),
    .rx_pos(rx1_pos),
    .rx_sds(rx1_sds),
    .tx_data(tx1_data),
    .tx_valid(tx1_valid),
    .tx_start(tx1_start),
    .tx_pos(tx1_pos),
    .tx_sds(tx1_sds),
    .part_rx_valid(part_rx_valid[1]),
    .part_rx_syn(part_rx_syn[95:48]),
    .fix_valid(fix_valid[5:3]),
    .fix_pos(fix_pos[41:21]),
    .fix_mag(fix_mag[47:24]),
    .hdr_valid(hdr_valid[1]),
    .hdr_half(hdr_half[1]),
    .hdr_sds(hdr_sds[1]),
    .hdr_data(hdr_data[511:256]),
    .part_chk_valid(part_chk_valid[1]),
    .part_chk_crc(part_chk_crc[127:64]),
    .act_valid(act_valid[1]),
    .act_half(act_half[1]),
    .act_rewrite(act_rewrite[1]),
    .act_op(act_op[31:16]),
    .act_rule(act_rule[79:40]),
    .cfg_valid(cfg_valid),
    .cfg_version(cfg_version),
    .cfg_rule(cfg_rule),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .part_tx_valid(part_tx_valid[1]),
    .part_tx_syn(part_tx_syn[95:48]),
    .part_tx_crc(part_tx_crc[127:64]),
    .ins_data(ins_data[63:32]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  // Slice 2, mirrored
  jam_slice u_slice2 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .slice_id(2'd2),
    .rx_data(slice2_rx_data),
    .rx_valid(rx2_valid),
    .rx_start(rx2_start),
    .rx_pos(rx2_pos),
    .rx_sds(rx2_sds),
    .tx_data(slice2_tx_data),
    .tx_valid(tx2_valid),
    .tx_start(tx2_start),
    .tx_pos(tx2_pos),
    .tx_sds(tx2_sds),
    .part_rx_valid(part_rx_valid[2]),
    .part_rx_syn(part_rx_syn[143:96]),
    .fix_valid(fix_valid[8:6]),
    .fix_pos(fix_pos[62:42]),
    .fix_mag(fix_mag[71:48]),
    .hdr_valid(hdr_valid[2]),
    .hdr_half(hdr_half[2]),
    .hdr_sds(hdr_sds[2]),
    .hdr_data(hdr_data[767:512]),
    .part_chk_valid(part_chk_valid[2]),
    .part_chk_crc(part_chk_crc[191:128]),
    .act_valid(act_valid[2]),
    .act_half(act_half[2]),
    .act_rewrite(act_rewrite[2]),
    .act_op(act_op[47:32]),
    .act_rule(act_rule[119:80]),
    .cfg_valid(cfg_valid),
    .cfg_version(cfg_version),
    .cfg_rule(cfg_rule),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .part_tx_valid(part_tx_valid[2]),
    .part_tx_syn(part_tx_syn[143:96]),
    .part_tx_crc(part_tx_crc[191:128]),
    .ins_data(ins_data[95:64]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  // Slice 3, mirrored
  jam_slice u_slice3 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .slice_id(2'd3),
    .rx_data(slice3_rx_data),
    .rx_valid(rx3_valid),
    .rx_start(rx3_start),
    .rx_pos(rx3_pos),
    .rx_sds(rx3_sds),
    .tx_data(slice3_tx_data),
    .tx_valid(tx3_valid),
    .tx_start(tx3_start),
    .tx_pos(tx3_pos),
    .tx_sds(tx3_sds),
    .part_rx_valid(part_rx_valid[3]),
    .part_rx_syn(part_rx_syn[191:144]),
    .fix_valid(fix_valid[11:9]),
    .fix_pos(fix_pos[83:63]),
    .fix_mag(fix_mag[95:72]),
    .hdr_valid(hdr_valid[3]),
    .hdr_half(hdr_half[3]),
    .hdr_sds(hdr_sds[3]),
    .hdr_data(hdr_data[1023:768]),
    .part_chk_valid(part_chk_valid[3]),
    .part_chk_crc(part_chk_crc[255:192]),
    .act_valid(act_valid[3]),
    .act_half(act_half[3]),
    .act_rewrite(act_rewrite[3]),
    .act_op(act_op[63:48]),
    .act_rule(act_rule[159:120]),
    .cfg_valid(cfg_valid),
    .cfg_version(cfg_version),
    .cfg_rule(cfg_rule),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .part_tx_valid(part_tx_valid[3]),
    .part_tx_syn(part_tx_syn[191:144]),
    .part_tx_crc(part_tx_crc[255:192]),
    .ins_data(ins_data[127:96]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // Match partition
  jam_match u_match (
    .clk(clk),
    .rst_n(partition_rst_n),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_half(hdr_half[0]),
    .hdr0_sds(hdr_sds[0]),
    .hdr0_data(hdr_data[255:0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_half(hdr_half[1]),
    .hdr1_sds(hdr_sds[1]),
    .hdr1_data(hdr_data[511:256]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_half(hdr_half[2]),
    .hdr2_sds(hdr_sds[2]),
    .hdr2_data(hdr_data[767:512]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_half(hdr_half[3]),
    .hdr3_sds(hdr_sds[3]),
    .hdr3_data(hdr_data[1023:768]),
    .crc_ok(crc_ok),
    .lock(lock),
    .act0_valid(act_valid[0]),
    .act0_half(act_half[0]),
    .act0_rewrite(act_rewrite[0]),
    .act0_op(act_op[15:0]),
    .act0_rule(act_rule[39:0]),
    .act1_valid(act_valid[1]),
    .act1_half(act_half[1]),
    .act1_rewrite(act_rewrite[1]),
    .act1_op(act_op[31:16]),
    .act1_rule(act_rule[79:40]),
    .act2_valid(act_valid[2]),
    .act2_half(act_half[2]),
    .act2_rewrite(act_rewrite[2]),
    .act2_op(act_op[47:32]),
    .act2_rule(act_rule[119:80]),
    .act3_valid(act_valid[3]),
    .act3_half(act_half[3]),
    .act3_rewrite(act_rewrite[3]),
    .act3_op(act_op[63:48]),
    .act3_rule(act_rule[159:120]),
    .cfg_valid(cfg_valid),
    .cfg_version(cfg_version),
    .cfg_rule(cfg_rule),
    .cfg_field(cfg_field),
    .cfg_data(cfg_data),
    .evt_trig(evt_trig),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32])
  );

  // Flit lock
  wire lock_fix;

  jam_flit_lock u_flit_lock (
    .clk(clk),
    .rst_n(top_rst_n),
    .rx_valid({rx3_valid, rx2_valid, rx1_valid, rx0_valid}),
    .rx_start({rx3_start, rx2_start, rx1_start, rx0_start}),
    .rx_pos({rx3_pos, rx2_pos, rx1_pos, rx0_pos}),
    .rx_sds({rx3_sds, rx2_sds, rx1_sds, rx0_sds}),
    .lock_fix(lock_fix),
    .lock(lock)
  );

  // FEC decode
  wire uncorrectable;

  jam_fec_decode u_fec_decode (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .syndrome_valid(part_rx_valid),
    .syndrome(part_rx_syn),
    .lock(lock_fix),
    .fix_valid(fix_valid),
    .fix_pos(fix_pos),
    .fix_mag(fix_mag),
    .uncorrectable(uncorrectable)
  );

  // CRC check
  jam_crc_check u_crc_check (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .check_valid(part_chk_valid),
    .check_crc(part_chk_crc),
    .uncorrectable(uncorrectable),
    .crc_ok(crc_ok)
  );

  // CRC and parity assembly
  jam_crc_parity u_crc_parity (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .partial_valid(part_tx_valid),
    .partial_syndrome(part_tx_syn),
    .partial_crc(part_tx_crc),
    .ins_data(ins_data)
  );

  // Trigger
  jam_trigger_pipe u_trigger (
    .clk(clk),
    .partition_rst_n(partition_rst_n),
    .test_mode(test_mode),
    .evt_trig(evt_trig),
    .trig(trig)
  );

  // Pass the top's own chains, which are stitched in the layout
  assign scan_out[43:40] = scan_in[43:40];

endmodule
