// SRAM input monitor for the four-state testbench

module xprop_sram_watch (
  input wire       clk,
  input wire       ce_in,
  input wire       we_in,
  input wire [7:0] addr_in
);

  // Flag what the behavioural model would hide, because it takes an unknown
  // chip enable or write enable as low.
  always @(clk) begin
    if (xprop_tb.checking && $isunknown(clk)) begin
      xprop_tb.sram_fault($sformatf("%m: clock unknown"));
    end else if (xprop_tb.checking && clk === 1'b1) begin
      if ($isunknown(ce_in)) begin
        xprop_tb.sram_fault($sformatf("%m: chip enable unknown at a clock edge"));
      end else if (ce_in && $isunknown({we_in, addr_in})) begin
        xprop_tb.sram_fault($sformatf("%m: write enable or address unknown, we %b addr %b",
                                      we_in, addr_in));
      end
    end
  end

endmodule
