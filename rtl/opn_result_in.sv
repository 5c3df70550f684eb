// Result input registers

module opn_result_in (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic [15:0]       res_valid,
  input  logic [15:0][31:0] res_data,
  output logic [15:0]       src_valid,
  output logic [15:0][31:0] src_data
);

  for (genvar port = 0; port < 16; port++) begin : g_port
    logic        valid;
    logic [31:0] data;
    logic        gated_clk;

    // Sample valid in every cycle
    always_ff @(posedge clk) begin
      if (core_rst)
        valid <= 1'b0;
      else
        valid <= res_valid[port];
    end

    // Load data only with a valid result
    opn_clock_gate u_gate (
      .clk        (clk),
      .enable     (res_valid[port]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= res_data[port];
    end

    assign src_valid[port] = valid;
    assign src_data[port] = data;
  end

endmodule
