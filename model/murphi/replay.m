-- Douro-JAM replay rules

-- Eight numbers with a window of three stand for 1,024 and 511.
const
  SEQ_COUNT: 8;
  HALF: 4;
  WINDOW: 3;
  TX_WINDOW: 3;
  LOCKOUT: 3;

-- Rule changes that this model found; false restores the earlier rule and its counterexample
const
  LOCK_ON_WELL_FORMED: true;
  SDS_ONLY_AFTER_RESET: true;
  CARRY_RULES: true;
  SKIP_RANGE: true;
  FAILED_UNNUMBERED: true;
  CHAIN_FORWARD: true;

type
  sequence_t: 0..SEQ_COUNT - 1;
  distance_t: 0..SEQ_COUNT - 1;
  depth_t: 0..WINDOW;
  lockout_t: 0..LOCKOUT;
  version_t: scalarset(2);
  action_t: enum { KEEP, NULLIFY, REPLACE };
  kind_t: enum { EMPTY, LONG, WRITE, COMMIT };
  event_t: enum { CLEAN, FAIL_UP, FAIL_DOWN, VIOLATION };
  message_t: enum { NONE, ACK, NAK };

  -- A LONG TLP starts in its flit and ends in the next one, where its replace target lies.
  content_t: record
    continued: boolean;
    kind: kind_t;
    data: action_t;
  end;

  carry_t: record
    continued: boolean;
    nullify: boolean;
    replace: boolean;
    replace_version: version_t;
  end;

  record_t: record
    stale: boolean;
    rewrite_valid: boolean;
    carry_valid: boolean;
    carry: carry_t;
    version: version_t;
  end;

  slot_t: record
    valid: boolean;
    number: sequence_t;
    carry: carry_t;
  end;

  output_t: record
    continued_part: action_t;
    decision: action_t;
  end;

var
  -- transmitter
  tx_next: sequence_t;
  tx_acked: sequence_t;
  tx_replaying: boolean;
  tx_pointer: sequence_t;
  tx_buffer: array [sequence_t] of content_t;
  tx_long: boolean;
  tx_sds: boolean;

  -- ack and nak path
  return_kind: message_t;
  return_number: sequence_t;

  -- receiver
  rx_expected: sequence_t;
  rx_nak: boolean;
  rx_decision: action_t;

  -- jammer
  jam_expected: sequence_t;
  jam_depth: depth_t;
  live: slot_t;
  chain: slot_t;
  jam_table: array [version_t] of action_t;
  jam_active: version_t;
  jam_lockout: lockout_t;
  jam_well_formed: boolean;
  jam_fresh: boolean;
  jam_last_valid: boolean;
  jam_last: sequence_t;
  jam_log: array [sequence_t] of record_t;
  skip_valid: boolean;
  skip_low: sequence_t;
  skip_high: sequence_t;

  -- checker state
  first_rewrite: array [sequence_t] of output_t;
  config_done: array [sequence_t] of boolean;

function next_of(n: sequence_t): sequence_t;
begin
  return (n + 1) % SEQ_COUNT;
end;

function distance(origin: sequence_t; target: sequence_t): distance_t;
begin
  return (target + SEQ_COUNT - origin) % SEQ_COUNT;
end;

function other(v: version_t): version_t;
begin
  for w: version_t do
    if w != v then
      return w;
    endif;
  end;
  error "no other version";
end;

function outstanding(): distance_t;
begin
  return distance(tx_acked, tx_next);
end;

function skipped(n: sequence_t): boolean;
begin
  return skip_valid & distance(skip_low, n) <= distance(skip_low, skip_high);
end;

function applies(slot: slot_t; n: sequence_t): boolean;
begin
  return slot.valid & slot.number = n;
end;

function configuration(content: content_t): boolean;
begin
  return content.kind = WRITE | content.kind = COMMIT;
end;

procedure clear_carry(var c: carry_t);
begin
  c.continued := false;
  undefine c.nullify;
  undefine c.replace;
  undefine c.replace_version;
end;

procedure clear_record(var r: record_t);
begin
  r.stale := false;
  r.rewrite_valid := false;
  r.carry_valid := false;
  undefine r.carry;
  undefine r.version;
end;

-- Mark records out of use as stale. A stale record must never be read, and collapsing them
-- keeps the state space small.
procedure retire_records();
var
  d: distance_t;
begin
  for m: sequence_t do
    d := distance(m, jam_expected);
    if jam_depth = 0 | d = 0 | d > jam_depth | skipped(m) then
      clear_record(jam_log[m]);
      jam_log[m].stale := true;
    endif;
  end;
end;

procedure clear_slot(var slot: slot_t);
begin
  slot.valid := false;
  undefine slot.number;
  undefine slot.carry;
end;

procedure fill_slot(var slot: slot_t; n: sequence_t; c: carry_t);
begin
  slot.valid := true;
  slot.number := n;
  slot.carry := c;
end;

procedure clear_skip();
begin
  skip_valid := false;
  undefine skip_low;
  undefine skip_high;
end;

procedure send_return(kind: message_t; n: sequence_t);
begin
  return_kind := kind;
  return_number := n;
end;

-- Start a fresh link and reset the jammer, keeping its log
procedure reset_link(first: version_t);
begin
  tx_next := 0;
  tx_acked := 0;
  tx_replaying := false;
  undefine tx_pointer;
  undefine tx_buffer;
  tx_long := false;
  tx_sds := true;

  return_kind := NONE;
  undefine return_number;

  rx_expected := 0;
  rx_nak := false;
  undefine rx_decision;

  jam_expected := 0;
  jam_depth := 0;
  clear_slot(live);
  clear_slot(chain);
  for v: version_t do
    jam_table[v] := KEEP;
  end;
  jam_active := first;
  jam_lockout := 0;
  jam_well_formed := LOCK_ON_WELL_FORMED;
  jam_fresh := true;
  jam_last_valid := false;
  undefine jam_last;
  clear_skip();
  retire_records();

  undefine first_rewrite;
  undefine config_done;
end;

-- Move the expected number past a new flit
procedure advance(n: sequence_t; reload: boolean);
var
  jump: 1..SEQ_COUNT;
begin
  jump := 1;
  if reload then
    jump := distance(jam_expected, n) + 1;
  endif;

  -- Mark the numbers that a jump skips
  if reload & SKIP_RANGE then
    if !skip_valid then
      skip_valid := true;
      skip_low := jam_expected;
    endif;
    skip_high := (n + SEQ_COUNT - 1) % SEQ_COUNT;
  endif;

  jam_expected := next_of(n);
  if reload & !SKIP_RANGE then
    jam_depth := 1;
  elsif jam_depth + jump <= WINDOW then
    jam_depth := jam_depth + jump;
  else
    jam_depth := WINDOW;
  endif;
  if jam_lockout > 0 then
    jam_lockout := jam_lockout - 1;
  endif;

  -- Drop state that has left the window
  if skip_valid & distance(skip_low, jam_expected) >= HALF then
    clear_skip();
  endif;
  if CARRY_RULES then
    if live.valid & distance(live.number, jam_expected) >= HALF then
      clear_slot(live);
    endif;
    if chain.valid & distance(chain.number, jam_expected) >= HALF then
      clear_slot(chain);
    endif;
  endif;
  retire_records();
end;

-- Rewrite one flit from its carry under one version
procedure rewrite(content: content_t; carry: carry_t; version: version_t;
                  var out: output_t; var final: carry_t);
var
  action: action_t;
begin
  if carry.continued then
    if carry.nullify then
      out.continued_part := NULLIFY;
    elsif carry.replace then
      out.continued_part := jam_table[carry.replace_version];
    else
      out.continued_part := KEEP;
    endif;
  endif;

  clear_carry(final);
  if content.kind = LONG then
    action := jam_table[version];
    out.decision := action;
    final.continued := true;
    final.nullify := action = NULLIFY;
    final.replace := action = REPLACE;
    if action = REPLACE then
      final.replace_version := version;
    endif;
  endif;
end;

-- Apply one configuration message
procedure configure(n: sequence_t; content: content_t);
begin
  assert !config_done[n] "configuration applied twice";
  config_done[n] := true;
  if content.kind = WRITE then
    if jam_lockout = 0 then
      jam_table[other(jam_active)] := content.data;
    else
      cover "write refused after a commit" true;
    endif;
  else
    jam_active := other(jam_active);
    jam_lockout := LOCKOUT;
  endif;
end;

-- Hold every logged pass of a number to the first one
procedure note_rewrite(n: sequence_t; out: output_t);
begin
  if isundefined(first_rewrite[n].continued_part) & isundefined(first_rewrite[n].decision) then
    first_rewrite[n] := out;
  else
    assert first_rewrite[n] = out "a logged pass differs from an earlier one";
  endif;
end;

-- Number and log a failed flit by the earlier rule
procedure log_failed();
var
  f: sequence_t;
  d: distance_t;
begin
  if !jam_last_valid then
    return;
  endif;
  f := next_of(jam_last);
  d := distance(f, jam_expected);
  if f = jam_expected | !jam_log[f].rewrite_valid | d > jam_depth | skipped(f) then
    clear_record(jam_log[f]);
    if applies(live, f) then
      jam_log[f].carry_valid := true;
      jam_log[f].carry := live.carry;
    elsif applies(chain, f) then
      jam_log[f].carry_valid := true;
      jam_log[f].carry := chain.carry;
    endif;
    if skipped(f) & f = skip_low then
      if f = skip_high then
        clear_skip();
      else
        skip_low := next_of(f);
      endif;
    endif;
    if f = jam_expected then
      advance(f, false);
    endif;
  endif;
  jam_last := f;
end;

-- Pass one flit through the jammer
procedure jam_pass(n: sequence_t; content: content_t; sds: boolean; event: event_t;
                   var out: output_t; var framed: boolean; var held: boolean);
var
  locked: boolean;
  fresh: boolean;
  d: distance_t;
  replay: boolean;
  reload: boolean;
  skip: boolean;
  bottom: boolean;
  usable: boolean;
  record_valid: boolean;
  carry_valid: boolean;
  repeat: boolean;
  carry: carry_t;
  version: version_t;
  final: carry_t;
begin
  framed := false;
  held := false;
  undefine out;
  if content.continued then
    out.continued_part := KEEP;
  endif;
  if content.kind = LONG then
    out.decision := KEEP;
  endif;

  -- Check the markers
  fresh := jam_fresh;
  jam_fresh := false;
  if event = VIOLATION then
    if !LOCK_ON_WELL_FORMED then
      jam_well_formed := false;
    endif;
    jam_last_valid := false;
    undefine jam_last;
    return;
  endif;
  locked := LOCK_ON_WELL_FORMED | jam_well_formed;
  jam_well_formed := true;
  if !locked then
    jam_last_valid := false;
    undefine jam_last;
    return;
  endif;

  -- Handle a failed flit
  if event = FAIL_UP then
    d := distance(n, jam_expected);
    if jam_depth > 0 & d > 0 & d <= jam_depth & !skipped(n) & jam_log[n].rewrite_valid then
      cover "flit fails during a replay of a valid record" true;
    endif;
    if !FAILED_UNNUMBERED then
      log_failed();
    endif;
    if !CARRY_RULES then
      clear_slot(live);
    endif;
    return;
  endif;

  -- Classify a good flit
  d := distance(n, jam_expected);
  replay := jam_depth > 0 & d > 0 & d < HALF;
  reload := jam_depth > 0 & d >= HALF;
  skip := replay & skipped(n);
  bottom := skip & n = skip_low;
  usable := replay & d <= jam_depth & !skip;
  if usable then
    assert !jam_log[n].stale "a record out of use was read";
  endif;
  record_valid := usable & jam_log[n].rewrite_valid;
  carry_valid := usable & jam_log[n].carry_valid;

  -- Select the carry. A skipped number above the lowest one cannot reach the receiver before
  -- the lowest does, so it is passed untouched and logs nothing.
  repeat := false;
  framed := true;
  if skip & !bottom then
    framed := false;
    held := true;
  elsif record_valid then
    carry := jam_log[n].carry;
    version := jam_log[n].version;
    repeat := true;
  elsif applies(live, n) then
    carry := live.carry;
  elsif applies(chain, n) then
    carry := chain.carry;
  elsif carry_valid then
    carry := jam_log[n].carry;
  elsif sds & (!SDS_ONLY_AFTER_RESET | fresh) then
    clear_carry(carry);
  else
    framed := false;
  endif;

  -- Rewrite
  if framed then
    assert carry.continued = content.continued "flit framed from the wrong carry";
    if !repeat then
      version := jam_active;
    endif;
    rewrite(content, carry, version, out, final);
  endif;

  -- Reach the design review's cases
  if repeat & d > 1 then
    cover "replay framed from its record after newer flits" true;
  endif;
  if repeat & carry.continued & carry.replace & !applies(live, n) & !applies(chain, n) then
    cover "carried replace taken from the record alone" true;
  endif;
  if repeat & version != jam_active then
    cover "replay repeated under the inactive version" true;
  endif;
  if framed & sds & !fresh & content.continued then
    cover "continuing TLP framed after retraining" true;
  endif;
  if framed & bottom then
    cover "flit lost to a loss of lock framed on its replay" true;
    if configuration(content) then
      cover "configuration applied on the replay of a lost flit" true;
    endif;
  endif;

  -- Update the carries
  if !CARRY_RULES then
    if framed then
      fill_slot(live, next_of(n), final);
    else
      clear_slot(live);
    endif;
  elsif framed then
    if replay & (!CHAIN_FORWARD | !chain.valid
                 | distance(next_of(n), jam_expected) < distance(chain.number, jam_expected)) then
      fill_slot(chain, next_of(n), final);
    endif;
    if !replay | next_of(n) = jam_expected then
      if applies(live, next_of(n)) then
        assert live.carry = final "two carries for one number";
      endif;
      fill_slot(live, next_of(n), final);
    endif;
  endif;

  -- Decode configuration
  if framed & configuration(content) then
    if repeat then
      assert config_done[n] "a logged flit's configuration was never applied";
    else
      configure(n, content);
    endif;
  endif;

  -- Write the record
  if !replay | (!repeat & !skip & framed) | bottom then
    clear_record(jam_log[n]);
    if framed then
      jam_log[n].rewrite_valid := true;
      jam_log[n].carry_valid := true;
      jam_log[n].carry := carry;
      jam_log[n].version := version;
      note_rewrite(n, out);
    endif;
  elsif repeat then
    note_rewrite(n, out);
  endif;
  if bottom then
    if n = skip_high then
      clear_skip();
    else
      skip_low := next_of(n);
    endif;
  endif;

  if !replay then
    advance(n, reload);
  endif;
  if !FAILED_UNNUMBERED then
    jam_last_valid := true;
    jam_last := n;
  endif;
end;

-- Take one flit at the receiver
procedure receive(n: sequence_t; content: content_t; good: boolean; framed: boolean; held: boolean;
                  out: output_t);
var
  ahead: distance_t;
begin
  -- Nak a bad flit once
  if !good then
    if !rx_nak then
      rx_nak := true;
      send_return(NAK, rx_expected);
    endif;
    return;
  endif;

  ahead := distance(rx_expected, n);
  if ahead = 0 then
    -- Check order, data and configuration
    assert content = tx_buffer[n] "receiver took a flit out of order";
    if !isundefined(first_rewrite[n].continued_part) | !isundefined(first_rewrite[n].decision) then
      assert first_rewrite[n] = out "accepted flit differs from a logged pass";
    endif;
    if content.continued then
      assert rx_decision = out.continued_part "a TLP is rewritten in one flit and not the next";
    endif;
    assert !held "receiver took a replay that the jammer held back";
    if framed & configuration(content) then
      assert config_done[n] "accepted configuration was never applied";
    endif;

    undefine rx_decision;
    if content.kind = LONG then
      rx_decision := out.decision;
    endif;
    undefine first_rewrite[n];
    rx_expected := next_of(n);
    rx_nak := false;
    send_return(ACK, rx_expected);
  -- Ask once for a lost flit and drop duplicates
  elsif ahead < TX_WINDOW then
    if !rx_nak then
      rx_nak := true;
      send_return(NAK, rx_expected);
    endif;
  elsif ahead < SEQ_COUNT - TX_WINDOW then
    error "receiver got an unexpected sequence number";
  endif;
end;

-- Send one flit through the jammer to the receiver
procedure transmit(n: sequence_t; event: event_t);
var
  out: output_t;
  content: content_t;
  sds: boolean;
  framed: boolean;
  held: boolean;
begin
  content := tx_buffer[n];
  sds := tx_sds;
  tx_sds := false;
  jam_pass(n, content, sds, event, out, framed, held);
  receive(n, content, event = CLEAN, framed, held, out);

  -- Retrain the link after a loss of lock
  if event = VIOLATION then
    tx_sds := true;
  endif;
end;

function shifted(n: sequence_t; k: sequence_t): sequence_t;
begin
  return (n + SEQ_COUNT - k) % SEQ_COUNT;
end;

-- Renumber so that the oldest unacknowledged flit is 0. Every rule depends only on differences
-- of numbers, so states that differ by an offset are merged.
procedure normalize();
var
  k: sequence_t;
  buffer: array [sequence_t] of content_t;
  log: array [sequence_t] of record_t;
  rewrites: array [sequence_t] of output_t;
  done: array [sequence_t] of boolean;
begin
  k := tx_acked;
  if k = 0 then
    return;
  endif;

  for m: sequence_t do
    buffer[shifted(m, k)] := tx_buffer[m];
    log[shifted(m, k)] := jam_log[m];
    rewrites[shifted(m, k)] := first_rewrite[m];
    if isundefined(config_done[m]) then
      undefine done[shifted(m, k)];
    else
      done[shifted(m, k)] := config_done[m];
    endif;
  end;
  tx_buffer := buffer;
  jam_log := log;
  first_rewrite := rewrites;
  config_done := done;

  tx_next := shifted(tx_next, k);
  tx_acked := 0;
  if !isundefined(tx_pointer) then
    tx_pointer := shifted(tx_pointer, k);
  endif;
  if !isundefined(return_number) then
    return_number := shifted(return_number, k);
  endif;
  rx_expected := shifted(rx_expected, k);
  jam_expected := shifted(jam_expected, k);
  if live.valid then
    live.number := shifted(live.number, k);
  endif;
  if chain.valid then
    chain.number := shifted(chain.number, k);
  endif;
  if jam_last_valid then
    jam_last := shifted(jam_last, k);
  endif;
  if skip_valid then
    skip_low := shifted(skip_low, k);
    skip_high := shifted(skip_high, k);
  endif;
end;

ruleset first: version_t do
  startstate "fresh link"
  begin
    for n: sequence_t do
      clear_record(jam_log[n]);
    end;
    reset_link(first);
  end;
end;

ruleset kind: kind_t; data: action_t; event: event_t do
  rule "send a new flit"
    !tx_replaying & outstanding() < TX_WINDOW & (kind = WRITE) = (data != KEEP)
  ==>
  var
    n: sequence_t;
  begin
    n := tx_next;
    undefine tx_buffer[n];
    tx_buffer[n].continued := tx_long;
    tx_buffer[n].kind := kind;
    if kind = WRITE then
      tx_buffer[n].data := data;
    endif;
    tx_long := kind = LONG;
    undefine first_rewrite[n];
    undefine config_done[n];
    if configuration(tx_buffer[n]) then
      config_done[n] := false;
    endif;
    tx_next := next_of(n);
    transmit(n, event);
  end;
end;

ruleset event: event_t do
  rule "replay a flit"
    tx_replaying
  ==>
  var
    n: sequence_t;
  begin
    n := tx_pointer;
    tx_pointer := next_of(n);
    if tx_pointer = tx_next then
      tx_replaying := false;
      undefine tx_pointer;
    endif;
    transmit(n, event);
  end;
end;

-- The timer is held off while an ack or nak waits, which keeps the run under five minutes.
-- Only the forward rule of the replay carry needs that case to fail.
rule "replay timer expires"
  outstanding() > 0 & return_kind = NONE & !(tx_replaying & tx_pointer = tx_acked)
==>
begin
  tx_replaying := true;
  tx_pointer := tx_acked;
end;

rule "transmitter takes an ack or nak"
  return_kind != NONE
==>
var
  d: distance_t;
begin
  d := distance(tx_acked, return_number);
  if return_kind = ACK then
    assert d >= 1 & d <= outstanding() "unexpected ack";
  else
    assert d <= outstanding() "unexpected nak";
  endif;

  -- Free the acknowledged flits
  while tx_acked != return_number do
    undefine tx_buffer[tx_acked];
    undefine config_done[tx_acked];
    tx_acked := next_of(tx_acked);
  end;

  -- Restart or trim the replay
  if return_kind = NAK & tx_acked != tx_next then
    tx_replaying := true;
    tx_pointer := tx_acked;
  elsif tx_replaying then
    if distance(tx_acked, tx_pointer) > outstanding() then
      tx_pointer := tx_acked;
    endif;
    if tx_pointer = tx_next then
      tx_replaying := false;
      undefine tx_pointer;
    endif;
  endif;
  return_kind := NONE;
  undefine return_number;
  normalize();
end;

ruleset first: version_t do
  rule "reset with a fresh link"
    true
  ==>
  begin
    for n: sequence_t do
      if jam_log[n].rewrite_valid then
        cover "reset with valid records in the log" true;
      endif;
    end;
    reset_link(first);
  end;
end;


