// Pilot correlator

module correlator #(
  parameter int LANES      = 4,
  parameter int GROUP_BITS = $clog2(128 / LANES),
  parameter int ADDR_BITS  = GROUP_BITS + 3
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,

  // Sequencer
  input  logic                  acquire_start,
  output logic                  clearing,
  output logic                  busy,
  input  logic [1:0]            slot_enable,
  input  logic [2:0]            slot_line0,
  input  logic [2:0]            slot_line1,
  input  logic [31:0]           pilot,

  // Samples from ingest
  input  logic                  sample_valid,
  output logic                  sample_ready,
  input  logic [2:0]            sample_line,
  input  logic [3:0]            sample_symbol,
  input  logic [GROUP_BITS-1:0] sample_group,
  input  logic [23:0]           sample_data,

  // Vector fetch from the lane
  input  logic                  fetch_valid,
  input  logic [ADDR_BITS-1:0]  fetch_address,
  output logic [127:0]          fetch_data,
  output logic                  fetch_data_valid
);

  localparam int BANKS = 4 / LANES;

  // Return the pilot chip of a line on a symbol, 1 standing for -1
  function automatic logic chip(input logic [31:0] pilots, input logic [2:0] line, input logic [3:0] symbol);
    return ^(pilots[4*line +: 4] & symbol);
  endfunction

  // Gate the clock while idle
  logic gated_clk;
  logic gate_enable;
  logic rmw_active;
  logic fetch_stage1;
  logic fetch_stage2;

  assign gate_enable = sample_valid || acquire_start || clearing || rmw_active
                    || fetch_valid || fetch_stage1 || fetch_stage2 || fetch_data_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Match the sample line to the joiner slots
  logic sample_accept;
  logic joiner0;
  logic joiner1;

  assign sample_accept = sample_valid && sample_ready && !acquire_start;
  assign joiner0 = slot_enable[0] && sample_line == slot_line0;
  assign joiner1 = slot_enable[1] && sample_line == slot_line1;

  // Hold the sample
  logic [2:0]            line;
  logic [3:0]            symbol;
  logic [GROUP_BITS-1:0] group;
  logic [11:0]           error_real;
  logic [11:0]           error_imag;

  always_ff @(posedge gated_clk) begin
    if (sample_accept) begin
      line       <= sample_line;
      symbol     <= sample_symbol;
      group      <= sample_group;
      error_real <= sample_data[11:0];
      error_imag <= sample_data[23:12];
    end
  end

  // Step through the words of one sample: C, then R of slot 0 (two words), then R of slot 1
  logic [4:0]           words_left;
  logic [4:0]           word_select;
  logic [4:0]           words_after;
  logic [1:0]           phase;
  logic [2:0]           word_offset;
  logic [ADDR_BITS-1:0] rmw_address;
  logic [7:0]           clear_address;

  assign word_select = words_left & (~words_left + 5'd1);
  assign words_after = words_left & ~word_select;

  always_comb begin
    word_offset = 3'b111;
    if (word_select[0])
      word_offset = {1'b0, line[2:1]};
    else if (word_select[1])
      word_offset = 3'b100;
    else if (word_select[2])
      word_offset = 3'b101;
    else if (word_select[3])
      word_offset = 3'b110;
  end

  assign rmw_address = {group, word_offset};

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_ready  <= 1'b1;
      rmw_active    <= 1'b0;
      words_left    <= '0;
      phase         <= '0;
      clearing      <= 1'b0;
      clear_address <= '0;
    end else if (acquire_start) begin
      sample_ready  <= 1'b0;
      rmw_active    <= 1'b0;
      words_left    <= '0;
      phase         <= '0;
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (&clear_address) begin
        clearing     <= 1'b0;
        sample_ready <= 1'b1;
      end
    end else if (sample_accept) begin
      words_left   <= {joiner1, joiner1, joiner0, joiner0, |slot_enable};
      rmw_active   <= |slot_enable;
      sample_ready <= ~|slot_enable;
      phase        <= '0;
    end else if (rmw_active) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        words_left <= words_after;
        if (words_after == '0) begin
          rmw_active   <= 1'b0;
          sample_ready <= 1'b1;
        end
      end
    end
  end

  // Decide the sign of every entry of the word while it is being read
  logic [3:0] entry_enable;
  logic [3:0] entry_negate;
  logic [3:0] next_enable;
  logic [3:0] next_negate;

  always_comb begin
    next_enable = '0;
    next_negate = '0;
    if (word_select[0]) begin
      next_enable[2*line[0]]     = slot_enable[0];
      next_enable[2*line[0] + 1] = slot_enable[1];
      next_negate[2*line[0]]     = chip(pilot, slot_line0, symbol);
      next_negate[2*line[0] + 1] = chip(pilot, slot_line1, symbol);
    end else begin
      next_enable = 4'b1111;
      for (int entry = 0; entry < 4; entry++) begin
        next_negate[entry] = chip(pilot, {word_offset[0], 2'(entry)}, symbol);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_enable <= '0;
      entry_negate <= '0;
    end else if (rmw_active && phase == 2'd1) begin
      entry_enable <= next_enable;
      entry_negate <= next_negate;
    end else begin
      entry_enable <= '0;
      entry_negate <= '0;
    end
  end

  // Track fetches through the pipeline
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_stage1     <= 1'b0;
      fetch_stage2     <= 1'b0;
      fetch_data_valid <= 1'b0;
    end else begin
      fetch_stage1     <= fetch_valid;
      fetch_stage2     <= fetch_stage1;
      fetch_data_valid <= fetch_stage2;
    end
  end

  // Select the macro access
  logic                 access;
  logic                 write;
  logic [ADDR_BITS-1:0] access_address;
  logic [127:0]         write_word;

  always_comb begin
    access         = 1'b0;
    write          = 1'b0;
    access_address = fetch_address;
    if (clearing) begin
      access         = 1'b1;
      write          = 1'b1;
      access_address = ADDR_BITS'(clear_address);
    end else if (rmw_active && (phase == 2'd0 || phase == 2'd3)) begin
      access         = 1'b1;
      write          = phase == 2'd3;
      access_address = rmw_address;
    end else if (fetch_valid) begin
      access = 1'b1;
    end
  end

  // Build the correlation macros, two side by side in each bank
  logic [BANKS*128-1:0] capture;
  logic [BANKS*128-1:0] read_word;
  logic [BANKS-1:0]     bank_enable;
  logic [127:0]         captured_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    if (BANKS == 1) begin : g_single
      assign bank_enable[bank] = access;
    end else begin : g_split
      assign bank_enable[bank] = access && (clearing || access_address[ADDR_BITS-1] == 1'(bank));
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_256x64 u_sram (
        .clk          (gated_clk),
        .chip_enable  (bank_enable[bank]),
        .write_enable (write),
        .address      (access_address[7:0]),
        .write_data   (write_word[64*half +: 64]),
        .read_data    (read_word[128*bank + 64*half +: 64])
      );
    end
  end

  // Capture the macro outputs on every edge, because they hold until the next read
  always_ff @(posedge gated_clk) begin
    capture <= read_word;
  end

  if (BANKS == 1) begin : g_one_bank
    assign captured_word = capture;
  end else begin : g_two_banks
    // Select the bank that was read two cycles earlier
    logic bank_stage1;
    logic bank_stage2;

    always_ff @(posedge gated_clk or negedge reset_n) begin
      if (!reset_n) begin
        bank_stage1 <= 1'b0;
        bank_stage2 <= 1'b0;
      end else begin
        bank_stage1 <= access_address[ADDR_BITS-1];
        bank_stage2 <= bank_stage1;
      end
    end

    assign captured_word = capture[128*bank_stage2 +: 128];
  end

  // Add the signed error to every enabled entry, or pass the word for a fetch
  logic [15:0]  real_term;
  logic [15:0]  imag_term;
  logic [127:0] sum_word;

  assign real_term = {{4{error_real[11]}}, error_real};
  assign imag_term = {{4{error_imag[11]}}, error_imag};

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      sum_word[32*entry +: 16] = captured_word[32*entry +: 16]
                               + ((real_term ^ {16{entry_negate[entry]}}) & {16{entry_enable[entry]}})
                               + 16'(entry_enable[entry] && entry_negate[entry]);
      sum_word[32*entry + 16 +: 16] = captured_word[32*entry + 16 +: 16]
                                    + ((imag_term ^ {16{entry_negate[entry]}}) & {16{entry_enable[entry]}})
                                    + 16'(entry_enable[entry] && entry_negate[entry]);
    end
  end

  // Register the sums for the write-back and the fetch port
  logic [127:0] sum;

  always_ff @(posedge gated_clk) begin
    sum <= sum_word;
  end

  assign write_word = clearing ? '0 : sum;
  assign fetch_data = sum;

  // Report work in hand, including a sample that waits at the input
  assign busy = sample_valid || rmw_active || clearing;

  // Check that fetches never meet samples or the clear
  fetch_alone: assert property (@(posedge clk) disable iff (!reset_n) fetch_valid |-> !(clearing || rmw_active || sample_valid));

endmodule
