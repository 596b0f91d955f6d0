const
  QUEUES: 2;
  BLOCKS: 2;
  OPEN_LIMIT: 2;
  LAST_EPOCH: 4;
  PACKETS: 3;
  WRITES: 2;
  LINK_DEPTH: 2;
  LOG_DEPTH: 2;

type
  queue_t: 0..QUEUES-1;
  block_t: scalarset(BLOCKS);
  position_t: 0..BLOCKS-1;
  length_t: 0..BLOCKS;
  epoch_t: 0..LAST_EPOCH;
  packet_t: 0..PACKETS-1;
  write_t: 0..WRITES-1;
  kind_t: enum {posted_write, doorbell};
  packet_state_t: enum {unsent, on_link, stored, released, discarded};
  write_state_t: enum {not_issued, in_fifo, logged, dropped, trimmed, replayed};
  rollback_state_t: enum {idle, cutting, replaying};

  packet_r: record
    state: packet_state_t;
    queue: queue_t;
    kind: kind_t;
    epoch: epoch_t;
  end;

  write_r: record
    state: write_state_t;
    epoch: epoch_t;
    replay: boolean;
  end;

  mask_t: array [epoch_t] of boolean;

var
  -- controller and link partners
  committed: epoch_t;
  execution: epoch_t;
  abandoned: mask_t;
  packet: array [packet_t] of packet_r;
  write: array [write_t] of write_r;

  -- checkpoint unit
  known: boolean;
  current: epoch_t;
  open: mask_t;
  rollback: rollback_state_t;
  restart: epoch_t;
  ob_dropped: mask_t;
  ib_dropped: mask_t;

  -- hold buffer and queues
  contents: array [block_t] of packet_t;
  list: array [queue_t] of array [position_t] of block_t;
  length: array [queue_t] of length_t;
  releasing: block_t;

-- Serial comparison without wrap-around. No epoch reads as after C again, so
-- an epoch never leaves a dropped set here, and the serial epoch model checks
-- when it does.
function at_or_before(e: epoch_t; c: epoch_t): boolean;
begin
  return e <= c;
end;

function open_count(): 0..LAST_EPOCH+1;
var n: 0..LAST_EPOCH+1;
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

function on_link_count(): 0..PACKETS;
var n: 0..PACKETS;
begin
  n := 0;
  for p: packet_t do
    if packet[p].state = on_link then n := n + 1; endif;
  endfor;
  return n;
end;

function link_head(): packet_t;
begin
  for p: packet_t do
    if packet[p].state = on_link then return p; endif;
  endfor;
  error "empty ob_ link";
end;

function unsent_packet(): packet_t;
begin
  for p: packet_t do
    if packet[p].state = unsent then return p; endif;
  endfor;
  error "no packet left";
end;

function writes_in(s: write_state_t): 0..WRITES;
var n: 0..WRITES;
begin
  n := 0;
  for w: write_t do
    if write[w].state = s then n := n + 1; endif;
  endfor;
  return n;
end;

function first_write(s: write_state_t): write_t;
begin
  for w: write_t do
    if write[w].state = s then return w; endif;
  endfor;
  error "no such write";
end;

function free_block_exists(): boolean;
begin
  return exists b: block_t do isundefined(contents[b]) endexists;
end;

function marked_in_log(): boolean;
begin
  return exists w: write_t do write[w].state = logged & write[w].replay endexists;
end;

procedure close_through(c: epoch_t);
begin
  for e: epoch_t do
    if at_or_before(e, c) then open[e] := false; endif;
  endfor;
end;

procedure commit_effect(e: epoch_t);
begin
  current := e;
  known := true;
  close_through(e);
end;

procedure discard(p: packet_t);
begin
  assert abandoned[packet[p].epoch] "a packet of a live epoch is discarded";
  packet[p].state := discarded;
  undefine packet[p].queue;
  undefine packet[p].kind;
  undefine packet[p].epoch;
end;

-- every packet starts unsent with idle fields
startstate
  committed := 1;
  execution := 2;
  for e: epoch_t do
    abandoned[e] := false;
    open[e] := false;
    ob_dropped[e] := false;
    ib_dropped[e] := false;
  endfor;
  for p: packet_t do
    packet[p].state := unsent;
    undefine packet[p].queue;
    undefine packet[p].kind;
    undefine packet[p].epoch;
  endfor;
  for w: write_t do
    write[w].state := not_issued;
    undefine write[w].epoch;
    undefine write[w].replay;
  endfor;
  known := false;
  undefine current;
  rollback := idle;
  undefine restart;
  undefine contents;
  undefine list;
  for q: queue_t do length[q] := 0; endfor;
  undefine releasing;
end;

-- link partners
ruleset q: queue_t; k: kind_t do
  rule "ob_ packet sent"
    known & on_link_count() < LINK_DEPTH & exists p: packet_t do packet[p].state = unsent endexists
  ==>
  var p: packet_t;
  begin
    p := unsent_packet();
    packet[p].state := on_link;
    packet[p].queue := q;
    packet[p].kind := k;
    packet[p].epoch := execution;
  end;
endruleset;

rule "ib_ write sent"
  writes_in(in_fifo) < LINK_DEPTH & writes_in(not_issued) > 0
==>
var w: write_t;
begin
  w := first_write(not_issued);
  write[w].state := in_fifo;
  write[w].epoch := execution;
end;

rule "epoch ended"
  execution < LAST_EPOCH
==>
begin
  execution := execution + 1;
end;

-- checkpoint controller
ruleset e: epoch_t do
  rule "commit"
    rollback = idle & e <= execution & !abandoned[e] & (e > committed | (!known & e = committed))
  ==>
  begin
    committed := e;
    commit_effect(e);
  end;
endruleset;

ruleset c: epoch_t do
  rule "rollback"
    rollback = idle & c >= committed & c <= execution & !abandoned[c] & execution < LAST_EPOCH
  ==>
  begin
    committed := c;
    restart := execution + 1;
    for e: epoch_t do
      if e > c & e < restart then
        abandoned[e] := true;
      endif;
    endfor;
    execution := restart;

    commit_effect(c);
    for e: epoch_t do
      open[e] := false;
      ob_dropped[e] := ob_dropped[e] | (e > c & e < restart);
      ib_dropped[e] := ib_dropped[e] | (e > c & e < restart);
    endfor;
    for w: write_t do
      if write[w].state = logged & write[w].epoch > c then write[w].replay := true; endif;
    endfor;
    rollback := cutting;
  end;
endruleset;

-- ingress
rule "ingress takes head packet"
  known & on_link_count() > 0
==>
var p: packet_t;
    e: epoch_t;
    q: queue_t;
    b: block_t;
begin
  p := link_head();
  e := packet[p].epoch;
  q := packet[p].queue;

  if ob_dropped[e] then
    discard(p);
  elsif rollback != idle then
    return;
  elsif at_or_before(e, current) | window_has(e) then
    if !free_block_exists() then return; endif;
    for b2: block_t do
      if isundefined(contents[b2]) then b := b2; endif;
    endfor;
    contents[b] := p;
    list[q][length[q]] := b;
    length[q] := length[q] + 1;
    packet[p].state := stored;
    if !at_or_before(e, current) then open[e] := true; endif;
  else
    return;
  endif;
end;

-- release
ruleset q: queue_t do
  rule "release picks queue"
    known & rollback = idle & isundefined(releasing) & length[q] > 0 &
    at_or_before(packet[contents[list[q][0]]].epoch, current)
  ==>
  begin
    releasing := list[q][0];
    for i: position_t do
      if i + 1 < length[q] then
        list[q][i] := list[q][i + 1];
      endif;
    endfor;
    undefine list[q][length[q] - 1];
    length[q] := length[q] - 1;
  end;
endruleset;

rule "dv_ block sent"
  !isundefined(releasing)
==>
var p: packet_t;
begin
  p := contents[releasing];
  assert packet[p].state = stored "a block leaves that holds no stored packet";
  assert packet[p].epoch <= committed & !abandoned[packet[p].epoch] "a block of an uncommitted or abandoned epoch leaves";
  for earlier: packet_t do
    if earlier < p & !isundefined(packet[earlier].queue) & packet[earlier].queue = packet[p].queue then
      assert packet[earlier].state != stored & packet[earlier].state != on_link "blocks of a queue leave out of order";
    endif;
  endfor;
  packet[p].state := released;
  undefine packet[p].queue;
  undefine packet[p].kind;
  undefine packet[p].epoch;
  undefine contents[releasing];
  undefine releasing;
end;

-- rollback sequence
rule "queues cut back"
  rollback = cutting & isundefined(releasing)
==>
var keep: length_t;
begin
  for q: queue_t do
    keep := 0;
    for i: position_t do
      if i < length[q] & keep = i & at_or_before(packet[contents[list[q][i]]].epoch, current) then
        keep := i + 1;
      endif;
    endfor;
    for i: position_t do
      if i >= keep & i < length[q] then
        discard(contents[list[q][i]]);
        undefine contents[list[q][i]];
        undefine list[q][i];
      endif;
    endfor;
    length[q] := keep;
  endfor;
  rollback := replaying;
end;

rule "rollback done"
  rollback = replaying & !marked_in_log()
==>
begin
  rollback := idle;
  undefine restart;
end;

-- inbound core end
rule "log takes head write"
  known & writes_in(in_fifo) > 0
==>
var w: write_t;
    e: epoch_t;
begin
  w := first_write(in_fifo);
  e := write[w].epoch;

  if ib_dropped[e] then
    if writes_in(logged) = LOG_DEPTH then return; endif;
    write[w].state := logged;
    write[w].replay := true;
  elsif at_or_before(e, current) then
    assert !abandoned[e] "an inbound write of an abandoned epoch is dropped without replay";
    write[w].state := dropped;
    undefine write[w].epoch;
  elsif window_has(e) then
    if writes_in(logged) = LOG_DEPTH then return; endif;
    write[w].state := logged;
    write[w].replay := false;
    open[e] := true;
  else
    return;
  endif;
end;

rule "rp_ replays log head"
  writes_in(logged) > 0 & write[first_write(logged)].replay
==>
var w: write_t;
begin
  w := first_write(logged);
  assert abandoned[write[w].epoch] "an inbound write of a live epoch is replayed";
  for earlier: write_t do
    if earlier < w & !isundefined(write[earlier].epoch) & abandoned[write[earlier].epoch] then
      assert write[earlier].state = replayed "writes are replayed out of arrival order";
    endif;
  endfor;
  write[w].state := replayed;
  undefine write[w].epoch;
  undefine write[w].replay;
end;

rule "log trims head"
  known & writes_in(logged) > 0 & !write[first_write(logged)].replay &
  at_or_before(write[first_write(logged)].epoch, current)
==>
var w: write_t;
begin
  w := first_write(logged);
  assert !abandoned[write[w].epoch] & write[w].epoch <= committed "an inbound write is trimmed before its epoch commits";
  write[w].state := trimmed;
  undefine write[w].epoch;
  undefine write[w].replay;
end;

-- ownership
invariant "a block is free, listed once or releasing"
  forall b: block_t do
    (isundefined(contents[b]) ->
       (forall q: queue_t do forall i: position_t do
          i >= length[q] | list[q][i] != b endforall endforall) &
       (isundefined(releasing) | releasing != b)) &
    (!isundefined(contents[b]) ->
       (isundefined(releasing) | releasing != b) =
       ((exists q: queue_t do exists i: position_t do
           i < length[q] & list[q][i] = b endexists endexists) &
        (forall q1: queue_t do forall i1: position_t do forall q2: queue_t do forall i2: position_t do
           (i1 < length[q1] & i2 < length[q2] & list[q1][i1] = b & list[q2][i2] = b) -> (q1 = q2 & i1 = i2)
         endforall endforall endforall endforall)))
  endforall;

invariant "listed blocks hold stored packets"
  forall q: queue_t do forall i: position_t do
    i < length[q] -> (!isundefined(contents[list[q][i]]) & packet[contents[list[q][i]]].state = stored)
  endforall endforall;

invariant "open epochs are within the window"
  open_count() <= OPEN_LIMIT;

liveness "buffer and log drain"
  rollback = idle & isundefined(releasing) &
  (forall p: packet_t do packet[p].state != on_link & packet[p].state != stored endforall) &
  (forall w: write_t do write[w].state != in_fifo & write[w].state != logged endforall);
