-- Pipeline model: S0 to S5 on one queue whose ring of four slots is one line
--
-- One queue only, so the queue compare of the forwarding match is not exercised. Tickets
-- and 64-bit sequences are small integers bounded by SEQ_MAX, and the sequence SRAM keeps
-- them modulo M, so M = 4N plays the part of the 16-bit field against N = 2^14. S5 only
-- pushes the completion, so completions are taken at the end of S4. Snoops are reduced to
-- the line leaving while S1 to S4 hold no operation of it, and the peer moves only while
-- the pipeline is empty. Blocking dequeues, the waiter list and the poll interval are left
-- out. The model was cut to three commands and SEQ_MAX = 10 to finish in five minutes.
const
  N: 4;
  M: 16;
  CMDS: 3;
  SEQ_MAX: 10;

type
  Pos: 0..N-1;
  Seq16: 0..M-1;
  Seq64: 0..SEQ_MAX + 3 * N;
  Ticket: 0..SEQ_MAX + 3 * N;
  OpId: 0..CMDS;
  CmdId: 1..CMDS;
  Stage: 1..4;
  Kind: enum { ENQ, DEQ };
  Status: enum { ABSENT, BUFFERED, FILL_WAIT, IN_PIPE, DONE };
  Outcome: enum { NO_OUTCOME, COMMIT, REPAIR, BEHIND };
  Chain: enum { NO_CHAIN, BEHIND_OPEN, BEHIND_ONE, BEHIND_CLOSED };

  StageEntry: record
    id: OpId;
    fill: boolean;
    ticket: Ticket;
    forwarded: boolean;
    hit: boolean;
    seq: Seq16;
    outcome: Outcome;
  end;

var
  -- commands
  next_id: 1..CMDS + 1;
  kind: array [CmdId] of Kind;
  status: array [CmdId] of Status;

  -- pipeline and tables
  pipe: array [Stage] of StageEntry;
  counter: array [Kind] of Ticket;
  chain: array [Kind] of Chain;
  seq_ram: array [Pos] of Seq16;
  bank_seq: array [Pos] of Seq64;
  bank_item: array [Pos] of Ticket;
  completed_floor: array [Kind] of Ticket;

  -- line
  resident: boolean;
  fill_ready: boolean;
  fill_issued: boolean;

  -- ring as every agent sees it
  ring_seq: array [Pos] of Seq64;
  ring_tail: Ticket;
  ring_head: Ticket;

function expected(k: Kind; t: Ticket): Seq64;
begin
  if k = ENQ then return t; else return t + 1; endif;
end;

function written(k: Kind; t: Ticket): Seq64;
begin
  if k = ENQ then return t + 1; else return t + N; endif;
end;

function signed16(a: Seq16; b: Seq16): -M/2..M/2-1;
var r: 0..M-1;
begin
  r := (a + M - b) % M;
  if r >= M/2 then return r - M; else return r; endif;
end;

function is_op(e: StageEntry): boolean;
begin
  return e.id != 0 & !e.fill;
end;

function other(k: Kind): Kind;
begin
  if k = ENQ then return DEQ; else return ENQ; endif;
end;

function busy(): boolean;
begin
  for s: Stage do
    if pipe[s].id != 0 | pipe[s].fill then return true; endif;
  endfor;
  return false;
end;

procedure clear_entry(var e: StageEntry);
begin
  undefine e;
  e.id := 0;
  e.fill := false;
end;

procedure retire_fields(var e: StageEntry);
begin
  undefine e.hit;
  undefine e.seq;
end;

procedure requeue(var e: StageEntry);
begin
  if is_op(e) then
    status[e.id] := BUFFERED;
    clear_entry(e);
  endif;
end;

procedure max_into(var c: Ticket; bound: -N..SEQ_MAX + 3 * N);
begin
  if bound > c then c := bound; endif;
end;

-- counters move only past tickets that the line proves used
procedure resync();
var s: Seq64;
begin
  for i: Pos do
    s := ring_seq[i];
    if s % N = i then
      max_into(counter[ENQ], s - N + 1);
      max_into(counter[DEQ], s - N + 1);
    elsif s % N = (i + 1) % N then
      max_into(counter[ENQ], s);
      max_into(counter[DEQ], s - N);
    endif;
  endfor;
  assert counter[ENQ] <= ring_tail "fill moved the tail past an unused ticket";
  assert counter[DEQ] <= ring_head "fill moved the head past an unused ticket";
end;

-- one clk_q edge
procedure clock(issue: boolean);
var
  old: array [Stage] of StageEntry;
  pre_seq: array [Pos] of Seq16;
  pre_counter: array [Kind] of Ticket;
  pre_resident: boolean;
  squash: boolean;
  s3_writes: boolean;
  s3_pos: Pos;
  s3_value: Seq16;
  k: Kind;
  t: Ticket;
  p: Pos;
  d: -M/2..M/2-1;
  truth: -SEQ_MAX - 3 * N..SEQ_MAX + 3 * N;
  oldest: OpId;
begin
  old := pipe;
  pre_seq := seq_ram;
  pre_counter := counter;
  pre_resident := resident;
  squash := false;
  s3_writes := false;
  for s: Stage do clear_entry(pipe[s]); endfor;

  -- S4 bank access and completion
  if is_op(old[4]) then
    k := kind[old[4].id];
    t := old[4].ticket;
    p := t % N;
    if old[4].outcome = COMMIT | old[4].outcome = REPAIR then
      assert resident "bank accessed while the line is away";
      if k = ENQ then
        bank_item[p] := t;
        bank_seq[p] := t + 1;
      else
        assert bank_item[p] = t "dequeue read another ticket's item";
      endif;
      assert t >= completed_floor[k] "completions out of ticket order";
      completed_floor[k] := t + 1;
    endif;
    assert status[old[4].id] = IN_PIPE "completion of an operation not in the pipeline";
    status[old[4].id] := DONE;
  endif;

  -- S3 outcome
  -- The re-synced counters have no forwarding path, so the fill squashes like a miss.
  if old[3].fill then
    squash := true;
    resident := true;
    fill_ready := false;
    fill_issued := false;
    for i: Pos do
      seq_ram[i] := ring_seq[i] % M;
      bank_seq[i] := ring_seq[i];
      if ring_seq[i] % N = (i + 1) % N then
        bank_item[i] := ring_seq[i] - 1;
      else
        undefine bank_item[i];
      endif;
    endfor;
    resync();
    chain[ENQ] := NO_CHAIN;
    chain[DEQ] := NO_CHAIN;
    for c: CmdId do
      if status[c] = FILL_WAIT then status[c] := BUFFERED; endif;
    endfor;
  elsif is_op(old[3]) then
    k := kind[old[3].id];
    t := old[3].ticket;
    p := t % N;
    if !old[3].hit then
      squash := true;
      if resident then
        status[old[3].id] := BUFFERED;
      else
        status[old[3].id] := FILL_WAIT;
      endif;
    elsif old[3].forwarded & chain[k] = BEHIND_OPEN then
      truth := ring_seq[counter[k] % N] - expected(k, counter[k]);
      assert truth < 0 "inherited a behind outcome on a slot that is not behind";
      pipe[4] := old[3];
      pipe[4].outcome := BEHIND;
      retire_fields(pipe[4]);
    elsif old[3].forwarded & chain[k] = BEHIND_ONE &
          signed16(seq_ram[counter[k] % N], expected(k, counter[k]) % M) = 0 then
      -- One commit of the other kind since the ring reached its edge: the repair commits at the
      -- counter's own ticket on the slot that commit freed or filled, and the edge holds again.
      -- Its sequence write is not forwarded to S2.
      t := counter[k];
      p := t % N;
      assert ring_seq[p] = expected(k, t) "repair on a slot that its ticket does not match";
      if k = ENQ then
        assert t = ring_tail "enqueue ticket out of order";
        ring_tail := t + 1;
      else
        assert t = ring_head "dequeue ticket out of order";
        ring_head := t + 1;
      endif;
      ring_seq[p] := written(k, t);
      seq_ram[p] := written(k, t) % M;
      counter[k] := t + 1;
      chain[k] := BEHIND_OPEN;
      if chain[other(k)] = BEHIND_OPEN then chain[other(k)] := BEHIND_ONE;
      elsif chain[other(k)] = BEHIND_ONE then chain[other(k)] := BEHIND_CLOSED; endif;
      pipe[4] := old[3];
      pipe[4].ticket := t;
      pipe[4].outcome := REPAIR;
      retire_fields(pipe[4]);
    elsif old[3].forwarded & (chain[k] = BEHIND_ONE | chain[k] = BEHIND_CLOSED) then
      squash := true;
      status[old[3].id] := BUFFERED;
    else
      assert t = counter[k] "stale ticket at S3";
      assert old[3].seq = seq_ram[p] "stale sequence at S3";
      d := signed16(old[3].seq, expected(k, t) % M);
      truth := ring_seq[p] - expected(k, t);
      assert (d = 0) = (truth = 0) & (d < 0) = (truth < 0) "sequence compare aliased";
      if d = 0 then
        assert ring_seq[p] = expected(k, t) "slot written with a sequence that does not match the ticket";
        if k = ENQ then
          assert t = ring_tail "enqueue ticket out of order";
          ring_tail := t + 1;
        else
          assert t = ring_head "dequeue ticket out of order";
          ring_head := t + 1;
        endif;
        ring_seq[p] := written(k, t);
        seq_ram[p] := written(k, t) % M;
        counter[k] := t + 1;
        chain[k] := NO_CHAIN;
        if chain[other(k)] = BEHIND_OPEN then chain[other(k)] := BEHIND_ONE;
        elsif chain[other(k)] = BEHIND_ONE then chain[other(k)] := BEHIND_CLOSED; endif;
        s3_writes := true;
        s3_pos := p;
        s3_value := seq_ram[p];
        pipe[4] := old[3];
        pipe[4].outcome := COMMIT;
        retire_fields(pipe[4]);
      elsif d < 0 then
        chain[k] := BEHIND_OPEN;
        pipe[4] := old[3];
        pipe[4].outcome := BEHIND;
        retire_fields(pipe[4]);
      else
        counter[k] := t + 1;
        chain[k] := NO_CHAIN;
        squash := true;
        status[old[3].id] := BUFFERED;
      endif;
    endif;
  endif;

  -- ahead, miss, fill and broken chains squash the younger operations of the queue
  if squash then
    requeue(old[2]);
    requeue(old[1]);
  endif;

  -- S2 lookup, sequence forwarded from S3 then S4
  if old[2].id != 0 | old[2].fill then
    pipe[3] := old[2];
    if is_op(old[2]) & old[2].hit then
      p := old[2].ticket % N;
      if s3_writes & s3_pos = p then
        pipe[3].seq := s3_value;
      elsif is_op(old[4]) & old[4].outcome = COMMIT & old[4].ticket % N = p then
        pipe[3].seq := written(kind[old[4].id], old[4].ticket) % M;
      endif;
    endif;
  endif;

  -- S1 ticket, forwarded from S2, S3 and S4, youngest first
  if old[1].id != 0 | old[1].fill then
    pipe[2] := old[1];
    if is_op(old[1]) then
      k := kind[old[1].id];
      pipe[2].forwarded := false;
      if is_op(old[4]) & kind[old[4].id] = k then
        pipe[2].ticket := old[4].ticket + 1;
        pipe[2].forwarded := true;
      endif;
      if is_op(old[3]) & kind[old[3].id] = k then
        pipe[2].ticket := old[3].ticket + 1;
        pipe[2].forwarded := true;
      endif;
      if is_op(old[2]) & kind[old[2].id] = k then
        pipe[2].ticket := old[2].ticket + 1;
        pipe[2].forwarded := true;
      endif;
      pipe[2].hit := pre_resident;
      if pre_resident then
        pipe[2].seq := pre_seq[pipe[2].ticket % N];
      endif;
    endif;
  endif;

  -- S0 issue: the fill first, else the oldest buffered operation
  if issue & !squash then
    if fill_ready & !fill_issued then
      pipe[1].fill := true;
      fill_issued := true;
    else
      oldest := 0;
      for c: CmdId do
        if oldest = 0 & status[c] = BUFFERED then oldest := c; endif;
      endfor;
      if oldest != 0 then
        pipe[1].id := oldest;
        pipe[1].ticket := pre_counter[kind[oldest]];
        status[oldest] := IN_PIPE;
      endif;
    endif;
  endif;
end;

procedure initialise();
begin
  next_id := 1;
  for c: CmdId do
    status[c] := ABSENT;
    undefine kind[c];
  endfor;
  for s: Stage do clear_entry(pipe[s]); endfor;
  for k: Kind do
    counter[k] := 0;
    chain[k] := NO_CHAIN;
    completed_floor[k] := 0;
  endfor;
  for i: Pos do
    ring_seq[i] := i;
    undefine seq_ram[i];
    undefine bank_seq[i];
    undefine bank_item[i];
  endfor;
  ring_tail := 0;
  ring_head := 0;
  resident := false;
  fill_ready := false;
  fill_issued := false;
end;

startstate "reset"
begin
  initialise();
end;

-- clk_q, with the arbiter free to hold issue back (completion space)
rule "cycle"
  busy() | fill_ready | exists c: CmdId do status[c] = BUFFERED endexists
==>
begin
  clock(true);
end;

rule "cycle without issue"
  busy()
==>
begin
  clock(false);
end;

ruleset k: Kind do
  rule "command"
    next_id <= CMDS
  ==>
  begin
    kind[next_id] := k;
    status[next_id] := BUFFERED;
    next_id := next_id + 1;
  end;
endruleset;

-- A finished run starts again from reset, so that only a stuck run is a deadlock.
rule "next run"
  next_id > CMDS & forall c: CmdId do status[c] = DONE endforall & !busy()
==>
begin
  initialise();
end;

-- CompData for the open miss
rule "fill data"
  !resident & !fill_ready & exists c: CmdId do status[c] = FILL_WAIT endexists
==>
begin
  fill_ready := true;
end;

-- snoop or victim, once S1 to S4 hold nothing of the line
rule "line leaves"
  resident & !busy()
==>
begin
  for i: Pos do
    assert bank_seq[i] + (seq_ram[i] + M - bank_seq[i] % M) % M = ring_seq[i]
      "writeback sequence differs from the ring";
    undefine seq_ram[i];
    undefine bank_seq[i];
    undefine bank_item[i];
  endfor;
  resident := false;
  chain[ENQ] := NO_CHAIN;
  chain[DEQ] := NO_CHAIN;
end;

-- peer agent on the ring while the line is away, always at the ring's own counters
rule "peer enqueue"
  !resident & !fill_ready & !busy() & ring_tail < SEQ_MAX & ring_seq[ring_tail % N] = ring_tail
==>
begin
  ring_seq[ring_tail % N] := ring_tail + 1;
  ring_tail := ring_tail + 1;
end;

rule "peer dequeue"
  !resident & !fill_ready & !busy() & ring_seq[ring_head % N] = ring_head + 1
==>
begin
  ring_seq[ring_head % N] := ring_head + N;
  ring_head := ring_head + 1;
end;

invariant "counters never pass the ring"
  counter[ENQ] <= ring_tail & counter[DEQ] <= ring_head;

invariant "ring holds at most N items"
  ring_head <= ring_tail & ring_tail <= ring_head + N;

liveness "every command completes"
  forall c: CmdId do status[c] = ABSENT | status[c] = DONE endforall;

cover "enqueue and dequeue of one ticket two apart"
  is_op(pipe[1]) & is_op(pipe[3]) & kind[pipe[1].id] = DEQ & kind[pipe[3].id] = ENQ &
  pipe[3].ticket = pipe[1].ticket;

cover "inherited behind outcome"
  is_op(pipe[4]) & pipe[4].outcome = BEHIND & pipe[4].forwarded;

cover "repair after a commit of the other kind"
  is_op(pipe[4]) & pipe[4].outcome = REPAIR;

cover "fill after the peer moved the ring a lap"
  pipe[3].fill & ring_tail >= counter[ENQ] + N;

cover "all commands done"
  forall c: CmdId do status[c] = DONE endforall;
