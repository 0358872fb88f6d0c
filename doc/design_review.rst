Buffet cluster design review
============================

The plan was reviewed before any design work, from the requirements and the plan alone, by working concrete cases through
it and recomputing its budgets. Every finding below has a failing case, and each was fixed in the plan or answered with a
stated rule. Rows R1 to R15 are the first review. Rows S1 to S6 are the second review of the plan. Rows C1 to C5 review the
architecture changes made since, the channels with read-ahead, the register handshake state machine, the shrink
credit hold, the tile's registered reset and the split scan chains. Rows C6 and C7 are faults of the distributor found
by directed cases at the ports. Rows M1 and M2 are counterexamples that the tile pipeline model-check found.

Bench runs are named by their ``+test`` value, and the model-checks and flow checks by what they check. The models are
described in the Buffet cluster specification, section Protocol model-check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A channel read one word per cycle from one bank while the line write took the whole pair with priority. The two
       met every few words, and a channel that only keeps pace with its tiles never made the cycle up, so the block
       accepted about 0.86 beats per cycle at full load.
     - serious
     - A channel reads a whole line from its pair into a two-line read-ahead buffer, and each pair grants one access per
       cycle, the write first.
     - ``workload`` (fill rate at least 0.99, read rate at least 1.98), ``cluster_cases`` (pair collisions)
   * - R2
     - Grants were per bank but the row address per pair. Two channels wanting the two banks of one pair at different
       rows were both granted, and one sent a word of the other's row to the wrong tile.
     - serious
     - One row address and one grant per pair.
     - ``random`` with seeds 1 and 2, ``cluster_cases`` (pair collisions)
   * - R3
     - The south request registers sat behind the tile's root gate, whose enable was registered from the valid. The edge
       that accepted the first request to an idle tile never reached them, and the read, or a shrink with its credits,
       was lost.
     - serious
     - The request registers and the root enable register are clocked ahead of the root gate, and the root enable loads
       the raw valids, so the gate opens in the next cycle.
     - ``tile_cases`` (first request on every port of an idle tile), read latency figure
   * - R4
     - A pending window took effect as soon as the L1 was empty. The credits of the last shrink then landed on the freshly
       loaded counter, 36 credits for 32 entries, and the 33rd word overwrote a live entry.
     - serious
     - A window takes effect only when the credit counter equals the window in force. Counter, words in flight,
       occupancy and unreturned credits always add up to the window.
     - ``registers``, with the bench check that no tile holds more words than its window
   * - R5
     - A read held at offset 31 was retested by its offset after a shrink of 4 had made its entry filled, so it stayed
       held and hung the port.
     - serious
     - A held request keeps its pointer and is tested against the tail, with a wrap bit on both pointers.
     - ``tile_cases`` (held read, shrink, fill), tile pipeline model
   * - R6
     - An update held for its fill and a read of the same entry accepted a cycle later were released together, and the
       read returned the fill word instead of the update.
     - serious
     - A read that leaves the check slot while an older update of its entry still waits takes that update's word, the
       younger one's of two.
     - ``tile_cases`` (held update, then read), tile pipeline model
   * - R7
     - Lines retired only when their whole token had finished, so a token of 1,500 beats took all 1,024 line credits and
       stopped for good.
     - serious
     - Lines retire in order as soon as both words have gone to every tile of the token, and a token entry retires when
       its last word has gone.
     - ``long_token``, message model
   * - R8
     - The fill budget traced only the first beat. Later beats of a back-to-back burst queue at one word per cycle per tile
       and become readable 6 + j cycles after their own acceptance.
     - serious
     - The limit applies to a beat whose tiles have nothing earlier waiting and hold credit, and the specification states
       the queueing of later beats.
     - ``cluster_cases`` (burst fill latency), fill latency figure in every run
   * - R9
     - The kit's SRAM model ORs each write into the old word and starts unknown, so the simulations and the BIST would
       fail, or pass for the wrong reason.
     - serious
     - The project simulates its own model of the macro, in which a write replaces the word and a read while disabled
       gives X.
     - ``long_token`` (L2 rewritten after it wraps), ``bist``
   * - R10
     - The four pairs side by side drew 24 mW over 7,300 um\ :sup:`2` (3.3 W/mm\ :sup:`2`), which gave 2.7% to 5.6% of
       drop, more than the top's share.
     - serious
     - The pairs are spread one over each pair of tiles, the bumps are fed as points under their pads, M8 and M9 are
       widened over the SRAMs, and the split is 0.4% tile and 2.0% top at full load.
     - early grid analysis of the top, the sign-off drop check, drop maps at 1.25 times full load
   * - R11
     - The kit's SRAM view charges 1.345 pJ on every clock edge whatever the enable, about 3.16 mW per SRAM. Adding a
       macro figure counted SRAM power twice, and the disabled figure of 0.2 mW never appeared.
     - serious
     - Sign-off takes the view as it is, with no macro figure. The project's power reports and the drop at 1.25 times
       full load count 3.0 mW enabled and 0.2 mW disabled in its place.
     - power reports of ``idle``, ``stream`` and ``workload`` with the memory group
   * - R12
     - The north port register (138 flops) and the credit counters were ungated, about 9% of the top's flops, so the top
       missed 95% gated.
     - serious
     - Leaf gates on the port registers and credit counters, enabled by the port's own valid. The target holds at each
       level.
     - gated-flop count at both levels
   * - R13
     - Tile flops clocked about 85 ps after the top's registers broke hold on the crossbar-to-tile paths of the near
       tiles.
     - minor
     - The top reaches the tile clock pins earlier by the tile's insertion delay, read from the routed tile's view, and
       the tile's port budgets use the common clock.
     - flat timing across the hierarchy at SS and FF
   * - R14
     - The planned tile core gave 59.8% utilization, not 58%.
     - minor
     - The core is sized from the synthesized cell area at 58%.
     - floorplan check of utilization in CI
   * - R15
     - A ready registered through the first reset edge accepted a transfer as the logic entered reset.
     - minor
     - Every ready and the core acknowledge are gated by the synchronized reset behind them.
     - ``reset_core`` and ``reset_reg`` (transfer at the reset edge and in the first cycle after)
   * - S1
     - Tokens started in stream order. A token for tile 0 stalls with two words left, the next token for tile 0 waits,
       and a one-beat token for idle tile 1 with full credit waits behind both for as long as tile 0 stalls. If the
       compute array needs that word before it shrinks tile 0, the cluster deadlocks. Four stalled one-tile tokens also
       held all four channels.
     - serious
     - Eleven channels. A token disjoint from every older unfinished token may always take a free channel, and a token
       reads ahead only while the free channels, less the one it takes, number at least the tiles that no first-in-line
       channel holds (row C7), so a channel is always left for a token that becomes first in line.
     - ``cluster_cases`` (blocked tile with idle tile, stopped tiles), message model
   * - S2
     - A read held at an unfilled offset lets its port accept one more read, of a filled entry, which waits behind it.
       A shrink then frees the second read's entry, so its head-to-tail test fails and it hangs or returns a later word.
       An update of that entry instead is written first, and the read returns the newer word.
     - serious
     - A second slot per port, a head snapshot per request, the credits of a shrink held until every older request has
       left the check slot, and an update held while an older read of its entry waits.
     - ``tile_cases`` (read behind a held read, then shrink), tile pipeline model
   * - S3
     - Two older channels draining long tokens read pair p in the two cycles after an isolated beat was written there. The
       new line was read two cycles late, and the beat became readable after 9 cycles against the limit of 8.
     - serious
     - A first-in-line channel with an empty buffer reading the line written in the previous cycle goes ahead of older
       channels. Only one such line exists per cycle.
     - ``cluster_cases`` (isolated beat against two older channels), fill latency figure
   * - S4
     - The core acknowledged a register access and was reset before ``w_ack`` rose. It served the still-raised request
       again after the reset, and the second acknowledge reached ``w_ack`` as the answer to the master's next read,
       before that read's data.
     - serious
     - ``w_ack`` is held until ``w_req`` falls, no request starts while the synchronized acknowledge is high, and the core
       ignores requests for 32 cycles after its reset.
     - ``reset_reg`` (core reset during a register access)
   * - S5
     - The next token for the same tiles could start only after the current one had finished, so every change of token
       cost a cycle that full load never recovers. Tokens of 16 beats gave 32 words in 33 cycles, 0.97 beats per cycle.
       With read-ahead for second-in-line tokens only, two registered steps before a waiting token's channel and a cycle
       lost between allocations from the token table, one-beat tokens gave 0.50 beats per cycle. With read-ahead for
       third-in-line tokens in at most three channels, lengths and masks that change from pair to pair gave 0.94.
     - serious
     - Tokens read ahead in age order into free channels within the limit of row C7. A token takes its channel in the
       cycle after it becomes eligible and sends its first word in the cycle after the older tokens' last, and the token
       table allocates in consecutive cycles. A fresh line goes ahead of older channels only for a first-in-line channel, and a streaming channel asks
       for its next line a cycle early while its tiles hold two credits.
     - ``workload`` (tokens of 16 beats, of one beat, of 2 to 8 and of 1 to 8 beats, and of 1 to 4 and of 2 to 8 beats
       with masks that change from pair to pair), ``cluster_cases`` (back-to-back token change at full rate, chain of
       one-beat tokens)
   * - S6
     - An idle tile with its root gate closed got no clock edge during a core reset. Head, tail and occupancy kept their
       values while the distributor's counter returned to 32, and 32 new words went into 22 free entries.
     - serious
     - The reset is part of the root enable and of every leaf enable over reset flops, and the tile's internal reset lasts
       at least 3 cycles after the root gate opens.
     - ``reset_core`` (idle tile with a closed gate), four-state reset simulation
   * - C1
     - Ten channels with read-ahead. A tile that stops shrinking still holds the oldest unretired line, so after 1024
       further lines the producer has no line credit left, and a compute array that makes that tile's shrink wait for
       later data deadlocks the cluster.
     - minor
     - None in hardware, because in-order retirement keeps the line ring simple and 1024 lines is a wide margin. The
       specification limits how far ahead a shrink may depend on the stream.
     - ``cluster_cases`` (blocked tile with idle tile), ``long_token``
   * - C2
     - Register handshake state machine. A register reset with ``w_req`` still high repeats the access after the reset.
       An access performed just before a core reset can be acknowledged while that reset is still asserted, and its
       write is lost.
     - minor
     - The Buffet cluster interface, section Resets, states both outcomes, and the master is reset with ``reg_rst_n``
       or lowers ``w_req`` during it.
     - ``reset_reg``, ``reset_core``
   * - C3
     - Shrink credit hold. A window lowered below the offset of a held request leaves the request waiting for an entry
       that the new window never lets the distributor fill, while it keeps the credits of every later shrink, so the
       tile stops until a core reset.
     - serious
     - A request held in its check slot at or beyond the window in force, counted from the head, leaves as an offset
       error, as one waiting behind it does when it moves up. The tile stays live and the top's window rule is unchanged.
     - ``tile_cases`` (window of 16 under a held read at offset 21, window of 7 under held and queued reads)
   * - C4
     - Tile reset path. Flat timing of run cluster-19 missed setup at SS by 36 ps from the north port's ``copy_rst_n``
       register, which drove the ``rst_n`` pin of all eight tiles across the 434 um strip, through about 240 ps of tile
       logic into ``root_enable_q``. The tile's Liberty view hid the path from the top's repair.
     - serious
     - A copy register per tile in the top, placed beside the tile, and a register at the tile's pin that feeds the root
       enable and the internal reset register. The tiles enter and leave reset three cycles after the rest of the top,
       which still lets them leave reset one cycle before the first word of a beat accepted at once, and keeps their
       stale credits and errors inside the top's reset.
     - ``reset_core`` (readies at their reset edges, transfers in the first cycle after the reset), four-state reset
       simulation, flat timing once both levels are rebuilt
   * - C5
     - Scan shift time. Run cluster-19 stitched 30,654 flops into one chain through the eight tiles and the top's ``clk``
       flops, so a pattern took about 31,000 shift cycles, ten times a tile's chain.
     - moderate
     - Each tile's chain runs between its own top ports, the top's ``clk`` flops are split by x into two chains and its
       ``reg_clk`` flops keep their own, eleven chains in all. No chain mixes clocks, and no top chain is longer than a
       tile's. The review of the change found no failing case against the rules of chains per clock domain and no
       chain ending on a synchronizer's first stage.
     - scan flush of every chain at both levels, the floorplan check of chain balance and scan port places
   * - C6
     - An idle tile at full credit gets a window of 1, and a three-beat token for it alone sends its first word in the
       cycle in which the new window comes into force. The channel's two-credit flag was registered under the old
       window, so the channel asks for the third line for the slot that still holds word 1. Word 1 cannot leave under
       the window of 1, and the third line overwrites it, so the tile reads word 5 after word 0.
     - serious
     - The register file warns the tile's credit counter a cycle before the window request changes, and the counter holds
       its two-credit flag low in that cycle, so the flag is never high in a cycle in which a new window comes into force.
     - ``cluster_cases`` (window of 1 written as a token starts, each offer cycle from 0 to 11)
   * - C7
     - Read-ahead while at least two channels are free. Behind a stopped tile with a token of 17 beats and nine one-beat
       tokens, read-ahead tokens held ten channels, so one-beat tokens for six idle tiles were readable 6 to 21 cycles
       after acceptance, one after another. With a second stopped tile, the last channel went to its token, and a
       one-beat token for a third tile waited until a stopped tile was freed, which deadlocks the cluster when the
       compute array needs that word first.
     - serious
     - A token that is not first in line takes a channel only while the free channels, less the one it takes, number at
       least the tiles that no first-in-line channel holds. Both counts are taken as thresholds from sorting networks
       of AND and OR gates, so that the limit settles in time for the allocation.
     - ``cluster_cases`` (one, two and four stopped tiles, one-beat tokens for the idle tiles)
   * - M1
     - An update accepted before its entry's fill word arrives is held. A read of that entry accepted in the cycle the fill
       lands finds the entry filled but waits one cycle for the update to be written, so its data comes 5 cycles after
       acceptance, over the 4-cycle bound.
     - minor
     - The read no longer waits and takes the word of the waiting update. The choice is registered in the read's check
       cycle, and the first mux stage loads the word from the update port's data registers in place of the entry, so the
       read path keeps its 4 cycles. The bench's read latency figure counts every read of a filled entry on a port with
       no earlier request held.
     - ``tile_cases`` (4 cycles on both read ports), tile pipeline model with the forwarded word
   * - M2
     - With two entries, an update at offset 1 is held for its fill and an update at offset 0 waits behind it in the update
       port's request register. A read at offset 0 on an idle read port waits for both updates, until entry 1 is filled.
     - minor
     - As M1. The read takes the younger update's word from the update port's request register, which cannot take a new
       update while the older one is held, and returns after 4 cycles.
     - ``tile_cases`` (update queued behind a held update, read of its filled entry), tile pipeline model with the
       forwarded word
