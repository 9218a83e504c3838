// Free-running count and frame stamp

module timestamp
  import dpdc_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_sync,
  output logic [31:0] count,
  output logic [31:0] stamp,
  input  logic        test_mode
);

  logic [31:0] frame_base;
  logic        frame_clk;

  // The frame base is the count of the cycle in which the sync was at the port, one before its register.
  // The stamp is one cycle ahead and holds count - frame_base of the cycle in which it is read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      stamp <= 32'(STAMP_OFFSET);
    end else begin
      count <= count + 32'd1;
      stamp <= count - frame_base + 32'(STAMP_OFFSET);
    end
  end

  // take the frame base at each sync
  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_sync || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_base <= '0;
    end else if (frame_sync) begin
      frame_base <= count - 32'd1;
    end
  end

endmodule
