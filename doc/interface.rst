Merrimack-MVI interface
=======================

The block ``mvi`` interpolates vertex attributes for both views of a stereo GPU.
Setup writes barycentric planes into it, the rasterizer sends 2x2 quads of
barycentrics, and each of the ``LANES`` result channels returns one attribute
component per cycle to the shader register file. Registers are reached over
APB3 on their own clock. ``LANES`` is 4, and the figures below assume it
unless they name ``LANES``.

The block works on ``clk`` (1.40 GHz). Only the APB port works on ``pclk``
(200 MHz), which is asynchronous to ``clk``.


Ports
-----

Ports are listed in declaration order. The side is the edge of the block's
outline that carries the pin, and nothing is placed on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 5 9 52

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - W
     -
     - Core clock, 1.40 GHz (714 ps).
   * - ``pclk``
     - in
     - 1
     - W
     -
     - APB clock, 200 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - W
     - async
     - Core reset, active low.
   * - ``presetn``
     - in
     - 1
     - W
     - async
     - APB reset, active low.
   * - ``scan_en``
     - in
     - 1
     - W
     - static
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_mode``
     - in
     - 1
     - W
     - static
     - Test mode. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - W
     - shift
     - Scan chain inputs, bit k feeds chain k.
   * - ``scan_out``
     - out
     - 16
     - W
     - shift
     - Scan chain outputs. Driven low by the RTL and connected to the chains
       when the layout flow stitches them.
   * - ``plane_valid``
     - in
     - 1
     - N
     - ``clk``
     - A plane is offered on ``plane_data``.
   * - ``plane_ready``
     - out
     - 1
     - N
     - ``clk``
     - The block can take a plane.
   * - ``plane_data``
     - in
     - 110
     - N
     - ``clk``
     - Plane fields, see `Plane link`_.
   * - ``quad_valid``
     - in
     - 1
     - N
     - ``clk``
     - A quad is offered on ``quad_data``.
   * - ``quad_ready``
     - out
     - 1
     - N
     - ``clk``
     - The block can take a quad.
   * - ``quad_data``
     - in
     - 280
     - N
     - ``clk``
     - Quad fields, see `Quad link`_.
   * - ``res_valid``
     - out
     - LANES
     - S
     - ``clk``
     - Bit l is high for one cycle per result on channel l.
   * - ``res_data``
     - out
     - 44 x LANES
     - S
     - ``clk``
     - Result of channel l in bits [44l+43:44l], see `Results`_.
   * - ``res_credit``
     - in
     - LANES
     - S
     - ``clk``
     - Bit l high for one cycle returns one credit to channel l.
   * - ``slot_credit_valid``
     - out
     - 1
     - S
     - ``clk``
     - A slot is returned to setup, for one cycle per slot.
   * - ``slot_credit_id``
     - out
     - 6
     - S
     - ``clk``
     - The returned slot, valid with ``slot_credit_valid``.
   * - ``apb_psel``
     - in
     - 1
     - W
     - ``pclk``
     - APB3 PSEL.
   * - ``apb_penable``
     - in
     - 1
     - W
     - ``pclk``
     - APB3 PENABLE.
   * - ``apb_pwrite``
     - in
     - 1
     - W
     - ``pclk``
     - APB3 PWRITE.
   * - ``apb_paddr``
     - in
     - 12
     - W
     - ``pclk``
     - APB3 PADDR, a byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - W
     - ``pclk``
     - APB3 PWDATA.
   * - ``apb_prdata``
     - out
     - 32
     - W
     - ``pclk``
     - APB3 PRDATA.
   * - ``apb_pready``
     - out
     - 1
     - W
     - ``pclk``
     - APB3 PREADY.
   * - ``apb_pslverr``
     - out
     - 1
     - W
     - ``pclk``
     - APB3 PSLVERR.


Link handshake
--------------

The plane and quad links use a valid/ready handshake. A transfer takes place
at a rising ``clk`` edge at which valid and ready are both 1. Once the sender
raises valid it must hold valid at 1 and the data unchanged until the
transfer, and the block relies on this. Ready can rise and fall in any cycle
without a transfer. While CTRL.ENABLE is 1 and the quad table has a free
entry, ``quad_ready`` is never low for more than 6 cycles in a row.

The result channels and the slot credits have no ready. A result is delivered
at each rising ``clk`` edge at which its bit of ``res_valid`` is 1, and a slot
is returned at each edge at which ``slot_credit_valid`` is 1.


Plane link
----------

A plane describes one attribute component of one primitive as a linear
function of the barycentrics i and j, so that the value at a pixel is
base + i*d1 + j*d2.

.. list-table:: ``plane_data``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - base
     - Constant term, binary32.
   * - [63:32]
     - d1
     - Coefficient of i, binary32.
   * - [95:64]
     - d2
     - Coefficient of j, binary32.
   * - [101:96]
     - slot
     - Slot of the primitive, 0 to 63.
   * - [105:102]
     - component
     - Component c, 0 to 15.
   * - [107:106]
     - view mask
     - Views that use this plane. Bit 106 is view 0 and bit 107 is view 1.
   * - [108]
     - first
     - First plane of the primitive.
   * - [109]
     - last
     - Last plane of the primitive. One plane may carry both first and last.


Slots
~~~~~

A slot holds the planes of one primitive. All 64 slots are free after a core
reset. Setup sends the planes of a primitive on a free slot, from the plane
that carries first to the plane that carries last. Planes of different slots
may interleave. A slot is loading from its first accepted plane and becomes
resident once its last plane has been written into the plane banks. Only then
can its quads be issued. A dropped plane does not start its slot's loading.

A component that is the same in both views is sent once with view mask 11. A
view-dependent component is sent as two planes, one with mask 01 and one with
mask 10. The block keeps a 16-bit dependence mask per slot, in which bit c is
set when component c arrives with mask 10. A fragment of view v reads
component c at view-select v' = v AND dependence[c], so a view-independent
component is stored once and serves both views.

Component c of slot s at view-select v' is stored in bank
(c[2:0] + s[2:0]) mod 8, row {s[5:0], c[3], v'}. A plane with mask 11 or 01
is written at v' = 0 and a plane with mask 10 at v' = 1. Consecutive
components of one fragment therefore fall in consecutive banks, and fragments
of different slots start in different banks.

Each stored plane carries a tag with a valid bit, the slot's generation bit at
the time of the write, the slot, the component and the view mask. The block
also keeps a second 16-bit mask per slot, the written mask, in which bit c is
set when component c arrives with mask 11 or 01. The written mask thus marks
the rows at v' = 0 and the dependence mask the rows at v' = 1 that the slot's
current primitive has written. All rows are made invalid and both masks are
cleared after a core reset.

A read of component c at view-select v' gives a good result when all of these
hold:

* the row was written by the slot's current primitive, that is bit c of the
  written mask is set for v' = 0, or bit c of the dependence mask for v' = 1,
* the row's slot and component match the request,
* the row's view mask contains the fragment's view.

Otherwise the result value is 0x7FC00000 and ERROR.TAG is set. A plane that
the current primitive does not send is therefore always caught, however many
primitives ago its row was last written. Planes of a slot are written in the
order of acceptance, so of two planes that one primitive sends to one row the
later is kept, while mask bits are only ever set until the slot's return. A
plane with view mask 00 is dropped (see `Protocol errors`_) and sets no mask bit.

.. list-table:: Reads of component c by the primitive on a slot
   :header-rows: 1
   :widths: 34 22 22 22

   * - Planes of c sent by the current primitive
     - dependence[c]
     - View 0 fragment
     - View 1 fragment
   * - 11
     - 0
     - good
     - good
   * - 01 and 10
     - 1
     - good (row at v' = 0)
     - good (row at v' = 1)
   * - 01 only
     - 0
     - good
     - NaN (row at v' = 0 has mask 01)
   * - 10 only
     - 1
     - NaN (row at v' = 0 not written)
     - good
   * - none
     - 0
     - NaN
     - NaN

Release 1.0 set the dependence bit for mask 01 as well as 10, kept no written
mask, and accepted a row whose valid bit was set and whose generation bit
equalled the slot's current one. Since the generation is a single bit, a row
last written two (or any even number of) primitives earlier on the same slot
matched again and its old plane was used as a good value.


Slot return
~~~~~~~~~~~

The block returns slot s by raising ``slot_credit_valid`` for one cycle with
``slot_credit_id`` = s once all of these hold:

* the slot is resident,
* the last quad of view 0 and the last quad of view 1 have been accepted,
* every covered fragment of the slot's accepted quads has had its last
  component read from the plane banks.

The credit follows within 512 cycles of the cycle in which the last of these
conditions first holds. The results of those fragments may still be in the
lanes, so a slot credit can come before the last results of its primitive. At
the return the dependence and written masks and both last-quad markers are
cleared and the slot's generation bit toggles. Setup and the rasterizer must not send a plane or a
quad of the slot's next primitive before they have seen its credit.

At most one slot credit is sent per cycle, and the receiver cannot hold it
off. No credit is sent for the 64 slots that are free after a core reset.


Quad link
---------

A quad carries the barycentrics of a 2x2 group of pixels of one primitive in
one view.

.. list-table:: ``quad_data``
   :header-rows: 1
   :widths: 18 17 65

   * - Bits
     - Field
     - Meaning
   * - [64p+31:64p]
     - i of pixel p
     - Barycentric i of pixel p (0 to 3), binary32.
   * - [64p+63:64p+32]
     - j of pixel p
     - Barycentric j of pixel p, binary32.
   * - [261:256]
     - slot
     - Slot of the primitive.
   * - [262]
     - view
     - View v, 0 or 1.
   * - [266:263]
     - coverage
     - Bit 263+p is set when pixel p is covered.
   * - [272:267]
     - destination
     - Place in the shader register file that receives the results. It is
       copied into the tag of each result.
   * - [273]
     - last
     - Last quad of the primitive in this view.
   * - [277:274]
     - count
     - Component count n. The value 0 means 16.
   * - [279:278]
     - reserved
     - Must be 0.

For each covered pixel p the block produces components 0 to n-1, so a quad
gives n results per covered pixel. The last quad of a primitive in a view
carries last, and its coverage may be 0. A primitive that covers nothing in one
view must still send a last quad with zero coverage in that view, because the
slot is not returned without both.

Quads may arrive before, during or after the planes of their slot. The block
holds up to 130 accepted quads whose fragments have not all been issued: 128 in
the quad table and two in its input registers. It issues a quad's fragments
only once its slot is resident. Setup must be able to finish the planes of
each slot whose quads are held without first waiting for a slot credit whose
return conditions do not all hold yet, to avoid a deadlock.

A held quad can issue once its slot is resident and every older quad with
its destination has left the block (see `Results`_). A quad that can issue
when it takes its table entry is issued at once, ahead of quads that wait in
the table. If the block is still issuing an earlier quad, because no lane has
room for its fragments, the quad waits in one register ahead of the table,
and further such quads wait in the table. Quads that can issue in the table
are picked one at a time in a rotating order over its 128 entries, so once a
quad can issue, at most 127 other quads are picked before it, and the
register takes turns with the table, so at most one quad from it goes between
two picks. While quads wait in either, ``quad_ready`` may be low (see
`Link handshake`_), and between two quads taken from them at most two quads
accepted meanwhile are issued at their table entry. The fragments of a quad are dispatched before those of any quad issued
after it. A quad issued later can still give its first result earlier, while
the lane that took the first fragment of the waiting quad has the first
request of the waiting fragment granted after the request that it has
already made. That takes at most two requests of up to LANES + 1 cycles, and
at most one quad is dispatched per cycle. As long as every channel returns
each credit within four cycles of its result, at most
127 + 128 + 2 x 256 + 2 x (LANES + 1) = 777 quads accepted after a quad can
issue give a result before its own first result: 127 picks and 128 quads
from the register before it, two quads issued at their table entry ahead of
each of those 255 quads and of itself, and the lane's wait.
Without credits the wait in cycles is not bounded by the block.


Results
-------

Lane l drives result channel l (``res_valid[l]``, ``res_data[44l+43:44l]``).

.. list-table:: Result word of channel l, bits relative to 44l
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - value
     - Interpolated component, binary32, see `Arithmetic`_.
   * - [35:32]
     - component
     - Component c.
   * - [37:36]
     - pixel
     - Pixel p within the quad.
   * - [43:38]
     - destination
     - Destination of the quad.

Bits [43:32] form the tag {destination, pixel, component}.

Each channel holds 8 credits after a core reset. A result costs one credit,
and a channel raises ``res_valid[l]`` only while it holds at least one. Each
cycle in which ``res_credit[l]`` is 1 returns one credit to channel l. A credit
in the cycle of a result on its channel, or in either of the two cycles before
that result, is counted with it, so a channel at 8 stays at 8. A credit that
would raise a channel above 8 is dropped and sets ERROR.CREDIT. Credits
returned while the core is in reset are ignored.

The order of results is free across channels, within a channel and within a
quad, with one exception. Results of quads with the same destination leave in
the order in which the quads were accepted. A quad is held from issue until
every result of every older quad with the same destination has left the block
on ``res_valid``, so the results of two such quads never interleave.


Arithmetic
----------

A lane computes base + i*d1 + j*d2 as one fused sum. The reference model
(``model/mvi_fp.py``) defines each result bit for bit. The table gives the
rules that differ from IEEE 754 or that it leaves open. A term is base, i*d1
or j*d2, and a zero product has the sign of the product of its operand signs.

.. list-table:: Result value
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Value
   * - Finite terms, nonzero exact sum
     - The exact sum, rounded once to nearest even with an unbounded exponent
       range.
   * - Rounded magnitude below 2^-126
     - Zero with the sign of the exact sum. 2^-126 - 2^-152 rounds to 2^-126
       and is kept.
   * - Rounded magnitude above the largest finite value
     - Infinity with the sign of the exact sum.
   * - A subnormal operand
     - Read as zero of the same sign.
   * - A NaN operand, infinity times zero, or infinities of opposite sign
     - 0x7FC00000.
   * - Otherwise, one or more infinite terms
     - Infinity with their sign.
   * - Exact sum of nonzero terms is zero
     - +0.
   * - Every term is zero
     - -0 when every term is -0, else +0.
   * - Tag mismatch on the plane read
     - 0x7FC00000, and ERROR.TAG is set.


Ordering and conflicts
----------------------

The table gives the outcome wherever two requests meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Several lanes and the plane write ask for one bank in one cycle
     - The bank grants one access per cycle, in the cycle of the request.
       Priority rotates among the plane write and the LANES lanes. All lanes
       that ask for the same row as the winner are granted with it and get
       the same data. A losing request is retried in the next cycle, and every
       request is granted within LANES + 1 cycles. Conflicts delay results but
       do not change a value.
   * - Plane write against reads of the same bank
     - The write waits in the same rotation as a lane. It cannot meet a read of
       the same row, because planes are written only to loading slots and
       fragments read only resident ones. ``plane_ready`` may fall while a
       write waits.
   * - Quad table full (130 quads held, 128 of them in the table)
     - ``quad_ready`` stays low until a quad leaves the table. No quad is lost.
   * - Plane for a resident slot
     - Dropped, and ERROR.PLANE is set. The slot's planes are unchanged.
   * - Plane or quad of a slot's next primitive sent before its slot credit
     - Not detected. The block takes it as part of the current primitive.
   * - Several slots become ready for return in one cycle
     - One credit per cycle. Their order is free.
   * - Result order
     - Free, except that quads with one destination give their results in
       acceptance order (see `Results`_).
   * - ERROR bit set by an event in the cycle of a write of 1 to it
     - The bit stays set.
   * - ``res_credit`` while the core is in reset
     - Ignored. Each channel holds 8 credits when the reset ends.
   * - CTRL.ENABLE written to 0 while a quad is offered
     - ``quad_ready`` is low by the time the write completes on APB. A quad
       accepted before stays and is processed. Held quads keep issuing, and
       the plane link keeps flowing.
   * - APB transfer during a core reset
     - See `Resets`_.


Protocol errors
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Condition
     - Flag
     - Outcome
   * - Plane with view mask 00
     - PLANE
     - The plane is dropped. With last set, the slot still becomes resident
       as if the plane had been written.
   * - Plane for a resident slot
     - PLANE
     - The plane is dropped.
   * - Quad with a reserved bit set
     - QUAD
     - The quad is processed normally.
   * - Read of a plane whose tag does not match
     - TAG
     - The result value is 0x7FC00000 with its normal tag.
   * - Credit that would raise a channel above 8
     - CREDIT
     - The credit is dropped.
   * - APB access to an unmapped offset
     -
     - PSLVERR, see `Registers`_.

Other violations are not detected and their results are not specified. These
include a plane without first on a free slot, a second last quad for one view
of a primitive, a quad of a next primitive before its slot credit, and valid
falling before its transfer.


Registers
---------

The registers lie on ``clk`` and are reset by ``rst_n`` only. Offsets are byte
addresses in ``apb_paddr[11:0]``, and ``apb_paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 13 12 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4D560004
     - [31:16] 0x4D56, [3:0] LANES.
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - [0] ENABLE.
   * - 0x008
     - STATUS
     - RO
     -
     - [0] IDLE, [14:8] SLOTS.
   * - 0x00C
     - ERROR
     - W1C
     - 0x00000000
     - [0] TAG, [1] PLANE, [2] QUAD, [3] CREDIT.
   * - 0x010
     - RESULTS
     - RO
     - 0x00000000
     - Results sent.
   * - 0x014
     - FRAGMENTS
     - RO
     - 0x00000000
     - Covered fragments whose last component read was granted.
   * - 0x018
     - CONFLICTS
     - RO
     - 0x00000000
     - Cycles in which at least one lane read request lost arbitration.

Bits not listed read as 0. Writes to RO registers and to unlisted bits are
ignored without error. A read of any other offset returns 0 with PSLVERR, and
a write to it is ignored with PSLVERR.

.. list-table:: Fields
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - CTRL.ENABLE
     - With 0, ``quad_ready`` stays low. Quads already held are issued and
       the plane link keeps flowing, so a primitive whose planes are still
       arriving can finish.
   * - STATUS.IDLE
     - 1 when no quad is held, no lane holds a fragment, the output queues
       are empty and no pipeline holds work.
   * - STATUS.SLOTS
     - Slots that are loading or resident, 0 to 64. SLOTS counts a slot from
       at most 4 + 2 x LANES = 12 cycles after the transfer of the plane that
       starts its loading until one cycle after its slot credit. The delay is
       4 cycles when no earlier plane is waiting for its bank write, and grows
       by up to LANES cycles for each of the two earlier planes that the plane
       can wait behind in the plane input registers.
   * - ERROR bits
     - Set by the event named in `Protocol errors`_ and kept until a write of
       1 to the bit. An event in the same cycle as the clearing write wins.
       PLANE is set at most 2 + 2 x LANES = 10 cycles after the plane's
       transfer, with the same wait in the plane input registers as for
       SLOTS. QUAD is set one cycle after the quad takes its entry in the
       quad table, or leaves the quad input registers when it has no
       coverage, so it can wait while the table is full. TAG is set at least
       7 cycles before the edge that delivers the NaN result, and CREDIT 2
       cycles after the edge that takes the credit.
   * - RESULTS
     - Adds the number of bits of ``res_valid`` that are 1 in each cycle.
       Wraps at 2^32.
   * - FRAGMENTS
     - Adds one per covered fragment when its last component read is
       granted. Wraps at 2^32.
   * - CONFLICTS
     - Adds one per cycle in which a lane's read request lost arbitration,
       to another lane or to the plane write. A request merged with the
       winner has not lost. Wraps at 2^32.

A read returns the value that the register holds just before the ``clk``
edge at which the core serves the request.


APB transfers
~~~~~~~~~~~~~

The port is an APB3 slave. The bridge on ``pclk`` passes each transfer to the
registers on ``clk`` with a four-phase request and acknowledge, and holds
``apb_pready`` low from the start of the access phase until the acknowledge
has come back. The request passes two synchronizer flops and the acknowledge
register on ``clk`` (three cycles, 2.1 ns, well inside one ``pclk`` cycle), and
the acknowledge passes two synchronizer flops on ``pclk`` before the bridge
registers the response. A transfer therefore has three wait states, and
``apb_pready`` rises in the fourth cycle of the access phase. A transfer whose
setup phase directly follows the completion of the previous one has four wait
states, because the bridge first waits for the previous acknowledge to fall.
The master must wait for ``apb_pready`` rather than count cycles. While both
clocks run and neither reset is asserted, no transfer has more than four wait
states.

Every transfer that ends with PSLVERR returns 0 on ``apb_prdata``. A write
returns 0 on ``apb_prdata``.


Resets
------

``rst_n`` resets the core, which is everything on ``clk``. ``presetn`` resets
the APB bridge on ``pclk``. Each is asserted asynchronously and released
through a two-flop synchronizer in its own clock. Each must stay low for at
least 20 ns while both clocks run, alone or together, and they may be asserted
and released in any order. Every register takes its reset at an edge of its
own clock, and the request and acknowledge between the bridge and the core
settle only on edges of both clocks. A domain whose clock stood still through
its reset can therefore show its power-up state at its first edge
(``apb_pready`` at 1, for example), and a core reset without ``pclk`` edges
leaves a waiting APB request to be served after it. The core leaves reset at
the second or third rising ``clk`` edge after ``rst_n`` rises, and the bridge
at the third or fourth rising ``pclk`` edge after ``presetn`` rises.

No port takes a transfer while the logic behind it is in reset. The ready
outputs are forced low by the reset pin itself, so no handshake completes at
or after an edge where its reset is low.

A core reset drops every plane, quad and result that the block holds and
frees all 64 slots without a credit. Setup and the rasterizer must be reset
with the core and start again from free slots, because a quad of an old
primitive that reaches the block after the reset would read the next
primitive's planes on its slot as good values.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``rst_n`` low (core reset)
     - ``presetn`` low (APB reset)
   * - ``plane_ready``
     - 0 from the fall of ``rst_n``. After the core leaves reset it stays 0
       while all rows of all banks are made invalid (256 cycles), then rises.
     - Unaffected.
   * - ``quad_ready``
     - 0 from the fall of ``rst_n``. May rise as soon as the core leaves
       reset. Quads accepted during the 256-cycle scrub wait for their planes.
     - Unaffected.
   * - ``res_valid``, ``slot_credit_valid``
     - 0 from the first ``clk`` edge after ``rst_n`` falls, or from the
       second when the fall comes too close to the first. A result or slot
       credit presented at an edge where ``rst_n`` is low does not count.
     - Unaffected. Results keep flowing.
   * - ``res_credit``
     - Ignored. Each channel holds 8 credits when the reset ends.
     - Unaffected.
   * - Registers
     - Take their reset values. Plane bank contents survive and are made
       invalid by the scrub.
     - Unaffected.
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - The bridge answers every transfer with PSLVERR without a wait state
       from the fall of ``rst_n`` until the third or fourth ``pclk`` edge after
       ``rst_n`` rises. A transfer already waiting ends with PSLVERR by the
       second ``pclk`` edge after the fall of ``rst_n``, or the third when the
       fall comes too close to the first, and the bridge withdraws its request
       to the core at that edge.
     - ``apb_pready`` and ``apb_pslverr`` are 0 from the fall of ``presetn``,
       so no transfer completes. The bridge takes the reset at the first
       ``pclk`` edge after the fall, or the second when the fall comes too
       close to the first. A request that the core has seen, including one
       raised at that edge, is completed by the core, so an interrupted write
       may take effect.

A read that overlaps a core reset returns either the value that the core
served, without PSLVERR, or 0 with PSLVERR. It never returns a cleared or
partly updated value without PSLVERR, because the read data and response are
held in ``clk`` registers without reset that change only when a new request is
served. A write that overlaps a core reset can end with or without PSLVERR,
and every register holds its reset value after the reset either way.

After ``presetn`` of at least 20 ns the handshake with the core is at rest
before the bridge leaves reset, so the first transfer has the normal wait
states. After a shorter APB reset the bridge holds the first transfer until
the previous acknowledge has fallen.


Test mode
---------

In functional operation ``scan_en`` and ``scan_mode`` are 0. For scan shift
both are 1, and ``clk`` and ``pclk`` are driven in phase at 100 MHz. With
``scan_mode`` at 1 the reset synchronizers pass their reset pins straight
through, and with ``scan_en`` at 1 the clock gates are on. The 16 chains run
from ``scan_in[k]`` to ``scan_out[k]``, and their lengths differ by at most
one flop. Synchronizer flops are not on the chains.


Performance
-----------

The first result of a fragment leaves within 18 cycles of the ``clk`` edge
that accepted its quad, counted to the first edge at which its ``res_valid``
bit is 1. This holds when the slot is resident before the quad is accepted,
no bank conflict delays it, a lane has a free fragment register for it from
the quad's acceptance until the fragment is dispatched, after the fragments
of the quads issued before it, its channel holds a credit, and no older quad
with the same destination still has results to send. The design target is 15 cycles, which the block takes on the
``latency`` case. The testbench reports the largest value over that case as
``FIGURE first_result_cycles``, counted to the edge before, at which
``res_valid`` rises, so the line reads one cycle less.

With LANES = 4 the block sustains at least 3.2 results per cycle on the
``workload`` case, whose traffic mix is given in ``tests/cases/README.rst``.
The figure is the number of results divided by the cycles from the first
accepted quad to the last result, with each credit returned one cycle after
its result. The testbench reports it as ``FIGURE results_per_cycle``.
