// Read and update ordering

module request_order
  import buffet_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_released,
  input  logic                        test_enable,

  // Read ports
  input  logic [1:0]                  read_accept,
  input  logic [1:0]                  read_advance,
  input  logic [1:0]                  read_request_pending,
  input  logic [1:0][OFFSET_BITS-1:0] read_request_index,
  input  logic [1:0]                  read_request_error,
  input  logic [1:0]                  read_slot_pending,
  input  logic [1:0]                  read_slot_go,
  input  logic [1:0][OFFSET_BITS-1:0] read_slot_index,

  // Update port
  input  logic                        update_accept,
  input  logic                        update_advance,
  input  logic                        update_request_pending,
  input  logic [OFFSET_BITS-1:0]      update_request_index,
  input  logic                        update_request_error,
  input  logic                        update_slot_pending,
  input  logic                        update_slot_go,
  input  logic [OFFSET_BITS-1:0]      update_slot_index,
  input  logic                        update_slot_error,

  // Forwarded update word for a read leaving its slot, registered for the read's first mux stage
  output logic [1:0]                  read_forward,
  output logic [1:0]                  read_forward_request,
  output logic                        update_block
);

  // Older waiting requests of the other port
  // A count is taken at acceptance and falls on the other port's slot_go, which is
  // registered one cycle after that request left its slot.
  logic [1:0][1:0] read_older_request_q;
  logic [1:0][1:0] read_older_slot_q;
  logic [1:0][1:0] update_older_request_q;
  logic [1:0][1:0] update_older_slot_q;

  logic [1:0][1:0] read_older_request;
  logic [1:0][1:0] read_older_slot;
  logic [1:0][1:0] update_older_request;
  logic [1:0][1:0] update_older_slot;

  logic            count_clk;
  logic [1:0]      update_waiting;
  logic [1:0][1:0] read_waiting;

  logic [1:0][1:0]             read_deciding_count;
  logic [1:0][OFFSET_BITS-1:0] read_deciding_index;
  logic [1:0]                  read_hit_first;
  logic [1:0]                  read_hit_second;
  logic                        forward_clk;
  logic [1:0]                  read_forward_q;
  logic [1:0]                  read_forward_request_q;
  logic [OFFSET_BITS-1:0]      update_first_index;
  logic                        update_first_error;
  logic [1:0][1:0]             update_deciding_count;
  logic [OFFSET_BITS-1:0]      update_deciding_index;

  // Count requests waiting in each port
  assign update_waiting = 2'(update_request_pending) + 2'(update_slot_pending);

  for (genvar r = 0; r < 2; r++) begin : g_read_waiting
    assign read_waiting[r] = 2'(read_request_pending[r]) + 2'(read_slot_pending[r]);
  end

  // Remove requests that left in the previous cycle
  for (genvar r = 0; r < 2; r++) begin : g_count
    assign read_older_request[r] = read_older_request_q[r] - 2'(update_slot_go && (read_older_request_q[r] != 2'd0));
    assign read_older_slot[r] = read_older_slot_q[r] - 2'(update_slot_go && (read_older_slot_q[r] != 2'd0));
    assign update_older_request[r] = update_older_request_q[r] - 2'(read_slot_go[r] && (update_older_request_q[r] != 2'd0));
    assign update_older_slot[r] = update_older_slot_q[r] - 2'(read_slot_go[r] && (update_older_slot_q[r] != 2'd0));
  end

  // Clock the counts ahead of the root gate, as they load on acceptance
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((|read_accept) | update_accept | (|read_request_pending) | update_request_pending
                  | (|read_slot_go) | update_slot_go | !reset_released),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // Track counts as requests move
  // A read accepted with an update in the same cycle is the older one.
  always_ff @(posedge count_clk) begin
    if (!reset_released) begin
      read_older_request_q <= '0;
      read_older_slot_q <= '0;
      update_older_request_q <= '0;
      update_older_slot_q <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        read_older_request_q[r] <= read_accept[r] ? update_waiting : read_older_request[r];
        read_older_slot_q[r] <= read_advance[r] ? read_older_request[r] : read_older_slot[r];
        update_older_request_q[r] <= update_accept ? read_waiting[r] + 2'(read_accept[r]) : update_older_request[r];
        update_older_slot_q[r] <= update_advance ? update_older_request[r] : update_older_slot[r];
      end
    end
  end

  // Oldest waiting update
  assign update_first_index = update_slot_pending ? update_slot_index : update_request_index;
  assign update_first_error = update_slot_pending ? update_slot_error : update_request_error;

  // Match a read against the older waiting updates of its entry
  // A count of 1 covers the oldest waiting update, 2 both. Offset errors stay out, because their index
  // can wrap twice past the window.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_deciding_count[r] = read_slot_pending[r] ? read_older_slot[r] : read_older_request[r];
      read_deciding_index[r] = read_slot_pending[r] ? read_slot_index[r] : read_request_index[r];
      read_hit_first[r] = (read_deciding_count[r] >= 2'd1) && !update_first_error
                          && (update_first_index == read_deciding_index[r]);
      read_hit_second[r] = (read_deciding_count[r] >= 2'd2) && !update_request_error
                           && (update_request_index == read_deciding_index[r]);
    end
  end

  // Register the youngest match in every cycle a read may leave
  // A read leaving in cycle c samples the entries at c + 1. The word of a match on the check slot, or on the
  // request register with the slot empty, is then in the update slot register. A match on the second update
  // leaves it in the request register, which takes no new update while the slot holds one.
  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      ((|read_request_pending) | (|read_slot_pending)),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    read_forward_q <= read_hit_first | read_hit_second;
    read_forward_request_q <= read_hit_second;
  end

  assign read_forward = read_forward_q;
  assign read_forward_request = read_forward_request_q;

  // Hold an update behind an older read of its entry that stays
  // Only a read queued behind a held read of its port is checked. The oldest waiting read
  // stays only while its entry is unfilled, which holds the update too.
  always_comb begin
    update_deciding_index = update_slot_pending ? update_slot_index : update_request_index;
    update_block = 1'b0;
    for (int r = 0; r < 2; r++) begin
      update_deciding_count[r] = update_slot_pending ? update_older_slot[r] : update_older_request[r];
      if ((update_deciding_count[r] >= 2'd2) && !read_request_error[r]
          && (read_request_index[r] == update_deciding_index)) begin
        update_block = 1'b1;
      end
    end
  end

endmodule
