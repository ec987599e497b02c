// Update schedule trace

// Refuse a bound name that the target does not have, which would otherwise become a new net
`default_nettype none

package update_trace;
  // Free-running cycle count and the cycle of phase 0 of each traced update of lane 0
  longint cycle = 0;
  longint origin [5] = '{-1, -1, -1, -1, -1};
  int     update_count = 0;

  // Cycles of the events of one traced item, relative to the origin of the update they fall in
  typedef longint events_t [$];

  // Write a list of offsets as runs of equal step
  function automatic string runs(events_t offsets);
    string text;
    int    index;
    text = "";
    index = 0;
    while (index < offsets.size()) begin
      int last = index;
      longint step = (index + 1 < offsets.size()) ? offsets[index + 1] - offsets[index] : 1;
      while (last + 1 < offsets.size() && offsets[last + 1] - offsets[last] == step && step <= 2)
        last++;
      if (last == index)
        text = {text, $sformatf(" %0d", offsets[index])};
      else if (step == 1)
        text = {text, $sformatf(" %0d-%0d", offsets[index], offsets[last])};
      else
        text = {text, $sformatf(" %0d-%0d/%0d", offsets[index], offsets[last], step)};
      index = last + 1;
    end
    return text == "" ? " none" : text;
  endfunction
endpackage

// Record the cycles of one event in the third and fourth update of lane 0, a column and a row update
module update_event #(
  parameter string NAME = ""
) (
  input logic clk,
  input bit   traced,
  input logic event_on
);

  update_trace::events_t column_events;
  update_trace::events_t row_events;

  always @(posedge clk) begin
    if (traced && event_on === 1'b1) begin
      if (update_trace::origin[3] >= 0 && update_trace::cycle >= update_trace::origin[3]) begin
        if (update_trace::origin[4] < 0 || update_trace::cycle < update_trace::origin[4])
          row_events.push_back(update_trace::cycle - update_trace::origin[3]);
      end else if (update_trace::origin[2] >= 0 && update_trace::cycle >= update_trace::origin[2]) begin
        column_events.push_back(update_trace::cycle - update_trace::origin[2]);
      end
    end
  end

  final begin
    if (traced) begin
      $display("PHASES column update, %s:%s", NAME, update_trace::runs(column_events));
      $display("PHASES row update, %s:%s", NAME, update_trace::runs(row_events));
    end
  end

endmodule

// Lane control: mark each update of lane 0 and trace its own items
module lane_control_phases (
  input logic       clk,
  input logic       running,
  input logic [5:0] phase,
  input logic       row_update,
  input logic       read_pass,
  input logic       next_write,
  input logic       launch_vector,
  input logic       launch_z,
  input logic       fetch_start,
  input logic       fetch_word_valid,
  input logic       take_entry,
  input logic       take_partial,
  input logic       reciprocal_input,
  input logic       take_z_operand
);

  bit lane_zero;

  initial begin
    lane_zero = $sformatf("%m") == "join_engine_tb.dut.gen_lane[0].u_lane.u_control.u_update_phases";
    if (lane_zero)
      $display("PHASES tracing %m");
  end

  // Count and mark between the edges, so that every event sampled at an edge sees both settled
  always @(negedge clk) begin
    if (lane_zero) begin
      update_trace::cycle++;
      if (running && phase == 6'd0 && update_trace::update_count < 5) begin
        update_trace::origin[update_trace::update_count] = update_trace::cycle;
        if (row_update)
          $display("PHASES update %0d is a row update", update_trace::update_count);
        else
          $display("PHASES update %0d is a column update", update_trace::update_count);
        update_trace::update_count++;
      end
    end
  end

  update_event #("control read command") u_read (.clk, .traced (lane_zero), .event_on (read_pass));
  update_event #("control write command") u_write (.clk, .traced (lane_zero), .event_on (next_write));
  update_event #("control vector launch") u_vector (.clk, .traced (lane_zero), .event_on (launch_vector));
  update_event #("control z launch") u_z (.clk, .traced (lane_zero), .event_on (launch_z));
  update_event #("control fetch start") u_fetch (.clk, .traced (lane_zero), .event_on (fetch_start));
  update_event #("control vector load") u_vector_load (.clk, .traced (lane_zero), .event_on (fetch_word_valid));
  update_event #("control y store entry") u_entry (.clk, .traced (lane_zero), .event_on (take_entry));
  update_event #("control y store partial") u_partial (.clk, .traced (lane_zero), .event_on (take_partial));
  update_event #("control reciprocal input") u_reciprocal (.clk, .traced (lane_zero), .event_on (reciprocal_input));
  update_event #("control scale operand") u_scale (.clk, .traced (lane_zero), .event_on (take_z_operand));

endmodule

// Lane slice 0 of lane 0: the add stage, the capture, x, write and result registers
module lane_slice_phases (
  input logic       clk,
  input logic [1:0] read_done,
  input logic       first_load,
  input logic       first_add,
  input logic       second_load,
  input logic       second_add,
  input logic       take_column,
  input logic       finalize_first,
  input logic       finalize_second,
  input logic       write_back,
  input logic       send_entry,
  input logic       send_partial,
  input logic       port_write,
  input logic [1:0] macro_enable
);

  bit slice_zero;

  initial begin
    slice_zero = $sformatf("%m") == "join_engine_tb.dut.gen_lane[0].u_lane.g_slice[0].u_slice.u_update_phases";
    if (slice_zero)
      $display("PHASES tracing %m");
  end

  update_event #("slice capture 0") u_capture0 (.clk, .traced (slice_zero), .event_on (read_done[0]));
  update_event #("slice capture 1") u_capture1 (.clk, .traced (slice_zero), .event_on (read_done[1]));
  update_event #("slice first accumulator") u_first (.clk, .traced (slice_zero), .event_on (first_load || first_add));
  update_event #("slice second accumulator") u_second (.clk, .traced (slice_zero), .event_on (second_load || second_add));
  update_event #("slice x") u_x (.clk, .traced (slice_zero), .event_on (take_column || finalize_first || finalize_second));
  update_event #("slice write back") u_write (.clk, .traced (slice_zero), .event_on (write_back));
  update_event #("slice result") u_result (.clk, .traced (slice_zero), .event_on (send_entry || send_partial || finalize_first));
  update_event #("slice macro write") u_macro_write (.clk, .traced (slice_zero), .event_on (port_write && macro_enable != 2'd0));

endmodule

bind lane_control lane_control_phases u_update_phases (
  .clk              (clk),
  .running          (running),
  .phase            (phase),
  .row_update       (row_update),
  .read_pass        (read_pass),
  .next_write       (next_write),
  .launch_vector    (launch_vector),
  .launch_z         (launch_z),
  .fetch_start      (fetch_start),
  .fetch_word_valid (fetch_word_valid),
  .take_entry       (take_entry),
  .take_partial     (take_partial),
  .reciprocal_input (running && phase == 6'(20 + 2 * HOPS)),
  .take_z_operand   (take_z_operand)
);

bind lane_slice lane_slice_phases u_update_phases (
  .clk             (clk),
  .read_done       (read_done),
  .first_load      (first_load),
  .first_add       (first_add),
  .second_load     (second_load),
  .second_add      (second_add),
  .take_column     (take_column),
  .finalize_first  (finalize_first),
  .finalize_second (finalize_second),
  .write_back      (write_back),
  .send_entry      (send_entry),
  .send_partial    (send_partial),
  .port_write      (port_write),
  .macro_enable    (macro_enable)
);

// Clock gate cell for the simulator, written out as in the bank load counters, because the kit's
// model needs user primitives and specify delays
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
