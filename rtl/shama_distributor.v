// Slot table, packet decision, slice credits and dispatch register of the distributor.
module shama_distributor (
  input              clk,
  input              reset_n,
  input              test_mode,

  // FIFO head
  input              packet_valid,
  input      [1:0]   packet_kind,
  input      [15:0]  packet_dest,
  input      [3:0]   packet_type,
  input      [255:0] packet_data,
  output             packet_take,
  output             packet_done,

  // next packet and its decoding by the configuration unit
  output reg [1:0]   next_kind,
  output     [3:0]   next_space,
  output     [2:0]   next_row_slice,
  output     [2:0]   next_shift_slice,
  output reg [3:0]   next_type,
  input              next_edge,
  input              next_close,
  input              next_config,
  input              next_forward,
  input              next_type_map,
  input              next_reducer_shift,
  input      [7:0]   next_mask,
  input      [1:0]   next_forward_kind,
  input              next_type_slot,

  // configuration and error
  output             write_type_map,
  output             write_reducer_shift,
  output     [63:0]  write_data,
  output             protocol_error,

  // result side
  input              drained,            // no closed destination is still to leave
  input              free_event,
  input      [6:0]   free_event_slot,
  output             close_push,
  output     [6:0]   close_slot,
  input      [6:0]   order_slot,
  output reg [8:0]   order_tag,

  // slices
  input      [7:0]   credit_return,
  output reg [7:0]   dispatch_valid,
  output reg [1:0]   dispatch_kind,
  output reg         dispatch_slot,
  output reg [6:0]   dispatch_entry,
  output reg [255:0] dispatch_data
);

  localparam SLOTS = 128;
  localparam SLICE_FIFO_DEPTH = 4'd8;

  // RETURN REGISTERS
  // Freed slots and the drain state come from the far end of the strip, so
  // they are registered here before any logic. The drain flag also drops for
  // this cycle's own close, which the reducer cannot yet show.
  reg       drained_here;
  reg       free_valid;
  reg [6:0] free_slot;
  wire      close_write;

  always @(posedge clk) begin
    if (!reset_n) begin
      drained_here <= 1'b0;
      free_valid <= 1'b0;
    end
    else begin
      drained_here <= drained & ~close_write;
      free_valid <= free_event;
    end
  end

  always @(posedge clk) begin
    free_slot <= free_event_slot;
  end

  // SLOT TABLE
  wire [SLOTS-1:0]   slot_open;
  wire [SLOTS-1:0]   slot_closed;
  wire [SLOTS*9-1:0] slot_tag;

  // CHECK REGISTER
  // The packet under decision, with its slot state looked up on the way in.
  // It returns its credit to the link when it leaves.
  reg         check_valid;
  reg         check_edge;
  reg         check_close;
  reg         check_config;
  reg         check_forward;
  reg         check_type_map;
  reg         check_reducer_shift;
  reg [7:0]   check_mask;
  reg [1:0]   check_forward_kind;
  reg         check_type_slot;
  reg [15:0]  check_dest;
  reg [255:0] check_data;
  reg         check_open;
  reg         check_closed;
  reg         check_match;

  wire [6:0] check_slot = check_dest[6:0];
  wire [8:0] check_tag = check_dest[15:7];

  // DECISION
  wire [7:0] credit_available;

  // A close that finds its slot free opens and closes it at once, so that a
  // destination with no edges still gets its result of zeros.
  wire slot_packet = check_edge | check_close;
  wire slot_owned = check_open & check_match;
  wire slot_free = ~check_open;
  wire slot_wait = slot_packet & check_closed;
  wire drain_wait = check_config & ~drained_here;
  wire send = (slot_packet & (slot_free | slot_owned)) | check_forward;
  wire credit_ok = &(credit_available | ~check_mask);
  wire go = check_valid & ~slot_wait & ~drain_wait & (credit_ok | ~send);
  wire dropped = ~send & ~check_type_map & ~check_reducer_shift;

  wire opens = check_edge & slot_free & ~check_closed;
  wire closes = check_close & (slot_free | slot_owned) & ~check_closed;
  assign close_write = go & closes;

  assign protocol_error = go & dropped;
  assign write_type_map = go & check_type_map;
  assign write_reducer_shift = go & check_reducer_shift;
  assign write_data = check_data[63:0];
  assign packet_done = go;
  assign close_push = close_write;
  assign close_slot = check_slot;

  // NEXT REGISTER
  // The packet behind the check register, with its slot decoded to one-hot
  // so that the slot lookup starts from a register. The next and check
  // registers are the seventh and eighth places of the ingress FIFO.
  reg             next_valid;
  reg [15:0]      next_dest;
  reg [255:0]     next_data;
  reg [SLOTS-1:0] next_select;

  // A configuration write leaves a gap behind it, so that the next packet
  // looks up the type map after the write has landed.
  wire next_move = next_valid & (~check_valid | (go & ~check_config));

  assign packet_take = packet_valid & (~next_valid | next_move);

  always @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
    end
    else if (~next_valid | next_move) begin
      next_valid <= packet_valid;
    end
  end

  wire next_clk;

  rtu_clock_gate u_next_gate (
    .clk_in      (clk),
    .enable      (packet_take),
    .test_enable (test_mode),
    .clk_out     (next_clk)
  );

  always @(posedge next_clk) begin
    next_kind <= packet_kind;
    next_dest <= packet_dest;
    next_type <= packet_type;
    next_data <= packet_data;
    next_select <= {{(SLOTS-1){1'b0}}, 1'b1} << packet_dest[6:0];
  end

  assign next_space = next_dest[15:12];
  assign next_row_slice = next_dest[8:6];
  assign next_shift_slice = next_dest[2:0];

  // LOOKUP OF THE NEXT PACKET
  // The check register's own table write lands on the same edge, so a packet
  // for the same slot takes the new state from it.
  wire [6:0] next_slot = next_dest[6:0];
  wire [8:0] next_tag = next_dest[15:7];
  wire       same_slot = check_valid & (check_slot == next_slot);
  wire       next_freed = free_valid & (free_slot == next_slot);
  wire       table_open = |(slot_open & next_select);
  wire       table_closed = |(slot_closed & next_select);
  reg  [8:0] table_tag;

  integer slot_index;

  always @(*) begin
    table_tag = 9'd0;
    for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
      table_tag = table_tag | ({9{next_select[slot_index]}} & slot_tag[slot_index*9 +: 9]);
    end
  end

  wire lookup_open = (same_slot & opens) | (~(same_slot & closes) & table_open);
  wire lookup_closed = (same_slot & closes) | (table_closed & ~next_freed);
  wire lookup_match = (same_slot & opens) ? (check_tag == next_tag) : (table_tag == next_tag);

  wire check_freed = free_valid & (free_slot == check_slot);

  always @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
      check_closed <= 1'b0;
    end
    else begin
      if (next_move) begin
        check_valid <= 1'b1;
        check_closed <= lookup_closed;
      end
      else begin
        if (go) begin
          check_valid <= 1'b0;
        end
        if (check_freed) begin
          check_closed <= 1'b0;
        end
      end
    end
  end

  wire check_clk;

  rtu_clock_gate u_check_gate (
    .clk_in      (clk),
    .enable      (next_move),
    .test_enable (test_mode),
    .clk_out     (check_clk)
  );

  always @(posedge check_clk) begin
    check_edge <= next_edge;
    check_close <= next_close;
    check_config <= next_config;
    check_forward <= next_forward;
    check_type_map <= next_type_map;
    check_reducer_shift <= next_reducer_shift;
    check_mask <= next_mask;
    check_forward_kind <= next_forward_kind;
    check_type_slot <= next_type_slot;
    check_dest <= next_dest;
    check_data <= next_data;
    check_open <= lookup_open;
    check_match <= lookup_match;
  end

  // SLOT STATE
  // A slot is written by its own open or close and cleared when its result
  // is taken. The tag is rewritten by every one of these, which is harmless:
  // a close writes the same tag, and a free slot's tag is never read.
  // The write does not wait for the slice credits. A packet held for credits
  // keeps writing the same state until it goes, and nothing reads that slot
  // meanwhile: the next packet's lookup is used only once this one goes, and
  // an open slot has no result to free.
  wire slot_write = check_valid & (opens | closes);

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      wire      write_hit = slot_write && check_slot == slot;
      wire      free_hit = free_valid && free_slot == slot;
      wire      entry_clk;
      reg [8:0] tag;
      reg       open;
      reg       closed;

      rtu_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (write_hit | free_hit | ~reset_n),
        .test_enable (test_mode),
        .clk_out     (entry_clk)
      );

      always @(posedge entry_clk) begin
        tag <= check_tag;
        open <= write_hit & check_edge;
        closed <= write_hit & check_close;
      end

      assign slot_tag[slot*9 +: 9] = tag;
      assign slot_open[slot] = open;
      assign slot_closed[slot] = closed;
    end
  endgenerate

  reg [6:0] order_slot_here;

  always @(posedge clk) begin
    order_slot_here <= order_slot;
    order_tag <= slot_tag[order_slot_here*9 +: 9];
  end

  // SLICE CREDITS
  // The returned credit comes from the column registers across the strip
  // and is not registered again, which would lengthen the credit loop past
  // the slice FIFO's eight places. It selects between two counts made ready
  // from this cycle's dispatch.
  wire [7:0] dispatch_next = {8{go & send}} & check_mask;

  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_credit
      reg  [3:0] count;
      wire [3:0] kept = dispatch_next[slice] ? count - 4'd1 : count;
      wire [3:0] returned = dispatch_next[slice] ? count : count + 4'd1;

      always @(posedge clk) begin
        if (!reset_n) begin
          count <= SLICE_FIFO_DEPTH;
        end
        else begin
          count <= credit_return[slice] ? returned : kept;
        end
      end

      assign credit_available[slice] = (count != 4'd0);
    end
  endgenerate

  // DISPATCH REGISTER
  always @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid <= 8'd0;
    end
    else begin
      dispatch_valid <= dispatch_next;
    end
  end

  always @(posedge clk) begin
    dispatch_kind <= check_forward_kind;
    dispatch_slot <= check_type_slot;
    dispatch_entry <= check_slot;
    dispatch_data <= check_data;
  end

endmodule
