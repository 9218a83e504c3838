// Reference delay line

module ref_delay
  import dpdc_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] ref_in,
  input  logic [7:0]  loop_delay,
  input  logic        pair_phase,
  input  logic        reference_window,
  output logic [63:0] ref_out,
  input  logic        read_request,
  input  logic [7:0]  read_entry,
  output logic        read_done,
  output logic [63:0] read_data,
  output logic [1:0]  macro_write,
  output logic [6:0]  macro_write_address,
  output logic [63:0] macro_write_data,
  output logic [1:0]  macro_read,
  output logic [6:0]  macro_read_address,
  input  logic [63:0] macro_read_data0,
  input  logic [63:0] macro_read_data1,
  input  logic        test_mode
);

  logic [REF_STAGES-1:0][63:0] stage;
  logic [7:0]                  write_pointer;
  logic [7:0]                  next_write_pointer;
  logic                        read_pending;
  logic [7:0]                  pending_entry;
  logic                        bus_start;
  logic [7:0]                  read_pointer;
  logic                        read_from_bus;
  logic                        loop_zero;
  logic                        read_select;
  logic                        read_from_bus_late;
  logic                        loop_zero_late;
  logic [63:0]                 bypass;
  logic [63:0]                 macro_word;
  logic                        window_late;
  logic                        entry_clk;
  logic                        bus_clk;
  logic                        reference_clk;

  // fixed delay that matches the observed path
  always_ff @(posedge clk) begin
    stage[0] <= ref_in;
    for (int i = 1; i < REF_STAGES; i++) begin
      stage[i] <= stage[i - 1];
    end
  end

  // write one entry every cycle, entry e in macro e[0]
  assign next_write_pointer = write_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= next_write_pointer;
    end
  end

  assign macro_write = {write_pointer[0], !write_pointer[0]};
  assign macro_write_address = write_pointer[7:1];
  assign macro_write_data = stage[REF_STAGES-1];

  // Serve a bus read only outside the pair phase and never on the entry written in the same cycle,
  // because the macro returns no defined data there. Such a read waits one cycle and sees the new word.
  assign bus_start = read_pending && !pair_phase && (pending_entry != next_write_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_pointer <= 8'd0;
      read_from_bus <= 1'b0;
      loop_zero <= 1'b0;
      window_late <= 1'b0;
    end else begin
      if (read_request) begin
        read_pending <= 1'b1;
      end else if (bus_start) begin
        read_pending <= 1'b0;
      end
      read_from_bus <= bus_start;
      window_late <= reference_window;
      loop_zero <= (loop_delay == 8'd0);
      if (bus_start) begin
        read_pointer <= pending_entry;
      end else begin
        read_pointer <= next_write_pointer - loop_delay;
      end
    end
  end

  // hold the entry of a bus read
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_request || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      pending_entry <= 8'd0;
    end else if (read_request) begin
      pending_entry <= read_entry;
    end
  end

  // A loop delay of zero would read the entry being written, which the macro leaves undefined. The bypass
  // register serves that case with the same latency. References are read only inside the capture window,
  // since nothing takes them outside it.
  assign macro_read[0] = !read_pointer[0] && (read_from_bus || (!loop_zero && window_late));
  assign macro_read[1] = read_pointer[0] && (read_from_bus || (!loop_zero && window_late));
  assign macro_read_address = read_pointer[7:1];

  // align select and bypass with the macro latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_from_bus_late <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_from_bus_late <= read_from_bus;
      read_done <= read_from_bus_late;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= read_pointer[0];
    loop_zero_late <= loop_zero;
    bypass <= stage[REF_STAGES-1];
  end

  assign macro_word = read_select ? macro_read_data1 : macro_read_data0;

  // register the bus word
  // The gates are also open in reset and in test mode, so each word register keeps its load condition.
  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (read_from_bus_late || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (read_from_bus_late) begin
      read_data <= macro_word;
    end
  end

  // register the delayed reference inside the capture window, in every cycle but a bus read
  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      ((!read_from_bus_late && window_late) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (!read_from_bus_late) begin
      if (loop_zero_late) begin
        ref_out <= bypass;
      end else begin
        ref_out <= macro_word;
      end
    end
  end

endmodule
