// Chain buffer macro wrapper

module sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         test_mode
);

  logic         chip_enable_fall;
  logic         write_enable_fall;
  logic [7:0]   address_fall;
  logic [127:0] write_data_fall;
  logic         macro_clk;

  // Launch every macro input on the falling edge, which gives the macro pins half a period of hold.
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      chip_enable_fall <= 1'b0;
      write_enable_fall <= 1'b0;
    end else begin
      chip_enable_fall <= chip_enable;
      write_enable_fall <= write_enable;
    end
  end

  // Load the address and data only for an access, so they do not toggle between accesses.
  always_ff @(negedge clk) begin
    if (chip_enable) begin
      address_fall <= address;
    end
    if (chip_enable && write_enable) begin
      write_data_fall <= write_data;
    end
  end

  // clock the macro only in its access cycles
  // The enable comes from the rising-edge request, a whole period ahead of the edge that it opens,
  // which is the edge at which the macro takes the falling-edge copies.
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (chip_enable || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable_fall),
    .we_in   (write_enable_fall),
    .addr_in (address_fall),
    .wd_in   (write_data_fall),
    .rd_out  (read_data)
  );

endmodule
