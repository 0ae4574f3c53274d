-- Message-level model of one channel's PDU order across grants

const
  LINES: 3;
  DESCS: 2;
  SLOTS: 2;
  ROW: SLOTS;
  WINDOW: 2*ROW;
  AHEAD: SLOTS + 1;
  LINE_BYTES: 2;
  MAX_LEN: 3;
  TOTAL_MOD: 2*LINES;
  MIN_GRANT: 2;
  MAX_GRANT: 4;
  BJ_MIN: -1;
  BUCKET: 1;
  PBR: 1;
  GRANT_DEPTH: 2;
  RETURN_DEPTH: 2;
  CMD_DEPTH: 2;

  -- Pointers count descriptors modulo POINTERS, which is larger than the
  -- published PDUs from the committed head can reach.
  POINTERS: 4*DESCS;
  STAGED: 2*DESCS;

  -- Planted faults for showing that the checks work. 0 is the design.
  --   1 judges fetch validity when the data returns
  --   2 releases a PDU's lines when the assembler starts reading it
  --   3 enters a channel whose commit is still pending
  --   4 releases a cut PDU's lines with its first segment
  --   5 forgets commits made while a table fetch is in flight
  --   6 lets the trimmer wait for the table instead of fetching
  --   7 hands lengths back without the step of the take that left
  --   8 gives a publish to the trimmer while its own fetch is in flight
  PLANT: 0;

  -- Situations that make model-reach shows the model reaches. A value
  -- above 0 makes reaching that situation an error.
  REACH: 0;

type
  LineIndex: 0..LINES-1;
  Pointer: 0..POINTERS-1;
  Count: 0..STAGED;
  Length: 1..MAX_LEN;
  Offset: 0..MAX_LEN-1;
  Sn: Pointer;
  Total: 0..TOTAL_MOD-1;
  Bytes: 0..MAX_GRANT;
  Bucket: BJ_MIN..BUCKET;

  -- An sn of -1 marks a word that no PDU has written.
  Word: record
    sn: -1..POINTERS-1;
    len: Length;
  end;

  LineState: enum { Free, Allocated, Stored };
  Line: record
    state: LineState;
    sn: Sn;
  end;

  -- A read of part of a row: positions first to bound - 1 from head
  FetchKind: enum { TableFetch, TrimFetch };
  RowReturn: record
    kind: FetchKind;
    head: Pointer;
    first: 0..STAGED;
    bound: 0..STAGED;
    words: array [0..ROW-1] of Word;
  end;

  Command: record
    sn: Sn;
    so: Offset;
    bytes: Length;
    release: boolean;
    len: Length;
    line: LineIndex;
  end;

  Commit: record
    taken: Count;
    lines: 0..LINES;
    so: Offset;
    bj: Bucket;
    moved: boolean;
    ahead_count: 0..AHEAD;
    ahead: array [0..AHEAD-1] of Word;
  end;

  TrimState: enum { TrimIdle, TrimChoose, TrimVisit };
  FetchState: enum { FetchNone, FetchLive, FetchStale };

var
  -- fabric
  sent_lines: Total;
  sent_descs: Pointer;
  seen_lines: Total;
  seen_descs: Pointer;

  -- ingress
  writing: boolean;
  write_len: Length;
  write_line: LineIndex;
  write_left: 0..2;
  write_sn: Sn;

  -- staging and descriptor RAM
  lines: array [LineIndex] of Line;
  descs: array [0..DESCS-1] of Word;
  returns: array [0..RETURN_DEPTH-1] of RowReturn;
  return_count: 0..RETURN_DEPTH;

  -- context
  published: Pointer;
  alloc_tail: Pointer;
  alloc_lines: Total;
  head: Pointer;
  head_line: LineIndex;
  so: Offset;
  bj: Bucket;
  ra: array [0..SLOTS-1] of Word;
  ra_count: 0..SLOTS;
  table_fetch: boolean;
  table_committed: 0..SLOTS;
  released_lines: Total;
  released_descs: Pointer;

  -- grants and trimmer
  grants: array [0..GRANT_DEPTH-1] of Bytes;
  grant_count: 0..GRANT_DEPTH;
  trim: TrimState;
  remaining: Bytes;
  round: 1..2;
  taken: Count;
  taken_lines: 0..LINES;
  visit_so: Offset;
  visit_bj: Bucket;
  known: 0..STAGED;
  window: array [0..WINDOW-1] of Word;
  trim_fetch: FetchState;
  commit_valid: boolean;
  commit: Commit;

  -- assembler and encoder
  commands: array [0..CMD_DEPTH-1] of Command;
  command_count: 0..CMD_DEPTH;
  reading: boolean;
  read_line: 0..1;
  expect_sn: Sn;
  expect_so: Offset;

-- arithmetic

function lines_of(len: Length): 1..2;
begin
  return (len + LINE_BYTES - 1) / LINE_BYTES;
end;

function next_pointer(p: Pointer; n: Count): Pointer;
begin
  return (p + n) % POINTERS;
end;

function distance(a: Pointer; b: Pointer): 0..POINTERS-1;
begin
  return (b - a + POINTERS) % POINTERS;
end;

function line_add(l: LineIndex; n: 0..LINES): LineIndex;
begin
  return (l + n) % LINES;
end;

function total_add(t: Total; n: 0..LINES): Total;
begin
  return (t + n) % TOTAL_MOD;
end;

function total_diff(a: Total; b: Total): Total;
begin
  return (a - b + TOTAL_MOD) % TOTAL_MOD;
end;

function bucket_sub(b: Bucket; n: Bytes): Bucket;
begin
  if b - n < BJ_MIN then
    return BJ_MIN;
  end;
  return b - n;
end;

-- queues

procedure return_pop();
begin
  for i := 0 to RETURN_DEPTH-1 do
    if i + 1 < return_count then
      returns[i] := returns[i+1];
    end;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];
end;

procedure command_pop();
begin
  for i := 0 to CMD_DEPTH-1 do
    if i + 1 < command_count then
      commands[i] := commands[i+1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

procedure grant_pop();
begin
  for i := 0 to GRANT_DEPTH-1 do
    if i + 1 < grant_count then
      grants[i] := grants[i+1];
    end;
  end;
  grant_count := grant_count - 1;
  undefine grants[grant_count];
end;

-- A read covers the positions from first to the end of their row, as far
-- as the PDUs published when the RAM accepts it. The RAM samples the words
-- then too.
procedure fetch(kind: FetchKind; from: Pointer; first: Count);
var x: RowReturn;
    index: Pointer;
begin
  assert return_count < RETURN_DEPTH "descriptor read while the return path is full";
  index := next_pointer(from, first);
  x.kind := kind;
  x.head := from;
  x.first := first;
  x.bound := first + ROW - index % ROW;
  if kind = TableFetch & x.bound > SLOTS then
    x.bound := SLOTS;
  end;
  if PLANT != 1 & x.bound > distance(from, published) then
    x.bound := distance(from, published);
  end;
  for j := 0 to ROW-1 do
    if first + j < x.bound then
      x.words[j] := descs[(index + j) % DESCS];
    end;
  end;
  returns[return_count] := x;
  return_count := return_count + 1;
end;

-- With the validity fault the range is cut at the PDUs published by the
-- time the data returns.
procedure judge_at_return(var x: RowReturn);
begin
  if PLANT = 1 & x.bound > distance(x.head, published) then
    x.bound := distance(x.head, published);
  end;
end;

procedure release(first: LineIndex; len: Length; sn: Sn);
begin
  for i := 0 to lines_of(len)-1 do
    assert lines[line_add(first, i)].state = Stored & lines[line_add(first, i)].sn = sn
      "release of a line that the PDU does not hold";
    lines[line_add(first, i)].state := Free;
    undefine lines[line_add(first, i)].sn;
  end;
  assert first = released_lines % LINES & sn = released_descs "release out of ring order";
  released_lines := total_add(released_lines, lines_of(len));
  released_descs := next_pointer(released_descs, 1);
end;

-- Every rule is the same under a shift of all line positions, and of all
-- descriptor positions by whole rows. We shift the release heads back to 0
-- after every release, so that states that differ only in where the ring
-- stands are stored once.

function back(p: Pointer; d: Pointer): Pointer;
begin
  return (p - d + POINTERS) % POINTERS;
end;

procedure shift_word(var w: Word; d: Pointer);
begin
  if w.sn >= 0 then
    w.sn := back(w.sn, d);
  end;
end;

procedure normalize();
var d: Pointer;
    l: Total;
    new_lines: array [LineIndex] of Line;
    new_descs: array [0..DESCS-1] of Word;
begin
  l := released_lines;
  d := released_descs - released_descs % SLOTS;

  for i: LineIndex do
    new_lines[i] := lines[line_add(i, l % LINES)];
    if new_lines[i].state = Stored then
      new_lines[i].sn := back(new_lines[i].sn, d);
    end;
  end;
  lines := new_lines;
  for i := 0 to DESCS-1 do
    new_descs[i] := descs[(i + d) % DESCS];
    shift_word(new_descs[i], d);
  end;
  descs := new_descs;

  sent_lines := total_diff(sent_lines, l);
  seen_lines := total_diff(seen_lines, l);
  alloc_lines := total_diff(alloc_lines, l);
  released_lines := 0;
  sent_descs := back(sent_descs, d);
  seen_descs := back(seen_descs, d);
  alloc_tail := back(alloc_tail, d);
  published := back(published, d);
  released_descs := back(released_descs, d);
  head := back(head, d);
  head_line := (head_line - l % LINES + LINES) % LINES;

  if writing then
    write_line := (write_line - l % LINES + LINES) % LINES;
    write_sn := back(write_sn, d);
  end;
  for i := 0 to RETURN_DEPTH-1 do
    if i < return_count then
      returns[i].head := back(returns[i].head, d);
      for j := 0 to ROW-1 do
        if !isundefined(returns[i].words[j].sn) then
          shift_word(returns[i].words[j], d);
        end;
      end;
    end;
  end;
  for i := 0 to SLOTS-1 do
    if !isundefined(ra[i].sn) then
      shift_word(ra[i], d);
    end;
  end;
  if trim = TrimVisit then
    for j := 0 to WINDOW-1 do
      if taken + j < known then
        shift_word(window[j], d);
      end;
    end;
  end;
  if commit_valid then
    for j := 0 to AHEAD-1 do
      if !isundefined(commit.ahead[j].sn) then
        shift_word(commit.ahead[j], d);
      end;
    end;
  end;
  for i := 0 to CMD_DEPTH-1 do
    if i < command_count then
      commands[i].sn := back(commands[i].sn, d);
      commands[i].line := (commands[i].line - l % LINES + LINES) % LINES;
    end;
  end;
  expect_sn := back(expect_sn, d);
end;

startstate
  sent_lines := 0;
  sent_descs := 0;
  seen_lines := 0;
  seen_descs := 0;

  writing := false;

  for l: LineIndex do
    lines[l].state := Free;
  end;
  for d := 0 to DESCS-1 do
    descs[d].sn := -1;
    descs[d].len := 1;
  end;
  return_count := 0;

  published := 0;
  alloc_tail := 0;
  alloc_lines := 0;
  head := 0;
  head_line := 0;
  so := 0;
  bj := 0;
  ra_count := 0;
  table_fetch := false;
  undefine table_committed;
  released_lines := 0;
  released_descs := 0;

  grant_count := 0;
  trim := TrimIdle;
  trim_fetch := FetchNone;
  commit_valid := false;

  command_count := 0;
  reading := false;
  expect_sn := 0;
  expect_so := 0;
end;

-- fabric and ingress

ruleset len: Length do
  rule "SDU arrives"
    !writing & len != 2
    & lines_of(len) + total_diff(sent_lines, seen_lines) <= LINES
    & 1 + distance(seen_descs, sent_descs) <= DESCS
  ==>
  begin
    sent_lines := total_add(sent_lines, lines_of(len));
    sent_descs := next_pointer(sent_descs, 1);
    assert LINES - total_diff(alloc_lines, released_lines) >= lines_of(len)
      & DESCS - distance(released_descs, alloc_tail) >= 1
      "SDU sent within its credit is dropped";
    for i := 0 to lines_of(len)-1 do
      assert lines[line_add(alloc_lines % LINES, i)].state = Free "allocation of a line in use";
      lines[line_add(alloc_lines % LINES, i)].state := Allocated;
    end;
    writing := true;
    write_len := len;
    write_line := alloc_lines % LINES;
    write_left := lines_of(len);
    write_sn := alloc_tail;
    alloc_lines := total_add(alloc_lines, lines_of(len));
    alloc_tail := next_pointer(alloc_tail, 1);
  end;
end;

rule "fabric reads status packet"
  seen_lines != released_lines | seen_descs != released_descs
==>
begin
  seen_lines := released_lines;
  seen_descs := released_descs;
end;

rule "ingress stores line"
  writing & write_left > 0
==>
begin
  assert lines[write_line].state = Allocated "ingress overwrites a line in use";
  lines[write_line].state := Stored;
  lines[write_line].sn := write_sn;
  write_line := line_add(write_line, 1);
  write_left := write_left - 1;
end;

-- The descriptor write and the pub pulse are one step. A read that goes
-- ahead of the write in the pulse's cycle is the read of an earlier step,
-- and the held write lands before any later read, so nothing can see the
-- write pending.
rule "ingress publishes"
  writing & write_left = 0
==>
var w: Word;
begin
  w.sn := write_sn;
  w.len := write_len;
  descs[published % DESCS] := w;
  if ra_count < SLOTS & distance(head, published) = ra_count & !table_fetch then
    ra[published % SLOTS] := w;
    ra_count := ra_count + 1;
  end;
  -- the length goes straight to the trimmer when its window holds every
  -- staged length and no fetch of its own is under way
  if trim = TrimVisit & (distance(head, published) = known | PLANT = 8)
     & trim_fetch != FetchLive & known - taken < WINDOW then
    assert REACH != 2 "reached: a direct publish";
    window[known - taken] := w;
    known := known + 1;
  end;
  published := next_pointer(published, 1);
  writing := false;
  undefine write_len;
  undefine write_line;
  undefine write_left;
  undefine write_sn;
end;

-- context and status

-- The context prepares a table fetch from the channel's state, and a
-- commit before the read is accepted makes it start again, so the read
-- takes head and count as they are at that step. The fetch neither waits
-- for the trimmer to leave nor for a commit.
rule "context reads table row"
  !table_fetch & ra_count < SLOTS
  & distance(head, published) > ra_count & return_count < RETURN_DEPTH
==>
begin
  assert REACH != 6 | trim != TrimVisit "reached: a table fetch during a visit";
  fetch(TableFetch, head, ra_count);
  table_fetch := true;
  table_committed := 0;
end;

-- Commits made while the row was in flight are counted, and only the
-- positions still staged are written.
rule "table row returns"
  return_count > 0 & returns[0].kind = TableFetch
==>
var x: RowReturn;
begin
  x := returns[0];
  return_pop();
  judge_at_return(x);
  assert table_fetch "table row returned with no read outstanding";
  assert REACH != 4 | table_committed = 0 "reached: a table row meets a commit in flight";
  table_fetch := false;
  if x.bound > table_committed then
    ra_count := x.bound - table_committed;
  else
    ra_count := 0;
  end;
  for p := 0 to SLOTS-1 do
    if p >= x.first & p >= table_committed & p < x.bound then
      ra[next_pointer(x.head, p) % SLOTS] := x.words[p - x.first];
    end;
  end;
  for j := 0 to SLOTS-1 do
    if j >= ra_count then
      undefine ra[next_pointer(head, j) % SLOTS];
    end;
  end;
  undefine table_committed;
end;

-- The table takes the trimmer's lengths from the new head on when they
-- reach further than what it keeps.
procedure apply_commit();
var count: 0..SLOTS;
    k: 0..AHEAD;
begin
  head := next_pointer(head, commit.taken);
  head_line := line_add(head_line, commit.lines);
  so := commit.so;
  bj := commit.bj;
  if commit.taken >= ra_count then
    count := 0;
  else
    count := ra_count - commit.taken;
  end;
  k := commit.ahead_count;
  if commit.moved & k > 0 & PLANT != 7 then
    k := k - 1;
  end;
  if k > SLOTS then
    k := SLOTS;
  end;
  if k > count then
    assert REACH != 5 "reached: the table takes a hand-back";
    ra_count := k;
    for j := 0 to SLOTS-1 do
      if j < k then
        if commit.moved & PLANT != 7 then
          ra[next_pointer(head, j) % SLOTS] := commit.ahead[j + 1];
        else
          ra[next_pointer(head, j) % SLOTS] := commit.ahead[j];
        end;
      end;
    end;
  else
    ra_count := count;
  end;
  for j := 0 to SLOTS-1 do
    if j >= ra_count then
      undefine ra[next_pointer(head, j) % SLOTS];
    end;
  end;
  if table_fetch & PLANT != 5 then
    if table_committed + commit.taken > SLOTS then
      table_committed := SLOTS;
    else
      table_committed := table_committed + commit.taken;
    end;
  end;
  commit_valid := false;
  undefine commit;
end;

rule "status applies commit"
  commit_valid
==>
begin
  apply_commit();
end;


-- grants and trimmer

ruleset bytes: MIN_GRANT..MAX_GRANT do
  rule "grant arrives"
    grant_count < GRANT_DEPTH
  ==>
  begin
    grants[grant_count] := bytes;
    grant_count := grant_count + 1;
  end;
end;

-- The hand-off carries up to SLOTS + 1 lengths of the window from the
-- visit's head PDU on, where moved says that a take of the same step moved
-- the head one on. A fetch still in flight is marked stale.
procedure leave(moved: boolean);
var count: 0..STAGED;
begin
  assert !commit_valid "second commit before the first was applied";
  undefine commit;
  commit.taken := taken;
  commit.lines := taken_lines;
  commit.so := visit_so;
  commit.bj := visit_bj;
  commit.moved := moved;
  count := known - taken;
  if moved then
    count := count + 1;
  end;
  if count > AHEAD then
    count := AHEAD;
  end;
  commit.ahead_count := count;
  -- the context passes over the length of a PDU that the step took
  for j := 0 to AHEAD-1 do
    if j < commit.ahead_count & (j > 0 | !moved | PLANT = 7) then
      commit.ahead[j] := window[j];
    end;
  end;
  commit_valid := true;
  if trim_fetch = FetchLive then
    trim_fetch := FetchStale;
  end;
  undefine window;
  undefine known;
  undefine taken;
  undefine taken_lines;
  undefine visit_so;
  undefine visit_bj;
end;

procedure end_grant();
begin
  trim := TrimIdle;
  undefine remaining;
  undefine round;
end;

procedure send(w: Word; off: Offset; bytes: Length; last: boolean);
var c: Command;
begin
  c.sn := w.sn;
  c.so := off;
  c.bytes := bytes;
  c.release := last;
  c.len := w.len;
  c.line := line_add(head_line, taken_lines);
  commands[command_count] := c;
  command_count := command_count + 1;
end;

-- The window holds the positions taken to known - 1; a take moves it on
procedure window_step();
begin
  for j := 0 to WINDOW-2 do
    window[j] := window[j+1];
  end;
  undefine window[WINDOW-1];
end;

rule "trimmer starts grant"
  trim = TrimIdle & grant_count > 0 & !commit_valid
==>
begin
  remaining := grants[0];
  grant_pop();
  if bj + PBR > BUCKET then
    bj := BUCKET;
  else
    bj := bj + PBR;
  end;
  round := 1;
  trim := TrimChoose;
end;

rule "trimmer chooses channel"
  trim = TrimChoose & (!commit_valid | PLANT = 3)
==>
begin
  if distance(head, published) > 0 & (round = 2 | bj > 0) then
    trim := TrimVisit;
    taken := 0;
    taken_lines := 0;
    visit_so := so;
    visit_bj := bj;
    known := ra_count;
    undefine window;
    for j := 0 to SLOTS-1 do
      if j < ra_count then
        window[j] := ra[next_pointer(head, j) % SLOTS];
      end;
    end;
  elsif round = 1 then
    round := 2;
  else
    end_grant();
  end;
end;

-- The trimmer fetches the row of the first length it lacks whenever the
-- window has room for the row, ahead of its decisions.
rule "trimmer fetches"
  trim = TrimVisit & trim_fetch = FetchNone & return_count < RETURN_DEPTH & PLANT != 6
  & known < distance(head, published)
  & known - taken + ROW - next_pointer(head, known) % ROW <= WINDOW
==>
begin
  fetch(TrimFetch, head, known);
  trim_fetch := FetchLive;
end;

rule "trimmer decides"
  trim = TrimVisit & command_count < CMD_DEPTH
  & (distance(head, published) = taken | taken < known)
==>
var w: Word;
    rest: Length;
    h: 1..2;
    bytes: Length;
begin
  if distance(head, published) = taken then
    leave(false);
    trim := TrimChoose;
  else
    w := window[0];
    assert w.sn = next_pointer(head, taken) "trimmer reads a wrong or unpublished descriptor";
    rest := w.len - visit_so;
    if visit_so = 0 then
      h := 1;
    else
      h := 2;
    end;
    if remaining >= h + rest then
      send(w, visit_so, rest, true);
      remaining := remaining - h - rest;
      visit_bj := bucket_sub(visit_bj, h + rest);
      taken := taken + 1;
      taken_lines := taken_lines + lines_of(w.len);
      visit_so := 0;
      if remaining = 0 then
        leave(true);
        end_grant();
      elsif round = 1 & visit_bj <= 0 then
        leave(true);
        trim := TrimChoose;
      else
        window_step();
      end;
    elsif remaining >= h + 1 then
      bytes := remaining - h;
      send(w, visit_so, bytes, PLANT = 4);
      visit_so := visit_so + bytes;
      visit_bj := bucket_sub(visit_bj, remaining);
      leave(false);
      end_grant();
    else
      leave(false);
      end_grant();
    end;
  end;
end;

rule "trimmer row returns"
  return_count > 0 & returns[0].kind = TrimFetch
==>
var x: RowReturn;
begin
  x := returns[0];
  return_pop();
  assert trim_fetch != FetchNone "trimmer row returned with no read outstanding";
  if trim_fetch = FetchStale then
    assert REACH != 3 "reached: a stale trimmer return";
    trim_fetch := FetchNone;
  else
    trim_fetch := FetchNone;
    judge_at_return(x);
    for p := 0 to STAGED do
      if p >= x.first & p < x.bound then
        assert p >= taken & p - taken < WINDOW "trimmer window overrun";
        window[p - taken] := x.words[p - x.first];
      end;
    end;
    if x.bound > known then
      known := x.bound;
    end;
  end;
end;

-- assembler and encoder

rule "assembler reads line"
  command_count > 0
==>
var c: Command;
    first: 0..1;
    last: 0..1;
    line: LineIndex;
begin
  c := commands[0];
  first := c.so / LINE_BYTES;
  last := (c.so + c.bytes - 1) / LINE_BYTES;
  if !reading then
    reading := true;
    read_line := first;
    if PLANT = 2 & c.release & first < last then
      release(c.line, c.len, c.sn);
    end;
  end;
  line := line_add(c.line, read_line);
  assert lines[line].state = Stored & lines[line].sn = c.sn
    "assembler reads a line that does not hold its PDU";
  if read_line < last then
    read_line := read_line + 1;
  else
    assert c.sn = expect_sn & c.so = expect_so "subPDU out of order";
    if c.release then
      assert c.so + c.bytes <= c.len "segment beyond the end of its PDU";
      expect_so := (c.so + c.bytes) % c.len;
      if expect_so = 0 then
        expect_sn := next_pointer(expect_sn, 1);
      end;
      if PLANT != 2 | first = last then
        release(c.line, c.len, c.sn);
      end;
    else
      assert c.so + c.bytes < c.len "segment reaches the end of its PDU";
      expect_so := c.so + c.bytes;
    end;
    reading := false;
    undefine read_line;
    command_pop();
    normalize();
  end;
end;

-- properties

invariant "ring overflows"
  total_diff(alloc_lines, released_lines) <= LINES
  & distance(released_descs, alloc_tail) <= DESCS;

invariant "publish order"
  distance(released_descs, published) <= distance(released_descs, alloc_tail)
  & distance(released_descs, alloc_tail) <= DESCS;

-- Slots of PDUs that the trimmer has taken but not yet committed may hold
-- a reused descriptor, because nothing reads them before the commit drops
-- them. Every slot from the trimmer head on must hold its own PDU.
invariant "table slot holds a wrong PDU"
  forall i: 0..SLOTS-1 do
    (i < ra_count & !(trim = TrimVisit & i < taken) & !(commit_valid & i < commit.taken))
    -> (!isundefined(ra[next_pointer(head, i) % SLOTS].sn)
        & ra[next_pointer(head, i) % SLOTS].sn = next_pointer(head, i))
  end;

invariant "reached: a table slot below the trimmer head holds a reused descriptor"
  REACH != 1
  | forall i: 0..SLOTS-1 do
      (i < ra_count & !isundefined(ra[next_pointer(head, i) % SLOTS].sn))
      -> ra[next_pointer(head, i) % SLOTS].sn = next_pointer(head, i)
    end;

invariant "trimmer window holds a wrong PDU"
  trim = TrimVisit
  -> forall j: 0..WINDOW-1 do
       taken + j < known
       -> (!isundefined(window[j].sn) & window[j].sn = next_pointer(head, taken + j))
     end;

liveness "grants complete and the ring drains"
  grant_count = 0 & trim = TrimIdle & command_count = 0 & !commit_valid
  & head = published & head = alloc_tail & !writing;
