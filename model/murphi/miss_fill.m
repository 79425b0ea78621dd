const
  KEY_COUNT: 3;
  WAY_COUNT: 2;
  ID_COUNT: 2;
  SB_SIZE: 3;
  BEATS: 2;
  TILE_ROWS: 3;
  COLS: 1;
  INSTANCES: 3;
  MARKERS: 1;
  INFLIGHT: 2;

  -- ring slots, scaled from 4
  OPEN_ROWS: 2;

  -- set false to get the rule as first specified
  MARKER_COVERS_BELOW: true;
  MARKER_IGNORES_WINDOW: true;
  FILL_DROP_AT_FIRST_BEAT: true;

type
  key_t: scalarset(KEY_COUNT);
  id_t: scalarset(ID_COUNT);
  way_t: 0..WAY_COUNT - 1;
  way_or_none: 0..WAY_COUNT;
  beat_t: 0..BEATS - 1;
  row_t: 0..TILE_ROWS - 1;
  bound_t: 0..TILE_ROWS;
  col_t: 0..COLS - 1;
  seq_t: 0..INSTANCES - 1;
  inst_count_t: 0..INSTANCES;
  sb_index_t: 0..SB_SIZE - 1;
  sb_count_t: 0..SB_SIZE;
  mq_index_t: 0..ID_COUNT - 1;
  mq_count_t: 0..ID_COUNT;
  if_index_t: 0..INFLIGHT - 1;
  if_count_t: 0..INFLIGHT;
  kind_t: enum { INSTANCE, MARKER, INVALIDATE };

  data_t: record
    junk: boolean;
    key: key_t;
  end;

  packet_t: record
    kind: kind_t;
    key: key_t;
    first: row_t;
    last: row_t;
    col: col_t;
    seq: seq_t;
    tile_row: row_t;
  end;

  entry_t: record
    kind: kind_t;
    key: key_t;
    way: way_t;
    first: row_t;
    last: row_t;
    col: col_t;
    seq: seq_t;
    tile_row: row_t;
  end;

  way_state_t: record
    valid: boolean;
    pending: boolean;
    key: key_t;
    data: array [beat_t] of data_t;
  end;

  miss_entry_t: record
    valid: boolean;
    done: boolean;
    way: way_t;
  end;

  miss_msg_t: record
    key: key_t;
    way: way_t;
    id: id_t;
  end;

  inflight_t: record
    key: key_t;
    way: way_t;
  end;

  outstanding_t: record
    valid: boolean;
    key: key_t;
  end;

  filling_t: record
    active: boolean;
    stray: boolean;
    id: id_t;
    beat: beat_t;
    data: data_t;
  end;

var
  -- decompressor
  inst_sent: inst_count_t;
  markers_sent: 0..MARKERS;
  final_sent: boolean;
  invalidates_left: 0..1;
  source_m: bound_t;

  -- lookup
  pkt_full: boolean;
  pkt: packet_t;
  ways: array [way_t] of way_state_t;
  plru: way_t;
  misses: array [id_t] of miss_entry_t;
  miss_limit: 0..ID_COUNT;
  mq: array [mq_index_t] of miss_msg_t;
  mq_count: mq_count_t;
  fill_counter: beat_t;
  fill_drop: boolean;
  sb: array [sb_index_t] of entry_t;
  sb_count: sb_count_t;
  inflight: array [if_index_t] of inflight_t;
  if_count: if_count_t;
  m: bound_t;

  -- drain, closed below c, drained below b
  b: bound_t;
  c: bound_t;

  -- rasterizer
  outstanding: array [id_t] of outstanding_t;
  filling: filling_t;
  strays_left: 0..1;

  -- checks
  cells: array [row_t] of array [col_t] of inst_count_t;
  composited: inst_count_t;
  dropped: inst_count_t;
  resets_left: 0..1;

procedure reset_all();
begin
  inst_sent := 0;
  markers_sent := 0;
  final_sent := false;
  invalidates_left := 1;
  source_m := 0;

  pkt_full := false;
  undefine pkt;
  for w: way_t do
    ways[w].valid := false;
    ways[w].pending := false;
    undefine ways[w].key;
    undefine ways[w].data;
  endfor;
  plru := 0;
  for i: id_t do
    misses[i].valid := false;
    misses[i].done := false;
    undefine misses[i].way;
    outstanding[i].valid := false;
    undefine outstanding[i].key;
  endfor;
  undefine mq;
  mq_count := 0;
  fill_counter := 0;
  fill_drop := false;
  undefine sb;
  sb_count := 0;
  undefine inflight;
  if_count := 0;
  m := 0;
  b := 0;
  c := 0;

  filling.active := false;
  filling.stray := false;
  undefine filling.id;
  undefine filling.beat;
  undefine filling.data;
  strays_left := 1;

  for r: row_t do
    for x: col_t do
      cells[r][x] := 0;
    endfor;
  endfor;
  composited := 0;
  dropped := 0;
end;

function limit(): 1..ID_COUNT;
begin
  if miss_limit = 0 then
    return 1;
  endif;
  return miss_limit;
end;

function misses_in_use(): 0..ID_COUNT;
var n: 0..ID_COUNT;
begin
  n := 0;
  for i: id_t do
    if misses[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function locked(w: way_t): boolean;
begin
  if ways[w].pending then
    return true;
  endif;
  for e: sb_index_t do
    if e < sb_count & sb[e].kind = INSTANCE & sb[e].way = w then
      return true;
    endif;
  endfor;
  for f: if_index_t do
    if f < if_count & inflight[f].way = w then
      return true;
    endif;
  endfor;
  return false;
end;

-- invalid way first, then the tree's choice, then its sibling
function victim(): way_or_none;
begin
  for w: way_t do
    if !ways[w].valid & !locked(w) then
      return w;
    endif;
  endfor;
  if !locked(plru) then
    return plru;
  endif;
  if !locked(1 - plru) then
    return 1 - plru;
  endif;
  return WAY_COUNT;
end;

function hit_way(k: key_t): way_or_none;
begin
  for w: way_t do
    if ways[w].valid & ways[w].key = k then
      return w;
    endif;
  endfor;
  return WAY_COUNT;
end;

-- footprint overlap of entry e with the older entry o
function overlaps(o: sb_index_t; e: sb_index_t): boolean;
begin
  if sb[o].kind = MARKER & sb[e].kind = MARKER then
    return true;
  endif;
  if sb[o].kind = MARKER then
    if MARKER_COVERS_BELOW then
      return sb[e].first <= sb[o].tile_row;
    endif;
    return sb[e].first <= sb[o].tile_row & sb[o].tile_row <= sb[e].last;
  endif;
  if sb[e].kind = MARKER then
    if MARKER_COVERS_BELOW then
      return sb[o].first <= sb[e].tile_row;
    endif;
    return sb[o].first <= sb[e].tile_row & sb[e].tile_row <= sb[o].last;
  endif;
  return sb[o].col = sb[e].col & sb[o].first <= sb[e].last & sb[e].first <= sb[o].last;
end;

function eligible(e: sb_index_t): boolean;
begin
  for o: sb_index_t do
    if o < e & overlaps(o, e) then
      return false;
    endif;
  endfor;
  if sb[e].kind = INSTANCE then
    return !ways[sb[e].way].pending & sb[e].last < b + OPEN_ROWS;
  endif;
  return MARKER_IGNORES_WINDOW | sb[e].tile_row < b + OPEN_ROWS;
end;

function drain_claim(): boolean;
begin
  return c >= b + 2;
end;

procedure sb_insert(w: way_t);
begin
  assert sb_count < SB_SIZE "scoreboard overflow";
  sb[sb_count].kind := pkt.kind;
  if pkt.kind = INSTANCE then
    sb[sb_count].key := pkt.key;
    sb[sb_count].way := w;
    sb[sb_count].first := pkt.first;
    sb[sb_count].last := pkt.last;
    sb[sb_count].col := pkt.col;
    sb[sb_count].seq := pkt.seq;
  else
    sb[sb_count].tile_row := pkt.tile_row;
  endif;
  sb_count := sb_count + 1;
  pkt_full := false;
  undefine pkt;
end;

procedure sb_remove(e: sb_index_t);
begin
  for i: sb_index_t do
    if i >= e & i + 1 < sb_count then
      sb[i] := sb[i + 1];
    endif;
  endfor;
  sb_count := sb_count - 1;
  undefine sb[sb_count];
end;

function stream_done(): boolean;
begin
  return final_sent & !pkt_full & sb_count = 0 & if_count = 0 & b = TILE_ROWS;
end;

startstate "start"
begin
  reset_all();
  miss_limit := ID_COUNT;
  resets_left := 1;
end;

-- a limit of 1 behaves as 0
startstate "start with miss limit 0"
begin
  reset_all();
  miss_limit := 0;
  resets_left := 1;
end;

-- decompressor

ruleset k: key_t; first: row_t; two: boolean; x: col_t do
  rule "send instance"
    !pkt_full & !final_sent & inst_sent < INSTANCES
    & (!two | first + 1 < TILE_ROWS)
    & first + (two ? 1 : 0) < source_m + OPEN_ROWS
  ==>
  begin
    pkt.kind := INSTANCE;
    pkt.key := k;
    pkt.first := first;
    pkt.last := first + (two ? 1 : 0);
    pkt.col := x;
    pkt.seq := inst_sent;
    pkt_full := true;
    inst_sent := inst_sent + 1;
  end;
endruleset;

ruleset t: row_t do
  rule "send marker"
    !pkt_full & !final_sent & markers_sent < MARKERS
  ==>
  begin
    pkt.kind := MARKER;
    pkt.tile_row := t;
    pkt_full := true;
    markers_sent := markers_sent + 1;
    if t + 1 > source_m then
      source_m := t + 1;
    endif;
  end;
endruleset;

rule "send final marker"
  !pkt_full & !final_sent & inst_sent = INSTANCES
==>
begin
  pkt.kind := MARKER;
  pkt.tile_row := TILE_ROWS - 1;
  pkt_full := true;
  final_sent := true;
  source_m := TILE_ROWS;
end;

rule "send invalidate"
  !pkt_full & !final_sent & invalidates_left > 0
==>
begin
  pkt.kind := INVALIDATE;
  pkt_full := true;
  invalidates_left := 0;
end;

-- lookup probe

rule "probe drop"
  pkt_full
  & ((pkt.kind = INSTANCE & pkt.first < m) | (pkt.kind = MARKER & pkt.tile_row < m))
==>
begin
  if pkt.kind = INSTANCE then
    dropped := dropped + 1;
  endif;
  pkt_full := false;
  undefine pkt;
end;

rule "probe marker"
  pkt_full & pkt.kind = MARKER & pkt.tile_row >= m & sb_count < SB_SIZE
==>
begin
  m := pkt.tile_row + 1;
  sb_insert(0);
end;

rule "probe invalidate"
  pkt_full & pkt.kind = INVALIDATE
  & sb_count = 0 & misses_in_use() = 0 & if_count = 0
==>
begin
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].key;
    undefine ways[w].data;
  endfor;
  plru := 0;
  pkt_full := false;
  undefine pkt;
end;

rule "probe hit"
  pkt_full & pkt.kind = INSTANCE & pkt.first >= m & sb_count < SB_SIZE
  & hit_way(pkt.key) != WAY_COUNT
==>
var w: way_t;
begin
  w := hit_way(pkt.key);
  plru := 1 - w;
  sb_insert(w);
end;

ruleset i: id_t do
  rule "probe miss"
    pkt_full & pkt.kind = INSTANCE & pkt.first >= m & sb_count < SB_SIZE
    & hit_way(pkt.key) = WAY_COUNT
    & !misses[i].valid & misses_in_use() < limit()
    & victim() != WAY_COUNT
  ==>
  var w: way_t;
  begin
    w := victim();
    assert !ways[w].pending & !locked(w) "eviction of a locked way";
    ways[w].valid := true;
    ways[w].pending := true;
    ways[w].key := pkt.key;
    undefine ways[w].data;
    plru := 1 - w;
    misses[i].valid := true;
    misses[i].done := false;
    misses[i].way := w;
    mq[mq_count].key := pkt.key;
    mq[mq_count].way := w;
    mq[mq_count].id := i;
    mq_count := mq_count + 1;
    sb_insert(w);
  end;
endruleset;

-- issue, oldest eligible entry first

ruleset e: sb_index_t do
  rule "issue"
    e < sb_count & if_count < INFLIGHT & !drain_claim() & eligible(e)
    & forall o: sb_index_t do o < e -> !eligible(o) endforall
  ==>
  begin
    if sb[e].kind = INSTANCE then
      assert sb[e].first >= c "instance issued into a closed tile-row";
      assert sb[e].last < b + OPEN_ROWS "instance issued into a ring slot not yet drained";
      for r: row_t do
        if sb[e].first <= r & r <= sb[e].last then
          assert cells[r][sb[e].col] <= sb[e].seq "overlapping instances out of stream order";
          cells[r][sb[e].col] := sb[e].seq + 1;
        endif;
      endfor;
      inflight[if_count].key := sb[e].key;
      inflight[if_count].way := sb[e].way;
      if_count := if_count + 1;
      composited := composited + 1;
    else
      for o: sb_index_t do
        if o < e & sb[o].kind = INSTANCE then
          assert sb[o].first > sb[e].tile_row "marker issued before an older instance of its tile-rows";
        endif;
      endfor;
      if sb[e].tile_row + 1 > c then
        c := sb[e].tile_row + 1;
      endif;
    endif;
    sb_remove(e);
  end;
endruleset;

rule "tile read"
  if_count > 0
==>
begin
  for k: beat_t do
    assert !isundefined(ways[inflight[0].way].data[k].junk) "instance read a row not yet filled";
    assert !ways[inflight[0].way].data[k].junk & ways[inflight[0].way].data[k].key = inflight[0].key
      "instance read the tile of another key";
  endfor;
  for f: if_index_t do
    if f + 1 < if_count then
      inflight[f] := inflight[f + 1];
    endif;
  endfor;
  if_count := if_count - 1;
  undefine inflight[if_count];
end;

rule "drain tile-row"
  b < c
==>
begin
  b := b + 1;
end;

-- miss and fill messages

rule "miss request"
  mq_count > 0
==>
begin
  assert !outstanding[mq[0].id].valid "miss id already outstanding";
  for i: id_t do
    assert !(outstanding[i].valid & outstanding[i].key = mq[0].key) "second miss for one key";
  endfor;
  outstanding[mq[0].id].valid := true;
  outstanding[mq[0].id].key := mq[0].key;
  for q: mq_index_t do
    if q + 1 < mq_count then
      mq[q] := mq[q + 1];
    endif;
  endfor;
  mq_count := mq_count - 1;
  undefine mq[mq_count];
end;

procedure accept_beat();
var
  id: id_t;
  write: boolean;
  w: way_t;
begin
  id := filling.id;
  assert fill_counter = filling.beat "beat counter out of step";

  if FILL_DROP_AT_FIRST_BEAT then
    if fill_counter = 0 then
      fill_drop := !misses[id].valid | misses[id].done;
    endif;
    write := !fill_drop;
  else
    write := misses[id].valid;
  endif;

  if write then
    w := misses[id].way;
    assert ways[w].valid & ways[w].pending "fill into a way that is not pending";
    assert !filling.data.junk & filling.data.key = ways[w].key "fill into the slot of another key";
    ways[w].data[filling.beat] := filling.data;
  endif;

  if filling.beat = BEATS - 1 then
    fill_counter := 0;
    fill_drop := false;
    if write then
      misses[id].done := true;
    endif;
    if !filling.stray then
      outstanding[id].valid := false;
      undefine outstanding[id].key;
    endif;
    filling.active := false;
    filling.stray := false;
    undefine filling.id;
    undefine filling.beat;
    undefine filling.data;
  else
    fill_counter := fill_counter + 1;
    filling.beat := filling.beat + 1;
  endif;
end;

rule "fill beat"
  filling.active
==>
begin
  accept_beat();
end;

ruleset i: id_t do
  rule "fill start"
    !filling.active & outstanding[i].valid
  ==>
  begin
    filling.active := true;
    filling.stray := false;
    filling.id := i;
    filling.beat := 0;
    filling.data.junk := false;
    filling.data.key := outstanding[i].key;
  end;

  -- no miss is pending on its id when its first beat arrives
  rule "stray fill start"
    !filling.active & strays_left > 0 & !outstanding[i].valid & !misses[i].valid
  ==>
  begin
    strays_left := 0;
    filling.active := true;
    filling.stray := true;
    filling.id := i;
    filling.beat := 0;
    filling.data.junk := true;
    undefine filling.data.key;
    accept_beat();
  end;
endruleset;

ruleset i: id_t do
  rule "miss complete"
    misses[i].valid & misses[i].done
  ==>
  begin
    ways[misses[i].way].pending := false;
    misses[i].valid := false;
    misses[i].done := false;
    undefine misses[i].way;
  end;
endruleset;

-- core reset of the lookup and the rasterizer together

rule "core reset"
  resets_left > 0
==>
begin
  reset_all();
  resets_left := 0;
end;

invariant "every instance composited or dropped"
  stream_done() -> composited + dropped = INSTANCES;

invariant "one way per key"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].key != ways[w].key
  endforall endforall;

-- the graph has no cycle but the one reset, so a state with no rule enabled
-- is a deadlock and is reported by the verifier
rule "stream complete"
  stream_done()
==>
begin
end;
