// Boundary table of one segment

module jam_match_segment #(
  parameter BASE = 0,
  parameter SIZE = 16,
  parameter SECOND = 12,
  parameter THIRD = 8,
  parameter FOURTH = 4
) (
  input  wire                 clock_1,
  input  wire                 clock_2,
  input  wire                 clock_3,
  input  wire                 clock_4,
  input  wire [32*SIZE-1:0]   words_1,
  input  wire [32*SIZE-1:0]   words_2,
  input  wire [32*SIZE-1:0]   words_3,
  input  wire [32*SIZE-1:0]   words_4,
  output wire [12*SIZE-1:0]   exit_table,
  output wire [SIZE*SIZE-1:0] start_table
);

  // Exit values are flit positions minus 59, so the last segment gives the carry itself
  localparam integer OFFSET = BASE + 4096 - 59;
  localparam [4:0] LIMIT = SIZE;

  // Each stage registers only the positions that it resolves. A register holds for the two cycles of
  // a flit, so the top positions are copied once for the last stage and the next positions once for
  // the table's use, one cycle after the last stage.
  localparam integer TOP = SIZE - SECOND;
  localparam integer NEXT = SECOND - THIRD;
  localparam integer LOWER = THIRD - FOURTH;

  reg  [12*TOP-1:0]        exit_top_1;
  reg  [SIZE*TOP-1:0]      start_top_1;
  reg  [12*TOP-1:0]        exit_top_3;
  reg  [SIZE*TOP-1:0]      start_top_3;
  reg  [12*NEXT-1:0]       exit_next_2;
  reg  [SIZE*NEXT-1:0]     start_next_2;
  reg  [12*NEXT-1:0]       exit_next_4;
  reg  [SIZE*NEXT-1:0]     start_next_4;
  reg  [12*LOWER-1:0]      exit_lower_3;
  reg  [SIZE*LOWER-1:0]    start_lower_3;
  reg  [12*FOURTH-1:0]     exit_bottom_4;
  reg  [SIZE*FOURTH-1:0]   start_bottom_4;
  reg  [12*SIZE-1:0]       exit_work_1;
  reg  [SIZE*SIZE-1:0]     start_work_1;
  reg  [12*SIZE-1:0]       exit_work_2;
  reg  [SIZE*SIZE-1:0]     start_work_2;
  reg  [12*SIZE-1:0]       exit_work_3;
  reg  [SIZE*SIZE-1:0]     start_work_3;
  reg  [12*SIZE-1:0]       exit_work_4;
  reg  [SIZE*SIZE-1:0]     start_work_4;
  reg  [SIZE+11:0]         entry_1;
  reg  [SIZE+11:0]         entry_2;
  reg  [SIZE+11:0]         entry_3;
  reg  [SIZE+11:0]         entry_4;
  integer                  position_1;
  integer                  position_2;
  integer                  position_3;
  integer                  position_4;

  // Follow a TLP that starts at one position to the positions above it
  function automatic [SIZE+11:0] resolve;
    input [17:0]          type_length;
    input [3:0]           position_in;
    input [12*SIZE-1:0]   exits;
    input [SIZE*SIZE-1:0] starts;
    reg   [10:0]          payload;
    reg   [10:0]          length;
    reg   [11:0]          next;
    reg   [11:0]          exit_value;
    reg   [SIZE-1:0]      start_row;
    integer               target;
    begin
      payload = 11'd0;
      if (type_length[16]) begin
        payload = {(type_length[9:0] == 10'd0), type_length[9:0]};
      end
      length = (type_length[15] ? 11'd4 : 11'd3) + payload;
      if (type_length[17:10] == 8'h00) begin
        length = 11'd1;
      end
      next = {8'd0, position_in} + {1'b0, length};
      exit_value = next + OFFSET[11:0];
      start_row = {SIZE{1'b0}};
      start_row[position_in] = 1'b1;
      if ((next[11:4] == 8'd0) && ({1'b0, next[3:0]} < LIMIT)) begin
        exit_value = 12'd0;
        for (target = 0; target < SIZE; target = target + 1) begin
          if (next[3:0] == target[3:0]) begin
            exit_value = exit_value | exits[12*target +: 12];
            start_row = start_row | starts[SIZE*target +: SIZE];
          end
        end
      end
      resolve = {start_row, exit_value};
    end
  endfunction

  // Resolve the top positions first
  always @(*) begin
    exit_work_1 = {12*SIZE{1'b0}};
    entry_1 = {(SIZE+12){1'b0}};
    start_work_1 = {SIZE*SIZE{1'b0}};
    for (position_1 = SIZE - 1; position_1 >= SECOND; position_1 = position_1 - 1) begin
      entry_1 = resolve({words_1[32*position_1+24 +: 8], words_1[32*position_1 +: 10]}, position_1[3:0], exit_work_1, start_work_1);
      exit_work_1[12*position_1 +: 12] = entry_1[11:0];
      start_work_1[SIZE*position_1 +: SIZE] = entry_1[SIZE+11:12];
    end
  end

  always @(posedge clock_1) begin
    exit_top_1 <= exit_work_1[12*SECOND +: 12*TOP];
    start_top_1 <= start_work_1[SIZE*SECOND +: SIZE*TOP];
  end

  // Resolve the next positions
  always @(*) begin
    exit_work_2 = {exit_top_1, {12*SECOND{1'b0}}};
    entry_2 = {(SIZE+12){1'b0}};
    start_work_2 = {start_top_1, {SIZE*SECOND{1'b0}}};
    for (position_2 = SECOND - 1; position_2 >= THIRD; position_2 = position_2 - 1) begin
      entry_2 = resolve({words_2[32*position_2+24 +: 8], words_2[32*position_2 +: 10]}, position_2[3:0], exit_work_2, start_work_2);
      exit_work_2[12*position_2 +: 12] = entry_2[11:0];
      start_work_2[SIZE*position_2 +: SIZE] = entry_2[SIZE+11:12];
    end
  end

  always @(posedge clock_2) begin
    exit_next_2 <= exit_work_2[12*THIRD +: 12*NEXT];
    start_next_2 <= start_work_2[SIZE*THIRD +: SIZE*NEXT];
  end

  // Resolve the next positions, and copy the top ones for the last stage
  always @(*) begin
    exit_work_3 = {exit_top_1, exit_next_2, {12*THIRD{1'b0}}};
    entry_3 = {(SIZE+12){1'b0}};
    start_work_3 = {start_top_1, start_next_2, {SIZE*THIRD{1'b0}}};
    for (position_3 = THIRD - 1; position_3 >= FOURTH; position_3 = position_3 - 1) begin
      entry_3 = resolve({words_3[32*position_3+24 +: 8], words_3[32*position_3 +: 10]}, position_3[3:0], exit_work_3, start_work_3);
      exit_work_3[12*position_3 +: 12] = entry_3[11:0];
      start_work_3[SIZE*position_3 +: SIZE] = entry_3[SIZE+11:12];
    end
  end

  always @(posedge clock_3) begin
    exit_lower_3 <= exit_work_3[12*FOURTH +: 12*LOWER];
    start_lower_3 <= start_work_3[SIZE*FOURTH +: SIZE*LOWER];
    exit_top_3 <= exit_top_1;
    start_top_3 <= start_top_1;
  end

  // Resolve the bottom positions, and copy the next ones for the table's use
  always @(*) begin
    exit_work_4 = {exit_top_3, exit_next_2, exit_lower_3, {12*FOURTH{1'b0}}};
    entry_4 = {(SIZE+12){1'b0}};
    start_work_4 = {start_top_3, start_next_2, start_lower_3, {SIZE*FOURTH{1'b0}}};
    for (position_4 = FOURTH - 1; position_4 >= 0; position_4 = position_4 - 1) begin
      entry_4 = resolve({words_4[32*position_4+24 +: 8], words_4[32*position_4 +: 10]}, position_4[3:0], exit_work_4, start_work_4);
      exit_work_4[12*position_4 +: 12] = entry_4[11:0];
      start_work_4[SIZE*position_4 +: SIZE] = entry_4[SIZE+11:12];
    end
  end

  always @(posedge clock_4) begin
    exit_bottom_4 <= exit_work_4[0 +: 12*FOURTH];
    start_bottom_4 <= start_work_4[0 +: SIZE*FOURTH];
    exit_next_4 <= exit_next_2;
    start_next_4 <= start_next_2;
  end

  // Give the table for the cycle after the last stage
  assign exit_table = {exit_top_3, exit_next_4, exit_lower_3, exit_bottom_4};
  assign start_table = {start_top_3, start_next_4, start_lower_3, start_bottom_4};

endmodule
