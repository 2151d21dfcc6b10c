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
  input  wire [9:0]   number_16,
  input  wire         sds_12,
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
  output wire [1:0]   choice_13,
  output wire [10:0]  logged_carry_13,
  output reg  [10:0]  live_carry,
  output wire         advance_15,
  output reg  [8:0]   status_16,
  output reg  [8:0]   status_18,
  output reg  [8:0]   status_20,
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

  localparam [1:0] UNFRAMED = 2'd0;
  localparam [1:0] ZERO = 2'd1;
  localparam [1:0] LIVE = 2'd2;
  localparam [1:0] LOGGED = 2'd3;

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

  // Replay state
  reg  [9:0]   expected;
  reg  [8:0]   window;
  reg  [9:0]   last_number;
  reg          live_valid;
  reg  [9:0]   live_number;
  reg          live_null;
  reg  [11:0]  live_replace;

  // Outcome candidates of the flit in cycles 14 and 15
  reg  [9:0]   early_number;
  reg  [9:0]   early_failed_number;
  reg  [1:0]   early_choice;
  reg          early_framed;
  reg          early_logged;
  reg          early_replay;
  reg          early_writes_good;
  reg          early_writes_failed;
  reg          early_carry_valid_failed;
  reg  [9:0]   early_expected_good;
  reg  [8:0]   early_window_good;
  reg          early_advance_good;
  reg  [9:0]   early_expected_failed;
  reg  [8:0]   early_window_failed;
  reg  [9:0]   early_last_failed;
  reg          early_advance_failed;
  reg  [18:0]  early_late;

  // Records on their way to the jam log
  reg  [9:0]   record_16_number;
  reg          record_16_writes;
  reg  [12:0]  record_16_early;
  reg  [1:0]   choice_16;
  reg  [18:0]  late_16;
  reg  [9:0]   record_18_number;
  reg          record_18_writes;
  reg  [12:0]  record_18_early;
  reg          record_18_version;
  reg  [1:0]   choice_18;
  reg  [17:0]  late_18;
  reg  [9:0]   number_18;
  reg  [9:0]   record_20_number;
  reg          record_20_writes;
  reg  [31:0]  record_20;

  // Late fields of the last four records written
  reg  [3:0]   history_valid;
  reg  [39:0]  history_number;
  reg  [3:0]   history_version;
  reg  [19:0]  history_span;
  reg  [51:0]  history_carried;

  // Hypotheses, one for each outcome of the previous flit
  reg  [29:0]  hypothesis_expected;
  reg  [26:0]  hypothesis_window;
  reg  [29:0]  hypothesis_last;
  reg  [5:0]   hypothesis_choice;
  reg  [32:0]  hypothesis_carry;
  reg  [2:0]   hypothesis_first;
  reg  [2:0]   hypothesis_sequential;
  reg  [2:0]   hypothesis_replay;
  reg  [2:0]   hypothesis_rewrite;
  reg  [2:0]   hypothesis_kept;
  reg  [2:0]   hypothesis_previous;
  reg  [18:0]  older_late_13;

  // Decide under each outcome of the previous flit, whose CRC result arrives only in its cycle 15
  wire         pending = valid[14] | valid[15];

  wire [9:0]   expected_failed = pending ? early_expected_failed : expected;
  wire [9:0]   expected_good = pending ? early_expected_good : expected;
  wire [8:0]   window_failed = pending ? early_window_failed : window;
  wire [8:0]   window_good = pending ? early_window_good : window;
  wire [9:0]   last_failed = pending ? early_last_failed : last_number;
  wire [9:0]   last_good = pending ? early_number : last_number;
  wire         live_valid_failed = pending ? 1'b0 : live_valid;
  wire         live_valid_good = pending ? early_framed : live_valid;
  wire [9:0]   live_number_good = pending ? (early_number + 10'd1) : live_number;

  wire [29:0]  state_expected = {expected_good, expected_failed, expected};
  wire [26:0]  state_window = {window_good, window_failed, window};
  wire [29:0]  state_last = {last_good, last_failed, last_number};
  wire [2:0]   state_live_valid = {live_valid_good, live_valid_failed, live_valid};
  wire [29:0]  state_live_number = {live_number_good, live_number, live_number};

  // Bypass records still in flight, youngest first
  wire [31:0]  stored = stored_12[32*number_12[1:0] +: 32];
  wire         match_16 = (valid[16] | valid[17]) & record_16_writes & (record_16_number == number_12);
  wire         match_18 = (valid[18] | valid[19]) & record_18_writes & (record_18_number == number_12);
  wire         match_20 = (valid[20] | valid[21]) & record_20_writes & (record_20_number == number_12);
  wire [31:0]  older = match_16 ? {19'd0, record_16_early} :
                       (match_18 ? {5'd0, record_18_version, 13'd0, record_18_early} :
                       (match_20 ? record_20 : stored));
  wire [2:0]   previous_match = {pending & early_writes_good & (early_number == number_12),
                                 pending & early_writes_failed & (early_failed_number == number_12),
                                 1'b0};

  wire [10:0]  previous_carry = early_framed ? carry_in_14 : 11'd0;

  genvar outcome;
  generate
    for (outcome = 0; outcome < 3; outcome = outcome + 1) begin : hypothesis
      wire [9:0]  state_e = state_expected[10*outcome +: 10];
      wire [8:0]  state_w = state_window[9*outcome +: 9];
      wire [9:0]  distance = state_e - number_12;
      wire        first = (state_w == 9'd0);
      wire        sequential = ~first & (distance == 10'd0);
      wire        replay = ~first & (distance != 10'd0) & ~distance[9];
      wire        in_window = (distance <= {1'b0, state_w});
      wire        from_previous = previous_match[outcome];
      wire        rewrite_valid = from_previous ? ((outcome == 2) & early_framed) : older[0];
      wire        carry_valid = from_previous ? ((outcome == 2) ? early_framed : early_carry_valid_failed) : older[1];
      wire [10:0] carry = from_previous ? previous_carry : older[12:2];
      wire        rewrite = replay & in_window & rewrite_valid;
      wire        carried = replay & in_window & carry_valid;
      wire        applies = state_live_valid[outcome] & (state_live_number[10*outcome +: 10] == number_12);
      wire [1:0]  choice = rewrite ? LOGGED : (applies ? LIVE : (carried ? LOGGED : (sds_12 ? ZERO : UNFRAMED)));

      always @(posedge clock_12) begin
        hypothesis_expected[10*outcome +: 10] <= state_e;
        hypothesis_window[9*outcome +: 9] <= state_w;
        hypothesis_last[10*outcome +: 10] <= state_last[10*outcome +: 10];
        hypothesis_choice[2*outcome +: 2] <= choice;
        hypothesis_carry[11*outcome +: 11] <= carry;
        hypothesis_first[outcome] <= first;
        hypothesis_sequential[outcome] <= sequential;
        hypothesis_replay[outcome] <= replay;
        hypothesis_rewrite[outcome] <= rewrite;
        hypothesis_kept[outcome] <= in_window & rewrite_valid;
        hypothesis_previous[outcome] <= from_previous;
      end
    end
  endgenerate

  always @(posedge clock_12) begin
    older_late_13 <= older[31:13];
  end

  // Select the outcome of the previous flit
  reg  [9:0]   number_13;
  reg          pending_13;

  always @(posedge clock_12) begin
    number_13 <= number_12;
    pending_13 <= pending;
  end

  wire         from_pin = valid[15];
  wire         previous_locked = from_pin ? lock_15 : status_16[LOCKED];
  wire         previous_good = from_pin ? crc_ok_15 : status_16[GOOD];
  wire [1:0]   selected = (~pending_13 | ~previous_locked) ? 2'd0 : (~previous_good ? 2'd1 : 2'd2);

  wire [9:0]   before_expected = hypothesis_expected[10*selected +: 10];
  wire [8:0]   before_window = hypothesis_window[9*selected +: 9];
  wire [9:0]   before_last = hypothesis_last[10*selected +: 10];
  wire         is_first = hypothesis_first[selected];
  wire         is_sequential = hypothesis_sequential[selected];
  wire         is_replay = hypothesis_replay[selected];
  wire         is_rewrite = hypothesis_rewrite[selected];
  wire         is_kept = hypothesis_kept[selected];
  wire         is_previous = hypothesis_previous[selected];
  wire         framed = (choice_13 != UNFRAMED);

  assign choice_13 = hypothesis_choice[2*selected +: 2];
  assign logged_carry_13 = hypothesis_carry[11*selected +: 11];

  // Prepare the state for a good flit
  wire [9:0]   next_number = number_13 + 10'd1;
  wire [8:0]   window_step = (before_window == 9'd511) ? 9'd511 : (before_window + 9'd1);
  wire [9:0]   good_expected = is_replay ? before_expected : next_number;
  wire [8:0]   good_window = is_replay ? before_window : ((is_sequential & ~is_first) ? window_step : 9'd1);
  wire         good_writes = ~is_replay | (~is_rewrite & framed);

  // Prepare the state for a failed flit, numbered one above the flit before it
  wire         numbered = (before_window != 9'd0);
  wire [9:0]   failed_number = before_last + 10'd1;
  wire         failed_advance = numbered & (failed_number == before_expected);
  wire [9:0]   failed_expected = failed_advance ? (failed_number + 10'd1) : before_expected;
  wire [8:0]   failed_window = failed_advance ? window_step : before_window;
  wire [9:0]   failed_last = numbered ? failed_number : before_last;
  wire         failed_own = (failed_number == number_13);
  wire         failed_writes = numbered & (failed_advance | (failed_own & ~(is_replay & is_kept)));

  always @(posedge clock_13) begin
    early_number <= number_13;
    early_failed_number <= failed_number;
    early_choice <= choice_13;
    early_framed <= framed;
    early_logged <= is_rewrite;
    early_replay <= is_replay;
    early_writes_good <= good_writes;
    early_writes_failed <= failed_writes;
    early_carry_valid_failed <= framed & failed_own;
    early_expected_good <= good_expected;
    early_window_good <= good_window;
    early_advance_good <= ~is_replay;
    early_expected_failed <= failed_expected;
    early_window_failed <= failed_window;
    early_last_failed <= failed_last;
    early_advance_failed <= failed_advance;
    early_late <= is_previous ? 19'd0 : older_late_13;
  end

  // Apply the flit's own outcome
  wire         good_15 = lock_15 & crc_ok_15;
  wire         failed_15 = lock_15 & ~crc_ok_15;

  assign advance_15 = valid[15] & lock_15 & (crc_ok_15 ? early_advance_good : early_advance_failed);

  always @(posedge clk) begin
    if (reset) begin
      expected <= 10'd0;
      window <= 9'd0;
      last_number <= 10'd0;
      live_valid <= 1'b0;
    end else if (valid[15] & good_15) begin
      expected <= early_expected_good;
      window <= early_window_good;
      last_number <= early_number;
      live_valid <= early_framed;
    end else if (valid[15] & failed_15) begin
      expected <= early_expected_failed;
      window <= early_window_failed;
      last_number <= early_last_failed;
      live_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (valid[15] & good_15) begin
      live_number <= early_number + 10'd1;
      live_carry <= carry_out_15;
    end
  end

  always @(posedge clock_15) begin
    record_16_number <= crc_ok_15 ? early_number : early_failed_number;
    record_16_writes <= lock_15 & (crc_ok_15 ? early_writes_good : early_writes_failed);
    record_16_early <= {previous_carry, (crc_ok_15 ? early_framed : early_carry_valid_failed), good_15 & early_framed};
    choice_16 <= early_choice;
    late_16 <= early_late;
    status_16[GOOD] <= good_15;
    status_16[LOCKED] <= lock_15;
    status_16[FRAMED] <= early_framed;
    status_16[REWRITE_LOGGED] <= early_logged;
    status_16[REPLAY] <= good_15 & early_replay;
    status_16[FAILED] <= failed_15;
    status_16[SET_LIVE] <= good_15 & early_framed;
    status_16[ADVANCE] <= advance_15;
    status_16[APPLY] <= good_15 & early_framed & ~early_logged;
  end

  // Find the youngest of the last four records with a number
  function automatic [3:0] youngest;
    input [9:0]  number;
    input [3:0]  entry_valid;
    input [39:0] entry_number;
    reg          found;
    integer      entry;
    begin
      youngest = 4'd0;
      found = 1'b0;
      for (entry = 0; entry < 4; entry = entry + 1) begin
        if (!found && entry_valid[entry] && (entry_number[10*entry +: 10] == number)) begin
          youngest[entry] = 1'b1;
          found = 1'b1;
        end
      end
    end
  endfunction

  // Choose the version in force
  reg          version_17;
  wire [3:0]   recent_16 = youngest(number_16, history_valid, history_number);
  wire         version_match_18 = (valid[18] | valid[19]) & record_18_writes & (record_18_number == number_16);
  wire         version_match_20 = (valid[20] | valid[21]) & record_20_writes & (record_20_number == number_16);
  wire         logged_version = version_match_18 ? record_18_version :
                                (version_match_20 ? record_20[26] :
                                ((recent_16 != 4'd0) ? |(recent_16 & history_version) : late_16[13]));

  assign version_next_16 = status_16[REWRITE_LOGGED] ? logged_version : version_live_16;

  always @(posedge clock_16) begin
    version_17 <= version_next_16;
  end

  always @(posedge clock_17) begin
    record_18_number <= record_16_number;
    record_18_writes <= record_16_writes;
    record_18_early <= record_16_early;
    record_18_version <= version_17;
    choice_18 <= choice_16;
    late_18 <= {late_16[18:14], late_16[12:0]};
    number_18 <= number_16;
    status_18 <= status_16;
    version_18 <= version_17;
  end

  // Read the late fields of a logged record
  wire [3:0]   recent_18 = youngest(number_18, history_valid, history_number);
  wire         late_match_20 = (valid[20] | valid[21]) & record_20_writes & (record_20_number == number_18);
  reg  [4:0]   recent_span;
  reg  [12:0]  recent_carried;
  integer      entry;

  always @(*) begin
    recent_span = 5'd0;
    recent_carried = 13'd0;
    for (entry = 0; entry < 4; entry = entry + 1) begin
      if (recent_18[entry]) begin
        recent_span = recent_span | history_span[5*entry +: 5];
        recent_carried = recent_carried | history_carried[13*entry +: 13];
      end
    end
  end

  wire [4:0]   logged_span = late_match_20 ? record_20[31:27] : ((recent_18 != 4'd0) ? recent_span : late_18[17:13]);
  wire [12:0]  logged_carried = late_match_20 ? record_20[25:13] : ((recent_18 != 4'd0) ? recent_carried : late_18[12:0]);

  assign span_logged_hit_18 = status_18[REWRITE_LOGGED] & logged_span[0];
  assign span_logged_rule_18 = logged_span[4:1];

  assign null_in_19 = (choice_18 == LIVE) ? live_null : ((choice_18 == LOGGED) & logged_carried[0]);
  assign replace_in_19 = (choice_18 == LIVE) ? live_replace : ((choice_18 == LOGGED) ? logged_carried[12:1] : 12'd0);

  always @(posedge clock_19) begin
    record_20_number <= record_18_number;
    record_20_writes <= record_18_writes;
    record_20 <= {span_rule_19, span_hit_19 & record_18_early[0], record_18_version, replace_in_19, null_in_19, record_18_early};
    status_20 <= status_18;
    version_20 <= version_18;
  end

  // Write the record and remember its late fields
  assign write_enable_20 = valid[20] & record_20_writes;
  assign write_number_20 = record_20_number;
  assign write_data_20 = record_20;

  always @(posedge clk) begin
    if (reset) begin
      history_valid <= 4'd0;
    end else if (write_enable_20) begin
      history_valid <= {history_valid[2:0], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (write_enable_20) begin
      history_number <= {history_number[29:0], record_20_number};
      history_version <= {history_version[2:0], record_20[26]};
      history_span <= {history_span[14:0], record_20[31:27]};
      history_carried <= {history_carried[38:0], record_20[25:13]};
    end
  end

  // Update the live carry's null and replace, five cycles after its carry
  always @(posedge clk) begin
    if (valid[20] & status_20[SET_LIVE]) begin
      live_null <= null_out_20;
      live_replace <= replace_out_20;
    end
  end

endmodule
