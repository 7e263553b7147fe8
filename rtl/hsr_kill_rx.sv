// Kill-mask receiver with credit return and protocol error count.
module hsr_kill_rx (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       kill_valid,
  input  logic [1:0][23:0] kill_data,
  output logic [1:0]       kill_credit,
  output logic [1:0]       mask_valid,
  output logic [1:0][23:0] mask_data,
  input  logic             errors_clear,
  output logic [15:0]      kill_errors
);

  // RESET PIPELINE
  // Both registers sit at the east edge. The first one closes the ports a cycle before the second
  // one resets the logic behind them.
  logic reset_delay_n;  // matches the station register ahead of the partitions
  logic reset_n;        // matches the partition's own reset register

  always_ff @(posedge clk) begin
    reset_delay_n <= rst_n;
    reset_n <= reset_delay_n;
  end

  // PORT REGISTERS
  // Both ports go straight into flops, and the credit check works on them a cycle later.
  logic [1:0] arrived;

  always_ff @(posedge clk) begin
    arrived <= kill_valid;
    mask_data <= kill_data;
  end

  // CREDITS
  // Owed counts credits not yet sent. Held counts credits that the shader held in the cycle of the
  // registered mask, so it takes in the credit pulse of the cycle before.
  logic [1:0] take;
  logic [1:0] error;

  for (genvar port = 0; port < 2; port++) begin : gen_port
    logic [2:0] owed;
    logic [2:0] held;
    logic       credit;
    logic       credit_late;

    assign take[port] = arrived[port] & (|held) & reset_n;
    assign error[port] = arrived[port] & ~(|held);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        owed <= 3'd4;
        held <= 3'd0;
        credit_late <= 1'b0;
      end else begin
        owed <= owed - 3'(|owed) + 3'(take[port]);
        held <= held + 3'(credit_late) - 3'(take[port]);
        credit_late <= credit;
      end
    end

    // The pulse stops a cycle before the logic behind the port enters reset.
    always_ff @(posedge clk) begin
      if (!reset_n || !reset_delay_n) begin
        credit <= 1'b0;
      end else begin
        credit <= |owed;
      end
    end

    assign kill_credit[port] = credit;
  end

  // The receive register is the port flop above, so the taken mask goes to the stations as it is.
  assign mask_valid = take;

  logic [1:0] error_late;

  always_ff @(posedge clk) begin
    error_late <= error;
  end

  // KILL_ERRORS
  // The count belongs to the ring registers, so a ring reset clears it and a core reset does not.
  // An error is counted two cycles late, when the first reset register shows rst_n as it was at
  // the mask, so a mask in any cycle of a core reset is never counted.
  logic [1:0]  error_counted;
  logic [16:0] errors_sum;

  assign error_counted = error_late & {2{reset_delay_n}};
  assign errors_sum = {1'b0, kill_errors} + 17'(error_counted[0]) + 17'(error_counted[1]);

  always_ff @(posedge clk) begin
    if (errors_clear) begin
      kill_errors <= '0;
    end else if (errors_sum[16]) begin
      kill_errors <= '1;
    end else begin
      kill_errors <= errors_sum[15:0];
    end
  end

endmodule
