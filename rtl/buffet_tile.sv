// Buffet tile

module buffet_tile
  import buffet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Crossbar side
  input  logic                   x_fill_valid,
  input  logic [WORD_BITS-1:0]   x_fill_data,
  input  logic                   x_wake,
  input  logic [COUNT_BITS-1:0]  x_window,
  input  logic                   x_gate_force,
  output logic                   x_credit_valid,
  output logic [COUNT_BITS-1:0]  x_credit_count,
  output logic [COUNT_BITS-1:0]  x_occupancy,
  output logic                   x_error_shrink,
  output logic                   x_error_offset,

  // Read 0
  input  logic                   s_rd0_valid,
  output logic                   s_rd0_ready,
  input  logic [OFFSET_BITS-1:0] s_rd0_offset,
  output logic [WORD_BITS-1:0]   s_rd0_data,
  output logic                   s_rd0_data_valid,

  // Read 1
  input  logic                   s_rd1_valid,
  output logic                   s_rd1_ready,
  input  logic [OFFSET_BITS-1:0] s_rd1_offset,
  output logic [WORD_BITS-1:0]   s_rd1_data,
  output logic                   s_rd1_data_valid,

  // Update
  input  logic                   s_up_valid,
  output logic                   s_up_ready,
  input  logic [OFFSET_BITS-1:0] s_up_offset,
  input  logic [WORD_BITS-1:0]   s_up_data,

  // Shrink
  input  logic                   s_shrink_valid,
  output logic                   s_shrink_ready,
  input  logic [COUNT_BITS-1:0]  s_shrink_count,

  // Scan
  input  logic                   t_scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The scan stage stitches the chain, so the RTL leaves the input open.
  input  logic                   t_scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   t_scan_out
);

  localparam logic [POINTER_BITS:0] SPAN = (POINTER_BITS + 1)'(2 * ENTRIES);

  // Reset and root gate
  logic reset_pin_q;
  logic reset_q;
  logic root_enable_q;
  logic root_clk;
  logic busy;

  // Fill input register
  logic                 fill_clk;
  logic                 fill_valid_q;
  logic [WORD_BITS-1:0] fill_data_q;

  // Pointers
  logic                    pointer_clk;
  logic [POINTER_BITS-1:0] head_q;
  logic [OFFSET_BITS-1:0]  head_index_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [OFFSET_BITS-1:0]  tail_index_q;
  logic [COUNT_BITS-1:0]   occupancy_q;
  logic [POINTER_BITS:0]   head_sum;
  logic [POINTER_BITS-1:0] head_next;
  logic [OFFSET_BITS:0]    head_index_sum;
  logic [OFFSET_BITS-1:0]  head_index_next;
  logic [POINTER_BITS-1:0] tail_next;
  logic [OFFSET_BITS-1:0]  tail_index_next;

  // Request ports, indexed read 0, read 1, update
  logic [2:0]                  port_valid;
  logic [2:0][OFFSET_BITS-1:0] port_offset;
  logic [2:0]                  port_ready;
  logic [2:0]                  port_block;
  logic [2:0]                  port_accept;
  logic [2:0]                  port_advance;
  logic [2:0]                  request_pending;
  logic [2:0][OFFSET_BITS-1:0] request_index;
  logic [2:0]                  request_error;
  logic [2:0]                  slot_pending;
  logic [2:0]                  slot_go;
  logic [2:0]                  slot_error;
  logic [2:0][OFFSET_BITS-1:0] slot_index;
  logic [2:0]                  slot_expired;
  logic [2:0][1:0]             port_waiting;
  logic [1:0]                  read_forward;
  logic [1:0]                  read_forward_request;

  // Update data
  logic                 update_request_clk;
  logic [WORD_BITS-1:0] update_request_data_q;
  logic                 update_slot_clk;
  logic [WORD_BITS-1:0] update_slot_data_q;

  // Array and reads
  logic [ENTRIES-1:0][WORD_BITS-1:0] entries;
  logic [1:0]                        read_active;

  // Shrink and errors
  logic                  shrink_active;
  logic [COUNT_BITS-1:0] freed;
  logic                  token_busy;
  logic                  error_offset_q;

  // Window in force
  logic [COUNT_BITS-1:0] window_q;

  // Register the reset at the pin, then once more for the fan-out
  // The pin feeds only the first register, so the top's reset wire ends at one D pin and the root enable and the
  // internal reset tree each start from a register inside the tile.
  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
    reset_q <= reset_pin_q;
  end

  // Register the window at the edge
  // The window only feeds the offset checks, and the top changes it only while the tile holds no word and owes no
  // credit, so a register on the free clock takes the spine delay off the checks without a gate enable of its own.
  always_ff @(posedge clk) begin
    window_q <= x_window;
  end

  // Collect work that keeps the root gate open
  assign busy = (|request_pending) | (|slot_pending) | (|slot_go)
              | (|read_active) | fill_valid_q | token_busy | error_offset_q;

  // Load the root enable from the raw valids, so the first request to an idle tile is caught
  // The fill valid is included because x_wake opens the gate for the capture only, and the
  // L1 write follows one cycle later.
  always_ff @(posedge clk) begin
    root_enable_q <= s_rd0_valid | s_rd1_valid | s_up_valid | s_shrink_valid
                   | x_wake | x_fill_valid | x_gate_force | busy | !reset_pin_q | !reset_q;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable_q),
    .test_enable (t_scan_en),
    .gated_clk   (root_clk)
  );

  // Fill input register
  clock_gate u_fill_gate (
    .clk         (root_clk),
    .enable      (x_fill_valid),
    .test_enable (t_scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= x_fill_data;
  end

  always_ff @(posedge root_clk) begin
    if (!reset_q) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= x_fill_valid;
    end
  end

  // Advance the head by the freed entries
  assign head_sum = {1'b0, head_q} + (POINTER_BITS + 1)'(freed);
  assign head_next = (head_sum >= SPAN) ? POINTER_BITS'(head_sum - SPAN) : head_sum[POINTER_BITS-1:0];

  assign head_index_sum = {1'b0, head_index_q} + (OFFSET_BITS + 1)'(freed);
  assign head_index_next = OFFSET_BITS'((head_index_sum >= (OFFSET_BITS + 1)'(ENTRIES))
                                        ? head_index_sum - (OFFSET_BITS + 1)'(ENTRIES)
                                        : head_index_sum);

  // Advance the tail by the fill
  assign tail_next = (tail_q == POINTER_BITS'(2 * ENTRIES - 1)) ? '0 : tail_q + 1'b1;
  assign tail_index_next = (tail_index_q == OFFSET_BITS'(ENTRIES - 1)) ? '0 : tail_index_q + 1'b1;

  // Pointers
  clock_gate u_pointer_gate (
    .clk         (root_clk),
    .enable      (fill_valid_q | shrink_active | !reset_q),
    .test_enable (t_scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!reset_q) begin
      head_q <= '0;
      head_index_q <= '0;
      tail_q <= '0;
      tail_index_q <= '0;
      occupancy_q <= '0;
    end else begin
      head_q <= head_next;
      head_index_q <= head_index_next;
      if (fill_valid_q) begin
        tail_q <= tail_next;
        tail_index_q <= tail_index_next;
      end
      occupancy_q <= occupancy_q + COUNT_BITS'(fill_valid_q) - freed;
    end
  end

  assign x_occupancy = occupancy_q;

  // Request ports
  assign port_valid = {s_up_valid, s_rd1_valid, s_rd0_valid};
  assign port_offset = {s_up_offset, s_rd1_offset, s_rd0_offset};

  for (genvar p = 0; p < 3; p++) begin : g_port
    request_port u_request (
      .clk             (clk),
      .root_clk        (root_clk),
      .reset_released  (reset_q),
      .test_enable     (t_scan_en),
      .request_valid   (port_valid[p]),
      .request_ready   (port_ready[p]),
      .request_offset  (port_offset[p]),
      .head            (head_next),
      .head_index      (head_index_next),
      .tail            (tail_q),
      .window          (window_q),
      .block           (port_block[p]),
      .accept          (port_accept[p]),
      .advance         (port_advance[p]),
      .request_pending (request_pending[p]),
      .request_index   (request_index[p]),
      .request_error   (request_error[p]),
      .slot_pending    (slot_pending[p]),
      .slot_go         (slot_go[p]),
      .slot_error      (slot_error[p]),
      .slot_index      (slot_index[p]),
      .slot_expired    (slot_expired[p])
    );

    // Count requests a shrink accepted now must wait for
    assign port_waiting[p] = 2'(request_pending[p]) + 2'(slot_pending[p]) + 2'(port_accept[p]);
  end

  assign s_rd0_ready = port_ready[0];
  assign s_rd1_ready = port_ready[1];
  assign s_up_ready = port_ready[2];

  // Order reads and updates of one entry
  request_order u_order (
    .clk                    (clk),
    .reset_released         (reset_q),
    .test_enable            (t_scan_en),
    .read_accept            (port_accept[1:0]),
    .read_advance           (port_advance[1:0]),
    .read_request_pending   (request_pending[1:0]),
    .read_request_index     (request_index[1:0]),
    .read_request_error     (request_error[1:0]),
    .read_slot_pending      (slot_pending[1:0]),
    .read_slot_go           (slot_go[1:0]),
    .read_slot_index        (slot_index[1:0]),
    .update_accept          (port_accept[2]),
    .update_advance         (port_advance[2]),
    .update_request_pending (request_pending[2]),
    .update_request_index   (request_index[2]),
    .update_request_error   (request_error[2]),
    .update_slot_pending    (slot_pending[2]),
    .update_slot_go         (slot_go[2]),
    .update_slot_index      (slot_index[2]),
    .update_slot_error      (slot_error[2]),
    .read_forward           (read_forward),
    .read_forward_request   (read_forward_request),
    .update_block           (port_block[2])
  );

  // Reads never wait for an update, which forwards its word instead
  assign port_block[1:0] = '0;

  // Update data, captured ahead of the root gate
  clock_gate u_update_request_gate (
    .clk         (clk),
    .enable      (port_accept[2]),
    .test_enable (t_scan_en),
    .gated_clk   (update_request_clk)
  );

  always_ff @(posedge update_request_clk) begin
    update_request_data_q <= s_up_data;
  end

  clock_gate u_update_slot_gate (
    .clk         (root_clk),
    .enable      (request_pending[2]),
    .test_enable (t_scan_en),
    .gated_clk   (update_slot_clk)
  );

  always_ff @(posedge update_slot_clk) begin
    if (port_advance[2]) begin
      update_slot_data_q <= update_request_data_q;
    end
  end

  // Entry array
  l1_array u_array (
    .root_clk     (root_clk),
    .test_enable  (t_scan_en),
    .fill_write   (fill_valid_q),
    .fill_index   (tail_index_q),
    .fill_data    (fill_data_q),
    .update_write (slot_go[2] & !slot_error[2]),
    .update_index (slot_index[2]),
    .update_data  (update_slot_data_q),
    .entries      (entries)
  );

  // Read pipelines
  read_mux u_read_0 (
    .root_clk        (root_clk),
    .reset_released  (reset_q),
    .test_enable     (t_scan_en),
    .read_go         (slot_go[0]),
    .read_error      (slot_error[0]),
    .read_index      (slot_index[0]),
    .forward         (read_forward[0]),
    .forward_request (read_forward_request[0]),
    .update_slot     (update_slot_data_q),
    .update_request  (update_request_data_q),
    .entries         (entries),
    .read_data       (s_rd0_data),
    .read_data_valid (s_rd0_data_valid),
    .active          (read_active[0])
  );

  read_mux u_read_1 (
    .root_clk        (root_clk),
    .reset_released  (reset_q),
    .test_enable     (t_scan_en),
    .read_go         (slot_go[1]),
    .read_error      (slot_error[1]),
    .read_index      (slot_index[1]),
    .forward         (read_forward[1]),
    .forward_request (read_forward_request[1]),
    .update_slot     (update_slot_data_q),
    .update_request  (update_request_data_q),
    .entries         (entries),
    .read_data       (s_rd1_data),
    .read_data_valid (s_rd1_data_valid),
    .active          (read_active[1])
  );

  // Shrinks and credits
  token_engine u_token (
    .clk            (clk),
    .root_clk       (root_clk),
    .reset_released (reset_q),
    .test_enable    (t_scan_en),
    .shrink_valid   (s_shrink_valid),
    .shrink_ready   (s_shrink_ready),
    .shrink_count   (s_shrink_count),
    .waiting        (port_waiting),
    .gone           (slot_go),
    .occupancy      (occupancy_q),
    .shrink_active  (shrink_active),
    .freed          (freed),
    .busy           (token_busy),
    .credit_valid   (x_credit_valid),
    .credit_count   (x_credit_count),
    .error_shrink   (x_error_shrink)
  );

  // Pulse the offset error once per request, judged on entering the check slot or expired while held there
  always_ff @(posedge root_clk) begin
    if (!reset_q) begin
      error_offset_q <= 1'b0;
    end else begin
      error_offset_q <= |((port_advance & request_error) | slot_expired);
    end
  end

  assign x_error_offset = error_offset_q;
  assign t_scan_out = 1'b0;

endmodule
