// Properties of the reset synchronizer of release 1.1 in functional operation

// After test_mode has been 0 at five edges of the synchronizer's clock, the
// register that holds test mode is 0, and at six edges so is the register
// that marks its end, whatever the reset pin does and whatever state the
// registers start in. The functional mode's constraints of the change take
// both as 0. And a reset pin that falls in the step that ends test mode and
// stays low keeps the reset on without a gap, from any start state.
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

  // Whether the reset pin has been low at every edge since test_mode was
  // last 1 at an edge
  logic low_since_test = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      low_since_test <= 1'b1;
    end else begin
      low_since_test <= low_since_test & !rst_n_in;
    end
  end

  always_comb begin
    // A reset asserted in the step that ends test mode, and held, acts
    // without a gap, whatever the synchronizer held when test mode ended
    if (!test_mode && low_since_test && !rst_n_in) begin
      assert (rst);
    end
    if (free_edges >= 4'd5 && !test_mode) begin
      assert (!test_hold);
    end
    if (free_edges >= 4'd6) begin
      assert (!test_after);
    end
  end

endmodule
