// SRAM enable monitor for the scan testbench

module scan_sram_watch (
  input wire clk,
  input wire ce_in,
  input wire we_in
);

  always @(posedge clk) begin
    if (scan_tb.watching && ce_in !== 1'b0) begin
      scan_tb.sram_enables++;
      if (we_in !== 1'b0) begin
        scan_tb.sram_writes++;
      end
    end
  end

endmodule
