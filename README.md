# Buffet cluster

The buffet cluster is one row of an inference accelerator's staging storage. A producer on the chip
network streams 128-bit beats into a second-level buffet of eight 256 x 64 SRAMs, which sends each beat
over a crossbar and a broadcast spine to the tiles named in its token. Each of the eight tiles holds a
first-level buffet of 32 words in flops, which the adjacent compute array reads twice, updates once and
shrinks in each cycle. Shrinks return as credits to the L2 and from there to the producer. The block is
built in ASAP7 at 1.125 GHz (0.888 ns) in two levels, `buffet_tile` (hardened once, placed eight times)
and `buffet_cluster` (the top, with the SRAMs, distributor, crossbar, register port and memory BIST).

![Routed top level](runs/buffet_cluster_final.png)

The routed top (run cluster-19): eight tiles along the south edge, the four SRAM pairs above them with
the low bank of each pair mirrored, and the top's logic, under fill, in the 72 um strip.

## Status

Both levels passed `signoff` in their last runs. The tile gave SIGNOFF PASS on `signoff/buffet_tile.toml` in run tile-12
(runs/tile_signoff.rst), and its rebuilds on new machines (runs tile-13 and tile-14) passed again with the same
recorded figures. The top gave SIGNOFF PASS on `signoff/buffet_cluster.toml` in run cluster-19, with 29 checks
passed, setup +0.0095 ns at SS and hold +0.0073 ns at FF (`runs/signoff.csv`). At this commit the testbench's
figures miss three of the top's goals, the read bound and both full-load rates, which stand in `signoff/pending` (see
the table of targets). The block as a whole is not yet signed off, also because one of the project's own checks, flat
timing across the two levels, fails (see below).

The top (die 434.59 x 177.12 um, 72 um port strip) reached GDS in runs cluster-10 to cluster-19. Run cluster-13
routed it with far clock loads on buffers beside their leaf buffers and slew and load repaired to two thirds and
four fifths of their limits (runs/cluster_margins.rst). Run cluster-18 took cluster-13's routed top through two
scripted stages on its extracted wires (runs/cluster_eco.rst). The ECO stage reads the constraints again once the
wires are annotated, moves the beat clock gate and the cells of short paths, their capturing registers among them,
to SLVT, sizes up 50 cells, moves five beat registers onto a far-load clock buffer, takes out 24 hold buffers that
hold at FF did not need and adds 27 where it did, and routes every net again. The trim stage then swapped one more
cell to SLVT, with no cell moved and no wire changed. Cluster-18's sign-off failed on one marker of the router's
check, `n_fill_data[119]` on M4 beside a VDD via stack. Run cluster-19 added the route repair stage, which routes
that net again, and passed.

Of the project's own checks on cluster-19, the design targets, power, static drop and the four-state simulation
pass (the scan flush ran on cluster-18's netlists, which the repair did not change, and passed at both levels).
Flat timing fails at SS: setup -0.036 ns in func and mbist, from the north port's `copy_rst_n` register into
`root_enable_q` of tiles 1, 7 and 6, and hold at FF by 0.6 ps, from tile 5's credit count into the top's credit
return register. The sign-off times each tile by its Liberty view, which leaves out the tile's own derating and is
written for sharp edges at the ports, so at `rst_n` it is about 50 ps more optimistic than the flat netlist
(runs/cluster_eco.rst, section Flat timing against the tile's views). This miss stands in `signoff/pending`.

The view-writing stage now times each port's arcs on the level's derated netlist and parasitics, over the edges at
the clock and data pins and the load, in place of `write_timing_model`'s arcs (runs/boundary_views.rst). On
cluster-19 with tile-12's views written this way, the top timed on the views agrees with the flat netlist within
2.5 ps at setup SS and 1 ps at hold FF on the ten worst tile pins, where the old views were 52 ps off at `rst_n`.
`make flat-timing` holds the views to that agreement. The top has not yet been built on these views, so its flow
has not repaired the paths that they now show, and the flat miss stands. The reset into the tiles now passes through
a copy register beside each tile and a register at the tile's pin, so that the crossing is one short hop.

Both levels' tree stages now order the scan chains by clock leaf, since scan links carried 2,581 of the tile's 3,186
hold buffers and 6,728 of the top's 10,482 (runs/hold_buffers.rst). A tile trial on the reset register and
this order (run tile-16, not signed off) routed clean with 1,049 hold buffers instead of tile-12's 3,186. The router's own 527 markers on cluster-19 are all spacing shortfalls of
clock wires against the tree's doubled non-default spacing, which the kit's deck does not have
(runs/route_markers.rst).

Runs cluster-15 and cluster-16 had taken the same route through the earlier ECO, which read its constraints as the
database loaded, before its wires. The port delays refer to the register nearest the mean clock arrival, chosen as
the constraints are read, and without wires the ECO took a register 31 ps earlier at SS than the sign-off did, so it
judged the port paths 31 ps better than the sign-off; cluster-16's sign-off stayed open at -0.011 ns on 7 endpoints.
The clock tree and global route stages still choose that register before their wires.

On cluster-13 the global route's wire estimate read setup 45 ps better than extraction. A probe matched the two
with each layer's resistance 1.3 times and capacitance 1.12 times the platform's, and a trial with that estimate
(run cluster-14) was stopped at global route, because the scaled estimate moved the tile clock pins 57 to 65 ps
later, against extraction (runs/cluster_estimate.rst); the flow keeps the platform's values.

The last routed layout is run cluster-19's. Its route is cluster-13's (flow scripts of commit 2db66ef), its ECO and
trim stages are those of commit 3f52879, its route repair stage is that of commit cd3a113, and the detailed routes of
the ECO and of the repair ran with 14 threads (`THREADS=14`). The route repair stage (`flow/cluster_reroute.tcl`)
routes only the net of cluster-18's marker, so it stays in the tree for that commit and is no longer part of the build:
the final stage takes the trimmed top. Since then the scan chains have been split, one for each
tile and three for the top, so that the longest holds 3,186 flops instead of 30,654. The flow at this commit has been
run to placement only (run cluster-20, runs/cluster_scan_chains.rst), and has not been routed or signed off.

The RTL was frozen at commit 29dbadf, the last RTL change then (the tile's `x_window` register, from the
setup miss of run tile-11). From there on an RTL change needs a reason from a report, a review or a
failing test. Three have been made since, each with its row in doc/design_review.rst: the reset into each tile passes
through a copy register in the top and a register at the tile's pin (row C4, from cluster-19's flat timing miss), the
scan ports of the top were widened from 2 to 11 chains (row C5, for the shift time of cluster-19's single chain), and
the tile forwards a waiting update's word to a read and expires a request held beyond a lowered window (rows M1, M2
and C3, from failing cases of the testbench). No layout has the third change yet.
The tile keeps its die of the freeze, 48.33 x 94.5 um (4,567 um2, the locked goal), with a core of 46.17 x 92.34 um
sized for the synthesized cell area then, 2,468.6 um2 at 57.9%.

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile-12 | 23d9cd0 |
| top sign-off | SIGNOFF PASS | PASS, 29 checks | cluster-19 | cd3a113 |
| setup slack at SS, tile, routed | at least 0 | +0.027 ns | tile-12 | bfefbd1 |
| hold slack at FF, tile, routed | at least 0 | +0.009 ns | tile-12 | bfefbd1 |
| static drop per rail, tile, full load | 0.4% (tile share) | 0.265% | tile-12 | bfefbd1 |
| setup slack at SS, top | at least 0 at sign-off | +0.0095 ns | cluster-19 | cd3a113 |
| hold slack at FF, top | at least 0 at sign-off | +0.0073 ns | cluster-19 | cd3a113 |
| placed cells, eight tiles and the top | about 191,000 | tile 22,797 routed (signoff placed_cells); top 49,167 instances routed (signoff placed_cells), 10,482 of them named as hold buffers | tile-12, cluster-19 | cd3a113 |
| `ENTRIES` | 24 to 40 | 32 | runs/entries_sizing.rst | 64bca8f |
| fill at the north port to readable | at most 8 cycles | 6 | bench, all runs | 4a887d8 |
| read request to data | at most 4 cycles | 4 | bench, all runs | 671ee29 |
| beats accepted per cycle at full load | at least 0.99 | 0.500 with one-beat tokens, misses (0.9736 with 2 to 8 beats, 1.000 with 16 beats) | bench, workload | ba1e943 |
| reads per cycle, slowest tile, full load | at least 1.98 | 1.000 with one-beat tokens, misses (1.9468 with 2 to 8 beats, 2.000 with 16 beats) | bench, workload | ba1e943 |
| lines and branches covered | 90% | 100% and 100% at both levels | coverage | 671ee29 |
| mutants caught, all and control | 85% and 70% | top 96.7% and 100%, tile 96.7% and 100% (95% control by the top's testbench alone) | both testbenches, `signoff run --only lock,design,bench,coverage,mutants` at each level | 671ee29 |
| tile utilization at RTL freeze | 58% | 57.9% synthesized, 71.9% routed | tile-12 | bfefbd1 |
| SLVT share of cells | at most 32% | tile 3.6%, top 7.3%, block 4.3% (routed) | own check, design targets, tile-14 and cluster-19 | cd3a113 |
| flops behind clock gates | at least 95% | tile 99.6%, top 99.4% (routed) | own check, design targets, tile-14 and cluster-19 | cd3a113 |
| idle and two-tile power against full load | at most 15% and 45% | 11.5% and 39.0% (routed, SS) | own check, power, cluster-19 and tile-14 | cd3a113 |
| static drop at 1.25 times full load | at most 3% | VDD 1.929%, VSS 2.459% (tile and top together, routed) | own check, ir, cluster-19 and tile-14 | cd3a113 |
| flat timing across the two levels | at least 0 | setup -0.036 ns at SS, hold -0.001 ns at FF (func and mbist); shift met | own check, flat timing, cluster-19 and tile-14 | cd3a113 |
| tile views against flat timing, ten worst tile pins | within a few ps | within 2.5 ps at setup SS, 1 ps at hold FF | own check, flat timing, cluster-19 with tile-12's views of the new stage | eeb8619 |

The read figure takes every read of a filled entry accepted while no earlier request of its port is held, and the
bound holds for each: a read takes the word of an older update of its entry that still waits, so the two cases that
the model-check found (design review rows M1 and M2) return in 4 cycles. A window lowered under a held request turns
that request into an offset error, so the tile stays live (row C3).

The full-load rates are the worst of the workload run's three loads, with tokens of 16 beats, of one beat and of 2 to
8 beats, alternating between masks 0x0F and 0xF0. The 16-beat load is measured over 4,000 cycles, the other two over
12,000 cycles after 2,000 of warm-up. Tokens waiting in the token table get a channel at most every second cycle
(Buffet cluster specification, section Distribution), so one-beat tokens are accepted at 0.500 beats per cycle. Both
rates are listed as misses in `signoff/pending`.

The mutants run of both levels passes its limits. The tile's sign-off also runs the tile's own testbench
(`tb/buffet_tile_tb.sv`), which drives the tile's pins and offers words without `x_wake` to see the root gate close
after three quiet cycles and stay open while a request is held (specification, section The tile). It catches
`|slot_pending` stuck at 1 in the tile's `busy` term, which no run of the top's testbench sees, so at the tile the
mutants reach 96.7% of all and 100% of control, against 96.7% and 95% by the top's testbench alone, which is what
binds at a release. At the top the same mutant changes no output, because the distributor raises `x_wake` before
every word, so no testbench of the top can catch it, and the mutants check proves it. The tile's one survivor sticks
bit 2 of rd1's slot distance at 1 where the tail has wrapped below the pointer. That changes only a distance of
exactly `ENTRIES`, which a held read never reaches, because a read stays in its check slot only while its entry is
unfilled and leaves at a distance of 1. The top's one survivor inverts the fresh-line flag of channel 6 in the
distributor. The figures are those of commit 671ee29. The mutant that sticks `update_first_error` at 0 in
`request_order` cannot change the ports at 32 entries (specification, section The tile). The testbench's case for it
runs at 24 and 40 entries with `make entries-bench`, where every run passes, and at 24 entries the mutant fails
`tile_cases`, because a read then takes the dropped update's word (runs/entries_bench.rst).

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; sizes in `buffet_pkg.sv` |
| `sim/` | the project's SRAM model, its fault-planting package, the clock gate cell model and the power bench |
| `tb/` | reference model, self-checking top-level testbench (twelve runs) and the tile's own testbench of its root gate |
| `model/` | Murphi models of the message protocol and the tile pipeline (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | synthesis settings and the project's own Tcl stages; the project's own checks |
| `tests/` | benches of the scan flush and four-state checks |
| `signoff/`, `designs/` | sign-off configuration by level, locked limits, design descriptions |
| `doc/` | specification, interface, design review table and integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs the tools installed on the project's machine: `signoff` (the project's sign-off,
read `signoff help`), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with its built-in slang front end, Verilator, KLayout and, for `make model` only, Debian's
`rumur`. No kit file is copied into the repository.

## Use

The test command is `make ci` (CI runs `make -j 4 ci THREADS=6 SIGNOFF_CORES=3`). It runs the bench, its coverage and its mutants at both levels through `signoff`,
takes the tile through global placement, fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply, holds the placed tile to the floorplan and
scan targets, and runs `signoff run --early` on the placed tile and on the top's netlist.

| command | result |
| --- | --- |
| `make tile-place`, `make cluster-place` | each level through placement, a database a stage in `build/` |
| `make tile-views`, `make cluster-views` | each level routed, its GDS (`final.gds`) and its hand-off views |
| `make cluster-eco` | the top's ECO on its extracted routed wires, with the constraints read again on them: threshold swaps, sizing, clock pins moved onto far-load buffers, hold buffers taken out where hold at FF keeps 25 ps and laid where it misses, then the changed nets routed again globally and every net in detail on its guides |
| `make cluster-trim` | after the ECO, threshold swaps on the paths still short of setup, each kept only where hold at FF keeps its margin, with no cell moved and no wire changed; the final stage takes the trimmed top, or with `CLUSTER_ECO=0` the route as it stands |
| `make tile-abstract` | the placed tile's LEF and Liberty, for early top trials (`TILE_VIEW_SOURCE=placed`) |
| `make -k signoff` | both levels to GDS, `signoff run` at each level, then the project's own checks |
| `make power`, `make ir`, `make scan-flush`, `make four-state`, `make flat-timing`, `make design-targets` | the project's own checks, one at a time |
| `make cluster-grid` | early drop of the top's grid with every SRAM at 3.0 mW |
| `make check` | the floorplan and scan check of both placed levels |
| `make pictures` | the layout pictures in `runs/` |
| `make model` | the two model-checks, outside CI |
| `make -j 2 entries-bench` | the top's testbench at 24 and 40 entries, outside CI (about 15 minutes) |
| `signoff run signoff/buffet_tile.toml` | sign-off of the tile, then `signoff/buffet_cluster.toml` |

A stage is rebuilt when the content of its inputs changes. `THREADS` pins the thread count of every
OpenROAD run (8 by default), and `VARIANT=name` builds a trial beside the main run.
