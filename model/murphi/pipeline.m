-- scoreboard, issue and bank arbitration, one rule per clk cycle

const
  LANES : 2;
  BANKS : 2;
  SLOTS : 2;
  VIEWS : 2;
  COMPS : 2;
  PLANES : 3;
  -- slot 0 carries USES primitives and slot 1 one fewer
  USES : 2;
  QUADS : 2;
  PIXELS : 2;
  DESTS : 2;
  ENTRIES : 2;
  DEPTH : 1;
  QUAD_KINDS : SLOTS * 7;

  -- 0 correct, 1 return on both markers without the count,
  -- 2 plane write outside the rotation, 3 no per-destination hold at issue
  FAULT : 0;

type
  lane_t : 0..LANES-1;
  bank_t : 0..BANKS-1;
  slot_t : 0..SLOTS-1;
  view_t : 0..VIEWS-1;
  comp_t : 0..COMPS-1;
  use_t : 0..USES;
  dest_t : 0..DESTS-1;
  entry_t : 0..ENTRIES-1;
  pixel_t : 0..PIXELS;
  count_t : 0..QUADS*PIXELS;

  -- requester 0 is the plane write, requester 1+l is lane l
  requester_t : 0..LANES;
  winner_t : 0..LANES+1;

  -- use (the primitive's number on its slot), remaining (results not yet
  -- sent) and written are kept by the model only, for the checks
  entry_rec : record
    valid : boolean;
    slot : slot_t;
    view : view_t;
    dest : dest_t;
    use : use_t;
    todo : pixel_t;
    remaining : 0..PIXELS*COMPS;
  end;

  fragment_rec : record
    valid : boolean;
    entry : entry_t;
    comp : comp_t;
  end;

  lane_rec : record
    current : fragment_rec;
    next : fragment_rec;
    queue : array [0..DEPTH-1] of entry_t;
    queued : 0..DEPTH;
    wait : 0..LANES;
  end;

  plane_rec : record
    valid : boolean;
    slot : slot_t;
    index : 0..PLANES-1;
    wait : 0..LANES;
  end;

  setup_rec : record
    busy : boolean;
    uses : use_t;
    sent : 0..PLANES;
  end;

  raster_rec : record
    quads : array [view_t] of 0..QUADS;
    done : array [view_t] of boolean;
  end;

  score_rec : record
    resident : boolean;
    count : array [view_t] of count_t;
    marker : array [view_t] of boolean;
  end;

var
  setup : array [slot_t] of setup_rec;
  raster : array [slot_t] of raster_rec;
  score : array [slot_t] of score_rec;
  written : array [slot_t] of array [comp_t] of array [view_t] of use_t;
  plane : plane_rec;
  table : array [entry_t] of entry_rec;
  lane : array [lane_t] of lane_rec;
  pointer : array [bank_t] of requester_t;

function bank_of(s : slot_t; c : comp_t) : bank_t;
begin
  return (s + c) % BANKS;
end;

-- Component 1 is view-dependent in every primitive, so its planes arrive as
-- a mask 01 and a mask 10 plane and the views read different rows of a bank.
function plane_comp(index : 0..PLANES-1) : comp_t;
begin
  if index = 0 then return 0; end;
  return 1;
end;

function plane_select(index : 0..PLANES-1) : view_t;
begin
  if index = 2 then return 1; end;
  return 0;
end;

function fragment_select(e : entry_t; c : comp_t) : view_t;
begin
  if c = 1 then return table[e].view; end;
  return 0;
end;

procedure clear_fragment(var fragment : fragment_rec);
begin
  fragment.valid := false;
  undefine fragment.entry;
  undefine fragment.comp;
end;

procedure clear_entry(e : entry_t);
begin
  table[e].valid := false;
  undefine table[e].slot;
  undefine table[e].view;
  undefine table[e].dest;
  undefine table[e].use;
  undefine table[e].todo;
  undefine table[e].remaining;
end;

function lane_bank(l : lane_t) : bank_t;
begin
  return bank_of(table[lane[l].current.entry].slot, lane[l].current.comp);
end;

-- room: the requester's output queue can take a result this cycle
function requests(r : requester_t; b : bank_t; room : boolean) : boolean;
begin
  if r = 0 then
    return plane.valid & bank_of(plane.slot, plane_comp(plane.index)) = b;
  end;
  return lane[r - 1].current.valid & room & lane_bank(r - 1) = b;
end;

function same_row(l : lane_t; k : lane_t) : boolean;
begin
  return table[lane[l].current.entry].slot = table[lane[k].current.entry].slot
    & lane[l].current.comp = lane[k].current.comp
    & fragment_select(lane[l].current.entry, lane[l].current.comp)
      = fragment_select(lane[k].current.entry, lane[k].current.comp);
end;

function retired(s : slot_t; v : view_t) : boolean;
begin
  if FAULT = 1 then
    return score[s].marker[v];
  end;
  return score[s].marker[v] & score[s].count[v] = 0;
end;

-- a quad is held while an older quad with its destination has results to send
function held(e : entry_t) : boolean;
begin
  if FAULT = 3 then
    return false;
  end;
  return exists older : entry_t do
    older < e & table[older].valid & table[older].dest = table[e].dest
  end;
end;

-- issue fills the lane with the fewest fragments, lowest index first
function issue_lane() : 0..LANES;
var choice : 0..LANES;
begin
  choice := LANES;
  for l : lane_t do
    if choice = LANES & !lane[l].current.valid then choice := l; end;
  end;
  for l : lane_t do
    if choice = LANES & !lane[l].next.valid then choice := l; end;
  end;
  return choice;
end;

function issue_ready(e : entry_t) : boolean;
begin
  if !table[e].valid then return false; end;
  return table[e].todo > 0 & score[table[e].slot].resident
    & !held(e) & issue_lane() < LANES;
end;

-- reads still to be granted for slot s, of primitives other than keep
function reads_pending(s : slot_t; keep : 0..USES+1) : boolean;
begin
  return exists e : entry_t do
      table[e].valid & table[e].slot = s & table[e].use != keep & table[e].todo > 0
    end
    | exists l : lane_t do
        lane[l].current.valid & table[lane[l].current.entry].slot = s
          & table[lane[l].current.entry].use != keep
        | lane[l].next.valid & table[lane[l].next.entry].slot = s
          & table[lane[l].next.entry].use != keep
      end;
end;

function in_flight(s : slot_t; v : view_t) : count_t;
var total : count_t;
begin
  total := 0;
  for e : entry_t do
    if table[e].valid & table[e].slot = s & table[e].view = v then
      total := total + table[e].todo;
    end;
  end;
  for l : lane_t do
    if lane[l].current.valid then
      if table[lane[l].current.entry].slot = s & table[lane[l].current.entry].view = v then
        total := total + 1;
      end;
    end;
    if lane[l].next.valid then
      if table[lane[l].next.entry].slot = s & table[lane[l].next.entry].view = v then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- drop a finished entry and keep the table in acceptance order
procedure remove_entry(e : entry_t);
begin
  for k : entry_t do
    if k >= e & k < ENTRIES - 1 then
      table[k] := table[k + 1];
    end;
  end;
  clear_entry(ENTRIES - 1);
  for l : lane_t do
    if lane[l].current.valid then
      if lane[l].current.entry > e then lane[l].current.entry := lane[l].current.entry - 1; end;
    end;
    if lane[l].next.valid then
      if lane[l].next.entry > e then lane[l].next.entry := lane[l].next.entry - 1; end;
    end;
    for q : 0..DEPTH-1 do
      if q < lane[l].queued then
        if lane[l].queue[q] > e then lane[l].queue[q] := lane[l].queue[q] - 1; end;
      end;
    end;
  end;
end;

procedure put_fragment(l : lane_t; e : entry_t);
begin
  if !lane[l].current.valid then
    lane[l].current.valid := true;
    lane[l].current.entry := e;
    lane[l].current.comp := 0;
  else
    assert !lane[l].next.valid "both fragment registers full at dispatch";
    lane[l].next.valid := true;
    lane[l].next.entry := e;
    lane[l].next.comp := 0;
  end;
end;

startstate
begin
  for s : slot_t do
    setup[s].busy := true;
    setup[s].uses := 0;
    setup[s].sent := 0;
    score[s].resident := false;
    for v : view_t do
      raster[s].quads[v] := 0;
      raster[s].done[v] := false;
      score[s].count[v] := 0;
      score[s].marker[v] := false;
    end;
    for c : comp_t do
      undefine written[s][c];
    end;
  end;
  plane.valid := false;
  undefine plane.slot;
  undefine plane.index;
  plane.wait := 0;
  for e : entry_t do
    clear_entry(e);
  end;
  for l : lane_t do
    clear_fragment(lane[l].current);
    clear_fragment(lane[l].next);
    undefine lane[l].queue;
    lane[l].queued := 0;
    lane[l].wait := 0;
  end;
  for b : bank_t do
    pointer[b] := 0;
  end;
end;

-- Quads the rasterizer can present, per slot: in view 0 a last quad with no
-- coverage, or a last or earlier quad covering two pixels for either
-- destination, and in view 1 one last quad, uncovered or covering two pixels
-- for destination 0.
function quad_slot(q : 0..QUAD_KINDS) : slot_t;
begin
  return q / 7;
end;

function quad_view(q : 0..QUAD_KINDS) : view_t;
begin
  if q % 7 >= 5 then return 1; end;
  return 0;
end;

function quad_pixels(q : 0..QUAD_KINDS) : pixel_t;
begin
  if q % 7 = 0 | q % 7 = 5 then return 0; end;
  return PIXELS;
end;

function quad_dest(q : 0..QUAD_KINDS) : dest_t;
begin
  if q % 7 = 2 | q % 7 = 4 then return 1; end;
  return 0;
end;

function quad_last(q : 0..QUAD_KINDS) : boolean;
begin
  return q % 7 <= 2 | q % 7 >= 5;
end;

function quad_allowed(q : 0..QUAD_KINDS) : boolean;
var s : slot_t; v : view_t;
begin
  s := quad_slot(q);
  v := quad_view(q);
  return setup[s].busy & !raster[s].done[v]
    & (quad_last(q) | raster[s].quads[v] < QUADS - 1)
    & (quad_pixels(q) = 0 | !table[ENTRIES - 1].valid);
end;

-- One rule is one clk cycle. Its parameters are the cycle's inputs: the plane
-- that setup presents (SLOTS for none), the quad that the rasterizer presents
-- (QUAD_KINDS for none), the quad that the issue stage picks (ENTRIES for none)
-- and whether lane 0 has a result credit. Any ready quad may be picked, which
-- covers every state of the rotating priority. Lane 1 always has a credit, so
-- a stalled lane beside a flowing one is still covered at half the choices.
ruleset plane_slot : 0..SLOTS; quad : 0..QUAD_KINDS; pick : 0..ENTRIES; credit : 0..1 do
rule "clk"
  (credit = 0 | credit = 1 & lane[0].queued > 0)
  & (plane_slot = SLOTS
     | setup[plane_slot].busy & setup[plane_slot].sent < PLANES)
  & (quad = QUAD_KINDS | quad_allowed(quad))
  & (pick < ENTRIES & issue_ready(pick)
     | pick = ENTRIES & !exists e : entry_t do issue_ready(e) end)
==>
var
  winner : array [bank_t] of winner_t;
  granted : array [requester_t] of boolean;
  asked : array [requester_t] of boolean;
  room : array [requester_t] of boolean;
  returning : 0..SLOTS;
  leaving : array [lane_t] of boolean;
  head : entry_t;
  r : requester_t;
  s : slot_t;
  v : view_t;
  target : 0..LANES;
  silent : boolean;
  owed : boolean;
  moved : boolean;
  e : entry_t;
  last_comp : boolean;
  plane_taken : boolean;
begin
  target := issue_lane();

  -- block-owned work, for the deadlock check below
  silent := plane_slot = SLOTS & quad = QUAD_KINDS
    & (credit = 1 | lane[0].queued = 0);
  owed := plane.valid
    | exists l : lane_t do lane[l].current.valid | lane[l].queued > 0 end;
  leaving[0] := credit = 1;
  leaving[1] := lane[1].queued > 0;

  -- a lane requests only while its output queue has room, counting the
  -- result that leaves on this cycle's credit
  room[0] := true;
  for l : lane_t do
    room[l + 1] := lane[l].queued < DEPTH | leaving[l];
  end;

  -- slot return, at most one per cycle
  returning := SLOTS;
  for k : slot_t do
    if returning = SLOTS & score[k].resident & retired(k, 0) & retired(k, 1) then
      returning := k;
    end;
  end;

  -- bank arbitration
  for k : requester_t do
    granted[k] := false;
    asked[k] := false;
  end;
  for b : bank_t do
    winner[b] := LANES + 1;
    for k : requester_t do
      r := (pointer[b] + k) % (LANES + 1);
      if requests(r, b, room[r]) then
        asked[r] := true;
        if winner[b] = LANES + 1 & (FAULT != 2 | r != 0) then
          winner[b] := r;
        end;
      end;
    end;
    if FAULT = 2 & winner[b] = LANES + 1 & requests(0, b, true) then
      winner[b] := 0;
    end;
    if winner[b] <= LANES then
      granted[winner[b]] := true;
      if winner[b] > 0 then
        for l : lane_t do
          if requests(l + 1, b, room[l + 1]) & same_row(l, winner[b] - 1) then
            granted[l + 1] := true;
          end;
        end;
      end;
      pointer[b] := (winner[b] + 1) % (LANES + 1);
    end;
  end;

  -- every request is granted within LANES+1 cycles
  for k : requester_t do
    if asked[k] & !granted[k] then
      if k = 0 then
        assert plane.wait < LANES "plane write not granted within LANES+1 cycles";
        plane.wait := plane.wait + 1;
      else
        assert lane[k - 1].wait < LANES "lane read not granted within LANES+1 cycles";
        lane[k - 1].wait := lane[k - 1].wait + 1;
      end;
    elsif k = 0 then
      plane.wait := 0;
    else
      lane[k - 1].wait := 0;
    end;
  end;

  -- plane write
  if granted[0] then
    s := plane.slot;
    assert !score[s].resident "plane written to a resident slot";
    assert !reads_pending(s, setup[s].uses) "plane written while a quad of the previous primitive can read the slot";
    written[s][plane_comp(plane.index)][plane_select(plane.index)] := setup[s].uses;
    if plane.index = PLANES - 1 then
      score[s].resident := true;
    end;
    plane.valid := false;
    undefine plane.slot;
    undefine plane.index;
  end;

  -- results leave on credit
  for l : lane_t do
    if leaving[l] & lane[l].queued > 0 then
      table[lane[l].queue[0]].remaining := table[lane[l].queue[0]].remaining - 1;
    end;
  end;
  for l : lane_t do
    if leaving[l] & lane[l].queued > 0 then
      head := lane[l].queue[0];
      assert !exists older : entry_t do
          older < head & table[older].valid & table[older].dest = table[head].dest
          & table[older].remaining > 0
        end "result leaves ahead of an older quad with the same destination";
      for q : 0..DEPTH-1 do
        if q + 1 < lane[l].queued then
          lane[l].queue[q] := lane[l].queue[q + 1];
        end;
      end;
      undefine lane[l].queue[lane[l].queued - 1];
      lane[l].queued := lane[l].queued - 1;
    end;
  end;

  -- lane reads
  for l : lane_t do
    if granted[l + 1] then
      e := lane[l].current.entry;
      s := table[e].slot;
      assert score[s].resident "read of a slot that is not resident";
      assert table[e].use = setup[s].uses "read of a slot that holds another primitive";
      assert written[s][lane[l].current.comp][fragment_select(e, lane[l].current.comp)] = table[e].use
        "read returns the plane of another primitive";

      lane[l].queue[lane[l].queued] := e;
      lane[l].queued := lane[l].queued + 1;

      last_comp := lane[l].current.comp = COMPS - 1;
      if last_comp then
        score[s].count[table[e].view] := score[s].count[table[e].view] - 1;
        lane[l].current := lane[l].next;
        clear_fragment(lane[l].next);
      else
        lane[l].current.comp := lane[l].current.comp + 1;
      end;
    end;
  end;

  -- issue one fragment
  if pick < ENTRIES then
    table[pick].todo := table[pick].todo - 1;
    put_fragment(target, pick);
  end;

  -- With no input and every credit given, a cycle in which nothing moves
  -- repeats forever, so block-owned work must move.
  moved := pick < ENTRIES | returning < SLOTS
    | exists k : requester_t do granted[k] end
    | exists l : lane_t do leaving[l] end;
  assert !(silent & owed & !moved) "deadlock: work is pending and nothing moves";

  -- slot credit and reuse by setup
  if returning < SLOTS then
    s := returning;
    assert !reads_pending(s, USES + 1) "slot returned with a read outstanding";
    score[s].resident := false;
    for v : view_t do
      score[s].marker[v] := false;
      score[s].count[v] := 0;
      raster[s].quads[v] := 0;
      raster[s].done[v] := false;
    end;
    if setup[s].uses + 1 < USES - s then
      setup[s].uses := setup[s].uses + 1;
      setup[s].sent := 0;
    else
      setup[s].busy := false;
      setup[s].uses := USES;
    end;
  end;

  -- finished quads leave the table
  for k := ENTRIES - 1 to 0 by -1 do
    if table[k].valid then
      if table[k].todo = 0 & table[k].remaining = 0 then
        remove_entry(k);
      end;
    end;
  end;

  -- plane link
  if plane_slot < SLOTS then
    plane_taken := !plane.valid;
    if plane_taken then
      plane.valid := true;
      plane.slot := plane_slot;
      plane.index := setup[plane_slot].sent;
      setup[plane_slot].sent := setup[plane_slot].sent + 1;
    end;
  end;

  -- quad link
  if quad < QUAD_KINDS then
    s := quad_slot(quad);
    v := quad_view(quad);
    assert !score[s].marker[v] "quad after the last quad of its view";
    if quad_pixels(quad) > 0 then
      e := 0;
      while table[e].valid do e := e + 1; end;
      table[e].valid := true;
      table[e].slot := s;
      table[e].view := v;
      table[e].dest := quad_dest(quad);
      table[e].use := setup[s].uses;
      table[e].todo := quad_pixels(quad);
      table[e].remaining := quad_pixels(quad) * COMPS;
      score[s].count[v] := score[s].count[v] + quad_pixels(quad);
    end;
    if quad_last(quad) then
      score[s].marker[v] := true;
    end;
    raster[s].quads[v] := raster[s].quads[v] + 1;
    raster[s].done[v] := quad_last(quad);
  end;
end;
end;

invariant "count matches fragments not yet read"
  FAULT = 1 | forall s : slot_t do forall v : view_t do
    score[s].count[v] = in_flight(s, v)
  end end;

-- reachability of the cases the checks are about
cover "lane read lost twice" exists l : lane_t do lane[l].wait = LANES end;
cover "plane write lost twice" plane.wait = LANES;
cover "lanes on one row" lane[0].current.valid & lane[1].current.valid & same_row(0, 1);
cover "quad parked with both markers before the planes"
  exists e : entry_t do table[e].valid & !score[table[e].slot].resident
    & score[table[e].slot].marker[0] & score[table[e].slot].marker[1] end;
cover "quad held behind an older one" exists e : entry_t do table[e].valid & table[e].todo > 0 & held(e) end;
cover "slot reused" setup[0].uses = 1;
cover "lane 0 stalled on credit" lane[0].queued = DEPTH & lane[0].current.valid;
