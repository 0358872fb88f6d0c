Top on the current RTL (run cluster-21)
=======================================

Run cluster-21 builds the top from the RTL of commit 56597ec (read forwarding, expiry of held requests, the
read-ahead distributor) on tile-18's views, with the flow of commit 33aae58 up to detailed route and of commits
79c8ffe and d467eb7 for the ECO stage. Every stage ran on this machine from synthesis. The figures below come from
the stage logs in ``build/buffet_cluster/logs`` and the reports in ``build/buffet_cluster/reports``.

Stages and times
----------------

==================  =========  ===================================================================================
stage               threads    result
==================  =========  ===================================================================================
clock tree          8          about 50 minutes; 5,694 hold buffers; delay loop of 18 steps
global route        8          about 18 minutes; no overflow; 1,217 more hold buffers; design area 49,160 um2 (65%)
detailed route      14         3 h 33 min (24 h 54 min of processor time); 42,639 markers after the first pass,
                               15,437, 12,447, 1,943, 776 and so on, 1 from the 16th to the 20th iteration, 0 after
                               the 21st; 592,520 um of wire, 736,668 vias
ECO                 14         five starts (below); none finished its detailed route
==================  =========  ===================================================================================

The detailed route took four times as long as cluster-19's 53 minutes, with half as many markers again after its
first pass. Where the extra markers lie was not examined.

Timing from global route to the routed top
------------------------------------------

The ECO stage reads the routed top with wires extracted in a session of their own (``7_2_route.spef``) and prints:

=====================  ===================  =====================
                       global route         routed, extracted
=====================  ===================  =====================
setup at SS            -0.003 ns            -0.063 ns
setup TNS at SS        -0.014 ns            -3.673 ns
hold at FF             -0.016 ns            -0.0066 ns
electrical misses      not counted          9
=====================  ===================  =====================

The ten worst setup paths at global route all ran from tile 6's ``credit_ready`` into the token table's standing
registers (``entry_near``, ``entry_first``) or from channel 2's ``valid`` into other channels' ``unread`` registers, at
-3.1 to +1.3 ps. On the routed top the worst ran through the crossbar into tile 0's data registers
(``u_distributor.g_tile[0].data_q``), from channel select and flight registers, at -63.0 ps, and the standing paths
stood at -45.0 ps. One crossbar path has wires of 57, 36 and 36 ps at SS.

The ECO stage
-------------

Two starts of the stage stopped before its detailed route with RSZ-0074, a global-route tree that did not reach all of
a net's pins:

* ``repair_design``, with no slew, capacitance or fanout over its limit after the swaps, on ``net14087``, a three-pin
  net within two routing cells;
* setup repair with buffering allowed, on ``_24867_``. A probe that estimated new nets from placement instead stopped
  with EST-0104 (inconsistent parasitics state).

The stage now runs ``repair_design`` only where a limit is broken and repairs setup by sizing alone (commit 79c8ffe).
Its third start printed:

=================================================  ===================  ===================
step                                               setup at SS          hold at FF
=================================================  ===================  ===================
routed, extracted                                  -63.0 ps             -6.6 ps
threshold swaps (806, 65, 12, 4, 1 cells)          -29.4 ps             -6.6 ps
11 cells sized up                                  -29.4 ps             -6.6 ps
24 hold buffers (probe of the same steps)          -29.4 ps             +6.2 ps
=================================================  ===================  ===================

After these steps 31 endpoints were short at SS, all of them standing registers of the token table fed from tile 6's
``credit_ready``: about 700 ps of logic, every cell already SLVT, through a chain of OR4, OA33 and AND5 gates and
five wires of 11 to 38 ps. On the worst of them the clock reached the capturing register, behind the table's own
clock gate ``u_token_table.u_gate_table.gate``, at 525.6 ps (early, SS), and the launching register at 697.4 ps
(late, SS), with 45.6 ps of common path credit.

A probe on the same database, outside the build, took the 344 registers behind the table's gate and measured the
paths of those registers after the swaps, then put one and two BUFx12 ahead of the gate's clock pin, with the new
wires not annotated:

=========================  ==============  ===================  ===================  ===================
                           worst setup SS  worst setup into     worst setup from     worst hold into
                                           the table            the table            the table, FF
=========================  ==============  ===================  ===================  ===================
after the swaps            -29.4 ps        -29.4 ps             +38.4 ps             +11.3 ps
one buffer                 -11.5 ps        -11.5 ps             +29.7 ps             +11.3 ps
two buffers                +6.7 ps         +6.7 ps              +9.5 ps              +11.3 ps
=========================  ==============  ===================  ===================  ===================

The worst hold into the table at FF runs between registers behind the same gate, so it does not move. The ECO stage
now delays the clock gate of the registers that capture the worst setup miss, one buffer at a time, keeping a buffer
only where the worst setup at SS improves and the worst hold at FF does not fall (commit d467eb7). On the routed top
it kept two buffers ahead of the table's gate, and before its detailed route the stage printed setup +6.7 ps at SS and,
after 22 hold buffers, hold +6.2 ps at FF (new wires not annotated), with 72 changed nets.

The stage's detailed route of commit 79c8ffe kept every wire that no change touched. Its first attempt stopped after
5 minutes with DRT-1231 at ``u_distributor.g_channel[10].u_channel.read_line[4]$_DFFE_PP_/SE``, a pin that no change
touched; the stage took out that pin's net (``net21242``) and started again, and the second attempt went on past that
point with 23,374 markers at 80% of its first pass. Its track assignment handled 448,241 wires, against 448,180 in the
first detailed route, so the router worked on every net's guides although the wires were kept. That start was
stopped there by hand to free the machine for two probes of the repair steps (one of them the EST-0104 probe above).
A fourth start, with the code of commit 79c8ffe, was stopped in its route to add the clock gate delay, and a fifth,
with the code of commit d467eb7, in its track assignment, so no ECO database was saved. The stage now takes out every
wire again before its route, as before commit 79c8ffe.

A probe on the routed database, outside the build and at 14 threads, then took out the wires of 70 signal nets of two
to six pins and of ``net21242``, kept their guides and cleared the guides of every other net. Track assignment then
handled 441 wires, and the router's first pass took 11 minutes and left 612 markers (against 42,639 in the first
detailed route); its second pass stood at 534 markers after 9.5 minutes when the probe was stopped. The same probe
without taking out ``net21242`` stopped with DRT-1231 at the same pin, so that pin has no access point whenever the
router starts on this routed database with that net's wire in place. Whether such a route converges, and how long it
takes, is not known.

Not run
-------

The ECO's route, the threshold trim, the final stage, the views, the top's sign-off, flat timing, power, static drop,
the scan flush of the top and the design targets have not been run on this RTL. With 29.4 ps missing at SS before its
route, this ECO would not give a top that passes sign-off.

What the next run needs
-----------------------

* The ECO stage of commit d467eb7 to its end (its detailed route), the trim, the final stage, the views and sign-off.
  The probe's +6.7 ps at SS is thin against the threshold trim's 8 ps margin and leaves out the new wires and the
  route.
* Setup on the standing paths with margin before detailed route: at global route they stood at -3 ps, and detailed
  route took about 40 ps more from them. The repairs of the tree and global-route stages aim at a 30 ps margin and
  do not reach it there. A skew of the table's clock at the tree stage would act before the route.
* The crossbar paths into tile 0 lost about 65 ps from global route to the routed top; the swaps mended them, but
  their wires have not been examined.
* A setup repair on the routed top that can add buffers, which RSZ-0074 stops today.
* A route of only the changed nets, by clearing the other nets' guides as in the probe above, may take less than the
  3.5 hours of a full route; it needs the DRT-1231 pin's net taken out as well.
