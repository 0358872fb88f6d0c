Full load with lengths and masks that change from pair to pair
==============================================================

The distributor of commit 56597ec met the full-load rates with tokens of one length and with lengths drawn for each
pair between 0x0F and 0xF0, but not when each pair's masks were drawn from 0x0F/0xF0, 0x33/0xCC and 0x55/0xAA. This
record gives the runs that found the cause and chose the change. All of them are simulations of the top's testbench
with Verilator at 32 entries, built outside the build folder; none is one of the testbench's own runs unless named
so. Each full load is measured over 12,000 cycles after 2,000 of warm-up (specification, section Targets).

The three new loads
-------------------

The workload run gained three loads: lengths of 1 to 8 beats between 0x0F and 0xF0, and lengths of 1 to 4 and of 2 to
8 beats with each pair's masks drawn from the three splits. On the RTL of commit 56597ec, with the new testbench:

=====  ==========================  ==========================  ==========================
seed   1 to 8, 0x0F and 0xF0       1 to 4, masks drawn         2 to 8, masks drawn
=====  ==========================  ==========================  ==========================
1      0.9952 beats, 1.9923 reads  0.9395 beats, 1.8793 reads  0.9804 beats, 1.9585 reads
2      0.9978, 2.0000              0.9362, 1.8740              0.9790, 1.9582
3      0.9972, 1.9970              0.9417, 1.8837              0.9782, 1.9560
4      0.9966, 1.9967              0.9394, 1.8762              0.9779, 1.9560
=====  ==========================  ==========================  ==========================

The two loads with drawn masks fail the workload run's bounds of 0.99 and 1.98. The load of 1 to 8 beats between
0x0F and 0xF0 meets them on that RTL in these four streams.

Where the cycles were lost
--------------------------

A monitor added to a copy of the distributor (not kept) counted, for each tile and cycle without a word, why the
tile got none. On the old RTL, seed 1, in the load of 1 to 4 beats with drawn masks, 2,920 tile-cycles were lost with
the owning first-in-line channel waiting for its line, most of them within two cycles of the token's allocation, and
2,862 with the tile's oldest token in a channel but not yet first in line because another tile of its mask was still
busy. The second kind follows from the first: a tile group that loses a cycle starts the next pair a cycle late, and
where the masks change, the other group waits for it. The late allocations came from the two limits of that RTL: a
token could take a channel only while it was among the three oldest unfinished tokens of every tile of its mask, and
only three channels could read ahead.

Changes tried
-------------

Each trial below changed a copy of the RTL and ran the workload run at seeds 1 to 4 (the first two) or 1 to 3 (the last
two). These trial copies counted the free channels with an inverted bit widened before the sum, so the new read-ahead
limit let every waiting token read ahead; the testbench's ``cluster_cases`` run caught it (a one-beat token for an idle
tile waited 2,040 cycles behind a stalled tile's tokens), and the final RTL was measured again after the fix.

* Read-ahead in age order without the third-in-line condition. Tiles now lost cycles with the owning channel's line
  request refused two or three cycles in a row: 1 to 8 beats fell to 0.9852 to 0.9858, drawn masks gave 0.96 and 0.97.
  Many channels reading ahead took the fresh-line priority after each write.
* The fresh-line priority only for first-in-line channels. The loads of 1 to 8 and 1 to 4 beats rose to 0.998 to
  1.000, but the 16-beat load fell to 0.9450 and drawn masks with 2 to 8 beats stayed at 0.977 to 0.980. The refusals
  were now a write followed by an older first-in-line channel on the same pair.
* A first-in-line channel refused in the cycle before ahead of older channels. The 16-beat load came back to 1.0000;
  drawn masks with 2 to 8 beats stayed at 0.978 to 0.980, with a refusal by an older channel followed by the write.
* A streaming channel asking for its next line a cycle early while every tile of its mask holds two credits, with
  the fresh-line priority for first-in-line channels only and without the priority for refused channels: every load
  at 0.9987 or more at seeds 1 to 3. This is the change kept. With the fresh-line priority for every channel, the
  early request alone gave 0.9928 to 0.9940 for drawn masks with 2 to 8 beats.

The first limit kept (commit c07e587) let a token that is not first in line take a channel while the free channels, less
the one it took, still numbered at least the tiles that no first-in-line channel held. At full load two first-in-line
tokens hold four tiles each, so any free channel could read ahead. The top built on it (run cluster-22) placed its clock
tree with setup at -0.063 ns at SS and ended global route's repair at -0.080 ns, against -0.003 ns for cluster-21, with
the worst paths running from the channels' ``valid`` flags through the count of free channels and tiles into the
channels' ``unread`` counts and the token table's candidate registers. The limit is now that at least two channels are
free, which leaves one for a token that becomes first in line and needs no count; cluster-22 was stopped during global
route, and run cluster-23 builds the top on the new limit. At full load at least two channels are free whenever a token
waits, so the rates below are the same with either limit.

Results of the kept RTL
-----------------------

The workload run of the kept RTL (the limit of at least two free channels), at seeds 1 (the testbench's run) to 4:

=====  =========  ========  =========  ==========  ==============  ==============  ===============
seed   16 beats   1 beat    2 to 8     1 to 8      1 to 4, drawn   2 to 8, drawn   reads, slowest
=====  =========  ========  =========  ==========  ==============  ==============  ===============
1      1.0000     1.0000    0.9998     0.9997      0.9995          1.0000          2.0000 in each
2      1.0000     1.0000    0.9987     0.9997      0.9997          0.9990          2.0000 in each
3      1.0000     1.0000    1.0000     0.9998      1.0000          0.9992          2.0000 in each
4      1.0000     1.0000    1.0000     0.9987      0.9998          0.9993          2.0000 in each
=====  =========  ========  =========  ==========  ==============  ==============  ===============

Fill to readable stays at 6 cycles and read request to data at 4. The testbench's twelve runs pass on the kept RTL,
also at 40 entries (``scripts/entries_bench.sh 40``, with the testbench before the case below), where the workload
run's six loads gave 0.9990 beats per cycle at worst (2 to 8 beats between 0x0F and 0xF0).

The mutants check on the kept RTL let one mutant survive: the fresh-line flag of channel 6 inverted, which lets a
streaming first-in-line channel take a pair ahead of an isolated beat's fresh read. ``cluster_cases`` now sends
isolated beats to tile 7 while tiles 0 to 6 stream a token each in channels 0 to 6. A copy of the RTL with channel 6's
fresh flag inverted at the pair arbiter fails that case (a word of tile 6 read from the wrong row), and the RTL passes
it. The next mutants run caught every mutant of the top's own logic.

The message model-check with the allocation rule of at least two free channels passed (2,505,438 states, 165 s on two
threads; with the first limit kept, 189 s). With three
channels and channels given only to tokens that are not first in line, it failed its invariant that some channel is
free or first in line. With the read-ahead limit removed and waiting tokens served youngest first it passed at three
and at four channels, because the model allocates each token at once when it is accepted (specification, section
Protocol model-check).

Top on the kept RTL (run cluster-23)
------------------------------------

Run cluster-23 builds the top from commit 4d6f43f's RTL on tile-18's views (the tile's synthesis of this RTL gives
tile-18's netlist, so its stages stand), with the flow of commit 24e01a8 at 14 threads. Figures from the stage logs in
``build/buffet_cluster/logs``, beside cluster-22's on the first limit kept:

===================  ===========================================  ===========================================
stage                cluster-22 (commit c07e587)                  cluster-23 (commit 4d6f43f)
===================  ===========================================  ===========================================
synthesis            34,758 instances at floorplan                35,623 instances at floorplan
placement            setup -0.038 ns (channels' ``unread``)       setup +0.001 ns, TNS 0
clock tree           setup -0.063 ns, TNS -7.390 ns at SS;        setup -0.021 ns, TNS -0.105 ns at SS (22
                     hold +0.005 ns at FF                         endpoints, worst channel 3's ``closing``);
                                                                  hold -0.005 ns at FF (tile 0's
                                                                  ``s_up_valid`` pin); 5,623 hold buffers;
                                                                  delay loop of 18 steps
global route         repair stopped at -0.080 ns                  setup -0.048 ns, TNS -0.549 ns at SS; hold
                                                                  -0.048 ns at FF; detailed route stopped
===================  ===========================================  ===========================================

The placed top is in ``runs/buffet_cluster_place.png``: the top's logic in the middle of the 72 um strip between the
SRAM pairs, the eight tiles along the south edge. Its global route and why its detailed route was stopped are in the
record Port paths and the tile trunk at global route, which also follows run cluster-24.
