// Four-state reset testbench of the netlist

`timescale 1ns/1ps

`define RESULT_PORTS(C, R) \
    .res_c``C``_``R``_data  (result_data[2 * C + R]), \
    .res_c``C``_``R``_valid (result_valid[2 * C + R]),

`define OPERAND_PORTS(C, K) \
    .opd_c``C``_``K``_data  (operand_data[3 * C + K]), \
    .opd_c``C``_``K``_valid (operand_valid[3 * C + K]),

module xprop_tb;

  localparam int RESULTS = 16;
  localparam int OPERANDS = 24;
  localparam int RESET_CYCLES = 4;
  localparam int STATUS = 12'h010;
  localparam int ACK_TIMEOUT = 100;

  // Output records, control clock first
  localparam int CTL_ACK = 0;
  localparam int CTL_ERR = 1;
  localparam int CTL_RDATA = 2;
  localparam int CTL_IRQ = 3;
  localparam int SCAN_OUT_CONTROL = 4;
  localparam int CONTROL_OUTPUTS = 5;
  localparam int RING_OUT_TAG = CONTROL_OUTPUTS;
  localparam int RING_OUT_DATA = 6;
  localparam int SCAN_OUT_CORE = 7;
  localparam int OPERAND_VALID = 8;
  localparam int OPERAND_DATA = OPERAND_VALID + OPERANDS;
  localparam int OUTPUTS = OPERAND_DATA + OPERANDS;

  logic        clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] result_data [RESULTS] = '{default: '0};
  logic        result_valid [RESULTS] = '{default: 1'b0};
  logic [31:0] operand_data [OPERANDS];
  logic        operand_valid [OPERANDS];
  logic [63:0] ring_in_data = '0;
  logic [7:0]  ring_in_tag = '0;
  logic [63:0] ring_out_data;
  logic [7:0]  ring_out_tag;
  logic        seq_start = 1'b0;
  logic        ctl_req = 1'b0;
  logic        ctl_write = 1'b0;
  logic [11:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic        ctl_ack;
  logic        ctl_err;
  logic [31:0] ctl_rdata;
  logic        ctl_irq;

  // Core clock 1.0 GHz, control clock 100 MHz at an unrelated phase
  realtime core_half = 0.5;
  realtime control_half = 5.0;
  realtime control_phase = 2.3;

  int errors = 0;
  int sram_faults = 0;
  bit checking = 1'b0;
  int control_cycle = 0;
  int core_cycle = 0;
  int random_state;

  string       output_name [OUTPUTS];
  int          output_width [OUTPUTS];
  bit          output_required [OUTPUTS];
  int          unknown_cycles [OUTPUTS];
  int          first_unknown [OUTPUTS];
  logic [63:0] unknown_bits [OUTPUTS];
  string       chain_end [16];

  always #(core_half) clk = ~clk;

  initial begin
    #(control_phase);
    forever #(control_half) ctl_clk = ~ctl_clk;
  end

  opn dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    `RESULT_PORTS(0, 0)
    `RESULT_PORTS(0, 1)
    `RESULT_PORTS(1, 0)
    `RESULT_PORTS(1, 1)
    `RESULT_PORTS(2, 0)
    `RESULT_PORTS(2, 1)
    `RESULT_PORTS(3, 0)
    `RESULT_PORTS(3, 1)
    `RESULT_PORTS(4, 0)
    `RESULT_PORTS(4, 1)
    `RESULT_PORTS(5, 0)
    `RESULT_PORTS(5, 1)
    `RESULT_PORTS(6, 0)
    `RESULT_PORTS(6, 1)
    `RESULT_PORTS(7, 0)
    `RESULT_PORTS(7, 1)
    `OPERAND_PORTS(0, 0)
    `OPERAND_PORTS(0, 1)
    `OPERAND_PORTS(0, 2)
    `OPERAND_PORTS(1, 0)
    `OPERAND_PORTS(1, 1)
    `OPERAND_PORTS(1, 2)
    `OPERAND_PORTS(2, 0)
    `OPERAND_PORTS(2, 1)
    `OPERAND_PORTS(2, 2)
    `OPERAND_PORTS(3, 0)
    `OPERAND_PORTS(3, 1)
    `OPERAND_PORTS(3, 2)
    `OPERAND_PORTS(4, 0)
    `OPERAND_PORTS(4, 1)
    `OPERAND_PORTS(4, 2)
    `OPERAND_PORTS(5, 0)
    `OPERAND_PORTS(5, 1)
    `OPERAND_PORTS(5, 2)
    `OPERAND_PORTS(6, 0)
    `OPERAND_PORTS(6, 1)
    `OPERAND_PORTS(6, 2)
    `OPERAND_PORTS(7, 0)
    `OPERAND_PORTS(7, 1)
    `OPERAND_PORTS(7, 2)
    .ring_in_data   (ring_in_data),
    .ring_in_tag    (ring_in_tag),
    .ring_out_data  (ring_out_data),
    .ring_out_tag   (ring_out_tag),
    .seq_start      (seq_start),
    .ctl_req        (ctl_req),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_ack        (ctl_ack),
    .ctl_err        (ctl_err),
    .ctl_rdata      (ctl_rdata),
    .ctl_irq        (ctl_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bind fakeram7_256x34 xprop_sram_watch u_xprop_watch (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in)
  );

  // Name the outputs
  function automatic void describe(int index, string name, int width, bit required);
    output_name[index] = name;
    output_width[index] = width;
    output_required[index] = required;
    unknown_cycles[index] = 0;
    first_unknown[index] = -1;
    unknown_bits[index] = '0;
  endfunction

  // Every functional output must be defined. A scan output shows the last
  // register of its chain in functional operation, and a chain can end on a
  // data register without reset, so scan_out is reported but not failed.
  function automatic void describe_outputs();
    describe(CTL_ACK, "ctl_ack", 1, 1'b1);
    describe(CTL_ERR, "ctl_err", 1, 1'b1);
    describe(CTL_RDATA, "ctl_rdata", 32, 1'b1);
    describe(CTL_IRQ, "ctl_irq", 1, 1'b1);
    describe(SCAN_OUT_CONTROL, "scan_out[15]", 1, 1'b0);
    describe(RING_OUT_TAG, "ring_out_tag", 8, 1'b1);
    describe(RING_OUT_DATA, "ring_out_data", 64, 1'b1);
    describe(SCAN_OUT_CORE, "scan_out[14:0]", 15, 1'b0);
    for (int index = 0; index < OPERANDS; index++) begin
      describe(OPERAND_VALID + index, $sformatf("opd_c%0d_%0d_valid", index / 3, index % 3), 1,
               1'b1);
      describe(OPERAND_DATA + index, $sformatf("opd_c%0d_%0d_data", index / 3, index % 3), 32,
               1'b1);
    end
  endfunction

  // Read the last register of each scan chain from the chain list
  function automatic void read_chain_ends(string path);
    string line;
    string register_name;
    int chain = -1;
    int file = $fopen(path, "r");
    if (file == 0) begin
      $display("xprop_tb: cannot open the chain list %s", path);
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d", chain) == 1) begin
        continue;
      end
      if (chain >= 0 && chain < 16 && line.len() > 2 && line.substr(0, 1) == "  "
          && $sscanf(line, "%s", register_name) == 1) begin
        chain_end[chain] = "";
        for (int position = 0; position < register_name.len(); position++) begin
          if (register_name[position] != "\\") begin
            chain_end[chain] = {chain_end[chain], register_name.substr(position, position)};
          end
        end
      end
    end
    $fclose(file);
  endfunction

  function automatic int domain_cycle(int index);
    return index < CONTROL_OUTPUTS ? control_cycle : core_cycle;
  endfunction

  function automatic string domain_name(int index);
    return index < CONTROL_OUTPUTS ? "ctl_clk" : "clk";
  endfunction

  // Print a value in binary up to a byte, in hexadecimal above
  function automatic string value_text(logic [63:0] value, int width);
    string text = "";
    if (width <= 8) begin
      for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
        text = {text, $sformatf("%b", value[bit_index])};
      end
      return text;
    end
    for (int nibble = (width + 3) / 4 - 1; nibble >= 0; nibble--) begin
      text = {text, $sformatf("%h", value[4 * nibble +: 4])};
    end
    return text;
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // Record one sample of an output
  function automatic void check_output(int index, logic [63:0] value);
    logic [63:0] mask = (64'd1 << output_width[index]) - 64'd1;
    logic [63:0] unknown = '0;
    if (output_width[index] == 64) begin
      mask = '1;
    end
    if (!$isunknown(value & mask)) begin
      return;
    end
    for (int bit_index = 0; bit_index < output_width[index]; bit_index++) begin
      unknown[bit_index] = $isunknown(value[bit_index]);
    end
    if (unknown_cycles[index] == 0) begin
      first_unknown[index] = domain_cycle(index);
      $display("xprop_tb: %s unknown in %s cycle %0d after release, value %s",
               output_name[index], domain_name(index), domain_cycle(index),
               value_text(value, output_width[index]));
    end
    unknown_cycles[index]++;
    unknown_bits[index] |= unknown;
  endfunction

  function automatic void sram_fault(string message);
    sram_faults++;
    if (sram_faults <= 10) begin
      $display("xprop_tb: %s", message);
    end
  endfunction

  // Check the outputs of each clock in every cycle after the release
  always @(negedge ctl_clk) begin
    if (checking) begin
      control_cycle++;
      check_output(CTL_ACK, 64'(ctl_ack));
      check_output(CTL_ERR, 64'(ctl_err));
      check_output(CTL_RDATA, 64'(ctl_rdata));
      check_output(CTL_IRQ, 64'(ctl_irq));
      check_output(SCAN_OUT_CONTROL, 64'(scan_out[15]));
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      core_cycle++;
      check_output(RING_OUT_TAG, 64'(ring_out_tag));
      check_output(RING_OUT_DATA, ring_out_data);
      check_output(SCAN_OUT_CORE, 64'(scan_out[14:0]));
      for (int index = 0; index < OPERANDS; index++) begin
        check_output(OPERAND_VALID + index, 64'(operand_valid[index]));
        check_output(OPERAND_DATA + index, 64'(operand_data[index]));
      end
    end
  end

  // Drive defined traffic on the core inputs, with a start strobe every 256 cycles
  always @(negedge clk) begin
    for (int index = 0; index < RESULTS; index++) begin
      result_data[index] = 32'($random(random_state));
      result_valid[index] = 1'($random(random_state));
    end
    ring_in_data = {32'($random(random_state)), 32'($random(random_state))};
    ring_in_tag = 8'($random(random_state));
    seq_start = core_cycle % 256 == 255;
  end

  // One request on the control port
  task automatic request(input logic write, input logic [11:0] address,
                         input logic [31:0] data, output logic acknowledged,
                         output logic error, output logic [31:0] read_data);
    int cycles = 0;
    @(negedge ctl_clk);
    ctl_req = 1'b1;
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = data;
    do begin
      @(negedge ctl_clk);
      cycles++;
    end while (ctl_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    acknowledged = ctl_ack;
    error = ctl_err;
    read_data = ctl_rdata;
    ctl_req = 1'b0;
    ctl_write = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    $display("xprop_tb: request to 0x%03h answered after %0d ctl_clk cycles", address, cycles);
  endtask

  // Count the unknown output bits
  function automatic int unknown_output_bits();
    int count = 0;
    logic [63:0] values [OUTPUTS];
    values[CTL_ACK] = 64'(ctl_ack);
    values[CTL_ERR] = 64'(ctl_err);
    values[CTL_RDATA] = 64'(ctl_rdata);
    values[CTL_IRQ] = 64'(ctl_irq);
    values[SCAN_OUT_CONTROL] = 64'(scan_out[15]);
    values[RING_OUT_TAG] = 64'(ring_out_tag);
    values[RING_OUT_DATA] = ring_out_data;
    values[SCAN_OUT_CORE] = 64'(scan_out[14:0]);
    for (int index = 0; index < OPERANDS; index++) begin
      values[OPERAND_VALID + index] = 64'(operand_valid[index]);
      values[OPERAND_DATA + index] = 64'(operand_data[index]);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      for (int bit_index = 0; bit_index < output_width[index]; bit_index++) begin
        count += $isunknown(values[index][bit_index]);
      end
    end
    return count;
  endfunction

  initial begin
    int seed;
    int control_cycles;
    int total_bits;
    int start_unknown;
    logic acknowledged;
    logic error;
    logic [31:0] status;
    string chain_list;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("control_cycles=%d", control_cycles)) begin
      control_cycles = 300;
    end
    random_state = seed;
    describe_outputs();
    if ($value$plusargs("chains=%s", chain_list)) begin
      read_chain_ends(chain_list);
    end
    total_bits = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      total_bits += output_width[index];
    end

    // Confirm that the netlist starts unknown
    #(core_half / 2);
    start_unknown = unknown_output_bits();
    $display("xprop_tb: %0d of %0d output bits unknown before the first clock edge",
             start_unknown, total_bits);
    if (start_unknown == 0) begin
      $display("xprop_tb: every output is defined at the start, so the registers were initialised");
      errors++;
    end

    // Hold both resets for some cycles of each clock
    $display("xprop_tb: rst_n and ctl_rst_n low for %0d ctl_clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge ctl_clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop_tb: resets released at %0.1f ns, checking %0d ctl_clk cycles", $realtime,
             control_cycles);
    while (control_cycle < control_cycles) begin
      @(negedge ctl_clk);
      if (control_cycle % 50 == 0) begin
        automatic int unknown = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
          unknown += unknown_cycles[index] > 0;
        end
        $display("xprop_tb: %0d ctl_clk and %0d clk cycles checked, unknown outputs so far: %0d",
                 control_cycle, core_cycle, unknown);
      end
    end

    // Read STATUS
    $display("xprop_tb: read STATUS");
    request(1'b0, STATUS, '0, acknowledged, error, status);
    if (acknowledged !== 1'b1) begin
      $display("xprop_tb: no ctl_ack for STATUS within %0d ctl_clk cycles", ACK_TIMEOUT);
      errors++;
    end else if ($isunknown({error, status})) begin
      $display("xprop_tb: STATUS answer unknown, ctl_err %b ctl_rdata %b", error, status);
      errors++;
    end else if (error !== 1'b0 || status !== '0) begin
      $display("xprop_tb: STATUS answered ctl_err %b ctl_rdata 0x%08h, expected 0 and 0 after reset",
               error, status);
      errors++;
    end else begin
      $display("xprop_tb: STATUS 0x%08h without ctl_err, ctl_irq %b", status, ctl_irq);
    end
    repeat (4) @(negedge ctl_clk);
    checking = 1'b0;

    // Summarise the outputs
    $display("xprop_tb: %s %8s %8s %8s  %s", padded("output", 18), "checks", "unknown", "first",
             "unknown bits");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] > 0 || index < OPERAND_VALID) begin
        $display("xprop_tb: %s %8d %8d %8d  %s", padded(output_name[index], 18),
                 domain_cycle(index), unknown_cycles[index], first_unknown[index],
                 value_text(unknown_bits[index], output_width[index]));
      end
    end
    $display("xprop_tb: opd_* defined in all %0d clk cycles unless listed above", core_cycle);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] > 0 && output_required[index]) begin
        $display("xprop_tb: %s unknown in %0d of %0d cycles", output_name[index],
                 unknown_cycles[index], domain_cycle(index));
        errors++;
      end
    end

    // Name the register behind each unknown scan output
    for (int chain = 0; chain < 16; chain++) begin
      automatic int index = chain == 15 ? SCAN_OUT_CONTROL : SCAN_OUT_CORE;
      automatic int bit_index = chain == 15 ? 0 : chain;
      if (unknown_bits[index][bit_index] === 1'b1) begin
        $display("xprop_tb: scan_out[%0d] unknown (reported, not failed): its chain ends on %s", chain,
                 chain_end[chain] == "" ? "a register not named (no +chains list)"
                                        : chain_end[chain]);
      end
    end
    if (sram_faults > 0) begin
      $display("xprop_tb: %0d unknown SRAM inputs after the release", sram_faults);
      errors++;
    end

    if (errors == 0) begin
      $display("xprop_tb: PASS, every functional output defined in %0d ctl_clk and %0d clk cycles after reset",
               control_cycle, core_cycle);
      $finish;
    end else begin
      $fatal(1, "xprop_tb: FAIL, %0d errors", errors);
    end
  end

endmodule
