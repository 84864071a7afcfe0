// control_ooc at a chosen link count, with the stand-in cells of control_ooc.sv
module control_port_ooc
  import dmx_pkg::*;
  import register_pkg::*;
#(
  parameter int LINKS = 20
) (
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

  control_port #(.LINKS(LINKS)) port (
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
