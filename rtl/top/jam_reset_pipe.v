// Reset pipeline

module jam_reset_pipe (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire partition_rst_n,
  output wire top_rst_n
);

  // Synchronize the release
  wire sync_rst_n;

  jam_reset_sync u_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(sync_rst_n)
  );

  // Register once for the partitions and once more for the top, to match their pin registers
  reg pipe_rst_n;
  (* keep *)
  reg own_rst_n;

  always @(posedge clk) begin
    pipe_rst_n <= sync_rst_n;
    own_rst_n <= pipe_rst_n;
  end

  assign partition_rst_n = pipe_rst_n;

  // Hold the top's own reset inactive in test mode, as the partitions do
  assign top_rst_n = own_rst_n | test_mode;

endmodule
