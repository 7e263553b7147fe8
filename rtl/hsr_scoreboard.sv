// Per-block written bit and pending lane mask of the tile held by the partition.
module hsr_scoreboard (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         clear,

  // ISSUE LOOKUP
  input  logic [6:0]   issue_block,
  output logic         block_written,

  // READ STAGE
  input  logic [6:0]   read_block,
  input  logic         forward_one,  // read_block equals write_block

  // WRITE STAGE
  input  logic         write_opaque,
  input  logic         write_punch,
  input  logic         write_commit,
  input  logic         write_second,
  input  logic         write_hold,
  input  logic [6:0]   write_block,
  input  logic [7:0]   write_pass,
  input  logic [7:0]   write_release,
  input  logic [7:0]   depth_write_lanes,
  output logic [7:0]   write_pending,

  // RESOLVER SCAN
  output logic [127:0] written_blocks,
  output logic [127:0] pending_blocks
);

  // LOOKUP
  // The lookup misses the two operations ahead, but their first write covers the whole row and is bypassed.
  logic [7:0] pending_mask [128];

  assign block_written = written_blocks[issue_block];

  // NEW STATE OF THE BLOCK IN THE WRITE STAGE
  logic       update;
  logic       clear_all;
  logic       new_written;
  logic [7:0] new_pending;

  assign update = write_opaque || write_punch || write_commit || write_second;
  assign clear_all = reset || clear;

  always_comb begin
    new_written = written_blocks[write_block] || depth_write_lanes != 8'd0;
    new_pending = write_pending;
    if (write_punch) begin
      new_pending = write_pending | write_pass;
    end
    if (write_commit && !write_hold) begin
      new_pending = write_pending & ~write_release;
    end
    if (write_second) begin
      new_pending = 8'd0;
    end
    if (clear_all) begin
      new_written = 1'b0;
      new_pending = 8'd0;
    end
  end

  // PENDING LOOKUP
  // The pending mask is looked up in the read stage and registered, so the request assembly starts
  // from a flop. When both stages hold one block, the state that the write stage leaves is taken.
  always_ff @(posedge clk) begin
    if (clear_all) begin
      write_pending <= 8'd0;
    end else if (forward_one) begin
      write_pending <= new_pending;
    end else begin
      write_pending <= pending_mask[read_block];
    end
  end

  // BLOCK REGISTERS
  // Every block shares the new state and only the addressed block is clocked, so a block needs no hold multiplexer.
  for (genvar index = 0; index < 128; index++) begin : gen_block
    logic       block_clk;
    logic       written_bit;
    logic [7:0] pending_bits;

    hsr_clock_gate u_gate (
      .clk       (clk),
      .enable    (clear_all || (update && write_block == 7'(index))),
      .test_mode (test_mode),
      .gated_clk (block_clk)
    );

    always_ff @(posedge block_clk) begin
      written_bit <= new_written;
      pending_bits <= new_pending;
    end

    assign written_blocks[index] = written_bit;
    assign pending_mask[index] = pending_bits;
    assign pending_blocks[index] = pending_bits != 8'd0;
  end

endmodule
