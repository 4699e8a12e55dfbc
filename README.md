# tanager-rob

tanager-rob is the response reorder quadrant of a memory-cube logic die. Vault controllers read
DRAM out of order; tanager-rob returns each source link's reads in the order it asked for, on
one 256-bit response port, and hands freed tags back to the links. It is built in ASAP7 at
850 MHz at the slow corner (SS, 0.63 V, 100 C) as four placements of one hardened vault
partition, `rob_vault`, under the top level `tanager_rob`, with 40 SRAM macros.

![tanager_rob routed: four rob_vault partitions on the bottom edge, the band with the staging macros above](runs/tanager_rob_route.png)

**Release 1.0.1 is commit 66ded07.** Its layouts were built from a clean clone of that commit,
with the lock folder beside it, an empty build folder and no HOME, by one `make signoff`, which
ended in SIGNOFF PASS at both levels with every own check passing, in 3 h 44 min
(runs/clean_build.rst, release build at commit 66ded07). `signoff run --release` passes on both
configurations at that commit. The hand-off was written by `make handoff` in the same clone at the same commit. Release 1.0
(commit 560aa19, hand-off at 8a27542) did not rebuild: a second clean build of it failed the
top's sign-off (runs/clean_build.rst, second clean build at commit ebec8ff). Release 1.0.1 changes
the flow at each cause found, and no RTL file:

- Both levels' builds repeat. The first difference between clean builds was optimize_mirroring at
  the end of the clock tree stage, whose result depended on that session's history; it now starts
  the global route stage in a fresh session. The release 1.0.1 partition is identical at every
  stage to a working build's and, from the global route on, to release 1.0's rob_vault-final-4;
  its top is identical through global route to a working build run beside it (runs/repeat.rst).
- The top's scan chains are stitched again after the clock tree, in clock order, and scan_en has
  a planned tree built in the top's tree stage (runs/tanager_rob_closure.rst, Release 1.0.1:
  chains, test enable and port skew).
- The top's ECO mends hold with the kit's delay cells: in place of a buffer of the same outline
  where its routed wires still land on the new pins, and, only for endpoints left under 5 ps,
  by edits that the design is routed again for. The release build needed neither: its route left
  no endpoint under 5 ps, and its ECO made one flavour swap for setup.
- The top's global route times the data inputs of core_clk from 20 ps before the registers'
  mean, and the scan inputs from 40 ps, since routing moved the registers' clocks against the
  partitions' and took up to 37 ps of hold from those inputs.
- The top's global route repeats its repair rounds until electrical repair finds nothing on the
  last round's route, and repairs slew to 35% under the limit. A round's incremental route had
  left a 30-load net at 322.5 ps of slew at FF, which routing made 361.3 ps
  (runs/tanager_rob_closure.rst, Release 1.0.1: slew at the end of the global route).
- The timing views are tables over clock slew and data slew. In the release build the
  partition's agree with flat timing within 5.2 ps at every pin group, and the top's within the
  8 ps tolerance, derived from the hold uncertainty, at TT and FF but not at SS (Open, below;
  doc/integration.rst, Timing views).

Hand-off files changed from 1.0 (build/release/handoff, compared by SHA-256 with release 1.0's):
every file of the top but its LEF, since its layout is new (netlist, GDS, SPEF, and the Liberty
and SDC written from them); the partition's six Liberty files, written as the new clock-slew and
data-slew tables; and the timing reports. The partition's GDS and SPEF differ from 1.0's only in
the dates they carry, and its LEF, netlist and SDC, like the top's LEF, are byte for byte 1.0's.
The top's new views miss the Liberty comparison at SS by up to 1.2 ps (Open, below).

## Targets and results

Every figure below comes from the release 1.0.1 build at commit 66ded07: rob_vault-final-6 and
tanager_rob-final-11, their `make signoff` steps, their `--release` runs and the build's `make
handoff`, unless the row names another run. runs/runs.csv has every judged run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Head latency, ordered head to port | at most 14 cycles | 11 | sign-off bench, rob_vault-final-6 and tanager_rob-final-11 |
| Vault throughput, two vaults at full rate | 108.8 Gb/s | 108.8 | sign-off bench (`+test=workload`), both levels |
| Port throughput | 217.6 Gb/s | 217.6 | sign-off bench (`+test=workload`), both levels |
| Vault at full rate beside light traffic | 108.8 Gb/s | 108.8, and with every seed from 1 to 500 | sign-off bench (`+test=tagstall`); seed sweep at cef8c1b (doc/spec.rst, Verification) |
| Vault at full rate beside 128-byte bursts | 108.8 Gb/s | 108.22 in release 1.0.1's RTL (a listed miss); 108.80 with no readout cycle lost on main | sign-off bench (`+test=latency +then=readout +seed=21`) at 66ded07's RTL and in CI at 630dee3; `make readout-probe` (runs/readout.rst) |
| Staging fill, rsp_ready held low | all 128 entries usable | 128 beats held: 125 in the macros, 3 read into the port | `make staging-probe` in the release build; run record Header FIFO at 32 |
| Coverage | 90% of lines and branches | 100% and 100% (rob_vault); 100% and 99.25% (tanager_rob) | sign-off coverage, release build |
| Mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20 (rob_vault); 28 of 30 and 17 of 20 (tanager_rob) | sign-off mutants, release build |
| rob_vault setup SS, hold FF | no miss | +29.0 ps; +7.9 ps in func and scan_shift | rob_vault-final-6 |
| tanager_rob setup SS, hold FF | no miss | +9.1 ps; +5.0 ps (5.033) in func and scan_shift | tanager_rob-final-11 |
| Hold margin at FF | 5 ps at both levels (the spread between routes) | +7.9 ps and +5.0 ps | rob_vault-final-6, tanager_rob-final-11 |
| Flat setup SS, hold SS and FF, func | no miss | +9.1 ps, +32.2 ps, +5.0 ps; partition groups at least +27.6 ps setup and +26.6 ps hold | `make flat-timing` in the release build |
| Port skew, core_clk | at most 58.8 ps | 20.4 (rob_vault, worst corner FF), 30.9 (tanager_rob, SS) | rob_vault-final-6, tanager_rob-final-11 |
| Clock slew at registers, TT | at most 60 ps | 42.6 (rob_vault), 45.4 (tanager_rob) | rob_vault-final-6, tanager_rob-final-11 |
| Static IR drop | 1.0% partition, 2.0% top | 0.76% VDD, 0.67% VSS; 1.8999% VDD, 1.8964% VSS | rob_vault-final-6, tanager_rob-final-11 |
| Power, workload at TT | | 62.2 mW a partition; 291.3 mW in all | rob_vault-final-6, tanager_rob-final-11 |
| DRC, LVS | clean | 0 and clean at both levels | rob_vault-final-6 (36 of 120 windows), tanager_rob-final-11 (177 of 885) |
| Partition outline | die area at most 10,460 um2 | core 141.26 x 70.74 um, die 143.42 x 72.90 um (10,456 um2), frozen | rob_vault-final-6 |
| Top outline | die area at most 85,300 um2 | core 586.66 x 142.02 um, die 589.25 x 144.72 um (85,276 um2) | tanager_rob-final-11 |
| Channels between partitions | at most 10 um | 4.32 um | `make check-targets-top`, release build |
| Partition size | about 20,000 cells | 21,835 without buffers and ties, 24,345 in all; 26,128 placed | rob_vault synthesis and final-6 |
| Top size | planned 45,000 cells, ceiling 67,500 | 41,738 without buffers and ties, 44,302 in all; 57,627 placed | tanager_rob synthesis and final-11 |
| SLVT share | at most 25% of cells | 0.1% of 26,126 (rob_vault), 0.1% of 57,625 (tanager_rob) | both targets checks, release build |
| Scan chains | under 500 flops, one clock | 12 of 320 to 321 (rob_vault); 89 at the top: 48 in the partitions, 40 of 407 to 408 on core_clk, 1 of 154 on fabric_clk; every chain flushed | scan steps of `make signoff`, release build |
| Routing layers | M2 to M6 partition, M2 to M7 top, M8 and M9 power | met | both targets checks, release build |
| Slew | at most 320 ps | 0 pins over; worst 288 ps (rob_vault, SS), 313 ps (tanager_rob, SS, a response_merge input register behind u_vault0's out_data[114]) | rob_vault-final-6, tanager_rob-final-11 |
| Views against flat timing | within 8 ps at every port and partition pin group | partition within 5.2 ps at every pin group and corner; top within 7.4 ps at TT and 6.1 ps at FF, and up to 9.2 ps at SS in seven core_clk port groups, a listed miss | `make liberty-compare` in the release build's `make handoff` |
| Sign-off | SIGNOFF PASS on both levels | PASS at both levels from one clean build; `--release` passes on both | release build, runs/clean_build.rst |

## What is closed and what is open

Closed:

- **SIGNOFF PASS at both levels from one clean build of release 1.0.1.** `make signoff` from a
  clean clone of 66ded07 rebuilt both levels to GDS, ECO included, signed each off in both modes,
  and passed every own check: scan shift through all 12 and 89 chains and its refusal, the
  four-state reset run and its refusal, the staging probe, flat timing and its refusal, and both
  targets checks with their refusals (runs/clean_build.rst).
- **The build repeats.** The partition came out identical to a working build's at every stage and
  to release 1.0's from the global route on; the top identical to a working build's through
  global route (runs/repeat.rst).
- **The one rebudget.** The partition's port budgets were derived once from flat timing
  (doc/budget.rst, the port budget record). Flat timing of the release build is positive at every
  partition port group, in setup and hold, at SS and FF, in both modes, at all four copies.
- **Closure at the causes.** Slew and load are repaired with a margin at the global route, until
  a round finds nothing, and hold to 15 ps there; the ECO finds the last misses by query on the
  routed database and mends them by flavour and by delay cells (runs/tanager_rob_closure.rst).
- **Staging** fills all 128 entries with the header FIFO at 32 headers (runs/header_fifo.rst).
- **Hand-off.** `make handoff` writes both levels' GDS, LEF, Liberty at SS, TT and FF with their
  early libraries, netlists, SPEF and standalone SDC, with the budget record, the flat timing
  reports and the Liberty comparisons (doc/integration.rst, Hand-off files).

Open:

- **Sixteen tag credits are on main, not in a release.** Release 1.0.1's RTL lets a vault at full
  rate fall to 108.22 Gb/s beside 128-byte bursts on the other vaults (runs/readout.rst). Main
  (from b9c64aa) gives each partition sixteen tag credits a link, 64-entry tag queues and a
  streaming lane that catches up after the write arbitration's holds, and keeps reset_control's
  per-partition reset and configuration copies through synthesis (e571e9f). A clean build at
  3c0d98f passed `make signoff` with SIGNOFF PASS at both levels and every own check
  (rob_vault-final-7: setup +11.1 ps, hold +7.2 ps; tanager_rob-final-13: setup +8.9 ps, hold
  +5.458 ps, port skew 51.7 ps). Its hand-off, Liberty comparison and `--release` runs have not
  been recorded, so release 1.0.1 stays the release. The top's tree is its weak point: the tree
  builder hung leaves on the far half of the tree behind max_length buffers, the tree's skew is
  172 ps at SS, and the route missed setup by 34.7 ps before the ECO's flavour swaps
  (runs/clean_build.rst, Clean builds for sixteen tag credits).
- **The top's views miss the Liberty comparison at SS.** In the release 1.0.1 build, `make
  liberty-compare` passes every partition pin group at every corner (within 5.2 ps) and the top's
  ports at TT and FF, but at SS seven core_clk port groups of the top differ from flat timing by
  8.3 to 9.2 ps against the 8 ps tolerance: one offset of about 8 ps in every core_clk group (5.5 ps
  at FF). The AHB groups agree within 1.7 ps. The offset is the step of the SDC's BUFx4 driver at
  core_clk, which took 8.3 ps more into the view's lumped pin capacitance than into the routed
  65 um port net, whose resistance shields part of its load from the driver (runs/liberty_views.rst,
  The core_clk offset: cause and fix). Main puts a buffer under the core_clk pin, which is in the
  clean build at 3c0d98f, whose Liberty comparison is not recorded; release 1.0.1 keeps the miss,
  which stands in signoff/pending under the own check's key.
- The top's margins are thin: hold at FF is +5.033 ps against the 5 ps margin (a Q-to-SI hop
  inside response_merge lane[2]), and setup at SS +9.1 ps (the reset path into the clock gate
  copies). Another route of the same flow could fall under the margin there; the ECO would then
  mend it with delay cells and a second route (about an hour more), which has run on a working
  build (eco-10) but not in a clean build.
- The ECO mends no slew miss: it swaps drivers by flavour and buffers no net, so a miss that the
  global route's margin does not prevent would fail sign-off. The worst routed slew is 312.9 ps
  at SS, on a partition output's wire into response_merge.

## Known weaknesses

- The static IR drop at the top is 1.8999% against the 2.0% limit (tanager_rob-final-11), set by
  the bump columns' distance from the partitions' centres (doc/spec.rst, Power).
- The top's band holds its cells at about 27% of its free area (10,444 um2 of cells in the
  64.8 um band and the port strip, less the staging macros; tanager_rob-final-6). The band was
  raised from the planned 42 um to 64.8 um because global routing overflowed around the staging
  column at 42.12, 45.36 and 54.0 um (doc/spec.rst, Floorplan).
- Extraction has one corner: each level's one SPEF serves SS, TT and FF, in sign-off and in flat
  timing (doc/integration.rst, Estimates).
- The SRAM macros have a typical view only, which every corner shares with twice the usual derate;
  every timing and power figure that passes through them is an estimate.
- The top's global route inserts over 4,800 hold buffers (4,331 and 546 in the release build),
  most on scan shift paths; their count is the same in every build of one commit.
- DRC is sampled (177 of the top's 885 windows), the kit has no LVS deck (sign-off traces metal to
  pins), scan capture is timed but not simulated, and no test patterns exist
  (doc/integration.rst, Checks not run).

## RTL freeze

The RTL was frozen at commit 1219213. An RTL change from then on needs a reason from a report, a
review or a failing test, named in its commit. The first such change, at cef8c1b, keeps the
port's lane in the write arbitration until its response's last beat, because tagstall with
seeds 24, 26 and 27 freed slots at 108.73 to 108.75 Gb/s (doc/spec.rst, Verification). The
second, at 57e2bae, sizes the header FIFO at 32 headers again, so that staging fills all 128
entries (runs/header_fifo.rst). The third, at b9c64aa on main, gives the partitions sixteen tag
credits and the streaming lane its catch-up, because the readout run lost up to 0.28% of a
vault's readout cycles beside 128-byte bursts (runs/readout.rst).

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

To rebuild release 1.0.1, check out commit 66ded07 in a clean clone, with the lock folder beside
it, and run the following (in the release build,
`make signoff` took 3 h 44 min on 8 threads and its top's detailed route 34.5 GB of memory; a
build whose ECO routes again takes about an hour more):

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
the bump plan), `make staging-probe` (staging's highest occupancy on the RTL bench), `make readout-probe` (the readout test alone over 60,000 cycles for seeds 1 to 4), `make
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
