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
