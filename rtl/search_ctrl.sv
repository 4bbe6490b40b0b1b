// Pass sequencer of the search. A job gets one 16x16 pass per usable candidate, back to back,
// then up to three unit passes from the winner's best point, then the first pass of each 8x8
// subblock and the second passes in subblock order, so that a subblock's decision is hidden
// behind the passes of the others. Offsets come from a small divider, results leave in
// subblock order, and the next job starts as soon as the last read of this one is issued.
module search_ctrl
  import dmvd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic job_valid,
  output logic job_ready,
  input  job_t job,
  output logic res_valid,
  output result_t res,
  input  logic res_room,
  output logic ctu_done,
  input  logic fetch_free,
  input  logic [4:0][1:0][13:0] option,
  output logic launch,
  output logic [1:0][13:0] launch_place,
  output logic launch_size8,
  output logic [3:0][3:0] launch_phase,
  output logic [4:0] launch_pass,
  input  logic cost_done,
  input  logic [17:0] cost_centre,
  input  logic dec_done,
  input  logic [4:0] dec_pass,
  input  logic [4:0] dec_best,
  input  logic [4:0][17:0] dec_cost
);

  localparam logic [1:0] KIND_CAND = 2'd0;
  localparam logic [1:0] KIND_UNIT = 2'd1;
  localparam logic [1:0] KIND_SUB = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    CAND,
    UNIT,
    SUB
  } phase_t;

  typedef enum logic [2:0] {
    FIRST,
    WAIT_FIRST,
    SECOND,
    WAIT_SECOND,
    DONE
  } sub_t;

  typedef struct packed {
    logic [7:0] addr;
    logic [2:0] rot;
    logic [2:0] shift;
  } place_t;

  // quotient and remainder by 6 of a 7-bit value, as a table
  function automatic logic [7:0] divmod6(input logic [6:0] x);
    divmod6 = '0;
    for (int q = 0; q < 22; q++) begin
      for (int r = 0; r < 6; r++) begin
        if (6 * q + r < 128 && x == 7'(6 * q + r)) begin
          divmod6 = {3'(r), 5'(q)};
        end
      end
    end
  endfunction

  function automatic logic [2:0] lowest(input logic [5:0] mask);
    lowest = 3'd0;
    for (int k = 5; k >= 0; k--) begin
      if (mask[k]) begin
        lowest = 3'(k);
      end
    end
  endfunction

  function automatic logic [2:0] highest(input logic [5:0] mask);
    highest = 3'd0;
    for (int k = 0; k < 6; k++) begin
      if (mask[k]) begin
        highest = 3'(k);
      end
    end
  endfunction

  function automatic place_t word_up(input place_t p);
    word_up = p;
    if (p.rot == 3'd5) begin
      word_up.rot = 3'd0;
      word_up.addr = p.addr + 8'd1;
    end else begin
      word_up.rot = p.rot + 3'd1;
    end
  endfunction

  // eight samples right: one or two words on
  function automatic place_t right8(input place_t p);
    if (p.shift < 3'd4) begin
      right8 = word_up(p);
      right8.shift = p.shift + 3'd2;
    end else begin
      right8 = word_up(word_up(p));
      right8.shift = p.shift - 3'd4;
    end
  endfunction

  // eight rows down: 128 words, 21 addresses and two banks on
  function automatic place_t down8(input place_t p);
    down8 = p;
    if (p.rot >= 3'd4) begin
      down8.rot = p.rot - 3'd4;
      down8.addr = p.addr + 8'd22;
    end else begin
      down8.rot = p.rot + 3'd2;
      down8.addr = p.addr + 8'd21;
    end
  endfunction

  function automatic logic [3:0][3:0] phases(input logic [5:0][15:0] mv0_x, input logic [5:0][15:0] mv0_y,
                                             input logic [5:0][15:0] mv1_x, input logic [5:0][15:0] mv1_y,
                                             input logic [2:0] k);
    phases = {mv1_y[k][3:0], mv1_x[k][3:0], mv0_y[k][3:0], mv0_x[k][3:0]};
  endfunction

  // job register and first-row places of its candidates
  job_t job_q;
  logic job_full;
  logic prep_run;
  logic [2:0] prep_index;
  logic prep_picked;
  logic [2:0] prep_picked_slot;
  logic [1:0][6:0] prep_column;
  logic [1:0][6:0] prep_row;
  logic prep_staged;
  logic [2:0] prep_slot;
  logic [1:0][4:0] prep_word;
  logic [1:0][2:0] prep_shift;
  logic [1:0][4:0] prep_rows;
  logic [1:0][2:0] prep_row_left;
  logic prep_first;
  logic prep_done;
  logic first_ready;
  logic prep_ready;
  logic [2:0] cand_next;
  logic [1:0][13:0] cand_next_place;
  logic [5:0][1:0][13:0] cand_place;
  logic [1:0] inflight;

  // search state
  phase_t phase;
  logic [5:0] cand_left;
  logic beats;
  logic inc_valid;
  logic [2:0] inc_index;
  logic [17:0] inc_cost;
  logic [4:0] inc_best;
  logic [1:0][13:0] inc_place;
  logic [1:0] unit_count;
  logic [3:0] unit_dx;
  logic [3:0] unit_dy;
  sub_t [3:0] sub_state;
  logic [3:0][3:0] sub_dx;
  logic [3:0][3:0] sub_dy;
  logic [3:0][1:0][13:0] sub_place;
  logic sub_init;
  sub_t [3:0] sub_state_next;
  logic [3:0][1:0][13:0] sub_place_next;
  logic store_valid;
  logic [1:0] store_index;
  logic [1:0][13:0] store_place;
  logic store_next_valid;
  logic [1:0] store_next_index;

  // unit context for the passes and the results
  logic [15:0] ctx_mv0_x;
  logic [15:0] ctx_mv0_y;
  logic [15:0] ctx_mv1_x;
  logic [15:0] ctx_mv1_y;
  logic [3:0][3:0] ctx_phase;
  logic [5:0] ctx_cu;
  logic [1:0] ctx_unit_x;
  logic [1:0] ctx_unit_y;
  logic ctx_last;
  logic ctx_unrefined;

  // offsets and results
  logic [3:0] sub_ready;
  logic [3:0][4:0] sub_ox;
  logic [3:0][4:0] sub_oy;
  logic tail_busy;
  logic [1:0] emit_index;
  logic div_busy;
  logic [2:0] div_step;
  logic [1:0] div_sub;
  logic [1:0] div_negative;
  logic [1:0][15:0] div_minus;
  logic [1:0][15:0] div_plus;
  logic [15:0] div_centre;
  logic [1:0] div_flat;
  logic [1:0][19:0] div_den;
  logic [1:0][19:0] div_rem;
  logic [1:0][3:0] div_quo;

  // decision of the pass that finished
  logic dec_cand;
  logic dec_unit;
  logic dec_sub;
  logic [2:0] dec_index;
  logic best_centre;
  logic [3:0] best_dx;
  logic [3:0] best_dy;
  logic [1:0][13:0] option_best;

  logic win_final;
  logic [2:0] win_index;
  logic [4:0] win_best;
  logic [3:0] win_dx;
  logic [3:0] win_dy;
  logic unit_stop;

  logic unrefined_job;
  logic start_ready;
  logic start_normal;
  logic start_empty;
  logic start_unrefined;
  logic cand_launch;
  logic sub_enter;
  logic sel_cand;
  logic sel_inc;
  logic sel_store;
  logic sel_option;
  logic first_any;
  logic pend_any;
  logic [1:0] pend_index;
  logic sub_store_launch;
  logic sub_tight_launch;
  logic reads_done;
  logic take;
  logic last_emit;

  assign job_ready = !job_full && res_room && inflight < 2'd2;
  assign take = job_valid && job_ready;

  // decision decode
  always_comb begin
    dec_index = dec_pass[2:0];
    dec_cand = dec_done && dec_pass[4:3] == KIND_CAND;
    dec_unit = dec_done && dec_pass[4:3] == KIND_UNIT;
    dec_sub = dec_done && dec_pass[4:3] == KIND_SUB;
    best_centre = dec_best[0];
    best_dx = dec_best[2] ? 4'd1 : dec_best[1] ? 4'hf : 4'd0;
    best_dy = dec_best[4] ? 4'd1 : dec_best[3] ? 4'hf : 4'd0;
    option_best = '0;
    for (int p = 0; p < 5; p++) begin
      option_best = option_best | ({28{dec_best[p]}} & option[p]);
    end

    win_final = dec_cand && dec_index == highest(job_q.usable);
    win_index = beats ? dec_index : inc_index;
    win_best = beats ? dec_best : inc_best;
    win_dx = win_best[2] ? 4'd1 : win_best[1] ? 4'hf : 4'd0;
    win_dy = win_best[4] ? 4'd1 : win_best[3] ? 4'hf : 4'd0;
    unit_stop = best_centre || unit_count == 2'd3;
  end

  // what to launch
  always_comb begin
    unrefined_job = job_q.unrefined || job_q.usable == '0;
    first_any = 1'b0;
    pend_any = 1'b0;
    pend_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (sub_state[k] == FIRST) begin
        first_any = 1'b1;
      end
      if (sub_state[k] == WAIT_FIRST || sub_state[k] == SECOND) begin
        pend_any = 1'b1;
        pend_index = 2'(k);
      end
    end
    reads_done = phase == SUB && fetch_free && !first_any && !pend_any;
    start_ready = job_full && prep_ready;
    // A searched job starts once the place of its first candidate is ready. The places of the
    // others are still being written then, a pass length before any of them is launched.
    start_normal = job_full && first_ready && !job_q.empty && !unrefined_job && fetch_free
                   && (phase == IDLE || reads_done);
    start_empty = start_ready && job_q.empty && phase == IDLE;
    start_unrefined = start_ready && !job_q.empty && unrefined_job && phase == IDLE && !tail_busy;
    cand_launch = phase == CAND && fetch_free && cand_left != '0;
    sub_store_launch = phase == SUB && fetch_free && store_valid;
    sub_tight_launch = phase == SUB && fetch_free && !first_any && pend_any && sub_state[pend_index] == WAIT_FIRST
                       && dec_sub && dec_index == 3'(pend_index) && !best_centre;
    sub_enter = (win_final && win_best[0]) || (dec_unit && unit_stop);

    launch = start_normal || cand_launch || win_final || dec_unit || sub_store_launch || sub_tight_launch;

    // The first row is chosen from registers alone, since it only matters when a launch comes,
    // and the late launch condition then only gates the bank enables.
    sel_cand = phase == IDLE || (phase == CAND && cand_left != '0) || (phase == SUB && !first_any && !pend_any);
    sel_inc = phase == CAND && cand_left == '0 && !beats;
    sel_store = phase == SUB && store_valid;
    sel_option = (phase == CAND && cand_left == '0 && beats) || phase == UNIT
                 || (phase == SUB && !store_valid && (first_any || pend_any));
    launch_place = ({28{sel_cand}} & cand_next_place) | ({28{sel_inc}} & inc_place)
                 | ({28{sel_store}} & store_place) | ({28{sel_option}} & option_best);

    launch_size8 = 1'b1;
    launch_phase = ctx_phase;
    launch_pass = {KIND_SUB, 1'b0, pend_index};
    if (sel_cand) begin
      launch_pass = {KIND_CAND, cand_next};
      launch_size8 = 1'b0;
      launch_phase = phases(job_q.mv0_x, job_q.mv0_y, job_q.mv1_x, job_q.mv1_y, cand_next);
    end else if (phase == CAND) begin
      launch_pass = win_best[0] ? {KIND_SUB, 3'd0} : {KIND_UNIT, 3'd0};
      launch_size8 = win_best[0];
      launch_phase = phases(job_q.mv0_x, job_q.mv0_y, job_q.mv1_x, job_q.mv1_y, win_index);
    end else if (phase == UNIT) begin
      launch_pass = unit_stop ? {KIND_SUB, 3'd0} : {KIND_UNIT, 3'd0};
      launch_size8 = unit_stop;
    end else if (sel_store) begin
      launch_pass = {KIND_SUB, 1'b0, store_index};
    end
  end

  // subblock passes after this cycle, and the stored first row the next free cycle will take
  always_comb begin
    sub_state_next = sub_state;
    sub_place_next = sub_place;
    if (sub_enter) begin
      sub_state_next = {FIRST, FIRST, FIRST, WAIT_FIRST};
      sub_place_next[0] = launch_place;
    end
    if (sub_init) begin
      sub_place_next[1][0] = right8(sub_place[0][0]);
      sub_place_next[1][1] = right8(sub_place[0][1]);
      sub_place_next[2][0] = down8(sub_place[0][0]);
      sub_place_next[2][1] = down8(sub_place[0][1]);
      sub_place_next[3][0] = right8(down8(sub_place[0][0]));
      sub_place_next[3][1] = right8(down8(sub_place[0][1]));
    end
    if (sub_store_launch) begin
      sub_state_next[store_index] = sub_state[store_index] == FIRST ? WAIT_FIRST : WAIT_SECOND;
    end
    if (dec_sub) begin
      if (sub_state[dec_index[1:0]] == WAIT_FIRST && !best_centre) begin
        sub_state_next[dec_index[1:0]] = sub_tight_launch ? WAIT_SECOND : SECOND;
        sub_place_next[dec_index[1:0]] = option_best;
      end else begin
        sub_state_next[dec_index[1:0]] = DONE;
      end
    end

    store_next_valid = 1'b0;
    store_next_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (sub_state_next[k] == WAIT_FIRST || sub_state_next[k] == SECOND) begin
        store_next_valid = sub_state_next[k] == SECOND;
        store_next_index = 2'(k);
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (sub_state_next[k] == FIRST) begin
        store_next_valid = 1'b1;
        store_next_index = 2'(k);
      end
    end
  end

  // job register and candidate places
  always_ff @(posedge clk) begin
    if (rst) begin
      job_q <= '0;
      job_full <= 1'b0;
      prep_run <= 1'b0;
      prep_index <= '0;
      prep_picked <= 1'b0;
      prep_picked_slot <= '0;
      prep_column <= '0;
      prep_row <= '0;
      prep_staged <= 1'b0;
      prep_slot <= '0;
      prep_word <= '0;
      prep_shift <= '0;
      prep_rows <= '0;
      prep_row_left <= '0;
      prep_first <= 1'b0;
      prep_done <= 1'b0;
      first_ready <= 1'b0;
      prep_ready <= 1'b0;
      cand_next <= '0;
      cand_next_place <= '0;
      cand_place <= '0;
    end else begin
      if (take) begin
        job_q <= job;
        job_full <= 1'b1;
        prep_run <= 1'b1;
        prep_index <= '0;
        prep_first <= 1'b0;
        prep_done <= 1'b0;
      end else if (win_final || start_empty || start_unrefined) begin
        job_full <= 1'b0;
      end

      // The candidate to launch next is registered a cycle ahead. Its inputs never change in
      // the cycle before a launch, since a launch keeps the fetch busy for a whole pass.
      first_ready <= prep_first && !take;
      prep_ready <= prep_done && !take;
      cand_next <= lowest(phase == CAND ? cand_left : job_q.usable);
      cand_next_place <= cand_place[lowest(phase == CAND ? cand_left : job_q.usable)];

      // first column and row of each window
      prep_picked <= prep_run;
      prep_picked_slot <= prep_index;
      if (prep_run) begin
        prep_column[0] <= job_q.x0[prep_index] - 7'd1;
        prep_column[1] <= job_q.x1[prep_index] - 7'd1;
        prep_row[0] <= job_q.y0[prep_index] - 7'd1;
        prep_row[1] <= job_q.y1[prep_index] - 7'd1;
        prep_index <= prep_index + 3'd1;
        if (prep_index == 3'd5) begin
          prep_run <= 1'b0;
        end
      end

      // both in words and sixths
      prep_staged <= prep_picked;
      prep_slot <= prep_picked_slot;
      for (int w = 0; w < 2; w++) begin
        {prep_shift[w], prep_word[w]} <= divmod6(prep_column[w]);
        {prep_row_left[w], prep_rows[w]} <= divmod6(prep_row[w]);
      end

      // L = 96 (row div 6) + 16 (row mod 6) + word, and the last part is below 96
      if (prep_staged) begin
        for (int w = 0; w < 2; w++) begin
          logic [2:0] rot;
          logic [4:0] sixth;
          {rot, sixth} = divmod6({prep_row_left[w], prep_word[w][3:0]});
          cand_place[prep_slot][w] <= {8'({prep_rows[w], 4'd0}) + 8'(sixth), rot, prep_shift[w]};
        end
        if (prep_slot == lowest(job_q.usable)) begin
          prep_first <= 1'b1;
        end
        if (prep_slot == 3'd5) begin
          prep_done <= 1'b1;
        end
      end
    end
  end

  // candidates, unit passes and subblocks
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      cand_left <= '0;
      beats <= 1'b0;
      inc_valid <= 1'b0;
      inc_index <= '0;
      inc_cost <= '0;
      inc_best <= '0;
      inc_place <= '0;
      unit_count <= '0;
      unit_dx <= '0;
      unit_dy <= '0;
      sub_state <= {4{DONE}};
      sub_dx <= '0;
      sub_dy <= '0;
      sub_place <= '0;
      sub_init <= 1'b0;
      store_valid <= 1'b0;
      store_index <= '0;
      store_place <= '0;
      ctx_mv0_x <= '0;
      ctx_mv0_y <= '0;
      ctx_mv1_x <= '0;
      ctx_mv1_y <= '0;
      ctx_phase <= '0;
      ctx_cu <= '0;
      ctx_unit_x <= '0;
      ctx_unit_y <= '0;
      ctx_last <= 1'b0;
      ctx_unrefined <= 1'b0;
      ctu_done <= 1'b0;
    end else begin
      beats <= cost_done && (!inc_valid || cost_centre < inc_cost);
      ctu_done <= (reads_done && ctx_last) || start_empty || (start_unrefined && job_q.last);
      sub_init <= 1'b0;

      if (reads_done) begin
        phase <= IDLE;
      end

      // candidate passes
      if (start_normal) begin
        phase <= CAND;
        inc_valid <= 1'b0;
        cand_left <= job_q.usable & ~(6'd1 << cand_next);
      end else if (cand_launch) begin
        cand_left <= cand_left & ~(6'd1 << cand_next);
      end
      if (dec_cand && beats) begin
        inc_valid <= 1'b1;
        inc_index <= dec_index;
        inc_cost <= dec_cost[0];
        inc_best <= dec_best;
        inc_place <= option_best;
      end

      // winner and unit passes
      if (win_final) begin
        ctx_mv0_x <= job_q.mv0_x[win_index];
        ctx_mv0_y <= job_q.mv0_y[win_index];
        ctx_mv1_x <= job_q.mv1_x[win_index];
        ctx_mv1_y <= job_q.mv1_y[win_index];
        ctx_phase <= phases(job_q.mv0_x, job_q.mv0_y, job_q.mv1_x, job_q.mv1_y, win_index);
        ctx_cu <= job_q.cu;
        ctx_unit_x <= job_q.unit_x;
        ctx_unit_y <= job_q.unit_y;
        ctx_last <= job_q.last;
        ctx_unrefined <= 1'b0;
        unit_count <= 2'd1;
        unit_dx <= win_dx;
        unit_dy <= win_dy;
        phase <= win_best[0] ? SUB : UNIT;
      end
      if (dec_unit) begin
        unit_count <= unit_count + 2'd1;
        unit_dx <= unit_dx + best_dx;
        unit_dy <= unit_dy + best_dy;
        if (unit_stop) begin
          phase <= SUB;
        end
      end

      // subblock search from D
      sub_state <= sub_state_next;
      sub_place <= sub_place_next;
      store_valid <= store_next_valid;
      store_index <= store_next_index;
      store_place <= sub_place_next[store_next_index];
      if (sub_enter) begin
        sub_init <= 1'b1;
        for (int k = 0; k < 4; k++) begin
          sub_dx[k] <= win_final ? 4'd0 : unit_dx + best_dx;
          sub_dy[k] <= win_final ? 4'd0 : unit_dy + best_dy;
        end
      end
      if (dec_sub) begin
        sub_dx[dec_index[1:0]] <= sub_dx[dec_index[1:0]] + best_dx;
        sub_dy[dec_index[1:0]] <= sub_dy[dec_index[1:0]] + best_dy;
      end

      // a unit without a usable candidate
      if (start_unrefined) begin
        ctx_mv0_x <= job_q.mv0_x[0];
        ctx_mv0_y <= job_q.mv0_y[0];
        ctx_mv1_x <= job_q.mv1_x[0];
        ctx_mv1_y <= job_q.mv1_y[0];
        ctx_cu <= job_q.cu;
        ctx_unit_x <= job_q.unit_x;
        ctx_unit_y <= job_q.unit_y;
        ctx_unrefined <= 1'b1;
        sub_dx <= '0;
        sub_dy <= '0;
      end
    end
  end

  // sub-sample offsets, one subblock at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      div_busy <= 1'b0;
      div_step <= '0;
      div_sub <= '0;
      div_negative <= '0;
      div_minus <= '0;
      div_plus <= '0;
      div_centre <= '0;
      div_flat <= '0;
      div_den <= '0;
      div_rem <= '0;
      div_quo <= '0;
      sub_ready <= '0;
      sub_ox <= '0;
      sub_oy <= '0;
    end else begin
      if (dec_sub && (sub_state[dec_index[1:0]] == WAIT_SECOND || best_centre)) begin
        if (best_centre) begin
          div_busy <= 1'b1;
          div_step <= '0;
          div_sub <= dec_index[1:0];
          div_quo <= '0;
          for (int c = 0; c < 2; c++) begin
            div_minus[c] <= dec_cost[2*c+1][15:0];
            div_plus[c] <= dec_cost[2*c+2][15:0];
          end
          div_centre <= dec_cost[0][15:0];
        end else begin
          sub_ready[dec_index[1:0]] <= 1'b1;
          sub_ox[dec_index[1:0]] <= '0;
          sub_oy[dec_index[1:0]] <= '0;
        end
      end

      // steps 0 and 1 form |L - R| and L + R - 2C, steps 2 to 5 give a quotient bit each
      if (div_busy) begin
        div_step <= div_step + 3'd1;
        if (div_step == 3'd0) begin
          for (int c = 0; c < 2; c++) begin
            div_rem[c] <= 20'(17'(div_minus[c]) - 17'(div_plus[c]));
            div_den[c] <= 20'(17'(div_minus[c]) + 17'(div_plus[c]));
          end
        end else if (div_step == 3'd1) begin
          for (int c = 0; c < 2; c++) begin
            logic [16:0] magnitude;
            logic [16:0] curve;
            magnitude = div_rem[c][16] ? 17'd0 - div_rem[c][16:0] : div_rem[c][16:0];
            curve = div_den[c][16:0] - (17'(div_centre) << 1);
            div_negative[c] <= div_rem[c][16];
            div_rem[c] <= 20'(magnitude) << 3;
            div_den[c] <= 20'(curve) << 3;
          end
        end else if (div_step == 3'd6) begin
          div_busy <= 1'b0;
          sub_ready[div_sub] <= 1'b1;
          sub_ox[div_sub] <= div_flat[0] ? 5'd0 : div_negative[0] ? 5'd0 - 5'(div_quo[0]) : 5'(div_quo[0]);
          sub_oy[div_sub] <= div_flat[1] ? 5'd0 : div_negative[1] ? 5'd0 - 5'(div_quo[1]) : 5'(div_quo[1]);
        end else begin
          for (int c = 0; c < 2; c++) begin
            logic [1:0] position;
            logic [20:0] trial;
            position = 2'(3'd5 - div_step);
            trial = {1'b0, div_rem[c]} - {1'b0, div_den[c]};
            div_den[c] <= div_den[c] >> 1;
            if (div_step == 3'd2) begin
              div_flat[c] <= div_den[c] == '0;
            end
            if (!trial[20]) begin
              div_rem[c] <= trial[19:0];
              div_quo[c][position] <= 1'b1;
            end
          end
        end
      end

      if (sub_enter) begin
        sub_ready <= '0;
      end
      if (start_unrefined) begin
        sub_ready <= '1;
        sub_ox <= '0;
        sub_oy <= '0;
      end
    end
  end

  // results in subblock order
  assign last_emit = tail_busy && sub_ready[emit_index] && emit_index == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_busy <= 1'b0;
      emit_index <= '0;
      inflight <= '0;
      res_valid <= 1'b0;
      res <= '0;
    end else begin
      inflight <= inflight + 2'(take && !job.empty) - 2'(last_emit);
      res_valid <= tail_busy && sub_ready[emit_index];
      if (tail_busy && sub_ready[emit_index]) begin
        res.mv0_x <= ctx_mv0_x;
        res.mv0_y <= ctx_mv0_y;
        res.mv1_x <= ctx_mv1_x;
        res.mv1_y <= ctx_mv1_y;
        res.t_x <= sub_dx[emit_index];
        res.t_y <= sub_dy[emit_index];
        res.o_x <= sub_ox[emit_index];
        res.o_y <= sub_oy[emit_index];
        res.sb_x <= {ctx_unit_x, emit_index[0]};
        res.sb_y <= {ctx_unit_y, emit_index[1]};
        res.cu <= ctx_cu;
        res.unrefined <= ctx_unrefined;
        emit_index <= emit_index + 2'd1;
        if (emit_index == 2'd3) begin
          tail_busy <= 1'b0;
        end
      end
      if (sub_enter || start_unrefined) begin
        tail_busy <= 1'b1;
        emit_index <= '0;
      end
    end
  end

  // A new unit must not take the context while the previous unit's results are still
  // leaving. It cannot happen, because the shortest job spends a 19-row pass and a decision
  // before its winner, and the previous tail needs less than that. Every candidate after the
  // first is launched only once all places are written.
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (win_final || dec_unit) begin
        assert (fetch_free);
        assert (!tail_busy);
      end
      if (cand_launch) begin
        assert (prep_done);
      end
    end
  end

endmodule
