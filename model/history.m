-- History protocol between lane groups with source forwarding, for Rumur.
--
-- Two groups, each with a copy engine and an owner, run two tiles of eight bytes
-- in words of two lanes. Each startstate fixes the symbols of both tiles, and
-- every interleaving of the engines, owners and crossbar networks is explored.
-- Time is left out, so a miss is retried at once and the abort drain lasts
-- until the networks are empty. A byte mask is a number, lane l in bit l.

const
  GROUPS: 2;
  LANES: 2;
  FULL: 3;                    -- mask of all lanes
  WORDS: 4;
  BYTES: 8;
  TILES: 2;
  SYMBOLS: 5;
  WINDOW_SLOTS: 1;            -- window slots an owner
  RETIRE_LEAD: 2;             -- words past the retire pointer
  REPLY_SLOTS: 2;
  OWNER_READS: 1;             -- also the depth of each read queue
  NET_DEPTH: 2;               -- source queue and credits, each network
  RECORD_QUEUE: 1;            -- copies with records pending, the one being sent included
  RECORD_LIMIT: 4;            -- largest distance that gets records
  RECORD_RANGE: 8;            -- owners drop a record of this distance or more
  ABORT_TILE: 0;              -- the tile that may be aborted
  VALUES: 7;
  WRITES: 0;
  RECORDS: 1;
  REQUESTS: 2;
  REPLIES: 3;

type
  group_t: 0..GROUPS-1;
  lane_t: 0..LANES-1;
  mask_t: 0..FULL;
  word_t: 0..WORDS-1;
  byte_t: 0..BYTES-1;
  tile_t: 0..TILES-1;
  symbol_t: 0..SYMBOLS-1;
  window_t: 0..WINDOW_SLOTS-1;
  reply_t: 0..REPLY_SLOTS-1;
  entry_t: 0..1;
  depth_t: 0..NET_DEPTH-1;
  network_t: 0..3;
  queue_t: 0..4*GROUPS-1;     -- network x GROUPS + source
  value_t: 0..VALUES;
  distance_t: 0..BYTES;
  retired_t: 0..WORDS/GROUPS;
  data_t: array [lane_t] of value_t;

  kind_t: enum { NOTHING, LITERAL, COPY };
  answer_t: enum { DATA, REDIRECT, VOID, MISS, WAIT };

  symbol_r: record
    kind: kind_t;
    group: group_t;
    position: byte_t;
    length: 1..BYTES;
    distance: 1..BYTES;
    value: value_t;
  end;

  -- one format for the messages of all four networks, with the fields of the others undefined
  message_m: record
    word: word_t;
    mask: mask_t;
    data: data_t;
    distance: distance_t;
    slot: reply_t;
    entry: entry_t;
    piece: boolean;
    kind: answer_t;
    moved: mask_t;
    tile: tile_t;
  end;

  entry_r: record
    valid: boolean;
    flight: boolean;
    lanes: mask_t;              -- lanes of the slot's word
    distance: distance_t;       -- back from the slot's word
    low: boolean;               -- lanes below distance mod LANES, one word further back
  end;

  slot_r: record
    busy: boolean;
    symbol: symbol_t;
    word: word_t;
    mask: mask_t;
    ready: boolean;
    data: data_t;
  end;

  item_r: record
    taken: boolean;
    issued: 0..WORDS;           -- source words read so far
    base: reply_t;
    sent: array [word_t] of boolean;
  end;

  engine_r: record
    active: boolean;
    tile: tile_t;
    pending: 0..TILES;
    alloc: reply_t;
    owner_reads: array [group_t] of 0..OWNER_READS;
    piece_credit: array [group_t] of boolean;
    record_count: 0..RECORD_QUEUE;
    record_copy: array [0..RECORD_QUEUE-1] of symbol_t;
    record_word: word_t;        -- next word of the head copy
  end;

  window_r: record
    written: mask_t;
    data: data_t;
    valid: array [entry_t] of boolean;
    mask: array [entry_t] of mask_t;
    distance: array [entry_t] of distance_t;
    newer: entry_t;
  end;

  owner_r: record
    active: boolean;
    flushing: boolean;
    tile: tile_t;
    retired: retired_t;
  end;

  parked_r: record
    valid: boolean;
    request: message_m;
  end;

var
  symbol: array [tile_t] of array [symbol_t] of symbol_r;
  reference: array [tile_t] of array [byte_t] of value_t;
  item: array [symbol_t] of item_r;
  engine: array [group_t] of engine_r;
  slot: array [group_t] of array [reply_t] of slot_r;
  entry: array [group_t] of array [reply_t] of array [entry_t] of entry_r;
  owner: array [group_t] of owner_r;
  window: array [group_t] of array [window_t] of window_r;
  reads: array [group_t] of array [group_t] of parked_r;     -- [owner][source]
  pieces: array [group_t] of array [group_t] of parked_r;
  bank: array [word_t] of data_t;
  count: array [queue_t] of 0..NET_DEPTH;
  network: array [queue_t] of array [depth_t] of message_m;
  destination: array [queue_t] of array [depth_t] of group_t;
  history_tile: tile_t;
  pointer: 0..WORDS;           -- retire pointer, words taken by the packer
  aborted: boolean;

-- masks

function has(m: mask_t; l: lane_t): boolean;
begin
  return (m >> l) % 2 = 1;
end;

function both(a: mask_t; b: mask_t): mask_t;
var r: mask_t;
begin
  r := 0;
  for l: lane_t do
    if has(a, l) & has(b, l) then r := r + (1 << l); endif;
  end;
  return r;
end;

function unless(a: mask_t; b: mask_t): mask_t;
begin
  return both(a, FULL - b);
end;

-- mask turned so that lane l of the result is lane l + turn of m
function rotate(m: mask_t; turn: lane_t): mask_t;
var r: mask_t;
begin
  r := 0;
  for l: lane_t do
    if has(m, (l + turn) % LANES) then r := r + (1 << l); endif;
  end;
  return r;
end;

-- tile geometry

function owner_of(w: word_t): group_t;
begin
  return w % GROUPS;
end;

function repeat(t: tile_t; s: symbol_t): boolean;
begin
  return symbol[t][s].kind = COPY & symbol[t][s].length > symbol[t][s].distance;
end;

function covers(t: tile_t; s: symbol_t; b: byte_t): boolean;
begin
  return symbol[t][s].kind != NOTHING & b >= symbol[t][s].position
         & b < symbol[t][s].position + symbol[t][s].length;
end;

function word_mask(t: tile_t; s: symbol_t; w: word_t): mask_t;
var m: mask_t;
begin
  m := 0;
  for l: lane_t do
    if covers(t, s, w * LANES + l) then m := m + (1 << l); endif;
  end;
  return m;
end;

-- A repeat copy reads its first distance bytes once and repeats them.
function source_byte(t: tile_t; s: symbol_t; b: byte_t): byte_t;
var start: 0..BYTES;
begin
  start := symbol[t][s].position - symbol[t][s].distance;
  if repeat(t, s) then
    return start + (b - symbol[t][s].position) % symbol[t][s].distance;
  endif;
  return b - symbol[t][s].distance;
end;

function first_source(t: tile_t; s: symbol_t): word_t;
begin
  return (symbol[t][s].position - symbol[t][s].distance) / LANES;
end;

function last_byte(t: tile_t; s: symbol_t): byte_t;
begin
  if repeat(t, s) then
    return symbol[t][s].position - 1;
  endif;
  return symbol[t][s].position - symbol[t][s].distance + symbol[t][s].length - 1;
end;

function source_words(t: tile_t; s: symbol_t): 0..WORDS;
begin
  return last_byte(t, s) / LANES - first_source(t, s) + 1;
end;

function source_mask(t: tile_t; s: symbol_t; w: word_t): mask_t;
var m: mask_t; b: 0..BYTES;
begin
  m := 0;
  for l: lane_t do
    b := w * LANES + l;
    if b >= symbol[t][s].position - symbol[t][s].distance & b <= last_byte(t, s) then
      m := m + (1 << l);
    endif;
  end;
  return m;
end;

-- The record of a repeat copy carries the smallest multiple of its distance above the
-- offset in the copy of the word's first byte of the copy.
function record_distance(t: tile_t; s: symbol_t; w: word_t): distance_t;
var offset: 0..BYTES;
begin
  if !repeat(t, s) then return symbol[t][s].distance; endif;
  if w * LANES > symbol[t][s].position then
    offset := w * LANES - symbol[t][s].position;
  else
    offset := 0;
  endif;
  return (offset / symbol[t][s].distance + 1) * symbol[t][s].distance;
end;

function write_limit(e: group_t): 0..WORDS + GROUPS * WINDOW_SLOTS;
begin
  if history_tile = engine[e].tile then
    return pointer + GROUPS * WINDOW_SLOTS;
  endif;
  return GROUPS * WINDOW_SLOTS;
end;

-- engine

function slot_filled(e: group_t; r: reply_t): boolean;
begin
  return slot[e][r].busy & slot[e][r].ready & !entry[e][r][0].valid & !entry[e][r][1].valid;
end;

function source_slot(e: group_t; s: symbol_t; w: word_t): reply_t;
begin
  return (item[s].base + w - first_source(engine[e].tile, s)) % REPLY_SLOTS;
end;

function word_formable(e: group_t; s: symbol_t; w: word_t): boolean;
var t: tile_t; q: byte_t; r: reply_t;
begin
  t := engine[e].tile;
  if symbol[t][s].kind = LITERAL then return true; endif;
  if item[s].issued < source_words(t, s) then return false; endif;
  for l: lane_t do
    if covers(t, s, w * LANES + l) then
      q := source_byte(t, s, w * LANES + l);
      r := source_slot(e, s, q / LANES);
      if !slot_filled(e, r) then return false; endif;
      assert slot[e][r].symbol = s & slot[e][r].word = q / LANES "source slot of another word";
    endif;
  end;
  return true;
end;

function slot_needed(e: group_t; r: reply_t): boolean;
var t: tile_t; s: symbol_t; b: byte_t;
begin
  t := engine[e].tile;
  s := slot[e][r].symbol;
  for w: word_t do
    if word_mask(t, s, w) != 0 & !item[s].sent[w] then
      for l: lane_t do
        b := w * LANES + l;
        if covers(t, s, b) then
          if source_byte(t, s, b) / LANES = slot[e][r].word then return true; endif;
        endif;
      end;
    endif;
  end;
  return false;
end;

function items_done(e: group_t): boolean;
var t: tile_t;
begin
  t := engine[e].tile;
  for s: symbol_t do
    if symbol[t][s].kind != NOTHING & symbol[t][s].group = e then
      if !item[s].taken then return false; endif;
      for w: word_t do
        if word_mask(t, s, w) != 0 & !item[s].sent[w] then return false; endif;
      end;
    endif;
  end;
  return true;
end;

-- first copy of the group whose reads are not all issued, in symbol order
function issuing(e: group_t): 0..SYMBOLS;
var t: tile_t;
begin
  t := engine[e].tile;
  for s: symbol_t do
    if symbol[t][s].kind = COPY & symbol[t][s].group = e then
      if !item[s].taken then return SYMBOLS; endif;
      if item[s].issued < source_words(t, s) then return s; endif;
    endif;
  end;
  return SYMBOLS;
end;

function next_read(e: group_t): word_t;
var s: symbol_t;
begin
  s := issuing(e);
  return first_source(engine[e].tile, s) + item[s].issued;
end;

-- word that a reissue entry reads
function piece_word(e: group_t; r: reply_t; n: entry_t): word_t;
var back: 0..WORDS;
begin
  back := entry[e][r][n].distance / LANES;
  if entry[e][r][n].low then back := back + 1; endif;
  assert slot[e][r].word >= back "piece before the tile";
  return slot[e][r].word - back;
end;

procedure clear_slot(e: group_t; r: reply_t);
begin
  undefine slot[e][r];
  slot[e][r].busy := false;
  undefine entry[e][r];
  for n: entry_t do
    entry[e][r][n].valid := false;
  end;
end;

procedure clear_engine(e: group_t);
begin
  engine[e].alloc := 0;
  for r: reply_t do clear_slot(e, r); end;
  for g: group_t do
    engine[e].owner_reads[g] := 0;
    engine[e].piece_credit[g] := true;
  end;
  engine[e].record_count := 0;
  undefine engine[e].record_copy;
  undefine engine[e].record_word;
  for s: symbol_t do
    if symbol[engine[e].tile][s].group = e then
      undefine item[s];
      item[s].taken := false;
    endif;
  end;
end;

-- owner

function window_of(w: word_t): window_t;
begin
  return (w / GROUPS) % WINDOW_SLOTS;
end;

function windowed(o: group_t; w: word_t): boolean;
begin
  return w / GROUPS >= owner[o].retired & w / GROUPS < owner[o].retired + WINDOW_SLOTS;
end;

procedure clear_window(o: group_t; k: window_t);
begin
  undefine window[o][k];
  window[o][k].written := 0;
  window[o][k].newer := 0;
  for n: entry_t do window[o][k].valid[n] := false; end;
end;

procedure clear_queues(o: group_t);
begin
  undefine reads[o];
  undefine pieces[o];
  for g: group_t do
    reads[o][g].valid := false;
    pieces[o][g].valid := false;
  end;
end;

function record_covers(o: group_t; k: window_t; n: entry_t; missing: mask_t): boolean;
begin
  return window[o][k].valid[n] & unless(missing, window[o][k].mask[n]) = 0;
end;

-- the reply that a parked request gets now, WAIT for a first read that must wait
function answer(o: group_t; q: message_m): answer_t;
var k: window_t; missing: mask_t;
begin
  if owner[o].flushing | q.tile != owner[o].tile then return VOID; endif;
  if q.word / GROUPS < owner[o].retired then return DATA; endif;
  if windowed(o, q.word) then
    k := window_of(q.word);
    missing := unless(q.mask, window[o][k].written);
    if missing = 0 then return DATA; endif;
    if record_covers(o, k, window[o][k].newer, missing)
       | record_covers(o, k, 1 - window[o][k].newer, missing) then
      return REDIRECT;
    endif;
  endif;
  if q.piece then return MISS; endif;
  return WAIT;
end;

-- crossbar: each source queue is a FIFO, and its head goes to its destination

function room(n: network_t; g: group_t): boolean;
begin
  return count[n * GROUPS + g] < NET_DEPTH;
end;

procedure send(n: network_t; g: group_t; m: message_m; d: group_t);
var q: queue_t;
begin
  q := n * GROUPS + g;
  network[q][count[q]] := m;
  destination[q][count[q]] := d;
  count[q] := count[q] + 1;
end;

procedure pop(n: network_t; g: group_t);
var q: queue_t;
begin
  q := n * GROUPS + g;
  for i: depth_t do
    if i > 0 & i < count[q] then
      network[q][i - 1] := network[q][i];
      destination[q][i - 1] := destination[q][i];
    endif;
  end;
  count[q] := count[q] - 1;
  undefine network[q][count[q]];
  undefine destination[q][count[q]];
end;

-- tiles

function networks_empty(): boolean;
begin
  for g: group_t do
    for n: network_t do
      if count[n * GROUPS + g] != 0 then return false; endif;
    end;
  end;
  return true;
end;

function finished(): boolean;
begin
  if history_tile != TILES - 1 | !(pointer = WORDS | aborted) | !networks_empty() then
    return false;
  endif;
  for g: group_t do
    if engine[g].record_count != 0 then return false; endif;
    for h: group_t do
      if reads[g][h].valid | pieces[g][h].valid then return false; endif;
    end;
  end;
  return true;
end;

procedure start_tile(t: tile_t);
begin
  history_tile := t;
  pointer := 0;
  aborted := false;
  for o: group_t do
    owner[o].active := true;
    owner[o].flushing := false;
    owner[o].tile := t;
    owner[o].retired := 0;
    for k: window_t do clear_window(o, k); end;
    clear_queues(o);
  end;
  for e: group_t do
    engine[e].pending := engine[e].pending + 1;
  end;
end;

procedure set_symbol(t: tile_t; s: symbol_t; kind: kind_t; position: byte_t; length: 1..BYTES;
                     distance: 1..BYTES);
begin
  symbol[t][s].kind := kind;
  symbol[t][s].group := s % GROUPS;
  symbol[t][s].position := position;
  symbol[t][s].length := length;
  symbol[t][s].distance := distance;
end;

-- Scenario 0 is a chain with two distances: byte 7 comes from byte 5, which is a copy of
-- byte 2 at distance 3, which is a copy of byte 0 at distance 2, each link from the other
-- group. Scenario 1 has a copy of distance 3, so that a redirect of both lanes of word 2
-- splits into two pieces on two owners. In scenario 2, byte 7 comes through a repeat copy
-- of distance 2, whose record for word 3 carries distance 4.
procedure set_scenario(t: tile_t; n: 0..2);
var literal: value_t;
begin
  set_symbol(t, 0, LITERAL, 0, 1, 1);
  set_symbol(t, 1, LITERAL, 1, 1, 1);
  if n = 1 then
    set_symbol(t, 2, LITERAL, 2, 1, 1);
    set_symbol(t, 3, COPY, 3, 3, 3);
    set_symbol(t, 4, COPY, 6, 2, 2);
  else
    set_symbol(t, 2, COPY, 2, 2, 2);
    set_symbol(t, 3, COPY, 4, 3, 3 - n / 2);
    set_symbol(t, 4, COPY, 7, 1, 2 + n / 2);
  endif;
  literal := 3 * t;
  for s: symbol_t do
    if symbol[t][s].kind = LITERAL then
      literal := literal + 1;
      symbol[t][s].value := literal;
    else
      symbol[t][s].value := 0;
    endif;
  end;
  for b: byte_t do
    for s: symbol_t do
      if covers(t, s, b) then
        if symbol[t][s].kind = LITERAL then
          reference[t][b] := symbol[t][s].value;
        else
          reference[t][b] := reference[t][source_byte(t, s, b)];
        endif;
      endif;
    end;
  end;
end;

ruleset first: 0..2 do
  startstate "tiles"
    undefine symbol;
    undefine reference;
    set_scenario(0, first);
    set_scenario(1, (first + 1) % 3);
    undefine item;
    undefine bank;
    undefine window;
    for g: group_t do
      engine[g].active := false;
      engine[g].tile := 0;
      engine[g].pending := 0;
      clear_engine(g);
      owner[g].tile := 0;
    end;
    undefine network;
    undefine destination;
    for q: queue_t do count[q] := 0; end;
    start_tile(0);
  end;
end;

-- tile control and packer

rule "packer takes the next word"
  pointer < WORDS & !aborted & pointer / GROUPS < owner[owner_of(pointer)].retired
==>
begin
  for l: lane_t do
    assert bank[pointer][l] = reference[history_tile][pointer * LANES + l] "retired byte differs";
  end;
  pointer := pointer + 1;
end;

rule "abort"
  history_tile = ABORT_TILE & !aborted & pointer < WORDS
==>
begin
  aborted := true;
  cover "abort with a read parked" exists o: group_t do exists g: group_t do reads[o][g].valid endexists endexists;
  for o: group_t do
    owner[o].active := false;
    owner[o].flushing := true;
    for k: window_t do clear_window(o, k); end;
  end;
  for e: group_t do
    engine[e].pending := 0;
    if engine[e].active then
      engine[e].active := false;
      clear_engine(e);
    endif;
  end;
end;

-- After an abort, tile control waits for the crossbar to drain before the next tile.
rule "history tile start"
  history_tile < TILES - 1 & (pointer = WORDS | aborted & networks_empty())
==>
begin
  start_tile(history_tile + 1);
end;

rule "finished"
  finished()
==>
begin
end;

-- copy engine

ruleset e: group_t do

  rule "engine opens the tile"
    engine[e].pending > 0 & (!engine[e].active | items_done(e))
  ==>
  begin
    for r: reply_t do
      assert !slot[e][r].busy "reply slot held across tiles";
    end;
    engine[e].pending := engine[e].pending - 1;
    engine[e].tile := history_tile;
    engine[e].active := true;
    clear_engine(e);
  end;

  ruleset s: symbol_t do
    rule "front takes an item"
      engine[e].active & symbol[engine[e].tile][s].kind != NOTHING
      & symbol[engine[e].tile][s].group = e & !item[s].taken
      & forall p: symbol_t do
          p >= s | symbol[engine[e].tile][p].group != e | item[p].taken
        endforall
    ==>
    var t: tile_t;
    begin
      t := engine[e].tile;
      item[s].taken := true;
      item[s].issued := 0;
      for w: word_t do item[s].sent[w] := false; end;
      if symbol[t][s].kind = COPY & symbol[t][s].distance <= RECORD_LIMIT
         & engine[e].record_count < RECORD_QUEUE then
        if engine[e].record_count = 0 then
          engine[e].record_word := symbol[t][s].position / LANES;
        endif;
        engine[e].record_copy[engine[e].record_count] := s;
        engine[e].record_count := engine[e].record_count + 1;
      endif;
    end;

    ruleset w: word_t do
      rule "word stage writes a destination word"
        engine[e].active & symbol[engine[e].tile][s].group = e & item[s].taken
        & word_mask(engine[e].tile, s, w) != 0
        & !item[s].sent[w] & w < write_limit(e)
        & room(WRITES, e) & word_formable(e, s, w)
      ==>
      var t: tile_t; m: message_m; b: byte_t; q: byte_t;
      begin
        t := engine[e].tile;
        undefine m;
        m.word := w;
        m.tile := t;
        m.mask := word_mask(t, s, w);
        for l: lane_t do
          b := w * LANES + l;
          if !has(m.mask, l) then
          elsif symbol[t][s].kind = LITERAL then
            m.data[l] := symbol[t][s].value;
          else
            q := source_byte(t, s, b);
            m.data[l] := slot[e][source_slot(e, s, q / LANES)].data[q % LANES];
          endif;
        end;
        item[s].sent[w] := true;
        for r: reply_t do
          if slot_filled(e, r) then
            if slot[e][r].symbol = s & !slot_needed(e, r) then clear_slot(e, r); endif;
          endif;
        end;
        send(WRITES, e, m, owner_of(w));
      end;
    end;
  end;

  rule "issuer sends a first read"
    engine[e].active & issuing(e) < SYMBOLS & !slot[e][engine[e].alloc].busy
    & room(REQUESTS, e) & engine[e].owner_reads[owner_of(next_read(e))] < OWNER_READS
  ==>
  var t: tile_t; s: symbol_t; w: word_t; r: reply_t; m: message_m;
  begin
    t := engine[e].tile;
    s := issuing(e);
    w := next_read(e);
    r := engine[e].alloc;
    undefine m;
    if item[s].issued = 0 then item[s].base := r; endif;
    item[s].issued := item[s].issued + 1;
    engine[e].alloc := (r + 1) % REPLY_SLOTS;
    engine[e].owner_reads[owner_of(w)] := engine[e].owner_reads[owner_of(w)] + 1;
    slot[e][r].busy := true;
    slot[e][r].symbol := s;
    slot[e][r].word := w;
    slot[e][r].mask := source_mask(t, s, w);
    slot[e][r].ready := false;
    m.word := w;
    m.mask := source_mask(t, s, w);
    m.slot := r;
    m.entry := 0;
    m.piece := false;
    m.tile := t;
    send(REQUESTS, e, m, owner_of(w));
  end;

  ruleset r: reply_t do
    ruleset n: entry_t do
      rule "engine sends a piece"
        engine[e].active & slot[e][r].busy & entry[e][r][n].valid & !entry[e][r][n].flight
        & engine[e].piece_credit[owner_of(piece_word(e, r, n))]
        & room(REQUESTS, e)
      ==>
      var m: message_m;
      begin
        undefine m;
        m.word := piece_word(e, r, n);
        m.mask := rotate(entry[e][r][n].lanes, entry[e][r][n].distance % LANES);
        m.slot := r;
        m.entry := n;
        m.piece := true;
        m.tile := engine[e].tile;
        entry[e][r][n].flight := true;
        engine[e].piece_credit[owner_of(m.word)] := false;
        send(REQUESTS, e, m, owner_of(m.word));
      end;
    end;

  end;

  rule "generator sends a forward record"
    engine[e].active & engine[e].record_count > 0
    & engine[e].record_word < write_limit(e) & room(RECORDS, e)
  ==>
  var t: tile_t; s: symbol_t; m: message_m;
  begin
    t := engine[e].tile;
    s := engine[e].record_copy[0];
    undefine m;
    m.word := engine[e].record_word;
    m.mask := word_mask(t, s, m.word);
    m.distance := record_distance(t, s, m.word);
    cover "record of a repeat copy at a multiple of its distance" m.distance > symbol[t][s].distance;
    m.tile := t;
    send(RECORDS, e, m, owner_of(m.word));
    if m.word + 1 < WORDS & word_mask(t, s, m.word + 1) != 0 then
      engine[e].record_word := m.word + 1;
    else
      for i: 0..RECORD_QUEUE-1 do
        if i > 0 then engine[e].record_copy[i - 1] := engine[e].record_copy[i]; endif;
      end;
      engine[e].record_count := engine[e].record_count - 1;
      undefine engine[e].record_copy[engine[e].record_count];
      if engine[e].record_count > 0 then
        engine[e].record_word := symbol[t][engine[e].record_copy[0]].position / LANES;
      else
        undefine engine[e].record_word;
      endif;
    endif;
  end;
end;

-- message arrivals and owner answers, by source

ruleset src: group_t do

  rule "owner takes a write"
    count[WRITES * GROUPS + src] > 0
  ==>
  var o: group_t; m: message_m; k: window_t;
  begin
    o := destination[WRITES * GROUPS + src][0];
    m := network[WRITES * GROUPS + src][0];
    pop(WRITES, src);
    if owner[o].active & m.tile = owner[o].tile then
      assert windowed(o, m.word) "write outside the window";
      k := window_of(m.word);
      assert both(window[o][k].written, m.mask) = 0 "byte written twice";
      window[o][k].written := window[o][k].written + m.mask;
      for l: lane_t do
        if has(m.mask, l) then window[o][k].data[l] := m.data[l]; endif;
      end;
    endif;
  end;

  rule "owner takes a forward record"
    count[RECORDS * GROUPS + src] > 0
  ==>
  var o: group_t; m: message_m; k: window_t; n: entry_t;
  begin
    o := destination[RECORDS * GROUPS + src][0];
    m := network[RECORDS * GROUPS + src][0];
    pop(RECORDS, src);
    cover "record of the old tile dropped" m.tile != owner[o].tile;
    cover "record outside the window dropped" m.tile = owner[o].tile & !windowed(o, m.word);
    if owner[o].active & m.tile = owner[o].tile & m.distance < RECORD_RANGE & windowed(o, m.word) then
      k := window_of(m.word);
      n := 1 - window[o][k].newer;
      window[o][k].valid[n] := true;
      window[o][k].mask[n] := m.mask;
      window[o][k].distance[n] := m.distance;
      window[o][k].newer := n;
    endif;
  end;

  rule "owner takes a request"
    count[REQUESTS * GROUPS + src] > 0
  ==>
  var o: group_t; m: message_m;
  begin
    o := destination[REQUESTS * GROUPS + src][0];
    m := network[REQUESTS * GROUPS + src][0];
    pop(REQUESTS, src);
    cover "request dropped after an abort" !owner[o].active;
    if owner[o].active then
      if m.piece then
        assert !pieces[o][src].valid "piece queue overflow";
        pieces[o][src].valid := true;
        pieces[o][src].request := m;
      else
        assert !reads[o][src].valid "read queue overflow";
        reads[o][src].valid := true;
        reads[o][src].request := m;
      endif;
    endif;
  end;

  -- an owner serves a parked first read or piece of group src
  ruleset o: group_t do
    ruleset is_piece: boolean do
      rule "owner answers"
        room(REPLIES, o)
        & (is_piece -> pieces[o][src].valid & answer(o, pieces[o][src].request) != WAIT)
        & (!is_piece -> reads[o][src].valid & answer(o, reads[o][src].request) != WAIT)
      ==>
      var q: message_m; a: answer_t; m: message_m; k: window_t;
      begin
        if is_piece then
          q := pieces[o][src].request;
          undefine pieces[o][src].request;
          pieces[o][src].valid := false;
        else
          q := reads[o][src].request;
          undefine reads[o][src].request;
          reads[o][src].valid := false;
        endif;
        a := answer(o, q);
        cover "parked read voided" a = VOID;
        cover "read answered from the bank" a = DATA & q.word / GROUPS < owner[o].retired;
        undefine m;
        m.slot := q.slot;
        m.entry := q.entry;
        m.piece := q.piece;
        m.kind := a;
        m.tile := q.tile;
        k := window_of(q.word);
        if a = DATA | a = REDIRECT then
          for l: lane_t do
            if !has(q.mask, l) then
            elsif q.word / GROUPS < owner[o].retired then
              m.data[l] := bank[q.word][l];
            elsif has(window[o][k].written, l) then
              m.data[l] := window[o][k].data[l];
            endif;
          end;
        endif;
        if a = REDIRECT then
          m.moved := unless(q.mask, window[o][k].written);
          if record_covers(o, k, window[o][k].newer, m.moved) then
            m.distance := window[o][k].distance[window[o][k].newer];
          else
            m.distance := window[o][k].distance[1 - window[o][k].newer];
          endif;
        endif;
        send(REPLIES, o, m, src);
      end;
    end;
  end;

  rule "engine takes a reply"
    count[REPLIES * GROUPS + src] > 0
  ==>
  var e: group_t; m: message_m; t: tile_t; r: reply_t; n: entry_t; turn: lane_t;
      lanes: mask_t; moved: mask_t; high: mask_t; low: mask_t; total: 0..2 * BYTES;
  begin
    e := destination[REPLIES * GROUPS + src][0];
    m := network[REPLIES * GROUPS + src][0];
    pop(REPLIES, src);
    if engine[e].active & m.tile = engine[e].tile then
      t := engine[e].tile;
      r := m.slot;
      cover "first read redirected" !m.piece & m.kind = REDIRECT;
      cover "piece redirected" m.piece & m.kind = REDIRECT;
      cover "piece missed" m.kind = MISS;
      assert slot[e][r].busy "reply to a free slot";
      assert m.kind != VOID "void reply in the engine's own tile";

      -- present bytes into the slot
      if !m.piece then
        assert !slot[e][r].ready "second reply to a first read";
        assert m.kind != MISS "miss for a first read";
        engine[e].owner_reads[owner_of(slot[e][r].word)] := engine[e].owner_reads[owner_of(slot[e][r].word)] - 1;
        slot[e][r].ready := true;
        n := 0;
        lanes := slot[e][r].mask;
        total := 0;
      else
        n := m.entry;
        assert entry[e][r][n].valid & entry[e][r][n].flight "reply to an idle entry";
        assert !engine[e].piece_credit[src] "piece credit overflow";
        engine[e].piece_credit[src] := true;
        entry[e][r][n].flight := false;
        lanes := entry[e][r][n].lanes;
        total := entry[e][r][n].distance;
      endif;
      turn := total % LANES;
      if m.kind = REDIRECT then
        moved := both(lanes, rotate(m.moved, (LANES - turn) % LANES));
      else
        moved := 0;
      endif;
      if m.kind != MISS then
        for l: lane_t do
          if has(lanes, l) & !has(moved, l) then
            assert m.data[(l + LANES - turn) % LANES] = reference[t][slot[e][r].word * LANES + l] "read returned a wrong byte";
            slot[e][r].data[l] := m.data[(l + LANES - turn) % LANES];
          endif;
        end;
      endif;
      if m.piece & m.kind = DATA then
        undefine entry[e][r][n];
        entry[e][r][n].valid := false;
      endif;

      -- A redirect moves its lanes on by its distance, into one or two entries. A piece
      -- that would need the entry its sibling holds is tried again as it was.
      if m.kind = REDIRECT then
        total := total + m.distance;
        assert total < slot[e][r].word * LANES + LANES "redirect before the tile";
        assert moved != 0 "redirect that moves nothing";
        high := 0;
        low := 0;
        for l: lane_t do
          if has(moved, l) & l >= total % LANES then high := high + (1 << l); endif;
          if has(moved, l) & l < total % LANES then low := low + (1 << l); endif;
        end;
        cover "redirect split into two pieces" high != 0 & low != 0;
        if high != 0 & low != 0 & entry[e][r][1 - n].valid then
          assert m.piece "first read finds an entry held";
        else
          entry[e][r][n].valid := true;
          entry[e][r][n].flight := false;
          entry[e][r][n].distance := total;
          entry[e][r][n].lanes := (high != 0) ? high : low;
          entry[e][r][n].low := high = 0;
          if high != 0 & low != 0 then
            entry[e][r][1 - n].valid := true;
            entry[e][r][1 - n].flight := false;
            entry[e][r][1 - n].distance := total;
            entry[e][r][1 - n].lanes := low;
            entry[e][r][1 - n].low := true;
          endif;
        endif;
      endif;
    endif;
  end;
end;

-- owner retire

ruleset o: group_t do
  rule "owner retires its next word"
    owner[o].active & owner[o].retired < WORDS / GROUPS
    & owner[o].retired * GROUPS + o < pointer + RETIRE_LEAD
    & window[o][window_of(owner[o].retired * GROUPS + o)].written = FULL
  ==>
  var w: word_t;
  begin
    w := owner[o].retired * GROUPS + o;
    bank[w] := window[o][window_of(w)].data;
    clear_window(o, window_of(w));
    owner[o].retired := owner[o].retired + 1;
  end;
end;

liveness "every tile finishes" finished();
