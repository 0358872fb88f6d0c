-- Buffet cluster message model

const
  TILES: 2;
  ENTRIES: 2;
  LINES: 4;
  TOKENS: 4;

  -- Two channels beyond one per tile stand for the three of the full design.
  -- Four tokens can fill the four channels.
  CHANNELS: 4;

  STAMPS: 2 * LINES;
  GHOST_WORDS: 2 * LINES + ENTRIES;

-- Each rule is one message or one atomic step of a unit, in any order. Steps that
-- the hardware takes as soon as it can (line write, channel line read, line and
-- token retire, channel allocation, window change) are taken at once inside the
-- rule that enables them. Left out: cycle timing, the north port register and the
-- credit registers (credits go straight back to the producer), pair arbitration
-- and the channel bypass (a channel reads a whole line in one step), the one
-- allocation per cycle limit, protocol errors at the north port, and the tile's
-- request ports (the tile pipeline model covers them). The producer obeys its
-- credits.

-- The oldest line and the oldest token always sit at index 0. Retiring one
-- shifts its table down and moves every line pointer and stamp back by one,
-- which keeps rotated copies of a state out of the search.

type
  tile_id: scalarset(TILES);
  channel_id: scalarset(CHANNELS);
  line_index: 0..LINES - 1;
  line_count: 0..LINES;
  stamp: 0..STAMPS - 1;
  token_index: 0..TOKENS - 1;
  token_count: 0..TOKENS;
  entry_count: 0..ENTRIES;
  window_size: 1..ENTRIES;
  tile_mask: array [tile_id] of boolean;

  word: record
    line: stamp;
    half: 0..1;
  end;

  word_queue: record
    count: 0..GHOST_WORDS;
    words: array [0..GHOST_WORDS - 1] of word;
  end;

  flight_queue: record
    count: entry_count;
    words: array [0..ENTRIES - 1] of word;
  end;

  line_state: enum { line_free, line_written, line_sent };

  line_entry: record
    state: line_state;
    data: stamp;
  end;

  token_entry: record
    live: boolean;
    mask: tile_mask;
    first_line: line_count;
    next_line: line_count;
    closed: boolean;
    finished: boolean;
    assigned: boolean;
  end;

  channel_entry: record
    busy: boolean;
    token: token_index;
    read_next: line_count;
    buffer: array [0..1] of stamp;
    held: 0..2;
    half: 0..1;
  end;

var
  -- producer
  line_credits: line_count;
  token_credits: token_count;
  producer_open: boolean;
  producer_mask: tile_mask;

  -- L2 and token table
  lines: array [line_index] of line_entry;
  lines_used: line_count;
  tokens: array [token_index] of token_entry;
  tokens_used: token_count;

  -- distributor
  channels: array [channel_id] of channel_entry;
  counter: array [tile_id] of entry_count;
  window: array [tile_id] of window_size;
  requested: array [tile_id] of window_size;
  flight: array [tile_id] of flight_queue;

  -- tiles
  occupancy: array [tile_id] of entry_count;
  unreturned: array [tile_id] of entry_count;

  -- words each tile must still receive
  expected: array [tile_id] of word_queue;

-- Token order

function unfinished(k: token_index): boolean;
begin
  return tokens[k].live & !tokens[k].finished;
end;

function holders(k: token_index; t: tile_id): token_count;
var
  n: token_count;
begin
  n := 0;
  for j: token_index do
    if j < k & unfinished(j) & tokens[j].mask[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_in_line(k: token_index): boolean;
begin
  return forall t: tile_id do !tokens[k].mask[t] | holders(k, t) = 0 endforall;
end;

-- Channel allocation

function free_channels(): 0..CHANNELS;
var
  n: 0..CHANNELS;
begin
  n := 0;
  for c: channel_id do
    if !channels[c].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_channels(): 0..CHANNELS;
var
  n: 0..CHANNELS;
begin
  n := 0;
  for c: channel_id do
    if channels[c].busy then
      if first_in_line(channels[c].token) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A token that is not first in line may take a channel only while at least two
-- are free, so that one is always left for a token that becomes first in line.
-- Allocation serves the oldest eligible token, so read-ahead goes in age order.
function eligible(k: token_index): boolean;
begin
  if !unfinished(k) | tokens[k].assigned then
    return false;
  end;
  if first_in_line(k) then
    return true;
  end;
  return free_channels() > 1;
end;

function free_channel(): boolean;
begin
  return exists c: channel_id do !channels[c].busy endexists;
end;

procedure allocate(k: token_index);
var
  done: boolean;
begin
  done := false;
  for c: channel_id do
    if !done & !channels[c].busy then
      channels[c].busy := true;
      channels[c].token := k;
      channels[c].read_next := tokens[k].first_line;
      channels[c].held := 0;
      channels[c].half := 0;
      done := true;
    end;
  end;
  assert done "no free channel for an eligible token";
  tokens[k].assigned := true;
  undefine tokens[k].first_line;
end;

-- Queues

procedure push_expected(var queue: word_queue; line: stamp; half: 0..1);
begin
  assert queue.count < GHOST_WORDS "ghost queue overflow";
  queue.words[queue.count].line := line;
  queue.words[queue.count].half := half;
  queue.count := queue.count + 1;
end;

procedure pop_expected(var queue: word_queue);
begin
  for i: 0..GHOST_WORDS - 2 do
    if i + 1 < queue.count then
      queue.words[i] := queue.words[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.words[queue.count];
end;

procedure push_flight(var queue: flight_queue; item: word);
begin
  assert queue.count < ENTRIES "words in flight beyond the window";
  queue.words[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure pop_flight(var queue: flight_queue);
begin
  for i: 0..ENTRIES - 2 do
    if i + 1 < queue.count then
      queue.words[i] := queue.words[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.words[queue.count];
end;

function earlier(s: stamp): stamp;
begin
  return (s + STAMPS - 1) % STAMPS;
end;

-- Retire

procedure drop_line();
begin
  -- Shift the L2 down by one line
  for i: 0..LINES - 2 do
    lines[i] := lines[i + 1];
  end;
  undefine lines[LINES - 1];
  lines[LINES - 1].state := line_free;
  lines_used := lines_used - 1;
  for i: line_index do
    if i < lines_used then
      lines[i].data := earlier(lines[i].data);
    end;
  end;

  -- Move every line pointer back
  for k: token_index do
    if unfinished(k) then
      assert tokens[k].next_line > 0 "token points before the oldest line";
      tokens[k].next_line := tokens[k].next_line - 1;
      if !tokens[k].assigned then
        tokens[k].first_line := tokens[k].first_line - 1;
      end;
    end;
  end;
  for c: channel_id do
    if channels[c].busy then
      assert channels[c].read_next > 0 "channel reads before the oldest line";
      channels[c].read_next := channels[c].read_next - 1;
      for i: 0..1 do
        if i < channels[c].held then
          channels[c].buffer[i] := earlier(channels[c].buffer[i]);
        end;
      end;
    end;
  end;

  -- Move every stamp back
  for t: tile_id do
    for i: 0..ENTRIES - 1 do
      if i < flight[t].count then
        flight[t].words[i].line := earlier(flight[t].words[i].line);
      end;
    end;
    for i: 0..GHOST_WORDS - 1 do
      if i < expected[t].count then
        expected[t].words[i].line := earlier(expected[t].words[i].line);
      end;
    end;
  end;
end;

procedure drop_token();
begin
  for k: 0..TOKENS - 2 do
    tokens[k] := tokens[k + 1];
  end;
  undefine tokens[TOKENS - 1];
  tokens[TOKENS - 1].live := false;
  tokens_used := tokens_used - 1;
  for c: channel_id do
    if channels[c].busy then
      assert channels[c].token > 0 "channel holds a retired token";
      channels[c].token := channels[c].token - 1;
    end;
  end;
end;

procedure retire();
begin
  -- Retire sent lines in order
  while lines_used > 0 & lines[0].state = line_sent do
    drop_line();
    assert line_credits < LINES "line credit returned twice";
    line_credits := line_credits + 1;
  end;

  -- Retire finished tokens in order
  while tokens_used > 0 & tokens[0].finished do
    drop_token();
    assert token_credits < TOKENS "token credit returned twice";
    token_credits := token_credits + 1;
  end;
end;

-- Steps taken as soon as they can be

procedure allocate_channels();
var
  progress: boolean;
begin
  -- Serve the oldest eligible token first
  progress := true;
  while progress & free_channel() do
    progress := false;
    for k: token_index do
      if !progress & eligible(k) then
        allocate(k);
        progress := true;
      end;
    end;
  end;
end;

procedure read_lines();
begin
  -- Fill each channel buffer from its written lines
  for c: channel_id do
    alias channel: channels[c] do
      if channel.busy then
        while channel.held < 2 & channel.read_next < tokens[channel.token].next_line do
          assert lines[channel.read_next].state = line_written "channel read of a line not written";
          channel.buffer[channel.held] := lines[channel.read_next].data;
          channel.held := channel.held + 1;
          channel.read_next := channel.read_next + 1;
        end;
      end;
    end;
  end;
end;

procedure apply_window(t: tile_id);
begin
  if requested[t] != window[t] & counter[t] = window[t] then
    window[t] := requested[t];
    counter[t] := requested[t];
  end;
end;

-- Reset

startstate "reset"
begin
  line_credits := LINES;
  token_credits := TOKENS;
  producer_open := false;
  undefine producer_mask;

  for i: line_index do
    undefine lines[i];
    lines[i].state := line_free;
  end;
  lines_used := 0;

  for k: token_index do
    undefine tokens[k];
    tokens[k].live := false;
  end;
  tokens_used := 0;

  for c: channel_id do
    undefine channels[c];
    channels[c].busy := false;
  end;

  for t: tile_id do
    counter[t] := ENTRIES;
    window[t] := ENTRIES;
    requested[t] := ENTRIES;
    undefine flight[t];
    flight[t].count := 0;
    occupancy[t] := 0;
    unreturned[t] := 0;
    undefine expected[t];
    expected[t].count := 0;
  end;
end;

-- Producer and north port

procedure accept(mask: tile_mask; first: boolean; last: boolean);
var
  line: line_index;
  k: token_index;
begin
  line_credits := line_credits - 1;

  -- Write the line, stamped with its place in the stream
  line := lines_used;
  assert lines[line].state = line_free "line written while live";
  lines[line].state := line_written;
  lines[line].data := line;
  lines_used := lines_used + 1;

  -- Record what each tile must receive
  for t: tile_id do
    if mask[t] then
      push_expected(expected[t], line, 0);
      push_expected(expected[t], line, 1);
    end;
  end;

  -- Open or extend the token entry
  if first then
    k := tokens_used;
    assert !tokens[k].live "token entry written while live";
    tokens[k].live := true;
    tokens[k].mask := mask;
    tokens[k].first_line := line;
    tokens[k].finished := false;
    tokens[k].assigned := false;
    tokens_used := tokens_used + 1;
  else
    assert tokens_used > 0 "beat with no open token";
    k := tokens_used - 1;
    assert tokens[k].live & !tokens[k].closed "beat with no open token";
    assert tokens[k].mask = mask "mask changed inside a token";
  end;
  tokens[k].next_line := lines_used;
  tokens[k].closed := last;

  producer_open := !last;
  if last then
    undefine producer_mask;
  else
    producer_mask := mask;
  end;

  allocate_channels();
  read_lines();
end;

ruleset one: tile_id; both: boolean; last: boolean do
  rule "open token"
    !producer_open & line_credits > 0 & token_credits > 0
  ==>
  var
    mask: tile_mask;
  begin
    for t: tile_id do
      mask[t] := both | t = one;
    end;
    token_credits := token_credits - 1;
    accept(mask, true, last);
  end;
end;

ruleset last: boolean do
  rule "continue token"
    producer_open & line_credits > 0
  ==>
  begin
    accept(producer_mask, false, last);
  end;
end;

-- Distributor

ruleset c: channel_id do
  rule "send word"
    channels[c].busy
    & channels[c].held > 0
    & first_in_line(channels[c].token)
    & forall t: tile_id do
        !tokens[channels[c].token].mask[t] | counter[t] > 0
      endforall
  ==>
  var
    item: word;
    k: token_index;
    sent: line_count;
  begin
    alias channel: channels[c] do
      k := channel.token;
      item.line := channel.buffer[0];
      item.half := channel.half;

      -- Take one credit per tile
      for t: tile_id do
        if tokens[k].mask[t] then
          counter[t] := counter[t] - 1;
          push_flight(flight[t], item);
        end;
      end;

      -- Mark the line sent after its second word
      if channel.half = 0 then
        channel.half := 1;
      else
        channel.half := 0;
        sent := channel.read_next - channel.held;
        assert sent < lines_used "channel sent a line outside the L2";
        assert lines[sent].state = line_written "line sent twice or never written";
        lines[sent].state := line_sent;
        if channel.held = 2 then
          channel.buffer[0] := channel.buffer[1];
        end;
        channel.held := channel.held - 1;
        undefine channel.buffer[channel.held];

        -- Free the channel after the last word
        if tokens[k].closed & channel.held = 0 & channel.read_next = tokens[k].next_line then
          undefine tokens[k];
          tokens[k].live := true;
          tokens[k].finished := true;
          undefine channel;
          channel.busy := false;
        end;
      end;
    end;

    retire();
    allocate_channels();
    read_lines();
  end;
end;

-- Tiles

ruleset t: tile_id do
  rule "fill"
    flight[t].count > 0
  ==>
  begin
    assert occupancy[t] < window[t] "fill beyond the window";
    assert expected[t].count > 0 "word not expected";
    assert flight[t].words[0] = expected[t].words[0] "word out of stream order";
    pop_flight(flight[t]);
    pop_expected(expected[t]);
    occupancy[t] := occupancy[t] + 1;
  end;
end;

ruleset t: tile_id; n: window_size do
  rule "shrink"
    occupancy[t] > 0
  ==>
  var
    freed: entry_count;
  begin
    if n < occupancy[t] then
      freed := n;
    else
      freed := occupancy[t];
    end;
    occupancy[t] := occupancy[t] - freed;
    unreturned[t] := unreturned[t] + freed;
  end;
end;

ruleset t: tile_id do
  rule "return credits"
    unreturned[t] > 0
  ==>
  begin
    assert counter[t] + unreturned[t] <= window[t] "credit returned twice";
    counter[t] := counter[t] + unreturned[t];
    unreturned[t] := 0;
    apply_window(t);
  end;
end;

-- Window register

ruleset t: tile_id; size: window_size do
  rule "write window"
    requested[t] != size
  ==>
  begin
    requested[t] := size;
    apply_window(t);
  end;
end;

-- Properties

invariant "credits add up to the window"
  forall t: tile_id do
    counter[t] + flight[t].count + occupancy[t] + unreturned[t] = window[t]
  endforall;

invariant "producer line credits"
  line_credits + lines_used = LINES;

invariant "producer token credits"
  token_credits + tokens_used = TOKENS;

invariant "a channel is free or first in line"
  free_channels() + first_channels() > 0;

invariant "one channel per unfinished token"
  forall c: channel_id do
    !channels[c].busy
    | (unfinished(channels[c].token)
       & forall d: channel_id do
           d = c | !channels[d].busy | channels[d].token != channels[c].token
         endforall)
  endforall;

liveness "everything drains"
  !producer_open
  & lines_used = 0
  & tokens_used = 0
  & forall t: tile_id do
      flight[t].count = 0 & occupancy[t] = 0 & unreturned[t] = 0 & expected[t].count = 0
    endforall;
