// Property of the block in test mode: the SRAMs are held

// With test_mode = 1 the chip enable of each of the eighteen SRAMs is low,
// whatever every other input and register of the block holds, so scan
// shift and capture leave the tables' words as they were (interface
// description, Test mode). The check is bound into the top module, reads
// the enable of each SRAM wrapper, and is proven for any state, so it
// holds at every cycle of test mode. It answers the mutant that survived
// the review draws of seed 9 (releases 1.0 and 2.0): test_mode stuck at 0
// in the hold term of table 7's bank 0, which the core reset then holds
// alone.
module sram_hold_check (
  input logic        test_mode,
  input logic [17:0] enable
);
  always_comb begin
    assume (test_mode);
    sram_held: assert (enable == '0);
  end
endmodule

// Enables of tables 8 down to 0, bank 1 before bank 0 in each
bind opn sram_hold_check u_sram_hold_check (
  .test_mode (test_mode),
  .enable    ({
    g_table[8].u_table.g_bank[1].u_sram.enable, g_table[8].u_table.g_bank[0].u_sram.enable,
    g_table[7].u_table.g_bank[1].u_sram.enable, g_table[7].u_table.g_bank[0].u_sram.enable,
    g_table[6].u_table.g_bank[1].u_sram.enable, g_table[6].u_table.g_bank[0].u_sram.enable,
    g_table[5].u_table.g_bank[1].u_sram.enable, g_table[5].u_table.g_bank[0].u_sram.enable,
    g_table[4].u_table.g_bank[1].u_sram.enable, g_table[4].u_table.g_bank[0].u_sram.enable,
    g_table[3].u_table.g_bank[1].u_sram.enable, g_table[3].u_table.g_bank[0].u_sram.enable,
    g_table[2].u_table.g_bank[1].u_sram.enable, g_table[2].u_table.g_bank[0].u_sram.enable,
    g_table[1].u_table.g_bank[1].u_sram.enable, g_table[1].u_table.g_bank[0].u_sram.enable,
    g_table[0].u_table.g_bank[1].u_sram.enable, g_table[0].u_table.g_bank[0].u_sram.enable
  })
);

// The kit's clock gate, passing the clock, for this proof alone: the
// property reads the enables ahead of the gates
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule

// The SRAM macro for this proof alone: free read data
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  (* anyseq *) logic [33:0] free;
  assign rd_out = free;
endmodule
