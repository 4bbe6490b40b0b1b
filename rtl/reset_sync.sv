// Reset synchronizer with scan bypass and the stages behind it
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic logic_rst,
  output logic port_rst
);

  logic first_rst;
  logic first_run;
  logic sync_rst;
  logic held_rst;
  logic [3:0] stage;

  // synchronizer, QN is high while the reset is held
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(first_rst)
  );

  assign first_run = ~first_rst;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_run),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(sync_rst)
  );

  // tester drives the reset in scan
  assign held_rst = test_mode ? ~rst_n : sync_rst;

  // stage 1 can go metastable, because the assertion is asynchronous
  always_ff @(posedge clk) begin
    stage <= {stage[2:0], held_rst};
  end

  // ports enter reset one edge before the logic and leave it one edge after
  assign logic_rst = stage[2];
  assign port_rst = stage[1] | stage[3];

endmodule
