// Ring station

module opn_ring_station
  import opn_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic [63:0]          ring_in_data,
  input  logic [7:0]           ring_in_tag,
  input  logic [WORD_BITS-1:0] cmd,
  input  logic [1:0]           ins_valid,
  input  logic [1:0][31:0]     ins_data,
  output logic [1:0]           ext_valid,
  output logic [1:0][31:0]     ext_data,
  output logic [63:0]          ring_out_data,
  output logic [7:0]           ring_out_tag,
  output logic                 ring_tag_error
);

  // Command fields
  logic [1:0] ins_named;
  logic       ins_enable;
  logic [7:0] ins_tag;
  logic       ext_enable;
  logic [7:0] ext_tag;

  assign ins_named[0] = cmd[4:0] < 5'(SOURCES);
  assign ins_named[1] = cmd[9:5] < 5'(SOURCES);
  assign ins_enable = cmd[10];
  assign ins_tag = cmd[18:11];
  assign ext_enable = cmd[19];
  assign ext_tag = cmd[27:20];

  // Compare the tag straight from CMD, because the ring input arrives late
  logic tag_hit;
  logic extract;
  logic extract_miss;

  assign tag_hit = (ring_in_tag == ext_tag) & (ext_tag != 8'h00);
  assign extract = ext_enable & tag_hit;
  assign extract_miss = ext_enable & ~tag_hit;

  // Extract registers E0 and E1
  logic ext_valid_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ext_valid_q <= 1'b0;
      ring_tag_error <= 1'b0;
    end else begin
      ext_valid_q <= extract;
      ring_tag_error <= extract_miss;
    end
  end

  assign ext_valid = {2{ext_valid_q}};

  for (genvar half = 0; half < 2; half++) begin : g_extract
    logic [31:0] data;
    logic        gated_clk;

    // Load with every extract, valid or not, to keep the gate enable off the tag compare
    opn_clock_gate u_gate (
      .clk        (clk),
      .enable     (ext_enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= ring_in_data[32 * half +: 32];
    end

    assign ext_data[half] = data;
  end

  // Stage insert fields to f+4
  logic [1:0] ins_named_q;
  logic       ins_enable_q;
  logic [7:0] ins_tag_q;
  logic [1:0] ins_named_qq;
  logic       ins_enable_qq;
  logic [7:0] ins_tag_qq;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ins_named_q <= '0;
      ins_enable_q <= 1'b0;
      ins_tag_q <= '0;
      ins_named_qq <= '0;
      ins_enable_qq <= 1'b0;
      ins_tag_qq <= '0;
    end else begin
      ins_named_q <= ins_named;
      ins_enable_q <= ins_enable;
      ins_tag_q <= ins_tag;
      ins_named_qq <= ins_named_q;
      ins_enable_qq <= ins_enable_q;
      ins_tag_qq <= ins_tag_q;
    end
  end

  // Insert when a lane is named and every named lane is valid
  logic        insert;
  logic        pass;
  logic [63:0] insert_data;

  assign insert = ~core_rst & ins_enable_qq & |ins_named_qq & &(~ins_named_qq | ins_valid);
  assign pass = ~core_rst & ~ins_enable_qq;
  assign insert_data[31:0] = ins_data[0] & {32{ins_named_qq[0]}};
  assign insert_data[63:32] = ins_data[1] & {32{ins_named_qq[1]}};

  // Station register S. The reset is folded into the pass and insert terms,
  // so the ring input sees a single AND-OR before the register.
  always_ff @(posedge clk) begin
    ring_out_tag <= (ring_in_tag & {8{pass}}) | (ins_tag_qq & {8{insert}});
    ring_out_data <= (ring_in_data & {64{pass}}) | (insert_data & {64{insert}});
  end

endmodule
