// Two-level read mux

module read_mux
  import buffet_pkg::*;
(
  input  logic                              root_clk,
  input  logic                              reset_released,
  input  logic                              test_enable,

  // Read leaving its check slot
  input  logic                              read_go,
  input  logic                              read_error,
  input  logic [OFFSET_BITS-1:0]            read_index,

  // Update word forwarded in place of the entry
  input  logic                              forward,
  input  logic                              forward_request,
  input  logic [WORD_BITS-1:0]              update_slot,
  input  logic [WORD_BITS-1:0]              update_request,

  input  logic [ENTRIES-1:0][WORD_BITS-1:0] entries,

  output logic [WORD_BITS-1:0]              read_data,
  output logic                              read_data_valid,
  output logic                              active
);

  localparam int GROUPS = (ENTRIES + 7) / 8;
  localparam int GROUP_BITS = OFFSET_BITS - 3;
  localparam int GROUP_SLOTS = 1 << GROUP_BITS;

  logic [GROUP_SLOTS-1:0][WORD_BITS-1:0] group_outputs;

  logic                                  control_clk;
  logic                                  stage_valid_q;
  logic                                  output_valid_q;

  logic                                  stage_clk;
  logic [GROUPS-1:0][WORD_BITS-1:0]      group_data;
  logic [GROUP_BITS-1:0]                 group_select_q;
  logic                                  stage_error_q;
  logic [WORD_BITS-1:0]                  forward_word;

  logic                                  output_clk;
  logic [WORD_BITS-1:0]                  output_data_q;

  // Valid bits
  clock_gate u_control_gate (
    .clk         (root_clk),
    .enable      (read_go | stage_valid_q | output_valid_q | !reset_released),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_released) begin
      stage_valid_q <= 1'b0;
      output_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= read_go;
      output_valid_q <= stage_valid_q;
    end
  end

  // First level
  clock_gate u_stage_gate (
    .clk         (root_clk),
    .enable      (read_go),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // Steer a forwarded word through group 0, which keeps it off the output register's path
  assign forward_word = forward_request ? update_request : update_slot;

  always_ff @(posedge stage_clk) begin
    group_select_q <= forward ? '0 : read_index[OFFSET_BITS-1:3];
    stage_error_q <= read_error;
  end

  // Arrange entries in groups of eight, the last one padded with zero
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0][WORD_BITS-1:0] members;
    logic [WORD_BITS-1:0]      data_q;

    for (genvar j = 0; j < 8; j++) begin : g_member
      if (g * 8 + j < ENTRIES) begin : g_entry
        assign members[j] = entries[g * 8 + j];
      end else begin : g_pad
        assign members[j] = '0;
      end
    end

    // Select within the group
    if (g == 0) begin : g_forward
      always_ff @(posedge stage_clk) begin
        data_q <= forward ? forward_word : members[read_index[2:0]];
      end
    end else begin : g_plain
      always_ff @(posedge stage_clk) begin
        data_q <= members[read_index[2:0]];
      end
    end

    assign group_data[g] = data_q;
  end

  // Select the group
  for (genvar g = 0; g < GROUP_SLOTS; g++) begin : g_slot
    if (g < GROUPS) begin : g_used
      assign group_outputs[g] = group_data[g];
    end else begin : g_unused
      assign group_outputs[g] = '0;
    end
  end

  // Output register, zero for an offset beyond the window
  clock_gate u_output_gate (
    .clk         (root_clk),
    .enable      (stage_valid_q),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data_q <= stage_error_q ? '0 : group_outputs[group_select_q];
  end

  assign read_data = output_data_q;
  assign read_data_valid = output_valid_q;
  assign active = stage_valid_q | output_valid_q;

endmodule
