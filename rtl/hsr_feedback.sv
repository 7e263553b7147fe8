// Speculative queue with kill-mask arrival store, token check and in-order commit.
module hsr_feedback (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [6:0]   queue_limit,

  // KILL MASKS
  input  logic         kill_take,
  input  logic [7:0]   kill_mask,
  input  logic [5:0]   kill_slot,
  input  logic [6:0]   kill_block,
  output logic         token_error,

  // ALLOCATION IN THE WRITE STAGE
  input  logic         issue_punch,
  input  logic         read_punch,
  input  logic         write_punch,
  input  logic [6:0]   write_block,
  input  logic [15:0]  write_tag,
  input  logic [7:0]   write_pass,
  input  logic [191:0] write_depths,
  output logic [5:0]   tail_slot,
  output logic         queue_space,
  output logic         queue_empty,

  // COMMIT
  output logic         commit_ready,
  output logic [6:0]   commit_block,
  output logic [7:0]   commit_lanes,
  output logic [7:0]   commit_release,
  output logic [191:0] commit_depths,
  output logic [15:0]  commit_tag,
  output logic [5:0]   commit_slot,

  // QUEUE MACROS
  output logic         queue_read_enable,
  output logic [5:0]   queue_read_address,
  input  logic [222:0] queue_read_data,
  output logic         queue_write_enable,
  output logic [5:0]   queue_write_address,
  output logic [255:0] queue_write_data
);

  // POINTERS
  // Count holds only entries already written to the macros, so a head read never meets a write.
  logic [5:0] head_slot;
  logic [6:0] count;
  logic       allocate;
  logic [7:0] in_flight;

  assign allocate = write_punch && write_pass != 8'd0;
  assign in_flight = 8'(count) + 8'(issue_punch) + 8'(read_punch) + 8'(write_punch) + 8'(queue_write_enable);
  assign queue_space = in_flight < 8'(queue_limit);
  assign queue_empty = count == 7'd0 && !queue_write_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_slot <= 6'd0;
      tail_slot <= 6'd0;
      count <= 7'd0;
    end else begin
      head_slot <= head_slot + 6'(commit_ready);
      tail_slot <= tail_slot + 6'(allocate);
      count <= count + 7'(queue_write_enable) - 7'(commit_ready);
    end
  end

  // QUEUE WRITE REGISTERS
  // Entry: depths [191:0], pass mask [199:192], tag [215:200], block index [222:216].
  logic [222:0] entry_word;
  logic         entry_clk;

  hsr_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (allocate),
    .test_mode (test_mode),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_word <= {write_block, write_tag, write_pass, write_depths};
    queue_write_address <= tail_slot;
  end

  assign queue_write_data = {33'd0, entry_word};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_enable <= 1'b0;
    end else begin
      queue_write_enable <= allocate;
    end
  end

  // HEAD READ AHEAD
  // The macro output holds the entry after the head register's, so commits can follow each other.
  logic         head_loaded;
  logic         next_loaded;
  logic         advance;
  logic [222:0] head_entry;
  logic         head_clk;

  assign advance = next_loaded && (!head_loaded || commit_ready);
  assign queue_read_enable = (!next_loaded || advance) && count > 7'(head_loaded) + 7'(next_loaded);
  assign queue_read_address = head_slot + 6'(head_loaded) + 6'(next_loaded);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_loaded <= 1'b0;
      next_loaded <= 1'b0;
    end else begin
      head_loaded <= advance || (head_loaded && !commit_ready);
      next_loaded <= queue_read_enable || (next_loaded && !advance);
    end
  end

  hsr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= queue_read_data;
  end

  // ENTRY STATE
  logic [63:0] allocated;
  logic [63:0] arrived;
  logic [6:0]  entry_block [64];
  logic [7:0]  entry_kill [64];
  logic        accept;
  logic        direct;
  logic        store;

  assign accept = kill_take && allocated[kill_slot] && !arrived[kill_slot] && entry_block[kill_slot] == kill_block;
  // The direct check avoids the slot lookup, because it sits on the path into the issue slot.
  assign direct = kill_take && head_loaded && !arrived[head_slot] && kill_slot == head_slot && kill_block == head_entry[222:216];
  assign store = accept && !direct;
  assign token_error = kill_take && !accept;

  for (genvar slot = 0; slot < 64; slot++) begin : gen_slot
    logic block_clk;
    logic kill_clk;

    hsr_clock_gate u_block_gate (
      .clk       (clk),
      .enable    (allocate && tail_slot == 6'(slot)),
      .test_mode (test_mode),
      .gated_clk (block_clk)
    );

    hsr_clock_gate u_kill_gate (
      .clk       (clk),
      .enable    (store && kill_slot == 6'(slot)),
      .test_mode (test_mode),
      .gated_clk (kill_clk)
    );

    logic [6:0] block_stored;
    logic [7:0] kill_stored;

    always_ff @(posedge block_clk) begin
      block_stored <= write_block;
    end

    always_ff @(posedge kill_clk) begin
      kill_stored <= kill_mask;
    end

    assign entry_block[slot] = block_stored;
    assign entry_kill[slot] = kill_stored;

    always_ff @(posedge clk) begin
      if (reset) begin
        allocated[slot] <= 1'b0;
        arrived[slot] <= 1'b0;
      end else if (commit_ready && head_slot == 6'(slot)) begin
        allocated[slot] <= 1'b0;
        arrived[slot] <= 1'b0;
      end else begin
        if (allocate && tail_slot == 6'(slot)) begin
          allocated[slot] <= 1'b1;
        end
        if (store && kill_slot == 6'(slot)) begin
          arrived[slot] <= 1'b1;
        end
      end
    end
  end

  // COMMIT
  // A mask for the loaded head commits straight from the input register.
  logic [7:0] kill_bits;
  logic [7:0] head_pass;

  assign commit_ready = direct || (head_loaded && arrived[head_slot]);
  assign kill_bits = direct ? kill_mask : entry_kill[head_slot];
  assign head_pass = head_entry[199:192];
  assign commit_block = head_entry[222:216];
  assign commit_lanes = head_pass & ~kill_bits;
  assign commit_release = head_pass;
  assign commit_depths = head_entry[191:0];
  assign commit_tag = head_entry[215:200];
  assign commit_slot = head_slot;

endmodule
