tanager-rob specification
=========================

tanager-rob is the response reorder quadrant of the memory-cube logic die. Vault controllers
read DRAM out of order, and tanager-rob puts their read data back into the order that each
source link asked for before it leaves on one 256-bit response port. It holds four placements
of one hardened vault partition, ``rob_vault``, under the top level ``tanager_rob``. The die
carries four quadrants. The process is ASAP7 and every path closes at the slow corner (SS,
0.63 V, 100 C) at 850 MHz.

The ports, registers and every case in which requests meet are specified in the interface
description (doc/interface.rst). This document is the plan: units, pipeline, clocking, resets,
floorplan, power and scan.

Data flow
---------

A vault controller takes a slot from its partition before it sends a read to its DRAM. The
partition stores the 64-bit header at that slot in its header table and, when the request's
link is in ordered mode, appends the slot to that link's order list. The read data comes back
as 128-bit completion flits, each with its slot and flit index. The partition writes each flit
into the payload store and sets its bit in the slot's flit mask. A slot is complete when the
mask equals 0x0F (64 bytes) or 0xFF (128 bytes).

The retire arbiter picks complete slots, as the head of an ordered link's order list or from
the set of complete unordered slots, and pushes them onto the retire queue. The readout takes
slots from the retire queue, reads the header with the first flit and then one flit per cycle,
and sends them to the top on the out stream. The slot is freed when its last flit has been
read, and a credit goes back to the controller.

The top buffers each partition's flits, pairs them into 256-bit beats and writes the beats into
the staging FIFO. A response reserves contiguous staging entries and a header FIFO entry when
its first beat is written, so beats of different partitions can be written interleaved while
each response leaves the port whole. The port reads the head response as its beats arrive.
When the last beat of a response is taken, its tag goes into the tag queue of its link, and
when the link layer takes the tag, a tag credit goes back to the partition that sent the
response.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Contents
   * - rob_vault
     - slot_allocator
     - Free slots, allocation, header table write, slot credits, vault_ready
   * -
     - completion_writer
     - Input register, flit checks, flit mask merge, payload write
   * -
     - order_lists
     - Four per-link FIFOs of ORDER_DEPTH slot numbers, each with its head and next entry in
       registers, and the set of complete unordered slots
   * -
     - retire_arbiter
     - Head-retire pick over four heads and the unordered set, tag credits, retire queue of
       64 slot numbers
   * -
     - readout
     - Header and payload read, out stream under out credits, slot release
   * -
     - payload_store
     - Eight sram_2p_128x64, four banks deep and two lanes wide
   * -
     - header_table
     - One sram_2p_64x64
   * - tanager_rob
     - response_merge
     - Per-partition lanes (flit pairing, a FIFO of eight beats, a header FIFO of four),
       write arbitration, reservation, header FIFO
   * -
     - staging_fifo
     - Four sram_2p_128x64 side by side, 64 beats of 256 bits in use
   * -
     - response_port
     - Output skid buffer, first and last flags, header, tag push
   * -
     - tag_return
     - Four per-link tag queues of 64 entries, tag credit return
   * -
     - ahb_registers
     - AHB-Lite slave and registers, fabric domain
   * -
     - config_sync, status_sync
     - Four-phase handshakes between the fabric and core domains
   * -
     - reset_control
     - Reset synchronizers and the core reset pipeline to the partitions

The wrappers are ``sram_2p_128x64`` and ``sram_2p_64x64`` (the kit's fakeregfile_128x64 and
fakeregfile_64x64, with our own simulation models, because the kit's models have the wrong
ports), ``clock_gate`` (ICGx1), ``sync_2ff`` and ``reset_sync``. The 40 macros are eight
payload and one header macro in each partition and four staging macros in the top.

Sizing parameters
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ORDER_DEPTH
     - 64
     - A list can hold every slot, so no per-link limit binds the controller. 32 to 64 is
       accepted; it is the main lever on partition size
   * - OUT_CREDITS
     - 16 flits
     - The top returns one credit pulse, worth two flits, for each beat that it takes. A
       beat taken at once is back in the count seven cycles after its first flit was read, so
       a stream holds six credits. The other ten let the lane fall five beats behind while the
       arbiter's holds serve other partitions. A streaming lane then takes consecutive grants
       until it has caught up (Top pipeline), so the ten are not spent by successive holds.
       With sixteen tag credits they keep a vault at full rate while the other vaults'
       responses take at most 36% of the port over any 500 cycles (the readout run in Tag
       credit loop)
   * - TAG_CREDITS
     - 16 per link and partition
     - A vault at full rate on one link of 64-byte reads takes a credit every four cycles, so
       each credit must be usable again 64 cycles after it was taken. The loop takes 16
       cycles uncontended, which leaves 48 for waits in the lane, in staging and behind other
       responses at the port (Tag credit loop). Sixteen keep a vault at full rate while the
       other vaults' responses take at most 36% of the port over any 500 cycles (the readout
       run in Tag credit loop)
   * - Tag queue depth
     - 64 per link
     - Four partitions times sixteen credits, so the queue never fills
   * - Header FIFO depth
     - 32
     - Headers pile up only while the link layer holds rsp_ready low. Staging holds 128
       beats, which is 32 responses of 128 bytes, so 32 headers let staging fill with the
       largest responses. With rsp_ready high the most held in any bench run was 11
       (tagstall)
   * - Stream length
     - 255 cycles
     - A lane that has been busy this long, with no gap of eight idle cycles, takes the
       streaming priority of the write arbitration. In the bench the longest busy run of a
       lightly loaded lane was 48 cycles (tagstall), and the longest in xfer_resets, where
       all four vaults are saturated and must share the port evenly, was 192

Size
~~~~

The requirements estimate 20,000 cells per partition and 13,000 in the top. At first synthesis
with ORDER_DEPTH at its bound of 64 the partition has 17,596 logic cells (24,348 with buffers,
flops, clock gates and ties). Halving ORDER_DEPTH to 32 would remove about half of the order
lists' 7,300 cells and take the partition further from the estimate, so ORDER_DEPTH stays at 64.

The top had 37,596 cells at first synthesis. The lanes that keep a vault at full rate beside
other traffic (eight beats each) brought it to 42,457 cells without buffers and ties, and the fix
of the tag credit loop added 857. The head of every flop FIFO is now an AND-OR over the decoded
read pointer. The priority chain that it replaced mapped to about 1,500 more cells, most of them
in the lanes and the tag queues. Fewer lane beats were tried as well. Seven beats, with the top
keeping back one credit pulse after reset, mapped to more cells than eight and lost readout
cycles in tagstall, so the lanes stay at eight beats.

For a while the header FIFO held 16 headers, so that the top stayed under a size ceiling of
39,000 cells (37,896 cells without buffers and ties), and staging then addressed only 64 of its
128 entries. A cell count is an estimate, and the planned top size is now 45,000 cells (a
ceiling of 67,500), so the header FIFO is back at 32 and staging fills all four macros. Sixteen
tag credits doubled the tag queues, which added about 3,200 cells to tag_return. The top
synthesizes to 44,746 cells without buffers and ties (47,454 with them, 18,158 of them flops).

.. list-table:: Top cells without buffers and ties, by unit
   :header-rows: 1

   * - Unit
     - Cells
   * - response_merge
     - 31,302
   * - tag_return
     - 8,376
   * - response_port
     - 1,727
   * - staging_fifo
     - 1,551
   * - status_sync
     - 1,296
   * - ahb_registers, config_sync, reset_control, top
     - 494
   * - Total
     - 44,746

Both partition parameters are fixed in the partition's RTL, because the hardened block is
instantiated without parameter overrides.

Partition pipeline
------------------

Cycle 0 is the cycle in which a completion flit is on the vault pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Unit
   * - 0 to 1
     - Input register at the bottom pins
     - completion_writer
   * - 1 to 2
     - Flit checks, mask merge, payload write, slot complete
     - completion_writer
   * - 2 to 3
     - Head-retire pick, retire queue push or bypass
     - retire_arbiter
   * - 3 to 5
     - Header and payload read, bank and lane select, out register at the top pins
     - readout

The payload store is addressed by slot and flit. The bank is slot bits 5 and 4, the word in
the bank is slot bits 3 to 0 with the flit index, and lane 0 holds flit bits 63 to 0 and lane
1 bits 127 to 64. A flit is written in the cycle after it arrives and a slot is read at the
earliest two cycles after its last flit was written, so the store never reads a word in the
cycle that writes it.

Head-retire loop
~~~~~~~~~~~~~~~~

Each link keeps its head slot and the entry behind it in registers, and the next entry is read
from the FIFO storage off the loop. In one cycle the loop selects the complete bit of each head
from the slot state, masks the links that hold no tag credit, arbitrates round robin among the
four heads and the unordered set, pops the winner and takes its tag credit. The unordered set
is a 64-bit mask of complete unordered slots whose link holds a tag credit, and its pick
rotates so that no slot waits forever. A link with several complete slots at its head retires
one per cycle. The retire queue holds 64 slot numbers, one for every slot, so it never stops
the loop, and the bench asserts that it never overflows. The queue is bypassed when it is
empty and the readout is idle.

Readout
~~~~~~~

The readout sends one flit per cycle while it holds an out credit. The header goes with the
first flit. The top returns one credit pulse, worth two flits, each time it takes a beat from
the partition's lane, so the partition never overruns it. The slot is freed in the cycle after its last flit is read, and
the partition raises vault_credit with the slot's link.

Top pipeline
------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Unit
   * - 5 to 6
     - Bus into the band, top input register
     - response_merge
   * - 6 to 8
     - Second flit, beat packing, reservation and staging write
     - response_merge
   * - 8 to 10
     - Staging read, cut through on the head response
     - staging_fifo
   * - 10 to 11
     - Output register, rsp_valid
     - response_port

The requirement allows 14 cycles from the completion that finishes an ordered head to the
first beat of its response. We plan 11. The end partitions may need one more register stage on
the bus, which leaves two cycles of margin. A staging entry is never read in the cycle that
writes it. The head response is read as its beats arrive, because waiting for all four beats
of a 128-byte response would take three cycles more.

Write arbitration takes one beat per cycle from the four partitions in round robin, and may
grant one lane on consecutive cycles. Two holds come first. The lane of the response under the
staging read pointer goes first when it holds that response's next beat, including the beat
after one granted in the same cycle unless that beat was the response's last. A beat that has
waited 15 cycles goes next, so no lane waits without bound, except that the port's lane keeps
its hold. The granted beat's last flag puts the lane FIFO's read mux on the grant loop. After
the holds, a streaming lane (Stream length) goes first in every cycle in which it was not
granted, which gives a vault at full rate its beat every other cycle while lightly loaded
vaults burst beside it. While two or more of its beats wait in the lane, it also goes first in
the cycle after its grant, so it catches up as soon as the holds let go. A response's first beat can be written only when a header FIFO entry
is free. 32 headers cover at most 128 beats, so staging never fills first. Two vaults at
full rate give one beat per cycle, which is exactly what the port carries, so neither the
write side nor the read side may lose a cycle to its own handshakes.

The source lane of each reserved response is kept in a FIFO of its own, pushed at reservation
and popped when staging reads the response's last beat. The header FIFO pops only when the
port takes that beat, up to three beats later, which left the hold on the wrong lane.

Tag credit loop
~~~~~~~~~~~~~~~

A retired slot's first flit is on the partition's out pins three cycles after the pick, and a
returned credit is counted two cycles after its pulse on the partition's tag_credit pins. At
one 64-byte response every four cycles, that leaves 59 cycles from the first flit to the credit
pulse. Uncontended it takes 11: three to the staging write, three to the first beat on the
port, two to the last beat, and one each to the tag push, the tag port and the credit pulse.
The credit flops in tag_return drive the partition pins directly.

Two kinds of wait lengthen the loop of a vault at full rate. Beside bursts of other vaults, its
beats wait at the write arbitration, which the streaming priority bounds. Beside 128-byte
responses of other vaults, its responses also wait at the port, because staging is read in
order and the beats of such a response arrive from their partition one every other cycle. In
the readout run, where 128-byte bursts load the port to 86%, those waits used up eight tag
credits. With more credits, the lane's out credits ran out next, after successive holds had
left the lane more than five beats behind. Sixteen tag credits and the streaming lane's
catch-up mend both. The table gives the readout cycles that vault 2 lost in the readout test,
run alone with 21,000 measured cycles after a 1,500-cycle warm-up (runs/readout.rst).

.. list-table:: Readout cycles lost by vault 2 beside 128-byte bursts
   :header-rows: 1

   * - Design
     - Seed 1
     - Seed 2
     - Seed 3
   * - Eight tag credits, no catch-up
     - 25
     - 17
     - 58
   * - Sixteen tag credits, no catch-up
     - 13
     - 9
     - 27
   * - Eight tag credits, catch-up
     - 33
     - 37
     - 15
   * - Sixteen tag credits, catch-up
     - 0
     - 0
     - 0

The rate bar of 108.8 Gb/s, rounded to 0.1 Gb/s, allows about 0.05% of the cycles to be lost
(10 in 21,000). The same beat load in 64-byte reads lost no cycle without the change (seeds 1, 15 and 21). The head
latency stays at 11 cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Contents
   * - core_clk
     - 1.176 ns (850 MHz)
     - 34 / 8 ps
     - Partitions, merge, staging, tag return, core halves of the handshakes
   * - fabric_clk
     - 2.5 ns (400 MHz)
     - 75 / 8 ps
     - AHB-Lite slave and registers, fabric halves of the handshakes

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core_clk 1.176 ns, fabric_clk 2.5 ns
   * - scan_shift
     - 1
     - 1
     - Both at 10 ns, under the same names

Capture is timed by the func constraints. Clock gates take scan_en on their test enable.

The clocks are asynchronous. Every crossing goes through config_sync, status_sync or a reset
status synchronizer, and has set_max_delay of at most one core period with hold cut.

The partitions allocate with a captured CONTROL value from the third core_clk edge after the
capture, because of the two stages in reset_control and the allocator's input register. A
STATUS read can return CONFIG_DONE 1 at the end of a data phase just over four fabric_clk
cycles after the capture. With the core_clk period at most twice the fabric_clk period, as the
interface description requires, that is more than two core_clk periods, so every core_clk edge
after such a read is the third after the capture or later.

The top's clock tree delivers core_clk to each partition's clock pin early by the partition's
own insertion delay, taken per corner from the partition run, so that the partitions' registers
and the top's registers share one mean arrival. The vault ports go straight from the die edge
into the partitions, where the top has no rows for hold buffers. The spread left over the four
positions goes into the partition's vault constraints, as a negative minimum input delay and a
larger maximum output delay, and the partition repairs its own hold.

Port budgets
------------

One constraint set serves the partition at all four positions. Each port group has a maximum
and a minimum delay outside the partition, counted from the mean clock arrival at the
partition's registers. The first budgets gave the top edge 60% of the period and the vault edge
the top's 470 ps. They were rebudgeted once, from flat timing of both routed levels with
extracted parasitics (Port budget record).

The rule shares each group's flat slack equally between the partition and the top. With the
partition timed alone under its old budget, its slack through the group is the partition's
share, and the flat slack less that share is the top's. The new maximum delay is the old one
plus the partition's setup slack at SS less half the flat setup slack at SS, so that the
partition, unchanged, would keep exactly half. The minimum delay moves the same way with hold
slack. One number serves both corners, so the shift is taken from whichever corner leaves the
larger of the two smaller shares, which is FF in every group. Each mode gets its own budgets by
the same rule. A second rebudget would need the same review as a change of architecture.

Resets
------

core_rst_n and fabric_rst_n are asserted asynchronously and released through a reset_sync in
their own domain. The synchronizer's output also follows its pin, so reset is asserted in the
cycle in which the pin falls. The partition's event outputs (vault_credit, out_valid and the
stat outputs) and vault_ready follow its own reset pin, so they fall a cycle before its
internal reset register. Every other flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The partition's core_rst_n comes from the top's reset pipeline, two flops
after the top's reset synchronizer, and is synchronous. In test_mode the synchronizers are
bypassed so that the reset pins control reset directly.

Core reset alone
  Clears the partitions, the merge, staging, the tag queues and the core halves of the
  handshakes. vault_ready falls and rises again only when the partition's cfg_valid input is
  high. cfg_valid is cleared by core reset and set by config_sync's core half when it takes a
  configuration. While the fabric half sees the core reset through its synchronizer, it
  withdraws its request and starts none. After the core reset ends it loads the current CONTROL
  value and sends it, so that the first capture after a core reset is always current. The core
  half also ignores a request until it has seen the request low once after its reset, so a
  request left over from before the reset is never captured. Completions that arrive while
  vault_ready is low are ignored. An AHB access to a core-domain register during core reset
  gets an ERROR response. CONTROL keeps its value.

Fabric reset alone
  Returns CONTROL and STATUS to their reset values and sends the new CONTROL to the core. The
  counters are kept in the core domain and keep counting through it. A slot keeps the mode that
  it was allocated with, so traffic continues.

Handshakes
  The handshakes are four-phase, with each side's control flops on its own reset. The data
  register has no reset and is loaded only while request and acknowledge are both low, so a
  reset of the sender cannot change the data under a capture. A reset of one side in any cycle
  of a transfer ends in idle or in one repeated capture of the same value.

Clock gates
  The clock_gate wrapper holds its enable on while its domain is in reset, so that every gated
  flop sees the synchronous reset.

AHB-Lite port in reset
  The slave's address-phase register has no reset and loads in every cycle in which
  ahb_hready is high. A transfer whose address phase falls while the slave's internal reset is
  still held, such as one in the first cycle after fabric_rst_n rises, is therefore kept, and
  its data phase gets wait states until the internal reset has ended. It then completes as
  usual, so no transfer is accepted by logic in reset and none is lost.

The minimum reset lengths, and what each must clear, are in the interface description
(Reset lengths).

Floorplan
---------

The partition outline is twice as wide as tall, sized from the synthesized cell area and the
2,481 um2 of its nine macros at 56% utilization. At 20,000 cells of about 0.125 um2 that is
about 133 by 67 um. The nine macros stand in one row flush with the core's top edge. Each
payload bank's two lanes face each other (MY and R0) across a shared pin channel, because the
macro pins are all on the left edge on M4, and the header table sits at the row's center. The
order lists, slot state and retire logic lie in the band below, near the center. The
completion input registers lie along the bottom edge under the banks and the allocation logic
under the header table. Vault pins are on M5 along the bottom edge, under the logic that takes
them, and the other pins are on M5 around the center of the top edge.

The top places partitions 0 to 3 left to right on the bottom edge, all R0, with channels of at
most 10 um. A strip of eight rows under the partitions holds only the vault ports' buffers,
because every switching port needs a buffer and the vault ports otherwise meet only partition
pins. The band above was planned at about 42 um, set by the 33.6 um staging macros. A trial
global route at 42.12 um overflowed by 1,595, all of it in the column of staging bank 0 and
mostly on M6 across the macros. At 45.36 um and 54.0 um, M2, M4 and M6 still overflowed around
the staging macros, so the band is 64.8 um (240 rows), which routes without overflow. The top's
die is 589.25 by 144.72 um (tanager_rob-final-1). The staging
macros stand at the band's center in two facing pairs, with response_port and the rsp_* pins
above them on the top edge. response_merge lies between the macros and the partition buses, and
each input FIFO sits above its partition's out pins. tag_return sits beside its pins, and
ahb_registers and the handshakes beside the AHB pins. core_clk enters at the top edge's center.
Each vault port of the top sits on the bottom edge directly under its partition pin.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Static IR drop limit per rail
   * - rob_vault
     - M1 and M2 followpins, M5 and M6 straps, M5 straps across the macros' M4 pins, supply
       pins on M6
     - 1.0%
   * - tanager_rob
     - Followpins and M5 and M6 in the band and the port strip, M7 straps over the whole core
       landing on the partitions' M6 supply pins, M8 and M9 mesh fed from bumps on M9
     - 2.0%

The two drops add, so the 3% of the specification is split between the levels. We assume power
bumps on M9 every 50 um for each rail, with the die's centre on a bump row and midway between a
VDD and a VSS column, so that neither rail is favoured. Each bump's 16 um pad lands on the M9
straps of its rail under it. Each macro counts 1.5 mW, an estimate.

The partition drops 0.61% on VDD and 0.83% on VSS with its M6 straps as ideal supplies
(rob_vault-final-1). At the top, the four partitions draw 62 mW each, two thirds of the top's
power, and sign-off's solver puts each partition's current on the centres of its M6 supply
pins, a line load down the middle of each partition. The top's first grid (M7 at 10.8 um, M8
and M9 1.6 um wide at 21.6 um) dropped 11.2% on VDD and 9.2% on VSS there (tanager_rob-final-1).

The grid is sized with the flow's own estimate (``make tanager_rob-ir``), which reads the same
as sign-off on that layout (11.21% and 9.17%):

.. list-table:: Drop at the partitions, own estimate on the placement of tanager_rob-final-1
   :header-rows: 1

   * - Run
     - Grid and bumps
     - VDD
     - VSS
   * - tanager_rob-ir-1
     - First grid, two bump rows
     - 11.21%
     - 9.17%
   * - tanager_rob-ir-2
     - M7 pairs at 2.7 um, M8 and M9 1.8 um wide at 5.6 um, two rows
     - 2.98%
     - 1.99%
   * - tanager_rob-ir-3
     - M7 pairs at 1.62 um, same mesh, two rows
     - 2.28%
     - 1.53%
   * - tanager_rob-ir-4
     - The same, three rows, VDD column at the die's centre
     - 2.01%
     - 1.12%
   * - tanager_rob-ir-5
     - The same, three rows, centre between a VDD and a VSS column
     - 1.89%
     - 1.89%

On the routed layout with this grid sign-off reads 1.90% on VDD and 1.89% on VSS
(tanager_rob-final-2), and the own estimate 1.89% on each. Horizontal current over a partition
has only M8, since M6 there is the partition's own, so the drop follows the distance from the
partitions' centres to the nearest bump column of each rail, and the margin is small. The M7 straps take about three quarters of M7, which leaves four tracks in 1.62 um; the
top routed only 1.6% of M7 before. M8 and M9 stay under the deck's 2.0 um width limit.

Scan and clock gating
---------------------

Full scan uses our own swap to SDFH and stitching by location, because the tool's scan_replace
fails on ASAP7. SDFH has only QN, so chains invert. Each chain holds under 500 flops of one
clock. The partition has 12 chains on its own ports (scan_in[11:0], scan_out[11:0]). The top
brings each partition's chains to top ports and adds 40 core_clk chains and one fabric_clk
chain. The top's core_clk flops (about 15,000) need 31 chains under 500, and 40 leave room for
growth. Only reset synchronizer flops stay out of the chains. Clock gates come from the
clock_gate wrapper on the enables of the order lists, slot state and FIFOs.

test_mode drives the clock gates' test enables and the reset bypass. Both modes hold it by case
analysis, and the flow's port buffering and repair leave a held net alone, so the top places
its port buffer at the floorplan, and the global-route stage frees it from case analysis (and
from timing) so that repair buffers the test enables of the clock gate copies that the tree
stage makes. Unbuffered, it reached 1.0 ns of slew (tanager_rob-final-1).

Protocol models
---------------

The ordering protocol was model-checked in Murphi before the ordering RTL, with two models at
the smallest size at which requests collide (``make model``, outside CI, rumur with its C
compiled at -O2). Both finish clean; eight deliberately broken copies are each caught.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - Messages: controller, partition, top and link layer, interleaved
     - 3 slots, 2 links, 1 tag credit per link, 1 out credit
     - 2,175,740
     - 90 s
   * - Pipeline: the partition cycle by cycle with its tables
     - 3 slots, 2 links, order depth 3, retire queue 3, 2 tag credits per link
     - 3,111,432
     - 129 s

They check that each slot has exactly one owner (free list, controller, partition or retire
queue), that a response carries its own slot's data, that ordered links keep allocation order,
that every tag returns once, and that while a read of a link other than a held one is
outstanding some step moves it on.

Two rules came out of them and are now part of this plan:

- A flit that arrives in the cycle in which its slot is allocated is marked in the input
  register and dropped at the merge. Without the mark it was written into the new read one
  cycle later.
- Unordered complete slots are kept as a set, and only members whose link holds a tag credit
  are picked. A first-in first-out completion queue, as first planned, let an unordered slot
  of a link with a stalled tag port block the unordered slots of every other link.

What else had to be decided:

- The retire queue is bypassed when it is empty and the readout is idle or sending its last
  flit, so back-to-back responses have no gap.
- An allocation writes slot state, header and order list at the edge that ends its cycle. A
  released slot can be shown from the next cycle, and an allocation that finds no free slot is
  dropped even if a slot is released in the same cycle.
- Returned tag and out credits count from the next cycle, and the pick reads only registered
  complete bits.
- The retire queue holds at most the total of the tag credits less one (31) entries, so its 64
  entries are never the limit.

The messages model treats a response as one message from one partition and takes no resets or
counters. The pipeline model sends the flits of a half in index order, has no duplicate or
out-of-range flits (the messages model covers those as an invariant in every state), models
data only as good or stray, leaves out SRAM read latency and reduces the top to credit returns.
A held tag port stops only its own link's reads that are already outstanding. A controller that
keeps allocating for that link will in the end hold every slot on it, which is the controller's
to avoid.

Verification
------------

The testbench (tb/tanager_rob_tb.sv) drives all four vault controllers, the link layer's
response and tag ports and the AHB-Lite master, and checks every response, tag and register
against the reference model (model/reference.sv). Its twelve runs are listed in design.json.
Sign-off's function checks in CI on commit 630dee3, with sixteen tag credits, the readout run
and the strengthened tagstall, gave these figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Bar
   * - Bench
     - 12 of 12 runs pass, 12.7 s of simulation
     - every run
   * - Vault and port throughput, head latency
     - 108.8 Gb/s, 217.6 Gb/s, 11 cycles
     - 108.8, 217.6, at most 14
   * - Line coverage
     - 100% (604 of 604)
     - 90%
   * - Branch coverage
     - 99.25% (266 of 268)
     - 90%
   * - Mutants, all logic
     - 28 of 30
     - 26
   * - Mutants, control logic
     - 17 of 20
     - 14

The two branches not reached are the saturation of the AHB reset wait (ahb_registers, a data
phase held with ahb_hready low through three cycles of fabric reset) and the asynchronous reset
arm of reset_sync as the coverage tool counts it.

Each surviving mutant was run against every output, cycle by cycle, beside the unchanged design
in all twelve runs:

- Three change no output. ``link_full`` stuck at 0 in the allocation (a taken slot is never in
  an order list, so a list holds at most 63 entries), ``high_half`` stuck at 0 in slot_state (the
  high mask bits of a 64-byte slot feed only flits that are dropped as out of size), and an
  order-list entry's clock gate held closed in reset (the entry is written before it is read).
- Two change only what the interface leaves open. The status request synchronizer reset to 01
  makes the first status transfer after a fabric reset one fabric cycle early, and an inverted
  snapshot condition lets the snapshot follow the live counters while a transfer is pending.
  The second is a real clock-crossing hazard, since the fabric would sample a changing bus, but
  zero-delay simulation cannot show it. No bench run catches either.

Seeds 1 to 40 of every seeded run were also run outside the configuration. At the RTL freeze
all passed except tagstall with seeds 24, 26 and 27, where the vault at full rate freed slots
at 108.73 to 108.75 Gb/s. There, all four partitions send at once, and the port's head
response, written one beat every other cycle beside the streaming vault, held the port. The
vault's tag loop then took 28 to 31 cycles against its budget of 27 (Tag credit loop), and its
readout stopped for 3 to 4 cycles.

A trace of seed 27 found the cause in the write arbitration. A lane granted in one cycle
offered its next beat as the first of a response, so the port hold let go after every grant,
and the port's head response got one beat every other cycle while its later beats already
waited in the lane. Staging waits reached 21 cycles. The port hold now covers the beat after a
grant until the response's last beat, and the 15-cycle hold leaves the port's lane alone. With
that change (the first after the freeze, 38,352 top cells without buffers and ties), a bench
build with readout monitors added passed tagstall with every seed from 1 to 500 and every
seeded run with seeds 1 to 40, and the configured runs keep their figures. Two smaller effects stay: when a partition's tag credits
run out, its unordered candidate search restarts a cycle late, and bursts in which all four
vaults send at once still lose 18 readout cycles over seeds 41 to 500, none below the rate bar.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1219213 for the first full layout of both levels. From then on an
RTL change needs a reason from a report, a review or a failing test, named in its commit. The
tagstall seeds above were the first such reason, and the write arbitration change above the
first such change. The readout run, where a vault at full rate lost up to 0.28% of its readout
cycles beside 128-byte bursts (Tag credit loop), was a later reason, and sixteen tag credits with
the streaming lane's catch-up the change it brought. Keep attributes on the registers that
reset_control and merge_lane copy on purpose change no logic. Synthesis had merged the copies,
which left one flop driving the reset of all four partitions.
