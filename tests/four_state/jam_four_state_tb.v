// Four-state reset check

`timescale 1ns/1ps

module jam_four_state_tb;

  localparam integer RESET_CYCLES = 4;
  localparam integer IDLE_CYCLES = 60;
  localparam integer FLIT_BEATS = 8;
  localparam integer DRAIN_CYCLES = 48;
  localparam integer CYCLES = RESET_CYCLES + IDLE_CYCLES + FLIT_BEATS + DRAIN_CYCLES;
  localparam integer REPORT_LIMIT = 10;

  // Reset takes hold at edge 2 with rst_n low from time 0, and sampling starts with the outputs of edge 5
  localparam integer HOLD_EDGE = 2;
  localparam integer FIRST_SAMPLED = HOLD_EDGE + 4;

  // Ports
  reg clk;
  reg rst_n;
  reg [1023:0] rx_data;
  reg [23:0] rx_control;
  wire [1023:0] tx_data;
  wire [23:0] tx_control;
  wire [15:0] trig;
  wire [43:0] scan_out;

  integer unknowns;
  integer samples;

  jam_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx0_data(rx_data[255:0]),
    .rx0_valid(rx_control[0]),
    .rx0_start(rx_control[1]),
    .rx0_pos(rx_control[4:2]),
    .rx0_sds(rx_control[5]),
    .rx1_data(rx_data[511:256]),
    .rx1_valid(rx_control[6]),
    .rx1_start(rx_control[7]),
    .rx1_pos(rx_control[10:8]),
    .rx1_sds(rx_control[11]),
    .rx2_data(rx_data[767:512]),
    .rx2_valid(rx_control[12]),
    .rx2_start(rx_control[13]),
    .rx2_pos(rx_control[16:14]),
    .rx2_sds(rx_control[17]),
    .rx3_data(rx_data[1023:768]),
    .rx3_valid(rx_control[18]),
    .rx3_start(rx_control[19]),
    .rx3_pos(rx_control[22:20]),
    .rx3_sds(rx_control[23]),
    .tx0_data(tx_data[255:0]),
    .tx0_valid(tx_control[0]),
    .tx0_start(tx_control[1]),
    .tx0_pos(tx_control[4:2]),
    .tx0_sds(tx_control[5]),
    .tx1_data(tx_data[511:256]),
    .tx1_valid(tx_control[6]),
    .tx1_start(tx_control[7]),
    .tx1_pos(tx_control[10:8]),
    .tx1_sds(tx_control[11]),
    .tx2_data(tx_data[767:512]),
    .tx2_valid(tx_control[12]),
    .tx2_start(tx_control[13]),
    .tx2_pos(tx_control[16:14]),
    .tx2_sds(tx_control[17]),
    .tx3_data(tx_data[1023:768]),
    .tx3_valid(tx_control[18]),
    .tx3_start(tx_control[19]),
    .tx3_pos(tx_control[22:20]),
    .tx3_sds(tx_control[23]),
    .trig(trig),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(44'd0),
    .scan_out(scan_out)
  );

  // Report one unknown output
  task report_unknown;
    input [8*80-1:0] message;
    begin
      unknowns = unknowns + 1;
      if (unknowns <= REPORT_LIMIT)
        $display("four_state: %0s", message);
    end
  endtask

  // Sample the control outputs
  task sample_outputs;
    input integer cycle;
    reg [5:0] field;
    reg [8*80-1:0] message;
    integer group;
    begin
      samples = samples + 1;
      for (group = 0; group < 4; group = group + 1) begin
        field = tx_control[6*group +: 6];
        if ((^field[0]) === 1'bx) begin
          $sformat(message, "cycle %0d tx%0d_valid is %b", cycle, group, field[0]);
          report_unknown(message);
        end
        if ((^field[1]) === 1'bx) begin
          $sformat(message, "cycle %0d tx%0d_start is %b", cycle, group, field[1]);
          report_unknown(message);
        end
        if ((^field[4:2]) === 1'bx) begin
          $sformat(message, "cycle %0d tx%0d_pos is %b", cycle, group, field[4:2]);
          report_unknown(message);
        end
        if ((^field[5]) === 1'bx) begin
          $sformat(message, "cycle %0d tx%0d_sds is %b", cycle, group, field[5]);
          report_unknown(message);
        end
      end
      if ((^trig) === 1'bx) begin
        $sformat(message, "cycle %0d trig is %b", cycle, trig);
        report_unknown(message);
      end
    end
  endtask

  // Drive the RX beat of one cycle
  task drive_beat;
    input integer cycle;
    integer beat;
    reg [5:0] field;
    begin
      rst_n = cycle >= RESET_CYCLES;
      rx_data = 1024'd0;
      field = 6'd0;
      beat = cycle - RESET_CYCLES - IDLE_CYCLES;

      // Send packed all-zero flits at position 0, the first one opening a data stream
      if (beat >= 0 && beat < FLIT_BEATS) begin
        field[0] = 1'b1;
        field[1] = beat % 2 == 0;
        field[5] = beat == 0;
      end
      rx_control = {4{field}};
    end
  endtask

  // Main sequence
  initial begin : main
    integer cycle;

    unknowns = 0;
    samples = 0;
    clk = 1'b0;
    $display("four_state: rst_n low for %0d cycles from an unknown state", RESET_CYCLES);
    drive_beat(0);

    // Apply each beat just after a rising edge and sample at the falling edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      if (cycle == 0)
        #0.5;
      else
        #0.375;
      if (cycle >= FIRST_SAMPLED)
        sample_outputs(cycle);
      clk = 1'b0;

      #0.5;
      clk = 1'b1;

      #0.125;
      if (cycle + 1 == RESET_CYCLES)
        $display("four_state: rst_n released in cycle %0d, idle RX for %0d cycles", RESET_CYCLES, IDLE_CYCLES);
      if (cycle + 1 == RESET_CYCLES + IDLE_CYCLES)
        $display("four_state: %0d valid beats from cycle %0d", FLIT_BEATS, cycle + 1);
      drive_beat(cycle + 1);
    end

    $display("four_state: %0d cycles sampled from cycle %0d, %0d unknown values", samples, FIRST_SAMPLED, unknowns);
    if (unknowns == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL: %0d unknown values on TX control or trig", unknowns);
    $finish;
  end

endmodule
