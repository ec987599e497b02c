// Join engine idle testbench
`timescale 1ns / 1ps

module join_engine_idle_tb;

  // Register offsets
  localparam logic [11:0] ID_ADDRESS            = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS        = 12'h008;
  localparam logic [11:0] FLAGS_ADDRESS         = 12'h00C;
  localparam logic [11:0] SLOT0_ADDRESS         = 12'h010;
  localparam logic [11:0] SLOT1_ADDRESS         = 12'h014;
  localparam logic [11:0] ACTIVE_ADDRESS        = 12'h018;
  localparam logic [11:0] SCALE_ADDRESS         = 12'h01C;
  localparam logic [11:0] PILOT_ADDRESS         = 12'h020;
  localparam logic [11:0] DISCARD_COUNT_ADDRESS = 12'h030;

  // Configuration of the workload case
  localparam logic [31:0] SLOT0_VALUE  = 32'h0000_0031;
  localparam logic [31:0] SLOT1_VALUE  = 32'h0000_0061;
  localparam logic [31:0] ACTIVE_VALUE = 32'h0000_00FF;
  localparam logic [31:0] SCALE_VALUE  = 32'h0000_0001;
  localparam logic [31:0] PILOT_VALUE  = 32'h3FB7_C8DE;

  // Responses
  localparam logic [1:0] OKAY = 2'b00;

  // Idle period and polling
  localparam real IDLE_NS     = 100000.0;
  localparam real POLL_NS     = 1000.0;
  localparam int  AXI_TIMEOUT = 64;
  localparam int  ERROR_LIMIT = 20;
  localparam real WATCHDOG_NS = 150000.0;

  // Ports of the block
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_phase = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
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
  logic         coef_out_ready = 1'b1;
  logic [255:0] coef_out_data;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  join_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_phase    (s_axi_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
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
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready)
  );

  // Time points within a clk cycle
  // Inputs change at the drive point and outputs are read at the sample
  // point, away from the block's edge.
  real period_ns    = 6.29;
  real drive_delay  = 1.258;
  real sample_delay = 2.8305;
  int  edge_count   = 0;

  // Run state
  int error_count = 0;
  bit ports_checked = 1'b0;
  int poll_count = 0;

  // Reporting
  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      note("idle run finished");
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "idle run failed");
    end
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("ERROR [%0.1f ns] %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  // Clock
  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.29;
    drive_delay = 0.2 * period_ns;
    sample_delay = 0.45 * period_ns;
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // AXI clock phase
  // The chip's AXI clock rises on the even clk edges, and its divider runs
  // from time zero.
  initial begin : axi_divider
    forever begin
      @(posedge clk);
      #(drive_delay);
      s_axi_phase = (edge_count % 2 == 0);
    end
  end

  // Watchdog
  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the idle run did not finish");
    finish_run();
  end

  // Core port check
  // With no join in progress, err_ready stays high and both coefficient
  // ports stay quiet.
  initial begin : port_monitor
    forever begin
      @(posedge clk);
      #(sample_delay);
      if (ports_checked) begin
        check(err_ready === 1'b1, $sformatf("err_ready is %b while idle", err_ready));
        check(coef_in_ready === 1'b0, $sformatf("coef_in_ready is %b while idle", coef_in_ready));
        check(coef_out_valid === 1'b0, $sformatf("coef_out_valid is %b while idle", coef_out_valid));
      end
    end
  end

  // Cycle waits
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

  // AXI write
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int cycles;

    // Offer address and data until both are taken
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    cycles = 0;
    do begin
      axi_sample_point();
      cycles = cycles + 1;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && cycles < AXI_TIMEOUT);
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    if (cycles >= AXI_TIMEOUT) begin
      fail($sformatf("write to 0x%03h was not taken", address));
      s_axi_bready = 1'b0;
      return;
    end

    // Take the response
    cycles = 0;
    do begin
      axi_sample_point();
      cycles = cycles + 1;
    end while (s_axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT);
    check(s_axi_bvalid === 1'b1, $sformatf("write to 0x%03h got no response", address));
    check(s_axi_bvalid !== 1'b1 || s_axi_bresp === OKAY,
          $sformatf("write of 0x%08h to 0x%03h: response %b, expected OKAY", data, address, s_axi_bresp));
    axi_drive_point();
    s_axi_bready = 1'b0;
  endtask

  // AXI read
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int cycles;

    // Offer the address until it is taken
    data = 'x;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      axi_sample_point();
      cycles = cycles + 1;
    end while (s_axi_arready !== 1'b1 && cycles < AXI_TIMEOUT);
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    if (cycles >= AXI_TIMEOUT) begin
      fail($sformatf("read of 0x%03h was not taken", address));
      s_axi_rready = 1'b0;
      return;
    end

    // Take the data
    cycles = 0;
    do begin
      axi_sample_point();
      cycles = cycles + 1;
    end while (s_axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT);
    check(s_axi_rvalid === 1'b1, $sformatf("read of 0x%03h got no data", address));
    check(s_axi_rvalid !== 1'b1 || s_axi_rresp === OKAY,
          $sformatf("read of 0x%03h: response %b, expected OKAY", address, s_axi_rresp));
    data = s_axi_rdata;
    axi_drive_point();
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // Main sequence
  initial begin : main
    logic [31:0] value;
    realtime     idle_start;
    realtime     next_poll;

    // Reset both domains
    wait_cycles(2);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(12);
    ports_checked = 1'b1;
    note("both resets released");

    // Read the identity and the state after reset
    read_register(ID_ADDRESS, value);
    check(value[31:8] === 24'h4A4501 && (value[7:0] === 8'd2 || value[7:0] === 8'd4),
          $sformatf("ID reads 0x%08h, expected 0x4A4501 with 2 or 4 lanes", value));
    note($sformatf("ID 0x%08h", value));
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after reset");

    // Clear the flags and program the joiners
    write_register(FLAGS_ADDRESS, 32'hFF);
    write_register(SLOT0_ADDRESS, SLOT0_VALUE);
    write_register(SLOT1_ADDRESS, SLOT1_VALUE);
    write_register(ACTIVE_ADDRESS, ACTIVE_VALUE);
    write_register(SCALE_ADDRESS, SCALE_VALUE);
    write_register(PILOT_ADDRESS, PILOT_VALUE);

    // Read the configuration back
    expect_register(SLOT0_ADDRESS, SLOT0_VALUE, "SLOT0");
    expect_register(SLOT1_ADDRESS, SLOT1_VALUE, "SLOT1");
    expect_register(ACTIVE_ADDRESS, ACTIVE_VALUE, "ACTIVE");
    expect_register(SCALE_ADDRESS, SCALE_VALUE, "SCALE");
    expect_register(PILOT_ADDRESS, PILOT_VALUE, "PILOT");
    expect_register(FLAGS_ADDRESS, 32'h0, "FLAGS after configuration");
    note("configuration written and read back");

    // Poll STATUS while no join is in progress
    // Each poll starts on a fixed 1 us grid, so the read rate does not depend
    // on the handshake latency.
    axi_drive_point();
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    next_poll = idle_start;
    while ($realtime < idle_start + IDLE_NS) begin
      if ($realtime >= next_poll) begin
        read_register(STATUS_ADDRESS, value);
        check(value === 32'h0, $sformatf("STATUS reads 0x%08h while idle, expected 0", value));
        poll_count = poll_count + 1;
        next_poll = next_poll + POLL_NS;
        if (poll_count % 20 == 0) note($sformatf("%0d STATUS polls", poll_count));
      end else begin
        wait_cycles(1);
      end
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    $display("FIGURE idle_polls %0d", poll_count);

    // Confirm that nothing was discarded or flagged
    expect_register(FLAGS_ADDRESS, 32'h0, "FLAGS after the idle period");
    expect_register(DISCARD_COUNT_ADDRESS, 32'h0, "DISCARD_COUNT after the idle period");
    expect_register(SLOT0_ADDRESS, SLOT0_VALUE, "SLOT0 after the idle period");
    finish_run();
  end

endmodule
