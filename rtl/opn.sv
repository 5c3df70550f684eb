// Operand network top

module opn
  import opn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic [31:0] res_c0_0_data,
  input  logic        res_c0_0_valid,
  input  logic [31:0] res_c0_1_data,
  input  logic        res_c0_1_valid,
  input  logic [31:0] res_c1_0_data,
  input  logic        res_c1_0_valid,
  input  logic [31:0] res_c1_1_data,
  input  logic        res_c1_1_valid,
  input  logic [31:0] res_c2_0_data,
  input  logic        res_c2_0_valid,
  input  logic [31:0] res_c2_1_data,
  input  logic        res_c2_1_valid,
  input  logic [31:0] res_c3_0_data,
  input  logic        res_c3_0_valid,
  input  logic [31:0] res_c3_1_data,
  input  logic        res_c3_1_valid,
  input  logic [31:0] res_c4_0_data,
  input  logic        res_c4_0_valid,
  input  logic [31:0] res_c4_1_data,
  input  logic        res_c4_1_valid,
  input  logic [31:0] res_c5_0_data,
  input  logic        res_c5_0_valid,
  input  logic [31:0] res_c5_1_data,
  input  logic        res_c5_1_valid,
  input  logic [31:0] res_c6_0_data,
  input  logic        res_c6_0_valid,
  input  logic [31:0] res_c6_1_data,
  input  logic        res_c6_1_valid,
  input  logic [31:0] res_c7_0_data,
  input  logic        res_c7_0_valid,
  input  logic [31:0] res_c7_1_data,
  input  logic        res_c7_1_valid,
  output logic [31:0] opd_c0_0_data,
  output logic        opd_c0_0_valid,
  output logic [31:0] opd_c0_1_data,
  output logic        opd_c0_1_valid,
  output logic [31:0] opd_c0_2_data,
  output logic        opd_c0_2_valid,
  output logic [31:0] opd_c1_0_data,
  output logic        opd_c1_0_valid,
  output logic [31:0] opd_c1_1_data,
  output logic        opd_c1_1_valid,
  output logic [31:0] opd_c1_2_data,
  output logic        opd_c1_2_valid,
  output logic [31:0] opd_c2_0_data,
  output logic        opd_c2_0_valid,
  output logic [31:0] opd_c2_1_data,
  output logic        opd_c2_1_valid,
  output logic [31:0] opd_c2_2_data,
  output logic        opd_c2_2_valid,
  output logic [31:0] opd_c3_0_data,
  output logic        opd_c3_0_valid,
  output logic [31:0] opd_c3_1_data,
  output logic        opd_c3_1_valid,
  output logic [31:0] opd_c3_2_data,
  output logic        opd_c3_2_valid,
  output logic [31:0] opd_c4_0_data,
  output logic        opd_c4_0_valid,
  output logic [31:0] opd_c4_1_data,
  output logic        opd_c4_1_valid,
  output logic [31:0] opd_c4_2_data,
  output logic        opd_c4_2_valid,
  output logic [31:0] opd_c5_0_data,
  output logic        opd_c5_0_valid,
  output logic [31:0] opd_c5_1_data,
  output logic        opd_c5_1_valid,
  output logic [31:0] opd_c5_2_data,
  output logic        opd_c5_2_valid,
  output logic [31:0] opd_c6_0_data,
  output logic        opd_c6_0_valid,
  output logic [31:0] opd_c6_1_data,
  output logic        opd_c6_1_valid,
  output logic [31:0] opd_c6_2_data,
  output logic        opd_c6_2_valid,
  output logic [31:0] opd_c7_0_data,
  output logic        opd_c7_0_valid,
  output logic [31:0] opd_c7_1_data,
  output logic        opd_c7_1_valid,
  output logic [31:0] opd_c7_2_data,
  output logic        opd_c7_2_valid,
  input  logic [63:0] ring_in_data,
  input  logic [7:0]  ring_in_tag,
  output logic [63:0] ring_out_data,
  output logic [7:0]  ring_out_tag,
  input  logic        seq_start,
  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [11:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic        ctl_err,
  output logic [31:0] ctl_rdata,
  output logic        ctl_irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);


  // Core reset
  logic core_rst;

  opn_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  // Register the sequencer strobe
  logic seq_q;

  always_ff @(posedge clk) begin
    seq_q <= seq_start & ~core_rst;
  end

  // Control port
  logic                             acc_valid;
  logic                             acc_write;
  logic [3:0]                       acc_table;
  logic                             acc_bank;
  logic [7:0]                       acc_slot;
  logic [WORD_BITS-1:0]             acc_wdata;
  logic                             act_valid;
  logic [TABLES-1:0]                act_mask;
  logic                             act_bank;
  logic [TABLES-1:0]                rsp_valid;
  logic [TABLES-1:0]                rsp_err;
  logic [TABLES-1:0][WORD_BITS-1:0] rsp_rdata;
  logic [TABLES-1:0]                active_bank;
  logic [TABLES-1:0]                armed;
  logic [TABLES-1:0]                running;
  logic [TABLES-1:0]                parity_error;
  logic                             ring_tag_error;

  opn_ctl u_ctl (
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .clk           (clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ctl_req       (ctl_req),
    .ctl_write     (ctl_write),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_ack       (ctl_ack),
    .ctl_err       (ctl_err),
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
    .rsp_valid     (rsp_valid),
    .rsp_err       (rsp_err),
    .rsp_rdata     (rsp_rdata),
    .active_bank   (active_bank),
    .armed         (armed),
    .running       (running),
    .parity_error  (parity_error),
    .ring_tag_error(ring_tag_error)
  );

  // Command tables, 0 to 7 for the clusters and 8 for the ring
  logic [TABLES-1:0][WORD_BITS-1:0] table_cmd;

  for (genvar index = 0; index < TABLES; index++) begin : g_table
    opn_cmd_table #(
      .TABLE_ID (index),
      .IDLE_WORD(index < CLUSTERS ? CLUSTER_IDLE_WORD : RING_IDLE_WORD)
    ) u_table (
      .clk         (clk),
      .core_rst    (core_rst),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .seq_q       (seq_q),
      .acc_valid   (acc_valid),
      .acc_write   (acc_write),
      .acc_table   (acc_table),
      .acc_bank    (acc_bank),
      .acc_slot    (acc_slot),
      .acc_wdata   (acc_wdata),
      .rsp_valid   (rsp_valid[index]),
      .rsp_err     (rsp_err[index]),
      .rsp_rdata   (rsp_rdata[index]),
      .act_valid   (act_valid),
      .act_mask    (act_mask),
      .act_bank    (act_bank),
      .active_bank (active_bank[index]),
      .armed       (armed[index]),
      .running     (running[index]),
      .parity_error(parity_error[index]),
      .cmd         (table_cmd[index])
    );
  end

  // Result registers R1, sources 0 to 15
  logic [15:0]              res_valid;
  logic [15:0][31:0]        res_data;
  logic [SOURCES-1:0]       src_valid;
  logic [SOURCES-1:0][31:0] src_data;

  assign res_valid[0] = res_c0_0_valid;
  assign res_valid[1] = res_c0_1_valid;
  assign res_valid[2] = res_c1_0_valid;
  assign res_valid[3] = res_c1_1_valid;
  assign res_valid[4] = res_c2_0_valid;
  assign res_valid[5] = res_c2_1_valid;
  assign res_valid[6] = res_c3_0_valid;
  assign res_valid[7] = res_c3_1_valid;
  assign res_valid[8] = res_c4_0_valid;
  assign res_valid[9] = res_c4_1_valid;
  assign res_valid[10] = res_c5_0_valid;
  assign res_valid[11] = res_c5_1_valid;
  assign res_valid[12] = res_c6_0_valid;
  assign res_valid[13] = res_c6_1_valid;
  assign res_valid[14] = res_c7_0_valid;
  assign res_valid[15] = res_c7_1_valid;
  assign res_data[0] = res_c0_0_data;
  assign res_data[1] = res_c0_1_data;
  assign res_data[2] = res_c1_0_data;
  assign res_data[3] = res_c1_1_data;
  assign res_data[4] = res_c2_0_data;
  assign res_data[5] = res_c2_1_data;
  assign res_data[6] = res_c3_0_data;
  assign res_data[7] = res_c3_1_data;
  assign res_data[8] = res_c4_0_data;
  assign res_data[9] = res_c4_1_data;
  assign res_data[10] = res_c5_0_data;
  assign res_data[11] = res_c5_1_data;
  assign res_data[12] = res_c6_0_data;
  assign res_data[13] = res_c6_1_data;
  assign res_data[14] = res_c7_0_data;
  assign res_data[15] = res_c7_1_data;

  opn_result_in u_result_in (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .res_valid(res_valid),
    .res_data (res_data),
    .src_valid(src_valid[15:0]),
    .src_data (src_data[15:0])
  );

  // Lane codes, three a cluster table and two from the ring table
  logic [LANES-1:0][4:0] lane_src;

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_lane_src
    assign lane_src[3 * cluster +: 3] = table_cmd[cluster][14:0];
  end

  assign lane_src[25:24] = table_cmd[8][9:0];

  // Crossbar and lane registers X
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][31:0] lane_data;

  opn_xbar u_xbar (
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .src_valid (src_valid),
    .src_data  (src_data),
    .lane_src  (lane_src),
    .lane_valid(lane_valid),
    .lane_data (lane_data)
  );

  // Register files and operand registers O
  logic [CLUSTERS-1:0][2:0]       opd_valid;
  logic [CLUSTERS-1:0][2:0][31:0] opd_data;

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_rf
    opn_regfile u_regfile (
      .clk       (clk),
      .core_rst  (core_rst),
      .scan_en   (scan_en),
      .cmd       (table_cmd[cluster]),
      .lane_valid(lane_valid[3 * cluster +: 3]),
      .lane_data (lane_data[3 * cluster +: 3]),
      .opd_valid (opd_valid[cluster]),
      .opd_data  (opd_data[cluster])
    );
  end

  // Operand ports
  assign opd_c0_0_valid = opd_valid[0][0];
  assign opd_c0_0_data = opd_data[0][0];
  assign opd_c0_1_valid = opd_valid[0][1];
  assign opd_c0_1_data = opd_data[0][1];
  assign opd_c0_2_valid = opd_valid[0][2];
  assign opd_c0_2_data = opd_data[0][2];
  assign opd_c1_0_valid = opd_valid[1][0];
  assign opd_c1_0_data = opd_data[1][0];
  assign opd_c1_1_valid = opd_valid[1][1];
  assign opd_c1_1_data = opd_data[1][1];
  assign opd_c1_2_valid = opd_valid[1][2];
  assign opd_c1_2_data = opd_data[1][2];
  assign opd_c2_0_valid = opd_valid[2][0];
  assign opd_c2_0_data = opd_data[2][0];
  assign opd_c2_1_valid = opd_valid[2][1];
  assign opd_c2_1_data = opd_data[2][1];
  assign opd_c2_2_valid = opd_valid[2][2];
  assign opd_c2_2_data = opd_data[2][2];
  assign opd_c3_0_valid = opd_valid[3][0];
  assign opd_c3_0_data = opd_data[3][0];
  assign opd_c3_1_valid = opd_valid[3][1];
  assign opd_c3_1_data = opd_data[3][1];
  assign opd_c3_2_valid = opd_valid[3][2];
  assign opd_c3_2_data = opd_data[3][2];
  assign opd_c4_0_valid = opd_valid[4][0];
  assign opd_c4_0_data = opd_data[4][0];
  assign opd_c4_1_valid = opd_valid[4][1];
  assign opd_c4_1_data = opd_data[4][1];
  assign opd_c4_2_valid = opd_valid[4][2];
  assign opd_c4_2_data = opd_data[4][2];
  assign opd_c5_0_valid = opd_valid[5][0];
  assign opd_c5_0_data = opd_data[5][0];
  assign opd_c5_1_valid = opd_valid[5][1];
  assign opd_c5_1_data = opd_data[5][1];
  assign opd_c5_2_valid = opd_valid[5][2];
  assign opd_c5_2_data = opd_data[5][2];
  assign opd_c6_0_valid = opd_valid[6][0];
  assign opd_c6_0_data = opd_data[6][0];
  assign opd_c6_1_valid = opd_valid[6][1];
  assign opd_c6_1_data = opd_data[6][1];
  assign opd_c6_2_valid = opd_valid[6][2];
  assign opd_c6_2_data = opd_data[6][2];
  assign opd_c7_0_valid = opd_valid[7][0];
  assign opd_c7_0_data = opd_data[7][0];
  assign opd_c7_1_valid = opd_valid[7][1];
  assign opd_c7_1_data = opd_data[7][1];
  assign opd_c7_2_valid = opd_valid[7][2];
  assign opd_c7_2_data = opd_data[7][2];

  // Ring station, extract words are sources 16 and 17
  opn_ring_station u_ring (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .ring_in_data  (ring_in_data),
    .ring_in_tag   (ring_in_tag),
    .cmd           (table_cmd[8]),
    .ins_valid     (lane_valid[25:24]),
    .ins_data      (lane_data[25:24]),
    .ext_valid     (src_valid[17:16]),
    .ext_data      (src_data[17:16]),
    .ring_out_data (ring_out_data),
    .ring_out_tag  (ring_out_tag),
    .ring_tag_error(ring_tag_error)
  );

  // Scan chains are stitched into the netlist after placement
  assign scan_out = '0;

endmodule
