// Operand crossbar

module opn_xbar
  import opn_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst,
  input  logic                     scan_en,
  input  logic [SOURCES-1:0]       src_valid,
  input  logic [SOURCES-1:0][31:0] src_data,
  input  logic [LANES-1:0][4:0]    lane_src,
  output logic [LANES-1:0]         lane_valid,
  output logic [LANES-1:0][31:0]   lane_data
);

  // Group source bits by bit position
  logic [31:0][SOURCES-1:0] source_bits;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      for (int source = 0; source < SOURCES; source++) begin
        source_bits[bit_index][source] = src_data[source][bit_index];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SOURCES-1:0]      select;
    logic [3:0][SOURCES-1:0] sel_q;
    logic                    named;
    logic                    valid_next;
    logic [31:0]             data_next;
    logic                    valid;
    logic [31:0]             data;
    logic                    gated_clk;

    // Decode source code, reserved codes select nothing
    always_comb begin
      for (int source = 0; source < SOURCES; source++) begin
        select[source] = lane_src[lane] == 5'(source);
      end
    end

    // Register one select copy per byte slice
    always_ff @(posedge clk) begin
      if (core_rst)
        sel_q <= '0;
      else
        sel_q <= {4{select}};
    end

    // AND-OR select
    assign named = |sel_q[0];
    assign valid_next = |(sel_q[0] & src_valid);

    always_comb begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        data_next[bit_index] = |(sel_q[bit_index / 8] & source_bits[bit_index]);
      end
    end

    // Lane register X
    always_ff @(posedge clk) begin
      if (core_rst)
        valid <= 1'b0;
      else
        valid <= valid_next;
    end

    // Gate the data with the registered select, which is early, rather than
    // with the valid bit at the far end of the source bus.
    opn_clock_gate u_gate (
      .clk        (clk),
      .enable     (named),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= data_next;
    end

    assign lane_valid[lane] = valid;
    assign lane_data[lane] = data;
  end

endmodule
