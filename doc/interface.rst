Interface of tanager-rob
========================

tanager_rob has four vault ports on its bottom edge, one response port, four tag return ports
and an AHB-Lite register port on its top edge. Every core-domain port is synchronous to the
rising edge of ``core_clk``. The AHB-Lite port is synchronous to ``fabric_clk``. The two clocks
are asynchronous to each other. The core_clk period must be at most twice the fabric_clk
period, so that an allocation sampled at any core_clk edge after a STATUS read has returned
CONFIG_DONE 1 takes its mode from the new CONTROL. A signal named in this document is active
high unless its name ends in ``_n``.

N is a vault number and L a source link number, both 0 to 3.

Top-level ports
---------------

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk
     - in
     - 1
     - Core clock, 850 MHz (1.176 ns)
   * - fabric_clk
     - in
     - 1
     - AHB-Lite clock, 400 MHz (2.5 ns), asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - Reset of the quadrant's core domain. Asserted asynchronously, released through a
       synchronizer. Minimum low time in `Reset lengths`_
   * - fabric_rst_n
     - in
     - 1
     - Reset of the fabric domain, same rules
   * - test_mode
     - in
     - 1
     - 0 in functional operation. 1 bypasses the reset synchronizers for scan
   * - scan_en
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 89
     - Scan chain inputs. Bits 12N+11 to 12N are partition N's chains, bits 87 to 48 the
       top's core_clk chains and bit 88 its fabric_clk chain
   * - scan_out
     - out
     - 89
     - Scan chain outputs, numbered as scan_in

Vault port N (bottom edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - vaultN_ready
     - out
     - 1
     - The partition accepts allocations and completions
   * - vaultN_alloc_valid
     - in
     - 1
     - Allocation request. Takes the slot shown on vaultN_alloc_slot in the same cycle
   * - vaultN_alloc_header
     - in
     - 64
     - Request header, valid with vaultN_alloc_valid
   * - vaultN_alloc_slot
     - out
     - 6
     - Slot that the next allocation takes
   * - vaultN_cpl_valid
     - in
     - 1
     - One completion flit. There is no back-pressure
   * - vaultN_cpl_slot
     - in
     - 6
     - Slot of the flit
   * - vaultN_cpl_flit
     - in
     - 3
     - Flit index within the read, 0 to 3 for 64 bytes, 0 to 7 for 128 bytes
   * - vaultN_cpl_data
     - in
     - 128
     - Flit data
   * - vaultN_credit
     - out
     - 1
     - One slot was freed, and the controller regains one slot credit. It can spend the credit
       from the next cycle on. An allocation in the pulse cycle that finds no other free slot
       is dropped and counted in ERRORS
   * - vaultN_credit_link
     - out
     - 2
     - Source link of the freed slot, valid with vaultN_credit

Response port (top edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - rsp_valid
     - out
     - 1
     - A beat is offered
   * - rsp_ready
     - in
     - 1
     - The link layer takes the beat when rsp_valid and rsp_ready are both high
   * - rsp_first
     - out
     - 1
     - First beat of a response
   * - rsp_last
     - out
     - 1
     - Last beat of a response
   * - rsp_header
     - out
     - 64
     - Header of the response, the same on every beat
   * - rsp_data
     - out
     - 256
     - Beat k carries flit 2k in bits 127 to 0 and flit 2k+1 in bits 255 to 128

Tag return port L (top edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - tagL_valid
     - out
     - 1
     - A freed tag of link L is offered
   * - tagL_ready
     - in
     - 1
     - The link layer takes the tag when tagL_valid and tagL_ready are both high
   * - tagL_id
     - out
     - 11
     - The tag, bits 10 to 0 of the response's header

AHB-Lite port (top edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ahb_hsel
     - in
     - 1
     - Slave select
   * - ahb_haddr
     - in
     - 12
     - Byte address
   * - ahb_htrans
     - in
     - 2
     - IDLE (0), BUSY (1), NONSEQ (2) or SEQ (3)
   * - ahb_hwrite
     - in
     - 1
     - Write when high
   * - ahb_hsize
     - in
     - 3
     - Transfer size; only 2 (32 bits) is supported
   * - ahb_hburst
     - in
     - 3
     - Not used; every beat is decoded on its own
   * - ahb_hprot
     - in
     - 4
     - Not used
   * - ahb_hwdata
     - in
     - 32
     - Write data, in the data phase
   * - ahb_hready
     - in
     - 1
     - Bus ready; an address phase is taken only while it is high
   * - ahb_hrdata
     - out
     - 32
     - Read data, valid in the last cycle of the data phase
   * - ahb_hreadyout
     - out
     - 1
     - Low to insert wait states
   * - ahb_hresp
     - out
     - 1
     - OKAY (0) or ERROR (1)

Header format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 10:0
     - tag
     - Returned on tagL_id
   * - 12:11
     - link
     - Source link L, which selects the link's mode and tag port
   * - 13
     - size
     - 0 for a 64-byte read (four flits), 1 for a 128-byte read (eight flits)
   * - 63:14
     - other
     - Returned unchanged on rsp_header

Allocation
----------

After reset each vault controller holds 64 slot credits. It may spend one, by raising
vaultN_alloc_valid for one cycle with the header, only while vaultN_ready is high. The
allocation takes the slot shown on vaultN_alloc_slot in that cycle, and vaultN_alloc_slot
shows the next free slot in the following cycle, so allocations can be made in every cycle.
Which free slot is shown is up to the design. The controller tags its read with that slot.

The slot's mode is fixed at allocation. It is ordered when bit L of CONTROL, as last delivered
to the core domain, is 1 for the header's link, and unordered otherwise.

ORDER_DEPTH is 64, so an order list can hold every slot and the per-link outstanding limit
below never binds. The rule stays in the design for smaller depths: when an ordered
allocation finds its link's order list full, it is counted in ERRORS and the slot is made
unordered.

.. list-table:: Allocation cases
   :header-rows: 1

   * - Case
     - Outcome
   * - vaultN_alloc_valid while vaultN_ready is low
     - Ignored, not counted. No slot is taken
   * - Allocation with no free slot (the controller has spent its 64 credits)
     - Dropped and counted in ERRORS. No slot is taken, no slot changes, and
       vaultN_alloc_slot shows a slot that is still in use. The completions of that read
       are outside the contract
   * - Allocation and a completion to the slot being allocated, in one cycle
     - The flit is dropped and counted in DROPPED, because the slot is free in that cycle
   * - Allocation in the cycle in which another slot is freed
     - Both take effect. The freed slot can be shown on vaultN_alloc_slot from the next
       cycle on
   * - Ordered allocation with the link's order list full
     - Counted in ERRORS, the slot is allocated unordered (cannot occur with ORDER_DEPTH 64)

Completion
----------

The controller sends each read's data as flits of 128 bits, one per cycle at most, with the
slot and flit index. A 64-byte read has flits 0 to 3. A 128-byte read has flits 0 to 7, which
may arrive as two halves of four (0 to 3 and 4 to 7) in either order. Flits of different slots
may be interleaved in any way, and the flits of one slot may arrive in any order. A slot is
complete when it holds every flit of its size.

.. list-table:: Completion cases
   :header-rows: 1

   * - Case
     - Outcome
   * - Flit to a slot that is not allocated
     - Dropped, counted in DROPPED
   * - Flit index 4 to 7 to a 64-byte slot
     - Dropped, counted in DROPPED
   * - Flit whose index the slot already holds (duplicate)
     - Dropped, counted in DROPPED. The first flit's data is kept
   * - Flit to a slot that is already complete
     - Dropped as a duplicate
   * - Halves of a 128-byte read in either order, or interleaved with each other
     - Merged; the response carries flits in index order
   * - vaultN_cpl_valid while vaultN_ready is low
     - Ignored, not counted

Retirement and credits
----------------------

A complete slot retires in request order among the slots of its link that were allocated
ordered. Complete unordered slots are taken by a pick that rotates over the partition's 64
slots. While its link holds a tag credit, a complete unordered slot retires within one turn of
that pick, so at most 63 other unordered slots of its vault retire ahead of it. An unordered
slot may retire ahead of an older ordered slot of the same link, and a slot allocated ordered
keeps its place after CONTROL changes the link to unordered. Responses of different links, and
of different vaults, may leave the port in any order.

Each partition holds sixteen tag credits for each link. A slot retires only while its
partition holds a tag credit of the slot's link, and takes one. The credit comes back when the
response's tag leaves on tagL_id. A link whose tag port is stalled therefore stops only its own
responses.

A slot is freed when its last flit has been read out of the partition. The partition then
raises vaultN_credit for one cycle with the slot's link on vaultN_credit_link. At most one
slot is freed per cycle.

.. list-table:: Ordering cases
   :header-rows: 1

   * - Case
     - Outcome
   * - Ordered link, later slots complete before the head
     - They wait; when the head completes, the head and then each complete successor retire on
       consecutive cycles
   * - Link changed from ordered to unordered with ordered slots outstanding
     - Those slots still retire in their order; new slots are unordered
   * - Link changed from unordered to ordered with unordered slots outstanding
     - Those slots retire as they complete; new slots are kept in order among themselves
   * - Tag port of link L held not ready
     - Link L's responses stop once its tag credits are spent; other links continue
   * - Two vaults with responses of the same link
     - No order between them

Response port
-------------

A response is one beat for every two flits: two beats for a 64-byte read and four for a
128-byte read. The beats of one response leave in order with no beat of another response
between them. rsp_valid may be low between two beats of one response. rsp_header holds the
response's header on every beat, rsp_first marks the first beat and rsp_last the last. While
rsp_valid is high and rsp_ready low, every rsp_* output holds its value.

The response port carries at most one beat per cycle (217.6 Gb/s). Each vault sustains one
flit in and one flit out per cycle (108.8 Gb/s), so two vaults at full rate fill the port. A
vault at full rate keeps 108.8 Gb/s while the other vaults' responses take at most 36% of the
port over any 500 cycles (run record Vault at full rate beside 128-byte bursts). Nearer the
port's capacity a vault at full rate shares the port with the others and can fall below that
rate, while the port takes a beat in nearly every cycle.

The uncontended latency from the cycle in which the completion flit that finishes an ordered
head is on the vault pins to the cycle in which the response's first beat is on rsp_valid is
at most 14 cycles.

Tag return
----------

When the last beat of a response is taken at the response port, its tag is queued for the
response's link. Each link has a queue of 64 entries, which its partitions' tag credits can
never overfill. Tags of one link leave in the order in which their responses left the port.
tagL_valid, once high, holds with tagL_id until tagL_ready is high.

Registers
---------

The registers are 32 bits wide on the AHB-Lite port. Only word accesses (ahb_hsize 2) to word
addresses are supported.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Description
   * - 0x000
     - CONTROL
     - RW
     - fabric
     - 0
     - Bits 3 to 0: link L is ordered when bit L is 1. Other bits read 0
   * - 0x004
     - STATUS
     - RO
     - fabric
     - 0
     - Bit 0 CORE_ACTIVE: the core domain is out of reset. Bit 1 CONFIG_DONE: the core has
       taken the current CONTROL value
   * - 0x008
     - RETIRED
     - RO
     - core
     - 0
     - Slots retired by all four partitions, modulo 2^32
   * - 0x00C
     - DROPPED
     - RO
     - core
     - 0
     - Completion flits dropped by all four partitions, modulo 2^32
   * - 0x010
     - ERRORS
     - RO
     - core
     - 0
     - Allocation errors of all four partitions, modulo 2^32
   * - 0x014
     - ID
     - RO
     - fabric
     - 0x524F4231
     - Fixed identification value

The core-domain counters are copied to the fabric domain continuously. A read includes every
dropped flit and allocation error whose cycle on the vault pins ended, and every slot whose
vaultN_credit pulse ended, at least 11 fabric_clk plus 9 core_clk cycles (38.1 ns at the
nominal clocks) before the end of its data phase. When every synchronizer on the way resolves
one cycle late, this is 14 fabric_clk plus 11 core_clk cycles (47.9 ns). A slot is counted
when it retires, which is before its vaultN_credit pulse. CORE_ACTIVE rises only once a copy
taken after the last reset of either domain has arrived, so a counter read never returns a
value from before a reset.

.. list-table:: Register access cases
   :header-rows: 1

   * - Case
     - Response
   * - Read or write of a mapped register
     - OKAY with no wait state
   * - Write to a read-only register
     - OKAY, the write is ignored
   * - Address 0x018 and above, or not a multiple of 4
     - ERROR (two cycles), without effect
   * - ahb_hsize other than 2
     - ERROR (two cycles), without effect
   * - Read or write of RETIRED, DROPPED or ERRORS while CORE_ACTIVE is 0
     - ERROR (two cycles), without effect
   * - IDLE or BUSY transfer
     - OKAY with no wait state
   * - Address phase during fabric reset
     - Not possible: the master is reset by fabric_rst_n too
   * - Transfer in its data phase when fabric_rst_n falls
     - Ended without effect within three fabric_clk cycles of reset (ahb_hreadyout rises)
   * - Address phase in the first cycles after fabric_rst_n rises, while the port's own
       reset is still held
     - Taken; the data phase gets wait states until the internal reset has ended, then
       completes as usual

A write to CONTROL takes effect in the core domain a few cycles later, when STATUS.CONFIG_DONE
rises again. Slots that were allocated before that keep their mode. A write of the value that
CONTROL already holds starts no transfer and does not lower CONFIG_DONE.

Resets
------

core_rst_n is the reset of the quadrant's core domain, shared by the vault controllers and the
link layer's response and tag state. It clears the partitions, the merge, staging, the tag
queues and the core halves of the domain crossings. It reaches the partitions through a
pipeline, so the ports follow it a few cycles late. Counting the first rising edge of core_clk
after core_rst_n falls as edge 1, vaultN_ready, rsp_valid and tagL_valid are low from edge 3
on, vaultN_credit does not pulse from edge 3 on, and allocations and completions are ignored
from then until vaultN_ready rises again. STATUS.CORE_ACTIVE reads 0, and accesses to
RETIRED, DROPPED and ERRORS get ERROR, from the transfer whose address phase ends at the third
fabric_clk edge after edge 2, or one edge later when the synchronizer resolves late.
STATUS.CONFIG_DONE reads 0 from one fabric_clk cycle after that until the core has taken
CONTROL after the reset. After core_rst_n rises, the current CONTROL value is sent to the
core again, and vaultN_ready rises only once the core has taken it. CONTROL keeps its value
through a core reset.

fabric_rst_n clears CONTROL and the AHB-Lite slave. The counters keep their counts, and
RETIRED, DROPPED and ERRORS read them in full once CORE_ACTIVE is 1 again. The core then takes
the reset CONTROL value (all links unordered) as a new configuration; slots keep the mode that
they were allocated with, and traffic continues. vaultN_ready stays high.

Reset lengths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - core_rst_n
     - 16 core_clk cycles, and at least 5 fabric_clk cycles
     - Reset synchronizer (2 core cycles), reset pipeline to the partitions (2), and the
       configuration handshake: the fabric half must see the core reset through its
       synchronizer (2 fabric cycles plus one of sampling) and withdraw its request (1), and
       the core half must see the request low (3 core cycles)
   * - fabric_rst_n
     - 5 fabric_clk cycles
     - Reset synchronizer (2), and the fabric halves of both handshakes (1), with one cycle
       of sampling margin
   * - both together
     - The longer of the two, from a common start
     - As above

Either reset may start in any cycle, including any cycle of a transfer between the clocks. A
transfer cut by a reset ends with the core domain holding either the value that it had or the
value being sent, never a mix.
