# tanager-rob

tanager-rob is the response reorder quadrant of a memory-cube logic die. Vault controllers read
DRAM out of order; tanager-rob returns each source link's reads in the order it asked for, on
one 256-bit response port, and hands freed tags back to the links. It is built in ASAP7 at
850 MHz at the slow corner (SS, 0.63 V, 100 C) as four placements of one hardened vault
partition, `rob_vault`, under the top level `tanager_rob`, with 40 SRAM macros.

![tanager_rob routed: four rob_vault partitions on the bottom edge, the band with the staging macros above](runs/tanager_rob_route.png)

**Release 1.1 is commit 2fc4b00.** It holds the RTL with sixteen tag credits (b9c64aa) and the
kept reset and configuration copies (e571e9f). Its layouts, rob_vault-final-7 and tanager_rob-final-13, were
built from a clean clone of commit 3c0d98f, with the lock folder beside it, an empty build folder
and no HOME, by one `make signoff`, which ended in SIGNOFF PASS at both levels with every own
check passing, in 4 h 1 min (runs/clean_build.rst, Clean builds for sixteen tag credits). The
commits after 3c0d98f change the bench, the staging probe, records and documents, and no input
of either layout. In the same clone at commit e85b057, `make handoff` wrote the hand-off and its
Liberty comparison passed within the 8 ps tolerance at every corner and group, and `signoff run
--release` passed on both configurations, as it did again at 2fc4b00, where signoff/pending is
empty. Release 1.1 changes from 1.0.1:

- A vault at full rate keeps 108.8 Gb/s beside 128-byte bursts on the other vaults. Each
  partition holds sixteen tag credits a link, the tag queues hold 64 entries, and a streaming
  lane with two or more beats waiting also goes first in the cycle after its grant
  (runs/readout.rst).
- Synthesis keeps reset_control's per-partition reset and configuration copies and merge_lane's
  held flag as flops of their own, and fails unless every kept bit survives mapping (64 of 64 at
  the top).
- The core_clk port drives one buffer right under its pin. The top's views then agree with flat
  timing within 3.4 ps at every port group and corner, where release 1.0.1's missed by up to
  1.2 ps over the tolerance at SS (runs/liberty_views.rst, Release 1.1 build).
- The partition's clock is routed on M5 and M6, so that no leaf detours under the macros on M4.
- The ECO turns a buffer into a delay cell in place only where each routed M1 shape lies inside
  one rect of the new pin and keeps 31 nm from its other M1 shapes. This build's ECO made no such
  swap, so the test has not run on a routed top.
- The staging probe fails below 125 beats in the macros or 128 entries in use
  (runs/header_fifo.rst, Probe bar).

Every file of the hand-off (build/release/handoff, 33 files) comes from the new layouts and was
not compared with release 1.0.1's, whose build folder is not kept.

## Targets and results

Every figure below comes from the release 1.1 build: rob_vault-final-7 and tanager_rob-final-13,
the steps of its `make signoff` at 3c0d98f, and the `--release` runs and `make handoff` in the
same clone at e85b057, unless the row names another run. runs/runs.csv has every judged run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Head latency, ordered head to port | at most 14 cycles | 11 | sign-off bench, both levels |
| Vault throughput, two vaults at full rate | 108.8 Gb/s | 108.8 | sign-off bench (`+test=workload`), both levels |
| Port throughput | 217.6 Gb/s | 217.6 | sign-off bench (`+test=workload`), both levels |
| Vault at full rate beside light traffic | 108.8 Gb/s | 108.8 | sign-off bench (`+test=tagstall`, every link stalled with 64 tags queued) |
| Vault at full rate beside 128-byte bursts | 108.8 Gb/s | 108.80, about 0 of 21,000 readout cycles lost | sign-off bench (`+test=latency +then=readout +seed=21`); `make readout-probe` (runs/readout.rst) |
| Staging fill, rsp_ready held low | all 128 entries usable | 128 beats held: 125 in the macros, 3 read into the port | `make staging-probe` at e85b057; run record Header FIFO at 32 |
| Coverage | 90% of lines and branches | 100% and 100% (rob_vault); 100% and 99.25% (tanager_rob) | sign-off coverage, `--release` runs |
| Mutants | 85% of all, 70% of control | 28 of 30 and 19 of 20 (rob_vault); 28 of 30 and 17 of 20 (tanager_rob) | sign-off mutants, `--release` runs |
| rob_vault setup SS, hold FF | no miss | +11.1 ps; +7.2 ps in func and scan_shift | rob_vault-final-7 |
| tanager_rob setup SS, hold FF | no miss | +8.9 ps; +5.458 ps in func and scan_shift | tanager_rob-final-13 |
| Hold margin at FF | 5 ps at both levels (the spread between routes) | +7.2 ps and +5.458 ps | rob_vault-final-7, tanager_rob-final-13 |
| Flat setup SS, hold SS and FF, func | no miss | +8.9 ps, +28.8 ps, +5.5 ps; partition groups at least +25.5 ps setup and +19.7 ps hold | `make flat-timing` in `make signoff` |
| Port skew, core_clk | at most 58.8 ps | 22.7 (rob_vault, worst corner FF), 51.7 (tanager_rob, SS) | rob_vault-final-7, tanager_rob-final-13 |
| Clock slew at registers, TT | at most 60 ps | 38.4 (rob_vault), 49.4 (tanager_rob) | rob_vault-final-7, tanager_rob-final-13 |
| Static IR drop | 1.0% partition, 2.0% top | 0.80% VDD, 0.63% VSS; 1.9009% VDD, 1.8976% VSS | rob_vault-final-7, tanager_rob-final-13 |
| Power, workload at TT | | 62.2 mW a partition; 292.8 mW in all | rob_vault-final-7, tanager_rob-final-13 |
| DRC, LVS | clean | 0 and clean at both levels | rob_vault-final-7 (36 of 120 windows), tanager_rob-final-13 (177 of 885) |
| Partition outline | die area at most 10,460 um2 | core 141.26 x 70.74 um, die 143.42 x 72.90 um (10,456 um2), frozen | rob_vault-final-7 |
| Top outline | die area at most 85,300 um2 | core 586.66 x 142.02 um, die 589.25 x 144.72 um (85,276 um2) | tanager_rob-final-13 |
| Channels between partitions | at most 10 um | 4.32 um | targets check of the top in `make signoff` |
| Partition size | about 20,000 cells | 21,928 without buffers and ties, 24,437 in all; 25,969 placed | rob_vault synthesis and final-7 |
| Top size | planned 45,000 cells, ceiling 67,500 | 44,746 without buffers and ties, 47,454 in all; 63,164 placed | tanager_rob synthesis and final-13 |
| SLVT share | at most 25% of cells | 0.1% of 25,967 (rob_vault), 0.2% of 63,162 (tanager_rob) | both targets checks in `make signoff` |
| Scan chains | under 500 flops, one clock | 12 of 321 to 322 (rob_vault); 89 at the top: 48 in the partitions, 40 of 450 on core_clk, 1 of 154 on fabric_clk; every chain flushed | scan steps of `make signoff` |
| Routing layers | M2 to M6 partition, M2 to M7 top, M8 and M9 power | met | both targets checks in `make signoff` |
| Slew | at most 320 ps | 0 pins over; worst 263 ps (rob_vault, FF), 301 ps (tanager_rob, FF, a clock leaf buffer's input) | rob_vault-final-7, tanager_rob-final-13 |
| Views against flat timing | within 8 ps at every port and partition pin group | top within 3.4 ps, partition within 5.5 ps, at every group and corner | `make liberty-compare` in `make handoff` at e85b057 (runs/liberty_views.rst, Release 1.1 build) |
| Sign-off | SIGNOFF PASS on both levels | PASS at both levels from one clean build; `--release` passes on both | runs/clean_build.rst |

## What is closed and what is open

Closed:

- **SIGNOFF PASS at both levels from one clean build of release 1.1.** `make signoff` from a
  clean clone of 3c0d98f rebuilt both levels to GDS, ECO included, signed each off in both modes,
  and passed every own check: scan shift through all 12 and 89 chains and its refusal, the
  four-state reset run and its refusal, the staging probe, flat timing and its refusal, and both
  targets checks with their refusals (runs/clean_build.rst). `signoff run --release` passes on
  both configurations at e85b057 and at the release commit 2fc4b00.
- **A vault at full rate beside 128-byte bursts.** With sixteen tag credits a link and the
  streaming lane's catch-up, vault 2 frees its slots at 108.80 Gb/s in the readout test, which
  failed at 108.22 Gb/s on release 1.0.1's RTL (runs/readout.rst).
- **Kept copies.** Synthesis keeps the per-partition reset and configuration copies, and checks
  that all 64 kept bits at the top are flops of their own.
- **The one rebudget.** The partition's port budgets were derived once from flat timing
  (doc/budget.rst, the port budget record). Flat timing of the release build is positive at every
  partition port group, in setup and hold, at SS and FF, in both modes, at all four copies.
- **Closure at the causes.** Slew and load are repaired with a margin at the global route, until
  a round finds nothing, and hold to 15 ps there; the ECO finds the last misses by query on the
  routed database and mends them by flavour and by delay cells (runs/tanager_rob_closure.rst).
- **Staging** fills all 128 entries with the header FIFO at 32 headers, and the probe fails below
  that (runs/header_fifo.rst).
- **Hand-off.** `make handoff` writes both levels' GDS, LEF, Liberty at SS, TT and FF with their
  early libraries, netlists, SPEF and standalone SDC, with the budget record, the flat timing
  reports and the Liberty comparisons, which pass within the 8 ps tolerance at both levels
  (doc/integration.rst, Hand-off files). Sign-off's pending list is empty.

Open:

- **The top's clock tree.** The tree builder hung a leaf of the west half (leaf 64, x = 192 to
  214 um) on the east half's branch behind max_length buffers. The tree's skew is 172 ps at SS,
  core_clk port skew 51.7 ps against 58.8 ps, and the route missed setup by 34.7 ps before the
  ECO's twelve flavour swaps. A trial that hung split leaves on nearer parents did not move leaf
  64 and was not kept (runs/clean_build.rst, Clean builds for sixteen tag credits).
- **Thin margins at the top.** Hold at FF is +5.458 ps against the 5 ps margin (a Q-to-SI hop
  inside response_merge lane[0]), and setup at SS +8.9 ps (reset_control's partition[0] reset
  copy into a clock gate enable in response_merge lane[2]). Another route of the same flow could
  fall under the margin; the ECO would then mend it with delay cells and a second route (about an
  hour more). The in-place delay cell test, changed after two M1 markers in a candidate build,
  has not run on a routed top.
- **ECO summary.** The top ECO's own summary file printed setup -1,185.9 ps at SS, while its path
  query and the final stage read +8.9 ps. The cause has not been traced.
- The ECO mends no slew miss: it swaps drivers by flavour and buffers no net, so a miss that the
  global route's margin does not prevent would fail sign-off. The worst routed slew is 301 ps at
  FF, at the input of a clock leaf buffer of the register feed (clkbuf_leaf_10), and 299 ps at
  SS on a partition output's wire into response_merge lane[0].
- The bench's staging test asks for 32 responses held with rsp_ready low and passes a 31-entry
  header FIFO; only the staging probe fails it (runs/header_fifo.rst, Probe bar).

## Known weaknesses

- The static IR drop at the top is 1.9009% against the 2.0% limit (tanager_rob-final-13), set by
  the bump columns' distance from the partitions' centres (doc/spec.rst, Power).
- The top's band holds its cells at a low density. It was raised from the planned 42 um to
  64.8 um because global routing overflowed around the staging column at 42.12, 45.36 and
  54.0 um (doc/spec.rst, Floorplan).
- Extraction has one corner: each level's one SPEF serves SS, TT and FF, in sign-off and in flat
  timing (doc/integration.rst, Estimates).
- The SRAM macros have a typical view only, which every corner shares with twice the usual derate;
  every timing and power figure that passes through them is an estimate.
- The top's tree and global route stages insert 1,720 hold buffers (706 after the tree, then 843,
  163 and 8 in the global route's rounds; tanager_rob-cts-14 and tanager_rob-grt-15). Which paths
  they serve was not counted for this build.
- DRC is sampled (177 of the top's 885 windows), the kit has no LVS deck (sign-off traces metal to
  pins), scan capture is timed but not simulated, and no test patterns exist
  (doc/integration.rst, Checks not run).

## RTL freeze

The RTL was frozen at commit 1219213. An RTL change from then on needs a reason from a report, a
review or a failing test, named in its commit. The first such change, at cef8c1b, keeps the
port's lane in the write arbitration until its response's last beat, because tagstall with
seeds 24, 26 and 27 freed slots at 108.73 to 108.75 Gb/s (doc/spec.rst, Verification). The
second, at 57e2bae, sizes the header FIFO at 32 headers again, so that staging fills all 128
entries (runs/header_fifo.rst). The third, at b9c64aa, gives the partitions sixteen tag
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

To rebuild release 1.1, check out commit 2fc4b00 in a clean clone, with the lock folder beside it,
and run the following (in the release build, `make signoff` took 4 h 1 min on 8 threads and
`make handoff` about 31 minutes; the top's detailed route needs about 35 GB of memory, and a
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
