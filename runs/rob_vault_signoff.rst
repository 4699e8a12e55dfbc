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

Sign-off of rob_vault-final-2
-----------------------------

The partition laid out again after the rebudget (runs/rob_vault_route.rst, Rebuild after the
rebudget) was signed off at commit a948163, with the figures recorded, in 14 minutes on four
threads::

    signoff run signoff/rob_vault.toml -j 4 --record --out build/signoff/rob_vault_full7
    SIGNOFF PASS rob_vault: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - rob_vault-final-1
     - rob_vault-final-2
   * - Setup, func, SS
     - +69.6 ps
     - +27.1 ps
   * - Hold, func, FF
     - +7.5 ps
     - +8.0 ps
   * - Hold, scan_shift, FF
     - +7.5 ps
     - +4.1 ps, out_credit to readout/out_credit_q
   * - Setup, scan_shift, SS
     - +3.64 ns
     - +2.71 ns
   * - Port skew, core_clk, worst corner
     - 19.2 ps
     - 21.0 ps (limit 58.8)
   * - Clock slew at registers, TT
     - 38.7 ps
     - 42.6 ps (limit 60)
   * - Static IR drop, VDD / VSS
     - 0.61% / 0.83%
     - 0.76% / 0.67% (limit 1.0%)
   * - Power, workload run at TT
     - 62.1 mW
     - 62.2 mW, 55.9 of it in the nine macros
   * - Die area
     - 10,456 um2
     - 10,456 um2 (goal 10,460)
   * - DRC, LVS
     - clean
     - clean (the deck on 36 of 120 windows)

Setup at SS is lower because the rebudget gave the vault inputs' 77 ps to the top. The
scan_shift hold of +4.1 ps is the out bus's shift budget: its minimum went from 0 to -15 ps,
and the flow repairs hold in func only, where the minimum is -10 ps. It is under the 5 ps that
routes of one global route differ by, but the ECO reads the final route, so no later route
moves it.

Sign-off of rob_vault-final-3
-----------------------------

The ECO now repairs hold against the stricter minimum of the two modes for each port group
(commit 9b057e2). The flow times the func SDC alone, and five groups have a lower minimum in
scan_shift (vault outputs -21 against -17 ps, out bus -15 against -10, tag credit -7 against
-2, config 8 against 13, reset 65 against 70). The ECO's session sets those groups' minimum
delays to the scan_shift values before its hold repair, so that the 8 ps hold margin stands in
both modes. The stage rebuilt the layout from rob_vault-route-7 in 9 minutes: 8 slew drivers to
SLVT and 32 hold buffers (30 before), with 86 nets routed again and no violation.

Sign-off at commit 9b057e2, with the figures recorded, took 15 minutes on four threads::

    signoff run signoff/rob_vault.toml -j 4 --record --out build/signoff/rob_vault_full8
    SIGNOFF PASS rob_vault: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - rob_vault-final-2
     - rob_vault-final-3
   * - Setup, func, SS
     - +27.1 ps
     - +27.0 ps
   * - Hold, func, FF
     - +8.0 ps
     - +8.0 ps
   * - Hold, scan_shift, FF
     - +4.1 ps, out_credit
     - +8.0 ps, the same register path as in func
   * - Setup, scan_shift, SS
     - +2.71 ns
     - +2.71 ns
   * - Port skew, core_clk, worst corner
     - 21.0 ps
     - 21.0 ps (limit 58.8)
   * - Static IR drop, VDD / VSS
     - 0.76% / 0.67%
     - 0.76% / 0.67% (limit 1.0%)
   * - Power, workload run at TT
     - 62.2 mW
     - 62.2 mW
   * - DRC, LVS
     - clean
     - clean (the deck on 36 of 120 windows)

The clean build of both levels from a clone at commit 9b057e2 made the same partition: its
Liberty views are byte for byte those of the working build.

rob_vault-final-4, the release build
------------------------------------

The release build at commit 560aa19 rebuilt the partition from a clean clone (the run record
clean builds). Its flow is that of final-3; the commit changed the views, which now carry the
derates in their check arcs and an early library a corner, and the way the Liberty is read.
The partition's databases equal final-3's up to detailed placement and differ slightly from the
clock tree stage on. Its ECO added 33 hold buffers and 1 slew buffer (32 and 1 in final-3).

Sign-off in the build's ``make signoff`` (451 s on 8 threads, figures recorded), and the release
run of its own on the same build folder::

    signoff run signoff/rob_vault.toml -j 8 --record --out build/signoff/rob_vault_full
    SIGNOFF PASS rob_vault: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff run signoff/rob_vault.toml -j 6 --release --out build/signoff/rob_vault_release
    SIGNOFF PASS rob_vault: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in the first run because the clone had no lock folder beside
it; it passed in the release run.

.. list-table::
   :header-rows: 1

   * - Check
     - rob_vault-final-3
     - rob_vault-final-4
   * - Setup, func, SS
     - +27.0 ps
     - +29.0 ps
   * - Hold, func and scan_shift, FF
     - +8.0 ps
     - +7.9 ps
   * - Setup, scan_shift, SS
     - +2.71 ns
     - +2.71 ns
   * - Port skew, core_clk, worst corner
     - 21.0 ps
     - 20.4 ps at FF (limit 58.8)
   * - Clock slew at registers, TT
     -
     - 42.6 ps (limit 60)
   * - Static IR drop, VDD / VSS
     - 0.76% / 0.67%
     - 0.76% / 0.67% (limit 1.0%)
   * - Power, workload run at TT
     - 62.2 mW
     - 62.2 mW
   * - Cells placed
     - 26,127
     - 26,128
   * - DRC, LVS
     - clean
     - clean (the deck on 36 of 120 windows)
