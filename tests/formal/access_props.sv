// Properties of the control port's table access bus

// The mutant that survived a review draw of the sign-off's mutants (seed 7,
// releases 1.0 and 1.1) inverts 'issue' as the condition of acc_upper's
// update: the register then loads request_wdata[1:0] at every clk edge
// without an issue, and holds at the issue. The register UPPER below is
// that mutant's acc_upper, fed from the port's own signals. The command
// tables take acc_wdata only in a cycle with acc_valid (an access needs
// 'selected', which needs acc_valid), so the mutant is equivalent at the
// top level if acc_upper and UPPER agree in every such cycle. That is
// asserted at every step, with both clocks free (any frequencies and
// phases), every other input free, functional mode (test_mode and scan_en
// 0), and any start state.
//
// The second property answers the survivor of the review draw of seed 4 in
// table 7's select (bit 3 of acc_table stuck at 0): the access bus never
// names a table above the last one (TABLES - 1) in a cycle with acc_valid,
// so table 7 never meets the number 15 that the mutant would take for 7.
//
// The control reset pin is low for the first RESET_EDGES edges of both
// clocks, which resets both halves of the port. With CTL_RESET_AGAIN 0 it
// stays high from then on: the interface leaves open what a control reset
// does to a request in flight, so this proof leaves it out. With
// CTL_RESET_AGAIN 1 the pin is free after that first reset. SCAN_EXIT names
// the outputs of release 1.1's port, whose acknowledge and error pass
// through its quiet term.
module access_props
  import opn_pkg::*;
#(
  parameter int CTL_RESET_AGAIN = 0
) (
  input logic                             ctl_clk,
  input logic                             clk,
  input logic                             ctl_rst_free,
  input logic                             core_rst,
  input logic                             ctl_req,
  input logic                             ctl_write,
  input logic [11:0]                      ctl_addr,
  input logic [31:0]                      ctl_wdata,
  input logic [TABLES-1:0]                rsp_valid,
  input logic [TABLES-1:0]                rsp_err,
  input logic [TABLES-1:0][WORD_BITS-1:0] rsp_rdata,
  input logic [TABLES-1:0]                active_bank,
  input logic [TABLES-1:0]                armed,
  input logic [TABLES-1:0]                running,
  input logic [TABLES-1:0]                parity_error,
  input logic                             ring_tag_error
);

  localparam int RESET_EDGES = 4;

  logic                 ctl_ack;
  logic                 ctl_err;
  logic [31:0]          ctl_rdata;
  logic                 ctl_irq;
  logic                 acc_valid;
  logic                 acc_write;
  logic [3:0]           acc_table;
  logic                 acc_bank;
  logic [7:0]           acc_slot;
  logic [WORD_BITS-1:0] acc_wdata;
  logic                 act_valid;
  logic [TABLES-1:0]    act_mask;
  logic                 act_bank;

  // Edges of each clock since the start, up to RESET_EDGES
  logic [2:0] ctl_edges = 3'd0;
  logic [2:0] clk_edges = 3'd0;
  logic       reset_done;
  logic       ctl_rst_n;

  always_ff @(posedge ctl_clk) begin
    if (ctl_edges != 3'(RESET_EDGES))
      ctl_edges <= ctl_edges + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (clk_edges != 3'(RESET_EDGES))
      clk_edges <= clk_edges + 3'd1;
  end

  assign reset_done = ctl_edges == 3'(RESET_EDGES) && clk_edges == 3'(RESET_EDGES);
  assign ctl_rst_n = reset_done && (CTL_RESET_AGAIN == 0 || ctl_rst_free);

  opn_ctl dut (
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .clk            (clk),
    .core_rst       (core_rst),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .ctl_req        (ctl_req),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
`ifdef SCAN_EXIT
    .ctl_ack_out    (ctl_ack),
    .ctl_err_out    (ctl_err),
`else
    .ctl_ack        (ctl_ack),
    .ctl_err        (ctl_err),
`endif
    .ctl_rdata      (ctl_rdata),
    .ctl_irq        (ctl_irq),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_table      (acc_table),
    .acc_bank       (acc_bank),
    .acc_slot       (acc_slot),
    .acc_wdata      (acc_wdata),
    .act_valid      (act_valid),
    .act_mask       (act_mask),
    .act_bank       (act_bank),
    .rsp_valid      (rsp_valid),
    .rsp_err        (rsp_err),
    .rsp_rdata      (rsp_rdata),
    .active_bank    (active_bank),
    .armed          (armed),
    .running        (running),
    .parity_error   (parity_error),
    .ring_tag_error (ring_tag_error)
  );

  // The mutant's acc_upper
  logic [1:0] upper;

  always_ff @(posedge clk) begin
    if (!dut.issue)
      upper <= dut.request_wdata[1:0];
  end

  always_comb begin
    if (reset_done && acc_valid) begin
      upper_equal: assert (acc_wdata[WORD_BITS-1:32] == upper);
      table_number: assert (acc_table < 4'(TABLES));
    end
  end

endmodule

// The kit's clock gate for this proof alone: the enable (or the test
// enable) is taken by a latch that is open while the clock is low, and
// gates the clock, as the cell's model does
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_q;
  always_latch begin
    if (!CLK)
      enable_q = ENA | SE;
  end
  assign GCLK = CLK & enable_q;
endmodule
