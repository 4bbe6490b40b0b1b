// Bilinear filter of one window, horizontal then vertical, each (a * (16 - f) + b * f + 8) >> 4.
// With m_k = f[k] ? b : a the weighted sum is a + m0 + 2 m1 + 4 m2 + 8 m3, so each filter is a
// carry-save tree of static selections followed by one carry-propagate add. The vertical
// result leaves in carry-save form, with the two rows before it kept as plain samples.
module interp (
  input  logic clk,
  input  logic rst,
  input  logic [18:0][9:0] sample,
  input  logic [3:0] phase_x,
  input  logic [3:0] phase_y,
  output logic [17:0][13:0] fresh_sum,
  output logic [17:0][13:0] fresh_carry,
  output logic [17:0][9:0] mid,
  output logic [17:0][9:0] old
);

  function automatic logic [27:0] compress(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] sum;
    logic [13:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {sum, carry};
  endfunction

  // weighted sum plus rounding as a sum and a carry row
  function automatic logic [27:0] blend(input logic [9:0] a, input logic [9:0] b, input logic [3:0] phase);
    logic [4:0][13:0] term;
    logic [27:0] first;
    logic [27:0] second;
    logic [27:0] third;
    term[0] = 14'(a);
    for (int k = 0; k < 4; k++) begin
      term[k+1] = 14'(phase[k] ? b : a) << k;
    end
    first = compress(term[0], term[1], term[2]);
    second = compress(term[3], term[4], 14'd8);
    third = compress(first[27:14], first[13:0], second[27:14]);
    blend = compress(third[27:14], third[13:0], second[13:0]);
  endfunction

  function automatic logic [9:0] settle(input logic [13:0] sum, input logic [13:0] carry);
    settle = 10'((sum + carry) >> 4);
  endfunction

  logic [17:0][13:0] across_sum;
  logic [17:0][13:0] across_carry;
  logic [17:0][9:0] across;
  logic [17:0][9:0] across_before;
  logic [3:0] phase_y_across;
  logic [3:0] phase_y_settled;

  // horizontal tree
  always_ff @(posedge clk) begin
    if (rst) begin
      across_sum <= '0;
      across_carry <= '0;
      phase_y_across <= '0;
    end else begin
      for (int j = 0; j < 18; j++) begin
        {across_sum[j], across_carry[j]} <= blend(sample[j], sample[j+1], phase_x);
      end
      phase_y_across <= phase_y;
    end
  end

  // horizontal result and the row above it
  always_ff @(posedge clk) begin
    if (rst) begin
      across <= '0;
      across_before <= '0;
      phase_y_settled <= '0;
    end else begin
      for (int j = 0; j < 18; j++) begin
        across[j] <= settle(across_sum[j], across_carry[j]);
      end
      across_before <= across;
      phase_y_settled <= phase_y_across;
    end
  end

  // vertical tree, with the previous rows settled beside it
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_sum <= '0;
      fresh_carry <= '0;
      mid <= '0;
      old <= '0;
    end else begin
      for (int j = 0; j < 18; j++) begin
        {fresh_sum[j], fresh_carry[j]} <= blend(across_before[j], across[j], phase_y_settled);
        mid[j] <= settle(fresh_sum[j], fresh_carry[j]);
      end
      old <= mid;
    end
  end

endmodule
