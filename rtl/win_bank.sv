// Window bank, 256 x 64
module win_bank (
  input  logic clk,
  input  logic wr_ce,
  input  logic [7:0] wr_addr,
  input  logic [63:0] wr_data,
  input  logic rd_ce,
  input  logic [7:0] rd_addr,
  output logic [63:0] rd_data
);

  logic [7:0] addr;

  // write side wins
  assign addr = wr_ce ? wr_addr : rd_addr;

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(wr_ce | rd_ce),
    .we_in(wr_ce),
    .addr_in(addr),
    .wd_in(wr_data),
    .rd_out(rd_data)
  );

endmodule
