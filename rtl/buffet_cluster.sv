// Buffet cluster top

module buffet_cluster
  import buffet_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,

  // North network port
  input  logic                     n_fill_valid,
  output logic                     n_fill_ready,
  input  logic [BEAT_BITS-1:0]     n_fill_data,
  input  logic [TILES-1:0]         n_fill_mask,
  input  logic                     n_fill_last,
  output logic                     n_credit_valid,
  output logic [2:0]               n_credit_lines,
  output logic [2:0]               n_credit_tokens,

  // South port of tile 0
  input  logic                     s0_rd0_valid,
  output logic                     s0_rd0_ready,
  input  logic [OFFSET_BITS-1:0]   s0_rd0_offset,
  output logic [WORD_BITS-1:0]     s0_rd0_data,
  output logic                     s0_rd0_data_valid,
  input  logic                     s0_rd1_valid,
  output logic                     s0_rd1_ready,
  input  logic [OFFSET_BITS-1:0]   s0_rd1_offset,
  output logic [WORD_BITS-1:0]     s0_rd1_data,
  output logic                     s0_rd1_data_valid,
  input  logic                     s0_up_valid,
  output logic                     s0_up_ready,
  input  logic [OFFSET_BITS-1:0]   s0_up_offset,
  input  logic [WORD_BITS-1:0]     s0_up_data,
  input  logic                     s0_shrink_valid,
  output logic                     s0_shrink_ready,
  input  logic [COUNT_BITS-1:0]    s0_shrink_count,

  // South port of tile 1
  input  logic                     s1_rd0_valid,
  output logic                     s1_rd0_ready,
  input  logic [OFFSET_BITS-1:0]   s1_rd0_offset,
  output logic [WORD_BITS-1:0]     s1_rd0_data,
  output logic                     s1_rd0_data_valid,
  input  logic                     s1_rd1_valid,
  output logic                     s1_rd1_ready,
  input  logic [OFFSET_BITS-1:0]   s1_rd1_offset,
  output logic [WORD_BITS-1:0]     s1_rd1_data,
  output logic                     s1_rd1_data_valid,
  input  logic                     s1_up_valid,
  output logic                     s1_up_ready,
  input  logic [OFFSET_BITS-1:0]   s1_up_offset,
  input  logic [WORD_BITS-1:0]     s1_up_data,
  input  logic                     s1_shrink_valid,
  output logic                     s1_shrink_ready,
  input  logic [COUNT_BITS-1:0]    s1_shrink_count,

  // South port of tile 2
  input  logic                     s2_rd0_valid,
  output logic                     s2_rd0_ready,
  input  logic [OFFSET_BITS-1:0]   s2_rd0_offset,
  output logic [WORD_BITS-1:0]     s2_rd0_data,
  output logic                     s2_rd0_data_valid,
  input  logic                     s2_rd1_valid,
  output logic                     s2_rd1_ready,
  input  logic [OFFSET_BITS-1:0]   s2_rd1_offset,
  output logic [WORD_BITS-1:0]     s2_rd1_data,
  output logic                     s2_rd1_data_valid,
  input  logic                     s2_up_valid,
  output logic                     s2_up_ready,
  input  logic [OFFSET_BITS-1:0]   s2_up_offset,
  input  logic [WORD_BITS-1:0]     s2_up_data,
  input  logic                     s2_shrink_valid,
  output logic                     s2_shrink_ready,
  input  logic [COUNT_BITS-1:0]    s2_shrink_count,

  // South port of tile 3
  input  logic                     s3_rd0_valid,
  output logic                     s3_rd0_ready,
  input  logic [OFFSET_BITS-1:0]   s3_rd0_offset,
  output logic [WORD_BITS-1:0]     s3_rd0_data,
  output logic                     s3_rd0_data_valid,
  input  logic                     s3_rd1_valid,
  output logic                     s3_rd1_ready,
  input  logic [OFFSET_BITS-1:0]   s3_rd1_offset,
  output logic [WORD_BITS-1:0]     s3_rd1_data,
  output logic                     s3_rd1_data_valid,
  input  logic                     s3_up_valid,
  output logic                     s3_up_ready,
  input  logic [OFFSET_BITS-1:0]   s3_up_offset,
  input  logic [WORD_BITS-1:0]     s3_up_data,
  input  logic                     s3_shrink_valid,
  output logic                     s3_shrink_ready,
  input  logic [COUNT_BITS-1:0]    s3_shrink_count,

  // South port of tile 4
  input  logic                     s4_rd0_valid,
  output logic                     s4_rd0_ready,
  input  logic [OFFSET_BITS-1:0]   s4_rd0_offset,
  output logic [WORD_BITS-1:0]     s4_rd0_data,
  output logic                     s4_rd0_data_valid,
  input  logic                     s4_rd1_valid,
  output logic                     s4_rd1_ready,
  input  logic [OFFSET_BITS-1:0]   s4_rd1_offset,
  output logic [WORD_BITS-1:0]     s4_rd1_data,
  output logic                     s4_rd1_data_valid,
  input  logic                     s4_up_valid,
  output logic                     s4_up_ready,
  input  logic [OFFSET_BITS-1:0]   s4_up_offset,
  input  logic [WORD_BITS-1:0]     s4_up_data,
  input  logic                     s4_shrink_valid,
  output logic                     s4_shrink_ready,
  input  logic [COUNT_BITS-1:0]    s4_shrink_count,

  // South port of tile 5
  input  logic                     s5_rd0_valid,
  output logic                     s5_rd0_ready,
  input  logic [OFFSET_BITS-1:0]   s5_rd0_offset,
  output logic [WORD_BITS-1:0]     s5_rd0_data,
  output logic                     s5_rd0_data_valid,
  input  logic                     s5_rd1_valid,
  output logic                     s5_rd1_ready,
  input  logic [OFFSET_BITS-1:0]   s5_rd1_offset,
  output logic [WORD_BITS-1:0]     s5_rd1_data,
  output logic                     s5_rd1_data_valid,
  input  logic                     s5_up_valid,
  output logic                     s5_up_ready,
  input  logic [OFFSET_BITS-1:0]   s5_up_offset,
  input  logic [WORD_BITS-1:0]     s5_up_data,
  input  logic                     s5_shrink_valid,
  output logic                     s5_shrink_ready,
  input  logic [COUNT_BITS-1:0]    s5_shrink_count,

  // South port of tile 6
  input  logic                     s6_rd0_valid,
  output logic                     s6_rd0_ready,
  input  logic [OFFSET_BITS-1:0]   s6_rd0_offset,
  output logic [WORD_BITS-1:0]     s6_rd0_data,
  output logic                     s6_rd0_data_valid,
  input  logic                     s6_rd1_valid,
  output logic                     s6_rd1_ready,
  input  logic [OFFSET_BITS-1:0]   s6_rd1_offset,
  output logic [WORD_BITS-1:0]     s6_rd1_data,
  output logic                     s6_rd1_data_valid,
  input  logic                     s6_up_valid,
  output logic                     s6_up_ready,
  input  logic [OFFSET_BITS-1:0]   s6_up_offset,
  input  logic [WORD_BITS-1:0]     s6_up_data,
  input  logic                     s6_shrink_valid,
  output logic                     s6_shrink_ready,
  input  logic [COUNT_BITS-1:0]    s6_shrink_count,

  // South port of tile 7
  input  logic                     s7_rd0_valid,
  output logic                     s7_rd0_ready,
  input  logic [OFFSET_BITS-1:0]   s7_rd0_offset,
  output logic [WORD_BITS-1:0]     s7_rd0_data,
  output logic                     s7_rd0_data_valid,
  input  logic                     s7_rd1_valid,
  output logic                     s7_rd1_ready,
  input  logic [OFFSET_BITS-1:0]   s7_rd1_offset,
  output logic [WORD_BITS-1:0]     s7_rd1_data,
  output logic                     s7_rd1_data_valid,
  input  logic                     s7_up_valid,
  output logic                     s7_up_ready,
  input  logic [OFFSET_BITS-1:0]   s7_up_offset,
  input  logic [WORD_BITS-1:0]     s7_up_data,
  input  logic                     s7_shrink_valid,
  output logic                     s7_shrink_ready,
  input  logic [COUNT_BITS-1:0]    s7_shrink_count,

  // West register port
  input  logic                     w_req,
  output logic                     w_ack,
  input  logic                     w_write,
  input  logic [REG_ADDR_BITS-1:0] w_addr,
  input  logic [REG_DATA_BITS-1:0] w_wdata,
  output logic [REG_DATA_BITS-1:0] w_rdata,

  // Test
  input  logic                     t_scan_en,
  input  logic                     t_bist_en,
  // verilator lint_off UNUSEDSIGNAL
  // The scan stage stitches the top's own chains, so the RTL leaves their inputs open.
  input  logic [SCAN_CHAINS-1:0]   t_scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]   t_scan_out,
  output logic                     t_bist_done,
  output logic                     t_bist_fail
);

  // Resets
  logic core_rst_n;
  logic register_rst_n;
  logic copy_rst_n;

  // Registers
  logic [8:0]                           gate_force;
  logic [TILES-1:0][COUNT_BITS-1:0]     window_request;
  logic [TILES-1:0]                     window_load;
  logic [TILES-1:0][COUNT_BITS-1:0]     window_active;
  logic [LINE_BITS:0]                   lines_in_use;
  logic [TOKEN_BITS:0]                  tokens_in_use;
  logic [3:0]                           north_error;
  logic                                 access_valid;
  logic                                 access_write;
  logic [REG_ADDR_BITS-1:0]             access_addr;
  logic [REG_DATA_BITS-1:0]             access_wdata;
  logic [REG_DATA_BITS-1:0]             access_rdata;

  // North port register
  logic                                 beat_valid;
  logic                                 beat_first;
  logic                                 beat_last;
  logic                                 beat_stored;
  logic [TILES-1:0]                     beat_mask;
  logic [LINE_BITS:0]                   beat_line;
  logic [1:0][WORD_BITS-1:0]            beat_data;
  logic [PAIRS-1:0]                     write_pair;
  logic [ROW_BITS-1:0]                  write_row;
  logic [LINE_BITS:0]                   write_line;

  // Token table
  logic [TOKEN_BITS-1:0]                beat_token;
  logic [TOKEN_BITS-1:0]                tail_next;
  logic [TOKEN_BITS-1:0]                open_token;
  logic                                 accept_added;
  logic                                 accept_closing;
  logic                                 new_first;
  logic                                 new_first_next;
  logic [TOKEN_BITS-1:0]                new_rank;
  logic                                 readahead_free;
  logic                                 waiting_any;
  logic                                 candidate_valid;
  logic                                 candidate_first;
  logic                                 candidate_first_next;
  logic [TOKEN_BITS-1:0]                candidate_token;
  logic [TOKEN_BITS-1:0]                candidate_rank;
  logic [TILES-1:0]                     candidate_mask;
  logic [LINE_BITS:0]                   candidate_start;
  logic [LINE_BITS:0]                   candidate_lines;
  logic                                 candidate_closed;
  logic                                 allocate_new;
  logic                                 allocate_candidate;
  logic [TILES-1:0]                     holder_valid;
  logic [TILES-1:0][TOKEN_BITS-1:0]     holder_token;
  logic [TILES-1:0]                     second_valid;
  logic [TILES-1:0][TOKEN_BITS-1:0]     second_token;
  logic [LINE_BITS:0]                   retire_line;
  logic [1:0]                           retire_lines;
  logic                                 retire_token;

  // Channels
  logic [CHANNELS-1:0]                  channel_load;
  logic [TOKEN_BITS-1:0]                load_token;
  logic [CHANNELS-1:0]                  channel_valid;
  logic [CHANNELS-1:0][TOKEN_BITS-1:0]  channel_token;
  logic [CHANNELS-1:0][LINE_BITS:0]     channel_line;
  logic [CHANNELS-1:0]                  channel_line_done;
  logic [CHANNELS-1:0]                  channel_done;
  logic [TILES-1:0]                     finish_tiles;

  // L2 and BIST
  logic                                 bist_enable;
  logic                                 bist_active;
  logic [BANKS-1:0]                     bist_bank_enable;
  logic [BANKS-1:0]                     bist_bank_write;
  logic [ROW_BITS-1:0]                  bist_row;
  logic [WORD_BITS-1:0]                 bist_write_data;
  logic [BANKS-1:0]                     bist_fail_banks;
  logic [PAIRS-1:0]                     pair_enable;
  logic [PAIRS-1:0][ROW_BITS-1:0]       pair_row;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_data;

  // Tiles
  logic [TILES-1:0]                     tile_rst_n;
  logic [TILES-1:0]                     fill_valid;
  logic [TILES-1:0][WORD_BITS-1:0]      fill_data;
  logic [TILES-1:0]                     wake;
  logic [TILES-1:0]                     credit_valid;
  logic [TILES-1:0][COUNT_BITS-1:0]     credit_count;
  logic [TILES-1:0][COUNT_BITS-1:0]     occupancy;
  logic [TILES-1:0]                     error_shrink;
  logic [TILES-1:0]                     error_offset;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_register_reset (
    .clk        (reg_clk),
    .async_rst_n(reg_rst_n),
    .sync_rst_n (register_rst_n)
  );

  // North port
  north_port u_north_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .t_scan_en      (t_scan_en),
    .gate_force     (gate_force[8]),
    .bist_enable    (bist_enable),
    .copy_rst_n     (copy_rst_n),
    .n_fill_valid   (n_fill_valid),
    .n_fill_ready   (n_fill_ready),
    .n_fill_data    (n_fill_data),
    .n_fill_mask    (n_fill_mask),
    .n_fill_last    (n_fill_last),
    .n_credit_valid (n_credit_valid),
    .n_credit_lines (n_credit_lines),
    .n_credit_tokens(n_credit_tokens),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_stored    (beat_stored),
    .beat_mask      (beat_mask),
    .beat_line      (beat_line),
    .beat_token     (beat_token),
    .beat_data      (beat_data),
    .write_pair     (write_pair),
    .write_row      (write_row),
    .write_line     (write_line),
    .accept_added   (accept_added),
    .accept_closing (accept_closing),
    .tail_next      (tail_next),
    .retire_line    (retire_line),
    .retire_lines   (retire_lines),
    .retire_token   (retire_token),
    .lines_in_use   (lines_in_use),
    .tokens_in_use  (tokens_in_use),
    .error_set      (north_error)
  );

  // Token table
  token_table u_token_table (
    .clk               (clk),
    .rst_n             (copy_rst_n),
    .t_scan_en         (t_scan_en),
    .gate_force        (gate_force[8]),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_mask         (beat_mask),
    .beat_line         (beat_line),
    .write_line        (write_line),
    .beat_token        (beat_token),
    .tail_next         (tail_next),
    .open_token        (open_token),
    .new_first         (new_first),
    .new_first_next    (new_first_next),
    .new_rank          (new_rank),
    .readahead_free    (readahead_free),
    .waiting_any       (waiting_any),
    .candidate_valid   (candidate_valid),
    .candidate_first   (candidate_first),
    .candidate_first_next(candidate_first_next),
    .candidate_token   (candidate_token),
    .candidate_rank    (candidate_rank),
    .candidate_mask    (candidate_mask),
    .candidate_start   (candidate_start),
    .candidate_lines   (candidate_lines),
    .candidate_closed  (candidate_closed),
    .allocate_new      (allocate_new),
    .allocate_candidate(allocate_candidate),
    .channel_load      (channel_load),
    .load_token        (load_token),
    .holder_valid      (holder_valid),
    .holder_token      (holder_token),
    .second_valid      (second_valid),
    .second_token      (second_token),
    .channel_valid     (channel_valid),
    .channel_token     (channel_token),
    .channel_line      (channel_line),
    .channel_line_done (channel_line_done),
    .channel_done      (channel_done),
    .finish_tiles      (finish_tiles),
    .retire_line       (retire_line),
    .retire_lines      (retire_lines),
    .retire_token      (retire_token)
  );

  // Distributor
  distributor u_distributor (
    .clk               (clk),
    .rst_n             (copy_rst_n),
    .t_scan_en         (t_scan_en),
    .gate_force        (gate_force[8]),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_stored       (beat_stored),
    .beat_mask         (beat_mask),
    .beat_line         (beat_line),
    .accept_added      (accept_added),
    .accept_closing    (accept_closing),
    .write_pair        (write_pair),
    .write_row         (write_row),
    .beat_token        (beat_token),
    .open_token        (open_token),
    .new_first         (new_first),
    .new_first_next    (new_first_next),
    .new_rank          (new_rank),
    .waiting_any       (waiting_any),
    .candidate_valid   (candidate_valid),
    .candidate_first   (candidate_first),
    .candidate_first_next(candidate_first_next),
    .candidate_token   (candidate_token),
    .candidate_rank    (candidate_rank),
    .candidate_mask    (candidate_mask),
    .candidate_start   (candidate_start),
    .candidate_lines   (candidate_lines),
    .candidate_closed  (candidate_closed),
    .holder_valid      (holder_valid),
    .holder_token      (holder_token),
    .second_valid      (second_valid),
    .second_token      (second_token),
    .retire_token      (retire_token),
    .readahead_free    (readahead_free),
    .allocate_new      (allocate_new),
    .allocate_candidate(allocate_candidate),
    .channel_load      (channel_load),
    .load_token        (load_token),
    .channel_valid     (channel_valid),
    .channel_token     (channel_token),
    .channel_line      (channel_line),
    .channel_line_done (channel_line_done),
    .channel_done      (channel_done),
    .finish_tiles      (finish_tiles),
    .pair_enable       (pair_enable),
    .pair_row          (pair_row),
    .pair_data         (bank_data),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .wake              (wake),
    .window_active     (window_active),
    .credit_valid      (credit_valid),
    .credit_count      (credit_count),
    .window_load       (window_load),
    .window_request    (window_request)
  );

  // L2 buffer
  l2_buffer u_l2_buffer (
    .clk             (clk),
    .t_bist_en       (t_bist_en),
    .bist_enable     (bist_enable),
    .pair_enable     (pair_enable),
    .pair_write      (write_pair),
    .pair_row        (pair_row),
    .write_data      (beat_data),
    .bank_data       (bank_data),
    .bist_active     (bist_active),
    .bist_bank_enable(bist_bank_enable),
    .bist_bank_write (bist_bank_write),
    .bist_row        (bist_row),
    .bist_write_data (bist_write_data)
  );

  // Memory BIST
  mbist u_mbist (
    .clk        (clk),
    .rst_n      (copy_rst_n),
    .t_scan_en  (t_scan_en),
    .bist_enable(bist_enable),
    .active     (bist_active),
    .sram_ce    (bist_bank_enable),
    .sram_we    (bist_bank_write),
    .sram_addr  (bist_row),
    .sram_wdata (bist_write_data),
    .sram_rdata (bank_data),
    .done       (t_bist_done),
    .fail       (t_bist_fail),
    .fail_banks (bist_fail_banks)
  );

  // Register port and file
  register_port u_register_port (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (register_rst_n),
    .t_scan_en   (t_scan_en),
    .w_req       (w_req),
    .w_ack       (w_ack),
    .w_write     (w_write),
    .w_addr      (w_addr),
    .w_wdata     (w_wdata),
    .w_rdata     (w_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  register_file u_register_file (
    .clk            (clk),
    .rst_n          (copy_rst_n),
    .t_scan_en      (t_scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .window_request (window_request),
    .window_load    (window_load),
    .window_active  (window_active),
    .gate_force     (gate_force),
    .lines_in_use   (lines_in_use),
    .tokens_in_use  (tokens_in_use),
    .occupancy      (occupancy),
    .error_set      ({1'b0, error_offset, error_shrink, 4'b0, north_error}),
    .bist_done      (t_bist_done),
    .bist_fail      (t_bist_fail),
    .bist_fail_banks(bist_fail_banks)
  );

  // Copy the reset beside each tile
  // Each copy drives only its tile's rst_n, so it is placed at that pin and the long wire across the strip ends in the
  // top. The keep attribute stops synthesis from merging the eight copies back into one register.
  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[t] <= copy_rst_n;
    end
  end

  // Tiles, each on its own scan chain

  buffet_tile u_tile_0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .x_fill_valid    (fill_valid[0]),
    .x_fill_data     (fill_data[0]),
    .x_wake          (wake[0]),
    .x_window        (window_active[0]),
    .x_gate_force    (gate_force[0]),
    .x_credit_valid  (credit_valid[0]),
    .x_credit_count  (credit_count[0]),
    .x_occupancy     (occupancy[0]),
    .x_error_shrink  (error_shrink[0]),
    .x_error_offset  (error_offset[0]),
    .s_rd0_valid     (s0_rd0_valid),
    .s_rd0_ready     (s0_rd0_ready),
    .s_rd0_offset    (s0_rd0_offset),
    .s_rd0_data      (s0_rd0_data),
    .s_rd0_data_valid(s0_rd0_data_valid),
    .s_rd1_valid     (s0_rd1_valid),
    .s_rd1_ready     (s0_rd1_ready),
    .s_rd1_offset    (s0_rd1_offset),
    .s_rd1_data      (s0_rd1_data),
    .s_rd1_data_valid(s0_rd1_data_valid),
    .s_up_valid      (s0_up_valid),
    .s_up_ready      (s0_up_ready),
    .s_up_offset     (s0_up_offset),
    .s_up_data       (s0_up_data),
    .s_shrink_valid  (s0_shrink_valid),
    .s_shrink_ready  (s0_shrink_ready),
    .s_shrink_count  (s0_shrink_count),
    .t_scan_en       (t_scan_en),
    .t_scan_in       (t_scan_in[0]),
    .t_scan_out      (t_scan_out[0])
  );

  buffet_tile u_tile_1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .x_fill_valid    (fill_valid[1]),
    .x_fill_data     (fill_data[1]),
    .x_wake          (wake[1]),
    .x_window        (window_active[1]),
    .x_gate_force    (gate_force[1]),
    .x_credit_valid  (credit_valid[1]),
    .x_credit_count  (credit_count[1]),
    .x_occupancy     (occupancy[1]),
    .x_error_shrink  (error_shrink[1]),
    .x_error_offset  (error_offset[1]),
    .s_rd0_valid     (s1_rd0_valid),
    .s_rd0_ready     (s1_rd0_ready),
    .s_rd0_offset    (s1_rd0_offset),
    .s_rd0_data      (s1_rd0_data),
    .s_rd0_data_valid(s1_rd0_data_valid),
    .s_rd1_valid     (s1_rd1_valid),
    .s_rd1_ready     (s1_rd1_ready),
    .s_rd1_offset    (s1_rd1_offset),
    .s_rd1_data      (s1_rd1_data),
    .s_rd1_data_valid(s1_rd1_data_valid),
    .s_up_valid      (s1_up_valid),
    .s_up_ready      (s1_up_ready),
    .s_up_offset     (s1_up_offset),
    .s_up_data       (s1_up_data),
    .s_shrink_valid  (s1_shrink_valid),
    .s_shrink_ready  (s1_shrink_ready),
    .s_shrink_count  (s1_shrink_count),
    .t_scan_en       (t_scan_en),
    .t_scan_in       (t_scan_in[1]),
    .t_scan_out      (t_scan_out[1])
  );

  buffet_tile u_tile_2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .x_fill_valid    (fill_valid[2]),
    .x_fill_data     (fill_data[2]),
    .x_wake          (wake[2]),
    .x_window        (window_active[2]),
    .x_gate_force    (gate_force[2]),
    .x_credit_valid  (credit_valid[2]),
    .x_credit_count  (credit_count[2]),
    .x_occupancy     (occupancy[2]),
    .x_error_shrink  (error_shrink[2]),
    .x_error_offset  (error_offset[2]),
    .s_rd0_valid     (s2_rd0_valid),
    .s_rd0_ready     (s2_rd0_ready),
    .s_rd0_offset    (s2_rd0_offset),
    .s_rd0_data      (s2_rd0_data),
    .s_rd0_data_valid(s2_rd0_data_valid),
    .s_rd1_valid     (s2_rd1_valid),
    .s_rd1_ready     (s2_rd1_ready),
    .s_rd1_offset    (s2_rd1_offset),
    .s_rd1_data      (s2_rd1_data),
    .s_rd1_data_valid(s2_rd1_data_valid),
    .s_up_valid      (s2_up_valid),
    .s_up_ready      (s2_up_ready),
    .s_up_offset     (s2_up_offset),
    .s_up_data       (s2_up_data),
    .s_shrink_valid  (s2_shrink_valid),
    .s_shrink_ready  (s2_shrink_ready),
    .s_shrink_count  (s2_shrink_count),
    .t_scan_en       (t_scan_en),
    .t_scan_in       (t_scan_in[2]),
    .t_scan_out      (t_scan_out[2])
  );

  buffet_tile u_tile_3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .x_fill_valid    (fill_valid[3]),
    .x_fill_data     (fill_data[3]),
    .x_wake          (wake[3]),
    .x_window        (window_active[3]),
    .x_gate_force    (gate_force[3]),
    .x_credit_valid  (credit_valid[3]),
    .x_credit_count  (credit_count[3]),
    .x_occupancy     (occupancy[3]),
    .x_error_shrink  (error_shrink[3]),
    .x_error_offset  (error_offset[3]),
    .s_rd0_valid     (s3_rd0_valid),
    .s_rd0_ready     (s3_rd0_ready),
    .s_rd0_offset    (s3_rd0_offset),
    .s_rd0_data      (s3_rd0_data),
    .s_rd0_data_valid(s3_rd0_data_valid),
    .s_rd1_valid     (s3_rd1_valid),
    .s_rd1_ready     (s3_rd1_ready),
    .s_rd1_offset    (s3_rd1_offset),
    .s_rd1_data      (s3_rd1_data),
    .s_rd1_data_valid(s3_rd1_data_valid),
    .s_up_valid      (s3_up_valid),
    .s_up_ready      (s3_up_ready),
    .s_up_offset     (s3_up_offset),
    .s_up_data       (s3_up_data),
    .s_shrink_valid  (s3_shrink_valid),
    .s_shrink_ready  (s3_shrink_ready),
    .s_shrink_count  (s3_shrink_count),
    .t_scan_en       (t_scan_en),
    .t_scan_in       (t_scan_in[3]),
    .t_scan_out      (t_scan_out[3])
  );

  buffet_tile u_tile_4 (
    .clk             (clk),
    .rst_n           (tile_rst_n[4]),
    .x_fill_valid    (fill_valid[4]),
    .x_fill_data     (fill_data[4]),
    .x_wake          (wake[4]),
    .x_window        (window_active[4]),
    .x_gate_force    (gate_force[4]),
    .x_credit_valid  (credit_valid[4]),
    .x_credit_count  (credit_count[4]),
    .x_occupancy     (occupancy[4]),
    .x_error_shrink  (error_shrink[4]),
    .x_error_offset  (error_offset[4]),
    .s_rd0_valid     (s4_rd0_valid),
    .s_rd0_ready     (s4_rd0_ready),
    .s_rd0_offset    (s4_rd0_offset),
    .s_rd0_data      (s4_rd0_data),
    .s_rd0_data_valid(s4_rd0_data_valid),
    .s_rd1_valid     (s4_rd1_valid),
    .s_rd1_ready     (s4_rd1_ready),
    .s_rd1_offset    (s4_rd1_offset),
    .s_rd1_data      (s4_rd1_data),
    .s_rd1_data_valid(s4_rd1_data_valid),
    .s_up_valid      (s4_up_valid),
    .s_up_ready      (s4_up_ready),
    .s_up_offset     (s4_up_offset),
    .s_up_data       (s4_up_data),
    .s_shrink_valid  (s4_shrink_valid),
    .s_shrink_ready  (s4_shrink_ready),
    .s_shrink_count  (s4_shrink_count),
    .t_scan_en       (t_scan_en),
    .t_scan_in       (t_scan_in[4]),
    .t_scan_out      (t_scan_out[4])
  );

  buffet_tile u_tile_5 (
    .clk             (clk),
    .rst_n           (tile_rst_n[5]),
    .x_fill_valid    (fill_valid[5]),
    .x_fill_data     (fill_data[5]),
    .x_wake          (wake[5]),
    .x_window        (window_active[5]),
    .x_gate_force    (gate_force[5]),
    .x_credit_valid  (credit_valid[5]),
    .x_credit_count  (credit_count[5]),
    .x_occupancy     (occupancy[5]),
    .x_error_shrink  (error_shrink[5]),
    .x_error_offset  (error_offset[5]),
    .s_rd0_valid     (s5_rd0_valid),
    .s_rd0_ready     (s5_rd0_ready),
    .s_rd0_offset    (s5_rd0_offset),
    .s_rd0_data      (s5_rd0_data),
    .s_rd0_data_valid(s5_rd0_data_valid),
    .s_rd1_valid     (s5_rd1_valid),
    .s_rd1_ready     (s5_rd1_ready),
    .s_rd1_offset    (s5_rd1_offset),
    .s_rd1_data      (s5_rd1_data),
    .s_rd1_data_valid(s5_rd1_data_valid),
    .s_up_valid      (s5_up_valid),
    .s_up_ready      (s5_up_ready),
    .s_up_offset     (s5_up_offset),
    .s_up_data       (s5_up_data),
    .s_shrink_valid  (s5_shrink_valid),
    .s_shrink_ready  (s5_shrink_ready),
    .s_shrink_count  (s5_shrink_count),
    .t_scan_en       (t_scan_en),
    .t_scan_in       (t_scan_in[5]),
    .t_scan_out      (t_scan_out[5])
  );

  buffet_tile u_tile_6 (
    .clk             (clk),
    .rst_n           (tile_rst_n[6]),
    .x_fill_valid    (fill_valid[6]),
    .x_fill_data     (fill_data[6]),
    .x_wake          (wake[6]),
    .x_window        (window_active[6]),
    .x_gate_force    (gate_force[6]),
    .x_credit_valid  (credit_valid[6]),
    .x_credit_count  (credit_count[6]),
    .x_occupancy     (occupancy[6]),
    .x_error_shrink  (error_shrink[6]),
    .x_error_offset  (error_offset[6]),
    .s_rd0_valid     (s6_rd0_valid),
    .s_rd0_ready     (s6_rd0_ready),
    .s_rd0_offset    (s6_rd0_offset),
    .s_rd0_data      (s6_rd0_data),
    .s_rd0_data_valid(s6_rd0_data_valid),
    .s_rd1_valid     (s6_rd1_valid),
    .s_rd1_ready     (s6_rd1_ready),
    .s_rd1_offset    (s6_rd1_offset),
    .s_rd1_data      (s6_rd1_data),
    .s_rd1_data_valid(s6_rd1_data_valid),
    .s_up_valid      (s6_up_valid),
    .s_up_ready      (s6_up_ready),
    .s_up_offset     (s6_up_offset),
    .s_up_data       (s6_up_data),
    .s_shrink_valid  (s6_shrink_valid),
    .s_shrink_ready  (s6_shrink_ready),
    .s_shrink_count  (s6_shrink_count),
    .t_scan_en       (t_scan_en),
    .t_scan_in       (t_scan_in[6]),
    .t_scan_out      (t_scan_out[6])
  );

  buffet_tile u_tile_7 (
    .clk             (clk),
    .rst_n           (tile_rst_n[7]),
    .x_fill_valid    (fill_valid[7]),
    .x_fill_data     (fill_data[7]),
    .x_wake          (wake[7]),
    .x_window        (window_active[7]),
    .x_gate_force    (gate_force[7]),
    .x_credit_valid  (credit_valid[7]),
    .x_credit_count  (credit_count[7]),
    .x_occupancy     (occupancy[7]),
    .x_error_shrink  (error_shrink[7]),
    .x_error_offset  (error_offset[7]),
    .s_rd0_valid     (s7_rd0_valid),
    .s_rd0_ready     (s7_rd0_ready),
    .s_rd0_offset    (s7_rd0_offset),
    .s_rd0_data      (s7_rd0_data),
    .s_rd0_data_valid(s7_rd0_data_valid),
    .s_rd1_valid     (s7_rd1_valid),
    .s_rd1_ready     (s7_rd1_ready),
    .s_rd1_offset    (s7_rd1_offset),
    .s_rd1_data      (s7_rd1_data),
    .s_rd1_data_valid(s7_rd1_data_valid),
    .s_up_valid      (s7_up_valid),
    .s_up_ready      (s7_up_ready),
    .s_up_offset     (s7_up_offset),
    .s_up_data       (s7_up_data),
    .s_shrink_valid  (s7_shrink_valid),
    .s_shrink_ready  (s7_shrink_ready),
    .s_shrink_count  (s7_shrink_count),
    .t_scan_en       (t_scan_en),
    .t_scan_in       (t_scan_in[7]),
    .t_scan_out      (t_scan_out[7])
  );

  // Tie the top's own chain outputs until the scan stage stitches them
  assign t_scan_out[SCAN_CHAINS-1:TILES] = '0;

endmodule
