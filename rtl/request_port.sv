// South request port

module request_port
  import buffet_pkg::*;
(
  input  logic                    clk,
  input  logic                    root_clk,
  input  logic                    reset_released,
  input  logic                    test_enable,

  // South handshake
  input  logic                    request_valid,
  output logic                    request_ready,
  input  logic [OFFSET_BITS-1:0]  request_offset,

  // Buffer state
  input  logic [POINTER_BITS-1:0] head,
  input  logic [OFFSET_BITS-1:0]  head_index,
  input  logic [POINTER_BITS-1:0] tail,
  input  logic [COUNT_BITS-1:0]   window,

  // Ordering against the other ports
  input  logic                    block,
  output logic                    accept,
  output logic                    advance,

  // Request register
  output logic                    request_pending,
  output logic [OFFSET_BITS-1:0]  request_index,
  output logic                    request_error,

  // Check slot
  output logic                    slot_pending,
  output logic                    slot_go,
  output logic                    slot_error,
  output logic [OFFSET_BITS-1:0]  slot_index,
  output logic                    slot_expired
);

  localparam logic [POINTER_BITS:0] SPAN = (POINTER_BITS + 1)'(2 * ENTRIES);
  localparam logic [POINTER_BITS:0] DEPTH = (POINTER_BITS + 1)'(ENTRIES);

  logic                    request_clk;
  logic                    request_valid_q;
  logic [OFFSET_BITS-1:0]  request_offset_q;
  logic [POINTER_BITS-1:0] request_head_q;
  logic [OFFSET_BITS-1:0]  request_head_index_q;

  logic [POINTER_BITS:0]   request_sum;
  logic [POINTER_BITS-1:0] request_pointer;
  logic [OFFSET_BITS:0]    request_index_sum;
  logic [POINTER_BITS:0]   request_distance;
  logic                    request_filled;

  logic                    slot_clk;
  logic                    slot_valid_q;
  logic                    slot_go_q;
  logic                    slot_error_q;
  logic [POINTER_BITS-1:0] slot_pointer_q;
  logic [OFFSET_BITS-1:0]  slot_index_q;
  logic [POINTER_BITS:0]   slot_distance;
  logic                    slot_filled;
  logic [POINTER_BITS:0]   slot_reach;
  logic                    slot_outside_q;
  logic                    ready_q;
  logic                    leave;

  // Handshake
  assign request_ready = ready_q & reset_released;
  assign accept = request_valid & request_ready;

  // Request register, clocked ahead of the root gate
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_offset_q <= request_offset;
    request_head_q <= head;
    request_head_index_q <= head_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_released) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= accept | (request_valid_q & !advance);
    end
  end

  // Add the offset to the head snapshot
  assign request_sum = {1'b0, request_head_q} + (POINTER_BITS + 1)'(request_offset_q);

  // Wrap the pointer
  assign request_pointer = POINTER_BITS'((request_sum >= SPAN) ? request_sum - SPAN : request_sum);

  // Find the entry from the head entry, one compare shorter than folding the pointer
  // An offset beyond the window can wrap twice, which leaves its unused index wrong.
  assign request_index_sum = {1'b0, request_head_index_q} + (OFFSET_BITS + 1)'(request_offset_q);
  assign request_index = OFFSET_BITS'((request_index_sum >= (OFFSET_BITS + 1)'(ENTRIES))
                                      ? request_index_sum - (OFFSET_BITS + 1)'(ENTRIES)
                                      : request_index_sum);

  // Flag an offset at or beyond the window
  assign request_error = COUNT_BITS'(request_offset_q) >= window;

  // Check the entry against the tail
  // Tail minus snapshot stays within the window while the request waits, because the
  // token engine holds back the credits of every later shrink.
  assign request_distance = ({1'b0, tail} >= {1'b0, request_head_q})
                          ? {1'b0, tail} - {1'b0, request_head_q}
                          : {1'b0, tail} + SPAN - {1'b0, request_head_q};
  assign request_filled = request_distance > (POINTER_BITS + 1)'(request_offset_q);

  // Recheck a held request by its pointer
  assign slot_distance = ({1'b0, tail} >= {1'b0, slot_pointer_q})
                       ? {1'b0, tail} - {1'b0, slot_pointer_q}
                       : {1'b0, tail} + SPAN - {1'b0, slot_pointer_q};
  assign slot_filled = (slot_distance != '0) && (slot_distance <= DEPTH);

  // Find a held request at or beyond the window in force
  // The window changes only with the tile empty, so no word can reach such a request afterwards. The
  // judgement is registered to keep the adder off the leave path. That is safe because the head cannot move
  // before a word sent under the new window is filled and shrunk, several cycles after the window arrives.
  assign slot_reach = ({1'b0, slot_pointer_q} >= {1'b0, head})
                    ? {1'b0, slot_pointer_q} - {1'b0, head}
                    : {1'b0, slot_pointer_q} + SPAN - {1'b0, head};

  // Decide which request leaves the slot
  assign slot_pending = slot_valid_q & !slot_go_q;
  assign request_pending = request_valid_q;
  assign advance = request_valid_q & !slot_pending;
  assign slot_expired = slot_pending & slot_outside_q;
  assign leave = slot_pending ? ((slot_filled & !block) | slot_outside_q)
               : (request_valid_q & (request_error | (request_filled & !block)));

  // Check slot
  clock_gate u_slot_gate (
    .clk         (root_clk),
    .enable      (request_valid_q | slot_valid_q | !reset_released),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!reset_released) begin
      slot_valid_q <= 1'b0;
      slot_go_q <= 1'b0;
      slot_outside_q <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      slot_go_q <= leave;
      slot_outside_q <= slot_pending & !slot_filled & (slot_reach >= (POINTER_BITS + 1)'(window));
      if (!slot_pending) begin
        slot_valid_q <= request_valid_q;
      end

      // Drop ready while a request stays in the slot
      ready_q <= !((slot_pending | request_valid_q) & !leave);
    end
  end

  always_ff @(posedge slot_clk) begin
    if (advance) begin
      slot_pointer_q <= request_pointer;
      slot_index_q <= request_index;
      slot_error_q <= request_error;
    end else if (slot_expired) begin
      slot_error_q <= 1'b1;
    end
  end

  assign slot_go = slot_go_q;
  assign slot_error = slot_error_q;
  assign slot_index = slot_index_q;

endmodule
