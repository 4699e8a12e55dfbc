Flat timing
===========

The flat run links the top's netlist with four copies of the partition's and times the whole
quadrant in OpenSTA with the top's constraints. Each level's netlist is written from its
database, the top's SPEF is read once and the partition's once for each copy (``read_spef -path
u_vaultN``). There is one session for each corner (SS, FF) and mode (func, scan_shift), since
latencies mix when several corners are loaded. ``make flat-timing`` writes the table to
build/flat/summary.txt and the worst paths of each port group to build/flat/CORNER_MODE/.

The run fails on a missing netlist or SPEF, a cell that links to nothing, a loaded net without
parasitics, a warning from the SDC or a negative slack. ``make flat-timing-broken`` hands it a
missing SPEF, a netlist with an unknown flop and an SDC with a misspelt clock port, and each is
refused.

Parasitics
----------

Neither level's flow writes a SPEF for each corner. The kit has one set of extraction rules, so
each level's final stage writes one SPEF, and both corners read it. SS and FF therefore differ
only in their cell libraries, and the figures are marked "one SPEF a level for both corners".

Ahead of routing, make's ``TOP_STAGE`` or ``VAULT_STAGE`` names an earlier database. Its
parasitics are then estimated from the global route (or the placement), and the table marks the
figures as an estimate.

Port groups
-----------

The partition's pins are grouped as its port budgets are. Each group's worst slack is given over
the four copies, with the copy in which the path starts.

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
     - out_valid, out_first, out_last, out_header, out_data, out_credit
   * - tag_credit
     - tag_credit
   * - config
     - cfg_valid, cfg_ordered, stat_retire, stat_drop, stat_error
   * - reset
     - core_rst_n
   * - scan
     - scan_en, test_mode, scan_in, scan_out

First run
---------

The top has not been routed yet, so we ran on its global route with estimated parasitics and on
the routed partition with its own SPEF::

    make flat-timing TOP_STAGE=10_grt VAULT_STAGE=final

Every figure below is therefore an estimate. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS
     - func
     - -14.7
     - -14.7
     - -26.1
     - -509.4
   * - SS
     - scan_shift
     - 742.5
     - 0
     - 36.0
     - 0
   * - FF
     - func
     - 255.1
     - 0
     - -82.2
     - -1011.6
   * - FF
     - scan_shift
     - 959.8
     - 0
     - 4.5
     - 0

.. list-table:: Worst slack through each port group in func mode, ps (copy)
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - vault_inputs
     - 4.5 (u_vault3)
     - 116.0 (u_vault0)
     - 345.4 (u_vault3)
     - 33.0 (u_vault0)
   * - vault_outputs
     - 363.5 (u_vault0)
     - 137.5 (u_vault3)
     - 507.0 (u_vault0)
     - 63.7 (u_vault3)
   * - out_bus
     - 304.1 (u_vault0)
     - -26.1 (u_vault1)
     - 676.8 (u_vault0)
     - -13.2 (u_vault0)
   * - tag_credit
     - 496.1 (u_vault1)
     - 195.2 (u_vault2)
     - 818.5 (u_vault1)
     - 70.6 (u_vault2)
   * - config
     - 337.8 (u_vault3)
     - 112.6 (u_vault0)
     - 658.3 (u_vault3)
     - 45.2 (u_vault1)
   * - reset
     - 234.0 (u_vault3)
     - 391.0 (u_vault1)
     - 595.8 (u_vault3)
     - 175.8 (u_vault1)
   * - scan
     - 154.6 (u_vault0)
     - 111.0 (u_vault0)
     - 343.2 (u_vault0)
     - 37.0 (u_vault0)

In scan_shift every group has at least 5.3 ns of setup slack and 35 ps of hold slack.

Findings
--------

- The partition-to-top bus misses hold at both corners. The partition's readout registers are
  clocked well ahead of the lane registers that take their outputs, which sit behind the lanes'
  clock gates. At SS, ``u_vault1/readout/out_data[81]`` is clocked at 385.5 ps and
  ``response_merge/lane[1].lane.input_data[81]`` at 503.5 ps (its gate drives 32 registers with
  83 ps of slew), which gives -26.1 ps. At FF, ``out_header[49]`` of u_vault0 gives -13.2 ps at
  230.5 against 289.3 ps. The top's own clock report counts only its own registers, so this
  skew between the levels is seen only here.
- The worst setup (-14.7 ps at SS, lane 0's beat count to ``response_merge/write_data[225]``)
  and the worst hold (-82.2 ps at FF, ``write_data[211]`` to the scan input of
  ``write_data[225]``) lie inside the top, which has had no repair after global routing yet.
- The vault inputs have 4.5 ps of setup at SS (``vault3_cpl_slot[2]`` to the completion writer's
  slot select in u_vault3). The 470 ps input budget leaves almost nothing on this path, and a
  revised budget should start from it.

Routed run
----------

On both final databases (rob_vault-final-1 and tanager_rob-final-1, each with its own SPEF),
``make flat-timing`` took about six minutes. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Setup WNS
     - Hold WNS
     - Hold TNS
   * - SS
     - func
     - +0.8
     - -6.1
     - -7.0
   * - SS
     - scan_shift
     - +779.8
     - +3.9
     - 0
   * - FF
     - func
     - +250.3
     - -11.2
     - -11.2
   * - FF
     - scan_shift
     - +981.7
     - +7.7
     - 0

Every partition port group now has positive slack at both corners. The tightest are the vault
inputs at SS (+12.6 ps setup, vault inputs of u_vault1), the partition-to-top bus in hold
(+10.7 ps at SS, +11.3 ps at FF, u_vault2) and the scan inputs at FF (+4.8 ps hold). The
misses lie inside the top. At FF it is the scan path from write_data[27] to write_data[37],
as in the top's own report. At SS it is scan_in[48] to lane 0's input_data[48], which the top's
sign-off puts at -0.2 ps. Flat, the SDC's input delays count from a mean clock arrival that
includes the partitions' registers, which moves this port path by about 6 ps.

After the rebudget
------------------

On rob_vault-final-3 and tanager_rob-final-5 (``make flat-timing CHECK_STAGE=final``, 13 minutes
on 4 threads), from build/flat/summary.txt::

    corner mode       setup_wns  setup_tns  hold_wns   hold_tns  verdict
    SS  func             0.1        0.0      29.4        0.0  PASS
    SS  scan_shift     794.3        0.0      44.1        0.0  PASS
    FF  func           219.6        0.0       1.8        0.0  PASS
    FF  scan_shift     979.4        0.0       8.1        0.0  PASS

    SS  func       vault_inputs        33.7 u_vault0      121.9 u_vault1
    SS  func       out_bus             62.6 u_vault0       38.7 u_vault1
    FF  func       tag_credit         877.0 u_vault1       16.4 u_vault2
    FF  func       out_bus            556.4 u_vault0       30.3 u_vault1

Every partition port group is positive at both corners in both modes (the port budget record,
Flat timing after the rebudget, has the whole table). The worst paths are the top's own: setup
from rsp_ready into response_merge's header read pointer (+0.1 ps, +7.2 ps in the top's
sign-off), and hold from one beat register to the next one's scan input (+1.8 ps, the same in
the top's sign-off).

Release build
-------------

The release build at commit 560aa19 (rob_vault-final-4 and tanager_rob-final-6) ran flat timing as
a step of its ``make signoff``, in 534 s on 8 threads, with its refusal passing after it::

    corner mode       setup_wns  setup_tns  hold_wns   hold_tns  verdict  parasitics
    SS  func             5.2        0.0      11.6        0.0  PASS  extracted (one SPEF a level for both corners)
    SS  scan_shift     799.7        0.0      46.9        0.0  PASS  extracted (one SPEF a level for both corners)
    FF  func           264.7        0.0       7.1        0.0  PASS  extracted (one SPEF a level for both corners)
    FF  scan_shift     982.6        0.0       9.1        0.0  PASS  extracted (one SPEF a level for both corners)

Every partition port group is positive at both corners in both modes (the port budget record,
Flat timing of the release build, has the table). The worst setup path is again rsp_ready into
response_merge's header read pointer (+5.2 ps, +12.8 ps in the top's sign-off), and the worst
hold at FF runs from a tag_return register to a header entry's scan input (+7.1 ps, the same in
the top's sign-off).

Not checked
-----------

- A separate extraction for each corner, which neither flow writes.
- The top's SDC counts its port delays from the mean clock arrival of every register it sees.
  Flat, that includes the partitions' registers, so the reference differs a little from that of
  the top's own runs, where the partitions are Liberty views.
