Integration notes
=================

Chip integration takes ``fp_top`` as a hard block. Its eight ``fp_tile``
instances are hardened once and placed as copies (the south row mirrored in
y), and the tile's views are handed off too, since the top's views hold the
tile as a macro. Release 1.4 builds both levels from the sources at the
1.25 GHz grade's period, and the same layouts serve the 1.125 GHz grade
(Speed grades, below). Release 1.3 (commit e5ff316) stays the 1.125 GHz
grade's earlier release, made by an ECO on release 1.2's layouts. Figures in
the sections from Ports to Power are release 1.2's (commit 53eb014) unless a
row names a 1.4 run; the release records in ``runs/`` give each release's
own, and the runs table is in ``runs/README.rst``.

Speed grades
------------

======================== ============= =========================== ==========================
grade                    clk_core      sign-off configurations     hand-off constraints
======================== ============= =========================== ==========================
1.25 GHz                 800 ps        ``fp_tile_g1250``,          ``NAME.func_g1250.sdc``
                                       ``fp_top_g1250``
1.125 GHz                888 ps        ``fp_tile``, ``fp_top``     ``NAME.func.sdc``
======================== ============= =========================== ==========================

One GDS, one abstract and one set of timing models of each level serve both
grades; only the functional constraints differ, in the core clock's period
and in what follows from it. The top's port budgets are in nanoseconds and
stay the same at both grades (voxel input and ``vox_in_ready`` 578 ps
outside, sums out 400 ps, AHB-Lite 1.0 ns on clk_fabric at 2.0 ns), so at
800 ps the block keeps 195 ps of the voxel interface after the 27 ps setup
uncertainty. Scan ports in the functional mode get a fifth of their clock's
period. Each tile pin gets 60% of the core period outside at both grades
(480 ps at 800 ps, 533 ps at 888 ps), which the top's feeders and drain
flops meet with room (the release record gives the flat paths across both
levels). The tile's Liberty models (``fp_tile_ss.lib``, ``_tt``, ``_ff``)
hold arcs, not a period, and are written once from the 800 ps constraints;
the top's flow and both grades' top sign-off runs read the same files. The
shift mode is the same at both grades, 100 MHz on both clocks. The ID
register reads the same value at both grades (interface, Registers): the grade
is a test-time binning of the same part, not a register.

Hand-off views
--------------

``make signoff`` builds both levels from the sources and signs them off, and
``make handoff`` then writes the views below into ``build/handoff/fp_tile/``
and ``build/handoff/fp_top/`` (``NAME`` is the level's design) with a
manifest (``MANIFEST.txt``) that gives each file's size, SHA-256, the step
that made it, the commit and the sign-off runs of the same layouts. No view is
kept in the repository.

=============================== ===============================================================
file                            how it is made
=============================== ===============================================================
``NAME.gds``                    final layout, merged with the kit's cells by KLayout; the top's
                                holds the tile's layout; the kit's SRAMs have no layout and
                                stay empty cells
``NAME.lef``                    abstract of the final database; the tile's is the one that the
                                top's flow and sign-off read
``NAME_ss.lib``, ``_tt``,       timing model of the routed level at one corner, written in a
``_ff``                         session with only that corner loaded, on extracted parasitics,
                                from the constraints without a driver on the clock port; the
                                tile's are the ones that the top's sign-off read, which the
                                manifest checks by SHA-256 against that run's inputs
``NAME.v``                      final netlist without fill, tap and decap cells
``NAME_physical.v``             final netlist with them
``NAME_ss.spef``, ``_ff``       extraction of the final database by the kit's rules; the kit has
                                one set of rules, so both files hold the same extraction
``NAME.func.sdc``,              each mode's constraints as the sign-off reads them (scan_en held
                                at 0 in func and timed at the shift clock in shift, a BUFx2
                                driver on every input), written from
                                the final database with every value resolved and no script
                                sourced; port delays count from a register clock pin, which is
                                how the constraints place them at the mean clock arrival;
``NAME.func_g1250.sdc``,        ``func`` at 888 ps and ``func_g1250`` at 800 ps (Speed grades)
``.shift``
=============================== ===============================================================

Ports
-----

Every signal pin of the top is on M4, on the west or east edge of the spine.
From release 1.5 the die is 330.43 x 300.51 um and the pins lie between
y = 123.4 and 177.2 um; in release 1.4 the die was 330.43 x 319.68 um and
they lay between y = 123.4 and 196.4 um. The ports keep their edges, layers
and order. Budgets are outside delays,
in and out, from the mean clock arrival at the block's registers; every port
is driven by a BUFx2 cell and loaded with 10 fF in the constraints.

=============================== ====== ===== ============ ==============================
ports                           side   layer clock        outside delay (func; shift)
=============================== ====== ===== ============ ==============================
``clk_core``                    west   M4    \            clock, 888 ps; 10 ns in shift
``rst_core_n``                  west   M4    asynchronous asserted at any time (below)
``vox_in_data[127:0]``,         west   M4    clk_core     578 ps; 578 ps
``vox_in_valid``,
``vox_in_ready``
``scan_en``, ``scan_mode``,     west   M4    clk_core,    shift only: 2.0 ns;
``scan_in[8:0]``,                            clk_fabric   func: 177.6 ps, held at 0
``scan_out[8:0]``
``clk_fabric``                  east   M4    \            clock, 2.0 ns; 10 ns in shift
``rst_fabric_n``                east   M4    clk_fabric   0.5 ns; 2.5 ns (released
                                                          synchronously)
``sum_out_data[63:0]``,         east   M4    clk_core     400 ps; 400 ps
``sum_out_last``,
``sum_out_valid``,
``sum_out_ready``
``ahb_*`` (AHB-Lite slave)      east   M4    clk_fabric   1.0 ns; 1.0 ns
``VDD``, ``VSS``                top    M9    \            straps, see Power
=============================== ====== ===== ============ ==============================

The tile's pins, for reference, are all on its south edge (the spine side) on
M5, with VDD and VSS on M6: run (broadcast) pins at x = 4.0 to 13.2 um,
configuration at 29.7 to 32.5, ``clk_core`` at 36.3, reset, scan and status at
38.6 to 39.0, and drain pins at 45.5 to 56.8 um. Each tile pin has 60% of the
period as its outside delay, in and out.

Clocks
------

``clk_core`` and ``clk_fabric`` are asynchronous to each other; every
crossing goes through the apply handshake or a two-flop synchronizer (the
specification, Configuration and apply). Arrival at every sink was measured
at SS with the final parasitics and propagated clocks by ``make
tile-clock-tree`` and ``make top-clock-tree`` on the layouts of the clean
build of commit c40d241 (``runs/status-1.6.rst``), with release 1.5's beside
them:

=================================== ======= ================ ========= ================ =========
sinks, from the level's clock port  count   arrival ps       spread ps 1.5 arrival ps   spread ps
=================================== ======= ================ ========= ================ =========
tile flops, from the tile's pin     4,444   211.2 to 236.3   25.2      204.0 to 241.3   37.2
top clk_core flops                  2,746   370.5 to 459.3   88.8      424.9 to 435.7   10.8
tile clock pins at the top          8       216.5 to 223.8   7.3       188.1 to 212.4   24.3
SRAM clock pins                     10      427.7 to 452.6   24.9      435.2 to 448.7   13.5
top clk_fabric flops                1,794   213.5 to 220.9   7.4       222.4 to 230.7   8.3
=================================== ======= ================ ========= ================ =========

The voxel input's 129 pin flops are clocked one level nearer the root than
the top's other flops (the earliest sinks above), so that their hold at the
port budgets costs fewer buffers (specification, Clock trees). Without
derates they are clocked 35 to 48 ps ahead of the registers' mean arrival
at SS (the mean is 401.8 ps), 22 to 32 ps at TT (289.3 ps) and 16 to 23 ps
at FF (223.7 ps). The voxel input's budgets still count from the mean.

A tile's flops are clocked 427.7 to 460.1 ps after the top's ``clk_core``
port (392.1 to 453.7 ps in 1.5). The chip's tree must deliver each clock to the top's port pin with the
skew that its own constraints allow between that pin and the chip's logic
that talks to the block; the block's port budgets count from the mean arrival
at its registers, as sign-off computes it, so the chip should balance its
registers that face
the block to that insertion delay. The timing models carry these latencies.

Resets
------

Each domain may be reset alone; no order between them is needed.

============== ===================================================================
reset          sequencing
============== ===================================================================
rst_core_n     asserted and released at any time, with no relation to either
               clock, and held low for at least 6 ns and for at least three
               clk_fabric cycles. clk_fabric must run during every core reset,
               power-up included, or the apply handshake's fabric half keeps its
               power-up state. Both edges reach the core
               flops through a two-flop synchronizer on clk_core (two cycles,
               one more in the tiles, which register it at their input), so a
               pulse shorter than that can be missed. ``vox_in_ready`` and
               ``sum_out_valid`` are forced low directly by the port as long as
               it is low. Core reset alone clears every core register except
               the view banks, and the apply handshake's fabric half.
               Software learns of a core reset from the system that asserts
               rst_core_n, and writes the view table and ``APPLY`` again for every
               pass that it sends after the reset.
rst_fabric_n   AHB-Lite HRESETn: asserted and released synchronously to
               clk_fabric, at least one clk_fabric cycle low. ``ahb_hreadyout``
               is high while it is low, and the first transfer after release is
               taken. Fabric reset alone clears the AHB slave, ``CTRL`` and the
               sticky status bits; the view table and an outstanding apply stay.
============== ===================================================================

The bench covers each alone (``+test=core_reset``, ``+test=fabric_reset``),
and ``make check-reset`` simulates the synthesized netlists from an all-X
start through the reset sequence (0 X among 45 control outputs).

Power
-----

The top carries VDD and VSS on M7 to M9: M8 and M9 straps of 1.5 um every 5 um,
and M5 and M6 straps of their own over the result SRAMs. The tile's grid ends
on M6, where the top's grid joins it. The drop figures assume a checkerboard of
7 x 6 bumps at a 50 um pitch (7 x 7 on release 1.0's taller die), VDD and VSS alternating, each a 16 um pad over
the M9 straps of its net, with three source points on the straps under each
pad (``make top-power-sources`` writes them). A denser or wider bump map can
only lower the drop.

================ ====================== =========================================
level            share of the 3% drop   static drop at TT on the workload, 1.25 GHz
================ ====================== =========================================
fp_tile          1.0%                   0.19% on VDD and 0.22% on VSS, run
                                        signoff-tile-g1250-4
fp_top           2.0%                   1.72% on VDD and 1.56% on VSS, each at a
                                        result SRAM, run signoff-top-g1250-4
================ ====================== =========================================

Power on the sustained workload at TT (``+test=workload``) is 11.30 mW a
tile and 165.33 mW for the top at 1.25 GHz (runs signoff-tile-g1250-4,
signoff-top-g1250-4), and 10.19 mW and 149.06 mW at 1.125 GHz (runs
signoff-tile-13, signoff-top-11). The top's figure counts each tile at its
own run's power and each SRAM twice over: once by its Liberty, which charges
the clock edges whatever the chip select, and once more by the 3 mW that the
limits add to each SRAM for the drop.

==================================== ==========
part of the top, 1.25 GHz            mW
==================================== ==========
eight tiles at their own run's power 90.43
ten SRAMs by their Liberty           34.98
ten SRAMs by the limits              33.40
the top's own logic and clock tree   6.52
total                                165.33
==================================== ==========

The SRAM figures are release 1.5's split (``make power-table`` on its run),
which the unchanged SRAMs and clock keep; the top's own part is the rest.

Release 1.1 took 12.4 mW a tile and 168.1 mW (runs signoff-tile-7,
signoff-top-6), release 1.0 11.5 mW and 161 mW. From 1.2 the tile gates the
clock of every register with an enable of four bits or more, so its power
follows its load more closely than before: an idle tile clocks only the
registers without an enable and the gates themselves.

Scan
----

Nine chains, every flop scanned (39,732 flops, none off a chain, from
``make check-scan``). Chain t (0 to 7) runs through tile t and then a share of
the top's ``clk_core`` flops, 4,742 or 4,743 flops each; chain 8 holds the
1,790 ``clk_fabric`` flops. Chains never mix clock domains. The chains use the
kit's SDFH cells, which have only an inverted output, so chains 0, 2 and 4 to
7 invert from ``scan_in`` to ``scan_out`` and chains 1, 3 and 8 do not (the
parity depends on each chain's flops, and changed from release 1.0, where
chains 1 and 3 inverted).

The shift mode: ``scan_en`` = 1 and ``scan_mode`` = 1 (``scan_mode`` bypasses
the reset synchronizer, and ``scan_en`` holds every clock gate open through
its SE pin), both
clocks at 100 MHz, scan ports with 2.0 ns outside delays. ``make check-scan``
shifts a pattern through all nine chains of the final netlists and compares it
with the traced order.

Identification
--------------

From release 1.3 the register ``ID`` at 0x010 gives the block's code, release
and metal revision, and its value is in the interface, Registers. Software
reads it before anything else to tell the release; a write gets ERROR. Bits
15:0 each come from a tie cell of their own
(``u_config_registers/g_id_bit[N].u_tie/_1_``), with a spare tie cell of the
other value beside it (``spare_id_N``), so that a change of the metal layers
alone can raise the metal revision, or any of those bits.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells for fixes after tape-out (specification, Spare
cells), all named ``spare_``:

====== =========================================== =============================
level  spares                                      largest flop distance to the
                                                   nearest cluster
====== =========================================== =============================
tile   315: 21 clusters of 15 (two flops, NAND2,   18.5 um straight, 24.4 um
       NOR2 and inverters, one AO21, OA21, XOR2,   Manhattan (run eco-tile-1)
       BUFx2, TIEHI, TIELO, and their input tie)
top    192: 16 clusters of 11 (one of each kind)   36.3 um straight, 46.6 um
       and 16 spare ties beside the ID bits        Manhattan (run eco-top-6)
====== =========================================== =============================

A spare's inputs are on its cluster's tie net, its outputs open. A spare
flop is clocked from the nearest free-running leaf of the tree, its data
tied low, and stays off the scan chains: used in a fix, it is neither loaded
nor observed in shift unless the same change stitches it in.

A metal-only change is made and judged as the two trials of release 1.3 were
(run record of the ECO trials):

1. A scripted stage on the routed database (``flow/eco/trial_top.tcl``,
   ``flow/eco/trial_tile.tcl``) lifts the dont_touch of the spares it uses,
   moves pins between nets, and routes the changed nets incrementally (global
   routes of the edited nets, then the detailed router); it fails if any cell
   moved or changed size. The finish stage puts fill back where it stood.
2. The RTL states the change (for a new metal revision, the define
   ``FP_METAL_REVISION`` in the design description of that revision), and
   the top's ID case of that revision expects its value.
3. Sign-off runs with the variant ``trial`` (``-D variant=trial``), whose
   ``[frozen]`` holds the base layers (the same cells in the same places,
   fill too), pins, pin order, outline and ports against release 1.3's final
   layout, and the logic at the tile.

Estimates and what was not checked
----------------------------------

- The kit's SRAMs have typical timing views only. Every path to or from an
  SRAM is timed on them at every corner with a 10% derate, so those slacks,
  and the SRAMs' share of power, are estimates.
- The sign-off command's DRC ran the kit's deck on 218 of the top's 1,088
  windows of at most 10 um, which it draws itself, and on 36 of the tile's
  104, in each whole run. Two more seeds at each level drew others, and
  together the three draws reached 401 of the top's windows and 73 of the
  tile's (``runs/release-1.2.rst``, DRC windows). The other windows were not
  checked. In the whole runs it leaves out 15 rules at the top and 12 in the
  tile that stock blocks break too (counted as stock markers, not judged).
- The kit has no LVS deck; the sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The kit's SRAMs have no layout, so the GDS holds them as empty cells.
- The drop figures assume the bump map above.
