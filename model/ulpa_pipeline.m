-- Cycle model of the trimmer, status, the context's tables and the descriptor RAM for two channels

const
  CHANNELS: 2;
  LINES: 2;
  DESCS: 2;
  ROW: 2;
  SLOTS: 2;
  WINDOW: 4;
  AHEAD: SLOTS + 1;
  LINE_BYTES: 2;
  MAX_LEN: 3;
  GRANT_BYTES: 4;
  BJ_MIN: -1;
  BUCKET: 1;
  PBR: 1;
  GRANT_DEPTH: 1;
  CMD_DEPTH: 2;
  PIPE: 3;
  MAX_POS: 7;
  POINTERS: 4*DESCS;
  STAGED: 2*DESCS;

  -- Cycles from the end of a grant to the restart of the channel order
  REARM: 1;

  -- While a grant waits, the trimmer must take a step within this many
  -- cycles whenever the assembler has room for its commands.
  WAIT_LIMIT: 3;

  -- Planted faults. 0 is the design, and each other value drops one rule.
  --   1 reads a channel whose commit is pending
  --   2 takes a trimmer fetch's range from the staged count at its return
  --   3 leaves the table read's valid bit out of the core reset
  --   4 lets every read go ahead of a held descriptor write
  --   5 hands lengths back without the step of a take in the hand-off cycle
  --   6 counts a return of the hand-off cycle but hands back the old window
  --   7 forgets commits made while a table fetch is in flight
  --   8 issues a table fetch without the commit-free cycles before it
  --   9 gives a publish to the trimmer while its own fetch is in flight
  PLANT: 0;

  -- Situations that make model-reach shows the model reaches. A value
  -- above 0 makes reaching that situation an error.
  REACH: 0;

type
  Channel: 0..CHANNELS-1;
  Pointer: 0..POINTERS-1;
  Place: 0..CHANNELS*DESCS-1;
  Position: 0..MAX_POS;
  Length: 1..MAX_LEN;
  Offset: 0..MAX_LEN-1;
  LineTotal: 0..2*LINES-1;
  Bytes: 0..GRANT_BYTES;
  Bucket: BJ_MIN..BUCKET;

  -- An sn of -1 marks a word that no PDU has written.
  Word: record
    sn: -1..POINTERS-1;
    len: Length;
  end;

  Context: record
    published: Pointer;
    head: Pointer;
    so: Offset;
    bj: Bucket;
    table: array [0..SLOTS-1] of Word;
    table_count: 0..SLOTS;
    alloc_lines: LineTotal;
    released_lines: LineTotal;
    released: Pointer;
    sent_lines: LineTotal;
    expect_sn: Pointer;
    expect_so: Offset;
  end;

  -- A publish as the context and the trimmer see it, a cycle after the pulse
  Publish: record
    valid: boolean;
    channel: Channel;
    word: Word;
  end;

  HeldWrite: record
    valid: boolean;
    channel: Channel;
    index: Pointer;
    word: Word;
  end;

  -- The run-ahead table's fetch engine
  TableEngine: record
    need: array [Channel] of boolean;
    pick_valid: boolean;
    pick: Channel;
    last: Channel;
    busy: boolean;
    req: boolean;
    channel: Channel;
    live_staged: 0..STAGED;
    staged: 0..STAGED;
    calm: 0..3;
    stage: 0..PIPE;
    head: Pointer;
    from: 0..SLOTS;
    bound: 0..SLOTS;
    committed: 0..SLOTS;
    words: array [0..ROW-1] of Word;
  end;

  Fetch: record
    valid: boolean;
    live: boolean;
    from: Position;
    bound: Position;
    words: array [0..ROW-1] of Word;
  end;

  -- A channel read for a visit
  Read: record
    full: boolean;
    channel: Channel;
    round2: boolean;
    ready: boolean;
    staged: 0..STAGED;
    table_count: 0..SLOTS;
    table: array [0..SLOTS-1] of Word;
    head: Pointer;
    so: Offset;
    bj: Bucket;
  end;

  -- The visit keeps its window by position from the trimmer head: entry j
  -- is the PDU taken + j.
  Visit: record
    active: boolean;
    channel: Channel;
    round2: boolean;
    head: Pointer;
    so: Offset;
    bj: Bucket;
    staged: Position;
    taken: Position;
    known: Position;
    fetch_pos: Position;
    window: array [0..WINDOW-1] of Word;
    cur_valid: boolean;
    nxt_valid: boolean;
  end;

  Next: record
    valid: boolean;
    channel: Channel;
    round2: boolean;
  end;

  TrimState: enum { Idle, Run, Finish };

  Command: record
    end_cmd: boolean;
    channel: Channel;
    sn: Pointer;
    so: Offset;
    bytes: Length;
    release: boolean;
    len: Length;
  end;

  Commit: record
    valid: boolean;
    channel: Channel;
    taken: Position;
    so: Offset;
    bj: Bucket;
    moved: boolean;
    ahead_count: 0..AHEAD;
    ahead: array [0..AHEAD-1] of Word;
  end;

  State: record
    context: array [Channel] of Context;
    descs: array [Place] of Word;
    pub: Publish;
    held: HeldWrite;
    tables: TableEngine;
    fetches: array [0..PIPE-1] of Fetch;
    grants: 0..GRANT_DEPTH;
    state: TrimState;
    remaining: Bytes;
    end_pending: boolean;
    cut_done: boolean;
    cut_bytes: Length;
    rearm: boolean;
    rearm_wait: 0..REARM;
    armed_any: boolean;
    prod_round2: boolean;
    prod_mask: array [Channel] of boolean;
    round2_mask: array [Channel] of boolean;
    emptied: array [Channel] of boolean;
    next: Next;
    slot: Read;
    visit: Visit;
    commit: Commit;
    commands: array [0..CMD_DEPTH-1] of Command;
    command_count: 0..CMD_DEPTH;
    waiting: 0..WAIT_LIMIT+1;
  end;

  -- 0 is no publish, 1 and 2 a PDU of 1 or 3 bytes on channel 0, and 3 a
  -- PDU of 1 byte on channel 1
  PubChoice: 0..3;


var
  s: State;

-- arithmetic

function lines_of(len: Length): 1..2;
begin
  return (len + LINE_BYTES - 1) / LINE_BYTES;
end;

function next_pointer(p: Pointer; n: Position): Pointer;
begin
  return (p + n) % POINTERS;
end;

function distance(a: Pointer; b: Pointer): 0..POINTERS-1;
begin
  return (b - a + POINTERS) % POINTERS;
end;

function line_diff(a: LineTotal; b: LineTotal): LineTotal;
begin
  return (a - b + 2*LINES) % (2*LINES);
end;

function place(c: Channel; p: Pointer): Place;
begin
  return c * DESCS + p % DESCS;
end;

function bucket_sub(b: Bucket; n: Bytes): Bucket;
begin
  if b - n < BJ_MIN then
    return BJ_MIN;
  end;
  return b - n;
end;

function grown(b: Bucket): Bucket;
begin
  if b + PBR > BUCKET then
    return BUCKET;
  end;
  return b + PBR;
end;

function staged(x: State; c: Channel): 0..STAGED;
begin
  return distance(x.context[c].head, x.context[c].published);
end;

-- Descriptors from position p to the end of its row
function row_room(head: Pointer; p: Position): 1..ROW;
begin
  return ROW - (head + p) % ROW;
end;

-- The word at position p from head, sampled when the read is accepted
function sample(x: State; c: Channel; head: Pointer; p: Position): Word;
begin
  return x.descs[place(c, next_pointer(head, p))];
end;

-- Header bytes of a subPDU: 1 for a whole PDU, 2 with the SO field
function header(so: Offset): 1..2;
begin
  if so = 0 then
    return 1;
  end;
  return 2;
end;

function pub_channel(pub: PubChoice): Channel;
begin
  if pub = 3 then
    return 1;
  end;
  return 0;
end;

function pub_length(pub: PubChoice): Length;
begin
  if pub = 2 then
    return 3;
  end;
  return 1;
end;

-- The fabric sends within its credit, from the released totals
function credit(x: State; c: Channel; len: Length): boolean;
var sent: 0..POINTERS;
begin
  sent := distance(x.context[c].released, x.context[c].published);
  if x.pub.valid & x.pub.channel = c then
    sent := sent + 1;
  end;
  return sent < DESCS
         & line_diff(x.context[c].sent_lines, x.context[c].released_lines) + lines_of(len) <= LINES;
end;

function commit_pending(x: State; c: Channel): boolean;
begin
  return x.commit.valid & x.commit.channel = c;
end;

-- Next position that the decision queue reads. A cut head PDU is formed
-- from the window rather than pushed, so position 0 is passed over then.
function read_pos(v: Visit): Position;
var p: Position;
begin
  p := v.taken;
  if v.cur_valid then p := p + 1; end;
  if v.nxt_valid then p := p + 1; end;
  if !v.cur_valid & v.taken = 0 & v.so != 0 then p := p + 1; end;
  return p;
end;

procedure clear_fetch(var f: Fetch);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_read(var r: Read);
begin
  undefine r;
  r.full := false;
end;

procedure clear_visit(var v: Visit);
begin
  undefine v;
  v.active := false;
end;

procedure clear_next(var x: Next);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_tables(var t: TableEngine);
begin
  undefine t;
  for c: Channel do
    t.need[c] := false;
  end;
  t.pick_valid := false;
  t.last := CHANNELS - 1;
  t.busy := false;
  t.req := false;
  t.stage := 0;
end;

procedure reset_state(var x: State);
begin
  for c: Channel do
    undefine x.context[c];
    x.context[c].published := 0;
    x.context[c].head := 0;
    x.context[c].so := 0;
    x.context[c].bj := 0;
    x.context[c].table_count := 0;
    x.context[c].alloc_lines := 0;
    x.context[c].released_lines := 0;
    x.context[c].released := 0;
    x.context[c].sent_lines := 0;
    x.context[c].expect_sn := 0;
    x.context[c].expect_so := 0;
    x.prod_mask[c] := false;
    x.round2_mask[c] := false;
    x.emptied[c] := false;
  end;
  for p: Place do
    x.descs[p].sn := -1;
    x.descs[p].len := 1;
  end;
  undefine x.pub;
  x.pub.valid := false;
  undefine x.held;
  x.held.valid := false;
  clear_tables(x.tables);
  for i := 0 to PIPE-1 do
    clear_fetch(x.fetches[i]);
  end;
  x.grants := 0;
  x.state := Idle;
  undefine x.remaining;
  x.end_pending := false;
  x.cut_done := false;
  undefine x.cut_bytes;
  x.rearm := true;
  x.rearm_wait := REARM;
  undefine x.armed_any;
  x.prod_round2 := true;
  clear_next(x.next);
  clear_read(x.slot);
  clear_visit(x.visit);
  undefine x.commit;
  x.commit.valid := false;
  undefine x.commands;
  x.command_count := 0;
  x.waiting := 0;
end;

-- Every rule is the same under a shift of one channel's line totals, and
-- of its descriptor pointers by whole rows, so each channel's release head
-- is shifted back to the first row at the end of every cycle.

procedure shift_word(var w: Word; d: Pointer);
begin
  if !isundefined(w.sn) then
    if w.sn >= 0 then
      w.sn := distance(d, w.sn);
    end;
  end;
end;

procedure normalize(var x: State);
var d: Pointer;
    l: LineTotal;
    old: array [Place] of Word;
begin
  old := x.descs;
  for c: Channel do
    d := x.context[c].released - x.context[c].released % ROW;
    l := x.context[c].released_lines;

    for i := 0 to DESCS-1 do
      x.descs[place(c, i)] := old[place(c, (i + d) % POINTERS)];
      shift_word(x.descs[place(c, i)], d);
    end;
    x.context[c].published := distance(d, x.context[c].published);
    x.context[c].head := distance(d, x.context[c].head);
    x.context[c].released := distance(d, x.context[c].released);
    x.context[c].expect_sn := distance(d, x.context[c].expect_sn);
    for j := 0 to SLOTS-1 do
      shift_word(x.context[c].table[j], d);
    end;
    x.context[c].alloc_lines := line_diff(x.context[c].alloc_lines, l);
    x.context[c].released_lines := 0;
    x.context[c].sent_lines := line_diff(x.context[c].sent_lines, l);

    if x.pub.valid & x.pub.channel = c then
      shift_word(x.pub.word, d);
    end;
    if x.held.valid & x.held.channel = c then
      x.held.index := distance(d, x.held.index);
      shift_word(x.held.word, d);
    end;
    if x.tables.stage > 0 & x.tables.channel = c then
      x.tables.head := distance(d, x.tables.head);
      for j := 0 to ROW-1 do
        shift_word(x.tables.words[j], d);
      end;
    end;
    if x.slot.full & x.slot.channel = c then
      x.slot.head := distance(d, x.slot.head);
      for j := 0 to SLOTS-1 do
        shift_word(x.slot.table[j], d);
      end;
    end;
    if x.visit.active & x.visit.channel = c then
      x.visit.head := distance(d, x.visit.head);
      for j := 0 to WINDOW-1 do
        shift_word(x.visit.window[j], d);
      end;
      for i := 0 to PIPE-1 do
        if x.fetches[i].valid & x.fetches[i].live then
          for j := 0 to ROW-1 do
            shift_word(x.fetches[i].words[j], d);
          end;
        end;
      end;
    end;
    if x.commit.valid & x.commit.channel = c then
      for j := 0 to AHEAD-1 do
        shift_word(x.commit.ahead[j], d);
      end;
    end;
    for i := 0 to CMD_DEPTH-1 do
      if i < x.command_count then
        if !x.commands[i].end_cmd & x.commands[i].channel = c then
          x.commands[i].sn := distance(d, x.commands[i].sn);
        end;
      end;
    end;
  end;
end;

-- A stale fetch returns nothing, so its contents are dropped
procedure stale_fetches(var x: State);
begin
  for i := 0 to PIPE-1 do
    if x.fetches[i].valid then
      x.fetches[i].live := false;
      undefine x.fetches[i].from;
      undefine x.fetches[i].bound;
      undefine x.fetches[i].words;
    end;
  end;
end;

-- Order of the channels for a grant, from the committed state: round one
-- takes channels whose grown bucket is above 0, round two every channel
-- with data, each from the top.
procedure restart(var n: State; x: State);
var first: -1..CHANNELS-1;
    round1: boolean;
begin
  first := -1;
  round1 := false;
  for c: Channel do
    n.round2_mask[c] := staged(x, c) > 0;
    n.prod_mask[c] := staged(x, c) > 0 & grown(x.context[c].bj) > 0;
    if n.prod_mask[c] & first < 0 then
      first := c;
      round1 := true;
    end;
  end;
  if first < 0 then
    for c: Channel do
      n.prod_mask[c] := n.round2_mask[c];
      if n.prod_mask[c] & first < 0 then
        first := c;
      end;
    end;
  end;
  n.prod_round2 := !round1;
  n.armed_any := first >= 0;
  clear_next(n.next);
  if first >= 0 then
    n.prod_mask[first] := false;
    n.next.valid := true;
    n.next.channel := first;
    n.next.round2 := !round1;
  end;
  for c: Channel do
    n.emptied[c] := false;
  end;
  n.rearm := false;
  undefine n.rearm_wait;
end;

startstate
  reset_state(s);
end;

-- One rule firing is one clock edge. The cycle rule's parameters are the
-- inputs of that cycle: a PDU published by ingress (channel and length),
-- the assembler finishing its oldest command, and a grant arriving. A core
-- reset is an edge of its own. It empties everything but the RAM, whose
-- words the model marks unwritten, so that no descriptor is read before it
-- is published again.
rule "core reset"
  true
==>
var n: State;
begin
  n := s;
  reset_state(n);
  if PLANT = 3 & s.tables.stage > 0 then
    n.tables.stage := s.tables.stage;
    n.tables.channel := s.tables.channel;
    n.tables.head := 0;
    n.tables.from := s.tables.from;
    n.tables.bound := s.tables.bound;
    n.tables.committed := 0;
    n.tables.words := s.tables.words;
    for j := 0 to ROW-1 do
      if !isundefined(n.tables.words[j].sn) then
        n.tables.words[j].sn := -1;
      end;
    end;
  end;
  s := n;
end;

ruleset pub: PubChoice; done: boolean; grant: boolean do
rule "cycle"
  (!done | s.command_count > 0)
  & (!grant | s.grants < GRANT_DEPTH)
  & (pub = 0 | credit(s, pub_channel(pub), pub_length(pub)))
==>
var n: State;
    c: Channel;
    len: Length;
    w: Word;
    cur: Word;
    tail: Pointer;
    cmd: Command;
    v: Visit;
    f: Fetch;
    ahead: array [0..WINDOW-1] of Word;
    known_kept: Position;
    count: 0..SLOTS;
    k: 0..AHEAD;
    rp: Position;
    room: 1..ROW;
    r: Bytes;
    rest: Length;
    total: 0..2*MAX_LEN;
    after_bj: Bucket;
    write: boolean;
    read_present: boolean;
    accept: boolean;
    fetch_valid: boolean;
    fetch_to: Position;
    table_wanted: boolean;
    table_present: boolean;
    pub_visit: boolean;
    pub_slot: boolean;
    pub_direct: boolean;
    arrive: boolean;
    push_ready: boolean;
    pushed: boolean;
    promote: boolean;
    start: boolean;
    decide: boolean;
    fits: boolean;
    take: boolean;
    cut: boolean;
    stop: boolean;
    more: boolean;
    bj_left: boolean;
    cont_ok: boolean;
    cont_in: boolean;
    stay: boolean;
    leave: boolean;
    switch_in: boolean;
    empties: boolean;
    nothing_more: boolean;
    nothing_left: boolean;
    finish_exit: boolean;
    hand_off: boolean;
    hazard: boolean;
    load: boolean;
    slot_pop: boolean;
    commit_hit: boolean;
    table_hit: boolean;
    go: boolean;
    any_need: boolean;
begin
  n := s;
  v := s.visit;

  ------------------------------------------------------------------------
  -- this cycle's signals

  pub_visit := s.pub.valid & v.active & s.pub.channel = v.channel;
  pub_slot := s.pub.valid & s.slot.full & s.pub.channel = s.slot.channel;
  arrive := v.active & s.fetches[PIPE-1].valid & s.fetches[PIPE-1].live;
  if arrive then
    f := s.fetches[PIPE-1];
  end;

  -- A publish goes into the window when the window holds every staged
  -- length and no fetch is under way.
  pub_direct := false;
  if pub_visit then
    pub_direct := (v.known = v.staged | PLANT = 9) & v.fetch_pos = v.staged
                  & v.fetch_pos - v.taken < WINDOW;
  end;

  -- grant start and the decision
  promote := s.state != Finish & !v.active & s.slot.full & s.slot.staged > 0;
  start := s.grants > 0 & s.state = Idle & !s.rearm
           & (!s.armed_any | (v.active & v.cur_valid))
           & s.command_count < CMD_DEPTH;
  if s.state = Idle then
    r := GRANT_BYTES;
  else
    r := s.remaining;
  end;
  decide := (start | s.state = Run) & v.active & v.cur_valid & s.command_count < CMD_DEPTH;
  fits := false;
  cut := false;
  if decide then
    cur := v.window[0];
    assert cur.sn = next_pointer(v.head, v.taken) "trimmer decides on a wrong or unpublished descriptor";
    rest := cur.len - v.so;
    total := header(v.so) + rest;
    fits := total <= r;
    cut := !fits & r >= header(v.so) + 1;
  end;
  take := decide & fits;

  nothing_left := (!s.slot.full | s.slot.staged = 0)
                  & (!s.next.valid | s.emptied[s.next.channel])
                  & s.prod_round2;
  for x: Channel do
    if s.prod_mask[x] & !s.emptied[x] then
      nothing_left := false;
    end;
  end;
  stop := (decide & !fits & !cut)
          | ((start | s.state = Run) & !v.active & nothing_left & s.command_count < CMD_DEPTH);

  more := false;
  bj_left := false;
  cont_ok := false;
  if take then
    more := v.staged - v.taken > 1;
    after_bj := bucket_sub(v.bj, total);
    bj_left := after_bj > 0;
    cont_ok := s.next.valid & s.next.channel = v.channel & s.next.round2 & !v.round2 & !s.slot.full;
  end;
  stay := take & more & (v.round2 | bj_left | cont_ok);
  cont_in := take & more & !v.round2 & !bj_left & cont_ok;
  leave := take & !stay;
  switch_in := (leave & s.slot.full & s.slot.staged > 0) | promote;
  empties := leave & !more;

  nothing_more := false;
  if leave then
    nothing_more := (!s.slot.full | s.slot.staged = 0)
                    & (!s.next.valid | s.emptied[s.next.channel] | (empties & s.next.channel = v.channel))
                    & s.prod_round2;
    for x: Channel do
      if s.prod_mask[x] & !s.emptied[x] & !(empties & x = v.channel) then
        nothing_more := false;
      end;
    end;
  end;

  finish_exit := s.state = Finish & (!s.end_pending | s.command_count < CMD_DEPTH);
  hand_off := leave | (finish_exit & v.active);

  -- the command of this cycle
  undefine cmd;
  if take | cut then
    cmd.end_cmd := false;
    cmd.channel := v.channel;
    cmd.sn := cur.sn;
    cmd.so := v.so;
    cmd.len := cur.len;
    if take then
      cmd.bytes := rest;
      cmd.release := true;
    else
      cmd.bytes := r - header(v.so);
      cmd.release := false;
    end;
  elsif stop | (s.state = Finish & s.end_pending & s.command_count < CMD_DEPTH) then
    cmd.end_cmd := true;
  end;

  -- descriptor read port: the trimmer's fetch first, then the table's
  fetch_valid := false;
  if v.active then
    if v.fetch_pos < v.staged then
      room := row_room(v.head, v.fetch_pos);
      fetch_valid := v.fetch_pos - v.taken + room <= WINDOW;
      if v.fetch_pos + room <= v.staged then
        fetch_to := v.fetch_pos + room;
      else
        fetch_to := v.staged;
      end;
    end;
  end;
  table_wanted := false;
  table_present := false;
  if s.tables.req then
    c := s.tables.channel;
    if PLANT = 8 then
      if !isundefined(s.tables.live_staged) then
        table_wanted := s.context[c].table_count < SLOTS & s.tables.live_staged > s.context[c].table_count;
        table_present := table_wanted;
      end;
    elsif s.tables.calm = 3 then
      table_wanted := s.context[c].table_count < SLOTS & s.tables.staged > s.context[c].table_count;
      table_present := table_wanted;
    end;
  end;
  read_present := fetch_valid | table_present;
  accept := !s.held.valid | PLANT = 4;

  -- decision queue: the next position to read, from the window or from a
  -- return of this cycle
  push_ready := false;
  pushed := false;
  if v.active then
    rp := read_pos(v);
    push_ready := (v.known > rp | (arrive & rp < f.bound)) & !(rp = 0 & v.so != 0);
  end;

  -- lengths for the hand-off, with a return or a direct publish of this cycle
  if hand_off then
    known_kept := v.known;
    ahead := v.window;
    if arrive then
      known_kept := f.bound;
      if PLANT != 6 then
        for j := 0 to WINDOW-1 do
          if v.taken + j >= f.from & v.taken + j < f.bound then
            ahead[j] := f.words[v.taken + j - f.from];
          end;
        end;
      end;
    elsif pub_direct then
      known_kept := v.known + 1;
      ahead[v.staged - v.taken] := s.pub.word;
    end;
  end;

  ------------------------------------------------------------------------
  -- assembler and encoder

  if done then
    if !s.commands[0].end_cmd then
      c := s.commands[0].channel;
      assert s.commands[0].sn = s.context[c].expect_sn & s.commands[0].so = s.context[c].expect_so
        "subPDU out of order";
      if s.commands[0].release then
        assert s.commands[0].so + s.commands[0].bytes = s.commands[0].len "PDU ends short of its length";
        n.context[c].expect_sn := next_pointer(s.context[c].expect_sn, 1);
        n.context[c].expect_so := 0;
        n.context[c].released_lines := (s.context[c].released_lines + lines_of(s.commands[0].len)) % (2*LINES);
        n.context[c].released := next_pointer(s.context[c].released, 1);
      else
        assert s.commands[0].so + s.commands[0].bytes < s.commands[0].len "segment reaches the end of its PDU";
        n.context[c].expect_so := s.commands[0].so + s.commands[0].bytes;
      end;
    end;
    for i := 0 to CMD_DEPTH-2 do
      if i + 1 < s.command_count then
        n.commands[i] := s.commands[i+1];
      end;
    end;
    n.command_count := s.command_count - 1;
    undefine n.commands[n.command_count];
  end;
  if !isundefined(cmd.end_cmd) then
    n.commands[n.command_count] := cmd;
    n.command_count := n.command_count + 1;
  end;


  if grant then
    n.grants := n.grants + 1;
  end;
  if start then
    n.grants := n.grants - 1;
  end;

  ------------------------------------------------------------------------
  -- ingress publishes a PDU and presents its descriptor write

  undefine n.pub;
  n.pub.valid := false;
  write := pub > 0;
  if write then
    c := pub_channel(pub);
    len := pub_length(pub);
    tail := s.context[c].published;
    if s.pub.valid & s.pub.channel = c then
      tail := next_pointer(tail, 1);
    end;
    assert line_diff(s.context[c].alloc_lines, s.context[c].released_lines) + lines_of(len) <= LINES
      & distance(s.context[c].released, tail) < DESCS
      "PDU sent within its credit is dropped";
    w.sn := tail;
    w.len := len;
    n.pub.valid := true;
    n.pub.channel := c;
    n.pub.word := w;
    n.context[c].alloc_lines := (s.context[c].alloc_lines + lines_of(len)) % (2*LINES);
    n.context[c].sent_lines := (s.context[c].sent_lines + lines_of(len)) % (2*LINES);
  end;

  -- descriptor RAM: a held write goes first and refuses the read; a read
  -- goes ahead of a new write, which is held for a cycle
  undefine n.held;
  n.held.valid := false;
  if s.held.valid then
    if PLANT = 4 & read_present & !write then
      n.held := s.held;
    else
      n.descs[place(s.held.channel, s.held.index)] := s.held.word;
    end;
  end;
  if write then
    if (s.held.valid & PLANT != 4) | read_present then
      n.held.valid := true;
      n.held.channel := c;
      n.held.index := tail;
      n.held.word := w;
    else
      n.descs[place(c, tail)] := w;
    end;
  end;

  ------------------------------------------------------------------------
  -- status: the hand-off becomes the commit of the next cycle

  commit_hit := s.commit.valid & s.tables.busy & s.commit.channel = s.tables.channel;
  table_hit := s.tables.stage = PIPE & !commit_hit;
  undefine n.commit;
  n.commit.valid := false;
  if hand_off then
    n.commit.valid := true;
    n.commit.channel := v.channel;
    n.commit.moved := leave;
    if leave then
      n.commit.taken := v.taken + 1;
      n.commit.so := 0;
      n.commit.bj := after_bj;
    elsif s.cut_done then
      n.commit.taken := v.taken;
      n.commit.so := v.so + s.cut_bytes;
      n.commit.bj := bucket_sub(v.bj, header(v.so) + s.cut_bytes);
    else
      n.commit.taken := v.taken;
      n.commit.so := v.so;
      n.commit.bj := v.bj;
    end;
    if known_kept - v.taken < AHEAD then
      n.commit.ahead_count := known_kept - v.taken;
    else
      n.commit.ahead_count := AHEAD;
    end;
    for j := 0 to AHEAD-1 do
      if j < n.commit.ahead_count then
        n.commit.ahead[j] := ahead[j];
      end;
    end;
  end;

  ------------------------------------------------------------------------
  -- context: a table row returned, the commit, and the publish

  if s.tables.stage = PIPE then
    c := s.tables.channel;
    assert s.tables.busy "table row returned with no read outstanding";
    if table_hit then
      if s.tables.bound > s.tables.committed then
        n.context[c].table_count := s.tables.bound - s.tables.committed;
      else
        n.context[c].table_count := 0;
      end;
      for p := 0 to SLOTS-1 do
        if p >= s.tables.from & p >= s.tables.committed & p < s.tables.bound then
          n.context[c].table[next_pointer(s.tables.head, p) % SLOTS] := s.tables.words[p - s.tables.from];
        end;
      end;
    end;
  end;

  if s.commit.valid then
    c := s.commit.channel;
    n.context[c].head := next_pointer(s.context[c].head, s.commit.taken);
    n.context[c].so := s.commit.so;
    n.context[c].bj := s.commit.bj;
    if s.commit.taken >= s.context[c].table_count then
      count := 0;
    else
      count := s.context[c].table_count - s.commit.taken;
    end;
    k := s.commit.ahead_count;
    if s.commit.moved & k > 0 & PLANT != 5 then
      k := k - 1;
    end;
    if k > SLOTS then
      k := SLOTS;
    end;
    if k > count then
      assert REACH != 5 "reached: the table takes a hand-back";
      n.context[c].table_count := k;
      for j := 0 to SLOTS-1 do
        if j < k then
          if s.commit.moved & PLANT != 5 then
            n.context[c].table[next_pointer(n.context[c].head, j) % SLOTS] := s.commit.ahead[j + 1];
          else
            n.context[c].table[next_pointer(n.context[c].head, j) % SLOTS] := s.commit.ahead[j];
          end;
        end;
      end;
    else
      n.context[c].table_count := count;
    end;
  end;
  if start then
    for x: Channel do
      if !(s.commit.valid & s.commit.channel = x) then
        n.context[x].bj := grown(s.context[x].bj);
      end;
    end;
  end;

  -- A publish goes straight into the table when every staged PDU is in it
  -- and no table fetch is under way for the channel.
  if s.pub.valid then
    c := s.pub.channel;
    n.context[c].published := next_pointer(s.context[c].published, 1);
    if staged(s, c) = s.context[c].table_count & s.context[c].table_count < SLOTS
       & !(s.tables.busy & s.tables.channel = c)
       & !(table_hit & s.tables.channel = c)
       & !commit_pending(s, c) then
      n.context[c].table[s.context[c].published % SLOTS] := s.pub.word;
      n.context[c].table_count := s.context[c].table_count + 1;
    end;
  end;

  for x: Channel do
    for j := 0 to SLOTS-1 do
      if j >= n.context[x].table_count then
        undefine n.context[x].table[next_pointer(n.context[x].head, j) % SLOTS];
      end;
    end;
  end;

  ------------------------------------------------------------------------
  -- table fetch engine: need, pick, request, calm cycles, issue, return

  any_need := false;
  for x: Channel do
    if s.tables.need[x] then
      any_need := true;
    end;
  end;
  go := !s.tables.busy & s.tables.pick_valid;
  for x: Channel do
    n.tables.need[x] := s.context[x].table_count < SLOTS & staged(s, x) > s.context[x].table_count
                        & !(s.tables.busy & s.tables.channel = x);
  end;
  n.tables.pick_valid := !s.tables.busy & !go & any_need;
  undefine n.tables.pick;
  if any_need then
    for x := CHANNELS-1 to 0 by -1 do
      if s.tables.need[x] then
        n.tables.pick := x;
      end;
    end;
    for x := CHANNELS-1 to 0 by -1 do
      if s.tables.need[x] & x > s.tables.last then
        n.tables.pick := x;
      end;
    end;
  end;

  if go then
    n.tables.busy := true;
    n.tables.req := true;
    n.tables.channel := s.tables.pick;
    n.tables.last := s.tables.pick;
    n.tables.calm := 0;
    undefine n.tables.live_staged;
    undefine n.tables.staged;
  elsif s.tables.req then
    c := s.tables.channel;
    n.tables.live_staged := staged(s, c);
    if isundefined(s.tables.live_staged) then
      undefine n.tables.staged;
    else
      n.tables.staged := s.tables.live_staged;
    end;
    if s.commit.valid & s.commit.channel = c then
      n.tables.calm := 0;
    elsif s.tables.calm < 3 then
      n.tables.calm := s.tables.calm + 1;
    end;
    if s.tables.calm = 3 & !table_wanted & PLANT != 8 then
      -- the channel needs no fetch any more
      n.tables.busy := false;
      n.tables.req := false;
      undefine n.tables.channel;
      undefine n.tables.live_staged;
      undefine n.tables.staged;
      undefine n.tables.calm;
    elsif table_present & !fetch_valid & accept then
      n.tables.req := false;
      undefine n.tables.live_staged;
      undefine n.tables.staged;
      undefine n.tables.calm;
      n.tables.stage := 1;
      n.tables.head := s.context[c].head;
      n.tables.from := s.context[c].table_count;
      room := row_room(s.context[c].head, s.context[c].table_count);
      count := SLOTS;
      if s.context[c].table_count + room < SLOTS then
        count := s.context[c].table_count + room;
      end;
      if PLANT = 8 then
        if s.tables.live_staged < count then
          count := s.tables.live_staged;
        end;
      elsif s.tables.staged < count then
        count := s.tables.staged;
      end;
      n.tables.bound := count;
      n.tables.committed := 0;
      if s.commit.valid & s.commit.channel = c & PLANT != 7 then
        if s.commit.taken >= SLOTS then
          n.tables.committed := SLOTS;
        else
          n.tables.committed := s.commit.taken;
        end;
      end;
      for j := 0 to ROW-1 do
        if s.context[c].table_count + j < count then
          n.tables.words[j] := sample(s, c, s.context[c].head, s.context[c].table_count + j);
        end;
      end;
    end;
  elsif s.tables.stage = PIPE then
    n.tables.stage := 0;
    n.tables.busy := false;
    undefine n.tables.channel;
    undefine n.tables.head;
    undefine n.tables.from;
    undefine n.tables.bound;
    undefine n.tables.committed;
    undefine n.tables.words;
  elsif s.tables.stage > 0 then
    n.tables.stage := s.tables.stage + 1;
    if commit_hit & PLANT != 7 then
      if s.tables.committed + s.commit.taken >= SLOTS then
        n.tables.committed := SLOTS;
      else
        n.tables.committed := s.tables.committed + s.commit.taken;
      end;
    end;
  end;

  ------------------------------------------------------------------------
  -- trimmer fetches: three stages to the return

  for i := PIPE-1 to 1 by -1 do
    n.fetches[i] := s.fetches[i-1];
  end;
  clear_fetch(n.fetches[0]);
  if fetch_valid & accept then
    n.fetches[0].valid := true;
    n.fetches[0].live := true;
    n.fetches[0].from := v.fetch_pos;
    n.fetches[0].bound := fetch_to;
    if PLANT = 2 then
      n.fetches[0].bound := v.fetch_pos + row_room(v.head, v.fetch_pos);
    end;
    for j := 0 to ROW-1 do
      if v.fetch_pos + j < n.fetches[0].bound then
        n.fetches[0].words[j] := sample(s, v.channel, v.head, v.fetch_pos + j);
      end;
    end;
  end;

  ------------------------------------------------------------------------
  -- the visit: window, known lengths and the decision queue

  if v.active then
    if pub_visit then
      n.visit.staged := v.staged + 1;
    end;
    if arrive & !switch_in then
      if PLANT = 2 & f.bound > v.staged then
        f.bound := v.staged;
      end;
      n.visit.known := f.bound;
      for p := 0 to MAX_POS do
        if p >= f.from & p < f.bound then
          assert p - v.taken < WINDOW "trimmer window overrun";
          n.visit.window[p - v.taken] := f.words[p - f.from];
        end;
      end;
    elsif pub_direct then
      n.visit.known := v.known + 1;
      n.visit.window[v.staged - v.taken] := s.pub.word;
    end;
    if fetch_valid & accept then
      n.visit.fetch_pos := fetch_to;
    elsif pub_direct then
      n.visit.fetch_pos := v.fetch_pos + 1;
    end;

    if take then
      n.visit.taken := v.taken + 1;
      n.visit.so := 0;
      n.visit.bj := after_bj;
      if v.nxt_valid then
        n.visit.cur_valid := true;
        n.visit.nxt_valid := push_ready;
      else
        n.visit.cur_valid := push_ready;
      end;
      pushed := push_ready;
      for j := 0 to WINDOW-2 do
        n.visit.window[j] := n.visit.window[j+1];
      end;
      undefine n.visit.window[WINDOW-1];
      if cont_in then
        n.visit.round2 := true;
      end;
    elsif !v.cur_valid then
      if v.taken = 0 & v.known > 0 & v.so != 0 then
        n.visit.cur_valid := true;
        pushed := true;
      elsif push_ready & !(v.taken = 0 & v.so != 0) then
        n.visit.cur_valid := true;
        pushed := true;
      end;
    elsif !v.nxt_valid & push_ready then
      n.visit.nxt_valid := true;
      pushed := true;
    end;
  end;

  ------------------------------------------------------------------------
  -- channel order: emptied channels, the producer and the channel read

  if empties then
    n.emptied[v.channel] := true;
    n.round2_mask[v.channel] := false;
    if s.prod_round2 then
      n.prod_mask[v.channel] := false;
    end;
  end;

  -- A channel is read only after its last commit has applied, and never
  -- while it is visited or already read.
  hazard := false;
  if s.next.valid then
    hazard := (v.active & s.next.channel = v.channel)
              | (s.slot.full & s.next.channel = s.slot.channel)
              | (commit_pending(s, s.next.channel) & PLANT != 1);
  end;
  load := s.next.valid & !s.emptied[s.next.channel] & !hazard;
  slot_pop := switch_in | (s.slot.full & s.slot.staged = 0);
  if load & s.slot.full & !slot_pop then
    -- With two channels a second read waits behind the first only at the
    -- end of a grant, which drops it.
    assert s.state = Finish "second read slot needed";
    load := false;
  end;

  if slot_pop then
    clear_read(n.slot);
  elsif s.slot.full then
    if s.slot.so != 0 then
      n.slot.ready := true;
    end;
    if pub_slot then
      n.slot.staged := s.slot.staged + 1;
    end;
  end;
  if load then
    c := s.next.channel;
    n.slot.full := true;
    n.slot.channel := c;
    n.slot.round2 := s.next.round2;
    if s.context[c].so != 0 then
      n.slot.ready := false;
    end;
    n.slot.staged := staged(s, c);
    if s.pub.valid & s.pub.channel = c then
      n.slot.staged := n.slot.staged + 1;
    end;
    n.slot.table_count := s.context[c].table_count;
    n.slot.table := s.context[c].table;
    n.slot.head := s.context[c].head;
    n.slot.so := s.context[c].so;
    -- Bj grows at the start of a grant; a read made before it grows here
    if s.state = Idle then
      n.slot.bj := grown(s.context[c].bj);
    else
      n.slot.bj := s.context[c].bj;
    end;
  end;

  if load | (s.next.valid & s.emptied[s.next.channel]) | cont_in then
    clear_next(n.next);
  end;
  if !n.next.valid then
    for x := CHANNELS-1 to 0 by -1 do
      if n.prod_mask[x] then
        n.next.valid := true;
        n.next.channel := x;
        n.next.round2 := s.prod_round2;
      end;
    end;
    if n.next.valid then
      n.prod_mask[n.next.channel] := false;
    elsif !s.prod_round2 then
      n.prod_round2 := true;
      for x: Channel do
        n.prod_mask[x] := n.round2_mask[x] & !n.emptied[x];
      end;
    end;
  end;

  -- entry and leaving
  if switch_in then
    stale_fetches(n);
    clear_visit(n.visit);
    n.visit.active := true;
    n.visit.channel := s.slot.channel;
    n.visit.round2 := s.slot.round2;
    n.visit.head := s.slot.head;
    n.visit.so := s.slot.so;
    n.visit.bj := s.slot.bj;
    n.visit.staged := s.slot.staged;
    if pub_slot then
      n.visit.staged := s.slot.staged + 1;
    end;
    n.visit.taken := 0;
    n.visit.known := s.slot.table_count;
    n.visit.fetch_pos := s.slot.table_count;
    for j := 0 to SLOTS-1 do
      if j < s.slot.table_count then
        n.visit.window[j] := s.slot.table[next_pointer(s.slot.head, j) % SLOTS];
      end;
    end;
    n.visit.cur_valid := s.slot.table_count > 0 & (s.slot.so = 0 | s.slot.ready);
    n.visit.nxt_valid := s.slot.table_count > 1;
  elsif leave then
    stale_fetches(n);
    clear_visit(n.visit);
  end;

  ------------------------------------------------------------------------
  -- grant control

  if start then
    n.remaining := GRANT_BYTES;
    undefine n.armed_any;
  end;
  if take then
    n.remaining := r - total;
  end;
  if cut then
    n.cut_done := true;
    n.cut_bytes := r - header(v.so);
  end;
  if cut | (leave & !switch_in & nothing_more) then
    n.end_pending := true;
  elsif stop then
    n.end_pending := false;
  elsif s.state = Finish & s.command_count < CMD_DEPTH then
    n.end_pending := false;
  end;

  if s.state = Idle then
    if start & (stop | cut | (leave & !switch_in & nothing_more)) then
      n.state := Finish;
    elsif start then
      n.state := Run;
    end;
  elsif s.state = Run then
    if stop | cut | (leave & !switch_in & nothing_more) then
      n.state := Finish;
    end;
  elsif finish_exit then
    n.state := Idle;
  end;

  if finish_exit then
    stale_fetches(n);
    clear_visit(n.visit);
    clear_read(n.slot);
    clear_next(n.next);
    for x: Channel do
      n.prod_mask[x] := false;
      n.round2_mask[x] := false;
      n.emptied[x] := false;
    end;
    n.prod_round2 := true;
    n.cut_done := false;
    undefine n.cut_bytes;
    undefine n.remaining;
    n.rearm := true;
    n.rearm_wait := REARM;
    undefine n.armed_any;
  elsif s.state = Idle & s.rearm then
    if s.rearm_wait > 0 then
      n.rearm_wait := s.rearm_wait - 1;
    else
      -- the channel order restarts from the committed state
      stale_fetches(n);
      clear_visit(n.visit);
      clear_read(n.slot);
      restart(n, s);
    end;
  end;
  -- situations for model-reach
  assert !(REACH = 2 & pub_direct) "reached: a direct publish";
  assert !(REACH = 3 & s.fetches[PIPE-1].valid & !s.fetches[PIPE-1].live) "reached: a stale trimmer return";
  assert !(REACH = 4 & table_hit & s.tables.committed > 0) "reached: a table row meets a commit in flight";
  assert !(REACH = 6 & s.held.valid & read_present) "reached: a held write refuses a read";
  assert !(REACH = 7 & s.fetches[0].valid & s.fetches[1].valid & s.fetches[2].valid)
    "reached: three trimmer fetches in flight";
  assert !(REACH = 8 & pushed & arrive & v.known <= read_pos(v)) "reached: the queue filled from a returning row";
  assert !(REACH = 9 & hand_off & arrive) "reached: a hand-off with a return of its cycle";
  assert !(REACH = 10 & hand_off & pub_direct) "reached: a hand-off with a direct publish of its cycle";
  assert !(REACH = 11 & s.tables.stage = PIPE & commit_hit) "reached: a table row dropped at a commit edge";
  assert !(REACH = 12 & s.tables.req & s.tables.calm = 3 & !table_wanted) "reached: a table request dropped";
  assert !(REACH = 13 & s.next.valid & commit_pending(s, s.next.channel)) "reached: a read held by a pending commit";
  assert !(REACH = 14 & cont_in) "reached: a visit goes on into round two";
  assert !(REACH = 15 & v.active & !v.cur_valid & v.taken = 0 & v.known > 0 & v.so != 0)
    "reached: a cut head PDU formed after entry";
  assert !(REACH = 16 & cut) "reached: a cut";
  assert !(REACH = 17 & stop & v.active) "reached: a stop within a visit";

  -- A step is a command, a fetch issued, a channel read or entered, a
  -- length into the decision queue, or the restart of the channel order.
  if (s.state = Idle & s.grants = 0) | s.command_count = CMD_DEPTH
     | !isundefined(cmd.end_cmd) | finish_exit | (fetch_valid & accept)
     | load | switch_in | pushed | (s.state = Idle & s.rearm) then
    n.waiting := 0;
  else
    n.waiting := s.waiting + 1;
  end;

  normalize(n);
  s := n;
end;
end;

-- properties

invariant "ring overflows"
  forall c: Channel do
    line_diff(s.context[c].alloc_lines, s.context[c].released_lines) <= LINES
    & distance(s.context[c].released, s.context[c].published) <= DESCS
  end;

-- Slots of PDUs that the trimmer has taken but not yet committed may hold
-- a reused descriptor, because nothing reads them before the commit drops
-- them. Every slot from the trimmer head on must hold its own PDU.
invariant "table slot holds a wrong PDU"
  forall c: Channel do
    forall i: 0..SLOTS-1 do
      (i < s.context[c].table_count
       & !(s.visit.active & s.visit.channel = c & i < s.visit.taken)
       & !(s.commit.valid & s.commit.channel = c & i < s.commit.taken))
      -> (!isundefined(s.context[c].table[next_pointer(s.context[c].head, i) % SLOTS].sn)
          & s.context[c].table[next_pointer(s.context[c].head, i) % SLOTS].sn
            = next_pointer(s.context[c].head, i))
    end
  end;

invariant "trimmer window holds a wrong PDU"
  s.visit.active
  -> forall j: 0..WINDOW-1 do
       s.visit.taken + j < s.visit.known
       -> (!isundefined(s.visit.window[j].sn)
           & s.visit.window[j].sn = next_pointer(s.visit.head, s.visit.taken + j))
     end;

invariant "reached: a table slot below the trimmer head holds a reused descriptor"
  REACH != 1
  | forall c: Channel do
      forall i: 0..SLOTS-1 do
        (i < s.context[c].table_count
         & !isundefined(s.context[c].table[next_pointer(s.context[c].head, i) % SLOTS].sn))
        -> s.context[c].table[next_pointer(s.context[c].head, i) % SLOTS].sn
           = next_pointer(s.context[c].head, i)
      end
    end;

invariant "grant makes no progress"
  s.waiting <= WAIT_LIMIT;
