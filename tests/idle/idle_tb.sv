// Idle testbench of dpdc_top

`timescale 1ps / 10fs

module idle_tb;

  // clk_dfe and hclk run at the functional periods, clk_orx at twice the rate of clk_dfe.
  localparam real ORX_HALF_PS = 406.9;
  localparam real DFE_HALF_PS = 813.8;
  localparam real HCLK_HALF_PS = 2000.0;
  localparam real RESET_PS = 100000.0;

  logic clk_orx = 1'b0;
  logic clk_dfe = 1'b0;
  logic hclk = 1'b0;
  logic rst_orx_n = 1'b0;
  logic rst_dfe_n = 1'b0;
  logic hresetn = 1'b0;
  logic [63:0] orx_data = '0;
  logic [63:0] dfe_ref_data = '0;
  logic [3:0] dfe_tap_sel;
  logic [3:0] rfsw_sel;
  logic rfsw_en;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic [19:0] scan_out;

  logic counting = 1'b0;
  real settle_ns = 1000.0;
  real window_ns = 2000.0;
  string count_file = "";
  string dump_file = "";
  int unsigned seed = 1;
  int busy_samples = 0;

  // The AHB master stays idle and the DFE sends no frame sync.
  dpdc_top u_dut (
    .clk_orx        (clk_orx),
    .rst_orx_n      (rst_orx_n),
    .orx_data       (orx_data),
    .clk_dfe        (clk_dfe),
    .rst_dfe_n      (rst_dfe_n),
    .dfe_ref_data   (dfe_ref_data),
    .dfe_frame_sync (1'b0),
    .dfe_tap_sel    (dfe_tap_sel),
    .rfsw_sel       (rfsw_sel),
    .rfsw_en        (rfsw_en),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (17'h00000),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'b0011),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  idle_monitor u_monitor (
    .counting (counting)
  );

  // run the three clocks with unrelated phases
  initial begin
    #(100.0);
    forever #(ORX_HALF_PS) clk_orx = !clk_orx;
  end

  initial begin
    #(250.0);
    forever #(DFE_HALF_PS) clk_dfe = !clk_dfe;
  end

  initial begin
    #(700.0);
    forever #(HCLK_HALF_PS) hclk = !hclk;
  end

  // Drive the data on the falling edges, half a cycle away from the port registers.
  always @(negedge clk_orx) begin
    orx_data <= {$urandom(), $urandom()};
  end

  always @(negedge clk_dfe) begin
    dfe_ref_data <= {$urandom(), $urandom()};
  end

  // watch for any sign of a capture
  always @(posedge clk_dfe) begin
    if (counting && (rfsw_en !== 1'b0 || ahb_irq !== 1'b0)) begin
      busy_samples++;
    end
  end

  initial begin
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("counts=%s", count_file));
    void'($value$plusargs("dump=%s", dump_file));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // reset every domain for longer than its minimum
    $display("idle: resets asserted for %0.0f ns", RESET_PS / 1000.0);
    #(RESET_PS);
    rst_orx_n = 1'b1;
    rst_dfe_n = 1'b1;
    hresetn = 1'b1;
    $display("idle: resets released, settling for %0.0f ns", settle_ns);
    $fflush();
    #(settle_ns * 1000.0);

    // record the window
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(0, idle_tb.u_dut);
    end
    counting = 1'b1;
    $display("idle: window of %0.0f ns from %0.3f ns", window_ns, $realtime / 1000.0);
    for (int quarter = 1; quarter <= 4; quarter++) begin
      #(window_ns * 250.0);
      $display("idle: %0d%% of the window", 25 * quarter);
      $fflush();
    end
    counting = 1'b0;
    if (dump_file != "") begin
      $dumpflush;
    end
    $display("idle: window ends at %0.3f ns", $realtime / 1000.0);

    // report
    if (count_file != "") begin
      u_monitor.write_counts(count_file);
      $display("idle: edge counts written to %s", count_file);
    end
    if (busy_samples != 0) begin
      $display("idle: FAIL rfsw_en or ahb_irq was not 0 in %0d clk_dfe cycles of the window", busy_samples);
      $fatal(1);
    end
    $display("idle: DONE rfsw_en and ahb_irq stayed 0 through the window");
    $finish(0);
  end

endmodule
