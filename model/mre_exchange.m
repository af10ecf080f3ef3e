-- ============================================================================
-- mre_exchange.m : FCP write exchanges between the engine and two targets
-- ============================================================================

-- size: one tag reused across a generation wrap (the make fragment derives
-- the other sizes by rewriting these lines)
const
  TAGS         : 1;
  GENERATIONS  : 2;
  COMMANDS     : 3;
  WORDS        : 2;
  BUFFER       : 2;
  PENDING      : 2;
  UP_FRAMES    : 2;
  PORT_RESETS  : 1;
  CORE_RESETS  : 0;
  FAULTS       : 1;
  PLAIN_PORT1  : false;
  TIMEOUT_TAGS : 1;

  KEY_KIND     : 1000;

type
  port_t     : 0..1;
  tag_t      : 0..TAGS-1;
  tag_fill_t : 0..TAGS;
  gen_t      : 0..GENERATIONS-1;
  cmd_t      : 0..COMMANDS-1;
  issued_t   : 0..COMMANDS;
  word_t     : 0..WORDS-1;
  offset_t   : 0..WORDS;
  length_t   : 0..WORDS+1;
  pos_t      : 0..2*BUFFER-1;
  addr_t     : 0..BUFFER-1;
  seq_t      : 0..TAGS-1;
  slot_t     : 0..UP_FRAMES-1;
  fill_t     : 0..UP_FRAMES;
  entry_t    : 0..PENDING-1;
  queue_t    : 0..PENDING;
  bursts_t   : 0..PENDING+2;
  key_t      : 0..4*KEY_KIND;

  state_t    : enum { IDLE, OPEN, CLOSED };
  code_t     : enum { GOOD, TARGET, PROTOCOL, PORT_RESET, TIMEOUT };
  kind_t     : enum { CMND, DATA, XFER_RDY, RSP };
  target_t   : enum { T_NONE, T_OPEN, T_DONE };
  host_t     : enum { H_NEW, H_WAIT, H_DONE, H_LOST };
  bad_t      : enum { ZERO_LENGTH, PAST_END, AHEAD };

  value_t : record
    cmd : cmd_t;
    off : word_t;
  end;

  -- frames on the links
  frame_t : record
    kind : kind_t;
    tag  : tag_t;
    gen  : gen_t;
    off  : offset_t;
    len  : length_t;
    good : boolean;
    cmd  : cmd_t;
    data : value_t;
  end;

  channel_t : record
    fill : fill_t;
    slot : array [slot_t] of frame_t;
  end;

  -- host intake
  tag_entry_t : record
    busy     : boolean;
    cmd      : cmd_t;
    base     : pos_t;
    released : array [port_t] of boolean;
    freed    : boolean;
    taken    : boolean;
  end;

  tag_queue_t : record
    fill : tag_fill_t;
    slot : array [tag_t] of tag_t;
  end;

  -- exchange sequencer
  context_t : record
    state    : state_t;
    gen      : gen_t;
    next     : offset_t;
    sent     : offset_t;
    bursts   : bursts_t;
    released : boolean;
  end;

  -- frame builder
  burst_t : record
    tag   : tag_t;
    gen   : gen_t;
    start : pos_t;
    off   : word_t;
    words : offset_t;
    cmd   : cmd_t;
  end;

  active_t : record
    busy  : boolean;
    tag   : tag_t;
    gen   : gen_t;
    pos   : pos_t;
    off   : word_t;
    left  : offset_t;
    words : offset_t;
    count : word_t;
    seq   : seq_t;
    cmd   : cmd_t;
  end;

  done_t : record
    busy  : boolean;
    tag   : tag_t;
    gen   : gen_t;
    words : offset_t;
  end;

  framer_t : record
    cmnd_busy : boolean;
    cmnd_tag  : tag_t;
    cmnd_gen  : gen_t;
    cmnd_cmd  : cmd_t;
    fill      : queue_t;
    queue     : array [entry_t] of burst_t;
    active    : active_t;
    seq       : seq_t;
    done      : done_t;
  end;

  -- data sequence seen on a link
  monitor_t : record
    open  : boolean;
    seq   : seq_t;
    tag   : tag_t;
    gen   : gen_t;
    count : word_t;
    off   : word_t;
  end;

  -- status merger
  partner_t : record
    valid : boolean;
    port  : port_t;
    code  : code_t;
  end;

  completion_t : record
    tag  : tag_t;
    cmd  : cmd_t;
    code : code_t;
    port : port_t;
  end;

  completion_queue_t : record
    fill : tag_fill_t;
    slot : array [tag_t] of completion_t;
  end;

  -- target exchange, one per OX_ID
  target_entry_t : record
    state : target_t;
    cmd   : cmd_t;
    next  : offset_t;
    got   : array [word_t] of boolean;
  end;

  -- first failing exchange end of a command, as the merger sees them
  failure_t : record
    valid : boolean;
    port  : port_t;
    code  : code_t;
  end;

var
  -- host and intake
  issued      : issued_t;
  tag_next    : tag_t;
  head        : pos_t;
  tail        : pos_t;
  wpos        : pos_t;
  tags        : array [tag_t] of tag_entry_t;
  space       : tag_queue_t;
  cmdq        : tag_queue_t;

  -- buffer contents and ownership
  data        : array [addr_t] of value_t;
  owner       : array [addr_t] of value_t;

  -- control
  enable      : boolean;
  recovering  : boolean;
  held        : array [port_t] of boolean;
  port_resets : 0..PORT_RESETS;
  core_resets : 0..CORE_RESETS;

  -- engine
  ctx         : array [port_t] of array [tag_t] of context_t;
  framer      : array [port_t] of framer_t;
  partner     : array [tag_t] of partner_t;
  cplq        : completion_queue_t;

  -- links and targets
  up          : array [port_t] of channel_t;
  target      : array [port_t] of array [tag_t] of array [gen_t] of target_entry_t;
  faults      : array [port_t] of 0..FAULTS;

  -- OX_IDs of finished exchanges whose frames may still arrive
  current     : array [tag_t] of gen_t;
  previous    : array [tag_t] of gen_t;
  late        : array [tag_t] of array [gen_t] of boolean;
  monitor     : array [port_t] of monitor_t;

  -- per command record kept by the checks
  host        : array [cmd_t] of host_t;
  ends        : array [cmd_t] of 0..2;
  failure     : array [cmd_t] of failure_t;
  received    : array [cmd_t] of array [port_t] of array [word_t] of boolean;

-- ============================================================================
-- positions and channels
-- ============================================================================

function pos_add(p : pos_t; n : offset_t) : pos_t;
begin
  return (p + n) % (2 * BUFFER);
end;

function used_words() : 0..BUFFER;
begin
  return (head + 2 * BUFFER - tail) % (2 * BUFFER);
end;

-- a word is present once the host write position has passed it
function present(p : pos_t) : boolean;
begin
  return (wpos + 2 * BUFFER - p - 1) % (2 * BUFFER) < BUFFER;
end;

function frame_key(f : frame_t) : key_t;
var
  id : 0..KEY_KIND;
begin
  id := f.tag * GENERATIONS + f.gen;
  switch f.kind
    case CMND:
      return id * COMMANDS + f.cmd;
    case DATA:
      return KEY_KIND + ((id * (WORDS + 1) + f.off) * COMMANDS + f.data.cmd) * WORDS + f.data.off;
    case XFER_RDY:
      return 2 * KEY_KIND + (id * (WORDS + 1) + f.off) * (WORDS + 2) + f.len;
    case RSP:
      if f.good then
        return 3 * KEY_KIND + id * 2 + 1;
      else
        return 3 * KEY_KIND + id * 2;
      end;
  end;
end;

-- channels are kept sorted, so that equal multisets are equal states
procedure send(var c : channel_t; f : frame_t);
var
  i      : fill_t;
  moving : boolean;
begin
  assert c.fill < UP_FRAMES "channel overflow";
  i := c.fill;
  moving := true;
  while moving do
    if i = 0 then
      moving := false;
    elsif frame_key(c.slot[i - 1]) <= frame_key(f) then
      moving := false;
    else
      c.slot[i] := c.slot[i - 1];
      i := i - 1;
    end;
  end;
  c.slot[i] := f;
  c.fill := c.fill + 1;
end;

procedure take(var c : channel_t; i : slot_t);
var
  j : fill_t;
begin
  j := i;
  while j + 1 < c.fill do
    c.slot[j] := c.slot[j + 1];
    j := j + 1;
  end;
  undefine c.slot[c.fill - 1];
  c.fill := c.fill - 1;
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

-- ============================================================================
-- intake: tag and space release
-- ============================================================================

-- the targets forget an exchange and its frames in flight
procedure purge(t : tag_t; g : gen_t);
var
  i : fill_t;
begin
  for p : port_t do
    i := 0;
    while i < up[p].fill do
      if up[p].slot[i].tag = t & up[p].slot[i].gen = g then
        take(up[p], i);
      else
        i := i + 1;
      end;
    end;
    undefine target[p][t][g];
    target[p][t][g].state := T_NONE;
  end;
end;

-- ============================================================================
-- targets
-- ============================================================================

-- frames to a target are checked where they are sent, so they arrive at once
procedure deliver(p : port_t; f : frame_t);
begin
  alias x : target[p][f.tag][f.gen] do
    if late[f.tag][f.gen] then
      -- an FCP_CMND sent after its command finished: the late frame rule
      -- stands for the target's answers
      assert f.kind = CMND "data frame after the command finished";
    elsif f.kind = CMND then
      assert x.state = T_NONE "FCP_CMND for an OX_ID in use";
      x.state := T_OPEN;
      x.cmd := f.cmd;
      x.next := 0;
      for w : word_t do
        x.got[w] := false;
      end;
    elsif x.state = T_NONE then
      error "data for an exchange the target never opened";
    else
      assert f.data.cmd = x.cmd & f.data.off = f.off "data frame carries the wrong word";
      if x.state = T_OPEN then
        assert !x.got[f.off] "word received twice";
        x.got[f.off] := true;
      end;
      if host[x.cmd] = H_WAIT then
        received[x.cmd][p][f.off] := true;
      end;
    end;
  end;
end;

procedure try_free_tag(t : tag_t);
begin
  if tags[t].busy & tags[t].freed & tags[t].taken then
    -- later frames of the exchange come from the late frame rule
    purge(t, current[t]);
    late[t][current[t]] := true;
    undefine tags[t];
    tags[t].busy := false;
  end;
end;

procedure report_release(p : port_t; t : tag_t);
begin
  assert tags[t].busy "release of a free tag";
  assert !tags[t].released[p] "release reported twice";
  tags[t].released[p] := true;
end;

-- ============================================================================
-- merger
-- ============================================================================

procedure merge(p : port_t; t : tag_t; code : code_t);
var
  c     : completion_t;
  cmd   : cmd_t;
begin
  cmd := tags[t].cmd;

  -- record for the merge check
  assert host[cmd] = H_WAIT "exchange end for a finished command";
  assert ends[cmd] < 2 "third exchange end";
  ends[cmd] := ends[cmd] + 1;
  if code != GOOD & !failure[cmd].valid then
    failure[cmd].valid := true;
    failure[cmd].port := p;
    failure[cmd].code := code;
  end;

  if partner[t].valid then
    assert partner[t].port != p "two ends from one port";
    c.tag := t;
    c.cmd := cmd;
    cover partner[t].code != GOOD & code != GOOD "both exchanges failed";
    if partner[t].code != GOOD then
      c.code := partner[t].code;
      c.port := partner[t].port;
    elsif code != GOOD then
      c.code := code;
      c.port := p;
    else
      c.code := GOOD;
      c.port := 0;
    end;
    assert cplq.fill < TAGS "completion queue overflow";
    cplq.slot[cplq.fill] := c;
    cplq.fill := cplq.fill + 1;
    undefine partner[t];
    partner[t].valid := false;
  else
    partner[t].valid := true;
    partner[t].port := p;
    partner[t].code := code;
  end;
end;

-- ============================================================================
-- sequencer
-- ============================================================================

procedure tidy(p : port_t; t : tag_t);
begin
  if ctx[p][t].state = CLOSED & ctx[p][t].released then
    undefine ctx[p][t].next;
    undefine ctx[p][t].sent;
  end;
end;

procedure check_release(p : port_t; t : tag_t);
begin
  alias x : ctx[p][t] do
    if !x.released & x.bursts = 0 & (x.state != OPEN | x.sent = WORDS) then
      cover x.state = OPEN "exchange released while open, every word sent";
      x.released := true;
      report_release(p, t);
    end;
  end;
end;

procedure close(p : port_t; t : tag_t; code : code_t);
begin
  ctx[p][t].state := CLOSED;
  merge(p, t, code);
  check_release(p, t);
  tidy(p, t);
end;

function bursts_held(p : port_t; t : tag_t) : bursts_t;
var
  n : bursts_t;
begin
  n := 0;
  if framer[p].active.busy & framer[p].active.tag = t then
    n := n + 1;
  end;
  if framer[p].done.busy & framer[p].done.tag = t then
    n := n + 1;
  end;
  for i : entry_t do
    if i < framer[p].fill & framer[p].queue[i].tag = t then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure reset_framer(p : port_t);
begin
  undefine framer[p];
  framer[p].cmnd_busy := false;
  framer[p].fill := 0;
  framer[p].active.busy := false;
  framer[p].seq := 0;
  framer[p].done.busy := false;
  undefine monitor[p];
  monitor[p].open := false;
end;

-- ============================================================================
-- frame builder
-- ============================================================================

procedure check_word(p : port_t; pos : pos_t; cmd : cmd_t; off : word_t);
var
  a : addr_t;
begin
  a := pos % BUFFER;
  if isundefined(owner[a].cmd) then
    error "word sent after its space was freed";
  elsif owner[a].cmd != cmd | owner[a].off != off then
    error "word sent after its space was reused";
  elsif isundefined(data[a].cmd) then
    error "word sent before the host wrote it";
  elsif data[a].cmd != cmd | data[a].off != off then
    error "word sent with data of another command";
  end;
end;

procedure emit_data(p : port_t);
var
  f    : frame_t;
  last : boolean;
begin
  alias b : framer[p].active do
  alias m : monitor[p] do
    check_word(p, b.pos, b.cmd, b.off);
    cover ctx[p][b.tag].state != OPEN "closed exchange still sends its burst";
    last := b.left = 1;

    -- sequence order on the link
    if b.count = 0 then
      assert !m.open "second data sequence opened on one port";
      m.open := true;
      m.seq := b.seq;
      m.tag := b.tag;
      m.gen := b.gen;
    else
      assert m.open "data frame outside a sequence";
      assert m.seq = b.seq & m.tag = b.tag & m.gen = b.gen "data frame of another sequence";
      assert b.count = m.count + 1 "SEQ_CNT not continuous";
      assert b.off = m.off + 1 "relative offset not continuous";
    end;
    m.count := b.count;
    m.off := b.off;

    undefine f;
    f.kind := DATA;
    f.tag := b.tag;
    f.gen := b.gen;
    f.off := b.off;
    f.data := data[b.pos % BUFFER];
    deliver(p, f);

    if last then
      assert !framer[p].done.busy "burst ended with a done report pending";
      framer[p].done.busy := true;
      framer[p].done.tag := b.tag;
      framer[p].done.gen := b.gen;
      framer[p].done.words := b.words;
      undefine b;
      b.busy := false;
      undefine m;
      m.open := false;
    else
      b.pos := pos_add(b.pos, 1);
      b.off := b.off + 1;
      b.left := b.left - 1;
      b.count := b.count + 1;
    end;
  end;
  end;
end;


-- ============================================================================
-- start
-- ============================================================================

startstate "reset"
begin
  issued := 0;
  tag_next := 0;
  head := 0;
  tail := 0;
  wpos := 0;
  for t : tag_t do
    undefine tags[t];
    tags[t].busy := false;
  end;
  undefine space;
  space.fill := 0;
  undefine cmdq;
  cmdq.fill := 0;
  undefine data;
  undefine owner;

  enable := true;
  recovering := false;
  port_resets := 0;
  core_resets := 0;
  undefine current;
  undefine previous;
  for t : tag_t do
    for g : gen_t do
      late[t][g] := false;
    end;
  end;

  for p : port_t do
    held[p] := false;
    for t : tag_t do
      undefine ctx[p][t];
      ctx[p][t].state := IDLE;
      ctx[p][t].gen := 0;
      for g : gen_t do
        undefine target[p][t][g];
        target[p][t][g].state := T_NONE;
      end;
    end;
    reset_framer(p);
    undefine up[p];
    up[p].fill := 0;
    -- only port 0's target misbehaves, port logic being the same on both
    if p = 0 then
      faults[p] := 0;
    else
      faults[p] := FAULTS;
    end;
  end;
  for t : tag_t do
    undefine partner[t];
    partner[t].valid := false;
  end;
  undefine cplq;
  cplq.fill := 0;

  for c : cmd_t do
    host[c] := H_NEW;
    undefine ends[c];
    undefine failure[c];
    undefine received[c];
  end;
end;

-- ============================================================================
-- host and intake
-- ============================================================================

rule "host issues a write"
  issued < COMMANDS & !tags[tag_next].busy & used_words() + WORDS <= BUFFER
==>
var
  t : tag_t;
begin
  t := tag_next;
  tags[t].busy := true;
  tags[t].cmd := issued;
  tags[t].base := head;
  tags[t].released[0] := false;
  tags[t].released[1] := false;
  tags[t].freed := false;
  tags[t].taken := false;
  for w : word_t do
    owner[pos_add(head, w) % BUFFER].cmd := issued;
    owner[pos_add(head, w) % BUFFER].off := w;
  end;
  head := pos_add(head, WORDS);
  tag_push(cmdq, t);
  tag_push(space, t);
  tag_next := (t + 1) % TAGS;

  host[issued] := H_WAIT;
  ends[issued] := 0;
  failure[issued].valid := false;
  for p : port_t do
    for w : word_t do
      received[issued][p][w] := false;
    end;
  end;
  issued := issued + 1;
end;

rule "host writes a word"
  wpos != head
==>
begin
  data[wpos % BUFFER] := owner[wpos % BUFFER];
  wpos := pos_add(wpos, 1);
end;

rule "intake frees the oldest space"
  space.fill > 0
  & tags[space.slot[0]].released[0]
  & tags[space.slot[0]].released[1]
  & present(pos_add(tags[space.slot[0]].base, WORDS - 1))
==>
var
  t : tag_t;
begin
  t := space.slot[0];
  assert tags[t].base = tail "space freed out of order";
  for w : word_t do
    undefine owner[pos_add(tail, w) % BUFFER];
    undefine data[pos_add(tail, w) % BUFFER];
  end;
  tail := pos_add(tail, WORDS);
  tag_pop(space);
  tags[t].freed := true;
  try_free_tag(t);
end;

rule "host takes a completion"
  cplq.fill > 0
==>
var
  c : completion_t;
begin
  c := cplq.slot[0];
  for i : tag_t do
    if i + 1 < cplq.fill then
      cplq.slot[i] := cplq.slot[i + 1];
    end;
  end;
  undefine cplq.slot[cplq.fill - 1];
  cplq.fill := cplq.fill - 1;

  -- one completion, merged from both ends
  assert host[c.cmd] = H_WAIT "second completion for a command";
  assert ends[c.cmd] = 2 "completion before both exchanges ended";
  if failure[c.cmd].valid then
    assert c.code = failure[c.cmd].code & c.port = failure[c.cmd].port "completion does not carry the first failure";
  else
    assert c.code = GOOD "completion not good although both ends were good";
    for p : port_t do
      for w : word_t do
        assert received[c.cmd][p][w] "good completion for data a target never received";
      end;
    end;
  end;
  host[c.cmd] := H_DONE;
  undefine ends[c.cmd];
  undefine failure[c.cmd];
  undefine received[c.cmd];

  tags[c.tag].taken := true;
  try_free_tag(c.tag);
end;

-- ============================================================================
-- sequencer
-- ============================================================================

rule "sequencer opens both exchanges"
  cmdq.fill > 0 & enable & !held[0] & !held[1]
  & !framer[0].cmnd_busy & !framer[1].cmnd_busy
==>
var
  t : tag_t;
  g : gen_t;
begin
  t := cmdq.slot[0];
  tag_pop(cmdq);
  assert ctx[0][t].gen = ctx[1][t].gen "generations of the two ports differ";
  g := (ctx[0][t].gen + 1) % GENERATIONS;

  -- no frame outlives GENERATIONS openings of its tag
  if !isundefined(previous[t]) then
    purge(t, previous[t]);
    late[t][previous[t]] := false;
  end;
  if !isundefined(current[t]) then
    previous[t] := current[t];
  end;
  current[t] := g;
  for p : port_t do
    alias x : ctx[p][t] do
      assert x.state != OPEN "exchange reopened while open";
      assert x.state = IDLE | x.released "exchange reopened before its release";
      x.state := OPEN;
      x.gen := g;
      x.next := 0;
      x.sent := 0;
      x.bursts := 0;
      x.released := false;
    end;
    framer[p].cmnd_busy := true;
    framer[p].cmnd_tag := t;
    framer[p].cmnd_gen := g;
    framer[p].cmnd_cmd := tags[t].cmd;
  end;
end;

ruleset p : port_t; t : tag_t do
  rule "exchange times out"
    ctx[p][t].state = OPEN & t < TIMEOUT_TAGS & (p = 0 | !PLAIN_PORT1)
  ==>
  begin
    close(p, t, TIMEOUT);
  end;
end;

ruleset p : port_t do
  rule "sequencer takes a burst done"
    framer[p].done.busy
  ==>
  var
    t : tag_t;
  begin
    t := framer[p].done.tag;
    alias x : ctx[p][t] do
      assert x.gen = framer[p].done.gen "burst done applied to another exchange";
      assert x.bursts > 0 "burst done without a burst";
      x.sent := x.sent + framer[p].done.words;
      x.bursts := x.bursts - 1;
    end;
    undefine framer[p].done;
    framer[p].done.busy := false;
    check_release(p, t);
    tidy(p, t);
  end;
end;

-- ============================================================================
-- frame builder
-- ============================================================================

ruleset p : port_t do
  rule "frame builder sends FCP_CMND"
    framer[p].cmnd_busy & !held[p]
  ==>
  var
    f : frame_t;
    t : tag_t;
  begin
    t := framer[p].cmnd_tag;
    framer[p].seq := (framer[p].seq + 1) % TAGS;
    cover TAGS = 1 | monitor[p].open "FCP_CMND between the frames of a burst";
    if monitor[p].open then
      assert framer[p].seq != monitor[p].seq "FCP_CMND reuses the SEQ_ID of the open data sequence";
    end;
    undefine f;
    f.kind := CMND;
    f.tag := t;
    f.gen := framer[p].cmnd_gen;
    f.cmd := framer[p].cmnd_cmd;
    deliver(p, f);
    undefine framer[p].cmnd_tag;
    undefine framer[p].cmnd_gen;
    undefine framer[p].cmnd_cmd;
    framer[p].cmnd_busy := false;
  end;

  rule "frame builder starts the oldest ready burst"
    !framer[p].active.busy & framer[p].fill > 0 & !framer[p].cmnd_busy
    & !held[p] & !framer[p].done.busy
    & exists i : entry_t do i < framer[p].fill & present(framer[p].queue[i].start) end
  ==>
  var
    i     : queue_t;
    found : boolean;
  begin
    i := 0;
    found := false;
    while !found do
      if present(framer[p].queue[i].start) then
        found := true;
      else
        i := i + 1;
      end;
    end;

    cover TAGS = 1 | i > 0 "burst started ahead of an older entry";

    alias b : framer[p].active do
    alias e : framer[p].queue[i] do
      framer[p].seq := (framer[p].seq + 1) % TAGS;
      b.busy := true;
      b.tag := e.tag;
      b.gen := e.gen;
      b.pos := e.start;
      b.off := e.off;
      b.left := e.words;
      b.words := e.words;
      b.count := 0;
      b.seq := framer[p].seq;
      b.cmd := e.cmd;
    end;
    end;

    while i + 1 < framer[p].fill do
      framer[p].queue[i] := framer[p].queue[i + 1];
      i := i + 1;
    end;
    undefine framer[p].queue[framer[p].fill - 1];
    framer[p].fill := framer[p].fill - 1;

    emit_data(p);
  end;

  rule "frame builder sends the next data frame"
    framer[p].active.busy & !framer[p].cmnd_busy & !held[p]
    & present(framer[p].active.pos)
    & (framer[p].active.left > 1 | !framer[p].done.busy)
  ==>
  begin
    emit_data(p);
  end;
end;

-- ============================================================================
-- frames from the targets
-- ============================================================================

procedure receive(p : port_t; f : frame_t);
var
  ok : boolean;
  e  : burst_t;
begin
  -- dropped until CTRL.ENABLE after a core reset
  cover CORE_RESETS = 0 | !enable "frame dropped before CTRL.ENABLE";
  if enable then
    alias x : ctx[p][f.tag] do
      if x.state != OPEN | x.gen != f.gen then
        -- stale: dropped and counted
        cover COMMANDS <= TAGS | x.state = OPEN "frame of an older generation dropped while its tag is open";
      elsif f.kind = RSP then
        if f.good then
          close(p, f.tag, GOOD);
        else
          close(p, f.tag, TARGET);
        end;
      else
        ok := f.off = x.next & f.len > 0 & f.off + f.len <= WORDS;
        if ok then
          e.tag := f.tag;
          e.gen := f.gen;
          e.start := pos_add(tags[f.tag].base, f.off);
          e.off := f.off;
          e.words := f.len;
          e.cmd := tags[f.tag].cmd;
          assert framer[p].fill < PENDING "pending-burst queue overflow";
          framer[p].queue[framer[p].fill] := e;
          framer[p].fill := framer[p].fill + 1;
          x.next := x.next + f.len;
          x.bursts := x.bursts + 1;
        else
          close(p, f.tag, PROTOCOL);
        end;
      end;
    end;
  end;
end;

-- an XFER_RDY waits for room in the pending-burst queue, stale or not
function receivable(p : port_t; k : kind_t) : boolean;
begin
  return !held[p] & (!enable | k != XFER_RDY | framer[p].fill < PENDING);
end;

ruleset p : port_t; i : slot_t do
  rule "engine receives a frame"
    i < up[p].fill & receivable(p, up[p].slot[i].kind)
  ==>
  var
    f : frame_t;
  begin
    f := up[p].slot[i];
    take(up[p], i);
    receive(p, f);
  end;
end;

-- frames of finished exchanges, at any time and in any number
ruleset p : port_t; t : tag_t; g : gen_t; k : kind_t do
  rule "late frame of a finished exchange"
    late[t][g] & (k = XFER_RDY | k = RSP) & receivable(p, k)
  ==>
  var
    f : frame_t;
  begin
    undefine f;
    f.kind := k;
    f.tag := t;
    f.gen := g;
    if k = XFER_RDY then
      f.off := 0;
      f.len := WORDS;
    else
      f.good := true;
    end;
    receive(p, f);
  end;
end;

-- ============================================================================
-- targets
-- ============================================================================

ruleset p : port_t; t : tag_t; g : gen_t do
  ruleset n : 1..WORDS do
    rule "target sends XFER_RDY"
      target[p][t][g].state = T_OPEN & target[p][t][g].next + n <= WORDS
      & (p = 0 | !PLAIN_PORT1 | target[p][t][g].next + n = WORDS)
      & up[p].fill < UP_FRAMES
    ==>
    var
      f : frame_t;
    begin
      undefine f;
      f.kind := XFER_RDY;
      f.tag := t;
      f.gen := g;
      f.off := target[p][t][g].next;
      f.len := n;
      send(up[p], f);
      target[p][t][g].next := target[p][t][g].next + n;
    end;

    rule "target sends XFER_RDY twice"
      target[p][t][g].state = T_OPEN & target[p][t][g].next + n <= WORDS
      & up[p].fill + 2 <= UP_FRAMES & faults[p] < FAULTS
    ==>
    var
      f : frame_t;
    begin
      undefine f;
      f.kind := XFER_RDY;
      f.tag := t;
      f.gen := g;
      f.off := target[p][t][g].next;
      f.len := n;
      send(up[p], f);
      send(up[p], f);
      target[p][t][g].next := target[p][t][g].next + n;
      faults[p] := faults[p] + 1;
    end;
  end;

  ruleset b : bad_t do
    rule "target sends a bad XFER_RDY"
      target[p][t][g].state = T_OPEN & target[p][t][g].next < WORDS
      & up[p].fill < UP_FRAMES & faults[p] < FAULTS
      & (b != AHEAD | target[p][t][g].next + 1 < WORDS)
    ==>
    var
      f : frame_t;
    begin
      undefine f;
      f.kind := XFER_RDY;
      f.tag := t;
      f.gen := g;
      switch b
        case ZERO_LENGTH:
          f.off := target[p][t][g].next;
          f.len := 0;
        case PAST_END:
          f.off := target[p][t][g].next;
          f.len := WORDS - target[p][t][g].next + 1;
        case AHEAD:
          f.off := target[p][t][g].next + 1;
          f.len := 1;
      end;
      send(up[p], f);
      faults[p] := faults[p] + 1;
    end;
  end;

  ruleset good : boolean; copies : 1..2 do
    rule "target sends FCP_RSP"
      target[p][t][g].state = T_OPEN
      & (!good | forall w : word_t do target[p][t][g].got[w] end)
      & up[p].fill + copies <= UP_FRAMES
      & (copies = 1 | faults[p] < FAULTS)
    ==>
    var
      f : frame_t;
    begin
      undefine f;
      f.kind := RSP;
      f.tag := t;
      f.gen := g;
      f.good := good;
      send(up[p], f);
      if copies = 2 then
        send(up[p], f);
        faults[p] := faults[p] + 1;
      end;
      target[p][t][g].state := T_DONE;
      undefine target[p][t][g].next;
      undefine target[p][t][g].got;
    end;
  end;
end;

-- ============================================================================
-- resets
-- ============================================================================

ruleset p : port_t do
  rule "port reset asserted"
    port_resets < PORT_RESETS & !held[p] & !recovering
  ==>
  begin
    port_resets := port_resets + 1;
    held[p] := true;
    reset_framer(p);
  end;

  -- sweep of every context of the port after its reset ends
  rule "port reset ends and the sweep runs"
    held[p]
  ==>
  begin
    for t : tag_t do
      alias x : ctx[p][t] do
        if x.state != IDLE then
          x.bursts := 0;
          if x.state = OPEN then
            close(p, t, PORT_RESET);
          else
            check_release(p, t);
            tidy(p, t);
          end;
        end;
      end;
    end;
    held[p] := false;
  end;
end;

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;

  -- commands in flight are lost to the host
  for c : cmd_t do
    if host[c] = H_WAIT then
      host[c] := H_LOST;
      undefine ends[c];
      undefine failure[c];
      undefine received[c];
    end;
  end;

  tag_next := 0;
  head := 0;
  tail := 0;
  wpos := 0;
  for t : tag_t do
    undefine tags[t];
    tags[t].busy := false;
    undefine partner[t];
    partner[t].valid := false;
  end;
  undefine space;
  space.fill := 0;
  undefine cmdq;
  cmdq.fill := 0;
  undefine cplq;
  cplq.fill := 0;
  undefine data;
  undefine owner;

  for p : port_t do
    held[p] := false;
    for t : tag_t do
      undefine ctx[p][t];
      ctx[p][t].state := IDLE;
      ctx[p][t].gen := 0;
    end;
    reset_framer(p);
  end;

  -- generations start again at 0
  undefine current;
  undefine previous;

  enable := false;
  recovering := true;
end;

-- the host's recovery terminates every exchange opened before the reset
ruleset p : port_t do
  rule "target drops exchanges after a core reset"
    recovering
    & exists t : tag_t do exists g : gen_t do target[p][t][g].state != T_NONE end end
  ==>
  begin
    for t : tag_t do
      for g : gen_t do
        undefine target[p][t][g];
        target[p][t][g].state := T_NONE;
      end;
    end;
  end;
end;

rule "host sets CTRL.ENABLE"
  recovering
  & forall p : port_t do
      up[p].fill = 0
      & forall t : tag_t do forall g : gen_t do target[p][t][g].state = T_NONE end end
    end
==>
begin
  enable := true;
  recovering := false;

  -- the host knows every exchange opened before the reset is terminated
  for t : tag_t do
    for g : gen_t do
      late[t][g] := false;
    end;
  end;
end;

-- ============================================================================
-- end of the run
-- ============================================================================

rule "every command finished"
  issued = COMMANDS & forall c : cmd_t do host[c] != H_WAIT end
==>
begin
end;

-- ============================================================================
-- properties
-- ============================================================================

invariant "queued and active bursts own their words"
  forall p : port_t do
    (forall i : entry_t do
       i < framer[p].fill ->
         forall w : word_t do
           w >= framer[p].queue[i].words
           | (!isundefined(owner[pos_add(framer[p].queue[i].start, w) % BUFFER].cmd)
              & owner[pos_add(framer[p].queue[i].start, w) % BUFFER].cmd = framer[p].queue[i].cmd)
         end
     end)
    & (framer[p].active.busy ->
         forall w : word_t do
           w >= framer[p].active.left
           | (!isundefined(owner[pos_add(framer[p].active.pos, w) % BUFFER].cmd)
              & owner[pos_add(framer[p].active.pos, w) % BUFFER].cmd = framer[p].active.cmd)
         end)
  end;

invariant "a released exchange holds no burst"
  forall p : port_t do forall t : tag_t do
    (ctx[p][t].state != IDLE & ctx[p][t].released) ->
      (!(framer[p].active.busy & framer[p].active.tag = t)
       & !(framer[p].done.busy & framer[p].done.tag = t)
       & forall i : entry_t do !(i < framer[p].fill & framer[p].queue[i].tag = t) end)
  end end;

invariant "burst count matches the frame builder"
  forall p : port_t do forall t : tag_t do
    (ctx[p][t].state != IDLE & !held[p]) -> ctx[p][t].bursts = bursts_held(p, t)
  end end;

cover "space held behind an older command"
  TAGS = 1
  | (space.fill = 2
     & tags[space.slot[1 % TAGS]].released[0] & tags[space.slot[1 % TAGS]].released[1]
     & !(tags[space.slot[0]].released[0] & tags[space.slot[0]].released[1]));

cover "burst queued before its data is written"
  exists p : port_t do exists i : entry_t do
    i < framer[p].fill & !present(framer[p].queue[i].start)
  end end;

cover "port reset drops pending bursts"
  PORT_RESETS = 0
  | exists p : port_t do exists t : tag_t do
      held[p] & ctx[p][t].state != IDLE & ctx[p][t].bursts > 0
    end end;

cover "XFER_RDY fails its exchange"
  FAULTS = 0
  | exists t : tag_t do partner[t].valid & partner[t].code = PROTOCOL end
  | exists i : tag_t do i < cplq.fill & cplq.slot[i].code = PROTOCOL end;

liveness "every command completes"
  issued = COMMANDS & forall c : cmd_t do host[c] != H_WAIT end;
