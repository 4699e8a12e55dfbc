tanager_rob routing
===================

The top was routed on the committed top RTL (37,896 cells at synthesis) with the clock tree of
tanager_rob-cts-11, described in the clock tree record. Signals and clocks use M2 to M7, and M8
and M9 carry the power mesh alone. The partition is read from its routed views, and its GDS is
merged into the top's.

.. image:: tanager_rob_route.png

Global route
------------

Global routing at an adjustment of 0.2 on M2 to M7 had no overflow, and no clock net detoured
once the channel copies were in. Two rounds of repair follow, because the legalized repairs move
registers whose clock wires are then routed again.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS (ps)
     - TNS at SS (ps)
     - Hold at FF (ps)
   * - Before repair
     - -38.8
     - -219.4
     - -31.2
   * - After two rounds
     - +3.8
     - 0
     - -12.7

The worst setup paths before repair run from the lanes' read pointers and counts through the
beat select to write_data, with long wires on single gates (an OR5x1 at 300 ps of slew). Repair
buffered them. Hold repair stopped at its margin (RSZ-0064) with one endpoint short, a scan
path between write_data[27] and write_data[37] whose registers are clocked 69 ps apart.

Detailed route
--------------

Detailed routing on 8 threads took 49 minutes. The first pass left 25,377 violations, mostly
end-of-line keep-out and shorts on M2 to M4, and the router reached 0 after its later passes.
The kit has no antenna rules. The extraction after routing gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - core_clk mean (ps)
     - Skew (ps)
     - Port skew (ps)
   * - SS
     - +0.8
     - 0.0
     - 423.2
     - 90.6
     - 50.7
   * - TT
     - +176.2
     - -0.1
     - 311.4
     - 75.2
     - 42.4
   * - FF
     - +259.0
     - -11.2
     - 248.3
     - 68.4
     - 37.9

Clock slew at TT is 45.3 ps. The own skew script puts the port registers of both levels within
40.2 ps of the top's mean at SS, 31.6 ps at TT and 43.2 ps at FF, and each partition's registers
between -29.9 and -3.2 ps of it at SS. The partition clock pins are not alike: u_vault1 is
clocked 27 ps before u_vault2 and u_vault3 at SS.

Sign-off
--------

Sign-off ran in three parts, the function checks, drc, and the rest, since one run would not
have finished in time. drc passed on the 177 windows of 885 that the deck samples. The function checks (lock,
design, bench, coverage, mutants, size) passed. Of the rest, routing, lvs, placement, grid,
macros, equiv, rtl, structure, crossings, gatesim, power, corners, parasitics, clocks, sdc,
constrained, exceptions and levels passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - Setup met (+0.8 ps at SS). Hold misses at 4 endpoints at FF, by up to 11.2 ps, and by
       under 0.5 ps at SS and TT on scan inputs
   * - electrical
     - 191 pins over the 320 ps slew limit at SS. test_mode has no input buffer (1.0 ns), and
       the clock gate clones' SE pins in lane 2 reach 440 ps
   * - ir
     - 11.2% on VDD (78.5 mV, inside u_vault0) and 9.2% on VSS, against 2%, at 289 mW of which
       the partitions take 62 mW each
   * - goals, record
     - Not judged here: the goals need the bench figures of the same run, and runs/signoff.csv
       has no row for the top yet

With the misses above as rows in signoff/pending, one run of every check but drc, with the
figures recorded, took 19 minutes on 8 threads at commit 53e1719::

    signoff run signoff/tanager_rob.toml -j 8 --record --only (every check but drc)
    SIGNOFF PARTIAL tanager_rob (not signed off): 25 passed; open: ir, slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

Its goals passed (108.8 Gb/s a vault, 217.6 Gb/s at the port, head latency 11 cycles).

Open
----

- The hold misses are still open. A trial ECO on the routed database, with the routed stage's
  SPEF, put in 213 hold buffers and left no hold miss, but its detailed route of the 425 touched
  nets stopped eight minutes in on a pin it had not touched::

      [ERROR DRT-1231] Pin response_merge/lane\[2\].lane.input_data\[114\]$_DFF_P_/SE does not have access point

  The ECO stage is therefore not part of the flow yet. The fix is to destroy the wires of the
  nets on such pins too and route again.
- test_mode needs an input buffer. buffer_ports skips an input under case analysis.
- The gate clones' SE nets need buffering after the routed extraction, as repair_design does.
- The grid does not carry the partitions' power within 2%, which needs a denser top grid over
  the partitions or more feed points.
