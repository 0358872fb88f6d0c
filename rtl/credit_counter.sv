// Tile credit counter

module credit_counter
  import buffet_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  t_scan_en,
  input  logic                  gate_force,

  // Words sent to the tile, in this cycle and in the one before
  input  logic                  wake,
  input  logic                  send,
  input  logic                  sent,

  // Credits back from the tile
  input  logic                  credit_valid,
  input  logic [COUNT_BITS-1:0] credit_count,

  // Window
  input  logic                  window_load,
  input  logic [COUNT_BITS-1:0] window_request,
  output logic [COUNT_BITS-1:0] window_active,
  output logic                  credit_ready,
  output logic                  credit_plenty
);

  localparam logic [COUNT_BITS-1:0] FULL_WINDOW = COUNT_BITS'(ENTRIES);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] returned;

  // Add the returned credits
  // Returns come the length of the spine, so they are registered before the adder and counted in the ready flag
  // directly. A return brings at least one credit and a send needs one already held, so any return leaves credit.
  // The count still holds the word sent in the cycle before, which it takes from the crossbar's valid bit, so the
  // late send decision reaches only the ready flag.
  logic [COUNT_BITS-1:0] available;

  assign available = count + returned - COUNT_BITS'(sent);

  // Switch the window once nothing is outstanding
  logic pending;
  logic switching;

  assign pending = window_request != window_active;
  assign switching = pending & (available == window_active);

  // Judge the next count and the ready flags
  // The plenty flag says that at least two credits are held, so a word can go in the next cycle and in the one after
  // whatever this one sends. It leaves out returns on their way. It is low while a window change waits and in the
  // cycle after a request is loaded, so it is never high in a cycle in which a new window can come into force.
  logic [COUNT_BITS-1:0] count_next;
  logic                  ready_next;
  logic                  plenty_next;

  assign count_next = switching ? window_request : available;
  assign ready_next = credit_valid | (count_next != COUNT_BITS'(send));
  assign plenty_next = ~pending & ~window_load
                     & (send ? (count_next > COUNT_BITS'(2)) : (count_next > COUNT_BITS'(1)));

  // Gate the counter
  logic counter_clk;

  clock_gate u_gate_counter (
    .clk        (clk),
    .enable     (credit_valid | (|returned) | wake | sent | pending | window_load | ~rst_n | gate_force),
    .test_enable(t_scan_en),
    .gated_clk  (counter_clk)
  );

  // Hold the count and the window in force
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= FULL_WINDOW;
      returned <= '0;
      window_active <= FULL_WINDOW;
      credit_ready <= 1'b1;
      credit_plenty <= 1'b1;
    end else begin
      count <= count_next;
      returned <= credit_valid ? credit_count : '0;
      if (switching) begin
        window_active <= window_request;
      end
      credit_ready <= ready_next;
      credit_plenty <= plenty_next;
    end
  end

endmodule
