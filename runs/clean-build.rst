clean-build: both levels from an empty build folder to SIGNOFF PASS
====================================================================

What was run
------------

A fresh clone of commit 10ea185, its ``build`` a link to an empty folder under
``/var/cache``, and ``make -j2 signoff``: both levels from the sources to GDS
and views, the whole sign-off run of the tile (signoff-tile-5), then of the top
(signoff-top-4), then the project's own checks (``make checks``). It started
at 18:21:59 and ended at 19:36:14 (74 min 15 s, exit 0). The specification's
limits were the locked ones of commit 04adbf6: the outline goals on
``die_area_um2`` and ``size_ratio = 1.0``. ``signoff/pending`` was empty.

The first start of the same command, on commit f34a55d, stopped at once:
under ``-j2`` the own checks began beside the tile's flow and found no final
layout. Commit 10ea185 runs them from the recipe after both runs.

Sign-off runs
-------------

::

    SIGNOFF PASS fp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================= ================================ =================================
figure                    signoff-tile-5                   signoff-top-4
========================= ================================ =================================
setup, worst              +37.8 ps                         +64.3 ps (func SS)
hold, worst               +9.8 ps                          +10.4 ps (func FF)
cells, size check         34,678 of at most 56,000         15,568 of at most 28,000
die area, goal            10,061.9 um2, at most 10,070     115,265.8 um2, at most 115,300
static drop               0.13%                            1.78% (VSS), 1.26% (VDD)
power on the workload, TT 11.5 mW                          161 mW (154 mW in macros)
DRC                       36 of 112 windows, 694 s         238 of 1,190 windows, 3,084 s
record                    16 of 16 within 2%               18 of 18 within 2%
mutants                   27 of 30 caught, 1 more proved   29 of 30 caught, 1 more proved
                          equivalent; 19 of 20 in          equivalent; 19 of 20 in
                          control                          control
coverage                  99.5% lines, 97.4% branches      100% lines, 100% branches
========================= ================================ =================================

Every figure recorded in ``runs/signoff.csv`` came out equal to its recorded
value (compared to 0.1%), so the file was left as it is. The final DEFs of
both levels and the tile's four views are byte for byte those of the layouts
of commit 2659a64 (signoff-tile-4 and signoff-top-3): the flow repeats exactly
on its pinned threads. Excerpts are in ``signoff-tile-5.txt`` and
``signoff-top-4.txt``.

Own checks
----------

::

    layout_targets tile: all met
    layout_targets top: all met
    accumulator file u_file: 6970 of 38023 cells, 1048.2 of 5432.0 um2, area share 0.193
    u_file/u_port_0 108.6, u_port_1 112.7, u_port_2 81.9, u_port_3 99.7 (ps, read to write)
    RESET checked 68 samples of 45 control outputs, 0 with X or Z
    flops 43292, scan flops 43292, off every chain 0 (nine chains shifted, each as the pattern or its inverse)
    flat func SS: setup_ws=27.1 setup_tns=0.0 setup_cross_ws=132.3 hold_ws=30.6 hold_tns=0.0 hold_cross_ws=68.1 (met)
    flat func FF: hold_ws=9.9 hold_tns=0.0 hold_cross_ws=19.7 (met)
    flat shift SS: setup_ws=6272.8 setup_tns=0.0 setup_cross_ws=7452.5 hold_ws=30.6 hold_tns=0.0 hold_cross_ws=68.1 (met)
    flat shift FF: hold_ws=9.9 hold_tns=0.0 hold_cross_ws=19.7 (met)

Clock trees (``make tile-clock-tree top-clock-tree`` on this build, run
clock-trees): tile flops 222.6 to 249.1 ps, top ``clk_core`` flops 425.9 to
439.8 ps, tile clock pins 187.0 to 215.3 ps, SRAM clock pins 437.0 to
453.5 ps, ``clk_fabric`` flops 282.4 to 297.5 ps, equal to the figures of
commit 2659a64.

What stays open
---------------

- Surviving mutants, with no better test at the time of this run (four are
  caught since, see ``mutant-tests.rst``). In the tile: 6
  (``fp_span_bounds``, ``hi_inside`` stuck at 1 in voxel 1), 14 (bit 9 of
  ``x`` in the voxel queue stuck at 0) and 24 (``fp_axial_merge`` queue entry
  bit 357 stuck at 1), and control mutant 99 (lane 0's reset in
  ``fp_transaxial_merge`` stuck inactive). At the top: 23 (the reset
  synchronizer's ``functional_mode`` stuck at 1, which differs only with
  ``scan_mode`` at 1, where the bench never goes) and control mutant 101
  (tile 0's payload feeder reset stuck inactive). The mutants that the
  command proved equivalent are clock-gate test enables (11 in the tile, 15
  at the top).
- The DRC windows that the command does not draw were not checked.
- SRAM timing and power rest on typical views with a 10% derate.

A second checkout, at commit 89868f3, that shared this build folder to run the
release redid every stage of both levels, because the stamps then held the
hooks' absolute path. The final DEFs, the top's GDS and the tile's views came
out byte for byte the same as those that signoff-top-4 had read, which its
report's input checksums show; commit 788cc65 names the hooks relative to the
checkout.
