-- Cycle model of the trimmer, status and descriptor fetch for two channels

const
  CHANNELS: 2;
  LINES: 3;
  DESCS: 2;
  SLOTS: 2;
  LINE_BYTES: 2;
  MAX_LEN: 3;
  GRANT_BYTES: 4;
  MAX_GRANT: GRANT_BYTES;
  BJ_MIN: -1;
  BUCKET: 1;
  PBR: 1;
  GRANT_DEPTH: 2;
  CMD_DEPTH: 2;

  -- Planted faults. 0 is the design, and each other value drops one rule.
  --   1 enters a channel in round two while its commit is pending
  --   2 starts a grant before the last commit and first choice settle
  --   3 judges fetch validity when the data returns
  --   4 leaves the fetch valid bits out of the core reset
  PLANT: 0;

  -- A grant must make progress within this many cycles whenever the
  -- assembler has room for its commands.
  WAIT_LIMIT: 8;

type
  Channel: 0..CHANNELS-1;
  Pointer: 0..2*DESCS-1;
  Position: 0..CHANNELS*DESCS-1;
  Count: 0..DESCS;
  Length: 1..MAX_LEN;
  Offset: 0..MAX_LEN-1;
  LineTotal: 0..2*LINES-1;
  Bytes: 0..MAX_GRANT;
  Bucket: BJ_MIN..BUCKET;

  -- An sn of -1 marks a word that no PDU has written.
  Word: record
    sn: -1..2*DESCS-1;
    len: Length;
  end;

  RamOp: enum { RamIdle, RamWrite, RamTableRead, RamTrimRead };
  RamStage: record
    op: RamOp;
    channel: Channel;
    index: Pointer;
    limit: Pointer;
    word: Word;
    words: array [0..SLOTS-1] of Word;
  end;

  Context: record
    published: Pointer;
    head: Pointer;
    so: Offset;
    bj: Bucket;
    ra: array [0..SLOTS-1] of Word;
    ra_count: 0..SLOTS;
    table_fetch: boolean;
    alloc_lines: LineTotal;
    released_lines: LineTotal;
    released: Pointer;
    sent_lines: LineTotal;
    seen_lines: LineTotal;
    seen_descs: Pointer;
    expect_sn: Pointer;
    expect_so: Offset;
  end;

  Command: record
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
    taken: Count;
    so: Offset;
    bj: Bucket;
  end;

  FetchState: enum { FetchNone, FetchLive, FetchStale };

  Trimmer: record
    active: boolean;
    remaining: Bytes;
    round: 1..2;
    visiting: boolean;
    channel: Channel;
    taken: Count;
    so: Offset;
    bj: Bucket;
    boundary: 0..SLOTS;
    queue: array [0..SLOTS-1] of Word;
    queue_index: Pointer;
    queue_count: 0..SLOTS;
    fetch: FetchState;
  end;

  State: record
    context: array [Channel] of Context;
    descs: array [Position] of Word;
    ram1: RamStage;
    ram2: RamStage;
    ram3: RamStage;
    grants: array [0..GRANT_DEPTH-1] of Bytes;
    grant_count: 0..GRANT_DEPTH;
    first_choice: -1..CHANNELS-1;
    first_fresh: boolean;
    trim: Trimmer;
    commit: Commit;
    commands: array [0..CMD_DEPTH-1] of Command;
    command_count: 0..CMD_DEPTH;
    release_valid: boolean;
    release_channel: Channel;
    release_lines: 1..2;
    waiting: 0..WAIT_LIMIT+1;
  end;

  PubChoice: 0..CHANNELS*2;


var
  s: State;

-- arithmetic

function lines_of(len: Length): 1..2;
begin
  return (len + LINE_BYTES - 1) / LINE_BYTES;
end;

function next_pointer(p: Pointer; n: Count): Pointer;
begin
  return (p + n) % (2*DESCS);
end;

function distance(a: Pointer; b: Pointer): 0..2*DESCS-1;
begin
  return (b - a + 2*DESCS) % (2*DESCS);
end;

function line_diff(a: LineTotal; b: LineTotal): LineTotal;
begin
  return (a - b + 2*LINES) % (2*LINES);
end;

function position(c: Channel; p: Pointer): Position;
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

function has_data(x: State; c: Channel): boolean;
begin
  return x.context[c].published != x.context[c].head;
end;

function commit_pending(x: State; c: Channel): boolean;
begin
  return x.commit.valid & x.commit.channel = c;
end;

function visiting(x: State; c: Channel): boolean;
begin
  return x.trim.active & x.trim.visiting & x.trim.channel = c;
end;

function fill_allowed(x: State; c: Channel): boolean;
begin
  return !commit_pending(x, c) & !visiting(x, c);
end;

-- Channel 0 has the higher priority. Round one takes channels with Bj above
-- 0, round two every channel with data, each from the top.
function choose(x: State; round: 1..2; after: -1..CHANNELS-1): -1..CHANNELS-1;
begin
  for c: Channel do
    if c > after & has_data(x, c) & (round = 2 | x.context[c].bj > 0) then
      return c;
    end;
  end;
  return -1;
end;

function first_choice(x: State): -1..CHANNELS-1;
begin
  for c: Channel do
    if has_data(x, c) & grown(x.context[c].bj) > 0 then
      return c;
    end;
  end;
  for c: Channel do
    if has_data(x, c) then
      return c;
    end;
  end;
  return -1;
end;

procedure clear_ram(var r: RamStage);
begin
  r.op := RamIdle;
  undefine r.channel;
  undefine r.index;
  undefine r.limit;
  undefine r.word;
  undefine r.words;
end;

procedure clear_trimmer(var t: Trimmer);
begin
  undefine t;
  t.active := false;
  t.visiting := false;
  t.queue_count := 0;
  t.fetch := FetchNone;
end;

-- A trimmer fetch can still be in flight when the grant ends, so its state
-- outlives the grant.
procedure end_trim(var t: Trimmer);
var f: FetchState;
begin
  f := t.fetch;
  clear_trimmer(t);
  t.fetch := f;
end;

procedure clear_visit(var t: Trimmer);
begin
  t.visiting := false;
  undefine t.taken;
  undefine t.so;
  undefine t.bj;
  undefine t.boundary;
  t.queue_count := 0;
  undefine t.queue;
  undefine t.queue_index;
  if t.fetch = FetchLive then
    t.fetch := FetchStale;
  end;
end;

procedure reset_state(var x: State; keep_fetch: boolean);
var r3: RamStage;
begin
  r3 := x.ram3;
  for c: Channel do
    undefine x.context[c];
    x.context[c].published := 0;
    x.context[c].head := 0;
    x.context[c].so := 0;
    x.context[c].bj := 0;
    x.context[c].ra_count := 0;
    x.context[c].table_fetch := false;
    x.context[c].alloc_lines := 0;
    x.context[c].released_lines := 0;
    x.context[c].released := 0;
    x.context[c].sent_lines := 0;
    x.context[c].seen_lines := 0;
    x.context[c].seen_descs := 0;
    x.context[c].expect_sn := 0;
    x.context[c].expect_so := 0;
  end;
  for p: Position do
    x.descs[p].sn := -1;
    x.descs[p].len := 1;
  end;
  clear_ram(x.ram1);
  clear_ram(x.ram2);
  clear_ram(x.ram3);
  if keep_fetch & r3.op = RamTableRead then
    x.ram3 := r3;
    for j := 0 to SLOTS-1 do
      x.ram3.words[j].sn := -1;
    end;
  end;
  undefine x.grants;
  x.grant_count := 0;
  x.first_choice := -1;
  x.first_fresh := true;
  clear_trimmer(x.trim);
  undefine x.commit;
  x.commit.valid := false;
  undefine x.commands;
  x.command_count := 0;
  x.release_valid := false;
  undefine x.release_channel;
  undefine x.release_lines;
  x.waiting := 0;
end;

-- Every rule is the same under a shift of one channel's line totals, and
-- of its descriptor pointers by whole rows, so each channel's release head
-- is shifted back to the first row at the end of every cycle.

procedure shift_word(var w: Word; d: Pointer);
begin
  if w.sn >= 0 then
    w.sn := distance(d, w.sn);
  end;
end;

procedure normalize(var x: State);
var d: Pointer;
    l: LineTotal;
    old: array [Position] of Word;
begin
  old := x.descs;
  for c: Channel do
    d := x.context[c].released - x.context[c].released % SLOTS;
    l := x.context[c].released_lines;

    for i := 0 to DESCS-1 do
      x.descs[position(c, i)] := old[position(c, (i + d) % (2*DESCS))];
      shift_word(x.descs[position(c, i)], d);
    end;
    x.context[c].published := distance(d, x.context[c].published);
    x.context[c].head := distance(d, x.context[c].head);
    x.context[c].released := distance(d, x.context[c].released);
    x.context[c].seen_descs := distance(d, x.context[c].seen_descs);
    x.context[c].expect_sn := distance(d, x.context[c].expect_sn);
    for j := 0 to SLOTS-1 do
      if !isundefined(x.context[c].ra[j].sn) then
        shift_word(x.context[c].ra[j], d);
      end;
    end;
    x.context[c].alloc_lines := line_diff(x.context[c].alloc_lines, l);
    x.context[c].released_lines := 0;
    x.context[c].sent_lines := line_diff(x.context[c].sent_lines, l);
    x.context[c].seen_lines := line_diff(x.context[c].seen_lines, l);

    if x.ram1.op != RamIdle & x.ram1.channel = c then
      x.ram1.index := distance(d, x.ram1.index);
      x.ram1.limit := distance(d, x.ram1.limit);
      if x.ram1.op = RamWrite then
        shift_word(x.ram1.word, d);
      end;
    end;
    if x.ram2.op != RamIdle & x.ram2.channel = c then
      x.ram2.index := distance(d, x.ram2.index);
      x.ram2.limit := distance(d, x.ram2.limit);
      if x.ram2.op = RamWrite then
        shift_word(x.ram2.word, d);
      else
        for j := 0 to SLOTS-1 do
          shift_word(x.ram2.words[j], d);
        end;
      end;
    end;
    if x.ram3.op != RamIdle & x.ram3.channel = c then
      x.ram3.index := distance(d, x.ram3.index);
      x.ram3.limit := distance(d, x.ram3.limit);
      if x.ram3.op = RamWrite then
        shift_word(x.ram3.word, d);
      else
        for j := 0 to SLOTS-1 do
          shift_word(x.ram3.words[j], d);
        end;
      end;
    end;
    if x.trim.active & x.trim.channel = c & x.trim.queue_count > 0 then
      x.trim.queue_index := distance(d, x.trim.queue_index);
      for j := 0 to SLOTS-1 do
        if j < x.trim.queue_count then
          shift_word(x.trim.queue[j], d);
        end;
      end;
    end;
    for i := 0 to CMD_DEPTH-1 do
      if i < x.command_count then
        if x.commands[i].channel = c then
          x.commands[i].sn := distance(d, x.commands[i].sn);
        end;
      end;
    end;
  end;
end;

startstate
  reset_state(s, false);
end;

-- One rule firing is one clock edge. The rule's parameters are the inputs
-- of that cycle: a PDU published by ingress (channel and length), the
-- assembler finishing its oldest command, a grant arriving,
-- and a core reset.

ruleset pub: PubChoice; done: boolean; grant: boolean; reset: boolean do
rule "cycle"
  (!done | s.command_count > 0)
  & (!grant | s.grant_count < GRANT_DEPTH)
  & (pub = 0
     | (distance(s.context[(pub-1)/2].seen_descs, s.context[(pub-1)/2].published) < DESCS
        & line_diff(s.context[(pub-1)/2].sent_lines, s.context[(pub-1)/2].seen_lines)
          + lines_of(1 + 2 * ((pub-1) % 2)) <= LINES))
==>
var n: State;
    c: Channel;
    len: Length;
    w: Word;
    write: boolean;
    port_busy: boolean;
    cmd: Command;
    index: Pointer;
    limit: Pointer;
    have: boolean;
    rest: Length;
    h: 1..2;
    bytes: Length;
    leave: boolean;
    end_grant: boolean;
    choice: -1..CHANNELS-1;
    enter: boolean;
    stall: boolean;
    count: 0..SLOTS;
    progress: boolean;
begin
  if reset then
    n := s;
    reset_state(n, PLANT = 4);
    s := n;
  else
  n := s;

  -- descriptor RAM pipeline
  n.ram3 := s.ram2;
  n.ram2 := s.ram1;
  if s.ram1.op = RamWrite then
    n.descs[position(s.ram1.channel, s.ram1.index)] := s.ram1.word;
  elsif s.ram1.op != RamIdle then
    for j := 0 to SLOTS-1 do
      n.ram2.words[j] := s.descs[position(s.ram1.channel, s.ram1.index - s.ram1.index % SLOTS + j)];
    end;
  end;
  clear_ram(n.ram1);

  -- status applies the commit loaded at the last edge
  if s.commit.valid then
    c := s.commit.channel;
    n.context[c].head := next_pointer(s.context[c].head, s.commit.taken);
    n.context[c].so := s.commit.so;
    n.context[c].bj := s.commit.bj;
    if s.commit.taken >= s.context[c].ra_count then
      n.context[c].ra_count := 0;
    else
      n.context[c].ra_count := s.context[c].ra_count - s.commit.taken;
    end;
    for j := 0 to SLOTS-1 do
      if j >= n.context[c].ra_count then
        undefine n.context[c].ra[next_pointer(n.context[c].head, j) % SLOTS];
      end;
    end;
  end;
  undefine n.commit;
  n.commit.valid := false;

  -- release from the assembler
  if s.release_valid then
    c := s.release_channel;
    n.context[c].released_lines := (s.context[c].released_lines + s.release_lines) % (2*LINES);
    n.context[c].released := next_pointer(s.context[c].released, 1);
  end;
  n.release_valid := false;
  undefine n.release_channel;
  undefine n.release_lines;

  -- ingress publishes a PDU and writes its descriptor
  write := pub > 0;
  if write then
    c := (pub-1) / 2;
    len := 1 + 2 * ((pub-1) % 2);
    assert line_diff(s.context[c].alloc_lines, s.context[c].released_lines) + lines_of(len) <= LINES
      & distance(s.context[c].released, s.context[c].published) < DESCS
      "PDU sent within its credit is dropped";
    w.sn := s.context[c].published;
    w.len := len;
    n.ram1.op := RamWrite;
    n.ram1.channel := c;
    n.ram1.index := s.context[c].published;
    n.ram1.limit := s.context[c].published;
    n.ram1.word := w;
    n.context[c].published := next_pointer(s.context[c].published, 1);
    n.context[c].alloc_lines := (s.context[c].alloc_lines + lines_of(len)) % (2*LINES);
    n.context[c].sent_lines := (s.context[c].sent_lines + lines_of(len)) % (2*LINES);
    if fill_allowed(s, c) & !s.context[c].table_fetch & s.context[c].ra_count < SLOTS
       & distance(s.context[c].head, s.context[c].published) = s.context[c].ra_count then
      n.context[c].ra[s.context[c].published % SLOTS] := w;
      n.context[c].ra_count := s.context[c].ra_count + 1;
    end;
  end;
  port_busy := write;

  -- fetch returns, checked against the head after this edge's commit
  if s.ram3.op = RamTableRead then
    c := s.ram3.channel;
    assert s.context[c].table_fetch "table row returned with no read outstanding";
    n.context[c].table_fetch := false;
    limit := s.ram3.limit;
    if PLANT = 3 then
      limit := s.context[c].published;
    end;
    for j := 0 to SLOTS-1 do
      index := next_pointer(s.ram3.index - s.ram3.index % SLOTS, j);
      if j >= s.ram3.index % SLOTS
         & index = next_pointer(n.context[c].head, n.context[c].ra_count)
         & n.context[c].ra_count < SLOTS
         & distance(n.context[c].head, index) < distance(n.context[c].head, limit) then
        n.context[c].ra[j] := s.ram3.words[j];
        n.context[c].ra_count := n.context[c].ra_count + 1;
      end;
    end;
  end;
  if s.ram3.op = RamTrimRead then
    assert s.trim.fetch != FetchNone "trimmer row returned with no read outstanding";
    if s.trim.fetch = FetchLive then
      count := 0;
      for j := 0 to SLOTS-1 do
        index := next_pointer(s.ram3.index - s.ram3.index % SLOTS, j);
        if j >= s.ram3.index % SLOTS
           & distance(s.context[s.trim.channel].head, index)
             < distance(s.context[s.trim.channel].head, s.ram3.limit) then
          n.trim.queue[count] := s.ram3.words[j];
          count := count + 1;
        end;
      end;
      if count > 0 then
        n.trim.queue_index := s.ram3.index;
        n.trim.queue_count := count;
      end;
    end;
    n.trim.fetch := FetchNone;
  end;

  -- assembler finishes its oldest command and the encoder checks it
  if done then
    cmd := s.commands[0];
    c := cmd.channel;
    assert cmd.sn = s.context[c].expect_sn & cmd.so = s.context[c].expect_so
      "subPDU out of order";
    if cmd.release then
      assert cmd.so + cmd.bytes = cmd.len "PDU ends short of its length";
      n.context[c].expect_sn := next_pointer(s.context[c].expect_sn, 1);
      n.context[c].expect_so := 0;
      n.release_valid := true;
      n.release_channel := c;
      n.release_lines := lines_of(cmd.len);
    else
      assert cmd.so + cmd.bytes < cmd.len "segment reaches the end of its PDU";
      n.context[c].expect_so := cmd.so + cmd.bytes;
    end;
    for i := 0 to CMD_DEPTH-1 do
      if i + 1 < s.command_count then
        n.commands[i] := s.commands[i+1];
      end;
    end;
    n.command_count := s.command_count - 1;
    undefine n.commands[n.command_count];
  end;

  -- the fabric sees the released totals of the last cycle
  for x: Channel do
    n.context[x].seen_lines := s.context[x].released_lines;
    n.context[x].seen_descs := s.context[x].released;
  end;

  -- grant FIFO
  if grant then
    n.grants[n.grant_count] := GRANT_BYTES;
    n.grant_count := n.grant_count + 1;
  end;

  -- trimmer: start, choose, decide
  enter := false;
  stall := false;
  progress := !s.trim.active & s.grant_count = 0;
  if !s.trim.active then
    if s.grant_count > 0
       & ((!s.commit.valid & s.first_fresh) | PLANT = 2) then
      progress := true;
      n.trim.active := true;
      n.trim.remaining := s.grants[0];
      n.trim.round := 1;
      for i := 0 to GRANT_DEPTH-1 do
        if i + 1 < s.grant_count then
          n.grants[i] := n.grants[i+1];
        end;
      end;
      n.grant_count := n.grant_count - 1;
      undefine n.grants[n.grant_count];
      for x: Channel do
        n.context[x].bj := grown(s.context[x].bj);
      end;
      if s.first_choice >= 0 then
        enter := true;
        c := s.first_choice;
        n.trim.channel := c;
        n.trim.bj := grown(s.context[c].bj);
      else
        end_trim(n.trim);
      end;
    end;
  elsif !s.trim.visiting then
    choice := choose(s, s.trim.round, s.trim.channel);
    if choice < 0 & s.trim.round = 1 then
      choice := choose(s, 2, -1);
      n.trim.round := 2;
    end;
    if choice < 0 then
      end_trim(n.trim);
    elsif commit_pending(s, choice) & PLANT != 1 then
      stall := true;
      n.trim.round := s.trim.round;
    else
      enter := true;
      c := choice;
      n.trim.channel := c;
      n.trim.bj := s.context[c].bj;
    end;
  end;
  if enter then
    n.trim.visiting := true;
    n.trim.taken := 0;
    n.trim.so := s.context[c].so;
    n.trim.boundary := s.context[c].ra_count;
  end;

  if (enter | (s.trim.active & s.trim.visiting)) & !stall then
    c := n.trim.channel;
    index := next_pointer(s.context[c].head, n.trim.taken);
    leave := false;
    end_grant := false;
    have := false;
    if index = s.context[c].published then
      leave := true;
    elsif n.trim.taken < n.trim.boundary then
      w := s.context[c].ra[index % SLOTS];
      have := true;
    elsif s.trim.queue_count > 0 & distance(s.trim.queue_index, index) < s.trim.queue_count
          & !enter then
      w := s.trim.queue[distance(s.trim.queue_index, index)];
      have := true;
    elsif s.trim.fetch = FetchNone & !port_busy then
      n.ram1.op := RamTrimRead;
      n.ram1.channel := c;
      n.ram1.index := index;
      n.ram1.limit := s.context[c].published;
      undefine n.ram1.word;
      n.trim.fetch := FetchLive;
      port_busy := true;
    end;
    if have & s.command_count = CMD_DEPTH then
      have := false;
      progress := true;
    end;
    if have then
      assert w.sn = index "trimmer reads a wrong or unpublished descriptor";
      rest := w.len - n.trim.so;
      if n.trim.so = 0 then
        h := 1;
      else
        h := 2;
      end;
      cmd.channel := c;
      cmd.sn := w.sn;
      cmd.so := n.trim.so;
      cmd.len := w.len;
      if n.trim.remaining >= h + rest then
        cmd.bytes := rest;
        cmd.release := true;
        n.trim.remaining := n.trim.remaining - h - rest;
        n.trim.bj := bucket_sub(n.trim.bj, h + rest);
        n.trim.taken := n.trim.taken + 1;
        n.trim.so := 0;
        if n.trim.remaining = 0 then
          leave := true;
          end_grant := true;
        elsif n.trim.round = 1 & n.trim.bj <= 0 then
          leave := true;
        end;
      elsif n.trim.remaining >= h + 1 then
        bytes := n.trim.remaining - h;
        cmd.bytes := bytes;
        cmd.release := false;
        n.trim.so := n.trim.so + bytes;
        n.trim.bj := bucket_sub(n.trim.bj, n.trim.remaining);
        n.trim.remaining := 0;
        leave := true;
        end_grant := true;
      else
        undefine cmd;
        leave := true;
        end_grant := true;
      end;
      if !isundefined(cmd.channel) then
        n.commands[n.command_count] := cmd;
        n.command_count := n.command_count + 1;
      end;
    end;
    if have | leave then
      progress := true;
    end;
    if leave then
      n.commit.valid := true;
      n.commit.channel := c;
      n.commit.taken := n.trim.taken;
      n.commit.so := n.trim.so;
      n.commit.bj := n.trim.bj;
      clear_visit(n.trim);
      if end_grant then
        end_trim(n.trim);
      end;
    end;
  end;

  -- table fetches, after the trimmer on the read port
  for x: Channel do
    if !port_busy & fill_allowed(s, x) & !s.context[x].table_fetch
       & s.context[x].ra_count < SLOTS
       & distance(s.context[x].head, s.context[x].published) > s.context[x].ra_count then
      n.ram1.op := RamTableRead;
      n.ram1.channel := x;
      n.ram1.index := next_pointer(s.context[x].head, s.context[x].ra_count);
      n.ram1.limit := s.context[x].published;
      undefine n.ram1.word;
      n.context[x].table_fetch := true;
      port_busy := true;
    end;
  end;

  -- first choice for the next grant, from committed state
  n.first_choice := first_choice(s);
  n.first_fresh := !s.commit.valid;

  if progress then
    n.waiting := 0;
  else
    n.waiting := s.waiting + 1;
  end;

  normalize(n);
  s := n;
  end;
end;
end;

-- properties

invariant "ring overflows"
  forall c: Channel do
    line_diff(s.context[c].alloc_lines, s.context[c].released_lines) <= LINES
    & distance(s.context[c].released, s.context[c].published) <= DESCS
  end;

invariant "table slot holds a wrong PDU"
  forall c: Channel do
    forall i: 0..SLOTS-1 do
      i < s.context[c].ra_count
      -> s.context[c].ra[next_pointer(s.context[c].head, i) % SLOTS].sn
         = next_pointer(s.context[c].head, i)
    end
  end;

invariant "grant makes no progress"
  s.waiting <= WAIT_LIMIT;
