// Command table SRAM

module opn_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata,
  input  logic        hold,
  input  logic        scan_en
);

  logic enable;
  logic sram_clk;

  // Keep the macro still in reset and test mode
  assign enable = ce & ~hold;

  // Stop the clock of an idle bank
  opn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram7_256x34 u_ram (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
