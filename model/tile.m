-- Buffet tile pipeline model

const
  ENTRIES: 2;

  -- Versions count modulo 2, so a read that misses exactly two updates passes
  VERSIONS: 2;

-- One rule firing is one clock cycle, and the window in force is ENTRIES. Left
-- out: the mux stages and the output register, reset, clock gating, wake and
-- busy, x_occupancy, offsets at or beyond the window with their error pulses,
-- and the distributor beyond its credit counter (a word is sent whenever a
-- credit is held and the producer offers one).

type
  pointer: 0..2 * ENTRIES - 1;
  entry_index: 0..ENTRIES - 1;
  entry_count: 0..ENTRIES;
  version: 0..VERSIONS - 1;
  read_port: scalarset(2);
  pending_count: 0..2;

  -- Port input: 0 idle, otherwise offset + 1
  request_choice: 0..ENTRIES;
  read_choices: array [read_port] of request_choice;

  word: record
    tag: pointer;
    version: version;
  end;

  read_request: record
    valid: boolean;
    pointer: pointer;
    expected: word;
    updates: pending_count;
  end;

  update_request: record
    valid: boolean;
    pointer: pointer;
    data: word;
    reads: array [read_port] of pending_count;
  end;

  write_stage: record
    valid: boolean;
    pointer: pointer;
    data: word;
  end;

  read_slots: record
    ready: boolean;
    request: read_request;
    check: read_request;
  end;

  update_slots: record
    ready: boolean;
    request: update_request;
    check: update_request;
    write: write_stage;
  end;

  credit_group: record
    credits: 1..ENTRIES;
    reads: array [read_port] of pending_count;
    updates: pending_count;
  end;

var
  -- L1
  words: array [entry_index] of word;
  head: pointer;
  tail: pointer;

  -- request ports
  reads: array [read_port] of read_slots;
  update: update_slots;

  -- shrink register and token engine
  shrink: entry_count;
  groups: array [0..ENTRIES - 1] of credit_group;
  group_count: entry_count;
  credit: entry_count;

  -- distributor side
  counter: entry_count;
  crossbar: boolean;
  input: boolean;

  -- version each pointer must read, and the drain phase
  versions: array [pointer] of version;
  draining: boolean;

-- Pointer tests

function same_entry(a: pointer; b: pointer): boolean;
begin
  return a % ENTRIES = b % ENTRIES;
end;

function filled(p: pointer): boolean;
var
  distance: pointer;
begin
  distance := (tail + 2 * ENTRIES - p) % (2 * ENTRIES);
  return distance >= 1 & distance <= ENTRIES;
end;

function read_pending(m: read_port): pending_count;
begin
  return (reads[m].check.valid ? 1 : 0) + (reads[m].request.valid ? 1 : 0);
end;

function update_pending(): pending_count;
begin
  return (update.check.valid ? 1 : 0) + (update.request.valid ? 1 : 0);
end;

-- Youngest older update of the same entry still in a slot (RAW), whose word the read takes
function forward_position(older: pending_count; p: pointer): pending_count;
var
  position: pending_count;
  found: pending_count;
begin
  assert older <= update_pending() "read counts more older updates than are pending";
  position := 0;
  found := 0;
  if update.check.valid then
    if position < older & same_entry(update.check.pointer, p) then
      found := 1;
    end;
    position := position + 1;
  end;
  if update.request.valid then
    if position < older & same_entry(update.request.pointer, p) then
      found := 2;
    end;
  end;
  return found;
end;

-- Older reads of the same entry left in a slot after this cycle (WAR)
function read_blocks_update(u: update_request; leaving: boolean; m: read_port): boolean;
var
  position: pending_count;
begin
  assert u.reads[m] <= read_pending(m) "update counts more older reads than are pending";
  position := 0;
  if reads[m].check.valid then
    if position < u.reads[m] & !leaving & same_entry(reads[m].check.pointer, u.pointer) then
      return true;
    end;
    position := position + 1;
  end;
  if reads[m].request.valid then
    if position < u.reads[m] & !(leaving & position = 0) & same_entry(reads[m].request.pointer, u.pointer) then
      return true;
    end;
  end;
  return false;
end;

-- Pending requests of an older pass that still refer to an entry
function refers_to(entry: entry_index; fill: pointer): boolean;
begin
  for m: read_port do
    if reads[m].request.valid then
      if reads[m].request.pointer % ENTRIES = entry & reads[m].request.pointer != fill then
        return true;
      end;
    end;
    if reads[m].check.valid then
      if reads[m].check.pointer % ENTRIES = entry & reads[m].check.pointer != fill then
        return true;
      end;
    end;
  end;
  if update.request.valid then
    if update.request.pointer % ENTRIES = entry & update.request.pointer != fill then
      return true;
    end;
  end;
  if update.check.valid then
    if update.check.pointer % ENTRIES = entry & update.check.pointer != fill then
      return true;
    end;
  end;
  if update.write.valid then
    if update.write.pointer % ENTRIES = entry then
      return true;
    end;
  end;
  return false;
end;

function referenced(entry: entry_index): boolean;
begin
  return (exists m: read_port do
            (reads[m].request.valid & reads[m].request.pointer % ENTRIES = entry)
            | (reads[m].check.valid & reads[m].check.pointer % ENTRIES = entry)
          endexists)
    | (update.request.valid & update.request.pointer % ENTRIES = entry)
    | (update.check.valid & update.check.pointer % ENTRIES = entry)
    | (update.write.valid & update.write.pointer % ENTRIES = entry);
end;

function pending_credits(): 0..2 * ENTRIES;
var
  total: 0..2 * ENTRIES;
begin
  total := credit;
  for g: 0..ENTRIES - 1 do
    if g < group_count then
      total := total + groups[g].credits;
    end;
  end;
  return total;
end;

function anything_pending(): boolean;
begin
  return update_pending() > 0 | exists m: read_port do read_pending(m) > 0 endexists;
end;

-- A request on a port whose ready is low changes nothing
function usable(first_read: request_choice; second_read: request_choice; update_choice: request_choice): boolean;
var
  first: boolean;
  choice: request_choice;
begin
  first := true;
  for m: read_port do
    if first then
      choice := first_read;
    else
      choice := second_read;
    end;
    if choice > 0 & !reads[m].ready then
      return false;
    end;
    first := false;
  end;
  return update_choice = 0 | update.ready;
end;

-- Pointers move back by the head at the end of every cycle, so that rotated
-- copies of a state are searched only once.

function back(p: pointer; shift: pointer): pointer;
begin
  return (p + 2 * ENTRIES - shift) % (2 * ENTRIES);
end;

procedure rebase();
var
  shift: pointer;
  old_words: array [entry_index] of word;
  old_versions: array [pointer] of version;
  j: pointer;
begin
  shift := head;
  old_words := words;
  old_versions := versions;

  -- Rotate the array and the expected versions
  for i: entry_index do
    j := (i + shift) % ENTRIES;
    if isundefined(old_words[j].tag) then
      undefine words[i];
    else
      words[i].tag := back(old_words[j].tag, shift);
      words[i].version := old_words[j].version;
    end;
  end;
  for p: pointer do
    j := (p + shift) % (2 * ENTRIES);
    if isundefined(old_versions[j]) then
      undefine versions[p];
    else
      versions[p] := old_versions[j];
    end;
  end;

  -- Move every pointer back
  head := 0;
  tail := back(tail, shift);
  for m: read_port do
    if reads[m].request.valid then
      reads[m].request.pointer := back(reads[m].request.pointer, shift);
      reads[m].request.expected.tag := back(reads[m].request.expected.tag, shift);
    end;
    if reads[m].check.valid then
      reads[m].check.pointer := back(reads[m].check.pointer, shift);
      reads[m].check.expected.tag := back(reads[m].check.expected.tag, shift);
    end;
  end;
  if update.request.valid then
    update.request.pointer := back(update.request.pointer, shift);
    update.request.data.tag := back(update.request.data.tag, shift);
  end;
  if update.check.valid then
    update.check.pointer := back(update.check.pointer, shift);
    update.check.data.tag := back(update.check.data.tag, shift);
  end;
  if update.write.valid then
    update.write.pointer := back(update.write.pointer, shift);
    update.write.data.tag := back(update.write.data.tag, shift);
  end;
end;

-- Reset

startstate "reset"
begin
  undefine words;
  head := 0;
  tail := 0;

  for m: read_port do
    undefine reads[m];
    reads[m].ready := true;
    reads[m].request.valid := false;
    reads[m].check.valid := false;
  end;
  undefine update;
  update.ready := true;
  update.request.valid := false;
  update.check.valid := false;
  update.write.valid := false;

  shrink := 0;
  undefine groups;
  group_count := 0;
  credit := 0;

  counter := ENTRIES;
  crossbar := false;
  input := false;

  undefine versions;
  for p: pointer do
    if p < ENTRIES then
      versions[p] := 0;
    end;
  end;
  draining := false;
end;

-- One clock cycle

procedure cycle(send: boolean; read_choice: read_choices; update_choice: request_choice; shrink_choice: entry_count);
var
  occupancy: entry_count;
  freed: entry_count;
  head_next: pointer;
  snapshot: pointer;
  read_leaves: array [read_port] of boolean;
  forwarded: array [read_port] of boolean;
  forward_data: array [read_port] of word;
  update_leaves: boolean;
  candidate: read_request;
  update_candidate: update_request;
  fill_entry: entry_index;
  released: entry_count;
  counter_next: entry_count;
  merged: boolean;
  p: pointer;
  fresh: pointer;
begin
  -- Clamp the registered shrink
  occupancy := (tail + 2 * ENTRIES - head) % (2 * ENTRIES);
  if shrink < occupancy then
    freed := shrink;
  else
    freed := occupancy;
  end;
  head_next := (head + freed) % (2 * ENTRIES);

  -- Requests accepted now see the shrink accepted last cycle, which the head
  -- register only takes at the end of this cycle, so take the head's next value.
  snapshot := head_next;

  -- Retire freed pointers and open the ones entering the window
  for i: 0..ENTRIES - 1 do
    if i < freed then
      undefine versions[(head + i) % (2 * ENTRIES)];
      fresh := (head + ENTRIES + i) % (2 * ENTRIES);
      versions[fresh] := 0;
    end;
  end;

  -- Check read candidates and take the word of an older waiting update of their entry
  for m: read_port do
    read_leaves[m] := false;
    forwarded[m] := false;
    undefine forward_data[m];
    if reads[m].check.valid then
      candidate := reads[m].check;
    else
      candidate := reads[m].request;
    end;
    if candidate.valid then
      if filled(candidate.pointer) then
        read_leaves[m] := true;
        switch forward_position(candidate.updates, candidate.pointer)
        case 1:
          forwarded[m] := true;
          forward_data[m] := update.check.data;
        case 2:
          forwarded[m] := true;
          forward_data[m] := update.request.data;
        end;
      end;
    end;
  end;

  -- Check the update candidate
  update_leaves := false;
  if update.check.valid then
    update_candidate := update.check;
  else
    update_candidate := update.request;
  end;
  if update_candidate.valid then
    if filled(update_candidate.pointer)
       & forall m: read_port do !read_blocks_update(update_candidate, read_leaves[m], m) endforall then
      update_leaves := true;
    end;
  end;

  -- Write the fill word
  if input then
    fill_entry := tail % ENTRIES;
    assert occupancy < ENTRIES "fill beyond the window";
    assert !refers_to(fill_entry, tail) "entry refilled while a request refers to it";
    words[fill_entry].tag := tail;
    words[fill_entry].version := 0;
    tail := (tail + 1) % (2 * ENTRIES);
  end;

  -- Write the update that left slot 1 last cycle
  if update.write.valid then
    words[update.write.pointer % ENTRIES] := update.write.data;
    undefine update.write;
    update.write.valid := false;
  end;

  -- Count down credit holds
  for g: 0..ENTRIES - 1 do
    if g < group_count then
      for m: read_port do
        if read_leaves[m] & groups[g].reads[m] > 0 then
          groups[g].reads[m] := groups[g].reads[m] - 1;
        end;
      end;
      if update_leaves & groups[g].updates > 0 then
        groups[g].updates := groups[g].updates - 1;
      end;
    end;
  end;

  -- Hold the shrink's credits for requests still in a slot
  if freed > 0 then
    merged := false;
    if group_count > 0 then
      alias youngest: groups[group_count - 1] do
        if youngest.updates = update_pending() - (update_leaves ? 1 : 0)
           & forall m: read_port do youngest.reads[m] = read_pending(m) - (read_leaves[m] ? 1 : 0) endforall then
          youngest.credits := youngest.credits + freed;
          merged := true;
        end;
      end;
    end;
    if !merged then
      assert group_count < ENTRIES "token engine table full";
      alias fresh_group: groups[group_count] do
        fresh_group.credits := freed;
        fresh_group.updates := update_pending() - (update_leaves ? 1 : 0);
        for m: read_port do
          fresh_group.reads[m] := read_pending(m) - (read_leaves[m] ? 1 : 0);
        end;
      end;
      group_count := group_count + 1;
    end;
  end;

  -- Release groups with no request left to wait for
  released := 0;
  while group_count > 0
        & groups[0].updates = 0
        & forall m: read_port do groups[0].reads[m] = 0 endforall do
    released := released + groups[0].credits;
    for g: 0..ENTRIES - 2 do
      if g + 1 < group_count then
        groups[g] := groups[g + 1];
      end;
    end;
    group_count := group_count - 1;
    undefine groups[group_count];
  end;

  -- Return credits and send the next fill word
  counter_next := counter + credit;
  if send & counter > 0 then
    counter_next := counter_next - 1;
  end;
  input := crossbar;
  crossbar := send & counter > 0;
  counter := counter_next;
  credit := released;

  -- Move the head and take the new shrink, clamped to the occupancy it will meet
  head := head_next;
  occupancy := (tail + 2 * ENTRIES - head) % (2 * ENTRIES);
  if shrink_choice < occupancy then
    shrink := shrink_choice;
  else
    shrink := occupancy;
  end;

  -- Advance the read slots
  for m: read_port do
    alias port: reads[m] do
      if update_leaves then
        if port.check.valid then
          if port.check.updates > 0 then
            port.check.updates := port.check.updates - 1;
          end;
        end;
        if port.request.valid then
          if port.request.updates > 0 then
            port.request.updates := port.request.updates - 1;
          end;
        end;
      end;
      if read_leaves[m] then
        if port.check.valid then
          candidate := port.check;
          port.check := port.request;
        else
          candidate := port.request;
        end;
        -- Check the forwarded word, or the one it samples next cycle after this cycle's writes
        if forwarded[m] then
          assert forward_data[m] = candidate.expected "read returned the wrong forwarded word";
        else
          assert words[candidate.pointer % ENTRIES] = candidate.expected "read returned the wrong word";
        end;
        undefine port.request;
        port.request.valid := false;
      elsif !port.check.valid & port.request.valid then
        port.check := port.request;
        undefine port.request;
        port.request.valid := false;
      end;
      if !port.check.valid then
        undefine port.check;
        port.check.valid := false;
      end;
    end;
  end;

  -- Advance the update slots
  for m: read_port do
    if read_leaves[m] then
      if update.check.valid then
        if update.check.reads[m] > 0 then
          update.check.reads[m] := update.check.reads[m] - 1;
        end;
      end;
      if update.request.valid then
        if update.request.reads[m] > 0 then
          update.request.reads[m] := update.request.reads[m] - 1;
        end;
      end;
    end;
  end;
  if update_leaves then
    if update.check.valid then
      update_candidate := update.check;
      update.check := update.request;
    else
      update_candidate := update.request;
    end;
    update.write.valid := true;
    update.write.pointer := update_candidate.pointer;
    update.write.data := update_candidate.data;
    undefine update.request;
    update.request.valid := false;
  elsif !update.check.valid & update.request.valid then
    update.check := update.request;
    undefine update.request;
    update.request.valid := false;
  end;
  if !update.check.valid then
    undefine update.check;
    update.check.valid := false;
  end;

  -- Accept reads, which are older than a same-cycle update
  for m: read_port do
    if reads[m].ready & read_choice[m] > 0 then
      assert !reads[m].request.valid "read accepted into a full request register";
      p := (snapshot + read_choice[m] - 1) % (2 * ENTRIES);
      reads[m].request.valid := true;
      reads[m].request.pointer := p;
      reads[m].request.expected.tag := p;
      reads[m].request.expected.version := versions[p];
      reads[m].request.updates := update_pending();
    end;
  end;

  -- Accept the update
  if update.ready & update_choice > 0 then
    assert !update.request.valid "update accepted into a full request register";
    p := (snapshot + update_choice - 1) % (2 * ENTRIES);
    versions[p] := (versions[p] + 1) % VERSIONS;
    update.request.valid := true;
    update.request.pointer := p;
    update.request.data.tag := p;
    update.request.data.version := versions[p];
    for m: read_port do
      update.request.reads[m] := read_pending(m);
    end;
  end;

  -- Clear entries that are neither live nor referred to
  for i: entry_index do
    if (i + ENTRIES - head % ENTRIES) % ENTRIES >= occupancy & !referenced(i) then
      undefine words[i];
    end;
  end;

  -- Register the readies
  for m: read_port do
    reads[m].ready := !(reads[m].check.valid & reads[m].request.valid);
  end;
  update.ready := !(update.check.valid & update.request.valid);

  rebase();
end;

-- Normal operation

ruleset send: boolean; first_read: request_choice; second_read: request_choice;
        update_choice: request_choice; shrink_choice: entry_count do
  rule "cycle"
    !draining & (!send | counter > 0) & usable(first_read, second_read, update_choice)
  ==>
  var
    read_choice: read_choices;
    first: boolean;
  begin
    first := true;
    for m: read_port do
      if first then
        read_choice[m] := first_read;
      else
        read_choice[m] := second_read;
      end;
      first := false;
    end;
    cycle(send, read_choice, update_choice, shrink_choice);
  end;
end;

-- Drain: no new requests or shrinks, producer always offering a word. A held
-- request that never leaves shows up as a state that repeats itself. Every hang
-- ends with a request held in slot 1, so the drain starts only from there.

rule "start drain"
  !draining & (update.check.valid | exists m: read_port do reads[m].check.valid endexists)
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining & anything_pending()
==>
var
  read_choice: read_choices;
begin
  for m: read_port do
    read_choice[m] := 0;
  end;
  cycle(true, read_choice, 0, 0);
end;

rule "end drain"
  draining & !anything_pending()
==>
begin
  draining := false;
end;

-- Properties

invariant "credits add up to the window"
  counter + (crossbar ? 1 : 0) + (input ? 1 : 0)
    + (tail + 2 * ENTRIES - head) % (2 * ENTRIES) + pending_credits() = ENTRIES;
