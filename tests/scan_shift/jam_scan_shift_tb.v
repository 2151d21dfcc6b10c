// Scan shift testbench

`timescale 1ns/1ps

module jam_scan_shift_tb;

  `include "scan_sizes.vh"

  // Rounds of LONGEST edges: random bits, then one round for each bit of a flop's position in its
  // chain, which together give every position its own code, then a flush of zeros. Every stage
  // inverts, so a round of zeros leaves the position's parity in the flops and costs little
  // switching, and so does each code round.
  localparam CODE_BITS = $clog2(LONGEST + 1);
  localparam ROUNDS = 1 + CODE_BITS;
  localparam EDGES = (ROUNDS + 1) * LONGEST;
  localparam SEARCH_WINDOW = 256;

  reg clk;
  reg rst_n;
  reg scan_en;
  reg test_mode;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg [FLOPS-1:0] probe;

  integer chain_port [0:CHAINS-1];
  integer chain_length [0:CHAINS-1];
  integer chain_first [0:CHAINS-1];
  integer chain_order_misses [0:CHAINS-1];

  // Bits driven before and seen after each edge on every port, from edge 1
  reg shifted_in [0:CHAINS*(EDGES+1)-1];
  reg shifted_out [0:CHAINS*(EDGES+1)-1];

  `include "scan_dut.vh"

  integer seed;
  integer round;
  integer step;
  integer edge_count;
  integer port;
  integer chain;
  integer position;
  integer expected;
  integer misses;
  integer order_misses;
  integer chain_misses;
  integer bit_value;

  // 100 MHz shift clock
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Expected QN of the flop at a position of a chain after the given edge
  function integer held(input integer port_index, input integer edge_index, input integer place);
    held = shifted_in[port_index*(EDGES+1) + edge_index - place + 1] ^ (place & 1);
  endfunction

  // Number of edges by which a port's output follows its input, by search, or -1
  function integer measured_delay(input integer port_index);
    integer delay;
    integer polarity;
    integer index;
    integer agree;
    begin
      measured_delay = -1;
      for (delay = 0; delay <= 2 * LONGEST - SEARCH_WINDOW && measured_delay < 0; delay = delay + 1) begin
        for (polarity = 0; polarity < 2 && measured_delay < 0; polarity = polarity + 1) begin
          agree = 1;
          for (index = 2 * LONGEST - SEARCH_WINDOW + 1; index <= 2 * LONGEST && agree; index = index + 1) begin
            if (shifted_out[port_index*(EDGES+1) + index] !== (shifted_in[port_index*(EDGES+1) + index - delay + 1] ^ polarity)) begin
              agree = 0;
            end
          end
          if (agree) begin
            measured_delay = delay;
          end
        end
      end
    end
  endfunction

  initial begin
    load_chains;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      chain_order_misses[chain] = 0;
    end
    seed = 20240601;
    misses = 0;
    order_misses = 0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = {CHAINS{1'b0}};
    edge_count = 0;
    $display("scan_shift: %0d chains, %0d flops, longest %0d, %0d rounds of %0d edges and a flush",
      CHAINS, FLOPS, LONGEST, ROUNDS, LONGEST);
    $fflush;

    // Shift each round in, then read every listed flop by name
    for (round = 0; round <= ROUNDS; round = round + 1) begin
      for (step = 1; step <= LONGEST; step = step + 1) begin
        @(negedge clk);
        edge_count = edge_count + 1;
        position = LONGEST - step + 1;
        for (port = 0; port < CHAINS; port = port + 1) begin
          if (round == 0) begin
            bit_value = $random(seed) & 1;
          end else if (round < ROUNDS) begin
            bit_value = (position >> (round - 1)) & 1;
          end else begin
            bit_value = 0;
          end
          scan_in[port] = bit_value;
          shifted_in[port*(EDGES+1) + edge_count] = bit_value;
        end
        @(posedge clk);
        #1;
        for (port = 0; port < CHAINS; port = port + 1) begin
          shifted_out[port*(EDGES+1) + edge_count] = scan_out[port];
        end
      end
      if (round < ROUNDS) begin
        sample_probes;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          for (position = 1; position <= chain_length[chain]; position = position + 1) begin
            expected = held(chain_port[chain], edge_count, position);
            if (probe[chain_first[chain] + position - 1] !== expected) begin
              if (order_misses < 20) begin
                $display("SCAN_ORDER_MISS probe %0d: chain at scan_in[%0d] position %0d holds %b, expected %0d after round %0d",
                  chain_first[chain] + position - 1, chain_port[chain], position,
                  probe[chain_first[chain] + position - 1], expected, round);
              end
              order_misses = order_misses + 1;
              chain_order_misses[chain] = chain_order_misses[chain] + 1;
            end
          end
        end
        $display("scan_shift: round %0d of %0d shifted, %0d flop readings out of order so far", round + 1, ROUNDS, order_misses);
        $fflush;
      end
    end

    // Compare each port's output with its input, delayed by the chain's length
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      port = chain_port[chain];
      chain_misses = 0;
      for (step = chain_length[chain]; step <= EDGES; step = step + 1) begin
        if (shifted_out[port*(EDGES+1) + step] !== held(port, step, chain_length[chain])) begin
          chain_misses = chain_misses + 1;
        end
      end
      if (chain_misses) begin
        misses = misses + 1;
        expected = measured_delay(port);
        if (expected < 0) begin
          $display("SCAN_CHAIN_MISS scan_in[%0d]: %0d bits wrong at scan_out, no length fits, chain broken", port, chain_misses);
        end else begin
          $display("SCAN_CHAIN_MISS scan_in[%0d]: %0d bits wrong at scan_out, measured length %0d, chain file %0d",
            port, chain_misses, expected, chain_length[chain]);
        end
      end else begin
        $display("scan_shift: scan_in[%0d] to scan_out[%0d] shifts through %0d flops", port, port, chain_length[chain]);
      end
      if (chain_order_misses[chain]) begin
        $display("SCAN_CHAIN_MISS scan_in[%0d]: %0d flop readings out of order", port, chain_order_misses[chain]);
        if (!chain_misses) begin
          misses = misses + 1;
        end
      end
    end

    if (misses || order_misses) begin
      $display("SCAN_SHIFT FAIL: %0d of %0d chains wrong, %0d flop readings out of order", misses, CHAINS, order_misses);
    end else begin
      $display("SCAN_SHIFT PASS: %0d chains, %0d flops, every length and order as in the chain files", CHAINS, FLOPS);
    end
    $finish;
  end

endmodule
