// Self-checking testbench of hsr_top, written from the interface note and the reference model.
`timescale 1ns/1ps

module hsr_tb;

  localparam int PARTITIONS = 8;             // most that hsr_top builds; the ring register gives the count
  localparam int STREAM_WORDS = 32768;
  localparam int EXPECT_WORDS = 65536;
  localparam int PASS_WORDS = 512;
  localparam int RING_WORDS = 256;
  localparam int KILL_SLOTS = 256;
  localparam logic [23:0] FAR = 24'hFFFFFF;

  // Ports close at the second clk edge after rst_n is sampled low: inputs sampled at that edge are
  // ignored, and outputs hold their reset values from that edge on, so the bench sees them one edge later.
  // ring_out_valid falls one ring cycle after ring_rst_n is sampled low.
  localparam int PORT_CLOSE = 2;
  localparam int RING_CLOSE = 1;
  localparam int END_SETTLE = 100;           // cycles from the last mask of a pass to its settled tile end

  // pass states
  localparam int IDLE = 0;
  localparam int OPEN = 1;
  localparam int ENDED = 2;
  localparam int DONE = 3;
  localparam int DROPPED = 4;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  clk_period = 1.0;
  real  ring_period = 10.0;

  // DESIGN PORTS
  logic         rast_valid [2];
  logic [239:0] rast_data [2];
  logic         rast_ready [2];
  logic         shd_valid [2];
  logic [159:0] shd_data [2];
  logic         shd_ready [2];
  logic         kill_valid [2];
  logic [23:0]  kill_data [2];
  logic         kill_credit [2];
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  hsr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rast0_valid    (rast_valid[0]),
    .rast0_data     (rast_data[0]),
    .rast0_ready    (rast_ready[0]),
    .rast1_valid    (rast_valid[1]),
    .rast1_data     (rast_data[1]),
    .rast1_ready    (rast_ready[1]),
    .shd0_valid     (shd_valid[0]),
    .shd0_data      (shd_data[0]),
    .shd0_ready     (shd_ready[0]),
    .shd1_valid     (shd_valid[1]),
    .shd1_data      (shd_data[1]),
    .shd1_ready     (shd_ready[1]),
    .kill0_valid    (kill_valid[0]),
    .kill0_data     (kill_data[0]),
    .kill0_credit   (kill_credit[0]),
    .kill1_valid    (kill_valid[1]),
    .kill1_data     (kill_data[1]),
    .kill1_credit   (kill_credit[1]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // VECTORS
  logic [319:0] stream0 [STREAM_WORDS];
  logic [319:0] stream1 [STREAM_WORDS];
  logic [287:0] expected [EXPECT_WORDS];
  logic [79:0]  passes [PASS_WORDS];
  logic [79:0]  ring_script [RING_WORDS];
  int           stream_length [2];
  int           pass_count;

  function automatic logic [319:0] record_at(int port, int index);
    return port == 0 ? stream0[index] : stream1[index];
  endfunction

  function automatic bit at_end(int port, int index);
    logic [319:0] record = record_at(port, index);
    return record[319];
  endfunction

  function automatic int segment_of(int port, int index);
    logic [319:0] record = record_at(port, index);
    return int'(record[287:280]);
  endfunction

  function automatic int gap_of(int port, int index);
    logic [319:0] record = record_at(port, index);
    return int'(record[311:304]);
  endfunction

  function automatic int pass_port_of(int number);
    return int'(passes[number][15]);
  endfunction

  // RUN SETTINGS
  string test = "workload";
  int    latency_min = 128;
  int    latency_max = 384;
  int    ready_percent = 100;      // shade ready probability
  bit    stall_bursts = 1'b0;      // long shade stalls on top of ready_percent
  bit    reset_probes = 1'b0;      // garbage on the inputs during a core reset, masks without credit after it
  int    spend_at_once = 0;        // cycles after a reset in which every credit is spent at once
  bit    inject_token_errors = 1'b0;
  bit    inject_slot_errors = 1'b0;
  bit    strict_ring_latency = 1'b0;
  bit    ring_trace = 1'b0;
  int    watchdog_cycles = 200000;
  int    progress_limit = 0;       // cycles without a transfer on any port that count as a hang; 0: off
  int    settle_gap = 5;           // cycles from a mask to the block that must see its commit

  // RANDOM NUMBERS
  // Own generator, so the runs repeat exactly whatever seed the simulator is given.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] value = next_random();
    return low + int'(value % 32'(high - low + 1));
  endfunction

  // ERRORS
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %0t, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // PARTITIONS AND SETTINGS SEEN BY THE CORE
  int          partitions = PARTITIONS;
  logic [7:0]  full_mask = 8'hFF;
  int          ring_latency = PARTITIONS + 2;
  logic [7:0]  ring_enable = 8'hFF;
  logic [6:0]  ring_limit [PARTITIONS];
  logic [7:0]  core_enable = 8'hFF;
  logic [7:0]  previous_enable = 8'hFF;
  longint      enable_changed = -1000;
  int          core_limit [PARTITIONS];
  int          previous_limit [PARTITIONS];
  longint      limit_changed = -1000;

  function automatic int effective_limit(logic [6:0] value);
    return (value == 0 || value > 64) ? 64 : int'(value);
  endfunction

  // PASS STATE
  int          pass_state [PASS_WORDS];
  int          pass_port [PASS_WORDS];
  int          pass_partition [PASS_WORDS];
  int          pass_punch [PASS_WORDS];       // next stream record to match a punch-through request
  bit          pass_finals [PASS_WORDS];
  int          pass_sent [PASS_WORDS];
  int          pass_unreturned [PASS_WORDS];
  logic [7:0]  pass_allowed [PASS_WORDS];
  bit          pass_opened_disabled [PASS_WORDS];
  longint      pass_last_kill [PASS_WORDS];
  bit          pass_clean_end [PASS_WORDS];   // every commit was done before the tile end was taken
  int          pass_after [PASS_WORDS];       // next pass of the same tile, taken later
  longint      pass_taken [PASS_WORDS];       // cycle in which its port took the first block
  longint      pass_head [PASS_WORDS];        // cycle in which the first block reached its port's head; -1 before
  longint      pass_first_request [PASS_WORDS];
  longint      pass_done_cycle [PASS_WORDS];
  bit          pass_out_of_turn [PASS_WORDS];
  int          tile_pass [32768];             // first pass of the tile's current list
  logic [7:0]  lanes_sent [EXPECT_WORDS];
  logic [1:0]  finals_of_block [EXPECT_WORDS];
  int          tiles_done = 0;
  int          tiles_done_since_ring_reset = 0;
  int          dropped_after_end = 0;

  // RASTERIZER STATE
  int          position [2];
  int          segment [2];
  int          gap_left [2];
  bit          traffic_go = 1'b0;
  longint      accepted [2];
  longint      accepted_total = 0;
  bit          stream_done [2];
  int          behind_head [2];               // pass whose first block may stand behind the port's head
  longint      last_progress = 0;

  // SHADER STATE
  int          credits [2];
  bit          kill_due_valid [2][KILL_SLOTS];
  longint      kill_due_cycle [2][KILL_SLOTS];
  logic [23:0] kill_due_data [2][KILL_SLOTS];
  int          kill_due_pass [2][KILL_SLOTS];
  int          kill_pending [2];
  int          unreturned [PARTITIONS];
  int          token_errors_sent [PARTITIONS];
  int          kill_errors_sent = 0;
  int          injected [2];
  int          slot_injected [2];
  bit          slot_error_sent [2][KILL_SLOTS];
  bit          held_valid [2];
  logic [159:0] held_data [2];
  int          credit_pulses_after_reset [2];
  longint      last_credit_cycle [2];

  longint      last_mask_cycle = -1;
  bit          edge_mask_valid [2];
  logic [23:0] edge_mask_data [2];
  logic [6:0]  slot_block [PARTITIONS][64];   // block index of the last request seen for each queue slot
  bit          slot_known [PARTITIONS][64];
  int          allocations [PARTITIONS];
  int          tail_injected [PARTITIONS];
  int          checked_blocks = 0;           // blocks held to one final request
  int          stall_left [2];
  bit          shade_held [2];
  int          blocks_while_disabled [2];
  logic [7:0]  held_for_reset = 8'h00;     // partitions whose masks wait for the next reset edge

  // RESET STATE
  bit          in_reset = 1'b1;
  longint      reset_fell = 1;       // the first clk edge samples rst_n low
  longint      reset_rose = -1;
  bit          reloaded = 1'b0;
  bit          reset_ending = 1'b0;   // the next edge samples rst_n high

  // STEADY WINDOW
  longint      window_start_cycle = -1;
  longint      window_start_blocks = 0;
  longint      window_end_cycle = -1;
  longint      window_end_blocks = 0;

  // REQUEST CHECKS
  function automatic bit in_flight(int number);
    return pass_state[number] == OPEN || pass_state[number] == ENDED;
  endfunction

  function automatic bit punch_fits(int number, logic [159:0] data);
    logic [319:0] record;
    for (int index = pass_punch[number]; index < int'(passes[number][55:40]); index++) begin
      record = record_at(pass_port_of(number), index);
      if (int'(record[279:264]) == number && (record[239:238] == 2'd1 || record[239:238] == 2'd2)
          && record[6:0] == data[8:2] && record[237:222] == data[47:32] && (data[31:24] & ~record[263:256]) == 0
          && (record[255:248] & ~data[31:24]) == 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit final_fits(int number, logic [159:0] data);
    int           word = number * 128 + int'(data[8:2]);
    logic [287:0] expect_row = expected[word];
    logic [15:0]  tag;
    if (pass_state[number] != ENDED || data[31:24] == 0)
      return 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      if (!data[24 + lane])
        continue;
      tag = data[32 + 16 * lane +: 16];
      if (!expect_row[lane] || lanes_sent[word][lane])
        return 1'b0;
      if (tag != expect_row[16 + 16 * lane +: 16]
          && !(expect_row[8 + lane] && tag == expect_row[144 + 16 * lane +: 16]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit request_fits(int number, int port, logic [159:0] data);
    if (pass_port[number] >= 0 && pass_port[number] != port)
      return 1'b0;
    case (data[1:0])
      2'd0: return final_fits(number, data);
      2'd1: return punch_fits(number, data);
      default: return pass_state[number] == ENDED && pass_unreturned[number] == 0
                      && pass_sent[number] == int'(passes[number][79:56]);
    endcase
  endfunction

  function automatic string pass_name(int number);
    return $sformatf("the pass taken on rast%0d in cycle %0d", pass_port_of(number), pass_taken[number]);
  endfunction

  // Of two passes of one tile taken in the same cycle, the one on rast0 counts as taken first.
  function automatic bit taken_before(int first, int second);
    return pass_taken[first] < pass_taken[second]
           || pass_taken[first] == pass_taken[second] && pass_port_of(first) < pass_port_of(second);
  endfunction

  // Passes of one tile on one port go in the port's order. Across the ports, a pass taken first goes first
  // once its first block is at the head of its port no later than the other's. A first block held behind a
  // waiting block of its port holds back nothing of the other port, so there the order is free.
  function automatic bit goes_before(int first, int second);
    if (!taken_before(first, second))
      return 1'b0;
    if (pass_port_of(first) == pass_port_of(second))
      return 1'b1;
    return pass_head[first] >= 0 && (pass_head[second] < 0 || pass_head[first] <= pass_head[second]);
  endfunction

  function automatic bit sending(int number);
    return in_flight(number) && pass_first_request[number] >= 0;
  endfunction

  function automatic bit turn_come(int number);
    for (int other = tile_pass[passes[number][14:0]]; other >= 0; other = pass_after[other])
      if (other != number && in_flight(other) && (sending(other) || goes_before(other, number)))
        return 1'b0;
    return 1'b1;
  endfunction

  // The pass that a request belongs to. Passes of one tile never send at the same time, so a request goes to
  // the pass of its tile that is sending, else to the first listed one that it fits and whose turn has come,
  // else to the first that it fits. A pass that leaves out of turn is then still checked against its own
  // blocks, and a request that fits none is checked against the first open pass.
  function automatic int find_pass(logic [14:0] tile, int port, logic [159:0] data, string what);
    int first = -1;
    int fitting = -1;
    for (int number = tile_pass[tile]; number >= 0; number = pass_after[number])
      if (in_flight(number)) begin
        if (sending(number) && request_fits(number, port, data))
          return number;
        if (fitting < 0 && request_fits(number, port, data) && turn_come(number))
          fitting = number;
        if (first < 0)
          first = number;
      end
    for (int number = tile_pass[tile]; number >= 0 && fitting < 0; number = pass_after[number])
      if (in_flight(number) && request_fits(number, port, data))
        fitting = number;
    if (first < 0)
      fail($sformatf("%s request for tile %h on port %0d, which has no open pass", what, tile, port));
    return fitting >= 0 ? fitting : first;
  endfunction

  // A pass sends nothing while another pass of its tile is sending, or while one that goes before it has not
  // sent its tile-done. That covers a tile address that returns while its earlier pass drains, and blocks of
  // one tile waiting on both ports.
  task automatic check_turn(int port, int number, logic [159:0] data, string what);
    logic [14:0] tile = data[23:9];
    string       request = data[1:0] == 2'd2 ? "tile-done request"
                           : $sformatf("%s request for block %0d", what, data[8:2]);
    for (int other = tile_pass[tile]; other >= 0; other = pass_after[other])
      if (other != number && in_flight(other) && (sending(other) || goes_before(other, number))
          && !pass_out_of_turn[number]) begin
        pass_out_of_turn[number] = 1'b1;
        fail($sformatf("tile %h: %s of %s left on shd%0d before the tile-done of %s", tile, request,
                       pass_name(number), port, pass_name(other)));
      end
  endtask

  task automatic schedule_kill(int port, int number, logic [15:0] token, logic [7:0] kill, logic [7:0] lanes,
                               int latency);
    int slot = -1;
    for (int index = 0; index < KILL_SLOTS; index++)
      if (!kill_due_valid[port][index]) begin
        slot = index;
        break;
      end
    if (slot < 0) begin
      fail("shader return store full");
      return;
    end
    // Kill bits of lanes that did not pass are ignored by the design, so they carry noise.
    kill_due_valid[port][slot] = 1'b1;
    slot_error_sent[port][slot] = 1'b0;
    kill_due_cycle[port][slot] = cycle + longint'(latency);
    kill_due_data[port][slot] = {token, (kill & lanes) | (8'(next_random()) & ~lanes)};
    kill_due_pass[port][slot] = number;
    kill_pending[port]++;
  endtask

  task automatic check_punch(int port, int number, logic [159:0] data);
    logic [14:0] tile = data[23:9];
    logic [6:0]  index = data[8:2];
    logic [7:0]  lanes = data[31:24];
    logic [15:0] tag = data[47:32];
    logic [15:0] token = data[63:48];
    int          partition = int'(token[15:13]);
    int          last;
    int          limit;
    int          latency;
    bit          matched = 1'b0;
    logic [319:0] record;
    if (number < 0)
      return;
    if (pass_finals[number])
      fail($sformatf("punch-through request for tile %h block %0d after a final request", tile, index));
    if (token[6:0] != index)
      fail($sformatf("token block index %0d differs from the request's block %0d", token[6:0], index));
    if (partition % 2 != port || partition >= partitions)
      fail($sformatf("partition %0d answered on shade port %0d", partition, port));
    if (!pass_allowed[number][partition])
      fail($sformatf("tile %h served by partition %0d, outside the enabled set %b", tile, partition, pass_allowed[number]));
    if (pass_partition[number] < 0)
      pass_partition[number] = partition;
    else if (pass_partition[number] != partition)
      fail($sformatf("tile %h moved from partition %0d to %0d", tile, pass_partition[number], partition));
    if (lanes == 0)
      fail($sformatf("punch-through request for tile %h block %0d with no lane", tile, index));
    slot_block[partition][token[12:7]] = token[6:0];
    slot_known[partition][token[12:7]] = 1'b1;
    allocations[partition]++;
    // a mask still to come after the tile end can leave lanes pending at the first pass
    if (pass_state[number] == ENDED)
      pass_clean_end[number] = 1'b0;

    // Match the next punch-through block of the pass; one skipped on the way may only be one that can fail whole.
    last = int'(passes[number][55:40]);
    while (pass_punch[number] < last && !matched) begin
      record = record_at(pass_port_of(number), pass_punch[number]);
      pass_punch[number]++;
      if (int'(record[279:264]) != number || !(record[239:238] == 2'd1 || record[239:238] == 2'd2))
        continue;
      if (record[6:0] == index && record[237:222] == tag && (lanes & ~record[263:256]) == 0
          && (record[255:248] & ~lanes) == 0) begin
        matched = 1'b1;
        latency = record[303:288] != 0 ? int'(record[303:288]) : random_range(latency_min, latency_max);
        schedule_kill(port, number, token, record[247:240], lanes, latency);
        pass_unreturned[number]++;
        unreturned[partition]++;
        // Entries held never pass the limit that the core holds when it allocates one.
        limit = core_limit[partition];
        if (cycle - limit_changed < 64 && previous_limit[partition] > limit)
          limit = previous_limit[partition];
        if (unreturned[partition] > limit)
          fail($sformatf("partition %0d holds %0d requests without masks, over its queue limit %0d", partition,
                         unreturned[partition], limit));
      end else if (record[255:248] != 0) begin
        fail($sformatf("tile %h: punch-through block %0d (tag %h, lanes %b) sent no request", tile, record[6:0],
                       record[237:222], record[255:248]));
      end
    end
    if (!matched)
      fail($sformatf("punch-through request tile %h block %0d tag %h lanes %b matches no block", tile, index, tag, lanes));
  endtask

  task automatic check_final(int port, int number, logic [159:0] data);
    logic [14:0]  tile = data[23:9];
    logic [6:0]   index = data[8:2];
    logic [7:0]   lanes = data[31:24];
    int           word;
    logic [287:0] expect_row;
    logic [15:0]  tag;
    if (number < 0)
      return;
    if (pass_state[number] != ENDED)
      fail($sformatf("final request for tile %h block %0d before its tile end", tile, index));
    pass_finals[number] = 1'b1;
    word = number * 128 + int'(index);
    expect_row = expected[word];
    if (finals_of_block[word] == 2'd2)
      fail($sformatf("tile %h block %0d: a third final request", tile, index));
    else
      finals_of_block[word]++;
    // With every commit done before the tile end, every lane is final when the resolver first reads the block.
    if (finals_of_block[word] == 2'd2 && pass_clean_end[number])
      fail($sformatf("tile %h block %0d: a second final request, although every kill mask had committed before the tile end",
                     tile, index));
    if (finals_of_block[word] == 2'd1 && pass_clean_end[number] && (expect_row[7:0] & ~expect_row[15:8]) != 0)
      checked_blocks++;
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane])
        continue;
      tag = data[32 + 16 * lane +: 16];
      if (!expect_row[lane])
        fail($sformatf("tile %h block %0d lane %0d: tag %h sent, but nothing is visible", tile, index, lane, tag));
      else if (lanes_sent[word][lane])
        fail($sformatf("tile %h block %0d lane %0d: sent twice", tile, index, lane));
      else if (tag != expect_row[16 + 16 * lane +: 16]
               && !(expect_row[8 + lane] && tag == expect_row[144 + 16 * lane +: 16]))
        fail($sformatf("tile %h block %0d lane %0d: tag %h, expected %h%s", tile, index, lane, tag,
                       expect_row[16 + 16 * lane +: 16],
                       expect_row[8 + lane] ? $sformatf(" or %h", expect_row[144 + 16 * lane +: 16]) : ""));
      if (expect_row[lane] && !lanes_sent[word][lane]) begin
        lanes_sent[word][lane] = 1'b1;
        pass_sent[number]++;
      end
    end
  endtask

  task automatic check_done(int port, int number, logic [159:0] data);
    logic [14:0] tile = data[23:9];
    int          last;
    logic [319:0] record;
    logic [287:0] expect_row;
    if (number < 0)
      return;
    if (data[8:2] != 0 || data[31:24] != 0)
      fail($sformatf("tile-done for tile %h carries block %0d and lanes %b", tile, data[8:2], data[31:24]));
    if (pass_state[number] != ENDED)
      fail($sformatf("tile-done for tile %h before its tile end", tile));
    if (pass_unreturned[number] != 0)
      fail($sformatf("tile-done for tile %h while %0d kill masks are still with the shader", tile,
                     pass_unreturned[number]));
    last = int'(passes[number][55:40]);
    while (pass_punch[number] < last) begin
      record = record_at(pass_port_of(number), pass_punch[number]);
      pass_punch[number]++;
      if (int'(record[279:264]) == number && (record[239:238] == 2'd1 || record[239:238] == 2'd2)
          && record[255:248] != 0)
        fail($sformatf("tile %h: punch-through block %0d (tag %h) sent no request", tile, record[6:0], record[237:222]));
    end
    if (pass_sent[number] != int'(passes[number][79:56])) begin
      fail($sformatf("tile %h: %0d visible lanes sent, %0d expected", tile, pass_sent[number], passes[number][79:56]));
      for (int index = 0; index < 128; index++) begin
        expect_row = expected[number * 128 + index];
        if ((expect_row[7:0] & ~lanes_sent[number * 128 + index]) != 0)
          fail($sformatf("tile %h block %0d: lanes %b never sent", tile, index,
                         expect_row[7:0] & ~lanes_sent[number * 128 + index]));
      end
    end
    pass_state[number] = DONE;
    pass_done_cycle[number] = cycle;
    tiles_done++;
    tiles_done_since_ring_reset++;
  endtask

  task automatic take_request(int port, logic [159:0] data);
    int    number;
    string what;
    if (data[1:0] == 2'd3) begin
      fail($sformatf("request of kind 3 on shade port %0d", port));
      return;
    end
    what = data[1:0] == 2'd0 ? "final" : data[1:0] == 2'd1 ? "punch-through" : "tile-done";
    number = find_pass(data[23:9], port, data, what);
    if (number < 0)
      return;
    if (pass_first_request[number] < 0)
      pass_first_request[number] = cycle;
    check_turn(port, number, data, what);
    if (pass_port[number] < 0)
      pass_port[number] = port;
    else if (pass_port[number] != port)
      fail($sformatf("tile %h: requests on both shade ports", data[23:9]));
    case (data[1:0])
      2'd0: check_final(port, number, data);
      2'd1: check_punch(port, number, data);
      default: check_done(port, number, data);
    endcase
  endtask

  // RASTERIZER
  task automatic open_pass(int port, int number);
    logic [14:0] tile = passes[number][14:0];
    int          last = -1;
    bit          open = 1'b0;
    for (int earlier = tile_pass[tile]; earlier >= 0; earlier = pass_after[earlier]) begin
      if (pass_state[earlier] == OPEN && pass_port_of(earlier) == port)
        fail($sformatf("tile %h opened twice on port %0d", tile, port));
      open |= in_flight(earlier);
      last = earlier;
    end
    // The port may take the first block of the new pass into its input register, where it waits.
    if (open)
      pass_after[last] = number;
    else
      tile_pass[tile] = number;
    pass_after[number] = -1;
    pass_taken[number] = cycle;
    pass_head[number] = -1;
    behind_head[port] = number;
    pass_state[number] = OPEN;
    pass_allowed[number] = (cycle - enable_changed < 64) ? (core_enable | previous_enable) : core_enable;
    // A tile taken while every partition is disabled waits at the port for any one to be enabled again.
    pass_opened_disabled[number] = core_enable == 0 && cycle - enable_changed > 20;
    if (pass_allowed[number] == 0)
      pass_allowed[number] = 8'hFF;
  endtask

  task automatic accept_block(int port);
    logic [319:0] record = record_at(port, position[port]);
    int           number = int'(record[279:264]);
    if (position[port] == int'(passes[number][39:24]))
      open_pass(port, number);
    else if (pass_state[number] != OPEN)
      fail($sformatf("port %0d: block of pass %0d accepted in state %0d", port, number, pass_state[number]));
    if (record[239:238] == 2'd3) begin
      pass_state[number] = ENDED;
      pass_clean_end[number] = settled(port, number) && cycle >= pass_last_kill[number] + END_SETTLE;
    end
    if (pass_opened_disabled[number] && core_enable == 0)
      blocks_while_disabled[port]++;
    accepted[port]++;
    accepted_total++;
    position[port]++;
    gap_left[port] = gap_of(port, position[port]);
  endtask

  function automatic logic [239:0] noise();
    logic [239:0] value;
    for (int word = 0; word < 8; word++)
      value[30 * word +: 30] = 30'(next_random());
    return value;
  endfunction

  // A settled block waits until every punch-through block before it in its pass has sent its request and had
  // its mask back, and until settle_gap cycles after the last mask, so that its test comes after that commit.
  function automatic bit settled(int port, int number);
    logic [319:0] record;
    if (pass_unreturned[number] != 0 || cycle < pass_last_kill[number] + longint'(settle_gap))
      return 1'b0;
    for (int index = pass_punch[number]; index < position[port]; index++) begin
      record = record_at(port, index);
      if (int'(record[279:264]) == number && (record[239:238] == 2'd1 || record[239:238] == 2'd2)
          && record[255:248] != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // RESET ACTIONS
  task automatic drop_everything();
    for (int number = 0; number < pass_count; number++)
      if (pass_state[number] == OPEN || pass_state[number] == ENDED) begin
        if (pass_state[number] == ENDED)
          dropped_after_end++;
        pass_state[number] = DROPPED;
      end
    for (int port = 0; port < 2; port++) begin
      for (int slot = 0; slot < KILL_SLOTS; slot++)
        kill_due_valid[port][slot] = 1'b0;
      kill_pending[port] = 0;
      credits[port] = 0;
      held_valid[port] = 1'b0;
      credit_pulses_after_reset[port] = 0;
      // the rasterizer restarts at its next segment
      while (!at_end(port, position[port]) && segment_of(port, position[port]) <= segment[port])
        position[port]++;
      segment[port]++;
      gap_left[port] = 0;
      behind_head[port] = -1;
    end
    // requests dropped by the reset may have taken slots unseen
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      unreturned[partition] = 0;
      for (int slot = 0; slot < 64; slot++)
        slot_known[partition][slot] = 1'b0;
    end
    for (int number = 0; number < pass_count; number++)
      pass_unreturned[number] = 0;
  endtask

  // A mask sampled at the edge after rst_n is sampled low is still taken, and the reset then drops it in
  // flight. A waiting slot of the lowest partition that has one is named, so it is never a token error.
  task automatic pick_edge_mask(int port);
    int pick = -1;
    edge_mask_valid[port] = 1'b0;
    if (credits[port] == 0)
      return;
    for (int slot = 0; slot < KILL_SLOTS; slot++)
      if (kill_due_valid[port][slot]
          && (pick < 0 || kill_due_data[port][slot][23:21] < kill_due_data[port][pick][23:21]))
        pick = slot;
    if (pick < 0)
      return;
    edge_mask_valid[port] = 1'b1;
    edge_mask_data[port] = kill_due_data[port][pick];
  endtask

  // With a queue limit of one, the slot after the only waiting entry is the tail, and its block index is
  // known once the partition has been round the queue.
  function automatic bit tail_ready(int port, int pick);
    int         partition = int'(kill_due_data[port][pick][23:21]);
    logic [5:0] tail = 6'(kill_due_data[port][pick][20:15] + 6'd1);
    return core_limit[partition] == 1 && cycle - limit_changed > 200 && unreturned[partition] == 1
           && slot_known[partition][tail];
  endfunction

  task automatic report_open_passes();
    for (int number = 0; number < pass_count; number++)
      if (in_flight(number))
        $display("open: tile %h, %s, %s, first request in cycle %0d", passes[number][14:0], pass_name(number),
                 pass_state[number] == OPEN ? "open" : "ended", pass_first_request[number]);
  endtask

  // CYCLE BY CYCLE
  always @(posedge clk) begin
    logic [319:0] record;
    int           pick;
    int           partition;
    logic [5:0]   tail;
    cycle = cycle + 1;

    // reset edges as the design samples them
    if (!rst_n && !in_reset) begin
      in_reset = 1'b1;
      reset_fell = cycle;
      reloaded = 1'b0;
      if (reset_probes)
        for (int port = 0; port < 2; port++)
          pick_edge_mask(port);
      held_for_reset = 8'h00;
      drop_everything();
    end else if (rst_n && in_reset) begin
      in_reset = 1'b0;
      reset_rose = cycle;
    end

    for (int port = 0; port < 2; port++) begin
      // Ready is low exactly while a block stands behind the port's head, so a first block taken there
      // reached the head at the edge before ready is seen high again.
      if (behind_head[port] >= 0 && rast_ready[port]) begin
        pass_head[behind_head[port]] = cycle - 1;
        behind_head[port] = -1;
      end

      // rasterizer handshake
      if (in_reset || cycle == reset_rose) begin
        if (cycle - reset_fell > PORT_CLOSE && rast_ready[port])
          fail($sformatf("rast%0d_ready high during reset", port));
      end else if (rast_valid[port] && rast_ready[port]) begin
        // The core reloads its settings from the ring registers before the first transfer after a reset.
        if (!reloaded) begin
          reloaded = 1'b1;
          core_enable = ring_enable;
          for (int partition = 0; partition < PARTITIONS; partition++)
            core_limit[partition] = effective_limit(ring_limit[partition]);
        end
        accept_block(port);
        last_progress = cycle;
      end

      // shade request handshake and the rules on shdN
      if (in_reset) begin
        if (cycle - reset_fell > PORT_CLOSE && shd_valid[port])
          fail($sformatf("shd%0d_valid high during reset", port));
        held_valid[port] = 1'b0;
      end else begin
        if (held_valid[port] && (!shd_valid[port] || shd_data[port] != held_data[port]))
          fail($sformatf("shd%0d dropped or changed a request before it was taken", port));
        if (shd_valid[port] && shd_ready[port]) begin
          take_request(port, shd_data[port]);
          last_progress = cycle;
        end
        held_valid[port] = shd_valid[port] && !shd_ready[port];
        held_data[port] = shd_data[port];
      end

      // credits
      if (in_reset) begin
        if (cycle - reset_fell > PORT_CLOSE && kill_credit[port])
          fail($sformatf("kill%0d_credit pulse during reset", port));
      end else if (kill_credit[port]) begin
        credits[port]++;
        if (credits[port] > 4)
          fail($sformatf("kill%0d: shader holds %0d credits", port, credits[port]));
        if (credit_pulses_after_reset[port] == 0 && cycle - reset_rose > 16)
          fail($sformatf("kill%0d: first credit %0d cycles after reset", port, cycle - reset_rose));
        if (credit_pulses_after_reset[port] > 0 && credit_pulses_after_reset[port] < 4
            && cycle != last_credit_cycle[port] + 1)
          fail($sformatf("kill%0d: initial credits not on consecutive cycles", port));
        credit_pulses_after_reset[port]++;
        last_credit_cycle[port] = cycle;
      end
    end

    // drive the rasterizer ports for the next cycle
    for (int port = 0; port < 2; port++) begin
      record = record_at(port, position[port]);
      if (in_reset && reset_probes && !reset_ending) begin
        rast_valid[port] <= 1'b1;
        rast_data[port] <= noise();
      end else if (in_reset || !traffic_go || record[319] || int'(record[287:280]) != segment[port]) begin
        rast_valid[port] <= 1'b0;
        stream_done[port] = !in_reset && (record[319] || int'(record[287:280]) != segment[port]);
      end else if (gap_left[port] > 0) begin
        rast_valid[port] <= 1'b0;
        gap_left[port]--;
      end else if (record[312] && !settled(port, int'(record[279:264]))) begin
        rast_valid[port] <= 1'b0;
      end else if (record[312] && record[239:238] == 2'd3 && cycle < pass_last_kill[int'(record[279:264])] + END_SETTLE) begin
        rast_valid[port] <= 1'b0;
      end else begin
        rast_valid[port] <= 1'b1;
        rast_data[port] <= record[239:0];
      end
    end

    // drive shade ready
    for (int port = 0; port < 2; port++) begin
      if (stall_bursts && stall_left[port] == 0 && random_range(0, 999) < 2)
        stall_left[port] = random_range(50, 400);
      if (shade_held[port]) begin
        shd_ready[port] <= 1'b0;
      end else if (stall_left[port] > 0) begin
        shd_ready[port] <= 1'b0;
        stall_left[port]--;
      end else if (ready_percent >= 100)
        shd_ready[port] <= 1'b1;
      else
        shd_ready[port] <= random_range(0, 99) < ready_percent;
    end

    // drive kill masks: one per port and cycle while a credit is held
    for (int port = 0; port < 2; port++) begin
      kill_valid[port] <= 1'b0;
      if (in_reset) begin
        if (edge_mask_valid[port]) begin
          kill_valid[port] <= 1'b1;
          kill_data[port] <= edge_mask_data[port];
          edge_mask_valid[port] = 1'b0;
        // noise sampled from the edge at which the port closes; it must not be counted
        end else if (reset_probes && cycle - reset_fell >= PORT_CLOSE - 1 && !reset_ending && random_range(0, 3) == 0) begin
          kill_valid[port] <= 1'b1;
          kill_data[port] <= 24'(next_random());
        end
      end else if (reset_probes && cycle == reset_rose) begin
        // A mask before the first credit is a protocol error that the design counts.
        kill_valid[port] <= 1'b1;
        kill_data[port] <= {3'(port ^ 1), 5'h1F, 16'(next_random())};
        kill_errors_sent++;
      end else if (credits[port] > 0 && spend_at_once > 0 && cycle - reset_rose < longint'(spend_at_once)) begin
        // Spend each credit at once on a mask for the other row, which is taken and dropped.
        kill_valid[port] <= 1'b1;
        kill_data[port] <= {3'(port ^ 1), 5'(next_random()), 16'(next_random())};
        credits[port]--;
      end else if (reset_probes && spend_at_once > 0 && cycle - reset_rose < longint'(spend_at_once)) begin
        // A mask in every cycle without a credit between the spent ones. Over a run they carry into the
        // upper bits of KILL_ERRORS, and some fall in the same cycle on both ports.
        kill_valid[port] <= 1'b1;
        kill_data[port] <= {3'(port ^ 1), 5'(next_random()), 16'(next_random())};
        kill_errors_sent++;
      end else if (credits[port] > 0 && kill_pending[port] > 0) begin
        pick = -1;
        for (int slot = 0; slot < KILL_SLOTS; slot++)
          if (kill_due_valid[port][slot] && kill_due_cycle[port][slot] <= cycle
              && !held_for_reset[kill_due_data[port][slot][23:21]]) begin
            pick = slot;
            break;
          end
        if (pick >= 0) begin
          if (inject_token_errors && injected[port] < 3) begin
            // A wrong block index first; the partition drops and counts it, and waits for the right mask.
            kill_valid[port] <= 1'b1;
            kill_data[port] <= kill_due_data[port][pick] ^ 24'h000100;
            token_errors_sent[kill_due_data[port][pick][23:21]]++;
            injected[port]++;
          end else if (inject_slot_errors && !slot_error_sent[port][pick] && tail_ready(port, pick)) begin
            // The next slot is the queue's tail, which is not waiting. Its block index from the last time
            // round the queue is sent, so only the slot state can reject the mask.
            partition = int'(kill_due_data[port][pick][23:21]);
            tail = 6'(kill_due_data[port][pick][20:15] + 6'd1);
            kill_valid[port] <= 1'b1;
            kill_data[port] <= {3'(partition), tail, slot_block[partition][tail], 8'hFF};
            token_errors_sent[partition]++;
            slot_error_sent[port][pick] = 1'b1;
            tail_injected[partition]++;
          end else if (inject_slot_errors && slot_injected[port] < 4 && !slot_error_sent[port][pick]) begin
            kill_valid[port] <= 1'b1;
            kill_data[port] <= {kill_due_data[port][pick][23:21], 6'(kill_due_data[port][pick][20:15] + 6'd1),
                                kill_due_data[port][pick][14:0]};
            token_errors_sent[kill_due_data[port][pick][23:21]]++;
            slot_error_sent[port][pick] = 1'b1;
            slot_injected[port]++;
          end else begin
            kill_valid[port] <= 1'b1;
            kill_data[port] <= kill_due_data[port][pick];
            kill_due_valid[port][pick] = 1'b0;
            kill_pending[port]--;
            pass_last_kill[kill_due_pass[port][pick]] = cycle;
            last_mask_cycle = cycle;
            last_progress = cycle;
            pass_unreturned[kill_due_pass[port][pick]]--;
            unreturned[kill_due_data[port][pick][23:21]]--;
          end
          credits[port]--;
        end
      end
    end

    // steady window of the workload
    if (window_start_cycle < 0 && accepted[0] >= 2000 && accepted[1] >= 2000) begin
      window_start_cycle = cycle;
      window_start_blocks = accepted_total;
    end
    if (window_start_cycle >= 0 && window_end_cycle < 0 && (stream_done[0] || stream_done[1])) begin
      window_end_cycle = cycle;
      window_end_blocks = accepted_total;
    end

    if (cycle > longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
      finish_run();
    end

    // no progress
    if (progress_limit > 0 && traffic_go && !in_reset && !all_passes_settled()
        && cycle - last_progress > longint'(progress_limit)) begin
      fail($sformatf("hang: no block, request or mask for %0d cycles, rast_ready %b%b, shd_valid %b%b",
                     progress_limit, rast_ready[1], rast_ready[0], shd_valid[1], shd_valid[0]));
      report_open_passes();
      finish_run();
    end
  end

  // RING MASTER
  longint ring_cycle = 0;
  bit     ring_in_reset = 1'b1;
  longint ring_reset_fell = 1;   // the first ring_clk edge samples ring_rst_n low
  logic [15:0] ring_seen [$];
  longint ring_seen_cycle [$];
  longint ring_entered [$];

  // Flits in and out are stamped with the ring cycle at which they are sampled.
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring_reset_fell = ring_cycle;
    end else if (ring_rst_n && ring_in_reset) begin
      ring_in_reset = 1'b0;
    end
    if (ring_in_reset) begin
      if (ring_cycle - ring_reset_fell > RING_CLOSE && ring_out_valid)
        fail("ring_out_valid high during ring reset");
    end else begin
      if (ring_out_valid) begin
        ring_seen.push_back(ring_out_data);
        ring_seen_cycle.push_back(ring_cycle);
      end
      if (ring_in_valid)
        ring_entered.push_back(ring_cycle);
      if (ring_trace && (ring_in_valid || ring_out_valid))
        $display("ring %0d: in %b %h out %b %h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    end
  end

  task automatic ring_forget();
    ring_seen.delete();
    ring_seen_cycle.delete();
    ring_entered.delete();
  endtask

  // Inputs driven from sequences change a little after the clock edge, so no process can see them change
  // at the edge itself.
  task automatic ring_align();
    @(posedge ring_clk);
    #(ring_period * 0.1);
  endtask

  task automatic ring_send(logic [15:0] header, logic [15:0] data, bit header_only);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    ring_align();
    if (!header_only) begin
      ring_in_data = data;
      ring_align();
    end
    ring_in_valid = 1'b0;
    ring_in_data = 16'(next_random());
  endtask

  task automatic ring_next_flit(output bit found, output logic [15:0] data, output longint latency);
    int waited = 0;
    found = 1'b0;
    data = '0;
    latency = 0;
    while ((ring_seen.size() == 0 || ring_entered.size() == 0) && waited < 4 * ring_latency) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_seen.size() == 0 || ring_entered.size() == 0)
      return;
    found = 1'b1;
    data = ring_seen.pop_front();
    latency = ring_seen_cycle.pop_front() - ring_entered.pop_front();
  endtask

  // Takes the packet that comes back for the oldest one sent and gives back its data flit.
  task automatic ring_receive(logic [15:0] header, bit header_only, output logic [15:0] data);
    bit     found;
    longint latency;
    logic [15:0] flit;
    data = '0;
    ring_next_flit(found, flit, latency);
    if (!found) begin
      fail($sformatf("ring packet %h did not return", header));
      return;
    end
    if (flit != header)
      fail($sformatf("ring header %h returned as %h", header, flit));
    if (strict_ring_latency && latency != ring_latency)
      fail($sformatf("ring header %h took %0d ring cycles, expected %0d", header, latency, ring_latency));
    if (header_only) begin
      repeat (2) @(posedge ring_clk);
      if (ring_seen.size() != 0)
        fail($sformatf("ring header %h without data came back with a flit", header));
      return;
    end
    ring_next_flit(found, data, latency);
    if (!found)
      fail($sformatf("ring packet %h lost its data flit", header));
    else if (strict_ring_latency && latency != ring_latency)
      fail($sformatf("ring data of %h took %0d ring cycles, expected %0d", header, latency, ring_latency));
  endtask

  task automatic ring_note_write(logic [15:0] header, logic [15:0] data);
    int node = int'(header[13:10]);
    if (header[15:14] != 2'd1)
      return;
    if (node == 0 && header[7:0] == 8'h02) begin
      ring_enable = data[7:0] & full_mask;
      previous_enable = core_enable;
      core_enable = data[7:0] & full_mask;
      enable_changed = cycle;
    end else if (node >= 1 && node <= partitions && header[7:0] == 8'h00) begin
      ring_limit[node - 1] = data[6:0];
      previous_limit[node - 1] = core_limit[node - 1];
      core_limit[node - 1] = effective_limit(data[6:0]);
      limit_changed = cycle;
    end
  endtask

  task automatic ring_access(logic [1:0] op, int node, logic [7:0] register, logic [15:0] data,
                             output logic [15:0] result, input bit aligned = 1'b0);
    logic [15:0] header = {op, 4'(node), 2'b00, register};
    if (!aligned)
      ring_align();
    ring_send(header, data, 1'b0);
    // the core may take a setting before the packet is back, so the bench takes it at once
    ring_note_write(header, data);
    ring_receive(header, 1'b0, result);
  endtask

  task automatic ring_read(int node, logic [7:0] register, output logic [15:0] result, input bit aligned = 1'b0);
    ring_access(2'd0, node, register, 16'(next_random()), result, aligned);
  endtask

  task automatic ring_write(int node, logic [7:0] register, logic [15:0] data);
    logic [15:0] ignored;
    ring_access(2'd1, node, register, data, ignored);
  endtask

  task automatic ring_expect(int node, logic [7:0] register, logic [15:0] value, string name, bit aligned = 1'b0);
    logic [15:0] result;
    ring_read(node, register, result, aligned);
    if (result !== value)
      fail($sformatf("ring node %0d register %h (%s) reads %h, expected %h", node, register, name, result, value));
  endtask

  // Runs the script entries of one phase; entries marked back to back go out without a gap.
  task automatic ring_run_script(int phase);
    logic [79:0] entry;
    logic [15:0] header;
    logic [15:0] result;
    int          group [$];
    int          index = 0;
    while (!ring_script[index][79]) begin
      entry = ring_script[index];
      if (int'(entry[67:64]) != phase) begin
        index++;
        continue;
      end
      group.delete();
      ring_align();
      forever begin
        entry = ring_script[index];
        ring_send(entry[15:0], entry[31:16], entry[68]);
        if (!entry[68])
          ring_note_write(entry[15:0], entry[31:16]);
        group.push_back(index);
        index++;
        if (!entry[69] || ring_script[index][79] || int'(ring_script[index][67:64]) != phase)
          break;
      end
      foreach (group[member]) begin
        entry = ring_script[group[member]];
        ring_receive(entry[15:0], entry[68], result);
        if (!entry[68] && ((result ^ entry[47:32]) & entry[63:48]) != 0)
          fail($sformatf("ring packet %h with data %h returned %h, expected %h", entry[15:0], entry[31:16], result,
                         entry[47:32]));
      end
    end
  endtask

  // SEQUENCES
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic clk_align();
    @(posedge clk);
    #(clk_period * 0.2);
  endtask

  task automatic release_core();
    clk_align();
    reset_ending = 1'b1;
    clk_align();
    rst_n = 1'b1;
    reset_ending = 1'b0;
  endtask

  task automatic core_reset(int length);
    clk_align();
    rst_n = 1'b0;
    repeat (length - 1) clk_align();
    reset_ending = 1'b1;
    clk_align();
    rst_n = 1'b1;
    reset_ending = 1'b0;
    clk_align();
  endtask

  task automatic ring_registers_reset();
    ring_enable = full_mask;
    for (int partition = 0; partition < PARTITIONS; partition++)
      ring_limit[partition] = 7'd64;
    tiles_done_since_ring_reset = 0;
  endtask

  task automatic ring_reset(int length);
    ring_align();
    ring_rst_n = 1'b0;
    repeat (length) ring_align();
    ring_rst_n = 1'b1;
    ring_align();
    ring_registers_reset();
  endtask

  // A core reset of 20 cycles, and a ring reset of three ring cycles that falls offset cycles after rst_n
  // rises (before it when negative). The reload must finish whatever phase it is in when the ring reset
  // reaches it.
  task automatic reload_race(int offset);
    clk_align();
    rst_n = 1'b0;
    fork
      begin
        repeat (19) clk_align();
        reset_ending = 1'b1;
        clk_align();
        rst_n = 1'b1;
        reset_ending = 1'b0;
      end
      begin
        repeat (20 + offset) clk_align();
        ring_rst_n = 1'b0;
        repeat (3) ring_align();
        ring_rst_n = 1'b1;
      end
    join
    ring_align();
    ring_registers_reset();
    ring_forget();
    wait_ready();
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(rast_ready[0] || rast_ready[1]) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail("rastN_ready never rose after reset");
  endtask

  function automatic bit all_passes_settled();
    for (int number = 0; number < pass_count; number++)
      if (pass_state[number] == OPEN || pass_state[number] == ENDED)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int segment_start(int port, int wanted);
    for (int index = 0; !at_end(port, index); index++)
      if (segment_of(port, index) >= wanted)
        return index;
    return stream_length[port];
  endfunction

  // Waits until the ports have sent the given share of their current segment.
  task automatic wait_progress(int percent);
    int target [2];
    for (int port = 0; port < 2; port++)
      target[port] = position[port] + (segment_start(port, segment[port] + 1) - position[port]) * percent / 100;
    while (position[0] < target[0] || position[1] < target[1])
      @(posedge clk);
  endtask

  task automatic wait_drained();
    int quiet = 0;
    while (!(stream_done[0] && stream_done[1] && all_passes_settled() && kill_pending[0] == 0
             && kill_pending[1] == 0))
      @(posedge clk);
    // let credits of the last masks come home
    wait_cycles(40);
  endtask

  task automatic check_credits_home();
    for (int port = 0; port < 2; port++)
      if (credits[port] != 4)
        fail($sformatf("kill%0d: shader holds %0d credits at rest, expected 4", port, credits[port]));
  endtask

  task automatic check_counters(int kill_errors, int tiles_low, int tiles_high);
    logic [15:0] result;
    int          sum = 0;
    // Counters reach the ring as snapshots at most 8 ring cycles old.
    repeat (10) @(posedge ring_clk);
    ring_expect(0, 8'h03, 16'(kill_errors), "KILL_ERRORS");
    for (int partition = 0; partition < partitions; partition++) begin
      ring_expect(1 + partition, 8'h01, 16'(token_errors_sent[partition]), "TOKEN_ERRORS");
      ring_read(1 + partition, 8'h02, result);
      sum += int'(result);
    end
    if (sum < tiles_low || sum > tiles_high)
      fail($sformatf("TILES adds up to %0d, expected %0d to %0d", sum, tiles_low, tiles_high));
  endtask

  task automatic finish_run();
    int done = 0;
    for (int number = 0; number < pass_count; number++)
      done += pass_state[number] == DONE ? 1 : 0;
    $display("passes %0d, done %0d, blocks accepted %0d, cycles %0d", pass_count, done, accepted_total, cycle);
    $display("queue allocations %p, tail-slot masks %p, blocks checked for one final request %0d",
             allocations, tail_injected, checked_blocks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // The partition count is a parameter of hsr_top that the bench may not set, so it is read from the ring.
  task automatic learn_partitions();
    logic [15:0] value;
    bit          strict = strict_ring_latency;
    strict_ring_latency = 1'b0;
    ring_read(0, 8'h01, value);
    strict_ring_latency = strict;
    if (value < 6 || value > PARTITIONS) begin
      fail($sformatf("PARTITIONS reads %0d", value));
      value = PARTITIONS;
    end
    partitions = int'(value);
    full_mask = 8'((1 << partitions) - 1);
    ring_latency = partitions + 2;
    ring_enable = full_mask;
    core_enable = full_mask;
    previous_enable = full_mask;
    $display("PARTITIONS %0d", partitions);
  endtask

  task automatic start(bit release_reset);
    // the ring comes out of reset first; the core waits in reset for its settings
    repeat (10) ring_align();
    ring_rst_n = 1'b1;
    repeat (2) ring_align();
    learn_partitions();
    if (release_reset) begin
      repeat (4) clk_align();
      release_core();
      wait_ready();
    end
  endtask

  // TESTS
  task automatic test_workload(bit figure);
    start(1'b1);
    traffic_go = 1'b1;
    wait_drained();
    check_credits_home();
    check_counters(0, tiles_done, tiles_done);
    if (figure) begin
      if (window_end_cycle <= window_start_cycle)
        fail("no steady window");
      else begin
        $display("steady window: cycles %0d to %0d, %0d blocks", window_start_cycle, window_end_cycle,
                 window_end_blocks - window_start_blocks);
        if (test == "workload")
          $display("FIGURE blocks_per_cycle %0.4f",
                   real'(window_end_blocks - window_start_blocks) / real'(window_end_cycle - window_start_cycle));
        else
          $display("FIGURE single_tile_blocks_per_cycle %0.4f",
                   real'(window_end_blocks - window_start_blocks) / real'(window_end_cycle - window_start_cycle));
      end
      if (test == "workload")
        $display("FIGURE cycles %0d", cycle);
    end
  endtask

  task automatic test_reuse();
    start(1'b0);
    ring_write(0, 8'h02, 16'h0003);
    ring_write(1, 8'h00, 16'h0002);
    ring_write(2, 8'h00, 16'h0001);
    release_core();
    wait_ready();
    traffic_go = 1'b1;
    wait_drained();
    check_credits_home();
    ring_expect(0, 8'h02, 16'h0003, "PART_ENABLE");
    check_counters(0, tiles_done, tiles_done);
  endtask

  // Masks of the lowest enabled partition of each row are held back, so that the mask sent at the reset edge
  // names a waiting slot of that partition. Waits until kill0 holds a credit and such a mask. The upper row
  // may have no tile on its lowest partition yet, and then its edge mask names another partition.
  task automatic wait_edge_masks();
    int  waited = 0;
    bit  found [2];
    int  lowest [2];
    for (int port = 0; port < 2; port++) begin
      lowest[port] = -1;
      for (int partition = partitions - 1; partition >= 0; partition--)
        if (partition % 2 == port && core_enable[partition])
          lowest[port] = partition;
      if (lowest[port] >= 0)
        held_for_reset[lowest[port]] = 1'b1;
    end
    do begin
      clk_align();
      waited++;
      for (int port = 0; port < 2; port++) begin
        found[port] = lowest[port] < 0;
        if (credits[port] > 0)
          for (int slot = 0; slot < KILL_SLOTS; slot++)
            if (kill_due_valid[port][slot] && int'(kill_due_data[port][slot][23:21]) == lowest[port])
              found[port] = 1'b1;
      end
    end while (!found[0] && waited < 3000);
    if (!found[0])
      fail($sformatf("kill0: no mask for partition %0d to send at the reset edge", lowest[0]));
    // keep the credit for the edge
    for (int partition = 0; partition < partitions; partition += 2)
      held_for_reset[partition] = 1'b1;
  endtask

  // Masks sent without a credit so far; the counter's snapshot trails by up to 8 ring cycles. Reads that
  // follow each other see snapshots taken at different clk phases while ring_clk walks across clk.
  task automatic check_kill_errors();
    repeat (10) @(posedge ring_clk);
    repeat (4)
      ring_expect(0, 8'h03, 16'(kill_errors_sent), "KILL_ERRORS");
  endtask

  task automatic test_core_reset();
    start(1'b0);
    ring_write(0, 8'h02, 16'(full_mask & 8'hF9));
    ring_write(5, 8'h00, 16'h0003);
    release_core();
    wait_ready();
    check_kill_errors();
    traffic_go = 1'b1;

    // shortest legal pulse in mid-traffic, while each port waits to return a mask to the lowest partition
    // of its row that is enabled
    wait_progress(40);
    wait_edge_masks();
    core_reset(16);
    wait_ready();
    check_kill_errors();

    // a longer one, right after a mask was taken, with queue limits written while the core is in reset; the
    // reload must bring them in
    wait_progress(50);
    while (last_mask_cycle != cycle - 1)
      clk_align();
    rst_n = 1'b0;
    for (int partition = 0; partition < partitions; partition++)
      ring_write(1 + partition, 8'h00, 16'h0002);
    release_core();
    clk_align();
    wait_ready();
    check_kill_errors();

    wait_drained();
    check_credits_home();
    ring_expect(0, 8'h02, 16'(full_mask & 8'hF9), "PART_ENABLE");
    ring_expect(5, 8'h00, 16'h0002, "QUEUE_LIMIT");
    check_counters(kill_errors_sent, tiles_done, tiles_done + dropped_after_end);
  endtask

  task automatic test_ring_reset();
    start(1'b0);
    ring_write(0, 8'h02, 16'(full_mask & 8'hFC));
    ring_write(4, 8'h00, 16'h0004);
    release_core();
    wait_ready();
    traffic_go = 1'b1;

    // ring reset alone in mid-traffic, with a packet in flight that is lost
    wait_progress(30);
    ring_align();
    ring_send({2'd0, 4'd0, 2'b00, 8'h00}, 16'h0000, 1'b0);
    ring_reset(6);
    ring_forget();
    // first ring cycle after the reset: registers read their reset values, the core keeps its copies
    ring_expect(0, 8'h02, 16'(full_mask), "PART_ENABLE after ring reset", 1'b1);
    ring_expect(4, 8'h00, 16'h0040, "QUEUE_LIMIT after ring reset");
    wait_progress(40);
    ring_write(0, 8'h02, 16'(full_mask & 8'hF3));
    wait_progress(100);

    // ring reset during the settings reload that follows a core reset
    core_reset(20);
    ring_align();
    ring_rst_n = 1'b0;
    $display("ring reset from %0d cycles after rst_n rose, rast_ready %b%b", cycle - reset_rose, rast_ready[1],
             rast_ready[0]);
    ring_reset(2);
    ring_forget();
    wait_ready();
    $display("rast_ready %0d cycles after rst_n rose", cycle - reset_rose);
    wait_drained();

    // ring resets that reach the reload at every phase of its request and answer
    for (int offset = -16; offset <= 11; offset += 3) begin
      reload_race(offset);
      $display("ring reset %0d cycles after rst_n rose: rast_ready after %0d cycles", offset, cycle - reset_rose);
    end
    wait_cycles(40);

    check_credits_home();
    ring_expect(0, 8'h02, 16'(full_mask), "PART_ENABLE");
    check_counters(0, tiles_done_since_ring_reset, tiles_done_since_ring_reset);
  endtask

  task automatic test_ring();
    start(1'b0);
    $readmemh($sformatf("tests/cases/ring.ring%0d.hex", partitions), ring_script);
    ring_run_script(0);
    release_core();
    ring_run_script(1);
    wait_ready();
    traffic_go = 1'b1;

    // with every partition disabled each port stalls at its next new tile, holding that block and at most one more
    wait_progress(30);
    ring_write(0, 8'h02, 16'h0000);
    wait_cycles(1500);
    for (int port = 0; port < 2; port++)
      if (blocks_while_disabled[port] > 2)
        fail($sformatf("port %0d took %0d blocks of new tiles while every partition was disabled", port,
                       blocks_while_disabled[port]));
    ring_write(0, 8'h02, 16'h00FF);

    // a queue limit lowered below the entries held stops new allocations until enough have committed; by
    // then every partition has been round its queue
    wait_progress(60);
    for (int partition = 0; partition < partitions; partition++)
      ring_write(1 + partition, 8'h00, 16'h0001);
    wait_cycles(300);

    // With one entry per partition, a mask naming another slot names one that is not waiting. The small
    // tiles of the next segment run this way, so every partition takes each tail slot at least once.
    inject_slot_errors = 1'b1;
    while (!(stream_done[0] && stream_done[1]))
      @(posedge clk);
    for (int port = 0; port < 2; port++) begin
      segment[port]++;
      stream_done[port] = 1'b0;
    end
    while (!(stream_done[0] && stream_done[1]))
      @(posedge clk);
    inject_slot_errors = 1'b0;
    for (int partition = 0; partition < partitions; partition++)
      ring_write(1 + partition, 8'h00, 16'h0040);

    wait_drained();
    check_credits_home();
    ring_run_script(2);
    check_counters(0, tiles_done, tiles_done);
  endtask

  // The steps of the ordering tests are segments of the streams, started one at a time.
  task automatic start_segment(int port, int number);
    segment[port] = number;
    stream_done[port] = 1'b0;
    gap_left[port] = gap_of(port, position[port]);
  endtask

  task automatic wait_segment(int port);
    clk_align();
    while (!stream_done[port])
      @(posedge clk);
  endtask

  task automatic wait_settled();
    while (!all_passes_settled())
      @(posedge clk);
  endtask

  // The earlier pass takes partition 0 on rast0 and drains while shd0 is held low. The new pass of its tile
  // comes on the given port and may only take the partitions in enable. With open set, the new pass is taken
  // while the earlier one is still open, and the earlier pass's tile end comes 200 cycles after its last block.
  task automatic returning_pass(int earlier, int later, int port, logic [7:0] enable, bit open);
    ring_write(0, 8'h02, 16'h0001);
    shade_held[0] = 1'b1;
    start_segment(0, earlier);
    if (open) begin
      wait_cycles(20);
      ring_write(0, 8'h02, 16'(enable));
      start_segment(port, later);
      wait_segment(0);
    end else begin
      wait_segment(0);
      wait_cycles(100);
      ring_write(0, 8'h02, 16'(enable));
      start_segment(port, later);
    end
    wait_cycles(200);
    shade_held[0] = 1'b0;
    wait_segment(port);
    wait_settled();
  endtask

  task automatic test_pass_order();
    start(1'b0);
    release_core();
    wait_ready();
    traffic_go = 1'b1;

    // new pass in the lower row's partition nearest shd0
    returning_pass(1, 2, 0, 8'(1 << ((partitions - 1) & ~1)), 1'b0);

    // new pass in the upper row
    returning_pass(3, 4, 0, 8'h02, 1'b0);

    // new pass on rast1
    returning_pass(5, 6, 1, 8'h02, 1'b0);

    // new pass on rast1 while the earlier one is open
    returning_pass(7, 8, 1, 8'h02, 1'b1);

    wait_drained();
    check_credits_home();
    ring_expect(0, 8'h02, 16'h0002, "PART_ENABLE");
    check_counters(0, tiles_done, tiles_done);
  endtask

  // Passes of one segment and port, counted from 0 in stream order.
  function automatic int segment_pass(int wanted, int port, int count = 0);
    int seen = 0;
    for (int number = 0; number < pass_count; number++)
      if (int'(passes[number][23:16]) == wanted && pass_port_of(number) == port) begin
        if (seen == count)
          return number;
        seen++;
      end
    return -1;
  endfunction

  // An earlier pass of the returning tile takes partition 0 on rast0 (partition 1 on rast1) and drains while
  // that row's shade port is held low. The port then takes a block of that tile into its head, where it waits,
  // and the first block of a new tile into its skid register one cycle later. The other port takes its own
  // first block of the new tile offset cycles after that.
  task automatic behind_waiting_head(int earlier, int later, int offset, int port = 0);
    int returning;
    int skid;
    int late;
    ring_write(0, 8'h02, 16'(1 << port));
    shade_held[port] = 1'b1;
    start_segment(port, earlier);
    wait_segment(port);
    ring_write(0, 8'h02, 16'(full_mask & ~(8'd1 << port)));
    start_segment(0, later);
    start_segment(1, later);
    wait_cycles(300);
    shade_held[port] = 1'b0;
    wait_drained();

    // the stimulus took its intended shape
    returning = segment_pass(later, port);
    skid = segment_pass(later, port, 1);
    late = segment_pass(later, port ^ 1);
    $display("tile %h: rast%0d took its block in cycle %0d behind a waiting head, rast%0d in cycle %0d",
             passes[skid][14:0], port, pass_taken[skid], port ^ 1, pass_taken[late]);
    if (pass_done_cycle[segment_pass(earlier, port)] <= pass_taken[returning]
        || pass_taken[skid] != pass_taken[returning] + 1 || pass_taken[late] != pass_taken[skid] + offset)
      fail($sformatf("tile %h: blocks taken in cycles %0d, %0d and %0d, not behind a waiting head %0d cycles apart",
                     passes[skid][14:0], pass_taken[returning], pass_taken[skid], pass_taken[late], offset));
  endtask

  // Both ports take the first block of one tile in the same cycle. With an earlier pass given, both blocks
  // must wait for its tile-done.
  task automatic same_cycle(int wanted, int earlier = -1);
    int first;
    int second;
    start_segment(0, wanted);
    start_segment(1, wanted);
    wait_drained();
    first = segment_pass(wanted, 0);
    second = segment_pass(wanted, 1);
    $display("tile %h: rast0 and rast1 took their first blocks in cycles %0d and %0d", passes[first][14:0],
             pass_taken[first], pass_taken[second]);
    if (pass_taken[first] != pass_taken[second])
      fail($sformatf("tile %h: first blocks taken in cycles %0d and %0d, not in one cycle", passes[first][14:0],
                     pass_taken[first], pass_taken[second]));
    if (earlier >= 0 && pass_done_cycle[earlier] <= pass_taken[first])
      fail($sformatf("tile %h: first blocks taken in cycle %0d, after the earlier pass's tile-done",
                     passes[first][14:0], pass_taken[first]));
  endtask

  // Port 0 opens a tile, port 1 takes a block of it while it is open, and port 0 then sends it again and
  // again. Port 1 took its block before port 0's second pass, and long before its third, whose first block
  // the port can only take once the second pass has started. Port 1's pass must therefore have sent its
  // tile-done before any request of port 0's third pass leaves, whatever the order of the two ports' blocks
  // in any one cycle. The later segments put blocks of one tile on both ports behind a waiting head, where
  // the other port's block may go first, and in one cycle, where the turn check holds rast0's pass first.
  task automatic test_port_order();
    int          other = -1;
    int          third = -1;
    int          seen = 0;
    int          ahead = 0;
    logic [14:0] tile = passes[0][14:0];
    start(1'b1);
    traffic_go = 1'b1;
    start_segment(0, 1);
    start_segment(1, 1);
    wait_drained();

    for (int number = 0; number < pass_count; number++) begin
      if (passes[number][14:0] != tile)
        continue;
      if (pass_port_of(number) == 1)
        other = number;
      else if (++seen == 3)
        third = number;
    end
    for (int number = 0; number < pass_count; number++)
      if (passes[number][14:0] == tile && pass_port_of(number) == 0 && pass_first_request[number] >= 0
          && pass_first_request[number] < pass_first_request[other])
        ahead++;
    $display("tile %h: %s sent its requests in cycles %0d to %0d, with %0d passes of rast0 ahead of it", tile,
             pass_name(other), pass_first_request[other], pass_done_cycle[other], ahead);
    if (pass_state[other] != DONE || pass_state[third] != DONE)
      fail($sformatf("tile %h: a pass did not finish", tile));
    else if (pass_done_cycle[other] >= pass_first_request[third])
      fail($sformatf("tile %h: %s sent its tile-done in cycle %0d, but rast0's third pass sent its first request in cycle %0d",
                     tile, pass_name(other), pass_done_cycle[other], pass_first_request[third]));

    // rast1 five cycles after rast0's skid block, then in the same cycle
    behind_waiting_head(2, 3, 5);
    behind_waiting_head(4, 5, 0);

    // a new tile, then a returning one whose first blocks both wait for the earlier pass
    same_cycle(6);
    ring_write(0, 8'h02, 16'h0001);
    shade_held[0] = 1'b1;
    start_segment(0, 7);
    wait_segment(0);
    ring_write(0, 8'h02, 16'(full_mask & 8'hFE));
    fork
      same_cycle(8, segment_pass(7, 0));
      begin
        wait_cycles(300);
        shade_held[0] = 1'b0;
      end
    join

    // rast0 five cycles after rast1's skid block
    behind_waiting_head(9, 10, 5, 1);

    check_credits_home();
    check_counters(0, tiles_done, tiles_done);
  endtask

  // Rast1 has a long tile open, and rast0 sends a lone tile end of it, which waits at its head for rast1's
  // pass. A pass of a second tile then stands behind it on rast0, and rast1 opens that tile with the long
  // one still open. The cycles in which the ports took each first block are checked against the case before
  // it drains. Rast1's first block falls in cycle -1, and cycle 0 is idle.
  task automatic held_case(int wanted, int behind_offset, int opened_offset);
    int long_pass;
    int opened;
    int waiting;
    int behind;
    longint start_cycle;
    for (int port = 0; port < 2; port++)
      position[port] = segment_start(port, wanted);
    clk_align();
    start_segment(0, wanted);
    start_segment(1, wanted);
    wait_cycles(30);

    // the stimulus took its intended shape
    long_pass = segment_pass(wanted, 1);
    opened = segment_pass(wanted, 1, 1);
    waiting = segment_pass(wanted, 0);
    behind = segment_pass(wanted, 0, 1);
    start_cycle = pass_taken[long_pass] + 1;
    $display("tiles %h and %h: rast0 took its blocks in cycles %0d and %0d, rast1 opened %h in cycle %0d",
             passes[waiting][14:0], passes[behind][14:0], pass_taken[waiting] - start_cycle,
             pass_taken[behind] - start_cycle, passes[opened][14:0], pass_taken[opened] - start_cycle);
    if (pass_taken[waiting] != start_cycle + 5 || pass_taken[behind] != start_cycle + behind_offset
        || pass_taken[opened] != start_cycle + opened_offset)
      fail($sformatf("segment %0d: first blocks taken in cycles %0d, %0d and %0d, expected 5, %0d and %0d", wanted,
                     pass_taken[waiting] - start_cycle, pass_taken[behind] - start_cycle,
                     pass_taken[opened] - start_cycle, behind_offset, opened_offset));

    wait_drained();
    $display("tile %h: rast1's pass sent its tile-done in cycle %0d, rast0's in cycle %0d", passes[behind][14:0],
             pass_done_cycle[opened] - start_cycle, pass_done_cycle[behind] - start_cycle);
  endtask

  task automatic test_held(int first, int last);
    start(1'b1);
    traffic_go = 1'b1;

    // held tile end: a lone tile end behind the waiting one, opened on rast1 three cycles later
    if (first <= 1 && last >= 1)
      held_case(1, 6, 8);

    // held first block: both ports open the tile in one cycle, rast0's block behind the waiting one
    if (first <= 2 && last >= 2)
      held_case(2, 7, 7);

    check_credits_home();
    check_counters(0, tiles_done, tiles_done);
  endtask

  // MAIN
  initial begin
    string folder = "tests/cases";
    string vectors;
    real   period;
    int    seed;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("test=%s", test))
      ;
    vectors = test == "held_end" || test == "held_start" ? "held" : test;
    ring_trace = $test$plusargs("ring_trace");
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    if ($value$plusargs("spend_at_once=%d", spend_at_once))
      ;
    if ($value$plusargs("settle_gap=%d", settle_gap))
      ;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h9E37_79B9;
    for (int index = 0; index < 32; index++)
      void'(next_random());

    for (int port = 0; port < 2; port++) begin
      rast_valid[port] = 1'b0;
      rast_data[port] = '0;
      shd_ready[port] = 1'b1;
      kill_valid[port] = 1'b0;
      kill_data[port] = '0;
      position[port] = 0;
      segment[port] = 0;
      gap_left[port] = 0;
      accepted[port] = 0;
      stream_done[port] = 1'b0;
      behind_head[port] = -1;
      credits[port] = 0;
      kill_pending[port] = 0;
      injected[port] = 0;
      slot_injected[port] = 0;
      held_valid[port] = 1'b0;
      edge_mask_valid[port] = 1'b0;
      credit_pulses_after_reset[port] = 0;
      last_credit_cycle[port] = 0;
      stall_left[port] = 0;
      shade_held[port] = 1'b0;
      blocks_while_disabled[port] = 0;
      for (int slot = 0; slot < KILL_SLOTS; slot++) begin
        kill_due_valid[port][slot] = 1'b0;
        slot_error_sent[port][slot] = 1'b0;
      end
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      ring_limit[partition] = 7'd64;
      core_limit[partition] = 64;
      previous_limit[partition] = 64;
      unreturned[partition] = 0;
      token_errors_sent[partition] = 0;
      allocations[partition] = 0;
      tail_injected[partition] = 0;
      for (int slot = 0; slot < 64; slot++)
        slot_known[partition][slot] = 1'b0;
    end
    for (int tile = 0; tile < 32768; tile++)
      tile_pass[tile] = -1;
    for (int word = 0; word < EXPECT_WORDS; word++) begin
      lanes_sent[word] = '0;
      finals_of_block[word] = '0;
    end
    for (int index = 0; index < STREAM_WORDS; index++) begin
      stream0[index] = {1'b1, 319'b0};
      stream1[index] = {1'b1, 319'b0};
    end
    for (int index = 0; index < RING_WORDS; index++)
      ring_script[index] = {1'b1, 79'b0};
    // Unread pass words stay all ones, which no pass record can be; an empty tile that opens a stream has a
    // tile-end record of 0.
    for (int number = 0; number < PASS_WORDS; number++)
      passes[number] = '1;

    $readmemh({folder, "/", vectors, ".stream0.hex"}, stream0);
    $readmemh({folder, "/", vectors, ".stream1.hex"}, stream1);
    $readmemh({folder, "/", vectors, ".expect.hex"}, expected);
    $readmemh({folder, "/", vectors, ".passes.hex"}, passes);
    for (int port = 0; port < 2; port++) begin
      stream_length[port] = 0;
      while (!at_end(port, stream_length[port]))
        stream_length[port]++;
    end
    pass_count = 0;
    while (pass_count < PASS_WORDS && passes[pass_count] != '1)
      pass_count++;
    for (int number = 0; number < pass_count; number++) begin
      pass_state[number] = IDLE;
      pass_port[number] = -1;
      pass_partition[number] = -1;
      pass_punch[number] = int'(passes[number][39:24]);
      pass_finals[number] = 1'b0;
      pass_sent[number] = 0;
      pass_unreturned[number] = 0;
      pass_opened_disabled[number] = 1'b0;
      pass_last_kill[number] = 0;
      pass_clean_end[number] = 1'b0;
      pass_after[number] = -1;
      pass_taken[number] = -1;
      pass_head[number] = -1;
      pass_first_request[number] = -1;
      pass_done_cycle[number] = -1;
      pass_out_of_turn[number] = 1'b0;
    end
    if (stream_length[0] + stream_length[1] == 0 || pass_count == 0) begin
      $display("BENCH FAIL: no vectors for test %s in %s", test, folder);
      $finish;
    end
    $display("test %s: %0d passes, %0d and %0d stream records", test, pass_count, stream_length[0], stream_length[1]);

    case (test)
      "workload": begin
        watchdog_cycles = 60000;
        test_workload(1'b1);
      end
      "single_tile": begin
        watchdog_cycles = 30000;
        test_workload(1'b1);
      end
      "order": begin
        latency_min = 1;
        latency_max = 600;
        watchdog_cycles = 60000;
        test_workload(1'b0);
      end
      "ties": begin
        watchdog_cycles = 30000;
        test_workload(1'b0);
      end
      "reuse": begin
        watchdog_cycles = 60000;
        test_reuse();
      end
      "backpressure": begin
        ready_percent = 45;
        stall_bursts = 1'b1;
        watchdog_cycles = 60000;
        test_workload(1'b0);
      end
      "core_reset": begin
        // ring_clk slips 0.07 ns a cycle against clk, so the crossings meet clk at every phase
        ring_period = 10.07;
        reset_probes = 1'b1;
        if (spend_at_once == 0)
          spend_at_once = 40;
        watchdog_cycles = 60000;
        test_core_reset();
      end
      "ring_reset": begin
        watchdog_cycles = 60000;
        test_ring_reset();
      end
      "pass_order": begin
        watchdog_cycles = 10000;
        test_pass_order();
      end
      "port_order": begin
        watchdog_cycles = 10000;
        test_port_order();
      end
      "held", "held_end", "held_start": begin
        watchdog_cycles = 8000;
        progress_limit = 1000;
        test_held(test == "held_start" ? 2 : 1, test == "held_end" ? 1 : 2);
      end
      "ring": begin
        latency_min = 1;
        latency_max = 30;
        strict_ring_latency = 1'b1;
        inject_token_errors = 1'b1;
        watchdog_cycles = 60000;
        test_ring();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // CLOCK GENERATION
  initial begin
    #0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(3.3);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

endmodule
