Tile on the forwarding RTL (runs tile-17 and tile-18)
=====================================================

Both runs built the tile from the RTL with read forwarding and the expiry of requests held beyond a lowered window
(design review rows M1, M2 and C3), on the freeze outline, with the scan chain ordered by clock leaf. The machine
was new, so every stage ran from synthesis. Detailed routing took 45 minutes at 8 threads in tile-17 and 59 minutes
at 6 threads in tile-18, beside other work.

Static drop in tile-17
----------------------

Tile-17 passed every check of its layout, timing and extraction but one::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.4019 % (at most 0.4), 2.53 mV at delaybuf_41_clk (21.87, 93.15)

The worst twelve nodes all lay in the top row within 2 um of x = 22 um, beside the clk pin at (19.6, 94.0). The
tree builder pads the branches that bypass the root gate with a chain of BUFx12, and legalization had packed the
chain's eleven buffers (``delaybuf_38_clk`` to ``delaybuf_48_clk``) into the top rows within 5 um of the pin, beside
four more clock buffers. Each stage of the chain switches at the full clock rate, and all of them drew on the same
few rail segments. By band of 5 um in y, the lowest VDD was 0.6289 V at the bottom edge and in the middle and
0.6275 V in the top band. In tile-18 the worst VDD node lies at a root clock buffer in the middle of the tile::

    drop/VDD pass 0.23365 % (at most 0.4), 1.47 mV at clkbuf_0_g_port[0].u_request.root_clk_regs (27.054, 86.13)

The tree stage now starts each buffer of that chain one step further along a diagonal from 16 rows inside the core,
four sites across and four rows down per step, before legalizing (``flow/tile_cts.tcl``). The bench failures of
tile-17's sign-off came from the testbench of the commit before the one that matched the RTL, and are not a fault of
the layout.

Results
-------

==============================  ===============  ===============
figure                          tile-17          tile-18
==============================  ===============  ===============
setup slack, SS (sign-off)      +0.028 ns        +0.027 ns
hold slack, FF (sign-off)       +0.012 ns        +0.013 ns
static drop, VDD and VSS        0.402%, passed   0.234%, 0.253%
placed cells                    21,053           21,062
cell area                       2,933.3 um2      2,934.0 um2
hold buffers                    not counted      889
router violations               0                0
sign-off                        FAIL (ir)        all checks pass
==============================  ===============  ===============

Tile-18's first sign-off run passed 27 checks and failed only ``record``, since ``runs/signoff.csv`` still held
tile-12's figures. A second run with ``--record`` wrote tile-18's figures there and gave SIGNOFF PASS. The scan flush
of tile-18's final netlist passed (3,194 flops on one chain, ``make scan-flush-tile``). Flat timing needs a top on this
RTL and was not run.
