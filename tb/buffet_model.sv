// Buffet cluster reference model

package buffet_model;

  import buffet_pkg::*;

  // Cycle numbers for unknown and distant times
  localparam int NEVER = 32'h3fff_ffff;
  localparam int LONG_AGO = -32'h3fff_ffff;

  // ERROR register bits
  localparam int ERROR_LINE = 0;
  localparam int ERROR_TOKEN = 1;
  localparam int ERROR_ZERO_MASK = 2;
  localparam int ERROR_MASK_CHANGE = 3;
  localparam int ERROR_SHRINK = 8;
  localparam int ERROR_OFFSET = 16;
  localparam int ERROR_WINDOW = 24;
  localparam int ERROR_BITS = 25;

  // Mismatch count
  int mismatch_count = 0;
  int mismatch_printed = 0;

  // Report a mismatch
  function automatic void mismatch(int cycle, string text);
    mismatch_count++;
    if (mismatch_printed < 30) begin
      mismatch_printed++;
      $display("MISMATCH cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Seeded generator, independent of the simulator's own
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Draw below a limit
    function int below(int limit);
      longint unsigned span = limit;
      if (limit <= 1)
        return 0;
      return int'(next() % span);
    endfunction

    // Draw from low to high inclusive
    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // One read at a south read port
  class read_request;
    int port;
    int accepted;
    int offset;
    int word;
    int physical;
    bit error;
    bit ambiguous;
    int error_event = -1;
    int stranded = NEVER;
    int data_cycle = NEVER;
    int due = NEVER;
    bit clean;
  endclass

  // One update at a south update port
  class update_request;
    int accepted;
    int offset;
    int word;
    int physical;
    bit error;
    int error_event = -1;
    int stranded = NEVER;
    int expired_by = LONG_AGO;
    longint unsigned data;
    bit resolved;
    int leave_bound = NEVER;
    int done_by = NEVER;
  endclass

  // Requests outstanding when a shrink was accepted, which its credits wait for
  class shrink_record;
    int cycle;
    read_request reads[$];
    update_request updates[$];
  endclass

  // One error event, seen at a port in a known span of cycles
  typedef struct {
    int earliest;
    int latest;
  } event_span_t;

  // L1 of one tile, its stream and its request pipeline
  class tile_model;
    int tile;
    int hang_limit = 100;

    // Fill stream in stream order
    longint unsigned fill_data[$];
    int beat_accepted[$];
    int stream_id[$];
    int readable_low[$];
    int readable_high[$];
    int known;

    // Head after every accepted shrink
    int head;
    int shrink_cycle[$];
    int shrink_head[$];
    shrink_record shrink_waits[$];
    int last_shrink;

    // Window in force and requested
    int window_active;
    int window_requested;
    int window_written;
    int window_since;
    int limit_cycle[$];
    int limit_value[$];

    // Requests
    read_request pending_reads[2][$];
    read_request read_log[$];
    update_request update_log[$];
    update_request unresolved[$];
    update_request word_updates[int][$];
    int last_data[2];
    int recent_data[2][$];
    int last_update_done;
    int last_update_leave;
    int ready_low[3][$];
    bit hang_reported[2];

    // Error events for the ERROR register
    event_span_t shrink_errors[$];
    event_span_t offset_errors[$];

    // Counts of checked events, kept across resets
    int count_reads;
    int count_held;
    int count_queued;
    int count_offset_errors;
    int count_updates;
    int count_held_updates;
    int count_shrinks;
    int count_past;
    int count_timed;
    int count_expired;
    int count_dropped_shared;

    // Figures
    int read_latency_worst;
    read_request held_clean_reads[$];
    int exact_words[$];
    int measured_word[$];
    int measured_accept[$];
    bit measured_isolated[$];

    function new(int index);
      tile = index;
      read_latency_worst = -1;
      reset(0);
    endfunction

    // Clear everything, as a core reset does
    function void reset(int cycle);
      fill_data.delete();
      beat_accepted.delete();
      stream_id.delete();
      readable_low.delete();
      readable_high.delete();
      known = 0;
      head = 0;
      shrink_cycle.delete();
      shrink_head.delete();
      shrink_waits.delete();
      last_shrink = LONG_AGO;
      window_active = ENTRIES;
      window_requested = ENTRIES;
      window_written = LONG_AGO;
      window_since = LONG_AGO;
      limit_cycle.delete();
      limit_value.delete();
      limit_cycle.push_back(LONG_AGO);
      limit_value.push_back(ENTRIES);
      for (int port = 0; port < 2; port++) begin
        pending_reads[port].delete();
        recent_data[port].delete();
        last_data[port] = LONG_AGO;
        hang_reported[port] = 0;
      end
      read_log.delete();
      update_log.delete();
      unresolved.delete();
      word_updates.delete();
      last_update_done = LONG_AGO;
      last_update_leave = LONG_AGO;
      for (int port = 0; port < 3; port++)
        ready_low[port].delete();
      shrink_errors.delete();
      offset_errors.delete();
      measured_word.delete();
      measured_accept.delete();
      measured_isolated.delete();
      held_clean_reads.delete();
      exact_words.delete();
    endfunction

    function int produced();
      return fill_data.size();
    endfunction

    // Count words whose beat was accepted by a cycle
    function int produced_by(int cycle);
      int low = 0;
      int high = fill_data.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (beat_accepted[middle] <= cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    // Count words known readable by a cycle
    function int known_by(int cycle);
      int low = 0;
      int high = known;
      while (low < high) begin
        int middle = (low + high) / 2;
        if (readable_high[middle] <= cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    // Head after the shrinks accepted up to a cycle
    function int head_by(int cycle);
      int low = 0;
      int high = shrink_cycle.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (shrink_cycle[middle] <= cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return (low == 0) ? 0 : shrink_head[low - 1];
    endfunction

    // Largest window that may have been in force at a cycle
    function int window_limit_at(int cycle);
      int value = limit_value[0];
      for (int i = limit_cycle.size() - 1; i >= 0; i--) begin
        if (limit_cycle[i] <= cycle) begin
          value = limit_value[i];
          break;
        end
      end
      return value;
    endfunction

    function int window_low();
      return minimum(window_active, window_requested);
    endfunction

    function int window_high();
      return maximum(window_active, window_requested);
    endfunction

    function bit window_pending();
      return window_active != window_requested;
    endfunction

    // Record a window write acknowledged in a span of cycles
    function void window_write(int value, int earliest, int latest);
      if (value < window_active)
        strand_requests(value, earliest);
      window_requested = value;
      window_written = latest;
      if (value == window_active)
        window_since = latest;
      limit_cycle.push_back(earliest);
      limit_value.push_back(maximum(window_active, value));
    endfunction

    // Record that the requested window is in force by a cycle
    function void window_confirm(int cycle);
      if (window_active == window_requested)
        return;
      window_active = window_requested;
      window_since = cycle;
      limit_cycle.push_back(cycle);
      limit_value.push_back(window_active);
      expire_requests(cycle);
    endfunction

    // Note the waiting requests that a lower window may turn into offset errors
    // The tile switches only once it is empty, so the head may still move on before then.
    function void strand_requests(int value, int cycle);
      for (int port = 0; port < 2; port++) begin
        foreach (pending_reads[port][i]) begin
          read_request request = pending_reads[port][i];
          if (request.error || request.stranded != NEVER || request.word - head < value)
            continue;
          request.stranded = cycle;
          request.error_event = offset_errors.size();
          offset_errors.push_back('{cycle, NEVER});
        end
      end
      foreach (unresolved[i]) begin
        update_request update = unresolved[i];
        if (update.error || update.stranded != NEVER || update.word - head < value)
          continue;
        update.stranded = cycle;
        update.error_event = offset_errors.size();
        offset_errors.push_back('{cycle, NEVER});
      end
    endfunction

    // Turn every request still waiting at or beyond the window now in force into an offset error
    function void expire_requests(int cycle);
      for (int port = 0; port < 2; port++) begin
        foreach (pending_reads[port][i]) begin
          read_request request = pending_reads[port][i];
          if (request.stranded != NEVER && !request.error && request.word - head >= window_active)
            request.error = 1;
        end
      end
      foreach (unresolved[i]) begin
        update_request update = unresolved[i];
        if (update.stranded == NEVER || update.error || update.word - head < window_active)
          continue;
        update.error = 1;
        update.expired_by = cycle;
        count_expired++;
        foreach (word_updates[update.word][j]) begin
          if (word_updates[update.word][j] == update) begin
            word_updates[update.word].delete(j);
            break;
          end
        end
      end
    endfunction

    // Append one word delivered to this tile
    function void add_word(longint unsigned data, int accepted, int id);
      int low = accepted + 5;
      if (fill_data.size() > 0)
        low = maximum(low, readable_low[fill_data.size() - 1]);
      fill_data.push_back(data);
      beat_accepted.push_back(accepted);
      stream_id.push_back(id);
      readable_low.push_back(low);
      readable_high.push_back(NEVER);
    endfunction

    // Learn that a word was readable at or before a cycle
    function void learn_high(int word, int cycle, int now);
      int limit;
      if (word >= fill_data.size()) begin
        mismatch(now, $sformatf("tile %0d word %0d reported readable before it was sent", tile, word));
        return;
      end
      if (cycle >= readable_high[word])
        return;

      // Propagate back, words fill in order
      for (int w = word; w >= 0; w--) begin
        if (readable_high[w] <= cycle)
          break;
        readable_high[w] = cycle;
        if (readable_high[w] < readable_low[w])
          mismatch(now, $sformatf("tile %0d word %0d readable by cycle %0d but not before cycle %0d",
                                  tile, w, readable_high[w], readable_low[w]));
      end
      if (word + 1 > known)
        known = word + 1;

      // Check the window against the head of four cycles earlier
      limit = window_limit_at(cycle);
      if (word >= head_by(cycle - 4) + limit)
        mismatch(now, $sformatf("tile %0d holds word %0d at cycle %0d with head %0d and window %0d",
                                tile, word, cycle, head_by(cycle - 4), limit));
      check_credit_release(word, cycle, now);
    endfunction

    // Note the requests a shrink's credits must wait for
    function shrink_record waiting_requests(int cycle);
      shrink_record record = new;
      record.cycle = cycle;
      for (int port = 0; port < 2; port++) begin
        foreach (pending_reads[port][i])
          record.reads.push_back(pending_reads[port][i]);
      end
      foreach (update_log[i]) begin
        if (!update_log[i].resolved || update_log[i].done_by >= cycle)
          record.updates.push_back(update_log[i]);
      end
      return record;
    endfunction

    // Check that a word needing a shrink's credits came after that shrink's requests left slot 1
    function void check_credit_release(int word, int cycle, int now);
      int need = word - window_active + 1;
      int index = -1;
      int requests_left;
      shrink_record record;
      if (need <= 0 || window_pending() || limit_cycle[limit_cycle.size() - 1] > now - 200)
        return;
      for (int i = shrink_cycle.size() - 1; i >= 0; i--) begin
        if (shrink_head[i] < need)
          break;
        index = i;
      end
      if (index < 0)
        return;
      record = shrink_waits[index];
      requests_left = record.cycle + 1;

      // Reads leave slot 1 three cycles before their data
      foreach (record.reads[i]) begin
        if (record.reads[i].data_cycle == NEVER)
          requests_left = maximum(requests_left, now - 3);
        else
          requests_left = maximum(requests_left, record.reads[i].data_cycle - 3);
      end

      // Updates leave slot 1 no earlier than the cycle after their entry is readable
      foreach (record.updates[i]) begin
        update_request update = record.updates[i];
        requests_left = maximum(requests_left, update.accepted + 1);
        if (!update.error) begin
          if (update.word >= fill_data.size())
            requests_left = maximum(requests_left, now);
          else
            requests_left = maximum(requests_left, readable_low[update.word] + 1);
        end
      end
      if (cycle < requests_left + 3)
        mismatch(now, $sformatf("tile %0d word %0d readable by cycle %0d, but the shrink of cycle %0d held its credits until cycle %0d",
                                tile, word, cycle, record.cycle, requests_left));
    endfunction

    // Learn that a word was not readable before a cycle
    function void learn_low(int word, int cycle, int now);
      if (word >= fill_data.size())
        return;
      for (int w = word; w < fill_data.size(); w++) begin
        if (readable_low[w] >= cycle)
          break;
        readable_low[w] = cycle;
        if (readable_high[w] < readable_low[w])
          mismatch(now, $sformatf("tile %0d word %0d readable by cycle %0d but not before cycle %0d",
                                  tile, w, readable_high[w], readable_low[w]));
      end
    endfunction

    // Tell whether an offset is an error, valid, or depends on a pending window
    function int offset_class(int offset);
      if (offset < window_low())
        return 0;
      if (offset >= window_high())
        return 1;
      return 2;
    endfunction

    // Accept a read
    function read_request accept_read(int port, int cycle, int offset);
      read_request request = new;
      int kind = offset_class(offset);
      request.port = port;
      request.accepted = cycle;
      request.offset = offset;
      request.word = head + offset;
      request.physical = request.word % ENTRIES;
      request.error = (kind == 1);
      request.ambiguous = (kind == 2);

      // The pulse comes when the request is checked, which waits for any request ahead of it
      if (request.error) begin
        request.error_event = offset_errors.size();
        offset_errors.push_back('{cycle, NEVER});
      end
      pending_reads[port].push_back(request);
      read_log.push_back(request);
      return request;
    endfunction

    // Accept an update
    function void accept_update(int cycle, int offset, longint unsigned data);
      update_request request = new;
      int kind = offset_class(offset);
      request.accepted = cycle;
      request.offset = offset;
      request.word = head + offset;
      request.physical = request.word % ENTRIES;
      request.error = (kind == 1);
      request.data = data;
      if (kind == 2)
        mismatch(cycle, $sformatf("bench: tile %0d update offset %0d while the window changes", tile, offset));
      if (request.error) begin
        request.error_event = offset_errors.size();
        offset_errors.push_back('{cycle, NEVER});
      end
      else
        word_updates[request.word].push_back(request);
      update_log.push_back(request);
      unresolved.push_back(request);
    endfunction

    // Accept a shrink
    function void accept_shrink(int cycle, int count);
      int amount = count;
      if (count > 0)
        count_shrinks++;
      if (count > known - head) begin
        if (known == fill_data.size()) begin
          amount = known - head;
          count_past++;
          shrink_errors.push_back('{cycle, cycle});
        end
        else
          mismatch(cycle, $sformatf("bench: tile %0d shrink of %0d with %0d words known", tile, count, known - head));
      end
      if (amount == 0)
        return;
      head += amount;
      shrink_cycle.push_back(cycle);
      shrink_head.push_back(head);
      shrink_waits.push_back(waiting_requests(cycle));
      last_shrink = cycle;
    endfunction

    // Value a read returns: the fill word and every older update
    function longint unsigned read_value(read_request request);
      longint unsigned value = fill_data[request.word];
      update_request updates[$];
      if (!word_updates.exists(request.word))
        return value;
      updates = word_updates[request.word];
      foreach (updates[i]) begin
        if (updates[i].accepted < request.accepted)
          value = updates[i].data;
      end
      return value;
    endfunction

    // Check returned read data
    function void data_valid(int port, int cycle, longint unsigned data);
      read_request request;
      int previous;
      bit port_clean;
      int high_before;
      int waiting;

      // Match the oldest read of the port
      if (pending_reads[port].size() == 0) begin
        mismatch(cycle, $sformatf("tile %0d rd%0d data_valid with no read outstanding", tile, port));
        return;
      end
      request = pending_reads[port].pop_front();
      request.data_cycle = cycle;
      previous = last_data[port];
      last_data[port] = cycle;
      port_clean = (previous <= request.accepted + 3);

      // Check that at most one request waited behind the held one
      waiting = 0;
      foreach (recent_data[port][i]) begin
        if (recent_data[port][i] - 3 >= request.accepted + 1)
          waiting++;
      end
      if (waiting > 1)
        mismatch(cycle, $sformatf("tile %0d rd%0d accepted a read in cycle %0d with both slots full",
                                  tile, port, request.accepted));
      recent_data[port].push_back(cycle);
      if (recent_data[port].size() > 3)
        void'(recent_data[port].pop_front());

      count_reads++;
      if (cycle > request.accepted + 4)
        count_held++;
      if (!port_clean)
        count_queued++;

      // A read stranded by a lower window returns either its word or an offset error
      if (request.stranded != NEVER && !request.error && data == 0)
        request.error = 1;
      else if (request.stranded != NEVER && !request.error)
        offset_errors[request.error_event].earliest = NEVER;
      if (request.stranded != NEVER && request.error)
        count_expired++;
      if (request.error)
        count_offset_errors++;

      // Check order and the earliest return
      if (request.due != NEVER) begin
        count_timed++;
        if (cycle != request.due)
          mismatch(cycle, $sformatf("tile %0d rd%0d read of word %0d accepted in cycle %0d returned after %0d cycles, due after %0d",
                                    tile, port, request.word, request.accepted, cycle - request.accepted,
                                    request.due - request.accepted));
      end
      if (cycle < request.accepted + 4)
        mismatch(cycle, $sformatf("tile %0d rd%0d data after %0d cycles", tile, port, cycle - request.accepted));

      // Offset errors return zero on schedule
      if (request.error) begin
        offset_errors[request.error_event].latest = cycle - 2;
        if (data != 0)
          mismatch(cycle, $sformatf("tile %0d rd%0d offset %0d beyond window returned %016h", tile, port,
                                    request.offset, data));
        if (port_clean && request.stranded == NEVER && cycle != request.accepted + 4)
          mismatch(cycle, $sformatf("tile %0d rd%0d offset error returned after %0d cycles", tile, port,
                                    cycle - request.accepted));
        return;
      end

      watch_dropped_order(request, cycle);

      // Check the word
      if (request.word >= fill_data.size()) begin
        mismatch(cycle, $sformatf("tile %0d rd%0d returned %016h for word %0d, which was never sent",
                                  tile, port, data, request.word));
        return;
      end
      if (request.ambiguous) begin
        if (data != 0 && data != read_value(request))
          mismatch(cycle, $sformatf("tile %0d rd%0d word %0d returned %016h", tile, port, request.word, data));
        return;
      end
      if (data != read_value(request))
        mismatch(cycle, $sformatf("tile %0d rd%0d word %0d (offset %0d, accepted %0d) returned %016h, expected %016h%s",
                                  tile, port, request.word, request.offset, request.accepted, data,
                                  read_value(request), word_named(data)));

      // Timing of a read with a free port, which an older update of its entry no longer delays
      high_before = readable_high[request.word];
      if (port_clean) begin
        request.clean = 1;
        if (cycle == request.accepted + 4) begin
          learn_high(request.word, request.accepted, cycle);
          read_latency_worst = maximum(read_latency_worst, 4);
        end
        else begin
          learn_low(request.word, cycle - 4, cycle);
          learn_high(request.word, cycle - 4, cycle);
          held_clean_reads.push_back(request);
          exact_words.push_back(request.word);
        end
        return;
      end

      // Bound a read that waited behind another request
      learn_high(request.word, cycle - 4, cycle);
      if (high_before != NEVER) begin
        int bound = maximum(request.accepted + 4, previous + 1);
        bound = maximum(bound, high_before + 4);
        if (cycle > bound + 2)
          mismatch(cycle, $sformatf("tile %0d rd%0d word %0d returned in cycle %0d, due by %0d",
                                    tile, port, request.word, cycle, bound));
      end
    endfunction

    // Name the stream word whose fill data a wrong read returned
    function string word_named(longint unsigned data);
      for (int word = fill_data.size() - 1; word >= 0; word--) begin
        if (fill_data[word] == data)
          return $sformatf(", the fill data of word %0d", word);
      end
      return "";
    endfunction

    // Resolve when updates leave their slots, in order
    function void resolve_updates(int now);
      while (unresolved.size() > 0) begin
        update_request update = unresolved[0];
        int filled_by;
        bit filled_at_accept;
        int war = LONG_AGO;
        bit unknown = 0;

        // Wait for a lower window's fate when it may expire the update
        if (update.stranded != NEVER && !update.error && window_pending())
          break;

        // Target filled
        if (update.error)
          filled_by = update.accepted;
        else if (update.word < fill_data.size())
          filled_by = readable_high[update.word];
        else
          filled_by = NEVER;
        if (filled_by == NEVER)
          break;
        filled_at_accept = (filled_by <= update.accepted);

        // Older reads of the same entry
        foreach (read_log[i]) begin
          read_request read = read_log[i];
          if (read.accepted > update.accepted)
            break;
          if (read.physical != update.physical)
            continue;
          if (read.data_cycle == NEVER)
            unknown = 1;
          else
            war = maximum(war, read.data_cycle - 3);
        end
        if (unknown)
          break;

        // Leave cycle, exact when nothing waited, else bounded with a margin for ordering checks
        if (last_update_done <= update.accepted && filled_at_accept && war <= update.accepted + 1
            && update.expired_by == LONG_AGO) begin
          update.leave_bound = update.accepted + 1;
          update.done_by = update.accepted + 1;
        end
        else begin
          int bound = maximum(update.accepted + 1, last_update_leave + 1);
          bound = maximum(bound, filled_by + 1);
          bound = maximum(bound, war);
          bound = maximum(bound, update.expired_by);
          update.leave_bound = bound;
          update.done_by = bound + 3;
        end
        update.resolved = 1;
        last_update_leave = update.leave_bound;
        if (update.error)
          offset_errors[update.error_event].latest = update.done_by + 1;
        else if (update.stranded != NEVER)
          offset_errors[update.error_event].earliest = NEVER;
        count_updates++;
        if (!filled_at_accept)
          count_held_updates++;
        last_update_done = update.done_by;
        void'(unresolved.pop_front());
      end
    endfunction

    // Record a cycle in which a request port was not ready
    function void note_not_ready(int port, int cycle);
      ready_low[port].push_back(cycle);
    endfunction

    // Decide whether each not-ready cycle had a held request behind it
    function void justify_not_ready(int now);
      for (int port = 0; port < 2; port++) begin
        while (ready_low[port].size() > 0) begin
          int cycle = ready_low[port][0];
          bit justified = 0;
          if (pending_reads[port].size() > 0 && pending_reads[port][0].accepted <= cycle - 2)
            break;
          foreach (read_log[i]) begin
            read_request read = read_log[i];
            if (read.port != port || read.accepted > cycle - 2)
              continue;
            if (read.data_cycle > read.accepted + 4 && read.data_cycle - 3 >= cycle - 1)
              justified = 1;
          end
          if (!justified)
            mismatch(now, $sformatf("tile %0d rd%0d not ready in cycle %0d with no read held", tile, port, cycle));
          void'(ready_low[port].pop_front());
        end
      end
      while (ready_low[2].size() > 0) begin
        int cycle = ready_low[2][0];
        bit justified = 0;
        bit undecided = 0;
        foreach (update_log[i]) begin
          update_request update = update_log[i];
          if (update.accepted > cycle - 2)
            break;
          if (!update.resolved)
            undecided = 1;
          else if (update.done_by > update.accepted + 1 && update.leave_bound >= cycle - 1)
            justified = 1;
        end
        if (undecided && !justified && now - cycle < 2000)
          break;
        if (!justified && !undecided)
          mismatch(now, $sformatf("tile %0d up not ready in cycle %0d with no update held", tile, cycle));
        void'(ready_low[2].pop_front());
      end
    endfunction

    // Report reads that never return once every request of the tile has its entry filled
    function void check_hang(int now);
      int latest = maximum(last_data[0], last_data[1]) - 4;
      for (int port = 0; port < 2; port++) begin
        foreach (pending_reads[port][i]) begin
          read_request request = pending_reads[port][i];
          latest = maximum(latest, request.accepted);
          if (request.error || request.ambiguous)
            continue;
          if (request.word >= fill_data.size() || readable_high[request.word] == NEVER)
            return;
          latest = maximum(latest, readable_high[request.word]);
        end
      end
      foreach (unresolved[i]) begin
        latest = maximum(latest, unresolved[i].accepted);
        if (unresolved[i].error)
          continue;
        if (unresolved[i].word >= fill_data.size() || readable_high[unresolved[i].word] == NEVER)
          return;
        latest = maximum(latest, readable_high[unresolved[i].word]);
      end
      for (int port = 0; port < 2; port++) begin
        read_request request;
        if (pending_reads[port].size() == 0 || hang_reported[port])
          continue;
        request = pending_reads[port][0];
        if (now > latest + hang_limit) begin
          mismatch(now, $sformatf("tile %0d rd%0d read of word %0d accepted in cycle %0d never returned",
                                  tile, port, request.word, request.accepted));
          hang_reported[port] = 1;
        end
      end
    endfunction

    // Drop history that no check needs
    function void prune(int now);
      int horizon = now - 24;
      for (int port = 0; port < 2; port++) begin
        if (pending_reads[port].size() > 0)
          horizon = minimum(horizon, pending_reads[port][0].accepted - 8);
        if (ready_low[port].size() > 0)
          horizon = minimum(horizon, ready_low[port][0] - 8);
      end
      if (ready_low[2].size() > 0)
        horizon = minimum(horizon, ready_low[2][0] - 8);
      if (unresolved.size() > 0)
        horizon = minimum(horizon, unresolved[0].accepted - 8);
      while (read_log.size() > 0 && read_log[0].data_cycle != NEVER && read_log[0].data_cycle < horizon)
        void'(read_log.pop_front());
      while (update_log.size() > 0 && update_log[0].resolved && update_log[0].done_by < horizon)
        void'(update_log.pop_front());
    endfunction

    // Run the checks that follow from the end of a cycle
    function void end_cycle(int now);
      resolve_updates(now);
      justify_not_ready(now);
      check_hang(now);
      if (now % 16 == 0)
        prune(now);
    endfunction

    // Confirm a pending window once nothing can be outstanding
    function void settle_window(int now);
      if (!window_pending())
        return;
      if (!quiet(now, 24))
        return;
      if (now - window_written < 24)
        return;
      window_confirm(now);
    endfunction

    // Tell whether the tile has nothing in flight and nothing held
    function bit quiet(int now, int gap);
      if (head != fill_data.size())
        return 0;
      if (pending_reads[0].size() > 0 || pending_reads[1].size() > 0 || unresolved.size() > 0)
        return 0;
      if (now - last_shrink < gap)
        return 0;
      if (last_update_done > now - gap)
        return 0;
      return 1;
    endfunction

    // Tell whether a new beat to this tile counts for the fill bound
    function bit settled(int now);
      int credit_head;
      if (known != fill_data.size())
        return 0;
      if (known > 0 && readable_high[known - 1] > now)
        return 0;
      if (pending_reads[0].size() > 0 || pending_reads[1].size() > 0 || unresolved.size() > 0)
        return 0;
      if (last_data[0] > now - 12 || last_data[1] > now - 12 || last_update_done > now - 12)
        return 0;
      if (window_pending())
        return 0;
      credit_head = head_by(now - 24);
      return fill_data.size() - credit_head + 2 <= window_active;
    endfunction

    // Mark the beat just added for the fill bound figure
    function void measure_last(int accepted, bit isolated);
      measured_word.push_back(fill_data.size() - 1);
      measured_accept.push_back(accepted);
      measured_isolated.push_back(isolated);
    endfunction

    // Require a word to be readable by a cycle, so a later return fails
    function void require_readable(int word, int cycle, int now);
      learn_high(word, cycle, now);
    endfunction

    // Worst fill latency over measured beats known exactly
    function int fill_latency_worst(int now, output int count);
      int worst = -1;
      count = 0;
      foreach (measured_word[i]) begin
        int word = measured_word[i];
        if (readable_low[word] != readable_high[word])
          continue;
        count++;
        worst = maximum(worst, readable_high[word] - measured_accept[i]);
        if (readable_high[word] - measured_accept[i] > 8)
          mismatch(now, $sformatf("tile %0d beat accepted in cycle %0d readable after %0d cycles",
                                  tile, measured_accept[i], readable_high[word] - measured_accept[i]));
        if (measured_isolated[i] && readable_high[word] - measured_accept[i] != 6)
          mismatch(now, $sformatf("tile %0d beat accepted in cycle %0d into an empty L2 readable after %0d cycles, not 6",
                                  tile, measured_accept[i], readable_high[word] - measured_accept[i]));
      end
      return worst;
    endfunction

    // Worst read latency, counting held reads whose entry proved filled
    function int read_latency(int now);
      int worst = read_latency_worst;
      foreach (held_clean_reads[i]) begin
        read_request request = held_clean_reads[i];
        if (readable_high[request.word] <= request.accepted) begin
          worst = maximum(worst, request.data_cycle - request.accepted);
          mismatch(now, $sformatf("tile %0d rd%0d read of filled word %0d took %0d cycles", tile,
                                  request.port, request.word, request.data_cycle - request.accepted));
        end
      end
      held_clean_reads.delete();
      read_latency_worst = worst;
      return worst;
    endfunction


    // Count reads that left slot 1 while an older dropped update of their entry may still have waited
    // The tile forms a request's entry as the head entry plus the offset, wrapped once, so an offset at or
    // beyond ENTRIES can alias a filled entry. With ENTRIES a power of two every offset is below ENTRIES,
    // and the credit hold keeps such a read unfilled, so there it is a mismatch.
    function void watch_dropped_order(read_request request, int now);
      int left = now - 3;
      if (request.ambiguous)
        return;
      foreach (update_log[i]) begin
        update_request update = update_log[i];
        int entry;
        int earliest;
        if (update.accepted >= request.accepted)
          break;
        if (!update.error)
          continue;
        entry = (update.word - update.offset) % ENTRIES + update.offset;
        if (entry >= ENTRIES)
          entry -= ENTRIES;
        if (entry != request.physical)
          continue;

        // Bound the dropped update's leave cycle from below by every older update of the port
        earliest = update.accepted + 1;
        for (int j = 0; j < i; j++) begin
          update_request older = update_log[j];
          if (older.error)
            continue;
          if (older.word >= fill_data.size())
            earliest = maximum(earliest, now);
          else
            earliest = maximum(earliest, readable_low[older.word] + 2);
        end
        if (earliest < left)
          continue;

        count_dropped_shared++;
        if ((ENTRIES & (ENTRIES - 1)) == 0)
          mismatch(now, $sformatf("tile %0d rd%0d word %0d left slot 1 in cycle %0d while the dropped update of its entry accepted in cycle %0d (offset %0d) could still wait",
                                  tile, request.port, request.word, left, update.accepted, update.offset));
      end
    endfunction

    // Drop update records of words behind every outstanding read
    function void prune_updates();
      int floor = head;
      int word;
      for (int port = 0; port < 2; port++) begin
        foreach (pending_reads[port][i])
          floor = minimum(floor, pending_reads[port][i].word);
      end
      floor = floor - ENTRIES;
      if (word_updates.first(word)) begin
        do begin
          if (word >= floor)
            break;
          word_updates.delete(word);
        end while (word_updates.first(word));
      end
    endfunction
  endclass

  // One L2 line held by the block
  typedef struct {
    int accepted;
    bit reported;
    int word[TILES];
  } line_record_t;

  // One token held by the block
  typedef struct {
    int first;
    int last;
    bit closed;
    bit reported;
    bit [TILES-1:0] mask;
    int word[TILES];
  } token_record_t;

  // Whole cluster as seen from its ports
  class cluster_model;
    tile_model tiles[TILES];

    // Credits and the block's own view of lines and tokens
    int line_credits;
    int token_credits;
    line_record_t lines[$];
    token_record_t tokens[$];
    bit in_token;
    bit token_dropped;
    bit [TILES-1:0] token_mask;
    int next_stream_id;
    int last_line_return;
    int last_token_return;

    // Exact readable cycle of each stream word, for the lockstep check
    int exact_readable[int];

    // Register file
    bit [8:0] gate_force;
    event_span_t north_errors[4][$];
    event_span_t window_errors[$];
    event_span_t clears[ERROR_BITS][$];
    bit bist_done;
    bit bist_fail;
    bit [7:0] bist_banks;

    function new();
      for (int t = 0; t < TILES; t++)
        tiles[t] = new(t);
      reset(0);
    endfunction

    // Return to the state after a core reset
    function void reset(int cycle);
      for (int t = 0; t < TILES; t++)
        tiles[t].reset(cycle);
      line_credits = L2_LINES;
      token_credits = TOKENS;
      lines.delete();
      tokens.delete();
      in_token = 0;
      token_dropped = 0;
      token_mask = 0;
      last_line_return = cycle;
      last_token_return = cycle;
      exact_readable.delete();
      gate_force = 0;
      for (int i = 0; i < 4; i++)
        north_errors[i].delete();
      window_errors.delete();
      for (int i = 0; i < ERROR_BITS; i++)
        clears[i].delete();
      bist_done = 0;
      bist_fail = 0;
      bist_banks = 0;
    endfunction

    // Accept one beat at the north port
    function bit accept_beat(int cycle, logic [BEAT_BITS-1:0] data, bit [TILES-1:0] mask, bit last);
      bit first = !in_token;
      line_record_t line;

      // Token start and sideband errors
      if (first) begin
        token_dropped = 0;
        if (mask == 0) begin
          north_errors[ERROR_ZERO_MASK].push_back('{cycle, cycle});
          token_dropped = 1;
        end
        else if (token_credits == 0) begin
          north_errors[ERROR_TOKEN].push_back('{cycle, cycle});
          token_dropped = 1;
        end
        else begin
          token_record_t token;
          token_credits--;
          token_mask = mask;
          token.first = cycle;
          token.last = NEVER;
          token.closed = 0;
          token.reported = 0;
          token.mask = mask;
          for (int t = 0; t < TILES; t++)
            token.word[t] = -1;
          tokens.push_back(token);
        end
      end
      else if (!token_dropped && mask != token_mask)
        north_errors[ERROR_MASK_CHANGE].push_back('{cycle, cycle});
      in_token = !last;
      if (token_dropped)
        return 0;

      // Line credit
      if (line_credits == 0) begin
        north_errors[ERROR_LINE].push_back('{cycle, cycle});
        if (last)
          close_token(cycle);
        return 0;
      end
      line_credits--;

      // Deliver both words to every tile of the token
      line.accepted = cycle;
      line.reported = 0;
      for (int t = 0; t < TILES; t++) begin
        line.word[t] = -1;
        if (token_mask[t]) begin
          tiles[t].add_word(data[WORD_BITS-1:0], cycle, next_stream_id);
          tiles[t].add_word(data[BEAT_BITS-1:WORD_BITS], cycle, next_stream_id + 1);
          line.word[t] = tiles[t].produced() - 1;
          tokens[tokens.size() - 1].word[t] = line.word[t];
        end
      end
      next_stream_id += 2;
      lines.push_back(line);
      if (last)
        close_token(cycle);
      return 1;
    endfunction

    function void close_token(int cycle);
      tokens[tokens.size() - 1].closed = 1;
      tokens[tokens.size() - 1].last = cycle;
    endfunction

    // Take credits returned at the north port
    function void credit_return(int cycle, int line_count, int token_count);
      if (line_count > 4 || token_count > 4)
        mismatch(cycle, $sformatf("credit return of %0d lines and %0d tokens in one cycle", line_count, token_count));
      if (line_count == 0 && token_count == 0)
        mismatch(cycle, "n_credit_valid with no credit");
      for (int i = 0; i < line_count; i++) begin
        if (lines.size() == 0) begin
          mismatch(cycle, "line credit returned that was never spent");
          break;
        end
        if (cycle < lines[0].accepted + 5)
          mismatch(cycle, $sformatf("line credit returned %0d cycles after its beat", cycle - lines[0].accepted));
        void'(lines.pop_front());
        line_credits++;
        last_line_return = cycle;
      end
      for (int i = 0; i < token_count; i++) begin
        if (tokens.size() == 0) begin
          mismatch(cycle, "token credit returned that was never spent");
          break;
        end
        if (!tokens[0].closed)
          mismatch(cycle, "token credit returned before the token's last beat");
        else if (cycle < tokens[0].last + 5)
          mismatch(cycle, $sformatf("token credit returned %0d cycles after its last beat", cycle - tokens[0].last));
        void'(tokens.pop_front());
        token_credits++;
        last_token_return = cycle;
      end
    endfunction

    // Cycle by which every tile of a record has its word readable
    function int delivered_by(int word[TILES]);
      int cycle = LONG_AGO;
      for (int t = 0; t < TILES; t++) begin
        if (word[t] < 0)
          continue;
        cycle = maximum(cycle, tiles[t].readable_high[word[t]]);
      end
      return cycle;
    endfunction

    // Check that delivered lines and tokens give their credits back, in order
    function void check_returns(int now);
      if (lines.size() > 0 && !lines[0].reported) begin
        int delivered = delivered_by(lines[0].word);
        if (delivered != NEVER && now > maximum(delivered, last_line_return) + 12) begin
          mismatch(now, $sformatf("line credit of the beat accepted in cycle %0d not returned, words readable by %0d",
                                  lines[0].accepted, delivered));
          lines[0].reported = 1;
        end
      end
      if (tokens.size() > 0 && tokens[0].closed && !tokens[0].reported) begin
        int delivered = delivered_by(tokens[0].word);
        if (delivered != NEVER && now > maximum(maximum(delivered, tokens[0].last), last_token_return) + 12) begin
          mismatch(now, $sformatf("token credit of the token closed in cycle %0d not returned", tokens[0].last));
          tokens[0].reported = 1;
        end
      end
    endfunction

    // Check that every tile of a token reads each word in the same cycle
    function void check_lockstep(int now);
      for (int t = 0; t < TILES; t++) begin
        tile_model tile = tiles[t];
        while (tile.exact_words.size() > 0) begin
          int word = tile.exact_words.pop_front();
          int id = tile.stream_id[word];
          if (tile.readable_low[word] != tile.readable_high[word])
            continue;
          if (!exact_readable.exists(id))
            exact_readable[id] = tile.readable_high[word];
          else if (exact_readable[id] != tile.readable_high[word])
            mismatch(now, $sformatf("stream word %0d readable in cycle %0d at tile %0d but in cycle %0d at another tile",
                                    id, tile.readable_high[word], t, exact_readable[id]));
        end
      end
    endfunction

    function void end_cycle(int now);
      for (int t = 0; t < TILES; t++) begin
        tiles[t].end_cycle(now);
        tiles[t].settle_window(now);
      end
      check_returns(now);
      check_lockstep(now);
      if (now % 256 == 0) begin
        for (int t = 0; t < TILES; t++)
          tiles[t].prune_updates();
      end
    endfunction

    // Print the state of every tile, to diagnose a failing run
    function void dump(int now);
      $display("STATE cycle %0d: %0d lines and %0d tokens held, %0d line and %0d token credits", now,
               lines.size(), tokens.size(), line_credits, token_credits);
      for (int t = 0; t < TILES; t++) begin
        tile_model tile = tiles[t];
        string text = $sformatf("STATE tile %0d: sent %0d, known %0d, head %0d, window %0d/%0d", t,
                                tile.produced(), tile.known, tile.head, tile.window_active, tile.window_requested);
        for (int p = 0; p < 2; p++) begin
          if (tile.pending_reads[p].size() > 0)
            text = {text, $sformatf(", rd%0d %0d held from word %0d (cycle %0d)", p, tile.pending_reads[p].size(),
                                    tile.pending_reads[p][0].word, tile.pending_reads[p][0].accepted)};
        end
        if (tile.unresolved.size() > 0)
          text = {text, $sformatf(", %0d updates unresolved from word %0d (cycle %0d)", tile.unresolved.size(),
                                  tile.unresolved[0].word, tile.unresolved[0].accepted)};
        $display("%s", text);
      end
    endfunction

    // Lines and tokens the block may hold
    function int lines_outstanding();
      return L2_LINES - line_credits;
    endfunction

    function int tokens_outstanding();
      return TOKENS - token_credits;
    endfunction

    // Record a write of ones to ERROR
    function void error_clear(bit [31:0] value, int earliest, int latest);
      for (int i = 0; i < ERROR_BITS; i++) begin
        if (value[i])
          clears[i].push_back('{earliest, latest});
      end
    endfunction

    // Events that set one ERROR bit
    function void error_events(int index, ref event_span_t events[$]);
      events.delete();
      if (index < 4)
        events = north_errors[index];
      else if (index >= ERROR_SHRINK && index < ERROR_SHRINK + TILES)
        events = tiles[index - ERROR_SHRINK].shrink_errors;
      else if (index >= ERROR_OFFSET && index < ERROR_OFFSET + TILES)
        events = tiles[index - ERROR_OFFSET].offset_errors;
      else if (index == ERROR_WINDOW)
        events = window_errors;
    endfunction

    // Expected ERROR bit for a read in a span of cycles: 0, 1, or 2 for either
    function int error_expect(int index, int earliest, int latest);
      event_span_t events[$];
      event_span_t last_clear = '{LONG_AGO, LONG_AGO};
      bit maybe_set = 0;
      bit surely_set = 0;
      error_events(index, events);

      // Latest clear before the read
      foreach (clears[index][i]) begin
        if (clears[index][i].earliest <= latest && clears[index][i].earliest > last_clear.earliest)
          last_clear = clears[index][i];
      end

      // Events that may or must have set the bit since
      foreach (events[i]) begin
        if (events[i].earliest > latest)
          continue;
        if (events[i].latest + 4 >= last_clear.earliest)
          maybe_set = 1;
        if (events[i].latest + 6 < earliest && events[i].earliest > last_clear.latest)
          surely_set = 1;
      end
      if (surely_set)
        return 1;
      if (!maybe_set && last_clear.latest < earliest)
        return 0;
      if (!maybe_set && last_clear.earliest == LONG_AGO)
        return 0;
      return 2;
    endfunction
  endclass

endpackage
