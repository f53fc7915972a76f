-- Engine window pipeline

const
  -- Sizes and schedule
  GROUP_COUNT : 2;
  DELAY_0 : 16;
  DELAY_1 : 18;
  DELAY_2 : 20;
  DELAY_3 : 22;
  DELAY_MAX : 18;
  OUTPUT_DELAY : 31;
  WINDOW_ROWS : 32;
  START_SPACING : 8;
  PCT_DEPTH : 6;
  REAL_WRITE_STAGE : 10;
  CORRECTION_STAGE : 11;

  -- Rules and run settings
  PRESTART_FAILS : true;
  RESET_STARTS_STREAM : true;
  RESET_HOLDS_OUTPUT : true;
  TABLE_WAITS_FOR_PORT : true;
  FROM_RESET : false;
  MID_STREAM_STARTS : true;

  -- Derived
  BANK_WORDS : WINDOW_ROWS / 2;
  ENTRY_STAGE : CORRECTION_STAGE - 1;
  LAST_STAGE : (REAL_WRITE_STAGE > ENTRY_STAGE) ? REAL_WRITE_STAGE : ENTRY_STAGE;
  CORRECTION_MASKS : 1 << GROUP_COUNT;

type
  Row : 0 .. WINDOW_ROWS - 1;
  Group : 0 .. GROUP_COUNT - 1;
  Parity : 0 .. 1;
  Address : 0 .. BANK_WORDS - 1;
  Stage : 0 .. LAST_STAGE;
  Slot : 0 .. PCT_DEPTH - 1;
  CorrectionMask : 0 .. CORRECTION_MASKS - 1;
  PortCount : 0 .. 3;
  PortUse : array [Group] of array [Parity] of PortCount;

  -- A FREE word holds nothing that may be read again
  WordState : enum { FREE, WRITTEN, GATHERED, FINAL };

  StageEntry : record
    valid : boolean;
    row : Row;
    prestart : array [Group] of boolean;
    output_read : boolean;
  end;

  TableEntry : record
    busy : boolean;
    group : Group;
    parity : Parity;
    address : Address;
  end;

var
  stage : array [Stage] of StageEntry;
  window : array [Group] of array [Parity] of array [Address] of WordState;
  table : array [Slot] of TableEntry;
  allocate_slot : Slot;
  drain_slot : Slot;
  next_row : 0 .. 1;
  rows_seen : 0 .. OUTPUT_DELAY;
  rows_since_start : 0 .. DELAY_MAX;
  start_seen : boolean;

function group_delay(group : Group) : Row;
begin
  switch group
    case 0 : return DELAY_0;
    case 1 : return DELAY_1;
    case 2 : return DELAY_2;
  else
    return DELAY_3;
  end;
end;

function earlier_row(row : Row; distance : Row) : Row;
begin
  return (row + WINDOW_ROWS - distance) % WINDOW_ROWS;
end;

function chosen(mask : CorrectionMask; group : Group) : boolean;
begin
  return ((mask >> group) & 1) = 1;
end;

function bit_count(mask : CorrectionMask) : 0 .. GROUP_COUNT;
var count : 0 .. GROUP_COUNT;
begin
  count := 0;
  for group : Group do
    if chosen(mask, group) then
      count := count + 1;
    end;
  end;
  return count;
end;

function occupancy() : 0 .. PCT_DEPTH;
var count : 0 .. PCT_DEPTH;
begin
  count := 0;
  for slot : Slot do
    if table[slot].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function start_allowed() : boolean;
begin
  return MID_STREAM_STARTS & (!start_seen | rows_since_start + 1 >= START_SPACING);
end;

procedure clear_stage(var entry : StageEntry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_slot(var entry : TableEntry);
begin
  undefine entry;
  entry.busy := false;
end;

procedure use_port(var count : PortUse; group : Group; parity : Parity);
begin
  count[group][parity] := count[group][parity] + 1;
end;

procedure reset_engine();
begin
  for s : Stage do
    clear_stage(stage[s]);
  end;
  for group : Group do
    for parity : Parity do
      for address : Address do
        window[group][parity][address] := FREE;
      end;
    end;
  end;
  for slot : Slot do
    clear_slot(table[slot]);
  end;
  allocate_slot := 0;
  drain_slot := 0;
  next_row := 0;
  rows_seen := 0;
  rows_since_start := DELAY_MAX;
  start_seen := false;
end;

-- Load the window of a long stream that has gone idle. Group g of the last D(g)
-- rows still waits for its gather, and rows older than W have left.
procedure load_running_stream();
var age : 1 .. WINDOW_ROWS;
begin
  rows_seen := OUTPUT_DELAY;
  rows_since_start := DELAY_MAX;
  start_seen := true;
  for group : Group do
    for row : Row do
      age := WINDOW_ROWS - row;
      if age > OUTPUT_DELAY then
        window[group][row % 2][row / 2] := FREE;
      elsif age <= group_delay(group) then
        window[group][row % 2][row / 2] := WRITTEN;
      else
        window[group][row % 2][row / 2] := FINAL;
      end;
    end;
  end;
end;

-- Take two from every row number after each second row, so that states that differ
-- only in the absolute row count become one. Banks keep their parity and every
-- word moves down one address.
procedure renumber_rows();
var lowest : WordState;
begin
  for s : Stage do
    if stage[s].valid then
      stage[s].row := earlier_row(stage[s].row, 2);
    end;
  end;
  for slot : Slot do
    if table[slot].busy then
      table[slot].address := (table[slot].address + BANK_WORDS - 1) % BANK_WORDS;
    end;
  end;
  for group : Group do
    for parity : Parity do
      lowest := window[group][parity][0];
      for address := 0 to BANK_WORDS - 2 do
        window[group][parity][address] := window[group][parity][address + 1];
      end;
      window[group][parity][BANK_WORDS - 1] := lowest;
    end;
  end;
  next_row := 0;
end;

startstate
begin
  reset_engine();
  if !FROM_RESET then
    load_running_stream();
  end;
end;

ruleset arrive : boolean; start : boolean; correction : CorrectionMask do
  rule "clock"
    (!start | arrive & start_allowed()) &
    (correction = 0 | stage[ENTRY_STAGE].valid & bit_count(correction) <= 2)
  ==>
  var
    reads : PortUse;
    writes : PortUse;
    row : Row;
    source : Row;
    parity : Parity;
    address : Address;
    first_slot : Slot;
    slot : Slot;
    blocked : boolean;
    failed : boolean;
    since_start : 0 .. DELAY_MAX;
  begin
    clear reads;
    clear writes;

    -- Issue gather and output reads at E1
    if stage[1].valid then
      row := stage[1].row;
      for group : Group do
        use_port(reads, group, earlier_row(row, group_delay(group)) % 2);
        use_port(reads, group, earlier_row(row, OUTPUT_DELAY) % 2);
      end;
      for group : Group do
        for p : Parity do
          assert "one read per bank per cycle" reads[group][p] <= 1;
        end;
      end;

      for group : Group do
        source := earlier_row(row, group_delay(group));
        parity := source % 2;
        address := source / 2;
        if stage[1].prestart[group] then
          -- The gather is forced to zero, so this old row will get no virtual correction.
          if window[group][parity][address] = WRITTEN then
            window[group][parity][address] := FINAL;
          else
            assert "pre-start gather finds a row in flight" window[group][parity][address] = FREE;
          end;
        else
          assert "gather reads a row before its real write" window[group][parity][address] = WRITTEN;
          window[group][parity][address] := GATHERED;
        end;
      end;

      if stage[1].output_read then
        source := earlier_row(row, OUTPUT_DELAY);
        parity := source % 2;
        address := source / 2;
        for group : Group do
          assert "output read misses a correction" window[group][parity][address] != GATHERED;
          assert "output read of a row never written" window[group][parity][address] = FINAL;
          window[group][parity][address] := FREE;
        end;
      end;
    end;

    -- Write the real row
    if stage[REAL_WRITE_STAGE].valid then
      row := stage[REAL_WRITE_STAGE].row;
      parity := row % 2;
      address := row / 2;
      for group : Group do
        use_port(writes, group, parity);
        assert "one write per bank per cycle" writes[group][parity] <= 1;
        assert "real write overwrites a live row" window[group][parity][address] = FREE;
        window[group][parity][address] := WRITTEN;
      end;
    end;

    -- Drain the table in order
    first_slot := drain_slot;
    blocked := false;
    for step : Slot do
      slot := (first_slot + step) % PCT_DEPTH;
      if !blocked & table[slot].busy then
        alias entry : table[slot] do
          if TABLE_WAITS_FOR_PORT & writes[entry.group][entry.parity] != 0 then
            blocked := true;
          else
            use_port(writes, entry.group, entry.parity);
            assert "one write per bank per cycle" writes[entry.group][entry.parity] <= 1;
            assert "correction lands on a word that expects none"
              window[entry.group][entry.parity][entry.address] = GATHERED;
            window[entry.group][entry.parity][entry.address] := FINAL;
            clear_slot(entry);
            drain_slot := (slot + 1) % PCT_DEPTH;
          end;
        end;
      end;
    end;
    assert "table entry waits more than one cycle" !blocked;

    -- Decide the row's corrections and fill the table
    if stage[ENTRY_STAGE].valid then
      row := stage[ENTRY_STAGE].row;

      -- Read the row's pre-start bits back from the gathered words, which hold the
      -- same information, to keep them out of the pipeline state.
      failed := false;
      for group : Group do
        source := earlier_row(row, group_delay(group));
        if chosen(correction, group) & window[group][source % 2][source / 2] != GATHERED then
          failed := PRESTART_FAILS;
        end;
      end;

      for group : Group do
        source := earlier_row(row, group_delay(group));
        parity := source % 2;
        address := source / 2;
        if chosen(correction, group) & !failed then
          assert "table overflow" !table[allocate_slot].busy;
          table[allocate_slot].busy := true;
          table[allocate_slot].group := group;
          table[allocate_slot].parity := parity;
          table[allocate_slot].address := address;
          allocate_slot := (allocate_slot + 1) % PCT_DEPTH;
        elsif window[group][parity][address] = GATHERED then
          window[group][parity][address] := FINAL;
        end;
      end;

      assert "at most two table entries" occupancy() <= 2;
    end;

    -- Advance the pipeline
    for s := LAST_STAGE to 1 by -1 do
      stage[s] := stage[s - 1];
      if stage[s].valid & s = 2 then
        undefine stage[s].prestart;
        undefine stage[s].output_read;
      end;
    end;

    -- Accept a row at E0
    clear_stage(stage[0]);
    if arrive then
      if start | RESET_STARTS_STREAM & rows_seen = 0 then
        since_start := 0;
      elsif rows_since_start < DELAY_MAX then
        since_start := rows_since_start + 1;
      else
        since_start := DELAY_MAX;
      end;
      stage[0].valid := true;
      stage[0].row := next_row;
      for group : Group do
        stage[0].prestart[group] := since_start < group_delay(group);
      end;
      stage[0].output_read := rows_seen = OUTPUT_DELAY | !RESET_HOLDS_OUTPUT;
      rows_since_start := since_start;
      if rows_seen < OUTPUT_DELAY then
        rows_seen := rows_seen + 1;
      end;
      if start then
        start_seen := true;
      end;
      if next_row = 0 then
        next_row := 1;
      else
        renumber_rows();
      end;
    end;
  end;
end;

cover "correction and real write due in one cycle"
  stage[REAL_WRITE_STAGE].valid & occupancy() > 0;

cover "two correction words from one row"
  occupancy() = 2;
