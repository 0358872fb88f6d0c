// Token table

module token_table
  import buffet_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  t_scan_en,
  input  logic                                  gate_force,

  // Beat in the north port register
  input  logic                                  beat_valid,
  input  logic                                  beat_first,
  input  logic                                  beat_last,
  input  logic [TILES-1:0]                      beat_mask,
  input  logic [LINE_BITS:0]                    beat_line,
  input  logic [LINE_BITS:0]                    write_line,
  input  logic [TOKEN_BITS-1:0]                 beat_token,
  output logic [TOKEN_BITS-1:0]                 tail_next,
  output logic [TOKEN_BITS-1:0]                 open_token,

  // Standing of the token opened by the beat
  output logic                                  new_first,
  output logic                                  new_first_next,
  output logic [TOKEN_BITS-1:0]                 new_rank,

  // Oldest eligible waiting token, picked in the cycle before
  input  logic                                  readahead_free,
  output logic                                  waiting_any,
  output logic                                  candidate_valid,
  output logic                                  candidate_first,
  output logic                                  candidate_first_next,
  output logic [TOKEN_BITS-1:0]                 candidate_token,
  output logic [TOKEN_BITS-1:0]                 candidate_rank,
  output logic [TILES-1:0]                      candidate_mask,
  output logic [LINE_BITS:0]                    candidate_start,
  output logic [LINE_BITS:0]                    candidate_lines,
  output logic                                  candidate_closed,

  // Allocation
  input  logic                                  allocate_new,
  input  logic                                  allocate_candidate,
  input  logic [CHANNELS-1:0]                   channel_load,
  input  logic [TOKEN_BITS-1:0]                 load_token,

  // Two oldest unfinished tokens holding each tile
  output logic [TILES-1:0]                      holder_valid,
  output logic [TILES-1:0][TOKEN_BITS-1:0]      holder_token,
  output logic [TILES-1:0]                      second_valid,
  output logic [TILES-1:0][TOKEN_BITS-1:0]      second_token,

  // Channels
  input  logic [CHANNELS-1:0]                   channel_valid,
  input  logic [CHANNELS-1:0][TOKEN_BITS-1:0]   channel_token,
  input  logic [CHANNELS-1:0][LINE_BITS:0]      channel_line,
  input  logic [CHANNELS-1:0]                   channel_line_done,
  input  logic [CHANNELS-1:0]                   channel_done,
  input  logic [TILES-1:0]                      finish_tiles,

  // Retirement
  output logic [LINE_BITS:0]                    retire_line,
  output logic [1:0]                            retire_lines,
  output logic                                  retire_token
);

  // Entries
  logic [TOKENS-1:0]                 entry_valid;
  logic [TOKENS-1:0]                 entry_unfinished;
  logic [TOKENS-1:0]                 entry_allocated;
  logic [TOKENS-1:0]                 entry_closed;
  logic [TOKENS-1:0][TILES-1:0]      entry_mask;
  logic [TOKENS-1:0][LINE_BITS:0]    entry_start;

  // Order and standing
  logic [TOKEN_BITS-1:0]             head;
  logic [TOKEN_BITS-1:0]             tail;
  logic [TOKENS-1:0]                 oldest_unfinished;

  // Candidate
  logic [TOKENS-1:0]                 candidate_entry;
  logic [LINE_BITS:0]                candidate_end;

  // Pick the lowest entry of a set
  // The prefix is formed by doubling steps to keep its depth logarithmic.
  function automatic logic [TOKENS-1:0] lowest(input logic [TOKENS-1:0] entries);
    logic [TOKENS-1:0] below;
    below = entries << 1;
    for (int step = 1; step < TOKENS; step = step * 2) begin
      below |= below << step;
    end
    return entries & ~below;
  endfunction

  // Pick the oldest entry of a set
  // Entries at or above the head are older than those below it, and within each part the lower index is older.
  function automatic logic [TOKENS-1:0] oldest(input logic [TOKENS-1:0] entries, input logic [TOKENS-1:0] upper_part);
    logic [TOKENS-1:0] upper;
    upper = entries & upper_part;
    return (|upper) ? lowest(upper) : lowest(entries);
  endfunction

  // Encode a one-hot entry
  function automatic logic [TOKEN_BITS-1:0] encode(input logic [TOKENS-1:0] entries);
    logic [TOKEN_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < TOKENS; i++) begin
      if (entries[i]) begin
        index |= TOKEN_BITS'(i);
      end
    end
    return index;
  endfunction

  // Order the entries from the head
  // The entries at or above the head are held as a registered mask, so each age search starts from flops.
  logic [TOKENS-1:0] upper_part;
  logic [TOKENS-1:0] upper_part_next;

  always_comb begin
    upper_part_next = upper_part;
    upper_part_next[head] = 1'b0;
    if (head == TOKEN_BITS'(TOKENS - 1)) begin
      upper_part_next = '1;
    end
  end

  // Place the beat's token
  logic              opening;
  logic [TOKENS-1:0] beat_entry;
  logic [TOKENS-1:0] youngest;

  assign opening = beat_valid & beat_first;
  assign new_rank = tail - head;
  assign tail_next = tail + TOKEN_BITS'(opening);
  assign open_token = tail_next - 1'b1;

  always_comb begin
    youngest = '0;
    youngest[tail - 1'b1] = 1'b1;
    for (int i = 0; i < TOKENS; i++) begin
      beat_entry[i] = beat_valid & (beat_token == TOKEN_BITS'(i));
    end
  end

  // Collect finished channels
  logic [TOKENS-1:0] finish_entry;

  always_comb begin
    finish_entry = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_done[c]) begin
        finish_entry[channel_token[c]] = 1'b1;
      end
    end
  end

  // Retire the head token
  // A token retires in the cycle after its channel finishes, from the entry's flags alone, so the credit check that
  // decides the last word stays off the head, the channel ranks and the producer's token count.
  assign retire_token = entry_valid[head] & ~entry_unfinished[head];

  // Update the entries
  logic [TOKENS-1:0] insert_entry;
  logic [TOKENS-1:0] update_entry;
  logic [TOKENS-1:0] retire_entry;
  logic [TOKENS-1:0] allocate_entry;

  assign insert_entry = opening ? beat_entry : '0;
  assign update_entry = opening ? '0 : beat_entry;
  assign allocate_entry = allocate_candidate ? candidate_entry : '0;

  always_comb begin
    retire_entry = '0;
    retire_entry[head] = retire_token;
  end

  for (genvar i = 0; i < TOKENS; i++) begin : g_entry
    logic               entry_clk;
    logic               valid_q;
    logic               unfinished_q;
    logic               allocated_q;
    logic               closed_q;
    logic [TILES-1:0]   mask_q;
    logic [LINE_BITS:0] start_q;

    clock_gate u_gate_entry (
      .clk        (clk),
      .enable     (valid_q | beat_entry[i] | ~rst_n | gate_force),
      .test_enable(t_scan_en),
      .gated_clk  (entry_clk)
    );

    // Track the entry's state
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        unfinished_q <= 1'b0;
        allocated_q <= 1'b0;
        closed_q <= 1'b0;
      end else begin
        valid_q <= insert_entry[i] | (valid_q & ~retire_entry[i]);
        unfinished_q <= insert_entry[i] | (unfinished_q & ~finish_entry[i]);
        allocated_q <= insert_entry[i] ? allocate_new : (allocated_q | allocate_entry[i]);
        closed_q <= insert_entry[i] ? beat_last : (closed_q | (update_entry[i] & beat_last));
      end
    end

    // Record the mask and the first line
    always_ff @(posedge entry_clk) begin
      if (insert_entry[i]) begin
        mask_q <= beat_mask;
        start_q <= beat_line;
      end
    end

    assign entry_valid[i] = valid_q;
    assign entry_unfinished[i] = unfinished_q;
    assign entry_allocated[i] = allocated_q;
    assign entry_closed[i] = closed_q;
    assign entry_mask[i] = mask_q;
    assign entry_start[i] = start_q;
  end

  // Decode the holders
  logic [TILES-1:0][TOKENS-1:0] holder_entry;
  logic [TILES-1:0][TOKENS-1:0] second_entry;
  logic [TILES-1:0][TOKENS-1:0] third_entry;
  logic [TOKENS-1:0][TILES-1:0] holder_tiles;
  logic [TOKENS-1:0][TILES-1:0] second_tiles;
  logic [TILES-1:0][TOKENS-1:0] mask_by_tile;

  for (genvar t = 0; t < TILES; t++) begin : g_holder
    for (genvar i = 0; i < TOKENS; i++) begin : g_entry
      assign holder_entry[t][i] = holder_valid[t] & (holder_token[t] == TOKEN_BITS'(i));
      assign second_entry[t][i] = second_valid[t] & (second_token[t] == TOKEN_BITS'(i));
      assign holder_tiles[i][t] = holder_entry[t][i];
      assign second_tiles[i][t] = second_entry[t][i];
      assign mask_by_tile[t][i] = entry_mask[i][t];
    end
  end

  // Find the third holder of each tile
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      third_entry[t] = oldest(entry_valid & entry_unfinished & mask_by_tile[t] & ~holder_entry[t] & ~second_entry[t],
                              upper_part);
    end
  end

  // Judge each entry's standing in the next cycle
  // The standing is registered from the holders as they will stand after this cycle's finishes and new token, so the
  // pick starts from flops and still sees a token in the cycle in which it becomes first in line.
  logic [TOKENS-1:0] entry_first;
  logic [TOKENS-1:0] entry_first_next;
  logic [TOKENS-1:0] entry_waiting;

  always_comb begin
    for (int i = 0; i < TOKENS; i++) begin
      entry_first_next[i] = insert_entry[i] ? new_first_next
                          : &(~entry_mask[i] | holder_tiles[i] | (finish_tiles & second_tiles[i]));
    end
  end

  assign entry_waiting = entry_valid & entry_unfinished & ~entry_allocated;

  // Judge the new token against every live one
  always_comb begin
    new_first = 1'b1;
    new_first_next = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      if (beat_mask[t]) begin
        new_first &= ~holder_valid[t];
        new_first_next &= ~holder_valid[t] | (finish_tiles[t] & ~second_valid[t]);
      end
    end
  end

  // Find the entries older than the candidate
  logic [TOKENS-1:0] candidate_older;

  always_comb begin
    logic [TOKENS-1:0] above;
    logic              candidate_upper;
    above = candidate_entry >> 1;
    for (int step = 1; step < TOKENS; step = step * 2) begin
      above |= above >> step;
    end
    candidate_upper = |(candidate_entry & upper_part);
    for (int i = 0; i < TOKENS; i++) begin
      candidate_older[i] = upper_part[i] ? (~candidate_upper | above[i]) : (~candidate_upper & above[i]);
    end
  end

  // Pick the oldest eligible waiting token
  // Every waiting token is eligible while read-ahead is free, and only first-in-line tokens otherwise. The candidate is
  // registered, so a waiting token takes a channel in the cycle after it becomes eligible. The searches pass over the
  // candidate, and the candidate is kept instead while it is not allocated and no eligible entry is older, so that the
  // table can allocate in consecutive cycles. The allocation decision settles late, so it only selects between the kept
  // candidate and the pick's fields at the candidate registers.
  logic [TOKENS-1:0] eligible_first;
  logic [TOKENS-1:0] eligible;
  logic [TOKENS-1:0] pick_first;
  logic [TOKENS-1:0] pick_waiting;
  logic [TOKENS-1:0] pick;
  logic              candidate_kept;

  assign eligible_first = entry_waiting & entry_first;
  assign eligible = readahead_free ? entry_waiting : eligible_first;
  assign pick_first = oldest(eligible_first & ~candidate_entry, upper_part);
  assign pick_waiting = oldest(entry_waiting & ~candidate_entry, upper_part);
  assign pick = readahead_free ? pick_waiting : pick_first;
  assign candidate_kept = ~allocate_candidate & (|(candidate_entry & eligible)) & ~|(eligible & candidate_older);

  // Find where each token ends
  // Tokens hold consecutive lines, so a token ends where the next one starts, and the youngest ends at the write pointer.
  logic [LINE_BITS:0]                youngest_end;
  logic [TOKENS-1:0][LINE_BITS:0]    entry_end;

  assign youngest_end = opening ? beat_line : write_line;

  always_comb begin
    for (int i = 0; i < TOKENS; i++) begin
      entry_end[i] = youngest[i] ? youngest_end : entry_start[(i + 1) % TOKENS];
    end
  end

  // Read the pick's fields as they stand after this cycle's beat
  logic [TILES-1:0]   pick_mask;
  logic [LINE_BITS:0] pick_start;
  logic [LINE_BITS:0] pick_end;
  logic               pick_closed;

  always_comb begin
    pick_mask = '0;
    pick_start = '0;
    pick_end = '0;
    pick_closed = 1'b0;
    for (int i = 0; i < TOKENS; i++) begin
      if (pick[i]) begin
        pick_mask |= entry_mask[i];
        pick_start |= entry_start[i];
        pick_end |= entry_end[i];
        pick_closed |= entry_closed[i] | (update_entry[i] & beat_last);
      end
    end
  end

  // Bring the kept candidate's end and close up to date
  logic [LINE_BITS:0] kept_end;
  logic               kept_closed;

  assign kept_end = (|(candidate_entry & youngest)) ? youngest_end : candidate_end;
  assign kept_closed = candidate_closed | ((|(candidate_entry & update_entry)) & beat_last);

  // Offer the candidate
  logic candidate_held;

  assign candidate_valid = candidate_held;
  assign candidate_rank = candidate_token - head;
  assign candidate_lines = candidate_end - candidate_start;
  assign waiting_any = (|entry_waiting) | candidate_held;

  always_comb begin
    candidate_first_next = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      if (candidate_mask[t]) begin
        candidate_first_next &= (holder_valid[t] & (holder_token[t] == candidate_token))
                              | (finish_tiles[t] & second_valid[t] & (second_token[t] == candidate_token));
      end
    end
  end

  // Track the two oldest holders of each tile
  // A finishing token is first in line, so it is always the oldest holder of each tile of its mask.
  logic [TILES-1:0]                  holder_valid_next;
  logic [TILES-1:0][TOKEN_BITS-1:0]  holder_token_next;
  logic [TILES-1:0]                  second_valid_next;
  logic [TILES-1:0][TOKEN_BITS-1:0]  second_token_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [1:0]                 kept_valid;
      logic [1:0][TOKEN_BITS-1:0] kept_token;
      logic                       joining;

      // Drop the finishing holder
      kept_valid[0] = finish_tiles[t] ? second_valid[t] : holder_valid[t];
      kept_token[0] = finish_tiles[t] ? second_token[t] : holder_token[t];
      kept_valid[1] = finish_tiles[t] ? |third_entry[t] : second_valid[t];
      kept_token[1] = finish_tiles[t] ? encode(third_entry[t]) : second_token[t];

      // Append the new token
      joining = opening & beat_mask[t];
      holder_valid_next[t] = kept_valid[0] | joining;
      holder_token_next[t] = kept_valid[0] ? kept_token[0] : tail;
      second_valid_next[t] = kept_valid[0] & (kept_valid[1] | joining);
      second_token_next[t] = kept_valid[1] ? kept_token[1] : tail;
    end
  end

  // Find the retirement frontier
  // Lines older than the oldest unfinished token are all sent, so that token's position bounds retirement. It is
  // registered from the state before this cycle's finishes, so for one cycle after it finishes its end stands in.
  logic [CHANNELS-1:0] frontier_channel;
  logic [CHANNELS-1:0] frontier_channel_next;
  logic [TOKENS-1:0]   oldest_unfinished_next;
  logic [LINE_BITS:0]  oldest_start;
  logic [LINE_BITS:0]  oldest_start_next;
  logic [LINE_BITS:0]  following_start;
  logic [LINE_BITS:0]  following_start_next;
  logic                oldest_live;
  logic                oldest_youngest;
  logic [LINE_BITS:0]  retire_line_plus;
  logic [LINE_BITS:0]  retire_line_double;
  logic [LINE_BITS:0]  retire_line_triple;

  assign oldest_unfinished_next = (|entry_unfinished) ? oldest(entry_unfinished, upper_part) : insert_entry;
  assign oldest_live = |(oldest_unfinished & entry_unfinished);
  assign oldest_youngest = |(oldest_unfinished & youngest);
  assign retire_line_double = retire_line_plus + 1'b1;
  assign retire_line_triple = retire_line_plus + (LINE_BITS + 1)'(2);

  always_comb begin
    oldest_start_next = '0;
    following_start_next = '0;
    for (int i = 0; i < TOKENS; i++) begin
      if (oldest_unfinished_next[i]) begin
        oldest_start_next |= insert_entry[i] ? beat_line : entry_start[i];
        following_start_next |= insert_entry[(i + 1) % TOKENS] ? beat_line : entry_start[(i + 1) % TOKENS];
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      frontier_channel_next[c] = channel_load[c] ? oldest_unfinished_next[load_token]
                                                 : (channel_valid[c] & ~channel_done[c]
                                                    & oldest_unfinished_next[channel_token[c]]);
    end
  end

  // Compare every frontier source with the retire pointer
  // The retire pointer is held with its successor so that both comparisons start from flops.
  logic in_channel;
  logic channel_at;
  logic channel_after;
  logic frontier_step;
  logic youngest_at;
  logic youngest_after;
  logic other_at;
  logic other_after;
  logic frontier_at;
  logic frontier_after;

  always_comb begin
    in_channel = |frontier_channel;
    channel_at = 1'b0;
    channel_after = 1'b0;
    frontier_step = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (frontier_channel[c]) begin
        channel_at |= channel_line[c] == retire_line;
        channel_after |= channel_line[c] == retire_line_plus;
        frontier_step |= channel_line_done[c];
      end
    end
  end

  assign youngest_at = opening ? (beat_line == retire_line) : (write_line == retire_line);
  assign youngest_after = opening ? (beat_line == retire_line_plus) : (write_line == retire_line_plus);

  always_comb begin
    if (~|oldest_unfinished) begin
      other_at = youngest_at;
      other_after = youngest_after;
    end else if (oldest_live) begin
      other_at = oldest_start == retire_line;
      other_after = oldest_start == retire_line_plus;
    end else if (oldest_youngest) begin
      other_at = youngest_at;
      other_after = youngest_after;
    end else begin
      other_at = following_start == retire_line;
      other_after = following_start == retire_line_plus;
    end
  end

  assign frontier_at = in_channel ? channel_at : other_at;
  assign frontier_after = in_channel ? channel_after : other_after;

  // Retire up to two lines
  always_comb begin
    if (frontier_at) begin
      retire_lines = {1'b0, frontier_step};
    end else if (frontier_after) begin
      retire_lines = frontier_step ? 2'd2 : 2'd1;
    end else begin
      retire_lines = 2'd2;
    end
  end

  // Gate the table state
  logic table_clk;

  clock_gate u_gate_table (
    .clk        (clk),
    .enable     ((|entry_valid) | beat_valid | (retire_line != write_line) | ~rst_n | gate_force),
    .test_enable(t_scan_en),
    .gated_clk  (table_clk)
  );

  // Advance the pointers, holders and candidate
  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      upper_part <= '1;
      frontier_channel <= '0;
      retire_line <= '0;
      retire_line_plus <= (LINE_BITS + 1)'(1);
      holder_valid <= '0;
      second_valid <= '0;
      entry_first <= '0;
      oldest_unfinished <= '0;
      candidate_held <= 1'b0;
    end else begin
      head <= head + TOKEN_BITS'(retire_token);
      tail <= tail_next;
      if (retire_token) begin
        upper_part <= upper_part_next;
      end
      frontier_channel <= frontier_channel_next;
      oldest_start <= oldest_start_next;
      following_start <= following_start_next;
      case (retire_lines)
        2'd1: begin
          retire_line <= retire_line_plus;
          retire_line_plus <= retire_line_double;
        end
        2'd2: begin
          retire_line <= retire_line_double;
          retire_line_plus <= retire_line_triple;
        end
        default: begin
          retire_line <= retire_line;
          retire_line_plus <= retire_line_plus;
        end
      endcase
      holder_valid <= holder_valid_next;
      second_valid <= second_valid_next;
      entry_first <= entry_first_next;
      oldest_unfinished <= oldest_unfinished_next;
      candidate_held <= candidate_kept | (|pick);
    end
  end

  always_ff @(posedge table_clk) begin
    holder_token <= holder_token_next;
    second_token <= second_token_next;
    if (candidate_kept) begin
      candidate_first <= |(candidate_entry & entry_first);
      candidate_end <= kept_end;
      candidate_closed <= kept_closed;
    end else begin
      candidate_entry <= pick;
      candidate_token <= encode(pick);
      candidate_first <= |(pick & entry_first);
      candidate_mask <= pick_mask;
      candidate_start <= pick_start;
      candidate_end <= pick_end;
      candidate_closed <= pick_closed;
    end
  end

endmodule
