// Join engine reset and clear testbench
`timescale 1ns / 1ps

module join_engine_mutant_tb;

  // Register offsets
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS  = 12'h008;
  localparam logic [11:0] FLAGS_ADDRESS   = 12'h00C;
  localparam logic [11:0] SLOT0_ADDRESS   = 12'h010;
  localparam logic [11:0] SLOT1_ADDRESS   = 12'h014;
  localparam logic [11:0] ACTIVE_ADDRESS  = 12'h018;
  localparam logic [11:0] SCALE_ADDRESS   = 12'h01C;
  localparam logic [11:0] PILOT_ADDRESS   = 12'h020;

  // Commands and STATUS fields
  localparam logic [31:0] LOAD             = 32'h1;
  localparam logic [31:0] ACQUIRE          = 32'h2;
  localparam logic [31:0] START            = 32'h4;
  localparam logic [31:0] ABORT            = 32'h8;
  localparam logic [31:0] STATUS_LOADED    = 32'h02;
  localparam logic [31:0] STATUS_ACQUIRING = 32'h04;
  localparam logic [31:0] STATUS_ACQUIRED  = 32'h08;
  localparam logic [31:0] STATUS_UPDATING  = 32'h10;
  localparam logic [31:0] STATUS_DONE      = 32'h40;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h80;

  localparam int BEATS = 1024;

  // Ports of the block
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_phase = 1'b0;
  logic [7:0]   scan_out;
  logic         err_valid = 1'b0;
  logic         err_ready;
  logic [47:0]  err_data = '0;
  logic [2:0]   err_line = '0;
  logic [6:0]   err_group = '0;
  logic [3:0]   err_symbol = '0;
  logic         coef_in_valid = 1'b0;
  logic         coef_in_ready;
  logic [255:0] coef_in_data = '0;
  logic         coef_out_valid;
  logic         coef_out_ready = 1'b0;
  logic [255:0] coef_out_data;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;

  join_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_phase    (s_axi_phase),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .err_valid      (err_valid),
    .err_ready      (err_ready),
    .err_data       (err_data),
    .err_line       (err_line),
    .err_group      (err_group),
    .err_symbol     (err_symbol),
    .coef_in_valid  (coef_in_valid),
    .coef_in_ready  (coef_in_ready),
    .coef_in_data   (coef_in_data),
    .coef_out_valid (coef_out_valid),
    .coef_out_ready (coef_out_ready),
    .coef_out_data  (coef_out_data),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (4'hF),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1)
  );

  real   period_ns = 6.29;
  real   drive_delay;
  real   sample_delay;
  int    edge_count = 0;
  int    error_count = 0;
  int    watchdog_limit = 1500000;
  string test_name = "reset_in_clear";

  // Report and stop
  function automatic void finish_run();
    if (error_count == 0) begin
      $display("[cycle %0d] test %s finished", edge_count, test_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
      $fatal(1, "test %s failed", test_name);
    end
  endfunction

  function automatic void fail(input string message);
    $display("ERROR [cycle %0d] %s", edge_count, message);
    error_count = error_count + 1;
    if (error_count >= 10) finish_run();
  endfunction

  function automatic void note(input string message);
    $display("[cycle %0d] %s", edge_count, message);
  endfunction

  // Clock, with the AXI clock rising on even edges
  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.29;
    drive_delay = 0.2 * period_ns;
    sample_delay = 0.6 * period_ns;
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : axi_divider
    forever begin
      @(posedge clk);
      #(drive_delay);
      s_axi_phase = edge_count % 2 == 0;
    end
  end

  // Stop a run that hangs
  initial begin : watchdog
    forever begin
      repeat (1024) @(posedge clk);
      if (edge_count > watchdog_limit) begin
        fail($sformatf("watchdog: test %s is stuck", test_name));
        finish_run();
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(drive_delay);
  endtask

  task automatic axi_drive_point();
    do @(posedge clk); while (edge_count % 2 != 0);
    #(drive_delay);
  endtask

  task automatic axi_sample_point();
    do @(posedge clk); while (edge_count % 2 != 1);
    #(sample_delay);
  endtask

  // AXI write and read, one at a time
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do axi_sample_point(); while (s_axi_awready !== 1'b1);
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1) axi_sample_point();
    if (s_axi_bresp != 2'd0) fail($sformatf("write of 0x%08h to 0x%03h: response %0d", data, address, s_axi_bresp));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do axi_sample_point(); while (s_axi_arready !== 1'b1);
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) axi_sample_point();
    data = s_axi_rdata;
    if (s_axi_rresp != 2'd0) fail($sformatf("read of 0x%03h: response %0d", address, s_axi_rresp));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int          start;
    start = edge_count;
    read_register(STATUS_ADDRESS, status);
    while ((status & mask) != value && edge_count - start < 200000)
      read_register(STATUS_ADDRESS, status);
    if ((status & mask) != value) fail($sformatf("timeout waiting for %s: STATUS 0x%08h", what, status));
  endtask

  // Inverse of every group: the identity, with one small off-diagonal entry per column
  function automatic logic [255:0] inverse_beat(input int beat);
    int group;
    int column;
    logic [255:0] data;
    group = beat / 8;
    column = beat % 8;
    data = '0;
    data[32*column +: 16] = 16'sd16384;
    data[32*((column + 3) % 8) +: 32] = {16'(-5 * group), 16'(7 * group + column + 1)};
    return data;
  endfunction

  // Error beat of one line, in the line's fixed order of symbol and group pair
  function automatic logic [47:0] error_sample(input int line, input int symbol, input int pair, input bit dirty);
    logic [11:0] value;
    if (!dirty) return '0;
    value = 12'(100 + 37 * line + 5 * pair - 3 * symbol);
    return {value ^ 12'h0F0, value, 12'(-17 - pair), value};
  endfunction

  // Load the inverse through coefficient-in
  task automatic load_inverse();
    int beat;
    write_register(CONTROL_ADDRESS, LOAD);
    beat = 0;
    while (beat < BEATS) begin
      @(posedge clk);
      #(drive_delay);
      coef_in_valid = 1'b1;
      coef_in_data = inverse_beat(beat);
      #(sample_delay - drive_delay);
      if (coef_in_ready === 1'b1) beat = beat + 1;
    end
    @(posedge clk);
    #(drive_delay);
    coef_in_valid = 1'b0;
    wait_status(STATUS_LOADED, STATUS_LOADED, "the load");
  endtask

  // Joiner on line 0, line 1 active, distinct pilots
  task automatic program_config();
    write_register(SLOT0_ADDRESS, 32'h01);
    write_register(SLOT1_ADDRESS, 32'h00);
    write_register(ACTIVE_ADDRESS, 32'h03);
    write_register(SCALE_ADDRESS, 32'h0);
    write_register(PILOT_ADDRESS, 32'h21);
  endtask

  // Send every beat of lines 0 and 1, interleaved
  task automatic send_errors(input bit dirty);
    int index;
    int line;
    int symbol;
    int pair;
    index = 0;
    while (index < 2 * BEATS) begin
      line = index % 2;
      symbol = index / 128;
      pair = (index / 2) % 64;
      @(posedge clk);
      #(drive_delay);
      err_valid = 1'b1;
      err_line = 3'(line);
      err_symbol = 4'(symbol);
      err_group = 7'(2 * pair);
      err_data = error_sample(line, symbol, pair, dirty);
      #(sample_delay - drive_delay);
      if (err_ready === 1'b1) index = index + 1;
    end
    @(posedge clk);
    #(drive_delay);
    err_valid = 1'b0;
  endtask

  task automatic acquire(input bit dirty);
    write_register(CONTROL_ADDRESS, ACQUIRE);
    send_errors(dirty);
    wait_status(STATUS_ACQUIRED, STATUS_ACQUIRED, "the acquisition");
  endtask

  // Start the update and check that the unload gives back the loaded inverse
  task automatic join_unchanged(input string what);
    int beat;
    int mismatches;
    beat = 0;
    mismatches = 0;
    write_register(CONTROL_ADDRESS, START);
    while (beat < BEATS && edge_count < watchdog_limit) begin
      @(posedge clk);
      #(drive_delay);
      coef_out_ready = 1'b1;
      #(sample_delay - drive_delay);
      if (coef_out_valid === 1'b1) begin
        if (coef_out_data !== inverse_beat(beat)) begin
          mismatches = mismatches + 1;
          if (mismatches <= 4)
            fail($sformatf("%s: beat %0d is %h, expected %h", what, beat, coef_out_data, inverse_beat(beat)));
        end
        beat = beat + 1;
      end
    end
    @(posedge clk);
    #(drive_delay);
    coef_out_ready = 1'b0;
    wait_status(STATUS_DONE, STATUS_DONE, "DONE");
    if (mismatches == 0) note($sformatf("%s: the unload matches the loaded inverse", what));
    else fail($sformatf("%s: %0d of %0d beats differ", what, mismatches, BEATS));
  endtask

  // Hold the core reset for eight cycles, then wait for the core to come back
  task automatic core_reset(input string where);
    note($sformatf("core reset in %s", where));
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_status(STATUS_CORE_RESET, 32'h0, "the core to leave reset");
    wait_status(32'hFFFF_FFFF, 32'h0, "an idle STATUS after the core reset");
  endtask

  // Stale correlations must not survive a clear, whether it ends or a core reset cuts it
  task automatic test_reset_in_clear();
    int delay;
    load_inverse();
    program_config();
    acquire(1'b1);
    write_register(CONTROL_ADDRESS, ABORT);
    acquire(1'b0);
    join_unchanged("clean acquisition after a dirty one");

    foreach (delay_list[i]) begin
      delay = delay_list[i];
      acquire(1'b1);
      write_register(CONTROL_ADDRESS, ABORT);
      write_register(CONTROL_ADDRESS, ACQUIRE);
      wait_cycles(delay);
      core_reset($sformatf("the clear, %0d cycles after ACQUIRE", delay));
      load_inverse();
      acquire(1'b0);
      join_unchanged($sformatf("clean join after a reset %0d cycles into the clear", delay));
    end
  endtask

  // A core reset while the lanes fetch correlations must leave no stale fetch behind
  task automatic test_reset_in_update();
    int delay;
    load_inverse();
    program_config();
    foreach (delay_list[i]) begin
      delay = delay_list[i];
      acquire(1'b1);
      write_register(CONTROL_ADDRESS, START);
      wait_cycles(delay);
      core_reset($sformatf("the update, %0d cycles after START", delay));
      load_inverse();
      acquire(1'b0);
      join_unchanged($sformatf("clean join after a reset %0d cycles into the update", delay));
    end
  endtask

  int delay_list [$];

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_in_clear";
    note($sformatf("test %s", test_name));

    // Reset both domains
    wait_cycles(2);
    wait_cycles(16);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(12);

    case (test_name)
      "reset_in_clear": begin
        delay_list = '{3, 60, 190};
        test_reset_in_clear();
      end
      "reset_in_update": begin
        delay_list = '{1, 4, 7, 31};
        test_reset_in_update();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
