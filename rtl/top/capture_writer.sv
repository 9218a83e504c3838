// Capture writer

module capture_writer
  import dpdc_top_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start_fire,
  input  logic [3:0]        chain,
  input  logic [31:0]       stamp,
  input  logic              abort,
  input  logic [3:0][31:0]  obs_data,
  input  logic [3:0]        obs_valid,
  input  logic [3:0]        obs_overflow,
  output logic [3:0]        obs_pop,
  input  logic [63:0]       ref_data,
  output logic              capture_end,
  output logic              writer_idle,
  output logic              pair_phase,
  output logic [7:0]        write_pair,
  output logic              write_select,
  output logic [7:0]        write_address,
  output logic [127:0]      write_data,
  output logic              pingpong_write,
  output logic              pingpong_select,
  output logic [63:0]       pingpong_data,
  output logic [15:0]       chain_full,
  output logic [1:0]        pingpong_full,
  output logic [1:0][3:0]   pingpong_chain,
  output logic [1:0][31:0]  pingpong_stamp,
  output logic [15:0][31:0] stamp_table,
  input  logic              full_clear,
  input  logic [17:0]       full_clear_mask,
  output logic              capture_window,
  output logic [3:0]        window_chain,
  output logic              window_pingpong,
  output logic              overflow_seen,
  output logic              underflow_seen,
  output logic              aborted_seen,
  input  logic              status_clear,
  input  logic [2:0]        status_clear_mask,
  output logic              done_toggle,
  output logic              abort_toggle,
  input  logic              test_mode
);

  typedef enum logic [2:0] {
    WRITER_IDLE,
    WRITER_PREFILL,
    WRITER_PAIRS,
    WRITER_FLUSH,
    WRITER_DRAIN
  } writer_state_t;

  writer_state_t    state;
  logic [3:0]       capture_chain;
  logic             capture_pingpong;
  logic [31:0]      capture_stamp;
  logic [3:0][31:0] data_held;
  logic [3:0]       valid_held;
  logic [3:0]       overflow_held;
  logic [3:0]       pop_middle;
  logic [3:0]       pop_late;
  logic [2:0]       prefill_count;
  logic [7:0]       pair_count;
  logic [1:0]       flush_count;
  logic [3:0]       drain_count;
  logic [3:0]       consumed;
  logic [3:0]       stored;
  logic [3:0]       available;
  logic [3:0][31:0] head;
  logic [3:0]       pop_request;
  logic             all_valid;
  logic             prefill_done;
  logic             pop_open;
  logic             dequeue;
  logic             last_pair;
  logic             flush_done;
  logic             abort_taken;
  logic [15:0]      chain_set;
  logic [1:0]       pingpong_set;
  logic             capture_start;
  logic             write_clk;
  logic             capture_stamp_clk;
  logic             pair_count_clk;
  logic [15:0]      stamp_clk;
  logic [1:0]       pingpong_stamp_clk;

  // register the channel outputs
  always_ff @(posedge clk) begin
    data_held <= obs_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_held <= '0;
      overflow_held <= '0;
      pop_middle <= '0;
      pop_late <= '0;
    end else begin
      valid_held <= obs_valid;
      overflow_held <= obs_overflow;
      pop_middle <= obs_pop;
      pop_late <= pop_middle;
    end
  end

  // A pop acts inside the channel one cycle later, on the word it then shows, so its result is known two cycles on.
  assign all_valid = &valid_held;
  assign prefill_done = (state == WRITER_PREFILL) && all_valid && (prefill_count == 3'(PREFILL - 1));
  assign pop_open = (state == WRITER_PAIRS) || prefill_done;

  assign dequeue = (state == WRITER_PAIRS) && (&available);
  assign last_pair = dequeue && (pair_count == 8'hFF);

  // Give each channel its own credit and queue, so a channel that fell behind is still popped while the others wait.
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [2:0][31:0] queue;
    logic [1:0]       occupancy;
    logic [8:0]       consumed_count;
    logic [2:0]       occupancy_next;
    logic [9:0]       committed;
    logic [1:0]       slot;
    logic             append;
    logic [2:0]       queue_clk;

    assign consumed[c] = pop_late[c] && valid_held[c] && (state == WRITER_PAIRS);
    assign stored[c] = (occupancy != 2'd0);
    assign available[c] = stored[c] || consumed[c];
    assign head[c] = stored[c] ? queue[0] : data_held[c];

    assign occupancy_next = 3'(occupancy) + 3'(consumed[c]) - 3'(dequeue);
    assign committed = 10'(consumed_count) + 10'(consumed[c]) + 10'(pop_middle[c]) + 10'(obs_pop[c]);
    assign pop_request[c] = pop_open
                            && ((occupancy_next + 3'(pop_middle[c]) + 3'(obs_pop[c])) < 3'(QUEUE_DEPTH))
                            && (committed < 10'(PAIR_COUNT));
    assign slot = occupancy_next[1:0] - 2'd1;
    assign append = consumed[c] && !(dequeue && !stored[c]);

    // The queue has no reset, and its gates are also open during reset and in test mode.
    // Each entry keeps its load condition, so a reset leaves it as it was.
    clock_gate u_queue_gate0 (
      .clk         (clk),
      .enable      (dequeue || (append && (slot == 2'd0)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (queue_clk[0])
    );

    clock_gate u_queue_gate1 (
      .clk         (clk),
      .enable      (dequeue || (append && (slot == 2'd1)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (queue_clk[1])
    );

    clock_gate u_queue_gate2 (
      .clk         (clk),
      .enable      ((append && (slot == 2'd2)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (queue_clk[2])
    );

    // shift on a pair, append a word that was not taken at once
    always_ff @(posedge queue_clk[0]) begin
      if (dequeue) begin
        queue[0] <= queue[1];
      end
      if (append && (slot == 2'd0)) begin
        queue[0] <= data_held[c];
      end
    end

    always_ff @(posedge queue_clk[1]) begin
      if (dequeue) begin
        queue[1] <= queue[2];
      end
      if (append && (slot == 2'd1)) begin
        queue[1] <= data_held[c];
      end
    end

    always_ff @(posedge queue_clk[2]) begin
      if (append && (slot == 2'd2)) begin
        queue[2] <= data_held[c];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || (state != WRITER_PAIRS)) begin
        occupancy <= '0;
        consumed_count <= '0;
      end else begin
        occupancy <= occupancy_next[1:0];
        consumed_count <= consumed_count + 9'(consumed[c]);
      end
    end
  end

  // send pops, drain after the capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_pop <= '0;
    end else if ((state == WRITER_FLUSH) || (state == WRITER_DRAIN) || last_pair) begin
      obs_pop <= 4'hF;
    end else begin
      obs_pop <= pop_request;
    end
  end

  // register the pair for the macro ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pair <= '0;
      pingpong_write <= 1'b0;
    end else begin
      write_pair <= dequeue ? (8'd1 << capture_chain[3:1]) : 8'd0;
      pingpong_write <= dequeue;
    end
  end

  // These banks have no reset either, so they keep their load condition through a reset
  // that opens the gate.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (dequeue || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (dequeue) begin
      write_address <= pair_count;
      write_data <= {head[1], head[0], ref_data};
      pingpong_data <= {head[3], head[2]};
    end
  end

  assign write_select = capture_chain[0];
  assign pingpong_select = capture_pingpong;

  // An abort after the last pair is too late, and that capture completes.
  assign abort_taken = abort && (state != WRITER_FLUSH) && (state != WRITER_DRAIN);

  // capture sequence
  assign flush_done = (state == WRITER_FLUSH) && (flush_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WRITER_IDLE;
      capture_end <= 1'b0;
      capture_chain <= 4'd0;
      capture_pingpong <= 1'b0;
      prefill_count <= '0;
      flush_count <= '0;
      drain_count <= '0;
    end else begin
      capture_end <= last_pair;
      case (state)
        WRITER_IDLE: begin
          if (start_fire) begin
            state <= WRITER_PREFILL;
            capture_chain <= chain;
            capture_pingpong <= pingpong_full[0];
            prefill_count <= '0;
          end
        end
        WRITER_PREFILL: begin
          if (abort) begin
            state <= WRITER_DRAIN;
            drain_count <= '0;
          end else if (prefill_done) begin
            state <= WRITER_PAIRS;
          end else if (all_valid) begin
            prefill_count <= prefill_count + 3'd1;
          end else begin
            prefill_count <= '0;
          end
        end
        WRITER_PAIRS: begin
          if (abort) begin
            state <= WRITER_DRAIN;
            drain_count <= '0;
          end else if (last_pair) begin
            state <= WRITER_FLUSH;
            flush_count <= '0;
          end
        end
        WRITER_FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_done) begin
            state <= WRITER_DRAIN;
            drain_count <= '0;
          end
        end
        default: begin
          if (|valid_held) begin
            drain_count <= '0;
          end else if (drain_count == 4'(DRAIN_IDLE - 1)) begin
            state <= WRITER_IDLE;
          end else begin
            drain_count <= drain_count + 4'd1;
          end
        end
      endcase
    end
  end

  // capture stamp and pair count, which hold between captures
  assign capture_start = (state == WRITER_IDLE) && start_fire;

  clock_gate u_capture_stamp_gate (
    .clk         (clk),
    .enable      (capture_start || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (capture_stamp_clk)
  );

  always_ff @(posedge capture_stamp_clk) begin
    if (!rst_n) begin
      capture_stamp <= '0;
    end else if (capture_start) begin
      capture_stamp <= stamp;
    end
  end

  clock_gate u_pair_count_gate (
    .clk         (clk),
    .enable      (capture_start || dequeue || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (pair_count_clk)
  );

  always_ff @(posedge pair_count_clk) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else if (capture_start) begin
      pair_count <= '0;
    end else if (dequeue) begin
      pair_count <= pair_count + 8'd1;
    end
  end

  assign writer_idle = (state == WRITER_IDLE);
  assign pair_phase = (state == WRITER_PREFILL) || (state == WRITER_PAIRS);
  assign capture_window = pair_phase || (state == WRITER_FLUSH);
  assign window_chain = capture_chain;
  assign window_pingpong = capture_pingpong;

  // Set the full bits once the last word is in the macro. A clear in the same cycle loses to the set.
  always_comb begin
    chain_set = '0;
    pingpong_set = '0;
    if (flush_done) begin
      chain_set[capture_chain] = 1'b1;
      pingpong_set[capture_pingpong] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_full <= '0;
      pingpong_full <= '0;
      pingpong_chain <= '0;
      done_toggle <= 1'b0;
    end else begin
      if (full_clear) begin
        chain_full <= (chain_full & ~full_clear_mask[15:0]) | chain_set;
        pingpong_full <= (pingpong_full & ~full_clear_mask[17:16]) | pingpong_set;
      end else begin
        chain_full <= chain_full | chain_set;
        pingpong_full <= pingpong_full | pingpong_set;
      end
      if (flush_done) begin
        pingpong_chain[capture_pingpong] <= capture_chain;
        done_toggle <= !done_toggle;
      end
    end
  end

  // stamp table entries
  for (genvar k = 0; k < 16; k++) begin : g_stamp
    clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      ((flush_done && (capture_chain == 4'(k))) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (stamp_clk[k])
    );

    always_ff @(posedge stamp_clk[k]) begin
      if (!rst_n) begin
        stamp_table[k] <= '0;
      end else if (flush_done && (capture_chain == 4'(k))) begin
        stamp_table[k] <= capture_stamp;
      end
    end
  end

  // ping-pong stamps
  for (genvar k = 0; k < 2; k++) begin : g_pingpong
    clock_gate u_pingpong_stamp_gate (
      .clk         (clk),
      .enable      ((flush_done && (capture_pingpong == 1'(k))) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (pingpong_stamp_clk[k])
    );

    always_ff @(posedge pingpong_stamp_clk[k]) begin
      if (!rst_n) begin
        pingpong_stamp[k] <= '0;
      end else if (flush_done && (capture_pingpong == 1'(k))) begin
        pingpong_stamp[k] <= capture_stamp;
      end
    end
  end

  // sticky capture status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      underflow_seen <= 1'b0;
      aborted_seen <= 1'b0;
      abort_toggle <= 1'b0;
    end else begin
      if (status_clear && status_clear_mask[0]) begin
        overflow_seen <= 1'b0;
      end
      if (status_clear && status_clear_mask[1]) begin
        underflow_seen <= 1'b0;
      end
      if (status_clear && status_clear_mask[2]) begin
        aborted_seen <= 1'b0;
      end
      if (((state == WRITER_PAIRS) || (state == WRITER_FLUSH)) && (|overflow_held)) begin
        overflow_seen <= 1'b1;
      end
      if ((state == WRITER_PAIRS) && (|(pop_late & ~valid_held))) begin
        underflow_seen <= 1'b1;
      end
      if (abort_taken) begin
        aborted_seen <= 1'b1;
        abort_toggle <= !abort_toggle;
      end
    end
  end

endmodule
