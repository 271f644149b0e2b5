STATUS events and the scan controls (1.6)
=========================================

Three STATUS bits broke the interface's rules: ``CORE_BUSY`` read 0 between
two slabs of a pass whose rows all missed, and ``OVERRUN`` and ``SATURATED``
stayed 0 after a clear although more words were dropped or more updates
clamped. Two checks were weaker than the documents said: the tile's final
utilization check passed up to 63%, and no mode timed the setup of
``scan_en``. The mends change the RTL of both levels and the top's
sign-off configuration, so both levels were laid out again from the RTL with
release 1.6's flow, and all four configurations were judged again.

Tests first
-----------

Five cases (``core_busy_pause``, ``overrun_clear``, ``overrun_pause``,
``saturated_clear``, ``saturated_pause``) were written from the interface's
rules, with a wrapper of the held bench that holds the stream to the host
program's waits for beats (``tests/stream_pause``). On the RTL of commit
f6aa80a every run failed on its STATUS reads alone (``make test-status-bad``
keeps that state as the bad input)::

    FAIL core_busy_pause at 0.800 ns (exit 0)
    ERROR 2813.350 ns: host entry 76: read of 0x004 gave 0x00000000 (OKAY), expected 0x00000004
    FAIL overrun_pause at 0.800 ns (exit 0)
    ERROR 1329.350 ns: host entry 81: read of 0x004 gave 0x00000004 (OKAY), expected 0x0000000c
    FAIL saturated_pause at 0.800 ns (exit 0)
    ERROR 6171.350 ns: host entry 81: read of 0x004 gave 0x00000000 (OKAY), expected 0x00000010

On the mended RTL all ten runs pass (five cases at 0.800 and 0.888 ns), the
held bench passes 16 of 16 with the locked ``saturate`` case (0x14 100
cycles after its clear), ``make tile-diff`` finds no difference from release
1.1's tile with ``stat_saturated`` held to its clamps, and ``make top-diff``
finds none from release 1.5's top but the STATUS reads of ``saturate``.

The held bench's list is at sign-off's twelve runs, so the five runs stand in
the top's configurations as two more benches, which sign-off's coverage and
mutant checks run and its bench check does not; CI runs ``make test-status``.

Scan controls and utilization
-----------------------------

In sign-off's shift mode ``scan_en`` (and ``scan_mode`` at the top) is now an
input at the shift clock, no longer held by case analysis. On the layouts
below, scan_en's worst shift setup is +2.745 ns at SS in the tile (4,586 SE
pins) and +5.093 ns at the top; hold +30.9 and +24.0 ps at FF. The tile's
timed endpoints rose from 18,208 to 22,794 and the top's from 21,842 to
26,441. The layout targets check now fails a tile over 58%; on a copy of the
routed tile with 21 of 441 rows cut off it reads 0.604 and fails, where the
old check passed it; the routed tile reads 0.571.

The top's pin flops
-------------------

The top's flow clocks the voxel input's pin flops one level nearer the root,
which failed sign-off's port skew in release 1.6's clean build. Both ways
were judged on a rebuild of that flow (commit f6aa80a, RTL before the mends),
with sign-off's slack and clocks checks in folders of their own:

================================ ============ ================== ============================
top at 800 ps                    flow         sign-off           clocks check
                                 setup/hold   setup/hold
================================ ============ ================== ============================
stock tree (no move)             +1.3/+0.5    -3.9 ps setup      pass, every port register
                                              (``vox_in_valid``
                                              to ``pin_valid``,  within 6.7 ps
                                              18 endpoints)
move, pin flops listed as        +1.7/+5.6    +3.7/+4.6          pass, other port registers
clocked apart                                                    within 10.8 ps
================================ ============ ================== ============================

The rebuild reproduced release 1.6's clean build to the last figure (the
same +3.7/+4.6 ps), so the flow is repeatable. The stock tree misses setup,
so the move stays, and the top's configurations list the pin flops under
sign-off's case for registers clocked apart for pin timing, with their
arrival against the registers' mean at each corner as the reason (35 to 48
ps ahead at SS, 22 to 32 at TT, 16 to 23 at FF, measured on the layout
below with derates off). A pin-flop clock built to a target arrival inside
the 40 ps limit is still not designed.

With the mended RTL the top read +6.8/+2.2 ps in the flow and +6.5/+0.6 ps
in sign-off. The worst hold path, ``vox_in_data[86]``, already has an RVT
hold buffer, the slowest that the routed stage's balancing may pick. A run
with the stage's hold floor raised from 12 to 15 ps (top-status-w15) gave
+3.0/+0.6 ps: setup lost, hold unchanged, so the floor stays at 12.

The first whole run of the new top failed ``crossings``: the two event
levels are now flops of one vector, ``u_sequencer.event_level``, which the
synchronizer entry did not name. The entry names it now, and the rerun
passed.

Clean build
-----------

A fresh clone of commit ceec26e with an empty build folder ran ``make -j2
signoff SIGNOFF_ARGS=--record``. All four whole runs passed, but the flat
timing check failed: -12.3 ps of setup on ``vox_in_data[5]`` at SS and -2.8
ps of hold on ``scan_out[4]`` at FF, both at 800 ps. Flat, the tiles' flops
are registers of the design too, so the SDC's mean arrival took them in and
chose a tile flop as the reference of the top's budgets (447.3 ps at SS,
where the top's own registers average 401.8 ps). The top's sign-off and
hand-off count the budgets from the top's own registers, where the tiles
are macros, so the flat check now names that reference itself: it picks the
same pins as sign-off's top runs, and reads +0.3/+0.6 ps on the same
layouts. Its worst setup path is now inside a tile (the mapper's stage 2 to
stage 3, +17.8 ps in the tile's own run): flat, the tile's clock comes
through the top's tree with the top's slew.

Mutant 27 of the top's draw (``saturated_seen`` from the level instead of
its edge) survived that build; the case ``late_clear`` catches it.

A fresh clone of commit c40d241 with an empty build folder then ran ``make
-j2 signoff SIGNOFF_ARGS=--record``:

::

    SIGNOFF PASS fp_tile_g1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fp_top_g1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed (``make checks``: layout targets of both levels, the
four-state reset, the scan shift through nine chains, the accumulator
report, flat timing at 800 and 888 ps in both modes, the top's floorplan
check), and ``make signoff`` ended with exit 0.

The layouts are the same as the development build's and ceec26e's: tile
34,670 cells, 4,891.4 um2, 57.6% by the layout targets check; top 23,052
cells, 3,389.9 um2. The tile's synthesis gave 31,453 cells against 30,719
before, with no RTL change but the status pulse, and the tile takes 11.303
mW at 1.25 GHz against 32d6ec9's 11.133 mW.

======================================= =============== ===============
figure                                  1.6 (32d6ec9)   c40d241
======================================= =============== ===============
tile at 800 ps, setup / hold            +17.5 / +11.7   +17.8 / +10.8
tile power, 1.25 / 1.125 GHz            11.133 / 10.036 11.303 / 10.19
top at 800 ps, setup / hold             +3.7 / +4.6     +6.5 / +0.6
top power, 1.25 / 1.125 GHz             164.01 / \      165.33 / 149.06
top port skew, other registers          failed          27.0 ps
energy per update, 1.25 GHz             4.44 pJ         4.47 pJ
top IR, VDD / VSS at 1.25 GHz           1.72% / \       1.72% / 1.56%
SLVT, tile / top                        10.1% / 19.3%   9.4% / 20.1%
mutants of the top, all / control       \               29 of 30 / 19 of 20
======================================= =============== ===============

What stays open
---------------

- The pin flops are clocked apart by design and listed so; a clock built to
  a target inside the port-skew limit is not designed.
- The top's window is +6.5/+0.6 ps at 800 ps, under release 1.5's +9.1/+9.2.
- An event up to about 25 core cycles before a clear can still set its bit
  after the clear, through the pending flag.
- The STATUS runs are not in sign-off's bench check (its list is full), and
  the extra benches do not count at a release.
- ``saturated_clear`` times its clear by core cycles between two tiles'
  clamps; a change of the tiles' pace can move it.
- A clear that meets an event in the same fabric cycle is not aimed at by a
  test; the RTL sets the bit (the event wins).
- In shift, the copy of ``scan_en`` or ``scan_mode`` launched on the other
  clock has only the crossing bound and no hold check, and the scan shift
  simulation runs without delays.
