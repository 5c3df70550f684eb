// Operand network testbench

module opn_tb;

  timeunit 1ns;
  // A step of 1 fs keeps every clock edge where the period puts it: at 1 ps, a half period of 416.5 ps moved
  timeprecision 1fs;
  localparam realtime TIME_STEP_NS = 1.0e-6;

  localparam logic [11:0] LOAD_LO = 12'h000;
  localparam logic [11:0] LOAD_HI = 12'h001;
  localparam logic [11:0] READ_SEL = 12'h002;
  localparam logic [11:0] READ_LO = 12'h003;
  localparam logic [11:0] READ_HI = 12'h004;
  localparam logic [11:0] ACTIVATE = 12'h008;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] FLAGS = 12'h011;

  localparam int RES_NONE = 0;
  localparam int RES_ALL = 1;
  localparam int RES_RANDOM = 2;
  localparam int RES_PULSE = 3;

  // Clocks and resets
  real         period_ns;
  real         ctl_half_ns;
  real         ctl_stretch_ns;
  realtime     ctl_origin;
  bit          core_clock_hold;
  realtime     clk_tick_ns;
  event        clk_tick;
  realtime     quiet_from_ns;
  realtime     quiet_to_ns;
  int          quiet_breaks;
  logic        clk;
  logic        ctl_clk;
  logic        rst_n;
  logic        ctl_rst_n;

  // Ports
  logic [15:0]       res_valid;
  logic [15:0][31:0] res_data;
  logic [23:0]       opd_valid;
  logic [23:0][31:0] opd_data;
  logic [63:0]       ring_in_data;
  logic [7:0]        ring_in_tag;
  logic [63:0]       ring_out_data;
  logic [7:0]        ring_out_tag;
  logic              seq_start;
  logic              ctl_req;
  logic              ctl_write;
  logic [11:0]       ctl_addr;
  logic [31:0]       ctl_wdata;
  logic              ctl_ack;
  logic              ctl_err;
  logic [31:0]       ctl_rdata;
  logic              ctl_irq;
  logic              scan_en;
  logic              test_mode;
  logic [15:0]       scan_in;
  logic [15:0]       scan_out;

  // Expected core outputs
  logic [23:0]       exp_opd_valid;
  logic [23:0][31:0] exp_opd_data;
  logic [63:0]       exp_ring_out_data;
  logic [7:0]        exp_ring_out_tag;

  opn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .res_c0_0_data  (res_data[0]),
    .res_c0_0_valid (res_valid[0]),
    .res_c0_1_data  (res_data[1]),
    .res_c0_1_valid (res_valid[1]),
    .res_c1_0_data  (res_data[2]),
    .res_c1_0_valid (res_valid[2]),
    .res_c1_1_data  (res_data[3]),
    .res_c1_1_valid (res_valid[3]),
    .res_c2_0_data  (res_data[4]),
    .res_c2_0_valid (res_valid[4]),
    .res_c2_1_data  (res_data[5]),
    .res_c2_1_valid (res_valid[5]),
    .res_c3_0_data  (res_data[6]),
    .res_c3_0_valid (res_valid[6]),
    .res_c3_1_data  (res_data[7]),
    .res_c3_1_valid (res_valid[7]),
    .res_c4_0_data  (res_data[8]),
    .res_c4_0_valid (res_valid[8]),
    .res_c4_1_data  (res_data[9]),
    .res_c4_1_valid (res_valid[9]),
    .res_c5_0_data  (res_data[10]),
    .res_c5_0_valid (res_valid[10]),
    .res_c5_1_data  (res_data[11]),
    .res_c5_1_valid (res_valid[11]),
    .res_c6_0_data  (res_data[12]),
    .res_c6_0_valid (res_valid[12]),
    .res_c6_1_data  (res_data[13]),
    .res_c6_1_valid (res_valid[13]),
    .res_c7_0_data  (res_data[14]),
    .res_c7_0_valid (res_valid[14]),
    .res_c7_1_data  (res_data[15]),
    .res_c7_1_valid (res_valid[15]),
    .opd_c0_0_data  (opd_data[0]),
    .opd_c0_0_valid (opd_valid[0]),
    .opd_c0_1_data  (opd_data[1]),
    .opd_c0_1_valid (opd_valid[1]),
    .opd_c0_2_data  (opd_data[2]),
    .opd_c0_2_valid (opd_valid[2]),
    .opd_c1_0_data  (opd_data[3]),
    .opd_c1_0_valid (opd_valid[3]),
    .opd_c1_1_data  (opd_data[4]),
    .opd_c1_1_valid (opd_valid[4]),
    .opd_c1_2_data  (opd_data[5]),
    .opd_c1_2_valid (opd_valid[5]),
    .opd_c2_0_data  (opd_data[6]),
    .opd_c2_0_valid (opd_valid[6]),
    .opd_c2_1_data  (opd_data[7]),
    .opd_c2_1_valid (opd_valid[7]),
    .opd_c2_2_data  (opd_data[8]),
    .opd_c2_2_valid (opd_valid[8]),
    .opd_c3_0_data  (opd_data[9]),
    .opd_c3_0_valid (opd_valid[9]),
    .opd_c3_1_data  (opd_data[10]),
    .opd_c3_1_valid (opd_valid[10]),
    .opd_c3_2_data  (opd_data[11]),
    .opd_c3_2_valid (opd_valid[11]),
    .opd_c4_0_data  (opd_data[12]),
    .opd_c4_0_valid (opd_valid[12]),
    .opd_c4_1_data  (opd_data[13]),
    .opd_c4_1_valid (opd_valid[13]),
    .opd_c4_2_data  (opd_data[14]),
    .opd_c4_2_valid (opd_valid[14]),
    .opd_c5_0_data  (opd_data[15]),
    .opd_c5_0_valid (opd_valid[15]),
    .opd_c5_1_data  (opd_data[16]),
    .opd_c5_1_valid (opd_valid[16]),
    .opd_c5_2_data  (opd_data[17]),
    .opd_c5_2_valid (opd_valid[17]),
    .opd_c6_0_data  (opd_data[18]),
    .opd_c6_0_valid (opd_valid[18]),
    .opd_c6_1_data  (opd_data[19]),
    .opd_c6_1_valid (opd_valid[19]),
    .opd_c6_2_data  (opd_data[20]),
    .opd_c6_2_valid (opd_valid[20]),
    .opd_c7_0_data  (opd_data[21]),
    .opd_c7_0_valid (opd_valid[21]),
    .opd_c7_1_data  (opd_data[22]),
    .opd_c7_1_valid (opd_valid[22]),
    .opd_c7_2_data  (opd_data[23]),
    .opd_c7_2_valid (opd_valid[23]),
    .ring_in_data  (ring_in_data),
    .ring_in_tag   (ring_in_tag),
    .ring_out_data (ring_out_data),
    .ring_out_tag  (ring_out_tag),
    .seq_start     (seq_start),
    .ctl_req       (ctl_req),
    .ctl_write     (ctl_write),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_ack       (ctl_ack),
    .ctl_err       (ctl_err),
    .ctl_rdata     (ctl_rdata),
    .ctl_irq       (ctl_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  opn_model model (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .ring_in_data  (ring_in_data),
    .ring_in_tag   (ring_in_tag),
    .seq_start     (seq_start),
    .ctl_req       (ctl_req),
    .ctl_write     (ctl_write),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .test_mode     (test_mode),
    .opd_valid     (exp_opd_valid),
    .opd_data      (exp_opd_data),
    .ring_out_data (exp_ring_out_data),
    .ring_out_tag  (exp_ring_out_tag)
  );

  // Run state
  string       test_name;
  int          seed;
  int          errors;
  longint      cycle;
  longint      requests;
  bit          finished;
  bit          trace;
  logic [63:0] seed_value;

  logic [33:0] plan [9][2][256];

  // Core input drive
  int          res_mode;
  int          res_valid_pct;
  int          pulse_pct;
  bit          stamp_mode;
  int          ring_match_pct;
  int          ring_empty_pct;
  int          strobe_period;
  longint      strobe_request;
  longint      last_strobe;
  bit          after_reset_access;

  // Measurements
  longint      measure_from;
  longint      measure_to;
  longint      moves;
  longint      measured_cycles;
  realtime     measure_start_ns;
  realtime     measure_end_ns;
  bit          stamp_check;
  bit          pair_seen [18][26];

  // Control port drive
  bit          side_done;
  bit          post_valid;
  bit          post_write;
  logic [11:0] post_addr;
  logic [31:0] post_wdata;
  event        request_done;
  int          driver_state;
  int          driver_wait;
  bit          result_err;
  logic [31:0] result_rdata;
  bit          strobe_on_ack;
  longint      last_ack_cycle;
  bit          slow_ack_reported;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  bit          change_fields;
  bit          hold_core_on_request;
  bit          drop_in_reset;
  bit          result_dropped;
  int          idle_cycles;
  int          taken_cycles;

  // Bank seen at the ports in the activation race
  bit          race_check;
  int          race_bank;
  int          race_target;
  longint      race_deadline;
  longint      race_change;
  int          race_changes;
  int          race_late;
  int          race_in_flight;
  longint      single_inserts;

  // Control reset timing as the bench predicts it, and every acknowledge seen
  realtime     request_raised_ns;
  realtime     carry_at;
  realtime     core_half_reset_at;
  longint      ack_pulses;

  // SRAM enables, as the SRAM models count them
  int          sram_seen;
  int          sram_accesses;
  bit          sram_access_last;

  // Keep the generators in a class, whose methods Verilator compiles once instead of at every call
  class stimulus;
    // Register-file entries, as in the model
    localparam int ENTRIES = 8;

    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0] ^ state[63:32];
    endfunction

    function int below(input int limit);
      return int'(next() % 32'(limit));
    endfunction

    function logic [33:0] with_parity(input logic [32:0] body);
      return {^body, body};
    endfunction

    function logic [33:0] cluster_word(input int lane0, input int lane1, input int lane2, input int select0,
                                       input int select1, input int select2, input int write0, input int write1);
      return with_parity({3'(write1), 3'(write0), 4'(select2), 4'(select1), 4'(select0), 5'(lane2), 5'(lane1),
                          5'(lane0)});
    endfunction

    function logic [33:0] ring_word(input int insert0, input int insert1, input bit insert_enable,
                                    input int insert_tag, input bit extract_enable, input int extract_tag,
                                    input int reserved);
      return with_parity({5'(reserved), 8'(extract_tag), extract_enable, 8'(insert_tag), insert_enable, 5'(insert1),
                          5'(insert0)});
    endfunction

    function int random_source();
      int roll;
      roll = below(100);
      if (roll < 75)
        return below(18);
      if (roll < 88)
        return 31;
      return 18 + below(13);
    endfunction

    function int random_select();
      int roll;
      roll = below(100);
      if (roll < 45)
        return below(8);
      if (roll < 80)
        return 8 + below(3);
      if (roll < 90)
        return 11 + below(4);
      return 15;
    endfunction

    function logic [33:0] random_cluster_word();
      return cluster_word(random_source(), random_source(), random_source(), random_select(), random_select(),
                          random_select(), below(8), below(8));
    endfunction

    function logic [33:0] random_ring_word(input bit reserved_bits);
      return ring_word(random_source(), random_source(), below(100) < 70, 1 + below(255), below(100) < 70,
                       1 + below(255), reserved_bits ? below(32) : 0);
    endfunction

    // Every lane names a valid source and every operand reads a valid word
    function logic [33:0] busy_cluster_word(input int slot);
      int select [3];
      int write0;
      int write1;
      for (int k = 0; k < 3; k++)
        select[k] = below(8 + 3);
      write0 = below(8);
      write1 = below(8);
      if (slot < 4) begin
        write0 = (2 * slot) % ENTRIES;
        write1 = (2 * slot + 1) % ENTRIES;
        for (int k = 0; k < 3; k++)
          if (select[k] == 8 || select[k] == 9)
            select[k] = 10;
      end
      for (int k = 0; k < 3; k++)
        if (select[k] < 8 && select[k] >= ENTRIES)
          select[k] = select[k] % ENTRIES;
      return cluster_word(below(18), below(18), below(18), select[0], select[1], select[2], write0, write1);
    endfunction

    function logic [33:0] busy_ring_word();
      return ring_word(below(18), below(18), 1'b1, 1 + below(255), 1'b1, 1 + below(255), 0);
    endfunction

    // Register-file hazards, one class of word a slot
    function logic [33:0] hazard_word(input int slot);
      int e;
      int f;
      e = below(ENTRIES);
      f = (e + 1 + below(ENTRIES - 1)) % ENTRIES;
      case (slot)
        0, 1, 2, 3: return cluster_word(below(16), below(16), 31, 15, 10, 15, (2 * slot) % ENTRIES,
                                        (2 * slot + 1) % ENTRIES);
        4: return cluster_word(below(18), below(18), below(18), e, 10, e, e, e);
        5: return cluster_word(below(18), 31, 31, e, 15, f, e, f);
        6: return cluster_word(31, below(18), 31, 15, e, f, f, e);
        7: return cluster_word(below(18), 31, 31, 8, e, 15, e, f);
        8: return cluster_word(below(18), below(18), 31, e, 9, f, f, e);
        9: return cluster_word(31, 31, 31, e, f, 15, e, f);
        10: return cluster_word(18 + below(13), 18 + below(13), 18 + below(13), e, 11 + below(4), 10, e, e);
        11: return cluster_word(31, 31, below(18), 10, 10, 10, e, f);
        12, 13, 14, 15, 16, 17, 18, 19:
          return cluster_word(below(18), below(18), below(18), 8, 9, slot % ENTRIES, below(8), below(8));
        20, 21, 22, 23:
          return cluster_word(31, 31, 31, (2 * slot) % ENTRIES, (2 * slot + 1) % ENTRIES, 15, below(8), below(8));
        default: return random_cluster_word();
      endcase
    endfunction

  endclass

  stimulus flow;
  stimulus drive;
  stimulus jumble;

  function automatic logic [63:0] mix_seed(input string name, input int number);
    logic [63:0] value;
    value = 64'h9e37_79b9_7f4a_7c15 ^ (64'(number) * 64'h0000_0100_0000_01b3);
    for (int i = 0; i < name.len(); i++)
      value = (value ^ 64'(name[i])) * 64'h0000_0100_0000_01b3;
    return (value == 0) ? 64'h1 : value;
  endfunction

  // Reporting
  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %t, core cycle %0d: %s", $realtime, model.core_cycle, text);
  endfunction

  // Clocks, started once the period is known
  // clk_tick_ns is the last half-period step of the core clock, where clk changes unless it is held
  task automatic run_core_clock();
    clk = 1'b0;
    clk_tick_ns = $realtime;
    forever begin
      #(period_ns / 2.0);
      clk_tick_ns = $realtime;
      if (clk || !core_clock_hold)
        clk = ~clk;
      -> clk_tick;
    end
  endtask

  // The first step of the core clock after the given time
  function automatic realtime clk_tick_after(input realtime t);
    realtime tick;
    tick = clk_tick_ns;
    while (tick < t + 0.5 * TIME_STEP_NS)
      tick += period_ns / 2.0;
    return tick;
  endfunction

  // Count clk edges from the time step of quiet_from_ns up to, not including, that of quiet_to_ns
  always @(clk)
    if ($realtime > quiet_from_ns - 0.5 * TIME_STEP_NS && $realtime < quiet_to_ns - 0.5 * TIME_STEP_NS)
      quiet_breaks++;

  task automatic run_control_clock(input real phase_ns);
    ctl_clk = 1'b0;
    #(phase_ns);
    forever begin
      ctl_clk = 1'b1;
      ctl_origin = $realtime;
      #(ctl_half_ns);
      ctl_clk = 1'b0;
      #(ctl_half_ns + ctl_stretch_ns);
      ctl_stretch_ns = 0.0;
    end
  endtask

  // Move the control clock against the core clock by a fraction of a core cycle
  task automatic shift_control_phase();
    real half;
    real residue;
    real target;
    half = period_ns / 2.0;
    @(posedge ctl_clk);
    residue = $realtime - half * $floor($realtime / half);
    target = half * (0.3 + 0.4 * real'(flow.below(1000)) / 1000.0);
    ctl_stretch_ns = target - residue + 2.0 * half * real'(1 + flow.below(4));
    @(posedge ctl_clk);
  endtask

  function automatic real grid_distance(input real t, input real origin, input real step);
    real r;
    r = (t - origin) - step * $floor((t - origin) / step);
    return (r < step - r) ? r : step - r;
  endfunction

  // Wait a random time, keeping a pin change clear of every clock edge
  task automatic wait_clear(input real span_ns);
    real target;
    int tries;
    tries = 0;
    do begin
      target = $realtime + span_ns * real'(flow.below(1000)) / 1000.0;
      tries++;
    end while (tries < 200 && (grid_distance(target, 0.0, period_ns / 2.0) < 0.05 * period_ns
                               || grid_distance(target, ctl_origin, ctl_half_ns) < 0.05));
    #(target - $realtime);
  endtask

  // Core checks and drive, in the middle of every cycle
  always @(negedge clk) begin
    cycle++;
    if (model.core_checking && !finished)
      check_core();
    if (race_check && !finished)
      check_race();
    if (model.sram_checking && !finished)
      check_sram();
    sram_seen = sram_activity::enables;
    drive_core();
  end

  // The running bank of each table is read at every edge, and an idle bank only in the cycle of its access. One
  // request is in flight at a time, so two accesses never meet in one cycle or follow in the next.
  function automatic void check_sram();
    int enabled;
    int extra;
    string state;
    enabled = sram_activity::enables - sram_seen;
    extra = enabled - model.sram_reads;
    if (extra < 0 || extra > 1 || (extra == 1 && (model.core_in_reset || model.core_test_mode))) begin
      state = model.core_in_reset ? ", in core reset" : model.core_test_mode ? ", in test mode" : "";
      fail($sformatf("%0d SRAMs enabled at the last clk edge, the schedule reads %0d%s", enabled, model.sram_reads,
                     state));
    end else if (extra == 1 && sram_access_last) begin
      fail("an idle bank enabled in two consecutive cycles");
    end
    sram_access_last = extra == 1;
    if (extra == 1)
      sram_accesses++;
  endfunction

  function automatic void check_core();
    int source;
    longint stamp;
    for (int p = 0; p < 24; p++)
      if (opd_valid[p] !== exp_opd_valid[p] || opd_data[p] !== exp_opd_data[p])
        fail($sformatf("opd_c%0d_%0d expected valid %0b data %08h, got valid %0b data %08h",
                       p / 3, p % 3, exp_opd_valid[p], exp_opd_data[p], opd_valid[p], opd_data[p]));
    if (ring_out_tag !== exp_ring_out_tag || ring_out_data !== exp_ring_out_data)
      fail($sformatf("ring_out expected tag %02h data %016h, got tag %02h data %016h",
                     exp_ring_out_tag, exp_ring_out_data, ring_out_tag, ring_out_data));
    if (model.insert_named == 2'b01 || model.insert_named == 2'b10)
      single_inserts++;
    if (cycle >= measure_from && cycle < measure_to) begin
      moves += $countones(opd_valid) + model.insert_words;
      measured_cycles++;
    end
    if (stamp_check) begin
      stamp = cycle - 3;
      for (int p = 0; p < 24; p++)
        if (opd_valid[p] === 1'b1) begin
          if (opd_data[p][31:16] !== stamp[15:0])
            fail($sformatf("opd_c%0d_%0d carries a word presented in cycle %0d, not 3 cycles earlier",
                           p / 3, p % 3, opd_data[p][31:16]));
          source = int'(opd_data[p][15:8]);
          if (source < 18)
            pair_seen[source][p] = 1'b1;
        end
      for (int h = 0; h < 2; h++)
        if (model.insert_named[h]) begin
          if (ring_out_data[32*h + 16 +: 16] !== stamp[15:0])
            fail($sformatf("ring_out word %0d carries a word presented in cycle %0d, not 3 cycles earlier",
                           h, ring_out_data[32*h + 16 +: 16]));
          source = int'(ring_out_data[32*h + 8 +: 8]);
          if (source < 18)
            pair_seen[source][24 + h] = 1'b1;
        end
    end
  endfunction

  task automatic drive_core();
    logic [33:0] current;
    int roll;
    bit valid;
    for (int i = 0; i < 16; i++) begin
      case (res_mode)
        RES_ALL: valid = 1'b1;
        RES_RANDOM: valid = drive.below(100) < res_valid_pct;
        RES_PULSE: valid = !res_valid[i] && drive.below(1000) < pulse_pct;
        default: valid = 1'b0;
      endcase
      res_valid[i] = valid;
      res_data[i] = stamp_mode ? {cycle[15:0], 8'(i), 8'(drive.below(256))} : drive.next();
    end

    current = model.ring_word_now();
    roll = drive.below(100);
    if (roll < ring_match_pct && current[19]) begin
      ring_in_tag = current[27:20];
    end else if (roll >= 100 - ring_empty_pct) begin
      ring_in_tag = 8'h00;
    end else begin
      ring_in_tag = 8'(1 + drive.below(255));
    end
    if (ring_in_tag == 8'h00 && roll >= 100 - ring_empty_pct)
      ring_in_data = '0;
    else if (stamp_mode)
      ring_in_data = {cycle[15:0], 8'd17, 8'(drive.below(256)), cycle[15:0], 8'd16, 8'(drive.below(256))};
    else
      ring_in_data = {drive.next(), drive.next()};

    seq_start = 1'b0;
    if (cycle == strobe_request || (strobe_period > 0 && cycle - last_strobe >= strobe_period)) begin
      seq_start = 1'b1;
      last_strobe = cycle;
    end

    // Access every input in the first cycle after a core reset
    if (after_reset_access && model.core_first_free_cycle()) begin
      after_reset_access = 1'b0;
      res_valid = '1;
      ring_in_tag = 8'(1 + drive.below(255));
      ring_in_data = {drive.next(), drive.next()};
      seq_start = 1'b1;
      last_strobe = cycle;
      $display("  first cycle after the core reset: results, ring word (tag %02h) and seq_start presented",
               ring_in_tag);
    end
  endtask

  // Control checks, in the middle of every control cycle
  always @(negedge ctl_clk) begin
    string why;
    if (model.ctl_checking && !finished) begin
      if (model.ctl_quiet()) begin
        if (ctl_ack !== 1'b0 || ctl_err !== 1'b0 || ctl_rdata !== 32'h0 || ctl_irq !== 1'b0)
          fail($sformatf("control outputs not 0 in control reset: ack %b err %b rdata %08h irq %b",
                         ctl_ack, ctl_err, ctl_rdata, ctl_irq));
      end else begin
        if (ctl_ack === 1'b1) begin
          if (!model.ctl_response(ctl_err, ctl_rdata, why))
            fail($sformatf("ctl_ack with err %b rdata %08h: %s", ctl_err, ctl_rdata, why));
        end else if (ctl_ack !== 1'b0 || ctl_err !== 1'b0 || ctl_rdata !== 32'h0) begin
          fail($sformatf("outside ctl_ack: ack %b err %b rdata %08h", ctl_ack, ctl_err, ctl_rdata));
        end
        if (!model.irq_allows(ctl_irq))
          fail($sformatf("ctl_irq is %b, flags are %03h", ctl_irq, model.flags));
        if (model.busy && model.busy_cycles > 40 && !slow_ack_reported) begin
          slow_ack_reported = 1'b1;
          fail("no ctl_ack within 40 control cycles");
        end
      end
    end
  end

  // Control port driver: hold the request until ctl_ack, then start the next one or drop it
  always @(negedge ctl_clk) begin
    case (driver_state)
      1: begin
        driver_wait++;
        if (ctl_ack === 1'b1 || driver_wait > 400) begin
          if (driver_wait > 400)
            fail($sformatf("request to 0x%03h never acknowledged", request_addr));
          result_err = ctl_err;
          result_rdata = ctl_rdata;
          result_dropped = 1'b0;
          if (trace)
            $display("  %t: %s 0x%03h data %08h answered err %b rdata %08h", $realtime,
                     request_write ? "write" : "read", request_addr, request_wdata, ctl_err, ctl_rdata);
          last_ack_cycle = cycle;
          requests++;
          if (strobe_on_ack) begin
            strobe_on_ack = 1'b0;
            strobe_request = cycle + 1;
          end
          core_clock_hold = 1'b0;
          idle_cycles = 0;
          driver_state = 2;
          -> request_done;
        end else if (drop_in_reset && model.ctl_in_reset) begin
          // Lower a request that a control reset dropped, so that the port does not take it again
          ctl_req = 1'b0;
          result_err = 1'b1;
          result_rdata = '0;
          result_dropped = 1'b1;
          drop_in_reset = 1'b0;
          idle_cycles = 0;
          driver_state = 2;
          -> request_done;
        end else begin
          if (model.busy && !model.ack_seen) begin
            taken_cycles++;
            if (change_fields)
              jumble_fields();
          end
          if (taken_cycles >= 2 || driver_wait >= 8)
            core_clock_hold = 1'b0;
        end
      end
      default: begin
        // Give a request whose fields will change three idle cycles first, because the port may still be
        // finishing the last handshake and would then take the request later than the model
        if (post_valid && (!change_fields || idle_cycles >= 3)) begin
          request_write = post_write;
          request_addr = post_addr;
          request_wdata = post_wdata;
          ctl_write = post_write;
          ctl_addr = post_addr;
          ctl_wdata = post_wdata;
          ctl_req = 1'b1;
          request_raised_ns = $realtime;
          post_valid = 1'b0;
          driver_wait = 0;
          taken_cycles = 0;
          core_clock_hold = hold_core_on_request;
          driver_state = 1;
        end else begin
          ctl_req = 1'b0;
          idle_cycles++;
          driver_state = 0;
        end
      end
    endcase
  end

  // Count acknowledges, so that one without a request shows
  always @(negedge ctl_clk)
    if (ctl_ack === 1'b1)
      ack_pulses++;

  // Change the fields of a request that the port has taken; it must ignore them until ctl_ack
  function automatic void jumble_fields();
    case (jumble.below(10))
      0: ctl_addr = LOAD_LO;
      1: ctl_addr = LOAD_HI;
      2: ctl_addr = READ_SEL;
      3: ctl_addr = READ_LO;
      4: ctl_addr = READ_HI;
      5: ctl_addr = ACTIVATE;
      6: ctl_addr = STATUS;
      7: ctl_addr = FLAGS;
      default: ctl_addr = 12'(jumble.next());
    endcase
    ctl_write = jumble.below(2) == 1;
    if (ctl_addr == request_addr && ctl_write == request_write)
      ctl_write = !ctl_write;
    ctl_wdata = jumble.next();
  endfunction

  task automatic ctl_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output bit err,
                            output logic [31:0] rdata);
    post_write = write;
    post_addr = addr;
    post_wdata = wdata;
    post_valid = 1'b1;
    @(request_done);
    err = result_err;
    rdata = result_rdata;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    bit err;
    logic [31:0] rdata;
    ctl_access(1'b1, addr, data, err, rdata);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    ctl_access(1'b0, addr, 32'h0, err, data);
  endtask

  function automatic logic [31:0] place(input int table_index, input int bank, input int slot);
    return (32'(table_index) << 24) | (32'(bank) << 16) | (32'(slot) << 8);
  endfunction

  task automatic load_word(input int table_index, input int bank, input int slot, input logic [33:0] word,
                           output bit ok);
    bit err_low;
    bit err_high;
    logic [31:0] rdata;
    ctl_access(1'b1, LOAD_LO, word[31:0], err_low, rdata);
    ctl_access(1'b1, LOAD_HI, place(table_index, bank, slot) | 32'(word[33:32]), err_high, rdata);
    ok = !err_low && !err_high;
  endtask

  task automatic load_plan(input int table_index, input int bank, input int first, input int count);
    bit ok;
    for (int s = first; s < first + count; s++)
      load_word(table_index, bank, s, plan[table_index][bank][s], ok);
  endtask

  // Repeat each word until both halves are taken
  task automatic load_plan_retry(input int table_index, input int bank, input int first, input int count);
    bit ok;
    int attempts;
    for (int s = first; s < first + count; s++) begin
      attempts = 0;
      do begin
        load_word(table_index, bank, s, plan[table_index][bank][s], ok);
        attempts++;
      end while (!ok && attempts < 40);
      if (!ok)
        fail($sformatf("table %0d bank %0d slot %0d never loaded", table_index, bank, s));
    end
  endtask

  task automatic read_word(input int table_index, input int bank, input int slot, output logic [33:0] word,
                           output bit err);
    bit err_select;
    bit err_high;
    logic [31:0] low;
    logic [31:0] high;
    ctl_access(1'b1, READ_SEL, place(table_index, bank, slot), err_select, low);
    ctl_access(1'b0, READ_LO, 32'h0, err, low);
    ctl_access(1'b0, READ_HI, 32'h0, err_high, high);
    word = {high[1:0], low};
  endtask

  task automatic activate(input logic [8:0] mask, input bit bank);
    write_reg(ACTIVATE, {15'h0, bank, 7'h0, mask});
  endtask

  task automatic clear_flags();
    write_reg(FLAGS, 32'h7ff);
    repeat (6) @(negedge ctl_clk);
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic strobe_now();
    longint target;
    target = cycle + 1;
    strobe_request = target;
    while (cycle <= target)
      @(negedge clk);
  endtask

  task automatic wait_core_reset_over();
    while (rst_n !== 1'b1 || model.core_in_reset || !model.core_sync2)
      @(negedge clk);
  endtask

  task automatic wait_control_reset_over();
    while (ctl_rst_n !== 1'b1 || model.ctl_in_reset)
      @(negedge ctl_clk);
  endtask

  task automatic core_reset_pulse(input int hold_cycles);
    @(negedge clk);
    wait_clear(period_ns);
    rst_n = 1'b0;
    $display("  core reset asserted at %t for %0d cycles", $realtime, hold_cycles);
    repeat (hold_cycles) @(negedge clk);
    wait_clear(period_ns);
    rst_n = 1'b1;
  endtask

  task automatic control_reset_pulse(input int hold_cycles);
    @(negedge ctl_clk);
    wait_clear(2.0 * ctl_half_ns);
    ctl_rst_n = 1'b0;
    $display("  control reset asserted at %t for %0d control cycles", $realtime, hold_cycles);
    repeat (hold_cycles) @(negedge ctl_clk);
    wait_clear(2.0 * ctl_half_ns);
    ctl_rst_n = 1'b1;
  endtask

  task automatic start_up();
    $display("start: both resets asserted");
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (4) @(negedge ctl_clk);
    wait_clear(period_ns);
    rst_n = 1'b1;
    wait_clear(2.0 * ctl_half_ns);
    ctl_rst_n = 1'b1;
    wait_core_reset_over();
    wait_control_reset_over();
    $display("start: resets released, clearing the core-reset flag");
    clear_flags();
  endtask

  // Sustained traffic on every lane of every table
  task automatic test_workload();
    longint start;
    real figure;
    start_up();
    for (int s = 0; s < 256; s++) begin
      for (int t = 0; t < 8; t++)
        plan[t][0][s] = flow.busy_cluster_word(s);
      plan[8][0][s] = flow.busy_ring_word();
    end
    for (int t = 0; t < 9; t++) begin
      $display("workload: loading table %0d bank 0, 256 slots", t);
      load_plan(t, 0, 0, 256);
    end
    res_mode = RES_ALL;
    ring_match_pct = 100;
    ring_empty_pct = 0;
    activate(9'h1ff, 1'b0);
    strobe_now();
    start = last_strobe;
    measure_from = start + 5 + 256 + 3;
    measure_to = measure_from + 512;
    $display("workload: schedule started in cycle %0d, measuring cycles %0d to %0d", start, measure_from,
             measure_to - 1);
    while (cycle < measure_from)
      @(negedge clk);
    measure_start_ns = $realtime;
    while (cycle < measure_to)
      @(negedge clk);
    measure_end_ns = $realtime;
    run_cycles(40);
    figure = real'(moves) / real'(measured_cycles);
    $display("workload: %0d word moves in %0d cycles", moves, measured_cycles);
    $display("FIGURE moves_per_cycle %0.2f", figure);
    $display("FIGURE window_start_ns %0.1f", measure_start_ns);
    $display("FIGURE window_end_ns %0.1f", measure_end_ns);
    if (measured_cycles != 512 || moves != 26 * 512)
      fail($sformatf("workload moved %0.2f words a cycle, not 26", figure));
  endtask

  // Three-cycle latency on every pair, isolated valid pulses, and a reset under valid words
  task automatic test_latency();
    int covered;
    start_up();
    for (int s = 0; s < 18; s++) begin
      for (int c = 0; c < 8; c++)
        plan[c][0][s] = flow.cluster_word((s + c) % 18, (s + c + 6) % 18, (s + c + 12) % 18, 8, 9, 10, flow.below(8),
                                          flow.below(8));
      plan[8][0][s] = flow.ring_word(s, (s + 5) % 18, 1'b1, 1 + s, 1'b1, 'h40 + s, 0);
    end
    $display("latency: loading 18 slots of all nine tables");
    for (int t = 0; t < 9; t++)
      load_plan(t, 0, 0, 18);

    res_mode = RES_ALL;
    stamp_mode = 1'b1;
    ring_match_pct = 100;
    ring_empty_pct = 0;
    activate(9'h1ff, 1'b0);
    strobe_period = 18;
    strobe_now();
    run_cycles(12);
    stamp_check = 1'b1;
    run_cycles(18 * 6);
    stamp_check = 1'b0;
    covered = 0;
    for (int s = 0; s < 18; s++)
      for (int d = 0; d < 26; d++)
        if (pair_seen[s][d])
          covered++;
        else
          fail($sformatf("source %0d never reached lane %0d", s, d));
    $display("latency: %0d of 468 source and destination pairs seen at exactly three cycles", covered);

    $display("latency: isolated valid pulses on every source, idle moves between them");
    res_mode = RES_PULSE;
    pulse_pct = 120;
    ring_match_pct = 12;
    ring_empty_pct = 30;
    run_cycles(18 * 10);
    clear_flags();

    $display("latency: core reset while every result register holds a valid word");
    res_mode = RES_ALL;
    ring_match_pct = 100;
    ring_empty_pct = 0;
    run_cycles(20);
    side_done = 1'b0;
    fork
      begin
        core_reset_pulse(24 + flow.below(20));
        side_done = 1'b1;
      end
    join_none
    while (!model.core_in_reset)
      @(negedge clk);
    res_mode = RES_NONE;
    ring_match_pct = 0;
    strobe_period = 0;
    while (!side_done)
      @(negedge clk);
    wait_core_reset_over();
    clear_flags();
    activate(9'h1ff, 1'b0);
    strobe_period = 18;
    strobe_now();
    run_cycles(18 * 4);
    $display("latency: traffic again after the reset");
    res_mode = RES_ALL;
    ring_match_pct = 100;
    run_cycles(18 * 3);
  endtask

  task automatic test_regfile();
    start_up();
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 32; s++)
        plan[c][0][s] = flow.hazard_word(s);
      for (int s = 0; s < 16; s++)
        plan[c][1][s] = (s < 3) ? flow.cluster_word(31, 31, 31, 3 * s, 3 * s + 1, (3 * s + 2) % 8, 0, 0)
                                : flow.random_cluster_word();
    end
    $display("regfile: loading 32 hazard slots and 16 read-back slots of the eight cluster tables");
    for (int c = 0; c < 8; c++) begin
      load_plan(c, 0, 0, 32);
      load_plan(c, 1, 0, 16);
    end
    activate(9'h0ff, 1'b0);
    strobe_period = 32;
    res_mode = RES_RANDOM;
    res_valid_pct = 85;
    strobe_now();
    $display("regfile: results valid 85%% of the time, invalid ones parked over live entries");
    run_cycles(32 * 6);
    $display("regfile: every result valid, streaming lanes 0 and 1 past live entries");
    res_mode = RES_ALL;
    run_cycles(32 * 3);
    $display("regfile: isolated valid pulses");
    res_mode = RES_PULSE;
    pulse_pct = 150;
    run_cycles(32 * 4);

    $display("regfile: core reset while results, lanes and entries hold valid words");
    res_mode = RES_ALL;
    run_cycles(32);
    side_done = 1'b0;
    fork
      begin
        core_reset_pulse(16 + flow.below(30));
        side_done = 1'b1;
      end
    join_none
    while (!model.core_in_reset)
      @(negedge clk);
    res_mode = RES_NONE;
    strobe_period = 0;
    while (!side_done)
      @(negedge clk);
    wait_core_reset_over();
    clear_flags();
    activate(9'h0ff, 1'b1);
    strobe_period = 16;
    strobe_now();
    run_cycles(16 * 4);
    res_mode = RES_RANDOM;
    res_valid_pct = 80;
    run_cycles(16 * 4);
  endtask

  // Ring station
  task automatic test_ring();
    logic [31:0] value;
    start_up();
    for (int s = 0; s < 32; s++) begin
      plan[8][0][s] = flow.random_ring_word(1'b1);
      plan[0][0][s] = flow.cluster_word(16 + flow.below(2), flow.random_source(), 16 + flow.below(2),
                                        flow.random_select(), flow.random_select(), flow.random_select(), flow.below(8),
                                        flow.below(8));
      plan[5][0][s] = flow.random_cluster_word();
    end
    plan[8][0][16] = flow.ring_word(16, 17, 1'b1, 'h5a, 1'b1, 'h33, 0);
    plan[8][0][17] = flow.ring_word(flow.below(16), 31, 1'b1, 'h11, 1'b0, 'h00, 0);
    plan[8][0][18] = flow.ring_word(31, flow.below(16), 1'b1, 'h22, 1'b1, 'h44, 0);
    plan[8][0][19] = flow.ring_word(31, 20, 1'b1, 'h66, 1'b0, 'h00, 0);
    plan[8][0][20] = flow.ring_word(31, 31, 1'b0, 'h00, 1'b1, 'h77, 21);
    plan[8][0][21] = flow.ring_word(3, 4, 1'b0, 'h00, 1'b0, 'h00, 0);
    plan[8][0][22] = flow.ring_word(16, 9, 1'b1, 'hff, 1'b1, 'hfe, 31);
    plan[8][0][23] = flow.ring_word(17, 16, 1'b1, 'h99, 1'b1, 'h00, 0);
    $display("ring: loading 32 slots of the ring table and two cluster tables");
    load_plan(8, 0, 0, 32);
    load_plan(0, 0, 0, 32);
    load_plan(5, 0, 0, 32);
    activate(9'h121, 1'b0);
    strobe_period = 32;
    res_mode = RES_RANDOM;
    res_valid_pct = 70;
    ring_match_pct = 50;
    ring_empty_pct = 15;
    strobe_now();
    $display("ring: mixed tags, empty slots and invalid inserted lanes");
    run_cycles(32 * 8);
    read_reg(FLAGS, value);

    $display("ring: upstream station held in reset, empty slots only");
    res_mode = RES_ALL;
    ring_match_pct = 0;
    ring_empty_pct = 100;
    run_cycles(32 * 3);

    // Stop short of the word that expects the empty tag
    $display("ring: every extract matches, then the flags are cleared");
    ring_match_pct = 100;
    ring_empty_pct = 0;
    strobe_period = 16;
    run_cycles(32);
    clear_flags();
    read_reg(FLAGS, value);
    run_cycles(64);

    $display("ring: mismatched slots raise the ring-tag flag again");
    ring_match_pct = 90;
    ring_empty_pct = 10;
    run_cycles(16 * 4);
    ring_match_pct = 100;
    ring_empty_pct = 0;
    repeat (8) @(negedge ctl_clk);
    read_reg(FLAGS, value);
    clear_flags();
    $display("ring: %0d inserts of one named word checked, the other half zero", single_inserts);
    if (single_inserts == 0)
      fail("no insert named a single word");
  endtask

  // Bank swaps at the schedule start, never at a wrap
  task automatic test_activate();
    logic [31:0] value;
    logic [33:0] word;
    bit err;
    bit ok;
    int bank;
    longint wrap;
    longint target;
    longint issue;
    int offsets [8];
    int latency;
    start_up();
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 256; s++) begin
        plan[0][b][s] = flow.random_cluster_word();
        plan[8][b][s] = flow.random_ring_word(1'b0);
      end
    $display("activate: loading bank 0 of tables 0 and 8");
    load_plan(0, 0, 0, 256);
    load_plan(8, 0, 0, 256);
    res_mode = RES_RANDOM;
    res_valid_pct = 80;
    ring_match_pct = 70;
    ring_empty_pct = 10;
    activate(9'h101, 1'b0);
    strobe_now();

    $display("activate: reloading bank 1 while bank 0 runs");
    load_plan(0, 1, 0, 256);
    load_plan(8, 1, 0, 256);

    $display("activate: loads and reads of the running and the armed bank");
    load_word(0, 0, 17, plan[0][0][17], ok);
    read_word(0, 0, 5, word, err);
    read_word(8, 1, 200, word, err);
    read_reg(STATUS, value);
    activate(9'h101, 1'b1);
    read_reg(STATUS, value);
    load_word(0, 1, 3, plan[0][1][3], ok);
    load_word(8, 1, 250, plan[8][1][250], ok);
    read_word(0, 1, 3, word, err);
    activate(9'h101, 1'b1);
    activate(9'h000, 1'b0);
    read_reg(STATUS, value);
    activate(9'h101, 1'b0);
    bank = 1;

    // Land the acknowledge at several offsets from a wrap
    offsets = '{-40, -9, -3, -1, 0, 2, 5, 13};
    latency = 90;
    for (int phase = 0; phase < 8; phase++) begin
      shift_control_phase();
      wrap = last_strobe + 5;
      while (wrap < cycle + latency + 60)
        wrap += 256;
      target = wrap + offsets[phase];
      issue = target - latency;
      while (cycle < issue)
        @(negedge clk);
      activate(9'h101, 1'(bank));
      latency = int'(last_ack_cycle - issue);
      $display("activate: bank %0d acknowledged %0d cycles from the wrap in cycle %0d", bank,
               int'(last_ack_cycle - wrap), wrap);
      if (phase % 3 == 0) begin
        strobe_request = (last_ack_cycle + 1 > wrap) ? last_ack_cycle + 1 : wrap;
      end else begin
        strobe_request = ((last_ack_cycle > wrap) ? last_ack_cycle : wrap) + 1 + flow.below(40);
      end
      while (cycle <= strobe_request)
        @(negedge clk);
      run_cycles(20);
      bank = 1 - bank;
    end

    $display("activate: strobe right after the acknowledge, then a second strobe");
    strobe_on_ack = 1'b1;
    activate(9'h101, 1'(bank));
    run_cycles(1);
    strobe_now();
    run_cycles(30);
    bank = 1 - bank;

    $display("activate: activation raised just after a strobe waits for the next one");
    strobe_now();
    activate(9'h101, 1'(bank));
    run_cycles(60);
    strobe_now();
    run_cycles(3);
    strobe_now();
    run_cycles(40);

    $display("activate: activating the running bank keeps it running");
    activate(9'h101, 1'(bank));
    read_reg(STATUS, value);
    strobe_now();
    run_cycles(300);
    read_reg(STATUS, value);
  endtask

  // Core reset alone, in mid-schedule and in mid-load
  task automatic test_core_reset();
    logic [31:0] value;
    logic [33:0] word;
    bit err;
    start_up();
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 16; s++) begin
        for (int c = 0; c < 8; c++)
          plan[c][b][s] = flow.random_cluster_word();
        plan[8][b][s] = flow.random_ring_word(1'b0);
      end
    $display("core_reset: loading bank 0 of all tables, 16 slots");
    for (int t = 0; t < 9; t++)
      load_plan(t, 0, 0, 16);
    res_mode = RES_RANDOM;
    res_valid_pct = 80;
    ring_match_pct = 60;
    ring_empty_pct = 10;
    activate(9'h1ff, 1'b0);
    strobe_period = 16;
    strobe_now();
    run_cycles(100);

    $display("core_reset: loading bank 1 of every table while bank 0 runs");
    for (int t = 0; t < 9; t++)
      load_plan(t, 1, 0, 16);
    for (int t = 0; t < 9; t++)
      read_word(t, 1, (2 * t) % 16, word, err);
    for (int s = 0; s < 16; s++) begin
      for (int c = 0; c < 8; c++)
        plan[c][1][s] = flow.random_cluster_word();
      plan[8][1][s] = flow.random_ring_word(1'b0);
    end

    $display("core_reset: reset in mid-schedule and in mid-load of bank 1");
    after_reset_access = 1'b1;
    side_done = 1'b0;
    fork
      begin
        #(300.0 + real'(flow.below(1200)));
        core_reset_pulse(30 + flow.below(50));
        side_done = 1'b1;
      end
    join_none
    for (int t = 0; t < 9; t++)
      load_plan_retry(t, 1, 0, 16);
    while (!side_done)
      @(negedge clk);
    wait_core_reset_over();
    read_reg(STATUS, value);
    read_reg(FLAGS, value);
    for (int s = 0; s < 16; s += 5)
      read_word(3, 1, s, word, err);
    clear_flags();
    strobe_period = 0;
    activate(9'h1ff, 1'b1);
    strobe_period = 16;
    strobe_now();
    run_cycles(16 * 8);

    for (int round = 0; round < 4; round++) begin
      $display("core_reset: reset %0d in mid-schedule, request in the first control cycle after it", round);
      after_reset_access = 1'b1;
      core_reset_pulse(round == 0 ? 40 : 3 + flow.below(12));
      wait_core_reset_over();
      read_reg(STATUS, value);
      run_cycles(16 * 2);
      clear_flags();
      strobe_period = 0;
      activate(9'h1ff, 1'(round % 2));
      strobe_period = 16;
      strobe_now();
      run_cycles(16 * 4);
    end
  endtask

  // Check ctl_irq at the control edges around a control reset, with a flag set well before it:
  // high at the two edges that sample the pin low, low from the third until the reset ends
  task automatic check_irq_over_control_reset();
    logic seen [5];
    if (model.flags == 0)
      fail("no flag is set before the control reset");
    @(negedge ctl_clk);
    wait_clear(2.0);
    ctl_rst_n = 1'b0;
    for (int i = 0; i < 3; i++) begin
      @(negedge ctl_clk);
      seen[i] = ctl_irq;
    end
    repeat (2) @(negedge ctl_clk);
    wait_clear(2.0);
    ctl_rst_n = 1'b1;
    for (int i = 3; i < 5; i++) begin
      @(negedge ctl_clk);
      seen[i] = ctl_irq;
    end
    if (seen[0] !== 1'b1 || seen[1] !== 1'b1 || seen[2] !== 1'b0 || seen[3] !== 1'b0 || seen[4] !== 1'b0)
      fail($sformatf("ctl_irq around the control reset was %b%b%b, then %b%b after release, expected 110, then 00",
                     seen[0], seen[1], seen[2], seen[3], seen[4]));
  endtask

  // Assert ctl_rst_n the given number of clk edges after the ctl_clk edge that takes a request, and hold it for
  // four ctl_clk cycles
  // With no clk edge, the reset comes a tenth of a core period after the take, or half way to the next step of the
  // core clock where that is nearer, so that no clk edge lies between at any core period.
  task automatic assert_control_reset_after_take(input int core_edges);
    realtime take_time;
    realtime next_tick;
    realtime delay;
    @(posedge ctl_clk);
    take_time = $realtime;
    repeat (core_edges) @(posedge clk);
    if (core_edges == 0) begin
      next_tick = clk_tick_after(take_time);
      delay = (take_time + 0.1 * period_ns < next_tick - TIME_STEP_NS) ? 0.1 * period_ns
                                                                        : 0.5 * (next_tick - take_time);
      quiet_breaks = 0;
      quiet_from_ns = take_time + TIME_STEP_NS;
      quiet_to_ns = take_time + delay + TIME_STEP_NS;
    end
    else
      delay = 0.25 * period_ns;
    #(delay);
    ctl_rst_n = 1'b0;
    if (core_edges == 0) begin
      if (quiet_breaks != 0)
        fail($sformatf("assert_control_reset_after_take: %0d clk edges between the take and the reset",
                       quiet_breaks));
      quiet_to_ns = 0.0;
    end
    repeat (4) @(negedge ctl_clk);
    wait_clear(2.0);
    ctl_rst_n = 1'b1;
  endtask

  // Time every control reset in functional operation
  always @(negedge ctl_rst_n)
    if (test_mode === 1'b0)
      fork
        time_core_half_reset();
      join_none

  // Note the first clk edge at which a control reset asserted now resets the core half. The pin passes two ctl_clk
  // flops, the ctl_clk half asks for the core half's reset at the third ctl_clk edge, and the request passes two clk
  // flops.
  task automatic time_core_half_reset();
    repeat (3) @(posedge ctl_clk);
    repeat (3) @(posedge clk);
    core_half_reset_at = $realtime;
  endtask

  // Note the fourth clk edge after the take of the request last raised, which ends the cycle that carries it out
  task automatic time_carry_out();
    #(request_raised_ns + ctl_half_ns + ctl_stretch_ns - $realtime);
    repeat (4) @(posedge clk);
    carry_at = $realtime;
  endtask

  // A dropped write takes effect (1) when the cycle that carries it out ends before the core half's reset begins,
  // none (0) when it ends after it, and either (2) when it ends at that edge
  function automatic int dropped_write_effect();
    if (carry_at < core_half_reset_at - 0.5 * TIME_STEP_NS)
      return 1;
    if (carry_at > core_half_reset_at + 0.5 * TIME_STEP_NS)
      return 0;
    return 2;
  endfunction

  // Move a pin change later until it keeps clear of every clock edge
  function automatic realtime clear_of_edges(input realtime t);
    while (grid_distance(t, clk_tick_ns, period_ns / 2.0) < 0.05 * period_ns
           || grid_distance(t, ctl_origin, ctl_half_ns) < 0.05)
      t += 0.01 * period_ns;
    return t;
  endfunction

  // Assert ctl_rst_n a quarter of a core period after the given clk edge of the take of the request last raised,
  // and hold it for the given time. Edge 1 is the first clk edge after the take, and edges 0 and below precede it.
  // Call this in the control cycle that raises ctl_req, with the core period steady for a cycle.
  task automatic control_reset_at_clk_edge(input int clk_edge, input real hold_ns);
    realtime take_time;
    realtime edge_time;
    realtime fall_time;
    realtime rise_time;
    take_time = request_raised_ns + ctl_half_ns + ctl_stretch_ns;
    edge_time = clk ? clk_tick_ns : clk_tick_ns - period_ns / 2.0;
    while (edge_time < take_time + 0.5 * TIME_STEP_NS)
      edge_time += period_ns;
    edge_time += real'(clk_edge - 1) * period_ns;
    fall_time = clear_of_edges(edge_time + 0.25 * period_ns);
    if (fall_time < $realtime) begin
      fail($sformatf("control_reset_at_clk_edge: clk edge %0d of the take lies in the past", clk_edge));
      fall_time = $realtime;
    end
    #(fall_time - $realtime);
    ctl_rst_n = 1'b0;
    rise_time = clear_of_edges(fall_time + hold_ns);
    #(rise_time - $realtime);
    ctl_rst_n = 1'b1;
  endtask

  // Check that every ctl_ack since the last check answered a request
  function automatic void check_acks(inout longint balance, input string where);
    if (ack_pulses - requests != balance)
      fail($sformatf("%s: %0d ctl_ack pulses answered no request", where, ack_pulses - requests - balance));
    balance = ack_pulses - requests;
  endfunction

  // Switch the core clock to the whole multiple of the run's period nearest the target, so that its edges stay on
  // the run's grid
  task automatic set_core_period(input real base_ns, input real target_ns);
    period_ns = base_ns * $floor(target_ns / base_ns + 0.5);
    repeat (2) @(posedge clk);
  endtask

  // Control reset alone
  task automatic test_control_reset();
    logic [31:0] value;
    logic [33:0] word;
    bit err;
    bit ok;
    bit done;
    int taken;
    int effect;
    int dropped;
    longint balance;
    real base_ns;
    logic [31:0] selected;
    string kind;
    string outcome;
    start_up();
    for (int s = 0; s < 16; s++) begin
      for (int c = 0; c < 8; c++)
        plan[c][0][s] = flow.random_cluster_word();
      plan[8][0][s] = flow.random_ring_word(1'b0);
      plan[2][1][s] = flow.random_cluster_word();
    end
    plan[4][0][9] = plan[4][0][9] ^ 34'h0_0000_0100;
    $display("control_reset: loading bank 0 of all tables and bank 1 of table 2");
    for (int t = 0; t < 9; t++)
      load_plan(t, 0, 0, 16);
    load_plan(2, 1, 0, 16);
    res_mode = RES_RANDOM;
    res_valid_pct = 80;
    ring_match_pct = 70;
    ring_empty_pct = 10;

    $display("control_reset: activation held across a control reset");
    side_done = 1'b0;
    fork
      begin
        #(real'(flow.below(60)));
        control_reset_pulse(3 + flow.below(4));
        side_done = 1'b1;
      end
    join_none
    activate(9'h1ff, 1'b0);
    while (!side_done)
      @(negedge clk);
    read_reg(STATUS, value);
    $display("control_reset: the armed activation survives a control reset");
    control_reset_pulse(4);
    wait_control_reset_over();
    read_reg(STATUS, value);
    strobe_period = 16;
    strobe_now();
    run_cycles(16 * 6);
    read_reg(FLAGS, value);

    $display("control_reset: ctl_irq over a control reset while the parity flag is set");
    check_irq_over_control_reset();
    wait_control_reset_over();

    $display("control_reset: control reset between the two halves of a load, in mid-traffic");
    word = flow.random_cluster_word();
    ctl_access(1'b1, LOAD_LO, word[31:0], err, value);
    control_reset_pulse(3 + flow.below(5));
    wait_control_reset_over();
    ctl_access(1'b1, LOAD_HI, place(2, 1, 5) | 32'(word[33:32]), err, value);
    read_word(2, 1, 5, word, err);
    read_reg(FLAGS, value);

    $display("control_reset: upper half held across a control reset");
    word = flow.random_cluster_word();
    ctl_access(1'b1, LOAD_LO, word[31:0], err, value);
    side_done = 1'b0;
    fork
      begin
        #(real'(flow.below(70)));
        control_reset_pulse(3 + flow.below(4));
        side_done = 1'b1;
      end
    join_none
    ctl_access(1'b1, LOAD_HI, place(2, 1, 6) | 32'(word[33:32]), err, value);
    while (!side_done)
      @(negedge clk);
    read_word(2, 1, 6, word, err);
    load_word(2, 1, 6, plan[2][1][6], ok);
    read_word(2, 1, 6, word, err);

    $display("control_reset: read selection and latched bits cleared");
    read_word(2, 1, 9, word, err);
    control_reset_pulse(3 + flow.below(4));
    wait_control_reset_over();
    read_reg(READ_SEL, value);
    read_reg(READ_HI, value);
    read_reg(FLAGS, value);
    run_cycles(16 * 4);

    // The core half is reset only once the ctl_clk half has asked for it, so a write taken before ctl_rst_n falls is
    // normally carried out first and takes effect although ctl_ack never comes
    $display("control_reset: ctl_rst_n asserted 0 to 7 clk edges after an activation or a flag clear is taken");
    strobe_period = 0;
    taken = 0;
    for (int round = 0; round < 16; round++) begin
      core_reset_pulse(3);
      wait_core_reset_over();
      repeat (4) @(negedge ctl_clk);
      drop_in_reset = 1'b1;
      side_done = 1'b0;
      fork
        begin
          while (ctl_req !== 1'b1)
            @(negedge ctl_clk);
          fork
            time_carry_out();
          join_none
          assert_control_reset_after_take(round % 8);
          side_done = 1'b1;
        end
      join_none
      if (round < 8)
        ctl_access(1'b1, ACTIVATE, 32'h0001_0020, err, value);
      else
        ctl_access(1'b1, FLAGS, 32'h0000_0400, err, value);
      while (!side_done)
        @(negedge clk);
      wait_control_reset_over();
      read_reg(STATUS, value);
      done = value[14];
      read_reg(FLAGS, value);
      if (round >= 8)
        done = !value[10];
      kind = (round < 8) ? "activation" : "flag clear";
      outcome = done ? "took effect" : "had no effect";
      effect = dropped_write_effect();
      $display("  %s with the reset %0d clk edges after its take: %s, core half reset %0.3f ns after it was carried out",
               kind, round % 8, outcome, core_half_reset_at - carry_at);
      if (done)
        taken++;
      if (effect != 2 && done != (effect == 1))
        fail($sformatf("a write with the control reset %0d clk edges after its take %s, core half reset %0.3f ns after it was carried out",
                       round % 8, outcome, core_half_reset_at - carry_at));
    end
    $display("control_reset: %0d of 16 writes took effect before the control reset reached the core", taken);

    // A request dropped by a control reset must neither act after the reset nor be answered
    $display("control_reset: 20 ns control resets from 6 clk edges before to 6 after the fourth clk edge of a take");
    balance = ack_pulses - requests;
    dropped = 0;
    for (int round = 0; round < 5 * 13; round++) begin
      core_reset_pulse(3);
      wait_core_reset_over();
      if (round / 13 == 4)
        write_reg(READ_SEL, place(2, 1, 9));
      repeat (4) @(negedge ctl_clk);
      drop_in_reset = 1'b1;
      side_done = 1'b0;
      fork
        begin
          while (ctl_req !== 1'b1)
            @(negedge ctl_clk);
          fork
            time_carry_out();
          join_none
          control_reset_at_clk_edge(round % 13 - 2, 20.0);
          side_done = 1'b1;
        end
      join_none
      case (round / 13)
        0: ctl_access(1'b1, READ_SEL, place(3, 1, 64), err, value);
        1: ctl_access(1'b1, LOAD_LO, flow.next(), err, value);
        2: ctl_access(1'b1, ACTIVATE, 32'h0001_0020, err, value);
        3: ctl_access(1'b1, FLAGS, 32'h0000_0400, err, value);
        default: ctl_access(1'b0, READ_LO, 32'h0, err, value);
      endcase
      while (!side_done)
        @(negedge clk);
      drop_in_reset = 1'b0;
      wait_control_reset_over();
      if (result_dropped)
        dropped++;
      kind = (round / 13 == 0) ? "READ_SEL write" : (round / 13 == 1) ? "LOAD_LO" : (round / 13 == 2) ? "activation"
             : (round / 13 == 3) ? "flag clear" : "READ_LO";
      outcome = result_dropped ? "dropped" : "answered";
      effect = result_dropped ? dropped_write_effect() : 1;

      // Read back what the request may have left
      case (round / 13)
        0: begin
          read_reg(READ_SEL, value);
          if (value !== 32'h0)
            fail($sformatf("READ_SEL is %08h after a control reset that dropped a write to it", value));
        end
        1: begin
          ctl_access(1'b1, LOAD_HI, place(2, 1, 200), err, value);
          if (!err)
            fail("LOAD_HI taken after a control reset that dropped its LOAD_LO");
        end
        2: begin
          read_reg(STATUS, value);
          done = value[14];
        end
        3: begin
          read_reg(FLAGS, value);
          done = !value[10];
        end
        default: begin
          read_reg(READ_HI, value);
          if (value !== 32'h0)
            fail($sformatf("READ_HI is %08h after a control reset that dropped a READ_LO", value));
          read_reg(READ_SEL, value);
          if (value !== 32'h0)
            fail($sformatf("READ_SEL is %08h after a control reset", value));
        end
      endcase
      if ((round / 13 == 2 || round / 13 == 3) && effect != 2 && done != (effect == 1))
        fail($sformatf("%s %s by a control reset at clk edge %0d of its take %s", kind, outcome, round % 13 - 2,
                       done ? "took effect" : "had no effect"));
      check_acks(balance, $sformatf("%s with a control reset at clk edge %0d of its take", kind, round % 13 - 2));
    end
    $display("control_reset: %0d of 65 requests dropped by a 20 ns control reset", dropped);

    // A clk slower than ctl_clk: the answer of a dropped read must reach no later request
    base_ns = period_ns;
    set_core_period(base_ns, 31.0);
    $display("control_reset: clk at %0.3f ns, two-cycle control resets from 1 clk edge before to 7 after the fourth clk edge of a READ_LO",
             period_ns);
    for (int round = 0; round < 9; round++) begin
      write_reg(READ_SEL, place(2, 1, round));
      repeat (4) @(negedge ctl_clk);
      drop_in_reset = 1'b1;
      side_done = 1'b0;
      fork
        begin
          while (ctl_req !== 1'b1)
            @(negedge ctl_clk);
          control_reset_at_clk_edge(round + 3, 2.0 * period_ns);
          side_done = 1'b1;
        end
      join_none
      ctl_access(1'b0, READ_LO, 32'h0, err, value);
      outcome = result_dropped ? "dropped" : "answered";
      $display("  READ_LO with a control reset at clk edge %0d of its take: %s", round + 3, outcome);

      // Hold the next request on the port over the reset
      drop_in_reset = 1'b0;
      ctl_access(1'b1, FLAGS, 32'h0, err, value);
      if (err || value !== 32'h0)
        fail($sformatf("FLAGS write after a control reset answered err %b rdata %08h", err, value));
      while (!side_done)
        @(negedge clk);
      wait_control_reset_over();
      for (int pair = 0; pair < 3; pair++) begin
        selected = place(flow.below(9), flow.below(2), flow.below(256));
        ctl_access(1'b1, READ_SEL, selected, err, value);
        if (err || value !== 32'h0)
          fail($sformatf("READ_SEL write after a control reset answered err %b rdata %08h", err, value));
        ctl_access(1'b0, READ_SEL, 32'h0, err, value);
        if (err || value !== selected)
          fail($sformatf("READ_SEL read after a control reset answered err %b rdata %08h, not %08h", err, value,
                         selected));
      end
      check_acks(balance, $sformatf("READ_LO with a control reset at clk edge %0d of its take", round + 3));
    end

    // A request held over the reset is taken only after the core half has left it, so with the core reset ending at
    // the fourth clk edge after the take the core must refuse it
    for (int round = 0; round < 5; round++) begin
      set_core_period(base_ns, 15.0 + 4.0 * real'(round));
      $display("control_reset: clk at %0.3f ns, a STATUS read held over a control reset", period_ns);
      @(posedge clk);
      #(clear_of_edges($realtime + 0.25 * period_ns) - $realtime);
      rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      repeat (3) @(posedge clk);
      side_done = 1'b0;
      fork
        begin
          while (ctl_req !== 1'b1)
            @(negedge ctl_clk);
          #(clear_of_edges($realtime + 1.0) - $realtime);
          ctl_rst_n = 1'b1;
          do begin
            @(posedge ctl_clk);
            #(TIME_STEP_NS);
          end while (!model.busy);
          repeat (2) @(posedge clk);
          #(0.25 * period_ns);
          rst_n = 1'b1;
          side_done = 1'b1;
        end
      join_none
      ctl_access(1'b0, STATUS, 32'h0, err, value);
      while (!side_done)
        @(negedge clk);
      wait_core_reset_over();
      if (!err)
        fail($sformatf("a STATUS read held over a control reset was answered (rdata %08h) with the core reset ending at the fourth clk edge after its take",
                       value));
      check_acks(balance, "STATUS read held over a control reset");
    end
    set_core_period(base_ns, base_ns);
  endtask

  // Core reset swept across the phases of one handshake
  task automatic test_handshake();
    logic [31:0] value;
    logic [33:0] word;
    bit err;
    bit ok;
    int kind;
    int late_kind;
    int slot;
    real delay;
    bit pulse_started;
    int others [4];
    others = '{1, 3, 4, 5};
    start_up();
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 8; s++) begin
        plan[1][b][s] = {2'(flow.below(4)), flow.next() | 32'h0000_0100};
        load_word(1, b, s, plan[1][b][s], ok);
      end
    // Sweep the reset finely over the start of table accesses, and coarsely over whole requests
    for (int round = 0; round < 80; round++) begin
      case (round % 4)
        0: kind = 0;
        1: kind = 2;
        2: kind = others[(round / 4) % 4];
        default: kind = ((round / 4) % 2 == 0) ? 0 : 2;
      endcase
      late_kind = round % 5;
      slot = round % 8;
      word = plan[1][1][slot];
      if ((kind != 0 && kind != 2) || round % 8 >= 6)
        delay = real'((round * 37 + seed * 11) % 64) * 1.5 + real'(flow.below(100)) / 100.0;
      else
        delay = real'((round * 13 + seed * 7) % 64) * 0.45 + real'(flow.below(45)) / 100.0;
      $display("handshake: round %0d, request kind %0d, core reset %0.2f ns after it is raised", round, kind,
               delay);
      write_reg(READ_SEL, place(1, round % 2, slot));
      write_reg(LOAD_LO, (kind == 2) ? ~word[31:0] : word[31:0]);

      // Assert the core reset while the request crosses
      pulse_started = 1'b0;
      side_done = 1'b0;
      fork
        begin
          @(negedge ctl_clk);
          #(delay);
          wait_clear(period_ns);
          rst_n = 1'b0;
          pulse_started = 1'b1;
          repeat (100 + flow.below(50)) @(negedge clk);
          wait_clear(period_ns);
          rst_n = 1'b1;
          side_done = 1'b1;
        end
      join_none
      case (kind)
        0: read_reg(READ_LO, value);
        1: write_reg(LOAD_LO, flow.next());
        2: ctl_access(1'b1, LOAD_HI, place(1, 1, slot) | {30'h0, ~word[33:32]}, err, value);
        3: read_reg(STATUS, value);
        4: write_reg(READ_SEL, place(1, 0, 7));
        default: activate(9'h002, 1'b0);
      endcase

      // Send one more request while the core is still in reset
      while (!pulse_started || (rst_n === 1'b0 && !model.core_in_reset))
        @(negedge clk);
      if (model.core_in_reset) begin
        case (late_kind)
          0: read_reg(FLAGS, value);
          1: write_reg(READ_SEL, place(1, 0, 3));
          2: write_reg(LOAD_LO, ~word[31:0]);
          3: read_reg(READ_LO, value);
          default: ctl_access(1'b1, LOAD_HI, place(1, 0, 5) | 32'h2, err, value);
        endcase
      end
      while (!side_done)
        @(negedge clk);
      wait_core_reset_over();

      // Check the first requests after the reset
      read_reg(READ_SEL, value);
      ctl_access(1'b1, LOAD_HI, place(1, 1, slot) | 32'(word[33:32]), err, value);
      read_word(1, 1, slot, word, err);
      read_reg(STATUS, value);
      load_word(1, 1, slot, plan[1][1][slot], ok);
      read_word(1, 0, 5, word, err);
      clear_flags();
    end
  endtask

  // Parity errors, flags and refused requests
  task automatic test_parity();
    logic [31:0] value;
    logic [33:0] word;
    bit err;
    bit ok;
    logic [11:0] address;
    logic [11:0] unlisted [14];
    start_up();
    for (int s = 0; s < 16; s++) begin
      for (int c = 0; c < 8; c++)
        plan[c][0][s] = flow.random_cluster_word();
      plan[8][0][s] = flow.random_ring_word(1'b0);
      plan[5][1][s] = flow.random_cluster_word();
    end
    for (int c = 0; c < 8; c++)
      plan[c][0][8 + c] = flow.cluster_word(flow.below(16), flow.below(16), flow.below(16), 8, 9, 10, 0, 1)
                          ^ (34'h1 << flow.below(34));
    plan[8][0][12] = flow.ring_word(flow.below(16), flow.below(16), 1'b1, 'h3c, 1'b1, 'hc3, 0) ^ (34'h1 << 33);
    for (int s = 0; s < 16; s += 3)
      plan[5][1][s] = plan[5][1][s] ^ (34'h1 << 20);

    $display("parity: refused addresses and directions");
    unlisted = '{12'h005, 12'h006, 12'h007, 12'h009, 12'h00a, 12'h00f, 12'h012, 12'h013, 12'h018, 12'h020, 12'h080,
                 12'h100, 12'h800, 12'hfff};
    foreach (unlisted[i]) begin
      ctl_access(1'b0, unlisted[i], 32'h0, err, value);
      ctl_access(1'b1, unlisted[i], flow.next(), err, value);
    end
    for (int i = 0; i < 4; i++) begin
      address = 12'(flow.next());
      ctl_access(1'b1, address, flow.next(), err, value);
      ctl_access(1'b0, address, 32'h0, err, value);
    end
    read_reg(LOAD_LO, value);
    read_reg(LOAD_HI, value);
    read_reg(ACTIVATE, value);
    write_reg(READ_LO, flow.next());
    write_reg(READ_HI, flow.next());
    write_reg(STATUS, flow.next());

    // Stop the core clock over the take, so that the core reads the request only after its fields have changed
    $display("parity: fields changed while each request is in flight, core clock held over the take");
    change_fields = 1'b1;
    hold_core_on_request = 1'b1;
    for (int round = 0; round < 3; round++) begin
      word = flow.random_cluster_word();
      read_reg(STATUS, value);
      write_reg(READ_SEL, place(5, 1, 40 + round));
      read_reg(READ_SEL, value);
      write_reg(LOAD_LO, word[31:0]);
      ctl_access(1'b1, LOAD_HI, place(5, 1, 40 + round) | 32'(word[33:32]), err, value);
      read_reg(READ_LO, value);
      read_reg(READ_HI, value);
      ctl_access(1'b1, LOAD_HI, place(5, 1, 41 + round), err, value);
      read_reg(FLAGS, value);
      ctl_access(1'b0, 12'h00c, 32'h0, err, value);
      write_reg(FLAGS, 32'h0);
    end
    hold_core_on_request = 1'b0;

    $display("parity: staging-loaded bit and table numbers");
    ctl_access(1'b1, LOAD_HI, place(0, 0, 0), err, value);
    write_reg(LOAD_LO, 32'h1234_5678);
    ctl_access(1'b1, LOAD_HI, place(9, 0, 0), err, value);
    ctl_access(1'b1, LOAD_HI, place(0, 0, 0), err, value);
    write_reg(LOAD_LO, 32'h8765_4321);
    ctl_access(1'b1, LOAD_HI, place(15, 1, 255) | 32'h3, err, value);
    write_reg(LOAD_LO, 32'h0f0f_f0f0);
    ctl_access(1'b1, LOAD_HI, place(7, 1, 200) | 32'hf0fe_00fe, err, value);
    read_word(7, 1, 200, word, err);
    write_reg(READ_SEL, place(12, 1, 3) | 32'hf0fe_00ff);
    read_reg(READ_SEL, value);
    read_reg(READ_LO, value);
    read_reg(READ_HI, value);
    write_reg(ACTIVATE, 32'hfffe_0000);
    read_reg(STATUS, value);

    $display("parity: loading schedules with bad-parity words");
    for (int t = 0; t < 9; t++)
      load_plan(t, 0, 0, 16);
    load_plan(5, 1, 0, 16);
    res_mode = RES_RANDOM;
    res_valid_pct = 90;
    ring_match_pct = 100;
    ring_empty_pct = 0;
    write_reg(ACTIVATE, 32'hfffe_fe00 | 32'h1ff);
    strobe_period = 16;
    strobe_now();
    run_cycles(16 * 6);
    read_reg(FLAGS, value);
    read_reg(STATUS, value);

    $display("parity: schedule shortened past the bad words, flags cleared one by one");
    strobe_period = 8;
    run_cycles(40);
    write_reg(FLAGS, 32'h0000_0008);
    repeat (6) @(negedge ctl_clk);
    read_reg(FLAGS, value);
    write_reg(FLAGS, 32'hffff_f0f0);
    repeat (6) @(negedge ctl_clk);
    read_reg(FLAGS, value);
    write_reg(FLAGS, 32'h0000_0107);
    repeat (6) @(negedge ctl_clk);
    read_reg(FLAGS, value);

    $display("parity: bad words run again");
    strobe_period = 16;
    run_cycles(16 * 3);
    repeat (6) @(negedge ctl_clk);
    read_reg(FLAGS, value);
    strobe_period = 8;
    run_cycles(40);
    clear_flags();
    read_reg(FLAGS, value);
  endtask

  // Read-back of both banks
  task automatic test_readback();
    logic [33:0] word;
    logic [31:0] value;
    bit err;
    bit ok;
    int slots [12];
    slots = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 85, 170};
    start_up();
    change_fields = 1'b1;
    for (int t = 0; t < 9; t++)
      for (int b = 0; b < 2; b++)
        foreach (slots[i])
          plan[t][b][slots[i]] = {2'(flow.below(4)), flow.next()};
    $display("readback: loading 12 slots of both banks of every table");
    for (int t = 0; t < 9; t++)
      for (int b = 0; b < 2; b++)
        foreach (slots[i])
          load_word(t, b, slots[i], plan[t][b][slots[i]], ok);
    write_reg(FLAGS, 32'h0);
    $display("readback: reading back every loaded word");
    for (int t = 0; t < 9; t++)
      for (int b = 0; b < 2; b++)
        foreach (slots[i])
          read_word(t, b, slots[i], word, err);

    $display("readback: every table runs bank 0, which refuses reads and loads");
    for (int t = 0; t < 9; t++)
      for (int s = 0; s < 16; s++) begin
        plan[t][0][s] = (t == 8) ? flow.random_ring_word(1'b0) : flow.random_cluster_word();
        load_word(t, 0, s, plan[t][0][s], ok);
      end
    res_mode = RES_RANDOM;
    res_valid_pct = 80;
    ring_match_pct = 60;
    ring_empty_pct = 10;
    activate(9'h1ff, 1'b0);
    strobe_period = 16;
    strobe_now();
    read_word(6, 1, 85, word, err);
    write_reg(READ_SEL, place(6, 0, 3));
    read_reg(READ_LO, value);
    read_reg(READ_HI, value);
    load_word(6, 0, 4, flow.random_cluster_word(), ok);

    $display("readback: reading and reloading bank 1 of every table while bank 0 runs");
    for (int t = 0; t < 9; t++) begin
      read_word(t, 0, slots[t], word, err);
      foreach (slots[i])
        read_word(t, 1, slots[i], word, err);
      for (int s = 0; s < 16; s++) begin
        plan[t][1][s] = (t == 8) ? flow.random_ring_word(1'b0) : flow.random_cluster_word();
        load_word(t, 1, s, plan[t][1][s], ok);
      end
      for (int s = 0; s < 16; s += 3)
        read_word(t, 1, s, word, err);
    end
    read_reg(STATUS, value);

    // A core reset stops the tables, so bank 1 can be activated without a strobe in flight
    $display("readback: every table runs bank 1 while bank 0 is read and reloaded");
    strobe_period = 0;
    core_reset_pulse(20);
    wait_core_reset_over();
    clear_flags();
    activate(9'h1ff, 1'b1);
    strobe_period = 16;
    strobe_now();
    for (int t = 0; t < 9; t++) begin
      read_word(t, 1, t, word, err);
      for (int i = 5; i < 12; i++)
        read_word(t, 0, slots[i], word, err);
      plan[t][0][100 + t] = {2'(flow.below(4)), flow.next()};
      load_word(t, 0, 100 + t, plan[t][0][100 + t], ok);
      read_word(t, 0, 100 + t, word, err);
    end
    read_reg(STATUS, value);
    run_cycles(64);
  endtask

  // Stop strobes and traffic between the parts of one run
  task automatic quiet_inputs();
    strobe_period = 0;
    res_mode = RES_NONE;
    stamp_mode = 1'b0;
    ring_match_pct = 0;
    ring_empty_pct = 0;
    run_cycles(20);
  endtask

  // Reads of the armed bank and loads into the running bank, with the strobe that swaps them moved across
  // each request's flight
  task automatic test_armed_read();
    logic [33:0] word;
    logic [31:0] value;
    bit err;
    bit ok;
    int bank;
    int table_index;
    int slot;
    int offset;
    int read_answered;
    int read_refused;
    int load_answered;
    int load_refused;
    start_up();
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 256; s++) begin
        plan[3][b][s] = flow.busy_cluster_word(s);
        plan[8][b][s] = flow.busy_ring_word();
      end
    $display("armed_read: loading both banks of tables 3 and 8");
    for (int b = 0; b < 2; b++) begin
      load_plan(3, b, 0, 256);
      load_plan(8, b, 0, 256);
    end
    res_mode = RES_RANDOM;
    res_valid_pct = 90;
    ring_match_pct = 80;
    ring_empty_pct = 5;
    activate(9'h108, 1'b0);
    strobe_now();
    run_cycles(40);
    bank = 1;
    read_answered = 0;
    read_refused = 0;
    load_answered = 0;
    load_refused = 0;

    $display("armed_read: strobe 0 to 47 cycles after a read of the armed bank is posted");
    for (int round = 0; round < 96; round++) begin
      if (round % 8 == 0)
        shift_control_phase();
      offset = round % 48;
      table_index = (round / 48 == 0) ? 3 : 8;
      slot = 90 + round % 7;
      activate(9'h108, 1'(bank));
      write_reg(READ_SEL, place(table_index, bank, slot));
      strobe_request = cycle + 1 + offset;
      ctl_access(1'b0, READ_LO, 32'h0, err, value);
      while (cycle <= strobe_request)
        @(negedge clk);
      if (err)
        read_refused++;
      else
        read_answered++;
      read_reg(READ_HI, value);
      run_cycles(10);
      bank = 1 - bank;
    end
    $display("armed_read: %0d reads answered from the armed bank, %0d refused after the strobe made it run",
             read_answered, read_refused);

    $display("armed_read: strobe 0 to 47 cycles after a load into the running bank is posted");
    for (int round = 0; round < 96; round++) begin
      if (round % 8 == 0)
        shift_control_phase();
      offset = round % 48;
      table_index = (round / 48 == 0) ? 3 : 8;
      slot = 100 + round % 11;
      activate(9'h108, 1'(bank));
      word = (table_index == 8) ? flow.busy_ring_word() : flow.busy_cluster_word(slot);
      ctl_access(1'b1, LOAD_LO, word[31:0], err, value);
      strobe_request = cycle + 1 + offset;
      ctl_access(1'b1, LOAD_HI, place(table_index, 1 - bank, slot) | 32'(word[33:32]), err, value);
      while (cycle <= strobe_request)
        @(negedge clk);
      if (err)
        load_refused++;
      else
        load_answered++;
      run_cycles(10);
      bank = 1 - bank;
    end
    $display("armed_read: %0d loads refused by the running bank, %0d written after the strobe made it idle",
             load_refused, load_answered);

    $display("armed_read: reading the loaded slots back, then running both banks over them");
    for (int s = 100; s < 111; s++) begin
      read_word(3, 1 - bank, s, word, err);
      read_word(8, 1 - bank, s, word, err);
    end
    activate(9'h108, 1'(bank));
    strobe_now();
    run_cycles(300);
    activate(9'h108, 1'(1 - bank));
    strobe_now();
    run_cycles(300);
    if (read_answered == 0 || read_refused == 0 || load_answered == 0 || load_refused == 0)
      fail("the strobe never crossed the table access of a request");
  endtask

  // One cluster word and one ring word a bank, each showing its bank at the ports: operand 2 of cluster C
  // takes result C_0 in bank 0 and C_1 in bank 1, and the ring insert carries tag 0x10 or 0x20.
  function automatic int race_port_bank(input int cluster);
    int source;
    source = int'(opd_data[3 * cluster + 2][15:8]);
    if (opd_valid[3 * cluster + 2] !== 1'b1)
      return -1;
    if (source == 2 * cluster)
      return 0;
    if (source == 2 * cluster + 1)
      return 1;
    return -1;
  endfunction

  function automatic void check_race();
    int banks [9];
    int ring_bank;
    string text;
    for (int c = 0; c < 8; c++)
      banks[c] = race_port_bank(c);
    ring_bank = (ring_out_tag === 8'h10) ? 0 : (ring_out_tag === 8'h20) ? 1 : -1;
    banks[8] = ring_bank;
    text = "";
    for (int t = 0; t < 9; t++)
      text = {text, $sformatf(" %0d", banks[t])};
    for (int t = 0; t < 9; t++)
      if (banks[t] != banks[0] || banks[t] < 0) begin
        fail($sformatf("tables show banks%s in one cycle", text));
        return;
      end
    if (banks[0] != race_bank) begin
      race_changes++;
      race_change = cycle;
      if (int'(cycle - last_strobe) != 8)
        fail($sformatf("the tables changed bank %0d cycles after a strobe, not at slot 0", cycle - last_strobe));
      race_bank = banks[0];
    end
    if (race_deadline > 0 && cycle >= race_deadline && race_bank != race_target) begin
      race_late++;
      fail($sformatf("bank %0d not running by the first strobe after the acknowledge", race_target));
      race_deadline = 0;
    end
  endfunction

  // Activations of all nine tables, half of them with strobes in their flight. The bank at the ports must
  // change for every table in the same cycle, at a slot 0, and no later than the first strobe after ctl_ack.
  task automatic test_activate_race();
    logic [31:0] value;
    int bank;
    longint acknowledged;
    start_up();
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 96; s++) begin
        for (int c = 0; c < 8; c++)
          plan[c][b][s] = flow.cluster_word(31, 31, 2 * c + b, 15, 15, 10, flow.below(8), flow.below(8));
        plan[8][b][s] = flow.ring_word(0, 31, 1'b1, b == 0 ? 'h10 : 'h20, 1'b0, 'h00, 0);
      end
    $display("activate_race: loading 96 slots of both banks of every table");
    for (int t = 0; t < 9; t++)
      for (int b = 0; b < 2; b++)
        load_plan(t, b, 0, 96);
    res_mode = RES_ALL;
    stamp_mode = 1'b1;
    ring_match_pct = 0;
    ring_empty_pct = 0;
    activate(9'h1ff, 1'b0);
    strobe_period = 16;
    strobe_now();
    run_cycles(24);

    // The model cannot tell which strobe takes an activation in flight, so only the ports are judged here
    model.order_free = 1'b1;
    model.core_checking = 1'b0;
    race_bank = 0;
    race_target = 0;
    race_deadline = 0;
    race_changes = 0;
    race_late = 0;
    race_check = 1'b1;
    bank = 1;
    $display("activate_race: strobes every 16 cycles, or one just before the request and one after ctl_ack");
    for (int round = 0; round < 64; round++) begin
      if (round % 4 == 0)
        shift_control_phase();
      race_target = bank;
      if (round % 2 == 0) begin
        strobe_period = 16;
        run_cycles(round % 16);
        activate(9'h1ff, 1'(bank));
      end else begin
        strobe_period = 0;
        strobe_now();
        activate(9'h1ff, 1'(bank));
        run_cycles(round % 7);
        strobe_now();
      end
      acknowledged = last_ack_cycle;
      while (last_strobe <= acknowledged)
        @(negedge clk);
      race_deadline = last_strobe + 8;
      run_cycles(12);
      if (race_bank != bank)
        fail($sformatf("round %0d: bank %0d not taken", round, bank));
      if (race_change - 8 <= acknowledged)
        race_in_flight++;
      race_deadline = 0;
      bank = 1 - bank;
    end
    race_check = 1'b0;
    $display("activate_race: 64 activations, %0d bank changes seen at the ports, every table in the same cycle",
             race_changes);
    $display("activate_race: %0d activations taken at a strobe in their flight, %0d at the first after ctl_ack",
             race_in_flight, 64 - race_in_flight);
    if (race_changes != 64)
      fail($sformatf("%0d bank changes for 64 activations", race_changes));
    if (race_in_flight == 0 || race_in_flight == 64)
      fail("no strobe fell in the flight of an activation, or none came after it");

    // Give the model a known state again
    $display("activate_race: core reset, then the model judges the ports again");
    strobe_period = 0;
    model.order_free = 1'b0;
    core_reset_pulse(8);
    wait_core_reset_over();
    clear_flags();
    read_reg(STATUS, value);
    activate(9'h1ff, 1'b1);
    strobe_period = 16;
    strobe_now();
    run_cycles(16 * 6);
  endtask

  // Assert the core reset a whole number of cycles from now, a quarter cycle after the falling edge, so that
  // consecutive offsets move it by exactly one cycle
  task automatic core_reset_after(input int offset, input int hold_cycles);
    repeat (offset) @(negedge clk);
    #(0.25 * period_ns);
    rst_n = 1'b0;
    repeat (hold_cycles) @(negedge clk);
    #(0.25 * period_ns);
    rst_n = 1'b1;
  endtask

  // Core resets moved across the flight of loads and reads. A load answered without ctl_err must read back.
  task automatic test_reset_race();
    logic [33:0] word;
    logic [31:0] value;
    bit err;
    bit ok;
    int table_index;
    int bank;
    int slot;
    int offset;
    int load_answered;
    int load_refused;
    int read_answered;
    int read_refused;
    start_up();
    for (int t = 0; t < 9; t++)
      for (int b = 0; b < 2; b++)
        for (int s = 0; s < 4; s++)
          plan[t][b][s] = {2'(flow.below(4)), flow.next()};
    $display("reset_race: loading four slots of both banks of every table");
    for (int t = 0; t < 9; t++)
      for (int b = 0; b < 2; b++)
        load_plan(t, b, 0, 4);
    load_answered = 0;
    load_refused = 0;
    read_answered = 0;
    read_refused = 0;

    $display("reset_race: core reset 0 to 47 cycles after a load is posted, then the slot is read back");
    for (int round = 0; round < 96; round++) begin
      if (round % 8 == 0)
        shift_control_phase();
      offset = round % 48;
      table_index = flow.below(9);
      bank = flow.below(2);
      slot = 8 + flow.below(248);
      word = {2'(flow.below(4)), flow.next()};
      ctl_access(1'b1, LOAD_LO, word[31:0], err, value);
      side_done = 1'b0;
      fork
        begin
          core_reset_after(offset, 2 + flow.below(4));
          side_done = 1'b1;
        end
      join_none
      ctl_access(1'b1, LOAD_HI, place(table_index, bank, slot) | 32'(word[33:32]), err, value);
      while (!side_done)
        @(negedge clk);
      wait_core_reset_over();
      if (err)
        load_refused++;
      else
        load_answered++;
      read_word(table_index, bank, slot, word, err);
    end
    $display("reset_race: %0d loads answered and read back, %0d refused by the reset", load_answered,
             load_refused);

    $display("reset_race: core reset 0 to 47 cycles after a read is posted");
    for (int round = 0; round < 96; round++) begin
      if (round % 8 == 0)
        shift_control_phase();
      offset = round % 48;
      table_index = flow.below(9);
      bank = flow.below(2);
      slot = flow.below(4);
      write_reg(READ_SEL, place(table_index, bank, slot));
      side_done = 1'b0;
      fork
        begin
          core_reset_after(offset, 2 + flow.below(4));
          side_done = 1'b1;
        end
      join_none
      ctl_access(1'b0, READ_LO, 32'h0, err, value);
      while (!side_done)
        @(negedge clk);
      wait_core_reset_over();
      if (err)
        read_refused++;
      else
        read_answered++;
      read_reg(READ_HI, value);
    end
    $display("reset_race: %0d reads answered, %0d refused by the reset, none left waiting", read_answered,
             read_refused);
    clear_flags();
    if (load_answered == 0 || load_refused == 0 || read_answered == 0 || read_refused == 0)
      fail("the core reset never crossed the table access of a request");
  endtask

  // Switch test mode while both reset pins are steady
  task automatic set_test_mode(input bit value);
    wait_clear(period_ns);
    test_mode = value;
    $display("  test_mode set to %0d at %t", value, $realtime);
  endtask

  // Release the core reset pin early in a cycle and present every input in that cycle
  task automatic release_core_reset_with_access();
    @(negedge clk);
    #(0.1 * period_ns);
    rst_n = 1'b1;
    if (model.core_first_free_cycle()) begin
      res_valid = '1;
      ring_in_tag = 8'(1 + drive.below(255));
      ring_in_data = {drive.next(), drive.next()};
      seq_start = 1'b1;
      $display("  first cycle after the core reset: results, ring word (tag %02h) and seq_start presented",
               ring_in_tag);
    end
  endtask

  task automatic direct_core_reset_pulse(input int hold_cycles);
    @(negedge clk);
    wait_clear(period_ns);
    rst_n = 1'b0;
    $display("  core reset asserted at %t for %0d cycles", $realtime, hold_cycles);
    repeat (hold_cycles) @(negedge clk);
    release_core_reset_with_access();
  endtask

  // Assert the control reset early in a control cycle so that exactly hold_cycles edges sample it low.
  // A shorter pulse could fall between two control edges and reach only the core clock.
  task automatic short_control_reset_pulse(input int hold_cycles);
    @(negedge ctl_clk);
    wait_clear(2.0);
    ctl_rst_n = 1'b0;
    $display("  control reset asserted at %t for %0d control cycles", $realtime, hold_cycles);
    repeat (hold_cycles) @(negedge ctl_clk);
    wait_clear(2.0);
    ctl_rst_n = 1'b1;
  endtask

  // Release ctl_rst_n shortly before a ctl_clk edge, with no clk edge between, and rst_n after the given number of
  // clk edges past that ctl_clk edge. A request held on the port is taken at that edge.
  // The release comes a tenth of a core period before the take, or half way from the last step of the core clock
  // before the take where that step is nearer, so that it lies strictly between that step and the take at any core
  // period. Where the two are less than three time steps apart, the next ctl_clk edge is taken instead.
  task automatic release_resets_around_take(input int core_edges);
    realtime take_time;
    realtime last_tick;
    realtime release_time;
    do begin
      @(negedge ctl_clk);
      take_time = ctl_origin + 2.0 * ctl_half_ns + ctl_stretch_ns;
      while (clk_tick_ns + period_ns / 2.0 < take_time - 0.5 * TIME_STEP_NS)
        @(clk_tick);
      last_tick = clk_tick_ns;
      if (take_time - last_tick < 3.0 * TIME_STEP_NS)
        $display("  ctl_clk edge at %t is within three time steps of the core clock, waiting for the next one",
                 take_time);
    end while (take_time - last_tick < 3.0 * TIME_STEP_NS);
    if (take_time - 0.1 * period_ns > last_tick + TIME_STEP_NS)
      release_time = take_time - 0.1 * period_ns;
    else
      release_time = last_tick + 0.5 * (take_time - last_tick);
    if (release_time < $realtime) begin
      fail($sformatf("release_resets_around_take: the release at %.6f ns lies in the past", release_time));
      release_time = $realtime;
    end
    quiet_breaks = 0;
    quiet_from_ns = release_time;
    quiet_to_ns = take_time;
    #(release_time - $realtime);
    ctl_rst_n = 1'b1;
    if (core_edges == 0)
      rst_n = 1'b1;
    @(posedge ctl_clk);
    if ($realtime < take_time - 0.5 * TIME_STEP_NS || $realtime > take_time + 0.5 * TIME_STEP_NS)
      fail($sformatf("release_resets_around_take: the ctl_clk edge came at %.6f ns, not at %.6f ns", $realtime,
                     take_time));
    if (quiet_breaks != 0)
      fail($sformatf("release_resets_around_take: %0d clk edges between the release at %.6f ns and the take",
                     quiet_breaks, release_time));
    quiet_to_ns = 0.0;
    if (core_edges > 0) begin
      repeat (core_edges) @(posedge clk);
      #(0.25 * period_ns);
      rst_n = 1'b1;
    end
  endtask

  // Test mode with scan_en low, where both reset pins act without their synchronizers
  task automatic test_test_mode();
    logic [31:0] value;
    logic [33:0] word;
    logic [33:0] staged;
    bit err;
    bit ok;
    int slots [4];
    int tables [3];
    int refused;
    int answered;
    string outcome;
    slots = '{0, 77, 128, 255};
    tables = '{0, 4, 8};
    start_up();
    foreach (tables[i])
      for (int s = 0; s < 16; s++)
        plan[tables[i]][0][s] = (tables[i] == 8) ? flow.random_ring_word(1'b0) : flow.random_cluster_word();
    for (int t = 0; t < 9; t++)
      foreach (slots[i])
        plan[t][1][slots[i]] = {2'(flow.below(4)), flow.next()};
    $display("test_mode: loading a schedule into bank 0 of tables 0, 4 and 8, and words into bank 1 of every table");
    foreach (tables[i])
      load_plan(tables[i], 0, 0, 16);
    for (int t = 0; t < 9; t++)
      foreach (slots[i])
        load_word(t, 1, slots[i], plan[t][1][slots[i]], ok);
    res_mode = RES_RANDOM;
    res_valid_pct = 80;
    ring_match_pct = 60;
    ring_empty_pct = 10;
    activate(9'h111, 1'b0);
    strobe_period = 16;
    strobe_now();
    run_cycles(16 * 4);

    // Tags are never empty from here, so a word passing the station differs from the reset value
    $display("test_mode: core reset, then test_mode raised with scan_en low");
    strobe_period = 0;
    ring_match_pct = 0;
    ring_empty_pct = 0;
    @(negedge clk);
    wait_clear(period_ns);
    rst_n = 1'b0;
    run_cycles(6);
    set_test_mode(1'b1);
    run_cycles(6);

    $display("test_mode: core reset released at the pin, then pulses of one to six cycles");
    release_core_reset_with_access();
    run_cycles(12);
    for (int hold = 0; hold < 6; hold++) begin
      direct_core_reset_pulse(hold);
      run_cycles(4 + flow.below(8));
    end

    $display("test_mode: control requests, with the core-reset flag left set");
    read_reg(STATUS, value);
    read_reg(FLAGS, value);
    write_reg(READ_SEL, place(5, 1, 77));
    read_reg(READ_SEL, value);
    read_reg(READ_HI, value);
    staged = {2'(flow.below(4)), flow.next()};
    write_reg(LOAD_LO, staged[31:0]);
    write_reg(FLAGS, 32'h0000_0200);
    read_reg(FLAGS, value);
    activate(9'h00c, 1'b1);
    read_reg(STATUS, value);

    $display("test_mode: core reset pulses around requests in flight");
    for (int round = 0; round < 4; round++) begin
      side_done = 1'b0;
      fork
        begin
          #(real'(flow.below(90)));
          direct_core_reset_pulse(1 + flow.below(4));
          side_done = 1'b1;
        end
      join_none
      read_reg(STATUS, value);
      write_reg(READ_SEL, place(round, 1, 128));
      while (!side_done)
        @(negedge clk);
      read_reg(READ_SEL, value);
    end
    read_reg(STATUS, value);

    $display("test_mode: control reset pulses act at the first edge that samples the pin");
    for (int round = 1; round < 5; round++) begin
      short_control_reset_pulse(round);
      wait_control_reset_over();
      repeat (6) @(negedge ctl_clk);
      read_reg(READ_SEL, value);
    end
    $display("test_mode: a request held over a control reset is taken at the first edge after it");
    for (int round = 0; round < 3; round++) begin
      write_reg(READ_SEL, place(6, 1, 255));
      side_done = 1'b0;
      fork
        begin
          #(real'(flow.below(50)));
          short_control_reset_pulse(1 + round);
          side_done = 1'b1;
        end
      join_none
      read_reg(READ_SEL, value);
      while (!side_done)
        @(negedge clk);
      read_reg(FLAGS, value);
    end

    $display("test_mode: a request held over both resets, rst_n released 0 to 7 clk edges after its take");
    refused = 0;
    answered = 0;
    for (int round = 0; round < 16; round++) begin
      @(negedge clk);
      wait_clear(period_ns);
      rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      repeat (3) @(negedge ctl_clk);
      side_done = 1'b0;
      fork
        begin
          while (ctl_req !== 1'b1)
            @(negedge ctl_clk);
          release_resets_around_take(round % 8);
          side_done = 1'b1;
        end
      join_none
      case (round % 4)
        0: ctl_access(1'b0, STATUS, 32'h0, err, value);
        1: ctl_access(1'b1, READ_SEL, place(round % 9, 1, 16 * round), err, value);
        2: ctl_access(1'b1, LOAD_LO, flow.next(), err, value);
        default: ctl_access(1'b0, READ_SEL, 32'h0, err, value);
      endcase
      while (!side_done)
        @(negedge clk);
      outcome = err ? "refused" : "answered";
      $display("  rst_n released %0d clk edges after the take: %s", round % 8, outcome);
      if (err)
        refused++;
      else
        answered++;
      if (err != (round % 8 >= 4)) begin
        outcome = (round % 8 >= 4) ? "refused" : "answered";
        fail($sformatf("rst_n released %0d clk edges after the take, so the request must be %s", round % 8,
                       outcome));
      end
    end
    $display("test_mode: %0d requests refused in a reset cycle, %0d answered after it", refused, answered);

    $display("test_mode: test_mode lowered under a core reset, then functional operation");
    @(negedge clk);
    wait_clear(period_ns);
    rst_n = 1'b0;
    run_cycles(6);
    set_test_mode(1'b0);
    run_cycles(6);
    release_core_reset_with_access();
    wait_core_reset_over();
    read_reg(FLAGS, value);
    clear_flags();
    change_fields = 1'b1;

    $display("test_mode: every word loaded before test mode reads back unchanged");
    for (int t = 0; t < 9; t++)
      foreach (slots[i])
        read_word(t, 1, slots[i], word, err);
    foreach (tables[i])
      for (int s = 0; s < 16; s += 5)
        read_word(tables[i], 0, s, word, err);
    write_reg(LOAD_LO, staged[31:0]);
    ctl_access(1'b1, LOAD_HI, place(5, 1, 99) | 32'(staged[33:32]), err, value);
    read_word(5, 1, 99, word, err);

    $display("test_mode: the schedule runs again with traffic");
    res_mode = RES_RANDOM;
    ring_match_pct = 60;
    ring_empty_pct = 10;
    activate(9'h111, 1'b0);
    strobe_period = 16;
    strobe_now();
    run_cycles(16 * 6);
    read_reg(STATUS, value);
  endtask

  // Run selection, watchdog and verdict
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    // Every edge on time: half a period is a whole number of time steps
    if (period_ns / (2.0 * TIME_STEP_NS) - $floor(period_ns / (2.0 * TIME_STEP_NS) + 0.5) > 1.0e-3
        || $floor(period_ns / (2.0 * TIME_STEP_NS) + 0.5) - period_ns / (2.0 * TIME_STEP_NS) > 1.0e-3)
      fail($sformatf("a core period of %.9f ns is not a whole number of %.0e ns steps twice over", period_ns,
                     TIME_STEP_NS));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    $timeformat(-9, 3, " ns", 14);

    // Set every variable, because netlist runs start them at random
    ctl_half_ns = 5.0;
    ctl_stretch_ns = 0.0;
    quiet_from_ns = 0.0;
    quiet_to_ns = 0.0;
    quiet_breaks = 0;
    ctl_origin = 0.0;
    errors = 0;
    cycle = 0;
    requests = 0;
    finished = 1'b0;
    seed_value = mix_seed(test_name, seed);
    flow = new(seed_value);
    seed_value = mix_seed({test_name, "drive"}, seed);
    drive = new(seed_value);
    seed_value = mix_seed({test_name, "fields"}, seed);
    jumble = new(seed_value);
    for (int t = 0; t < 9; t++)
      for (int b = 0; b < 2; b++)
        for (int s = 0; s < 256; s++)
          plan[t][b][s] = '0;
    res_mode = RES_NONE;
    res_valid_pct = 0;
    pulse_pct = 0;
    stamp_mode = 1'b0;
    ring_match_pct = 0;
    ring_empty_pct = 0;
    strobe_period = 0;
    strobe_request = -1;
    last_strobe = 0;
    after_reset_access = 1'b0;
    measure_from = -1;
    measure_to = -1;
    moves = 0;
    measured_cycles = 0;
    measure_start_ns = 0;
    measure_end_ns = 0;
    stamp_check = 1'b0;
    for (int s = 0; s < 18; s++)
      for (int d = 0; d < 26; d++)
        pair_seen[s][d] = 1'b0;
    post_valid = 1'b0;
    post_write = 1'b0;
    post_addr = '0;
    post_wdata = '0;
    driver_state = 0;
    driver_wait = 0;
    result_err = 1'b0;
    result_rdata = '0;
    strobe_on_ack = 1'b0;
    last_ack_cycle = 0;
    slow_ack_reported = 1'b0;
    request_write = 1'b0;
    request_addr = '0;
    request_wdata = '0;
    change_fields = 1'b0;
    hold_core_on_request = 1'b0;
    drop_in_reset = 1'b0;
    result_dropped = 1'b0;
    request_raised_ns = 0.0;
    carry_at = 0.0;
    core_half_reset_at = 0.0;
    ack_pulses = 0;
    idle_cycles = 100;
    taken_cycles = 0;
    race_check = 1'b0;
    race_bank = 0;
    race_target = 0;
    race_deadline = 0;
    race_change = 0;
    race_changes = 0;
    race_late = 0;
    race_in_flight = 0;
    single_inserts = 0;
    sram_seen = sram_activity::enables;
    sram_accesses = 0;
    sram_access_last = 1'b0;
    core_clock_hold = 1'b0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    res_valid = '0;
    res_data = '0;
    ring_in_data = '0;
    ring_in_tag = '0;
    seq_start = 1'b0;
    ctl_req = 1'b0;
    ctl_write = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    fork
      run_core_clock();
      run_control_clock(period_ns * (2.0 + 0.5 * (0.3 + 0.4 * real'(flow.below(1000)) / 1000.0)));
    join_none

    $display("run %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "regfile": test_regfile();
      "ring": test_ring();
      "activate": test_activate();
      "core_reset": test_core_reset();
      "control_reset": test_control_reset();
      "handshake": test_handshake();
      "parity": test_parity();
      "readback": test_readback();
      "test_mode": test_test_mode();
      "armed_read": test_armed_read();
      "activate_race": test_activate_race();
      "reset_race": test_reset_race();
      "races": begin
        test_armed_read();
        quiet_inputs();
        test_activate_race();
        quiet_inputs();
        test_reset_race();
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase
    run_cycles(20);
    finish_run();
  end

  initial begin
    #(1000.0 * 2000.0);
    fail("watchdog: the run did not finish in 2 ms");
    finish_run();
  end

  always @(negedge clk)
    if (errors > 200 && !finished) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end

  function automatic void finish_run();
    finished = 1'b1;
    $display("%s: %0d idle-bank SRAM enables, for %0d table accesses answered and %0d requested", test_name,
             sram_accesses, model.table_accesses, model.table_requests);
    if (sram_accesses < model.table_accesses || sram_accesses > model.table_requests)
      fail("idle-bank SRAM enables do not match the table accesses");
    $display("%s: %0d core cycles, %0d control requests, %0d errors, %0d model errors", test_name, cycle,
             requests, errors, model.model_errors);
    if (model.reset_refusals + model.reset_answers > 0)
      $display("%s: of the requests in flight when a core reset was asserted, %0d were refused and %0d answered",
               test_name, model.reset_refusals, model.reset_answers);
    if (model.exact_answers + model.exact_drops > 0)
      $display("%s: %0d requests answered and %0d dropped by a control reset judged by the cycle that carries them out",
               test_name, model.exact_answers, model.exact_drops);
    if (errors == 0 && model.model_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endfunction

endmodule
