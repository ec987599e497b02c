// Register bank loads

// Refuse a bound name that the target does not have, which would otherwise become a new net
`default_nettype none

// Count the ticks of one bank's clock, the ticks in which its enable is true and the ticks in
// which its value differs from the last one. The sample is taken before the edge's own update,
// so a change shows one tick after the load that made it.
module bank_counter #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1,
  parameter bit    TRACK = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] value
);

  longint           ticks   = 0;
  longint           loads   = 0;
  longint           changes = 0;
  logic [WIDTH-1:0] last;

  always @(posedge clk) begin
    ticks++;
    if (load === 1'b1)
      loads++;
    if (TRACK && ticks > 1 && value !== last)
      changes++;
    last = value;
  end

  final begin
    if (TRACK)
      $display("BANK %m %s flops %0d ticks %0d loads %0d changes %0d", NAME, WIDTH, ticks, loads, changes);
    else
      $display("BANK %m %s flops %0d ticks %0d loads %0d changes -", NAME, WIDTH, ticks, loads);
  end

endmodule

// Free clock of the whole run
module engine_cycles (
  input logic clk
);

  longint cycles = 0;

  always @(posedge clk)
    cycles++;

  final
    $display("CYCLES %0d", cycles);

endmodule

// Coefficient-out banks
module coefficient_out_loads #(
  parameter int FIFO_DEPTH = 11,
  parameter int ADDR_BITS  = 9,
  parameter int FIFO_BITS  = 4
) (
  input logic                 clk,
  input logic                 push,
  input logic                 pop,
  input logic                 issue,
  input logic [FIFO_BITS-1:0] write_pointer,
  input logic [255:0]         fifo_data [FIFO_DEPTH],
  input logic [255:0]         column_data [4],
  input logic                 column_valid [4],
  input logic [1:0]           request_lanes [4],
  input logic [ADDR_BITS-1:0] request_address [4],
  input logic [255:0]         coef_out_data,
  input logic                 coef_out_valid,
  input logic [38:0]          counters
);

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    bank_counter #(.NAME($sformatf("fifo_data[%0d]", entry)), .WIDTH(256)) u_count (
      .clk (clk), .load (push && write_pointer == FIFO_BITS'(entry)), .value (fifo_data[entry]));
  end

  // Stage 0 is empty at two lanes, since the band of lane 0 starts at stage 1
  for (genvar stage = 1; stage < 4; stage++) begin : g_column
    bank_counter #(.NAME($sformatf("column_data[%0d]", stage)), .WIDTH(256)) u_count (
      .clk (clk), .load (1'b1), .value (column_data[stage]));
  end

  bank_counter #(.NAME("column_valid"), .WIDTH(3)) u_column_valid (
    .clk (clk), .load (1'b1), .value ({column_valid[1], column_valid[2], column_valid[3]}));
  bank_counter #(.NAME("request_lanes"), .WIDTH(8)) u_request_lanes (
    .clk (clk), .load (1'b1), .value ({request_lanes[0], request_lanes[1], request_lanes[2], request_lanes[3]}));
  bank_counter #(.NAME("request_address"), .WIDTH(4 * ADDR_BITS)) u_request_address (
    .clk (clk), .load (1'b1),
    .value ({request_address[0], request_address[1], request_address[2], request_address[3]}));
  bank_counter #(.NAME("coef_out_data"), .WIDTH(256)) u_port_data (
    .clk (clk), .load (pop), .value (coef_out_data));
  bank_counter #(.NAME("coef_out_valid"), .WIDTH(1)) u_port_valid (
    .clk (clk), .load (1'b1), .value (coef_out_valid));
  bank_counter #(.NAME("counters"), .WIDTH(39)) u_counters (
    .clk (clk), .load (1'b1), .value (counters));

endmodule

// Coefficient-in banks
module coefficient_in_loads #(
  parameter int ADDR_BITS = 9
) (
  input logic                 clk,
  input logic [255:0]         stage_data [4],
  input logic [ADDR_BITS-1:0] stage_address [4],
  input logic [1:0]           stage_lanes [4],
  input logic [10:0]          load_count,
  input logic                 coef_in_ready
);

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    bank_counter #(.NAME($sformatf("stage_data[%0d]", stage)), .WIDTH(256)) u_count (
      .clk (clk), .load (1'b1), .value (stage_data[stage]));
  end

  bank_counter #(.NAME("stage_address"), .WIDTH(4 * ADDR_BITS)) u_stage_address (
    .clk (clk), .load (1'b1), .value ({stage_address[0], stage_address[1], stage_address[2], stage_address[3]}));
  bank_counter #(.NAME("stage_lanes"), .WIDTH(8)) u_stage_lanes (
    .clk (clk), .load (1'b1), .value ({stage_lanes[0], stage_lanes[1], stage_lanes[2], stage_lanes[3]}));
  bank_counter #(.NAME("load_count"), .WIDTH(11)) u_load_count (
    .clk (clk), .load (1'b1), .value (load_count));
  bank_counter #(.NAME("coef_in_ready"), .WIDTH(1)) u_ready (
    .clk (clk), .load (1'b1), .value (coef_in_ready));

endmodule

// Lane slice banks, on the lane clock
module lane_slice_loads #(
  parameter int MACROS       = 2,
  parameter int COMMAND_BITS = 24
) (
  input logic                    clk,
  input logic                    load_valid,
  input logic                    first_load,
  input logic                    first_add,
  input logic                    second_load,
  input logic                    second_add,
  input logic                    take_column,
  input logic                    finalize_first,
  input logic                    finalize_second,
  input logic                    send_entry,
  input logic                    send_partial,
  input logic                    write_back,
  input logic [2:0]              unload_stage,
  input logic [63:0]             capture [MACROS],
  input logic [31:0]             operand_a,
  input logic [31:0]             operand_b,
  input logic [127:0]            product,
  input logic [143:0]            accumulator_first,
  input logic [143:0]            accumulator_second,
  input logic [31:0]             x_first,
  input logic [31:0]             x_second,
  input logic [63:0]             write_data,
  input logic [67:0]             result,
  input logic [COMMAND_BITS-1:0] command_relay,
  input logic [31:0]             scalar_relay,
  input logic [7:0]              port_address,
  input logic [19:0]             control
);

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_capture
    bank_counter #(.NAME($sformatf("capture[%0d]", macro)), .WIDTH(64)) u_count (
      .clk (clk), .load (1'b1), .value (capture[macro]));
  end

  bank_counter #(.NAME("operand_a"), .WIDTH(32)) u_operand_a (
    .clk (clk), .load (1'b1), .value (operand_a));
  bank_counter #(.NAME("operand_b"), .WIDTH(32)) u_operand_b (
    .clk (clk), .load (1'b1), .value (operand_b));
  bank_counter #(.NAME("product"), .WIDTH(128)) u_product (
    .clk (clk), .load (1'b1), .value (product));
  bank_counter #(.NAME("accumulator_first"), .WIDTH(72)) u_accumulator_first (
    .clk (clk), .load (first_load || first_add), .value (accumulator_first[71:0]));
  bank_counter #(.NAME("accumulator_second"), .WIDTH(72)) u_accumulator_second (
    .clk (clk), .load (second_load || second_add), .value (accumulator_second[71:0]));
  bank_counter #(.NAME("x_first"), .WIDTH(32)) u_x_first (
    .clk (clk), .load (take_column || finalize_first), .value (x_first));
  bank_counter #(.NAME("x_second"), .WIDTH(32)) u_x_second (
    .clk (clk), .load (take_column || finalize_second), .value (x_second));
  bank_counter #(.NAME("write_data"), .WIDTH(64)) u_write_data (
    .clk (clk), .load (load_valid || write_back), .value (write_data));
  bank_counter #(.NAME("result"), .WIDTH(68)) u_result (
    .clk (clk), .load (unload_stage[2] || finalize_first || send_entry || send_partial), .value (result));
  bank_counter #(.NAME("relays"), .WIDTH(COMMAND_BITS + 32)) u_relays (
    .clk (clk), .load (1'b1), .value ({command_relay, scalar_relay}));
  bank_counter #(.NAME("port_address"), .WIDTH(8)) u_port_address (
    .clk (clk), .load (1'b1), .value (port_address));
  bank_counter #(.NAME("control"), .WIDTH(20)) u_control (
    .clk (clk), .load (1'b1), .value (control));

endmodule

// Lane control banks, on the lane clock
module lane_control_loads (
  input logic         clk,
  input logic         fetch_word_valid,
  input logic         fetch_data_valid,
  input logic         take_entry,
  input logic         take_partial,
  input logic         launch_vector,
  input logic         launch_z,
  input logic [31:0]  vector [8],
  input logic [31:0]  y_store [8],
  input logic [127:0] fetch_word,
  input logic [127:0] scalar,
  input logic [35:0]  partial_re [4],
  input logic [35:0]  partial_im [4],
  input logic [271:0] result_relay
);

  bank_counter #(.NAME("vector"), .WIDTH(256)) u_vector (
    .clk (clk), .load (fetch_word_valid), .value ({vector[0], vector[1], vector[2], vector[3], vector[4], vector[5], vector[6], vector[7]}));
  bank_counter #(.NAME("y_store"), .WIDTH(256)) u_y_store (
    .clk (clk), .load (take_entry || take_partial), .value ({y_store[0], y_store[1], y_store[2], y_store[3], y_store[4], y_store[5], y_store[6], y_store[7]}));
  bank_counter #(.NAME("fetch_word"), .WIDTH(128)) u_fetch_word (
    .clk (clk), .load (fetch_data_valid), .value (fetch_word));
  bank_counter #(.NAME("scalar"), .WIDTH(128)) u_scalar (
    .clk (clk), .load (launch_vector || launch_z), .value (scalar));
  bank_counter #(.NAME("partial"), .WIDTH(288)) u_partial (
    .clk (clk), .load (1'b1), .value ({partial_re[0], partial_re[1], partial_re[2], partial_re[3],
                                          partial_im[0], partial_im[1], partial_im[2], partial_im[3]}));
  bank_counter #(.NAME("result_relay"), .WIDTH(272)) u_result_relay (
    .clk (clk), .load (1'b1), .value (result_relay));

  // Count the rest of the unit as one bank clocked on every lane tick
  bank_counter #(.NAME("control"), .WIDTH(1), .TRACK(0)) u_control (
    .clk (clk), .load (1'b1), .value (1'b0));

endmodule

// Correlator banks, on the correlator clock
module correlator_loads (
  input logic         clk,
  input logic         sample_accept,
  input logic [255:0] capture,
  input logic [127:0] sum,
  input logic [36:0]  sample
);

  bank_counter #(.NAME("capture"), .WIDTH(256)) u_capture (
    .clk (clk), .load (1'b1), .value (capture));
  bank_counter #(.NAME("sum"), .WIDTH(128)) u_sum (
    .clk (clk), .load (1'b1), .value (sum));
  bank_counter #(.NAME("sample"), .WIDTH(37)) u_sample (
    .clk (clk), .load (sample_accept), .value (sample));
  bank_counter #(.NAME("control"), .WIDTH(1), .TRACK(0)) u_control (
    .clk (clk), .load (1'b1), .value (1'b0));

endmodule

// Ingest banks
module ingest_loads (
  input logic        clk,
  input logic        accept,
  input logic        head_pop,
  input logic        head_valid,
  input logic        spare_valid,
  input logic        load_samples,
  input logic        acquire_start,
  input logic        accumulate,
  input logic [61:0] head_beat,
  input logic [61:0] spare_beat,
  input logic [47:0] sample_data,
  input logic [18:0] sample_tags,
  input logic [79:0] expected
);

  bank_counter #(.NAME("head_beat"), .WIDTH(62)) u_head_beat (
    .clk (clk), .load ((head_pop && spare_valid) || (accept && (!head_valid || head_pop))), .value (head_beat));
  bank_counter #(.NAME("spare_beat"), .WIDTH(62)) u_spare_beat (
    .clk (clk), .load (accept && head_valid && !head_pop), .value (spare_beat));
  bank_counter #(.NAME("sample_data"), .WIDTH(48)) u_sample_data (
    .clk (clk), .load (load_samples), .value (sample_data));
  bank_counter #(.NAME("sample_tags"), .WIDTH(19)) u_sample_tags (
    .clk (clk), .load (load_samples), .value (sample_tags));
  bank_counter #(.NAME("expected"), .WIDTH(80)) u_expected (
    .clk (clk), .load (acquire_start || (head_pop && accumulate)), .value (expected));
  bank_counter #(.NAME("control"), .WIDTH(1), .TRACK(0)) u_control (
    .clk (clk), .load (1'b1), .value (1'b0));

endmodule

bind join_engine engine_cycles u_bank_cycles (.clk (clk));

bind coefficient_out coefficient_out_loads #(
  .FIFO_DEPTH (FIFO_DEPTH),
  .ADDR_BITS  (ADDR_BITS),
  .FIFO_BITS  (FIFO_BITS)
) u_bank_loads (
  .clk             (clk),
  .push            (push),
  .pop             (pop),
  .issue           (issue),
  .write_pointer   (write_pointer),
  .fifo_data       (fifo_data),
  .column_data     (column_data),
  .column_valid    (column_valid),
  .request_lanes   (request_lanes),
  .request_address (request_address),
  .coef_out_data   (coef_out_data),
  .coef_out_valid  (coef_out_valid),
  .counters        ({unloading, issued, credits, write_pointer, read_pointer, fifo_count, delivered,
                     unload_done})
);

bind coefficient_in coefficient_in_loads #(
  .ADDR_BITS (ADDR_BITS)
) u_bank_loads (
  .clk           (clk),
  .stage_data    (stage_data),
  .stage_address (stage_address),
  .stage_lanes   (stage_lanes),
  .load_count    (load_count),
  .coef_in_ready (coef_in_ready)
);

bind lane_slice lane_slice_loads #(
  .MACROS       (MACROS),
  .COMMAND_BITS (COMMAND_BITS)
) u_bank_loads (
  .clk                (clk),
  .load_valid         (load_valid),
  .first_load         (first_load),
  .first_add          (first_add),
  .second_load        (second_load),
  .second_add         (second_add),
  .take_column        (take_column),
  .finalize_first     (finalize_first),
  .finalize_second    (finalize_second),
  .send_entry         (send_entry),
  .send_partial       (send_partial),
  .write_back         (write_back),
  .unload_stage       (unload_stage),
  .capture            (capture),
  .operand_a          (operand_a),
  .operand_b          (operand_b),
  .product            ({u_multiplier.product_rr, u_multiplier.product_ii, u_multiplier.product_ri,
                        u_multiplier.product_ir}),
  .accumulator_first  ({accumulator_first_re, accumulator_first_im}),
  .accumulator_second ({accumulator_second_re, accumulator_second_im}),
  .x_first            (x_first),
  .x_second           (x_second),
  .write_data         (write_data),
  .result             (result),
  .command_relay      (g_relay.command_relay),
  .scalar_relay       (g_relay.scalar_relay),
  .port_address       (port_address),
  .control            ({swap, first_load, first_add, second_load, second_add, finalize_first,
                        finalize_second, take_column, send_entry, send_partial, write_back, unload_stage,
                        saturation, port_write, macro_enable, g_two_macros.read_macro,
                        g_two_macros.capture_macro})
);

bind lane_control lane_control_loads u_bank_loads (
  .clk              (clk),
  .fetch_word_valid (fetch_word_valid),
  .fetch_data_valid (fetch_data_valid),
  .take_entry       (take_entry),
  .take_partial     (take_partial),
  .launch_vector    (launch_vector),
  .launch_z         (launch_z),
  .vector           (vector),
  .y_store          (y_store),
  .fetch_word       (fetch_word),
  .scalar           (scalar),
  .partial_re       (partial_re),
  .partial_im       (partial_im),
  .result_relay     (g_relay.result_relay)
);

bind correlator correlator_loads u_bank_loads (
  .clk           (gated_clk),
  .sample_accept (sample_accept),
  .capture       (capture),
  .sum           (sum),
  .sample        ({line, symbol, group, error_real, error_imag})
);

bind ingest ingest_loads u_bank_loads (
  .clk           (clk),
  .accept        (accept),
  .head_pop      (head_pop),
  .head_valid    (head_valid),
  .spare_valid   (spare_valid),
  .load_samples  (load_samples),
  .acquire_start (acquire_start),
  .accumulate    (accumulate),
  .head_beat     (head_beat),
  .spare_beat    (spare_beat),
  .sample_data   (sample_data),
  .sample_tags   ({sample_line, sample_symbol, sample_group}),
  .expected      ({expected[0], expected[1], expected[2], expected[3], expected[4], expected[5], expected[6], expected[7]})
);

// Clock gate cell for the simulator. The kit's own model needs user primitives and specify delays,
// which the simulator does not take, so the latch is written out here.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open;

  always_latch begin
    if (!CLK)
      open = GATE || SCE;
  end

  assign GCLK = CLK && open;

endmodule

`default_nettype wire
