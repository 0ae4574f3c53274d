-- Message-level model of one channel's PDU order across grants

const
  LINES: 4;
  DESCS: 4;
  SLOTS: 2;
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

  -- Planted faults for showing that the checks work. 0 is the design.
  --   1 judges fetch validity when the data returns
  --   2 releases a PDU's lines when the assembler starts reading it
  --   3 enters a channel whose commit is still pending
  --   4 releases a cut PDU's lines with its first segment
  --   5 refills the table of the channel being visited
  --   6 lets the trimmer wait for the table instead of fetching
  PLANT: 0;

type
  LineIndex: 0..LINES-1;
  Pointer: 0..2*DESCS-1;
  Count: 0..DESCS;
  Length: 1..MAX_LEN;
  Offset: 0..MAX_LEN-1;
  Sn: Pointer;
  Total: 0..TOTAL_MOD-1;
  Bytes: 0..MAX_GRANT;
  Bucket: BJ_MIN..BUCKET;

  -- An sn of -1 marks a word that no PDU has written.
  Word: record
    sn: -1..2*DESCS-1;
    len: Length;
  end;

  LineState: enum { Free, Allocated, Stored };
  Line: record
    state: LineState;
    sn: Sn;
  end;

  FetchKind: enum { TableFetch, TrimFetch };
  RowReturn: record
    kind: FetchKind;
    index: Pointer;
    limit: Pointer;
    words: array [0..SLOTS-1] of Word;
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
  boundary: 0..SLOTS;
  queue: array [0..SLOTS-1] of Word;
  queue_index: Pointer;
  queue_count: 0..SLOTS;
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
  return (p + n) % (2*DESCS);
end;

function distance(a: Pointer; b: Pointer): 0..2*DESCS-1;
begin
  return (b - a + 2*DESCS) % (2*DESCS);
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

-- The RAM samples the row when it accepts the read, and the validity limit
-- is latched in that cycle too.
procedure fetch(kind: FetchKind; index: Pointer);
var x: RowReturn;
    base: Pointer;
begin
  assert return_count < RETURN_DEPTH "descriptor read while the return path is full";
  base := index - index % SLOTS;
  x.kind := kind;
  x.index := index;
  x.limit := published;
  for s := 0 to SLOTS-1 do
    x.words[s] := descs[(base + s) % DESCS];
  end;
  returns[return_count] := x;
  return_count := return_count + 1;
end;

function fill_allowed(): boolean;
begin
  return !commit_valid & (trim != TrimVisit | PLANT = 5);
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
  return (p - d + 2*DESCS) % (2*DESCS);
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
      returns[i].index := back(returns[i].index, d);
      returns[i].limit := back(returns[i].limit, d);
      for j := 0 to SLOTS-1 do
        shift_word(returns[i].words[j], d);
      end;
    end;
  end;
  for i := 0 to SLOTS-1 do
    if !isundefined(ra[i].sn) then
      shift_word(ra[i], d);
    end;
    if i < queue_count then
      shift_word(queue[i], d);
    end;
  end;
  if queue_count > 0 then
    queue_index := back(queue_index, d);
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
  released_lines := 0;
  released_descs := 0;

  grant_count := 0;
  trim := TrimIdle;
  queue_count := 0;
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

rule "ingress publishes"
  writing & write_left = 0
==>
var w: Word;
begin
  w.sn := write_sn;
  w.len := write_len;
  descs[published % DESCS] := w;
  if fill_allowed() & ra_count < SLOTS & distance(head, published) = ra_count & !table_fetch then
    ra[published % SLOTS] := w;
    ra_count := ra_count + 1;
  end;
  published := next_pointer(published, 1);
  writing := false;
  undefine write_len;
  undefine write_line;
  undefine write_left;
  undefine write_sn;
end;

-- context and status

rule "context reads table row"
  !table_fetch & fill_allowed() & ra_count < SLOTS
  & distance(head, published) > ra_count & return_count < RETURN_DEPTH
==>
begin
  fetch(TableFetch, next_pointer(head, ra_count));
  table_fetch := true;
end;

rule "table row returns"
  return_count > 0 & returns[0].kind = TableFetch
==>
var x: RowReturn;
    limit: Pointer;
    index: Pointer;
begin
  x := returns[0];
  return_pop();
  assert table_fetch "table row returned with no read outstanding";
  table_fetch := false;
  limit := x.limit;
  if PLANT = 1 then
    limit := published;
  end;
  if x.index = next_pointer(head, ra_count) then
    for j := 0 to SLOTS-1 do
      index := next_pointer(x.index - x.index % SLOTS, j);
      if j >= x.index % SLOTS & index = next_pointer(head, ra_count)
         & ra_count < SLOTS & distance(head, index) < distance(head, limit) then
        ra[j] := x.words[j];
        ra_count := ra_count + 1;
      end;
    end;
  end;
end;

rule "status applies commit"
  commit_valid
==>
begin
  head := next_pointer(head, commit.taken);
  head_line := line_add(head_line, commit.lines);
  so := commit.so;
  bj := commit.bj;
  if commit.taken >= ra_count then
    ra_count := 0;
  else
    ra_count := ra_count - commit.taken;
  end;
  for j := 0 to SLOTS-1 do
    if j >= ra_count then
      undefine ra[next_pointer(head, j) % SLOTS];
    end;
  end;
  commit_valid := false;
  undefine commit;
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

procedure leave();
begin
  assert !commit_valid "second commit before the first was applied";
  commit.taken := taken;
  commit.lines := taken_lines;
  commit.so := visit_so;
  commit.bj := visit_bj;
  commit_valid := true;
  if trim_fetch = FetchLive then
    trim_fetch := FetchStale;
  end;
  queue_count := 0;
  undefine queue;
  undefine queue_index;
  undefine taken;
  undefine taken_lines;
  undefine visit_so;
  undefine visit_bj;
  undefine boundary;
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

function in_queue(index: Pointer): boolean;
begin
  return queue_count > 0 & distance(queue_index, index) < queue_count;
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
    boundary := ra_count;
  elsif round = 1 then
    round := 2;
  else
    end_grant();
  end;
end;

rule "trimmer decides"
  trim = TrimVisit & command_count < CMD_DEPTH
  & (distance(head, published) = taken
     | taken < boundary
     | in_queue(next_pointer(head, taken))
     | (trim_fetch = FetchNone & return_count < RETURN_DEPTH & PLANT != 6))
==>
var index: Pointer;
    w: Word;
    rest: Length;
    h: 1..2;
    bytes: Length;
begin
  index := next_pointer(head, taken);
  if distance(head, published) = taken then
    leave();
    trim := TrimChoose;
  elsif taken >= boundary & !in_queue(index) then
    fetch(TrimFetch, index);
    trim_fetch := FetchLive;
  else
    if taken < boundary then
      w := ra[index % SLOTS];
    else
      w := queue[distance(queue_index, index)];
    end;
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
        leave();
        end_grant();
      elsif round = 1 & visit_bj <= 0 then
        leave();
        trim := TrimChoose;
      end;
    elsif remaining >= h + 1 then
      bytes := remaining - h;
      send(w, visit_so, bytes, PLANT = 4);
      visit_so := visit_so + bytes;
      visit_bj := bucket_sub(visit_bj, remaining);
      leave();
      end_grant();
    else
      leave();
      end_grant();
    end;
  end;
end;

rule "trimmer row returns"
  return_count > 0 & returns[0].kind = TrimFetch
==>
var x: RowReturn;
    index: Pointer;
    n: 0..SLOTS;
begin
  x := returns[0];
  return_pop();
  assert trim_fetch != FetchNone "trimmer row returned with no read outstanding";
  if trim_fetch = FetchStale then
    trim_fetch := FetchNone;
  else
    trim_fetch := FetchNone;
    n := 0;
    for j := 0 to SLOTS-1 do
      index := next_pointer(x.index - x.index % SLOTS, j);
      if j >= x.index % SLOTS & distance(head, index) < distance(head, x.limit) then
        queue[n] := x.words[j];
        n := n + 1;
      end;
    end;
    if n > 0 then
      queue_index := x.index;
      queue_count := n;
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

invariant "table slot holds a wrong PDU"
  forall i: 0..SLOTS-1 do
    i < ra_count -> ra[next_pointer(head, i) % SLOTS].sn = next_pointer(head, i)
  end;

liveness "grants complete and the ring drains"
  grant_count = 0 & trim = TrimIdle & command_count = 0 & !commit_valid
  & head = published & head = alloc_tail & !writing;
