// Update lane slice

module lane_slice #(
  parameter int LANES      = 4,
  parameter int GROUP_BITS = $clog2(128 / LANES),
  parameter int ADDR_BITS  = GROUP_BITS + 3
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_mode,

  // Schedule from lane_control, one bundle per cycle
  input  logic                 command_read,
  input  logic                 command_write,
  input  logic [ADDR_BITS-1:0] command_address,
  input  logic                 command_swap,
  input  logic                 command_operand_x,
  input  logic                 command_operand_second,
  input  logic                 command_first_load,
  input  logic                 command_first_add,
  input  logic                 command_second_load,
  input  logic                 command_second_add,
  input  logic                 command_finalize_first,
  input  logic                 command_finalize_second,
  input  logic                 command_take_column,
  input  logic                 command_send_entry,
  input  logic                 command_send_partial,
  input  logic                 command_write_back,
  input  logic [31:0]          scalar,

  // Results to lane_control and coefficient-out
  output logic [67:0]          result,
  output logic                 saturation,

  // Coefficient ports
  input  logic                 load_valid,
  input  logic [ADDR_BITS-1:0] load_address,
  input  logic [63:0]          load_data,
  input  logic                 unload_valid,
  input  logic [ADDR_BITS-1:0] unload_address
);

  localparam int MACROS       = 4 / LANES;
  localparam int COMMAND_BITS = ADDR_BITS + 15;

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

  // Relay the schedule through one more stage when the lane spans two bands
  logic [COMMAND_BITS-1:0] command_in;
  logic [COMMAND_BITS-1:0] command;
  logic [31:0]             scalar_in;

  assign command_in = {command_read, command_write, command_address, command_swap,
                       command_operand_x, command_operand_second,
                       command_first_load, command_first_add,
                       command_second_load, command_second_add,
                       command_finalize_first, command_finalize_second,
                       command_take_column, command_send_entry, command_send_partial,
                       command_write_back};

  generate
    if (LANES == 2) begin : g_relay
      logic [COMMAND_BITS-1:0] command_relay;
      logic [31:0]             scalar_relay;

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          command_relay <= '0;
        end else begin
          command_relay <= command_in;
        end
      end

      always_ff @(posedge clk) begin
        scalar_relay <= scalar;
      end

      assign command   = command_relay;
      assign scalar_in = scalar_relay;
    end else begin : g_direct
      assign command   = command_in;
      assign scalar_in = scalar;
    end
  endgenerate

  logic                 next_read;
  logic                 next_write;
  logic [ADDR_BITS-1:0] next_address;
  logic                 next_swap;
  logic                 next_operand_x;
  logic                 next_operand_second;
  logic [9:0]           next_operation;

  assign {next_read, next_write, next_address, next_swap, next_operand_x, next_operand_second,
          next_operation} = command;

  // Register the operations of the add stage, which act one cycle after the bundle arrives
  logic swap;
  logic first_load;
  logic first_add;
  logic second_load;
  logic second_add;
  logic finalize_first;
  logic finalize_second;
  logic take_column;
  logic send_entry;
  logic send_partial;
  logic write_back;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      swap <= 1'b0;
      {first_load, first_add, second_load, second_add, finalize_first, finalize_second,
       take_column, send_entry, send_partial, write_back} <= '0;
    end else begin
      swap <= next_swap;
      {first_load, first_add, second_load, second_add, finalize_first, finalize_second,
       take_column, send_entry, send_partial, write_back} <= next_operation;
    end
  end

  // Port registers, where a load or an unload from the spine overrides the schedule
  logic                 port_write;
  logic [7:0]           port_address;
  logic [MACROS-1:0]    macro_enable;
  logic [63:0]          write_data;
  logic                 port_read_next;
  logic                 port_write_next;
  logic [ADDR_BITS-1:0] port_address_next;

  assign port_read_next    = !load_valid && (unload_valid || next_read);
  assign port_write_next   = load_valid || next_write;
  assign port_address_next = load_valid ? load_address : (unload_valid ? unload_address : next_address);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_write   <= 1'b0;
      macro_enable <= '0;
    end else begin
      port_write <= port_write_next;
      for (int macro = 0; macro < MACROS; macro++) begin
        macro_enable[macro] <= (port_read_next || port_write_next)
                               && (MACROS == 1 || int'(port_address_next[ADDR_BITS-1]) == macro);
      end
    end
  end

  always_ff @(posedge clk) begin
    port_address <= port_address_next[7:0];
  end

  // Macros and their capture registers
  logic [63:0]       read_data [MACROS];
  logic [63:0]       capture   [MACROS];
  logic [63:0]       column;
  logic [MACROS-1:0] read_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_done <= '0;
    end else begin
      read_done <= port_write ? '0 : macro_enable;
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic        capture_clk;
    logic [63:0] capture_data;

    sram_256x64 u_memory (
      .clk          (clk),
      .chip_enable  (macro_enable[macro]),
      .write_enable (port_write),
      .address      (port_address),
      .write_data   (write_data),
      .read_data    (read_data[macro])
    );

    // Capture only in the cycle after a read of this macro
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done[macro]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_data <= read_data[macro];
    end

    assign capture[macro] = capture_data;
  end

  generate
    if (MACROS == 1) begin : g_one_macro
      assign column = capture[0];
    end else begin : g_two_macros
      // Follow the macro of the latest read, because each macro holds its output until its next read
      logic read_macro;
      logic capture_macro;

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          read_macro    <= 1'b0;
          capture_macro <= 1'b0;
        end else begin
          if (macro_enable != '0 && !port_write) begin
            read_macro <= macro_enable[1];
          end
          capture_macro <= read_macro;
        end
      end

      assign column = capture_macro ? capture[1] : capture[0];
    end
  endgenerate

  // Rows of the column in processing order, the joiner's row first, so that x at it leaves a cycle earlier
  logic [31:0] entry_first;
  logic [31:0] entry_second;
  logic [31:0] operand_entry_first;
  logic [31:0] operand_entry_second;

  assign entry_first          = swap ? column[63:32] : column[31:0];
  assign entry_second         = swap ? column[31:0] : column[63:32];
  assign operand_entry_first  = next_swap ? column[63:32] : column[31:0];
  assign operand_entry_second = next_swap ? column[31:0] : column[63:32];

  // Operand registers of the multiplier, with the sums of their parts, which keep the pre-adders out
  // of the multiplier stage
  logic [31:0]        x_first;
  logic [31:0]        x_second;
  logic [31:0]        operand_a_next;
  logic signed [15:0] operand_a_re;
  logic signed [16:0] operand_a_sum;
  logic signed [16:0] operand_a_difference;
  logic signed [15:0] operand_b_re;
  logic signed [15:0] operand_b_im;
  logic signed [16:0] operand_b_sum;

  always_comb begin
    if (next_operand_x) begin
      operand_a_next = next_operand_second ? x_second : x_first;
    end else begin
      operand_a_next = next_operand_second ? operand_entry_second : operand_entry_first;
    end
  end

  always_ff @(posedge clk) begin
    operand_a_re         <= operand_a_next[15:0];
    operand_a_sum        <= 17'($signed(operand_a_next[15:0])) + 17'($signed(operand_a_next[31:16]));
    operand_a_difference <= 17'($signed(operand_a_next[31:16])) - 17'($signed(operand_a_next[15:0]));
    operand_b_re         <= scalar_in[15:0];
    operand_b_im         <= scalar_in[31:16];
    operand_b_sum        <= 17'($signed(scalar_in[15:0])) + 17'($signed(scalar_in[31:16]));
  end

  logic signed [32:0] product_shared;
  logic signed [32:0] product_re_term;
  logic signed [32:0] product_im_term;

  complex_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_multiplier (
    .clk             (clk),
    .a_re            (operand_a_re),
    .a_sum           (operand_a_sum),
    .a_difference    (operand_a_difference),
    .b_re            (operand_b_re),
    .b_im            (operand_b_im),
    .b_sum           (operand_b_sum),
    .product_shared  (product_shared),
    .product_re_term (product_re_term),
    .product_im_term (product_im_term)
  );

  // Sum the complex product and the accumulators
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [35:0] accumulator_first_re;
  logic signed [35:0] accumulator_first_im;
  logic signed [35:0] accumulator_second_re;
  logic signed [35:0] accumulator_second_im;
  logic signed [35:0] sum_first_re;
  logic signed [35:0] sum_first_im;
  logic signed [35:0] sum_second_re;
  logic signed [35:0] sum_second_im;

  assign product_re    = product_shared - product_re_term;
  assign product_im    = product_shared + product_im_term;
  // Write each sum from the product registers, so that it is built as one adder tree
  assign sum_first_re  = accumulator_first_re + 36'(product_shared) - 36'(product_re_term);
  assign sum_first_im  = accumulator_first_im + 36'(product_shared) + 36'(product_im_term);
  assign sum_second_re = accumulator_second_re + 36'(product_shared) - 36'(product_re_term);
  assign sum_second_im = accumulator_second_im + 36'(product_shared) + 36'(product_im_term);

  // Clock each accumulator only when it loads or adds
  logic first_clk;
  logic second_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load || first_add),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load || second_add),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (first_load) begin
      accumulator_first_re <= 36'(product_re);
      accumulator_first_im <= 36'(product_im);
    end else begin
      accumulator_first_re <= sum_first_re;
      accumulator_first_im <= sum_first_im;
    end
  end

  always_ff @(posedge second_clk) begin
    if (second_load) begin
      accumulator_second_re <= 36'(product_re);
      accumulator_second_im <= 36'(product_im);
    end else begin
      accumulator_second_re <= sum_second_re;
      accumulator_second_im <= sum_second_im;
    end
  end

  // Round the accumulated x to 14 fraction bits
  logic signed [23:0] rounded_first_re;
  logic signed [23:0] rounded_first_im;
  logic signed [23:0] rounded_second_re;
  logic signed [23:0] rounded_second_im;
  logic [31:0]        x_first_next;
  logic [31:0]        x_second_next;
  logic               x_first_clamps;
  logic               x_second_clamps;

  assign rounded_first_re  = 24'((accumulator_first_re + 36'sd8192) >>> 14);
  assign rounded_first_im  = 24'((accumulator_first_im + 36'sd8192) >>> 14);
  assign rounded_second_re = 24'((accumulator_second_re + 36'sd8192) >>> 14);
  assign rounded_second_im = 24'((accumulator_second_im + 36'sd8192) >>> 14);
  assign x_first_next      = {saturate(rounded_first_im), saturate(rounded_first_re)};
  assign x_second_next     = {saturate(rounded_second_im), saturate(rounded_second_re)};
  assign x_first_clamps    = clamps(rounded_first_re) || clamps(rounded_first_im);
  assign x_second_clamps   = clamps(rounded_second_re) || clamps(rounded_second_im);

  // Clock x only when a column is taken or finalized
  logic x_clk;

  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (take_column || finalize_first || finalize_second),
    .test_enable (test_mode),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    if (take_column) begin
      x_first  <= entry_first;
      x_second <= entry_second;
    end else begin
      if (finalize_first) begin
        x_first <= x_first_next;
      end
      if (finalize_second) begin
        x_second <= x_second_next;
      end
    end
  end

  // Write back P - rnd(x z) as floor((P * 2^14 - x z + 8191) / 2^14), one adder per part
  logic signed [34:0] update_first_re;
  logic signed [34:0] update_first_im;
  logic signed [34:0] update_second_re;
  logic signed [34:0] update_second_im;
  logic [31:0]        write_first;
  logic [31:0]        write_second;
  logic               write_clamps;

  assign update_first_re  = (35'($signed(entry_first[15:0])) <<< 14) + 35'sd8191 - 35'(accumulator_first_re);
  assign update_first_im  = (35'($signed(entry_first[31:16])) <<< 14) + 35'sd8191 - 35'(accumulator_first_im);
  assign update_second_re = (35'($signed(entry_second[15:0])) <<< 14) + 35'sd8191
                            - 35'(product_shared) + 35'(product_re_term);
  assign update_second_im = (35'($signed(entry_second[31:16])) <<< 14) + 35'sd8191
                            - 35'(product_shared) - 35'(product_im_term);
  assign write_first      = {saturate(24'(update_first_im >>> 14)), saturate(24'(update_first_re >>> 14))};
  assign write_second     = {saturate(24'(update_second_im >>> 14)), saturate(24'(update_second_re >>> 14))};
  assign write_clamps     = clamps(24'(update_first_re >>> 14)) || clamps(24'(update_first_im >>> 14))
                            || clamps(24'(update_second_re >>> 14)) || clamps(24'(update_second_im >>> 14));

  // Clock the write data only for a load or a write-back
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load_valid || write_back),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (load_valid) begin
      write_data <= load_data;
    end else begin
      write_data <= swap ? {write_first, write_second} : {write_second, write_first};
    end
  end

  // Result register, also the unload data towards the spine
  logic [2:0] unload_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unload_stage <= '0;
    end else begin
      unload_stage <= {unload_stage[1:0], unload_valid && !load_valid};
    end
  end

  // Clock the result only when it takes a value
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (unload_stage[2] || finalize_first || send_entry || send_partial),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (unload_stage[2]) begin
      result <= {4'd0, column};
    end else if (finalize_first) begin
      result <= {34'($signed(x_first_next[31:16])), 34'($signed(x_first_next[15:0]))};
    end else if (send_entry) begin
      result <= {34'($signed(entry_first[31:16])), 34'($signed(entry_first[15:0]))};
    end else begin
      result <= {sum_first_im[33:0], sum_first_re[33:0]};
    end
  end

  // Report every clamp of x and of the written coefficients
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      saturation <= 1'b0;
    end else begin
      saturation <= (finalize_first && x_first_clamps) || (finalize_second && x_second_clamps)
                    || (write_back && write_clamps);
    end
  end

endmodule
