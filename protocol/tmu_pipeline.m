-- Tag-matching pipeline model
--
-- One rule firing is one clk cycle. The keys hold one context and one tag
-- value, so only the source and any-source decide a match and the hash, and
-- MBIST drain and flush are left to the message model.

const
  TILES: 2;
  ENTRIES: 2;
  SLOTS: 2;
  LIVE: TILES * ENTRIES;
  HANDLES: 2;
  WAIT_LIMIT: 2;

  -- Select a broken variant for a counterexample, 0 is the design
  --   1  tile applies the post lane before the header lane
  --   2  tile applies the retire lane last
  --   3  hdr_ready ignores the completion credit
  --   4  credit counts held completions but not headers in flight
  --   5  post_ready registered from the free count before the last reservation
  --   6  post_ready ignores the grant read
  --   7  next-tile search does not wrap
  --   8  tile applies the header lane before the retire lane
  FAULT: 0;

type
  tile_t: 0..TILES-1;
  entry_t: 0..ENTRIES-1;
  seq_t: 0..LIVE+1;
  count_t: 0..LIVE+2;
  id_t: 0..LIVE-1;
  handle_t: 0..HANDLES-1;
  source_t: 0..1;

  key_t: record
    source: source_t;
    any_source: boolean;
  end;

  cam_entry_t: record
    valid: boolean;
    key: key_t;
    seq: seq_t;
  end;

  post_lane_t: record
    valid: boolean;
    tile: tile_t;
    entry: entry_t;
    key: key_t;
    seq: seq_t;
  end;

  write_t: record
    valid: boolean;
    tile: tile_t;
    entry: entry_t;
  end;

  -- Header state that travels with the header
  ticket_t: record
    handle: handle_t;
    expect_hit: boolean;
    expect_id: id_t;
  end;

  header_lane_t: record
    valid: boolean;
    source: source_t;
    ticket: ticket_t;
  end;

  tile_result_t: record
    hit: boolean;
    entry: entry_t;
    seq: seq_t;
  end;

  result_t: record
    valid: boolean;
    tile: array [tile_t] of tile_result_t;
    ticket: ticket_t;
  end;

  grant_t: record
    valid: boolean;
    hit: boolean;
    tile: tile_t;
    entry: entry_t;
    ticket: ticket_t;
  end;

  posted_t: record
    tile: tile_t;
    entry: entry_t;
    key: key_t;
  end;

var
  cam: array [tile_t] of array [entry_t] of cam_entry_t;
  busy: array [tile_t] of array [entry_t] of boolean;
  store: array [tile_t] of array [entry_t] of id_t;

  post_lane: post_lane_t;
  write: write_t;
  header_lane: header_lane_t;
  result: result_t;
  grant: grant_t;
  read: grant_t;

  cpl_count: 0..SLOTS;
  cpl: array [0..SLOTS-1] of handle_t;
  post_ready: boolean;
  next_handle: handle_t;
  out_handle: handle_t;

  -- Header held on the port by the receive path
  offered: boolean;
  offered_source: source_t;
  waited: 0..WAIT_LIMIT;

  -- Reference queue of unmatched posts, oldest first
  posted_count: 0..LIVE;
  posted: array [0..LIVE-1] of posted_t;

function matches(key: key_t; source: source_t): boolean;
begin
  return key.any_source | key.source = source;
end;

function hash(key: key_t): tile_t;
begin
  if key.any_source then
    return 0;
  end;
  return key.source % TILES;
end;

function free_count(): count_t;
var
  total: count_t;
begin
  total := 0;
  for t: tile_t do
    for e: entry_t do
      if !busy[t][e] then
        total := total + 1;
      end;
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

procedure clear_entry(t: tile_t; e: entry_t);
begin
  cam[t][e].valid := false;
  undefine cam[t][e].key;
  undefine cam[t][e].seq;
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
    if result.valid & result.tile[t].hit then
      used[result.tile[t].seq] := true;
    end;
  end;
  if post_lane.valid then
    used[post_lane.seq] := true;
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
    if result.valid & result.tile[t].hit then
      result.tile[t].seq := rank[result.tile[t].seq];
    end;
  end;
  if post_lane.valid then
    post_lane.seq := rank[post_lane.seq];
  end;
end;

function next_seq(): count_t;
var
  top: count_t;
begin
  top := 0;
  for t: tile_t do
    for e: entry_t do
      if cam[t][e].valid & cam[t][e].seq + 1 > top then
        top := cam[t][e].seq + 1;
      end;
    end;
  end;
  return top;
end;

procedure apply_retire();
begin
  if read.valid & read.hit then
    if !cam[read.tile][read.entry].valid then
      error "retire of a free entry";
    end;
    clear_entry(read.tile, read.entry);
  end;
end;

procedure apply_header(var next: result_t);
begin
  undefine next;
  next.valid := false;
  if header_lane.valid then
    next.valid := true;
    next.ticket := header_lane.ticket;
    for t: tile_t do
      next.tile[t].hit := false;
      for e: entry_t do
        if cam[t][e].valid & matches(cam[t][e].key, header_lane.source) then
          if !next.tile[t].hit | cam[t][e].seq < next.tile[t].seq then
            next.tile[t].hit := true;
            next.tile[t].entry := e;
            next.tile[t].seq := cam[t][e].seq;
          end;
        end;
      end;
    end;
  end;
end;

procedure apply_post();
begin
  if post_lane.valid then
    if cam[post_lane.tile][post_lane.entry].valid then
      error "post to a live entry";
    end;
    cam[post_lane.tile][post_lane.entry].valid := true;
    cam[post_lane.tile][post_lane.entry].key := post_lane.key;
    cam[post_lane.tile][post_lane.entry].seq := post_lane.seq;
  end;
end;

startstate
begin
  for t: tile_t do
    for e: entry_t do
      clear_entry(t, e);
      busy[t][e] := false;
      undefine store[t][e];
    end;
  end;
  undefine post_lane;
  post_lane.valid := false;
  undefine write;
  write.valid := false;
  undefine header_lane;
  header_lane.valid := false;
  undefine result;
  result.valid := false;
  undefine grant;
  grant.valid := false;
  undefine read;
  read.valid := false;
  cpl_count := 0;
  undefine cpl;
  post_ready := true;
  next_handle := 0;
  out_handle := 0;
  offered := false;
  undefine offered_source;
  waited := 0;
  posted_count := 0;
  undefine posted;
end;

-- Advance one clk cycle
ruleset post_valid: boolean; source: source_t; any_source: boolean;
        header_valid: boolean; header_source: source_t;
        cpl_ready: boolean do
  rule "cycle"
    (post_valid | (source = 0 & !any_source))
    & (!any_source | source = 0)
    & (header_valid | header_source = 0)
    & (!offered | !header_valid)
  ==>
  var
    in_flight: count_t;
    hdr_ready: boolean;
    post_accept: boolean;
    header_accept: boolean;
    free_before: count_t;
    next_result: result_t;
    next_grant: grant_t;
    next_post: post_lane_t;
    next_header: header_lane_t;
    key: key_t;
    t: tile_t;
    e: entry_t;
    found: boolean;
    at: 0..LIVE-1;
    best: seq_t;
    data: id_t;
  begin
    -- Raise the receive path's header
    if header_valid then
      offered := true;
      offered_source := header_source;
    end;

    -- Readies from this cycle's registers
    in_flight := 0;
    if header_lane.valid then in_flight := in_flight + 1; end;
    if result.valid then in_flight := in_flight + 1; end;
    if grant.valid then in_flight := in_flight + 1; end;
    if read.valid then in_flight := in_flight + 1; end;
    hdr_ready := !header_lane.valid & !result.valid;
    if FAULT = 4 then
      hdr_ready := hdr_ready & cpl_count < SLOTS;
    elsif FAULT != 3 then
      hdr_ready := hdr_ready & cpl_count + in_flight < SLOTS;
    end;
    post_accept := post_valid & post_ready;
    header_accept := offered & hdr_ready;

    -- Drain the completion buffer
    if cpl_ready & cpl_count > 0 then
      if cpl[0] != out_handle then
        error "completion out of header order";
      end;
      out_handle := (out_handle + 1) % HANDLES;
      if cpl_count > 1 then
        cpl[0] := cpl[1];
      end;
      cpl_count := cpl_count - 1;
      undefine cpl[cpl_count];
    end;

    -- Descriptor store port
    if write.valid & read.valid then
      error "descriptor write meets the grant read";
    end;
    if write.valid then
      store[write.tile][write.entry] := write.tile * ENTRIES + write.entry;
    end;
    if read.valid then
      if read.hit != read.ticket.expect_hit then
        error "match flag differs from the oldest posted receive";
      end;
      if read.hit then
        data := store[read.tile][read.entry];
        if data != read.ticket.expect_id then
          error "descriptor differs from the oldest posted receive";
        end;
        undefine store[read.tile][read.entry];
      end;
      if cpl_count = SLOTS then
        error "completion lost to a full buffer";
      end;
      cpl[cpl_count] := read.ticket.handle;
      cpl_count := cpl_count + 1;
    end;

    -- Apply the three lanes in every tile
    if FAULT = 1 then
      apply_retire();
      apply_post();
      apply_header(next_result);
    elsif FAULT = 2 then
      apply_header(next_result);
      apply_post();
      apply_retire();
    elsif FAULT = 8 then
      apply_header(next_result);
      apply_retire();
      apply_post();
    else
      apply_retire();
      apply_header(next_result);
      apply_post();
    end;
    undefine write;
    write.valid := post_lane.valid;
    if post_lane.valid then
      write.tile := post_lane.tile;
      write.entry := post_lane.entry;
    end;

    -- Accept a header and claim its reference match
    undefine next_header;
    next_header.valid := false;
    if header_accept then
      next_header.valid := true;
      next_header.source := offered_source;
      next_header.ticket.handle := next_handle;
      next_handle := (next_handle + 1) % HANDLES;
      found := false;
      at := 0;
      for i: 0..LIVE-1 do
        if !found & i < posted_count then
          if matches(posted[i].key, offered_source) then
            found := true;
            at := i;
          end;
        end;
      end;
      next_header.ticket.expect_hit := found;
      if found then
        next_header.ticket.expect_id := posted[at].tile * ENTRIES + posted[at].entry;
        for i: 0..LIVE-2 do
          if i >= at & i + 1 < posted_count then
            posted[i] := posted[i + 1];
          end;
        end;
        posted_count := posted_count - 1;
        undefine posted[posted_count];
      else
        undefine next_header.ticket.expect_id;
      end;
      offered := false;
      undefine offered_source;
      waited := 0;
    elsif offered & cpl_ready then
      if waited = WAIT_LIMIT then
        error "header waits with cpl_ready high";
      end;
      waited := waited + 1;
    end;

    -- Accept a post and reserve an entry from the registered map
    free_before := free_count();
    undefine next_post;
    next_post.valid := false;
    if post_accept then
      key.source := source;
      key.any_source := any_source;
      t := hash(key);
      if !free_in(t) then
        if FAULT = 7 & t = TILES - 1 then
          error "accepted post finds no tile";
        end;
        t := (t + 1) % TILES;
      end;
      if !free_in(t) then
        error "accepted post finds no free entry";
      end;
      e := 0;
      while busy[t][e] do
        e := e + 1;
      end;
      busy[t][e] := true;
      next_post.valid := true;
      next_post.tile := t;
      next_post.entry := e;
      next_post.key := key;
      next_post.seq := next_seq();

      posted[posted_count].tile := t;
      posted[posted_count].entry := e;
      posted[posted_count].key := key;
      posted_count := posted_count + 1;
    end;

    -- Grant the smallest sequence number and release its entry
    undefine next_grant;
    next_grant.valid := result.valid;
    if result.valid then
      next_grant.ticket := result.ticket;
      next_grant.hit := false;
      best := 0;
      for i: tile_t do
        if result.tile[i].hit then
          if !next_grant.hit | result.tile[i].seq < best then
            next_grant.hit := true;
            next_grant.tile := i;
            next_grant.entry := result.tile[i].entry;
            best := result.tile[i].seq;
          end;
        end;
      end;
      if next_grant.hit then
        busy[next_grant.tile][next_grant.entry] := false;
      end;
    end;

    -- Register post_ready for the next cycle
    if FAULT = 5 then
      post_ready := free_before >= 1;
    else
      post_ready := free_count() >= 1;
    end;
    if FAULT != 6 then
      post_ready := post_ready & !header_lane.valid;
    end;

    -- Load the pipeline registers
    read := grant;
    grant := next_grant;
    result := next_result;
    header_lane := next_header;
    post_lane := next_post;
    renumber();
  end;
end;

-- Ownership of every entry
invariant "every unmatched post owns its entry"
  forall i: 0..LIVE-1 do
    i < posted_count -> busy[posted[i].tile][posted[i].entry]
  end;

invariant "one owner per entry"
  forall i: 0..LIVE-1 do forall j: 0..LIVE-1 do
    (i < j & j < posted_count)
    -> !(posted[i].tile = posted[j].tile & posted[i].entry = posted[j].entry)
  end end;
