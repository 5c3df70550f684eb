// Operand network package

package opn_pkg;

  // Register-file size, 6 to 8 entries
  parameter int RF_ENTRIES = 8;

  localparam int CLUSTERS = 8;
  localparam int SOURCES = 18;
  localparam int LANES = 26;
  localparam int TABLES = 9;
  localparam int WORD_BITS = 34;

  // Idle words with even parity
  localparam logic [33:0] CLUSTER_IDLE_WORD = 34'h2_07FF_FFFF;
  localparam logic [33:0] RING_IDLE_WORD = 34'h0_0000_03FF;

endpackage
