// Hardened hidden-surface partition that resolves one tile at a time.
module hsr_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,     // used by the stitched chains only
  input  logic [1:0]   scan_in,     // used by the stitched chains only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic [2:0]   part_id,

  input  logic         blk_valid,
  input  logic [239:0] blk_data,
  output logic         blk_credit,

  output logic         req_valid,
  output logic [159:0] req_data,
  input  logic         req_ready,

  input  logic         kill_valid,
  input  logic [23:0]  kill_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  output logic         part_ready,
  output logic         tile_done
);

  // Chains are stitched into the netlist after placement.
  assign scan_out = 2'b00;

  // RESET REGISTER
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // ISSUE SLOT
  logic         kill_take;
  logic [7:0]   kill_mask;
  logic [5:0]   kill_slot;
  logic [6:0]   kill_block;
  logic [2:0]   part_number;
  logic [14:0]  tile_address;
  logic         commit_ready;
  logic [6:0]   commit_block;
  logic [7:0]   commit_lanes;
  logic [7:0]   commit_release;
  logic [191:0] commit_depths;
  logic [15:0]  commit_tag;
  logic [5:0]   commit_slot;
  logic         commit_hold;
  logic         resolve_valid;
  logic         resolve_first;
  logic         resolve_second;
  logic         resolve_done;
  logic [6:0]   resolve_block;
  logic         resolver_idle;
  logic         resolve_take;
  logic         tile_end_take;
  logic         queue_space;
  logic         request_space;
  logic         issue_opaque;
  logic         issue_punch;
  logic         issue_commit;
  logic         issue_first;
  logic         issue_second;
  logic         issue_done;
  logic [6:0]   issue_block;
  logic [7:0]   issue_lanes;
  logic [7:0]   issue_release;
  logic [191:0] issue_depths;
  logic [15:0]  issue_tag;
  logic [5:0]   issue_slot;
  logic         issue_hold;
  logic         issue_written;
  logic         issue_test;
  logic         issue_depth_read;
  logic         issue_tag_read;
  logic         block_written;

  hsr_part_input u_input (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .part_id          (part_id),
    .blk_valid        (blk_valid),
    .blk_data         (blk_data),
    .blk_credit       (blk_credit),
    .kill_valid       (kill_valid),
    .kill_data        (kill_data),
    .kill_take        (kill_take),
    .kill_mask        (kill_mask),
    .kill_slot        (kill_slot),
    .kill_block       (kill_block),
    .part_number      (part_number),
    .tile_address     (tile_address),
    .commit_ready     (commit_ready),
    .commit_block     (commit_block),
    .commit_lanes     (commit_lanes),
    .commit_release   (commit_release),
    .commit_depths    (commit_depths),
    .commit_tag       (commit_tag),
    .commit_slot      (commit_slot),
    .commit_hold      (commit_hold),
    .resolve_valid    (resolve_valid),
    .resolve_first    (resolve_first),
    .resolve_second   (resolve_second),
    .resolve_done     (resolve_done),
    .resolve_block    (resolve_block),
    .resolver_idle    (resolver_idle),
    .queue_space      (queue_space && request_space),
    .request_space    (request_space),
    .block_written    (block_written),
    .resolve_take     (resolve_take),
    .tile_end_take    (tile_end_take),
    .issue_opaque     (issue_opaque),
    .issue_punch      (issue_punch),
    .issue_commit     (issue_commit),
    .issue_first      (issue_first),
    .issue_second     (issue_second),
    .issue_done       (issue_done),
    .issue_block      (issue_block),
    .issue_lanes      (issue_lanes),
    .issue_release    (issue_release),
    .issue_depths     (issue_depths),
    .issue_tag        (issue_tag),
    .issue_slot       (issue_slot),
    .issue_hold       (issue_hold),
    .issue_written    (issue_written),
    .issue_test       (issue_test),
    .issue_depth_read (issue_depth_read),
    .issue_tag_read   (issue_tag_read)
  );

  // DEPTH TEST
  logic [191:0] depth_read_data;
  logic         read_opaque;
  logic         read_punch;
  logic         read_commit;
  logic         read_first;
  logic         read_second;
  logic         read_done;
  logic [15:0]  read_tag;
  logic [5:0]   read_slot;
  logic [7:0]   read_release;
  logic [6:0]   read_block;
  logic         forward_one;
  logic         forward_two;
  logic [7:0]   pass;
  logic         write_opaque;
  logic         write_punch;
  logic         write_commit;
  logic         write_first;
  logic         write_second;
  logic         write_done;
  logic [6:0]   write_block;
  logic [15:0]  write_tag;
  logic         write_hold;
  logic [7:0]   write_pass;
  logic [7:0]   write_visible;
  logic [191:0] write_depths;
  logic [7:0]   depth_write_lanes;
  logic [191:0] depth_write_data;

  hsr_depth_test u_depth_test (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .issue_opaque      (issue_opaque),
    .issue_punch       (issue_punch),
    .issue_commit      (issue_commit),
    .issue_first       (issue_first),
    .issue_second      (issue_second),
    .issue_done        (issue_done),
    .issue_block       (issue_block),
    .issue_lanes       (issue_lanes),
    .issue_release     (issue_release),
    .issue_depths      (issue_depths),
    .issue_tag         (issue_tag),
    .issue_slot        (issue_slot),
    .issue_hold        (issue_hold),
    .issue_written     (issue_written),
    .issue_test        (issue_test),
    .depth_read_data   (depth_read_data),
    .read_opaque       (read_opaque),
    .read_punch        (read_punch),
    .read_commit       (read_commit),
    .read_first        (read_first),
    .read_second       (read_second),
    .read_done         (read_done),
    .read_tag          (read_tag),
    .read_slot         (read_slot),
    .read_release      (read_release),
    .read_block        (read_block),
    .forward_one       (forward_one),
    .forward_two       (forward_two),
    .pass              (pass),
    .write_opaque      (write_opaque),
    .write_punch       (write_punch),
    .write_commit      (write_commit),
    .write_first       (write_first),
    .write_second      (write_second),
    .write_done        (write_done),
    .write_block       (write_block),
    .write_tag         (write_tag),
    .write_hold        (write_hold),
    .write_pass        (write_pass),
    .write_visible     (write_visible),
    .write_depths      (write_depths),
    .depth_write_lanes (depth_write_lanes),
    .depth_write_data  (depth_write_data)
  );

  // TAG WRITER
  logic [127:0] tag_read_data;
  logic [127:0] owner_read_data;
  logic [5:0]   tail_slot;
  logic [127:0] write_tags;
  logic [7:0]   write_release;
  logic [7:0]   tag_write_lanes;
  logic [127:0] tag_write_data;
  logic [127:0] tag_write_mask;
  logic [7:0]   owner_write_lanes;
  logic [127:0] owner_write_data;
  logic [127:0] owner_write_mask;

  hsr_tag_writer u_tag_writer (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .read_opaque       (read_opaque),
    .read_punch        (read_punch),
    .read_commit       (read_commit),
    .read_first        (read_first),
    .read_second       (read_second),
    .read_tag          (read_tag),
    .read_slot         (read_slot),
    .read_release      (read_release),
    .pass              (pass),
    .forward_one       (forward_one),
    .forward_two       (forward_two),
    .tag_read_data     (tag_read_data),
    .owner_read_data   (owner_read_data),
    .tail_slot         (tail_slot),
    .write_tags        (write_tags),
    .write_release     (write_release),
    .tag_write_lanes   (tag_write_lanes),
    .tag_write_data    (tag_write_data),
    .tag_write_mask    (tag_write_mask),
    .owner_write_lanes (owner_write_lanes),
    .owner_write_data  (owner_write_data),
    .owner_write_mask  (owner_write_mask)
  );

  // SCOREBOARD
  logic [7:0]   write_pending;
  logic [127:0] written_blocks;
  logic [127:0] pending_blocks;
  logic         done_sent;

  hsr_scoreboard u_scoreboard (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .clear             (tile_done),
    .issue_block       (issue_block),
    .block_written     (block_written),
    .read_block        (read_block),
    .forward_one       (forward_one),
    .write_opaque      (write_opaque),
    .write_punch       (write_punch),
    .write_commit      (write_commit),
    .write_second      (write_second),
    .write_hold        (write_hold),
    .write_block       (write_block),
    .write_pass        (write_pass),
    .write_release     (write_release),
    .depth_write_lanes (depth_write_lanes),
    .write_pending     (write_pending),
    .written_blocks    (written_blocks),
    .pending_blocks    (pending_blocks)
  );

  // FEEDBACK COMMIT
  logic [6:0]   queue_limit;
  logic         token_error;
  logic         queue_empty;
  logic         queue_read_enable;
  logic [5:0]   queue_read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] queue_read_data;  // bits 255:223 are never written
  /* verilator lint_on UNUSEDSIGNAL */
  logic         queue_write_enable;
  logic [5:0]   queue_write_address;
  logic [255:0] queue_write_data;

  hsr_feedback u_feedback (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .queue_limit         (queue_limit),
    .kill_take           (kill_take),
    .kill_mask           (kill_mask),
    .kill_slot           (kill_slot),
    .kill_block          (kill_block),
    .token_error         (token_error),
    .issue_punch         (issue_punch),
    .read_punch          (read_punch),
    .write_punch         (write_punch),
    .write_block         (write_block),
    .write_tag           (write_tag),
    .write_pass          (write_pass),
    .write_depths        (write_depths),
    .tail_slot           (tail_slot),
    .queue_space         (queue_space),
    .queue_empty         (queue_empty),
    .commit_ready        (commit_ready),
    .commit_block        (commit_block),
    .commit_lanes        (commit_lanes),
    .commit_release      (commit_release),
    .commit_depths       (commit_depths),
    .commit_tag          (commit_tag),
    .commit_slot         (commit_slot),
    .queue_read_enable   (queue_read_enable),
    .queue_read_address  (queue_read_address),
    .queue_read_data     (queue_read_data[222:0]),
    .queue_write_enable  (queue_write_enable),
    .queue_write_address (queue_write_address),
    .queue_write_data    (queue_write_data)
  );

  // TILE RESOLVER
  hsr_tile_resolver u_resolver (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .tile_end_take     (tile_end_take),
    .blocks_in_flight  (issue_opaque || issue_punch || read_opaque || read_punch || write_opaque || write_punch),
    .queue_empty       (queue_empty),
    .written_blocks    (written_blocks),
    .pending_blocks    (pending_blocks),
    .done_sent         (done_sent),
    .resolve_valid     (resolve_valid),
    .resolve_first     (resolve_first),
    .resolve_second    (resolve_second),
    .resolve_done      (resolve_done),
    .resolve_block     (resolve_block),
    .resolve_take      (resolve_take),
    .resolver_idle     (resolver_idle),
    .commit_block      (commit_block),
    .commit_hold       (commit_hold)
  );

  // SHADE REQUESTS
  logic       issue_requests;
  logic       read_requests;
  logic       write_requests;

  assign issue_requests = issue_punch || issue_first || issue_second || issue_done;
  assign read_requests = read_punch || read_first || read_second || read_done;
  assign write_requests = write_punch || write_first || write_second || write_done;

  hsr_part_output u_output (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .part_number        (part_number),
    .tile_address       (tile_address),
    .write_punch        (write_punch),
    .write_first        (write_first),
    .write_second       (write_second),
    .write_done         (write_done),
    .write_block        (write_block),
    .write_tag          (write_tag),
    .write_pass         (write_pass),
    .write_visible      (write_visible),
    .write_pending      (write_pending),
    .write_tags         (write_tags),
    .tail_slot          (tail_slot),
    .requests_in_flight (2'(issue_requests) + 2'(read_requests) + 2'(write_requests)),
    .request_space      (request_space),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .req_ready          (req_ready),
    .done_sent          (done_sent),
    .tile_done          (tile_done)
  );

  // RING NODE
  logic reload_done;

  hsr_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .part_id        (part_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .token_error    (token_error),
    .tile_count     (tile_done),
    .queue_limit    (queue_limit),
    .reload_done    (reload_done)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      part_ready <= 1'b0;
    end else begin
      part_ready <= reload_done;
    end
  end

  // DEPTH MACROS
  // Macro k holds bits 8k+7:8k of every lane's depth.
  logic [2:0][63:0] depth_slice_read;
  logic [2:0][63:0] depth_slice_write;
  logic [2:0][63:0] depth_slice_mask;
  for (genvar lane = 0; lane < 8; lane++) begin : gen_depth_lane
    for (genvar slice = 0; slice < 3; slice++) begin : gen_slice
      assign depth_read_data[24*lane + 8*slice +: 8] = depth_slice_read[slice][8*lane +: 8];
      assign depth_slice_write[slice][8*lane +: 8] = depth_write_data[24*lane + 8*slice +: 8];
      assign depth_slice_mask[slice][8*lane +: 8] = {8{depth_write_lanes[lane]}};
    end
  end

  hsr_sram_128x64 u_depth0 (
    .clk           (clk),
    .read_enable   (issue_depth_read),
    .read_address  (issue_block),
    .read_data     (depth_slice_read[0]),
    .write_enable  (depth_write_lanes != 8'd0),
    .write_address (write_block),
    .write_data    (depth_slice_write[0]),
    .write_mask    (depth_slice_mask[0])
  );

  hsr_sram_128x64 u_depth1 (
    .clk           (clk),
    .read_enable   (issue_depth_read),
    .read_address  (issue_block),
    .read_data     (depth_slice_read[1]),
    .write_enable  (depth_write_lanes != 8'd0),
    .write_address (write_block),
    .write_data    (depth_slice_write[1]),
    .write_mask    (depth_slice_mask[1])
  );

  hsr_sram_128x64 u_depth2 (
    .clk           (clk),
    .read_enable   (issue_depth_read),
    .read_address  (issue_block),
    .read_data     (depth_slice_read[2]),
    .write_enable  (depth_write_lanes != 8'd0),
    .write_address (write_block),
    .write_data    (depth_slice_write[2]),
    .write_mask    (depth_slice_mask[2])
  );

  // COMMITTED TAG MACROS
  // Lanes 0 to 3 sit in the first macro and lanes 4 to 7 in the second.
  hsr_sram_128x64 u_committed0 (
    .clk           (clk),
    .read_enable   (issue_tag_read),
    .read_address  (issue_block),
    .read_data     (tag_read_data[63:0]),
    .write_enable  (tag_write_lanes[3:0] != 4'd0),
    .write_address (write_block),
    .write_data    (tag_write_data[63:0]),
    .write_mask    (tag_write_mask[63:0])
  );

  hsr_sram_128x64 u_committed1 (
    .clk           (clk),
    .read_enable   (issue_tag_read),
    .read_address  (issue_block),
    .read_data     (tag_read_data[127:64]),
    .write_enable  (tag_write_lanes[7:4] != 4'd0),
    .write_address (write_block),
    .write_data    (tag_write_data[127:64]),
    .write_mask    (tag_write_mask[127:64])
  );

  // PENDING OWNER MACROS
  hsr_sram_128x64 u_pending0 (
    .clk           (clk),
    .read_enable   (issue_commit),
    .read_address  (issue_block),
    .read_data     (owner_read_data[63:0]),
    .write_enable  (owner_write_lanes[3:0] != 4'd0),
    .write_address (write_block),
    .write_data    (owner_write_data[63:0]),
    .write_mask    (owner_write_mask[63:0])
  );

  hsr_sram_128x64 u_pending1 (
    .clk           (clk),
    .read_enable   (issue_commit),
    .read_address  (issue_block),
    .read_data     (owner_read_data[127:64]),
    .write_enable  (owner_write_lanes[7:4] != 4'd0),
    .write_address (write_block),
    .write_data    (owner_write_data[127:64]),
    .write_mask    (owner_write_mask[127:64])
  );

  // QUEUE MACROS
  // Macro k holds bits 64k+63:64k of the 256-bit entry, and the top 33 bits are never written.
  hsr_sram_64x64 u_queue0 (
    .clk           (clk),
    .read_enable   (queue_read_enable),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data[63:0]),
    .write_enable  (queue_write_enable),
    .write_address (queue_write_address),
    .write_data    (queue_write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  hsr_sram_64x64 u_queue1 (
    .clk           (clk),
    .read_enable   (queue_read_enable),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data[127:64]),
    .write_enable  (queue_write_enable),
    .write_address (queue_write_address),
    .write_data    (queue_write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  hsr_sram_64x64 u_queue2 (
    .clk           (clk),
    .read_enable   (queue_read_enable),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data[191:128]),
    .write_enable  (queue_write_enable),
    .write_address (queue_write_address),
    .write_data    (queue_write_data[191:128]),
    .write_mask    ({64{1'b1}})
  );

  hsr_sram_64x64 u_queue3 (
    .clk           (clk),
    .read_enable   (queue_read_enable),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data[255:192]),
    .write_enable  (queue_write_enable),
    .write_address (queue_write_address),
    .write_data    (queue_write_data[255:192]),
    .write_mask    ({33'd0, {31{1'b1}}})
  );

endmodule
