# CI time and the 22-link build in CI

Run: `env -i PATH=$PATH HOME=/nonexistent CI=true bash .ci/run` on clean clones with an empty home, on the shared machine while other engineers' simulations and place-and-route runs used it (load average 7 to 40 during the runs).
The times are those in front of the output lines, which `make test` prints when a target ends.

## Before: 27 minutes 54 seconds on 626b7cc

The top-level simulations were the longest targets. Each of the five groups and each power-up case is a simulation with its own power-up, which spends 274.5 us of simulated time before the first scenario, and the groups ran 1,747 to 2,132 us each. They ended between 1,358 and 1,487 s.

The second chain was synthesis. It stood behind the unit testbenches in the job order and started about 200 s in, and at 1,070 s of wall time (606 s of CPU) it ended at 1,297 s. The planted-fault table (`make mutants`) started at once beside the other targets, and its run of `pinout-check` on the unchanged tree found no netlist yet and began a second synthesis into the same file, so that two syntheses wrote `build/timing/synth/driffield_mux.json.tmp` at once. The table ended last, at 1,674 s.

    1297.2 mv build/timing/synth/driffield_mux.json.tmp build/timing/synth/driffield_mux.json
    1486.8 6 passed, 0 failed
    1673.5 5 passed, 0 failed
    rc=0 total=1674

## Changes

* `make sim-top` runs backlog and faults (short), `recovery_reset_core`, `recovery_loss_clock`, `replay_delayed_duplicate`, `configuration_sector` and `power_up_bad_crc`. Each group still has its own simulation. The other 21 scenarios run in `make sim-top-full`, which `make release` runs. The README's Running section lists which scenario runs where.
* The two top-level testbenches are compiled with `-j 4` (`TOP_JOBS`). Verilator splits the C++ into as many groups as `-j`, and the group that holds the testbench's initial process sets the time: the reference-board testbench built in 196 s against 389 s with `-j 2`, and in 468 s with `-O1` and `-j 2`, so the optimization level was kept.
* The longest chains start first (`CI_FIRST`), `CI_JOBS` is 12, and synthesis no longer needs a job for its command file, which left it waiting about 200 s for a slot in the second run below.
* `make mutants` waits for the CI targets whose products its runs on the unchanged tree reuse.

## The 22-link image

`synth-22`, `pack-22` and `pinout-check-22` joined CI. The first CI run of the branch (018c903) failed in `pack-22`:

    ERROR: L6MUX21 'core.spy.link_select.bit_slice[31].pair[2].both.wide' has D1 driven by cell other than a SLICE OFX0 but not a LUT7 mux ('core.spy.link_select.bit_slice[31].group[4].four.low.OFX')
    ERROR: Packing design failed.

At 22 links the hand-mapped link multiplexer's group 5 holds links 20 and 21 and is a LUT4, and nextpnr packs an L6MUX21 only from two PFUMX outputs. Such a pair now takes a LUT4 (89f7681). The 20-link netlist does not change, and the multiplexer check passes at 9, 10, 11, 20 and 22 links. `pack-22` passed in the runs after the fix.

The pinout check at 22 links prints every pin of the frozen table unchanged, `link_in[20]` on N6/N5 in bank 7 and `link_in[21]` on N21/N22 in bank 2, and the three spare pairs free:

    link_in[20]            N6    N5    7    LVDS      link      unchanged
    link_in[21]            N21   N22   2    LVDS      link      unchanged
    spare pair H3/J3 in bank 6: free
    spare pair C2/C1 in bank 7: free
    spare pair W25/W24 in bank 3: free
    pinout ok: 67 ports on frozen balls, banks 0 at 3.3 V, 1 at 3.3 V, 2 at 2.5 V, 3 at 2.5 V, 4 at 3.3 V, 6 at 2.5 V, 7 at 2.5 V, 8 at 3.3 V, 3 spare pairs free

`tests/cases/pinout/link_on_spare_pair.lpf` moves `link_in[9]` from M6 to C2, and the check refuses it at both link counts with `spare pair C2/C1 is taken by link_in[9]`, beside `link_in[9] is on C2, frozen on M6`.

## Runs of the branch

The second run (253e2a9) failed in `make mutants` only. That commit ran make with `--trace`, whose lines reached `scripts/mutants.py` through `MAKEFLAGS` and were read as target names (`make cannot plan <builtin>:, update, target, ...`); they also made a make-file fault look read by `pack`, whose scratch build then synthesized for 518 s. `--trace` was dropped (627281b).

The third run (627281b) passed every target in 1,182 s. Of that, the planted-fault table took 720 s after synthesis, 473 s of it in row m4, whose run of `pinout-check` on the planted ball found no `synth.command` in its own build folder, took the command as changed and synthesized again. The command files stay prerequisites since d3837cb, so that the table's runs copy them.

| step, seconds from the start of `make test` | 626b7cc | 627281b |
|---|---|---|
| top-level testbench built (Verilator walltime) | 318 s build | 176 s build |
| reference-board run (`sim-bench`) ends | 621 | 263 |
| concentrator cases (`verify`) end | 365 | 273 |
| last top-level simulation ends | 1,487 | 330 |
| synthesis at 20 links ends | 1,297 | 447 |
| synthesis at 22 links ends | not in CI | 496 |
| pack at 20 and 22 links end | 1,321, not in CI | 461, 507 |
| planted-fault table ends | 1,674 | 1,181 |
| `make test` | 1,674 (27 min 54 s), passed | 1,182 (19 min 42 s), passed |

The fourth run (d3837cb) failed in `pack-22` at 923 s. Its synthesis command file was written after the netlist, and `mv` keeps the netlist's earlier time, so the sub-makes of `pack-22` and `pinout-check-22` both took the 22-link netlist as out of date and synthesized into one file (`mv: cannot stat 'build/links22/timing/synth/driffield_mux.json.tmp'`). The command file is now written before the tool runs. That change has not been run through CI. In the same run row m4 still synthesized for 425 s, so the copy of the command file did not stop it, and the cause is open.

## Not run

`make sim-top-full` and `make release` were not run at either link count, so the 21 scenarios that left CI have not run on this branch, and no top-level scenario has run at 22 links on it. The machine was never free of other work, so no run shows the time of CI alone.
