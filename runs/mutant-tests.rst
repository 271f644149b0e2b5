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
