// Window port and bank writes.
// A beat is registered at the port, then split into its four 64-bit words with their bank
// and address, and written the cycle after. win_ready is computed from the beats already
// counted and those that can still arrive, so exactly 768 beats are taken for a load and
// nothing of the next load is accepted before ctu_done frees the window.
module win_write (
  input  logic clk,
  input  logic beat_clk,
  input  logic word_clk,
  input  logic rst,
  input  logic port_rst,

  input  logic win_valid,
  output logic win_ready,
  input  logic [252:0] win_data,
  output logic beat_en,
  output logic word_en,

  input  logic ctu_done,
  output logic load_start,
  output logic load_done,
  output logic [2:0] load_pair,

  output logic [11:0] bank_wr_ce,
  output logic [11:0][7:0] bank_wr_addr,
  output logic [11:0][63:0] bank_wr_data
);

  localparam int LOAD_BEATS = 768;

  // row div 3 and row mod 3
  function automatic logic [127:0][6:0] row_thirds();
    for (int row = 0; row < 128; row++) begin
      row_thirds[row] = {5'(row / 3), 2'(row % 3)};
    end
  endfunction

  localparam logic [127:0][6:0] ROW_THIRDS = row_thirds();

  logic beat_valid;
  logic [252:0] beat;
  logic [4:0] row_third;
  logic [1:0] row_rest;
  logic [1:0] rotation;
  logic [2:0] low;
  logic [2:0] low_next;

  logic word_valid;
  logic [3:0][59:0] words;
  logic word_list;
  logic [2:0] word_pair;
  logic [1:0] word_rotation;
  logic [4:0] word_high;
  logic [2:0] word_low;
  logic [2:0] word_low_next;

  logic [9:0] taken;
  logic [9:0] taken_next;
  logic [5:0] slot_used;
  logic [5:0] slot_carry;
  logic [5:0][1:0] slot_word;

  // port register
  always_ff @(posedge beat_clk) begin
    beat <= win_data;
  end

  assign beat_en = win_ready;
  assign word_en = beat_valid;

  // Beats taken so far plus one that may be arriving now must leave room for the next one.
  assign taken_next = ctu_done ? '0 : taken + {9'd0, beat_valid};

  always_ff @(posedge clk) begin
    if (port_rst) begin
      win_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      win_ready <= (taken_next + {9'd0, win_ready}) < 10'(LOAD_BEATS);
      beat_valid <= win_ready && win_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
      word_valid <= 1'b0;
      load_start <= 1'b0;
      load_done <= 1'b0;
    end else begin
      taken <= taken_next;
      word_valid <= beat_valid;
      load_start <= beat_valid && (taken == '0);
      load_done <= word_valid && (taken == 10'(LOAD_BEATS));
    end
  end

  // first word of the beat: L = 16 row + 4 q = 48 (row div 3) + 16 (row mod 3) + 4 q
  assign {row_third, row_rest} = ROW_THIRDS[beat[246:240]];

  always_comb begin
    case ({row_rest, beat[248:247]})
      4'b00_00: {rotation, low} = {2'd0, 3'd0};
      4'b00_01: {rotation, low} = {2'd2, 3'd0};
      4'b00_10: {rotation, low} = {2'd1, 3'd1};
      4'b00_11: {rotation, low} = {2'd0, 3'd2};
      4'b01_00: {rotation, low} = {2'd2, 3'd2};
      4'b01_01: {rotation, low} = {2'd1, 3'd3};
      4'b01_10: {rotation, low} = {2'd0, 3'd4};
      4'b01_11: {rotation, low} = {2'd2, 3'd4};
      4'b10_00: {rotation, low} = {2'd1, 3'd5};
      4'b10_01: {rotation, low} = {2'd0, 3'd6};
      4'b10_10: {rotation, low} = {2'd2, 3'd6};
      4'b10_11: {rotation, low} = {2'd1, 3'd7};
      default: {rotation, low} = {2'd0, 3'd0};
    endcase
  end

  // never wraps, since low is at most 6 where the words cross a bank row
  assign low_next = low + 3'd1;

  // word stage
  always_ff @(posedge word_clk) begin
    words <= beat[239:0];
    word_list <= beat[249];
    word_pair <= beat[252:250];
    word_rotation <= rotation;
    word_high <= row_third;
    word_low <= low;
    word_low_next <= low_next;
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      load_pair <= word_pair;
    end
  end

  // first bank 0, 2 or 4
  always_comb begin
    case (word_rotation)
      2'd1: begin
        slot_used = 6'b111100;
        slot_carry = 6'b000000;
        slot_word = {2'd3, 2'd2, 2'd1, 2'd0, 2'd0, 2'd0};
      end
      2'd2: begin
        slot_used = 6'b110011;
        slot_carry = 6'b000011;
        slot_word = {2'd1, 2'd0, 2'd0, 2'd0, 2'd3, 2'd2};
      end
      default: begin
        slot_used = 6'b001111;
        slot_carry = 6'b000000;
        slot_word = {2'd0, 2'd0, 2'd3, 2'd2, 2'd1, 2'd0};
      end
    endcase
  end

  // bank write ports
  for (genvar bank = 0; bank < 12; bank++) begin : g_bank
    assign bank_wr_ce[bank] = word_valid && slot_used[bank % 6] && (word_list == (bank >= 6));
    assign bank_wr_addr[bank] = {word_high, slot_carry[bank % 6] ? word_low_next : word_low};
    assign bank_wr_data[bank] = {4'd0, words[slot_word[bank % 6]]};
  end

endmodule
