Integration notes
=================

tanager_rob is the response reorder quadrant of the memory-cube logic die, built in ASAP7 for
850 MHz at the slow corner (SS, 0.63 V, 100 C). It holds four placements of the hardened
partition ``rob_vault`` in a row along its bottom edge and four staging SRAM macros in the band
above them, and the die carries four copies of it. The ports and their protocol are given in the
interface description, and the reasons behind the plan in the specification. These notes give
what a chip integrator needs beyond the hand-off views: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and the SDC of each mode.

Every figure measured on a layout names the run that made it. The layouts of this hand-off,
release 1.1, are rob_vault-final-7 and tanager_rob-final-13. They were built by one ``make
signoff`` from a clean clone of commit 3c0d98f, and both give SIGNOFF PASS. The hand-off was
written at commit e85b057, whose changes since 3c0d98f touch no layout input.
``signoff run --release`` passes on both at e85b057.

Outline and pins
----------------

Both levels are rectangles with their origin at the lower left corner. The core of each is set
in from the die edge by a margin that holds no cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core origin (um)
     - Die area (um2)
     - Specification's cap (um2)
   * - tanager_rob
     - 589.248 x 144.720
     - 586.656 x 142.020
     - (1.296, 1.350)
     - 85,276
     - 85,300
   * - rob_vault
     - 143.424 x 72.900
     - 141.264 x 70.740
     - (1.080, 1.080)
     - 10,456
     - 10,460

The partition outline is frozen. Inside the quadrant, a strip of eight rows for the vault port
buffers runs along the bottom (y = 1.35 to 3.51 um). The partitions stand above it, all R0, at
x = 1.296, 149.040, 296.784 and 444.528 um (y = 4.59 to 77.49 um), with 4.32 um channels that
hold no rows. The band (y = 78.57 to 143.37 um) holds the top's logic and the four staging
macros at its centre (x = 266.8 to 322.4 um, y = 94.2 to 127.8 um).

Every signal pin of the quadrant is on M5, a 0.024 by 0.192 um shape at the die edge. The vault
pins sit straight under the pins of their partition, and the pins on the top edge keep at least
0.24 um between them. The x positions below are pin centres.

.. list-table:: tanager_rob pins
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - x (um)
   * - Bottom
     - M5
     - vault0_* (213 pins)
     - 3.28 to 142.76
   * - Bottom
     - M5
     - vault1_*
     - 151.02 to 290.51
   * - Bottom
     - M5
     - vault2_*
     - 298.76 to 438.25
   * - Bottom
     - M5
     - vault3_*
     - 446.51 to 586.00
   * - Top
     - M5
     - scan_out[88], scan_in[88]
     - 226.33, 226.57
   * - Top
     - M5
     - fabric_clk, fabric_rst_n
     - 229.60, 229.84
   * - Top
     - M5
     - ahb_* (93 pins)
     - 230.08 to 260.17
   * - Top
     - M5
     - rsp_data[127:0]
     - 260.41 to 293.05
   * - Top
     - M5
     - rsp_first, rsp_last, rsp_ready, rsp_valid
     - 293.68 to 294.40
   * - Top
     - M5
     - core_clk
     - 294.64
   * - Top
     - M5
     - core_rst_n, scan_en, test_mode
     - 294.88 to 295.36
   * - Top
     - M5
     - rsp_header[63:0]
     - 295.60 to 311.77
   * - Top
     - M5
     - rsp_data[255:128]
     - 312.01 to 344.65
   * - Top
     - M5
     - tag0_* to tag3_* (52 pins)
     - 344.89 to 357.85
   * - Top
     - M5
     - scan_in and scan_out[12N+11:12N], above partition N
     - 93.28 to 99.95, 241.21 to 247.69, 388.96 to 395.44, 536.70 to 543.23
   * - Top
     - M5
     - scan_in and scan_out[87:48]
     - spread from 8.65 to 580.86
   * - Whole area
     - M9
     - VDD, VSS
     - 105 vertical straps each (Power)

The bottom edge carries 852 pins and the top edge 653. Each vault port keeps its control pins
in a 40 um band around its partition's centre, and spreads vaultN_cpl_data over the
partition's width.

The partition is placed only inside the quadrant, but its outline sets the vault pin positions.

.. list-table:: rob_vault pins
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - x (um)
   * - Bottom
     - M5
     - vault_cpl_data
     - 1.98 to 141.47
   * - Bottom
     - M5
     - vault_alloc_*, vault_cpl_valid, vault_cpl_slot, vault_cpl_flit, vault_credit,
       vault_credit_link, vault_ready
     - 51.95 to 91.50
   * - Top
     - M5
     - core_clk
     - 71.34
   * - Top
     - M5
     - cfg_*, core_rst_n, out_*, scan_*, stat_*, tag_credit, test_mode
     - 43.50 to 99.90
   * - Whole width
     - M6
     - VDD (13), VSS (14)
     - horizontal straps 0.288 um wide, 5.4 um apart per rail, x = 1.08 to 142.34

Placement on the die
--------------------

The project fixes no arrangement of the four quadrants on the die. Each copy takes the vault
controllers' wires at its bottom edge and those of the link layer and the AHB-Lite master at its
top edge, and its power depends on where the bumps fall over it (Power). The quadrant was laid
out and signed off in R0. A mirrored copy keeps its timing views, but the bump positions of the
Power section are given in the R0 frame and must be mirrored with it.

A copy should be placed with its origin on a multiple of 0.432 um in x, the common multiple of
the site width and the M5 pitch, because the pin positions are on the quadrant's own M5 tracks.
The top places its partitions on the same grid for the same reason.

.. list-table:: Routing layers
   :header-rows: 1

   * - Level
     - Signals and clocks
     - Supply
     - LEF obstruction
   * - rob_vault
     - M2 to M6 (clock on M5 and M6)
     - M1 and M2 rails, M5 and M6 straps, pins on M6
     - M1 to M6, x = 1.08 to 142.34 um, full height
   * - tanager_rob
     - M2 to M7
     - Rails, M5 and M6 straps in the band and the strip, M7 straps over the whole core, M8
       and M9 mesh, pins on M9
     - M1 to M9, x = 1.296 to 588.396 um, full height

M8 and M9 carry power alone, and no signal was routed on them (tanager_rob-final-13). The
obstruction covers every metal layer over the whole block. No chip wire can cross a quadrant,
and every connection to it is made at the edge pins on M5 or the supply straps on M9.

The project sets no keep-out outside the outline, and a copy needs none for its own cells. The
chip must still leave the following clear:

- Routing room along the top and bottom edges to reach 653 and 852 pins on M5, most of the top
  ones between x = 226 and 358 um.
- 1.0 um between the quadrant's M9 straps and any wide M9 shape that runs beside them, the
  kit's spacing for shapes 1.0 um wide and more. The straps come within 1.396 um of the left
  edge, 0.852 um of the right edge and 1.341 um of the top and bottom edges. Copies that abut
  need that spacing checked across the outline.
- The bump sites of the Power section over each copy.

The quadrant's GDS holds the partitions' layout, merged in at its final stage. The 40 SRAM
macros (four fakeregfile_128x64 in the top, eight fakeregfile_128x64 and one fakeregfile_64x64
in each partition) have no layout in the kit and stay empty cells. The chip's stream-out, DRC
and LVS must supply them or treat them as black boxes, as the quadrant's sign-off did. The
netlist instantiates rob_vault four times (u_vault0 to u_vault3) without its contents, and the
SPEF holds the top's nets alone. A flat netlist or flat timing needs the partition's netlist and
SPEF as well, read once for each copy.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func
     - Period, scan_shift
     - Uncertainty, setup / hold
   * - core_clk
     - Top edge, M5, x = 294.64 um (the edge's centre)
     - 1.176 ns (850 MHz)
     - 10 ns
     - 34 / 8 ps
   * - fabric_clk
     - Top edge, M5, x = 229.60 um (left of the AHB pins)
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 / 8 ps

The clocks are asynchronous to each other, and no phase relation between them is needed. The
core_clk period must still be at most twice the fabric_clk period (the interface description),
so that an allocation sampled at any core_clk edge after a STATUS read that returned
CONFIG_DONE 1 takes its mode from the new CONTROL.

The core_clk pin drives one BUFx16f right under it and nothing else, so that the pin's
capacitance in the views is all that a driver sees (Timing views). From that buffer, a trunk of
BUFx16f cells in the band's lowest row takes core_clk to the four partition clock pins, and the
tree builder makes the top's register tree below a feed buffer beside the pin. Delay cells on the
feed and the trunk put the partitions' registers on the top registers' mean arrival (the run
record tanager_rob clock tree, Trunk).

The insertion delay is the mean of the registers' clock arrivals, measured with the SDC's BUFx4
driving the clock pin. Skew is the spread over all registers of the clock, and port skew the
largest distance of a register that starts or ends a port path from that mean.

.. list-table:: Clock figures of tanager_rob-final-13, extracted
   :header-rows: 1

   * - Corner
     - core_clk mean (ps)
     - core_clk range (ps)
     - core_clk skew (ps)
     - core_clk port skew (ps)
     - fabric_clk mean (ps)
     - fabric_clk skew (ps)
     - fabric_clk port skew (ps)
   * - SS
     - 409.5
     - 371.1 to 543.2
     - 172.1
     - 51.7
     - 109.0
     - 5.9
     - 3.1
   * - TT
     - 305.7
     - 276.5 to 425.3
     - 148.8
     - 48.0
     - 79.3
     - 5.0
     - 2.5
   * - FF
     - 246.8
     - 222.5 to 358.8
     - 136.3
     - 46.4
     - 63.3
     - 4.6
     - 2.4

The specification limits port skew to 5% of the period (58.8 ps on core_clk, 125 ps on
fabric_clk, 500 ps in scan_shift), and clock slew at the registers to 60 ps at TT
(49.4 ps on tanager_rob-final-13). The worst core_clk port register is an entry of
response_merge lane[3]'s beat store (entries[145]), 51.7 ps after the mean at SS. The range
reaches far above the mean because of late leaves that the tree builder made (the run
record Clean builds for sixteen tag credits, at 9074820 and 3c0d98f).

Inside the quadrant, each partition's registers sit one partition insertion delay behind its
clock pin. That delay is 190.5, 141.2 and 113.1 ps at SS, TT and FF (rob_vault-final-7, from
the pin, without a driver). The trunk was balanced at SS, and the partition registers sit -7.4,
+4.5 and +10.9 ps from the top's mean at SS, TT and FF (tanager_rob-cts-14, the tree stage's
estimate before routing, not measured on the routed layout).

Every port delay in the top's SDC counts from a reference register whose arrival is nearest the
mean of its clock. The budgets therefore assume that the chip's registers on the far side of a
port are clocked at the quadrant's mean arrival, with only the clock uncertainty above for skew
and jitter between them. For that, the chip's tree must deliver core_clk to the quadrant's pin
early by the insertion delay against the vault controllers' and the link layer's registers, and
fabric_clk early by its own against the AHB-Lite master's. Inside the quadrant the same balance
could be met at one corner only, because long trunk wires scale less with the corner than a
register tree does (the run record tanager_rob clock tree, Trunk). A chip tree meets the same
limit, and whatever remains at the other corners must come out of the port budgets.

The Liberty views of tanager_rob-final-13 give core_clk a min_clock_tree_path and a
max_clock_tree_path that the timing model writer does not set to the mean. They span the
registers' arrivals instead (357.9 and 545.1 ps for the rising edge at SS, at a clock slew of
10 ps). The mean in the table above is the figure to balance against.

Power
-----

The quadrant takes VDD and VSS only from bumps on its M9 straps. Its grid, from the top down:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Extent
   * - M9
     - Vertical
     - 1.8
     - 5.6, VDD 2.8 um right of VSS
     - Whole core, 105 straps per rail, y = 1.341 to 143.379 um. These are the supply pins
   * - M8
     - Horizontal
     - 1.8
     - 5.6
     - Whole core
   * - M7
     - Vertical
     - 0.544
     - 1.62
     - Whole core, landing on the partitions' M6 supply pins

Below M7, the band and the strip have M5 and M6 straps and M1 and M2 rails, and each partition
has its own grid up to M6 (the specification, Power).

The power was signed off with bumps on M9 every 50 um for each rail. The die's centre
(x = 294.624 um, y = 72.36 um) lies on a bump row and midway between a VDD and a VSS column, so
that neither rail is favoured. Each bump's 16 um pad lands on every M9 strap of its rail that
lies wholly under it, and sign-off takes it as five points along each such strap, at 0, 3.5 and
7.0 um either side of the pad's centre.

.. list-table:: Bump plan in the quadrant's R0 frame
   :header-rows: 1

   * - Rail
     - Columns, x (um)
     - Rows, y (um)
     - Bumps
   * - VDD
     - 57.12 and every 50 um to 557.12 (11 columns)
     - 22.36, 72.36, 122.36
     - 33
   * - VSS
     - 32.12 and every 50 um to 532.12 (11 columns)
     - 22.36, 72.36, 122.36
     - 33

Sign-off puts each partition's current on the centres of its M6 supply pins, a line load down
the middle of the partition, and only M8 carries it sideways there. The drop therefore follows
the distance from each partition's centre to the nearest bump column of each rail. That distance
is largest at the end partitions, which set the worst drop on each rail (u_vault0 on VDD,
u_vault3 on VSS). A chip whose bumps fall elsewhere over a copy must have that copy's drop
judged again.

The currents below are derived from the power of the bench's workload run (two vaults at full
rate, rsp_ready high) at TT, divided by the 0.70 V of that corner.

.. list-table:: Current at the workload, TT
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current per rail (mA)
     - Run
   * - One partition
     - 62.2
     - 88.9
     - rob_vault-final-7
   * - One quadrant
     - 292.8
     - 418
     - tanager_rob-final-13
   * - One bump, mean over 33 per rail
     -
     - 12.7
     - tanager_rob-final-13
   * - Four quadrants
     - 1,171
     - 1,673
     - tanager_rob-final-13

The specification allows 3% of static drop per rail and splits it between the levels, 1.0% to
the partition from its M6 pins and 2.0% to the quadrant from the bump points to the partition
pins. The two add, and both are measured with the bump points as ideal supplies. The 3% is
therefore used up inside the quadrant, and any drop in the chip's bumps, package and supply
network comes on top of it.

.. list-table:: Static drop at TT (0.70 V)
   :header-rows: 1

   * - Share
     - Limit
     - VDD
     - VSS
     - Run
   * - rob_vault, from its M6 pins
     - 1.0%
     - 0.80% (5.6 mV)
     - 0.63% (4.4 mV)
     - rob_vault-final-7
   * - tanager_rob, from the bump points
     - 2.0%
     - 1.90% (13.3 mV)
     - 1.90% (13.3 mV)
     - tanager_rob-final-13
   * - Sum of the worst points
     - 3.0%
     - 2.70%
     - 2.53%
     -
   * - Left of the 3%
     - 0
     - 0.30% (2.1 mV)
     - 0.47% (3.3 mV)
     -

Sign-off reads 1.9009% on VDD and 1.8976% on VSS on tanager_rob-final-13, so the top's share is
all but used. The flow's own estimate (``make tanager_rob-ir``) was not run on this layout.

Resets
------

core_rst_n and fabric_rst_n are asserted asynchronously and released through a reset
synchronizer in their own domain. Neither needs a particular order against the other or against
its clock, and either may start in any cycle, also in the middle of a transfer between the
clocks (the interface description, Resets).

.. list-table:: Minimum low time (the interface description, Reset lengths)
   :header-rows: 1

   * - Reset
     - Minimum low time
     - At the nominal clocks
   * - core_rst_n
     - 16 core_clk cycles, and at least 5 fabric_clk cycles
     - 18.8 ns
   * - fabric_rst_n
     - 5 fabric_clk cycles
     - 12.5 ns
   * - Both together
     - The longer of the two, from a common start
     - 18.8 ns

What the chip must provide:

- Both clocks must run while a reset is low. The lengths count clock edges, the reset pipeline
  to the partitions has no reset of its own, and every flop but the synchronizers resets
  synchronously.
- core_rst_n must also reset the vault controllers and the link layer's response and tag state,
  and fabric_rst_n the AHB-Lite master. The quadrant's slot credits and tag queues restart from
  their reset values and do not match a controller or link layer that keeps its state.
- The vault controllers must wait for vaultN_ready after a core reset rather than count cycles.
  It rises only once the core has taken CONTROL, which the fabric domain sends after both resets
  have ended. From the third core_clk edge after core_rst_n falls, vaultN_ready, rsp_valid and
  tagL_valid are low.
- After a fabric reset, CONTROL is 0 and every link is unordered. Software that wants ordered
  links writes CONTROL and waits for STATUS.CONFIG_DONE before the controllers allocate, since a
  slot keeps the mode that it was allocated with. This is safe only under the clock ratio of the
  Clocks section.

The SDC bounds each reset pin to the registers by one core period (1,176 ps, without clock
latency) and cuts its hold, in both modes. In test_mode the synchronizers are bypassed and the
reset pins act on the flops directly. The tester therefore holds both resets steady through
shift. In a chip simulation the resets must start high and fall after time 0, so that the
synchronizers' asynchronous clear sees an edge.

Scan
----

Full scan uses SDFH flops, stitched by location after placement, with each chain on one clock
and under 500 flops. Because SDFH has only QN, the data inverts at every flop of a chain. The
RTL ties scan_out low, and the chains exist only in the netlist. Only the reset synchronizer
flops stay out of the chains.

.. list-table:: Scan ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - In func
     - In scan_shift
   * - test_mode
     - in
     - 1
     - 0
     - 1, bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - 0
     - 1, selects every scan input and opens every clock gate
   * - scan_in
     - in
     - 89
     - Timed, not used
     - Chain inputs
   * - scan_out
     - out
     - 89
     - Timed, not used
     - Chain outputs

.. list-table:: Chains
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Flops per chain
     - Run
   * - 12N+11 to 12N
     - 12 in partition N
     - core_clk
     - 321 to 322
     - rob_vault-final-7
   * - 87 to 48
     - 40 in the top
     - core_clk
     - 450
     - tanager_rob-final-13
   * - 88
     - 1 in the top
     - fabric_clk
     - 154
     - tanager_rob-final-13

Shift runs in the scan_shift mode, with test_mode and scan_en at 1 and both clocks at 10 ns on
their own pins. Capture is timed by the func constraints. On tanager_rob-final-13, shift has
+649.0 ps of setup slack at SS and +5.458 ps of hold slack at FF, and the scan shift simulation
passed on all 89 chains of the final netlist with no failure.

Port budgets
------------

The top's SDC gives each port group a maximum and a minimum delay outside the quadrant, counted
from the reference register of its clock (Clocks). The driver and load are those that the SDC
models at the port.

.. list-table:: func mode
   :header-rows: 1

   * - Ports
     - Clock
     - Max / min delay (ps)
     - Driver or load
   * - vaultN_alloc_valid, vaultN_alloc_header, vaultN_cpl_* (in)
     - core_clk
     - 470 / 0
     - BUFx2
   * - vaultN_ready, vaultN_alloc_slot, vaultN_credit, vaultN_credit_link (out)
     - core_clk
     - 470 / 0
     - 4 fF
   * - rsp_ready, tagL_ready (in)
     - core_clk
     - 588 / 0
     - BUFx4
   * - rsp_valid, rsp_first, rsp_last, rsp_header, rsp_data, tagL_valid, tagL_id (out)
     - core_clk
     - 588 / 0
     - 10 fF
   * - scan_in[87:0], scan_out[87:0]
     - core_clk
     - 588 / 0
     - BUFx2, 4 fF
   * - ahb_* (in)
     - fabric_clk
     - 1,250 / 0
     - BUFx2
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp (out)
     - fabric_clk
     - 1,250 / 0
     - 5 fF
   * - scan_in[88], scan_out[88]
     - fabric_clk
     - 1,250 / 0
     - BUFx2, 4 fF
   * - core_rst_n, fabric_rst_n
     - none
     - 1,176 to the registers, hold cut
     - BUFx2
   * - test_mode, scan_en
     - held at 0
     -
     - BUFx2
   * - core_clk, fabric_clk
     -
     -
     - BUFx4

.. list-table:: scan_shift mode
   :header-rows: 1

   * - Ports
     - Clock
     - Max / min delay (ps)
   * - vault*, rsp_*, tag*, scan_in[87:0], scan_out[87:0]
     - core_clk at 10 ns
     - 4,000 / 0
   * - ahb_*, scan_in[88], scan_out[88]
     - fabric_clk at 10 ns
     - 4,000 / 0
   * - core_rst_n, fabric_rst_n
     - none
     - 1,176 to the registers, hold cut
   * - test_mode, scan_en
     - held at 1
     -

Both modes derate cells and nets by 5% early and late, and the staging macros' cells by 10%.

The budgets are what the quadrant was signed off against. A chip that uses less outside time than
a budget allows needs nothing more. A chip that needs more must have the quadrant timed again
with the new numbers. The slack below shows how much room each group has inside the quadrant.

.. list-table:: Worst flat slack through the ports in func mode, release 1.1 (ps)
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, FF
   * - Vault inputs
     - +25.4
     - +37.0
   * - Vault outputs
     - +329.7
     - +92.0
   * - rsp_ready
     - +24.6
     - +39.7
   * - tagL_ready
     - +11.3
     - +38.0
   * - Response outputs
     - +250.0
     - +44.2
   * - Tag outputs
     - +255.9
     - +76.4
   * - AHB inputs
     - +610.8
     - +28.5
   * - AHB outputs
     - +731.8
     - +79.6

The figures come from the flat sessions of ``make liberty-compare`` in release 1.1's hand-off
(rob_vault-final-7 and tanager_rob-final-13), which time each port into the registers of the top
and of the partitions. tagL_ready leaves the least setup room (+11.3 ps), and rsp_ready and the
vault inputs about 25 ps, so a chip should not plan on more outside time there.

An integrator may change the following without new timing of the quadrant:

- The drivers and loads at the ports, as long as the chip's own timing with the quadrant's
  Liberty meets the budgets. The views that the current flow writes carry the kit's
  max_transition on every input and, on every output, its driver's max_capacitance less the
  block's own wire load.
- Slower clocks, as long as the core_clk period stays at most twice the fabric_clk period
  (Clocks), which allows a core_clk period of up to 5 ns at the nominal fabric_clk. Every setup
  check and crossing bound was met at the nominal periods. The reset lengths then count the
  slower cycles, and the register read latency of the interface description grows with them.

test_mode and scan_en must be 0 in functional operation. The uncertainties (34 and 8 ps on
core_clk, 75 and 8 ps on fabric_clk) are the only allowance for jitter and for skew to the
chip's registers. A chip with more must take it from the budgets.

The partition has budgets of its own for the paths between it and the top, rebudgeted once from
flat timing (the specification, Port budgets). They do not change the top's budgets above.

Timing views
------------

Each level's Liberty view of a corner is written by OpenSTA's timing model writer from the routed
database and its SPEF, in a session with that corner alone, under the func SDC without its
driving cells, which the writer would count into every arc. The arcs carry the clock's insertion
delay, so a chip must time the views with propagated clocks. With an ideal clock, OpenSTA takes
the model's clock tree path out of its arcs again. Inputs carry the kit's 320 ps max_transition
and outputs their driver's max_capacitance less the block's own wire load.

The writer measures every arc with an ideal edge at the clock pin and every check with an ideal
edge at its data pin, and a parent's clock tree and wires deliver neither. flow/views.tcl
therefore writes each corner's model at four clock slews and merges them:

- Clock-to-output arcs are tables over clock slew (10, 40, 80 and 160 ps) and output load, and the
  clock pin's own tree arcs are tables over clock slew.
- Setup and hold checks are tables over clock slew and data slew (5, 20, 40, 80, 160 and 320 ps).
  The writer sets the SDC's derates aside, and a chip's timer derates a model's delay arcs but not
  its checks. Each entry is therefore the writer's value plus the input's worst slack without
  derates at no data slew, less its worst slack with derates at the entry's data slew, for each
  data edge and clock edge.
- The .latency file gives the mean insertion delay of the registers at each clock slew.

Each corner has two libraries:

- ``LEVEL_CORNER.lib``, the late library, as above.
- ``LEVEL_CORNER_min.lib``, the early library, for ``read_liberty -min``. The writer gives each
  output one clock-to-output arc, from its latest path. The early library holds the same arcs
  moved, row by row, to the output's earliest arrival at that clock slew.

A chip reads both: ``read_liberty -max LEVEL_CORNER.lib`` and ``read_liberty -min
LEVEL_CORNER_min.lib``, or ``-corner`` with each. A timer that reads the late library alone times
output hold from the late arc. In the SS views of tanager_rob-final-13 that is optimistic by up
to 31 ps (rsp_valid), and by 78 ps at ahb_hresp and 197 ps at ahb_hreadyout, whose earliest
paths are much shorter than their latest. The top's flow reads the partition's views the same way.

``make liberty-compare`` checks the views against flat timing of the same build, at SS, TT and
FF:

- The top's two libraries, instanced alone in a wrapper under the func SDC, against flat timing at
  each of the top's ports.
- The top's netlist and SPEF on the partition's two libraries against flat timing at each pin of
  the four partition copies, by the partition's port groups.

Port delays in the model sessions are moved by the flat session's reference register latency, so
both sessions time from the same reference. Each port's or pin's worst setup and hold slack must
agree within the tolerance. ``make liberty-compare-broken`` moves the tag outputs' arcs 50 ps
late in both top libraries and must see the check fail on those ports alone.

The tolerance is 8 ps. A chip's timer adds the clock uncertainty, and nothing else, to a path
that runs through the views, so a view's error can be covered only by it. Hold's uncertainty is
8 ps, against 34 ps for setup. A view that is optimistic in hold by more than 8 ps could let a
chip pass a path that flat timing fails, with no margin left to catch it. We hold setup to the
same figure, under a quarter of its uncertainty, which leaves the rest for the chip clock's
jitter. One tolerance serves both directions, because a pessimistic view costs the chip repair
effort and wrongly placed hold buffers.

Release 1.1's hand-off, compared with flat timing of its own build (largest difference at one
port or pin, model less flat, in ps):

.. list-table::
   :header-rows: 1

   * - Views, port groups
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - Verdict
   * - Partition, every pin group of the four copies
     - +4.1 / -3.4
     - +5.5 / -4.4
     - +5.4 / -4.6
     - pass
   * - Top, AHB inputs and outputs (fabric_clk)
     - +2.0 / +1.9
     - +1.8 / +1.6
     - +1.6 / +1.4
     - pass
   * - Top, vault, rsp and tag inputs (core_clk)
     - +2.2 / +1.7
     - +1.7 / +1.0
     - +1.4 / +0.3
     - pass
   * - Top, vault, response and tag outputs (core_clk)
     - -1.5 / +3.4
     - -1.0 / +2.2
     - -0.9 / +1.8
     - pass

Both comparisons pass at every corner. The top's views agree with flat timing within 3.4 ps
(vault output hold at SS), and the partition's within 5.5 ps (out_bus output setup at TT). The
core_clk groups used to carry an offset of about 8 ps at SS. It was the step of the SDC's BUFx4
driver into the view's clock pin, which lumps the whole port net into one capacitance, while
flat timing drives the routed net, whose far end its resistance hides from the driver. The
buffer under the core_clk pin (Clocks) leaves the port net one buffer's input and about 1 um of
wire, and in this build it removed the offset (runs/liberty_views.rst, The core_clk offset:
cause and fix, and Release 1.1 build).

36 AHB inputs have no arcs (ahb_hburst, ahb_hprot, ahb_htrans[0] and ahb_hwdata[31:4]), since
the design does not read them, and flat timing leaves them unconstrained as well. VDD and VSS
appear in the views as plain input pins.

The SDC of each mode in the hand-off stands alone. The project's SDC finds its reference
registers through a helper of the sign-off tool, and the hand-off copy names the register that
the helper found on the routed tree and propagates the clocks, as the helper does once the tree
is built. The copies of this hand-off were not timed against the originals.

Hand-off files
--------------

.. list-table:: Hand-off files, ``make handoff`` at commit e85b057 in the release build's clone, on rob_vault-final-7 and tanager_rob-final-13 (33 files, about 31 minutes on 8 threads)
   :header-rows: 1

   * - Folder
     - Files
     - Bytes
   * - rob_vault
     - rob_vault.gds
     - 46,324,804
   * - rob_vault
     - rob_vault.lef
     - 73,274
   * - rob_vault
     - rob_vault_SS.lib, _TT.lib, _FF.lib (late)
     - 823,260; 819,332; 819,443
   * - rob_vault
     - rob_vault_SS_min.lib, _TT_min.lib, _FF_min.lib (early)
     - 823,264; 819,336; 819,447
   * - rob_vault
     - rob_vault.v
     - 4,783,827
   * - rob_vault
     - rob_vault.spef
     - 47,283,962
   * - rob_vault
     - rob_vault.func.sdc, .scan_shift.sdc
     - 2,460; 2,473
   * - tanager_rob
     - tanager_rob.gds
     - 217,801,436
   * - tanager_rob
     - tanager_rob.lef
     - 255,902
   * - tanager_rob
     - tanager_rob_SS.lib, _TT.lib, _FF.lib (late)
     - 2,666,101; 2,669,646; 2,670,344
   * - tanager_rob
     - tanager_rob_SS_min.lib, _TT_min.lib, _FF_min.lib (early)
     - 2,666,042; 2,669,650; 2,670,348
   * - tanager_rob
     - tanager_rob.v
     - 13,089,377
   * - tanager_rob
     - tanager_rob.spef
     - 145,734,161
   * - tanager_rob
     - tanager_rob.func.sdc, .scan_shift.sdc
     - 5,623; 4,923
   * - timing
     - budget.rst (the port budget record)
     - 12,878
   * - timing
     - summary.txt (flat timing)
     - 2,555
   * - timing
     - flat_SS_func_paths.rpt, flat_SS_scan_shift_paths.rpt
     - 59,096; 59,718
   * - timing
     - flat_FF_func_paths.rpt, flat_FF_scan_shift_paths.rpt
     - 59,308; 60,212
   * - timing
     - liberty_against_flat.txt (the top's views)
     - 2,735
   * - timing
     - partition_liberty_against_flat.txt (the partition's views)
     - 3,377
   * - top
     - commit.txt, manifest.sha256
     - 41; 3,146

manifest.sha256 lists the other 33 files with their SHA-256 sums, and commit.txt holds the commit
that wrote the hand-off.

The netlists are written without taps, fill and decap, as the checks read them. The top's GDS
holds the partitions' layout, the SPEF of each level holds its own nets, and the top's netlist
instantiates rob_vault four times.

Estimates
---------

These figures rest on views or models that are known to be approximate:

- Timing at SS and FF through the 40 SRAM macros. The kit's fakeregfile macros have a typical
  Liberty only, which serves every corner with twice the usual derate (10% early and late). This
  covers the staging write and read paths, the partitions' payload and header paths, and the
  minimum period check on the staging clock pins. The partition's SS and FF views carry the same
  assumption.
- Every figure at SS, TT and FF that depends on wires. The kit has one set of extraction rules,
  so each level writes one SPEF that serves all three corners, and the wire capacitance is the
  same at each (110.3 pF in the top, tanager_rob-final-13). This covers setup and hold, the clock
  insertion delays, skew and port skew, the flat timing, and the Liberty views of both levels,
  which were written from that SPEF.
- Power (62.2 mW a partition on rob_vault-final-7, 292.8 mW a quadrant on tanager_rob-final-13).
  The macros' power is what their typical Liberty states and an estimate of 1.5 mW for each, and
  the activity comes from a simulation without cell delays, so glitch power is left out.
- Static drop (0.80% and 0.63% in the partition, 1.9009% and 1.8976% in the top, on VDD and VSS,
  the same runs). It rests on the power above and on the bump plan of the Power section. The
  flow's own estimate also gives M8 and M9 the sheet resistance of M7, which the kit leaves out.
- Cell counts from synthesis, which the specification treats as estimates.

Checks not run
--------------

Both levels gave SIGNOFF PASS on the layouts of this hand-off (rob_vault-final-7 and
tanager_rob-final-13) in the release build's ``make signoff``. ``signoff run --release`` passes
on both at e85b057. Sign-off's pending list is
empty for release 1.1. The following was not checked or was checked only in part.

.. list-table::
   :header-rows: 1

   * - Check
     - Status
   * - Antenna
     - Not applicable at both levels, because the kit has no antenna rules
   * - Frozen, rebuilt and faults checks of sign-off
     - Not applicable, because neither configuration names anything for them. The partition's
       levels check is not applicable, since it holds no hardened block
   * - DRC
     - Sampled on 177 of the top's 885 windows and 36 of the partition's 120. Markers in rules
       that stock blocks break too are not judged (789,514 in 17 rules at the top on
       tanager_rob-final-13, 13,695 in 12 rules on rob_vault-final-7). The SRAM macros are
       black boxes. Nothing across the outline is checked
   * - LVS
     - The kit has no LVS deck. Metal and vias were traced to the cells' pins, and no device
       was extracted. The top traces the partition to its pins only, and the SRAM macros are
       black boxes
   * - Liberty against flat timing
     - Within 8 ps at every port and partition pin group at SS, TT and FF (Timing views). Each
       view is exact only at the slews of its table indexes, between which a timer
       interpolates. ``make liberty-compare-broken`` was not run on these views
   * - Flat timing
     - Run at SS and FF only, with one SPEF per level for both corners
   * - Power integrity
     - Static drop only. No dynamic drop was analysed
   * - Scan
     - Shift is simulated and timed. Capture is timed by the func constraints only, and no
       test patterns or fault coverage exist
   * - Chip level
     - The bump plan, the clock balance against the chip's registers and the reset connections
       of the sections above are assumptions of the quadrant's sign-off, not checked by it

These points stay open:

- Hold at FF keeps +5.458 ps at the top and +7.2 ps in the partition, little more than the 5 ps
  that routes of one global route have moved it by (the run record tanager_rob closure, Hold).
  Both worst paths are shift hops into a scan input, at the top from response_merge lane[0]'s
  beat store entries[943] to entries[1717]. The top's route left +3.9 ps, and its ECO's flavour
  swaps left three lane[0] scan inputs between 5.5 and 7.8 ps, under its 8 ps target (the run
  record Clean builds for sixteen tag credits, at 9074820 and 3c0d98f).
- Setup at SS is met by 8.9 ps at the top and in flat timing, on the path from reset_control's
  partition[0] reset stage to the enable of a clock gate clone in response_merge lane[2]. The
  top's detailed route had missed setup by 34.7 ps at SS, from the core_clk tree's 172.1 ps
  skew, and the ECO mended it with flavour swaps alone (the same record).
- core_clk port skew is 51.7 ps at SS against the 58.8 ps limit (Clocks).
- The drop margin is all but used, 1.9009% against 2.0%, and is set by the bump columns'
  distance from the partitions' centres.
