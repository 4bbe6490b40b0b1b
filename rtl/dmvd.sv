// DMVD top level
module dmvd
  import dmvd_pkg::*;
(
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,

  // zero fields, ignored bits and scan inputs are not read in RTL
  // verilator lint_off UNUSEDSIGNAL
  input  logic cand_valid,
  output logic cand_ready,
  input  logic [255:0] cand_data,

  input  logic win_valid,
  output logic win_ready,
  input  logic [255:0] win_data,

  output logic mv_valid,
  input  logic mv_ready,
  output logic [95:0] mv_data,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [3:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
  // verilator lint_on UNUSEDSIGNAL
);

  // resets
  logic core_rst;
  logic core_port_rst;
  logic reg_rst;
  logic reg_port_rst;

  // candidate lists
  logic cand_clk;
  logic cand_en;
  logic [1:0] list_wr_ce;
  logic [5:0] list_wr_addr;
  logic [255:0] list_wr_data;
  logic [1:0] list_rd_ce;
  logic [5:0] list_rd_addr;
  logic [1:0][255:0] list_rd_data;
  logic [1:0][205:0] list_sets;
  logic [1:0] list_closed;
  logic [1:0] list_has_cu;
  logic [1:0][5:0] list_first_cu;
  logic [1:0][5:0] list_last_cu;
  logic [1:0][63:0] list_cu_map;
  logic [1:0] list_release;

  // windows
  logic beat_clk;
  logic beat_en;
  logic word_clk;
  logic word_en;
  logic [11:0] bank_wr_ce;
  logic [11:0][7:0] bank_wr_addr;
  logic [11:0][63:0] bank_wr_data;
  logic [11:0] bank_rd_ce;
  logic [11:0][7:0] bank_rd_addr;
  logic [11:0][63:0] bank_rd_data;
  logic load_start;
  logic load_done;
  logic [2:0] load_pair;
  logic ctu_done;

  // jobs and results
  logic job_valid;
  logic job_ready;
  job_t job;
  logic res_valid;
  result_t res;
  logic res_room;
  logic [76:0] mv_beat;

  // scale table
  logic snap_req;
  logic snap_ack;
  logic snap_valid;
  logic [7:0][15:0] reg_scale;
  logic [7:0][15:0] core_scale;
  logic [15:0] reg_read;

  // resets
  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .logic_rst(core_rst),
    .port_rst(core_port_rst)
  );

  reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .test_mode(test_mode),
    .logic_rst(reg_rst),
    .port_rst(reg_port_rst)
  );

  // candidate path
  clock_gate u_cand_gate (
    .clk(clk_core),
    .en(cand_en),
    .test_en(scan_en),
    .gclk(cand_clk)
  );

  cand_in u_cand_in (
    .clk(clk_core),
    .data_clk(cand_clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data[206:0]),
    .data_en(cand_en),
    .list_wr_ce(list_wr_ce),
    .list_wr_addr(list_wr_addr),
    .list_wr_data(list_wr_data),
    .list_closed(list_closed),
    .list_has_cu(list_has_cu),
    .list_first_cu(list_first_cu),
    .list_last_cu(list_last_cu),
    .list_cu_map(list_cu_map),
    .list_release(list_release)
  );

  cand_bank u_cand_bank_0 (
    .clk(clk_core),
    .wr_ce(list_wr_ce[0]),
    .wr_addr(list_wr_addr),
    .wr_data(list_wr_data),
    .rd_ce(list_rd_ce[0]),
    .rd_addr(list_rd_addr),
    .rd_data(list_rd_data[0])
  );

  cand_bank u_cand_bank_1 (
    .clk(clk_core),
    .wr_ce(list_wr_ce[1]),
    .wr_addr(list_wr_addr),
    .wr_data(list_wr_data),
    .rd_ce(list_rd_ce[1]),
    .rd_addr(list_rd_addr),
    .rd_data(list_rd_data[1])
  );

  assign list_sets[0] = list_rd_data[0][205:0];
  assign list_sets[1] = list_rd_data[1][205:0];

  cand_unit u_cand_unit (
    .clk(clk_core),
    .rst(core_rst),
    .list_closed(list_closed),
    .list_has_cu(list_has_cu),
    .list_first_cu(list_first_cu),
    .list_last_cu(list_last_cu),
    .list_cu_map(list_cu_map),
    .list_release(list_release),
    .list_rd_ce(list_rd_ce),
    .list_rd_addr(list_rd_addr),
    .list_rd_data(list_sets),
    .load_done(load_done),
    .load_pair(load_pair),
    .snap_valid(snap_valid),
    .scale(core_scale),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job)
  );

  // window path
  clock_gate u_beat_gate (
    .clk(clk_core),
    .en(beat_en),
    .test_en(scan_en),
    .gclk(beat_clk)
  );

  clock_gate u_word_gate (
    .clk(clk_core),
    .en(word_en),
    .test_en(scan_en),
    .gclk(word_clk)
  );

  win_write u_win_write (
    .clk(clk_core),
    .beat_clk(beat_clk),
    .word_clk(word_clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_data(win_data[252:0]),
    .beat_en(beat_en),
    .word_en(word_en),
    .ctu_done(ctu_done),
    .load_start(load_start),
    .load_done(load_done),
    .load_pair(load_pair),
    .bank_wr_ce(bank_wr_ce),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data)
  );

  // banks 0 to 5 hold L0, 6 to 11 hold L1
  win_bank u_win_bank_0 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[0]),
    .wr_addr(bank_wr_addr[0]),
    .wr_data(bank_wr_data[0]),
    .rd_ce(bank_rd_ce[0]),
    .rd_addr(bank_rd_addr[0]),
    .rd_data(bank_rd_data[0])
  );

  win_bank u_win_bank_1 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[1]),
    .wr_addr(bank_wr_addr[1]),
    .wr_data(bank_wr_data[1]),
    .rd_ce(bank_rd_ce[1]),
    .rd_addr(bank_rd_addr[1]),
    .rd_data(bank_rd_data[1])
  );

  win_bank u_win_bank_2 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[2]),
    .wr_addr(bank_wr_addr[2]),
    .wr_data(bank_wr_data[2]),
    .rd_ce(bank_rd_ce[2]),
    .rd_addr(bank_rd_addr[2]),
    .rd_data(bank_rd_data[2])
  );

  win_bank u_win_bank_3 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[3]),
    .wr_addr(bank_wr_addr[3]),
    .wr_data(bank_wr_data[3]),
    .rd_ce(bank_rd_ce[3]),
    .rd_addr(bank_rd_addr[3]),
    .rd_data(bank_rd_data[3])
  );

  win_bank u_win_bank_4 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[4]),
    .wr_addr(bank_wr_addr[4]),
    .wr_data(bank_wr_data[4]),
    .rd_ce(bank_rd_ce[4]),
    .rd_addr(bank_rd_addr[4]),
    .rd_data(bank_rd_data[4])
  );

  win_bank u_win_bank_5 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[5]),
    .wr_addr(bank_wr_addr[5]),
    .wr_data(bank_wr_data[5]),
    .rd_ce(bank_rd_ce[5]),
    .rd_addr(bank_rd_addr[5]),
    .rd_data(bank_rd_data[5])
  );

  win_bank u_win_bank_6 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[6]),
    .wr_addr(bank_wr_addr[6]),
    .wr_data(bank_wr_data[6]),
    .rd_ce(bank_rd_ce[6]),
    .rd_addr(bank_rd_addr[6]),
    .rd_data(bank_rd_data[6])
  );

  win_bank u_win_bank_7 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[7]),
    .wr_addr(bank_wr_addr[7]),
    .wr_data(bank_wr_data[7]),
    .rd_ce(bank_rd_ce[7]),
    .rd_addr(bank_rd_addr[7]),
    .rd_data(bank_rd_data[7])
  );

  win_bank u_win_bank_8 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[8]),
    .wr_addr(bank_wr_addr[8]),
    .wr_data(bank_wr_data[8]),
    .rd_ce(bank_rd_ce[8]),
    .rd_addr(bank_rd_addr[8]),
    .rd_data(bank_rd_data[8])
  );

  win_bank u_win_bank_9 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[9]),
    .wr_addr(bank_wr_addr[9]),
    .wr_data(bank_wr_data[9]),
    .rd_ce(bank_rd_ce[9]),
    .rd_addr(bank_rd_addr[9]),
    .rd_data(bank_rd_data[9])
  );

  win_bank u_win_bank_10 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[10]),
    .wr_addr(bank_wr_addr[10]),
    .wr_data(bank_wr_data[10]),
    .rd_ce(bank_rd_ce[10]),
    .rd_addr(bank_rd_addr[10]),
    .rd_data(bank_rd_data[10])
  );

  win_bank u_win_bank_11 (
    .clk(clk_core),
    .wr_ce(bank_wr_ce[11]),
    .wr_addr(bank_wr_addr[11]),
    .wr_data(bank_wr_data[11]),
    .rd_ce(bank_rd_ce[11]),
    .rd_addr(bank_rd_addr[11]),
    .rd_data(bank_rd_data[11])
  );

  // search
  search_core u_search (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .res_valid(res_valid),
    .res(res),
    .res_room(res_room),
    .ctu_done(ctu_done),
    .rd_ce(bank_rd_ce),
    .rd_addr(bank_rd_addr),
    .rd_data(bank_rd_data)
  );

  // results
  mv_out u_mv_out (
    .clk(clk_core),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .res_valid(res_valid),
    .res(res),
    .res_room(res_room),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_beat)
  );

  assign mv_data = {19'd0, mv_beat};

  // registers and snapshot
  reg_file u_reg_file (
    .clk(clk_reg),
    .rst(reg_rst),
    .port_rst(reg_port_rst),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[15:0]),
    .reg_ack(reg_ack),
    .reg_rdata(reg_read),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .scale(reg_scale)
  );

  assign reg_rdata = {16'd0, reg_read};

  reg_sync u_reg_sync (
    .clk(clk_core),
    .rst(core_rst),
    .load_start(load_start),
    .ctu_done(ctu_done),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .scale_in(reg_scale),
    .scale(core_scale),
    .snap_valid(snap_valid)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
