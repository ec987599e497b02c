// Metal revision comparison with release 2.0

`timescale 1ns / 1ps

// Clock gate cell, with the latch written out for the simulator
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

module metal_compare_tb;

  // Sizes
  localparam int BEATS        = 1024;
  localparam int WORDS        = 1024;
  localparam int ERROR_DEPTH  = 20480;
  localparam int REPORT_LIMIT = 12;

  // Registers and commands
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS  = 12'h008;
  localparam logic [11:0] FLAGS_ADDRESS   = 12'h00C;
  localparam logic [11:0] SLOT0_ADDRESS   = 12'h010;
  localparam logic [11:0] SLOT1_ADDRESS   = 12'h014;
  localparam logic [11:0] ACTIVE_ADDRESS  = 12'h018;
  localparam logic [11:0] SCALE_ADDRESS   = 12'h01C;
  localparam logic [11:0] PILOT_ADDRESS   = 12'h020;

  localparam logic [31:0] LOAD    = 32'h1;
  localparam logic [31:0] ACQUIRE = 32'h2;
  localparam logic [31:0] START   = 32'h4;

  localparam logic [31:0] STATUS_LOADED   = 32'h0000_0002;
  localparam logic [31:0] STATUS_ACQUIRED = 32'h0000_0008;
  localparam logic [31:0] STATUS_DONE     = 32'h0000_0040;

  // Inputs, shared by both revisions
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_phase = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         err_valid = 1'b0;
  logic [47:0]  err_data = '0;
  logic [2:0]   err_line = '0;
  logic [6:0]   err_group = '0;
  logic [3:0]   err_symbol = '0;
  logic         coef_in_valid = 1'b0;
  logic [255:0] coef_in_data = '0;
  logic         coef_out_ready = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;

  // Outputs of release 2.0
  logic [7:0]   release_scan_out;
  logic         release_err_ready;
  logic         release_coef_in_ready;
  logic         release_coef_out_valid;
  logic [255:0] release_coef_out_data;
  logic         release_awready;
  logic         release_wready;
  logic [1:0]   release_bresp;
  logic         release_bvalid;
  logic         release_arready;
  logic [31:0]  release_rdata;
  logic [1:0]   release_rresp;
  logic         release_rvalid;

  // Outputs of the metal revision
  logic [7:0]   metal_scan_out;
  logic         metal_err_ready;
  logic         metal_coef_in_ready;
  logic         metal_coef_out_valid;
  logic [255:0] metal_coef_out_data;
  logic         metal_awready;
  logic         metal_wready;
  logic [1:0]   metal_bresp;
  logic         metal_bvalid;
  logic         metal_arready;
  logic [31:0]  metal_rdata;
  logic [1:0]   metal_rresp;
  logic         metal_rvalid;

  count_unmapped u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_phase    (s_axi_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out),
    .err_valid      (err_valid),
    .err_ready      (release_err_ready),
    .err_data       (err_data),
    .err_line       (err_line),
    .err_group      (err_group),
    .err_symbol     (err_symbol),
    .coef_in_valid  (coef_in_valid),
    .coef_in_ready  (release_coef_in_ready),
    .coef_in_data   (coef_in_data),
    .coef_out_valid (release_coef_out_valid),
    .coef_out_ready (coef_out_ready),
    .coef_out_data  (release_coef_out_data),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (release_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (release_wready),
    .s_axi_bresp    (release_bresp),
    .s_axi_bvalid   (release_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (release_arready),
    .s_axi_rdata    (release_rdata),
    .s_axi_rresp    (release_rresp),
    .s_axi_rvalid   (release_rvalid),
    .s_axi_rready   (s_axi_rready)
  );

  metal_count_unmapped u_metal (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_phase    (s_axi_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (metal_scan_out),
    .err_valid      (err_valid),
    .err_ready      (metal_err_ready),
    .err_data       (err_data),
    .err_line       (err_line),
    .err_group      (err_group),
    .err_symbol     (err_symbol),
    .coef_in_valid  (coef_in_valid),
    .coef_in_ready  (metal_coef_in_ready),
    .coef_in_data   (coef_in_data),
    .coef_out_valid (metal_coef_out_valid),
    .coef_out_ready (coef_out_ready),
    .coef_out_data  (metal_coef_out_data),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (metal_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (metal_wready),
    .s_axi_bresp    (metal_bresp),
    .s_axi_bvalid   (metal_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (metal_arready),
    .s_axi_rdata    (metal_rdata),
    .s_axi_rresp    (metal_rresp),
    .s_axi_rvalid   (metal_rvalid),
    .s_axi_rready   (s_axi_rready)
  );

  // Time points within a clk cycle
  real period_ns     = 6.29;
  real drive_delay   = 1.258;
  real sample_delay  = 2.8305;
  real monitor_delay = 5.032;
  int  edge_count    = 0;

  // Run state
  int          cycle_limit = 400000;
  int unsigned random_state = 32'h2468_ACE1;
  int          compared = 0;
  int          mismatches = 0;
  int          lost = 0;

  // Case data
  logic [31:0]  header [0:15];
  logic [255:0] coef_in_beats [0:BEATS-1];
  logic [63:0]  error_beats [0:ERROR_DEPTH-1];
  int           error_beat_count = 0;
  int           pre_beat_count = 0;

  // Stream sources and sink
  int error_next = 0;
  int error_stop = 0;
  bit error_fire = 1'b0;
  int coef_next = 0;
  int coef_stop = 0;
  bit coef_fire = 1'b0;
  int sink_ready_percent = 75;
  int unloaded = 0;

  // AXI master
  bit          write_busy = 1'b0;
  bit          read_busy = 1'b0;
  int          axi_timeout = 400;
  int          writes_taken = 0;
  int          reads_taken = 0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_response = '0;
  bit          background_traffic = 1'b0;
  bit          background_idle = 1'b1;
  int          background_words = 0;

  function automatic void note(input string message);
    $display("[cycle %0d] %s", edge_count, message);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Finish with the verdict
  function automatic void finish_run(input string reason);
    note($sformatf("%s: %0d cycles compared, %0d writes and %0d reads taken, %0d transfers given up in reset",
                   reason, compared, writes_taken, reads_taken, lost));
    if (mismatches == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d cycles with different outputs", mismatches);
      $fatal(1, "the revisions differ");
    end
  endfunction

  // Clock
  initial begin : clock
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // AXI clock phase, rising on the even clk edges
  initial begin : axi_divider
    forever begin
      @(posedge clk);
      #(drive_delay);
      s_axi_phase = edge_count % 2 == 0;
    end
  end

  // Stop a run that hangs
  initial begin : watchdog
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 400000;
    forever begin
      repeat (1024) @(posedge clk);
      if (edge_count > cycle_limit) begin
        mismatches = mismatches + 1;
        finish_run($sformatf("stopped at the limit of %0d cycles", cycle_limit));
      end
    end
  end

  // Compare every output of both revisions late in each cycle
  initial begin : compare
    forever begin
      @(posedge clk);
      #(monitor_delay);
      compared = compared + 1;
      if ({release_scan_out, release_err_ready, release_coef_in_ready, release_coef_out_valid, release_coef_out_data,
           release_awready, release_wready, release_bresp, release_bvalid, release_arready, release_rdata,
           release_rresp, release_rvalid} !==
          {metal_scan_out, metal_err_ready, metal_coef_in_ready, metal_coef_out_valid, metal_coef_out_data,
           metal_awready, metal_wready, metal_bresp, metal_bvalid, metal_arready, metal_rdata,
           metal_rresp, metal_rvalid}) begin
        mismatches = mismatches + 1;
        if (mismatches <= REPORT_LIMIT) begin
          $display("MISMATCH [cycle %0d] release: ready %b%b%b%b%b valid %b%b%b bresp %0d rresp %0d rdata %h scan %h",
                   edge_count, release_err_ready, release_coef_in_ready, release_awready, release_wready,
                   release_arready, release_coef_out_valid, release_bvalid, release_rvalid, release_bresp,
                   release_rresp, release_rdata, release_scan_out);
          $display("MISMATCH [cycle %0d] metal:   ready %b%b%b%b%b valid %b%b%b bresp %0d rresp %0d rdata %h scan %h",
                   edge_count, metal_err_ready, metal_coef_in_ready, metal_awready, metal_wready,
                   metal_arready, metal_coef_out_valid, metal_bvalid, metal_rvalid, metal_bresp,
                   metal_rresp, metal_rdata, metal_scan_out);
          if (release_coef_out_data !== metal_coef_out_data)
            $display("MISMATCH [cycle %0d] coef_out_data %h against %h", edge_count, release_coef_out_data,
                     metal_coef_out_data);
        end
      end
    end
  end

  // Error beat source
  initial begin : error_source
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (error_fire) error_next = error_next + 1;
      if (!(err_valid && !error_fire)) begin
        if (error_next < error_stop && !chance(10)) begin
          {err_line, err_symbol, err_group, err_data} = error_beats[error_next][61:0];
          err_valid = 1'b1;
        end else begin
          err_valid = 1'b0;
        end
      end
      #(sample_delay - drive_delay);
      error_fire = err_valid && release_err_ready === 1'b1;
    end
  end

  // Coefficient-in source
  initial begin : coefficient_source
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (coef_fire) coef_next = coef_next + 1;
      if (!(coef_in_valid && !coef_fire)) begin
        if (coef_next < coef_stop && !chance(10)) begin
          coef_in_data = coef_in_beats[coef_next];
          coef_in_valid = 1'b1;
        end else begin
          coef_in_valid = 1'b0;
        end
      end
      #(sample_delay - drive_delay);
      coef_fire = coef_in_valid && release_coef_in_ready === 1'b1;
    end
  end

  // Coefficient-out sink
  initial begin : coefficient_sink
    forever begin
      @(posedge clk);
      #(drive_delay);
      coef_out_ready = chance(sink_ready_percent);
      #(sample_delay - drive_delay);
      if (coef_out_ready && release_coef_out_valid === 1'b1) unloaded = unloaded + 1;
    end
  end

  // AXI time points: inputs change after even clk edges, outputs are read after odd ones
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

  // Write one word, giving the request up after axi_timeout AXI cycles
  // A request that a port in reset never takes is dropped, so that a sweep can cross the AXI reset.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int cycles;
    bit address_done;
    bit data_done;
    bit response_done;
    bit address_fire;
    bit data_fire;
    while (write_busy) @(posedge clk);
    write_busy = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    cycles = 0;

    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    while (!response_done && cycles < axi_timeout) begin
      axi_sample_point();
      address_fire = s_axi_awvalid && release_awready === 1'b1;
      data_fire = s_axi_wvalid && release_wready === 1'b1;
      response_done = s_axi_bready && release_bvalid === 1'b1;
      axi_drive_point();
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      s_axi_bready = address_done && data_done && !response_done;
      s_axi_awaddr = s_axi_awvalid ? s_axi_awaddr : 12'(next_random());
      cycles = cycles + 1;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (response_done) writes_taken = writes_taken + 1;
    else lost = lost + 1;
    write_busy = 1'b0;
  endtask

  // Read one word, giving the request up as a write does
  task automatic axi_read(input logic [11:0] address);
    int cycles;
    bit address_done;
    bit data_done;
    bit address_fire;
    while (read_busy) @(posedge clk);
    read_busy = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;

    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!data_done && cycles < axi_timeout) begin
      axi_sample_point();
      address_fire = s_axi_arvalid && release_arready === 1'b1;
      if (s_axi_rready && release_rvalid === 1'b1) begin
        read_data = release_rdata;
        read_response = release_rresp;
        data_done = 1'b1;
      end
      axi_drive_point();
      if (address_fire) begin
        s_axi_arvalid = 1'b0;
        address_done = 1'b1;
      end
      s_axi_rready = address_done && !data_done && chance(80);
      s_axi_araddr = s_axi_arvalid ? s_axi_araddr : 12'(next_random());
      cycles = cycles + 1;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (data_done) reads_taken = reads_taken + 1;
    else lost = lost + 1;
    read_busy = 1'b0;
  endtask

  // Write and read one word on both channels at once
  task automatic access(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    fork
      axi_write(address, data, strobe);
      axi_read(address);
    join
  endtask

  // Write and read all 1,024 words, each at another byte offset
  task automatic sweep(input string where, input bit change);
    for (int word = 0; word < WORDS; word++) begin
      access({10'(word), 2'(word)}, next_random(), change ? 4'hF : 4'h0);
    end
    note($sformatf("swept all %0d words %s", WORDS, where));
  endtask

  // Sweep the words over and over, with no byte enabled, while a join runs
  // The sweep pauses two cycles after each word, so that the join's own accesses get the channels.
  initial begin : background
    forever begin
      wait (background_traffic);
      background_idle = 1'b0;
      while (background_traffic) begin
        access({10'(background_words), 2'(background_words)}, next_random(), 4'h0);
        background_words = background_words + 1;
        wait_cycles(2);
      end
      background_idle = 1'b1;
    end
  end

  // Poll STATUS every 64 cycles until the masked bits are set
  task automatic wait_status(input logic [31:0] mask, input int timeout, input string what);
    int          start;
    logic [31:0] status;
    start = edge_count;
    forever begin
      axi_read(STATUS_ADDRESS);
      status = read_data;
      if ((status & mask) == mask) break;
      if (edge_count - start >= timeout) begin
        note($sformatf("no %s after %0d cycles, STATUS 0x%08h", what, timeout, status));
        break;
      end
      wait_cycles(64);
    end
  endtask

  // Read a case as the locked testbench does
  task automatic read_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int word = 0; word < 16; word++) header[word] = '0;
    $readmemh({folder, "header.hex"}, header);
    error_beat_count = int'(header[0]);
    pre_beat_count = int'(header[10]);
    if (error_beat_count == 0 || error_beat_count > ERROR_DEPTH) begin
      mismatches = mismatches + 1;
      finish_run($sformatf("case %s has %0d error beats", name, error_beat_count));
    end
    $readmemh({folder, "err.hex"}, error_beats, 0, error_beat_count - 1);
    if (header[9] != 0) $readmemh({folder, "coef_in.hex"}, coef_in_beats);
    note($sformatf("case %s: %0d error beats, ACTIVE %h", name, error_beat_count, header[3]));
  endtask

  // Load, acquire, start and unload one case
  task automatic load_and_acquire(input string name);
    read_case(name);
    if (header[9] != 0) begin
      axi_write(CONTROL_ADDRESS, LOAD, 4'hF);
      coef_next = 0;
      coef_stop = BEATS;
    end
    error_next = 0;
    error_stop = pre_beat_count;
    axi_write(SLOT0_ADDRESS, header[1], 4'hF);
    axi_write(SLOT1_ADDRESS, header[2], 4'hF);
    axi_write(ACTIVE_ADDRESS, header[3], 4'hF);
    axi_write(SCALE_ADDRESS, header[4], 4'hF);
    axi_write(PILOT_ADDRESS, header[5], 4'hF);
    if (header[9] != 0) wait_status(STATUS_LOADED, 20000, "LOADED");
    while (error_next < error_stop) wait_cycles(1);
    axi_write(CONTROL_ADDRESS, ACQUIRE, 4'hF);
    error_stop = error_beat_count;
    note($sformatf("case %s: loaded, ACQUIRE written", name));
  endtask

  task automatic start_and_unload(input string name);
    wait_status(STATUS_ACQUIRED, 16 * error_beat_count + 4000, "ACQUIRED");
    unloaded = 0;
    axi_write(CONTROL_ADDRESS, START, 4'hF);
    wait_status(STATUS_DONE, 80000, "DONE");

    // Show the count behind the wrapper, whose net took the metal_ prefix with the module of the same name
    note($sformatf("case %s: DONE after %0d coefficient-out beats, SATURATION_COUNT %0d in the metal revision",
                   name, unloaded, u_metal.u_join_engine.metal_saturation_count));
  endtask

  // Hold the core in reset for a while, then read STATUS as soon as the channel is free
  task automatic core_reset(input string where);
    wait_cycles(1);
    rst_n = 1'b0;
    note($sformatf("core reset in %s", where));
    wait_cycles(64);
    rst_n = 1'b1;
    note("core reset released");
    axi_read(STATUS_ADDRESS);
    note($sformatf("STATUS 0x%08h after the core reset", read_data));
  endtask

  task automatic axi_reset(input string where);
    wait_cycles(1);
    s_axi_aresetn = 1'b0;
    note($sformatf("AXI reset in %s", where));
    wait_cycles(32);
    s_axi_aresetn = 1'b1;
    note("AXI reset released");
    axi_read(STATUS_ADDRESS);
    note($sformatf("STATUS 0x%08h after the AXI reset", read_data));
  endtask

  task automatic reset_both();
    wait_cycles(1);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(12);
    note("both resets released");
  endtask

  // Cases in the order of the locked testbench, two_joins_b on the inverse that two_joins_a leaves
  string cases [10] = '{"workload", "one_joiner", "six_lines", "beat_faults", "full_scale", "saturation_singular",
                        "two_joins_a", "two_joins_b", "all_singular", "large_denominator"};

  initial begin : run
    reset_both();

    // Sweep outside the resets, then within each
    sweep("outside the resets", 1'b1);
    rst_n = 1'b0;
    wait_cycles(4);
    sweep("in the core reset", 1'b1);
    rst_n = 1'b1;
    axi_read(STATUS_ADDRESS);
    note($sformatf("STATUS 0x%08h in the first AXI cycle after the core reset", read_data));
    s_axi_aresetn = 1'b0;
    axi_timeout = 2;
    sweep("in the AXI reset", 1'b1);
    axi_timeout = 400;
    s_axi_aresetn = 1'b1;
    axi_read(STATUS_ADDRESS);
    note($sformatf("STATUS 0x%08h in the first AXI cycle after the AXI reset", read_data));

    // Join every case with the words swept alongside
    reset_both();
    foreach (cases[index]) begin
      background_words = 0;
      background_traffic = 1'b1;
      load_and_acquire(cases[index]);
      start_and_unload(cases[index]);
      background_traffic = 1'b0;
      wait (background_idle);
      note($sformatf("%0d words swept during case %s", background_words, cases[index]));
    end

    // Join again, with an AXI reset in the acquisition and a core reset in the update
    background_words = 0;
    background_traffic = 1'b1;
    load_and_acquire("two_joins_a");
    wait_cycles(600);
    axi_reset("the acquisition");
    wait_status(STATUS_ACQUIRED, 16 * error_beat_count + 4000, "ACQUIRED");
    axi_write(CONTROL_ADDRESS, START, 4'hF);
    wait_cycles(3000);
    core_reset("the update");
    wait_cycles(2000);
    background_traffic = 1'b0;
    wait (background_idle);
    note($sformatf("%0d words swept across both resets", background_words));
    finish_run("done");
  end

endmodule
