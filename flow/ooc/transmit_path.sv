module transmit_path
  import dmx_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic           clock_core,
  input  logic           clock_edge,
  input  logic           clock_word,
  input  logic           reset_core,
  input  logic           reset_word,

  input  logic           issue,
  input  event_header_t  header,
  input  logic [1:0]     tail_step,
  input  logic [3:0]     tail_processor,
  input  logic [31:0]    tail_data,
  input  logic           write_enable,
  input  logic [6:0]     write_offset,
  input  logic [71:0]    write_data,
  output logic           ready,
  output logic [3:0]     fill,

  output logic           pad,
  output logic           corrected,
  output logic           uncorrectable
);

  output_port #(.LINKS(LINKS)) output_port (
    .clock_core    (clock_core),
    .reset_core    (reset_core),
    .issue         (issue),
    .header        (header),
    .tail_step      (tail_step),
    .tail_processor (tail_processor),
    .tail_data     (tail_data),
    .write_enable  (write_enable),
    .write_offset  (write_offset),
    .write_data    (write_data),
    .ready         (ready),
    .fill          (fill),
    .clock_edge    (clock_edge),
    .clock_word    (clock_word),
    .reset_word    (reset_word),
    .pad           (pad),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

endmodule
