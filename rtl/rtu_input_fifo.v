// Slice input FIFO with a registered head and credit return.
module rtu_input_fifo #(
  parameter [3:0] DEPTH = 4'd8
) (
  input              clk,
  input              reset_n,
  input              test_mode,

  input              dist_valid,
  input      [1:0]   dist_kind,
  input              dist_slot,
  input      [6:0]   dist_entry,
  input      [255:0] dist_data,
  output reg         dist_credit,

  output reg         head_valid,
  output reg [1:0]   head_kind,
  output reg [6:0]   head_entry,
  output reg [255:0] head_data,
  output     [1:0]   next_kind,
  output             next_slot,
  output     [6:0]   next_entry,
  output             next_valid,
  input              head_pop
);

  localparam STORE_DEPTH = DEPTH - 1;
  localparam WIDTH = 266;

  integer index;

  // PORT REGISTERS
  reg              port_valid;
  reg [WIDTH-1:0]  port_packet;

  always @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= dist_valid;
    end
  end

  always @(posedge clk) begin
    port_packet <= {dist_kind, dist_slot, dist_entry, dist_data};
  end

  // STORAGE
  // The head register is one of the DEPTH places, so the array holds one fewer. Pointers are
  // one-hot and the fill level is a thermometer code, so the head mux selects come from flops.
  wire [WIDTH*STORE_DEPTH-1:0] store;
  reg  [STORE_DEPTH-1:0]       write_place;
  reg  [STORE_DEPTH-1:0]       read_place;
  reg  [STORE_DEPTH-1:0]       store_fill;
  reg  [STORE_DEPTH-1:0]       head_select;
  reg                          port_select;

  wire head_free = !head_valid || head_pop;
  wire head_from_store = head_free && store_fill[0];
  wire head_from_port = head_free && !store_fill[0] && port_valid;
  wire store_write = port_valid && !head_from_port;

  wire [STORE_DEPTH-1:0] read_place_next = head_from_store ? {read_place[STORE_DEPTH-2:0], read_place[STORE_DEPTH-1]} : read_place;
  reg  [STORE_DEPTH-1:0] store_fill_next;

  always @(*) begin
    store_fill_next = store_fill;
    if (store_write && !head_from_store) begin
      store_fill_next = {store_fill[STORE_DEPTH-2:0], 1'b1};
    end
    else if (!store_write && head_from_store) begin
      store_fill_next = {1'b0, store_fill[STORE_DEPTH-1:1]};
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      write_place <= {{(STORE_DEPTH-1){1'b0}}, 1'b1};
      read_place <= {{(STORE_DEPTH-1){1'b0}}, 1'b1};
      store_fill <= {STORE_DEPTH{1'b0}};
      head_select <= {STORE_DEPTH{1'b0}};
      port_select <= 1'b1;
    end
    else begin
      if (store_write) begin
        write_place <= {write_place[STORE_DEPTH-2:0], write_place[STORE_DEPTH-1]};
      end
      read_place <= read_place_next;
      store_fill <= store_fill_next;
      head_select <= read_place_next & {STORE_DEPTH{store_fill_next[0]}};
      port_select <= !store_fill_next[0];
    end
  end

  // A place takes every packet that arrives while it is the write place, even one that goes
  // straight to the head, so that its clock gate is enabled from flops and not from the input
  // stall, which the ECO lengthens. Only store_write moves the pointer, so such a copy stays
  // in a free place and is never read.
  genvar place;
  generate
    for (place = 0; place < STORE_DEPTH; place = place + 1) begin : g_place
      wire             place_clk;
      reg  [WIDTH-1:0] packet;

      rtu_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (port_valid && write_place[place]),
        .test_enable (test_mode),
        .clk_out     (place_clk)
      );

      always @(posedge place_clk) begin
        packet <= port_packet;
      end

      assign store[WIDTH*place+WIDTH-1:WIDTH*place] = packet;
    end
  endgenerate

  // HEAD REGISTER
  // An empty store lets the port register straight through to the head. The kind, slot and
  // entry fields are selected by the pointer and fill flops themselves, because the next
  // packet's flags are decoded from them in the same cycle and the data selects carry 256 loads.
  reg [255:0] data_next;
  reg [9:0]   store_field;

  always @(*) begin
    data_next = {256{port_select}} & port_packet[255:0];
    store_field = 10'd0;
    for (index = 0; index < STORE_DEPTH; index = index + 1) begin
      data_next = data_next | ({256{head_select[index]}} & store[WIDTH*index+:256]);
      store_field = store_field | ({10{read_place[index]}} & store[WIDTH*index+256+:10]);
    end
  end

  wire [9:0] field_next = store_fill[0] ? store_field : port_packet[265:256];

  wire head_load = head_from_store || head_from_port;

  assign next_valid = store_fill[0] || port_valid;
  assign next_kind = field_next[9:8];
  assign next_slot = field_next[7];
  assign next_entry = field_next[6:0];

  wire head_clk;

  rtu_clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .clk_out     (head_clk)
  );

  always @(posedge head_clk) begin
    {head_kind, head_entry, head_data} <= {field_next[9:8], field_next[6:0], data_next};
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end
    else if (head_free) begin
      head_valid <= head_load;
    end
  end

  // CREDIT RETURN
  always @(posedge clk) begin
    if (!reset_n) begin
      dist_credit <= 1'b0;
    end
    else begin
      dist_credit <= head_valid && head_pop;
    end
  end

endmodule
