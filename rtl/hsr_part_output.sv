// Shade request assembly and the five-entry output buffer toward the station.
module hsr_part_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [2:0]   part_number,
  input  logic [14:0]  tile_address,

  // WRITE STAGE
  input  logic         write_punch,
  input  logic         write_first,
  input  logic         write_second,
  input  logic         write_done,
  input  logic [6:0]   write_block,
  input  logic [15:0]  write_tag,
  input  logic [7:0]   write_pass,
  input  logic [7:0]   write_visible,
  input  logic [7:0]   write_pending,
  input  logic [127:0] write_tags,
  input  logic [5:0]   tail_slot,
  input  logic [1:0]   requests_in_flight,
  output logic         request_space,

  // PORT
  output logic         req_valid,
  output logic [159:0] req_data,
  input  logic         req_ready,
  output logic         done_sent,
  output logic         tile_done
);

  localparam logic [1:0] KIND_FINAL = 2'd0;
  localparam logic [1:0] KIND_PUNCH = 2'd1;
  localparam logic [1:0] KIND_DONE  = 2'd2;

  // ASSEMBLY
  // The first pass sends visible lanes that are final, the second pass the lanes that were still pending.
  logic [7:0]   final_lanes;
  logic         punch_request;
  logic         final_request;
  logic         push;
  logic [1:0]   kind;
  logic [21:0]  address;
  logic [7:0]   lanes;
  logic [15:0]  token;
  logic [159:0] word;

  assign final_lanes = write_visible & (write_second ? write_pending : ~write_pending);
  assign punch_request = write_punch && write_pass != 8'd0;
  assign final_request = (write_first || write_second) && final_lanes != 8'd0;
  assign push = punch_request || final_request || write_done;
  assign token = {part_number, tail_slot, write_block};

  always_comb begin
    if (write_punch) begin
      kind = KIND_PUNCH;
      address = {tile_address, write_block};
      lanes = write_pass;
    end else if (write_done) begin
      kind = KIND_DONE;
      address = {tile_address, 7'd0};
      lanes = 8'd0;
    end else begin
      kind = KIND_FINAL;
      address = {tile_address, write_block};
      lanes = final_lanes;
    end
  end

  assign word[1:0] = kind;
  assign word[23:2] = address;
  assign word[31:24] = lanes;
  assign word[63:32] = write_punch ? {token, write_tag} : write_tags[31:0];
  assign word[159:64] = write_tags[127:32];

  // OUTPUT BUFFER
  // Entry 0 drives the port. Space is granted at selection for every request still in the pipeline.
  localparam int DEPTH = 5;

  logic [159:0] entry [DEPTH];
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [2:0]   position;
  logic         pop;

  assign pop = req_valid && req_ready;
  assign position = count - 3'(pop);
  assign count_next = count + 3'(push) - 3'(pop);
  assign request_space = 4'(count) + 4'(requests_in_flight) < 4'(DEPTH);

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic entry_clk;
    logic load_new;
    logic load_shift;

    assign load_new = push && position == 3'(index);

    if (index < DEPTH - 1) begin : gen_shift
      assign load_shift = pop && count > 3'(index + 1);
    end else begin : gen_last
      assign load_shift = 1'b0;
    end

    hsr_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_new || load_shift),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [159:0] stored;
    logic [159:0] next;

    if (index < DEPTH - 1) begin : gen_shift_data
      assign next = load_new ? word : entry[index + 1];
    end else begin : gen_last_data
      assign next = word;
    end

    always_ff @(posedge entry_clk) begin
      stored <= next;
    end

    assign entry[index] = stored;
  end

  assign req_data = entry[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      req_valid <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      count <= count_next;
      req_valid <= count_next != 3'd0;
      tile_done <= done_sent;
    end
  end

  assign done_sent = pop && req_data[1:0] == KIND_DONE;

endmodule
