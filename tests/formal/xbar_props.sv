// Properties of the crossbar's source decode

// Each lane's valid bit, two edges after its source code was taken, is the
// valid bit of the source that the code names, and 0 for a reserved code
// (18 to 31), for every lane, every code and every start state, in every
// cycle that no core reset touched. This covers the decode of every code on
// every lane, which the bench reaches for the reserved codes only at random.
// The data path is not covered here: the clock gate below passes the clock.
module xbar_props
  import opn_pkg::*;
(
  input logic                     clk,
  input logic                     core_rst,
  input logic                     scan_en,
  input logic [SOURCES-1:0]       src_valid,
  input logic [SOURCES-1:0][31:0] src_data,
  input logic [LANES-1:0][4:0]    lane_src
);

  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][31:0]  lane_data;
  logic [LANES-1:0][4:0]   code_q;
  logic [LANES-1:0][4:0]   code_qq;
  logic [SOURCES-1:0]      valid_q;
  logic [1:0]              free_edges = 2'd0;

  opn_xbar dut (
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .src_valid (src_valid),
    .src_data  (src_data),
    .lane_src  (lane_src),
    .lane_valid(lane_valid),
    .lane_data (lane_data)
  );

  // The codes of the last two edges, the source valid bits of the last one,
  // and the edges since a core reset
  always_ff @(posedge clk) begin
    code_q <= lane_src;
    code_qq <= code_q;
    valid_q <= src_valid;
    if (core_rst)
      free_edges <= 2'd0;
    else if (free_edges != 2'd3)
      free_edges <= free_edges + 2'd1;
  end

  always_comb begin
    if (free_edges >= 2'd2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (lane_valid[lane] == (code_qq[lane] < 5'(SOURCES) && valid_q[code_qq[lane]]));
      end
    end
  end

endmodule

// The kit's clock gate, passing the clock, for this proof alone
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
