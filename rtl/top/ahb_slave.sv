// AHB-Lite slave and register file

module ahb_slave
  import dpdc_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ahb_hsel,
  input  logic [16:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic             ahb_irq,
  output logic             bridge_request,
  output logic             bridge_write,
  output logic [16:2]      bridge_address,
  output logic [17:0]      bridge_write_data,
  input  logic             bridge_acknowledge,
  input  logic [31:0]      bridge_read_data,
  input  logic             bridge_error,
  output logic             apply_request,
  input  logic             apply_acknowledge,
  output logic [3:0][31:0] applied_fcw,
  output logic [3:0][31:0] applied_phase,
  output logic [15:0]      applied_settle,
  output logic [7:0]       applied_loop_delay,
  output logic [7:0]       applied_tap_latency,
  input  logic             orx_in_reset,
  input  logic             dfe_in_reset,
  input  logic             done_toggle,
  input  logic             abort_toggle,
  input  logic             test_mode
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DECODE,
    PHASE_DONE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND,
    PHASE_BRIDGE_START,
    PHASE_BRIDGE_WAIT
  } phase_t;

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_REQUEST,
    TRANSFER_DROP
  } transfer_t;

  phase_t           phase;
  transfer_t        transfer;
  logic             accept;
  logic             access_write;
  logic [16:0]      access_address;
  logic [2:0]       access_size;
  logic [31:0]      write_data;
  logic             bridge_seen;
  logic             apply_seen;
  logic             orx_reset_seen;
  logic             dfe_reset_seen;
  logic             orx_reset_before;
  logic             dfe_reset_before;
  logic             dfe_reset_mask;
  logic             done_seen;
  logic             abort_seen;
  logic             done_late;
  logic             abort_late;
  logic             done_before;
  logic             abort_before;
  logic             resend_pending;
  logic             apply_pending;
  logic [3:0][31:0] fcw;
  logic [3:0][31:0] phase_offset;
  logic [15:0]      settle;
  logic [7:0]       loop_delay;
  logic [7:0]       tap_latency;
  logic [1:0]       irq_status;
  logic [1:0]       irq_enable;
  logic [1:0]       irq_event;
  logic             region_local;
  logic [5:0]       local_index;
  logic             access_legal;
  logic             local_write;
  logic [31:0]      local_word;
  logic             local_response;
  logic             bridge_response;
  logic             apply_load;
  logic             defaults_due;
  logic             defaults_load;
  logic             access_clk;
  logic             response_clk;
  logic             bridge_clk;
  logic [3:0]       fcw_clk;
  logic [3:0]       phase_offset_clk;
  logic             settle_clk;
  logic             loop_delay_clk;
  logic             tap_latency_clk;
  logic             apply_clk;

  // synchronize the other domains
  sync_bit u_sync_bridge (
    .clk      (clk),
    .data_in  (bridge_acknowledge),
    .data_out (bridge_seen)
  );

  sync_bit u_sync_apply (
    .clk      (clk),
    .data_in  (apply_acknowledge),
    .data_out (apply_seen)
  );

  sync_bit u_sync_orx_reset (
    .clk      (clk),
    .data_in  (orx_in_reset),
    .data_out (orx_reset_seen)
  );

  sync_bit u_sync_dfe_reset (
    .clk      (clk),
    .data_in  (dfe_in_reset),
    .data_out (dfe_reset_seen)
  );

  sync_bit u_sync_done (
    .clk      (clk),
    .data_in  (done_toggle),
    .data_out (done_seen)
  );

  sync_bit u_sync_abort (
    .clk      (clk),
    .data_in  (abort_toggle),
    .data_out (abort_seen)
  );

  // address phase
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= ahb_hwrite;
      access_size <= ahb_hsize;
    end
    write_data <= ahb_hwdata;
  end

  // Each gate below is also open during reset and in test mode. Every gated bank keeps its load
  // condition, so neither a reset nor test mode changes what it holds.
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (accept) begin
      access_address <= ahb_haddr;
    end
  end

  // decode the data phase
  assign region_local = (access_address[16:8] == 9'h1F0);
  assign local_index = access_address[7:2];

  always_comb begin
    access_legal = 1'b0;
    if (!access_address[16]) begin
      access_legal = !access_write;
    end else if (access_address[16:12] == 5'h10) begin
      access_legal = !access_write;
    end else if (access_address[16:11] == 6'b100010) begin
      access_legal = !access_write;
    end else if (access_address[16:6] == 11'h480) begin
      access_legal = !access_write;
    end else if (access_address[16:8] == 9'h130) begin
      case (access_address[7:2])
        6'd0, 6'd2, 6'd3, 6'd4, 6'd5, 6'd8: access_legal = !access_write;
        6'd1, 6'd6, 6'd7: access_legal = 1'b1;
        default: access_legal = (access_address[7:6] == 2'b01) || ((access_address[7:6] == 2'b10) && !access_write);
      endcase
    end else if (region_local) begin
      access_legal = (local_index <= 6'd14) && !(access_write && (local_index == 6'd1));
    end
    if ((access_size != 3'd2) || (access_address[1:0] != 2'b00)) begin
      access_legal = 1'b0;
    end
  end

  // read the local registers
  always_comb begin
    case (local_index)
      6'd1: local_word = {29'd0, dfe_reset_seen, orx_reset_seen, apply_pending};
      6'd2: local_word = {30'd0, irq_status};
      6'd3: local_word = {30'd0, irq_enable};
      6'd4: local_word = fcw[0];
      6'd5: local_word = fcw[1];
      6'd6: local_word = fcw[2];
      6'd7: local_word = fcw[3];
      6'd8: local_word = phase_offset[0];
      6'd9: local_word = phase_offset[1];
      6'd10: local_word = phase_offset[2];
      6'd11: local_word = phase_offset[3];
      6'd12: local_word = {16'd0, settle};
      6'd13: local_word = {24'd0, loop_delay};
      6'd14: local_word = {24'd0, tap_latency};
      default: local_word = '0;
    endcase
  end

  // Keep the response flops in reset state while hresetn is low. A transfer then sees OKAY with no wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      bridge_request <= 1'b0;
    end else begin
      case (phase)
        PHASE_DECODE: begin
          if (!access_legal) begin
            phase <= PHASE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (region_local) begin
            phase <= PHASE_DONE;
            ahb_hreadyout <= 1'b1;
          end else if (dfe_reset_seen) begin
            phase <= PHASE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else begin
            phase <= PHASE_BRIDGE_START;
          end
        end
        PHASE_ERROR_FIRST: begin
          phase <= PHASE_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        PHASE_BRIDGE_START: begin
          if (dfe_reset_seen) begin
            phase <= PHASE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!bridge_seen) begin
            phase <= PHASE_BRIDGE_WAIT;
            bridge_request <= 1'b1;
          end
        end
        PHASE_BRIDGE_WAIT: begin
          if (dfe_reset_seen) begin
            phase <= PHASE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
            bridge_request <= 1'b0;
          end else if (bridge_seen && bridge_error) begin
            phase <= PHASE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
            bridge_request <= 1'b0;
          end else if (bridge_seen) begin
            phase <= PHASE_DONE;
            ahb_hreadyout <= 1'b1;
            bridge_request <= 1'b0;
          end
        end
        default: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            phase <= PHASE_DECODE;
            ahb_hreadyout <= 1'b0;
          end else begin
            phase <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
      endcase
    end
  end

  // read data, loaded where the response completes
  assign local_response = (phase == PHASE_DECODE) && access_legal && region_local;
  assign bridge_response = (phase == PHASE_BRIDGE_WAIT) && !dfe_reset_seen && bridge_seen && !bridge_error;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (local_response || bridge_response || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (local_response) begin
      ahb_hrdata <= access_write ? 32'd0 : local_word;
    end else if (bridge_response) begin
      ahb_hrdata <= bridge_read_data;
    end
  end

  // The bridge fields are held from the request until the next access.
  always_ff @(posedge clk) begin
    if (phase == PHASE_BRIDGE_START) begin
      bridge_write <= access_write;
    end
  end

  clock_gate u_bridge_gate (
    .clk         (clk),
    .enable      ((phase == PHASE_BRIDGE_START) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (bridge_clk)
  );

  always_ff @(posedge bridge_clk) begin
    if (phase == PHASE_BRIDGE_START) begin
      bridge_address <= access_address[16:2];
      bridge_write_data <= write_data[17:0];
    end
  end

  // write the local registers one cycle after the data phase starts
  assign local_write = (phase == PHASE_DONE) && access_write && region_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (local_write && (local_index == 6'd3)) begin
      irq_enable <= write_data[1:0];
    end
  end

  // gate each channel word
  for (genvar k = 0; k < 4; k++) begin : g_word
    clock_gate u_fcw_gate (
      .clk         (clk),
      .enable      ((local_write && (local_index == 6'(4 + k))) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (fcw_clk[k])
    );

    always_ff @(posedge fcw_clk[k]) begin
      if (!rst_n) begin
        fcw[k] <= '0;
      end else if (local_write && (local_index == 6'(4 + k))) begin
        fcw[k] <= write_data;
      end
    end

    clock_gate u_phase_offset_gate (
      .clk         (clk),
      .enable      ((local_write && (local_index == 6'(8 + k))) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (phase_offset_clk[k])
    );

    always_ff @(posedge phase_offset_clk[k]) begin
      if (!rst_n) begin
        phase_offset[k] <= '0;
      end else if (local_write && (local_index == 6'(8 + k))) begin
        phase_offset[k] <= write_data;
      end
    end
  end

  // loop settings
  clock_gate u_settle_gate (
    .clk         (clk),
    .enable      ((local_write && (local_index == 6'd12)) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk) begin
    if (!rst_n) begin
      settle <= SETTLE_DEFAULT;
    end else if (local_write && (local_index == 6'd12)) begin
      settle <= write_data[15:0];
    end
  end

  clock_gate u_loop_delay_gate (
    .clk         (clk),
    .enable      ((local_write && (local_index == 6'd13)) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (loop_delay_clk)
  );

  always_ff @(posedge loop_delay_clk) begin
    if (!rst_n) begin
      loop_delay <= LOOP_DELAY_DEFAULT;
    end else if (local_write && (local_index == 6'd13)) begin
      loop_delay <= write_data[7:0];
    end
  end

  clock_gate u_tap_latency_gate (
    .clk         (clk),
    .enable      ((local_write && (local_index == 6'd14)) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (tap_latency_clk)
  );

  always_ff @(posedge tap_latency_clk) begin
    if (!rst_n) begin
      tap_latency <= TAP_LATENCY_DEFAULT;
    end else if (local_write && (local_index == 6'd14)) begin
      tap_latency <= write_data[7:0];
    end
  end

  // Apply copies the live set and queues a transfer. Reset ends elsewhere queue a resend of the applied copy,
  // and the reset value queues one for the end of this domain's own reset.
  assign apply_pending = (transfer != TRANSFER_IDLE) || resend_pending;
  assign apply_load = local_write && (local_index == 6'd0) && write_data[0] && !apply_pending;

  // The applied copy has no reset: clk_dfe and clk_orx sample it without a synchronizer, and a transfer that
  // hresetn abandons can still be relayed after the reset has begun. The defaults that hresetn calls for are
  // loaded where the resend queued by its end raises the request, once the acknowledge of the abandoned
  // transfer is seen low.
  assign defaults_load = rst_n && defaults_due && (transfer == TRANSFER_IDLE) && resend_pending && !apply_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defaults_due <= 1'b1;
    end else if (defaults_load) begin
      defaults_due <= 1'b0;
    end
  end

  // The gate is also open during reset and in test mode. The bank keeps its load conditions, so a reset leaves
  // the copy as it was.
  clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_load || defaults_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    if (defaults_load) begin
      applied_fcw <= '0;
      applied_phase <= '0;
      applied_settle <= SETTLE_DEFAULT;
      applied_loop_delay <= LOOP_DELAY_DEFAULT;
      applied_tap_latency <= TAP_LATENCY_DEFAULT;
    end else if (rst_n && apply_load) begin
      applied_fcw <= fcw;
      applied_phase <= phase_offset;
      applied_settle <= settle;
      applied_loop_delay <= loop_delay;
      applied_tap_latency <= tap_latency;
    end
  end

  always_ff @(posedge clk) begin
    orx_reset_before <= orx_reset_seen;
    dfe_reset_before <= dfe_reset_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer <= TRANSFER_IDLE;
      apply_request <= 1'b0;
      resend_pending <= 1'b1;
    end else begin
      case (transfer)
        TRANSFER_IDLE: begin
          if (resend_pending && !apply_seen) begin
            transfer <= TRANSFER_REQUEST;
            apply_request <= 1'b1;
            resend_pending <= 1'b0;
          end
        end
        TRANSFER_REQUEST: begin
          if (apply_seen) begin
            transfer <= TRANSFER_DROP;
            apply_request <= 1'b0;
          end
        end
        default: begin
          if (!apply_seen) begin
            transfer <= TRANSFER_IDLE;
          end
        end
      endcase
      if (apply_load) begin
        resend_pending <= 1'b1;
      end
      if ((orx_reset_before && !orx_reset_seen) || (dfe_reset_before && !dfe_reset_seen)) begin
        resend_pending <= 1'b1;
      end
    end
  end

  // Delay the event toggles one cycle more than the dfe reset level, so a toggle cleared by that reset is masked.
  always_ff @(posedge clk) begin
    done_late <= done_seen;
    abort_late <= abort_seen;
    dfe_reset_mask <= dfe_reset_seen;
  end

  assign irq_event[0] = (done_late != done_before) && !dfe_reset_seen && !dfe_reset_mask;
  assign irq_event[1] = (abort_late != abort_before) && !dfe_reset_seen && !dfe_reset_mask;

  // interrupt status, a set wins over a clear
  always_ff @(posedge clk) begin
    done_before <= done_late;
    abort_before <= abort_late;
    if (!rst_n) begin
      irq_status <= '0;
      ahb_irq <= 1'b0;
    end else begin
      if (local_write && (local_index == 6'd2)) begin
        irq_status <= (irq_status & ~write_data[1:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
