// Bank reads of the search passes, one row of each window per cycle. A place is the word
// L = 16 row + column div 6 held as address L div 6 and rotation L mod 6, with the start
// sample column mod 6, and every move between places is an increment rather than a divide.
// At the last row of a pass we register the first rows of the five passes around its points,
// so the decision only selects one of them.
module win_fetch (
  input  logic clk,
  input  logic rst,
  input  logic launch,
  input  logic [1:0][13:0] launch_place,
  input  logic launch_size8,
  input  logic [3:0][3:0] launch_phase,
  input  logic [4:0] launch_pass,
  output logic free,
  output logic [4:0][1:0][13:0] option,
  output logic [11:0] rd_ce,
  output logic [11:0][7:0] rd_addr,
  output logic tag_valid,
  output logic tag_size8,
  output logic tag_cost,
  output logic tag_start,
  output logic tag_last,
  output logic [4:0] tag_pass,
  output logic [1:0][2:0] tag_rot,
  output logic [1:0][2:0] tag_shift,
  output logic [3:0][3:0] tag_phase
);

  typedef struct packed {
    logic [7:0] addr;
    logic [2:0] rot;
    logic [2:0] shift;
  } place_t;

  // one word along the row
  function automatic place_t word_up(input place_t p);
    word_up = p;
    if (p.rot == 3'd5) begin
      word_up.rot = 3'd0;
      word_up.addr = p.addr + 8'd1;
    end else begin
      word_up.rot = p.rot + 3'd1;
    end
  endfunction

  function automatic place_t word_down(input place_t p);
    word_down = p;
    if (p.rot == 3'd0) begin
      word_down.rot = 3'd5;
      word_down.addr = p.addr - 8'd1;
    end else begin
      word_down.rot = p.rot - 3'd1;
    end
  endfunction

  // one sample along the row
  function automatic place_t right(input place_t p);
    if (p.shift == 3'd5) begin
      right = word_up(p);
      right.shift = 3'd0;
    end else begin
      right = p;
      right.shift = p.shift + 3'd1;
    end
  endfunction

  function automatic place_t left(input place_t p);
    if (p.shift == 3'd0) begin
      left = word_down(p);
      left.shift = 3'd5;
    end else begin
      left = p;
      left.shift = p.shift - 3'd1;
    end
  endfunction

  // one row is 16 words, two addresses and four banks on
  function automatic place_t down(input place_t p);
    down = p;
    if (p.rot >= 3'd2) begin
      down.rot = p.rot - 3'd2;
      down.addr = p.addr + 8'd3;
    end else begin
      down.rot = p.rot + 3'd4;
      down.addr = p.addr + 8'd2;
    end
  endfunction

  function automatic place_t up(input place_t p);
    up = p;
    if (p.rot >= 3'd4) begin
      up.rot = p.rot - 3'd4;
      up.addr = p.addr - 8'd2;
    end else begin
      up.rot = p.rot + 3'd2;
      up.addr = p.addr - 8'd3;
    end
  endfunction

  logic busy;
  logic [4:0] row;
  logic size8;
  logic [3:0][3:0] phase;
  logic [4:0] pass;
  place_t [1:0] place;
  place_t [1:0] base;

  logic issue;
  logic [4:0] issue_row;
  logic issue_size8;
  logic issue_last;
  place_t [1:0] issue_place;
  logic [11:0] ce_next;
  logic [11:0][7:0] addr_next;

  assign free = !busy;

  // A launch only comes while the fetch is free, so the row is chosen by busy, which is
  // early, and only the bank enables wait for the launch itself.
  always_comb begin
    issue = launch || busy;
    issue_row = busy ? row : 5'd0;
    issue_size8 = busy ? size8 : launch_size8;
    issue_last = busy && row == (size8 ? 5'd10 : 5'd18);
    issue_place = busy ? place : launch_place;
  end

  // banks of the row: words 0 to 3 (or 2 for an 8x8 pass starting early in its word)
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [2:0] words;
      if (!issue_size8) begin
        words = 3'd4;
      end else if (issue_place[w].shift < 3'd2) begin
        words = 3'd2;
      end else begin
        words = 3'd3;
      end
      for (int b = 0; b < 6; b++) begin
        logic [2:0] along;
        if (3'(b) >= issue_place[w].rot) begin
          along = 3'(b) - issue_place[w].rot;
          addr_next[6*w+b] = issue_place[w].addr;
        end else begin
          along = 3'(b) + 3'd6 - issue_place[w].rot;
          addr_next[6*w+b] = issue_place[w].addr + 8'd1;
        end
        ce_next[6*w+b] = issue && along < words;
      end
    end
  end

  // rows of the running pass
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      row <= '0;
      size8 <= 1'b0;
      phase <= '0;
      pass <= '0;
      place <= '0;
      base <= '0;
    end else begin
      if (issue) begin
        busy <= !issue_last;
        row <= issue_row + 5'd1;
        place[0] <= down(issue_place[0]);
        place[1] <= down(issue_place[1]);
      end
      if (!busy) begin
        size8 <= launch_size8;
        phase <= launch_phase;
        pass <= launch_pass;
        base <= launch_place;
      end
    end
  end

  // first rows of the passes around the five points, L1 moving the other way
  always_ff @(posedge clk) begin
    if (rst) begin
      option <= '0;
    end else if (issue_last) begin
      option[0] <= base;
      option[1] <= {right(base[1]), left(base[0])};
      option[2] <= {left(base[1]), right(base[0])};
      option[3] <= {down(base[1]), up(base[0])};
      option[4] <= {up(base[1]), down(base[0])};
    end
  end

  // bank ports and the row tag
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ce <= '0;
      rd_addr <= '0;
      tag_valid <= 1'b0;
      tag_size8 <= 1'b0;
      tag_cost <= 1'b0;
      tag_start <= 1'b0;
      tag_last <= 1'b0;
      tag_pass <= '0;
      tag_rot <= '0;
      tag_shift <= '0;
      tag_phase <= '0;
    end else begin
      rd_ce <= ce_next;
      rd_addr <= addr_next;
      tag_valid <= issue;
      tag_size8 <= issue_size8;
      tag_cost <= issue && issue_row >= 5'd3;
      tag_start <= issue && issue_row == 5'd3;
      tag_last <= issue && issue_last;
      tag_pass <= busy ? pass : launch_pass;
      for (int w = 0; w < 2; w++) begin
        tag_rot[w] <= issue_place[w].rot;
        tag_shift[w] <= issue_place[w].shift;
      end
      tag_phase <= busy ? phase : launch_phase;
    end
  end

endmodule
