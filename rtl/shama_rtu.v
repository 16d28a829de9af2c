// Shama-RTU relation transform cluster: eight slices under the shared ingress, distributor and reducer.
module shama_rtu (
  input          clk,
  input          scan_clk,
  input          rst_n,
  input          gather_rst_n,
  input          test_mode,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out,

  input          ing_valid,
  input  [1:0]   ing_kind,
  input  [15:0]  ing_dest,
  input  [3:0]   ing_type,
  input  [255:0] ing_data,
  output         ing_credit,
  output         ing_active,
  output         ing_error,

  output         res_valid,
  input          res_ready,
  output [15:0]  res_dest,
  output [255:0] res_data
);

  // CLOCK
  wire core_clk;

  rtu_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  // RESET PIPELINE
  // A reset of the gather engine resets the cluster too, because the sender
  // restarts with eight credits and no open destination.
  // One synchronizer feeds the pipeline and the ingress outputs. The second
  // sits beside the result port and clears res_valid at once, because the
  // two port groups are at opposite ends of the south edge.
  wire cluster_rst_n;
  wire reset_sync_n;
  wire result_sync_n;
  reg  reset_stage_n;
  reg  reset_n;

  rtu_reset_join u_reset_join (
    .first_n  (rst_n),
    .second_n (gather_rst_n),
    .reset_n  (cluster_rst_n)
  );

  rtu_reset_sync u_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (cluster_rst_n),
    .reset_out_n (reset_sync_n)
  );

  rtu_reset_sync u_result_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (cluster_rst_n),
    .reset_out_n (result_sync_n)
  );

  always @(posedge core_clk) begin
    reset_stage_n <= reset_sync_n;
    reset_n <= reset_stage_n;
  end

  // INGRESS
  wire         packet_valid;
  wire [1:0]   packet_kind;
  wire [15:0]  packet_dest;
  wire [3:0]   packet_type;
  wire [255:0] packet_data;
  wire         packet_take;
  wire         packet_done;
  wire         protocol_error;

  shama_ingress u_ingress (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .reset_sync_n   (reset_sync_n),
    .test_mode      (test_mode),
    .ing_valid      (ing_valid),
    .ing_kind       (ing_kind),
    .ing_dest       (ing_dest),
    .ing_type       (ing_type),
    .ing_data       (ing_data),
    .ing_credit     (ing_credit),
    .ing_active     (ing_active),
    .ing_error      (ing_error),
    .packet_valid   (packet_valid),
    .packet_kind    (packet_kind),
    .packet_dest    (packet_dest),
    .packet_type    (packet_type),
    .packet_data    (packet_data),
    .packet_take    (packet_take),
    .packet_done    (packet_done),
    .protocol_error (protocol_error)
  );

  // CONFIGURATION
  wire [1:0]  next_kind;
  wire [3:0]  next_space;
  wire [2:0]  next_row_slice;
  wire [2:0]  next_shift_slice;
  wire [3:0]  next_type;
  wire        next_edge;
  wire        next_close;
  wire        next_config;
  wire        next_forward;
  wire        next_type_map;
  wire        next_reducer_shift;
  wire [7:0]  next_mask;
  wire [1:0]  next_forward_kind;
  wire        next_type_slot;
  wire        write_type_map;
  wire        write_reducer_shift;
  wire [63:0] write_data;
  wire [4:0]  reducer_shift;

  shama_config u_config (
    .clk                 (core_clk),
    .reset_n             (reset_n),
    .next_kind           (next_kind),
    .next_space          (next_space),
    .next_row_slice      (next_row_slice),
    .next_shift_slice    (next_shift_slice),
    .next_type           (next_type),
    .next_edge           (next_edge),
    .next_close          (next_close),
    .next_config         (next_config),
    .next_forward        (next_forward),
    .next_type_map       (next_type_map),
    .next_reducer_shift  (next_reducer_shift),
    .next_mask           (next_mask),
    .next_forward_kind   (next_forward_kind),
    .next_type_slot      (next_type_slot),
    .write_type_map      (write_type_map),
    .write_reducer_shift (write_reducer_shift),
    .write_data          (write_data),
    .reducer_shift       (reducer_shift)
  );

  // DISTRIBUTOR
  wire         drained;
  wire         free_valid;
  wire [6:0]   free_slot;
  wire         close_push;
  wire [6:0]   close_slot;
  wire [6:0]   order_slot;
  wire [8:0]   order_tag;
  wire [7:0]   credit_return;
  wire [7:0]   dispatch_valid;
  wire [1:0]   dispatch_kind;
  wire         dispatch_slot;
  wire [6:0]   dispatch_entry;
  wire [255:0] dispatch_data;

  shama_distributor u_distributor (
    .clk                 (core_clk),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .packet_valid        (packet_valid),
    .packet_kind         (packet_kind),
    .packet_dest         (packet_dest),
    .packet_type         (packet_type),
    .packet_data         (packet_data),
    .packet_take         (packet_take),
    .packet_done         (packet_done),
    .next_kind           (next_kind),
    .next_space          (next_space),
    .next_row_slice      (next_row_slice),
    .next_shift_slice    (next_shift_slice),
    .next_type           (next_type),
    .next_edge           (next_edge),
    .next_close          (next_close),
    .next_config         (next_config),
    .next_forward        (next_forward),
    .next_type_map       (next_type_map),
    .next_reducer_shift  (next_reducer_shift),
    .next_mask           (next_mask),
    .next_forward_kind   (next_forward_kind),
    .next_type_slot      (next_type_slot),
    .write_type_map      (write_type_map),
    .write_reducer_shift (write_reducer_shift),
    .write_data          (write_data),
    .protocol_error      (protocol_error),
    .drained             (drained),
    .free_event          (free_valid),
    .free_event_slot     (free_slot),
    .close_push          (close_push),
    .close_slot          (close_slot),
    .order_slot          (order_slot),
    .order_tag           (order_tag),
    .credit_return       (credit_return),
    .dispatch_valid      (dispatch_valid),
    .dispatch_kind       (dispatch_kind),
    .dispatch_slot       (dispatch_slot),
    .dispatch_entry      (dispatch_entry),
    .dispatch_data       (dispatch_data)
  );

  // REDUCER
  wire [7:0]   beat_valid;
  wire [767:0] beat_data;
  wire         credit_pulse;

  shama_reducer u_reducer (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .reset_sync_n     (result_sync_n),
    .test_mode        (test_mode),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .credit_pulse     (credit_pulse),
    .close_event      (close_push),
    .close_event_slot (close_slot),
    .order_slot       (order_slot),
    .order_tag        (order_tag),
    .drained          (drained),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .reducer_shift    (reducer_shift),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_dest         (res_dest),
    .res_data         (res_data)
  );

  // COLUMNS
  // Repeater group c serves slices 2c and 2c+1, which are neighbours in one
  // row, so a cluster scan chain stays within one group.
  wire [3:0]    column_rst_n;
  wire [7:0]    column_kind;
  wire [3:0]    column_slot;
  wire [27:0]   column_entry;
  wire [1023:0] column_data;
  wire [3:0]    column_credit;
  wire [7:0]    dist_valid;
  wire [7:0]    dist_credit;
  wire [7:0]    red_valid;
  wire [767:0]  red_data;

  shama_column u_column0 (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .reset_stage_n  (reset_stage_n),
    .test_mode      (test_mode),
    .dispatch_valid (dispatch_valid[1:0]),
    .dispatch_kind  (dispatch_kind),
    .dispatch_slot  (dispatch_slot),
    .dispatch_entry (dispatch_entry),
    .dispatch_data  (dispatch_data),
    .credit_pulse   (credit_pulse),
    .credit_return  (credit_return[1:0]),
    .beat_valid     (beat_valid[1:0]),
    .beat_data      (beat_data[191:0]),
    .slice_rst_n    (column_rst_n[0]),
    .dist_valid     (dist_valid[1:0]),
    .dist_kind      (column_kind[1:0]),
    .dist_slot      (column_slot[0]),
    .dist_entry     (column_entry[6:0]),
    .dist_data      (column_data[255:0]),
    .dist_credit    (dist_credit[1:0]),
    .red_valid      (red_valid[1:0]),
    .red_data       (red_data[191:0]),
    .red_credit     (column_credit[0])
  );

  shama_column u_column1 (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .reset_stage_n  (reset_stage_n),
    .test_mode      (test_mode),
    .dispatch_valid (dispatch_valid[3:2]),
    .dispatch_kind  (dispatch_kind),
    .dispatch_slot  (dispatch_slot),
    .dispatch_entry (dispatch_entry),
    .dispatch_data  (dispatch_data),
    .credit_pulse   (credit_pulse),
    .credit_return  (credit_return[3:2]),
    .beat_valid     (beat_valid[3:2]),
    .beat_data      (beat_data[383:192]),
    .slice_rst_n    (column_rst_n[1]),
    .dist_valid     (dist_valid[3:2]),
    .dist_kind      (column_kind[3:2]),
    .dist_slot      (column_slot[1]),
    .dist_entry     (column_entry[13:7]),
    .dist_data      (column_data[511:256]),
    .dist_credit    (dist_credit[3:2]),
    .red_valid      (red_valid[3:2]),
    .red_data       (red_data[383:192]),
    .red_credit     (column_credit[1])
  );

  shama_column u_column2 (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .reset_stage_n  (reset_stage_n),
    .test_mode      (test_mode),
    .dispatch_valid (dispatch_valid[5:4]),
    .dispatch_kind  (dispatch_kind),
    .dispatch_slot  (dispatch_slot),
    .dispatch_entry (dispatch_entry),
    .dispatch_data  (dispatch_data),
    .credit_pulse   (credit_pulse),
    .credit_return  (credit_return[5:4]),
    .beat_valid     (beat_valid[5:4]),
    .beat_data      (beat_data[575:384]),
    .slice_rst_n    (column_rst_n[2]),
    .dist_valid     (dist_valid[5:4]),
    .dist_kind      (column_kind[5:4]),
    .dist_slot      (column_slot[2]),
    .dist_entry     (column_entry[20:14]),
    .dist_data      (column_data[767:512]),
    .dist_credit    (dist_credit[5:4]),
    .red_valid      (red_valid[5:4]),
    .red_data       (red_data[575:384]),
    .red_credit     (column_credit[2])
  );

  shama_column u_column3 (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .reset_stage_n  (reset_stage_n),
    .test_mode      (test_mode),
    .dispatch_valid (dispatch_valid[7:6]),
    .dispatch_kind  (dispatch_kind),
    .dispatch_slot  (dispatch_slot),
    .dispatch_entry (dispatch_entry),
    .dispatch_data  (dispatch_data),
    .credit_pulse   (credit_pulse),
    .credit_return  (credit_return[7:6]),
    .beat_valid     (beat_valid[7:6]),
    .beat_data      (beat_data[767:576]),
    .slice_rst_n    (column_rst_n[3]),
    .dist_valid     (dist_valid[7:6]),
    .dist_kind      (column_kind[7:6]),
    .dist_slot      (column_slot[3]),
    .dist_entry     (column_entry[27:21]),
    .dist_data      (column_data[1023:768]),
    .dist_credit    (dist_credit[7:6]),
    .red_valid      (red_valid[7:6]),
    .red_data       (red_data[767:576]),
    .red_credit     (column_credit[3])
  );

  // SLICES
  // Each cluster chain k runs through the eight chains of slice 2k and then
  // those of slice 2k+1. The top's own segment goes in ahead of them when
  // scan is inserted.
  wire [63:0] slice_scan_out;

  rtu_slice u_slice0 (
    .clk         (core_clk),
    .rst_n       (column_rst_n[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[6:0], scan_in[0]}),
    .scan_out    (slice_scan_out[7:0]),
    .dist_valid  (dist_valid[0]),
    .dist_kind   (column_kind[1:0]),
    .dist_slot   (column_slot[0]),
    .dist_entry  (column_entry[6:0]),
    .dist_data   (column_data[255:0]),
    .dist_credit (dist_credit[0]),
    .red_valid   (red_valid[0]),
    .red_data    (red_data[95:0]),
    .red_credit  (column_credit[0])
  );

  rtu_slice u_slice1 (
    .clk         (core_clk),
    .rst_n       (column_rst_n[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_out[14:7]),
    .scan_out    (slice_scan_out[15:8]),
    .dist_valid  (dist_valid[1]),
    .dist_kind   (column_kind[1:0]),
    .dist_slot   (column_slot[0]),
    .dist_entry  (column_entry[6:0]),
    .dist_data   (column_data[255:0]),
    .dist_credit (dist_credit[1]),
    .red_valid   (red_valid[1]),
    .red_data    (red_data[191:96]),
    .red_credit  (column_credit[0])
  );

  rtu_slice u_slice2 (
    .clk         (core_clk),
    .rst_n       (column_rst_n[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[22:16], scan_in[1]}),
    .scan_out    (slice_scan_out[23:16]),
    .dist_valid  (dist_valid[2]),
    .dist_kind   (column_kind[3:2]),
    .dist_slot   (column_slot[1]),
    .dist_entry  (column_entry[13:7]),
    .dist_data   (column_data[511:256]),
    .dist_credit (dist_credit[2]),
    .red_valid   (red_valid[2]),
    .red_data    (red_data[287:192]),
    .red_credit  (column_credit[1])
  );

  rtu_slice u_slice3 (
    .clk         (core_clk),
    .rst_n       (column_rst_n[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_out[30:23]),
    .scan_out    (slice_scan_out[31:24]),
    .dist_valid  (dist_valid[3]),
    .dist_kind   (column_kind[3:2]),
    .dist_slot   (column_slot[1]),
    .dist_entry  (column_entry[13:7]),
    .dist_data   (column_data[511:256]),
    .dist_credit (dist_credit[3]),
    .red_valid   (red_valid[3]),
    .red_data    (red_data[383:288]),
    .red_credit  (column_credit[1])
  );

  rtu_slice u_slice4 (
    .clk         (core_clk),
    .rst_n       (column_rst_n[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[38:32], scan_in[2]}),
    .scan_out    (slice_scan_out[39:32]),
    .dist_valid  (dist_valid[4]),
    .dist_kind   (column_kind[5:4]),
    .dist_slot   (column_slot[2]),
    .dist_entry  (column_entry[20:14]),
    .dist_data   (column_data[767:512]),
    .dist_credit (dist_credit[4]),
    .red_valid   (red_valid[4]),
    .red_data    (red_data[479:384]),
    .red_credit  (column_credit[2])
  );

  rtu_slice u_slice5 (
    .clk         (core_clk),
    .rst_n       (column_rst_n[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_out[46:39]),
    .scan_out    (slice_scan_out[47:40]),
    .dist_valid  (dist_valid[5]),
    .dist_kind   (column_kind[5:4]),
    .dist_slot   (column_slot[2]),
    .dist_entry  (column_entry[20:14]),
    .dist_data   (column_data[767:512]),
    .dist_credit (dist_credit[5]),
    .red_valid   (red_valid[5]),
    .red_data    (red_data[575:480]),
    .red_credit  (column_credit[2])
  );

  rtu_slice u_slice6 (
    .clk         (core_clk),
    .rst_n       (column_rst_n[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[54:48], scan_in[3]}),
    .scan_out    (slice_scan_out[55:48]),
    .dist_valid  (dist_valid[6]),
    .dist_kind   (column_kind[7:6]),
    .dist_slot   (column_slot[3]),
    .dist_entry  (column_entry[27:21]),
    .dist_data   (column_data[1023:768]),
    .dist_credit (dist_credit[6]),
    .red_valid   (red_valid[6]),
    .red_data    (red_data[671:576]),
    .red_credit  (column_credit[3])
  );

  rtu_slice u_slice7 (
    .clk         (core_clk),
    .rst_n       (column_rst_n[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_out[62:55]),
    .scan_out    (slice_scan_out[63:56]),
    .dist_valid  (dist_valid[7]),
    .dist_kind   (column_kind[7:6]),
    .dist_slot   (column_slot[3]),
    .dist_entry  (column_entry[27:21]),
    .dist_data   (column_data[1023:768]),
    .dist_credit (dist_credit[7]),
    .red_valid   (red_valid[7]),
    .red_data    (red_data[767:672]),
    .red_credit  (column_credit[3])
  );

  assign scan_out = {slice_scan_out[63], slice_scan_out[47], slice_scan_out[31], slice_scan_out[15]};

endmodule
