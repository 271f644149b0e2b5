Fujieda-FP specification
========================

Fujieda-FP is the distance-driven forward projector of a helical CT
reconstruction accelerator. Voxel data streams in from the west edge and is
written into slab buffers. The top reads each slab back and broadcasts it, one
voxel row per cycle, to eight identical tiles. Each tile projects the rows for
its own view onto a window of W detector columns by 4 detector rows and keeps
the window's 4W running sums in flip-flops. At the end of a pass the sums are
drained into a result buffer and stream out of the east edge. Configuration
and status go through an AHB-Lite slave on the fabric clock.

The block is built in ASAP7 as two levels. ``fp_tile`` is hardened once and
placed eight times. ``fp_top`` holds the tiles, ten SRAMs and the logic that
feeds them. From release 1.4 one layout of each level serves two speed
grades: the core clock at 1.25 GHz (800 ps) and at 1.125 GHz (888 ps), see
Speed grades. The window width W is 6, chosen after the first synthesis as the width
in the accepted range of 6 to 9 that comes nearest the planned 28,000 cells a
tile (38,400 cells at W = 8 in the first synthesis, dominated by the mapper).

Terms
-----

A voxel row is four voxels stacked along z at one (x, y). It is exactly one
64-bit word, voxel k in bits ``16k+15:16k``, and voxel k lies at height z + k.
A span is a run of voxel rows at consecutive x with one y and one z. A slab is
a sequence of spans that fills one set of slab buffers, at most 1024 words
including the span descriptors. A pass is one or more slabs whose
contributions are summed into the same windows before the sums are drained.
The host sends only spans that fall in at least one window's shadow, so a slab
is shaped by the union of the eight shadows rather than as a box.

Formats
-------

============================= ===============================================
quantity                      format
============================= ===============================================
voxel                         16-bit unsigned
coordinate x, y, z            10-bit unsigned
view parameter                24-bit two's complement, 12 fraction bits
boundary u or v               24-bit two's complement, 12 fraction bits, in
                              detector pitches from the window's column 0 or
                              row 0
overlap                       10-bit unsigned fraction of the pitch; a full
                              pitch clamps to 1023
area weight                   10-bit unsigned fraction
contribution                  20-bit unsigned, 4 fraction bits
sum                           28-bit unsigned, 4 fraction bits, saturating at
                              2^28 - 1
reciprocal                    16-bit unsigned mantissa with 15 fraction bits,
                              and an exponent
============================= ===============================================

Projection arithmetic
---------------------

This section defines every result bit. The reference model follows it line by
line, and the RTL must match the model exactly. All quantities are integers;
Q12.12 values are written as their integer codes.

View parameters
~~~~~~~~~~~~~~~

Each tile has nine view parameters: ``D0 Dx Dy N0 Nx Ny Wn M0 Mz``, indexed 0
to 8 in that order. For a row at (x, y, z) the mapper forms three exact sums,
each held in 37-bit two's complement::

    n = N0 + Nx*x + Ny*y
    d = D0 + Dx*x + Dy*y
    m = M0 + Mz*z

A row with d <= 0 misses the window. It produces no update, but it still
passes through the tile and costs a cycle in each merge.

Reciprocal
~~~~~~~~~~

Let p be the position of the most significant one of d (0 <= p <= 35). The
normalised mantissa is ``dn = floor(d * 2^(15-p))``, a shift left when p < 15
and a truncating shift right otherwise, so 2^15 <= dn < 2^16.

The seed table has 256 entries of 16 bits, indexed by
``i = (dn >> 7) & 255``. Entry i is 2^24 / (513 + 2i) rounded half up::

    seed[i] = (2^25 + 513 + 2i) div (2 * (513 + 2i))

It runs from 32704 at i = 0 down to 16400 at i = 255. One Newton step then
gives the reciprocal mantissa r::

    t = dn * seed[i]                      (32-bit unsigned)
    e = (2^31 - t) >> 14                  (18-bit unsigned)
    r = (seed[i] * e + 2^15) >> 16        (16-bit unsigned, at most 0x8000)

r approximates 2^30 / dn with a relative error below 2^-14.

Boundaries
~~~~~~~~~~

For a signed numerator q, the boundary function is::

    B(q) = sat24( floor( q * r / 2^(p+3) ) )

where the shift is arithmetic and ``sat24`` clamps to [-2^23, 2^23 - 1]. The
mapper computes::

    ua = B(n)
    ub = B(n + Wn)
    v0 = B(m)
    s  = B(Mz)
    vk = sat24(v0 + k*s)        for k = 1 to 4, each from the exact sum

The transaxial footprint is ``[ulo, uhi)`` with ``ulo = min(ua, ub)`` and
``uhi = max(ua, ub)``. Voxel k spans ``[min(vk, vk+1), max(vk, vk+1))``.

Transaxial segments
~~~~~~~~~~~~~~~~~~~

Column c of the window (0 <= c < W) spans ``[4096c, 4096(c+1))``. For each
column, in ascending order, the overlap length is::

    L = min(uhi, 4096(c+1)) - max(ulo, 4096c)

A column with L > 0 gives one transaxial segment (c, ovl_u) with
``ovl_u = min(1023, L >> 2)``. The merge emits at most one segment per cycle,
and walks only from the first column that the footprint touches to the last.

Axial segments
~~~~~~~~~~~~~~

Detector row j of the window (0 <= j < 4) spans ``[4096j, 4096(j+1))``. For
each voxel k and row j, with ``vlo`` and ``vhi`` the ends of the voxel's span::

    L = min(vhi, 4096(j+1)) - max(vlo, 4096j)

A pair with L > 0 gives an axial segment (k, j, ovl_v) with
``ovl_v = min(1023, L >> 2)``. Because the voxels' spans are contiguous, at
most seven pairs qualify. The list is ordered by k, then by j.

Updates
~~~~~~~

A row's updates are the cross product of its transaxial and axial segments,
transaxial-major. For transaxial segment (c, ovl_u) and axial segment
(k, j, ovl_v), the multiply lane computes::

    weight       = (ovl_u * ovl_v + 512) >> 10
    contribution = (voxel[k] * weight + 32) >> 6

and the accumulator file adds the contribution into entry (j, c)::

    S[j][c] = min(2^28 - 1, S[j][c] + contribution)

Because every contribution is non-negative, the saturating sum does not depend
on the order of updates within a pass. Packing of updates into lanes and
cycles is therefore free within a pass, and the RTL may carry updates of two
rows in one cycle. It never packs across a pass-end token: every update of
pass P enters the file before the token, and no update of pass P + 1 enters it
before pass P has drained. A segment with
an overlap of 0 still gives its updates, which add 0.

Example: a row with ``ulo = 2048`` and ``uhi = 7168`` touches columns 0 and 1
with overlaps 2048 and 3072 in Q12.12, or ``ovl_u`` of 512 and 768.

Voxel input stream
------------------

The stream is a sequence of 64-bit words, two in each 128-bit beat, with word 0
in bits 63:0. A slab begins with word 0 of a beat. Its words are span
descriptors, each followed by the rows of its span:

=========== ========================================================
bits        descriptor field
=========== ========================================================
9:0         x of the span's first row
19:10       y
29:20       z
40:30       row count, 0 to 2047
61:41       reserved, written 0
62          slab end: this span is the slab's last
63          pass end: the slab is its pass's last (only with slab end)
=========== ========================================================

Row i of a span lies at (x + i, y, z), with x + i taken modulo 1024. After
the last row of the span whose descriptor has slab end, the slab is complete.
If the slab's last word (that row, or the descriptor itself when the span is
empty) is word 0 of its beat, word 1 is ignored. A slab holds at most 1024
words. Words beyond that are dropped and set the sticky ``OVERRUN`` status bit.
The writer still parses them, so the slab ends at its slab end and keeps its
pass end, and it records the number of words stored. The broadcast stops at
that number and clips the span that it cuts, so a dropped word is never sent.

The slab writer stores word n of a slab in slab buffer n mod 4 of the filling
set, at address n div 4. The broadcast reads the draining set back in the same
order.

Tile
----

The tile's units, in data-flow order, one module each:

======================== ======================================================
unit                     function
======================== ======================================================
``fp_voxel_queue``       four entries, each a voxel row with (x, y, z) or a
                         pass-end token; returns one credit per pop
``fp_boundary_mapper``   n, d, m; reciprocal by seed table and one Newton step;
                         ua, ub and v0 to v4, in five stages: d, then its
                         normalisation and seed, a row a cycle; a row that
                         misses on depth leaves there; the next three stages
                         keep a row two cycles each and use each product unit
                         twice
``fp_transaxial_merge``  walks [ulo, uhi) across the window's columns, one
                         segment a cycle; skips rows that touch no column
``fp_axial_merge``       the axial segment list of each row, and the issue stage
                         that packs the cross product into four lanes
``fp_multiply_lane``     weight, then contribution, both rounded half up
``fp_accumulator_file``  4W entries of 28 bits, four read-modify-write ports, a
                         same-cycle merge of equal addresses one stage ahead, and
                         a drain port that reads and clears one column
``fp_view_registers``    two banks of the nine view parameters
======================== ======================================================

Two loops close in one cycle, because each step needs the previous result. The
transaxial merge's position register feeds its own compare and subtract. The
accumulator's read, add, saturate and write feed the next cycle's read, so
back-to-back updates see the previous sum without a stall. The same-cycle
merge depends only on the four addresses and contributions, so it is computed
one stage ahead of the file, and only the file's read mux, one 28-bit adder,
saturation and the write enable are inside the loop.

View banks
~~~~~~~~~~

Each tile holds two banks of view parameters. Pass P uses bank P mod 2,
counted from 0 after a core reset. Each row carries its bank bit down the
mapper, and every stage reads its parameters from that bank, so a row never
mixes two views. The tile's bank bit toggles when a pass-end token enters the
mapper. The top writes the configuration of pass P into bank P mod 2 only
after pass P - 2 has drained, and holds the first item of pass P (its first
row, or its token when the pass is empty) until that configuration is
written. Every pass, empty or not, takes exactly one apply. The view registers
have no reset, and their clock gates are not forced on in reset, because the
banks must keep their values through a core reset.

Pass end and drain
~~~~~~~~~~~~~~~~~~

The pass end is a token of its own in the row stream. It passes through both
merges, the lanes and the file stage even when the rows before it made no
update. When it leaves the file stage, the tile raises ``drain_req`` and holds
further updates and tokens ahead of the file. A pass may be empty (one slab
whose only span has no rows), so two tokens can follow each other closely, and
the second waits until the first pass has drained. Once ``drain_grant`` is high, the tile
answers each cycle in which it samples ``drain_ready`` high by reading and
clearing the next column, and presents it on ``drain_column`` and
``drain_data`` with ``drain_valid`` in the following cycle. After column W - 1
it drops ``drain_req``. The top pulses ``drain_ready`` at most every second
cycle, because the result buffer takes one 64-bit word a cycle. Rows of the
next pass may enter the queue, the mapper and the merges during the drain.

Credit loop
~~~~~~~~~~~

The broadcast keeps four credits for each tile, one for each queue entry. It
sends a row or a token only while every tile holds a credit, and takes one from
each. A tile pulses ``run_credit`` for one cycle for each pop from its queue.
From a credit taken to the same credit usable again is six cycles: broadcast
flop, feeder flop, tile input flop, queue write, pop with the credit flop, and
the top's credit flop. Four credits cover two-thirds of a row a cycle for each
tile. A tile whose rows give eight or more updates retires fewer rows than
that, but light rows (T = 1 with A of 4 or 5) and misses retire faster and are
then held by the credits. The throughput model counts those stalls.

Top
---

========================== ======================================================
unit                       function
========================== ======================================================
``fp_voxel_ingress``       west-edge input flops, two-entry skid buffer,
                           ``vox_in_ready`` from a flop
``fp_slab_writer``         parses descriptors, writes two words a beat into two
                           buffers of the filling set, closes the slab at its end
``fp_slab_buffers``        eight ``fp_sram_256x64`` in two ping-pong sets of four
``fp_broadcast``           reads the draining set one word a cycle, turns
                           descriptors into coordinates, sends rows and pass-end
                           tokens to all tiles through feeder flops, under credits
``fp_result_collector``    grants tile drains in order 0 to 7 and writes one word
                           a cycle
``fp_result_buffers``      two ``fp_sram_128x64``, ping-pong, one pass each
``fp_sum_egress``          streams a full result buffer on ``sum_out_*``
``fp_ahb_slave``           AHB-Lite protocol on ``clk_fabric``
``fp_config_registers``    view table, control and status on ``clk_fabric``
``fp_config_bridge``       four-phase apply handshake into the core domain, and
                           status back
``fp_config_distributor``  writes each tile's view bank over the shared bus
``fp_sequencer``           set and buffer states, pass counts and bank rules
========================== ======================================================

Wrappers keep kit cells and macros out of the units: ``fp_clock_gate``
(ICGx1 with a test enable), ``fp_sync_bit`` (two flops), ``fp_reset_sync``,
``fp_sram_256x64`` (fakeram_256x64) and ``fp_sram_128x64``
(fakeram7_128x64). Each SRAM has a simulation model of its own, with plain
write semantics and read data one cycle after the address.

Result format
~~~~~~~~~~~~~

A pass gives 4W sums a tile and 32W in all, 192 at W = 6, in 16W words. For tile t, column c and
row pair h (rows 2h and 2h + 1), word index ``2W*t + 2c + h`` holds ``S[2h][c]`` zero-extended
in bits 31:0 and ``S[2h+1][c]`` in bits 63:32. Words leave in index order.
``sum_out_last`` marks the pass's last word (word 95 at W = 6). The 128-word
result buffer holds one pass, which bounds W to 8 in this format.

Configuration and apply
~~~~~~~~~~~~~~~~~~~~~~~

The host writes the view table for the next pass, then writes ``CTRL.APPLY``.
The fabric side freezes the table and raises its request. The core side
synchronises the request, waits until a bank is free (fewer than two passes
configured and not yet drained), and the distributor writes the 72 parameters
into the tiles' bank for the next pass, one a cycle. The core then raises its
acknowledge. The fabric side drops its request on the synchronised
acknowledge, and unfreezes the table when the acknowledge falls. The request
and freeze state is reset by the core reset, synchronised into the fabric
domain, and not by the fabric reset, so an outstanding apply completes across
a fabric reset. After a core reset the core half takes no request until it has
seen the request low, so a request from before the reset is never taken. For
that, ``rst_core_n`` must stay low for at least 6 ns and for at least three
clk_fabric cycles, and clk_fabric must run during every core reset, power-up
included.
Busy crosses to the fabric as a level. An overrun or a clamp raises a level
of its own for 12 core cycles, which then stays low for 12; an event in that
time raises it once more afterwards, and the fabric side takes each rise as
an event.

Clocks, resets and modes
------------------------

============== ========================== ===================== ==============
name           kind                       period                edge
============== ========================== ===================== ==============
clk_core       core clock                 800 ps or 888 ps      west, spine
                                          func (Speed grades),
                                          10 ns shift
clk_fabric     AHB-Lite clock,            2.0 ns func, 10 ns    east
               asynchronous to clk_core   shift
rst_core_n     core reset, asserted       \                     west
               asynchronously, released
               through ``fp_reset_sync``
rst_fabric_n   AHB-Lite HRESETn, released \                     east
               synchronously to
               clk_fabric
============== ========================== ===================== ==============

Every functional flop has a synchronous reset or none. In the core domain the
reset comes from ``fp_reset_sync``, and each tile registers it at its input.
In the fabric domain ``rst_fabric_n`` is used directly, because AHB-Lite
releases it synchronously, so the first transfer after its release is taken.
A clock gate over registers with a reset is forced on while its domain is in
reset, so every such register sees its reset. Gates over registers without a
reset may stay shut in reset, since those registers are read only behind a
valid flag that has one.
``vox_in_ready`` and ``sum_out_valid`` are forced low directly by the
asynchronously asserted ``rst_core_n``, and ``ahb_hreadyout`` is forced high
directly by ``rst_fabric_n``, as AHB-Lite expects of a slave in reset.

Core reset alone clears every core register except the view banks: queues,
pipelines, sums, slab and result buffer states, pass counts and the apply
handshake (also its fabric half). Data in flight and in the buffers is lost.
Fabric reset alone clears the AHB slave, ``CTRL`` and the sticky status bits.
The view table and an outstanding apply are kept.

The modes are ``func`` and ``shift``. In shift, ``scan_en`` and ``scan_mode``
are 1 and both clocks run at 100 MHz. ``scan_mode`` bypasses the reset
synchroniser. Every flop is scanned and chains never mix clock domains. Each
tile has one chain. At the top, chain t (0 to 7) is tile t's chain followed by
a share of the top's core flops, and chain 8 holds the fabric flops. The RTL's
clock gates are the ICGx1 cell behind ``fp_clock_gate``. They gate accumulator
columns, mapper stages, configuration registers and, from release 1.6, the
broadcast's payload (the root flops and each tile's feeder stage). From
release 1.2, synthesis also turns every register enable of four bits or more
in the tile into a clock gate (153 gates over 2,232 bits, ICGx4 to ICGx8
cells after sizing). Every gate has SE on ``scan_en``, so shift clocks every flop.

Timing budgets
--------------

The voxel input arrives 578 ps after the clock edge, so 310 ps are left inside
the block, or 283 ps after the setup uncertainty. After the input buffer, the
5% derate and the flop's setup, the first flop must sit within about 20 um of
its pin. ``vox_in_ready`` leaves 578 ps before the edge, so it must come
straight from a flop beside its pin, which is why the ingress has a skid
buffer. Sums out leave 488 ps of the period inside the block and AHB-Lite
1.0 ns of 2.0 ns, so both are registered at the east edge.

Each tile pin gets 60% of the period as outside delay, in and out. The top's
feeder flop and the tile's port flop then share the remaining 40% each, and
flat timing across both levels checks their sum. ``run_valid`` and
``cfg_valid`` also enable the clock gates of the input data flops. A gate's
clock pin sits ahead of its flops in the tree, so its check starts about
70 ps earlier than a port flop's, which the 40% covers (see the release
record of 1.2 for the slack).

Hold is repaired to a margin of 10 ps over the 8 ps hold uncertainty at the
top and 13 ps in the tile, so the tile's timing alone leaves room for hold
inside a tile to come out worse in flat timing than alone. The tile's margin
rose from 10 ps in release 1.2, because with its clock gates sign-off read
+9.0 ps at 10 ps on a scan path between two gated flops. The tile's input flops lost 1.3 ps
between the flow's final timing and sign-off's in release 1.1, so the tile's
flow repairs them against an input 6 ps earlier than the budget (its
constraints, flow purpose only). In release 1.1 the tile alone gave +10.3 ps
at FF (signoff-tile-7), and flat timing across both levels +10.4 ps, with
+36.5 ps on the paths that cross between the levels (check-flat-timing of the
clean build of commit 65b342d). Release 1.0 gave +9.8 ps alone and +9.9 ps
flat (+19.7 ps across levels). In both, flat timing used none of the margin
that the tile's budget leaves above its uncertainty. Release 1.2 gives
+10.7 ps alone (signoff-tile-8) and +10.7 ps flat, with +40.9 ps across
levels (check-flat-timing of the clean build of commit 014580f).

The SRAMs have only typical timing views, so they carry a 10% derate and their
figures are estimates. Their pins are on one edge on M4 and need about 50 ps
of hold buffering at every corner.

Speed grades
------------

From release 1.4 the block comes in two speed grades: 1.25 GHz, with
clk_core at 800 ps, and 1.125 GHz at 888 ps, release 1.3's. Both levels are
built once, at 800 ps, and sign-off judges the same layouts at each grade
(``fp_tile_g1250`` and ``fp_top_g1250`` at 1.25 GHz, ``fp_tile`` and
``fp_top`` at 1.125 GHz), so that one part serves both bins. Function,
bench, outlines, the fabric clock, scan at 100 MHz, the cell ceilings and
the IR shares stay as they are. The constraints read the grade's period
from ``FP_CORE_PERIOD``, which the build sets to 800 and each sign-off
configuration gives to its modes.

Port budgets
~~~~~~~~~~~~

The memory-side neighbour, the east neighbour and the fabric keep their
timing, so the top's budgets stay in nanoseconds and the block's share of
each core-clock port path shrinks by the full 88 ps:

=================================== ========= ========== ==========================
ports                               outside   inside at  inside at 800 ps, after
                                              888 ps     27 ps setup uncertainty
=================================== ========= ========== ==========================
``vox_in_valid``, ``vox_in_data``   578 ps    310 ps     195 ps
``vox_in_ready``                    578 ps    310 ps     195 ps
``sum_out_*``                       400 ps    488 ps     373 ps
``scan_*`` chains 0 to 7            20%       710 ps     613 ps
``scan_*[8]``, on clk_fabric        400 ps    1.6 ns     unchanged
AHB-Lite, on clk_fabric             1.0 ns    1.0 ns     unchanged
=================================== ========= ========== ==========================

Sign-off holds the clock of a register on a port path within 5% of the
period or 30 ps of the registers' mean arrival, so the voxel input's 195 ps
can't be bought with skew. The 5% derate on the top's insertion of about
430 ps costs another 50 ps or so: the budget reference is derated late and
the capturing flop early, with no common path between them (in 1.3 the flop
sat 4 ps from the mean, and the derate made it read 54 ps early). That
leaves about 118 ps at SS for the port's wire, the input buffer and what
lies between it and the flop. Hold at FF wants about 54 ps of data delay on
the same path with the flow's 10 ps margin, which the hold buffers give. In
release 1.3 the path took 169 ps: 38 ps on the port's wire to an input
buffer well inside the die, 58 ps in the buffer, 37 ps in the AND of the
synchronous reset and 36 ps in a hold buffer. At 800 ps the input buffer
and the ingress' pin flops must stand near the pins, and the window between
setup at SS and hold at FF is a few picoseconds wide. ``vox_in_ready``
leaves from ``ready_flop`` through one buffer and the reset's gate, which
the same placement serves.

The tile's ports keep 60% of the period outside, in and out, at both grades
(480 ps in and 480 ps out at 800 ps). The split was checked on the flat
paths of release 1.3 with the period set to 800 ps: the tile's own part of
its input paths had 41 ps to spare (``cfg_data`` to ``cfg_data_q``), and its
outputs 92 ps, while the top's feeder to the tile's pin missed by 31 ps
flat. So the miss is the top's wire along the spine, which the top's layout
must close, and moving the split toward the tile would only hand the tile
a miss.

Shortfall at 800 ps
~~~~~~~~~~~~~~~~~~~

Release 1.3's final layouts were timed with the period set to 800 ps
(``make path-classes`` on the sign-off netlists and parasitics of the
release build, run path-classes-1.3-800), worst setup slack by class at SS:

=========================================== ========== ==========
class                                        888 ps     800 ps
=========================================== ========== ==========
tile: mapper stages                          +35.4      -52.6
tile: voxel queue to mapper                  +36.8      -51.2
tile: lanes                                  +40.4      -47.6
tile: axial merge to lanes                   +51.1      -36.9
tile: lanes to accumulator file              +52.0      -36.0
tile: accumulator read-modify-write          +52.4      -35.6
tile: mapper to axial merge                  +60.2      -27.8
tile: axial merge                            +66.9      -21.1
tile: transaxial merge to axial merge        +69.7      -18.3
tile: input ports                            +76.2      +41.0
top: ingress (``vox_in_valid``)              +29.3      -58.7
top: egress (``sum_out_ready`` to its data)  +38.8      -49.2
top: feeder to tile pins                     +55.8      -32.2
top: slab writer                             +59.4      -28.6
top: clock-domain bridge to distributor      +64.7      -23.3
top: ``vox_in_ready``                        +91.2      +3.2
top: slab writer to slab buffers             +99.8      +11.8
top: broadcast                               +115.2     +27.2
top: tile drain to result collector          +127.1     +39.1
top: AHB side (clk_fabric)                   +129.6     +129.6
flat: worst (ingress)                        +30.1      -57.9
flat: ``vox_in_ready``                       +69.1      -18.9
=========================================== ========== ==========

Every internal path loses exactly the 88 ps, so the tile's worst is
-52.6 ps, as the first-order estimate said. The top's port paths lose the
whole 88 ps too, because their budgets are in nanoseconds; the tile's ports
lose 40% of it (35 ps), because their budget is a share of the period. Hold does not depend on the period: tile
+10.8 ps, top +13.2 ps, flat +10.8 ps at FF. The clock gates' enables had
36 ps or more to spare at 800 ps.

Levers
~~~~~~

For each class the levers are taken in this order, each judged at placement
or global route before any detailed route:

1. Placement, sizing and buffering: synthesis and every repair at 800 ps.
2. Threshold voltage. Synthesis maps to LVT and RVT. Layout's repair may
   also use SLVT, and it only swaps the cells of paths that miss, so SLVT
   lands on the cones that need it. The project's own count (layout targets)
   holds SLVT to at most 32% of the logic cells of each level, counted for
   each level on its own.
3. The clock. Inside the tile the tree builder's skew bound stays at 30 ps.
   At the top the tree's insertion (454 to 473 ps in 1.3) costs the flat
   paths their derate; a shorter trunk is the next step if flat paths across
   the levels miss.
4. RTL, only for a class that the levers above can't close, with the reason
   from its path report, the held bench passing unchanged and bit-exact, and
   ``make tile-diff`` or an equivalence proof.

Measured on the first builds at 800 ps, before any detailed route was
judged: the tile, synthesized at 800 ps (30,719 cells), met setup at
placement with +35.4 ps on ideal clocks and +19.4 ps after the tree, with
29% of its cells SLVT (run speed-1.4-t1 in the run record of release 1.4).
The top met setup at placement (+57.1 ps on ideal clocks) and read +0.7 ps
after the tree and -0.6 ps at global route (run speed-1.4-p1).

Hold, gates, scan and IR
~~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells make short paths shorter, so hold at FF is repaired after every
setup repair, with the same margins as 1.3 (13 ps in the tile, 10 ps at the
top), and flat hold is checked across both levels. The clock gates' enables
are timed as gating checks at 800 ps. Scan shift stays at 100 MHz; the
flow leaves ``scan_en`` free so shift paths get hold repair at FF, and the
shift check flushes every chain.

Static IR at the top scales with the clock: the SRAMs count 3.34 mW each
and the tiles' power rises about 11%. In 1.3 the worst drop sat at the
east result buffers (VDD 1.38%, VSS 1.67%), where most of the current is
the SRAMs' own, so scaled by the clock it comes to about 1.53% and 1.86%,
under the 2.0% share. The grid stays as it is. If the first IR reading of
the 1.4 top is over 1.9% on either rail, the M7 straps over the result
buffers are the place to strengthen.

Power budget
~~~~~~~~~~~~

On the workload at TT and 1.25 GHz: a tile at most 11.5 mW and the top at
most 173 mW, which are 1.3's 9.89 mW and 147.8 mW scaled by the clock, with
about 5% for SLVT and repair. At 29.56 updates a cycle, 1.3 spends 4.44 pJ
an update (147.8 mW at 1.125 GHz); the budget allows 4.68 pJ at 1.25 GHz.

Power in release 1.6
--------------------

Release 1.5's tile takes 11.66 mW on the workload at TT and 1.25 GHz
(signoff-tile-g1250-2), 1.4% over its 11.5 mW budget, while it closes at
800 ps with +34.5 ps of setup slack that nothing gives back. Release 1.6
turns that slack into power in the tile, with the same outlines, pins, port
budgets and both grades, and the same RTL but for the status events' mend
(the tile's ``stat_saturated`` is now a pulse for each clamp), and keeps the
top's own cells at or under 1.5's 7.76 mW. The ID reads 0x4650_0160.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The tables come from ``make power-table`` and ``make power-table-kinds`` on
release 1.5's runs at 1.25 GHz (signoff-tile-g1250-2, signoff-top-g1250-2).
A flop is counted idle in a cycle in which it is clocked and its data stays.

========================== ========== ========== ========== ==========
kind, mW                   tile       of it,     top's own  of it,
                                      internal   cells      internal
========================== ========== ========== ========== ==========
clock tree buffers         1.19       0.42       2.39       0.87
clock gates                0.87       0.38       0.003      0.002
flops' clock pins          2.24       2.24       3.95       3.95
flops, data                1.29       0.84       0.35       0.23
logic                      6.07       2.60       1.07       0.31
total                      11.66      6.49       7.76       5.36
leakage in it              0.100                 0.065
========================== ========== ========== ========== ==========

By threshold voltage the tile has 10,330 LVT cells (4.47 mW), 13,976 RVT
(4.24 mW) and 9,778 SLVT (2.96 mW, of it 0.087 mW leakage, which is 87% of
the tile's leakage). By unit the mapper takes 3.57 mW, the multiply lanes
1.98, the axial merge 1.70 and the accumulator file 1.65 mW. The tile's
flops are idle in 73.8% of the cycles in which they are clocked (1.66 mW of
their 2.24 mW clock-pin power). The largest idle registers are the segment
queue's entries (537 flops, 0.30 mW idle) and the accumulator sums (672
flops, 0.17 mW). At the top the flops are idle in 95.1% of their clocked
cycles (3.76 of 3.95 mW), most of it in the broadcast's payload feeders
(760 flops, 0.98 mW), which are clocked in every cycle.

The slack is spread wide. ``make tile-slack-cells`` on the same run counts,
at SS and 800 ps, 34,084 cells: 1,466 on port paths, 406 on the clock
network and 32,212 on paths between registers only. The tile's worst setup
slack is +34.4 ps, so every timed cell has more than 30 ps. Of the cells
between registers, 30,514 have more than 50 ps, 12,405 more than 100 ps and
6,913 more than 200 ps, and all but 4 have more than 10 ps of hold slack at
FF. Of the 9,773 SLVT cells between registers, 9,028 have more than 50 ps.

Levers
~~~~~~

Each lever was estimated before any run. The attempts and the measured
figures are in the run record of release 1.6.

1. Slack back to power in the tile. A stage after the tree and one after
   routing swap cells, one at a time and most slack first, to a slower
   threshold voltage (SLVT to LVT, LVT to RVT). A change is kept only where
   the worst paths through the cell and through its drivers keep 15 ps at
   SS. A path that still ends under 15 ps, or under its slack before the
   stage, at setup or at hold, then gets its changed cells back one at a
   time. The cells of the port paths, with the loads of their nets, are
   held. After routing no footprint changes, so the wiring stands.
   Estimate: swapping every SLVT logic cell to LVT, whatever the timing,
   takes the tile from 11.66 to 11.18 mW, and every LVT logic cell to RVT on
   top to 10.82 mW. With about 90% of the cells over 50 ps, we expect 0.3 to
   0.5 mW. Smaller drives after the tree were tried as well. Most cells are
   already at x1, the smallest size that the kit's barred list leaves, and
   the few kept changes made global routing 5 ps worse with no power gained,
   so drives are not changed.
2. The tile's clock tree (Clock trees below). Estimate: 0.05 to 0.15 mW of
   the tree's 1.19 mW from fewer buffers and shorter gated nets. The gates'
   0.87 mW and the flops' 2.24 mW stay.
3. Synthesis at 800 ps for every unit. Mapping the accumulator file (+100
   ps a port) for area would save about the file's share of the 716 cells
   that 800 ps added over 888 ps, under 0.05 mW. Not taken: the tile is
   synthesized flat under one constraint, and lever 1 gives the same slack
   back after layout, where it is known.
4. RTL. In the tile, the segment queue moving only valid entries and a
   clock gate per accumulator entry in place of one per column would save
   about 0.15 and 0.10 mW of clock-pin power, less the new gates' own. At
   the top, the broadcast's payload flops (the root and the eight feeder
   stages, 855 flops clocked in every cycle) gated by the send and by the
   root's valid save about 0.8 mW of the top's own cells. The tile reads
   its payload only while ``run_valid`` is high, so no output can change.
5. The top's clock. The top balances its own flops to the tiles' flops
   (424.9 to 435.7 ps in 1.5), and its tree takes 2.39 mW. A lower
   insertion at the top would follow only from a lower one in the tile:
   the drain paths into the collector (+93.7 ps flat at 800 ps) and the
   feeders into the tile pins (+123.9 ps) cross between the levels, so the
   top's flops must move with the tiles' flops, and the tile's insertion is
   set by its flops' spread over the tile (Clock trees below). What the
   top's tree can save is the delay that balances its flops, which the tree
   builder puts on every branch. Estimate: 0.1 to 0.3 mW.

Levers 1, 2 and the top's part of 4 are kept. Lever 1 is where the slack
is, and it touches neither the RTL nor the port timing. Lever 2 costs
nothing in timing. The top's gating is the largest single saving at the top
and is proved by the lockstep bench against 1.5. The tile's RTL changes are
left for a later release: with levers 1 and 2 the tile meets its budget,
and its datapath RTL stays that of 1.4 and 1.5.

Clock trees
~~~~~~~~~~~

The tile's tree is built after its clock gates are moved to the median of
their flops. It starts with a BUFx12 root and a trunk of about 50 um from
the pin, on LVT BUFx4, BUFx8 and BUFx12, with sink clusters of 24 within
20 um, at most 30 ps of skew and 50 ps of slew at the sinks, routed on M4
to M6. 166 of the 184 gates drive their 12 to 24 flops directly. The
target insertion is 1.5's (about 236 ps at the flops at SS, estimated at
the tree stage), because the top balances its flops to it. The spread is
set by the flops of one gate, which lie up to 63 um apart. In 1.5, gates
stood 7.4 um on average (29.6 um at most) from the middle of their flops.
A tree of RVT buffers came out twice as large, with 150 ps more insertion,
and a looser slew or skew bound gave no less power, so neither is used.

The top's tree is the tree builder's, balanced to the tiles' flops through
their views, with the SRAMs on the register tree as before. The voxel
input's pin flops are the exception. Their port budgets count from the
registers' mean clock arrival, and every ps by which the tree clocks them
after it at FF must be paid in hold buffers, each of which costs about 1.7
times its FF delay in setup at SS. Their window came out between 13 and 31
ps from one build to the next. So each of their leaves gets a twin fed from
the net above its own driver, which clocks them one level nearer the root.
On the routed layout, a path to a pin flop whose setup is under 12 ps then
gives back the hold buffer nearest the flop where hold stays positive, and
the nets are routed again; then each path is balanced by the threshold
voltage of its hold buffers. A trunk of one buffer ahead of the top's
registers took 0.21 mW off the tree at the tree stage but closed the window
after routing, so it is not used. The gated payload feeders are the top's
latest sinks.

The move puts the pin flops ahead of the registers' mean arrival by more
than sign-off's port-skew limit of 40 ps allows a register at a port (35 to
48 ps at SS, 22 to 32 ps at TT and 16 to 23 ps at FF), so the top's
configurations list them as registers clocked apart for pin timing, with
that arrival as the reason; every other port register keeps the limit. The
port budgets still count from the mean, so sign-off times the voxel input
against them as before, and the window that the move buys is what the
input's setup at SS and hold at FF share. Without the move, a build of
the top on the same flow read -3.9 ps of setup on ``vox_in_valid`` in
sign-off. A pin-flop clock built to a target arrival inside the limit is not
designed yet (``runs/status-1.6.rst``).

Floorplan
---------

Tiles stand in two rows of four. The north row faces the spine with its south
edge. The south row is mirrored (MX), so one abstract serves both and its pins
face the spine too::

      west                                                   east
      +--------+--------+--------+--------+
      | tile 0 | tile 1 | tile 2 | tile 3 |
      +--------+--------+--------+--------+
      | ingress | slab set A | broadcast | slab set B | results | configuration, egress, AHB |
      +--------+--------+--------+--------+
      | tile 4 | tile 5 | tile 6 | tile 7 |   (MX)
      +--------+--------+--------+--------+

The plan sized a tile of about 28,000 cells at about 3,800 um2 of cells after
scan insertion, 4,400 um2 once the clock tree, buffering and repair have added
8 to 24%, and 58% utilization of about 7,600 um2, or 64 x 119 um. The first
placed tile fixed the real figures. At W = 6 the tile synthesizes to 34,849
cells, 5,136 um2 with scan flops, and with 8% growth at 58% its core is
71.93 x 133.65 um in a die of 74.09 x 135.81 um (run tile-w6-first).
The corrected plan was therefore about 35,000 cells a tile at W = 6, against
the requirements' estimate of about 28,000. The boundary mapper, which does
not depend on W, accounts for the difference (16,844 cells, 44% of the tile
at W = 8 in the first synthesis, run tile-width).

Release 1.1 shares the mapper's Newton, numerator and shift units over two
cycles a row (Tile). The tile then synthesizes to 31,794 cells and 4,299.8
um2 of cells, against 34,849 and 4,782.6 um2 in 1.0 (runs tile-area-1.0 and
tile-area-1.1): 14% over the requirements' estimate of about 28,000 cells,
where 1.0 was 24% over. The corrected plan is now about 32,000 cells a tile at
W = 6. At 58% the placed and routed tile needs a core of 71.93 x 119.07 um,
441 rows, in a die of 74.09 x 121.23 um (8,981.7 um2, against 10,061.9 um2 in
1.0); the width and the pin edge stay as they were, so only the height
changes. Release 1.2 keeps that outline. With clock gates in place of the
hold multiplexers the tile synthesizes to 30,003 cells and 4,119.6 um2, 7%
over the estimate, and its routed utilization is 55.5%.

Four tiles with channels of 11.35 um make the die 330.43 um wide. The plan's
spine of about 55 um could not carry the top's horizontal wiring: about 2,000
nets cross it (the view table's read path, the SRAMs' read data and eight
117-bit drain buses), and over the SRAMs only M6 is free. Global routing
overflowed on 17% of the die at 55 um and was clean at 77 um (run top-spine).
Two tiles and a 77 um spine make the die 348.84 um tall, an aspect of 0.947.
In release 1.1 the tile is 121.23 um tall and the die 330.43 x 319.68 um
(105,630.6 um2, against 115,265.8 um2), an aspect of 1.034. The spine stays at
77 um, and routing still sets it: with the 1.1 tile, a spine of 66 um leaves
1,899 nets to cross a cut through the west slab set against 1,607 tracks, and
58 um leaves 1,622 against 1,198; global routing fails at both (runs
top-spine-66 and top-spine-58). The SRAMs alone need 42 um.

The 256x64 SRAMs (16.72 x 42 um) stand upright in the spine in facing pairs,
with their pin edges toward a shared logic channel. The slab sets lie on both
sides of the broadcast root. Up to release 1.4 the root stood in the middle
of the spine, so the broadcast reached the farthest tile in half the die's
width; from release 1.5 it stands 28 um west of the middle (Spine height in
release 1.5). The result buffers (16.72 x 21.6 um) are stacked east of set 1,
with the egress, the AHB slave and the configuration units east of them. The
voxel input pins and their flops sit at the spine's west end.

Inside a tile the data flow is U-shaped. Run, configuration and drain pins are
on the spine edge. The queue, the lanes and the accumulator file lie in the
half next to it, and the mapper with its seed table in the far half. The
accumulator file is the most congested region, so it gets a padded or
partially blocked area with the lanes beside it.

Spine height in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 lowers the spine from 77 um toward the 55 um of the first plan,
with the same function, tile, port budgets and speed grades. Routing set the
height, so the plan starts from the nets that cross the spine. A vertical cut
through the spine is crossed by every net with pins on both sides of it,
because the tiles block M1 to M6 and M7 runs north to south. Over a slab SRAM
only M6 is free, so a cut through an SRAM is where tracks are fewest. The
cut report (``flow/report/spine_cut.tcl``) counts the crossing nets at the
middle of each slab SRAM and at the broadcast root, by the unit that drives
them (a repair buffer counts for the unit at the start of its chain), and the
free horizontal tracks of M2, M4 and M6 at the cut, less the router's
adjustment of 0.10; it also runs a global route and reads the router's own
capacity and use of the gcell edges along each cut.

On release 1.4's top (the clean rebuild of commit 5ba43e6, after the clock
tree), the worst cut crossed the second SRAM of set 1 with 1,029 nets:

============================== ===== =========================================
driver                         nets  what it is
============================== ===== =========================================
tiles' drain outputs           414   eight 116-bit buses to the collector, 263
                                     of them through repair buffers
result collector               147   its OR of the eight buses
slab writer                    136   write data and address of set 1
SRAM read data                 128   two SRAMs' data toward the root
broadcast                      106   rows toward the feeder groups
configuration bus, distributor 63    the shared bus to the tiles
others                         35
============================== ===== =========================================

At that cut the spine offers 2,335 tracks at 77 um; by the same count it
offers 1,756 at 66 um, 1,344 at 58 um and 1,189 at 55 um. The view table,
which crossed with 315 nets in release 1.1, lay east of the slab sets in
1.4 and crossed with none. Release 1.4 routed clean at 44% of the tracks
(1,029 of 2,335). The same share at 55 um would be about 520 nets, and at
58 um about 590.

The changes, with the nets that each removes at the worst cut:

1. The drain buses are joined near the tiles (RTL, Top). The collector grants
   one tile at a time, so each column's two tiles are gated by their valids
   and ORed onto one 119-bit bus that runs east to the collector. This removes
   about 560 nets and leaves the 119 of the joined bus (plus the two tiles'
   own where a join stands west of its column), and the repair buffers of the
   eight long buses go with them. That leaves about 587 nets at 1.4's worst
   cut, 49% of the tracks at 55 um: more than 1.4's share, so the plan was
   judged on the global route and the routes of the attempts, not on the
   count alone.
2. The view table stays as it is in the RTL, but it must stay compact. With
   the drain joined and the spine at 55 um, the table and the distributor
   spread over set 1 and crossed its cuts with 200 to 300 nets (global route,
   run top-area-1.5-b55). The egress zone east of the result SRAMs was 39.5 um
   long and the ingress zone at the west end 56.4 um, mostly empty. The sets
   now start 28 um from the west edge, so the egress zone grows to 67 um,
   and the configuration units, the AHB slave and the egress are held east of
   the result SRAMs during global placement.
3. The SRAMs' read data (128 nets at two cuts of each set) and the broadcast's
   rows stay as they are: with 1 and 2 in place the worst cut is within the
   tracks at 55 um. Muxing each pair's read data in its channel would save 64
   nets at those cuts, and is the next step if needed.
4. Repair buffers are not a cause of their own. They fall with the long nets.

The broadcast root is no longer at the die's middle but 28 um west of it, so
its rows reach the east tiles over 28 um more wire; the feeder paths had
88 ps of slack at 800 ps in 1.4.

Measured on the attempts (runs top-area-1.5, after the clock tree): with
changes 1 and 2 the fullest cut is at set 0's fourth SRAM, 656 nets against
1,202 tracks (55%), the router's global route leaves 415 of its tracks free
there and no gcell edge over its adjusted capacity, and the detailed route
ends with no violations. Its nets are the broadcast's rows (142), the slab
writer (136), the SRAMs' read select and data (183), the drain bus (131) and
the configuration bus (33). At 58 um the same design has 682 nets against
1,359 tracks (50%).

The plan aimed at 55 um, and the spine becomes 58.05 um (215 rows) with the
die 330.43 x 300.51 um (99,297 um2), an aspect of 1.100. A 55.08 um spine
routed and passed all four whole sign-off runs (run top-area-1.5-w55), but
its die of 330.43 x 297.54 um has an aspect of 1.111, outside the
near-square bound of 0.9 to 1.1 that the layout check holds. The die is
330.43 um wide (four tiles and three channels), so it must be at least
300.4 um tall, and 58.05 um is the lowest spine on the row grid that gives
that. Channels stay at 11.35 um, the tiles keep their outline and
orientation, and the pins stay on the spine's west and east ends, about 2 um
from each tile edge: the west edge carries 152 pins in 54 um, of which 30 um
are used at the pin spacing. The power grid keeps its straps and pitches.
The die is 19 um lower, so the 50 um bump checkerboard still has 7 x 6
bumps, and the power per area rises by 6%. The static drop at the top was
1.53% on VDD and 1.85% on VSS at 1.25 GHz, at the result SRAMs; they now
stand 67 um from the east end instead of 39.5 um, and the drop there is
expected to stay under the 2.0% share. If VSS goes over 1.9%, the result
SRAMs' own M6 straps and the M7 straps over them are where the grid is
strengthened. The flow's own estimate moved the worst VDD point to the west
end (the slab writer, 25.7 um from the edge), from 0.93% to 1.30% at 55 um;
there, the M5 and M6 straps of the ingress zone are the place to add copper.
At 55 um sign-off read 1.75% on VDD and 1.68% on VSS.

The clock tree serves the same sinks. The spine is 19 um lower and the view
table no longer spreads over set 1, so the tree's insertion at the top
(about 430 ps in 1.4) should not grow. The ingress pin flops' window at
1.25 GHz (+5.2 ps setup at SS, +1.0 ps hold at FF in 1.4) is set by the
clock derate on that insertion and the hold floor, so it stays thin, and it
is judged on each attempt.

Tiles route on M1 to M6 and put their supply pins on M6. The top routes
signals on M1 to M7 and carries power on M7 to M9. The static IR limit of 3%
per rail is shared out as 1.0% in the tile and 2.0% at the top, measured from
bump points on M9. Each SRAM counts as 3 mW.

Throughput
----------

Peak is 8 tiles x 4 lanes = 32 updates per cycle, and the target is 24, or
75%. A voxel row that hits a window gives T transaxial segments (about 2) and
A axial segments (at most 7, and fewer near the window's edge), so T x A
updates. A row that misses one tile on depth
(d <= 0) leaves that tile's mapper at its second stage, one a cycle; a row
that misses the window still costs the tile a cycle in each merge. The plan budgets 88% for lane packing,
95% for rows that miss a window, 95% for broadcast stalls with the real credit
loop and 97% for drain and pass overhead, which gives about 24.7 updates per
cycle. That leaves little margin, so the issue stage packs across segments and
rows (up to two transaxial segments a cycle), and the sustained workload's
passes are at least two slabs long. The testbench prints
``FIGURE updates_per_cycle``, counted over the whole workload from the first
accepted beat to the last sums word.

The sustained workload (case ``workload``) is made of six passes of helical
views, each pass with a table of its own. The figures below are counted from
the case's rows with the reference model:

========================= ====================================================
property                  value
========================= ====================================================
views                     eight a pass, the source 0.0015 rad and 0.02 voxel
                          apart from tile to tile, the passes at source angles
                          0.25, 0.62, 1.93, 2.81, 4.07 and 5.36 rad
T of a row that hits      1, 2 or 3 on 27%, 55% and 18% of them (1.9 on
                          average)
A of a row that hits      7 on 81% and 6 on 19% of them (6.8 on average)
updates a row that hits   13.0
rows that miss a tile     4.9% (4.7 to 5.0% by tile), all outside the window
                          in u, none in v or on depth
rows a span               1 to 36, 12 on average
slabs a pass              two, of 1,024 words and of 152 to 261 words
rows a pass               1,126 to 1,164, 6,853 in all
========================= ====================================================

Behind its second stage the mapper takes a row at most every second cycle
(release 1.1). A row that hits keeps the issue stage busy about 2.5 cycles on
the sustained workload, and the credits deliver at most a row every 1.5
cycles, so the lanes and not the mapper pace a tile; rows that miss on depth
leave the mapper at the credits' rate.

The throughput model (``model/throughput.py``) steps the 1.1 mapper stage by
stage: stages 2 to 4 keep a row at least two cycles, and a row that misses
on depth leaves stage 2 after one cycle. With ``--mapper 1.0`` it runs the
1.0 mapper instead (a row a cycle, latency 8, room for eight rows). The table
gives cycles with updates per cycle in parentheses, from ``throughput.py
workload clipped_stacks`` with each mapper, the tile's run mut-tile-2 for
the 1.1 bench and release-top-1 for the 1.0 bench:

================== ============== ============== ============== ==============
case               model, 1.1     bench, 1.1     model, 1.0     bench, 1.0
================== ============== ============== ============== ==============
``workload``       22,764 (29.71) 22,882 (29.56) 22,673 (29.83) 22,760 (29.72)
``clipped_stacks`` 5,576 (21.28)  5,813 (20.41)  5,555 (21.36)  (20.47)
================== ============== ============== ============== ==============

The model puts the cost of the 1.1 mapper at 0.4% more cycles on both cases,
and the bench at 0.5% and about 0.3% (the 1.0 run's report holds no cycle
count for the clipped case).

Stacks clipped by the window are the hard case. In ``clipped_stacks`` the
voxels are one detector row tall, and each of 27 lines y holds four runs of
eight rows, each run sent as a span at z = 0 and then as one at z = 4. A tile
then sees spans of eight rows with A = 1 and 7 (or 5 and 3) alternating span
by span, with T = 2 on 80% of the rows, and a 7 fills two cycles with one lane
to spare. The throughput model of the clipped case
(``model/throughput.py clipped_stacks``) packs the lanes to 77% on the tiles
with A = 1 and 7, which is about 24.5 updates per cycle between the pass's
fill and its drain. That case is a single short pass, so with fill and drain
counted it gives 21.3 in the model and 20.4 in the bench
(``FIGURE clipped_updates_per_cycle``).

A long workload made only of clipped stacks, ``clipped_workload``, has six
passes of 6,912 rows, each the clipped pattern four times over with fresh
voxel values and each pass with new tables. ``make bench-long`` runs it
outside CI and sign-off, with every sums word compared with the model's:

======================== ============ ============ ==========================
run                      cycles       updates per  note
                                      cycle
======================== ============ ============ ==========================
throughput model         116,915      24.34        1.0 mapper
throughput model         117,244      24.27        1.1 mapper
bench, RTL (bench-long)  122,170      23.29        bit-exact, BENCH PASS;
                                                   release 1.0
bench, RTL (bench-long)  122,415      23.24        bit-exact, BENCH PASS;
                                                   release 1.1
======================== ============ ============ ==========================

This input class falls short of the target of 24 by 0.71 updates per cycle,
or 3% (0.76 in release 1.1). The sustained-workload target stays measured on the sustained workload
(29.72). The model shows the cause: on the tiles that see A = 1 and 7, 23% of
the lanes stay idle in the cycles where they issue (106,672 of 463,408 lane
slots with the 1.1 mapper), because a row of 7 updates takes two cycles and
packing across rows fills at most two transaxial segments a cycle. The
broadcast serves all tiles together, so those tiles pace it through their
credits (69,725 cycles in which the broadcast waits for credits), while the
tiles with A = 3 and 5 starve for about 14,000 cycles each. The 1.1 RTL takes
4.4% more cycles than the 1.1 model here, as on the short clipped case
(4.3%), against 0.5% on the sustained workload. Release 1.0 showed the same
gaps against its own model (4.5%, 4.3% and 0.4%), so they do not come from
the change of mapper. The stage in which the RTL loses those cycles has not
been traced.

Identification
--------------

From release 1.3 the register ``ID`` at 0x010 tells software which release of
the block it talks to (interface, Registers). Bits 31:16 hold the block's code
0x4650, bits 15:8 the major release, bits 7:4 the minor release and bits 3:0
the metal revision. Its value is in the interface, Registers.

Each bit of bits 15:0 comes from a module of its own, ``fp_id_tie``, which
holds one constant. Synthesis keeps that module with the ports of its text,
so nothing crosses its border: each bit is one tie cell
(``u_config_registers/g_id_bit[N].u_tie``) that no other logic shares, and
the read path reads it as a signal, not as a constant folded into its gates.
Layout places beside each such tie cell a spare tie cell of the other value
(``spare_id_N``, Spare cells). A change of the metal layers alone then sets
bit N to the other value: the pin that reads the bit is taken off its tie
cell's net and joined to the spare's output. Bits 31:16 are ordinary logic.

The RTL states the metal revision as the define ``FP_METAL_REVISION``
(default 0), so that the RTL, a resynthesis and the changed layout agree; the
design description of a metal revision gives the define, and the ID case of
that revision expects its value.

Spare cells
-----------

From release 1.3 both levels carry spare cells, so that a fix after tape-out
can be made in the metal layers alone.

Kinds. A cluster holds the kinds that the levels' control logic uses most,
in RVT, the flavour of most of the levels' flops (the tile also has 386 LVT
flops on its faster paths, and an RVT spare used there is slower). The tile's
clusters have two of the first four kinds, the top's one of each:

=========================== ====== ==============================================
cell                        count  use; count in the tile (at the top)
=========================== ====== ==============================================
``SDFHx1_ASAP7_75t_R``      2 (1)  flop; the levels' scan flop
``NAND2x1_ASAP7_75t_R``     2 (1)  two-input NAND
``NOR2x1_ASAP7_75t_R``      2 (1)  two-input NOR
``INVx1_ASAP7_75t_R``       2 (1)  inverter, or an inverter pair as a delay
``AO21x1_ASAP7_75t_R``      1      AND-OR
``OA21x2_ASAP7_75t_R``      1      OR-AND
``XOR2x1_ASAP7_75t_R``      1      XOR, compare and parity
``BUFx2_ASAP7_75t_R``       1      buffer, a repair on a long or loaded net
``TIEHIx1_ASAP7_75t_R``     1      spare 1
``TIELOx1_ASAP7_75t_R``     1      spare 0
``TIELOx1_ASAP7_75t_R``     1      ties every input of the cluster's spares
=========================== ====== ==============================================

That is 15 cells a cluster in the tile and 11 at the top. Every input of a spare but a flop's clock is
on the net of the cluster's own tie cell: data, scan input and scan enable of
the flops too. Every output is open, so the spares neither switch nor load a
functional net. They are placed, their inputs are routed, and nothing in the
flow may remove, resize or move them: the layout scripts create them and
mark the gates and tie nets so that no later step touches them.

Spare flops. Sign-off wants every register clocked (a flop with its clock
tied low is an unclocked register to the timer), so a spare flop takes its
clock from the leaf net of the nearest flop whose clock runs free there:
driven by the clock port or by a buffer of the tree, not by a clock gate. At
the top that is clk_core or clk_fabric, as the nearest flop has it. Each
spare flop adds one sink to a leaf net, about 0.8 uW of clock-pin power on
the workload (42 in the tile, 20 at the top), and its data input is tied
low, so it starts no path. A leaf net gains a sink in the ECO, so its skew
and slew are timed again there. Spares stay off the scan chains: in shift a
used spare flop is neither loaded nor observed, so the faults in its fan-in
and fan-out cone can no longer be tested by the chains, unless the same
metal change also stitches it into a chain (its scan pins are there: SI from
a neighbour's output, SE on ``scan_en``, its output to the next flop's SI).
The scan checks skip cells of the spare prefix.

Count and place. About 1% of each level's cells:

- Tile: 21 clusters, 315 cells, against 30,003 synthesized cells (1.05%).
  Clusters are seeded at the centres of the control that a fix is most likely
  to touch: the mapper's sequencing (its stage valids, busy and phase flops),
  the axial and transaxial merges' handshakes, and the file's write and drain
  control. The others go where they cover most: each next cluster is put at
  the flop that is then farthest from every cluster. The target is a largest
  distance of about 20 um or less from any flop to its nearest cluster.
- Top: 16 clusters of 11, 176 cells, and the 16 spare ties beside the ID
  bits, 192 cells, about 1.2% of the top's own 16,000 or so synthesized
  cells. Clusters are seeded at the AHB slave, the configuration registers,
  the sequencer, the configuration bridge, the voxel ingress, the sum egress
  and the broadcast, and the rest go farthest first, over the top's own
  flops, which all lie in the spine. The target is a largest distance of
  about 40 um or less; 10 clusters of 15 would leave 50 um (review E-R7),
  so the top has more, smaller clusters.

Distances are straight-line, between a flop's centre and the centre of the
nearest cluster, measured on the layout; the layout script reports the
largest and the Manhattan figure beside it. A cluster is placed around its
centre by the legal placer with every other cell held where it stands.

Names. Every spare has the prefix ``spare_``: ``spare_c<cluster>_<kind><n>``
for cluster cells, ``spare_c<cluster>_tie`` for the tie of their inputs, and
``spare_id_<bit>`` for the ties beside the ID bits. Reports and the held-cell
lists of an ECO name them by that prefix.

Flow. The full flow's placement stage calls the same spare script after
global placement (with the scan chain stitched), so that a later full build
carries the same plan. Release 1.3's own layouts come from the ECO below,
which calls the same script on release 1.2's placement.

Engineering changes
-------------------

Release 1.3 is made by an ECO on release 1.2's routed layouts, with the
placement of every 1.2 cell held. The base is release 1.2 rebuilt from its
own commit in the build folder; its GDS files and final netlists are compared
with the checksums of 1.2's hand-off manifest (kept in the run record of
release 1.2) before any ECO stage reads them.

Stages, each saving its database:

1. Tile spares, on the 1.2 tile: fill and decap cells are taken out; every
   1.2 cell is held (locked); the clusters are created and placed by the legal
   placer, which moves only them; their tie nets are routed incrementally
   (global route of the changed nets, then detailed route); fill goes back in.
   Fill cells are named by their row and site, so fill that returns to a
   free stretch returns under its old name and place; the fill cells of the
   stretches that the spares take are the ones that change, and the stage
   lists them. The tile's views and GDS are then made from this database.
2. Top functional change and spares, on the 1.2 top: the new top RTL is
   synthesized alone. No tool designs a functional patch, so the stage
   applies one that is written from two sources:

   - The registers whose next state changed, other than the read data, are
     found by simulating both netlists on the same random values of every
     register, port and macro output (the address phase biased toward the
     decoded addresses): the response flops ``ready`` and ``ahb_hresp``.
     Their fan-in cones are copied from the new netlist up to nets that the
     1.2 database already has (a net whose values equal those of a 1.2 net
     is taken from the database, a constant never), and the gates that then
     drive nothing are swept, from the registers back.
   - The read data keeps its 1.2 logic, and the ID's terms join it in front
     of each read-data flop: bit N of 15:0 becomes the old data OR (a read
     of ID AND the tie cell of bit N), bits 31:16 where the code has a 1 the
     old data OR a read of ID. A read of ID is the flops' own load condition
     with ``haddr[11:2]`` = 4, decoded from the ports' nets behind their
     buffers. At 0x010 the 1.2 read data is 0, so each bit is the new RTL's.
     Copying the read-data flops' cones from the new netlist instead took
     822 cells (synthesis joins each ID bit at the start of its view table
     multiplexer), and their routing overflowed the spine (run record of
     release 1.3).

   Each ID bit must then be read from its own tie cell (the stage checks
   it), and the result is proved equal to the new synthesis and to the RTL
   by sign-off's equivalence checks. The new cells get first places among
   the cells they connect to and are then placed legally with every 1.2
   cell held where it stands (locked), so that nothing of 1.2 moves or
   changes size. The spare ties beside the ID bits' tie cells and the
   clusters follow, as in the tile; routing and fill are as in stage 1.
3. Timing is read on the changed database at both corners; hold or setup
   misses on the new cells are mended by buffers on the new nets only.

Sign-off's frozen check judges each level against 1.2's final layout: the
tile keeps its ports, pins, pin order, outline, placement and logic, with
only the spares and the fill cells that they displace excepted; the top
keeps its ports, pins, pin order, outline, placement and clock tree, with
the removed cells of the old decode, the spares and the displaced fill
excepted.

A metal-only change on 1.3 (a trial, not part of the release) uses the
spares alone: the same cells in the same places, only wires and vias
change, judged by the frozen check's base layers.
