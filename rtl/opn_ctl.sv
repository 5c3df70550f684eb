// Control port

module opn_ctl
  import opn_pkg::*;
(
  input  logic                             ctl_clk,
  input  logic                             ctl_rst_n,
  input  logic                             clk,
  input  logic                             core_rst,
  input  logic                             test_mode,
  input  logic                             scan_en,

  input  logic                             ctl_req,
  input  logic                             ctl_write,
  input  logic [11:0]                      ctl_addr,
  input  logic [31:0]                      ctl_wdata,
  output logic                             ctl_ack,
  output logic                             ctl_err,
  output logic [31:0]                      ctl_rdata,
  output logic                             ctl_irq,

  output logic                             acc_valid,
  output logic                             acc_write,
  output logic [3:0]                       acc_table,
  output logic                             acc_bank,
  output logic [7:0]                       acc_slot,
  output logic [WORD_BITS-1:0]             acc_wdata,
  output logic                             act_valid,
  output logic [TABLES-1:0]                act_mask,
  output logic                             act_bank,

  input  logic [TABLES-1:0]                rsp_valid,
  input  logic [TABLES-1:0]                rsp_err,
  input  logic [TABLES-1:0][WORD_BITS-1:0] rsp_rdata,
  input  logic [TABLES-1:0]                active_bank,
  input  logic [TABLES-1:0]                armed,
  input  logic [TABLES-1:0]                running,
  input  logic [TABLES-1:0]                parity_error,
  input  logic                             ring_tag_error
);

  localparam int FLAG_BITS = TABLES + 2;

  // Register addresses
  localparam logic [11:0] ADDR_LOAD_LO  = 12'h000;
  localparam logic [11:0] ADDR_LOAD_HI  = 12'h001;
  localparam logic [11:0] ADDR_READ_SEL = 12'h002;
  localparam logic [11:0] ADDR_READ_LO  = 12'h003;
  localparam logic [11:0] ADDR_READ_HI  = 12'h004;
  localparam logic [11:0] ADDR_ACTIVATE = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_FLAGS    = 12'h011;

  // Requests are decoded in the control clock, the table range of a load
  // included, so that four bits of command cross and write data never
  // steers control in the core clock
  typedef enum logic [3:0] {
    OP_REFUSE,
    OP_LOAD_LO,
    OP_LOAD_HI,
    OP_LOAD_HI_NO_TABLE,
    OP_SEL_WRITE,
    OP_SEL_READ,
    OP_READ_LO,
    OP_READ_HI,
    OP_ACTIVATE,
    OP_STATUS,
    OP_FLAGS_READ,
    OP_FLAGS_CLEAR
  } op_t;

  // Control clock domain
  logic        pin_rst;
  logic        ctl_rst;
  logic        port_reset_req;
  logic        port_reset_seen;
  op_t         decoded_op;
  logic        port_idle;
  logic        capture;
  logic        deliver;
  logic        request_level;
  op_t         request_op;
  logic        request_clk;
  logic [31:0] request_wdata;
  logic        ack_seen;
  logic [FLAG_BITS-1:0] flags_seen;

  // Core clock domain
  logic        port_request_rst;
  logic        port_rst;
  logic        request_seen;
  logic        start;
  logic        exec;
  op_t         exec_op;
  logic        busy;
  logic        ack_level;
  logic        do_op;
  logic        issue;
  logic        respond;
  logic        rsp_any;
  logic        rsp_err_any;
  logic [WORD_BITS-1:0] rsp_word;
  logic        table_err;
  logic        immediate_err;
  logic [31:0] immediate_rdata;
  logic        response_err;
  logic        response_clk;
  logic [31:0] response_rdata;
  logic        staging_clk;
  logic [31:0] staging;
  logic        staging_loaded;
  logic [3:0]  read_sel_table;
  logic        read_sel_bank;
  logic [7:0]  read_sel_slot;
  logic [1:0]  read_upper;
  logic [1:0]  acc_upper;
  logic [FLAG_BITS-1:0] flags;
  logic [FLAG_BITS-1:0] flags_clear;

  // Control clock side

  opn_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst       (pin_rst)
  );

  // The control reset reaches the core half only through this half, so that
  // both halves take every pulse that this half takes. This half asks for
  // the core half's reset from its first reset edge on, and keeps asking
  // after the pin is released until it has seen the core half in reset. It
  // stays in reset itself until it has seen the core half leave that reset,
  // so the port takes no request while the core half is in reset, and the
  // core half never sees a request or an answer from before the reset. The
  // pin clears this half's view of the core half's reset, so that only a
  // view taken after the pin is released ends the request. In test mode the
  // pin acts on each half directly, and the request follows it.
  always_ff @(posedge ctl_clk) begin
    port_reset_req <= pin_rst || (!test_mode && port_reset_req && !port_reset_seen);
  end

  opn_sync u_port_reset_sync (
    .clk (ctl_clk),
    .rst (pin_rst),
    .d   (port_rst),
    .q   (port_reset_seen)
  );

  assign ctl_rst = pin_rst || (!test_mode && (port_reset_req || port_reset_seen));

  // Decode address and direction
  always_comb begin
    case ({ctl_write, ctl_addr})
      {1'b1, ADDR_LOAD_LO}:  decoded_op = OP_LOAD_LO;
      {1'b1, ADDR_LOAD_HI}:  decoded_op = (ctl_wdata[27:24] < 4'(TABLES)) ? OP_LOAD_HI : OP_LOAD_HI_NO_TABLE;
      {1'b1, ADDR_READ_SEL}: decoded_op = OP_SEL_WRITE;
      {1'b0, ADDR_READ_SEL}: decoded_op = OP_SEL_READ;
      {1'b0, ADDR_READ_LO}:  decoded_op = OP_READ_LO;
      {1'b0, ADDR_READ_HI}:  decoded_op = OP_READ_HI;
      {1'b1, ADDR_ACTIVATE}: decoded_op = OP_ACTIVATE;
      {1'b0, ADDR_STATUS}:   decoded_op = OP_STATUS;
      {1'b0, ADDR_FLAGS}:    decoded_op = OP_FLAGS_READ;
      {1'b1, ADDR_FLAGS}:    decoded_op = OP_FLAGS_CLEAR;
      default:               decoded_op = OP_REFUSE;
    endcase
  end

  // Four-phase handshake. A request in flight keeps its level until the
  // core half is in reset, so that the core half carries it out or drops it
  // by the edge at which its reset begins, and the request data stay as
  // they are until then.
  assign port_idle = !request_level && !ack_seen;
  assign capture = port_idle && ctl_req && !ctl_rst;
  assign deliver = request_level && ack_seen;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      if (test_mode || port_reset_seen) begin
        request_level <= 1'b0;
      end
    end else if (capture) begin
      request_level <= 1'b1;
    end else if (deliver) begin
      request_level <= 1'b0;
    end
  end

  // Hold the request until the acknowledge returns
  always_ff @(posedge ctl_clk) begin
    if (capture) begin
      request_op <= decoded_op;
    end
  end

  opn_clock_gate u_request_gate (
    .clk         (ctl_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_wdata <= ctl_wdata;
  end

  opn_sync u_ack_sync (
    .clk (ctl_clk),
    .rst (ctl_rst),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // Present the response for one cycle
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ctl_ack <= 1'b0;
      ctl_err <= 1'b0;
      ctl_rdata <= '0;
    end else begin
      ctl_ack <= deliver;
      ctl_err <= deliver && response_err;
      ctl_rdata <= deliver ? response_rdata : '0;
    end
  end

  // Status synchronizers
  for (genvar flag = 0; flag < FLAG_BITS; flag++) begin : g_flag_sync
    opn_sync u_sync (
      .clk (ctl_clk),
      .rst (ctl_rst),
      .d   (flags[flag]),
      .q   (flags_seen[flag])
    );
  end

  assign ctl_irq = |flags_seen;

  // Core clock side

  // Reset the core half with the control reset, not the core reset, so that
  // a core reset cannot cut a handshake short. It takes the request of the
  // control clock half, and the pin itself in test mode.
  opn_sync u_port_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (port_reset_req),
    .q   (port_request_rst)
  );

  assign port_rst = test_mode ? !ctl_rst_n : port_request_rst;

  opn_sync u_request_sync (
    .clk (clk),
    .rst (port_rst),
    .d   (request_level),
    .q   (request_seen)
  );

  // Take the operation code on the synchronized request, run it a cycle later
  assign start = request_seen && !ack_level && !busy && !exec;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      exec <= 1'b0;
    end else begin
      exec <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      exec_op <= request_op;
    end
  end

  // Enable every register that takes request data with the synchronized
  // request as well. It holds until the answer, so the term changes nothing
  // in operation, but it marks the request data as a qualified crossing.
  assign do_op = exec && request_seen && !core_rst;

  // Table accesses wait for the table, everything else answers at once
  assign issue = do_op
              && ((exec_op == OP_LOAD_HI && staging_loaded)
               || (exec_op == OP_READ_LO && read_sel_table < 4'(TABLES)));
  assign respond = (exec && !issue) || (busy && (rsp_any || core_rst));

  always_ff @(posedge clk) begin
    if (port_rst) begin
      busy <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      busy <= issue || (busy && !respond);
      ack_level <= respond || (ack_level && request_seen);
    end
  end

  // Collect the table response. The read word comes unregistered from the
  // table SRAMs and holds only in the cycle of rsp_valid.
  assign rsp_any = |rsp_valid;
  assign rsp_err_any = |rsp_err;

  always_comb begin
    rsp_word = '0;
    for (int index = 0; index < TABLES; index++) begin
      rsp_word = rsp_word | rsp_rdata[index];
    end
  end

  assign table_err = core_rst || rsp_err_any;

  // Answer local requests. A load or read that reaches this point without
  // an access was refused here.
  always_comb begin
    immediate_err = 1'b0;
    immediate_rdata = '0;
    case (exec_op)
      OP_REFUSE:           immediate_err = 1'b1;
      OP_LOAD_HI:          immediate_err = 1'b1;
      OP_LOAD_HI_NO_TABLE: immediate_err = 1'b1;
      OP_READ_LO:          immediate_err = 1'b1;
      OP_SEL_READ:         immediate_rdata = {4'd0, read_sel_table, 7'd0, read_sel_bank, read_sel_slot, 8'd0};
      OP_READ_HI:          immediate_rdata = {30'd0, read_upper};
      OP_STATUS:           immediate_rdata = {5'd0, running, armed, active_bank};
      OP_FLAGS_READ:       immediate_rdata = {21'd0, flags};
      default:             ;
    endcase
    if (core_rst) begin
      immediate_err = 1'b1;
      immediate_rdata = '0;
    end
  end

  // Hold the response until the request drops
  always_ff @(posedge clk) begin
    if (respond) begin
      response_err <= busy ? table_err : immediate_err;
    end
  end

  opn_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (busy) begin
      response_rdata <= table_err ? 32'd0 : rsp_word[31:0];
    end else begin
      response_rdata <= immediate_rdata;
    end
  end

  // Latch the upper bits of a word read back
  always_ff @(posedge clk) begin
    if (port_rst) begin
      read_upper <= '0;
    end else if (busy && rsp_any && !table_err && exec_op == OP_READ_LO) begin
      read_upper <= rsp_word[33:32];
    end
  end

  // Staging register
  opn_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (do_op && exec_op == OP_LOAD_LO),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= request_wdata;
  end

  // Set the loaded bit with the low half, clear it with any upper half
  always_ff @(posedge clk) begin
    if (port_rst) begin
      staging_loaded <= 1'b0;
    end else if (do_op && exec_op == OP_LOAD_LO) begin
      staging_loaded <= 1'b1;
    end else if (do_op && (exec_op == OP_LOAD_HI || exec_op == OP_LOAD_HI_NO_TABLE)) begin
      staging_loaded <= 1'b0;
    end
  end

  // Read select
  always_ff @(posedge clk) begin
    if (port_rst) begin
      read_sel_table <= '0;
      read_sel_bank <= 1'b0;
      read_sel_slot <= '0;
    end else if (do_op && exec_op == OP_SEL_WRITE) begin
      read_sel_table <= request_wdata[27:24];
      read_sel_bank <= request_wdata[16];
      read_sel_slot <= request_wdata[15:8];
    end
  end

  // Table access bus
  always_ff @(posedge clk) begin
    if (port_rst) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      acc_write <= exec_op == OP_LOAD_HI;
      acc_upper <= request_wdata[1:0];
      if (exec_op == OP_LOAD_HI) begin
        acc_table <= request_wdata[27:24];
        acc_bank <= request_wdata[16];
        acc_slot <= request_wdata[15:8];
      end else begin
        acc_table <= read_sel_table;
        acc_bank <= read_sel_bank;
        acc_slot <= read_sel_slot;
      end
    end
  end

  assign acc_wdata = {acc_upper, staging};

  // Activation pulse
  always_ff @(posedge clk) begin
    if (port_rst) begin
      act_valid <= 1'b0;
    end else begin
      act_valid <= do_op && exec_op == OP_ACTIVATE;
    end
  end

  always_ff @(posedge clk) begin
    if (do_op && exec_op == OP_ACTIVATE) begin
      act_mask <= request_wdata[TABLES-1:0];
      act_bank <= request_wdata[16];
    end
  end

  // Sticky flags, kept through a control reset. Setting wins over clearing.
  assign flags_clear = (do_op && exec_op == OP_FLAGS_CLEAR) ? request_wdata[FLAG_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flags <= {1'b1, {(FLAG_BITS-1){1'b0}}};
    end else begin
      flags <= (flags & ~flags_clear) | {1'b0, ring_tag_error, parity_error};
    end
  end

endmodule
