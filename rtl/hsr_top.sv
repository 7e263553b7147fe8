// Top level of the hidden-surface resolver with its spine and partitions.
module hsr_top #(
  parameter int PARTITIONS = 6  // 6 to 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,

  // RASTERIZER PORTS
  input  logic                        rast0_valid,
  input  logic [239:0]                rast0_data,
  output logic                        rast0_ready,
  input  logic                        rast1_valid,
  input  logic [239:0]                rast1_data,
  output logic                        rast1_ready,

  // SHADE REQUEST PORTS
  output logic                        shd0_valid,
  output logic [159:0]                shd0_data,
  input  logic                        shd0_ready,
  output logic                        shd1_valid,
  output logic [159:0]                shd1_data,
  input  logic                        shd1_ready,

  // KILL MASK PORTS
  input  logic                        kill0_valid,
  input  logic [23:0]                 kill0_data,
  output logic                        kill0_credit,
  input  logic                        kill1_valid,
  input  logic [23:0]                 kill1_data,
  output logic                        kill1_credit,

  // RING
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,

  // SCAN
  input  logic                        scan_en,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*(PARTITIONS+1)-1:0] scan_in,  // [1:0] are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2*(PARTITIONS+1)-1:0] scan_out
);

  localparam int COLUMNS = (PARTITIONS + 1) / 2;
  localparam int SLOTS = 2 * COLUMNS;

  // CORE RESET PORT REGISTER
  logic core_reset_n;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  // SPINE SIGNALS
  logic [1:0][239:0]      bus_data;
  logic [SLOTS-1:0]       bus_valid;
  logic [SLOTS-1:0]       bus_select;
  logic [SLOTS-1:0]       status_credit;
  logic [SLOTS-1:0]       status_done;
  logic [SLOTS-1:0]       status_ready;
  logic [PARTITIONS-1:0]  part_enable;
  logic                   reload_done;
  logic [1:0]             mask_valid;
  logic [1:0][23:0]       mask_data;
  logic                   errors_clear;
  logic [15:0]            kill_errors;
  logic [1:0][COLUMNS:0]  chain_valid;
  logic [1:0][COLUMNS:0]  chain_ready;
  logic [159:0]           chain_data [2][COLUMNS+1];

  // PARTITION SIGNALS, INDEXED BY PARTITION
  logic [COLUMNS-1:0]     column_rst_n;
  logic                   part_ring_rst_n;
  logic [SLOTS-1:0]       blk_valid;
  logic [239:0]           blk_data [SLOTS];
  logic [SLOTS-1:0]       blk_credit;
  logic [SLOTS-1:0]       tile_done;
  logic [SLOTS-1:0]       part_ready;
  logic [SLOTS-1:0]       kill_valid;
  logic [23:0]            kill_data [SLOTS];
  logic [SLOTS-1:0]       req_valid;
  logic [159:0]           req_data [SLOTS];
  logic [SLOTS-1:0]       req_ready;
  logic [PARTITIONS:0]    ring_valid;
  logic [15:0]            ring_data [PARTITIONS+1];
  logic [1:0]             done_left;
  logic [1:0][14:0]       done_tile;

  // DISTRIBUTOR
  hsr_dist #(
    .PARTITIONS (PARTITIONS)
  ) u_dist (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .rast_valid  ({rast1_valid, rast0_valid}),
    .rast_data   ({rast1_data, rast0_data}),
    .rast_ready  ({rast1_ready, rast0_ready}),
    .part_enable (part_enable),
    .reload_done (reload_done),
    .blk_credit  (status_credit[PARTITIONS-1:0]),
    .tile_done   (status_done[PARTITIONS-1:0]),
    .done_left   (done_left),
    .done_tile   (done_tile),
    .part_ready  (status_ready[PARTITIONS-1:0]),
    .bus_data    (bus_data),
    .bus_valid   (bus_valid[PARTITIONS-1:0]),
    .bus_select  (bus_select[PARTITIONS-1:0])
  );

  // STATIONS
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_station
    logic [1:0][239:0] station_blk_data;
    logic [1:0][23:0]  station_kill_data;
    logic [1:0][159:0] station_req_data;
    logic [1:0][159:0] station_chain_in;
    logic [1:0][159:0] station_chain_out;

    hsr_station #(
      .UPPER (2 * column + 1 < PARTITIONS)
    ) u_station (
      .clk             (clk),
      .rst_n           (core_reset_n),
      .test_mode       (test_mode),
      .bus_data        (bus_data),
      .bus_valid       (bus_valid[2*column +: 2]),
      .bus_select      (bus_select[2*column +: 2]),
      .dist_blk_credit (status_credit[2*column +: 2]),
      .dist_tile_done  (status_done[2*column +: 2]),
      .dist_part_ready (status_ready[2*column +: 2]),
      .kill_valid      (mask_valid),
      .kill_data       (mask_data),
      .chain_in_valid  ({chain_valid[1][column], chain_valid[0][column]}),
      .chain_in_data   (station_chain_in),
      .chain_in_ready  ({chain_ready[1][column], chain_ready[0][column]}),
      .chain_out_valid ({chain_valid[1][column+1], chain_valid[0][column+1]}),
      .chain_out_data  (station_chain_out),
      .chain_out_ready ({chain_ready[1][column+1], chain_ready[0][column+1]}),
      .part_rst_n      (column_rst_n[column]),
      .part_blk_valid  (blk_valid[2*column +: 2]),
      .part_blk_data   (station_blk_data),
      .part_blk_credit (blk_credit[2*column +: 2]),
      .part_tile_done  (tile_done[2*column +: 2]),
      .part_ready      (part_ready[2*column +: 2]),
      .part_kill_valid (kill_valid[2*column +: 2]),
      .part_kill_data  (station_kill_data),
      .part_req_valid  (req_valid[2*column +: 2]),
      .part_req_data   (station_req_data),
      .part_req_ready  (req_ready[2*column +: 2])
    );

    for (genvar row = 0; row < 2; row++) begin : gen_row
      assign blk_data[2*column+row] = station_blk_data[row];
      assign kill_data[2*column+row] = station_kill_data[row];
      assign station_req_data[row] = req_data[2*column+row];
      assign station_chain_in[row] = chain_data[row][column];
      assign chain_data[row][column+1] = station_chain_out[row];
    end
  end

  // The westmost station starts both row chains.
  assign chain_valid[0][0] = 1'b0;
  assign chain_valid[1][0] = 1'b0;
  assign chain_data[0][0] = '0;
  assign chain_data[1][0] = '0;

  // SHADE OUTPUT
  logic [1:0][159:0] shd_data;

  hsr_shade_out u_shade_out (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .chain_valid ({chain_valid[1][COLUMNS], chain_valid[0][COLUMNS]}),
    .chain_data  ({chain_data[1][COLUMNS], chain_data[0][COLUMNS]}),
    .chain_ready ({chain_ready[1][COLUMNS], chain_ready[0][COLUMNS]}),
    .shd_valid   ({shd1_valid, shd0_valid}),
    .shd_data    (shd_data),
    .shd_ready   ({shd1_ready, shd0_ready}),
    .done_left   (done_left),
    .done_tile   (done_tile)
  );

  assign shd0_data = shd_data[0];
  assign shd1_data = shd_data[1];

  // KILL RECEIVER
  hsr_kill_rx u_kill_rx (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .kill_valid   ({kill1_valid, kill0_valid}),
    .kill_data    ({kill1_data, kill0_data}),
    .kill_credit  ({kill1_credit, kill0_credit}),
    .mask_valid   (mask_valid),
    .mask_data    (mask_data),
    .errors_clear (errors_clear),
    .kill_errors  (kill_errors)
  );

  // RING NODE
  hsr_ring_top #(
    .PARTITIONS (PARTITIONS)
  ) u_ring_top (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .part_ring_rst_n (part_ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .node_valid      (ring_valid[0]),
    .node_data       (ring_data[0]),
    .exit_valid      (ring_valid[PARTITIONS]),
    .exit_data       (ring_data[PARTITIONS]),
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .part_enable     (part_enable),
    .reload_done     (reload_done),
    .kill_errors     (kill_errors),
    .errors_clear    (errors_clear)
  );

  // PARTITIONS
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_part
    hsr_part u_part (
      .clk            (clk),
      .rst_n          (column_rst_n[p/2]),
      .ring_clk       (ring_clk),
      .ring_rst_n     (part_ring_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[2*(p+1) +: 2]),
      .scan_out       (scan_out[2*(p+1) +: 2]),
      .part_id        (3'(p)),
      .blk_valid      (blk_valid[p]),
      .blk_data       (blk_data[p]),
      .blk_credit     (blk_credit[p]),
      .req_valid      (req_valid[p]),
      .req_data       (req_data[p]),
      .req_ready      (req_ready[p]),
      .kill_valid     (kill_valid[p]),
      .kill_data      (kill_data[p]),
      .ring_in_valid  (ring_valid[p]),
      .ring_in_data   (ring_data[p]),
      .ring_out_valid (ring_valid[p+1]),
      .ring_out_data  (ring_data[p+1]),
      .part_ready     (part_ready[p]),
      .tile_done      (tile_done[p])
    );
  end

  // An odd count leaves the upper slot of the last column empty.
  if (SLOTS > PARTITIONS) begin : gen_empty_slot
    assign bus_valid[SLOTS-1] = 1'b0;
    assign bus_select[SLOTS-1] = 1'b0;
    assign blk_credit[SLOTS-1] = 1'b0;
    assign tile_done[SLOTS-1] = 1'b0;
    assign part_ready[SLOTS-1] = 1'b0;
    assign req_valid[SLOTS-1] = 1'b0;
    assign req_data[SLOTS-1] = '0;
  end

  // The top's own chains are stitched into the netlist after placement.
  assign scan_out[1:0] = 2'b00;

endmodule
