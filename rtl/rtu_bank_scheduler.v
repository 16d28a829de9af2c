// Bank scheduler for merge read-modify-writes, close markers and transform reads.
module rtu_bank_scheduler (
  input             clk,
  input             reset_n,

  input      [1:0]  capture_load,
  input      [6:0]  run_entry0,
  input      [6:0]  run_entry1,
  input             close_accept,
  input      [6:0]  close_entry,
  output reg [1:0]  capture_free,
  output reg        close_room,

  output            issue_load,
  output            issue_select,
  output            run_read_load,
  output            run_data_load,
  output            sum_load,

  output reg [3:0]  bank_chip_enable,
  output reg [3:0]  bank_write_enable,
  output reg [23:0] bank_address,
  output reg [3:0]  read_select,
  output            read_load,
  output            write_load,

  input             load_ready,
  output reg        load_valid,
  output reg        load_type
);

  localparam TRANSFORM_DEPTH = 4;
  localparam MARKER_DEPTH = 2;

  integer index;

  // PIPELINE STAGES
  // A tag is {destination slot, type slot}. Its low two bits are the bank and the rest the row.
  reg       issue_merge;
  reg       issue_transform;
  reg       issue_marker;
  reg [7:0] issue_tag;
  reg       read_merge;
  reg       read_transform;
  reg       read_marker;
  reg [7:0] read_tag;
  reg       data_merge;
  reg       data_marker;
  reg [7:0] data_tag;
  reg       sum_merge;
  reg       sum_marker;
  reg [7:0] sum_tag;
  reg       write_merge;
  reg       write_marker;
  reg [7:0] write_tag;

  // CAPTURED RUNS
  reg [1:0] capture_pending;
  reg [1:0] merge_ready;     // merge of that capture register issues this cycle unless the other goes first
  reg [6:0] capture_entry0;
  reg [6:0] capture_entry1;

  // CLOSE MARKERS
  reg [6:0] marker_entry [0:MARKER_DEPTH-1];
  reg       marker_write_pointer;
  reg       marker_read_pointer;
  reg [1:0] marker_count;

  // TRANSFORM QUEUE
  reg [6:0] transform_entry [0:TRANSFORM_DEPTH-1];
  reg [1:0] transform_write_pointer;
  reg [1:0] transform_read_pointer;
  reg [2:0] transform_count;
  reg [2:0] transform_reserved;
  reg       load_second;
  reg [1:0] load_holdoff;

  wire [6:0] marker_head = marker_entry[marker_read_pointer];
  wire [6:0] transform_head = transform_entry[transform_read_pointer];

  // ISSUE ARBITRATION
  // A bank written at the next edge takes no read then. Merges go first, then markers once no
  // captured run is waiting, so a marker always follows the merges of its own destination.
  // The merges' bank check was made a cycle ahead (merge_ready), so their picks come from flops.
  wire [1:0] write_bank = sum_tag[1:0];
  wire [1:0] load_bank = {transform_head[0], load_second};

  wire marker_ready = marker_count != 2'd0 && capture_pending == 2'b00;
  wire load_wanted = transform_count != 3'd0 && (load_second || (load_ready && load_holdoff == 2'd0));
  wire load_clear = load_wanted && !(sum_merge && write_bank == load_bank);

  wire pick_merge0 = merge_ready[0];
  wire pick_merge1 = !merge_ready[0] && merge_ready[1];
  wire pick_marker = marker_ready;
  wire pick_load = merge_ready == 2'b00 && !marker_ready && load_clear;
  wire pick_read = pick_merge0 || pick_merge1 || pick_load;

  wire [7:0] next_tag = ({8{pick_merge0}} & {capture_entry0, 1'b0})
                      | ({8{pick_merge1}} & {capture_entry1, 1'b1})
                      | ({8{pick_marker}} & {marker_head, 1'b0})
                      | ({8{!pick_merge0 && !pick_merge1 && !pick_marker}} & {transform_head, load_second});

  // BANK CONTROL REGISTERS
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      localparam [1:0] BANK = bank;
      wire write_here = sum_merge && write_bank == BANK;
      wire read_here = pick_read && next_tag[1:0] == BANK;

      always @(posedge clk) begin
        if (!reset_n) begin
          bank_chip_enable[bank] <= 1'b0;
          bank_write_enable[bank] <= 1'b0;
        end
        else begin
          bank_chip_enable[bank] <= write_here || read_here;
          bank_write_enable[bank] <= write_here;
        end
      end

      // The address register loads every cycle, so no enable from the arbitration sits in
      // front of it. An idle bank ignores it.
      always @(posedge clk) begin
        bank_address[6*bank+5:6*bank] <= write_here ? sum_tag[7:2] : next_tag[7:2];
      end
    end
  endgenerate

  // STAGE CONTROL
  always @(posedge clk) begin
    if (!reset_n) begin
      issue_merge <= 1'b0;
      issue_transform <= 1'b0;
      issue_marker <= 1'b0;
      read_merge <= 1'b0;
      read_transform <= 1'b0;
      read_marker <= 1'b0;
      data_merge <= 1'b0;
      data_marker <= 1'b0;
      load_valid <= 1'b0;
      sum_merge <= 1'b0;
      sum_marker <= 1'b0;
      write_merge <= 1'b0;
      write_marker <= 1'b0;
    end
    else begin
      issue_merge <= pick_merge0 || pick_merge1;
      issue_transform <= pick_load;
      issue_marker <= pick_marker;
      read_merge <= issue_merge;
      read_transform <= issue_transform;
      read_marker <= issue_marker;
      data_merge <= read_merge;
      data_marker <= read_marker;
      load_valid <= read_transform;
      sum_merge <= data_merge;
      sum_marker <= data_marker;
      write_merge <= sum_merge;
      write_marker <= sum_marker;
    end
  end

  // WINDOW TAGS
  always @(posedge clk) begin
    issue_tag <= next_tag;
    read_tag <= issue_tag;
    data_tag <= read_tag;
    load_type <= read_tag[0];
    sum_tag <= data_tag;
    write_tag <= sum_tag;
  end

  assign read_load = read_merge || read_transform;
  assign issue_load = pick_merge0 || pick_merge1;
  assign issue_select = pick_merge1;
  assign run_read_load = issue_merge;
  assign run_data_load = read_merge;
  assign sum_load = data_merge;
  assign write_load = sum_merge;

  // ENTRY VALID BITS
  // Looked up one cycle after issue, so a read issued right behind a write of its entry sees the write.
  reg [255:0] entry_valid;

  wire issue_read = issue_merge || issue_transform;
  wire issue_entry_valid = entry_valid[issue_tag];

  always @(posedge clk) begin
    for (index = 0; index < 4; index = index + 1) begin
      read_select[index] <= issue_read && issue_tag[1:0] == index[1:0] && issue_entry_valid;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 256'd0;
    end
    else begin
      if (write_merge) begin
        entry_valid[write_tag] <= 1'b1;
      end
      if (issue_transform) begin
        entry_valid[issue_tag] <= 1'b0;
      end
    end
  end

  // CAPTURE STATE
  // A capture register is released at the edge at which its merge issues, since the run then moves on
  // with the merge. Whether a merge can issue next cycle is worked out now, from the capture state that
  // it will then hold and from the merge that will then be in the add stage (now in the data stage).
  // capture_free, which the input stall reads, comes from the same decision.
  wire [1:0] pending_next = capture_load | (capture_pending & ~{pick_merge1, pick_merge0});
  wire       bank0_next = capture_load[0] ? run_entry0[0] : capture_entry0[0];
  wire       bank1_next = capture_load[1] ? run_entry1[0] : capture_entry1[0];
  wire       blocked0_next = data_merge && data_tag[1:0] == {bank0_next, 1'b0};
  wire       blocked1_next = data_merge && data_tag[1:0] == {bank1_next, 1'b1};
  wire [1:0] ready_next = pending_next & ~{blocked1_next, blocked0_next};
  wire [1:0] issue_next = {ready_next[1] && !ready_next[0], ready_next[0]};

  always @(posedge clk) begin
    if (!reset_n) begin
      capture_pending <= 2'b00;
      merge_ready <= 2'b00;
      capture_free <= 2'b11;
    end
    else begin
      capture_pending <= pending_next;
      merge_ready <= ready_next;
      capture_free <= ~pending_next | issue_next;
    end
  end

  always @(posedge clk) begin
    if (capture_load[0]) begin
      capture_entry0 <= run_entry0;
    end
    if (capture_load[1]) begin
      capture_entry1 <= run_entry1;
    end
  end

  // MARKER QUEUE
  reg [1:0] marker_count_next;

  always @(*) begin
    marker_count_next = marker_count;
    if (close_accept && !pick_marker) begin
      marker_count_next = marker_count + 2'd1;
    end
    else if (!close_accept && pick_marker) begin
      marker_count_next = marker_count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      marker_write_pointer <= 1'b0;
      marker_read_pointer <= 1'b0;
      marker_count <= 2'd0;
    end
    else begin
      if (close_accept) begin
        marker_write_pointer <= !marker_write_pointer;
      end
      if (pick_marker) begin
        marker_read_pointer <= !marker_read_pointer;
      end
      marker_count <= marker_count_next;
    end
  end

  always @(posedge clk) begin
    if (close_accept) begin
      marker_entry[marker_write_pointer] <= close_entry;
    end
  end

  // TRANSFORM QUEUE
  // A place is reserved when the close is accepted and returned when both reads have issued.
  // A marker enters the queue as its write stage ends, so no transform read overtakes a merge write.
  wire transform_push = write_marker;
  wire transform_pop = pick_load && load_second;

  reg [2:0] transform_reserved_next;

  always @(*) begin
    transform_reserved_next = transform_reserved;
    if (close_accept && !transform_pop) begin
      transform_reserved_next = transform_reserved + 3'd1;
    end
    else if (!close_accept && transform_pop) begin
      transform_reserved_next = transform_reserved - 3'd1;
    end
  end

  // CLOSE ROOM
  // A close needs a marker place and a transform queue place. The flag is registered to keep
  // the input stall shallow, and a queue place freed this cycle counts only from the next, so
  // the flag does not wait for the read arbitration.
  wire [2:0] transform_reserved_bound = transform_reserved + {2'd0, close_accept};

  always @(posedge clk) begin
    if (!reset_n) begin
      close_room <= 1'b1;
    end
    else begin
      close_room <= marker_count_next != MARKER_DEPTH && transform_reserved_bound != TRANSFORM_DEPTH;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      transform_write_pointer <= 2'd0;
      transform_read_pointer <= 2'd0;
      transform_count <= 3'd0;
      transform_reserved <= 3'd0;
      load_second <= 1'b0;
      load_holdoff <= 2'd0;
    end
    else begin
      if (transform_push) begin
        transform_write_pointer <= transform_write_pointer + 2'd1;
      end
      if (transform_pop) begin
        transform_read_pointer <= transform_read_pointer + 2'd1;
      end
      if (transform_push && !transform_pop) begin
        transform_count <= transform_count + 3'd1;
      end
      else if (!transform_push && transform_pop) begin
        transform_count <= transform_count - 3'd1;
      end
      transform_reserved <= transform_reserved_next;
      if (pick_load) begin
        load_second <= !load_second;
      end
      // The next destination waits until load_ready has seen this one's second load.
      if (transform_pop) begin
        load_holdoff <= 2'd3;
      end
      else if (load_holdoff != 2'd0) begin
        load_holdoff <= load_holdoff - 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (transform_push) begin
      transform_entry[transform_write_pointer] <= write_tag[7:1];
    end
  end

endmodule
