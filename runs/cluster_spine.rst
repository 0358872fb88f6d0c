Crossbar registers beside their gates (run cluster-12)
=====================================================

Run cluster-12 is run cluster-11 with three changes, each from a cause read in cluster-11's
databases and reports. It started from cluster-11's saved synthesis, floorplan, grid and scan
databases, whose inputs did not change.

Causes in run cluster-11
------------------------

* Setup (-0.190 ns at sign-off) and slew (100 pins over 320 ps): in cluster-11's global placement
  the crossbar gates that select data for each tile stood between x = 190 and 315 um (median about
  240 um) for every tile, while each tile's crossbar data registers stood by their tile (tile 0's
  at x = 24 to 51 um). A path from a channel's send registers therefore crossed the die to the
  gates and back to the registers, and the tile's spine input budget of 480 ps (tile constraints,
  ``spine_input_budget``) leaves the top no room for that.
* Tile 4's clock pin, 35 ps early: the global router applies the clock layers (M4 to M7) only to
  clock nets that drive no register pin. Each drop net from a trunk buffer to a tile's clock pin
  ended at a register clock pin in the router's view, so it routed as a leaf on M2 and M3, and
  tile 4's by chance on M4 to M6, which have less resistance.
* Clock slew (156.6 ps against 60 ps at TT): leaf nets of the register tree up to 118 um long,
  such as ``clknet_1_0_1_clk_regs``, whose loads the tree builder clustered far apart.

Changes
-------

* ``flow/cluster_spine.tcl``, after global placement: each of the 512 registers
  ``u_distributor.g_tile[t].data_q`` moves onto the driver of its D pin, the crossbar gate. The
  moved registers are unlinked from scan chain 0 and spliced back in nearest-neighbour order after
  the nearest unmoved flop of the same clock. A walk of the chain counted 5,166 top flops in
  chain 0 before and after.
* ``flow/cluster_cts.tcl``: each tile clock pin gets a buffer of its own, 3 um above the pin, so
  that each drop net drives a buffer and routes on the clock layers; and clock loads more than
  45 um from their buffer are grouped within 20 um and moved onto a new buffer at each group's
  centre (``clock_split_N``).
* Repair margins of the top: 30 ps for setup and 25 ps for hold in place of 10 ps, since
  cluster-11's routed top, without the repair stage, missed by 70 ps of setup and 12 ps of hold.

Placement and clock tree
------------------------

The spine stage moved the 512 registers by 65.1 um on average. The tree added 16 buffers for far
loads, among them 4, 2 and 1 loads of the register tree at 119, 89 and 114 um and 11 loads of
``clknet_4_7__leaf_u_north_port.beat_clk`` at 58 um.

=================================  ==============  ==============
placement (flow estimate)          cluster-11      cluster-12
=================================  ==============  ==============
setup WNS, SS                      +0.001 ns       -0.000 ns
hold WNS, FF, ideal clocks         -0.028 ns       -0.028 ns
cells                              36,977          37,140
cell area                          5,321.7 um2     5,350.0 um2
SLVT share                         2.1%            1.6%
tile registers from the top's
mean after the tree, SS and FF     -20.3, +17.2 ps -5.7, +16.1 ps
=================================  ==============  ==============

Global route
------------

=============================  ================  ================
global route                   cluster-11        cluster-12
=============================  ================  ================
setup WNS, SS                  -0.047 ns         +0.014 ns
setup TNS, SS                  -0.142 ns         0.000 ns
hold WNS, FF                   -0.024 ns         -0.022 ns
tile clock pins, SS            344.6 to 383.0 ps 362.4 to 364.7 ps
overflow                       0                 0
wire                           594,438 um        613,169 um
cells, taps and fill aside     43,174            48,950
hold buffers                   4,781             10,189
=============================  ================  ================

Setup is met by the flow's estimate and the eight tile clock pins lie within 2.3 ps of each
other. One pin is over the slew limit (``_30280_/A``, 325.4 ps against 320 ps). The wider hold
margin more than doubled the hold buffers, which added 5,800 cells.

Detailed route and sign-off
---------------------------

``make VARIANT=c12 CLUSTER_ECO=0 THREADS=12 cluster-final cluster-views`` routed the top in
2 h 27 min with 31,568, 9,521, 7,854, 921, 266, 115, 85, 28, 25, 23, 9, 9 and 0 markers after its
iterations, with other runs sharing the machine. The final stage took the route as it stands,
without the repair stage, since that stage worsened setup on cluster-11. ``signoff run
signoff/buffet_cluster.toml -j 12 -D top=build/buffet_cluster-c12 --record`` gave::

    OPEN  electrical   10 of 19 items passed
    OPEN  slack        52 of 54 items passed
    OPEN  clocks       17 of 24 items passed
    SIGNOFF OPEN buffet_cluster (not signed off): 26 passed; open: slack, clocks, electrical

=============================  ====================  ====================
sign-off                       cluster-11            cluster-12
=============================  ====================  ====================
setup WNS, SS                  -0.190 ns             -0.044 ns
endpoints missing setup        81, 4.57 ns in all    160, 1.966 ns in all
hold WNS                       +0.005 ns             +0.002 ns
slew over 0.32 ns, SS          100 pins              243 pins
slew over 0.32 ns, TT and FF   not recorded here     19 pins
clock slew, TT                 156.6 ps, 39 pins     134.7 ps, 23 pins
port register skew             met                   50.9 ps at SS (44.4)
cell area                      5,955.8 um2           6,397.8 um2
wire                           518,809 um            535,305 um
=============================  ====================  ====================

* Setup: the worst path now runs from ``u_distributor.g_channel[5].u_channel.slot_full[1]``
  through the select NOR and the buffer ``place14655``, which drives 43 crossbar gates, into tile
  1's ``data_q[17]``; the far gates see 299 ps of slew after 99 ps of wire. The path no longer
  crosses the die twice.
* Slew: the QN nets of 58 moved crossbar data registers, each to its output inverter and the next
  scan flop, and the crossbar's select nets. Global route's estimate of ``_30528_``'s net, read in
  the saved global route database, was 18.1 fF of wire and 304 ps; the extracted route has
  26.9 fF and 450 ps. Of the other nets read the same way, ``net14960`` went from 22.0 to 26.8 fF
  and ``_01185_`` from 18.0 to 21.0 fF. Repair at global route has no slew margin, so nets left
  just under the limit went over it.
* Port skew: the 11 north port registers on the far-load buffer ``clock_split_7`` (moved off
  ``clknet_4_7__leaf_u_north_port.beat_clk``, 58 um away) arrive one stage later than the other
  port registers. The far-load split caused this miss.
* Clock slew: the worst pin is ``u_north_port.beat_line_plus[10]``, 32 um from its leaf buffer
  ``clkbuf_4_2__f_u_north_port.beat_clk``, which drives 13 loads. The register tree's long leaf
  nets of cluster-11 no longer appear.

Own checks on the routed top of run cluster-12:

* ``make design-targets``: PASS (SLVT share 6.7% at the top, 4.2% for the block; flops behind
  clock gates 99.4% at the top).
* ``make scan-flush``: PASS, chains of 30,654 and 74 flops, so the spliced chain 0 shifts end to
  end.
* ``make flat-timing``: FAIL. Setup -0.044 ns at SS in func and mbist, TNS -1.904 ns; across the
  tile boundary -41.4 ps from ``s1_rd1_valid`` into tile 1's count gate enable, a south input;
  hold -0.005 ns at FF in func and mbist from tile 0's ``x_error_offset`` into the register file's
  ``error_pulse[16]``. The tile registers stand 20.8 ps before the top's mean at SS and 7.4 ps
  after it at FF (flow's final report).

The run's folder ``build/buffet_cluster-c12`` was then renamed ``build/buffet_cluster``, the main
run's, whose stage keys it matches with the repair stage off by default.

Not run on cluster-12: ``make power`` and ``make ir`` (their figures are of cluster-11, record Power
and static drop of the routed block) and the repair stage.

Next steps
----------

Each of the three open items has a cause read above, and each fix needs the top again from
placement or the tree (about 5 hours to sign-off on this machine):

* repair_design at global route with a slew margin, since the extracted wire capacitance runs 20
  to 50% over the global route's estimate on the nets read;
* each crossbar data register's output inverter moved with it, and the select nets split by tile;
* port registers left off the far-load buffers, or those buffers balanced against their leaf.
