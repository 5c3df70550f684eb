// SRAM macro behavioural model

// Clock edges with chip enable, summed over every SRAM in the simulation
package sram_activity;
  int enables = 0;
endpackage

module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [33:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [33:0] mem [0:255];

  // Read the old word, then store the new one
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  // Count an unknown chip enable as well, so that a bench can fail on it
  always @(posedge clk)
    if (ce_in !== 1'b0)
      sram_activity::enables++;

endmodule
