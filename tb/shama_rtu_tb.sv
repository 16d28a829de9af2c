`timescale 1ns/1ps

module shama_rtu_tb;

  localparam integer MACS = 12;
  localparam integer DEST_CYCLES = (2048 + MACS - 1) / MACS;
  localparam integer CREDITS = 8;
  localparam integer RESET_CYCLES = 8;          // minimum low time of each reset input
  localparam integer ACTIVE_EDGE = 5;           // rising edge after the later reset input rises at which ing_active rises
  localparam integer STALL_LIMIT = 4000;        // cycles without progress
  localparam integer SETTLE_CYCLES = 16;
  localparam integer QUIET_CYCLES = 64;
  localparam integer MAX_OPERATIONS = 16384;
  localparam integer MAX_RESULTS = 1024;
  localparam integer MAX_ERRORS = 10;
  localparam integer MAX_WATCH = 64;

  // CASE OPERATIONS
  localparam [7:0] OP_PACKET = 8'd1;
  localparam [7:0] OP_IDLE = 8'd2;
  localparam [7:0] OP_DRAIN = 8'd3;
  localparam [7:0] OP_RESET = 8'd4;
  localparam [7:0] OP_SEGMENT = 8'd5;
  localparam [7:0] OP_READY = 8'd6;
  localparam [7:0] OP_INGRESS = 8'd7;
  localparam [7:0] OP_DEST_WINDOW = 8'd8;
  localparam [7:0] OP_WATCH = 8'd9;
  localparam [7:0] OP_BLOCK_BEGIN = 8'd10;
  localparam [7:0] OP_BLOCK_END = 8'd11;
  localparam [7:0] OP_WATCHDOG = 8'd12;
  localparam [7:0] OP_TEST_MODE = 8'd13;
  localparam [7:0] OP_EXPECT = 8'd14;
  localparam [7:0] OP_END = 8'd15;

  // PORTS

  reg          clk;
  reg          scan_clk;
  reg          rst_n;
  reg          gather_rst_n;
  reg          test_mode;
  reg          scan_en;
  reg  [3:0]   scan_in;
  wire [3:0]   scan_out;
  reg          ing_valid;
  reg  [1:0]   ing_kind;
  reg  [15:0]  ing_dest;
  reg  [3:0]   ing_type;
  reg  [255:0] ing_data;
  wire         ing_credit;
  wire         ing_active;
  wire         ing_error;
  wire         res_valid;
  reg          res_ready;
  wire [15:0]  res_dest;
  wire [255:0] res_data;

  shama_rtu dut (
    .clk          (clk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .gather_rst_n (gather_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing_valid    (ing_valid),
    .ing_kind     (ing_kind),
    .ing_dest     (ing_dest),
    .ing_type     (ing_type),
    .ing_data     (ing_data),
    .ing_credit   (ing_credit),
    .ing_active   (ing_active),
    .ing_error    (ing_error),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_dest     (res_dest),
    .res_data     (res_data)
  );

  // CLOCKS

  real period_ns;
  real high_ns;
  reg  clk_running;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_running = 1'b1;
    clk = 1'b0;
    forever begin
      #(high_ns);
      if (clk_running) clk = 1'b1;
      #(period_ns - high_ns);
      if (clk_running) clk = 1'b0;
    end
  end

  reg scan_clk_running;

  initial begin
    scan_clk_running = 1'b1;
    scan_clk = 1'b0;
    forever begin
      #5.0;
      if (scan_clk_running) scan_clk = ~scan_clk;
    end
  end

  // CASE FILES

  reg [319:0] operations [0:MAX_OPERATIONS-1];   // code, argument, kind, dest, type, data
  reg [271:0] results [0:MAX_RESULTS-1];         // dest, data
  string      test_name;

  // BENCH STATE

  integer cycle;
  integer errors;
  integer watchdog_limit;
  integer stall_cycles;
  reg [31:0] random_state;

  // reset sequence
  // A reset plan gives each input's fall and rise in half cycles after the rising edge where the
  // sequence starts, whether that input is pulsed, and whether the gather engine keeps offering
  // packets while its own reset is low.
  reg     reset_armed;
  integer reset_countdown;
  reg [66:0] reset_plan;
  reg [66:0] power_up_plan;
  reg     reset_skewed;
  reg     reset_pending;                        // sequence started, no input low yet
  reg     reset_low;
  reg     reset_low_seen;
  reg [1:0] reset_sources;                      // inputs that were low in this reset
  integer first_cycle_after [1:3];              // packets in the first cycle, by reset sources
  integer release_edges;
  reg     resetting;
  reg     sender_on;
  integer resets_done;
  integer test_mode_resets;
  reg     test_mode_wanted;
  reg     pulse_wanted;
  reg     running;
  reg     finishing;                            // finish_run has started, so a fault no longer ends the run
  reg     timed_fault;                          // found by a timed task, reported by step
  string  timed_message;

  // sender
  integer pointer;
  integer credits;
  reg     previous_active;
  reg     idle_started;
  integer idle_left;
  integer settle_left;
  integer accepted;
  reg     error_allowed;
  reg     error_seen;
  reg     sent;
  reg     first_active;
  reg     blocked;

  // TEST CONTROL CHANGES
  // test_mode and scan_en may change only while both clocks are stopped, with the next edge of either
  // clock at least 10 ns later. The flow's SDCs rest on this rule.
  realtime control_changed_at;

  initial control_changed_at = -100.0;

  // The first settings at time 0 are no change.
  always @(test_mode or scan_en) begin
    if ($realtime > 0.0) control_changed_at = $realtime;
  end

  always @(posedge clk or posedge scan_clk) begin
    if ($realtime > 0.0 && $realtime - control_changed_at < 10.0) begin
      timed_fault = 1'b1;
      timed_message = $sformatf("a clock edge %0.3f ns after a change of test_mode or scan_en", $realtime - control_changed_at);
    end
  end

  // node store
  integer ready_percent;
  integer override_percent;
  integer override_left;
  reg     override_expect_blocked;
  reg     previous_offered;
  reg [15:0]  previous_dest;
  reg [255:0] previous_data;
  integer result_index;
  integer segment_first;
  integer segment_end;
  integer result_count;
  integer slot_users [0:127];
  integer busy_slots;
  integer busy_peak;

  // measurements
  integer ingress_total;
  integer ingress_count;
  integer ingress_first;
  integer ingress_last;
  integer dest_first;
  integer dest_count;
  integer dest_first_cycle;
  integer dest_last_cycle;
  reg     block_on;
  integer block_run;
  integer block_max;

  // credit watch
  reg        watch_on;
  integer    watch_count;
  integer    watch_seen;
  integer    watch_start;
  reg [31:0] watch_expect [0:MAX_WATCH-1];
  integer    watch_cycle [0:MAX_WATCH-1];

  reg [319:0] operation;
  reg [7:0]   code;
  reg [31:0]  argument;
  reg         done;
  reg         take;
  reg         active;
  integer     outstanding;
  integer     watch_index;

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state;
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      next_random = value;
    end
  endfunction

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= MAX_ERRORS && !finishing) finish_run();
    end
  endtask

  task automatic finish_run;
    real    ingress_pct;
    real    dest_mean;
    integer dest_cycles;
    reg     ingress_measured;
    reg     dest_measured;
    begin
      finishing = 1'b1;
      ingress_pct = 0.0;
      ingress_measured = ingress_total > 0 && ingress_count == ingress_total;
      if (ingress_total > 0) begin
        if (!ingress_measured) fail($sformatf("%0d of %0d packets in the ingress window", ingress_count, ingress_total));
        else ingress_pct = 100.0 * ingress_count / (ingress_last - ingress_first + 1);
        if (ingress_measured && ingress_pct < 100.0) fail($sformatf("ingress took %0.2f packets per 100 cycles", ingress_pct));
      end

      // The goal (dest_cycles - 1) x MACS <= 2047 holds exactly only for whole cycles, so the
      // mean interval is rounded up before it is printed or checked. The lower bound keeps the
      // figure tied to the MACS printed.
      dest_cycles = 0;
      dest_mean = 0.0;
      dest_measured = dest_count > 1 && dest_last_cycle > dest_first_cycle;
      if (dest_count > 0) begin
        if (!dest_measured) begin
          fail($sformatf("%0d destinations measured, the window needs %0d", result_index - dest_first, dest_count));
        end
        else begin
          dest_mean = 1.0 * (dest_last_cycle - dest_first_cycle) / (dest_count - 1);
          dest_cycles = (dest_last_cycle - dest_first_cycle + dest_count - 2) / (dest_count - 1);
          if (dest_cycles > DEST_CYCLES)
            fail($sformatf("a destination every %0.2f cycles, %0d rounded up, above ceil(2048 / %0d) = %0d", dest_mean, dest_cycles, MACS, DEST_CYCLES));
          if (dest_mean < DEST_CYCLES - 0.5)
            fail($sformatf("a destination every %0.2f cycles, faster than ceil(2048 / %0d) = %0d allows", dest_mean, MACS, DEST_CYCLES));
        end
      end

      if (watch_on) fail($sformatf("ing_credit returned %0d of the %0d credits watched", watch_seen, watch_count));

      if (ingress_measured) $display("FIGURE ingress_pct %0.2f", ingress_pct);
      if (dest_measured) begin
        $display("FIGURE dest_cycles %0d", dest_cycles);
        $display("FIGURE macs %0d", MACS);
        $display("mean interval %0.3f cycles over %0d destinations", dest_mean, dest_count);
      end
      $display("%0d cycles, %0d packets, %0d results, %0d resets after power-up (%0d under test_mode)",
               cycle, accepted, result_index, resets_done - 1, test_mode_resets);
      $display("a packet in the first cycle after %0d resets by rst_n alone, %0d by gather_rst_n alone, %0d by both",
               first_cycle_after[1], first_cycle_after[2], first_cycle_after[3]);
      $display("at most %0d slots were busy", busy_peak);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
  endtask

  // START

  initial begin
    cycle = 0;
    errors = 0;
    watchdog_limit = 100000;
    stall_cycles = 0;
    random_state = 32'h2545_f491;

    rst_n = 1'b0;
    gather_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    ing_valid = 1'b0;
    ing_kind = 2'd0;
    ing_dest = 16'd0;
    ing_type = 4'd0;
    ing_data = 256'd0;
    res_ready = 1'b0;

    reset_armed = 1'b0;
    reset_countdown = 0;
    reset_plan = 67'd0;
    reset_skewed = 1'b0;
    reset_pending = 1'b0;
    reset_low = 1'b1;
    reset_low_seen = 1'b0;
    reset_sources = 2'b00;
    first_cycle_after[1] = 0;
    first_cycle_after[2] = 0;
    first_cycle_after[3] = 0;
    release_edges = 0;
    resetting = 1'b1;
    sender_on = 1'b0;
    resets_done = 0;
    test_mode_resets = 0;
    test_mode_wanted = 1'b0;
    pulse_wanted = 1'b0;
    running = 1'b0;
    finishing = 1'b0;
    timed_fault = 1'b0;
    timed_message = "";

    pointer = 0;
    credits = 0;
    previous_active = 1'b0;
    idle_started = 1'b0;
    idle_left = 0;
    settle_left = 0;
    accepted = 0;
    error_allowed = 1'b0;
    error_seen = 1'b0;

    ready_percent = 100;
    override_percent = 0;
    override_left = 0;
    override_expect_blocked = 1'b0;
    previous_offered = 1'b0;
    previous_dest = 16'd0;
    previous_data = 256'd0;
    result_index = 0;
    segment_first = 0;
    segment_end = 0;
    clear_slots();
    busy_peak = 0;

    ingress_total = 0;
    ingress_count = 0;
    ingress_first = 0;
    ingress_last = 0;
    dest_first = 0;
    dest_count = 0;
    dest_first_cycle = 0;
    dest_last_cycle = 0;
    block_on = 1'b0;
    block_run = 0;
    block_max = 0;
    watch_on = 1'b0;
    watch_count = 0;
    watch_seen = 0;
    watch_start = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    operations[0] = 320'd0;
    $readmemh({"tests/cases/", test_name, ".ops.hex"}, operations);
    $readmemh({"tests/cases/", test_name, ".results.hex"}, results);
    result_count = operations[0][31:0];
    power_up_plan = operations[0][128 +: 67];
    $display("test %s, MACS %0d assumed", test_name, MACS);
    if (operations[0][319:312] != OP_WATCHDOG || results[result_count] != {272{1'b1}} || power_up_plan[65:64] == 2'b00) begin
      $display("ERROR: case files of %s missing or incomplete", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // power-up from the inputs that the plan pulses
    rst_n = !power_up_plan[64];
    gather_rst_n = !power_up_plan[65];
    reset_sources = power_up_plan[65:64];

    // The bench starts after the first rising edge, because under a random start
    // clk may fall at time zero before the variables above are set.
    @(posedge clk);
    running = 1'b1;
  end

  always @(negedge clk) begin
    if (running) step();
  end

  // EVERY CYCLE

  // Inputs change and outputs are read at the falling edge, so the bench acts like a
  // register stage on both sides and never races the design's rising-edge logic.
  task automatic step;
    begin
      cycle = cycle + 1;
      active = ing_active;
      sent = 1'b0;
      blocked = 1'b0;

      if (timed_fault) begin
        timed_fault = 1'b0;
        fail(timed_message);
      end

      if (cycle > watchdog_limit) begin
        fail($sformatf("watchdog: run longer than %0d cycles at operation %0d", watchdog_limit, pointer));
        finish_run();
      end

      // RESET SEQUENCE
      if (reset_armed) begin
        if (reset_countdown == 0) begin
          reset_armed = 1'b0;
          reset_pending = 1'b1;
          pulse_wanted = 1'b1;
        end
        else begin
          reset_countdown = reset_countdown - 1;
        end
      end

      reset_low = !rst_n || !gather_rst_n;
      if (reset_low) begin
        if (ing_active || ing_credit || ing_error || res_valid)
          fail($sformatf("with rst_n %b gather_rst_n %b: ing_active %b ing_credit %b ing_error %b res_valid %b",
                         rst_n, gather_rst_n, ing_active, ing_credit, ing_error, res_valid));
        if (!reset_low_seen && sender_on) abandon_segment();
        reset_low_seen = 1'b1;
      end
      else if (resetting) begin
        if (reset_low_seen) begin
          reset_low_seen = 1'b0;
          resets_done = resets_done + 1;
          sender_on = 1'b1;
        end
        if (ing_active != (release_edges >= ACTIVE_EDGE))
          fail($sformatf("ing_active %b after rising edge %0d since the later reset input rose, expected to rise at edge %0d", ing_active, release_edges, ACTIVE_EDGE));
        if (!ing_active) begin
          if (ing_credit) fail("ing_credit high before ing_active rose");
          if (res_valid) fail("res_valid high before ing_active rose");
        end
      end

      // LINK STATE
      first_active = 1'b0;
      if (sender_on && !reset_low) begin
        if (resetting && active) begin
          if (ing_error) fail("ing_error high when ing_active rose after reset");
          resetting = 1'b0;
          first_active = 1'b1;
          credits = CREDITS;
          error_allowed = 1'b0;
          error_seen = 1'b0;
          previous_offered = 1'b0;
        end
        else if (!resetting && !active) begin
          if (previous_active) fail("ing_active fell without a reset");
          if (ing_credit) fail("ing_credit high while ing_active is low");
        end
      end
      if (!active) credits = 0;

      if (sender_on && active && !resetting) begin
        if (ing_error && !error_allowed) fail("ing_error set with no packet outside the protocol");
        if (error_seen && !ing_error) fail("ing_error fell without a reset");
        if (ing_error) error_seen = 1'b1;
      end

      // NODE STORE
      random_state = next_random(random_state);
      if (override_left > 0) begin
        take = (random_state % 100) < override_percent;
        override_left = override_left - 1;
        if (override_left == 0 && override_expect_blocked) begin
          if (!(active && credits == 0 && operations[pointer][319:312] == OP_PACKET))
            fail("the sender still held credits after the node store stopped taking results");
        end
      end
      else begin
        take = (random_state % 100) < ready_percent;
      end
      if (!sender_on) take = 1'b0;

      if (previous_offered && !resetting) begin
        if (!res_valid) fail("res_valid fell before the result was taken");
        else if (res_dest != previous_dest || res_data != previous_data) fail("res_dest or res_data changed before the result was taken");
      end

      if (sender_on && res_valid && take) check_result();
      previous_offered = sender_on && res_valid && !take && !resetting;
      previous_dest = res_dest;
      previous_data = res_data;
      res_ready = take;

      // SENDER
      ing_valid = 1'b0;
      if (sender_on && !active && (reset_low || resetting) && (gather_rst_n || reset_plan[66])) begin
        // No transfer may be taken in reset, so the bench offers rubbish there. The gather
        // engine drops ing_valid in its own reset, unless the plan asks for rubbish then too.
        random_state = next_random(random_state);
        ing_valid = 1'b1;
        ing_kind = random_state[1:0];
        ing_dest = random_state[17:2];
        ing_type = random_state[21:18];
        ing_data = {8{random_state}};
      end
      else if (sender_on && active) begin
        outstanding = CREDITS - credits;
        run_operations();
        if (first_active && sent) first_cycle_after[reset_sources] = first_cycle_after[reset_sources] + 1;
        else if (first_active && operations[pointer][319:312] != OP_END) fail("no packet in the first cycle of ing_active");
        if (first_active) reset_sources = 2'b00;
        if (ing_credit) begin
          if (outstanding == 0) fail("ing_credit returned with no packet outstanding");
          credits = credits + 1;
        end
      end
      previous_active = active;

      if (watch_on && ing_credit) watch_credit();

      if (block_on) begin
        if (blocked) begin
          block_run = block_run + 1;
          if (block_run > block_max) block_max = block_run;
        end
        else begin
          block_run = 0;
        end
      end

      // PROGRESS
      if (sent || (sender_on && res_valid && take) || idle_started || reset_armed || reset_pending || reset_low || resetting || (override_left > 0 && override_percent == 0))
        stall_cycles = 0;
      else
        stall_cycles = stall_cycles + 1;
      if (stall_cycles > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles at operation %0d (code %0d), %0d credits held, result %0d of segment end %0d",
                       STALL_LIMIT, pointer, operations[pointer][319:312], credits, result_index, segment_end));
        finish_run();
      end
    end
  endtask

  // CREDIT WATCH
  // A watch records the cycles of the next ing_credit pulses, counted from the first of them, and
  // checks each against its expectation.

  task automatic watch_credit;
    integer index;
    string  line;
    begin
      if (watch_seen == 0) watch_start = cycle;
      watch_cycle[watch_seen] = cycle - watch_start;
      watch_seen = watch_seen + 1;
      if (watch_seen == watch_count) begin
        line = "";
        for (index = 0; index < watch_count; index = index + 1) begin
          line = {line, $sformatf(" %0d", watch_cycle[index])};
          if (watch_cycle[index] != watch_expect[index])
            fail($sformatf("credit %0d of the watch in cycle %0d, expected %0d", index, watch_cycle[index], watch_expect[index]));
        end
        $display("credits of the watch in cycles%s", line);
        watch_on = 1'b0;
      end
    end
  endtask

  // RESULTS

  task automatic check_result;
    reg [15:0]  expected_dest;
    reg [255:0] expected_data;
    integer     lane;
    begin
      if (result_index >= segment_end) begin
        fail($sformatf("unexpected result for destination %0d", res_dest));
      end
      else begin
        {expected_dest, expected_data} = results[result_index];
        if (res_dest != expected_dest) begin
          fail($sformatf("result %0d: destination %0d, expected %0d", result_index, res_dest, expected_dest));
        end
        else if (res_data != expected_data) begin
          for (lane = 0; lane < 32; lane = lane + 1) begin
            if (res_data[8*lane +: 8] != expected_data[8*lane +: 8])
              $display("  destination %0d output %0d: %0d, expected %0d", res_dest, lane,
                       $signed(res_data[8*lane +: 8]), $signed(expected_data[8*lane +: 8]));
          end
          fail($sformatf("result %0d: data of destination %0d differ", result_index, res_dest));
        end
        if (result_index == dest_first && dest_count > 0) dest_first_cycle = cycle;
        if (result_index == dest_first + dest_count - 1 && dest_count > 0) dest_last_cycle = cycle;
        result_index = result_index + 1;
        slot_users[res_dest[6:0]] = slot_users[res_dest[6:0]] - 1;
        if (slot_users[res_dest[6:0]] == 0) busy_slots = busy_slots - 1;
      end
    end
  endtask

  // RESET DRIVER
  // Each input falls and rises a quarter or three quarters of a period after a rising edge of
  // clk, where the latency of ing_active is exact. A skewed fall comes at a random phase.

  always @(posedge clk) release_edges = release_edges + 1;

  // Timed work stays in this process, so that step needs no coroutine.
  initial begin
    wait (running);
    fork
      if (power_up_plan[64]) release_at(0, power_up_plan[31:16]);
      if (power_up_plan[65]) release_at(1, power_up_plan[63:48]);
    join
    forever begin
      wait (pulse_wanted || test_mode_wanted);
      if (test_mode_wanted) begin
        test_mode_wanted = 1'b0;
        test_mode_reset();
      end
      else begin
        pulse_wanted = 1'b0;
        @(posedge clk);
        fork
          if (reset_plan[64]) pulse_input(0, reset_plan[15:0], reset_plan[31:16], reset_skewed);
          if (reset_plan[65]) pulse_input(1, reset_plan[47:32], reset_plan[63:48], reset_skewed);
        join
      end
    end
  end

  // Half steps count from the rising edge where the sequence starts.
  task automatic release_at(input integer which, input integer half_steps);
    begin
      repeat (half_steps / 2) @(posedge clk);
      #(period_ns / 4.0 + (half_steps % 2) * period_ns / 2.0);
      release_input(which);
    end
  endtask

  task automatic pulse_input(input integer which, input integer fall, input integer rise, input reg skewed);
    real phase;
    begin
      random_state = next_random(random_state);
      if (skewed) phase = period_ns / 4.0 + (random_state % 1000) * period_ns / 2000.0;
      else phase = period_ns / 4.0 + (fall % 2) * period_ns / 2.0;
      repeat (fall / 2) @(posedge clk);
      #(phase);
      assert_input(which);
      release_at(which, rise - 2 * (fall / 2));
    end
  endtask

  task automatic release_input(input integer which);
    begin
      if (which == 0) rst_n = 1'b1;
      else gather_rst_n = 1'b1;
      if (rst_n && gather_rst_n) release_edges = 0;
    end
  endtask

  task automatic assert_input(input integer which);
    begin
      if (which == 0) begin
        rst_n = 1'b0;
      end
      else begin
        gather_rst_n = 1'b0;
        if (!reset_plan[66]) ing_valid = 1'b0;
      end
      reset_sources[which] = 1'b1;
      resetting = 1'b1;
      reset_pending = 1'b0;
      #(0.01);
      if (ing_active || ing_credit || ing_error || res_valid) begin
        timed_fault = 1'b1;
        timed_message = $sformatf("%s fell but ing_active %b ing_credit %b ing_error %b res_valid %b",
                                  which == 0 ? "rst_n" : "gather_rst_n", ing_active, ing_credit, ing_error, res_valid);
      end
    end
  endtask

  // The cluster runs on scan_clk alone, with clk stopped high so that a clock mux that still
  // passed clk would stop the cluster. Only the reset is checked, because test_mode forces the
  // clock gates open and the datapath is not defined then.
  task automatic test_mode_reset;
    integer edges;
    begin
      ing_valid = 1'b0;
      res_ready = 1'b0;
      @(posedge clk);
      clk_running = 1'b0;
      #(period_ns / 4.0);
      assert_input(0);
      @(posedge scan_clk);
      scan_clk_running = 1'b0;
      #(2.0);
      test_mode = 1'b1;
      #(12.0);
      scan_clk_running = 1'b1;

      repeat (RESET_CYCLES) @(posedge scan_clk);
      #(2.5);
      release_input(0);
      for (edges = 1; edges <= ACTIVE_EDGE + 3; edges = edges + 1) begin
        @(posedge scan_clk);
        #(2.5);
        if (ing_active != (edges >= ACTIVE_EDGE)) begin
          timed_fault = 1'b1;
          timed_message = $sformatf("test_mode: ing_active %b after scan_clk edge %0d since rst_n rose, expected to rise at edge %0d", ing_active, edges, ACTIVE_EDGE);
        end
        if (ing_credit || ing_error || res_valid) begin
          timed_fault = 1'b1;
          timed_message = "test_mode: ing_credit, ing_error or res_valid high after reset";
        end
      end
      test_mode_resets = test_mode_resets + 1;

      // back to clk under reset
      assert_input(0);
      @(posedge scan_clk);
      scan_clk_running = 1'b0;
      #(2.0);
      test_mode = 1'b0;
      #(12.0);
      clk_running = 1'b1;
      scan_clk_running = 1'b1;
      release_at(0, 2 * RESET_CYCLES);
    end
  endtask

  task automatic abandon_segment;
    begin
      credits = 0;
      idle_started = 1'b0;
      idle_left = 0;
      settle_left = 0;
      while (operations[pointer][319:312] != OP_SEGMENT && operations[pointer][319:312] != OP_END)
        pointer = pointer + 1;
    end
  endtask

  task automatic clear_slots;
    integer slot;
    begin
      for (slot = 0; slot < 128; slot = slot + 1) slot_users[slot] = 0;
      busy_slots = 0;
    end
  endtask

  // OPERATIONS

  task automatic run_operations;
    begin
      done = 1'b0;
      while (!done) begin
        operation = operations[pointer];
        code = operation[319:312];
        argument = operation[311:280];
        case (code)
          OP_WATCHDOG: begin
            watchdog_limit = argument;
            pointer = pointer + 1;
          end

          OP_SEGMENT: begin
            if (reset_armed || reset_pending || resetting) begin
              done = 1'b1;
            end
            else begin
              segment_first = argument[15:0];
              segment_end = argument[15:0] + argument[31:16];
              result_index = segment_first;
              clear_slots();
              pointer = pointer + 1;
            end
          end

          OP_READY: begin
            if (argument[30:8] == 0) begin
              ready_percent = argument[7:0];
              override_left = 0;
            end
            else begin
              override_percent = argument[7:0];
              override_left = argument[30:8];
              override_expect_blocked = argument[31];
            end
            pointer = pointer + 1;
          end

          OP_INGRESS: begin
            ingress_total = argument;
            ingress_count = 0;
            pointer = pointer + 1;
          end

          OP_DEST_WINDOW: begin
            dest_first = argument[15:0];
            dest_count = argument[31:16];
            pointer = pointer + 1;
          end

          OP_WATCH: begin
            if (watch_on || argument == 0 || argument > MAX_WATCH) begin
              fail($sformatf("operation %0d: watch of %0d credits while another is armed or above %0d", pointer, argument, MAX_WATCH));
              finish_run();
            end
            for (watch_index = 0; watch_index < argument; watch_index = watch_index + 1) begin
              if (operations[pointer + 1 + watch_index][319:312] != OP_EXPECT) begin
                fail($sformatf("operation %0d: watch without its expectations", pointer));
                finish_run();
              end
              watch_expect[watch_index] = operations[pointer + 1 + watch_index][311:280];
            end
            watch_on = 1'b1;
            watch_count = argument;
            watch_seen = 0;
            pointer = pointer + 1 + watch_count;
          end

          OP_BLOCK_BEGIN: begin
            block_on = 1'b1;
            block_run = 0;
            block_max = 0;
            pointer = pointer + 1;
          end

          OP_BLOCK_END: begin
            if (block_max < argument) fail($sformatf("the sender waited at most %0d cycles for a credit, expected at least %0d", block_max, argument));
            block_on = 1'b0;
            pointer = pointer + 1;
          end

          OP_RESET: begin
            reset_armed = 1'b1;
            reset_countdown = argument[15:0];
            reset_plan = operation[66:0];
            reset_skewed = argument[31];
            pointer = pointer + 1;
          end

          OP_TEST_MODE: begin
            pointer = pointer + 1;
            test_mode_wanted = 1'b1;
            done = 1'b1;
          end

          OP_IDLE: begin
            if (!idle_started) begin
              idle_started = 1'b1;
              idle_left = argument;
            end
            if (idle_left > 0) begin
              idle_left = idle_left - 1;
              done = 1'b1;
            end
            else begin
              idle_started = 1'b0;
              pointer = pointer + 1;
            end
          end

          OP_DRAIN, OP_END: begin
            if (result_index == (code == OP_END ? segment_end : argument[31:8]) && credits == CREDITS && !reset_armed && !reset_pending) begin
              if (settle_left == 0) settle_left = code == OP_END ? QUIET_CYCLES : SETTLE_CYCLES;
              settle_left = settle_left - 1;
              if (settle_left == 0) begin
                if (ing_error != argument[0] && code == OP_DRAIN)
                  fail($sformatf("ing_error %0d after the drain, expected %0d", ing_error, argument[0]));
                if (code == OP_END) finish_run();
                pointer = pointer + 1;
              end
            end
            else begin
              settle_left = 0;
            end
            done = 1'b1;
          end

          OP_PACKET: begin
            if (credits > 0) begin
              ing_valid = 1'b1;
              ing_kind = operation[277:276];
              ing_dest = operation[275:260];
              ing_type = operation[259:256];
              ing_data = operation[255:0];
              credits = credits - 1;
              accepted = accepted + 1;
              sent = 1'b1;
              if (argument[0]) error_allowed = 1'b1;
              if (argument[1]) begin
                if (slot_users[operation[266:260]] == 0) busy_slots = busy_slots + 1;
                slot_users[operation[266:260]] = slot_users[operation[266:260]] + 1;
                if (busy_slots > busy_peak) busy_peak = busy_slots;
              end
              if (ingress_total > 0 && ingress_count < ingress_total) begin
                if (ingress_count == 0) ingress_first = cycle;
                ingress_count = ingress_count + 1;
                if (ingress_count == ingress_total) begin
                  ingress_last = cycle;
                  if (ingress_last - ingress_first + 1 < 2000) fail("ingress window shorter than 2000 cycles");
                end
              end
              pointer = pointer + 1;
            end
            else begin
              blocked = 1'b1;
            end
            done = 1'b1;
          end

          default: begin
            fail($sformatf("operation %0d has unknown code %0d", pointer, code));
            finish_run();
          end
        endcase
      end
    end
  endtask

endmodule
