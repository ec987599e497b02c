// Error ingest

module ingest #(
  parameter int LANES      = 4,
  parameter int GROUP_BITS = $clog2(128 / LANES)
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       early_reset_n,

  // Error port
  input  logic                       err_valid,
  output logic                       err_ready,
  input  logic [47:0]                err_data,
  input  logic [2:0]                 err_line,
  input  logic [6:0]                 err_group,
  input  logic [3:0]                 err_symbol,

  // Sequencer
  input  logic                       acquire_start,
  input  logic                       acquiring,
  input  logic [7:0]                 active_mask,
  output logic [7:0]                 line_complete,
  output logic                       discard_phase_event,
  output logic                       discard_tag_event,
  output logic                       discard_order_event,
  output logic [23:0]                discard_count,

  // Correlators, one sample each
  output logic [LANES-1:0]           sample_valid,
  input  logic [LANES-1:0]           sample_ready,
  output logic [2:0]                 sample_line,
  output logic [3:0]                 sample_symbol,
  output logic [LANES*GROUP_BITS-1:0] sample_group,
  output logic [LANES*24-1:0]        sample_data
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int BEAT_BITS = 62;

  typedef logic [BEAT_BITS-1:0] beat_t;

  // Clamp -2048 to -2047
  function automatic logic [11:0] clamp(input logic [11:0] value);
    if (value == 12'h800)
      return 12'h801;
    return value;
  endfunction

  // Buffer the port in a skid register
  logic  head_valid;
  logic  spare_valid;
  beat_t head_beat;
  beat_t spare_beat;
  logic  head_pop;
  logic  accept;
  logic  clear_wait;
  logic  clear_wait_next;
  logic  spare_valid_next;

  assign accept = err_valid && err_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (spare_valid) begin
        if (head_pop)
          spare_valid <= 1'b0;
      end else if (accept && head_valid && !head_pop) begin
        spare_valid <= 1'b1;
      end
      if (head_pop)
        head_valid <= spare_valid || accept;
      else if (accept)
        head_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && spare_valid)
      head_beat <= spare_beat;
    else if (accept && (!head_valid || head_pop))
      head_beat <= {err_symbol, err_group, err_line, err_data};
    if (accept && head_valid && !head_pop)
      spare_beat <= {err_symbol, err_group, err_line, err_data};
  end

  // Hold the port closed from ACQUIRE until the correlators have cleared
  // their memories. Every correlator drops sample_ready in the cycle after
  // acquire_start and raises it again when its clear is done.
  assign clear_wait_next = acquire_start || (clear_wait && !(&sample_ready));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      clear_wait <= 1'b0;
    else
      clear_wait <= clear_wait_next;
  end

  // Drive err_ready from its own flop
  assign spare_valid_next = spare_valid ? !head_pop : (accept && head_valid && !head_pop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      err_ready <= 1'b0;
    else
      err_ready <= early_reset_n && !spare_valid_next && !clear_wait_next;
  end

  // Unpack the head beat
  logic [47:0] beat_data;
  logic [2:0]  beat_line;
  logic [6:0]  beat_group;
  logic [3:0]  beat_symbol;

  assign {beat_symbol, beat_group, beat_line, beat_data} = head_beat;

  // Classify the head beat
  logic [9:0] expected [8];
  logic       phase_miss;
  logic       tag_miss;
  logic       order_miss;
  logic       accumulate;
  logic       samples_free;

  assign phase_miss = !acquiring;
  assign tag_miss   = !active_mask[beat_line] || beat_group[0];
  assign order_miss = line_complete[beat_line] || ({beat_symbol, beat_group[6:1]} != expected[beat_line]);
  assign accumulate = !phase_miss && !tag_miss && !order_miss;

  always_comb begin
    samples_free = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sample_valid[lane] && !sample_ready[lane])
        samples_free = 1'b0;
    end
  end

  // Leave the head in place during acquire_start, so that it is classified against the cleared order counters
  assign head_pop = head_valid && !acquire_start && (!accumulate || samples_free);

  // Advance the line order counters
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_complete <= '0;
      for (int line = 0; line < 8; line++)
        expected[line] <= '0;
    end else if (acquire_start) begin
      line_complete <= '0;
      for (int line = 0; line < 8; line++)
        expected[line] <= '0;
    end else if (head_pop && accumulate) begin
      expected[beat_line] <= expected[beat_line] + 10'd1;
      if (&expected[beat_line])
        line_complete[beat_line] <= 1'b1;
    end
  end

  // Count the discards
  logic discard_phase;
  logic discard_tag;
  logic discard_order;

  assign discard_phase = head_pop && phase_miss;
  assign discard_tag   = head_pop && !phase_miss && tag_miss;
  assign discard_order = head_pop && !phase_miss && !tag_miss && order_miss;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      discard_phase_event <= 1'b0;
      discard_tag_event   <= 1'b0;
      discard_order_event <= 1'b0;
      discard_count       <= '0;
    end else begin
      discard_phase_event <= discard_phase;
      discard_tag_event   <= discard_tag;
      discard_order_event <= discard_order;
      if (acquire_start) begin
        discard_count <= '0;
      end else begin
        if (discard_phase && discard_count[7:0] != 8'hff)
          discard_count[7:0] <= discard_count[7:0] + 8'd1;
        if (discard_tag && discard_count[15:8] != 8'hff)
          discard_count[15:8] <= discard_count[15:8] + 8'd1;
        if (discard_order && discard_count[23:16] != 8'hff)
          discard_count[23:16] <= discard_count[23:16] + 8'd1;
      end
    end
  end

  // Split the beat into its two samples
  logic [LANE_BITS-1:0]  first_lane;
  logic [GROUP_BITS-1:0] local_group;
  logic [23:0]           first_sample;
  logic [23:0]           second_sample;
  logic                  load_samples;

  assign first_lane    = beat_group[LANE_BITS-1:0];
  assign local_group   = beat_group[6:LANE_BITS];
  assign first_sample  = {clamp(beat_data[23:12]), clamp(beat_data[11:0])};
  assign second_sample = {clamp(beat_data[47:36]), clamp(beat_data[35:24])};
  assign load_samples  = head_pop && accumulate;

  // Offer each sample to its lane, and drop whatever is left at acquire_start
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (acquire_start)
          sample_valid[lane] <= 1'b0;
        else if (load_samples && (lane == int'(first_lane) || lane == int'(first_lane) + 1))
          sample_valid[lane] <= 1'b1;
        else if (sample_ready[lane])
          sample_valid[lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_line   <= '0;
      sample_symbol <= '0;
      sample_group  <= '0;
    end else if (load_samples) begin
      sample_line   <= beat_line;
      sample_symbol <= beat_symbol;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == int'(first_lane) || lane == int'(first_lane) + 1)
          sample_group[lane*GROUP_BITS +: GROUP_BITS] <= local_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_samples) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == int'(first_lane))
          sample_data[lane*24 +: 24] <= first_sample;
        if (lane == int'(first_lane) + 1)
          sample_data[lane*24 +: 24] <= second_sample;
      end
    end
  end

endmodule
