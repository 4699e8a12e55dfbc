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

A probe bound into staging_fifo (tests/staging, ``make staging-probe``) counts the beats written
and not yet read, checks the count against staging's entry flags in every cycle, and prints the
highest occupancy. It fails at 64 beats or fewer.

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
