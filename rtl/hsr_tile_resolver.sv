// Tile resolver that reads every written block after tile end and closes the tile.
module hsr_tile_resolver (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic         tile_end_take,
  input  logic         blocks_in_flight,
  input  logic         queue_empty,
  input  logic [127:0] written_blocks,
  input  logic [127:0] pending_blocks,
  input  logic         done_sent,

  // ISSUE
  output logic         resolve_valid,
  output logic         resolve_first,
  output logic         resolve_second,
  output logic         resolve_done,
  output logic [6:0]   resolve_block,
  input  logic         resolve_take,
  output logic         resolver_idle,

  // COMMIT HOLD
  input  logic [6:0]   commit_block,
  output logic         commit_hold
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    FIRST,
    DRAIN,
    SECOND,
    DONE,
    SENDING
  } phase_t;

  phase_t phase;

  // SCAN
  // Blocks still to visit are kept as a mask, and the next one is picked a cycle ahead of its issue.
  // The lowest set bit is found with a log-depth prefix OR rather than a 128-bit decrement.
  logic [127:0] scan;
  logic [127:0] prefix [8];
  logic [127:0] earlier;
  logic [127:0] scan_rest;
  logic [127:0] lowest;
  logic [6:0]   lowest_index;
  logic         next_valid;
  logic         refill;
  logic         load_first;
  logic         load_second;
  logic         scan_clk;

  assign prefix[0] = scan;

  for (genvar level = 0; level < 7; level++) begin : gen_prefix
    assign prefix[level + 1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign earlier = prefix[7] << 1;
  assign lowest = scan & ~earlier;
  assign scan_rest = scan & earlier;

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : gen_index
    logic [127:0] select;

    for (genvar index = 0; index < 128; index++) begin : gen_select
      assign select[index] = lowest[index] && ((index >> bit_index) % 2 == 1);
    end

    assign lowest_index[bit_index] = select != 128'd0;
  end

  assign refill = (phase == FIRST || phase == SECOND) && (!next_valid || resolve_take) && scan != 128'd0;
  assign load_first = phase == SETTLE && !blocks_in_flight;
  // A commit still in the pipeline can only clear pending lanes, so the second scan may start without
  // waiting for it. A block whose lanes it clears is read once more and sends nothing.
  assign load_second = phase == DRAIN && queue_empty;

  hsr_clock_gate u_scan_gate (
    .clk       (clk),
    .enable    (load_first || load_second || refill),
    .test_mode (test_mode),
    .gated_clk (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (load_first) begin
      scan <= written_blocks;
    end else if (load_second) begin
      scan <= pending_blocks;
    end else begin
      scan <= scan_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      resolve_block <= lowest_index;
    end
  end

  // PHASES
  logic pass_over;

  assign pass_over = scan == 128'd0 && (!next_valid || resolve_take);

  always_ff @(posedge clk) begin
    if (reset || done_sent) begin
      phase <= IDLE;
      next_valid <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (tile_end_take) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          if (load_first) begin
            phase <= FIRST;
          end
        end
        FIRST: begin
          if (pass_over) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (load_second) begin
            phase <= SECOND;
          end
        end
        SECOND: begin
          if (pass_over) begin
            phase <= DONE;
          end
        end
        DONE: begin
          if (resolve_take) begin
            phase <= SENDING;
          end
        end
        default: begin
        end
      endcase
      next_valid <= refill || (next_valid && !resolve_take && (phase == FIRST || phase == SECOND));
    end
  end

  assign resolve_first = phase == FIRST;
  assign resolve_second = phase == SECOND;
  assign resolve_done = phase == DONE;
  assign resolve_valid = ((phase == FIRST || phase == SECOND) && next_valid) || phase == DONE;
  assign resolver_idle = phase == IDLE;

  // COMMIT HOLD
  // The first pass reads in ascending block order, so every block up to the last one issued has been read.
  logic       first_read;
  logic [6:0] first_last;

  always_ff @(posedge clk) begin
    if (phase == FIRST && resolve_take) begin
      first_last <= resolve_block;
    end
    if (reset || phase != FIRST) begin
      first_read <= 1'b0;
    end else if (resolve_take) begin
      first_read <= 1'b1;
    end
  end

  assign commit_hold = phase > FIRST || (phase == FIRST && first_read && commit_block <= first_last);

endmodule
