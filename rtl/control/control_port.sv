module control_port
  import dmx_pkg::*;
  import register_pkg::*;
#(
  parameter int          LINKS        = 20,
  parameter logic [47:0] MAC_ADDRESS  = 48'h02_44_4D_55_58_00,
  parameter logic [31:0] IP_ADDRESS   = 32'hC0_A8_0A_02,
  parameter int          RELOAD_DELAY = 65536,
  parameter int          CLOCK_STABLE_TIME = DEFAULT_CLOCK_STABLE_TIME,
  parameter int          PHY_RESET_CYCLES = 1_250_000,
  parameter int          POLL_INTERVAL    = 1_250_000,
  parameter int          POLL_LIMIT       = 1 << 30
) (
  input  logic                   clock_ethernet,
  input  logic                   reset_ethernet,

  input  logic                   rgmii_rx_clock,
  input  logic [3:0]             rgmii_rxd,
  input  logic                   rgmii_rx_ctl,
  output logic                   rgmii_tx_clock,
  output logic [3:0]             rgmii_txd,
  output logic                   rgmii_tx_ctl,
  output logic                   mdc,
  inout  wire                    mdio,
  output logic                   phy_reset_n,

  output logic                   flash_cs_n,
  output logic                   flash_mosi,
  input  logic                   flash_miso,
  output logic                   programn_n,

  // ethernet domain
  input  status_flags_t          status_flags,
  output logic                   control_reset_core,
  output logic                   control_reset_word,

  // monitor domain
  input  logic                   clock_monitor,
  input  logic                   reset_monitor,
  output logic [23:0]            clock_stable_time,

  // core domain
  input  logic                   clock_core,
  input  logic                   reset_core,
  input  logic                   reset_power_core,
  input  core_status_t           core_status,
  output config_t                settings,
  output logic [6:0]             busy_mask,
  output logic                   calibration_request,
  output logic                   spy_access,
  output logic                   spy_write,
  output logic [11:0]            spy_address,
  output logic [31:0]            spy_data,
  input  logic                   spy_done,
  input  logic [31:0]            spy_read_data,
  input  logic                   spy_known
);

  logic [$clog2(PHY_RESET_CYCLES+1)-1:0] phy_reset_count;
  logic                                  phy_reset_hold;

  // phy reset, 10 ms and while the host holds it
  always_ff @(posedge clock_ethernet or posedge reset_ethernet) begin
    if (reset_ethernet) begin
      phy_reset_count <= '0;
      phy_reset_n     <= 1'b0;
    end else if (phy_reset_count != $bits(phy_reset_count)'(PHY_RESET_CYCLES)) begin
      phy_reset_count <= phy_reset_count + 1'b1;
    end else begin
      phy_reset_n     <= !phy_reset_hold;
    end
  end

  // addresses in use, from the configuration sector
  logic [47:0] mac_address;
  logic [31:0] ip_address;

  // mac receive
  logic       rx_valid, rx_first, rx_end, rx_error;
  logic [7:0] rx_data;

  rgmii_receive receive (
    .rx_clock    (rgmii_rx_clock),
    .rxd         (rgmii_rxd),
    .rx_ctl      (rgmii_rx_ctl),
    .clock       (clock_ethernet),
    .reset       (reset_ethernet),
    .byte_valid  (rx_valid),
    .byte_data   (rx_data),
    .frame_first (rx_first),
    .frame_end   (rx_end),
    .frame_error (rx_error)
  );

  // frame slots
  logic [1:0]        slot_full, slot_release;
  frame_info_t [1:0] slot_info;
  logic [10:0]       buffer_address;
  logic [7:0]        buffer_data;

  frame_receive frames (
    .clock          (clock_ethernet),
    .reset          (reset_ethernet),
    .mac_address_in (mac_address),
    .ip_address_in  (ip_address),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_first       (rx_first),
    .rx_end         (rx_end),
    .rx_error       (rx_error),
    .slot_full      (slot_full),
    .slot_info      (slot_info),
    .slot_release   (slot_release),
    .read_address   (buffer_address),
    .read_data      (buffer_data)
  );

  // requests and replies
  logic        access_start, access_write, access_done;
  logic [15:0] access_address;
  logic [31:0] access_data, access_result;
  logic [1:0]  access_status;
  logic        tx_valid, tx_last, tx_busy;
  logic [7:0]  tx_data;

  host_engine engine (
    .clock          (clock_ethernet),
    .reset          (reset_ethernet),
    .mac_address_in (mac_address),
    .ip_address_in  (ip_address),
    .slot_full      (slot_full),
    .slot_info      (slot_info),
    .slot_release   (slot_release),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_done    (access_done),
    .access_result  (access_result),
    .access_status  (access_status),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_last        (tx_last),
    .tx_busy        (tx_busy)
  );

  // mac transmit
  rgmii_transmit transmit (
    .clock      (clock_ethernet),
    .reset      (reset_ethernet),
    .byte_valid (tx_valid),
    .byte_data  (tx_data),
    .byte_last  (tx_last),
    .busy       (tx_busy),
    .tx_clock   (rgmii_tx_clock),
    .txd        (rgmii_txd),
    .tx_ctl     (rgmii_tx_ctl)
  );

  // register bus
  logic        request, request_write, request_tag, acknowledge, reply_tag;
  logic [15:0] request_address;
  logic [31:0] request_data, reply_data;
  logic [1:0]  reply_status;
  logic        calibration_toggle, reload;
  logic        reset_power_ethernet;
  logic [23:0] stable_time_ethernet;

  reset_synchronizer power_ethernet (
    .clock (clock_ethernet), .reset_in (reset_monitor), .reset_out (reset_power_ethernet)
  );

  logic mdio_out, mdio_enable, mdio_in;

  // flash data in
  // The pin is sampled in its I/O cell one cycle ahead of the engine's shift,
  // which still leaves most of the 64 ns between flash clock edges.
  (* syn_useioff *) logic flash_miso_sample;

  always_ff @(posedge clock_ethernet) flash_miso_sample <= flash_miso;

  register_master #(
    .LINKS(LINKS), .CLOCK_STABLE_TIME(CLOCK_STABLE_TIME), .MAC_ADDRESS(MAC_ADDRESS),
    .IP_ADDRESS(IP_ADDRESS), .POLL_LIMIT(POLL_LIMIT), .POLL_INTERVAL(POLL_INTERVAL)
  ) master (
    .clock              (clock_ethernet),
    .reset              (reset_ethernet),
    .reset_power        (reset_power_ethernet),
    .start              (access_start),
    .write              (access_write),
    .address            (access_address),
    .write_data         (access_data),
    .done               (access_done),
    .read_data          (access_result),
    .status             (access_status),
    .reset_core         (reset_core),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_tag        (request_tag),
    .acknowledge        (acknowledge),
    .reply_data         (reply_data),
    .reply_status       (reply_status),
    .reply_tag          (reply_tag),
    .status_flags       (status_flags),
    .control_reset_core (control_reset_core),
    .control_reset_word (control_reset_word),
    .calibration_toggle (calibration_toggle),
    .reload             (reload),
    .clock_stable_time  (stable_time_ethernet),
    .flash_cs_n         (flash_cs_n),
    .flash_mosi         (flash_mosi),
    .flash_miso         (flash_miso_sample),
    .mdc                (mdc),
    .mdio_out           (mdio_out),
    .mdio_enable        (mdio_enable),
    .mdio_in            (mdio_in),
    .phy_running        (phy_reset_n),
    .phy_reset_hold     (phy_reset_hold),
    .mac_address        (mac_address),
    .ip_address         (ip_address)
  );

  // mdio pad
  // The buffer's T is active low. It is driven from a register that holds the
  // inverted enable, one cycle behind the master, to keep an inverter out of the
  // path to the pad.
  logic mdio_release;

  always_ff @(posedge clock_ethernet or posedge reset_ethernet) begin
    if (reset_ethernet) mdio_release <= 1'b1;
    else                mdio_release <= !mdio_enable;
  end

  BB mdio_buffer (.I(mdio_out), .T(mdio_release), .O(mdio_in), .B(mdio));

  // stable time to the clock monitor
  handshake_synchronizer #(.WIDTH(24), .RESET_VALUE(24'(CLOCK_STABLE_TIME))) stable_time_sync (
    .source_clock      (clock_ethernet),
    .source_reset      (reset_power_ethernet),
    .value             (stable_time_ethernet),
    .destination_clock (clock_monitor),
    .destination_reset (reset_monitor),
    .out               (clock_stable_time)
  );

  core_registers #(.LINKS(LINKS)) registers (
    .clock               (clock_core),
    .reset               (reset_core),
    .reset_power         (reset_power_core),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_tag         (request_tag),
    .acknowledge         (acknowledge),
    .reply_data          (reply_data),
    .reply_status        (reply_status),
    .reply_tag           (reply_tag),
    .calibration_toggle  (calibration_toggle),
    .status              (core_status),
    .settings            (settings),
    .busy_mask           (busy_mask),
    .calibration_request (calibration_request),
    .spy_access          (spy_access),
    .spy_write           (spy_write),
    .spy_address         (spy_address),
    .spy_data            (spy_data),
    .spy_done            (spy_done),
    .spy_read_data       (spy_read_data),
    .spy_known           (spy_known)
  );

  // reload, late enough for the reply to the write to leave
  // Once the count has run out the pin stays low until the device reloads, so
  // neither a write of 0 to CONTROL bit 3 nor an Ethernet reset releases it.
  logic [$clog2(RELOAD_DELAY):0] reload_count;

  always_ff @(posedge clock_ethernet or posedge reset_power_ethernet) begin
    if (reset_power_ethernet)
      reload_count <= '0;
    else if (reload_count[$clog2(RELOAD_DELAY)])
      reload_count <= reload_count;
    else if (!reload)
      reload_count <= '0;
    else
      reload_count <= reload_count + 1'b1;
  end

  assign programn_n = reload_count[$clog2(RELOAD_DELAY)] ? 1'b0 : 1'bz;

endmodule
