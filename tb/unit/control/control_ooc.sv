// fabric stand-ins for the ddr cells, which cannot be placed without a pad
module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rising, falling;
  always_ff @(posedge SCLK) rising <= D;
  always_ff @(negedge SCLK) falling <= D;
  always_ff @(posedge SCLK) {Q1, Q0} <= {falling, rising};
endmodule

module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic first, second;
  always_ff @(posedge SCLK) first <= D0;
  always_ff @(negedge SCLK) second <= D1;
  assign Q = first ^ second;
endmodule

// the transmit delays and the mdio buffer, which also need a pad
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  assign Z = A;
endmodule

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

// the configuration clock pin, a unit port here
module USRMCLK (
  input  logic USRMCLKI,
  input  logic USRMCLKTS
);
endmodule

module control_ooc
  import dmx_pkg::*;
  import register_pkg::*;
(
  input  logic          clock_ethernet,
  input  logic          reset_ethernet,
  input  logic          rgmii_rx_clock,
  input  logic [3:0]    rgmii_rxd,
  input  logic          rgmii_rx_ctl,
  output logic          rgmii_tx_clock,
  output logic [3:0]    rgmii_txd,
  output logic          rgmii_tx_ctl,
  output logic          phy_reset_n,
  inout  wire           mdio,
  output logic          programn_n,
  input  status_flags_t status_flags,
  output logic          control_reset_core,
  output logic          control_reset_word,
  input  logic          clock_monitor,
  input  logic          reset_monitor,
  output logic [23:0]   clock_stable_time,
  input  logic          clock_core,
  input  logic          reset_core,
  input  logic          reset_power_core,
  input  core_status_t  core_status,
  output config_t       settings,
  output logic [6:0]    busy_mask,
  output logic          calibration_request,
  output logic          spy_access,
  output logic          spy_write,
  output logic [11:0]   spy_address,
  output logic [31:0]   spy_data,
  input  logic          spy_done,
  input  logic [31:0]   spy_read_data,
  input  logic          spy_known
);

  logic mdc, flash_cs_n, flash_mosi;

  control_port port (
    .clock_ethernet, .reset_ethernet,
    .rgmii_rx_clock, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_tx_clock, .rgmii_txd, .rgmii_tx_ctl,
    .mdc, .mdio, .phy_reset_n, .flash_cs_n, .flash_mosi, .flash_miso(1'b1), .programn_n,
    .status_flags, .control_reset_core, .control_reset_word,
    .clock_monitor, .reset_monitor, .clock_stable_time,
    .clock_core, .reset_core, .reset_power_core, .core_status,
    .settings, .busy_mask, .calibration_request,
    .spy_access, .spy_write, .spy_address, .spy_data, .spy_done, .spy_read_data, .spy_known
  );

endmodule
