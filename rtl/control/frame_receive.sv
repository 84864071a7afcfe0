module frame_receive
  import register_pkg::*;
(
  input  logic              clock,
  input  logic              reset,
  input  logic [47:0]       mac_address,
  input  logic [31:0]       ip_address,

  input  logic              byte_valid,
  input  logic [7:0]        byte_data,
  input  logic              frame_first,
  input  logic              frame_end,
  input  logic              frame_error,

  // two frame slots of 1024 bytes
  output logic [1:0]        slot_full,
  output frame_info_t [1:0] slot_info,
  input  logic [1:0]        slot_release,
  input  logic [10:0]       read_address,
  output logic [7:0]        read_data
);

  localparam int SLOT_BYTES = 1024;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB_20E3;

  // a read never meets a write to the same word, so no collision logic
  (* no_rw_check *) logic [7:0] frame_memory [2 * SLOT_BYTES];

  always_ff @(posedge clock) begin
    read_data <= frame_memory[read_address];
  end

  // byte position, saturating, and a short copy for the header fields
  logic [10:0] position;
  logic [5:0]  field;
  logic        in_header;
  logic [7:0]  previous;
  logic [15:0] pair;
  logic        write_slot;
  logic        slot_open;

  assign pair = {previous, byte_data};

  logic        store;
  logic [10:0] store_address;

  assign store         = byte_valid && (frame_first ? !slot_full[write_slot] : slot_open)
                         && position < 11'(SLOT_BYTES);
  assign store_address = {write_slot, frame_first ? 10'd0 : position[9:0]};

  always_ff @(posedge clock) begin
    if (store) frame_memory[store_address] <= byte_data;
  end

  // fields and checks
  frame_info_t info;
  logic [15:0] udp_length, operation_count;
  logic        arp_type, ipv4_type;
  logic [19:0] header_sum;
  logic [31:0] crc;
  logic        to_us, to_all, arp_ok, ip_ok, echo_ok, request_ok;
  logic [7:0]  protocol;

  function automatic logic [7:0] mac_byte(int index);
    return mac_address[8 * (5 - index) +: 8];
  endfunction

  function automatic logic [7:0] ip_byte(int index);
    return ip_address[8 * (3 - index) +: 8];
  endfunction

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      position   <= '0;
      field      <= '0;
      in_header  <= 1'b0;
      previous   <= '0;
      info       <= '0;
      arp_type   <= 1'b0;
      ipv4_type  <= 1'b0;
      udp_length <= '0;
      operation_count <= '0;
      header_sum <= '0;
      crc        <= '1;
      protocol   <= '0;
    end else if (byte_valid) begin
      previous <= byte_data;
      if (position != '1) position <= position + 1'b1;
      field <= field + 1'b1;
      if (field == '1) in_header <= 1'b0;
      crc <= dmx_pkg::crc32_byte(crc, byte_data);

      if (frame_first) begin
        position   <= 11'd1;
        field      <= 6'd1;
        in_header  <= 1'b1;
        crc        <= dmx_pkg::crc32_byte('1, byte_data);
        header_sum <= '0;
      end else begin
        if (in_header && field >= 6'd6 && field <= 6'd11)
          info.source_mac <= {info.source_mac[39:0], byte_data};
        if (in_header && field == 6'd13) begin
          arp_type  <= pair == 16'h0806;
          ipv4_type <= pair == 16'h0800;
        end

        // ipv4 header sum, one word on every odd byte
        if (in_header && field >= 6'd15 && field <= 6'd33 && field[0])
          header_sum <= header_sum + 20'(pair);

        if (in_header) case (field)
          6'd17: info.ip_length <= pair;
          6'd23: protocol <= byte_data;
          6'd37: info.echo_checksum <= pair;
          6'd39: udp_length <= pair;
          6'd47: info.sequence_number <= pair;
          6'd49: operation_count <= pair;
          default: ;
        endcase

        // source address, at its place for arp or ipv4
        if ((arp_type && in_header && field >= 6'd28 && field <= 6'd31)
            || (ipv4_type && in_header && field >= 6'd26 && field <= 6'd29))
          info.source_ip <= {info.source_ip[23:0], byte_data};
        if (in_header && field == 6'd35) info.source_port <= pair;
      end
    end
  end

  // header checks. Each byte is compared with every value it may have to
  // match, and the flags are cleared from those results a cycle later, so
  // the compares and the field decode each have a cycle.
  logic       check_valid;
  logic [5:0] check_field;
  logic [5:1] mac_match;
  logic [3:0] ip_match;
  logic       broadcast_byte, pair_one, pair_ipv4, pair_arp_sizes, pair_unfragmented;
  logic       pair_port, pair_magic, version_byte, zero_byte, ipv4_byte;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      check_valid       <= 1'b0;
      check_field       <= '0;
      mac_match         <= '0;
      ip_match          <= '0;
      broadcast_byte    <= 1'b0;
      pair_one          <= 1'b0;
      pair_ipv4         <= 1'b0;
      pair_arp_sizes    <= 1'b0;
      pair_unfragmented <= 1'b0;
      pair_port         <= 1'b0;
      pair_magic        <= 1'b0;
      version_byte      <= 1'b0;
      zero_byte         <= 1'b0;
      ipv4_byte         <= 1'b0;
    end else begin
      check_valid       <= byte_valid && !frame_first && in_header;
      check_field       <= field;
      for (int i = 1; i < 6; i++) mac_match[i] <= byte_data == mac_byte(i);
      for (int i = 0; i < 4; i++) ip_match[i] <= byte_data == ip_byte(i);
      broadcast_byte    <= byte_data == 8'hFF;
      pair_one          <= pair == 16'h0001;
      pair_ipv4         <= pair == 16'h0800;
      pair_arp_sizes    <= pair == 16'h0604;
      pair_unfragmented <= pair[13:0] == 14'd0 && !pair[15];
      pair_port         <= pair == UDP_PORT;
      pair_magic        <= pair == MAGIC;
      version_byte      <= byte_data == VERSION;
      zero_byte         <= byte_data == 8'd0;
      ipv4_byte         <= byte_data == 8'h45;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      to_us      <= 1'b0;
      to_all     <= 1'b0;
      arp_ok     <= 1'b0;
      ip_ok      <= 1'b0;
      echo_ok    <= 1'b0;
      request_ok <= 1'b0;
    end else if (byte_valid && frame_first) begin
      to_us      <= byte_data == mac_byte(0);
      to_all     <= byte_data == 8'hFF;
      arp_ok     <= 1'b1;
      ip_ok      <= 1'b1;
      echo_ok    <= 1'b1;
      request_ok <= 1'b1;
    end else if (check_valid) begin
      // ethernet header
      for (int i = 1; i < 6; i++)
        if (check_field == 6'(i) && !mac_match[i]) to_us <= 1'b0;
      if (check_field >= 6'd1 && check_field <= 6'd5 && !broadcast_byte) to_all <= 1'b0;

      case (check_field)
        // arp
        6'd15: if (!pair_one) arp_ok <= 1'b0;
        6'd17: if (!pair_ipv4) arp_ok <= 1'b0;
        6'd19: if (!pair_arp_sizes) arp_ok <= 1'b0;
        6'd21: if (!pair_one) arp_ok <= 1'b0;
        6'd38: if (!ip_match[0]) arp_ok <= 1'b0;
        6'd39: if (!ip_match[1]) arp_ok <= 1'b0;
        6'd40: if (!ip_match[2]) arp_ok <= 1'b0;
        6'd41: if (!ip_match[3]) arp_ok <= 1'b0;
        default: ;
      endcase

      case (check_field)
        // ipv4, no options and no fragments
        6'd14: if (!ipv4_byte) ip_ok <= 1'b0;
        6'd21: if (!pair_unfragmented) ip_ok <= 1'b0;
        6'd30: if (!ip_match[0]) ip_ok <= 1'b0;
        6'd31: if (!ip_match[1]) ip_ok <= 1'b0;
        6'd32: if (!ip_match[2]) ip_ok <= 1'b0;
        6'd33: if (!ip_match[3]) ip_ok <= 1'b0;

        // icmp echo request
        6'd35: if (!pair_ipv4) echo_ok <= 1'b0;
        // the same bytes are the udp destination port
        6'd37: if (!pair_port) request_ok <= 1'b0;

        // the request header
        6'd43: if (!pair_magic) request_ok <= 1'b0;
        6'd44: if (!version_byte) request_ok <= 1'b0;
        6'd45: if (!zero_byte) request_ok <= 1'b0;
        default: ;
      endcase
    end
  end

  // end of frame: the tests take three cycles, well inside the gap before
  // the next frame's first byte. A header flag or a length check may settle
  // only in the end marker's own cycle, which never holds a byte, so each is
  // used through at most one register after that.
  logic        ending, judging, deciding;
  logic [16:0] folded;
  logic        fcs_good, long_enough, ip_fields, icmp, udp, fits, header_good;
  logic        count_in_range, length_matches, length_holds;
  logic        arp_frame, echo_frame, request_frame, frame_wanted, accepted;
  logic [15:0] request_bytes;
  frame_info_t entry;

  assign request_bytes = 16'd8 + {operation_count[12:0], 3'd0};

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      ending        <= 1'b0;
      judging       <= 1'b0;
      deciding      <= 1'b0;
      folded        <= '0;
      fcs_good      <= 1'b0;
      long_enough   <= 1'b0;
      fits          <= 1'b0;
      ip_fields     <= 1'b0;
      icmp          <= 1'b0;
      udp           <= 1'b0;
      count_in_range <= 1'b0;
      length_matches <= 1'b0;
      length_holds   <= 1'b0;
      header_good   <= 1'b0;
      arp_frame     <= 1'b0;
      echo_frame    <= 1'b0;
      request_frame <= 1'b0;
      frame_wanted  <= 1'b0;
    end else begin
      ending        <= frame_end;
      judging       <= ending;
      deciding      <= judging;

      folded        <= {1'b0, header_sum[15:0]} + 17'(header_sum[19:16]);
      fcs_good      <= crc == FCS_RESIDUE && !frame_error;
      long_enough   <= {5'd0, position} >= 16'd18 + info.ip_length;
      fits          <= position <= 11'(SLOT_BYTES);
      ip_fields     <= ipv4_type && info.ip_length >= 16'd28;
      icmp          <= protocol == 8'd1;
      udp           <= protocol == 8'd17;
      count_in_range <= operation_count >= 16'd1 && operation_count <= 16'(MAX_OPERATIONS);
      length_matches <= udp_length == info.ip_length - 16'd20;
      length_holds   <= udp_length >= 16'd8 + request_bytes;

      header_good   <= (folded[15:0] + 16'(folded[16])) == 16'hFFFF;
      arp_frame     <= (to_us || to_all) && arp_type && arp_ok && fcs_good && fits;
      echo_frame    <= to_us && ip_ok && ip_fields && long_enough && icmp && echo_ok && fcs_good && fits;
      request_frame <= to_us && ip_ok && ip_fields && long_enough && udp && request_ok && count_in_range
                       && length_matches && length_holds && fcs_good && fits;

      frame_wanted  <= arp_frame || (header_good && (echo_frame || request_frame));
    end
  end

  always_comb begin
    entry            = info;
    entry.kind       = frame_kind_t'(arp_frame ? FRAME_ARP : echo_frame ? FRAME_ECHO : FRAME_REQUEST);
    entry.operations = operation_count[6:0];
    accepted         = deciding && slot_open && frame_wanted;
  end

  // slots fill and empty in turn
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_slot <= 1'b0;
      slot_open  <= 1'b0;
      slot_full  <= '0;
      slot_info  <= '0;
    end else begin
      if (byte_valid && frame_first)
        slot_open <= !slot_full[write_slot];
      for (int i = 0; i < 2; i++)
        if (slot_release[i]) slot_full[i] <= 1'b0;
      if (accepted) begin
        slot_full[write_slot] <= 1'b1;
        slot_info[write_slot] <= entry;
        write_slot            <= !write_slot;
        slot_open             <= 1'b0;
      end
    end
  end

endmodule
