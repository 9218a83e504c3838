// Capture channel partition

module dpdc_chan
  import dpdc_chan_pkg::*;
#(
  parameter int ROT_STAGES = dpdc_chan_pkg::ROT_STAGES
) (
  input  logic        clk_orx,
  input  logic        clk_dfe,
  input  logic        rst_orx_n,
  input  logic        rst_dfe_n,
  input  logic [63:0] orx_data,
  input  logic        ctl_wake,
  input  logic        ctl_enable,
  input  logic        ctl_start,
  input  logic [31:0] cfg_fcw,
  input  logic [31:0] cfg_phase,
  output logic [31:0] obs_data,
  output logic        obs_valid,
  output logic        obs_overflow,
  input  logic        obs_pop,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int PIPELINE = ROT_STAGES + 10;

  logic front_clk;
  logic gated_clk;
  logic orx_reset_n;
  logic orx_reset;
  logic write_reset;
  logic enable;
  logic start;
  logic start_rise;
  logic dfe_reset_n;
  logic orx_reset_n_seen;
  logic read_reset;
  logic pop;
  logic [63:0] orx_word;
  logic [31:0] fcw;
  logic [31:0] phase;
  logic [31:0] phase_even;
  logic [31:0] phase_odd;
  logic word_odd;
  logic [PIPELINE-1:0] odd_pipe;
  logic signed [15:0] rotated_i [2];
  logic signed [15:0] rotated_q [2];
  logic signed [15:0] half_i;
  logic signed [15:0] half_q;
  logic signed [15:0] quarter_i;
  logic signed [15:0] quarter_q;
  logic write_valid;

  // clock gate and control inputs
  dpdc_chan_gate u_gate (
    .clk         (clk_orx),
    .reset_n     (rst_orx_n),
    .wake_in     (ctl_wake),
    .enable_in   (ctl_enable),
    .start_in    (ctl_start),
    .dfe_reset_n (dfe_reset_n),
    .test_mode   (test_mode),
    .front_clk   (front_clk),
    .gated_clk   (gated_clk),
    .orx_reset_n (orx_reset_n),
    .orx_reset   (orx_reset),
    .write_reset (write_reset),
    .enable      (enable),
    .start       (start),
    .start_rise  (start_rise)
  );

  // The input registers sit behind the front gate, which is open from the wake on, so the word
  // that arrives with ctl_enable is word 0 and the configuration is current when it does.
  always_ff @(posedge front_clk) begin
    orx_word <= orx_data;
    fcw <= cfg_fcw;
    phase <= cfg_phase;
  end

  // phase accumulator
  dpdc_chan_nco u_nco (
    .clk        (front_clk),
    .enable     (enable),
    .fcw        (fcw),
    .phase      (phase),
    .phase_even (phase_even),
    .phase_odd  (phase_odd),
    .word_odd   (word_odd)
  );

  // rotator lanes
  dpdc_chan_rotator #(
    .STAGES (ROT_STAGES)
  ) u_rotator0 (
    .clk       (gated_clk),
    .sample_i  (orx_word[15:0]),
    .sample_q  (orx_word[31:16]),
    .phase     (phase_even),
    .rotated_i (rotated_i[0]),
    .rotated_q (rotated_q[0])
  );

  dpdc_chan_rotator #(
    .STAGES (ROT_STAGES)
  ) u_rotator1 (
    .clk       (gated_clk),
    .sample_i  (orx_word[47:32]),
    .sample_q  (orx_word[63:48]),
    .phase     (phase_odd),
    .rotated_i (rotated_i[1]),
    .rotated_q (rotated_q[1])
  );

  // first half-band
  dpdc_chan_hb1 u_hb1_i (
    .clk         (gated_clk),
    .even_sample (rotated_i[0]),
    .odd_sample  (rotated_i[1]),
    .filtered    (half_i)
  );

  dpdc_chan_hb1 u_hb1_q (
    .clk         (gated_clk),
    .even_sample (rotated_q[0]),
    .odd_sample  (rotated_q[1]),
    .filtered    (half_q)
  );

  // second half-band
  dpdc_chan_hb2 u_hb2_i (
    .clk      (gated_clk),
    .sample   (half_i),
    .filtered (quarter_i)
  );

  dpdc_chan_hb2 u_hb2_q (
    .clk      (gated_clk),
    .sample   (half_q),
    .filtered (quarter_q)
  );

  // Track the word parity through the pipeline; HB2 keeps the outputs whose
  // newest sample is an odd word.
  always_ff @(posedge gated_clk) begin
    if (orx_reset) begin
      odd_pipe <= '0;
    end else begin
      odd_pipe <= {odd_pipe[PIPELINE-2:0], word_odd};
    end
  end

  assign write_valid = odd_pipe[PIPELINE-1] && start;

  // Register obs_pop like every other input, so a pop takes the word that
  // obs_data shows in the cycle after the pop.
  always_ff @(posedge clk_dfe) begin
    dfe_reset_n <= rst_dfe_n;
    pop <= obs_pop;
  end

  sync_bit u_orx_reset_sync (
    .clk      (clk_dfe),
    .data_in  (orx_reset_n),
    .data_out (orx_reset_n_seen)
  );

  assign read_reset = !dfe_reset_n || !orx_reset_n_seen;

  // crossing FIFO
  dpdc_chan_fifo u_fifo (
    .write_clk      (gated_clk),
    .write_reset    (write_reset),
    .write_valid    (write_valid),
    .write_data     ({quarter_q, quarter_i}),
    .overflow_clear (start_rise),
    .read_clk       (clk_dfe),
    .read_reset     (read_reset),
    .test_mode      (test_mode),
    .read_pop       (pop),
    .read_data      (obs_data),
    .read_valid     (obs_valid),
    .read_overflow  (obs_overflow)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'b0000;

endmodule
