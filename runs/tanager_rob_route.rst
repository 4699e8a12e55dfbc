tanager_rob routing
===================

The top was laid out again from synthesis for three reasons: the write arbitration change of
cef8c1b (38,352 cells without buffers and ties), a power grid sized for the partitions' current,
and test_mode's buffering. Signals and clocks use M2 to M7, and M8 and M9 carry the power mesh
alone. The partition is read from its routed views, and its GDS is merged into the top's.

.. image:: tanager_rob_route.png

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

Detailed route
--------------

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

ECO
---

flow/tanager_rob/eco.tcl repairs slew, setup and hold on the routed database with the routed
extraction, locks every unchanged cell around legalization, and routes again the nets whose
pins changed and the signal nets of the cells beside each new or moved cell. On
tanager_rob-route-12 it put in 47 slew buffers and 170 hold buffers at an 8 ps margin, and routed
2,234 nets again. Its detailed route stopped in the third pass, 832 violations left, with::

    [ERROR DRT-1231] Pin response_merge/lane\[1\].lane.beats.entries\[524\]$_DFF_P_/SE does not have access point

Every such pin so far has been the scan enable of a scan flop, on a net that the router takes
up through its existing wiring. The stage then takes that net's wire off and routes again, but
each round repeats pin access and the first pass (half an hour on 8 threads, 35 GB), and the
second round was stopped for lack of time (tanager_rob-eco-1). An earlier run on the previous
layout stopped on another scan enable pin (tanager_rob-eco-0). The ECO is therefore off by
default (TOP_ECO), and the final layout is the routed one. Taking the scan enable nets' wires
off up front may avoid the error, which has not been tried.

Sign-off
--------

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

- Hold at 3 endpoints and slew at 22 pins wait for the ECO, whose detailed route has not yet
  finished once (ECO above). A metal-only alternative is to swap cells on those paths between
  threshold flavours, whose layouts share pins, which needs no routing.
- The drop margin is small (1.90% against 2.0%). It is set by the distance from each
  partition's centre to the nearest bump column of each rail.
- The partitions' clock pins are not alike after routing: at global route u_vault0 and
  u_vault3 were 12 to 17 ps after u_vault1 and u_vault2 at SS.
- The port budgets have not been rebudgeted from the flat figures.
