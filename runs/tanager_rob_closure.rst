tanager_rob closure at the causes
=================================

tanager_rob-final-4 was signed off through an ECO plan: 414 edits in two rounds (59 threshold
swaps, 119 slew buffers and 236 delay cells, 355 new cells), written from the misses of earlier
routes and made on the global route database by name before detailed routing. The names were
those of cells that the global route stage's repair had made, so any change upstream of the
global route voided the plan, and the header FIFO change and the rebudget change everything
upstream. The plan, its edit commands and its make target are gone (commit fe7a05f), and each
class of miss is now fixed in the stage that makes it.

Slew
----

Two kinds of net missed the 320 ps limit after routing:

- The test enables of the clock gate copies, up to 68 pins on one net. The detailed route
  lengthened them over their global route by up to 70 ps of slew at the far pins.
- Nets into the partitions' pins. The partition's Liberty gave those pins no limit, so the top's
  repair never saw them, and sign-off did not count them (up to 817 ps in route-13).

The partition's views now carry the kit's max_transition on every input and its driver's
max_capacitance on every output (commit d7ad89b), and the top's global route repair keeps a 20%
margin on slew and load (slew_margin in its settings).

Hold
----

Routes of one global route moved hold by up to 5 ps at endpoints that no edit touched, and
final-4 kept only 3.9 ps at FF. The global route repair now takes hold to 15 ps (route_hold_margin);
the tree stage stays at 8 ps, since 15 ps there added 700 hold buffers in the partition and left
its global route over capacity.

Setup
-----

Setup had 50 ps to spare at SS in final-4, and no path showed a cause to act on.

ECO
---

flow/tanager_rob/eco.tcl reads the routed database and its extraction, and finds by query:

- pins over 304 ps (5% under the limit) at any corner, whose drivers take the next faster flavour
  (RVT to LVT, LVT to SLVT), in up to four rounds; tied macro inputs are left out;
- endpoints under 5 ps of hold at any corner, where the data cell nearest the endpoint with at
  least 40 ps of setup slack takes the next slower flavour, one cell a path and round.

A flavour keeps the cell's outline and pins, so no wire moves and no cell is added. The fillers
are placed again around the swapped cells. What no swap mends is written to
reports/13_eco/left.txt and left to sign-off. There is no plan file to go stale.

On route-14, the last route of the old plan, the stage found 172 slew misses, all on the staging
macros' tied wmask inputs, which it now leaves out, and 7 hold endpoints under 5 ps with no cell
that could be slowed, since their paths run from a register's output straight to the next
register's scan input.

.. list-table::
   :header-rows: 1

   * - Layout
     - ECO edits
     - New cells
   * - tanager_rob-final-4 (plan, two rounds)
     - 414
     - 355
   * - tanager_rob-eco-trial-1 (by query)
     - 9 swaps
     - 0

Trial
-----

A trial of the whole top on the 32-header RTL ran in a separate checkout at commit 2929e77, on
partition views written from rob_vault-route-7 before the partition's ECO (the final rob_vault
layout differs from it by 30 hold buffers and 8 swaps). At global route (tanager_rob-grt-trial-1):

.. list-table::
   :header-rows: 1

   * - Figure
     - tanager_rob-grt-trial-1
   * - Cells
     - 59,012
   * - Setup, SS
     - +16.8 ps
   * - Hold, SS / TT / FF
     - +28.2 / +23.9 / +13.5 ps
   * - Hold buffers in the second round
     - 686
   * - core_clk port skew, SS
     - 54.4 ps (sign-off's limit 58.8)
   * - Clock slew at registers, TT
     - 45.2 ps
   * - Overflow
     - 0
   * - Run time
     - 40 minutes on 8 threads

Setup at SS fell from +50.5 ps to +16.8 ps. The worst paths run from u_vault0's out bus into
the write arbitration (last_grant and grant), the group that the flat run also found tightest
(+62.3 ps before). Port skew rose to within 4.4 ps of the limit, at status_sync's snapshot
registers, and came back to 41.6 ps at SS after routing. Both are for the clean build to watch.

The trial then routed clean in 81 minutes on 8 threads (tanager_rob-route-trial-1), with a CI run
beside it. Its own extraction gave setup +32.8 ps at SS and clock slew 45.1 ps at TT, but hold
missed at five endpoints, every one of them on a path from a scan input:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold after route
   * - response_merge lane 0 beat entry 1188, SI (from scan_in[50])
     - -3.8 ps at SS
   * - u_vault2 scan_in[1] (from scan_in[25])
     - -1.5 ps at FF
   * - status_sync retired_count[15], SI (from scan_in[52])
     - -1.3 ps at FF
   * - tag_return link 3 queue entry 14, SI (from scan_in[86])
     - -0.7 ps at SS
   * - u_vault3 scan_in[1] (from scan_in[37])
     - -0.1 ps at FF

At global route they had held the 15 ps margin. Their minimum input delay of 0 counts from the
registers' mean arrival, and routing moved the capture registers' clocks, so they lost up to
17 ps. The ECO (tanager_rob-eco-trial-1) swapped 9 drivers for slew and no cell for hold: these
paths run from the port buffer to the first register of a chain with no cell to slow. 48 pins
stay between 304 and 314 ps, under the 320 ps limit, most of them the test enables of clock gate
copies on nets of up to 68 pins.

The global route stage now times the scan inputs from 20 ps before the reference in its own
session (commit f49586f), so that their hold repair keeps 20 ps more than the others. It
has not been through a route yet. The trial was not signed off: its partition views predate the
partition's ECO, and the top was not laid out again on rob_vault-final-2 in this session.

Clean build
-----------

The clean build at commit 9b057e2 laid the top out on rob_vault-final-3 (the same views as the
working build's). Global route (tanager_rob-grt-5) came out the same in both builds: 60,975
cells, 7,871 hold buffers in two rounds, setup +2.0 ps at SS, hold +14.9 ps at FF, port skew
28.2 ps at SS. The scan inputs' hold, repaired from 20 ps early, held after routing: no scan
input endpoint is among the hold paths under 5 ps. The route (tanager_rob-route-5) was clean in
69 minutes, with extraction, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Route, own extraction
   * - Setup, SS
     - +2.0 ps
     - -2.1 ps, rsp_ready to response_merge's header read pointer
   * - Hold, FF
     - +14.9 ps
     - +1.8 ps, a beat entry's scan input
   * - Port skew, core_clk, SS
     - 28.2 ps
     - 21.4 ps
   * - Clock slew at registers, TT
     - 50.4 ps
     - 50.0 ps

Unlike the trial, setup lost 4 ps in routing. The path from rsp_ready runs through two hold
buffers on the port's net (52 ps) that the hold repair put there for another of the port's
endpoints, and its capture register's clock arrives 64 ps before the reference register's.

The ECO of commit 9b057e2 mended slew alone (5 swaps) and left the setup miss, because it had
no setup pass. Reading its results showed two faults in the hold pass as well:

- ``-slack_max`` and a pin's slack properties are in the SDC's unit (ps), but the script gave
  and read them in seconds. The hold pass therefore saw only endpoints below 0 ps, and its 40 ps
  setup reserve never applied.
- A path's pins run from its endpoint back to the clock's source. The loop that was meant to
  start at the endpoint started at the clock root. With the unit fixed, its first run slowed
  four clock buffers (the register tree's feed and three partition balance buffers).

Commit 40960b4 takes only the data part of each path (from the endpoint back to the launching
register's clock pin or the input port), keeps registers at their flavour, reads slack in ps,
and adds a setup pass: on each path under 5 ps, the data cell nearest the endpoint with at least
20 ps of hold slack goes one flavour faster. On the same route (tanager_rob-eco-5):

.. list-table::
   :header-rows: 1

   * - ECO
     - Slew
     - Hold
     - Setup
     - Left
   * - Commit 9b057e2, in the clean build
     - 5 swaps
     - none seen
     - no pass
     - setup -2.1 ps at SS; 4 pins 306 to 309 ps
   * - Commit 40960b4, in the working build
     - 5 swaps
     - 1 swap
     - 2 swaps (response_merge AND3 gates before the read pointer)
     - 10 hold endpoints at +1.8 to +4.9 ps at FF with no cell to slow; the same 4 pins

The four pins left over 304 ps are test enables of clock gate copies on one net, 306.5 to
309.2 ps against the 320 ps limit, behind a BUFx16f that is already SLVT.

Sign-off of tanager_rob-final-5
-------------------------------

The final stage took the ECO's database of commit 40960b4 (tanager_rob-eco-5) to GDS in the
working build, whose partition is the clean build's. Sign-off of every check, with the figures
recorded, took 48 minutes on 8 threads::

    signoff run signoff/tanager_rob.toml -j 8 -D vault_views=build/rob_vault/views --record \
        --out build/signoff/tanager_rob_full6
    SIGNOFF PASS tanager_rob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - tanager_rob-final-4 (16-header RTL)
     - tanager_rob-final-5
   * - Setup, func, SS
     - +50.5 ps
     - +7.2 ps, rsp_ready to response_merge's header read pointer
   * - Hold, func, FF
     - +3.9 ps
     - +1.8 ps, a beat register to the next one's scan input
   * - Hold, func, SS
     - +23.8 ps
     - +29.4 ps
   * - Setup, scan_shift, SS
     - +817.0 ps
     - +794.3 ps
   * - Port skew, core_clk, SS
     - 49.2 ps
     - 21.4 ps (limit 58.8)
   * - Clock slew at registers, TT
     - 43.9 ps
     - 50.0 ps (limit 60)
   * - Worst slew
     - under 320 ps
     - 309 ps at FF, a clock gate copy's test enable (limit 320)
   * - Static IR drop, VDD / VSS
     - 1.90% / 1.89%
     - 1.90% / 1.90% (limit 2.0%)
   * - Power, workload run at TT
     - 288.7 mW
     - 290.7 mW
   * - Cells
     - 51,138
     - 60,977
   * - DRC, LVS
     - clean
     - clean (the deck on 177 of 885 windows)

Setup at SS is 43 ps lower than on the 16-header layout, and flat timing reads it as +0.1 ps on
the same path. Hold at FF is under the 5 ps that the ECO aims for at ten endpoints, all paths
from a register's output to the next register's scan input with no cell between them.

Release build: tanager_rob-final-6
----------------------------------

The release build at commit 560aa19 (the run record clean builds) rebuilt the top from synthesis
on rob_vault-final-4's views, whose check arcs now carry the derates that the model writer had
set aside and whose early library gives the partitions' earliest outputs to the hold analysis
(the integration notes, Timing views). Every stage of it came from ``make signoff`` in the clone.

The global route stage repaired hold to 15 ps with 157 and 720 buffers in its two rounds, against
7,162 and 709 in grt-5, and left setup at +2.5 ps at SS on a path from a partition's out_valid
into response_merge's arbitration. The detailed route then gave +13.2 ps of setup and +7.1 ps of
hold at FF in the flow's own extraction. The ECO found no hold or setup miss under its 5 ps
target and made 6 slew swaps, leaving 8 pins at 305 to 308 ps behind one SLVT BUFx5.

.. list-table:: ECO edits
   :header-rows: 1

   * - Run
     - Slew
     - Hold
     - Setup
     - Left
   * - tanager_rob-final-4, the old plan
     - 414 edits in two rounds
     -
     -
     -
   * - tanager_rob-final-5
     - 5 swaps
     - 1 swap
     - 2 swaps
     - 10 hold endpoints at +1.8 to +4.9 ps at FF with no cell to slow
   * - tanager_rob-final-6 (release build)
     - 6 swaps
     - none needed
     - none needed
     - 8 pins at 305 to 308 ps (limit 320)

Sign-off of every check, with the figures recorded, in the release build's ``make signoff``
(2,658 s on 8 threads)::

    signoff run signoff/tanager_rob.toml -j 8 -D vault_views=build/rob_vault/views --record \
        --out build/signoff/tanager_rob_full
    SIGNOFF PASS tanager_rob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - tanager_rob-final-5
     - tanager_rob-final-6 (release build)
   * - Setup, func, SS
     - +7.2 ps
     - +12.8 ps, rsp_ready to response_merge's header read pointer
   * - Hold, func and scan_shift, FF
     - +1.8 ps
     - +7.1 ps, a tag_return register to a header entry's scan input
   * - Hold, func, SS
     - +29.4 ps
     - +7.2 ps
   * - Setup, scan_shift, SS
     - +794.3 ps
     - +799.7 ps
   * - Port skew, core_clk, SS
     - 21.4 ps
     - 26.2 ps (limit 58.8)
   * - Clock slew at registers, TT
     - 50.0 ps
     - 44.9 ps (limit 60)
   * - Worst slew
     - 309 ps
     - 308.3 ps at FF, a response_merge gate behind the BUFx5 (limit 320)
   * - Static IR drop, VDD / VSS
     - 1.90% / 1.90%
     - 1.8999% / 1.8963% (limit 2.0%)
   * - Power, workload run at TT
     - 290.7 mW
     - 291.1 mW
   * - Cells
     - 60,977
     - 60,897
   * - DRC, LVS
     - clean
     - clean (the deck on 177 of 885 windows)

Hold at FF now keeps the 5 ps margin that routes of one global route have moved it by, at both
levels (rob_vault-final-4 +7.9 ps). This build's route left no endpoint under the ECO's 5 ps
target; the stages that make hold did not change between final-5 and final-6, so the margin
comes from this route, not from a change that holds it for any route. The hold buffers of the
ten endpoints that final-5 left under 5 ps were all RVT BUFx2, which no flavour swap slows.
HB2xp67, the kit's hold buffer of BUFx2's outline and nearly its pins, is about 5 ps slower at FF
and could take that place in the ECO where its pin shapes cover the routed access; it was not
tried.

Release 1.0.1: chains, test enable and port skew
------------------------------------------------

The second clean build at ebec8ff failed hold at FF by 4.0 ps after 5,859 and 1,034 hold buffers
at its global route, and slew at FF on scan_en's buffers. Its worst hold endpoint before repair
was a shift hop inside lane 2 (entries[219] QN to entries[345] SI) whose capture clock came
83 ps after its launch clock. The hold census before repair agrees that shift hops dominate: on
the release build's tree, 997 of 1,062 endpoints missing hold at FF were scan inputs.

The paths correct the suspicion in one point. On the release build's tree before repair, read
at FF in a separate OpenSTA session (996 scan-input misses there against the stage's 997), 971
of the failing shift hops ran between flops, and none of them between two flops of one leaf net.
865 ran between two gated nets (other gates, or other clones of one gate), 102 crossed between a
gated and an ungated net, and 4 joined two ungated nets. Capture came after launch by a median of
11.3 ps (4.2 to 19.3 ps from the 10th to the 90th percentile, 29.5 ps at most). A hop on one leaf
net keeps about 26 ps of hold slack at no skew, but one between nets keeps only about 24.7 ps less
the skew that reconvergence pessimism does not give back, and that credit shrinks the higher up
the tree the two clocks part: 4.8 ps below a common parent, 9 and 12 ps two and three levels up,
about 24 ps at seven to nine. So the chains cross gating branches, mostly gate against gate, and
the clones that the tree stage makes of one gate hang on different leaves and pay the same.

**Chain order.** flow/scan.tcl stitches the chains by location before the tree exists, so a hop
often runs from an early branch to a late one, and the tree stage's gate clones and padding
decide which. flow/tanager_rob/restitch.tcl now stitches each of the top's 41 chains again once
the tree is balanced. It keeps each chain's flops and its first and last flop, walks to the
cheapest next flop and then moves runs of flops while that lowers the cost. A hop costs its
length in um plus 5 um for each ps by which its late capture clock at FF comes more than 14 ps
after its early launch clock, less the common path's spread. The partitions' chains are not
touched.

.. list-table:: Hold repair of one top netlist and placement, before and after the chains are stitched again
   :header-rows: 1

   * - Run
     - Scan inputs missing hold at FF before repair
     - Tree stage hold buffers
     - Global route hold repair
   * - release build, stock chains (tanager_rob-grt-6)
     - 997 of 1,062
     - 3,735
     - 6,028 endpoints under 15 ps; 157 and 720 buffers
   * - release build's placement, chains stitched again
     - 35 of 96
     - 470
     - 5,107 endpoints under 15 ps; 20 and 76 buffers
   * - 1.0.1 flow at 7f5cbd6, stock chains (exp_te)
     - 943 of 1,078
     - 3,763
     - not run
   * - 1.0.1 flow at b73b868, chains stitched again (exp_te)
     - 36 of 164
     - 562
     - 4,827 endpoints under 15 ps; 4,909 and 236 buffers

A first order that grouped flops by clock net, latest first, met the hold aim but made the chain
wire 2.6 times as long, so the walk above was kept. On the release inputs at 4 threads, with
mirroring off, the global route added 21 and 91 hold buffers after stock chains and 20 and 76
after the walk, with 1.4% more routed wire and no overflow in either. In the last run the walk
left 14 hops whose capture comes over 10 ps late, against 726 before,
and 538 beyond the 14 ps limit, against 3,792, for 39,779 um of chain wire against 30,104
(+32%).

The chains cut the misses that the tree stage repairs, but not the global route's work. Its
repair takes every endpoint to 15 ps, and the walk leaves most hops at about 10 ps, so it still
finds thousands of endpoints under its margin. How many buffers it then inserts decided the
swing between builds: with stock chains it stopped early with RSZ-0064 after 157 buffers in its
first round in the release build and 3 in rep1 and rep2, and went on to 5,859 in the second clean
build. On b73b868 it
repaired all of them, with 4,909 and 236 buffers, and left hold at +14.6 ps at FF, setup at
+17.4 ps at SS and port skew at 35.5 ps (FF) by its own estimate, with no slew miss on the test
enable tree. The count is now the same in every build of one commit, since the build repeats,
but it is not small. Holding the walk to the global route's margin rather than 10 ps, at the
cost of more chain wire, is the next step, and was not tried.

**Test enable.** repair_design had given scan_en, which reaches 18,875 pins (every top scan flop,
clock gate and gate copy), chains up to 25 buffers deep, and routing stretched them past the slew
limit at FF in the second clean build. flow/tanager_rob/test_enable.tcl now takes those buffers
out and builds a four-level tree cut by location: leaves of up to 32 pins within 50 um on
BUFx4f, then groups of 10, 8 and 8 on BUFx8, BUFx12f and BUFx16f. Its 1,173 nets are dont_touch
for every later repair. On b73b868 its worst slew at SS before routing is 142.6 ps, against the
320 ps limit. The tree was first built in the repair stage, before legalization, where it pushed
response_port's registers about and left their clock branch late: port skew at SS was 49.8 ps
at the tree stage and 61.0 ps at global route, over the 58.8 ps limit. Built in the tree stage,
after the clock tree, it leaves port skew at 27.1 ps at the tree stage, as without it. A trial
that instead lifted late port drivers a level in the tree left 48.0 ps and was taken out. The
build with the tree in the repair stage was routed (rep1, 4,633 s, no violations, setup +21.7 ps
at SS and hold +6.4 ps at FF by its own extraction) and showed a second reason. The tree stage
clones each clock gate by location, and the clones' test enables joined their gate's leaf after
the leaves were cut: the ECO stage then found 2,037 pins over its 304 ps slew target, 2,035 of
them behind test enable leaves, up to 900.6 ps at response_merge's header gate clones. Built
after the clones, the leaves are cut over every clone's pin (18,875 pins against 16,701). That
build was not signed off.

**Repeat.** Two top builds side by side from one partition (rep1 and rep2, flow at f2a55ec, with
the test enable tree still in the repair stage) were identical through global route:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (16 digits), both builds
   * - 1_synth.v
     - c44068b6790b0f48
   * - 6_gpl.odb
     - a8da86f0f04b74cb
   * - 7_repair.odb
     - 1fa78be978a01836
   * - 8_dpl.odb
     - 4a860d90457ae19f
   * - 9_cts.odb
     - ecae2b9d7ac91ceb
   * - 10_grt.odb
     - 79768bc76a7ffd4f

A first pair differed from the repair stage on with identical logs: the test enable script
destroyed its old nets in the order of their handles' text, which holds memory addresses. The
chain script had the same pattern and was given the order found before it was run.
With the final order of the tree stage (commit b73b868), a run of the stages by hand (exp_te)
and one by make (rep2) from the same placement gave the same 7_repair.odb (8d758f16dc9ac0c1),
8_dpl.odb (b50e5ebd27118c72) and 9_cts.odb (e145764217354270), and then the same 10_grt.odb
(5b99c8f368e78787) with 4,909 and 236 hold buffers in both. Detailed routing, the ECO and the
final stage were not repeated at the top.

Release 1.0.1: hold after routing, and the ECO's delay cells
------------------------------------------------------------

The ECO stage of release 1.0 mended hold by threshold flavour alone, and a hold buffer already at
RVT could not be slowed further: the second clean build kept -4.0 ps at FF. The ECO now has three
steps, each taken only for what the one before leaves (flow/tanager_rob/eco.tcl):

1. Threshold flavour, as before: the flavours of a cell share one layout but for the implant.
2. Delay cells in place. BUFx2, BUFx3 and BUFx4 have delay cells of the same outline in the kit
   (HB2xp67, HB3xp67, HB4xp67), whose A and Y pins lie on the same M1 tracks but are shorter or
   longer in places. flow/tanager_rob/in_place.tcl reads the M1 shapes that a buffer's own nets
   put inside its outline (each V1 via's M1 enclosure and any M1 segment) and lets the buffer
   take the delay cell only where each of them still shares area with the new pin and keeps
   the kit's 18 nm M1 spacing from the cell's other M1 shapes. No wire moves. On one route
   (tanager_rob-route-7's database), 5,242 of 13,963 BUFx2 passed and 8,721 did not, their Y
   wire landing on the part of the pin that HB2xp67 has not; with the buffer's own master in
   place of the delay cell, all 13,963 passed. At FF a BUFx2 at RVT takes 17.2 ps and HB2xp67
   28.7 ps (20 ps input slew, 1.5 fF); at SS 30.1 and 54.6 ps. A swap stays only where the
   cell's output keeps 5 ps of setup and its loads the slew target.
3. Routed edits, only where endpoints stay under sign-off's own 5 ps margin: buffers whose
   wires missed the delay cell's pins take it anyway, and endpoints still short get inserted
   delay cells. The changed nets get new global routes, and every signal wire is then taken up
   and the design routed again along its global routes. A second round (ECO_ROUND=2) then reads
   that route's own extraction and mends what it moved by steps 1 and 2 alone.

Step 3 routes everything because routing only the changed nets failed twice at this top. With 28
inserted HB1xp67 cells on a route of the release 1.0 flow (tanager_rob-eco-trial-2), most of them
in front of staging_fifo bank 2's SRAM inputs, where the port's hold buffers already crowd the
macro's pin edge, 61 nets were routed again: the router stopped on a pin without access
(DRT-1231) at an untouched scan flop, and after a second attempt left 76 violations, clock nets
against the rails and shorts among the write data nets beside the new cells, in 5,510 s and
37 GB. On tanager_rob-route-9 (eco-trial-4), with 109 buffers swapped in place and their 218 nets
taken up, it stopped on DRT-1231 at an untouched flop's D and then at a swapped port buffer's Y,
with 112 violations after the second attempt's first pass. The route keeps the neighbours' wires
that block the new pins' access.

Steps 1 and 2 on the first of those routes (eco-trial-3) took 175 s: 10 flavour swaps took the
endpoints under 8 ps at FF from 30 to 28, and 19 buffers to HB2xp67 in place from 28 to 9, 3 of
them under 5 ps.

**Hold after routing.** tanager_rob-route-9, the first route of the 1.0.1 flow (grt-9's database,
3,299 s, no violations), read setup +20.0 ps at SS and hold -3.3 ps at FF by its own extraction,
where its global route had repaired every endpoint to 15 ps. Of the 169 endpoints under 8 ps at
FF, 165 were vault inputs into the partitions through their port buffer alone (124 at u_vault2,
the latest partition clock pin: 158.4 ps at FF against 149.8 to 156.6 ps for the others); the
rest were scan_in[48] (-2.2 ps), tag3_ready (+3.9 ps) and rsp_ready (+7.8 ps). An input's
minimum delay of 0 counts from the registers' mean clock arrival, which fell at FF from 255.0 ps
at global route to 236.9 ps after routing, while the partitions' pins moved less. The global
route stage already timed the scan inputs from 20 ps before that reference for the same reason
(tanager_rob-route-trial-1); it now does so for every data input of core_clk.

**Global route with the input margin (grt-10, route-10).** With every data input of core_clk
timed from 20 ps before the reference at global route, the repair there inserted 4,301 and 210
hold buffers (grt-9: 4,909 and 236), and routing left setup +16.4 ps at SS and hold -2.0 ps at FF
(route-10, 3,853 s, no violations). The vault inputs kept at least 6.7 ps. The seven endpoints
under 8 ps were all scan inputs but one: scan_in[48] into staging_fifo's written[121] at -2.0 ps,
whose capture clock comes 30 ps after the registers' mean, and scan_in[37] to [47] into
u_vault3's scan inputs, whose hold arc is 78.1 ps against the data inputs' 56.4 ps. These had
been timed from 20 ps early before, and still fell by up to 37 ps, over port wires that the
global route estimated as slower than the router made them.

**The ECO on route-10 (eco-10, 3,950 s).** Step 1 swapped two slew drivers to SLVT and scan_in[48]'s
BUFx3 from LVT to RVT; step 2 put HB3xp67 in that BUFx3's place (-2.0 to above 8 ps). Five port
buffers of the scan inputs into u_vault3, at 0.7 to 7.8 ps, had output wires off HB2xp67's pin,
so step 3 swapped them anyway, gave their 10 nets new global routes, and routed all 59,329 nets
again: no violation, no antenna miss. The second round found hold +7.3 ps at FF (one endpoint,
a shift hop, under 8 ps), setup +16.4 ps at SS, and nothing to mend by steps 1 and 2.

It also found 17 pins over its 304 ps slew target, 16 of them on response_merge's net6008 (31
pins over 43 by 12 um, behind the BUFx10 place6008) up to 361.3 ps, over the 320 ps limit. That
net was over the limit in route-10 already (11 pins, up to 363.3 ps with the BUFx10 at LVT), so
the new route did not make the miss, and the ECO cannot mend it: its driver is at the fastest
flavour, and it buffers no net (see the ECO's slew note above). The global route's repair works
to 256 ps (a 20% margin) on its own estimate. A global route of grt-10's database run again in a
separate session estimated this net at 22.6 fF of wire and at most 174 ps of slew at SS; route-10's
extraction gives it 12.8 fF to ground, 16.5 fF of coupling and 231 resistor segments of
8.8 kohm in all. Why the routed wire is so much slower (its layers, its detours) was not read.

**Scan inputs from 40 ps early (grt-11).** The global route stage now times the scan inputs from
40 ps before the reference, the other core_clk inputs from 20 ps. At global route (grt-11, from
the same tree stage database) the repair inserted 4,329 and 517 hold buffers and left setup
+17.8 ps at SS and hold +13.6 ps at FF, with no overflow. Its detailed route was stopped by the
system for memory 8 minutes in, while the top's sign-off of eco-10 ran beside it, so whether the
scan inputs now keep 5 ps after routing has not been seen.

**Sign-off of eco-10 (tanager_rob-final-10).** `make signoff` in the same build folder took the
ECO's database through the final stage and views and signed the top off in 2,059 s: SIGNOFF FAIL,
in electrical alone. Slew is over 320 ps at 9 pins at SS and TT and 11 at FF in both modes, the
worst response_merge place6007/A at 361.3 ps at FF, all on net6008. Every slack item passed: setup
+16.4 ps at SS, hold +7.3 ps at FF in func and in scan_shift, the figure the ECO's second round
read on the same endpoint. Port skew 30.0 ps, clock slew 44.8 ps, IR drop 1.900%, 291.3 mW,
57,330 placed cells, DRC clean. The partition signed off again beside it (SIGNOFF PASS), and the
scan shift runs of both levels, the four-state reset run, the staging probe and both targets
checks passed with their refusals. Flat timing of both netlists passed in every session (setup
+16.4 ps at SS, hold +20.3 ps at SS and +7.3 ps at FF in func; the partitions' scan group keeps
+23.3 ps of hold at FF in func at u_vault3), and refused its three faults. `make signoff` ended
FAIL on the top's sign-off alone.

Release 1.0.1: slew at the end of the global route
--------------------------------------------------

net6008's miss was made by the global route stage, not by detailed routing. The stage's own
electrical report for grt-10 (reports/10_grt/electrical.rpt) already listed five pins of that
net over 320 ps at FF, the worst place6007/A at 322.5 ps; before the stage's repair none of them
was listed. A fresh global route of grt-10's database in a session of its own gives the same
placement about 22 fF of wire and at most 183 ps at FF (173 ps at SS), and `global_route` run again on
route-10's database gives 322.5 ps at FF, route-10's extraction 363.2 ps. The 174 ps that the
earlier record gave was the fresh route's figure, not the stage's.

The stage repaired in two rounds: electrical repair, setup, hold, legalization, incremental
route. The second round's hold repair and legalization move cells after its electrical repair,
and the incremental route then took the moved net's wires down to M2 and M3, whose resistance
per um in the kit's layer table (46 and 36 ohm) is about twice M4's (20 ohm). Nothing repaired
electrical after that route, and the stage ended with the five misses in its report.

Across the top (route-10's database, FF, pins whose routed slew exceeds 200 ps, 434 pins), the
extraction's slew was a median 1.18 times the global route's estimate, 1.36 times at the 90th
percentile and at most 1.56 times. A repair target of 256 ps (20% under 320) then lets routed
pins reach 348 ps at the 90th percentile.

Changes (66ded07, flow/tanager_rob/global_route.tcl and settings.tcl):

- the rounds go on, up to four, until a round's electrical repair finds nothing on the previous
  round's route; a round that finds nothing ends the loop without timing repair;
- slew is repaired to 35% under the limit (208 ps, which up to 1.53 times keeps inside 320 ps), load
  stays at 20% (cap_margin).

**grt-12** (optx, from the same tree stage database as grt-11, 1,809 s on 8 threads, run by hand with
the stage's script): the first
round's electrical repair found 148 slew and 1 load misses and inserted 214 buffers on 118 nets;
the second found 25 and inserted 27 on 18; the third found none. Hold repair inserted 4,331 and
546 buffers (grt-11: 4,329 and 517). The stage ended with no electrical miss at 320 ps and no
overflow; setup +0.4 ps at SS, hold +14.9 ps at FF, 57,625 cells, port skew 37.1 ps at SS by the
stage's own measure (its target is 30 ps; sign-off's limit is 58.8 ps). The worst setup path is
the one of grt-10 (+10.2 ps there) and of the second clean build: reset_control's partition[3]
reset stage to a lane[2] clock gate clone's enable; the difference is place6203, a BUFx3 that
grt-10's setup repair had taken to SLVT and grt-12's left at LVT (92.3 against 74.3 ps). Setup
gained 6.2 ps from global route to routing on route-10 (+10.2 to +16.4 ps).

**Release 1.0.1 build (tanager_rob-grt-13, route-15, eco-11, final-11).** The clean build of
66ded07 reproduced grt-12's database exactly. Its detailed route (4,306 s, no violations, no
antenna miss) read setup +2.4 ps at SS and hold +5.0 ps at FF by the flow's own extraction,
with no pin over 320 ps of slew; net6008's loads are no longer among the worst. The ECO found no
hold endpoint under 5 ps, so it took no delay cell and did not route; it swapped one buffer on
the worst setup path (wire10273, a BUFx12f, from RVT to LVT), which took setup at SS from +2.4
to +9.1 ps. Sign-off read the same: setup +9.1 ps at SS, hold +5.033 ps at FF in both modes,
the worst slew 312.9 ps at SS. The top's hold at FF keeps its 5 ps margin by 0.03 ps, on a
Q-to-SI hop inside response_merge lane[2]; the global route had left every endpoint at 14.9 ps or
more at FF.
