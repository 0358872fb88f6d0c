Power and static drop of the routed block
=========================================

``make power`` and ``make ir`` ran on the routed top of run cluster-11 and the routed tile of run
tile-13, with the top's and the tile's extracted parasitics at the slow corner (SS, 0.63 V, 100 C).
These are the first figures of both checks with both levels routed.

Power by load
-------------

The activity comes from the netlist simulation of the bench's runs ``idle`` (clocks running, no
tokens), ``stream`` (tiles 0 and 1 streaming) and ``workload`` (full load), each over its measuring
window. Each SRAM counts 3.0 mW in a cycle in which it is enabled and 0.2 mW otherwise, in place of
its view's own figure. Power in mW, from ``build/power/*/power.rpt``:

==========  =======  ==========  =============  ======  ======
load        clock    sequential  combinational  cells   memory
==========  =======  ==========  =============  ======  ======
idle          7.172       0.532          3.356  11.060   1.600
stream       14.981       7.575         15.793  38.350  12.772
workload     32.962      24.734         41.503  99.199  12.800
==========  =======  ==========  =============  ======  ======

At full load the top's own cells draw 15.900 mW and each tile between 10.392 and 10.428 mW. The
SRAMs are enabled in half the cycles of the full load. The verdict, from the log::

    power: idle / workload standard-cell power 11.1% (limit 15%) PASS
    power: stream / workload standard-cell power 38.7% (limit 45%) PASS
    POWER PASS

The placed-only estimate had given 10.6% and 36.7%.

Two faults of the project's scripts
-----------------------------------

The first run of ``make ir`` on the routed levels stopped before it solved anything::

    unparsed line in .../ACTIVITY.txt

``make power`` wrote its activity record as prose, and ``scripts/ir_drop.tcl`` reads it as
``file:`` and ``scope:`` lines. The record now holds those two lines and its prose as ``#``
comments. The next run stopped at the check that the activity reached the netlist::

    ir_drop buffet_tile: 23275 pins annotated from the simulation, 56091 not

The bench traces only cell outputs, and OpenSTA gives each load pin its driver's activity, so the
check now counts annotated pins against the cells' connected output pins.

The third run passed, but its solver carried less than the load. The script set each SRAM's and
each tile's figure less its Liberty power, on the understanding that the solver adds a set power
to the Liberty power. It replaces it: the solver's total power on each rail was 96.1 mW where the
script reported a load of 121.51 mW, which is the cells' 14.39 mW plus the set figures less the
SRAMs' Liberty power (25.39 mW). The script now sets the full figures and fails when the
solver's total power differs from the load by more than 1%. A scratch copy of the script with the
old subtraction put back, run on the same top, failed that check::

    FAIL ir_drop buffet_cluster: the solver's total power on VDD is 96.10 mW, not the load of 121.51 mW

Static drop
-----------

``scripts/ir_drop.tcl`` solves each rail at full load, the tile fed at its own M6 supply pins and
the top at its bumps (``bumps_VDD.vsrc`` and ``bumps_VSS.vsrc``, written by the grid stage, which
had to be run in the folder of run cluster-11 first). Each tile instance of the top draws the
tile's full-load figure and each SRAM 3.0 mW. Static drop is linear in the current, so the
full-load solution is scaled by 1.25. The tile's share of the limit is 0.5% and the top's 2.5% at
1.25 times full load. From the log of the run with the corrected load (the top's solver total
1.22e-01 W on each rail)::

    ir_drop buffet_cluster: load 121.51 mW (cells 14.39, 8 SRAMs at 3.00, 8 tiles at 10.39)

    level           rail   full load            1.25 x full load     limit at 1.25 x
    buffet_tile     VDD     1.633 mV  0.259%     2.041 mV  0.324%    0.50%  pass
    buffet_tile     VSS     1.692 mV  0.269%     2.115 mV  0.336%    0.50%  pass
    buffet_cluster  VDD     8.024 mV  1.274%    10.030 mV  1.592%    2.50%  pass
    buffet_cluster  VSS     8.270 mV  1.313%    10.337 mV  1.641%    2.50%  pass
    sum of levels   VDD     9.657 mV  1.533%    12.071 mV  1.916%    3.00%  pass
    sum of levels   VSS     9.962 mV  1.581%    12.452 mV  1.977%    3.00%  pass
    PASS ir_drop buffet_cluster

With the load short by 25.4 mW the top's drop had read 7.950 mV (VDD) and 7.890 mV (VSS), so the
worst nodes are set mostly by the tiles' draw and the bump pattern. The worst VDD pin is tile 5's
supply pin at (298.05, 51.66) um, and the worst VSS pin a clock buffer of the register tree at
(150.34, 131.76) um. Sum of levels adds each level's worst drop, whatever their positions.

The maps, at 1.25 times full load, are written by ``scripts/ir_drop.tcl`` and copied here from
this run: ``ir_buffet_cluster_VDD.png``, ``ir_buffet_cluster_VSS.png``, ``ir_buffet_tile_VDD.png``
and ``ir_buffet_tile_VSS.png``. On the top's VSS map the western tiles draw the most drop, tile 0
the worst.

.. image:: ir_buffet_cluster_VDD.png
.. image:: ir_buffet_cluster_VSS.png

Open points
-----------

* The top's own cells draw 14.39 mW in ``scripts/ir_drop.tcl`` and 15.900 mW in ``make power``
  on the same activity. The first reads the routed database with its own extraction, the second
  the hand-off netlist and SPEF; the difference was not traced.
* The SRAMs are counted at 3.0 mW each, their enabled figure, though the full load enables each in
  half the cycles; the drop is the higher for it.
* The power of each load rests on one bench window each, at the slow corner only.
