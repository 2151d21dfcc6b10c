// Delay-line memory, 64 words of 64 bits, one read and one write port

module jam_sram_64x64 (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [5:0]  read_addr,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [5:0]  write_addr,
  input  wire [63:0] write_data
);

  fakeregfile_64x64 u_mem (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
