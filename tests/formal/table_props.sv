// Properties of a command table's access check

// One command table (TABLE_ID set by the proof's script) against a reference
// of its bank state written from the interface description: an access is
// refused when it names the running bank, or when it is a load into the
// armed bank; a refused access neither writes a table word nor returns one
// (zeros, with rsp_err), and an accepted one writes, or returns the word
// that the last accepted load of that bank and slot wrote. Checked in every
// cycle after the first core reset, from any start state, in functional
// mode (test_mode and scan_en 0). The tables' words are those of slots 0 to
// 3 (an assumption on the access slot); the SRAM stub below answers the
// schedule's reads of other slots with free values, and the schedule's
// commands and parity are not covered here.
module table_props
  import opn_pkg::*;
#(
  parameter int TABLE_ID = 0
) (
  input logic                 clk,
  input logic                 core_rst,
  input logic                 seq_q,
  input logic                 acc_valid,
  input logic                 acc_write,
  input logic [3:0]           acc_table,
  input logic                 acc_bank,
  input logic [7:0]           acc_slot,
  input logic [WORD_BITS-1:0] acc_wdata,
  input logic                 act_valid,
  input logic [TABLES-1:0]    act_mask,
  input logic                 act_bank
);

  logic                 rsp_valid;
  logic                 rsp_err;
  logic [WORD_BITS-1:0] rsp_rdata;
  logic                 active_bank;
  logic                 armed;
  logic                 running;
  logic                 parity_error;
  logic [WORD_BITS-1:0] cmd;

  opn_cmd_table #(
    .TABLE_ID (TABLE_ID)
  ) dut (
    .clk         (clk),
    .core_rst    (core_rst),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .seq_q       (seq_q),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_table   (acc_table),
    .acc_bank    (acc_bank),
    .acc_slot    (acc_slot),
    .acc_wdata   (acc_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_err     (rsp_err),
    .rsp_rdata   (rsp_rdata),
    .act_valid   (act_valid),
    .act_mask    (act_mask),
    .act_bank    (act_bank),
    .active_bank (active_bank),
    .armed       (armed),
    .running     (running),
    .parity_error(parity_error),
    .cmd         (cmd)
  );

  always_comb assume (acc_slot < 8'd4);

  // Reference bank state
  logic start_ref, armed_ref, armed_bank_ref, active_ref, running_ref;
  logic reset_seen = 1'b0;
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_ref <= 1'b0;
      armed_ref <= 1'b0;
      active_ref <= 1'b0;
      running_ref <= 1'b0;
    end else begin
      start_ref <= seq_q;
      if (act_valid && act_mask[TABLE_ID])
        armed_ref <= 1'b1;
      else if (start_ref)
        armed_ref <= 1'b0;
      if (start_ref && armed_ref) begin
        active_ref <= armed_bank_ref;
        running_ref <= 1'b1;
      end
    end
    if (act_valid && act_mask[TABLE_ID])
      armed_bank_ref <= act_bank;
    if (core_rst)
      reset_seen <= 1'b1;
    checked <= reset_seen;
  end

  // The access of this cycle as the interface describes it
  logic selected, refused, accepted;
  assign selected = acc_valid && acc_table == 4'(TABLE_ID);
  assign refused = (running_ref && acc_bank == active_ref)
                || (acc_write && armed_ref && acc_bank == armed_bank_ref);
  assign accepted = selected && !refused && !core_rst;

  // The words that accepted loads wrote since the first core reset
  logic [1:0][3:0][WORD_BITS-1:0] shadow;
  logic [1:0][3:0]                known = '0;
  logic                           exp_valid, exp_err, exp_read, exp_known;
  logic [WORD_BITS-1:0]           exp_rdata;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      known <= '0;
    end else if (accepted && acc_write) begin
      shadow[acc_bank][acc_slot[1:0]] <= acc_wdata;
      known[acc_bank][acc_slot[1:0]] <= 1'b1;
    end
    exp_valid <= selected && !core_rst;
    exp_err <= selected && refused && !core_rst;
    exp_read <= accepted && !acc_write;
    exp_known <= known[acc_bank][acc_slot[1:0]];
    exp_rdata <= shadow[acc_bank][acc_slot[1:0]];
  end

  always_comb begin
    if (reset_seen) begin
      assert (armed == armed_ref);
      assert (running == running_ref);
      assert (active_bank == active_ref);
    end
    if (checked) begin
      assert (rsp_valid == exp_valid);
      assert (rsp_err == exp_err);
      if (!exp_read)
        assert (rsp_rdata == '0);
      else if (exp_known)
        assert (rsp_rdata == exp_rdata);
    end
  end

endmodule

// The kit's clock gate, passing the clock, for this proof alone: the SRAM
// stub below takes its enable instead
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule

// The SRAM macro for this proof alone: the model's read-then-write on an
// enabled edge, holding slots 0 to 3, free values for any other slot
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [3:0][33:0] mem;
  (* anyseq *) logic [33:0] other;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= addr_in < 8'd4 ? mem[addr_in[1:0]] : other;
      if (we_in && addr_in < 8'd4)
        mem[addr_in[1:0]] <= wd_in;
    end
  end
endmodule
