// Search engine: the pass sequencer, the bank reads and the cost pipeline between them. The
// pipeline runs on a gated clock that is enabled while any row is in it, so it stops when
// the search waits for jobs.
module search_core (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic job_valid,
  output logic job_ready,
  input  dmvd_pkg::job_t job,
  output logic res_valid,
  output dmvd_pkg::result_t res,
  input  logic res_room,
  output logic ctu_done,
  output logic [11:0] rd_ce,
  output logic [11:0][7:0] rd_addr,
  input  logic [11:0][63:0] rd_data
);

  // sequencer to fetch
  logic launch;
  logic [1:0][13:0] launch_place;
  logic launch_size8;
  logic [3:0][3:0] launch_phase;
  logic [4:0] launch_pass;
  logic fetch_free;
  logic [4:0][1:0][13:0] option;

  // row tag
  logic tag_valid;
  logic tag_size8;
  logic tag_cost;
  logic tag_start;
  logic tag_last;
  logic [4:0] tag_pass;
  logic [1:0][2:0] tag_rot;
  logic [1:0][2:0] tag_shift;
  logic [3:0][3:0] tag_phase;

  // pipeline
  logic datapath_clk;
  logic datapath_en;
  logic [9:0] occupancy;
  logic [6:1][8:0] row_flags;
  logic [3:1][3:0][3:0] row_phase;
  logic [1:0][18:0][9:0] sample;
  logic [1:0][17:0][13:0] fresh_sum;
  logic [1:0][17:0][13:0] fresh_carry;
  logic [1:0][17:0][9:0] mid;
  logic [1:0][17:0][9:0] old;
  logic cost_done;
  logic [4:0] cost_pass;
  logic [4:0][17:0] cost;
  logic dec_done;
  logic [4:0] dec_pass;
  logic [4:0] dec_best;
  logic [4:0][17:0] dec_cost;

  search_ctrl ctrl (
    .clk(clk),
    .rst(rst),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .res_valid(res_valid),
    .res(res),
    .res_room(res_room),
    .ctu_done(ctu_done),
    .fetch_free(fetch_free),
    .option(option),
    .launch(launch),
    .launch_place(launch_place),
    .launch_size8(launch_size8),
    .launch_phase(launch_phase),
    .launch_pass(launch_pass),
    .cost_done(cost_done),
    .cost_centre(cost[0]),
    .dec_done(dec_done),
    .dec_pass(dec_pass),
    .dec_best(dec_best),
    .dec_cost(dec_cost)
  );

  win_fetch fetch (
    .clk(clk),
    .rst(rst),
    .launch(launch),
    .launch_place(launch_place),
    .launch_size8(launch_size8),
    .launch_phase(launch_phase),
    .launch_pass(launch_pass),
    .free(fetch_free),
    .option(option),
    .rd_ce(rd_ce),
    .rd_addr(rd_addr),
    .tag_valid(tag_valid),
    .tag_size8(tag_size8),
    .tag_cost(tag_cost),
    .tag_start(tag_start),
    .tag_last(tag_last),
    .tag_pass(tag_pass),
    .tag_rot(tag_rot),
    .tag_shift(tag_shift),
    .tag_phase(tag_phase)
  );

  // clock of the pipeline, on until the last row has left min5
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= {occupancy[8:0], tag_valid};
    end
  end

  assign datapath_en = rst || tag_valid || occupancy != '0;

  clock_gate datapath_gate (
    .clk(clk),
    .en(datapath_en),
    .test_en(scan_en),
    .gclk(datapath_clk)
  );

  // row tag along the pipeline
  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      row_flags <= '0;
      row_phase <= '0;
    end else begin
      row_flags <= {row_flags[5:1], {tag_size8, tag_cost, tag_start, tag_last, tag_pass}};
      row_phase <= {row_phase[2:1], tag_phase};
    end
  end

  // one alignment and filter per window
  for (genvar w = 0; w < 2; w++) begin : window
    win_align align (
      .clk(datapath_clk),
      .rst(rst),
      .bank_data(rd_data[6*w+5:6*w]),
      .rot(tag_rot[w]),
      .shift(tag_shift[w]),
      .sample(sample[w])
    );

    interp filter (
      .clk(datapath_clk),
      .rst(rst),
      .sample(sample[w]),
      .phase_x(row_phase[3][2*w]),
      .phase_y(row_phase[3][2*w+1]),
      .fresh_sum(fresh_sum[w]),
      .fresh_carry(fresh_carry[w]),
      .mid(mid[w]),
      .old(old[w])
    );
  end

  cost_array costs (
    .clk(datapath_clk),
    .rst(rst),
    .fresh_sum(fresh_sum),
    .fresh_carry(fresh_carry),
    .mid(mid),
    .old(old),
    .row_size8(row_flags[6][8]),
    .row_cost(row_flags[6][7]),
    .row_start(row_flags[6][6]),
    .row_last(row_flags[6][5]),
    .row_pass(row_flags[6][4:0]),
    .done(cost_done),
    .pass(cost_pass),
    .cost(cost)
  );

  min5 #(
    .WIDTH(18)
  ) choose (
    .clk(datapath_clk),
    .rst(rst),
    .in_done(cost_done),
    .in_pass(cost_pass),
    .in_cost(cost),
    .done(dec_done),
    .pass(dec_pass),
    .best(dec_best),
    .cost(dec_cost)
  );

endmodule
