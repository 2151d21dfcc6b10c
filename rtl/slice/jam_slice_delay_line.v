// Delay line of aligned halves

module jam_slice_delay_line (
  input  wire         clk,
  input  wire         reset,
  input  wire [255:0] aligned,
  input  wire         read_enable,
  output wire [255:0] delayed
);

  // Read each half 18 cycles after its write, so that it reaches the
  // rewrite together with its actions
  localparam [5:0] DISTANCE = 6'd18;

  reg  [5:0] write_address;
  wire [5:0] read_address;

  // Free-running cycle count
  always @(posedge clk) begin
    if (reset) begin
      write_address <= 6'd0;
    end else begin
      write_address <= write_address + 6'd1;
    end
  end

  assign read_address = write_address - DISTANCE;

  // One memory per lane, lane byte i at [8i +: 8]
  genvar lane;
  genvar dw;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [63:0] write_data;
      wire [63:0] read_data;
      for (dw = 0; dw < 8; dw = dw + 1) begin : g_dw
        assign write_data[8*dw +: 8] = aligned[32*dw + 8*(3-lane) +: 8];
        assign delayed[32*dw + 8*(3-lane) +: 8] = read_data[8*dw +: 8];
      end
      jam_sram_64x64 u_memory (
        .clk(clk),
        .read_enable(read_enable),
        .read_addr(read_address),
        .read_data(read_data),
        .write_enable(1'b1),
        .write_addr(write_address),
        .write_data(write_data)
      );
    end
  endgenerate

endmodule
