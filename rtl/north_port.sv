// North port

module north_port
  import buffet_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         t_scan_en,
  input  logic                         gate_force,
  input  logic                         bist_enable,

  // Reset copy for the rest of the top and the tiles
  output logic                         copy_rst_n,

  // Producer
  input  logic                         n_fill_valid,
  output logic                         n_fill_ready,
  input  logic [BEAT_BITS-1:0]         n_fill_data,
  input  logic [TILES-1:0]             n_fill_mask,
  input  logic                         n_fill_last,
  output logic                         n_credit_valid,
  output logic [2:0]                   n_credit_lines,
  output logic [2:0]                   n_credit_tokens,

  // North port register
  output logic                         beat_valid,
  output logic                         beat_first,
  output logic                         beat_last,
  output logic                         beat_stored,
  output logic [TILES-1:0]             beat_mask,
  output logic [LINE_BITS:0]           beat_line,
  output logic [TOKEN_BITS-1:0]        beat_token,
  output logic [BEAT_BITS-1:0]         beat_data,
  output logic [PAIRS-1:0]             write_pair,
  output logic [ROW_BITS-1:0]          write_row,
  output logic [LINE_BITS:0]           write_line,

  // Beat being accepted, for the channels
  output logic                         accept_added,
  output logic                         accept_closing,

  // Token table
  input  logic [TOKEN_BITS-1:0]        tail_next,
  input  logic [LINE_BITS:0]           retire_line,
  input  logic [1:0]                   retire_lines,
  input  logic                         retire_token,

  // Status
  output logic [LINE_BITS:0]           lines_in_use,
  output logic [TOKEN_BITS:0]          tokens_in_use,
  output logic [3:0]                   error_set
);

  localparam int PAIR_BITS = $clog2(PAIRS);

  // Stream state
  logic                   ready;
  logic                   bist_seen;
  logic                   expect_first;
  logic                   dropping;
  logic [TILES-1:0]       token_mask;
  logic                   accepted;
  logic [TOKEN_BITS:0]    tokens_held;

  // Register the reset copy
  // Only this port's logic and the register port's core side run on the synchronizer output, so the ready's reset
  // term stays off the net that resets the rest of the top. That logic follows one cycle later, when the ready is
  // already low. The tiles take it through a copy register beside each tile and two more inside, so their own
  // reset follows three cycles after the copy.
  always_ff @(posedge clk) begin
    copy_rst_n <= rst_n;
  end

  // Accept a beat
  logic accept;

  assign n_fill_ready = ready & rst_n;
  assign accept = n_fill_valid & n_fill_ready;

  // Place the next line
  // The line counter advances in the cycle after a beat is stored, so no sum waits on the late port signals. The
  // register's successor is held beside it.
  logic [LINE_BITS:0] beat_line_plus;
  logic               lines_held;

  assign write_line = beat_stored ? beat_line_plus : beat_line;
  assign lines_held = write_line != retire_line;

  // Mark the opening beat
  // Tokens are counted once their first beat reaches the north port register.
  logic opening;

  assign opening = beat_valid & beat_first;

  // Judge the beat
  // Only registered state and a few gates lie behind the port, because the network leaves less than half a cycle.
  // The mask judges only a token's first beat, so the channels' flags for a later beat wait on the valid and the last
  // flag alone, and each pair's write on the valid and the drop, each at the last gate.
  logic tokens_full;
  logic lines_full;
  logic mask_zero;
  logic token_drop;
  logic keep;
  logic store;
  logic later_open;
  logic added_open;
  logic [PAIRS-1:0] pair_open;

  assign tokens_full = (tokens_held == (TOKEN_BITS + 1)'(TOKENS))
                     | (opening & (tokens_held == (TOKEN_BITS + 1)'(TOKENS - 1)));
  assign lines_full = (write_line ^ retire_line) == (LINE_BITS + 1)'(L2_LINES);
  assign mask_zero = ~|n_fill_mask;
  assign token_drop = expect_first ? (tokens_full | mask_zero) : dropping;
  assign keep = accept & ~token_drop;
  assign store = keep & ~lines_full;
  assign later_open = n_fill_ready & ~expect_first & ~dropping;
  assign added_open = later_open & ~lines_full;
  assign accept_added = n_fill_valid & added_open;
  assign accept_closing = (n_fill_valid & n_fill_last) & later_open;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_open[p] = n_fill_ready & ~lines_full & (write_line[PAIR_BITS-1:0] == PAIR_BITS'(p));
    end
  end

  // Gate the north port register
  logic beat_clk;

  clock_gate u_gate_beat (
    .clk        (clk),
    .enable     (n_fill_valid | accepted | ~rst_n | gate_force),
    .test_enable(t_scan_en),
    .gated_clk  (beat_clk)
  );

  // Capture the beat with its pair, row and token
  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      beat_valid <= 1'b0;
      beat_stored <= 1'b0;
      beat_line <= '0;
      beat_line_plus <= (LINE_BITS + 1)'(1);
      write_pair <= '0;
      error_set <= '0;
    end else begin
      accepted <= accept;
      beat_valid <= keep;
      beat_stored <= store;
      beat_line <= write_line;
      beat_line_plus <= write_line + 1'b1;
      for (int p = 0; p < PAIRS; p++) begin
        write_pair[p] <= (n_fill_valid & ~token_drop) & pair_open[p];
      end
      error_set[0] <= keep & lines_full;
      error_set[1] <= accept & expect_first & tokens_full;
      error_set[2] <= accept & expect_first & mask_zero;
      error_set[3] <= keep & ~expect_first & (n_fill_mask != token_mask);
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_first <= expect_first;
    beat_last <= n_fill_last;
    beat_mask <= n_fill_mask;
    beat_token <= expect_first ? tail_next : tail_next - 1'b1;
    beat_data <= n_fill_data;
    write_row <= write_line[LINE_BITS-1:PAIR_BITS];
  end

  // Gate the token framing
  // Its gate takes the port's valid alone, because the valid arrives late from the network.
  logic frame_clk;

  clock_gate u_gate_frame (
    .clk        (clk),
    .enable     (n_fill_valid | ~rst_n | gate_force),
    .test_enable(t_scan_en),
    .gated_clk  (frame_clk)
  );

  // Follow the token framing
  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      dropping <= 1'b0;
    end else begin
      if (accept) begin
        expect_first <= n_fill_last;
      end
      if (accept & expect_first) begin
        dropping <= token_drop;
      end
    end
  end

  // Keep the token's first mask
  always_ff @(posedge frame_clk) begin
    if (accept & expect_first) begin
      token_mask <= n_fill_mask;
    end
  end

  // Gate the stream state
  logic stream_clk;

  clock_gate u_gate_stream (
    .clk        (clk),
    .enable     ((|tokens_held) | opening | lines_held | n_credit_valid | ~ready | bist_enable | ~rst_n | gate_force),
    .test_enable(t_scan_en),
    .gated_clk  (stream_clk)
  );

  // Track the stream and return credits
  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      bist_seen <= 1'b0;
      tokens_held <= '0;
      n_credit_valid <= 1'b0;
      n_credit_lines <= '0;
      n_credit_tokens <= '0;
    end else begin
      ready <= ~bist_enable & ~bist_seen;
      bist_seen <= bist_seen | bist_enable;
      tokens_held <= tokens_held + (TOKEN_BITS + 1)'(opening) - (TOKEN_BITS + 1)'(retire_token);
      n_credit_valid <= (|retire_lines) | retire_token;
      n_credit_lines <= 3'(retire_lines);
      n_credit_tokens <= 3'(retire_token);
    end
  end

  // Count the lines and tokens in use
  // The status counts are registered, a cycle late, because the register file reads them at the far end of the strip.
  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      lines_in_use <= '0;
      tokens_in_use <= '0;
    end else begin
      lines_in_use <= write_line - retire_line;
      tokens_in_use <= tokens_held + (TOKEN_BITS + 1)'(opening);
    end
  end

endmodule
