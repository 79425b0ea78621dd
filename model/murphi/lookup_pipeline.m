const
  KEY_COUNT: 3;
  WAY_COUNT: 2;
  ID_COUNT: 2;
  SB_SIZE: 3;
  TILE_ROWS: 2;
  INSTANCES: 3;
  INFLIGHT: 2;

  -- issue at the end of cycle 3, tile read ends with cycle 6
  READ_DELAY: 3;

  BYPASS: true;
  SB_RESERVE: true;

  -- a packet held at cycle 2 keeps the bypass and reloads the flops
  HOLD_REFRESH: true;

type
  -- 0 is the zero key of the reset walk
  key_t: 0..KEY_COUNT;
  way_t: 0..WAY_COUNT - 1;
  way_or_none: 0..WAY_COUNT;
  id_t: 0..ID_COUNT - 1;
  id_or_none: 0..ID_COUNT;
  row_t: 0..TILE_ROWS - 1;
  bound_t: 0..TILE_ROWS;
  seq_t: 0..INSTANCES - 1;
  inst_count_t: 0..INSTANCES;
  sb_index_t: 0..SB_SIZE - 1;
  sb_count_t: 0..SB_SIZE;
  if_index_t: 0..INFLIGHT - 1;
  if_count_t: 0..INFLIGHT;
  kind_t: enum { INSTANCE, MARKER, INVALIDATE };
  result_t: enum { DROP, HIT, JOIN, MISS, CLOSE, WIPE };

  packet_t: record
    kind: kind_t;
    key: key_t;
    first: row_t;
    last: row_t;
    seq: seq_t;
    tile_row: row_t;
  end;

  probe_t: record
    full: boolean;
    pkt: packet_t;
    keys: array [way_t] of key_t;
    valid: array [way_t] of boolean;
    pending: array [way_t] of boolean;
    plru: way_t;
    held: boolean;
  end;

  decide_t: record
    full: boolean;
    pkt: packet_t;
    result: result_t;
    way: way_t;
    id: id_t;
    blocked: boolean;
    set: array [way_t] of key_t;
  end;

  bypass_t: record
    valid: boolean;
    way: way_t;
    key: key_t;
    age: 0..1;
  end;

  tag_write_t: record
    valid: boolean;
    set: array [way_t] of key_t;
  end;

  entry_t: record
    kind: kind_t;
    key: key_t;
    way: way_t;
    first: row_t;
    last: row_t;
    seq: seq_t;
    tile_row: row_t;
  end;

  miss_entry_t: record
    valid: boolean;
    done: boolean;
    way: way_t;
  end;

  inflight_t: record
    key: key_t;
    way: way_t;
    wait: 0..READ_DELAY;
  end;

  miss_msg_t: record
    valid: boolean;
    key: key_t;
    way: way_t;
  end;

var
  -- 0 probe, 1 tag write
  phase: 0..1;

  -- decompressor and fifo head
  inst_sent: inst_count_t;
  final_sent: boolean;
  invalidates_left: 0..1;
  head_full: boolean;
  head: packet_t;

  -- pipeline registers
  input_full: boolean;
  input: packet_t;
  probe: probe_t;
  decide: decide_t;
  bypass: bypass_t;
  tag_write: tag_write_t;

  -- tables
  tag_ram: array [way_t] of key_t;
  valid: array [way_t] of boolean;
  pending: array [way_t] of boolean;
  plru: way_t;
  misses: array [id_t] of miss_entry_t;
  sb: array [sb_index_t] of entry_t;
  sb_count: sb_count_t;
  inflight: array [if_index_t] of inflight_t;
  if_count: if_count_t;
  m: bound_t;
  c: bound_t;

  -- rasterizer, one message per id, one beat per fill
  requests: array [id_t] of miss_msg_t;
  outstanding: array [id_t] of miss_msg_t;

  -- checks
  owner: array [way_t] of key_t;
  slot_data: array [way_t] of key_t;
  cells: array [row_t] of inst_count_t;
  composited: inst_count_t;
  dropped: inst_count_t;

function locked(w: way_t): boolean;
begin
  if pending[w] then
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

function free_id(): id_or_none;
begin
  for i: id_t do
    if !misses[i].valid then
      return i;
    endif;
  endfor;
  return ID_COUNT;
end;

function overlaps_packet(e: sb_index_t; p: packet_t): boolean;
begin
  if sb[e].kind = MARKER & p.kind = MARKER then
    return true;
  endif;
  if sb[e].kind = MARKER then
    return p.first <= sb[e].tile_row;
  endif;
  if p.kind = MARKER then
    return sb[e].first <= p.tile_row;
  endif;
  return sb[e].first <= p.last & p.first <= sb[e].last;
end;

function entry_packet(e: sb_index_t): packet_t;
var p: packet_t;
begin
  undefine p;
  p.kind := sb[e].kind;
  if p.kind = INSTANCE then
    p.key := sb[e].key;
    p.first := sb[e].first;
    p.last := sb[e].last;
    p.seq := sb[e].seq;
  else
    p.tile_row := sb[e].tile_row;
  endif;
  return p;
end;

function entry_eligible(e: sb_index_t): boolean;
var p: packet_t;
begin
  p := entry_packet(e);
  for o: sb_index_t do
    if o < e then
      if overlaps_packet(o, p) then
        return false;
      endif;
    endif;
  endfor;
  if sb[e].kind = INSTANCE then
    return !pending[sb[e].way];
  endif;
  return true;
end;

function oldest_eligible(): 0..SB_SIZE;
begin
  for e: sb_index_t do
    if e < sb_count & entry_eligible(e) then
      return e;
    endif;
  endfor;
  return SB_SIZE;
end;

-- packets that will need an entry, counted from cycle 1 to cycle 3
function in_pipe(): 0..3;
var n: 0..3;
begin
  n := 0;
  if input_full then
    n := n + 1;
  endif;
  if probe.full then
    n := n + 1;
  endif;
  if decide.full then
    n := n + 1;
  endif;
  return n;
end;

function stream_done(): boolean;
begin
  return final_sent & !head_full & !input_full & !probe.full & !decide.full
    & sb_count = 0 & if_count = 0 & c = TILE_ROWS;
end;

procedure issue(p: packet_t; way: way_t);
begin
  if p.kind = INSTANCE then
    assert !pending[way] & valid[way] & owner[way] = p.key "issue of a way that is not present";
    assert p.first >= c "instance issued into a closed tile-row";
    for r: row_t do
      if p.first <= r & r <= p.last then
        assert cells[r] <= p.seq "overlapping instances out of stream order";
        cells[r] := p.seq + 1;
      endif;
    endfor;
    assert if_count < INFLIGHT "too many instances in flight";
    inflight[if_count].key := p.key;
    inflight[if_count].way := way;
    inflight[if_count].wait := READ_DELAY;
    if_count := if_count + 1;
    composited := composited + 1;
  else
    if p.tile_row + 1 > c then
      c := p.tile_row + 1;
    endif;
  endif;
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

procedure sb_insert(p: packet_t; w: way_t);
begin
  assert sb_count < SB_SIZE "scoreboard overflow";
  sb[sb_count].kind := p.kind;
  if p.kind = INSTANCE then
    sb[sb_count].key := p.key;
    sb[sb_count].way := w;
    sb[sb_count].first := p.first;
    sb[sb_count].last := p.last;
    sb[sb_count].seq := p.seq;
  else
    sb[sb_count].tile_row := p.tile_row;
  endif;
  sb_count := sb_count + 1;
end;

-- cycle 2: compare, victim, overlap, with the bypass of the packet ahead
procedure compare();
var
  keys: array [way_t] of key_t;
  vld: array [way_t] of boolean;
  pnd: array [way_t] of boolean;
  hit: way_or_none;
  victim: way_or_none;
  id: id_or_none;
  lim: boolean;
  blocked: boolean;
  p: packet_t;
begin
  p := probe.pkt;

  if p.kind = INVALIDATE then
    if sb_count = 0 & misses_in_use() = 0 & if_count = 0 then
      for w: way_t do
        valid[w] := false;
        undefine owner[w];
      endfor;
      plru := 0;
      decide.full := true;
      decide.pkt := p;
      decide.result := WIPE;
      undefine probe;
      probe.full := false;
    endif;
    return;
  endif;

  blocked := false;
  for e: sb_index_t do
    if e < sb_count & overlaps_packet(e, p) then
      blocked := true;
    endif;
  endfor;

  if p.kind = MARKER then
    decide.full := true;
    decide.pkt := p;
    decide.blocked := blocked;
    if p.tile_row < m then
      decide.result := DROP;
    else
      m := p.tile_row + 1;
      decide.result := CLOSE;
    endif;
    undefine probe;
    probe.full := false;
    return;
  endif;

  if p.first < m then
    dropped := dropped + 1;
    decide.full := true;
    decide.pkt := p;
    decide.result := DROP;
    undefine probe;
    probe.full := false;
    return;
  endif;

  if HOLD_REFRESH & probe.held then
    probe.valid := valid;
    probe.pending := pending;
    probe.plru := plru;
  endif;
  for w: way_t do
    keys[w] := probe.keys[w];
    vld[w] := probe.valid[w];
    pnd[w] := probe.pending[w];
  endfor;
  if BYPASS & bypass.valid then
    keys[bypass.way] := bypass.key;
    vld[bypass.way] := true;
    pnd[bypass.way] := true;
  endif;

  hit := WAY_COUNT;
  for w: way_t do
    if vld[w] & keys[w] = p.key then
      hit := w;
    endif;
  endfor;

  if hit != WAY_COUNT then
    decide.full := true;
    decide.pkt := p;
    decide.blocked := blocked;
    decide.way := hit;
    decide.result := pnd[hit] ? JOIN : HIT;
    undefine probe;
    probe.full := false;
    return;
  endif;

  victim := WAY_COUNT;
  for w: way_t do
    if victim = WAY_COUNT & !vld[w] & !pnd[w] & !locked(w) then
      victim := w;
    endif;
  endfor;
  if victim = WAY_COUNT & !pnd[probe.plru] & !locked(probe.plru) then
    victim := probe.plru;
  endif;
  if victim = WAY_COUNT & !pnd[1 - probe.plru] & !locked(1 - probe.plru) then
    victim := 1 - probe.plru;
  endif;
  id := free_id();
  lim := misses_in_use() < ID_COUNT;

  -- no victim or no id: hold at cycle 2
  if victim = WAY_COUNT | id = ID_COUNT | !lim then
    probe.held := true;
    return;
  endif;

  decide.full := true;
  decide.pkt := p;
  decide.blocked := blocked;
  decide.way := victim;
  decide.id := id;
  decide.result := MISS;
  for w: way_t do
    decide.set[w] := keys[w];
  endfor;
  decide.set[victim] := p.key;
  bypass.valid := true;
  bypass.way := victim;
  bypass.key := p.key;
  bypass.age := 0;
  undefine probe;
  probe.full := false;
end;

-- cycle 3: issue decision, flop and table updates
procedure decide_issue();
var
  e: 0..SB_SIZE;
  p: packet_t;
  q: packet_t;
  w: way_t;
  v: way_t;
  new_issues: boolean;
begin
  e := oldest_eligible();
  new_issues := false;
  w := 0;
  if decide.full then
    p := decide.pkt;
    if decide.result = HIT | decide.result = JOIN | decide.result = MISS then
      w := decide.way;
    endif;
    if decide.result = MISS then
      assert !pending[w] & !locked(w) "eviction of a locked way";
      valid[w] := true;
      pending[w] := true;
      owner[w] := p.key;
      undefine slot_data[w];
      plru := 1 - w;
      misses[decide.id].valid := true;
      misses[decide.id].done := false;
      misses[decide.id].way := w;
      requests[decide.id].valid := true;
      requests[decide.id].key := p.key;
      requests[decide.id].way := w;
      tag_write.valid := true;
      tag_write.set := decide.set;
    elsif decide.result = HIT | decide.result = JOIN then
      plru := 1 - w;
    endif;
    if (decide.result = HIT | decide.result = JOIN | decide.result = CLOSE)
       & e = SB_SIZE & !decide.blocked & if_count < INFLIGHT
       & (p.kind = MARKER | !pending[w]) then
      new_issues := true;
    endif;
  endif;

  if e != SB_SIZE & if_count < INFLIGHT then
    q := entry_packet(e);
    v := 0;
    if q.kind = INSTANCE then
      v := sb[e].way;
    endif;
    issue(q, v);
    sb_remove(e);
  elsif new_issues then
    issue(p, w);
  endif;

  if decide.full & !new_issues & decide.result != DROP & decide.result != WIPE then
    sb_insert(p, w);
  endif;
  undefine decide;
  decide.full := false;
end;

procedure reads();
begin
  for f: if_index_t do
    if f < if_count & inflight[f].wait > 0 then
      inflight[f].wait := inflight[f].wait - 1;
    endif;
  endfor;
  if if_count > 0 & inflight[0].wait = 0 then
    assert slot_data[inflight[0].way] = inflight[0].key "instance read the tile of another key";
    for f: if_index_t do
      if f + 1 < if_count then
        inflight[f] := inflight[f + 1];
      endif;
    endfor;
    if_count := if_count - 1;
    undefine inflight[if_count];
  endif;
end;

procedure reset_all();
begin
  phase := 0;
  inst_sent := 0;
  final_sent := false;
  invalidates_left := 1;
  head_full := false;
  undefine head;
  input_full := false;
  undefine input;
  undefine probe;
  probe.full := false;
  undefine decide;
  decide.full := false;
  undefine bypass;
  bypass.valid := false;
  undefine tag_write;
  tag_write.valid := false;
  for w: way_t do
    tag_ram[w] := 0;
    valid[w] := false;
    pending[w] := false;
    undefine owner[w];
    undefine slot_data[w];
  endfor;
  plru := 0;
  for i: id_t do
    misses[i].valid := false;
    misses[i].done := false;
    undefine misses[i].way;
    requests[i].valid := false;
    undefine requests[i].key;
    undefine requests[i].way;
    outstanding[i].valid := false;
    undefine outstanding[i].key;
    undefine outstanding[i].way;
  endfor;
  undefine sb;
  sb_count := 0;
  undefine inflight;
  if_count := 0;
  m := 0;
  c := 0;
  for r: row_t do
    cells[r] := 0;
  endfor;
  composited := 0;
  dropped := 0;
end;

startstate "cold"
begin
  reset_all();
end;

-- keys 2 and 3 present, so the first miss evicts
startstate "warm"
begin
  reset_all();
  for w: way_t do
    tag_ram[w] := w + 2;
    valid[w] := true;
    owner[w] := w + 2;
    slot_data[w] := w + 2;
  endfor;
end;

-- decompressor

ruleset k: 1..KEY_COUNT; first: row_t; two: boolean do
  rule "send instance"
    !head_full & !final_sent & inst_sent < INSTANCES & (!two | first + 1 < TILE_ROWS)
  ==>
  begin
    head.kind := INSTANCE;
    head.key := k;
    head.first := first;
    head.last := first + (two ? 1 : 0);
    head.seq := inst_sent;
    head_full := true;
    inst_sent := inst_sent + 1;
  end;
endruleset;

rule "send final marker"
  !head_full & !final_sent & inst_sent = INSTANCES
==>
begin
  head.kind := MARKER;
  head.tile_row := TILE_ROWS - 1;
  head_full := true;
  final_sent := true;
end;

rule "send invalidate"
  !head_full & !final_sent & invalidates_left > 0
==>
begin
  head.kind := INVALIDATE;
  head_full := true;
  invalidates_left := 0;
end;

-- one core cycle

rule "cycle"
  true
==>
begin
  reads();

  if phase = 0 then
    -- cycle 1 reads the flops before cycle 3 updates them at this edge
    if input_full & !probe.full then
      probe.full := true;
      probe.pkt := input;
      probe.keys := tag_ram;
      probe.valid := valid;
      probe.pending := pending;
      probe.plru := plru;
      probe.held := false;
      input_full := false;
      undefine input;
    endif;

    if decide.full | oldest_eligible() != SB_SIZE then
      decide_issue();
    endif;
  else
    if bypass.valid & bypass.age = 1 & !(HOLD_REFRESH & probe.full & probe.held) then
      undefine bypass;
      bypass.valid := false;
    elsif bypass.valid then
      bypass.age := 1;
    endif;

    if probe.full then
      compare();
    endif;

    if tag_write.valid then
      tag_ram := tag_write.set;
      undefine tag_write;
      tag_write.valid := false;
    endif;

    if head_full & !input_full
       & (!SB_RESERVE | sb_count + in_pipe() < SB_SIZE) then
      input := head;
      input_full := true;
      undefine head;
      head_full := false;
    endif;
  endif;

  phase := 1 - phase;
end;

-- rasterizer

ruleset i: id_t do
  -- miss_valid leaves after the tag write
  rule "miss request"
    requests[i].valid & !outstanding[i].valid & !tag_write.valid
  ==>
  begin
    for j: id_t do
      assert !(outstanding[j].valid & outstanding[j].key = requests[i].key) "second miss for one key";
    endfor;
    outstanding[i] := requests[i];
    undefine requests[i];
    requests[i].valid := false;
  end;

  rule "fill"
    outstanding[i].valid & misses[i].valid & !misses[i].done
  ==>
  var w: way_t;
  begin
    w := misses[i].way;
    assert w = outstanding[i].way "fill for another slot";
    assert valid[w] & pending[w] & owner[w] = outstanding[i].key "fill into the slot of another key";
    assert tag_ram[w] = outstanding[i].key "tag array lost the key of a pending way";
    slot_data[w] := outstanding[i].key;
    misses[i].done := true;
    undefine outstanding[i];
    outstanding[i].valid := false;
  end;

  rule "miss complete"
    misses[i].valid & misses[i].done
  ==>
  begin
    pending[misses[i].way] := false;
    undefine misses[i];
    misses[i].valid := false;
    misses[i].done := false;
  end;
endruleset;

invariant "tag array matches the owners"
  forall w: way_t do
    (valid[w] & !tag_write.valid & !(bypass.valid & bypass.way = w)) -> tag_ram[w] = owner[w]
  endforall;

invariant "one way per key"
  forall v: way_t do forall w: way_t do
    (v != w & valid[v] & valid[w]) -> owner[v] != owner[w]
  endforall endforall;

invariant "every instance composited or dropped"
  stream_done() -> composited + dropped = INSTANCES;

liveness "stream completes"
  stream_done();
