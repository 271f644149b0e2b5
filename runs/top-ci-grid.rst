Top run: macros on the 10 nm grid, and no free input in the flow
================================================================

The checks that CI runs on the placed top (``make top-ci-place``) failed on
the layout of run top-first-route:

::

    FAIL check_setup: Warning: There are 3 input ports missing set_input_delay.
    FAIL check_setup: Warning: There are 4534 unconstrained endpoints.
    FAIL macro u_tile_1 is off the placement grid
    (and 15 more macros)

The three inputs were ``scan_en``, ``scan_mode`` and ``rst_core_n``. The flow
leaves the scan controls free, so that shift paths get hold repair, and
without a delay on them the scan-enable pins of 4,516 flops and 18 clock gates
were endpoints without a constraint. In the flow's runs alone they now get the
scan budget as input delay, with their setup paths at the functional period
cut (they change only in shift), and the core reset gets a delay of 0 on the
core clock under its bound. Sign-off reads neither: its modes hold the scan
controls by case analysis. A first try referenced the reset's delay to the
mean register, which put 490 ps of clock latency under the reset's bound and
made the path to ``vox_in_ready`` miss by 293 ps after the tree; the delay now
has no reference register.

The check wants each macro on a 10 nm grid. The tile columns had stood on
0.192 um steps (M5 and M7 tracks) and the SRAMs on 0.054 um (sites) and
0.048 um (M4 tracks). The columns now step by 0.96 um, the slab sets start on
0.27 um and the SRAM rows on 0.24 um, which keep the tracks and meet the grid.
The tile channels narrow from 11.93 to 11.35 um and the die from 332.154 to
330.426 um in width.

=============================== ================= ==================
figure                          top-first-route   this run
=============================== ================= ==================
die                             332.154 x 348.840 330.426 x 348.840
placed setup WNS                +91.2 ps          +85.0 ps
tree, setup and hold            +31.0, +10.2 ps   +57.6, +10.1 ps
routed and extracted            +26.6, +10.3 ps   +56.4, +11.5 ps
cells                           21,650            21,805
routing violations              0                 0
drop, VDD and VSS (own)         1.68%, 1.45%      1.35%, 1.42%
``make top-ci-place``           failed            passed
``make top-check``              passed            passed
=============================== ================= ==================

``make top-check-selftest`` again saw each of its five bad copies fail its
own item.

Sign-off's slack, clocks and electrical checks on this run's DEF (from a copy
of the configuration whose tile entry gives the slow view as the typical
one) all passed:

================================ ===========================================
figure                           value
================================ ===========================================
setup slack, func, SS            +60.2 ps
hold slack, func, FF             +10.5 ps (+16.3 ps at TT, +34.7 ps at SS)
shift mode                       +6.32 ns setup, +10.5 ps hold
clock latency (clk_core, SS)     443 ps mean at the registers
clock skew, port skew            14.0 ps, 8.0 ps
clock slew at the registers      30.3 ps at TT (limit 60)
================================ ===========================================

Paths through the SRAMs and the tile are estimates (typical SRAM views, the
tile by its Liberty). Not run: function, logic, layout and deck checks, and
flat timing across the tile boundary.

Pictures of this run, from ``make top-runs-images RUN=ci-grid``:
``runs/top-ci-grid-placed.png`` (the units in colour: the voxel ingress at the
west end, the view table around slab set 1, the egress at the east edge) and
``runs/top-ci-grid-routed.png``.
