// Properties of the control port's table access bus

// Both clocks are free inputs, within the limits set by the parameters.
// With CLK_EDGES_PER_CTL at 3, at least three clk edges occur between any
// two ctl_clk edges, which models clk at three times the frequency of
// ctl_clk or more with both clocks running (the nominal clocks give ten).
// With CTL_EDGES_PER_CLK_MIN at 3 and CTL_EDGES_PER_CLK_MAX at 4, three or
// four ctl_clk edges occur between any two clk edges, which takes in every
// periodic pair of clocks whose clk period is above three and at most four
// ctl_clk periods, at every phase (ctl_clk at 10 ns with clk at 31 ns or
// 37 ns among them). A pair of edges in one step counts as not between. With
// all three at 0 both clocks are free, and either may slow down or stop.
//
// The control reset pin changes only at ctl_clk edges, which loses nothing
// in functional mode, where only ctl_clk samples it. Every pulse is sampled
// low at PULSE_CTL_EDGES ctl_clk edges or more. A new pulse can follow the
// last one at the next edge, or, with SINGLE_PULSE at 1, only while the
// ctl_clk half is out of reset. The first pulse is sampled low at
// FIRST_CTL_EDGES ctl_clk edges or more, and ends only after FIRST_CLK_EDGES
// clk edges that follow the last edge but one. The properties hold from the
// end of the ctl_clk half's first reset.
//
// With free clocks the first pulse must span three ctl_clk edges and then
// two clk edges, because the start state is arbitrary. The core half's
// synchronizer can hold a reset of its own, which the ctl_clk half would
// take as the core half's answer while the core half leaves that reset and
// only then takes the request. Two clk edges after the pin's reset has
// reached the ctl_clk half clear it. With clk at three times the frequency
// of ctl_clk or more, two ctl_clk edges are enough. In release 1.1 the
// registers that hold test mode in the reset synchronizers start arbitrary
// too, and with free clocks the first pulse also outlasts them: six edges of
// each clock, beyond the fifth and sixth edge after test mode by which they
// are 0 (make check-held-proof).
//
// UPPER is the acc_upper of the mutant that survived the review draw of
// seed 7 ('issue' inverted as the condition of its update). The tables take
// acc_wdata only with acc_valid, so the mutant is equivalent at the top
// level if acc_upper and UPPER agree in every such cycle. The survivor of
// seed 4 in table 7's select (bit 3 of acc_table stuck at 0) is equivalent
// if acc_table never names a table above the last one with acc_valid.
module access_props
  import opn_pkg::*;
#(
  parameter int CLK_EDGES_PER_CTL = 3,
  parameter int CTL_EDGES_PER_CLK_MIN = 0,
  parameter int CTL_EDGES_PER_CLK_MAX = 0,
  parameter int SINGLE_PULSE = 0,
  parameter int PULSE_CTL_EDGES = 2,
  parameter int FIRST_CTL_EDGES = 2,
  parameter int FIRST_CLK_EDGES = 0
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

  // Count the edges of each clock since the last edge of the other
  logic       ctl_toggle = 1'b0;
  logic       clk_toggle = 1'b0;
  logic       ctl_seen = 1'b0;
  logic       clk_seen = 1'b0;
  logic [1:0] clk_between = 2'd3;
  logic [2:0] ctl_between = 3'd0;
  logic       clk_started = 1'b0;
  logic       clk_fast = 1'b1;
  logic       clk_slow = 1'b1;

  always_ff @(posedge ctl_clk) begin
    ctl_toggle <= !ctl_toggle;
    clk_fast <= CLK_EDGES_PER_CTL == 0
             || (clk_seen == ctl_toggle && clk_between >= 2'(CLK_EDGES_PER_CTL));
    if (ctl_seen != clk_toggle) begin
      ctl_seen <= clk_toggle;
      ctl_between <= 3'd1;
    end else if (ctl_between != 3'd7) begin
      ctl_between <= ctl_between + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    clk_toggle <= !clk_toggle;
    clk_started <= 1'b1;
    clk_slow <= !clk_started || CTL_EDGES_PER_CLK_MIN == 0
             || (ctl_seen == clk_toggle && ctl_between >= 3'(CTL_EDGES_PER_CLK_MIN));
    if (clk_seen != ctl_toggle) begin
      clk_seen <= ctl_toggle;
      clk_between <= 2'd1;
    end else if (clk_between != 2'd3) begin
      clk_between <= clk_between + 2'd1;
    end
  end

  always_comb begin
    assume (clk_fast && clk_slow);
    assume (CTL_EDGES_PER_CLK_MAX == 0 || ctl_between <= 3'(CTL_EDGES_PER_CLK_MAX));
  end

  // Count edges of the first pulse, the edge that releases the pin included
  logic [2:0] first_ctl_edges = 3'd1;
  logic [2:0] first_clk_edges = 3'd0;
  logic       first_over;

  always_ff @(posedge ctl_clk) begin
    if (first_ctl_edges != 3'(FIRST_CTL_EDGES))
      first_ctl_edges <= first_ctl_edges + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (first_ctl_edges == 3'(FIRST_CTL_EDGES) && first_clk_edges != 3'(FIRST_CLK_EDGES))
      first_clk_edges <= first_clk_edges + 3'd1;
  end

  assign first_over = first_ctl_edges == 3'(FIRST_CTL_EDGES) && first_clk_edges == 3'(FIRST_CLK_EDGES);

  // Drive the pin, holding each pulse for its minimum
  logic       pin_low = 1'b1;
  logic       pin_next;
  logic       ctl_rst_n;
  logic [3:0] ctl_low_edges = 4'd0;
  logic       pulse_long;
  logic       pulse_start;

  assign pulse_long = first_over && ctl_low_edges >= 4'(PULSE_CTL_EDGES - 1);
  assign pulse_start = !ctl_rst_free && (SINGLE_PULSE == 0 || !dut.ctl_rst);
  assign pin_next = pin_low ? !pulse_long || !ctl_rst_free : pulse_start;
  assign ctl_rst_n = !pin_low;

  always_ff @(posedge ctl_clk) begin
    pin_low <= pin_next;
    if (!pin_low)
      ctl_low_edges <= 4'd0;
    else if (ctl_low_edges != 4'd15)
      ctl_low_edges <= ctl_low_edges + 4'd1;
  end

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

  // Synchronize the pin in ctl_clk
  logic pin_stage = 1'b0;
  logic pin_reset = 1'b0;

  always_ff @(posedge ctl_clk) begin
    pin_stage <= !ctl_rst_n;
    pin_reset <= pin_stage;
  end

  // Mark the end of the first reset
  logic first_reset = 1'b0;
  logic done_before = 1'b0;
  logic reset_done;

  always_ff @(posedge ctl_clk) begin
    if (pin_reset && first_over)
      first_reset <= 1'b1;
    done_before <= reset_done;
  end

  assign reset_done = done_before || (first_reset && !dut.ctl_rst);

  // Count the core half's resets at the first edge of each
  logic       port_rst_before = 1'b0;
  logic [1:0] core_resets = 2'd0;

  always_ff @(posedge clk) begin
    port_rst_before <= dut.port_rst;
    if (dut.port_rst && !port_rst_before)
      core_resets <= core_resets + 2'd1;
  end

  // Track the request taken since the last reset of the ctl_clk half
  logic       taken = 1'b0;
  logic [1:0] taken_number = 2'd0;
  logic [1:0] taken_epoch = 2'd0;

  always_ff @(posedge ctl_clk) begin
    if (dut.ctl_rst) begin
      taken <= 1'b0;
    end else if (dut.capture) begin
      taken <= 1'b1;
      taken_number <= taken_number + 2'd1;
      taken_epoch <= core_resets;
    end else if (dut.deliver) begin
      taken <= 1'b0;
    end
  end

  // Record which request the core started and answered
  logic       started_valid = 1'b0;
  logic [1:0] started_number = 2'd0;
  logic       answered_valid = 1'b0;
  logic [1:0] answered_number = 2'd0;

  always_ff @(posedge clk) begin
    if (dut.start) begin
      started_valid <= taken;
      started_number <= taken_number;
    end
    if (dut.respond) begin
      answered_valid <= started_valid;
      answered_number <= started_number;
    end
  end

  // Note each request dropped without an answer
  logic level_before = 1'b0;
  logic deliver_before = 1'b0;
  logic drop_allowed = 1'b0;

  always_ff @(posedge ctl_clk) begin
    level_before <= dut.request_level;
    deliver_before <= dut.deliver;
    drop_allowed <= dut.port_rst || taken_epoch != core_resets;
  end

  // Check each acknowledge against the request it answers
  logic ack_expected = 1'b0;

  always_ff @(posedge ctl_clk) begin
    ack_expected <= taken && answered_valid && answered_number == taken_number;
  end

  // Owe a core half reset from every edge of the pin's reset until a clk
  // edge with the core half in reset. An edge of both clocks in one step
  // pays the debt, which only weakens the check.
  logic owe_set = 1'b0;
  logic owe_paid = 1'b0;
  logic owing;
  logic taken_in_reset = 1'b0;

  always_ff @(posedge ctl_clk) begin
    if (pin_reset)
      owe_set <= !owe_paid;
    taken_in_reset <= dut.capture && (dut.port_rst || owing);
  end

  always_ff @(posedge clk) begin
    if (dut.port_rst)
      owe_paid <= owe_set;
  end

  assign owing = owe_set != owe_paid;

  // The mutant's acc_upper
  logic [1:0] upper;

  always_ff @(posedge clk) begin
    if (!dut.issue)
      upper <= dut.request_wdata[1:0];
  end

  always_comb begin
    if (reset_done) begin
      if (acc_valid) begin
        upper_equal: assert (acc_wdata[WORD_BITS-1:32] == upper);
        table_number: assert (acc_table < 4'(TABLES));
      end
      no_stale_ack: assert (!ctl_ack || ack_expected);
      no_stale_carry: assert (!dut.do_op || taken_epoch == core_resets);
      no_take_in_reset: assert (!taken_in_reset);
      no_early_drop: assert (!level_before || dut.request_level || deliver_before || drop_allowed);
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
