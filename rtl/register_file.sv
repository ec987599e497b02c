// AXI4-Lite register file

module register_file #(
  parameter int LANES = 4
) (
  input  logic        axi_clk,
  input  logic        reset_n,
  input  logic        early_reset_n,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Core domain
  input  logic        core_in_reset,
  output logic        command_valid,
  output logic [3:0]  command_bits,
  output logic        flags_clear_valid,
  output logic [7:0]  flags_clear_mask,
  output logic [6:0]  slot0_config,
  output logic [6:0]  slot1_config,
  output logic [7:0]  active_config,
  output logic [3:0]  scale_config,
  output logic [31:0] pilot_config,
  input  logic [27:0] status,
  input  logic [7:0]  core_flags,
  input  logic [8:0]  singular_count,
  input  logic [23:0] discard_count,
  input  logic        config_locked
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Name the word addresses
  localparam logic [9:0] ID_WORD             = 10'h000;
  localparam logic [9:0] CONTROL_WORD        = 10'h001;
  localparam logic [9:0] STATUS_WORD         = 10'h002;
  localparam logic [9:0] FLAGS_WORD          = 10'h003;
  localparam logic [9:0] SLOT0_WORD          = 10'h004;
  localparam logic [9:0] SLOT1_WORD          = 10'h005;
  localparam logic [9:0] ACTIVE_WORD         = 10'h006;
  localparam logic [9:0] SCALE_WORD          = 10'h007;
  localparam logic [9:0] PILOT_WORD          = 10'h008;
  localparam logic [9:0] DISCARD_COUNT_WORD  = 10'h00C;
  localparam logic [9:0] SINGULAR_COUNT_WORD = 10'h00D;

  localparam logic [31:0] ID_VALUE = {16'h4A45, 8'h01, 8'(LANES)};

  // Register the port inputs
  // The master holds address and data with its valid, so the copies taken every cycle are what the handshake accepts.
  logic        write_address_valid;
  logic        write_data_valid;
  logic        read_address_valid;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_address_valid <= 1'b0;
      write_data_valid    <= 1'b0;
      read_address_valid  <= 1'b0;
    end else begin
      write_address_valid <= s_axi_awvalid;
      write_data_valid    <= s_axi_wvalid;
      read_address_valid  <= s_axi_arvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    write_word   <= s_axi_awaddr[11:2];
    write_data   <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
    read_word    <= s_axi_araddr[11:2];
  end

  // Ignore the byte offset and the bits that the core leaves empty
  logic unused_inputs;

  assign unused_inputs = &{1'b0, s_axi_awaddr[1:0], s_axi_araddr[1:0], status[7], core_flags[2]};

  // Raise the write handshake
  // A registered valid is one cycle old, so it is trusted only while no response is pending, and a response lasts at least one cycle.
  // A transfer is taken at the edge that ends the ready cycle, because AXI makes the master hold its valids.
  // Drop the handshake and crossing flops from early_reset_n, one AXI edge before the rest of the domain.
  logic write_ready;
  logic write_taken;

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
    end else if (!early_reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_address_valid && write_data_valid && !write_ready && !s_axi_bvalid;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign write_taken   = write_ready;

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (!early_reset_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_taken) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Decode the write
  logic locked;
  logic config_write;
  logic control_write;
  logic flags_write;
  logic [1:0] write_response;

  assign locked        = config_locked && !core_in_reset;
  assign control_write = write_taken && write_word == CONTROL_WORD;
  assign flags_write   = write_taken && write_word == FLAGS_WORD;
  assign config_write  = write_taken && write_word >= SLOT0_WORD && write_word <= PILOT_WORD;

  always_comb begin
    case (write_word)
      CONTROL_WORD: write_response = core_in_reset ? SLVERR : OKAY;
      FLAGS_WORD:   write_response = OKAY;
      SLOT0_WORD:   write_response = OKAY;
      SLOT1_WORD:   write_response = OKAY;
      ACTIVE_WORD:  write_response = OKAY;
      SCALE_WORD:   write_response = OKAY;
      PILOT_WORD:   write_response = OKAY;
      default:      write_response = SLVERR;
    endcase
  end

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_bresp <= OKAY;
    end else if (write_taken) begin
      s_axi_bresp <= write_response;
    end
  end

  // Issue commands and flag clears
  // Each pulse lasts one AXI cycle, which is two core cycles, and the sequencer takes its rising edge.
  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      command_valid     <= 1'b0;
      flags_clear_valid <= 1'b0;
    end else if (!early_reset_n) begin
      command_valid     <= 1'b0;
      flags_clear_valid <= 1'b0;
    end else begin
      command_valid     <= control_write && write_strobe[0] && !core_in_reset;
      flags_clear_valid <= flags_write && write_strobe[0];
    end
  end

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      command_bits     <= 4'd0;
      flags_clear_mask <= 8'd0;
    end else begin
      if (control_write && write_strobe[0] && !core_in_reset) begin
        command_bits <= write_data[3:0];
      end
      if (flags_write && write_strobe[0]) begin
        flags_clear_mask <= write_data[7:0];
      end
    end
  end

  // Keep CONFIG_LOCKED
  logic config_locked_flag;
  logic config_locked_set;
  logic config_locked_clear;

  assign config_locked_set   = config_write && locked;
  assign config_locked_clear = flags_write && write_strobe[0] && write_data[2];

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      config_locked_flag <= 1'b0;
    end else begin
      config_locked_flag <= (config_locked_flag && !config_locked_clear) || config_locked_set;
    end
  end

  // Write the configuration
  logic        slot0_enable;
  logic [2:0]  slot0_line;
  logic        slot1_enable;
  logic [2:0]  slot1_line;
  logic [7:0]  active;
  logic [3:0]  scale;
  logic [31:0] pilot;
  logic        config_open;

  assign config_open = write_taken && !locked;

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      slot0_enable <= 1'b0;
      slot0_line   <= 3'd0;
      slot1_enable <= 1'b0;
      slot1_line   <= 3'd0;
      active       <= 8'd0;
      scale        <= 4'd0;
      pilot        <= 32'd0;
    end else if (config_open) begin
      case (write_word)
        SLOT0_WORD: begin
          if (write_strobe[0]) begin
            slot0_enable <= write_data[0];
            slot0_line   <= write_data[6:4];
          end
        end
        SLOT1_WORD: begin
          if (write_strobe[0]) begin
            slot1_enable <= write_data[0];
            slot1_line   <= write_data[6:4];
          end
        end
        ACTIVE_WORD: begin
          if (write_strobe[0]) begin
            active <= write_data[7:0];
          end
        end
        SCALE_WORD: begin
          if (write_strobe[0]) begin
            scale <= write_data[3:0];
          end
        end
        PILOT_WORD: begin
          for (int b = 0; b < 4; b++) begin
            if (write_strobe[b]) begin
              pilot[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign slot0_config  = {slot0_line, 3'b000, slot0_enable};
  assign slot1_config  = {slot1_line, 3'b000, slot1_enable};
  assign active_config = active;
  assign scale_config  = scale;
  assign pilot_config  = pilot;

  // Raise the read handshake
  logic read_ready;
  logic read_taken;

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
    end else if (!early_reset_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_address_valid && !read_ready && !s_axi_rvalid;
    end
  end

  assign s_axi_arready = read_ready;
  assign read_taken    = read_ready;

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (!early_reset_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_taken) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // Select the read data
  // Core values read as their reset values while the core is in reset, because the core clears them only two cycles later.
  logic [31:0] read_value;
  logic [1:0]  read_response;
  logic [31:0] status_value;
  logic [4:0]  core_flags_high;
  logic [1:0]  core_flags_low;

  assign status_value    = core_in_reset ? 32'h0000_0080 : {4'd0, status[27:8], 1'b0, status[6:0]};
  assign core_flags_high = core_in_reset ? 5'd0 : core_flags[7:3];
  assign core_flags_low  = core_in_reset ? 2'd0 : core_flags[1:0];

  always_comb begin
    read_value    = 32'd0;
    read_response = OKAY;
    case (read_word)
      ID_WORD:             read_value = ID_VALUE;
      CONTROL_WORD:        read_value = 32'd0;
      STATUS_WORD:         read_value = status_value;
      FLAGS_WORD:          read_value = {24'd0, core_flags_high, config_locked_flag, core_flags_low};
      SLOT0_WORD:          read_value = {25'd0, slot0_config};
      SLOT1_WORD:          read_value = {25'd0, slot1_config};
      ACTIVE_WORD:         read_value = {24'd0, active};
      SCALE_WORD:          read_value = {28'd0, scale};
      PILOT_WORD:          read_value = pilot;
      DISCARD_COUNT_WORD:  read_value = core_in_reset ? 32'd0 : {8'd0, discard_count};
      SINGULAR_COUNT_WORD: read_value = core_in_reset ? 32'd0 : {23'd0, singular_count};
      default:             read_response = SLVERR;
    endcase
  end

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= OKAY;
    end else if (read_taken) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_response;
    end
  end

endmodule
