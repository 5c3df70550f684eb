// Unit bench of release 1.1's control port in the one-step exit from test mode

// Drives opn_ctl of release 1.1 alone, written from the interface
// description (Test mode, the one-step exit of release 1.1): test_mode falls
// in a step in which both reset pins are low, at 40 phases against ctl_clk
// and clk. Before each exit the bench writes values that a scan shift could
// have left into the port's registers (ctl_ack, ctl_err and the flag
// synchronizers at 1, the control reset synchronizer's two stages, the
// request for the core half's reset and the two stages that see that reset
// at random), as the RTL has no scan chains. From the fall of test_mode
// until the control reset pin rises, ctl_ack, ctl_err and ctl_irq must stay
// 0, with no request. Prints CTL EXIT PASS or CTL EXIT FAIL with each error.
`timescale 1ns/1ps

module ctl_exit_tb;
  import opn_pkg::*;

  localparam int FLAG_BITS = TABLES + 2;
  localparam int TRIALS = 40;

  logic                             ctl_clk = 1'b0;
  logic                             clk = 1'b0;
  logic                             ctl_rst_n = 1'b0;
  logic                             core_rst = 1'b1;
  logic                             test_mode = 1'b1;
  logic                             scan_en = 1'b1;
  logic                             ctl_ack;
  logic                             ctl_err;
  logic [31:0]                      ctl_rdata;
  logic                             ctl_irq;
  logic                             acc_valid;
  logic                             acc_write;
  logic [3:0]                       acc_table;
  logic                             acc_bank;
  logic [7:0]                       acc_slot;
  logic [WORD_BITS-1:0]             acc_wdata;
  logic                             act_valid;
  logic [TABLES-1:0]                act_mask;
  logic                             act_bank;

  int  errors = 0;
  bit  watching = 1'b0;
  int  trial;

  always #5.0 ctl_clk = ~ctl_clk;
  always #0.5 clk = ~clk;

  opn_ctl dut (
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .clk           (clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ctl_req       (1'b0),
    .ctl_write     (1'b0),
    .ctl_addr      (12'd0),
    .ctl_wdata     (32'd0),
    .ctl_ack_out   (ctl_ack),
    .ctl_err_out   (ctl_err),
    .ctl_rdata     (ctl_rdata),
    .ctl_irq       (ctl_irq),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_table     (acc_table),
    .acc_bank      (acc_bank),
    .acc_slot      (acc_slot),
    .acc_wdata     (acc_wdata),
    .act_valid     (act_valid),
    .act_mask      (act_mask),
    .act_bank      (act_bank),
    .rsp_valid     ('0),
    .rsp_err       ('0),
    .rsp_rdata     ('0),
    .active_bank   ('0),
    .armed         ('0),
    .running       ('0),
    .parity_error  ('0),
    .ring_tag_error(1'b0)
  );

  // Any 1 on the three outputs while watching is an error
  task automatic check(input string when);
    if (watching && (ctl_ack !== 1'b0 || ctl_err !== 1'b0 || ctl_irq !== 1'b0)) begin
      errors++;
      $display("ERROR trial %0d at %0t ps (%s): ctl_ack %b, ctl_err %b, ctl_irq %b without a request",
               trial, $time, when, ctl_ack, ctl_err, ctl_irq);
    end
  endtask

  always @(ctl_ack or ctl_err or ctl_irq)
    #0 check("output change");

  // The flag synchronizers, set to 1 on the event
  event deposit_flags;
  for (genvar flag = 0; flag < FLAG_BITS; flag++) begin : g_deposit
    always @(deposit_flags) begin
      dut.g_flag_sync[flag].u_sync.stage1 = 1'b1;
      dut.g_flag_sync[flag].u_sync.stage2 = 1'b1;
    end
  end

  // Values that a shift could leave in the port's registers
  task automatic shifted_values();
    dut.ctl_ack = 1'b1;
    dut.ctl_err = 1'b1;
    -> deposit_flags;
    dut.u_ctl_reset.stage1_n = 1'($urandom_range(1));
    dut.u_ctl_reset.stage2_n = 1'($urandom_range(1));
    dut.port_reset_req = 1'($urandom_range(1));
    dut.u_port_reset_sync.stage1 = 1'($urandom_range(1));
    dut.u_port_reset_sync.stage2 = 1'($urandom_range(1));
  endtask

  initial begin
    void'($urandom(7));
    for (trial = 0; trial < TRIALS; trial++) begin
      // Shift: test mode, both reset pins low
      test_mode = 1'b1;
      scan_en = 1'b1;
      ctl_rst_n = 1'b0;
      core_rst = 1'b1;
      repeat (3) @(posedge ctl_clk);
      // Lower scan_en, then test_mode with both resets low, at a phase of
      // 0.24 ns steps against ctl_clk (and so at 25 phases of clk)
      #0.1 scan_en = 1'b0;
      shifted_values();
      #0.05;
      if (dut.ctl_ack !== 1'b1 || dut.ctl_err !== 1'b1 || dut.g_flag_sync[0].u_sync.stage2 !== 1'b1) begin
        errors++;
        $display("ERROR trial %0d: the shifted values did not take", trial);
      end
      #(0.1 + 0.24 * trial);
      test_mode = 1'b0;
      watching = 1'b1;
      #0 check("test_mode falls");
      #0.01 check("just after test_mode falls");
      // Both resets held for four ctl_clk cycles, then released
      repeat (4) @(posedge ctl_clk);
      #2.5;
      watching = 1'b0;
      ctl_rst_n = 1'b1;
      core_rst = 1'b0;
      repeat (4) @(posedge ctl_clk);
      if (ctl_ack !== 1'b0 || ctl_err !== 1'b0) begin
        errors++;
        $display("ERROR trial %0d: ctl_ack %b, ctl_err %b after the resets", trial, ctl_ack, ctl_err);
      end
    end
    if (errors == 0) begin
      $display("CTL EXIT PASS: %0d exits", TRIALS);
      $finish;
    end else begin
      $display("CTL EXIT FAIL: %0d errors", errors);
      $fatal(1, "CTL EXIT FAIL");
    end
  end

endmodule
