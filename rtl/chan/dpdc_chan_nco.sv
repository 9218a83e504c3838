// Channel NCO

module dpdc_chan_nco (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] fcw,
  input  logic [31:0] phase,
  output logic [31:0] phase_even,
  output logic [31:0] phase_odd,
  output logic        word_odd
);

  logic [31:0] step;

  assign step = {fcw[30:0], 1'b0};

  // These run behind the front gate and reload the start phase until the enable, so that
  // word 0 already has its phase in the first enabled cycle.
  always_ff @(posedge clk) begin
    if (enable) begin
      phase_even <= phase_even + step;
      phase_odd <= phase_odd + step;
      word_odd <= !word_odd;
    end else begin
      phase_even <= phase;
      phase_odd <= phase + fcw;
      word_odd <= 1'b0;
    end
  end

endmodule
