// Join sequencer

module sequencer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset_n,

  // Register file, in the AXI clock domain
  input  logic             command_valid,
  input  logic [3:0]       command_bits,
  input  logic             flags_clear_valid,
  input  logic [7:0]       flags_clear_mask,
  input  logic [6:0]       slot0_config,
  input  logic [6:0]       slot1_config,
  input  logic [7:0]       active_config,
  input  logic [3:0]       scale_config,
  input  logic [31:0]      pilot_config,
  output logic [27:0]      status,
  output logic [7:0]       core_flags,
  output logic [8:0]       singular_count,
  output logic             config_locked,

  // Latched configuration
  output logic [1:0]       slot_enable,
  output logic [2:0]       slot_line0,
  output logic [2:0]       slot_line1,
  output logic [7:0]       active_mask,
  output logic [3:0]       scale,
  output logic [31:0]      pilot,

  // Coefficient-in
  output logic             load_restart,
  output logic             load_enable,
  input  logic [10:0]      load_count,
  input  logic             load_idle,

  // Ingest and correlators
  output logic             acquire_start,
  output logic             acquiring,
  input  logic [7:0]       line_complete,
  input  logic             discard_phase_event,
  input  logic             discard_tag_event,
  input  logic             discard_order_event,
  input  logic [LANES-1:0] correlator_clearing,
  input  logic [LANES-1:0] correlator_busy,

  // Lanes
  output logic             update_start,
  input  logic [LANES-1:0] update_busy,
  input  logic [LANES-1:0] singular_event,
  input  logic [LANES-1:0] saturation_event,

  // Coefficient-out
  output logic             unload_start,
  input  logic             unload_done
);

  logic loaded;
  logic acquired;
  logic updating;
  logic unloading;
  logic done;
  logic load_finished;
  logic acquire_finished;
  logic update_finished;
  logic unload_finished;

  // Detect request edges
  // Both edge flops reset to 1, so that a pulse already high when the core leaves reset is not taken.
  logic command_seen;
  logic flags_clear_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_seen     <= 1'b1;
      flags_clear_seen <= 1'b1;
    end else begin
      command_seen     <= command_valid;
      flags_clear_seen <= flags_clear_valid;
    end
  end

  logic command_taken;
  logic flags_clear_taken;

  assign command_taken     = command_valid && !command_seen;
  assign flags_clear_taken = flags_clear_valid && !flags_clear_seen;

  // Decode commands
  logic abort_request;
  logic load_request;
  logic acquire_request;
  logic start_request;
  logic multiple_request;

  assign abort_request    = command_taken && command_bits[3];
  assign load_request     = command_taken && !command_bits[3] && command_bits[2:0] == 3'b001;
  assign acquire_request  = command_taken && !command_bits[3] && command_bits[2:0] == 3'b010;
  assign start_request    = command_taken && !command_bits[3] && command_bits[2:0] == 3'b100;
  assign multiple_request = command_taken && !command_bits[3]
                            && (command_bits[0] && command_bits[1]
                                || command_bits[0] && command_bits[2]
                                || command_bits[1] && command_bits[2]);

  // Check the configuration
  logic       slot0_enable;
  logic       slot1_enable;
  logic [2:0] slot0_line;
  logic [2:0] slot1_line;
  logic       config_legal;

  assign slot0_enable = slot0_config[0];
  assign slot1_enable = slot1_config[0];
  assign slot0_line   = slot0_config[6:4];
  assign slot1_line   = slot1_config[6:4];

  // Ignore the reserved slot bits and the register file's own flag
  logic unused_inputs;

  assign unused_inputs = &{1'b0, slot0_config[3:1], slot1_config[3:1], flags_clear_mask[2]};

  assign config_legal = (slot0_enable || slot1_enable)
                        && (!slot0_enable || active_config[slot0_line])
                        && (!slot1_enable || active_config[slot1_line])
                        && !(slot0_enable && slot1_enable && slot0_line == slot1_line);

  // Accept or refuse commands
  logic joining;
  logic abort_accepted;
  logic load_accepted;
  logic acquire_accepted;
  logic start_accepted;
  logic command_error;
  logic start_error;

  assign joining = updating || unloading;

  assign abort_accepted   = abort_request && !joining;
  assign load_accepted    = load_request && !joining;
  assign acquire_accepted = acquire_request && !joining && !acquiring && !acquired && config_legal;
  assign start_accepted   = start_request && !joining && loaded && acquired;

  assign command_error = multiple_request
                         || abort_request && !abort_accepted
                         || load_request && !load_accepted
                         || acquire_request && !acquire_accepted;
  assign start_error   = start_request && !start_accepted;

  // Delay the start pulses
  // Completion is judged only from the second cycle after each start pulse, so that a unit has a cycle to clear a stale count or raise its busy.
  logic load_restart_delayed;
  logic acquire_start_delayed;
  logic update_start_delayed;
  logic unload_start_delayed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_restart          <= 1'b0;
      acquire_start         <= 1'b0;
      update_start          <= 1'b0;
      unload_start          <= 1'b0;
      load_restart_delayed  <= 1'b0;
      acquire_start_delayed <= 1'b0;
      update_start_delayed  <= 1'b0;
      unload_start_delayed  <= 1'b0;
    end else begin
      load_restart          <= load_accepted;
      acquire_start         <= acquire_accepted;
      update_start          <= start_accepted;
      unload_start          <= update_finished;
      load_restart_delayed  <= load_restart;
      acquire_start_delayed <= acquire_start;
      update_start_delayed  <= update_start;
      unload_start_delayed  <= unload_start;
    end
  end

  // Judge completion
  assign load_finished    = load_enable && !load_restart && !load_restart_delayed
                            && load_count == 11'd1024 && load_idle;
  assign acquire_finished = acquiring && !acquire_start && !acquire_start_delayed
                            && (active_mask & ~line_complete) == 8'd0
                            && correlator_clearing == '0 && correlator_busy == '0;
  assign update_finished  = updating && !update_start && !update_start_delayed && update_busy == '0;
  assign unload_finished  = unloading && !unload_start && !unload_start_delayed && unload_done;

  // Step the load
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_enable <= 1'b0;
      loaded      <= 1'b0;
    end else if (abort_accepted) begin
      load_enable <= 1'b0;
    end else if (load_accepted) begin
      load_enable <= 1'b1;
      loaded      <= 1'b0;
    end else if (load_finished) begin
      load_enable <= 1'b0;
      loaded      <= 1'b1;
    end
  end

  // Step the acquisition
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acquiring <= 1'b0;
      acquired  <= 1'b0;
    end else if (abort_accepted || unload_finished) begin
      acquiring <= 1'b0;
      acquired  <= 1'b0;
    end else if (acquire_accepted) begin
      acquiring <= 1'b1;
    end else if (acquire_finished) begin
      acquiring <= 1'b0;
      acquired  <= 1'b1;
    end
  end

  // Step the update and unload
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      updating  <= 1'b0;
      unloading <= 1'b0;
      done      <= 1'b0;
    end else if (start_accepted) begin
      updating <= 1'b1;
      done     <= 1'b0;
    end else if (acquire_accepted) begin
      done <= 1'b0;
    end else if (update_finished) begin
      updating  <= 1'b0;
      unloading <= 1'b1;
    end else if (unload_finished) begin
      unloading <= 1'b0;
      done      <= 1'b1;
    end
  end

  // Latch and lock the configuration
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_enable <= 2'b00;
      slot_line0  <= 3'd0;
      slot_line1  <= 3'd0;
      active_mask <= 8'd0;
      scale       <= 4'd0;
      pilot       <= 32'd0;
    end else if (acquire_accepted) begin
      slot_enable <= {slot1_enable, slot0_enable};
      slot_line0  <= slot0_line;
      slot_line1  <= slot1_line;
      active_mask <= active_config;
      scale       <= scale_config;
      pilot       <= pilot_config;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_locked <= 1'b0;
    end else if (acquire_accepted) begin
      config_locked <= 1'b1;
    end else if (abort_accepted || unload_finished) begin
      config_locked <= 1'b0;
    end
  end

  // Count singular updates
  logic [2:0] singular_events;
  logic [9:0] singular_sum;

  always_comb begin
    singular_events = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      singular_events = singular_events + 3'(singular_event[l]);
    end
  end

  assign singular_sum = {1'b0, singular_count} + 10'(singular_events);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      singular_count <= 9'd0;
    end else if (start_accepted) begin
      singular_count <= 9'd0;
    end else if (singular_sum[9]) begin
      singular_count <= 9'd511;
    end else begin
      singular_count <= singular_sum[8:0];
    end
  end

  // Keep the sticky flags
  // Bit 2 (CONFIG_LOCKED) belongs to the register file, so it has no flop here.
  logic [6:0] flag_set;
  logic [6:0] flag_clear;
  logic [6:0] flags;

  assign flag_set = {discard_order_event,
                     discard_tag_event,
                     discard_phase_event,
                     |saturation_event,
                     |singular_event,
                     command_error,
                     start_error};

  assign flag_clear = flags_clear_taken ? {flags_clear_mask[7:3], flags_clear_mask[1:0]} : 7'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flags <= 7'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  assign core_flags = {flags[6:2], 1'b0, flags[1:0]};

  // Assemble STATUS
  // Bit 7 (CORE_RESET) is added by the register file.
  assign status = {config_locked,
                   load_count,
                   line_complete,
                   1'b0,
                   done,
                   unloading,
                   updating,
                   acquired,
                   acquiring,
                   loaded,
                   load_enable};

endmodule
