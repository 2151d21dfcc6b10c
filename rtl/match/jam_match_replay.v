// Replay decision and jam-log records

module jam_match_replay (
  input  wire         clk,
  input  wire         reset,
  input  wire         clock_12,
  input  wire         clock_13,
  input  wire         clock_15,
  input  wire         clock_16,
  input  wire         clock_17,
  input  wire         clock_19,
  input  wire [21:14] valid,
  input  wire [9:0]   number_12,
  input  wire         stream_start_12,
  input  wire         crc_ok_15,
  input  wire         lock_15,
  input  wire [127:0] stored_12,
  input  wire [10:0]  carry_in_14,
  input  wire [10:0]  carry_out_15,
  input  wire         version_live_16,
  input  wire         span_hit_19,
  input  wire [3:0]   span_rule_19,
  input  wire         null_out_20,
  input  wire [11:0]  replace_out_20,
  output wire [10:0]  carry_next_13,
  output wire         advance_15,
  output reg  [9:0]   status_16,
  output reg  [9:0]   status_18,
  output reg  [9:0]   status_20,
  output wire         version_next_16,
  output reg          version_18,
  output reg          version_20,
  output wire         span_logged_hit_18,
  output wire [3:0]   span_logged_rule_18,
  output wire         null_in_19,
  output wire [11:0]  replace_in_19,
  output wire         write_enable_20,
  output wire [9:0]   write_number_20,
  output wire [31:0]  write_data_20
);

  // Carry sources
  localparam [2:0] UNFRAMED = 3'd0;
  localparam [2:0] ZERO = 3'd1;
  localparam [2:0] LIVE = 3'd2;
  localparam [2:0] CHAIN = 3'd3;
  localparam [2:0] LOGGED = 3'd4;

  // Status bits
  localparam GOOD = 0;
  localparam LOCKED = 1;
  localparam FRAMED = 2;
  localparam REWRITE_LOGGED = 3;
  localparam REPLAY = 4;
  localparam FAILED = 5;
  localparam SET_LIVE = 6;
  localparam ADVANCE = 7;
  localparam APPLY = 8;
  localparam SET_CHAIN = 9;

  // Replay state
  reg  [9:0]   expected;
  reg  [8:0]   window;
  reg          skip_valid;
  reg  [9:0]   skip_low;
  reg  [9:0]   skip_high;
  reg          live_valid;
  reg  [9:0]   live_number;
  reg  [10:0]  live_carry;
  reg          live_null;
  reg  [11:0]  live_replace;
  reg          chain_valid;
  reg  [9:0]   chain_number;
  reg  [10:0]  chain_carry;
  reg          chain_null;
  reg  [11:0]  chain_replace;

  // State after the flit in cycles 14 and 15, should it be good
  reg  [9:0]   early_number;
  reg  [2:0]   early_choice;
  reg          early_new;
  reg          early_replay;
  reg          early_logged;
  reg          early_writes;
  reg          early_sets_live;
  reg          early_sets_chain;
  reg  [9:0]   early_expected;
  reg  [8:0]   early_window;
  reg          early_skip_valid;
  reg  [9:0]   early_skip_low;
  reg  [9:0]   early_skip_high;
  reg          early_live_valid;
  reg  [9:0]   early_live_number;
  reg          early_chain_valid;
  reg  [9:0]   early_chain_number;
  reg  [18:0]  early_late;
  reg  [2:0]   early_writer_ahead;

  // Records on their way to the jam log
  reg  [9:0]   number_13;
  reg  [9:0]   number_16;
  reg  [9:0]   number_18;
  reg  [9:0]   number_20;
  reg          writes_16;
  reg          writes_18;
  reg          writes_20;
  reg  [12:0]  early_16;
  reg  [12:0]  early_18;
  reg  [2:0]   choice_16;
  reg  [2:0]   choice_18;
  reg  [18:0]  late_16;
  reg  [17:0]  late_18;
  reg  [31:0]  record_20;
  reg  [2:0]   writer_ahead_16;
  reg          writer_near_18;
  reg          version_17;

  // Decide under both outcomes of the previous flit, whose CRC result arrives only in its cycle 15.
  // Outcome 0 leaves the state as it is, outcome 1 takes the previous flit's state after a good pass.
  wire         pending = valid[14] | valid[15];
  wire         early_framed = (early_choice != UNFRAMED);

  // Find the nearest earlier flit of this number that writes a record. A record still in the
  // pipeline is taken from there, as if every record were written at the read of its flit.
  wire         written_14 = pending & early_writes & (early_number == number_12);
  wire         written_16 = (valid[16] | valid[17]) & writes_16 & (number_16 == number_12);
  wire         written_18 = (valid[18] | valid[19]) & writes_18 & (number_18 == number_12);
  wire         written_20 = (valid[20] | valid[21]) & writes_20 & (number_20 == number_12);

  // Take the rewrite bit and the carry now. Outcome 1 takes them from the previous flit if it writes.
  wire [31:0]  stored = stored_12[32*number_12[1:0] +: 32];
  wire         in_flight = written_16 | written_18 | written_20;
  wire [12:0]  flight_early = written_16 ? early_16 : (written_18 ? early_18 : record_20[12:0]);
  wire [12:0]  record_early = in_flight ? flight_early : stored[12:0];
  wire [18:0]  record_late = written_20 ? record_20[31:13] : stored[31:13];
  wire [1:0]   record_valid = {written_14 ? early_framed : record_early[0], record_early[0]};

  // Keep the writer's distance in cycles, to collect the rest of its record as it completes
  wire [2:0]   flight_ahead = written_16 ? {2'b10, valid[17]} : (written_18 ? {2'b11, valid[19]} : 3'd0);

  wire [19:0]  state_expected = {pending ? early_expected : expected, expected};
  wire [17:0]  state_window = {pending ? early_window : window, window};
  wire [1:0]   state_skip_valid = {pending ? early_skip_valid : skip_valid, skip_valid};
  wire [19:0]  state_skip_low = {pending ? early_skip_low : skip_low, skip_low};
  wire [19:0]  state_skip_high = {pending ? early_skip_high : skip_high, skip_high};
  wire [1:0]   state_live_valid = {pending ? early_live_valid : live_valid, live_valid};
  wire [19:0]  state_live_number = {pending ? early_live_number : live_number, live_number};
  wire [1:0]   state_chain_valid = {pending ? early_chain_valid : chain_valid, chain_valid};
  wire [19:0]  state_chain_number = {pending ? early_chain_number : chain_number, chain_number};

  wire [9:0]   next_number_12 = number_12 + 10'd1;

  reg  [5:0]   hypothesis_choice;
  reg  [1:0]   hypothesis_new;
  reg  [1:0]   hypothesis_replay;
  reg  [1:0]   hypothesis_rewrite;
  reg  [1:0]   hypothesis_writes;
  reg  [1:0]   hypothesis_sets_live;
  reg  [1:0]   hypothesis_sets_chain;
  reg  [19:0]  hypothesis_expected;
  reg  [17:0]  hypothesis_window;
  reg  [1:0]   hypothesis_skip_valid;
  reg  [19:0]  hypothesis_skip_low;
  reg  [19:0]  hypothesis_skip_high;
  reg  [1:0]   hypothesis_live_valid;
  reg  [19:0]  hypothesis_live_number;
  reg  [1:0]   hypothesis_chain_valid;
  reg  [19:0]  hypothesis_chain_number;

  genvar outcome;
  generate
    for (outcome = 0; outcome < 2; outcome = outcome + 1) begin : hypothesis
      wire [9:0]  state_e = state_expected[10*outcome +: 10];
      wire [8:0]  state_w = state_window[9*outcome +: 9];
      wire        state_skip = state_skip_valid[outcome];
      wire [9:0]  state_low = state_skip_low[10*outcome +: 10];
      wire [9:0]  state_high = state_skip_high[10*outcome +: 10];
      wire        state_live = state_live_valid[outcome];
      wire [9:0]  state_live_n = state_live_number[10*outcome +: 10];
      wire        state_chain = state_chain_valid[outcome];
      wire [9:0]  state_chain_n = state_chain_number[10*outcome +: 10];

      // Classify the flit
      wire [9:0]  distance = state_e - number_12;
      wire        first = (state_w == 9'd0);
      wire        sequential = ~first & (distance == 10'd0);
      wire        ahead = ~first & distance[9];
      wire        replay = ~first & (distance != 10'd0) & ~distance[9];
      wire [9:0]  skip_offset = number_12 - state_low;
      wire [9:0]  skip_span = state_high - state_low;
      wire        skipped = state_skip & (skip_offset <= skip_span);
      wire        bottom = replay & skipped & (skip_offset == 10'd0);
      wire        held = replay & skipped & (skip_offset != 10'd0);
      wire        usable = replay & ~skipped & (distance <= {1'b0, state_w});
      wire        rewrite = usable & record_valid[outcome];
      wire        live_applies = state_live & (state_live_n == number_12);
      wire        chain_applies = state_chain & (state_chain_n == number_12);
      wire [2:0]  choice = held ? UNFRAMED :
                           (rewrite ? LOGGED :
                           (live_applies ? LIVE :
                           (chain_applies ? CHAIN :
                           (stream_start_12 ? ZERO : UNFRAMED))));
      wire        framed = (choice != UNFRAMED);
      wire        is_new = first | sequential | ahead;

      // Count the window up by the jump of the expected number
      wire [9:0]  age_expected = next_number_12 - state_e;
      wire [9:0]  jump = ahead ? age_expected : 10'd1;
      wire [10:0] window_sum = {2'd0, state_w} + {1'b0, jump};
      wire [8:0]  window_next = (window_sum > 11'd511) ? 9'd511 : window_sum[8:0];
      wire [9:0]  good_expected = is_new ? next_number_12 : state_e;

      // Mark the numbers that a jump skips, and move the range past its lowest number
      wire        last_skipped = bottom & (number_12 == state_high);
      wire        skip_marked = ahead | (state_skip & ~last_skipped);
      wire [9:0]  low_marked = (ahead & ~state_skip) ? state_e : (bottom ? next_number_12 : state_low);
      wire [9:0]  high_marked = ahead ? (number_12 - 10'd1) : state_high;

      // Age the range and the carries by their distance behind the expected number plus the jump.
      // The sum is kept to 11 bits, because 511 behind and a jump of 513 wrap to 0 in 10.
      wire [9:0]  chain_old_distance = state_e - state_chain_n;
      wire [10:0] age_low = {1'b0, state_e - state_low} + {1'b0, jump};
      wire [10:0] age_live = {1'b0, state_e - state_live_n} + {1'b0, jump};
      wire [10:0] age_chain = {1'b0, chain_old_distance} + {1'b0, jump};
      wire        low_old = |age_low[10:9];
      wire        live_old = |age_live[10:9];
      wire        chain_old = |age_chain[10:9];
      wire        skip_old = (ahead & ~state_skip) ? age_expected[9] : low_old;

      // Set the carries. The replay carry only moves nearer the expected number.
      wire        sets_live = framed & (is_new | (next_number_12 == state_e));
      wire [9:0]  chain_new_distance = state_e - next_number_12;
      wire        sets_chain = framed & replay & (~state_chain | (chain_new_distance < chain_old_distance));
      wire [9:0]  live_marked = sets_live ? next_number_12 : state_live_n;
      wire [9:0]  chain_marked = sets_chain ? next_number_12 : state_chain_n;

      always @(posedge clock_12) begin
        hypothesis_choice[3*outcome +: 3] <= choice;
        hypothesis_new[outcome] <= is_new;
        hypothesis_replay[outcome] <= replay;
        hypothesis_rewrite[outcome] <= rewrite;
        hypothesis_writes[outcome] <= is_new | bottom | (replay & ~held & ~rewrite & framed);
        hypothesis_sets_live[outcome] <= sets_live;
        hypothesis_sets_chain[outcome] <= sets_chain;
        hypothesis_expected[10*outcome +: 10] <= good_expected;
        hypothesis_window[9*outcome +: 9] <= is_new ? window_next : state_w;
        hypothesis_skip_valid[outcome] <= skip_marked & ~(is_new & skip_old);
        hypothesis_skip_low[10*outcome +: 10] <= low_marked;
        hypothesis_skip_high[10*outcome +: 10] <= high_marked;
        hypothesis_live_valid[outcome] <= (state_live | sets_live) & ~(is_new & ~sets_live & live_old);
        hypothesis_live_number[10*outcome +: 10] <= live_marked;
        hypothesis_chain_valid[outcome] <= (state_chain | sets_chain) & ~(is_new & chain_old);
        hypothesis_chain_number[10*outcome +: 10] <= chain_marked;
      end
    end
  endgenerate

  // Keep the record's fields for the selected outcome
  reg  [10:0]  logged_carry_13;
  reg  [10:0]  previous_carry_13;
  reg  [18:0]  late_13;
  reg  [2:0]   writer_ahead_13;
  reg          pending_13;
  reg          previous_written_13;
  reg          previous_far_13;

  always @(posedge clock_12) begin
    number_13 <= number_12;
    pending_13 <= pending;
    logged_carry_13 <= record_early[12:2];
    previous_carry_13 <= carry_in_14;
    late_13 <= record_late;
    writer_ahead_13 <= flight_ahead;
    previous_written_13 <= written_14;
    previous_far_13 <= valid[15];
  end

  // Select the outcome of the previous flit
  wire         from_pin = valid[15];
  wire         previous_good = from_pin ? (lock_15 & crc_ok_15) : status_16[GOOD];
  wire         selected = pending_13 & previous_good;
  wire [2:0]   choice_13 = hypothesis_choice[3*selected +: 3];

  // Take the record from the previous flit when it is good and writes one
  wire         previous_record = selected & previous_written_13;
  wire [10:0]  logged_carry = previous_record ? previous_carry_13 : logged_carry_13;
  wire [2:0]   writer_ahead = previous_record ? {2'b01, previous_far_13} : writer_ahead_13;

  // Take the previous flit's carry out while it is still on its way to the registers
  wire         previous_now = valid[15] & lock_15 & crc_ok_15;
  wire [10:0]  live_value = (previous_now & early_sets_live) ? carry_out_15 : live_carry;
  wire [10:0]  chain_value = (previous_now & early_sets_chain) ? carry_out_15 : chain_carry;

  assign carry_next_13 = (choice_13 == LOGGED) ? logged_carry :
                         ((choice_13 == LIVE) ? live_value :
                         ((choice_13 == CHAIN) ? chain_value : 11'd0));

  always @(posedge clock_13) begin
    early_number <= number_13;
    early_choice <= choice_13;
    early_new <= hypothesis_new[selected];
    early_replay <= hypothesis_replay[selected];
    early_logged <= hypothesis_rewrite[selected];
    early_writes <= hypothesis_writes[selected];
    early_sets_live <= hypothesis_sets_live[selected];
    early_sets_chain <= hypothesis_sets_chain[selected];
    early_expected <= hypothesis_expected[10*selected +: 10];
    early_window <= hypothesis_window[9*selected +: 9];
    early_skip_valid <= hypothesis_skip_valid[selected];
    early_skip_low <= hypothesis_skip_low[10*selected +: 10];
    early_skip_high <= hypothesis_skip_high[10*selected +: 10];
    early_live_valid <= hypothesis_live_valid[selected];
    early_live_number <= hypothesis_live_number[10*selected +: 10];
    early_chain_valid <= hypothesis_chain_valid[selected];
    early_chain_number <= hypothesis_chain_number[10*selected +: 10];
    early_late <= (writer_ahead == 3'd7) ? record_20[31:13] : late_13;
    early_writer_ahead <= writer_ahead;
  end

  // Apply the flit's own outcome. A failed or unlocked flit changes nothing.
  wire         good_15 = lock_15 & crc_ok_15;
  wire         failed_15 = lock_15 & ~crc_ok_15;
  wire         update = valid[15] & good_15;

  assign advance_15 = update & early_new;

  always @(posedge clk) begin
    if (reset) begin
      expected <= 10'd0;
      window <= 9'd0;
      skip_valid <= 1'b0;
      live_valid <= 1'b0;
      chain_valid <= 1'b0;
    end else if (update) begin
      expected <= early_expected;
      window <= early_window;
      skip_valid <= early_skip_valid;
      live_valid <= early_live_valid;
      chain_valid <= early_chain_valid;
    end
  end

  always @(posedge clk) begin
    if (update) begin
      skip_low <= early_skip_low;
      skip_high <= early_skip_high;
      live_number <= early_live_number;
      chain_number <= early_chain_number;
    end
  end

  always @(posedge clk) begin
    if (update & early_sets_live) begin
      live_carry <= carry_out_15;
    end
  end

  always @(posedge clk) begin
    if (update & early_sets_chain) begin
      chain_carry <= carry_out_15;
    end
  end

  wire [10:0]  previous_carry = early_framed ? carry_in_14 : 11'd0;

  // Take an in-flight record's version, or the whole late part once it is complete
  wire         writer_version_17 = (early_writer_ahead == 3'd2);
  wire         writer_version_18 = (early_writer_ahead == 3'd3) | (early_writer_ahead == 3'd4);
  wire         writer_complete_15 = (early_writer_ahead == 3'd5) | (early_writer_ahead == 3'd6);
  wire         writer_version = writer_version_17 ? version_17 : version_18;
  wire [18:0]  late_version = {early_late[18:14], writer_version, early_late[12:0]};
  wire [18:0]  late_next = writer_complete_15 ? record_20[31:13] :
                           ((writer_version_17 | writer_version_18) ? late_version : early_late);

  always @(posedge clock_15) begin
    number_16 <= early_number;
    writes_16 <= good_15 & early_writes;
    early_16 <= {previous_carry, early_framed, early_framed};
    choice_16 <= early_choice;
    late_16 <= late_next;
    writer_ahead_16 <= early_writer_ahead;
    status_16[GOOD] <= good_15;
    status_16[LOCKED] <= lock_15;
    status_16[FRAMED] <= early_framed;
    status_16[REWRITE_LOGGED] <= early_logged;
    status_16[REPLAY] <= good_15 & early_replay;
    status_16[FAILED] <= failed_15;
    status_16[SET_LIVE] <= good_15 & early_sets_live;
    status_16[ADVANCE] <= advance_15;
    status_16[APPLY] <= good_15 & early_framed & ~early_logged;
    status_16[SET_CHAIN] <= good_15 & early_sets_chain;
  end

  // Choose the version in force
  assign version_next_16 = status_16[REWRITE_LOGGED] ? late_16[13] : version_live_16;

  always @(posedge clock_16) begin
    version_17 <= version_next_16;
  end

  wire         writer_complete_17 = (writer_ahead_16 == 3'd3) | (writer_ahead_16 == 3'd4);

  always @(posedge clock_17) begin
    number_18 <= number_16;
    writes_18 <= writes_16;
    early_18 <= early_16;
    choice_18 <= choice_16;
    late_18 <= writer_complete_17 ? {record_20[31:27], record_20[25:13]} : {late_16[18:14], late_16[12:0]};
    writer_near_18 <= (writer_ahead_16 == 3'd2);
    status_18 <= status_16;
    version_18 <= version_17;
  end

  // Take the carried null and replace from the chosen source. A record written two cycles ahead
  // completes only in its cycle 20, so it is read from the write stage.
  wire [17:0]  logged_late = writer_near_18 ? {record_20[31:27], record_20[25:13]} : late_18;
  wire [4:0]   logged_span = logged_late[17:13];
  wire [12:0]  logged_carried = logged_late[12:0];

  assign span_logged_hit_18 = status_18[REWRITE_LOGGED] & logged_span[0];
  assign span_logged_rule_18 = logged_span[4:1];

  assign null_in_19 = (choice_18 == LIVE) ? live_null :
                      ((choice_18 == CHAIN) ? chain_null : ((choice_18 == LOGGED) & logged_carried[0]));
  assign replace_in_19 = (choice_18 == LIVE) ? live_replace :
                         ((choice_18 == CHAIN) ? chain_replace :
                         ((choice_18 == LOGGED) ? logged_carried[12:1] : 12'd0));

  always @(posedge clock_19) begin
    number_20 <= number_18;
    writes_20 <= writes_18;
    record_20 <= {span_rule_19, span_hit_19 & early_18[0], version_18, replace_in_19, null_in_19, early_18};
    status_20 <= status_18;
    version_20 <= version_18;
  end

  // Write the record
  assign write_enable_20 = valid[20] & writes_20;
  assign write_number_20 = number_20;
  assign write_data_20 = record_20;

  // Complete the carries with their null and replace, five cycles after their carry
  always @(posedge clk) begin
    if (valid[20] & status_20[SET_LIVE]) begin
      live_null <= null_out_20;
      live_replace <= replace_out_20;
    end
  end

  always @(posedge clk) begin
    if (valid[20] & status_20[SET_CHAIN]) begin
      chain_null <= null_out_20;
      chain_replace <= replace_out_20;
    end
  end

endmodule
