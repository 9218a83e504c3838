// Channel crossing FIFO

module dpdc_chan_fifo (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        overflow_clear,
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        test_mode,
  input  logic        read_pop,
  output logic [31:0] read_data,
  output logic        read_valid,
  output logic        read_overflow
);

  localparam int DEPTH = 16;
  localparam int COUNT_WIDTH = 5;

  logic [31:0] memory [DEPTH];
  logic [COUNT_WIDTH-1:0] write_count;
  logic [COUNT_WIDTH-1:0] write_count_next;
  logic [COUNT_WIDTH-1:0] write_gray;
  logic [COUNT_WIDTH-1:0] read_gray_seen;
  logic full;
  logic write_accept;
  logic overflow;
  logic [COUNT_WIDTH-1:0] read_count;
  logic [COUNT_WIDTH-1:0] read_count_next;
  logic [COUNT_WIDTH-1:0] read_gray;
  logic [COUNT_WIDTH-1:0] write_gray_seen;
  logic memory_empty;
  logic load;
  logic overflow_seen;
  logic read_open;
  logic read_gated_clk;

  // write side
  sync_bus #(
    .WIDTH (COUNT_WIDTH)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[COUNT_WIDTH-1:COUNT_WIDTH-2], read_gray_seen[COUNT_WIDTH-3:0]};
  assign write_accept = write_valid && !full;
  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      memory[write_count[COUNT_WIDTH-2:0]] <= write_data;
    end
  end

  // A full FIFO drops the word and flags it until the next start.
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      overflow <= 1'b0;
    end else if (write_valid && full) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end

  // read side
  sync_bus #(
    .WIDTH (COUNT_WIDTH)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign memory_empty = read_gray == write_gray_seen;

  // gate the read side
  // The enable is exactly the condition under which a read-side register can change, so the
  // gate removes no load. The pointer synchronizer stays on the free clock.
  assign read_open = read_reset || !memory_empty || read_pop || (read_overflow != overflow_seen);

  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_open),
    .test_enable (test_mode),
    .gated_clk   (read_gated_clk)
  );

  assign load = !memory_empty && (!read_valid || read_pop);
  assign read_count_next = read_count + 1'b1;

  always_ff @(posedge read_gated_clk) begin
    if (read_reset) begin
      read_count <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (load) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
      read_valid <= 1'b1;
    end else if (read_pop) begin
      read_valid <= 1'b0;
    end
  end

  // refill the head register
  always_ff @(posedge read_gated_clk) begin
    if (load) begin
      read_data <= memory[read_count[COUNT_WIDTH-2:0]];
    end
  end

  // bring the overflow flag across
  sync_bit u_overflow_sync (
    .clk      (read_clk),
    .data_in  (overflow),
    .data_out (overflow_seen)
  );

  always_ff @(posedge read_gated_clk) begin
    if (read_reset) begin
      read_overflow <= 1'b0;
    end else begin
      read_overflow <= overflow_seen;
    end
  end

endmodule
