// Power-management sequencer

module hzm_pm_seq (
  input  logic pm_clk,
  input  logic pm_rst_n,
  input  logic test_mode,
  output logic sequencer_rst_n,

  input  logic pm_off_req,
  output logic pm_off_ack,
  output logic pm_pwr_req,
  input  logic pm_pwr_ack,

  output logic clock_request,
  output logic reset_request,
  output logic clamp_request,
  output logic drain_request,
  input  logic clock_ack,
  input  logic reset_ack,
  input  logic clamp_ack,
  input  logic drain_ack
);

  typedef enum logic [3:0] {
    WAIT_SUPPLY_LOW,
    OFF,
    UP_SUPPLY,
    UP_CLOCK,
    UP_RESET,
    UP_CLAMP,
    ON,
    DRAIN,
    DOWN_CLOCK,
    DOWN_CLAMP,
    DOWN_RESET,
    DOWN_SUPPLY
  } state_t;

  state_t state;
  logic   rst_n;
  logic   off_request;
  logic   power_ack;
  logic   clock_done;
  logic   reset_done;
  logic   clamp_done;
  logic   drain_done;
  logic   settled;
  logic   power_request;
  logic   off_ack;

  // Synchronize the reset and every acknowledge
  hzm_reset_sync u_sync_reset (.clk(pm_clk), .reset_n(pm_rst_n), .d(1'b1), .test_mode(test_mode), .q(rst_n));
  hzm_sync u_sync_power (.clk(pm_clk), .d(pm_pwr_ack), .q(power_ack));
  hzm_sync u_sync_clock (.clk(pm_clk), .d(clock_ack), .q(clock_done));
  hzm_sync u_sync_bank_reset (.clk(pm_clk), .d(reset_ack), .q(reset_done));
  hzm_sync u_sync_clamp (.clk(pm_clk), .d(clamp_ack), .q(clamp_done));
  hzm_sync u_sync_drain (.clk(pm_clk), .d(drain_ack), .q(drain_done));

  // Register the off request at its pin
  always_ff @(posedge pm_clk) begin
    off_request <= pm_off_req;
  end

  // Wait until the core side shows every request as applied
  assign settled = clock_done == clock_request && reset_done == reset_request
                   && clamp_done == clamp_request && drain_done == drain_request;

  // Step through the sequence
  always_ff @(posedge pm_clk) begin
    if (!rst_n) begin
      state <= WAIT_SUPPLY_LOW;
      power_request <= 1'b0;
      clock_request <= 1'b0;
      reset_request <= 1'b1;
      clamp_request <= 1'b0;
      drain_request <= 1'b0;
      off_ack <= 1'b0;
    end else begin
      case (state)
        WAIT_SUPPLY_LOW: begin
          if (settled && !power_ack) begin
            state <= OFF;
            off_ack <= 1'b1;
          end
        end
        OFF: begin
          if (!off_request && !power_ack && settled) begin
            state <= UP_SUPPLY;
            power_request <= 1'b1;
            drain_request <= 1'b0;
          end
        end
        UP_SUPPLY: begin
          if (settled && power_ack) begin
            state <= UP_CLOCK;
            clock_request <= 1'b1;
          end
        end
        UP_CLOCK: begin
          if (settled) begin
            state <= UP_RESET;
            reset_request <= 1'b0;
          end
        end
        UP_RESET: begin
          if (settled) begin
            state <= UP_CLAMP;
            clamp_request <= 1'b1;
          end
        end
        UP_CLAMP: begin
          if (settled) begin
            state <= ON;
            off_ack <= 1'b0;
          end
        end
        ON: begin
          if (off_request) begin
            state <= DRAIN;
            drain_request <= 1'b1;
          end
        end
        DRAIN: begin
          if (settled) begin
            state <= DOWN_CLOCK;
            clock_request <= 1'b0;
          end
        end
        DOWN_CLOCK: begin
          if (settled) begin
            state <= DOWN_CLAMP;
            clamp_request <= 1'b0;
          end
        end
        DOWN_CLAMP: begin
          if (settled) begin
            state <= DOWN_RESET;
            reset_request <= 1'b1;
          end
        end
        DOWN_RESET: begin
          if (settled) begin
            state <= DOWN_SUPPLY;
            power_request <= 1'b0;
          end
        end
        DOWN_SUPPLY: begin
          if (!power_ack) begin
            state <= OFF;
            off_ack <= 1'b1;
          end
        end
        default: begin
          state <= WAIT_SUPPLY_LOW;
        end
      endcase
    end
  end

  // Drive the outputs
  assign pm_pwr_req = test_mode || (power_request && rst_n);
  assign pm_off_ack = off_ack && rst_n;
  assign sequencer_rst_n = rst_n;

endmodule
