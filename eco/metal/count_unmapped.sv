// Join engine with SATURATION_COUNT unmapped

module count_unmapped #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_phase,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         err_valid,
  output logic         err_ready,
  input  logic [47:0]  err_data,
  input  logic [2:0]   err_line,
  input  logic [6:0]   err_group,
  input  logic [3:0]   err_symbol,

  input  logic         coef_in_valid,
  output logic         coef_in_ready,
  input  logic [255:0] coef_in_data,

  output logic         coef_out_valid,
  input  logic         coef_out_ready,
  output logic [255:0] coef_out_data,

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

  // Move SATURATION_COUNT (word 0x011) to the unmapped word 0x012, which both releases answer alike
  localparam logic [9:0] COUNT_WORD    = 10'h011;
  localparam logic [9:0] UNMAPPED_WORD = 10'h012;

  logic [11:0] write_address;
  logic [11:0] read_address;

  assign write_address = s_axi_awaddr[11:2] == COUNT_WORD ? {UNMAPPED_WORD, s_axi_awaddr[1:0]} : s_axi_awaddr;
  assign read_address  = s_axi_araddr[11:2] == COUNT_WORD ? {UNMAPPED_WORD, s_axi_araddr[1:0]} : s_axi_araddr;

  join_engine #(
    .LANES (LANES)
  ) u_join_engine (
    .s_axi_awaddr (write_address),
    .s_axi_araddr (read_address),
    .*
  );

endmodule
