-- Three-group ring of minimal routes

-- HOP_COUNT_RULE 1 selects the rejected rule, local VC = local hops taken.
const
  D : 1;
  FLITS : 2;
  HOP_COUNT_RULE : 0;
  ROUTERS : 6;
  TERMINAL : 4;

-- Routers in ring order a1 a2 b1 b2 c1 c2. Link k runs from router k to
-- router k + 1, so even links are local and odd links are global.
type
  Router : 0..ROUTERS-1;
  Vc : 0..3;
  Holder : 0..TERMINAL;
  Slot : 0..D-1;
  Fill : 0..D;
  FlitIndex : 0..FLITS-1;
  Sent : 0..FLITS;

  Flit : record
    source : Router;
    index : FlitIndex;
  end;

  Lane : record
    slots : array [Slot] of Flit;
    fill : Fill;
  end;

var
  buffer : array [Router] of array [Vc] of Lane;
  credits : array [Router] of array [Vc] of Fill;
  returning : array [Router] of array [Vc] of Fill;
  hold : array [Router] of array [Vc] of Holder;
  open : array [Router] of array [Vc] of Router;
  sent : array [Router] of Sent;
  delivered : array [Router] of Sent;

-- Route helpers
function Next(r : Router) : Router;
begin
  return (r + 1) % ROUTERS;
end;

function IsGlobalLink(k : Router) : boolean;
begin
  return k % 2 = 1;
end;

function HopVc(source : Router; hop : 0..1) : Vc;
var
  global_hops : 0..1;
  local_hops : 0..1;
  link : Router;
begin
  global_hops := 0;
  local_hops := 0;
  if hop = 1 then
    if IsGlobalLink(source) then
      global_hops := 1;
    else
      local_hops := 1;
    endif;
  endif;
  link := (source + hop) % ROUTERS;

  if IsGlobalLink(link) then
    return global_hops;
  elsif HOP_COUNT_RULE = 1 then
    return local_hops;
  elsif global_hops = 1 then
    return 2;
  else
    return local_hops;
  endif;
end;

-- Place in the order L0 L1 G0 L2 G1 L3
function Rank(source : Router; hop : 0..1) : 0..5;
var
  vc : Vc;
begin
  vc := HopVc(source, hop);
  if IsGlobalLink((source + hop) % ROUTERS) then
    return 2 * vc + 2;
  elsif vc < 2 then
    return vc;
  else
    return 2 * vc - 1;
  endif;
end;

-- Lane helpers
procedure Push(var lane : Lane; flit : Flit);
begin
  assert lane.fill < D "flit arrives at a full lane";
  lane.slots[lane.fill] := flit;
  lane.fill := lane.fill + 1;
end;

procedure Pop(var lane : Lane);
begin
  for i : Slot do
    if i + 1 < lane.fill then
      lane.slots[i] := lane.slots[i + 1];
    endif;
  endfor;
  lane.fill := lane.fill - 1;
  undefine lane.slots[lane.fill];
end;

-- Receive a flit on link k, VC v
procedure Receive(k : Router; v : Vc; flit : Flit);
begin
  if flit.index = 0 then
    assert isundefined(open[k][v]) "head arrives on a VC that is open";
    open[k][v] := flit.source;
  else
    assert !isundefined(open[k][v]) "body arrives on a VC without a head";
    assert open[k][v] = flit.source "flits of two packets interleave";
  endif;
  if flit.index = FLITS - 1 then
    undefine open[k][v];
  endif;
  Push(buffer[k][v], flit);
end;

-- Send a flit on link k, VC v from a holder
procedure Send(k : Router; v : Vc; holder : Holder; flit : Flit);
begin
  assert credits[k][v] > 0 "flit sent without a credit";
  credits[k][v] := credits[k][v] - 1;
  if flit.index = 0 then
    hold[k][v] := holder;
  endif;
  if flit.index = FLITS - 1 then
    undefine hold[k][v];
  endif;
  Receive(k, v, flit);
end;

function MaySend(k : Router; v : Vc; holder : Holder; index : FlitIndex) : boolean;
begin
  if credits[k][v] = 0 then
    return false;
  elsif index = 0 then
    return isundefined(hold[k][v]);
  else
    return !isundefined(hold[k][v]) & hold[k][v] = holder;
  endif;
end;

function AllDelivered() : boolean;
begin
  return forall s : Router do delivered[s] = FLITS endforall;
end;

procedure Reset();
begin
  for k : Router do
    for v : Vc do
      undefine buffer[k][v].slots;
      buffer[k][v].fill := 0;
      credits[k][v] := D;
      returning[k][v] := 0;
      undefine hold[k][v];
      undefine open[k][v];
    endfor;
    sent[k] := 0;
    delivered[k] := 0;
  endfor;
end;

startstate "reset"
  Reset();
end;

-- Inject a flit from the terminal of router s
ruleset s : Router do
  rule "inject"
    sent[s] < FLITS &
    MaySend(s, HopVc(s, 0), TERMINAL, sent[s])
  ==>
  var
    flit : Flit;
  begin
    flit.source := s;
    flit.index := sent[s];
    Send(s, HopVc(s, 0), TERMINAL, flit);
    sent[s] := sent[s] + 1;
  end;
end;

-- Forward or eject the front flit of link k, VC v
ruleset k : Router; v : Vc do
  rule "forward"
    buffer[k][v].fill > 0 &
    (Next(Next(buffer[k][v].slots[0].source)) = Next(k) |
     MaySend(Next(k), HopVc(buffer[k][v].slots[0].source, 1), v, buffer[k][v].slots[0].index))
  ==>
  var
    flit : Flit;
  begin
    flit := buffer[k][v].slots[0];
    Pop(buffer[k][v]);
    returning[k][v] := returning[k][v] + 1;

    if Next(Next(flit.source)) = Next(k) then
      assert delivered[flit.source] = flit.index "flit delivered out of order";
      delivered[flit.source] := delivered[flit.source] + 1;
    else
      assert flit.source = k "flit on a link off its route";
      Send(Next(k), HopVc(flit.source, 1), v, flit);
    endif;
  end;
end;

-- Return a credit on link k, VC v
ruleset k : Router; v : Vc do
  rule "credit"
    returning[k][v] > 0
  ==>
  begin
    assert credits[k][v] < D "credit beyond D";
    returning[k][v] := returning[k][v] - 1;
    credits[k][v] := credits[k][v] + 1;
  end;
end;

-- Start again once every packet is delivered
rule "restart"
  AllDelivered()
==>
begin
  Reset();
end;

invariant "credit conservation"
  forall k : Router do
    forall v : Vc do
      credits[k][v] + buffer[k][v].fill + returning[k][v] = D
    endforall
  endforall;

-- Skip the order check for the rejected rule, so that its run shows the deadlock.
invariant "VC order rises on every path"
  HOP_COUNT_RULE = 1 |
  forall s : Router do
    Rank(s, 0) < Rank(s, 1)
  endforall;

liveness "every packet is delivered"
  AllDelivered();
