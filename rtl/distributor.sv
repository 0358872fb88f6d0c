// Distributor

module distributor
  import buffet_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  t_scan_en,
  input  logic                                  gate_force,

  // North port register
  input  logic                                  beat_valid,
  input  logic                                  beat_first,
  input  logic                                  beat_last,
  input  logic                                  beat_stored,
  input  logic [TILES-1:0]                      beat_mask,
  input  logic [LINE_BITS:0]                    beat_line,
  input  logic                                  accept_added,
  input  logic                                  accept_closing,
  input  logic [PAIRS-1:0]                      write_pair,
  input  logic [ROW_BITS-1:0]                   write_row,

  // Token table
  input  logic [TOKEN_BITS-1:0]                 beat_token,
  input  logic [TOKEN_BITS-1:0]                 open_token,
  input  logic                                  new_first,
  input  logic                                  new_first_next,
  input  logic [TOKEN_BITS-1:0]                 new_rank,
  input  logic                                  waiting_any,
  input  logic                                  candidate_valid,
  input  logic                                  candidate_first,
  input  logic                                  candidate_first_next,
  input  logic [TOKEN_BITS-1:0]                 candidate_token,
  input  logic [TOKEN_BITS-1:0]                 candidate_rank,
  input  logic [TILES-1:0]                      candidate_mask,
  input  logic [LINE_BITS:0]                    candidate_start,
  input  logic [LINE_BITS:0]                    candidate_lines,
  input  logic                                  candidate_closed,
  input  logic [TILES-1:0]                      holder_valid,
  input  logic [TILES-1:0][TOKEN_BITS-1:0]      holder_token,
  input  logic [TILES-1:0]                      second_valid,
  input  logic [TILES-1:0][TOKEN_BITS-1:0]      second_token,
  input  logic                                  retire_token,
  output logic                                  readahead_free,
  output logic                                  allocate_new,
  output logic                                  allocate_candidate,
  output logic [CHANNELS-1:0]                   channel_load,
  output logic [TOKEN_BITS-1:0]                 load_token,

  // Channel status
  output logic [CHANNELS-1:0]                   channel_valid,
  output logic [CHANNELS-1:0][TOKEN_BITS-1:0]   channel_token,
  output logic [CHANNELS-1:0][LINE_BITS:0]      channel_line,
  output logic [CHANNELS-1:0]                   channel_line_done,
  output logic [CHANNELS-1:0]                   channel_done,
  output logic [TILES-1:0]                      finish_tiles,

  // L2 pairs
  output logic [PAIRS-1:0]                      pair_enable,
  output logic [PAIRS-1:0][ROW_BITS-1:0]        pair_row,
  input  logic [PAIRS-1:0][1:0][WORD_BITS-1:0]  pair_data,

  // Tiles
  output logic [TILES-1:0]                      fill_valid,
  output logic [TILES-1:0][WORD_BITS-1:0]       fill_data,
  output logic [TILES-1:0]                      wake,
  output logic [TILES-1:0][COUNT_BITS-1:0]      window_active,
  input  logic [TILES-1:0]                      credit_valid,
  input  logic [TILES-1:0][COUNT_BITS-1:0]      credit_count,
  input  logic [TILES-1:0]                      window_load,
  input  logic [TILES-1:0][COUNT_BITS-1:0]      window_request
);

  // Channel signals
  logic [CHANNELS-1:0]                  channel_load_possible;
  logic [CHANNELS-1:0][TILES-1:0]       channel_mask;
  logic [CHANNELS-1:0][TOKEN_BITS-1:0]  channel_rank;
  logic [CHANNELS-1:0][PAIRS-1:0]       channel_request;
  logic [CHANNELS-1:0]                  channel_fresh;
  logic [CHANNELS-1:0]                  channel_first;
  logic [CHANNELS-1:0][ROW_BITS-1:0]    channel_row;
  logic [CHANNELS-1:0][PAIRS-1:0]       channel_grant;
  logic [CHANNELS-1:0][TILES-1:0]       channel_owner;
  logic [CHANNELS-1:0]                  channel_offer_buffered;
  logic [CHANNELS-1:0][PAIRS-1:0]       channel_offer_arriving;
  logic [CHANNELS-1:0][WORD_BITS-1:0]   channel_word;
  logic [CHANNELS-1:0]                  channel_send;
  logic [TILES-1:0]                     credit_ready;
  logic [TILES-1:0]                     credit_plenty;

  // Regroup the channel signals by pair and by tile
  logic [PAIRS-1:0][CHANNELS-1:0]  request_by_pair;
  logic [PAIRS-1:0][CHANNELS-1:0]  granted_by_pair;
  logic [TILES-1:0][CHANNELS-1:0]  mask_by_tile;
  logic [TILES-1:0][CHANNELS-1:0]  owner_by_tile;
  logic [PAIRS-1:0][WORD_BITS-1:0] pair_word;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_regroup
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      assign request_by_pair[p][c] = channel_request[c][p];
      assign channel_grant[c][p] = granted_by_pair[p][c];
    end
    for (genvar t = 0; t < TILES; t++) begin : g_tile
      assign mask_by_tile[t][c] = channel_mask[c][t];
      assign owner_by_tile[t][c] = channel_owner[c][t];
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_word
    assign pair_word[p] = pair_data[p][0];
  end

  // Collect finishing tokens
  always_comb begin
    finish_tiles = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_done[c]) begin
        finish_tiles |= channel_mask[c];
      end
    end
  end

  // Limit the read-ahead
  // A token that is not first in line may take a channel only while the free channels, less the one it takes, still
  // number at least the tiles that no first-in-line channel holds. First-in-line masks are disjoint, so each
  // first-in-line token that appears needs one of those tiles, and a channel is left for each. Both counts are taken
  // as thresholds from sorting networks of AND and OR gates, since an adder tree on this path missed setup by 80 ps
  // at global route (run cluster-22).
  localparam int SORT_WIDTH = 16;

  function automatic logic [SORT_WIDTH-1:0] sort_ones(logic [SORT_WIDTH-1:0] bits);
    logic [SORT_WIDTH-1:0] sorted;
    logic                  high;
    logic                  low;
    sorted = bits;
    for (int size = 2; size <= SORT_WIDTH; size = size * 2) begin
      for (int stride = size / 2; stride > 0; stride = stride / 2) begin
        for (int i = 0; i < SORT_WIDTH; i++) begin
          if ((i & stride) == 0 && i + stride < SORT_WIDTH) begin
            high = sorted[i] | sorted[i + stride];
            low = sorted[i] & sorted[i + stride];
            if ((i & size) == 0) begin
              sorted[i] = high;
              sorted[i + stride] = low;
            end else begin
              sorted[i] = low;
              sorted[i + stride] = high;
            end
          end
        end
      end
    end
    return sorted;
  endfunction

  logic [TILES-1:0]      covered;
  logic [CHANNELS-1:0]   free;
  logic [SORT_WIDTH-1:0] free_at_least;
  logic [SORT_WIDTH-1:0] covered_at_least;

  always_comb begin
    covered = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      covered |= channel_owner[c];
    end
  end

  assign free = ~channel_valid;
  assign free_at_least = sort_ones(SORT_WIDTH'(free));
  assign covered_at_least = sort_ones(SORT_WIDTH'(covered));

  // Compare the counts
  // Bit k - 1 of a sorted vector says that at least k of its bits are set.
  always_comb begin
    readahead_free = free_at_least[TILES];
    for (int k = 1; k <= TILES; k++) begin
      readahead_free |= covered_at_least[k - 1] & free_at_least[TILES - k];
    end
  end

  // Choose the token for a free channel
  // The read-ahead limit settles last, so the choice is factored around it.
  logic                opening;
  logic                choose_new_first;
  logic                choose_candidate;
  logic                candidate_sure;
  logic                allocate_sure;
  logic                allocate_limited;
  logic [CHANNELS-1:0] channel_free;
  logic [CHANNELS-1:0] free_lowest;
  logic                allocate;

  assign opening = beat_valid & beat_first;
  assign choose_new_first = opening & new_first;
  assign candidate_sure = ~choose_new_first & candidate_valid & candidate_first;
  assign choose_candidate = candidate_sure | (~choose_new_first & candidate_valid & readahead_free);
  assign allocate_sure = choose_new_first | candidate_sure;
  assign allocate_limited = ~choose_new_first & (candidate_valid | (opening & ~waiting_any));
  assign channel_free = ~channel_valid;
  assign allocate = (allocate_sure | (allocate_limited & readahead_free)) & (|channel_free);
  assign allocate_new = allocate & ~choose_candidate;
  assign allocate_candidate = allocate & choose_candidate;
  assign channel_load = allocate ? free_lowest : '0;
  assign channel_load_possible = (opening | waiting_any) ? free_lowest : '0;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      free_lowest[c] = channel_free[c] & ~taken;
      taken |= channel_free[c];
    end
  end

  // Load the new token or the candidate
  // The channel adds the beat in the north port register itself, so a new token starts with no lines.
  logic                   load_new;
  logic [TOKEN_BITS-1:0]  load_rank;
  logic [TOKEN_BITS-1:0]  load_rank_less;
  logic [TILES-1:0]       load_mask;
  logic [LINE_BITS:0]     load_start;
  logic [LINE_BITS:0]     load_lines;
  logic [LINE_BITS:0]     load_lines_plus;
  logic                   load_closed;
  logic                   load_first;
  logic                   candidate_beat;
  logic                   load_added;
  logic                   load_closing;

  assign load_new = ~choose_candidate;
  assign load_token = load_new ? beat_token : candidate_token;
  assign load_rank = load_new ? new_rank : candidate_rank;
  assign load_rank_less = load_rank - 1'b1;
  assign load_mask = load_new ? beat_mask : candidate_mask;
  assign load_start = load_new ? beat_line : candidate_start;
  assign load_lines = load_new ? '0 : candidate_lines;
  assign load_lines_plus = load_lines + 1'b1;
  assign load_closed = ~load_new & candidate_closed;
  assign load_first = load_new ? new_first_next : candidate_first_next;

  // Add the beat in the north port register to the loaded token
  assign candidate_beat = beat_valid & ~beat_first & (beat_token == candidate_token);
  assign load_added = load_new ? beat_stored : (candidate_beat & beat_stored);
  assign load_closing = load_new ? beat_last : (candidate_beat & beat_last);

  // Channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    channel u_channel (
      .clk            (clk),
      .rst_n          (rst_n),
      .t_scan_en      (t_scan_en),
      .gate_force     (gate_force),
      .load_possible  (channel_load_possible[c]),
      .load           (channel_load[c]),
      .load_token     (load_token),
      .load_rank      (load_rank),
      .load_rank_less (load_rank_less),
      .load_mask      (load_mask),
      .load_start     (load_start),
      .load_lines     (load_lines),
      .load_lines_plus(load_lines_plus),
      .load_closed    (load_closed),
      .load_first     (load_first),
      .rank_step      (retire_token),
      .accept_added   (accept_added),
      .accept_closing (accept_closing),
      .open_token     (open_token),
      .load_added     (load_added),
      .load_closing   (load_closing),
      .holder_valid   (holder_valid),
      .holder_token   (holder_token),
      .second_valid   (second_valid),
      .second_token   (second_token),
      .finish_tiles   (finish_tiles),
      .credit_ready   (credit_ready),
      .credit_plenty  (credit_plenty),
      .read_request   (channel_request[c]),
      .read_fresh     (channel_fresh[c]),
      .read_row       (channel_row[c]),
      .read_grant     (channel_grant[c]),
      .pair_data      (pair_data),
      .owner          (channel_owner[c]),
      .offer_buffered (channel_offer_buffered[c]),
      .offer_arriving (channel_offer_arriving[c]),
      .buffered_word  (channel_word[c]),
      .send           (channel_send[c]),
      .valid          (channel_valid[c]),
      .mask           (channel_mask[c]),
      .token          (channel_token[c]),
      .rank           (channel_rank[c]),
      .first          (channel_first[c]),
      .send_line      (channel_line[c]),
      .line_done      (channel_line_done[c]),
      .done           (channel_done[c])
    );
  end

  // Order the channels by token age
  // The order of two channels changes only when one of them is loaded. A new token is younger than every other, and a
  // waiting token is placed by its rank, so the pair arbiter starts from flops.
  logic [CHANNELS-1:0][CHANNELS-1:0] older;
  logic [CHANNELS-1:0][CHANNELS-1:0] older_next;
  logic [CHANNELS-1:0]               candidate_younger;

  always_comb begin
    for (int d = 0; d < CHANNELS; d++) begin
      candidate_younger[d] = channel_rank[d] < candidate_rank;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_order
    for (genvar d = 0; d < CHANNELS; d++) begin : g_other
      if (c == d) begin : g_self
        assign older_next[c][d] = 1'b0;
      end else begin : g_pair
        assign older_next[c][d] = channel_load[c] ? (load_new | candidate_younger[d])
                                : channel_load[d] ? (~load_new & ~candidate_younger[c])
                                : older[c][d];
      end
    end
  end

  // Arbitrate each pair
  // The write wins, then a first-in-line channel with an empty buffer reading the line written in the previous cycle,
  // then the oldest channel by token age. A channel that reads ahead has no word due, so a fresh line does not put it
  // ahead of the channels that send.
  for (genvar p = 0; p < PAIRS; p++) begin : g_arbiter
    logic [CHANNELS-1:0] asking;
    logic [CHANNELS-1:0] fresh;
    logic                fresh_any;
    logic [CHANNELS-1:0] senior;
    logic [ROW_BITS-1:0] fresh_row;
    logic [ROW_BITS-1:0] senior_row;

    assign asking = request_by_pair[p];
    assign fresh = channel_fresh & channel_first & asking;
    assign fresh_any = |fresh;

    always_comb begin
      for (int c = 0; c < CHANNELS; c++) begin
        senior[c] = asking[c] & ~|(asking & older[c]);
      end
    end

    assign granted_by_pair[p] = write_pair[p] ? '0 : (fresh_any ? fresh : senior);

    // Drive the pair's row
    // The oldest channel's row is gathered straight from the seniority, and the write and the fresh read join it at the
    // last level, because the seniority settles last on the way to the far pairs.
    always_comb begin
      fresh_row = '0;
      senior_row = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (fresh[c]) begin
          fresh_row |= channel_row[c];
        end
        if (senior[c]) begin
          senior_row |= channel_row[c];
        end
      end
    end

    assign pair_row[p] = ({ROW_BITS{write_pair[p]}} & write_row)
                       | ({ROW_BITS{~write_pair[p] & fresh_any}} & fresh_row)
                       | ({ROW_BITS{~write_pair[p] & ~fresh_any}} & senior_row);

    // Enable the pair for the write or for any request, since a request always finds a senior channel
    assign pair_enable[p] = write_pair[p] | (|asking);
  end

  // Route words to the tiles
  // Each tile takes the word offered by the channel that owns it, sent or not, and only the valid bit waits for the
  // credit check. Words arriving from a pair join at the last level, because the SRAM output comes late from the far
  // pairs.
  logic [TILES-1:0]                  fill_valid_next;
  logic [TILES-1:0][WORD_BITS-1:0]   fill_data_next;
  logic [TILES-1:0]                  wake_next;

  for (genvar t = 0; t < TILES; t++) begin : g_route
    logic [PAIRS-1:0]     arriving;
    logic [WORD_BITS-1:0] data;

    always_comb begin
      arriving = '0;
      data = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (owner_by_tile[t][c]) begin
          arriving |= channel_offer_arriving[c];
        end
        if (owner_by_tile[t][c] & channel_offer_buffered[c]) begin
          data |= channel_word[c];
        end
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (arriving[p]) begin
          data |= pair_word[p];
        end
      end
    end

    assign fill_valid_next[t] = |(channel_send & mask_by_tile[t]);
    assign fill_data_next[t] = data;
  end

  // Wake the tiles of every held token
  // The wake covers the channels held in this cycle as well as the next, so it stays up one cycle after a token
  // finishes, and the late finish decision stays off this path.
  always_comb begin
    wake_next = allocate ? load_mask : '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_valid[c]) begin
        wake_next |= channel_mask[c];
      end
    end
  end

  // Crossbar registers
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic                 crossbar_clk;
    logic                 valid_q;
    logic [WORD_BITS-1:0] data_q;

    clock_gate u_gate_crossbar (
      .clk        (clk),
      .enable     (wake[t] | valid_q | ~rst_n | gate_force),
      .test_enable(t_scan_en),
      .gated_clk  (crossbar_clk)
    );

    // Capture the word for the spine
    always_ff @(posedge crossbar_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= fill_valid_next[t];
      end
    end

    always_ff @(posedge crossbar_clk) begin
      data_q <= fill_data_next[t];
    end

    assign fill_valid[t] = valid_q;
    assign fill_data[t] = data_q;

    credit_counter u_credit (
      .clk           (clk),
      .rst_n         (rst_n),
      .t_scan_en     (t_scan_en),
      .gate_force    (gate_force),
      .wake          (wake[t]),
      .send          (fill_valid_next[t]),
      .sent          (valid_q),
      .credit_valid  (credit_valid[t]),
      .credit_count  (credit_count[t]),
      .window_load   (window_load[t]),
      .window_request(window_request[t]),
      .window_active (window_active[t]),
      .credit_ready  (credit_ready[t]),
      .credit_plenty (credit_plenty[t])
    );
  end

  // Gate the wake and the channel order
  logic track_clk;

  clock_gate u_gate_track (
    .clk        (clk),
    .enable     ((|channel_valid) | waiting_any | opening | (|wake) | ~rst_n | gate_force),
    .test_enable(t_scan_en),
    .gated_clk  (track_clk)
  );

  // Register the wake and the channel order
  always_ff @(posedge track_clk) begin
    if (!rst_n) begin
      wake <= '0;
    end else begin
      wake <= wake_next;
    end
  end

  always_ff @(posedge track_clk) begin
    older <= older_next;
  end

endmodule
