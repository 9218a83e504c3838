// Chain scheduler

module scheduler
  import dpdc_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             config_valid,
  input  logic [17:0]      wait_limit,
  input  logic             apply_request,
  input  logic             apply_busy,
  input  logic             orx_in_reset,
  input  logic [15:0]      chain_full,
  input  logic [1:0]       pingpong_full,
  input  logic             writer_idle,
  input  logic             capture_end,
  input  logic [31:0]      count,
  input  logic             run_write,
  input  logic             run_data,
  input  logic             weight_write,
  input  logic [3:0]       weight_index,
  input  logic [7:0]       weight_data,
  output logic             run,
  output logic [15:0][7:0] weight,
  output logic [15:0][7:0] age,
  output logic [3:0]       dfe_tap_sel,
  output logic [3:0]       rfsw_sel,
  output logic             rfsw_en,
  output logic             ctl_wake,
  output logic             ctl_enable,
  output logic             ctl_start,
  output logic             start_fire,
  output logic             abort,
  output logic             scheduler_idle,
  output logic             capture_active,
  input  logic             test_mode
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECIDE,
    STATE_SETTLE,
    STATE_CAPTURE,
    STATE_DRAIN
  } state_t;

  state_t           state;
  logic [15:0]      eligible;
  logic             any_eligible;
  logic             decide;
  logic [15:0][9:0] key;
  logic [15:0]      eligible_sampled;
  logic             key_valid;
  logic [3:0][9:0]  group_key;
  logic [3:0][3:0]  group_index;
  logic             group_valid;
  logic             winner_eligible;
  logic [3:0]       winner_index;
  logic             winner_valid;
  logic [7:0][9:0]  level1_key;
  logic [7:0][3:0]  level1_index;
  logic [3:0][9:0]  level2_key;
  logic [3:0][3:0]  level2_index;
  logic [1:0][9:0]  final_key;
  logic [1:0][3:0]  final_index;
  logic             pick_eligible;
  logic [3:0]       pick_index;
  logic [31:0]      switch_count;
  logic [31:0]      elapsed;
  logic             elapsed_valid;
  logic             start_due;
  logic             abort_now;
  logic             switch_now;
  logic             age_update;
  logic             key_clk;
  logic             switch_clk;
  logic             age_clk;
  logic [15:0]      weight_clk;

  // chains that may be picked
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      eligible[c] = run && (weight[c] != 8'd0) && !chain_full[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_eligible <= 1'b0;
    end else begin
      any_eligible <= |eligible;
    end
  end

  assign decide = (state == STATE_IDLE) && run && config_valid && !apply_request && !apply_busy
                  && (pingpong_full != 2'b11) && !orx_in_reset && any_eligible && writer_idle;

  assign scheduler_idle = (state == STATE_IDLE);
  assign capture_active = (state == STATE_SETTLE) || (state == STATE_CAPTURE);

  // sample weight plus age in the first cycle
  // Every gate here is also open in reset and in test mode, so each gated bank keeps its load
  // condition and neither changes what it holds.
  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (decide || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (decide) begin
      for (int c = 0; c < 16; c++) begin
        key[c] <= {eligible[c], 9'(weight[c]) + 9'(age[c])};
      end
      eligible_sampled <= eligible;
    end
  end

  // reduce sixteen to four, ties to the lower index
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (key[2 * i + 1] > key[2 * i]) begin
        level1_key[i] = key[2 * i + 1];
        level1_index[i] = 4'(2 * i + 1);
      end else begin
        level1_key[i] = key[2 * i];
        level1_index[i] = 4'(2 * i);
      end
    end
    for (int g = 0; g < 4; g++) begin
      if (level1_key[2 * g + 1] > level1_key[2 * g]) begin
        level2_key[g] = level1_key[2 * g + 1];
        level2_index[g] = level1_index[2 * g + 1];
      end else begin
        level2_key[g] = level1_key[2 * g];
        level2_index[g] = level1_index[2 * g];
      end
    end
  end

  always_ff @(posedge clk) begin
    group_key <= level2_key;
    group_index <= level2_index;
  end

  // reduce four to one
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (group_key[2 * p + 1] > group_key[2 * p]) begin
        final_key[p] = group_key[2 * p + 1];
        final_index[p] = group_index[2 * p + 1];
      end else begin
        final_key[p] = group_key[2 * p];
        final_index[p] = group_index[2 * p];
      end
    end
    if (final_key[1] > final_key[0]) begin
      pick_eligible = final_key[1][9];
      pick_index = final_index[1];
    end else begin
      pick_eligible = final_key[0][9];
      pick_index = final_index[0];
    end
  end

  always_ff @(posedge clk) begin
    winner_eligible <= pick_eligible;
    winner_index <= pick_index;
  end

  // track the decision pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || orx_in_reset) begin
      key_valid <= 1'b0;
      group_valid <= 1'b0;
      winner_valid <= 1'b0;
    end else begin
      key_valid <= decide;
      group_valid <= key_valid;
      winner_valid <= group_valid;
    end
  end

  // compare the free-running count against the switch
  always_ff @(posedge clk) begin
    elapsed <= count - switch_count;
  end

  assign start_due = elapsed_valid && (elapsed >= 32'(wait_limit));
  assign abort_now = orx_in_reset && ((state == STATE_SETTLE) || (state == STATE_CAPTURE));
  assign switch_now = !abort_now && (state == STATE_DECIDE) && !orx_in_reset && winner_valid && winner_eligible;

  // hold the count of the switch
  clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (switch_now || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (switch_clk)
  );

  always_ff @(posedge switch_clk) begin
    if (!rst_n) begin
      switch_count <= '0;
    end else if (switch_now) begin
      switch_count <= count + 32'd1;
    end
  end

  // switch, start and end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      dfe_tap_sel <= 4'd0;
      rfsw_sel <= 4'd0;
      rfsw_en <= 1'b0;
      ctl_enable <= 1'b0;
      ctl_start <= 1'b0;
      start_fire <= 1'b0;
      abort <= 1'b0;
      elapsed_valid <= 1'b0;
      ctl_wake <= 1'b0;
    end else begin
      start_fire <= 1'b0;
      abort <= 1'b0;
      elapsed_valid <= (state == STATE_SETTLE);
      if (abort_now) begin
        state <= STATE_DRAIN;
        rfsw_en <= 1'b0;
        ctl_wake <= 1'b0;
        ctl_enable <= 1'b0;
        ctl_start <= 1'b0;
        abort <= 1'b1;
      end else begin
        case (state)
          STATE_IDLE: begin
            if (decide) begin
              state <= STATE_DECIDE;
              ctl_wake <= 1'b1;
            end
          end
          STATE_DECIDE: begin
            if (orx_in_reset) begin
              state <= STATE_IDLE;
              ctl_wake <= 1'b0;
            end else if (winner_valid && winner_eligible) begin
              state <= STATE_SETTLE;
              dfe_tap_sel <= winner_index;
              rfsw_sel <= winner_index;
              rfsw_en <= 1'b1;
              ctl_enable <= 1'b1;
            end else if (winner_valid) begin
              state <= STATE_IDLE;
              ctl_wake <= 1'b0;
            end
          end
          STATE_SETTLE: begin
            if (start_due) begin
              state <= STATE_CAPTURE;
              ctl_start <= 1'b1;
              start_fire <= 1'b1;
            end
          end
          STATE_CAPTURE: begin
            if (capture_end) begin
              state <= STATE_DRAIN;
              rfsw_en <= 1'b0;
              ctl_wake <= 1'b0;
              ctl_enable <= 1'b0;
              ctl_start <= 1'b0;
            end
          end
          default: begin
            if (writer_idle) begin
              state <= STATE_IDLE;
            end
          end
        endcase
      end
    end
  end

  // registers written over the bridge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (run_write) begin
      run <= run_data;
    end
  end

  // gate each weight
  for (genvar c = 0; c < 16; c++) begin : g_weight
    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      ((weight_write && (weight_index == 4'(c))) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (weight_clk[c])
    );

    always_ff @(posedge weight_clk[c]) begin
      if (!rst_n) begin
        weight[c] <= 8'd0;
      end else if (weight_write && (weight_index == 4'(c))) begin
        weight[c] <= weight_data;
      end
    end
  end

  // age every eligible chain that lost, clear the winner
  assign age_update = (state == STATE_DECIDE) && winner_valid && winner_eligible && !orx_in_reset;

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (age_update || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (age_update) begin
      for (int c = 0; c < 16; c++) begin
        if (4'(c) == winner_index) begin
          age[c] <= 8'd0;
        end else if (eligible_sampled[c] && (age[c] != 8'hFF)) begin
          age[c] <= age[c] + 8'd1;
        end
      end
    end
  end

endmodule
