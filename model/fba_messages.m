-- grenadier-fba message model

const
  -- Set to true to hold a lookup behind any first beat of its tile at the
  -- ingress head, which is the rule that deadlocks in the C1 case.
  HEAD_RULE_ANY : false;

  -- Set to false to let a lookup that entered its queue while a first beat of
  -- its tile waited at the ingress head pass that beat, which lets a stream of
  -- lookups hold the write for good.
  BEHIND_WAITS : true;

  -- 0 runs every workload, 1 only the C1 case.
  WORKLOAD : 0;

  TILES : 4;
  SLICES : 2;
  WRITERS : 2;
  READERS : 2;
  MASTERS : 2;
  WRITES : 2;
  LOOKUPS : 3;
  INGRESS_DEPTH : 2;
  ENTRIES : 2;
  LOOKUP_DEPTH : 2;
  READ_LIST_DEPTH : 2;
  AR_DEPTH : 3;
  FABRIC_DEPTH : 4;
  VERSIONS : 4;

type
  tile_t : 0..TILES-1;
  slice_t : 0..SLICES-1;
  writer_t : 0..WRITERS-1;
  reader_t : 0..READERS-1;
  master_t : 0..MASTERS-1;
  entry_t : 0..ENTRIES-1;
  index_t : 0..READ_LIST_DEPTH-1;
  version_t : 0..VERSIONS;
  mode_t : enum { MODE_CLEAR, MODE_COMPRESSED, MODE_SOLID };

  header_t : record
    mode : mode_t;
    version : version_t;
  end;

  write_t : record
    tile : tile_t;
    mode : mode_t;
  end;

  beat_t : record
    valid : boolean;
    writer : writer_t;
    tile : tile_t;
    mode : mode_t;
  end;

  entry_state_t : enum { FREE, WAIT_B, DONE };

  entry_rec_t : record
    state : entry_state_t;
    tile : tile_t;
    header : header_t;
  end;

  read_rec_t : record
    valid : boolean;
    tile : tile_t;
  end;

  -- One lookup from issue at the reader port to header taken, so the slice
  -- lookup queue and the reader port header buffer share one FIFO.
  lookup_rec_t : record
    valid : boolean;
    tile : tile_t;
    answered : boolean;
    behind : boolean;
    floor : version_t;
    header : header_t;
    index : index_t;
  end;

  ar_rec_t : record
    valid : boolean;
    slice : slice_t;
    tile : tile_t;
    index : index_t;
    version : version_t;
    position : 0..LOOKUPS-1;
  end;

  fabric_rec_t : record
    valid : boolean;
    slice : slice_t;
    entry : entry_t;
    tile : tile_t;
    version : version_t;
  end;

  slice_rec_t : record
    ingress : array [0..INGRESS_DEPTH-1] of beat_t;
    entry : array [entry_t] of entry_rec_t;
    read_list : array [reader_t] of array [index_t] of read_rec_t;
    lookup : array [reader_t] of array [0..LOOKUP_DEPTH-1] of lookup_rec_t;
  end;

  writer_rec_t : record
    script : array [0..WRITES-1] of write_t;
    length : 0..WRITES;
    sent : 0..WRITES;
  end;

  reader_rec_t : record
    script : array [0..LOOKUPS-1] of tile_t;
    length : 0..LOOKUPS;
    issued : 0..LOOKUPS;
    taken : 0..LOOKUPS;
    last_body : -1..LOOKUPS-1;
  end;

var
  writer : array [writer_t] of writer_rec_t;
  reader : array [reader_t] of reader_rec_t;
  slice : array [slice_t] of slice_rec_t;
  store : array [tile_t] of header_t;
  accepted : array [tile_t] of version_t;
  memory : array [tile_t] of version_t;
  fabric : array [0..FABRIC_DEPTH-1] of fabric_rec_t;
  ar : array [master_t] of array [0..AR_DEPTH-1] of ar_rec_t;

function slice_of(t : tile_t) : slice_t;
begin
  return t % SLICES;
end;

function ingress_count(s : slice_t) : 0..INGRESS_DEPTH;
var n : 0..INGRESS_DEPTH;
begin
  n := 0;
  for i := 0 to INGRESS_DEPTH-1 do
    if slice[s].ingress[i].valid then n := n + 1; end;
  end;
  return n;
end;

function lookup_count(r : reader_t; s : slice_t) : 0..LOOKUP_DEPTH;
var n : 0..LOOKUP_DEPTH;
begin
  n := 0;
  for i := 0 to LOOKUP_DEPTH-1 do
    if slice[s].lookup[r][i].valid then n := n + 1; end;
  end;
  return n;
end;

function ar_count(m : master_t) : 0..AR_DEPTH;
var n : 0..AR_DEPTH;
begin
  n := 0;
  for i := 0 to AR_DEPTH-1 do
    if ar[m][i].valid then n := n + 1; end;
  end;
  return n;
end;

function free_entry(s : slice_t) : boolean;
begin
  for e : entry_t do
    if slice[s].entry[e].state = FREE then return true; end;
  end;
  return false;
end;

-- Tile has a write accepted by its slice whose header is not in the store
function write_pending(s : slice_t; t : tile_t) : boolean;
begin
  for e : entry_t do
    if slice[s].entry[e].state != FREE then
      if slice[s].entry[e].tile = t then return true; end;
    end;
  end;
  return false;
end;

function read_pending(s : slice_t; t : tile_t) : boolean;
begin
  for r : reader_t do
    for i : index_t do
      if slice[s].read_list[r][i].valid then
        if slice[s].read_list[r][i].tile = t then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Ordering rule 1: a first beat stalls at the ingress head
function head_stalled(s : slice_t) : boolean;
var t : tile_t;
begin
  t := slice[s].ingress[0].tile;
  return !free_entry(s) | write_pending(s, t) | read_pending(s, t);
end;

-- Ordering rule 3: a lookup waits in its queue
function lookup_waits(s : slice_t; t : tile_t; behind : boolean) : boolean;
begin
  if write_pending(s, t) then return true; end;
  if BEHIND_WAITS & behind then return true; end;
  if slice[s].ingress[0].valid then
    if slice[s].ingress[0].tile = t then
      if HEAD_RULE_ANY then return true; end;
      if !free_entry(s) then return true; end;
    end;
  end;
  return false;
end;

-- Oldest lookup of reader r that the slice has not answered
function next_lookup(s : slice_t; r : reader_t) : 0..LOOKUP_DEPTH;
begin
  for i := 0 to LOOKUP_DEPTH-1 do
    if slice[s].lookup[r][i].valid then
      if !slice[s].lookup[r][i].answered then return i; end;
    end;
  end;
  return LOOKUP_DEPTH;
end;

function free_index(s : slice_t; r : reader_t) : boolean;
begin
  for i : index_t do
    if !slice[s].read_list[r][i].valid then return true; end;
  end;
  return false;
end;

function all_done() : boolean;
begin
  for w : writer_t do
    if writer[w].sent != writer[w].length then return false; end;
  end;
  for r : reader_t do
    if reader[r].taken != reader[r].length then return false; end;
  end;
  for s : slice_t do
    if slice[s].ingress[0].valid then return false; end;
    if !free_entry(s) then return false; end;
    for e : entry_t do
      if slice[s].entry[e].state != FREE then return false; end;
    end;
    for r : reader_t do
      for i : index_t do
        if slice[s].read_list[r][i].valid then return false; end;
      end;
    end;
  end;
  for m : master_t do
    if ar[m][0].valid then return false; end;
  end;
  for i := 0 to FABRIC_DEPTH-1 do
    if fabric[i].valid then return false; end;
  end;
  return true;
end;

procedure pop_ingress(s : slice_t);
begin
  for i := 0 to INGRESS_DEPTH-2 do
    slice[s].ingress[i] := slice[s].ingress[i+1];
  end;
  undefine slice[s].ingress[INGRESS_DEPTH-1];
  slice[s].ingress[INGRESS_DEPTH-1].valid := false;
end;

procedure pop_lookup(s : slice_t; r : reader_t);
begin
  for i := 0 to LOOKUP_DEPTH-2 do
    slice[s].lookup[r][i] := slice[s].lookup[r][i+1];
  end;
  undefine slice[s].lookup[r][LOOKUP_DEPTH-1];
  slice[s].lookup[r][LOOKUP_DEPTH-1].valid := false;
end;

procedure pop_ar(m : master_t);
begin
  for i := 0 to AR_DEPTH-2 do
    ar[m][i] := ar[m][i+1];
  end;
  undefine ar[m][AR_DEPTH-1];
  ar[m][AR_DEPTH-1].valid := false;
end;

procedure reset_state();
begin
  undefine writer;
  undefine reader;
  undefine slice;
  for w : writer_t do
    writer[w].length := 0;
    writer[w].sent := 0;
  end;
  for r : reader_t do
    reader[r].length := 0;
    reader[r].issued := 0;
    reader[r].taken := 0;
    reader[r].last_body := -1;
  end;
  for s : slice_t do
    for i := 0 to INGRESS_DEPTH-1 do
      slice[s].ingress[i].valid := false;
    end;
    for e : entry_t do
      slice[s].entry[e].state := FREE;
    end;
    for r : reader_t do
      for i : index_t do
        slice[s].read_list[r][i].valid := false;
      end;
      for i := 0 to LOOKUP_DEPTH-1 do
        slice[s].lookup[r][i].valid := false;
      end;
    end;
  end;
  for t : tile_t do
    store[t].mode := MODE_CLEAR;
    store[t].version := 0;
    accepted[t] := 0;
    memory[t] := 0;
  end;
  undefine fabric;
  for i := 0 to FABRIC_DEPTH-1 do
    fabric[i].valid := false;
  end;
  undefine ar;
  for m : master_t do
    for i := 0 to AR_DEPTH-1 do
      ar[m][i].valid := false;
    end;
  end;
end;

procedure add_write(w : writer_t; t : tile_t; m : mode_t);
begin
  writer[w].script[writer[w].length].tile := t;
  writer[w].script[writer[w].length].mode := m;
  writer[w].length := writer[w].length + 1;
end;

procedure add_lookup(r : reader_t; t : tile_t);
begin
  reader[r].script[reader[r].length] := t;
  reader[r].length := reader[r].length + 1;
end;

-- Workloads

-- C1: tiles X = 2 and A = 0 in slice 0, Y = 3 and B = 1 in slice 1
startstate "C1 two readers two writers"
begin
  reset_state();
  store[0].mode := MODE_COMPRESSED;
  store[1].mode := MODE_COMPRESSED;
  add_write(0, 2, MODE_COMPRESSED);
  add_write(0, 0, MODE_COMPRESSED);
  add_write(1, 3, MODE_COMPRESSED);
  add_write(1, 1, MODE_COMPRESSED);
  add_lookup(0, 2);
  add_lookup(0, 0);
  add_lookup(0, 1);
  add_lookup(1, 3);
  add_lookup(1, 1);
  add_lookup(1, 0);
end;

-- Both writers on tile 0, either body kind, readers crossing the slices
ruleset first : mode_t; second : mode_t do
startstate "same tile from both writers"
begin
  reset_state();
  if WORKLOAD = 0 & first != MODE_CLEAR & second != MODE_CLEAR then
    add_write(0, 0, first);
    add_write(0, 1, MODE_COMPRESSED);
    add_write(1, 0, second);
    add_lookup(0, 0);
    add_lookup(0, 1);
    add_lookup(0, 0);
    add_lookup(1, 1);
    add_lookup(1, 0);
  end;
end;
end;

-- One reader fills its read list in slice 0 while both writers hit it
startstate "read list full"
begin
  reset_state();
  if WORKLOAD = 0 then
    add_write(0, 2, MODE_COMPRESSED);
    add_write(1, 0, MODE_COMPRESSED);
    add_write(1, 2, MODE_SOLID);
    add_lookup(0, 0);
    add_lookup(0, 2);
    add_lookup(0, 0);
    add_lookup(1, 2);
  end;
end;

-- Writers

ruleset w : writer_t do
rule "writer sends a tile"
  writer[w].sent < writer[w].length &
  ingress_count(slice_of(writer[w].script[writer[w].sent].tile)) < INGRESS_DEPTH
==>
var s : slice_t; n : 0..INGRESS_DEPTH;
begin
  s := slice_of(writer[w].script[writer[w].sent].tile);
  n := ingress_count(s);
  slice[s].ingress[n].valid := true;
  slice[s].ingress[n].writer := w;
  slice[s].ingress[n].tile := writer[w].script[writer[w].sent].tile;
  slice[s].ingress[n].mode := writer[w].script[writer[w].sent].mode;
  writer[w].sent := writer[w].sent + 1;
end;
end;

-- Slices

ruleset s : slice_t do

rule "slice accepts a first beat"
  slice[s].ingress[0].valid & !head_stalled(s)
==>
var t : tile_t; e : entry_t; found : boolean; f : 0..FABRIC_DEPTH;
begin
  t := slice[s].ingress[0].tile;
  found := false;
  for i : entry_t do
    if !found & slice[s].entry[i].state = FREE then
      e := i;
      found := true;
    end;
  end;
  assert accepted[t] < VERSIONS "version range";
  accepted[t] := accepted[t] + 1;
  slice[s].entry[e].tile := t;
  slice[s].entry[e].header.mode := slice[s].ingress[0].mode;
  slice[s].entry[e].header.version := accepted[t];
  if slice[s].ingress[0].mode = MODE_SOLID then
    slice[s].entry[e].state := DONE;
  else
    slice[s].entry[e].state := WAIT_B;

    -- Send the burst to the fabric
    f := FABRIC_DEPTH;
    for i := 0 to FABRIC_DEPTH-1 do
      if f = FABRIC_DEPTH & !fabric[i].valid then f := i; end;
    end;
    assert f < FABRIC_DEPTH "fabric table overflow";
    for i := 0 to FABRIC_DEPTH-1 do
      if fabric[i].valid then
        assert fabric[i].tile != t "two bodies in flight to one slot";
      end;
    end;
    fabric[f].valid := true;
    fabric[f].slice := s;
    fabric[f].entry := e;
    fabric[f].tile := t;
    fabric[f].version := accepted[t];
  end;

  -- The tile match holds the lookups queued behind the beat from now on
  for r : reader_t do
    for i := 0 to LOOKUP_DEPTH-1 do
      if slice[s].lookup[r][i].valid & !slice[s].lookup[r][i].answered then
        slice[s].lookup[r][i].behind := false;
      end;
    end;
  end;
  pop_ingress(s);
end;

ruleset e : entry_t do
rule "commit writes a header"
  slice[s].entry[e].state = DONE
==>
var t : tile_t;
begin
  t := slice[s].entry[e].tile;
  assert slice[s].entry[e].header.version = store[t].version + 1 "commit out of acceptance order";
  store[t] := slice[s].entry[e].header;
  undefine slice[s].entry[e];
  slice[s].entry[e].state := FREE;
end;
end;

ruleset r : reader_t do
rule "lookup matches"
  next_lookup(s, r) < LOOKUP_DEPTH &
  !lookup_waits(s, slice[s].lookup[r][next_lookup(s, r)].tile,
                slice[s].lookup[r][next_lookup(s, r)].behind) &
  free_index(s, r)
==>
var n : 0..LOOKUP_DEPTH-1; t : tile_t; x : index_t; found : boolean;
begin
  n := next_lookup(s, r);
  t := slice[s].lookup[r][n].tile;
  found := false;
  for i : index_t do
    if !found & !slice[s].read_list[r][i].valid then
      x := i;
      found := true;
    end;
  end;
  assert !slice[s].lookup[r][n].behind "lookup passes a write waiting at the ingress";
  assert store[t].version >= slice[s].lookup[r][n].floor "lookup misses a write accepted before it";
  slice[s].lookup[r][n].answered := true;
  slice[s].lookup[r][n].behind := false;
  slice[s].lookup[r][n].header := store[t];
  if store[t].mode = MODE_COMPRESSED then
    slice[s].read_list[r][x].valid := true;
    slice[s].read_list[r][x].tile := t;
    slice[s].lookup[r][n].index := x;
  end;
end;
end;

end;

-- Fabric

ruleset f : 0..FABRIC_DEPTH-1 do
rule "fabric writes a body and returns B"
  fabric[f].valid
==>
var s : slice_t; e : entry_t;
begin
  memory[fabric[f].tile] := fabric[f].version;
  s := fabric[f].slice;
  e := fabric[f].entry;
  assert slice[s].entry[e].state = WAIT_B "B for an entry that does not wait";
  assert slice[s].entry[e].tile = fabric[f].tile "B names another tile";
  slice[s].entry[e].state := DONE;
  undefine fabric[f];
  fabric[f].valid := false;
end;
end;

ruleset m : master_t do
rule "fabric returns R"
  ar[m][0].valid
==>
var s : slice_t; x : index_t; t : tile_t;
begin
  s := ar[m][0].slice;
  x := ar[m][0].index;
  t := ar[m][0].tile;
  assert memory[t] = ar[m][0].version "body does not match its header";
  assert ar[m][0].position > reader[m].last_body "body out of request order";
  reader[m].last_body := ar[m][0].position;

  -- Read-done to the slice
  assert slice[s].read_list[m][x].valid "read-done for a free read list entry";
  assert slice[s].read_list[m][x].tile = t "read-done names another tile";
  undefine slice[s].read_list[m][x];
  slice[s].read_list[m][x].valid := false;
  pop_ar(m);
end;
end;

-- Readers

ruleset r : reader_t do
rule "reader issues a lookup"
  reader[r].issued < reader[r].length &
  lookup_count(r, slice_of(reader[r].script[reader[r].issued])) < LOOKUP_DEPTH
==>
var s : slice_t; t : tile_t; n : 0..LOOKUP_DEPTH;
begin
  t := reader[r].script[reader[r].issued];
  s := slice_of(t);
  n := lookup_count(r, s);
  slice[s].lookup[r][n].valid := true;
  slice[s].lookup[r][n].tile := t;
  slice[s].lookup[r][n].answered := false;
  slice[s].lookup[r][n].floor := accepted[t];

  -- Queue it behind a first beat of its tile that waits at the ingress head
  slice[s].lookup[r][n].behind := false;
  if slice[s].ingress[0].valid then
    if slice[s].ingress[0].tile = t then
      slice[s].lookup[r][n].behind := true;
      slice[s].lookup[r][n].floor := accepted[t] + 1;
    end;
  end;
  reader[r].issued := reader[r].issued + 1;
end;

rule "reader takes a header"
  reader[r].taken < reader[r].issued &
  slice[slice_of(reader[r].script[reader[r].taken])].lookup[r][0].answered &
  ar_count(r) < AR_DEPTH
==>
var s : slice_t; t : tile_t; n : 0..AR_DEPTH;
begin
  t := reader[r].script[reader[r].taken];
  s := slice_of(t);
  assert slice[s].lookup[r][0].tile = t "header out of request order";
  if slice[s].lookup[r][0].header.mode = MODE_COMPRESSED then
    n := ar_count(r);
    ar[r][n].valid := true;
    ar[r][n].slice := s;
    ar[r][n].tile := t;
    ar[r][n].index := slice[s].lookup[r][0].index;
    ar[r][n].version := slice[s].lookup[r][0].header.version;
    ar[r][n].position := reader[r].taken;
  end;
  reader[r].taken := reader[r].taken + 1;
  pop_lookup(s, r);
end;
end;

invariant "a slot has one owner"
  forall t : tile_t do
    (exists i : 0..FABRIC_DEPTH-1 do fabric[i].valid & fabric[i].tile = t end) ->
    forall s : slice_t do !read_pending(s, t) end
  end;

rule "every request has completed"
  all_done()
==>
begin
end;
