`timescale 1ns/1ps

package hsr_kill_latency_pkg;

  localparam int LIMIT = 8;         // cycles from the kill port to the next test of the block
  localparam int REPORTED = 10;     // violations printed one by one

  // MASKS SEEN AT THE KILL PORTS
  bit         mask_seen [8][64];
  longint     mask_cycle [8][64];
  logic [6:0] mask_block [8][64];

  // RESULTS
  int measured = 0;
  int worst = 0;
  int shortest = 0;
  int over = 0;
  int contended = 0;
  int contended_worst = 0;
  int unmatched = 0;

endpackage

module hsr_kill_port_watch (
  input logic        clk,
  input logic        kill0_valid,
  input logic [23:0] kill0_data,
  input logic        kill1_valid,
  input logic [23:0] kill1_data
);

  import hsr_kill_latency_pkg::*;

  longint cycle = 0;

  // The stored cycle is the edge at which the receive register samples the port, which ends cycle 1 of the mask.
  // Masks that name a partition of the other row are never taken, so they are left out.
  function automatic void note(logic valid, logic [23:0] data, int port);
    int partition = int'(data[23:21]);
    if (valid !== 1'b1 || partition % 2 != port)
      return;
    mask_seen[partition][data[20:15]] = 1'b1;
    mask_cycle[partition][data[20:15]] = cycle;
    mask_block[partition][data[20:15]] = data[14:8];
  endfunction

  always @(posedge clk) begin
    cycle++;
    note(kill0_valid, kill0_data, 0);
    note(kill1_valid, kill1_data, 1);
  end

  // VERDICT
  final begin
    string figures;
    figures = $sformatf("%0d uncontended masks, worst %0d cycles, shortest %0d (limit %0d), %0d contended masks, worst %0d cycles",
                        measured, worst, shortest, LIMIT, contended, contended_worst);
    if (measured == 0 || over > 0 || unmatched > 0)
      $error("KILL LATENCY FAIL: %s, %0d over the limit, %0d commits without their mask", figures, over, unmatched);
    else
      $display("KILL LATENCY PASS: %s", figures);
  end

endmodule

module hsr_kill_commit_watch (
  input logic       clk,
  input logic       reset,
  input logic [2:0] part_id,
  input logic       issue_commit,
  input logic [5:0] issue_slot,
  input logic [6:0] issue_block,
  input logic       write_commit,
  input logic [6:0] write_block
);

  import hsr_kill_latency_pkg::*;

  longint     cycle = 0;
  longint     previous_issue = -1000;   // edge that loaded the previous commit into the issue register
  longint     flight_port [$];
  bit         flight_free [$];
  int         flight_slot [$];
  logic [6:0] flight_block [$];

  // UNCONTENDED
  // Cycle n of a mask ends n - 1 edges after the port edge. The commit is chosen in cycle 4, so a mask is
  // uncontended when the partition's previous commit (the one just older in queue order) entered the issue
  // register no later than the end of cycle 3. Its slot is then the queue head in cycle 4, and no older commit
  // is waiting for the issue slot. A new block or a resolver read never takes the slot from a commit, so it
  // does not count. A mask for a slot whose older entries still wait for their masks is contended.
  task automatic issue_seen();
    int     partition = int'(part_id);
    longint port = -1;
    if (mask_seen[partition][issue_slot] && mask_block[partition][issue_slot] == issue_block) begin
      port = mask_cycle[partition][issue_slot];
      mask_seen[partition][issue_slot] = 1'b0;
    end else begin
      unmatched++;
      $error("KILL LATENCY: partition %0d commits slot %0d block %0d, but no such mask was seen at the kill port",
             partition, issue_slot, issue_block);
    end
    flight_port.push_back(port);
    flight_free.push_back(port >= 0 && previous_issue <= port + 2);
    flight_slot.push_back(int'(issue_slot));
    flight_block.push_back(issue_block);
    previous_issue = cycle - 1;
  endtask

  // LATENCY
  // The macros take the masked write at this edge, which ends cycle 7 on the uncontended path. The next test
  // sees it through the bypass one cycle later.
  task automatic write_seen();
    longint     port;
    bit         free;
    int         slot;
    logic [6:0] block;
    int         latency;
    if (flight_port.size() == 0) begin
      unmatched++;
      $error("KILL LATENCY: partition %0d writes a commit for block %0d that never issued", part_id, write_block);
      return;
    end
    port = flight_port.pop_front();
    free = flight_free.pop_front();
    slot = flight_slot.pop_front();
    block = flight_block.pop_front();
    if (write_block != block)
      $error("KILL LATENCY: partition %0d writes block %0d for the commit of slot %0d block %0d", part_id, write_block,
             slot, block);
    if (port < 0)
      return;
    latency = int'(cycle - port) + 2;
    if (!free) begin
      contended++;
      if (latency > contended_worst)
        contended_worst = latency;
      return;
    end
    measured++;
    if (latency > worst)
      worst = latency;
    if (measured == 1 || latency < shortest)
      shortest = latency;
    if (latency > LIMIT) begin
      over++;
      if (over <= REPORTED)
        $error("KILL LATENCY FAIL: partition %0d slot %0d block %0d: mask taken at the kill port at cycle %0d is visible after %0d cycles, over %0d",
               part_id, slot, block, port, latency, LIMIT);
    end
  endtask

  // A reset drops the commits in flight, so they are not measured.
  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      previous_issue = -1000;
      flight_port.delete();
      flight_free.delete();
      flight_slot.delete();
      flight_block.delete();
    end else begin
      if (write_commit)
        write_seen();
      if (issue_commit)
        issue_seen();
    end
  end

endmodule

// OBSERVATION POINTS
// The kill ports of the unit, and the commit in each partition's issue register and write stage.
bind hsr_top hsr_kill_port_watch u_kill_port_watch (
  .clk         (clk),
  .kill0_valid (kill0_valid),
  .kill0_data  (kill0_data),
  .kill1_valid (kill1_valid),
  .kill1_data  (kill1_data)
);

bind hsr_part hsr_kill_commit_watch u_kill_commit_watch (
  .clk          (clk),
  .reset        (reset),
  .part_id      (part_id),
  .issue_commit (issue_commit),
  .issue_slot   (issue_slot),
  .issue_block  (issue_block),
  .write_commit (write_commit),
  .write_block  (write_block)
);
