module flash_config
  import register_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_44_4D_55_58_00,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_0A_02
) (
  input  logic          clock,
  input  logic          reset,
  input  logic          reset_power,

  output logic          load,
  output logic          loading,
  input  logic          engine_busy,
  input  logic          byte_valid,
  input  logic [7:0]    byte_data,

  output logic [47:0]   mac_address,
  output logic [31:0]   ip_address,
  output config_state_t state
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  logic         loaded, requested, finished;
  logic [4:0]   received;
  logic [127:0] record;
  logic [31:0]  crc;
  logic         magic_good, crc_good;

  // The read is requested again after every Ethernet reset until one has
  // finished, so a reset during the read restarts it.
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      load      <= 1'b0;
      requested <= 1'b0;
      received  <= '0;
      record    <= '0;
      crc       <= '1;
      magic_good <= 1'b0;
      crc_good   <= 1'b0;
    end else begin
      load <= 1'b0;
      if (!loaded && !requested) begin
        load      <= 1'b1;
        requested <= 1'b1;
      end
      if (byte_valid && requested && !loaded) begin
        if (received < 5'd16) record <= {record[119:0], byte_data};
        crc      <= dmx_pkg::crc32_byte(crc, byte_data);
        received <= received + 1'b1;
      end

      // the engine stays busy for at least 20 cycles after the last byte, so
      // these are settled when the read has finished
      magic_good <= record[127:96] == CONFIG_MAGIC;
      crc_good   <= crc == CRC_RESIDUE && received == 5'd20;
    end
  end

  assign loading  = !loaded;
  assign finished = requested && !load && !engine_busy && !loaded;

  // addresses in use, kept through an ethernet reset
  always_ff @(posedge clock or posedge reset_power) begin
    if (reset_power) begin
      loaded      <= 1'b0;
      mac_address <= MAC_ADDRESS;
      ip_address  <= IP_ADDRESS;
      state       <= CONFIG_PENDING;
    end else if (finished) begin
      loaded <= 1'b1;
      if (!magic_good) begin
        state <= CONFIG_NO_RECORD;
      end else if (!crc_good) begin
        state <= CONFIG_BAD_CRC;
      end else begin
        state       <= CONFIG_USED;
        mac_address <= record[95:48];
        ip_address  <= record[31:0];
      end
    end
  end

endmodule
