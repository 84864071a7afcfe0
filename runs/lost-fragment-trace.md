# Latency behind three lost fragments

Runs on commit 507a69a at 20 links, Verilator 5.046.
`lost_fragment_three` is listed in `tests/known_misses.txt`. Its 22 events behind three fragments lost in a row measure 372.4 to 396.1 ns at the pins, against the budget of 299.4 ns and the 327.9 ns that the latency table gives for a third event ahead (specification, Latency).
The runs below trace two of these events from the pins of the late link to the pins of the processor link.

## Cause

When link k loses the fragments of crossings e, e + 1 and e + 2, the arrival of its fragment of e + 3 closes the three earlier events with the link empty and completes e + 3, the measured event.
The builder decides all four by its four-cycle loop, in core cycles t, t + 4, t + 8 and t + 12, so the measured event is announced 12 core cycles after the first instead of the 6 of the table.
That row takes 149.7 ns against 74.9 ns, and the other rows, faster than their worst phases, give back 7 to 30 ns, which leaves the gap of 44 to 68 ns.

Three conditions keep the events behind the first off the faster path of the builder (specification, Events right behind another).

1. At the decision of e, the head of link k is already the fragment of e + 3. The fit table admits a head that matches the first following accept or belongs to the second, and e + 3 is neither, so `first_fits[k]` is low and e + 1 is not armed.
2. At the decisions of e + 1 (t + 4) and e + 2 (t + 8), `crossbar_quiet` is low. The crossbar took the event before at its `announce`, a cycle after its decision, so `since_crossbar` is 3. The new event would reach the crossbar a cycle later, when it is free, but the arming rule asks for four cycles before the decision.
3. In the same cycles the comparisons with the two accepts behind the new expected one are a cycle late, and `side_first_fits` and `side_second_fits` rise at t + 5. The side copies of the following accepts (`following_left`, `following_right`) are read from the queue memory a cycle after the read pointer moves, a cycle behind the expected copy. After a pop the FIFO presents the second descriptor behind its head (`behind_valid[1]`) a cycle after the first.

The builder around event 9, condensed from the trace (link 7 is on the left side, so `side_first_fits` 0x2 means the left side does not fit):

    289846.787 ns  decision 1  since_crossbar 4  side_first_fits 0x2   event 6, link 7 empty
    289896.687 ns  decision 1  since_crossbar 3  side_first_fits 0x0   event 7
    289909.162 ns              since_crossbar 4  side_first_fits 0x3
    289946.586 ns  decision 1  since_crossbar 3  side_first_fits 0x0   event 8
    289996.485 ns  decision 1  since_crossbar 3                        event 9
    290008.960 ns  announce 1                                          event 9

`fast_base`, `first_armed` and `fast_first` stay low for the whole window.

The RTL does what the sections on matching and issue describe. By those rules a head three accepts ahead arms nothing, and a decision of the loop four cycles after another arms nothing, so the third event ahead is decided 12 core cycles after the first. This gives 402.7 ns at worst phase, and the largest measured figure (396.1 ns) lies within it.
The 327.9 ns row of the table does not follow from the rules, so this is a case that the table counts wrongly and not a fault of the RTL.
Condition 3 is not described in the specification, which gives the timing of the expected accept alone. It matters only once condition 2 is changed.

## Stage by stage

Event 15 (link 14 late, processor 15) is the worst at 396.1 ns. Event 9 (link 7 late, processor 9, 380.7 ns) is the median.
A core cycle is 12.476 ns and a word cycle 8.317 ns.
Each row ends at the signal named in the last column, and the first row starts at the end of the last bit of the CRC's last symbol at `link_in[k]`.
The rows add up to the testbench's figures within 0.1 ns.

| Row | Specification | Event 9 | Event 15 | Row ends at |
|---|---|---|---|---|
| DELAYF, IDDRX2F and output register | 2 word + 3.2 ns, 20 ns | 14.8 ns | 13.5 ns | that word in the receiver's `sample` |
| gearbox to a complete symbol | 2 word, 17 ns | 2 word, 16.6 ns | 3 word, 24.9 ns | `symbol_valid` |
| 8b/10b decode, CRC compare, commit | 4 word, 33 ns | 4 word, 33.3 ns | 4 word, 33.3 ns | `fragment_good` at the FIFO |
| descriptor synchronizer and Gray decode, with phase | 4 core, 50 ns | 2 word + 3 core, 54.1 ns | 2 word + 3 core, 54.1 ns | FIFO `head_valid` |
| comparison, side reduction and issue | 3 core, 37 ns | 3 core, 37.4 ns | 3 core, 37.4 ns | `announce` of event e |
| events ahead, third one by the loop | 6 core, 74.9 ns | 12 core, 149.7 ns | 12 core, 149.7 ns | `announce` of event e + 3 |
| header register at the output port | 1 core, 13 ns | 1 core, 12.5 ns | 1 core, 12.5 ns | `port_issue` |
| header into the transmitter's word clock, with phase | 1 core + 3 word, 37 ns | 1 core + 1 word, 20.8 ns | 1 core + 1 word, 20.8 ns | `queue_empty` low |
| wait for the next output symbol boundary | 2.5 word, 21 ns | 2 word, 16.6 ns | 3 word, 25.0 ns | K27.7 taken into `symbol_first` |
| start character through gearbox and ODDRX2F | 3 word, 25 ns | 3 word, 25.0 ns | 3 word, 25.0 ns | first bit at `processor_out[p]` |
| total | 327.9 ns | 380.7 ns | 396.1 ns | |

The other rows differ from the table by a few nanoseconds, too little to explain the gap.

* In event 15 the gearbox waited a word cycle for its emission slot, so the first two rows took 38.4 ns against 37 ns.
* Two word registers (`committed`, `published_gray`) come before the core synchronizer, and in both events the pointer changed on a core edge, the worst phase. The two rows from the symbol to the head took 87.3 ns against 83.2 ns.
* The transmitter takes symbols at word phases 4 and 1, 3 and 2 word cycles apart. A header that misses a take by one edge, as in event 15, waits 3 word cycles (25.0 ns) against the 2.5 of the table.
* The first stage of the header queue's synchronizer (`write_to_read.stage[0]`) took the write pointer on the core edge that wrote it. The core and word edges coincide every second core cycle, and in simulation the word clock leaves the CLKDIVF model one delta after the core edge. Hardware at that phase would take a word cycle more, which the 37 ns of the table still covers.

The first three points together could raise the 253 ns of an event that completes alone to about 262 ns, still inside the budget.

## Fix

The fix proposed here brings the builder to the 6 cycles that the table counts, with three changes in `rtl/builder/event_builder.sv`.
Until it lands, the Latency section should give 12 core cycles (402.7 ns) for a third event ahead with the three conditions as the reason, and the known miss should name the cause.

1. `crossbar_quiet` also holds when `since_crossbar` is 3 (`since_crossbar >= 3'd3 && held_count == '0`), because the decided event reaches the crossbar in the cycle after its decision. No decision falls in the cycle of an `announce`, so no event is held then, and the waits for the crossbar stay at 3 and 6 cycles.
2. In the cycle after a load (`loaded`), `following` is taken from `queue_second` and a third read of the queue memory at the read pointer plus two (`queue_third`), with its valid bits from `written - read_pointer`. The following copies are then in step with `context_left` and `context_right`. This costs a third read port of the accept queue and a 2:1 multiplexer in front of the copies.
3. The second following accept is armed from `side_second_fits` and `second_links` of the cycle after the decision, when the FIFO's second descriptor behind the head has reached the comparison. That accept is decided at t + 2 in any case, so this adds no cycle.

With all three, e + 1 is decided by the loop at t + 4 and e + 2 and e + 3 by the faster path at t + 5 and t + 6, which is the 327.9 ns of the table. That is still above the budget, as the Latency section already says of this case.

Two copies of the RTL outside the repository tried the changes.
With changes 1 and 2 alone, e + 2 was decided at t + 5 and e + 3 by the loop at t + 10, because `side_second_fits` still rose a cycle after the decision.
With all three, the trace around event 15 shows the decisions at t, t + 4, t + 5 and t + 6, and the crossbar taking the last two 3 and 6 cycles after their `announce`.
For change 3 the arming term `&side_second_fits` moved from `second_base` into `second_chained`, and `second_taken` is loaded from `second_links` while `first_armed` is high.

| Scenario, one simulation each | 507a69a | changes 1 and 2 | changes 1 to 3 |
|---|---|---|---|
| `lost_fragment_three`, 22 events behind three lost fragments | 372.4 to 396.1 ns, fails | 339.2 to 370.7 ns, fails | 295.4 to 316.7 ns, fails |
| event 9 and event 15 of that scenario | 380.7, 396.1 ns | 359.9, 354.5 ns | 297.6, 312.9 ns |
| `lost_fragment_two`, then `lost_fragment_one`, then `backlog`, maximum | 270.0, 254.1, 259.6 ns | 270.0, 254.1, 259.6 ns | 270.0, 254.1, 259.6 ns |

The three scenarios of the last row ran in one simulation in that order, so their figures differ from the records of runs that start with them.
No assertion fired in any of the three trees, among them the builder's checks that no event waits more than 6 cycles for the crossbar and that no third event waits.
The pin latency moves in steps of an output symbol (20.8 ns), so 6 core cycles (74.9 ns) showed as 83.2 ns in both traced events.

## Runs

The testbench was built with the Verilator command of `make sim-top-build LINKS=20` and its sources, with `-j 2` and `--trace`, plus one file outside the repository that is bound into `top_tb`:

```
module trace_window;
  real   start_ns;
  real   stop_ns;
  string file_name;

  initial begin
    if ($value$plusargs("trace_start_ns=%f", start_ns)) begin
      if (!$value$plusargs("trace_stop_ns=%f", stop_ns)) stop_ns = start_ns + 2000.0;
      if (!$value$plusargs("trace_file=%s", file_name)) file_name = "window.vcd";
      #(start_ns * 1000.0);
      $dumpfile(file_name);
      $dumpvars(0, top_tb);
      #((stop_ns - start_ns) * 1000.0);
      $dumpflush;
      $finish;
    end
  end
endmodule

bind top_tb trace_window trace_window_instance();
```

```
verilator --binary --timing -j 2 -Wno-WIDTHEXPAND -Wno-ZERODLY -Wno-fatal --timescale 1ps/1ps --trace \
  -GLINKS=20 --top-module top_tb -Mdir obj <sources of make sim-top-build> trace_window.sv
obj/Vtop_tb +scenarios=tests/cases/top/lost_fragment_three.txt +dump_events
obj/Vtop_tb +scenarios=tests/cases/top/lost_fragment_three.txt +trace_start_ns=289450 +trace_stop_ns=290200 +trace_file=event9.vcd
obj/Vtop_tb +scenarios=tests/cases/top/lost_fragment_three.txt +trace_start_ns=299500 +trace_stop_ns=300250 +trace_file=event15.vcd
obj/Vtop_tb +scenarios=tests/cases/top/lost_fragment_two.txt,tests/cases/top/lost_fragment_one.txt,tests/cases/top/backlog.txt
```

The run without a dump gave the 22 figures of the listed miss, so the bound module changes nothing before its window opens.

    scenario lost_fragment_three: 22 of 22 events behind lost fragments measured, latency at the pins 396.1 ns maximum
    behind lost fragments of link 14: event 15 crossing 1206 processor 15 (0 empty, 0 either-way), latency 396.1 ns, arrival in eighth 0 of the core, 0 of the word and 6 of the output symbol period
    behind lost fragments of link 7: event 9 crossing 805 processor 9 (0 empty, 0 either-way), latency 380.7 ns, arrival in eighth 4 of the core, 7 of the word and 4 of the output symbol period

Each window holds 750 ns of the whole design in about 4.9 MB of VCD, and a short script read the values of the signals in the table.
The changed copies were built and run in the same way, each with its window around event 15 traced.

## Not checked

The runs were at 20 links only. The other 20 events were taken from their figures without a trace, and neither were the events behind one or two lost fragments traced.
The changed copies ran only the four scenarios above. They were not run through `make builder-unit`, `make verify`, lint or synthesis, and their cost in cells and core-clock margin was not measured.
The phase between the core and word clocks on hardware, which decides whether the header queue's first synchronizer stage can catch the pointer on the edge that writes it, was not looked at.
