-- one bank, stages 5 to 8, against a table updated atomically at issue

const
  -- 0 full design, 1 no forward from the write landing on the read edge,
  -- 2 forward of offset and cut on an index match only, 3 no age scrub
  VARIANT : 0;

  OFFSET_MAX : 2;
  NUM_FLOWS : 3;

type
  Flow : 0..NUM_FLOWS - 1;
  Index : 0..1;
  Signature : 0..1;
  Epoch : 0..3;
  Offset : 0..OFFSET_MAX;
  Length : 1..2;
  Threshold : 1..2;
  Elapsed : 0..2;
  RecordKind : enum { NO_RECORD, EVICTION, EXPIRED_EVICTION };

  Entry : record
    valid : boolean;
    cut : boolean;
    age : Epoch;
    signature : Signature;
    offset : Offset;
  end;

  TableEntry : record
    entry : Entry;
    elapsed : Elapsed;
  end;

  Result : record
    hit : boolean;
    before : Offset;
    kind : RecordKind;
    victim : Entry;
    cutoff : boolean;
    written : Entry;
  end;

  Group : record
    valid : boolean;
    scrub : boolean;
    index : Index;
    signature : Signature;
    length : Length;
    threshold : Threshold;
    epoch : Epoch;
    expected : Result;
  end;

  Stage6 : record
    group : Group;
    read_data : Entry;
  end;

  Stage7 : record
    group : Group;
    merged : Entry;
    from_write_register : boolean;
  end;

  Write : record
    valid : boolean;
    index : Index;
    entry : Entry;
  end;

var
  sram : array [Index] of Entry;
  reference : array [Index] of TableEntry;
  scrub_pending : boolean;
  scrub_index : Index;
  stage5 : Group;
  stage6 : Stage6;
  stage7 : Stage7;
  write_register : Write;
  landed : Write;

function flow_index(flow : Flow) : Index;
begin
  if flow = 2 then return 1; else return 0; endif;
end;

function flow_signature(flow : Flow) : Signature;
begin
  if flow = 1 then return 1; else return 0; endif;
end;

-- flow 0 cuts exactly at saturation
function flow_threshold(flow : Flow) : Threshold;
begin
  if flow = 1 then return 1; else return 2; endif;
end;

function expired(entry : Entry; now : Epoch) : boolean;
begin
  return entry.valid & (now + 4 - entry.age) % 4 >= 2;
end;

procedure clear_entry(var entry : Entry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_group(var group : Group);
begin
  undefine group;
  group.valid := false;
end;

procedure clear_write(var write : Write);
begin
  undefine write;
  write.valid := false;
end;

-- the update of one group or scrub step on the entry that it sees
function update(group : Group; entry : Entry) : Result;
var
  result : Result;
  total : 0..OFFSET_MAX + 2;
begin
  undefine result;
  result.kind := NO_RECORD;
  result.cutoff := false;

  if group.scrub then
    result.hit := false;
    result.before := 0;
    if expired(entry, group.epoch) then
      result.kind := EXPIRED_EVICTION;
      result.victim := entry;
      clear_entry(result.written);
    else
      result.written := entry;
    endif;
    return result;
  endif;

  result.hit := entry.valid & !expired(entry, group.epoch) & entry.signature = group.signature;
  if result.hit then
    result.before := entry.offset;
  else
    result.before := 0;
    if expired(entry, group.epoch) then
      result.kind := EXPIRED_EVICTION;
      result.victim := entry;
    elsif entry.valid & entry.signature != group.signature then
      result.kind := EVICTION;
      result.victim := entry;
    endif;
  endif;

  total := result.before + group.length;
  result.written.valid := true;
  result.written.age := group.epoch;
  result.written.signature := group.signature;
  if total > OFFSET_MAX then
    result.written.offset := OFFSET_MAX;
  else
    result.written.offset := total;
  endif;
  result.written.cut := (result.hit & entry.cut) | result.written.offset >= group.threshold;
  result.cutoff := result.written.cut & !(result.hit & entry.cut);
  return result;
end;

-- atomic table: ages are kept as elapsed epochs, so it never aliases
procedure reference_update(var group : Group);
var
  seen : Entry;
  result : Result;
begin
  seen := reference[group.index].entry;
  if seen.valid & reference[group.index].elapsed >= 2 then
    -- force the expired view whatever the 2-bit age says
    seen.age := (group.epoch + 2) % 4;
  elsif seen.valid then
    seen.age := (group.epoch + 4 - reference[group.index].elapsed) % 4;
  endif;
  result := update(group, seen);
  if result.kind != NO_RECORD then
    result.victim.age := reference[group.index].entry.age;
  endif;
  if group.scrub & result.written.valid then
    result.written := reference[group.index].entry;
  endif;
  group.expected := result;

  if group.scrub & result.written.valid then
    return;
  endif;
  reference[group.index].entry := result.written;
  if result.written.valid then
    reference[group.index].elapsed := 0;
  else
    undefine reference[group.index].elapsed;
  endif;
end;

procedure check_result(group : Group; result : Result);
begin
  if group.scrub then
    assert result.kind = group.expected.kind "scrub record";
  else
    assert result.hit = group.expected.hit "hit or miss";
    assert result.before = group.expected.before "offset before the update";
    assert result.kind = group.expected.kind "eviction record";
    assert result.cutoff = group.expected.cutoff "cutoff record";
  endif;
  if result.kind != NO_RECORD then
    assert result.victim = group.expected.victim "evicted entry";
  endif;
  assert result.written.valid = group.expected.written.valid "written valid";
  if result.written.valid then
    assert result.written = group.expected.written "written entry";
  endif;
end;

function index_match(write : Write; index : Index) : boolean;
begin
  return write.valid & write.index = index;
end;

-- replace the entry on an index match; the R2 variant keeps the read's
-- owner and takes only the bytes
procedure forward(var entry : Entry; source : Entry);
begin
  if VARIANT = 2 & entry.valid & source.valid then
    entry.offset := source.offset;
    entry.cut := source.cut;
  else
    entry := source;
  endif;
end;

-- every age is kept relative to the current epoch, which stays 0: expiry
-- depends only on differences modulo 4, and this folds four copies of
-- every state into one
procedure age_shift(var entry : Entry);
begin
  if entry.valid then
    entry.age := (entry.age + 3) % 4;
  endif;
end;

procedure group_shift(var group : Group);
begin
  if group.valid then
    group.epoch := (group.epoch + 3) % 4;
    if group.expected.kind != NO_RECORD then
      age_shift(group.expected.victim);
    endif;
    age_shift(group.expected.written);
  endif;
end;

procedure epoch_advance();
begin
  for i : Index do
    age_shift(sram[i]);
    age_shift(reference[i].entry);
    if reference[i].entry.valid & reference[i].elapsed < 2 then
      reference[i].elapsed := reference[i].elapsed + 1;
    endif;
  endfor;
  group_shift(stage5);
  group_shift(stage6.group);
  if stage6.group.valid then
    age_shift(stage6.read_data);
  endif;
  group_shift(stage7.group);
  if stage7.group.valid then
    age_shift(stage7.merged);
  endif;
  if write_register.valid then
    age_shift(write_register.entry);
  endif;
  if landed.valid then
    age_shift(landed.entry);
  endif;
end;

startstate "after the invalidate sweep"
begin
  for i : Index do
    clear_entry(sram[i]);
    undefine reference[i];
    reference[i].entry.valid := false;
  endfor;
  scrub_pending := false;
  scrub_index := 0;
  clear_group(stage5);
  clear_group(stage6.group);
  undefine stage6.read_data;
  clear_group(stage7.group);
  undefine stage7.merged;
  undefine stage7.from_write_register;
  clear_write(write_register);
  clear_write(landed);
end;

-- choice 0 idle, 1 scrub step, 2 and up a group of one flow; only flow 0
-- sends groups of two descriptors
ruleset choice : 0..2 + NUM_FLOWS - 1; length : Length;
        read_new : boolean; advance : boolean do
rule "clock"
  (choice = 1 -> scrub_pending & length = 1 & VARIANT != 3) &
  (choice = 0 -> length = 1) &
  (choice > 2 -> length = 1) &
  (advance -> (!scrub_pending | VARIANT = 3) & choice != 1) &
  (read_new -> write_register.valid & stage5.valid & write_register.index = stage5.index)
==>
var
  result : Result;
  selected : Entry;
  merged : Entry;
  read_data : Entry;
  next_write : Write;
  match_stage7 : boolean;
  issued : Group;
begin
  -- stage 7: forward mux, add, cut, write register
  clear_write(next_write);
  if stage7.group.valid then
    selected := stage7.merged;
    if stage7.from_write_register then
      forward(selected, write_register.entry);
    endif;
    result := update(stage7.group, selected);
    check_result(stage7.group, result);
    next_write.valid := true;
    next_write.index := stage7.group.index;
    next_write.entry := result.written;
  endif;

  -- stage 6: index compare against every update that the read missed
  match_stage7 := false;
  if stage6.group.valid then
    match_stage7 := stage7.group.valid & stage7.group.index = stage6.group.index;
    merged := stage6.read_data;
    if VARIANT != 1 & index_match(landed, stage6.group.index) then
      forward(merged, landed.entry);
    endif;
    if index_match(write_register, stage6.group.index) then
      forward(merged, write_register.entry);
    endif;
  endif;

  -- stage 5: sram read; a write to the same index on the same edge gives either word
  if stage5.valid then
    if index_match(write_register, stage5.index) & read_new then
      read_data := write_register.entry;
    else
      read_data := sram[stage5.index];
    endif;
  endif;

  -- sram write lands
  if write_register.valid then
    sram[write_register.index] := write_register.entry;
  endif;

  -- issue into stage 5
  clear_group(issued);
  if choice = 1 then
    issued.valid := true;
    issued.scrub := true;
    issued.index := scrub_index;
    issued.epoch := 0;
    if scrub_index = 1 then
      scrub_pending := false;
      scrub_index := 0;
    else
      scrub_index := scrub_index + 1;
    endif;
  elsif choice >= 2 then
    issued.valid := true;
    issued.scrub := false;
    issued.index := flow_index(choice - 2);
    issued.signature := flow_signature(choice - 2);
    issued.length := length;
    issued.threshold := flow_threshold(choice - 2);
    issued.epoch := 0;
  endif;
  if issued.valid then
    reference_update(issued);
  endif;

  -- registers
  landed := write_register;
  write_register := next_write;

  if stage6.group.valid then
    stage7.group := stage6.group;
    stage7.merged := merged;
    stage7.from_write_register := match_stage7;
  else
    clear_group(stage7.group);
    undefine stage7.merged;
    undefine stage7.from_write_register;
  endif;

  if stage5.valid then
    stage6.group := stage5;
    stage6.read_data := read_data;
  else
    clear_group(stage6.group);
    undefine stage6.read_data;
  endif;

  stage5 := issued;

  -- epoch and scrub pass
  if advance then
    epoch_advance();
    scrub_pending := true;
    scrub_index := 0;
  endif;
end;
endruleset;

invariant "table equals the reference when idle"
  (!stage5.valid & !stage6.group.valid & !stage7.group.valid & !write_register.valid) ->
  forall i : Index do
    sram[i].valid = reference[i].entry.valid &
    (sram[i].valid -> sram[i] = reference[i].entry)
  endforall;
