// Register port handshake

module register_port
  import buffet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic t_scan_en,

  input  logic w_req,
  output logic w_ack,
  input  logic w_write,
  input  logic [REG_ADDR_BITS-1:0] w_addr,
  input  logic [REG_DATA_BITS-1:0] w_wdata,
  output logic [REG_DATA_BITS-1:0] w_rdata,

  output logic access_valid,
  output logic access_write,
  output logic [REG_ADDR_BITS-1:0] access_addr,
  output logic [REG_DATA_BITS-1:0] access_wdata,
  input  logic [REG_DATA_BITS-1:0] access_rdata
);

  // Ignore requests for 32 cycles after a core reset. This covers four reg_clk periods and both synchronizers,
  // so a request whose acknowledge lasted a reg_clk period before the reset is not served again.
  localparam int IGNORE_CYCLES = 32;
  localparam int IGNORE_BITS = $clog2(IGNORE_CYCLES + 1);

  logic req_to_core;
  logic ack_to_register;
  logic req_synced;
  logic ack_synced;

  // Register clock side

  // Decode the handshake state
  logic request_start;
  logic response_capture;
  logic response_finish;

  assign request_start = w_req & ~req_to_core & ~w_ack & ~ack_synced;
  assign response_capture = req_to_core & ack_synced;
  assign response_finish = w_ack & ~ack_synced & ~w_req;

  // Gate the holding registers
  logic hold_clk;

  clock_gate u_gate_hold (
    .clk(reg_clk),
    .enable(request_start),
    .test_enable(t_scan_en),
    .gated_clk(hold_clk)
  );

  // Capture the request
  // These cross into clk unsynchronized and are used only after the request has passed its synchronizer.
  logic held_write;
  logic [REG_ADDR_BITS-1:0] held_addr;
  logic [REG_DATA_BITS-1:0] held_wdata;

  always_ff @(posedge hold_clk) begin
    held_write <= w_write;
    held_addr <= w_addr;
    held_wdata <= w_wdata;
  end

  // Gate the handshake registers
  logic handshake_clk;

  clock_gate u_gate_handshake (
    .clk(reg_clk),
    .enable(w_req | req_to_core | w_ack | ~reg_rst_n),
    .test_enable(t_scan_en),
    .gated_clk(handshake_clk)
  );

  // Step the handshake
  always_ff @(posedge handshake_clk) begin
    if (!reg_rst_n) begin
      req_to_core <= 1'b0;
      w_ack <= 1'b0;
    end else if (request_start) begin
      req_to_core <= 1'b1;
    end else if (response_capture) begin
      req_to_core <= 1'b0;
      w_ack <= 1'b1;
    end else if (response_finish) begin
      w_ack <= 1'b0;
    end
  end

  // Gate the read data
  logic rdata_capture;
  logic rdata_clk;

  assign rdata_capture = response_capture & ~held_write;

  clock_gate u_gate_rdata (
    .clk(reg_clk),
    .enable(rdata_capture | ~reg_rst_n),
    .test_enable(t_scan_en),
    .gated_clk(rdata_clk)
  );

  // Capture the read data
  logic [REG_DATA_BITS-1:0] read_data;

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      w_rdata <= '0;
    end else begin
      w_rdata <= read_data;
    end
  end

  // Synchronize the acknowledge
  sync_2ff u_sync_ack (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(ack_to_register),
    .q(ack_synced)
  );

  // Core clock side

  // Synchronize the request
  sync_2ff u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_to_core),
    .q(req_synced)
  );

  // Gate the core handshake
  logic [IGNORE_BITS-1:0] ignore_count;
  logic ignore_done;
  logic access_done;
  logic core_ack;
  logic core_clk;

  assign ignore_done = ignore_count[IGNORE_BITS-1];

  clock_gate u_gate_core (
    .clk(clk),
    .enable(req_synced | core_ack | access_valid | access_done | ~ignore_done | ~rst_n),
    .test_enable(t_scan_en),
    .gated_clk(core_clk)
  );

  // Count the ignore window
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ignore_count <= '0;
    end else if (!ignore_done) begin
      ignore_count <= ignore_count + 1'b1;
    end
  end

  // Issue each access once
  // The register file answers from status copies taken in the access cycle, so the read data is sampled and the
  // acknowledge raised one cycle after it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_valid <= req_synced & ~core_ack & ~access_valid & ~access_done & ignore_done;
      access_done <= access_valid;
    end
  end

  // Raise the acknowledge after the access
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (access_done) begin
      core_ack <= 1'b1;
    end else if (!req_synced) begin
      core_ack <= 1'b0;
    end
  end

  // Drop the acknowledge in the first cycle of a core reset
  // core_ack rises at the edge at which rst_n falls when access_done was high, which can glitch, and a reset that
  // starts a few cycles after the acknowledge leaves a pulse shorter than a reg_clk period. The register side can miss
  // either, and its request then stays up and the access is performed again after the ignore window.
  assign ack_to_register = core_ack & rst_n;

  // Pass the held request on
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  // Gate the core read data
  logic read_data_clk;

  clock_gate u_gate_read_data (
    .clk(clk),
    .enable(access_done & ~held_write),
    .test_enable(t_scan_en),
    .gated_clk(read_data_clk)
  );

  // Hold the read data while acknowledged
  always_ff @(posedge read_data_clk) begin
    read_data <= access_rdata;
  end

endmodule
