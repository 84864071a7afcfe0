// registers on every core and word port, so that each timed path starts and ends in a flip-flop
module output_port_ooc
  import dmx_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic           clock_core,
  input  logic           reset_core,
  input  logic           issue,
  input  event_header_t  header,
  input  logic           write_enable,
  input  logic [6:0]     write_offset,
  input  logic [71:0]    write_data,
  input  logic           lane_busy,
  output logic           write_busy,
  output logic           ready,
  output logic [3:0]     fill,
  input  logic           clock_edge,
  input  logic           clock_word,
  input  logic           reset_word,
  output logic           pad,
  output logic           corrected,
  output logic           uncorrectable
);

  logic          reset_core_q, issue_q, write_enable_q, reset_word_q, lane_busy_q, write_busy_d;
  event_header_t header_q;
  logic [6:0]    write_offset_q;
  logic [71:0]   write_data_q;
  logic          ready_d, corrected_d, uncorrectable_d;
  logic [3:0]    fill_d;

  always_ff @(posedge clock_core) begin
    reset_core_q   <= reset_core;
    issue_q        <= issue;
    header_q       <= header;
    write_enable_q <= write_enable;
    write_offset_q <= write_offset;
    write_data_q   <= write_data;
    lane_busy_q    <= lane_busy;
    write_busy     <= write_busy_d;
    ready          <= ready_d;
    fill           <= fill_d;
  end

  always_ff @(posedge clock_word) begin
    reset_word_q  <= reset_word;
    corrected     <= corrected_d;
    uncorrectable <= uncorrectable_d;
  end

  logic [1:0]                tail_step;
  logic [PROCESSOR_BITS-1:0] tail_processor;
  logic [31:0]               tail_data;
  event_t                    tail_issued;

  always_comb begin
    tail_issued           = '0;
    tail_issued.header    = header_q;
  end

  header_tail #(.LINKS(LINKS)) tail (
    .clock_core (clock_core),
    .reset_core (reset_core_q),
    .issue      (issue_q),
    .issued     (tail_issued),
    .step       (tail_step),
    .processor  (tail_processor),
    .word       (tail_data)
  );

  output_port #(.LINKS(LINKS)) output_port (
    .clock_core    (clock_core),
    .reset_core    (reset_core_q),
    .issue         (issue_q),
    .header        (header_q),
    .tail_step      (tail_step),
    .tail_processor (tail_processor),
    .tail_data      (tail_data),
    .write_enable  (write_enable_q),
    .write_offset  (write_offset_q),
    .write_data    (write_data_q),
    .lane_busy     (lane_busy_q),
    .write_busy    (write_busy_d),
    .ready         (ready_d),
    .fill          (fill_d),
    .clock_edge    (clock_edge),
    .clock_word    (clock_word),
    .reset_word    (reset_word_q),
    .pad           (pad),
    .corrected     (corrected_d),
    .uncorrectable (uncorrectable_d)
  );

endmodule
