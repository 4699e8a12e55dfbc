# tanager-rob

tanager-rob is the response reorder quadrant of a memory-cube logic die. Vault controllers read
DRAM out of order; tanager-rob returns each source link's reads in the order it asked for, on
one 256-bit response port, and hands freed tags back to the links. It is built in ASAP7 at
850 MHz at the slow corner (SS, 0.63 V, 100 C) as four placements of one hardened vault
partition, `rob_vault`, under the top level `tanager_rob`, with 40 SRAM macros.

![tanager_rob routed: four rob_vault partitions on the bottom edge, the band with the staging macros above](runs/tanager_rob_route.png)

**Release 1.0 is commit 560aa19.** Its layouts were built from a clean clone of that commit, with
an empty build folder and no HOME, by one `make signoff`, which ended in SIGNOFF PASS at both
levels with every own check passing (runs/clean_build.rst). `signoff run --release` passes on
both configurations. The hand-off was then written by `make handoff` in the same clone at commit
8a27542, because the hand-off recipe of 560aa19 withheld the files when the Liberty comparison
missed; 8a27542 differs from 560aa19 in that recipe, signoff/pending, the records and the documents, and in no
flow script, constraint, RTL file or sign-off configuration.

**Release 1.0.1 is in preparation and has no release commit yet.** Release 1.0 did not rebuild: a
second clean build failed the top's sign-off (below). The flow has been changed since at each
cause, and each change was judged on its own runs, but no clean build of the changed flow has run
end to end, so no figure of this README comes from one yet:

- Both levels' builds repeat. The first difference between clean builds was optimize_mirroring at
  the end of the clock tree stage, whose result depended on that session's history. It now starts
  the global route stage in a fresh session. Two partition builds side by side are identical at
  every stage and equal to rob_vault-final-4, and two top builds were identical through global
  route (runs/repeat.rst).
- The top's scan chains are stitched again after the clock tree, in clock order. On one placement
  the scan-input hold misses before repair fell from 943 to 36 and the tree stage's hold buffers
  from 3,763 to 562. The global route's repair to 15 ps still inserts 5,145 buffers there, the
  same in every build of one commit but not few (runs/tanager_rob_closure.rst, Release 1.0.1).
- scan_en has a planned tree (1,173 buffers, 142.6 ps of slew at SS before routing), built in
  the top's tree stage.
- The top's ECO mends hold with the kit's delay cells. A buffer on a short hold path takes the
  HB cell of its outline where its routed wires still land on the new pins, which moves no wire;
  only endpoints left under 5 ps lead to edits that the design is routed again for, followed by
  a second round on that route. On tanager_rob-route-10 it took hold from -2.0 to +7.3 ps at FF
  with one delay cell in place and five routed again (runs/tanager_rob_closure.rst, Release
  1.0.1: hold after routing).
- The global route stage times the data inputs of core_clk from 20 ps before the registers'
  mean, as it did the scan inputs alone before, and the scan inputs now from 40 ps: the vault
  inputs into the partitions had lost 18 ps and more of hold between global and detailed routing
  (-3.3 ps at FF on route-9, at least +6.7 ps on route-10), and the scan inputs up to 37 ps
  (route-10). The 40 ps has been judged at global route only (grt-11).
- The timing views are tables over clock slew and data slew. On the release databases the top's
  and the partition's Liberty now agree with flat timing within 5.9 ps everywhere, against a
  tolerance of 8 ps derived from the hold uncertainty (runs/liberty_views.rst, doc/integration.rst).

## Targets and results

Every figure below comes from the release build at commit 560aa19: rob_vault-final-4 and
tanager_rob-final-6, their `make signoff` steps and their `--release` runs, unless the row names
another run. runs/runs.csv has every judged run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Head latency, ordered head to port | at most 14 cycles | 11 | sign-off bench, rob_vault-final-4 and tanager_rob-final-6 |
| Vault throughput, two vaults at full rate | 108.8 Gb/s | 108.8 | sign-off bench (`+test=workload`), both levels |
| Port throughput | 217.6 Gb/s | 217.6 | sign-off bench (`+test=workload`), both levels |
| Vault at full rate beside light traffic | 108.8 Gb/s | 108.8, and with every seed from 1 to 500 | sign-off bench (`+test=tagstall`); seed sweep at cef8c1b (doc/spec.rst, Verification) |
| Staging fill, rsp_ready held low | all 128 entries usable | highest occupancy 125 beats | `make staging-probe` in the release build |
| Coverage | 90% of lines and branches | 100% and 100% (rob_vault); 100% and 99.25% (tanager_rob) | sign-off coverage, release build |
| Mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20 (rob_vault); 28 of 30 and 17 of 20 (tanager_rob) | sign-off mutants, release build |
| rob_vault setup SS, hold FF | no miss | +29.0 ps; +7.9 ps in func and scan_shift | rob_vault-final-4 |
| tanager_rob setup SS, hold FF | no miss | +12.8 ps; +7.1 ps in func and scan_shift | tanager_rob-final-6 |
| Hold margin at FF | 5 ps at both levels (the spread between routes) | +7.9 ps and +7.1 ps | rob_vault-final-4, tanager_rob-final-6 |
| Flat setup SS, hold SS and FF, func | no miss | +5.2 ps, +11.6 ps, +7.1 ps; partition groups at least +54.8 ps setup and +25.2 ps hold | `make flat-timing` in the release build |
| Port skew, core_clk | at most 58.8 ps | 20.4 (rob_vault, worst corner FF), 26.2 (tanager_rob, SS) | rob_vault-final-4, tanager_rob-final-6 |
| Clock slew at registers, TT | at most 60 ps | 42.6 (rob_vault), 44.9 (tanager_rob) | rob_vault-final-4, tanager_rob-final-6 |
| Static IR drop | 1.0% partition, 2.0% top | 0.76% VDD, 0.67% VSS; 1.8999% VDD, 1.8963% VSS | rob_vault-final-4, tanager_rob-final-6 |
| Power, workload at TT | | 62.2 mW a partition; 291.1 mW in all | rob_vault-final-4, tanager_rob-final-6 |
| DRC, LVS | clean | 0 and clean at both levels | rob_vault-final-4 (36 of 120 windows), tanager_rob-final-6 (177 of 885) |
| Partition outline | die area at most 10,460 um2 | core 141.26 x 70.74 um, die 143.42 x 72.90 um (10,456 um2), frozen | rob_vault-final-4 |
| Top outline | die area at most 85,300 um2 | core 586.66 x 142.02 um, die 589.25 x 144.72 um (85,276 um2) | tanager_rob-final-6 |
| Channels between partitions | at most 10 um | 4.32 um | `make check-targets-top`, release build |
| Partition size | about 20,000 cells | 21,835 without buffers and ties, 24,345 in all; 26,128 placed | rob_vault synthesis and final-4 |
| Top size | planned 45,000 cells, ceiling 67,500 | 41,738 without buffers and ties, 44,302 in all; 60,897 placed | tanager_rob synthesis and final-6 |
| SLVT share | at most 25% of cells | 0.1% of 26,126 (rob_vault), 0.0% of 60,895 (tanager_rob) | both targets checks, release build |
| Scan chains | under 500 flops, one clock | 12 of 320 to 321 (rob_vault); 89 at the top: 48 in the partitions, 40 of 407 to 408 on core_clk, 1 of 154 on fabric_clk; every chain flushed | `make scan-sim-rob_vault`, `make scan-sim-tanager_rob`, release build |
| Routing layers | M2 to M6 partition, M2 to M7 top, M8 and M9 power | met | both targets checks, release build |
| Slew | at most 320 ps | 0 pins over; worst 288 ps (rob_vault), 308 ps (tanager_rob, a response_merge gate at FF) | rob_vault-final-4, tanager_rob-final-6 |
| Top Liberty against flat timing | within 10 ps at every port group (8 ps since) | every input, every hold check and TT and FF within it; output setup at SS up to 11.2 ps optimistic, a listed miss | `make liberty-compare` in the release build's `make handoff` |
| Views against flat timing, views written again at 04ea02d | within 8 ps at every port and partition pin group | within 5.4 ps at the top's ports (SS, TT, FF) and 5.9 ps at the partition pins (SS, FF) | runs/liberty_views.rst, on the release build's databases |
| Sign-off | SIGNOFF PASS on both levels | PASS at both levels from one clean build; `--release` passes on both | release build, runs/clean_build.rst |

## What is closed and what is open

Closed:

- **SIGNOFF PASS at both levels from one clean build.** `make signoff` from a clean clone of
  560aa19 rebuilt both levels to GDS, ECO included, signed each off in both modes, and passed
  every own check: scan shift through all 12 and 89 chains and its refusal, the four-state reset
  run and its refusal, the staging probe, flat timing and its refusal, and both targets checks with
  their refusals. `signoff run --release` passes on both configurations: the partition's at
  560aa19 and at 8a27542, the top's at 560aa19 (runs/clean_build.rst).
- **The one rebudget.** The partition's port budgets were derived once from flat timing
  (doc/budget.rst, the port budget record). Flat timing of the release build is positive at every partition port
  group, in setup and hold, at SS and FF, in both modes, at all four copies.
- **Closure at the causes.** Slew and load are repaired with a margin at the global route and hold
  to 15 ps there; the ECO stage finds the last misses by query on the routed database and mends
  them by threshold flavour (6 swaps in the release build, against 414 plan edits in
  tanager_rob-final-4). Hold keeps more than 5 ps at FF at both levels in the release build
  (runs/tanager_rob_closure.rst).
- **Staging** fills all 128 entries with the header FIFO at 32 headers (runs/header_fifo.rst).
- **Hand-off.** `make handoff` writes both levels' GDS, LEF, Liberty at SS, TT and FF with their
  early libraries, netlists, SPEF and standalone SDC, with the budget record, the flat timing
  reports and the Liberty comparison (doc/integration.rst, Hand-off files). The views' check arcs
  now carry the derates and an early library gives the outputs' earliest arrivals, so the top's
  Liberty agrees with flat timing within 6.2 ps at every input and within 8.5 ps in every hold
  check, where it had missed by up to 48.7 and 160 ps (doc/integration.rst, Timing views).

Open:

- **Release 1.0 does not rebuild.** A second clean build of the same flow, from a clean clone of
  ebec8ff with the lock folder beside it, ended `make signoff: FAIL`: the partition came out as
  rob_vault-final-3 rather than the release's final-4 (it differs from the clock tree stage on),
  and the top built on it failed sign-off in slack (hold -4.0 ps at FF in both modes, at
  u_vault0's scan input) and electrical (17 pins up to 332.3 ps of slew at FF on the test
  enable's tree), after 5,859 and 1,034 hold buffers at its global route against the release's
  157 and 720 (runs/clean_build.rst, second clean build). The figures below and the closed items
  above hold for the release build only.
- No sign-off check is open on the release build. Its hand-off views missed the Liberty comparison
  by up to 11.2 ps at output setup at SS. The views written by the current flow pass it on the
  same databases, so signoff/pending is empty.
- **The changed flow's top fails sign-off in slew.** The first top of the changed flow taken
  through sign-off (tanager_rob-final-10, from route-10 and eco-10 in a working build folder, not
  a clean build) ended SIGNOFF FAIL in electrical alone: 11 pins at FF over the 320 ps slew
  limit, up to 361.3 ps, all on response_merge's net6008 (a BUFx10 over 30 loads in 43 by
  12 um). Every slack item passed, hold at +7.3 ps at FF in both modes. The global route had
  estimated that net at 174 ps; routed, it has 29.2 fF and 8.8 kohm of segments, and it was over
  the limit in route-10 before the ECO. The ECO swaps slew drivers by flavour only. The cause is
  at the buffering of long nets before routing and is not yet fixed (runs/tanager_rob_closure.rst).
- The ECO's routed step routes the whole design again (66 minutes on eco-10), since routing the
  changed nets alone stopped on pins without access at this top. A build whose first route
  leaves hold endpoints under 5 ps that no delay cell in place mends takes that much longer.
- No clean build of the changed flow has run: the release 1.0.1 build, its hand-off and its
  `--release` runs are still to come.

## Known weaknesses

- The static IR drop at the top is 1.8999% against the 2.0% limit (tanager_rob-final-6), set by
  the bump columns' distance from the partitions' centres (doc/spec.rst, Power).
- The top's band holds its cells at about 27% of its free area (10,444 um2 of cells in the
  64.8 um band and the port strip, less the staging macros; tanager_rob-final-6). The band was
  raised from the planned 42 um to 64.8 um because global routing overflowed around the staging
  column at 42.12, 45.36 and 54.0 um (doc/spec.rst, Floorplan).
- Extraction has one corner: each level's one SPEF serves SS, TT and FF, in sign-off and in flat
  timing (doc/integration.rst, Estimates).
- The SRAM macros have a typical view only, which every corner shares with twice the usual derate;
  every timing and power figure that passes through them is an estimate.
- Setup at SS keeps +12.8 ps at the top (+5.2 ps flat) on the path from rsp_ready into
  response_merge's header read pointer, and the worst slew is 308 ps against 320 ps at FF, on
  one SLVT BUFx5's net in response_merge.
- The partition did not repeat byte for byte between clean builds (rob_vault-final-3 and -4 differ
  from the clock tree stage on by up to 2 ps of slack), so a rebuild's figures move a little.
- DRC is sampled (177 of the top's 885 windows), the kit has no LVS deck (sign-off traces metal to
  pins), scan capture is timed but not simulated, and no test patterns exist
  (doc/integration.rst, Checks not run).

## RTL freeze

The RTL was frozen at commit 1219213. An RTL change from then on needs a reason from a report, a
review or a failing test, named in its commit. The first such change, at cef8c1b, keeps the
port's lane in the write arbitration until its response's last beat, because tagstall with
seeds 24, 26 and 27 freed slots at 108.73 to 108.75 Gb/s (doc/spec.rst, Verification). The
second, at 57e2bae, sizes the header FIFO at 32 headers again, so that staging fills all 128
entries (runs/header_fifo.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its verdict
SIGNOFF PASS counts as signed off. It also uses Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts, read in
place from `$FLOW_HOME/platforms/asap7`. `make model` needs Debian's rumur.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the staging
occupancy probe, the partition flow to detailed placement with its targets and flow fault checks,
and early sign-off of the placed partition and the top's synthesized netlist, in three lanes side
by side on 12 threads (about 8 minutes). Each step's log is in build/ci/logs/. It prints
`check: N passed, N failed`.

To rebuild the release from a clean clone (about 5 h 30 min on 8 threads and 47 GB of memory):

    make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record
    make handoff NUM_THREADS=8
    signoff run signoff/rob_vault.toml -j 8 --release --out build/signoff/rob_vault_release
    signoff run signoff/tanager_rob.toml -j 8 -D vault_views=build/rob_vault/views --release \
        --out build/signoff/tanager_rob_release

`make signoff` builds both levels to GDS (ECO included), runs sign-off's full run on each, and
then the own checks: scan shift through every chain of each level and its refusal, the
four-state reset run and its refusal, the staging probe, flat timing and its refusal, and both
targets checks with their refusals. Its steps run two at a time, each after the steps whose
results it reads; their verdicts and logs are in build/release/steps/. The record run
(--record) renews runs/signoff.csv, which a `--release` run compares with, so the two are
separate runs. `make handoff` writes build/release/handoff/ (doc/integration.rst, Hand-off
files). A stage reruns when the content of its inputs changes, and a fixed thread count repeats
a stage's result.

Other targets: `make rob_vault-dpl` and `make tanager_rob-dpl` (flow to detailed placement), `make
rob_vault-final` and `make tanager_rob-final` (to GDS), `make liberty-compare` and `make
liberty-compare-broken` (the top's Liberty against flat timing at its ports, the partition's at
its pins under the top, and the refusal), `scripts/build_hash.py FOLDER` (hashes of a build's
stage files, to compare two builds),
`make model` (Murphi models), `make tanager_rob-ir` (the flow's own drop estimate of the top from
the bump plan), `make staging-probe` (staging's highest occupancy on the RTL bench), `make
scan-sim-rob_vault`, `make scan-sim-tanager_rob`, `make xprop`, `make flat-timing` (these four
read the final databases, or the stage that CHECK_STAGE names).

## Contents

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/models/ has the SRAM simulation models |
| tb/ | the top-level testbench |
| model/ | Murphi models and the transaction-level reference model |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and flow/flow.mk |
| signoff/ | sign-off configurations, locked limits and signoff/pending |
| tests/ | scan shift simulation, four-state reset simulation, staging probe and the Liberty comparison |
| doc/ | specification, interface description, port budget record, integration notes, design review |
| runs/ | table of runs, run records and layout pictures |
