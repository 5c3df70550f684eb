// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int CONTROL_CHAIN = 15;
  localparam int FLUSH = 64;
  localparam int TABLES = 9;
  localparam int WORDS = 2 * TABLES;
  localparam int MAX_LENGTH = 4096;

  logic        clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        ctl_req = 1'b0;
  logic        ctl_write = 1'b0;
  logic [11:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic        ctl_ack;
  logic        ctl_err;
  logic [31:0] ctl_rdata;
  logic        ctl_irq;

  realtime core_half = 0.5;
  realtime control_half = 5.0;

  int errors = 0;
  bit watching = 1'b0;
  int sram_enables = 0;
  int sram_writes = 0;
  int round_enables = 0;
  int round_writes = 0;
  bit ack_watching = 1'b0;
  int false_acks = 0;
  int words_changed = 0;
  int chain_length [CHAINS];
  int chain_inversions [CHAINS];
  logic [33:0] words [WORDS];
  logic [31:0] places [WORDS];

  // The core clock can be stretched once by core_pause, which moves its phase
  // against the control clock
  realtime core_pause = 0;

  always begin
    #(core_half);
    clk = ~clk;
    if (core_pause > 0) begin
      #(core_pause);
      core_pause = 0;
    end
  end

  always #(control_half) ctl_clk = ~ctl_clk;

  // Exit phases: offsets of the exit after a ctl_clk edge and after a clk
  // edge, the edges themselves and one step either side included
  realtime control_offsets [6] = '{-0.001, 0.0, 0.001, 2.5, 5.0, 7.5};
  realtime core_offsets [6] = '{-0.001, 0.0, 0.001, 0.25, 0.5, 0.75};

  opn dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .res_c0_0_data  ('0),
    .res_c0_0_valid (1'b0),
    .res_c0_1_data  ('0),
    .res_c0_1_valid (1'b0),
    .res_c1_0_data  ('0),
    .res_c1_0_valid (1'b0),
    .res_c1_1_data  ('0),
    .res_c1_1_valid (1'b0),
    .res_c2_0_data  ('0),
    .res_c2_0_valid (1'b0),
    .res_c2_1_data  ('0),
    .res_c2_1_valid (1'b0),
    .res_c3_0_data  ('0),
    .res_c3_0_valid (1'b0),
    .res_c3_1_data  ('0),
    .res_c3_1_valid (1'b0),
    .res_c4_0_data  ('0),
    .res_c4_0_valid (1'b0),
    .res_c4_1_data  ('0),
    .res_c4_1_valid (1'b0),
    .res_c5_0_data  ('0),
    .res_c5_0_valid (1'b0),
    .res_c5_1_data  ('0),
    .res_c5_1_valid (1'b0),
    .res_c6_0_data  ('0),
    .res_c6_0_valid (1'b0),
    .res_c6_1_data  ('0),
    .res_c6_1_valid (1'b0),
    .res_c7_0_data  ('0),
    .res_c7_0_valid (1'b0),
    .res_c7_1_data  ('0),
    .res_c7_1_valid (1'b0),
    .opd_c0_0_data  (),
    .opd_c0_0_valid (),
    .opd_c0_1_data  (),
    .opd_c0_1_valid (),
    .opd_c0_2_data  (),
    .opd_c0_2_valid (),
    .opd_c1_0_data  (),
    .opd_c1_0_valid (),
    .opd_c1_1_data  (),
    .opd_c1_1_valid (),
    .opd_c1_2_data  (),
    .opd_c1_2_valid (),
    .opd_c2_0_data  (),
    .opd_c2_0_valid (),
    .opd_c2_1_data  (),
    .opd_c2_1_valid (),
    .opd_c2_2_data  (),
    .opd_c2_2_valid (),
    .opd_c3_0_data  (),
    .opd_c3_0_valid (),
    .opd_c3_1_data  (),
    .opd_c3_1_valid (),
    .opd_c3_2_data  (),
    .opd_c3_2_valid (),
    .opd_c4_0_data  (),
    .opd_c4_0_valid (),
    .opd_c4_1_data  (),
    .opd_c4_1_valid (),
    .opd_c4_2_data  (),
    .opd_c4_2_valid (),
    .opd_c5_0_data  (),
    .opd_c5_0_valid (),
    .opd_c5_1_data  (),
    .opd_c5_1_valid (),
    .opd_c5_2_data  (),
    .opd_c5_2_valid (),
    .opd_c6_0_data  (),
    .opd_c6_0_valid (),
    .opd_c6_1_data  (),
    .opd_c6_1_valid (),
    .opd_c6_2_data  (),
    .opd_c6_2_valid (),
    .opd_c7_0_data  (),
    .opd_c7_0_valid (),
    .opd_c7_1_data  (),
    .opd_c7_1_valid (),
    .opd_c7_2_data  (),
    .opd_c7_2_valid (),
    .ring_in_data   ('0),
    .ring_in_tag    ('0),
    .ring_out_data  (),
    .ring_out_tag   (),
    .seq_start      (1'b0),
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

  // Watch every SRAM for a clock edge with chip enable
  bind fakeram7_256x34 scan_sram_watch u_scan_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));

  // Watch for an acknowledge without a request, sampled in the high phase
  // of ctl_clk, after ctl_ack has settled and before the bench moves ctl_req
  always @(posedge ctl_clk) begin
    if (ack_watching) begin
      #(control_half / 2);
      if (ctl_ack !== 1'b0 && ctl_req !== 1'b1) begin
        false_acks++;
        errors++;
        if (false_acks <= 10) begin
          $error("scan_tb: ctl_ack=%b at %.1f ns with ctl_req low", ctl_ack, $realtime);
        end
      end
    end
  end

  // With the sweep of exit phases, watch the acknowledge at every change too,
  // from one step after the exit, since the host samples it at any edge
  bit ack_watching_always = 1'b0;
  always @(ctl_ack or ack_watching_always) begin
    if (ack_watching_always && ctl_ack !== 1'b0 && ctl_req !== 1'b1) begin
      false_acks++;
      errors++;
      if (false_acks <= 10) begin
        $error("scan_tb: ctl_ack=%b at %.3f ns with ctl_req low", ctl_ack, $realtime);
      end
    end
  end

  // Read chain lengths and inversions from the chain list
  task automatic read_chains();
    string path;
    string line;
    string clock;
    int file;
    int chain;
    int length;
    int inversions;
    int found = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_tb: FAIL, no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_tb: FAIL, cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d clock %s length %d inversions %d",
                  chain, clock, length, inversions) == 4) begin
        if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
          $fatal(1, "scan_tb: FAIL, bad line in %s: %s", path, line);
        end
        chain_length[chain] = length;
        chain_inversions[chain] = inversions;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "scan_tb: FAIL, %0d chains in %s, expected %0d", found, path, CHAINS);
    end
    $display("scan_tb: read %0d chains from %s", found, path);
  endtask

  // One request on the control port
  task automatic request(input logic write, input logic [11:0] address,
                         input logic [31:0] data, output logic error,
                         output logic [31:0] read_data);
    int cycles = 0;
    @(negedge ctl_clk);
    ctl_req = 1'b1;
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = data;
    do begin
      @(negedge ctl_clk);
      cycles++;
    end while (ctl_ack !== 1'b1 && cycles < 100);
    error = ctl_err;
    read_data = ctl_rdata;
    ctl_req = 1'b0;
    if (ctl_ack !== 1'b1) begin
      $error("scan_tb: no acknowledge for address 0x%03h", address);
      errors++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic error;
    logic [31:0] read_data;
    request(1'b1, address, data, error, read_data);
    if (error !== 1'b0) begin
      $error("scan_tb: write of 0x%08h to 0x%03h answered ctl_err=%b", data, address, error);
      errors++;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    request(1'b0, address, '0, error, data);
    if (error !== 1'b0) begin
      $error("scan_tb: read of 0x%03h answered ctl_err=%b", address, error);
      errors++;
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      $error("scan_tb: %s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data,
             expected);
      errors++;
    end else begin
      $display("scan_tb: %s reads 0x%08h", name, data);
    end
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data,
                               input string name);
    logic error;
    logic [31:0] read_data;
    request(1'b1, address, data, error, read_data);
    if (error !== 1'b1) begin
      $error("scan_tb: %s (0x%03h) answered ctl_err=%b, expected a refusal", name, address,
             error);
      errors++;
    end else begin
      $display("scan_tb: %s refused", name);
    end
  endtask

  // Load and read one table word (LOAD_LO, LOAD_HI, READ_SEL, READ_LO, READ_HI)
  task automatic load_word(input logic [33:0] word, input logic [31:0] place);
    write_register(12'h000, word[31:0]);
    write_register(12'h001, place | 32'(word[33:32]));
  endtask

  task automatic check_word(input logic [33:0] word, input logic [31:0] place, input string when,
                            output bit kept);
    logic [31:0] low;
    logic [31:0] high;
    write_register(12'h002, place);
    read_register(12'h003, low);
    read_register(12'h004, high);
    kept = {high[1:0], low} === word;
    if (!kept) begin
      $error("scan_tb: %s, table %0d bank %0d slot %0d reads %h, loaded %h", when,
             place[27:24], place[16], place[15:8], {high[1:0], low}, word);
      errors++;
    end
  endtask

  // Assert both resets for some cycles of each clock
  task automatic reset_all(input int control_cycles);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (control_cycles) @(negedge ctl_clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (4) @(negedge ctl_clk);
  endtask

  // Shift a pattern through the chains of one clock and compare what leaves
  task automatic shift(input bit control, input int seed);
    int first = control ? CONTROL_CHAIN : 0;
    int last = control ? CONTROL_CHAIN : CONTROL_CHAIN - 1;
    int longest = 0;
    int compared = 0;
    int failed = 0;
    int random_state = seed;
    string clock_name = control ? "ctl_clk" : "clk";
    logic pattern [CHAINS][$];

    // Run both clocks for the longest chain of either, so that the short
    // control chain also ends on random data rather than a flushed constant
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end

    for (int cycle = 0; cycle < longest + FLUSH; cycle++) begin
      if (control) begin
        @(negedge ctl_clk);
      end else begin
        @(negedge clk);
      end
      for (int chain = first; chain <= last; chain++) begin
        int length = chain_length[chain];
        logic expected;
        logic bit_in;
        if (cycle >= length) begin
          expected = pattern[chain][cycle - length] ^ logic'(chain_inversions[chain] % 2);
          compared++;
          if (scan_out[chain] !== expected) begin
            failed++;
            if (failed <= 10) begin
              $error("scan_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
            end
          end
        end
        // Open with 0011 for a readable trace, then go on at random
        bit_in = cycle < 8 ? logic'((cycle / 2) % 2) : logic'($random(random_state));
        pattern[chain].push_back(bit_in);
        scan_in[chain] = bit_in;
      end
    end
    errors += failed;
    $display("scan_tb: shifted %0d cycles on %s, %0d bits compared, %0d wrong",
             longest + FLUSH, clock_name, compared, failed);
  endtask


  // Counts and the cleared port after one exit from shift
  task automatic check_after_exit(input string when);
    $display("scan_tb: %0d SRAM clock edges with chip enable (%0d writes) %s%s",
             sram_enables - round_enables, sram_writes - round_writes, "from shift to the end of reset", when);
    if (sram_enables != round_enables) begin
      $error("scan_tb: an SRAM was enabled during shift or the reset after it%s", when);
      errors++;
    end

    // Check the control port is cleared
    check_register(12'h010, 32'h0000_0000, "STATUS");
    check_register(12'h011, 32'h0000_0400, "FLAGS");
    check_register(12'h002, 32'h0000_0000, "READ_SEL");
    check_register(12'h004, 32'h0000_0000, "READ_HI");

    // Aim the refused upper half at a loaded word with other upper bits, so
    // that a write that slips through also shows in the readback
    write_refused(12'h001, places[0] | {30'd0, ~words[0][33:32]}, "LOAD_HI before LOAD_LO");
  endtask

  // Read the words back and give the verdict
  task automatic finish_run(input string exit_order);
    bit kept;
    for (int index = 0; index < WORDS; index++) begin
      check_word(words[index], places[index], "after shift", kept);
      words_changed += kept ? 0 : 1;
    end

    $display("scan_tb: exit %s: %0d SRAM enables (%0d writes), %0d words changed, %0d false acks",
             exit_order, sram_enables, sram_writes, words_changed, false_acks);
    if (errors == 0) begin
      $display("scan_tb: PASS, exit %s, %0d chains shifted, %0d table words kept, port cleared",
               exit_order, CHAINS, WORDS);
      $finish;
    end else begin
      $fatal(1, "scan_tb: FAIL, exit %s, %0d errors", exit_order, errors);
    end
  endtask

  // Release 1.1: shift, then lower scan_en, test_mode and both resets in one
  // step, at each pair of phases against ctl_clk and clk. The SRAMs must stay
  // disabled, no acknowledge may come without a request, and the port must
  // be cleared after each exit.
  task automatic sweep_phases(input int seed);
    int round = 0;
    foreach (control_offsets[control_index]) begin
      foreach (core_offsets[core_index]) begin
        realtime control_edge;
        realtime exit_time;
        realtime core_edge;
        realtime shift_by;
        realtime control_offset = control_offsets[control_index];
        realtime core_offset = core_offsets[core_index];
        round++;

        // Shift at 100 MHz, then run clk at 1 GHz while still in shift
        @(negedge ctl_clk);
        core_half = control_half;
        test_mode = 1'b1;
        scan_en = 1'b1;
        round_enables = sram_enables;
        round_writes = sram_writes;
        watching = 1'b1;
        fork
          shift(1'b0, seed * 1000 + round);
          shift(1'b1, seed * 1000 + round + 500);
        join
        @(negedge ctl_clk);
        core_half = 0.5;

        // Place the exit after a ctl_clk edge, and move the clk edges to it
        @(posedge ctl_clk);
        control_edge = $realtime;
        exit_time = control_edge + 2.0 * control_half + control_offset;
        @(posedge clk);
        core_edge = $realtime;
        shift_by = (exit_time - core_offset) - core_edge;
        shift_by = shift_by - $floor(shift_by);
        if (shift_by >= 0.0005 && shift_by <= 0.9995) begin
          core_pause = shift_by;
        end
        #(exit_time - $realtime);
        scan_en = 1'b0;
        test_mode = 1'b0;
        rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        #0.001;
        ack_watching_always = 1'b1;
        $display("scan_tb: round %0d: exit at %.3f ns, %.3f ns after a ctl_clk edge, %.3f ns after a clk edge",
                 round, exit_time, control_offset, core_offset);
        repeat (4) @(negedge ctl_clk);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        repeat (4) @(negedge ctl_clk);
        watching = 1'b0;
        check_after_exit($sformatf(", round %0d", round));
        ack_watching_always = 1'b0;
      end
    end
    $display("scan_tb: %0d exits swept", round);
  endtask

  initial begin
    int seed;
    string exit_order;
    bit kept;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("exit=%s", exit_order)) begin
      exit_order = "ordered";
    end
    if (exit_order != "ordered" && exit_order != "together" && exit_order != "phases") begin
      $fatal(1, "scan_tb: FAIL, +exit=%s, expected ordered, together or phases", exit_order);
    end
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_tb: chain %2d  %0d cells, %0d inversions", chain, chain_length[chain],
               chain_inversions[chain]);
    end

    // Load one word into each bank through the control port
    $display("scan_tb: reset and load %0d table words", WORDS);
    reset_all(8);
    for (int index = 0; index < WORDS; index++) begin
      automatic logic [7:0] slot = 8'($random(seed));
      words[index] = {2'($random(seed)), 32'($random(seed))};
      places[index] = {4'(index / 2), 7'd0, 1'(index % 2), slot, 8'd0};
      load_word(words[index], places[index]);
    end
    for (int index = 0; index < WORDS; index++) begin
      check_word(words[index], places[index], "before shift", kept);
    end

    if (exit_order == "phases") begin
      sweep_phases(seed);
      finish_run(exit_order);
    end

    // Shift every chain at 100 MHz in test mode
    $display("scan_tb: shift");
    @(negedge ctl_clk);
    core_half = control_half;
    test_mode = 1'b1;
    scan_en = 1'b1;
    watching = 1'b1;
    fork
      shift(1'b0, seed);
      shift(1'b1, seed + 1);
    join

    if (exit_order == "ordered") begin
      // Leave shift under reset, and hold the resets until test mode has ended,
      // because the synchronizers hold shifted data until they are reset.
      $display("scan_tb: leave shift in order, reset and read the words back");
      @(negedge ctl_clk);
      scan_en = 1'b0;
      rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      ack_watching = 1'b1;
      repeat (4) @(negedge ctl_clk);
      test_mode = 1'b0;
      core_half = 0.5;
      reset_all(4);
    end else begin
      // Drop test mode together with the resets. The synchronizers and the
      // access registers still hold shifted data for the first edges, so
      // this order is expected to fail.
      $display("scan_tb: leave shift and test mode at once, reset and read the words back");
      @(negedge ctl_clk);
      scan_en = 1'b0;
      test_mode = 1'b0;
      rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      core_half = 0.5;
      ack_watching = 1'b1;
      reset_all(4);
    end
    watching = 1'b0;
    check_after_exit("");
    finish_run(exit_order);
  end

endmodule
