-- Message model: the block, one peer requester and the home node on one line
--
-- The two CompData beats travel as one message and link credits are a single slot per
-- channel, so a second message on a busy channel is an error. The peer's own traffic with
-- the home is atomic. A link reset either meets a quiet link or resets the home with the
-- block. With a single line, a ready command also stands for one that waits for another
-- line. A command that waits for the fill keeps holding the line while it is in flight,
-- until its pass reaches S3.

const
  HOLD_MAX: 4;
  OPS_MAX: 3;
  STAGES: 4;
  SNOOP_BOUND: HOLD_MAX + 1;

type
  Data: 0..2;
  Hold: 0..HOLD_MAX;
  OpCount: 0..OPS_MAX;
  Stage: 1..STAGES;
  Age: 0..SNOOP_BOUND + 1;

  Opcode: enum {
    M_NONE,
    ReadUnique, WriteBackFull, Evict,
    CompAck, SnpResp, Comp, CompDBIDResp,
    CompData, CopyBackWrData, SnpRespData,
    SnpShared, SnpUnique, SnpCleanInvalid
  };
  Resp: enum { R_I, R_SC, R_UC, R_I_PD, R_SC_PD, R_UD_PD };

  Message: record
    op: Opcode;
    resp: Resp;
    data: Data;
  end;

  -- block line state, with the open transaction folded in
  LineState: enum {
    B_I, B_SC, B_UC, B_UD,
    B_FILL,
    B_WB,
    B_WB_GONE,
    B_EVICT
  };
  OpKind: enum { NO_OP, ENQ, DEQ };
  Source: enum { NO_ISSUE, READY_COMMAND, FILLED_COMMAND, FAILED_COMMAND };

  HomeState: enum { H_IDLE, H_WAIT_ACK, H_WAIT_WB_DATA, H_WAIT_SNOOP };
  SnoopFor: enum { FOR_PEER_UNIQUE, FOR_PEER_SHARED, FOR_HOME };
  Directory: enum { DIR_NONE, DIR_SHARED, DIR_OWNER };
  PeerState: enum { P_I, P_SC, P_U };
  PeerRequest: enum { PR_NONE, PR_UNIQUE, PR_SHARED, PR_EVICT };

var
  -- block
  line: LineState;
  line_data: Data;
  hold_window: Hold;
  hold: Hold;
  closed: boolean;
  snoop: Opcode;
  snoop_age: Age;
  snoop_wait: Age;
  pipe: array [Stage] of OpKind;
  pipe_waiter: array [Stage] of boolean;
  waiting: OpCount;
  fill_waiting: OpCount;
  failing: OpCount;
  flushing: boolean;
  flush_done: boolean;
  core_open: boolean;

  -- channels, one slot each
  block_req: Message;
  block_rsp: Message;
  block_dat: Message;
  home_rsp: Message;
  home_dat: Message;
  home_snp: Message;

  -- home and peer
  home: HomeState;
  snoop_for: SnoopFor;
  directory: Directory;
  memory: Data;
  peer: PeerState;
  peer_data: Data;
  peer_dirty: boolean;
  peer_request: PeerRequest;

  -- last value written by anyone
  latest: Data;

function next_value(): Data;
begin
  return (latest + 1) % 3;
end;

function held(): boolean;
begin
  return line = B_SC | line = B_UC | line = B_UD;
end;

function unique(): boolean;
begin
  return line = B_UC | line = B_UD;
end;

function pipe_count(): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for s: Stage do
    if pipe[s] != NO_OP then n := n + 1; endif;
  endfor;
  return n;
end;

function empty(m: Message): boolean;
begin
  return m.op = M_NONE;
end;

procedure send(var slot: Message; op: Opcode; resp: Resp);
begin
  assert slot.op = M_NONE "channel slot already in use";
  slot.op := op;
  slot.resp := resp;
  undefine slot.data;
end;

procedure send_data(var slot: Message; op: Opcode; resp: Resp; value: Data);
begin
  send(slot, op, resp);
  slot.data := value;
end;

procedure consume(var slot: Message);
begin
  undefine slot;
  slot.op := M_NONE;
end;

procedure drop_line();
begin
  line := B_I;
  undefine line_data;
  hold := 0;
  closed := false;
end;

-- every return in this model is a miss, so the command now waits for a fill
procedure return_to_buffer();
begin
  waiting := waiting + 1;
  fill_waiting := fill_waiting + 1;
end;

function ready_commands(): OpCount;
begin
  return waiting - fill_waiting - failing;
end;

-- commands that hold a snoop: waiting for the fill, or issued after it and short of S3
function line_waiters(): 0..OPS_MAX;
var n: 0..OPS_MAX;
begin
  n := fill_waiting;
  for s: Stage do
    if pipe_waiter[s] then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_waiters();
begin
  for s: Stage do pipe_waiter[s] := false; endfor;
end;

-- block: answer the pending snoop from the current line state
procedure answer_snoop();
begin
  switch line
  case B_UD:
    if snoop = SnpShared then
      send_data(block_dat, SnpRespData, R_SC_PD, line_data);
      line := B_SC;
    else
      send_data(block_dat, SnpRespData, R_I_PD, line_data);
      drop_line();
    endif;
  case B_UC, B_SC:
    if snoop = SnpShared then
      send(block_rsp, SnpResp, R_SC);
      line := B_SC;
    else
      send(block_rsp, SnpResp, R_I);
      drop_line();
    endif;
  case B_WB:
    -- the victim is still held until CompDBIDResp, so the snoop takes the data
    send_data(block_dat, SnpRespData, R_I_PD, line_data);
    line := B_WB_GONE;
    undefine line_data;
  else
    send(block_rsp, SnpResp, R_I);
  endswitch;
  snoop := M_NONE;
  snoop_age := 0;
  snoop_wait := 0;
  closed := false;
end;

procedure start_flush();
begin
  flushing := true;
  flush_done := false;
end;

-- block clock edge
procedure tick(source: Source; issue: OpKind);
var in_window: boolean;
begin
  -- S4 bank access
  switch pipe[4]
  case ENQ:
    assert unique() "slot written while the line is not unique";
    line_data := next_value();
    latest := line_data;
    line := B_UD;
  case DEQ:
    assert unique() "slot read while the line is not unique";
    assert line_data = latest "dequeue read a stale line";
  endswitch;

  -- S3 commit
  -- The close is checked here and not at S2, so the operations in S1 and S2 at the close
  -- miss at S3 and never delay the answer.
  if pipe[3] != NO_OP then
    if unique() & !closed then
      cover "lone waiter commits on its line before the snoop's close"
        pipe_waiter[3] & !pipe_waiter[2] & !pipe_waiter[1] & fill_waiting = 0 &
        snoop != M_NONE & snoop_age > 0;
    else
      cover "operation behind the close misses at S3"
        !pipe_waiter[3] & closed & unique() & snoop != M_NONE;
      cover "waiter misses again on a line closed for the snoop"
        pipe_waiter[3] & closed & snoop != M_NONE & !flushing;
      pipe[3] := NO_OP;
      return_to_buffer();
    endif;
  endif;
  pipe[4] := pipe[3];
  pipe_waiter[3] := false;

  -- S2 lookup
  if pipe[2] != NO_OP & !held() then
    pipe[2] := NO_OP;
    pipe_waiter[2] := false;
    return_to_buffer();
  endif;
  pipe[3] := pipe[2];
  pipe_waiter[3] := pipe_waiter[2];
  pipe[2] := pipe[1];
  pipe_waiter[2] := pipe_waiter[1];

  -- S0 issue
  -- A command marked for LINK_ERROR completes without a slot access.
  pipe[1] := NO_OP;
  pipe_waiter[1] := false;
  switch source
  case READY_COMMAND:
    assert ready_commands() > 0 "issue with no ready command";
    waiting := waiting - 1;
    pipe[1] := issue;
  case FILLED_COMMAND:
    assert fill_waiting > 0 "issue with no command waiting for the fill";
    waiting := waiting - 1;
    fill_waiting := fill_waiting - 1;
    pipe[1] := issue;
    pipe_waiter[1] := true;
  case FAILED_COMMAND:
    assert failing > 0 "LINK_ERROR with no command marked for it";
    waiting := waiting - 1;
    failing := failing - 1;
  endswitch;

  -- Specification's window, after which the count of the answer starts again. A command
  -- that misses on the closed line waits for the next fill and never reopens the window.
  in_window := snoop != M_NONE & !closed & held() & unique() & hold > 0 & line_waiters() > 0;

  -- snoop: hold window while a command waits for the fill, then close, then drain
  -- Once the line is closed, pipe[3] holds only operations that will miss at S3. The drain
  -- waits for pipe[4], the operation that passed S3 in this cycle and has yet to access
  -- the bank.
  if snoop != M_NONE then
    if held() then
      if !(hold > 0 & line_waiters() > 0 & unique()) then
        cover "ready command does not hold the snoop"
          !closed & hold > 0 & unique() & ready_commands() > 0;
        closed := true;
      endif;
      if closed & pipe[4] = NO_OP then
        answer_snoop();
      endif;
    else
      answer_snoop();
    endif;
  endif;
  if snoop != M_NONE & !closed then
    assert in_window "snoop held with no command waiting for the fill";
  endif;

  -- flush
  if flushing & snoop = M_NONE then
    if held() then
      closed := true;
      if pipe[4] = NO_OP & empty(block_req) then
        if line = B_UD then
          send(block_req, WriteBackFull, R_UD_PD);
          line := B_WB;
        else
          send(block_req, Evict, R_I);
          line := B_EVICT;
          undefine line_data;
        endif;
        closed := false;
      endif;
    elsif line = B_I then
      flushing := false;
      flush_done := true;
      core_open := true;
    endif;
  endif;

  -- miss
  if !flushing & snoop = M_NONE & fill_waiting > 0 & (line = B_I | line = B_SC) & empty(block_req) then
    send(block_req, ReadUnique, R_I);
    line := B_FILL;
    undefine line_data;
  endif;

  -- timers
  if hold > 0 then hold := hold - 1; endif;
  if snoop != M_NONE & snoop_age < SNOOP_BOUND + 1 then
    snoop_age := snoop_age + 1;
  endif;
  if in_window then
    snoop_wait := 0;
  elsif snoop != M_NONE & snoop_wait < SNOOP_BOUND + 1 then
    snoop_wait := snoop_wait + 1;
  endif;
end;

-- Block side of a link reset. Owned lines are dropped without a writeback, so the memory
-- value becomes the latest. The pipeline's operations go back to the buffer as ready
-- commands, and every command that waits for a fill is marked for LINK_ERROR, also one
-- whose fill has arrived.
procedure reset_block_link();
begin
  cover "LINK_ERROR for a command whose fill had arrived" fill_waiting > 0 & unique();
  if line = B_UD then latest := memory; endif;
  drop_line();
  snoop := M_NONE;
  snoop_age := 0;
  snoop_wait := 0;
  waiting := waiting + pipe_count();
  for s: Stage do pipe[s] := NO_OP; endfor;
  clear_waiters();
  failing := failing + fill_waiting;
  fill_waiting := 0;
end;

-- home grants the peer after any snoop of the block
procedure grant_peer();
begin
  if peer_request = PR_UNIQUE then
    assert directory = DIR_NONE "peer made unique while the block is listed";
    peer := P_U;
  else
    peer := P_SC;
  endif;
  peer_data := memory;
  peer_dirty := false;
  peer_request := PR_NONE;
end;

procedure snoop_block(op: Opcode; purpose: SnoopFor);
begin
  send(home_snp, op, R_I);
  home := H_WAIT_SNOOP;
  snoop_for := purpose;
end;

procedure snoop_done();
begin
  switch snoop_for
  case FOR_PEER_UNIQUE, FOR_PEER_SHARED:
    grant_peer();
  endswitch;
  undefine snoop_for;
  home := H_IDLE;
end;

-- one start state per hold window setting
ruleset window: Hold do
  startstate "reset"
  begin
    line := B_I;
    undefine line_data;
    hold_window := window;
    hold := 0;
    closed := false;
    snoop := M_NONE;
    snoop_age := 0;
    snoop_wait := 0;
    for s: Stage do pipe[s] := NO_OP; endfor;
    clear_waiters();
    waiting := 0;
    fill_waiting := 0;
    failing := 0;
    flushing := false;
    flush_done := false;
    core_open := true;
    consume(block_req);
    consume(block_rsp);
    consume(block_dat);
    consume(home_rsp);
    consume(home_dat);
    consume(home_snp);
    home := H_IDLE;
    undefine snoop_for;
    directory := DIR_NONE;
    memory := 0;
    peer := P_I;
    undefine peer_data;
    peer_dirty := false;
    peer_request := PR_NONE;
    latest := 0;
  end;
endruleset;

-- block clock, with or without an issue
rule "cycle"
  true
==>
begin
  tick(NO_ISSUE, NO_OP);
end;

ruleset kind: OpKind do
  rule "cycle with issue of a ready command"
    kind != NO_OP & ready_commands() > 0 & core_open
  ==>
  begin
    tick(READY_COMMAND, kind);
  end;

  rule "cycle with issue after the fill"
    kind != NO_OP & fill_waiting > 0 & core_open & unique()
  ==>
  begin
    tick(FILLED_COMMAND, kind);
  end;
endruleset;

rule "cycle with a LINK_ERROR completion"
  failing > 0 & core_open
==>
begin
  tick(FAILED_COMMAND, NO_OP);
end;

-- commands and control
rule "command"
  core_open & waiting + pipe_count() < OPS_MAX
==>
begin
  waiting := waiting + 1;
end;

rule "flush"
  core_open & !flushing
==>
begin
  start_flush();
end;

-- S0 to S2 are cancelled, S3 and S4 finish their bank access
rule "core reset"
  true
==>
begin
  waiting := 0;
  fill_waiting := 0;
  failing := 0;
  pipe[1] := NO_OP;
  pipe[2] := NO_OP;
  clear_waiters();
  core_open := false;
  start_flush();
end;

-- A link reset of the block alone needs a quiet link, because the home would wait for
-- ever on a dropped message.
rule "link reset on a quiet link"
  empty(block_req) & empty(block_rsp) & empty(block_dat) &
  empty(home_rsp) & empty(home_dat) & empty(home_snp) &
  snoop = M_NONE & (line = B_I | held()) & home = H_IDLE
==>
begin
  reset_block_link();
end;

-- The mesh stop and the home reset with the block, so every message in flight is lost and
-- a snoop that the block has not answered is void. The peer keeps its copy and loses only
-- a request that the home had not finished. Data in flight is lost too, so unless the
-- peer holds the line the memory value becomes the latest.
rule "link reset with the home"
  true
==>
begin
  cover "link reset voids a held snoop" snoop != M_NONE & held();
  cover "link reset voids a snoop in flight" !empty(home_snp);
  reset_block_link();
  if peer = P_I then latest := memory; endif;
  consume(block_req);
  consume(block_rsp);
  consume(block_dat);
  consume(home_rsp);
  consume(home_dat);
  consume(home_snp);
  home := H_IDLE;
  undefine snoop_for;
  directory := DIR_NONE;
  peer_request := PR_NONE;
end;

rule "victim"
  held() & waiting = 0 & pipe_count() = 0 & snoop = M_NONE & empty(block_req) & !flushing
==>
begin
  if line = B_UD then
    send(block_req, WriteBackFull, R_UD_PD);
    line := B_WB;
  else
    send(block_req, Evict, R_I);
    line := B_EVICT;
    undefine line_data;
  endif;
  hold := 0;
  closed := false;
end;

-- block receives
rule "block receives snoop"
  !empty(home_snp)
==>
begin
  assert snoop = M_NONE "second snoop while one is pending";
  snoop := home_snp.op;
  snoop_age := 0;
  snoop_wait := 0;
  consume(home_snp);
end;

rule "block receives CompData"
  !empty(home_dat)
==>
begin
  if home_dat.op != CompData | line != B_FILL then
    error "unexpected data at the block";
  endif;
  line_data := home_dat.data;
  if home_dat.resp = R_UD_PD then line := B_UD; else line := B_UC; endif;
  hold := hold_window;
  closed := false;
  consume(home_dat);
  send(block_rsp, CompAck, R_I);
end;

rule "block receives response"
  !empty(home_rsp)
==>
begin
  switch home_rsp.op
  case Comp:
    if line != B_EVICT then error "unexpected Comp"; endif;
    line := B_I;
  case CompDBIDResp:
    if line = B_WB then
      send_data(block_dat, CopyBackWrData, R_UD_PD, line_data);
    elsif line = B_WB_GONE then
      send(block_dat, CopyBackWrData, R_I);
    else
      error "unexpected CompDBIDResp";
    endif;
    drop_line();
  else
    error "unexpected response at the block";
  endswitch;
  consume(home_rsp);
end;

-- home receives
rule "home takes block request"
  !empty(block_req) & home = H_IDLE
==>
begin
  switch block_req.op
  case ReadUnique:
    if peer = P_U & peer_dirty then memory := peer_data; endif;
    peer := P_I;
    undefine peer_data;
    peer_dirty := false;
    send_data(home_dat, CompData, R_UC, memory);
    directory := DIR_OWNER;
    home := H_WAIT_ACK;
  case WriteBackFull:
    send(home_rsp, CompDBIDResp, R_I);
    home := H_WAIT_WB_DATA;
  case Evict:
    send(home_rsp, Comp, R_I);
    directory := DIR_NONE;
  else
    error "unexpected request at the home";
  endswitch;
  consume(block_req);
end;

rule "home receives response"
  !empty(block_rsp)
==>
begin
  switch block_rsp.op
  case CompAck:
    if home != H_WAIT_ACK then error "unexpected CompAck"; endif;
    home := H_IDLE;
  case SnpResp:
    if home != H_WAIT_SNOOP then error "unexpected SnpResp"; endif;
    if block_rsp.resp = R_SC then
      if snoop_for != FOR_PEER_SHARED then error "block kept a line it was told to drop"; endif;
      directory := DIR_SHARED;
    else
      directory := DIR_NONE;
    endif;
    snoop_done();
  else
    error "unexpected response at the home";
  endswitch;
  consume(block_rsp);
end;

rule "home receives data"
  !empty(block_dat)
==>
begin
  switch block_dat.op
  case CopyBackWrData:
    if home != H_WAIT_WB_DATA then error "unexpected CopyBackWrData"; endif;
    if block_dat.resp = R_UD_PD then
      assert directory = DIR_OWNER "writeback from a block that is not the owner";
      memory := block_dat.data;
    endif;
    directory := DIR_NONE;
    home := H_IDLE;
  case SnpRespData:
    if home != H_WAIT_SNOOP then error "unexpected SnpRespData"; endif;
    memory := block_dat.data;
    if block_dat.resp = R_SC_PD then
      if snoop_for != FOR_PEER_SHARED then error "block kept a line it was told to drop"; endif;
      directory := DIR_SHARED;
    else
      directory := DIR_NONE;
    endif;
    snoop_done();
  else
    error "unexpected data at the home";
  endswitch;
  consume(block_dat);
end;

-- home serves the peer and snoops on its own
rule "home serves peer"
  peer_request != PR_NONE & home = H_IDLE
==>
begin
  switch peer_request
  case PR_UNIQUE:
    if directory != DIR_NONE then
      snoop_block(SnpUnique, FOR_PEER_UNIQUE);
    else
      grant_peer();
    endif;
  case PR_SHARED:
    if directory = DIR_OWNER then
      snoop_block(SnpShared, FOR_PEER_SHARED);
    else
      grant_peer();
    endif;
  case PR_EVICT:
    if peer_dirty then memory := peer_data; endif;
    peer := P_I;
    undefine peer_data;
    peer_dirty := false;
    peer_request := PR_NONE;
  endswitch;
end;

rule "home snoops block"
  home = H_IDLE & directory != DIR_NONE
==>
begin
  snoop_block(SnpCleanInvalid, FOR_HOME);
end;

-- peer
rule "peer wants unique"
  peer != P_U & peer_request = PR_NONE
==>
begin
  peer_request := PR_UNIQUE;
end;

rule "peer wants shared"
  peer = P_I & peer_request = PR_NONE
==>
begin
  peer_request := PR_SHARED;
end;

rule "peer evicts"
  peer != P_I & peer_request = PR_NONE
==>
begin
  peer_request := PR_EVICT;
end;

rule "peer writes"
  peer = P_U & peer_request = PR_NONE
==>
begin
  peer_data := next_value();
  latest := peer_data;
  peer_dirty := true;
end;

rule "peer reads"
  peer != P_I
==>
begin
  assert peer_data = latest "peer read a stale line";
end;

-- ownership
invariant "at most one unique owner"
  !(unique() & peer != P_I);

invariant "home lists the block while it holds the line"
  !held() | directory != DIR_NONE;

invariant "buffer counts agree"
  fill_waiting + failing <= waiting;

-- bounded liveness
invariant "snoop answered within the drain once its window has ended"
  snoop_wait <= 1;

invariant "snoop answered within the hold window and the pipeline drain"
  snoop_age <= hold_window + 1;

-- liveness
liveness "snoops are answered"
  snoop = M_NONE & empty(home_snp);

liveness "block requests are answered"
  empty(block_req) & (line = B_I | held());

liveness "operations complete"
  waiting = 0 & pipe_count() = 0;

liveness "flush finishes"
  !flushing;

-- reachability
cover "snoop waits in the hold window"
  snoop != M_NONE & hold > 0 & !closed & unique() & pipe_count() > 0;

cover "snoop waits for S3 and S4 to drain"
  snoop != M_NONE & closed & pipe[4] != NO_OP;

cover "snoop reaches its bound"
  snoop_age = hold_window + 1;

cover "snoop reaches the drain bound after its window"
  snoop_wait = 1 & snoop_age > 1;

cover "snoop meets a writeback"
  line = B_WB_GONE;

cover "snoop while a fill is open"
  line = B_FILL & snoop != M_NONE;

cover "shared after SnpShared"
  line = B_SC & peer = P_SC;

cover "flush writes back"
  flushing & line = B_WB;

cover "flush after core reset"
  !core_open & line = B_EVICT;
