Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it, and reviewed again after the architecture
changed. Each row gives the failing case, its severity, the fix that went into
the specification, and the test or run that covers it. Bench runs are named by
their plusargs (``test=...``).

First review
------------

==== ===================================== ======== ============================================= ==========================================
id   failing case                          severity fix                                           covered by
==== ===================================== ======== ============================================= ==========================================
R1   A granted tile drains four sums a     serious  The drain is paced by ``drain_ready`` to one  ``test=full_drain`` (every cell distinct,
     cycle, but the result buffer takes             column every two cycles.                      all 128 words compared); assertion in the
     one 64-bit word a cycle, so words                                                            collector that it never has two words to
     are lost.                                                                                    write in one cycle
R2   A pass's last row misses one tile's   serious  The pass end is a token of its own through    ``test=pass_end_miss`` (last row misses
     window. The pass-end flag rode on              the merges, lanes and file stage.             one tile in u, another in v only, and
     that row, so the tile never raises                                                           overlaps that round to 0); bench watchdog
     ``drain_req`` and the block hangs.
R3   W = 10 gives 320 sums a pass, more    serious  W is bounded by the result buffer. With       elaboration assertion in the collector;
     than one 128-word result buffer                32-bit slots W is at most 8.                  ``test=full_drain`` at the chosen W
     holds.
R4   View registers change under rows      serious  Two view banks in each tile, one per pass     ``test=view_change``, ``test=workload``
     in flight, so rows of pass P get               parity, and each row carries its bank bit
     pass P+1's view or a mix.                      down the mapper (second review, case 1).
R5   Clock-gated flops never see the       serious  A clock gate's enable is forced on while its  gate-level runs of every bench run from
     synchronous reset, so the first                domain is in reset.                           random and all-ones starts; four-state
     pass drains stale sums.                                                                      reset simulation
R6   A fabric reset alone during the       serious  Four-phase handshake. The view table has no   ``test=fabric_reset`` (reset at 0 to 4 ns
     apply handshake lets the core                  reset and is frozen while an apply is         after an apply)
     capture reset values or a mix.                 outstanding. The request and freeze state
                                                    survive a fabric reset (second review,
                                                    case 5).
R7   Throughput assumes every row hits     serious  The host sends only spans inside the union    model's hit fractions and
     every window; box slabs give about             of the windows' shadows, carried by span      ``FIGURE updates_per_cycle`` of
     16 updates per cycle.                          descriptors (second review, case 2).          ``test=workload``
R8   The credit loop is about eight        moderate The loop is six cycles and is stated in the   throughput model;
     cycles against four queue entries.             specification.                                ``test=workload`` throughput figure
R9   All tiles idle until the last tile    moderate Rows of the next pass enter the queue,        ``test=workload`` throughput figure
     drains, 4.7% of a one-slab pass.               mapper and merges during the drain. Passes
                                                    of the workload are at least two slabs.
R10  Tile outline sized from pre-layout    moderate The tile is sized from the routed area: about floorplan check on the placed tile
     area gives 63 to 72% utilization.              7,600 um2 for 58%.
R11  ``vox_in_ready`` and                  moderate Both are forced low directly by the           ``test=core_reset``
     ``sum_out_valid`` stay high for a              asynchronously asserted core reset.
     cycle after the reset is asserted.
R12  With ``scan_en`` held at 1 the timer  moderate The flow's constraints leave ``scan_en`` and  sign-off timing, shift mode, fast corner
     passes no edge through a clock gate,           ``scan_mode`` free. Sign-off modes hold them  hold
     so shift paths behind gates get no             by case analysis.
     hold repair.
==== ===================================== ======== ============================================= ==========================================

Second review
-------------

==== ===================================== ======== ============================================= ==========================================
id   failing case                          severity fix                                           covered by
==== ===================================== ======== ============================================= ==========================================
C1   The pass-end token copies shadow to   serious  Two view banks selected by pass parity. Each  ``test=view_change`` (late and early
     active before the host applies the             row carries its bank bit, and every mapper    applies, first pass after reset)
     next view, so a whole pass runs with           stage reads its own row's bank. A bank is
     the old view. An early apply mixes             written only after the pass that last used
     views inside the mapper.                       it has drained.
C2   Row coordinates can't be derived for  serious  Span descriptors in the voxel stream, stored  ``test=view_change`` (rows x = 10 to 18 at
     a slab that is not a box.                      in the slab buffers with their rows.          y = 0 and 11 to 20 at y = 1),
                                                                                                  ``test=workload``
C3   Voxel stacks clipped by the window    serious  The issue stage packs across segments and     ``test=clipped_stacks`` (its own
     give axial counts of 1 and 7, and              rows, up to two transaxial segments a cycle,  throughput figure), throughput model;
     one transaxial segment a cycle limits          behind a short segment queue.                 ``test=issue_rate`` and the end of
     packing to 73%.                                                                              ``test=ahb_protocol`` (2.5 cycles a row
                                                                                                  of ten updates)
C4   The first AHB transfer after a        serious  The fabric flops take ``rst_fabric_n``        ``test=fabric_reset`` (a VIEW write in
     fabric reset is acknowledged but lost          directly as their synchronous reset, because  the first cycle after release, read back)
     while the slave is still held by its           AHB-Lite releases it synchronously.
     reset synchronizer.
C5   A fabric reset during the 72 writes   serious  The request and freeze state is reset only    ``test=fabric_reset``
     of an apply clears the request and             by the core reset, synchronized into the
     freeze, so the host can rewrite a              fabric domain.
     tile's view before the distributor
     reads it.
==== ===================================== ======== ============================================= ==========================================

Review of the changed plan
--------------------------

The fixes for the second review changed the architecture (span descriptors,
two view banks and cross-row packing), so the changed plan was reviewed again
by a reviewer who had no part in it and read only the requirements and the
plan. Its findings and their fixes:

==== ===================================== ======== ============================================= ==========================================
id   failing case                          severity fix                                           covered by
==== ===================================== ======== ============================================= ==========================================
D1   A span descriptor of 1024 rows runs   moderate The writer parses dropped words, keeps the    not yet covered: no case overruns a slab
     the slab past 1024 words. The stored           slab end and pass end, and records the words
     descriptor still says 1024, so the             stored. The broadcast stops there and clips
     broadcast reads a wrapped word and             the cut span.
     sends it as a row, or never finds
     the slab end and hangs.
D2   The issue stage packs two updates of  serious  Packing never crosses a pass-end token.       ``test=workload``, ``test=view_change``
     pass P + 1 into the cycle that ends                                                          (every pass's sums compared)
     pass P, ahead of the token, so they
     are drained with pass P.
D3   An empty pass's token follows the     moderate Tokens wait ahead of the file like updates,   not yet covered: no case has an empty pass
     previous token closely and is                  every pass takes one apply, and the broadcast
     absorbed by a pending drain, or                holds a pass's first item, row or token,
     drains before its apply; the block             until it is configured.
     hangs.
D4   A VIEW write whose address phase      moderate A CTRL write with APPLY = 1 counts as         ``test=ahb_protocol``
     overlaps the data phase of an APPLY            outstanding from its data phase on.
     write gets OKAY and changes the
     table while the core reads it.
D5   A short core reset during an          moderate The core half takes no request until it has   ``test=core_reset``
     outstanding apply: the core leaves             seen the request low after reset. The core
     reset before the fabric half clears,           reset must last at least 6 ns.
     and runs the old request.
D6   Light rows (T = 1, A of 4 or 5) and   minor    The specification states it, and the model    throughput model
     misses retire faster than four                 counts the stalls.
     credits allow.
D7   A STATUS write and a new sticky       minor    STATUS is R/W1C, and the event wins.          ``test=ahb_protocol``
     event meet on one bit.
D8   A one-cycle overrun event is missed   minor    Status events are levels held for at least    ``test=saturate`` (SATURATED read back)
     by the two-flop crossing.                      four core cycles.
D9   ``ahb_hreadyout`` stays low for up    minor    Forced high directly by ``rst_fabric_n``.     ``test=fabric_reset``
     to a cycle after HRESETn falls.
D10  The die height was given as 305 um;   minor    Corrected to 293 um.                          the placed top's outline
     2 x 119 + 55 is 293 um.
==== ===================================== ======== ============================================= ==========================================

Not reviewed by hand: the routing capacity of the spine over slab set B (about
960 horizontal wires against roughly 1,000 to 1,500 usable tracks), the drain
wires from tile 0 to the east end, and static IR. These are left to global
routing and the sign-off runs.
