// Dual-clock queue of event headers. Full and empty compare the Gray pointers
// directly, because the transmitter starts an event in the same cycle as it
// sees empty fall, with no time for a subtraction. Registering empty would
// delay every start by a word cycle.
module header_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 4
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic [DEPTH_BITS-1:0] write_slot,

  input  logic             read_clock,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,
  output logic             more,
  output logic [DEPTH_BITS-1:0] read_slot
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [DEPTH_BITS:0] write_pointer, write_gray, read_gray;
  logic [DEPTH_BITS-1:0] read_pointer;
  logic [DEPTH_BITS:0] write_gray_seen, read_gray_seen;
  logic [DEPTH_BITS:0] write_next, read_next, read_after, read_gray_next;
  logic write_side_reset, read_side_reset;

  // other side's reset
  reset_synchronizer write_hold (
    .clock(write_clock), .reset_in(write_reset | read_reset), .reset_out(write_side_reset)
  );
  reset_synchronizer read_hold (
    .clock(read_clock), .reset_in(write_reset | read_reset), .reset_out(read_side_reset)
  );

  // write side
  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge write_clock) begin
    if (write_enable && !full && !write_side_reset)
      memory[write_pointer[DEPTH_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge write_clock or posedge write_side_reset) begin
    if (write_side_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable && !full) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  synchronizer #(.WIDTH(DEPTH_BITS + 1)) read_to_write (
    .clock(write_clock), .reset(write_side_reset), .in(read_gray), .out(read_gray_seen)
  );

  // full when the pointers differ by the depth: top two Gray bits inverted, the rest equal
  assign full = write_side_reset ||
                write_gray == {~read_gray_seen[DEPTH_BITS:DEPTH_BITS-1], read_gray_seen[DEPTH_BITS-2:0]};

  // read side
  // The pointer after a pop is kept beside the pointer, in both forms, so
  // that more is a plain comparison and no path runs through two increments.
  assign read_after = read_next + 1'b1;

  always_ff @(posedge read_clock or posedge read_side_reset) begin
    if (read_side_reset) begin
      read_pointer   <= '0;
      read_next      <= 1;
      read_gray      <= '0;
      read_gray_next <= 1;
    end else if (read_enable && !empty) begin
      read_pointer   <= read_next[DEPTH_BITS-1:0];
      read_next      <= read_after;
      read_gray      <= read_gray_next;
      read_gray_next <= read_after ^ (read_after >> 1);
    end
  end

  synchronizer #(.WIDTH(DEPTH_BITS + 1)) write_to_read (
    .clock(read_clock), .reset(read_side_reset), .in(write_gray), .out(write_gray_seen)
  );

  // both pointers are held at zero in a reset, so the reset needs no term of its own
  assign empty = write_gray_seen == read_gray;
  assign read_data = memory[read_pointer];

  // a second entry behind the oldest
  assign more = !empty && write_gray_seen != read_gray_next;

  // entry numbers, for fields kept beside the queue
  assign write_slot = write_pointer[DEPTH_BITS-1:0];
  assign read_slot  = read_pointer;

endmodule
