-- ===========================================================================
-- head_cache_pipeline.m    Chain-head cache pipeline, cycle by cycle
-- ===========================================================================

const
  SETS      : 2;
  SET_TILES : 3;
  TILES     : 4;
  WAYS      : 2;
  VERSIONS  : 2;
  WB_DEPTH  : 2;

-- Tiles 0 to 2 share set 0 and tile 3 sits alone in set 1, so a tag write in
-- one set runs beside a lookup of the other.
type
  Tile     : 0 .. TILES - 1;
  SetIndex : 0 .. SETS - 1;
  Way      : scalarset(WAYS);
  Version  : 0 .. VERSIONS - 1;
  WbSlot   : 0 .. WB_DEPTH - 1;
  WbFill   : 0 .. WB_DEPTH;

  Line : record
    valid : boolean;
    dirty : boolean;
    tag   : Tile;
    data  : Version;
  end;

  Set : array [Way] of Line;

  Source : enum { FROM_WRITER, FROM_WALKER };

  RequestState : enum { REQUEST_IDLE, REQUEST_WAITING, REQUEST_IN_PIPE };

  Requester : record
    state : RequestState;
    tile  : Tile;
    value : Version;
  end;

  TagRead : record
    valid  : boolean;
    source : Source;
  end;

  Compare : record
    valid  : boolean;
    source : Source;
    ways   : Set;
  end;

  TagWrite : record
    valid : boolean;
    set   : SetIndex;
    way   : Way;
    line  : Line;
  end;

  MissPhase : enum { MISS_IDLE, MISS_WRITE_BACK, MISS_WAIT_B, MISS_READ };

  Miss : record
    phase   : MissPhase;
    source  : Source;
    way     : Way;
    victim  : Line;
    r_valid : boolean;
    r_data  : Version;
  end;

  WriteBack : record
    tag     : Tile;
    data    : Version;
    applied : boolean;
  end;

var
  cache      : array [SetIndex] of Set;
  dram       : array [Tile] of Version;
  latest     : array [Tile] of Version;
  writer     : Requester;
  walker     : Requester;
  tag_read   : TagRead;
  compare    : Compare;
  tag_write  : TagWrite;
  miss       : Miss;
  wb_queue   : array [WbSlot] of WriteBack;
  wb_count   : WbFill;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function set_of(t : Tile) : SetIndex;
begin
  return t / SET_TILES;
end;

function request_tile(source : Source) : Tile;
begin
  if source = FROM_WRITER then
    return writer.tile;
  else
    return walker.tile;
  end;
end;

function wb_pending(t : Tile) : boolean;
begin
  return exists i : WbSlot do i < wb_count & wb_queue[i].tag = t end;
end;

function any_invalid(ways : Set) : boolean;
begin
  return exists w : Way do !ways[w].valid end;
end;

-- The victim is free among valid ways, which covers every pseudo-LRU order.
function victim_allowed(v : Way) : boolean;
var
  view : Set;
begin
  if !compare.valid then
    return true;
  end;
  view := compare.ways;
  if tag_write.valid & tag_write.set = set_of(request_tile(compare.source)) then
    view[tag_write.way] := tag_write.line;
  end;
  return !any_invalid(view) | !view[v].valid;
end;

procedure finish(source : Source);
begin
  if source = FROM_WRITER then
    writer.state := REQUEST_IDLE;
    undefine writer.tile;
    undefine writer.value;
  else
    walker.state := REQUEST_IDLE;
    undefine walker.tile;
  end;
end;

procedure retry(source : Source);
begin
  if source = FROM_WRITER then
    writer.state := REQUEST_WAITING;
  else
    walker.state := REQUEST_WAITING;
  end;
end;

-- ---------------------------------------------------------------------------
-- Requesters
-- ---------------------------------------------------------------------------

ruleset t : Tile do
  rule "writer raises install"
    writer.state = REQUEST_IDLE
  ==>
  begin
    writer.state := REQUEST_WAITING;
    writer.tile := t;
    writer.value := (latest[t] + 1) % VERSIONS;
  end;

  rule "walker raises lookup"
    walker.state = REQUEST_IDLE
  ==>
  begin
    walker.state := REQUEST_WAITING;
    walker.tile := t;
  end;
end;

-- ---------------------------------------------------------------------------
-- AXI4 memory
-- ---------------------------------------------------------------------------

rule "memory answers fill"
  miss.phase = MISS_READ & !miss.r_valid
==>
begin
  miss.r_valid := true;
  miss.r_data := dram[request_tile(miss.source)];
end;

rule "memory takes oldest write-back"
  exists i : WbSlot do i < wb_count & !wb_queue[i].applied end
==>
var
  done : boolean;
begin
  done := false;
  for i : WbSlot do
    if !done & i < wb_count then
      if !wb_queue[i].applied then
        dram[wb_queue[i].tag] := wb_queue[i].data;
        wb_queue[i].applied := true;
        done := true;
      end;
    end;
  end;
end;

rule "write-back B returns"
  wb_count > 0 & wb_queue[0].applied
==>
begin
  for i : WbSlot do
    if i + 1 < wb_count then
      wb_queue[i] := wb_queue[i + 1];
    end;
  end;
  wb_count := wb_count - 1;
  undefine wb_queue[wb_count];
end;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

ruleset victim : Way do
  rule "core_clk"
    victim_allowed(victim)
  ==>
  var
    view        : Set;
    hit         : boolean;
    hit_way     : Way;
    t           : Tile;
    fill_write  : boolean;
    port_busy   : boolean;
    flush       : boolean;
    next_write  : TagWrite;
    next_miss   : boolean;
    sram        : array [SetIndex] of Set;
    s           : SetIndex;
  begin
    sram := cache;
    fill_write := miss.phase = MISS_READ & miss.r_valid;
    assert !(fill_write & tag_write.valid) "fill and tag write share the port";
    port_busy := fill_write | tag_write.valid;
    flush := false;
    next_miss := false;
    next_write.valid := false;
    undefine next_write.set;
    undefine next_write.way;
    undefine next_write.line;

    -- compare with tag write bypass
    if compare.valid then
      t := request_tile(compare.source);
      cover "tag write in the other set during a compare"
        tag_write.valid & tag_write.set != set_of(t);
      view := compare.ways;
      if tag_write.valid & tag_write.set = set_of(t) then
        view[tag_write.way] := tag_write.line;
      end;
      hit := false;
      for w : Way do
        if view[w].valid then
          if view[w].tag = t then
            hit := true;
            hit_way := w;
          end;
        end;
      end;

      if hit then
        cover "tag write bypassed to a compare"
          tag_write.valid & tag_write.way = hit_way;
        assert view[hit_way].data = latest[t] "cache returns a stale header";
        if compare.source = FROM_WRITER then
          latest[t] := writer.value;
          next_write.valid := true;
          next_write.set := set_of(t);
          next_write.way := hit_way;
          next_write.line := view[hit_way];
          next_write.line.dirty := true;
          next_write.line.data := writer.value;
        end;
        finish(compare.source);
      else
        -- The request behind a miss has read tags that the fill will change,
        -- so it is sent back to its requester and arbitrates again.
        assert miss.phase = MISS_IDLE "second miss outstanding";
        flush := true;
        next_miss := true;
        miss.source := compare.source;
        miss.way := victim;
        miss.r_valid := false;
        undefine miss.r_data;
        cover "install evicts a dirty line"
          compare.source = FROM_WRITER & view[victim].valid & view[victim].dirty;
        if view[victim].valid & view[victim].dirty then
          miss.victim := view[victim];
        else
          undefine miss.victim;
        end;
      end;
    end;

    -- tag and data write
    if tag_write.valid then
      cache[tag_write.set][tag_write.way] := tag_write.line;
    end;
    tag_write := next_write;

    -- miss sequence
    switch miss.phase
    case MISS_WRITE_BACK:
      if wb_count < WB_DEPTH then
        wb_queue[wb_count].tag := miss.victim.tag;
        wb_queue[wb_count].data := miss.victim.data;
        wb_queue[wb_count].applied := false;
        wb_count := wb_count + 1;
        undefine miss.victim;
        miss.phase := MISS_WAIT_B;
      end;
    case MISS_WAIT_B:
      cover "fill waits for a write-back of its line"
        wb_pending(request_tile(miss.source));
      if !wb_pending(request_tile(miss.source)) then
        miss.phase := MISS_READ;
      end;
    case MISS_READ:
      if miss.r_valid then
        t := request_tile(miss.source);
        assert miss.r_data = latest[t] "fill returns a stale header";
        s := set_of(t);
        cache[s][miss.way].valid := true;
        cache[s][miss.way].tag := t;
        if miss.source = FROM_WRITER then
          latest[t] := writer.value;
          cache[s][miss.way].dirty := true;
          cache[s][miss.way].data := writer.value;
        else
          cache[s][miss.way].dirty := false;
          cache[s][miss.way].data := miss.r_data;
        end;
        finish(miss.source);
        miss.phase := MISS_IDLE;
        undefine miss.source;
        undefine miss.way;
        miss.r_valid := false;
        undefine miss.r_data;
      end;
    end;

    if next_miss then
      if isundefined(miss.victim.tag) then
        miss.phase := MISS_WAIT_B;
      else
        miss.phase := MISS_WRITE_BACK;
      end;
    end;

    -- tag read stage
    compare.valid := false;
    undefine compare.source;
    undefine compare.ways;
    if tag_read.valid then
      if flush then
        cover "request flushed behind a miss" true;
        retry(tag_read.source);
        tag_read.valid := false;
        undefine tag_read.source;
      elsif !port_busy then
        compare.valid := true;
        compare.source := tag_read.source;
        compare.ways := sram[set_of(request_tile(tag_read.source))];
        tag_read.valid := false;
        undefine tag_read.source;
      end;
    end;

    -- admission, writer first
    if !tag_read.valid & miss.phase = MISS_IDLE & !flush then
      if writer.state = REQUEST_WAITING then
        writer.state := REQUEST_IN_PIPE;
        tag_read.valid := true;
        tag_read.source := FROM_WRITER;
      elsif walker.state = REQUEST_WAITING then
        walker.state := REQUEST_IN_PIPE;
        tag_read.valid := true;
        tag_read.source := FROM_WALKER;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "core reset"
begin
  for s : SetIndex do
    for w : Way do
      cache[s][w].valid := false;
      cache[s][w].dirty := false;
      undefine cache[s][w].tag;
      undefine cache[s][w].data;
    end;
  end;
  for t : Tile do
    dram[t] := 0;
    latest[t] := 0;
  end;

  writer.state := REQUEST_IDLE;
  undefine writer.tile;
  undefine writer.value;
  walker.state := REQUEST_IDLE;
  undefine walker.tile;

  tag_read.valid := false;
  undefine tag_read.source;
  compare.valid := false;
  undefine compare.source;
  undefine compare.ways;
  tag_write.valid := false;
  undefine tag_write.set;
  undefine tag_write.way;
  undefine tag_write.line;

  miss.phase := MISS_IDLE;
  undefine miss.source;
  undefine miss.way;
  undefine miss.victim;
  miss.r_valid := false;
  undefine miss.r_data;

  undefine wb_queue;
  wb_count := 0;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no two ways hold one tag"
  forall s : SetIndex do forall a : Way do forall b : Way do
    (a != b & cache[s][a].valid & cache[s][b].valid)
    -> cache[s][a].tag != cache[s][b].tag
  end end end;

invariant "a line sits in its own set"
  forall s : SetIndex do forall w : Way do
    cache[s][w].valid -> set_of(cache[s][w].tag) = s
  end end;

-- An install hit is committed at compare and lands in the SRAM one cycle
-- later, so the pending tag write stands in for its way.
invariant "a cached header is the latest"
  (tag_write.valid -> tag_write.line.data = latest[tag_write.line.tag])
  & forall s : SetIndex do forall w : Way do
    (cache[s][w].valid & !(tag_write.valid & tag_write.set = s & tag_write.way = w))
    -> cache[s][w].data = latest[cache[s][w].tag]
  end end;

-- An uncached header must be the newest write-back of its line in flight,
-- or else already in DRAM.
invariant "no write-back is lost"
  forall t : Tile do
    (exists w : Way do cache[set_of(t)][w].valid & cache[set_of(t)][w].tag = t end)
    | (exists i : WbSlot do
         i < wb_count & wb_queue[i].tag = t & wb_queue[i].data = latest[t]
         & forall j : WbSlot do !(j > i & j < wb_count & wb_queue[j].tag = t) end
       end)
    | (!wb_pending(t) & dram[t] = latest[t])
  end;

cover "two write-backs short of their B"
  wb_count = WB_DEPTH;

liveness "requests complete"
  writer.state = REQUEST_IDLE & walker.state = REQUEST_IDLE;
