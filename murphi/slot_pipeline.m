const
  DEPTH: 7;
  ROWS: 4;

  -- chip time wraps at a count that DEPTH does not divide, as 65,536 is
  -- not a multiple of 96 or 112
  TIME_MOD: 16;
  D_MIN: 3;
  D_MAX: DEPTH - 1;
  EGRESS_OFFSET: 5;

  -- W2 adds the slot counter value of cycle a+2, which the read address
  -- reaches for release time r in cycle r+2, so no offset is added
  ENTRY_OFFSET: 0;

type
  time_t: 0 .. TIME_MOD - 1;
  entry_t: 0 .. DEPTH - 1;
  row_t: 0 .. ROWS - 1;
  bank_t: 0 .. 1;
  distance_t: D_MIN - 1 .. D_MAX + 1;

  write_stage_t: record
    valid: boolean;
    entry: entry_t;
    release: time_t;
  end;

  read_stage_t: record
    valid: boolean;
    release: time_t;
  end;

var
  now: time_t;
  slot: entry_t;

  w2: write_stage_t;
  w3: write_stage_t;
  occupied: array [entry_t] of boolean;

  -- a macro row holds the release time of its word; the entry is undefined
  -- again once the word has been read, so that a second read shows
  memory: array [bank_t] of array [row_t] of time_t;

  read_entry: entry_t;
  macro_out: array [bank_t] of time_t;
  read_register: read_stage_t;
  egress: read_stage_t;

function bank_of(entry: entry_t): bank_t;
begin
  return (entry >= ROWS) ? 1 : 0;
end;

function row_of(entry: entry_t): row_t;
begin
  return (entry >= ROWS) ? entry - ROWS : entry;
end;

-- an accepted word with this release time has not been read yet
function pending(release: time_t): boolean;
begin
  if w3.valid & w3.release = release then
    return true;
  end;
  for b: bank_t do
    for r: row_t do
      if !isundefined(memory[b][r]) then
        if memory[b][r] = release then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure clock(arrival: boolean; distance: distance_t);
var
  next_w2: write_stage_t;
  next_w3: write_stage_t;
  next_read: read_stage_t;
  hit: boolean;
  valid: boolean;
  read_bank: bank_t;
  read_row: row_t;
begin
  undefine next_w2;
  undefine next_w3;
  undefine next_read;

  -- W1 to W2: range check and entry; W1 holds in cycle a+2 the word that
  -- arrived in cycle a
  next_w2.valid := false;
  if arrival & distance >= D_MIN & distance <= D_MAX then
    next_w2.valid := true;
    next_w2.entry := (slot + distance + ENTRY_OFFSET) % DEPTH;
    next_w2.release := (now + TIME_MOD - 2 + distance) % TIME_MOD;
  end;

  -- W2 to W3: occupancy with the bypass from W3
  next_w3.valid := false;
  if w2.valid then
    hit := occupied[w2.entry] | (w3.valid & w3.entry = w2.entry);
    if hit then
      assert pending(w2.release) "word dropped without a collision";
    else
      assert !pending(w2.release) "second word accepted for one release time";
      next_w3 := w2;
    end;
  end;

  -- R1: bank select, valid from occupancy
  valid := occupied[read_entry];
  if valid then
    assert !isundefined(macro_out[bank_of(read_entry)]) "valid entry without a stored word";
    next_read.valid := true;
    next_read.release := macro_out[bank_of(read_entry)];
  else
    assert isundefined(macro_out[bank_of(read_entry)]) "stored word lost";
    next_read.valid := false;
  end;

  -- macro edge: read at the slot, then the write from W3
  read_bank := bank_of(slot);
  read_row := row_of(slot);
  for b: bank_t do
    if isundefined(memory[b][read_row]) then
      undefine macro_out[b];
    else
      macro_out[b] := memory[b][read_row];
    end;
  end;
  if !isundefined(memory[read_bank][read_row]) then
    assert memory[read_bank][read_row] = (now + TIME_MOD - 2) % TIME_MOD "word read in the wrong cycle";
  end;
  undefine memory[read_bank][read_row];
  if w3.valid then
    assert w3.entry != slot "entry read and written at one edge";
    assert isundefined(memory[bank_of(w3.entry)][row_of(w3.entry)]) "unread word overwritten";
    memory[bank_of(w3.entry)][row_of(w3.entry)] := w3.release;
  end;

  -- occupancy: set from W3, clear from R1
  if w3.valid then
    assert w3.entry != read_entry "entry set and cleared at one edge";
    occupied[w3.entry] := true;
  end;
  occupied[read_entry] := false;

  -- registers
  egress := read_register;
  read_register := next_read;
  w3 := next_w3;
  w2 := next_w2;
  read_entry := slot;
  slot := (slot + 1) % DEPTH;
  now := (now + 1) % TIME_MOD;
end;

startstate "reset"
  now := 0;
  slot := 0;
  read_entry := DEPTH - 1;
  undefine w2;
  w2.valid := false;
  undefine w3;
  w3.valid := false;
  for e: entry_t do
    occupied[e] := false;
  end;
  undefine memory;
  undefine macro_out;
  undefine read_register;
  read_register.valid := false;
  undefine egress;
  egress.valid := false;
end;

rule "no word"
  true ==>
begin
  clock(false, D_MIN);
end;

ruleset distance: distance_t do
  rule "word"
    true ==>
  begin
    clock(true, distance);
  end;
end;

invariant "egress at release time plus offset"
  egress.valid -> (now + TIME_MOD - egress.release) % TIME_MOD = EGRESS_OFFSET;
