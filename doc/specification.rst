Buffet cluster specification
============================

The buffet cluster is one row of an inference accelerator's staging storage, and the chip holds 32 of them, one for each row
of the compute array. A producer on the chip network streams 128-bit beats into a second-level buffet (L2) of eight 256 x 64
single-port SRAMs. The L2 sends each beat, one 64-bit word per cycle, over a crossbar and a broadcast spine to the tiles
named in the beat's token. Each of the eight tiles holds a first-level buffet (L1) of ``ENTRIES`` 64-bit words in flops,
which the adjacent compute array reads twice, updates once and shrinks in each cycle. Shrunk entries return to the L2 as
credits, and the L2 returns line and token credits to the producer as its lines drain.

The cluster is built in ASAP7 at 1.125 GHz (``clk`` period 0.888 ns) and signed off at SS, 0.63 V and 100 C, with hold also
checked at FF. It has two levels. The tile (``buffet_tile``) is hardened once and placed eight times as ``u_tile_0`` to
``u_tile_7``. The top (``buffet_cluster``) holds the SRAMs, the north port, the token table, the distributor with its eleven
channels, the crossbar, the spine, the register port and the memory BIST. All sizes come from the package ``buffet_pkg``.
``ENTRIES`` is 32, chosen after the first synthesis as section Sizes explains, and the rules in this document hold for any
value from 24 to 40, powers of two or not.

The ports, the registers and the outcome wherever two requests meet are given in the Buffet cluster interface.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Limit
   * - Core clock ``clk``
     - 0.888 ns (1.125 GHz)
   * - Register clock ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
   * - Scan shift
     - both clocks at 10.0 ns
   * - Clock uncertainty
     - 27 ps setup, 8 ps hold
   * - North port (``n_``) budget
     - 400 ps input and output delay
   * - South ports (``sT_``) budget
     - 320 ps input and output delay
   * - Register port (``w_``) budget
     - 2.5 ns input and output delay against ``reg_clk``
   * - Fill at the north port to readable in a tile
     - at most 8 cycles
   * - Read request to data at a south port
     - at most 4 cycles
   * - Beats accepted per cycle at full load
     - at least 0.99
   * - Reads served per cycle by the slowest tile at full load
     - at least 1.98
   * - Flops behind a clock gate
     - at least 95% at each level
   * - Tile utilization at RTL freeze
     - 58%
   * - SLVT cells
     - at most 32%
   * - Standard-cell power, idle (clocks running, no tokens)
     - at most 15% of full load
   * - Standard-cell power, two of eight tiles streaming
     - at most 45% of full load
   * - Static IR drop
     - at most 3% per rail at 1.25 times full-load power

Full load means each tile filling one word, reading two and updating one per cycle, with the SRAMs at full rate. The two
rates at full load hold for tokens of any length. The cluster has three modes, selected by two static pins.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``t_scan_en``
     - ``t_bist_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``mbist``
     - 0
     - 1
     - March C- test of the SRAMs at core clock
   * - ``shift``
     - 1
     - 0
     - scan shift, all clock gates open

Function
--------

Tokens and the L2
~~~~~~~~~~~~~~~~~

A token is a run of beats with one destination mask (``n_fill_mask``, one bit per tile), and ``n_fill_last`` marks its last
beat. The mask is constant within a token and never zero. The L2 holds 1024 lines of 128 bits, one beat each. Line L lives
in bank pair L mod 4 at row L div 4. Pair p is bank 2p, which holds word 0 (bits 63:0), and bank 2p+1, which holds word 1
(bits 127:64). A line is therefore written in one cycle, and consecutive lines fall in different pairs. Lines are allocated
in stream order around the ring of 1024. The token table has 16 entries, each holding a live token's mask and its range of
lines.

The producer holds 1024 line credits and 16 token credits after each core reset. Each beat costs a line credit, and the
first beat of a token also costs a token credit. Lines retire in order, oldest first, as soon as both words of the line have
been sent into the crossbar registers of every tile of its token, and up to two lines retire per cycle. A token entry
retires in stream order, in the cycle after its token is closed and its last word has been sent. The credits of retired
lines and entries go back on ``n_credit_valid``. The counts are three bits wide, but the design returns at most two line
credits and one token credit in a cycle, and credits that have to wait go back in later cycles. Because lines retire as
they are sent, a token may be far longer than the L2.

In the cycle after the oldest unfinished token finishes, only that token's own end counts as the retirement frontier. A
younger token's lines that were already sent can therefore retire one cycle late, which costs no credit.

``n_fill_ready`` is low only during a core reset, during memory BIST and after it until the next core reset. Protocol errors
(a beat with no free line, a token with no free entry, a zero mask, a mask that changes inside a token) set flags in the
``ERROR`` register and never stall the port.

Distribution
~~~~~~~~~~~~

The distributor delivers each word of a token, in stream order, to all tiles of its mask in the same cycle, so the tiles of
a token move in lockstep. It has eleven channels. A channel holds one token, the next line to read, its position in the
token and a read-ahead buffer of two lines (256 bits).

A token is unfinished from its acceptance until all of its words have been sent. It is first in line when its mask is
disjoint from the mask of every older unfinished token. First-in-line tokens therefore have disjoint masks.

At most one token per cycle is given a free channel. A first-in-line token may always take one. A token that is not
first in line may take one only while the free channels, less the one it takes, still number at least the tiles that no
first-in-line channel holds, and it then reads ahead. First-in-line tokens have disjoint masks, so each one that appears
needs one of those tiles, and a channel is always left for it. While the limit allows, every waiting token is eligible
and the oldest is served, so tokens read ahead in age order, in up to ten channels when first-in-line channels hold all
eight tiles.

The token whose first beat is in the north port register takes a channel at the end of that cycle if it is first in
line, or if read-ahead is allowed and no token waits in the token table. Otherwise the oldest eligible token waiting in
the token table is served. The token table keeps the two oldest unfinished tokens of each tile, registers every entry's
standing for the cycle ahead, and registers its pick. A waiting token therefore takes its channel in the cycle after it
becomes eligible, and the table can allocate in consecutive cycles.

A channel reads the lines of its token in order, each in one access to both banks of its pair at one row, once the line
has been written and its buffer has room for it (a read in flight counts). A first-in-line channel counts its send slot
as room already when the slot holds only its line's second word and every tile of its mask holds at least two L1
credits, because that word then surely leaves in the next cycle, before a line granted in that cycle arrives. The
two-credit flag of a tile is low while a window change waits and in the cycle after a window request is written, so it
is never high in a cycle in which a new window comes into force and takes the credits away. It sends
one word per cycle into the crossbar registers of all tiles in its mask when three conditions hold:

* it has the word, either buffered or arriving from the SRAM in that cycle through the buffer's bypass,
* each tile of the mask holds an L1 credit,
* its token is first in line.

A token that read ahead therefore sends its first word in the cycle after the last word of the older tokens it overlaps,
as long as its first line is in its buffer by then, three cycles after it becomes eligible if its pair grants at once.
At full load few tokens wait and channels are free, so each waiting token takes a channel as soon as it is the oldest. A
chain of one-beat tokens fills each tile at one word per cycle.

Each pair grants one access per cycle. The line write wins, then a first-in-line channel with an empty buffer reading
the line written in the previous cycle, then the oldest channel by token age. Only one line is written per cycle, so the
second rule serves at most one channel, and it lets an isolated beat pass channels that are draining long tokens. A
channel that reads ahead has no word due, so the second rule leaves it out. A streaming channel needs its pair only
every second cycle and asks for it up to two cycles before the line is due, so a grant lost to the write and one lost to
an older channel cost it no word. At full load one pair is written and one is read in an average cycle.

The distributor keeps one L1 credit counter per tile, reset to the window in force (``ENTRIES``). A word takes a credit from
each tile of its mask in the cycle it enters the crossbar registers, and ``x_credit_count`` adds credits back. For every
tile, the counter, the words in flight, the occupancy and the unreturned credits add up to the window in force at all times.
``x_wake`` is high for a tile in each cycle in which a channel holds a token whose mask includes that tile, and for one
cycle after that token finishes. It is therefore high at least one cycle before a word can reach the tile.

A tile whose compute array stops shrinking stops its own tokens only. Those tokens keep their channels, and read-ahead
can give channels to more of them, but it always leaves a channel for each tile that no first-in-line channel holds, so
a first-in-line token of any other tile takes a channel at once. Lines and token entries retire in order, though, so
every line written after that tile's oldest unsent line stays allocated, as does every token opened after its oldest
unfinished token. After at most 1024 further lines or 15 further tokens the producer runs out of credits and every tile
stops. The compute array must never make a tile's shrink wait for data that lies more than 1024 lines or 15 tokens
further on in the stream.

The tile
~~~~~~~~

The L1 is ``ENTRIES`` x 64 flops with one clock gate per entry. The head and tail pointers count modulo 2 x ``ENTRIES``, so
they carry a wrap bit. An entry's physical index is its pointer modulo ``ENTRIES``, and the occupancy is tail minus head.
Fills arrive one word per cycle through the tile's input register and are written at the tail. Credits keep a fill from ever
passing the window.

Each of the request ports ``rd0``, ``rd1`` and ``up`` has a request register (slot 0) and a check slot (slot 1). On
acceptance the request register captures the offset, the update data and a snapshot of the head in force. The snapshot
includes every shrink accepted in an earlier cycle and excludes a shrink accepted in the same cycle. In the next cycle the
pointer p = snapshot + offset is formed and checked. With E = ``ENTRIES``, the entry is filled when 1 <= (tail - p) mod 2E
<= E. A filled request goes on at once. A request that is not filled, or an update that the ordering rule holds, stays in
slot 1 with its pointer and is checked again in every cycle. Requests of one port leave in the order they were accepted.

Ready is registered. It is low exactly while a request stays in slot 1, from the cycle after the check that kept it there,
so at most one more request waits in slot 0. Ready rises in the cycle after the held request leaves, even if slot 0 is still
full, because the waiting request moves up in that cycle. The waiting request is checked in the cycle after the held one
leaves, so a read waiting behind a held read returns its data one cycle after the held read's at the earliest.

Three rules order reads and updates of one physical entry:

* A read never waits for an update. When it leaves slot 1 while an older update of the entry is still in slot 0 or slot 1,
  counting an update that leaves slot 1 in the same cycle, it returns that update's word, and of two such updates the
  younger one's (read after write).
* An update leaves slot 1 only when no older read of the entry stays in a read slot after that cycle (write after read).
* Of a read and an update accepted in the same cycle, the read is the older, so it returns the old word.

The write-after-read rule needs a check only against a read that waits in slot 0 behind a held read of its port. The oldest
waiting read of a port stays in its slot only while its entry is unfilled, which holds the update too.

A read that leaves slot 1 at the end of cycle k samples the array in cycle k+1 through the first mux level, which is
registered, passes the second mux level into the output register at the end of cycle k+2, and is on the port in cycle k+3.
An update that leaves slot 1 at the end of cycle k is written into the L1 at the end of cycle k+1.

A request whose offset is at or beyond the window is an offset error. The tile registers ``x_window`` at its edge, so a new
window applies to the checks from the cycle after it reaches the tile. The offset is judged against the window in force in
the cycle in which the request moves into its check slot. Such a request is not held by its own check, but it moves into
slot 1 in order behind the earlier requests of its port. Such a read returns data 0 in its turn among the reads of its port,
and such an update is dropped. ``x_error_offset`` pulses once in each cycle in which such a request moves into its slot, so
a read and an update that move in together give one pulse. A request held in slot 1 for its fill whose pointer lies at or
beyond the window in force, counted from the head, leaves as an offset error in the same way, two cycles after the window
reaches the tile.

A dropped update orders nothing, so no read takes its word. The read-after-write compare knows a dropped update by its
error flag and not by its entry, because the tile forms a request's entry as the head entry plus the offset, wrapped once. When
``ENTRIES`` is not a power of two, an offset at or beyond ``ENTRIES`` wraps onto an entry that a read of a filled word can
use (at 24 entries, offset 24 names the head entry). When ``ENTRIES`` is a power of two, as at 32, no read of a filled
entry can meet a waiting dropped update of its entry. Take the update's head snapshot h and offset u, with W <= u <=
``ENTRIES`` - 1 for the window W in force. A read checked while the update waits was accepted no earlier, so its pointer p is
at least h, and it is filled only while p lies below the tail. Every shrink accepted from the update's cycle on holds its
credits until the update has left slot 1, so the tail stays at or below h + W while the update waits. Then p + 1 <= h + u
<= p + ``ENTRIES`` - 1, and p and h + u name different entries. This holds while the window does not rise above u during
the wait. A raised window can bring such a read to the update's own entry, and the error flag then keeps the read from
taking the dropped word.

The testbench watches for such a read in every run, and reports one as a mismatch when ``ENTRIES`` is a power of two. Its
case for other sizes in ``tile_cases`` meets the read with a dropped update held behind another update, and at 24 and 40
entries every run of the testbench passes (``make entries-bench``). At 32 the error flag in that check cannot change what
the ports see, so a mutant that sticks the flag at 0 survives the mutants check.

A shrink accepted in cycle c advances the head at the end of cycle c+1 by the smaller of its count and the occupancy in
cycle c+1, which includes the words readable in cycle c. A count above the occupancy frees the whole occupancy and pulses
``x_error_shrink`` in cycle c+2. ``s_shrink_ready`` is the tile's registered internal reset, so one shrink is accepted per
cycle whenever the tile is out of reset.

The token engine turns freed entries into credits. It sends the credits of a shrink only after every read and update
accepted in or before the shrink's cycle has left slot 1, so an entry that a waiting request points to cannot be refilled
and the check of a held request stays exact. A shrink accepted in cycle c with nothing to wait for shows on
``x_credit_valid`` in cycle c+3. A shrink that waits has its credits on the port 2 cycles after the last request it waits
for leaves its slot. The credits of several shrinks may come back in one ``x_credit_count``. A shrink waits for at most two
requests per port, so the engine holds at most seven groups of waiting credits (six distinct waits and one arrival).

The south request registers and the tile's root enable register are clocked by the ungated ``clk``, ahead of the root clock
gate, so a request to an idle tile is captured on the edge that accepts it. The root enable register loads the raw south
valids, ``x_wake``, ``x_fill_valid``, ``x_gate_force``, the reset and the busy state. ``x_wake`` opens the gate in time for
the input register to capture a word, and ``x_fill_valid`` keeps it open for the L1 write one cycle later. The tile is busy
while a request is in a slot or a mux stage, a fill is in the input register, credits are pending or a shrink register is
full.

The root enable is high in the cycle after any cycle in which a read or update ready is low, and low in the cycle after
three quiet cycles. A quiet cycle has the reset released, no south valid, no ready low, no read waiting for its data, no
``x_wake``, ``x_fill_valid`` or ``x_gate_force``, and no ``data_valid``, ``x_credit_valid`` or error pulse. A word on
``x_fill_valid`` is captured only when the root enable is high in its cycle, so a word offered without ``x_wake`` shows the
gate at the pins. It is lost after three quiet cycles and written while a request is held, and the tile's own testbench
checks both rules this way.

Register port
~~~~~~~~~~~~~

The west register port is a four-phase handshake in the ``reg_clk`` domain. The master raises ``w_req`` with ``w_write``,
``w_addr`` and ``w_wdata`` stable, waits for ``w_ack``, takes ``w_rdata`` after a read, lowers ``w_req`` and waits for
``w_ack`` to fall before its next request. On the ``reg_clk`` side a small state machine captures the request into holding
registers, raises a request to the core, and on the synchronized core acknowledge captures the read data, raises ``w_ack``
and drops the request. It lowers ``w_ack`` only after the core acknowledge has fallen and ``w_req`` has fallen, so ``w_ack``
is held until ``w_req`` falls.

The core side receives the request through a two-flop synchronizer, performs the access once, raises its acknowledge and
holds the read data stable while the acknowledge is high. It lowers the acknowledge when the synchronized request falls. The
holding registers and the read data cross as qualified data, used only under the synchronized handshake. The acknowledge
is gated by the core's synchronized reset before it enters the ``reg_clk`` synchronizer, so ``w_ack`` cannot rise for an
access acknowledged after the reset began. An acknowledge given just before a core reset can still reach ``w_ack`` during
the reset, and the write of that access is lost with the reset.

After a core reset ends, the core side ignores the request for 32 ``clk`` cycles (28.4 ns). The ``reg_clk`` side needs at
most three of its periods to see an acknowledge that lasts at least one ``reg_clk`` period before the reset and withdraw its
request, so an access answered that way is not performed again.

The register file is in the ``clk`` domain. It holds the window of each tile, the clock-gate overrides, the L2 and tile
status, the error flags and the BIST status. Reads have no side effects. A window write takes effect once the tile's credit
counter equals the window in force, which means that the tile holds no word and owes no credit.

Memory BIST
~~~~~~~~~~~

``t_bist_en`` is a static mode pin, registered once inside, and it changes only while ``rst_n`` is low or the core is idle.
The BIST engine becomes active in the cycle after the registered pin goes high and stays active until the next core reset.
While it is active it owns all eight SRAMs and ``n_fill_ready`` is low. The engine tests the eight banks in parallel with
the words 0 and all ones in six elements: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). That is ten
operations per row over 256 rows, and the Buffet cluster interface, section BIST entry and exit, gives the edge after
which ``t_bist_done`` rises. ``t_bist_fail`` rises with it on any mismatch, and both hold until ``t_bist_en`` falls,
which clears them with the failing-bank field. Read ``BIST_STATUS`` before ``t_bist_en`` falls. A new rise of
``t_bist_en`` without a core reset starts a new run. After the test the SRAMs stay with the engine, disabled, so
``n_fill_ready`` stays low and the L2 contents are undefined until the next core reset.

The engine's row, chip enables and write enables are merged with the functional ones by an OR, which keeps the row path
short. This is safe because the functional side drives zeros while the engine is active.

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` each pass a two-flop synchronizer in their own domain, with the pin sampled as data. Every flop
has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one. The north port registers the
synchronized core reset once (``copy_rst_n``) for the rest of the top. Each tile takes that copy through a register of its
own in the top, placed beside the tile, and registers it twice more inside, at the pin and once more for its internal reset.
The long reset wire across the strip therefore ends in the top, and the tile's reset fan-out has a cycle to itself. A tile
enters and leaves reset three cycles after the rest of the top. Every ready, and the core acknowledge, is the registered
value gated by the synchronized reset behind it, so it falls in the first cycle in which that logic is in reset.

The later tile reset is safe at the boundary. After the reset, the first word of a beat accepted in the first cycle in
which ``n_fill_ready`` is high reaches a tile one cycle after that tile left reset. Before its own reset, a tile can still
return credits, error pulses and a nonzero occupancy from work accepted earlier, for at most 4 cycles after the top's reset
starts. The minimum ``rst_n`` length holds the distributor's credit counters and the register file in reset longer than
that, so nothing of it survives the reset. The register port ignores requests for 32 cycles after a core reset, so no
window or override write reaches a tile that is still in reset, and memory BIST uses no tile.

Gated flops still need a clock edge to reset. The tile's root enable and every leaf enable over flops with a reset include
the reset, and the tile's internal reset lasts at least 3 cycles after its root gate opens. ``rst_n`` must be low for at
least 8 ``clk`` cycles, which gives that, and ``reg_rst_n`` for at least 3 ``reg_clk`` cycles.

A core reset empties the L2 and the L1s, restores the windows, the overrides and the error flags, and restarts the
producer's credits at 1024 and 16. A register reset returns the handshake to idle and leaves the core untouched. The
Buffet cluster interface, section Resets, gives what each reset alone does at the ports.

Pipeline budgets
----------------

Fill to readable
~~~~~~~~~~~~~~~~

A word is readable in cycle R when a read of it accepted in cycle R returns its data in cycle R+4. A beat is readable when
both of its words are. The limit of 8 cycles applies to a beat whose tiles have no earlier word waiting in the L2, in a
channel or in flight, and hold credit. Cycle 0 is the cycle in which the north port accepts the beat.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Stage
     - Place
   * - 0
     - north port register captures the beat, with the pair's write enable and row
     - middle of the strip
   * - 1
     - line written into its pair, token table and channel allocation registered
     - SRAM pair
   * - 2
     - channel reads the line, its row from the pair arbiter
     - SRAM pair
   * - 3
     - SRAM data, word 0 through the bypass and crossbar into the crossbar register, credit taken, word 1 into the buffer
     - middle of the strip
   * - 4
     - word 0 along the spine into the tile input register, word 1 into the crossbar register
     - spine, tile north edge
   * - 5
     - word 0 written into the L1 and the tail advanced, word 0 readable
     - tile
   * - 6
     - word 1 written, beat readable
     - tile

The design gives 6 cycles, or 7 when another token takes the channel allocation slot in cycle 1, against the limit of 8. The
spare cycle is kept for a repeater register on the spine if the far tiles need it, and no other stage may be added. Cycle 2
relies on the fresh-line priority of the pair arbiter, since no write can take the pair in that cycle (the next line goes to
the next pair). In simulation a single beat into idle tiles is readable after 6 cycles, and one-beat tokens to an idle tile
are readable after at most 6 cycles while six channels drain long tokens.

Read pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - request register (slot 0) captures the offset and the head snapshot
   * - 1
     - pointer formed, window and fill check, registered into slot 1
   * - 2
     - L1 sampled through the first mux level, registered
   * - 3
     - second mux level into the output register
   * - 4
     - data and data valid on the port

The limit of 4 cycles, with no spare, holds for every read of a filled entry accepted while no earlier request of its port
is held. The bench's ``read_latency`` figure is measured over all such reads.

A read takes the word of an older update of its entry that still waits in the update port, which forwards the word in
place of the entry. In the cycle in which the read leaves slot 1, ``request_order`` compares its entry with the waiting
updates that its count of older updates covers (a count of 1 covers the oldest, 2 covers both) and registers the youngest
match. Offset errors take no part in the compare. In the next cycle the first mux stage loads the forwarded word into the
register of group 0 and selects group 0 for the second level, so the output register's path is unchanged. The word is in the
update slot's data register when the matching update was in slot 1, or in slot 0 with slot 1 empty, since it moves up in
that cycle. Otherwise it is in the request register, which cannot take a new update while slot 1 holds one. A forwarded
update is never dropped afterwards. Its entry is filled and cannot be refilled before the update is written, because later
shrinks hold their credits, and a request expires under a lower window only while its entry is unfilled.

A held read returns its data 4 cycles after the cycle in which its entry became readable, or later if it waits for an
earlier read of its port.

Burst queueing
~~~~~~~~~~~~~~

Each tile takes one word per cycle, so later beats of a back-to-back burst queue at two cycles per beat. Beat j of a burst
whose first beat is accepted in cycle 0 is accepted in cycle j and readable in cycle 6 + 2j, which is 6 + j cycles after its
own acceptance. Only the first beat of such a burst is held to the limit of 8 cycles.

Credit round trips
~~~~~~~~~~~~~~~~~~

An L1 credit travels from the distributor to the tile and back as follows. Cycle k is the cycle in which a word enters the
crossbar register and takes its credit.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - k
     - word into the crossbar register, credit taken
   * - k+1
     - spine, tile input register
   * - k+2
     - word written into the L1 and readable, earliest read and shrink of it accepted
   * - k+3
     - shrink frees the entry, the reads accepted with it leave slot 1
   * - k+4
     - freed entries registered in the token engine and released
   * - k+5
     - ``x_credit_valid`` and ``x_credit_count`` on the tile's port
   * - k+6
     - the credit counter holds the credit, and a new word may take it

If the compute array shrinks an entry D cycles after it becomes readable, a credit is away for 6 + D cycles. At one word per
cycle a tile keeps full rate while 6 + D is at most its window. With 32 credits, D may reach 26 cycles (18 at ``ENTRIES`` =
24). The full-load workload shrinks each entry when its read data returns, 4 cycles after it became readable, so its loop is
10 cycles against 32 credits.

The producer's loop crosses the network budget of 400 ps in each direction. Each crossing fits in one cycle (400 ps of the
861 ps left after uncertainty), so the network adds one cycle each way.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - beat crosses the network, north port register captures it, line credit spent
   * - 1 to 4
     - line written and read, word 0 sent in 3 and word 1 in 4, the line retires
   * - 5
     - ``n_credit_valid`` on the port, crosses the network, the producer registers it
   * - 6
     - the producer may spend the credit on a new beat

A line credit is therefore away for about 6 cycles when nothing queues, which simulation of a single beat confirms (its
first credit is on ``n_credit_valid`` 5 cycles after acceptance). At one beat per cycle the producer needs 6 credits for the
loop, so 1024 leave about 1,018 lines for tiles that drain more slowly than the stream. A token entry retires in the cycle
after its last word is sent, so a one-beat token's credit is away for about 7 cycles. At most one token opens per cycle, so
16 token credits cover the loop twice over.

Timing budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock plan lines up the tile's registers with the top's, so each tile port budget is the top's share of one 888 ps
register-to-register cycle, less the 27 ps uncertainty. Figures are at the slow corner (RVT, 0.63 V, 100 C) with the kit's
M5 wire figures.

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 46

   * - Group
     - Ports
     - Budget outside the tile
     - Derivation
   * - Spine inputs
     - ``x_fill_*``, ``x_wake``, ``x_window``, ``x_gate_force``, ``rst_n``
     - 480 ps
     - The top's register clock-to-output of about 125 ps plus up to 250 um of repeated spine at 190 to 270 ps gives 335 to
       420 ps after the 5% derate. The tile keeps 381 ps. ``x_window`` ends in a register at the edge, because through the
       offset check to the request ready register it missed by 22 ps on the first routed tile (run tile-11). ``rst_n``
       also ends in a register at the edge, because through the root enable it missed flat timing by 36 ps (run
       cluster-19).
   * - Spine outputs
     - ``x_credit_*``, ``x_occupancy``, ``x_error_*``
     - 540 ps
     - The path from the tile's output registers to its north pins needs about 260 ps and gets 321 ps (271 ps worst on the
       placed tile). The top keeps 540 ps for the spine plus the credit counter's add and compare, about 390 to 470 ps.
   * - South
     - ``s_*``
     - 360 ps
     - the top's 320 ps plus its port buffer and short wire (a BUFx2 at 2 to 4 fF takes 33 to 41 ps)
   * - Scan
     - ``t_scan_in``, ``t_scan_out``
     - 355 ps
     - 40% of the period, the same share as in the shift mode

Minimum delays are 0. Inputs are driven by a BUFx2, and the loads are 10 fF on the ``x_`` outputs and 4 fF on the ``s_`` and
``t_`` outputs. In the ``shift`` mode every port gets 4 ns. A path between ``clk`` and ``reg_clk`` is bounded by one period
of the capturing clock, and each reset input by one period of its own clock.

Floorplan
---------

The cluster is a strip of SRAMs and distribution logic along the north edge over a row of eight tiles along the south edge.
Data flows from the north port in the middle of the north edge, through the SRAM pairs and the crossbar in the strip, down
the spine into the tiles and out of their south edges into the compute array. The floorplan scripts read the tile and SRAM
sizes from their views and derive every position below, so the figures follow the synthesized design.

Sizes
~~~~~

The tile core is sized from the synthesized cell area at 58% utilization and is twice as tall as wide. The figures below
are those of the tile's floorplan stage, from the synthesis of run tile-6 in the run table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Derivation
   * - Tile cell area
     - 2,469.9 um\ :sup:`2` in 19,725 cells from synthesis, against the plan's estimate of 22,000 cells and 2,640
       um\ :sup:`2`
   * - Tile core area
     - 2,469.9 / 0.58 = 4,258.4 um\ :sup:`2`
   * - Tile core
     - width w with 2w x w = 4,258.4 gives w = 46.14 um, rounded up to 855 sites of 0.054 um (46.17 um) and 342 rows of
       0.27 um (92.34 um), 4,263.3 um\ :sup:`2` at 57.9%
   * - Tile die
     - core plus a pin margin of four rows (1.08 um) on each side, 48.33 x 94.50 um
   * - Tile after placement
     - 18,626 cells and 2,644.9 um\ :sup:`2` (62.0% of the core) in run tile-6, with its setup slack at +2 ps
   * - Tile pitch
     - tile width plus a 6 um channel, snapped down to the 0.432 um placement grid, 54.00 um, which leaves channels of
       5.67 um
   * - Die width
     - 8 x 54.00 - 5.67 = 426.33 um of tiles plus a 1.08 um margin at each end, snapped up to the grid, 434.59 um
   * - Die height
     - 1.08 um margin, south port strip of 12 rows (3.24 um), 2.16 um halo, tile 94.50 um, 2.16 um halo, snapped up to the
       2.16 um grid at 103.68 um, then the 72 um top strip, snapped up to 177.12 um in all
   * - Cells in the cluster
     - 8 x 18,626 + 39,893 = 188,901 placed (tiles of run tile-6, top of run cluster-4), 1.1% under the target of about
       191,000

The top is far larger than the plan's estimate of 15,000 cells. Its synthesis for run cluster-4 gave 36,041 cells, with
5,081 flops, and placement brought it to 39,893 cells. The tile came out smaller than planned (19,725 cells synthesized
against 22,000), which makes up the difference. ``ENTRIES`` stays at 32. At 34 entries the first read mux level
grows from four groups of eight entries to five and the tile synthesizes about 2,100 cells larger, which puts the cluster
near 210,000, while 31 entries saved nothing after placement (record Setting ENTRIES).

Run cluster-4 had ten channels and kept two holders of each tile in the token table. The eleventh channel, the third and
fourth holders and the registered standing of each entry add 428 flops (5,675 against 5,247) and about 3,400 cells (10.5%
of the cell area) to the top without its tiles and SRAMs, by a synthesis to ASAP7 RVT cells before placement. The cluster
then comes to about 192,300 cells, 0.7% over the target.

The first estimate of about 430 x 160 um took the tile die equal to its core and a top strip of about 60 um. With a
60 um strip the die was 434.59 x 164.16 um, and the band between the tile tops and the 42 um SRAMs was 17 um tall. On
global route of run cluster-9 that band could not carry the spine and the read buses east and west, since over the
SRAMs only M6 runs east and west: 100 um nets along the band were routed down a tile channel, along the port strip and
up again, on 200 um of M2 and M3, and setup missed by 0.692 ns. The strip is now 72 um, which gives a 29 um band and a
die of 434.59 x 177.12 um, 7.9% taller than at 60 um. Run cluster-10 then routed globally in under a minute with no
overflow, on 595,000 um of wire against 792,000, and met setup at global route (record Top clock tree and global
route).

Tiles and channels
~~~~~~~~~~~~~~~~~~

The tiles stand in one row along the south edge, in order 0 to 7 from west to east, with 5.67 um channels between them
against the limit of 10 um. The row is centered, so tile 0 starts 3.89 um from the west edge. A strip of 12 standard-cell
rows under the tiles holds the top's buffer at each south port, because every top port needs a buffer and the ``sT_``
ports are otherwise wired straight to the tile pins. The band of the tiles, with a 2.16 um halo above and below, has no
rows and carries a placement blockage, so the channels carry only wires (record Top placement).

Each tile has 223 south pins at ``ENTRIES`` = 32 (226 at 40), on M5 along its south edge in the order read 0, read 1,
update, shrink. At the minimum pitch of two M5 tracks they need 21 um of the 48.3 um edge. The ``x_``, ``t_``, ``clk`` and
``rst_n`` pins, 93 in all, are on the tile's north edge, under the spine. The top's ``sT_`` ports lie on the south die edge,
each directly under its tile pin, on M5.

SRAM pairs and pin channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit macro ``fakeram_256x64`` is 16.72 x 42.0 um and has all 139 signal pins on its left edge, on M4 at a pitch of 0.288
um. Pair p is centered over tiles 2p and 2p+1. In each pair the low bank (word 0) is mirrored so that its pins face the high
bank's across the pin channel. The SRAM row lies at the top of the core, from 120.96 to 162.96 um.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Derivation
   * - Pin channel
     - 10 um planned, 10.50 um as placed after the banks snap to the grid, so a pair is 43.94 x 42.0 um
   * - Nets into one pin channel
     - 128 write data, 128 read data, 8 row address common to both banks, 2 chip enables, 2 write enables, 2 clocks,
       270 in all
   * - Vertical tracks in 10.50 um
     - 291 on M3 (0.036 um pitch) and 218 on M5 (0.048 um pitch), 509 in all
   * - Track use
     - 270 of 509, 53%, with M5 also free over the macros (their blockage stops at M4)
   * - Channel contents
     - the pair's row address register and the hold buffers on the SRAM inputs (50 ps hold at the macro)
   * - Pair spacing
     - two tile pitches, 108.0 um center to center, 64.06 um between pairs

The pairs sit 108 um apart, more than two bump pitches, so no bump cell carries more than one pair. The gap between pairs
1 and 2, at the middle of the strip, holds the north port register, the token table, the distributor, the channel buffers
and the crossbar registers.

Strip and spine
~~~~~~~~~~~~~~~

The top strip runs from 103.68 um to the north edge, 60.48 um. The SRAM pairs fill its northern 42 um, and its southern band
of 17.28 um carries the spine and the standard cells between the pairs. The write bus and the four pairs' read buses run
along the strip to the middle. The spine runs east and west from the crossbar registers along the southern band and drops
into each tile's ``x_`` pins. It carries 88 signals for each tile, so the widest cut, beside the middle, carries 352. The
band offers 360 M4 and 270 M6 tracks, so the spine takes 56% of them, and M6 over the SRAMs is free as well.

The distributor sits in the middle of the strip. Run cluster-4 placed it at a density of 0.60, which packed the channels,
crossbar registers and token table between the middle SRAM pairs and met setup (+1 ps), where a density of 0.33 had spread
it along the strip and missed by 86 ps (record Top placement). The flow places
the top at the utilization of its rows plus 0.35.

The register file sits at the west edge with the register port. Its paths to the eastern tiles (``x_occupancy``,
``x_error_shrink``, ``x_error_offset``, ``x_gate_force``) cross about 420 um, the longest in the top. They carry status and
configuration on no latency budget, so the top may register them once in the middle of the strip.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Pins
   * - North, middle 60 um
     - ``n_`` ports, ``clk``, ``rst_n``
   * - North, west of the network port
     - ``t_scan_en``, ``t_bist_`` ports
   * - North, over tile T's scan pins
     - ``t_scan_in[T]``, ``t_scan_out[T]``
   * - North, over the middle of each half of the strip
     - ``t_scan_in[8]``, ``t_scan_out[8]`` (west) and ``t_scan_in[9]``, ``t_scan_out[9]`` (east)
   * - West, beside the strip
     - ``w_`` ports, ``reg_clk``, ``reg_rst_n``, ``t_scan_in[10]``, ``t_scan_out[10]``
   * - South
     - ``sT_`` ports, each under tile T's pin

Tiles route on M1 to M6 and the top on M1 to M7, so the top crosses the tiles on M7 only. M8 and M9 carry power.

Clocking
--------

The top's ``clk`` tree has two parts. A trunk of buffers, laid by the clock tree stage rather than built by the tree
builder, runs from under the clock pin at the north edge down to the port strip under the tiles and along it as a binary
tree, with one buffer under each tile that drives the tile's clock pin over the tile on M7. The band just above the tiles
is avoided because every spine wire drops to the tile pins there, and trunk nets laid in it took detours of up to 290 ps at
global route. The tree builder makes the rest, the trees of the top's registers and clock gates, with SLVT buffers.

The tile's own insertion delay, read from its routed timing view, is about 286 ps at SS and 182 ps at FF (the middle of
the view's early and late clock tree paths). The top's register tree is delayed by whole buffers ahead of its root until
the tile registers and the top's registers are clocked together at both corners, so the tile clock pins are reached
earlier than the top's registers by the tile's insertion delay. The SRAM clock pins are taken off the net before the
tree is built and hung afterwards on the nearest ungated net of the register tree, each with buffers of its own until it
lies at the registers' mean. The ``reg_clk`` tree serves the register port at the west edge only. The tile's port
budgets, in section Timing budgets of the tile, rest on this common clock.

The tile has a root clock gate fed by the root enable register, and behind it leaf gates for each L1 entry and each pipeline
register. The top has leaf gates for each register group. ``GATE_FORCE`` bit 8 forces them open, except the gates of the
read-ahead buffer slots, because such a gate is the slot's only hold and forcing it would need about 5,900 more cells. Gate
enables come from registers, so they settle a cycle early. The exceptions are the port registers' leaf gates (the north port
register on ``n_fill_valid``, the south request registers on their own valids, the credit counters on
``x_credit_valid``), which use the valid directly. Every gate takes ``t_scan_en`` as its test enable. At least 95% of the
flops of each level sit behind a clock gate.

Power
-----

Grids
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Layers
     - Use
   * - Tile
     - M1, M2
     - rails along the rows
   * - Tile
     - M5, M6
     - straps at a 2.7 um pitch on M5 and 5.4 um on M6, with the tile's supply pins on M6
   * - Top
     - M1, M2, M5, M6
     - the same pattern as the tile over the strip and the south port strip
   * - SRAMs
     - M5, M6
     - straps at a 2.16 um pitch over each bank, from its M4 rails up to M7
   * - Top
     - M7
     - straps at a 5.4 um pitch over the whole die, tied to the tiles' M6 pins, the strip's grid and the SRAM straps
   * - Top
     - M8, M9
     - mesh at a 12.5 um pitch, with M8 at twice the density and 2.0 um wide (against 1.6 um) over the SRAM row

VDD and VSS bumps each lie on their own 50 um grid, the VSS grid offset from the VDD grid by half a pitch, which gives 27
VDD and 24 VSS bumps over the die. The drop analysis feeds each bump at points along the M9 straps under its 16 um pad.

IR drop split
~~~~~~~~~~~~~

Static drop is proportional to current. The limit of 3% at 1.25 times full-load power is therefore 3% / 1.25 = 2.4% at full
load. A tile cell sees the top's drop and its own added together, so the 2.4% is split between the levels per rail.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Full load
     - 1.25 times full load
     - At 0.63 V, full load
   * - Tile
     - 0.4%
     - 0.5%
     - 2.5 mV
   * - Top
     - 2.0%
     - 2.5%
     - 12.6 mV
   * - Together
     - 2.4%
     - 3.0%
     - 15.1 mV

The SRAM pairs are the densest load, 6.0 mW in 1,845 um\ :sup:`2` (3.3 W/mm\ :sup:`2`). The pairs are spread one over each
pair of tiles, the SRAM straps and the doubled M8 carry their current, and the bumps are fed as points. The early grid
analysis of the top, before placement, loads every SRAM at 3.0 mW and every tile at 11.5 mW (the slow-corner figure of the
placed tile with default activity), 116 mW in all. It gives 8.0 mV (1.27%) on each rail against the top's share of 2.0%
(record Early grid analysis of the top). A first grid without the SRAM straps gave 2.79% on VDD. These figures are
estimates, because they rest on the SRAM's typical-only view and on default activity, and the top's own cells draw nothing
in them.

SRAM power and power groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM counts 3.0 mW in a cycle in which it is enabled and 0.2 mW in any other cycle. The project's power reports and the
drop maps at 1.25 times full load use these figures in place of the kit view's. The kit view charges its clock energy on
every edge whatever ``ce_in`` is, about 3.16 mW per SRAM at 1.125 GHz, which is near the full-rate figure, so the sign-off
power and drop checks take the view as it is. The SRAM view is typical only, so the figures that rest on it are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Contents
   * - Clock
     - clock tree buffers and clock gates
   * - Sequential
     - flops
   * - Combinational
     - all other standard cells
   * - Memory
     - the eight SRAMs at the counted figures

Standard-cell power is the sum of the first three groups, and the idle and two-tile limits compare it with full load. At
full load and in two-tile streaming one pair is written and one is read in an average cycle, so four banks are enabled and
the memory group is 4 x 3.0 + 4 x 0.2 = 12.8 mW. Idle it is 8 x 0.2 = 1.6 mW. The drop analysis counts all eight SRAMs
enabled, 24 mW, which bounds the workload.

Power is reported for idle, two-tile streaming and full load, from the bench runs ``idle``, ``stream`` and ``workload``.

Test
----

Every flop is a scan flop, and every chain stays within one clock domain. Each tile has a chain of its own between a pair
of top-level ports. The scan stage splits the top's ``clk`` flops by x position into two chains of nearly equal length,
west to east, and puts the ``reg_clk`` flops on a third. No chain may hold more flops than a tile's chain, which is then
the longest and sets the shift time of a load. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 48

   * - Chain
     - Pins
     - Clock
     - Contents
   * - T (0 to 7)
     - ``t_scan_in[T]``, ``t_scan_out[T]``
     - ``clk``
     - tile T
   * - 8
     - ``t_scan_in[8]``, ``t_scan_out[8]``
     - ``clk``
     - the top's ``clk`` flops in the western half of the strip
   * - 9
     - ``t_scan_in[9]``, ``t_scan_out[9]``
     - ``clk``
     - the top's ``clk`` flops in the eastern half of the strip
   * - 10
     - ``t_scan_in[10]``, ``t_scan_out[10]``
     - ``reg_clk``
     - the ``reg_clk`` flops

The port width is ``SCAN_CHAINS`` in ``buffet_pkg``. In the RTL each tile's chain is connected between its two ports,
and ``t_scan_out[8]`` to ``t_scan_out[10]`` are tied to 0. The scan stage stitches the top's flops between the ports of
chains 8 to 10 in a serpentine over their part of the strip, and gives each of their ports the buffer that every other
top port has, since placement's port buffering leaves out an unread input and a tied output. The crossbar data
registers, which placement then moves beside their crossbar gates, are taken out of their chains and spliced back as one
run after the flop nearest the first of them, so all 512 end up on one of the top's two ``clk`` chains, which is
therefore the longer of the two.

Memory BIST is RTL in the top, as described under Function.

Simulation uses the project's own model of the SRAM macro, because the kit's model ORs each write into the old word. In the
project's model a write replaces the word, a read gives the stored word in the next cycle, and a read while the bank is
disabled gives X. An unknown chip enable, write enable or address while the bank is enabled corrupts every word, so that a
control fault cannot pass unseen.

Protocol model-check
--------------------

The protocol is model-checked in two Murphi models, which ``make model`` runs with rumur outside CI, compiled with -O2 and
stopped after 300 s. Both run at the smallest size at which requests collide.

The message model has one rule per message or atomic step of a unit, in any order. A step that the hardware takes as
soon as it can (line write, channel line read, retirement, channel allocation, window change) is taken inside the rule
that enables it. The model has two tiles with L1s of two entries, an L2 of four lines, four token entries and four
channels, two beyond one per tile as the design has three. The model has no timing, so reading ahead changes only when a
channel is taken, and the count of states does not depend on it. It leaves out cycle timing, the north port register and
its credit registers (credits go straight back to the producer), pair arbitration and the channel bypass (a channel
reads a whole line in one step), the limit of one allocation per cycle, protocol errors at the north port and the tile's
request ports. The producer in it obeys its credits.

The tile pipeline model follows the tile cycle by cycle with an L1 of two entries, the window check, both slots of each port,
the read and update order with the word a read takes from a waiting update, shrinks and the credit hold, and only the stalls and bypasses stated here. It leaves out the mux
stages and the output register, reset, clock gating, wake and busy, ``x_occupancy``, offset errors, window changes (the
window is always two), and the distributor beyond its credit counter (a word is sent whenever a credit is held). Update
versions count modulo 2, so a read that misses exactly two updates of its entry would pass.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Model
     - What it checks
     - Last run
   * - Message
     - no line written while live or sent twice, no fill beyond the window, words in stream order and only to the tiles of
       their token, credits that add up to the window and to the producer's counts, some channel always free or held by a
       first-in-line token, and everything draining (a liveness property)
     - no error, 2,505,438 states, 16,318,718 rules fired, 165 s on two threads
   * - Tile pipeline
     - every read returns the word that the stream and the update order give, forwarded or from the L1, no fill beyond
       the window, no entry refilled while a request points to it, no request accepted into a full slot, credits that add
       up to the window, and no held request that can stay forever (a drain phase with the producer always offering a
       word)
     - no error, 635,177 states, 6,484,722 rules fired, 44 s on two threads

Each model was also seen to fail. Twelve planted faults, among them a missing read-after-write check, pointers without a
wrap bit, no credit hold, a stale head snapshot and a window applied as soon as the L1 is empty, were each caught. Lines
retired only with their whole token were caught by the liveness property alone. In the tile model with forwarding, a read
that takes the older of two waiting updates' word and a read that ignores a waiting update each fail within a second.
With three channels given only to tokens that are not first in line, the message model found every channel held by such
a token. The limit on reading ahead is not exercised by the message model: it gives a token a channel as soon as the token
is accepted, in stream order, so with that limit removed and waiting tokens served youngest first it found no error, at
three channels and at four.

Decisions
~~~~~~~~~

The protocol rests on these decisions, some of which the tile model needed before it could be written:

* Lines retire in order as soon as all tiles of their token have been sent both words, and a token entry retires when its
  token is closed and its last word is sent.
* A first-in-line token may always take a free channel. Any other token may take one only while the free channels, less
  that one, number at least the tiles that no first-in-line channel holds, and channels go to tokens in age order.
* A read of the line written in the previous cycle, by a first-in-line channel with an empty buffer, goes ahead of older
  channels.
* A request keeps the pointer formed from its head snapshot, and a held request is rechecked by that pointer.
* A read never waits for an update. It takes the word of the youngest older update of its entry that still waits in the
  update port.
* The head snapshot takes the head's next value, because a shrink accepted in the previous cycle moves the head register
  only at the end of the acceptance cycle.
* A request in slot 0 is checked at once when slot 1 is empty. When the request in slot 1 leaves, the request in slot 0
  moves up in the same cycle and is checked in the next.
* Ready means that both slots will not be full after the coming edge.
* A shrink is clamped to the occupancy of the cycle in which it frees entries, the cycle after its acceptance.
* A shrink's credits wait until all requests accepted in or before its cycle have left the check slot. The waiting credits
  form groups, each with the number of requests it still waits for on each port. A new shrink joins the youngest group only
  when those numbers are equal, and groups are released in order. Merging groups whose numbers differ deadlocks the tile.
* The oldest waiting request needs no held credit, because the tail can always reach its snapshot plus the window, and at a
  fixed window no request waits forever.
* A window takes effect only when the tile's credit counter equals the window in force. A request then held in slot 1 at or
  beyond the new window leaves as an offset error, since no credit can bring its word, so no request waits forever across a
  window change either.

Findings
~~~~~~~~

Both models pass on the design as specified. Runs of the tile model with an added claim, that a filled read on a port
with nothing held leaves slot 1 at once, found two cases in which a read of a filled entry waited for an older update of its
entry: an update held for its fill and leaving in the read's check cycle (one cycle late), and an update of a filled entry
queued behind an update held for another entry (as long as that fill takes). Reads now take the waiting update's word, as
section Read pipeline describes, the tile model checks the forwarded word, and the bench run ``tile_cases`` has both cases
at exactly 4 cycles. Reads with an offset at or beyond the window keep the order of their port and return behind its earlier
reads, and requests held under a lowered window expire, which the tile model does not cover and ``tile_cases`` does.
