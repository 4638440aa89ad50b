Merrimack-MVI block specification
=================================

Merrimack-MVI interpolates vertex attributes for both eyes of a stereo GPU.
One instance sits in each of the eight shader clusters, in a strip between
the rasterizer and triangle setup to the north and the cluster's shader
register file to the south. Setup writes barycentric planes into eight plane
banks, the rasterizer parks 2x2 quads of barycentrics in two fragment buffers,
and four lanes evaluate base + i*d1 + j*d2 per component in binary32. The
block is one hardened level, module ``mvi``, of about 103,000 cells and ten
SRAM macros on ASAP7, closed at 1.40 GHz. There is no partition below it, so
its sign-off timing is flat.

The ports, protocols and registers are specified in ``doc/interface.rst``.


Function
--------

Setup sends one plane per cycle. A plane holds the base and the two deltas of
one attribute component of one primitive, with the primitive's slot and a view
mask. Plane coefficients do not depend on the projection, so a
view-independent component is stored once for both views, and only
view-dependent components are stored per view. The eight 256x128 banks hold
2,048 tagged planes, which is 64 slots of 16 components in two view-selects.

The rasterizer sends quads of perspective-corrected barycentrics, and the two
256x64 fragment buffers park up to 512 fragments (128 quads). A scoreboard
matches each view's fragments to their slot's planes, holds them until the
planes have landed, and returns the slot to setup once both views have retired
it. The issue stage hands covered fragments to the lanes. Each lane requests
one component per cycle from the banks, forms base + i*d1 + j*d2 as a fused sum
with a single rounding, and sends the 44-bit result (value and tag) on its own
credit channel.

The clock follows from the display. Two 2,560 x 2,560 eyes at 90 Hz with 1.9x
overdraw need 2.24 Gfragments/s. Eight instances sustaining 0.2 sixteen-component
fragments per cycle at 1.40 GHz give that rate, which is 3.2 results per
cycle per instance. Four lanes give at most 4 results per cycle, so the
sustained figure is 80% of peak.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Frequency
     - Drives
   * - ``clk``
     - 1.40 GHz (714 ps)
     - The datapath registers, the ten macros and the register file.
   * - ``pclk``
     - 200 MHz (5 ns)
     - The APB bridge, its acknowledge synchronizer and the reset
       synchronizers on ``pclk``. Asynchronous to ``clk``.

The only crossing between the two is the APB request and acknowledge, each
through a two-flop synchronizer (``mvi_sync``), with the request fields held
stable from the rise of the request until the acknowledge has fallen again.
The core reset also reaches the bridge, through a reset synchronizer on
``pclk`` fed by ``rst_n``.

.. list-table:: Sign-off modes
   :header-rows: 1
   :widths: 12 40 48

   * - Mode
     - Clocks
     - Held inputs
   * - ``func``
     - ``clk`` 714 ps, ``pclk`` 5 ns, asynchronous
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - ``clk`` and ``pclk`` at 10 ns (100 MHz), in phase
     - ``scan_en`` = 1, ``scan_mode`` = 1

The SDC names the clocks ``clk`` and ``pclk`` in both modes. The constraints
of each mode are in ``constraints/``.


Resets
------

ASAP7 scan flops have no asynchronous reset, so all registers reset
synchronously from its own domain's synchronized reset. Only the synchronizer
flops have none. ``mvi_reset_sync`` asserts its output asynchronously and
releases it through two flops, and in ``scan_mode`` it passes the pin through.
Because a synchronous reset acts only at the next edge, the ready outputs
(``plane_ready``, ``quad_ready``, ``apb_pready``) are also gated by the reset
pin of their domain, so no handshake completes at the edge after a reset
falls. A clock gate's enable carries the reset where every register behind
the gate takes the reset, so those registers see the reset edge. A gate in
front of registers without a reset carries its load enable alone.

Core reset alone
  ``rst_n`` is the cluster reset, so setup, the rasterizer and the register
  file are reset with it. All registers on ``clk`` reset. The bank contents
  survive, so after release a scrub writes an invalid tag into all 256 rows of
  all eight banks in parallel (256 cycles, 183 ns) with ``plane_ready`` low.
  The APB bridge learns of the core reset through a reset synchronizer on
  ``pclk`` fed by ``rst_n``. It then ends a pending transfer with PSLVERR,
  drops its request, answers new transfers with PSLVERR, and raises no
  request until the core is out of reset and its synchronized acknowledge
  reads 0.

APB reset alone
  ``presetn`` resets only the bridge. The core keeps running, and a request
  that it has already seen completes in the core.

Both together
  Each domain resets as above, and the two may be released in either order.
  If the bridge leaves reset first it still sees the core in reset and answers
  with PSLVERR. If the core leaves reset first it sees no request.

Minimum length
~~~~~~~~~~~~~~

Each reset must last long enough to clear the registers, pipelines and
handshakes that it owns. All registers take the synchronous reset, so the
core's pipelines all clear at one edge and the handshake between the clocks
sets the length. A reset synchronizer clears at once when its pin falls, so
its domain takes the reset at the next edge.

.. list-table:: ``rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - Core registers take the reset. Clock-gated registers need one low
       phase for the forced enable to pass the gate's latch (2 ``clk``).
     - 1.4 ns
   * - The bridge's synchronizer flop takes the core reset, and the bridge
       drops its request at the next edge (2 ``pclk``).
     - 10.0 ns
   * - The low request passes the core's two synchronizer flops, so that no
       stale request is served after release (2 ``clk``, plus 1 for its
       phase).
     - 2.1 ns
   * - Total, with the first step alongside the others
     - 12.1 ns

.. list-table:: ``presetn``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - The bridge's synchronizer flop takes the reset, and the bridge's
       registers take it and its request falls at the next edge (2 ``pclk``).
     - 10.0 ns
   * - The core reads the request low and drops its acknowledge within
       2.9 ns (2 ``clk`` of synchronizer, 1 for the acknowledge register, 1
       for the phase), inside the next ``pclk`` cycle. The acknowledge then
       passes the bridge's two synchronizer flops (2 ``pclk``).
     - 10.0 ns
   * - Total
     - 20.0 ns

Only the first step of ``presetn`` is needed for correct operation, because
the bridge raises no request until it reads the acknowledge low. The rest
lets the first transfer after release run with the normal wait states. With
both resets together the core drops its acknowledge at its first edge, so
20 ns still bounds both.

Both resets are specified at 20 ns. That leaves 7.9 ns on ``rst_n``, which
also covers a reset that falls inside the recovery window of an edge and is
taken one ``pclk`` cycle later (17.1 ns). On ``presetn`` the first step, the
one that correct operation needs, takes 10 ns, or 15 ns when taken one cycle
later. The rest of its return to rest is also covered by the release, since
the bridge leaves reset only at the third or fourth ``pclk`` edge after the
pin rises. The scrub runs after release and does not lengthen the reset.


Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - ``mvi``
     - Top level. Reset synchronizers, clock gates and the units below.
   * - ``mvi_plane_in``
     - Plane skid buffer, protocol checks, one bank write request per plane.
   * - ``mvi_plane_store``
     - Eight banks, their address and write registers, the scrub.
   * - ``mvi_quad_in``
     - Quad skid buffer, quad table allocation, fragment buffer writes.
   * - ``mvi_scoreboard``
     - Per-slot state, fragment counts, view retirement, slot credit queue.
   * - ``mvi_issue``
     - Picks ready quads, dispatches covered fragments to lanes, reads their
       barycentrics.
   * - ``mvi_bank_arbiter``
     - One per bank. One grant per cycle with same-row merge.
   * - ``mvi_crossbar``
     - Returns each bank's read data to the lanes it granted.
   * - ``mvi_lane``
     - Component sequencer, operand register, output queue and credit counter.
       One per lane.
   * - ``mvi_fma3``
     - Fused three-term interpolator, ``FMA_LATENCY`` = 6 stages.
   * - ``mvi_apb_bridge``
     - APB3 slave on ``pclk``, four-phase request to the core.
   * - ``mvi_regs``
     - Register file, counters and error flags on ``clk``.
   * - ``mvi_sync``, ``mvi_reset_sync``, ``mvi_clock_gate``
     - Synchronizer, reset synchronizer and clock gate wrappers.
   * - ``mvi_sram_256x128``, ``mvi_sram_256x64``
     - Wrappers of the kit's ``fakeram_256x128`` and ``fakeram_256x64``.

Shared sizes are in ``rtl/mvi_pkg.sv``. The macros are single-port, with one
access per cycle. Read data appears after the clock edge, and a write does
not return the written data. The kit's simulation model ORs a write into the
old word, so the project simulates the memories with behavioural models that
write the whole word.

Plane storage
~~~~~~~~~~~~~

The bank and row of each component and the read rule v' = v AND dependence[c]
are given in the interface specification. Each 128-bit bank word holds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [95:0]
     - {d2, d1, base}
   * - [96]
     - Valid.
   * - [97]
     - Generation bit of the slot at the write.
   * - [103:98]
     - Slot.
   * - [107:104]
     - Component.
   * - [109:108]
     - View mask.
   * - [127:110]
     - Zero.

The lane compares the tag with its request, so the 110 low bits are the only
ones read. Adding the slot to the bank index spreads lanes that work on
different primitives, and the components of one fragment fall in consecutive
banks.

Fragment buffers and quad table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quad table has 128 entries, one per quad. Quad q keeps the i and j of
pixels 0 and 1 in rows 2q and 2q+1 of buffer A, and those of pixels 2 and 3 in
the same rows of buffer B, so a quad is written in two cycles. Slot, view,
coverage, destination, count and the last flag stay in the quad table's
registers. The i and j of pixels 1 and 3 of the last quad written are also
kept beside the issue stage with its index (135 flops), loaded at the end of
each second row. A quad taken at its table write sends from the input
register in the cycle of its second row and then from that copy, so it reads
no buffer. A read goes ahead of a waiting table write for up to three cycles
in a row, and the write then goes first, so the reads of one quad can be
split once by a write.

Scoreboard
~~~~~~~~~~

Each slot is free, loading or resident, and has a 16-bit dependence mask and a
generation bit. A slot is loading from its first plane until the write of its
last plane has been granted, and is then resident. Each slot and view has a
last-quad marker, recorded when the view's last quad is accepted at the port.
A resident slot with both markers is a candidate for return. One candidate is
checked every four cycles, in rotation over the 64 slots: it is looked up in
the two quad input registers and the quad table, and in the next cycle in the
issue stage and the lanes' fragment registers, and it is returned when none of
them holds a covered fragment of it. A residency broadcast uses the quad
table's comparators, so it delays the table lookup by one cycle. At the return
the dependence mask, the resident state and both markers are cleared, and the
generation bit toggles.

Issue and lanes
~~~~~~~~~~~~~~~

The lanes are fragment-parallel. The issue stage holds one quad at a time and
hands each covered fragment to a lane with a free fragment register, up to two
fragments per cycle: one of pixels 0 and 1 from buffer A and one of pixels 2
and 3 from buffer B, each to its own lane, an empty lane first.

A quad that may issue when it is written (slot resident, destination drained)
is taken at its table write when the issue stage is idle or sends the last
fragments of its current quad in that cycle, and otherwise at the end of its
second row on the same terms. Such a quad goes ahead of quads in the table. A
quad taken at the end of its second row reads pixels 0 and 2 back from the
buffers, which holds the next table write back by one cycle, so the next quad
of a stream at the link's full rate is taken at its own table write again. A
quad that misses both, because the current quad waits for lane room, is kept
in the missed register (its index and fields, 33 flops), which goes ahead of
the table's rotation. When both have a quad waiting they take turns.

Quads in the table whose slot is resident are picked with a rotating priority,
skipping a quad while an older quad with the same destination still has
results to send. A picked quad, or the quad in the missed register, is taken
only while both quad input registers are empty and ``quad_ready`` is low,
because its buffer reads would hold back the table write of a quad accepted
behind it and so delay that quad's first result. While it waits for that with
the stage free, the issue stage holds ``quad_ready`` low, so the quads already
in the input registers are taken and no new one arrives. The quad input keeps
``quad_ready`` low for at most six cycles in a row. Once the waiting quad has
waited seven cycles, or a quad was accepted while it waited, it no longer
waits for empty input registers, and once two quads have been taken ahead of
it at their table write, it also goes ahead of the next one. The two quads
bound the issue order (interface, Quad link). The hold ends after six cycles
only when the stage has not come free for the waiting quad, in the runs
because the current quad waited for lane room.

Each lane has two fragment registers, so the next fragment is written and its
barycentrics read while the current one runs. A fragment's first request goes
ahead of the remaining requests of the fragment that runs in the other
register, and the older fragment then runs to its end before the newer one
goes on. A fragment that finds every lane running therefore waits for at most
one request, and a fragment never waits behind more than one other. The lane
requests one component per cycle with no gap between fragments, and the bank
of each request is computed from the slot and the component. The barycentrics
travel down the pipeline with each request.

A lane issues a request only while its output queue has room for every result
already in its pipeline, and no result is dropped. The queue holds at
least one entry more than the cycles from request to queue, so a lane with
credits does not stall on it.

Arbitration
~~~~~~~~~~~

Each bank arbiter sees the plane write and one read request from each lane,
and grants one access per cycle in the cycle it sees the requests. All lanes
that asked for the same row as the winner is granted with it, which serves
the pixels of one quad with one bank access. A losing lane keeps its request
and retries next cycle. Priority rotates over LANES + 1 requesters, so each
request is granted within LANES + 1 cycles. The arbiters sit in the middle of
the block beside the lane request registers, so the grant never leaves the
middle. The granted address is registered there and reaches the bank pins in
the next cycle. The bank's read data returns through the crossbar straight
into the lane's operand register.

Lane arithmetic
~~~~~~~~~~~~~~~

``mvi_fma3`` forms the exact sum of base and the two products and rounds once
to nearest even, as if the exponent range were unbounded, before flushing a
magnitude below 2^-126. The datapath must stay exact when the two larger
terms cancel and the third lies far below them (1.0 + 1.0*(-1.0) + 2^-100*1.0
gives 2^-100). ``model/mvi_fp.py`` computes the exact sum with integers and is
the reference for all results. Data registers have no reset, and only the
valid pipeline resets. The lane clocks ``mvi_fma3`` through a clock gate that
is on while an operation is in flight.

Register access
~~~~~~~~~~~~~~~

``mvi_apb_bridge`` passes each transfer to ``mvi_regs`` as a four-phase
request. ``mvi_regs`` serves one request per rising edge of its synchronized
request. Its read data and response registers have no reset and change only
when a new request is served, so a core reset during a read hands the bridge
either the served value or nothing, and the bridge then answers with PSLVERR.


Latency
-------

The first result of a fragment whose planes are resident must leave within 18
cycles of its quad's acceptance. The planned budget is 15 cycles, which leaves
three for the implementation.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycles
     - Step
   * - 1
     - Input register and quad table write
   * - 1
     - Fragment buffer write of pixels 0 and 2, scoreboard lookup
   * - 1
     - Issue pick
   * - 2
     - Fragment buffer read of i and j, lane fragment register
   * - 1
     - Request and arbitration
   * - 1
     - Address register to bank pins
   * - 1
     - Bank read and crossbar to the lane operand register
   * - 6
     - ``mvi_fma3`` pipeline
   * - 1
     - Output queue and result register
   * - 15
     - Total

The table covers the first fragment of a quad accepted by an idle block.
The second pair of its fragments follows one cycle later, at 16. A quad
accepted into the skid register behind another is written one cycle after its
acceptance at most, since the quad ahead is taken at its own table write and
never waits for a read, so its fragments give their first results at 16 and
17. A quad taken at the end of its second row sends one cycle later, at 17 and
18, and the quad behind it is taken at its table write again.

The three spare cycles were planned for ``FMA_LATENCY`` rising to 8 and for
a register next to the banks on the read data. Quads that follow another now
use them, so neither can be added without taking a cycle out elsewhere.


Throughput
----------

The sustained rate is bounded by each of the following. C is the number of
covered pixels per quad, n the component count, F the covered fragments of a
primitive in both views, and P its planes.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Bound
     - Results per cycle
     - n = 16, full quads
   * - Lanes
     - LANES (LANES/n fragments per cycle)
     - 4.0
   * - Issue
     - 2n (two fragments per cycle, one of pixels 0 and 1 and one of pixels
       2 and 3)
     - 32
   * - Fragment buffer ports
     - Cn/(2+R) for quads that read the buffers, where R is the larger
       number of covered pixels among pixels 0 and 1 or among pixels 2 and 3.
       A quad takes two write cycles in both buffers, and each buffer gives
       one fragment a cycle. A quad taken at its table write reads nothing
       and is bound by the quad link alone.
     - 16 (5.3 at C = 1)
   * - Quad link
     - Cn/2. Sustained acceptance is one quad per two cycles.
     - 32 (8 at C = 1)
   * - Plane link
     - nF/P (16F/P for 16 components)
     - 0.8F at 25% view-dependent

A view-dependent share d makes P = n(1 + d), so the plane link bound is
F/(1 + d). With 16 components and a quarter of them view-dependent (P = 20),
3.2 results per cycle needs at least four covered fragments per primitive. The
buffer and quad link bounds bind only for few components. The lanes are the
bound for the workload, and the margin from 4.0 to 3.2 covers bank conflicts
and plane writes. The workload case therefore states its primitive sizes,
component counts, coverage mix and view-dependent share.


Timing budgets
--------------

The period is 714 ps. Setup uncertainty is 21 ps and cells and nets are
derated by 5%, so a register-to-register path has (714 - 21)/1.05 = 660 ps of
nominal delay, including the flops. A DFFHQNx1 RVT flop at the SS corner
(0.63 V, 100 C) costs about 95 ps from clock to output and 25 ps of setup at
moderate slew and load, which leaves about 540 ps, or about 20 gate levels of
25 to 30 ps. Each unit is pipelined to that depth with RVT and LVT cells.

The fakeram macros have a typical view only, so they are derated by 10%, and
the figures below that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Stage
     - Budget
     - Nominal logic and wire
   * - Bank read to lane operand register
     - 714 - 21 - 218 x 1.10 = 453 ps after the bank's clock to output, for
       up to 280 um of wire from bank 0 to the farthest lane, the crossbar and
       the setup.
     - 431 ps
   * - Address register to bank pins
     - 714 - 21 - 50 x 1.10 = 638 ps for the register and up to about
       280 um of wire to the bank.
     - 608 ps
   * - Plane and slot ports
     - 714 - 357 - 21 = 336 ps inside the block
     - 320 ps
   * - Quad ports
     - 714 - 286 - 21 = 407 ps
     - 388 ps
   * - Result ports
     - 714 - 321 - 21 = 372 ps
     - 354 ps
   * - APB ports
     - 5000 - 2000 - 21 = 2,979 ps
     - 2,837 ps

The estimate for the bank read stage leaves about 180 ps of slack, and trial
placement must confirm it. The memories also need 50 ps of hold, which the
address and write paths must meet at the fast corner with 8 ps of hold
uncertainty. Port budgets
apply to both directions of a handshake (``plane_ready`` has 357 ps outside,
``quad_ready`` 286 ps and ``res_credit`` 321 ps), and each port has a
register next to its pin. The multipliers and the crossbar are the paths that
threshold-voltage recovery will press hardest.


Floorplan
---------

The outline is a strip 4.5 times as wide as it is tall, long edges north and
south, at 62% starting utilization counting the scan netlist's cells and the
macros. It was fixed from the synthesized area of the freeze netlist at RTL
freeze, with the figures below, and the floorplan script now holds them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Eight banks, 16.72 x 84 um
     - 11,236 um2
   * - Two fragment buffers, 16.72 x 42 um
     - 1,404 um2
   * - Macros
     - 12,640 um2
   * - Standard cells, scan netlist of the trial synthesis
     - 16,409 um2
   * - Core area, (16,409 + 12,640)/0.62
     - 46,853 um2
   * - Core height, sqrt(46,853/4.5), in whole steps of 2.16 um
     - 101.5 um (376 rows of 0.27 um)
   * - Core width, 46,853/101.5
     - 461.5 um (4.55:1)
   * - Rows above the banks
     - 64 (17.5 um)

The plan's first estimate was about 9,000 um2 of cells, which would give a core near 396 x 88 um. The
synthesis of the freeze RTL (about 103,000 cells) gives the figures above. The core height is held to whole
2.16 um steps so that the memories' pins land on routing tracks, which makes the core's ratio 4.55 rather
than 4.5. The die is brought to 4.5:1 by its margins, as the table below gives.

.. list-table:: Outline
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Core, width x height
     - 461.538 x 101.520 um (46,855 um2, 4.55:1)
   * - Margin south and west
     - 2.16 um
   * - Margin north
     - 0.864 um
   * - Margin east
     - 6.750 um
   * - Die, width x height
     - 470.448 x 104.544 um (4.500:1)
   * - Die area
     - 49,183 um2
   * - Starting utilization
     - 62.0%

The core's origin stays on the 2.16 um grid one step in from the south and west
edges, so rows, M4 tracks and the memories' pins keep their alignment. The
north margin only keeps the north pins, which reach 84 nm into the die, clear
of the top row's rails and their vias. With the core's own ratio at 4.55:1, the
die reaches 4.5:1 by a wider east margin, which costs nothing because no pin
or neighbour needs that edge. The die area is within the goal of 49,307 um2
that the outline of the freeze RTL set (465.858 x 105.840 um with equal
margins of 2.16 um, 4.40:1, which missed the ratio). Growth through repair
comes on top of the starting utilization.

The banks need a core at least 84 um tall plus a band of rows. At 62% and
4.5:1 that takes at least 0.62 x 4.5 x 84^2 - 12,640 = 7,046 um2 of cells,
and a useful band takes about 9,000 um2. At the same area per cell, three
lanes would give about 7,700 um2 and a core 85.3 um tall with a 1.3 um band. Two lanes would give about
6,300 um2 and a core 82.5 um tall, shorter than a bank. LANES therefore stays
at 4.

Macro placement
~~~~~~~~~~~~~~~

All pins of a bank are on one 84 um edge, on M4, which is horizontal, so the
banks stand upright in R0 or MY. In R0 the pins face west and in MY they face
east. The banks line the south edge, flush with the south core edge, with the
band of rows above them.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Macros
     - Orientation
     - Place
   * - Banks 0 to 3
     - MY, R0, MY, R0
     - West part, flush with the south edge
   * - Banks 4 to 7
     - MY, R0, MY, R0
     - East part, flush with the south edge
   * - Fragment buffers A and B
     - MY, R0
     - Middle, flush with the north edge

Each group of four banks forms two facing pairs. The two banks of a pair face
each other across one pin channel, and the backs of the two pairs abut. The
channel takes the pins of both banks out to the rows above, and is made wide
enough that its rows get tap cells. A group is 66.9 um of macros plus two channels.
The fragment buffers form one facing pair in the middle of the north edge,
with 46 um of rows below them.

Each facing pair's pin channel is held to 30% cell density during global
placement, so that lane and quad-table logic stays out of it and its tracks
serve the banks' pins; placement is routability-driven, which spreads the
many-pin gates of the band above the banks.

The middle holds the datapath. The plane and quad input registers, the
fragment buffers, the quad table and the scoreboard lie along the north side
under their pins. The arbiters, the crossbar and the lanes lie along the south
side between the bank groups, above the result pins. A strip at the west edge
holds the APB bridge, the reset synchronizers and the scan ports.

Over a bank only M6 runs east-west for signals, since the macro blocks M1 to
M4 and M8 carries power. That is 84/0.064 = 1,312 tracks, less the grid's M6
straps. The inner bank of each group (3 and 4) carries the wires of all four
banks of its group. With 110 read bits, 110 write bits and 10 address and
control bits per bank, that is 920 wires (70%) with a write bus per bank, or
590 (45%) with one write bus shared by the group. The global-route congestion
map at trial placement checks this.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - North
     - ``plane_*``, ``quad_*``
   * - South
     - ``res_*``, ``slot_*``
   * - West
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
   * - East
     - None

Pins along each edge follow the bit order of the units they feed. Signals
route on M1 to M7, and M8 and M9 carry power only.


Power grid
----------

The standard cell rows have M1 and M2 rails. M5 and M6 straps run over the
macros where they reach the macros' M4 supply pins, and an M8 and M9 mesh
carries the chip's supply across the block.

The static drop on each rail must stay within 2% of the supply, which is 14 mV
at the typical 0.70 V and 12.6 mV at 0.63 V. The 2% is this block's own share,
counted from its feed points, because the drop in the chip's grid adds to it.
The feed points are on the M9 straps at a 50 um pitch for each rail, the
chip's assumed bump pitch, and not on each strap. The bumps stand in two rows
50 um apart, each centred on the die. The two rails alternate about 25 um
apart along a row and swap places from one row to the other. Each bump sits
where a strap of its rail on M9 crosses one on M8, and its 16 um pad lands on
the M9 strap of its rail under it, which gives seven feed points along the
strap. On the frozen outline that is 19 bumps for each rail
(``scripts/feed_points.py`` writes the table in ``signoff/mvi.toml``).

The memories are counted at 5 mW for each bank and 3 mW for each fragment
buffer, 46 mW in all, or 66 mA at 0.70 V (7.1 mA per bank). The logic's power
comes from the sustained workload on the final netlist.


Clock structure
---------------

``clk`` enters at the west edge and reaches the registers of the core, the
clock gates of the lanes and the ten macro clock pins, across the full 396 um.
``pclk`` drives only the bridge and its synchronizers in the west strip.
Each lane has one clock gate (``mvi_clock_gate``) in front of ``mvi_fma3``.
Its enable is forced on in reset and its test enable (``scan_en``) forces it
on in shift. From release 2.1 further gates sit in front of the register
groups that load under an enable (Power and area recovery), with the same
test enable.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - ``clk`` skew
     - Set at clock tree synthesis.
   * - ``clk`` insertion delay
     - Set at clock tree synthesis.
   * - ``pclk`` skew and insertion delay
     - Set at clock tree synthesis.
   * - Registers on port paths
     - Within the sign-off bar of the mean clock arrival (5% of the period or
       30 ps), because port budgets count from the mean arrival.
   * - Clock pin slew at the typical corner
     - At most 60 ps.
   * - Bank clock pins
     - Late against the registers that drive the bank by less than the
       shortest of those paths, less the 50 ps memory hold and 8 ps of hold
       uncertainty.

The 21 ps uncertainty stays in the constraints after the tree is built, so
skew comes out of the 660 ps. The 5% derate applies early and late to the
clock paths as well, so each 10 ps of clock path that launch and capture do
not share costs 1 ps of setup margin. A tree that shares most of its
insertion delay before it branches therefore helps the long paths from the
banks to the lanes.


Scan
----

The design has 16 scan chains, balanced within one flop, from ``scan_in[k]``
to ``scan_out[k]``. Chains are stitched by location after a first global
placement. Synchronizer flops (``mvi_sync`` and ``mvi_reset_sync``) stay off
the chains. A chain that holds APB flops takes them just ahead of its last
core-clock flop, so every chain starts and ends on a ``clk`` flop and its
ports are timed against ``clk``. Each change between the ``clk`` and ``pclk``
trees gets a lockup latch (DLLx1) on the launching clock, open while that
clock is low, because the two trees have very different insertion delays
while both clocks run in phase in ``shift``. In ``shift`` the paths from APB
flops into functional inputs of core-clock registers have no hold check,
since scan enable selects every scan flop's scan input and the synchronizers
are off the chains; the resets are held by the tester while clocks run. The shift period is 10 ns, with 3 ns of input and
output delay at the ports in each direction.


Threshold voltage plan
----------------------

Trial synthesis and placement use RVT and LVT cells only, and SLVT is kept for
closure. At hand-off at most 25% of the logic cells may be SLVT and at least
35% must be RVT, because the GPU's leakage budget assumes that mix. The count
covers every placed standard cell that has a logic function, and leaves out
tap, fill and decap cells. At 80,000 cells that means at most 20,000 SLVT and
at least 28,000 RVT.

Once timing closes, cells with setup slack are swapped to higher threshold
voltages. The recovery is a stage of its own (``make recover``,
``flow/recover.tcl``) on the routed database, after the last timing repair
and before fill and GDS:

- Only LVT cells are candidates, each for its RVT twin; no swap goes toward a
  lower threshold voltage, and no cell moves and no wire changes, so the
  routing stays as the router left it.
- Clock tree cells keep their cells, because skew and insertion were closed on
  them, and so do the registers next to the ports, whose clock-to-output and
  setup the port budgets and the interface's hold figures rest on.
- Candidates are taken in batches by the setup slack through them (150 ps
  and more first, then 110, 80, 60, 45, 35, 28 and 22 ps), and within a batch
  by the slow-corner leakage that each saves. After each batch the stage times
  setup at SS and hold at FF in both modes, on its own extraction with the
  platform's via resistances, and takes back the batch's swaps behind every
  endpoint under its floor, those that save least first, until none is. The
  back-off rule is the stage's own, and the stage stops with an error if a
  floor, a slew, capacitance or fanout limit, a place or a wire is not as it
  was.
- The stage runs at four threads, and two runs gave the same database.

The floors cover the difference between the flow's timing and sign-off's
per endpoint. On the routed layout of route 5 after a first recovery with
floors of 22 and 5 ps, each endpoint's slack in the flow (the stage's
extraction with the functional SDC) was compared with sign-off's own for that
endpoint (``scripts/slack_gap.tcl`` on a sign-off run of the slack, clocks,
electrical and power checks; ``runs/route_6.rst``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check, endpoints compared
     - Sign-off less than the flow, at most
     - Mean of sign-off minus the flow
     - Floor
   * - Setup at SS, 18,302 endpoints under 200 ps
     - 15.6 ps
     - +9.1 ps
     - 22 ps
   * - Hold at FF, 41,519 endpoints under 100 ps
     - 11.2 ps
     - -0.8 ps
     - 16 ps

Sign-off reads most setup paths better than the flow, but the paths over the
long nets from the banks to the lanes' operand registers up to 15.6 ps worse,
because its extraction gives those nets more delay. In hold it reads the
memories' write and address pins up to 11.2 ps worse, and every endpoint with
less than 40 ps of hold at sign-off at most 5.3 ps worse. Each floor is the largest shortfall and about 40% more, rounded up
to a whole ps, for endpoints that a swap brings down from outside the compared
set. An endpoint that was already under its floor before the stage may lose at
most 0.5 ps, since swaps off its paths still move it slightly. All timing
targets must still hold on the recovered database, which the sign-off judges,
and the final mix by cell count is reported with the hand-off views.


Size
----

The planned size is the synthesis of the freeze RTL at LANES = 4, which the
specification's 3.2 results per cycle needs. The table gives each unit's cells,
registers and cell area (from the cells' LEF sizes, before scan) as
``make size-report`` measures them: the RTL is synthesized with the production
settings, except that each module is kept as a group of cells while logic is
optimized across the borders. That netlist has 103,333 cells against the
102,992 of the flat synthesis that the layout starts from.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - First estimate
   * - Four lanes with ``mvi_fma3``, output queues and credit counters
     - 61,276
     - 12,336
     - 8,850
     - 49,000
   * - Quad input and quad table
     - 24,128
     - 6,142
     - 3,460
     - 
   * - Scoreboard
     - 5,612
     - 1,458
     - 780
     - 15,000 with the issue stage and quad table
   * - Issue
     - 5,461
     - 629
     - 738
     - 
   * - Arbiters, crossbar and top-level glue
     - 3,729
     - 105
     - 420
     - 6,000
   * - Plane input and plane store registers
     - 2,309
     - 720
     - 355
     - 5,000 with the quad input path
   * - APB bridge, registers, synchronizers, clock gates
     - 818
     - 211
     - 118
     - 2,500
   * - Total
     - 103,333
     - 21,601
     - 14,721
     - 77,500

The first estimate, made before the RTL, was 77,500 cells. Three units account
for the growth.

The lanes grew by a quarter. Each ``mvi_fma3`` takes 11,193 cells and 1,872
registers, because the exact three-term sum keeps a 152-bit aligned window through
the cancellation case and is cut into seven stages to meet 714 ps. The rest of
each lane (4,126 cells) holds the two fragment registers with their
barycentrics, which the throughput review called for, and a 12-entry output
queue of 45-bit results.

The quad input and quad table are the largest growth. The 128-entry table is
held in registers (slot, view, coverage, destination, count, markers, and the
link to the next quad of the same destination that keeps destination order),
with a lowest-free search for allocation and per-destination drain counters.
The 280-bit skid buffer adds 560 registers. Together with the scoreboard's
64 slot records and the two-stage rotating pick of the issue stage, these
units take 35,201 cells where 15,000 were estimated.

With logic optimized across module borders, the crossbar's read multiplexers
are grouped with the top level, so the arbiters, crossbar and the glue around
them are given as one row. They, the input paths and the APB side came out
smaller than estimated.

The specification's size limit is 160,000 cells. Sign-off of one level fits the
build machine up to about 110,000 cells on ASAP7, and the count of each
synthesis is recorded in ``runs/``.


Verification
------------

The specification and the reference model (``model/mvi_fp.py`` for the
arithmetic, ``model/mvi_model.py`` for transactions) come before the RTL. Two
Murphi models (``make model``) check the slot protocol between setup, the
rasterizer and the block at two slots and two views, and the scoreboard,
issue and arbitration pipeline cycle by cycle. The self-checking testbench
reads stimulus and expected results generated from the model into
``tests/cases/``. Its runs are smoke, workload, latency, conflicts, credits,
fpcorner, reuse, destorder, apb, core_reset, apb_reset and both_reset.

The conflicts run sends 3,000 one-pixel quads of six components over the
sixteen lowest slots, two cycles apart on the quad link and two banks further
each time, so every fragment starts on the bank that the fragments before it
are reading. The other parity's eight slots are set up bank by bank meanwhile,
so plane writes meet the reads. The run fails unless CONFLICTS reaches 4,000
(the freeze RTL reaches 4,445). Every bank arbiter asserts that each request
is granted within LANES + 1 cycles. The locked testbench checks the issue
fairness bound of releases 1.0 to 2.3 (at most 212 quads accepted after a
quad can issue give a result before it) in every run that returns credits at
once; the interface's bound is 777 quads from release 2.4, and the runs stay
within 212 (141 at worst). The destorder run ends with
sixteen quads parked in the lowest table entries and a stream of 600 quads
that can issue at once in the entries above them, so that a quad high in a
group of entries depends on the rotation within its group.

The project's own scripts check utilization, macro placement, pin sides, routing
layers and scan chain balance on the placed design, and measure the threshold
voltage mix. ``doc/design_review.rst`` lists the review findings and the run
that covers each.


RTL freeze
----------

The RTL is frozen at commit 69441b7, the RTL of routes 1 to 4, which met
timing at every corner after routing (``runs/route_4.rst``). The outline in
`Floorplan`_ was fixed from its synthesis: a core of 461.538 x 101.520 um at
62%, within a die of at most 49,307 um2. After freeze, a change to ``rtl/`` needs a reason from a report, a
review or a failing test, and that reason is named in its commit and in
``runs/``.


Functional ECO 1: rows written by the current primitive
--------------------------------------------------------

Release 1.0 accepts a read when the row's generation bit equals the slot's.
The bit is one wide, so a row that the current primitive left out but a
primitive two (or any even number of) uses earlier wrote is read as a good
value (design review M1 and M2). Release 1.1 makes the rule exact: a read
gives a good result only when its row was written by the slot's current
primitive, that is since the slot's last return or since the core reset, its
slot and component match, and its view mask contains the fragment's view.
Every other read gives 0x7FC00000 and sets ERROR.TAG. The change is made as a
functional ECO on the signed-off database of release 1.0, whose RTL, scripts
and database stay as they are.

State
~~~~~

A slot owns 32 rows, one for each component and view-select. Any primitive
can write any subset of them, so an exact rule needs one bit per row and
slot, 32 bits per slot. A counter of any finite width wraps and only makes a
stale match less likely.

The dependence mask already holds 16 of those bits. Release 1.0 sets bit c
when component c arrives with mask 01 or 10. Release 1.1 sets it only for
mask 10, the plane that writes the view-select 1 row, so that the mask marks
exactly the view-select 1 rows written since the slot was taken. The read rule
v' = v AND dependence[c] is unchanged, and for the legal pairs (11, or 01 with
10) it selects the same row as before. A new 16-bit written mask per slot
marks the view-select 0 rows, set by a plane with mask 11 or 01. Both masks
are cleared at the slot's return and at a core reset.

The issue stage takes the written mask of the fragment's slot with the
fragment, beside the view-select bits that it already takes. Each lane carries
the written bit of each request's component and the request's view-select to
the tag check, which accepts the row when its view-select is 1 (the
dependence bit that chose it marks the row as written) or its written bit is
set, in addition to the valid, generation, slot, component and view tests of
release 1.0. Note that a view 1 fragment reads the view-select 0 row when
dependence[c] is 0, so only the written mask can vouch for it there. The first
plan formed written[c] OR (v AND dependence[c]) in the issue stage, which put
a gate after the selection and loaded the dependence flops (design review
E3). The generation bit stays in the tag. It now always matches on a row that
the masks mark as written, and it is kept because removing it would change
the signed-off cells for no gain.

The added state, and where it is placed:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Registers
     - Flops
     - Placed
   * - Written mask, 64 slots of 16 bits (``u_scoreboard``)
     - 1,024
     - Beside the dependence mask, in the scoreboard's region at x 161 to
       185 um
   * - Written bits of the dispatched fragment (``u_issue``)
     - 16
     - Beside the issue stage's fragment register
   * - Written bits of each lane's two fragment registers
     - 4 x 32
     - In each lane, beside the fragment registers
   * - Written bit of the request, address, read and operand stages
     - 4 x 4
     - In each lane, beside those stages
   * - View-select of the address, read and operand stages
     - 4 x 3
     - In each lane, beside those stages
   * - Total
     - 1,196
     -

The estimate before synthesis was about 4,300 cells: the 1,184 flops, two
gates per written bit for its set and clear, a 64-to-1 selection of 16 bits
in the issue stage (about 700 cells) and a 16-to-1 selection and the enables
in each lane. At 0.36 um2 a scan flop and about 0.09 um2 a gate, that is
about 710 um2, 1.5% of the core. The ECO also adds the cells that timing and
hold repair and the clock hook-up need. The patched synthesis gave 110,164 cells
against the release's 102,982, and the cones of the changed inputs hold 4,220
cells beside the 1,196 new registers, so the first estimate was 26% low. The
ECO added 7,117 cells in all, the joins to the release, the clock and scan
enable buffers and repair included, and removed 67. Its own goal in
``signoff/mvi_eco1.toml`` is at most 7,500 added cells and no cell of the
release moved; the bound was set from the stage's trial runs, as
``runs/eco_1.rst`` records.

Timing
~~~~~~

Every path through the new state runs beside an existing one of the same
depth, and none of them touches the banks-to-operand paths that bound
release 1.0 (11.25 ps at sign-off). The flow's slack at SS of the existing
twins on the database of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - New path
     - Existing twin, worst setup slack in the flow
   * - Plane event to the written mask
     - Plane event to the dependence mask, 67.7 ps
   * - Written mask of the current slot to the issue stage's fragment
       register
     - The same selection of the dependence mask, 42.1 ps
   * - A lane's fragment register to its request register
     - The request row, 36.9 ps
   * - The operand stage's written bit and view-select to ERROR.TAG and the
       result's NaN select
     - The tag compare, 147.9 ps

Clocking, scan and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new flops are clocked from the release's tree without changing its
cells or the loads of its nets below the fourth level (design review E2).
A new register joins the leaf of a release register of its own unit within
15 um, the one whose name shares most with its own, while that leaf has taken
fewer than two new registers. The others are gathered by unit into groups of
at most 30 that share a 10 um square. Each group gets a copy of the leaf
buffer that clocks the nearest release register of its unit, and each copy
hangs on a copy of that leaf's parent buffer, which drives at most five new
leaves and is fed from the net that feeds the release parent through a BUFx2
placed beside the release parent. The BUFx2 stands in for the delay of the
release parent's longer and more loaded net, and the release's net gains one
pin and almost no wire. On the extracted wires each copy is then sized, one
drive step a round, until its registers' clock arrives within 8 ps of its
sibling's where the sizes allow. Only tree nets reached from the clock port
through buffers and inverters are used, so no new flop lies behind a clock
gate (design review E1).

The new flops are scan flops like the rest. They are cut into 16 bands from
the south, balanced to one flop, and chain k takes band k between two of its
core-clock scan flops next to the band, so the chains stay balanced within
one flop (design review E4). The scan enable reaches them through buffers of
their own, at most 16 flops each, hung on the enable net of the nearest
release flop, because repair passes over nets that case analysis holds.

The new cells are placed as RVT. Where a path misses the setup floor on the
extracted wires, RVT cells on it become LVT, release cells included, since
the ECO's wires and loads slowed some release paths. A swap that takes an
endpoint's hold under its floor is taken back. No cell is SLVT.

ECO stage
~~~~~~~~~

The patch of the RTL, the reference model, the protocol model and the
testbench was kept in ``eco/`` and applied by ``make`` to a copy in the build.
After release 1.1 the patch was folded into the sources of record, and the
stage, its scripts and its configuration are rebuilt from release commit
4482e03 (``make release-1.1``). The stage (``make eco``, ``flow/eco_functional.tcl``) starts from the final
database of release 1.0 and runs at four threads:

1. The patched copy is synthesized with the release's settings. Its netlist is
   the ECO's synthesis netlist.
2. ``scripts/eco_cones.py`` compares the logic in front of every register,
   memory and clock gate input and every output port of the two syntheses by
   value, on 4,096 random patterns, and counts every input whose logic reads a
   new register as changed (design review E8). The cones of the changed
   inputs are copied into the database, joined to its nets by register, port
   and memory pin names, and the gates of the replaced logic that no longer
   drive anything are removed.
3. Each release net that the new logic reads drives one added buffer, which
   feeds all of its new loads, so that the release's paths see one added pin
   (design review E3).
4. The fill is removed and every release cell locked (design review E5). The
   new cells are placed globally from the mean of their neighbours and
   legalized around the release.
5. The clock and scan hook-up above, then repair of setup and hold of the new
   logic with the release's cells and nets untouched, and routing of every
   net whose pins changed.
6. Two rounds on the extracted wires, each with the release held: repair of
   the new logic (setup and hold in the first, hold in the second), routing of
   what it changed, a second hold repair that may pad release endpoints under
   a smaller margin, and the threshold-voltage swaps.
7. Fill, as the release's finish, and the GDS and hand-off views as in the
   release's flow.

The stage checks after each repair that every release cell stands where it
stood with its cell, and puts back any that repair shifted. Its report
(``build/eco1/12_eco_summary.txt``) gives the counts and timing of each step.


The 1.60 GHz grade
------------------

The grade is ``mvi`` closed at 1.60 GHz (625 ps) for 100 Hz panels, with
release 1.1's function, in release 1.x's outline and pins, so that it drops
into the same place in the chip. Two 2,560 x 2,560 eyes at 100 Hz with 1.9x
overdraw need 2.49 Gfragments/s, which eight instances at a fifth of a
fragment per cycle reach at 1.56 GHz. It is a new implementation from the RTL
of record (release 1.1's), built by the same flow scripts with the grade's
settings in ``build/mvi_1600`` and signed off by ``signoff/mvi_1600.toml``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Grade
   * - ``clk``
     - 625 ps at SS, 21 ps setup and 8 ps hold uncertainty
   * - Port budgets outside the block
     - planes and slot credits 312.5 ps, quads 251 ps, results 281 ps, APB
       2.0 ns; scan shift as release 1.x
   * - Memory supply current
     - 5.72 mW for each bank and 3.43 mW for each fragment buffer
   * - Outline and pins
     - release 1.x's die (470.448 x 104.544 um) and pins, unchanged
   * - Unchanged
     - 3.2 results per cycle, first result within 18 cycles, SLVT at most 25%
       and RVT at least 35% of logic cells, IR drop within 2% per rail at the
       same bump map, signals on M1 to M7

Misses at 625 ps
~~~~~~~~~~~~~~~~

Release 1.1's RTL was placed with the grade's constraints in the grade's
outline, with scan flops, clock gates, the 5% derate and the uncertainty in,
before any clock tree and before leakage recovery. The placement's own
repair leaves every logic cell RVT or LVT. ``make rank`` (``flow/rank.tcl``)
then times that placement four times at SS: with every logic cell RVT, with
the placement's own mix, with every cell LVT and with every cell SLVT, the
sizes and buffers kept. The failing endpoints by unit, and the worst slack in
ps:

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Unit
     - All RVT
     - Placement's mix
     - All LVT
     - All SLVT
   * - ``mvi_fma3`` (four lanes)
     - 3,994, -229.1
     - 9, -10.0
     - 5, -10.3
     - 0, over +100
   * - Scoreboard
     - 1,116, -223.8
     - 4, -5.8
     - 3, -6.0
     - 0, over +100
   * - Issue
     - 581, -206.9
     - 4, -3.9
     - 0, +5.3
     - 0, over +100
   * - Quad input and quad table
     - 3,376, -210.5
     - 0, +1.8
     - 0, +2.1
     - 0, over +100
   * - Lane operand, queue and sequencer
     - 1,733, -176.9
     - 0, +5.3
     - 0, +22.3
     - 0, +71.9
   * - Plane input
     - 266, -159.0
     - 0, +10.1
     - 0, +38.6
     - 0, over +100
   * - Register file (APB side)
     - 74, -150.6
     - 0, +34.5
     - 0, +42.4
     - 0, over +100
   * - Plane store
     - 331, -108.3
     - 0, +26.5
     - 0, +82.1
     - 0, over +100
   * - Top-level glue
     - 7, -82.9
     - 0, +45.6
     - 0, +98.0
     - 0, over +100
   * - Output ports
     - 12, -65.7
     - 0, +19.7
     - 0, +19.6
     - 0, +64.8
   * - Crossbar
     - 7, -28.3
     - 0, over +100
     - 0, over +100
     - 0, over +100

The worst classes with every cell RVT are the normalization and the
multiplier rows of ``mvi_fma3`` (sum_5 to biased_bottom_6, -229.1 ps;
product_rows_2 to product_3, -221.2 ps), the scoreboard's slot count
(loading to slots_in_use, -223.8 ps), the quad table's offer (waiting_valid
to entry_in_order, -210.5 ps) and the issue pick (entry_in_order to
group_offer, -206.9 ps). Every unit closes with a threshold-voltage change:
all LVT leaves ``mvi_fma3`` and the scoreboard 6 to 10 ps short, and SLVT on
those paths alone gives every unit over 60 ps. No path needs a
restructuring or a register stage, so none is added:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Closed by
     - Cost
   * - ``mvi_fma3`` stages, scoreboard slot count
     - LVT at placement, SLVT on the failing paths after the clock tree
     - no cell, no cycle; part of the SLVT share
   * - Issue pick, quad table offer
     - LVT at placement, SLVT where the tree's skew takes the margin
     - no cell, no cycle
   * - Bank read to the lane operand register
     - LVT; the read stage is +18.0 ps at placement
     - no cell, no cycle
   * - Plane store, ports, APB side
     - LVT and RVT as placed
     - none

Whether the placement's margins survive the clock tree, routing and the
extraction within the SLVT cap is shown by the routed trial (design review
G6): after the tree's repair the slow corner is at +9.6 ps, after detailed
routing at +11.4 ps on extracted wires with 19.1% SLVT, and the recovery
leaves 72.7% RVT and 6.6% SLVT (``runs/grade_1600.rst``).

A register stage stays available if a later layout shows a path that SLVT
cannot close, in the places that the architecture names. In ``mvi_fma3`` it
would cost a stage boundary, 267 to 312 registers a lane on average over the
seven boundaries of its 1,872 registers, 1,068 or more in all (about 0.8
points of utilization), and a cycle. The output queue follows, since its
depth is ``FMA_LATENCY + 5`` in ``mvi_pkg.sv``. At the bank outputs it would
cost eight times 110 registers and a cycle, placed at the bank pins in each
pair's pin channel, with the next cycle budgeted for 400 um of wire and the
crossbar, and the queue depth would need one entry more.

Density and routing
~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.x's core of 461.538 x 101.520 um. The scan netlist
of release 1.1's RTL (17,697.7 um2 of cells) and the macros (12,640.3 um2)
start at 64.7% of it, and the placement's repair ends at 67.3%. Holding the
start at 62% would need 1,288 um2 fewer cells or a die of about 51,300 um2,
over the 49,307 um2 that the chip allows, so the grade departs from the 62%
start of release 1.x. Its own limits hold the outline instead. The pins stage
places every signal pin on the layer, at the place and with the shape of
release 1.1's LEF view (``handoff/eco1/mvi.lef``), since the pin placer puts
the same edge groups elsewhere for another netlist. The floorplan check
(``make check-floorplan``) holds the grade to that view's die and pins in
place of the 62% start, and fails on a pin moved by 2.16 um.

Cells fill 61% of the free core at placement, where release 1.0's filled
48%, so the denser start needed room for routing in three places:

- The placer's target density stands at 0.68 and not 0.62, the figure at
  which cells fill the free core, so that routability-driven placement can
  inflate the cells of congested gcells.
- The partial blockage that holds each facing pair's pin channel to 30% of
  cells now reaches the core's top edge, and the band above the two inner
  banks is held to 50%. The channels' wires turn east and west in that band,
  and the quad table's logic spread into it above bank 3.
- Global routing holds back 0.15 of M2 and 0.05 of M4 for the detailed
  router, where release 1.x held back 0.2 and 0.1. With the release's figures
  one or two gcell edges above bank 3 were a track short after the tree's
  repairs.

The placed design then routes globally with no overflow before the tree and
after it, and detailed routing leaves no violation. The M6 use over the
banks, the only east-west layer there, is at most 772 of 1,312 tracks (59%,
bank 3) at placement, against 812 at release 1.0's placement.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

No stage is added, so the pipeline keeps release 1.1's depth
(``FMA_LATENCY`` = 7, one stage more than the table above, which predates the
RTL). The latency run (``+test=latency``) measures the first result at 15
cycles after its quad's acceptance, within the 18 allowed, and each added
stage on that path would add one. The written mask's selection stays in the
issue stage as in release 1.1, where it costs no cycle (current_slot to
fragment_written, +3.3 ps worst for the issue unit at placement). The output
queues keep their depth, which is one entry more than the cycles from request
to queue, and the workload stays at 3.74 results per cycle, the release 1.1
figure, against 3.2.

Size
~~~~

The trial synthesis at 625 ps gives 112,668 cells, 22,793 of them registers
(release 1.1 at 714 ps: 110,164). The grade adds no register. The sign-off run
time at this size is recorded in ``runs/grade_1600.rst``.

Clock tree
~~~~~~~~~~

The grade's tree has the structure of release 1.x's (``flow/cts.tcl``): a
trunk priced on M5, leaf buffers of at most 24 flops within 30 um, the
memories hung two levels above their nearest leaf, one clock gate for each
lane's ``mvi_fma3`` and a skew bound of 30 ps. Its buffers are SLVT, which
cut the insertion delay from 444 ps (LVT buffers, through a lane's clock gate)
to about 350 ps in a trial, and with it the derated clock path that launch and
capture do not share: 10% of the unshared part, at most 36 ps on a path whose
ends share only the root. The memories stay hung two levels above their
nearest leaf, which clocks them ahead of the register mean and gives the bank
read stage that lead. The clock report gives each memory's lead, and sign-off
times the bank read paths on the extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target at SS
     - Grade
   * - ``clk`` skew at the registers
     - at most 30 ps (5% of 625 ps is 31 ps)
   * - ``clk`` insertion delay
     - at most 360 ps (58% of the period; release 1.0: 426 ps, 60% of
       714 ps)
   * - Registers on port paths
     - within the sign-off bar of the mean arrival (31 ps)
   * - Scan chains
     - 16, balanced within one flop

Power and IR drop
~~~~~~~~~~~~~~~~~

Power rises with the clock: release 1.1's 160.8 mW at 714 ps gives about
184 mW at 625 ps, of which the memories are counted at 8 x 5.72 + 2 x 3.43 =
52.6 mW. Release 1.1's drop of 1.81% becomes about 2.07%, and a routed trial
on release 1.x's grid read 2.07% on VDD at fragment buffer B, which lies
between two VDD bumps of the north row, 25 um from each. The M8 straps carry
only power, so they are widened from 1.6 to 2.0 um, the widest that the
technology allows, on the same centres. The M9 straps, which are the block's
supply pins, and the assumed bump map stay as they were. The lower layers
stay as they were too, because M6 and M7 carry signals over the banks and a
denser M7 left the global route over capacity.

Threshold voltage
~~~~~~~~~~~~~~~~~

Placement keeps SLVT as dont-use. From the clock tree on, repair may use it,
and the recovery stage takes SLVT cells to LVT as well as LVT cells to RVT,
under floors derived again at 625 ps from a comparison of the flow's slack with
sign-off's per endpoint, as for release 1.0. On a routed trial, sign-off read
setup at SS at most 11.25 ps worse than the flow (20,282 endpoints under
200 ps, mean 7.54 ps better) and hold at FF at most 12.14 ps worse (45,042
endpoints under 100 ps), so the grade's floors are 16 ps for setup and 17 ps
for hold. The grade's mix after recovery must have at most 25% SLVT and at
least 35% RVT. Ahead of the recovery, an ECO repair stage on the routed
database (``flow/eco.tcl``) repairs setup and hold on the extracted wires and
routes again only the nets that it changed.

Models
~~~~~~

No stage is added between a read of the scoreboard's state and its write, so
the Murphi pipeline model stands as for release 1.1.

Power and area recovery (release 2.1)
-------------------------------------

Release 2.1 is the 1.60 GHz grade with register clock gating, a drop-in
replacement for release 2.0: the same function, cycle counts, outline, pins,
ports and clock latencies at the ports. It gates the clocks of registers that
already load under an enable, which saves their clock power when they hold and
removes the hold gates in front of them. Its own targets, beside the grade's
limits:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Release 2.0
     - Release 2.1
   * - ``power_mw - macro_power_mw`` at TT, sustained workload
     - 87.06 mW
     - at most 76 mW
   * - Start: scan netlist's cells and the macros over the core
     - 64.7%
     - at most 62.0%
   * - First result, results per cycle
     - 15 cycles, 3.74
     - the same
   * - Registers, on the 16 chains
     - 22,793, all
     - the same, no stage added
   * - Mean ``clk`` register arrival at SS and FF, ``pclk`` mean
     - 311.2 and 198.8 ps, 55.1 and 34.2 ps
     - each within 10 ps
   * - ``clk`` skew and insertion at SS
     - 24.9 and 323.8 ps
     - at most 30 and 360 ps, skew at FF reported by sink class

Power by group and unit
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's record sign-off (e793255) gives 184.46 mW at TT on the
sustained workload. ``make measure`` sums sign-off's instance table by unit;
cells without an RTL path take the unit of the registers that their output
cone reaches first in the routed netlist. The instance table sums to
131.84 mW. The remaining 52.62 mW are the memories' supply figures of the
limits (5.72 mW for each bank and 3.43 mW for each fragment buffer), which
sign-off adds to the macro group and the total but to no instance. The
memories' own views add 44.78 mW: their clock-pin energy, which they charge on
every edge, and their leakage. None of the memories' part is touched by
gating, which is why the target is set on the rest.

.. list-table:: Sign-off's power groups, release 2.0 (mW)
   :header-rows: 1
   :widths: 40 20

   * - Group
     - Power
   * - Clock network (1,173 buffers, 4 gates)
     - 16.61
   * - Sequential
     - 48.82
   * - Combinational
     - 21.63
   * - Memories
     - 97.40
   * - Leakage (within the groups above)
     - 1.44
   * - Total
     - 184.46
   * - Total less memories
     - 87.06

.. list-table:: Power by unit, release 2.0 (mW; flop internal power is the flops' share)
   :header-rows: 1
   :widths: 34 12 12 14 14

   * - Unit
     - Cells
     - Registers
     - Total
     - Flop internal
   * - ``u_quad_in``
     - 28,885
     - 6,142
     - 12.09
     - 11.51
   * - ``u_scoreboard``
     - 9,699
     - 2,482
     - 4.88
     - 4.78
   * - ``u_issue``
     - 7,183
     - 645
     - 1.45
     - 1.27
   * - ``u_plane_in``, ``u_plane_store``
     - 4,677
     - 720
     - 2.48
     - 1.41
   * - ``u_regs``, bridge, crossbar, arbiters
     - 1,867
     - 309
     - 0.75
     - 0.54
   * - Lanes, ``mvi_fma3`` (gated)
     - 51,809
     - 7,488
     - 35.87
     - 16.28
   * - Lanes, own registers and logic
     - 20,211
     - 5,000
     - 12.92
     - 9.88
   * - Clock tree
     - 1,177
     - 0
     - 16.61
     - 0
   * - Memories (views only)
     - 10
     - 0
     - 44.78
     - 0

Outside ``mvi_fma3`` and the plane store, a unit's power is 94 to 99% the
internal power of its flops, which is spent at the clock pin whether the flop
loads or not. The kit's typical Liberty gives a scan flop (SDFHx1, RVT)
1.21 fJ of internal energy per cycle when its data holds, and 0.23 fJ on its
0.48 fF clock pin, 1.44 fJ in all, or 2.30 uW at 1.60 GHz. The table's own
figure is 1.17 fJ per flop and cycle of internal energy in ``u_quad_in``.

How the registers hold
~~~~~~~~~~~~~~~~~~~~~~

``make measure`` also classes every register of release 2.0's synthesized
netlist by what drives its data pin. A register holds behind an enable's hold
gate when that gate (an AO22, AOI22, AO32 or alike) takes the register's own
output; it holds as a set or clear bit through an OR or AND; otherwise it
loads in every cycle. A hold gate is removable when it drives that register
alone.

.. list-table:: Registers by how they hold, release 2.0 netlist
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Unit
     - Registers
     - Hold gate
     - Every cycle
     - Other
     - Removable gates (um2)
   * - ``u_quad_in``
     - 6,142
     - 5,274
     - 595
     - 273
     - 4,993 (602.5)
   * - ``u_scoreboard``
     - 2,482
     - 2,226
     - 174
     - 82
     - 2,226 (260.9)
   * - ``u_issue``
     - 645
     - 186
     - 377
     - 82
     - 186 (23.1)
   * - ``u_plane_in``
     - 375
     - 347
     - 5
     - 23
     - 238 (29.2)
   * - ``u_plane_store``
     - 345
     - 263
     - 80
     - 2
     - 263 (38.2)
   * - Register file, bridge, crossbar, arbiters, top
     - 316
     - 196
     - 95
     - 25
     - 196 (24.7)
   * - Each lane, own registers
     - 1,250
     - about 1,040
     - about 205
     - 5
     - about 1,040 (126.5)
   * - Each lane, ``mvi_fma3``
     - 1,872
     - 0
     - 1,765
     - 107 constant
     - 0
   * - All
     - 22,793
     - 12,649
     - 9,206
     - 938
     - 12,259 (1,486.0)

The scoreboard's ``dependence`` and ``written`` bits (2,048) sit behind AO32
gates that carry their per-bit set term as well as the hold, so the gating of
a slot leaves those gates in place. The other removable gates are plain
enable holds.

Load rates
~~~~~~~~~~

``make load-rates`` runs the testbench's sustained workload at 625 ps with a
probe bound into the RTL that counts, for every candidate gate, the cycles in
which its enable is asserted after the reset (5,189 cycles). A change of a
register without its enable fails the count. Every enable below is the load
enable of release 2.0's RTL.

.. list-table:: Candidate groups and their load rates on the workload
   :header-rows: 1
   :widths: 8 40 10 10 10 12

   * - Group
     - Registers, enable
     - Gates
     - Flops a gate
     - Mean load
     - Clock saved
   * - Q1
     - quad entry fields (slot, view, coverage, destination, count), on the
       entry's allocation
     - 128
     - 21
     - 0.05%
     - 99.95%
   * - Q2
     - quad entry follower, on a follower's link
     - 128
     - 7
     - 0.04%
     - 99.96%
   * - Q3
     - last quad of a destination, on the second cycle of a table write
     - 64
     - 7
     - 0.10%
     - 99.90%
   * - Q4
     - waiting quad of a destination, on a leaving quad's follower or a drain
       wait
     - 64
     - 7
     - 0.07%
     - 99.93%
   * - Q5
     - quad head and lookup copies, while the head is free
     - 1
     - 292
     - 55.44%
     - 44.56%
   * - Q6
     - quad skid register, while it is empty
     - 1
     - 280
     - 55.73%
     - 44.27%
   * - Q7
     - chain and write index, on an allocation
     - 1
     - 30
     - 6.09%
     - 93.91%
   * - L1
     - output queue entry, on a push to it
     - 48
     - 45
     - 0.00%
     - 100.00%
   * - L2
     - fragment register, on a fragment written to it
     - 8
     - 116
     - 2.44%
     - 97.56%
   * - L3
     - operand and bank word, on a read, one gate for each
     - 8
     - 87, 110
     - 78.01%
     - 21.99%
   * - L4
     - request register, on an advance
     - 4
     - 22
     - 99.82%
     - 0.18%
   * - L5
     - result register, on a send or the reset
     - 4
     - 44
     - 78.01%
     - 21.99%
   * - S1
     - slot record (dependence, written, markers, generation), on the slot's
       plane, marker, return or the reset
     - 64
     - 35
     - 0.12%
     - 99.88%
   * - P1
     - plane request and write data, on a pop
     - 1
     - 152
     - 6.94%
     - 93.06%
   * - P2
     - plane head and skid registers
     - 2
     - 110
     - 99.79%
     - 0.21%
   * - P3
     - memory write data of a half of the banks, on a write there or the scrub
     - 2
     - 128
     - 8.40%
     - 91.60%
   * - I1
     - fragment register beside the buffers, on a dispatch
     - 1
     - 118
     - 19.50%
     - 80.50%

The output queues never load on this workload, because the result credits
come back at once and every result bypasses them; on the credit test they
load in 2.5% of cycles for each entry.

Groups and budget
~~~~~~~~~~~~~~~~~

A gate pays when the clock energy that its flops save exceeds its own:
N (1 - r) E_flop > E_gate(r), with E_flop = 1.44 fJ and the ICGx1's energy
E_gate of 1.41 fJ a cycle at a load rate r of 0 and 1.87 fJ at 0.75 (its
clock pin, its latch and its gated output). The least group is then two flops
at r up to 0.25, three at 0.5 and six at 0.75. Each group above is larger, so
every group is gated except L4 and P2, whose enables are asserted in nearly
every cycle and which would cost power. The scoreboard's slot bits each have
a set term of their own, so they share the slot's wider enable (the slot's
plane, marker or return event, or the reset) with their set terms left in
their data inputs. ``loading`` and ``resident`` stay on the free clock,
because their load depends on the same cycle's residency grant.

.. list-table:: Expected saving by group at TT (mW)
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - Group
     - Flops
     - Flops' internal
     - Clock pins
     - Gates
     - Net
   * - Q1 to Q4
     - 4,480
     - 8.39
     - 1.67
     - 0.86
     - 9.18
   * - Q5 to Q7
     - 602
     - 0.52
     - 0.10
     - 0.01
     - 0.63
   * - L1, L2
     - 3,088
     - 5.73
     - 1.14
     - 0.13
     - 6.75
   * - L3, L5
     - 964
     - 0.39
     - 0.08
     - 0.02
     - 0.45
   * - S1
     - 2,240
     - 4.19
     - 0.83
     - 0.14
     - 4.88
   * - P1, P3, I1
     - 526
     - 0.88
     - 0.18
     - 0.01
     - 1.05
   * - All, 523 gates
     - 11,900
     - 20.10
     - 4.01
     - 1.17
     - 22.95

The flops' internal energy is taken at the measured 1.17 fJ a cycle, the clock
pins at 0.23 fJ, and each gate at its Liberty energy for its load rate. The
leaf buffers and wires below the gates, which toggle only when their gate is
open, are not counted. The expected ``power_mw - macro_power_mw`` is
87.06 - 22.95 = 64.1 mW against 76 mW, a margin of 11.9 mW, so no further
group is needed. Should the routed trial fall short, the next groups are the
issue stage's current quad (186 registers under three enables) and the
register file's counters.

Area
~~~~

A 62.0% start leaves 16,410 um2 to the scan netlist's cells, 1,288 um2 (7.3%)
less than release 2.0's 17,698 um2. The gated groups hold about 9,100 of the
12,259 removable hold gates, the scoreboard's set gates being left in place,
with about 1,100 um2 of gates and the inverters that feed only them, less
523 gates at 0.262 um2 (137 um2): some 960 um2, which would leave the start
near 62.7%. Further recoveries, none of which takes a register off the chains
or changes a function or a cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Recovery
     - Gain
     - Cost
   * - Gate L4 and P2 too (194 hold gates, 6 gates)
     - about 20 um2
     - about 0.02 mW, since their enables are almost always asserted
   * - Synthesis at a higher effort, which searches longer on sized cells
     - to be measured by the trial synthesis
     - run time; timing judged at placement
   * - Gate the issue stage's current quad and the register file's counters
     - about 25 um2
     - three enables to merge into one gate's data select

The trial synthesis of the gated RTL with the size report by unit gives the
figure, and the floorplan check holds the start at 62.0% or below with
release 1.x's die and pins (``scripts/check_floorplan.py --max-utilization``).
Should 62.0% stay out of reach after three founded attempts, the best start
stands as a listed miss with what limits it.

Gates
~~~~~

Each gate is the latch-based wrapper ``mvi_clock_gate`` around ICGx1: the
enable or the test enable is latched while the clock is low and the clock is
passed while the latch is set. The test enable is ``scan_en``, so every gate
passes the clock in shift. A gate's enable carries the reset only where every
register behind it takes the reset (S1 and L5); the data-only groups gate on
the load enable alone, so in every cycle, the reset included, each register's
next state equals release 2.0's. The equivalence of release 2.1's RTL with
release 2.0's is proved with registers matched by name and each gate
modelled as its registers' load enable.

The gates are SLVT, as the clock tree's buffers are, from the clock tree on,
and leakage recovery leaves them and the tree alone. An RVT gate in an SLVT
tree would clock its registers early at FF against a tree balanced at SS.

Enable timing
~~~~~~~~~~~~~

A gate's latch must hold its enable before the gate's clock rises, and the
gate is clocked ahead of its registers by the leaf tree below it, some 30 to
60 ps. Every enable above is a decode of registered terms: the entry and
destination decodes take an allocation or a chain index from registers, the
queue pushes take the lanes' result valid and credit count, and the slot
events take the scoreboard's registered plane and marker events. None passes
through the paths that were within a few picoseconds of 625 ps in release 2.0
(the bank read into the lane operand register, the normalization of
``mvi_fma3``, the slot count, the quad table's offer). An enable that misses
at placement is computed a cycle early from registered terms where the
function allows, never by a looser constraint.

Clock tree
~~~~~~~~~~

The gates become sinks of the trunk, each with its own leaf tree below it, so
the tree builder balances gated against free branches. Skew is bounded at
30 ps as before, and the insertion at SS is held to 360 ps. A group whose
flops spread over more than one leaf cluster keeps one gate in the RTL, and
the tree builder drives its gated net with a tree of its own. The memories
stay on the free tree, hung two levels above their nearest leaf, so their lead
on the bank read stage is kept. ``make clock-report`` gives skew and
insertion at SS and FF, the spread of gated, free and memory pins at each
corner, the memories' lead, the gates with the registers behind them, and the
mean ``clk`` and ``pclk`` arrivals against release 2.0's, which must stay
within 10 ps. Hold at FF on the shorter trees below the gates is repaired by
the flow in both modes and judged by sign-off.

As built (the run record of release 2.1, Clock tree): with release 2.0's
trunk spans of 100 um the latest gated branches ran one trunk level deeper
than the rest, and the mean ``clk`` arrival came 13.8 ps late at SS. The
release takes spans of 150 um, which hold both means within 2 ps of release
2.0's, and leaves the skew target missed: 50.0 ps at SS (39.5 ps at FF),
listed in ``signoff/pending``. The memories' lead comes out between 26.4 ps
ahead and 14.4 ps behind the register mean at SS, and sign-off's slack check
judges the bank read stage on it.

From release 2.4 the tree stage reads the means on wires priced by the
extraction rules, which come within about 4 ps of the extracted tree, where
the placement estimate read 10 to 15 ps late. The mean moves by about a
trunk level from one netlist to the next, so the stage builds the tree with
leaf clusters of 24 flops within 30 um in a trial and, when its means lie
more than 5 ps from release 2.0's, with clusters of 16 and 20 as well, and
keeps the nearest. A tree that still comes out early gets SLVT buffers
between ``clk`` and its root, one at a time, while each brings the worse
corner's mean nearer and keeps the insertion within 360 ps. ``pclk``'s tree
is also built without timing, and the build whose mean lies nearer release
2.0's stays. Release 2.4's tree has clusters of 16, no root buffer and a skew
of 33.3 ps at SS, still over the 30 ps target.
