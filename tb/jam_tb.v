// Douro-JAM top-level testbench

`timescale 1ns/1ps

module jam_tb;

  localparam integer DEPTH = 65536;
  localparam integer LATENCY = 34;

  // A flit's trigger cycle comes 26 cycles after its RX start beat
  localparam integer TRIGGER_DELAY = 26;

  localparam integer QUEUE_DEPTH = 64;
  localparam integer MISMATCH_LIMIT = 8;
  localparam integer MISMATCH_WINDOW = 16;
  localparam integer WATCHDOG_MARGIN = 200;
  localparam integer PROGRESS_INTERVAL = 1000;

  // Ports
  reg clk;
  reg rst_n;
  reg [1023:0] rx_data;
  reg [23:0] rx_control;
  wire [1023:0] tx_data;
  wire [23:0] tx_control;
  wire [15:0] trig;
  wire [43:0] scan_out;

  // Case lines
  reg [1055:0] rx_lines [0:DEPTH-1];
  reg [1215:0] tx_lines [0:DEPTH-1];
  reg [31:0] info [0:7];

  // Run settings
  reg [8*64-1:0] test_name;
  reg [8*200-1:0] file_name;
  real period_ns;
  integer period_ps;
  integer half_ps;
  integer drive_ps;
  integer cycles;
  reg workload;
  integer window_first;
  integer window_last;
  reg loaded;

  // Check state
  integer mismatches;
  integer first_mismatch_cycle;
  reg [8*200-1:0] first_mismatch;
  reg [8*200-1:0] message;
  reg [8*40-1:0] source;
  reg reset_taken;
  reg was_held;
  integer first_held_edge;
  integer last_held_edge;
  integer queue [0:4*QUEUE_DEPTH-1];
  integer queue_head [0:3];
  integer queue_count [0:3];
  integer latency_measured;
  integer flits_seen;
  integer window_bytes;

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

  // Run failure
  task stop_with_failure;
    input [8*200-1:0] reason;
    begin
      $display("BENCH FAIL: %0s", reason);
      $finish;

      // Wait here, because Verilator ends the run only once this process suspends
      #1;
    end
  endtask

  // Record one mismatch
  task record_mismatch;
    input integer cycle;
    begin
      mismatches = mismatches + 1;
      if (mismatches == 1) begin
        first_mismatch = message;
        first_mismatch_cycle = cycle;
      end
      if (mismatches <= MISMATCH_LIMIT)
        $display("MISMATCH %0s", message);
    end
  endtask

  // Load the three case files
  task load_cases;
    integer line;
    begin
      for (line = 0; line < 8; line = line + 1)
        info[line] = 32'hffffffff;
      $sformat(file_name, "tests/cases/%0s.info.hex", test_name);
      $readmemh(file_name, info, 0, 7);
      if (info[0] == 32'hffffffff || info[4] != 0 || info[5] != 0 || info[6] != 0 || info[7] != 0) begin
        $sformat(message, "cannot read %0s", file_name);
        stop_with_failure(message);
      end
      cycles = info[0];
      workload = info[1] == 1;
      window_first = info[2];
      window_last = info[3];
      if (cycles < LATENCY + 2 || cycles > DEPTH) begin
        $sformat(message, "%0s gives %0d cycles, outside 36 to %0d", file_name, cycles, DEPTH);
        stop_with_failure(message);
      end
      if (workload && (window_first > window_last || window_last >= cycles)) begin
        $sformat(message, "%0s gives a measuring window of cycles %0d to %0d", file_name, window_first, window_last);
        stop_with_failure(message);
      end

      // Mark the first and last lines so that a missing or short file shows
      rx_lines[0] = {7'h7f, 1049'd0};
      rx_lines[cycles-1] = {7'h7f, 1049'd0};
      tx_lines[0] = {16'hffff, 1200'd0};
      tx_lines[cycles-1] = {16'hffff, 1200'd0};

      $sformat(file_name, "tests/cases/%0s.rx.hex", test_name);
      $readmemh(file_name, rx_lines, 0, cycles - 1);
      if (rx_lines[0][1055:1049] != 0 || rx_lines[cycles-1][1055:1049] != 0) begin
        $sformat(message, "cannot read %0d lines of %0s", cycles, file_name);
        stop_with_failure(message);
      end

      $sformat(file_name, "tests/cases/%0s.tx.hex", test_name);
      $readmemh(file_name, tx_lines, 0, cycles - 1);
      if (tx_lines[0][1215:1200] != 0 || tx_lines[cycles-1][1215:1200] != 0) begin
        $sformat(message, "cannot read %0d lines of %0s", cycles, file_name);
        stop_with_failure(message);
      end
    end
  endtask

  // Drive one RX line
  task drive_line;
    input integer cycle;
    reg [1055:0] line;
    begin
      line = rx_lines[cycle];
      rx_data = line[1023:0];
      rx_control = line[1047:1024];
      rst_n = line[1048];
    end
  endtask

  // Compare one group's control fields
  task compare_control;
    input integer cycle;
    input integer group;
    input [5:0] expected;
    input [5:0] seen;
    begin
      if (seen[0] !== expected[0]) begin
        $sformat(message, "cycle %0d group %0d tx_valid expected %b seen %b (%0s)", cycle, group, expected[0], seen[0], source);
        record_mismatch(cycle);
      end
      if (seen[1] !== expected[1]) begin
        $sformat(message, "cycle %0d group %0d tx_start expected %b seen %b (%0s)", cycle, group, expected[1], seen[1], source);
        record_mismatch(cycle);
      end
      if (seen[4:2] !== expected[4:2]) begin
        $sformat(message, "cycle %0d group %0d tx_pos expected %b seen %b (%0s)", cycle, group, expected[4:2], seen[4:2], source);
        record_mismatch(cycle);
      end
      if (seen[5] !== expected[5]) begin
        $sformat(message, "cycle %0d group %0d tx_sds expected %b seen %b (%0s)", cycle, group, expected[5], seen[5], source);
        record_mismatch(cycle);
      end
    end
  endtask

  // Compare the outputs with the TX line
  task compare_case;
    input integer cycle;
    reg [1215:0] expected;
    reg [1023:0] byte_bits;
    reg [1023:0] difference;
    integer group;
    integer i;
    begin
      expected = tx_lines[cycle];
      source = "case file";

      if (expected[1048]) begin
        for (group = 0; group < 4; group = group + 1)
          compare_control(cycle, group, expected[1024 + 6*group +: 6], tx_control[6*group +: 6]);
        if (trig !== expected[1071:1056]) begin
          $sformat(message, "cycle %0d trig expected %h seen %h (case file)", cycle, expected[1071:1056], trig);
          record_mismatch(cycle);
        end
      end

      for (i = 0; i < 128; i = i + 1)
        byte_bits[8*i +: 8] = {8{expected[1072 + i]}};
      difference = (tx_data ^ expected[1023:0]) & byte_bits;
      if (difference !== 1024'd0) begin
        for (i = 0; i < 128; i = i + 1) begin
          if (expected[1072 + i] && tx_data[8*i +: 8] !== expected[8*i +: 8]) begin
            $sformat(message, "cycle %0d group %0d byte %0d expected %h seen %h", cycle, i / 32, i % 32, expected[8*i +: 8], tx_data[8*i +: 8]);
            record_mismatch(cycle);
          end
        end
      end
    end
  endtask

  // Check the ports against the stated latency and reset
  task check_ports;
    input integer cycle;
    reg [1055:0] line;
    reg [5:0] seen;
    integer group;
    integer rx_cycle;
    integer latency;
    begin
      if (reset_taken && cycle > first_held_edge) begin

        // Reject unknown control and trigger
        for (group = 0; group < 4; group = group + 1) begin
          seen = tx_control[6*group +: 6];
          if ((^seen) === 1'bx) begin
            $sformat(message, "cycle %0d group %0d control unknown, sds %b pos %b start %b valid %b", cycle, group, seen[5], seen[4:2], seen[1], seen[0]);
            record_mismatch(cycle);
          end
        end
        if ((^trig) === 1'bx) begin
          $sformat(message, "cycle %0d trig unknown, seen %b", cycle, trig);
          record_mismatch(cycle);
        end

        // Expect idle TX after a reset
        if (last_held_edge >= cycle - LATENCY) begin
          for (group = 0; group < 4; group = group + 1) begin
            seen = tx_control[6*group +: 6];
            if (seen[0] !== 1'b0 || seen[1] !== 1'b0 || seen[5] !== 1'b0) begin
              $sformat(message, "cycle %0d group %0d valid %b start %b sds %b, expected 0 after reset at edge %0d", cycle, group, seen[0], seen[1], seen[5], last_held_edge);
              record_mismatch(cycle);
            end
          end
        end
        else begin
          line = rx_lines[cycle - LATENCY];
          $sformat(source, "RX cycle %0d", cycle - LATENCY);
          for (group = 0; group < 4; group = group + 1)
            compare_control(cycle, group, line[1024 + 6*group +: 6], tx_control[6*group +: 6]);
        end
        if (last_held_edge >= cycle - TRIGGER_DELAY && trig !== 16'd0) begin
          $sformat(message, "cycle %0d trig %h, expected 0 after reset at edge %0d", cycle, trig, last_held_edge);
          record_mismatch(cycle);
        end

        // Pair every TX start with its RX start
        for (group = 0; group < 4; group = group + 1) begin
          seen = tx_control[6*group +: 6];
          if (seen[0] === 1'b1 && seen[1] === 1'b1) begin
            if (queue_count[group] == 0) begin
              $sformat(message, "cycle %0d group %0d TX start without an RX start", cycle, group);
              record_mismatch(cycle);
            end
            else begin
              rx_cycle = queue[QUEUE_DEPTH*group + queue_head[group]];
              queue_head[group] = (queue_head[group] + 1) % QUEUE_DEPTH;
              queue_count[group] = queue_count[group] - 1;
              latency = cycle - rx_cycle;
              if (latency_measured < 0)
                latency_measured = latency;
              if (latency != latency_measured || latency != LATENCY) begin
                $sformat(message, "cycle %0d group %0d flit latency %0d cycles from RX start in cycle %0d, expected %0d", cycle, group, latency, rx_cycle, LATENCY);
                record_mismatch(cycle);
              end
              if (group == 0)
                flits_seen = flits_seen + 1;
            end
          end
        end
      end

      // Count valid TX bytes in the measuring window
      if (workload && cycle >= window_first && cycle <= window_last) begin
        for (group = 0; group < 4; group = group + 1) begin
          if (tx_control[6*group] === 1'b1)
            window_bytes = window_bytes + 32;
        end
      end
    end
  endtask

  // Follow the reset pipeline at one rising edge
  task count_edge;
    input integer edge_index;
    reg [1055:0] line;
    reg held;
    integer j;
    integer group;
    integer slot;
    begin

      // The logic is held in reset at edge e when rst_n was low in cycle e-4, e-3 or e-2
      held = 1'b0;
      for (j = edge_index - 4; j <= edge_index - 2; j = j + 1) begin
        if (j >= 0) begin
          line = rx_lines[j];
          if (line[1048] == 1'b0)
            held = 1'b1;
        end
      end

      if (held) begin
        if (!was_held)
          $display("jam_tb: %0s reset takes hold at edge %0d", test_name, edge_index);
        if (!reset_taken)
          first_held_edge = edge_index;
        reset_taken = 1'b1;
        last_held_edge = edge_index;
        for (group = 0; group < 4; group = group + 1) begin
          queue_head[group] = 0;
          queue_count[group] = 0;
        end
      end
      else if (reset_taken) begin
        if (was_held)
          $display("jam_tb: %0s reset released, first RX beat taken at edge %0d", test_name, edge_index);
        line = rx_lines[edge_index];
        for (group = 0; group < 4; group = group + 1) begin
          if (line[1024 + 6*group] && line[1025 + 6*group]) begin
            if (queue_count[group] == QUEUE_DEPTH) begin
              $sformat(message, "cycle %0d group %0d more than %0d flits in flight", edge_index, group, QUEUE_DEPTH);
              record_mismatch(edge_index);
            end
            else begin
              slot = (queue_head[group] + queue_count[group]) % QUEUE_DEPTH;
              queue[QUEUE_DEPTH*group + slot] = edge_index;
              queue_count[group] = queue_count[group] + 1;
            end
          end
        end
      end
      was_held = held;
    end
  endtask

  // Close the run
  task finish_run;
    integer group;
    integer i;
    integer rx_cycle;
    begin

      // Find RX starts that never reached TX
      for (group = 0; group < 4; group = group + 1) begin
        for (i = 0; i < queue_count[group]; i = i + 1) begin
          rx_cycle = queue[QUEUE_DEPTH*group + (queue_head[group] + i) % QUEUE_DEPTH];
          if (rx_cycle + LATENCY < cycles) begin
            $sformat(message, "group %0d RX start in cycle %0d never reached TX", group, rx_cycle);
            record_mismatch(rx_cycle + LATENCY);
          end
        end
      end

      if (mismatches > 0) begin
        $sformat(message, "%0s, %0d mismatches", first_mismatch, mismatches);
        stop_with_failure(message);
      end
      if (latency_measured < 0)
        stop_with_failure("no flit reached TX");

      $display("jam_tb: %0s done, %0d cycles, %0d flits seen", test_name, cycles, flits_seen);
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE latency_cycles %0d", latency_measured);
      if (workload)
        $display("FIGURE tx_bytes_per_cycle %0.3f", window_bytes * 1.0 / (window_last - window_first + 1));
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Main sequence
  initial begin : main
    integer cycle;
    integer group;

    clk = 1'b0;
    rst_n = 1'b1;
    rx_data = 1024'd0;
    rx_control = 24'd0;
    loaded = 1'b0;
    mismatches = 0;
    first_mismatch_cycle = 0;
    reset_taken = 1'b0;
    was_held = 1'b0;
    first_held_edge = -1;
    last_held_edge = -1;
    latency_measured = -1;
    flits_seen = 0;
    window_bytes = 0;
    for (group = 0; group < 4; group = group + 1) begin
      queue_head[group] = 0;
      queue_count[group] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      stop_with_failure("no +test=NAME given");
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns < 0.01)
      stop_with_failure("+period_ns must be at least 0.01");

    // Round the clock phases to whole picoseconds so that the edges do not drift
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    half_ps = period_ps / 2;
    drive_ps = period_ps / 8;

    load_cases;
    $display("jam_tb: run %0s, %0d cycles, clock period %0.3f ns%0s", test_name, cycles, period_ns, workload ? ", workload" : "");
    loaded = 1'b1;

    // Apply line k just after edge k-1, and compare line k at the falling edge before edge k
    // Drop rst_n after time 0, so that its fall reaches the synchronizer's asynchronous clear
    // whatever value the simulator gave it at start
    #(drive_ps / 1000.0);
    drive_line(0);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      if (cycle == 0)
        #((half_ps - drive_ps) / 1000.0);
      else
        #((period_ps - half_ps - drive_ps) / 1000.0);
      compare_case(cycle);
      check_ports(cycle);
      if (mismatches >= MISMATCH_LIMIT || (mismatches > 0 && cycle >= first_mismatch_cycle + MISMATCH_WINDOW)) begin
        $sformat(message, "%0s, %0d mismatches by cycle %0d", first_mismatch, mismatches, cycle);
        stop_with_failure(message);
      end
      clk = 1'b0;

      #(half_ps / 1000.0);
      clk = 1'b1;
      count_edge(cycle);

      #(drive_ps / 1000.0);
      if (cycle + 1 < cycles)
        drive_line(cycle + 1);

      if ((cycle + 1) % PROGRESS_INTERVAL == 0)
        $display("jam_tb: %0s cycle %0d of %0d, %0d flits seen, %0d mismatches", test_name, cycle + 1, cycles, flits_seen, mismatches);
    end

    finish_run;
  end

  // Watchdog
  initial begin : watchdog
    wait (loaded === 1'b1);
    #((cycles + WATCHDOG_MARGIN) * (period_ps / 1000.0));
    $display("BENCH FAIL: watchdog after %0d cycles of run %0s", cycles + WATCHDOG_MARGIN, test_name);
    $finish;
  end

endmodule
