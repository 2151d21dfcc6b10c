// Reset synchronizer

module jam_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  input  wire test_mode,
  output wire rst_n_sync
);

  reg meta;
  reg sync;

  // assert at once, release after two edges
  always @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // scan controls the reset directly
  assign rst_n_sync = test_mode ? rst_n_async : sync;

endmodule
