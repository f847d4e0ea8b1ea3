const
  LANES: 2;
  TAGS: 2;
  VERSIONS: 3;
  DELAY: LANES + 4;
  BLOCK: DELAY + 2;
  AGE_MAX: BLOCK + DELAY - 2;
  AHB_WAIT_MAX: LANES;
  SOB_CHOICES: 9;
  HOP_CHOICES: 4;

type
  lane_t: 0..LANES-1;
  tag_t: 0..TAGS-1;
  version_t: 0..VERSIONS-1;
  age_t: 0..AGE_MAX;
  leave_t: 0..AGE_MAX;

  window_state: enum { none, continues, dropped, queued, granted, loaded, ready };

  lane_record: record
    age: age_t;
    cut: boolean;
    window: window_state;
    window_tag: tag_t;
    window_version: version_t;
    active: boolean;
    active_tag: tag_t;
    active_version: version_t;
    leaving: boolean;
    leave_count: leave_t;
  end;

  entry_record: record
    valid: boolean;
    tag: tag_t;
    version: version_t;
  end;

  ahb_operation: enum { ahb_idle, ahb_write, ahb_read };

var
  lanes: array[lane_t] of lane_record;
  save_register: array[lane_t] of entry_record;
  bank_read: array[lane_t] of entry_record;
  bank: array[tag_t] of version_t;
  ahb: ahb_operation;
  ahb_tag: tag_t;
  ahb_wait: 0..AHB_WAIT_MAX;

  -- ghost state
  latest: array[tag_t] of version_t;

function next_version(v: version_t): version_t;
begin
  return (v + 1) % VERSIONS;
end;

function claims(w: window_state): boolean;
begin
  return w = queued | w = granted | w = loaded | w = ready;
end;

procedure clear_window(var lane: lane_record);
begin
  lane.window := none;
  undefine lane.window_tag;
  undefine lane.window_version;
end;

procedure clear_entry(var entry: entry_record);
begin
  entry.valid := false;
  undefine entry.tag;
  undefine entry.version;
end;

-- one clock cycle

procedure clock(sob_code: 0..SOB_CHOICES-1; hop_mask: 0..HOP_CHOICES-1; ahb_code: 0..2 * TAGS);
var
  was: array[lane_t] of lane_record;
  was_save: array[lane_t] of entry_record;
  was_read: array[lane_t] of entry_record;
  was_bank: array[tag_t] of version_t;
  sob: array[lane_t] of 0..TAGS;
  hop: array[lane_t] of boolean;
  code: 0..SOB_CHOICES;
  mask: 0..HOP_CHOICES;
  write_valid: boolean;
  write_tag: tag_t;
  save_written: array[lane_t] of boolean;
  save_pulse: array[lane_t] of boolean;
  pulse_tag: array[lane_t] of tag_t;
  pulse_version: array[lane_t] of version_t;
  granted_lane: 0..LANES;
  held: boolean;
  blocked: boolean;
  t: tag_t;
begin
  was := lanes;
  was_save := save_register;
  was_read := bank_read;
  was_bank := bank;

  -- inputs of this cycle
  code := sob_code;
  mask := hop_mask;
  for l: lane_t do
    sob[l] := code % (TAGS + 1);
    code := code / (TAGS + 1);
    hop[l] := mask % 2 = 1;
    mask := mask / 2;
    save_written[l] := false;
    save_pulse[l] := false;
    undefine pulse_tag[l];
    undefine pulse_version[l];
  end;

  -- port 0, saves before ahb
  write_valid := false;
  undefine write_tag;
  for l: lane_t do
    if !write_valid & was_save[l].valid then
      write_valid := true;
      write_tag := was_save[l].tag;
      save_written[l] := true;
      bank[was_save[l].tag] := was_save[l].version;
    end;
  end;
  if !write_valid & ahb != ahb_idle then
    held := exists l: lane_t do
        (was[l].active & was[l].active_tag = ahb_tag)
        | (claims(was[l].window) & was[l].window_tag = ahb_tag)
        | (was_save[l].valid & was_save[l].tag = ahb_tag)
      end;
    if !held then
      if ahb = ahb_write then
        write_valid := true;
        write_tag := ahb_tag;
        latest[ahb_tag] := next_version(latest[ahb_tag]);
        bank[ahb_tag] := latest[ahb_tag];
      else
        assert was_bank[ahb_tag] = latest[ahb_tag] "ahb read returned stale context";
      end;
    end;
    ahb := ahb_idle;
    undefine ahb_tag;
    ahb_wait := 0;
  elsif ahb != ahb_idle then
    assert ahb_wait < AHB_WAIT_MAX "ahb access starved on port 0";
    ahb_wait := ahb_wait + 1;
  end;

  -- port 1 arbitration, lowest lane first
  granted_lane := LANES;
  for l: lane_t do
    if was[l].window = queued & !hop[l] then
      t := was[l].window_tag;
      blocked := (exists m: lane_t do was_save[m].valid & was_save[m].tag = t end)
        | (write_valid & write_tag = t);
      if !blocked & granted_lane = LANES then
        granted_lane := l;
      end;
    end;
  end;
  if granted_lane < LANES then
    t := was[granted_lane].window_tag;
    assert !(write_valid & write_tag = t) "read and write of one entry in one cycle";
    lanes[granted_lane].window := granted;
    bank_read[granted_lane].valid := true;
    bank_read[granted_lane].tag := t;
    bank_read[granted_lane].version := was_bank[t];
  end;

  -- shadow load at g+2 and shadow complete at g+3
  for l: lane_t do
    if was_read[l].valid then
      if was[l].window = granted & !hop[l] then
        assert was[l].window_tag = was_read[l].tag "shadow load for another tag";
        assert was_read[l].version = latest[was_read[l].tag] "restore loaded stale context";
        lanes[l].window := loaded;
        lanes[l].window_version := was_read[l].version;
      end;
      clear_entry(bank_read[l]);
    else
      assert !(was[l].window = granted & !hop[l]) "granted lane got no shadow load";
    end;
    if was[l].window = loaded & !hop[l] then
      lanes[l].window := ready;
    end;
  end;

  -- lanes
  for l: lane_t do
    if hop[l] then
      if was[l].active & !was[l].leaving then
        lanes[l].leaving := true;
        if was[l].window != none & was[l].window != continues then
          lanes[l].leave_count := DELAY - was[l].age;
        elsif was[l].age <= BLOCK - 2 & !was[l].cut then
          lanes[l].leave_count := DELAY;
        elsif was[l].age < AGE_MAX then
          lanes[l].leave_count := AGE_MAX - was[l].age;
        else
          lanes[l].leave_count := 0;
        end;
      end;
      clear_window(lanes[l]);
      lanes[l].cut := true;
    elsif was[l].age = DELAY & was[l].window != none & !was[l].cut then
      -- first sample of the block at the nco
      if was[l].window = ready then
        if was[l].active then
          assert !was[l].leaving "activation while the old context is leaving";
          save_pulse[l] := true;
          pulse_tag[l] := was[l].active_tag;
          pulse_version[l] := next_version(was[l].active_version);
        end;
        lanes[l].active := true;
        lanes[l].active_tag := was[l].window_tag;
        lanes[l].active_version := was[l].window_version;
      else
        assert !claims(was[l].window) "restore missed the DELAY deadline";
      end;
      clear_window(lanes[l]);
    end;

    if lanes[l].leaving & !save_pulse[l] then
      if lanes[l].leave_count = 0 then
        save_pulse[l] := true;
        pulse_tag[l] := lanes[l].active_tag;
        pulse_version[l] := next_version(lanes[l].active_version);
        lanes[l].leaving := false;
        undefine lanes[l].leave_count;
      else
        lanes[l].leave_count := lanes[l].leave_count - 1;
      end;
    end;

    if save_pulse[l] then
      assert !was_save[l].valid | save_written[l] "save register overrun";
      latest[pulse_tag[l]] := pulse_version[l];
      save_register[l].valid := true;
      save_register[l].tag := pulse_tag[l];
      save_register[l].version := pulse_version[l];
      if !lanes[l].active | lanes[l].active_tag = pulse_tag[l] then
        lanes[l].active := false;
        undefine lanes[l].active_tag;
        undefine lanes[l].active_version;
      end;
    elsif save_written[l] then
      clear_entry(save_register[l]);
    end;
  end;

  -- start of block reads
  for l: lane_t do
    if sob[l] > 0 then
      t := sob[l] - 1;
      lanes[l].age := 1;
      lanes[l].cut := false;
      lanes[l].window_tag := t;
      if was[l].active & !was[l].leaving & was[l].active_tag = t then
        lanes[l].window := continues;
      else
        -- a context still leaving this lane after a switch counts as held, because
        -- its save is written after this request would be granted
        held := exists m: lane_t do
            (was[m].active & was[m].active_tag = t)
            | (m != l & claims(was[m].window) & was[m].window_tag = t)
            | (m < l & sob[m] = sob[l])
          end;
        if held then
          lanes[l].window := dropped;
        else
          lanes[l].window := queued;
        end;
      end;
    elsif lanes[l].age < AGE_MAX then
      lanes[l].age := lanes[l].age + 1;
    end;
  end;

  -- new ahb access from the bridge
  if ahb_code > 0 then
    if ahb_code <= TAGS then
      ahb := ahb_write;
      ahb_tag := ahb_code - 1;
    else
      ahb := ahb_read;
      ahb_tag := ahb_code - 1 - TAGS;
    end;
  end;
end;

function inputs_allowed(sob_code: 0..SOB_CHOICES-1; hop_mask: 0..HOP_CHOICES-1; ahb_code: 0..2 * TAGS): boolean;
var
  code: 0..SOB_CHOICES;
  mask: 0..HOP_CHOICES;
  s: 0..TAGS;
  h: boolean;
begin
  if ahb_code > 0 & ahb != ahb_idle then
    return false;
  end;
  code := sob_code;
  mask := hop_mask;
  for l: lane_t do
    s := code % (TAGS + 1);
    code := code / (TAGS + 1);
    h := mask % 2 = 1;
    mask := mask / 2;
    if h & (s > 0 | lanes[l].leaving) then
      return false;
    end;
    if s > 0 & !(lanes[l].age >= BLOCK | (lanes[l].cut & lanes[l].window = none)) then
      return false;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  for l: lane_t do
    lanes[l].age := AGE_MAX;
    lanes[l].cut := false;
    clear_window(lanes[l]);
    lanes[l].active := false;
    undefine lanes[l].active_tag;
    undefine lanes[l].active_version;
    lanes[l].leaving := false;
    undefine lanes[l].leave_count;
    clear_entry(save_register[l]);
    clear_entry(bank_read[l]);
  end;
  for t: tag_t do
    bank[t] := 0;
    latest[t] := 0;
  end;
  ahb := ahb_idle;
  undefine ahb_tag;
  ahb_wait := 0;
end;

ruleset sob_code: 0..SOB_CHOICES-1; hop_mask: 0..HOP_CHOICES-1; ahb_code: 0..2 * TAGS do
  rule "cycle"
    inputs_allowed(sob_code, hop_mask, ahb_code)
  ==>
  begin
    clock(sob_code, hop_mask, ahb_code);
  end;
end;

-- properties

function places(t: tag_t): 0..3 * LANES;
var n: 0..3 * LANES;
begin
  n := 0;
  for l: lane_t do
    if lanes[l].active & lanes[l].active_tag = t then n := n + 1; end;
    if (lanes[l].window = loaded | lanes[l].window = ready) & lanes[l].window_tag = t then n := n + 1; end;
    if save_register[l].valid & save_register[l].tag = t then n := n + 1; end;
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
    & (!(lanes[l].window = loaded | lanes[l].window = ready)
       | lanes[l].window_version = latest[lanes[l].window_tag])
  end;
