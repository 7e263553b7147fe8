// Shade-request output buffers, lower row to port 0 and upper row to port 1.
module hsr_shade_out (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [1:0]        chain_valid,
  input  logic [1:0][159:0] chain_data,
  output logic [1:0]        chain_ready,
  output logic [1:0]        shd_valid,
  output logic [1:0][159:0] shd_data,
  input  logic [1:0]        shd_ready,
  output logic [1:0]        done_left,   // a tile-done request left on the port
  output logic [1:0][14:0]  done_tile
);

  // RESET PIPELINE
  // Both registers sit at the east edge, and the first one empties the buffers a cycle early.
  logic reset_delay_n;  // matches the station register ahead of the partitions
  logic reset_n;        // matches the partition's own reset register

  always_ff @(posedge clk) begin
    reset_delay_n <= rst_n;
    reset_n <= reset_delay_n;
  end

  // OUTPUT BUFFERS
  // shdN_ready goes straight into a flop, so a transfer is known a cycle after it. The entry that
  // left stays in the buffer for that cycle, and the port shows the entry behind it meanwhile.
  localparam int DEPTH = 3;

  for (genvar row = 0; row < 2; row++) begin : gen_row
    logic [DEPTH-1:0] write_select;  // one-hot, entry that takes the next push
    logic [DEPTH-1:0] read_select;   // one-hot, oldest entry
    logic [DEPTH-1:0] show_select;
    logic [159:0]     shown_data [DEPTH];
    logic [16:0]      stored_fields [DEPTH];  // tile address and kind
    logic [1:0]       count;
    logic [1:0]       count_next;
    logic             ready_seen;    // shdN_ready of the last cycle
    logic             shown;         // shdN_valid of the last cycle
    logic             sent;
    logic             push;
    logic             ready;
    logic             valid;

    always_ff @(posedge clk) begin
      ready_seen <= shd_ready[row];
    end

    assign sent = shown & ready_seen;
    assign push = chain_valid[row] & ready;
    assign count_next = count + 2'(push) - 2'(sent);
    assign valid = count > 2'(sent);
    assign show_select = sent ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

    for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
      logic         entry_clk;
      logic [159:0] stored;

      hsr_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && write_select[index]),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= chain_data[row];
      end

      assign stored_fields[index] = {stored[23:9], stored[1:0]};

      if (index == 0) begin : gen_first
        assign shown_data[index] = stored & {160{show_select[index]}};
      end else begin : gen_rest
        assign shown_data[index] = shown_data[index - 1] | (stored & {160{show_select[index]}});
      end
    end

    // The buffers empty a cycle before the chain behind them enters reset.
    always_ff @(posedge clk) begin
      if (!reset_n || !reset_delay_n) begin
        count <= 2'd0;
        shown <= 1'b0;
        ready <= 1'b0;
        write_select <= DEPTH'(1);
        read_select <= DEPTH'(1);
      end else begin
        count <= count_next;
        shown <= valid;
        ready <= count_next != 2'(DEPTH);
        if (push) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (sent) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
      end
    end

    // TILE-DONE TRANSFERS
    // The entry that left stays at the read select for the cycle in which the transfer is seen.
    logic [16:0] left_fields;
    logic        left_done;
    logic [14:0] left_tile;

    always_comb begin
      left_fields = '0;
      for (int index = 0; index < DEPTH; index++) begin
        left_fields |= stored_fields[index] & {17{read_select[index]}};
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        left_done <= 1'b0;
      end else begin
        left_done <= sent && left_fields[1:0] == 2'd2;
      end
      left_tile <= left_fields[16:2];
    end

    assign done_left[row] = left_done;
    assign done_tile[row] = left_tile;
    assign chain_ready[row] = ready;
    assign shd_valid[row] = valid;
    assign shd_data[row] = shown_data[DEPTH - 1];
  end

endmodule
