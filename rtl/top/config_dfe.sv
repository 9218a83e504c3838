// Configuration relay and shadows in clk_dfe

module config_dfe
  import dpdc_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apply_request,
  output logic        apply_acknowledge,
  input  logic [15:0] applied_settle,
  input  logic [7:0]  applied_loop_delay,
  input  logic [7:0]  applied_tap_latency,
  output logic        orx_request,
  input  logic        orx_acknowledge,
  input  logic        scheduler_idle,
  input  logic        orx_in_reset,
  input  logic        hclk_in_reset,
  output logic        request_seen,
  output logic        busy,
  output logic        config_valid,
  output logic [7:0]  loop_delay,
  output logic [17:0] wait_limit,
  input  logic        test_mode
);

  typedef enum logic [1:0] {
    RELAY_IDLE,
    RELAY_ORX_REQUEST,
    RELAY_ORX_DROP,
    RELAY_HCLK_ACK
  } relay_state_t;

  relay_state_t relay_state;
  logic         acknowledge_seen;
  logic         relay_clean;
  logic [15:0]  settle;
  logic [7:0]   tap_latency;
  logic [15:0]  settle_floor;
  logic [17:0]  settle_term;
  logic [17:0]  loop_term;
  logic         relay_start;
  logic         shadow_clk;

  // synchronize both handshakes
  sync_bit u_sync_request (
    .clk      (clk),
    .data_in  (apply_request),
    .data_out (request_seen)
  );

  sync_bit u_sync_acknowledge (
    .clk      (clk),
    .data_in  (orx_acknowledge),
    .data_out (acknowledge_seen)
  );

  assign busy = (relay_state != RELAY_IDLE);
  assign relay_start = (relay_state == RELAY_IDLE) && request_seen && scheduler_idle && !acknowledge_seen;

  // Relay the transfer to clk_orx and acknowledge hclk only after both shadows hold it. A transfer that saw a
  // reset of clk_orx or hclk, or that hclk abandoned, leaves the configuration invalid until the resend.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_state <= RELAY_IDLE;
      apply_acknowledge <= 1'b0;
      orx_request <= 1'b0;
      relay_clean <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      case (relay_state)
        RELAY_IDLE: begin
          if (request_seen && scheduler_idle && !acknowledge_seen) begin
            relay_state <= RELAY_ORX_REQUEST;
            orx_request <= 1'b1;
            relay_clean <= 1'b1;
            config_valid <= 1'b0;
          end
        end
        RELAY_ORX_REQUEST: begin
          if (acknowledge_seen) begin
            relay_state <= RELAY_ORX_DROP;
            orx_request <= 1'b0;
          end
        end
        RELAY_ORX_DROP: begin
          if (!acknowledge_seen && request_seen) begin
            relay_state <= RELAY_HCLK_ACK;
            apply_acknowledge <= 1'b1;
          end else if (!acknowledge_seen) begin
            relay_state <= RELAY_IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            relay_state <= RELAY_IDLE;
            apply_acknowledge <= 1'b0;
            config_valid <= relay_clean && !orx_in_reset && !hclk_in_reset;
          end
        end
      endcase
      if (orx_in_reset || hclk_in_reset) begin
        relay_clean <= 1'b0;
      end
      if (orx_in_reset) begin
        config_valid <= 1'b0;
      end
    end
  end

  // load the shadows when the relay starts
  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (relay_start || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      settle <= SETTLE_DEFAULT;
      loop_delay <= LOOP_DELAY_DEFAULT;
      tap_latency <= TAP_LATENCY_DEFAULT;
    end else if (relay_start) begin
      settle <= applied_settle;
      loop_delay <= applied_loop_delay;
      tap_latency <= applied_tap_latency;
    end
  end

  // derive the start wait
  assign settle_floor = (settle < 16'(ENABLE_PATH)) ? 16'(ENABLE_PATH) : settle;

  always_ff @(posedge clk) begin
    settle_term <= 18'(settle_floor) + 18'(FILTER_SPAN);
    loop_term <= 18'(loop_delay) + 18'(tap_latency) + 18'(REF_PATH);
    wait_limit <= ((settle_term > loop_term) ? settle_term : loop_term) + 18'(OBS_PATH - START_PIPE);
  end

endmodule
