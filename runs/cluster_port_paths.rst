Port paths and the tile trunk at global route (runs cluster-23 and cluster-24)
=============================================================================

Run cluster-23 (RTL of commit 4d6f43f, flow of commit 24e01a8, 14 threads) went on from its clock tree through global
route, and its detailed route was stopped 12 minutes in, once the global route had been read. Run cluster-24 builds
the top again from synthesis on the north port of commit 64ddee1 and the flow of commit 953bede. The figures come from
the stage logs and reports in ``build/buffet_cluster`` and from probe sessions on the saved databases (not in the
flow), as stated for each.

Global route of cluster-23
--------------------------

The stage's own print after its repairs: setup -0.048 ns at SS (TNS -0.549 ns), hold -0.048 ns at FF, 169 buffers for
slew, 15 for setup, 517 cells resized (441 of them threshold swaps) and 1,084 hold buffers; no overflow. Before the
repairs setup stood at -0.119 ns (``u_token_table.frontier_channel[3]`` into ``retire_line[5]``).

Every endpoint short of setup at SS ran from the north port's inputs: the channels' ``added`` and ``closing`` registers
(channel 3's ``closing`` the worst at -48.5 ps, 20 more of the channels' flags from -37.8 to -6.0 ps) and the pair
write registers ``write_pair[0..3]`` (-12.1 to -5.1 ps). The next endpoints were the beat clock gate's enable at
+0.6 ps and ``beat_stored`` at +9.5 ps. The worst path (``7_1_grt_setup.rpt``) starts at ``n_fill_mask[1]``
with the port's 400 ps input delay on channel 7's ``second_word`` (686.3 ps at SS, against the top's mean of 648.0 ps,
the register that the constraints chose when the stage loaded the tree), runs through the input buffer, the mask's
zero test (OR4 and OR5, 75.8 ps), the drop, keep and store terms and the
open-token match to channel 3's ``closing``, whose gated clock arrives at 596.1 ps, and takes 397.3 ps from the port.
The flags of a later beat do not depend on its mask, since the mask judges only a token's first beat; the terms were
built from the beat's keep all the same.

The hold misses at FF were all at the tiles' south inputs: ``s_up_valid`` of tiles 0 to 6 at -22.1 to -23.3 ps and of
tile 7 at -47.8 ps, ``s_shrink_valid`` of tile 7 at -22.7 ps, and other south inputs of tiles 0, 1, 2, 6 and 7 down to
-5.7 ps. A probe on the saved database found the same paths 46.1
ps (tile 0) and 68.8 ps (tile 7) clear of setup at SS, so the hold repair, which keeps a 30 ps setup margin, added no
buffer there.

The tile trunk at global route
------------------------------

The tile pins' clock arrival (the stage's print, global-route estimate):

==========================  ===================  ===================
                            SS                   FF
==========================  ===================  ===================
top registers' mean         648.0 ps             418.8 ps
tiles 0 to 6                359.2 to 360.5 ps    261.6 to 262.8 ps
tile 7                      384.3 ps             285.6 ps
==========================  ===================  ===================

The tree stage's placement estimate put all eight at 327.1 to 327.9 ps (SS) and 233.4 to 234.2 ps (FF). A probe read
the global-route guides of the trunk's last nets, the runs from the buffers in the port strip up to the buffers above
each tile's clock pin: tiles 0 to 6 ran about 102 um on M5 and 44 to 47 um on M4, tile 7 102.6 um on M3 and 46.2 um on
M2. The tiles' blockages cover M1 to M6 over the whole tile but 0.93 um at its west side and 0.73 um at its east
side, so these runs lie over blocked layers, and the router must take them on M7 or through the channels. On the
routed and extracted top of run cluster-21
(same trunk, probe on its saved database) the tile pins came at 302.3 to 317.8 ps (SS) and 217.6 to 230.9 ps (FF),
against 362.1 to 363.9 and 262.4 to 264.1 ps at its global route. That top's worst hold at FF, -6.6 ps, ran from tile
6's ``x_credit_count[5]`` into the top's ``returned[5]`` register, after a global-route hold repair with a 25 ps margin
that had timed tile 6's clock pin at FF at 263.7 ps, against 230.9 ps on the routed wires.

The detailed route of cluster-23 was stopped, since its setup misses would stay and the hold at the tiles' inputs was
judged on the trunk's global-route estimate.

Changes for run cluster-24
--------------------------

* North port (commit 64ddee1): the channels' flags for a later beat take the port's valid, or valid and last, at the
  last gate of a term built from registers, and each pair's write takes the valid and the drop at its last gate. A
  Yosys proof (``equiv_make``, ``equiv_simple``, ``equiv_induct``) found the new north port equivalent to the old one
  (265 cells proven), and the same proof failed on a copy that leaves the drop out of the later-beat term. The top's
  bench, coverage and mutants passed on it (``signoff run --only function``; its gate-level check waits on a routed
  top).
* Global route (commit 953bede): after the global route, the trunk's wire delays are derated until the tiles' mean
  clock arrival at SS equals the tree stage's placement estimate, and the repairs run on that. On cluster-23's tree the
  derate came to 0.733 (363.0 ps to 327.4 ps at SS, probe of the stage's first part).
* ECO (commit 953bede): the threshold swaps run first, and where they meet setup at SS and hold at FF with no electrical
  miss the routed top is filled and saved without a new route. On cluster-21's routed top the stage reached that
  decision with setup -29.4 ps and hold -6.6 ps (the hold path had no SLVT cell), so it would have gone on to the repair
  path and its full route. With the decision forced, the swap path filled, saved and extracted that top in 7 minutes
  at 14 threads, and its extracted setup at SS stayed at -29.4 ps.

Run cluster-24 to global route
------------------------------

Synthesis gave 35,587 instances at the floorplan (35,623 for cluster-23). The stage prints:

===================  ==========================================  ==========================================
stage                cluster-23                                  cluster-24
===================  ==========================================  ==========================================
placement            setup +0.001 ns at SS                       setup +0.001 ns at SS
clock tree           setup -0.021 ns, TNS -0.105 ns at SS;       setup -0.014 ns, TNS -0.014 ns at SS (the
                     hold -0.005 ns at FF; 5,623 hold buffers    beat clock gate's enable); hold -0.006 ns
                                                                 at FF; 5,616 hold buffers
global route         setup -0.048 ns, TNS -0.549 ns at SS;       setup -0.048 ns, TNS -0.281 ns at SS; hold
                     hold -0.048 ns at FF; 1,084 hold buffers    +0.025 ns at FF; 282 hold buffers; trunk
                                                                 derate 0.730 (364.2 ps to 328.1 ps)
===================  ==========================================  ==========================================

With the derate the tile pins stood at 325.1 to 326.5 ps at SS and 227.8 to 229.0 ps at FF, tile 7 at 344.5 and
246.0 ps. The stage's setup misses ran from the ports: ``n_fill_valid`` into the beat clock gate's enable at -48.0
ps, and ``s*_up_valid`` into the tiles at -27.9 to -29.5 ps. Their port delays referred to channel 8's
``read_line[4]``, whose clock arrived at 743.7 ps at SS against the top's mean of 653.2 ps, because the constraints
chose that register when the stage loaded the tree's database, before any wire was estimated. A probe read the
constraints again on the saved database with the global-route estimate and the same derate. They then referred to
channel 3's ``g_slot[1].line_q[63]``, setup stood at +0.2 ps at SS (TNS 0) and hold at -5.3 ps at FF, on the north
port's ``beat_mask[7]``, ``beat_mask[2]`` and ``beat_mask[1]`` (-5.3 to -4.6 ps), tile 7's ``s_up_valid`` (-1.9 ps),
``beat_last`` (-1.0 ps) and ``error_set[2]`` (-0.03 ps). Swapping ``beat_mask[2]``'s SLVT register to RVT moved its
hold from -5.25 to +1.54 ps and ``beat_mask[1]``'s from -4.62 to +3.40 ps, with over 210 ps of setup left on both. The
stage's hold repair therefore judged the port inputs against a late register, and the ECO stage, which reads the
constraints again on the extracted wires, is where those paths are timed as sign-off times them. The detailed route
went on from this database, and the global route stage still reads the constraints only when it loads the tree.

The slowest clock pin at global route was channel 8's control clock gate at 106.3 ps (the stage's print, the worst
corner), on a 34 ps wire from its driver; the next were the north port's line registers at 70.8 to 74.1 ps. Sign-off
bounds the clock slew at 60 ps at TT; these pins have not been timed at TT.

Sign-off bounds the clock arrival of registers on port paths at 5% of the period (44.4 ps) from the mean at every
corner. A probe of the same database, with the constraints read again, listed 182 registers on paths from the data
inputs of clk. Channel 8's ``closing`` and ``added`` came 44.9 and 44.4 ps after the mean at SS (31.6 and 31.0 ps at
FF), behind the clock gate with 106.3 ps of slew; the north port's beat data registers came at most 23.6 ps off, and
the other channels' flags at most 19.5 ps. The two clock gates on port paths (beat and frame) came 132.8 and 88.4 ps
early, as the roots of their branches. Swapping channel 8's control clock gate to its SLVT twin in the same probe
moved that ``closing`` register to 13.9 ps before the mean at SS, with the worst setup (+0.2 ps) and hold (-5.3 ps)
unchanged, and the ECO stage now swaps the gate of each port register more than 30 ps late at
SS. Neither bound has been judged on routed wires.

Detailed route of cluster-24
----------------------------

The detailed route (14 threads) started at 17:41 and left these markers after its iterations, with each iteration's
time: 39,233 (14:46), 12,884 (23:48), 10,824 (17:48), 1,266 (14:04), 308 (6:56), 130 (4:35), 59 (4:31), 36 (14:53),
30 (14:35), 27 (8:58), 10 (3:57) and 10 (0:44), against cluster-21's 42,639, 15,437, 12,447, 1,943, 776 and 552 after
its first six. The kernel then killed it for lack of memory at the start of its 12th iteration (26.9 GB resident),
while a probe session ran beside it, so no routed database was saved. The route has to be run again from the saved
global route.

The probe was a route of only the nets that a small clock edit touched, on cluster-21's routed database at one
thread: two clock gates moved onto buffers of their own, three nets' wires taken out, every other net's guides
cleared. Pin access took 14 minutes, track assignment handled 43 wires, and the first pass ran for more than 45 minutes
before it stopped with DRT-1231 at ``u_distributor.g_channel[10].u_channel.read_line[4]$_DFFE_PP_/SE``, the pin that
stopped cluster-21's earlier tries (record Top on the current RTL).

Clock slew at TT on cluster-24's global route (probe with the typical views, not a sign-off figure): 102.3 ps at
channel 8's control clock gate, and 66.4 to 71.2 ps at the next twelve pins, all north port line registers, against
60 ps. The gate hangs on ``delaybuf_24_clk`` with the frame and BIST engine gates, about 34 um from it on either
side, a delay buffer of the tree stage's balancing that the far-load split of that stage does not see. These pins need
a far-load
buffer or a tree built with them near their driver before the route, since a change after it routes every net again.
