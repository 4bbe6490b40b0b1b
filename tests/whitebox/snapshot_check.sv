// Snapshot crossing of the scale table, checked on both sides inside reg_file and reg_sync

// Edges of the hold in clk_reg. A register reset loads the table whatever the acknowledge, so an
// edge in reset is left out and the hold is checked again from the next edge.
module snapshot_hold_check (
  input logic clk,
  input logic rst,
  input logic snap_ack,
  input logic [7:0][15:0] scale
);

  // table still at the edges that raise, keep and drop snap_ack
  assert property (@(posedge clk) !$past(rst) && (snap_ack || $past(snap_ack)) |-> $stable(scale))
  else $error("BENCH FAIL scale table changed at a clk_reg edge with snap_ack %b before and %b after",
              $past(snap_ack), snap_ack);

endmodule

// Copy and valid in clk_core. The capture condition is written out here rather than taken
// from reg_sync, so a change to it shows up as a copy outside this one.
module snapshot_copy_check (
  input logic clk,
  input logic snap_req,
  input logic ack_seen,
  input logic captured,
  input logic snap_valid,
  input logic [7:0][15:0] scale
);

  logic take;

  assign take = snap_req && ack_seen && !captured;

  // copy only on the synchronized acknowledge
  assert property (@(posedge clk) !$past(take) |-> $stable(scale))
  else $error("BENCH FAIL core copy of the scale table changed at an edge without capture");

  // valid three edges after the copy, the acknowledge held at each of them
  // With clk_core at exactly four times clk_reg, a register reset can lower ack_seen no earlier than
  // the edge that sets snap_valid, so a copy is taken again only at other clock ratios.
  assert property (@(posedge clk) $rose(snap_valid) |-> $past(take, 4) && $past(ack_seen, 3) && $past(ack_seen, 2)
                   && $past(ack_seen))
  else $error("BENCH FAIL snap_valid rose with capture %b three edges before and ack_seen %b%b%b since",
              $past(take, 4), $past(ack_seen, 3), $past(ack_seen, 2), $past(ack_seen));

endmodule

`ifdef DMVD_WHITEBOX
bind reg_file snapshot_hold_check snapshot_hold (
  .clk(clk),
  .rst(rst),
  .snap_ack(snap_ack),
  .scale(scale)
);

bind reg_sync snapshot_copy_check snapshot_copy (
  .clk(clk),
  .snap_req(snap_req),
  .ack_seen(ack_seen),
  .captured(captured),
  .snap_valid(snap_valid),
  .scale(scale)
);
`endif
