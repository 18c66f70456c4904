-- Rules and checks that both replay models share. The Makefile appends this
-- file to each model, because Murphi has no include.

-- dfi_rst_n, and whatever RETRY_LIMIT the scheduler writes before its next
-- write
ruleset start : limit_t do
  rule "dfi_rst_n"
    mode = FAULT
  ==>
  begin
    limit := start;
    reset_channel();
  end;
end;

-- From here on the device flags nothing.
rule "calm"
  !calm
==>
begin
  calm := true;
end;

-- An offered limit L meets the count c at the next failure, so the fault
-- comes at failure L - c after the offer at the latest, or at failure L
-- after a later acknowledgement. The check counts the failures that pass
-- without it.
invariant "offered limit ends the replay within its failures"
  offer_value = 0 | since < offer_value;
