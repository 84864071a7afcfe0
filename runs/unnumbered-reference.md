# An unnumbered accept whose only clean link goes down

## Fault

On 8eaacae (the RTL of 12fec49) an unnumbered accept whose only clean head
came from a link that then went down was issued with that link's event
number instead of its own index. The specification (Accept queue and
matching) numbers an unnumbered accept closed with no clean head by its own
index, and the interface manual (`LINK_ENABLE`) has a link that is not up
empty in every event, its heads discarded; the same holds for a link that
loses its alignment.

Cause, in `event_builder`: `reference_found` was set when `reference_change`
rose and cleared only by `load`, `issue_now` or `global_hold`. When the only
clean link went down, the side registers found no clean link, `side_found`
fell to zero and `reference_change` stayed low, so `reference_found` and
`reference_event` kept the gone link's number, and `event_number` took it at
the decision. The same stale flag set `current.known` in the side copies'
context, so a head arriving later for the accept would have been judged
against the gone link's number.

## Mend

5bf09b7: `reference_found` takes `|side_found` a cycle later, with the same
clears (`load`, `issue_now`, `global_hold`). Before the mend its next value
was, by the two branches, `!clear && (reference_found || |side_found)`;
now it is `!clear && |side_found`, so the register no longer feeds back on
itself and only falls earlier. It rises in the same cycle as before, the
one after `side_found` rises, so the decision of an unnumbered accept comes
no later and the latency table's unnumbered row (3 core cycles) stands; the
latencies measured by the release's simulations are in run 35 of
`runs/pnr-full-size.md`. `reference_event` is written as before. In
the cycle after `side_found` falls, `reference_found` still holds the old
number; that cycle is the third after the last clean link left the side
registers, and `steady_before`, which lags `side_steady` by a cycle, is
still low in it, so no decision is taken on the old number. The first
decision that can follow takes the accept's own index.

## Test

Four concentrator cases in `make verify`, `unnumbered_link_disabled_20/22`
and `unnumbered_link_unaligned_20/22` (scenario `unnumbered_link_down`):
every link aligned, the counters seeded, a core reset, 5 us later a
crossing-counter reset alone, `SKEW_TIMEOUT` 2000 crossings; one accept, to
which link 0 alone sends a clean fragment numbered 5000 about 1 us later;
3 us after the accept `LINK_ENABLE` bit 0 is cleared (or link 0's alignment
is lost); the skew timeout closes the event.

| case | 8eaacae | 5bf09b7 |
|---|---|---|
| `unnumbered_link_disabled_20` | FAIL: event 5000 on processor 8, H2 all links | PASS: event 0 on processor 0, H2 all links, counter unseeded |
| `unnumbered_link_disabled_22` | FAIL: the same | PASS |
| `unnumbered_link_unaligned_20` | FAIL: the same | PASS |
| `unnumbered_link_unaligned_22` | FAIL: the same (H2 `003fffff`) | PASS |

On 5bf09b7 the whole CI suite of `tb/core/run_cases.py` passed, 62 of 62
with the checker's planted faults, among them the seeding cases
(`resync_common_head_20/22`, `resync_lowest_link_20/22`) and
`link_enable_churn_20/22`.

## Out-of-context timing

`make ooc LINKS=22 OOC_UNITS=builder OOC_SEEDS="1 2 3"`, each tree in its
own clone, at nice 19 beside the start of the release runs:

| tree | LUT4 | FF | seed 1 | seed 2 | seed 3 | aim |
|---|---|---|---|---|---|---|
| 8eaacae | 7,656 | 3,329 | 130.1 | 130.9 | 136.2 | 107 MHz |
| 5bf09b7 | 7,655 | 3,329 | 126.3 | 122.9 | 141.1 | 107 MHz |

The worst path of 5bf09b7's seed 2 runs from `skew_expired` through the
decision and the load to the enable of `expected`, not through
`reference_found`.
