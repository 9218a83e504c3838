// Bornholm-DPDC top level

module dpdc_top (
  input  logic        clk_orx,
  input  logic        rst_orx_n,
  input  logic [63:0] orx_data,
  input  logic        clk_dfe,
  input  logic        rst_dfe_n,
  input  logic [63:0] dfe_ref_data,
  input  logic        dfe_frame_sync,
  output logic [3:0]  dfe_tap_sel,
  output logic [3:0]  rfsw_sel,
  output logic        rfsw_en,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [16:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // resets
  logic                    orx_reset_sync_n;
  logic                    orx_reset_n;
  logic [3:0]              chan_orx_reset_n;
  logic                    orx_in_reset;
  logic                    dfe_reset_sync_n;
  logic                    dfe_reset_n;
  logic [3:0]              chan_dfe_reset_n;
  logic                    dfe_in_reset;
  logic                    hclk_reset_sync_n;
  logic                    hclk_in_reset;
  logic                    orx_reset_in_dfe;
  logic                    hclk_reset_in_dfe;

  // channels
  logic [63:0]             chan_data;
  logic [3:0]              chan_wake;
  logic [3:0]              chan_enable;
  logic [3:0]              chan_start;
  logic [3:0][31:0]        chan_fcw;
  logic [3:0][31:0]        chan_phase;
  logic [3:0][31:0]        obs_data;
  logic [3:0]              obs_valid;
  logic [3:0]              obs_overflow;
  logic [3:0]              obs_pop;

  // configuration
  logic                    apply_request;
  logic                    apply_acknowledge;
  logic [3:0][31:0]        applied_fcw;
  logic [3:0][31:0]        applied_phase;
  logic [15:0]             applied_settle;
  logic [7:0]              applied_loop_delay;
  logic [7:0]              applied_tap_latency;
  logic                    orx_config_request;
  logic                    orx_config_acknowledge;
  logic                    apply_seen;
  logic                    apply_busy;
  logic                    config_valid;
  logic [7:0]              loop_delay;
  logic [17:0]             wait_limit;

  // scheduling and capture
  logic [63:0]             ref_data;
  logic                    frame_sync;
  logic [31:0]             count;
  logic [31:0]             stamp;
  logic [63:0]             ref_delayed;
  logic                    ctl_wake;
  logic                    ctl_enable;
  logic                    ctl_start;
  logic                    start_fire;
  logic                    abort;
  logic                    scheduler_idle;
  logic                    capture_active;
  logic                    reference_window;
  logic                    run;
  logic [15:0][7:0]        weight;
  logic [15:0][7:0]        age;
  logic                    capture_end;
  logic                    writer_idle;
  logic                    pair_phase;
  logic [7:0]              write_pair;
  logic                    write_select;
  logic [7:0]              write_address;
  logic [127:0]            write_data;
  logic                    pingpong_write;
  logic                    pingpong_select;
  logic [63:0]             pingpong_data;
  logic [15:0]             chain_full;
  logic [1:0]              pingpong_full;
  logic [1:0][3:0]         pingpong_chain;
  logic [1:0][31:0]        pingpong_stamp;
  logic [15:0][31:0]       stamp_table;
  logic                    capture_window;
  logic [3:0]              window_chain;
  logic                    window_pingpong;
  logic                    overflow_seen;
  logic                    underflow_seen;
  logic                    aborted_seen;
  logic                    done_toggle;
  logic                    abort_toggle;

  // bridge and readout
  logic                    bridge_request;
  logic                    bridge_write;
  logic [16:2]             bridge_address;
  logic [17:0]             bridge_write_data;
  logic                    bridge_acknowledge;
  logic [31:0]             bridge_read_data;
  logic                    bridge_error;
  logic [7:0]              pair_read_valid;
  logic                    pair_read_select;
  logic [7:0]              read_address;
  logic [1:0]              read_lane;
  logic [7:0][31:0]        pair_read_data;
  logic                    pingpong_read_valid;
  logic                    pingpong_read_select;
  logic [31:0]             pingpong_read_data;
  logic                    delay_read_request;
  logic [7:0]              delay_read_entry;
  logic                    delay_read_done;
  logic [63:0]             delay_read_data;
  logic                    full_clear;
  logic [17:0]             full_clear_mask;
  logic                    run_write;
  logic                    run_data;
  logic                    status_clear;
  logic [2:0]              status_clear_mask;
  logic                    weight_write;
  logic [3:0]              weight_index;
  logic [7:0]              weight_data;

  // macro ports
  logic [7:0][1:0]         buffer_enable;
  logic [7:0][1:0]         buffer_write;
  logic [7:0][1:0][7:0]    buffer_address;
  logic [7:0][127:0]       buffer_data;
  logic [15:0][127:0]      buffer_read_data;
  logic [1:0]              pingpong_enable;
  logic [1:0]              pingpong_write_enable;
  logic [1:0][7:0]         pingpong_address;
  logic [63:0]             pingpong_macro_data;
  logic [1:0][63:0]        pingpong_macro_read_data;
  logic [1:0]              delay_write;
  logic [6:0]              delay_write_address;
  logic [63:0]             delay_write_data;
  logic [1:0]              delay_read;
  logic [6:0]              delay_read_address;
  logic [1:0][63:0]        delay_macro_read_data;

  // synchronize the reset ports
  reset_sync u_reset_orx (
    .clk       (clk_orx),
    .rst_in_n  (rst_orx_n),
    .test_mode (test_mode),
    .rst_out_n (orx_reset_sync_n)
  );

  reset_sync u_reset_dfe (
    .clk       (clk_dfe),
    .rst_in_n  (rst_dfe_n),
    .test_mode (test_mode),
    .rst_out_n (dfe_reset_sync_n)
  );

  reset_sync u_reset_hclk (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hclk_reset_sync_n)
  );

  // pipeline the clk_orx and clk_dfe resets once and export each level
  always_ff @(posedge clk_orx) begin
    orx_reset_n <= orx_reset_sync_n;
    chan_orx_reset_n <= {4{orx_reset_sync_n}};
    orx_in_reset <= !orx_reset_sync_n;
  end

  always_ff @(posedge clk_dfe) begin
    dfe_reset_n <= dfe_reset_sync_n;
    chan_dfe_reset_n <= {4{dfe_reset_sync_n}};
    dfe_in_reset <= !dfe_reset_sync_n;
  end

  // The AHB slave takes the synchronizer output directly and serves transfers from the second hclk edge
  // after hresetn rises.
  always_ff @(posedge hclk) begin
    hclk_in_reset <= !hclk_reset_sync_n;
  end

  // show the other reset levels in clk_dfe
  sync_bit u_sync_orx_reset (
    .clk      (clk_dfe),
    .data_in  (orx_in_reset),
    .data_out (orx_reset_in_dfe)
  );

  sync_bit u_sync_hclk_reset (
    .clk      (clk_dfe),
    .data_in  (hclk_in_reset),
    .data_out (hclk_reset_in_dfe)
  );

  // clk_orx ingress
  orx_ingress u_orx_ingress (
    .clk                (clk_orx),
    .rst_n              (orx_reset_n),
    .orx_data           (orx_data),
    .chan_data          (chan_data),
    .capture_wake       (ctl_wake),
    .capture_enable     (ctl_enable),
    .capture_start      (ctl_start),
    .chan_wake          (chan_wake),
    .chan_enable        (chan_enable),
    .chan_start         (chan_start),
    .config_request     (orx_config_request),
    .config_acknowledge (orx_config_acknowledge),
    .applied_fcw        (applied_fcw),
    .applied_phase      (applied_phase),
    .chan_fcw           (chan_fcw),
    .chan_phase         (chan_phase),
    .test_mode          (test_mode)
  );

  // capture channels
  dpdc_chan u_chan0 (
    .clk_orx      (clk_orx),
    .clk_dfe      (clk_dfe),
    .rst_orx_n    (chan_orx_reset_n[0]),
    .rst_dfe_n    (chan_dfe_reset_n[0]),
    .orx_data     (chan_data),
    .ctl_wake     (chan_wake[0]),
    .ctl_enable   (chan_enable[0]),
    .ctl_start    (chan_start[0]),
    .cfg_fcw      (chan_fcw[0]),
    .cfg_phase    (chan_phase[0]),
    .obs_data     (obs_data[0]),
    .obs_valid    (obs_valid[0]),
    .obs_overflow (obs_overflow[0]),
    .obs_pop      (obs_pop[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  dpdc_chan u_chan1 (
    .clk_orx      (clk_orx),
    .clk_dfe      (clk_dfe),
    .rst_orx_n    (chan_orx_reset_n[1]),
    .rst_dfe_n    (chan_dfe_reset_n[1]),
    .orx_data     (chan_data),
    .ctl_wake     (chan_wake[1]),
    .ctl_enable   (chan_enable[1]),
    .ctl_start    (chan_start[1]),
    .cfg_fcw      (chan_fcw[1]),
    .cfg_phase    (chan_phase[1]),
    .obs_data     (obs_data[1]),
    .obs_valid    (obs_valid[1]),
    .obs_overflow (obs_overflow[1]),
    .obs_pop      (obs_pop[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  dpdc_chan u_chan2 (
    .clk_orx      (clk_orx),
    .clk_dfe      (clk_dfe),
    .rst_orx_n    (chan_orx_reset_n[2]),
    .rst_dfe_n    (chan_dfe_reset_n[2]),
    .orx_data     (chan_data),
    .ctl_wake     (chan_wake[2]),
    .ctl_enable   (chan_enable[2]),
    .ctl_start    (chan_start[2]),
    .cfg_fcw      (chan_fcw[2]),
    .cfg_phase    (chan_phase[2]),
    .obs_data     (obs_data[2]),
    .obs_valid    (obs_valid[2]),
    .obs_overflow (obs_overflow[2]),
    .obs_pop      (obs_pop[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  dpdc_chan u_chan3 (
    .clk_orx      (clk_orx),
    .clk_dfe      (clk_dfe),
    .rst_orx_n    (chan_orx_reset_n[3]),
    .rst_dfe_n    (chan_dfe_reset_n[3]),
    .orx_data     (chan_data),
    .ctl_wake     (chan_wake[3]),
    .ctl_enable   (chan_enable[3]),
    .ctl_start    (chan_start[3]),
    .cfg_fcw      (chan_fcw[3]),
    .cfg_phase    (chan_phase[3]),
    .obs_data     (obs_data[3]),
    .obs_valid    (obs_valid[3]),
    .obs_overflow (obs_overflow[3]),
    .obs_pop      (obs_pop[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // Chains 16 to 19 belong to the top and are stitched after synthesis.
  assign scan_out[19:16] = 4'd0;

  // clk_dfe ingress and count
  dfe_ingress u_dfe_ingress (
    .clk            (clk_dfe),
    .dfe_ref_data   (dfe_ref_data),
    .dfe_frame_sync (dfe_frame_sync),
    .ref_data       (ref_data),
    .frame_sync     (frame_sync)
  );

  timestamp u_timestamp (
    .clk        (clk_dfe),
    .rst_n      (dfe_reset_n),
    .frame_sync (frame_sync),
    .count      (count),
    .stamp      (stamp),
    .test_mode  (test_mode)
  );

  // configuration relay
  config_dfe u_config_dfe (
    .clk                 (clk_dfe),
    .rst_n               (dfe_reset_n),
    .apply_request       (apply_request),
    .apply_acknowledge   (apply_acknowledge),
    .applied_settle      (applied_settle),
    .applied_loop_delay  (applied_loop_delay),
    .applied_tap_latency (applied_tap_latency),
    .orx_request         (orx_config_request),
    .orx_acknowledge     (orx_config_acknowledge),
    .scheduler_idle      (scheduler_idle),
    .orx_in_reset        (orx_reset_in_dfe),
    .hclk_in_reset       (hclk_reset_in_dfe),
    .request_seen        (apply_seen),
    .busy                (apply_busy),
    .config_valid        (config_valid),
    .loop_delay          (loop_delay),
    .wait_limit          (wait_limit),
    .test_mode           (test_mode)
  );

  // scheduler
  scheduler u_scheduler (
    .clk            (clk_dfe),
    .rst_n          (dfe_reset_n),
    .config_valid   (config_valid),
    .wait_limit     (wait_limit),
    .apply_request  (apply_seen),
    .apply_busy     (apply_busy),
    .orx_in_reset   (orx_reset_in_dfe),
    .chain_full     (chain_full),
    .pingpong_full  (pingpong_full),
    .writer_idle    (writer_idle),
    .capture_end    (capture_end),
    .count          (count),
    .run_write      (run_write),
    .run_data       (run_data),
    .weight_write   (weight_write),
    .weight_index   (weight_index),
    .weight_data    (weight_data),
    .run            (run),
    .weight         (weight),
    .age            (age),
    .dfe_tap_sel    (dfe_tap_sel),
    .rfsw_sel       (rfsw_sel),
    .rfsw_en        (rfsw_en),
    .ctl_wake       (ctl_wake),
    .ctl_enable     (ctl_enable),
    .ctl_start      (ctl_start),
    .start_fire     (start_fire),
    .abort          (abort),
    .scheduler_idle (scheduler_idle),
    .capture_active (capture_active),
    .test_mode      (test_mode)
  );

  // reference delay line
  // References are read from the switch until the writer has taken the last pair.
  assign reference_window = capture_active || !writer_idle;

  ref_delay u_ref_delay (
    .clk                 (clk_dfe),
    .rst_n               (dfe_reset_n),
    .ref_in              (ref_data),
    .loop_delay          (loop_delay),
    .pair_phase          (pair_phase),
    .reference_window    (reference_window),
    .ref_out             (ref_delayed),
    .read_request        (delay_read_request),
    .read_entry          (delay_read_entry),
    .read_done           (delay_read_done),
    .read_data           (delay_read_data),
    .macro_write         (delay_write),
    .macro_write_address (delay_write_address),
    .macro_write_data    (delay_write_data),
    .macro_read          (delay_read),
    .macro_read_address  (delay_read_address),
    .macro_read_data0    (delay_macro_read_data[0]),
    .macro_read_data1    (delay_macro_read_data[1]),
    .test_mode           (test_mode)
  );

  rf_128x64 u_dly0 (
    .clk           (clk_dfe),
    .rst_n         (dfe_reset_n),
    .write_enable  (delay_write[0]),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read_enable   (delay_read[0]),
    .read_address  (delay_read_address),
    .read_data     (delay_macro_read_data[0]),
    .test_mode     (test_mode)
  );

  rf_128x64 u_dly1 (
    .clk           (clk_dfe),
    .rst_n         (dfe_reset_n),
    .write_enable  (delay_write[1]),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read_enable   (delay_read[1]),
    .read_address  (delay_read_address),
    .read_data     (delay_macro_read_data[1]),
    .test_mode     (test_mode)
  );

  // capture writer
  capture_writer u_capture_writer (
    .clk               (clk_dfe),
    .rst_n             (dfe_reset_n),
    .start_fire        (start_fire),
    .chain             (rfsw_sel),
    .stamp             (stamp),
    .abort             (abort),
    .obs_data          (obs_data),
    .obs_valid         (obs_valid),
    .obs_overflow      (obs_overflow),
    .obs_pop           (obs_pop),
    .ref_data          (ref_delayed),
    .capture_end       (capture_end),
    .writer_idle       (writer_idle),
    .pair_phase        (pair_phase),
    .write_pair        (write_pair),
    .write_select      (write_select),
    .write_address     (write_address),
    .write_data        (write_data),
    .pingpong_write    (pingpong_write),
    .pingpong_select   (pingpong_select),
    .pingpong_data     (pingpong_data),
    .chain_full        (chain_full),
    .pingpong_full     (pingpong_full),
    .pingpong_chain    (pingpong_chain),
    .pingpong_stamp    (pingpong_stamp),
    .stamp_table       (stamp_table),
    .full_clear        (full_clear),
    .full_clear_mask   (full_clear_mask),
    .capture_window    (capture_window),
    .window_chain      (window_chain),
    .window_pingpong   (window_pingpong),
    .overflow_seen     (overflow_seen),
    .underflow_seen    (underflow_seen),
    .aborted_seen      (aborted_seen),
    .status_clear      (status_clear),
    .status_clear_mask (status_clear_mask),
    .done_toggle       (done_toggle),
    .abort_toggle      (abort_toggle),
    .test_mode         (test_mode)
  );

  // buffer pair ports
  macro_pair #(
    .WIDTH (128)
  ) u_pair0 (
    .clk              (clk_dfe),
    .rst_n            (dfe_reset_n),
    .write_valid      (write_pair[0]),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_valid       (pair_read_valid[0]),
    .read_select      (pair_read_select),
    .read_address     (read_address),
    .read_lane        (read_lane),
    .macro_enable     (buffer_enable[0]),
    .macro_write      (buffer_write[0]),
    .macro_address    (buffer_address[0]),
    .macro_data       (buffer_data[0]),
    .macro_read_data0 (buffer_read_data[0]),
    .macro_read_data1 (buffer_read_data[1]),
    .read_data        (pair_read_data[0]),
    .test_mode        (test_mode)
  );

  macro_pair #(
    .WIDTH (128)
  ) u_pair1 (
    .clk              (clk_dfe),
    .rst_n            (dfe_reset_n),
    .write_valid      (write_pair[1]),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_valid       (pair_read_valid[1]),
    .read_select      (pair_read_select),
    .read_address     (read_address),
    .read_lane        (read_lane),
    .macro_enable     (buffer_enable[1]),
    .macro_write      (buffer_write[1]),
    .macro_address    (buffer_address[1]),
    .macro_data       (buffer_data[1]),
    .macro_read_data0 (buffer_read_data[2]),
    .macro_read_data1 (buffer_read_data[3]),
    .read_data        (pair_read_data[1]),
    .test_mode        (test_mode)
  );

  macro_pair #(
    .WIDTH (128)
  ) u_pair2 (
    .clk              (clk_dfe),
    .rst_n            (dfe_reset_n),
    .write_valid      (write_pair[2]),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_valid       (pair_read_valid[2]),
    .read_select      (pair_read_select),
    .read_address     (read_address),
    .read_lane        (read_lane),
    .macro_enable     (buffer_enable[2]),
    .macro_write      (buffer_write[2]),
    .macro_address    (buffer_address[2]),
    .macro_data       (buffer_data[2]),
    .macro_read_data0 (buffer_read_data[4]),
    .macro_read_data1 (buffer_read_data[5]),
    .read_data        (pair_read_data[2]),
    .test_mode        (test_mode)
  );

  macro_pair #(
    .WIDTH (128)
  ) u_pair3 (
    .clk              (clk_dfe),
    .rst_n            (dfe_reset_n),
    .write_valid      (write_pair[3]),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_valid       (pair_read_valid[3]),
    .read_select      (pair_read_select),
    .read_address     (read_address),
    .read_lane        (read_lane),
    .macro_enable     (buffer_enable[3]),
    .macro_write      (buffer_write[3]),
    .macro_address    (buffer_address[3]),
    .macro_data       (buffer_data[3]),
    .macro_read_data0 (buffer_read_data[6]),
    .macro_read_data1 (buffer_read_data[7]),
    .read_data        (pair_read_data[3]),
    .test_mode        (test_mode)
  );

  macro_pair #(
    .WIDTH (128)
  ) u_pair4 (
    .clk              (clk_dfe),
    .rst_n            (dfe_reset_n),
    .write_valid      (write_pair[4]),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_valid       (pair_read_valid[4]),
    .read_select      (pair_read_select),
    .read_address     (read_address),
    .read_lane        (read_lane),
    .macro_enable     (buffer_enable[4]),
    .macro_write      (buffer_write[4]),
    .macro_address    (buffer_address[4]),
    .macro_data       (buffer_data[4]),
    .macro_read_data0 (buffer_read_data[8]),
    .macro_read_data1 (buffer_read_data[9]),
    .read_data        (pair_read_data[4]),
    .test_mode        (test_mode)
  );

  macro_pair #(
    .WIDTH (128)
  ) u_pair5 (
    .clk              (clk_dfe),
    .rst_n            (dfe_reset_n),
    .write_valid      (write_pair[5]),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_valid       (pair_read_valid[5]),
    .read_select      (pair_read_select),
    .read_address     (read_address),
    .read_lane        (read_lane),
    .macro_enable     (buffer_enable[5]),
    .macro_write      (buffer_write[5]),
    .macro_address    (buffer_address[5]),
    .macro_data       (buffer_data[5]),
    .macro_read_data0 (buffer_read_data[10]),
    .macro_read_data1 (buffer_read_data[11]),
    .read_data        (pair_read_data[5]),
    .test_mode        (test_mode)
  );

  macro_pair #(
    .WIDTH (128)
  ) u_pair6 (
    .clk              (clk_dfe),
    .rst_n            (dfe_reset_n),
    .write_valid      (write_pair[6]),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_valid       (pair_read_valid[6]),
    .read_select      (pair_read_select),
    .read_address     (read_address),
    .read_lane        (read_lane),
    .macro_enable     (buffer_enable[6]),
    .macro_write      (buffer_write[6]),
    .macro_address    (buffer_address[6]),
    .macro_data       (buffer_data[6]),
    .macro_read_data0 (buffer_read_data[12]),
    .macro_read_data1 (buffer_read_data[13]),
    .read_data        (pair_read_data[6]),
    .test_mode        (test_mode)
  );

  macro_pair #(
    .WIDTH (128)
  ) u_pair7 (
    .clk              (clk_dfe),
    .rst_n            (dfe_reset_n),
    .write_valid      (write_pair[7]),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_valid       (pair_read_valid[7]),
    .read_select      (pair_read_select),
    .read_address     (read_address),
    .read_lane        (read_lane),
    .macro_enable     (buffer_enable[7]),
    .macro_write      (buffer_write[7]),
    .macro_address    (buffer_address[7]),
    .macro_data       (buffer_data[7]),
    .macro_read_data0 (buffer_read_data[14]),
    .macro_read_data1 (buffer_read_data[15]),
    .read_data        (pair_read_data[7]),
    .test_mode        (test_mode)
  );

  // chain buffers
  sram_256x128 u_buf0 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[0][0]),
    .write_enable (buffer_write[0][0]),
    .address      (buffer_address[0][0]),
    .write_data   (buffer_data[0]),
    .read_data    (buffer_read_data[0]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf1 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[0][1]),
    .write_enable (buffer_write[0][1]),
    .address      (buffer_address[0][1]),
    .write_data   (buffer_data[0]),
    .read_data    (buffer_read_data[1]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf2 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[1][0]),
    .write_enable (buffer_write[1][0]),
    .address      (buffer_address[1][0]),
    .write_data   (buffer_data[1]),
    .read_data    (buffer_read_data[2]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf3 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[1][1]),
    .write_enable (buffer_write[1][1]),
    .address      (buffer_address[1][1]),
    .write_data   (buffer_data[1]),
    .read_data    (buffer_read_data[3]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf4 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[2][0]),
    .write_enable (buffer_write[2][0]),
    .address      (buffer_address[2][0]),
    .write_data   (buffer_data[2]),
    .read_data    (buffer_read_data[4]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf5 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[2][1]),
    .write_enable (buffer_write[2][1]),
    .address      (buffer_address[2][1]),
    .write_data   (buffer_data[2]),
    .read_data    (buffer_read_data[5]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf6 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[3][0]),
    .write_enable (buffer_write[3][0]),
    .address      (buffer_address[3][0]),
    .write_data   (buffer_data[3]),
    .read_data    (buffer_read_data[6]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf7 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[3][1]),
    .write_enable (buffer_write[3][1]),
    .address      (buffer_address[3][1]),
    .write_data   (buffer_data[3]),
    .read_data    (buffer_read_data[7]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf8 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[4][0]),
    .write_enable (buffer_write[4][0]),
    .address      (buffer_address[4][0]),
    .write_data   (buffer_data[4]),
    .read_data    (buffer_read_data[8]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf9 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[4][1]),
    .write_enable (buffer_write[4][1]),
    .address      (buffer_address[4][1]),
    .write_data   (buffer_data[4]),
    .read_data    (buffer_read_data[9]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf10 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[5][0]),
    .write_enable (buffer_write[5][0]),
    .address      (buffer_address[5][0]),
    .write_data   (buffer_data[5]),
    .read_data    (buffer_read_data[10]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf11 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[5][1]),
    .write_enable (buffer_write[5][1]),
    .address      (buffer_address[5][1]),
    .write_data   (buffer_data[5]),
    .read_data    (buffer_read_data[11]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf12 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[6][0]),
    .write_enable (buffer_write[6][0]),
    .address      (buffer_address[6][0]),
    .write_data   (buffer_data[6]),
    .read_data    (buffer_read_data[12]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf13 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[6][1]),
    .write_enable (buffer_write[6][1]),
    .address      (buffer_address[6][1]),
    .write_data   (buffer_data[6]),
    .read_data    (buffer_read_data[13]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf14 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[7][0]),
    .write_enable (buffer_write[7][0]),
    .address      (buffer_address[7][0]),
    .write_data   (buffer_data[7]),
    .read_data    (buffer_read_data[14]),
    .test_mode    (test_mode)
  );

  sram_256x128 u_buf15 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (buffer_enable[7][1]),
    .write_enable (buffer_write[7][1]),
    .address      (buffer_address[7][1]),
    .write_data   (buffer_data[7]),
    .read_data    (buffer_read_data[15]),
    .test_mode    (test_mode)
  );

  // ping-pong buffers
  macro_pair #(
    .WIDTH (64)
  ) u_pp_pair (
    .clk              (clk_dfe),
    .rst_n            (dfe_reset_n),
    .write_valid      (pingpong_write),
    .write_select     (pingpong_select),
    .write_address    (write_address),
    .write_data       (pingpong_data),
    .read_valid       (pingpong_read_valid),
    .read_select      (pingpong_read_select),
    .read_address     (read_address),
    .read_lane        (read_lane[0]),
    .macro_enable     (pingpong_enable),
    .macro_write      (pingpong_write_enable),
    .macro_address    (pingpong_address),
    .macro_data       (pingpong_macro_data),
    .macro_read_data0 (pingpong_macro_read_data[0]),
    .macro_read_data1 (pingpong_macro_read_data[1]),
    .read_data        (pingpong_read_data),
    .test_mode        (test_mode)
  );

  sram_256x64 u_pp0 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (pingpong_enable[0]),
    .write_enable (pingpong_write_enable[0]),
    .address      (pingpong_address[0]),
    .write_data   (pingpong_macro_data),
    .read_data    (pingpong_macro_read_data[0]),
    .test_mode    (test_mode)
  );

  sram_256x64 u_pp1 (
    .clk          (clk_dfe),
    .rst_n        (dfe_reset_n),
    .chip_enable  (pingpong_enable[1]),
    .write_enable (pingpong_write_enable[1]),
    .address      (pingpong_address[1]),
    .write_data   (pingpong_macro_data),
    .read_data    (pingpong_macro_read_data[1]),
    .test_mode    (test_mode)
  );

  // readout engine
  readout u_readout (
    .clk                  (clk_dfe),
    .rst_n                (dfe_reset_n),
    .bridge_request       (bridge_request),
    .bridge_write         (bridge_write),
    .bridge_address       (bridge_address),
    .bridge_write_data    (bridge_write_data),
    .bridge_acknowledge   (bridge_acknowledge),
    .bridge_read_data     (bridge_read_data),
    .bridge_error         (bridge_error),
    .pair_read_valid      (pair_read_valid),
    .pair_read_select     (pair_read_select),
    .read_address         (read_address),
    .read_lane            (read_lane),
    .pair_read_data       (pair_read_data),
    .pingpong_read_valid  (pingpong_read_valid),
    .pingpong_read_select (pingpong_read_select),
    .pingpong_read_data   (pingpong_read_data),
    .delay_read_request   (delay_read_request),
    .delay_read_entry     (delay_read_entry),
    .delay_read_done      (delay_read_done),
    .delay_read_data      (delay_read_data),
    .capture_window       (capture_window),
    .window_chain         (window_chain),
    .window_pingpong      (window_pingpong),
    .stamp_table          (stamp_table),
    .chain_full           (chain_full),
    .pingpong_full        (pingpong_full),
    .pingpong_chain       (pingpong_chain),
    .pingpong_stamp       (pingpong_stamp),
    .run                  (run),
    .capture_active       (capture_active),
    .current_chain        (rfsw_sel),
    .overflow_seen        (overflow_seen),
    .underflow_seen       (underflow_seen),
    .config_valid         (config_valid),
    .aborted_seen         (aborted_seen),
    .count                (count),
    .weight               (weight),
    .age                  (age),
    .full_clear           (full_clear),
    .full_clear_mask      (full_clear_mask),
    .run_write            (run_write),
    .run_data             (run_data),
    .status_clear         (status_clear),
    .status_clear_mask    (status_clear_mask),
    .weight_write         (weight_write),
    .weight_index         (weight_index),
    .weight_data          (weight_data),
    .test_mode            (test_mode)
  );

  // AHB slave
  ahb_slave u_ahb_slave (
    .clk                 (hclk),
    .rst_n               (hclk_reset_sync_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_irq             (ahb_irq),
    .bridge_request      (bridge_request),
    .bridge_write        (bridge_write),
    .bridge_address      (bridge_address),
    .bridge_write_data   (bridge_write_data),
    .bridge_acknowledge  (bridge_acknowledge),
    .bridge_read_data    (bridge_read_data),
    .bridge_error        (bridge_error),
    .apply_request       (apply_request),
    .apply_acknowledge   (apply_acknowledge),
    .applied_fcw         (applied_fcw),
    .applied_phase       (applied_phase),
    .applied_settle      (applied_settle),
    .applied_loop_delay  (applied_loop_delay),
    .applied_tap_latency (applied_tap_latency),
    .orx_in_reset        (orx_in_reset),
    .dfe_in_reset        (dfe_in_reset),
    .done_toggle         (done_toggle),
    .abort_toggle        (abort_toggle),
    .test_mode           (test_mode)
  );

endmodule
