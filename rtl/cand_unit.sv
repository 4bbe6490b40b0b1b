// Turns each closed candidate list into search jobs, one for every 16x16 unit.
// A CTU starts once its list is closed, its window is loaded and its scale snapshot is taken.
// Only sets with a CU are read from the list macro, found by the CU map that cand_in keeps.
// The x and y components of a CU's six vectors are mirrored side by side, one candidate per
// cycle through two pipelined multipliers, and the units are then issued in raster order with
// the window fit of every candidate.
module cand_unit
  import dmvd_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [1:0] list_closed,
  input  logic [1:0] list_has_cu,
  input  logic [1:0][5:0] list_first_cu,
  input  logic [1:0][5:0] list_last_cu,
  input  logic [1:0][63:0] list_cu_map,
  output logic [1:0] list_release,
  output logic [1:0] list_rd_ce,
  output logic [5:0] list_rd_addr,
  input  logic [1:0][205:0] list_rd_data,

  input  logic load_done,
  input  logic [2:0] load_pair,
  input  logic snap_valid,
  input  logic [7:0][15:0] scale,

  output logic job_valid,
  input  logic job_ready,
  output job_t job
);

  localparam int COMPONENTS = 2 * CANDIDATES;
  localparam int LANES = 2;

  typedef enum logic [2:0] {
    IDLE,
    EMPTY,
    FETCH,
    MIRROR,
    UNITS
  } state_t;

  // window fit of one vector component for units 0 to 3
  typedef struct packed {
    logic [3:0] fits;
    logic [6:0] whole;
  } place_t;

  localparam job_t EMPTY_JOB = '{empty: 1'b1, last: 1'b1, default: '0};

  function automatic place_t place_of(input logic signed [23:0] vector);
    logic signed [19:0] whole;
    logic signed [6:0] low;
    logic near;
    place_t place;
    whole = 20'(vector >>> 4);
    low = whole[6:0];
    near = (whole[19:6] == {14{whole[6]}});
    place.whole = whole[6:0];
    for (int unit = 0; unit < 4; unit++) begin
      place.fits[unit] = near
                         && (low >= $signed(7'(-10 - 16 * unit)))
                         && (low <= $signed(7'(57 - 16 * unit)));
    end
    return place;
  endfunction

  // first set with a CU after the given one
  function automatic logic [5:0] next_cu_of(input logic [63:0] map, input logic [5:0] index);
    logic [63:0] later;
    logic [2:0] group;
    logic [2:0] member;
    later = map & (~64'd1 << index);
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (|later[8*g +: 8]) begin
        group = 3'(g);
      end
    end
    member = '0;
    for (int m = 7; m >= 0; m--) begin
      if (later[{group, 3'(m)}]) begin
        member = 3'(m);
      end
    end
    return {group, member};
  endfunction

  // X = 16 + 16 unit + whole, taken modulo 128
  function automatic logic [6:0] position(input logic [6:0] whole, input logic [1:0] unit);
    return {whole[6:4] + {1'b0, unit} + 3'd1, whole[3:0]};
  endfunction

  state_t state;
  logic ctu_list;
  logic load_pending;
  logic start;

  // list read
  logic [5:0] set_index;
  logic [5:0] next_index;
  logic read_issue;
  logic read_wait;
  logic [205:0] set_data;
  logic set_is_last;

  // current CU
  logic [COMPONENTS-1:0][15:0] cu_mv0;
  logic [CANDIDATES-1:0] cu_on;
  logic [5:0] cu_index;
  logic cu_last;
  logic [1:0] cu_x;
  logic [1:0] cu_y;
  logic [1:0] cu_width;
  logic [1:0] cu_height;
  logic [2:0] cu_pair;

  // mirror pipeline, lane 0 for x and lane 1 for y
  logic [2:0] mirror_count;
  logic mirror_active;
  logic signed [15:0] scale_cu;
  logic operand_valid;
  logic [2:0] operand_index;
  logic signed [15:0] operand [LANES];
  logic product_valid;
  logic [2:0] product_index;
  logic signed [20:0] products [LANES][4];
  logic sum_valid;
  logic [2:0] sum_index;
  logic signed [24:0] sum_low [LANES];
  logic signed [23:0] sum_high [LANES];
  logic mirror_valid;
  logic [2:0] mirror_index;
  logic signed [23:0] mirror [LANES];
  logic mirror_done;
  logic [COMPONENTS-1:0][15:0] cu_mv1;
  place_t [COMPONENTS-1:0] place0;
  place_t [COMPONENTS-1:0] place1;

  // units
  logic [1:0] unit_col;
  logic [1:0] unit_row;
  logic [1:0] unit_x;
  logic [1:0] unit_y;
  logic last_col;
  logic last_row;
  logic issue;
  logic issue_empty;
  job_t unit_job;

  // CTU start
  assign start = (state == IDLE) && list_closed[ctu_list] && load_pending && snap_valid;
  assign issue_empty = (state == EMPTY) && !job_valid;

  // set fields
  assign set_data = list_rd_data[ctu_list];
  assign set_is_last = (set_index == list_last_cu[ctu_list]);
  assign list_rd_ce[0] = read_issue && !ctu_list;
  assign list_rd_ce[1] = read_issue && ctu_list;
  assign list_rd_addr = set_index;

  // unit walk
  assign unit_x = cu_x + unit_col;
  assign unit_y = cu_y + unit_row;
  assign last_col = (unit_col == {cu_width[1], |cu_width});
  assign last_row = (unit_row == {cu_height[1], |cu_height});
  assign issue = (state == UNITS) && !job_valid;
  assign mirror_done = mirror_valid && (mirror_index == 3'(CANDIDATES - 1));

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ctu_list <= 1'b0;
      load_pending <= 1'b0;
      set_index <= '0;
      read_issue <= 1'b0;
      read_wait <= 1'b0;
      list_release <= '0;
      unit_col <= '0;
      unit_row <= '0;
    end else begin
      read_issue <= 1'b0;
      read_wait <= read_issue;
      list_release <= '0;
      if (load_done) begin
        load_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start && list_has_cu[ctu_list]) begin
            state <= FETCH;
            load_pending <= 1'b0;
            set_index <= list_first_cu[ctu_list];
            read_issue <= 1'b1;
          end else if (start) begin
            state <= EMPTY;
            load_pending <= 1'b0;
            list_release[ctu_list] <= 1'b1;
          end
        end
        EMPTY: begin
          if (!job_valid) begin
            state <= IDLE;
            ctu_list <= !ctu_list;
          end
        end
        FETCH: begin
          if (read_wait) begin
            if (set_is_last) begin
              list_release[ctu_list] <= 1'b1;
            end
            state <= MIRROR;
            unit_col <= '0;
            unit_row <= '0;
          end
        end
        MIRROR: begin
          if (mirror_done) begin
            state <= UNITS;
          end
        end
        UNITS: begin
          if (issue) begin
            if (!last_col) begin
              unit_col <= unit_col + 2'd1;
            end else if (!last_row) begin
              unit_col <= '0;
              unit_row <= unit_row + 2'd1;
            end else if (cu_last) begin
              state <= IDLE;
              ctu_list <= !ctu_list;
            end else begin
              state <= FETCH;
              set_index <= next_index;
              read_issue <= 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Ready long before the CU's last unit issues, because the index holds through the fetch
  // and the mirror. The list is closed while it is read, so its map holds still.
  always_ff @(posedge clk) begin
    next_index <= next_cu_of(list_cu_map[ctu_list], set_index);
  end

  // CU capture, unused candidates are cleared
  always_ff @(posedge clk) begin
    if ((state == FETCH) && read_wait) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        cu_on[k] <= (set_data[194:192] > 3'(k)) && (set_data[205:203] == load_pair);
        cu_mv0[k] <= (set_data[194:192] > 3'(k)) ? set_data[32*k +: 16] : '0;
        cu_mv0[k + CANDIDATES] <= (set_data[194:192] > 3'(k)) ? set_data[32*k + 16 +: 16] : '0;
      end
      cu_x <= set_data[196:195];
      cu_y <= set_data[198:197];
      cu_width <= set_data[200:199];
      cu_height <= set_data[202:201];
      cu_pair <= set_data[205:203];
      cu_index <= set_index;
      cu_last <= set_is_last;
    end
  end

  // mirror issue, one candidate per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      mirror_active <= 1'b0;
      mirror_count <= '0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      mirror_valid <= 1'b0;
    end else begin
      if ((state == FETCH) && read_wait) begin
        mirror_active <= 1'b1;
        mirror_count <= '0;
      end else if (mirror_active) begin
        if (mirror_count == 3'(CANDIDATES - 1)) begin
          mirror_active <= 1'b0;
          mirror_count <= '0;
        end else begin
          mirror_count <= mirror_count + 3'd1;
        end
      end
      operand_valid <= mirror_active;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      mirror_valid <= sum_valid;
    end
  end

  // mirror datapath: mv1 = (mv0 * s + 128) >>> 8
  always_ff @(posedge clk) begin
    scale_cu <= scale[cu_pair];
    if (mirror_active) begin
      operand_index <= mirror_count;
    end
    product_index <= operand_index;
    sum_index <= product_index;
    mirror_index <= sum_index;

    for (int lane = 0; lane < LANES; lane++) begin
      if (mirror_active) begin
        operand[lane] <= cu_mv0[4'(mirror_count) + 4'(CANDIDATES * lane)];
      end

      products[lane][0] <= operand[lane] * $signed({1'b0, scale_cu[3:0]});
      products[lane][1] <= operand[lane] * $signed({1'b0, scale_cu[7:4]});
      products[lane][2] <= operand[lane] * $signed({1'b0, scale_cu[11:8]});
      products[lane][3] <= operand[lane] * $signed(scale_cu[15:12]);

      sum_low[lane] <= 25'($signed(products[lane][0])) + (25'($signed(products[lane][1])) <<< 4);
      sum_high[lane] <= 24'($signed(products[lane][2])) + (24'($signed(products[lane][3])) <<< 4);

      mirror[lane] <= sum_high[lane] + 24'(sum_low[lane] >>> 8) + 24'(sum_low[lane][7]);
    end
  end

  // window fit of both vectors
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (operand_valid) begin
        place0[4'(operand_index) + 4'(CANDIDATES * lane)] <= place_of(24'(operand[lane]));
      end
      if (mirror_valid) begin
        place1[4'(mirror_index) + 4'(CANDIDATES * lane)] <= place_of(mirror[lane]);
        cu_mv1[4'(mirror_index) + 4'(CANDIDATES * lane)] <= mirror[lane][15:0];
      end
    end
  end

  // job of the current unit
  always_comb begin
    unit_job = '0;
    unit_job.last = cu_last && last_col && last_row;
    unit_job.cu = cu_index;
    unit_job.unit_x = unit_x;
    unit_job.unit_y = unit_y;
    for (int k = 0; k < CANDIDATES; k++) begin
      unit_job.usable[k] = cu_on[k]
                           && place0[k].fits[unit_x]
                           && place0[k + CANDIDATES].fits[unit_y]
                           && place1[k].fits[unit_x]
                           && place1[k + CANDIDATES].fits[unit_y];
      unit_job.mv0_x[k] = cu_mv0[k];
      unit_job.mv0_y[k] = cu_mv0[k + CANDIDATES];
      unit_job.mv1_x[k] = cu_mv1[k];
      unit_job.mv1_y[k] = cu_mv1[k + CANDIDATES];
      unit_job.x0[k] = position(place0[k].whole, unit_x);
      unit_job.y0[k] = position(place0[k + CANDIDATES].whole, unit_y);
      unit_job.x1[k] = position(place1[k].whole, unit_x);
      unit_job.y1[k] = position(place1[k + CANDIDATES].whole, unit_y);
    end
    unit_job.unrefined = !(|unit_job.usable);
  end

  // job register
  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (issue || issue_empty) begin
      job_valid <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  // loaded whenever free, so the enable is the valid flop itself
  always_ff @(posedge clk) begin
    if (!job_valid) begin
      job <= (state == EMPTY) ? EMPTY_JOB : unit_job;
    end
  end

endmodule
