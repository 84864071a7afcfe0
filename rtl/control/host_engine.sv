module host_engine
  import register_pkg::*;
(
  input  logic              clock,
  input  logic              reset,
  input  logic [47:0]       mac_address_in,
  input  logic [31:0]       ip_address_in,

  input  logic [1:0]        slot_full,
  input  frame_info_t [1:0] slot_info,
  output logic [1:0]        slot_release,
  output logic [10:0]       buffer_address,
  input  logic [7:0]        buffer_data,

  output logic              access_start,
  output logic              access_write,
  output logic [15:0]       access_address,
  output logic [31:0]       access_data,
  input  logic              access_done,
  input  logic [31:0]       access_result,
  input  logic [1:0]        access_status,

  output logic              tx_valid,
  output logic [7:0]        tx_data,
  output logic              tx_last,
  input  logic              tx_busy
);

  localparam int REQUEST_HEADER = 50;
  localparam int ECHO_HEADER    = 38;

  typedef enum logic [3:0] {
    IDLE, DISPATCH, COMPARE, LOOKUP, JUDGE, FETCH, ACCESS, WAIT, STORE, SUM, SEND, FINISH
  } state_t;

  // The addresses in use come from the register master, which may be placed
  // far away, so the header logic takes them from copies of its own.
  logic [47:0] mac_address;
  logic [31:0] ip_address;

  always_ff @(posedge clock) begin
    mac_address <= mac_address_in;
    ip_address  <= ip_address_in;
  end

  state_t      state;
  logic [3:0]  step;
  logic        read_slot;
  frame_info_t frame;

  // client table
  logic [CLIENTS-1:0]       client_valid;
  logic [CLIENTS-1:0][31:0] client_ip;
  logic [CLIENTS-1:0][15:0] client_port;
  logic [CLIENTS-1:0][15:0] client_sequence;
  logic [CLIENTS-1:0][6:0]  client_count;
  logic [CLIENTS-1:0][1:0]  client_age;
  logic [CLIENTS-1:0][2:0]  field_equal;
  logic [CLIENTS-1:0]       match;
  logic [1:0]               entry, victim;
  logic                     hit;
  logic [15:0]              distance;
  logic [CLIENTS-1:0][15:0] distances;

  always_comb begin
    victim = '0;
    for (int e = CLIENTS - 1; e >= 0; e--)
      if (client_age[e] == 2'(CLIENTS - 1)) victim = 2'(e);
    for (int e = CLIENTS - 1; e >= 0; e--)
      if (!client_valid[e]) victim = 2'(e);
  end

  // operations
  logic [7:0]  buffer_byte;
  logic [31:0] store_word;
  logic [6:0]  operation;
  logic        final_operation;
  logic [63:0] request;
  logic        failed;
  logic [1:0]  result_status;
  logic [31:0] result_value;

  logic [8:0]  store_address;
  logic [31:0] store_data;
  logic        store_write;

  // reply header fields
  logic [15:0] ip_total, udp_length, ip_checksum, echo_checksum, reply_sequence;
  logic [16:0] echo_total;
  logic [6:0]  reply_count;
  logic [19:0] sum, sum_a, sum_b, address_sum, source_sum;
  logic [10:0] last_position, before_last;
  logic        final_byte;
  logic [7:0]  protocol;

  assign protocol = frame.kind == FRAME_ECHO ? 8'd1 : 8'd17;

  // sender
  logic [10:0] position, body;
  logic        sending;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state           <= IDLE;
      step            <= '0;
      read_slot       <= 1'b0;
      frame           <= '0;
      slot_release    <= '0;
      client_valid    <= '0;
      client_ip       <= '0;
      client_port     <= '0;
      client_sequence <= '0;
      client_count    <= '0;
      for (int e = 0; e < CLIENTS; e++) client_age[e] <= 2'(e);
      field_equal     <= '0;
      match           <= '0;
      entry           <= '0;
      hit             <= 1'b0;
      distance        <= '0;
      distances       <= '0;
      operation       <= '0;
      final_operation <= 1'b0;
      buffer_address  <= '0;
      request         <= '0;
      failed          <= 1'b0;
      result_status   <= '0;
      result_value    <= '0;
      access_start    <= 1'b0;
      access_write    <= 1'b0;
      access_address  <= '0;
      access_data     <= '0;
      ip_total        <= '0;
      udp_length      <= '0;
      ip_checksum     <= '0;
      echo_checksum   <= '0;
      echo_total      <= '0;
      reply_sequence  <= '0;
      reply_count     <= '0;
      sum             <= '0;
      sum_a           <= '0;
      sum_b           <= '0;
      address_sum     <= '0;
      source_sum      <= '0;
      last_position   <= '0;
      before_last     <= '0;
      final_byte      <= 1'b0;
      position        <= '0;
      body            <= '0;
      sending         <= 1'b0;
    end else begin
      slot_release <= '0;
      access_start <= 1'b0;
      step         <= step + 1'b1;

      // checksum terms of the addresses, which hold still through the sum
      address_sum <= 20'({8'h45, 8'h00}) + 20'({8'd64, 8'd0}) + 20'(ip_address[31:16])
                     + 20'(ip_address[15:0]);
      source_sum  <= 20'(frame.source_ip[31:16]) + 20'(frame.source_ip[15:0]);

      // the reply checksum's adder, in every cycle; the SUM steps load its operands
      sum <= sum_a + sum_b;

      // the last byte is flagged from the position before it, because the
      // compare would otherwise stand before the state; the last position is
      // set long before the reply starts
      before_last <= last_position - 1'b1;
      final_byte  <= sending && position == before_last;

      case (state)
        IDLE:
          if (slot_full[read_slot] && !slot_release[read_slot]) begin
            frame <= slot_info[read_slot];
            state <= DISPATCH;
          end

        DISPATCH: begin
          step <= '0;
          case (frame.kind)
            FRAME_ARP: begin
              last_position <= 11'd41;
              state        <= SEND;
            end
            FRAME_ECHO: begin
              ip_total     <= frame.ip_length;
              last_position <= 11'(frame.ip_length) + 11'd13;
              state        <= SUM;
            end
            default: begin
              for (int e = 0; e < CLIENTS; e++) begin
                field_equal[e] <= {16'(client_ip[e] >> 16) == frame.source_ip[31:16],
                                   16'(client_ip[e]) == frame.source_ip[15:0],
                                   client_port[e] == frame.source_port};
                distances[e]   <= frame.sequence_number - client_sequence[e];
              end
              state <= COMPARE;
            end
          endcase
        end

        // the client compare is split over two cycles
        COMPARE: begin
          for (int e = 0; e < CLIENTS; e++) match[e] <= client_valid[e] && &field_equal[e];
          state <= LOOKUP;
        end

        LOOKUP: begin
          hit   <= |match;
          entry <= victim;
          for (int e = 0; e < CLIENTS; e++)
            if (match[e]) begin
              entry    <= 2'(e);
              distance <= distances[e];
            end
          state <= JUDGE;
        end

        JUDGE: begin
          step          <= '0;
          operation     <= '0;
          buffer_address <= {read_slot, 10'(REQUEST_HEADER)};
          failed        <= 1'b0;
          if (!hit || (distance != 16'd0 && !distance[15])) begin
            client_valid[entry]    <= 1'b1;
            client_ip[entry]       <= frame.source_ip;
            client_port[entry]     <= frame.source_port;
            client_sequence[entry] <= frame.sequence_number;
            client_count[entry]    <= frame.operations;
            state                  <= FETCH;
          end else if (distance == 16'd0) begin
            state <= SUM;
          end else begin
            state <= FINISH;
          end
          if (!hit || !distance[15]) begin
            for (int e = 0; e < CLIENTS; e++)
              if (client_age[e] < client_age[entry]) client_age[e] <= client_age[e] + 1'b1;
            client_age[entry] <= '0;
          end
        end

        // eight bytes of one operation, two cycles behind their addresses
        FETCH: begin
          if (step >= 4'd2) request <= {request[55:0], buffer_byte};
          if (step < 4'd8) buffer_address[9:0] <= buffer_address[9:0] + 1'b1;
          if (step == 4'd9) state <= ACCESS;
        end

        ACCESS: begin
          step            <= '0;
          final_operation <= operation + 1'b1 == frame.operations;
          result_value <= request[31:0];
          if (failed) begin
            result_status <= STATUS_SKIPPED;
            state         <= STORE;
          end else if (request[63:56] == OPCODE_READ || request[63:56] == OPCODE_WRITE) begin
            access_start   <= 1'b1;
            access_write   <= request[63:56] == OPCODE_WRITE;
            access_address <= request[47:32];
            access_data    <= request[31:0];
            state          <= WAIT;
          end else begin
            result_status <= STATUS_NO_REGISTER;
            failed        <= 1'b1;
            state         <= STORE;
          end
        end

        WAIT: begin
          step <= '0;
          if (access_done) begin
            result_value  <= access_result;
            result_status <= access_status;
            if (access_status != STATUS_DONE) failed <= 1'b1;
            state <= STORE;
          end
        end

        // opcode, status and address, then the value
        STORE:
          if (step == 4'd1) begin
            operation <= operation + 1'b1;
            step      <= '0;
            state     <= state_t'(final_operation ? SUM : FETCH);
          end

        // ip header checksum of the reply
        SUM: begin
          case (step)
            // the entry's count is taken first and the lengths from it, so
            // that the entry choice and the adds fall in different cycles
            4'd0: begin
              reply_sequence <= client_sequence[entry];
              reply_count    <= client_count[entry];
              sum_a <= address_sum;
              sum_b <= 20'(protocol);
            end
            4'd1:
              if (frame.kind == FRAME_REQUEST) begin
                ip_total     <= 16'd36 + {6'd0, reply_count, 3'd0};
                udp_length   <= 16'd16 + {6'd0, reply_count, 3'd0};
                last_position <= 11'(REQUEST_HEADER - 1) + {1'b0, reply_count, 3'd0};
              end
            // the adder takes its operands from registers only, loaded in the
            // step before its sum is taken
            4'd2: begin
              sum_a <= sum;
              sum_b <= 20'(ip_total);
            end
            4'd4: begin
              sum_a <= sum;
              sum_b <= source_sum;
            end
            4'd6, 4'd8: begin
              sum_a <= 20'(sum[15:0]);
              sum_b <= 20'(sum[19:16]);
            end
            4'd10: begin
              ip_checksum <= ~sum[15:0];
              step        <= '0;
              state       <= SEND;
            end
            default: ;
          endcase
          // two adders in a row, a register between them; the frame holds still through SUM
          echo_total    <= {1'b0, ~frame.echo_checksum} + 17'h0F7FF;
          echo_checksum <= ~(echo_total[15:0] + 16'(echo_total[16]));
        end

        SEND: begin
          if (!sending && !tx_busy) begin
            sending  <= 1'b1;
            position     <= '0;
            body         <= -11'(REQUEST_HEADER);
            buffer_address <= {read_slot, 10'd0};
          end else if (sending) begin
            position     <= position + 1'b1;
            body         <= body + 1'b1;
            buffer_address <= {read_slot, position[9:0] + 10'd1};
            if (final_byte) begin
              sending <= 1'b0;
              state   <= FINISH;
            end
          end
        end

        FINISH: begin
          slot_release[read_slot] <= 1'b1;
          read_slot               <= !read_slot;
          state                   <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The echo reply differs from the request only in its type byte (8 to 0),
  // so its checksum is the request's with 0x0800 added back, in ones'
  // complement: echo_total in one SUM cycle and the folded, inverted sum in
  // the next.

  // reply memory ports; the read has its own address so that the memory maps
  // to two ports with no bypass logic on its output
  logic [8:0]  load_address;
  logic [3:0]  store_spare;

  always_comb begin
    store_write   = state == STORE;
    store_address = {entry, operation[5:0], step[0]};
    store_data    = step[0] ? result_value
                            : {request[63:56], 6'd0, result_status, request[47:32]};
  end

  assign load_address = {entry, body[8:2]};

  // A read never meets a write to the same word. The word leaves the block's
  // own output register, two cycles behind its address.
  buffer_memory #(.WIDTH(36), .ADDRESS_BITS(9)) reply_memory (
    .write_clock   (clock),
    .write_enable  (store_write),
    .write_address (store_address),
    .write_data    ({4'd0, store_data}),
    .read_clock    (clock),
    .read_enable   (1'b1),
    .read_address  (load_address),
    .read_data     ({store_spare, store_word})
  );

  // header bytes
  // first byte in element 49
  logic [49:0][7:0] arp_header, ip_header;

  assign arp_header = {frame.source_mac, mac_address, 16'h0806, 16'h0001, 16'h0800, 8'd6, 8'd4,
                       16'h0002, mac_address, ip_address, frame.source_mac, frame.source_ip, 64'd0};

  always_comb begin
    ip_header = {frame.source_mac, mac_address, 16'h0800, 8'h45, 8'h00, ip_total, 16'h0000,
                 16'h0000, 8'd64, protocol, ip_checksum, ip_address, frame.source_ip,
                 UDP_PORT, frame.source_port, udp_length, 16'h0000, MAGIC, VERSION, 8'h80,
                 reply_sequence, 9'd0, reply_count};
    if (frame.kind == FRAME_ECHO) ip_header[15:12] = {8'h00, 8'h00, echo_checksum};
  end

  // byte pipeline: address, memory, memory register, output. the memory
  // register of either memory is the block's own output register.
  logic        early_valid, early_last, late_valid, late_last;
  logic [1:0]  early_source, late_source;
  logic [1:0]  early_select, late_select;
  logic [7:0]  early_header, late_header;

  // The header is taken whole into a shift register as the frame starts and
  // leaves it a byte a cycle from element 49, so that no 50-way multiplexer
  // lies between a byte counter and the output pipeline.
  logic [49:0][7:0] header_shift;

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      header_shift <= '0;
    else if (state == SEND && !sending && !tx_busy)
      header_shift <= frame.kind == FRAME_ARP ? arp_header : ip_header;
    else if (sending)
      header_shift <= {header_shift[48:0], 8'h00};
  end

  assign buffer_byte = buffer_data;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      early_valid  <= 1'b0;
      early_last   <= 1'b0;
      early_source <= '0;
      early_select <= '0;
      early_header <= '0;
      late_valid   <= 1'b0;
      late_last    <= 1'b0;
      late_source  <= '0;
      late_select  <= '0;
      late_header  <= '0;
      tx_valid     <= 1'b0;
      tx_last      <= 1'b0;
      tx_data      <= '0;
    end else begin
      early_valid  <= sending;
      early_last   <= sending && final_byte;
      early_select <= body[1:0];
      early_header <= header_shift[49];
      if (frame.kind == FRAME_REQUEST && position >= 11'(REQUEST_HEADER))
        early_source <= 2'd2;
      else if (frame.kind == FRAME_ECHO && position >= 11'(ECHO_HEADER))
        early_source <= 2'd1;
      else
        early_source <= 2'd0;

      late_valid  <= early_valid;
      late_last   <= early_last;
      late_select <= early_select;
      late_header <= early_header;
      late_source <= early_source;

      tx_valid <= late_valid;
      tx_last  <= late_last;
      case (late_source)
        2'd1:    tx_data <= buffer_byte;
        2'd2:    tx_data <= store_word[{~late_select, 3'b000} +: 8];
        default: tx_data <= late_header;
      endcase
    end
  end

endmodule
