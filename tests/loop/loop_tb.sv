// Decision-loop testbench of search_core: twelve bank models, jobs and expected reads and
// results from loop_cases.py, a result queue model behind res_room

module loop_tb;
  import dmvd_pkg::*;

  localparam int MAX_CASES = 16;
  localparam int MAX_JOBS = 256;
  localparam int MAX_PASSES = 2048;
  localparam int MAX_RESULTS = 1024;
  localparam int QUEUE = 16;

  // case script
  string case_name [MAX_CASES];
  string case_mem [MAX_CASES];
  string case_note [MAX_CASES];
  int case_jobs [MAX_CASES];
  int case_passes [MAX_CASES];
  int case_results [MAX_CASES];
  int case_ctus [MAX_CASES];
  int case_mode [MAX_CASES];
  int case_job_base [MAX_CASES];
  int case_pass_base [MAX_CASES];
  int case_res_base [MAX_CASES];
  int cases;

  job_t jobs [MAX_JOBS];
  int pass_job [MAX_PASSES];
  int pass_kind [MAX_PASSES];
  int pass_sub [MAX_PASSES];
  int pass_size8 [MAX_PASSES];
  int pass_r0 [MAX_PASSES];
  int pass_c0 [MAX_PASSES];
  int pass_r1 [MAX_PASSES];
  int pass_c1 [MAX_PASSES];
  string pass_label [MAX_PASSES];
  result_t expected [MAX_RESULTS];

  // design and banks
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic job_valid = 1'b0;
  logic job_ready;
  job_t job = '0;
  logic res_valid;
  result_t res;
  logic res_room = 1'b1;
  logic ctu_done;
  logic [11:0] rd_ce;
  logic [11:0][7:0] rd_addr;
  logic [11:0][63:0] rd_data;

  logic load = 1'b0;
  logic [7:0] load_addr = '0;
  logic [63:0] image [12*256];

  always #0.625 clk = ~clk;

  search_core dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .res_valid(res_valid),
    .res(res),
    .res_room(res_room),
    .ctu_done(ctu_done),
    .rd_ce(rd_ce),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  for (genvar b = 0; b < 12; b++) begin : bank
    fakeram_256x64 macro (
      .rd_out(rd_data[b]),
      .addr_in(load ? load_addr : rd_addr[b]),
      .we_in(load),
      .wd_in(image[256*b+int'(load_addr)]),
      .clk(clk),
      .ce_in(load || rd_ce[b])
    );
  end

  // checking state
  int cycle = 0;
  int errors = 0;
  int current = -1;
  int job_ptr = 0;
  int job_end = 0;
  int pass_ptr = 0;
  int pass_end = 0;
  int row_ptr = 0;
  int res_ptr = 0;
  int res_end = 0;
  int ctu_count = 0;
  int ctu_end = 0;
  int last_read = 0;
  int queue = 0;
  int loop_limit = 11;
  int unit_limit = 350;
  int loop_worst = 0;
  int loop_count = 0;
  int unit_worst = 0;
  int unit_last = -1;
  int case_errors_start = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d case %s: %s", cycle, case_name[current < 0 ? 0 : current], text);
    end
  endtask

  // case script reader
  task automatic read_cases(input string path);
    int fd;
    int code;
    string word;
    int n_jobs;
    int n_passes;
    int n_results;
    int v [55];
    int r [12];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      $fatal(1);
    end
    cases = 0;
    n_jobs = 0;
    n_passes = 0;
    n_results = 0;
    forever begin
      code = $fscanf(fd, "%s", word);
      if (code != 1) begin
        $display("ERROR %s ends without its end line", path);
        $fatal(1);
      end
      if (word == "end") begin
        break;
      end else if (word == "case") begin
        code = $fscanf(fd, "%s %s %d %d %d %d %d", case_name[cases], case_mem[cases], case_jobs[cases],
                       case_passes[cases], case_results[cases], case_ctus[cases], case_mode[cases]);
        if (code != 7) begin
          $display("ERROR bad case line in %s", path);
          $fatal(1);
        end
        case_job_base[cases] = n_jobs;
        case_pass_base[cases] = n_passes;
        case_res_base[cases] = n_results;
        case_note[cases] = "";
        cases++;
      end else if (word == "job") begin
        for (int i = 0; i < 55; i++) begin
          code = $fscanf(fd, "%d", v[i]);
          if (code != 1) begin
            $display("ERROR bad job line in %s", path);
            $fatal(1);
          end
        end
        jobs[n_jobs] = '0;
        jobs[n_jobs].empty = v[0][0];
        jobs[n_jobs].last = v[1][0];
        jobs[n_jobs].unrefined = v[2][0];
        jobs[n_jobs].cu = v[3][5:0];
        jobs[n_jobs].unit_x = v[4][1:0];
        jobs[n_jobs].unit_y = v[5][1:0];
        jobs[n_jobs].usable = v[6][5:0];
        for (int k = 0; k < 6; k++) begin
          jobs[n_jobs].mv0_x[k] = v[7+8*k][15:0];
          jobs[n_jobs].mv0_y[k] = v[8+8*k][15:0];
          jobs[n_jobs].mv1_x[k] = v[9+8*k][15:0];
          jobs[n_jobs].mv1_y[k] = v[10+8*k][15:0];
          jobs[n_jobs].x0[k] = v[11+8*k][6:0];
          jobs[n_jobs].y0[k] = v[12+8*k][6:0];
          jobs[n_jobs].x1[k] = v[13+8*k][6:0];
          jobs[n_jobs].y1[k] = v[14+8*k][6:0];
        end
        n_jobs++;
      end else if (word == "pass") begin
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d %s", pass_job[n_passes], pass_kind[n_passes],
                       pass_sub[n_passes], pass_size8[n_passes], pass_r0[n_passes], pass_c0[n_passes],
                       pass_r1[n_passes], pass_c1[n_passes], pass_label[n_passes]);
        if (code != 9) begin
          $display("ERROR bad pass line in %s", path);
          $fatal(1);
        end
        pass_job[n_passes] += case_job_base[cases-1];
        n_passes++;
      end else if (word == "res") begin
        for (int i = 0; i < 12; i++) begin
          code = $fscanf(fd, "%d", r[i]);
          if (code != 1) begin
            $display("ERROR bad result line in %s", path);
            $fatal(1);
          end
        end
        expected[n_results] = '{mv0_x: r[0][15:0], mv0_y: r[1][15:0], mv1_x: r[2][15:0], mv1_y: r[3][15:0],
                                t_x: r[4][3:0], t_y: r[5][3:0], o_x: r[6][4:0], o_y: r[7][4:0],
                                sb_x: r[8][2:0], sb_y: r[9][2:0], cu: r[10][5:0], unrefined: r[11][0]};
        n_results++;
      end else if (word == "note") begin
        code = $fgets(case_note[cases-1], fd);
      end else begin
        $display("ERROR unknown line '%s' in %s", word, path);
        $fatal(1);
      end
    end
    $fclose(fd);
  endtask

  // banks and addresses that a pass row must read, from L = 16 row + column div 6
  function automatic void expect_row(input int row, input int column, input int size8,
                                     output logic [5:0] ce, output logic [5:0][7:0] addr);
    int linear;
    int words;
    linear = 16 * row + column / 6;
    words = size8 != 0 ? (column % 6 < 2 ? 2 : 3) : 4;
    ce = '0;
    addr = '0;
    for (int i = 0; i < words; i++) begin
      ce[(linear + i) % 6] = 1'b1;
      addr[(linear + i) % 6] = 8'((linear + i) / 6);
    end
  endfunction

  function automatic string pass_name(input int p);
    if (pass_kind[p] == 0) begin
      return $sformatf("pass %0d (candidate %0d)", p - case_pass_base[current], pass_sub[p]);
    end else if (pass_kind[p] == 1) begin
      return $sformatf("pass %0d (unit)", p - case_pass_base[current]);
    end
    return $sformatf("pass %0d (subblock %0d)", p - case_pass_base[current], pass_sub[p]);
  endfunction

  function automatic bit decision(input string label);
    return label == "cand>unit" || label == "cand>sub" || label == "unit>unit" || label == "unit>sub"
           || label == "sub>own";
  endfunction

  // reads against the expected passes
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (load && rd_ce != '0) begin
      fail("read while the windows load");
    end
    if (!rst && rd_ce != '0) begin
      if (pass_ptr >= pass_end) begin
        fail($sformatf("read beyond the expected passes, ce %03x", rd_ce));
      end else begin
        logic [11:0] ce;
        logic [11:0][7:0] addr;
        logic [5:0] ce_half;
        logic [5:0][7:0] addr_half;
        int rows;
        expect_row(pass_r0[pass_ptr] + row_ptr, pass_c0[pass_ptr], pass_size8[pass_ptr], ce_half, addr_half);
        ce[5:0] = ce_half;
        addr[5:0] = addr_half;
        expect_row(pass_r1[pass_ptr] + row_ptr, pass_c1[pass_ptr], pass_size8[pass_ptr], ce_half, addr_half);
        ce[11:6] = ce_half;
        addr[11:6] = addr_half;
        if (rd_ce != ce) begin
          fail($sformatf("%s row %0d: banks %03x, expected %03x", pass_name(pass_ptr), row_ptr, rd_ce, ce));
        end
        for (int b = 0; b < 12; b++) begin
          if (ce[b] && rd_addr[b] != addr[b]) begin
            fail($sformatf("%s row %0d bank %0d: address %0d, expected %0d", pass_name(pass_ptr), row_ptr, b,
                           rd_addr[b], addr[b]));
          end
        end
        if (row_ptr == 0) begin
          if (pass_ptr > case_pass_base[current]) begin
            int gap;
            gap = cycle - last_read;
            if (decision(pass_label[pass_ptr])) begin
              $display("loop %-9s job %0d pass %0d: %0d cycles", pass_label[pass_ptr],
                       pass_job[pass_ptr] - case_job_base[current], pass_ptr - case_pass_base[current], gap);
              loop_count++;
              if (gap > loop_worst) begin
                loop_worst = gap;
              end
            end else if (pass_label[pass_ptr] == "job") begin
              $display("next job  job %0d pass %0d: %0d cycles after the last read of the job before",
                       pass_job[pass_ptr] - case_job_base[current], pass_ptr - case_pass_base[current], gap);
            end else if (gap != 1) begin
              fail($sformatf("%s passes not back to back, gap %0d", pass_label[pass_ptr], gap));
            end
          end
        end else if (cycle != last_read + 1) begin
          fail($sformatf("%s row %0d not in the cycle after the row before", pass_name(pass_ptr), row_ptr));
        end
        last_read <= cycle;
        rows = pass_size8[pass_ptr] != 0 ? 11 : 19;
        if (row_ptr == rows - 1) begin
          row_ptr <= 0;
          pass_ptr <= pass_ptr + 1;
        end else begin
          row_ptr <= row_ptr + 1;
        end
      end
    end
  end

  // results in order, and the time from one unit's last result to the next one's
  always @(posedge clk) begin
    if (!rst && res_valid) begin
      if (res_ptr >= res_end) begin
        fail("result beyond the expected ones");
      end else begin
        if (res !== expected[res_ptr]) begin
          fail($sformatf("result %0d: got mv %0d,%0d,%0d,%0d t %0d,%0d o %0d,%0d sb %0d,%0d cu %0d u %0d, expected t %0d,%0d o %0d,%0d sb %0d,%0d mv %0d,%0d u %0d",
                         res_ptr - case_res_base[current], $signed(res.mv0_x), $signed(res.mv0_y),
                         $signed(res.mv1_x), $signed(res.mv1_y), res.t_x, res.t_y, res.o_x, res.o_y,
                         res.sb_x, res.sb_y, res.cu, res.unrefined, expected[res_ptr].t_x, expected[res_ptr].t_y,
                         expected[res_ptr].o_x, expected[res_ptr].o_y, expected[res_ptr].sb_x,
                         expected[res_ptr].sb_y, $signed(expected[res_ptr].mv0_x),
                         $signed(expected[res_ptr].mv0_y), expected[res_ptr].unrefined));
        end
        if ((res_ptr - case_res_base[current]) % 4 == 3) begin
          if (unit_last >= 0 && case_mode[current] == 0) begin
            if (cycle - unit_last > unit_worst) begin
              unit_worst = cycle - unit_last;
            end
          end
          unit_last <= cycle;
        end
        res_ptr <= res_ptr + 1;
      end
    end
  end

  // CTU ends come after the last read of the CTU's last job
  always @(posedge clk) begin
    if (!rst && ctu_done) begin
      int index;
      int end_job;
      index = ctu_count - (ctu_end - case_ctus[current]);
      end_job = -1;
      for (int j = case_job_base[current]; j < case_job_base[current] + case_jobs[current]; j++) begin
        if (jobs[j].last || jobs[j].empty) begin
          if (index == 0) begin
            end_job = j;
            break;
          end
          index--;
        end
      end
      if (end_job < 0 || ctu_count >= ctu_end) begin
        fail("CTU end beyond the expected ones");
      end else if (end_job >= job_ptr) begin
        fail("CTU end before its last job was taken");
      end else begin
        for (int p = pass_ptr; p < pass_end; p++) begin
          if (pass_job[p] <= end_job) begin
            fail($sformatf("CTU end before the last read of job %0d", end_job - case_job_base[current]));
            break;
          end
        end
      end
      ctu_count <= ctu_count + 1;
    end
  end

  // job source, with gaps in the modes that have them
  logic taken = 1'b0;

  always @(posedge clk) begin
    taken <= 1'b0;
    if (!rst && job_valid && job_ready) begin
      if (!res_room) begin
        fail("job taken while res_room is low");
      end
      job_ptr <= job_ptr + 1;
      taken <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (!job_valid || taken) begin
      if (job_ptr < job_end && (case_mode[current < 0 ? 0 : current] < 2 || $urandom_range(3) == 0)) begin
        job_valid <= 1'b1;
        job <= jobs[job_ptr];
      end else begin
        job_valid <= 1'b0;
      end
    end
  end

  // result queue with at least eight free entries behind res_room
  always @(posedge clk) begin
    int drained;
    drained = 0;
    if (queue > 0) begin
      case (case_mode[current < 0 ? 0 : current])
        2: drained = int'($urandom_range(1) == 0);
        3: drained = int'($urandom_range(4) == 0);
        default: drained = 1;
      endcase
    end
    if (queue + int'(res_valid) - drained > QUEUE) begin
      fail("result queue overflow");
    end
    queue <= queue + int'(res_valid) - drained;
    res_room <= QUEUE - (queue + int'(res_valid) - drained) >= 8;
  end

  initial begin
    string path;
    int cycles_left;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("ERROR no +cases= file given");
      $fatal(1);
    end
    void'($value$plusargs("loop_limit=%d", loop_limit));
    void'($value$plusargs("unit_limit=%d", unit_limit));
    read_cases(path);

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int c = 0; c < cases; c++) begin
      repeat (30) @(posedge clk);
      current = c;
      case_errors_start = errors;
      $readmemh(case_mem[c], image);
      @(negedge clk);
      load = 1'b1;
      for (int a = 0; a < 256; a++) begin
        load_addr = 8'(a);
        @(negedge clk);
      end
      load = 1'b0;

      pass_ptr = case_pass_base[c];
      pass_end = case_pass_base[c] + case_passes[c];
      row_ptr = 0;
      res_ptr = case_res_base[c];
      res_end = case_res_base[c] + case_results[c];
      ctu_end = ctu_count + case_ctus[c];
      unit_last = -1;
      job_ptr = case_job_base[c];
      job_end = case_job_base[c] + case_jobs[c];

      cycles_left = 1000 + 700 * case_jobs[c];
      while (cycles_left > 0 && (job_ptr < job_end || pass_ptr < pass_end || res_ptr < res_end || ctu_count < ctu_end)) begin
        @(posedge clk);
        cycles_left--;
      end
      repeat (20) @(posedge clk);
      if (cycles_left == 0) begin
        fail($sformatf("time-out: %0d of %0d jobs taken, %0d of %0d passes read, %0d of %0d results, %0d CTU ends left",
                       job_ptr - case_job_base[c], case_jobs[c], pass_ptr - case_pass_base[c], case_passes[c],
                       res_ptr - case_res_base[c], case_results[c], ctu_end - ctu_count));
      end
      if (ctu_count != ctu_end) begin
        fail($sformatf("%0d CTU ends, expected %0d", ctu_count - ctu_end + case_ctus[c], case_ctus[c]));
      end
      $display("case %-9s %s: %0d jobs, %0d passes, %0d results%s", case_name[c],
               errors == case_errors_start ? "passed" : "FAILED", case_jobs[c], case_passes[c], case_results[c],
               case_note[c] != "" ? {" (", case_note[c].substr(1, case_note[c].len() - 2), ")"} : "");
      if (case_name[c] == "worst") begin
        $display("worst case: %0d cycles per unit, previous unit's last result to this unit's last result",
                 unit_worst);
      end
    end

    $display("FIGURE decision_loop_cycles %0d", loop_worst);
    $display("FIGURE unit_cycles %0d", unit_worst);
    if (loop_count == 0) begin
      fail("no decision transition was measured");
    end
    if (loop_worst > loop_limit) begin
      fail($sformatf("decision loop of %0d cycles is over the limit of %0d", loop_worst, loop_limit));
    end
    if (unit_worst == 0 || unit_worst > unit_limit) begin
      fail($sformatf("%0d cycles per unit, the limit is %0d", unit_worst, unit_limit));
    end
    if (errors != 0) begin
      $display("loop test FAILED with %0d errors", errors);
      $fatal(1);
    end
    $display("loop test passed");
    $finish;
  end

endmodule
