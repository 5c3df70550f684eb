// Operand register file

module opn_regfile
  import opn_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic [WORD_BITS-1:0] cmd,
  input  logic [2:0]           lane_valid,
  input  logic [2:0][31:0]     lane_data,
  output logic [2:0]           opd_valid,
  output logic [2:0][31:0]     opd_data
);

  // Operand mux inputs: the entries, then lanes 0 to 2
  localparam int WORDS = RF_ENTRIES + 3;

  // Command fields
  logic [1:0]      lane_named;
  logic [2:0][3:0] opd_sel;
  logic [1:0][2:0] wr_addr;

  assign lane_named[0] = cmd[4:0] < 5'(SOURCES);
  assign lane_named[1] = cmd[9:5] < 5'(SOURCES);
  assign opd_sel = cmd[26:15];
  assign wr_addr = cmd[32:27];

  // Stage fields to f+3
  logic [1:0]      named_q;
  logic [2:0][3:0] opd_sel_q;
  logic [1:0][2:0] wr_addr_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      named_q <= '0;
      opd_sel_q <= '1;
      wr_addr_q <= '0;
    end else begin
      named_q <= lane_named;
      opd_sel_q <= opd_sel;
      wr_addr_q <= wr_addr;
    end
  end

  // Resolve writes and forwarding into one-hot selects
  logic [1:0]                 direct;
  logic [1:0][RF_ENTRIES-1:0] write;
  logic [2:0][RF_ENTRIES-1:0] entry_hit;
  logic [2:0][1:0]            forward;
  logic [2:0][WORDS-1:0]      read;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      direct[port] = 1'b0;
      for (int operand = 0; operand < 3; operand++) begin
        direct[port] = direct[port] | (opd_sel_q[operand] == 4'(8 + port));
      end
      for (int entry = 0; entry < RF_ENTRIES; entry++) begin
        write[port][entry] = named_q[port] & ~direct[port] & (wr_addr_q[port] == 3'(entry));
      end
    end

    for (int operand = 0; operand < 3; operand++) begin
      for (int entry = 0; entry < RF_ENTRIES; entry++) begin
        entry_hit[operand][entry] = opd_sel_q[operand] == 4'(entry);
      end

      // Forward the word being written, port 1 first
      forward[operand][1] = |(entry_hit[operand] & write[1]);
      forward[operand][0] = |(entry_hit[operand] & write[0] & ~write[1]);

      read[operand][RF_ENTRIES-1:0] = entry_hit[operand] & ~write[0] & ~write[1];
      read[operand][RF_ENTRIES] = (opd_sel_q[operand] == 4'd8) | forward[operand][0];
      read[operand][RF_ENTRIES + 1] = (opd_sel_q[operand] == 4'd9) | forward[operand][1];
      read[operand][RF_ENTRIES + 2] = opd_sel_q[operand] == 4'd10;
    end
  end

  // Stage selects to f+4
  logic [1:0][RF_ENTRIES-1:0] write_q;
  logic [2:0][WORDS-1:0]      read_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_q <= '0;
      read_q <= '0;
    end else begin
      write_q <= write;
      read_q <= read;
    end
  end

  // Entries
  logic [WORDS-1:0]       word_valid;
  logic [WORDS-1:0][31:0] word_data;

  for (genvar entry = 0; entry < RF_ENTRIES; entry++) begin : g_entry
    logic        valid;
    logic [31:0] data;
    logic        gated_clk;

    // Write port 1 wins
    always_ff @(posedge clk) begin
      if (core_rst)
        valid <= 1'b0;
      else if (write_q[1][entry])
        valid <= lane_valid[1];
      else if (write_q[0][entry])
        valid <= lane_valid[0];
    end

    opn_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_q[0][entry] | write_q[1][entry]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (write_q[1][entry])
        data <= lane_data[1];
      else
        data <= lane_data[0];
    end

    assign word_valid[entry] = valid;
    assign word_data[entry] = data;
  end

  assign word_valid[WORDS-1:RF_ENTRIES] = lane_valid;
  assign word_data[WORDS-1:RF_ENTRIES] = lane_data;

  // Operand registers O
  for (genvar operand = 0; operand < 3; operand++) begin : g_operand
    logic        valid_next;
    logic [31:0] data_next;

    // Select the operand, data zero when invalid
    always_comb begin
      valid_next = |(read_q[operand] & word_valid);
      data_next = '0;
      for (int word = 0; word < WORDS; word++) begin
        data_next = data_next | ({32{read_q[operand][word]}} & word_data[word]);
      end
      data_next = data_next & {32{valid_next}};
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        opd_valid[operand] <= 1'b0;
        opd_data[operand] <= '0;
      end else begin
        opd_valid[operand] <= valid_next;
        opd_data[operand] <= data_next;
      end
    end
  end

endmodule
