// ORx ingress and channel control

module orx_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      orx_data,
  output logic [63:0]      chan_data,
  input  logic             capture_wake,
  input  logic             capture_enable,
  input  logic             capture_start,
  output logic [3:0]       chan_wake,
  output logic [3:0]       chan_enable,
  output logic [3:0]       chan_start,
  input  logic             config_request,
  output logic             config_acknowledge,
  input  logic [3:0][31:0] applied_fcw,
  input  logic [3:0][31:0] applied_phase,
  output logic [3:0][31:0] chan_fcw,
  output logic [3:0][31:0] chan_phase,
  input  logic             test_mode
);

  logic [63:0] port_data;
  logic        wake_sync;
  logic        enable_sync;
  logic        start_sync;
  logic        request_sync;
  logic        shadow_load;
  logic        data_clk;
  logic        shadow_clk;

  // synchronize wake, enable and start
  sync_bit u_sync_wake (
    .clk      (clk),
    .data_in  (capture_wake),
    .data_out (wake_sync)
  );

  sync_bit u_sync_enable (
    .clk      (clk),
    .data_in  (capture_enable),
    .data_out (enable_sync)
  );

  sync_bit u_sync_start (
    .clk      (clk),
    .data_in  (capture_start),
    .data_out (start_sync)
  );

  // One copy per channel keeps the depth equal, so all four channels start on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_wake <= '0;
      chan_enable <= '0;
      chan_start <= '0;
    end else begin
      chan_wake <= {4{wake_sync}};
      chan_enable <= {4{enable_sync}};
      chan_start <= {4{start_sync}};
    end
  end

  // gate the port register and repeater
  // The wake leads the enable by several edges, so word 0 passes both registers before the
  // channels take it.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wake_sync || enable_sync || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= orx_data;
    chan_data <= port_data;
  end

  // load shadows on the configuration request
  sync_bit u_sync_request (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
    end else if (request_sync && !config_acknowledge) begin
      config_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      config_acknowledge <= 1'b0;
    end
  end

  // The applied copy is held by hclk while a relay can forward its request, through hresetn too (see the AHB slave),
  // so it is sampled without a synchronizer.
  assign shadow_load = request_sync && !config_acknowledge;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      chan_fcw <= '0;
      chan_phase <= '0;
    end else if (shadow_load) begin
      chan_fcw <= applied_fcw;
      chan_phase <= applied_phase;
    end
  end

endmodule
