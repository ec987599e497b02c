// Register file with SATURATION_COUNT unmapped

module register_file_unmapped #(
  parameter int LANES = 2
) (
  input  logic        axi_clk,
  input  logic        reset_n,
  input  logic        early_reset_n,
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
  input  logic [9:0]  saturation_count,
  input  logic [23:0] discard_count,
  input  logic        config_locked
);

  // Move word 0x011 to the unmapped word 0x012, which both releases answer alike
  localparam logic [9:0] COUNT_WORD    = 10'h011;
  localparam logic [9:0] UNMAPPED_WORD = 10'h012;

  logic [11:0] write_address;
  logic [11:0] read_address;

  assign write_address = s_axi_awaddr[11:2] == COUNT_WORD ? {UNMAPPED_WORD, s_axi_awaddr[1:0]} : s_axi_awaddr;
  assign read_address  = s_axi_araddr[11:2] == COUNT_WORD ? {UNMAPPED_WORD, s_axi_araddr[1:0]} : s_axi_araddr;

  // Connect the count's input by name, since release 2.0's register file has none
  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .s_axi_awaddr     (write_address),
    .s_axi_araddr     (read_address),
    .*
  );

endmodule
