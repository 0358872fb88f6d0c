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

The block is not signed off at this commit. The tile is signed off on the current RTL (run tile-19, the tile-18 flow
built again from synthesis). The top on this RTL has been built through global route (run cluster-27) and has not
been routed in detail, so no routed top on this RTL exists. The last top that was routed and signed off is run
cluster-19, at commit cd3a113, on the RTL before the changes below.

The RTL was frozen at commit 29dbadf. Six changes have been made since, each from a report or a failing test and each
with its row in the design review:

- The reset into each tile passes through a copy register in the top and a register at the tile's pin (row C4, from
  cluster-19's flat timing miss).
- The scan ports are 11 chains, one for each tile between its own ports and three for the top (row C5).
- A read takes the word of an older update of its entry that still waits in the update port, and a request held in
  its check slot beyond a window that comes into force leaves as an offset error (rows M1, M2 and C3).
- Tokens read ahead in age order, and waiting tokens take channels one cycle after they become eligible, in
  consecutive cycles. A fresh line goes first only to a first-in-line channel, and a streaming channel asks for its
  next line a cycle early while its tiles hold two credits (rows S1, S3 and S5). The north port's flags for the
  channels and its pair write enables take the port's valid and last at their last gate (commit 64ddee1).
- A token that is not first in line takes a channel only while the free channels, less the one it takes, number at
  least the tiles that no first-in-line channel holds, so a first-in-line token never waits behind read-ahead tokens of
  a stopped tile (row C7).
- A tile's two-credit flag is held low in the cycle after its window request is loaded, so a window of 1 that comes
  into force as a token starts no longer costs a word (row C6).

The testbench meets every function target in the table on this RTL. The tile, run tile-19, gave SIGNOFF PASS on
`signoff/buffet_tile.toml` with its figures recorded in `runs/signoff.csv` (runs/cluster_channel_limit.rst), with
the same layout figures as tile-18 (runs/tile_rebuild.rst). The four-state simulation of the top's RTL passes. The
tile keeps the die of the freeze, 48.33 x 94.5 um (4,567 um2, the locked goal), with a core of 46.17 x 92.34 um sized
for the synthesized cell area of the freeze, 2,468.6 um2 at 57.9%.

Run cluster-27 builds the top on this RTL with tile-19's views (runs/cluster_channel_limit.rst). It was placed at -0.013
ns setup at SS, its tree stage ended at -0.028 ns setup at SS and -0.007 ns hold at FF, and its global route at -0.045
ns setup at SS (TNS -3.676 ns) and +0.013 ns hold at FF in the stage's own print, with no overflow. The ten worst paths
(-44.6 to -40.2 ps) run from a channel's `valid` or `first` flag through the read-ahead limit and the allocation into
the token table's candidate registers or a channel's line registers. The global route stage moved 43 clock pins over 50
ps onto eight copies of their drivers in one pass, and the slowest clock pin then stood at 48.0 ps at the worst corner,
and at 44.0 ps at TT in a probe with the typical views, against sign-off's 60 ps on extracted wires. Its detailed route
(14 threads) left 34,795, 13,259 and 11,317 markers after its first three iterations and was stopped after about 55
minutes, so no routed database exists. The ECO, trim, final, views, the top's sign-off, power, static drop, scan flush
and flat timing have not been run on this RTL.

Cluster-19 (die 434.59 x 177.12 um, 72 um port strip) gave SIGNOFF PASS with 29 checks on tile views written without
the tile's own derating, and its rows in the table describe that design, not this commit's. Flat timing across the
two levels failed there (setup -0.036 ns at SS into the tiles' `root_enable_q`, hold -0.6 ps at FF), because those
views were about 50 ps more optimistic at `rst_n` than the flat netlist. The view stage now times each port's arcs on
the level's derated netlist and parasitics (runs/boundary_views.rst), and `make flat-timing` holds the views to the
flat netlist within 5 ps. The flat timing miss stays in `signoff/pending` until a top built on these views has been
timed flat.

The top's flow is cluster-19's with these differences: the tree stage orders the scan chains by clock leaf
(runs/hold_buffers.rst) and steps past a clock buffer without an output net; the global route stage reads the
constraints again once the wires are estimated, times the tile trunk's wires to the tree stage's placement estimate
(runs/cluster_port_paths.rst) and gives clock pins over 50 ps of slew a copy of their driver beside them; the ECO
stage keeps the route where threshold swaps alone meet setup and hold, and otherwise delays the clock gate of the
registers that capture the worst setup miss, runs `repair_design` only where a limit is broken and routes every net
again; and the final stage takes the trimmed top. The route repair stage that made cluster-19 from cluster-18
(`flow/cluster_reroute.tcl`, commit cd3a113) routes again only the net of cluster-18's one router marker, so it stays
in the tree for that commit and is not part of the build.

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile-19 | 20875c0 |
| top sign-off | SIGNOFF PASS | PASS, 29 checks, on the RTL before the six changes; not run on this RTL | cluster-19 | cd3a113 |
| setup slack at SS, tile, routed | at least 0 | +0.027 ns | tile-19 | 20875c0 |
| hold slack at FF, tile, routed | at least 0 | +0.013 ns | tile-19 | 20875c0 |
| static drop per rail, tile, full load | 0.4% (tile share) | 0.253% | tile-19 | 20875c0 |
| setup slack at SS, top | at least 0 at sign-off | +0.0095 ns | cluster-19 | cd3a113 |
| hold slack at FF, top | at least 0 at sign-off | +0.0073 ns | cluster-19 | cd3a113 |
| placed cells, eight tiles and the top | about 191,000 | tile 21,062 routed (signoff placed_cells), 889 of them hold buffers; top 49,167 instances routed (signoff placed_cells), 10,482 of them named as hold buffers, on the RTL before the six changes | tile-19, cluster-19 | 20875c0, cd3a113 |
| `ENTRIES` | 24 to 40 | 32 | runs/entries_sizing.rst | 64bca8f |
| fill at the north port to readable | at most 8 cycles | 6, also beside one, two and four stopped tiles | bench, all runs | 20875c0 |
| read request to data | at most 4 cycles | 4 | bench, all runs | 20875c0 |
| beats accepted per cycle at full load | at least 0.99 | 0.9995, with 1 to 4 beats and masks drawn for each pair (0.9997 to 1.0000 with the other five loads) | bench, workload | 20875c0 |
| reads per cycle, slowest tile, full load | at least 1.98 | 2.0000 with each load | bench, workload | 20875c0 |
| lines and branches covered | 90% | top 100% and 100% (915 of 915 lines, 403 of 403 branches), tile 100% and 100% | coverage | 20875c0 |
| mutants caught, all and control | 85% and 70% | top 100% and 100% (30 of 30 and 20 of 20 caught, 2 and 3 others proved equivalent), tile 96.7% and 100% (95% control by the top's testbench alone) | both testbenches, `signoff run --only lock,design,bench,coverage,mutants` at the top and `--only mutants` at the tile | 20875c0 (top), 359a694 (tile) |
| tile utilization at RTL freeze | 58% | 57.9% synthesized at the freeze, 69.4% routed in tile-19 | tile-12, tile-19 | bfefbd1, 20875c0 |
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

The full-load rates are the worst of the workload run's six loads: tokens of 16 beats, of one beat, of 2 to 8 and of
1 to 8 beats alternating between masks 0x0F and 0xF0, and tokens of 1 to 4 and of 2 to 8 beats whose pair of masks is
drawn for each pair from 0x0F and 0xF0, 0x33 and 0xCC, and 0x55 and 0xAA. The testbench bounds each load at 0.99 and
1.98 as well. The 16-beat load is measured over 4,000 cycles, the others over 12,000 cycles after 2,000 of warm-up.
The two tokens of each pair have the same length, so that every tile fills one word per cycle, as full load requires.
Seeds 2 to 4 of the same run, outside the testbench's runs, gave 0.9987 beats per cycle or more in every load
(runs/distribution_rates.rst). With a length drawn for each token, the tiles do not fill one word per cycle; trial runs
of that load gave 0.979 to 0.988 beats per cycle on the RTL of commit 56597ec and have not been run on this RTL.

The mutants run of both levels passes its limits. At the top every drawn mutant is caught, 30 of 30 and 20 of 20;
the one that sticks the read-ahead limit's last term at 0 (all eight tiles held, one channel free) is caught by the
fourth stopped-tile case of `cluster_cases`. The tile's mutants run at commit 359a694 catches 29 of 30 of all and 20 of 20 of
control, and 95% of control by the top's testbench alone, which is what binds at a release. The tile's own testbench
(`tb/buffet_tile_tb.sv`) drives the tile's pins and offers words without `x_wake` to see the root gate close after
three quiet cycles and stay open while a request is held (specification, section The tile), and so catches
`|slot_pending` stuck at 1 in the tile's `busy` term, which changes no output of the top. The tile's one survivor
sticks bit 2 of rd1's slot distance at 1 where the tail has wrapped below the pointer, which changes only a distance
of exactly `ENTRIES`; a held read never reaches it, because a read stays in its check slot only while its entry is
unfilled and leaves at a distance of 1. Tile-19's sign-off run, at commit 20875c0, also let
`u_token.bucket_wait_q[17]` stuck at 0 survive (a third credit bucket waiting on two updates); `tile_cases` catches it
since commit 359a694. The mutant that sticks `update_first_error` at 0 in
`request_order` cannot change the ports at 32 entries (specification, section The tile). The testbench's case for it
runs at 24 and 40 entries with `make entries-bench`, where every run passes at commit 20875c0 (runs/entries_bench.rst).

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
