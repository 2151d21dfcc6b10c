// Trigger pipeline

module jam_trigger_pipe (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] evt_trig,
  output reg  [15:0] trig
);

  // Carry the events from the match to the east edge
  reg [15:0] near_match;
  reg [15:0] midway;

  always @(posedge clk) begin
    if (!rst_n) begin
      near_match <= 16'h0000;
      midway <= 16'h0000;
      trig <= 16'h0000;
    end else begin
      near_match <= evt_trig;
      midway <= near_match;
      trig <= midway;
    end
  end

endmodule
