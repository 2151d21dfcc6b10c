// Trigger pipeline

module jam_trigger_pipe (
  input  wire        clk,
  input  wire        partition_rst_n,
  input  wire        test_mode,
  input  wire [15:0] evt_trig,
  output reg  [15:0] trig
);

  // Register the reset beside each stage
  // The stages span the strip from the match to the east edge, so each takes its own copy of the
  // top's reset register rather than one register's wire across the whole strip.
  (* keep *)
  reg near_match_rst_n;
  (* keep *)
  reg midway_rst_n;
  (* keep *)
  reg trig_rst_n;

  always @(posedge clk)
    near_match_rst_n <= partition_rst_n;

  always @(posedge clk)
    midway_rst_n <= partition_rst_n;

  always @(posedge clk)
    trig_rst_n <= partition_rst_n;

  // Hold the resets inactive in test mode, as the top's own reset is
  wire near_match_reset = ~(near_match_rst_n | test_mode);
  wire midway_reset = ~(midway_rst_n | test_mode);
  wire trig_reset = ~(trig_rst_n | test_mode);

  // Carry the events from the match to the east edge
  reg [15:0] near_match;
  reg [15:0] midway;

  always @(posedge clk) begin
    if (near_match_reset)
      near_match <= 16'h0000;
    else
      near_match <= evt_trig;
  end

  always @(posedge clk) begin
    if (midway_reset)
      midway <= 16'h0000;
    else
      midway <= near_match;
  end

  always @(posedge clk) begin
    if (trig_reset)
      trig <= 16'h0000;
    else
      trig <= midway;
  end

endmodule
