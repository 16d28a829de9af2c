// Four-state check that no control output of the cluster is unknown once a reset has ended.
`timescale 1ns/1ps
module shama_rtu_reset_x_tb;

  localparam real PERIOD = 0.937;
  localparam integer RESET_CYCLES = 8;
  localparam integer WATCH_CYCLES = 64;

  reg          clk = 1'b0;
  reg          rst_n;
  reg          gather_rst_n = 1'b1;
  reg          res_ready = 1'b1;
  reg          ing_valid = 1'b0;
  reg  [1:0]   ing_kind = 2'bxx;
  reg  [15:0]  ing_dest = 16'hxxxx;
  reg  [255:0] ing_data = {256{1'bx}};
  integer      credits = 0;
  integer      row;
  wire [3:0]   scan_out;
  wire         ing_credit;
  wire         ing_active;
  wire         ing_error;
  wire         res_valid;
  wire [15:0]  res_dest;
  wire [255:0] res_data;

  integer errors = 0;
  integer cycle;
  reg     apply_reset;

  always #(PERIOD / 2) clk = ~clk;

  // The data inputs stay unknown, so that no control output may depend on them while ing_valid is low.
  shama_rtu dut (
    .clk          (clk),
    .scan_clk     (1'b0),
    .rst_n        (rst_n),
    .gather_rst_n (gather_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out),
    .ing_valid    (ing_valid),
    .ing_kind     (ing_kind),
    .ing_dest     (ing_dest),
    .ing_type     (4'hx),
    .ing_data     (ing_data),
    .ing_credit   (ing_credit),
    .ing_active   (ing_active),
    .ing_error    (ing_error),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_dest     (res_dest),
    .res_data     (res_data)
  );

  task watch(input [8*24-1:0] phase);
    begin
      for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
        @(negedge clk);
        if (cycle >= 6 && ^{ing_credit, ing_active, ing_error, res_valid} === 1'bx) begin
          errors = errors + 1;
          $display("FAIL %0s cycle %0d: ing_credit %b ing_active %b ing_error %b res_valid %b",
                   phase, cycle, ing_credit, ing_active, ing_error, res_valid);
        end
        if (cycle == WATCH_CYCLES - 1 && ing_active !== 1'b1) begin
          errors = errors + 1;
          $display("FAIL %0s: ing_active is %b after %0d cycles", phase, ing_active, WATCH_CYCLES);
        end
      end
    end
  endtask

  initial begin
    // A run with +no_reset must fail: it shows that the check sees unknown outputs.
    apply_reset = !$test$plusargs("no_reset");
    rst_n = !apply_reset;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    watch("after rst_n");

    if (apply_reset) gather_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4) gather_rst_n = 1'b1;
    watch("after gather_rst_n");

    if (errors != 0) begin
      $display("RESET X CHECK FAIL: %0d errors", errors);
      $finish;
    end

    // Weight rows are undefined after power-up, so they are loaded first, as in use.
    credits = 8;
    for (row = 0; row < 512; row = row + 1) begin
      while (credits == 0) begin
        ing_valid = 1'b0;
        @(negedge clk);
        if (ing_credit === 1'b1) credits = credits + 1;
      end
      ing_valid = 1'b1;
      ing_kind = 2'd2;
      ing_dest = row;
      ing_data = {8{$random}};
      credits = credits - 1;
      @(negedge clk);
      if (ing_credit === 1'b1) credits = credits + 1;
    end

    // A destination with no edges reads partial-sum entries that were never written, from SRAMs that hold
    // unknown values, and must still return known zeros.
    while (credits == 0) begin
      ing_valid = 1'b0;
      @(negedge clk);
      if (ing_credit === 1'b1) credits = credits + 1;
    end
    ing_valid = 1'b1;
    ing_kind = 2'd1;
    ing_dest = 16'h0285;
    ing_data = {256{1'bx}};
    @(negedge clk);
    ing_valid = 1'b0;
    ing_kind = 2'bxx;
    ing_dest = 16'hxxxx;
    cycle = 0;
    while (res_valid !== 1'b1 && cycle < 4000) begin
      @(negedge clk);
      cycle = cycle + 1;
      if (^{ing_credit, ing_active, ing_error, res_valid} === 1'bx) begin
        errors = errors + 1;
        $display("FAIL during the empty destination, cycle %0d: ing_credit %b ing_active %b ing_error %b res_valid %b",
                 cycle, ing_credit, ing_active, ing_error, res_valid);
      end
    end
    if (res_valid !== 1'b1 || res_dest !== 16'h0285 || res_data !== 256'd0) begin
      errors = errors + 1;
      $display("FAIL empty destination: res_valid %b res_dest %h res_data %h", res_valid, res_dest, res_data);
    end

    if (errors == 0) $display("RESET X CHECK PASS");
    else $display("RESET X CHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
