// Gated pipeline register

module jam_slice_stage #(
  parameter WIDTH = 256
) (
  input  wire             clk,
  input  wire             scan_en,
  input  wire             load,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  wire stage_clk;

  jam_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always @(posedge stage_clk) begin
    q <= d;
  end

endmodule
