module register_master
  import dmx_pkg::*;
  import register_pkg::*;
#(
  parameter int          LINKS   = 20,
  parameter int          TIMEOUT = 255,
  parameter int          CLOCK_STABLE_TIME = DEFAULT_CLOCK_STABLE_TIME,
  parameter logic [47:0] MAC_ADDRESS   = 48'h02_44_4D_55_58_00,
  parameter logic [31:0] IP_ADDRESS    = 32'hC0_A8_0A_02,
  parameter int          POLL_LIMIT    = 1 << 30,
  parameter int          POLL_INTERVAL = 1_250_000
) (
  input  logic          clock,
  input  logic          reset,
  input  logic          reset_power,

  input  logic          start,
  input  logic          write,
  input  logic [15:0]   address,
  input  logic [31:0]   write_data,
  output logic          done,
  output logic [31:0]   read_data,
  output logic [1:0]    status,

  // core domain
  input  logic          reset_core,
  output logic          request,
  output logic          request_write,
  output logic [15:0]   request_address,
  output logic [31:0]   request_data,
  output logic          request_tag,
  input  logic          acknowledge,
  input  logic [31:0]   reply_data,
  input  logic [1:0]    reply_status,
  input  logic          reply_tag,

  input  status_flags_t status_flags,
  output logic          control_reset_core,
  output logic          control_reset_word,
  output logic          calibration_toggle,
  output logic          reload,
  output logic [23:0]   clock_stable_time,

  // flash and phy management
  output logic          flash_cs_n,
  output logic          flash_mosi,
  input  logic          flash_miso,
  output logic          mdc,
  output logic          mdio_out,
  output logic          mdio_enable,
  input  logic          mdio_in,
  input  logic          phy_running,
  output logic          phy_reset_hold,
  output logic [47:0]   mac_address,
  output logic [31:0]   ip_address
);

  // far side; both reset high, so a core reset and a late acknowledge are assumed until seen gone
  logic          acknowledge_seen, core_in_reset;
  status_flags_t flags_seen;

  synchronizer #(.WIDTH(2), .RESET_VALUE(2'b11)) far_sync (
    .clock(clock), .reset(reset), .in({acknowledge, reset_core}),
    .out({acknowledge_seen, core_in_reset})
  );

  synchronizer #(.WIDTH(8)) flag_sync (
    .clock(clock), .reset(reset), .in(status_flags), .out(flags_seen)
  );

  // The reply is taken straight from the register file's reply registers
  // while the acknowledge is seen, and used a cycle later. Those registers
  // were written on the edge that raised the acknowledge, so they are stable.
  logic        reply_seen, reply_tag_seen;
  logic [31:0] reply_data_seen;
  logic [1:0]  reply_status_seen;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      reply_seen        <= 1'b0;
      reply_data_seen   <= '0;
      reply_status_seen <= STATUS_DONE;
      reply_tag_seen    <= 1'b0;
    end else begin
      reply_seen <= acknowledge_seen;
      if (acknowledge_seen) begin
        reply_data_seen   <= reply_data;
        reply_status_seen <= reply_status;
        reply_tag_seen    <= reply_tag;
      end
    end
  end

  typedef enum logic [2:0] {IDLE, DECODE, LOCAL_ANSWER, WAIT_LOW, WAIT_ACKNOWLEDGE} state_t;

  state_t      state;
  logic [31:0] write_value;

  // flash engine and configuration sector
  logic             flash_start, flash_busy, flash_finish, host_job;
  flash_result_t    flash_outcome, flash_result;
  flash_operation_t flash_command;
  logic [23:0]      flash_address, flash_identification;
  logic [8:0]       flash_length;
  logic [7:0]       flash_status;
  logic             unlock_armed;
  logic             buffer_write;
  logic [31:0]      buffer_read;
  logic             read_valid;
  logic [7:0]       read_byte;
  logic             config_load, config_loading;
  config_state_t    config_state;

  flash_spi #(.POLL_LIMIT(POLL_LIMIT)) flash (
    .clock          (clock),
    .reset          (reset),
    .start          (flash_start),
    .load           (config_load),
    .operation      (flash_command),
    .address        (flash_address),
    .length         (flash_length),
    .busy           (flash_busy),
    .finish         (flash_finish),
    .outcome        (flash_outcome),
    .flash_status   (flash_status),
    .identification (flash_identification),
    .buffer_write   (buffer_write),
    .buffer_address (address[5:0]),
    .buffer_data    (write_value),
    .buffer_read    (buffer_read),
    .byte_valid     (read_valid),
    .byte_data      (read_byte),
    .flash_cs_n     (flash_cs_n),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso)
  );

  flash_config #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) sector (
    .clock       (clock),
    .reset       (reset),
    .reset_power (reset_power),
    .load        (config_load),
    .loading     (config_loading),
    .engine_busy (flash_busy),
    .byte_valid  (read_valid),
    .byte_data   (read_byte),
    .mac_address (mac_address),
    .ip_address  (ip_address),
    .state       (config_state)
  );

  // phy management
  logic        phy_start, phy_pending, poll_stop, link_valid;
  logic [26:0] phy_access;
  logic [4:0]  poll_phy;
  logic [15:0] phy_data, link_value;
  logic [7:0]  polls;

  mdio_master #(.POLL_INTERVAL(POLL_INTERVAL)) management (
    .clock       (clock),
    .reset       (reset),
    .start       (phy_start),
    .frame       (phy_access),
    .pending     (phy_pending),
    .read_data   (phy_data),
    .poll_enable (!poll_stop),
    .poll_phy    (poll_phy),
    .phy_running (phy_running),
    .link_value  (link_value),
    .link_valid  (link_valid),
    .polls       (polls),
    .mdc         (mdc),
    .mdio_out    (mdio_out),
    .mdio_enable (mdio_enable),
    .mdio_in     (mdio_in)
  );

  // local registers
  //
  // A local access takes three cycles. The first compares the address with
  // every local register and registers the result; the second judges the
  // access from those flags, performs a write and holds the answer; the
  // third raises done. The register engine holds the address and the write
  // data until done, so the address decode, the value multiplexer and the
  // page-buffer read each have a cycle of their own. The page buffer takes
  // its read address in the first cycle and its word in the second. An
  // access to the core domain also leaves from the second cycle, once the
  // registered flags have told it apart.
  localparam int LOCALS = 19;
  typedef enum int {L_ID, L_BUILD, L_STATUS, L_CONTROL, L_STABLE_TIME, L_FLASH_STATUS,
                    L_FLASH_COMMAND, L_FLASH_ADDRESS, L_FLASH_LENGTH, L_FLASH_UNLOCK,
                    L_FLASH_ID, L_CONFIG_STATUS, L_MAC_HIGH, L_MAC_LOW, L_IP_ADDRESS,
                    L_PHY_ACCESS, L_PHY_DATA, L_PHY_CONTROL, L_PHY_LINK} local_t;

  function automatic logic [15:0] local_address(int index);
    case (index)
      L_ID:            return ADDRESS_ID;
      L_BUILD:         return ADDRESS_BUILD;
      L_STATUS:        return ADDRESS_STATUS;
      L_CONTROL:       return ADDRESS_CONTROL;
      L_STABLE_TIME:   return ADDRESS_STABLE_TIME;
      L_FLASH_STATUS:  return ADDRESS_FLASH_STATUS;
      L_FLASH_COMMAND: return ADDRESS_FLASH_COMMAND;
      L_FLASH_ADDRESS: return ADDRESS_FLASH_ADDRESS;
      L_FLASH_LENGTH:  return ADDRESS_FLASH_LENGTH;
      L_FLASH_UNLOCK:  return ADDRESS_FLASH_UNLOCK;
      L_FLASH_ID:      return ADDRESS_FLASH_ID;
      L_CONFIG_STATUS: return ADDRESS_CONFIG_STATUS;
      L_MAC_HIGH:      return ADDRESS_MAC_HIGH;
      L_MAC_LOW:       return ADDRESS_MAC_LOW;
      L_IP_ADDRESS:    return ADDRESS_IP_ADDRESS;
      L_PHY_ACCESS:    return ADDRESS_PHY_ACCESS;
      L_PHY_DATA:      return ADDRESS_PHY_DATA;
      L_PHY_CONTROL:   return ADDRESS_PHY_CONTROL;
      default:         return ADDRESS_PHY_LINK;
    endcase
  endfunction

  logic                        local_register, flash_window, phy_window, buffer_window;
  logic                        local_seen;
  logic [LOCALS-1:0]           hit, writable, writing;
  logic                        key_seen;
  logic                        in_buffer, buffer_quiet;
  logic [LOCALS-1:0][31:0]     local_values;
  logic [LOCALS-1:0]           writable_flags;
  logic [31:0]                 local_value, answer_value;
  logic                        answer_with_data;
  logic                        local_readable, local_writable;
  logic                        window_busy, command_invalid, command_protected, command_refused;
  logic [2:0]                  new_command;
  logic [9:0]                  page_end;

  assign window_busy = flash_busy || flash_start || config_loading;

  always_comb begin
    flash_window   = address[15:12] == 4'h1;
    phy_window     = address[15:4] == 12'h003;
    buffer_window  = address[15:6] == ADDRESS_FLASH_BUFFER[15:6];
    local_register = address <= ADDRESS_CONTROL || address == ADDRESS_STABLE_TIME || flash_window || phy_window;
  end

  // The address and the write data are held through the access, so the flags
  // follow them a cycle late. The write data, the key compare and whether each
  // register takes a write are registered in that first cycle too, because
  // the engine, the flash engine and the MDIO master that they come from may
  // be placed far from here.
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      hit          <= '0;
      writable     <= '0;
      write_value  <= '0;
      key_seen     <= 1'b0;
      local_seen   <= 1'b0;
      in_buffer    <= 1'b0;
      buffer_quiet <= 1'b0;
    end else begin
      for (int i = 0; i < LOCALS; i++)
        hit[i] <= address == local_address(i);
      writable     <= writable_flags;
      write_value  <= write_data;
      key_seen     <= write_data == FLASH_UNLOCK_KEY;
      local_seen   <= local_register;
      in_buffer    <= buffer_window;
      buffer_quiet <= !window_busy;
    end
  end

  always_comb begin
    local_values                  = '0;
    writable_flags                = '0;
    local_values[L_ID]            = ID_VALUE;
    local_values[L_BUILD]         = {8'(LINKS), 8'(PROCESSORS), 16'd0};
    local_values[L_STATUS]        = 32'(flags_seen);
    local_values[L_CONTROL]       = {28'd0, reload, 1'b0, control_reset_word, control_reset_core};
    writable_flags[L_CONTROL]     = 1'b1;
    local_values[L_STABLE_TIME]   = 32'(clock_stable_time);
    writable_flags[L_STABLE_TIME] = 1'b1;
    local_values[L_FLASH_STATUS]  = {16'd0, flash_status, flash_result, 3'd0, window_busy};
    local_values[L_FLASH_COMMAND] = 32'(flash_command);
    writable_flags[L_FLASH_COMMAND] = !window_busy;
    local_values[L_FLASH_ADDRESS] = 32'(flash_address);
    writable_flags[L_FLASH_ADDRESS] = !window_busy;
    local_values[L_FLASH_LENGTH]  = 32'(flash_length);
    writable_flags[L_FLASH_LENGTH] = !window_busy;
    writable_flags[L_FLASH_UNLOCK] = !window_busy;
    local_values[L_FLASH_ID]      = 32'(flash_identification);
    local_values[L_CONFIG_STATUS] = 32'(config_state);
    local_values[L_MAC_HIGH]      = 32'(mac_address[47:32]);
    local_values[L_MAC_LOW]       = mac_address[31:0];
    local_values[L_IP_ADDRESS]    = ip_address;
    local_values[L_PHY_ACCESS]    = 32'(phy_access);
    writable_flags[L_PHY_ACCESS]  = !phy_pending;
    local_values[L_PHY_DATA]      = {phy_pending, 15'd0, phy_data};
    local_values[L_PHY_CONTROL]   = {19'd0, poll_phy, 6'd0, poll_stop, phy_reset_hold};
    writable_flags[L_PHY_CONTROL] = 1'b1;
    local_values[L_PHY_LINK]      = {polls, 7'd0, link_valid, link_value};

    // the engine reads the buffer at its own index while it is busy, so a
    // word read by the host is good only if the engine was idle a cycle ago
    local_value    = '0;
    local_readable = |hit || (in_buffer && buffer_quiet && !window_busy);
    local_writable = |(hit & writable) || (in_buffer && buffer_quiet);
    for (int i = 0; i < LOCALS; i++)
      if (hit[i]) local_value = local_value | local_values[i];
  end

  // each register's write, on registered flags only
  always_comb begin
    for (int i = 0; i < LOCALS; i++)
      writing[i] = state == DECODE && write && hit[i] && writable[i];
  end

  // A command is judged against the address and length already written. Their
  // checks are registered: a local access takes three cycles, so a command
  // never follows the write of its address or length by less than three.
  logic length_bad, page_over, protected_address;

  assign page_end = 10'(flash_address[7:0]) + 10'(flash_length);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      length_bad        <= 1'b0;
      page_over         <= 1'b0;
      protected_address <= 1'b0;
    end else begin
      length_bad        <= flash_length == '0 || flash_length > 9'd256;
      page_over         <= page_end > 10'd256;
      protected_address <= flash_address >= PROTECTED_BASE;
    end
  end

  always_comb begin
    new_command       = write_value[2:0];
    command_invalid   = new_command == FLASH_NONE || new_command == 3'd7
                        || ((new_command == FLASH_READ || new_command == FLASH_PROGRAM) && length_bad)
                        || (new_command == FLASH_PROGRAM && page_over);
    command_protected = (new_command == FLASH_PROGRAM || new_command == FLASH_ERASE_SECTOR
                         || new_command == FLASH_ERASE_SUBSECTOR)
                        && protected_address && !unlock_armed;
    command_refused   = hit[L_FLASH_COMMAND] && (command_invalid || command_protected);
  end

  // the buffer write leaves from a register and lands two cycles after the
  // access is judged, long before the next access can read
  always_ff @(posedge clock or posedge reset) begin
    if (reset) buffer_write <= 1'b0;
    else       buffer_write <= state == DECODE && write && in_buffer && buffer_quiet;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      flash_start    <= 1'b0;
      host_job       <= 1'b0;
      flash_result   <= RESULT_NONE;
      flash_command  <= FLASH_NONE;
      flash_address  <= '0;
      flash_length   <= 9'd256;
      unlock_armed   <= 1'b0;
      phy_start      <= 1'b0;
      phy_access     <= '0;
      phy_reset_hold <= 1'b0;
      poll_stop      <= 1'b0;
      poll_phy       <= '0;
    end else begin
      flash_start <= 1'b0;
      phy_start   <= 1'b0;

      if (flash_finish && host_job) begin
        host_job     <= 1'b0;
        flash_result <= flash_outcome;
      end

      // every access disarms the unlock in its second cycle, after a local
      // access has been judged, and only the key arms it again
      if (state == DECODE)
        unlock_armed <= write && hit[L_FLASH_UNLOCK] && writable[L_FLASH_UNLOCK] && key_seen;

      if (writing[L_FLASH_ADDRESS]) flash_address <= write_value[23:0];
      if (writing[L_FLASH_LENGTH])  flash_length  <= write_value[8:0];
      if (writing[L_FLASH_COMMAND]) begin
        if (command_invalid)        flash_result <= RESULT_INVALID;
        else if (command_protected) flash_result <= RESULT_PROTECTED;
        else begin
          flash_command <= flash_operation_t'(new_command);
          flash_result  <= RESULT_NONE;
          flash_start   <= 1'b1;
          host_job      <= 1'b1;
        end
      end
      if (writing[L_PHY_ACCESS]) begin
        phy_access <= write_value[26:0];
        phy_start  <= 1'b1;
      end
      if (writing[L_PHY_CONTROL]) begin
        phy_reset_hold <= write_value[0];
        poll_stop      <= write_value[1];
        poll_phy       <= write_value[12:8];
      end
    end
  end

  // access
  logic [$clog2(TIMEOUT+1)-1:0] elapsed;
  logic                         expired;

  assign expired = elapsed == ($clog2(TIMEOUT+1))'(TIMEOUT);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state              <= IDLE;
      elapsed            <= '0;
      request            <= 1'b0;
      request_write      <= 1'b0;
      request_address    <= '0;
      request_data       <= '0;
      request_tag        <= 1'b0;
      done               <= 1'b0;
      read_data          <= '0;
      status             <= STATUS_DONE;
      answer_value       <= '0;
      answer_with_data   <= 1'b0;
      control_reset_core <= 1'b0;
      control_reset_word <= 1'b0;
      reload             <= 1'b0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE:
          if (start) state <= DECODE;

        DECODE:
          if (!local_seen && core_in_reset) begin
            done      <= 1'b1;
            read_data <= write_value;
            status    <= STATUS_TIMEOUT;
            state     <= IDLE;
          end else if (!local_seen) begin
            request_write   <= write;
            request_address <= address;
            request_data    <= write_value;
            request_tag     <= !request_tag;
            elapsed         <= '0;
            state           <= WAIT_LOW;
          end else begin
            answer_value     <= local_value;
            answer_with_data <= write || !local_readable;
            status    <= (write ? local_writable && !command_refused : local_readable)
                         ? STATUS_DONE : STATUS_NO_REGISTER;
            state     <= LOCAL_ANSWER;
            if (writing[L_CONTROL]) begin
              control_reset_core <= write_value[CONTROL_RESET_CORE];
              control_reset_word <= write_value[CONTROL_RESET_WORD];
              reload             <= write_value[CONTROL_RELOAD];
            end
          end

        LOCAL_ANSWER: begin
          done      <= 1'b1;
          read_data <= answer_with_data ? write_value : in_buffer ? buffer_read : answer_value;
          state     <= IDLE;
        end

        // the last access may still be acknowledged after it was abandoned
        WAIT_LOW: begin
          elapsed <= elapsed + 1'b1;
          if (core_in_reset || expired) begin
            done      <= 1'b1;
            read_data <= request_data;
            status    <= STATUS_TIMEOUT;
            state     <= IDLE;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state   <= WAIT_ACKNOWLEDGE;
          end
        end

        // a late acknowledge of an abandoned access carries the other tag
        WAIT_ACKNOWLEDGE: begin
          elapsed <= elapsed + 1'b1;
          if (reply_seen && reply_tag_seen == request_tag) begin
            done      <= 1'b1;
            read_data <= reply_data_seen;
            status    <= reply_status_seen;
            request   <= 1'b0;
            state     <= IDLE;
          end else if (core_in_reset || expired) begin
            done      <= 1'b1;
            read_data <= request_data;
            status    <= STATUS_TIMEOUT;
            request   <= 1'b0;
            state     <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // the stable time is needed before the first core release, and only the
  // power-up reset returns it to its default
  always_ff @(posedge clock or posedge reset_power) begin
    if (reset_power)
      clock_stable_time <= 24'(CLOCK_STABLE_TIME);
    else if (writing[L_STABLE_TIME])
      clock_stable_time <= write_value[23:0];
  end

  // The calibration toggle is cleared only at power-up. An Ethernet reset
  // that cleared it would look like a request to the core domain.
  always_ff @(posedge clock or posedge reset_power) begin
    if (reset_power)
      calibration_toggle <= 1'b0;
    else if (writing[L_CONTROL] && write_value[CONTROL_CALIBRATE])
      calibration_toggle <= !calibration_toggle;
  end

endmodule
