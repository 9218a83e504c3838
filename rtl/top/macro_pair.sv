// Port registers of a mirrored macro pair

module macro_pair #(
  parameter int WIDTH = 128,
  localparam int LANE_BITS = $clog2(WIDTH / 32)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 write_valid,
  input  logic                 write_select,
  input  logic [7:0]           write_address,
  input  logic [WIDTH-1:0]     write_data,
  input  logic                 read_valid,
  input  logic                 read_select,
  input  logic [7:0]           read_address,
  input  logic [LANE_BITS-1:0] read_lane,
  output logic [1:0]           macro_enable,
  output logic [1:0]           macro_write,
  output logic [1:0][7:0]      macro_address,
  output logic [WIDTH-1:0]     macro_data,
  input  logic [WIDTH-1:0]     macro_read_data0,
  input  logic [WIDTH-1:0]     macro_read_data1,
  output logic [31:0]          read_data,
  input  logic                 test_mode
);

  logic [1:0]           write_hit;
  logic [1:0]           read_hit;
  logic                 read_step1;
  logic                 read_step2;
  logic                 select_held;
  logic [LANE_BITS-1:0] lane_held;
  logic [WIDTH-1:0]     selected_word;
  logic [1:0]           address_clk;
  logic                 data_clk;
  logic                 word_clk;

  assign write_hit = {write_valid && write_select, write_valid && !write_select};
  assign read_hit = {read_valid && read_select, read_valid && !read_select};

  // macro controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 2'b00;
      macro_write <= 2'b00;
      read_step1 <= 1'b0;
      read_step2 <= 1'b0;
    end else begin
      macro_enable <= write_hit | read_hit;
      macro_write <= write_hit;
      read_step1 <= read_valid;
      read_step2 <= read_step1;
    end
  end

  // addresses and write data
  // The gates are also open in reset and in test mode, so each bank keeps its load condition.
  for (genvar m = 0; m < 2; m++) begin : g_address
    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (write_hit[m] || read_hit[m] || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (address_clk[m])
    );

    always_ff @(posedge address_clk[m]) begin
      if (write_hit[m]) begin
        macro_address[m] <= write_address;
      end else if (read_hit[m]) begin
        macro_address[m] <= read_address;
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (write_valid) begin
      macro_data <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      select_held <= read_select;
      lane_held <= read_lane;
    end
  end

  // reduce the pair to one lane
  assign selected_word = select_held ? macro_read_data1 : macro_read_data0;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_step2 || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (read_step2) begin
      read_data <= selected_word[32 * lane_held +: 32];
    end
  end

endmodule
