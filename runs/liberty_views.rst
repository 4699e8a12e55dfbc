Timing views against flat timing
================================

Cause
-----

The release build's top Liberty was up to 11.2 ps optimistic in output setup at SS. We traced the
worst port, vault2_alloc_slot[4], through both sessions. The model's clock-to-output arc was
derated by the parent as expected (607.2 ps in the table at 4.1 fF, 637.6 ps in the report, a
factor of 1.05), so a missing derate was not the cause. The difference lay in the clock pin's
slew. write_timing_model was run without a driving cell, so each arc was measured with an ideal
edge at the clock pin, and the tables were indexed by output load alone. In flat timing the
SDC's BUFx4 driver gives the clock port 51.7 ps of slew, and the trunk's first buffer was 4.7 ps
slower with it. The driver itself took 6.5 ps longer into the routed clock net than into the
model's lumped pin capacitance.

The same fault sat in the partition's check arcs, each of which was one value measured at an
ideal data slew. A comparison at every partition pin (new in ``make liberty-compare``) shows
what the top's sign-off read through the release build's partition views. Inputs driven through
long top wires were off by up to 54 ps. cfg_ordered[1] at SS was 53.9 ps optimistic in setup and
45.3 ps pessimistic in hold. The 17 ps hold pessimism at u_vault0/scan_in[1] in the second
clean build belongs to the same fault.

Fix
---

flow/views.tcl writes each corner's model four times, with 10, 40, 80 and 160 ps of slew set on
the clock ports, and merges the copies. Clock-to-output tables gain the clock slew as a first
index, and the clock pin's own tree arcs become tables over it. Every setup and hold check
becomes a table over clock slew and data slew (5, 20, 40, 80, 160 and 320 ps). Each entry is the
model's value plus the worst slack without derates at no data slew, less the worst slack with
derates at that data slew. The early library moves each row by the earliest arrival at that
clock slew. A partition corner now takes about a minute to write, and a top corner about six.

Results
-------

The release build (rob_vault-final-4, tanager_rob-final-6) was timed against the same flat
sessions. Only the views were written again, from the same databases, at commit 04ea02d. Each
figure is the largest difference at one port or pin, model less flat, in ps.

.. list-table:: The top's Liberty at the top's ports, before and after
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - Vault inputs
     - +2.4 / +4.8
     - +5.1 / -1.7
     - +3.8 / +4.1
     - +0.5 / -2.6
     - +3.4 / +3.4
     - -1.7 / -2.5
   * - Vault outputs
     - +11.2 / -4.1
     - -8.5 / +5.4
     - +4.6 / -3.9
     - -3.3 / +4.4
     - +1.9 / -3.3
     - -1.1 / +3.7
   * - rsp_ready
     - -1.9 / +4.2
     - +4.9 / -2.9
     - +0.2 / +3.5
     - +1.4 / -2.9
     - +1.5 / +3.1
     - -0.7 / -2.9
   * - Response outputs
     - +10.2 / -3.0
     - -8.0 / +4.0
     - +5.0 / -2.9
     - -3.8 / +3.4
     - +2.0 / -2.7
     - -1.5 / +2.8
   * - Tag inputs
     - -2.1 / +4.3
     - +5.1 / -2.9
     - +0.3 / +3.8
     - +1.3 / -3.2
     - +1.5 / +3.1
     - -0.5 / -3.0
   * - Tag outputs
     - +10.2 / -3.0
     - -8.0 / +4.0
     - +4.9 / -2.9
     - -3.8 / +3.4
     - +2.0 / -2.7
     - -1.5 / +2.8
   * - AHB inputs
     - -3.7 / +1.7
     - +6.2 / -0.5
     - -1.4 / +1.4
     - +2.8 / -0.6
     - -0.3 / +1.1
     - +1.3 / -0.8
   * - AHB outputs
     - +9.4 / -1.0
     - -7.7 / +1.6
     - +4.9 / -0.9
     - -4.1 / +1.2
     - +2.8 / -0.9
     - -2.3 / +1.0

.. list-table:: The partition's Liberty at the partition's pins (all four copies), before and after
   :header-rows: 1

   * - Pins
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - vault_inputs (812)
     - +3.6 / +0.7
     - -1.2 / +0.7
     - +1.4 / +0.7
     - -0.5 / -0.2
   * - vault_outputs (40)
     - +3.9 / -1.2
     - -2.9 / +1.5
     - +1.6 / -0.9
     - -1.2 / +1.0
   * - out_bus inputs (4)
     - +39.2 / +0.7
     - -26.9 / +1.2
     - +15.6 / +0.7
     - -16.9 / +0.2
   * - out_bus outputs (780)
     - +7.1 / +3.3
     - -7.2 / -3.8
     - +6.4 / +4.5
     - -7.6 / -5.9
   * - tag_credit (16)
     - +43.2 / +0.8
     - -36.5 / +2.0
     - +20.4 / +0.8
     - -23.3 / +0.7
   * - config inputs (20)
     - +53.9 / +0.8
     - -45.3 / +0.9
     - +31.7 / +0.7
     - -27.8 / -0.3
   * - config outputs (12)
     - +5.8 / +2.0
     - -6.1 / -2.7
     - +6.9 / +5.1
     - -4.9 / -3.2
   * - reset (4)
     - +38.6 / +0.7
     - -33.4 / +0.4
     - +26.2 / +0.7
     - -22.5 / -0.3
   * - scan inputs (56)
     - +27.0 / +1.2
     - -19.9 / +0.7
     - +13.3 / +1.0
     - -11.1 / -0.4
   * - scan outputs (48)
     - +5.8 / +2.0
     - -5.0 / -1.5
     - +4.0 / +2.2
     - -2.9 / -1.2

Before the fix the top-level comparison failed output setup at SS (up to +11.2 ps against 10 ps),
and the partition comparison, run afterwards, failed 20 group checks. After it both pass at
every corner and group within 5.9 ps, against the tolerance of 8 ps that doc/integration.rst
derives. ``make liberty-compare-broken`` on the new SS views, whose tables now have a row for
each clock slew, still refused: the 48 tag outputs moved by -52.6 to -52.5 ps in setup and
+47.4 to +47.6 ps in hold, and the other 1,273 checks were as they were. The partition's TT corner was not compared here, and the release build's partition
comparison ran only on SS and FF.

Release 1.0.1 build
-------------------

``make handoff`` in the release 1.0.1 build (commit 66ded07, rob_vault-final-6 and
tanager_rob-final-11) wrote the top's views from its final database, one corner a session, and
ran ``make liberty-compare`` on them and on the partition's views, against flat timing of the
same build. Each figure is the largest difference at one port or pin, model less flat, in ps; the
first is the comparison on release 1.0's hand-off (the "before" of the tables above), the second
the 1.0.1 build's.

.. list-table:: The top's Liberty at the top's ports: release 1.0's hand-off / release 1.0.1's
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - Vault inputs
     - +2.4 / +8.5
     - +5.1 / -6.6
     - +3.8 / +7.1
     - +0.5 / -6.0
     - +3.4 / +5.3
     - -1.7 / -4.8
   * - Vault outputs
     - +11.2 / -8.6
     - -8.5 / +9.2
     - +4.6 / -7.1
     - -3.3 / +7.4
     - +1.9 / -5.3
     - -1.1 / +5.5
   * - rsp_ready
     - -1.9 / +8.5
     - +4.9 / -7.9
     - +0.2 / +7.4
     - +1.4 / -7.1
     - +1.5 / +5.9
     - -0.7 / -6.1
   * - Response outputs
     - +10.2 / -8.0
     - -8.0 / +8.3
     - +5.0 / -7.1
     - -3.8 / +7.0
     - +2.0 / -5.9
     - -1.5 / +5.6
   * - Tag inputs
     - -2.1 / +8.7
     - +5.1 / -7.9
     - +0.3 / +7.4
     - +1.3 / -7.4
     - +1.5 / +6.0
     - -0.5 / -6.1
   * - Tag outputs
     - +10.2 / -8.0
     - -8.0 / +8.3
     - +4.9 / -7.1
     - -3.8 / +7.0
     - +2.0 / -5.9
     - -1.5 / +5.6
   * - AHB inputs
     - -3.7 / +1.7
     - +6.2 / -0.3
     - -1.4 / +1.3
     - +2.8 / -0.6
     - -0.3 / +1.1
     - +1.3 / -0.7
   * - AHB outputs
     - +9.4 / -1.0
     - -7.7 / +1.6
     - +4.9 / -0.9
     - -4.1 / +1.2
     - +2.8 / -0.9
     - -2.3 / +1.0

.. list-table:: The partition's Liberty at the partition's pins (all four copies): release 1.0's hand-off / release 1.0.1's
   :header-rows: 1

   * - Pins
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - vault_inputs (812)
     - +3.6 / +0.8
     - -1.2 / +0.7
     - n/a / +0.8
     - n/a / +0.3
     - +1.4 / +0.7
     - -0.5 / -0.3
   * - vault_outputs (40)
     - +3.9 / -1.2
     - -2.9 / +1.5
     - n/a / -1.0
     - n/a / +1.2
     - +1.6 / -0.9
     - -1.2 / +1.0
   * - out_bus inputs (4)
     - +39.2 / +0.7
     - -26.9 / +1.3
     - n/a / +0.7
     - n/a / +0.8
     - +15.6 / +0.7
     - -16.9 / +0.3
   * - out_bus outputs (780)
     - +7.1 / +3.8
     - -7.2 / -3.2
     - n/a / +5.2
     - n/a / -3.8
     - +6.4 / +4.9
     - -7.6 / -5.2
   * - tag_credit (16)
     - +43.2 / +0.8
     - -36.5 / +1.8
     - n/a / +0.8
     - n/a / +1.0
     - +20.4 / +0.8
     - -23.3 / +0.6
   * - config inputs (20)
     - +53.9 / +0.8
     - -45.3 / +0.9
     - n/a / +0.7
     - n/a / +0.5
     - +31.7 / +0.7
     - -27.8 / +0.3
   * - config outputs (12)
     - +5.8 / +3.2
     - -6.1 / -2.2
     - n/a / +2.2
     - n/a / -2.7
     - +6.9 / +3.0
     - -4.9 / -2.8
   * - reset (4)
     - +38.6 / +0.8
     - -33.4 / +0.3
     - n/a / +0.7
     - n/a / +0.1
     - +26.2 / +0.7
     - -22.5 / -0.2
   * - scan inputs (56)
     - +27.0 / +1.2
     - -19.9 / +0.7
     - n/a / +1.1
     - n/a / -0.4
     - +13.3 / +1.0
     - -11.1 / -0.4
   * - scan outputs (48)
     - +5.8 / +2.0
     - -5.0 / -1.6
     - n/a / +2.3
     - n/a / -1.5
     - +4.0 / +2.3
     - -2.9 / -1.2

The partition's views pass at every corner and group, within 5.2 ps (out_bus outputs at TT and
FF). The top's views **miss at SS**, by up to 1.2 ps over the 8 ps tolerance, in seven groups:
setup at the vault, rsp_ready and tag inputs (+8.5 to +8.7 ps) and at the vault outputs
(-8.6 ps), and hold at the vault, response and tag outputs (+8.3 to +9.2 ps). TT (within 7.4 ps)
and FF (within 6.1 ps) pass. The differences are of one sign across every core_clk group: the
model's inputs gain setup and lose hold, its outputs lose setup and gain hold, as if the model's
core_clk reached the port registers about 8 ps later than flat timing's at SS, 7 ps at TT and
5.5 ps at FF. The fabric_clk (AHB) groups agree within 1.7 ps. On release 1.0's databases the same
flow's views had agreed within 5.4 ps. The top's layout is new in 1.0.1, and where the 8 ps comes
from, in the views' clock-slew tables, in the clock port's driver or in the comparison's reference
latency, has not been traced. The miss stands as an open item of
the project's own check (signoff/pending, liberty-compare).

``make liberty-compare-broken`` on these views still refused: the 48 tag outputs moved by -52.6
to -52.5 ps in setup and +47.4 to +47.5 ps in hold, and the other 1,273 checks were as they were
(its verdict lists the seven misses above as well).

The core_clk offset: cause and fix
----------------------------------

The four worst ports of the release 1.0.1 build's SS comparison were traced through both
sessions with ``report_checks -format full_clock_expanded``: the flat session as ``make
liberty-compare`` loads it, and the model session on the hand-off's SS libraries, both from that
build's files (commit 66ded07). Slack in ps:

.. list-table:: Release 1.0.1 build, SS, model less flat
   :header-rows: 1

   * - Port and check
     - Flat
     - Model
     - Difference
   * - vault3_cpl_data[17] setup (captured in u_vault3)
     - 364.06
     - 372.60
     - +8.5
   * - vault3_alloc_slot[3] hold (launched in u_vault3)
     - 201.06
     - 210.27
     - +9.2
   * - rsp_ready setup (captured in response_merge)
     - 25.93
     - 34.43
     - +8.5
   * - rsp_data[97] hold (launched in the top)
     - 144.49
     - 152.79
     - +8.3

Every difference sat in the delay of the SDC's BUFx4 driver at the core_clk port, the first step
of each clock path:

- Flat timing drives the routed port net. That net ran 65.5 um from the pin at the top edge down
  to the trunk's root buffer, with the register feed's first delay cell 2 um from the pin. The
  driver's step read 14.91 ps early and 17.18 ps late on paths through the delay cell beside the
  pin, at 59.0 and 62.1 ps of slew. On paths through the trunk's root it read 31.14 and 36.29 ps
  (79.9 and 84.5 ps of slew at the root), since the wire's 16 ps come in that step.
- The model session drives the view's core_clk pin, whose capacitance is one lumped load of
  12.86 fF, the port net's total. The driver's step read 23.17 ps early and 25.61 ps late, at
  55.2 ps of slew. The wire to the trunk's root is inside the view's arcs, which the view writer
  measures from an ideal edge at the pin.

The model therefore clocked every core_clk register 8.26 ps (early) and 8.43 ps (late) after flat
timing at SS. The wire's resistance hides its far end from the driver, which in flat timing sees
less than the 12.86 fF that the view's pin presents. The smaller offsets at TT (7 ps) and FF (5.5
ps) fit the same step, whose delays fall with the corner, but were not traced. The partition's
views agree at the partition's pins, where the trunk's last buffer stands right above each clock
pin. fabric_clk's port drives one buffer over about 46 um of wire. Its groups agreed within 1.7 ps,
and its net was left as it was; its capacitance was not read.

A Liberty pin carries one capacitance, so the error cannot be written into the view without
choosing the driver that a chip will use. The fix is in the layout (commit 99d7c59,
flow/tanager_rob/cts.tcl, PORT BUFFER): the core_clk port drives one BUFx16f right under its pin
and nothing else, and that buffer feeds the register feed and the trunk's root. The port's net is
then 1 um of wire and one buffer's input, which any driver sees whole.

Release 1.1 build
-----------------

``make handoff NUM_THREADS=8`` ran in the clone of the clean build at 3c0d98f (rob_vault-final-7
and tanager_rob-final-13, with the buffer under the core_clk pin), at commit e85b057, whose layout
inputs are those of 3c0d98f. It wrote the top's views one corner a session and compared both
levels' views with flat timing of the same build:

.. code-block:: text

   Liberty against flat timing: within 8 ps
   hand-off of 33 files in build/release/handoff

Largest difference at one port, model less flat, in ps, release 1.0.1's build / release 1.1's:

.. list-table:: The top's Liberty at the top's ports
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - Vault inputs
     - +8.5 / +2.2
     - -6.6 / +1.7
     - +7.1 / +1.7
     - -6.0 / +1.0
     - +5.3 / +1.4
     - -4.8 / +0.3
   * - Vault outputs
     - -8.6 / -1.5
     - +9.2 / +3.4
     - -7.1 / -1.0
     - +7.4 / +2.2
     - -5.3 / -0.9
     - +5.5 / +1.8
   * - rsp_ready
     - +8.5 / +1.6
     - -7.9 / +0.5
     - +7.4 / +0.8
     - -7.1 / +0.2
     - +5.9 / +0.8
     - -6.1 / +0.0
   * - Response outputs
     - -8.0 / +0.8
     - +8.3 / +1.4
     - -7.1 / +0.7
     - +7.0 / +0.8
     - -5.9 / +0.6
     - +5.6 / +0.6
   * - Tag inputs
     - +8.7 / +1.7
     - -7.9 / +0.7
     - +7.4 / +1.2
     - -7.4 / +0.4
     - +6.0 / +0.9
     - -6.1 / +0.1
   * - Tag outputs
     - -8.0 / +0.8
     - +8.3 / +1.4
     - -7.1 / +0.7
     - +7.0 / +0.7
     - -5.9 / +0.6
     - +5.6 / +0.5
   * - AHB inputs
     - +1.7 / +2.0
     - -0.3 / -0.7
     - +1.3 / +1.8
     - -0.6 / -1.1
     - +1.1 / +1.6
     - -0.7 / -1.2
   * - AHB outputs
     - -1.0 / -1.3
     - +1.6 / +1.9
     - -0.9 / -1.4
     - +1.2 / +1.6
     - -0.9 / -1.4
     - +1.0 / +1.4

The offset of about 8 ps in every core_clk group is gone: the top's views agree with flat timing
within 3.4 ps at every corner and group (vault output hold at SS). The partition's views agree
within 5.5 ps at every pin group and corner (out_bus output setup at TT, hold -4.6 ps at FF), as
in release 1.0.1's build. The liberty-compare row of sign-off's pending list is closed by this
build. ``make liberty-compare-broken`` was not run on these views.
