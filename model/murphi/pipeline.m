-- Douro-JAM jam-log pipeline

-- Ages count cycles from the log read in cycle 11. The record is complete in cycle 20, when it
-- is also written.
const
  FINAL_AGE: 9;
  WRITE_AGE: 9;

-- A read takes a record still in flight at any age, as if it had been written at its own read.
-- False bypasses complete records only and restores the counterexample of an old record read.
const
  BYPASS_EARLY: true;

type
  bank_t: scalarset(4);
  address_t: scalarset(2);
  age_t: 0..WRITE_AGE;

  number_t: record
    bank: bank_t;
    address: address_t;
  end;

  -- A flit that fails, is not locked, is passed untouched or repeats its logged rewrite writes
  -- no record
  entry_t: record
    valid: boolean;
    number: number_t;
    writes: boolean;
    latest: boolean;
  end;

  buffer_t: record
    valid: boolean;
    address: address_t;
    latest: boolean;
  end;

var
  pipe: array [age_t] of entry_t;
  bank_buffer: array [bank_t] of buffer_t;
  sram_latest: array [bank_t] of array [address_t] of boolean;
  spacing: 0..2;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.number;
  undefine e.writes;
  undefine e.latest;
end;

procedure clear_buffer(var b: buffer_t);
begin
  b.valid := false;
  undefine b.address;
  undefine b.latest;
end;

-- Make the record of the flit just read the latest of its number
procedure supersede(n: number_t);
begin
  sram_latest[n.bank][n.address] := false;
  if bank_buffer[n.bank].valid & bank_buffer[n.bank].address = n.address then
    bank_buffer[n.bank].latest := false;
  endif;
  for a: age_t do
    if a > 0 & pipe[a].valid & pipe[a].number = n & pipe[a].writes then
      pipe[a].latest := false;
    endif;
  end;
end;

-- Read the log for a flit whose number has just been registered
procedure read_log(n: number_t);
var
  found: boolean;
  passed: boolean;
  latest: boolean;
begin
  -- Bypass records still in flight, youngest first, past flits that write none
  found := false;
  passed := false;
  for a: age_t do
    if a > 0 & pipe[a].valid & pipe[a].number = n & !found then
      if !pipe[a].writes then
        passed := true;
      elsif BYPASS_EARLY | a >= FINAL_AGE then
        found := true;
        latest := pipe[a].latest;
        cover "read bypasses a record in flight" a >= FINAL_AGE;
        cover "read takes a record that is not complete" a < FINAL_AGE;
        cover "read passes a flit that writes no record" passed;
      endif;
    endif;
  end;

  -- Forward the bank's buffered record, else read the bank
  if !found then
    if bank_buffer[n.bank].valid & bank_buffer[n.bank].address = n.address then
      latest := bank_buffer[n.bank].latest;
    else
      latest := sram_latest[n.bank][n.address];
    endif;
  endif;

  assert latest "read returned an old record";
end;

-- Write a completed record, or hold it when the bank is being read
procedure write_log(n: number_t; latest: boolean; read_bank: boolean);
begin
  if read_bank then
    assert !bank_buffer[n.bank].valid "write buffer overflows";
    bank_buffer[n.bank].valid := true;
    bank_buffer[n.bank].address := n.address;
    bank_buffer[n.bank].latest := latest;
    cover "read and write meet in one bank" true;
  else
    sram_latest[n.bank][n.address] := latest;
  endif;
end;

-- Run one clock cycle
procedure cycle(arrive: boolean; n: number_t; writes: boolean);
var
  drained: array [bank_t] of boolean;
begin
  -- Drain the buffers filled in the last cycle
  for b: bank_t do
    drained[b] := false;
    if bank_buffer[b].valid then
      sram_latest[b][bank_buffer[b].address] := bank_buffer[b].latest;
      clear_buffer(bank_buffer[b]);
      drained[b] := true;
    endif;
  end;

  -- Read first, then write
  if arrive then
    assert !drained[n.bank] "read meets a buffer drain";
    read_log(n);
  endif;
  if pipe[WRITE_AGE].valid & pipe[WRITE_AGE].writes then
    write_log(pipe[WRITE_AGE].number, pipe[WRITE_AGE].latest,
              arrive & n.bank = pipe[WRITE_AGE].number.bank);
  endif;

  -- Advance the pipeline
  for i: 0..WRITE_AGE - 1 do
    pipe[WRITE_AGE - i] := pipe[WRITE_AGE - 1 - i];
  end;
  clear_entry(pipe[0]);
  if arrive then
    if writes then
      supersede(n);
    endif;
    pipe[1].valid := true;
    pipe[1].number := n;
    pipe[1].writes := writes;
    if writes then
      pipe[1].latest := true;
    endif;
    spacing := 0;
  elsif spacing < 2 then
    spacing := spacing + 1;
  endif;
end;

startstate "after reset"
begin
  for a: age_t do
    clear_entry(pipe[a]);
  end;
  for b: bank_t do
    clear_buffer(bank_buffer[b]);
    for x: address_t do
      sram_latest[b][x] := true;
    end;
  end;
  spacing := 2;
end;

-- Flits come at most one every two cycles, after any gap
ruleset b: bank_t; x: address_t; writes: boolean do
  rule "flit number registered"
    spacing >= 1
  ==>
  var
    n: number_t;
  begin
    n.bank := b;
    n.address := x;
    cycle(true, n, writes);
  end;
end;

rule "no flit"
  true
==>
var
  n: number_t;
begin
  undefine n;
  cycle(false, n, false);
end;

invariant "no record is lost"
  forall b: bank_t do
    forall x: address_t do
      sram_latest[b][x]
      | (bank_buffer[b].valid & bank_buffer[b].address = x & bank_buffer[b].latest)
      | exists a: age_t do
          a > 0 & pipe[a].valid & pipe[a].writes & pipe[a].number.bank = b & pipe[a].number.address = x
          & pipe[a].latest
        end
    end
  end;
