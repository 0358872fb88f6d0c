// Distributor channel

module channel
  import buffet_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 t_scan_en,
  input  logic                                 gate_force,

  // Allocation
  input  logic                                 load_possible,
  input  logic                                 load,
  input  logic [TOKEN_BITS-1:0]                load_token,
  input  logic [TOKEN_BITS-1:0]                load_rank,
  input  logic [TOKEN_BITS-1:0]                load_rank_less,
  input  logic [TILES-1:0]                     load_mask,
  input  logic [LINE_BITS:0]                   load_start,
  input  logic [LINE_BITS:0]                   load_lines,
  input  logic [LINE_BITS:0]                   load_lines_plus,
  input  logic                                 load_closed,
  input  logic                                 load_first,
  input  logic                                 rank_step,

  // Lines being written, for the token opened last
  input  logic                                 accept_added,
  input  logic                                 accept_closing,
  input  logic [TOKEN_BITS-1:0]                open_token,
  input  logic                                 load_added,
  input  logic                                 load_closing,

  // Standing and credits
  input  logic [TILES-1:0]                     holder_valid,
  input  logic [TILES-1:0][TOKEN_BITS-1:0]     holder_token,
  input  logic [TILES-1:0]                     second_valid,
  input  logic [TILES-1:0][TOKEN_BITS-1:0]     second_token,
  input  logic [TILES-1:0]                     finish_tiles,
  input  logic [TILES-1:0]                     credit_ready,
  input  logic [TILES-1:0]                     credit_plenty,

  // Pair access
  output logic [PAIRS-1:0]                     read_request,
  output logic                                 read_fresh,
  output logic [ROW_BITS-1:0]                  read_row,
  input  logic [PAIRS-1:0]                     read_grant,
  input  logic [PAIRS-1:0][1:0][WORD_BITS-1:0] pair_data,

  // Crossbar
  output logic [TILES-1:0]                     owner,
  output logic                                 offer_buffered,
  output logic [PAIRS-1:0]                     offer_arriving,
  output logic [WORD_BITS-1:0]                 buffered_word,
  output logic                                 send,

  // Status
  output logic                                 valid,
  output logic [TILES-1:0]                     mask,
  output logic [TOKEN_BITS-1:0]                token,
  output logic [TOKEN_BITS-1:0]                rank,
  output logic                                 first,
  output logic [LINE_BITS:0]                   send_line,
  output logic                                 line_done,
  output logic                                 done
);

  localparam int PAIR_BITS = $clog2(PAIRS);

  // Token and position
  // Lines are tracked as a count of written lines not yet read, so no line number is compared on the way to the pairs.
  logic                 closed;
  logic                 added;
  logic                 closing;
  logic [LINE_BITS:0]   read_line;
  logic [LINE_BITS:0]   unread;
  logic                 unread_none;
  logic                 unread_one;
  logic                 second_word;

  // Read-ahead buffer, slot s holding lines of parity s
  logic [1:0]                      slot_full;
  logic [PAIRS-1:0]                flight_at;
  logic [1:0][1:0][WORD_BITS-1:0]  slot_data;

  // Locate the slots
  logic       send_slot;
  logic       read_slot;
  logic       granted;
  logic [1:0] slot_arriving;
  logic [1:0] slot_busy;

  assign send_slot = send_line[0];
  assign read_slot = read_line[0];
  assign granted = |read_grant;
  assign slot_busy = slot_full | slot_arriving;
  assign read_row = read_line[LINE_BITS-1:PAIR_BITS];

  always_comb begin
    slot_arriving = '0;
    for (int p = 0; p < PAIRS; p++) begin
      slot_arriving[p % 2] |= flight_at[p];
    end
  end

  // Select the arriving line
  // A slot only ever takes lines of its own parity, and each pair has a flight flag of its own, so no select flop
  // drives more than one slot.
  logic [1:0][1:0][WORD_BITS-1:0] arriving;

  always_comb begin
    arriving = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (flight_at[p]) begin
        arriving[p % 2] |= pair_data[p];
      end
    end
  end

  // Check the credits
  logic credits_held;
  logic credits_plenty;

  always_comb begin
    credits_held = 1'b1;
    credits_plenty = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      if (mask[t]) begin
        credits_held &= credit_ready[t];
        credits_plenty &= credit_plenty[t];
      end
    end
  end

  // Send a word
  logic has_word;

  assign has_word = slot_busy[send_slot];
  assign send = valid & has_word & first & credits_held;

  // Offer the word to the crossbar
  // A first channel owns every tile of its mask. Word 0 of a line arriving into an empty send slot bypasses the buffer,
  // and the crossbar takes it from the pair. Owner and offer rest on flops alone, because the credit check gates only
  // the crossbar's valid bits.
  assign owner = (valid & first) ? mask : '0;
  assign offer_buffered = slot_full[send_slot];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      offer_arriving[p] = ~slot_full[send_slot] & flight_at[p] & (send_slot == 1'(p % 2));
    end
  end

  // Select the buffered word
  // The word select is a register of its own, so its fanout of 256 stays off the position flops.
  logic [3:0] word_select;

  assign buffered_word = ({WORD_BITS{word_select[0]}} & slot_data[0][0])
                       | ({WORD_BITS{word_select[1]}} & slot_data[0][1])
                       | ({WORD_BITS{word_select[2]}} & slot_data[1][0])
                       | ({WORD_BITS{word_select[3]}} & slot_data[1][1]);
  assign line_done = send & second_word;

  // Finish the token
  logic busy_none;
  logic busy_one;
  logic all_sent;
  logic last_line;

  assign busy_none = ~|slot_busy;
  assign busy_one = ^slot_busy;
  assign all_sent = unread_none & busy_none;
  assign last_line = (unread_none & busy_one) | (unread_one & busy_none);
  assign done = valid & first & closed & (all_sent | (has_word & second_word & last_line & credits_held));

  // Follow the token's lines
  // A beat of the open token is matched against this channel in the cycle it is accepted, so it arrives here as two
  // flags rather than through the heavily loaded north port register.
  logic [TOKEN_BITS-1:0] token_next;
  logic                  owns_open;
  logic                  line_added;
  logic                  line_closing;

  assign token_next = load ? load_token : token;
  assign owns_open = token_next == open_token;
  assign line_added = load ? load_added : added;
  assign line_closing = load ? load_closing : closing;

  // Count the unread lines
  logic [LINE_BITS:0] unread_plus;
  logic [LINE_BITS:0] unread_minus;
  logic [LINE_BITS:0] unread_kept;
  logic [LINE_BITS:0] unread_next;

  assign unread_plus = unread + 1'b1;
  assign unread_minus = unread - 1'b1;

  always_comb begin
    case ({line_added, granted})
      2'b10: unread_kept = unread_plus;
      2'b01: unread_kept = unread_minus;
      default: unread_kept = unread;
    endcase
    unread_next = load ? (line_added ? load_lines_plus : load_lines) : unread_kept;
  end

  // Flag a count of none or one
  // The flags are registered beside the count and judged from its present value, so the finish decision starts from
  // flops and the grant only picks a flag.
  logic [2:0] unread_at;
  logic       none_next;
  logic       one_next;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      unread_at[n] = unread == (LINE_BITS + 1)'(n);
    end
    case ({line_added, granted})
      2'b10: begin
        none_next = 1'b0;
        one_next = unread_at[0];
      end
      2'b01: begin
        none_next = unread_at[1];
        one_next = unread_at[2];
      end
      default: begin
        none_next = unread_at[0];
        one_next = unread_at[1];
      end
    endcase
    if (load) begin
      none_next = ~line_added & (load_lines == '0);
      one_next = line_added ? (load_lines == '0) : (load_lines == (LINE_BITS + 1)'(1));
    end
  end

  // Advance the buffer
  logic [1:0] slot_full_kept;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_full_kept[s] = (slot_full[s] & ~(line_done & (send_slot == 1'(s)))) | slot_arriving[s];
    end
  end

  // Open a slot a cycle early
  // A first-in-line channel whose send slot will hold only its line's second word, with two credits held on every
  // tile of its mask, surely sends that word in the next cycle. A line granted then arrives in the cycle after, once
  // the word has gone, so the slot may be asked for already. This gives a streaming channel two cycles of slack for
  // its pair grant instead of one.
  logic       vacating;
  logic [1:0] slot_open;

  assign vacating = valid & first & credits_plenty & (second_word ^ send);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_open[s] = ~slot_full_kept[s] | (vacating & ((send_slot ^ line_done) == 1'(s)));
    end
  end

  // Judge the next request
  // The request, its pair and the fresh-line flag are registered so that the pair arbiter starts from flops.
  logic                 waiting_next;
  logic                 request_kept;
  logic                 request_next;
  logic                 fresh_next;
  logic [LINE_BITS:0]   read_line_next;
  logic                 load_waiting;

  assign waiting_next = ~((unread_none & ~line_added) | (unread_one & ~line_added & granted));
  assign load_waiting = line_added | (load_lines != '0);
  assign request_kept = valid & ~done & waiting_next & (granted ? slot_open[~read_slot] : slot_open[read_slot]);
  assign request_next = load ? load_waiting : request_kept;
  assign fresh_next = line_added
                    & (load ? (load_lines == '0) : (unread_none & ~granted & request_kept & ~|slot_full_kept));
  assign read_line_next = load ? load_start : (granted ? read_line + 1'b1 : read_line);

  // Judge the next standing
  // A token that reads ahead is first on a tile once it holds the tile, or once it is second there and the holder
  // finishes.
  logic first_kept;

  always_comb begin
    first_kept = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      if (mask[t]) begin
        first_kept &= (holder_valid[t] & (holder_token[t] == token))
                    | (finish_tiles[t] & second_valid[t] & (second_token[t] == token));
      end
    end
  end

  // Place the next word to send
  logic send_slot_next;
  logic second_word_next;

  assign send_slot_next = load ? load_start[0] : (send_slot ^ line_done);
  assign second_word_next = ~load & (second_word ^ send);

  // Step the rank
  logic [TOKEN_BITS-1:0] rank_less;

  assign rank_less = rank - 1'b1;

  // Gate the channel state
  logic control_clk;

  clock_gate u_gate_control (
    .clk        (clk),
    .enable     (valid | load_possible | ~rst_n | gate_force),
    .test_enable(t_scan_en),
    .gated_clk  (control_clk)
  );

  // Advance the flags
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first <= 1'b0;
      flight_at <= '0;
      slot_full <= '0;
      second_word <= 1'b0;
      read_request <= '0;
      read_fresh <= 1'b0;
      added <= 1'b0;
      closing <= 1'b0;
    end else begin
      valid <= load | (valid & ~done);
      first <= load ? load_first : (first | first_kept);
      flight_at <= load ? '0 : read_grant;
      slot_full <= load ? '0 : slot_full_kept;
      second_word <= second_word_next;
      for (int p = 0; p < PAIRS; p++) begin
        read_request[p] <= request_next & (read_line_next[PAIR_BITS-1:0] == PAIR_BITS'(p));
      end
      read_fresh <= fresh_next;
      added <= accept_added & owns_open;
      closing <= accept_closing & owns_open;
    end
  end

  // Advance the token and its lines
  always_ff @(posedge control_clk) begin
    token <= token_next;
    if (load) begin
      rank <= rank_step ? load_rank_less : load_rank;
    end else if (rank_step) begin
      rank <= rank_less;
    end
    mask <= load ? load_mask : mask;
    closed <= (load ? load_closed : closed) | line_closing;
    unread <= unread_next;
    unread_none <= none_next;
    unread_one <= one_next;
    read_line <= read_line_next;
    if (load) begin
      send_line <= load_start;
    end else if (line_done) begin
      send_line <= send_line + 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      word_select[k] <= {send_slot_next, second_word_next} == 2'(k);
    end
  end

  // Fill the slots
  // The slot gates open only on an arrival and are left out of the gate override, because the gate is the slots' only hold.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                       slot_clk;
    logic [1:0][WORD_BITS-1:0]  line_q;

    clock_gate u_gate_slot (
      .clk        (clk),
      .enable     (slot_arriving[s]),
      .test_enable(t_scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line_q <= arriving[s];
    end

    assign slot_data[s] = line_q;
  end

endmodule
