Clean build at commit 9b057e2
=============================

``make signoff`` ran from a fresh clone of commit 9b057e2 with an empty build folder and no HOME,
on 8 threads, beside other layout runs of the working build::

    git clone /work/main clean && cd clean && env -u HOME make signoff NUM_THREADS=8

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - build-rob_vault
     - 46 min 28 s
     - PASS, rob_vault final and views
   * - build-tanager_rob
     - 2 h 39 min 16 s
     - PASS, tanager_rob final
   * - signoff-rob_vault
     - 8 min 12 s
     - SIGNOFF PASS, 28 checks
   * - signoff-tanager_rob
     - stopped after 33 minutes
     - not judged
   * - scan, xprop, staging, flat timing, targets
     - not run in this build
     -

The partition came out byte for byte as the working build's rob_vault-final-3: its three Liberty
views have the same checksums. Its global route stage, the slowest step of the partition, took
401 s, the route 1,171 s and the ECO 631 s. The top's global route took 59 minutes (3,539 s,
most of it in hold repair with 7,871 buffers) and repeated the working build's global route
exactly, and its detailed route took 69 minutes (4,155 s).

The top's route missed setup by 2.1 ps at SS in the flow's own timing, and the ECO of that
commit had no setup pass (the run record tanager_rob closure, Clean build). Its sign-off was
stopped after 33 minutes, when the machine had 6 GB of memory left with two top sign-offs
running. Stopping it ended the whole ``make signoff``, so the own checks after it did not run in
this build. They ran in the working build on tanager_rob-final-5, the fixed ECO on this build's
routed top, with every one passing:

.. list-table::
   :header-rows: 1

   * - Step
     - Time on 4 threads
     - Last line
   * - scan-rob_vault
     - 52 s
     - PASS 12 chains, 0 failures
   * - scan-tanager_rob
     - 277 s
     - PASS 89 chains, 0 failures
   * - scan-refusal
     - 57 s
     - the scan check refused the moved fabric_clk chain, as it must
   * - xprop, xprop-refusal
     - 20 s
     - no control output X after the reset acted; the FIFO count without reset refused
   * - staging
     - current
     - staging highest occupancy 125 beats
   * - flat-timing
     - 527 s
     - every session PASS
   * - flat-refusal
     - 75 s
     - the flat run refused all three, as it must
   * - targets-rob_vault, targets-tanager_rob
     - 77 s
     - PASS, with their refusals

A clean build that ends in SIGNOFF PASS at both levels from one commit has not run yet.
