module flash_spi
  import register_pkg::*;
#(
  parameter int POLL_LIMIT = 1 << 30
) (
  input  logic             clock,
  input  logic             reset,

  // a host command, or the start-up read of the configuration sector
  input  logic             start,
  input  logic             load,
  input  flash_operation_t operation,
  input  logic [23:0]      address,
  input  logic [8:0]       length,
  output logic             busy,
  output logic             finish,
  output flash_result_t    outcome,
  output logic [7:0]       flash_status,
  output logic [23:0]      identification,

  // host side of the page buffer, used only while the engine is idle
  input  logic             buffer_write,
  input  logic [5:0]       buffer_address,
  input  logic [31:0]      buffer_data,
  output logic [31:0]      buffer_read,

  // bytes of a read as they arrive
  output logic             byte_valid,
  output logic [7:0]       byte_data,

  output logic             flash_cs_n,
  output logic             flash_mosi,
  input  logic             flash_miso
);

  localparam int CLOSE_CYCLES = 4;
  localparam int GAP_CYCLES   = 16;
  localparam logic [8:0] CONFIG_BYTES = 9'd20;

  typedef enum logic [2:0] {STEP_IDLE, STEP_ENABLE, STEP_CHECK, STEP_MAIN, STEP_POLL} step_t;
  typedef enum logic [1:0] {WIRE_IDLE, WIRE_SHIFT, WIRE_CLOSE, WIRE_GAP} wire_t;

  step_t            step;
  wire_t            line;
  flash_operation_t job;
  logic [23:0]      job_address;
  logic [8:0]       job_length;
  logic [30:0]      elapsed;

  logic [2:0]  phase, bit_count;
  logic [4:0]  count;
  logic [8:0]  position, next_position, last;
  logic [7:0]  shift_out, shift_in;
  logic        spi_clock = 1'b0;
  logic        clock_out;
  logic        select_n, data_out;
  logic        byte_ready;
  logic [8:0]  ready_position;

  // flash clock pin
  USRMCLK clock_pin (.USRMCLKI(spi_clock), .USRMCLKTS(1'b0));

  // The select, data and clock leave through two more registers each. The
  // first is free to sit between the engine and the configuration pins, so
  // that only routes follow the engine's logic, and the select and data end
  // in the output registers of their I/O cells. The three move together and
  // the flash sees the same waveform, while flash_miso is taken two Ethernet
  // cycles earlier against it.
  //
  // Neither register has a reset: the Ethernet reset net would otherwise
  // have to reach the configuration pins across the die within an Ethernet
  // cycle. They start from the engine's reset values at configuration and
  // take them from the engine, so the select is high and the data and clock
  // low from the second Ethernet clock edge of a reset on.
  logic select_late = 1'b1;
  logic data_late   = 1'b0;
  logic clock_late  = 1'b0;
  (* syn_useioff *) logic select_pin = 1'b1;
  (* syn_useioff *) logic data_pin   = 1'b0;

  always_ff @(posedge clock) begin
    select_late <= select_n;
    data_late   <= data_out;
    clock_late  <= clock_out;
    select_pin  <= select_late;
    data_pin    <= data_late;
    spi_clock   <= clock_late;
  end

  assign flash_cs_n = select_pin;
  assign flash_mosi = data_pin;

  // command bytes
  logic with_address, erase_job;

  assign erase_job = job == FLASH_ERASE_SECTOR || job == FLASH_ERASE_SUBSECTOR;

  function automatic logic addressed(step_t s, flash_operation_t o);
    return s == STEP_MAIN && (o == FLASH_READ || o == FLASH_PROGRAM || o == FLASH_ERASE_SECTOR
                              || o == FLASH_ERASE_SUBSECTOR);
  endfunction

  function automatic logic [7:0] opcode(step_t s, flash_operation_t o);
    case (s)
      STEP_ENABLE: return 8'h06;
      STEP_MAIN:
        case (o)
          FLASH_IDENTIFY:        return 8'h9F;
          FLASH_READ:            return 8'h03;
          FLASH_PROGRAM:         return 8'h02;
          FLASH_ERASE_SECTOR:    return 8'hD8;
          FLASH_ERASE_SUBSECTOR: return 8'h20;
          default:               return 8'h05;
        endcase
      default:     return 8'h05;
    endcase
  endfunction

  function automatic logic [8:0] last_byte(step_t s, flash_operation_t o, logic [8:0] bytes);
    case (s)
      STEP_ENABLE: return 9'd0;
      STEP_MAIN:
        case (o)
          FLASH_IDENTIFY:                            return 9'd3;
          FLASH_READ, FLASH_PROGRAM:                 return 9'd3 + bytes;
          FLASH_ERASE_SECTOR, FLASH_ERASE_SUBSECTOR: return 9'd3;
          default:                                   return 9'd1;
        endcase
      default:     return 9'd1;
    endcase
  endfunction

  assign with_address = addressed(step, job);

  // page buffer, one memory per byte lane; byte 4i + j sits in lane j of word i
  logic [8:0]      data_position;
  logic [7:0]      next_byte, next_byte_held, buffer_byte;
  logic [5:0]      read_word, write_word;
  logic [1:0]      read_lane, write_lane;
  logic            engine_write;
  logic [3:0][7:0] lane_out, word_held;

  assign next_position = position + 1'b1;
  assign data_position = position - 9'd3;

  // The read address and the word are both registered, so the host's address
  // and the engine's index meet before a register. The engine takes its next
  // byte 64 cycles after the position moves, and the host takes the word in
  // the third cycle of its access.
  always_ff @(posedge clock) begin
    read_word <= busy ? data_position[7:2] : buffer_address;
    read_lane <= data_position[1:0];
    word_held <= lane_out;
  end

  assign buffer_read = word_held;
  assign buffer_byte = word_held[~read_lane];

  // The write port is registered as well and writes a cycle late. A host
  // write lands before the next access can read, and the engine never reads
  // the bytes it writes.
  logic [3:0]      write_enable;
  logic [5:0]      write_address;
  logic [3:0][7:0] write_value;

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      write_enable[lane]    <= busy ? engine_write && write_lane == 2'(lane) : buffer_write;
      write_value[3 - lane] <= busy ? shift_in : buffer_data[8 * (3 - lane) +: 8];
    end
    write_address <= busy ? write_word : buffer_address;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic [7:0] memory [64];

    always_ff @(posedge clock) begin
      if (write_enable[lane]) memory[write_address] <= write_value[3 - lane];
    end

    assign lane_out[3 - lane] = memory[read_word];
  end

  // address bytes follow the opcode, position 0 being the opcode. The source
  // of the next byte is registered as well, beside the word it may select.
  typedef enum logic [2:0] {FROM_HIGH, FROM_MIDDLE, FROM_LOW, FROM_BUFFER, FROM_ZERO} source_t;

  source_t byte_source;

  always_ff @(posedge clock) begin
    if (with_address && position == 9'd0)
      byte_source <= FROM_HIGH;
    else if (with_address && position == 9'd1)
      byte_source <= FROM_MIDDLE;
    else if (with_address && position == 9'd2)
      byte_source <= FROM_LOW;
    else if (step == STEP_MAIN && job == FLASH_PROGRAM)
      byte_source <= FROM_BUFFER;
    else
      byte_source <= FROM_ZERO;
  end

  always_comb begin
    case (byte_source)
      FROM_HIGH:   next_byte = job_address[23:16];
      FROM_MIDDLE: next_byte = job_address[15:8];
      FROM_LOW:    next_byte = job_address[7:0];
      FROM_BUFFER: next_byte = buffer_byte;
      default:     next_byte = 8'h00;
    endcase
  end

  always_ff @(posedge clock) next_byte_held <= next_byte;

  // received bytes, one cycle after their last bit
  assign engine_write = byte_ready && step == STEP_MAIN && job == FLASH_READ && ready_position >= 9'd4;
  assign write_word   = 6'((ready_position - 9'd4) >> 2);
  assign write_lane   = 2'(ready_position - 9'd4);

  // The flash shifts its data out on the falling edge of its clock. MISO is
  // sampled on the edge that drops the clock again, a whole clock period
  // after the bit left the flash, so the delays of USRMCLK and the pads need
  // not be known. The flash cannot change the bit before it sees that edge.
  logic             begin_step, end_operation;
  step_t            new_step, start_step, plan_step, planned_step;
  flash_result_t    plan_result, planned_result;
  logic [7:0]       first_byte, main_opcode, planned_first;
  logic [8:0]       main_last, new_last, planned_last;
  logic             starting, poll_expired;
  logic             plan_begin, plan_end, planned_begin, planned_end;

  assign start_step = step_t'(job == FLASH_PROGRAM || erase_job ? STEP_ENABLE : STEP_MAIN);
  assign new_step   = step_t'(starting ? start_step : planned_step);
  assign first_byte = starting ? (start_step == STEP_MAIN ? main_opcode : opcode(STEP_ENABLE, job))
                               : planned_first;
  assign new_last   = starting ? (start_step == STEP_MAIN ? main_last : last_byte(STEP_ENABLE, job, job_length))
                               : planned_last;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      step           <= STEP_IDLE;
      line           <= WIRE_IDLE;
      job            <= FLASH_NONE;
      job_address    <= '0;
      job_length     <= '0;
      elapsed        <= '0;
      starting       <= 1'b0;
      poll_expired   <= 1'b0;
      main_opcode    <= '0;
      main_last      <= '0;
      busy           <= 1'b0;
      finish         <= 1'b0;
      outcome        <= RESULT_NONE;
      flash_status   <= '0;
      identification <= '0;
      byte_valid     <= 1'b0;
      byte_data      <= '0;
      select_n       <= 1'b1;
      data_out       <= 1'b0;
      clock_out      <= 1'b0;
      phase          <= '0;
      bit_count      <= '0;
      count          <= '0;
      position       <= '0;
      last           <= '0;
      shift_out      <= '0;
      shift_in       <= '0;
      byte_ready     <= 1'b0;
      ready_position <= '0;
    end else begin
      finish     <= 1'b0;
      byte_valid <= 1'b0;
      byte_ready <= 1'b0;

      if (step == STEP_POLL && !poll_expired) elapsed <= elapsed + 1'b1;
      poll_expired <= elapsed >= 31'(POLL_LIMIT);

      // bytes in
      if (byte_ready) begin
        if (step != STEP_MAIN || job == FLASH_READ_STATUS) begin
          if (ready_position == 9'd1) flash_status <= shift_in;
        end else if (job == FLASH_IDENTIFY && ready_position != '0) begin
          identification <= {identification[15:0], shift_in};
        end else if (job == FLASH_READ && ready_position >= 9'd4) begin
          byte_valid <= 1'b1;
          byte_data  <= shift_in;
        end
      end

      case (line)
        WIRE_SHIFT: begin
          phase <= phase + 1'b1;
          if (phase == 3'd3) clock_out <= 1'b1;
          if (phase == 3'd7) begin
            clock_out <= 1'b0;
            shift_in  <= {shift_in[6:0], flash_miso};
            bit_count <= bit_count + 1'b1;
            if (bit_count == 3'd7) begin
              byte_ready     <= 1'b1;
              ready_position <= position;
              if (position == last) begin
                count <= 5'(CLOSE_CYCLES - 1);
                line  <= WIRE_CLOSE;
              end else begin
                position   <= next_position;
                shift_out  <= next_byte_held;
                data_out <= next_byte_held[7];
              end
            end else begin
              shift_out  <= shift_out << 1;
              data_out <= shift_out[6];
            end
          end
        end

        // the select rises half a bit after the last falling clock edge
        WIRE_CLOSE: begin
          count <= count - 1'b1;
          if (count == '0) begin
            select_n <= 1'b1;
            data_out <= 1'b0;
            count      <= 5'(GAP_CYCLES - 1);
            line       <= WIRE_GAP;
          end
        end

        WIRE_GAP: begin
          count <= count - 1'b1;
          if (count == '0) line <= WIRE_IDLE;
        end

        default: ;
      endcase

      // steps of an operation
      if (begin_step) begin
        step       <= new_step;
        line       <= WIRE_SHIFT;
        select_n <= 1'b0;
        phase      <= '0;
        bit_count  <= '0;
        position   <= '0;
        last       <= new_last;
        shift_out  <= first_byte;
        data_out <= first_byte[7];
        if (step == STEP_MAIN) elapsed <= '0;
      end

      starting <= (start || load) && !busy;
      if ((start || load) && !busy) begin
        busy        <= 1'b1;
        job         <= flash_operation_t'(load ? FLASH_READ : operation);
        job_address <= load ? CONFIG_SECTOR : address;
        job_length  <= load ? CONFIG_BYTES : length;
        main_opcode <= opcode(STEP_MAIN, flash_operation_t'(load ? FLASH_READ : operation));
        main_last   <= load ? last_byte(STEP_MAIN, FLASH_READ, CONFIG_BYTES)
                            : last_byte(STEP_MAIN, operation, length);
      end

      if (end_operation) begin
        step    <= STEP_IDLE;
        busy    <= 1'b0;
        finish  <= 1'b1;
        outcome <= planned_result;
      end
    end
  end

  // next step when the line is idle again. An operation begins a cycle after
  // its start, from the registered job with the opcode and last byte of its
  // main command. Every later step is planned in the cycle before, from the
  // step, the job and the status byte, which hold still through the 16 cycles
  // of the gap, so that only the idle line and one planned flag stand before
  // the step registers. A planned step implies busy, because the idle engine's
  // step plans an end.
  assign begin_step    = starting || (line == WIRE_IDLE && planned_begin);
  assign end_operation = !starting && busy && line == WIRE_IDLE && planned_end;

  always_comb begin
    plan_begin  = 1'b0;
    plan_step   = step;
    plan_end    = 1'b0;
    plan_result = RESULT_DONE;

    case (step)
      STEP_ENABLE: begin
        plan_begin = 1'b1;
        plan_step  = STEP_CHECK;
      end
      STEP_CHECK:
        if (flash_status[1] && !flash_status[0]) begin
          plan_begin = 1'b1;
          plan_step  = STEP_MAIN;
        end else begin
          plan_end    = 1'b1;
          plan_result = RESULT_NOT_ENABLED;
        end
      STEP_MAIN:
        if (job == FLASH_PROGRAM || erase_job) begin
          plan_begin = 1'b1;
          plan_step  = STEP_POLL;
        end else begin
          plan_end = 1'b1;
        end
      STEP_POLL:
        if (!flash_status[0]) begin
          plan_end = 1'b1;
        end else if (poll_expired) begin
          plan_end    = 1'b1;
          plan_result = RESULT_TIME_LIMIT;
        end else begin
          plan_begin = 1'b1;
        end
      default: plan_end = 1'b1;
    endcase
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      planned_begin  <= 1'b0;
      planned_end    <= 1'b0;
      planned_step   <= STEP_IDLE;
      planned_result <= RESULT_DONE;
      planned_first  <= '0;
      planned_last   <= '0;
    end else begin
      planned_begin  <= plan_begin;
      planned_end    <= plan_end;
      planned_step   <= plan_step;
      planned_result <= plan_result;
      planned_first  <= plan_step == STEP_MAIN ? main_opcode : opcode(plan_step, job);
      planned_last   <= plan_step == STEP_MAIN ? main_last : last_byte(plan_step, job, job_length);
    end
  end

endmodule
