// Readout engine and bridge target

module readout (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bridge_request,
  input  logic                  bridge_write,
  input  logic [16:2]           bridge_address,
  input  logic [17:0]           bridge_write_data,
  output logic                  bridge_acknowledge,
  output logic [31:0]           bridge_read_data,
  output logic                  bridge_error,
  output logic [7:0]            pair_read_valid,
  output logic                  pair_read_select,
  output logic [7:0]            read_address,
  output logic [1:0]            read_lane,
  input  logic [7:0][31:0]      pair_read_data,
  output logic                  pingpong_read_valid,
  output logic                  pingpong_read_select,
  input  logic [31:0]           pingpong_read_data,
  output logic                  delay_read_request,
  output logic [7:0]            delay_read_entry,
  input  logic                  delay_read_done,
  input  logic [63:0]           delay_read_data,
  input  logic                  capture_window,
  input  logic [3:0]            window_chain,
  input  logic                  window_pingpong,
  input  logic [15:0][31:0]     stamp_table,
  input  logic [15:0]           chain_full,
  input  logic [1:0]            pingpong_full,
  input  logic [1:0][3:0]       pingpong_chain,
  input  logic [1:0][31:0]      pingpong_stamp,
  input  logic                  run,
  input  logic                  capture_active,
  input  logic [3:0]            current_chain,
  input  logic                  overflow_seen,
  input  logic                  underflow_seen,
  input  logic                  config_valid,
  input  logic                  aborted_seen,
  input  logic [31:0]           count,
  input  logic [15:0][7:0]      weight,
  input  logic [15:0][7:0]      age,
  output logic                  full_clear,
  output logic [17:0]           full_clear_mask,
  output logic                  run_write,
  output logic                  run_data,
  output logic                  status_clear,
  output logic [2:0]            status_clear_mask,
  output logic                  weight_write,
  output logic [3:0]            weight_index,
  output logic [7:0]            weight_data,
  input  logic                  test_mode
);

  typedef enum logic [2:0] {
    READOUT_IDLE,
    READOUT_DECODE,
    READOUT_MACRO,
    READOUT_DELAY,
    READOUT_ACK
  } readout_state_t;

  readout_state_t state;
  logic           request_seen;
  logic           access_write;
  logic [16:2]    access_address;
  logic [17:0]    access_data;
  logic           region_buffer;
  logic           region_pingpong;
  logic           region_delay;
  logic           region_table;
  logic           region_register;
  logic [3:0]     buffer_index;
  logic [5:0]     register_index;
  logic           buffer_busy;
  logic           pingpong_busy;
  logic [31:0]    register_word;
  logic [1:0]     wait_count;
  logic           macro_is_pingpong;
  logic [2:0]     macro_pair_index;
  logic           delay_lane;
  logic           access_load;
  logic           read_load;
  logic [31:0]    read_word;
  logic           access_clk;
  logic           read_data_clk;
  logic           decode_clk;

  sync_bit u_sync_request (
    .clk      (clk),
    .data_in  (bridge_request),
    .data_out (request_seen)
  );

  // decode the held access
  assign region_buffer = !access_address[16];
  assign region_pingpong = (access_address[16:12] == 5'h10);
  assign region_delay = (access_address[16:12] == 5'h11);
  assign region_table = (access_address[16:12] == 5'h12);
  assign region_register = (access_address[16:12] == 5'h13);
  assign buffer_index = access_address[15:12];
  assign register_index = access_address[7:2];

  // A capture owns its chain buffer and ping-pong buffer from the start to the last write.
  assign buffer_busy = capture_window && (window_chain == buffer_index);
  assign pingpong_busy = capture_window && (window_pingpong == access_address[11]);

  // select a register word
  always_comb begin
    register_word = '0;
    if (register_index[5:4] == 2'd1) begin
      register_word = {24'd0, weight[register_index[3:0]]};
    end else if (register_index[5:4] == 2'd2) begin
      register_word = {24'd0, age[register_index[3:0]]};
    end else begin
      case (register_index[3:0])
        4'd0: register_word = {14'd0, pingpong_full, chain_full};
        4'd2: register_word = {28'd0, pingpong_chain[0]};
        4'd3: register_word = {28'd0, pingpong_chain[1]};
        4'd4: register_word = pingpong_stamp[0];
        4'd5: register_word = pingpong_stamp[1];
        4'd6: register_word = {31'd0, run};
        4'd7: register_word = {23'd0, aborted_seen, config_valid, underflow_seen, overflow_seen, current_chain,
                               capture_active};
        4'd8: register_word = count;
        default: register_word = '0;
      endcase
    end
  end

  // serve one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READOUT_IDLE;
      bridge_acknowledge <= 1'b0;
      pair_read_valid <= '0;
      pingpong_read_valid <= 1'b0;
      delay_read_request <= 1'b0;
      full_clear <= 1'b0;
      run_write <= 1'b0;
      status_clear <= 1'b0;
      weight_write <= 1'b0;
      wait_count <= '0;
    end else begin
      pair_read_valid <= '0;
      pingpong_read_valid <= 1'b0;
      delay_read_request <= 1'b0;
      full_clear <= 1'b0;
      run_write <= 1'b0;
      status_clear <= 1'b0;
      weight_write <= 1'b0;
      case (state)
        READOUT_IDLE: begin
          if (request_seen && !bridge_acknowledge) begin
            state <= READOUT_DECODE;
          end
        end
        READOUT_DECODE: begin
          wait_count <= '0;
          if (access_write) begin
            state <= READOUT_ACK;
            bridge_acknowledge <= 1'b1;
            full_clear <= region_register && (register_index == 6'd1);
            run_write <= region_register && (register_index == 6'd6);
            status_clear <= region_register && (register_index == 6'd7);
            weight_write <= region_register && (register_index[5:4] == 2'd1);
          end else if (region_buffer && buffer_busy) begin
            state <= READOUT_ACK;
            bridge_acknowledge <= 1'b1;
          end else if (region_buffer) begin
            state <= READOUT_MACRO;
            pair_read_valid <= 8'd1 << buffer_index[3:1];
          end else if (region_pingpong && pingpong_busy) begin
            state <= READOUT_ACK;
            bridge_acknowledge <= 1'b1;
          end else if (region_pingpong) begin
            state <= READOUT_MACRO;
            pingpong_read_valid <= 1'b1;
          end else if (region_delay) begin
            state <= READOUT_DELAY;
            delay_read_request <= 1'b1;
          end else if (region_table) begin
            state <= READOUT_ACK;
            bridge_acknowledge <= 1'b1;
          end else begin
            state <= READOUT_ACK;
            bridge_acknowledge <= 1'b1;
          end
        end
        READOUT_MACRO: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state <= READOUT_ACK;
            bridge_acknowledge <= 1'b1;
          end
        end
        READOUT_DELAY: begin
          if (delay_read_done) begin
            state <= READOUT_ACK;
            bridge_acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= READOUT_IDLE;
            bridge_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The error flag is set in the decode cycle and has no reset: hclk samples it without a synchronizer once it
  // sees the acknowledge, which it can still see after a clk_dfe reset has cleared the acknowledge here.
  always_ff @(posedge clk) begin
    if (rst_n && (state == READOUT_DECODE)) begin
      bridge_error <= !access_write && (region_buffer ? buffer_busy : (region_pingpong && pingpong_busy));
    end
  end

  // Pick the read word where the access is acknowledged. It follows the decisions of the state machine.
  always_comb begin
    read_load = 1'b0;
    read_word = '0;
    case (state)
      READOUT_DECODE: begin
        if (access_write) begin
          read_load = 1'b1;
        end else if (region_buffer) begin
          read_load = buffer_busy;
        end else if (region_pingpong) begin
          read_load = pingpong_busy;
        end else if (region_delay) begin
          read_load = 1'b0;
        end else if (region_table) begin
          read_load = 1'b1;
          read_word = stamp_table[access_address[5:2]];
        end else begin
          read_load = 1'b1;
          read_word = register_word;
        end
      end
      READOUT_MACRO: begin
        read_load = (wait_count == 2'd3);
        read_word = macro_is_pingpong ? pingpong_read_data : pair_read_data[macro_pair_index];
      end
      READOUT_DELAY: begin
        read_load = delay_read_done;
        read_word = delay_lane ? delay_read_data[63:32] : delay_read_data[31:0];
      end
      default: ;
    endcase
  end

  // The gate is also open during reset and in test mode, and this bank has no reset.
  // It keeps its load condition, so a reset leaves the word as it was.
  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (rst_n && read_load) begin
      bridge_read_data <= read_word;
    end
  end

  // The request fields are held by hclk while the request is high, so they are sampled without a synchronizer.
  assign access_load = (state == READOUT_IDLE) && request_seen;

  always_ff @(posedge clk) begin
    if (access_load) begin
      access_write <= bridge_write;
    end
  end

  // These gated banks have no reset either, so each keeps its load condition and a reset
  // leaves it as it was.
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (access_load) begin
      access_address <= bridge_address;
      access_data <= bridge_write_data;
    end
  end

  // macro read fields
  always_ff @(posedge clk) begin
    if (state == READOUT_DECODE) begin
      macro_is_pingpong <= !region_buffer;
      macro_pair_index <= buffer_index[3:1];
      pair_read_select <= buffer_index[0];
      pingpong_read_select <= access_address[11];
      delay_lane <= access_address[2];
      if (region_buffer) begin
        read_lane <= access_address[3:2];
      end else begin
        read_lane <= {1'b0, access_address[2]};
      end
    end
  end

  // register write fields
  always_ff @(posedge clk) begin
    if (state == READOUT_DECODE) begin
      run_data <= access_data[0];
      status_clear_mask <= {access_data[8], access_data[6], access_data[5]};
      weight_index <= register_index[3:0];
    end
  end

  // gate the wide decode fields
  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      ((state == READOUT_DECODE) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (state == READOUT_DECODE) begin
      delay_read_entry <= access_address[10:3];
      full_clear_mask <= access_data[17:0];
      weight_data <= access_data[7:0];
      if (region_buffer) begin
        read_address <= access_address[11:4];
      end else begin
        read_address <= access_address[10:3];
      end
    end
  end

endmodule
