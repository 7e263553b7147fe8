// Partition input stage with port registers, the block FIFO and the issue slot.
module hsr_part_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // PORTS
  input  logic [2:0]   part_id,
  input  logic         blk_valid,
  input  logic [239:0] blk_data,
  output logic         blk_credit,
  input  logic         kill_valid,
  input  logic [23:0]  kill_data,

  // KILL MASK TOWARD THE QUEUE
  output logic         kill_take,
  output logic [7:0]   kill_mask,
  output logic [5:0]   kill_slot,
  output logic [6:0]   kill_block,
  output logic [2:0]   part_number,
  output logic [14:0]  tile_address,

  // CANDIDATES
  input  logic         commit_ready,
  input  logic [6:0]   commit_block,
  input  logic [7:0]   commit_lanes,
  input  logic [7:0]   commit_release,
  input  logic [191:0] commit_depths,
  input  logic [15:0]  commit_tag,
  input  logic [5:0]   commit_slot,
  input  logic         commit_hold,
  input  logic         resolve_valid,
  input  logic         resolve_first,
  input  logic         resolve_second,
  input  logic         resolve_done,
  input  logic [6:0]   resolve_block,
  input  logic         resolver_idle,
  input  logic         queue_space,
  input  logic         request_space,
  input  logic         block_written,
  output logic         resolve_take,
  output logic         tile_end_take,

  // ISSUE SLOT
  output logic         issue_opaque,
  output logic         issue_punch,
  output logic         issue_commit,
  output logic         issue_first,
  output logic         issue_second,
  output logic         issue_done,
  output logic [6:0]   issue_block,
  output logic [7:0]   issue_lanes,
  output logic [7:0]   issue_release,
  output logic [191:0] issue_depths,
  output logic [15:0]  issue_tag,
  output logic [5:0]   issue_slot,
  output logic         issue_hold,
  output logic         issue_written,
  output logic         issue_test,
  output logic         issue_depth_read,
  output logic         issue_tag_read
);

  localparam logic [1:0] CLASS_OPAQUE   = 2'd0;
  localparam logic [1:0] CLASS_TILE_END = 2'd3;

  // PORT REGISTERS
  logic         block_valid;
  logic [239:0] block_data;
  logic         kill_arrived;
  logic [23:0]  kill_word;

  always_ff @(posedge clk) begin
    block_data <= blk_data;
    kill_word <= kill_data;
    part_number <= part_id;
    if (reset) begin
      block_valid <= 1'b0;
      kill_arrived <= 1'b0;
    end else begin
      block_valid <= blk_valid;
      kill_arrived <= kill_valid;
    end
  end

  // Masks of the other partitions of the row arrive here too.
  assign kill_take = kill_arrived && kill_word[23:21] == part_number;
  assign kill_mask = kill_word[7:0];
  assign kill_slot = kill_word[20:15];
  assign kill_block = kill_word[14:8];

  // A partition holds one tile at a time, so every block of the FIFO carries this address.
  always_ff @(posedge clk) begin
    if (block_valid) begin
      tile_address <= block_data[21:7];
    end
  end

  // BLOCK FIFO
  // An entry keeps class, tag, depths, coverage and block index (225 bits).
  logic [224:0] entry [8];
  logic [224:0] entry_in;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   entry_count;
  logic         pop;

  assign entry_in = {block_data[239:22], block_data[6:0]};

  for (genvar index = 0; index < 8; index++) begin : gen_entry
    logic         entry_clk;
    logic [224:0] stored;

    hsr_clock_gate u_gate (
      .clk       (clk),
      .enable    (block_valid && write_pointer == 3'(index)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_in;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      entry_count <= 4'd0;
      blk_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(block_valid);
      read_pointer <= read_pointer + 3'(pop);
      entry_count <= entry_count + 4'(block_valid) - 4'(pop);
      blk_credit <= pop;
    end
  end

  // FIFO HEAD
  logic [224:0] head;
  logic [1:0]   head_class;
  logic         head_present;
  logic         head_block;
  logic         head_opaque;

  assign head = entry[read_pointer];
  assign head_class = head[224:223];
  assign head_present = entry_count != 4'd0;
  assign head_block = head_present && head_class != CLASS_TILE_END;
  assign head_opaque = head_class == CLASS_OPAQUE;

  // SELECT
  // A ready commit always takes the slot. A punch-through block also needs a queue entry and request space.
  logic         take_block;
  logic         select_opaque;
  logic         select_punch;
  logic         select_first;
  logic         select_second;
  logic         select_done;
  logic         select_test;
  logic [6:0]   select_block;
  logic [7:0]   select_lanes;
  logic [191:0] select_depths;
  logic [15:0]  select_tag;

  assign resolve_take = !commit_ready && resolve_valid && request_space;
  assign take_block = !commit_ready && !resolve_valid && head_block && (head_opaque || queue_space);
  assign tile_end_take = head_present && head_class == CLASS_TILE_END && resolver_idle;
  assign pop = take_block || tile_end_take;

  assign select_first = resolve_take && resolve_first;
  assign select_second = resolve_take && resolve_second;
  assign select_done = resolve_take && resolve_done;
  assign select_opaque = take_block && head_opaque;
  assign select_punch = take_block && !head_opaque;
  assign select_test = take_block || commit_ready;

  always_comb begin
    if (commit_ready) begin
      select_block = commit_block;
    end else if (resolve_valid) begin
      select_block = resolve_block;
    end else begin
      select_block = head[6:0];
    end
  end

  always_comb begin
    if (commit_ready) begin
      select_lanes = commit_lanes;
      select_depths = commit_depths;
      select_tag = commit_tag;
    end else begin
      select_lanes = take_block ? head[14:7] : 8'd0;
      select_depths = head[206:15];
      select_tag = head[222:207];
    end
  end

  // ISSUE REGISTERS
  // The macro read pins and the read clock gate leave these flops, so the arbitration
  // above stays a cycle ahead of the macros.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_opaque <= 1'b0;
      issue_punch <= 1'b0;
      issue_commit <= 1'b0;
      issue_first <= 1'b0;
      issue_second <= 1'b0;
      issue_done <= 1'b0;
      issue_test <= 1'b0;
      issue_depth_read <= 1'b0;
      issue_tag_read <= 1'b0;
      issue_lanes <= 8'd0;
      issue_release <= 8'd0;
    end else begin
      issue_opaque <= select_opaque;
      issue_punch <= select_punch;
      issue_commit <= commit_ready;
      issue_first <= select_first;
      issue_second <= select_second;
      issue_done <= select_done;
      issue_test <= select_test;
      issue_depth_read <= select_test || select_first || select_second;
      issue_tag_read <= select_first || select_second;
      issue_lanes <= select_lanes;
      issue_release <= commit_ready ? commit_release : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    issue_block <= select_block;
    issue_tag <= select_tag;
    issue_slot <= commit_slot;
    issue_hold <= commit_hold;
  end

  logic depths_clk;

  hsr_clock_gate u_depths_gate (
    .clk       (clk),
    .enable    (select_test),
    .test_mode (test_mode),
    .gated_clk (depths_clk)
  );

  always_ff @(posedge depths_clk) begin
    issue_depths <= select_depths;
  end

  // A commit or resolver read always finds its block written, so only a new block takes the lookup.
  assign issue_written = !(issue_opaque || issue_punch) || block_written;

endmodule
