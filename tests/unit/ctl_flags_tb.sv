// Unit bench of the control port's status flags and ctl_irq

// Drives opn_ctl alone, written from the interface description (Control
// registers, Status flags, Resets): ctl_irq must stay 0 until the control
// reset ends. The bench then clears every flag with a write of FLAGS, and
// for each flag on its own (parity of tables 0 to 8, ring tag, core reset)
// sets it from its source, checks that ctl_irq rises within four ctl_clk
// cycles and not before the flag's source, that FLAGS reads that flag
// alone, and that ctl_irq falls within four ctl_clk cycles after a write of
// 1 clears it. Prints CTL FLAGS PASS or CTL FLAGS FAIL with each error, and
// ends with $fatal on a failure.
`timescale 1ns/1ps

module ctl_flags_tb;
  import opn_pkg::*;

  localparam int FLAG_BITS = TABLES + 2;
  localparam logic [11:0] ADDR_FLAGS = 12'h011;

  logic                             ctl_clk = 1'b0;
  logic                             clk = 1'b0;
  logic                             ctl_rst_n = 1'b0;
  logic                             core_rst = 1'b1;
  logic                             ctl_req = 1'b0;
  logic                             ctl_write = 1'b0;
  logic [11:0]                      ctl_addr = '0;
  logic [31:0]                      ctl_wdata = '0;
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
  logic [TABLES-1:0]                parity_error = '0;
  logic                             ring_tag_error = 1'b0;

  int errors = 0;

  always #5.0 ctl_clk = ~ctl_clk;
  always #0.5 clk = ~clk;

  opn_ctl dut (
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .clk           (clk),
    .core_rst      (core_rst),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .ctl_req       (ctl_req),
    .ctl_write     (ctl_write),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
`ifdef CTL_ACK_OUT
    // Release 1.1 names the port's acknowledge outputs so
    .ctl_ack_out   (ctl_ack),
    .ctl_err_out   (ctl_err),
`else
    .ctl_ack       (ctl_ack),
    .ctl_err       (ctl_err),
`endif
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
    .parity_error  (parity_error),
    .ring_tag_error(ring_tag_error)
  );

  task automatic error(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // One request, held until ctl_ack and dropped in the next cycle, changed
  // a quarter period after a ctl_clk edge
  task automatic request(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic err, output logic [31:0] rdata);
    int cycles = 0;
    @(posedge ctl_clk); #2.5;
    ctl_req = 1'b1;
    ctl_write = write;
    ctl_addr = addr;
    ctl_wdata = wdata;
    do begin
      @(posedge ctl_clk);
      cycles++;
    end while (!ctl_ack && cycles < 50);
    if (!ctl_ack)
      error($sformatf("no ctl_ack in 50 ctl_clk cycles (write %0b, address 0x%03h)", write, addr));
    err = ctl_err;
    rdata = ctl_rdata;
    #2.5;
    ctl_req = 1'b0;
  endtask

  // ctl_irq must reach the level within four ctl_clk cycles from now
  task automatic expect_irq(input logic level, input string what);
    bit seen = 1'b0;
    for (int cycle = 0; cycle < 4 && !seen; cycle++) begin
      @(posedge ctl_clk); #0.1;
      seen = (ctl_irq === level);
    end
    if (!seen)
      error($sformatf("ctl_irq not %0b within four ctl_clk cycles after %s", level, what));
  endtask

  // The control port stays in reset after its pin rises until it has seen
  // the core half enter and leave the reset. At these clocks that is the
  // seventh ctl_clk edge after the pin rises: two edges of the pin's
  // synchronizer, two to see the core half in reset, one to end the request
  // and two to see the core half out of it.
  localparam int CTL_RESET_EDGES = 7;

  // Wait for the end of the control reset, with ctl_irq held at 0
  task automatic wait_control_reset();
    int edges = 0;
    do begin
      @(posedge ctl_clk); #0.1;
      edges++;
      if (ctl_irq !== 1'b0)
        error($sformatf("ctl_irq is %b in the control reset, %0d ctl_clk edges after the pin rose", ctl_irq, edges));
    end while (dut.ctl_rst !== 1'b0 && edges < CTL_RESET_EDGES);
    if (dut.ctl_rst !== 1'b0)
      error($sformatf("the control reset lasts beyond %0d ctl_clk edges after the pin rose", CTL_RESET_EDGES));
    $display("control reset over %0d ctl_clk edges after the pin rose", edges);
  endtask

  // Set one flag from its source: a one-cycle pulse of the parity or ring
  // tag input, or a core reset of four clk cycles
  task automatic set_flag(input int flag);
    @(posedge clk); #0.2;
    if (flag < TABLES)
      parity_error[flag] = 1'b1;
    else if (flag == TABLES)
      ring_tag_error = 1'b1;
    else
      core_rst = 1'b1;
    repeat (flag == TABLES + 1 ? 4 : 1) @(posedge clk);
    #0.2;
    parity_error = '0;
    ring_tag_error = 1'b0;
    core_rst = 1'b0;
  endtask

  initial begin
    logic        err;
    logic [31:0] rdata;

    // Both resets, then clear every flag
    repeat (4) @(posedge ctl_clk);
    #2.5 core_rst = 1'b0;
    ctl_rst_n = 1'b1;
    wait_control_reset();
    expect_irq(1'b1, "the end of the control reset, with the core-reset flag set");
    request(1'b1, ADDR_FLAGS, 32'(1 << FLAG_BITS) - 1, err, rdata);
    if (err)
      error("the write of FLAGS was refused");
    expect_irq(1'b0, "clearing every flag");
    request(1'b0, ADDR_FLAGS, '0, err, rdata);
    if (err || rdata !== 32'd0)
      error($sformatf("FLAGS reads 0x%08h (err %0b) after clearing every flag", rdata, err));

    // Each flag on its own
    for (int flag = 0; flag < FLAG_BITS; flag++) begin
      repeat (2) @(posedge ctl_clk);
      if (ctl_irq !== 1'b0)
        error($sformatf("ctl_irq is %0b before flag %0d is set", ctl_irq, flag));
      set_flag(flag);
      expect_irq(1'b1, $sformatf("setting flag %0d", flag));
      request(1'b0, ADDR_FLAGS, '0, err, rdata);
      if (err || rdata !== 32'(1 << flag))
        error($sformatf("FLAGS reads 0x%08h (err %0b) with flag %0d alone set", rdata, err, flag));
      request(1'b1, ADDR_FLAGS, 32'(1 << flag), err, rdata);
      if (err)
        error($sformatf("the write clearing flag %0d was refused", flag));
      expect_irq(1'b0, $sformatf("clearing flag %0d", flag));
      $display("flag %0d: ctl_irq rose and fell", flag);
    end

    if (errors == 0) begin
      $display("CTL FLAGS PASS: %0d flags, each alone", FLAG_BITS);
      $finish;
    end else begin
      $display("CTL FLAGS FAIL: %0d errors", errors);
      $fatal(1, "CTL FLAGS FAIL");
    end
  end

  // A time limit
  initial begin
    #100us;
    $display("CTL FLAGS FAIL: time limit");
    $fatal(1, "CTL FLAGS FAIL");
  end

endmodule
