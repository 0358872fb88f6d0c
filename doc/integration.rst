Buffet cluster integration
==========================

The buffet cluster is a hard block that you place once for each row of the compute array, 32 times in the chip. Its
north edge faces the chip network, which streams fill beats in and takes credits back. Its south edge faces the compute
array row, with one port group under each of the eight tiles, and the register port is on its west edge. Inside, the
eight tiles (``buffet_tile``, hardened once and placed eight times) stand in a row along the south edge, under a strip
that holds the eight SRAM banks and the distribution logic. The die is 434.59 x 177.12 um from run cluster-10 on, and the LEF
abstract gives the size of the build you receive.

The block is designed for 1.125 GHz at the SS corner (0.63 V, 100 C) of the ASAP7 PDK, with hold also checked at FF.
Signals route on M1 to M7, and M8 and M9 carry power from VDD and VSS bumps over the whole block. The function, the
floorplan and the clocking are described in the Buffet cluster specification, and the ports, registers and behaviour at
the ports in the Buffet cluster interface. Figures that are not measured yet are marked as such.

Hand-off views
--------------

``make`` builds the views from a clean checkout with the installed tools. A stage is rebuilt when the content of its
inputs changes, and one target runs whatever synthesis, floorplan, grid, scan, placement, clock tree, routing and final
stages of both levels are out of date. ``THREADS`` pins the thread count of each OpenROAD run.

.. list-table:: Top views, in ``build/buffet_cluster/``
   :header-rows: 1
   :widths: 20 42 18 20

   * - View
     - File
     - Target
     - Corner
   * - Layout
     - ``final.gds``
     - ``cluster-final``
     -
   * - Abstract
     - ``buffet_cluster.lef``
     - ``cluster-views``
     -
   * - Timing model
     - ``buffet_cluster_slow.lib``, ``buffet_cluster_typical.lib``, ``buffet_cluster_fast.lib``
     - ``cluster-views``
     - SS, TT, FF
   * - Netlist
     - ``buffet_cluster.v``
     - ``cluster-views``
     -
   * - Parasitics
     - ``buffet_cluster_slow.spef``, ``buffet_cluster_typical.spef``, ``buffet_cluster_fast.spef``
     - ``cluster-views``
     - SS, TT, FF
   * - Constraints
     - ``buffet_cluster.sdc``
     - ``cluster-views``
     -

.. list-table:: Tile views, in ``build/buffet_tile/``
   :header-rows: 1
   :widths: 20 42 18 20

   * - View
     - File
     - Target
     - Corner
   * - Layout
     - ``final.gds``
     - ``tile-final``
     -
   * - Abstract
     - ``buffet_tile.lef``
     - ``tile-views``
     -
   * - Timing model
     - ``buffet_tile_slow.lib``, ``buffet_tile_typical.lib``, ``buffet_tile_fast.lib``
     - ``tile-views``
     - SS, TT, FF
   * - Netlist
     - ``buffet_tile.v``
     - ``tile-views``
     -
   * - Parasitics
     - ``buffet_tile_slow.spef``, ``buffet_tile_typical.spef``, ``buffet_tile_fast.spef``
     - ``tile-views``
     - SS, TT, FF
   * - Constraints
     - ``buffet_tile.sdc``
     - ``tile-views``
     -

The views are written from the routed database, one corner in each OpenROAD session with only that corner's libraries
loaded. The Liberty files are timing models of the ports alone, and the paths inside are signed off within the block.
Every port, the clock pins included, is left undriven while the views are written, because a driver's delay would
otherwise be added to each arc from that port; the sign-off modes drive the inputs with the specification's cell.
Because the kit has one extraction rule set, the three SPEF files of a level are alike. ``tile-abstract`` writes a LEF
and Liberty of the placed tile under the same names for the top's floorplan, and ``tile-views`` writes over them.

Each port's arcs are timed on the level's derated netlist and parasitics (5% early and late, as in its sign-off) and
are tables over the edge at the clock pin and at the data pin (5 to 200 ps) or the load (1 to 80 fF), so the checks
and delays follow the edges of your netlist. A view's checks are exact for your analysis. Its clock-to-output tables
assume that you derate the view's delays by 5%, as the block's own constraints do: they hold the block's late delay
divided by 1.05 in the SS and TT views, and its early delay divided by 0.95 in the FF view. Setup at SS and hold at FF,
the checks that bind, are then exact. Hold at SS and setup at FF through a clock-to-output arc are optimistic by the
spread between the block's early and late delays, up to 23 ps at the tile's credit outputs (record Derated boundary
views). With another derating, scale the clock-to-output tables to match, or time those paths flat with the block's
netlist and SPEF files.

The top's netlist instantiates ``buffet_tile`` as ``u_tile_0`` to ``u_tile_7``, whose netlist is ``buffet_tile.v``. The
top's SPEF covers the top's nets only. For timing with parasitics, read the tile's SPEF once for each instance. The SDC
is the functional mode as the flow read it. The ``mbist`` and ``shift`` modes are in the mode files under
``constraints/``, which read the same common constraints with their periods and budgets.

The GDS is streamed by KLayout from the final DEF, with the kit's cells and the tile's ``final.gds`` merged in. The kit
provides the SRAM macro ``fakeram_256x64`` only as a LEF abstract, a typical Liberty view and a behavioural model, with
no layout. The eight banks therefore have no layout in ``final.gds``, and you must merge the memory's layout at the
chip. Because the SRAM view is typical only, the constraints derate it by 10% instead of 5%, and timing through the
SRAMs at SS and FF is an estimate. The LEF abstracts carry no antenna figures, because the kit has no antenna rules.

The hand-off also includes power reports for idle, two-tile streaming and full load (``make power``), and drop maps at
1.25 times full load (``make ir``). Their figures for runs cluster-11 and tile-13 are in the record Power and static drop
of the routed block, and for runs cluster-13 and tile-14 in the record Slew margins, moved inverters and far clock loads
beside their leaf.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - Edge
     - Position
     - Layer
     - Ports
   * - North
     - middle 60 um of the edge
     - M5
     - ``n_*``, ``clk``, ``rst_n``
   * - North
     - from 32 to 50 um west of the middle
     - M5
     - ``t_scan_en``, ``t_bist_*``
   * - North
     - over tile T's own scan pins
     - M5
     - ``t_scan_in[T]``, ``t_scan_out[T]``
   * - North
     - within 9 um of the middle of the western and of the eastern half
     - M5
     - ``t_scan_in[8]``, ``t_scan_out[8]`` (west), ``t_scan_in[9]``, ``t_scan_out[9]`` (east)
   * - West
     - beside the top strip, above the tiles
     - M4
     - ``w_*``, ``reg_clk``, ``reg_rst_n``, ``t_scan_in[10]``, ``t_scan_out[10]``
   * - South
     - under tile T, repeated at the tile pitch of 54.0 um
     - M5
     - ``sT_*``, from west to east in the order ``rd0``, ``rd1``, ``up``, ``shrink``

The block has 2,031 signal pins at ``ENTRIES`` = 32, of which 1,784 are on the south edge (223 for each tile). Each
``sT_`` pin lies directly under the tile pin that it is wired to, and the wiring to one tile's compute array can be
repeated at the tile pitch. The pins are 0.5 um long and at least two tracks apart, and the LEF abstract gives their
exact positions.

The top uses M1 to M7 for signals and M8 and M9 for its supply mesh over the whole die. Chip signals cannot be routed
over the cluster and reach it only at its edge pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 25 40

   * - Clock
     - Mode
     - Period
     - Relation
   * - ``clk``
     - ``func``, ``mbist``
     - 0.888 ns (1.125 GHz)
     - core clock
   * - ``reg_clk``
     - ``func``, ``mbist``
     - 5.0 ns (200 MHz)
     - asynchronous to ``clk``
   * - ``clk``, ``reg_clk``
     - ``shift``
     - 10.0 ns (100 MHz)
     - scan shift, chains 0 to 9 on ``clk`` and chain 10 on ``reg_clk``

Both clocks carry an uncertainty of 27 ps for setup and 8 ps for hold in the constraints. Every path between the two
clocks passes a two-flop synchronizer or is qualified by one. ``reg_clk`` therefore needs no phase relation to ``clk``.

The port budgets below count from the mean clock arrival at the cluster's registers, not from its clock pins. Your clock
tree must therefore reach the cluster's ``clk`` and ``reg_clk`` pins early by the cluster's insertion delay, so that the
network, compute-array and register-master registers are clocked together with the cluster's. The same rule joins the
tiles to the top inside the block. Each Liberty view gives the insertion delay of its corner as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pins. The cluster's insertion delay of run
cluster-18 is given in section Status, below. The tile's, which the top's tree absorbs, is given in the record Tile
clock tree, section Insertion delay.

The register port is timed at 5.0 ns, and its reset handling also rests on that period. After a core reset the core side
ignores the request for 32 ``clk`` cycles, which covers the three ``reg_clk`` periods that the other side needs to
withdraw a request whose acknowledge lasted at least one ``reg_clk`` period before the reset (Buffet cluster
specification, section Register port). If you run ``reg_clk`` much slower than 5.0 ns, check that window again.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 48

   * - Reset
     - Domain
     - Held low for at least
     - Synchronized by
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - ``u_core_reset``, then ``u_north_port.copy_rst_n``, a copy register beside each tile and two registers inside it
   * - ``reg_rst_n``
     - ``reg_clk``
     - 3 ``reg_clk`` cycles
     - ``u_register_reset``

Both resets are active low and may be asserted and released at any time. Each pin is sampled as data by the first flop
of a two-flop synchronizer in its clock domain, because the block's flops have synchronous resets or none. The
constraints bound the path from each reset pin to one period of its clock and check no hold on it. Keep both clocks
running while a reset is low, because the flops and the clock gates need clock edges to reset.

What each reset alone does at the ports is given in the Buffet cluster interface, section Resets. At the chip, reset the
producer's credit counts with each core reset, because the cluster then expects 1024 line and 16 token credits again.
Reset the register port's master together with ``reg_rst_n``, or have it lower ``w_req`` during the reset.

Test modes
----------

The two mode pins select the mode. ``t_scan_en`` high selects the scan shift mode, ``t_bist_en`` high the memory BIST
mode, and both low the functional mode. Raise at most one of them. They are static within a mode. Change them only while
``rst_n`` is low or the core is idle. The constraints hold both by case analysis and time no path from them.

Scan
~~~~

Every flop is a mux-D scan flop. ``t_scan_en`` selects the scan input and is also the test enable of the clock gates,
which are all open while it is high. Each tile has its own chain, the top's ``clk`` flops are split by location into a
western and an eastern chain, and the ``reg_clk`` flops form one more (Buffet cluster specification, section Test).

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 14 30

   * - Chain
     - Pins
     - Clock
     - Flops
     - Contents
   * - T (0 to 7)
     - ``t_scan_in[T]``, ``t_scan_out[T]``
     - ``clk``
     - 3,186
     - tile T
   * - 8
     - ``t_scan_in[8]``, ``t_scan_out[8]``
     - ``clk``
     - 2,318
     - the top, western half
   * - 9
     - ``t_scan_in[9]``, ``t_scan_out[9]``
     - ``clk``
     - 2,848
     - the top, eastern half
   * - 10
     - ``t_scan_in[10]``, ``t_scan_out[10]``
     - ``reg_clk``
     - 74
     - the top's register port

The counts are those of run cluster-20 (placed tile and top). Shift all ``clk`` chains together and the ``reg_clk``
chain with its own clock. A load then takes as many cycles as the longest chain holds flops, 3,186 cycles or about 32 us
at 10 ns, against 30,654 cycles when the tiles and the top formed a single chain. A chain whose count is odd inverts
(Buffet cluster interface, section Scan shift).

Capture runs with ``t_scan_en`` low, which the functional mode times. A chip simulation on the cluster's RTL sees only
zeros at the scan outputs, since the chains hold flops only in the netlists. Apply both resets after a scan shift and
before normal operation.

Memory BIST
~~~~~~~~~~~

With ``t_bist_en`` high and ``t_scan_en`` low, a March C- engine tests all eight banks in parallel at the core clock.
Wait for ``t_bist_done`` rather than counting cycles. ``t_bist_fail`` rises with it if any bank mismatched, and the
failing banks can be read in ``BIST_STATUS`` over the register port, which works during the test. Both outputs hold
until ``t_bist_en`` falls. The L2 contents are undefined after the test, and ``n_fill_ready`` stays low until ``rst_n``
is applied. The Buffet cluster specification, section Memory BIST, gives the test sequence, and the Buffet cluster
interface, section BIST entry and exit, gives its length.

Power connection
----------------

The block has one supply pair, VDD and VSS, with no power domains. Its supply pins are the M9 straps of its mesh, which
you feed from bumps on a 50 um pitch over the whole block.

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 40

   * - Net
     - First bump
     - Pitch
     - Bumps on the die of run cluster-6
   * - VDD
     - (25, 25) um
     - 50 um in x and in y
     - 27
   * - VSS
     - (50, 50) um
     - 50 um in x and in y
     - 24

Positions are in the block's coordinates, and the two grids are offset by half a pitch. The drop analysis feeds each
bump at points along its net's M9 straps under a pad of 16 um.

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 46

   * - Layer
     - Direction
     - Straps
     - Notes
   * - M9
     - vertical
     - 1.6 um wide, 12.5 um pitch for each net
     - VDD and VSS alternate every 6.25 um, block supply pins
   * - M8
     - horizontal
     - 1.6 um wide, 12.5 um pitch
     - doubled to a 6.25 um pitch and 2.0 um wide over the SRAM row
   * - M7
     - vertical
     - 5.4 um pitch over the whole die
     - tied to the tiles' M6 supply pins, the strip's grid and the SRAM straps

You must supply a bump at each of these positions and hold it at the supply voltage (0.63 V for the SS sign-off). The
drop budget below is measured from the bumps down. The drop in the package, the bumps and anything above M9 is the
chip's. If your bump array lands at other positions over the cluster, the drop has to be analysed again with them. The
pitch and the two starting points are set in the flow's bump feed stage.

The block draws 113.2 mW at full load at SS (100.366 mW of standard cells and 12.800 mW of SRAMs), 51.9 mW with two
tiles streaming and 13.1 mW idle with its clocks running (runs cluster-19 and tile-14, ``make power``; the method is
in the record Slew margins, moved inverters and far clock loads beside their leaf). The power reports count each SRAM at 3.0 mW in a cycle in which it is enabled and 0.2 mW otherwise (Buffet cluster specification, section SRAM power and power groups). A chip power
analysis that reads the kit's SRAM view instead charges each bank its clock energy on every edge, near its full-rate
figure, whatever the bank does.

IR drop split
-------------

The limit is a static drop of 3% per rail at 1.25 times full-load power. Static drop is proportional to current, and a
tile cell sees the top's drop and the tile's added together, and the limit is therefore shared between the levels.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Full load
     - 1.25 times full load
   * - Tile
     - 0.4%
     - 0.5%
   * - Top
     - 2.0%
     - 2.5%
   * - Together
     - 2.4%
     - 3.0%

The percentages are of the supply, for each rail. The Buffet cluster specification, section IR drop split, derives them.
The tile's first sign-off run measured its share (record Tile routing and hand-off, section Sign-off). The top's grid
was analysed before placement (record Early grid analysis of the top) and again routed, at 1.25 times full load: the
top drops 1.605% on VDD and 2.123% on VSS, the tile 0.324% and 0.336%, and the two together at most 2.459% (runs
cluster-19 and tile-14, ``make ir``; cluster-13's maps are in the record Slew margins, moved inverters and far clock
loads beside their leaf).

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 18 12

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``n_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - BUFx2_ASAP7_75t_R
     - 10 fF
   * - ``sT_*``
     - ``clk``
     - 320 ps
     - 320 ps
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``w_*``
     - ``reg_clk``
     - 2.5 ns
     - 2.5 ns
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``t_scan_in[0]`` to ``t_scan_in[9]``, ``t_bist_done``, ``t_bist_fail``
     - ``clk``
     - 40% of the period
     - 40% of the period
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``t_scan_in[10]``
     - ``reg_clk``
     - 40% of the period
     -
     - BUFx2_ASAP7_75t_R
     - 4 fF

A delay is the time outside the cluster, counted from the mean clock arrival at its registers, and the cluster keeps the
rest of the period less the uncertainty. The minimum delays are 0, so the cluster meets hold with no delay outside it.
Every output except the scan outputs comes from a register. The scan outputs are timed in the shift mode only, where all
ports have 40% of the 10 ns period. The clock and reset pins also assume a BUFx2_ASAP7_75t_R driver. If your drivers are
weaker or your loads larger, the port paths have to be timed again.

At the north port each crossing of the network fits in one cycle, so the network adds one cycle in each direction to the
producer's credit loop (Buffet cluster specification, section Credit round trips). A token credit then comes back about
7 cycles after it is spent. Because at most one token opens per cycle, the 16 token credits cannot limit the rate while
that loop stays within 16 cycles. Pipeline stages that you add to the network lengthen the loop by their count, and up
to about nine of them in the round trip cost no rate. The 1024 line credits leave far more room.

Status
------

The block is not signed off. The tile passes the sign-off on this RTL (run tile-19), but the top on it has been built
through global route only (run cluster-27): the last top that passed, run cluster-19, was built on an earlier RTL, and
flat timing across the two levels failed there. The README, section Status, lists the targets against their latest
measured results, and the sign-off's list of open items gives each miss with its figure. The items below bear on integration.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - Top clock tree, routing, GDS and views
     - on this RTL, run cluster-27 through global route; not routed in detail. The last top routed to GDS with views
       written is run cluster-19, on an earlier RTL
   * - Cluster insertion delay
     - 640.7 ps at SS and 419.9 ps at FF, the mean of the top's registers on extracted wires (run cluster-19, the
       flow's final report)
   * - Power at idle, two-tile streaming and full load
     - routed at SS: 13.1, 51.9 and 113.2 mW; the standard cells' idle and two-tile power are 11.5% and 39.0% of full
       load (runs cluster-19 and tile-14)
   * - Static drop of the routed top, and at 1.25 times full load
     - routed, at 1.25 times full load: at most 2.459% (VSS), tile and top together, against 3% (runs cluster-19 and
       tile-14)
   * - Flat timing across the two levels
     - run on cluster-19: setup -0.036 ns at SS in func and mbist, across the boundary from the north port's
       ``copy_rst_n`` register into tile 1's ``root_enable_q``; hold -0.001 ns at FF, from tile 5's credit count into the
       top's credit return register; shift met. Cluster-19 was built on tile views that left out the tile's derating;
       the views of the current stage agree with flat timing at the tile pins within 2.5 ps (record Derated boundary
       views), but the top has not been built on them
   * - Sign-off of the tile and the top
     - the tile: SIGNOFF PASS in run tile-19, the tile-18 flow built again on this RTL. The top: not run
       on this RTL; cluster-19, on an earlier RTL, passed with setup +0.0095 ns at SS and hold +0.0073 ns at FF
   * - Read request to data
     - 4 cycles for every read of a filled entry on a port with no earlier request held, also while an older update of
       the entry waits (Buffet cluster interface, section South ports)
   * - Window lowered under a held request
     - the request leaves as an offset error and the tile stays live, so the compute array needs no rule for window
       writes (Buffet cluster interface, section Where requests meet). No layout has this RTL yet
