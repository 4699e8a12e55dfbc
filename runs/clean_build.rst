Clean builds
============

Clean builds for sixteen tag credits, at 9074820 and 3c0d98f
-------------------------------------------------------------

The RTL with sixteen tag credits, the streaming lane's catch-up and the kept reset copies was
built with ``env -u HOME make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` from fresh clones.

At commit 9074820 the partition's global route failed its own clock check (564 s into
build-rob_vault): clock slew 91.7 ps at TT and port skew 31.7 to 32.9 ps at slot_allocator
alloc_header[58], against 37.5 ps and 12.9 ps at the tree stage. The register's leaf buffer sat
in the next macro channel, and the global router took the leaf 20 um round under the header
table and a payload macro on M4 (guide box down to y = 27.4 um, the macros start at 38.2 um).
With the clock on M5 and M6 (commit 3c0d98f) the same tree stage gave the leaf a straight
route over the macros.

At commit 3c0d98f the partition passed every step:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Last line
   * - build-rob_vault
     - 2,406 s
     - rob_vault final up to date (rob_vault-final-7)
   * - signoff-rob_vault
     - 496 s
     - SIGNOFF PASS, 28 passed
   * - scan-rob_vault
     - 51 s
     - PASS 12 chains, 0 failures
   * - targets-rob_vault
     - 17 s
     - all targets met, and the wire above the top layer refused
   * - xprop, xprop-refusal, staging
     - 10 s, 8 s, 96 s
     - passed; staging highest occupancy 125 beats

rob_vault-final-7 gives setup +11.1 ps at SS and hold +7.2 ps at FF (func and scan_shift), port
skew 22.7 ps, clock skew 44.0 ps, 62.2 mW, IR drop 0.80%, 25,969 placed cells, 201,379 um of
wire and DRC 0. Its route (rob_vault-route-8) left hold +1.6 ps at FF with 0 violations, and the
ECO (rob_vault-eco-6) routed 140 nets again with 0 violations.

The top's tree stage (tanager_rob-cts-14) warned of core_clk port skew 35.8 ps at SS, and its
global route (tanager_rob-grt-15, 3,494 s, four repair rounds) of 70.6, 59.1 and 52.2 ps at SS,
TT and FF, at reset_control partition[1].reset_stages[0]; the flow's target is 30 ps and the
specification's limit 58.8 ps. Setup was +1.5 ps at SS and hold +15.0 ps at FF. The registers
of leaf 64, at x = 192 to 214 um in the band's lower rows, are fed from the east half of the
tree: a branch buffer at x = 354 um drives a max_length buffer at x = 334 um, which drives the
leaf buffer 130 um further west, with reset_control partition[3].valid_stages[1] hanging on
that branch net. The kept reset and configuration copies are registers on port paths, whose
distance from the mean is what port skew measures. Why the tree builder hung a leaf of the west
half on the east half's branch has not been traced, nor whether sign-off's own port skew on the
routed top would exceed 58.8 ps. The top's detailed route (tanager_rob-route-17, 3,465 s) left 0 router and 0 antenna
violations, core_clk port skew 51.7 ps at SS, and setup -34.7 ps at SS (TNS -72.8 ps) with hold
+3.9 ps at FF. The worst path runs from response_merge lane[3]'s FIFO read pointer, clocked at
548.7 ps, to write_data[104], clocked at 380.2 ps: the tree's skew at SS is 172.1 ps (371.1 to
543.2 ps). The ECO (tanager_rob-eco-13, 286 s) made 12 flavour swaps, 8 of them for setup,
and no delay cell or routed step; it left 3 scan inputs of lane[0] between 5.5 and 7.8 ps of
hold, under its 8 ps target. Its own summary file reads setup -1,185.9 ps at SS while its path
query found no endpoint under 5 ps and the final stage reads +8.9 ps, so that summary line is
wrong and has not been traced.

The top passed its steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Last line
   * - build-tanager_rob
     - 8,972 s
     - tanager_rob final up to date (tanager_rob-final-13)
   * - signoff-tanager_rob
     - 2,452 s
     - SIGNOFF PASS, 29 passed
   * - scan-tanager_rob, scan-refusal
     - 236 s, 57 s
     - PASS 89 chains, 0 failures; the moved fabric_clk chain refused
   * - targets-tanager_rob
     - 84 s
     - all targets met; the wide channel and the wire on M8 refused

tanager_rob-final-13 gives setup +8.9 ps at SS and hold +5.458 ps at FF in func and
scan_shift, core_clk port skew 51.7 ps against 58.8 ps, clock skew 172.1 ps, clock slew 49.4 ps
at TT, 292.8 mW, IR drop 1.9009%, 63,164 placed cells, 602,567 um of wire and DRC 0. Its mutant
check, on the bench at 3c0d98f, caught 26 of 30 and 17 of 20. Flat timing passed in every
session (556 s) and refused all three broken inputs (85 s).

``make signoff`` at 3c0d98f ended ``make signoff: PASS`` after 4 h 1 min (14,474 s), and renewed
runs/signoff.csv.

The clone was then brought to commit e85b057, whose changes since 3c0d98f are the bench, the
staging probe, records and documents, and none of the layouts' inputs. In it, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Last line
   * - ``make handoff NUM_THREADS=8``
     - about 31 min
     - Liberty against flat timing: within 8 ps; hand-off of 33 files in build/release/handoff
   * - ``signoff run signoff/rob_vault.toml -j 6 --release``
     - 676 s
     - SIGNOFF PASS rob_vault: 29 passed
   * - ``signoff run signoff/tanager_rob.toml -j 8 -D vault_views=build/rob_vault/views --release``
     - 2,537 s
     - SIGNOFF PASS tanager_rob: 30 passed
   * - ``make staging-probe``
     - current
     - staging highest occupancy 125 beats in the macros, 128 of 128 entries in use

After the records and documents of release 1.1 were committed (2fc4b00, which also empties
signoff/pending), the clone was brought to that commit and both release runs were repeated, side
by side on 6 and 8 threads: ``SIGNOFF PASS rob_vault: 29 passed`` (about 14 minutes) and
``SIGNOFF PASS tanager_rob: 30 passed`` (3,048 s), with the same figures.

The hand-off's commit.txt names e85b057 with no modified file. The first hand-off attempt, at
3c0d98f, had been stopped in its Liberty comparison and left no verdict. The release runs'
bench, coverage and mutant figures are those of the bench at e85b057: rob_vault 100% of lines
and branches, mutants 28 of 30 and 19 of 20; tanager_rob 100% of lines and 99.25% of branches, mutants 28 of 30 and 17 of 20.

The late leaves come from the tree builder, not from the flow's leaf splits. At the end of the
tree stage the tree already holds 8 max_length buffers, among them the one that feeds leaf 64
from x = 334 um. A trial of the tree stage on the same 8_dpl that hung each group of a split
leaf on the nearest parent of a leaf, within the register feed's first subtrees, moved 11
groups but left leaf 64 as it was, with port skew 40.1 ps at SS at the tree stage (35.8 ps
without it). Hanging across those subtrees moved 30 groups and unbalanced the gated registers
by +57.0 ps at SS. Neither change was kept.

Candidate build at commit 99d7c59: FAIL
---------------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit 99d7c59
(the buffer under the core_clk pin), with no HOME, and ended ``make signoff: FAIL``. Every step
passed but the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Last line
   * - build-rob_vault
     - 2,194 s
     - identical to release 1.0.1's rob_vault-final-6 (final.odb and SS Liberty by hash)
   * - build-tanager_rob
     - 12,062 s
     - tanager_rob final up to date (tanager_rob-final-12); 8_dpl identical to release 1.0.1's
   * - signoff-rob_vault
     - 478 s
     - SIGNOFF PASS
   * - signoff-tanager_rob
     - 2,351 s
     - SIGNOFF FAIL, 28 passed, failed: routing
   * - scan, refusals, xprop, staging, flat-timing, targets
     - flat-timing 448 s
     - every one passed; staging highest occupancy 125 beats

The route (tanager_rob-route-16) left setup +21.1 ps at SS and hold +3.4 ps at FF, so the ECO
(tanager_rob-eco-12) took its routed step. Its first round made 98 edits: 4 flavour swaps, 25
delay cells in place and 69 delay cells routed again. 138 nets got new global routes, every wire
was routed again with 0 router and 0 antenna violations, and hold rose to +9.7 ps. Its second
round made 2 flavour swaps and 5 delay cells in place, with no route after it. Sign-off read
setup +19.3 ps at SS and hold +7.5 ps at FF, 291.66 mW and 553,028 um of wire.

The routing check failed on two M1 markers, on net8592 at (230.303, 1.581) and net8631 at
(160.751, 1.851). Both are the output nets of buffers that the second round had turned into
delay cells in place: input8606 (BUFx2 to HB2xp67, R0 at (230.094, 1.350)) and input8645 (MX at
(160.542, 1.620)), which drive u_vault1's vault_alloc_header[62] and vault_cpl_data[13]. The
in-place test asked only that each routed M1 shape share area with the new pin and keep the
LEF's 18 nm from the master's other M1 shapes. The kit's DRC deck asks up to 31 nm between short
M1 edges (M1.S.2 to M1.S.5), and a shape that only overlaps a pin can leave a notch against it.
The markers' exact rule was not read from the report before the build folder was lost, so this
cause is inferred. The in-place test now asks that each routed M1 shape lie inside one rect of
the new pin and keep 31 nm from the other shapes (flow/tanager_rob/in_place.tcl); it has not yet
run on a routed top.

Release build at commit 66ded07 (release 1.0.1)
-----------------------------------------------

``make signoff`` ran once from a fresh clone of commit 66ded07, with the lock folder beside the
clone, an empty build folder and no HOME, on 8 threads, with the figures recorded::

    git clone /work/main rel101 && cd rel101
    env -u HOME make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record

It took 3 h 44 min 26 s (13,466 s) and ended ``make signoff: PASS``:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Last line
   * - build-rob_vault
     - 2,022 s
     - rob_vault final up to date (rob_vault-final-6)
   * - build-tanager_rob
     - 8,867 s
     - tanager_rob final up to date (tanager_rob-final-11)
   * - signoff-rob_vault
     - 371 s
     - SIGNOFF PASS
   * - signoff-tanager_rob
     - 1,982 s
     - SIGNOFF PASS
   * - scan-rob_vault
     - 39 s
     - PASS 12 chains, 0 failures
   * - scan-tanager_rob
     - 172 s
     - PASS 89 chains, 0 failures
   * - scan-refusal
     - 37 s
     - the scan check refused the moved fabric_clk chain, as it must
   * - xprop, xprop-refusal
     - 6 s, 7 s
     - no control output X after the reset acted; the FIFO count without reset refused
   * - staging
     - 78 s
     - staging highest occupancy 125 beats
   * - flat-timing
     - 435 s
     - every session PASS
   * - flat-refusal
     - 70 s
     - the flat run refused all three, as it must
   * - targets-rob_vault, targets-tanager_rob
     - 14 s, 56 s
     - all targets met; the check refused the wire above the top layer (both) and the wide
       channel (top)

The partition's stages took 15 s (synthesis) to 830 s (detailed route); global route 288 s,
ECO 480 s, views 98 s. The top's tree stage took 432 s, its global route 2,959 s, its detailed
route 4,306 s, its ECO 206 s and its final stage 419 s.

Both levels signed off with every check passing or not applicable:

- **rob_vault** (rob_vault-final-6): SIGNOFF PASS, 29 passed. Setup +29.0 ps at SS, hold +7.9 ps at
  FF in func and scan_shift, port skew 20.4 ps, clock slew 42.6 ps, IR drop 0.756%, 62.2 mW,
  26,128 placed cells. The build is release 1.0's partition byte for byte (runs/repeat.rst).
- **tanager_rob** (tanager_rob-final-11): SIGNOFF PASS, 29 passed. Setup +9.1 ps at SS, from
  reset_control's partition[3] reset stage to a lane[3] clock gate clone's enable; hold +5.0 ps
  (5.033 ps) at FF in func and in scan_shift, a shift hop inside response_merge lane[2]; no slew
  over 320 ps, the worst 312.9 ps at SS at lane[0] input_data[114], driven by u_vault0's
  out_data[114]; port skew 30.9 ps at SS; clock slew 45.4 ps; IR drop 1.8999% (VDD) and 1.8964%
  (VSS); 291.3 mW; 57,627 placed cells; DRC clean in 177 of 885 windows; mutants 28 of 30 and 17
  of 20; coverage 100% of lines and 99.25% of branches.
- Flat timing of both netlists: setup +9.1 ps at SS, hold +32.2 ps at SS and +5.0 ps at FF in
  func; every partition port group at least +27.6 ps in setup and +26.6 ps in hold.

The top's global route repaired hold with 4,331 and 546 buffers, its electrical repair found 149,
25 and then no misses (runs/tanager_rob_closure.rst, Release 1.0.1: slew at the end of the
global route), and its ECO made one edit, a flavour swap for setup, with no delay cell.

The sign-off runs of the release bars, on the same build folder, each in a run of its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Verdict
   * - ``signoff run signoff/rob_vault.toml -j 6 --release --out build/signoff/rob_vault_release``
     - 7 min 38 s
     - SIGNOFF PASS rob_vault: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/tanager_rob.toml -j 8 -D vault_views=build/rob_vault/views --release --out build/signoff/tanager_rob_release``
     - 34 min 17 s
     - SIGNOFF PASS tanager_rob: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release run started after its sign-off step, while the top was being built; the
top's after ``make signoff`` had ended, beside ``make handoff``.

``make handoff NUM_THREADS=8`` in the same clone, at the same commit, wrote the hand-off of 33
files in 28 min 46 s; the top's views had been written beforehand in the same clone by the
target that ``make handoff`` calls (``make build/release/tanager_rob_views/views.stamp``), while
the top was being signed off, and were current. Its Liberty comparison missed at SS in seven of the
top's core_clk port groups, by up to 9.2 ps against 8 ps, and passed at TT, FF and at every
partition pin group (runs/liberty_views.rst, Release 1.0.1 build). ``make
liberty-compare-broken`` on the same views, run afterwards, refused as it must: the 48 tag
outputs moved by -52.6 to -52.5 ps in setup and +47.4 to +47.5 ps in hold, the other 1,273
checks were as they were, and its verdict listed 8 misses, the 7 of the comparison and the tag
outputs' setup.

Second clean build at commit ebec8ff: FAIL
------------------------------------------

``make signoff`` ran again from a fresh clone, of commit ebec8ff, with the lock folder beside the
clone, an empty build folder and no HOME, on 8 threads::

    git clone /work/main clean2 && cd clean2
    env -u HOME make signoff NUM_THREADS=8

ebec8ff differs from the release commit 560aa19 in no flow script, constraint, RTL file or
sign-off configuration. The build took 17,306 s (4 h 48 min) and ended ``make signoff: FAIL``:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - build-rob_vault
     - 3,338 s
     - PASS
   * - build-tanager_rob
     - 10,192 s
     - PASS; the ECO warned of 42 hold endpoints under 5 ps and 40 slew pins over its target
   * - signoff-rob_vault
     - 664 s
     - SIGNOFF PASS
   * - signoff-tanager_rob
     - 2,938 s
     - **SIGNOFF FAIL**: slack and electrical
   * - scan, scan-refusal, xprop, xprop-refusal, staging, flat-timing, flat-refusal, targets
     -
     - PASS (staging 125 beats)

- **rob_vault** (rob_vault-clean2): setup +27.0 ps at SS, hold +8.0 ps at FF in both modes, port
  skew 21.0 ps, IR drop 0.756%, 62.2 mW, 26,127 placed cells, ECO 32 hold buffers and 1 slew
  buffer. These are rob_vault-final-3's figures, not the release's rob_vault-final-4 (+29.0,
  +7.9 ps, 26,128 cells, 33 and 1 edits). final.gds is 46,108,596 bytes against the release's
  46,109,796, rob_vault_FF.lib 388,537 bytes against 388,527.
- **tanager_rob** (tanager_rob-clean2): setup +21.9 ps at SS (a reset_control stage of
  partition 3 to a lane 3 clock-gate clone's ENA). Hold at FF **-4.0 ps in func and in
  scan_shift**, at 6 of 36,504 endpoints, the worst scan_in[1] to u_vault0/scan_in[1] (the input
  buffer and 7 ps of wire against the partition's 78.6 ps hold arc); the ECO stage's report also
  lists scan_en to response_port rsp_data[129]'s SE at -3.7 ps. Slew at FF: **17 pins over
  320 ps**, worst 332.3 ps at response_merge lane[2] beats.entry[4] gate_clone6/SE, all behind
  load_slew10405 and load_slew10406 (BUFx16f, which the ECO swapped to SLVT). Port skew 37.6 ps,
  clock slew 47.4 ps, IR drop 1.899%, 291.0 mW, 60,286 placed cells; mutants 28 of 30 and 17 of 20.
- **Top global route**: 5,859 and then 1,034 hold buffers to 15 ps, against 157 and 720 in the
  release build (tanager_rob-grt-6) and 7,871 in the clean build at 9b057e2. Before repair, the
  worst hold endpoint at FF was a scan shift hop inside one lane, response_merge lane[2]
  beats.entries[219] QN to entries[345] SI at -27.5 ps, launched at 243.5 ps and captured at
  326.3 ps of clock network delay.
- **Flat timing** passed: setup +21.9 ps at SS; hold +6.3 ps at SS and +7.6 ps at FF in func; the
  scan group's worst flat hold at FF in func is +13.1 ps at u_vault0, where the top's sign-off
  read -4.0 ps through the partition's view.

Content hashes of this build's partition (first 16 hex digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (16 digits)
   * - 8_dpl.odb
     - 440f9313c5d46013
   * - 9_cts.odb
     - c820e14968c28fcd
   * - 10_grt.odb
     - 4cc0de631c88b052
   * - 11_route.odb
     - d80237d7f203fc14
   * - final.odb
     - debe6c53dc3fb9d7
   * - final.gds
     - 97d58ef24bfda121
   * - rob_vault_SS.lib
     - a14c2c51e9511260
   * - rob_vault_FF.lib
     - 07a8de2614a1676e
   * - rob_vault.lef
     - d9310417b4e04f08

So release 1.0 does not rebuild: its partition took one of at least two outcomes from the clock
tree stage on, and the top's hold and slew closed only on the release build's route. The causes
and their fixes are recorded in runs/repeat.rst and runs/tanager_rob_closure.rst.

Release build at commit 560aa19
-------------------------------

``make signoff`` ran once from a fresh clone of commit 560aa19 with an empty build folder and no
HOME, on 8 threads, with the figures recorded::

    git clone /work/main release && cd release
    env -u HOME make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record

It took 4 h 39 min 19 s (16,759 s) and ended ``make signoff: PASS``. Its steps ran two at a time,
each after the steps whose results it reads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Last line
   * - build-rob_vault
     - 2,996 s
     - rob_vault final and views (rob_vault-final-4)
   * - build-tanager_rob
     - 10,460 s
     - tanager_rob final (tanager_rob-final-6)
   * - signoff-rob_vault
     - 451 s
     - SIGNOFF PASS, 27 passed; the lock check was not applicable in this step (below)
   * - signoff-tanager_rob
     - 2,658 s
     - SIGNOFF PASS, 29 passed
   * - scan-rob_vault
     - 46 s
     - PASS 12 chains, 0 failures
   * - scan-tanager_rob
     - 210 s
     - PASS 89 chains, 0 failures
   * - scan-refusal
     - 55 s
     - the scan check refused the moved fabric_clk chain, as it must
   * - xprop, xprop-refusal
     - 27 s
     - no control output X after the reset acted; the FIFO count without reset refused
   * - staging
     - 112 s
     - staging highest occupancy 125 beats
   * - flat-timing
     - 534 s
     - every session PASS
   * - flat-refusal
     - 109 s
     - the flat run refused all three, as it must
   * - targets-rob_vault, targets-tanager_rob
     - 86 s
     - PASS, with their refusals (the last line is the refused wire above the top layer)

The stages of the partition took 29 s (synthesis) to 1,295 s (detailed route); global route 493 s,
ECO 658 s. The top's global route took 3,183 s and its detailed route 5,290 s, with the ECO at
294 s and the final stage at 566 s.

The sign-off runs of the release bars, on the same build folder, each in a run of its own
because a release run compares its figures with the record that ``--record`` has just written:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and pending list
     - Time
     - Verdict
   * - ``signoff run signoff/rob_vault.toml -j 6 --release``
     - 560aa19, empty
     - 9 min 40 s
     - SIGNOFF PASS rob_vault: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/tanager_rob.toml -j 8 -D vault_views=build/rob_vault/views --release``
     - 560aa19, empty
     - 48 min 19 s
     - SIGNOFF PASS tanager_rob: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``signoff run signoff/rob_vault.toml -j 6 --release``
     - 8a27542, with the own Liberty comparison row
     - 13 min 31 s
     - SIGNOFF PASS rob_vault: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not repeated at 8a27542; its configuration and build are the same as
at 560aa19, and only the pending list differs, which the partition's second run shows sign-off
reading past.

The clone has no lock folder beside it, so the partition's sign-off step in ``make signoff`` found
nothing to compare its locked limits with and gave the lock check as not applicable. The lock
folder was linked beside the clone before the top's step and the release runs, where the lock
check passed. A first release run of the partition before the link gave the same verdict with
the lock check not applicable.

The partition did not repeat rob_vault-final-3 byte for byte, as the clean build at 9b057e2 had:
its databases are identical up to detailed placement, and from the clock tree stage on they
differ in small amounts (HPWL 0.1 um after the stage's legalization). Setup at SS came out
+29.0 ps against +27.0, hold at FF +7.9 ps against +8.0, and the values of its views
differ by up to 3.1 ps (a setup table at SS). The top was built on these views.

Earlier clean build at commit 9b057e2
-------------------------------------

``make signoff`` ran from a fresh clone of commit 9b057e2 with an empty build folder and no HOME,
on 8 threads, beside other layout runs of the working build::

    git clone /work/main clean && cd clean && env -u HOME make signoff NUM_THREADS=8

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - build-rob_vault
     - 46 min 28 s
     - PASS, rob_vault final and views
   * - build-tanager_rob
     - 2 h 39 min 16 s
     - PASS, tanager_rob final
   * - signoff-rob_vault
     - 8 min 12 s
     - SIGNOFF PASS, 28 checks
   * - signoff-tanager_rob
     - stopped after 33 minutes
     - not judged
   * - scan, xprop, staging, flat timing, targets
     - not run in this build
     -

The partition came out byte for byte as the working build's rob_vault-final-3: its three Liberty
views have the same checksums. Its global route stage, the slowest step of the partition, took
401 s, the route 1,171 s and the ECO 631 s. The top's global route took 59 minutes (3,539 s,
most of it in hold repair with 7,871 buffers) and repeated the working build's global route
exactly, and its detailed route took 69 minutes (4,155 s).

The top's route missed setup by 2.1 ps at SS in the flow's own timing, and the ECO of that
commit had no setup pass (the run record tanager_rob closure, Clean build). Its sign-off was
stopped after 33 minutes, when the machine had 6 GB of memory left with two top sign-offs
running. Stopping it ended the whole ``make signoff``, so the own checks after it did not run in
this build. They ran in the working build on tanager_rob-final-5, the fixed ECO on this build's
routed top, with every one passing:

.. list-table::
   :header-rows: 1

   * - Step
     - Time on 4 threads
     - Last line
   * - scan-rob_vault
     - 52 s
     - PASS 12 chains, 0 failures
   * - scan-tanager_rob
     - 277 s
     - PASS 89 chains, 0 failures
   * - scan-refusal
     - 57 s
     - the scan check refused the moved fabric_clk chain, as it must
   * - xprop, xprop-refusal
     - 20 s
     - no control output X after the reset acted; the FIFO count without reset refused
   * - staging
     - current
     - staging highest occupancy 125 beats
   * - flat-timing
     - 527 s
     - every session PASS
   * - flat-refusal
     - 75 s
     - the flat run refused all three, as it must
   * - targets-rob_vault, targets-tanager_rob
     - 77 s
     - PASS, with their refusals

The release build above is the first clean build that ends in SIGNOFF PASS at both levels from one commit.
