// Join engine top level

module join_engine #(
  parameter int LANES = 2
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_phase,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Error ingest
  input  logic         err_valid,
  output logic         err_ready,
  input  logic [47:0]  err_data,
  input  logic [2:0]   err_line,
  input  logic [6:0]   err_group,
  input  logic [3:0]   err_symbol,

  // Coefficient-in
  input  logic         coef_in_valid,
  output logic         coef_in_ready,
  input  logic [255:0] coef_in_data,

  // Coefficient-out
  output logic         coef_out_valid,
  input  logic         coef_out_ready,
  output logic [255:0] coef_out_data,

  // AXI4-Lite slave
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  localparam int GROUP_BITS = $clog2(128 / LANES);
  localparam int ADDR_BITS  = GROUP_BITS + 3;

  // Leave the scan ports to the layout
  // The chains are stitched after placement, which connects scan_in, scan_en and scan_out.
  logic unused_scan;

  assign unused_scan = &{1'b0, scan_en, scan_in};
  assign scan_out    = 8'd0;

  // Gate the AXI clock
  // The phase flop has no reset, so that a core reset leaves axi_clk running.
  logic axi_phase_q;
  logic axi_clk;

  always_ff @(posedge clk) begin
    axi_phase_q <= s_axi_phase;
  end

  clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_phase_q),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // Synchronize the resets
  logic core_early_reset_n;
  logic core_reset_n;
  logic axi_early_reset_n;
  logic axi_reset_n;

  reset_synchronizer #(
    .HOLD (2)
  ) u_core_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .test_mode     (test_mode),
    .early_reset_n (core_early_reset_n),
    .reset_n       (core_reset_n)
  );

  reset_synchronizer #(
    .HOLD (2)
  ) u_axi_reset (
    .clk           (axi_clk),
    .reset_in_n    (s_axi_aresetn),
    .test_mode     (test_mode),
    .early_reset_n (axi_early_reset_n),
    .reset_n       (axi_reset_n)
  );

  // Connect the register file and sequencer
  logic              core_in_reset;
  logic              command_valid;
  logic [3:0]        command_bits;
  logic              flags_clear_valid;
  logic [7:0]        flags_clear_mask;
  logic [6:0]        slot0_config;
  logic [6:0]        slot1_config;
  logic [7:0]        active_config;
  logic [3:0]        scale_config;
  logic [31:0]       pilot_config;
  logic [27:0]       status;
  logic [7:0]        core_flags;
  logic [8:0]        singular_count;
  logic [23:0]       discard_count;
  logic              config_locked;

  logic [1:0]        slot_enable;
  logic [2:0]        slot_line0;
  logic [2:0]        slot_line1;
  logic [7:0]        active_mask;
  logic [3:0]        scale;
  logic [31:0]       pilot;

  logic              load_restart;
  logic              load_enable;
  logic [10:0]       load_count;
  logic              load_idle;

  logic              acquire_start;
  logic              acquiring;
  logic [7:0]        line_complete;
  logic              discard_phase_event;
  logic              discard_tag_event;
  logic              discard_order_event;
  logic [LANES-1:0]  correlator_clearing;
  logic [LANES-1:0]  correlator_busy;

  logic              update_start;
  logic [LANES-1:0]  update_busy;
  logic [LANES-1:0]  singular_event;
  logic [LANES-1:0]  saturation_event;

  logic              unload_start;
  logic              unload_done;

  assign core_in_reset = !core_early_reset_n;

  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .axi_clk           (axi_clk),
    .reset_n           (axi_reset_n),
    .early_reset_n     (axi_early_reset_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .core_in_reset     (core_in_reset),
    .command_valid     (command_valid),
    .command_bits      (command_bits),
    .flags_clear_valid (flags_clear_valid),
    .flags_clear_mask  (flags_clear_mask),
    .slot0_config      (slot0_config),
    .slot1_config      (slot1_config),
    .active_config     (active_config),
    .scale_config      (scale_config),
    .pilot_config      (pilot_config),
    .status            (status),
    .core_flags        (core_flags),
    .singular_count    (singular_count),
    .discard_count     (discard_count),
    .config_locked     (config_locked)
  );

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .command_valid       (command_valid),
    .command_bits        (command_bits),
    .flags_clear_valid   (flags_clear_valid),
    .flags_clear_mask    (flags_clear_mask),
    .slot0_config        (slot0_config),
    .slot1_config        (slot1_config),
    .active_config       (active_config),
    .scale_config        (scale_config),
    .pilot_config        (pilot_config),
    .status              (status),
    .core_flags          (core_flags),
    .singular_count      (singular_count),
    .config_locked       (config_locked),
    .slot_enable         (slot_enable),
    .slot_line0          (slot_line0),
    .slot_line1          (slot_line1),
    .active_mask         (active_mask),
    .scale               (scale),
    .pilot               (pilot),
    .load_restart        (load_restart),
    .load_enable         (load_enable),
    .load_count          (load_count),
    .load_idle           (load_idle),
    .acquire_start       (acquire_start),
    .acquiring           (acquiring),
    .line_complete       (line_complete),
    .discard_phase_event (discard_phase_event),
    .discard_tag_event   (discard_tag_event),
    .discard_order_event (discard_order_event),
    .correlator_clearing (correlator_clearing),
    .correlator_busy     (correlator_busy),
    .update_start        (update_start),
    .update_busy         (update_busy),
    .singular_event      (singular_event),
    .saturation_event    (saturation_event),
    .unload_start        (unload_start),
    .unload_done         (unload_done)
  );

  // Take the error beats
  logic [LANES-1:0]            sample_valid;
  logic [LANES-1:0]            sample_ready;
  logic [2:0]                  sample_line;
  logic [3:0]                  sample_symbol;
  logic [LANES*GROUP_BITS-1:0] sample_group;
  logic [LANES*24-1:0]         sample_data;

  ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .early_reset_n       (core_early_reset_n),
    .err_valid           (err_valid),
    .err_ready           (err_ready),
    .err_data            (err_data),
    .err_line            (err_line),
    .err_group           (err_group),
    .err_symbol          (err_symbol),
    .acquire_start       (acquire_start),
    .acquiring           (acquiring),
    .active_mask         (active_mask),
    .line_complete       (line_complete),
    .discard_phase_event (discard_phase_event),
    .discard_tag_event   (discard_tag_event),
    .discard_order_event (discard_order_event),
    .discard_count       (discard_count),
    .sample_valid        (sample_valid),
    .sample_ready        (sample_ready),
    .sample_line         (sample_line),
    .sample_symbol       (sample_symbol),
    .sample_group        (sample_group),
    .sample_data         (sample_data)
  );

  // Move the coefficient columns
  logic [LANES-1:0]           load_valid;
  logic [LANES*ADDR_BITS-1:0] load_address;
  logic [LANES*256-1:0]       load_data;
  logic [LANES-1:0]           unload_valid;
  logic [LANES*ADDR_BITS-1:0] unload_address;
  logic [LANES*256-1:0]       unload_data;
  logic [LANES-1:0]           unload_data_valid;

  coefficient_in #(
    .LANES (LANES)
  ) u_coefficient_in (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .early_reset_n (core_early_reset_n),
    .test_mode     (test_mode),
    .coef_in_valid (coef_in_valid),
    .coef_in_ready (coef_in_ready),
    .coef_in_data  (coef_in_data),
    .load_restart  (load_restart),
    .load_enable   (load_enable),
    .load_count    (load_count),
    .load_idle     (load_idle),
    .load_valid    (load_valid),
    .load_address  (load_address),
    .load_data     (load_data)
  );

  coefficient_out #(
    .LANES (LANES)
  ) u_coefficient_out (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .early_reset_n     (core_early_reset_n),
    .test_mode         (test_mode),
    .coef_out_valid    (coef_out_valid),
    .coef_out_ready    (coef_out_ready),
    .coef_out_data     (coef_out_data),
    .unload_start      (unload_start),
    .unload_done       (unload_done),
    .unload_valid      (unload_valid),
    .unload_address    (unload_address),
    .unload_data       (unload_data),
    .unload_data_valid (unload_data_valid)
  );

  // Build the correlators and update lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic                 fetch_valid;
    logic [ADDR_BITS-1:0] fetch_address;
    logic [127:0]         fetch_data;
    logic                 fetch_data_valid;

    correlator #(
      .LANES (LANES)
    ) u_correlator (
      .clk              (clk),
      .reset_n          (core_reset_n),
      .test_mode        (test_mode),
      .acquire_start    (acquire_start),
      .clearing         (correlator_clearing[l]),
      .busy             (correlator_busy[l]),
      .slot_enable      (slot_enable),
      .slot_line0       (slot_line0),
      .slot_line1       (slot_line1),
      .pilot            (pilot),
      .sample_valid     (sample_valid[l]),
      .sample_ready     (sample_ready[l]),
      .sample_line      (sample_line),
      .sample_symbol    (sample_symbol),
      .sample_group     (sample_group[l*GROUP_BITS +: GROUP_BITS]),
      .sample_data      (sample_data[l*24 +: 24]),
      .fetch_valid      (fetch_valid),
      .fetch_address    (fetch_address),
      .fetch_data       (fetch_data),
      .fetch_data_valid (fetch_data_valid)
    );

    lane #(
      .LANES (LANES)
    ) u_lane (
      .clk               (clk),
      .reset_n           (core_reset_n),
      .test_mode         (test_mode),
      .update_start      (update_start),
      .update_busy       (update_busy[l]),
      .slot_enable       (slot_enable),
      .slot_line0        (slot_line0),
      .slot_line1        (slot_line1),
      .active_mask       (active_mask),
      .scale             (scale),
      .singular_event    (singular_event[l]),
      .saturation_event  (saturation_event[l]),
      .fetch_valid       (fetch_valid),
      .fetch_address     (fetch_address),
      .fetch_data        (fetch_data),
      .fetch_data_valid  (fetch_data_valid),
      .load_valid        (load_valid[l]),
      .load_address      (load_address[l*ADDR_BITS +: ADDR_BITS]),
      .load_data         (load_data[l*256 +: 256]),
      .unload_valid      (unload_valid[l]),
      .unload_address    (unload_address[l*ADDR_BITS +: ADDR_BITS]),
      .unload_data       (unload_data[l*256 +: 256]),
      .unload_data_valid (unload_data_valid[l])
    );
  end

endmodule
