mutant-tests: better tests for the release's surviving mutants
==============================================================

The release runs left six mutants alive (runs/clean-build.rst). The bench
gained tests for them after the release, with no change to the RTL, the
constraints or the flow. Each level was then judged by ``signoff run
--only design,bench,coverage,mutants`` on the bench of commit ccf23e2 (mut-tile-1,
mut-top-1), and by ``--only gatesim,bench`` on the clean build's netlists
(mut-gatesim-tile, mut-gatesim-top).

========== ======================================== ==================================
mutant     change                                   now
========== ======================================== ==================================
tile 6     voxel 1's last row taken as inside past  caught by ``test=clipped_stacks``,
           the window's upper edge                  added to the tile's own runs
tile 14    bit 9 of x lost in the voxel queue       caught by ``test=stream_edges``,
                                                    added to the tile's own runs
tile 24    a second segment never packed into       caught by ``test=issue_rate``
           spare lanes (a slowdown only)            (2,146 cycles against a bound of
                                                    2,300; the mutant takes 3,346)
top 23     the reset synchronizer's scan bypass     caught by a scan-mode phase of
           stuck in functional mode                 ``test=core_reset``
tile 99    lane 0's ``row_valid`` without reset     survives; argued in tb/README.rst
top 101    tile 0's feeder ``slab_close`` without   survives; argued in tb/README.rst
           reset
========== ======================================== ==================================

The top's list of runs is at the command's limit of twelve, so
``issue_rate`` also runs at the end of ``test=ahb_protocol`` there.

::

    mut-tile-1: PASS bench 7 of 7; coverage 99.5% lines, 97.4% branches;
                mutants 100%, 30 of 30 caught (1 other proved equivalent); control 95%, 19 of 20, survivor 99
    mut-top-1:  PASS bench 16 of 16; coverage 100% lines, 100% branches;
                mutants 100%, 30 of 30 caught (1 other proved equivalent); control 95%, 19 of 20, survivor 101
    mut-gatesim-tile: PASS bench 7 of 7, PASS gatesim 8 of 8 (the release's routed tile)
    mut-gatesim-top:  PASS bench 16 of 16, PASS gatesim 24 of 24 (the release's routed top)

Not run on this bench: the whole sign-off of either level. The release runs
judged the bench of the release commit, and a whole run of the current commit would
also take the tile's power from its new list of runs.

Release 1.1
-----------

The tile's run signoff-tile-7 left four mutants of the 1.1 draw alive:
24 (the reset term of a mapper clock gate's enable), 26, 99 (lane 0's
``row_valid`` without reset, argued in tb/README.rst) and 109. Mutants 26 and
109 are in the boundary mapper, and ``make mapper-diff`` catches both, but
that bench is not one of the sign-off's runs.

- 26 holds bit 2 of ``g_numerator[3].held3_upper`` at 0. That register keeps
  Mz x r[15:8] from the row's first cycle in stage 3, and the second cycle
  adds it, shifted by 8, to Mz x r[7:0], so the bit weighs 2^10 in Mz x r,
  which is then shifted right by p + 3 to give s. In every run of the tile's
  list Mz is a multiple of 8 (35,840 in the workload, multiples of 1,024 in
  the parallel views), so the bit is never set. With p of 12 or 14 there, an
  error of 2^10 would also move s in only about one row in 2^(p - 7).
- 109 leaves the sign of d out of the miss flag, so rows with d < 0 go on
  through the mapper. No case of the tile's list has such a row.
  ``pass_end_miss`` has them and fails with the mutant, but it runs in the
  top's list only.

The new case ``mapper_edges`` (model/README.rst, Cases) has shallow views
with odd Mz of both signs, where p + 3 is at most 10 in tile 0, and a pass
of rows far behind the source in the even tiles, whose low 34 bits of d are
small. Its builder checks that tile 0 sees each bit of Mz x r[15:8] stuck at 0
and at 1 change some row, and that at least 50 of the 60 rows behind the
source would add to the window if the miss flag let them through. It joins
the tile's list as its fifth run, and takes 0.22 s in the simulator.

Seen to fail
~~~~~~~~~~~~

Each mutant was written by hand into a copy of the RTL outside the
repository, and the bench was built from the copy with the sign-off's
simulator and with the team's (tools/README.rst). Mutant 26 was written
twice, once clearing the bit as the register loads and once clearing it
while the register holds (the sign-off names the multiplexer input of the
held value), since the second needs a row that stays in stage 3 past its
second cycle. With both simulators the unmutated copy passes and each of
the three mutated copies fails::

    unmutated       BENCH PASS
    109             BENCH FAIL 28 errors in mapper_edges
    26, on load     BENCH FAIL 72 errors in mapper_edges
    26, while held  BENCH FAIL 60 errors in mapper_edges

The words that differ are pass 1's (tiles 0, 2 and 4) for 109 and pass 0's
tile 0 for 26. The same three copies pass the four runs of the old list.

Run mut-tile-2
~~~~~~~~~~~~~~

``signoff run signoff/fp_tile.toml --only design,bench,coverage,mutants``
on commit 9b62dc3 with the new case and list in the working tree (12
minutes)::

    PASS  bench        8 of 8 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 329 s
            note: survivor 24 (all): rtl/tile/fp_boundary_mapper.sv:134: ... u_mapper.g_clock_gate[1].u_clock_gate.enable
            note: survivor 99 (control): rtl/tile/fp_transaxial_merge.sv:102: ... u_transaxial.row_valid

=================== ================================ ================================
figure              signoff-tile-7                   mut-tile-2
=================== ================================ ================================
runs of the tile    4                                5
mutants             28 of 30, survivors 24 and 26    29 of 30, survivor 24
control             18 of 20, survivors 99 and 109   19 of 20, survivor 99
lines               99.5%                            99.5%
branches            97.6%                            98.8%
=================== ================================ ================================

Both mutants are caught by ``test=mapper_edges``. The two survivors are
those of the list above and of tb/README.rst. Mutant 24 keeps the clock of
stage 1's data flops gated during reset; those flops have no reset and are
read only behind ``valid[1]``, which has its own, so nothing at the ports
changes. Neither is proved. Not run: gate-level simulation of the new case,
and the whole sign-off of the tile. During the bench step a full
regeneration of the case files wrote them again with the same bytes.

Release 1.2
-----------

The 1.2 RTL moves the draw's numbers, since the text of five files changed.
The whole run signoff-tile-8 drew the same survivors under new numbers:
23 is 1.1's 24 (the reset term of stage 1's clock-gate enable) and 106 is
1.1's 99 (``row_valid`` of the transaxial merge without its reset). The
tile's mutants check gives 29 of 30 and 19 of 20, the top's 30 of 30 and
19 of 20 (signoff-top-7). Both survivors stand on the argument above and in
tb/README.rst, and neither is proved. One control mutant of the draw falls
on an enable that 1.2 added, 97 (``run_valid`` inverted as the input flops'
load condition), and ``test=clipped_stacks`` catches it.
