-- Link sessions on one VC

-- COUNT_WHILE_DOWN 1 selects the output rule of release 1.x. EARLY_CREDITS 1
-- lets the link layer deliver credits to the output while its link_up is low.
-- CARRY_FIRST_LOW 1 lets it carry the flit and the credit that the ends drive
-- in the first cycle in which link_up is low.
const
  D : 2;
  FLITS : 3;
  LOSSES : 2;
  COUNT_WHILE_DOWN : 0;
  EARLY_CREDITS : 0;
  CARRY_FIRST_LOW : 0;

-- Flits of one VC are alike, and so are credits, so each in-order queue on the
-- link is a count. Each end drives the link from a register that it loads one
-- cycle ahead. Counts go one beyond D so that the checks, not the type range,
-- catch an excess.
type
  Count : 0..D+1;
  Total : 0..2*D+2;
  Sent : 0..FLITS;
  Losses : 0..LOSSES;

var
  -- output end
  output_up : boolean;
  output_credits : Count;
  output_register : boolean;
  sent : Sent;
  dropped_credits : Count;

  -- input end
  input_up : boolean;
  input_fill : Count;
  input_pending : Count;
  input_register : boolean;

  -- link layer
  flits_in_flight : Count;
  credits_in_flight : Count;
  losses : Losses;

procedure Reset();
begin
  output_up := false;
  output_credits := 0;
  output_register := false;
  sent := 0;
  dropped_credits := 0;
  input_up := false;
  input_fill := 0;
  input_pending := D;
  input_register := false;
  flits_in_flight := 0;
  credits_in_flight := 0;
  losses := 0;
end;

function FlitsToInput() : Total;
begin
  return flits_in_flight + (output_register ? 1 : 0);
end;

function CreditsToOutput() : Total;
begin
  return credits_in_flight + (input_register ? 1 : 0);
end;

function Quiet() : boolean;
begin
  return FlitsToInput() = 0 & input_fill = 0 & input_pending = 0 &
         CreditsToOutput() = 0;
end;

startstate "reset"
  Reset();
end;

-- Raise each end in either order
rule "output link up"
  !output_up
==>
begin
  output_up := true;
end;

rule "input link up"
  !input_up
==>
begin
  input_up := true;
end;

-- Lose training at both ends
-- What the registers hold shows in the first cycle in which link_up is low,
-- after the link layer has dropped what it held. The 1.x output clears its
-- count only when its own link_up falls, so credits that it counted while low
-- survive a loss that finds it low.
rule "training lost"
  losses < LOSSES & (output_up | input_up)
==>
begin
  flits_in_flight := 0;
  credits_in_flight := 0;
  if CARRY_FIRST_LOW = 1 then
    flits_in_flight := output_register ? 1 : 0;
    credits_in_flight := input_register ? 1 : 0;
  endif;
  output_register := false;
  input_register := false;

  if COUNT_WHILE_DOWN = 0 | output_up then
    output_credits := 0;
  endif;
  dropped_credits := 0;
  output_up := false;

  input_fill := 0;
  input_pending := D;
  input_up := false;

  losses := losses + 1;
end;

-- Output loads a flit on a credit
rule "output sends flit"
  output_up & output_credits > 0 & !output_register & sent < FLITS
==>
begin
  output_credits := output_credits - 1;
  output_register := true;
  sent := sent + 1;
end;

rule "output drives flit"
  output_register
==>
begin
  output_register := false;
  flits_in_flight := flits_in_flight + 1;
end;

-- Deliver a flit to the input
rule "link delivers flit"
  input_up & flits_in_flight > 0
==>
begin
  flits_in_flight := flits_in_flight - 1;
  input_fill := input_fill + 1;
end;

-- Flit leaves the input buffer
rule "input buffer sends flit on"
  input_up & input_fill > 0
==>
begin
  input_fill := input_fill - 1;
  input_pending := input_pending + 1;
end;

-- Input loads a pending credit
rule "input returns credit"
  input_up & input_pending > 0 & !input_register
==>
begin
  input_pending := input_pending - 1;
  input_register := true;
end;

rule "input drives credit"
  input_register
==>
begin
  input_register := false;
  credits_in_flight := credits_in_flight + 1;
end;

-- Deliver a credit to the output
-- A credit for an output whose link_up is low stays in flight until it rises
-- or training is lost, unless EARLY_CREDITS is set.
rule "link delivers credit"
  credits_in_flight > 0 & (output_up | EARLY_CREDITS = 1)
==>
begin
  credits_in_flight := credits_in_flight - 1;
  if output_up | COUNT_WHILE_DOWN = 1 then
    assert output_credits < D "credit beyond D at output";
    output_credits := output_credits + 1;
  else
    dropped_credits := dropped_credits + 1;
  endif;
end;

-- Start again once every flit is sent and the link is idle
rule "restart"
  sent = FLITS & output_up & input_up & Quiet()
==>
begin
  Reset();
end;

invariant "input buffer within D"
  FlitsToInput() + input_fill <= D;

-- A credit that the output dropped stays spent until training is lost.
invariant "credit conservation"
  output_credits + FlitsToInput() + input_fill + input_pending +
  CreditsToOutput() + dropped_credits = D;

liveness "output sends its flits"
  sent = FLITS;
