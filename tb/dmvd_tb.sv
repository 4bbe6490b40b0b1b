// Self-checking testbench of dmvd, one case of tests/cases for each +test
module dmvd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOAD_BEATS = 768;
  localparam int WINDOW_LINES = 8 * LOAD_BEATS;
  localparam int SET_LINES = 1024;
  localparam int BEAT_LINES = 4096;
  localparam int CTU_LINES = 64;
  localparam int TABLE_LINES = 16;
  localparam int WRITE_LINES = 16;
  localparam int LOG_SIZE = 4096;
  localparam int REG_TIMEOUT = 400;
  localparam int MAX_REPORTS = 30;
  localparam logic [15:0] RESET_SCALE = 16'hFF00;
  localparam real REG_HALF_NS = 2.5;
  localparam real REG_PHASE_NS = 2.2;
  localparam real DRIVE_NS = 0.1;
  localparam int RESET_GRACE_EDGES = 3;
  localparam int MAX_SETS = 64;
  localparam int WINDOW_MARGIN = 6;
  localparam int RELEASE_EDGES = 7;
  localparam int ACK_EDGES = 2;
  localparam int ACK_HELD_EDGES = 7;
  localparam int HOLD_FIRST_EDGE = 3;
  localparam int HOLD_EDGES = 5;
  localparam int REG_RELEASE_EDGES = 8;
  localparam int FIRST_CU_CTUS = 9;

  // ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic cand_valid = 1'b0;
  logic cand_ready;
  logic [255:0] cand_data = '0;
  logic win_valid = 1'b0;
  logic win_ready;
  logic [255:0] win_data = '0;
  logic mv_valid;
  logic mv_ready = 1'b0;
  logic [95:0] mv_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dmvd dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_data(win_data),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real core_period_ns = 1.25;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      core_period_ns = text.atoreal();
    end
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_HALF_NS);
    end
  end

  longint cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
  end

  // case data
  string test_name = "";
  logic [255:0] window_lines [WINDOW_LINES];
  logic [255:0] set_lines [SET_LINES];
  logic [95:0] beat_lines [BEAT_LINES];
  logic [127:0] ctu_lines [CTU_LINES];
  logic [127:0] table_lines [TABLE_LINES];
  logic [39:0] write_lines [WRITE_LINES];
  logic [31:0] meta_lines [8];

  function automatic int field(int ctu, int position);
    return int'(ctu_lines[ctu][16 * position +: 16]);
  endfunction

  function automatic int ctu_window(int ctu);
    return field(ctu, 0);
  endfunction

  function automatic int ctu_set_first(int ctu);
    return field(ctu, 1);
  endfunction

  function automatic int ctu_set_count(int ctu);
    return field(ctu, 2);
  endfunction

  function automatic int ctu_beat_first(int ctu, bit alternative);
    return alternative ? field(ctu, 5) : field(ctu, 3);
  endfunction

  function automatic int ctu_beat_count(int ctu);
    return field(ctu, 4);
  endfunction

  function automatic bit ctu_has_alternative(int ctu);
    return field(ctu, 6) != 0;
  endfunction

  function automatic int ctu_table(int ctu);
    return field(ctu, 7);
  endfunction

  // errors and finish
  int errors = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $time);
    end
  endfunction

  always @(posedge clk_core) begin
    if (errors >= 3 * MAX_REPORTS) begin
      finish_run();
    end
  end

  // random numbers, independent of the simulator's own generator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // window sender
  int window_queue [$];
  int window_gap_percent = 0;
  bit window_shuffle = 1'b0;
  bit core_hold = 1'b1;
  int window_current = -1;
  int window_beat = 0;
  int window_order [LOAD_BEATS];
  int loads_done = 0;
  bit reserved_noise = 1'b0;
  bit window_corrupt = 1'b0;
  int window_high_row = -1;
  longint load_first_cycle [LOG_SIZE];
  longint load_last_cycle [LOG_SIZE];
  longint load_first_reg_cycle [LOG_SIZE];
  longint load_last_reg_cycle [LOG_SIZE];

  always @(posedge clk_core) begin
    bit taken;
    taken = win_valid && win_ready;
    if (core_hold) begin
      win_valid <= 1'b0;
      window_current = -1;
      window_queue.delete();
    end else begin
      if (taken) begin
        if (window_beat == 0) begin
          load_first_cycle[loads_done % LOG_SIZE] = cycle;
          load_first_reg_cycle[loads_done % LOG_SIZE] = reg_cycle;
        end
        window_beat++;
        if (window_beat == LOAD_BEATS) begin
          win_release_cycle = -1;
          load_last_cycle[loads_done % LOG_SIZE] = cycle;
          load_last_reg_cycle[loads_done % LOG_SIZE] = reg_cycle;
          loads_done++;
          window_current = -1;
        end
      end
      if (window_current < 0 && window_queue.size() > 0) begin
        window_current = window_queue.pop_front();
        window_beat = 0;
        for (int i = 0; i < LOAD_BEATS; i++) begin
          window_order[i] = i;
        end
        if (window_shuffle && !window_corrupt) begin
          for (int i = LOAD_BEATS - 1; i > 0; i--) begin
            int j;
            int swap;
            j = random_below(i + 1);
            swap = window_order[i];
            window_order[i] = window_order[j];
            window_order[j] = swap;
          end
        end

        // illegal load in list, row and quarter order: L0 row 40 quarter 1 twice and L1 row 40
        // quarter 1 never, L0 row 45 quarter 1 sent as row 97
        window_high_row = -1;
        if (window_corrupt) begin
          window_order[LOAD_BEATS / 2 + 4 * 40 + 1] = 4 * 40 + 1;
          window_high_row = 4 * 45 + 1;
          window_corrupt = 1'b0;
        end
      end
      if (!win_valid || taken) begin
        if (window_current >= 0 && random_below(100) >= window_gap_percent) begin
          logic [255:0] beat;
          beat = window_lines[ctu_window(window_current) * LOAD_BEATS + window_order[window_beat]];
          if (window_order[window_beat] == window_high_row) begin
            beat[246:240] = 7'd97;
          end
          if (reserved_noise) begin
            beat[255:253] = 3'(random_next());
          end
          win_valid <= 1'b1;
          win_data <= beat;
        end else begin
          win_valid <= 1'b0;
        end
      end
    end
  end

  // candidate sender
  int set_queue [$];
  int set_gap_percent = 0;
  int set_current = -1;
  int set_index = 0;

  always @(posedge clk_core) begin
    bit taken;
    taken = cand_valid && cand_ready;
    if (core_hold) begin
      cand_valid <= 1'b0;
      set_current = -1;
      set_queue.delete();
    end else begin
      if (taken) begin
        set_index++;
        if (set_index == ctu_set_count(set_current)) begin
          set_current = -1;
        end
      end
      if (set_current < 0 && set_queue.size() > 0) begin
        set_current = set_queue.pop_front();
        set_index = 0;
      end
      if (!cand_valid || taken) begin
        if (set_current >= 0 && random_below(100) >= set_gap_percent) begin
          logic [255:0] set;
          set = set_lines[ctu_set_first(set_current) + set_index];
          if (reserved_noise) begin
            set[255:207] = {17'(random_next()), random_next()};
          end
          cand_valid <= 1'b1;
          cand_data <= set;
        end else begin
          cand_valid <= 1'b0;
        end
      end
    end
  end

  // result back-pressure
  int ready_percent = 100;
  int ready_burst = 0;
  int ready_pause = 0;

  always @(posedge clk_core) begin
    if (ready_pause > 0) begin
      ready_pause--;
      mv_ready <= 1'b0;
    end else if (ready_burst > 0 && random_below(1000) < ready_burst) begin
      ready_pause = 20 + random_below(300);
      mv_ready <= 1'b0;
    end else begin
      mv_ready <= random_below(100) < ready_percent;
    end
  end

  // result monitor
  typedef enum int {
    EXACT,
    EITHER_TABLE,
    ALTERNATIVE,
    VECTORS_FREE
  } check_t;

  int expect_queue [$];
  check_t expect_check [$];
  int expect_order [$];
  int monitor_ctu = -1;
  int monitor_order = 0;
  int monitor_position = 0;
  int monitor_last_cu = 0;
  check_t monitor_check = EXACT;
  bit monitor_main_ok = 1'b0;
  bit monitor_alternative_ok = 1'b0;
  bit ignore_results = 1'b0;
  int beats_expected = 0;
  int beats_received = 0;
  int ctus_pushed = 0;
  int ctus_read = 0;
  int ctus_checked = 0;
  int ctus_alternative = 0;
  longint beat_cycle [LOG_SIZE];

  // timing figures of the run
  bit log_timing = 1'b0;
  int loads_base = 0;
  longint close_cycle [LOG_SIZE];
  longint win_release_cycle = -1;
  longint unit_first_cycle = 0;
  longint beat_last_cycle = 0;
  int first_result_min = 1 << 30;
  int first_result_max = 0;
  int unit_spacing_min = 1 << 30;
  int unit_spacing_max = 0;
  bit unit_unrefined = 1'b0;
  logic [5:0] unit_cu = '0;
  int unrefined_gap_max = 0;
  int win_margin_min = 1 << 30;

  // first beat of the last CU, by which the block has read the whole list
  function automatic int last_cu_start(int ctu);
    int first;
    int position;
    first = ctu_beat_first(ctu, 1'b0);
    position = ctu_beat_count(ctu) - 1;
    while (position > 0 && beat_lines[first + position - 1][75:70] == beat_lines[first + position][75:70]) begin
      position--;
    end
    return position;
  endfunction

  always @(posedge clk_core) begin
    if (mv_valid === 1'b1 && mv_ready && rst_core_n && !ignore_results) begin
      if (beats_received < LOG_SIZE) begin
        beat_cycle[beats_received] = cycle;
      end
      beats_received++;
      if (monitor_ctu < 0) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected result beat %h", mv_data));
        end else begin
          monitor_ctu = expect_queue.pop_front();
          monitor_check = expect_check.pop_front();
          monitor_order = expect_order.pop_front();
          monitor_position = 0;
          monitor_last_cu = last_cu_start(monitor_ctu);
          monitor_main_ok = monitor_check != ALTERNATIVE;
          monitor_alternative_ok = monitor_check == EITHER_TABLE || monitor_check == ALTERNATIVE;
          if (monitor_order > ctus_read) begin
            ctus_read = monitor_order;
          end
          if (log_timing) begin
            longint later;
            later = close_cycle[monitor_order % LOG_SIZE];
            if (load_last_cycle[(loads_base + monitor_order) % LOG_SIZE] > later) begin
              later = load_last_cycle[(loads_base + monitor_order) % LOG_SIZE];
            end
            first_result_min = int'(cycle - later) < first_result_min ? int'(cycle - later) : first_result_min;
            first_result_max = int'(cycle - later) > first_result_max ? int'(cycle - later) : first_result_max;
          end
        end
      end
      if (monitor_ctu >= 0) begin
        logic [95:0] main_beat;
        logic [95:0] other_beat;
        main_beat = beat_lines[ctu_beat_first(monitor_ctu, 1'b0) + monitor_position];
        other_beat = beat_lines[ctu_beat_first(monitor_ctu, 1'b1) + monitor_position];
        if (monitor_check == VECTORS_FREE) begin
          if (mv_data[95:64] !== main_beat[95:64] || (main_beat[76] && mv_data !== main_beat)) begin
            monitor_main_ok = 1'b0;
          end
        end else if (mv_data !== main_beat) begin
          monitor_main_ok = 1'b0;
        end
        if (mv_data !== other_beat) begin
          monitor_alternative_ok = 1'b0;
        end
        if (!monitor_main_ok && !monitor_alternative_ok) begin
          case (monitor_check)
            EITHER_TABLE: fail($sformatf("CTU %0d beat %0d is %h, expected %h or %h with the whole CTU on one table",
                                         monitor_ctu, monitor_position, mv_data, main_beat, other_beat));
            ALTERNATIVE: fail($sformatf("CTU %0d beat %0d is %h, expected %h", monitor_ctu, monitor_position,
                                        mv_data, other_beat));
            VECTORS_FREE: fail($sformatf("CTU %0d beat %0d is %h, expected %h in bits 95:64", monitor_ctu,
                                         monitor_position, mv_data, main_beat));
            default: fail($sformatf("CTU %0d beat %0d is %h, expected %h", monitor_ctu, monitor_position, mv_data,
                                    main_beat));
          endcase
          monitor_main_ok = monitor_check != ALTERNATIVE;
          monitor_alternative_ok = 1'b0;
        end
        if (monitor_position == monitor_last_cu) begin
          ctus_read = monitor_order + 1;
        end

        // rate of unrefined units within a CU, and of an unrefined unit's beats
        if (log_timing && monitor_position % 4 == 0) begin
          if (monitor_position > 0 && main_beat[76] && unit_unrefined && main_beat[75:70] == unit_cu) begin
            unit_spacing_min = int'(cycle - unit_first_cycle) < unit_spacing_min ? int'(cycle - unit_first_cycle)
                                                                                  : unit_spacing_min;
            unit_spacing_max = int'(cycle - unit_first_cycle) > unit_spacing_max ? int'(cycle - unit_first_cycle)
                                                                                  : unit_spacing_max;
          end
          unit_first_cycle = cycle;
          unit_unrefined = main_beat[76];
          unit_cu = main_beat[75:70];
        end else if (log_timing && main_beat[76] && int'(cycle - beat_last_cycle) > unrefined_gap_max) begin
          unrefined_gap_max = int'(cycle - beat_last_cycle);
        end
        beat_last_cycle = cycle;

        monitor_position++;
        if (monitor_position == ctu_beat_count(monitor_ctu)) begin
          ctus_checked++;
          if (!monitor_main_ok) begin
            ctus_alternative++;
          end
          monitor_ctu = -1;

          // The next window is taken at least six cycles before the CTU's last result beat, which
          // the port shows when nothing holds the results back.
          if (ready_percent == 100 && ready_burst == 0 && !(window_current >= 0 && window_beat > 0)) begin
            if (win_release_cycle < 0 || int'(cycle - win_release_cycle) < WINDOW_MARGIN) begin
              fail($sformatf("win_ready rose %0d cycles before the last result beat, at least %0d expected",
                             win_release_cycle < 0 ? 0 : int'(cycle - win_release_cycle), WINDOW_MARGIN));
            end else if (int'(cycle - win_release_cycle) < win_margin_min) begin
              win_margin_min = int'(cycle - win_release_cycle);
            end
          end
        end
      end
    end
  end

  task automatic flush_results();
    expect_queue.delete();
    expect_check.delete();
    expect_order.delete();
    monitor_ctu = -1;
    beats_expected = beats_received;
  endtask

  task automatic push_checked(int ctu, check_t check);
    window_queue.push_back(ctu);
    set_queue.push_back(ctu);
    expect_ctu(ctu, check);
  endtask

  task automatic expect_ctu(int ctu, check_t check);
    if (ctu_beat_count(ctu) > 0) begin
      expect_queue.push_back(ctu);
      expect_check.push_back(check);
      expect_order.push_back(ctus_pushed);
      beats_expected += ctu_beat_count(ctu);
    end
    ctus_pushed++;
  endtask

  task automatic push_ctu(int ctu, bit alternative);
    push_checked(ctu, alternative ? EITHER_TABLE : EXACT);
  endtask

  // Candidate port against the lists. A list waits from its closing set until the block has
  // read its last CU, which happens before that CU's first result beat, and a CTU's first beat
  // means every list before it was read. The count is therefore never below the lists that
  // really wait. Lists without a CU are only counted once a later CTU gives a beat.
  int lists_closed = 0;
  int list_sets = 0;
  bit cand_watch = 1'b0;

  function automatic int lists_waiting();
    return lists_closed - ctus_read;
  endfunction

  task automatic list_count_reset();
    lists_closed = 0;
    list_sets = 0;
    ctus_read = 0;
    ctus_pushed = 0;
    loads_base = loads_done;
    win_release_cycle = -1;
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n || core_hold) begin
      cand_watch = 1'b0;
    end else begin
      if (checks_on && cand_watch && !ignore_results && lists_waiting() < 2 && cand_ready !== 1'b1) begin
        fail($sformatf("cand_ready low with %0d lists closed and %0d read", lists_closed, ctus_read));
      end
      if (cand_ready === 1'b1) begin
        cand_watch = 1'b1;
      end
      if (cand_valid && cand_ready === 1'b1) begin
        list_sets++;
        if (cand_data[206] || list_sets == MAX_SETS) begin
          close_cycle[lists_closed % LOG_SIZE] = cycle;
          lists_closed++;
          list_sets = 0;
        end
      end
    end
  end

  // port protocol checks
  bit checks_on = 1'b0;
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  logic last_mv_valid = 1'b0;
  logic last_mv_ready = 1'b0;
  logic [95:0] last_mv_data = '0;
  logic last_win_valid = 1'b0;
  logic last_win_ready = 1'b0;
  logic [255:0] last_win_data = '0;
  logic last_cand_valid = 1'b0;
  logic last_cand_ready = 1'b0;
  logic [255:0] last_cand_data = '0;
  logic last_reg_ack = 1'b0;
  bit reg_abandon = 1'b0;
  int core_grace = RESET_GRACE_EDGES;
  int reg_grace = RESET_GRACE_EDGES;
  longint core_release_cycle = -1;
  int core_releases = 0;
  longint reg_release_cycle = 0;
  longint reg_fall_cycle = 0;

  always @(posedge rst_core_n) begin
    core_release_cycle = cycle;
  end

  always @(posedge rst_reg_n) begin
    reg_release_cycle = reg_cycle;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (checks_on) begin
      // a beat may still be taken at the first three edges after the fall
      if (core_reset_edges > core_grace
          && (cand_ready !== 1'b0 || win_ready !== 1'b0 || mv_valid !== 1'b0)) begin
        fail($sformatf("port open at edge %0d of core reset: cand_ready %b win_ready %b mv_valid %b",
                       core_reset_edges, cand_ready, win_ready, mv_valid));
      end
      if (rst_core_n && $isunknown({cand_ready, win_ready, mv_valid})) begin
        fail("unknown value on cand_ready, win_ready or mv_valid");
      end
      if (rst_core_n && core_reset_edges == 0 && last_mv_valid && !last_mv_ready) begin
        if (mv_valid !== 1'b1 || mv_data !== last_mv_data) begin
          fail($sformatf("result beat %h withdrawn or changed to %h before it was taken", last_mv_data,
                         mv_data));
        end
      end
      if (rst_core_n && !core_hold && last_win_valid && !last_win_ready
          && (!win_valid || win_data !== last_win_data)) begin
        fail("window beat withdrawn before it was taken");
      end
      if (rst_core_n && !core_hold && last_cand_valid && !last_cand_ready
          && (!cand_valid || cand_data !== last_cand_data)) begin
        fail("candidate set withdrawn before it was taken");
      end
    end
    if (rst_core_n && win_ready === 1'b1 && !last_win_ready) begin
      win_release_cycle = cycle;
    end
    if (checks_on && rst_core_n && core_release_cycle >= 0) begin
      if (cycle - core_release_cycle < RELEASE_EDGES && (cand_ready === 1'b1 || win_ready === 1'b1)) begin
        fail($sformatf("port ready %0d edges after core reset release", cycle - core_release_cycle));
      end else if (cycle - core_release_cycle == RELEASE_EDGES) begin
        if (cand_ready !== 1'b1 || win_ready !== 1'b1) begin
          fail($sformatf("cand_ready %b win_ready %b at edge %0d after core reset release", cand_ready, win_ready,
                         RELEASE_EDGES));
        end
        core_release_cycle = -1;
        core_releases++;
      end
    end
    last_mv_valid = mv_valid === 1'b1 && rst_core_n;
    last_mv_ready = mv_ready;
    last_mv_data = mv_data;
    last_win_valid = win_valid && rst_core_n;
    last_win_ready = win_ready === 1'b1;
    last_win_data = win_data;
    last_cand_valid = cand_valid && rst_core_n;
    last_cand_ready = cand_ready === 1'b1;
    last_cand_data = cand_data;
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_edges++;
    end else begin
      reg_reset_edges = 0;
    end
    if (checks_on) begin
      if (reg_reset_edges > reg_grace && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack high at edge %0d of register reset", reg_reset_edges));
      end
      if (rst_reg_n && $isunknown(reg_ack)) begin
        fail("unknown value on reg_ack");
      end
      if (reg_ack === 1'b1 && !reg_req && reg_reset_edges == 0 && !reg_abandon) begin
        fail("reg_ack without a request");
      end
      if (reg_ack === 1'b1 && last_reg_ack) begin
        fail("reg_ack high for more than one cycle");
      end
      if (reg_ack === 1'b0 && reg_rdata !== '0) begin
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      end
    end
    last_reg_ack = reg_ack === 1'b1;
  end

  // register host
  logic [15:0] shadow [8];
  longint ack_log [$];

  task automatic shadow_reset();
    for (int p = 0; p < 8; p++) begin
      shadow[p] = RESET_SCALE;
    end
  endtask

  function automatic logic [31:0] shadow_word(logic [3:0] address);
    return address < 8 ? {16'h0, shadow[address[2:0]]} : 32'h0;
  endfunction

  // Ports driven from tasks change shortly after the clock edge. Verilator runs a resumed task
  // before the design's clocked blocks, so a change at the edge itself would be seen one edge early.
  // An acknowledge sampled in the first edges of a register reset still counts, with its data.
  int ack_latency_min = 1 << 30;
  int ack_latency_max = 0;
  int last_latency = 0;
  longint last_request_cycle = 0;

  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked);
    int waited;
    longint request_cycle;
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    request_cycle = reg_cycle;
    acked = 1'b0;
    read_data = '0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        read_data = reg_rdata;
        ack_log.push_back(reg_cycle);
        break;
      end
      if (!rst_reg_n) begin
        break;
      end
      waited++;
      if (waited == REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for access to address %0d", address));
        break;
      end
    end
    #(DRIVE_NS);
    reg_req = 1'b0;

    last_request_cycle = request_cycle;
    if (acked) begin
      last_latency = int'(ack_log[ack_log.size() - 1] - request_cycle);
    end

    // latency away from register resets, which add the port's release and a repeated snapshot
    if (acked && rst_reg_n && reg_reset_edges == 0 && request_cycle > reg_release_cycle + 16) begin
      int latency;
      latency = int'(ack_log[ack_log.size() - 1] - request_cycle);
      ack_latency_min = latency < ack_latency_min ? latency : ack_latency_min;
      ack_latency_max = latency > ack_latency_max ? latency : ack_latency_max;
      if (latency < ACK_EDGES || latency > ACK_HELD_EDGES) begin
        fail($sformatf("reg_ack %0d edges after reg_req, %0d to %0d expected", latency, ACK_EDGES, ACK_HELD_EDGES));
      end
    end
    if (acked && write && read_data !== '0) begin
      fail($sformatf("reg_rdata %h in the reg_ack cycle of a write", read_data));
    end
    if (acked && write && address < 8) begin
      shadow[address[2:0]] = data[15:0];
    end
  endtask

  task automatic reg_write(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit acked;
    reg_access(1'b1, address, data, read_data, acked);
    if (!acked && rst_reg_n) begin
      fail($sformatf("write to address %0d not acknowledged", address));
    end
  endtask

  task automatic reg_check(input logic [3:0] address);
    logic [31:0] read_data;
    logic [31:0] expected;
    bit acked;
    expected = shadow_word(address);
    reg_access(1'b0, address, 32'h0, read_data, acked);
    if (acked && read_data !== expected) begin
      fail($sformatf("address %0d reads %h, expected %h", address, read_data, expected));
    end
    if (!acked && rst_reg_n) begin
      fail($sformatf("read of address %0d not acknowledged", address));
    end
  endtask

  task automatic write_table(int number);
    for (int p = 0; p < 8; p++) begin
      logic [15:0] value;
      value = number == 32'hFFFF ? RESET_SCALE : table_lines[number][16 * p +: 16];
      reg_write(4'(p), {16'hC35A ^ 16'(p), value});
    end
  endtask

  // random register traffic that leaves the table as it is
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;

  task automatic register_traffic();
    traffic_running = 1'b1;
    @(posedge clk_reg);
    while (!traffic_stop) begin
      logic [3:0] address;
      address = 4'(random_below(16));
      if (random_below(3) == 0) begin
        reg_write(address, {16'hFFFF, shadow_word(address)[15:0]});
      end else begin
        reg_check(address);
      end
    end
    traffic_running = 1'b0;
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (beats_received < beats_expected || window_queue.size() > 0 || window_current >= 0
           || set_queue.size() > 0 || set_current >= 0) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        fail($sformatf("results stopped at %0d of %0d, %0d loads done", beats_received, beats_expected,
                       loads_done));
        finish_run();
      end
    end
  endtask

  task automatic wait_loads(int count, int beats, int limit);
    int waited;
    waited = 0;
    while (loads_done < count && !(loads_done == count - 1 && window_beat >= beats && window_current >= 0)) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        fail("window load stalled");
        finish_run();
      end
    end
  endtask

  task automatic wait_results(int count, int limit);
    int waited;
    waited = 0;
    while (beats_received < count) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        fail("result beats stalled");
        finish_run();
      end
    end
  endtask

  // resets
  // A fall on a clock edge may be counted from the next edge, so the ports get one edge more.
  task automatic core_reset_begin(real delay_ns);
    core_grace = delay_ns == 0.0 ? RESET_GRACE_EDGES + 1 : RESET_GRACE_EDGES;
    #(delay_ns);
    rst_core_n = 1'b0;
    core_hold = 1'b1;
  endtask

  // Ends a core reset that began before the last edge; new work pushed by the caller at the
  // returned negedge is offered in the first cycle after release.
  task automatic core_reset_end(int edges);
    repeat (edges - 1) @(posedge clk_core);
    @(negedge clk_core);
    flush_results();
    list_count_reset();
    core_hold = 1'b0;
  endtask

  task automatic core_release();
    @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real delay_ns, int edges);
    reg_grace = delay_ns == 0.0 ? RESET_GRACE_EDGES + 1 : RESET_GRACE_EDGES;
    #(delay_ns);
    rst_reg_n = 1'b0;
    reg_fall_cycle = reg_cycle;
    repeat (edges) @(posedge clk_reg);
    #(DRIVE_NS);
    rst_reg_n = 1'b1;
    shadow_reset();
  endtask

  // generic run of the first CTUs of a case
  int current_table = -1;

  task automatic run_ctus(int count, int limit);
    for (int ctu = 0; ctu < count; ctu++) begin
      if (ctu_table(ctu) != current_table) begin
        wait_idle(limit);
        @(posedge clk_reg);
        write_table(ctu_table(ctu));
        current_table = ctu_table(ctu);
        @(posedge clk_core);
      end
      push_ctu(ctu, 1'b0);
    end
    wait_idle(limit);
    wait_cycles(200);
  endtask

  task automatic run_case(int limit);
    run_ctus(int'(meta_lines[0]), limit);
  endtask

  function automatic longint later_cycle(longint first, longint second);
    return first > second ? first : second;
  endfunction

  // Figures of a run without back-pressure. A CTU's first CU counts from the later of its 768th
  // window beat and its closing set, a later CU from the last beat of the CU before.
  task automatic report_figures(int first_load, int first_list);
    longint ctu_worst;
    longint cu_worst;
    int beat;
    ctu_worst = 0;
    cu_worst = 0;
    beat = 0;
    for (int ctu = 0; ctu < int'(meta_lines[0]); ctu++) begin
      longint previous_end;
      int count;
      count = ctu_beat_count(ctu);
      if (count == 0) begin
        continue;
      end
      previous_end = later_cycle(load_last_cycle[(first_load + ctu) % LOG_SIZE],
                                 close_cycle[(first_list + ctu) % LOG_SIZE]);
      for (int position = 0; position < count; position++) begin
        logic [95:0] expected;
        int cu_index;
        expected = beat_lines[ctu_beat_first(ctu, 1'b0) + position];
        cu_index = int'(expected[75:70]);
        if (position == count - 1
            || int'(beat_lines[ctu_beat_first(ctu, 1'b0) + position + 1][75:70]) != cu_index) begin
          logic [255:0] cu_set;
          cu_set = set_lines[ctu_set_first(ctu) + cu_index];
          if (cu_set[200:199] == 2'd0 && cu_set[202:201] == 2'd0
              && beat_cycle[beat + position] - previous_end > cu_worst) begin
            cu_worst = beat_cycle[beat + position] - previous_end;
          end
          previous_end = beat_cycle[beat + position];
        end
      end
      if (beat_cycle[beat + count - 1] - load_first_cycle[(first_load + ctu) % LOG_SIZE] > ctu_worst) begin
        ctu_worst = beat_cycle[beat + count - 1] - load_first_cycle[(first_load + ctu) % LOG_SIZE];
      end
      beat += count;
    end
    $display("FIGURE ctu_cycles %0d", ctu_worst);
    $display("FIGURE cu16_cycles %0d", cu_worst);
  endtask

  // tests
  task automatic test_workload();
    int first_load;
    int first_list;
    int first_cu;
    log_timing = 1'b1;
    first_load = loads_done;
    first_list = lists_closed;
    first_cu = int'(meta_lines[0]) - FIRST_CU_CTUS;
    run_ctus(first_cu, 40000);
    first_cu_scenarios(first_cu);
    report_figures(first_load, first_list);
  endtask

  // Result beats of a CTU's first 16x16 CU, counted from the later of its 768th window beat and
  // its closing set.
  task automatic first_cu_counts(string label, int load, int list, int beat);
    longint loaded;
    longint closed;
    longint later;
    string origin;
    loaded = load_last_cycle[load % LOG_SIZE];
    closed = close_cycle[list % LOG_SIZE];
    later = later_cycle(loaded, closed);
    if (closed > loaded) begin
      origin = "closing set";
    end else begin
      origin = "768th window beat";
    end
    $display("%s: first CU result beats %0d to %0d cycles after the %s", label, beat_cycle[beat] - later,
             beat_cycle[beat + 3] - later, origin);
  endtask

  // Sends a CTU whose list is closed a given number of cycles after its 768th window beat, and
  // waits for its results. The set is queued at a falling edge to be offered from the next rising
  // one. That edge is counted from the load's first beat, so the load must come without gaps.
  task automatic push_closed_after(int ctu, int delay);
    int load;
    int list;
    load = loads_done;
    list = lists_closed;
    window_queue.push_back(ctu);
    expect_ctu(ctu, EXACT);
    while (loads_done == load && !(window_current >= 0 && window_beat > 0)) begin
      @(negedge clk_core);
    end
    while (cycle < load_first_cycle[load % LOG_SIZE] + LOAD_BEATS + delay - 2) begin
      @(negedge clk_core);
    end
    set_queue.push_back(ctu);
    wait_idle(20000);
    if (close_cycle[list % LOG_SIZE] - load_last_cycle[load % LOG_SIZE] != delay) begin
      fail($sformatf("list closed %0d cycles after the 768th window beat, %0d planned",
                     close_cycle[list % LOG_SIZE] - load_last_cycle[load % LOG_SIZE], delay));
    end
  endtask

  // worst first 16x16 CU, on the last nine CTUs of the case
  task automatic first_cu_scenarios(int first);
    int delays [4] = '{2, 11, 20, 42};
    int load;
    int list;
    int beat;
    longint spacing_min;
    longint spacing_max;

    // list closed during the load
    load = loads_done;
    list = lists_closed;
    beat = beats_received;
    push_ctu(first, 1'b0);
    wait_idle(20000);
    first_cu_counts("set taken during the load", load, list, beat);

    // lists closed after their load
    foreach (delays[index]) begin
      load = loads_done;
      list = lists_closed;
      beat = beats_received;
      push_closed_after(first + 1 + index, delays[index]);
      first_cu_counts($sformatf("set closed %0d cycles after the load", delays[index]), load, list, beat);
    end

    // sixteen CUs
    load = loads_done;
    list = lists_closed;
    beat = beats_received;
    push_ctu(first + 5, 1'b0);
    wait_idle(40000);
    first_cu_counts("sixteen CUs", load, list, beat);
    spacing_min = 1 << 30;
    spacing_max = 0;
    for (int position = 7; position < ctu_beat_count(first + 5); position += 4) begin
      longint spacing;
      spacing = beat_cycle[beat + position] - beat_cycle[beat + position - 4];
      spacing_min = spacing < spacing_min ? spacing : spacing_min;
      spacing_max = spacing > spacing_max ? spacing : spacing_max;
    end
    $display("sixteen CUs: later CUs end %0d to %0d cycles after the CU before, CTU ends %0d cycles after its first window beat",
             spacing_min, spacing_max,
             beat_cycle[beat + ctu_beat_count(first + 5) - 1] - load_first_cycle[load % LOG_SIZE]);

    // sets without a CU ahead of the CU, the list taken during the load
    for (int ctu = first + 6; ctu < first + 8; ctu++) begin
      load = loads_done;
      list = lists_closed;
      beat = beats_received;
      push_ctu(ctu, 1'b0);
      wait_idle(20000);
      first_cu_counts($sformatf("%0d sets without a CU ahead", ctu_set_count(ctu) - 1), load, list, beat);
    end

    // the same behind an unrefined CU
    beat = beats_received;
    push_ctu(first + 8, 1'b0);
    wait_idle(20000);
    $display("unrefined CU and %0d sets without a CU ahead: searched CU result beats %0d to %0d cycles after the unrefined CU",
             ctu_set_count(first + 8) - 2, beat_cycle[beat + 4] - beat_cycle[beat + 3],
             beat_cycle[beat + 7] - beat_cycle[beat + 3]);
  endtask

  task automatic test_unusable();
    int loads;
    int unrefined;
    window_shuffle = 1'b1;
    log_timing = 1'b1;
    unrefined = int'(meta_lines[0]) - 1;
    run_ctus(unrefined, 40000);

    // An illegal load still ends at its 768th beat, and the next load is whole again. The load
    // before it has other samples, so the part it leaves out is stale.
    loads = loads_done;
    push_ctu(4, 1'b0);
    wait_loads(loads + 1, 1, 20000);
    window_corrupt = 1'b1;
    push_checked(2, VECTORS_FREE);
    push_ctu(2, 1'b0);
    wait_idle(40000);

    unrefined_closing(unrefined);
  endtask

  // first result beat of a one-set CTU whose unit is unrefined, by the cycle its set is taken
  task automatic unrefined_closing(int ctu);
    int delays [2] = '{1, 20};
    int load;
    int list;
    int beat;

    load = loads_done;
    list = lists_closed;
    beat = beats_received;
    push_ctu(ctu, 1'b0);
    wait_idle(20000);
    unrefined_counts("set closed during the load", load, list, beat);

    foreach (delays[index]) begin
      string label;
      load = loads_done;
      list = lists_closed;
      beat = beats_received;
      push_closed_after(ctu, delays[index]);
      if (delays[index] == 1) begin
        label = "set closed 1 cycle after the load";
      end else begin
        label = $sformatf("set closed %0d cycles after the load", delays[index]);
      end
      unrefined_counts(label, load, list, beat);
    end
  endtask

  task automatic unrefined_counts(string label, int load, int list, int beat);
    $display("unrefined first unit, %s: first result beat %0d cycles after the 768th window beat, %0d after the closing set",
             label, beat_cycle[beat] - load_last_cycle[load % LOG_SIZE], beat_cycle[beat] - close_cycle[list % LOG_SIZE]);
  endtask

  task automatic test_stalls();
    reserved_noise = 1'b1;
    window_gap_percent = 30;
    set_gap_percent = 60;
    window_shuffle = 1'b1;
    ready_percent = 45;
    ready_burst = 4;
    run_case(200000);
  endtask

  task automatic test_regs();
    int positions [6] = '{0, 100, 400, 767, LOAD_BEATS, LOAD_BEATS + 30};
    int earlier;
    int loads;
    int longest_gap;

    // reset values, reserved words, ignored bits
    @(posedge clk_reg);
    for (int address = 0; address < 16; address++) begin
      reg_check(4'(address));
    end
    reg_write(4'd3, 32'hA5A5_1234);
    reg_check(4'd3);
    reg_write(4'd12, 32'hFFFF_FFFF);
    reg_write(4'd8, 32'h0000_FE00);
    reg_write(4'd15, 32'h1234_5678);
    for (int address = 0; address < 16; address++) begin
      reg_check(4'(address));
    end

    // table written before the load
    write_table(ctu_table(0));
    for (int address = 0; address < 16; address++) begin
      reg_check(4'(address));
    end
    @(posedge clk_core);
    push_ctu(0, 1'b0);
    wait_idle(20000);

    // one write raced against each load
    for (int step = 0; step < 6; step++) begin
      int ctu;
      ctu = 1 + step;
      loads = loads_done;
      @(posedge clk_core);
      push_ctu(ctu, 1'b1);
      if (positions[step] < LOAD_BEATS) begin
        wait_loads(loads + 1, positions[step], 20000);
      end else begin
        wait_loads(loads + 1, LOAD_BEATS, 20000);
        wait_cycles(positions[step] - LOAD_BEATS);
      end
      @(posedge clk_reg);
      reg_write(write_lines[step][35:32], {16'h5A5A, write_lines[step][15:0]});
      wait_idle(20000);
    end
    $display("raced writes: %0d of 6 CTUs took the new table", ctus_alternative);

    // write after the first result, next CTU queued behind
    earlier = beats_received;
    @(posedge clk_core);
    push_ctu(7, 1'b0);
    push_ctu(8, 1'b0);
    wait_results(earlier + 1, 20000);
    @(posedge clk_reg);
    reg_write(write_lines[6][35:32], {16'h0000, write_lines[6][15:0]});
    wait_idle(40000);

    // reads during a load
    loads = loads_done;
    @(posedge clk_core);
    push_ctu(9, 1'b0);
    @(posedge clk_reg);
    ack_log.delete();
    while (loads_done == loads) begin
      reg_check(4'(random_below(16)));
    end
    longest_gap = 0;
    for (int i = 1; i < ack_log.size(); i++) begin
      if (int'(ack_log[i] - ack_log[i - 1]) > longest_gap) begin
        longest_gap = int'(ack_log[i] - ack_log[i - 1]);
      end
    end
    $display("reads during a load: %0d acknowledged, longest spacing %0d clk_reg cycles", ack_log.size(),
             longest_gap);
    wait_idle(20000);
    for (int address = 0; address < 16; address++) begin
      reg_check(4'(address));
    end

    // write stream across a load
    stream_across_load(10, 7);

    @(posedge clk_reg);
    write_table(ctu_table(0));
    snapshot_timing(0);
    request_changes();
  endtask

  // Reads at the clk_reg edges around the start of the snapshot hold, for each clk_core edge
  // of a clk_reg cycle on which a load can start. The read answered first after the hold gives its
  // length.
  task automatic snapshot_timing(int ctu);
    int hold_first_min;
    int hold_first_max;
    int hold_min;
    int hold_max;
    int longest;

    hold_first_min = 1000;
    hold_first_max = 0;
    hold_min = 1000;
    hold_max = 0;
    longest = 0;
    for (int phase = 0; phase < 4; phase++) begin
      int hold_first;
      int hold_edges;
      hold_first = 1000;
      hold_edges = 0;
      for (int offset = 0; offset < 4; offset++) begin
        int loads;
        int answer_edge;
        longint start;
        @(posedge clk_core);
        while (cycle % 4 != phase) begin
          @(posedge clk_core);
        end
        loads = loads_done;
        push_ctu(ctu, 1'b0);
        wait_loads(loads + 1, 1, 20000);
        start = load_first_reg_cycle[loads % LOG_SIZE];
        while (reg_cycle < start + longint'(offset)) begin
          @(posedge clk_reg);
          #(DRIVE_NS);
        end
        reg_check(4'(offset));
        answer_edge = int'(last_request_cycle - start) + ACK_EDGES;
        if (last_latency > ACK_EDGES && answer_edge < hold_first) begin
          hold_first = answer_edge;
        end
        hold_edges = last_latency - ACK_EDGES > hold_edges ? last_latency - ACK_EDGES : hold_edges;
        longest = last_latency > longest ? last_latency : longest;
        wait_idle(20000);
      end
      hold_first_min = hold_first < hold_first_min ? hold_first : hold_first_min;
      hold_first_max = hold_first > hold_first_max ? hold_first : hold_first_max;
      hold_min = hold_edges < hold_min ? hold_edges : hold_min;
      hold_max = hold_edges > hold_max ? hold_edges : hold_max;
    end
    $display("snapshot hold from clk_reg edge %0d to %0d after the first beat, %0d to %0d edges long, reg_ack at most %0d edges after reg_req",
             hold_first_min, hold_first_max, hold_min, hold_max, longest);
    if (hold_first_min < HOLD_FIRST_EDGE || hold_first_max > HOLD_FIRST_EDGE + 1 || hold_min != HOLD_EDGES
        || hold_max != HOLD_EDGES || longest != ACK_HELD_EDGES) begin
      fail("snapshot hold outside its stated edges");
    end
  endtask

  // The block performs the access it sampled at the edge before reg_ack.
  task automatic request_changes();
    int acks;

    // dropped after the edge that samples it, answered at the next
    @(posedge clk_reg);
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 4'd2;
    reg_wdata = 32'h0000_1357;
    @(posedge clk_reg);
    #(DRIVE_NS);
    reg_req = 1'b0;
    reg_abandon = 1'b1;
    acks = 0;
    repeat (3) begin
      @(posedge clk_reg);
      acks += reg_ack === 1'b1;
    end
    reg_abandon = 1'b0;
    if (acks != 1) begin
      fail($sformatf("request dropped after one edge got %0d acknowledges, 1 expected", acks));
    end
    shadow[2] = 16'h1357;
    reg_check(4'd2);

    // changed after the edge that samples it, performed as sampled
    @(posedge clk_reg);
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 4'd4;
    reg_wdata = 32'h0000_2468;
    @(posedge clk_reg);
    #(DRIVE_NS);
    reg_addr = 4'd6;
    reg_wdata = 32'h0000_0BAD;
    @(posedge clk_reg);
    @(posedge clk_reg);
    if (reg_ack !== 1'b1) begin
      fail("changed request not answered at the second edge");
    end
    #(DRIVE_NS);
    reg_req = 1'b0;
    shadow[4] = 16'h2468;
    reg_check(4'd4);
    reg_check(4'd6);

    // never sampled, never answered
    @(posedge clk_reg);
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 4'd6;
    reg_wdata = 32'h0000_0FAC;
    #(1.0);
    reg_req = 1'b0;
    acks = 0;
    repeat (4) begin
      @(posedge clk_reg);
      acks += reg_ack === 1'b1;
    end
    if (acks != 0) begin
      fail("request shorter than a cycle acknowledged");
    end
    reg_check(4'd6);
  endtask

  // Writes alternate between write_lines[first] and [first + 1] from before the load until it
  // is complete. The snapshot must hold back one acknowledge, and the CTU must use the value of
  // the last write acknowledged before that.
  bit stream_stop = 1'b0;
  bit stream_running = 1'b0;

  task automatic stream_across_load(int ctu, int first);
    int loads;
    int alternatives;
    int shortest;
    int held;
    bit expect_second;
    logic [39:0] line;

    loads = loads_done;
    alternatives = ctus_alternative;
    stream_stop = 1'b0;
    stream_running = 1'b1;
    @(posedge clk_reg);
    ack_log.delete();
    fork
      begin
        for (int i = 0; !stream_stop; i++) begin
          logic [39:0] write;
          write = write_lines[first + i % 2];
          reg_write(write[35:32], {16'h0, write[15:0]});
        end
        stream_running = 1'b0;
      end
    join_none
    while (ack_log.size() < 2) begin
      @(posedge clk_reg);
    end
    @(posedge clk_core);
    push_ctu(ctu, 1'b1);
    wait_loads(loads + 1, LOAD_BEATS, 20000);
    wait_cycles(40);
    stream_stop = 1'b1;
    wait (!stream_running);
    wait_idle(20000);

    // find the held acknowledge
    shortest = 1000;
    for (int i = 1; i < ack_log.size(); i++) begin
      if (int'(ack_log[i] - ack_log[i - 1]) < shortest) begin
        shortest = int'(ack_log[i] - ack_log[i - 1]);
      end
    end
    held = -1;
    for (int i = 1; i < ack_log.size() && held < 0; i++) begin
      if (int'(ack_log[i] - ack_log[i - 1]) > shortest) begin
        held = i;
      end
    end
    if (held < 0) begin
      fail($sformatf("%0d writes streamed across a load, none held back by the snapshot", ack_log.size()));
      return;
    end
    expect_second = (held - 1) % 2 == 1;
    line = write_lines[first + (held - 1) % 2];
    $display("write stream: %0d writes, write %0d held for %0d clk_reg cycles, CTU on %h", ack_log.size(), held,
             int'(ack_log[held] - ack_log[held - 1]), line[15:0]);
    if ((ctus_alternative != alternatives) != expect_second) begin
      fail($sformatf("CTU %0d did not use SCALE[%0d] = %h, the last write acknowledged before the snapshot",
                     ctu, int'(line[35:32]), line[15:0]));
    end
  endtask

  task automatic test_reset_core();
    int offsets [4] = '{8, 4, 4, 2};
    int iteration;

    @(posedge clk_reg);
    write_table(ctu_table(0));
    iteration = 0;
    for (int anchor = 0; anchor < 4; anchor++) begin
      for (int offset = 0; offset < offsets[anchor]; offset++) begin
        int loads;
        int earlier;
        real phase;
        loads = loads_done;
        earlier = beats_received;
        phase = iteration % 6 == 5 ? 0.0 : core_period_ns * (0.15 + 0.3 * real'(iteration % 3));
        traffic_stop = 1'b0;
        fork
          register_traffic();
        join_none
        @(posedge clk_core);
        push_ctu(0, 1'b0);
        push_ctu(1, 1'b0);
        case (anchor)
          0: wait_cycles(1 + offset);
          1: wait_loads(loads + 1, LOAD_BEATS - 2 + offset, 20000);
          2: wait_results(earlier + 1 + offset, 20000);
          default: wait_loads(loads + 2, offset, 20000);
        endcase
        core_reset_begin(phase);
        traffic_stop = 1'b1;
        core_reset_end(16);
        push_ctu(2, 1'b0);
        core_release();
        wait (!traffic_running);
        reg_check(4'(iteration % 16));
        wait_idle(20000);
        iteration++;
      end
    end
    $display("core reset sweep: %0d resets", iteration);
  endtask

  task automatic test_reset_reg();
    int baseline;
    int gap_start;
    int gap_end;
    int load_end;
    int positions [$];
    int old_count;
    int loads;
    int release_latency;
    int count;
    longint start;

    // spacing of back-to-back reads while idle
    @(posedge clk_reg);
    ack_log.delete();
    for (int i = 0; i < 12; i++) begin
      reg_check(4'(i));
    end
    baseline = 1000;
    for (int i = 1; i < ack_log.size(); i++) begin
      if (int'(ack_log[i] - ack_log[i - 1]) < baseline) begin
        baseline = int'(ack_log[i] - ack_log[i - 1]);
      end
    end
    $display("back-to-back reads while idle: reg_ack every %0d clk_reg cycles", baseline);

    // find the snapshot hold from delayed acknowledgements during a load
    write_table(ctu_table(0));
    @(posedge clk_core);
    loads = loads_done;
    push_ctu(0, 1'b0);
    @(posedge clk_reg);
    ack_log.delete();
    while (loads_done == loads || beats_received < beats_expected) begin
      reg_check(4'(random_below(16)));
    end
    wait_idle(20000);
    start = load_first_reg_cycle[loads % LOG_SIZE];
    load_end = int'(load_last_reg_cycle[loads % LOG_SIZE] - start);
    gap_start = -1;
    gap_end = -1;
    for (int i = 1; i < ack_log.size(); i++) begin
      if (int'(ack_log[i] - ack_log[i - 1]) > baseline && gap_start < 0
          && ack_log[i - 1] <= start + 64'(load_end + 8)) begin
        gap_start = int'(ack_log[i - 1] - start);
        gap_end = int'(ack_log[i] - start);
      end
    end
    if (gap_start >= 0) begin
      $display("snapshot hold seen between clk_reg cycles %0d and %0d of the load", gap_start, gap_end);
      for (int position = gap_start < 6 ? 0 : gap_start - 6; position <= gap_end + 2; position++) begin
        positions.push_back(position);
      end
    end else begin
      $display("no snapshot hold seen during the load, sweeping its start and end");
      for (int position = 0; position <= 12; position++) begin
        positions.push_back(position);
      end
      for (int position = load_end - 6; position <= load_end + 8; position++) begin
        positions.push_back(position);
      end
    end

    // register reset swept over the handshake
    old_count = 0;
    release_latency = 0;
    foreach (positions[index]) begin
      int alternatives;
      alternatives = ctus_alternative;
      @(posedge clk_reg);
      write_table(ctu_table(0));
      @(posedge clk_reg);
      @(posedge clk_core);
      loads = loads_done;
      push_ctu(0, 1'b1);
      wait_loads(loads + 1, 1, 20000);
      start = load_first_reg_cycle[loads % LOG_SIZE];
      while (reg_cycle < start + longint'(positions[index])) begin
        @(posedge clk_reg);
      end
      // every fourth fall on the clock edge, and a write at once after release that must miss the CTU
      reg_reset_pulse(index % 4 == 3 ? 0.0 : 1.1, 4);
      reg_write(4'd3, 32'h0000_FE80);
      release_latency = last_latency > release_latency ? last_latency : release_latency;
      reg_check(4'(index % 8));
      wait_idle(20000);
      if (ctus_alternative == alternatives) begin
        old_count++;
      end
    end
    $display("register reset sweep: %0d resets, %0d CTUs on the old table, %0d on the reset table",
             positions.size(), old_count, positions.size() - old_count);
    $display("write at release answered at most %0d edges after it", release_latency);

    // an access cut by the reset may still be acknowledged, but has no effect
    @(posedge clk_reg);
    write_table(ctu_table(0));
    @(posedge clk_reg);
    fork
      begin
        logic [31:0] read_data;
        bit acked;
        reg_access(1'b1, 4'd5, 32'h0000_1234, read_data, acked);
      end
      reg_reset_pulse(0.4, 4);
    join
    for (int address = 0; address < 16; address++) begin
      reg_check(4'(address));
    end

    // A write is requested through a register reset and dropped a growing number of edges after
    // release. It may be answered until one edge after the drop, and takes effect only if it is.
    for (int hold = 0; hold < 10; hold++) begin
      logic [15:0] value;
      bit acked;
      value = 16'h1234 + 16'(hold);
      @(posedge clk_reg);
      #(DRIVE_NS);
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = 4'd6;
      reg_wdata = {16'h0, value};
      #(0.4);
      rst_reg_n = 1'b0;
      repeat (8) @(posedge clk_reg);
      #(DRIVE_NS);
      rst_reg_n = 1'b1;
      shadow_reset();
      acked = 1'b0;
      reg_abandon = 1'b1;
      for (int edge_count = 0; edge_count < hold + 3; edge_count++) begin
        @(posedge clk_reg);
        if (reg_ack === 1'b1) begin
          acked = 1'b1;
        end
        if (edge_count == hold) begin
          #(DRIVE_NS);
          reg_req = 1'b0;
        end
      end
      #(DRIVE_NS);
      reg_abandon = 1'b0;
      if (acked) begin
        shadow[6] = value;
      end
      reg_check(4'd6);
    end
    for (int address = 0; address < 16; address++) begin
      reg_check(4'(address));
    end

    release_answer();
    held_through_ctu(0, ALTERNATIVE, 0, count);
    $display("CTU held by the register reset: first result %0d clk_core cycles after the last clk_core edge before release",
             count);
    held_phases(1, "first unit unrefined");
    held_phases(2, "first CU searched in full");
    reads_cut();
  endtask

  // a request waiting at the release of a register reset
  task automatic release_answer();
    @(posedge clk_reg);
    reg_reset_pulse(0.3, 4);
    reg_check(4'd1);
    $display("request at register reset release answered at edge %0d", last_latency);
    if (last_latency != REG_RELEASE_EDGES) begin
      fail($sformatf("request at register reset release answered at edge %0d, %0d expected", last_latency,
                     REG_RELEASE_EDGES));
    end
  endtask

  // A CTU sent while the register domain is in reset waits for its snapshot, and then takes the
  // reset table. The release comes shift clk_core cycles after a clk_reg edge, and the count runs
  // from the last clk_core edge before it to the edge that takes the first result beat.
  task automatic held_through_ctu(int ctu, check_t check, int shift, output int count);
    int loads;
    int earlier;
    longint released;

    @(posedge clk_reg);
    write_table(ctu_table(0));
    @(posedge clk_reg);
    #(1.1);
    rst_reg_n = 1'b0;
    loads = loads_done;
    earlier = beats_received;
    @(posedge clk_core);
    push_checked(ctu, check);
    wait_loads(loads + 1, LOAD_BEATS, 20000);
    wait_cycles(2000);
    if (beats_received != earlier) begin
      fail($sformatf("%0d result beats while the register domain was in reset", beats_received - earlier));
    end
    @(posedge clk_reg);
    #(DRIVE_NS + core_period_ns * real'(shift));
    rst_reg_n = 1'b1;
    shadow_reset();
    released = cycle;
    wait_results(earlier + 1, 20000);
    count = int'(cycle - released);
    wait_idle(20000);
  endtask

  // a held CTU released in each clk_core cycle of a clk_reg cycle
  task automatic held_phases(int ctu, string label);
    int count;
    int shortest;
    int longest;
    int shift;
    shortest = 1 << 30;
    longest = 0;
    for (shift = 0; DRIVE_NS + core_period_ns * real'(shift) < 2.0 * REG_HALF_NS; shift++) begin
      held_through_ctu(ctu, EXACT, shift, count);
      shortest = count < shortest ? count : shortest;
      longest = count > longest ? count : longest;
    end
    $display("CTU held by the register reset, %s: first result %0d to %0d clk_core cycles after the last clk_core edge before release, released at %0d points of a clk_reg cycle",
             label, shortest, longest, shift);
  endtask

  // Back-to-back reads cut by a register reset falling at every quarter clk_reg cycle. A read
  // answered at the first or second edge of the reset returns the table, later ones are not
  // answered.
  int cut_acks [3];

  task automatic reads_cut();
    cut_acks = '{0, 0, 0};
    for (int step = 0; step < 12; step++) begin
      @(posedge clk_reg);
      write_table(ctu_table(0));
      @(posedge clk_reg);
      fork
        repeat (3) begin
          reg_check(4'(step % 8));
          if (!rst_reg_n && ack_log.size() > 0 && ack_log[ack_log.size() - 1] > reg_fall_cycle) begin
            cut_acks[ack_log[ack_log.size() - 1] - reg_fall_cycle > 2 ? 0 : ack_log[ack_log.size() - 1] - reg_fall_cycle]++;
          end
        end
        reg_reset_pulse(0.3 + 1.25 * real'(step), 4);
      join
    end
    $display("reads cut by a register reset: %0d answered at its first edge, %0d at its second", cut_acks[1],
             cut_acks[2]);
    if (cut_acks[0] != 0 || cut_acks[1] == 0 || cut_acks[2] == 0) begin
      fail("reads cut by a register reset not answered at edges 1 and 2 alone");
    end
  endtask

  task automatic test_reset_both();
    for (int variant = 0; variant < 5; variant++) begin
      int pre_cycles;
      ignore_results = 1'b1;
      window_gap_percent = random_below(40);
      set_gap_percent = random_below(40);
      ready_percent = 30 + random_below(70);
      traffic_stop = 1'b0;
      fork
        begin
          traffic_running = 1'b1;
          @(posedge clk_reg);
          while (!traffic_stop) begin
            reg_write(4'(random_below(16)), random_next());
          end
          traffic_running = 1'b0;
        end
      join_none
      @(posedge clk_core);
      for (int ctu = 0; ctu < 3; ctu++) begin
        push_ctu(random_below(2), 1'b0);
      end
      pre_cycles = 100 + random_below(2500);
      wait_cycles(pre_cycles);
      traffic_stop = 1'b1;
      fork
        begin
          case (variant)
            1: #(0.3);
            2: #(7.0);
            default: ;
          endcase
          core_reset_begin(0.2);
          core_reset_end(variant == 3 ? 40 : 16);
          core_release();
        end
        begin
          case (variant)
            1: #(7.0);
            3: #(9.0);
            default: ;
          endcase
          reg_reset_pulse(0.2, variant == 4 ? 14 : 4);
        end
      join
      wait (!traffic_running);
      ignore_results = 1'b0;
      flush_results();
      window_gap_percent = 0;
      set_gap_percent = 0;
      ready_percent = 100;
      shadow_reset();
      @(posedge clk_reg);
      for (int address = 0; address < 16; address++) begin
        reg_check(4'(address));
      end
      @(posedge clk_core);
      push_ctu(2, 1'b0);
      wait_idle(20000);
      @(posedge clk_reg);
      write_table(ctu_table(3));
      @(posedge clk_core);
      push_ctu(3, 1'b0);
      wait_idle(20000);
      $display("reset variant %0d after %0d cycles of traffic done", variant, pre_cycles);
    end
  endtask

  // watchdog
  initial begin
    #(1_000_000.0);
    fail("watchdog expired");
    finish_run();
  end

  // main sequence
  string case_files [7] = '{"meta.hex", "win.hex", "cand.hex", "exp.hex", "ctu.hex", "scale.hex", "writes.hex"};

  initial begin
    string folder;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_F491 ^ seed;
    end
    folder = {"tests/cases/", test_name, "/"};
    foreach (case_files[index]) begin
      int handle;
      handle = $fopen({folder, case_files[index]}, "r");
      if (handle == 0) begin
        fail({"missing case file ", folder, case_files[index]});
        finish_run();
      end
      $fclose(handle);
    end
    meta_lines[0] = 'x;
    $readmemh({folder, "meta.hex"}, meta_lines);
    $readmemh({folder, "win.hex"}, window_lines);
    $readmemh({folder, "cand.hex"}, set_lines);
    $readmemh({folder, "exp.hex"}, beat_lines);
    $readmemh({folder, "ctu.hex"}, ctu_lines);
    $readmemh({folder, "scale.hex"}, table_lines);
    $readmemh({folder, "writes.hex"}, write_lines);
    if ($isunknown(meta_lines[0]) || meta_lines[0] == 0) begin
      fail({"no case data in ", folder});
      finish_run();
    end
    shadow_reset();

    // power-on reset of both domains
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (20) @(posedge clk_core);
    @(posedge clk_reg);
    #(DRIVE_NS);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    core_hold = 1'b0;
    @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    checks_on = 1'b1;

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "unusable": test_unusable();
      "mixed", "scale", "phases", "ranking", "flat": begin
        window_shuffle = test_name == "phases";
        reserved_noise = test_name == "phases";
        log_timing = 1'b1;
        run_case(40000);
      end
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(50);
    if (beats_received != beats_expected || expect_queue.size() != 0) begin
      fail($sformatf("%0d result beats received, %0d expected", beats_received, beats_expected));
    end
    $display("%0d CTUs checked in %0d cycles", ctus_checked, cycle);
    if (first_result_max > 0) begin
      $display("first result beat %0d to %0d cycles after the later of closing set and 768th window beat",
               first_result_min, first_result_max);
    end
    if (unit_spacing_max > 0) begin
      $display("unrefined units of one CU %0d to %0d cycles apart, their beats at most %0d apart", unit_spacing_min,
               unit_spacing_max, unrefined_gap_max);
    end
    if (win_margin_min < (1 << 30)) begin
      $display("win_ready at least %0d cycles before a CTU's last result beat", win_margin_min);
    end
    if (ack_latency_max > 0) begin
      $display("reg_ack %0d to %0d edges after reg_req", ack_latency_min, ack_latency_max);
    end
    $display("%0d core reset releases, ports ready at edge %0d", core_releases, RELEASE_EDGES);
    finish_run();
  end

endmodule

// Order of the subblock passes inside search_ctrl. The four first
// passes of a unit follow each other without a gap, each decision hidden behind the later passes,
// so a subblock that still waits for its first pass is marked, is launched the first cycle the
// fetch is free, and keeps the unit's reads open. The flag that marks it has no effect at the ports
// while this order holds, so only this check sees it.
module subblock_order_check (
  input logic clk,
  input logic rst,
  input logic [1:0] phase,
  input logic [3:0][2:0] sub_state,
  input logic first_any,
  input logic fetch_free,
  input logic launch,
  input logic [4:0] launch_pass,
  input logic reads_done
);

  localparam logic [1:0] PHASE_SUB = 2'd3;
  localparam logic [2:0] SUB_FIRST = 3'd0;
  localparam logic [1:0] KIND_SUB = 2'd2;

  always @(posedge clk) begin
    if (!rst && phase == PHASE_SUB) begin
      bit waiting;
      logic [1:0] next;
      waiting = 1'b0;
      next = '0;
      for (int k = 3; k >= 0; k--) begin
        if (sub_state[k] == SUB_FIRST) begin
          waiting = 1'b1;
          next = 2'(k);
        end
      end
      if (waiting) begin
        assert (first_any && !reads_done)
        else $error("BENCH FAIL subblock %0d waits for its first pass unmarked (first_any %b, reads_done %b)", next,
                    first_any, reads_done);
        assert (!fetch_free || (launch && launch_pass == {KIND_SUB, 1'b0, next}))
        else $error("BENCH FAIL fetch free but first pass of subblock %0d not launched", next);
      end
    end
  end

endmodule

// Sign-off keeps the bench at the ports, and its netlist and mutant runs have no search_ctrl
// inside dut, so the check is bound only in a run on the RTL with DMVD_WHITEBOX defined.
`ifdef DMVD_WHITEBOX
bind search_ctrl subblock_order_check subblock_order (
  .clk(clk),
  .rst(rst),
  .phase(phase),
  .sub_state(sub_state),
  .first_any(first_any),
  .fetch_free(fetch_free),
  .launch(launch),
  .launch_pass(launch_pass),
  .reads_done(reads_done)
);
`endif
