// Properties of the reset synchronizer of release 1.1 in functional operation

// After test_mode has been 0 at five edges of the synchronizer's clock, the
// register that holds test mode is 0, and at six edges so is the register
// that marks its end, whatever the reset pin does and whatever state the
// registers start in. The functional mode's constraints of the change take
// both as 0.
module held_props (
  input logic clk,
  input logic rst_n_in,
  input logic test_mode
);

  logic rst;
  logic test_hold;
  logic test_after;
  logic [3:0] free_edges = 4'd0;

  opn_reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst       (rst),
    .test_hold (test_hold),
    .test_after(test_after)
  );

  // Edges since test_mode was last 1 at an edge
  always_ff @(posedge clk) begin
    if (test_mode) begin
      free_edges <= 4'd0;
    end else if (free_edges != 4'd15) begin
      free_edges <= free_edges + 4'd1;
    end
  end

  always_comb begin
    if (free_edges >= 4'd5 && !test_mode) begin
      assert (!test_hold);
    end
    if (free_edges >= 4'd6) begin
      assert (!test_after);
    end
  end

endmodule
