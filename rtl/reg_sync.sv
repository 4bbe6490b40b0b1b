// Snapshot of the scale table into clk_core.
// At the first beat of each window load we raise the request, copy the table once the register
// domain acknowledges, and keep the request up for three more cycles. If the acknowledge
// falls in that time the register domain was reset, so the copy is dropped and taken again.
// The next request waits until the acknowledge of the last one has fallen.
module reg_sync (
  input  logic clk,
  input  logic rst,
  input  logic load_start,
  input  logic ctu_done,
  output logic snap_req,
  input  logic snap_ack,
  input  logic [7:0][15:0] scale_in,
  output logic [7:0][15:0] scale,
  output logic snap_valid
);

  logic ack_seen;
  logic pending;
  logic captured;
  logic [1:0] settle;
  logic capture;

  sync_bit u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(snap_ack),
    .q(ack_seen)
  );

  assign capture = snap_req && !captured && ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_req <= 1'b0;
      pending <= 1'b0;
      captured <= 1'b0;
      settle <= '0;
      snap_valid <= 1'b0;
    end else begin
      if (!snap_req) begin
        if (pending && !ack_seen) begin
          snap_req <= 1'b1;
          pending <= 1'b0;
        end
      end else if (capture) begin
        captured <= 1'b1;
        settle <= '0;
      end else if (captured && !ack_seen) begin
        captured <= 1'b0;
      end else if (captured && (settle == 2'd2)) begin
        snap_req <= 1'b0;
        captured <= 1'b0;
        snap_valid <= 1'b1;
      end else if (captured) begin
        settle <= settle + 2'd1;
      end
      if (load_start) begin
        pending <= 1'b1;
      end
      if (ctu_done) begin
        snap_valid <= 1'b0;
      end
    end
  end

  // held still by the register domain while acknowledged
  always_ff @(posedge clk) begin
    if (capture) begin
      scale <= scale_in;
    end
  end

endmodule
