const
  LANES: 2;
  TAGS: 2;
  VERSIONS: 3;
  DEPTH: 4;

type
  lane_t: 0..LANES-1;
  tag_t: 0..TAGS-1;
  version_t: 0..VERSIONS-1;
  count_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;

  up_kind: enum { request, cancel, save };
  down_kind: enum { drop, grant, load, cancel_done, save_done };

  up_message: record
    kind: up_kind;
    tag: tag_t;
    version: version_t;
  end;

  down_message: record
    kind: down_kind;
    tag: tag_t;
    version: version_t;
  end;

  up_queue: record
    count: count_t;
    entry: array[slot_t] of up_message;
  end;

  down_queue: record
    count: count_t;
    entry: array[slot_t] of down_message;
  end;

  shadow_state: enum { empty, requested, granted, loaded, cancelling };

  lane_record: record
    active: boolean;
    active_tag: tag_t;
    active_version: version_t;
    shadow: shadow_state;
    shadow_tag: tag_t;
    shadow_version: version_t;
    save_pending: boolean;
  end;

  entry_record: record
    valid: boolean;
    tag: tag_t;
    version: version_t;
  end;

  holder_record: record
    valid: boolean;
    lane: lane_t;
  end;

  ahb_state: enum { idle, write_issue, read_issue, response };
  ahb_answer: enum { okay, error_response };

var
  lanes: array[lane_t] of lane_record;
  up: array[lane_t] of up_queue;
  down: array[lane_t] of down_queue;

  queued: array[lane_t] of entry_record;
  holder: array[tag_t] of holder_record;
  save_register: array[lane_t] of entry_record;
  bank: array[tag_t] of version_t;

  ahb: ahb_state;
  ahb_tag: tag_t;
  ahb_answer_kind: ahb_answer;

  -- ghost state
  latest: array[tag_t] of version_t;
  patient: boolean;
  waiting: array[lane_t] of boolean;

-- queues

procedure send_up(l: lane_t; kind: up_kind; tag: tag_t; version: version_t);
begin
  assert up[l].count < DEPTH "lane queue overflow";
  up[l].entry[up[l].count].kind := kind;
  up[l].entry[up[l].count].tag := tag;
  if kind = save then
    up[l].entry[up[l].count].version := version;
  end;
  up[l].count := up[l].count + 1;
end;

procedure pop_up(l: lane_t);
begin
  for i: slot_t do
    if i < up[l].count - 1 then
      up[l].entry[i] := up[l].entry[i + 1];
    end;
  end;
  up[l].count := up[l].count - 1;
  undefine up[l].entry[up[l].count];
end;

procedure send_down(l: lane_t; kind: down_kind; tag: tag_t; version: version_t);
begin
  assert down[l].count < DEPTH "engine queue overflow";
  down[l].entry[down[l].count].kind := kind;
  down[l].entry[down[l].count].tag := tag;
  if kind = load then
    down[l].entry[down[l].count].version := version;
  end;
  down[l].count := down[l].count + 1;
end;

procedure pop_down(l: lane_t);
begin
  for i: slot_t do
    if i < down[l].count - 1 then
      down[l].entry[i] := down[l].entry[i + 1];
    end;
  end;
  down[l].count := down[l].count - 1;
  undefine down[l].entry[down[l].count];
end;

function next_version(v: version_t): version_t;
begin
  return (v + 1) % VERSIONS;
end;

function tag_in_save(t: tag_t): boolean;
begin
  return exists l: lane_t do save_register[l].valid & save_register[l].tag = t end;
end;

procedure clear_shadow(l: lane_t);
begin
  lanes[l].shadow := empty;
  undefine lanes[l].shadow_tag;
  undefine lanes[l].shadow_version;
end;

-- reset

procedure reset(never_cancel: boolean);
begin
  for l: lane_t do
    lanes[l].active := false;
    undefine lanes[l].active_tag;
    undefine lanes[l].active_version;
    clear_shadow(l);
    lanes[l].save_pending := false;
    up[l].count := 0;
    undefine up[l].entry;
    down[l].count := 0;
    undefine down[l].entry;
    queued[l].valid := false;
    undefine queued[l].tag;
    undefine queued[l].version;
    save_register[l].valid := false;
    undefine save_register[l].tag;
    undefine save_register[l].version;
    waiting[l] := false;
  end;
  for t: tag_t do
    holder[t].valid := false;
    undefine holder[t].lane;
    bank[t] := 0;
    latest[t] := 0;
  end;
  ahb := idle;
  undefine ahb_tag;
  undefine ahb_answer_kind;
  patient := never_cancel;
end;

startstate "reset"
begin
  reset(false);
end;

-- lanes never cancel here, so the liveness check cannot pass by a cancel
startstate "reset, lanes never give up"
begin
  reset(true);
end;

-- lane actions

ruleset l: lane_t; t: tag_t do
  rule "start of block"
    lanes[l].shadow = empty & !(lanes[l].active & lanes[l].active_tag = t)
  ==>
  begin
    send_up(l, request, t, 0);
    lanes[l].shadow := requested;
    lanes[l].shadow_tag := t;
    waiting[l] := true;
  end;
end;

ruleset l: lane_t do
  rule "first sample at the nco"
    lanes[l].shadow = loaded & !(lanes[l].active & lanes[l].save_pending)
  ==>
  begin
    if lanes[l].active then
      latest[lanes[l].active_tag] := next_version(lanes[l].active_version);
      send_up(l, save, lanes[l].active_tag, latest[lanes[l].active_tag]);
      lanes[l].save_pending := true;
    end;
    lanes[l].active := true;
    lanes[l].active_tag := lanes[l].shadow_tag;
    lanes[l].active_version := lanes[l].shadow_version;
    clear_shadow(l);
  end;

  rule "restore late or cut by a hop"
    (lanes[l].shadow = requested | lanes[l].shadow = granted) & !patient
  ==>
  begin
    send_up(l, cancel, lanes[l].shadow_tag, 0);
    lanes[l].shadow := cancelling;
    undefine lanes[l].shadow_version;
    waiting[l] := false;
  end;

  rule "hop cancels loaded shadow"
    lanes[l].shadow = loaded
  ==>
  begin
    send_up(l, cancel, lanes[l].shadow_tag, 0);
    lanes[l].shadow := cancelling;
    undefine lanes[l].shadow_version;
  end;

  rule "hop saves active"
    lanes[l].active & !lanes[l].save_pending
  ==>
  begin
    latest[lanes[l].active_tag] := next_version(lanes[l].active_version);
    send_up(l, save, lanes[l].active_tag, latest[lanes[l].active_tag]);
    lanes[l].save_pending := true;
    lanes[l].active := false;
    undefine lanes[l].active_tag;
    undefine lanes[l].active_version;
  end;

  -- lane receives

  rule "lane receives"
    down[l].count > 0
  ==>
  var m: down_message;
  begin
    m := down[l].entry[0];
    pop_down(l);
    switch m.kind
    case drop:
      if lanes[l].shadow = requested & lanes[l].shadow_tag = m.tag then
        clear_shadow(l);
        waiting[l] := false;
      elsif lanes[l].shadow = cancelling & lanes[l].shadow_tag = m.tag then
      else
        error "drop not expected";
      end;
    case grant:
      if lanes[l].shadow = requested & lanes[l].shadow_tag = m.tag then
        lanes[l].shadow := granted;
      elsif lanes[l].shadow = cancelling & lanes[l].shadow_tag = m.tag then
      else
        error "grant not expected";
      end;
    case load:
      if lanes[l].shadow = granted & lanes[l].shadow_tag = m.tag then
        assert m.version = latest[m.tag] "restore loaded stale context";
        lanes[l].shadow := loaded;
        lanes[l].shadow_version := m.version;
        waiting[l] := false;
      elsif lanes[l].shadow = cancelling & lanes[l].shadow_tag = m.tag then
      else
        error "load not expected";
      end;
    case cancel_done:
      if lanes[l].shadow = cancelling & lanes[l].shadow_tag = m.tag then
        clear_shadow(l);
      else
        error "cancel done not expected";
      end;
    case save_done:
      if lanes[l].save_pending then
        lanes[l].save_pending := false;
      else
        error "save done not expected";
      end;
    end;
  end;

  -- engine receives

  rule "engine receives"
    up[l].count > 0
  ==>
  var m: up_message;
  begin
    m := up[l].entry[0];
    pop_up(l);
    switch m.kind
    case request:
      if queued[l].valid then
        error "request while one is queued";
      elsif holder[m.tag].valid & holder[m.tag].lane = l then
        error "request for a tag the lane holds";
      elsif holder[m.tag].valid then
        send_down(l, drop, m.tag, 0);
      else
        holder[m.tag].valid := true;
        holder[m.tag].lane := l;
        queued[l].valid := true;
        queued[l].tag := m.tag;
      end;
    case cancel:
      if holder[m.tag].valid & holder[m.tag].lane = l then
        holder[m.tag].valid := false;
        undefine holder[m.tag].lane;
        queued[l].valid := false;
        undefine queued[l].tag;
      end;
      send_down(l, cancel_done, m.tag, 0);
    case save:
      if save_register[l].valid then
        error "save while the save register is full";
      elsif !(holder[m.tag].valid & holder[m.tag].lane = l) then
        error "save of a tag the lane does not hold";
      else
        save_register[l].valid := true;
        save_register[l].tag := m.tag;
        save_register[l].version := m.version;
        holder[m.tag].valid := false;
        undefine holder[m.tag].lane;
      end;
    end;
  end;

  -- engine actions

  rule "grant restore"
    queued[l].valid & !tag_in_save(queued[l].tag)
  ==>
  begin
    send_down(l, grant, queued[l].tag, 0);
    send_down(l, load, queued[l].tag, bank[queued[l].tag]);
    queued[l].valid := false;
    undefine queued[l].tag;
  end;

  rule "write save register"
    save_register[l].valid
  ==>
  begin
    bank[save_register[l].tag] := save_register[l].version;
    save_register[l].valid := false;
    undefine save_register[l].tag;
    undefine save_register[l].version;
    send_down(l, save_done, 0, 0);
  end;

  liveness "restore granted or dropped" !patient | !waiting[l];
end;

-- ahb master

ruleset t: tag_t do
  rule "ahb write word 1"
    ahb = idle
  ==>
  begin
    ahb := write_issue;
    ahb_tag := t;
  end;

  rule "ahb read"
    ahb = idle
  ==>
  begin
    ahb := read_issue;
    ahb_tag := t;
  end;
end;

-- word 0 only fills the staging register, so only word 1 is modelled
rule "ahb issue on port 0"
  (ahb = write_issue | ahb = read_issue)
  & !exists l: lane_t do save_register[l].valid end
==>
begin
  if holder[ahb_tag].valid | tag_in_save(ahb_tag) then
    ahb_answer_kind := error_response;
  else
    assert !exists l: lane_t do
      (lanes[l].active & lanes[l].active_tag = ahb_tag)
      | (lanes[l].shadow = loaded & lanes[l].shadow_tag = ahb_tag)
    end "ahb access passed the check while a lane holds the context";
    if ahb = write_issue then
      latest[ahb_tag] := next_version(latest[ahb_tag]);
      bank[ahb_tag] := latest[ahb_tag];
        else
      assert bank[ahb_tag] = latest[ahb_tag] "ahb read returned stale context";
    end;
    ahb_answer_kind := okay;
  end;
  ahb := response;
end;

rule "ahb response"
  ahb = response
==>
begin
  ahb := idle;
  undefine ahb_tag;
  undefine ahb_answer_kind;
end;

-- properties

function places(t: tag_t): 0..3 * LANES;
var n: 0..3 * LANES;
begin
  n := 0;
  for l: lane_t do
    if lanes[l].active & lanes[l].active_tag = t then n := n + 1; end;
    if lanes[l].shadow = loaded & lanes[l].shadow_tag = t then n := n + 1; end;
    if save_register[l].valid & save_register[l].tag = t then n := n + 1; end;
    for i: slot_t do
      if i < up[l].count then
        if up[l].entry[i].kind = save & up[l].entry[i].tag = t then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

invariant "context in at most one place"
  forall t: tag_t do places(t) <= 1 end;

invariant "context in no lane is current in its bank entry"
  forall t: tag_t do places(t) > 0 | bank[t] = latest[t] end;

invariant "lane copy is current"
  forall l: lane_t do
    (!lanes[l].active | lanes[l].active_version = latest[lanes[l].active_tag])
    & (lanes[l].shadow != loaded | lanes[l].shadow_version = latest[lanes[l].shadow_tag])
  end;

invariant "ownership table covers every lane copy"
  forall l: lane_t do
    (!lanes[l].active | (holder[lanes[l].active_tag].valid & holder[lanes[l].active_tag].lane = l))
    & (lanes[l].shadow != loaded | (holder[lanes[l].shadow_tag].valid & holder[lanes[l].shadow_tag].lane = l))
  end;
