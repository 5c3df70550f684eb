// Properties of an operand register file's write ports

// A write port whose lane code is reserved or "none" (18 to 31) names no
// lane and writes no entry; one whose code names a source (0 to 17) writes
// the entry of its address, unless an operand of the same word takes that
// lane directly. Checked on the write selects of the f+3 stage against the
// command word staged beside the file, in every cycle after the first core
// reset, from any start state, with every input free. This answers the
// mutant that survived a review draw of the sign-off's mutants (seed 8,
// releases 1.0 and 2.0): bit 0 of the constant 18 inverted in lane 0's
// compare of register file 5, so that the reserved code 18 writes an entry.
module regfile_props
  import opn_pkg::*;
(
  input logic                 clk,
  input logic                 core_rst,
  input logic                 scan_en,
  input logic [WORD_BITS-1:0] cmd,
  input logic [2:0]           lane_valid,
  input logic [2:0][31:0]     lane_data
);

  logic [2:0]       opd_valid;
  logic [2:0][31:0] opd_data;

  opn_regfile dut (
    .clk        (clk),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .cmd        (cmd),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .opd_valid  (opd_valid),
    .opd_data   (opd_data)
  );

  // The command's lane codes and write addresses, staged as the file
  // stages its fields
  logic [1:0][4:0] code_q;
  logic [1:0][2:0] address_q;
  logic            reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      code_q <= {5'd31, 5'd31};
      address_q <= '0;
      reset_seen <= 1'b1;
    end else begin
      code_q <= cmd[9:0];
      address_q <= cmd[32:27];
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    always_comb begin
      if (reset_seen && code_q[port] >= 5'(SOURCES))
        reserved_writes_nothing: assert (dut.write[port] == '0);
      if (reset_seen && code_q[port] < 5'(SOURCES) && !dut.direct[port])
        named_writes_its_entry: assert (dut.write[port] == RF_ENTRIES'(1) << address_q[port]);
    end
  end

endmodule

// The kit's clock gate, passing the clock, for this proof alone: the
// properties read the write selects, not the entries behind the gates
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
