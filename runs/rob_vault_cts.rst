rob_vault clock tree
====================

The partition has 3,849 registers on ``core_clk``. 2,816 of them sit behind 384 clock gates
(ICGx1 from synthesis, 6 to 14 registers each), and the nine macros take ``rclk`` and ``wclk``
straight from the root net. We judged the tree on latency and skew at SS, TT and FF, on the
clock slew at TT (60 ps), on the port skew (30 ps from the mean at every corner) and on the
number of hold buffers that repair needed afterwards.

Stock tree
----------

With the stock options the tree builder built a sub-tree under every gate and balanced the gates
against the registers on a tree of their own::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 384 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1032 sinks.
    Clock core_clk   405.80 source latency ... 231.70 setup skew

That gave 1,488 clock buffers, 1,374 of them BUFx12 under the gates, and register arrivals from
314 to 382 ps at SS. Two things caused the spread:

- A gate with 14 registers drove its branch with ICGx1 and took about 100 ps more than one with
  six. The slot state entries are the worst case, since the placer spreads one entry's registers
  over up to 67 um.
- The gate tree hung some gates a level higher than others, so their clock arrived up to 45 ps
  early.

Changes
-------

- The tree is built on the root net only (``-clk_nets``), and the gates drive their registers
  directly.
- A gate whose registers span more than 15 um (width plus height) is cloned, one copy for each
  group within that span (222 clones). Gates take ICGx2 up to eight registers and ICGx3 above.
- The gate tree is clustered by 10 gates within 20 um, the register tree by 20 registers within
  30 um. Looser gate clusters of 20 within 40 um passed at the tree but gave 60.3 ps of clock slew
  at TT after global routing.
- LVT BUFx12, BUFx8 and BUFx4 build the tree, estimated with M5's resistance. Reading the SDC
  again after the tree restores the platform's clock estimate, which put 66 ps of skew into the
  first run. The flow now sets the M5 estimate once more after each reading.
- The tree builder balances the gate tree against the register tree at the gates' clock pins,
  so its delay buffer in the register tree leaves out the gates' own delay. After global routing
  the ungated registers, which hold most of the port registers, came 29 ps after the gated ones,
  and the port skew reached 32.9 ps at ``readout/out_last``. Taking the buffer out put them
  40 ps early. The stage now tries the buffer in a few sizes and takes the one that brings the two
  means closest (BUFx16f SLVT, 0.4 ps apart), after the macros' feeds have loaded the tree.
- The macros' clock pins are taken off the root before the tree is built. Each macro then gets
  a BUFx12 beside its pins, fed from the nearest tree buffer whose output arrives 115 ps ahead
  of the register mean at SS. The first attempt fed them by tree level with BUFx4, and they
  came 87 ps late, because the levels of the tree differ between branches and the 50 fF of two
  clock pins needs a strong driver. Each buffer now stands on the channel's M5 supply strap:
  placed 4.7 um away along the M2 rail, the one of bank 1 lane 0 gave the worst static drop,
  1.033% of VDD against the limit of 1%.

Figures
-------

.. list-table:: Register clock tree
   :header-rows: 1

   * - Run
     - Clock buffers
     - SS latency (ps)
     - Skew SS (ps)
     - Port skew (ps)
     - Hold buffers
   * - Stock options
     - 1,488
     - 314 to 382
     - 68
     - not measured
     - not run
   * - cts-1
     - not counted
     - 215 to 336
     - 122
     - 30.5
     - 2,996
   * - cts-2
     - 145 and 56 loads
     - 210 to 264
     - 54
     - 22.5
     - 1,669

Most of the remaining hold buffers sit on the vault inputs. Their minimum input delay of -30 ps
counts from the reference register's early arrival while the capture register is timed late, so
each input needs about 60 ps more at FF. Clocking those registers from an earlier point of the
tree was tried and dropped: with a 55 ps lead they came out no earlier than the mean, and with
80 ps the 50 new buffers all fell on one feed and arrived 90 ps late. The HB delay cells,
which the platform bars, halved the hold buffers in a trial (890 against 1,836) and were left
barred, since their routing is untested here.

The insertion delay for the top, measured on the final layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - From the clock pin (views)
     - With the SDC's BUFx2 driver
   * - SS
     - 192.0 ps
     - 232.9 ps
   * - TT
     - 142.1 ps
     - 166.8 ps
   * - FF
     - 113.8 ps
     - 129.8 ps

The first column is what the top should deliver ``core_clk`` early by. It comes from the view
sessions, which read the SDC without ``set_driving_cell``.
