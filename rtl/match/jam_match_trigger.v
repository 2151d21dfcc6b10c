// Trigger events

module jam_match_trigger (
  input  wire        clk,
  input  wire        reset,
  input  wire        valid_20,
  input  wire [9:0]  status_20,
  input  wire [11:0] first_triggers,
  input  wire [11:0] second_triggers,
  input  wire        span_unmatched_20,
  input  wire        refused_20,
  output reg  [15:0] evt_trig
);

  localparam GOOD = 0;
  localparam FRAMED = 2;
  localparam REPLAY = 4;
  localparam FAILED = 5;
  localparam APPLY = 8;

  wire        compared = status_20[GOOD] & status_20[FRAMED];
  wire [15:0] events = {status_20[REPLAY],
                        status_20[FAILED],
                        refused_20,
                        span_unmatched_20 & status_20[APPLY],
                        (first_triggers | second_triggers) & {12{compared}}};

  // Pulse once for each flit
  always @(posedge clk) begin
    if (reset) begin
      evt_trig <= 16'd0;
    end else begin
      evt_trig <= valid_20 ? events : 16'd0;
    end
  end

endmodule
