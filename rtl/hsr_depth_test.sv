// Eight-lane depth test with its pipeline registers and the two same-address bypasses.
module hsr_depth_test (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // ISSUE
  input  logic         issue_opaque,
  input  logic         issue_punch,
  input  logic         issue_commit,
  input  logic         issue_first,
  input  logic         issue_second,
  input  logic         issue_done,
  input  logic [6:0]   issue_block,
  input  logic [7:0]   issue_lanes,
  input  logic [7:0]   issue_release,
  input  logic [191:0] issue_depths,
  input  logic [15:0]  issue_tag,
  input  logic [5:0]   issue_slot,
  input  logic         issue_hold,
  input  logic         issue_written,
  input  logic         issue_test,

  // READ STAGE
  input  logic [191:0] depth_read_data,
  output logic         read_opaque,
  output logic         read_punch,
  output logic         read_commit,
  output logic         read_first,
  output logic         read_second,
  output logic         read_done,
  output logic [15:0]  read_tag,
  output logic [5:0]   read_slot,
  output logic [7:0]   read_release,
  output logic [6:0]   read_block,
  output logic         forward_one,
  output logic         forward_two,
  output logic [7:0]   pass,

  // WRITE STAGE
  output logic         write_opaque,
  output logic         write_punch,
  output logic         write_commit,
  output logic         write_first,
  output logic         write_second,
  output logic         write_done,
  output logic [6:0]   write_block,
  output logic [15:0]  write_tag,
  output logic         write_hold,
  output logic [7:0]   write_pass,
  output logic [7:0]   write_visible,
  output logic [191:0] write_depths,
  output logic [7:0]   depth_write_lanes,
  output logic [191:0] depth_write_data
);

  localparam logic [23:0] FAR = 24'hFFFFFF;

  // READ REGISTERS
  logic [7:0]   read_lanes;
  logic [191:0] read_depths;
  logic         read_hold;
  logic         read_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_opaque <= 1'b0;
      read_punch <= 1'b0;
      read_commit <= 1'b0;
      read_first <= 1'b0;
      read_second <= 1'b0;
      read_done <= 1'b0;
      read_lanes <= 8'd0;
      read_release <= 8'd0;
    end else begin
      read_opaque <= issue_opaque;
      read_punch <= issue_punch;
      read_commit <= issue_commit;
      read_first <= issue_first;
      read_second <= issue_second;
      read_done <= issue_done;
      read_lanes <= issue_lanes;
      read_release <= issue_release;
    end
  end

  logic read_clk;

  hsr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue_test),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_depths <= issue_depths;
  end

  // The address compares are made a cycle early, so the bypass selects leave flops.
  always_ff @(posedge clk) begin
    read_block <= issue_block;
    read_tag <= issue_tag;
    read_slot <= issue_slot;
    read_hold <= issue_hold;
    read_written <= issue_written;
    forward_one <= issue_block == read_block;
    forward_two <= issue_block == write_block;
  end

  // BYPASS AND COMPARE
  logic [7:0]   last_lanes;
  logic [191:0] last_data;
  logic [23:0]  stored [8];
  logic [23:0]  current [8];
  logic [23:0]  incoming [8];
  logic [7:0]   take_one;
  logic [7:0]   take_two;
  logic         written;
  logic [7:0]   visible;
  logic [191:0] next_depths;
  logic [7:0]   next_lanes;

  assign written = read_written || (forward_one && depth_write_lanes != 8'd0) || (forward_two && last_lanes != 8'd0);

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    assign stored[lane] = read_written ? depth_read_data[24*lane +: 24] : FAR;
    assign take_one[lane] = forward_one && depth_write_lanes[lane];
    assign take_two[lane] = forward_two && last_lanes[lane];
    assign incoming[lane] = read_depths[24*lane +: 24];

    always_comb begin
      if (take_one[lane]) begin
        current[lane] = depth_write_data[24*lane +: 24];
      end else if (take_two[lane]) begin
        current[lane] = last_data[24*lane +: 24];
      end else begin
        current[lane] = stored[lane];
      end
    end

    // LESS-THAN TREE
    // The compare is built as a five-level tree, because it follows the macro read on the hardest path.
    logic [31:0] less [6];
    logic [31:0] equal [6];

    assign less[0] = {8'd0, ~incoming[lane] & current[lane]};
    assign equal[0] = {8'hFF, ~(incoming[lane] ^ current[lane])};

    for (genvar level = 0; level < 5; level++) begin : gen_level
      for (genvar pair = 0; pair < (16 >> level); pair++) begin : gen_pair
        assign less[level + 1][pair] = less[level][2*pair + 1] || (equal[level][2*pair + 1] && less[level][2*pair]);
        assign equal[level + 1][pair] = equal[level][2*pair + 1] && equal[level][2*pair];
      end

      assign less[level + 1][31:(16 >> level)] = '0;
      assign equal[level + 1][31:(16 >> level)] = '0;
    end

    assign pass[lane] = read_lanes[lane] && less[5][0];
    assign visible[lane] = current[lane] != FAR;

    // A punch-through block carries its own depths on to the queue.
    assign next_depths[24*lane +: 24] = (pass[lane] || read_punch) ? incoming[lane] : current[lane];
  end

  // A first write covers the whole row, so stale depth of an earlier tile is never read back.
  always_comb begin
    next_lanes = 8'd0;
    if (read_opaque || read_commit) begin
      next_lanes = written ? pass : 8'hFF;
    end else if (read_punch) begin
      next_lanes = written ? 8'd0 : 8'hFF;
    end
  end

  // WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_opaque <= 1'b0;
      write_punch <= 1'b0;
      write_commit <= 1'b0;
      write_first <= 1'b0;
      write_second <= 1'b0;
      write_done <= 1'b0;
      write_pass <= 8'd0;
      depth_write_lanes <= 8'd0;
    end else begin
      write_opaque <= read_opaque;
      write_punch <= read_punch;
      write_commit <= read_commit;
      write_first <= read_first;
      write_second <= read_second;
      write_done <= read_done;
      write_pass <= pass;
      depth_write_lanes <= next_lanes;
    end
  end

  logic write_clk;

  hsr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (read_opaque || read_punch || read_commit),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_depths <= next_depths;
  end

  always_ff @(posedge clk) begin
    write_block <= read_block;
    write_tag <= read_tag;
    write_hold <= read_hold;
    write_visible <= visible;
  end

  // A punch-through write only clears an unwritten row.
  assign depth_write_data = write_punch ? {8{FAR}} : write_depths;

  // LAST WRITE
  // The operation two ahead wrote on the edge that sampled this read, so its lanes come from this copy.
  logic last_clk;

  hsr_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (depth_write_lanes != 8'd0),
    .test_mode (test_mode),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_data <= depth_write_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_lanes <= 8'd0;
    end else begin
      last_lanes <= depth_write_lanes;
    end
  end

endmodule
