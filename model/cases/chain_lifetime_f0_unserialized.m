-- ===========================================================================
-- chain_lifetime_f0_unserialized.m    Bad case, link writes not serialized
-- ===========================================================================

const
  TILES       : 2;
  SEGMENTS    : 4;
  WORDS       : 2;
  CONTEXTS    : 1;
  MAX_CHAIN   : 2;
  DEFER_DEPTH : 2;
  WRITE_DEPTH : 3;

type
  Tile      : scalarset(TILES);
  Segment   : scalarset(SEGMENTS);
  LinkWord  : scalarset(WORDS);
  Context   : scalarset(CONTEXTS);
  Index     : 0 .. MAX_CHAIN - 1;
  Length    : 0 .. MAX_CHAIN;
  Count     : 0 .. SEGMENTS;
  Owners    : 0 .. 2 * SEGMENTS;
  Slot      : 0 .. WRITE_DEPTH - 1;
  Depth     : 0 .. WRITE_DEPTH;
  DeferSlot : 0 .. DEFER_DEPTH - 1;
  DeferFill : 0 .. DEFER_DEPTH;

  -- An entry with the end flag set carries no next ID.
  Link : record
    last : boolean;
    next : Segment;
  end;

  -- Every burst writes the identity of the chain and position it belongs to,
  -- so a read can tell a recycled segment from its own.
  Stamp : record
    tile  : Tile;
    head  : Segment;
    index : Index;
  end;

  Word : record
    written : boolean;
    data    : Stamp;
  end;

  Header : record
    valid : boolean;
    head  : Segment;
    tail  : Segment;
    count : Length;
  end;

  Deferred : record
    head    : Segment;
    tail    : Segment;
    count   : Length;
    waiting : array [Context] of boolean;
  end;

  Burst : record
    segment : Segment;
    data    : Stamp;
  end;

  -- Shared link port
  Source    : enum { FROM_ALLOCATOR, FROM_WRITER };
  WriteStep : enum { WRITE_IDLE, WRITE_READ, WRITE_MERGE };

  LinkWrite : record
    step    : WriteStep;
    segment : Segment;
    entry   : Link;
    copy    : array [Segment] of Link;
  end;

  Release : record
    active : boolean;
    head   : Segment;
    tail   : Segment;
    count  : Length;
  end;

  CacheEntry : record
    valid   : boolean;
    segment : Segment;
  end;

  WriterState : enum { WRITER_IDLE, WRITER_ALLOCATE, WRITER_LINK, WRITER_CLOSE,
                       WRITER_WAIT_B };

  Writer : record
    state       : WriterState;
    tile        : Tile;
    count       : Length;
    allocated   : Length;
    head        : Segment;
    tail        : Segment;
    segment     : Segment;
    outstanding : Depth;
  end;

  Phase : enum { CONTEXT_IDLE, CONTEXT_LOOKUP, CONTEXT_HOP, CONTEXT_WAIT_R };

  ReadAddress : record
    valid   : boolean;
    segment : Segment;
  end;

  ReadData : record
    valid : boolean;
    word  : Word;
  end;

  Walker : record
    phase   : Phase;
    tile    : Tile;
    target  : Index;
    head    : Segment;
    count   : Length;
    at      : Segment;
    hops    : Index;
    ar      : ReadAddress;
    r       : ReadData;
  end;

var
  word_of      : array [Segment] of LinkWord;
  link         : array [Segment] of Link;
  last_written : array [Segment] of Link;
  port         : array [Source] of LinkWrite;
  release      : Release;
  cache        : CacheEntry;
  free_head    : Segment;
  free_count   : Count;
  header       : array [Tile] of Header;
  defer        : array [DeferSlot] of Deferred;
  defer_count  : DeferFill;
  write_queue  : array [Slot] of Burst;
  write_count  : Depth;
  b_in_flight  : Depth;
  memory       : array [Segment] of Word;
  writer       : Writer;
  walker       : array [Context] of Walker;

-- ---------------------------------------------------------------------------
-- Chain walks
-- ---------------------------------------------------------------------------

function on_chain(head : Segment; count : Count; s : Segment) : boolean;
var
  at    : Segment;
  found : boolean;
begin
  found := false;
  if count > 0 then
    at := head;
    for i := 1 to SEGMENTS do
      if i <= count then
        if at = s then
          found := true;
        end;
        if i < count then
          at := link[at].next;
        end;
      end;
    end;
  end;
  return found;
end;

function owners(s : Segment) : Owners;
var
  n : Owners;
begin
  n := 0;
  if free_count > 0 then
    if on_chain(free_head, free_count, s) then
      n := n + 1;
    end;
  end;
  if cache.valid then
    if cache.segment = s then
      n := n + 1;
    end;
  end;
  if release.active then
    if on_chain(release.head, release.count, s) then
      n := n + 1;
    end;
  end;
  if writer.state != WRITER_IDLE then
    if writer.allocated > 0 then
      if on_chain(writer.head, writer.allocated, s) then
        n := n + 1;
      end;
    end;
    if writer.state = WRITER_LINK then
      if writer.segment = s then
        n := n + 1;
      end;
    end;
  end;
  for t : Tile do
    if header[t].valid then
      if on_chain(header[t].head, header[t].count, s) then
        n := n + 1;
      end;
    end;
  end;
  for d : DeferSlot do
    if d < defer_count then
      if on_chain(defer[d].head, defer[d].count, s) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function well_formed(head : Segment; count : Count) : boolean;
var
  at : Segment;
  ok : boolean;
begin
  ok := true;
  at := head;
  for i := 1 to SEGMENTS do
    if ok & i < count then
      if link[at].last then
        ok := false;
      else
        at := link[at].next;
      end;
    end;
  end;
  return ok & link[at].last;
end;

function tail_of(head : Segment; count : Count) : Segment;
var
  at : Segment;
begin
  at := head;
  for i := 1 to SEGMENTS do
    if i < count then
      at := link[at].next;
    end;
  end;
  return at;
end;

-- A walk is legal only on the current chain of its own tile or on a
-- replaced chain of that tile that still waits in the deferred queue.
function walk_owns(c : Context; s : Segment) : boolean;
var
  held : boolean;
begin
  held := false;
  alias w : walker[c] do
    if header[w.tile].valid then
      if header[w.tile].head = w.head then
        held := on_chain(w.head, header[w.tile].count, s);
      end;
    end;
    for d : DeferSlot do
      if d < defer_count then
        if defer[d].head = w.head then
          if on_chain(w.head, defer[d].count, s) then
            held := true;
          end;
        end;
      end;
    end;
  end;
  return held;
end;

-- ---------------------------------------------------------------------------
-- Link entries
-- ---------------------------------------------------------------------------

function same_entry(a : Link; b : Link) : boolean;
begin
  if isundefined(a.last) | isundefined(b.last) then
    return isundefined(a.last) & isundefined(b.last);
  end;
  if a.last != b.last then
    return false;
  end;
  if a.last then
    return true;
  end;
  if isundefined(a.next) | isundefined(b.next) then
    return isundefined(a.next) & isundefined(b.next);
  end;
  return a.next = b.next;
end;

function same_word(a : Segment; b : Segment) : boolean;
begin
  return word_of[a] = word_of[b];
end;

function writing_word(s : Segment) : boolean;
begin
  return exists source : Source do
    port[source].step = WRITE_MERGE & same_word(port[source].segment, s)
  end;
end;

procedure post_write(source : Source; s : Segment; entry : Link);
begin
  assert port[source].step = WRITE_IDLE "second link write from one requester";
  port[source].step := WRITE_READ;
  port[source].segment := s;
  port[source].entry := entry;
end;

-- ---------------------------------------------------------------------------
-- Shared steps
-- ---------------------------------------------------------------------------

procedure release_old_chain(old : Header);
begin
  if old.valid then
    assert defer_count < DEFER_DEPTH "deferred queue overflow";
    defer[defer_count].head := old.head;
    defer[defer_count].tail := old.tail;
    defer[defer_count].count := old.count;
    for c : Context do
      defer[defer_count].waiting[c] := walker[c].phase != CONTEXT_IDLE;
    end;
    cover "replaced chain held by a busy context"
      exists c : Context do defer[defer_count].waiting[c] end;
    defer_count := defer_count + 1;
  end;
end;

procedure writer_done();
begin
  writer.state := WRITER_IDLE;
  undefine writer.tile;
  undefine writer.count;
  undefine writer.allocated;
  undefine writer.head;
  undefine writer.tail;
  undefine writer.segment;
end;

procedure context_done(c : Context);
begin
  alias w : walker[c] do
    w.phase := CONTEXT_IDLE;
    undefine w.tile;
    undefine w.target;
    undefine w.head;
    undefine w.count;
    undefine w.at;
    undefine w.hops;
    w.ar.valid := false;
    undefine w.ar.segment;
    w.r.valid := false;
    undefine w.r.word;
  end;
  for d : DeferSlot do
    if d < defer_count then
      defer[d].waiting[c] := false;
    end;
  end;
end;

procedure send_read(c : Context);
begin
  alias w : walker[c] do
    assert walk_owns(c, w.at) "walker reads a segment outside its chain";
    w.ar.valid := true;
    w.ar.segment := w.at;
    w.phase := CONTEXT_WAIT_R;
    undefine w.hops;
  end;
end;

procedure send_burst(s : Segment; index : Index);
begin
  cover "segment reused before its old burst is written"
    exists i : Slot do i < write_count & write_queue[i].segment = s end;
  write_queue[write_count].segment := s;
  write_queue[write_count].data.tile := writer.tile;
  write_queue[write_count].data.head := writer.head;
  write_queue[write_count].data.index := index;
  write_count := write_count + 1;
  writer.outstanding := writer.outstanding + 1;
end;

-- The close write sets the end flag of the tile's last segment. Until then
-- that entry still holds its free-list link, which nothing reads.
procedure close_tile();
var
  entry : Link;
begin
  entry.last := true;
  undefine entry.next;
  post_write(FROM_WRITER, writer.tail, entry);
  writer.state := WRITER_CLOSE;
end;

-- ---------------------------------------------------------------------------
-- Completion of a link write
-- ---------------------------------------------------------------------------

procedure writer_link_done();
begin
  if writer.state = WRITER_LINK then
    send_burst(writer.segment, writer.allocated);
    writer.tail := writer.segment;
    undefine writer.segment;
    writer.allocated := writer.allocated + 1;
    if writer.allocated = writer.count then
      close_tile();
    else
      writer.state := WRITER_ALLOCATE;
    end;
  elsif writer.state = WRITER_CLOSE then
    writer.state := WRITER_WAIT_B;
  else
    error "writer link ready in a state without a link write";
  end;
end;

procedure release_done();
begin
  if !release.active then
    error "allocator link ready without a release";
  end;
  free_head := release.head;
  free_count := free_count + release.count;
  release.active := false;
  undefine release.head;
  undefine release.tail;
  undefine release.count;
end;

-- ---------------------------------------------------------------------------
-- Shared link port
-- ---------------------------------------------------------------------------

-- A write may read its word while another write waits for its write-back.
-- The allocator's release goes first.
ruleset source : Source do
  rule "link write reads its word"
    port[source].step = WRITE_READ
    & (source = FROM_ALLOCATOR | port[FROM_ALLOCATOR].step != WRITE_READ)
  ==>
  begin
    alias p : port[source] do
      for s : Segment do
        if same_word(s, p.segment) then
          p.copy[s] := link[s];
        end;
      end;
      p.step := WRITE_MERGE;
    end;
  end;

  rule "link write merges its word"
    port[source].step = WRITE_MERGE
  ==>
  begin
    alias p : port[source] do
      cover "second write to a word waits for the first"
        exists other : Source do
          other != source & port[other].step = WRITE_READ
          & same_word(port[other].segment, p.segment)
        end;
      for s : Segment do
        if same_word(s, p.segment) then
          if s = p.segment then
            link[s] := p.entry;
          else
            link[s] := p.copy[s];
          end;
        end;
      end;
      last_written[p.segment] := p.entry;
      p.step := WRITE_IDLE;
      undefine p.segment;
      undefine p.entry;
      undefine p.copy;
    end;
    if source = FROM_ALLOCATOR then
      release_done();
    else
      writer_link_done();
    end;
  end;

  -- A hop claim in the write-back cycle drops the write, which then starts
  -- again from its read.
  rule "hop claim drops link write"
    port[source].step = WRITE_MERGE
    & exists c : Context do walker[c].phase = CONTEXT_HOP end
  ==>
  begin
    cover "write dropped with another write waiting"
      exists other : Source do port[other].step = WRITE_READ end;
    port[source].step := WRITE_READ;
    undefine port[source].copy;
  end;
end;

-- ---------------------------------------------------------------------------
-- Free-ID cache refill
-- ---------------------------------------------------------------------------

-- The refill read and the release share the allocator's list sequencer, so
-- the list head does not move between a release's entry and its write-back.
rule "allocator refills free-ID cache"
  !cache.valid & free_count > 0 & !release.active
==>
var
  s : Segment;
begin
  s := free_head;
  cover "refill reads a word between a write's two steps" writing_word(s);
  assert same_entry(link[s], last_written[s]) "refill reads a stale entry";
  if free_count > 1 then
    assert !link[s].last "free list ends early";
    free_head := link[s].next;
  else
    undefine free_head;
  end;
  free_count := free_count - 1;
  cache.valid := true;
  cache.segment := s;
end;

-- ---------------------------------------------------------------------------
-- Tile writer
-- ---------------------------------------------------------------------------

ruleset t : Tile; n : 1 .. MAX_CHAIN do
  rule "writer starts tile"
    writer.state = WRITER_IDLE
  ==>
  begin
    writer.state := WRITER_ALLOCATE;
    writer.tile := t;
    writer.count := n;
    writer.allocated := 0;
  end;
end;

-- The writer counts bursts short of their B across tiles and stops at the
-- counter's limit, because a drop can leave a whole chain of them behind.
-- A later segment's burst waits until the previous entry links to it.
rule "writer allocates segment"
  writer.state = WRITER_ALLOCATE & cache.valid & writer.outstanding < WRITE_DEPTH
==>
var
  s     : Segment;
  entry : Link;
begin
  s := cache.segment;
  cache.valid := false;
  undefine cache.segment;

  if writer.allocated = 0 then
    writer.head := s;
    writer.tail := s;
    send_burst(s, 0);
    writer.allocated := 1;
    if writer.count = 1 then
      close_tile();
    end;
  else
    writer.segment := s;
    entry.last := false;
    entry.next := s;
    post_write(FROM_WRITER, writer.tail, entry);
    writer.state := WRITER_LINK;
  end;
end;

-- The partial chain goes back at once although its bursts may still lack
-- their B. The outstanding count is kept, so the next install also waits for
-- those Bs and a reused segment's new data lands after its stale data. The
-- chain enters the deferred queue with no busy context, and its release
-- writes the end flag that its tail never got.
rule "writer drops tile on pool exhaustion"
  writer.state = WRITER_ALLOCATE & !cache.valid & free_count = 0
  & defer_count = 0 & !release.active
==>
var
  old : Header;
begin
  cover "tile dropped with bursts in flight" writer.outstanding > 0;
  if writer.allocated > 0 then
    defer[0].head := writer.head;
    defer[0].tail := writer.tail;
    defer[0].count := writer.allocated;
    for c : Context do
      defer[0].waiting[c] := false;
    end;
    defer_count := 1;
  end;

  old := header[writer.tile];
  header[writer.tile].valid := false;
  undefine header[writer.tile].head;
  undefine header[writer.tile].tail;
  undefine header[writer.tile].count;
  cover "dropped tile releases an old chain" old.valid;
  release_old_chain(old);

  writer_done();
end;

rule "writer installs header"
  writer.state = WRITER_WAIT_B & writer.outstanding = 0
  & (!header[writer.tile].valid | defer_count < DEFER_DEPTH)
==>
var
  old : Header;
begin
  old := header[writer.tile];
  header[writer.tile].valid := true;
  header[writer.tile].head := writer.head;
  header[writer.tile].tail := writer.tail;
  header[writer.tile].count := writer.count;
  release_old_chain(old);

  writer_done();
end;

-- ---------------------------------------------------------------------------
-- Deferred free
-- ---------------------------------------------------------------------------

-- The tail's new entry is taken from the list head when the queue pops, and
-- the chain joins the list only when that entry is written.
rule "deferred chain released through its tail"
  defer_count > 0 & forall c : Context do !defer[0].waiting[c] end
  & !release.active
==>
var
  entry : Link;
begin
  release.active := true;
  release.head := defer[0].head;
  release.tail := defer[0].tail;
  release.count := defer[0].count;
  entry.last := free_count = 0;
  if free_count > 0 then
    entry.next := free_head;
  else
    undefine entry.next;
  end;
  post_write(FROM_ALLOCATOR, defer[0].tail, entry);

  for d : DeferSlot do
    if d + 1 < defer_count then
      defer[d] := defer[d + 1];
    end;
  end;
  defer_count := defer_count - 1;
  undefine defer[defer_count];
end;

-- ---------------------------------------------------------------------------
-- AXI4 memory
-- ---------------------------------------------------------------------------

rule "memory takes oldest burst"
  write_count > 0
==>
begin
  memory[write_queue[0].segment].written := true;
  memory[write_queue[0].segment].data := write_queue[0].data;
  for i : Slot do
    if i + 1 < write_count then
      write_queue[i] := write_queue[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_queue[write_count];
  b_in_flight := b_in_flight + 1;
end;

rule "B reaches writer"
  b_in_flight > 0
==>
begin
  if writer.outstanding = 0 then
    error "B with no segment burst outstanding";
  end;
  writer.outstanding := writer.outstanding - 1;
  b_in_flight := b_in_flight - 1;
end;

ruleset c : Context do
  rule "memory answers AR"
    walker[c].ar.valid
  ==>
  begin
    alias w : walker[c] do
      if w.r.valid then
        error "second AR on one ID";
      end;
      w.r.valid := true;
      w.r.word := memory[w.ar.segment];
      w.ar.valid := false;
      undefine w.ar.segment;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Walker contexts
-- ---------------------------------------------------------------------------

ruleset c : Context; t : Tile; k : Index do
  rule "context accepts request"
    walker[c].phase = CONTEXT_IDLE
  ==>
  begin
    walker[c].phase := CONTEXT_LOOKUP;
    walker[c].tile := t;
    walker[c].target := k;
  end;
end;

ruleset c : Context do
  rule "context reads header"
    walker[c].phase = CONTEXT_LOOKUP
  ==>
  begin
    alias w : walker[c]; h : header[walker[c].tile] do
      if !h.valid then
        context_done(c);
      else
        w.head := h.head;
        w.count := h.count;
        w.at := h.head;
        w.hops := 0;
        if w.target = 0 then
          send_read(c);
        else
          w.phase := CONTEXT_HOP;
        end;
      end;
    end;
  end;

  rule "context follows link"
    walker[c].phase = CONTEXT_HOP
  ==>
  begin
    alias w : walker[c] do
      assert walk_owns(c, w.at) "walker reads a link outside its chain";
      cover "hop reads a word between a write's two steps" writing_word(w.at);
      assert same_entry(link[w.at], last_written[w.at]) "hop reads a stale entry";
      if link[w.at].last then
        assert w.target >= w.count "chain ends inside the tile";
        context_done(c);
      else
        w.at := link[w.at].next;
        w.hops := w.hops + 1;
        if w.hops = w.target then
          send_read(c);
        end;
      end;
    end;
  end;

  rule "R reaches context"
    walker[c].r.valid
  ==>
  begin
    alias w : walker[c] do
      if w.phase != CONTEXT_WAIT_R then
        error "R for a context that sent no AR";
      end;
      cover "read served from a replaced chain"
        !header[w.tile].valid | header[w.tile].head != w.head;
      assert w.r.word.written "segment read before its burst was written";
      assert w.r.word.data.tile = w.tile & w.r.word.data.head = w.head
             & w.r.word.data.index = w.target
             "read returns data older than the walked chain";
    end;
    context_done(c);
  end;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

-- Reset leaves the free list in segment order with every header invalid.
-- Consecutive free segments fall in different words, as consecutive IDs
-- fall in different banks.
startstate "core reset"
var
  previous : Segment;
  first    : boolean;
  position : 0 .. SEGMENTS;
  rank     : 0 .. WORDS;
begin
  first := true;
  position := 0;
  for s : Segment do
    if first then
      free_head := s;
      first := false;
    else
      link[previous].last := false;
      link[previous].next := s;
    end;
    link[s].last := true;
    undefine link[s].next;

    rank := 0;
    for w : LinkWord do
      if rank = position % WORDS then
        word_of[s] := w;
      end;
      rank := rank + 1;
    end;
    position := position + 1;

    memory[s].written := false;
    undefine memory[s].data;
    previous := s;
  end;
  free_count := SEGMENTS;
  last_written := link;

  for source : Source do
    port[source].step := WRITE_IDLE;
    undefine port[source].segment;
    undefine port[source].entry;
    undefine port[source].copy;
  end;
  release.active := false;
  undefine release.head;
  undefine release.tail;
  undefine release.count;
  cache.valid := false;
  undefine cache.segment;

  for t : Tile do
    header[t].valid := false;
    undefine header[t].head;
    undefine header[t].tail;
    undefine header[t].count;
  end;

  undefine defer;
  defer_count := 0;
  undefine write_queue;
  write_count := 0;
  b_in_flight := 0;

  writer.outstanding := 0;
  writer_done();

  for c : Context do
    context_done(c);
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "every entry holds its last written value"
  forall s : Segment do same_entry(link[s], last_written[s]) end;

invariant "every segment has exactly one owner"
  forall s : Segment do owners(s) = 1 end;

invariant "free list ends at its count"
  free_count = 0 | well_formed(free_head, free_count);

invariant "installed chains end at their tail"
  forall t : Tile do
    header[t].valid
    -> (well_formed(header[t].head, header[t].count)
        & tail_of(header[t].head, header[t].count) = header[t].tail)
  end;

invariant "outstanding count matches the channels"
  writer.outstanding = write_count + b_in_flight;

cover "writer waits for a deferred free"
  writer.state = WRITER_ALLOCATE & !cache.valid & free_count = 0 & defer_count > 0;

cover "deferred queue full"
  defer_count = DEFER_DEPTH;

cover "two link writes on one word"
  port[FROM_ALLOCATOR].step != WRITE_IDLE & port[FROM_WRITER].step != WRITE_IDLE
  & same_word(port[FROM_ALLOCATOR].segment, port[FROM_WRITER].segment);

liveness "writer returns to idle"
  writer.state = WRITER_IDLE;

liveness "every context drains"
  forall c : Context do walker[c].phase = CONTEXT_IDLE end;

liveness "every link write completes"
  forall source : Source do port[source].step = WRITE_IDLE end;
