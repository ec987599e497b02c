// Coefficient-in port

module coefficient_in #(
  parameter int LANES      = 4,
  parameter int GROUP_BITS = $clog2(128 / LANES),
  parameter int ADDR_BITS  = GROUP_BITS + 3
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       early_reset_n,
  input  logic                       test_mode,

  // Port
  input  logic                       coef_in_valid,
  output logic                       coef_in_ready,
  input  logic [255:0]               coef_in_data,

  // Sequencer
  input  logic                       load_restart,
  input  logic                       load_enable,
  output logic [10:0]                load_count,
  output logic                       load_idle,

  // Lanes, one register stage per band
  output logic [LANES-1:0]           load_valid,
  output logic [LANES*ADDR_BITS-1:0] load_address,
  output logic [LANES*256-1:0]       load_data
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int STAGES    = 4;

  // Find the band whose stage feeds a lane
  function automatic int tap(input int lane);
    return (LANES == 4) ? lane : 2 * lane + 1;
  endfunction

  // Count the beats of the current load
  logic        accept;
  logic [10:0] count_next;

  assign accept     = coef_in_valid && coef_in_ready;
  assign count_next = load_restart ? 11'd0 : load_count + 11'(accept);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_count    <= '0;
      coef_in_ready <= 1'b0;
    end else begin
      load_count    <= count_next;
      coef_in_ready <= early_reset_n && load_enable && !count_next[10];
    end
  end

  // Route the beat by its group
  logic [LANE_BITS-1:0] beat_lane;
  logic [ADDR_BITS-1:0] beat_address;

  assign beat_lane    = load_count[3 +: LANE_BITS];
  assign beat_address = {load_count[9:3+LANE_BITS], load_count[2:0]};

  // Pass the beats up the spine, with the port register in band 0
  logic [LANES-1:0]     stage_lanes   [STAGES];
  logic [ADDR_BITS-1:0] stage_address [STAGES];
  logic [255:0]         stage_data    [STAGES];
  logic [ADDR_BITS-1:0] port_address;
  logic [255:0]         port_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < STAGES; stage++)
        stage_lanes[stage] <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        stage_lanes[0][lane] <= accept && int'(beat_lane) == lane;
      for (int stage = 1; stage < STAGES; stage++) begin
        for (int lane = 0; lane < LANES; lane++)
          stage_lanes[stage][lane] <= stage_lanes[stage-1][lane] && tap(lane) >= stage;
      end
    end
  end

  // Take the port's address and data on every edge, since the lane flags tell which beats are real
  always_ff @(posedge clk) begin
    port_address <= beat_address;
    port_data    <= coef_in_data;
  end

  assign stage_address[0] = port_address;
  assign stage_data[0]    = port_data;

  // Clock each upper stage only when a beat for a lane at or above it moves up
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    logic                 stage_enable;
    logic                 stage_clk;
    logic [ADDR_BITS-1:0] address;
    logic [255:0]         data;

    always_comb begin
      stage_enable = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (tap(lane) >= stage && stage_lanes[stage-1][lane])
          stage_enable = 1'b1;
      end
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      address <= stage_address[stage-1];
      data    <= stage_data[stage-1];
    end

    assign stage_address[stage] = address;
    assign stage_data[stage]    = data;
  end

  // Write each lane from the stage at its band
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign load_valid[lane]                          = stage_lanes[tap(lane)][lane];
    assign load_address[lane*ADDR_BITS +: ADDR_BITS] = stage_address[tap(lane)];
    assign load_data[lane*256 +: 256]                = stage_data[tap(lane)];
  end

  // Report an empty pipeline
  always_comb begin
    load_idle = 1'b1;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (|stage_lanes[stage])
        load_idle = 1'b0;
    end
  end

endmodule
