Read-ahead limit and window change on the top (runs tile-19 and cluster-25 to cluster-27)
=========================================================================================

Two faults of the distributor stood in the RTL of commit d0089ff (design review rows C6 and C7). Read-ahead was allowed
while at least two channels were free, so tokens behind a stopped tile could hold ten of the eleven channels, and
first-in-line tokens of idle tiles then waited for a channel, or for ever beside two stopped tiles. And a tile's
two-credit flag, registered under the old window, let a channel ask early for a line whose slot still held a word that
a window of 1 kept from leaving. The machine was new, so the tile was built again from synthesis (run tile-19) before
the top could be laid out.

The bench
---------

``cluster_cases`` gained two parts, also reachable as ``+test=window_switch`` and ``+test=stopped_tiles``. On the RTL
of commit d0089ff with the new bench (``signoff run --only bench``)::

    MISMATCH cycle 26160: window_switch round 4: tile 4 never took word 4 of the token, first beat offered 4 cycles
        into the window request
    buffet_cluster_tb: stopped_tiles case 1: beats for idle tiles 1 2 3 4 5 6 readable after 6 13 16 19 6 21 cycles
    MISMATCH cycle 38450: stopped_tiles case 2: tile 7 beat accepted in cycle 38350 still not readable after 100 cycles

Run on their own at 32 and at 40 entries, the same parts lost a word in 3 of 48 rounds, always with the beat offered
4 cycles after the request, and gave 6, 6, 6 and 8 cycles in case 3. On the mended RTL no round loses a word and every
beat of the three cases is readable in 6 cycles. Because the bench sees only the ports, it cannot tell which rounds
met the switching cycle, and no case reaches the 7-cycle figure (another token in the allocation slot).

The limit and its timing
------------------------

The limit of commit c07e587 (a token that is not first in line takes a channel only while the free channels, less the
one it takes, number at least the tiles that no first-in-line channel holds) gives 6 cycles in every case above, but
its adder tree missed setup by 0.080 ns at global route (run cluster-22). Three forms were placed at 14 threads on
tile-19's views with the flow of this change, each judged by the placement stage's own print at SS:

==========  ===========================================================  ============  ============
run         form of the limit                                            setup WNS     setup TNS
==========  ===========================================================  ============  ============
cluster-25  exact count of the channels' next state, registered          -0.216 ns     -0.218 ns
cluster-26  as cluster-25, a channel that becomes first counted a cycle   -0.203 ns     -0.248 ns
            late
cluster-27  counts of the present state as thresholds of bitonic          -0.013 ns     -0.168 ns
            sorting networks of AND and OR gates
==========  ===========================================================  ============  ============

In cluster-25 and cluster-26 the only path beyond -13 ps ended at the limit's register: from a tile's credit flag or a
channel's buffer flags through the channel's finish, the standing checks and the adder to the register (1,055 ps of
arrival against 840 ps required in cluster-25). Both runs were stopped in their tree stage. Cluster-26 also lowered the
workload's worst rates to 0.9954 beats and 1.9932 reads per cycle in a bench run, and a variant that judged the next
cycle from flops alone with a margin for finishing channels gave 0.9920 and broke the one-word-per-cycle chain of
``cluster_cases``. The sorting networks keep the exact rule and the rates of the RTL before (0.9995 and 2.0000), and
cluster-27's worst placed path runs from channel 7's ``valid`` through the limit and the allocation into the same
channel's ``unread`` count.

The tile
--------

Tile-19 ran the flow of tile-18 from synthesis at 6 threads and gave the same figures: setup +0.027 ns at SS, hold
+0.013 ns at FF, 21,062 placed cells (889 hold buffers), no router violation. Its first sign-off run passed 27 checks
and failed only ``record``, since the testbench had grown since tile-18 was recorded
(``bench_cycles: 75657, recorded as 33205``); the run with ``--record`` gave SIGNOFF PASS. In that run the mutants
check caught 28 of 30 of all (93.3%) and 20 of 20 of control; besides the known survivor in rd1's slot distance,
``u_token.bucket_wait_q[17]`` stuck at 0 survived, a drawn mutant that the tile's earlier runs did not list. It
holds a third credit bucket's wait on the update port at 0 or 1. A case of ``tile_cases`` (commit 359a694) now holds
an update, queues a second behind it and shrinks in three cycles, so that a third bucket waits on both; with the bit
forced to 0 in a copy of the RTL the bench reports::

    MISMATCH cycle 3574: tile 0 rd0 word 765 (offset 29, accepted 3521) returned d00d000000000120, expected ec735ffdb9a4dced
    MISMATCH cycle 3574: tile 0 word 765 readable by cycle 3570, but the shrink of cycle 3519 held its credits until cycle 3569

and the tile's mutants run (``--only mutants``) then catches 29 of 30 of all and 20 of 20 of control.

Cluster-27 through global route
-------------------------------

The stages' own prints:

=============================  ====================  =================  ===========================
stage                          setup at SS (TNS)     hold at FF         note
=============================  ====================  =================  ===========================
placement                      -0.013 ns (-0.168)    -0.044 ns, ideal
tree                           -0.028 ns (-0.838)    -0.007 ns          5,834 hold buffers
global route                   -0.045 ns (-3.676)    +0.013 ns          no overflow, 48,982 um2
=============================  ====================  =================  ===========================

At global route the ten worst endpoints (-44.6 to -40.2 ps) all start at channel 5's ``first`` or ``valid`` flag and
pass through the read-ahead limit and the allocation into the token table's ``candidate_end`` and ``candidate_mask``
registers or the line and rank registers of channels 7 and 9. The stage's trunk derate was 0.749 (tiles' mean clock
arrival at SS 329.9 ps, 362.8 ps on the raw global-route estimate). The clock slew pass moved 43 clock pins on seven
nets (the north port's beat clock leaves, channel 8's control clock leaf and two slot clock leaves) onto copies of
their drivers, and the slowest clock pin afterwards was 48.0 ps at the worst corner (``u_mbist.sram_addr``
registers). A probe session with the typical views on the saved global route (not in the flow) gave 44.0 ps at TT
at most, on the same BIST registers, and no clock pin over 60 ps; on cluster-24's global route the worst had been
102.3 ps. Its first version stopped at ``repair_design`` with ``EST-0104 inconsistent parasitics state``; the same
happened on the tile's global route in a probe, and a placement estimate ahead of the global-route estimate cleared
it there, so the stage now does that.

Detailed route of cluster-27
----------------------------

The detailed route (14 threads) left 34,795 markers after its first iteration (13 min 51 s), 13,259 after the second
(19 min 16 s) and 11,317 after the third (17 min 24 s), at 23 to 25.5 GB resident, against cluster-24's 39,233,
12,884 and 10,824. It was stopped during its fourth iteration, so it saved no database; the global
route above is the last saved stage.

Not run at this record: the top's ECO, trim, final, views and sign-off, power, static drop, scan flush and flat timing
on this RTL; clock slew at TT on extracted wires.
