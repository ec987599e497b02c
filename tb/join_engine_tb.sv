// Join engine testbench
`timescale 1ns / 1ps

module join_engine_tb;

  // Register offsets
  localparam logic [11:0] ID_ADDRESS             = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS        = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS         = 12'h008;
  localparam logic [11:0] FLAGS_ADDRESS          = 12'h00C;
  localparam logic [11:0] SLOT0_ADDRESS          = 12'h010;
  localparam logic [11:0] SLOT1_ADDRESS          = 12'h014;
  localparam logic [11:0] ACTIVE_ADDRESS         = 12'h018;
  localparam logic [11:0] SCALE_ADDRESS          = 12'h01C;
  localparam logic [11:0] PILOT_ADDRESS          = 12'h020;
  localparam logic [11:0] DISCARD_COUNT_ADDRESS  = 12'h030;
  localparam logic [11:0] SINGULAR_COUNT_ADDRESS = 12'h034;

  // Commands
  localparam logic [31:0] LOAD    = 32'h1;
  localparam logic [31:0] ACQUIRE = 32'h2;
  localparam logic [31:0] START   = 32'h4;
  localparam logic [31:0] ABORT   = 32'h8;

  // STATUS fields
  localparam logic [31:0] STATUS_LOADING       = 32'h0000_0001;
  localparam logic [31:0] STATUS_LOADED        = 32'h0000_0002;
  localparam logic [31:0] STATUS_ACQUIRING     = 32'h0000_0004;
  localparam logic [31:0] STATUS_ACQUIRED      = 32'h0000_0008;
  localparam logic [31:0] STATUS_UPDATING      = 32'h0000_0010;
  localparam logic [31:0] STATUS_UNLOADING     = 32'h0000_0020;
  localparam logic [31:0] STATUS_DONE          = 32'h0000_0040;
  localparam logic [31:0] STATUS_CORE_RESET    = 32'h0000_0080;
  localparam logic [31:0] STATUS_LINE_COMPLETE = 32'h0000_FF00;
  localparam logic [31:0] STATUS_LOAD_COUNT    = 32'h07FF_0000;
  localparam logic [31:0] STATUS_LOCKED        = 32'h0800_0000;

  // FLAGS bits
  localparam logic [31:0] FLAG_START_ERROR   = 32'h01;
  localparam logic [31:0] FLAG_COMMAND_ERROR = 32'h02;
  localparam logic [31:0] FLAG_CONFIG_LOCKED = 32'h04;
  localparam logic [31:0] FLAG_DISCARD_PHASE = 32'h20;
  localparam logic [31:0] FLAG_DISCARD_TAG   = 32'h40;
  localparam logic [31:0] FLAG_DISCARD_ORDER = 32'h80;
  localparam logic [31:0] CORE_FLAGS         = 32'hF8;

  // Responses
  localparam int OKAY   = 0;
  localparam int SLVERR = 2;
  localparam int LOST   = -1;

  // Sizes
  localparam int BEATS          = 1024;
  localparam int ERROR_DEPTH    = 20480;
  localparam int SCRATCH        = 18432;
  localparam int MISMATCH_LINES = 12;
  localparam int ERROR_LIMIT    = 20;

  // Command and clear timing
  localparam int COMMAND_CYCLES = 4;
  localparam int CLEAR_CYCLES   = 256;
  localparam int CLEAR_SLACK    = 8;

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
  logic         coef_out_ready = 1'b0;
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
  // Inputs change at the drive point, the sources and the sink sample at the
  // sample point, and the checker looks last, so no bench process races the
  // block's edge or another bench process.
  real period_ns     = 6.29;
  real drive_delay   = 1.258;
  real sample_delay  = 2.8305;
  real monitor_delay = 5.032;
  int  edge_count    = 0;

  // Run state
  string       test_name = "workload";
  int          error_count = 0;
  bit          checks_on = 1'b0;
  int          watchdog_limit = 600000;
  int unsigned random_state = 32'h1234_5678;
  bit          phase_hold = 1'b0;
  logic [31:0] id_value = '0;
  int          lanes = 4;

  // Case data
  string        case_name = "";
  logic [31:0]  header [0:15];
  logic [255:0] coef_in_beats [0:BEATS-1];
  logic [255:0] coef_out_beats [0:BEATS-1];
  logic [63:0]  error_beats [0:ERROR_DEPTH-1];
  int           error_beat_count = 0;
  int           pre_beat_count = 0;
  logic [31:0]  expected_low_flags = '0;

  // Error source
  int error_next = 0;
  int error_stop = 0;
  int error_taken = 0;
  int error_gap = 0;
  bit error_flush = 1'b0;
  bit error_fire = 1'b0;
  int error_accept_edge = -1;
  int acquire_start_edge = 0;
  bit error_after_write = 1'b0;

  // Watch of err_ready across the clear that follows ACQUIRE
  bit clear_watch = 1'b0;
  int clear_accepts = 0;
  int clear_fall_edge = -1;
  int clear_rise_edge = -1;

  // Coefficient-in source
  int coef_next = 0;
  int coef_stop = 0;
  int coef_load_count = 0;
  int coef_gap = 0;
  bit coef_garbage = 1'b0;
  bit coef_flush = 1'b0;
  bit coef_fire = 1'b0;
  bit coef_ready_allowed = 1'b0;
  int coef_accept_edge = -1;
  int load_start_edge = 0;

  // Coefficient-out sink
  bit sink_armed = 1'b0;
  int sink_count = 0;
  int sink_ready_percent = 100;
  int sink_mismatches = 0;
  int sink_printed = 0;
  int first_valid_edge = -1;

  // AXI master
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit axi_random = 1'b0;
  bit hold_bready = 1'b0;
  bit hold_rready = 1'b0;
  bit axi_flush = 1'b0;
  bit background_traffic = 1'b0;
  bit background_idle = 1'b1;
  bit          write_request = 1'b0;
  logic [11:0] write_request_address = '0;
  logic [31:0] write_request_data = '0;
  logic [3:0]  write_request_strobe = '0;
  int          write_result = LOST;
  int          write_result_edge = -1;
  bit          read_request = 1'b0;
  logic [11:0] read_request_address = '0;
  int          read_result = LOST;
  int          read_result_edge = -1;
  logic [31:0] read_result_data = '0;

  // Steps handed to the step runner
  localparam int STEP_IDLE           = 0;
  localparam int STEP_BEGIN_CASE     = 1;
  localparam int STEP_START_LOAD     = 2;
  localparam int STEP_WAIT_LOAD      = 3;
  localparam int STEP_PRE_BEATS      = 4;
  localparam int STEP_PROGRAM        = 5;
  localparam int STEP_ACQUIRE        = 6;
  localparam int STEP_FINISH_ACQUIRE = 7;
  localparam int STEP_UPDATE         = 8;
  localparam int STEP_CHECK          = 9;
  localparam int STEP_JOIN           = 10;
  localparam int STEP_CORE_RESET     = 11;
  int    step_request = STEP_IDLE;
  string step_name = "";
  bit    step_garbage = 1'b0;
  int    step_count = 0;
  bit    step_measure = 1'b0;
  bit    test_running = 1'b0;
  bit    test_complete = 1'b0;

  // Reset models of both domains
  bit core_reset_seen = 1'b0;
  bit axi_reset_seen = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  bit core_window = 1'b0;
  bit axi_window = 1'b0;
  bit core_live = 1'b0;
  bit axi_live = 1'b0;

  // Checker history
  bit          write_outstanding = 1'b0;
  bit          read_outstanding = 1'b0;
  logic        earlier_awvalid = 1'b0;
  logic        earlier_wvalid = 1'b0;
  logic        earlier_arvalid = 1'b0;
  bit          previous_core_live = 1'b0;
  logic        previous_awvalid = 1'b0;
  logic        previous_wvalid = 1'b0;
  logic        previous_awready = 1'b0;
  logic        previous_bvalid = 1'b0;
  logic        previous_bready = 1'b0;
  logic [1:0]  previous_bresp = '0;
  logic        previous_arvalid = 1'b0;
  logic        previous_arready = 1'b0;
  logic        previous_rvalid = 1'b0;
  logic        previous_rready = 1'b0;
  logic [31:0] previous_rdata = '0;
  logic [1:0]  previous_rresp = '0;
  logic [40:0] previous_axi_outputs = '0;
  logic        previous_out_valid = 1'b0;
  logic        previous_out_ready = 1'b0;
  logic [255:0] previous_out_data = '0;

  // Reporting
  function automatic void note(input string message);
    $display("[cycle %0d] %s", edge_count, message);
  endfunction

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
    error_count = error_count + 1;
    $display("ERROR [cycle %0d] %s", edge_count, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("[cycle %0d] stopping after %0d errors", edge_count, error_count);
      finish_run();
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  // Random numbers
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    if (percent <= 0) return 1'b0;
    if (percent >= 100) return 1'b1;
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_column();
    logic [255:0] column;
    for (int word = 0; word < 8; word++) column[32*word +: 32] = next_random();
    return column;
  endfunction

  function automatic logic [63:0] error_beat(input int line, input int symbol, input int group,
                                             input logic [47:0] data);
    return {2'b00, 3'(line), 4'(symbol), 7'(group), data};
  endfunction

  // Clock
  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.29;
    drive_delay = 0.2 * period_ns;
    sample_delay = 0.45 * period_ns;
    monitor_delay = 0.8 * period_ns;
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // AXI clock phase
  // The chip's AXI clock rises on the even clk edges. Its divider runs from
  // time zero and no reset of the block touches it.
  initial begin : axi_divider
    forever begin
      @(posedge clk);
      #(drive_delay);
      s_axi_phase = !phase_hold && (edge_count % 2 == 0);
    end
  end

  // Watchdog
  initial begin : watchdog
    forever begin
      repeat (1024) @(posedge clk);
      if (edge_count > watchdog_limit) begin
        $display("ERROR [cycle %0d] watchdog: test %s is stuck", edge_count, test_name);
        error_count = error_count + 1;
        finish_run();
      end
    end
  end

  // Cycle waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_until_edge(input int target);
    while (edge_count < target) @(posedge clk);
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

  // Error beat source
  initial begin : error_source
    forever begin
      @(posedge clk);
      #(drive_delay);

      // Advance past a beat that moved
      if (error_fire) begin
        error_next = error_next + 1;
        error_taken = error_taken + 1;
      end

      // Keep the beats back until the pending write is taken
      if (error_after_write && write_result_edge >= 0 && edge_count >= write_result_edge)
        error_after_write = 1'b0;

      // Hold a waiting beat, else offer the next one
      if (error_flush) begin
        err_valid = 1'b0;
      end else if (!(err_valid && !error_fire)) begin
        if (error_next < error_stop && !error_after_write && !chance(error_gap)) begin
          {err_line, err_symbol, err_group, err_data} = error_beats[error_next][61:0];
          err_valid = 1'b1;
        end else begin
          err_valid = 1'b0;
        end
      end

      #(sample_delay - drive_delay);
      error_fire = (err_valid === 1'b1) && (err_ready === 1'b1);
      if (error_fire) error_accept_edge = edge_count + 1;

      // Count the beats taken before err_ready goes low for the clear
      // A dip shorter than half the clear is the skid buffer filling, and
      // the count goes on through it.
      if (clear_watch && clear_rise_edge < 0) begin
        if (err_ready !== 1'b1) begin
          if (clear_fall_edge < 0) clear_fall_edge = edge_count;
        end else if (clear_fall_edge >= 0 && edge_count - clear_fall_edge >= CLEAR_CYCLES / 2) begin
          clear_rise_edge = edge_count;
        end else begin
          clear_fall_edge = -1;
          if (error_fire) clear_accepts = clear_accepts + 1;
        end
      end
    end
  end

  // Coefficient-in source
  initial begin : coefficient_source
    forever begin
      @(posedge clk);
      #(drive_delay);

      // Advance past a beat that moved
      if (coef_fire) begin
        coef_next = coef_next + 1;
        coef_load_count = coef_load_count + 1;
        if (coef_load_count == BEATS) coef_ready_allowed = 1'b0;
      end

      // Hold a waiting beat, else offer the next one
      if (coef_flush) begin
        coef_in_valid = 1'b0;
      end else if (!(coef_in_valid && !coef_fire)) begin
        if (coef_next < coef_stop && !chance(coef_gap)) begin
          coef_in_data = coef_garbage ? random_column() : coef_in_beats[coef_next];
          coef_in_valid = 1'b1;
        end else begin
          coef_in_valid = 1'b0;
        end
      end

      #(sample_delay - drive_delay);
      coef_fire = (coef_in_valid === 1'b1) && (coef_in_ready === 1'b1);
      if (coef_fire) coef_accept_edge = edge_count + 1;
    end
  end

  // Coefficient-out sink
  initial begin : coefficient_sink
    forever begin
      @(posedge clk);
      #(drive_delay);
      coef_out_ready = chance(sink_ready_percent);

      #(sample_delay - drive_delay);
      if (checks_on && rst_n && core_live && coef_out_valid === 1'b1) begin
        if (!sink_armed) begin
          fail("coef_out_valid is high while no unload is expected");
        end else begin
          if (first_valid_edge < 0) first_valid_edge = edge_count;
          if (coef_out_ready) compare_beat();
        end
      end
    end
  end

  // Compare one coefficient-out beat
  function automatic void compare_beat();
    logic [255:0] expected;
    logic [31:0]  want;
    logic [31:0]  got;
    expected = coef_out_beats[sink_count];
    if (coef_out_data !== expected) begin
      sink_mismatches = sink_mismatches + 1;
      for (int row = 0; row < 8; row++) begin
        want = expected[32*row +: 32];
        got = coef_out_data[32*row +: 32];
        if (got !== want && sink_printed < MISMATCH_LINES) begin
          sink_printed = sink_printed + 1;
          $display("MISMATCH group %0d column %0d row %0d: expected (%0d, %0d), got (%0d, %0d), words %h and %h",
                   sink_count / 8, sink_count % 8, row,
                   $signed(want[15:0]), $signed(want[31:16]),
                   $signed(got[15:0]), $signed(got[31:16]), want, got);
        end
      end
    end
    sink_count = sink_count + 1;
    if (sink_count == BEATS) sink_armed = 1'b0;
  endfunction

  // Port and reset checker
  initial begin : port_monitor
    bit          axi_edge;
    bit          write_fire;
    bit          read_fire;
    bit          ready_due;
    logic [40:0] axi_outputs;
    forever begin
      @(posedge clk);
      #(monitor_delay);
      axi_edge = (edge_count % 2 == 0);

      // Count the edge just passed in the core reset model
      // Handshakes go inactive at the third edge after the fall, the domain
      // is released at the fourth edge after the rise, and an output may rise
      // one edge after that.
      if (core_reset_seen) begin
        core_high_edges = core_high_edges + 1;
        if (core_high_edges >= 5) begin
          core_window = 1'b0;
          core_low_edges = 0;
        end
      end else begin
        core_high_edges = 0;
        core_low_edges = core_low_edges + 1;
        if (core_low_edges >= 3) core_window = 1'b1;
      end
      core_live = (core_high_edges >= 5);

      // Count an AXI edge in the register file reset model
      if (axi_edge) begin
        if (axi_reset_seen) begin
          axi_high_edges = axi_high_edges + 1;
          if (axi_high_edges >= 5) begin
            axi_window = 1'b0;
            axi_low_edges = 0;
          end
        end else begin
          axi_high_edges = 0;
          axi_low_edges = axi_low_edges + 1;
          if (axi_low_edges >= 3) axi_window = 1'b1;
        end
        axi_live = (axi_high_edges >= 5);
      end
      core_reset_seen = rst_n;
      axi_reset_seen = s_axi_aresetn;

      axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                     s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};

      if (checks_on) begin
        // Check the core ports in and out of reset
        if (core_window && {err_ready, coef_in_ready, coef_out_valid} !== 3'b000)
          fail($sformatf("core port active during core reset: err_ready %b coef_in_ready %b coef_out_valid %b",
                         err_ready, coef_in_ready, coef_out_valid));
        if (core_live) begin
          if ($isunknown({err_ready, coef_in_ready, coef_out_valid}))
            fail("unknown value on err_ready, coef_in_ready or coef_out_valid");
          if (coef_in_ready === 1'b1 && !coef_ready_allowed && rst_n)
            fail("coef_in_ready is high while no load is in progress");
          if (coef_out_valid === 1'b1 && $isunknown(coef_out_data))
            fail("unknown value on coef_out_data with coef_out_valid");
        end
        if (previous_core_live && core_live && previous_out_valid === 1'b1 && !previous_out_ready) begin
          if (coef_out_valid !== 1'b1 || coef_out_data !== previous_out_data)
            fail("coef_out beat dropped or changed before it was accepted");
        end

        // Check the register file ports in reset
        if (axi_window && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
          fail($sformatf("AXI port active during register file reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        if (axi_window || !axi_live) begin
          write_outstanding = 1'b0;
          read_outstanding = 1'b0;
        end

        // Check that AXI outputs move on AXI edges only
        if (!axi_edge && axi_outputs !== previous_axi_outputs)
          fail($sformatf("AXI output changed at clk edge %0d, which is not an AXI edge", edge_count));

        // Check AXI handshakes across the AXI edge just passed
        if (axi_edge && axi_live) begin
          if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
            fail("unknown value on an AXI handshake output");
          write_fire = previous_awvalid && previous_awready;
          read_fire = previous_arvalid && previous_arready;

          // Write address, data and response
          if (s_axi_awready !== s_axi_wready)
            fail("s_axi_awready and s_axi_wready differ");
          if (s_axi_awready === 1'b1 && !(previous_awvalid && previous_wvalid))
            fail("s_axi_awready raised without awvalid and wvalid");
          if (previous_awready && s_axi_awready === 1'b1)
            fail("s_axi_awready high for more than one AXI cycle");
          // Ready in cycle n+1 exactly when valid in cycle n-1 and ready and response low in cycle n
          ready_due = earlier_awvalid && earlier_wvalid && !previous_awready && !previous_bvalid;
          if (axi_high_edges >= 6 && s_axi_awready !== ready_due)
            fail(ready_due ? "s_axi_awready did not rise two AXI cycles after awvalid and wvalid"
                           : "s_axi_awready rose without awvalid and wvalid two AXI cycles before");
          if (previous_bvalid && previous_bready) write_outstanding = 1'b0;
          if (write_fire) begin
            if (write_outstanding) fail("write accepted while a write response is pending");
            write_outstanding = 1'b1;
            if (s_axi_bvalid !== 1'b1) fail("s_axi_bvalid did not rise in the AXI cycle after the write");
          end else if (s_axi_bvalid === 1'b1 && !(previous_bvalid && !previous_bready)) begin
            fail("s_axi_bvalid high with no write pending");
          end
          if (previous_bvalid && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
            fail("write response dropped or changed before s_axi_bready");
          if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
            fail("unknown value on s_axi_bresp");

          // Read address and data
          if (s_axi_arready === 1'b1 && !previous_arvalid)
            fail("s_axi_arready raised without arvalid");
          if (previous_arready && s_axi_arready === 1'b1)
            fail("s_axi_arready high for more than one AXI cycle");
          ready_due = earlier_arvalid && !previous_arready && !previous_rvalid;
          if (axi_high_edges >= 6 && s_axi_arready !== ready_due)
            fail(ready_due ? "s_axi_arready did not rise two AXI cycles after arvalid"
                           : "s_axi_arready rose without arvalid two AXI cycles before");
          if (previous_rvalid && previous_rready) read_outstanding = 1'b0;
          if (read_fire) begin
            if (read_outstanding) fail("read accepted while read data is pending");
            read_outstanding = 1'b1;
            if (s_axi_rvalid !== 1'b1) fail("s_axi_rvalid did not rise in the AXI cycle after the read");
          end else if (s_axi_rvalid === 1'b1 && !(previous_rvalid && !previous_rready)) begin
            fail("s_axi_rvalid high with no read pending");
          end
          if (previous_rvalid && !previous_rready &&
              (s_axi_rvalid !== 1'b1 || s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp))
            fail("read data dropped or changed before s_axi_rready");
          if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp}))
            fail("unknown value on s_axi_rdata or s_axi_rresp");
        end
      end

      // Keep this point's values for the next one
      if (axi_edge) begin
        earlier_awvalid = previous_awvalid;
        earlier_wvalid = previous_wvalid;
        earlier_arvalid = previous_arvalid;
      end
      previous_core_live = core_live;
      previous_out_valid = coef_out_valid;
      previous_out_ready = coef_out_ready;
      previous_out_data = coef_out_data;
      previous_axi_outputs = axi_outputs;
      previous_awvalid = s_axi_awvalid;
      previous_wvalid = s_axi_wvalid;
      previous_awready = s_axi_awready;
      previous_bvalid = s_axi_bvalid;
      previous_bready = s_axi_bready;
      previous_bresp = s_axi_bresp;
      previous_arvalid = s_axi_arvalid;
      previous_arready = s_axi_arready;
      previous_rvalid = s_axi_rvalid;
      previous_rready = s_axi_rready;
      previous_rdata = s_axi_rdata;
      previous_rresp = s_axi_rresp;
    end
  end

  // AXI write master
  // A write ends as LOST when the master is flushed for a register file
  // reset before its response arrives.
  initial begin : axi_write_master
    int  address_delay;
    int  data_delay;
    int  ready_delay;
    int  cycles;
    int  waited;
    bit  address_done;
    bit  data_done;
    bit  address_fire;
    bit  data_fire;
    bit  response_fire;
    forever begin
      wait (write_request);
      address_delay = axi_random ? int'(next_random() % 4) : 0;
      data_delay = axi_random ? int'(next_random() % 4) : 0;
      ready_delay = axi_random ? int'(next_random() % 4) : 0;
      write_result = LOST;
      write_result_edge = -1;
      address_done = 1'b0;
      data_done = 1'b0;
      response_fire = 1'b0;
      cycles = 0;
      waited = 0;

      axi_drive_point();
      forever begin
        if (axi_flush) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b0;
          break;
        end

        // Offer address and data, then take the response
        if (!address_done && cycles >= address_delay) begin
          s_axi_awaddr = write_request_address;
          s_axi_awvalid = 1'b1;
        end
        if (!data_done && cycles >= data_delay) begin
          s_axi_wdata = write_request_data;
          s_axi_wstrb = write_request_strobe;
          s_axi_wvalid = 1'b1;
        end
        if (address_done && data_done)
          s_axi_bready = !hold_bready && (!axi_random || waited >= ready_delay);

        // Scramble idle payloads, which the block must ignore
        if (axi_random && !s_axi_awvalid) s_axi_awaddr = 12'(next_random());
        if (axi_random && !s_axi_wvalid) begin
          s_axi_wdata = next_random();
          s_axi_wstrb = 4'(next_random());
        end

        axi_sample_point();
        address_fire = s_axi_awvalid && (s_axi_awready === 1'b1);
        data_fire = s_axi_wvalid && (s_axi_wready === 1'b1);
        if (address_fire && write_result_edge < 0) write_result_edge = edge_count + 1;
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          write_result = int'(s_axi_bresp);
          response_fire = 1'b1;
        end
        if (address_done && data_done && s_axi_bvalid === 1'b1) waited = waited + 1;

        axi_drive_point();
        if (address_fire) begin
          s_axi_awvalid = 1'b0;
          address_done = 1'b1;
        end
        if (data_fire) begin
          s_axi_wvalid = 1'b0;
          data_done = 1'b1;
        end
        if (response_fire) begin
          s_axi_bready = 1'b0;
          break;
        end
        cycles = cycles + 1;
        if (cycles > 400 && !axi_flush) begin
          fail($sformatf("AXI write to 0x%03h got no response", write_request_address));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b0;
          break;
        end
      end
      write_request = 1'b0;
    end
  end

  // AXI read master
  initial begin : axi_read_master
    int  address_delay;
    int  ready_delay;
    int  cycles;
    int  waited;
    bit  address_done;
    bit  address_fire;
    bit  data_fire;
    forever begin
      wait (read_request);
      address_delay = axi_random ? int'(next_random() % 4) : 0;
      ready_delay = axi_random ? int'(next_random() % 4) : 0;
      read_result = LOST;
      read_result_edge = -1;
      read_result_data = '0;
      address_done = 1'b0;
      data_fire = 1'b0;
      cycles = 0;
      waited = 0;

      axi_drive_point();
      forever begin
        if (axi_flush) begin
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b0;
          break;
        end

        // Offer the address, then take the data
        if (!address_done && cycles >= address_delay) begin
          s_axi_araddr = read_request_address;
          s_axi_arvalid = 1'b1;
        end
        if (address_done)
          s_axi_rready = !hold_rready && (!axi_random || waited >= ready_delay);

        // Scramble the idle address, which the block must ignore
        if (axi_random && !s_axi_arvalid) s_axi_araddr = 12'(next_random());

        axi_sample_point();
        address_fire = s_axi_arvalid && (s_axi_arready === 1'b1);
        if (address_fire && read_result_edge < 0) read_result_edge = edge_count + 1;
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          read_result_data = s_axi_rdata;
          read_result = int'(s_axi_rresp);
          data_fire = 1'b1;
        end
        if (address_done && s_axi_rvalid === 1'b1) waited = waited + 1;

        axi_drive_point();
        if (address_fire) begin
          s_axi_arvalid = 1'b0;
          address_done = 1'b1;
        end
        if (data_fire) begin
          s_axi_rready = 1'b0;
          break;
        end
        cycles = cycles + 1;
        if (cycles > 400 && !axi_flush) begin
          fail($sformatf("AXI read of 0x%03h got no data", read_request_address));
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b0;
          break;
        end
      end
      read_request = 1'b0;
    end
  end

  // AXI transfers for any bench process, one at a time on each channel
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response, output int accept_edge);
    while (write_busy) @(posedge clk);
    write_busy = 1'b1;
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    response = write_result;
    accept_edge = write_result_edge;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output int response, output int accept_edge);
    while (read_busy) @(posedge clk);
    read_busy = 1'b1;
    read_request_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_result_data;
    response = read_result;
    accept_edge = read_result_edge;
    read_busy = 1'b0;
  endtask

  // Register access with expected responses
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int expected_response);
    int response;
    int accept_edge;
    axi_write(address, data, strobe, response, accept_edge);
    check(response == expected_response,
          $sformatf("write of 0x%08h to 0x%03h (strobe %b): response %0d, expected %0d",
                    data, address, strobe, response, expected_response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int response;
    int accept_edge;
    axi_read(address, data, response, accept_edge);
    check(response == OKAY, $sformatf("read of 0x%03h: response %0d, expected OKAY", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_register(address, value);
    check((value & mask) === (expected & mask),
          $sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", what, value, expected, mask));
  endtask

  task automatic command(input logic [31:0] bits);
    write_register(CONTROL_ADDRESS, bits, 4'hF, OKAY);
  endtask

  // Poll STATUS until its masked value matches
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout,
                             input string what, output logic [31:0] status);
    int start;
    start = edge_count;
    read_register(STATUS_ADDRESS, status);
    while ((status & mask) != value && edge_count - start < timeout)
      read_register(STATUS_ADDRESS, status);
    check((status & mask) == value,
          $sformatf("timeout waiting for %s: STATUS 0x%08h", what, status));
  endtask

  // Background AXI traffic during a core reset
  initial begin : background
    logic [31:0] value;
    int          response;
    int          accept_edge;
    forever begin
      wait (background_traffic);
      background_idle = 1'b0;
      while (background_traffic) begin
        axi_read(ID_ADDRESS, value, response, accept_edge);
        check(response == OKAY && value == id_value,
              $sformatf("background read of ID: 0x%08h, response %0d", value, response));
        axi_write(12'h040, 32'hFFFF_FFFF, 4'hF, response, accept_edge);
        check(response == SLVERR, $sformatf("background write to 0x040: response %0d", response));
      end
      background_idle = 1'b1;
    end
  end

  // Case files
  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic read_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int word = 0; word < 16; word++) header[word] = '0;

    // Read the header first, because it says which files exist
    if (!file_exists({folder, "header.hex"})) begin
      fail($sformatf("case %s has no header.hex", name));
      finish_run();
    end
    $readmemh({folder, "header.hex"}, header);
    error_beat_count = int'(header[0]);
    pre_beat_count = int'(header[10]);
    if (error_beat_count > SCRATCH || pre_beat_count > error_beat_count) begin
      fail($sformatf("case %s: %0d error beats, %0d before ACQUIRE, do not fit", name,
                     error_beat_count, pre_beat_count));
      finish_run();
    end

    // Read the beats
    if (!file_exists({folder, "err.hex"}) || !file_exists({folder, "coef_out.hex"}) ||
        (header[9] != 0 && !file_exists({folder, "coef_in.hex"}))) begin
      fail($sformatf("case %s is missing a file", name));
      finish_run();
    end
    if (error_beat_count > 0) $readmemh({folder, "err.hex"}, error_beats, 0, error_beat_count - 1);
    $readmemh({folder, "coef_out.hex"}, coef_out_beats);
    if (header[9] != 0) $readmemh({folder, "coef_in.hex"}, coef_in_beats);
    note($sformatf("case %s: %0d error beats (%0d before ACQUIRE), SLOT0 %h SLOT1 %h ACTIVE %h SCALE %h PILOT %h",
                   name, error_beat_count, pre_beat_count, header[1], header[2], header[3], header[4],
                   header[5]));
    if (header[9] == 0) note($sformatf("case %s keeps the inverse of the case before", name));
  endtask

  // Source control
  task automatic wait_error_idle(input int timeout, input string what);
    int start;
    start = edge_count;
    while ((error_next < error_stop || err_valid) && edge_count - start < timeout) wait_cycles(1);
    check(error_next >= error_stop && !err_valid,
          $sformatf("timeout sending %s: %0d of %0d error beats taken", what, error_next, error_stop));
  endtask

  task automatic send_error_beats(input int first, input int stop);
    wait_error_idle(20000, "earlier error beats");
    error_next = first;
    error_stop = stop;
  endtask

  task automatic wait_coefficients_idle();
    int start;
    start = edge_count;
    while ((coef_next < coef_stop || coef_in_valid) && edge_count - start < 20000) wait_cycles(1);
    check(coef_next >= coef_stop && !coef_in_valid, "timeout waiting for coefficient-in source to drain");
  endtask

  // Reset both domains together
  task automatic reset_both();
    @(posedge clk);
    #(drive_delay);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(12);
    checks_on = 1'b1;
    note("both resets released");
  endtask

  task automatic read_identity();
    read_register(ID_ADDRESS, id_value);
    lanes = int'(id_value[7:0]);
    check(id_value[31:8] == 24'h4A4501, $sformatf("ID reads 0x%08h, expected 0x4A4501xx", id_value));
    check(lanes == 2 || lanes == 4, $sformatf("ID gives %0d lanes, expected 2 or 4", lanes));
    note($sformatf("ID 0x%08h, %0d lanes", id_value, lanes));
  endtask

  // Join steps
  task automatic clear_flags();
    write_register(FLAGS_ADDRESS, 32'hFF, 4'hF, OKAY);
    expect_register(FLAGS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "FLAGS after clearing");
  endtask

  task automatic do_begin_case(input string name);
    read_case(name);
    expected_low_flags = '0;
    clear_flags();
  endtask

  task automatic do_start_load(input bit garbage, input int count);
    // Drop any beat still offered, because a load must start at beat 0
    coef_flush = 1'b1;
    wait_cycles(1);
    coef_stop = coef_next;

    // Hold coef_in_valid low until the LOAD write is answered
    coef_ready_allowed = 1'b1;
    load_start_edge = edge_count;
    command(LOAD);
    coef_garbage = garbage;
    coef_next = 0;
    coef_stop = count;
    coef_load_count = 0;
    coef_flush = 1'b0;
    note(garbage ? "LOAD written, sending filler beats" : "LOAD written, sending the inverse");
  endtask

  task automatic do_wait_load_done();
    logic [31:0] status;
    int          start;
    start = edge_count;
    while (coef_load_count < BEATS && edge_count - start < 40000) read_register(STATUS_ADDRESS, status);
    check(coef_load_count == BEATS, $sformatf("load stalled after %0d beats", coef_load_count));
    wait_status(STATUS_LOADED, STATUS_LOADED, 200, "LOADED", status);
    check((status & (STATUS_LOADING | STATUS_LOAD_COUNT)) == (32'(BEATS) << 16),
          $sformatf("STATUS after the load: 0x%08h, expected LOADING 0 and LOAD_COUNT 1024", status));
    note($sformatf("load complete, the 1024th beat moved %0d cycles after LOAD", coef_accept_edge - load_start_edge));
  endtask

  task automatic do_send_pre_beats();
    logic [31:0] discards_before;
    logic [31:0] discards_after;
    int          expected;
    if (pre_beat_count == 0) return;
    read_register(DISCARD_COUNT_ADDRESS, discards_before);
    send_error_beats(0, pre_beat_count);
    wait_error_idle(4 * pre_beat_count + 200, "beats before ACQUIRE");
    wait_cycles(16);
    read_register(DISCARD_COUNT_ADDRESS, discards_after);
    expected = int'(discards_before[7:0]) + pre_beat_count;
    if (expected > 255) expected = 255;
    check(int'(discards_after[7:0]) == expected,
          $sformatf("DISCARD_COUNT phase %0d after %0d beats before ACQUIRE, expected %0d",
                    discards_after[7:0], pre_beat_count, expected));
    note($sformatf("%0d error beats sent before ACQUIRE", pre_beat_count));
  endtask

  task automatic do_program_config();
    write_register(SLOT0_ADDRESS, header[1], 4'hF, OKAY);
    write_register(SLOT1_ADDRESS, header[2], 4'hF, OKAY);
    write_register(ACTIVE_ADDRESS, header[3], 4'hF, OKAY);
    write_register(SCALE_ADDRESS, header[4], 4'hF, OKAY);
    write_register(PILOT_ADDRESS, header[5], 4'hF, OKAY);
    expect_register(SLOT0_ADDRESS, header[1] & 32'h71, 32'hFFFF_FFFF, "SLOT0 read back");
    expect_register(SLOT1_ADDRESS, header[2] & 32'h71, 32'hFFFF_FFFF, "SLOT1 read back");
    expect_register(ACTIVE_ADDRESS, header[3] & 32'hFF, 32'hFFFF_FFFF, "ACTIVE read back");
    expect_register(SCALE_ADDRESS, header[4] & 32'hF, 32'hFFFF_FFFF, "SCALE read back");
    expect_register(PILOT_ADDRESS, header[5], 32'hFFFF_FFFF, "PILOT read back");
  endtask

  task automatic do_start_acquire();
    logic [31:0] status;
    int          response;
    int          taken_edge;

    // Offer the beats from the edge that takes the write, so that they meet the clear
    // They reach the skid buffer before ACQUIRE takes effect and are judged under it.
    send_error_beats(pre_beat_count, pre_beat_count);
    clear_accepts = 0;
    clear_fall_edge = -1;
    clear_rise_edge = -1;
    clear_watch = 1'b1;
    write_result_edge = -1;
    error_after_write = 1'b1;
    error_stop = error_beat_count;
    axi_write(CONTROL_ADDRESS, ACQUIRE, 4'hF, response, taken_edge);
    check(response == OKAY, $sformatf("ACQUIRE: response %0d", response));
    acquire_start_edge = taken_edge;
    read_register(STATUS_ADDRESS, status);
    check((status & (STATUS_ACQUIRING | STATUS_ACQUIRED | STATUS_DONE | STATUS_LOCKED)) ==
          (STATUS_ACQUIRING | STATUS_LOCKED),
          $sformatf("STATUS after ACQUIRE: 0x%08h, expected ACQUIRING and LOCKED only", status));
    expect_register(DISCARD_COUNT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "DISCARD_COUNT after ACQUIRE");
    note($sformatf("ACQUIRE written, sending %0d error beats", error_beat_count - pre_beat_count));

    // Check that err_ready closes for the clear after at most two beats
    while (clear_rise_edge < 0 && edge_count < taken_edge + COMMAND_CYCLES + CLEAR_CYCLES + CLEAR_SLACK)
      wait_cycles(1);
    clear_watch = 1'b0;
    note($sformatf("err_ready low from edge %0d to edge %0d of the clear after %0d beats, ACQUIRE taken at edge %0d",
                   clear_fall_edge, clear_rise_edge, clear_accepts, taken_edge));
    check(clear_rise_edge >= taken_edge + CLEAR_CYCLES &&
          clear_rise_edge <= taken_edge + COMMAND_CYCLES + CLEAR_CYCLES + CLEAR_SLACK,
          $sformatf("err_ready rose at edge %0d, expected the clear to end %0d to %0d edges after ACQUIRE was taken",
                    clear_rise_edge, CLEAR_CYCLES, COMMAND_CYCLES + CLEAR_CYCLES + CLEAR_SLACK));
    check(clear_accepts <= 2, $sformatf("%0d error beats taken after ACQUIRE before err_ready fell for the clear",
                                        clear_accepts));
  endtask

  task automatic do_finish_acquire();
    logic [31:0] status;
    int          start;
    start = edge_count;
    while ((error_next < error_stop || err_valid) && edge_count - start < 16 * error_beat_count + 4000)
      read_register(STATUS_ADDRESS, status);
    check(error_next >= error_stop && !err_valid,
          $sformatf("timeout in the acquisition: %0d of %0d error beats taken", error_next, error_stop));
    note($sformatf("%0d error beats taken in %0d cycles, %0d so far in this run",
                   error_beat_count - pre_beat_count, error_accept_edge - acquire_start_edge, error_taken));
    wait_status(STATUS_ACQUIRED, STATUS_ACQUIRED, 2000, "ACQUIRED", status);
    check((status & (STATUS_ACQUIRING | STATUS_LOCKED | STATUS_LINE_COMPLETE)) ==
          (STATUS_LOCKED | ((header[3] & 32'hFF) << 8)),
          $sformatf("STATUS when acquired: 0x%08h, expected LOCKED and LINE_COMPLETE 0x%02h",
                    status, header[3][7:0]));
    note("ACQUIRED");
  endtask

  task automatic do_run_update(input bit measure);
    logic [31:0] status;
    int          response;
    int          start_edge;
    int          slots;
    int          join_cycles;
    int          start;

    // Start and watch the unload
    sink_count = 0;
    sink_mismatches = 0;
    sink_printed = 0;
    first_valid_edge = -1;
    sink_armed = 1'b1;
    axi_write(CONTROL_ADDRESS, START, 4'hF, response, start_edge);
    check(response == OKAY, $sformatf("START: response %0d", response));
    read_register(STATUS_ADDRESS, status);
    check((status & (STATUS_UPDATING | STATUS_DONE)) == STATUS_UPDATING,
          $sformatf("STATUS after START: 0x%08h, expected UPDATING", status));
    note("START written");

    // Poll STATUS while the beats come out
    start = edge_count;
    while (sink_count < BEATS && edge_count - start < 60000) begin
      read_register(STATUS_ADDRESS, status);
      if ((status & STATUS_DONE) != 0 && sink_count < BEATS)
        fail($sformatf("DONE set after only %0d of 1024 coefficient-out beats", sink_count));
      if (first_valid_edge >= 0 && measure) begin
        slots = int'(header[1][0]) + int'(header[2][0]);
        join_cycles = (first_valid_edge - start_edge) / slots;
        note($sformatf("first coefficient-out beat %0d cycles after START, %0d enabled slots",
                       first_valid_edge - start_edge, slots));
        $display("FIGURE join_cycles %0d", join_cycles);
        $display("FIGURE update_cycles %0d", join_cycles * lanes / 256);
        check(join_cycles <= 256 * 80 / lanes,
              $sformatf("update takes %0d cycles per joining line, more than the %0d allowed at %0d lanes",
                        join_cycles, 256 * 80 / lanes, lanes));
        measure = 1'b0;
      end
    end
    check(sink_count == BEATS, $sformatf("unload stalled after %0d beats", sink_count));
    check(sink_mismatches == 0,
          $sformatf("case %s: %0d coefficient-out beats differ from the expected inverse",
                    case_name, sink_mismatches));
    note($sformatf("unload complete, %0d beats, %0d mismatched", sink_count, sink_mismatches));
    wait_status(STATUS_DONE, STATUS_DONE, 400, "DONE", status);
  endtask

  task automatic do_check_results();
    logic [31:0] expected_status;
    expect_register(FLAGS_ADDRESS, (header[6] & CORE_FLAGS) | expected_low_flags, 32'hFFFF_FFFF,
                    $sformatf("FLAGS after case %s", case_name));
    expect_register(SINGULAR_COUNT_ADDRESS, header[7], 32'hFFFF_FFFF,
                    $sformatf("SINGULAR_COUNT after case %s", case_name));
    expect_register(DISCARD_COUNT_ADDRESS, header[8], 32'hFFFF_FFFF,
                    $sformatf("DISCARD_COUNT after case %s", case_name));
    expected_status = STATUS_LOADED | STATUS_DONE | ((header[3] & 32'hFF) << 8) | (32'(BEATS) << 16);
    expect_register(STATUS_ADDRESS, expected_status, 32'hFFFF_FFFF,
                    $sformatf("STATUS after case %s", case_name));
    note($sformatf("case %s checked", case_name));
  endtask

  // Complete join of one case
  task automatic do_run_join(input string name);
    logic [31:0] status;
    do_begin_case(name);
    if (header[9] != 0) begin
      do_start_load(1'b0, BEATS);
    end else begin
      read_register(STATUS_ADDRESS, status);
      check((status & STATUS_LOADED) != 0, $sformatf("case %s keeps the inverse, but LOADED is 0", name));
    end
    do_send_pre_beats();
    do_program_config();
    do_start_acquire();
    do_finish_acquire();
    if (header[9] != 0) do_wait_load_done();
    do_run_update(1'b1);
    do_check_results();
  endtask

  // Core reset pulse with traffic on both sides
  task automatic do_core_reset_pulse(input string where);
    logic [31:0] value;
    int          fall_edge;
    int          rise_edge;
    int          response;
    int          accept_edge;

    // Assert the core reset alone
    note($sformatf("core reset in %s", where));
    error_flush = 1'b1;
    coef_flush = 1'b1;
    background_traffic = 1'b1;
    rst_n = 1'b0;
    fall_edge = edge_count;
    coef_ready_allowed = 1'b0;
    sink_armed = 1'b0;

    // Offer beats on both inputs through the reset
    wait_until_edge(fall_edge + 3);
    error_beats[SCRATCH] = error_beat(0, 0, 0, 48'h123_456_789_ABC);
    error_next = SCRATCH;
    error_stop = SCRATCH + 1;
    error_accept_edge = -1;
    error_flush = 1'b0;
    coef_garbage = 1'b1;
    coef_next = 0;
    coef_stop = 1;
    coef_load_count = 0;
    coef_flush = 1'b0;

    // Check the register file's view of the core in reset
    wait_until_edge(fall_edge + 8);
    expect_register(STATUS_ADDRESS, STATUS_CORE_RESET, 32'hFFFF_FFFF, "STATUS during the core reset");
    write_register(CONTROL_ADDRESS, LOAD, 4'hF, SLVERR);
    expect_register(FLAGS_ADDRESS, 32'h0, ~FLAG_CONFIG_LOCKED, "core flags during the core reset");
    expect_register(DISCARD_COUNT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "DISCARD_COUNT during the core reset");
    expect_register(SINGULAR_COUNT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SINGULAR_COUNT during the core reset");
    wait_until_edge(fall_edge + 60);
    background_traffic = 1'b0;
    wait (background_idle);

    // Release, then read STATUS in the first AXI cycle of the released core
    wait_cycles(1);
    rst_n = 1'b1;
    rise_edge = edge_count;
    wait_until_edge(rise_edge + 3);
    axi_read(STATUS_ADDRESS, value, response, accept_edge);
    check(response == OKAY && (value & ~STATUS_CORE_RESET) == 0,
          $sformatf("STATUS read as the core leaves reset: 0x%08h, response %0d", value, response));

    // Check that the beat offered through the reset moved two cycles after the release
    check(error_accept_edge == rise_edge + 6,
          $sformatf("error beat offered through the reset moved at edge %0d, expected edge %0d",
                    error_accept_edge, rise_edge + 6));
    note($sformatf("first error beat after the core reset moved %0d edges after rst_n rose",
                   error_accept_edge - rise_edge));
    wait_status(STATUS_CORE_RESET, 32'h0, 200, "the core to leave reset", value);
    expect_register(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "STATUS after the core reset");
    expect_register(DISCARD_COUNT_ADDRESS, 32'h1, 32'hFFFF_FFFF,
                    "DISCARD_COUNT after one beat in the first cycle out of reset");
    expect_register(FLAGS_ADDRESS, FLAG_DISCARD_PHASE, CORE_FLAGS | FLAG_START_ERROR | FLAG_COMMAND_ERROR,
                    "core flags after the core reset");
  endtask

  // Step runner
  // Each long step is carried out here, so that the simulator holds one copy
  // of it, and the tests hand their steps over.
  initial begin : step_runner
    forever begin
      wait (step_request != STEP_IDLE);
      case (step_request)
        STEP_BEGIN_CASE:     do_begin_case(step_name);
        STEP_START_LOAD:     do_start_load(step_garbage, step_count);
        STEP_WAIT_LOAD:      do_wait_load_done();
        STEP_PRE_BEATS:      do_send_pre_beats();
        STEP_PROGRAM:        do_program_config();
        STEP_ACQUIRE:        do_start_acquire();
        STEP_FINISH_ACQUIRE: do_finish_acquire();
        STEP_UPDATE:         do_run_update(step_measure);
        STEP_CHECK:          do_check_results();
        STEP_JOIN:           do_run_join(step_name);
        STEP_CORE_RESET:     do_core_reset_pulse(step_name);
        default:             fail($sformatf("unknown step %0d", step_request));
      endcase
      step_request = STEP_IDLE;
    end
  end

  task automatic run_step(input int step);
    step_request = step;
    wait (step_request == STEP_IDLE);
  endtask

  task automatic begin_case(input string name);
    step_name = name;
    run_step(STEP_BEGIN_CASE);
  endtask

  task automatic start_load(input bit garbage, input int count);
    step_garbage = garbage;
    step_count = count;
    run_step(STEP_START_LOAD);
  endtask

  task automatic wait_load_done();
    run_step(STEP_WAIT_LOAD);
  endtask

  task automatic send_pre_beats();
    run_step(STEP_PRE_BEATS);
  endtask

  task automatic program_config();
    run_step(STEP_PROGRAM);
  endtask

  task automatic start_acquire();
    run_step(STEP_ACQUIRE);
  endtask

  task automatic finish_acquire();
    run_step(STEP_FINISH_ACQUIRE);
  endtask

  task automatic run_update(input bit measure);
    step_measure = measure;
    run_step(STEP_UPDATE);
  endtask

  task automatic check_results();
    run_step(STEP_CHECK);
  endtask

  task automatic run_join(input string name);
    step_name = name;
    run_step(STEP_JOIN);
  endtask

  task automatic core_reset_pulse(input string where);
    step_name = where;
    run_step(STEP_CORE_RESET);
  endtask

  // Runs
  task automatic test_backpressure();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) random_state = 1;
    note($sformatf("random gaps and AXI delays, seed %0d", seed));
    error_gap = 30;
    coef_gap = 30;
    sink_ready_percent = 60;
    axi_random = 1'b1;
    run_join("one_joiner");
  endtask

  task automatic test_core_reset();
    string name;
    name = "one_joiner";
    begin_case(name);

    // Reset in the middle of the load
    start_load(1'b0, BEATS);
    while (coef_load_count < 400) wait_cycles(1);
    core_reset_pulse("the load");
    start_load(1'b0, BEATS);
    wait_load_done();

    // Reset in the middle of the acquisition
    program_config();
    start_acquire();
    while (error_next < pre_beat_count + (error_beat_count - pre_beat_count) / 2) wait_cycles(1);
    core_reset_pulse("the acquisition");

    // Reset in the unload
    start_load(1'b0, BEATS);
    wait_load_done();
    program_config();
    start_acquire();
    finish_acquire();
    sink_count = 0;
    sink_mismatches = 0;
    sink_printed = 0;
    first_valid_edge = -1;
    sink_armed = 1'b1;
    sink_ready_percent = 70;
    command(START);
    while (sink_count < 300) wait_cycles(1);
    core_reset_pulse("the unload");
    check(sink_mismatches == 0, $sformatf("%0d mismatched beats before the reset in the unload",
                                          sink_mismatches));
    sink_ready_percent = 100;

    // Complete join afterwards
    run_join(name);
  endtask

  task automatic test_axi_reset();
    logic [31:0] flags_before;
    logic [31:0] value;
    logic [31:0] read_data;
    int          fall_edge;
    int          rise_edge;
    int          release_edge;
    int          read_edge;
    int          write_edge;
    int          cycles;
    int          write_response;
    int          read_response;
    bit          address_fire;
    bit          data_fire;
    bit          read_fire;

    begin_case("one_joiner");
    start_load(1'b0, BEATS);
    send_pre_beats();
    program_config();
    start_acquire();
    while (error_next < pre_beat_count + (error_beat_count - pre_beat_count) / 2) wait_cycles(1);
    read_register(FLAGS_ADDRESS, flags_before);

    // Leave a write response and read data pending
    hold_bready = 1'b1;
    hold_rready = 1'b1;
    fork
      begin
        int response;
        int accept_edge;
        axi_write(PILOT_ADDRESS, 32'h1111_1111, 4'hF, response, accept_edge);
        check(response == LOST, "write pending across the register file reset got a response");
      end
      begin
        logic [31:0] data;
        int          response;
        int          accept_edge;
        axi_read(SLOT0_ADDRESS, data, response, accept_edge);
        check(response == LOST, "read pending across the register file reset got data");
      end
    join_none
    cycles = 0;
    while (!(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1) && cycles < 40) begin
      wait_cycles(1);
      cycles = cycles + 1;
    end
    check(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1, "no response pending before the register file reset");

    // Assert the register file reset alone
    note($sformatf("register file reset with %0d of %0d error beats taken", error_next - pre_beat_count,
                   error_beat_count - pre_beat_count));
    s_axi_aresetn = 1'b0;
    fall_edge = edge_count;
    axi_flush = 1'b1;
    wait (!write_busy && !read_busy);
    hold_bready = 1'b0;
    hold_rready = 1'b0;

    // Offer a write and a read through the reset
    wait_until_edge(fall_edge + 6);
    axi_drive_point();
    write_busy = 1'b1;
    read_busy = 1'b1;
    s_axi_awaddr = FLAGS_ADDRESS;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = ID_ADDRESS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    wait_until_edge(fall_edge + 24);
    s_axi_aresetn = 1'b1;
    rise_edge = edge_count;
    axi_flush = 1'b0;
    release_edge = rise_edge + (rise_edge % 2 == 0 ? 8 : 7);

    // Serve both accesses by hand as the register file leaves reset
    read_edge = -1;
    write_edge = -1;
    write_response = LOST;
    read_response = LOST;
    read_data = '0;
    cycles = 0;
    while ((write_response == LOST || read_response == LOST) && cycles < 20) begin
      axi_sample_point();
      address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      data_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      read_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      if (address_fire) write_edge = edge_count + 1;
      if (read_fire) read_edge = edge_count + 1;
      if (s_axi_bready && s_axi_bvalid === 1'b1) write_response = int'(s_axi_bresp);
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        read_response = int'(s_axi_rresp);
        read_data = s_axi_rdata;
      end
      axi_drive_point();
      if (address_fire) s_axi_awvalid = 1'b0;
      if (data_fire) s_axi_wvalid = 1'b0;
      if (read_fire) s_axi_arvalid = 1'b0;
      if (write_response != LOST) s_axi_bready = 1'b0;
      if (read_response != LOST) s_axi_rready = 1'b0;
      cycles = cycles + 1;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    note($sformatf("register file released at edge %0d, first read taken at edge %0d, first write at edge %0d",
                   release_edge, read_edge, write_edge));
    check(read_edge == release_edge + 6,
          $sformatf("read offered through the reset taken at edge %0d, expected edge %0d",
                    read_edge, release_edge + 6));
    check(write_edge == release_edge + 6,
          $sformatf("write offered through the reset taken at edge %0d, expected edge %0d",
                    write_edge, release_edge + 6));
    check(read_response == OKAY && read_data == id_value,
          $sformatf("first read after the register file reset: 0x%08h, response %0d", read_data, read_response));
    check(write_response == OKAY,
          $sformatf("first write after the register file reset: response %0d", write_response));

    // Check the reset values while the join goes on
    expect_register(SLOT0_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SLOT0 after the register file reset");
    expect_register(SLOT1_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SLOT1 after the register file reset");
    expect_register(ACTIVE_ADDRESS, 32'h0, 32'hFFFF_FFFF, "ACTIVE after the register file reset");
    expect_register(SCALE_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SCALE after the register file reset");
    expect_register(PILOT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "PILOT after the register file reset");
    expect_register(CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, "CONTROL after the register file reset");
    expect_register(ID_ADDRESS, id_value, 32'hFFFF_FFFF, "ID after the register file reset");
    expect_register(SINGULAR_COUNT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SINGULAR_COUNT after the register file reset");
    expect_register(FLAGS_ADDRESS, flags_before & ~FLAG_CONFIG_LOCKED, FLAG_CONFIG_LOCKED | FLAG_START_ERROR |
                    FLAG_COMMAND_ERROR, "FLAGS after the register file reset");
    read_register(STATUS_ADDRESS, value);
    check((value & (STATUS_ACQUIRING | STATUS_LOCKED | STATUS_CORE_RESET)) == (STATUS_ACQUIRING | STATUS_LOCKED),
          $sformatf("STATUS after the register file reset: 0x%08h, expected ACQUIRING and LOCKED", value));

    // Check that the latched configuration stays locked
    write_register(SLOT0_ADDRESS, 32'h51, 4'hF, OKAY);
    expect_register(SLOT0_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SLOT0 written while locked");
    expect_register(FLAGS_ADDRESS, FLAG_CONFIG_LOCKED, FLAG_CONFIG_LOCKED, "CONFIG_LOCKED after a locked write");
    write_register(FLAGS_ADDRESS, FLAG_CONFIG_LOCKED, 4'hF, OKAY);

    // Finish the join
    finish_acquire();
    wait_load_done();
    run_update(1'b0);
    check_results();
  endtask

  task automatic test_commands();
    logic [31:0] status;
    logic [31:0] active;
    logic [31:0] wider;
    int          extra_line;
    int          response;
    int          accept_edge;

    begin_case("one_joiner");
    active = header[3] & 32'hFF;
    extra_line = -1;
    for (int line = 7; line >= 0; line--) if (!active[line]) extra_line = line;
    if (extra_line < 0) begin
      fail("the commands run needs a case with an idle line");
      finish_run();
    end

    // Early START
    axi_write(CONTROL_ADDRESS, START, 4'hF, response, accept_edge);
    check(response == OKAY, $sformatf("early START: response %0d", response));
    expect_register(FLAGS_ADDRESS, FLAG_START_ERROR, 32'hFFFF_FFFF, "FLAGS after an early START");
    expect_register(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "STATUS after an early START");
    clear_flags();

    // Two command bits
    command(LOAD | ACQUIRE);
    expect_register(FLAGS_ADDRESS, FLAG_COMMAND_ERROR, 32'hFFFF_FFFF, "FLAGS after LOAD and ACQUIRE together");
    command(ACQUIRE | START);
    expect_register(FLAGS_ADDRESS, FLAG_COMMAND_ERROR, 32'hFFFF_FFFF, "FLAGS after ACQUIRE and START together");
    expect_register(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "STATUS after two command bits");
    clear_flags();
    note("early START and double commands refused");

    // Illegal configurations
    write_register(SLOT0_ADDRESS, 32'h00, 4'hF, OKAY);
    write_register(SLOT1_ADDRESS, 32'h00, 4'hF, OKAY);
    write_register(ACTIVE_ADDRESS, 32'hFF, 4'hF, OKAY);
    command(ACQUIRE);
    expect_register(FLAGS_ADDRESS, FLAG_COMMAND_ERROR, 32'hFFFF_FFFF, "ACQUIRE with no slot enabled");
    clear_flags();
    write_register(SLOT0_ADDRESS, 32'h31, 4'hF, OKAY);
    write_register(ACTIVE_ADDRESS, 32'hF7, 4'hF, OKAY);
    command(ACQUIRE);
    expect_register(FLAGS_ADDRESS, FLAG_COMMAND_ERROR, 32'hFFFF_FFFF, "ACQUIRE with a slot's line inactive");
    clear_flags();
    write_register(SLOT1_ADDRESS, 32'h21, 4'hF, OKAY);
    write_register(ACTIVE_ADDRESS, 32'hFB, 4'hF, OKAY);
    command(ACQUIRE);
    expect_register(FLAGS_ADDRESS, FLAG_COMMAND_ERROR, 32'hFFFF_FFFF, "ACQUIRE with slot 1's line inactive");
    clear_flags();
    write_register(SLOT1_ADDRESS, 32'h31, 4'hF, OKAY);
    write_register(ACTIVE_ADDRESS, 32'hFF, 4'hF, OKAY);
    command(ACQUIRE);
    expect_register(FLAGS_ADDRESS, FLAG_COMMAND_ERROR, 32'hFFFF_FFFF, "ACQUIRE with both slots on one line");
    expect_register(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "STATUS after refused ACQUIRE commands");
    write_register(SCALE_ADDRESS, 32'h3, 4'hF, OKAY);
    expect_register(SCALE_ADDRESS, 32'h3, 32'hFFFF_FFFF, "SCALE after refused ACQUIRE commands");
    clear_flags();
    note("illegal configurations refused");

    // Restart a load in the middle
    start_load(1'b1, 300);
    wait_coefficients_idle();
    wait_cycles(8);
    read_register(STATUS_ADDRESS, status);
    check((status & (STATUS_LOADING | STATUS_LOADED | STATUS_LOAD_COUNT)) == (STATUS_LOADING | (32'd300 << 16)),
          $sformatf("STATUS after 300 filler beats: 0x%08h", status));
    axi_write(CONTROL_ADDRESS, START, 4'hF, response, accept_edge);
    expect_register(FLAGS_ADDRESS, FLAG_START_ERROR, 32'hFFFF_FFFF, "START during a load");
    clear_flags();
    coef_load_count = 0;
    load_start_edge = edge_count;
    command(LOAD);
    read_register(STATUS_ADDRESS, status);
    check((status & (STATUS_LOADING | STATUS_LOADED | STATUS_LOAD_COUNT)) == STATUS_LOADING,
          $sformatf("STATUS after LOAD restarted the load: 0x%08h", status));
    coef_garbage = 1'b0;
    coef_next = 0;
    coef_stop = BEATS;
    note("load restarted, sending the inverse");
    wait_load_done();

    // ABORT with another command bit, with a completed load
    command(ABORT | LOAD);
    read_register(STATUS_ADDRESS, status);
    check((status & (STATUS_LOADING | STATUS_LOADED)) == STATUS_LOADED,
          $sformatf("STATUS after ABORT with LOAD: 0x%08h, expected the load kept", status));
    expect_register(FLAGS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "FLAGS after ABORT with LOAD");

    // Acquire with a line that never sends
    wider = active | (32'h1 << extra_line);
    header[3] = wider;
    program_config();
    header[3] = active;
    start_acquire();
    wait_cycles(300);

    // Write every locked configuration register
    write_register(SLOT0_ADDRESS, header[1] ^ 32'h10, 4'hF, OKAY);
    expect_register(FLAGS_ADDRESS, FLAG_CONFIG_LOCKED, 32'hFFFF_FFFF, "FLAGS after a locked SLOT0 write");
    clear_flags();
    write_register(SLOT1_ADDRESS, header[2] ^ 32'h01, 4'hF, OKAY);
    expect_register(FLAGS_ADDRESS, FLAG_CONFIG_LOCKED, 32'hFFFF_FFFF, "FLAGS after a locked SLOT1 write");
    clear_flags();
    write_register(ACTIVE_ADDRESS, active, 4'hF, OKAY);
    expect_register(FLAGS_ADDRESS, FLAG_CONFIG_LOCKED, 32'hFFFF_FFFF, "FLAGS after a locked ACTIVE write");
    clear_flags();
    write_register(SCALE_ADDRESS, header[4] ^ 32'h1, 4'hF, OKAY);
    expect_register(FLAGS_ADDRESS, FLAG_CONFIG_LOCKED, 32'hFFFF_FFFF, "FLAGS after a locked SCALE write");
    clear_flags();
    write_register(PILOT_ADDRESS, header[5] ^ 32'h1111_1111, 4'hF, OKAY);
    expect_register(FLAGS_ADDRESS, FLAG_CONFIG_LOCKED, 32'hFFFF_FFFF, "FLAGS after a locked PILOT write");
    clear_flags();
    expect_register(SLOT0_ADDRESS, header[1] & 32'h71, 32'hFFFF_FFFF, "SLOT0 after a locked write");
    expect_register(SLOT1_ADDRESS, header[2] & 32'h71, 32'hFFFF_FFFF, "SLOT1 after a locked write");
    expect_register(ACTIVE_ADDRESS, wider, 32'hFFFF_FFFF, "ACTIVE after a locked write");
    expect_register(SCALE_ADDRESS, header[4] & 32'hF, 32'hFFFF_FFFF, "SCALE after a locked write");
    expect_register(PILOT_ADDRESS, header[5], 32'hFFFF_FFFF, "PILOT after a locked write");
    note("locked configuration writes refused");

    // Wait for every line but the silent one
    wait_error_idle(8 * error_beat_count + 4000, "the acquisition with a silent line");
    wait_cycles(50);
    read_register(STATUS_ADDRESS, status);
    check((status & (STATUS_ACQUIRING | STATUS_ACQUIRED | STATUS_LINE_COMPLETE | STATUS_LOCKED | STATUS_LOADED)) ==
          (STATUS_ACQUIRING | STATUS_LOCKED | STATUS_LOADED | (active << 8)),
          $sformatf("STATUS with a silent line: 0x%08h", status));
    axi_write(CONTROL_ADDRESS, START, 4'hF, response, accept_edge);
    expect_register(FLAGS_ADDRESS, FLAG_START_ERROR, 32'hFFFF_FFFF, "START before ACQUIRED");
    command(ACQUIRE);
    expect_register(FLAGS_ADDRESS, FLAG_START_ERROR | FLAG_COMMAND_ERROR, 32'hFFFF_FFFF, "ACQUIRE while acquiring");
    clear_flags();

    // Give up the join and acquire again without the silent line
    command(ABORT);
    read_register(STATUS_ADDRESS, status);
    check((status & (STATUS_ACQUIRING | STATUS_ACQUIRED | STATUS_LOCKED | STATUS_LOADED)) == STATUS_LOADED,
          $sformatf("STATUS after ABORT: 0x%08h, expected the load kept and the acquisition ended", status));
    write_register(ACTIVE_ADDRESS, active, 4'hF, OKAY);
    expect_register(ACTIVE_ADDRESS, active, 32'hFFFF_FFFF, "ACTIVE after ABORT");
    note("acquisition aborted");
    clear_flags();
    send_pre_beats();
    start_acquire();
    finish_acquire();

    // Refuse commands during the update
    sink_count = 0;
    sink_mismatches = 0;
    sink_printed = 0;
    first_valid_edge = -1;
    sink_armed = 1'b1;
    command(START);
    command(START);
    command(ABORT);
    command(LOAD);
    command(ACQUIRE);
    read_register(STATUS_ADDRESS, status);
    check((status & (STATUS_UPDATING | STATUS_LOADED)) == (STATUS_UPDATING | STATUS_LOADED),
          $sformatf("STATUS after commands during the update: 0x%08h, expected UPDATING and LOADED", status));
    expected_low_flags = FLAG_START_ERROR | FLAG_COMMAND_ERROR;
    expect_register(FLAGS_ADDRESS, expected_low_flags, FLAG_START_ERROR | FLAG_COMMAND_ERROR,
                    "FLAGS after commands during the update");
    note("commands during the update refused");
    while (sink_count < BEATS) wait_cycles(1);
    check(sink_mismatches == 0, $sformatf("case %s: %0d coefficient-out beats differ", case_name, sink_mismatches));
    wait_status(STATUS_DONE, STATUS_DONE, 400, "DONE", status);
    check_results();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pilot;
    logic [31:0] read_value;
    int          write_edge;
    int          read_edge;
    int          write_response;
    int          read_response;
    logic [11:0] unmapped [0:7];

    // Reset values
    expect_register(CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, "CONTROL reset value");
    expect_register(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    expect_register(FLAGS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "FLAGS reset value");
    expect_register(SLOT0_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SLOT0 reset value");
    expect_register(SLOT1_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SLOT1 reset value");
    expect_register(ACTIVE_ADDRESS, 32'h0, 32'hFFFF_FFFF, "ACTIVE reset value");
    expect_register(SCALE_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SCALE reset value");
    expect_register(PILOT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "PILOT reset value");
    expect_register(DISCARD_COUNT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "DISCARD_COUNT reset value");
    expect_register(SINGULAR_COUNT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SINGULAR_COUNT reset value");
    note("reset values checked");

    // Unmapped addresses
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h400, 12'hFFC};
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], value, read_response, read_edge);
      check(read_response == SLVERR && value == 32'h0,
            $sformatf("read of unmapped 0x%03h: 0x%08h, response %0d", unmapped[index], value, read_response));
      write_register(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end

    // Low address bits ignored
    expect_register(12'h003, id_value, 32'hFFFF_FFFF, "ID read at 0x003");
    write_register(12'h016, 32'h41, 4'hF, OKAY);
    expect_register(SLOT1_ADDRESS, 32'h41, 32'hFFFF_FFFF, "SLOT1 written at 0x016");

    // Field widths of the configuration registers
    write_register(SLOT0_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_register(SLOT0_ADDRESS, 32'h71, 32'hFFFF_FFFF, "SLOT0 written with ones");
    write_register(SLOT1_ADDRESS, 32'hFFFF_FF75, 4'hF, OKAY);
    expect_register(SLOT1_ADDRESS, 32'h71, 32'hFFFF_FFFF, "SLOT1 written with 0xFFFFFF75");
    write_register(ACTIVE_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_register(ACTIVE_ADDRESS, 32'hFF, 32'hFFFF_FFFF, "ACTIVE written with ones");
    write_register(SCALE_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_register(SCALE_ADDRESS, 32'hF, 32'hFFFF_FFFF, "SCALE written with ones");
    write_register(PILOT_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_register(PILOT_ADDRESS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "PILOT written with ones");

    // Byte strobes
    write_register(PILOT_ADDRESS, 32'h0, 4'hF, OKAY);
    pilot = 32'h0;
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = next_random();
      write_register(PILOT_ADDRESS, value, 4'(strobe), OKAY);
      for (int lane = 0; lane < 4; lane++) if (strobe[lane]) pilot[8*lane +: 8] = value[8*lane +: 8];
      expect_register(PILOT_ADDRESS, pilot, 32'hFFFF_FFFF, $sformatf("PILOT after a write with strobe %b", 4'(strobe)));
    end
    write_register(SLOT0_ADDRESS, 32'h0000_0000, 4'hE, OKAY);
    expect_register(SLOT0_ADDRESS, 32'h71, 32'hFFFF_FFFF, "SLOT0 after a write without byte 0");
    write_register(SLOT0_ADDRESS, 32'hFFFF_FF10, 4'h1, OKAY);
    expect_register(SLOT0_ADDRESS, 32'h10, 32'hFFFF_FFFF, "SLOT0 after a write of byte 0");
    write_register(SCALE_ADDRESS, 32'h0, 4'h0, OKAY);
    expect_register(SCALE_ADDRESS, 32'hF, 32'hFFFF_FFFF, "SCALE after a write with no strobe");
    note("configuration registers and strobes checked");

    // Read-only registers
    write_register(ID_ADDRESS, 32'h0, 4'hF, SLVERR);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(DISCARD_COUNT_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(SINGULAR_COUNT_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_register(ID_ADDRESS, id_value, 32'hFFFF_FFFF, "ID after a write");
    expect_register(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    expect_register(DISCARD_COUNT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "DISCARD_COUNT after a write");
    expect_register(SINGULAR_COUNT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SINGULAR_COUNT after a write");

    // CONTROL strobes and LOAD_COUNT
    write_register(CONTROL_ADDRESS, LOAD, 4'hE, OKAY);
    expect_register(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "STATUS after LOAD without byte 0");
    coef_ready_allowed = 1'b1;
    write_register(CONTROL_ADDRESS, LOAD, 4'h1, OKAY);
    coef_load_count = 0;
    coef_garbage = 1'b1;
    coef_next = 0;
    coef_stop = 100;
    wait_coefficients_idle();
    wait_cycles(8);
    expect_register(STATUS_ADDRESS, STATUS_LOADING | (32'd100 << 16), 32'hFFFF_FFFF, "STATUS after 100 beats");
    expect_register(CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, "CONTROL after LOAD");
    command(ABORT);
    wait_cycles(4);
    coef_ready_allowed = 1'b0;
    expect_register(STATUS_ADDRESS, 32'h0, STATUS_LOADING | STATUS_LOADED | STATUS_ACQUIRING,
                    "STATUS after ABORT of a load");
    note("CONTROL strobes and LOAD_COUNT checked");

    // Flags and their clearing
    write_register(CONTROL_ADDRESS, START, 4'hF, OKAY);
    write_register(CONTROL_ADDRESS, LOAD | START, 4'hF, OKAY);
    error_beats[SCRATCH] = error_beat(2, 0, 0, 48'h0);
    send_error_beats(SCRATCH, SCRATCH + 1);
    wait_error_idle(200, "a beat while idle");
    wait_cycles(8);
    value = FLAG_START_ERROR | FLAG_COMMAND_ERROR | FLAG_DISCARD_PHASE;
    expect_register(FLAGS_ADDRESS, value, 32'hFFFF_FFFF, "FLAGS after three faults");
    expect_register(DISCARD_COUNT_ADDRESS, 32'h1, 32'hFFFF_FFFF, "DISCARD_COUNT after a beat while idle");
    write_register(FLAGS_ADDRESS, 32'hFF, 4'h0, OKAY);
    expect_register(FLAGS_ADDRESS, value, 32'hFFFF_FFFF, "FLAGS after a clear with no strobe");
    write_register(FLAGS_ADDRESS, 32'hFFFF_FF00, 4'hF, OKAY);
    expect_register(FLAGS_ADDRESS, value, 32'hFFFF_FFFF, "FLAGS after writing reserved bits");
    write_register(FLAGS_ADDRESS, FLAG_START_ERROR, 4'hF, OKAY);
    value = value & ~FLAG_START_ERROR;
    expect_register(FLAGS_ADDRESS, value, 32'hFFFF_FFFF, "FLAGS after clearing START_ERROR");
    write_register(FLAGS_ADDRESS, FLAG_DISCARD_PHASE, 4'hF, OKAY);
    value = value & ~FLAG_DISCARD_PHASE;
    expect_register(FLAGS_ADDRESS, value, 32'hFFFF_FFFF, "FLAGS after clearing DISCARD_PHASE");
    write_register(FLAGS_ADDRESS, 32'hFF, 4'hF, OKAY);
    expect_register(FLAGS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "FLAGS after clearing all");

    // Locked configuration and beat faults during an acquisition
    write_register(SLOT0_ADDRESS, 32'h01, 4'hF, OKAY);
    write_register(SLOT1_ADDRESS, 32'h00, 4'hF, OKAY);
    write_register(ACTIVE_ADDRESS, 32'h01, 4'hF, OKAY);
    write_register(SCALE_ADDRESS, 32'h0, 4'hF, OKAY);
    write_register(PILOT_ADDRESS, 32'h0, 4'hF, OKAY);
    command(ACQUIRE);
    expect_register(STATUS_ADDRESS, STATUS_ACQUIRING | STATUS_LOCKED, ~STATUS_LOAD_COUNT, "STATUS after ACQUIRE");
    expect_register(DISCARD_COUNT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "DISCARD_COUNT cleared by ACQUIRE");
    write_register(SLOT1_ADDRESS, 32'h11, 4'hF, OKAY);
    expect_register(SLOT1_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SLOT1 written while locked");
    expect_register(FLAGS_ADDRESS, FLAG_CONFIG_LOCKED, 32'hFFFF_FFFF, "FLAGS after a locked write");
    error_beats[SCRATCH + 0] = error_beat(1, 0, 0, 48'h1);
    error_beats[SCRATCH + 1] = error_beat(0, 0, 1, 48'h2);
    error_beats[SCRATCH + 2] = error_beat(0, 0, 2, 48'h3);
    error_beats[SCRATCH + 3] = error_beat(0, 1, 0, 48'h4);
    error_beats[SCRATCH + 4] = error_beat(0, 0, 0, 48'h5);
    error_beats[SCRATCH + 5] = error_beat(0, 0, 0, 48'h6);
    error_beats[SCRATCH + 6] = error_beat(0, 0, 2, 48'h7);
    send_error_beats(SCRATCH, SCRATCH + 7);
    wait_error_idle(2000, "faulty beats");
    wait_cycles(16);
    expect_register(DISCARD_COUNT_ADDRESS, 32'h03_02_00, 32'hFFFF_FFFF, "DISCARD_COUNT after beat faults");
    expect_register(FLAGS_ADDRESS, FLAG_CONFIG_LOCKED | FLAG_DISCARD_TAG | FLAG_DISCARD_ORDER, 32'hFFFF_FFFF,
                    "FLAGS after beat faults");
    expect_register(STATUS_ADDRESS, STATUS_ACQUIRING | STATUS_LOCKED, ~STATUS_LOAD_COUNT, "STATUS after beat faults");
    command(ABORT);
    expect_register(STATUS_ADDRESS, 32'h0, ~STATUS_LOAD_COUNT, "STATUS after ABORT of an acquisition");
    write_register(SLOT1_ADDRESS, 32'h11, 4'hF, OKAY);
    expect_register(SLOT1_ADDRESS, 32'h11, 32'hFFFF_FFFF, "SLOT1 written after ABORT");
    write_register(FLAGS_ADDRESS, 32'hFF, 4'hF, OKAY);
    note("lock and beat faults checked");

    // Saturate the phase count while clearing its flag
    for (int beat = 0; beat < 300; beat++) error_beats[SCRATCH + beat] = error_beat(beat % 8, 0, 0, 48'(beat));
    send_error_beats(SCRATCH, SCRATCH + 300);
    wait_cycles(40);
    write_register(FLAGS_ADDRESS, FLAG_DISCARD_PHASE, 4'hF, OKAY);
    read_register(FLAGS_ADDRESS, value);
    if (error_next < error_stop - 20)
      check((value & FLAG_DISCARD_PHASE) != 0, "DISCARD_PHASE cleared while beats kept setting it");
    wait_error_idle(2000, "300 beats while idle");
    wait_cycles(16);
    expect_register(DISCARD_COUNT_ADDRESS, 32'h03_02_FF, 32'hFFFF_FFFF, "DISCARD_COUNT after 300 beats while idle");
    write_register(FLAGS_ADDRESS, FLAG_DISCARD_PHASE, 4'hF, OKAY);
    expect_register(FLAGS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "FLAGS after the beats stopped");
    note("discard counts saturate");

    // Read and write of one register in the same cycle
    write_register(SCALE_ADDRESS, 32'h5, 4'hF, OKAY);
    fork
      axi_write(SCALE_ADDRESS, 32'h9, 4'hF, write_response, write_edge);
      axi_read(SCALE_ADDRESS, read_value, read_response, read_edge);
    join
    check(write_response == OKAY && read_response == OKAY, "simultaneous read and write of SCALE not OKAY");
    check(read_edge == write_edge,
          $sformatf("read taken at edge %0d and write at edge %0d, offered together", read_edge, write_edge));
    if (read_edge <= write_edge)
      check(read_value == 32'h5, $sformatf("read beside a write of SCALE returned 0x%08h, expected the old 5", read_value));
    else
      check(read_value == 32'h9, $sformatf("read after a write of SCALE returned 0x%08h, expected 9", read_value));
    expect_register(SCALE_ADDRESS, 32'h9, 32'hFFFF_FFFF, "SCALE after the simultaneous write");

    // Read of FLAGS beside its clear
    write_register(CONTROL_ADDRESS, START, 4'hF, OKAY);
    fork
      axi_write(FLAGS_ADDRESS, 32'hFF, 4'hF, write_response, write_edge);
      axi_read(FLAGS_ADDRESS, read_value, read_response, read_edge);
    join
    if (read_edge == write_edge)
      check(read_value == FLAG_START_ERROR, $sformatf("FLAGS read beside its clear: 0x%08h", read_value));
    expect_register(FLAGS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "FLAGS after the simultaneous clear");
    note("simultaneous accesses checked");
  endtask

  // Run large_denominator right after all_singular. The last row updates of
  // all_singular estimate -1.0 at line 0, and large_denominator begins with
  // a column update of line 0, so an estimate left over instead of u_L = 0
  // would show.
  task automatic test_saturation_singular();
    run_join("saturation_singular");
    run_join("all_singular");
    run_join("large_denominator");
  endtask

  // AXI transfers at clk rate, for test mode
  // Each is called at a drive point and offers its valid signals at once. It
  // returns the edge it started after and the edge that took the address.
  task automatic direct_read(input logic [11:0] address, output logic [31:0] data, output int response,
                             output int start_edge, output int taken_edge);
    int cycles;
    start_edge = edge_count;
    taken_edge = -1;
    response = LOST;
    data = '0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    cycles = 0;
    while (response == LOST && cycles < 20) begin
      #(sample_delay - drive_delay);
      if (s_axi_arvalid && s_axi_arready === 1'b1) taken_edge = edge_count + 1;
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = int'(s_axi_rresp);
      end
      wait_cycles(1);
      if (taken_edge >= 0) s_axi_arvalid = 1'b0;
      cycles = cycles + 1;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic direct_write(input logic [11:0] address, input logic [31:0] data, output int response,
                              output int start_edge, output int taken_edge);
    int cycles;
    start_edge = edge_count;
    taken_edge = -1;
    response = LOST;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    cycles = 0;
    while (response == LOST && cycles < 20) begin
      #(sample_delay - drive_delay);
      if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) taken_edge = edge_count + 1;
      if (s_axi_bvalid === 1'b1) response = int'(s_axi_bresp);
      wait_cycles(1);
      if (taken_edge >= 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      cycles = cycles + 1;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  // Test mode with scan_en low
  // The port checker is off here, because the AXI ports then move on every
  // clk edge and both resets act without their synchronizers.
  task automatic test_scan_mode();
    logic [31:0] value;
    int          response;
    int          start_edge;
    int          taken_edge;
    int          fall_edge;

    // Enter test mode with s_axi_phase held low, so that only test_mode opens the AXI clock
    wait (!write_busy && !read_busy);
    write_busy = 1'b1;
    read_busy = 1'b1;
    wait_cycles(4);
    checks_on = 1'b0;
    phase_hold = 1'b1;
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(2);
    note("test_mode high, s_axi_phase low, scan_en low");

    // Take reads and writes two clk cycles after valid, after edges of both parities
    for (int attempt = 0; attempt < 2; attempt++) begin
      direct_read(ID_ADDRESS, value, response, start_edge, taken_edge);
      check(response == OKAY && value == id_value,
            $sformatf("ID read in test mode: 0x%08h, response %0d", value, response));
      check(taken_edge == start_edge + 3,
            $sformatf("read in test mode offered after edge %0d was taken at edge %0d, expected edge %0d",
                      start_edge, taken_edge, start_edge + 3));
      direct_write(SCALE_ADDRESS, 32'(attempt + 6), response, start_edge, taken_edge);
      check(response == OKAY, $sformatf("SCALE write in test mode: response %0d", response));
      check(taken_edge == start_edge + 3,
            $sformatf("write in test mode offered after edge %0d was taken at edge %0d, expected edge %0d",
                      start_edge, taken_edge, start_edge + 3));
      direct_read(SCALE_ADDRESS, value, response, start_edge, taken_edge);
      check(value == 32'(attempt + 6), $sformatf("SCALE in test mode: 0x%08h, expected %0d", value, attempt + 6));
      wait_cycles(1 + attempt);
    end
    note("register file runs on clk");

    // Assert rst_n during a load and see the core handshakes drop before the next edge
    direct_write(CONTROL_ADDRESS, LOAD, response, start_edge, taken_edge);
    check(response == OKAY, $sformatf("LOAD in test mode: response %0d", response));
    wait_cycles(4);
    check(err_ready === 1'b1 && coef_in_ready === 1'b1, "err_ready or coef_in_ready low before the core reset");
    rst_n = 1'b0;
    fall_edge = edge_count;
    #(sample_delay - drive_delay);
    check(err_ready === 1'b0 && coef_in_ready === 1'b0,
          "err_ready or coef_in_ready still high in the cycle in which rst_n fell in test mode");
    wait_cycles(1);
    direct_read(STATUS_ADDRESS, value, response, start_edge, taken_edge);
    check(value == STATUS_CORE_RESET, $sformatf("STATUS during the core reset in test mode: 0x%08h", value));
    direct_write(CONTROL_ADDRESS, LOAD, response, start_edge, taken_edge);
    check(response == SLVERR, $sformatf("CONTROL write during the core reset in test mode: response %0d", response));

    // Release rst_n and see err_ready rise at the next edge
    rst_n = 1'b1;
    #(sample_delay - drive_delay);
    check(err_ready === 1'b0, "err_ready high before the first edge after rst_n rose in test mode");
    wait_cycles(1);
    #(sample_delay - drive_delay);
    check(err_ready === 1'b1 && coef_in_ready === 1'b0,
          $sformatf("after the first edge out of a core reset in test mode: err_ready %b coef_in_ready %b",
                    err_ready, coef_in_ready));
    wait_cycles(1);
    direct_read(STATUS_ADDRESS, value, response, start_edge, taken_edge);
    check(value == 32'h0, $sformatf("STATUS after the core reset in test mode: 0x%08h", value));
    note($sformatf("rst_n acted at once, held from edge %0d", fall_edge));

    // Check that the core clock gates run: a short load and beats while idle
    // The core reset has cleared the discard counts.
    direct_write(CONTROL_ADDRESS, LOAD, response, start_edge, taken_edge);
    check(response == OKAY, $sformatf("LOAD in test mode: response %0d", response));
    coef_garbage = 1'b1;
    coef_next = 0;
    coef_stop = 16;
    for (int beat = 0; beat < 3; beat++) error_beats[SCRATCH + beat] = error_beat(beat, 0, 0, 48'(beat));
    error_next = SCRATCH;
    error_stop = SCRATCH + 3;
    wait_cycles(60);
    check(coef_next == 16 && error_next == SCRATCH + 3,
          $sformatf("test mode: %0d of 16 coefficient beats and %0d of 3 error beats taken", coef_next,
                    error_next - SCRATCH));
    direct_read(STATUS_ADDRESS, value, response, start_edge, taken_edge);
    check(value == (STATUS_LOADING | (32'd16 << 16)),
          $sformatf("STATUS after 16 beats in test mode: 0x%08h", value));
    direct_read(DISCARD_COUNT_ADDRESS, value, response, start_edge, taken_edge);
    check(value == 32'h3, $sformatf("DISCARD_COUNT after 3 beats in test mode: 0x%08h", value));
    note("load and ingest run in test mode");

    // Leave read data pending and see s_axi_aresetn drop it before the next edge
    s_axi_araddr = ID_ADDRESS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    for (int cycle = 0; cycle < 8 && s_axi_rvalid !== 1'b1; cycle++) begin
      #(sample_delay - drive_delay);
      taken_edge = (s_axi_arready === 1'b1) ? edge_count + 1 : -1;
      wait_cycles(1);
      if (taken_edge >= 0) s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    check(s_axi_rvalid === 1'b1, "no read data pending before the register file reset in test mode");
    s_axi_aresetn = 1'b0;
    #(sample_delay - drive_delay);
    check(s_axi_rvalid === 1'b0, "s_axi_rvalid still high in the cycle in which s_axi_aresetn fell in test mode");

    // Offer a read during the reset, which is never taken, and release after four cycles
    wait_cycles(1);
    s_axi_araddr = SCALE_ADDRESS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int cycle = 0; cycle < 4; cycle++) begin
      #(sample_delay - drive_delay);
      check(s_axi_arready === 1'b0 && s_axi_rvalid === 1'b0, "AXI handshake during the register file reset in test mode");
      wait_cycles(1);
    end
    s_axi_aresetn = 1'b1;
    s_axi_arvalid = 1'b0;

    // Offer a read in the first cycle after the release
    wait_cycles(1);
    direct_read(SCALE_ADDRESS, value, response, start_edge, taken_edge);
    check(response == OKAY && value == 32'h0,
          $sformatf("SCALE after the register file reset in test mode: 0x%08h, response %0d", value, response));
    check(taken_edge == start_edge + 3,
          $sformatf("first read after the register file reset in test mode taken at edge %0d, expected edge %0d",
                    taken_edge, start_edge + 3));
    note("s_axi_aresetn acted at once");

    // Leave test mode inside a reset of both domains
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    coef_stop = coef_next;
    wait_cycles(2);
    test_mode = 1'b0;
    phase_hold = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    reset_both();
    expect_register(ID_ADDRESS, id_value, 32'hFFFF_FFFF, "ID after test mode");
    expect_register(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "STATUS after test mode");
    expect_register(SCALE_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SCALE after test mode");
  endtask

  task automatic test_two_joins();
    run_join("two_joins_a");
    run_join("two_joins_b");
  endtask

  // Main sequence
  initial begin : main
    for (int word = 0; word < 16; word++) header[word] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    note($sformatf("test %s", test_name));
    reset_both();
    read_identity();
    test_running = 1'b1;
    wait (test_complete);
    wait_cycles(20);
    finish_run();
  end

  // Runs of one case each
  initial begin : case_runs
    wait (test_running);
    if (test_name inside {"workload", "one_joiner", "six_lines", "beat_faults", "full_scale"}) begin
      run_join(test_name);
      test_complete = 1'b1;
    end else if (!(test_name inside {"backpressure", "core_reset", "axi_reset", "commands", "registers",
                                     "two_joins", "saturation_singular"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_complete = 1'b1;
    end
  end

  // Runs with their own sequences
  initial begin : backpressure_run
    wait (test_running);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_complete = 1'b1;
    end
  end

  initial begin : core_reset_run
    wait (test_running);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_complete = 1'b1;
    end
  end

  initial begin : axi_reset_run
    wait (test_running);
    if (test_name == "axi_reset") begin
      test_axi_reset();
      test_complete = 1'b1;
    end
  end

  initial begin : commands_run
    wait (test_running);
    if (test_name == "commands") begin
      test_commands();
      test_complete = 1'b1;
    end
  end

  initial begin : registers_run
    wait (test_running);
    if (test_name == "registers") begin
      test_registers();
      test_scan_mode();
      test_complete = 1'b1;
    end
  end

  initial begin : saturation_singular_run
    wait (test_running);
    if (test_name == "saturation_singular") begin
      test_saturation_singular();
      test_complete = 1'b1;
    end
  end

  initial begin : two_joins_run
    wait (test_running);
    if (test_name == "two_joins") begin
      test_two_joins();
      test_complete = 1'b1;
    end
  end

endmodule
