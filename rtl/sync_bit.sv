// Two-flop synchronizer for one bit
module sync_bit (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic meta;

  // The reset acts ahead of the first flop, so nothing sits between the two stages and
  // q follows one edge later.
  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= 1'b0;
    end else begin
      meta <= d;
    end
  end

  always_ff @(posedge clk) begin
    q <= meta;
  end

endmodule
