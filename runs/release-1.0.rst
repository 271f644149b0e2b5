Release 1.0
===========

Release 1.0 is commit 89868f3 (the repository holds no tags; the commit names the release). Its design, bench,
constraints and flow are those of commit 10ea185, whose clean build
(runs/clean-build.rst) the release runs judged. Between the two commits only
the hand-off target and documents changed.

Release runs
------------

In a second checkout of commit 89868f3 whose build folder was the clean
build's, each level was run with its own output folder::

    signoff run signoff/fp_tile.toml --release --out build/release/fp_tile   (29 min 31 s)
    signoff run signoff/fp_top.toml --release --out build/release/fp_top     (40 min 59 s)

Verdict lines, with ``report.json`` giving ``verdict`` PASS and ``release``
true for both::

    SIGNOFF PASS fp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty, which a release requires. The top's ``levels``
check read the tile's whole run signoff-tile-5 on the same GDS and RTL. The
record check compared 16 figures of the tile and 18 of the top with
``runs/signoff.csv`` and found each within 2%. DRC ran on 36 of the tile's 112
windows and on 238 of the top's 1,190, as in the whole runs. Excerpts are in
``release-tile-1.txt`` and ``release-top-1.txt``.

=================================== ================ ================
figure                              release-tile-1   release-top-1
=================================== ================ ================
setup, worst (func SS)              +37.8 ps         +64.3 ps
hold, worst (func FF)               +9.8 ps          +10.4 ps
cells, size check                   34,678           15,568
die area                            10,061.9 um2     115,265.8 um2
static drop                         0.13%            1.78% VSS, 1.26% VDD
power on the workload, TT           11.5 mW          161 mW
sustained workload                  29.72            29.72
=================================== ================ ================

Hand-off views
--------------

``make handoff`` on the same build folder, at commit fdd02f9, wrote 22 files
and a manifest (``build/handoff/MANIFEST.txt``, not committed) that found
both GDS files equal to those that signoff-tile-5 and signoff-top-4 read, and
the four tile views equal to those that signoff-top-4 read. The release commit's own
``make signoff`` does not build the top's abstract and timing models, which
its sign-off does not read; they were built with ``make top-views`` at the release commit
before ``make handoff``, and commit fdd02f9 adds them to ``make signoff``.

=============================== ============ ===============================
file                            bytes        what it holds
=============================== ============ ===============================
``fp_tile/fp_tile.gds``         54,014,980   tile layout with the kit's cells
``fp_tile/fp_tile.lef``         40,726       tile abstract
``fp_tile/fp_tile_ss.lib``      667,403      tile timing model, SS
``fp_tile/fp_tile_tt.lib``      681,432      tile timing model, TT
``fp_tile/fp_tile_ff.lib``      677,094      tile timing model, FF
``fp_tile/fp_tile.v``           6,766,685    tile netlist
``fp_tile/fp_tile_physical.v``  8,591,771    tile netlist with physical cells
``fp_tile/fp_tile_ss.spef``     40,914,207   tile parasitics, SS
``fp_tile/fp_tile_ff.spef``     40,914,207   tile parasitics, FF
``fp_tile/fp_tile.func.sdc``    109,394      tile constraints, func
``fp_tile/fp_tile.shift.sdc``   104,608      tile constraints, shift
``fp_top/fp_top.gds``           99,379,506   top layout with tiles and cells
``fp_top/fp_top.lef``           119,027      top abstract
``fp_top/fp_top_ss.lib``        824,128      top timing model, SS
``fp_top/fp_top_tt.lib``        803,068      top timing model, TT
``fp_top/fp_top_ff.lib``        824,755      top timing model, FF
``fp_top/fp_top.v``             3,789,942    top netlist
``fp_top/fp_top_physical.v``    6,605,530    top netlist with physical cells
``fp_top/fp_top_ss.spef``       51,570,754   top parasitics, SS
``fp_top/fp_top_ff.spef``       51,570,754   top parasitics, FF
``fp_top/fp_top.func.sdc``      147,137      top constraints, func
``fp_top/fp_top.shift.sdc``     147,165      top constraints, shift
=============================== ============ ===============================

Still open
----------

Every exit criterion of the command was met, so nothing stands in
``signoff/pending``. These stay open outside it, and are listed in the
README: the DRC windows that the command does not draw, six surviving mutants
without a better test, the workload of clipped stacks at 23.29 updates per
cycle, the tile's size against the requirements' estimate, the 77 um spine,
the SRAMs' typical views, and the 0.22 points of VSS margin at the top.
After the release the bench gained tests that catch four of the six mutants;
two control mutants still survive (``mutant-tests.rst``).
