// the image's unit hierarchy and pads in small; each BROKEN_* define breaks one floorplan rule

// one stage of a receiver: a register loaded straight from the stage before
// (through the slice's M input) and one loaded through a LUT
module case_stage (
  input  logic       clock,
  input  logic [7:0] in,
  output logic [7:0] out
);
  logic [7:0] held;

  always_ff @(posedge clock) begin
    held <= in;
    out  <= held + 8'd1;
  end
endmodule

// the receiver's four stages carry the image's instance names, from which the
// floorplan takes its anchors
module case_receiver (
  input  logic       clock,
  input  logic       pad,
  input  logic       probe,
  output logic [7:0] word
);
  logic [7:0] shift, sampled, aligned, decoded;

  always_ff @(posedge clock)
    shift <= {shift[6:0], pad ^ probe};

  case_stage phase (.clock(clock), .in(shift), .out(sampled));
  case_stage gearbox (.clock(clock), .in(sampled), .out(aligned));
`ifdef BROKEN_RECEIVER_STAGE
  case_stage decode (.clock(clock), .in(aligned), .out(decoded));
`else
  case_stage decoder (.clock(clock), .in(aligned), .out(decoded));
`endif
  case_stage framer (.clock(clock), .in(decoded), .out(word));
endmodule

module case_sequencer (
  input  logic clock,
  input  logic start,
  output logic probe
);
  logic [5:0] count;

  always_ff @(posedge clock) begin
    count <= start ? '0 : count + 6'd1;
    probe <= &count;
  end
endmodule

module case_fifo (
  input  logic        clock_word,
  input  logic        clock_core,
  input  logic [7:0]  word,
  output logic [17:0] head
);
  logic [17:0] memory [1024];
  logic [17:0] entry;
  logic [9:0]  write_address, read_address;

  always_ff @(posedge clock_word) begin
    entry         <= {word, word ^ 8'h5a, 2'b01};
    write_address <= write_address + 10'd1;
    memory[write_address] <= entry;
  end

  always_ff @(posedge clock_core) begin
    read_address <= read_address + 10'd1;
    head         <= memory[read_address];
  end
endmodule

module case_buffer (
  input  logic        clock_core,
  input  logic        clock_word,
  input  logic [17:0] data,
  output logic [17:0] read_data
);
  logic [17:0] memory [1024];
  logic [9:0]  write_address, read_address;

  always_ff @(posedge clock_core) begin
    write_address <= write_address + 10'd1;
    memory[write_address] <= data;
  end

  always_ff @(posedge clock_word) begin
    read_address <= read_address + 10'd1;
    read_data    <= memory[read_address];
  end
endmodule

module case_port (
  input  logic        clock_core,
  input  logic        clock_word,
  input  logic [17:0] data,
  output logic        serial
);
  logic [17:0] held, read_data, output_word;

  always_ff @(posedge clock_core)
    held <= data;

  case_buffer buffer (
    .clock_core (clock_core),
    .clock_word (clock_word),
    .data       (held),
    .read_data  (read_data)
  );

  always_ff @(posedge clock_word) begin
    output_word <= read_data;
    serial      <= ^output_word;
  end
endmodule

module case_spy #(
  parameter int LINKS = 20
) (
  input  logic                  clock_left,
  input  logic                  clock_right,
  input  logic                  clock_core,
  input  logic [LINKS-1:0][7:0] word,
  output logic [17:0]           record
);
  logic [LINKS-1:0][17:0] head;

  for (genvar k = 0; k < LINKS; k++) begin : link
    localparam bit RIGHT = !((k < 10) || (k == 20));
    case_fifo writer (
      .clock_word (RIGHT ? clock_right : clock_left),
      .clock_core (clock_core),
      .word       (~word[k]),
      .head       (head[k])
    );
  end

  always_ff @(posedge clock_core) begin
    logic [17:0] fold;
    fold = '0;
    for (int k = 0; k < LINKS; k++)
      fold ^= head[k];
    record <= fold;
  end
endmodule

module case_core #(
  parameter int LINKS = 20
) (
  input  logic                    clock_left,
  input  logic                    clock_right,
  input  logic                    clock_core,
  input  logic [LINKS-1:0][7:0]   word,
  output logic [15:0]             serial
);
  logic [LINKS-1:0][17:0] head;
  logic [17:0]            record;

  for (genvar k = 0; k < LINKS; k++) begin : link
    localparam bit RIGHT = !((k < 10) || (k == 20));
`ifdef BROKEN_FIFO_NAME
    case_fifo store (
`else
    case_fifo fifo (
`endif
      .clock_word (RIGHT ? clock_right : clock_left),
      .clock_core (clock_core),
      .word       (word[k]),
      .head       (head[k])
    );
  end

  case_spy #(.LINKS(LINKS)) spy (
    .clock_left  (clock_left),
    .clock_right (clock_right),
    .clock_core  (clock_core),
    .word        (word),
    .record      (record)
  );

  for (genvar p = 0; p < 16; p++) begin : processor
    case_port port (
      .clock_core (clock_core),
`ifdef BROKEN_PORT_CLOCK
      .clock_word (p == 3 ? clock_core : p >= 8 ? clock_right : clock_left),
`else
      .clock_word (p >= 8 ? clock_right : clock_left),
`endif
      .data       (head[p] ^ head[(p + 4) % LINKS] ^ (p == 0 ? record : 18'd0)),
      .serial     (serial[p])
    );
  end
endmodule

module floorplan_case #(
  parameter int LINKS = 20
) (
  input  logic        pad_word_left,
  input  logic        pad_word_right,
  input  logic        pad_core,
  input  logic        start,
  input  logic [21:0] link_in,
  output logic [15:0] processor_out
);
  logic clock_word_left, clock_word_right, clock_core;
  logic [1:0] probe;
  logic [LINKS-1:0][7:0] word;

  // the clock nets carry the image's names, which the floorplan reads
  DCCA left_buffer (.CLKI(pad_word_left), .CE(1'b1), .CLKO(clock_word_left));
  DCCA right_buffer (.CLKI(pad_word_right), .CE(1'b1), .CLKO(clock_word_right));
  DCCA core_buffer (.CLKI(pad_core), .CE(1'b1), .CLKO(clock_core));

  for (genvar side = 0; side < 2; side++) begin : sequencing
    case_sequencer sequencer (
      .clock (side ? clock_word_right : clock_word_left),
      .start (start),
      .probe (probe[side])
    );
  end

  for (genvar k = 0; k < LINKS; k++) begin : link
    localparam bit RIGHT = !((k < 10) || (k == 20));
    case_receiver receiver (
      .clock (RIGHT ? clock_word_right : clock_word_left),
      .pad   (link_in[k]),
      .probe (probe[RIGHT]),
      .word  (word[k])
    );
  end

  case_core #(.LINKS(LINKS)) core (
    .clock_left  (clock_word_left),
    .clock_right (clock_word_right),
    .clock_core  (clock_core),
    .word        (word),
    .serial      (processor_out)
  );

  // the flash clock leaves through USRMCLK from a register fed by another, as
  // in the image
  logic flash_toggle = 1'b0;
  logic flash_clock  = 1'b0;

  always_ff @(posedge clock_core) begin
    flash_toggle <= !flash_toggle ^ start;
    flash_clock  <= flash_toggle;
  end

`ifdef BROKEN_FLASH_CLOCK
  USRMCLK flash_clock_pin (.USRMCLKI(flash_clock ^ link_in[0]), .USRMCLKTS(1'b0));
`else
  USRMCLK flash_clock_pin (.USRMCLKI(flash_clock), .USRMCLKTS(1'b0));
`endif
endmodule
