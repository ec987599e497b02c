// Reset from unknown state testbench
`timescale 1ns / 1ps

module reset_x_tb;

  localparam time PERIOD  = 6.290ns;
  localparam int  OUTPUTS = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_phase = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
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

  // Core clock and the chip's AXI phase, which no reset touches
  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) s_axi_phase <= ~s_axi_phase;

  // Control outputs under check
  logic control [OUTPUTS];

  always_comb control = '{err_ready, coef_in_ready, coef_out_valid, s_axi_awready,
                          s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};

  const string NAMES [OUTPUTS] = '{"err_ready", "coef_in_ready", "coef_out_valid", "s_axi_awready",
                                   "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};

  int hold   = 32;
  int cycles = 400;
  int unknown_count [OUTPUTS];
  int first_unknown [OUTPUTS];

  initial begin
    automatic int failures = 0;
    automatic int unknown_at_start = 0;

    // Read the options
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("cycles=%d", cycles));
    $timeformat(-9, 2, " ns", 0);
    $display("reset x: both resets low for %0d cycles, then %0d cycles checked", hold, cycles);

    // Confirm that the block starts unknown, or the check shows nothing
    #(PERIOD / 4);
    for (int index = 0; index < OUTPUTS; index++)
      unknown_at_start += $isunknown(control[index]);
    $display("reset x: %0d of %0d control outputs unknown at start", unknown_at_start, OUTPUTS);
    if (unknown_at_start == 0) begin
      $display("reset x: FAIL, the simulation does not start from an unknown state");
      failures++;
    end

    // Hold both resets with the clocks running
    repeat (hold) @(posedge clk);
    @(negedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (control[index] !== 1'b0) begin
        $display("%s: FAIL, %b at the end of reset where it must be low",
                 NAMES[index], control[index]);
        failures++;
      end
    end
    $display("reset x: reset released at %0t", $time);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // Sample every control output between clock edges
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          unknown_count[index]++;
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
        end
      end
      if ((cycle + 1) % 100 == 0)
        $display("reset x: %0d of %0d cycles after release", cycle + 1, cycles);
    end

    // Report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("%s: FAIL, unknown in %0d of %0d cycles, first in cycle %0d after release",
                 NAMES[index], unknown_count[index], cycles, first_unknown[index]);
        failures++;
      end else begin
        $display("%s: known in all %0d cycles, ends at %b, PASS",
                 NAMES[index], cycles, control[index]);
      end
    end

    if (failures != 0)
      $error("reset x: FAIL, %0d findings", failures);
    else
      $display("reset x: PASS");
    $finish;
  end

endmodule
