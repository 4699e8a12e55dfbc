# tanager-rob

tanager-rob is the response reorder quadrant of a memory-cube logic die. Vault controllers read
DRAM out of order; tanager-rob returns each source link's reads in the order it asked for, on
one 256-bit response port, and hands freed tags back to the links. It is built in ASAP7 at
850 MHz at the slow corner (SS, 0.63 V, 100 C) as four placements of one hardened vault
partition, `rob_vault`, under the top level `tanager_rob`, with 40 SRAM macros.

![tanager_rob routed: four rob_vault partitions on the bottom edge, the band with the staging macros above](runs/tanager_rob_route.png)

## Targets and results

Figures name the run that made them; runs/runs.csv has every judged run. Function figures come
from sign-off's function checks at commit cef8c1b, the RTL freeze's first change.

Both levels give SIGNOFF PASS: rob_vault (runs/rob_vault_signoff.rst) and tanager_rob, with
its four rob_vault placements, in both modes at SS, TT and FF (tanager_rob-final-4,
runs/tanager_rob_route.rst). Nothing stands in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Head latency, ordered head to port | at most 14 cycles | 11 | bench `+test=latency` |
| Vault throughput, two vaults at full rate | 108.8 Gb/s | 108.8 | bench `+test=workload` |
| Port throughput | 217.6 Gb/s | 217.6 | bench `+test=workload` |
| Vault at full rate beside light traffic | 108.8 Gb/s | 108.8, and with every seed from 1 to 500 | bench `+test=tagstall` at cef8c1b, seed sweep (doc/spec.rst, Verification) |
| Coverage | 90% of lines and branches | 100% and 99.25% | sign-off coverage at cef8c1b |
| Mutants | 26 of 30, 14 of 20 in control | 28, 17 | sign-off mutants at cef8c1b |
| rob_vault setup SS, hold FF | no miss | +69.6 ps, +7.5 ps | rob_vault-final-1 |
| tanager_rob setup SS, hold FF | no miss | +50.5 ps, +3.9 ps (both modes) | tanager_rob-final-4 |
| Flat setup SS, hold SS and FF, func | no miss | +16.1 ps, +23.8 ps, +6.1 ps; every partition port group positive | `make flat-timing` on rob_vault-final-1 and tanager_rob-final-4 |
| Flat scan_shift, SS and FF | no miss | setup +817.0 ps, hold +30.6 and +8.1 ps | `make flat-timing` on tanager_rob-final-4 |
| Port skew, core_clk, SS | at most 58.8 ps | 14.0 (rob_vault), 49.2 (tanager_rob) | rob_vault-final-1, tanager_rob-final-4 |
| Static IR drop | 1.0% partition, 2.0% top | 0.61% VDD, 0.83% VSS; 1.90% VDD, 1.89% VSS | rob_vault-final-1, tanager_rob-final-4 |
| Power, workload at TT | | 62.1 mW a partition, 288.7 mW in all | rob_vault-final-1, tanager_rob-final-4 |
| DRC, LVS | clean | 0 and clean at both levels (top deck on 177 of 885 windows) | rob_vault-final-1, tanager_rob-final-4 |
| Partition utilization, outline | 56%, twice as wide as tall | 55.9% at the floorplan; core 141.26 x 70.74 um, die 143.42 x 72.90 um | rob_vault-final-1 |
| Top outline | | core 586.66 x 142.02 um, die 589.25 x 144.72 um | tanager_rob-final-4 |
| Channels between partitions | at most 10 um | 4.32 um | `make check-targets-top` |
| Partition size | about 20,000 cells | 17,602 logic cells, 24,345 in all | rob_vault synthesis |
| Top size | ceiling 39,000 cells | 38,352 without buffers and ties, 40,640 in all | tanager_rob synthesis at cef8c1b |
| SLVT share | at most 25% of cells | 0.1% (rob_vault), 0.1% (tanager_rob, 59 cells of the ECO plan) | `make check-routing-rob_vault`, `make check-targets-top` on tanager_rob-final-4 |
| Scan chains | under 500 flops, one clock | 12 of 320 to 321 (rob_vault); 89 at the top, 41 own of 154 to 377 | `make scan-sim-tanager_rob` on the final netlists (tanager_rob-final-4) |
| Routing layers | M2 to M6 partition, M2 to M7 top, M8 and M9 power | met | both targets checks |
| Slew, top | at most 320 ps | 0 pins over; worst 291.2 ps at SS; partition input pins at most 320 ps (route stage report) | tanager_rob-final-4 |
| Sign-off | SIGNOFF PASS on both levels | rob_vault PASS, tanager_rob PASS (29 checks) | runs/rob_vault_signoff.rst, runs/tanager_rob_route.rst (tanager_rob-final-4) |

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

It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the partition flow to
detailed placement with its targets and flow fault checks, and early sign-off of the placed
partition and the top's synthesized netlist. It prints `check: N passed, N failed`.

Other targets: `make rob_vault-dpl` and `make tanager_rob-dpl` (flow to detailed placement), `make
rob_vault-final` and `make tanager_rob-final` (to GDS), `make signoff` (both levels to GDS,
sign-off's full run on each and the own checks), `make handoff` (GDS, LEF, Liberty, netlist, SPEF
and SDC of both levels), `make model` (Murphi models), `make tanager_rob-ir` (the flow's own drop
estimate of the top from the bump plan), `make tanager_rob-eco-plan` (a round of the top's ECO plan,
read from its routed database, for the next detailed route), `make scan-sim-rob_vault`, `make scan-sim-tanager_rob`,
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
| tests/ | scan shift simulation and four-state reset simulation |
| doc/ | specification, interface description, design review |
| runs/ | table of runs, run records and layout pictures |
