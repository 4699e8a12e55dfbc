rob_vault routing and sign-off
==============================

The partition is routed on M2 to M6, with the clock on M4 to M6. The global router holds back
45% of M2, 30% of M3 and 20% of M4 to M6 for the detailed router. The picture of the routed
partition is rob_vault_route.png, with the cells coloured by unit.

Global route
------------

Every run routed without overflow. The last one used 32.5% of the resources::

    M2              140892         69775           49.52%             0 /  0 /  0
    M3              248757         96304           38.71%             0 /  0 /  0
    M4              213934         84391           39.45%             0 /  0 /  0
    M5              226568         29573           13.05%             0 /  0 /  0
    M6              192422         52488           27.28%             0 /  0 /  0

The first global route failed the flow's own tree check: 60.3 ps of clock slew at TT, and FF hold
at -25.7 ps after repair. Legalizing the hold buffers moved registers, and the incremental
route then lengthened their clock wires. The gate tree was clustered more finely, larger gates
drive more than eight registers, and the stage now repairs in two rounds, each ending in an
incremental route. Later runs found two more causes in the tree, recorded in rob_vault_cts.rst:
a gate left 27 um from all its registers (64.7 ps of slew), and the tree builder's delay buffer
(32.9 ps of port skew).

Detailed route
--------------

The router ends clean, in 14 to 16 minutes on 8 threads. The last run took seven passes::

    [INFO DRT-0199]   Number of violations = 6002.
    [INFO DRT-0199]   Number of violations = 746.
    [INFO DRT-0199]   Number of violations = 459.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

ASAP7 has no antenna rules, and check_antennas found nothing. Fill cells are placed in all three
threshold flavours, since each flavour needs its own beside its cells.

The first sign-off of a routed layout failed two checks:

- electrical: six pins at 331.7 ps of slew against Liberty's 320 ps, on nets from
  ``order_lists`` buffers that routing had made longer than the global route had them
- ir: 1.033% of VDD at the macro clock buffer of bank 1 lane 0, which stood 4.7 um along the
  M2 rail from the channel's strap, against the limit of 1%

The global route's repair now keeps a 10% slew margin, and the clock stage puts each macro clock
buffer on its channel's M5 strap.

ECO
---

The ECO stage (13_eco) reads the routed stage's parasitics and repairs slew with a 10% margin
and hold with the flow's 8 ps. Only new and resized cells may move, and every net whose pins
changed or whose cells moved is routed anew. It added 2 slew buffers and 31 hold buffers and
rerouted 66 nets, without a routing violation. Extracting parasitics in the ECO session itself
dropped the router's patches, and the router then stopped on 2,540 broken nets, so the stage reads
the routed stage's SPEF instead.

Figures
-------

.. list-table:: Worst slack in ps; hold at FF, setup at SS
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Port skew SS / FF
     - Clock slew TT
   * - Tree
     - 66.3
     - 0.7
     - 15.3 / 13.7
     - 37.7
   * - Global route
     - 71.4
     - 8.1
     - 20.9 / 22.9
     - 43.4
   * - Detailed route
     - 69.1
     - 0.3
     - 14.2 / 19.2
     - 38.7
   * - ECO, final
     - 69.6
     - 7.5
     - 14.0 / 19.2
     - 38.7

Sign-off of the final layout gave 69.6 ps of setup slack at SS and 7.5 ps of hold slack at FF in
both modes, 19.2 ps of port skew, 38.7 ps of clock slew at TT, 0.83% of static drop (5.8 mV),
62.1 mW of power, 55.9 mW of it in the macros, and no routing or DRC marker. The clock arrives at
the registers 230.0 ps (SS), 165.7 ps (TT) and 129.9 ps (FF) after the ``core_clk`` port with the
SDC's BUFx2 driver, and 189.9, 141.0 and 113.5 ps after the pin in the views, which read the SDC
without it.

Open and unchecked
------------------

- gatesim fails only in the tagstall run, on both netlists, as the bench already fails on the RTL.
- The route check refuses router and antenna violations, but no run has handed it one.
- The HB delay cells, which would halve the hold buffers, stay barred with the platform.

Rebuild after the rebudget (rob_vault-final-2)
----------------------------------------------

The partition was laid out again from synthesis with the rebudgeted port constraints, the frozen
outline, a setup margin of 15 ps and views that carry pin limits. It took six tries to reach a
clean global route, and three ECOs:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - grt-6
     - Hold repaired to 15 ps at the tree and at global route
     - 2,234 hold buffers at the tree (1,543 before); first global route 3 over capacity, on M3
       and M5 at the mouth of bank 2's channel (x = 89 to 92 um, y = 38.2 um)
   * - grt-6, again
     - The first route allowed to overflow, the repairs expected to clear it
     - Stopped: repair_design ran 18 minutes at one thread with no progress, the incremental
       route going over the congested cells after each buffer
   * - grt-7
     - Hold back at 8 ps up to global route
     - 1,309 hold buffers at the tree; 1 over capacity on M3, same place
   * - grt-8
     - M3 held back at 0.25 instead of 0.3
     - Routed, but the tree check refused 75.3 ps of clock slew at TT (37.5 at the tree). One
       leaf buffer of 21 registers at x = 63 to 90 um reached round the header table and bank
       2's lane 0
   * - grt-9
     - Leaf clusters of 20 um instead of 30 um
     - 1 over capacity on M5 at x = 90.6 um, same mouth
   * - grt-10
     - M5 held back at 0.15 instead of 0.2
     - No overflow, setup +44.3 ps at SS, hold +8.2 ps at FF, clock slew 41.5 ps at TT

Both layers were under 41% used overall, so the lower reserve costs the detailed router little:
route-7 ended with no violation in 13.4 minutes of routing on 8 threads (16.4 minutes with
extraction and fill), with setup +26.1 ps at SS and hold +2.7 ps at FF in its own extraction.

The ECO on the routed database then met three problems:

- eco-2, hold to 12 ps: 255 hold buffers and 511 nets routed again. The router stopped on a pin
  without access (DRT-1231) at the SE pin of an order list flop in its third pass. The stage now
  takes up the wires of every net on the named pin's cell and routes again, which went past
  that pass, but 40 spacing violations between clock nets and the rails on M1 and M2 stayed from
  the fifth pass to the 64th.
- eco-3, hold to 8 ps: 30 hold buffers and 62 nets routed clean, but the final stage's check
  found two pins over 320 ps (payload_store/_1949_/A at 322.1 ps, behind a NAND2x1 whose output
  was already at 309 ps), which repair_design had left.
- eco-4: each driver of a pin over 288 ps now takes its SLVT flavour. 8 drivers swapped, 30 hold
  buffers, 82 nets routed clean in 9 minutes.

The hold margin is therefore 8 ps at every step, with the ECO reading the route itself, so
that the spread between routes of one global route does not reach the final layout.

.. list-table:: rob_vault-final-2, flow's own extraction
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Insertion mean (ps)
     - Skew / port skew (ps)
   * - SS
     - +27.1
     - +26.8
     - 233.0
     - 39.9 / 20.3
   * - TT
     - +174.3
     - +17.4
     - 167.4
     - 34.4 / 20.0
   * - FF
     - +228.3
     - +8.0
     - 130.8
     - 33.1 / 21.0

Setup at SS fell from +69.6 ps to +27.1 ps, as the rebudget meant it to: the vault inputs now
keep 547 ps for the top instead of 470. Clock slew is 42.6 ps at TT, 26,123 cells with 3,721 um2
of cell area. Each view now gives its 231 inputs a max_transition of 320 ps and its 220 outputs
a max_capacitance, the 92.16 fF of their BUFx2 port buffers less the load inside the partition.
