// Scale-factor registers in the clk_reg domain.
// An access is answered one cycle after its request is registered. The request sampled in
// the cycle of reg_ack is dropped, because the host still holds the answered access then.
// While the core takes a snapshot, accesses wait and the table stays as it is.
module reg_file (
  input  logic clk,
  input  logic rst,
  input  logic port_rst,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [3:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic reg_ack,
  output logic [15:0] reg_rdata,

  input  logic snap_req,
  output logic snap_ack,
  output logic [7:0][15:0] scale
);

  logic request;
  logic write_enable;
  logic [3:0] address;
  logic [15:0] write_data;
  logic snap_seen;
  logic hold;
  logic answer;
  logic [15:0] read_value;

  sync_bit u_req_sync (
    .clk(clk),
    .rst(rst),
    .d(snap_req),
    .q(snap_seen)
  );

  // held from the first edge the request is seen until one edge after the acknowledge drops
  assign hold = snap_seen || snap_ack;
  assign answer = request && !reg_ack && !hold;
  assign read_value = address[3] ? '0 : scale[address[2:0]];

  // port
  always_ff @(posedge clk) begin
    if (port_rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request <= reg_req && !reg_ack;
      reg_ack <= answer;
      reg_rdata <= (answer && !write_enable) ? read_value : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_enable <= reg_we;
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // table and snapshot acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      scale <= {8{16'hFF00}};
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_seen;
      if (answer && write_enable && !address[3]) begin
        scale[address[2:0]] <= write_data;
      end
    end
  end

endmodule
