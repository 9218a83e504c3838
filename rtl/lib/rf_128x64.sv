// Delay line register file wrapper

module rf_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        test_mode
);

  logic        write_enable_fall;
  logic [6:0]  write_address_fall;
  logic [63:0] write_data_fall;
  logic        read_enable_fall;
  logic [6:0]  read_address_fall;
  logic        read_clk;

  // Launch every macro input on the falling edge, which gives the macro pins half a period of hold.
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      write_enable_fall <= 1'b0;
      read_enable_fall <= 1'b0;
    end else begin
      write_enable_fall <= write_enable;
      read_enable_fall <= read_enable;
    end
  end

  // Load the addresses and data only for an access, so they do not toggle between accesses.
  always_ff @(negedge clk) begin
    if (write_enable) begin
      write_address_fall <= write_address;
      write_data_fall <= write_data;
    end
    if (read_enable) begin
      read_address_fall <= read_address;
    end
  end

  // clock the read port only in its read cycles
  // The write port keeps the free clock, since the delay line is written in every cycle.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // Tie the bit mask, since every write is a whole word.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (read_clk),
    .wen_in    (write_enable_fall),
    .ren_in    (read_enable_fall),
    .waddr_in  (write_address_fall),
    .raddr_in  (read_address_fall),
    .wdata_in  (write_data_fall),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
