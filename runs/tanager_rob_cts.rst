tanager_rob clock tree
======================

The top's tree is built in flow/tanager_rob/cts.tcl. A trunk of our own carries core_clk from
the port at the top edge's centre to the four partition clock pins, and the tree builder makes
only the register tree below a feed buffer at the port and the fabric_clk tree. Delay cells
ahead of the feed or of the trunk then put the partitions' registers, one partition insertion
delay behind their pins, on the top registers' mean arrival. The partition insertion delay is
measured behind the partition's pin on its routed database with its own extraction
(build/tanager_rob/clock/partition.txt), and equals the latency that its views record.

Trunk
-----

The trunk is ten BUFx16f cells in the band's lowest row, mirror images left and right, with no
wire longer than 80 um and a last buffer right above each pin. On tanager_rob-cts-11 the
partitions' registers sit against the top's mean as follows (placement estimate, clock wires
at M5):

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition insertion (ps)
     - Partition registers against the top's mean (ps)
   * - SS
     - 189.9
     - -13.2
   * - TT
     - 141.0
     - +3.3
   * - FF
     - 113.5
     - +14.1

A BUFx2 in the feed moves SS by 17 ps and FF by 10 ps, while the trunk's long wires scale less
with the corner than the partition's own tree does. So one tree cannot meet both corners, and
the balancing stops where the worse of SS and FF is smallest. Both stay inside the 30 ps that
the partition's vault budget allows.

Port buffer
-----------

Until release 1.0.1 the core_clk port drove the trunk's root, 65.5 um down at the band's lowest
row, and the register feed's first delay cell beside the pin, on one net of 12.86 fF. The
wire's resistance hid part of that load from the port's driver, which a Liberty view cannot
show, and the top's views clocked every core_clk register about 8 ps after flat timing at SS
(runs/liberty_views.rst, The core_clk offset). Since commit 99d7c59 the port drives one BUFx16f
right under its pin and nothing else, and that buffer drives the register feed and the trunk's
root. tanager_rob-cts-13 is the tree stage of that commit run on the release 1.0.1 build's
placement (identical to it up to 8_dpl), against that build's own tree stage (placement
estimate, clock wires at M5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 build
     - tanager_rob-cts-13
   * - Trunk buffers, feed included
     - 10
     - 11
   * - Delay cells ahead of the feed
     - 2
     - 1
   * - core_clk mean arrival, SS / TT / FF (ps)
     - 410.9 / 295.3 / 230.5
     - 391.7 / 285.6 / 226.1
   * - Partition registers against the top's mean, SS / TT / FF (ps)
     - -12.6 / +5.2 / +15.9
     - -0.7 / +12.7 / +19.9
   * - core_clk port skew, SS / TT / FF (ps)
     - 27.1 / 17.2 / 19.9
     - 27.1 / 17.2 / 19.9
   * - Worst setup at SS, worst hold at SS / FF (ps)
     - +19.7, +12.7 / +6.0
     - +21.2, +16.7 / +6.0

The partitions now sit closer to the top at SS and 4 ps later at FF, inside the 30 ps that the
vault budget allows. Its global route, tanager_rob-grt-14, inserted 5,565, 439 and 4 hold
buffers in three rounds (4,331 and 546 on the release 1.0.1 build) and ended with setup +4.4 ps
at SS, hold +15.0 ps at FF and no electrical miss.

Gated and ungated registers
---------------------------

The tree builder puts the clock gates on a tree of their own and balances their pins against the
ungated registers' pins, so every gated register comes one gate delay late. Delay cells at the
root of the ungated subtree bring the two means together. With BUFx4 steps of 24 ps at SS the
gated registers were left 11 ps early, so the steps are now BUFx2 (17 ps), which leaves them
within 8 ps at SS and 2 ps at FF.

Earlier causes of spread, still handled as before:

- Reading the SDC again sources the platform's RC, which resets the clock wire estimate from M5
  (19 ohm/um) to 51 ohm/um. The estimate is set again after the SDC.
- Gates and leaf buffers with few registers come out early, and they get delay cells until they
  are within 20 ps of the mean at SS (12 ps where they clock a port register).
- The tree builder gathers some ungated registers into leaves over 100 um across. Such leaves
  are split into copies of the leaf buffer on the same input.

The late tail after global routing
----------------------------------

On tanager_rob-route-6 core_clk ran from 413 to 584 ps at SS against a mean of 447, and hold at
FF missed by 81.7 ps between registers of one lane (entries[635] to entries[377] of lane 3).
Every register more than 40 ps late hung on two nets, clknet_4_9 and clknet_leaf_158, whose
driver stood in the channel between staging banks 0 and 1 while half of their pins lay in the
channel between banks 2 and 3. The staging macros block M1 to M4, and only M6 crosses them
sideways, where it is full. The global router took both nets up over the macros' top edge and
back, so clknet_leaf_158 came out at 27.4 fF of wire against 6.2 fF estimated::

    clkbuf_4_9__f/Y -> clkbuf_leaf_158/A      54.6 ps wire, 163 ps slew (FF)
    clkbuf_leaf_158/Y -> gate_clone26/CLK     73.8 ps wire, 222 ps slew (FF)

Each clock net with pins in more than one channel now keeps its driver's channel, and every other
channel gets a copy of the driver on the same input net, at the channel's mouth that faces the
input's driver (45 to 65 copies a run). After that no clock net detoured, and hold at FF before
repair at global route went from -70.5 ps to -35.5 ps.

Other changes made while closing the tree:

- A gate now takes at most 20 registers. At 32 the clock slew reached 73 ps at TT after global
  routing.
- Each staging macro has its clock buffer at its pins, fed from a gated feed two levels above the
  leaves, one macro a feed. Three macros on one ungated net slowed its other branches by 30 ps.
  A buffer beside the feed, driving the long wire itself, clocked the macro 80 ps late at FF and
  sent 279 macro pins into hold repair.
- A buffer that drives registers and the tree at once is padded ahead of its registers, with its
  own size next to them. Padded at its input, it made its whole subtree 40 ps late.
- Parents of split leaves are split too, at 80 um and eight buffers. One ungated parent drove 19
  leaves over 70 fF.
- Moving late port drivers one level up did not serve. With 44 moved (tanager_rob-cts-6), a few
  upper nets took most of them, and the skew grew to 107 ps.

Results
-------

Placement estimate after the tree, with SS, TT and FF loaded. Skew and port skew are at SS, slew
at TT.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk skew (ps)
     - Port skew (ps)
     - Clock slew (ps)
     - Hold buffers
   * - tanager_rob-cts-3, lane RTL of 13:29
     - 77.8
     - 46.0
     - 60.3
     - 2,413
   * - tanager_rob-cts-5, channel copies, 20 registers a gate
     - 72.6
     - 38.8
     - 39.2
     - 3,375
   * - tanager_rob-cts-11, committed top RTL
     - 68.8
     - 34.9
     - 44.9
     - 3,051

After global routing with two repair rounds, the routed run's tree reads as follows:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Skew (ps)
     - Port skew (ps)
   * - SS
     - 445.8
     - 93.6
     - 49.0
   * - TT
     - 328.6
     - 79.1
     - 40.8
   * - FF
     - 262.2
     - 71.2
     - 36.3

Clock slew at TT is 48.3 ps. fabric_clk has 10 ps of skew.

Open
----

- Port skew is inside sign-off's limit of 58.8 ps (5% of the period) but over the 30 ps that the
  flow aims for. The worst register is response_port/skid_data[137], behind a channel copy of
  clkbuf_3_6_0 whose input wire from clkbuf_2_3_0 carries 92 ps of slew after global routing.
  The response_port output gate's clones sit 28 to 39 ps late with it.
- Hold repair takes about 3,000 buffers, three quarters of them on scan paths between
  neighbouring registers of different gates.
