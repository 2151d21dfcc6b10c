// Slice marker pipeline and stage enables

module jam_slice_control (
  input  wire       clk,
  input  wire       reset,
  input  wire       rx_valid,
  input  wire       rx_start,
  input  wire [2:0] rx_pos,
  input  wire       rx_sds,

  output wire [2:0] align_pos,
  output wire       previous_load,
  output wire       align_load,
  output wire [6:1] early_load,
  output wire       hold_load,
  output wire       second_load,
  output wire       header_load,
  output wire       header_second,
  output wire       fix_load,
  output wire [7:1] fix_chain_load,
  output wire       rx_sum_load,
  output wire       rx_first_load,
  output wire       rx_out_load,
  output wire       check_first_load,
  output wire       check_out_load,
  output wire       read_enable,
  output wire       delayed_load,
  output wire       rewrite_first,
  output wire       rewrite_second,
  output wire       rewrite_load,
  output wire       tx_sum_load,
  output wire       tx_first_load,
  output wire       tx_out_load,
  output wire       tx_half_second,
  output wire [8:1] late_load,
  output wire       insert_load,
  output wire       insert_half,
  output wire       final_load,
  output wire       previous_final_load,
  output wire       tx_load,
  output wire [2:0] tx_align_pos,

  output reg        part_rx_valid,
  output reg        hdr_valid,
  output reg        hdr_half,
  output reg        hdr_sds,
  output reg        part_chk_valid,
  output reg        part_tx_valid,
  output wire       tx_valid,
  output wire       tx_start,
  output wire [2:0] tx_pos,
  output wire       tx_sds
);

  localparam DEPTH = 34;

  reg  [DEPTH:1]     valid_tap;
  reg  [DEPTH:1]     start_tap;
  reg  [DEPTH:1]     sds_tap;
  reg  [3*DEPTH-1:0] pos_tap;
  reg  [2:0]         rx_align_q;
  reg  [2:0]         tx_align_q;

  // Shift the RX markers. Tap m holds the beat that was on the pins m
  // cycles ago. A flit starts at a valid start beat, and a half is needed
  // while its own beat or the next one is valid.
  always @(posedge clk) begin
    if (reset) begin
      valid_tap <= {DEPTH{1'b0}};
      start_tap <= {DEPTH{1'b0}};
      sds_tap <= {DEPTH{1'b0}};
      pos_tap <= {3*DEPTH{1'b0}};
    end else begin
      valid_tap <= {valid_tap[DEPTH-1:1], rx_valid};
      start_tap <= {start_tap[DEPTH-1:1], rx_start};
      sds_tap <= {sds_tap[DEPTH-1:1], rx_sds};
      pos_tap <= {pos_tap[3*DEPTH-4:0], rx_pos};
    end
  end

  // Keep the position of the last flit start
  always @(posedge clk) begin
    if (reset) begin
      rx_align_q <= 3'd0;
      tx_align_q <= 3'd0;
    end else begin
      if (start_tap[1] & valid_tap[1]) begin
        rx_align_q <= pos_tap[2:0];
      end
      if (start_tap[32] & valid_tap[32]) begin
        tx_align_q <= pos_tap[3*31 +: 3];
      end
    end
  end

  assign align_pos = rx_align_q;
  assign tx_align_pos = tx_align_q;

  // Alignment and early pipeline
  assign previous_load = valid_tap[1];
  assign align_load = valid_tap[2] | valid_tap[1];
  assign early_load = valid_tap[8:3] | valid_tap[7:2];

  // Correction and header bus
  assign hold_load = start_tap[9] & valid_tap[9];
  assign second_load = start_tap[10] & valid_tap[10];
  assign header_load = (start_tap[10] & valid_tap[10]) | (start_tap[11] & valid_tap[11]);
  assign header_second = start_tap[11] & valid_tap[11];
  assign check_first_load = start_tap[11] & valid_tap[11];
  assign check_out_load = start_tap[12] & valid_tap[12];

  // Corrections kept for the rewrite, one stage per two cycles
  assign fix_load = start_tap[9] & valid_tap[9];
  assign fix_chain_load[1] = start_tap[10] & valid_tap[10];
  assign fix_chain_load[2] = start_tap[12] & valid_tap[12];
  assign fix_chain_load[3] = start_tap[14] & valid_tap[14];
  assign fix_chain_load[4] = start_tap[16] & valid_tap[16];
  assign fix_chain_load[5] = start_tap[18] & valid_tap[18];
  assign fix_chain_load[6] = start_tap[20] & valid_tap[20];
  assign fix_chain_load[7] = start_tap[22] & valid_tap[22];

  // Received syndromes
  assign rx_sum_load = (start_tap[3] & valid_tap[3]) | (start_tap[4] & valid_tap[4]);
  assign rx_first_load = start_tap[4] & valid_tap[4];
  assign rx_out_load = start_tap[5] & valid_tap[5];

  // Delay line and rewrite
  assign read_enable = valid_tap[21] | valid_tap[20];
  assign delayed_load = valid_tap[22] | valid_tap[21];
  assign rewrite_first = start_tap[23] & valid_tap[23];
  assign rewrite_second = start_tap[24] & valid_tap[24];
  assign rewrite_load = valid_tap[23] | valid_tap[22];

  // Outgoing partials
  assign tx_sum_load = (start_tap[24] & valid_tap[24]) | (start_tap[25] & valid_tap[25]);
  assign tx_first_load = start_tap[25] & valid_tap[25];
  assign tx_out_load = start_tap[26] & valid_tap[26];
  assign tx_half_second = start_tap[25] & valid_tap[25];

  // Late pipeline, insertion and TX
  assign late_load = valid_tap[31:24] | valid_tap[30:23];
  assign insert_load = start_tap[32] & valid_tap[32];
  assign insert_half = start_tap[33] & valid_tap[33];
  assign final_load = valid_tap[32] | valid_tap[31];
  assign previous_final_load = valid_tap[33] | valid_tap[32];
  assign tx_load = valid_tap[33];

  // Output valids
  always @(posedge clk) begin
    if (reset) begin
      part_rx_valid <= 1'b0;
      hdr_valid <= 1'b0;
      hdr_half <= 1'b0;
      hdr_sds <= 1'b0;
      part_chk_valid <= 1'b0;
      part_tx_valid <= 1'b0;
    end else begin
      part_rx_valid <= start_tap[5] & valid_tap[5];
      hdr_valid <= (start_tap[10] & valid_tap[10]) | (start_tap[11] & valid_tap[11]);
      hdr_half <= start_tap[11] & valid_tap[11];
      hdr_sds <= (start_tap[11] & valid_tap[11]) ? sds_tap[11] : sds_tap[10];
      part_chk_valid <= start_tap[12] & valid_tap[12];
      part_tx_valid <= start_tap[26] & valid_tap[26];
    end
  end

  assign tx_valid = valid_tap[DEPTH];
  assign tx_start = start_tap[DEPTH];
  assign tx_pos = pos_tap[3*DEPTH-1 -: 3];
  assign tx_sds = sds_tap[DEPTH];

endmodule
