module transmit_path
  import dmx_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic                   clock_core,
  input  logic                   clock_edge,
  input  logic                   clock_word,
  input  logic                   reset_core,
  input  logic                   reset_word,
  input  logic                   writing,

  input  logic                   write_enable,
  input  logic [BUFFER_BITS-1:0] write_address,
  input  logic [71:0]            write_data,

  input  event_header_t          header,
  input  logic                   header_empty,
  input  logic                   header_more,
  output logic                   header_pop,

  output logic [4:0]             released_gray,
  output logic                   accepting,
  output logic                   pad,
  output logic                   corrected,
  output logic                   uncorrectable
);

  logic                   read_enable;
  logic [BUFFER_BITS-1:0] read_address;
  logic [71:0]            read_data;

  buffer_memory #(
    .WIDTH        (72),
    .ADDRESS_BITS (BUFFER_BITS)
  ) buffer (
    .write_clock   (clock_core),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clock    (clock_word),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  transmitter #(
    .LINKS (LINKS)
  ) transmitter (
    .clock_edge    (clock_edge),
    .clock_word    (clock_word),
    .reset_word    (reset_word),
    .reset_core    (reset_core),
    .writing       (writing),
    .header        (header),
    .header_empty  (header_empty),
    .header_more   (header_more),
    .header_pop    (header_pop),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .released_gray (released_gray),
    .accepting     (accepting),
    .pad           (pad),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

endmodule
