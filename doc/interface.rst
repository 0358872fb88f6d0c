Buffet cluster interface
========================

The cluster meets the chip at four port groups. The north port takes the fill stream and returns the producer's credits.
Eight south groups, one per tile, carry the compute array's reads, updates and shrinks. The west register port sets
windows and gate overrides and reads status, and the test pins select the mode. Every output except the scan outputs
comes from registers.
Inside, the top drives each tile through its ``x_`` pins, and the top's ``sT_`` ports are wired to tile T's ``s_`` pins
through a port buffer only.

Widths follow the package ``buffet_pkg``. With E = ``ENTRIES`` (32, or any value from 24 to 40), ``OFFSET_BITS`` is
clog2(E) and ``COUNT_BITS`` is clog2(E + 1), 5 and 6 bits at 32. Cycle counts are ``clk`` cycles unless a row says
otherwise. Bench runs are named by their ``+test`` value.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 12 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.888 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 8 ``clk`` cycles
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 5.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, at least 3 ``reg_clk`` cycles
   * - ``n_fill_valid``
     - in
     - 1
     - ``clk``
     - beat offered
   * - ``n_fill_ready``
     - out
     - 1
     - ``clk``
     - low only in a core reset, in BIST and after BIST until the next core reset
   * - ``n_fill_data``
     - in
     - 128
     - ``clk``
     - beat, word 0 in bits 63:0 and word 1 in bits 127:64
   * - ``n_fill_mask``
     - in
     - 8
     - ``clk``
     - destination tiles (bit T for tile T), constant within a token and nonzero
   * - ``n_fill_last``
     - in
     - 1
     - ``clk``
     - last beat of the token
   * - ``n_credit_valid``
     - out
     - 1
     - ``clk``
     - credits returned in this cycle
   * - ``n_credit_lines``
     - out
     - 3
     - ``clk``
     - line credits returned, at most 2 in a cycle
   * - ``n_credit_tokens``
     - out
     - 3
     - ``clk``
     - token credits returned, at most 1 in a cycle
   * - ``sT_rd0_valid``, ``sT_rd1_valid``
     - in
     - 1
     - ``clk``
     - read request of tile T (T = 0 to 7)
   * - ``sT_rd0_ready``, ``sT_rd1_ready``
     - out
     - 1
     - ``clk``
     - read request accepted when high with valid, low while tile T is in reset
   * - ``sT_rd0_offset``, ``sT_rd1_offset``
     - in
     - ``OFFSET_BITS``
     - ``clk``
     - entry offset from the head
   * - ``sT_rd0_data``, ``sT_rd1_data``
     - out
     - 64
     - ``clk``
     - read data
   * - ``sT_rd0_data_valid``, ``sT_rd1_data_valid``
     - out
     - 1
     - ``clk``
     - high for one cycle per read, with its data
   * - ``sT_up_valid``
     - in
     - 1
     - ``clk``
     - update request
   * - ``sT_up_ready``
     - out
     - 1
     - ``clk``
     - update request accepted when high with valid
   * - ``sT_up_offset``
     - in
     - ``OFFSET_BITS``
     - ``clk``
     - entry offset from the head
   * - ``sT_up_data``
     - in
     - 64
     - ``clk``
     - word to write
   * - ``sT_shrink_valid``
     - in
     - 1
     - ``clk``
     - shrink request
   * - ``sT_shrink_ready``
     - out
     - 1
     - ``clk``
     - high whenever tile T is out of reset
   * - ``sT_shrink_count``
     - in
     - ``COUNT_BITS``
     - ``clk``
     - entries freed from the head; 0 does nothing, and any count above the occupancy, above E included, frees the whole
       occupancy
   * - ``w_req``
     - in
     - 1
     - ``reg_clk``
     - four-phase request
   * - ``w_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge, held until ``w_req`` falls
   * - ``w_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``w_addr``
     - in
     - 4
     - ``reg_clk``
     - register word address
   * - ``w_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``w_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``w_ack`` is high after a read
   * - ``t_scan_en``
     - in
     - 1
     -
     - scan shift enable and test enable of every clock gate
   * - ``t_bist_en``
     - in
     - 1
     - ``clk``
     - memory BIST mode, static
   * - ``t_scan_in``
     - in
     - 11
     -
     - chain inputs: bit T for tile T, bits 8 and 9 for the top's ``clk`` flops (west, east), bit 10 for its
       ``reg_clk`` flops
   * - ``t_scan_out``
     - out
     - 11
     -
     - chain outputs: bits 0 to 7 from the tiles, bits 8 to 10 tied to 0 in the RTL and connected by scan stitching
   * - ``t_bist_done``
     - out
     - 1
     - ``clk``
     - BIST finished, held until ``t_bist_en`` falls
   * - ``t_bist_fail``
     - out
     - 1
     - ``clk``
     - BIST found a mismatch, valid with ``t_bist_done``

Data outputs carry no meaning while their qualifier is low. This holds for ``sT_rdK_data`` without ``sT_rdK_data_valid``,
``n_credit_lines`` and ``n_credit_tokens`` without ``n_credit_valid``, and ``w_rdata`` without ``w_ack``.

Tile ports
----------

The tile's pins are all in the ``clk`` domain. The ``s_`` pins behave exactly as the top's ``sT_`` ports and lie on the
tile's south edge in the order read 0, read 1, update, shrink. The other pins lie on its north edge.

.. list-table::
   :header-rows: 1
   :widths: 26 6 14 54

   * - Pin
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, reached early by the tile's insertion delay
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's copy register beside the tile, registered at the pin and once more for the
       tile's internal reset
   * - ``x_fill_valid``
     - in
     - 1
     - word for this tile, from the top's crossbar register
   * - ``x_fill_data``
     - in
     - 64
     - the word, meaningful only while ``x_fill_valid`` is high
   * - ``x_wake``
     - in
     - 1
     - high in every cycle before a cycle in which ``x_fill_valid`` may be high, and one cycle after a token ends
   * - ``x_window``
     - in
     - ``COUNT_BITS``
     - window in force, changes only while the tile holds no word and owes no credit
   * - ``x_gate_force``
     - in
     - 1
     - forces the root clock gate open
   * - ``x_credit_valid``
     - out
     - 1
     - credits returned in this cycle, at the earliest 3 cycles after the shrink is accepted
   * - ``x_credit_count``
     - out
     - ``COUNT_BITS``
     - entries returned, 1 to E
   * - ``x_occupancy``
     - out
     - ``COUNT_BITS``
     - tail minus head
   * - ``x_error_shrink``
     - out
     - 1
     - one-cycle pulse 2 cycles after a shrink whose count is above the occupancy
   * - ``x_error_offset``
     - out
     - 1
     - one-cycle pulse in each cycle in which a read or update with an offset at or beyond ``x_window`` moves into its
       check slot, or a request held there expires under a lower ``x_window``
   * - ``s_rd0_*``, ``s_rd1_*``, ``s_up_*``, ``s_shrink_*``
     -
     -
     - as the top's ``sT_`` ports
   * - ``t_scan_en``
     - in
     - 1
     - scan shift enable
   * - ``t_scan_in``
     - in
     - 1
     - scan input
   * - ``t_scan_out``
     - out
     - 1
     - scan output, tied to 0 in the RTL

North port
----------

A beat is accepted at a rising ``clk`` edge at which ``n_fill_valid`` and ``n_fill_ready`` are both high. The first beat
accepted after a core reset, and the first after a beat with ``n_fill_last``, opens a token. The producer holds 1024 line
credits and 16 token credits after every core reset. Every beat costs a line credit, and the beat that opens a token also
costs a token credit.

Credits come back on ``n_credit_valid`` with ``n_credit_lines`` and ``n_credit_tokens``. The counts are three bits wide,
and the cluster returns at most two line credits and one token credit in a cycle. ``n_credit_valid`` is high exactly in the
cycles in which either count is nonzero. A line credit returns when its line retires, lines retire oldest first once both
words have been sent to every tile of the token, and a token credit returns when its token is closed and its last word has
been sent. How the returns are grouped over cycles is free. Once all tokens have drained, a producer that keeps to its
credits holds 1024 and 16 again.

The tiles of a token receive its words in stream order and all in the same cycle, and each tile receives the words of all
its tokens in stream order. Each word is written at the tile's tail, word 0 of a beat before word 1.

The port never stalls on a protocol error. It flags the error and goes on.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Case
     - Outcome
     - Flag
   * - beat accepted while 1024 lines are in use
     - beat discarded, the rest of its token goes on
     - ``ERROR[0]``
   * - first beat accepted while 16 tokens are live
     - token discarded through its last beat, and its beats take no line
     - ``ERROR[1]``
   * - first beat with mask 0
     - token discarded as above
     - ``ERROR[2]``
   * - later beat whose mask differs from the token's first
     - beat stored and sent with the first mask
     - ``ERROR[3]``

A first beat that meets both of the token conditions sets both flags. The first beat of a discarded token sets only the
token flags, whatever the L2 holds, and its later beats set no flag. A later beat that changes the mask and finds all 1024
lines in use sets ``ERROR[0]`` and ``ERROR[3]``. A token whose every beat was discarded for want of a line retires without
sending a word and returns its token credit. After any of these errors the producer's counts and the cluster's disagree,
and a core reset restores them.

A beat sent without credit is accepted normally while a line is free, because credits that the producer lacks may still be
on their way back. It is discarded with ``ERROR[0]`` only when all 1024 lines are in use.

South ports
-----------

Every south port accepts a request at a rising ``clk`` edge at which valid and ready are both high. A request that is
not accepted may be withdrawn or changed. An offset counts from the head in force in the cycle of acceptance, which
includes every shrink accepted in an earlier cycle and no shrink accepted in the same cycle. The entry at head + offset
is filled once it lies between head and tail, as the Buffet cluster specification defines in section The tile.

A read on port K (0 or 1) returns one word on ``s_rdK_data`` with ``s_rdK_data_valid`` high for one cycle. Reads of one port
return in the order they were accepted. A read of a filled entry returns in the fourth cycle after acceptance when no
earlier request of its port is held. A read of an entry not yet filled is held and returns 4 cycles after the cycle in which
its entry becomes readable. A read also waits for the earlier reads of its port, but never for an update. It returns the
word of the last update of its entry accepted before it, also while that update still waits to be written.

An update writes its word into the entry at head + offset. It is held while the entry is not filled and while an older read
of the entry waits. Reads accepted after it return its word.

Ready of a read or update port is registered. It falls in the cycle after a check that finds a request unable to go on,
and it rises in the cycle after that request goes on, even if another request still waits behind it. A port therefore
accepts at most one more request after a request that has to wait.

A read or update whose offset is at or beyond the window is not held for its entry but keeps the order of its port. The
offset is judged against the window in force in the cycle in which the request moves into its check slot. Such a read
returns data 0 behind the earlier reads of its port, and such an update is dropped. ``ERROR[16+T]`` is set. Such a request
waits for no request of another port, and no request of another port waits for it. A dropped update orders nothing, so a
later read of the same entry does not wait for it. A request still waiting when a lower window comes into force, at or
beyond that window counted from the head in force, ends the same way, whether it is held or waits behind a held request.

A shrink frees the smaller of its count and the occupancy from the head, one cycle after acceptance. Shrink ready is high
whenever the tile is out of reset, so one shrink is accepted per cycle. Freed entries go back to the distributor as
credits once every read and update accepted in or before the shrink's cycle has left its check slot. A count above the
occupancy sets ``ERROR[8+T]``.

Register port
-------------

The master raises ``w_req`` with ``w_write``, ``w_addr`` and ``w_wdata`` stable and keeps them stable until ``w_ack``
rises. After a read it takes ``w_rdata`` while ``w_ack`` is high. It then lowers ``w_req`` and waits for ``w_ack`` to fall
before it raises ``w_req`` again. ``w_ack`` stays high until ``w_req`` falls, and it falls in a later ``reg_clk`` cycle. The
core performs each access once, in one ``clk`` cycle, and a read samples the register in that cycle. The reset table
below gives the exceptions. Reads have no side effects. Only a read updates ``w_rdata``, which keeps the last read's value
after a write.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0 to 0x7
     - ``WINDOW0`` to ``WINDOW7``
     - RW
     - E
     - [``COUNT_BITS``-1:0] requested window, [31] pending (read only, requested differs from the window in force)
   * - 0x8
     - ``GATE_FORCE``
     - RW
     - 0
     - [7:0] tile T's root gate forced open, [8] the top's leaf gates forced open, all but those of the read-ahead
       buffer slots
   * - 0x9
     - ``L2_STATUS``
     - RO
     - 0
     - [10:0] L2 lines in use (0 to 1024), [20:16] tokens live (0 to 16)
   * - 0xA
     - ``OCCUPANCY_LO``
     - RO
     - 0
     - [8T+7:8T] occupancy of tile T, T = 0 to 3
   * - 0xB
     - ``OCCUPANCY_HI``
     - RO
     - 0
     - [8(T-4)+7:8(T-4)] occupancy of tile T, T = 4 to 7
   * - 0xC
     - ``ERROR``
     - RW1C
     - 0
     - see below
   * - 0xD
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] done, [1] fail, [15:8] failing banks (bit 8+b for bank b)
   * - 0xE
     - ``CONFIG``
     - RO
     - constant
     - [7:0] E, [11:8] tiles minus one (7), [19:16] channels (11)
   * - 0xF
     -
     - RO
     - 0
     - reserved

Bits not listed read 0. Writes to read-only registers and to 0xF are ignored. ``L2_STATUS`` gives the counts of the cycle
before the access, and the occupancies and pending bits those of the access cycle. Tile and north port events set their
``ERROR`` bits two cycles after the event, and a legal window write is requested one cycle after the access.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``ERROR`` bits
     - Set by
   * - 0
     - beat discarded because 1024 lines were in use
   * - 1
     - token discarded because 16 tokens were live
   * - 2
     - token discarded because its first mask was 0
   * - 3
     - mask changed inside a token, first mask kept
   * - 8+T
     - tile T shrink count above its occupancy
   * - 16+T
     - tile T read or update offset at or beyond its window
   * - 24
     - ``WINDOW`` write of 0 or above E, ignored

A write of 1 to an ``ERROR`` bit clears it, and a bit raised in the cycle it is cleared stays set.

A ``WINDOWT`` write whose whole 32-bit value lies from 1 to E sets the requested window, and any other value is ignored and
sets ``ERROR[24]``. The request takes effect in the first cycle in which tile T's credit counter equals the window in force,
which is when the tile holds no word and owes no credit, though requests may wait. The counter then loads the new window, ``x_window`` follows, and the pending bit
clears. A credit taken in that cycle counts against the new window.

Where requests meet
-------------------

One L1 entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Requests
     - Outcome
     - Bench run
   * - reads on ``rd0`` and ``rd1`` of one entry in one cycle
     - both return the same word, each port on its own schedule
     - ``random``
   * - read and update of one entry accepted in one cycle
     - the read returns the old word, every later read the new one
     - ``tile_cases``, ``random``
   * - update, then a read of its entry in a later cycle
     - the read returns the update's word, also while the update still waits
     - ``tile_cases``
   * - held read, then an update of its entry
     - the read returns the word from before the update, and the update waits until the read has left its slot
     - ``tile_cases``
   * - two updates of one entry
     - written in order of acceptance, the later word stays
     - ``random``
   * - read or update accepted in the cycle of a shrink
     - uses the head from before the shrink, and its entry is not refilled before the request has left its slot
     - ``tile_cases``
   * - request accepted in a cycle after a shrink
     - uses the head after the shrink
     - ``random``
   * - held read, then a shrink, then the fill
     - the read keeps its pointer and returns the fill word
     - ``tile_cases``
   * - read behind a held read of its port, then a shrink that frees its entry
     - it keeps its own snapshot and returns the word at its pointer after the held read's data
     - ``tile_cases``
   * - read accepted in the cycle its entry becomes readable
     - returns the fill word 4 cycles later
     - ``workload``, ``random``
   * - update of an entry not yet filled
     - held, written after the fill, so the update's word stays
     - ``tile_cases``
   * - update held for its fill, then a read of its entry accepted in the cycle the fill lands
     - the read returns the update's word 4 cycles after acceptance
     - ``tile_cases``
   * - update held for its fill, a younger update of another entry waiting behind it, then a read of that entry
     - the read returns the younger update's word 4 cycles after acceptance, while both updates still wait
     - ``tile_cases``
   * - fill and update of one entry in one cycle
     - cannot happen, because an update waits for its fill and a waiting request's entry is never refilled
     - ``random``
   * - fill and shrink
     - a shrink accepted in cycle c counts every word readable in cycle c
     - ``tile_cases``
   * - shrink count 0
     - accepted, nothing changes
     - ``random``
   * - shrink count above the occupancy
     - the whole occupancy is freed, ``x_error_shrink`` pulses and ``ERROR[8+T]`` is set
     - ``tile_cases``
   * - read or update offset at or beyond the window
     - ``x_error_offset`` pulses and ``ERROR[16+T]`` is set, the read returns 0 in its turn, the update is dropped
     - ``tile_cases``
   * - window lowered below the offset of a held request, or of one waiting behind it
     - once the window is in force, the request leaves as an offset error (data 0 for a read, no write for an update,
       ``ERROR[16+T]`` set), and the tile goes on taking, freeing and crediting words
     - ``tile_cases``

One bank pair
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Requests in one cycle
     - Outcome
     - Bench run
   * - line write and channel reads
     - the write wins and the reads retry in the next cycle
     - ``cluster_cases``, ``workload``
   * - a channel with an empty buffer reading the line written in the previous cycle, and older channels
     - the fresh-line read wins
     - ``cluster_cases``
   * - two or more other channels
     - the channel with the oldest token wins
     - ``cluster_cases``, ``random``
   * - a read and the write of the same line
     - cannot happen, because a line is read only after it is written and rewritten only after it retires
     - ``long_token``

A channel that loses the pair loses no word and keeps its order.

Register access during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Access
     - Outcome
     - Bench run
   * - window write while words, occupancy or credits are outstanding
     - pending until the tile's credit counter equals the window in force, no word lost and no fill beyond either window
     - ``registers``
   * - window write right after a shrink
     - pending until the shrink's credits have returned
     - ``registers``
   * - second window write while one is pending
     - replaces the request
     - ``registers``
   * - window write of the value in force
     - clears any pending change
     - ``registers``
   * - ``GATE_FORCE`` write
     - the gates open from a cycle or two later, with no change at the ports
     - ``registers``
   * - status read during traffic
     - the values of the access cycle
     - ``registers``

Resets
------

Number the ``clk`` edges from the first one at which ``rst_n`` is low. ``n_fill_ready`` is low after edge 2, when the
top's synchronized reset starts. ``n_credit_valid`` is low after edge 3 until new beats retire, and the credits that it
shows after edges 1 and 2 belong to work accepted before the reset. Every south ready is low after edge 6, when the
tile's own reset starts, and every read ``data_valid`` output after edge 7. Numbered the same way from the first edge at
which ``rst_n`` is high, ``n_fill_ready`` is high again after edge 3 unless ``t_bist_en`` is high, and every south ready
after edge 6. The tiles leave reset three cycles after the rest of the top, one cycle before the first word of a beat
accepted at once can reach them (Buffet cluster specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Event
     - Outcome at the ports
     - Bench run
   * - ``rst_n`` alone in mid-traffic
     - readies fall as above and nothing more is accepted, everything accepted and not delivered is lost, every
       ``data_valid`` output goes low, the L2 and every L1 are empty, windows return to E, ``GATE_FORCE`` and ``ERROR`` to 0,
       and the producer restarts at 1024 line and 16 token credits
     - ``reset_core``
   * - ``rst_n`` on an idle tile with its root gate closed
     - the tile resets all the same, because the reset opens its root gate
     - ``reset_core``
   * - first cycle in which a ready is high after ``rst_n``
     - a transfer offered in that cycle is accepted normally
     - ``reset_core``
   * - transfer offered in the first cycle of the reset behind its port
     - not accepted, because the ready is already low in that cycle
     - ``reset_core``
   * - ``rst_n`` alone during a register access not yet performed
     - the access is performed after the reset, once 32 cycles have passed, if ``w_req`` is still high, so a write is either
       lost or applied after the reset
     - ``reset_reg``
   * - ``rst_n`` alone after the core performed an access
     - the access is not performed again, unless the reset starts less than one ``reg_clk`` period after the core's
       acknowledge, when the access may be performed again after the 32-cycle window, as in the row above. Otherwise
       ``w_ack`` rises for it, possibly while the reset is still asserted, and a write is lost to the reset
     - ``reset_reg``
   * - register access started in the first cycle after ``rst_n`` ends
     - performed once the 32-cycle ignore window has passed, and acknowledged normally
     - ``reset_core``
   * - ``reg_rst_n`` alone, with no access in progress
     - ``w_ack`` and ``w_rdata`` go to 0, and the core and its ports are untouched
     - ``reset_reg``
   * - ``reg_rst_n`` alone during an access
     - ``w_ack`` falls, the core completes an access it has begun, and if ``w_req`` is still high after the reset the
       access is performed again and acknowledged normally
     - ``reset_reg``
   * - register access started in the first ``reg_clk`` cycle after ``reg_rst_n`` ends
     - performed and acknowledged normally
     - ``reset_reg``

Reset the register port's master together with ``reg_rst_n``, or have it lower ``w_req`` during the reset. A master that
keeps ``w_req`` high through the reset has its access performed twice, which repeats a write and returns the current value
to a read.

BIST entry and exit
-------------------

Change ``t_bist_en`` only while ``rst_n`` is low or the core is idle (no token live, no request waiting).

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Event
     - Outcome at the ports
     - Bench run
   * - ``t_bist_en`` rises
     - ``n_fill_ready`` falls and the March C- test starts. Numbering the ``clk`` edges from the first at which
       ``t_bist_en`` is high, ``n_fill_ready`` is low after edge 2 and a passing test raises ``t_bist_done`` after edge
       2,565
     - ``bist``
   * - test complete
     - ``t_bist_done`` rises, with ``t_bist_fail`` if any bank mismatched, and ``BIST_STATUS`` shows the same with the
       failing banks
     - ``bist``
   * - ``t_bist_en`` falls
     - ``t_bist_done``, ``t_bist_fail`` and ``BIST_STATUS`` clear, ``n_fill_ready`` stays low until the next core reset
     - ``bist``
   * - ``t_bist_en`` rises again without a core reset
     - a new test starts
     - none
   * - ``rst_n`` while ``t_bist_en`` stays high
     - the test starts again from its first element after the reset. A test started or restarted by a core reset with
       ``t_bist_en`` high raises ``t_bist_done`` after edge 2,567, numbered from the first edge at which ``rst_n`` is high
     - ``bist``
   * - core reset after BIST
     - normal operation resumes with an empty L2
     - ``bist``

The register port works during BIST, so ``BIST_STATUS`` can be read before ``t_bist_en`` falls. ``t_scan_en`` is high only in
the ``shift`` mode, and after a scan shift both resets must be applied before normal operation.

Scan shift
----------

With ``t_scan_en`` high every clock gate is open, and every flop takes its scan input at each rising edge of its clock.
Chain C runs from ``t_scan_in[C]`` to ``t_scan_out[C]``, and the Buffet cluster specification lists the chains in section
Test. Shift chains 0 to 9 with ``clk`` and chain 10 with ``reg_clk``, at 10 ns or slower, and keep the other clock
still. A bit set up at ``t_scan_in[C]`` before a rising edge appears at ``t_scan_out[C]`` after L rising edges, where L
is the number of flops on the chain. It comes out inverted when L is odd, because every scan flop passes the chain on from
its inverting output. The Buffet cluster integration notes give L for each chain, in section Scan.

The chains hold flops only in the netlists. In the RTL every bit of ``t_scan_out`` is 0.
