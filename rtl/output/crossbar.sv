module crossbar
  import dmx_pkg::*;
#(
  parameter int LINKS = 20,
  // registers between the link multiplexer and the buffer ports
  parameter int OUTPUT_STAGES = 1
) (
  input  logic                              clock_core,
  input  logic                              reset_core,

  input  logic                              issue,
  input  event_t                            issued,

  output logic [LINKS-1:0]                  fifo_read_enable,
  output logic [LINKS-1:0][SLOT_BITS+1:0]   fifo_read_address,
  output logic [LINKS-1:0]                  fifo_read_last,
  input  logic [LINKS-1:0][71:0]            fifo_read_data,

  output logic [PROCESSORS-1:0]             buffer_write_enable,
  output logic [PROCESSORS-1:0][6:0]        buffer_write_offset,
  output logic [PROCESSORS-1:0][71:0]       buffer_write_data
);

  localparam int EVENT_ENTRIES = ENTRIES * LINKS;
  localparam int LINK_BITS = $clog2(LINKS);
  localparam int SELECT_COPIES = 8;
  localparam int SLICE_BITS = 72 / SELECT_COPIES;

  // An offset o is read from its FIFO in cycle t + 4 + o, registered on arrival
  // and multiplexed one cycle later, so its select is prepared at this step.
  localparam int SELECT_STEP = ENTRIES + FIFO_READ_LATENCY - 1;

  typedef struct packed {
    logic                                 active;
    logic [PROCESSOR_BITS-1:0]            processor;
    logic [1:0]                           entry;
    logic [LINKS-1:0]                     empty;
    logic [LINKS-1:0][SLOT_BITS-1:0]      slot;
  } stage_t;

  // systolic read schedule
  // Stage k carries an event through link k's four cycles and hands it to
  // stage k + 1 on the last one. Slots of links already passed are never read,
  // so synthesis drops them from the later stages.
  stage_t waiting;
  stage_t [LINKS-1:0] stage;

  always_ff @(posedge clock_core) begin
    if (reset_core) begin
      waiting.active <= 1'b0;
    end else if (issue) begin
      waiting.active    <= 1'b1;
      waiting.processor <= issued.processor;
      waiting.entry     <= 2'd1;
      waiting.empty     <= issued.header.empty_mask[LINKS-1:0];
      waiting.slot      <= issued.slot[LINKS-1:0];
    end else if (waiting.active) begin
      waiting.entry <= waiting.entry + 2'd1;
      if (waiting.entry == 2'd3) waiting.active <= 1'b0;
    end
  end

  for (genvar k = 0; k < LINKS; k++) begin : link
    stage_t previous;
    assign previous = (k == 0) ? waiting : stage[k == 0 ? 0 : k - 1];

    always_ff @(posedge clock_core) begin
      if (reset_core) begin
        stage[k].active <= 1'b0;
      end else if (previous.active && previous.entry == 2'd3) begin
        stage[k]       <= previous;
        stage[k].entry <= 2'd0;
      end else if (stage[k].active) begin
        stage[k].entry <= stage[k].entry + 2'd1;
        if (stage[k].entry == 2'd3) stage[k].active <= 1'b0;
      end
    end

    assign fifo_read_enable[k]  = stage[k].active && !stage[k].empty[k];
    assign fifo_read_address[k] = {stage[k].slot[k], stage[k].entry};
    assign fifo_read_last[k]    = fifo_read_enable[k] && stage[k].entry == 2'd3;
  end

  // fifo data arrival
  // The near halves take each entry a cycle after the far halves, from a
  // second register, so that the far half's registered output can be ORed
  // into the last LUT4 of the near half in place of a LUT4 a bit of its own.
  logic [LINKS-1:0][71:0] arrived, arrived_late;

  always_ff @(posedge clock_core) begin
    arrived      <= fifo_read_data;
    arrived_late <= arrived;
  end

  // sides
  // Each port's multiplexer is split by side: a near half over the links on the
  // port's own side of the die and a far half over the links on the other side.
  // Both halves sit beside their links, so every `arrived` bit feeds only cells
  // on its own side, and the far half's registered output is the only data that
  // crosses the die, one 72-bit net group per port.
  function automatic int side_links(bit side);
    int count = 0;
    for (int k = 0; k < LINKS; k++) if (link_side(k) == side) count++;
    return count;
  endfunction

  // position of link k among the links of its side
  function automatic int side_index(int link);
    int count = 0;
    for (int k = 0; k < link; k++) if (link_side(k) == link_side(link)) count++;
    return count;
  endfunction

  localparam int LEFT_LINKS  = side_links(1'b0);
  localparam int RIGHT_LINKS = side_links(1'b1);

  // links of each side in order
  logic [LEFT_LINKS-1:0][71:0]  arrived_left, late_left;
  logic [RIGHT_LINKS-1:0][71:0] arrived_right, late_right;

  for (genvar k = 0; k < LINKS; k++) begin : side_of
    if (link_side(k)) begin : right
      assign arrived_right[side_index(k)] = arrived[k];
      assign late_right[side_index(k)]    = arrived_late[k];
    end else begin : left
      assign arrived_left[side_index(k)] = arrived[k];
      assign late_left[side_index(k)]    = arrived_late[k];
    end
  end

  // lanes
  // A lane writes one event at a time into either of two ports, processor l
  // on the left and l + 8 on the right, so at most eight events are written
  // at once. The ports hold the builder off a processor while the other
  // port of its lane is write-busy.
  localparam int LANES = PROCESSORS / 2;

  logic [LANES-1:0] lane_running;

  if (OUTPUT_STAGES < 1) begin : too_few_stages
    $error("crossbar: the near half's register is the first output stage, so OUTPUT_STAGES must be at least 1");
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    // the lane's halves are joined on alternate sides of the die
    localparam bit NEAR = l % 2 == 1;
    localparam int NEAR_LINKS = NEAR ? RIGHT_LINKS : LEFT_LINKS;
    localparam int FAR_LINKS  = NEAR ? LEFT_LINKS : RIGHT_LINKS;

    logic                                      running;
    logic                                      right_port;
    logic [7:0]                                step;
    logic [LINKS-1:0]                          empty;
    logic [7:0]                                offset;
    logic [7:0]                                early_offset;

    // The select is formed a cycle ahead of the multiplexers and then copied
    // beside them, so that the copies of the far half, on the other side of
    // the die, are fed from a register rather than from the step counter.
    logic                                      early_valid;
    logic                                      early_right;
    logic [6:0]                                early_offset_bits;
    logic [3:0]                                early_index;
    logic                                      early_far;
    logic                                      early_zero;
    logic [3:0]                                late_select;

    logic                                      select_valid;
    logic                                      select_right;
    logic [6:0]                                select_offset;

    assign offset       = step - 8'(SELECT_STEP);
    assign early_offset = step - 8'(SELECT_STEP - 1);
    assign lane_running[l] = running;

    always_ff @(posedge clock_core) begin
      if (reset_core) begin
        running <= 1'b0;
      end else if (issue && issued.processor % LANES == l) begin
        running    <= 1'b1;
        right_port <= processor_side(int'(issued.processor));
        step       <= '0;
        empty      <= issued.header.empty_mask[LINKS-1:0];
      end else if (running) begin
        step <= step + 8'd1;
        if (offset == 8'(EVENT_ENTRIES - 1)) running <= 1'b0;
      end
    end

    // early select, one cycle ahead of the select copies
    logic [LINK_BITS-1:0] early_link;
    assign early_link = LINK_BITS'(early_offset[6:2]);

    always_ff @(posedge clock_core) begin
      early_index <= '0;
      early_far   <= 1'b0;
      for (int k = 0; k < LINKS; k++) begin
        if (early_link == LINK_BITS'(k)) begin
          early_index <= 4'(side_index(k));
          early_far   <= link_side(k) != NEAR;
        end
      end
      early_zero        <= (32'(early_link) >= LINKS) || empty[early_link];
      early_offset_bits <= early_offset[6:0];
      early_right       <= right_port;
    end

    // the near half's select, a cycle behind the far half's, with 11 for zero
    always_ff @(posedge clock_core)
      late_select <= (early_zero || early_far) ? 4'd11 : early_index;

    always_ff @(posedge clock_core) begin
      if (reset_core) begin
        early_valid  <= 1'b0;
        select_valid <= 1'b0;
      end else begin
        early_valid  <= running && step >= 8'(SELECT_STEP - 1) && offset != 8'(EVENT_ENTRIES - 1);
        select_valid <= early_valid;
      end
      select_offset <= early_offset_bits;
      select_right  <= early_right;
    end

    // link multiplexer halves
    // The far half's output is zero when the entry comes from the near half or
    // from an empty link, and the near half selects zero when the entry comes
    // from the far half, so the near half's last LUT4 joins the two with an OR.
    logic [OUTPUT_STAGES:0]       write_valid, write_right;
    logic [OUTPUT_STAGES:0][6:0]  write_offset;
    logic [OUTPUT_STAGES:1][71:0] write_data;

    logic [71:0] near_data, far_data;

    for (genvar h = 0; h < 2; h++) begin : half
      localparam bit FAR   = h == 1;
      localparam int COUNT = FAR ? FAR_LINKS : NEAR_LINKS;

      logic [COUNT-1:0][71:0] inputs;
      logic [71:0]            selected;
      logic [71:0]            registered;

      if (FAR && NEAR) begin : far_left
        assign inputs = arrived_left;
      end else if (FAR) begin : far_right
        assign inputs = arrived_right;
      end else if (NEAR) begin : near_right
        assign inputs = late_right;
      end else begin : near_left
        assign inputs = late_left;
      end

      // The select registers are kept as copies, one per slice of the entry,
      // so that each drives about fifty multiplexer cells near its slice.
      for (genvar c = 0; c < SELECT_COPIES; c++) begin : slice
        logic [3:0]                        select_index;
        logic                              select_clear;
        logic [COUNT-1:0][SLICE_BITS-1:0]  sliced;

        (* keep *)
        always_ff @(posedge clock_core) begin
          select_index <= FAR ? early_index : late_select;
          select_clear <= early_zero || !early_far;
        end

        for (genvar k = 0; k < COUNT; k++) begin : link
          assign sliced[k] = inputs[k][c*SLICE_BITS +: SLICE_BITS];
        end

        half_multiplexer #(.LINKS(COUNT), .WIDTH(SLICE_BITS), .MERGE(!FAR)) multiplexer (
          .data(sliced), .select(select_index), .clear(FAR ? select_clear : 1'b0),
          .merge(FAR ? '0 : far_data[c*SLICE_BITS +: SLICE_BITS]),
          .selected(selected[c*SLICE_BITS +: SLICE_BITS])
        );

        always_ff @(posedge clock_core)
          registered[c*SLICE_BITS +: SLICE_BITS] <= selected[c*SLICE_BITS +: SLICE_BITS];
      end

      if (FAR) begin : far_out
        assign far_data = registered;
      end else begin : near_out
        assign near_data = registered;
      end
    end

    // The near half's register holds the joined entry, so it is the first
    // output stage.
    always_ff @(posedge clock_core) begin
      if (reset_core) write_valid[0] <= 1'b0;
      else            write_valid[0] <= select_valid;
      write_offset[0] <= select_offset;
      write_right[0]  <= select_right;
    end

    assign write_data[1] = near_data;

    for (genvar s = 1; s <= OUTPUT_STAGES; s++) begin : pipeline
      always_ff @(posedge clock_core) begin
        if (reset_core) write_valid[s] <= 1'b0;
        else            write_valid[s] <= write_valid[s-1];
        write_offset[s] <= write_offset[s-1];
        write_right[s]  <= write_right[s-1];
      end

      if (s > 1) begin : data_stage
        always_ff @(posedge clock_core)
          write_data[s] <= write_data[s-1];
      end
    end

    // the lane's two ports
    for (genvar side = 0; side < 2; side++) begin : port
      localparam int P = l + side * LANES;

      assign buffer_write_enable[P] = write_valid[OUTPUT_STAGES] && write_right[OUTPUT_STAGES] == side;
      assign buffer_write_offset[P] = write_offset[OUTPUT_STAGES];
      assign buffer_write_data[P]   = write_data[OUTPUT_STAGES];
    end
  end

`ifndef SYNTHESIS
  // issue spacing and lane claims
  int unsigned since_issue;

  always_ff @(posedge clock_core) begin
    if (reset_core) begin
      since_issue <= 1000;
    end else begin
      since_issue <= issue ? 1 : (since_issue < 1000 ? since_issue + 1 : since_issue);
      if (issue) begin
        issue_spacing: assert (since_issue >= ENTRIES)
          else $error("crossbar: issue %0d cycles after the last one", since_issue);
        lane_free: assert (!lane_running[issued.processor % LANES])
          else $error("crossbar: processor %0d issued while its lane still reads an event",
                      issued.processor);
      end
    end
  end
`endif

endmodule
