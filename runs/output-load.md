# Output link load at the pins

Runs on the RTL of 4c4dabf with the testbench change of e11decb (the same tree as the release run 26 of `runs/pnr-full-size.md` plus that change): `nice -n 10 make TOP_JOBS=2 sim-load-check` and `nice -n 10 make TOP_JOBS=2 sim-long-long_rate` at 20 links, and `nice -n 10 make LINKS=22 TOP_JOBS=1 SIM_JOBS=1 sim-long-long_rate`, then `sim-load-check` with the same settings, at 22 links in a clean clone of the same commit.
Verilator 5.046. Place-and-route runs shared the machine.

The testbench measures the line time that each processor link spends in frames, from the first bit of K27.7 to the last bit of the CRC, over the traffic of a scenario less its first 100 us, and compares the mean of the 16 links with the load of the event alone at 1 MHz (specification, Verification, Checks).
The expected figures are 585 symbols of 20.79 ns in 16 us at 20 links (76.02%) and 641 at 22 (83.30%).
The tolerance is three standard deviations of the accept count in the window.

## long_rate

| links | mean | 16 links | expected | frames in the 9.9 ms window | accepts in 10 ms | wall time |
|---|---|---|---|---|---|---|
| 20 | 75.50% | 75.49 to 75.51% | 76.02 +/- 2.26% | 9,847 | 9,936 | 43 min |
| 22 | 84.38% | 84.38 to 84.39% | 83.30 +/- 2.48% | 10,044 | 10,132 | 54 min with the build |

    scenario long_rate: output link load: mean 75.50%, min 75.49%, max 75.51%, expected 76.02 +/- 2.26%, 9847 frames in 9900.0 us
    RESULT long_rate PASS

    scenario long_rate: output link load: mean 84.38%, min 84.38%, max 84.39%, expected 83.30 +/- 2.48%, 10044 frames in 9900.0 us
    RESULT long_rate PASS

Each mean follows its accept count: 9,936 accepts is 0.6% below the rate and the mean 0.7% below its figure, 10,132 is 1.3% above and the mean 1.3% above.
Every event was matched in both runs, and the worst pin latency was 246.0 ns.
The 16 links agree to 0.02 points.
In a 400 us run at 1 MHz with `+dump_events` (the settings of `long_rate` without its faults, not kept in the tree), many frames on processors 0 and 3 started 12.31 us after the one before, 7 symbols after its end, so at times the processor links run back to back.

The requirements give a load near 86% at 22 links.
The measured 84.38% is 1.6 points below it and the rate-exact 83.30% is 2.7 points below, because the requirements round the event to about 600 symbols at 20 links (specification, Output buffer and transmitter).

## Bad inputs

`make sim-load-check` runs `load_rate` (1 MHz, 1 ms window), which must pass, and two bad inputs, which must fail on the load.
In `load_rate_800` the trigger runs at 800 kHz, and in `load_no_events` it sends no accept.

    scenario load_rate: output link load: mean 81.19%, min 81.18%, max 81.22%, expected 76.02 +/- 7.12%, 1084 frames in 1000.0 us
    RESULT load_rate PASS
    scenario load_rate_800: output link load: mean 62.80%, min 62.47%, max 63.41%, expected 76.02 +/- 7.51%, 756 frames in 900.0 us
    MISMATCH load_rate_800: output link load: mean 62.80% differs from the expected 76.02% by more than 7.51%
    RESULT load_rate_800 FAIL
    MISMATCH load_no_events: output link load: not measured, 16 processor links sent no frame in the window
    RESULT load_no_events FAIL
    1 passed, 2 failed

At 22 links the same target gave:

    scenario load_rate: output link load: mean 82.87%, min 82.63%, max 83.24%, expected 83.30 +/- 7.80%, 1007 frames in 1000.0 us
    RESULT load_rate PASS
    scenario load_rate_800: output link load: mean 64.73%, min 64.46%, max 64.94%, expected 83.30 +/- 8.23%, 713 frames in 900.0 us
    MISMATCH load_rate_800: output link load: mean 64.73% differs from the expected 83.30% by more than 8.23%
    RESULT load_rate_800 FAIL
    MISMATCH load_no_events: output link load: not measured, 16 processor links sent no frame in the window
    RESULT load_no_events FAIL
    1 passed, 2 failed

The target passed at both link counts, in 17 min 47 s at 20 links with the build of the testbench and in 14 min 37 s at 22.
At 20 links `load_rate` drew 1,165 accepts in its 1.1 ms, 5.9% above the rate, and its mean lies 5.17 points above the figure, inside the tolerance of a 1 ms window.
An earlier run of the same case with 1 ms of traffic and the window opening at the first accept measured 77.76% with 1,030 frames, 1.9% less than its 1,043 accepts give. The shortfall, about 19 us of traffic, is the delay from an accept to its frame: the start of that window was idle and the frames of the last accepts fell after its end. The window now opens 100 us after the first accept.

## Other checks

`make sim-bench` passed on the same testbench, 14 of 14 short scenarios on the reference board and the planted data error reported, so the `load_*` cases stay out of the short group, and `make doc-check` passed.
Not run: `make release` with the new step, `.ci/run`, `make sim-top` and `make sim-top-full` at either link count.

## Release 2.0

`make release LINKS=22` on a clean clone of bbe7b54 (run 29 of `runs/pnr-full-size.md`) ran both targets at 22 links with the crossbar's lanes:

    scenario long_rate: output link load: mean 84.38%, min 84.38%, max 84.39%, expected 83.30 +/- 2.48%, 10044 frames in 9900.0 us
    scenario load_rate: output link load: mean 82.87%, min 82.63%, max 83.24%, expected 83.30 +/- 7.80%, 1007 frames in 1000.0 us
    scenario load_rate_800: output link load: mean 64.73%, min 64.46%, max 64.94%, expected 83.30 +/- 8.23%, 713 frames in 900.0 us

The figures equal those measured on the RTL of 4c4dabf, since the lanes change when the buffers are written and not the frames on the output links. `make sim-load-check` passed with both bad inputs refused, and `long_rate` matched its 10,132 events.
