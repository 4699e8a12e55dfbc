Port budget record
==================

The partition rob_vault is hardened once and placed four times under tanager_rob, so one set of
port budgets serves all four positions. A budget is the delay outside the partition, as a
maximum for setup and a minimum for hold, counted from the mean clock arrival at the
partition's registers. This record holds the one rebudget that the specification allows, made
from flat timing of both routed levels with extracted parasitics. The rule is stated in the
specification (Port budgets).

Port groups
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - vault_inputs
     - vault_alloc_valid, vault_alloc_header, vault_cpl_valid, vault_cpl_slot, vault_cpl_flit,
       vault_cpl_data
   * - vault_outputs
     - vault_ready, vault_alloc_slot, vault_credit, vault_credit_link
   * - out_bus
     - out_valid, out_first, out_last, out_header, out_data (outputs), out_credit (input)
   * - tag_credit
     - tag_credit
   * - config
     - cfg_valid, cfg_ordered (inputs), stat_retire, stat_drop, stat_error (outputs)
   * - reset
     - core_rst_n
   * - scan
     - scan_en, test_mode, scan_in (inputs), scan_out (outputs)

A group's budget applies to its inputs as an input delay and to its outputs as an output delay.

Before
------

The first budgets gave the top edge 60% of the period in both directions, with a minimum of 0,
and the vault edge 470 ps in and 500 ps out, with -30 ps and 0 as minimums. The vault budgets
were not scaled in scan_shift.

Flat timing ran on rob_vault-final-1 and tanager_rob-final-4 (``make flat-timing``, one SPEF a
level for both corners). Worst slack through each group over the four copies, in ps, with the
copy in which the path starts:

.. list-table:: func
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - vault_inputs
     - 16.1 (u_vault2)
     - 17.8 (u_vault1)
     - 94.6 (u_vault1)
   * - vault_outputs
     - 336.4 (u_vault3)
     - 88.4 (u_vault1)
     - 168.8 (u_vault1)
   * - out_bus
     - 62.3 (u_vault0)
     - 21.9 (u_vault2)
     - 39.8 (u_vault2)
   * - tag_credit
     - 652.2 (u_vault0)
     - 25.6 (u_vault2)
     - 136.0 (u_vault2)
   * - config
     - 326.9 (u_vault3)
     - 53.0 (u_vault1)
     - 157.7 (u_vault1)
   * - reset
     - 243.1 (u_vault3)
     - 181.5 (u_vault1)
     - 424.6 (u_vault1)
   * - scan
     - 137.1 (u_vault1)
     - 22.5 (u_vault0)
     - 85.9 (u_vault3)

.. list-table:: scan_shift
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - vault_inputs
     - 5298.9 (u_vault2)
     - 35.6 (u_vault1)
     - 104.7 (u_vault1)
   * - vault_outputs
     - 5641.6 (u_vault3)
     - 70.7 (u_vault1)
     - 158.7 (u_vault1)
   * - out_bus
     - 8886.3 (u_vault0)
     - 21.9 (u_vault2)
     - 126.9 (u_vault2)
   * - tag_credit
     - 9476.2 (u_vault0)
     - 25.6 (u_vault2)
     - 136.0 (u_vault2)
   * - config
     - 9150.9 (u_vault3)
     - 53.0 (u_vault1)
     - 157.7 (u_vault1)
   * - reset
     - 9067.1 (u_vault3)
     - 181.5 (u_vault1)
     - 424.6 (u_vault1)
   * - scan
     - 5560.3 (u_vault1)
     - 40.3 (u_vault0)
     - 112.1 (u_vault1)

The partition alone, on rob_vault-final-1 with its own SPEF and its old budgets
(flow/budget.tcl), gives each group's partition share. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - func setup SS
     - func hold FF
     - func hold SS
     - scan_shift setup SS
     - scan_shift hold FF
   * - vault_inputs
     - 84.8
     - 8.4
     - 70.7
     - 8908.7
     - 13.5
   * - vault_outputs
     - 354.8
     - 61.3
     - 132.2
     - 9179.0
     - 56.2
   * - out_bus
     - 113.8
     - 20.8
     - 54.1
     - 3643.5
     - 26.0
   * - tag_credit
     - 226.7
     - 14.8
     - 52.8
     - 3756.1
     - 19.9
   * - config
     - 153.7
     - 13.5
     - 62.6
     - 3683.5
     - 18.7
   * - reset
     - 116.7
     - 20.6
     - 75.6
     - 3646.1
     - 25.7
   * - scan
     - 125.1
     - 12.6
     - 40.4
     - 3654.9
     - 17.7

New budgets
-----------

flow/budget.py applies the rule to the two tables above. The top's share of a group's slack is
the flat slack less the partition's. The hold shift is taken at FF in every group and mode.
Budgets in ps, before and after, with the func shares at SS (setup) and FF (hold) that moved
them:

.. list-table::
   :header-rows: 1

   * - Group
     - func max
     - func min
     - scan_shift max
     - scan_shift min
     - Reason
   * - vault_inputs
     - 470 to 547
     - -30 to -30
     - 470 to 6,729
     - -30 to -26
     - The top took 69 ps more than its 470, and the partition had 85 ps to spare. Hold was
       already shared evenly (9 ps and 8 ps)
   * - vault_outputs
     - 500 to 687
     - 0 to -17
     - 500 to 6,858
     - 0 to -21
     - The top took 18 ps more than its 500, and the partition had 355 ps to spare. The
       partition held 61 ps of hold, the top 27 ps
   * - out_bus
     - 706 to 788
     - 0 to -10
     - 6,000 to 5,200
     - 0 to -15
     - The top took 52 ps more than its share, behind out_valid in the lane arbitration, and
       the partition had 114 ps to spare
   * - tag_credit
     - 706 to 606
     - 0 to -2
     - 6,000 to 5,018
     - 0 to -7
     - The top left 426 ps of its share unused and the partition 227 ps, so the partition gets
       the room
   * - config
     - 706 to 696
     - 0 to 13
     - 6,000 to 5,108
     - 0 to 8
     - Nearly even in setup (173 ps and 154 ps). The top held 40 ps of hold, the partition 14 ps
   * - reset
     - 706 to 701
     - 0 to 70
     - 6,000 to 5,113
     - 0 to 65
     - Nearly even in setup. The top held 161 ps of hold and the partition 21 ps, so the
       minimum rises
   * - scan
     - 706 to 762
     - 0 to -1
     - 6,000 to 6,875
     - 0 to 2
     - The top left 12 ps unused and the partition 125 ps

In scan_shift every group has several nanoseconds of setup slack, so its maximums move far.
They follow the same rule, which keeps one rule for both modes.

After
-----

The partition was laid out again under the new budgets (rob_vault-final-2, SIGNOFF PASS). Timed
alone under them (flow/budget.tcl on its final netlist and SPEF), its share of each group's
slack, in ps, is:

.. list-table::
   :header-rows: 1

   * - Group
     - func setup SS
     - func hold FF
     - func hold SS
     - scan_shift setup SS
     - scan_shift hold FF
   * - vault_inputs
     - 65.3
     - 8.8
     - 69.6
     - 2705.0
     - 19.4
   * - vault_outputs
     - 205.9
     - 52.0
     - 133.6
     - 2861.3
     - 41.4
   * - out_bus
     - 75.7
     - 9.1
     - 71.0
     - 4490.0
     - 10.7
   * - tag_credit
     - 317.1
     - 13.5
     - 48.4
     - 4726.8
     - 15.1
   * - config
     - 177.7
     - 15.0
     - 60.4
     - 4592.0
     - 16.6
   * - reset
     - 101.1
     - 96.6
     - 135.3
     - 4510.8
     - 98.2
   * - scan
     - 87.9
     - 12.2
     - 41.5
     - 2801.2
     - 21.7

The partition's repairs took the vault inputs from the 8 ps that the rule left them to 65 ps.
Five groups keep more than half of their old flat setup slack. tag_credit (317 ps against 326)
and reset (101 ps against 122) keep a little less, with hundreds of ps to spare. In hold at FF
the out bus keeps 9.1 ps in func, against the 11 ps that the rule gave it. In scan_shift this
session reads 10.7 ps for it, but sign-off, with its own extraction, reads +4.1 ps at out_credit
(runs/rob_vault_signoff.rst), since the flow repairs hold in func only.

Flat timing after the rebudget
------------------------------

Flat timing ran on both rebuilt levels: rob_vault-final-3, which the clean build at commit
9b057e2 made byte for byte, and tanager_rob-final-5, the ECO of commit 40960b4 on the clean
build's top route (``make flat-timing CHECK_STAGE=final``, 13 minutes on 4 threads). The
"before" figures are those of rob_vault-final-1 and tanager_rob-final-4 above.

.. list-table:: Worst flat slack through each partition port group, over the four copies (ps)
   :header-rows: 1

   * - Group
     - func setup SS, before
     - func setup SS, after
     - func hold FF, before
     - func hold FF, after
     - scan_shift setup SS, before
     - scan_shift setup SS, after
     - scan_shift hold FF, before
     - scan_shift hold FF, after
   * - vault_inputs
     - 16.1 (u_vault2)
     - 33.7 (u_vault0)
     - 17.8 (u_vault1)
     - 30.6 (u_vault1)
     - 5,298.9
     - 5,317.3
     - 35.6
     - 47.2
   * - vault_outputs
     - 336.4
     - 377.4
     - 88.4
     - 91.3
     - 5,641.6
     - 5,681.9
     - 70.7
     - 74.7
   * - out_bus
     - 62.3
     - 62.6
     - 21.9
     - 30.3
     - 8,886.3
     - 8,886.6
     - 21.9
     - 43.8
   * - tag_credit
     - 652.2
     - 586.2
     - 25.6
     - 16.4
     - 9,476.2
     - 9,410.2
     - 25.6
     - 16.4
   * - config
     - 326.9
     - 460.5
     - 53.0
     - 46.0
     - 9,150.9
     - 9,284.5
     - 53.0
     - 46.0
   * - reset
     - 243.1
     - 243.3
     - 181.5
     - 96.7
     - 9,067.1
     - 9,067.3
     - 181.5
     - 96.7
   * - scan
     - 137.1
     - 108.3
     - 22.5
     - 47.3
     - 5,560.3
     - 5,509.8
     - 40.3
     - 64.0

Every group is positive in setup and hold at SS and FF, in both modes, at all four copies. Hold
at SS is at least +38.7 ps in func and +119.2 ps in scan_shift. The vault inputs, the group that
gave its slack to the top, went from +16.1 to +33.7 ps of flat setup: the top's new layout took
less than the 69 ps more that the rule allowed it. tag_credit and config moved by up to 134 ps
with the partition's new budgets and keep hundreds of ps. The smallest hold is tag_credit's
+16.4 ps at FF (u_vault2), against +25.6 ps before.

Over the whole quadrant, flat timing gives:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS, before
     - Setup WNS, after
     - Hold WNS, before
     - Hold WNS, after
   * - SS func
     - +16.1
     - +0.1
     - +23.8
     - +29.4
   * - SS scan_shift
     - +817.0
     - +794.3
     - +30.6
     - +44.1
   * - FF func
     - +252.1
     - +219.6
     - +6.1
     - +1.8
   * - FF scan_shift
     - +989.3
     - +979.4
     - +8.1
     - +8.1

TNS is 0 in every row. The worst setup path is no longer at a partition: it runs from rsp_ready
into response_merge's header read pointer (+0.1 ps), and from tag2_ready into the tag return
credits (+0.2 ps). The worst hold, +1.8 ps at FF, runs from one of response_merge's beat registers
to the scan input of the next. Both are the top's own paths, which its sign-off judges.

Flat timing of the release build
--------------------------------

The release build at commit 560aa19 (rob_vault-final-4 and tanager_rob-final-6, the run record
clean builds) ran flat timing in its ``make signoff`` (534 s on 8 threads). The partition's
budgets are those above. The top was built on partition views whose check arcs carry the
derates and whose early library carries the early outputs (the integration notes, Timing views).

.. list-table:: Worst flat slack through each partition port group in the release build, over the four copies (ps)
   :header-rows: 1

   * - Group
     - func setup SS
     - func hold FF
     - func hold SS
     - scan_shift setup SS
     - scan_shift hold FF
   * - vault_inputs
     - 54.8 (u_vault0)
     - 25.2 (u_vault1)
     - 102.9
     - 5,340.3
     - 40.7
   * - vault_outputs
     - 376.8 (u_vault0)
     - 89.6 (u_vault3)
     - 179.4
     - 5,679.3
     - 74.0
   * - out_bus
     - 79.3 (u_vault0)
     - 29.1 (u_vault2)
     - 34.9
     - 8,903.3
     - 60.7
   * - tag_credit
     - 631.9 (u_vault1)
     - 31.6 (u_vault2)
     - 123.9
     - 9,455.9
     - 31.6
   * - config
     - 471.7 (u_vault0)
     - 48.3 (u_vault1)
     - 104.6
     - 9,295.7
     - 48.3
   * - reset
     - 261.1 (u_vault3)
     - 107.5 (u_vault1)
     - 230.4
     - 9,085.1
     - 107.5
   * - scan
     - 140.3 (u_vault0)
     - 36.8 (u_vault3)
     - 94.1
     - 5,543.8
     - 53.8

Every group is positive in setup and hold at SS and FF, in both modes, at all four copies. The
vault inputs keep +54.8 ps of flat setup, and the smallest hold is theirs, +25.2 ps at FF
(u_vault1).

.. list-table:: Flat timing of the whole quadrant in the release build (ps; TNS is 0 in every row)
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
   * - SS func
     - +5.2
     - +11.6
   * - SS scan_shift
     - +799.7
     - +46.9
   * - FF func
     - +264.7
     - +7.1
   * - FF scan_shift
     - +982.6
     - +9.1

The worst setup path of the quadrant is the top's own, from rsp_ready into response_merge's
header read pointer (+5.2 ps, +12.8 ps in the top's sign-off), and the worst hold at FF runs from
a tag_return register to a header entry's scan input in response_merge (+7.1 ps, as in the top's
sign-off).
