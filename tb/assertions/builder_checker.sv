module builder_checker
  import dmx_pkg::*;
#(
  parameter int LINKS = 20,
  // cycles allowed from the close of an overdue accept to its issue
  parameter int AGE_MARGIN = 32
) (
  input logic                  clock,
  input logic                  reset,
  input config_t               settings,
  input logic                  accept_valid,
  input accept_t               accept,
  input logic [PROCESSORS-1:0] port_ready,
  input logic                  announce,
  input event_t                announced,
  input logic                  issue,
  input event_t                issued
);

  import assertion_pkg::fail;

  localparam int WRITE_CYCLES = ENTRIES * (LINKS + 1);

  typedef struct {
    accept_t accept;
    longint  arrival;
  } outstanding_t;

  longint       cycle;
  longint       last_issue;
  int           busy [PROCESSORS];
  outstanding_t outstanding [$];
  int           overdue;
  event_t       to_crossbar [$];

  function automatic bit front_port_ready();
    accept_t front;
    front = outstanding[0].accept;
    if (front.numbered) return port_ready[front.event_number[PROCESSOR_BITS-1:0]];
    return &port_ready;
  endfunction

  always @(posedge clock) begin
    if (reset) begin
      last_issue = -1000;
      foreach (busy[p]) busy[p] = 0;
      outstanding.delete();
      to_crossbar.delete();
      overdue = 0;
    end else begin
      foreach (busy[p]) if (busy[p] > 0) busy[p]--;

      age_limit_range: assert (settings.age_limit <= 12'd3500)
        else fail("age_limit_range", $sformatf("AGE_LIMIT %0d above 3500", settings.age_limit));

      // the port takes the header at the decision, the crossbar the event
      // in the same order, four cycles apart
      if (announce) begin
        port_ready_at_issue: assert (port_ready[announced.processor])
          else fail("port_ready_at_issue", $sformatf("event %0d issued to processor %0d while not ready",
                                                     announced.header.event_number, announced.processor));

        port_claimed_twice: assert (busy[announced.processor] == 0)
          else fail("port_claimed_twice",
                    $sformatf("event %0d issued to processor %0d %0d cycles into the previous write",
                              announced.header.event_number, announced.processor,
                              WRITE_CYCLES - busy[announced.processor]));
        busy[announced.processor] = WRITE_CYCLES;

        processor_of_event: assert (announced.processor == announced.header.event_number[PROCESSOR_BITS-1:0])
          else fail("processor_of_event", $sformatf("event %0d issued to processor %0d",
                                                    announced.header.event_number, announced.processor));

        if (outstanding.size() == 0) begin
          fail("accept_order", $sformatf("event %0d issued with no outstanding accept",
                                         announced.header.event_number));
        end else begin
          accept_order: assert (announced.header.crossing == outstanding[0].accept.crossing &&
                                (!outstanding[0].accept.numbered ||
                                 announced.header.event_number == outstanding[0].accept.event_number))
            else fail("accept_order",
                      $sformatf("issued crossing %0d event %0d, oldest accept crossing %0d event %0d",
                                announced.header.crossing, announced.header.event_number,
                                outstanding[0].accept.crossing, outstanding[0].accept.event_number));
          void'(outstanding.pop_front());
          overdue = 0;
        end
        to_crossbar.push_back(announced);
      end

      if (issue) begin
        issue_spacing: assert (cycle - last_issue >= 4)
          else fail("issue_spacing", $sformatf("issue %0d cycles after the previous one",
                                               cycle - last_issue));
        last_issue = cycle;

        if (to_crossbar.size() == 0) begin
          fail("crossbar_order", $sformatf("event %0d to the crossbar before its header",
                                           issued.header.event_number));
        end else begin
          crossbar_order: assert (issued == to_crossbar[0])
            else fail("crossbar_order", $sformatf("event %0d to the crossbar, header of event %0d next",
                                                  issued.header.event_number,
                                                  to_crossbar[0].header.event_number));
          void'(to_crossbar.pop_front());
        end
      end

      if (accept_valid) outstanding.push_back('{accept, cycle});

      // an accept past the age limit must leave as soon as its port allows
      if (outstanding.size() > 0 &&
          cycle - outstanding[0].arrival > 2 * longint'(settings.age_limit) && front_port_ready())
        overdue++;
      age_limit: assert (overdue <= AGE_MARGIN)
        else begin
          fail("age_limit", $sformatf("accept at crossing %0d outstanding for %0d cycles",
                                      outstanding[0].accept.crossing,
                                      cycle - outstanding[0].arrival));
          overdue = 0;
        end

      queue_depth: assert (outstanding.size() <= ACCEPT_QUEUE_DEPTH)
        else fail("queue_depth", $sformatf("%0d accepts outstanding", outstanding.size()));
    end
    cycle++;
  end

endmodule
