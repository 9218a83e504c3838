// Capture channel testbench

`timescale 1ps / 1ps

module dpdc_chan_tb;

  parameter int ROT_STAGES = 14;

  localparam int HOLD = 0;
  localparam int STREAM = 1;
  localparam int STALL = 2;

  logic clk_orx = 1'b0;
  logic clk_dfe = 1'b0;
  logic rst_orx_n = 1'b0;
  logic rst_dfe_n = 1'b0;
  logic [63:0] orx_data = '0;
  logic ctl_wake = 1'b0;
  logic ctl_enable = 1'b0;
  logic ctl_start = 1'b0;
  logic [31:0] cfg_fcw = '0;
  logic [31:0] cfg_phase = '0;
  logic [31:0] obs_data;
  logic obs_valid;
  logic obs_overflow;
  logic obs_pop = 1'b0;
  logic [3:0] scan_out;

  int pop_mode = HOLD;
  logic pop_delayed = 1'b0;
  int dfe_cycle = 0;
  logic [31:0] expected [$];
  int checked = 0;
  int errors = 0;

  dpdc_chan #(
    .ROT_STAGES (ROT_STAGES)
  ) u_dut (
    .clk_orx      (clk_orx),
    .clk_dfe      (clk_dfe),
    .rst_orx_n    (rst_orx_n),
    .rst_dfe_n    (rst_dfe_n),
    .orx_data     (orx_data),
    .ctl_wake     (ctl_wake),
    .ctl_enable   (ctl_enable),
    .ctl_start    (ctl_start),
    .cfg_fcw      (cfg_fcw),
    .cfg_phase    (cfg_phase),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .obs_overflow (obs_overflow),
    .obs_pop      (obs_pop),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out)
  );

  // The read clock runs a little faster than the write rate so that the
  // stall pattern cannot overflow the FIFO.
  always #407 clk_orx = !clk_orx;

  initial begin
    #290;
    forever #700 clk_dfe = !clk_dfe;
  end

  // pop and compare
  always @(posedge clk_dfe) begin
    dfe_cycle <= dfe_cycle + 1;
    if (pop_delayed && obs_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR: unexpected word %08x", obs_data);
      end else begin
        if (obs_data !== expected[0]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR: word %0d is %08x, expected %08x", checked, obs_data, expected[0]);
          end
        end
        void'(expected.pop_front());
        checked++;
      end
    end
    pop_delayed <= obs_pop;
    case (pop_mode)
      STREAM: obs_pop <= 1'b1;
      STALL: obs_pop <= (dfe_cycle % 32) >= 3;
      default: obs_pop <= 1'b0;
    endcase
  end

  task automatic reset_orx();
    repeat (2) @(posedge clk_orx);
    rst_orx_n <= 1'b0;
    repeat (100) @(posedge clk_orx);
    rst_orx_n <= 1'b1;
    repeat (20) @(posedge clk_orx);
  endtask

  task automatic reset_dfe();
    @(posedge clk_dfe);
    rst_dfe_n <= 1'b0;
    repeat (50) @(posedge clk_dfe);
    rst_dfe_n <= 1'b1;
    repeat (20) @(posedge clk_dfe);
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", what);
    end
  endtask

  // drive scenarios
  initial begin
    string path;
    int file;
    int scenarios;
    logic [31:0] fcw;
    logic [31:0] phase;
    int words;
    int start_word;
    int stop_word;
    int pops;
    int overflow;
    int reset_after;
    int count;
    logic [63:0] word_list [$];
    logic [63:0] word;
    logic [31:0] value;
    int wait_cycles;
    int checked_before;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no +vectors=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "%h", scenarios));
    $display("dpdc_chan_tb: ROT_STAGES %0d, %0d scenarios from %s", ROT_STAGES, scenarios, path);

    // come out of reset
    fork
      reset_orx();
      reset_dfe();
    join
    check(!$isunknown(obs_valid) && !$isunknown(obs_overflow), "obs_valid or obs_overflow unknown after reset");

    for (int number = 0; number < scenarios; number++) begin
      void'($fscanf(file, "%h %h %h %h %h %h %h %h %h", fcw, phase, words, start_word, stop_word, pops, overflow,
                    reset_after, count));
      word_list.delete();
      for (int k = 0; k < words; k++) begin
        void'($fscanf(file, "%h", word));
        word_list.push_back(word);
      end
      for (int k = 0; k < count; k++) begin
        void'($fscanf(file, "%h", value));
        expected.push_back(value);
      end
      checked_before = checked;

      // set tuning while idle, then wake the channel 8 cycles ahead of word 0
      @(posedge clk_orx);
      cfg_fcw <= fcw;
      cfg_phase <= phase;
      pop_mode = pops;
      repeat (2) @(posedge clk_orx);
      ctl_wake <= 1'b1;
      repeat (6) @(posedge clk_orx);

      // feed words, word 0 with the enable
      for (int k = 0; k < words; k++) begin
        @(posedge clk_orx);
        orx_data <= word_list[k];
        ctl_enable <= 1'b1;
        ctl_start <= k >= start_word && k < stop_word;
      end
      @(posedge clk_orx);
      ctl_wake <= 1'b0;
      ctl_enable <= 1'b0;
      ctl_start <= 1'b0;
      orx_data <= {$urandom, $urandom};
      repeat (60) @(posedge clk_orx);

      // reset a full FIFO or drain it
      if (pops == HOLD) begin
        check(obs_overflow == overflow[0], $sformatf("scenario %0d: overflow flag %0b", number, obs_overflow));
        if (reset_after == 2) begin
          reset_orx();
          repeat (10) @(posedge clk_dfe);
          check(!obs_valid, $sformatf("scenario %0d: FIFO not empty after orx reset", number));
          check(!obs_overflow, $sformatf("scenario %0d: overflow flag kept through orx reset", number));
          reset_after = 0;
          overflow = 0;
        end
        pop_mode = STREAM;
      end
      wait_cycles = 0;
      while (expected.size() != 0 && wait_cycles < 5000) begin
        @(posedge clk_dfe);
        wait_cycles++;
      end
      repeat (40) @(posedge clk_dfe);
      check(expected.size() == 0, $sformatf("scenario %0d: %0d words missing", number, expected.size()));
      check(obs_overflow == overflow[0], $sformatf("scenario %0d: overflow flag %0b at the end", number, obs_overflow));
      expected.delete();
      pop_mode = HOLD;

      if (reset_after == 1) begin
        reset_dfe();
        repeat (10) @(posedge clk_dfe);
        check(!obs_valid, $sformatf("scenario %0d: FIFO not empty after dfe reset", number));
      end
      $display("scenario %0d: %0d words checked, %0d errors so far", number, checked - checked_before, errors);
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS: dpdc_chan ROT_STAGES %0d, %0d words matched the model", ROT_STAGES, checked);
    end else begin
      $display("FAIL: dpdc_chan ROT_STAGES %0d, %0d errors in %0d words", ROT_STAGES, errors, checked);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #50ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
