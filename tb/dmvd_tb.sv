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
        if (window_shuffle) begin
          for (int i = LOAD_BEATS - 1; i > 0; i--) begin
            int j;
            int swap;
            j = random_below(i + 1);
            swap = window_order[i];
            window_order[i] = window_order[j];
            window_order[j] = swap;
          end
        end
      end
      if (!win_valid || taken) begin
        if (window_current >= 0 && random_below(100) >= window_gap_percent) begin
          win_valid <= 1'b1;
          win_data <= window_lines[ctu_window(window_current) * LOAD_BEATS + window_order[window_beat]];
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
          cand_valid <= 1'b1;
          cand_data <= set_lines[ctu_set_first(set_current) + set_index];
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
  int expect_queue [$];
  bit expect_alternative [$];
  int expect_order [$];
  int monitor_ctu = -1;
  int monitor_order = 0;
  int monitor_position = 0;
  bit monitor_main_ok = 1'b0;
  bit monitor_alternative_ok = 1'b0;
  bit monitor_alternative_allowed = 1'b0;
  bit ignore_results = 1'b0;
  int beats_expected = 0;
  int beats_received = 0;
  int ctus_pushed = 0;
  int ctus_searched = 0;
  int ctus_checked = 0;
  int ctus_alternative = 0;
  longint beat_cycle [LOG_SIZE];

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
          monitor_alternative_allowed = expect_alternative.pop_front();
          monitor_order = expect_order.pop_front();
          monitor_position = 0;
          monitor_main_ok = 1'b1;
          monitor_alternative_ok = monitor_alternative_allowed;
        end
      end
      if (monitor_ctu >= 0) begin
        logic [95:0] main_beat;
        logic [95:0] other_beat;
        main_beat = beat_lines[ctu_beat_first(monitor_ctu, 1'b0) + monitor_position];
        other_beat = beat_lines[ctu_beat_first(monitor_ctu, 1'b1) + monitor_position];
        if (mv_data !== main_beat) begin
          monitor_main_ok = 1'b0;
        end
        if (mv_data !== other_beat) begin
          monitor_alternative_ok = 1'b0;
        end
        if (!monitor_main_ok && !monitor_alternative_ok) begin
          if (monitor_alternative_allowed) begin
            fail($sformatf("CTU %0d beat %0d is %h, expected %h or %h with the whole CTU on one table",
                           monitor_ctu, monitor_position, mv_data, main_beat, other_beat));
          end else begin
            fail($sformatf("CTU %0d beat %0d is %h, expected %h", monitor_ctu, monitor_position, mv_data,
                           main_beat));
          end
          monitor_main_ok = 1'b1;
          monitor_alternative_ok = 1'b0;
        end
        monitor_position++;
        if (monitor_position == ctu_beat_count(monitor_ctu)) begin
          ctus_checked++;
          if (!monitor_main_ok) begin
            ctus_alternative++;
          end
          ctus_searched = monitor_order + 1;
          monitor_ctu = -1;
        end
      end
    end
  end

  task automatic flush_results();
    expect_queue.delete();
    expect_alternative.delete();
    expect_order.delete();
    monitor_ctu = -1;
    beats_expected = beats_received;
  endtask

  task automatic push_ctu(int ctu, bit alternative);
    window_queue.push_back(ctu);
    set_queue.push_back(ctu);
    if (ctu_beat_count(ctu) > 0) begin
      expect_queue.push_back(ctu);
      expect_alternative.push_back(alternative);
      expect_order.push_back(ctus_pushed);
      beats_expected += ctu_beat_count(ctu);
    end
    ctus_pushed++;
  endtask

  // Candidate port against the lists. A CTU whose last beat has left was searched, and so
  // were all CTUs before it, so lists_open is never below the number of unsearched lists.
  // CTUs without beats are only counted once a later CTU completes.
  int lists_closed = 0;
  bit cand_watch = 1'b0;

  function automatic int lists_open();
    return lists_closed - ctus_searched;
  endfunction

  task automatic list_count_reset();
    lists_closed = 0;
    ctus_searched = 0;
    ctus_pushed = 0;
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n || core_hold) begin
      cand_watch = 1'b0;
    end else begin
      if (checks_on && cand_watch && !ignore_results && lists_open() < 2 && cand_ready !== 1'b1) begin
        fail($sformatf("cand_ready low with %0d lists closed and %0d CTUs searched", lists_closed, ctus_searched));
      end
      if (cand_ready === 1'b1) begin
        cand_watch = 1'b1;
      end
      if (cand_valid && cand_ready === 1'b1 && cand_data[206]) begin
        lists_closed++;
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

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (checks_on) begin
      // a beat may still be taken at the first three edges after the fall
      if (core_reset_edges > RESET_GRACE_EDGES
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
      if (reg_reset_edges > RESET_GRACE_EDGES && reg_ack !== 1'b0) begin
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
  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked);
    int waited;
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    acked = 1'b0;
    read_data = '0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        break;
      end
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        read_data = reg_rdata;
        ack_log.push_back(reg_cycle);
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
  task automatic core_reset_begin(real delay_ns);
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
    #(delay_ns);
    rst_reg_n = 1'b0;
    repeat (edges) @(posedge clk_reg);
    #(DRIVE_NS);
    rst_reg_n = 1'b1;
    shadow_reset();
  endtask

  // generic run of all CTUs of a case
  int current_table = -1;

  task automatic run_case(int limit);
    int count;
    count = int'(meta_lines[0]);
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

  // figures of the workload
  task automatic report_figures(int first_load);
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
      previous_end = load_last_cycle[first_load + ctu];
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
      if (beat_cycle[beat + count - 1] - load_first_cycle[first_load + ctu] > ctu_worst) begin
        ctu_worst = beat_cycle[beat + count - 1] - load_first_cycle[first_load + ctu];
      end
      beat += count;
    end
    $display("FIGURE ctu_cycles %0d", ctu_worst);
    $display("FIGURE cu16_cycles %0d", cu_worst);
  endtask

  // tests
  task automatic test_workload();
    int first_load;
    first_load = loads_done;
    run_case(40000);
    report_figures(first_load);
  endtask

  task automatic test_stalls();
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
        phase = core_period_ns * (0.15 + 0.3 * real'(iteration % 3));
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
      reg_reset_pulse(1.1, 4);
      reg_check(4'(index % 8));
      wait_idle(20000);
      if (ctus_alternative == alternatives) begin
        old_count++;
      end
    end
    $display("register reset sweep: %0d resets, %0d CTUs on the old table, %0d on the reset table",
             positions.size(), old_count, positions.size() - old_count);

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
      "mixed", "scale", "phases", "ranking", "flat", "unusable": begin
        window_shuffle = test_name == "phases" || test_name == "unusable";
        run_case(40000);
      end
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(50);
    if (beats_received != beats_expected || expect_queue.size() != 0) begin
      fail($sformatf("%0d result beats received, %0d expected", beats_received, beats_expected));
    end
    $display("%0d CTUs checked in %0d cycles", ctus_checked, cycle);
    finish_run();
  end

endmodule
