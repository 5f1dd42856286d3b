-- messages between ingress, issue, the banks and egress, cycle by cycle

const
  -- 0 full design, 1 forced scrub slot not counted by the stage 4 hold,
  -- 2 no skid register behind the registered ready, 3 a hold that never
  -- ends once lane 0 of the beat in stage 4 is on bank 1
  VARIANT : 0;

  NUM_LANES : 2;
  NUM_BANKS : 2;
  MAX_TAG : 15;
  FORCE_GAP : 2;

type
  Lane : 0..NUM_LANES - 1;
  Bank : 0..NUM_BANKS - 1;
  -- 0 no descriptor; flows 1 and 2 share bank 0, flow 3 is on bank 1
  Flow : 0..3;
  Tag : 0..MAX_TAG;
  LaneMask : array [Lane] of boolean;

  Beat : record
    valid : boolean;
    tag : Tag;
    flows : array [Lane] of Flow;
  end;

  IssueState : record
    beat : Beat;
    issued : LaneMask;
  end;

  Message : record
    valid : boolean;
    scrub : boolean;
    tag : Tag;
    lanes : LaneMask;
    beat_lanes : LaneMask;
    last : boolean;
  end;

  Assembly : record
    valid : boolean;
    tag : Tag;
    lanes : LaneMask;
  end;

var
  next_tag : Tag;
  desc_ready : boolean;
  stage1 : Beat;
  skid : Beat;
  stage2 : Beat;
  stage3 : Beat;
  stage4 : IssueState;
  bank_slot : array [Bank] of Message;
  returned : array [Bank] of Message;
  egress : Assembly;
  force_wait : array [Bank] of 0..FORCE_GAP;

function flow_bank(flow : Flow) : Bank;
begin
  if flow = 3 then return 1; else return 0; endif;
end;

function is_leader(beat : Beat; lane : Lane) : boolean;
begin
  if beat.flows[lane] = 0 then
    return false;
  endif;
  for earlier : Lane do
    if earlier < lane & beat.flows[earlier] = beat.flows[lane] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_beat(var beat : Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_message(var message : Message);
begin
  undefine message;
  message.valid := false;
end;

procedure clear_issue(var state : IssueState);
begin
  clear_beat(state.beat);
  undefine state.issued;
end;

procedure clear_assembly(var assembly : Assembly);
begin
  undefine assembly;
  assembly.valid := false;
end;

-- beats the port may offer: one group of two lanes, two groups on one bank,
-- two groups on two banks in either lane order, one descriptor in lane 1
function offered(choice : 1..5; lane : Lane) : Flow;
begin
  switch choice
    case 1: return 1;
    case 2: if lane = 0 then return 1; else return 2; endif;
    case 3: if lane = 0 then return 1; else return 3; endif;
    case 4: if lane = 0 then return 3; else return 1; endif;
    else if lane = 0 then return 0; else return 3; endif;
  endswitch;
end;

procedure retag_beat(var beat : Beat);
begin
  if beat.valid then
    beat.tag := beat.tag - 1;
  endif;
end;

procedure retag_message(var message : Message);
begin
  if message.valid & !message.scrub then
    message.tag := message.tag - 1;
  endif;
end;

-- tags are kept relative to the next decision, which is always tag 0
procedure retag_all();
begin
  next_tag := next_tag - 1;
  retag_beat(stage1);
  retag_beat(skid);
  retag_beat(stage2);
  retag_beat(stage3);
  retag_beat(stage4.beat);
  for bank : Bank do
    retag_message(bank_slot[bank]);
    retag_message(returned[bank]);
  endfor;
  if egress.valid then
    egress.tag := egress.tag - 1;
  endif;
end;

startstate "after the invalidate sweep"
begin
  next_tag := 0;
  desc_ready := true;
  clear_beat(stage1);
  clear_beat(skid);
  clear_beat(stage2);
  clear_beat(stage3);
  clear_issue(stage4);
  for bank : Bank do
    clear_message(bank_slot[bank]);
    clear_message(returned[bank]);
    force_wait[bank] := 0;
  endfor;
  clear_assembly(egress);
end;

-- choice 0 no beat offered; force[b] takes bank b's slot for the scrub
ruleset choice : 0..5; force0 : boolean; force1 : boolean do
rule "clock"
  (force0 -> force_wait[0] = 0) & (force1 -> force_wait[1] = 0)
==>
var
  force : array [Bank] of boolean;
  accepted : Beat;
  issued : LaneMask;
  next_slot : array [Bank] of Message;
  pending : boolean;
  pending_unforced : boolean;
  stall : boolean;
  decided : boolean;
  taken : boolean;
begin
  force[0] := force0;
  force[1] := force1;

  -- port
  clear_beat(accepted);
  if choice != 0 & desc_ready then
    accepted.valid := true;
    assert next_tag < MAX_TAG "too many beats in flight for the tag range";
    accepted.tag := next_tag;
    next_tag := next_tag + 1;
    for lane : Lane do
      accepted.flows[lane] := offered(choice, lane);
    endfor;
  endif;

  -- egress: results of the previous cycle
  decided := false;
  for bank : Bank do
    if returned[bank].valid & !returned[bank].scrub then
      if egress.valid then
        assert returned[bank].tag = egress.tag "result of another beat during assembly";
        for lane : Lane do
          assert !(returned[bank].lanes[lane] & egress.lanes[lane]) "duplicate result";
          egress.lanes[lane] := egress.lanes[lane] | returned[bank].lanes[lane];
        endfor;
      else
        egress.valid := true;
        egress.tag := returned[bank].tag;
        egress.lanes := returned[bank].lanes;
      endif;
    endif;
  endfor;
  for bank : Bank do
    if returned[bank].valid & !returned[bank].scrub & returned[bank].last then
      assert egress.lanes = returned[bank].beat_lanes "beat completed with a lane missing";
      decided := true;
    endif;
  endfor;
  if decided then
    assert egress.tag = 0 "decision out of arrival order";
    clear_assembly(egress);
  endif;

  -- banks: fixed depth, so stages 5 to 8 are folded into one slot and a return
  for bank : Bank do
    returned[bank] := bank_slot[bank];
    clear_message(next_slot[bank]);
    if force[bank] then
      next_slot[bank].valid := true;
      next_slot[bank].scrub := true;
      force_wait[bank] := FORCE_GAP;
    elsif force_wait[bank] > 0 then
      force_wait[bank] := force_wait[bank] - 1;
    endif;
  endfor;

  -- stage 4: one group per bank, lowest leader lane first
  pending := false;
  pending_unforced := false;
  if stage4.beat.valid then
    issued := stage4.issued;
    for bank : Bank do
      taken := false;
      for lane : Lane do
        if is_leader(stage4.beat, lane) & !stage4.issued[lane] &
           flow_bank(stage4.beat.flows[lane]) = bank then
          if !taken & !force[bank] then
            taken := true;
            issued[lane] := true;
            assert !next_slot[bank].valid "request into a bank slot that is taken";
            next_slot[bank].valid := true;
            next_slot[bank].scrub := false;
            next_slot[bank].tag := stage4.beat.tag;
            for member : Lane do
              next_slot[bank].lanes[member] := stage4.beat.flows[member] = stage4.beat.flows[lane];
              next_slot[bank].beat_lanes[member] := stage4.beat.flows[member] != 0;
            endfor;
          else
            pending := true;
            if taken then
              pending_unforced := true;
            endif;
          endif;
        endif;
      endfor;
    endfor;
    stage4.issued := issued;
  endif;

  if VARIANT = 1 then
    stall := pending_unforced;
  elsif VARIANT = 3 then
    stall := pending | (stage4.beat.valid & stage4.beat.flows[0] = 3);
  else
    stall := pending;
  endif;

  -- the last issue cycle of a beat marks its groups
  for bank : Bank do
    if next_slot[bank].valid & !next_slot[bank].scrub then
      next_slot[bank].last := !stall;
    endif;
  endfor;
  bank_slot := next_slot;

  -- stages 1 to 4 and the skid
  -- during a hold an accepted beat fills an empty stage 1, else the skid
  if stall then
    if accepted.valid then
      if VARIANT = 2 | !stage1.valid then
        stage1 := accepted;
      else
        assert !skid.valid "beat accepted while the skid is full";
        skid := accepted;
      endif;
    endif;
  else
    if stage3.valid then
      stage4.beat := stage3;
      for lane : Lane do
        stage4.issued[lane] := false;
      endfor;
    else
      clear_issue(stage4);
    endif;
    stage3 := stage2;
    stage2 := stage1;
    if skid.valid then
      assert !accepted.valid "beat accepted while the skid is full";
      stage1 := skid;
      clear_beat(skid);
    else
      stage1 := accepted;
    endif;
  endif;

  if VARIANT = 2 then
    desc_ready := !stall;
  else
    desc_ready := !skid.valid;
  endif;

  if decided then
    retag_all();
  endif;
end;
endruleset;

liveness "every accepted beat is decided"
  next_tag = 0;
