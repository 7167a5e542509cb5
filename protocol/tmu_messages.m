-- Tag-matching message model
--
-- The keys hold one context and one tag value and no post has any-tag, so
-- only the source and any-source decide a match and the hash. Each tile's
-- command channel holds two commands.

const
  TILES: 2;
  ENTRIES: 2;
  SLOTS: 2;
  DEPTH: 2;
  CONTEXTS: 1;
  LIVE: TILES * ENTRIES;
  HANDLES: 2;
  TAGS: 1;
  WILD_TAG: false;

  -- Select a broken variant for a counterexample, 0 is the design
  --   1  tile applies a post ahead of the header queued before it
  --   2  hdr_ready ignores the completion credit
  --   3  free bit set at grant, before the retire is queued
  --   4  flush sent without draining the ports and the loop
  FAULT: 0;

type
  tile_t: 0..TILES-1;
  entry_t: 0..ENTRIES-1;
  seq_t: 0..LIVE+DEPTH-1;
  id_t: 0..LIVE-1;
  handle_t: 0..HANDLES-1;
  bit_t: 0..1;
  depth_t: 0..DEPTH;
  count_t: 0..LIVE+DEPTH;

  context_t: 0..CONTEXTS-1;
  tag_t: 0..TAGS-1;

  key_t: record
    context: context_t;
    source: bit_t;
    tag: tag_t;
  end;

  kind_t: enum { POST, HEADER, RETIRE, FLUSH };

  command_t: record
    kind: kind_t;
    entry: entry_t;
    key: key_t;
    any_source: boolean;
    any_tag: boolean;
    seq: seq_t;
  end;

  channel_t: record
    count: depth_t;
    slot: array [0..DEPTH-1] of command_t;
  end;

  cam_entry_t: record
    valid: boolean;
    key: key_t;
    any_source: boolean;
    any_tag: boolean;
    seq: seq_t;
  end;

  result_t: record
    valid: boolean;
    hit: boolean;
    entry: entry_t;
    seq: seq_t;
  end;

  completion_t: record
    handle: handle_t;
  end;

  loop_t: record
    active: boolean;
    handle: handle_t;
    expect_hit: boolean;
    expect_id: id_t;
    result: array [tile_t] of result_t;
  end;

  posted_t: record
    id: id_t;
    tile: tile_t;
    entry: entry_t;
    key: key_t;
    any_source: boolean;
    any_tag: boolean;
  end;

  mode_t: enum { RUNNING, HOLDING, FLUSHING };

var
  cam: array [tile_t] of array [entry_t] of cam_entry_t;
  command: array [tile_t] of channel_t;
  reply: array [tile_t] of result_t;

  busy: array [tile_t] of array [entry_t] of boolean;
  store: array [tile_t] of array [entry_t] of id_t;
  loop: loop_t;
  cpl_count: 0..SLOTS;
  cpl: array [0..SLOTS-1] of completion_t;
  next_handle: handle_t;
  mode: mode_t;

  -- Reference queue of unmatched posts, oldest first
  posted_count: 0..LIVE;
  posted: array [0..LIVE-1] of posted_t;
  out_handle: handle_t;

-- Match rule
function matches(entry_key: key_t; any_source: boolean; any_tag: boolean;
                 header: key_t): boolean;
begin
  return entry_key.context = header.context
       & (any_source | entry_key.source = header.source)
       & (any_tag | entry_key.tag = header.tag);
end;

function hash(key: key_t; any_source: boolean): tile_t;
begin
  if any_source then
    return key.context;
  end;
  return (key.context + key.source) % TILES;
end;

-- Channel helpers
procedure push(var channel: channel_t; item: command_t);
begin
  if channel.count = DEPTH then
    error "command channel overflow";
  end;
  channel.slot[channel.count] := item;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: channel_t);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < channel.count then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

function room(need: depth_t): boolean;
begin
  for t: tile_t do
    if command[t].count + need > DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- Rank every live sequence number
procedure renumber();
var
  used: array [seq_t] of boolean;
  rank: array [seq_t] of count_t;
  total: count_t;
begin
  for s: seq_t do
    used[s] := false;
  end;

  for t: tile_t do
    for e: entry_t do
      if cam[t][e].valid then
        used[cam[t][e].seq] := true;
      end;
    end;
    for i: 0..DEPTH-1 do
      if i < command[t].count & command[t].slot[i].kind = POST then
        used[command[t].slot[i].seq] := true;
      end;
    end;
    if reply[t].valid & reply[t].hit then
      used[reply[t].seq] := true;
    end;
    if loop.active & loop.result[t].valid & loop.result[t].hit then
      used[loop.result[t].seq] := true;
    end;
  end;

  total := 0;
  for s: seq_t do
    rank[s] := total;
    if used[s] then
      total := total + 1;
    end;
  end;

  for t: tile_t do
    for e: entry_t do
      if cam[t][e].valid then
        cam[t][e].seq := rank[cam[t][e].seq];
      end;
    end;
    for i: 0..DEPTH-1 do
      if i < command[t].count & command[t].slot[i].kind = POST then
        command[t].slot[i].seq := rank[command[t].slot[i].seq];
      end;
    end;
    if reply[t].valid & reply[t].hit then
      reply[t].seq := rank[reply[t].seq];
    end;
    if loop.active & loop.result[t].valid & loop.result[t].hit then
      loop.result[t].seq := rank[loop.result[t].seq];
    end;
  end;
end;

function next_seq(): count_t;
var
  used: array [seq_t] of boolean;
  total: count_t;
begin
  for s: seq_t do
    used[s] := false;
  end;
  for t: tile_t do
    for e: entry_t do
      if cam[t][e].valid then
        used[cam[t][e].seq] := true;
      end;
    end;
    for i: 0..DEPTH-1 do
      if i < command[t].count & command[t].slot[i].kind = POST then
        used[command[t].slot[i].seq] := true;
      end;
    end;
  end;
  total := 0;
  for s: seq_t do
    if used[s] then
      total := total + 1;
    end;
  end;
  return total;
end;

function free_in(t: tile_t): boolean;
begin
  for e: entry_t do
    if !busy[t][e] then
      return true;
    end;
  end;
  return false;
end;

startstate
begin
  for t: tile_t do
    for e: entry_t do
      cam[t][e].valid := false;
      undefine cam[t][e].key;
      undefine cam[t][e].any_source;
      undefine cam[t][e].any_tag;
      undefine cam[t][e].seq;
      busy[t][e] := false;
      undefine store[t][e];
    end;
    command[t].count := 0;
    undefine command[t].slot;
    undefine reply[t];
    reply[t].valid := false;
  end;
  undefine loop;
  loop.active := false;
  cpl_count := 0;
  undefine cpl;
  next_handle := 0;
  out_handle := 0;
  mode := RUNNING;
  posted_count := 0;
  undefine posted;
end;

-- Accept a post
ruleset context: context_t; source: bit_t; tag: tag_t;
        any_source: boolean; any_tag: boolean do
  rule "post"
    (WILD_TAG | !any_tag) & mode = RUNNING & (exists t: tile_t do free_in(t) end) & room(1)
  ==>
  var
    key: key_t;
    t: tile_t;
    e: entry_t;
    id: id_t;
    item: command_t;
  begin
    key.context := context;
    key.source := source;
    key.tag := tag;

    -- Pick the hashed tile, else the next one
    t := hash(key, any_source);
    if !free_in(t) then
      t := (t + 1) % TILES;
    end;
    e := 0;
    while busy[t][e] do
      e := e + 1;
    end;

    -- Stamp the descriptor with its own index
    id := t * ENTRIES + e;

    busy[t][e] := true;
    store[t][e] := id;

    item.kind := POST;
    item.entry := e;
    item.key := key;
    item.any_source := any_source;
    item.any_tag := any_tag;
    item.seq := next_seq();
    push(command[t], item);

    posted[posted_count].id := id;
    posted[posted_count].tile := t;
    posted[posted_count].entry := e;
    posted[posted_count].key := key;
    posted[posted_count].any_source := any_source;
    posted[posted_count].any_tag := any_tag;
    posted_count := posted_count + 1;
  end;
end;

-- Accept a header
ruleset context: context_t; source: bit_t; tag: tag_t do
  rule "header"
    mode = RUNNING & !loop.active & room(1)
    & (cpl_count < SLOTS | FAULT = 2)
  ==>
  var
    key: key_t;
    item: command_t;
    found: boolean;
    at: count_t;
  begin
    key.context := context;
    key.source := source;
    key.tag := tag;

    item.kind := HEADER;
    item.key := key;
    undefine item.entry;
    undefine item.any_source;
    undefine item.any_tag;
    undefine item.seq;
    for t: tile_t do
      push(command[t], item);
    end;

    -- Claim the oldest matching post in the reference queue
    found := false;
    at := 0;
    for i: 0..LIVE-1 do
      if !found & i < posted_count then
        if matches(posted[i].key, posted[i].any_source, posted[i].any_tag, key) then
          found := true;
          at := i;
        end;
      end;
    end;

    loop.active := true;
    loop.handle := next_handle;
    loop.expect_hit := found;
    if found then
      loop.expect_id := posted[at].id;
      for i: 0..LIVE-2 do
        if i >= at & i + 1 < posted_count then
          posted[i] := posted[i + 1];
        end;
      end;
      posted_count := posted_count - 1;
      undefine posted[posted_count];
    else
      undefine loop.expect_id;
    end;
    for t: tile_t do
      undefine loop.result[t];
      loop.result[t].valid := false;
    end;
    next_handle := (next_handle + 1) % HANDLES;
  end;
end;

-- Apply the oldest command in a tile
ruleset t: tile_t do
  rule "tile"
    command[t].count > 0
  ==>
  var
    item: command_t;
    best: result_t;
    at: 0..DEPTH-1;
  begin
    at := 0;

    -- Let a queued post overtake the header ahead of it
    if FAULT = 1 & command[t].count > 1 & command[t].slot[0].kind = HEADER
       & command[t].slot[1].kind = POST then
      at := 1;
    end;

    item := command[t].slot[at];
    if at = 1 then
      command[t].slot[1] := command[t].slot[0];
    end;
    pop(command[t]);

    switch item.kind
    case POST:
      if cam[t][item.entry].valid then
        error "post to a live entry";
      end;
      cam[t][item.entry].valid := true;
      cam[t][item.entry].key := item.key;
      cam[t][item.entry].any_source := item.any_source;
      cam[t][item.entry].any_tag := item.any_tag;
      cam[t][item.entry].seq := item.seq;

    case HEADER:
      if reply[t].valid then
        error "header while the previous result is unread";
      end;
      best.valid := true;
      best.hit := false;
      undefine best.entry;
      undefine best.seq;
      for e: entry_t do
        if cam[t][e].valid then
          if matches(cam[t][e].key, cam[t][e].any_source, cam[t][e].any_tag, item.key) then
            if !best.hit | cam[t][e].seq < best.seq then
              best.hit := true;
              best.entry := e;
              best.seq := cam[t][e].seq;
            end;
          end;
        end;
      end;
      reply[t] := best;

    case RETIRE:
      if !cam[t][item.entry].valid then
        error "retire of a free entry";
      end;
      cam[t][item.entry].valid := false;
      undefine cam[t][item.entry].key;
      undefine cam[t][item.entry].any_source;
      undefine cam[t][item.entry].any_tag;
      undefine cam[t][item.entry].seq;

    case FLUSH:
      for e: entry_t do
        cam[t][e].valid := false;
        undefine cam[t][e].key;
        undefine cam[t][e].any_source;
        undefine cam[t][e].any_tag;
        undefine cam[t][e].seq;
      end;
    end;

    renumber();
  end;
end;

-- Collect a tile result
ruleset t: tile_t do
  rule "result"
    reply[t].valid
  ==>
  begin
    if !loop.active then
      error "result with no header in flight";
    end;
    if loop.result[t].valid then
      error "second result for one header";
    end;
    loop.result[t] := reply[t];
    undefine reply[t];
    reply[t].valid := false;
  end;
end;

-- Grant, retire and complete
rule "grant"
  loop.active & loop.result[0].valid & loop.result[1].valid & room(1)
==>
var
  hit: boolean;
  t: tile_t;
  e: entry_t;
  best: seq_t;
  item: command_t;
  done: completion_t;
  data: id_t;
begin
  hit := false;
  t := 0;
  e := 0;
  best := 0;
  for i: tile_t do
    if loop.result[i].hit then
      if !hit | loop.result[i].seq < best then
        hit := true;
        t := i;
        e := loop.result[i].entry;
        best := loop.result[i].seq;
      end;
    end;
  end;

  done.handle := loop.handle;
  data := 0;
  if hit then
    data := store[t][e];
    undefine store[t][e];
    item.kind := RETIRE;
    item.entry := e;
    undefine item.key;
    undefine item.any_source;
    undefine item.any_tag;
    undefine item.seq;
    push(command[t], item);
    busy[t][e] := false;
  end;

  if hit != loop.expect_hit then
    error "match flag differs from the oldest posted receive";
  end;
  if hit then
    if data != loop.expect_id then
      error "descriptor differs from the oldest posted receive";
    end;
  end;

  if cpl_count = SLOTS then
    error "completion lost to a full buffer";
  end;
  cpl[cpl_count] := done;
  cpl_count := cpl_count + 1;

  undefine loop;
  loop.active := false;
  renumber();
end;

-- Free the entry at grant and queue the retire later
rule "early release"
  FAULT = 3 & loop.active & loop.result[0].valid & loop.result[1].valid
  & (loop.result[0].hit | loop.result[1].hit)
==>
var
  t: tile_t;
begin
  t := 0;
  if !loop.result[0].hit | (loop.result[1].hit & loop.result[1].seq < loop.result[0].seq) then
    t := 1;
  end;
  busy[t][loop.result[t].entry] := false;
end;

-- Drain a completion
rule "cpl_ready"
  cpl_count > 0
==>
begin
  if cpl[0].handle != out_handle then
    error "completion out of header order";
  end;
  out_handle := (out_handle + 1) % HANDLES;
  if cpl_count > 1 then
    cpl[0] := cpl[1];
  end;
  cpl_count := cpl_count - 1;
  undefine cpl[cpl_count];
end;

-- Hold the ports for MBIST
rule "hold"
  mode = RUNNING
==>
begin
  mode := HOLDING;
end;

-- Flush once drained
rule "flush"
  mode = HOLDING & room(1)
  & (FAULT = 4 | (!loop.active & cpl_count = 0
                  & command[0].count = 0 & command[1].count = 0))
==>
var
  item: command_t;
begin
  item.kind := FLUSH;
  undefine item.entry;
  undefine item.key;
  undefine item.any_source;
  undefine item.any_tag;
  undefine item.seq;
  for t: tile_t do
    push(command[t], item);
    for e: entry_t do
      busy[t][e] := false;
      undefine store[t][e];
    end;
  end;
  posted_count := 0;
  undefine posted;
  mode := FLUSHING;
end;

-- Release the ports after the flush
rule "resume"
  mode = FLUSHING & command[0].count = 0 & command[1].count = 0
==>
begin
  for t: tile_t do
    for e: entry_t do
      if cam[t][e].valid then
        error "valid entry after a flush";
      end;
    end;
  end;
  mode := RUNNING;
end;

-- Ownership of every entry
invariant "every unmatched post owns its entry"
  forall i: 0..LIVE-1 do
    i < posted_count
    -> (busy[posted[i].tile][posted[i].entry]
        & store[posted[i].tile][posted[i].entry] = posted[i].id)
  end;

invariant "no entry held without a post"
  forall t: tile_t do forall e: entry_t do
      busy[t][e]
      -> (exists i: 0..LIVE-1 do
            i < posted_count & posted[i].tile = t & posted[i].entry = e
          end
          | (loop.active & loop.expect_hit & store[t][e] = loop.expect_id))
    end end;

liveness "loop drains"
  !loop.active & cpl_count = 0;
