// Write-combining aggregator of edge features into 16-bit runs and the merge adder.
module rtu_aggregator (
  input              clk,
  input              reset_n,
  input              test_mode,

  input              head_valid,
  input      [6:0]   head_entry,
  input      [255:0] head_data,
  input      [1:0]   next_kind,
  input              next_slot,
  input      [6:0]   next_entry,
  input              next_valid,
  output             head_pop,

  input      [1:0]   capture_free,
  input              close_room,
  output     [1:0]   capture_load,
  output reg [6:0]   run_entry0,
  output reg [6:0]   run_entry1,
  output             close_accept,

  input              issue_load,
  input              issue_select,
  input              run_read_load,
  input              run_data_load,
  input              sum_load,
  input      [511:0] read_data,
  output     [511:0] sum_data
);

  localparam KIND_EDGE = 2'd0;
  localparam KIND_CLOSE = 2'd1;

  // HEAD FLAGS
  // What the head packet needs is decoded as it loads, so the stall is a few gates from flops.
  // A flag is only set while the head is valid.
  reg  [1:0]   run_busy;
  reg  [1:0]   head_edge;      // edge of type slot 0 or 1
  reg          head_close;
  reg  [1:0]   head_capture;   // the packet moves a run of that type slot to its capture register
  reg  [1:0]   run_select;     // edge adds to the busy run of that type slot

  // INPUT STALL
  wire input_stall = (head_capture[0] && !capture_free[0]) || (head_capture[1] && !capture_free[1]) || (head_close && !close_room);

  assign head_pop = head_valid && !input_stall;

  wire edge_accept0 = head_edge[0] && !input_stall;
  wire edge_accept1 = head_edge[1] && !input_stall;

  assign close_accept = head_close && !input_stall;
  assign capture_load = head_capture & {2{!input_stall}};

  // RUN STATE
  // A close clears the runs that it captures. An edge keeps or starts the run of its type slot.
  wire [1:0] close_clear = head_capture & {2{close_accept}};

  always @(posedge clk) begin
    if (!reset_n) begin
      run_busy <= 2'b00;
    end
    else begin
      run_busy <= {edge_accept1, edge_accept0} | (run_busy & ~close_clear);
    end
  end

  always @(posedge clk) begin
    if (edge_accept0) begin
      run_entry0 <= head_entry;
    end
    if (edge_accept1) begin
      run_entry1 <= head_entry;
    end
  end

  // NEXT HEAD FLAGS
  // The next packet's flags are worked out as if the head leaves this cycle, from the run state
  // that it leaves behind. The stall only decides whether they are taken.
  wire next_is_head = next_entry == head_entry;
  wire next_is_run0 = next_entry == run_entry0;
  wire next_is_run1 = next_entry == run_entry1;
  wire next_edge = next_valid && next_kind == KIND_EDGE;
  wire next_close = next_valid && next_kind == KIND_CLOSE;
  wire [1:0] next_edge_slot = {next_edge && next_slot, next_edge && !next_slot};

  wire [1:0] busy_left = head_edge | (run_busy & ~(head_capture & {2{head_close}}));
  wire match0_left = head_edge[0] ? next_is_head : busy_left[0] && next_is_run0;
  wire match1_left = head_edge[1] ? next_is_head : busy_left[1] && next_is_run1;
  wire [1:0] match_left = {match1_left, match0_left};

  always @(posedge clk) begin
    if (!reset_n) begin
      head_edge <= 2'b00;
      head_close <= 1'b0;
      head_capture <= 2'b00;
      run_select <= 2'b00;
    end
    else if (!input_stall) begin
      head_edge <= next_edge_slot;
      head_close <= next_close;
      head_capture <= (next_edge_slot & busy_left & ~match_left) | ({2{next_close}} & match_left);
      run_select <= next_edge_slot & match_left;
    end
  end

  // RUN ADDER
  // One adder serves both type slots. A new run adds the feature to zero.
  wire [511:0] run_sum0;
  wire [511:0] run_sum1;
  wire [511:0] run_operand = ({512{run_select[1]}} & run_sum1) | ({512{run_select[0]}} & run_sum0);
  wire [511:0] run_next;
  wire [511:0] merge_operand;
  wire [511:0] merge_next;

  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      wire [15:0] run_lane = run_operand[16*lane+15:16*lane];
      wire [7:0]  feature = head_data[8*lane+7:8*lane];
      wire [16:0] run_total = {run_lane[15], run_lane} + {{9{feature[7]}}, feature};
      wire        run_overflow = run_total[16] ^ run_total[15];
      wire [15:0] run_saturated = run_overflow ? {run_total[16], {15{~run_total[16]}}} : run_total[15:0];

      assign run_next[16*lane+15:16*lane] = run_saturated;

      // MERGE ADDER
      wire [15:0] stored = read_data[16*lane+15:16*lane];
      wire [15:0] merge_lane = merge_operand[16*lane+15:16*lane];
      wire [16:0] merge_total = {stored[15], stored} + {merge_lane[15], merge_lane};
      wire        merge_overflow = merge_total[16] ^ merge_total[15];

      assign merge_next[16*lane+15:16*lane] = merge_overflow ? {merge_total[16], {15{~merge_total[16]}}} : merge_total[15:0];
    end
  endgenerate

  // GATED REGISTERS
  // Lanes 0 to 15 sit by the west column and lanes 16 to 31 by the east, so each half has its own gates.
  // A captured run leaves its capture register when its merge issues and moves with the merge through
  // the issue, read and read data stages to the merge adder.
  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      wire run0_clk;
      wire run1_clk;
      wire capture0_clk;
      wire capture1_clk;
      wire issue_clk;
      wire read_clk;
      wire data_clk;
      wire sum_clk;
      reg  [255:0] run0;
      reg  [255:0] run1;
      reg  [255:0] run0_capture;
      reg  [255:0] run1_capture;
      reg  [255:0] issue_run;
      reg  [255:0] read_run;
      reg  [255:0] data_run;
      reg  [255:0] sum;

      rtu_clock_gate u_run0_gate (
        .clk_in      (clk),
        .enable      (edge_accept0),
        .test_enable (test_mode),
        .clk_out     (run0_clk)
      );

      rtu_clock_gate u_run1_gate (
        .clk_in      (clk),
        .enable      (edge_accept1),
        .test_enable (test_mode),
        .clk_out     (run1_clk)
      );

      rtu_clock_gate u_capture0_gate (
        .clk_in      (clk),
        .enable      (capture_load[0]),
        .test_enable (test_mode),
        .clk_out     (capture0_clk)
      );

      rtu_clock_gate u_capture1_gate (
        .clk_in      (clk),
        .enable      (capture_load[1]),
        .test_enable (test_mode),
        .clk_out     (capture1_clk)
      );

      rtu_clock_gate u_issue_gate (
        .clk_in      (clk),
        .enable      (issue_load),
        .test_enable (test_mode),
        .clk_out     (issue_clk)
      );

      rtu_clock_gate u_read_gate (
        .clk_in      (clk),
        .enable      (run_read_load),
        .test_enable (test_mode),
        .clk_out     (read_clk)
      );

      rtu_clock_gate u_data_gate (
        .clk_in      (clk),
        .enable      (run_data_load),
        .test_enable (test_mode),
        .clk_out     (data_clk)
      );

      rtu_clock_gate u_sum_gate (
        .clk_in      (clk),
        .enable      (sum_load),
        .test_enable (test_mode),
        .clk_out     (sum_clk)
      );

      always @(posedge run0_clk) begin
        run0 <= run_next[256*half+255:256*half];
      end

      always @(posedge run1_clk) begin
        run1 <= run_next[256*half+255:256*half];
      end

      always @(posedge capture0_clk) begin
        run0_capture <= run0;
      end

      always @(posedge capture1_clk) begin
        run1_capture <= run1;
      end

      always @(posedge issue_clk) begin
        issue_run <= issue_select ? run1_capture : run0_capture;
      end

      always @(posedge read_clk) begin
        read_run <= issue_run;
      end

      always @(posedge data_clk) begin
        data_run <= read_run;
      end

      always @(posedge sum_clk) begin
        sum <= merge_next[256*half+255:256*half];
      end

      assign run_sum0[256*half+255:256*half] = run0;
      assign run_sum1[256*half+255:256*half] = run1;
      assign merge_operand[256*half+255:256*half] = data_run;
      assign sum_data[256*half+255:256*half] = sum;
    end
  endgenerate

endmodule
