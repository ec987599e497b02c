// Scan shift testbench
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam time PERIOD = 40ns;

  // Shortest stretch of output that must match before a length is accepted
  localparam int WINDOW = 128;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axi_aresetn = 1'b1;
  logic         s_axi_phase = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  logic         err_valid = 1'b0;
  wire          err_ready;
  logic [47:0]  err_data = '0;
  logic [2:0]   err_line = '0;
  logic [6:0]   err_group = '0;
  logic [3:0]   err_symbol = '0;

  logic         coef_in_valid = 1'b0;
  wire          coef_in_ready;
  logic [255:0] coef_in_data = '0;
  wire          coef_out_valid;
  logic         coef_out_ready = 1'b0;
  wire  [255:0] coef_out_data;

  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  join_engine dut (.*);

  // Shift clock and AXI phase
  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) s_axi_phase <= ~s_axi_phase;

  // Shifted and captured bits, one row a chain
  int   cycles = 2400;
  int   expected [CHAINS];
  logic sent     [CHAINS][];
  logic captured [CHAINS][];

  // Find the delay at which a chain gives back its own input
  function automatic int find_length(int chain);
    for (int length = 1; length <= cycles - WINDOW; length++) begin
      bit match = 1'b1;
      for (int cycle = length - 1; cycle < cycles && match; cycle++)
        match = captured[chain][cycle] === sent[chain][cycle - length + 1];
      if (match)
        return length;
    end
    return 0;
  endfunction

  // Count unknown bits among the last captured ones
  function automatic int unknown_tail(int chain);
    int count = 0;
    for (int cycle = cycles - WINDOW; cycle < cycles; cycle++)
      count += $isunknown(captured[chain][cycle]);
    return count;
  endfunction

  initial begin
    automatic int failures = 0;

    // Read the options
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string option = $sformatf("length%0d=%%d", chain);
      expected[chain] = 0;
      void'($value$plusargs(option, expected[chain]));
      sent[chain] = new[cycles];
      captured[chain] = new[cycles];
    end
    if (cycles <= WINDOW)
      $fatal(1, "scan shift: +cycles=%0d is too short", cycles);
    $timeformat(-9, 0, " ns", 0);
    $display("scan shift: %0d chains, %0d shift cycles of %0t", CHAINS, cycles, PERIOD);

    // Draw a random pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        sent[chain][cycle] = 1'($urandom);

    // Shift on the rising edge, drive and sample on the falling one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        captured[chain][cycle] = scan_out[chain];
      if ((cycle + 1) % 500 == 0)
        $display("scan shift: %0d of %0d cycles at %0t", cycle + 1, cycles, $time);
    end

    // Judge each chain by its measured length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = find_length(chain);
      if (length == 0) begin
        $display("chain %0d: FAIL, output never follows scan_in[%0d] (%0d of the last %0d bits unknown)",
                 chain, chain, unknown_tail(chain), WINDOW);
        failures++;
      end else if (expected[chain] != 0 && length != expected[chain]) begin
        $display("chain %0d: FAIL, %0d flops shifted where the netlist has %0d",
                 chain, length, expected[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, PASS", chain, length);
      end
    end

    // Report the result
    if (failures != 0)
      $error("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    else
      $display("scan shift: PASS");
    $finish;
  end

endmodule
