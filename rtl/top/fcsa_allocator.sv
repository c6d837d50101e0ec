// Pool write grants: one burst a cycle in each group, with its row and bank phase.
module fcsa_allocator
  import fcsa_pkg::*;
  import fcsa_top_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  // PORT REQUESTS
  input  logic [PORTS-1:0]                       rxq_req,
  input  logic [PORTS-1:0][4:0]                  rxq_words,
  input  logic [PORTS-1:0]                       rxq_end,
  output logic [PORTS-1:0]                       rxq_grant,
  input  logic [PORTS-1:0]                       port_ok,        // room for the burst's records, slot behind the frame
  input  logic [PORTS-1:0]                       port_cut,       // frame has used its slot

  // GRANT EVENTS, the cycle after the decision, one for each grant
  output logic [1:0]                             event_valid,
  output logic [1:0][2:0]                        event_port,
  output logic [1:0]                             event_cut,
  output logic [1:0][8:0]                        event_granule,
  output logic [1:0][ROT_BITS-1:0]               event_rot,
  output logic [1:0][WORDS_BITS-1:0]             event_words,
  output logic [1:0]                             event_end,

  // BANK CONTROL
  output logic [1:0][GROUP_BANKS-1:0]            write_enable,
  output logic [1:0][GROUP_BANKS-1:0][7:0]       write_row,
  output logic [1:0][GROUP_BANKS-1:0][2:0]       write_port,
  output logic [ROT_BITS-1:0]                    reserved_bank,  // bank on the read phase this cycle

  // FREED GRANULES
  input  logic [1:0]                             free_valid,
  input  logic [1:0][8:0]                        free_granule
);

  localparam int G = GROUP_BANKS;
  localparam int LEAD = 2;                          // cycles from install to the first write

  // A lane: busy, cycles to its first write, port, row, and doublewords still to write.
  logic  [1:0][G-1:0]       lane_busy;
  logic  [1:0][G-1:0][1:0]  lane_lead;
  logic  [1:0][G-1:0][2:0]  lane_port;
  logic  [1:0][G-1:0][7:0]  lane_row;
  logic  [1:0][G-1:0][3:0]  lane_left;
  logic  [1:0][G-1:0]       next_busy;
  logic  [1:0][G-1:0][1:0]  next_lead;
  logic  [1:0][G-1:0][2:0]  next_port;
  logic  [1:0][G-1:0][7:0]  next_row;
  logic  [1:0][G-1:0][3:0]  next_left;
  logic  [1:0][ROT_BITS-1:0] install_lane;        // lane that a burst entering the group takes
  logic  [1:0][2:0]    writers;
  logic  [2:0]         last_port;

  logic  [1:0]         row_valid;
  logic  [1:0][7:0]    row_head;
  logic  [1:0][8:0]    free_rows;
  logic  [1:0]         row_take;
  logic  [1:0][1:0]    release_valid;
  logic  [1:0][1:0][7:0] release_row;

  logic  [1:0]         group_open;
  logic                group_pick;
  logic  [PORTS-1:0]   eligible;
  logic                first_any;
  logic  [2:0]         first_port;
  logic                second_any;
  logic  [2:0]         second_port;
  logic  [1:0]         grant_any;
  logic  [1:0][2:0]    grant_port;
  logic  [1:0]         grant_cut;
  logic  [1:0]         grant_group;
  logic  [1:0]         install;
  logic  [1:0][ROT_BITS-1:0] free_lane;
  logic  [1:0][2:0]    install_port;              // port whose burst enters each group
  logic  [1:0][2:0]    finishing;                 // lanes writing their last doubleword
  logic  [1:0][G-1:0]  lane_open;                 // idle, or free from the next cycle

  function automatic logic [ROT_BITS-1:0] lane_after(logic [ROT_BITS-1:0] index, int steps);
    return ROT_BITS'((int'(index) + steps) % G);
  endfunction

  // FREE ROWS
  for (genvar g = 0; g < 2; g++) begin : gen_rows
    for (genvar s = 0; s < 2; s++) begin : gen_release
      assign release_valid[g][s] = free_valid[s] && free_granule[s][8] == 1'(g);
      assign release_row[g][s] = free_granule[s][7:0];
    end

    fcsa_free_rows u_rows (
      .clk           (clk),
      .rst           (rst),
      .take          (row_take[g]),
      .row_valid     (row_valid[g]),
      .row           (row_head[g]),
      .release_valid (release_valid[g]),
      .release_row   (release_row[g]),
      .free_count    (free_rows[g])
    );
  end

  // GROUP CHOICE
  // The first grant takes the group with more free rows, so that one port alone
  // spreads its granules over both groups and neither fills while the other has
  // room. Fewer writers, then group 0, decide a tie.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_open[g] = row_valid[g] && (writers[g] - finishing[g]) < 3'(MAX_WRITERS);
    end
    if (group_open[0] && group_open[1]) begin
      if (free_rows[0] != free_rows[1]) begin
        group_pick = free_rows[1] > free_rows[0];
      end else begin
        group_pick = writers[1] < writers[0];
      end
    end else begin
      group_pick = !group_open[0];
    end
  end

  // GROUP BALANCE
  // A pair of grants leaves the gap between the groups' free rows as it is,
  // and releases can widen it without bound. Once one group has more than
  // PAIR_GAP rows more than the other, the second port waits a cycle and then
  // takes that group too, unless the group would have its four writers. The
  // gap is a cycle old, and one cycle moves it by three rows at most.
  localparam int PAIR_GAP = 4;

  logic [1:0] ahead;                              // more than PAIR_GAP rows more than the other group
  logic [1:0] spare_writers;                      // room for two more writers
  logic       hold_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead <= '0;
    end else begin
      ahead[0] <= free_rows[0] > free_rows[1] + 9'(PAIR_GAP);
      ahead[1] <= free_rows[1] > free_rows[0] + 9'(PAIR_GAP);
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      spare_writers[g] = (writers[g] - finishing[g]) < 3'(MAX_WRITERS - 1);
    end
  end

  assign hold_pair = (ahead[0] && spare_writers[0]) || (ahead[1] && spare_writers[1]);

  // ROUND ROBIN
  // The first grant takes the chosen group and the next eligible port the other.
  assign eligible = rxq_req & ~rxq_grant & port_ok & (port_cut | {PORTS{|group_open}});

  // The ports after the last one granted come first. The two lowest of them
  // and of the others are found side by side, so that the second pick does
  // not wait for the first.
  function automatic logic [PORTS-1:0] lowest(logic [PORTS-1:0] bits);
    logic [PORTS-1:0] below;
    below[0] = 1'b0;
    for (int p = 1; p < PORTS; p++) begin
      below[p] = below[p-1] || bits[p-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [2:0] number(logic [PORTS-1:0] one_hot);
    logic [2:0] found;
    found = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (one_hot[p]) begin
        found = found | 3'(p);
      end
    end
    return found;
  endfunction

  logic [PORTS-1:0] later;
  logic [PORTS-1:0] later_ports;
  logic [PORTS-1:0] other_ports;
  logic [PORTS-1:0] later_first;
  logic [PORTS-1:0] later_second;
  logic [PORTS-1:0] other_first;
  logic [PORTS-1:0] other_second;
  logic [PORTS-1:0] first_one_hot;
  logic [PORTS-1:0] second_one_hot;

  assign later = ~((PORTS'(2) << last_port) - 1'b1);
  assign later_ports = eligible & later;
  assign other_ports = eligible & ~later;
  assign later_first = lowest(later_ports);
  assign later_second = lowest(later_ports & ~later_first);
  assign other_first = lowest(other_ports);
  assign other_second = lowest(other_ports & ~other_first);

  always_comb begin
    if (later_ports != '0) begin
      first_one_hot = later_first;
      second_one_hot = later_second != '0 ? later_second : other_first;
    end else begin
      first_one_hot = other_first;
      second_one_hot = other_second;
    end
    first_any = eligible != '0;
    first_port = number(first_one_hot);
    second_port = number(second_one_hot);
  end

  // The second port is granted only if it can take the other group, so that
  // no port is passed over in the round. A port that waits is the first of the
  // next cycle, unless a port between the two asks meanwhile.
  assign second_any = second_one_hot != '0 && (port_cut[second_port] || (group_open[!group_pick] && !hold_pair));

  assign grant_any = {second_any, first_any};
  assign grant_port = {second_port, first_port};
  assign grant_cut = {port_cut[second_port], port_cut[first_port]};
  assign grant_group = {!group_pick, group_pick};

  assign install[0] = grant_any[0] && !grant_cut[0];
  assign install[1] = grant_any[1] && !grant_cut[1];

  // FREE PHASE, never the reserved one
  // A lane writing its last doubleword can be taken again at once, because
  // the new burst spends its lead cycles there before its first write.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      free_lane[g] = '0;
      for (int i = G - 1; i >= 0; i--) begin
        if (lane_open[g][i] && ROT_BITS'(i) != reserved_bank) begin
          free_lane[g] = ROT_BITS'(i);
        end
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : gen_take
    assign install_port[g] = grant_group[1] == 1'(g) && install[1] ? grant_port[1] : grant_port[0];
    assign row_take[g] = (install[0] && grant_group[0] == 1'(g)) || (install[1] && grant_group[1] == 1'(g));
  end

  // LANES: each lane moves one bank a cycle, so a lane's writer is on bank (phase + t) mod G
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      finishing[g] = 3'd0;
      for (int i = 0; i < G; i++) begin
        write_enable[g][i] = lane_busy[g][i] && lane_lead[g][i] == '0;
        write_row[g][i] = lane_row[g][i];
        write_port[g][i] = lane_port[g][i];
        lane_open[g][i] = !lane_busy[g][i];
        if (write_enable[g][i] && lane_left[g][i] == 4'd1) begin
          finishing[g] = finishing[g] + 3'd1;
          lane_open[g][i] = 1'b1;
        end
      end
    end
  end

  // Each lane takes the state of the lane behind it, or a new burst.
  for (genvar g = 0; g < 2; g++) begin : gen_install
    assign install_lane[g] = lane_after(free_lane[g], 1);
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < G; i++) begin
        next_busy[g][i] = lane_busy[g][(i + G - 1) % G] && !(write_enable[g][(i + G - 1) % G] && lane_left[g][(i + G - 1) % G] == 4'd1);
        next_port[g][i] = lane_port[g][(i + G - 1) % G];
        next_row[g][i] = lane_row[g][(i + G - 1) % G];
        next_lead[g][i] = lane_lead[g][(i + G - 1) % G] - (lane_lead[g][(i + G - 1) % G] != '0 ? 2'd1 : 2'd0);
        next_left[g][i] = lane_left[g][(i + G - 1) % G] - (write_enable[g][(i + G - 1) % G] ? 4'd1 : 4'd0);
        if (row_take[g] && install_lane[g] == ROT_BITS'(i)) begin
          next_busy[g][i] = 1'b1;
          next_port[g][i] = install_port[g];
          next_row[g][i] = row_head[g];
          next_lead[g][i] = 2'(LEAD);
          next_left[g][i] = 4'((int'(rxq_words[install_port[g]]) + 1) / 2);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_busy <= '0;
    end else begin
      lane_busy <= next_busy;
    end
  end

  always_ff @(posedge clk) begin
    lane_port <= next_port;
    lane_row <= next_row;
    lane_lead <= next_lead;
    lane_left <= next_left;
  end

  // WRITER COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      writers <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        writers[g] <= writers[g] + (row_take[g] ? 3'd1 : 3'd0) - finishing[g];
      end
    end
  end

  // RESERVED PHASE, G-1 at t = 0
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_bank <= ROT_BITS'(G - 1);
    end else begin
      reserved_bank <= lane_after(reserved_bank, 1);
    end
  end

  // GRANT AND EVENT
  always_ff @(posedge clk) begin
    if (rst) begin
      rxq_grant <= '0;
      last_port <= 3'(PORTS - 1);
      event_valid <= '0;
    end else begin
      rxq_grant <= '0;
      for (int k = 0; k < 2; k++) begin
        if (grant_any[k]) begin
          rxq_grant[grant_port[k]] <= 1'b1;
          last_port <= grant_port[k];
        end
      end
      event_valid <= grant_any;
    end
  end

  // The burst's first doubleword reaches its bank LEAD + 1 cycles after the lane is installed.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (grant_any[k]) begin
        event_port[k] <= grant_port[k];
        event_cut[k] <= grant_cut[k];
        event_granule[k] <= {grant_group[k], row_head[grant_group[k]]};
        event_rot[k] <= lane_after(free_lane[grant_group[k]], LEAD + 1);
        event_words[k] <= rxq_words[grant_port[k]];
        event_end[k] <= rxq_end[grant_port[k]];
      end
    end
  end

endmodule
