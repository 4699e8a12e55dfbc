Repeating a build
=================

Two clean builds of release 1.0's flow gave two different partitions: the release build's
rob_vault-final-4 and, in the second clean build, rob_vault-final-3's figures (runs/clean_build.rst).
The top was then built on different views.

First differing stage
---------------------

Every database up to detailed placement (8_dpl.odb) had the same SHA-256 in the working build, the
release build and the second clean build. The clock tree stage (9_cts.odb) differed in all three.
We ran that stage three times more from the release build's 8_dpl.odb, on 8 threads, in two
folders with paths of different lengths. The logs agreed line by line except at
optimize_mirroring, the last step of the stage:

.. list-table::
   :header-rows: 1

   * - Run
     - optimize_mirroring
     - 9_cts.odb
   * - release build
     - Mirrored 10675 instances
     - 997b368ff14ded2e
   * - repeat a
     - Mirrored 10673 instances
     - e7f73465ac04b8da
   * - repeat b
     - Mirrored 10676 instances
     - 5dbd15e0ef7c2dde

The DEFs of repeats a and b differ only in the orientation of three hold buffers (N against FN),
all in the bottom row. The same step, run on a database saved just before it and read back in a
fresh session, flipped 10,674 cells in each of eight runs, four on 1 thread and four on 8, with
identical DEFs. After the stage's own edits (gate clones, macro clock buffers, repairs) its
result depends on the session's history rather than on the database. We did not trace it further
inside the tool.

With the step taken out, two runs of the stage gave byte-identical databases (e564f3c32191775e).
Without mirroring, however, the partition's global route stage stopped on the flow's port skew
check (30.2 ps at FF against 30 ps), so the step moved to the start of the global route stage,
which reads the tree's database in a fresh session (commit 81a2119). The same change was made at
the top.

Two builds side by side
-----------------------

Two clean clones (rep1 and rep2, with paths of different lengths) built the partition at the same
time with the flow of commit 04ea02d, on 8 threads each, with ``env -u HOME make rob_vault-views
NUM_THREADS=8`` from empty build folders. The hashes below are printed by ``scripts/build_hash.py``,
SHA-256 in its first 16 hex digits:

.. list-table::
   :header-rows: 1

   * - File
     - rep1
     - rep2
     - Release build (560aa19)
   * - 1_synth.v
     - da517148e6366798
     - da517148e6366798
     - da517148e6366798
   * - 2_floorplan.odb
     - ec743b9bf87ea726
     - ec743b9bf87ea726
     - ec743b9bf87ea726
   * - 5_scan.odb
     - d670793b13ecb686
     - d670793b13ecb686
     - d670793b13ecb686
   * - 8_dpl.odb
     - 440f9313c5d46013
     - 440f9313c5d46013
     - 440f9313c5d46013
   * - 9_cts.odb
     - e564f3c32191775e
     - e564f3c32191775e
     - 997b368ff14ded2e
   * - 10_grt.odb
     - 486e2fd469bcef5f
     - 486e2fd469bcef5f
     - 486e2fd469bcef5f
   * - 11_route.odb
     - f348f1175c99a411
     - f348f1175c99a411
     - f348f1175c99a411
   * - 13_eco.odb, final.odb
     - b418e17cc526c01a
     - b418e17cc526c01a
     - b418e17cc526c01a
   * - final.def
     - 2eaf3b3347f83ada
     - 2eaf3b3347f83ada
     - 2eaf3b3347f83ada
   * - final.gds, dates zeroed
     - 5bbd1810c5879c3a
     - 5bbd1810c5879c3a
     - 5bbd1810c5879c3a
   * - final.spef, after its header
     - 46a1a2a7d2dbef0d
     - 46a1a2a7d2dbef0d
     - 46a1a2a7d2dbef0d
   * - rob_vault_SS.lib
     - abbccb34d4b25550
     - abbccb34d4b25550
     - (older views)
   * - rob_vault_FF.lib
     - 97fcdc101f5e9dba
     - 97fcdc101f5e9dba
     - (older views)
   * - rob_vault.lef
     - d9310417b4e04f08
     - d9310417b4e04f08
     - d9310417b4e04f08

3_pdn, 4_tap, 6_gpl and 7_repair also agree in all three. Both builds repeat every stage, and
from global route on they are the release build's own partition, rob_vault-final-4: the release
build happened to get the same flips in its tree stage as the fresh session gives. The GDS
carries the time it was written in its library and structure records, and the SPEF in its
``*DATE`` line, so the script hashes these two without those fields. The views differ
from the release build's by design (runs/liberty_views.rst).

The top's comparison is in runs/tanager_rob_closure.rst.

Release 1.0.1 build against the working builds
----------------------------------------------

The release 1.0.1 build (a clean clone of 66ded07, ``make signoff`` from an empty build folder,
runs/clean_build.rst) built both levels again. Its partition is byte for byte rep1's (the table
above; the GDS and SPEF compared without their dates) at every stage from synthesis to the views:
release 1.0's rob_vault-final-4 layout, rebuilt.

Its top, on those views, against two working builds of the top in other folders (SHA-256, first
16 hex digits, by ``scripts/build_hash.py``). rep2's stages up to the tree were built by the flow
of 9418de5 and optx's global route by the stage script of 66ded07 run by hand; neither flow
differs from 66ded07 in any file that those stages read, but for settings.tcl's slew margin,
which only the global route reads:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0.1 build
     - optx (grt-12)
     - rep2 (grt-10)
   * - 1_synth.v
     - c44068b6790b0f48
     - c44068b6790b0f48
     - c44068b6790b0f48
   * - 2_floorplan.odb
     - 23494f8df7a73dfb
     - 23494f8df7a73dfb
     - 23494f8df7a73dfb
   * - 3_pdn.odb
     - f4b7d33ae37d2c2c
     - f4b7d33ae37d2c2c
     - f4b7d33ae37d2c2c
   * - 4_tap.odb
     - f2560bafcfe5df42
     - f2560bafcfe5df42
     - f2560bafcfe5df42
   * - 5_scan.odb
     - aa9b39e01ee6d12a
     - aa9b39e01ee6d12a
     - aa9b39e01ee6d12a
   * - 6_gpl.odb
     - a8da86f0f04b74cb
     - a8da86f0f04b74cb
     - a8da86f0f04b74cb
   * - 7_repair.odb
     - 8d758f16dc9ac0c1
     - 8d758f16dc9ac0c1
     - 8d758f16dc9ac0c1
   * - 8_dpl.odb
     - b50e5ebd27118c72
     - b50e5ebd27118c72
     - b50e5ebd27118c72
   * - 9_cts.odb
     - e145764217354270
     - e145764217354270
     - e145764217354270
   * - 10_grt.odb
     - c4ccb36b166cb6ea
     - c4ccb36b166cb6ea
     - 82728382455029b6 (the flow of 9418de5)

The top repeats through global route, three builds from synthesis to the tree stage and two
through the global route of 66ded07. Detailed routing and the stages after it ran once on the
flow of 66ded07, in the release build; on earlier flows two routes of one global route
database had not been compared.
