// Update lane control

module lane_control #(
  parameter int LANES      = 4,
  parameter int GROUP_BITS = $clog2(128 / LANES),
  parameter int ADDR_BITS  = GROUP_BITS + 3
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 reset_n,
  output logic                 clock_enable,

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

  // Coefficient port activity
  input  logic                 load_valid,
  input  logic                 unload_valid,
  output logic                 unload_data_valid,

  // Schedule broadcast to the slices
  output logic                 command_read,
  output logic                 command_write,
  output logic [ADDR_BITS-1:0] command_address,
  output logic                 command_swap,
  output logic                 command_operand_x,
  output logic                 command_operand_second,
  output logic                 command_first_load,
  output logic                 command_first_add,
  output logic                 command_second_load,
  output logic                 command_second_add,
  output logic                 command_finalize_first,
  output logic                 command_finalize_second,
  output logic                 command_take_column,
  output logic                 command_send_entry,
  output logic                 command_send_partial,
  output logic                 command_write_back,

  // Scalars to and from the slices, slice s in bits [32s+31:32s] and [68s+67:68s]
  output logic [127:0]         scalar,
  input  logic [271:0]         result,
  input  logic [3:0]           slice_saturation
);

  // Register stages between the spine and a slice, each way
  localparam int HOPS        = (LANES == 2) ? 2 : 1;
  // Phase of the first write-pass read, and the update period, both as seen at the slices
  localparam int WRITE_START = 31 + 2 * HOPS;
  localparam int PERIOD      = 49 + 2 * HOPS;
  localparam int FETCH_PHASE = 20;
  localparam int DRAIN       = 2 * HOPS + 1;

  typedef enum logic [1:0] {
    IDLE,
    PROLOGUE,
    RUN,
    FINISH
  } state_t;

  // Saturate a rounded value to a 16-bit part
  function automatic logic [15:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7fff;
    end
    if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic clamps(input logic signed [23:0] value);
    return value > 24'sd32767 || value < -24'sd32768;
  endfunction

  // Estimate of a correlation part, rounded half up after the shift
  function automatic logic [15:0] estimate(input logic [15:0] part, input logic [3:0] shift);
    logic signed [16:0] biased;
    biased = 17'($signed(part));
    if (shift != 4'd0) begin
      biased = biased + (17'sd1 <<< (shift - 4'd1));
    end
    return 16'(biased >>> shift);
  endfunction

  // Relay the slice results through one more stage when the lane spans two bands
  logic [271:0] result_in;
  logic [3:0]   saturation_in;

  generate
    if (LANES == 2) begin : g_relay
      logic [271:0] result_relay;
      logic [3:0]   saturation_relay;

      always_ff @(posedge clk) begin
        result_relay <= result;
      end

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          saturation_relay <= '0;
        end else begin
          saturation_relay <= slice_saturation;
        end
      end

      assign result_in     = result_relay;
      assign saturation_in = saturation_relay;
    end else begin : g_direct
      assign result_in     = result;
      assign saturation_in = slice_saturation;
    end
  endgenerate

  // Update sequence: per group the column and row updates of slot 0, then of slot 1
  state_t                state;
  logic [5:0]            phase;
  logic [2:0]            drain_count;
  logic [GROUP_BITS-1:0] group;
  logic [1:0]            step;
  logic [1:0]            first_step;
  logic [1:0]            last_step;
  logic [GROUP_BITS-1:0] next_group;
  logic [1:0]            next_step;
  logic                  last_update;
  logic                  row_update;
  logic [2:0]            line;
  logic                  fetch_done;
  logic                  running;

  assign first_step  = slot_enable[0] ? 2'd0 : 2'd2;
  assign last_step   = slot_enable[1] ? 2'd3 : 2'd1;
  assign last_update = step == last_step && group == '1;
  assign next_group  = (step == last_step) ? group + 1'b1 : group;
  assign next_step   = (step == last_step) ? first_step : step + 2'd1;
  assign row_update  = step[0];
  assign line        = step[1] ? slot_line1 : slot_line0;
  assign running     = state == RUN;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state       <= IDLE;
      phase       <= '0;
      drain_count <= '0;
      group       <= '0;
      step        <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (update_start) begin
            group <= '0;
            step  <= first_step;
            phase <= '0;
            state <= (slot_enable == 2'd0) ? FINISH : PROLOGUE;
          end
        end
        PROLOGUE: begin
          if (fetch_done) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (phase == 6'(PERIOD - 1)) begin
            phase <= '0;
            if (last_update) begin
              drain_count <= 3'(DRAIN);
              state       <= FINISH;
            end else begin
              group <= next_group;
              step  <= next_step;
            end
          end else begin
            phase <= phase + 6'd1;
          end
        end
        default: begin
          if (drain_count == 3'd0) begin
            state <= IDLE;
          end else begin
            drain_count <= drain_count - 3'd1;
          end
        end
      endcase
    end
  end

  assign update_busy = state != IDLE;

  // Fetch the vector of the next update while the current one runs
  logic                  fetch_start;
  logic [GROUP_BITS-1:0] fetch_group;
  logic                  fetch_row;
  logic                  fetch_slot;
  logic [2:0]            fetch_line;
  logic [2:0]            requests_left;
  logic [2:0]            responses_left;
  logic [1:0]            request_index;
  logic [1:0]            response_index;
  logic [127:0]          fetch_word;
  logic [1:0]            fetch_word_index;
  logic                  fetch_word_valid;

  assign fetch_start = (state == IDLE && update_start && slot_enable != 2'd0)
                       || (running && phase == 6'(FETCH_PHASE) && !last_update);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_group      <= '0;
      fetch_row        <= 1'b0;
      fetch_slot       <= 1'b0;
      fetch_line       <= '0;
      requests_left    <= '0;
      responses_left   <= '0;
      request_index    <= '0;
      response_index   <= '0;
      fetch_valid      <= 1'b0;
      fetch_word_valid <= 1'b0;
      fetch_word_index <= '0;
    end else begin
      fetch_word_valid <= fetch_data_valid;
      if (fetch_data_valid) begin
        fetch_word_index <= response_index;
        response_index   <= response_index + 2'd1;
      end
      if (fetch_word_valid && responses_left != 3'd0) begin
        responses_left <= responses_left - 3'd1;
      end
      fetch_valid <= requests_left != 3'd0;
      if (requests_left != 3'd0) begin
        requests_left <= requests_left - 3'd1;
        request_index <= request_index + 2'd1;
      end
      if (fetch_start) begin
        if (state == IDLE) begin
          fetch_group <= '0;
          fetch_row   <= first_step[0];
          fetch_slot  <= first_step[1];
          fetch_line  <= first_step[1] ? slot_line1 : slot_line0;
        end else begin
          fetch_group <= next_group;
          fetch_row   <= next_step[0];
          fetch_slot  <= next_step[1];
          fetch_line  <= next_step[1] ? slot_line1 : slot_line0;
        end
        requests_left  <= (state == IDLE ? first_step[0] : next_step[0]) ? 3'd2 : 3'd4;
        responses_left <= (state == IDLE ? first_step[0] : next_step[0]) ? 3'd2 : 3'd4;
        request_index  <= '0;
        response_index <= '0;
      end
    end
  end

  // Words 0 to 3 hold C for both slots, words 4 + 2j and 5 + 2j hold R of slot j
  always_ff @(posedge clk) begin
    fetch_address <= {fetch_group, fetch_row ? {1'b1, fetch_slot, request_index[0]} : {1'b0, request_index}};
  end

  // Clock the fetch word only when a word arrives
  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_data_valid),
    .test_enable (test_mode),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_word <= fetch_data;
  end

  assign fetch_done = requests_left == 3'd0 && responses_left == 3'd0;

  // Scale and mask the fetched entries into the vector u or w
  logic [31:0] vector [8];
  logic [7:0]  row_keep;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_keep[k] = active_mask[k]
                    && !(slot_enable[0] && int'(slot_line0) == k)
                    && !(slot_enable[1] && int'(slot_line1) == k);
    end
  end

  // Clock the vector only when a fetched word is scaled into it
  logic vector_clk;

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (fetch_word_valid),
    .test_enable (test_mode),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (fetch_row) begin
      for (int q = 0; q < 4; q++) begin
        if (row_keep[{fetch_word_index[0], 2'(q)}]) begin
          vector[{fetch_word_index[0], 2'(q)}] <= {estimate(fetch_word[32*q+16 +: 16], scale),
                                                   estimate(fetch_word[32*q +: 16], scale)};
        end else begin
          vector[{fetch_word_index[0], 2'(q)}] <= '0;
        end
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (fetch_line == {fetch_word_index, 1'(h)}) begin
          vector[{fetch_word_index, 1'(h)}] <= '0;
        end else begin
          vector[{fetch_word_index, 1'(h)}] <= {estimate(fetch_word[64*h+32*fetch_slot+16 +: 16], scale),
                                                estimate(fetch_word[64*h+32*fetch_slot +: 16], scale)};
        end
      end
    end
  end

  // Decode the schedule for the slices. The phase counts at the slice ports: the read pass reads at
  // 0, 2, .., 14, the write pass reads at WRITE_START + 2j and writes back three cycles later, and a
  // slice result reaches this unit 2 * HOPS phases after the slice registered it. Columns are
  // visited from the joiner's own (L, L+1, ..), so that a row update finds x and y at L first.
  logic                 next_read;
  logic                 next_write;
  logic [2:0]           next_column;
  logic                 read_pass;
  logic                 write_pass;
  logic                 skip;
  logic [3:0]           write_offset;
  logic [3:0]           read_back_offset;

  assign read_back_offset = 4'(phase - 6'(WRITE_START));
  assign write_offset     = 4'(phase - 6'(WRITE_START + 3));
  assign read_pass        = running && phase <= 6'd14 && !phase[0];
  assign write_pass       = running && !skip && phase >= 6'(WRITE_START) && phase <= 6'(WRITE_START + 14)
                            && !read_back_offset[0];
  assign next_write       = running && !skip && phase >= 6'(WRITE_START + 3) && phase <= 6'(WRITE_START + 17)
                            && !write_offset[0];
  assign next_read        = read_pass || write_pass;

  always_comb begin
    if (phase <= 6'd14) begin
      next_column = line + phase[3:1];
    end else if (next_write) begin
      next_column = line + write_offset[3:1];
    end else begin
      next_column = line + read_back_offset[3:1];
    end
  end

  logic operation_window;
  logic write_region;

  assign operation_window = running && phase >= 6'd3 && phase <= 6'd20;
  assign write_region     = running && phase >= 6'(WRITE_START) && phase <= 6'(WRITE_START + 16);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_read            <= 1'b0;
      command_write           <= 1'b0;
      command_swap            <= 1'b0;
      command_operand_x       <= 1'b0;
      command_operand_second  <= 1'b0;
      command_first_load      <= 1'b0;
      command_first_add       <= 1'b0;
      command_second_load     <= 1'b0;
      command_second_add      <= 1'b0;
      command_finalize_first  <= 1'b0;
      command_finalize_second <= 1'b0;
      command_take_column     <= 1'b0;
      command_send_entry      <= 1'b0;
      command_send_partial    <= 1'b0;
      command_write_back      <= 1'b0;
    end else begin
      command_read            <= next_read;
      command_write           <= next_write;
      command_swap            <= line[0];
      command_operand_x       <= write_region;
      command_operand_second  <= !phase[0];
      command_first_load      <= (operation_window && !row_update && phase == 6'd4)
                                 || (operation_window && row_update && !phase[0] && phase >= 6'd4 && phase <= 6'd18)
                                 || (write_region && read_back_offset[0] && phase <= 6'(WRITE_START + 15));
      command_first_add       <= operation_window && !row_update && !phase[0] && phase >= 6'd6 && phase <= 6'd18;
      command_second_load     <= operation_window && !row_update && phase == 6'd5;
      command_second_add      <= operation_window && !row_update && phase[0] && phase >= 6'd7 && phase <= 6'd19;
      command_finalize_first  <= operation_window && !row_update && phase == 6'd19;
      command_finalize_second <= operation_window && !row_update && phase == 6'd20;
      command_take_column     <= running && row_update && phase == 6'd2;
      command_send_entry      <= running && !row_update && !phase[0] && phase >= 6'd2 && phase <= 6'd16;
      command_send_partial    <= operation_window && row_update && phase[0] && phase >= 6'd5 && phase <= 6'd19;
      command_write_back      <= write_region && !skip && !read_back_offset[0] && phase >= 6'(WRITE_START + 2);
    end
  end

  always_ff @(posedge clk) begin
    command_address <= {group, next_column};
  end

  // Denominator input: x at the joiner's row (column update) or y at its column (row update)
  logic [31:0]        y_store [8];
  logic [31:0]        a_value;
  logic [31:0]        y_next;
  logic signed [15:0] y_operand_re;
  logic signed [16:0] y_operand_sum;
  logic signed [16:0] y_operand_difference;
  logic [2:0]         entry_column;
  logic [2:0]         partial_column;
  logic [2:0]         z_column;
  logic [31:0]        joiner_value;
  logic [3:0]         entry_offset;
  logic [3:0]         partial_offset;
  logic [3:0]         z_offset;
  logic               take_entry;
  logic               take_partial;
  logic               take_z_operand;
  logic signed [35:0] partial_total_re;
  logic signed [35:0] partial_total_im;
  logic signed [23:0] y_rounded_re;
  logic signed [23:0] y_rounded_im;

  assign joiner_value   = {result_in[68*line[2:1]+34 +: 16], result_in[68*line[2:1] +: 16]};
  assign entry_offset   = 4'(phase - 6'(3 + 2 * HOPS));
  assign partial_offset = 4'(phase - 6'(7 + 2 * HOPS));
  assign z_offset       = 4'(phase - 6'(29 + 2 * HOPS));
  assign entry_column   = line + entry_offset[3:1];
  assign partial_column = line + partial_offset[3:1];
  assign z_column       = line + z_offset[3:1];
  assign take_entry     = running && !row_update && phase >= 6'(3 + 2 * HOPS) && phase <= 6'(17 + 2 * HOPS)
                          && !entry_offset[0];
  assign take_partial   = running && row_update && phase >= 6'(7 + 2 * HOPS) && phase <= 6'(21 + 2 * HOPS)
                          && !partial_offset[0];
  assign take_z_operand = running && phase >= 6'(29 + 2 * HOPS) && phase <= 6'(43 + 2 * HOPS) && !z_offset[0];

  // Sum the four slice partials of y with one pipeline stage after the relay
  logic signed [35:0] partial_re [4];
  logic signed [35:0] partial_im [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      partial_re[s] <= 36'($signed(result_in[68*s +: 34]));
      partial_im[s] <= 36'($signed(result_in[68*s+34 +: 34]));
    end
  end

  assign partial_total_re = partial_re[0] + partial_re[1] + partial_re[2] + partial_re[3];
  assign partial_total_im = partial_im[0] + partial_im[1] + partial_im[2] + partial_im[3];
  assign y_rounded_re     = 24'((partial_total_re + 36'sd8192) >>> 14);
  assign y_rounded_im     = 24'((partial_total_im + 36'sd8192) >>> 14);

  // Clock the y store only when an entry or a partial sum is taken
  logic y_store_clk;

  clock_gate u_y_store_gate (
    .clk         (clk),
    .enable      (take_entry || take_partial),
    .test_enable (test_mode),
    .gated_clk   (y_store_clk)
  );

  always_ff @(posedge y_store_clk) begin
    if (take_entry) begin
      y_store[entry_column] <= joiner_value;
    end
    if (take_partial) begin
      y_store[partial_column] <= {saturate(y_rounded_im), saturate(y_rounded_re)};
    end
  end

  // Hold a for the reciprocal, and y with the sums of its parts for the scale multiplier
  assign y_next = y_store[z_column];

  always_ff @(posedge clk) begin
    if (running && phase == 6'(20 + 2 * HOPS)) begin
      a_value <= row_update ? y_store[line] : joiner_value;
    end
    if (take_z_operand) begin
      y_operand_re         <= y_next[15:0];
      y_operand_sum        <= 17'($signed(y_next[15:0])) + 17'($signed(y_next[31:16]));
      y_operand_difference <= 17'($signed(y_next[31:16])) - 17'($signed(y_next[15:0]));
    end
  end

  // Reciprocal r = conj(d) / |d|^2 of d = 1 + a
  logic               singular;
  logic signed [19:0] r_re;
  logic signed [19:0] r_im;
  logic               r_saturated;

  reciprocal u_reciprocal (
    .clk         (clk),
    .a_re        (a_value[15:0]),
    .a_im        (a_value[31:16]),
    .singular    (singular),
    .r_re        (r_re),
    .r_im        (r_im),
    .r_saturated (r_saturated)
  );

  // Scale factors z_k = sat(rnd(y_k r))
  logic signed [20:0] r_sum;
  logic signed [36:0] z_shared;
  logic signed [36:0] z_re_term;
  logic signed [36:0] z_im_term;
  logic signed [36:0] z_sum_re;
  logic signed [36:0] z_sum_im;
  logic signed [23:0] z_rounded_re;
  logic signed [23:0] z_rounded_im;
  logic [31:0]        z_value;
  logic               z_clamps;

  // Add the parts of r in the multiplier stage, because r comes straight from the reciprocal's last
  // register
  assign r_sum = 21'(r_re) + 21'(r_im);

  complex_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (20)
  ) u_scale_multiplier (
    .clk             (clk),
    .a_re            (y_operand_re),
    .a_sum           (y_operand_sum),
    .a_difference    (y_operand_difference),
    .b_re            (r_re),
    .b_im            (r_im),
    .b_sum           (r_sum),
    .product_shared  (z_shared),
    .product_re_term (z_re_term),
    .product_im_term (z_im_term)
  );

  assign z_sum_re     = z_shared - z_re_term + 37'sd8192;
  assign z_sum_im     = z_shared + z_im_term + 37'sd8192;
  assign z_rounded_re = 24'(z_sum_re >>> 14);
  assign z_rounded_im = 24'(z_sum_im >>> 14);
  assign z_value      = {saturate(z_rounded_im), saturate(z_rounded_re)};
  assign z_clamps     = clamps(z_rounded_re) || clamps(z_rounded_im);

  // Launch the multiplier scalar of every slice: u_k, the slice's own w_i, or z_k
  logic [2:0] operand_step;
  logic [2:0] operand_column;
  logic       launch_vector;
  logic       launch_z;

  assign operand_step   = 3'((phase - 6'd3) >> 1);
  assign operand_column = line + operand_step;
  assign launch_vector  = running && phase >= 6'd3 && phase <= 6'd18;
  assign launch_z       = running && phase >= 6'(WRITE_START) && phase <= 6'(WRITE_START + 15);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (launch_vector) begin
        if (row_update) begin
          scalar[32*s +: 32] <= vector[{2'(s), phase[0] ? line[0] : !line[0]}];
        end else begin
          scalar[32*s +: 32] <= vector[operand_column];
        end
      end else if (launch_z) begin
        scalar[32*s +: 32] <= z_value;
      end
    end
  end

  // Singular test and events
  logic saturation_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skip             <= 1'b0;
      singular_event   <= 1'b0;
      saturation_event <= 1'b0;
    end else begin
      singular_event <= 1'b0;
      if (running && phase == 6'(24 + 2 * HOPS)) begin
        skip           <= singular;
        singular_event <= singular;
      end
      saturation_event <= saturation_seen;
    end
  end

  assign saturation_seen = saturation_in != 4'd0
                           || (take_partial && (clamps(y_rounded_re) || clamps(y_rounded_im)))
                           || (running && !skip && phase == 6'(30 + 2 * HOPS) && r_saturated)
                           || (launch_z && !skip && !read_back_offset[0] && z_clamps);

  // Unload data leaves the slice result registers four cycles after the request
  logic [3:0] unload_stage;
  logic       load_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unload_stage <= '0;
      load_pending <= 1'b0;
    end else begin
      unload_stage <= {unload_stage[2:0], unload_valid && !load_valid};
      load_pending <= load_valid;
    end
  end

  assign unload_data_valid = unload_stage[3];

  // Open the lane clock for every request and while anything is in flight
  assign clock_enable = update_start || update_busy || load_valid || load_pending || unload_valid
                        || unload_stage != 4'd0 || singular_event || saturation_event;

  // Check the window and the update length; these counters serve only the assertions, and the
  // decoded commands reach every slice port with the same delay, so they measure the port
  logic [7:0] window_count;
  logic [7:0] update_count;
  logic       first_write;
  logic       last_write;

  assign first_write = next_write && phase == 6'(WRITE_START + 3);
  assign last_write  = next_write && phase == 6'(WRITE_START + 17);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_count <= '0;
      update_count <= '0;
    end else begin
      if (read_pass) begin
        window_count <= 8'd1;
      end else if (window_count != 8'hff) begin
        window_count <= window_count + 8'd1;
      end
      if (read_pass && phase == 6'd0) begin
        update_count <= 8'd1;
      end else if (update_count != 8'hff) begin
        update_count <= update_count + 8'd1;
      end
    end
  end

  window_limit : assert property (@(posedge clk) disable iff (!reset_n) first_write |-> window_count <= 8'd24);
  update_limit : assert property (@(posedge clk) disable iff (!reset_n) last_write |-> update_count < 8'd80);
  vector_ready : assert property (@(posedge clk) disable iff (!reset_n) (running && phase == 6'd0) |-> fetch_done);

endmodule
