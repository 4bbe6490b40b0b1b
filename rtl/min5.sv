// Best of the five pass costs, earlier point on ties
module min5 #(
  parameter int WIDTH = 18
) (
  input  logic clk,
  input  logic rst,
  input  logic in_done,
  input  logic [4:0] in_pass,
  input  logic [4:0][WIDTH-1:0] in_cost,
  output logic done,
  output logic [4:0] pass,
  output logic [4:0] best,
  output logic [4:0][WIDTH-1:0] cost
);

  logic [4:0][4:0] wins;
  logic [4:0] best_next;

  // all pairs at once, the earlier point wins on equal costs
  always_comb begin
    wins = '1;
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (j < i) begin
          wins[i][j] = in_cost[i] < in_cost[j];
        end else if (j > i) begin
          wins[i][j] = in_cost[i] <= in_cost[j];
        end
      end
    end
    for (int i = 0; i < 5; i++) begin
      best_next[i] = &wins[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      pass <= '0;
      best <= '0;
      cost <= '0;
    end else begin
      done <= in_done;
      pass <= in_pass;
      best <= best_next;
      cost <= in_cost;
    end
  end

endmodule
