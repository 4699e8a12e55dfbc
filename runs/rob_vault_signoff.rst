rob_vault sign-off
==================

The full sign-off of the routed partition (rob_vault-final-1) was run on commit 3be045c, with
the frozen RTL, in 18 minutes on four threads::

    signoff run signoff/rob_vault.toml -j 4 --out build/signoff/rob_vault_full
    SIGNOFF PASS rob_vault: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run before it, on the same layout and the top RTL before the tag credit fix, failed bench,
gatesim, coverage and mutants on the tagstall run alone.

After the write arbitration change of cef8c1b, which the partition's configuration reads with the
rest of the RTL, the full sign-off was run again on the same layout, with the figures recorded,
in 12 minutes on eight threads::

    signoff run signoff/rob_vault.toml -j 8 --record --out build/signoff/rob_vault_full
    SIGNOFF PASS rob_vault: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

Its figures are those below (setup +69.6 ps, hold +7.5 ps, 62.1 mW).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Setup, func, SS
     - +69.6 ps, retire_arbiter candidate_link to candidate_select
   * - Hold, func, FF
     - +7.5 ps, retire_arbiter candidate_slot to an order-list scan input
   * - Setup, scan_shift, SS
     - +3.64 ns
   * - Port skew, core_clk, SS / TT / FF
     - 14.0 / 16.1 / 19.2 ps (limit 58.8)
   * - Clock slew at registers, TT
     - 38.7 ps (limit 60)
   * - Static IR drop, VDD / VSS
     - 0.61% / 0.83% (limit 1.0%)
   * - Power, workload run at TT
     - 62.1 mW, 55.9 of it in the nine macros
   * - DRC, LVS
     - 0 violations, 0 shorts, 0 opens
   * - Gate-level simulation
     - every run from three random starts and all ones, on the synthesized and final netlists
   * - Coverage, mutants
     - 100% lines, 99.25% branches; 28 of 30, 17 of 20

Not judged here: antennas (the kit has no antenna rules), and paths between the partition and
the top, which only flat timing sees (runs/flat_timing.rst).

A full run of every check on the same layout at commit 90777bf, without ``--record``, took 17
minutes on 4 threads and gave ``SIGNOFF PASS rob_vault: 28 passed``, with the figures above
(setup +69.6 ps, hold +7.5 ps, port skew 14.0 ps at SS, IR 0.61% and 0.83%, 62.1 mW). The
partition was also built again from a clean clone (runs/tanager_rob_route.rst, Rebuild from a
clean clone), and its layout and views came out the same.
