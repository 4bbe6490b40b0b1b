package dmvd_pkg;

  localparam int CANDIDATES = 6;
  localparam int BANKS = 6;
  localparam int COST_WIDTH = 16;

  // one 16x16 unit, from cand_unit to search_core
  typedef struct packed {
    logic empty;
    logic last;
    logic unrefined;
    logic [5:0] cu;
    logic [1:0] unit_x;
    logic [1:0] unit_y;
    logic [CANDIDATES-1:0] usable;
    logic [CANDIDATES-1:0][15:0] mv0_x;
    logic [CANDIDATES-1:0][15:0] mv0_y;
    logic [CANDIDATES-1:0][15:0] mv1_x;
    logic [CANDIDATES-1:0][15:0] mv1_y;
    logic [CANDIDATES-1:0][6:0] x0;
    logic [CANDIDATES-1:0][6:0] y0;
    logic [CANDIDATES-1:0][6:0] x1;
    logic [CANDIDATES-1:0][6:0] y1;
  } job_t;

  // one 8x8 subblock, from search_core to mv_out
  typedef struct packed {
    logic [15:0] mv0_x;
    logic [15:0] mv0_y;
    logic [15:0] mv1_x;
    logic [15:0] mv1_y;
    logic signed [3:0] t_x;
    logic signed [3:0] t_y;
    logic signed [4:0] o_x;
    logic signed [4:0] o_y;
    logic [2:0] sb_x;
    logic [2:0] sb_y;
    logic [5:0] cu;
    logic unrefined;
  } result_t;

endpackage
