Header FIFO at 32
=================

The header FIFO in response_merge had held 16 headers since the top was cut to fit a size
ceiling of 39,000 cells. Sixteen headers cover 64 beats, so staging addressed only the lower
half of its four 128x64 macros. A cell count is an estimate and no reason to cut function, and
the planned top size is now 45,000 cells. The FIFO is back at 32 headers and staging addresses
all 128 entries (commit 57e2bae).

Change
------

- response_merge: header FIFO and read order FIFO of 32 entries, header room counted to 32,
  7-bit staging addresses for the allocation pointer and each lane's next entry.
- staging_fifo: 7-bit read pointer and 128 entry flags, the macros' address MSB in use.
- The assertions follow: at most 32 headers and 128 reserved entries.

Bench
-----

The staging test holds rsp_ready low while each vault allocates twelve 128-byte reads, three on
each link, and completes them youngest first. Once the quadrant is quiet it checks that no beat
has left the port, releases rsp_ready and checks every response's order, data and header
against the reference model. It runs after heads in the same run
(``+test=heads +then=staging``), so the bench keeps its twelve runs.

A probe bound into the top (tests/staging, ``make staging-probe``) counts the beats written and
not yet read, checks the count against staging's entry flags in every cycle, and adds the beats
held at the macro outputs, in the skid buffer and in the output register to give the entries in
use. It prints the highest of both while rsp_ready is low and fails below 125 beats in the macros
or below 128 entries in use. The make target also fails when the run prints no probe line.

.. list-table::
   :header-rows: 1

   * - RTL
     - Responses held with rsp_ready low
     - Highest staging occupancy
     - Result
   * - 16 headers (8e14634)
     - 24 of 48
     - 61 beats
     - FAIL, in the bench and the probe
   * - 32 headers (57e2bae)
     - 39 of 48
     - 125 beats
     - PASS

The peak is 128 less the three beats held between the macros and the port. All twelve bench
runs pass on the new RTL in 11.7 s of simulation (``signoff run --only bench``). Coverage and
mutants are unchanged: 100% of lines, 99.25% of branches, mutants 28 of 30 and 17 of 20.

Probe bar
---------

The probe first failed only at 64 beats or fewer, half of the target. A header FIFO of 31
entries leaves staging at 121 beats and passed both that probe and the bench's staging test. The
bar is now the design's own figure, and the three beats in the port count towards the entries in
use, so one header less fails the probe.

The bad input is response_merge of b8d9b32 with the header FIFO at 31 entries and the header
room counted to 31, in a folder outside the tree. The runs were made on b8d9b32 with the new
probe:

.. code-block:: sh

   make staging-probe NUM_THREADS=4
   make staging-probe STAGING_RTL=/var/cache/tanager-rob/h28 NUM_THREADS=4

The second command was also run with the probe of b8d9b32. The 31-header run with the new probe
ends as follows:

.. code-block:: text

   staging: 39 of 48 reads left the partitions with rsp_ready low
   BENCH PASS
   staging highest occupancy 121 beats in the macros, 124 of 128 entries in use
   BENCH FAIL staging never held more than 121 beats in the macros, expected 125
   BENCH FAIL staging never had more than 124 of 128 entries in use
   FAIL the staging probe run on /var/cache/tanager-rob/h28

.. list-table::
   :header-rows: 1

   * - RTL
     - Probe
     - Responses held with rsp_ready low
     - Highest in the macros
     - Entries in use
     - Result
   * - 31 headers
     - b8d9b32, bar at 64 beats
     - 39 of 48
     - 121 beats
     - not counted
     - PASS
   * - 31 headers
     - new
     - 39 of 48
     - 121 beats
     - 124 of 128
     - FAIL in the probe, the bench passes
   * - 32 headers (b8d9b32)
     - new
     - 39 of 48
     - 125 beats
     - 128 of 128
     - PASS

The bench's staging test passes the 31-header design, because it asks for at least 32 responses
held and 39 are still held. The 16-header design was not run with the new probe.

Size
----

Top synthesis gives 41,738 cells without buffers and ties, 44,302 in all (16,446 flops), against
37,896 and 40,246 with 16 headers. response_merge grew by 3,196 cells and staging_fifo by 667.

Not checked here
----------------

- Timing of the 32-entry header FIFO head and the 128-bit flag shifts. They are timed in the
  layout runs that follow.
- 32 four-beat headers fill the 128 entries exactly, so the header limit has no margin over
  staging. A later change to when headers are released would have to keep that bound.
