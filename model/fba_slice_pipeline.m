-- grenadier-fba slice pipeline model

const
  -- Set to false to merge a commit onto a stale read of its word
  BYPASS : true;

  -- Set to false to enter a lookup in the read list only when its header leaves
  READ_LIST_AT_MATCH : true;

  TILES : 2;
  ENTRIES : 2;
  LOOKUP_DEPTH : 2;
  READ_LIST_DEPTH : 2;
  WRITES : 4;
  LOOKUPS : 3;
  VERSIONS : 4;
  COMMIT_WAIT : 2;

type
  tile_t : 0..TILES-1;
  entry_t : 0..ENTRIES-1;
  index_t : 0..READ_LIST_DEPTH-1;
  version_t : 0..VERSIONS;
  mode_t : enum { MODE_CLEAR, MODE_COMPRESSED, MODE_SOLID };
  beat_choice_t : 0..2*TILES;
  lookup_choice_t : 0..TILES;
  b_choice_t : 0..3;
  done_choice_t : 0..READ_LIST_DEPTH;

  header_t : record
    mode : mode_t;
    version : version_t;
  end;

  word_t : array [tile_t] of header_t;

  entry_state_t : enum { FREE, WAIT_B, DONE };

  entry_rec_t : record
    state : entry_state_t;
    tile : tile_t;
    header : header_t;
  end;

  beat_t : record
    valid : boolean;
    tile : tile_t;
    mode : mode_t;
  end;

  commit_rec_t : record
    valid : boolean;
    tile : tile_t;
    header : header_t;
    waited : 0..COMMIT_WAIT;
  end;

  -- Commit stages: read issued, merge registered, write on the port
  merge_rec_t : record
    valid : boolean;
    tile : tile_t;
    header : header_t;
    word : word_t;
  end;

  lookup_rec_t : record
    valid : boolean;
    tile : tile_t;
    floor : version_t;
    index : index_t;
    header : header_t;
  end;

  read_rec_t : record
    valid : boolean;
    tile : tile_t;
    fetching : boolean;
    version : version_t;
  end;

var
  ingress : beat_t;
  entry : array [entry_t] of entry_rec_t;
  commit : commit_rec_t;
  read_stage : merge_rec_t;
  write_stage : merge_rec_t;
  queue : array [0..LOOKUP_DEPTH-1] of lookup_rec_t;
  sram_stage : lookup_rec_t;
  out_stage : lookup_rec_t;
  read_list : array [index_t] of read_rec_t;
  sram : word_t;
  memory : array [tile_t] of version_t;
  accepted : array [tile_t] of version_t;
  committed : array [tile_t] of version_t;
  writes_left : 0..WRITES;
  lookups_left : 0..LOOKUPS;
  finished : boolean;

function free_entry() : boolean;
begin
  for e : entry_t do
    if entry[e].state = FREE then return true; end;
  end;
  return false;
end;

function entry_of(t : tile_t) : boolean;
begin
  for e : entry_t do
    if entry[e].state != FREE then
      if entry[e].tile = t then return true; end;
    end;
  end;
  return false;
end;

-- Tile has a header not yet in the SRAM or its bypass
function header_pending(t : tile_t) : boolean;
begin
  if entry_of(t) then return true; end;
  if commit.valid then
    if commit.tile = t then return true; end;
  end;
  if read_stage.valid then
    if read_stage.tile = t then return true; end;
  end;
  if write_stage.valid then
    if write_stage.tile = t then return true; end;
  end;
  return false;
end;

function read_of(t : tile_t) : boolean;
begin
  for i : index_t do
    if read_list[i].valid then
      if read_list[i].tile = t then return true; end;
    end;
  end;
  return false;
end;

function free_index() : boolean;
begin
  for i : index_t do
    if !read_list[i].valid then return true; end;
  end;
  return false;
end;

function queue_count() : 0..LOOKUP_DEPTH;
var n : 0..LOOKUP_DEPTH;
begin
  n := 0;
  for i := 0 to LOOKUP_DEPTH-1 do
    if queue[i].valid then n := n + 1; end;
  end;
  return n;
end;

function all_idle() : boolean;
begin
  if writes_left != 0 | lookups_left != 0 then return false; end;
  if ingress.valid | commit.valid | read_stage.valid | write_stage.valid then return false; end;
  if queue[0].valid | sram_stage.valid | out_stage.valid then return false; end;
  for e : entry_t do
    if entry[e].state != FREE then return false; end;
  end;
  for i : index_t do
    if read_list[i].valid then return false; end;
  end;
  return true;
end;

startstate
begin
  undefine ingress;
  ingress.valid := false;
  undefine entry;
  for e : entry_t do
    entry[e].state := FREE;
  end;
  undefine commit;
  commit.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine queue;
  for i := 0 to LOOKUP_DEPTH-1 do
    queue[i].valid := false;
  end;
  undefine sram_stage;
  sram_stage.valid := false;
  undefine out_stage;
  out_stage.valid := false;
  undefine read_list;
  for i : index_t do
    read_list[i].valid := false;
  end;
  for t : tile_t do
    sram[t].mode := MODE_CLEAR;
    sram[t].version := 0;
    memory[t] := 0;
    accepted[t] := 0;
    committed[t] := 0;
  end;
  writes_left := WRITES;
  lookups_left := LOOKUPS;
  finished := false;
end;

-- One clock cycle. The inputs are a first beat (tile and body kind), a
-- lookup, B responses for either entry (two a cycle) and one read-done.
ruleset beat : beat_choice_t; lookup : lookup_choice_t; b : b_choice_t; done : done_choice_t do
rule "clock"
  (beat = 0 | (writes_left > 0 & !ingress.valid)) &
  (lookup = 0 | (lookups_left > 0 & queue_count() < LOOKUP_DEPTH)) &
  (b % 2 = 0 | entry[0].state = WAIT_B) &
  (b < 2 | entry[1].state = WAIT_B) &
  (done = 0 | (read_list[done-1].valid & read_list[done-1].fetching)) &
  !all_idle()
==>
var
  t : tile_t;
  e : entry_t;
  x : index_t;
  found : boolean;
  accept : boolean;
  port_write : boolean;
  port_commit : boolean;
  port_lookup : boolean;
  match : boolean;
  next_sram_stage : lookup_rec_t;
  next_read_stage : merge_rec_t;
  next_write_stage : merge_rec_t;
  base : word_t;
  floor : version_t;
begin
  -- Header leaves the slice
  if out_stage.valid then
    t := out_stage.tile;
    assert out_stage.header.version >= out_stage.floor "stale header after a write the lookup must see";
    if READ_LIST_AT_MATCH then
      if out_stage.header.mode = MODE_COMPRESSED then
        read_list[out_stage.index].fetching := true;
        read_list[out_stage.index].version := out_stage.header.version;
      else
        undefine read_list[out_stage.index];
        read_list[out_stage.index].valid := false;
      end;
    else
      if out_stage.header.mode = MODE_COMPRESSED & free_index() then
        found := false;
        for i : index_t do
          if !found & !read_list[i].valid then x := i; found := true; end;
        end;
        read_list[x].valid := true;
        read_list[x].tile := t;
        read_list[x].fetching := true;
        read_list[x].version := out_stage.header.version;
      end;
    end;
  end;
  out_stage := sram_stage;

  -- Read-done frees a read list entry after the body is fetched
  if done != 0 then
    x := done - 1;
    assert memory[read_list[x].tile] = read_list[x].version "body does not match its header";
    undefine read_list[x];
    read_list[x].valid := false;
  end;

  -- B responses, two a cycle
  for i : entry_t do
    if (i = 0 & b % 2 = 1) | (i = 1 & b >= 2) then
      assert !read_of(entry[i].tile) "body overwritten under read";
      memory[entry[i].tile] := entry[i].header.version;
      entry[i].state := DONE;
    end;
  end;

  -- SRAM port: a pending commit write first, then lookups, and a commit
  -- that has waited its two cycles
  port_write := write_stage.valid;
  port_commit := false;
  port_lookup := false;
  if !port_write & commit.valid then
    if commit.waited = COMMIT_WAIT then
      port_commit := true;
    end;
  end;

  -- Ingress head: stall or accept; the tile match sees an accepted beat
  accept := false;
  if ingress.valid then
    t := ingress.tile;
    if free_entry() & !header_pending(t) & !read_of(t) then
      accept := true;
      found := false;
      for i : entry_t do
        if !found & entry[i].state = FREE then e := i; found := true; end;
      end;
      assert accepted[t] < VERSIONS "version range";
      accepted[t] := accepted[t] + 1;
      entry[e].tile := t;
      entry[e].header.mode := ingress.mode;
      entry[e].header.version := accepted[t];
      if ingress.mode = MODE_SOLID then
        entry[e].state := DONE;
      else
        entry[e].state := WAIT_B;
      end;
      undefine ingress;
      ingress.valid := false;
    end;
  end;

  -- Tile match of the oldest lookup
  match := false;
  undefine next_sram_stage;
  next_sram_stage.valid := false;
  if queue[0].valid & !port_write & !port_commit then
    t := queue[0].tile;
    floor := accepted[t];
    if ingress.valid then
      if ingress.tile = t & (!free_entry() | header_pending(t)) then
        floor := accepted[t] + 1;
      end;
    end;
    match := !header_pending(t) & floor = accepted[t];
    if READ_LIST_AT_MATCH then
      match := match & free_index();
    end;
    if match then
      port_lookup := true;
      next_sram_stage := queue[0];
      next_sram_stage.floor := accepted[t];
      next_sram_stage.header := sram[t];
      if READ_LIST_AT_MATCH then
        found := false;
        for i : index_t do
          if !found & !read_list[i].valid then x := i; found := true; end;
        end;
        read_list[x].valid := true;
        read_list[x].tile := t;
        read_list[x].fetching := false;
        next_sram_stage.index := x;
      end;
      for i := 0 to LOOKUP_DEPTH-2 do
        queue[i] := queue[i+1];
      end;
      undefine queue[LOOKUP_DEPTH-1];
      queue[LOOKUP_DEPTH-1].valid := false;
    end;
  end;
  if !port_write & !port_lookup & commit.valid then
    port_commit := true;
  end;

  -- Commit write, with the merged word of the read two cycles back
  undefine next_write_stage;
  next_write_stage.valid := false;
  if read_stage.valid then
    next_write_stage := read_stage;
    base := read_stage.word;
    if BYPASS & write_stage.valid then
      base := sram;
      base[write_stage.tile] := write_stage.header;
    end;
    next_write_stage.word := base;
    next_write_stage.word[read_stage.tile] := read_stage.header;
  end;
  if write_stage.valid then
    for i : tile_t do
      if i != write_stage.tile then
        assert write_stage.word[i] = sram[i] "header of a neighbouring tile lost";
      end;
    end;
    t := write_stage.tile;
    assert write_stage.header.version = committed[t] + 1 "commit out of acceptance order";
    committed[t] := write_stage.header.version;
    sram := write_stage.word;
  end;
  write_stage := next_write_stage;

  -- Commit read
  undefine next_read_stage;
  next_read_stage.valid := false;
  if port_commit then
    next_read_stage.valid := true;
    next_read_stage.tile := commit.tile;
    next_read_stage.header := commit.header;
    next_read_stage.word := sram;
    undefine commit;
    commit.valid := false;
  else
    if commit.valid then
      if commit.waited < COMMIT_WAIT then commit.waited := commit.waited + 1; end;
    end;
  end;
  read_stage := next_read_stage;

  -- Commit queue takes a finished header; only then is the entry freed
  if !commit.valid then
    found := false;
    for i : entry_t do
      if !found & entry[i].state = DONE then
        found := true;
        commit.valid := true;
        commit.tile := entry[i].tile;
        commit.header := entry[i].header;
        commit.waited := 0;
        undefine entry[i];
        entry[i].state := FREE;
      end;
    end;
  end;
  sram_stage := next_sram_stage;

  -- Inputs registered for the next cycle
  if beat != 0 then
    ingress.valid := true;
    ingress.tile := (beat - 1) % TILES;
    if beat > TILES then
      ingress.mode := MODE_SOLID;
    else
      ingress.mode := MODE_COMPRESSED;
    end;
    writes_left := writes_left - 1;
  end;
  if lookup != 0 then
    x := queue_count();
    queue[x].valid := true;
    queue[x].tile := lookup - 1;
    lookups_left := lookups_left - 1;
  end;
end;
end;

-- Toggle so that the idle state is not taken for a stuck one
rule "every request has completed"
  all_idle()
==>
begin
  finished := !finished;
end;

invariant "a slot has one owner"
  forall t : tile_t do
    !(exists e : entry_t do entry[e].state = WAIT_B & entry[e].tile = t end &
      exists i : index_t do read_list[i].valid & read_list[i].tile = t end)
  end;
