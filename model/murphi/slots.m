-- slot protocol between setup, the rasterizer and the block

const
  SLOTS : 2;
  VIEWS : 2;
  COMPS : 2;
  USES : 3;
  QUADS : 2;
  ENTRIES : 2;

  -- 0 correct, 1 return on both markers without the count, 2 masks kept at
  -- return, 3 release 1.0 rule (generation bit only, dependence set by 01 or 10)
  FAULT : 0;

  -- planes setup may leave out: 0 only rows that the slot's previous primitive
  -- wrote, 1 also a whole component, 2 also either plane of a view-dependent
  -- pair (the mask 10 plane alone is sent only from 2 on)
  MISSING : 0;

type
  slot_t : scalarset(SLOTS);
  view_t : 0..VIEWS-1;
  comp_t : 0..COMPS-1;
  use_t : 0..USES;
  mask_t : 0..3;
  entry_t : 0..ENTRIES-1;

  -- planes of one primitive, component 0 always with mask 11 and first:
  --   SHARED      component 1 with mask 11 and last
  --   SPLIT       component 1 with mask 01, then with mask 10 and last
  --   SHORT       component 1 left out (component 0 carries last)
  --   HALF        component 1 with mask 01 and last, the mask 10 plane left out
  --   OTHER_HALF  component 1 with mask 10 and last, the mask 01 plane left out
  shape_t : enum { SHARED, SPLIT, SHORT, HALF, OTHER_HALF };

  plane_t : record
    comp : comp_t;
    mask : mask_t;
    first : boolean;
    last : boolean;
  end;

  setup_t : record
    busy : boolean;
    uses : use_t;
    shape : shape_t;
    sent : 0..3;
    previous : shape_t;
  end;

  raster_t : record
    quads : array [view_t] of 0..QUADS;
    done : array [view_t] of boolean;
  end;

  -- use numbers a slot's primitives and is kept by the model only, to tell
  -- whose plane a read returns
  row_t : record
    valid : boolean;
    gen : boolean;
    slot : slot_t;
    comp : comp_t;
    mask : mask_t;
    use : use_t;
  end;

  state_t : enum { FREE, LOADING, RESIDENT };

  score_t : record
    state : state_t;
    gen : boolean;
    use : use_t;
    dep : array [comp_t] of boolean;
    written : array [comp_t] of boolean;
    count : array [view_t] of 0..QUADS;
    marker : array [view_t] of boolean;
  end;

  entry_rec : record
    valid : boolean;
    slot : slot_t;
    view : view_t;
    use : use_t;
  end;

var
  setup : array [slot_t] of setup_t;
  raster : array [slot_t] of raster_t;
  score : array [slot_t] of score_t;
  bank : array [slot_t] of array [comp_t] of array [view_t] of row_t;
  table : array [entry_t] of entry_rec;

function plane_total(shape : shape_t) : 0..3;
begin
  switch shape
    case SHARED: return 2;
    case SPLIT: return 3;
    case SHORT: return 1;
    case HALF: return 2;
    case OTHER_HALF: return 2;
  end;
end;

function plane_of(shape : shape_t; index : 0..2) : plane_t;
var plane : plane_t;
begin
  plane.comp := 0;
  plane.mask := 3;
  plane.first := index = 0;
  plane.last := index = plane_total(shape) - 1;
  if index = 1 then
    plane.comp := 1;
    switch shape
      case SHARED: plane.mask := 3;
      case OTHER_HALF: plane.mask := 2;
    else
      plane.mask := 1;
    end;
  elsif index = 2 then
    plane.comp := 1;
    plane.mask := 2;
  end;
  return plane;
end;

-- rows (component 1, view-select v') that a primitive writes
function writes_row(shape : shape_t; select : view_t) : boolean;
begin
  if select = 0 then
    return shape = SHARED | shape = SPLIT | shape = HALF;
  else
    return shape = SPLIT | shape = OTHER_HALF;
  end;
end;

-- setup sent the plane that a fragment of this view reads
function sends_comp(shape : shape_t; comp : comp_t; view : view_t) : boolean;
begin
  if comp = 0 then return true; end;
  switch shape
    case SHARED: return true;
    case SPLIT: return true;
    case SHORT: return false;
    case HALF: return view = 0;
    case OTHER_HALF: return view = 1;
  end;
end;

function holds(mask : mask_t; view : view_t) : boolean;
begin
  return mask = 3 | mask = view + 1;
end;

-- row that the read selects holds an older primitive's plane with the
-- slot's current generation
function stale(s : slot_t; c : comp_t; v : view_t; use : use_t) : boolean;
var select : view_t;
begin
  if score[s].dep[c] then select := v; else select := 0; end;
  alias row : bank[s][c][select] do
  return row.valid & row.use != use & row.gen = score[s].gen;
  endalias;
end;

function retired(s : slot_t; v : view_t) : boolean;
begin
  if FAULT = 1 then
    return score[s].marker[v];
  end;
  return score[s].marker[v] & score[s].count[v] = 0;
end;

function table_free() : boolean;
begin
  return exists e : entry_t do !table[e].valid end;
end;

function parked(s : slot_t; v : view_t) : 0..ENTRIES;
var total : 0..ENTRIES;
begin
  total := 0;
  for e : entry_t do
    if table[e].valid & table[e].slot = s & table[e].view = v then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure clear_entry(e : entry_t);
begin
  table[e].valid := false;
  undefine table[e].slot;
  undefine table[e].view;
  undefine table[e].use;
end;

-- block takes a plane
procedure take_plane(s : slot_t; plane : plane_t; use : use_t);
var select : view_t;
begin
  alias sc : score[s] do

  if plane.first then
    assert sc.state = FREE "first plane on a slot that is not free";
    sc.state := LOADING;
    sc.use := use;
  else
    assert sc.state = LOADING "plane without first on a slot that is not loading";
  end;

  -- ownership: no quad of an older primitive may still read the slot
  for e : entry_t do
    if table[e].valid & table[e].slot = s then
      assert table[e].use = use "plane written while a quad of the previous primitive can read the slot";
    end;
  end;

  if plane.mask = 2 then select := 1; else select := 0; end;
  if FAULT = 3 then
    if plane.mask != 3 then sc.dep[plane.comp] := true; end;
  elsif plane.mask = 2 then
    sc.dep[plane.comp] := true;
  else
    sc.written[plane.comp] := true;
  end;

  alias row : bank[s][plane.comp][select] do
  row.valid := true;
  row.gen := sc.gen;
  row.slot := s;
  row.comp := plane.comp;
  row.mask := plane.mask;
  row.use := use;
  endalias;

  if plane.last then
    sc.state := RESIDENT;
  end;

  endalias;
end;

-- block takes a quad (coverage 0 or 1 fragment)
procedure take_quad(s : slot_t; v : view_t; covered : boolean; last : boolean; use : use_t);
var placed : boolean;
begin
  alias sc : score[s] do
  assert !sc.marker[v] "quad after the last quad of its view";
  if sc.state != FREE then
    assert sc.use = use "quad of a primitive that the slot does not hold";
  end;

  if covered then
    placed := false;
    for e : entry_t do
      if !placed & !table[e].valid then
        table[e].valid := true;
        table[e].slot := s;
        table[e].view := v;
        table[e].use := use;
        placed := true;
      end;
    end;
    assert placed "quad table overflow";
    sc.count[v] := sc.count[v] + 1;
  end;
  if last then
    sc.marker[v] := true;
  end;
  endalias;
end;

startstate
begin
  for s : slot_t do
    setup[s].busy := false;
    setup[s].uses := 0;
    undefine setup[s].shape;
    setup[s].sent := 0;
    undefine setup[s].previous;
    for v : view_t do
      raster[s].quads[v] := 0;
      raster[s].done[v] := false;
    end;
    score[s].state := FREE;
    score[s].gen := false;
    undefine score[s].use;
    for c : comp_t do
      score[s].dep[c] := false;
      score[s].written[c] := false;
      for v : view_t do
        -- rows scrubbed after reset
        bank[s][c][v].valid := false;
        undefine bank[s][c][v].gen;
        undefine bank[s][c][v].slot;
        undefine bank[s][c][v].comp;
        undefine bank[s][c][v].mask;
        undefine bank[s][c][v].use;
      end;
    end;
    for v : view_t do
      score[s].count[v] := 0;
      score[s].marker[v] := false;
    end;
  end;
  for e : entry_t do
    clear_entry(e);
  end;
end;

-- setup

-- Each message goes straight into the block. The links keep order and the
-- block sees only the order of arrival, so link depth adds nothing.
ruleset s : slot_t; shape : shape_t do
  rule "setup starts a primitive"
    !setup[s].busy & setup[s].uses < USES
    & (shape != OTHER_HALF | MISSING = 2)
    & (isundefined(setup[s].previous)
       | (shape != SHORT | MISSING = 1 | writes_row(setup[s].previous, 0))
       & (shape != HALF | MISSING = 2 | writes_row(setup[s].previous, 1)))
  ==>
  begin
    setup[s].busy := true;
    setup[s].shape := shape;
    setup[s].sent := 0;
    for v : view_t do
      raster[s].quads[v] := 0;
      raster[s].done[v] := false;
    end;
  end;
end;

ruleset s : slot_t do
  rule "setup sends a plane"
    setup[s].busy & setup[s].sent < plane_total(setup[s].shape)
  ==>
  begin
    take_plane(s, plane_of(setup[s].shape, setup[s].sent), setup[s].uses);
    setup[s].sent := setup[s].sent + 1;
  end;
end;

-- rasterizer

ruleset s : slot_t; v : view_t; covered : boolean; last : boolean do
  rule "rasterizer sends a quad"
    setup[s].busy & !raster[s].done[v]
    & (last | covered & raster[s].quads[v] < QUADS - 1)
    & (!covered | table_free())
  ==>
  begin
    take_quad(s, v, covered, last, setup[s].uses);
    raster[s].quads[v] := raster[s].quads[v] + 1;
    raster[s].done[v] := last;
  end;
end;

-- block

ruleset e : entry_t do
  rule "block reads a parked fragment"
    table[e].valid & score[table[e].slot].state = RESIDENT
  ==>
  var select : view_t;
      good : boolean;
  begin
    alias entry : table[e]; sc : score[table[e].slot] do

    -- tag check
    for c : comp_t do
      if sc.dep[c] then select := entry.view; else select := 0; end;
      alias row : bank[entry.slot][c][select] do
      good := row.valid & row.gen = sc.gen & row.slot = entry.slot & row.comp = c
        & holds(row.mask, entry.view);
      if FAULT != 3 then
        if select = 0 then
          good := good & sc.written[c];
        else
          good := good & sc.dep[c];
        end;
      end;

      assert !good | row.use = entry.use "read returns the plane of another primitive";
      assert good | !sends_comp(setup[entry.slot].shape, c, entry.view)
        "tag error on a plane that setup sent";
      assert good = (row.valid & row.use = entry.use & row.slot = entry.slot & row.comp = c
                     & holds(row.mask, entry.view))
        "read is good iff its row was written by the slot's current primitive, slot and component match and the view mask holds the view";
      endalias;
    end;

    sc.count[entry.view] := sc.count[entry.view] - 1;
    clear_entry(e);

    endalias;
  end;
end;

ruleset s : slot_t do
  rule "block returns a slot"
    score[s].state = RESIDENT & retired(s, 0) & retired(s, 1)
  ==>
  begin
    assert !exists e : entry_t do table[e].valid & table[e].slot = s end
      "slot returned while a quad of its primitive can still read it";

    -- slot credit to setup
    assert setup[s].busy "slot returned twice";
    assert setup[s].sent = plane_total(setup[s].shape) "slot returned before setup sent its planes";
    setup[s].busy := false;
    setup[s].previous := setup[s].shape;
    undefine setup[s].shape;
    setup[s].sent := 0;
    setup[s].uses := setup[s].uses + 1;

    alias sc : score[s] do
    sc.state := FREE;
    undefine sc.use;
    if FAULT != 2 then
      for c : comp_t do
        sc.dep[c] := false;
        sc.written[c] := false;
      end;
    end;
    for v : view_t do
      sc.marker[v] := false;
      sc.count[v] := 0;
    end;
    sc.gen := !sc.gen;
    endalias;
  end;
end;

-- Every primitive has been sent and returned. The rule changes nothing and
-- keeps the final state from counting as a deadlock.
rule "traffic complete"
  forall s : slot_t do !setup[s].busy & setup[s].uses = USES end
==>
begin
end;

invariant "count matches parked fragments"
  forall s : slot_t do forall v : view_t do
    score[s].count[v] = parked(s, v)
  end end;

liveness "every started slot is returned"
  forall s : slot_t do !setup[s].busy end;

-- reachability of the cases the checks are about
cover "quads parked with both markers before the planes"
  exists e : entry_t do table[e].valid & score[table[e].slot].state != RESIDENT
    & score[table[e].slot].marker[0] & score[table[e].slot].marker[1] end;
cover "third primitive on a slot"
  exists s : slot_t do setup[s].busy & setup[s].uses = USES - 1 end;
cover "quad parked on a primitive with a plane left out"
  exists e : entry_t do table[e].valid & setup[table[e].slot].busy
    & setup[table[e].slot].shape != SHARED & setup[table[e].slot].shape != SPLIT end;
cover "both slots loading" forall s : slot_t do score[s].state = LOADING end;

-- Release 1.0 traffic never reaches this, so it is asked only where setup
-- leaves planes out freely.
cover "read meets an older primitive's row with the current generation"
  MISSING = 0 | exists e : entry_t do exists c : comp_t do
    table[e].valid & score[table[e].slot].state = RESIDENT
    & stale(table[e].slot, c, table[e].view, table[e].use)
  end end;
