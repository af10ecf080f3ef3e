-- ============================================================================
-- mre_pipeline.m : sequencer context pipelines and status merger, per cycle
-- ============================================================================

-- size: one command on two tags (the make fragment derives the other sizes
-- by rewriting these lines)
const
  TAGS          : 2;
  GENERATIONS   : 2;
  COMMANDS      : 1;
  WORDS         : 2;
  PENDING       : 2;
  MERGER_DEPTH  : 4;
  MERGER_ROOM   : 3;
  AGE_LIMIT     : 1;
  TICKS         : 2;
  PORT_RESETS   : 1;
  DUPLICATES    : 1;

  -- stage 0 selects nothing while stage 2 writes the single-port macros
  READ_WAITS_FOR_WRITE : true;

type
  port_t      : 0..1;
  tag_t       : 0..TAGS-1;
  tag_fill_t  : 0..TAGS;
  gen_t       : 0..GENERATIONS-1;
  issued_t    : 0..COMMANDS;
  word_t      : 0..WORDS-1;
  offset_t    : 0..WORDS;
  bursts_t    : 0..PENDING+2;
  age_t       : 0..AGE_LIMIT;
  entry_t     : 0..PENDING-1;
  queue_t     : 0..PENDING;
  mq_entry_t  : 0..MERGER_DEPTH-1;
  mq_fill_t   : 0..MERGER_DEPTH;
  order_t     : 0..2*MERGER_DEPTH-1;
  order_fill_t : 0..2*MERGER_DEPTH;

  state_t     : enum { IDLE, OPEN, CLOSED };
  code_t      : enum { GOOD, TARGET, PROTOCOL, PORT_RESET, TIMEOUT };
  op_kind_t   : enum { OP_SWEEP, OP_DONE, OP_EVENT, OP_OPEN, OP_VISIT };
  port_mode_t : enum { RUNNING, IN_RESET, SWEEPING };
  target_t    : enum { T_NONE, T_OPEN, T_DONE };
  action_t    : enum { NOTHING, FINISH, XFER_RDY, RSP, REPEAT };

  context_t : record
    state    : state_t;
    gen      : gen_t;
    next     : offset_t;
    sent     : offset_t;
    bursts   : bursts_t;
    age      : age_t;
    released : boolean;
  end;

  -- XFER_RDY or FCP_RSP from the receive parser
  event_t : record
    rsp  : boolean;
    gen  : gen_t;
    off  : word_t;
    good : boolean;
  end;

  op_t : record
    valid : boolean;
    kind  : op_kind_t;
    tag   : tag_t;
    event : event_t;
    data  : context_t;
  end;

  response_t : record
    valid : boolean;
    tag   : tag_t;
    code  : code_t;
  end;

  tag_out_t : record
    valid : boolean;
    tag   : tag_t;
    gen   : gen_t;
  end;

  -- result of one operation on one context
  result_t : record
    ctx     : context_t;
    rsp     : response_t;
    release : boolean;
    push    : boolean;
    cmnd    : boolean;
  end;

  pipeline_t : record
    s1       : op_t;
    s2       : op_t;
    rsp_out  : response_t;
    rel_out  : tag_out_t;
    push_out : tag_out_t;
    cmnd_out : tag_out_t;
    mode     : port_mode_t;
    sweep    : tag_fill_t;
    visit    : tag_fill_t;
  end;

  framer_t : record
    fill  : queue_t;
    queue : array [entry_t] of tag_t;
    done  : tag_out_t;
  end;

  parser_t : record
    valid : boolean;
    tag   : tag_t;
    event : event_t;
  end;

  target_entry_t : record
    state : target_t;
    gen   : gen_t;
    next  : offset_t;
  end;

  merger_queue_t : record
    fill : mq_fill_t;
    slot : array [mq_entry_t] of response_t;
  end;

  merge_stage_t : record
    valid  : boolean;
    first  : port_t;
    second : response_t;
  end;

  tag_entry_t : record
    busy     : boolean;
    released : array [port_t] of boolean;
    freed    : boolean;
    taken    : boolean;
  end;

  tag_queue_t : record
    fill : tag_fill_t;
    slot : array [tag_t] of tag_t;
  end;

  failure_t : record
    valid : boolean;
    port  : port_t;
    code  : code_t;
  end;

var
  -- sequencer
  ctx         : array [port_t] of array [tag_t] of context_t;
  pipe        : array [port_t] of pipeline_t;
  port_resets : 0..PORT_RESETS;
  ticks       : 0..TICKS;
  draining    : boolean;

  -- frame builders, parsers and targets
  framer      : array [port_t] of framer_t;
  parser      : array [port_t] of parser_t;
  target      : array [port_t] of array [tag_t] of target_entry_t;
  repeats     : 0..DUPLICATES;

  -- merger
  mq          : array [port_t] of merger_queue_t;
  order       : record fill : order_fill_t; slot : array [order_t] of port_t; end;
  pvalid      : array [port_t] of array [tag_t] of boolean;
  store       : array [port_t] of array [tag_t] of code_t;
  mstage      : merge_stage_t;
  completion  : record valid : boolean; tag : tag_t; code : code_t; port : port_t; end;

  -- intake and host
  issued      : issued_t;
  tag_next    : tag_t;
  tags        : array [tag_t] of tag_entry_t;
  space       : tag_queue_t;
  cmdq        : tag_queue_t;

  -- contexts with every entered operation applied at once
  reference   : array [port_t] of array [tag_t] of context_t;

  -- exchange ends in hand-off order, port 0 first within a cycle
  ends        : array [tag_t] of 0..2;
  failure     : array [tag_t] of failure_t;

-- ============================================================================
-- one operation on one context
-- ============================================================================

procedure release_check(var r : result_t);
begin
  if !r.ctx.released & r.ctx.bursts = 0 & (r.ctx.state != OPEN | r.ctx.sent = WORDS) then
    r.ctx.released := true;
    r.release := true;
  end;
  if r.ctx.state = CLOSED then
    undefine r.ctx.age;
    if r.ctx.released then
      undefine r.ctx.next;
      undefine r.ctx.sent;
    end;
  end;
end;

procedure fail(var r : result_t; t : tag_t; code : code_t);
begin
  r.ctx.state := CLOSED;
  r.rsp.valid := true;
  r.rsp.tag := t;
  r.rsp.code := code;
end;

function apply(op : op_t; x : context_t) : result_t;
var
  r : result_t;
begin
  r.ctx := x;
  undefine r.rsp;
  r.rsp.valid := false;
  r.release := false;
  r.push := false;
  r.cmnd := false;

  switch op.kind
    case OP_OPEN:
      assert x.state != OPEN "exchange reopened while open";
      assert x.state = IDLE | x.released "exchange reopened before its release";
      r.ctx.state := OPEN;
      r.ctx.gen := (x.gen + 1) % GENERATIONS;
      r.ctx.next := 0;
      r.ctx.sent := 0;
      r.ctx.bursts := 0;
      r.ctx.age := 0;
      r.ctx.released := false;
      r.cmnd := true;

    case OP_EVENT:
      if x.state = OPEN & x.gen = op.event.gen then
        if op.event.rsp then
          if op.event.good then
            fail(r, op.tag, GOOD);
          else
            fail(r, op.tag, TARGET);
          end;
        elsif op.event.off = x.next then
          r.ctx.next := x.next + 1;
          r.ctx.bursts := x.bursts + 1;
          r.ctx.age := 0;
          r.push := true;
        else
          fail(r, op.tag, PROTOCOL);
        end;
        release_check(r);
      end;

    case OP_DONE:
      assert x.state != IDLE & x.bursts > 0 "burst done without a burst";
      r.ctx.sent := x.sent + 1;
      r.ctx.bursts := x.bursts - 1;
      if x.state = OPEN then
        r.ctx.age := 0;
      end;
      release_check(r);

    case OP_VISIT:
      if x.state = OPEN then
        if x.age = AGE_LIMIT then
          fail(r, op.tag, TIMEOUT);
          release_check(r);
        else
          r.ctx.age := x.age + 1;
        end;
      end;

    case OP_SWEEP:
      if x.state != IDLE then
        r.ctx.bursts := 0;
        if x.state = OPEN then
          fail(r, op.tag, PORT_RESET);
        end;
        release_check(r);
      end;
  end;
  return r;
end;

-- ============================================================================
-- stage 0 selection
-- ============================================================================

function interlocked(p : port_t; t : tag_t) : boolean;
begin
  return (pipe[p].s1.valid & pipe[p].s1.tag = t)
       | (pipe[p].s2.valid & pipe[p].s2.tag = t);
end;

function slot_free(p : port_t; t : tag_t) : boolean;
begin
  return !interlocked(p, t) & (!READ_WAITS_FOR_WRITE | !pipe[p].s2.valid);
end;

-- merger input store has room for three
function rsp_ready(p : port_t) : boolean;
begin
  return MERGER_DEPTH - mq[p].fill >= MERGER_ROOM;
end;

function can_respond(o : op_t) : boolean;
begin
  return o.valid & (o.kind = OP_EVENT | o.kind = OP_VISIT | o.kind = OP_SWEEP);
end;

function is_xfer_rdy(o : op_t) : boolean;
begin
  return o.valid & o.kind = OP_EVENT & !o.event.rsp;
end;

-- burst queue room, counting every push in flight
function burst_room(p : port_t) : boolean;
var
  flight : 0..3;
begin
  flight := 0;
  if pipe[p].push_out.valid then
    flight := flight + 1;
  end;
  if is_xfer_rdy(pipe[p].s1) then
    flight := flight + 1;
  end;
  if is_xfer_rdy(pipe[p].s2) then
    flight := flight + 1;
  end;
  return PENDING - framer[p].fill >= flight + 1;
end;

function open_ready(p : port_t; t : tag_t) : boolean;
begin
  return pipe[p].mode = RUNNING & slot_free(p, t)
       & !pipe[p].cmnd_out.valid
       & !(pipe[p].s1.valid & pipe[p].s1.kind = OP_OPEN)
       & !(pipe[p].s2.valid & pipe[p].s2.kind = OP_OPEN);
end;

-- highest priority operation of a port other than open
function select_other(p : port_t) : op_t;
var
  o : op_t;
begin
  undefine o;
  o.valid := false;
  alias x : pipe[p] do
    if x.mode = SWEEPING & x.sweep < TAGS then
      if slot_free(p, x.sweep) & rsp_ready(p) then
        o.valid := true;
        o.kind := OP_SWEEP;
        o.tag := x.sweep;
      end;
    end;
    if !o.valid & framer[p].done.valid & x.mode = RUNNING then
      if slot_free(p, framer[p].done.tag) then
        o.valid := true;
        o.kind := OP_DONE;
        o.tag := framer[p].done.tag;
      end;
    end;
    if !o.valid & parser[p].valid & x.mode = RUNNING then
      if slot_free(p, parser[p].tag) & rsp_ready(p)
         & (parser[p].event.rsp | burst_room(p)) then
        o.valid := true;
        o.kind := OP_EVENT;
        o.tag := parser[p].tag;
        o.event := parser[p].event;
      end;
    end;
  end;
  return o;
end;

function select_visit(p : port_t) : op_t;
var
  o : op_t;
begin
  undefine o;
  o.valid := false;
  if pipe[p].visit < TAGS then
    if slot_free(p, pipe[p].visit) & rsp_ready(p) then
      o.valid := true;
      o.kind := OP_VISIT;
      o.tag := pipe[p].visit;
    end;
  end;
  return o;
end;

-- ============================================================================
-- queues, tags and resets
-- ============================================================================

-- only timeout visits enter a port in reset, and the reset outlasts the rest
function drained(p : port_t) : boolean;
begin
  return pipe[p].mode = IN_RESET
       & (!pipe[p].s1.valid | pipe[p].s1.kind = OP_VISIT)
       & (!pipe[p].s2.valid | pipe[p].s2.kind = OP_VISIT)
       & !pipe[p].push_out.valid & !pipe[p].cmnd_out.valid;
end;

procedure tag_push(var q : tag_queue_t; t : tag_t);
begin
  assert q.fill < TAGS "tag queue overflow";
  q.slot[q.fill] := t;
  q.fill := q.fill + 1;
end;

procedure tag_pop(var q : tag_queue_t);
var
  j : tag_fill_t;
begin
  j := 0;
  while j + 1 < q.fill do
    q.slot[j] := q.slot[j + 1];
    j := j + 1;
  end;
  undefine q.slot[q.fill - 1];
  q.fill := q.fill - 1;
end;

procedure try_free_tag(t : tag_t);
begin
  if tags[t].busy & tags[t].freed & tags[t].taken then
    undefine tags[t];
    tags[t].busy := false;
  end;
end;

procedure clear_out(var o : tag_out_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_op(var o : op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure reset_port_logic(p : port_t);
begin
  undefine framer[p];
  framer[p].fill := 0;
  clear_out(framer[p].done);
  undefine parser[p];
  parser[p].valid := false;
end;

-- ============================================================================
-- merger
-- ============================================================================

procedure merger_edge();
var
  q : port_t;
  e : response_t;
  c : code_t;
  j : order_fill_t;
  k : mq_fill_t;
begin
  -- second of a pair: merge with the partner read last cycle
  if mstage.valid then
    assert !completion.valid "completion register overrun";
    c := store[mstage.first][mstage.second.tag];
    completion.valid := true;
    completion.tag := mstage.second.tag;
    if c != GOOD then
      completion.code := c;
      completion.port := mstage.first;
    elsif mstage.second.code != GOOD then
      completion.code := mstage.second.code;
      completion.port := 1 - mstage.first;
    else
      completion.code := GOOD;
      completion.port := 0;
    end;
    undefine store[mstage.first][mstage.second.tag];
    undefine mstage;
    mstage.valid := false;
  end;

  -- one response per cycle, oldest hand-off first
  if order.fill > 0 then
    q := order.slot[0];
    j := 0;
    while j + 1 < order.fill do
      order.slot[j] := order.slot[j + 1];
      j := j + 1;
    end;
    undefine order.slot[order.fill - 1];
    order.fill := order.fill - 1;

    e := mq[q].slot[0];
    k := 0;
    while k + 1 < mq[q].fill do
      mq[q].slot[k] := mq[q].slot[k + 1];
      k := k + 1;
    end;
    undefine mq[q].slot[mq[q].fill - 1];
    mq[q].fill := mq[q].fill - 1;

    if pvalid[1 - q][e.tag] then
      -- partner store read, merged next cycle
      pvalid[1 - q][e.tag] := false;
      mstage.valid := true;
      mstage.first := 1 - q;
      mstage.second := e;
    else
      assert !pvalid[q][e.tag] "second response from one port";
      pvalid[q][e.tag] := true;
      store[q][e.tag] := e.code;
    end;
  end;
end;

procedure hand_off(p : port_t);
begin
  alias r : pipe[p].rsp_out do
    if r.valid then
      assert mq[p].fill < MERGER_DEPTH "merger input overflow";
      mq[p].slot[mq[p].fill] := r;
      mq[p].fill := mq[p].fill + 1;
      order.slot[order.fill] := p;
      order.fill := order.fill + 1;
      undefine r;
      r.valid := false;
    end;
  end;
end;

-- ============================================================================
-- one clock edge
-- ============================================================================

procedure edge();
var
  sel    : array [port_t] of op_t;
  open   : boolean;
  t      : tag_t;
  r      : result_t;
  c      : tag_t;
begin
  -- stage 0 selection from the state before the edge
  for p : port_t do
    sel[p] := select_other(p);
  end;
  open := false;
  if cmdq.fill > 0 & !sel[0].valid & !sel[1].valid then
    t := cmdq.slot[0];
    if open_ready(0, t) & open_ready(1, t) then
      open := true;
      for p : port_t do
        sel[p].valid := true;
        sel[p].kind := OP_OPEN;
        sel[p].tag := t;
      end;
    end;
  end;
  for p : port_t do
    if !sel[p].valid then
      sel[p] := select_visit(p);
    end;
  end;

  -- host takes a completion, intake frees space in allocation order
  if completion.valid then
    c := completion.tag;
    assert ends[c] = 2 "completion before both exchanges ended";
    if failure[c].valid then
      assert completion.code = failure[c].code & completion.port = failure[c].port
        "completion does not carry the first failure";
    else
      assert completion.code = GOOD "completion not good although both ends were good";
    end;
    cover failure[c].valid & failure[c].port = 1 & ends[c] = 2 "port 1 failure reported first";
    undefine ends[c];
    undefine failure[c];
    tags[c].taken := true;
    try_free_tag(c);
    undefine completion;
    completion.valid := false;
  end;
  if space.fill > 0 then
    c := space.slot[0];
    if tags[c].released[0] & tags[c].released[1] then
      tag_pop(space);
      tags[c].freed := true;
      try_free_tag(c);
    end;
  end;

  -- exchange ends of this cycle, port 0 first, for the merge check
  for p : port_t do
    alias r : pipe[p].rsp_out do
      if r.valid then
        assert tags[r.tag].busy "response for a free tag";
        assert ends[r.tag] < 2 "third exchange end";
        ends[r.tag] := ends[r.tag] + 1;
        if r.code != GOOD & !failure[r.tag].valid then
          failure[r.tag].valid := true;
          failure[r.tag].port := p;
          failure[r.tag].code := r.code;
        end;
      end;
    end;
  end;

  merger_edge();
  hand_off(0);
  hand_off(1);

  for p : port_t do
    alias x : pipe[p] do

      -- release reports
      if x.rel_out.valid then
        assert tags[x.rel_out.tag].busy "release of a free tag";
        assert !tags[x.rel_out.tag].released[p] "release reported twice";
        tags[x.rel_out.tag].released[p] := true;
        clear_out(x.rel_out);
      end;

      -- burst pushes and FCP_CMND requests, dropped by a port in reset
      if x.push_out.valid then
        if x.mode != IN_RESET then
          assert framer[p].fill < PENDING "pending-burst queue overflow";
          framer[p].queue[framer[p].fill] := x.push_out.tag;
          framer[p].fill := framer[p].fill + 1;
        end;
        clear_out(x.push_out);
      end;
      if x.cmnd_out.valid then
        if x.mode != IN_RESET then
          undefine target[p][x.cmnd_out.tag];
          target[p][x.cmnd_out.tag].state := T_OPEN;
          target[p][x.cmnd_out.tag].gen := x.cmnd_out.gen;
          target[p][x.cmnd_out.tag].next := 0;
        end;
        clear_out(x.cmnd_out);
      end;

      -- inputs taken by stage 0
      if sel[p].valid & sel[p].kind = OP_DONE then
        clear_out(framer[p].done);
      end;
      if sel[p].valid & sel[p].kind = OP_EVENT then
        undefine parser[p];
        parser[p].valid := false;
      end;

      -- stage 0 read, before this edge's write
      if sel[p].valid then
        assert !x.s2.valid "context read and write in one cycle on a single-port macro";
        t := sel[p].tag;
        assert ctx[p][t] = reference[p][t] "lost update: stage 0 read a stale context";
        sel[p].data := ctx[p][t];
        r := apply(sel[p], reference[p][t]);
        reference[p][t] := r.ctx;
      end;

      -- stage 2 write back and registered outputs
      if x.s2.valid then
        t := x.s2.tag;
        r := apply(x.s2, x.s2.data);
        ctx[p][t] := r.ctx;
        if r.rsp.valid then
          x.rsp_out := r.rsp;
        end;
        if r.release then
          x.rel_out.valid := true;
          x.rel_out.tag := t;
        end;
        if r.push then
          x.push_out.valid := true;
          x.push_out.tag := t;
        end;
        if r.cmnd then
          x.cmnd_out.valid := true;
          x.cmnd_out.tag := t;
          x.cmnd_out.gen := r.ctx.gen;
        end;
      end;

      -- advance
      x.s2 := x.s1;
      x.s1 := sel[p];

      -- sweep and visit pointers
      if sel[p].valid & sel[p].kind = OP_SWEEP then
        x.sweep := x.sweep + 1;
      end;
      if sel[p].valid & sel[p].kind = OP_VISIT then
        x.visit := x.visit + 1;
      end;
      if x.mode = SWEEPING & x.sweep = TAGS
         & !x.s1.valid & !x.s2.valid then
        x.mode := RUNNING;
        undefine x.sweep;
      end;

      -- a port in reset holds its frame builder and parser cleared
      if x.mode = IN_RESET then
        reset_port_logic(p);
      end;
    end;
  end;

  if open then
    tag_pop(cmdq);
  end;

  -- host issues the next write when its tag is free
  if issued < COMMANDS & !tags[tag_next].busy then
    t := tag_next;
    tags[t].busy := true;
    tags[t].released[0] := false;
    tags[t].released[1] := false;
    tags[t].freed := false;
    tags[t].taken := false;
    tag_push(cmdq, t);
    tag_push(space, t);
    ends[t] := 0;
    failure[t].valid := false;
    tag_next := (t + 1) % TAGS;
    issued := issued + 1;
  end;
end;

-- ============================================================================
-- start
-- ============================================================================

startstate "reset"
begin
  port_resets := 0;
  ticks := 0;
  draining := false;
  repeats := 0;
  for p : port_t do
    for t : tag_t do
      undefine ctx[p][t];
      ctx[p][t].state := IDLE;
      ctx[p][t].gen := 0;
      reference[p][t] := ctx[p][t];
      undefine target[p][t];
      target[p][t].state := T_NONE;
      pvalid[p][t] := false;
    end;
    undefine pipe[p];
    clear_op(pipe[p].s1);
    clear_op(pipe[p].s2);
    pipe[p].rsp_out.valid := false;
    clear_out(pipe[p].rel_out);
    clear_out(pipe[p].push_out);
    clear_out(pipe[p].cmnd_out);
    pipe[p].mode := RUNNING;
    pipe[p].visit := TAGS;
    reset_port_logic(p);
    undefine mq[p];
    mq[p].fill := 0;
  end;
  undefine store;
  undefine order;
  order.fill := 0;
  undefine mstage;
  mstage.valid := false;
  undefine completion;
  completion.valid := false;

  issued := 0;
  tag_next := 0;
  for t : tag_t do
    undefine tags[t];
    tags[t].busy := false;
  end;
  undefine space;
  space.fill := 0;
  undefine cmdq;
  cmdq.fill := 0;
  undefine ends;
  undefine failure;
end;

-- ============================================================================
-- inputs of a cycle
-- ============================================================================

function input_ok(p : port_t; t : tag_t; a : action_t) : boolean;
begin
  alias e : target[p][t] do
    switch a
      case NOTHING:
        return t = 0;
      case FINISH:
        return t = 0 & framer[p].fill > 0 & !framer[p].done.valid & pipe[p].mode = RUNNING;
      case XFER_RDY:
        return !parser[p].valid & pipe[p].mode = RUNNING & e.state = T_OPEN & e.next < WORDS;
      case RSP:
        return !parser[p].valid & pipe[p].mode = RUNNING & e.state = T_OPEN;
      case REPEAT:
        return !parser[p].valid & pipe[p].mode = RUNNING & repeats < DUPLICATES
             & (e.state = T_DONE | (e.state = T_OPEN & e.next > 0));
    end;
  end;
end;

procedure input(p : port_t; t : tag_t; a : action_t);
begin
  alias e : target[p][t] do
    switch a
      case NOTHING:

      -- the oldest burst ends and reports its done
      case FINISH:
        framer[p].done.valid := true;
        framer[p].done.tag := framer[p].queue[0];
        for i : entry_t do
          if i + 1 < framer[p].fill then
            framer[p].queue[i] := framer[p].queue[i + 1];
          end;
        end;
        undefine framer[p].queue[framer[p].fill - 1];
        framer[p].fill := framer[p].fill - 1;

      case XFER_RDY:
        parser[p].valid := true;
        parser[p].tag := t;
        parser[p].event.gen := e.gen;
        parser[p].event.rsp := false;
        parser[p].event.off := e.next;
        e.next := e.next + 1;

      case RSP:
        parser[p].valid := true;
        parser[p].tag := t;
        parser[p].event.gen := e.gen;
        parser[p].event.rsp := true;
        parser[p].event.good := true;
        e.state := T_DONE;
        undefine e.next;

      -- the target repeats its last frame
      case REPEAT:
        repeats := repeats + 1;
        parser[p].valid := true;
        parser[p].tag := t;
        parser[p].event.gen := e.gen;
        if e.state = T_DONE then
          parser[p].event.rsp := true;
          parser[p].event.good := true;
        else
          parser[p].event.rsp := false;
          parser[p].event.off := e.next - 1;
        end;
    end;
  end;
end;

-- ============================================================================
-- clock edge and its inputs
-- ============================================================================

ruleset a0 : action_t; t0 : tag_t; a1 : action_t; t1 : tag_t do
  rule "clock"
    !draining
    & input_ok(0, t0, a0) & input_ok(1, t1, a1)
    & (a0 != REPEAT | a1 != REPEAT | repeats + 2 <= DUPLICATES)
  ==>
  begin
    input(0, t0, a0);
    input(1, t1, a1);
    edge();
  end;
end;

-- a tick starts a visit of every tag on both ports
rule "timeout tick"
  !draining & ticks < TICKS & pipe[0].visit = TAGS & pipe[1].visit = TAGS
==>
begin
  ticks := ticks + 1;
  for p : port_t do
    pipe[p].visit := 0;
  end;
end;

ruleset p : port_t do
  rule "port reset asserted"
    !draining & port_resets < PORT_RESETS & pipe[p].mode = RUNNING
  ==>
  begin
    port_resets := port_resets + 1;
    pipe[p].mode := IN_RESET;
    reset_port_logic(p);
  end;

  rule "port reset released"
    drained(p)
  ==>
  begin
    pipe[p].mode := SWEEPING;
    pipe[p].sweep := 0;
  end;
end;

-- ============================================================================
-- draining: no new frames, ticks or resets, and bursts end at once
-- ============================================================================

-- a pipeline that cannot drain repeats its state, a stuttering deadlock
function quiet() : boolean;
begin
  return cmdq.fill = 0 & order.fill = 0 & !mstage.valid & !completion.valid
       & forall p : port_t do
           !pipe[p].s1.valid & !pipe[p].s2.valid
           & !pipe[p].rsp_out.valid & !pipe[p].rel_out.valid
           & !pipe[p].push_out.valid & !pipe[p].cmnd_out.valid
           & pipe[p].mode = RUNNING & pipe[p].visit = TAGS
           & !parser[p].valid & !framer[p].done.valid & framer[p].fill = 0
         end;
end;

rule "inputs stop"
  !draining
==>
begin
  draining := true;
end;

rule "clock while draining"
  draining & !quiet()
==>
begin
  for p : port_t do
    if input_ok(p, 0, FINISH) then
      input(p, 0, FINISH);
    end;
  end;
  edge();
end;

rule "inputs resume"
  draining & quiet()
==>
begin
  draining := false;
end;

-- ============================================================================
-- properties
-- ============================================================================

invariant "idle context matches the reference"
  forall p : port_t do forall t : tag_t do
    interlocked(p, t) | ctx[p][t] = reference[p][t]
  end end;

invariant "released exchange holds no burst"
  forall p : port_t do forall t : tag_t do
    (ctx[p][t].state != IDLE & ctx[p][t].released & !interlocked(p, t)) ->
      (!(framer[p].done.valid & framer[p].done.tag = t)
       & !(pipe[p].push_out.valid & pipe[p].push_out.tag = t)
       & forall i : entry_t do !(i < framer[p].fill & framer[p].queue[i] = t) end)
  end end;

invariant "merger credit covers every operation in flight"
  forall p : port_t do
    mq[p].fill
    + (pipe[p].rsp_out.valid ? 1 : 0)
    + (can_respond(pipe[p].s1) ? 1 : 0)
    + (can_respond(pipe[p].s2) ? 1 : 0)
    <= MERGER_DEPTH
  end;

invariant "burst credit covers every push in flight"
  forall p : port_t do
    framer[p].fill
    + (pipe[p].push_out.valid ? 1 : 0)
    + (is_xfer_rdy(pipe[p].s1) ? 1 : 0)
    + (is_xfer_rdy(pipe[p].s2) ? 1 : 0)
    <= PENDING
  end;

cover "both ports hand off in one cycle"
  pipe[0].rsp_out.valid & pipe[1].rsp_out.valid
  & pipe[0].rsp_out.tag = pipe[1].rsp_out.tag;

cover "operation waits on an equal tag"
  exists p : port_t do
    pipe[p].s1.valid & parser[p].valid & parser[p].tag = pipe[p].s1.tag
  end;

cover "merger input full for a port"
  TAGS = 1 | COMMANDS = 1
  | exists p : port_t do !rsp_ready(p) end;

cover "burst queue full"
  (WORDS = 1 & (TAGS = 1 | COMMANDS = 1))
  | exists p : port_t do framer[p].fill = PENDING end;

cover "sweep starts with an operation in flight"
  PORT_RESETS = 0 | TICKS = 0
  | exists p : port_t do
      pipe[p].mode = SWEEPING & pipe[p].sweep = 0
      & (pipe[p].s1.valid | pipe[p].s2.valid)
    end;

cover "every command completed"
  issued = COMMANDS & forall t : tag_t do !tags[t].busy end;
