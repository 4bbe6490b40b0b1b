// Diamond costs of a pass, one block row per cycle. Block row j pairs filtered rows j,
// j+1 and j+2 of both windows: the centre, left and right points use row j+1, the up point
// L0 row j with L1 row j+2 and the down point the reverse. Row j+2 is the one just filtered
// and still in carry-save form, which saves its carry-propagate stage in the loop.
module cost_array (
  input  logic clk,
  input  logic rst,
  input  logic [1:0][17:0][13:0] fresh_sum,
  input  logic [1:0][17:0][13:0] fresh_carry,
  input  logic [1:0][17:0][9:0] mid,
  input  logic [1:0][17:0][9:0] old,
  input  logic row_size8,
  input  logic row_cost,
  input  logic row_start,
  input  logic row_last,
  input  logic [4:0] row_pass,
  output logic done,
  output logic [4:0] pass,
  output logic [4:0][17:0] cost
);

  localparam int LANES = dmvd_pkg::COST_WIDTH;

  // |a - b| as a magnitude and a carry, where magnitude + carry is the absolute value
  function automatic logic [10:0] distance(input logic [10:0] difference);
    distance = {difference[10], difference[9:0] ^ {10{difference[10]}}};
  endfunction

  function automatic logic [10:0] final_distance(input logic [9:0] a, input logic [9:0] b);
    final_distance = distance({1'b0, a} - {1'b0, b});
  endfunction

  function automatic logic [21:0] compress11(input logic [10:0] a, input logic [10:0] b, input logic [10:0] c);
    compress11 = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [27:0] compress14(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    compress14 = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [35:0] compress18(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    compress18 = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // sixteen rows to two in six levels of 3:2 compressors
  function automatic logic [27:0] reduce(input logic [15:0][13:0] rows);
    logic [10:0][13:0] second;
    logic [7:0][13:0] third;
    logic [5:0][13:0] fourth;
    logic [3:0][13:0] fifth;
    logic [2:0][13:0] sixth;
    for (int c = 0; c < 5; c++) begin
      {second[2*c], second[2*c+1]} = compress14(rows[3*c], rows[3*c+1], rows[3*c+2]);
    end
    second[10] = rows[15];
    for (int c = 0; c < 3; c++) begin
      {third[2*c], third[2*c+1]} = compress14(second[3*c], second[3*c+1], second[3*c+2]);
    end
    third[7:6] = second[10:9];
    for (int c = 0; c < 2; c++) begin
      {fourth[2*c], fourth[2*c+1]} = compress14(third[3*c], third[3*c+1], third[3*c+2]);
    end
    fourth[5:4] = third[7:6];
    for (int c = 0; c < 2; c++) begin
      {fifth[2*c], fifth[2*c+1]} = compress14(fourth[3*c], fourth[3*c+1], fourth[3*c+2]);
    end
    {sixth[0], sixth[1]} = compress14(fifth[0], fifth[1], fifth[2]);
    sixth[2] = fifth[3];
    reduce = compress14(sixth[0], sixth[1], sixth[2]);
  endfunction

  // The filtered value of a carry-save pair is (sum + carry) >> 4. We compress its two high
  // parts with -b first and add once, written as s - ~c = s + c + 1, so that synthesis does not
  // share the adder of the settled row and put two carry chains in series. The carry out of
  // the low parts selects between two such adds, as it arrives late.
  function automatic logic [10:0] fresh_distance(input logic [13:0] sum, input logic [13:0] carry,
                                                 input logic [9:0] b);
    logic low_carry;
    logic [21:0] rows;
    logic [10:0] plain;
    logic [10:0] raised;
    low_carry = 5'(sum[3:0]) + 5'(carry[3:0]) > 5'd15;
    rows = compress11({1'b0, sum[13:4]}, {1'b0, carry[13:4]}, ~{1'b0, b});
    plain = rows[21:11] - ~rows[10:0];
    raised = rows[21:11] - ~(rows[10:0] | 11'd1);
    fresh_distance = distance(low_carry ? raised : plain);
  endfunction

  logic [4:0][LANES-1:0][9:0] magnitude;
  logic [4:0][LANES-1:0] carry_in;
  logic [4:0][1:0][13:0] partial;
  logic [4:0][17:0] accumulated;
  logic [2:0] abs_flags;
  logic [4:0][4:0] count;
  logic [1:0] group_flags;
  logic [4:0] abs_pass;
  logic [4:0] group_pass;

  // absolute differences
  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude <= '0;
      carry_in <= '0;
      abs_flags <= '0;
      abs_pass <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        logic [4:0][10:0] lane;
        lane[0] = final_distance(mid[0][i+1], mid[1][i+1]);
        lane[1] = final_distance(mid[0][i], mid[1][i+2]);
        lane[2] = final_distance(mid[0][i+2], mid[1][i]);
        lane[3] = fresh_distance(fresh_sum[1][i+1], fresh_carry[1][i+1], old[0][i+1]);
        lane[4] = fresh_distance(fresh_sum[0][i+1], fresh_carry[0][i+1], old[1][i+1]);
        for (int p = 0; p < 5; p++) begin
          if (row_size8 && i >= 8) begin
            magnitude[p][i] <= '0;
            carry_in[p][i] <= 1'b0;
          end else begin
            magnitude[p][i] <= lane[p][9:0];
            carry_in[p][i] <= lane[p][10];
          end
        end
      end
      abs_flags <= {row_cost, row_start, row_last};
      abs_pass <= row_pass;
    end
  end

  // first adder stage, sixteen lanes to a sum and a carry row, with the carries counted aside
  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= '0;
      count <= '0;
      group_flags <= '0;
      group_pass <= '0;
    end else begin
      for (int p = 0; p < 5; p++) begin
        logic [15:0][13:0] rows;
        logic [4:0] ones;
        for (int i = 0; i < LANES; i++) begin
          rows[i] = 14'(magnitude[p][i]);
        end
        partial[p] <= reduce(rows);
        ones = '0;
        for (int i = 0; i < LANES; i++) begin
          ones = ones + 5'(carry_in[p][i]);
        end
        count[p] <= ones;
      end
      group_flags <= {abs_flags[2], abs_flags[0]};
      group_pass <= abs_pass;
    end
  end

  // Second stage and accumulation, two 3:2 levels and one add. The sum is cleared while
  // the row before the first cost row of a pass goes through, after min5 has taken the
  // previous pass's costs, which keeps the clear out of the adder path.
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      logic [35:0] first;
      logic [35:0] second;
      first = compress18(cost[p], 18'(partial[p][1]), 18'(partial[p][0]));
      second = compress18(first[35:18], first[17:0], 18'(count[p]));
      accumulated[p] = second[35:18] + second[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cost <= '0;
      done <= 1'b0;
      pass <= '0;
    end else begin
      if (abs_flags[1]) begin
        cost <= '0;
      end else if (group_flags[1]) begin
        cost <= accumulated;
      end
      done <= group_flags[1] && group_flags[0];
      pass <= group_pass;
    end
  end

endmodule
