// Register file

module register_file
  import buffet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic t_scan_en,

  input  logic access_valid,
  input  logic access_write,
  input  logic [REG_ADDR_BITS-1:0] access_addr,
  input  logic [REG_DATA_BITS-1:0] access_wdata,
  output logic [REG_DATA_BITS-1:0] access_rdata,

  output logic [TILES-1:0][COUNT_BITS-1:0] window_request,
  output logic [TILES-1:0]                 window_load,
  input  logic [TILES-1:0][COUNT_BITS-1:0] window_active,
  output logic [8:0] gate_force,

  input  logic [LINE_BITS:0] lines_in_use,
  input  logic [TOKEN_BITS:0] tokens_in_use,
  input  logic [TILES-1:0][COUNT_BITS-1:0] occupancy,
  input  logic [24:0] error_set,

  input  logic bist_done,
  input  logic bist_fail,
  input  logic [BANKS-1:0] bist_fail_banks
);

  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_GATE_FORCE = 4'h8;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_L2_STATUS = 4'h9;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_OCCUPANCY_LO = 4'hA;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_OCCUPANCY_HI = 4'hB;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_ERROR = 4'hC;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_BIST_STATUS = 4'hD;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_CONFIG = 4'hE;

  localparam int ERROR_WINDOW_VALUE = 24;

  // Decode the write
  logic write_pulse;
  logic window_write;
  logic window_value_legal;
  logic window_rejected;
  logic gate_force_write;
  logic error_write;

  assign write_pulse = access_valid & access_write;
  assign window_write = write_pulse & ~access_addr[3];
  assign gate_force_write = write_pulse & (access_addr == ADDRESS_GATE_FORCE);
  assign error_write = write_pulse & (access_addr == ADDRESS_ERROR);

  // Accept windows 1 to ENTRIES, comparing the whole word so that a bit set above the field also rejects it.
  assign window_value_legal = (access_wdata != '0) & (access_wdata <= REG_DATA_BITS'(ENTRIES));
  assign window_rejected = window_write & ~window_value_legal;

  // Gate the configuration registers
  logic config_clk;

  clock_gate u_gate_config (
    .clk(clk),
    .enable(write_pulse | (|window_load) | ~rst_n),
    .test_enable(t_scan_en),
    .gated_clk(config_clk)
  );

  // Store the window requests
  // A legal window write is applied a cycle after the access, from the held address and data, so the word check
  // stays off the window registers, which sit beside the credit counters. The load flag of each tile goes to its
  // credit counter, which is thereby warned a cycle before the request changes.
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      window_load <= '0;
      window_request <= {TILES{COUNT_BITS'(ENTRIES)}};
    end else begin
      for (int t = 0; t < TILES; t++) begin
        window_load[t] <= window_write & window_value_legal & (access_addr[2:0] == 3'(t));
        if (window_load[t]) begin
          window_request[t] <= access_wdata[COUNT_BITS-1:0];
        end
      end
    end
  end

  // Store the gate overrides
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      gate_force <= '0;
    end else if (gate_force_write) begin
      gate_force <= access_wdata[8:0];
    end
  end

  // Register the error pulses
  // The tiles' pulses come the length of the strip, so they are registered once before they reach the flags and
  // their gate. This register runs on the free clock, because a gate would need the late pulses as its enable.
  logic [24:0] error_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pulse <= '0;
    end else begin
      error_pulse <= error_set;
    end
  end

  // Gate the error flags
  logic error_clk;

  clock_gate u_gate_error (
    .clk(clk),
    .enable(write_pulse | (|error_pulse) | ~rst_n),
    .test_enable(t_scan_en),
    .gated_clk(error_clk)
  );

  // Raise and clear error flags
  logic [24:0] error_flags;
  logic [24:0] error_raise;
  logic [24:0] error_clear;

  assign error_raise = error_pulse | (25'(window_rejected) << ERROR_WINDOW_VALUE);
  assign error_clear = error_write ? access_wdata[24:0] : '0;

  // Keep a flag raised in the cycle it is cleared, so that no event is lost.
  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_raise;
    end
  end

  // Gate the status capture
  logic status_clk;

  clock_gate u_gate_status (
    .clk(clk),
    .enable(access_valid & ~access_write),
    .test_enable(t_scan_en),
    .gated_clk(status_clk)
  );

  // Compare each window with the one in force
  logic [TILES-1:0] window_pending;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      window_pending[t] = window_request[t] != window_active[t];
    end
  end

  // Capture the status in the access cycle
  // The occupancies come from the tiles, and the L2 counts and windows from the middle of the strip, so they are
  // registered here and the read word is taken from these copies in the cycle after the access.
  logic [TILES-1:0][COUNT_BITS-1:0] occupancy_seen;
  logic [LINE_BITS:0] lines_seen;
  logic [TOKEN_BITS:0] tokens_seen;
  logic [TILES-1:0] pending_seen;

  always_ff @(posedge status_clk) begin
    occupancy_seen <= occupancy;
    lines_seen <= lines_in_use;
    tokens_seen <= tokens_in_use;
    pending_seen <= window_pending;
  end

  // Build the window word
  logic [REG_DATA_BITS-1:0] window_word;

  always_comb begin
    window_word = '0;
    window_word[COUNT_BITS-1:0] = window_request[access_addr[2:0]];
    window_word[31] = pending_seen[access_addr[2:0]];
  end

  // Pack the occupancy words
  logic [REG_DATA_BITS-1:0] occupancy_low_word;
  logic [REG_DATA_BITS-1:0] occupancy_high_word;

  always_comb begin
    occupancy_low_word = '0;
    occupancy_high_word = '0;
    for (int t = 0; t < 4; t++) begin
      occupancy_low_word[8*t +: 8] = 8'(occupancy_seen[t]);
      occupancy_high_word[8*t +: 8] = 8'(occupancy_seen[t + 4]);
    end
  end

  // Select the read word
  always_comb begin
    access_rdata = '0;
    if (!access_addr[3]) begin
      access_rdata = window_word;
    end else begin
      case (access_addr)
        ADDRESS_GATE_FORCE: access_rdata[8:0] = gate_force;
        ADDRESS_L2_STATUS: begin
          access_rdata[10:0] = lines_seen;
          access_rdata[20:16] = tokens_seen;
        end
        ADDRESS_OCCUPANCY_LO: access_rdata = occupancy_low_word;
        ADDRESS_OCCUPANCY_HI: access_rdata = occupancy_high_word;
        ADDRESS_ERROR: access_rdata[24:0] = error_flags;
        ADDRESS_BIST_STATUS: begin
          access_rdata[0] = bist_done;
          access_rdata[1] = bist_fail;
          access_rdata[15:8] = bist_fail_banks;
        end
        ADDRESS_CONFIG: begin
          access_rdata[7:0] = 8'(ENTRIES);
          access_rdata[11:8] = 4'(TILES - 1);
          access_rdata[19:16] = 4'(CHANNELS);
        end
        default: access_rdata = '0;
      endcase
    end
  end

endmodule
