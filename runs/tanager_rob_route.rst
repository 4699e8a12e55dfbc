tanager_rob routing
===================

The top was laid out again from synthesis for three reasons: the write arbitration change of
cef8c1b (38,352 cells without buffers and ties), a power grid sized for the partitions' current,
and test_mode's buffering. Signals and clocks use M2 to M7, and M8 and M9 carry the power mesh
alone. The partition is read from its routed views, and its GDS is merged into the top's.

.. image:: tanager_rob_route.png

The picture is of tanager_rob-final-4.

Power grid
----------

On tanager_rob-final-1 sign-off read 11.2% of drop on VDD and 9.2% on VSS, against 2%, at the
partitions' centres. The flow's own estimate (flow/tanager_rob/ir.tcl, ``make tanager_rob-ir``)
reads the same on that layout (11.21% and 9.17%), and each grid below was judged with it on the
old placement (runs tanager_rob-ir-1 to -5, doc/spec.rst, Power). Sign-off's solver puts each
partition's 62 mW on the centres of its M6 supply pins, so the current enters the top's grid
along a line down the middle of each partition, and only M8 carries it sideways there. M7
straps now run at a 1.62 um pair pitch over the whole core, and M8 and M9 are 1.8 um wide at a
5.6 um pair pitch. The bump plan keeps 50 um per rail but puts the die's centre on a row and
midway between a VDD and a VSS column, which gives three rows instead of two.

M7 keeps about a quarter of its tracks, and global routing used 2,283 of its 247,278 (0.9%).

Global route
------------

Global routing of tanager_rob-cts-12 had no overflow. Two rounds of repair follow.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS (ps)
     - TNS at SS (ps)
     - Hold at FF (ps)
   * - Before repair
     - -25.7
     - -109.5
     - -23.5
   * - After two rounds
     - +24.6
     - 0
     - +7.2

Detailed route (tanager_rob-route-12)
-------------------------------------

Detailed routing on 8 threads took 58 minutes with extraction and fill. The first pass left
22,995 violations and the router reached 0. The routed stage's own extraction gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - core_clk mean (ps)
     - Skew (ps)
     - Port skew (ps)
   * - SS
     - +46.9
     - +7.7
     - 393.7
     - 88.6
     - 51.5
   * - TT
     - +194.2
     - +4.4
     - 287.4
     - 76.3
     - 45.3
   * - FF
     - +277.2
     - -5.4
     - 228.1
     - 69.1
     - 41.8

Three endpoints missed hold at FF, scan inputs into status_sync and u_vault2, and 22 pins
were over the 320 ps slew limit by up to 47.5 ps, among them the test enables of lane 3's
clock gate copies at 328 ps. Clock slew at TT is 45.8 ps.

ECO on the routed database
--------------------------

flow/tanager_rob/eco.tcl works on the routed database with the routed extraction, locks every
unchanged cell around legalization, and routes again only the nets whose pins changed.

- tanager_rob-eco-1 repaired broadly: repair_design put in 47 slew buffers and hold repair
  170 buffers at an 8 ps margin, and 2,234 nets were routed again with the nets of 1,089
  neighbouring cells. Its detailed route stopped in the third pass, 832 violations left,
  with::

      [ERROR DRT-1231] Pin response_merge/lane\[1\].lane.beats.entries\[524\]$_DFF_P_/SE does not have access point

- tanager_rob-eco-2 made only what the misses ask for. A driver of a pin over 310 ps takes
  the SLVT flavour of its cell, whose layout has the same outline and pins (23 drivers); a
  pin still over it gets a buffer midway between the driver and the pins that miss (13
  buffers); and each endpoint under 5 ps of hold at any corner gets delay cells in front
  of its pin (22 cells). 35 new cells and 69 nets. The router met DRT-1231 in the third
  pass of two rounds, on the scan input and then the scan enable of response_merge's lane 0
  header flops at x = 128 to 133 um, far from any edit. The third round passed that pass but
  stayed at 216 violations from its fourth pass to its 64th.

The router reads the routed database as 1,800 to 2,000 violations in its first pass, however
few nets were taken up, and its later passes take up the nets around them. The message comes
from a worker that takes up a net whose pin has no access point inside the worker's box. The
incremental route is left in the flow, off by default (TOP_ECO=1), and the same edits reach
the layout as a plan instead.

ECO plan
--------

``make tanager_rob-eco-plan`` runs eco.tcl with ECO_PLAN set on a route without a plan: it
finds the same edits and writes them to flow/tanager_rob/eco_plan.tcl (generated, committed)
in place of routing. The detailed route stage makes them on the global route database before
it routes (only the new cells move in legalization), so the router takes their nets with all
the others. The plan of tanager_rob-route-12 holds 58 edits: 23 swaps, 13 slew buffers and 22
delay cells.

tanager_rob-route-13 routed with that plan in 67 minutes on 8 threads: 23,243 violations after
the first pass, and 0 at the end. Its own extraction gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Port skew (ps)
   * - SS
     - +48.1
     - +4.8
     - 50.7
   * - TT
     - +194.7
     - +5.8
     - 44.5
   * - FF
     - +278.1
     - +0.3
     - 40.8

Hold is met at every corner. Slew is not: the new route lengthened other nets, so that 28 pins
are over 320 ps at SS, up to 384.5 ps. 25 are the test enables of lane 2's clock gate copies
(net9307, 68 ICGx4 SE pins from one BUFx16f, 35.7 fF of wire), and three are the outputs of
the plan's own buffers on nets to the partitions' test_mode and cfg_ordered pins, where a
BUFx4f midway drives 112 fF of wire to pins 145 um apart. The plan sized its slew buffers for
the branch, not for what the branch becomes once it is routed afresh.

ECO plan, second round
----------------------

The misses of tanager_rob-route-13 were read in a session on its routed database and extraction
(scratch scripts, not kept). The lane 2 test enable net9307 is the wire's fault, not the
driver's: the BUFx16f's output slew is 40 ps and the far pins, 57 um away at the other side of
a 57 x 25 um cloud of 68 pins, reach 373 ps at SS. The plan's BUFx4f buffers on the partition
nets were both: 370 ps at their outputs, and up to 817 ps at the partitions' test_mode pins
220 to 250 um away. The partitions' Liberty gives their input pins no slew limit, so sign-off
did not count those; 13 partition pins were over 320 ps in all, while the partition was closed
with a BUFx2 driving each input. Lane 2's test enables were under 310 ps in route-12 and up to
384.5 ps in route-13, so a margin alone would not hold them.

eco.tcl's slew repair was rewritten for the second round:

- A pin counts from 288 ps (0.9 of the kit's 320 ps) in planning, partition pins included.
- A driver of a pin over that takes the SLVT flavour of its cell, as before.
- A net whose pins are slower than the driver by more than 120 ps is the wire's fault, and is
  looked at from 250 ps on. Its pins are split into groups of at most 20 um a side and 32
  pins, and each group that lies over 25 um from the driver or holds a pin over 288 ps gets a
  BUFx4f at its middle, with repeaters at most 70 um apart from the driver to it. A net
  whose pins follow a slow driver gets a buffer beside the driver.
- Hold takes endpoints to 8 ps where setup at SS has 60 ps to spare, and to 5 ps elsewhere.
- ``make tanager_rob-eco-plan`` now reads a route that carries the plan so far. It checks that
  the route holds as many plan cells as the plan, and writes the earlier rounds followed by
  the new one. New cells get exact names (eco_insert in flow/tanager_rob/eco_edits.tcl), so
  that a repeater can name the buffer it drives.

The round took 4 minutes on 8 threads. It holds 36 swaps, 106 buffers on 25 nets and 214 delay
cells: 356 edits, 414 with the first round's. Among them, each partition pin of the
test_mode and cfg_ordered nets has its own buffer with up to three repeaters, and net9307 has
three groups with a buffer each.

tanager_rob-route-14 made both rounds' 355 new cells on the global route database (all placed
by the legalizer's first move, 320.6 um of displacement in all) and routed in 72 minutes on 8
threads: 23,537 violations after the first pass, and 0 at the end. Its own extraction gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Port skew (ps)
   * - SS
     - +50.5
     - +23.1
     - 49.2
   * - TT
     - +195.8
     - +16.0
     - 43.0
   * - FF
     - +274.0
     - +4.2
     - 39.4

No pin is over its slew limit at any corner (28 in route-13) and no partition input pin is over
320 ps (13 in route-13, the worst 817 ps). The top has 51,138 cells (9,276.5 um2 of cell area).

Sign-off of tanager_rob-final-4
-------------------------------

One run of every check, with the figures recorded, took 46 minutes on 8 threads, on commit
af92ec1 with the pending slew row taken out (the pending list is now empty)::

    signoff run signoff/tanager_rob.toml -j 8 -D vault_views=build/rob_vault/views --record
    SIGNOFF PASS tanager_rob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - Passes in both modes. Setup +50.5 ps at SS (+195.3 ps at TT, +274.1 ps at FF); hold
       +3.9 ps at FF, +22.8 ps at SS and +16.0 ps at TT. scan_shift setup +817.0 ps at SS
   * - electrical
     - Passes: 0 pins over the slew or capacitance limits at any corner in either mode; the
       worst slew is 291.2 ps at SS (a clock gate copy's enable in response_merge) and 251.5
       ps at FF
   * - ir
     - Passes: 1.90% on VDD and 1.89% on VSS against 2.0%
   * - clocks
     - Passes: core_clk port skew 49.2 ps at SS against 58.8 ps, clock slew 43.9 ps at TT
   * - drc
     - Passes: 0 violations on the 177 of 885 windows that the deck samples; 788,650 markers
       in the 17 rules that stock blocks break too
   * - the rest
     - Pass: lock, size, design, equiv, structure, bench, coverage, mutants, crossings,
       placement, gatesim, power (288.7 mW), lvs, parasitics, corners, grid, rtl, macros,
       exceptions, constrained, sdc, routing, levels and goals

Against tanager_rob-final-3, slew went from 24 pins over at SS (worst 384.5 ps) to none, and
hold at FF from +0.25 ps to +3.9 ps.

The own checks on the same layout:

- Flat timing (``make flat-timing``): SS func setup +16.1 ps and hold +23.8 ps, FF func hold
  +6.1 ps, scan_shift setup +817.0 ps and hold +30.6 ps at SS and +8.1 ps at FF, every
  partition port group positive. The tightest are vault inputs into u_vault2 at +16.1 ps
  setup at SS, and vault inputs into u_vault1 at +17.8 ps hold at FF.
- Targets (``make check-targets-top``): channels 4.32 um, 0.1% SLVT of 51,138 cells, 41
  chains of 154 to 377 flops, no signal above M7.
- Scan shift simulation (``make scan-sim-tanager_rob CHECK_STAGE=final``): 89 chains, 0
  failures, with both plan rounds' delay cells on the scan paths.
- Own drop estimate (``make tanager_rob-ir``): 1.89% on each rail.
- The route stage's own partition pin report: no partition input pin over 320 ps.

Rebuild from a clean clone
--------------------------

Since the plan names cells that the global route stage's repair made, both levels were built
again from clean clones of the repository on 8 threads, and each stage's database was compared
with the working build's by a list of every cell's name, master, place, orientation and
status, and every net's pins (a scratch OpenROAD script, not kept):

- rob_vault, from synthesis, at commit 90777bf: the global route database is the same as the
  working build's, cell for cell and net for net (55,397 lines), and so is the final
  database (169,157 lines). The SPEF is the same but for its date line, the GDS the same
  but for the library's and structures' dates, and the LEF and the Liberty at SS, TT and FF are the same byte for byte.
  Synthesis to the views took 56 minutes, beside the top's rebuild.
- tanager_rob, from synthesis with the partition's build copied in, at commit af92ec1: the
  synthesized netlist has the same SHA-256, and the detailed placement and global route
  databases are the same as the working build's (107,659 lines for the global route). The
  detailed route stage then made both plan rounds, 355 new cells, with no placement error,
  and routed to 0 violations through the same counts pass by pass. The final database is
  the same (1,095,650 lines), the netlist has the same SHA-256, the DEF is the same byte for
  byte, the SPEF is the same but for its date line and the GDS the same but for its dates.
  The rebuild took 129 minutes, the detailed route 91 of them, beside the partition's
  rebuild. It first stopped at the partition clock table, whose folder only earlier builds
  had made; the make rule was then mended (90777bf) and the build went on from there.

This is not a run of ``make signoff``, which was not run from end to end.

Hand-off
--------

``make handoff`` on tanager_rob-final-4 and rob_vault-final-1 wrote 19 files in 7 minutes on 4
threads into build/release/handoff: each level's GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC of each mode, with a SHA-256 manifest and the commit.

Sign-off of tanager_rob-final-3
-------------------------------

One run of every check, with the figures recorded, took about 38 minutes on 8 threads, on
commit c1c9f97 with the pending rows of the commit before it::

    signoff run signoff/tanager_rob.toml -j 8 -D vault_views=build/rob_vault/views --record
    SIGNOFF FAIL tanager_rob (not signed off): 27 passed; failed: slack; open: electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

slack failed only on its pending hold row, under which nothing failed any more::

    fail pending/hold/*/FF: nothing fails under the pending row tanager_rob:slack:hold/*/FF: remove the row

With that row taken out, a run of the two checks (``--only slack,electrical``) passed slack and
left electrical open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - Passes in both modes. Setup +48.1 ps at SS (+194.8 ps at TT, +278.2 ps at FF); hold
       +0.25 ps at FF (scan_in[39] to u_vault3), +4.9 ps at SS and +6.5 ps at TT. scan_shift
       setup +818.2 ps at SS
   * - electrical
     - Open: slew over 320 ps at 24 pins at SS, 21 at TT and 25 at FF, worst 384.5 ps at FF,
       on lane 2's clock gate test enables (ECO plan above)
   * - ir
     - Passes: 1.90% on VDD and 1.89% on VSS against 2.0%
   * - drc
     - Passes: 0 violations on the 177 of 885 windows that the deck samples; 788,329 markers
       in the 17 rules that stock blocks break too
   * - the rest
     - Pass: lock, size, design, equiv, structure, bench, coverage, mutants, crossings,
       placement, gatesim, power (288.7 mW), lvs, parasitics, corners, grid, rtl, macros,
       clocks (port skew 50.7 ps, clock slew 45.3 ps at TT), exceptions, constrained, sdc,
       routing, levels and goals

Against tanager_rob-final-2, hold went from -5.3 ps at 3 endpoints to met, and slew from 22
pins (worst 367.5 ps) to 24 (worst 384.5 ps): the plan cleared the old misses, and the fresh
route made new ones.

The own checks on the same layout:

- Flat timing (``make flat-timing``): SS func setup +12.8 ps and hold +14.3 ps, FF func hold
  +5.6 ps, scan_shift setup +818.2 ps and hold +28.0 ps at SS and +7.2 ps at FF, every
  partition port group positive.
- Targets (``make check-targets-top``): channels 4.32 um, 0.1% SLVT, 41 chains of 154 to 377
  flops, no signal above M7.
- Scan shift simulation (``make scan-sim-tanager_rob CHECK_STAGE=final``): 89 chains, 0
  failures, with the plan's delay cells on the scan paths.
- Own drop estimate (``make tanager_rob-ir``): 1.89% on each rail.

Sign-off of tanager_rob-final-2
-------------------------------


One run of every check, with the figures recorded, took about 40 minutes on 8 threads, on the flow of
commit be0f695 with the ECO switched off and the pending rows of the commit that records it::

    signoff run signoff/tanager_rob.toml -j 8 -D vault_views=build/rob_vault/views --record
    SIGNOFF FAIL tanager_rob (not signed off): 26 passed; failed: levels; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - Setup met. Hold misses at 3 endpoints at FF in both modes, by up to 5.3 ps (8.7 ps in
       all), scan_in[50] and scan_in[53] into status_sync and scan_in[33] into u_vault2
   * - electrical
     - 22 pins over the 320 ps slew limit at SS, worst 367.5 ps on response_merge nets that
       routing made longer; 4 at TT and FF, the test enables of lane 3's clock gate copies at
       up to 323 ps
   * - ir
     - Passes: 1.90% on VDD and 1.89% on VSS against 2.0%, down from 11.2% and 9.2%
   * - drc
     - Passes: 0 violations on the 177 of 885 windows that the deck samples. The markers in
       the 17 rules that stock blocks break too rose from 120,570 to 788,248, nearly all of
       them V7.M8.AUX.2 (602,772) and V6.M7.AUX.2 (109,821) on the denser grid's vias
   * - levels
     - Fails: the partition's sign-off report predates rtl/response_merge.v's change, which its
       configuration reads. The partition's full sign-off was run again on the same tree
       (SIGNOFF PASS, 27 passed, 12 minutes on 8 threads), and levels then passed in a run of
       its own (``--only levels``)
   * - the rest
     - Pass: lock, size, design, equiv, structure, bench, coverage, mutants, crossings,
       placement, gatesim, power (288.7 mW), lvs, parasitics, corners, grid, rtl, macros,
       clocks (port skew 51.5 ps, clock slew 45.8 ps at TT), exceptions, constrained, sdc,
       routing and goals

Against tanager_rob-final-1, hold went from -11.2 ps at 4 endpoints to -5.3 ps at 3, slew from
191 pins to 22, and IR drop from 11.2% to 1.90%.

The own checks on the same layout:

- Flat timing (``make flat-timing``): SS func setup +15.9 ps and hold +16.5 ps, FF func hold
  +3.8 ps, scan_shift hold +26.2 ps at SS and +7.5 ps at FF, every partition port group
  positive. Its +3.8 ps at FF stands against sign-off's -5.3 ps on three paths from top
  input ports, and the difference has not been traced.
- Targets (``make check-targets-top``): channels 4.32 um, 0.0% SLVT, 41 chains of 154 to 377
  flops, no signal above M7. The bad cases are still refused.
- Scan shift simulation: 89 chains, 0 failures. Four-state reset simulation: passes.
- Own drop estimate (``make tanager_rob-ir``): 1.89% on each rail.

Open
----

- Hold at FF is met by 3.9 ps. Routes of the same global route moved hold by up to 5 ps at
  endpoints that no edit touched, so a new route may need another plan round.
- The drop margin is small (1.90% against 2.0%). It is set by the distance from each
  partition's centre to the nearest bump column of each rail.
- The partitions' clock pins are not alike after routing: at global route u_vault0 and
  u_vault3 were 12 to 17 ps after u_vault1 and u_vault2 at SS.
- The port budgets have not been rebudgeted from the flat figures.
- The plan names cells that the global route stage's repair made (place*, wire*), so it holds
  only for a global route database equal to this one.
