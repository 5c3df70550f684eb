// Operand network reference model

module opn_model (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ctl_clk,
  input  logic              ctl_rst_n,
  input  logic [15:0]       res_valid,
  input  logic [15:0][31:0] res_data,
  input  logic [63:0]       ring_in_data,
  input  logic [7:0]        ring_in_tag,
  input  logic              seq_start,
  input  logic              ctl_req,
  input  logic              ctl_write,
  input  logic [11:0]       ctl_addr,
  input  logic [31:0]       ctl_wdata,
  input  logic              test_mode,
  output logic [23:0]       opd_valid,
  output logic [23:0][31:0] opd_data,
  output logic [63:0]       ring_out_data,
  output logic [7:0]        ring_out_tag
);

  // Register-file entries of this design, given here because a netlist run has no package
  localparam int ENTRIES = 8;

  localparam logic [33:0] CLUSTER_IDLE = {1'b1, 6'd0, 12'hfff, 15'h7fff};
  localparam logic [33:0] RING_IDLE = {24'd0, 10'h3ff};

  localparam logic [11:0] LOAD_LO = 12'h000;
  localparam logic [11:0] LOAD_HI = 12'h001;
  localparam logic [11:0] READ_SEL = 12'h002;
  localparam logic [11:0] READ_LO = 12'h003;
  localparam logic [11:0] READ_HI = 12'h004;
  localparam logic [11:0] ACTIVATE = 12'h008;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] FLAGS = 12'h011;

  localparam int RING_TAG_FLAG = 9;
  localparam int CORE_RESET_FLAG = 10;

  typedef struct packed {
    logic [8:0] running;
    logic [8:0] armed;
    logic [8:0] armed_bank;
    logic [8:0] active;
  } status_t;

  int model_errors;
  int reset_refusals;

  // Set by a run whose strobes meet activations in flight, where the model cannot predict the tables
  bit order_free;
  int reset_answers;
  int exact_answers;
  int exact_drops;

  // Table contents as the control port left them
  logic [33:0] table_word [9][2][256];
  logic [33:0] table_alt [9][2][256];
  bit          word_known [9][2][256];
  bit          word_has_alt [9][2][256];

  // Core clock state
  bit          core_sync1;
  bit          core_sync2;
  bit          core_test_mode;
  bit          core_in_reset;
  bit          core_checking;
  longint      core_cycle;

  bit [8:0]    running;
  bit [8:0]    armed;
  bit [8:0]    armed_bank;
  bit [8:0]    active_bank;
  bit [8:0]    armed_unknown;
  bit [8:0]    sched_on;
  bit [8:0]    sched_bank;
  logic [7:0]  sched_slot [9];
  bit [3:0]    start_on [9];
  bit [3:0]    start_bank [9];

  logic [33:0] cmd_now [9];
  logic [33:0] cmd_d1 [9];
  logic [33:0] cmd_d2 [9];
  logic [32:0] lane_now [26];
  logic [32:0] lane_d1 [26];
  logic [32:0] lane_d2 [26];
  bit [25:0]   named_now;
  bit [25:0]   named_d1;
  bit [25:0]   named_d2;
  logic [32:0] entry [8][8];

  int          insert_words;
  bit [1:0]    insert_named;

  // SRAMs the schedule reads at the last clk edge, from the running bits three edges earlier
  bit          sram_checking;
  int          sram_reads;
  int          running_count [3];
  int          table_requests;
  int          table_accesses;

  bit [10:0]   flags;
  bit [10:0]   flags_unknown;
  bit          flags_any;
  realtime     last_high_time;
  realtime     last_low_time;

  // Control clock state
  bit          ctl_sync1;
  bit          ctl_sync2;
  bit          ctl_test_mode;
  bit          ctl_in_reset;
  bit          ctl_checking;
  realtime     ctl_release_time;
  realtime     ctl_last_edge;
  realtime     ctl_period;

  bit          busy;
  bit          ack_seen;
  int          busy_cycles;
  bit          req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  bit          activation_busy;
  bit          irq_hold;
  int          idle_edges;

  // Control reset of the core half, which the control clock half asks for
  bit          port_request;
  bit          port_request_before;
  realtime     ctl_step_time;
  bit          port_seen1;
  bit          port_seen2;
  bit          port_sync1;
  bit          port_sync2;
  bit          port_sync2_before;
  realtime     core_step_time;

  // Core edges since the port took the request, and what the core did with it at the fourth
  bit          take_exact;
  int          take_edges;
  bit          decided;
  bit          decided_in_reset;
  bit          carried_out;
  bit          carry_free;

  // Core resets seen by the request in flight
  bit          window_reset_at_take;
  bit          window_reset_asserted;
  bit          window_reset_released;
  int          window_phase;
  status_t     window_status [16];
  int          window_status_phase [16];
  int          window_status_count;
  bit [10:0]   window_flags_low;
  bit [10:0]   window_flags_high;
  bit [10:0]   window_flag_events;

  // Registers behind the port
  logic [31:0] staging_data;
  bit          staging_loaded;
  bit          staging_loaded_unknown;
  bit          staging_data_unknown;
  logic [3:0]  read_table;
  bit          read_bank;
  logic [7:0]  read_slot;
  bit          read_sel_unknown;
  logic [1:0]  latched;
  bit          latched_unknown;

  function automatic void model_error(input string text);
    model_errors++;
    $display("MODEL ERROR at %t, core cycle %0d: %s", $realtime, core_cycle, text);
  endfunction

  function automatic status_t current_status();
    status_t status;
    status.running = running;
    status.armed = armed;
    status.armed_bank = armed_bank;
    status.active = active_bank;
    return status;
  endfunction

  // Record the states a request in flight may have seen
  function automatic void note_status();
    if (!busy || window_phase == 1 || window_status_count >= 16)
      return;
    if (window_status_count > 0 && window_status[window_status_count - 1] == current_status()
        && window_status_phase[window_status_count - 1] == window_phase)
      return;
    window_status[window_status_count] = current_status();
    window_status_phase[window_status_count] = window_phase;
    window_status_count++;
  endfunction

  // Remember when the OR of the flags last left each value
  function automatic void note_flags();
    if (busy)
      window_flags_high |= flags;
    if (flags_any && flags == 0)
      last_high_time = $realtime;
    if (!flags_any && flags != 0)
      last_low_time = $realtime;
    if (flags_unknown != 0) begin
      last_high_time = $realtime;
      last_low_time = $realtime;
    end
    flags_any = flags != 0;
  endfunction

  function automatic void set_flag(input int index);
    if (busy)
      window_flag_events[index] = 1'b1;
    if (!flags[index]) begin
      flags[index] = 1'b1;
      note_flags();
    end
  endfunction

  initial begin
    model_errors = 0;
    order_free = 1'b0;
    reset_refusals = 0;
    reset_answers = 0;
    exact_answers = 0;
    exact_drops = 0;
    for (int t = 0; t < 9; t++)
      for (int b = 0; b < 2; b++)
        for (int s = 0; s < 256; s++) begin
          table_word[t][b][s] = '0;
          table_alt[t][b][s] = '0;
          word_known[t][b][s] = 1'b0;
          word_has_alt[t][b][s] = 1'b0;
        end
    core_sync1 = 1'b1;
    core_sync2 = 1'b1;
    core_test_mode = 1'b0;
    core_in_reset = 1'b0;
    core_checking = 1'b0;
    core_cycle = 0;
    sram_checking = 1'b0;
    table_requests = 0;
    table_accesses = 0;
    clear_core();
    flags = '0;
    flags_unknown = '0;
    flags_any = 1'b0;
    last_high_time = -1000.0;
    last_low_time = -1000.0;
    ctl_sync1 = 1'b1;
    ctl_sync2 = 1'b1;
    ctl_test_mode = 1'b0;
    ctl_in_reset = 1'b0;
    ctl_checking = 1'b0;
    ctl_release_time = 0;
    ctl_last_edge = 0;
    ctl_period = 10.0;
    busy = 1'b0;
    ack_seen = 1'b0;
    busy_cycles = 0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
    activation_busy = 1'b0;
    irq_hold = 1'b0;
    idle_edges = 0;
    port_request = 1'b0;
    port_request_before = 1'b0;
    ctl_step_time = -1.0;
    port_seen1 = 1'b0;
    port_seen2 = 1'b0;
    port_sync1 = 1'b1;
    port_sync2 = 1'b1;
    port_sync2_before = 1'b1;
    core_step_time = -1.0;
    take_exact = 1'b0;
    take_edges = 0;
    decided = 1'b0;
    decided_in_reset = 1'b0;
    carried_out = 1'b0;
    carry_free = 1'b0;
    window_status_count = 0;
    window_phase = 0;
    clear_port();
  end

  function automatic void clear_core();
    running = '0;
    armed = '0;
    armed_bank = '0;
    active_bank = '0;
    armed_unknown = '0;
    sched_on = '0;
    sched_bank = '0;
    for (int t = 0; t < 9; t++) begin
      sched_slot[t] = '0;
      start_on[t] = '0;
      start_bank[t] = '0;
      cmd_now[t] = (t == 8) ? RING_IDLE : CLUSTER_IDLE;
      cmd_d1[t] = cmd_now[t];
      cmd_d2[t] = cmd_now[t];
    end
    for (int l = 0; l < 26; l++) begin
      lane_now[l] = '0;
      lane_d1[l] = '0;
      lane_d2[l] = '0;
    end
    named_now = '0;
    named_d1 = '0;
    named_d2 = '0;
    for (int c = 0; c < 8; c++)
      for (int e = 0; e < 8; e++)
        entry[c][e] = '0;
    opd_valid = '0;
    opd_data = '0;
    ring_out_data = '0;
    ring_out_tag = '0;
    insert_words = 0;
    insert_named = '0;
    sram_reads = 0;
    for (int i = 0; i < 3; i++)
      running_count[i] = 0;
  endfunction

  function automatic void clear_port();
    staging_data = '0;
    staging_loaded = 1'b0;
    staging_loaded_unknown = 1'b0;
    staging_data_unknown = 1'b0;
    read_table = '0;
    read_bank = 1'b0;
    read_slot = '0;
    read_sel_unknown = 1'b0;
    latched = '0;
    latched_unknown = 1'b0;
  endfunction

  // Core clock

  always @(posedge clk)
    core_step();

  task automatic core_step();
    bit reset_edge;
    bit port_reset_edge;
    bit port_input;
    port_input = !port_request_seen();
    check_mode_change(test_mode, core_test_mode, rst_n, core_sync1, core_sync2, "rst_n");
    check_mode_change(test_mode, core_test_mode, ctl_rst_n, port_sync1, port_sync2, "ctl_rst_n in the core clock");
    core_test_mode = test_mode;

    // Take the pins directly in test mode, else two edges late
    reset_edge = test_mode ? !rst_n : !core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;

    // Sample the request of the control clock half in every mode, and take the pin directly in test mode
    port_reset_edge = test_mode ? !ctl_rst_n : !port_sync2;
    port_sync2_before = port_sync2;
    core_step_time = $realtime;
    port_sync2 = port_sync1;
    port_sync1 = port_input;
    core_cycle++;
    count_take_edge(reset_edge, port_reset_edge);
    if (reset_edge) begin
      core_reset_edge();
      return;
    end

    // Test mode holds every SRAM disabled
    sram_reads = core_test_mode ? 0 : running_count[2];
    running_count[2] = running_count[1];
    running_count[1] = running_count[0];

    if (core_in_reset) begin
      core_in_reset = 1'b0;
      if (busy) begin
        window_reset_released = 1'b1;
        window_phase = 2;
        note_status();
      end
    end
    fetch_words();
    form_lanes();
    retire_lanes();
    for (int t = 0; t < 9; t++) begin
      cmd_d2[t] = cmd_d1[t];
      cmd_d1[t] = cmd_now[t];
    end
    for (int l = 0; l < 26; l++) begin
      lane_d2[l] = lane_d1[l];
      lane_d1[l] = lane_now[l];
    end
    named_d2 = named_d1;
    named_d1 = named_now;
    advance_schedule();
    if (seq_start)
      take_strobe();
    running_count[0] = $countones(running);
  endtask

  // The core carries out a request in the cycle that ends at the fourth clk edge after the ctl_clk edge that took
  // it, and refuses it when that cycle is a core reset cycle. A control reset that reaches the core half earlier
  // stops it, and one that reaches it at that fourth edge leaves its effect free.
  function automatic void count_take_edge(input bit reset_edge, input bit port_reset_edge);
    if (!busy || ack_seen || decided)
      return;
    take_edges++;
    if (port_reset_edge) begin
      decided = 1'b1;
      carry_free = take_edges == 4;
    end else if (take_edges == 4) begin
      decided = 1'b1;
      decided_in_reset = reset_edge;
      carried_out = 1'b1;
    end
  endfunction

  task automatic core_reset_edge();
    if (!core_in_reset && busy) begin
      window_reset_asserted = 1'b1;
      window_phase = 1;
    end
    core_in_reset = 1'b1;
    core_checking = 1'b1;
    sram_checking = 1'b1;
    clear_core();
    if (flags != (11'(1) << CORE_RESET_FLAG) || flags_unknown != 0) begin
      flags = 11'(1) << CORE_RESET_FLAG;
      flags_unknown = '0;
      note_flags();
    end
  endtask

  // The two paths of a reset give the same answer only while its pin and synchronizer agree
  function automatic void check_mode_change(input logic mode, input bit last_mode, input logic pin, input bit sync1,
                                            input bit sync2, input string name);
    if (mode !== 1'b0 && mode !== 1'b1)
      model_error("test_mode is unknown");
    else if (mode != last_mode && (pin !== sync1 || sync1 != sync2))
      model_error($sformatf("test_mode changes while %s is still passing its synchronizer", name));
  endfunction

  // Read the word each table executes in this cycle
  function automatic void fetch_words();
    int b;
    int s;
    for (int t = 0; t < 9; t++) begin
      cmd_now[t] = (t == 8) ? RING_IDLE : CLUSTER_IDLE;
      if (sched_on[t] && core_test_mode)
        model_error($sformatf("table %0d runs in test mode, where its SRAMs are disabled", t));
      if (sched_on[t]) begin
        b = sched_bank[t];
        s = sched_slot[t];
        if (!word_known[t][b][s] || word_has_alt[t][b][s])
          model_error($sformatf("table %0d runs bank %0d slot %0d, which holds no known word", t, b, s));
        else if (^table_word[t][b][s])
          set_flag(t);
        else
          cmd_now[t] = table_word[t][b][s];
      end
    end
  endfunction

  function automatic void form_lanes();
    logic [32:0] source [18];
    logic [33:0] ring_word;
    for (int i = 0; i < 16; i++)
      source[i] = res_valid[i] ? {1'b1, res_data[i]} : '0;
    source[16] = '0;
    source[17] = '0;
    ring_word = cmd_now[8];
    if (ring_word[19]) begin
      if (ring_in_tag != 8'h00 && ring_in_tag == ring_word[27:20]) begin
        source[16] = {1'b1, ring_in_data[31:0]};
        source[17] = {1'b1, ring_in_data[63:32]};
      end else begin
        set_flag(RING_TAG_FLAG);
      end
    end
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 3; k++)
        pick_source(cmd_now[c][5*k +: 5], 3*c + k, source);
    pick_source(ring_word[4:0], 24, source);
    pick_source(ring_word[9:5], 25, source);
  endfunction

  function automatic void pick_source(input logic [4:0] code, input int lane, input logic [32:0] source [18]);
    if (code < 18) begin
      lane_now[lane] = source[code];
      named_now[lane] = 1'b1;
    end else begin
      lane_now[lane] = '0;
      named_now[lane] = 1'b0;
    end
  endfunction

  // Act on the lanes formed two cycles ago
  function automatic void retire_lanes();
    logic [33:0] word;
    logic [3:0]  select [3];
    logic [2:0]  write_addr [2];
    bit          write_enable [2];
    logic [32:0] operand;
    bit          named0;
    bit          named1;
    for (int c = 0; c < 8; c++) begin
      word = cmd_d2[c];
      for (int k = 0; k < 3; k++)
        select[k] = word[15 + 4*k +: 4];
      write_addr[0] = word[29:27];
      write_addr[1] = word[32:30];
      for (int w = 0; w < 2; w++) begin
        write_enable[w] = named_d2[3*c + w];
        for (int k = 0; k < 3; k++)
          if (select[k] == 4'(8 + w))
            write_enable[w] = 1'b0;
      end
      for (int k = 0; k < 3; k++) begin
        operand = '0;
        if (select[k] < 8) begin
          if (int'(select[k]) >= ENTRIES)
            operand = '0;
          else if (write_enable[1] && write_addr[1] == select[k][2:0])
            operand = lane_d2[3*c + 1];
          else if (write_enable[0] && write_addr[0] == select[k][2:0])
            operand = lane_d2[3*c];
          else
            operand = entry[c][select[k][2:0]];
        end else if (select[k] <= 10) begin
          operand = lane_d2[3*c + int'(select[k]) - 8];
        end
        opd_valid[3*c + k] = operand[32];
        opd_data[3*c + k] = operand[32] ? operand[31:0] : '0;
      end
      for (int w = 0; w < 2; w++)
        if (write_enable[w] && int'(write_addr[w]) < ENTRIES)
          entry[c][write_addr[w]] = lane_d2[3*c + w];
    end

    word = cmd_d2[8];
    insert_words = 0;
    insert_named = '0;
    if (word[10]) begin
      named0 = named_d2[24];
      named1 = named_d2[25];
      if ((named0 || named1) && (!named0 || lane_d2[24][32]) && (!named1 || lane_d2[25][32])) begin
        ring_out_tag = word[18:11];
        ring_out_data = {named1 ? lane_d2[25][31:0] : 32'h0, named0 ? lane_d2[24][31:0] : 32'h0};
        insert_words = int'(named0) + int'(named1);
        insert_named = {named1, named0};
      end else begin
        ring_out_tag = 8'h00;
        ring_out_data = '0;
      end
    end else begin
      ring_out_tag = ring_in_tag;
      ring_out_data = ring_in_data;
    end
  endfunction

  function automatic void advance_schedule();
    for (int t = 0; t < 9; t++) begin
      if (start_on[t][3]) begin
        sched_on[t] = 1'b1;
        sched_bank[t] = start_bank[t][3];
        sched_slot[t] = '0;
      end else if (sched_on[t]) begin
        sched_slot[t] = sched_slot[t] + 8'd1;
      end
      start_on[t] = start_on[t] << 1;
      start_bank[t] = start_bank[t] << 1;
    end
  endfunction

  function automatic void take_strobe();
    bit bank;
    if (activation_busy && !order_free)
      model_error("seq_start rises while an activation is in flight, so its order is free");
    for (int t = 0; t < 9; t++) begin
      if (armed_unknown[t] && !order_free)
        model_error($sformatf("seq_start rises while table %0d may or may not be armed", t));
      if (running[t] || armed[t]) begin
        bank = armed[t] ? armed_bank[t] : active_bank[t];
        start_on[t][0] = 1'b1;
        start_bank[t][0] = bank;
        armed[t] = 1'b0;
        running[t] = 1'b1;
        active_bank[t] = bank;
      end
    end
    note_status();
  endfunction

  // Control clock

  always @(posedge ctl_clk)
    ctl_step();

  // Sample the other clock's registers as they were before an edge of that clock at the same time
  function automatic bit port_request_seen();
    return (ctl_step_time == $realtime) ? port_request_before : port_request;
  endfunction

  function automatic bit port_reset_now();
    if (test_mode)
      return !ctl_rst_n;
    return (core_step_time == $realtime) ? !port_sync2_before : !port_sync2;
  endfunction

  task automatic ctl_step();
    bit pin_reset;
    bit reset_edge;
    bit core_half_seen;
    bit core_half_reset;
    if (ctl_last_edge > 0)
      ctl_period = $realtime - ctl_last_edge;
    ctl_last_edge = $realtime;
    check_mode_change(test_mode, ctl_test_mode, ctl_rst_n, ctl_sync1, ctl_sync2, "ctl_rst_n");
    ctl_test_mode = test_mode;
    pin_reset = test_mode ? !ctl_rst_n : !ctl_sync2;
    ctl_sync2 = ctl_sync1;
    ctl_sync1 = ctl_rst_n;

    // Hold this half in reset until it has seen the core half enter and leave its reset
    reset_edge = pin_reset || (!test_mode && (port_request || port_seen2));
    core_half_seen = port_seen2;
    core_half_reset = port_reset_now();
    port_request_before = port_request;
    ctl_step_time = $realtime;
    port_request = pin_reset || (!test_mode && port_request && !port_seen2);
    port_seen2 = !pin_reset && port_seen1;
    port_seen1 = !pin_reset && core_half_reset;
    if (reset_edge) begin
      // Keep a request in flight until the core half has been seen in reset, since the core may still carry it out
      if (busy && !ack_seen && (test_mode || core_half_seen))
        drop_request();
      if (!busy || ack_seen || test_mode || core_half_seen) begin
        busy = 1'b0;
        ack_seen = 1'b0;
        irq_hold = 1'b0;
        activation_busy = 1'b0;
        clear_port();
      end
      ctl_in_reset = 1'b1;
      ctl_checking = 1'b1;
      idle_edges = 2;
      return;
    end
    if (ctl_in_reset) begin
      ctl_in_reset = 1'b0;
      ctl_release_time = $realtime;
    end
    if (busy && ack_seen) begin
      busy = 1'b0;
      ack_seen = 1'b0;
      idle_edges = 0;
    end else if (busy) begin
      busy_cycles++;
    end else if (ctl_req) begin
      take_request();
    end else begin
      idle_edges++;
    end
  endtask

  function automatic void take_request();
    busy = 1'b1;
    ack_seen = 1'b0;
    busy_cycles = 0;
    req_write = ctl_write;
    req_addr = ctl_addr;
    req_wdata = ctl_wdata;
    activation_busy = ctl_write && ctl_addr == ACTIVATE && ctl_wdata[8:0] != 0;
    irq_hold = ctl_write && ctl_addr == FLAGS;
    if ((ctl_write && ctl_addr == LOAD_HI) || (!ctl_write && ctl_addr == READ_LO))
      table_requests++;

    // The edge that takes a request is known unless it follows the last ctl_ack closely
    take_exact = idle_edges >= 1 && !(ctl_write ? ctl_addr == LOAD_HI : ctl_addr == READ_LO);
    take_edges = 0;
    decided = 1'b0;
    decided_in_reset = 1'b0;
    carried_out = 1'b0;
    carry_free = 1'b0;
    window_reset_at_take = core_in_reset;
    window_reset_asserted = 1'b0;
    window_reset_released = 1'b0;
    window_phase = core_in_reset ? 1 : 0;
    window_status_count = 0;
    note_status();
    window_flags_low = flags;
    window_flags_high = flags;
    window_flag_events = '0;
    if (ctl_test_mode && !ctl_write && ctl_addr == READ_LO)
      model_error("READ_LO in test mode, where the SRAMs are disabled");
    if (ctl_test_mode && ctl_write && ctl_addr == LOAD_HI)
      model_error("LOAD_HI in test mode, where the SRAMs are disabled");
  endfunction

  // What the port answers in one state of the core
  function automatic void predict(input status_t status, input bit use_alt, output bit err, output bit err_free,
                                  output logic [31:0] rdata, output logic [31:0] free);
    int t;
    int b;
    int s;
    err = 1'b0;
    err_free = 1'b0;
    rdata = '0;
    free = '0;
    case (req_addr)
      LOAD_LO: err = !req_write;
      LOAD_HI: begin
        if (!req_write) begin
          err = 1'b1;
        end else begin
          t = int'(req_wdata[27:24]);
          b = int'(req_wdata[16]);
          if (t > 8)
            err = 1'b1;
          else if (status.running[t] && status.active[t] == b[0])
            err = 1'b1;
          else if (status.armed[t] && status.armed_bank[t] == b[0])
            err = 1'b1;
          else if (staging_loaded_unknown)
            err_free = 1'b1;
          else
            err = !staging_loaded;
        end
      end
      READ_SEL: begin
        if (!req_write) begin
          if (read_sel_unknown)
            free = 32'h0f01_ff00;
          else
            rdata = {4'h0, read_table, 7'h00, read_bank, read_slot, 8'h00};
        end
      end
      READ_LO: begin
        if (req_write) begin
          err = 1'b1;
        end else if (read_sel_unknown) begin
          err_free = 1'b1;
          free = '1;
        end else begin
          t = int'(read_table);
          b = int'(read_bank);
          s = int'(read_slot);
          if (t > 8)
            err = 1'b1;
          else if (status.running[t] && status.active[t] == b[0])
            err = 1'b1;
          else if (use_alt)
            rdata = table_alt[t][b][s][31:0];
          else if (word_known[t][b][s])
            rdata = table_word[t][b][s][31:0];
          else
            free = '1;
        end
      end
      READ_HI: begin
        if (req_write)
          err = 1'b1;
        else if (latched_unknown)
          free = 32'h3;
        else
          rdata = {30'h0, latched};
      end
      ACTIVATE: err = !req_write;
      STATUS: begin
        if (req_write) begin
          err = 1'b1;
        end else begin
          rdata = {5'h00, status.running, status.armed, status.active};
          free = {14'h0000, armed_unknown, 9'h000};
        end
      end
      FLAGS: begin
        if (!req_write) begin
          rdata = {21'h0, window_flags_low};
          free = {21'h0, (window_flags_high & ~window_flags_low) | flags_unknown};
          if (window_reset_at_take || window_reset_asserted)
            free = 32'h7ff;
        end
      end
      default: err = 1'b1;
    endcase
    if (err) begin
      rdata = '0;
      free = '0;
    end
  endfunction

  function automatic bit response_fits(input bit err, input bit err_free, input logic [31:0] rdata,
                                       input logic [31:0] free, input logic obs_err, input logic [31:0] obs_rdata);
    if ($isunknown(obs_err) || $isunknown(obs_rdata))
      return 1'b0;
    if (!err_free && obs_err != err)
      return 1'b0;
    if (obs_err)
      return obs_rdata == 0;
    if (req_write)
      return obs_rdata == 0;
    return ((obs_rdata ^ rdata) & ~free) == 0;
  endfunction

  // Try every state the request may have met
  function automatic bit match_normal(input int phase, input logic obs_err, input logic [31:0] obs_rdata,
                                      output bit used_alt, output bit any_alt);
    bit err;
    bit err_free;
    logic [31:0] rdata;
    logic [31:0] free;
    bit alt_possible;
    bit found;
    found = 1'b0;
    used_alt = 1'b0;
    any_alt = 1'b0;
    alt_possible = req_addr == READ_LO && !req_write && !read_sel_unknown && read_table < 9
                   && word_has_alt[read_table][read_bank][read_slot];
    for (int i = 0; i < window_status_count; i++) begin
      if (window_status_phase[i] != phase)
        continue;
      predict(window_status[i], 1'b0, err, err_free, rdata, free);
      if (response_fits(err, err_free, rdata, free, obs_err, obs_rdata))
        found = 1'b1;
      if (alt_possible) begin
        predict(window_status[i], 1'b1, err, err_free, rdata, free);
        if (response_fits(err, err_free, rdata, free, obs_err, obs_rdata)) begin
          if (found)
            any_alt = 1'b1;
          else
            used_alt = 1'b1;
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // Apply a request that the core carried out
  function automatic void commit(input logic obs_err, input logic [31:0] obs_rdata, input bit used_alt,
                                 input bit any_alt, input bit core_reset_after, input bit order_unknown);
    int t;
    int b;
    int s;
    logic [33:0] word;
    case (req_addr)
      LOAD_LO: begin
        staging_data = req_wdata;
        staging_loaded = 1'b1;
        staging_loaded_unknown = 1'b0;
        staging_data_unknown = 1'b0;
      end
      LOAD_HI: begin
        t = int'(req_wdata[27:24]);
        b = int'(req_wdata[16]);
        s = int'(req_wdata[15:8]);
        if (!obs_err) begin
          table_accesses++;
          table_word[t][b][s] = {req_wdata[1:0], staging_data};
          word_known[t][b][s] = !staging_data_unknown;
          word_has_alt[t][b][s] = 1'b0;
        end
        staging_loaded = 1'b0;
        staging_loaded_unknown = 1'b0;
      end
      READ_SEL: begin
        if (req_write) begin
          read_table = req_wdata[27:24];
          read_bank = req_wdata[16];
          read_slot = req_wdata[15:8];
        end else begin
          read_table = obs_rdata[27:24];
          read_bank = obs_rdata[16];
          read_slot = obs_rdata[15:8];
        end
        read_sel_unknown = 1'b0;
      end
      READ_LO: begin
        if (!obs_err) begin
          table_accesses++;
          if (read_sel_unknown || any_alt) begin
            latched_unknown = 1'b1;
          end else begin
            t = int'(read_table);
            b = int'(read_bank);
            s = int'(read_slot);
            word = used_alt ? table_alt[t][b][s] : table_word[t][b][s];
            latched = word[33:32];
            latched_unknown = !used_alt && !word_known[t][b][s];
          end
        end
      end
      READ_HI: begin
        if (!obs_err && latched_unknown) begin
          latched = obs_rdata[1:0];
          latched_unknown = 1'b0;
        end
      end
      ACTIVATE: begin
        if (order_unknown)
          armed_unknown |= req_wdata[8:0];
        else if (!core_reset_after)
          for (int i = 0; i < 9; i++)
            if (req_wdata[i]) begin
              armed[i] = 1'b1;
              armed_bank[i] = req_wdata[16];
              armed_unknown[i] = 1'b0;
            end
      end
      FLAGS: begin
        if (req_write) begin
          if (order_unknown) begin
            flags_unknown |= req_wdata[10:0] & flags;
          end else if (!core_reset_after) begin
            flags_unknown = (flags_unknown & ~req_wdata[10:0]) | (req_wdata[10:0] & window_flag_events);
            flags = flags & ~req_wdata[10:0];
          end
          note_flags();
        end else if (flags_unknown != 0) begin
          flags = (flags & ~flags_unknown) | (obs_rdata[10:0] & flags_unknown);
          flags_unknown = '0;
          note_flags();
        end
      end
      default: ;
    endcase
  endfunction

  // A request that may or may not have been carried out
  function automatic void maybe_effects(input bit by_core_reset);
    int t;
    int b;
    int s;
    status_t status;
    bit refused;
    case (req_addr)
      LOAD_LO: begin
        if (req_write) begin
          staging_loaded_unknown = 1'b1;
          staging_data_unknown = 1'b1;
        end
      end
      LOAD_HI: begin
        if (req_write) begin
          t = int'(req_wdata[27:24]);
          b = int'(req_wdata[16]);
          s = int'(req_wdata[15:8]);
          status = (window_status_count > 0) ? window_status[0] : current_status();
          refused = t > 8 || (!staging_loaded && !staging_loaded_unknown)
                    || (status.running[t] && status.active[t] == b[0])
                    || (status.armed[t] && status.armed_bank[t] == b[0]);
          if (!refused) begin
            if (staging_data_unknown) begin
              word_known[t][b][s] = 1'b0;
              word_has_alt[t][b][s] = 1'b0;
            end else begin
              table_alt[t][b][s] = {req_wdata[1:0], staging_data};
              word_has_alt[t][b][s] = 1'b1;
            end
          end
          staging_loaded_unknown = 1'b1;
        end
      end
      READ_SEL: if (req_write) read_sel_unknown = 1'b1;
      READ_LO: if (!req_write) latched_unknown = 1'b1;
      ACTIVATE: if (req_write && !by_core_reset) armed_unknown |= req_wdata[8:0];
      FLAGS: if (req_write && !by_core_reset) flags_unknown |= req_wdata[10:0] & flags;
      default: ;
    endcase
  endfunction

  // A write that the core carried out before the control reset reached it has taken effect, and one that it did
  // not reach has none. Only the tables, the armed activations and the flags outlast the reset.
  function automatic void drop_request();
    if (!take_exact || !decided || carry_free || window_reset_at_take || window_reset_asserted)
      maybe_effects(1'b0);
    else if (carried_out && req_write)
      commit(1'b0, 32'h0, 1'b0, 1'b0, 1'b0, 1'b0);
    if (take_exact && decided)
      exact_drops++;
    activation_busy = 1'b0;
    irq_hold = 1'b0;
  endfunction

  // Judge one acknowledge; the bench calls this when it sees ctl_ack
  function automatic bit ctl_response(input logic obs_err, input logic [31:0] obs_rdata, output string why);
    bit used_alt;
    bit any_alt;
    bit reset_error;
    bit exact;
    why = "";
    if (!busy || ack_seen) begin
      why = "ctl_ack without a request in flight";
      return 1'b0;
    end
    ack_seen = 1'b1;
    activation_busy = 1'b0;
    irq_hold = 1'b0;
    reset_error = obs_err === 1'b1 && obs_rdata === 32'h0;

    // The cycle that carries the request out decides between a refusal and an answer
    exact = take_exact && carried_out;
    if (exact)
      exact_answers++;
    if (exact && decided_in_reset && !reset_error) begin
      why = $sformatf("the core carried out the request to 0x%03h in a core reset cycle, so it must be refused",
                      req_addr);
      return 1'b0;
    end

    // No core reset met
    if (!window_reset_at_take && !window_reset_asserted) begin
      if (match_normal(0, obs_err, obs_rdata, used_alt, any_alt)) begin
        commit(obs_err, obs_rdata, used_alt, any_alt, 1'b0, 1'b0);
        return 1'b1;
      end
      why = describe_request();
      return 1'b0;
    end

    // Taken while the core was in reset
    if (window_reset_at_take && !window_reset_released) begin
      if (reset_error) begin
        if (req_write && req_addr == LOAD_HI)
          staging_loaded_unknown = 1'b1;
        return 1'b1;
      end
      why = {"a request met only core reset and must be refused: ", describe_request()};
      return 1'b0;
    end

    // Carried out before the reset, after it, or refused
    if (window_reset_asserted && reset_error)
      reset_refusals++;
    else if (window_reset_asserted)
      reset_answers++;
    if (match_normal(0, obs_err, obs_rdata, used_alt, any_alt)) begin
      if (reset_error)
        maybe_effects(1'b1);
      else
        commit(obs_err, obs_rdata, used_alt, any_alt, !window_reset_released, window_reset_released);
      return 1'b1;
    end
    if (window_reset_released && match_normal(2, obs_err, obs_rdata, used_alt, any_alt)) begin
      if (reset_error) begin
        if (window_reset_asserted)
          maybe_effects(1'b1);
        else if (req_write && req_addr == LOAD_HI)
          staging_loaded_unknown = 1'b1;
      end else begin
        commit(obs_err, obs_rdata, used_alt, any_alt, 1'b0, window_reset_asserted);
      end
      return 1'b1;
    end
    if (reset_error && !(exact && !decided_in_reset)) begin
      if (window_reset_asserted)
        maybe_effects(1'b1);
      else if (req_write && req_addr == LOAD_HI)
        staging_loaded_unknown = 1'b1;
      return 1'b1;
    end
    if (exact && !decided_in_reset)
      why = {"the core carried the request out after the core reset, so it must be answered: ", describe_request()};
    else
      why = {"a request around a core reset: ", describe_request()};
    return 1'b0;
  endfunction

  function automatic string describe_request();
    bit err;
    bit err_free;
    logic [31:0] rdata;
    logic [31:0] free;
    predict(window_status_count > 0 ? window_status[0] : current_status(), 1'b0, err, err_free, rdata, free);
    return $sformatf("%s 0x%03h data 0x%08h, expected err %0d%s rdata 0x%08h (don't-care 0x%08h)",
                     req_write ? "write" : "read", req_addr, req_wdata, err, err_free ? " or 1" : "", rdata, free);
  endfunction

  // Interrupt line: the OR of the flags, or a value they had in the last four control cycles
  function automatic bit irq_allows(input logic irq);
    realtime settle;
    bit may_be_high;
    bit may_be_low;
    if (!ctl_checking || ctl_in_reset)
      return 1'b1;
    settle = 4.0 * ctl_period + 5.0;
    may_be_high = flags_any || flags_unknown != 0 || $realtime <= last_high_time + settle;
    may_be_low = !flags_any || flags_unknown != 0 || $realtime <= last_low_time + settle || irq_hold
                 || $realtime <= ctl_release_time + settle;
    return (irq === 1'b1 && may_be_high) || (irq === 1'b0 && may_be_low);
  endfunction

  function automatic bit ctl_quiet();
    return ctl_in_reset;
  endfunction

  // The coming clk edge is the first one after a core reset
  function automatic bit core_first_free_cycle();
    return core_in_reset && (core_test_mode ? rst_n === 1'b1 : core_sync2);
  endfunction

  // Word that the ring table executes in this cycle
  function automatic logic [33:0] ring_word_now();
    int b;
    int s;
    if (!sched_on[8])
      return RING_IDLE;
    b = sched_bank[8];
    s = sched_slot[8];
    if (!word_known[8][b][s] || word_has_alt[8][b][s] || ^table_word[8][b][s])
      return RING_IDLE;
    return table_word[8][b][s];
  endfunction

endmodule
