// Flit lock

module jam_flit_lock (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  rx_valid,
  input  wire [3:0]  rx_start,
  input  wire [11:0] rx_pos,
  input  wire [3:0]  rx_sds,
  output wire        lock_fix,
  output wire        lock
);

  // Register the markers at the ports
  reg [3:0]  port_valid;
  reg [3:0]  port_start;
  reg [11:0] port_pos;
  reg [3:0]  port_sds;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 4'b0000;
      port_start <= 4'b0000;
    end else begin
      port_valid <= rx_valid;
      port_start <= rx_start;
    end
  end

  always @(posedge clk) begin
    port_pos <= rx_pos;
    port_sds <= rx_sds;
  end

  // Compare the four groups
  wire [2:0] pos = port_pos[2:0];
  wire       valid_all = &port_valid;
  wire       start_any = |port_start;
  wire       start_all = &port_start;
  wire       pos_differs = (port_pos[5:3] != pos) || (port_pos[8:6] != pos) || (port_pos[11:9] != pos);
  wire       sds_differs = (port_sds != 4'b0000) && (port_sds != 4'b1111);
  wire       valid_differs = (port_valid != 4'b0000) && !valid_all;
  wire       start_differs = start_any && (port_start != 4'b1111);
  wire       disagree = valid_differs || start_differs || (start_any && (pos_differs || sds_differs));

  // Keep the three beats before the current one
  reg       previous_valid_all;
  reg       previous_start_any;
  reg       previous_start_all;
  reg       previous_disagree;
  reg [2:0] previous_pos;
  reg       older_valid_all;
  reg       older_start_any;
  reg       older_start_all;
  reg       older_disagree;
  reg [2:0] older_pos;
  reg       earlier_start_any;

  always @(posedge clk) begin
    if (!rst_n) begin
      previous_valid_all <= 1'b0;
      previous_start_any <= 1'b0;
      previous_start_all <= 1'b0;
      previous_disagree <= 1'b0;
      older_valid_all <= 1'b0;
      older_start_any <= 1'b0;
      older_start_all <= 1'b0;
      older_disagree <= 1'b0;
      earlier_start_any <= 1'b0;
    end else begin
      previous_valid_all <= valid_all;
      previous_start_any <= start_any;
      previous_start_all <= start_all;
      previous_disagree <= disagree;
      older_valid_all <= previous_valid_all;
      older_start_any <= previous_start_any;
      older_start_all <= previous_start_all;
      older_disagree <= previous_disagree;
      earlier_start_any <= older_start_any;
    end
  end

  always @(posedge clk) begin
    previous_pos <= pos;
    older_pos <= previous_pos;
  end

  // Judge the flit that started two beats ago. A slice that took a start in the beat before still
  // sends that flit's second half when this one's first half arrives, so this flit never reaches the
  // match whole and must not be locked.
  wire start_ok = older_valid_all && !older_disagree && !earlier_start_any;
  wire middle_ok = previous_valid_all && !previous_disagree && !previous_start_any;
  wire tail_ok = (older_pos == 3'd0) || (valid_all && !disagree && (!start_any || pos == older_pos));
  wire well_formed = start_ok && middle_ok && tail_ok;

  // Lock every well formed flit for the FEC decoder
  reg [4:0] fix_delay;

  always @(posedge clk) begin
    if (!rst_n)
      fix_delay <= 5'd0;
    else
      fix_delay <= {fix_delay[3:0], older_start_any && well_formed};
  end

  assign lock_fix = fix_delay[4];

  // Carry the match's lock from cycle 2 to cycle 10. It is 0 only for a flit that all four groups
  // started and that is not well formed, because a start beat with rx_valid low reaches no slice and
  // the match learns of that flit from this pin alone. The match registers it in cycle 11, since at a
  // gap of 4 beats the next flit is still in cycle 11 when a header that spans into it reaches the
  // compare lanes.
  reg [8:0] lock_delay;

  always @(posedge clk) begin
    if (!rst_n)
      lock_delay <= 9'h1ff;
    else
      lock_delay <= {lock_delay[7:0], !older_start_all || well_formed};
  end

  assign lock = lock_delay[8];

endmodule
