# tanager-rob

tanager-rob is the response reorder quadrant of a memory-cube logic die. Vault controllers read
DRAM out of order; tanager-rob returns each source link's reads in the order it asked for, on
one 256-bit response port, and hands freed tags back to the links. It is built in ASAP7 at
850 MHz at the slow corner (SS, 0.63 V, 100 C) as four placements of one hardened vault
partition, `rob_vault`, under the top level `tanager_rob`, with 40 SRAM macros.

![tanager_rob placed: four rob_vault partitions on the bottom edge, the band with the staging macros above](runs/tanager_rob_place.png)

## Targets and results

Figures name the run that made them; runs/runs.csv has every judged run, and bench figures
come from `signoff run signoff/tanager_rob.toml --only lock,design,bench` at commit adfb7d4.
The design is **not signed off**. The partition is routed on the committed RTL and passes every
sign-off check but the bench's tagstall run; the top has not been routed on its current RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Head latency, ordered head to port | at most 14 cycles | 11 | bench `+test=latency` |
| Vault throughput, two vaults at full rate | 108.8 Gb/s | 108.8 | bench `+test=workload` |
| Port throughput | 217.6 Gb/s | 217.6 | bench `+test=workload` |
| Vault at full rate beside light traffic | 108.8 Gb/s | **108.65** (open) | bench `+test=tagstall` |
| Setup at SS, rob_vault placed | WNS no worse than -59 ps | worst slack +102.5 ps, TNS 0 | rob_vault-place-5 |
| Setup at SS, tanager_rob placed | WNS no worse than -59 ps | worst slack +11.6 ps, TNS 0 | tanager_rob-place-6 |
| rob_vault routed, SS and FF | clean | +69.6 ps setup at SS, +7.5 ps hold at FF, 0 DRC | rob_vault-final-1 |
| Partition starting utilization | 56% | 56.1% (59.3% placed) | rob_vault-place-5 |
| Partition outline | twice as wide as tall | 141.10 x 70.47 um core | rob_vault-place-5 |
| Channels between partitions | at most 10 um | 4.48 um | tanager_rob-place-6 |
| Partition size | about 20,000 cells | 17,602 logic cells, 24,345 in all | rob_vault-place-5 synthesis |
| Top size | about 13,000 cells | **45,261** (42,455 without buffers) | tanager_rob-place-6 synthesis |
| SLVT share | at most 25% of cells | 0% | rob_vault-place-5, tanager_rob-place-6 |
| Scan chains | under 500 flops, one clock | 320 (rob_vault), at most 405 (top) | `make scan-sim-*`, tanager_rob-place-6 |
| Static IR drop | 1.0% partition, 2.0% top | 0.83% partition, top not measured | sign-off of rob_vault-final-1 |
| Flat setup and hold, SS and FF | clean | estimates on placed layouts only | `make flat-timing` |
| Sign-off | SIGNOFF PASS on both levels | not reached | |

Open items are listed in signoff/pending with their figures.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its verdict
SIGNOFF PASS counts as signed off. It also uses Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts, read in
place from `$FLOW_HOME/platforms/asap7`. `make model` needs Debian's rumur.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the partition flow to
detailed placement with its targets and flow fault checks, and early sign-off of the placed
partition and the top's synthesized netlist. It prints `check: N passed, N failed`.

Other targets: `make rob_vault-dpl` and `make tanager_rob-dpl` (flow to detailed placement),
`make model` (Murphi models), `make scan-sim-rob_vault`, `make scan-sim-tanager_rob`,
`make xprop`, `make flat-timing`. build/ holds every result; a stage reruns when the content of
its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/models/ has the SRAM simulation models |
| tb/ | the top-level testbench and tb/pending |
| model/ | Murphi models and the transaction-level reference model |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and flow/flow.mk |
| signoff/ | sign-off configurations, locked limits and signoff/pending |
| tests/ | scan shift simulation and four-state reset simulation |
| doc/ | specification, interface description, design review |
| runs/ | table of runs, run records and layout pictures |
