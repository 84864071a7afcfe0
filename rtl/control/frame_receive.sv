module frame_receive
  import register_pkg::*;
(
  input  logic              clock,
  input  logic              reset,
  input  logic [47:0]       mac_address_in,
  input  logic [31:0]       ip_address_in,

  input  logic              rx_valid,
  input  logic [7:0]        rx_data,
  input  logic              rx_first,
  input  logic              rx_end,
  input  logic              rx_error,

  // two frame slots of 1024 bytes
  output logic [1:0]        slot_full,
  output frame_info_t [1:0] slot_info,
  input  logic [1:0]        slot_release,
  input  logic [10:0]       read_address,
  output logic [7:0]        read_data
);

  localparam int SLOT_BYTES = 1024;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB_20E3;

  // input registers
  // The receiver and the engine may be placed far from here, so the bytes and
  // the addresses in use are taken into registers before any logic sees them.
  logic        byte_valid, frame_first, frame_end, frame_error;
  logic [7:0]  byte_data;
  logic [47:0] mac_address;
  logic [31:0] ip_address;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      byte_valid  <= 1'b0;
      byte_data   <= '0;
      frame_first <= 1'b0;
      frame_end   <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      byte_valid  <= rx_valid;
      byte_data   <= rx_data;
      frame_first <= rx_first;
      frame_end   <= rx_end;
      frame_error <= rx_error;
    end
  end

  always_ff @(posedge clock) begin
    mac_address <= mac_address_in;
    ip_address  <= ip_address_in;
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

  // frame memory, the read two cycles behind its address
`ifdef SYNTHESIS
  // Yosys leaves the output register in the fabric, and the 5 ns from the
  // clock to the data of the bare block leaves no room for the route to the
  // engine, so the block is placed by hand with REGMODE_B "OUTREG".
  logic [13:0] write_word, read_word;
  logic [8:0]  memory_out;

  assign write_word = {store_address, 3'b000};
  assign read_word  = {read_address, 3'b000};
  assign read_data  = memory_out[7:0];

  DP16KD #(
    .DATA_WIDTH_A (9),
    .DATA_WIDTH_B (9),
    .REGMODE_A    ("NOREG"),
    .REGMODE_B    ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .GSR          ("AUTO")
  ) frame_memory (
    .CLKA (clock), .CEA (1'b1), .OCEA (1'b1), .WEA (store), .RSTA (1'b0),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .ADA13 (write_word[13]), .ADA12 (write_word[12]), .ADA11 (write_word[11]), .ADA10 (write_word[10]),
    .ADA9 (write_word[9]), .ADA8 (write_word[8]), .ADA7 (write_word[7]), .ADA6 (write_word[6]),
    .ADA5 (write_word[5]), .ADA4 (write_word[4]), .ADA3 (write_word[3]), .ADA2 (write_word[2]),
    .ADA1 (write_word[1]), .ADA0 (write_word[0]),
    .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
    .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0), .DIA8 (1'b0),
    .DIA7 (byte_data[7]), .DIA6 (byte_data[6]), .DIA5 (byte_data[5]), .DIA4 (byte_data[4]),
    .DIA3 (byte_data[3]), .DIA2 (byte_data[2]), .DIA1 (byte_data[1]), .DIA0 (byte_data[0]),
    .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (), .DOA11 (), .DOA10 (),
    .DOA9 (), .DOA8 (), .DOA7 (), .DOA6 (), .DOA5 (), .DOA4 (), .DOA3 (), .DOA2 (),
    .DOA1 (), .DOA0 (),

    .CLKB (clock), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADB13 (read_word[13]), .ADB12 (read_word[12]), .ADB11 (read_word[11]), .ADB10 (read_word[10]),
    .ADB9 (read_word[9]), .ADB8 (read_word[8]), .ADB7 (read_word[7]), .ADB6 (read_word[6]),
    .ADB5 (read_word[5]), .ADB4 (read_word[4]), .ADB3 (read_word[3]), .ADB2 (read_word[2]),
    .ADB1 (read_word[1]), .ADB0 (read_word[0]),
    .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
    .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
    .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
    .DOB17 (), .DOB16 (), .DOB15 (), .DOB14 (), .DOB13 (), .DOB12 (), .DOB11 (), .DOB10 (),
    .DOB9 (), .DOB8 (memory_out[8]), .DOB7 (memory_out[7]), .DOB6 (memory_out[6]),
    .DOB5 (memory_out[5]), .DOB4 (memory_out[4]), .DOB3 (memory_out[3]), .DOB2 (memory_out[2]),
    .DOB1 (memory_out[1]), .DOB0 (memory_out[0])
  );
`else
  // a read never meets a write to the same word, so no collision logic
  logic [7:0] frame_memory [2 * SLOT_BYTES];
  logic [7:0] memory_out;

  always_ff @(posedge clock) begin
    if (store) frame_memory[store_address] <= byte_data;
    memory_out <= frame_memory[read_address];
    read_data  <= memory_out;
  end
`endif

  // fields and checks
  frame_info_t info;
  logic [15:0] udp_length, operation_count;
  logic        arp_type, ipv4_type;
  logic [19:0] header_sum;
  logic [31:0] crc;
  logic        to_us, to_all, arp_ok, ip_ok, echo_ok, request_ok, udp_unchecked;
  logic [7:0]  protocol;

  function automatic logic [7:0] mac_byte(int index);
    return mac_address[8 * (5 - index) +: 8];
  endfunction

  function automatic logic [7:0] ip_byte(int index);
    return ip_address[8 * (3 - index) +: 8];
  endfunction

  // header place of the byte at the input
  // at[k] is set while the next byte is byte k of the header, and each span
  // flag while it falls in that span, so every field is taken on a single
  // registered flag. at[] shifts by one for each byte and runs out after byte
  // 63, which ends the header.
  logic [63:0] at;
  logic        mac_span, sum_span, arp_ip_span, ipv4_ip_span, udp_span, udp_final;
  logic [15:0] udp_before_last;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      at           <= '0;
      mac_span     <= 1'b0;
      sum_span     <= 1'b0;
      arp_ip_span  <= 1'b0;
      ipv4_ip_span <= 1'b0;
      udp_span     <= 1'b0;
      udp_final    <= 1'b0;
    end else if (byte_valid) begin
      if (frame_first) begin
        at           <= 64'd2;
        mac_span     <= 1'b0;
        sum_span     <= 1'b0;
        arp_ip_span  <= 1'b0;
        ipv4_ip_span <= 1'b0;
        udp_span     <= 1'b0;
        udp_final    <= 1'b0;
      end else begin
        at           <= at << 1;
        mac_span     <= at[5] || (mac_span && !at[11]);
        sum_span     <= at[14] || (sum_span && !at[33]);
        arp_ip_span  <= at[27] || (arp_ip_span && !at[31]);
        ipv4_ip_span <= at[25] || (ipv4_ip_span && !at[29]);
        udp_span     <= at[25] || (udp_span && !udp_final);
        udp_final    <= {5'd0, position} == udp_before_last;
      end
    end
  end

  logic taking;

  assign taking = byte_valid && !frame_first;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      position   <= '0;
      field      <= '0;
      in_header  <= 1'b0;
      previous   <= '0;
      header_sum <= '0;
      crc        <= '1;
    end else if (byte_valid) begin
      previous <= byte_data;
      if (position != '1) position <= position + 1'b1;
      field <= field + 1'b1;
      if (at[63]) in_header <= 1'b0;
      crc <= dmx_pkg::crc32_byte(crc, byte_data);

      // ipv4 header sum, one word on every odd byte
      if (sum_span && field[0]) header_sum <= header_sum + 20'(pair);

      if (frame_first) begin
        position   <= 11'd1;
        field      <= 6'd1;
        in_header  <= 1'b1;
        crc        <= dmx_pkg::crc32_byte('1, byte_data);
        header_sum <= '0;
      end
    end
  end

  // header fields
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      info            <= '0;
      protocol        <= '0;
      udp_length      <= '0;
      operation_count <= '0;
    end else begin
      if (taking && mac_span) info.source_mac <= {info.source_mac[39:0], byte_data};
      if (taking && at[17]) info.ip_length <= pair;
      if (taking && at[23]) protocol <= byte_data;
      if (taking && at[37]) info.echo_checksum <= pair;
      if (taking && at[39]) udp_length <= pair;
      if (taking && at[47]) info.sequence_number <= pair;
      if (taking && at[49]) operation_count <= pair;

      // source address, at its place for arp or ipv4
      if (taking && ((arp_type && arp_ip_span) || (ipv4_type && ipv4_ip_span)))
        info.source_ip <= {info.source_ip[23:0], byte_data};
      if (taking && at[35]) info.source_port <= pair;
    end
  end

  // header checks. Each byte is compared with every value it may have to
  // match, and the flags are cleared from those results a cycle later, so
  // the compares have a cycle and the byte's place comes from at[].
  logic        check_valid;
  logic [63:0] check_at;
  logic [5:1] mac_match;
  logic [3:0] ip_match;
  logic       broadcast_byte, pair_one, pair_ipv4, pair_arp, pair_arp_sizes, pair_unfragmented;
  logic       pair_port, pair_magic, pair_zero, version_byte, zero_byte, ipv4_byte;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      check_valid       <= 1'b0;
      check_at          <= '0;
      mac_match         <= '0;
      ip_match          <= '0;
      broadcast_byte    <= 1'b0;
      pair_one          <= 1'b0;
      pair_ipv4         <= 1'b0;
      pair_arp          <= 1'b0;
      pair_arp_sizes    <= 1'b0;
      pair_unfragmented <= 1'b0;
      pair_port         <= 1'b0;
      pair_magic        <= 1'b0;
      pair_zero         <= 1'b0;
      version_byte      <= 1'b0;
      zero_byte         <= 1'b0;
      ipv4_byte         <= 1'b0;
    end else begin
      check_valid       <= taking && in_header;
      check_at          <= at;
      for (int i = 1; i < 6; i++) mac_match[i] <= byte_data == mac_byte(i);
      for (int i = 0; i < 4; i++) ip_match[i] <= byte_data == ip_byte(i);
      broadcast_byte    <= byte_data == 8'hFF;
      pair_one          <= pair == 16'h0001;
      pair_ipv4         <= pair == 16'h0800;
      pair_arp          <= pair == 16'h0806;
      pair_arp_sizes    <= pair == 16'h0604;
      pair_unfragmented <= pair[13:0] == 14'd0 && !pair[15];
      pair_port         <= pair == UDP_PORT;
      pair_magic        <= pair == MAGIC;
      pair_zero         <= pair == 16'd0;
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
      udp_unchecked <= 1'b0;
    end else if (byte_valid && frame_first) begin
      to_us      <= byte_data == mac_byte(0);
      to_all     <= byte_data == 8'hFF;
      arp_ok     <= 1'b1;
      ip_ok      <= 1'b1;
      echo_ok    <= 1'b1;
      request_ok <= 1'b1;
      udp_unchecked <= 1'b0;
    end else if (check_valid) begin
      // ethernet header
      for (int i = 1; i < 6; i++)
        if (check_at[i] && !mac_match[i]) to_us <= 1'b0;
      if (|check_at[5:1] && !broadcast_byte) to_all <= 1'b0;

      // arp
      if ((check_at[15] && !pair_one) || (check_at[17] && !pair_ipv4)
          || (check_at[19] && !pair_arp_sizes) || (check_at[21] && !pair_one)
          || (check_at[38] && !ip_match[0]) || (check_at[39] && !ip_match[1])
          || (check_at[40] && !ip_match[2]) || (check_at[41] && !ip_match[3]))
        arp_ok <= 1'b0;

      // ipv4, no options and no fragments
      if ((check_at[14] && !ipv4_byte) || (check_at[21] && !pair_unfragmented)
          || (check_at[30] && !ip_match[0]) || (check_at[31] && !ip_match[1])
          || (check_at[32] && !ip_match[2]) || (check_at[33] && !ip_match[3]))
        ip_ok <= 1'b0;

      // icmp echo request
      if (check_at[35] && !pair_ipv4) echo_ok <= 1'b0;

      // the udp destination port (the same bytes as the echo's type and
      // code), then the request header
      if ((check_at[37] && !pair_port) || (check_at[43] && !pair_magic)
          || (check_at[44] && !version_byte) || (check_at[45] && !zero_byte))
        request_ok <= 1'b0;

      // a udp checksum of zero means none
      if (check_at[41]) udp_unchecked <= pair_zero;
    end
  end

  // frame type, taken a cycle after byte 13 and long before its first use
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      arp_type  <= 1'b0;
      ipv4_type <= 1'b0;
    end else if (check_valid && check_at[13]) begin
      arp_type  <= pair_arp;
      ipv4_type <= pair_ipv4;
    end
  end

  // udp checksum
  // Each byte goes into its own half of the word, which pads an odd datagram.
  // The protocol and UDP length of the pseudo-header are replaced by the IPv4
  // total length (bytes 16 and 17) and a start value of 0xFFFC (17 - 20 in
  // ones' complement), and the datagram is taken to end where the total length
  // ends it. Both rely on the length check, which holds the UDP length at the
  // total length less 20.
  //
  // The carry out is added back with the next byte, so the sum stays below
  // 0x1FF00 and is good exactly when it reads 0x0FFFF.
  logic [7:0]  udp_byte;
  logic        udp_take, udp_high, udp_low;
  logic [16:0] udp_sum;
  logic        udp_sum_good;

  assign udp_take = taking && (udp_span || at[16] || at[17]);

  // The byte and its half are registered before the sum, and the sum starts
  // on at[2], so the input byte and the frame markers keep a small fanout.
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      udp_byte     <= '0;
      udp_high     <= 1'b0;
      udp_low      <= 1'b0;
      udp_sum      <= '0;
      udp_sum_good <= 1'b0;
    end else begin
      udp_byte <= byte_data;
      udp_high <= udp_take && !position[0];
      udp_low  <= udp_take && position[0];

      if (at[2]) udp_sum <= 17'h0_FFFC;
      else udp_sum <= {1'b0, udp_sum[15:0]} + {1'b0, udp_high ? udp_byte : 8'd0, udp_low ? udp_byte : 8'd0}
                      + 17'(udp_sum[16]);

      // ready three cycles after the last byte of the datagram, while the FCS
      // keeps the end marker at least five cycles behind that byte
      udp_sum_good <= udp_unchecked || udp_sum == 17'h0_FFFF;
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
  logic [15:0] request_bytes, frame_need, payload_need, udp_need;
  frame_info_t entry;

  assign request_bytes = 16'd8 + {operation_count[12:0], 3'd0};

  // The lengths that the checks compare against are added a cycle ahead of
  // the compare. Their fields lie at least 12 bytes before the end of any
  // frame long enough to pass, so the sums are settled by then.
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      frame_need   <= '0;
      payload_need <= '0;
      udp_need     <= '0;
      udp_before_last <= '0;
    end else begin
      frame_need   <= 16'd18 + info.ip_length;
      payload_need <= info.ip_length - 16'd20;
      udp_need     <= 16'd8 + request_bytes;
      udp_before_last <= 16'd12 + info.ip_length;
    end
  end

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
      long_enough   <= {5'd0, position} >= frame_need;
      fits          <= position <= 11'(SLOT_BYTES);
      ip_fields     <= ipv4_type && info.ip_length >= 16'd28;
      icmp          <= protocol == 8'd1;
      udp           <= protocol == 8'd17;
      count_in_range <= operation_count >= 16'd1 && operation_count <= 16'(MAX_OPERATIONS);
      length_matches <= udp_length == payload_need;
      length_holds   <= udp_length >= udp_need;

      header_good   <= (folded[15:0] + 16'(folded[16])) == 16'hFFFF;
      arp_frame     <= (to_us || to_all) && arp_type && arp_ok && fcs_good && fits;
      echo_frame    <= to_us && ip_ok && ip_fields && long_enough && icmp && echo_ok && fcs_good && fits;
      request_frame <= to_us && ip_ok && ip_fields && long_enough && udp && request_ok && count_in_range
                       && length_matches && length_holds && udp_sum_good && fcs_good && fits;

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
