// Result queue in front of the mv port.
// Each result gets its vector sums on entry, waits in a 16-entry queue and leaves through an
// output register with a skid register beside it, so the queue pointers never see mv_ready.
// res_room is high while eight entries are free, counting the result in the sum stage.
module mv_out
  import dmvd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,

  input  logic res_valid,
  input  result_t res,
  output logic res_room,

  output logic mv_valid,
  input  logic mv_ready,
  output logic [76:0] mv_data
);

  localparam int DEPTH = 16;
  localparam int ROOM = 8;

  typedef struct packed {
    logic unrefined;
    logic [5:0] cu;
    logic [2:0] sb_y;
    logic [2:0] sb_x;
    logic [15:0] l1_y;
    logic [15:0] l1_x;
    logic [15:0] l0_y;
    logic [15:0] l0_x;
  } beat_t;

  logic signed [8:0] step_x;
  logic signed [8:0] step_y;
  beat_t summed;
  logic sum_valid;
  beat_t sum_beat;

  beat_t [DEPTH-1:0] entries;
  logic [4:0] write_ptr;
  logic [4:0] read_ptr;
  logic [DEPTH-1:0] read_sel;
  beat_t head;
  logic [4:0] used;
  logic [4:0] used_hold;
  logic [4:0] used_pop;
  logic empty;
  logic pop;

  logic skid_valid;
  beat_t skid;
  beat_t out;
  logic out_free;

  // vector sums: l0 = mv0 + 16 T + o, l1 = mv1 - 16 T - o
  assign step_x = 9'($signed({res.t_x, 4'd0})) + 9'(res.o_x);
  assign step_y = 9'($signed({res.t_y, 4'd0})) + 9'(res.o_y);

  always_comb begin
    summed.l0_x = res.mv0_x + 16'(step_x);
    summed.l0_y = res.mv0_y + 16'(step_y);
    summed.l1_x = res.mv1_x - 16'(step_x);
    summed.l1_y = res.mv1_y - 16'(step_y);
    summed.sb_x = res.sb_x;
    summed.sb_y = res.sb_y;
    summed.cu = res.cu;
    summed.unrefined = res.unrefined;
  end

  always_ff @(posedge clk) begin
    sum_beat <= summed;
  end

  // queue, read through a one-hot select to keep the pointer fanout small
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | (entries[entry] & {$bits(beat_t){read_sel[entry]}});
    end
  end

  assign empty = (write_ptr == read_ptr);
  assign pop = !skid_valid && !empty;
  assign used_hold = used + {4'd0, res_valid};
  assign used_pop = used_hold - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      read_sel <= DEPTH'(1);
      used <= '0;
      res_room <= 1'b1;
    end else begin
      sum_valid <= res_valid;
      if (sum_valid) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 5'd1;
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
        used <= used_pop;
        res_room <= (used_pop <= 5'(ROOM));
      end else begin
        used <= used_hold;
        res_room <= (used_hold <= 5'(ROOM));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      entries[write_ptr[3:0]] <= sum_beat;
    end
  end

  // output and skid registers
  assign out_free = !mv_valid || mv_ready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      mv_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      mv_valid <= skid_valid || pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out <= skid_valid ? skid : head;
    end
    if (pop) begin
      skid <= head;
    end
  end

  assign mv_data = out;

endmodule
