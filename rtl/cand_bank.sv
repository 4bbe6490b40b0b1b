// Candidate list bank, 64 x 256
module cand_bank (
  input  logic clk,
  input  logic wr_ce,
  input  logic [5:0] wr_addr,
  input  logic [255:0] wr_data,
  input  logic rd_ce,
  input  logic [5:0] rd_addr,
  output logic [255:0] rd_data
);

  logic [5:0] addr;

  // write side wins
  assign addr = wr_ce ? wr_addr : rd_addr;

  fakeram7_64x256 u_ram (
    .clk(clk),
    .ce_in(wr_ce | rd_ce),
    .we_in(wr_ce),
    .addr_in(addr),
    .wd_in(wr_data),
    .rd_out(rd_data)
  );

endmodule
