// Coefficient-out port

module coefficient_out #(
  parameter int LANES      = 4,
  parameter int GROUP_BITS = $clog2(128 / LANES),
  parameter int ADDR_BITS  = GROUP_BITS + 3
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       early_reset_n,
  input  logic                       test_mode,

  // Port
  output logic                       coef_out_valid,
  input  logic                       coef_out_ready,
  output logic [255:0]               coef_out_data,

  // Sequencer
  input  logic                       unload_start,
  output logic                       unload_done,

  // Lanes
  output logic [LANES-1:0]           unload_valid,
  output logic [LANES*ADDR_BITS-1:0] unload_address,
  input  logic [LANES*256-1:0]       unload_data,
  input  logic [LANES-1:0]           unload_data_valid
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int STAGES    = 4;

  // Size the FIFO to the credit loop: 7 cycles of request and data stages,
  // FIFO and credit return, plus a lane read latency of up to 4 cycles.
  localparam int FIFO_DEPTH = 11;
  localparam int FIFO_BITS  = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // Find the band whose stage serves a lane
  function automatic int tap(input int lane);
    return (LANES == 4) ? lane : 2 * lane + 1;
  endfunction

  // Issue reads against reserved FIFO places
  logic                  unloading;
  logic [10:0]           issued;
  logic [COUNT_BITS-1:0] credits;
  logic                  issue;
  logic                  pop;

  assign issue = unloading && credits != '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unloading <= 1'b0;
      issued    <= '0;
      credits   <= COUNT_BITS'(FIFO_DEPTH);
    end else begin
      credits <= credits - COUNT_BITS'(issue) + COUNT_BITS'(pop);
      if (unload_start) begin
        unloading <= 1'b1;
        issued    <= '0;
      end else if (issue) begin
        issued <= issued + 11'd1;
        if (issued == 11'd1023)
          unloading <= 1'b0;
      end
    end
  end

  // Carry the requests up the spine
  logic [LANES-1:0]     request_lanes   [STAGES];
  logic [ADDR_BITS-1:0] request_address [STAGES];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < STAGES; stage++)
        request_lanes[stage] <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        request_lanes[0][lane] <= issue && int'(issued[3 +: LANE_BITS]) == lane;
      for (int stage = 1; stage < STAGES; stage++) begin
        for (int lane = 0; lane < LANES; lane++)
          request_lanes[stage][lane] <= request_lanes[stage-1][lane] && tap(lane) >= stage;
      end
    end
  end

  always_ff @(posedge clk) begin
    request_address[0] <= {issued[9:3+LANE_BITS], issued[2:0]};
    for (int stage = 1; stage < STAGES; stage++)
      request_address[stage] <= request_address[stage-1];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    assign unload_valid[lane]                          = request_lanes[tap(lane)][lane];
    assign unload_address[lane*ADDR_BITS +: ADDR_BITS] = request_address[tap(lane)];
  end

  // Carry the columns up the spine from the band of lane 0
  logic         column_valid [STAGES];
  logic [255:0] column_data  [STAGES];

  for (genvar stage = tap(0); stage < STAGES; stage++) begin : g_column
    logic         lane_valid;
    logic [255:0] lane_data;
    logic         below_valid;
    logic [255:0] below_data;

    // Find the lane at this band, if any
    always_comb begin
      lane_valid = 1'b0;
      lane_data  = unload_data[255:0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (tap(lane) == stage) begin
          lane_valid = unload_data_valid[lane];
          lane_data  = unload_data[lane*256 +: 256];
        end
      end
    end

    if (stage == tap(0)) begin : g_first
      assign below_valid = 1'b0;
      assign below_data  = lane_data;
    end else begin : g_next
      assign below_valid = column_valid[stage-1];
      assign below_data  = column_data[stage-1];
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        column_valid[stage] <= 1'b0;
      else
        column_valid[stage] <= lane_valid || below_valid;
    end

    // Clock the stage only when a column arrives
    logic         stage_clk;
    logic [255:0] stage_data;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_valid || below_valid),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= lane_valid ? lane_data : below_data;
    end

    assign column_data[stage] = stage_data;
  end

  // Queue the columns in the north strip
  logic [255:0]          fifo_data [FIFO_DEPTH];
  logic [FIFO_BITS-1:0]  write_pointer;
  logic [FIFO_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0] fifo_count;
  logic                  push;

  assign push = column_valid[STAGES-1];
  assign pop  = fifo_count != '0 && early_reset_n && (!coef_out_valid || coef_out_ready);

  // Clock each entry only when it is written
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] entry_data;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_pointer == FIFO_BITS'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= column_data[STAGES-1];
    end

    assign fifo_data[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      fifo_count <= fifo_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (push)
        write_pointer <= (write_pointer == FIFO_BITS'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == FIFO_BITS'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  // Select the FIFO head with an AND-OR tree, since the pointer never passes the last entry
  logic [255:0] fifo_head;

  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++)
      fifo_head = fifo_head | (fifo_data[entry] & {256{read_pointer == FIFO_BITS'(entry)}});
  end

  // Drive the port from its register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      coef_out_valid <= 1'b0;
    else
      coef_out_valid <= early_reset_n && (pop || (coef_out_valid && !coef_out_ready));
  end

  always_ff @(posedge clk) begin
    if (pop)
      coef_out_data <= fifo_head;
  end

  // Signal the last beat taken at the port
  logic [9:0] delivered;
  logic       deliver;

  assign deliver = coef_out_valid && coef_out_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delivered   <= '0;
      unload_done <= 1'b0;
    end else begin
      unload_done <= deliver && &delivered;
      if (unload_start)
        delivered <= '0;
      else if (deliver)
        delivered <= delivered + 10'd1;
    end
  end

endmodule
