// Rasterizer input registers, tile map, steering and block credits.
module hsr_dist #(
  parameter int PARTITIONS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [1:0]            rast_valid,
  input  logic [1:0][239:0]     rast_data,
  output logic [1:0]            rast_ready,
  input  logic [PARTITIONS-1:0] part_enable,
  input  logic                  reload_done,
  input  logic [PARTITIONS-1:0] blk_credit,
  input  logic [PARTITIONS-1:0] tile_done,
  input  logic [1:0]            done_left,  // by shade port, which is the row
  input  logic [1:0][14:0]      done_tile,
  input  logic [PARTITIONS-1:0] part_ready,
  output logic [1:0][239:0]     bus_data,
  output logic [PARTITIONS-1:0] bus_valid,
  output logic [PARTITIONS-1:0] bus_select
);

  localparam logic [PARTITIONS-1:0] UPPER_ROW = PARTITIONS'(8'hAA);

  // RESET PIPELINE
  logic reset_delay_n;  // matches the station register ahead of the partitions
  logic reset_n;        // matches the partition's own reset register

  always_ff @(posedge clk) begin
    reset_delay_n <= rst_n;
    reset_n <= reset_delay_n;
  end

  // INPUT REGISTERS
  logic [1:0]        head_valid;
  logic [1:0][239:0] head_data;
  logic [1:0]        skid_valid;
  logic [1:0][239:0] skid_data;
  logic [1:0]        accept;
  logic [1:0]        head_load;
  logic [1:0]        skid_load;
  logic [1:0]        head_capture;
  logic [1:0]        skid_capture;
  logic [1:0]        skid_next;
  logic [1:0]        go;
  logic              run;

  assign run = reload_done & (&part_ready);

  for (genvar port = 0; port < 2; port++) begin : gen_input
    logic         head_clk;
    logic         skid_clk;
    logic [239:0] head_q;
    logic [239:0] skid_q;

    assign accept[port] = rast_valid[port] & rast_ready[port];
    assign head_load[port] = (go[port] | ~head_valid[port]) & (skid_valid[port] | accept[port]);
    assign skid_load[port] = accept[port] & head_valid[port] & ~go[port];
    assign skid_next[port] = skid_load[port] | (skid_valid[port] & ~go[port]);

    // The data registers load whenever a transfer could happen, so the valid pin reaches only the
    // valid flops. A load without a transfer leaves its valid flop clear.
    assign head_capture[port] = (go[port] | ~head_valid[port]) & (skid_valid[port] | rast_ready[port]);
    assign skid_capture[port] = rast_ready[port] & head_valid[port] & ~go[port];

    hsr_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_capture[port]),
      .test_mode (test_mode),
      .gated_clk (head_clk)
    );

    hsr_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_capture[port]),
      .test_mode (test_mode),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= skid_valid[port] ? skid_data[port] : rast_data[port];
    end

    always_ff @(posedge skid_clk) begin
      skid_q <= rast_data[port];
    end

    assign head_data[port] = head_q;
    assign skid_data[port] = skid_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= '0;
      skid_valid <= '0;
    end else begin
      head_valid <= head_load | (head_valid & ~go);
      skid_valid <= skid_next;
    end
  end

  // Ready falls a cycle before the input registers enter reset, so no block is taken into them then.
  always_ff @(posedge clk) begin
    if (!reset_n || !reset_delay_n) begin
      rast_ready <= '0;
    end else begin
      rast_ready <= {2{run}} & ~skid_next;
    end
  end

  // ARRIVAL ORDER ACROSS THE PORTS
  // Each bit is set when port 1's block in the named slot was taken before port 0's, for the pairs
  // head/head, head/skid, skid/head and skid/skid (port 0 first). A block taken in this cycle is younger
  // than every stored one, and two taken together count port 0 first.
  localparam logic [1:0] FROM_HEAD  = 2'd0;
  localparam logic [1:0] FROM_SKID  = 2'd1;
  localparam logic [1:0] FROM_INPUT = 2'd2;

  logic [1:0][1:0] port1_first;  // [port 0 slot][port 1 slot], 0: head, 1: skid
  logic [1:0][1:0] head_source;  // [port]
  logic [1:0][1:0] skid_source;
  logic [1:0][1:0] port1_first_next;

  function automatic logic ordered(input logic [1:0][1:0] stored, input logic [1:0] source0,
                                   input logic [1:0] source1);
    if (source0 == FROM_INPUT) begin
      return source1 != FROM_INPUT;
    end
    if (source1 == FROM_INPUT) begin
      return 1'b0;
    end
    case ({source0[0], source1[0]})
      2'b00:   return stored[0][0];
      2'b01:   return stored[0][1];
      2'b10:   return stored[1][0];
      default: return stored[1][1];
    endcase
  endfunction

  for (genvar port = 0; port < 2; port++) begin : gen_source
    assign head_source[port] = ~head_load[port] ? FROM_HEAD : skid_valid[port] ? FROM_SKID : FROM_INPUT;
    assign skid_source[port] = skid_load[port] ? FROM_INPUT : FROM_SKID;
  end

  assign port1_first_next[0][0] = ordered(port1_first, head_source[0], head_source[1]);
  assign port1_first_next[0][1] = ordered(port1_first, head_source[0], skid_source[1]);
  assign port1_first_next[1][0] = ordered(port1_first, skid_source[0], head_source[1]);
  assign port1_first_next[1][1] = ordered(port1_first, skid_source[0], skid_source[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port1_first <= '0;
    end else begin
      port1_first <= port1_first_next;
    end
  end

  // TILE MAP
  logic [PARTITIONS-1:0]       entry_open;
  logic [PARTITIONS-1:0]       entry_ended;
  logic [PARTITIONS-1:0]       entry_finished;  // the partition's tile_done has pulsed
  logic [PARTITIONS-1:0]       entry_left;      // the tile-done request has left on its shade port
  logic [PARTITIONS-1:0]       entry_port;
  logic [PARTITIONS-1:0][14:0] entry_tile;
  logic [PARTITIONS-1:0][3:0]  credit_count;
  logic [PARTITIONS-1:0]       credit_available;

  // The count is charged one cycle after the send, from the bus valid register, so that no adder
  // follows the lookup. A send still to be charged needs a second credit.
  for (genvar entry = 0; entry < PARTITIONS; entry++) begin : gen_available
    assign credit_available[entry] = bus_valid[entry] ? credit_count[entry] > 4'd1 : credit_count[entry] != 4'd0;
  end

  // LOOKUP
  logic [1:0][14:0]           head_tile;
  logic [1:0]                 head_end;
  logic [1:0][PARTITIONS-1:0] match;
  logic [1:0][PARTITIONS-1:0] usable;
  logic [1:0]                 hit;
  logic [1:0]                 hit_ready;
  logic [1:0][PARTITIONS-1:0] candidate;
  logic [1:0]                 candidate_ready;
  logic                       same_tile;
  logic [1:0]                 yield_to_other;
  logic [1:0]                 allocate;
  logic [1:0][PARTITIONS-1:0] target;

  assign same_tile = head_tile[0] == head_tile[1];

  for (genvar port = 0; port < 2; port++) begin : gen_lookup
    assign head_tile[port] = head_data[port][21:7];
    assign head_end[port] = head_data[port][239:238] == 2'd3;

    for (genvar entry = 0; entry < PARTITIONS; entry++) begin : gen_match
      assign match[port][entry] = entry_open[entry] & (entry_tile[entry] == head_tile[port]);
      assign usable[port][entry] = ~entry_ended[entry] & (entry_port[entry] == 1'(port)) & credit_available[entry];
    end

    assign hit[port] = |match[port];
    assign hit_ready[port] = |(match[port] & usable[port]);
    assign candidate_ready[port] = |(candidate[port] & credit_available);
    assign target[port] = {PARTITIONS{go[port]}} & (match[port] | candidate[port] & {PARTITIONS{allocate[port]}});
  end

  // Two head blocks of one tile that no entry holds go in the order in which their ports took them, so one tile
  // never takes two entries and neither head waits for a pass that came after its block. A block in a skid register
  // holds back nothing of the other port: it may stand behind a head that waits for the other port's pass, and that
  // pass may stand behind the other port's head.
  assign yield_to_other[0] = head_valid[1] & same_tile & port1_first[0][0];
  assign yield_to_other[1] = head_valid[0] & same_tile & ~port1_first[0][0];
  assign allocate = ~hit & candidate_ready & ~yield_to_other;
  assign go = head_valid & (hit_ready | allocate);

  // STEERING
  // Each port holds one candidate partition in each row, picked a cycle ahead from the registered
  // map. A candidate offered in this cycle is never offered in the next, so allocation needs no
  // decision from this cycle, and the row of a new tile comes from the preference register alone.
  logic [1:0][1:0][PARTITIONS-1:0] row_candidate;  // [port][row]
  logic [1:0][1:0][PARTITIONS-1:0] row_candidate_next;
  logic [PARTITIONS-1:0]           available;
  logic                            first_port;
  logic [1:0]                      row_preference;
  logic [1:0]                      use_row;
  logic [1:0]                      row_next;

  function automatic logic [PARTITIONS-1:0] lowest(input logic [PARTITIONS-1:0] set);
    return set & (~set + PARTITIONS'(1));
  endfunction

  assign available = ~entry_open & part_enable & ~(row_candidate[0][0] | row_candidate[0][1] |
                                                   row_candidate[1][0] | row_candidate[1][1]);

  for (genvar row = 0; row < 2; row++) begin : gen_pick
    logic [PARTITIONS-1:0] row_set;
    logic [PARTITIONS-1:0] first_pick;
    logic [PARTITIONS-1:0] second_pick;

    assign row_set = available & (row == 1 ? UPPER_ROW : ~UPPER_ROW);
    assign first_pick = lowest(row_set);
    assign second_pick = lowest(row_set & ~first_pick);
    assign row_candidate_next[0][row] = first_port ? second_pick : first_pick;
    assign row_candidate_next[1][row] = first_port ? first_pick : second_pick;
  end

  // A port takes the other row only when its preferred row has no candidate.
  for (genvar port = 0; port < 2; port++) begin : gen_row
    assign use_row[port] = row_preference[port] ^ ~(|row_candidate[port][row_preference[port]]);
    assign candidate[port] = row_candidate[port][use_row[port]];
    assign row_next[port] = (go[port] & allocate[port]) ? ~use_row[port] : row_preference[port];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_candidate <= '0;
      first_port <= 1'b0;
      row_preference <= 2'b10;
    end else begin
      row_candidate <= row_candidate_next;
      first_port <= first_port ^ (|available);
      row_preference <= row_next;
    end
  end

  // MAP UPDATE
  logic [PARTITIONS-1:0] send;
  logic [PARTITIONS-1:0] claim;
  logic [PARTITIONS-1:0] close;

  assign send = target[0] | target[1];
  assign claim = target[0] & candidate[0] | target[1] & candidate[1];
  assign close = target[0] & {PARTITIONS{head_end[0]}} | target[1] & {PARTITIONS{head_end[1]}};

  for (genvar entry = 0; entry < PARTITIONS; entry++) begin : gen_entry
    logic        tile_clk;
    logic [14:0] tile_q;
    logic        port_q;

    hsr_clock_gate u_tile_gate (
      .clk       (clk),
      .enable    (claim[entry]),
      .test_mode (test_mode),
      .gated_clk (tile_clk)
    );

    // Only the port whose candidate this entry is can claim it, so the select comes from registers.
    always_ff @(posedge tile_clk) begin
      tile_q <= candidate[1][entry] ? head_tile[1] : head_tile[0];
      port_q <= candidate[1][entry];
    end

    assign entry_tile[entry] = tile_q;
    assign entry_port[entry] = port_q;
  end

  // An entry holds its tile address until the partition's tile_done has pulsed and the tile-done request
  // has left on its shade port, whichever comes last. The request passes the row chain after the pulse, and
  // a new pass of the address must not send a request ahead of it on either port.
  logic [PARTITIONS-1:0] leaving;
  logic [PARTITIONS-1:0] finished;
  logic [PARTITIONS-1:0] left;
  logic [PARTITIONS-1:0] release_entry;

  for (genvar entry = 0; entry < PARTITIONS; entry++) begin : gen_release
    localparam int ROW = UPPER_ROW[entry] ? 1 : 0;

    assign leaving[entry] = done_left[ROW] & entry_open[entry] & (entry_tile[entry] == done_tile[ROW]);
  end

  assign finished = entry_finished | tile_done;
  assign left = entry_left | leaving;
  assign release_entry = finished & left;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_open <= '0;
      entry_ended <= '0;
      entry_finished <= '0;
      entry_left <= '0;
    end else begin
      entry_open <= claim | (entry_open & ~release_entry);
      entry_ended <= close | (entry_ended & ~claim & ~release_entry);
      entry_finished <= finished & ~release_entry;
      entry_left <= left & ~release_entry;
    end
  end

  // BLOCK CREDITS
  for (genvar entry = 0; entry < PARTITIONS; entry++) begin : gen_credit
    logic [3:0] count;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count <= 4'd8;
      end else if (blk_credit[entry] & ~bus_valid[entry]) begin
        count <= count + 4'd1;
      end else if (bus_valid[entry] & ~blk_credit[entry]) begin
        count <= count - 4'd1;
      end
    end

    assign credit_count[entry] = count;
  end

  // SPINE BUS
  for (genvar port = 0; port < 2; port++) begin : gen_bus
    logic         bus_clk;
    logic [239:0] bus_q;

    hsr_clock_gate u_bus_gate (
      .clk       (clk),
      .enable    (go[port]),
      .test_mode (test_mode),
      .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_q <= head_data[port];
    end

    assign bus_data[port] = bus_q;
  end

  always_ff @(posedge clk) begin
    bus_select <= target[1];
    if (!reset_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= send;
    end
  end

endmodule
