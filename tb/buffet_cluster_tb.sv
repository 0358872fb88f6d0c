// Buffet cluster testbench

module buffet_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import buffet_pkg::*;
  import buffet_model::*;

  // Consumer behaviour of a tile
  typedef enum int {
    MODE_MANUAL,
    MODE_STREAM,
    MODE_FULL,
    MODE_RANDOM,
    MODE_DRAIN
  } tile_mode_t;

  // Producer behaviour
  typedef enum int {
    PRODUCER_QUEUE,
    PRODUCER_WORKLOAD,
    PRODUCER_RANDOM
  } producer_mode_t;

  // One queued south request
  typedef struct {
    bit by_word;
    int target;
    longint unsigned data;
    int not_before;
    int due;
  } request_t;

  // One queued beat
  typedef struct {
    logic [BEAT_BITS-1:0] data;
    bit [TILES-1:0] mask;
    bit last;
    bit measure;
    bit force_send;
  } beat_t;

  // Masks of the two tokens of a workload pair
  typedef bit [TILES-1:0] workload_pair_t[2];

  localparam int OFFSET_LIMIT = 1 << OFFSET_BITS;
  localparam int COUNT_LIMIT = (1 << COUNT_BITS) - 1;
  localparam int BIST_CYCLES = 10 * ROWS;
  localparam int CHAIN_TOKENS = 8;

  // Clocks and resets
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // North port
  logic n_fill_valid = 0;
  logic n_fill_ready;
  logic [BEAT_BITS-1:0] n_fill_data = '0;
  logic [TILES-1:0] n_fill_mask = '0;
  logic n_fill_last = 0;
  logic n_credit_valid;
  logic [2:0] n_credit_lines;
  logic [2:0] n_credit_tokens;

  // South ports
  logic read_valid [TILES][2];
  logic read_ready [TILES][2];
  logic [OFFSET_BITS-1:0] read_offset [TILES][2];
  logic [WORD_BITS-1:0] read_data [TILES][2];
  logic read_data_valid [TILES][2];
  logic update_valid [TILES];
  logic update_ready [TILES];
  logic [OFFSET_BITS-1:0] update_offset [TILES];
  logic [WORD_BITS-1:0] update_data [TILES];
  logic shrink_valid [TILES];
  logic shrink_ready [TILES];
  logic [COUNT_BITS-1:0] shrink_count [TILES];

  // Register port
  logic w_req = 0;
  logic w_ack;
  logic w_write = 0;
  logic [3:0] w_addr = '0;
  logic [31:0] w_wdata = '0;
  logic [31:0] w_rdata;

  // Test pins
  logic t_scan_en = 0;
  logic t_bist_en = 0;
  logic [SCAN_CHAINS-1:0] t_scan_in = '0;
  logic [SCAN_CHAINS-1:0] t_scan_out;
  logic t_bist_done;
  logic t_bist_fail;

  buffet_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .n_fill_valid(n_fill_valid),
    .n_fill_ready(n_fill_ready),
    .n_fill_data(n_fill_data),
    .n_fill_mask(n_fill_mask),
    .n_fill_last(n_fill_last),
    .n_credit_valid(n_credit_valid),
    .n_credit_lines(n_credit_lines),
    .n_credit_tokens(n_credit_tokens),
    .s0_rd0_valid(read_valid[0][0]),
    .s0_rd0_ready(read_ready[0][0]),
    .s0_rd0_offset(read_offset[0][0]),
    .s0_rd0_data(read_data[0][0]),
    .s0_rd0_data_valid(read_data_valid[0][0]),
    .s0_rd1_valid(read_valid[0][1]),
    .s0_rd1_ready(read_ready[0][1]),
    .s0_rd1_offset(read_offset[0][1]),
    .s0_rd1_data(read_data[0][1]),
    .s0_rd1_data_valid(read_data_valid[0][1]),
    .s0_up_valid(update_valid[0]),
    .s0_up_ready(update_ready[0]),
    .s0_up_offset(update_offset[0]),
    .s0_up_data(update_data[0]),
    .s0_shrink_valid(shrink_valid[0]),
    .s0_shrink_ready(shrink_ready[0]),
    .s0_shrink_count(shrink_count[0]),
    .s1_rd0_valid(read_valid[1][0]),
    .s1_rd0_ready(read_ready[1][0]),
    .s1_rd0_offset(read_offset[1][0]),
    .s1_rd0_data(read_data[1][0]),
    .s1_rd0_data_valid(read_data_valid[1][0]),
    .s1_rd1_valid(read_valid[1][1]),
    .s1_rd1_ready(read_ready[1][1]),
    .s1_rd1_offset(read_offset[1][1]),
    .s1_rd1_data(read_data[1][1]),
    .s1_rd1_data_valid(read_data_valid[1][1]),
    .s1_up_valid(update_valid[1]),
    .s1_up_ready(update_ready[1]),
    .s1_up_offset(update_offset[1]),
    .s1_up_data(update_data[1]),
    .s1_shrink_valid(shrink_valid[1]),
    .s1_shrink_ready(shrink_ready[1]),
    .s1_shrink_count(shrink_count[1]),
    .s2_rd0_valid(read_valid[2][0]),
    .s2_rd0_ready(read_ready[2][0]),
    .s2_rd0_offset(read_offset[2][0]),
    .s2_rd0_data(read_data[2][0]),
    .s2_rd0_data_valid(read_data_valid[2][0]),
    .s2_rd1_valid(read_valid[2][1]),
    .s2_rd1_ready(read_ready[2][1]),
    .s2_rd1_offset(read_offset[2][1]),
    .s2_rd1_data(read_data[2][1]),
    .s2_rd1_data_valid(read_data_valid[2][1]),
    .s2_up_valid(update_valid[2]),
    .s2_up_ready(update_ready[2]),
    .s2_up_offset(update_offset[2]),
    .s2_up_data(update_data[2]),
    .s2_shrink_valid(shrink_valid[2]),
    .s2_shrink_ready(shrink_ready[2]),
    .s2_shrink_count(shrink_count[2]),
    .s3_rd0_valid(read_valid[3][0]),
    .s3_rd0_ready(read_ready[3][0]),
    .s3_rd0_offset(read_offset[3][0]),
    .s3_rd0_data(read_data[3][0]),
    .s3_rd0_data_valid(read_data_valid[3][0]),
    .s3_rd1_valid(read_valid[3][1]),
    .s3_rd1_ready(read_ready[3][1]),
    .s3_rd1_offset(read_offset[3][1]),
    .s3_rd1_data(read_data[3][1]),
    .s3_rd1_data_valid(read_data_valid[3][1]),
    .s3_up_valid(update_valid[3]),
    .s3_up_ready(update_ready[3]),
    .s3_up_offset(update_offset[3]),
    .s3_up_data(update_data[3]),
    .s3_shrink_valid(shrink_valid[3]),
    .s3_shrink_ready(shrink_ready[3]),
    .s3_shrink_count(shrink_count[3]),
    .s4_rd0_valid(read_valid[4][0]),
    .s4_rd0_ready(read_ready[4][0]),
    .s4_rd0_offset(read_offset[4][0]),
    .s4_rd0_data(read_data[4][0]),
    .s4_rd0_data_valid(read_data_valid[4][0]),
    .s4_rd1_valid(read_valid[4][1]),
    .s4_rd1_ready(read_ready[4][1]),
    .s4_rd1_offset(read_offset[4][1]),
    .s4_rd1_data(read_data[4][1]),
    .s4_rd1_data_valid(read_data_valid[4][1]),
    .s4_up_valid(update_valid[4]),
    .s4_up_ready(update_ready[4]),
    .s4_up_offset(update_offset[4]),
    .s4_up_data(update_data[4]),
    .s4_shrink_valid(shrink_valid[4]),
    .s4_shrink_ready(shrink_ready[4]),
    .s4_shrink_count(shrink_count[4]),
    .s5_rd0_valid(read_valid[5][0]),
    .s5_rd0_ready(read_ready[5][0]),
    .s5_rd0_offset(read_offset[5][0]),
    .s5_rd0_data(read_data[5][0]),
    .s5_rd0_data_valid(read_data_valid[5][0]),
    .s5_rd1_valid(read_valid[5][1]),
    .s5_rd1_ready(read_ready[5][1]),
    .s5_rd1_offset(read_offset[5][1]),
    .s5_rd1_data(read_data[5][1]),
    .s5_rd1_data_valid(read_data_valid[5][1]),
    .s5_up_valid(update_valid[5]),
    .s5_up_ready(update_ready[5]),
    .s5_up_offset(update_offset[5]),
    .s5_up_data(update_data[5]),
    .s5_shrink_valid(shrink_valid[5]),
    .s5_shrink_ready(shrink_ready[5]),
    .s5_shrink_count(shrink_count[5]),
    .s6_rd0_valid(read_valid[6][0]),
    .s6_rd0_ready(read_ready[6][0]),
    .s6_rd0_offset(read_offset[6][0]),
    .s6_rd0_data(read_data[6][0]),
    .s6_rd0_data_valid(read_data_valid[6][0]),
    .s6_rd1_valid(read_valid[6][1]),
    .s6_rd1_ready(read_ready[6][1]),
    .s6_rd1_offset(read_offset[6][1]),
    .s6_rd1_data(read_data[6][1]),
    .s6_rd1_data_valid(read_data_valid[6][1]),
    .s6_up_valid(update_valid[6]),
    .s6_up_ready(update_ready[6]),
    .s6_up_offset(update_offset[6]),
    .s6_up_data(update_data[6]),
    .s6_shrink_valid(shrink_valid[6]),
    .s6_shrink_ready(shrink_ready[6]),
    .s6_shrink_count(shrink_count[6]),
    .s7_rd0_valid(read_valid[7][0]),
    .s7_rd0_ready(read_ready[7][0]),
    .s7_rd0_offset(read_offset[7][0]),
    .s7_rd0_data(read_data[7][0]),
    .s7_rd0_data_valid(read_data_valid[7][0]),
    .s7_rd1_valid(read_valid[7][1]),
    .s7_rd1_ready(read_ready[7][1]),
    .s7_rd1_offset(read_offset[7][1]),
    .s7_rd1_data(read_data[7][1]),
    .s7_rd1_data_valid(read_data_valid[7][1]),
    .s7_up_valid(update_valid[7]),
    .s7_up_ready(update_ready[7]),
    .s7_up_offset(update_offset[7]),
    .s7_up_data(update_data[7]),
    .s7_shrink_valid(shrink_valid[7]),
    .s7_shrink_ready(shrink_ready[7]),
    .s7_shrink_count(shrink_count[7]),
    .w_req(w_req),
    .w_ack(w_ack),
    .w_write(w_write),
    .w_addr(w_addr),
    .w_wdata(w_wdata),
    .w_rdata(w_rdata),
    .t_scan_en(t_scan_en),
    .t_bist_en(t_bist_en),
    .t_scan_in(t_scan_in),
    .t_scan_out(t_scan_out),
    .t_bist_done(t_bist_done),
    .t_bist_fail(t_bist_fail)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int trace_tile = -1;
  real period_ns = 0.888;

  // Bench state shared by the cycle engine and the tests
  cluster_model model;
  random_source random;
  int cycle = 0;
  event cycle_end;
  int watchdog_cycles = 200000;

  // Reset bookkeeping, in core cycles and in time
  int reset_fall = LONG_AGO;
  int reset_rise = LONG_AGO;
  bit core_in_reset = 1;
  int reset_request = -1;
  realtime reset_fall_time = 0.0;
  realtime reset_rise_time = 0.0;
  bit flush_pending = 0;

  // BIST bookkeeping
  int bist_request = -1;
  int bist_on = NEVER;
  int bist_start = NEVER;
  int bist_off = LONG_AGO;
  bit bist_latched = 0;
  int bist_done_cycle = NEVER;
  bit bist_fault_expected = 0;

  // Producer
  beat_t beat_queue[$];
  producer_mode_t producer_mode = PRODUCER_QUEUE;
  int producer_line_cap = L2_LINES;
  int producer_gap_percent = 0;
  int workload_length = 16;
  int workload_length_max = 0;
  int workload_pair;
  workload_pair_t workload_masks = '{8'h0f, 8'hf0};
  bit workload_mix = 0;
  int workload_next = 0;
  bit [TILES-1:0] random_exclude = '0;
  bit long_token_done = 0;
  int beats_accepted = 0;
  int last_beat = LONG_AGO;
  bit probes_first_in_line = 0;

  // Consumers
  tile_mode_t tile_mode[TILES];
  request_t read_queue[TILES][2][$];
  request_t update_queue[TILES][$];
  request_t shrink_queue[TILES][$];
  int stream_probe[TILES];
  int stream_keep = 4;
  int full_read[TILES][2];
  int full_update[TILES];
  int probe_request[TILES];
  bit probe_isolated[TILES];
  int reads_served[TILES];

  // Random consumer settings
  int read_percent = 60;
  int held_percent = 12;
  int error_percent = 3;
  int update_percent = 30;
  int update_held_percent = 8;
  int shrink_percent = 25;
  int past_percent = 2;
  int junk_percent = 30;

  // Register access window
  bit access_active = 0;
  int access_lines_min;
  int access_lines_max;
  int access_tokens_min;
  int access_tokens_max;
  bit access_reset_seen;
  bit register_reset_active = 0;
  bit register_read_pending = 0;

  // Last cycle with a beat or a credit at the north port
  int last_traffic = LONG_AGO;

  // Figures
  int figure_fill_latency = -1;
  int figure_read_latency = -1;
  int fill_count = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  // Start values of the south inputs
  initial begin
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < 2; p++) begin
        read_valid[t][p] = 0;
        read_offset[t][p] = '0;
        read_queue[t][p].delete();
      end
      update_valid[t] = 0;
      update_offset[t] = '0;
      update_data[t] = '0;
      shrink_valid[t] = 0;
      shrink_count[t] = '0;
      tile_mode[t] = MODE_MANUAL;
      stream_probe[t] = 0;
      probe_request[t] = -1;
      reads_served[t] = 0;
    end
  end

  // Expected state of the readies and the BIST pins

  // North ready: 0 low, 1 high, 2 either
  // Cycle reset_fall + k shows the outputs after the k-th edge of the reset, and the same holds for reset_rise.
  function automatic int north_expect();
    if (core_in_reset)
      return (cycle >= reset_fall + 2) ? 0 : 2;
    if (cycle <= reset_rise + 2)
      return 0;
    if (bist_latched)
      return (cycle >= bist_start + 3) ? 0 : 2;
    return 1;
  endfunction

  // Tile readies: 0 low, 1 normal, 2 either
  function automatic int tile_expect();
    if (core_in_reset)
      return (cycle >= reset_fall + 6) ? 0 : 2;
    if (cycle <= reset_rise + 5)
      return 0;
    return 1;
  endfunction

  // Outputs in the first cycles of a core reset are not judged
  // Read data stays valid up to the first reset edge of the tile's flops, one cycle after its readies fall.
  function automatic bit reset_blind();
    return cycle >= reset_fall && cycle < reset_fall + 7;
  endfunction

  // Cycle engine: observe, check, then drive the next inputs

  always @(negedge clk) begin
    cycle++;
    apply_requests();
    observe();
    stimulate();
    model.end_cycle(cycle);
    track_access();
    if (cycle > watchdog_cycles) begin
      mismatch(cycle, $sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_test();
    end
    ->cycle_end;
  end

  // Apply reset and BIST changes asked for by the test
  task automatic apply_requests();
    if (reset_request == 0) begin
      rst_n = 0;
      core_in_reset = 1;
      reset_fall = cycle;
      reset_fall_time = $realtime;
      flush_pending = 1;
      reset_request = -1;
    end
    else if (reset_request == 1) begin
      rst_n = 1;
      core_in_reset = 0;
      reset_rise = cycle;
      reset_rise_time = $realtime;
      reset_request = -1;
    end

    // Flush the model once the reset has reached every port
    if (flush_pending && cycle == reset_fall + 6) begin
      harvest_figures();
      model.reset(cycle);
      for (int t = 0; t < TILES; t++) begin
        stream_probe[t] = 0;
        probe_request[t] = -1;
      end
      bist_latched = 0;
      flush_pending = 0;
      if (access_active)
        access_reset_seen = 1;
    end

    if (bist_request == 1) begin
      t_bist_en = 1;
      bist_on = cycle;
      bist_start = cycle;
      bist_latched = 1;
      bist_done_cycle = NEVER;
      bist_request = -1;
    end
    else if (bist_request == 0) begin
      t_bist_en = 0;
      bist_off = cycle;
      bist_on = NEVER;
      bist_request = -1;
    end
  endtask

  // Sample and check every output of this cycle
  task automatic observe();
    int north = north_expect();
    int tiles_state = tile_expect();
    bit blind = reset_blind();

    // North ready
    if (north == 0 && n_fill_ready)
      mismatch(cycle, "n_fill_ready high in reset or BIST");
    if (north == 1 && !n_fill_ready)
      mismatch(cycle, "n_fill_ready low out of reset");

    // Producer credits
    if (n_credit_valid && !blind) begin
      if (core_in_reset)
        mismatch(cycle, "n_credit_valid in reset");
      else begin
        model.credit_return(cycle, n_credit_lines, n_credit_tokens);
        last_traffic = cycle;
      end
    end

    // South outputs
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < 2; p++) begin
        if (read_data_valid[t][p] && !blind) begin
          if (tiles_state == 0)
            mismatch(cycle, $sformatf("tile %0d rd%0d data_valid in reset", t, p));
          else begin
            if (t == trace_tile)
              $display("TRACE cycle %0d tile %0d rd%0d data %016h", cycle, t, p, read_data[t][p]);
            model.tiles[t].data_valid(p, cycle, read_data[t][p]);
            reads_served[t]++;
          end
        end
        if (tiles_state == 0 && read_ready[t][p])
          mismatch(cycle, $sformatf("tile %0d rd%0d ready in reset", t, p));
        if (tiles_state == 1 && !read_ready[t][p])
          model.tiles[t].note_not_ready(p, cycle);
      end
      if (tiles_state == 0 && update_ready[t])
        mismatch(cycle, $sformatf("tile %0d up ready in reset", t));
      if (tiles_state == 1 && !update_ready[t])
        model.tiles[t].note_not_ready(2, cycle);
      if (tiles_state == 0 && shrink_ready[t])
        mismatch(cycle, $sformatf("tile %0d shrink ready in reset", t));
      if (tiles_state == 1 && !shrink_ready[t])
        mismatch(cycle, $sformatf("tile %0d shrink ready low", t));
    end

    // BIST pins
    check_bist_pins();
  endtask

  // Check t_bist_done and t_bist_fail
  task automatic check_bist_pins();
    if (bist_on == NEVER) begin
      if (cycle >= bist_off + 4 && (t_bist_done || t_bist_fail) && !(core_in_reset && cycle < reset_fall + 4))
        mismatch(cycle, "t_bist_done or t_bist_fail high outside BIST");
      return;
    end
    if (cycle < bist_on + 2)
      return;
    if (t_bist_fail && !t_bist_done)
      mismatch(cycle, "t_bist_fail without t_bist_done");
    if (bist_done_cycle == NEVER) begin
      if (t_bist_done) begin
        bist_done_cycle = cycle;
        if (cycle < bist_on + BIST_CYCLES)
          mismatch(cycle, $sformatf("BIST done after %0d cycles, March C- needs %0d", cycle - bist_on, BIST_CYCLES));
        if (t_bist_fail != bist_fault_expected)
          mismatch(cycle, $sformatf("BIST fail %0d, expected %0d", t_bist_fail, bist_fault_expected));
        $display("buffet_cluster_tb: BIST done after %0d cycles, fail %0d", cycle - bist_on, t_bist_fail);
      end
      else if (cycle > bist_on + BIST_CYCLES + 1000) begin
        mismatch(cycle, "BIST not done");
        bist_done_cycle = cycle;
      end
    end
    else if (!t_bist_done || t_bist_fail != bist_fault_expected)
      mismatch(cycle, "BIST result did not hold");
  endtask

  // Keep the status bounds of a register access
  task automatic track_access();
    if (!access_active)
      return;
    access_lines_min = minimum(access_lines_min, model.lines_outstanding());
    access_lines_max = maximum(access_lines_max, model.lines_outstanding());
    access_tokens_min = minimum(access_tokens_min, model.tokens_outstanding());
    access_tokens_max = maximum(access_tokens_max, model.tokens_outstanding());
  endtask

  // Producer

  // Queue one token
  task automatic add_token(bit [TILES-1:0] mask, int beats, bit measure = 0);
    for (int i = 0; i < beats; i++) begin
      beat_t beat;
      beat.data = {random.next(), random.next()};
      beat.mask = mask;
      beat.last = (i == beats - 1);
      beat.measure = measure && (i == 0);
      beat.force_send = 0;
      beat_queue.push_back(beat);
    end
  endtask

  // Draw a random destination mask
  function automatic bit [TILES-1:0] random_mask();
    bit [TILES-1:0] mask;
    for (int attempt = 0; attempt < 20; attempt++) begin
      int kind = random.below(100);
      if (kind < 45)
        mask = 1 << random.below(TILES);
      else if (kind < 60)
        mask = (1 << random.below(TILES)) | (1 << random.below(TILES));
      else if (kind < 65)
        mask = '1;
      else
        mask = random.next();
      mask = mask & ~random_exclude;
      if (mask != 0)
        return mask;
    end
    return 0;
  endfunction

  // Masks of a pair of complementary four-tile tokens, three ways of splitting the tiles
  function automatic workload_pair_t mixed_pair(int split);
    case (split)
      0: return '{8'h0f, 8'hf0};
      1: return '{8'h33, 8'hcc};
      default: return '{8'h55, 8'haa};
    endcase
  endfunction

  // Keep the producer queue topped up
  task automatic generate_beats();
    if (producer_mode == PRODUCER_WORKLOAD) begin
      while (beat_queue.size() < 64) begin
        if (workload_next == 0) begin
          workload_pair = (workload_length_max > workload_length) ?
                          random.range(workload_length, workload_length_max) : workload_length;
          if (workload_mix)
            workload_masks = mixed_pair(random.below(3));
        end
        add_token(workload_masks[workload_next], (workload_length_max > workload_length) ? workload_pair : workload_length);
        workload_next = 1 - workload_next;
      end
    end
    else if (producer_mode == PRODUCER_RANDOM && beat_queue.size() == 0) begin
      bit [TILES-1:0] mask = random_mask();
      int kind = random.below(100);
      int beats;
      if (mask == 0)
        return;
      if (!long_token_done && cycle > 1500 && kind < 5) begin
        mask = 1 << random.below(TILES);
        mask = mask & ~random_exclude;
        if (mask == 0)
          return;
        beats = random.range(L2_LINES + 1, L2_LINES + 80);
        long_token_done = 1;
      end
      else if (kind < 55)
        beats = random.range(1, 4);
      else if (kind < 85)
        beats = random.range(5, 32);
      else
        beats = random.range(33, 160);
      add_token(mask, beats, 1);
      $display("buffet_cluster_tb: cycle %0d token of %0d beats to mask %02h", cycle, beats, mask);
    end
  endtask

  // Tell whether the producer may offer this beat
  function automatic bit may_send(beat_t beat);
    if (beat.force_send)
      return 1;
    if (model.line_credits == 0)
      return 0;
    if (!model.in_token && model.token_credits == 0)
      return 0;
    if (model.lines_outstanding() >= producer_line_cap)
      return 0;
    return 1;
  endfunction

  // Drive the north port for this cycle
  task automatic drive_north();
    beat_t beat;
    bit measure = 0;
    bit isolated;
    n_fill_valid = 0;
    n_fill_data = {random.next(), random.next()};
    n_fill_mask = random.next();
    n_fill_last = random.next();
    generate_beats();
    if (beat_queue.size() == 0)
      return;
    beat = beat_queue[0];
    if (!may_send(beat))
      return;
    if (producer_gap_percent > 0 && random.chance(producer_gap_percent))
      return;

    // Offer the beat
    n_fill_valid = 1;
    n_fill_data = beat.data;
    n_fill_mask = beat.mask;
    n_fill_last = beat.last;
    if (!n_fill_ready)
      return;

    // Decide whether the beat counts for the fill bound, and whether it is isolated.
    // A test sets probes_first_in_line only when its measured beats miss the masks of every older
    // unfinished token, so the fresh-line priority must give them 6 cycles while other channels drain.
    isolated = (model.lines.size() == 0 && model.tokens.size() == 0) || probes_first_in_line;
    isolated = isolated && cycle - last_beat >= 8;
    last_beat = cycle;
    if (beat.measure && beat.mask != 0 && !core_in_reset) begin
      measure = 1;
      for (int t = 0; t < TILES; t++) begin
        if (beat.mask[t] && !model.tiles[t].settled(cycle))
          measure = 0;
      end
    end

    // Accept it
    void'(beat_queue.pop_front());
    beats_accepted++;
    last_traffic = cycle;
    if (model.accept_beat(cycle, beat.data, beat.mask, beat.last) && measure) begin
      for (int t = 0; t < TILES; t++) begin
        if (beat.mask[t]) begin
          probe_request[t] = model.tiles[t].produced() - 1;
          probe_isolated[t] = isolated;
        end
      end
    end
  endtask

  // Consumers

  // Draw a word from a range, or -1 when empty
  function automatic int pick(int low, int high);
    if (high <= low)
      return -1;
    return random.range(low, high - 1);
  endfunction

  // Choose a random consumer read, as an offset, or -1
  function automatic int random_read_offset(tile_model tile);
    int kind = random.below(100);
    int reach = tile.head + tile.window_low();
    int word;
    if (kind < held_percent) begin
      word = pick(tile.known, minimum(tile.produced(), reach));
      if (word >= 0)
        return word - tile.head;
    end
    else if (kind < held_percent + error_percent) begin
      if (tile.window_high() < OFFSET_LIMIT)
        return random.range(tile.window_high(), OFFSET_LIMIT - 1);
    end
    word = pick(tile.head, minimum(tile.known, reach));
    return (word >= 0) ? word - tile.head : -1;
  endfunction

  // Choose a random consumer update, as an offset, or -1
  function automatic int random_update_offset(tile_model tile);
    int kind = random.below(100);
    int reach = tile.head + tile.window_low();
    int word;
    if (kind < update_held_percent) begin
      word = pick(tile.known, minimum(tile.produced(), reach));
      if (word >= 0)
        return word - tile.head;
    end
    else if (kind < update_held_percent + error_percent) begin
      if (tile.window_high() < OFFSET_LIMIT)
        return random.range(tile.window_high(), OFFSET_LIMIT - 1);
    end
    word = pick(tile.head, minimum(tile.known, reach));
    return (word >= 0) ? word - tile.head : -1;
  endfunction

  // Choose a read for one port of a tile, as an offset, or -1
  function automatic int choose_read(int t, int p, output bit from_queue, output bit measured);
    tile_model tile = model.tiles[t];
    int word;
    from_queue = 0;
    measured = 0;

    // Probe of a measured beat
    if (probe_request[t] >= 0 && p == 0 && read_ready[t][0]) begin
      measured = 1;
      return probe_request[t] - tile.head;
    end
    if (probe_request[t] >= 0 && p == 1 && read_ready[t][1] && !read_ready[t][0]) begin
      measured = 1;
      return probe_request[t] - tile.head;
    end

    case (tile_mode[t])
      MODE_MANUAL: begin
        if (read_queue[t][p].size() > 0 && read_queue[t][p][0].not_before <= cycle) begin
          request_t request = read_queue[t][p][0];
          from_queue = 1;
          return request.by_word ? request.target - tile.head : request.target;
        end
      end
      MODE_STREAM: begin
        if (!read_ready[t][p])
          return -1;
        if (p == 0) begin
          word = maximum(stream_probe[t], tile.head);
          if (word < tile.produced() && word - tile.head < tile.window_low())
            return word - tile.head;
        end
        else begin
          word = pick(tile.head, minimum(tile.known, tile.head + tile.window_low()));
          if (word >= 0)
            return word - tile.head;
        end
      end
      MODE_FULL: begin
        word = full_read[t][p];
        if (read_ready[t][p] && word < tile.produced() && word - tile.head < tile.window_low())
          return word - tile.head;
      end
      MODE_RANDOM: begin
        if (read_ready[t][p] && random.chance(read_percent))
          return random_read_offset(tile);
      end
      MODE_DRAIN: begin
        if (p == 0 && tile.pending_reads[0].size() == 0 && tile.known < tile.produced()) begin
          word = minimum(tile.produced(), tile.head + tile.window_low()) - 1;
          if (word >= tile.known)
            return word - tile.head;
        end
      end
      default: ;
    endcase
    return -1;
  endfunction

  // Drive and accept the requests of one tile
  task automatic drive_tile(int t);
    tile_model tile = model.tiles[t];
    int offset;
    bit from_queue;
    bit measured;
    bit probe_placed = 0;
    int count;

    // Reads
    for (int p = 0; p < 2; p++) begin
      offset = choose_read(t, p, from_queue, measured);
      read_valid[t][p] = 0;
      read_offset[t][p] = random.next();
      if (offset >= OFFSET_LIMIT || (offset < 0 && (from_queue || measured))) begin
        mismatch(cycle, $sformatf("bench: tile %0d rd%0d offset %0d out of range", t, p, offset));
        offset = -1;
        if (from_queue)
          void'(read_queue[t][p].pop_front());
      end
      if (offset >= 0) begin
        read_valid[t][p] = 1;
        read_offset[t][p] = offset;
        if (read_ready[t][p]) begin
          read_request request;
          if (t == trace_tile)
            $display("TRACE cycle %0d tile %0d rd%0d read offset %0d word %0d", cycle, t, p, offset, tile.head + offset);
          request = tile.accept_read(p, cycle, offset);
          if (from_queue) begin
            request_t queued = read_queue[t][p].pop_front();

            // Hold a timed read to its cycle and its data to the cycle due
            if (queued.due != NEVER) begin
              if (cycle != queued.not_before)
                mismatch(cycle, $sformatf("tile %0d rd%0d timed read accepted in cycle %0d, meant for cycle %0d",
                                          t, p, cycle, queued.not_before));
              request.due = queued.due;
            end
          end
          if (measured) begin
            probe_request[t] = -1;
            probe_placed = 1;
          end
          if (tile_mode[t] == MODE_STREAM && p == 0 && !measured)
            stream_probe[t] = tile.head + offset + 1;
          if (tile_mode[t] == MODE_FULL && !measured)
            full_read[t][p]++;
        end
      end
      else if (tile_mode[t] == MODE_RANDOM && !read_ready[t][p] && random.chance(junk_percent))
        read_valid[t][p] = 1;
      else if (tiles_in_reset() && random.chance(50))
        read_valid[t][p] = 1;
    end

    // Count the beat only when its probe read was taken
    probe_request[t] = -1;
    if (probe_placed)
      tile.measure_last(tile.beat_accepted[tile.produced() - 1], probe_isolated[t]);

    // Update
    update_valid[t] = 0;
    update_offset[t] = random.next();
    update_data[t] = random.next();
    offset = -1;
    from_queue = 0;
    case (tile_mode[t])
      MODE_MANUAL: begin
        if (update_queue[t].size() > 0 && update_queue[t][0].not_before <= cycle) begin
          request_t request = update_queue[t][0];
          from_queue = 1;
          offset = request.by_word ? request.target - tile.head : request.target;
          update_data[t] = request.data;
        end
      end
      MODE_STREAM: begin
        if (update_ready[t]) begin
          int word = pick(tile.head, minimum(tile.known, tile.head + tile.window_low()));
          if (word >= 0)
            offset = word - tile.head;
        end
      end
      MODE_FULL: begin
        if (update_ready[t] && full_update[t] < tile.known)
          offset = full_update[t] - tile.head;
      end
      MODE_RANDOM: begin
        if (update_ready[t] && random.chance(update_percent))
          offset = random_update_offset(tile);
      end
      default: ;
    endcase
    if (offset >= 0 && offset < OFFSET_LIMIT) begin
      update_valid[t] = 1;
      update_offset[t] = offset;
      if (update_ready[t]) begin
        if (t == trace_tile)
          $display("TRACE cycle %0d tile %0d update offset %0d word %0d data %016h", cycle, t, offset,
                   tile.head + offset, update_data[t]);
        tile.accept_update(cycle, offset, update_data[t]);
        if (tile_mode[t] == MODE_FULL)
          full_update[t]++;
        if (from_queue)
          void'(update_queue[t].pop_front());
      end
    end
    else if (from_queue) begin
      mismatch(cycle, $sformatf("bench: tile %0d update offset %0d out of range", t, offset));
      void'(update_queue[t].pop_front());
    end
    else if (tile_mode[t] == MODE_RANDOM && !update_ready[t] && random.chance(junk_percent))
      update_valid[t] = 1;
    else if (tiles_in_reset() && random.chance(50))
      update_valid[t] = 1;

    // Shrink
    shrink_valid[t] = 0;
    shrink_count[t] = random.next();
    count = -1;
    from_queue = 0;
    case (tile_mode[t])
      MODE_MANUAL: begin
        if (shrink_queue[t].size() > 0 && shrink_queue[t][0].not_before <= cycle) begin
          from_queue = 1;
          count = shrink_queue[t][0].target;
        end
      end
      MODE_STREAM: begin
        if (tile.known - tile.head > stream_keep)
          count = minimum(tile.known - tile.head - stream_keep, ENTRIES);
      end
      MODE_FULL: begin
        if (full_returned(t) > 0)
          count = minimum(full_returned(t), ENTRIES);
      end
      MODE_RANDOM:
        count = random_shrink(tile);
      MODE_DRAIN: begin
        if (tile.known > tile.head)
          count = minimum(tile.known - tile.head, ENTRIES);
      end
      default: ;
    endcase
    if (count >= 0) begin
      shrink_valid[t] = 1;
      shrink_count[t] = count;
      if (shrink_ready[t]) begin
        if (t == trace_tile && count > 0)
          $display("TRACE cycle %0d tile %0d shrink %0d from head %0d", cycle, t, count, tile.head);
        tile.accept_shrink(cycle, count);
        if (from_queue)
          void'(shrink_queue[t].pop_front());
      end
    end
    else if (tiles_in_reset() && random.chance(50))
      shrink_valid[t] = 1;
  endtask

  // Count the words past the head that both read ports have returned and the update port has written
  function automatic int full_returned(int t);
    tile_model tile = model.tiles[t];
    int word = full_update[t];
    for (int p = 0; p < 2; p++) begin
      word = minimum(word, full_read[t][p]);
      foreach (tile.pending_reads[p][i])
        word = minimum(word, tile.pending_reads[p][i].word);
    end
    return word - tile.head;
  endfunction

  // Choose a random shrink count, or -1
  function automatic int random_shrink(tile_model tile);
    int known_words = tile.known - tile.head;
    if (tile.produced() - tile.head >= tile.window_low() - 4 && known_words > 0)
      return minimum(known_words, ENTRIES);
    if (!random.chance(shrink_percent))
      return -1;
    if (random.chance(4))
      return 0;
    if (tile.known == tile.produced() && random.chance(past_percent))
      return minimum(known_words + random.range(1, 3), COUNT_LIMIT);
    if (known_words == 0)
      return -1;
    return random.range(1, minimum(known_words, ENTRIES));
  endfunction

  function automatic bit tiles_in_reset();
    return core_in_reset && cycle >= reset_fall + 6;
  endfunction

  // Drive every input for this cycle
  task automatic stimulate();
    drive_north();
    for (int t = 0; t < TILES; t++)
      drive_tile(t);
  endtask

  // Register port

  // Watch the handshake at every reg_clk edge
  logic previous_req = 0;
  logic previous_ack = 0;
  logic [31:0] previous_rdata = '0;
  int register_reset_edges = 0;
  int edges_since_register_reset = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      register_reset_edges++;
      edges_since_register_reset = 0;
    end
    else begin
      register_reset_edges = 0;
      edges_since_register_reset++;
    end

    // Acknowledge rises only on a request, never in a core reset.
    // An acknowledge already in the synchronizers when a reset starts may still
    // arrive for four reg_clk edges, so those edges are not judged.
    if (w_ack && !previous_ack) begin
      if (!previous_req && reg_rst_n && edges_since_register_reset > 4)
        mismatch(cycle, "w_ack rose with w_req low");
      if ($realtime - reset_fall_time > 22.0) begin
        if (!rst_n)
          mismatch(cycle, "w_ack rose during a core reset");
        else if ($realtime - reset_rise_time < 32.0 * period_ns)
          mismatch(cycle, "w_ack rose inside the ignore window after a core reset");
      end
    end

    // Acknowledge holds until the request falls
    if (!w_ack && previous_ack && previous_req && reg_rst_n)
      mismatch(cycle, "w_ack fell with w_req high");
    if (w_ack && previous_ack && register_read_pending && w_rdata != previous_rdata)
      mismatch(cycle, "w_rdata changed while w_ack high");
    if (register_reset_edges > 3 && w_ack)
      mismatch(cycle, "w_ack high in a register port reset");
    previous_req = w_req;
    previous_ack = w_ack;
    previous_rdata = w_rdata;
  end

  // One four-phase access, with status 0 done, 1 cut by a register reset or 2 timed out
  task automatic register_access(input bit write, input int address, input bit [31:0] wdata,
                                 output bit [31:0] rdata, output int start, output int finish,
                                 output int status);
    int waited = 0;
    status = 0;
    rdata = '0;

    // Raise the request
    @(negedge reg_clk);
    w_write = write;
    w_addr = address;
    w_wdata = wdata;
    start = cycle;
    access_lines_min = model.lines_outstanding();
    access_lines_max = access_lines_min;
    access_tokens_min = model.tokens_outstanding();
    access_tokens_max = access_tokens_min;
    access_reset_seen = 0;
    access_active = 1;
    register_read_pending = 0;
    w_req = 1;

    // Wait for the acknowledge
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!w_ack && !register_reset_active && waited < 400);
    finish = cycle;
    access_active = 0;
    if (register_reset_active) begin
      status = 1;
      return;
    end
    if (!w_ack) begin
      mismatch(cycle, $sformatf("no w_ack for the access to address %0d", address));
      status = 2;
      w_req = 0;
      return;
    end
    rdata = w_rdata;
    register_read_pending = !write;

    // Close the handshake
    @(negedge reg_clk);
    w_req = 0;
    waited = 0;
    while (w_ack && waited < 40 && !register_reset_active) begin
      @(negedge reg_clk);
      waited++;
    end
    register_read_pending = 0;
    if (w_ack && !register_reset_active)
      mismatch(cycle, "w_ack stayed high after w_req fell");
  endtask

  // Read a register and check it against the model
  task automatic register_read(input int address, output bit [31:0] value);
    int start;
    int finish;
    int status;
    register_access(0, address, 0, value, start, finish, status);
    if (status == 0)
      check_register(address, value, start, finish);
  endtask

  // Write a register and tell the model.
  // A window write may reach the core, and come into force, before its
  // acknowledge returns, so the model takes it from the start of the access.
  task automatic register_write(input int address, input bit [31:0] value);
    bit [31:0] unused;
    int start;
    int finish;
    int status;
    if (address < TILES && value >= 1 && value <= ENTRIES)
      model.tiles[address].window_write(value, cycle, cycle);
    register_access(1, address, value, unused, start, finish, status);
    if (status == 0 && !access_reset_seen)
      note_write(address, value, start, finish);
  endtask

  // Apply a completed write to the model
  function automatic void note_write(int address, bit [31:0] value, int start, int finish);
    if (address < TILES) begin
      if (value >= 1 && value <= ENTRIES)
        model.tiles[address].window_written = finish;
      else
        model.window_errors.push_back('{start, finish});
    end
    else if (address == 8)
      model.gate_force = value[8:0];
    else if (address == 12)
      model.error_clear(value, start, finish);
  endfunction

  // Expected CONFIG value
  function automatic bit [31:0] config_value();
    bit [31:0] value = '0;
    value[7:0] = ENTRIES;
    value[11:8] = TILES - 1;
    value[19:16] = CHANNELS;
    return value;
  endfunction

  // Check one register value read in a span of cycles
  function automatic void check_register(int address, bit [31:0] value, int start, int finish);
    string name = $sformatf("register %0d", address);
    if (access_reset_seen) begin
      if (address == 14 && value != config_value())
        mismatch(cycle, $sformatf("CONFIG read %08h", value));
      return;
    end
    case (address)
      0, 1, 2, 3, 4, 5, 6, 7: begin
        tile_model tile = model.tiles[address];
        if (value[COUNT_BITS-1:0] != tile.window_requested || value[30:COUNT_BITS] != 0)
          mismatch(cycle, $sformatf("WINDOW%0d read %08h, requested %0d", address, value, tile.window_requested));
        if (value[31] && !tile.window_pending() && tile.window_since < start)
          mismatch(cycle, $sformatf("WINDOW%0d pending with the window in force since cycle %0d", address,
                                    tile.window_since));
        if (!value[31] && tile.window_pending())
          tile.window_confirm(finish);
      end
      8: begin
        if (value != {23'b0, model.gate_force})
          mismatch(cycle, $sformatf("GATE_FORCE read %08h, expected %03h", value, model.gate_force));
      end
      9: begin
        int lines = value[10:0];
        int tokens = value[20:16];
        if (value[15:11] != 0 || value[31:21] != 0)
          mismatch(cycle, $sformatf("L2_STATUS read %08h", value));
        if (lines < access_lines_min - 8 || lines > access_lines_max)
          mismatch(cycle, $sformatf("L2_STATUS lines %0d, expected %0d to %0d", lines, access_lines_min - 8,
                                    access_lines_max));
        if (tokens < access_tokens_min - 6 || tokens > access_tokens_max)
          mismatch(cycle, $sformatf("L2_STATUS tokens %0d, expected %0d to %0d", tokens, access_tokens_min - 6,
                                    access_tokens_max));
        if (last_traffic < start - 30 && (lines != access_lines_max || tokens != access_tokens_max))
          mismatch(cycle, $sformatf("L2_STATUS of a quiet cluster %0d lines and %0d tokens, expected %0d and %0d",
                                    lines, tokens, access_lines_max, access_tokens_max));
      end
      10, 11: begin
        for (int i = 0; i < 4; i++) begin
          int t = (address - 10) * 4 + i;
          int occupancy = value[8*i+:8];
          tile_model tile = model.tiles[t];
          int low = maximum(0, tile.known_by(start - 3) - tile.head_by(finish));
          int high = minimum(tile.produced_by(finish) - tile.head_by(start - 4), tile.window_limit_at(finish));
          if (occupancy < low || occupancy > high)
            mismatch(cycle, $sformatf("tile %0d occupancy %0d, expected %0d to %0d", t, occupancy, low, high));
        end
      end
      12: begin
        for (int i = 0; i < 32; i++) begin
          int expected = (i < ERROR_BITS) ? model.error_expect(i, start, finish) : 0;
          if (expected != 2 && value[i] != expected)
            mismatch(cycle, $sformatf("ERROR bit %0d read %0d, expected %0d (value %08h)", i, value[i], expected,
                                      value));
        end
      end
      13: begin
        bit [31:0] expected = {16'b0, model.bist_banks, 6'b0, model.bist_fail, model.bist_done};
        if (!model.bist_done)
          expected[15:8] = value[15:8];
        if (value != expected)
          mismatch(cycle, $sformatf("BIST_STATUS read %08h, expected %08h", value, expected));
      end
      14: begin
        if (value != config_value())
          mismatch(cycle, $sformatf("CONFIG read %08h, expected %08h", value, config_value()));
      end
      default: begin
        if (value != 0)
          mismatch(cycle, $sformatf("reserved register read %08h", value));
      end
    endcase
  endfunction

  // Read every register once
  task automatic read_all_registers();
    bit [31:0] value;
    for (int address = 0; address < 16; address++)
      register_read(address, value);
  endtask

  // Test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_end);
  endtask

  // Assert the core reset for a number of cycles, then release it
  task automatic core_reset(int length);
    reset_request = 0;
    wait_cycles(length);
    reset_request = 1;
    wait_cycles(1);
  endtask

  // Wait until the readies are judged again after a reset
  task automatic wait_out_of_reset();
    while (core_in_reset || cycle < reset_rise + 10)
      wait_cycles(1);
  endtask

  // Reset both domains at the start of a run
  task automatic reset_both();
    rst_n = 0;
    reg_rst_n = 0;
    reset_fall = 0;
    reset_fall_time = 0.0;
    core_in_reset = 1;
    flush_pending = 1;
    wait_cycles(24);
    @(negedge reg_clk);
    reg_rst_n = 1;
    reset_request = 1;
    wait_cycles(1);
    wait_out_of_reset();
    $display("buffet_cluster_tb: reset done at cycle %0d", cycle);
  endtask

  // Queue requests on a tile
  task automatic read_word(int t, int p, int word, int delay = 0);
    read_queue[t][p].push_back('{1, word, 0, cycle + 1 + delay, NEVER});
  endtask

  task automatic read_offset_at(int t, int p, int offset, int delay = 0);
    read_queue[t][p].push_back('{0, offset, 0, cycle + 1 + delay, NEVER});
  endtask

  // Queue a request on a read port (0, 1) or the update port (2)
  task automatic request_at(int t, int port, int offset, longint unsigned value, int delay = 0);
    if (port == 2)
      update_offset_at(t, offset, value, delay);
    else
      read_offset_at(t, port, offset, delay);
  endtask

  // Queue a read for one exact cycle, with the cycle its data is due
  task automatic read_word_timed(int t, int p, int word, int accept, int due);
    if (accept <= cycle)
      mismatch(cycle, $sformatf("bench: tile %0d rd%0d read for cycle %0d queued too late", t, p, accept));
    read_queue[t][p].push_back('{1, word, 0, accept, due});
  endtask

  task automatic update_word(int t, int word, longint unsigned data, int delay = 0);
    update_queue[t].push_back('{1, word, data, cycle + 1 + delay, NEVER});
  endtask

  task automatic update_offset_at(int t, int offset, longint unsigned data, int delay = 0);
    update_queue[t].push_back('{0, offset, data, cycle + 1 + delay, NEVER});
  endtask

  task automatic shrink_tile(int t, int count, int delay = 0);
    shrink_queue[t].push_back('{0, count, 0, cycle + 1 + delay, NEVER});
  endtask

  // Wait until the producer has sent every queued beat
  task automatic wait_sent(int limit = 20000);
    int start = cycle;
    while (beat_queue.size() > 0 && cycle - start < limit)
      wait_cycles(1);
    if (beat_queue.size() > 0)
      mismatch(cycle, $sformatf("producer still holds %0d beats", beat_queue.size()));
  endtask

  // Wait until a tile's queues and reads are done
  task automatic wait_idle(int t, int limit = 2000);
    int start = cycle;
    tile_model tile = model.tiles[t];
    while (cycle - start < limit && (read_queue[t][0].size() > 0 || read_queue[t][1].size() > 0 ||
           update_queue[t].size() > 0 || shrink_queue[t].size() > 0 || tile.pending_reads[0].size() > 0 ||
           tile.pending_reads[1].size() > 0))
      wait_cycles(1);
    if (cycle - start >= limit)
      mismatch(cycle, $sformatf("tile %0d requests still outstanding", t));
  endtask

  // Read the last word sent to a tile and wait until it returns
  task automatic probe(int t, int p = 0, int limit = 2000);
    tile_model tile = model.tiles[t];
    probe_word(t, minimum(tile.produced(), tile.head + tile.window_low()) - 1, p, limit);
  endtask

  // Read one word and wait until it returns
  task automatic probe_word(int t, int word, int p = 0, int limit = 2000);
    if (word < model.tiles[t].known)
      return;
    read_word(t, p, word);
    wait_idle(t, limit);
  endtask

  // Read back every word a tile holds, so a refill under a waiting request shows
  task automatic read_back(int t);
    tile_model tile = model.tiles[t];
    for (int word = tile.head; word < tile.known; word++)
      read_word(t, word % 2, word);
  endtask

  // Check that a word and the next became readable in consecutive cycles
  function automatic void check_next_word(int t, int word);
    tile_model tile = model.tiles[t];
    if (tile.readable_low[word] != tile.readable_high[word] ||
        tile.readable_low[word + 1] != tile.readable_high[word + 1])
      mismatch(cycle, $sformatf("bench: tile %0d words %0d and %0d not timed exactly", t, word, word + 1));
    else if (tile.readable_high[word + 1] != tile.readable_high[word] + 1)
      mismatch(cycle, $sformatf("tile %0d word %0d readable in cycle %0d, the next word in cycle %0d", t, word,
                                tile.readable_high[word], tile.readable_high[word + 1]));
  endfunction

  // Check that the words of a chain became readable one per cycle, read port p of tile t holding word 2t + p
  function automatic void check_chain(int base[TILES]);
    int start = model.tiles[0].readable_high[base[0]];
    string seen = "";
    for (int word = 0; word < 2 * TILES; word++) begin
      tile_model tile = model.tiles[word / 2];
      int readable = tile.readable_high[base[word / 2] + word];
      seen = {seen, $sformatf(" %0d", readable - start)};
      if (tile.readable_low[base[word / 2] + word] != readable)
        mismatch(cycle, $sformatf("bench: chain word %0d not timed exactly", word));
      else if (readable != start + word)
        mismatch(cycle, $sformatf("chain word %0d readable %0d cycles after word 0", word, readable - start));
    end
    $display("buffet_cluster_tb: chain words readable after word 0 in cycles%s", seen);
  endfunction

  // Drain every tile and check that all credits come back
  task automatic drain_all(int limit = 20000);
    int start = cycle;
    bit done = 0;
    producer_mode = PRODUCER_QUEUE;
    wait_sent(limit);
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_DRAIN;
    while (!done && cycle - start < limit) begin
      wait_cycles(1);
      done = (model.lines.size() == 0 && model.tokens.size() == 0);
      for (int t = 0; t < TILES; t++) begin
        tile_model tile = model.tiles[t];
        if (tile.head != tile.produced() || tile.pending_reads[0].size() > 0 || tile.pending_reads[1].size() > 0)
          done = 0;
      end
    end
    if (!done) begin
      mismatch(cycle, $sformatf("drain not finished: %0d lines and %0d tokens held", model.lines.size(),
                                model.tokens.size()));
      model.dump(cycle);
    end
    wait_cycles(40);
    if (model.line_credits != L2_LINES || model.token_credits != TOKENS)
      mismatch(cycle, $sformatf("credits after drain: %0d lines, %0d tokens", model.line_credits,
                                model.token_credits));
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_MANUAL;
    $display("buffet_cluster_tb: drained at cycle %0d", cycle);
  endtask

  // Check status registers of an idle cluster
  task automatic check_idle_status();
    bit [31:0] value;
    register_read(9, value);
    register_read(10, value);
    register_read(11, value);
    register_read(12, value);
  endtask

  // Collect the latency figures, also before a reset clears the model
  task automatic harvest_figures();
    for (int t = 0; t < TILES; t++) begin
      int count;
      int fill = model.tiles[t].fill_latency_worst(cycle, count);
      int read = model.tiles[t].read_latency(cycle);
      fill_count += count;
      if (count > 0)
        figure_fill_latency = maximum(figure_fill_latency, fill);
      figure_read_latency = maximum(figure_read_latency, read);
      model.tiles[t].measured_word.delete();
      model.tiles[t].measured_accept.delete();
    end
  endtask

  // Print what the run checked
  task automatic report_counts();
    int reads = 0;
    int held = 0;
    int queued = 0;
    int errors = 0;
    int updates = 0;
    int held_updates = 0;
    int shrinks = 0;
    int past = 0;
    int timed = 0;
    int expired = 0;
    for (int t = 0; t < TILES; t++) begin
      reads += model.tiles[t].count_reads;
      held += model.tiles[t].count_held;
      queued += model.tiles[t].count_queued;
      errors += model.tiles[t].count_offset_errors;
      updates += model.tiles[t].count_updates;
      held_updates += model.tiles[t].count_held_updates;
      shrinks += model.tiles[t].count_shrinks;
      past += model.tiles[t].count_past;
      timed += model.tiles[t].count_timed;
      expired += model.tiles[t].count_expired;
    end
    $display("buffet_cluster_tb: checked %0d beats, %0d reads (%0d held, %0d behind a held request, %0d beyond the window)",
             beats_accepted, reads, held, queued, errors);
    $display("buffet_cluster_tb: checked %0d updates (%0d held), %0d shrinks (%0d past the occupancy), %0d fill latencies",
             updates, held_updates, shrinks, past, fill_count);
    $display("buffet_cluster_tb: checked %0d reads against their exact data cycle", timed);
    $display("buffet_cluster_tb: checked %0d requests that a lower window turned into offset errors", expired);
  endtask

  // Print the reads that shared an entry with an older dropped update
  // Only the case for sizes that are not a power of two reaches them, so it must do so there.
  task automatic report_dropped_order();
    int shared = 0;
    for (int t = 0; t < TILES; t++)
      shared += model.tiles[t].count_dropped_shared;
    $display("buffet_cluster_tb: %0d reads left slot 1 while an older dropped update of their entry could wait", shared);
    if (test_name == "tile_cases" && ENTRIES < OFFSET_LIMIT && shared == 0)
      mismatch(cycle, $sformatf("no read met an older dropped update of its entry at ENTRIES = %0d", ENTRIES));
  endtask

  // Print figures and the verdict, then stop
  task automatic finish_test();
    harvest_figures();
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < 2; p++) begin
        if (model.tiles[t].pending_reads[p].size() > 0) begin
          read_request oldest = model.tiles[t].pending_reads[p][0];
          mismatch(cycle, $sformatf("tile %0d rd%0d ends with %0d reads outstanding, the oldest of word %0d at offset %0d accepted in cycle %0d",
                                    t, p, model.tiles[t].pending_reads[p].size(), oldest.word, oldest.offset,
                                    oldest.accepted));
        end
      end
    end
    report_counts();
    report_dropped_order();
    if (figure_fill_latency >= 0)
      $display("FIGURE fill_latency %0d", figure_fill_latency);
    if (figure_read_latency >= 0)
      $display("FIGURE read_latency %0d", figure_read_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("buffet_cluster_tb: %s finished at cycle %0d with %0d mismatches", test_name, cycle, mismatch_count);
    if (mismatch_count > 0)
      model.dump(cycle);
    if (mismatch_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("buffet_cluster_tb: %0d mismatches", mismatch_count);
    end
    $finish;
  endtask

  // Runs

  // Measure the delivery rate of a tile from its readable words
  function automatic real delivery_rate(int t, int start, int finish);
    tile_model tile = model.tiles[t];
    return real'(tile.known_by(finish) - tile.known_by(start)) / real'(finish - start);
  endfunction

  // Full load: two four-tile tokens alternating, then the short-token workloads
  task automatic test_workload();
    int window_start;
    int window_length = 4000;
    int beats_start;
    int reads_start[TILES];
    real fill_rate;
    real read_rate = 1.0e9;
    real slowest = 1.0e9;

    // Start streaming on every tile
    $display("buffet_cluster_tb: workload: tokens of %0d beats to masks 0f and f0 alternating", workload_length);
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_STREAM;

    // Keep at most 64 lines outstanding, so the rate at the north port is the rate
    // the tiles take and not the L2 filling up
    producer_line_cap = 64;
    add_token(workload_masks[0], workload_length, 1);
    add_token(workload_masks[1], workload_length, 1);
    producer_mode = PRODUCER_WORKLOAD;
    wait_cycles(500);

    // Measure over a steady window
    window_start = cycle;
    beats_start = beats_accepted;
    for (int t = 0; t < TILES; t++)
      reads_start[t] = reads_served[t];
    $display("FIGURE window_start_ns %0d", int'($realtime));
    $display("buffet_cluster_tb: measuring from cycle %0d", window_start);
    wait_cycles(window_length);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    fill_rate = real'(beats_accepted - beats_start) / real'(window_length);
    for (int t = 0; t < TILES; t++) begin
      real rate = real'(reads_served[t] - reads_start[t]) / real'(window_length);
      if (rate < read_rate)
        read_rate = rate;
    end
    $display("FIGURE fill_rate_sixteen_beat %0.4f", fill_rate);
    $display("FIGURE read_rate_sixteen_beat %0.4f", read_rate);
    if (fill_rate < 0.99)
      mismatch(cycle, $sformatf("fill rate %0.4f below 0.99", fill_rate));
    if (read_rate < 1.98)
      mismatch(cycle, $sformatf("read rate %0.4f below 1.98", read_rate));

    // Report the words each tile received per cycle
    wait_cycles(50);
    for (int t = 0; t < TILES; t++)
      slowest = (delivery_rate(t, window_start, window_start + window_length) < slowest) ?
                delivery_rate(t, window_start, window_start + window_length) : slowest;
    $display("buffet_cluster_tb: slowest tile received %0.4f words per cycle", slowest);
    drain_all();
    check_idle_status();
    $display("FIGURE workload_end_ns %0d", int'($realtime));

    // Repeat with short tokens and with lengths and masks that change from pair to pair, and give the worst rates
    full_load("one_beat", 1, 1, 0, fill_rate, read_rate);
    full_load("two_to_eight", 2, 8, 0, fill_rate, read_rate);
    full_load("one_to_eight", 1, 8, 0, fill_rate, read_rate);
    full_load("mixed_one_to_four", 1, 4, 1, fill_rate, read_rate);
    full_load("mixed_two_to_eight", 2, 8, 1, fill_rate, read_rate);
    $display("FIGURE fill_rate %0.4f", fill_rate);
    $display("FIGURE read_rate %0.4f", read_rate);
  endtask

  // Full load with tokens of a range of lengths, each word read on both ports, updated and then shrunk
  // The two tokens of each pair have the same length and complementary masks, so that every tile fills one word per
  // cycle. With mix set, each pair's masks are drawn from three ways of splitting the tiles in two. The rates also
  // lower the worst ones given, which the workload run prints as its figures.
  task automatic full_load(string name, int shortest, int longest, bit mix, inout real worst_fill,
                           inout real worst_read);
    int start_delay = 100;
    int warm_up = 2000;
    int window_length = 12000;
    int beats_start;
    int reads_start[TILES];
    real fill_rate;
    real read_rate = 1.0e9;

    $display("buffet_cluster_tb: cycle %0d full load: tokens of %0d to %0d beats, %s", cycle, shortest, longest,
             mix ? "each pair to masks 0f and f0, 33 and cc or 55 and aa" : "masks 0f and f0 alternating");
    workload_masks = '{8'h0f, 8'hf0};
    workload_mix = mix;
    workload_next = 0;
    workload_length = shortest;
    workload_length_max = longest;
    producer_line_cap = L2_LINES;
    producer_mode = PRODUCER_WORKLOAD;

    // Start the compute arrays once the tiles are full and tokens queue behind them
    wait_cycles(start_delay);
    for (int t = 0; t < TILES; t++) begin
      full_read[t][0] = model.tiles[t].head;
      full_read[t][1] = model.tiles[t].head;
      full_update[t] = model.tiles[t].head;
      tile_mode[t] = MODE_FULL;
    end
    wait_cycles(warm_up - start_delay);

    // Measure
    beats_start = beats_accepted;
    for (int t = 0; t < TILES; t++)
      reads_start[t] = reads_served[t];
    $display("buffet_cluster_tb: measuring %s from cycle %0d for %0d cycles", name, cycle, window_length);
    wait_cycles(window_length);
    fill_rate = real'(beats_accepted - beats_start) / real'(window_length);
    for (int t = 0; t < TILES; t++)
      read_rate = (real'(reads_served[t] - reads_start[t]) / real'(window_length) < read_rate) ?
                  real'(reads_served[t] - reads_start[t]) / real'(window_length) : read_rate;
    $display("FIGURE fill_rate_%s %0.4f", name, fill_rate);
    $display("FIGURE read_rate_%s %0.4f", name, read_rate);
    if (fill_rate < 0.99)
      mismatch(cycle, $sformatf("%s: fill rate %0.4f below 0.99", name, fill_rate));
    if (read_rate < 1.98)
      mismatch(cycle, $sformatf("%s: read rate %0.4f below 1.98", name, read_rate));
    worst_fill = (fill_rate < worst_fill) ? fill_rate : worst_fill;
    worst_read = (read_rate < worst_read) ? read_rate : worst_read;
    workload_length = 16;
    workload_length_max = 0;
    workload_mix = 0;
    drain_all();
  endtask

  // Two tiles streaming, the rest idle
  task automatic test_stream();
    $display("buffet_cluster_tb: stream: tiles 0 and 1 streaming");
    tile_mode[0] = MODE_STREAM;
    tile_mode[1] = MODE_STREAM;
    workload_masks = '{8'h01, 8'h02};
    producer_line_cap = 64;
    add_token(workload_masks[0], workload_length, 1);
    add_token(workload_masks[1], workload_length, 1);
    producer_mode = PRODUCER_WORKLOAD;
    $display("FIGURE window_start_ns %0d", int'($realtime));
    wait_cycles(3000);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    $display("buffet_cluster_tb: tile 0 received %0.4f words per cycle", delivery_rate(0, cycle - 2900, cycle - 100));
    drain_all();
    check_idle_status();
  endtask

  // Clocks running, no traffic
  task automatic test_idle();
    bit [31:0] value;
    $display("buffet_cluster_tb: idle: no tokens and no requests");
    $display("FIGURE window_start_ns %0d", int'($realtime));
    wait_cycles(4000);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    check_idle_status();
    register_read(14, value);
  endtask

  // Set the consumer mix of a random phase: balanced, held requests, then a sparse stream
  task automatic set_random_phase(int phase);
    case (phase)
      1: begin
        held_percent = 30;
        update_held_percent = 20;
        shrink_percent = 10;
        junk_percent = 50;
      end
      2: begin
        read_percent = 30;
        held_percent = 8;
        update_percent = 60;
        update_held_percent = 5;
        shrink_percent = 50;
        producer_gap_percent = 60;
      end
      default: ;
    endcase
    $display("buffet_cluster_tb: cycle %0d random phase %0d", cycle, phase);
  endtask

  // Random tokens, requests, shrinks and register traffic
  task automatic test_random();
    int phase_length = 7000;
    int finish_cycle = cycle + 3 * phase_length;
    int phase = 0;
    int window_tile[$];
    bit [31:0] value;

    // Start random traffic on every port
    $display("buffet_cluster_tb: random: seed %0d", seed);
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_RANDOM;
    producer_gap_percent = 15;
    producer_mode = PRODUCER_RANDOM;

    // Register traffic while it runs, in three phases of consumer behaviour
    while (cycle < finish_cycle) begin
      int kind = random.below(100);
      wait_cycles(random.range(50, 300));
      if (cycle > finish_cycle - (2 - phase) * phase_length && phase < 2) begin
        phase++;
        set_random_phase(phase);
      end

      // Return drained tiles to random traffic
      for (int i = window_tile.size() - 1; i >= 0; i--) begin
        int t = window_tile[i];
        if (!model.tiles[t].window_pending()) begin
          tile_mode[t] = MODE_RANDOM;
          random_exclude[t] = 0;
          window_tile.delete(i);
          $display("buffet_cluster_tb: cycle %0d tile %0d window %0d in force", cycle, t, model.tiles[t].window_active);
        end
        else
          register_read(t, value);
      end

      if (kind < 30)
        register_read(random.below(16), value);
      else if (kind < 50 && window_tile.size() < 2) begin
        int t = random.below(TILES);
        int size = random.range(ENTRIES / 4, ENTRIES);
        if (!random_exclude[t]) begin
          random_exclude[t] = 1;
          tile_mode[t] = MODE_DRAIN;
          window_tile.push_back(t);
          $display("buffet_cluster_tb: cycle %0d window of tile %0d set to %0d", cycle, t, size);
          register_write(t, size);
        end
      end
      else if (kind < 58)
        register_write(random.below(TILES), random.chance(50) ? 0 : random.range(ENTRIES + 1, COUNT_LIMIT));
      else if (kind < 70)
        register_write(8, random.below(512));
      else if (kind < 80) begin
        register_read(12, value);
        register_write(12, value);
      end
      else
        register_read(random.range(9, 11), value);
    end

    // Drain and check the quiet cluster
    $display("buffet_cluster_tb: random traffic stops at cycle %0d", cycle);
    random_exclude = '0;
    drain_all();
    check_idle_status();
    for (int t = 0; t < TILES; t++)
      register_read(t, value);
  endtask

  // One token of 3,000 beats to one tile, then the rewritten L2
  task automatic test_long_token();
    bit [31:0] value;

    // Stream the long token through tile 3
    $display("buffet_cluster_tb: long_token: 3000 beats to tile 3");
    tile_mode[3] = MODE_STREAM;
    add_token(8'h08, 3000, 1);
    wait_cycles(2500);
    register_read(9, value);
    $display("buffet_cluster_tb: cycle %0d L2 holds %0d lines", cycle, value[10:0]);
    wait_sent(10000);
    $display("buffet_cluster_tb: long token sent by cycle %0d", cycle);

    // Tokens to every tile over rows written three times
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_STREAM;
    add_token(8'h09, 200);
    for (int t = 0; t < TILES; t++)
      add_token(1 << t, 8);
    add_token(8'hff, 40);
    drain_all();
    check_idle_status();
  endtask

  // Start a register access in the background
  bit background_done;
  bit [31:0] background_value;
  int background_start;
  int background_finish;
  int background_status;

  task automatic background_access(bit write, int address, bit [31:0] value);
    background_done = 0;
    fork
      begin
        register_access(write, address, value, background_value, background_start, background_finish,
                        background_status);
        background_done = 1;
      end
    join_none
    while (!w_req)
      wait_cycles(1);
  endtask

  task automatic wait_background();
    int start = cycle;
    while (!background_done && cycle - start < 5000)
      wait_cycles(1);
    if (!background_done)
      mismatch(cycle, "background register access never finished");
  endtask

  // Core reset alone, in mid-traffic and mid-handshake
  task automatic test_reset_core();
    bit [31:0] value;
    longint unsigned data = 64'h0123_4567_89ab_cdef;

    // Traffic on tiles 0 to 3, tile 5 left holding ten words
    $display("buffet_cluster_tb: reset_core: traffic on tiles 0 to 3, tile 5 idle with ten words");
    add_token(8'h20, 5);
    wait_sent();
    probe(5);
    register_write(3, ENTRIES - 4);
    for (int t = 0; t < 4; t++)
      tile_mode[t] = MODE_STREAM;
    workload_masks = '{8'h03, 8'h0c};
    workload_length = 8;
    producer_line_cap = 64;
    producer_mode = PRODUCER_WORKLOAD;
    wait_cycles(300);

    // Reset in the middle of a register read
    $display("buffet_cluster_tb: cycle %0d core reset during traffic and a register read", cycle);
    background_access(0, 3, 0);
    wait_cycles(3);
    reset_request = 0;
    wait_cycles(8);

    // Offer a transfer on every port through the reset
    producer_mode = PRODUCER_QUEUE;
    beat_queue.delete();
    add_token(8'h2f, 4);
    for (int t = 0; t < 4; t++) begin
      tile_mode[t] = MODE_MANUAL;
      read_offset_at(t, 0, 0);
      read_offset_at(t, 1, 1);
      update_offset_at(t, 2, data + t);
      shrink_tile(t, 0);
    end
    read_offset_at(5, 0, 0);
    wait_cycles(6);
    reset_request = 1;
    wait_cycles(1);
    wait_out_of_reset();
    $display("buffet_cluster_tb: cycle %0d reset released, first transfers taken", cycle);

    // The read in flight is answered once, before or after the reset
    wait_background();
    if (background_status != 0 || (background_value != ENTRIES - 4 && background_value != ENTRIES))
      mismatch(cycle, $sformatf("WINDOW3 read across the reset returned %08h", background_value));
    for (int t = 0; t < 4; t++)
      wait_idle(t);
    wait_idle(5);
    for (int t = 0; t < 4; t++)
      read_offset_at(t, t % 2, 2);
    for (int t = 0; t < 4; t++)
      wait_idle(t);
    read_all_registers();

    // Request raised while the core is in reset
    $display("buffet_cluster_tb: cycle %0d register read raised during a core reset", cycle);
    reset_request = 0;
    wait_cycles(10);
    background_access(0, 14, 0);
    wait_cycles(10);
    reset_request = 1;
    wait_background();
    if (background_value != config_value())
      mismatch(cycle, $sformatf("CONFIG read across the reset returned %08h", background_value));
    if (background_finish < reset_rise + 32)
      mismatch(cycle, $sformatf("register read served %0d cycles after the reset", background_finish - reset_rise));
    wait_out_of_reset();

    // Traffic again
    for (int t = 0; t < 4; t++)
      tile_mode[t] = MODE_STREAM;
    producer_mode = PRODUCER_WORKLOAD;
    wait_cycles(300);
    drain_all();
    check_idle_status();
  endtask

  // Pulse the register port reset
  task automatic register_reset();
    @(negedge reg_clk);
    reg_rst_n = 0;
    register_reset_active = 1;
    w_req = 0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1;
    register_reset_active = 0;
    access_active = 0;
  endtask

  // Read GATE_FORCE after an access that may or may not have landed
  task automatic check_gate_force(bit [8:0] written);
    bit [31:0] value;
    int start;
    int finish;
    int status;
    register_access(0, 8, 0, value, start, finish, status);
    if (value != model.gate_force && value != written)
      mismatch(cycle, $sformatf("GATE_FORCE read %08h, expected %03h or %03h", value, model.gate_force, written));
    model.gate_force = value[8:0];
  endtask

  // Register reset alone, and a core reset during a register access
  task automatic test_reset_reg();
    bit [31:0] value;

    // Core traffic through register port resets
    $display("buffet_cluster_tb: reset_reg: register port reset during core traffic");
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_STREAM;
    workload_length = 8;
    producer_line_cap = 64;
    producer_mode = PRODUCER_WORKLOAD;
    wait_cycles(200);
    for (int delay = 0; delay < 6; delay++) begin
      bit [8:0] written = 9'h0f0 | delay;
      background_access(1, 8, written);
      repeat (delay) @(negedge reg_clk);
      register_reset();
      wait_background();
      $display("buffet_cluster_tb: cycle %0d register reset %0d reg_clk cycles into a write", cycle, delay);
      check_gate_force(written);
      register_read(14, value);
    end
    drain_all();

    // Core reset at several points of a write, then a read at once
    for (int delay = 2; delay < 48; delay += 4) begin
      $display("buffet_cluster_tb: cycle %0d core reset %0d cycles into a register write", cycle, delay);
      background_access(1, 8, 9'h155);
      wait_cycles(delay);
      reset_request = 0;
      wait_cycles(12);
      reset_request = 1;
      wait_background();
      register_read(14, value);
      model.gate_force = 0;
      check_gate_force(9'h155);
      wait_out_of_reset();
    end

    // Traffic again
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_STREAM;
    producer_mode = PRODUCER_WORKLOAD;
    wait_cycles(300);
    drain_all();
    check_idle_status();
  endtask

  // Wait until a window write is in force, reading WINDOW as the check
  task automatic wait_window(int t);
    bit [31:0] value;
    int start = cycle;
    tile_mode[t] = MODE_DRAIN;
    while (model.tiles[t].window_pending() && cycle - start < 3000) begin
      wait_cycles(30);
      register_read(t, value);
    end
    if (model.tiles[t].window_pending())
      mismatch(cycle, $sformatf("window of tile %0d never came into force", t));
    register_read(t, value);
    tile_mode[t] = MODE_MANUAL;
  endtask

  // Window, gate, status and error registers
  task automatic test_registers();
    bit [31:0] value;
    longint unsigned data = 64'hfeed_0000_0000_0000;

    // Reset values, reserved and read-only registers
    $display("buffet_cluster_tb: registers: reset values");
    read_all_registers();
    register_write(15, 32'hffff_ffff);
    for (int address = 9; address < 16; address++) begin
      if (address != 12)
        register_write(address, 32'h5a5a_5a5a);
    end
    read_all_registers();

    // Gate overrides during traffic
    $display("buffet_cluster_tb: cycle %0d gate overrides during traffic", cycle);
    register_write(8, 9'h1ff);
    register_read(8, value);
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_STREAM;
    workload_length = 8;
    producer_line_cap = 64;
    producer_mode = PRODUCER_WORKLOAD;
    wait_cycles(300);
    register_write(8, 9'h0a5);
    register_read(8, value);
    wait_cycles(300);
    register_write(8, 0);
    register_read(8, value);
    register_read(9, value);
    register_read(10, value);
    drain_all();

    // Smaller window while every tile streams
    $display("buffet_cluster_tb: cycle %0d window of 12 written during traffic", cycle);
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_STREAM;
    workload_masks = '{8'hff, 8'hff};
    producer_mode = PRODUCER_WORKLOAD;
    wait_cycles(200);
    for (int t = 0; t < TILES; t++)
      register_write(t, 12);
    register_read(0, value);
    wait_cycles(100);
    producer_mode = PRODUCER_QUEUE;
    beat_queue.delete();
    wait_sent();
    for (int t = 0; t < TILES; t++)
      wait_window(t);

    // Stalled tiles hold exactly their window
    add_token(8'hff, 20);
    wait_sent();
    wait_cycles(100);
    probe_all();
    register_read(10, value);
    register_read(11, value);
    for (int t = 0; t < TILES; t++) begin
      for (int offset = 0; offset < 12; offset++)
        read_offset_at(t, offset % 2, offset);
      read_offset_at(t, 0, 20);
      update_offset_at(t, 15, data + t);
    end
    wait_all_idle();

    // Larger window written, then a shrink frees every entry (R4)
    $display("buffet_cluster_tb: cycle %0d window of %0d written, then a shrink of the whole L1", cycle, ENTRIES);
    add_token(8'hff, 20);
    wait_sent();
    for (int t = 0; t < TILES; t++)
      register_write(t, ENTRIES);
    for (int t = 0; t < TILES; t++)
      shrink_tile(t, 12);
    wait_cycles(300);
    probe_all();
    register_read(10, value);
    register_read(11, value);
    for (int t = 0; t < TILES; t++)
      register_read(t, value);
    for (int t = 0; t < TILES; t++) begin
      for (int offset = 0; offset < ENTRIES; offset++)
        read_offset_at(t, offset % 2, offset);
    end
    wait_all_idle();

    // Unchanged window
    register_write(0, ENTRIES);
    register_read(0, value);
    drain_all();

    // Status of a stalled cluster
    $display("buffet_cluster_tb: cycle %0d status with tiles 0 and 2 stalled", cycle);
    add_token(8'h01, 20);
    add_token(8'h04, 20);
    add_token(8'h40, 5);
    add_token(8'h44, 3);
    wait_sent();
    wait_cycles(200);
    probe(0);
    probe(2);
    probe_word(6, model.tiles[6].produced() - 7);
    wait_cycles(50);
    register_read(9, value);
    $display("buffet_cluster_tb: L2 holds %0d lines and %0d tokens", value[10:0], value[20:16]);
    register_read(10, value);
    register_read(11, value);
    drain_all();

    // Errors and their clearing
    $display("buffet_cluster_tb: cycle %0d error register", cycle);
    add_token(8'h02, 3);
    wait_sent();
    probe(1);
    shrink_tile(1, 10);
    register_write(4, 16);
    wait_window(4);
    add_token(8'h10, 2);
    wait_sent();
    probe(4);
    read_offset_at(4, 0, 20);
    wait_idle(4);
    register_write(5, 0);
    register_write(5, ENTRIES + 1);
    register_read(5, value);
    wait_cycles(20);
    register_read(12, value);
    register_write(12, 1 << (ERROR_SHRINK + 1));
    register_read(12, value);
    register_write(12, 32'hffff_ffff);
    register_read(12, value);
    register_write(4, ENTRIES);
    wait_window(4);
    drain_all();
    read_all_registers();
  endtask

  // Run BIST and wait for its result
  task automatic run_bist(bit fail);
    bist_fault_expected = fail;
    bist_request = 1;
    wait_cycles(2);
    while (bist_done_cycle == NEVER)
      wait_cycles(1);
    model.bist_done = 1;
    model.bist_fail = fail;
    model.bist_banks = fail ? 8'hff : 8'h00;
  endtask

  // End BIST mode
  task automatic stop_bist();
    bist_request = 0;
    wait_cycles(10);
    model.bist_done = 0;
    model.bist_fail = 0;
  endtask

  // BIST passing, then with a planted fault, then traffic
  task automatic test_bist();
    bit [31:0] value;

    // BIST on a good L2, beats offered and refused
    $display("buffet_cluster_tb: bist: March C- on a good L2");
    fork
      begin
        wait_cycles(8);
        add_token(8'hff, 4);
      end
    join_none
    run_bist(0);
    wait_cycles(100);
    register_read(13, value);
    stop_bist();
    register_read(13, value);
    wait_cycles(100);
    if (beat_queue.size() != 4)
      mismatch(cycle, "beats taken during or after BIST");

    // BIST with a stuck bit in one row of every bank
    $display("buffet_cluster_tb: cycle %0d March C- with row 37 bit 11 stuck at 1", cycle);
    beat_queue.delete();
    core_reset(12);
    wait_out_of_reset();
    sram_fault_pkg::fault_row = 37;
    sram_fault_pkg::fault_bit = 11;
    sram_fault_pkg::fault_value = 1;
    sram_fault_pkg::fault_enable = 1;
    run_bist(1);
    wait_cycles(50);
    register_read(13, value);
    stop_bist();
    register_read(13, value);
    sram_fault_pkg::fault_enable = 0;

    // Stuck at 0 in the last row, top bit
    $display("buffet_cluster_tb: cycle %0d March C- with row %0d bit 63 stuck at 0", cycle, ROWS - 1);
    core_reset(12);
    wait_out_of_reset();
    sram_fault_pkg::fault_row = ROWS - 1;
    sram_fault_pkg::fault_bit = WORD_BITS - 1;
    sram_fault_pkg::fault_value = 0;
    sram_fault_pkg::fault_enable = 1;
    run_bist(1);
    wait_cycles(20);
    register_read(13, value);
    stop_bist();
    sram_fault_pkg::fault_enable = 0;

    // Traffic after a core reset
    $display("buffet_cluster_tb: cycle %0d traffic after BIST and a core reset", cycle);
    core_reset(12);
    wait_out_of_reset();
    register_read(13, value);
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_RANDOM;
    long_token_done = 1;
    producer_mode = PRODUCER_RANDOM;
    wait_cycles(1500);
    drain_all();
    check_idle_status();
  endtask

  // Read the last reachable word of every tile and wait for all of them
  task automatic probe_all(int limit = 2000);
    for (int t = 0; t < TILES; t++) begin
      tile_model tile = model.tiles[t];
      int word = minimum(tile.produced(), tile.head + tile.window_low()) - 1;
      if (word >= tile.known)
        read_word(t, 0, word);
    end
    wait_all_idle(limit);
  endtask

  task automatic wait_all_idle(int limit = 2000);
    for (int t = 0; t < TILES; t++)
      wait_idle(t, limit);
  endtask

  // Write a lower window to every tile while requests wait, then check how many reads of each tile still wait
  // once it is in force, and whether a request has expired
  task automatic lower_window_under_held(int size, int staying, bit expired);
    bit [31:0] value;
    register_read(12, value);
    register_write(12, value);
    for (int t = 0; t < TILES; t++)
      register_write(t, size);
    for (int t = 0; t < TILES; t++) begin
      int start = cycle;
      while (model.tiles[t].window_pending() && cycle - start < 2000)
        register_read(t, value);
      if (model.tiles[t].window_pending())
        mismatch(cycle, $sformatf("window of tile %0d never came into force", t));
    end
    wait_cycles(10);
    for (int t = 0; t < TILES; t++) begin
      tile_model tile = model.tiles[t];
      int waiting = tile.pending_reads[0].size() + tile.pending_reads[1].size();
      if (waiting != staying)
        mismatch(cycle, $sformatf("tile %0d holds %0d reads under a window of %0d, expected %0d", t, waiting, size,
                                  staying));
      if (tile.unresolved.size() > 0 && tile.unresolved[0].stranded != NEVER && !tile.unresolved[0].error)
        mismatch(cycle, $sformatf("tile %0d update at offset %0d stays under a window of %0d", t,
                                  tile.unresolved[0].offset, size));
    end
    register_read(12, value);
    for (int t = 0; t < TILES; t++) begin
      if (value[ERROR_OFFSET + t] != expired)
        mismatch(cycle, $sformatf("ERROR bit %0d reads %0d under a window of %0d, expected %0d", ERROR_OFFSET + t,
                                  value[ERROR_OFFSET + t], size, expired));
    end
    register_write(12, value);
  endtask

  // Put the full window back on every tile
  task automatic restore_window();
    for (int t = 0; t < TILES; t++)
      register_write(t, ENTRIES);
    for (int t = 0; t < TILES; t++)
      wait_window(t);
  endtask

  // Directed cases on the tile request pipeline, on every tile at once
  task automatic test_tile_cases();
    bit [31:0] value;
    longint unsigned data = 64'hd00d_0000_0000_0000;
    int far = ENTRIES - 1;
    int shrink_cycle;
    int fill_accept;
    bit [1:0] halves;

    // First request on every port of idle tiles (R3), in two orders
    $display("buffet_cluster_tb: tile_cases: first request on every port of idle tiles");
    add_token(8'hff, 8);
    wait_sent();
    probe_all();
    wait_cycles(100);
    for (int t = 0; t < TILES; t += 2) begin
      read_offset_at(t, 0, 3);
      shrink_tile(t + 1, 4);
    end
    wait_cycles(100);
    for (int t = 0; t < TILES; t += 2) begin
      read_offset_at(t, 1, 5);
      update_offset_at(t + 1, 2, data + t + 1);
    end
    wait_cycles(100);
    for (int t = 0; t < TILES; t += 2) begin
      update_offset_at(t, 2, data + t);
      read_offset_at(t + 1, 1, 0);
    end
    wait_cycles(100);
    for (int t = 0; t < TILES; t++)
      read_offset_at(t, 0, 2);
    wait_cycles(100);
    for (int t = 0; t < TILES; t += 2) begin
      shrink_tile(t, 4);
      read_offset_at(t + 1, 1, 5);
    end
    wait_cycles(100);
    for (int t = 0; t < TILES; t += 2)
      read_offset_at(t, 1, 0);
    wait_all_idle();

    // Lone shrink to full, gated tiles: its credits must come back with no other request
    $display("buffet_cluster_tb: cycle %0d lone shrink to full tiles with their gates closed", cycle);
    add_token(8'hff, ENTRIES / 2 + 4);
    wait_sent();
    wait_cycles(100);
    probe_all();
    wait_cycles(100);

    // Read the oldest word of the full tiles, which is filled with tail - pointer = ENTRIES
    for (int t = 0; t < TILES; t++) begin
      read_word_timed(t, 0, model.tiles[t].head, cycle + 1, cycle + 5);
      read_word_timed(t, 1, model.tiles[t].head, cycle + 1, cycle + 5);
    end
    wait_all_idle();

    // Shrink alone once the gates have closed again
    wait_cycles(100);
    for (int t = 0; t < TILES; t++)
      shrink_tile(t, 4);
    shrink_cycle = cycle + 1;
    wait_cycles(40);
    for (int t = 0; t < TILES; t++) begin
      tile_model tile = model.tiles[t];
      tile.require_readable(tile.head + far, shrink_cycle + 32, cycle);
      read_offset_at(t, 1, far);
    end
    wait_all_idle();
    drain_all();

    // Held read, then a shrink, then the fill (R5)
    $display("buffet_cluster_tb: cycle %0d held read, shrink, fill", cycle);
    add_token(8'hff, 2);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, 0, far);
      shrink_tile(t, 4, 1);
    end
    wait_cycles(20);
    add_token(8'hff, ENTRIES / 2 + 2);
    wait_all_idle();
    for (int t = 0; t < TILES; t++)
      read_offset_at(t, 1, far - 4);
    wait_all_idle();
    drain_all();

    // Queue a read behind a read held at the far end, then free the queued read's entry.
    // The shrink's credits must wait for both reads, or the next word overwrites that entry.
    $display("buffet_cluster_tb: cycle %0d read behind a held read, shrink freeing its entry", cycle);
    add_token(8'hff, 2);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, 0, far);
      read_offset_at(t, 0, 0);
      shrink_tile(t, 1, 2);
    end
    wait_cycles(20);
    add_token(8'hff, ENTRIES / 2 + 2);
    wait_all_idle();
    drain_all();

    // Two shrinks whose credits wait on different held reads. The second frees
    // the entry of a read queued behind a held read on the other port.
    $display("buffet_cluster_tb: cycle %0d two shrinks waiting on different held reads", cycle);
    add_token(8'hff, 2);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, 0, 20);
      shrink_tile(t, 1, 1);
      read_offset_at(t, 1, far - 1, 2);
      read_offset_at(t, 1, 0, 2);
      shrink_tile(t, 1, 4);
    end
    wait_cycles(20);
    add_token(8'hff, ENTRIES / 2 + 4);
    wait_all_idle();
    drain_all();

    // Update held on the last word of the window, then two shrinks: their credits
    // must wait for the update, so the words they pay for come late
    $display("buffet_cluster_tb: cycle %0d update held on the last word, then two shrinks", cycle);
    add_token(8'hff, 2);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      update_offset_at(t, far, data + far);
      shrink_tile(t, 1, 1);
      shrink_tile(t, 1, 2);
      read_offset_at(t, 1, far - 2, 3);
      read_offset_at(t, 0, far, 3);
    end
    wait_cycles(20);
    add_token(8'hff, ENTRIES / 2 + 4);
    wait_all_idle();
    drain_all();

    // Update queued behind a held update, with reads of its entry on both sides
    $display("buffet_cluster_tb: cycle %0d update queued behind a held update", cycle);
    add_token(8'hff, 4);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      update_offset_at(t, 12, data + 12);
      update_offset_at(t, 2, data + 2);
      read_offset_at(t, 1, 2, 1);
      read_offset_at(t, 0, 2, 2);
      read_offset_at(t, 1, 12, 3);
    end
    wait_cycles(20);
    add_token(8'hff, 6);
    wait_all_idle();
    for (int t = 0; t < TILES; t++)
      read_offset_at(t, 0, 2);
    wait_all_idle();
    drain_all();

    // Port 1 read held behind an update that waits for a queued read of its entry. It is rechecked with the
    // tile full and its entry at the head (tail - pointer = ENTRIES), and the rounds repeat until the pointer
    // has been in both halves of its range, because the distance wraps in the upper half.
    halves = '0;
    while (halves != 2'b11) begin
      int half = (model.tiles[0].head % (2 * ENTRIES)) / ENTRIES;
      $display("buffet_cluster_tb: cycle %0d read held until its entry heads a full tile, pointer half %0d", cycle,
               half);
      add_token(8'hff, 2);
      wait_sent();
      probe_all();
      for (int t = 0; t < TILES; t++) begin
        read_offset_at(t, 0, far);
        read_offset_at(t, 0, 0, 1);
        update_offset_at(t, 0, data + 96 + t, 2);
        read_offset_at(t, 1, 0, 3);
      end
      wait_cycles(20);
      add_token(8'hff, (ENTRIES + 1) / 2 - 2);
      wait_all_idle();
      drain_all();
      halves[half] = 1;
    end

    // Held update, then a read of the same entry (R6)
    $display("buffet_cluster_tb: cycle %0d held update, then a read of its entry", cycle);
    add_token(8'hff, 2);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      update_offset_at(t, 10, data + t);
      read_offset_at(t, 1, 10);
      read_offset_at(t, 0, 10, 1);
    end
    wait_cycles(20);
    add_token(8'hff, 6);
    wait_all_idle();
    for (int t = 0; t < TILES; t++)
      read_offset_at(t, 0, 10);
    wait_all_idle();
    drain_all();

    // Held update, then reads of its entry around the cycle the fill lands (model-check M1).
    // One beat into empty tiles makes its word 1 readable in cycle R = accepted + 6. The update leaves
    // its slot at the end of R + 1, and a read leaving its slot in that cycle takes the update's word from
    // the update slot, so a read accepted from R - 3 to R returns in R + 4 and a later one 4 cycles after.
    $display("buffet_cluster_tb: cycle %0d held update, reads of its entry around the cycle it fills", cycle);
    for (int t = 0; t < TILES; t++)
      update_offset_at(t, (t == 6) ? 0 : 1, data + 64 + t);
    wait_cycles(8);
    add_token(8'hff, 1);
    wait_sent();
    fill_accept = model.tiles[0].beat_accepted[model.tiles[0].produced() - 1];
    for (int t = 0; t < 6; t++) begin
      int accept = fill_accept + 3 + t;
      read_word_timed(t, 0, model.tiles[t].produced() - 1, accept, maximum(fill_accept + 10, accept + 4));
    end

    // Word 0 is readable one cycle earlier, and a read of it takes 4 cycles with or without the update,
    // which tile 6 reads on both ports in the cycle the update leaves
    read_word_timed(0, 1, model.tiles[0].produced() - 2, fill_accept + 2, fill_accept + 9);
    read_word_timed(6, 0, model.tiles[6].produced() - 2, fill_accept + 5, fill_accept + 9);
    read_word_timed(6, 1, model.tiles[6].produced() - 2, fill_accept + 5, fill_accept + 9);
    read_word_timed(7, 0, model.tiles[7].produced() - 2, fill_accept + 5, fill_accept + 9);
    read_word_timed(7, 1, model.tiles[7].produced() - 1, fill_accept + 6, fill_accept + 10);
    wait_all_idle();
    drain_all();

    // Update of a filled entry queued behind an update held for its fill, then a read of that entry on an
    // idle port (model-check M2). The read takes the queued update's word from the request register and
    // returns after 4 cycles, long before the held update's word arrives.
    $display("buffet_cluster_tb: cycle %0d update queued behind a held update, read of its filled entry", cycle);
    add_token(8'hff, 2);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      update_offset_at(t, 5, data + 80 + t);
      update_offset_at(t, 1, data + 88 + t, 1);
      read_word_timed(t, t % 2, model.tiles[t].head + 1, cycle + 5, cycle + 9);
      read_word_timed(t, 1 - t % 2, model.tiles[t].head + 1, cycle + 6, cycle + 10);
    end
    wait_cycles(50);
    add_token(8'hff, 4);
    wait_all_idle();
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, 0, 1);
      read_offset_at(t, 1, 5);
    end
    wait_all_idle();
    drain_all();

    // Update waiting behind a held update, with a younger read of its entry behind a held read.
    // The update is written as soon as the held update leaves, and a read on the other port sees it.
    $display("buffet_cluster_tb: cycle %0d update behind a held update, younger read of its entry", cycle);
    add_token(8'hff, 4);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      update_offset_at(t, 20, data + 20);
      read_offset_at(t, 0, far, 1);
      update_offset_at(t, 2, data + t, 1);
      read_offset_at(t, 0, 2, 2);
      read_offset_at(t, 1, 2, 3);
    end
    wait_cycles(20);

    // Fill past the held update's entry, short of the held read's
    add_token(8'hff, (model.tiles[0].head + far - 1 - model.tiles[0].produced()) / 2);
    wait_sent();
    wait_cycles(60);

    // Check the second port returned and the update left while the first port still waits for its held read
    for (int t = 0; t < TILES; t++) begin
      if (model.tiles[t].pending_reads[1].size() != 0)
        mismatch(cycle, $sformatf("tile %0d rd1 read still waits, so the update waited for a younger read", t));
      if (!update_ready[t])
        mismatch(cycle, $sformatf("tile %0d up not ready, so the update waited for a younger read", t));
      if (model.tiles[t].pending_reads[0].size() != 2)
        mismatch(cycle, $sformatf("tile %0d rd0 holds %0d reads, expected 2", t, model.tiles[t].pending_reads[0].size()));
    end
    add_token(8'hff, 10);
    wait_all_idle();
    drain_all();

    // Six groups of waiting credits, each shrink behind one more held or queued request.
    // A group that lets its credits go early refills an entry that a queued request still points to.
    // The held requests share one entry, except in order 2, where the held update's entry fills six
    // cycles ahead, so the groups of its shrinks fold while the reads still hold them.
    for (int order = 0; order < 3; order++) begin
      $display("buffet_cluster_tb: cycle %0d six groups of waiting credits, order %0d", cycle, order);
      add_token(8'hff, 8);
      wait_sent();
      probe_all();
      for (int t = 0; t < TILES; t++) begin
        for (int step = 0; step < 6; step++) begin
          int kind = (order == 1) ? 2 - step / 2 : step / 2;
          int nearer = (order == 2 && kind == 2) ? 6 : 0;
          int offset = (step % 2 == 0) ? far - step - nearer : 0;
          if (kind == 2)
            update_offset_at(t, offset, data + 64 * order + step, step);
          else
            read_offset_at(t, kind, offset, step);
          shrink_tile(t, 1, step);
        end
      end
      wait_cycles(30);
      add_token(8'hff, ENTRIES + 8);
      wait_sent();
      wait_all_idle();
      for (int t = 0; t < TILES; t++)
        read_back(t);
      wait_all_idle();
      drain_all();
    end

    // Shrink behind a held and a queued update, then a held read of the first word past the window. An early
    // credit lets that word into the entry the queued update still points to. Each tile gets a token of its
    // own, because a token to all tiles waits for the slowest credit.
    $display("buffet_cluster_tb: cycle %0d shrink behind a held and a queued update", cycle);
    add_token(8'hff, 8);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      update_offset_at(t, far, data + 192 + t);
      update_offset_at(t, 0, data + 224 + t, 1);
      shrink_tile(t, 1, 1);
      read_word(t, 0, model.tiles[t].head + ENTRIES, 2);
    end
    wait_cycles(30);
    for (int t = 0; t < TILES; t++)
      add_token(1 << t, ENTRIES / 2 + 4);
    wait_all_idle();
    drain_all();

    // Three shrinks beside a held and a queued update: the first waits for one update, the other two for both,
    // so the third opens a third group of credits that folds into the second a cycle later. Credits of that
    // group sent early let the second word past the window into the entry the queued update still points to.
    // The held read of the last word of the window times that word's fill.
    $display("buffet_cluster_tb: cycle %0d third group of credits behind a held and a queued update", cycle);
    add_token(8'hff, 8);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      int head = model.tiles[t].head;
      update_offset_at(t, far, data + 256 + t);
      shrink_tile(t, 1);
      update_offset_at(t, 0, data + 288 + t, 1);
      shrink_tile(t, 1, 1);
      shrink_tile(t, 2, 2);
      read_word(t, 1, head + far, 3);
      read_word(t, 0, head + ENTRIES + 1, 3);
    end
    wait_cycles(30);
    for (int t = 0; t < TILES; t++)
      add_token(1 << t, ENTRIES / 2 + 4);
    wait_all_idle();
    drain_all();

    // Full tiles: a held request and a queued one on one port, then a shrink that frees the queued
    // request's entry. Its credits must wait for both, or the next word lands in that entry first.
    // In the later rounds an older group waits on another port, so the new group's count jumps to 2.
    $display("buffet_cluster_tb: cycle %0d two requests on one port behind a shrink of a full tile", cycle);
    add_token(8'hff, ENTRIES / 2 + 4);
    wait_sent();
    for (int round = 0; round < 6; round++) begin
      int port = round % 3;
      int older = (port == 0) ? 1 : 0;
      add_token(8'hff, 2);
      wait_sent();
      wait_cycles(20);
      probe_all();
      for (int t = 0; t < TILES; t++) begin
        shrink_tile(t, 1);
        if (round >= 3) begin
          request_at(t, older, far, 0, 1);
          shrink_tile(t, 1, 1);
        end
        request_at(t, port, far, data + 128 + round, 2);
        request_at(t, port, 0, data + 160 + round, 3);
        shrink_tile(t, 1, 3);
      end
      wait_cycles(40);
      wait_all_idle();
      for (int t = 0; t < TILES; t++)
        read_back(t);
      wait_all_idle();
    end
    add_token(8'hff, 2);
    probe_all();
    for (int t = 0; t < TILES; t++)
      read_back(t);
    wait_all_idle();
    drain_all();

    // Read behind a held read, then a shrink or an update (second review, case 2)
    $display("buffet_cluster_tb: cycle %0d read behind a held read, then a shrink or an update", cycle);
    add_token(8'hff, 2);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, 0, 6);
      read_offset_at(t, 0, 0);
      if (t % 2 == 0)
        shrink_tile(t, 1, 2);
      else
        update_offset_at(t, 0, data + t, 2);
    end
    wait_cycles(20);
    add_token(8'hff, 4);
    wait_all_idle();
    for (int t = 1; t < TILES; t += 2)
      read_offset_at(t, 1, 0);
    wait_all_idle();
    drain_all();

    // Update held behind a queued read of its entry, then a shrink that frees the entry. The update waits with
    // its pointer behind the head, which is no reason to expire it, so it leaves with no offset error.
    $display("buffet_cluster_tb: cycle %0d update held past the head behind a queued read", cycle);
    register_read(12, value);
    register_write(12, value);
    add_token(8'hff, 2);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, 0, 6);
      read_offset_at(t, 0, 0);
      update_offset_at(t, 0, data + 40 + t, 2);
      shrink_tile(t, 1, 3);
    end
    wait_cycles(20);
    add_token(8'hff, 4);
    wait_all_idle();
    wait_cycles(20);
    register_read(12, value);
    for (int t = 0; t < TILES; t++) begin
      if (value[ERROR_OFFSET + t])
        mismatch(cycle, $sformatf("ERROR bit %0d set by an update held past the head", ERROR_OFFSET + t));
    end
    drain_all();

    // Shrink past the occupancy, then a shrink of zero
    $display("buffet_cluster_tb: cycle %0d shrink past the occupancy", cycle);
    add_token(8'hff, 3);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      shrink_tile(t, 6 + t);
      shrink_tile(t, 0, 2);
    end
    wait_cycles(20);
    add_token(8'hff, 2);
    wait_sent();
    for (int t = 0; t < TILES; t++)
      read_offset_at(t, 0, 0);
    wait_all_idle();
    probe_all();
    drain_all();

    // Offsets at or beyond a window of 16
    $display("buffet_cluster_tb: cycle %0d offsets beyond a window of 16", cycle);
    for (int t = 0; t < TILES; t++)
      register_write(t, 16);
    for (int t = 0; t < TILES; t++)
      wait_window(t);
    add_token(8'hff, 4);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, 0, 20);
      update_offset_at(t, 20, data + t);
      read_offset_at(t, 1, 3);
      read_offset_at(t, 0, 16);
    end
    wait_all_idle();

    // Queue a dropped update behind a held one, then read beyond the window at its entry.
    // The read must still return zero after exactly 4 cycles, because a dropped update orders nothing.
    $display("buffet_cluster_tb: cycle %0d dropped update behind a held update, read of its entry", cycle);
    for (int t = 0; t < TILES; t++) begin
      update_offset_at(t, 12, data + t);
      update_offset_at(t, 20, data + 20, 1);
      read_offset_at(t, 1, 20, 2);
    end
    wait_cycles(20);
    add_token(8'hff, 10);
    wait_sent();
    wait_all_idle();
    probe_all();

    for (int t = 0; t < TILES; t++)
      register_write(t, ENTRIES);
    for (int t = 0; t < TILES; t++)
      wait_window(t);

    // Fill up to the restored window, counting the words that tiles 0 to 6 took while tile 7 drained for its own
    add_token(8'hff, (ENTRIES - (model.tiles[0].produced() - model.tiles[0].head)) / 2);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++)
      read_word(t, 0, model.tiles[t].produced() - 8);
    wait_all_idle();
    drain_all();

    // Drop an update at offset ENTRIES behind a held update, then read offset 0, which shares its
    // entry whenever offsets reach past ENTRIES. A dropped update orders nothing, so the read takes 4 cycles.
    if (ENTRIES < OFFSET_LIMIT) begin
      $display("buffet_cluster_tb: cycle %0d dropped update sharing the entry of a read", cycle);
      add_token(8'hff, 4);
      wait_sent();
      probe_all();
      for (int t = 0; t < TILES; t++) begin
        update_offset_at(t, far, data + t);
        update_offset_at(t, ENTRIES, data + 40 + t, 1);
        read_word_timed(t, 1, model.tiles[t].head, cycle + 3, cycle + 7);
      end
      wait_cycles(20);
      add_token(8'hff, ENTRIES / 2);
      wait_all_idle();
      drain_all();

      // Repeat with the held update on word 1 of one beat into empty tiles, which leaves slot 1 at the end of
      // accepted + 7. The dropped update is then the oldest waiting update for one cycle, and a read of its
      // entry accepted in that cycle still takes exactly 4.
      $display("buffet_cluster_tb: cycle %0d dropped update moving up, read of its entry in that cycle", cycle);
      for (int t = 0; t < TILES; t++) begin
        update_offset_at(t, 1, data + t);
        update_offset_at(t, ENTRIES, data + 40 + t, 1);
      end
      wait_cycles(8);
      add_token(8'hff, 1);
      wait_sent();
      fill_accept = model.tiles[0].beat_accepted[model.tiles[0].produced() - 1];
      for (int t = 0; t < TILES; t++)
        read_word_timed(t, 0, model.tiles[t].produced() - 2, fill_accept + 7, fill_accept + 11);
      wait_all_idle();
      drain_all();
    end

    // Read held at offset 21 of empty tiles, then a window of 16: the read leaves as an offset error and the
    // tiles take a token of 32 words through the new window. A read held on the other port at offset 16, exactly
    // at the new window, and an update held at offset 21 leave the same way. The head is first brought to
    // 2 x ENTRIES - 14, an even value at which both pointers wrap below it.
    add_token(8'hff, ((2 * ENTRIES - 14 - model.tiles[0].head % (2 * ENTRIES)) + 2 * ENTRIES) % (2 * ENTRIES) / 2);
    wait_sent();
    drain_all();
    $display("buffet_cluster_tb: cycle %0d window of 16 under held reads at offsets 21 and 16, head %0d", cycle,
             model.tiles[0].head % (2 * ENTRIES));
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, t % 2, 21);
      read_offset_at(t, 1 - t % 2, 16);
      if (t >= TILES / 2)
        update_offset_at(t, 21, data + 48 + t);
    end
    wait_cycles(10);
    lower_window_under_held(16, 0, 1);
    add_token(8'hff, 16);
    wait_sent();
    drain_all();
    restore_window();

    // A read held at offset 0 with one at offset 9 queued behind it, then a window of 7. The queued read
    // becomes an offset error as it moves up, once the held read has its word.
    $display("buffet_cluster_tb: cycle %0d window of 7 under a held read at offset 0 and a queued one at 9", cycle);
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, t % 2, 0);
      read_offset_at(t, t % 2, 9);
    end
    wait_cycles(10);
    lower_window_under_held(7, 2, 0);
    add_token(8'hff, 4);
    wait_sent();
    drain_all();
    register_read(12, value);
    restore_window();

    // The same with the order swapped: the held read at offset 9 expires in its check slot, and the queued
    // read at offset 0 then waits for its word.
    $display("buffet_cluster_tb: cycle %0d window of 7 under a held read at offset 9 and a queued one at 0", cycle);
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, t % 2, 9);
      read_offset_at(t, t % 2, 0);
    end
    wait_cycles(10);
    lower_window_under_held(7, 1, 1);
    add_token(8'hff, 4);
    wait_sent();
    drain_all();
    restore_window();

    // Older read held while an update and a younger read wait for the same entry
    $display("buffet_cluster_tb: cycle %0d read, update and read of one unfilled entry", cycle);
    add_token(8'hff, 4);
    wait_sent();
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, 1, 12);
      update_offset_at(t, 12, data + 12, 1);
      read_offset_at(t, 0, 12, 2);
      read_offset_at(t, 1, 12, 3);
    end
    wait_cycles(20);
    add_token(8'hff, 8);
    wait_all_idle();

    // Same-cycle read and update of a filled entry, then reads right behind
    $display("buffet_cluster_tb: cycle %0d read and update of a filled entry in one cycle", cycle);
    probe_all();
    for (int t = 0; t < TILES; t++) begin
      update_offset_at(t, 3, data + 3);
      read_offset_at(t, 0, 3);
      read_offset_at(t, 1, 3, 1);
      read_offset_at(t, 0, 3, 1);
      update_offset_at(t, 3, data + 33, 1);
      read_offset_at(t, 1, 3, 2);
    end
    wait_all_idle();

    // Both read ports held on one entry
    for (int t = 0; t < TILES; t++) begin
      read_offset_at(t, 0, far - 1);
      read_offset_at(t, 1, far - 1);
    end
    wait_cycles(10);
    add_token(8'hff, ENTRIES / 2);
    wait_all_idle();

    // Error register, then drain
    wait_cycles(20);
    register_read(12, value);
    drain_all();
    check_idle_status();
  endtask

  // Queue a token whose mask changes after its first beat
  task automatic add_changing_token(bit [TILES-1:0] first, bit [TILES-1:0] later, int beats);
    add_token(first, beats);
    for (int i = beat_queue.size() - beats + 1; i < beat_queue.size(); i++)
      beat_queue[i].mask = later;
  endtask

  // Directed cases on distribution and the north port
  task automatic test_cluster_cases();
    bit [31:0] value;
    int window_start;
    int beats_start;
    real slowest = 1.0e9;
    int slow_beats = 8;
    int measured;
    int last_word;
    int chain_base[TILES];

    // Mixed one-beat and long tokens over all pairs (R1, R2)
    $display("buffet_cluster_tb: cluster_cases: mixed tokens over every bank pair");
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_RANDOM;
    long_token_done = 1;
    producer_mode = PRODUCER_RANDOM;
    wait_cycles(1500);
    drain_all();

    // Burst into idle tiles (R8)
    $display("buffet_cluster_tb: cycle %0d burst of 16 beats into idle tiles", cycle);
    wait_cycles(40);
    add_token(8'h11, 16, 1);
    wait_sent();
    wait_idle(0);
    wait_idle(4);
    drain_all();

    // Blocked tile with eleven more tokens queued, beside an idle tile (second review, case 1)
    $display("buffet_cluster_tb: cycle %0d tile 0 blocked behind twelve tokens, one beat for idle tile 1", cycle);
    wait_cycles(40);
    add_token(8'h01, ENTRIES / 2 + 1);
    for (int i = 0; i < CHANNELS + 1; i++)
      add_token(8'h01, 1);
    wait_sent();
    wait_cycles(60);
    probes_first_in_line = 1;
    add_token(8'h02, 1, 1);
    wait_sent();
    probes_first_in_line = 0;
    wait_idle(1);
    wait_cycles(20);
    drain_all();

    // Sweep the channels: with k tiles stalled, tile k's tokens take a channel after theirs
    for (int k = 0; k < TILES; k++) begin
      $display("buffet_cluster_tb: cycle %0d %0d tiles stalled, isolated beat and slow token for tile %0d",
               cycle, k, k);
      for (int t = 0; t < k; t++)
        add_token(1 << t, ENTRIES / 2 + 2);
      wait_sent();
      wait_cycles(30);
      probes_first_in_line = 1;
      add_token(1 << k, 1, 1);
      wait_sent();
      probes_first_in_line = 0;
      wait_idle(k);
      tile_mode[k] = MODE_STREAM;
      producer_gap_percent = 70;
      add_token(1 << k, 12);
      wait_sent();
      producer_gap_percent = 0;
      wait_cycles(20);
      drain_all();
    end

    // Read-ahead channels: one complete token and one still arriving, in both orders,
    // then short tokens that fit their read-ahead buffers, fast and slow
    for (int order = 0; order < 4; order++) begin
      int first_length = (order < 2) ? 40 : order;
      int second_length = (order < 2) ? 40 : order - 1;
      $display("buffet_cluster_tb: cycle %0d eight tiles stalled, two read-ahead tokens, order %0d", cycle, order);
      for (int t = 0; t < TILES; t++)
        add_token(1 << t, ENTRIES / 2 + 4);
      wait_sent();
      wait_cycles(60);
      if (order % 2 == 0) begin
        add_token(8'h01, first_length);
        wait_sent();
        producer_gap_percent = 70;
        add_token(8'h02, second_length);
        wait_cycles(10);
        tile_mode[0] = MODE_STREAM;
        tile_mode[1] = MODE_STREAM;
      end
      else begin
        producer_gap_percent = 70;
        add_token(8'h01, first_length);
        while (beat_queue.size() > first_length - 1)
          wait_cycles(1);
        tile_mode[0] = MODE_STREAM;
        wait_sent();
        producer_gap_percent = 0;
        add_token(8'h02, second_length);
        wait_cycles(10);
        tile_mode[1] = MODE_STREAM;
      end
      add_token(8'h04, 8);
      add_token(8'h03, 8);
      wait_sent();
      producer_gap_percent = 0;
      register_read(9, value);
      for (int t = TILES - 1; t >= 2; t--) begin
        tile_mode[t] = MODE_STREAM;
        wait_cycles(25);
      end
      wait_cycles(100);
      for (int t = 0; t < TILES; t++)
        add_token(1 << ((t * 3) % TILES), 24);
      wait_sent();
      drain_all();
    end

    // Three tokens queue on tile 0 behind other stalled tiles, so the second reads ahead in a
    // higher channel each time. A change of token must cost no cycle, so the last word of one token
    // and the first of the next become readable in consecutive cycles.
    for (int step = 0; step < 2 * TILES; step++) begin
      int stalled = step / 2;
      int first = 2 * (ENTRIES / 2 + 2) - 1 + 8 * (step % 2);
      int base = model.tiles[0].produced();
      $display("buffet_cluster_tb: cycle %0d %0d more tiles stalled, change of token after word %0d of tile 0",
               cycle, stalled, first);
      for (int t = 1; t <= stalled; t++)
        add_token(1 << t, ENTRIES / 2 + 2);
      add_token(8'h01, ENTRIES / 2 + 2);
      add_token(8'h01, 4);
      add_token(8'h01, 4);
      wait_sent();
      wait_cycles(60);
      probe(0);
      shrink_tile(0, ENTRIES);
      read_word(0, 0, base + first, 1);
      read_word(0, 1, base + first + 1, 1);
      wait_idle(0);
      check_next_word(0, base + first);
      drain_all();
    end

    // Read-ahead tokens for tiles 7 and 6 in channels 8 and 9
    $display("buffet_cluster_tb: cycle %0d eight tiles stalled, read-ahead tokens for tiles 7 and 6", cycle);
    for (int t = 0; t < TILES; t++)
      add_token(1 << t, ENTRIES / 2 + 4);
    add_token(8'h80, 8);
    add_token(8'h40, 8);
    wait_sent();
    wait_cycles(60);
    drain_all();

    // Seven stalled tiles hold seven channels, and a second token for each of tiles 0 to READ_AHEAD asks to read
    // ahead, so one of them waits. A one-beat token for idle tile 7 must still take the last channel at once.
    $display("buffet_cluster_tb: cycle %0d seven tiles stalled, %0d read-ahead tokens, one beat for idle tile 7", cycle,
             READ_AHEAD + 1);
    for (int t = 0; t < TILES - 1; t++)
      add_token(1 << t, ENTRIES / 2 + 4);
    for (int t = 0; t <= READ_AHEAD; t++)
      add_token(1 << t, 4);
    wait_sent();
    wait_cycles(60);
    probes_first_in_line = 1;
    add_token(8'h80, 1, 1);
    wait_sent();
    probes_first_in_line = 0;
    wait_idle(7);
    wait_cycles(20);
    drain_all();

    // Two tiles stalled with a read-ahead token each, then one-beat tokens N and M for the six idle tiles back to back.
    // N's channel counts as first at once, so M still finds a read-ahead channel free and follows N without a gap.
    // The stalled pair moves, so that every tile's standing counts.
    for (int round = 0; round < 2; round++) begin
      int stalled = 6 * round;
      int idle = 2 - 2 * round;
      $display("buffet_cluster_tb: cycle %0d two read-ahead channels busy, two one-beat tokens for the idle tiles", cycle);
      for (int t = stalled; t < stalled + 2; t++)
        add_token(1 << t, ENTRIES / 2 + 4);
      for (int t = stalled; t < stalled + 2; t++)
        add_token(1 << t, 4);
      wait_sent();
      wait_cycles(60);
      last_word = model.tiles[idle].produced() + 1;
      read_word(idle, 0, last_word);
      read_word(idle, 1, last_word + 1);
      wait_cycles(2);
      add_token(~(8'h03 << stalled), 1);
      add_token(~(8'h03 << stalled), 1);
      wait_sent();
      wait_idle(idle);
      check_next_word(idle, last_word);
      drain_all();
    end

    // New first-in-line token beside a read-ahead channel, then a second-in-line token for tile 0. It must get
    // a read-ahead channel in the next cycle, so the change of token after the shrink costs no cycle.
    $display("buffet_cluster_tb: cycle %0d new first token beside a read-ahead channel, change of token on tile 0",
             cycle);
    add_token(8'h01, ENTRIES / 2 + 1);
    add_token(8'h02, ENTRIES / 2 + 2);
    add_token(8'h02, 4);
    wait_sent();
    wait_cycles(60);
    probe(0);
    last_word = model.tiles[0].produced() - 1;
    add_token(8'hfc, 1);
    add_token(8'h01, 4);
    shrink_tile(0, 4);
    read_word(0, 0, last_word, 1);
    read_word(0, 1, last_word + 1, 1);
    wait_idle(0);
    check_next_word(0, last_word);
    drain_all();

    // Isolated beats while two channels drain the L2 (second review, case 3)
    $display("buffet_cluster_tb: cycle %0d isolated beats against two draining channels", cycle);
    add_token(8'h04, 64);
    add_token(8'h10, 64);
    wait_sent();
    wait_cycles(100);
    tile_mode[2] = MODE_STREAM;
    tile_mode[4] = MODE_STREAM;
    probes_first_in_line = 1;
    for (int i = 0; i < 12; i++) begin
      int targets[6] = '{6, 7, 0, 1, 3, 5};
      wait_cycles(7 + i % 4);
      add_token(1 << targets[i % 6], 1, 1);
    end
    wait_cycles(100);
    probes_first_in_line = 0;
    drain_all();

    // Repeat with three draining channels, so the isolated beats take a higher channel.
    // Each beat must still be readable after 6 cycles when a draining channel wants its pair.
    $display("buffet_cluster_tb: cycle %0d isolated beats against three draining channels", cycle);
    add_token(8'h04, 96);
    add_token(8'h10, 96);
    add_token(8'h40, 96);
    wait_sent();
    wait_cycles(100);
    tile_mode[2] = MODE_STREAM;
    tile_mode[4] = MODE_STREAM;
    tile_mode[6] = MODE_STREAM;
    probes_first_in_line = 1;
    for (int i = 0; i < 20; i++) begin
      int targets[5] = '{7, 0, 1, 3, 5};
      wait_cycles(8 + i % 3);
      add_token(1 << targets[i % 5], 1, 1);
    end
    wait_cycles(60);
    probes_first_in_line = 0;
    drain_all();

    // Isolated beats to tile 7 against seven streaming channels, one on each of tiles 0 to 6. A streaming channel
    // that took the fresh-line priority for a line it had not just seen written would take the pair from an isolated
    // beat's fresh read, and the beat would be late or read from another row.
    $display("buffet_cluster_tb: cycle %0d isolated beats against seven streaming channels", cycle);
    for (int t = 0; t < TILES - 1; t++)
      add_token(1 << t, 96);
    wait_sent();
    wait_cycles(100);
    for (int t = 0; t < TILES - 1; t++)
      tile_mode[t] = MODE_STREAM;
    probes_first_in_line = 1;
    for (int i = 0; i < 20; i++) begin
      wait_cycles(8 + i % 3);
      add_token(8'h80, 1, 1);
    end
    wait_cycles(60);
    probes_first_in_line = 0;
    drain_all();

    // Slow token for tile 7 in channel 3, beside three draining channels. Each later beat finds the channel
    // holding its token with an empty buffer, and must still be readable after 6 cycles.
    $display("buffet_cluster_tb: cycle %0d slow token to tile 7 against three draining channels", cycle);
    add_token(8'h04, ENTRIES / 2 + 160);
    add_token(8'h10, ENTRIES / 2 + 160);
    add_token(8'h40, ENTRIES / 2 + 160);
    wait_sent();
    wait_cycles(100);
    tile_mode[2] = MODE_STREAM;
    tile_mode[4] = MODE_STREAM;
    tile_mode[6] = MODE_STREAM;
    probes_first_in_line = 1;
    measured = model.tiles[7].measured_word.size();
    for (int i = 0; i < slow_beats; i++) begin
      add_token(8'h80, 1, 1);
      beat_queue[0].last = (i == slow_beats - 1);
      wait_sent();
      wait_cycles(24);
    end
    probes_first_in_line = 0;

    // Check that every beat was measured while the other channels still drained
    if (model.tiles[7].measured_word.size() - measured != slow_beats)
      mismatch(cycle, $sformatf("bench: %0d of %0d slow beats measured", model.tiles[7].measured_word.size() - measured,
                                slow_beats));
    if (model.tiles[2].known >= model.tiles[2].produced())
      mismatch(cycle, "bench: draining tokens finished before the slow token");
    drain_all();

    // Chain of one-beat tokens to every tile, accepted back to back into idle tiles. The tiles take each word in
    // the same cycle, so one read held on each port of each tile, read port p of tile t waiting for word 2t + p,
    // shows the cycle in which every word of the chain becomes readable.
    $display("buffet_cluster_tb: cycle %0d chain of %0d one-beat tokens to every tile", cycle, TILES);
    for (int t = 0; t < TILES; t++) begin
      chain_base[t] = model.tiles[t].produced();
      for (int p = 0; p < 2; p++)
        read_word(t, p, chain_base[t] + 2 * t + p);
    end
    wait_cycles(2);
    for (int i = 0; i < TILES; i++)
      add_token(8'hff, 1);
    wait_sent();
    wait_all_idle();
    check_chain(chain_base);
    drain_all();

    // One-beat tokens alternating at full rate (second review, case 5)
    $display("buffet_cluster_tb: cycle %0d one-beat tokens alternating at full rate", cycle);
    for (int t = 0; t < TILES; t++)
      tile_mode[t] = MODE_STREAM;
    workload_masks = '{8'h0f, 8'hf0};
    workload_length = 1;
    producer_line_cap = 64;
    producer_mode = PRODUCER_WORKLOAD;
    wait_cycles(200);
    window_start = cycle;
    beats_start = beats_accepted;
    wait_cycles(600);
    if (beats_accepted - beats_start < 594)
      mismatch(cycle, $sformatf("one-beat tokens: %0d beats in 600 cycles", beats_accepted - beats_start));
    wait_cycles(50);
    for (int t = 0; t < TILES; t++)
      slowest = (delivery_rate(t, window_start, window_start + 600) < slowest) ?
                delivery_rate(t, window_start, window_start + 600) : slowest;
    $display("buffet_cluster_tb: one-beat tokens: %0d beats, slowest tile %0.4f words per cycle",
             beats_accepted - beats_start, slowest);
    if (slowest < 0.98)
      mismatch(cycle, $sformatf("one-beat tokens: a tile received %0.4f words per cycle", slowest));
    producer_line_cap = L2_LINES;
    workload_length = 16;
    drain_all();

    // Zero mask and a mask change inside a token
    $display("buffet_cluster_tb: cycle %0d zero mask, then a mask change", cycle);
    add_token(8'h00, 3);
    add_token(8'h01, 2);
    add_changing_token(8'h01, 8'h03, 4);
    wait_sent();
    probe(0);
    wait_cycles(20);
    register_read(12, value);
    drain_all();

    // First beat without a token credit
    $display("buffet_cluster_tb: cycle %0d token without a token credit", cycle);
    for (int i = 0; i < TOKENS + ENTRIES / 4; i++)
      add_token(8'h01, 2);
    wait_sent();
    wait_cycles(50);
    if (model.token_credits != 0)
      mismatch(cycle, $sformatf("%0d token credits left with tile 0 blocked", model.token_credits));
    add_token(8'h01, 3);
    foreach (beat_queue[i])
      beat_queue[i].force_send = 1;
    wait_sent();
    wait_cycles(20);
    register_read(9, value);
    register_read(12, value);
    drain_all();

    // Beat without a line credit
    $display("buffet_cluster_tb: cycle %0d beat with the L2 full", cycle);
    add_token(8'h02, L2_LINES + ENTRIES / 2 + 1);
    beat_queue[beat_queue.size() - 1].force_send = 1;
    wait_sent();
    wait_cycles(50);
    register_read(9, value);
    register_read(12, value);
    drain_all();

    // Core reset clears the errors
    core_reset(12);
    wait_out_of_reset();
    read_all_registers();
  endtask

  // Window write in the background
  bit window_write_done;

  task automatic background_window(int t, int size);
    window_write_done = 0;
    fork
      begin
        register_write(t, size);
        window_write_done = 1;
      end
    join_none
  endtask

  // Window of 1 coming into force as a token starts
  // The first beat is offered 0 to 11 cycles into the register request, and the request crosses from reg_clk at a
  // phase that moves from round to round, so some rounds send the token's first word in the cycle the window takes
  // effect. The tile must still take words 0 to 5 in stream order, one at a time.
  task automatic test_window_switch();
    int rounds = 48;
    int beats = 3;
    int lost = 0;

    $display("buffet_cluster_tb: window_switch: window of 1 against the first word of a %0d-beat token", beats);
    for (int round = 0; round < rounds; round++) begin
      int t = round % TILES;
      int delay = round % 12;
      tile_model tile = model.tiles[t];
      int first = tile.produced();
      int raised;
      int start;
      string readable = "";
      bit done = 0;

      // Raise the window request and note the first cycle that starts with it high
      tile_mode[t] = MODE_DRAIN;
      background_window(t, 1);
      @(posedge w_req);
      raised = cycle + 1;

      // Offer the token's first beat delay cycles later
      wait_cycles(delay);
      add_token(1 << t, beats);
      wait_sent();

      // Wait for every word to be read at offset 0 and freed
      start = cycle;
      while (!done && cycle - start < 600) begin
        wait_cycles(1);
        done = window_write_done && tile.head == tile.produced() && tile.pending_reads[0].size() == 0;
      end
      if (!done) begin
        mismatch(cycle, $sformatf("window_switch round %0d: tile %0d never took word %0d of the token, %s %0d %s",
                                  round, t, tile.head - first, "first beat offered", delay,
                                  "cycles into the window request"));
        while (!window_write_done)
          wait_cycles(1);
        tile_mode[t] = MODE_MANUAL;
        lost++;

        // Reset the core, since the lost word leaves the tile short of its stream
        core_reset(12);
        wait_out_of_reset();
        continue;
      end

      // Report when each word became readable, counted from the first beat's acceptance
      for (int word = first; word < tile.produced(); word++)
        readable = {readable, $sformatf(" %0d", tile.readable_high[word] - tile.beat_accepted[first])};
      $display("buffet_cluster_tb: cycle %0d round %0d tile %0d, %s from cycle %0d, %s %0d cycles later, %s%s", cycle,
               round, t, "window request", raised, "first beat offered", delay, "words readable after", readable);

      // Confirm the window of 1, then put the full window back
      wait_window(t);
      register_write(t, ENTRIES);
      wait_window(t);
    end
    $display("buffet_cluster_tb: window_switch: %0d of %0d rounds lost a word", lost, rounds);
    drain_all();
    check_idle_status();
  endtask

  // Time one-beat tokens for idle tiles, accepted back to back
  // Each figure comes from the beat's probe read, as the fill latency does, and is held to 7 cycles.
  task automatic time_idle_beats(int number, bit [TILES-1:0] idle);
    int count[TILES];
    int limit = 100;
    int start;
    bit waiting = 1;
    string figures = "";
    string names = "";

    // Offer the beats
    for (int t = 0; t < TILES; t++) begin
      count[t] = model.tiles[t].measured_word.size();
      if (idle[t])
        add_token(1 << t, 1, 1);
    end
    wait_sent();

    // Wait for every probe, up to the time-out
    start = cycle;
    while (waiting && cycle - start < limit) begin
      wait_cycles(1);
      waiting = 0;
      for (int t = 0; t < TILES; t++) begin
        if (idle[t] && model.tiles[t].pending_reads[0].size() + model.tiles[t].pending_reads[1].size() > 0)
          waiting = 1;
      end
    end

    // Check each beat against 7 cycles
    for (int t = 0; t < TILES; t++) begin
      tile_model tile = model.tiles[t];
      int word;
      int accepted;
      int latency;
      if (!idle[t])
        continue;
      names = {names, $sformatf(" %0d", t)};
      if (tile.measured_word.size() != count[t] + 1) begin
        mismatch(cycle, $sformatf("bench: stopped_tiles case %0d: beat for tile %0d not measured", number, t));
        figures = {figures, " -"};
        continue;
      end
      word = tile.measured_word[count[t]];
      accepted = tile.measured_accept[count[t]];
      if (tile.readable_high[word] == NEVER) begin
        mismatch(cycle, $sformatf("stopped_tiles case %0d: tile %0d beat accepted in cycle %0d %s after %0d cycles",
                                  number, t, accepted, "still not readable", cycle - accepted));
        figures = {figures, $sformatf(" >%0d", limit)};
        continue;
      end
      if (tile.readable_low[word] != tile.readable_high[word]) begin
        mismatch(cycle, $sformatf("bench: stopped_tiles case %0d: beat for tile %0d not timed exactly", number, t));
        figures = {figures, " ?"};
        continue;
      end
      latency = tile.readable_high[word] - accepted;
      figures = {figures, $sformatf(" %0d", latency)};
      if (latency > 7)
        mismatch(cycle, $sformatf("stopped_tiles case %0d: tile %0d beat accepted in cycle %0d %s %0d cycles, %s",
                                  number, t, accepted, "readable after", latency, "not 6 or 7"));
    end
    $display("buffet_cluster_tb: stopped_tiles case %0d: beats for idle tiles%s readable after%s cycles", number, names,
             figures);
  endtask

  // Queue a token that fills a tile with one beat left over, then one-beat tokens behind it
  task automatic fill_stopped_tile(int t, int more);
    add_token(1 << t, ENTRIES / 2 + 1);
    for (int i = 0; i < more; i++)
      add_token(1 << t, 1);
  endtask

  // Release a stopped tile and time the change from its long token to the one-beat token behind it
  // The one-beat token reads ahead, so its first word must become readable in the cycle after the long token's last.
  task automatic time_token_change(int number, int t, int last_word, inout string figures);
    tile_model tile = model.tiles[t];
    int shrunk;
    int last_readable;
    int next_readable;

    // Free the window and hold a read on each word of the change
    probe(t);
    shrink_tile(t, ENTRIES);
    read_word(t, 0, last_word, 1);
    read_word(t, 1, last_word + 1, 1);
    wait_idle(t);

    // Check the two words against each other
    shrunk = tile.shrink_cycle[tile.shrink_cycle.size() - 1];
    last_readable = tile.readable_high[last_word];
    next_readable = tile.readable_high[last_word + 1];
    if (last_readable == NEVER || next_readable == NEVER) begin
      mismatch(cycle, $sformatf("stopped_tiles case %0d: tile %0d words %0d and %0d still not readable %0d cycles %s",
                                number, t, last_word, last_word + 1, cycle - shrunk, "after the shrink"));
      figures = {figures, " -"};
      return;
    end
    if (tile.readable_low[last_word] != last_readable || tile.readable_low[last_word + 1] != next_readable) begin
      mismatch(cycle, $sformatf("bench: stopped_tiles case %0d: tile %0d words %0d and %0d not timed exactly", number,
                                t, last_word, last_word + 1));
      figures = {figures, " ?"};
      return;
    end
    figures = {figures, $sformatf(" %0d/%0d", last_readable - shrunk, next_readable - shrunk)};
    if (next_readable != last_readable + 1)
      mismatch(cycle, $sformatf("stopped_tiles case %0d: tile %0d one-beat token readable %0d cycles after %s, not 1",
                                number, t, next_readable - last_readable, "the last word of its long token"));
  endtask

  // Stopped tiles with tokens reading ahead, beside one-beat tokens for idle tiles
  task automatic test_stopped_tiles();
    int last_word[TILES];
    int release_order[3] = '{2, 0, 1};
    string figures = "";

    // Stop tile 0 with ten tokens, then six idle tiles one per cycle
    $display("buffet_cluster_tb: stopped_tiles: case 1, tile 0 stopped with ten tokens, beats for six idle tiles");
    fill_stopped_tile(0, 9);
    wait_sent();
    wait_cycles(60);
    time_idle_beats(1, 8'h7e);
    drain_all();

    // Stop tile 2 with ten tokens and tile 5 with one, then one idle tile
    $display("buffet_cluster_tb: cycle %0d case 2, tiles 2 and 5 stopped with eleven tokens, beat for idle tile 7",
             cycle);
    fill_stopped_tile(2, 9);
    fill_stopped_tile(5, 0);
    wait_sent();
    wait_cycles(60);
    time_idle_beats(2, 8'h80);
    drain_all();

    // Stop four tiles with two tokens each, then the other four back to back
    $display("buffet_cluster_tb: cycle %0d case 3, tiles 0, 2, 4 and 6 stopped with two tokens each, %s", cycle,
             "beats for the other four");
    for (int t = 0; t < TILES; t += 2)
      fill_stopped_tile(t, 1);
    wait_sent();
    wait_cycles(60);
    time_idle_beats(3, 8'haa);
    drain_all();

    // Stop all eight tiles, then one-beat tokens for tiles 0, 1 and 2 in the three channels left
    $display("buffet_cluster_tb: cycle %0d case 4, all tiles stopped, one-beat tokens for tiles 0, 1 and 2 %s", cycle,
             "reading ahead");
    for (int t = 0; t < TILES; t++) begin
      last_word[t] = model.tiles[t].produced() + ENTRIES + 1;
      add_token(1 << t, ENTRIES / 2 + 1);
    end
    for (int t = 0; t < 3; t++)
      add_token(1 << t, 1);
    wait_sent();
    wait_cycles(60);

    // Release tile 2 first, because a channel freed by another tile would let its token read ahead there instead
    // of in the last channel.
    foreach (release_order[i])
      time_token_change(4, release_order[i], last_word[release_order[i]], figures);
    $display("buffet_cluster_tb: stopped_tiles case 4: tiles 2 0 1, last long word / first one-beat word %s%s cycles",
             "readable after the shrink in", figures);
    drain_all();
    check_idle_status();
  endtask

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_tile=%d", trace_tile));
    random = new(seed);
    $display("buffet_cluster_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    reset_both();
    case (test_name)
      "workload": test_workload();
      "stream": test_stream();
      "idle": test_idle();
      "random": test_random();
      "long_token": test_long_token();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "registers": test_registers();
      "bist": test_bist();
      "tile_cases": test_tile_cases();
      "cluster_cases": begin
        test_cluster_cases();
        test_window_switch();
        test_stopped_tiles();
      end
      "window_switch": test_window_switch();
      "stopped_tiles": test_stopped_tiles();
      default: mismatch(cycle, $sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
