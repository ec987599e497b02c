// Update lane

module lane #(
  parameter int LANES      = 4,
  parameter int GROUP_BITS = $clog2(128 / LANES),
  parameter int ADDR_BITS  = GROUP_BITS + 3
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_mode,

  // Sequencer
  input  logic                 update_start,
  output logic                 update_busy,
  input  logic [1:0]           slot_enable,
  input  logic [2:0]           slot_line0,
  input  logic [2:0]           slot_line1,
  input  logic [7:0]           active_mask,
  input  logic [3:0]           scale,
  output logic                 singular_event,
  output logic                 saturation_event,

  // Vector fetch from the correlator
  output logic                 fetch_valid,
  output logic [ADDR_BITS-1:0] fetch_address,
  input  logic [127:0]         fetch_data,
  input  logic                 fetch_data_valid,

  // Column writes from coefficient-in
  input  logic                 load_valid,
  input  logic [ADDR_BITS-1:0] load_address,
  input  logic [255:0]         load_data,

  // Column reads for coefficient-out
  input  logic                 unload_valid,
  input  logic [ADDR_BITS-1:0] unload_address,
  output logic [255:0]         unload_data,
  output logic                 unload_data_valid
);

  logic                 lane_clk;
  logic                 clock_enable;
  logic                 command_read;
  logic                 command_write;
  logic [ADDR_BITS-1:0] command_address;
  logic                 command_swap;
  logic                 command_operand_x;
  logic                 command_operand_second;
  logic                 command_first_load;
  logic                 command_first_add;
  logic                 command_second_load;
  logic                 command_second_add;
  logic                 command_finalize_first;
  logic                 command_finalize_second;
  logic                 command_take_column;
  logic                 command_send_entry;
  logic                 command_send_partial;
  logic                 command_write_back;
  logic [127:0]         scalar;
  logic [271:0]         result;
  logic [3:0]           slice_saturation;

  // Gate the whole lane, including its macros
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  lane_control #(
    .LANES      (LANES),
    .GROUP_BITS (GROUP_BITS),
    .ADDR_BITS  (ADDR_BITS)
  ) u_control (
    .clk                     (lane_clk),
    .test_mode               (test_mode),
    .reset_n                 (reset_n),
    .clock_enable            (clock_enable),
    .update_start            (update_start),
    .update_busy             (update_busy),
    .slot_enable             (slot_enable),
    .slot_line0              (slot_line0),
    .slot_line1              (slot_line1),
    .active_mask             (active_mask),
    .scale                   (scale),
    .singular_event          (singular_event),
    .saturation_event        (saturation_event),
    .fetch_valid             (fetch_valid),
    .fetch_address           (fetch_address),
    .fetch_data              (fetch_data),
    .fetch_data_valid        (fetch_data_valid),
    .load_valid              (load_valid),
    .unload_valid            (unload_valid),
    .unload_data_valid       (unload_data_valid),
    .command_read            (command_read),
    .command_write           (command_write),
    .command_address         (command_address),
    .command_swap            (command_swap),
    .command_operand_x       (command_operand_x),
    .command_operand_second  (command_operand_second),
    .command_first_load      (command_first_load),
    .command_first_add       (command_first_add),
    .command_second_load     (command_second_load),
    .command_second_add      (command_second_add),
    .command_finalize_first  (command_finalize_first),
    .command_finalize_second (command_finalize_second),
    .command_take_column     (command_take_column),
    .command_send_entry      (command_send_entry),
    .command_send_partial    (command_send_partial),
    .command_write_back      (command_write_back),
    .scalar                  (scalar),
    .result                  (result),
    .slice_saturation        (slice_saturation)
  );

  // Slice s holds rows 2s and 2s+1 of every column
  for (genvar s = 0; s < 4; s++) begin : g_slice
    lane_slice #(
      .LANES      (LANES),
      .GROUP_BITS (GROUP_BITS),
      .ADDR_BITS  (ADDR_BITS)
    ) u_slice (
      .clk                     (lane_clk),
      .reset_n                 (reset_n),
      .test_mode               (test_mode),
      .command_read            (command_read),
      .command_write           (command_write),
      .command_address         (command_address),
      .command_swap            (command_swap),
      .command_operand_x       (command_operand_x),
      .command_operand_second  (command_operand_second),
      .command_first_load      (command_first_load),
      .command_first_add       (command_first_add),
      .command_second_load     (command_second_load),
      .command_second_add      (command_second_add),
      .command_finalize_first  (command_finalize_first),
      .command_finalize_second (command_finalize_second),
      .command_take_column     (command_take_column),
      .command_send_entry      (command_send_entry),
      .command_send_partial    (command_send_partial),
      .command_write_back      (command_write_back),
      .scalar                  (scalar[32*s +: 32]),
      .result                  (result[68*s +: 68]),
      .saturation              (slice_saturation[s]),
      .load_valid              (load_valid),
      .load_address            (load_address),
      .load_data               (load_data[64*s +: 64]),
      .unload_valid            (unload_valid),
      .unload_address          (unload_address)
    );

    // Unload data comes straight from the result registers, four cycles after the request
    assign unload_data[64*s +: 64] = result[68*s +: 64];
  end

endmodule

