const
  MODULUS: 8;
  HALF: MODULUS / 2;
  OPEN_LIMIT: 2;
  LINK_DEPTH: 1;
  BLOCKS: 1;
  LOG_DEPTH: 1;

  -- the ob_ link and the hold buffer, or when false the ib_ link and the log
  OUTBOUND: true;

  -- true checks the replaced rule, which empties a link's set when the link
  -- delivers a packet at or after the last restart epoch
  OLD_RULE: false;

type
  epoch_t: 0..MODULUS-1;
  distance_t: 0..MODULUS-1;
  link_position_t: 0..LINK_DEPTH-1;
  link_count_t: 0..LINK_DEPTH;
  block_position_t: 0..BLOCKS-1;
  block_count_t: 0..BLOCKS;
  log_position_t: 0..LOG_DEPTH-1;
  log_count_t: 0..LOG_DEPTH;
  fate_t: enum {open_epoch, committed_epoch, abandoned_epoch};
  rollback_state_t: enum {idle, cutting, replaying};
  mask_t: array [epoch_t] of boolean;

  -- The fate is what the controller did with the epoch. The block never reads
  -- it, and it changes only while the epoch is after C, where a serial
  -- comparison is exact.
  item_r: record
    epoch: epoch_t;
    fate: fate_t;
  end;

  entry_r: record
    epoch: epoch_t;
    fate: fate_t;
    committed: boolean;
    dropped: boolean;
  end;

  block_r: record
    epoch: epoch_t;
    fate: fate_t;
    committed: boolean;
  end;

  logged_r: record
    epoch: epoch_t;
    fate: fate_t;
    replay: boolean;
    closed: boolean;
  end;

var
  -- controller and link partners
  committed: epoch_t;
  execution: epoch_t;
  abandoned: mask_t;
  rollback: rollback_state_t;
  ob_link: array [link_position_t] of item_r;
  ob_count: link_count_t;
  ib_fifo: array [link_position_t] of item_r;
  ib_count: link_count_t;

  -- checkpoint unit
  open: mask_t;
  ob_dropped: mask_t;
  ib_dropped: mask_t;
  latest_restart: epoch_t;

  -- receive buffer and hold buffer
  receive: entry_r;
  hold: array [block_position_t] of block_r;
  hold_count: block_count_t;

  -- inbound core end and log
  intake: entry_r;
  replay_log: array [log_position_t] of logged_r;
  log_count: log_count_t;

-- serial comparison
function distance(e: epoch_t; c: epoch_t): distance_t;
begin
  return (e + MODULUS - c) % MODULUS;
end;

function after(e: epoch_t; c: epoch_t): boolean;
begin
  return distance(e, c) >= 1 & distance(e, c) <= HALF - 1;
end;

function covered(e: epoch_t; old: epoch_t; new: epoch_t): boolean;
begin
  return after(e, old) & !after(e, new);
end;

-- A packet or write on a link must reach the block before a commit of target
-- passes its epoch by HALF. Its epoch is after C or less than HALF before it.
function in_reach(e: epoch_t; target: epoch_t): boolean;
begin
  if distance(e, committed) < HALF then
    return distance(target, committed) <= distance(e, committed) + HALF - 1;
  else
    return distance(target, committed) + MODULUS - distance(e, committed) <= HALF - 1;
  endif;
end;

function links_in_reach(target: epoch_t): boolean;
begin
  return forall i: link_position_t do
    (i >= ob_count | in_reach(ob_link[i].epoch, target)) &
    (i >= ib_count | in_reach(ib_fifo[i].epoch, target))
  endforall;
end;

function open_count(): 0..MODULUS;
var n: 0..MODULUS;
begin
  n := 0;
  for e: epoch_t do
    if open[e] then n := n + 1; endif;
  endfor;
  return n;
end;

function window_has(e: epoch_t): boolean;
begin
  return open[e] | open_count() < OPEN_LIMIT;
end;

function replay_in_log(): boolean;
begin
  return exists i: log_position_t do i < log_count & replay_log[i].replay endexists;
end;

procedure settle(var fate: fate_t; e: epoch_t; c: epoch_t);
begin
  if fate = open_epoch & covered(e, committed, c) then fate := committed_epoch; endif;
end;

procedure abandon(var fate: fate_t; e: epoch_t; c: epoch_t; restart: epoch_t);
begin
  if fate = open_epoch & after(e, c) & after(restart, e) then fate := abandoned_epoch; endif;
end;

-- a commit, or the commit that a rollback applies
procedure move_committed(c: epoch_t);
begin
  for e: epoch_t do
    if covered(e, committed, c) then
      open[e] := false;
      abandoned[e] := false;
    endif;
    -- an epoch leaves the set once it reads as after C again
    if !OLD_RULE & after(e, c) & !after(e, committed) then
      ob_dropped[e] := false;
      ib_dropped[e] := false;
    endif;
  endfor;

  for i: link_position_t do
    if i < ob_count then settle(ob_link[i].fate, ob_link[i].epoch, c); endif;
    if i < ib_count then settle(ib_fifo[i].fate, ib_fifo[i].epoch, c); endif;
  endfor;
  if !isundefined(receive.epoch) then
    settle(receive.fate, receive.epoch, c);
    if !receive.committed & !receive.dropped & covered(receive.epoch, committed, c) then
      receive.committed := true;
    endif;
  endif;
  if !isundefined(intake.epoch) then
    settle(intake.fate, intake.epoch, c);
    if !intake.committed & !intake.dropped & covered(intake.epoch, committed, c) then
      intake.committed := true;
    endif;
  endif;
  for i: block_position_t do
    if i < hold_count then
      settle(hold[i].fate, hold[i].epoch, c);
      if !hold[i].committed & covered(hold[i].epoch, committed, c) then
        hold[i].committed := true;
      endif;
    endif;
  endfor;
  for i: log_position_t do
    if i < log_count then
      settle(replay_log[i].fate, replay_log[i].epoch, c);
      if !replay_log[i].closed & !replay_log[i].replay & covered(replay_log[i].epoch, committed, c) then
        replay_log[i].closed := true;
      endif;
    endif;
  endfor;

  committed := c;
end;

procedure old_rule_delivery(var dropped: mask_t; e: epoch_t);
begin
  if OLD_RULE & !isundefined(latest_restart) then
    if e = latest_restart | after(e, latest_restart) then
      for x: epoch_t do dropped[x] := false; endfor;
    endif;
  endif;
end;

startstate
  committed := 0;
  execution := 1;
  for e: epoch_t do
    abandoned[e] := false;
    open[e] := false;
    ob_dropped[e] := false;
    ib_dropped[e] := false;
  endfor;
  rollback := idle;
  undefine ob_link;
  ob_count := 0;
  undefine ib_fifo;
  ib_count := 0;
  undefine latest_restart;
  undefine receive;
  undefine hold;
  hold_count := 0;
  undefine intake;
  undefine replay_log;
  log_count := 0;
end;

-- link partners
rule "ob_ packet sent"
  OUTBOUND & ob_count < LINK_DEPTH
==>
begin
  ob_link[ob_count].epoch := execution;
  ob_link[ob_count].fate := open_epoch;
  ob_count := ob_count + 1;
end;

rule "ib_ write sent"
  !OUTBOUND & ib_count < LINK_DEPTH
==>
begin
  ib_fifo[ib_count].epoch := execution;
  ib_fifo[ib_count].fate := open_epoch;
  ib_count := ib_count + 1;
end;

rule "epoch ended"
  after((execution + 1) % MODULUS, committed)
==>
begin
  execution := (execution + 1) % MODULUS;
  assert !abandoned[execution] "the execution reuses an abandoned epoch number";
end;

-- checkpoint controller
ruleset c: epoch_t do
  rule "commit"
    rollback = idle & after(c, committed) & (c = execution | after(execution, c)) & !abandoned[c] &
    links_in_reach(c)
  ==>
  begin
    move_committed(c);
    if c = execution then execution := (execution + 1) % MODULUS; endif;
  end;
endruleset;

ruleset c: epoch_t do
  rule "rollback"
    rollback = idle & (c = committed | after(c, committed)) & after(execution, c) & !abandoned[c] &
    after((execution + 1) % MODULUS, c) & links_in_reach(c)
  ==>
  var restart: epoch_t;
  begin
    restart := (execution + 1) % MODULUS;
    move_committed(c);

    for e: epoch_t do
      open[e] := false;
      if after(e, c) & after(restart, e) then
        abandoned[e] := true;
        ob_dropped[e] := true;
        ib_dropped[e] := true;
      endif;
    endfor;

    for i: link_position_t do
      if i < ob_count then abandon(ob_link[i].fate, ob_link[i].epoch, c, restart); endif;
      if i < ib_count then abandon(ib_fifo[i].fate, ib_fifo[i].epoch, c, restart); endif;
    endfor;
    if !isundefined(receive.epoch) then
      abandon(receive.fate, receive.epoch, c, restart);
      if !receive.committed & after(receive.epoch, c) & after(restart, receive.epoch) then
        receive.dropped := true;
      endif;
    endif;
    if !isundefined(intake.epoch) then
      abandon(intake.fate, intake.epoch, c, restart);
      if !intake.committed & after(intake.epoch, c) & after(restart, intake.epoch) then
        intake.dropped := true;
      endif;
    endif;
    for i: block_position_t do
      if i < hold_count then abandon(hold[i].fate, hold[i].epoch, c, restart); endif;
    endfor;
    for i: log_position_t do
      if i < log_count then
        abandon(replay_log[i].fate, replay_log[i].epoch, c, restart);
        if !replay_log[i].closed & after(replay_log[i].epoch, c) & after(restart, replay_log[i].epoch) then
          replay_log[i].replay := true;
        endif;
      endif;
    endfor;

    execution := restart;
    if OLD_RULE then latest_restart := restart; endif;
    rollback := cutting;
  end;
endruleset;

-- ob_ ingress
rule "ob_ packet taken"
  ob_count > 0 & isundefined(receive.epoch)
==>
var e: epoch_t;
begin
  e := ob_link[0].epoch;
  receive.epoch := e;
  receive.fate := ob_link[0].fate;
  receive.dropped := ob_dropped[e];
  receive.committed := !ob_dropped[e] & !after(e, committed);
  for i: link_position_t do
    if i + 1 < ob_count then ob_link[i] := ob_link[i + 1]; endif;
  endfor;
  ob_count := ob_count - 1;
  undefine ob_link[ob_count];
  old_rule_delivery(ob_dropped, e);
end;

rule "ingress discards"
  !isundefined(receive.epoch) & receive.dropped
==>
begin
  assert receive.fate = abandoned_epoch "a packet of a live epoch is discarded";
  undefine receive;
end;

rule "ingress stores"
  !isundefined(receive.epoch) & !receive.dropped & rollback = idle & hold_count < BLOCKS &
  (receive.committed | window_has(receive.epoch))
==>
begin
  assert receive.fate != abandoned_epoch "a late packet of a dropped epoch is stored";
  assert receive.committed = (receive.fate = committed_epoch) "a packet is stored with a commit state other than its epoch's";
  hold[hold_count].epoch := receive.epoch;
  hold[hold_count].fate := receive.fate;
  hold[hold_count].committed := receive.committed;
  hold_count := hold_count + 1;
  if !receive.committed then open[receive.epoch] := true; endif;
  undefine receive;
end;

-- release and rollback sequence
rule "dv_ block sent"
  rollback = idle & hold_count > 0 & hold[0].committed
==>
begin
  assert hold[0].fate = committed_epoch "a block of an uncommitted or abandoned epoch leaves";
  for i: block_position_t do
    if i + 1 < hold_count then hold[i] := hold[i + 1]; endif;
  endfor;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

rule "queues cut back"
  rollback = cutting
==>
var keep: block_count_t;
begin
  keep := 0;
  for i: block_position_t do
    if i < hold_count then
      if hold[i].committed then
        hold[keep] := hold[i];
        keep := keep + 1;
      else
        assert hold[i].fate = abandoned_epoch "a block of a live epoch is cut back";
      endif;
    endif;
  endfor;
  for i: block_position_t do
    if i >= keep then undefine hold[i]; endif;
  endfor;
  hold_count := keep;
  rollback := replaying;
end;

rule "rollback done"
  rollback = replaying & !replay_in_log()
==>
begin
  rollback := idle;
end;

-- ib_ core end and log
rule "ib_ write taken"
  ib_count > 0 & isundefined(intake.epoch)
==>
var e: epoch_t;
begin
  e := ib_fifo[0].epoch;
  intake.epoch := e;
  intake.fate := ib_fifo[0].fate;
  intake.dropped := ib_dropped[e];
  intake.committed := !ib_dropped[e] & !after(e, committed);
  for i: link_position_t do
    if i + 1 < ib_count then ib_fifo[i] := ib_fifo[i + 1]; endif;
  endfor;
  ib_count := ib_count - 1;
  undefine ib_fifo[ib_count];
  old_rule_delivery(ib_dropped, e);
end;

rule "log takes write for replay"
  !isundefined(intake.epoch) & intake.dropped & log_count < LOG_DEPTH
==>
begin
  assert intake.fate = abandoned_epoch "an inbound write of a live epoch is marked for replay";
  replay_log[log_count].epoch := intake.epoch;
  replay_log[log_count].fate := intake.fate;
  replay_log[log_count].replay := true;
  replay_log[log_count].closed := false;
  log_count := log_count + 1;
  undefine intake;
end;

rule "intake drops committed write"
  !isundefined(intake.epoch) & intake.committed
==>
begin
  assert intake.fate = committed_epoch "an inbound write of an uncommitted or abandoned epoch is dropped without replay";
  undefine intake;
end;

rule "log takes open write"
  !isundefined(intake.epoch) & !intake.dropped & !intake.committed & log_count < LOG_DEPTH &
  window_has(intake.epoch)
==>
begin
  assert intake.fate = open_epoch "an inbound write of a committed or abandoned epoch is logged as open";
  replay_log[log_count].epoch := intake.epoch;
  replay_log[log_count].fate := intake.fate;
  replay_log[log_count].replay := false;
  replay_log[log_count].closed := false;
  log_count := log_count + 1;
  open[intake.epoch] := true;
  undefine intake;
end;

rule "rp_ replays log head"
  log_count > 0 & replay_log[0].replay
==>
begin
  assert replay_log[0].fate = abandoned_epoch "an inbound write of a live epoch is replayed";
  for i: log_position_t do
    if i + 1 < log_count then replay_log[i] := replay_log[i + 1]; endif;
  endfor;
  log_count := log_count - 1;
  undefine replay_log[log_count];
end;

rule "log trims head"
  log_count > 0 & replay_log[0].closed
==>
begin
  assert replay_log[0].fate = committed_epoch "an inbound write is trimmed before its epoch commits";
  for i: log_position_t do
    if i + 1 < log_count then replay_log[i] := replay_log[i + 1]; endif;
  endfor;
  log_count := log_count - 1;
  undefine replay_log[log_count];
end;

invariant "open epochs are within the window"
  open_count() <= OPEN_LIMIT;

liveness "links, buffer and log drain"
  rollback = idle & ob_count = 0 & ib_count = 0 & isundefined(receive.epoch) & isundefined(intake.epoch) &
  hold_count = 0 & log_count = 0;
