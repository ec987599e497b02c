// Release 1.2 comparison of the multipliers, slices and lane control

`timescale 1ns/1ps

package area_compare_values;

  // Draw a part of an operand, half the time -32768, -32767, -1 or 32767
  function automatic logic [15:0] part16();
    case ($urandom_range(7))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h8001;
      3: return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  // Draw a 20-bit part, with its own extremes and those of 16 bits
  function automatic logic [19:0] part20();
    case ($urandom_range(9))
      0: return 20'h80000;
      1: return 20'h7ffff;
      2: return 20'h80001;
      3: return 20'hfffff;
      4: return 20'($signed(part16()));
      default: return 20'($urandom);
    endcase
  endfunction

  // Draw a 34-bit partial sum, or a sign-extended 16-bit entry as the slices send them
  function automatic logic [33:0] half34();
    if ($urandom_range(1) == 0) begin
      return 34'($signed(part16()));
    end
    return {2'($urandom), 32'($urandom)};
  endfunction

  // Draw a flag that is set one time in n
  function automatic logic one_in(input int unsigned n);
    return $urandom_range(n - 1) == 0;
  endfunction

endpackage

// Clock gate cell, with the latch written out for both simulators
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = GATE || SCE;
    end
  end

  assign GCLK = CLK && open;

endmodule

// One multiplier of each release, on the same operands
module multiplier_pair #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic        clk,
  input  logic        check,
  output int unsigned compared,
  output int unsigned changes,
  output int unsigned mismatches
);

  import area_compare_values::*;

  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;

  logic signed [A_WIDTH-1:0] a_re;
  logic signed [A_WIDTH-1:0] a_im;
  logic signed [B_WIDTH-1:0] b_re;
  logic signed [B_WIDTH-1:0] b_im;
  logic signed [A_WIDTH:0]   a_sum;
  logic signed [A_WIDTH:0]   a_difference;
  logic signed [B_WIDTH:0]   b_sum;

  assign a_sum        = (A_WIDTH + 1)'(a_re) + (A_WIDTH + 1)'(a_im);
  assign a_difference = (A_WIDTH + 1)'(a_im) - (A_WIDTH + 1)'(a_re);
  assign b_sum        = (B_WIDTH + 1)'(b_re) + (B_WIDTH + 1)'(b_im);

  logic signed [A_WIDTH+B_WIDTH-1:0] product_rr;
  logic signed [A_WIDTH+B_WIDTH-1:0] product_ii;
  logic signed [A_WIDTH+B_WIDTH-1:0] product_ri;
  logic signed [A_WIDTH+B_WIDTH-1:0] product_ir;
  logic signed [WIDTH-1:0]           product_shared;
  logic signed [WIDTH-1:0]           product_re_term;
  logic signed [WIDTH-1:0]           product_im_term;

  complex_multiplier_release #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) u_release (
    .clk        (clk),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .product_rr (product_rr),
    .product_ii (product_ii),
    .product_ri (product_ri),
    .product_ir (product_ir)
  );

  complex_multiplier #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) u_new (
    .clk             (clk),
    .a_re            (a_re),
    .a_sum           (a_sum),
    .a_difference    (a_difference),
    .b_re            (b_re),
    .b_im            (b_im),
    .b_sum           (b_sum),
    .product_shared  (product_shared),
    .product_re_term (product_re_term),
    .product_im_term (product_im_term)
  );

  // Step through every pair of extremes for each part, then draw operands
  localparam int A_VALUES = 6;
  localparam int B_VALUES = 8;

  logic signed [A_WIDTH-1:0] a_extreme [A_VALUES];
  logic signed [B_WIDTH-1:0] b_extreme [B_VALUES];
  int unsigned               step;

  initial begin
    a_extreme = '{-(2 ** (A_WIDTH - 1)), -(2 ** (A_WIDTH - 1)) + 1, -1, 0, 1, 2 ** (A_WIDTH - 1) - 1};
    b_extreme = '{-(2 ** (B_WIDTH - 1)), -(2 ** (B_WIDTH - 1)) + 1, -32768, -1, 0, 1, 32767,
                  2 ** (B_WIDTH - 1) - 1};
    step      = 0;
  end

  always @(posedge clk) begin
    #2;
    if (step < A_VALUES * A_VALUES * B_VALUES * B_VALUES) begin
      a_re <= a_extreme[step % A_VALUES];
      a_im <= a_extreme[(step / A_VALUES) % A_VALUES];
      b_re <= b_extreme[(step / (A_VALUES * A_VALUES)) % B_VALUES];
      b_im <= b_extreme[step / (A_VALUES * A_VALUES * B_VALUES)];
      step <= step + 1;
    end else begin
      a_re <= A_WIDTH'($signed(part16()));
      a_im <= A_WIDTH'($signed(part16()));
      b_re <= (B_WIDTH == 16) ? B_WIDTH'($signed(part16())) : B_WIDTH'($signed(part20()));
      b_im <= (B_WIDTH == 16) ? B_WIDTH'($signed(part16())) : B_WIDTH'($signed(part20()));
    end
  end

  // Compare the real and imaginary parts that the callers form
  logic signed [WIDTH-1:0] release_re;
  logic signed [WIDTH-1:0] release_im;
  logic signed [WIDTH-1:0] new_re;
  logic signed [WIDTH-1:0] new_im;

  assign release_re = WIDTH'(product_rr) - WIDTH'(product_ii);
  assign release_im = WIDTH'(product_ri) + WIDTH'(product_ir);
  assign new_re     = product_shared - product_re_term;
  assign new_im     = product_shared + product_im_term;

  logic signed [WIDTH-1:0] last_re;
  logic signed [WIDTH-1:0] last_im;

  initial begin
    compared   = 0;
    changes    = 0;
    mismatches = 0;
  end

  always @(negedge clk) begin
    if (check && !$isunknown({release_re, release_im})) begin
      compared = compared + 1;
      changes  = changes + int'({release_re, release_im} !== {last_re, last_im});
      last_re  = release_re;
      last_im  = release_im;
      if (new_re !== release_re || new_im !== release_im) begin
        mismatches = mismatches + 1;
        if (mismatches <= 5) begin
          $display("ERROR multiplier %0dx%0d at %0t: (%0d, %0d) against release (%0d, %0d)",
                   A_WIDTH, B_WIDTH, $time, new_re, new_im, release_re, release_im);
        end
      end
    end
  end

endmodule

// One slice of each release, on the same schedule and port traffic
module slice_pair #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        check,
  output int unsigned compared,
  output int unsigned changes,
  output int unsigned mismatches
);

  import area_compare_values::*;

  localparam int GROUP_BITS = $clog2(128 / LANES);
  localparam int ADDR_BITS  = GROUP_BITS + 3;

  logic                 reset_n;
  logic                 test_mode;
  logic [15:0]          command;
  logic [ADDR_BITS-1:0] command_address;
  logic [31:0]          scalar;
  logic                 load_valid;
  logic [ADDR_BITS-1:0] load_address;
  logic [63:0]          load_data;
  logic                 unload_valid;
  logic [ADDR_BITS-1:0] unload_address;
  logic [67:0]          release_result;
  logic                 release_saturation;
  logic [67:0]          new_result;
  logic                 new_saturation;

  lane_slice_release #(
    .LANES (LANES)
  ) u_release (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .test_mode               (test_mode),
    .command_read            (command[15]),
    .command_write           (command[14]),
    .command_address         (command_address),
    .command_swap            (command[13]),
    .command_operand_x       (command[12]),
    .command_operand_second  (command[11]),
    .command_first_load      (command[10]),
    .command_first_add       (command[9]),
    .command_second_load     (command[8]),
    .command_second_add      (command[7]),
    .command_finalize_first  (command[6]),
    .command_finalize_second (command[5]),
    .command_take_column     (command[4]),
    .command_send_entry      (command[3]),
    .command_send_partial    (command[2]),
    .command_write_back      (command[1]),
    .scalar                  (scalar),
    .result                  (release_result),
    .saturation              (release_saturation),
    .load_valid              (load_valid),
    .load_address            (load_address),
    .load_data               (load_data),
    .unload_valid            (unload_valid),
    .unload_address          (unload_address)
  );

  lane_slice #(
    .LANES (LANES)
  ) u_new (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .test_mode               (test_mode),
    .command_read            (command[15]),
    .command_write           (command[14]),
    .command_address         (command_address),
    .command_swap            (command[13]),
    .command_operand_x       (command[12]),
    .command_operand_second  (command[11]),
    .command_first_load      (command[10]),
    .command_first_add       (command[9]),
    .command_second_load     (command[8]),
    .command_second_add      (command[7]),
    .command_finalize_first  (command[6]),
    .command_finalize_second (command[5]),
    .command_take_column     (command[4]),
    .command_send_entry      (command[3]),
    .command_send_partial    (command[2]),
    .command_write_back      (command[1]),
    .scalar                  (scalar),
    .result                  (new_result),
    .saturation              (new_saturation),
    .load_valid              (load_valid),
    .load_address            (load_address),
    .load_data               (load_data),
    .unload_valid            (unload_valid),
    .unload_address          (unload_address)
  );

  // Keep the addresses to 16 columns of each macro, so that reads find written data
  function automatic logic [ADDR_BITS-1:0] address();
    logic [ADDR_BITS-1:0] value;
    value                = ADDR_BITS'($urandom_range(15));
    value[ADDR_BITS-1]   = 1'($urandom);
    return value;
  endfunction

  // Reset for the first cycles and now and then later, and open every gate for a while in test mode
  int unsigned cycle;
  int unsigned test_mode_left;

  initial begin
    cycle          = 0;
    test_mode_left = 0;
    reset_n        = 1'b0;
    test_mode      = 1'b0;
  end

  always @(posedge clk) begin
    #2;
    cycle          <= cycle + 1;
    reset_n        <= cycle >= 3 && !one_in(9000);
    test_mode_left <= (test_mode_left != 0) ? test_mode_left - 1 : (one_in(5000) ? 300 : 0);
    test_mode      <= test_mode_left != 0;

    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      command[bit_index] <= one_in(3);
    end
    command_address <= address();
    scalar          <= {part16(), part16()};
    load_valid      <= one_in(6);
    load_address    <= address();
    load_data       <= {part16(), part16(), part16(), part16()};
    unload_valid    <= one_in(12);
    unload_address  <= address();
  end

  logic [68:0] last_outputs;

  initial begin
    compared   = 0;
    changes    = 0;
    mismatches = 0;
  end

  always @(negedge clk) begin
    if (check && !$isunknown({release_result, release_saturation})) begin
      compared     = compared + 1;
      changes      = changes + int'({release_result, release_saturation} !== last_outputs);
      last_outputs = {release_result, release_saturation};
      if (new_result !== release_result || new_saturation !== release_saturation) begin
        mismatches = mismatches + 1;
        if (mismatches <= 5) begin
          $display("ERROR slice at LANES=%0d at %0t: result %h saturation %b against release %h %b",
                   LANES, $time, new_result, new_saturation, release_result, release_saturation);
        end
      end
    end
  end

endmodule

// One lane control of each release, with the correlator's fetch latency and drawn slice results
module control_pair #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        check,
  output int unsigned compared,
  output int unsigned changes,
  output int unsigned mismatches
);

  import area_compare_values::*;

  localparam int GROUP_BITS = $clog2(128 / LANES);
  localparam int ADDR_BITS  = GROUP_BITS + 3;
  localparam int OUTPUTS    = 21 + 2 * ADDR_BITS + 128;

  logic                 reset_n;
  logic                 test_mode;
  logic                 update_start;
  logic [1:0]           slot_enable;
  logic [2:0]           slot_line0;
  logic [2:0]           slot_line1;
  logic [7:0]           active_mask;
  logic [3:0]           scale;
  logic [127:0]         fetch_data;
  logic                 fetch_data_valid;
  logic                 load_valid;
  logic                 unload_valid;
  logic [271:0]         result;
  logic [3:0]           slice_saturation;
  logic [OUTPUTS-1:0]   release_outputs;
  logic [OUTPUTS-1:0]   new_outputs;

  lane_control_release #(
    .LANES (LANES)
  ) u_release (
    .clk                     (clk),
    .test_mode               (test_mode),
    .reset_n                 (reset_n),
    .clock_enable            (release_outputs[0]),
    .update_start            (update_start),
    .update_busy             (release_outputs[1]),
    .slot_enable             (slot_enable),
    .slot_line0              (slot_line0),
    .slot_line1              (slot_line1),
    .active_mask             (active_mask),
    .scale                   (scale),
    .singular_event          (release_outputs[2]),
    .saturation_event        (release_outputs[3]),
    .fetch_valid             (release_outputs[4]),
    .fetch_address           (release_outputs[5 +: ADDR_BITS]),
    .fetch_data              (fetch_data),
    .fetch_data_valid        (fetch_data_valid),
    .load_valid              (load_valid),
    .unload_valid            (unload_valid),
    .unload_data_valid       (release_outputs[5 + ADDR_BITS]),
    .command_read            (release_outputs[6 + ADDR_BITS]),
    .command_write           (release_outputs[7 + ADDR_BITS]),
    .command_address         (release_outputs[8 + ADDR_BITS +: ADDR_BITS]),
    .command_swap            (release_outputs[8 + 2 * ADDR_BITS]),
    .command_operand_x       (release_outputs[9 + 2 * ADDR_BITS]),
    .command_operand_second  (release_outputs[10 + 2 * ADDR_BITS]),
    .command_first_load      (release_outputs[11 + 2 * ADDR_BITS]),
    .command_first_add       (release_outputs[12 + 2 * ADDR_BITS]),
    .command_second_load     (release_outputs[13 + 2 * ADDR_BITS]),
    .command_second_add      (release_outputs[14 + 2 * ADDR_BITS]),
    .command_finalize_first  (release_outputs[15 + 2 * ADDR_BITS]),
    .command_finalize_second (release_outputs[16 + 2 * ADDR_BITS]),
    .command_take_column     (release_outputs[17 + 2 * ADDR_BITS]),
    .command_send_entry      (release_outputs[18 + 2 * ADDR_BITS]),
    .command_send_partial    (release_outputs[19 + 2 * ADDR_BITS]),
    .command_write_back      (release_outputs[20 + 2 * ADDR_BITS]),
    .scalar                  (release_outputs[21 + 2 * ADDR_BITS +: 128]),
    .result                  (result),
    .slice_saturation        (slice_saturation)
  );

  lane_control #(
    .LANES (LANES)
  ) u_new (
    .clk                     (clk),
    .test_mode               (test_mode),
    .reset_n                 (reset_n),
    .clock_enable            (new_outputs[0]),
    .update_start            (update_start),
    .update_busy             (new_outputs[1]),
    .slot_enable             (slot_enable),
    .slot_line0              (slot_line0),
    .slot_line1              (slot_line1),
    .active_mask             (active_mask),
    .scale                   (scale),
    .singular_event          (new_outputs[2]),
    .saturation_event        (new_outputs[3]),
    .fetch_valid             (new_outputs[4]),
    .fetch_address           (new_outputs[5 +: ADDR_BITS]),
    .fetch_data              (fetch_data),
    .fetch_data_valid        (fetch_data_valid),
    .load_valid              (load_valid),
    .unload_valid            (unload_valid),
    .unload_data_valid       (new_outputs[5 + ADDR_BITS]),
    .command_read            (new_outputs[6 + ADDR_BITS]),
    .command_write           (new_outputs[7 + ADDR_BITS]),
    .command_address         (new_outputs[8 + ADDR_BITS +: ADDR_BITS]),
    .command_swap            (new_outputs[8 + 2 * ADDR_BITS]),
    .command_operand_x       (new_outputs[9 + 2 * ADDR_BITS]),
    .command_operand_second  (new_outputs[10 + 2 * ADDR_BITS]),
    .command_first_load      (new_outputs[11 + 2 * ADDR_BITS]),
    .command_first_add       (new_outputs[12 + 2 * ADDR_BITS]),
    .command_second_load     (new_outputs[13 + 2 * ADDR_BITS]),
    .command_second_add      (new_outputs[14 + 2 * ADDR_BITS]),
    .command_finalize_first  (new_outputs[15 + 2 * ADDR_BITS]),
    .command_finalize_second (new_outputs[16 + 2 * ADDR_BITS]),
    .command_take_column     (new_outputs[17 + 2 * ADDR_BITS]),
    .command_send_entry      (new_outputs[18 + 2 * ADDR_BITS]),
    .command_send_partial    (new_outputs[19 + 2 * ADDR_BITS]),
    .command_write_back      (new_outputs[20 + 2 * ADDR_BITS]),
    .scalar                  (new_outputs[21 + 2 * ADDR_BITS +: 128]),
    .result                  (result),
    .slice_saturation        (slice_saturation)
  );

  // Answer every fetch three cycles later, as the correlator does
  logic [2:0]  fetch_stages;
  int unsigned cycle;
  int unsigned test_mode_left;

  initial begin
    cycle            = 0;
    test_mode_left   = 0;
    fetch_stages     = '0;
    reset_n          = 1'b0;
    test_mode        = 1'b0;
    update_start     = 1'b0;
    fetch_data_valid = 1'b0;
  end

  always @(posedge clk) begin
    #2;
    cycle            <= cycle + 1;
    reset_n          <= cycle >= 3 && !one_in(40000);
    test_mode_left   <= (test_mode_left != 0) ? test_mode_left - 1 : (one_in(20000) ? 300 : 0);
    test_mode        <= test_mode_left != 0;
    fetch_stages     <= {fetch_stages[1:0], release_outputs[4] === 1'b1};
    fetch_data_valid <= fetch_stages[2];
    for (int part = 0; part < 8; part++) begin
      fetch_data[16*part +: 16] <= part16();
    end

    // Change the configuration only now and then, as the sequencer latches it
    update_start <= one_in(40);
    if (cycle < 4 || one_in(3000)) begin
      slot_enable <= 2'($urandom);
      slot_line0  <= 3'($urandom);
      slot_line1  <= 3'($urandom);
      active_mask <= 8'($urandom);
      scale       <= 4'($urandom);
    end

    load_valid       <= one_in(50);
    unload_valid     <= one_in(50);
    slice_saturation <= one_in(200) ? 4'($urandom) : 4'd0;
    for (int slice = 0; slice < 4; slice++) begin
      result[68*slice +: 68] <= {half34(), half34()};
    end
  end

  logic [OUTPUTS-1:0] last_outputs;

  initial begin
    compared   = 0;
    changes    = 0;
    mismatches = 0;
  end

  always @(negedge clk) begin
    if (check && !$isunknown(release_outputs)) begin
      compared     = compared + 1;
      changes      = changes + int'(release_outputs !== last_outputs);
      last_outputs = release_outputs;
      if (new_outputs !== release_outputs) begin
        mismatches = mismatches + 1;
        if (mismatches <= 5) begin
          $display("ERROR lane control at LANES=%0d at %0t: outputs differ in bits %h", LANES, $time,
                   new_outputs ^ release_outputs);
        end
      end
    end
  end

endmodule

module area_compare_tb;

  logic        clk;
  logic        check;
  int unsigned cycles;
  int unsigned compared [6];
  int unsigned changes [6];
  int unsigned mismatches [6];
  string       names [6];
  logic        failed;

  multiplier_pair #(.A_WIDTH (16), .B_WIDTH (16)) u_multiplier_16x16 (
    .clk, .check, .compared (compared[0]), .changes (changes[0]), .mismatches (mismatches[0]));
  multiplier_pair #(.A_WIDTH (16), .B_WIDTH (20)) u_multiplier_16x20 (
    .clk, .check, .compared (compared[1]), .changes (changes[1]), .mismatches (mismatches[1]));
  slice_pair #(.LANES (2)) u_slice_2 (
    .clk, .check, .compared (compared[2]), .changes (changes[2]), .mismatches (mismatches[2]));
  slice_pair #(.LANES (4)) u_slice_4 (
    .clk, .check, .compared (compared[3]), .changes (changes[3]), .mismatches (mismatches[3]));
  control_pair #(.LANES (2)) u_control_2 (
    .clk, .check, .compared (compared[4]), .changes (changes[4]), .mismatches (mismatches[4]));
  control_pair #(.LANES (4)) u_control_4 (
    .clk, .check, .compared (compared[5]), .changes (changes[5]), .mismatches (mismatches[5]));

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Report each pair, and pass only if every pair was compared in most cycles without a mismatch and its
  // release outputs changed in at least one cycle in ten
  task automatic report(input int unsigned cycle);
    for (int pair = 0; pair < 6; pair++) begin
      $display("area compare: cycle %0d, %s compared in %0d cycles, changed in %0d, %0d mismatched", cycle,
               names[pair], compared[pair], changes[pair], mismatches[pair]);
    end
  endtask

  initial begin
    names = '{"multiplier 16x16", "multiplier 16x20", "slice LANES=2", "slice LANES=4",
              "lane control LANES=2", "lane control LANES=4"};
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 100000;
    end
    $display("area compare: %0d cycles", cycles);
    check = 1'b0;
    repeat (2) @(posedge clk);
    check = 1'b1;

    for (int unsigned cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 20000 == 0 && cycle != cycles) begin
        report(cycle);
      end
    end
    @(posedge clk);

    report(cycles);
    failed = 1'b0;
    for (int pair = 0; pair < 6; pair++) begin
      if (mismatches[pair] != 0 || compared[pair] < cycles / 2 || changes[pair] < cycles / 10) begin
        $display("BENCH FAIL: %s compared in %0d cycles, changed in %0d, %0d mismatched", names[pair],
                 compared[pair], changes[pair], mismatches[pair]);
        failed = 1'b1;
      end
    end
    if (failed) begin
      $fatal(1, "area compare failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
