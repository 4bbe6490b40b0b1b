// Turns the six bank words of one window row into the 19 samples of a pass row. Word i of
// the row sits in bank (rot + i) mod 6, and the row starts at sample shift of word 0.
module win_align (
  input  logic clk,
  input  logic rst,
  input  logic [dmvd_pkg::BANKS-1:0][63:0] bank_data,
  input  logic [2:0] rot,
  input  logic [2:0] shift,
  output logic [18:0][9:0] sample
);

  logic [2:0] rot_read;
  logic [2:0] shift_read;
  logic [5:0] rot_hot;
  logic [5:0] shift_hot;
  logic [5:0][59:0] captured;
  logic [3:0][59:0] word;
  logic [23:0][9:0] row;
  logic [18:0][9:0] sample_next;

  // row tag beside the macro read
  always_ff @(posedge clk) begin
    if (rst) begin
      rot_read <= '0;
      shift_read <= '0;
      rot_hot <= '0;
      shift_hot <= '0;
    end else begin
      rot_read <= rot;
      shift_read <= shift;
      for (int k = 0; k < 6; k++) begin
        rot_hot[k] <= rot_read == 3'(k);
        shift_hot[k] <= shift_read == 3'(k);
      end
    end
  end

  // The macro outputs go straight into this register, with no reset in front of it, because
  // the read data arrives late in the cycle.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      captured[b] <= bank_data[b][59:0];
    end
  end

  // rotation and shift
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word[i] = '0;
      for (int r = 0; r < 6; r++) begin
        word[i] = word[i] | ({60{rot_hot[r]}} & captured[(r + i) % 6]);
      end
    end
    for (int i = 0; i < 24; i++) begin
      row[i] = word[i / 6][10 * (i % 6) +: 10];
    end
    for (int j = 0; j < 19; j++) begin
      sample_next[j] = '0;
      for (int s = 0; s < 6; s++) begin
        sample_next[j] = sample_next[j] | ({10{shift_hot[s]}} & row[s + j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample <= '0;
    end else begin
      sample <= sample_next;
    end
  end

endmodule
