// Jam log banks

module jam_match_log (
  input  wire         clk,
  input  wire         reset,
  input  wire         read_enable,
  input  wire [9:0]   read_number,
  input  wire         write_enable,
  input  wire [9:0]   write_number,
  input  wire [31:0]  write_data,
  output wire [127:0] read_data
);

  reg         buffer_valid;
  reg  [1:0]  buffer_bank;
  reg  [7:0]  buffer_address;
  reg  [31:0] buffer_data;

  // Reads go first, so a write that meets a read of its bank waits one cycle in the buffer
  wire        conflict = write_enable & read_enable & (write_number[1:0] == read_number[1:0]);
  wire        buffer_read = read_enable & (read_number[1:0] == buffer_bank);

  always @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= conflict | (buffer_valid & buffer_read);
    end
  end

  always @(posedge clk) begin
    if (conflict) begin
      buffer_bank <= write_number[1:0];
      buffer_address <= write_number[9:2];
      buffer_data <= write_data;
    end
  end

  // Bank number[1:0], address number[9:2]
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : banks
      wire       read = read_enable & (read_number[1:0] == bank);
      wire       drain = buffer_valid & (buffer_bank == bank) & ~read;
      wire       direct = write_enable & (write_number[1:0] == bank) & ~read;
      wire [7:0] address = read ? read_number[9:2] : (drain ? buffer_address : write_number[9:2]);

      jam_sram_256x32 u_bank (
        .clk(clk),
        .enable(read | drain | direct),
        .write_enable(drain | direct),
        .addr(address),
        .write_data(drain ? buffer_data : write_data),
        .read_data(read_data[32*bank +: 32])
      );
    end
  endgenerate

endmodule
