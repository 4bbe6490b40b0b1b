// Candidate port and list fill.
// Every set accepted on the port is held in one register and written into the filling list
// the cycle after. The lists alternate by CTU, and a list is closed by a set with last or by
// its 64th set. cand_ready is registered, so one set can arrive after the set that closes the
// second list. That set waits in the register until cand_unit frees a list.
module cand_in (
  input  logic clk,
  input  logic data_clk,
  input  logic rst,
  input  logic port_rst,

  input  logic cand_valid,
  output logic cand_ready,
  input  logic [206:0] cand_data,
  output logic data_en,

  output logic [1:0] list_wr_ce,
  output logic [5:0] list_wr_addr,
  output logic [255:0] list_wr_data,
  output logic [1:0] list_closed,
  output logic [1:0] list_has_cu,
  output logic [1:0][5:0] list_first_cu,
  output logic [1:0][5:0] list_last_cu,
  output logic [1:0][63:0] list_cu_map,
  input  logic [1:0] list_release
);

  logic held_valid;
  logic [206:0] held_set;
  logic fill_list;
  logic [5:0] fill_count;
  logic write;
  logic set_has_cu;
  logic set_closes;
  logic [1:0] closed_next;
  logic fill_next;
  logic held_fills;

  // held set
  always_ff @(posedge data_clk) begin
    held_set <= cand_data;
  end

  assign data_en = cand_ready;
  assign set_has_cu = (held_set[200:199] != 2'd3) && (held_set[202:201] != 2'd3);
  assign set_closes = held_set[206] || (fill_count == 6'd63);
  assign write = held_valid && !list_closed[fill_list];

  // list state after this edge
  always_comb begin
    closed_next = list_closed & ~list_release;
    if (write && set_closes) begin
      closed_next[fill_list] = 1'b1;
    end
  end

  assign fill_next = fill_list ^ (write && set_closes);

  // A waiting set that closes the list it goes into keeps the port shut, because the other
  // list is still closed.
  assign held_fills = held_valid && !write && set_closes && closed_next[!fill_next];

  // port handshake
  always_ff @(posedge clk) begin
    if (port_rst) begin
      cand_ready <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      cand_ready <= !closed_next[fill_next] && !held_fills;
      if (cand_ready) begin
        held_valid <= cand_valid;
      end else if (write) begin
        held_valid <= 1'b0;
      end
    end
  end

  // list bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_list <= 1'b0;
      fill_count <= '0;
      list_closed <= '0;
      list_has_cu <= '0;
    end else begin
      fill_list <= fill_next;
      list_closed <= closed_next;
      list_has_cu <= list_has_cu & ~list_release;
      if (write) begin
        fill_count <= set_closes ? '0 : fill_count + 6'd1;
        if (set_has_cu) begin
          list_has_cu[fill_list] <= 1'b1;
        end
      end
    end
  end

  // CU map of each list
  // Bits past a list's last CU can be left from an older list. The next-CU search never goes
  // past the last CU, so it needs no clear.
  always_ff @(posedge clk) begin
    if (write) begin
      list_cu_map[fill_list][fill_count] <= set_has_cu;
    end
    if (write && set_has_cu) begin
      list_last_cu[fill_list] <= fill_count;
      if (!list_has_cu[fill_list]) begin
        list_first_cu[fill_list] <= fill_count;
      end
    end
  end

  // list macro write
  assign list_wr_ce[0] = write && !fill_list;
  assign list_wr_ce[1] = write && fill_list;
  assign list_wr_addr = fill_count;
  assign list_wr_data = {49'd0, held_set};

endmodule
