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
     passes no edge through a clock gate,           ``scan_mode`` free. Sign-off's func mode      hold
     so shift paths behind gates get no             holds them at 0; its shift mode times them at
     hold repair.                                   the shift clock.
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

Tile area plan for release 1.1
------------------------------

The plan in the run record tile-area-1.0 (changes P1 and P2) was checked
before its RTL, against the 1.0 mapper of commit 5d73bc4, the tile, the
transaxial merge, the voxel queue, the view registers, the specification, the
bench and the 1.0 timing (run tile-w6-final, release-tile-1 and the routed
tile's reports). The throughput model was run unchanged for 1.0 and with two
variants added from outside the model folder: rows spaced two cycles apart at
any phase, which gives the plan's figures (29.83 and 24.34), and a pipeline of
stages 1 and 2, three stages on a free-running two-cycle beat and the output
register, with misses on depth dropped at stage 2. The same pipeline at one
row a cycle gives 29.79 and 24.33, so part of the loss in A6 comes from the
smaller pipeline and not from the beat. Which cases reach each arithmetic
corner was counted with the reference model over the held cases. No RTL of
1.1 was simulated, synthesized or timed, and no path of the plan was timed.
The mux delays in A4 are read from cells of the 1.0 path, not from a run.

==== ===================================== ======== ============================================= ==========================================
id   failing case                          severity what the plan or RTL must do                  covered by
==== ===================================== ======== ============================================= ==========================================
A1   P1 drops rows that miss on depth at   major    The mapper gives a pulse for each row it      test=ahb_protocol (a_mapper_fill, and
     the second stage, but the tile counts          drops and the tile subtracts it from          CORE_BUSY at the end of the run);
     rows in the mapper from the queue's            mapper_fill. The assertion stays as it is.    test=pass_end_miss (81 tile-rows that miss
     pop to the transaxial merge's accept                                                         on depth)
     (mapper_fill). A dropped row is never
     subtracted, so after 15 of them
     a_mapper_fill fails, and stat_busy
     and CORE_BUSY never fall. Case: the
     overrun passes of test=ahb_protocol,
     1,022 rows each with every view
     parameter 0.
A2   A token must not be dropped, yet its  major    Drop only rows (last low), as the 1.0 miss    test=ahb_protocol (watchdog)
     d is usually not positive behind rows          flag already does. The token goes through the
     that miss on depth. The broadcast              beat stages like a row that hits.
     sends a token with the coordinates
     that follow the pass's last row (x +
     1, same y and z), and in the overrun
     passes of test=ahb_protocol every
     parameter is 0, so the token's d is
     exactly 0. A drop that tests d alone
     loses the token, drain_req never
     rises and the block hangs.
A3   The plan does not say what a beat     moderate A stalled stage keeps every register of its   test=backpressure (the chain filled from
     stage does when the stage ahead is             row, and a row moves only at the end of a     the output), test=workload (rows of two or
     still full at the beat's end. If the           beat it has completed. The partial product is more segments stall the mapper), both
     partial product is added in place              kept apart from the product, or its second    compared bit-exact
     (product plus q x r[7:0] into the              cycle is never repeated.
     same register), or a held value is
     loaded on the beat's phase alone, a
     stall by the transaxial merge over a
     beat's second cycle adds q x r[7:0]
     twice, or overwrites the held m and
     Mz boundaries with the next row's.
A4   A selection in front of a shared      moderate Select r's half into the operand flop a cycle not covered by any held test; the tile's
     multiplier costs more than the slack.          ahead, so the multiplier is fed from a flop   timing after synthesis and routing
     In the routed reports of the build             as in 1.0. The Newton multiplier's second
     (5_route.setup.rpt), stage2_bank to            operand likewise goes into a flop (the
     stage3_n has +24.5 ps, and                     mantissa at the beat's start, then e), which
     stage5_reciprocal_low to                       moves the selection to the end of the
     g_numerator[2].stage6_product has              residual path. That path's slack is not in
     +27.4 ps, the third worst path, which          the reports' ten worst and was not measured.
     the plan does not mention. On that             The shifter selection needs the same check.
     path r's low half is recoded and
     buffered to a fanout of 23, and
     single AO21 and AO32 cells take 31 to
     43 ps at the slow corner. One such
     level in front of the recoding would
     leave the path at about -4 to -16 ps.
A5   The plan does not place 1.0's stage 8 moderate State the stages, what each register holds,   not covered by any held test; the area
     (order of ua and ub, axial steps with          the latency and the flop count, and put stage table (make area-table) on the 1.1 netlist
     saturation). Five copies of the voxel          8 in a cycle of its own unless the merged
     data need the third beat stage and             path is shown to meet timing. Until synthesis
     the output register to be one, which           shows otherwise, expect a total of about 490
     puts shift, saturation, the 24-bit             um2 at most, not 545 um2.
     compare and the swap for n and n + Wn
     in one cycle, where 1.0 had two. With
     stage 8 in a cycle of its own the
     data is copied six times. Counted
     register by register here, the plan
     saves about 216 flops (about 63 um2),
     not 415 (120 um2), and the Newton
     product's saving of 85 um2 includes
     the subtraction and rounding that
     stay.
A6   The claim that a row every second     minor    Give the figures for the pipeline as it will  test=workload and test=clipped_stacks
     cycle costs nothing rests on a model           be built and expect about 0.3% more cycles on figures; make bench-long (not in CI)
     run that only spaces rows two cycles           clipped stacks, which are already short of
     apart, at any phase, with eight rows           the target in the bench (23.29).
     of room. With a free-running beat (a
     row at the second stage waits for the
     beat's first cycle), six rows of room
     and P1, the model gives 22,754 cycles
     (29.73) on the sustained workload,
     117,217 (24.27) on the clipped-stack
     workload and 5,574 (21.29) on
     clipped_stacks, against 22,673,
     116,915 and 5,555 for 1.0. Rows that
     miss on u or v still take the beat.
     None of the workloads has a row that
     misses on depth, so P1 does nothing
     for them.
A7   The timed passes meet their limits    minor    Drop from the second stage's registered miss  test=ahb_protocol (time_missing_rows),
     only if P1 drops a miss every cycle.           flag, whatever the beat stages hold. The      test=issue_rate and the end of
     In 1.0 the pass of missing rows took           issue rate pass is paced at 2.5 cycles a row  test=ahb_protocol (issue_rate_pass)
     1,678 cycles against 1,833, and the            by the issue stage and should keep its
     issue rate pass 2,146 against 2,300            margin.
     (sign-off bench logs). At one row
     every second cycle the 1,022 missing
     rows alone need 2,044 cycles. A drop
     that waits for the beat, or for the
     first beat stage to be free, fails. A
     drop decided in front of the second
     stage's flops also puts a 35-bit
     compare into the ready path to the
     queue.
A8   Two arithmetic cases of the shared    minor    Compare the 1.1 mapper with the 1.0 mapper on Mz < 0 and saturation: not covered by any
     shifters are in no held test. No held          random rows and on views with Mz < 0 and      held test. r = 0x8000: test=view_change,
     case with non-zero voxels has Mz < 0           saturating boundaries, outside the held       pass_end_miss, saturate, stream_edges,
     (only the issue rate pass does, and            bench, and record it.                         clipped_stacks. m < 0: every case
     all of its sums are 0), and no held
     case saturates ua, ub, v0 or s at
     either end. The Mz product (39 bits)
     and the m product (49 bits) must be
     sign-extended to the n products' 50
     bits in front of a shared shifter. A
     zero extension, for example through
     an unsigned part-select in a
     conditional, gives a wrong s for
     every row with Mz < 0. The reciprocal
     0x8000 (d a power of two, for example
     D0 = 4096) needs r[15:8] = 0x80 taken
     as unsigned.
A9   The beat's phase flop must start in a minor    Give the phase a synchronous reset to the     test=core_reset; gate-level runs from
     known state. Without a reset it stays          beat's first cycle, and force the beat        random and all-ones starts
     unknown in four-state simulation, and          stages' clock gates on in reset like the
     after a reset in the middle of a beat          others.
     a row could start in the beat's
     second cycle.
A10  No fault found for the view banks, by minor    Carry the bank bit into every beat stage.     test=view_change, test=workload
     reasoning only. A bank is written
     only after pass P - 2 has drained,
     which is after its last row left the
     mapper, however long the row stayed.
     Each beat stage must read Wn (first
     beat stage, second cycle) and Mz
     (both cycles of the second) from its
     own row's bank bit, not from the
     input bank, which flips behind a
     token.
A11  The specification still says that a   minor    Update the specification's Tile and           not covered by any held test
     row with d <= 0 passes through the             Throughput sections and the model's mapper
     tile and costs a cycle in each merge,          with the RTL, and cite by title and section.
     and that the mapper takes a row a
     cycle. The throughput model's mapper
     figures (latency 8, room for 8, one
     row a cycle) describe 1.0. The plan
     cites the specification by file name.
==== ===================================== ======== ============================================= ==========================================

Outcome in the 1.1 RTL
~~~~~~~~~~~~~~~~~~~~~~

The 1.1 RTL answers each finding as follows. Figures are from
the held bench on that RTL (every run BENCH PASS), ``make mapper-diff`` and
``make bench-long``.

==== ==========================================================================
id   outcome
==== ==========================================================================
A1   The mapper has a ``busy`` output (any stage valid), and the tile's busy
     flag takes it in place of the count of rows between the queue's pop and
     the merge's accept; the count and its assertion are gone. A dropped row
     leaves the mapper, so busy falls with it. ``test=ahb_protocol`` passes,
     with its CORE_BUSY reads and both passes of 1,022 rows that miss.
A2   The drop uses stage 2's miss flag, which is low for a token as in 1.0.
     ``test=ahb_protocol`` passes (no watchdog).
A3   There is no free-running beat. Each of stages 2 to 4 keeps a row at least
     two cycles: a flag per stage tells the row's first cycle, in which the
     stage's held values load (their clock gates open only then), and the row
     may leave from its second cycle on, however long the stage ahead stalls.
     The numerators' upper products are cleared when a row enters stage 3, so
     the second cycle adds them once. ``test=backpressure`` (both seeds),
     ``test=workload`` and ``make mapper-diff`` (random back-pressure on both
     mappers) pass.
A4   r's half and the Newton multiplier's second factor are registers: the
     half takes r[15:8] with the row and r[7:0] at the end of its first cycle,
     the factor the mantissa with the row and the residual at the end of its
     first cycle, so no selection stands in front of either multiplier. The
     shifters keep a selection at their inputs. Timing after layout: the
     tile's worst path is still the depth stage, from the queue; see the
     release record.
A5   Stage 8 of 1.0 is merged into the last beat stage (shift, saturation,
     order and axial steps in the row's second cycle there), so the voxel data
     is copied five times. Measured at synthesis (run tile-area-1.1 in the
     area record): the mapper is 1,687.9 um2 against 2,190.7, -502.8 um2, and
     the tile -482.8 um2 (-10.1%), below the plan's -545 um2. The Newton step
     saves 20 um2 of its estimated 85.
A6   Bench figures: ``test=workload`` 29.56 updates per cycle (1.0: 29.72),
     ``test=clipped_stacks`` 20.41 (20.47), ``make bench-long`` 23.24 on the
     clipped-stack workload (23.29), 122,415 cycles (122,170). The throughput
     model now steps the mapper as built, with no free-running beat and
     misses dropped at stage 2. It gives 0.4% more cycles than with the 1.0
     mapper on ``workload`` and ``clipped_stacks`` and 0.3% on the
     clipped-stack workload, where the bench gives 0.5%, 0.3% and 0.2%
     (figures in the specification, Throughput).
A7   Rows that miss leave from stage 2 in the cycle after they enter it,
     whatever stages 3 to 5 hold. The timed passes took 1,678 cycles against
     1,833 and 2,146 against 2,300, as in 1.0.
A8   ``make mapper-diff`` compares the mapper with 1.0's on eight runs of
     20,000 random rows, with rows that miss, negative Mz and boundaries
     clamped at both ends; all pass, and ``make mapper-diff-bad`` shows it
     failing on a copy that zero-extends the m and Mz products. This bench is
     not part of the sign-off command's runs. The tile's own runs gained
     ``test=mapper_edges`` (run mut-tile-2), whose rows with nonzero voxels
     have Mz < 0 in half the tiles; no boundary of it saturates.
A9   No phase flop exists; the per-stage flags and valid bits have a
     synchronous reset, and every stage's clock gates are forced on in reset
     as in 1.0. ``test=core_reset`` passes, and the four-state reset check runs
     in ``make checks``.
A10  Each stage carries its row's bank: stage 2 reads N0, Nx, Ny, Wn, M0 and Mz
     from ``stage2_bank``, stage 3 reads Mz from ``stage3_bank``.
     ``test=view_change`` and ``make mapper-diff`` (different banks behind
     every token) pass.
A11  The specification's Tile and Throughput sections and the throughput
     model describe the 1.1 mapper (A6).
==== ==========================================================================

Review of the power plan (1.2)
------------------------------

The plan in the run record Tile power recovery (1.2) (changes P1 to P5) and
its four commits were checked against the specification, the interface, the
earlier findings of this review and the 1.1 sign-off timing, on the trial
layout of commit cec5e0e (try12). The trial's netlist has 153 clock gates
from synthesis beside the 31 of the RTL, and its power run gives 9.84 mW
against 12.41 mW in 1.1 (signoff-tile-7). In the runs and the reading below
no output of the tile differs from 1.1 and no check of the gates misses
timing. The findings are rules of the specification and the interface that
the netlist no longer follows, costs and figures that the plan leaves out,
and what its tests can show.

===== ===================================== ======== ============================================= ==========================================
id    failing case                          severity fix                                           covered by
===== ===================================== ======== ============================================= ==========================================
P-R1  In the trial netlist 142 of the 153   moderate Write the rule as the netlist has it. Gates   each gate's enable evaluated on the routed
      gates that synthesis added sit over            over registers with a synchronous reset are   trial netlist with ``reset_n`` low, 4,096
      registers without a reset, and 140 of          forced on in reset, gates over registers      random samples a gate (the 18
      them stay shut through a reset in              without one may stay shut. Name the added     view-register gates are flagged, as they
      which nothing is loaded. For example           gates, their cells and units in the           must be); check-reset on the trial's
      ``u_axial/u_queue/clockgate$_13``              specification. Otherwise have synthesis add   netlists; gate-level bench runs from
      (segment queue entry 0, bits 0 to 14)          the reset to every enable it makes, which     random and all-ones starts (below)
      opens only on a push into entry 0 or           costs nothing outside reset.
      a pop. The specification (Clocks,
      resets and modes) forces every gate
      on in reset, with the view banks'
      gates as the only exception, and
      names only ICGx1 gates behind
      ``fp_clock_gate``, in three units. No
      register misses its reset: the 11
      added gates over registers with one
      (the voxel queue's ``occupied``, the
      mapper's ``held3_upper``) are open in
      reset.
P-R2  ``run_valid`` and ``cfg_valid`` now   moderate State in the interface that the two valids    report_checks to the gates' ENA pins on
      drive the enables of ``clockgate$_3``          also enable clock gates, and give their       the routed trial with the flow's
      to ``$_8`` and ``clockgate$_1`` and            budget after the tree in the specification.   constraints; flat timing of both levels on
      ``$_2`` beside their flops. The                Otherwise leave the input data flops ungated. the flow's parasitics, where paths across
      interface (Tile ports) says every              P4 saves about 0.10 mW in the trial's power   the tile boundary keep +39.4 ps of hold
      tile input goes straight to a flop,            run (0.188 to 0.054 mW in the 124 flops,      and +98.2 ps of setup (release 1.1 the
      and the specification (Timing                  +0.018 mW in their 8 gates, +0.013 mW in the  same way: +38.0 and +88.9 ps)
      budgets) splits the 40% between the            extra hold buffers of P-R4).
      top's feeder flop and the tile's port
      flop. After the tree a gate's clock
      pin leads its flops. At SS
      ``clockgate$_4/CLK`` is reached at
      153.9 ps and the budget's reference
      flop at 224.0 ps, so the gate's check
      loses 70 ps that a flop's keeps. The
      trial still meets, +155.6 ps for
      setup at SS and +17.5 ps for hold at
      FF with the flow's input 6 ps early.
P-R3  The plan gives the enables' slack at  minor    Give the enables' slack after the tree, with  report_checks -to the 184 ENA pins at SS
      the placed stage, where the clock is           propagated clocks and extracted parasitics,   (setup) and FF (hold) on 3_place and on
      ideal at every pin. After the tree             and keep the placed figures only as an early  6_final with its SPEF, flow constraints
      each gate's clock pin lies upstream            look.
      of its flops, and the checks lose 57
      to 68 ps. ``run_valid`` to its gates:
      +223.0 ps placed, +155.6 ps routed.
      Worst added gate: +176.6 ps placed
      (``u_axial/clockgate$_11``, from the
      segment queue through the packing
      logic), +119.2 ps routed
      (``u_axial/clockgate$_10``). Hold at
      FF: +11.1 ps placed (``cfg_valid`` to
      ``clockgate$_1``), +17.5 ps routed
      (``run_valid`` to ``clockgate$_6``).
      All meet in the trial.
P-R4  The input data flops now take their   minor    Record the buffers and the setup lost in the  buffer count on the input paths of both
      clock through a gate, later than the           plan's area and timing, or drop P4 for the    routed tiles; report_checks from the data
      ports' reference flop                          port flops (P-R2).                            ports at SS and FF
      (``run_data_q[11]`` 22 ps after it at
      FF, against 16 ps for ``run_x_q[2]``
      in 1.1), and the routed trial has 400
      hold buffers on the paths of its run
      and cfg inputs against 222 in 1.1
      (``run_x`` and ``run_y`` 9 to 30
      each, ``cfg_data`` 45 to 98,
      ``run_data`` 128 to 192). The worst
      port-to-flop setup falls from +127.0
      to +98.9 ps (``cfg_address[0]``,
      through five buffers). The plan
      counts none of this.
P-R5  The plan holds P3 and P4 with the     minor    Hold P3 and P4 against 1.1 at the tile's      the lockstep comparison, run from outside
      held bench, which compares only the            ports. A copy of the 1.1 tile bound beside    the repository; an output equivalence with
      words that reach the result buffer. A          each tile and compared in every cycle over    1.1 would, but did not finish (below)
      tile output that changes while its             the bench runs does it. On the 1.2 RTL it
      valid is low never gets there. A 1.1           found no difference in any cycle of thirteen
      accumulator file that loads                    runs.
      ``drain_column`` and ``drain_data``
      in every cycle, as a slip in a load
      enable of P3 could, passes
      ``test=workload`` (BENCH PASS), while
      a comparison of every output with the
      1.1 tile fails in 23,172 of the run's
      23,213 cycles, in each tile.
P-R6  The plan and the RTL change notes     minor    Add the 1.1 breakdown as a run record and     not covered
      take their flop counts and estimates           cite it by title.
      (the axial merge's 1,041 flops and
      1.64 mW, 88% of its clocked cycles
      idle, and the others) from a power
      breakdown of release 1.1 that is not
      among the run records, so they can't
      be checked. Both cite records by file
      name.
P-R7  Bit-exactness of P2 to P4. Every read none                                                   reading of the RTL; the lockstep
      of a register that P3 or P4 can leave found                                                  comparison over the thirteen bench runs
      stale was checked: the file's                                                                named below (no differing cycle); the
      same-address merge (``lead`` and                                                             proof log of ``make equiv-queue`` on the
      ``term`` use both lanes'                                                                     trial
      ``in_valid``), the ports' sums and
      entry writes (``port_write``),
      ``saturated`` and ``dirty``, the
      lanes' products, the issue packing
      and the voxel queue's writes. No
      output differs from 1.1 in any cycle,
      also after a reset before the data
      flops first load, in stalls, drains,
      bank switches and core resets.
P-R8  Reset and scan of the gates. In the   none                                                   netlist traces of the routed trial;
      routed trial the SE pin of each of    found                                                  check-scan and check-reset on the trial's
      the 184 gates traces through buffers                                                         netlists; report_checks in shift mode at
      to ``scan_en``, and each of the 4,402                                                        FF; gate-level bench runs (below)
      flops is clocked through buffers and
      at most one gate, with no other logic
      in the tree. The 11 added gates over
      registers with a reset open in every
      reset sample. All nine chains shift,
      and shift-mode hold at FF is +9.7 ps
      (1.1 sign-off: +10.3 ps).
===== ===================================== ======== ============================================= ==========================================

The plan, the four commits, the specification, the interface, the earlier
sections of this review, the 1.1 sign-off timing reports and the trial's
netlists, reports and power figures were read. The held bench passed on the
1.2 RTL (design and bench checks, 29.56 updates per cycle as in 1.1). A copy
of the 1.1 tile was bound beside each tile of the bench and every output
compared in every cycle, in the simulator, over ``test=workload``,
``clipped_stacks``, ``stream_edges``, ``issue_rate``, ``full_drain``,
``pass_end_miss``, ``view_change``, ``saturate``, ``core_reset``,
``fabric_reset``, ``ahb_protocol`` and both ``backpressure`` runs, and was
seen to fail on the bad 1.1 copy of P-R5. The trial's routed netlist ran in
the bench at gate level: ``test=small`` from two random starts and from all
ones, ``test=core_reset`` from a random start and from all ones, and
``test=pass_end_miss`` and ``test=view_change`` from random starts, all with
BENCH PASS. ``test=workload`` at gate level had not finished after 28 minutes
and was stopped, so the long runs were not made at gate level.
``make check-reset`` and ``make check-scan`` ran on the trial's netlists, and
``make check-flat-timing`` on the flow's parasitics, because the trial has no
sign-off extraction. The gates' enables were timed with the flow's
constraints on the trial's placed and routed databases.

An output equivalence of the trial netlist with the 1.1 RTL, registers
unpaired and from a reset of two cycles, was tried and gave no proof. With
``scan_en`` free the equivalence checker reports a difference at
``run_credit`` after eight cycles, in a trace that holds ``scan_en`` high
through most of the reset. Replayed in the simulator from the trace's own
start state, the netlist behaved as the 1.1 RTL, so the trace was not
confirmed. With ``scan_en`` held low the search ran out of its budget after
913 s without an answer. P3 and P4 therefore rest on the reading of the RTL
and the lockstep runs. Not done: sign-off checks other than design and bench
(its gate-level, power and timing checks among them), the top's timing beyond
its flow figures for the trial (setup +37.9 ps, hold +11.6 ps at the final
stage), a power run of our own, and any change to the RTL or the bench.

Outcome in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Each finding's answer, on the clean build of commit 014580f (signoff-tile-8,
signoff-top-7). No finding changed the RTL.

===== ===================================================================================
id    outcome
===== ===================================================================================
P-R1  The specification (Clocks, resets and modes) now states the rule as the netlist
      has it: a gate over registers with a reset opens in reset, a gate over
      registers without one may stay shut. It names the gates that synthesis adds
      (153 over 2,232 bits). ``make check-reset`` passes on the sign-off netlists
      (0 X among 45 control outputs), and so does the gate-level bench at sign-off.
P-R2  Kept, and written down. The interface (Tile ports) and the specification
      (Timing budgets) say that ``run_valid`` and ``cfg_valid`` also enable the
      input flops' gates. On the sign-off netlist and parasitics their checks have
      +122.6 ps of setup (``cfg_valid``) and +25.4 ps of hold (``run_valid``), and
      flat timing across both levels is met (make path-classes).
P-R3  The release record gives the enables' slack after routing beside the placed
      figures (Tile power recovery (1.2), Results).
P-R4  Recorded as a cost of the change in the release record. The worst port-to-flop
      setup at the tile is +76.1 ps (``cfg_data[1]``), every class is met.
P-R5  ``make tile-diff`` now runs the 1.1 tile beside each tile over the fourteen
      distinct bench runs and compares every output in every cycle: no difference
      on the 1.2 RTL, and ``make tile-diff-bad`` shows it fails on the bad file.
      It stands beside the held bench and is not part of the sign-off.
P-R6  The 1.1 breakdown is the run record Power by unit and kind (1.1), and the
      plan, the change log and the tile's settings cite records by title.
===== ===================================================================================



Release 1.3: ID register, spare cells and ECO
----------------------------------------------

The plan of release 1.3 (specification, Identification, Spare cells and
Engineering changes, and interface, Registers) was read against the RTL change
since commit 53eb014, the flow that the ECO builds on, the ECO's own scripts
as they stand (the spare script, the two ECO stages, the base check and the
frozen settings), the 1.2 layouts and logs of the signed-off build and a
synthesis of the new top RTL with the ID tie modules kept. The RTL itself
behaves as the interface says. A short testbench of the slave and the
registers (not committed) read 0x4650_0130 with OKAY and no wait state, got
the two-cycle ERROR for a write to 0x010, for a byte read at 0x010, for 0x012,
0x00C and 0x014, and read 0x4650_0131 with ``FP_METAL_REVISION`` set to 1. The
faults are in how the ECO would carry that RTL into the 1.2 layouts, and in
what the flow and its checks do to the tie and spare cells. No place-and-route
or ECO stage was run, and no sign-off check. Figures below come from the 1.2
final DEF, netlists and logs, from the synthesis, and from the short
simulations named in each row.

====== ====================================================== ========= ============================================ =========
id     finding and failing case                               severity  test or run                                  outcome
====== ====================================================== ========= ============================================ =========
E-R1   The netlist update keeps every 1.2 cell that still     serious   Have the update take the 16 tie outputs as
       serves, and for 13 of the 16 tie-driven read-data                cut points (or copy the 16 read-data cones
       flops the 1.2 cone still serves. A bit whose ID value            by name), so that every ``ahb_hrdata[15:0]``
       is 0 reads 0 at 0x010 in 1.2 (not decoded) and in 1.3.           is rebuilt. A structural check on the
       The 1.2 and 1.3 register blocks were simulated side by           patched database: for each N in 15:0 the
       side on 20,000 random address phases, a quarter of               cone of ``ahb_hrdata[N]`` reaches exactly
       them at 0x010, and only read-data bits 30, 26, 25, 22,           one tie cell, the one under
       20, 8, 5 and 4 ever differed, exactly the ones of                ``g_id_bit[N].u_tie``, and that cell drives
       0x4650_0130. So ``u_ahb_slave/ahb_hrdata[N]`` for N in           nothing else. It must fail on a patch that
       3:0, 7:6 and 15:9 may keep their 1.2 cones, and their            leaves bit 0 on its 1.2 cone.
       ``g_id_bit[N].u_tie`` then either never enters the
       database or enters driving nothing. The spare script's
       count of 16 ID ties passes in the second case. The
       whole METAL field then has no tie cell in its read
       path and can't be raised in metal. The equivalence
       checks pass, because the new netlist's ties are
       constants.
E-R2   The netlist update can take an ID bit's constant from  serious   Keep tie-driven and constant nets out of the
       a 1.2 tie. The 1.2 top has 8 TIELO cells, such as                update's reuse and always place the
       ``u_result_collector/write_data[28]$_DFF_P__4467`` on            ``u_tie`` cells. Covered by the structural
       ``net4467``, a result-collector data flop. The new tie           check of E-R1 and by a count of loads on
       output of a 0 bit has the same function as that net,             every tie cell that reaches a read-data
       so a cell that still serves may be found there. The ID           cone.
       bit then reads a tie of the collector in the core
       domain, the spare ``spare_id_N`` has no ``u_tie`` to
       stand beside, and a metal flip would have to cut the
       collector's net. The proof can't tell, since both are
       0.
E-R3   The layout tool's own repair rewrites tie nets. At 1.2 serious   Mark the ID ties and their nets as the
       placement its design repair reported tie cells with              spares are marked, and legalise each ID tie
       too many pins or too much wire, and added 7 ties and             before its spare is placed next to it. After
       moved 1 at the top (3 and 1 in the tile). The 1.2 top            every stage a script lists every tie cell
       netlist shows such added ties named after their load             with its loads and the distance from each
       (``write_data[28]$_DFF_P__4467``). A cluster tie                 ``u_tie`` to its ``spare_id_N``, and fails
       carries 25 input pins (flops 6, NAND2 and NOR2 8, INV            on a tie outside the plan's names or a pair
       2, AO21 3, OA21 3, XOR2 2, BUF 1), well above what               more than 2 um apart.
       that repair split in 1.2, and sign-off's electrical
       check on such a net is untried. The spare script now
       marks the spare gates and tie nets dont_touch, but not
       the ID ties or their nets, so a later repair may still
       move or split a ``u_tie``. The script also creates
       ``spare_id_N`` at the ID tie's location before either
       is legalised, and the legaliser then places both on
       its own, so nothing keeps them side by side and the
       spare report gives no distance for the pairs.
E-R4   Spare flops break the project's own scan checks and    serious   Both checks on the ECO DEF pass with the
       the self-test of one of them. The tile's floorplan and           prefix skipped. ``chain_break`` picks a flop
       scan check and the top's check count every SDF cell as           on a chain, and the check still fails on it.
       a scan flop and demand each on a chain. With 42 spare            A new mutation that puts one spare flop on a
       flops in the tile and 20 at the top both fail (the               chain must fail as well.
       tile's chain holds 4,402 of 4,444). The specification
       says the check skips the spare prefix, which neither
       script does yet. Once they skip it, the top's
       ``chain_break`` mutation, which cuts SI of the first
       SDFH cell that has one, picks a spare if one comes
       first in the instance order, and a spare's SI is on
       its tie. The chain stays whole and the check no longer
       fails on its bad input.
E-R5   Where the spare script runs in a full build is         moderate  Call the spare script after the incremental
       undefined. The top's placement runs global placement,            placement, with the spares locked. The
       the stitch, incremental global placement, design                 placement scripts don't call it yet. A full
       repair and two legalisations, and later stages repair            tile build with spares, comparing name,
       and legalise again. Spares made "after global                    master and origin of every spare after
       placement (with the scan chain stitched)" are moved by           placement and at the end.
       the incremental placement and legalisations unless
       locked, and the flops may be resized by repair. The
       spare flops are left unmarked, because a mark stops
       the clock tree builder, so only their placement status
       holds them. A later full build would then not carry
       the same plan.
E-R6   Spare flops now hang on leaf nets of the held trees    moderate  Before the ECO, add one cluster to a copy of
       with their data tied low, and meet sign-off's checks             the 1.2 tile DEF and run sign-off's
       untried. The equivalence and rtl checks see 42                   constrained, electrical, equiv, rtl and
       registers in the tile and 20 at the top that the RTL             frozen checks on it, and note each entry
       lacks, with constant data on a live clock, and the               that it needs. Report the skew of every leaf
       tile's frozen logic keeps register names. Each spare             net that gained a spare.
       adds a sink and its wire to a routed leaf net, so the
       leaf's skew and slew change at both levels with no
       timing step in stage 1 (E-R11). The plan gives no
       sign-off entry for them and no trial.
E-R7   The top's distance target can't be met with 10         moderate  Plan 16 clusters at the top (256 cells with
       clusters. On the 1.2 top's 4,516 flops (final DEF,               the ID spares, 1.5% of 16,582 synthesized
       cell origins), seeds at the centroid of the flops of             cells) or give the target as 50 um. The
       each of the seven named units and farthest-first for             spare script reports the largest distance
       the rest give a largest distance of 50.1 um at 10                and fails the stage above the target, shown
       clusters, 41.0 um at 14 and 36.3 um at 16. Without               once on a cluster list with one cluster left
       seeds, 10 give 49.8 um. The top's flops span 328 x 75            out.
       um of the spine. The tile's 21 clusters, farthest-
       first from the flops' centroid, give 18.3 um against
       20 um, but the seeded placement of the plan was not
       tried.
E-R8   The ID tie modules are not kept by the repository's    moderate  Add ``fp_id_tie`` to the top's keep list in
       flow. The top's settings give no keep list (only the             the flow and in CI, and name the cell as it
       tile keeps ``fp_accumulator_port``), and the CI's top            is written. A check after synthesis counts
       synthesis passes an empty one. A synthesis of the new            16 ``fp_id_tie`` instances with one tie cell
       RTL from the flow as committed has no ``fp_id_tie``              each of the expected value, and fails on the
       and folds all 16 bits into the read mux. The tie cell            netlist without the keep.
       is also not called ``g_id_bit[N].u_tie``: in the kept
       netlist that is the module instance, and the cell is
       ``g_id_bit[N].u_tie/_1_`` under
       ``u_config_registers``, so a script that looks for the
       specification's name finds nothing.
E-R9   The netlist update may reuse a port's own net or a net moderate  Among equal nets take the one behind the
       ahead of a hold chain. A port's net equals its input             port buffer and nearest the old loads, and
       buffer's output, and every net along a chain of hold             run the port-buffer fix after the copy.
       buffers or an inverter pair equals the others. Reuse             Sign-off's electrical check on the ECO
       of ``ahb_haddr[N]`` itself hangs new gates beside the            layout, and hold at FF from ``ahb_haddr*``
       port buffer, which sign-off's port-buffer item fails             to ``u_ahb_slave/ahb_hrdata*`` before and
       (as ``sum_out_ready`` once did at placement, before              after.
       the flow moved such loads behind the buffer). Reuse
       ahead of a hold chain drops the delay that hold at FF
       may need on the path from ``ahb_haddr`` to the read-
       data flops.
E-R10  New cells get their first place from the netlist       moderate  Check, before legalising, that every new
       update ("a place nearby"), which is not specified or             cell stands within a few um of the cells on
       checked. A cell left at the origin lies under tile 4,            its nets. Report each new cell's distance to
       where the rows were removed, and the legaliser would             its loads, and setup at SS on the AHB paths
       take it to the west end of the spine, about 300 um               of the new cone.
       from the AHB slave at its east end.
E-R11  The router moves neighbours and clock trunks. Sign-    moderate  Route the changed nets with every other net
       off's notes on ECOs say that an incremental detailed             held as special wiring and splice them back,
       route also moves nearby wires and the clock trunks,              or allow repair on any net after a timing
       and that fixed wires or dont_touch don't stop it.                step in each stage. Sign-off's slack on the
       Stage 1 reports timing but repairs nothing, although             tile after stage 1, the frozen figure
       the tile's hold at sign-off is +10.7 ps at FF                    nets_rerouted with the nets named for both
       (signoff-tile-8). Stage 3 mends only misses on new               levels, the top's clock skew before and
       cells with buffers on new nets, so a miss on an old              after, and flat timing across both levels on
       path from a moved wire or trunk (top hold +13.2 ps)              the ECO layouts with the new tile views.
       has no remedy. The frozen check's clock tree item
       compares the tree's cells, places and sinks, not its
       wires, and base_layers compares cells, so neither sees
       a rerouted neighbour. A moved trunk in the tile also
       changes the tile's insertion delay in its new timing
       models, against which the held top tree was balanced,
       and the plan does not say which tile views stages 2
       and 3 read.
E-R12  The ID ties are looked up by a pattern that the        moderate  Match the escaped name, or compare with the
       database's names don't match. The spare script looks             brackets taken out. Run the lookup alone on
       for ``g_id_bit\[(\d+)\]\.u_tie/``, but names in the              the new synthesis read into a database, and
       database keep their escaped brackets. Read from the              see 16 ties found.
       1.2 top DEF, a clock gate of the view table is
       ``u_config_registers/g_tile\[0\].u_clock_gate/u_icg``,
       and the same kind of pattern
       (``g_tile\[(\d+)\]\.u_clock_gate/``) matched none of
       them. Stage 2 would find 0 ID ties and stop with its
       own error.
E-R13  Refilled stretches keep names with other masters. Fill minor     Refill each level with its own list. Compare
       is named by row and site, so a stretch partly taken by           every fill cell of the ECO DEF with 1.2's by
       a spare keeps the name of its first site with a                  name, master and origin. All that differs
       smaller cell (a DECAPx10 at ``FILLER_r_k`` becomes a             must lie in a stretch that a spare touches
       DECAPx4 at the same origin). The placement item sees             and be listed, and the decap area lost is
       it neither moved nor removed, and a list of the fill             reported.
       names that vanished misses it, with its decap, unless
       the list compares masters too. The tile fills with its
       FILLER, FILLERxp5 and DECAP list and the top with
       DECAP then FILLER. A refill with another list or order
       changes every stretch.
E-R14  The base can't be compared as written. The base check  moderate  Commit the manifest's SHA-256 lines, compare
       compares the rebuild with a list of 1.2's checksums              the rebuilt final DEF (which the ECO reads
       that is not in the repository yet. The release record            through the database) and SPEF as well, and
       of 1.2 (Hand-off views) gives file sizes only and says           record the tool versions in the stamps. The
       the manifest is not committed, and the specification             base check's own bad-input target must be
       names only the GDS and final netlists for the                    seen to fail once.
       comparison. The GDS and netlist also don't cover what
       the ECO reads: the database with its placement status,
       guides and chain record. The rebuild's tool versions
       and thread counts are not pinned by the plan, and a
       rebuild that differs has no fallback.
E-R15  Spare kinds and counts against the specification's own minor     Correct the table's words, and decide
       words. "SDFHx1_ASAP7_75t_R, the levels' only flop" is            whether the tile's clusters near LVT flops
       not so. The 1.2 tile has 4,016 SDFHx1 RVT, 357 SDFHx1            carry LVT flops. The spare script prints
       LVT and 29 SDFHx2 LVT flops, and the top 4,512 SDFHx1            kinds, counts and the share of cells per
       RVT, 3 SDFHx1 LVT and one SDFHx2 RVT. An RVT spare               level.
       used in a fix on one of the tile's LVT paths is
       slower. The top's 1% is counted against 15,971
       synthesized cells, while the release record of 1.2
       gives 15,783 and the synthesis of the new RTL with the
       keep 16,582.
E-R16  The metal revision has no path through synthesis or    minor     Pass the define to synthesis, the bench and
       sign-off. ``FP_METAL_REVISION`` is a define, but the             sign-off from the design description, or
       synthesis script, the make flow and the sign-off                 state that a metal revision edits the
       configurations pass none. A metal revision that flips            default. An elaboration assertion that the
       bit 0 to a TIEHI spare fails the rtl check against the           revision is below 16.
       RTL's default of 0, unless the RTL is edited. The
       define also wraps above 15 without a warning
       (``4'(16)`` is 0).
E-R17  The tests that the change log names are missing. The   moderate  Add both tests and run them at gate level on
       change log of 1.3 names the case ``id_register`` and a           the ECO netlist too. Add mutants of the new
       test of the write's ERROR, sizes and alignment at                code (the write refusal dropped, ``ID_WORD``
       0x010. Neither exists in the bench or the test cases,            at 0x005, one tie of the other value) that
       and the top's mutants (run mutant-tests) predate the             the bench must kill.
       new code, so nothing checks that a lost ``request_id``
       in the error term or a wrong ID word is caught.
====== ====================================================== ========= ============================================ =========

Not run: any ECO or layout stage, sign-off on any database, the equivalence
checker, and the seeded cluster placement of the tile. E-R1, E-R2, E-R3, E-R5,
E-R6, E-R10 and E-R11 rest on the 1.2 logs, the scripts and sign-off's notes
on ECOs, and want the trials named in their rows. E-R12 was seen with the open
layout tool reading the 1.2 DEF, not with the layout tool that runs the ECO.
The distances of E-R7 use cell origins rather than centres, which moves them
by less than 1 um.

Outcome in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The ECO's runs are in the run record of the release 1.3 ECO; the sign-off
runs are named in the release record.

====== ====================================================================================
id     outcome
====== ====================================================================================
E-R1   Seen in run eco-top-1: the router's netlist update gave all 4,516 flops another kind,
       replaced 5,545 cells and left the ID bits on 1.2 logic. The update is gone. The read
       data now keeps its 1.2 logic and each bit of 15:0 gets old data OR (read of ID AND its
       tie cell) in front of its flop, so every bit passes its tie. The stage checks that
       each read-data flop's cone holds the tie of its own bit and no other tie
       (``check_id_ties``); it failed as it should in eco-top-1 (21 faults) and in the first
       run of eco-top-2, whose copied ties had lost their names.
E-R2   The patch makes a tie cell for each bit under the synthesis's name and no other tie
       enters a bit's cone (the same check).
E-R3   The ID tie cells and their nets are marked dont_touch with the spares, and no ECO step
       repairs ties. The spare ties are made after the ID ties are legal, at their places,
       and legalised with every other cell held. Still open: the distance between a tie and
       its spare is not reported.
E-R4   The floorplan and scan checks of both levels and the chain trace of the scan shift
       skip the spare prefix and count spare flops apart (the tile's full flow: 42 spare
       flops off the chain, chain whole; its check's self-test still fails on a broken chain).
E-R5   The placement stages of both levels call the spare script after the incremental
       global placement that follows stitching, and mark the spare gates and tie nets
       dont_touch; in the ECO every 1.2 cell is locked while spares are placed.
E-R6   Spare flops are clocked from the nearest free-running leaf (sign-off's constrained
       check wants every register clocked, and a tied clock made 42 unclocked register pins
       in the tile's CI check). Tile sign-off subset: frozen, equiv, rtl, clocks and slack
       passed with them (frozen notes the 42 registers under its except list).
E-R7   The top has 16 clusters of 11: 36.3 um straight, 46.6 um Manhattan (eco-top-6).
E-R8   ``top_KEEP_PORT_MODULES = fp_id_tie``, also in CI's synthesis of the top; the
       specification names the cell ``_1_``.
E-R9   The patch takes each port's net behind the port's own buffer (its port buffer, or the
       first of its hold buffers); it stops if a port has no single buffer.
E-R10  New cells start beside their flop (the ID terms) or at the mean of the placed cells
       they share nets with, and are placed legally with every 1.2 cell locked: 0 cells of
       1.2 moved or changed size at either level.
E-R11  The router's repair on the routed top moved 19 cells of 1.2 under dont_touch and put 80
       hold buffers on 1.2 paths (eco-top-3). The base's cells are now locked around it,
       hold is mended only in front of the patched registers, and no repair was needed in
       the taken run. The top reads the 1.3 tile's views, made from the tile's ECO.
E-R12  The ID tie lookup accepts escaped and plain brackets; the stage found all 16 ties.
E-R13  Fill is compared by name, cell and place: 374 fill cells changed in the tile and 438 at
       the top. Sign-off's placement item does not count fill (a list of them under except
       failed as names that match no change), so only the metal-only trial's base layers
       judge fill.
E-R14  The checksums of 1.2's hand-off manifest are committed; ``make base`` compares the
       rebuilt GDS and final netlists of both levels and the tile's abstract and three
       timing models with them, and ``make base-bad`` fails on a changed sum. Tool versions
       are not in the stamps (listed open).
E-R15  The specification's words are corrected (the scan flop, RVT, the share).
E-R16  Synthesis takes ``RTL_DEFINES``, and the trial's design description sets the define.
       The range 0 to 15 is stated, not checked.
E-R17  The case ``id_register`` rides on the top's backpressure seed-1 run, and the own test
       ``make test-id`` (with ``test-id-bad``) runs in CI; mutants are counted in the whole
       runs of the release.
====== ====================================================================================

Review of the 1.25 GHz speed grade
----------------------------------

The plan of release 1.4 (specification, Speed grades), its constraints, the
four sign-off configurations and the tile's budget split were reviewed
against the specification, the interface and release 1.3's sign-off reports,
before the first whole sign-off run of 1.4. The review read the reports of
the first 800 ps builds and ran no timing session of its own.

====== ====================================================== ========= ============================================ =========================================
id     failing case                                           severity  fix                                          covered by
====== ====================================================== ========= ============================================ =========================================
S-R1   The ingress window is narrower than the plan says. The major     Restate the ingress budget with the clock's  sign-off slack at both corners on
       "54 ps before the mean" of 1.3's ``vox_in_valid`` path           derate and the hold floor; take the top's    ``pin_*`` together; ``make
       is the 5% derate on about 430 ps of insertion, not               insertion as the lever if the window         path-classes`` on the 1.4 runs
       skew (sign-off's port skew was 5.4 ps), so clocking              closes.
       the flop at the mean gains about 5 ps. At 800 ps the
       first build read +0.4 ps setup on ``pin_data[123]``
       and -0.1 ps hold on ``pin_data[120]`` in the flow's
       timing, with three hold buffers on each path: setup
       leaves about 118 ps for the port path at SS, and hold
       at FF with the flow's 10 ps margin wants about 54 ps
       of data delay.
S-R2   The build never judges the 1.25 GHz grade. ``make      major     ``make signoff`` runs all four                 ``make -n signoff``; the hand-off
       signoff`` and CI ran only the 888 ps configurations,             configurations, tile before top, 1.25 GHz    manifest on the release build
       the 1.25 GHz top names a tile run that no target                 first; CI's early and design checks take
       writes, and the hand-off tied only the 888 ps runs to            both grades; the manifest holds all four
       the GDS and views that it hands off.                             runs to the handed GDS and tile views.
S-R3   The tile's 60% split is not held on the top's side.    major     Flat timing at both periods in ``make        ``check-flat-timing`` at 800 and 888 ps;
       On 1.3's layouts the top's part of the feeder path               checks``, with the cross-level classes of    ``make path-classes``
       ``u_cfg_bus_feeder/q[21]`` to ``u_tile_4/cfg_data_q``            ``make path-classes`` read in the release
       took 552 ps at both periods, 72 ps over its 480 ps at            record.
       800 ps, and sign-off does not time across the levels,
       so a tile that uses its own slack passes both levels
       and misses flat.
S-R4   Chain 8's functional scan budget differs between the   minor     State chain 8's budget on its own in the     sign-off sdc item at both grades
       constraints (a fifth of the fabric period, 400 ps)               specification; the configuration's bound is
       and the configurations (0.160 and 0.1776 ns for every            a lower bound that 400 ps meets.
       ``scan_*``).
S-R5   Stale figures: 888 ps as the only core period in the   minor     Correct the lines.                           reading the documents
       specification and interface, ID 0x4650_0130, "the
       input paths lose the whole 88 ps" (the tile's ports
       lose 40% of it), and a comment on the ECO stages in
       the CI makefile.
====== ====================================================== ========= ============================================ =========================================

Outcome in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

====== ====================================================================================
id     outcome
====== ====================================================================================
S-R1   The specification now counts the derate and the hold floor. The layout closes the
       window without a change of insertion: sign-off at 800 ps read +4.6 ps setup and
       +0.7 ps hold, both on ``vox_in_data`` to ``pin_data`` (runs speed-1.4-p1, and the
       release runs). The margin is thin and stays listed in the README.
S-R2   Done as proposed (``make signoff``, ``make ci``, ``make handoff``).
S-R3   ``check-flat-timing`` runs at both periods, and the release record gives the
       cross-level classes. On the first 1.4 build the feeder path had +71.6 ps flat at
       800 ps (path-classes of runs speed-1.4-t1 and -p1).
S-R4   The specification gives chain 8 its own row.
S-R5   Corrected.
====== ====================================================================================

Review of the spine at 55 um
----------------------------

The plan of release 1.5 (specification, Floorplan, Spine height in release
1.5), the changed RTL's interfaces, the floorplan and placement scripts, the
cut report and the lockstep and proof targets were reviewed against the
specification, the interface and release 1.4's reports. The review read the
cut reports of release 1.4's top and of the 55 um attempt c55, and c55's
stages up to the routed layout. It ran neither the flow nor sign-off, and no
timing session of its own. The first routes of the attempts had run by
then; the whole sign-off runs had not.

====== ====================================================== ========= ============================================ =========================================
id     failing case                                           severity  fix                                          covered by
====== ====================================================== ========= ============================================ =========================================
A-R1   The drain path fails at 800 ps through the four joins: major     Judge the drain class on every attempt;      the flow's final slack and sign-off
       ``u_tile_4/drain_valid`` leaves at 558.6 ps and                  let repair size the joins up, or drop the    slack of each attempt; ``make
       reaches ``u_result_collector/column_data[15]`` at                joins' hierarchy.                            path-classes`` on the whole runs
       1,146.4 ps against 1,145.3 ps (c55's final). Each
       kept join drives the next 85 um span with an AO221x1,
       and the class had +87.9 ps in 1.4.
A-R2   The cut report names the wrong worst cut: it ranks by  major     Rank by nets over tracks and print the       the report on c55 names set 0's fourth
       nets alone, and on c55 names the broadcast root (691             share.                                       SRAM
       nets against 2,823 tracks, 24%) where set 0's fourth
       SRAM carries 666 against 1,202 (55%).
A-R3   The plan's own count does not support 55 um:           minor     Restate the plan with the measured counts    the attempts' record
       1,029 - 561 + 119 = 587 nets, above its rule of about            and the routes; the joined bus is 119 bits
       520. The joined bus is not 119 bits at every cut:                only east of the last join.
       join 3 sits 31.6 um west of its tiles, and 222 tile
       outputs cross x = 238.32.
A-R4   The "router capacity" line is the raw track count      minor     Print what the router finds free after       the report on c55: 415 free at the
       (3,449 at every c55 cut, the root included); blockages           wires and blockages.                         fullest cut
       count as use, so the router's headroom at the fullest
       cut is 400 tracks (88% used), not 536.
A-R5   Sign-off's power sources are release 1.4's: bump rows  major     Write them from the 55 um floorplan, and     the top's floorplan check, item power,
       at y = 34.84 + 50j against the floorplan's                       have the floorplan check compare the two.    with 1.4's points as its bad input
       23.77 + 50j, so a point such as (64.5, 184.84) lies
       over the north tiles, 11 um from its bump.
A-R6   ``flow/top.mk`` still builds a 77 um spine; c55 got    major     Set 55 um in the level's settings.           the floorplan log of the build
       55 um on the command line.
A-R7   The flow's own drop estimate rises at the west end:    major     Name the west end in the IR plan; judge by   sign-off ir on the whole runs
       VDD from 0.93% to 1.30%, worst at the slab writer                sign-off ir with the new sources.
       (x = 25.7 um). At 1.4's ratio of sign-off to flow
       (1.53 / 0.93) that would be about 2.1%, over the 2.0%
       share; an extrapolation, not a reading.
A-R8   Stale figures: the result SRAMs are 67 um from the     minor     Correct them, and write the record.          reading the documents; ``make test-id``
       east end (39.5 in 1.4), the root is no longer in the
       middle, the ID reads 0x4650_0140 in four documents,
       and the attempts' record does not exist yet.
A-R9   Join 0 takes a tied-off bus: a kept module cannot fold minor     A first join without the west bus.           the netlist's tie count
       constants, so 119 tie cells feed gates on A-R1's path.
A-R10  The east region keeps the east ports' buffers out:     minor     Put those buffers into the region.           the routed layout
       they sit at a median x of 284.6 um against 329.3 in
       1.4.
====== ====================================================== ========= ============================================ =========================================

Outcome in release 1.5
~~~~~~~~~~~~~~~~~~~~~~

====== ====================================================================================
id     outcome
====== ====================================================================================
A-R1   The joins stay kept as modules, so that each stays beside its tiles. With a setup
       margin of 15 ps repair sizes the chain up: d55 and e55 met it (runs top-area-1.5-d55
       and -e55), and the whole runs give the class by ``make path-classes``.
A-R2   The report ranks by share and names the fullest cut.
A-R3   The specification gives the measured counts and the routed attempts.
A-R4   The report prints the router's tracks, what wires and blockages take and what is
       free.
A-R5   The sources come from the 55 um floorplan, and the top's floorplan check compares
       them with the floorplan's own points (release 1.4's fail it).
A-R6   ``flow/top.mk`` sets the spine. At 55 um the committed build gave e55's layout
       exactly and passed all four whole runs, but its aspect (1.111) missed the layout
       check's near-square bound, so the level sets 58 um (aspect 1.100, e58).
A-R7   Judged by sign-off's ir on the whole runs (release record).
A-R8   Corrected; the record is ``runs/top-area-1.5.rst``.
A-R9   The first join has no west bus (``FIRST``).
A-R10  The east port buffers join the region.
====== ====================================================================================

Review of the power recovery plan (release 1.6)
-----------------------------------------------

The plan of release 1.6 (specification, Power in release 1.6 and Clock
trees), the changed RTL (the ID and the broadcast's payload gates), the new
flow (the tile's recovery stages and gate placement, the top's trunk
option) and the clock trees' description were read against the
specification, the interface notes and release 1.5's reports before the
first whole run, hunting for the faults that the plan could bring. The
reader ran no flow stage and no sign-off; the findings rest on the attempts'
own reports.

====== ====================================================== ========= ============================================ =========================================
id     finding and failing case                               severity  action                                       settled by
====== ====================================================== ========= ============================================ =========================================
P-R1   The top's register trunk closes the voxel input's      blocks    Route the top with and without the trunk     top16t against top16a, routed
       window: with it, global routing reads -9.0 ps on
       ``vox_in_data[81]`` to its pin flop, without it +6.6
P-R2   The recovery after the tree spends slack that global   measure   Measure power at each stage; drop the stage  the attempts t4 and t5, sign-off power
       routing does not confirm: +15.0 ps at the stage,                 if routing undoes its gain                   on t5
       -31.5 ps at global routing, and routing's repair
       puts cells back
P-R3   "The views keep 1.5's port timing" is claimed, not     measure   Compare the views arc by arc; time the       ``make tile-model-diff`` on t5; the top's
       shown: the gates' move changes every port flop's                 gate enables behind ``run_valid`` and        slack and flat timing in the whole runs
       clock, and a launching flop's other loads may swap               ``cfg_valid``
P-R4   The enables of the top's new gates (``send`` into the  measure   Time the gating checks at SS and FF          sign-off's slack, gating checks, in the
       root gate, one ``root_valid`` into eight gates across                                                         whole runs
       the die) are in no report; the gated feeders are the
       top's latest sinks (498.7 ps)
P-R5   The recovery stage saves its database even when a      note      End the stage with an error; show it fail    ``make tile-recover-bad``
       path stays under its floor
P-R6   Three files say that drives are changed; the setting   note      Say that the drive pass exists and is off    reading
       is off
P-R7   Runs cited for 1.6 do not exist yet                    blocks    Write the run record and the release record  ``runs/power-1.6.rst``,
                                                                                                                     ``runs/release-1.6.rst``
P-R8   The new flow is in no commit; CI runs the tile only    blocks    Commit the flow before the clean build       the clean build's ``make signoff``
       to placement, so no new stage runs there
P-R9   The stage-by-stage power is read by the layout tool's  measure   Hold only sign-off's power against the       sign-off's power check
       own extraction (10.36 mW for 1.5's tile, 11.66 at                budget
       sign-off)
P-R10  The integration notes' clock table is 1.5's            note      Write 1.6's arrivals                         ``make tile-clock-tree``, ``top-clock-tree``
P-R11  Spare cells move up to 2.05 um between placement and   note      List it (not new in 1.6)                     the spare report
       the final stage
P-R12  The SLVT share at the top is not yet counted           measure   Count it against 1.5's 20.6%                 the layout targets check
====== ====================================================== ========= ============================================ =========================================

Outcome in release 1.6
~~~~~~~~~~~~~~~~~~~~~~

====== ====================================================================================
id     outcome
====== ====================================================================================
P-R1   The trunk stays an option, off (top16t +1.2/+9.3 ps routed against top16a's
       +7.6/+12.7). The window turned out to move from build to build with or without
       it; the top's flow now clocks the pin flops one level nearer the root and balances
       their hold buffers on the routed layout (``runs/power-1.6.rst``).
P-R2   Measured: global routing reads 30 to 40 ps under the margin after the tree stage,
       and routing's repair puts 300 to 440 cells back; sign-off reads the tile at
       11.133 mW. The flow without the tree stage was not finished, so the split between
       the two stages is not known (listed open).
P-R3   The views changed: ``make tile-model-diff`` against 1.5's views reads input hold
       constraints up to 24 ps larger at SS where the tables' indices match, and the
       top's ingress window moved with them. The claim is withdrawn from the documents;
       the top's timing is judged in the whole runs.
P-R4   Judged by sign-off's gating checks in the whole runs (release record).
P-R5   The stage fails with ``recover: max slack ... stays under its floor``;
       ``make tile-recover-bad`` shows it on the routed tile with no path given back.
P-R6   ``flow/tile/recover.tcl``, ``flow/README.rst`` and ``flow/tile.mk`` say that the
       drive pass is a setting and is off.
P-R7   ``runs/power-1.6.rst`` holds the attempts; the release record follows the release.
P-R8   Committed before the clean build. CI still builds the tile to placement only, as
       in earlier releases; the new stages run in ``make signoff``.
P-R9   The records hold sign-off's figures against the budget and give the layout tool's
       own figures only side by side.
P-R10  Written from the clean build (integration notes, Clocks).
P-R11  Listed open.
P-R12  Counted by the layout targets check in ``make signoff`` (release record).
====== ====================================================================================
