# tanager-rob

tanager-rob is the response reorder quadrant of a memory-cube logic die. Vault controllers read
DRAM out of order; tanager-rob returns each source link's reads in the order it asked for, on
one 256-bit response port, and hands freed tags back to the links. It is built in ASAP7 at
850 MHz at the slow corner (SS, 0.63 V, 100 C) as four placements of one hardened vault
partition, `rob_vault`, under the top level `tanager_rob`, with 40 SRAM macros.

![tanager_rob routed: four rob_vault partitions on the bottom edge, the band with the staging macros above](runs/tanager_rob_route.png)

## Targets and results

Figures name the run that made them; runs/runs.csv has every judged run. Function figures come
from sign-off's function checks at commit cef8c1b, the RTL freeze's first change, and were run
again on the 32-header RTL (57e2bae) with the same results.

Where things stand:

- **Both levels give SIGNOFF PASS on the current RTL and layout**: rob_vault-final-3 (commit
  9b057e2, 28 checks) and tanager_rob-final-5 (commit 40960b4, 29 checks), each in both modes
  (runs/rob_vault_signoff.rst, runs/tanager_rob_closure.rst).
- The header FIFO is back at 32 headers, so staging fills all 128 entries (runs/header_fifo.rst).
- The partition's ports were rebudgeted once from flat timing (doc/budget.rst, the port budget
  record). Flat timing after the rebudget is positive at every partition port group, in setup and
  hold, at SS and FF, in both modes, at all four copies.
- The top's closure no longer rests on an edit list of one route. The global route stage repairs
  slew and load with a margin and hold to 15 ps, and the ECO stage finds the last slew, hold and
  setup misses by query on the routed database and mends them by threshold flavour (8 swaps on
  tanager_rob-final-5).
- `make signoff` ran from a clean clone at commit 9b057e2 (the clean build). It rebuilt both
  levels in 3 h 26 min and signed the partition off (SIGNOFF PASS), and its layouts are the ones
  above. Its top, from the ECO of that commit, missed setup by 2.1 ps at SS in the flow's own
  timing. The ECO was then fixed (commit 40960b4) and run on the clean build's routed top in the
  working build: tanager_rob-final-5. The clean build's own top sign-off and later steps were
  stopped for memory and did not finish; the own checks ran on tanager_rob-final-5 instead, and
  all passed (runs/clean_build.rst). A clean build that ends in SIGNOFF PASS at both levels at
  one commit is still open.
- The top's Liberty views miss flat timing by up to 50 ps at the inputs, because the timing
  model writer leaves the SDC's derates out, and its outputs' hold arcs are late-only
  (doc/integration.rst, Timing views). `make liberty-compare` measures this and fails; it is a
  listed miss in signoff/pending.
- `make handoff` ran at commit ee70357 on both layouts above and wrote 26 files
  (doc/integration.rst, Hand-off files). Release 1.0 has not been made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Head latency, ordered head to port | at most 14 cycles | 11 | bench `+test=latency` |
| Vault throughput, two vaults at full rate | 108.8 Gb/s | 108.8 | bench `+test=workload` |
| Port throughput | 217.6 Gb/s | 217.6 | bench `+test=workload` |
| Vault at full rate beside light traffic | 108.8 Gb/s | 108.8, and with every seed from 1 to 500 | bench `+test=tagstall` at cef8c1b, seed sweep (doc/spec.rst, Verification) |
| Staging fill, rsp_ready held low | all 128 entries usable | highest occupancy 125 beats (61 with 16 headers) | `make staging-probe` at 57e2bae |
| Coverage | 90% of lines and branches | 100% and 99.25% | sign-off coverage at 57e2bae |
| Mutants | 26 of 30, 14 of 20 in control | 28, 17 | sign-off mutants at 57e2bae |
| rob_vault setup SS, hold FF | no miss | +27.0 ps; +8.0 ps in func and scan_shift | rob_vault-final-3 |
| tanager_rob setup SS, hold FF | no miss | +7.2 ps, +1.8 ps in func and scan_shift | tanager_rob-final-5 |
| Flat setup SS, hold SS and FF, func | no miss | +0.1 ps, +29.4 ps, +1.8 ps; partition groups at least +33.7 ps setup and +16.4 ps hold | `make flat-timing` on rob_vault-final-3 and tanager_rob-final-5 |
| Port skew, core_clk, SS | at most 58.8 ps | 21.0 (rob_vault, worst corner), 21.4 (tanager_rob) | rob_vault-final-3, tanager_rob-final-5 |
| Static IR drop | 1.0% partition, 2.0% top | 0.76% VDD, 0.67% VSS; 1.90% VDD, 1.90% VSS | rob_vault-final-3, tanager_rob-final-5 |
| Power, workload at TT | | 62.2 mW a partition; 290.7 mW in all | rob_vault-final-3, tanager_rob-final-5 |
| DRC, LVS | clean | 0 and clean at both levels | rob_vault-final-3 (36 of 120 windows), tanager_rob-final-5 (177 of 885) |
| Partition outline | die area at most 10,460 um2 | core 141.26 x 70.74 um, die 143.42 x 72.90 um (10,456 um2), frozen | rob_vault-final-3 |
| Top outline | die area at most 85,300 um2 | core 586.66 x 142.02 um, die 589.25 x 144.72 um (85,276 um2) | tanager_rob-final-5 |
| Channels between partitions | at most 10 um | 4.32 um | `make check-targets-top` |
| Partition size | about 20,000 cells | 17,602 logic cells, 24,345 in all | rob_vault synthesis |
| Top size | planned 45,000 cells, ceiling 67,500 | 41,738 without buffers and ties, 44,302 in all | tanager_rob synthesis at 57e2bae |
| SLVT share | at most 25% of cells | 0.1% of 26,125 (rob_vault), 0.0% of 60,975 (tanager_rob) | both targets checks on rob_vault-final-3 and tanager_rob-final-5 |
| Scan chains | under 500 flops, one clock | 12 of 320 to 321 (rob_vault); 89 at the top, 41 own of 154 to 408; every chain flushed | `make scan-sim-rob_vault`, `make scan-sim-tanager_rob` on rob_vault-final-3 and tanager_rob-final-5 |
| Routing layers | M2 to M6 partition, M2 to M7 top, M8 and M9 power | met | both targets checks |
| Slew | at most 320 ps | 0 pins over; worst 288 ps (rob_vault), 309 ps (tanager_rob, a clock gate's test enable at FF) | rob_vault-final-3, tanager_rob-final-5 |
| Sign-off | SIGNOFF PASS on both levels | PASS at both levels (rob_vault-final-3, tanager_rob-final-5); not yet from one clean build | runs/rob_vault_signoff.rst, runs/tanager_rob_closure.rst |

## RTL freeze

The RTL was frozen at commit 1219213. An RTL change from then on needs a reason from a report, a
review or a failing test, named in its commit. The first such change, at cef8c1b, keeps the
port's lane in the write arbitration until its response's last beat, because tagstall with
seeds 24, 26 and 27 freed slots at 108.73 to 108.75 Gb/s (doc/spec.rst, Verification).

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

Other targets: `make rob_vault-dpl` and `make tanager_rob-dpl` (flow to detailed placement), `make
rob_vault-final` and `make tanager_rob-final` (to GDS), `make signoff` (both levels to GDS,
sign-off's full run on each and the own checks), `make handoff` (GDS, LEF, Liberty, netlist, SPEF
and standalone SDC of both levels, with the budget record, flat timing reports and the Liberty
comparison), `make liberty-compare` (the top's Liberty against flat timing at its ports), `make model` (Murphi models), `make tanager_rob-ir` (the flow's own drop
estimate of the top from the bump plan), `make staging-probe` (staging's highest occupancy on the
RTL bench), `make scan-sim-rob_vault`, `make scan-sim-tanager_rob`,
`make xprop`, `make flat-timing` (these four read the final databases, or the stage that
CHECK_STAGE names). build/ holds every result; a stage reruns when the content of its inputs
changes.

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
