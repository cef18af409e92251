-- Router pipeline, cycle by cycle

-- SAME_ROW 1 puts both inputs in one row, so they meet as row inputs of one
-- subswitch. SAME_ROW 0 puts them in different rows, so they meet as source
-- tiles of the output unit. LINK_EVENTS 1 lets input 0 go down once a run, 2
-- the output and 3 both. Inputs below UPSTREAM_IDLE may idle while they could
-- send. HOLD_BY_INPUT 1 selects the rejected subswitch hold, keyed by the row
-- input alone.
const
  D : 2;
  SAME_ROW : 1;
  LINK_EVENTS : 0;
  HOLD_BY_INPUT : 0;
  INPUT1_VCS : 2;
  UPSTREAM_IDLE : 0;
  FLITS : 3;

-- Lane l is VC l % 2 of input l / 2. Each lane sends a two-flit packet and then
-- a one-flit packet, so flit 0 is a head, flit 1 a tail and flit 2 both. An
-- aborted tail takes the place of flit 1.
type
  Input : 0..1;
  Vc : 0..1;
  LaneId : 0..3;
  Tile : 0..1;
  Slot : 0..D-1;
  Fill : 0..D;
  FlitIndex : 0..FLITS-1;
  Sent : 0..FLITS;
  Choice : 0..2;

  Flit : record
    lane : LaneId;
    index : FlitIndex;
    abort : boolean;
    route : Vc;
  end;

  Queue : record
    slots : array [Slot] of Flit;
    fill : Fill;
  end;

var
  -- upstream partners
  upstream_sent : array [LaneId] of Sent;
  upstream_credits : array [Input] of array [Vc] of Fill;

  -- input units
  link_in : array [Input] of Flit;
  input_buffer : array [Input] of array [Vc] of Queue;
  input_open : array [Input] of array [Vc] of boolean;
  input_route : array [Input] of array [Vc] of Vc;
  abort_pending : array [Input] of array [Vc] of boolean;
  pending : array [Input] of array [Vc] of Fill;
  credit_pointer : array [Input] of Vc;
  vc_pointer : array [Input] of Vc;
  input_credit : array [Input] of Vc;
  row_credits : array [Input] of array [Vc] of Fill;
  launch : array [Input] of Flit;

  -- row buses and row buffers
  row_spine : array [Input] of Flit;
  row_buffer : array [Input] of array [Vc] of Queue;
  row_credit_tile : array [Input] of Vc;
  row_credit_spine : array [Input] of Vc;

  -- subswitches
  column_credits : array [Tile] of array [Vc] of Fill;
  subswitch_hold : array [Tile] of array [Vc] of LaneId;
  row_vc_pointer : array [Input] of Vc;
  column_pointer : Input;
  column_register : array [Tile] of Flit;

  -- column channels and column buffers
  column_spine : array [Tile] of Flit;
  column_buffer : array [Tile] of array [Vc] of Queue;
  column_credit_tile : array [Tile] of Vc;
  column_credit_spine : array [Tile] of Vc;

  -- output unit
  output_credits : array [Vc] of Fill;
  output_hold : array [Vc] of Tile;
  drop : array [Tile] of array [Vc] of boolean;
  output_pointer : LaneId;
  link_out : Flit;

  -- downstream partner
  partner_buffer : array [Vc] of Queue;
  partner_pending : array [Vc] of Fill;
  partner_credit : Vc;
  partner_open : array [Vc] of LaneId;
  next_index : array [LaneId] of array [Vc] of Sent;

  -- link state
  input_up : boolean;
  output_up : boolean;
  input_downs : 0..1;
  output_downs : 0..1;
  lossy : boolean;

-- Topology helpers
function LaneExists(l : LaneId) : boolean;
begin
  return l < 2 | l % 2 < INPUT1_VCS;
end;

function TileOf(i : Input) : Tile;
begin
  return (SAME_ROW = 1) ? 0 : i;
end;

function Route(l : LaneId; index : FlitIndex) : Vc;
begin
  return (l = 0) ? 0 : index / 2;
end;

function RowKey(i : Input; v : Vc) : LaneId;
begin
  return (HOLD_BY_INPUT = 1) ? i : 2 * i + v;
end;

function IsHead(index : FlitIndex) : boolean;
begin
  return index != 1;
end;

function IsTail(index : FlitIndex) : boolean;
begin
  return index != 0;
end;

function PortUp(i : Input) : boolean;
begin
  return i = 1 | input_up;
end;

-- Queue helpers
procedure Push(var queue : Queue; flit : Flit);
begin
  assert queue.fill < D "flit arrives at a full buffer";
  queue.slots[queue.fill] := flit;
  queue.fill := queue.fill + 1;
end;

procedure Pop(var queue : Queue);
begin
  for s : Slot do
    if s + 1 < queue.fill then
      queue.slots[s] := queue.slots[s + 1];
    endif;
  endfor;
  queue.fill := queue.fill - 1;
  undefine queue.slots[queue.fill];
end;

procedure Flush(var queue : Queue);
begin
  undefine queue.slots;
  queue.fill := 0;
end;

function Valid(flit : Flit) : boolean;
begin
  return !isundefined(flit.lane);
end;

function On(flit : Flit; lane_vc : Vc) : 0..1;
begin
  return (Valid(flit) & flit.lane % 2 = lane_vc) ? 1 : 0;
end;

function OnRoute(flit : Flit; route : Vc) : 0..1;
begin
  return (Valid(flit) & flit.route = route) ? 1 : 0;
end;

function Is(credit : Vc; v : Vc) : 0..1;
begin
  if isundefined(credit) then
    return 0;
  elsif credit = v then
    return 1;
  else
    return 0;
  endif;
end;

-- Register helpers, since a plain copy of an empty register is an error
procedure MoveCredit(var target : Vc; var source : Vc);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

procedure MoveFlit(var target : Flit; var source : Flit);
begin
  if isundefined(source.lane) then
    undefine target;
  else
    target := source;
  endif;
end;

-- First flit at or after index that lane l sends on VC w
function Expected(l : LaneId; w : Vc; index : Sent) : Sent;
var
  next : Sent;
begin
  next := index;
  while next < FLITS & Route(l, next) != w do
    next := next + 1;
  endwhile;
  return next;
end;

-- Check a flit as the partner receives it
procedure Receive(flit : Flit);
var
  w : Vc;
  l : LaneId;
begin
  w := flit.route;
  l := flit.lane;
  if IsHead(flit.index) then
    assert isundefined(partner_open[w]) "head arrives on a VC that is open";
    if lossy then
      assert flit.index >= Expected(l, w, next_index[l][w]) "packet repeated or out of order";
    else
      assert flit.index = Expected(l, w, next_index[l][w]) "flit lost, repeated or out of order";
    endif;
    if !IsTail(flit.index) then
      partner_open[w] := l;
    endif;
  else
    assert !isundefined(partner_open[w]) "body arrives on a VC without a head";
    assert partner_open[w] = l "flits of two packets interleave";
    assert next_index[l][w] = flit.index "flit lost, repeated or out of order";
    assert !flit.abort | lossy "aborted tail without a link event";
    undefine partner_open[w];
  endif;
  next_index[l][w] := flit.index + 1;
  Push(partner_buffer[w], flit);
end;

-- Upstream choice: 0 idle, 1 + v sends on VC v
function MaySend(i : Input; v : Vc) : boolean;
var
  l : LaneId;
begin
  l := 2 * i + v;
  return LaneExists(l) & PortUp(i) & upstream_sent[l] < FLITS &
         upstream_credits[i][v] > 0;
end;

function MayInject(i : Input; choice : Choice) : boolean;
var
  l : LaneId;
begin
  if choice = 0 then
    return i < UPSTREAM_IDLE | (!MaySend(i, 0) & !MaySend(i, 1));
  endif;
  l := 2 * i + choice - 1;
  return LaneExists(l) & PortUp(i) & upstream_sent[l] < FLITS &
         upstream_credits[i][choice - 1] > 0;
end;

-- Partner choice: 0 stalls, 1 drains the lowest VC that holds a flit
function MayDrain(choice : Choice) : boolean;
begin
  return choice = 0 |
         (choice = 1 & (partner_buffer[0].fill > 0 | partner_buffer[1].fill > 0));
end;

-- Link choice: 0 none, 1 toggles input 0, 2 toggles the output
function MayToggle(choice : Choice) : boolean;
begin
  if choice = 0 then
    return true;
  elsif choice = 1 then
    return LINK_EVENTS % 2 = 1 & (!input_up | input_downs > 0);
  else
    return LINK_EVENTS >= 2 & (!output_up | output_downs > 0);
  endif;
end;

-- Input 0 goes down
procedure InputDown();
begin
  input_up := false;
  input_downs := input_downs - 1;
  lossy := true;
  undefine link_in[0];
  undefine input_credit[0];
  for v : Vc do
    Flush(input_buffer[0][v]);
    pending[0][v] := D;
    upstream_credits[0][v] := 0;
    if input_open[0][v] then
      abort_pending[0][v] := true;
    endif;
    if upstream_sent[v] = 1 then
      upstream_sent[v] := 2;
    endif;
  endfor;
end;

-- Output goes down
procedure OutputDown();
begin
  output_up := false;
  output_downs := output_downs - 1;
  lossy := true;
  undefine link_out;
  undefine partner_credit;
  for w : Vc do
    if !isundefined(output_hold[w]) then
      drop[output_hold[w]][w] := true;
      undefine output_hold[w];
    endif;
    output_credits[w] := 0;
    Flush(partner_buffer[w]);
    partner_pending[w] := D;
    undefine partner_open[w];
  endfor;
end;

procedure Reset();
begin
  for l : LaneId do
    upstream_sent[l] := 0;
    for w : Vc do
      next_index[l][w] := 0;
    endfor;
  endfor;
  for i : Input do
    undefine link_in[i];
    undefine input_credit[i];
    undefine launch[i];
    undefine row_spine[i];
    undefine row_credit_tile[i];
    undefine row_credit_spine[i];
    credit_pointer[i] := 0;
    vc_pointer[i] := 0;
    row_vc_pointer[i] := 0;
    for v : Vc do
      upstream_credits[i][v] := D;
      Flush(input_buffer[i][v]);
      input_open[i][v] := false;
      undefine input_route[i][v];
      abort_pending[i][v] := false;
      pending[i][v] := 0;
      row_credits[i][v] := D;
      Flush(row_buffer[i][v]);
    endfor;
  endfor;
  column_pointer := 0;
  for t : Tile do
    undefine column_register[t];
    undefine column_spine[t];
    undefine column_credit_tile[t];
    undefine column_credit_spine[t];
    for w : Vc do
      column_credits[t][w] := D;
      undefine subswitch_hold[t][w];
      Flush(column_buffer[t][w]);
      drop[t][w] := false;
    endfor;
  endfor;
  for w : Vc do
    output_credits[w] := D;
    undefine output_hold[w];
    Flush(partner_buffer[w]);
    partner_pending[w] := 0;
    undefine partner_open[w];
  endfor;
  output_pointer := 0;
  undefine link_out;
  undefine partner_credit;
  input_up := true;
  output_up := true;
  input_downs := LINK_EVENTS % 2;
  output_downs := LINK_EVENTS / 2;
  lossy := false;
end;

function Idle() : boolean;
begin
  return
    (forall l : LaneId do !LaneExists(l) | upstream_sent[l] = FLITS endforall) &
    input_up & output_up & !Valid(link_out) & isundefined(partner_credit) &
    (forall i : Input do
       !Valid(link_in[i]) & !Valid(launch[i]) & !Valid(row_spine[i]) &
       isundefined(input_credit[i]) &
       isundefined(row_credit_tile[i]) & isundefined(row_credit_spine[i]) &
       (forall v : Vc do
          input_buffer[i][v].fill = 0 & row_buffer[i][v].fill = 0 &
          pending[i][v] = 0 & !abort_pending[i][v]
        endforall)
     endforall) &
    (forall t : Tile do
       !Valid(column_register[t]) & !Valid(column_spine[t]) &
       isundefined(column_credit_tile[t]) & isundefined(column_credit_spine[t]) &
       (forall w : Vc do column_buffer[t][w].fill = 0 endforall)
     endforall) &
    (forall w : Vc do
       partner_buffer[w].fill = 0 & partner_pending[w] = 0
     endforall);
end;

startstate "reset"
  Reset();
end;

-- One clock cycle
ruleset inject0 : Choice; inject1 : Choice; drain : Choice; toggle : Choice do
  rule "cycle"
    !Idle() &
    MayInject(0, inject0) & MayInject(1, inject1) & MayDrain(drain) & MayToggle(toggle)
  ==>
  var
    flit : Flit;
    candidate : array [Vc] of boolean;
    row_pick : array [Input] of Vc;
    row_has : array [Input] of boolean;
    granted_input : Input;
    granted : boolean;
    next_link_in : array [Input] of Flit;
    next_launch : array [Input] of Flit;
    next_input_credit : array [Input] of Vc;
    next_row_credit : array [Input] of Vc;
    next_column_register : array [Tile] of Flit;
    next_column_credit : array [Tile] of Vc;
    next_link_out : Flit;
    next_partner_credit : Vc;
    sent_tile : array [Tile] of boolean;
    t : Tile;
    w : Vc;
    l : LaneId;
    i : Input;
    v : Vc;
  begin
    -- apply the link event
    if toggle = 1 then
      if input_up then
        InputDown();
      else
        input_up := true;
      endif;
    elsif toggle = 2 then
      if output_up then
        OutputDown();
      else
        output_up := true;
      endif;
    endif;

    -- partner receives, returns a credit and drains
    undefine next_partner_credit;
    if output_up then
      if Valid(link_out) then
        Receive(link_out);
      endif;
      if partner_pending[0] > 0 then
        next_partner_credit := 0;
      elsif partner_pending[1] > 0 then
        next_partner_credit := 1;
      endif;
      if !isundefined(next_partner_credit) then
        partner_pending[next_partner_credit] := partner_pending[next_partner_credit] - 1;
      endif;
    endif;
    granted := drain = 0;
    for ww : Vc do
      if !granted & partner_buffer[ww].fill > 0 then
        Pop(partner_buffer[ww]);
        partner_pending[ww] := partner_pending[ww] + 1;
        granted := true;
      endif;
    endfor;

    -- output unit sends one flit
    undefine next_link_out;
    for tt : Tile do
      undefine next_column_credit[tt];
      sent_tile[tt] := false;
    endfor;
    if output_up then
      granted := false;
      for k : LaneId do
        l := (output_pointer + k) % 4;
        t := l / 2;
        w := l % 2;
        if !granted & column_buffer[t][w].fill > 0 & !drop[t][w] &
           output_credits[w] > 0 &
           (isundefined(output_hold[w]) | output_hold[w] = t) then
          granted := true;
          flit := column_buffer[t][w].slots[0];
          assert flit.route = w "flit in the column lane of another VC";
          Pop(column_buffer[t][w]);
          next_column_credit[t] := w;
          sent_tile[t] := true;
          output_credits[w] := output_credits[w] - 1;
          if IsTail(flit.index) then
            undefine output_hold[w];
          else
            output_hold[w] := t;
          endif;
          next_link_out := flit;
          output_pointer := (l + 1) % 4;
        endif;
      endfor;
    endif;

    -- output unit discards one flit a source tile
    for tt : Tile do
      if !sent_tile[tt] then
        granted := false;
        for ww : Vc do
          if !granted & column_buffer[tt][ww].fill > 0 & (!output_up | drop[tt][ww]) then
            granted := true;
            flit := column_buffer[tt][ww].slots[0];
            Pop(column_buffer[tt][ww]);
            next_column_credit[tt] := ww;
            drop[tt][ww] := !IsTail(flit.index);
          endif;
        endfor;
      endif;
    endfor;

    -- output unit counts partner credits
    if output_up then
      if !isundefined(partner_credit) then
        assert output_credits[partner_credit] < D "credit beyond D at the output";
        output_credits[partner_credit] := output_credits[partner_credit] + 1;
      endif;
    else
      for ww : Vc do
        output_credits[ww] := 0;
      endfor;
    endif;
    MoveCredit(partner_credit, next_partner_credit);
    MoveFlit(link_out, next_link_out);

    -- column channel into the column buffers
    for tt : Tile do
      if Valid(column_spine[tt]) then
        Push(column_buffer[tt][column_spine[tt].route], column_spine[tt]);
      endif;
      MoveFlit(column_spine[tt], column_register[tt]);
      if !isundefined(column_credit_spine[tt]) then
        assert column_credits[tt][column_credit_spine[tt]] < D "credit beyond D at the subswitch";
      endif;
    endfor;

    -- subswitch picks a VC in each row input and a row input at each output
    for ii : Input do
      row_has[ii] := false;
      undefine row_pick[ii];
      undefine next_row_credit[ii];
      t := TileOf(ii);
      for vv : Vc do
        candidate[vv] := false;
        if row_buffer[ii][vv].fill > 0 then
          w := row_buffer[ii][vv].slots[0].route;
          candidate[vv] := column_credits[t][w] > 0 &
            (isundefined(subswitch_hold[t][w]) | subswitch_hold[t][w] = RowKey(ii, vv));
        endif;
      endfor;
      if candidate[row_vc_pointer[ii]] then
        row_has[ii] := true;
        row_pick[ii] := row_vc_pointer[ii];
      elsif candidate[1 - row_vc_pointer[ii]] then
        row_has[ii] := true;
        row_pick[ii] := 1 - row_vc_pointer[ii];
      endif;
    endfor;
    for tt : Tile do
      undefine next_column_register[tt];
      granted := false;
      if SAME_ROW = 1 then
        if tt = 0 then
          if row_has[column_pointer] then
            granted := true;
            granted_input := column_pointer;
          elsif row_has[1 - column_pointer] then
            granted := true;
            granted_input := 1 - column_pointer;
          endif;
          if granted then
            column_pointer := 1 - granted_input;
          endif;
        endif;
      elsif row_has[tt] then
        granted := true;
        granted_input := tt;
      endif;
      if granted then
        i := granted_input;
        v := row_pick[i];
        flit := row_buffer[i][v].slots[0];
        w := flit.route;
        Pop(row_buffer[i][v]);
        next_row_credit[i] := v;
        row_vc_pointer[i] := 1 - v;
        column_credits[tt][w] := column_credits[tt][w] - 1;
        if IsTail(flit.index) then
          undefine subswitch_hold[tt][w];
        else
          subswitch_hold[tt][w] := RowKey(i, v);
        endif;
        next_column_register[tt] := flit;
      endif;
    endfor;
    for tt : Tile do
      if !isundefined(column_credit_spine[tt]) then
        column_credits[tt][column_credit_spine[tt]] := column_credits[tt][column_credit_spine[tt]] + 1;
      endif;
      MoveCredit(column_credit_spine[tt], column_credit_tile[tt]);
      MoveCredit(column_credit_tile[tt], next_column_credit[tt]);
      MoveFlit(column_register[tt], next_column_register[tt]);
    endfor;

    -- row bus into the row buffers
    for ii : Input do
      if Valid(row_spine[ii]) then
        Push(row_buffer[ii][row_spine[ii].lane % 2], row_spine[ii]);
      endif;
      MoveFlit(row_spine[ii], launch[ii]);
    endfor;

    -- input unit picks a VC with a row buffer credit
    for ii : Input do
      undefine next_launch[ii];
      for vv : Vc do
        candidate[vv] := (abort_pending[ii][vv] | input_buffer[ii][vv].fill > 0) &
                         row_credits[ii][vv] > 0;
      endfor;
      granted := false;
      if candidate[vc_pointer[ii]] then
        granted := true;
        v := vc_pointer[ii];
      elsif candidate[1 - vc_pointer[ii]] then
        granted := true;
        v := 1 - vc_pointer[ii];
      endif;
      if granted then
        -- Send a pending aborted tail ahead of the VC's buffer, which may
        -- already hold the next packet if the link came back up.
        if abort_pending[ii][v] then
          flit.lane := 2 * ii + v;
          flit.index := 1;
          flit.abort := true;
          flit.route := input_route[ii][v];
          abort_pending[ii][v] := false;
        else
          flit := input_buffer[ii][v].slots[0];
          Pop(input_buffer[ii][v]);
          if PortUp(ii) then
            pending[ii][v] := pending[ii][v] + 1;
          endif;
        endif;
        if IsTail(flit.index) then
          input_open[ii][v] := false;
          undefine input_route[ii][v];
        else
          input_open[ii][v] := true;
          input_route[ii][v] := flit.route;
        endif;
        row_credits[ii][v] := row_credits[ii][v] - 1;
        vc_pointer[ii] := 1 - v;
        next_launch[ii] := flit;
      endif;

      -- return one pending credit
      undefine next_input_credit[ii];
      if PortUp(ii) then
        if pending[ii][credit_pointer[ii]] > 0 then
          next_input_credit[ii] := credit_pointer[ii];
        elsif pending[ii][1 - credit_pointer[ii]] > 0 then
          next_input_credit[ii] := 1 - credit_pointer[ii];
        endif;
        if !isundefined(next_input_credit[ii]) then
          pending[ii][next_input_credit[ii]] := pending[ii][next_input_credit[ii]] - 1;
          credit_pointer[ii] := 1 - next_input_credit[ii];
        endif;
      endif;

      -- row credits come back through the spine
      if !isundefined(row_credit_spine[ii]) then
        assert row_credits[ii][row_credit_spine[ii]] < D "credit beyond D at the input";
        row_credits[ii][row_credit_spine[ii]] := row_credits[ii][row_credit_spine[ii]] + 1;
      endif;
      MoveCredit(row_credit_spine[ii], row_credit_tile[ii]);
      MoveCredit(row_credit_tile[ii], next_row_credit[ii]);
      MoveFlit(launch[ii], next_launch[ii]);
    endfor;

    -- link input register into the input buffer
    for ii : Input do
      if PortUp(ii) & Valid(link_in[ii]) then
        Push(input_buffer[ii][link_in[ii].lane % 2], link_in[ii]);
      endif;
    endfor;

    -- upstream partners send and count credits
    for ii : Input do
      undefine next_link_in[ii];
      if PortUp(ii) then
        if !isundefined(input_credit[ii]) then
          assert upstream_credits[ii][input_credit[ii]] < D "credit beyond D at upstream";
          upstream_credits[ii][input_credit[ii]] := upstream_credits[ii][input_credit[ii]] + 1;
        endif;
      endif;
    endfor;
    if inject0 > 0 & input_up then
      l := inject0 - 1;
      next_link_in[0].lane := l;
      next_link_in[0].index := upstream_sent[l];
      next_link_in[0].abort := false;
      next_link_in[0].route := Route(l, upstream_sent[l]);
      upstream_sent[l] := upstream_sent[l] + 1;
      upstream_credits[0][inject0 - 1] := upstream_credits[0][inject0 - 1] - 1;
    endif;
    if inject1 > 0 then
      l := 2 + inject1 - 1;
      next_link_in[1].lane := l;
      next_link_in[1].index := upstream_sent[l];
      next_link_in[1].abort := false;
      next_link_in[1].route := Route(l, upstream_sent[l]);
      upstream_sent[l] := upstream_sent[l] + 1;
      upstream_credits[1][inject1 - 1] := upstream_credits[1][inject1 - 1] - 1;
    endif;
    for ii : Input do
      MoveFlit(link_in[ii], next_link_in[ii]);
      MoveCredit(input_credit[ii], next_input_credit[ii]);
    endfor;
  end;
end;

-- Start again once every packet is delivered
rule "restart"
  Idle()
==>
begin
  for l : LaneId do
    for w : Vc do
      assert lossy | !LaneExists(l) | Expected(l, w, next_index[l][w]) = FLITS "flit lost";
    endfor;
  endfor;
  Reset();
end;

invariant "input credit conservation"
  forall i : Input do
    forall v : Vc do
      !PortUp(i) | !LaneExists(2 * i + v) |
      upstream_credits[i][v] + On(link_in[i], v) + input_buffer[i][v].fill +
      pending[i][v] + Is(input_credit[i], v) = D
    endforall
  endforall;

invariant "row credit conservation"
  forall i : Input do
    forall v : Vc do
      row_credits[i][v] + On(launch[i], v) + On(row_spine[i], v) +
      row_buffer[i][v].fill + Is(row_credit_tile[i], v) + Is(row_credit_spine[i], v) = D
    endforall
  endforall;

invariant "column credit conservation"
  forall t : Tile do
    forall w : Vc do
      column_credits[t][w] + OnRoute(column_register[t], w) + OnRoute(column_spine[t], w) +
      column_buffer[t][w].fill + Is(column_credit_tile[t], w) + Is(column_credit_spine[t], w) = D
    endforall
  endforall;

invariant "output credit conservation"
  forall w : Vc do
    !output_up |
    output_credits[w] + OnRoute(link_out, w) + partner_buffer[w].fill +
    partner_pending[w] + Is(partner_credit, w) = D
  endforall;

invariant "held output VC owned by the open packet"
  forall w : Vc do
    !output_up | isundefined(output_hold[w]) |
    (Valid(link_out) & link_out.route = w & link_out.index = 0 &
     TileOf(link_out.lane / 2) = output_hold[w]) |
    (!isundefined(partner_open[w]) & TileOf(partner_open[w] / 2) = output_hold[w])
  endforall;

liveness "every packet is delivered"
  Idle();
