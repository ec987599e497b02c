// SATURATION_COUNT testbench
`timescale 1ns / 1ps

module saturation_count_tb;

  // Register offsets
  localparam logic [11:0] ID_ADDRESS               = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS          = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS           = 12'h008;
  localparam logic [11:0] FLAGS_ADDRESS            = 12'h00C;
  localparam logic [11:0] SLOT0_ADDRESS            = 12'h010;
  localparam logic [11:0] SLOT1_ADDRESS            = 12'h014;
  localparam logic [11:0] ACTIVE_ADDRESS           = 12'h018;
  localparam logic [11:0] SCALE_ADDRESS            = 12'h01C;
  localparam logic [11:0] PILOT_ADDRESS            = 12'h020;
  localparam logic [11:0] SINGULAR_COUNT_ADDRESS   = 12'h034;
  localparam logic [11:0] SATURATION_COUNT_ADDRESS = 12'h044;

  // Commands
  localparam logic [31:0] LOAD    = 32'h1;
  localparam logic [31:0] ACQUIRE = 32'h2;
  localparam logic [31:0] START   = 32'h4;
  localparam logic [31:0] ABORT   = 32'h8;

  // STATUS and FLAGS bits
  localparam logic [31:0] STATUS_LOADED     = 32'h0000_0002;
  localparam logic [31:0] STATUS_ACQUIRED   = 32'h0000_0008;
  localparam logic [31:0] STATUS_UPDATING   = 32'h0000_0010;
  localparam logic [31:0] STATUS_UNLOADING  = 32'h0000_0020;
  localparam logic [31:0] STATUS_DONE       = 32'h0000_0040;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0080;
  localparam logic [31:0] FLAG_START_ERROR  = 32'h01;
  localparam logic [31:0] CORE_FLAGS        = 32'hF8;

  // Responses
  localparam int OKAY   = 0;
  localparam int SLVERR = 2;
  localparam int LOST   = -1;

  // Sizes
  localparam int BEATS          = 1024;
  localparam int ERROR_DEPTH    = 20480;
  localparam int MISMATCH_LINES = 12;
  localparam int ERROR_LIMIT    = 20;
  localparam int COUNT_LIMIT    = 512;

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
  // Inputs change at the drive point and the sources and the sink sample at
  // the sample point, so no bench process races the block's edge.
  real period_ns    = 6.29;
  real drive_delay  = 1.258;
  real sample_delay = 2.8305;
  int  edge_count   = 0;

  // Run state
  string       test_name = "crafted_cases";
  string       count_folder = "tests/cases/eco_saturation_count";
  int          error_count = 0;
  int          watchdog_limit = 1500000;
  logic [31:0] id_value = '0;

  // Case data
  string        case_name = "";
  logic [31:0]  header [0:15];
  logic [31:0]  expected_words [0:1];
  logic [255:0] coef_in_beats [0:BEATS-1];
  logic [255:0] coef_out_beats [0:BEATS-1];
  logic [63:0]  error_beats [0:ERROR_DEPTH-1];
  int           error_beat_count = 0;
  int           pre_beat_count = 0;
  int           expected_count = 0;

  // Error source
  int error_next = 0;
  int error_stop = 0;
  bit error_flush = 1'b0;
  bit error_fire = 1'b0;
  bit error_after_write = 1'b0;

  // Coefficient-in source
  int coef_next = 0;
  int coef_stop = 0;
  int coef_load_count = 0;
  bit coef_flush = 1'b0;
  bit coef_fire = 1'b0;

  // Coefficient-out sink
  bit sink_armed = 1'b0;
  int sink_count = 0;
  int sink_mismatches = 0;
  int sink_printed = 0;

  // AXI master
  bit          write_busy = 1'b0;
  bit          read_busy = 1'b0;
  bit          axi_flush = 1'b0;
  bit          write_request = 1'b0;
  logic [11:0] write_request_address = '0;
  logic [31:0] write_request_data = '0;
  logic [3:0]  write_request_strobe = '0;
  int          write_result = LOST;
  int          write_result_edge = -1;
  bit          read_request = 1'b0;
  logic [11:0] read_request_address = '0;
  int          read_result = LOST;
  logic [31:0] read_result_data = '0;

  // Count reads of the update phase, and reads across a core reset
  int          update_reads = 0;
  logic [31:0] probe_value = '0;
  int          probe_response = LOST;

  // Steps handed to the step runner
  localparam int STEP_IDLE        = 0;
  localparam int STEP_READ_CASE   = 1;
  localparam int STEP_LOAD        = 2;
  localparam int STEP_WAIT_LOAD   = 3;
  localparam int STEP_PROGRAM     = 4;
  localparam int STEP_ACQUIRE     = 5;
  localparam int STEP_FINISH      = 6;
  localparam int STEP_UPDATE      = 7;
  localparam int STEP_CHECK       = 8;
  localparam int STEP_JOIN        = 9;
  localparam int STEP_CORE_RESET  = 10;
  localparam int STEP_COUNT_AFTER = 11;
  localparam int STEP_RESET_PROBE = 12;
  int    step_request = STEP_IDLE;
  string step_name = "";
  int    step_value = 0;
  int    step_delay = 0;
  bit    test_running = 1'b0;
  bit    test_complete = 1'b0;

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

  function automatic string response_name(input int response);
    case (response)
      OKAY:    return "OKAY";
      1:       return "EXOKAY";
      SLVERR:  return "SLVERR";
      3:       return "DECERR";
      default: return "no response";
    endcase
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
  // The chip's AXI clock rises on the even clk edges, and its divider is
  // never reset with the block.
  initial begin : axi_divider
    forever begin
      @(posedge clk);
      #(drive_delay);
      s_axi_phase = (edge_count % 2 == 0);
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
      if (error_fire) error_next = error_next + 1;

      // Keep the beats back until the pending write is taken
      if (error_after_write && write_result_edge >= 0 && edge_count >= write_result_edge)
        error_after_write = 1'b0;

      // Hold a waiting beat, else offer the next one
      if (error_flush) begin
        err_valid = 1'b0;
      end else if (!(err_valid && !error_fire)) begin
        if (error_next < error_stop && !error_after_write) begin
          {err_line, err_symbol, err_group, err_data} = error_beats[error_next][61:0];
          err_valid = 1'b1;
        end else begin
          err_valid = 1'b0;
        end
      end

      #(sample_delay - drive_delay);
      error_fire = (err_valid === 1'b1) && (err_ready === 1'b1);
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
      end

      // Hold a waiting beat, else offer the next one
      if (coef_flush) begin
        coef_in_valid = 1'b0;
      end else if (!(coef_in_valid && !coef_fire)) begin
        if (coef_next < coef_stop) begin
          coef_in_data = coef_in_beats[coef_next];
          coef_in_valid = 1'b1;
        end else begin
          coef_in_valid = 1'b0;
        end
      end

      #(sample_delay - drive_delay);
      coef_fire = (coef_in_valid === 1'b1) && (coef_in_ready === 1'b1);
    end
  end

  // Coefficient-out sink
  initial begin : coefficient_sink
    forever begin
      @(posedge clk);
      #(drive_delay);
      coef_out_ready = 1'b1;

      #(sample_delay - drive_delay);
      if (rst_n && sink_armed && coef_out_valid === 1'b1) compare_beat();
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
          $display("MISMATCH group %0d column %0d row %0d: expected %h, got %h",
                   sink_count / 8, sink_count % 8, row, want, got);
        end
      end
    end
    sink_count = sink_count + 1;
    if (sink_count == BEATS) sink_armed = 1'b0;
  endfunction

  // AXI write master
  // A write ends as LOST when the master is flushed for a register file
  // reset before its response arrives.
  initial begin : axi_write_master
    int cycles;
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    forever begin
      wait (write_request);
      write_result = LOST;
      write_result_edge = -1;
      address_done = 1'b0;
      data_done = 1'b0;
      response_fire = 1'b0;
      cycles = 0;

      axi_drive_point();
      forever begin
        if (axi_flush) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b0;
          break;
        end

        // Offer address and data, then take the response
        if (!address_done) begin
          s_axi_awaddr = write_request_address;
          s_axi_awvalid = 1'b1;
        end
        if (!data_done) begin
          s_axi_wdata = write_request_data;
          s_axi_wstrb = write_request_strobe;
          s_axi_wvalid = 1'b1;
        end
        if (address_done && data_done) s_axi_bready = 1'b1;

        axi_sample_point();
        address_fire = s_axi_awvalid && (s_axi_awready === 1'b1);
        data_fire = s_axi_wvalid && (s_axi_wready === 1'b1);
        if (address_fire && write_result_edge < 0) write_result_edge = edge_count + 1;
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          write_result = $isunknown(s_axi_bresp) ? LOST : int'(s_axi_bresp);
          response_fire = 1'b1;
        end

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
        if (cycles > 400) begin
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
    int cycles;
    bit address_done;
    bit address_fire;
    bit data_fire;
    forever begin
      wait (read_request);
      read_result = LOST;
      read_result_data = '0;
      address_done = 1'b0;
      data_fire = 1'b0;
      cycles = 0;

      axi_drive_point();
      forever begin
        if (axi_flush) begin
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b0;
          break;
        end

        // Offer the address, then take the data
        if (!address_done) begin
          s_axi_araddr = read_request_address;
          s_axi_arvalid = 1'b1;
        end
        if (address_done) s_axi_rready = 1'b1;

        axi_sample_point();
        address_fire = s_axi_arvalid && (s_axi_arready === 1'b1);
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          read_result_data = s_axi_rdata;
          read_result = $isunknown({s_axi_rresp, s_axi_rdata}) ? LOST : int'(s_axi_rresp);
          data_fire = 1'b1;
        end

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
        if (cycles > 400) begin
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
                           output int response);
    while (write_busy) @(posedge clk);
    write_busy = 1'b1;
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    response = write_result;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response);
    while (read_busy) @(posedge clk);
    read_busy = 1'b1;
    read_request_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_result_data;
    response = read_result;
    read_busy = 1'b0;
  endtask

  // Register access with expected responses
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input int expected_response);
    int response;
    axi_write(address, data, 4'hF, response);
    check(response == expected_response,
          $sformatf("write of 0x%08h to 0x%03h: %s, expected %s", data, address, response_name(response),
                    response_name(expected_response)));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    check(response == OKAY, $sformatf("read of 0x%03h: %s, expected OKAY", address, response_name(response)));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic command(input logic [31:0] bits);
    write_register(CONTROL_ADDRESS, bits, OKAY);
  endtask

  // Read the count and hold it to its field
  task automatic read_count(output int count);
    logic [31:0] value;
    int          response;
    axi_read(SATURATION_COUNT_ADDRESS, value, response);
    count = int'(value[9:0]);
    check(response == OKAY, $sformatf("read of SATURATION_COUNT: %s, expected OKAY", response_name(response)));
    check(value[31:10] == 22'd0, $sformatf("SATURATION_COUNT reads 0x%08h, bits 31:10 set", value));
  endtask

  task automatic expect_count(input int expected, input string what);
    int count;
    read_count(count);
    check(count == expected, $sformatf("SATURATION_COUNT %s: %0d, expected %0d", what, count, expected));
  endtask

  // Poll STATUS until its masked value matches
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout,
                             input string what, output logic [31:0] status);
    int start;
    start = edge_count;
    read_register(STATUS_ADDRESS, status);
    while ((status & mask) != value && edge_count - start < timeout)
      read_register(STATUS_ADDRESS, status);
    check((status & mask) == value, $sformatf("timeout waiting for %s: STATUS 0x%08h", what, status));
  endtask

  // Case files
  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Read a case and its expected count
  // The crafted cases live in the count folder, the others in their own folders.
  task automatic do_read_case(input string name);
    string folder;
    string count_file;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "header.hex"})) folder = {"tests/cases/eco_saturation_count/", name, "/"};
    count_file = {count_folder, "/", name, ".hex"};
    for (int word = 0; word < 16; word++) header[word] = '0;
    expected_words[0] = 32'hFFFF_FFFF;
    expected_words[1] = 32'hFFFF_FFFF;
    if (!file_exists({folder, "header.hex"}) || !file_exists({folder, "err.hex"}) ||
        !file_exists({folder, "coef_in.hex"}) || !file_exists({folder, "coef_out.hex"}) ||
        !file_exists(count_file)) begin
      fail($sformatf("case %s: a file is missing in %s or %s", name, folder, count_file));
      finish_run();
    end

    $readmemh({folder, "header.hex"}, header);
    $readmemh(count_file, expected_words);
    error_beat_count = int'(header[0]);
    pre_beat_count = int'(header[10]);
    expected_count = int'(expected_words[0]);
    if (error_beat_count > ERROR_DEPTH || pre_beat_count != 0 || header[9] == 0 ||
        expected_count > COUNT_LIMIT || expected_words[1] !== header[7]) begin
      fail($sformatf("case %s: %0d beats, %0d before ACQUIRE, load %0d, count %0d, singular %0d and %0d",
                     name, error_beat_count, pre_beat_count, header[9], expected_count, expected_words[1],
                     header[7]));
      finish_run();
    end
    $readmemh({folder, "err.hex"}, error_beats, 0, error_beat_count - 1);
    $readmemh({folder, "coef_in.hex"}, coef_in_beats);
    $readmemh({folder, "coef_out.hex"}, coef_out_beats);
    note($sformatf("case %s from %s: %0d error beats, expected SATURATION_COUNT %0d, SINGULAR_COUNT %0d",
                   name, folder, error_beat_count, expected_count, header[7]));
  endtask

  // Wait for the error source to drain
  task automatic wait_error_idle(input int timeout, input string what);
    int start;
    start = edge_count;
    while ((error_next < error_stop || err_valid) && edge_count - start < timeout) wait_cycles(1);
    check(error_next >= error_stop && !err_valid,
          $sformatf("timeout sending %s: %0d of %0d error beats taken", what, error_next, error_stop));
  endtask

  // Join steps
  task automatic do_start_load();
    coef_flush = 1'b1;
    wait_cycles(1);
    coef_stop = coef_next;
    command(LOAD);
    coef_next = 0;
    coef_stop = BEATS;
    coef_load_count = 0;
    coef_flush = 1'b0;
    note("LOAD written, sending the inverse");
  endtask

  task automatic do_wait_load();
    logic [31:0] status;
    int          start;
    start = edge_count;
    while (coef_load_count < BEATS && edge_count - start < 40000) wait_cycles(64);
    check(coef_load_count == BEATS, $sformatf("load stalled after %0d beats", coef_load_count));
    wait_status(STATUS_LOADED, STATUS_LOADED, 200, "LOADED", status);
    note("load complete");
  endtask

  task automatic do_program();
    write_register(FLAGS_ADDRESS, 32'hFF, OKAY);
    write_register(SLOT0_ADDRESS, header[1], OKAY);
    write_register(SLOT1_ADDRESS, header[2], OKAY);
    write_register(ACTIVE_ADDRESS, header[3], OKAY);
    write_register(SCALE_ADDRESS, header[4], OKAY);
    write_register(PILOT_ADDRESS, header[5], OKAY);
    expect_register(PILOT_ADDRESS, header[5], "PILOT read back");
  endtask

  // Offer the beats from the edge that takes the ACQUIRE write
  task automatic do_acquire();
    int response;
    wait_error_idle(20000, "earlier error beats");
    error_next = 0;
    error_stop = error_beat_count;
    write_result_edge = -1;
    error_after_write = 1'b1;
    axi_write(CONTROL_ADDRESS, ACQUIRE, 4'hF, response);
    check(response == OKAY, $sformatf("ACQUIRE: %s", response_name(response)));
    note($sformatf("ACQUIRE written, sending %0d error beats", error_beat_count));
  endtask

  task automatic do_finish_acquire();
    logic [31:0] status;
    wait_error_idle(16 * error_beat_count + 4000, "the acquisition");
    wait_status(STATUS_ACQUIRED, STATUS_ACQUIRED, 2000, "ACQUIRED", status);
    note("ACQUIRED");
  endtask

  // Start the update and read the count throughout it
  // Every read must lie between the one before and the final count, so a
  // count left over from an earlier join shows at the first read. The first
  // read after STATUS shows UPDATING low must give the final count.
  task automatic do_update();
    logic [31:0] status;
    int          response;
    int          count;
    int          last_count;
    int          start;
    bit          updating_low;
    bit          final_checked;

    sink_count = 0;
    sink_mismatches = 0;
    sink_printed = 0;
    sink_armed = 1'b1;
    axi_write(CONTROL_ADDRESS, START, 4'hF, response);
    check(response == OKAY, $sformatf("START: %s", response_name(response)));
    read_count(count);
    check(count <= expected_count,
          $sformatf("SATURATION_COUNT right after START: %0d, more than the final %0d of case %s", count,
                    expected_count, case_name));
    note($sformatf("START written, SATURATION_COUNT %0d at the first read", count));

    last_count = count;
    update_reads = 1;
    updating_low = 1'b0;
    final_checked = 1'b0;
    start = edge_count;
    while (!final_checked && edge_count - start < 60000) begin
      read_register(STATUS_ADDRESS, status);
      if ((status & STATUS_UPDATING) == 0) begin
        check((status & (STATUS_UNLOADING | STATUS_DONE)) != 0,
              $sformatf("STATUS 0x%08h during the update, neither UPDATING, UNLOADING nor DONE", status));
        updating_low = 1'b1;
      end
      read_count(count);
      update_reads = update_reads + 1;
      check(count >= last_count,
            $sformatf("SATURATION_COUNT fell from %0d to %0d during the update", last_count, count));
      check(count <= expected_count,
            $sformatf("SATURATION_COUNT %0d during the update, more than the final %0d", count, expected_count));
      if (count != last_count && (update_reads % 64 == 0 || count == expected_count))
        note($sformatf("SATURATION_COUNT %0d", count));
      last_count = count;
      if (updating_low) begin
        check(count == expected_count,
              $sformatf("SATURATION_COUNT %0d after UPDATING fell, expected the final %0d", count, expected_count));
        final_checked = 1'b1;
      end
    end
    check(final_checked, "UPDATING never fell");
    note($sformatf("UPDATING fell, SATURATION_COUNT %0d after %0d reads in the update", count, update_reads));

    // Let the unload finish
    start = edge_count;
    while (sink_count < BEATS && edge_count - start < 20000) wait_cycles(16);
    check(sink_count == BEATS, $sformatf("unload stalled after %0d beats", sink_count));
    check(sink_mismatches == 0,
          $sformatf("case %s: %0d coefficient-out beats differ from the expected inverse", case_name, sink_mismatches));
    wait_status(STATUS_DONE, STATUS_DONE, 400, "DONE", status);
    note($sformatf("unload complete, %0d beats, %0d mismatched", sink_count, sink_mismatches));
  endtask

  task automatic do_check();
    logic [31:0] flags;
    expect_count(expected_count, $sformatf("after DONE of case %s", case_name));
    expect_register(SINGULAR_COUNT_ADDRESS, header[7], $sformatf("SINGULAR_COUNT after case %s", case_name));
    read_register(FLAGS_ADDRESS, flags);
    check((flags & CORE_FLAGS) == (header[6] & CORE_FLAGS),
          $sformatf("FLAGS after case %s: 0x%02h, expected core flags 0x%02h", case_name, flags, header[6]));
    note($sformatf("case %s checked, SATURATION_COUNT %0d", case_name, expected_count));
  endtask

  task automatic do_join(input string name);
    do_read_case(name);
    do_start_load();
    do_program();
    do_acquire();
    do_finish_acquire();
    do_wait_load();
    do_update();
    do_check();
  endtask

  // Reset the core alone
  // The count must read 0 with OKAY from the time STATUS shows the reset
  // until the core has left it, and after that until the next START.
  task automatic do_core_reset(input string where);
    logic [31:0] status;
    logic [31:0] value;
    int          response;
    int          fall_edge;
    int          rise_edge;
    note($sformatf("core reset %s", where));
    error_flush = 1'b1;
    coef_flush = 1'b1;
    sink_armed = 1'b0;
    rst_n = 1'b0;
    fall_edge = edge_count;

    // Read the count in the reset
    wait_until_edge(fall_edge + 8);
    expect_register(STATUS_ADDRESS, STATUS_CORE_RESET, "STATUS in the core reset");
    axi_read(SATURATION_COUNT_ADDRESS, value, response);
    check(response == OKAY && value === 32'h0,
          $sformatf("SATURATION_COUNT in the core reset: 0x%08h, %s, expected 0 and OKAY", value,
                    response_name(response)));
    write_register(SATURATION_COUNT_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    expect_count(0, "in the core reset, after a write");
    wait_until_edge(fall_edge + 40);
    expect_count(0, "late in the core reset");

    // Release, and read in the first AXI cycles of the released core
    rst_n = 1'b1;
    rise_edge = edge_count;
    error_next = error_stop;
    coef_next = coef_stop;
    error_flush = 1'b0;
    coef_flush = 1'b0;
    wait_until_edge(rise_edge + 3);
    expect_count(0, "as the core leaves reset");
    wait_status(STATUS_CORE_RESET, 32'h0, 200, "the core to leave reset", status);
    expect_count(0, "after the core reset");
    note($sformatf("SATURATION_COUNT read 0 with OKAY through the core reset %s", where));
  endtask

  // Issue a read and take the core into reset a given number of cycles later
  // The read's timing from the drive point is fixed, so reads of STATUS and
  // of the count with one delay are taken at the same point of the reset.
  task automatic do_reset_probe(input logic [11:0] address, input int delay);
    logic [31:0] status;
    logic [31:0] value;
    int          response;
    int          fall_edge;
    error_flush = 1'b1;
    coef_flush = 1'b1;
    sink_armed = 1'b0;
    fall_edge = -1;
    axi_drive_point();
    fork
      axi_read(address, value, response);
      begin
        wait_cycles(delay);
        rst_n = 1'b0;
        fall_edge = edge_count;
      end
    join
    probe_value = value;
    probe_response = response;

    // Release, and wait for the core
    wait_until_edge(fall_edge + 40);
    rst_n = 1'b1;
    error_next = error_stop;
    coef_next = coef_stop;
    error_flush = 1'b0;
    coef_flush = 1'b0;
    wait_status(STATUS_CORE_RESET, 32'h0, 200, "the core to leave reset", status);
  endtask

  // Read the count after a command that must leave it alone
  task automatic do_count_after(input string what);
    expect_count(step_value, what);
    note($sformatf("SATURATION_COUNT %0d %s", step_value, what));
  endtask

  // Step runner
  // Each long step is carried out here, so that the compiler builds one
  // copy of it however many tests call it.
  initial begin : step_runner
    forever begin
      wait (step_request != STEP_IDLE);
      case (step_request)
        STEP_READ_CASE:   do_read_case(step_name);
        STEP_LOAD:        do_start_load();
        STEP_WAIT_LOAD:   do_wait_load();
        STEP_PROGRAM:     do_program();
        STEP_ACQUIRE:     do_acquire();
        STEP_FINISH:      do_finish_acquire();
        STEP_UPDATE:      do_update();
        STEP_CHECK:       do_check();
        STEP_JOIN:        do_join(step_name);
        STEP_CORE_RESET:  do_core_reset(step_name);
        STEP_COUNT_AFTER: do_count_after(step_name);
        STEP_RESET_PROBE: do_reset_probe(12'(step_value), step_delay);
        default:          fail($sformatf("unknown step %0d", step_request));
      endcase
      step_request = STEP_IDLE;
    end
  end

  task automatic run_step(input int step, input string name);
    step_name = name;
    step_request = step;
    wait (step_request == STEP_IDLE);
  endtask

  task automatic count_after(input int expected, input string what);
    step_value = expected;
    run_step(STEP_COUNT_AFTER, what);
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
    note("both resets released");
  endtask

  // Expected answer of every word at reset
  function automatic void reset_answer(input int word, output int response, output logic [31:0] value);
    response = OKAY;
    value = '0;
    case (word)
      0:                               value = id_value;
      1, 2, 3, 4, 5, 6, 7, 8, 12, 13: value = '0;
      17:                              value = '0;
      default:                         response = SLVERR;
    endcase
  endfunction

  // Runs
  task automatic test_locked_cases();
    run_step(STEP_JOIN, "saturation_singular");
    run_step(STEP_JOIN, "full_scale");
    run_step(STEP_JOIN, "large_denominator");
    run_step(STEP_JOIN, "all_singular");
    run_step(STEP_JOIN, "workload");
  endtask

  // Follow every join with one that starts lower or clamps in its first update
  // A count left over shows at the first read of a join that ends lower.
  // The last updates of saturation_mixed clamp and the first ones of
  // saturation_every_update too, so a record of one join still open at the
  // next START must not hide the first clamp of that START.
  task automatic test_crafted_cases();
    run_step(STEP_JOIN, "saturation_every_update");
    run_step(STEP_JOIN, "saturation_mixed");
    run_step(STEP_JOIN, "saturation_every_update");
    run_step(STEP_JOIN, "saturation_singular");
  endtask

  // Keep the count through every command but an accepted START
  task automatic test_start_clear();
    logic [31:0] flags;
    int          kept;

    run_step(STEP_JOIN, "saturation_mixed");
    kept = expected_count;

    // START without an acquisition is refused
    write_register(FLAGS_ADDRESS, 32'hFF, OKAY);
    command(START);
    read_register(FLAGS_ADDRESS, flags);
    check((flags & FLAG_START_ERROR) != 0, $sformatf("START after DONE: FLAGS 0x%02h, expected START_ERROR", flags));
    count_after(kept, "after a refused START");

    // Register file reset alone
    s_axi_aresetn = 1'b0;
    wait_cycles(20);
    s_axi_aresetn = 1'b1;
    wait_cycles(12);
    expect_register(ID_ADDRESS, id_value, "ID after the register file reset");
    count_after(kept, "after the register file reset");

    // LOAD, ABORT and ACQUIRE of the next join
    run_step(STEP_READ_CASE, "workload");
    run_step(STEP_LOAD, "");
    count_after(kept, "during a LOAD");
    run_step(STEP_WAIT_LOAD, "");
    count_after(kept, "after the LOAD");
    run_step(STEP_PROGRAM, "");
    command(ACQUIRE);
    count_after(kept, "after ACQUIRE");
    command(ABORT);
    count_after(kept, "after ABORT");
    run_step(STEP_ACQUIRE, "");
    count_after(kept, "during the acquisition");
    run_step(STEP_FINISH, "");
    count_after(kept, "when ACQUIRED");

    // START clears the count, and the join without a clamp leaves it at 0
    run_step(STEP_UPDATE, "");
    run_step(STEP_CHECK, "");

    // A second START of a case with clamps counts from 0 again
    run_step(STEP_JOIN, "saturation_mixed");
  endtask

  task automatic reset_probe(input logic [11:0] address, input int delay);
    step_value = int'(address);
    step_delay = delay;
    run_step(STEP_RESET_PROBE, "");
  endtask

  // Reset the core in the update and after DONE
  // The core clears its count a little after the register file sees the
  // reset, so the latest fall of rst_n that a STATUS read still sees is
  // found first, and the count is read at that point with a count to clear.
  task automatic test_core_reset();
    int count;
    int start;
    int latest;

    latest = -1;
    for (int delay = 0; delay <= 12; delay++) begin
      reset_probe(STATUS_ADDRESS, delay);
      if (probe_response == OKAY && probe_value == STATUS_CORE_RESET) latest = delay;
    end
    check(latest >= 0, "no read of STATUS issued up to 12 cycles before rst_n fell saw the core reset");
    note($sformatf("a read sees the core reset when rst_n falls up to %0d cycles after the read is issued", latest));
    run_step(STEP_JOIN, "saturation_mixed");
    reset_probe(SATURATION_COUNT_ADDRESS, latest);
    check(probe_response == OKAY && probe_value === 32'h0,
          $sformatf("SATURATION_COUNT read as the core enters reset: 0x%08h, %s, expected 0 and OKAY", probe_value,
                    response_name(probe_response)));
    note($sformatf("SATURATION_COUNT read 0x%08h as the core entered reset", probe_value));

    run_step(STEP_READ_CASE, "saturation_mixed");
    run_step(STEP_LOAD, "");
    run_step(STEP_PROGRAM, "");
    run_step(STEP_ACQUIRE, "");
    run_step(STEP_FINISH, "");
    run_step(STEP_WAIT_LOAD, "");
    command(START);
    count = 0;
    start = edge_count;
    while (count < expected_count / 3 && edge_count - start < 40000) read_count(count);
    check(count >= expected_count / 3 && count < expected_count,
          $sformatf("SATURATION_COUNT %0d before the reset in the update, expected part of %0d", count,
                    expected_count));
    run_step(STEP_CORE_RESET, $sformatf("in the update, at SATURATION_COUNT %0d", count));

    // The join after the reset counts from 0
    run_step(STEP_JOIN, "saturation_mixed");
    run_step(STEP_CORE_RESET, "after DONE");
    run_step(STEP_JOIN, "saturation_every_update");
  endtask

  // Answer of 0x044 and the words around it
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] expected;
    int          response;
    int          expected_response;
    int          mismatches;
    logic [11:0] neighbours [0:7];

    // Every word at reset
    mismatches = 0;
    for (int word = 0; word < 1024; word++) begin
      axi_read(12'(4 * word), value, response);
      reset_answer(word, expected_response, expected);
      if (response != expected_response || value !== expected) begin
        mismatches = mismatches + 1;
        fail($sformatf("read of 0x%03h at reset: 0x%08h, %s, expected 0x%08h, %s", 12'(4 * word), value,
                       response_name(response), expected, response_name(expected_response)));
      end
    end
    note($sformatf("1024 words read at reset, %0d differ", mismatches));

    // Writes to every word that is not writable, which must change nothing
    for (int word = 0; word < 1024; word++) begin
      reset_answer(word, expected_response, expected);
      if (expected_response == SLVERR || word == 0 || word == 2 || word == 12 || word == 13 || word == 17)
        write_register(12'(4 * word), 32'hFFFF_FFFF, SLVERR);
    end
    expect_count(0, "after writes to every read-only and unmapped word");
    note("writes to every read-only and unmapped word answered SLVERR");

    // A join leaves a count to read
    run_step(STEP_JOIN, "saturation_mixed");

    // Writes to the count are refused
    for (int strobe = 1; strobe < 16; strobe++) begin
      axi_write(SATURATION_COUNT_ADDRESS, 32'h0, 4'(strobe), response);
      check(response == SLVERR, $sformatf("write of 0 to SATURATION_COUNT with strobe %b: %s", 4'(strobe),
                                          response_name(response)));
    end
    write_register(SATURATION_COUNT_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    write_register(12'h047, 32'h0000_0001, SLVERR);
    expect_count(expected_count, "after writes to it");

    // Low address bits are ignored and the upper ones decoded
    for (int offset = 1; offset < 4; offset++) begin
      axi_read(SATURATION_COUNT_ADDRESS + 12'(offset), value, response);
      check(response == OKAY && value == 32'(expected_count),
            $sformatf("read at 0x%03h: 0x%08h, %s", SATURATION_COUNT_ADDRESS + 12'(offset), value,
                      response_name(response)));
    end
    neighbours = '{12'h038, 12'h03C, 12'h040, 12'h048, 12'h444, 12'h844, 12'hC44, 12'h04C};
    foreach (neighbours[index]) begin
      axi_read(neighbours[index], value, response);
      check(response == SLVERR && value === 32'h0,
            $sformatf("read of unmapped 0x%03h: 0x%08h, %s", neighbours[index], value, response_name(response)));
    end
    expect_register(SINGULAR_COUNT_ADDRESS, header[7], "SINGULAR_COUNT beside the count");
    note("words around SATURATION_COUNT answered as in release 2.0");
  endtask

  // Main sequence
  initial begin : main
    for (int word = 0; word < 16; word++) header[word] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "crafted_cases";
    if (!$value$plusargs("counts=%s", count_folder)) count_folder = "tests/cases/eco_saturation_count";
    note($sformatf("test %s, expected counts from %s", test_name, count_folder));
    reset_both();
    read_register(ID_ADDRESS, id_value);
    note($sformatf("ID 0x%08h", id_value));
    test_running = 1'b1;
    wait (test_complete);
    wait_cycles(20);
    finish_run();
  end

  initial begin : runs
    wait (test_running);
    case (test_name)
      "locked_cases":  test_locked_cases();
      "crafted_cases": test_crafted_cases();
      "start_clear":   test_start_clear();
      "core_reset":    test_core_reset();
      "registers":     test_registers();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    test_complete = 1'b1;
  end

endmodule
