-- Message model: the block, one peer requester and the home node on one line
--
-- The two CompData beats travel as one message and link credits are a single slot per
-- channel, so a second message on a busy channel is an error. The peer's own traffic with
-- the home is atomic. A link reset is allowed only on a quiet link.

const
  HOLD_MAX: 2;
  OPS_MAX: 3;
  STAGES: 4;
  SNOOP_BOUND: 4;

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
  pipe: array [Stage] of OpKind;
  waiting: OpCount;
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

procedure return_to_buffer();
begin
  waiting := waiting + 1;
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
  closed := false;
end;

procedure start_flush();
begin
  flushing := true;
  flush_done := false;
end;

-- block clock edge
procedure tick(issue: OpKind);
var ops_waiting: boolean;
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
  if pipe[3] != NO_OP & !unique() then
    pipe[3] := NO_OP;
    return_to_buffer();
  endif;
  pipe[4] := pipe[3];

  -- S2 lookup
  if pipe[2] != NO_OP & (!held() | closed) then
    pipe[2] := NO_OP;
    return_to_buffer();
  endif;
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];

  -- S0 issue
  pipe[1] := NO_OP;
  if issue != NO_OP then
    assert waiting > 0 "issue from an empty buffer";
    waiting := waiting - 1;
    pipe[1] := issue;
  endif;

  -- snoop: hold window, then close, then drain S3 and S4
  if snoop != M_NONE then
    if held() then
      ops_waiting := waiting > 0 | pipe_count() > 0;
      if !(hold > 0 & ops_waiting & unique()) then
        closed := true;
      endif;
      if closed & pipe[3] = NO_OP & pipe[4] = NO_OP then
        answer_snoop();
      endif;
    else
      answer_snoop();
    endif;
  endif;

  -- flush
  if flushing & snoop = M_NONE then
    if held() then
      closed := true;
      if pipe[3] = NO_OP & pipe[4] = NO_OP & empty(block_req) then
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
  if !flushing & snoop = M_NONE & waiting > 0 & (line = B_I | line = B_SC) & empty(block_req) then
    send(block_req, ReadUnique, R_I);
    line := B_FILL;
    undefine line_data;
  endif;

  -- timers
  if hold > 0 then hold := hold - 1; endif;
  if snoop != M_NONE & snoop_age < SNOOP_BOUND + 1 then
    snoop_age := snoop_age + 1;
  endif;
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
    for s: Stage do pipe[s] := NO_OP; endfor;
    waiting := 0;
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
  tick(NO_OP);
end;

ruleset kind: OpKind do
  rule "cycle with issue"
    kind != NO_OP & waiting > 0 & core_open & held()
  ==>
  begin
    tick(kind);
  end;
endruleset;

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
  pipe[1] := NO_OP;
  pipe[2] := NO_OP;
  core_open := false;
  start_flush();
end;

-- Only a quiet link may be reset, because the home would wait for ever on a dropped message.
rule "link reset"
  empty(block_req) & empty(block_rsp) & empty(block_dat) &
  empty(home_rsp) & empty(home_dat) & empty(home_snp) &
  snoop = M_NONE & (line = B_I | held()) & home = H_IDLE
==>
begin
  -- dirty data is lost by design, so the memory value becomes the latest
  if line = B_UD then latest := memory; endif;
  drop_line();
  pipe[3] := NO_OP;
  pipe[4] := NO_OP;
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

-- bounded liveness
invariant "snoop answered within the hold window and the pipeline drain"
  snoop_age <= hold_window + 2;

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
  snoop_age = hold_window + 2;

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
