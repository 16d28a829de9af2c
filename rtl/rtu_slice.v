// One relation transform slice: aggregation, partial-sum store and the transform of two types.
module rtu_slice #(
  parameter MACS = 12
) (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,
  input          dist_valid,
  input  [1:0]   dist_kind,
  input          dist_slot,
  input  [6:0]   dist_entry,
  input  [255:0] dist_data,
  output         dist_credit,
  output         red_valid,
  output [95:0]  red_data,
  input          red_credit
);

  // The distributor's credit counter for this slice starts at this depth.
  localparam [3:0] INPUT_DEPTH = 4'd8;

  localparam KIND_WEIGHT = 2'd2;
  localparam KIND_SHIFT = 2'd3;

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // PORT REGISTERS
  reg reset_n;
  reg red_credit_port;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    red_credit_port <= reset_n && red_credit;
  end

  // INPUT FIFO
  wire         head_valid;
  wire [1:0]   head_kind;
  wire [6:0]   head_entry;
  wire [255:0] head_data;
  wire [1:0]   next_kind;
  wire         next_slot;
  wire [6:0]   next_entry;
  wire         next_valid;
  wire         head_pop;

  rtu_input_fifo #(
    .DEPTH (INPUT_DEPTH)
  ) u_input (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .dist_valid  (dist_valid),
    .dist_kind   (dist_kind),
    .dist_slot   (dist_slot),
    .dist_entry  (dist_entry),
    .dist_data   (dist_data),
    .dist_credit (dist_credit),
    .head_valid  (head_valid),
    .head_kind   (head_kind),
    .head_entry  (head_entry),
    .head_data   (head_data),
    .next_kind   (next_kind),
    .next_slot   (next_slot),
    .next_entry  (next_entry),
    .next_valid  (next_valid),
    .head_pop    (head_pop)
  );

  // AGGREGATOR
  wire [1:0]   capture_free;
  wire         close_room;
  wire [1:0]   capture_load;
  wire [6:0]   run_entry0;
  wire [6:0]   run_entry1;
  wire         close_accept;
  wire         issue_load;
  wire         issue_select;
  wire         run_read_load;
  wire         run_data_load;
  wire         sum_load;
  wire [511:0] read_data;
  wire [511:0] sum_data;

  rtu_aggregator u_aggregator (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .head_data      (head_data),
    .next_kind      (next_kind),
    .next_slot      (next_slot),
    .next_entry     (next_entry),
    .next_valid     (next_valid),
    .head_pop       (head_pop),
    .capture_free   (capture_free),
    .close_room     (close_room),
    .capture_load   (capture_load),
    .run_entry0     (run_entry0),
    .run_entry1     (run_entry1),
    .close_accept   (close_accept),
    .issue_load     (issue_load),
    .issue_select   (issue_select),
    .run_read_load  (run_read_load),
    .run_data_load  (run_data_load),
    .sum_load       (sum_load),
    .read_data      (read_data),
    .sum_data       (sum_data)
  );

  // BANK SCHEDULER
  wire [3:0]  bank_chip_enable;
  wire [3:0]  bank_write_enable;
  wire [23:0] bank_address;
  wire [3:0]  read_select;
  wire        read_load;
  wire        write_load;
  wire        load_ready;
  wire        load_valid;
  wire        load_type;

  rtu_bank_scheduler u_scheduler (
    .clk               (clk),
    .reset_n           (reset_n),
    .capture_load      (capture_load),
    .run_entry0        (run_entry0),
    .run_entry1        (run_entry1),
    .close_accept      (close_accept),
    .close_entry       (head_entry),
    .capture_free      (capture_free),
    .close_room        (close_room),
    .issue_load        (issue_load),
    .issue_select      (issue_select),
    .run_read_load     (run_read_load),
    .run_data_load     (run_data_load),
    .sum_load          (sum_load),
    .bank_chip_enable  (bank_chip_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .read_select       (read_select),
    .read_load         (read_load),
    .write_load        (write_load),
    .load_ready        (load_ready),
    .load_valid        (load_valid),
    .load_type         (load_type)
  );

  // PARTIAL-SUM STORE
  rtu_psum_store u_store (
    .clk               (clk),
    .test_mode         (test_mode),
    .bank_chip_enable  (bank_chip_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .read_select       (read_select),
    .read_load         (read_load),
    .write_load        (write_load),
    .sum_data          (sum_data),
    .read_data         (read_data)
  );

  // TRANSFORM
  // Configuration writes never wait, because the top sends them only while the transform is idle.
  wire cfg_weight_valid = head_valid && head_kind == KIND_WEIGHT;
  wire cfg_shift_valid = head_valid && head_kind == KIND_SHIFT;

  rtu_transform #(
    .MACS (MACS)
  ) u_transform (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .load_ready       (load_ready),
    .load_valid       (load_valid),
    .load_type        (load_type),
    .load_data        (read_data),
    .cfg_weight_valid (cfg_weight_valid),
    .cfg_weight_row   (head_entry[5:0]),
    .cfg_weight_data  (head_data),
    .cfg_shift_valid  (cfg_shift_valid),
    .cfg_shift_data   (head_data[7:0]),
    .red_valid        (red_valid),
    .red_data         (red_data),
    .red_credit       (red_credit_port)
  );

endmodule
