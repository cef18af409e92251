-- Credit links at one output VC

-- HOLD_BY_INPUT 1 selects the rejected hold, keyed by the input alone.
const
  D : 2;
  HOLD_BY_INPUT : 0;
  LANES : 3;
  FLITS : 3;

-- Lanes 0 and 1 are VC 0 and VC 1 of input 0, and lane 2 is VC 0 of input 1.
-- Every packet goes to the same output VC. Each lane sends a two-flit packet
-- and then a one-flit packet, so flit 0 is a head, flit 1 a tail and flit 2
-- both.
type
  LaneId : 0..LANES-1;
  Slot : 0..D-1;
  Fill : 0..D;
  FlitIndex : 0..FLITS-1;
  Sent : 0..FLITS;

  Flit : record
    lane : LaneId;
    index : FlitIndex;
  end;

  Queue : record
    slots : array [Slot] of Flit;
    fill : Fill;
  end;

var
  sent : array [LaneId] of Sent;
  credits : array [LaneId] of Fill;
  input_buffer : array [LaneId] of Queue;
  pending : array [LaneId] of Fill;
  input_returning : array [LaneId] of Fill;
  hold : LaneId;
  output_credits : Fill;
  partner_buffer : Queue;
  output_returning : Fill;
  open : LaneId;
  received : array [LaneId] of Sent;

-- Flit helpers
function IsHead(index : FlitIndex) : boolean;
begin
  return index != 1;
end;

function IsTail(index : FlitIndex) : boolean;
begin
  return index != 0;
end;

function Key(lane : LaneId) : LaneId;
begin
  if HOLD_BY_INPUT = 1 then
    return lane / 2;
  else
    return lane;
  endif;
end;

procedure Push(var queue : Queue; flit : Flit);
begin
  assert queue.fill < D "flit arrives at a full buffer";
  queue.slots[queue.fill] := flit;
  queue.fill := queue.fill + 1;
end;

procedure Pop(var queue : Queue);
begin
  for i : Slot do
    if i + 1 < queue.fill then
      queue.slots[i] := queue.slots[i + 1];
    endif;
  endfor;
  queue.fill := queue.fill - 1;
  undefine queue.slots[queue.fill];
end;

-- Check a flit as the partner receives it
procedure Receive(flit : Flit);
begin
  if IsHead(flit.index) then
    assert isundefined(open) "head arrives on a VC that is open";
    if !IsTail(flit.index) then
      open := flit.lane;
    endif;
  else
    assert !isundefined(open) "body arrives on a VC without a head";
    assert open = flit.lane "flits of two packets interleave";
    undefine open;
  endif;
  assert received[flit.lane] = flit.index "flit lost, repeated or out of order";
  received[flit.lane] := received[flit.lane] + 1;
  Push(partner_buffer, flit);
end;

function MaySend(lane : LaneId) : boolean;
begin
  return input_buffer[lane].fill > 0 &
         output_credits > 0 &
         (isundefined(hold) | hold = Key(lane));
end;

function AllDelivered() : boolean;
begin
  return (forall l : LaneId do received[l] = FLITS endforall) &
         output_credits = D &
         (forall l : LaneId do credits[l] = D endforall);
end;

procedure Reset();
begin
  for l : LaneId do
    sent[l] := 0;
    credits[l] := D;
    undefine input_buffer[l].slots;
    input_buffer[l].fill := 0;
    pending[l] := 0;
    input_returning[l] := 0;
    received[l] := 0;
  endfor;
  undefine hold;
  output_credits := D;
  undefine partner_buffer.slots;
  partner_buffer.fill := 0;
  output_returning := 0;
  undefine open;
end;

startstate "reset"
  Reset();
end;

-- Upstream sends a flit on its lane
ruleset l : LaneId do
  rule "upstream sends"
    sent[l] < FLITS & credits[l] > 0
  ==>
  var
    flit : Flit;
  begin
    flit.lane := l;
    flit.index := sent[l];
    credits[l] := credits[l] - 1;
    Push(input_buffer[l], flit);
    sent[l] := sent[l] + 1;
  end;
end;

-- Input returns a pending credit
ruleset l : LaneId do
  rule "input returns credit"
    pending[l] > 0
  ==>
  begin
    pending[l] := pending[l] - 1;
    input_returning[l] := input_returning[l] + 1;
  end;
end;

-- Upstream receives a credit
ruleset l : LaneId do
  rule "upstream receives credit"
    input_returning[l] > 0
  ==>
  begin
    assert credits[l] < D "credit beyond D at upstream";
    input_returning[l] := input_returning[l] - 1;
    credits[l] := credits[l] + 1;
  end;
end;

-- Lane wins the output VC and sends its front flit
ruleset l : LaneId do
  rule "lane sends"
    MaySend(l)
  ==>
  var
    flit : Flit;
  begin
    flit := input_buffer[l].slots[0];
    Pop(input_buffer[l]);
    pending[l] := pending[l] + 1;

    if IsTail(flit.index) then
      undefine hold;
    else
      hold := Key(l);
    endif;

    output_credits := output_credits - 1;
    Receive(flit);
  end;
end;

-- Partner drains a flit and returns its credit
rule "partner drains"
  partner_buffer.fill > 0
==>
begin
  Pop(partner_buffer);
  output_returning := output_returning + 1;
end;

rule "output receives credit"
  output_returning > 0
==>
begin
  assert output_credits < D "credit beyond D at output";
  output_returning := output_returning - 1;
  output_credits := output_credits + 1;
end;

-- Start again once every packet is delivered
rule "restart"
  AllDelivered()
==>
begin
  Reset();
end;

invariant "input credit conservation"
  forall l : LaneId do
    credits[l] + input_buffer[l].fill + pending[l] + input_returning[l] = D
  endforall;

invariant "output credit conservation"
  output_credits + partner_buffer.fill + output_returning = D;

invariant "VC owned by the open packet"
  isundefined(hold) = isundefined(open) &
  (isundefined(hold) | hold = Key(open));

liveness "every packet is delivered"
  AllDelivered();
