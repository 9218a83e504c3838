// Channel clock gate and control inputs

module dpdc_chan_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic wake_in,
  input  logic enable_in,
  input  logic start_in,
  input  logic dfe_reset_n,
  input  logic test_mode,
  output logic front_clk,
  output logic gated_clk,
  output logic orx_reset_n,
  output logic orx_reset,
  output logic write_reset,
  output logic enable,
  output logic start,
  output logic start_rise
);

  logic wake_q;
  logic enable_q;
  logic start_q;
  logic start_last;
  logic dfe_reset_n_seen;
  logic front_open;
  logic gate_open;

  // register control inputs ahead of the gate
  always_ff @(posedge clk) begin
    orx_reset_n <= reset_n;
    wake_q <= wake_in;
    enable_q <= enable_in;
    start_q <= start_in;
  end

  assign orx_reset = !orx_reset_n;
  assign enable = enable_q && orx_reset_n;
  assign start = start_q && orx_reset_n;

  // detect the start edge
  always_ff @(posedge clk) begin
    if (orx_reset) begin
      start_last <= 1'b0;
    end else begin
      start_last <= start;
    end
  end

  assign start_rise = start && !start_last;

  // see the clk_dfe reset
  sync_bit u_dfe_reset_sync (
    .clk      (clk),
    .data_in  (dfe_reset_n),
    .data_out (dfe_reset_n_seen)
  );

  assign write_reset = orx_reset || !dfe_reset_n_seen;

  // Keep both gates open during either reset so that every gated flop sees it.
  // The front gate opens on the wake, which leads ctl_enable by several edges, so the
  // configuration registers hold the applied set before the NCO reloads from them.
  assign front_open = wake_q || enable_q || write_reset;
  assign gate_open = enable_q || write_reset;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_open),
    .test_enable (test_mode),
    .gated_clk   (front_clk)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

endmodule
