// Command table

module opn_cmd_table
  import opn_pkg::*;
#(
  parameter int                   TABLE_ID  = 0,
  parameter logic [WORD_BITS-1:0] IDLE_WORD = CLUSTER_IDLE_WORD
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 seq_q,

  input  logic                 acc_valid,
  input  logic                 acc_write,
  input  logic [3:0]           acc_table,
  input  logic                 acc_bank,
  input  logic [7:0]           acc_slot,
  input  logic [WORD_BITS-1:0] acc_wdata,
  output logic                 rsp_valid,
  output logic                 rsp_err,
  output logic [WORD_BITS-1:0] rsp_rdata,

  input  logic                 act_valid,
  input  logic [TABLES-1:0]    act_mask,
  input  logic                 act_bank,

  output logic                 active_bank,
  output logic                 armed,
  output logic                 running,
  output logic                 parity_error,
  output logic [WORD_BITS-1:0] cmd
);

  logic                       start_q;
  logic [7:0]                 slot;
  logic                       armed_bank;
  logic                       activate;

  logic                       hold;
  logic                       selected;
  logic                       refused;
  logic [1:0]                 schedule_read;
  logic [1:0]                 access;
  logic [1:0]                 bank_ce;
  logic [1:0]                 bank_we;
  logic [1:0][7:0]            bank_addr;
  logic [1:0][WORD_BITS-1:0]  bank_rdata;

  logic                       read_valid;
  logic                       read_bank;
  logic [WORD_BITS-1:0]       word;
  logic                       parity_ok;

  logic [1:0]                 access_read_q;

  // Slot counter
  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_q <= 1'b0;
      slot <= '0;
    end else begin
      start_q <= seq_q;
      slot <= start_q ? 8'd0 : slot + 8'd1;
    end
  end

  // Decode the activation for this table
  assign activate = act_valid & act_mask[TABLE_ID];

  // Arm a bank, and take it at the next start. An activation in the start
  // cycle stays armed for the following start.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed <= 1'b0;
    end else if (activate) begin
      armed <= 1'b1;
    end else if (start_q) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      armed_bank <= act_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      active_bank <= 1'b0;
      running <= 1'b0;
    end else if (start_q && armed) begin
      active_bank <= armed_bank;
      running <= 1'b1;
    end
  end

  // Access check
  assign hold = test_mode | core_rst;
  assign selected = acc_valid && acc_table == 4'(TABLE_ID);

  // Refuse the running bank, and loads into the armed bank. The check uses
  // the bank state of this cycle, so an access never meets a schedule read.
  assign refused = (running && acc_bank == active_bank)
                || (acc_write && armed && acc_bank == armed_bank);

  // Bank pair
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign schedule_read[bank] = running && active_bank == 1'(bank);
    assign access[bank] = selected && !refused && acc_bank == 1'(bank);
    assign bank_ce[bank] = schedule_read[bank] | access[bank];
    assign bank_we[bank] = access[bank] & acc_write;
    assign bank_addr[bank] = schedule_read[bank] ? slot : acc_slot;

    opn_sram u_sram (
      .clk     (clk),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (acc_wdata),
      .rdata   (bank_rdata[bank]),
      .hold    (hold),
      .scan_en (scan_en)
    );
  end

  // Stage the bank select with the read
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= active_bank;
  end

  // Check parity and load the command register
  assign word = read_bank ? bank_rdata[1] : bank_rdata[0];
  assign parity_ok = ~^word;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd <= IDLE_WORD;
      parity_error <= 1'b0;
    end else begin
      cmd <= (read_valid && parity_ok) ? word : IDLE_WORD;
      parity_error <= read_valid && !parity_ok;
    end
  end

  // Answer the access in the next cycle, with zeros when not selected
  always_ff @(posedge clk) begin
    if (core_rst) begin
      rsp_valid <= 1'b0;
      rsp_err <= 1'b0;
      access_read_q <= '0;
    end else begin
      rsp_valid <= selected;
      rsp_err <= selected && refused;
      access_read_q <= access & {2{~acc_write}};
    end
  end

  assign rsp_rdata = ({WORD_BITS{access_read_q[0]}} & bank_rdata[0])
                   | ({WORD_BITS{access_read_q[1]}} & bank_rdata[1]);

endmodule
