Power by unit and kind (1.1)
============================

Run power-1.1. The tables are written by ``flow/report/power_table.py``
(``make power-table``) from the sign-off output of run signoff-tile-7 (the
tile of release 1.1), with that of run signoff-tile-5 (the tile of release
1.0) as the base, and from the sign-off output of run signoff-top-6 (the top
of release 1.1). Every figure is the sign-off's own power step: TT, mode func,
888 ps, the activity of the bench's ``workload`` test, and one row of
internal, switching and leakage power for each instance. Each table below adds
up to its run's ``power_mw`` (12.408, 11.544 and 168.062 mW) to the fourth
decimal.

How cells are put into units and functions: a flop belongs to its unit by its
instance name and to a function by its register name, as in the record Tile
area by unit and function, section Release 1.1. A logic cell belongs to the
function whose flops' D pins its outputs reach, here on the routed netlist, so
repair and hold buffers count where they drive. A cell outside the units goes
with the one unit that it feeds, or else the one that feeds it, or else to the
tile's own cells. The clock tree is every buffer on the nets traced from
``clk_core`` through the clock gates (339 cells, all of them the tree
builder's ``clkbuf_*``). Buffers that reach only scan inputs form the scan
path.

The flops' clock-pin power cannot be read from the run's table, which gives a
flop's internal power as one figure. ``flow/report/power_clock.tcl`` loads the
run's TT libraries, routed database, TT parasitics, port loads and activity
into OpenROAD, as the power step does. With every pin active it gives every
instance the run's power (12.408092 mW). With every pin off the 371 clock nets
held still at its high-time share, the flops keep 3.4892 mW, which is their
clock pins' power.

The tile by unit
----------------

::

    unit                                       instance              cells  logic mW  flops  flops mW  total mW       %
    voxel queue                                u_queue                 965    0.1951    384    0.5583    0.7534    6.1%
    view registers                             u_view                   93    0.0025    432    0.0024    0.0050    0.0%
    boundary mapper                            u_mapper              12477    2.0799   1200    0.9722    3.0522   24.6%
    transaxial merge                           u_transaxial            214    0.0198     69    0.1071    0.1269    1.0%
    axial merge                                u_axial                4924    0.9768   1041    1.6444    2.6212   21.1%
    multiply lanes (4)                         gen_lane[*].u_lane     3172    1.2222    232    0.5398    1.7620   14.2%
    accumulator file                           u_file                 6467    1.2129    908    0.6216    1.8345   14.8%
    own cells of fp_tile                                               551    0.1181    136    0.2078    0.3258    2.6%
    clock tree (buffers and inverters)                                 339    1.8180      0    0.0000    1.8180   14.7%
    clock gates (ICG)                                                   31    0.0735      0    0.0000    0.0735    0.6%
    scan path (buffers on scan in and enable)                          914    0.0357      0    0.0000    0.0357    0.3%
    total                                                            30147    7.7546   4402    4.6535   12.4081
    tile: sum 12.4081 mW, run 12.4081 mW

    boundary mapper (u_mapper) by function, 3.0522 mW

    function                                        cells  logic mW  flops  flops mW   held mW  total mW       %
    control and handshakes                             20    0.0071      9    0.0190              0.0261    0.9%
    depth product: D0 + Dx x + Dy y                  1388    0.2387     35    0.0184              0.2571    8.4%
    normalisation and seed table                      395    0.0199     23    0.0119              0.0318    1.0%
    Newton step                                      1329    0.3597     34    0.0574    0.0511    0.4171   13.7%
    n product: N0 + Nx x + Ny y                      1555    0.0955     35    0.0219    0.0219    0.1174    3.8%
    m product: M0 + Mz z                              706    0.0006     34    0.0136              0.0143    0.5%
    n + Wn                                            147    0.0078     35    0.0233              0.0311    1.0%
    numerator products                               3961    1.0020    344    0.4172    0.2967    1.4193   46.5%
    shifts with saturation, transaxial order          937    0.2292     96    0.0645    0.0297    0.2936    9.6%
    axial steps with saturation                       541    0.0168    120    0.0637              0.0805    2.6%
    carried registers                                 447    0.0276    435    0.2613              0.2889    9.5%
    view parameters and bank selection                787    0.0007      0    0.0000              0.0007    0.0%
    shared by several of the above                    252    0.0727      0    0.0000              0.0727    2.4%
    (drives nothing)                                   12    0.0017      0    0.0000              0.0017    0.1%
    held registers                                                     265              0.3995

    axial merge (u_axial) by function, 2.6212 mW

    function                                        cells  logic mW  flops  flops mW   held mW  total mW       %
    voxel stage: spans, first rows, edge overlaps    1111    0.0660    100    0.1417              0.2077    7.9%
    list stage: axial list of the row                 719    0.0368    101    0.1393              0.1761    6.7%
    issue registers: lane fill                        546    0.1575    108    0.2452              0.4027   15.4%
    carried voxel data                                684    0.1720    192    0.3263              0.4983   19.0%
    segment queue (u_queue)                          1417    0.3879    540    0.7919              1.1798   45.0%
    shared by several of the above                    447    0.1566      0    0.0000              0.1566    6.0%

    accumulator file (u_file) by function, 1.8345 mW

    function                                        cells  logic mW  flops  flops mW   held mW  total mW       %
    sums: 24 entries of 28 bits, write selection     1807    0.1939    672    0.2286              0.4226   23.0%
    read-add-saturate ports (4)                      2336    0.6963      0    0.0000              0.6963   38.0%
    same-address merge of the lanes                   676    0.1465    113    0.2287              0.3752   20.5%
    drain: column read and its registers              509    0.0083    121    0.1615              0.1698    9.3%
    control (dirty, saturated, handshakes)             37    0.0030      2    0.0028              0.0058    0.3%
    shared by several of the above                   1102    0.1648      0    0.0000              0.1648    9.0%

The held registers are those that keep a row's value between the two cycles of
the mapper's beat (``held2_n``, ``held3_upper``, ``held4_first``,
``held4_step``, ``stage2_factor``, ``stage3_half``). Their flops' power is in
the rows of the functions they serve and also in the ``held mW`` column. The
view parameters' row holds the inverters, bank selections and buffers fed only
by the view registers and the bank, which do not change on the workload.

The mapper takes a quarter of the tile, and its four numerator products alone
1.42 mW. The axial merge's segment queue is 1.18 mW, two thirds of it in its
540 flops.

The tile by kind
----------------

::

    cells                                 internal mW switching mW   leakage mW   total mW
    clock tree buffers and inverters           0.6246       1.1928       0.0007     1.8180
    clock gates (ICG)                          0.0410       0.0323       0.0002     0.0735
    flop clock pins                            3.4892       0.0000       0.0000     3.4892
    flops without their clock pins             0.7146       0.4475       0.0022     1.1644
    logic cells                                2.3060       3.5401       0.0170     5.8630
    total                                      7.1753       5.2127       0.0201    12.4081

    kind, without leakage but in its own row               mW       %
    clock network (tree, gates, flop clock pins)       5.3798   43.4%
    register internal and Q switching                  1.1621    9.4%
    combinational (logic cells)                        5.8461   47.1%
    leakage (every cell)                               0.0201    0.2%
    kinds: sum 12.4081 mW, run 12.4081 mW

    clock tree and clock gates, with leakage: 1.8915 mW; run's clock_power_mw: 1.8915 mW
    flops, with their clock pins: 4.6535 mW; run's sequential_power_mw: 4.6535 mW
    logic cells: 5.8630 mW; run's combinational_power_mw: 5.8630 mW

The run's three figures split the tile by cell, not by net. Its
``clock_power_mw`` is exactly the tree and the clock gates, and the flops'
clock pins are inside its ``sequential_power_mw``, of which they are 75%.
Counted with the pins, the clock network takes 5.38 mW, 43% of the tile, about
as much as all its logic.

Flops clocked while their data stays
------------------------------------

For each flop, clocked cycles are half its ``CLK`` pin's transitions a second
and changes are its ``QN`` transitions a second. The idle share is one less
changes over clocked cycles, summed over the unit's flops, and the duty is
clocked cycles over the clock's 1.126e9 cycles a second. ``idle mW`` is each
flop's clock-pin power times its idle share.

::

    unit                                        flops  clocked/s  changes/s    idle    duty clk pin mW   idle mW
    voxel queue                                   384  4.324e+11  2.519e+10   94.2%  100.0%    0.4937    0.4655
    view registers                                432  6.287e+07   2.77e+07   55.9%    0.0%    0.0001    0.0000
    boundary mapper                              1200  5.518e+11  1.365e+11   75.3%   40.8%    0.6323    0.4803
    transaxial merge                               69   7.77e+10  9.928e+09   87.2%  100.0%    0.0867    0.0757
    axial merge                                  1041  1.172e+12  1.416e+11   87.9%  100.0%    1.3187    1.1626
    multiply lanes (4)                            232  2.613e+11  9.201e+10   64.8%  100.0%    0.2957    0.1931
    accumulator file                              908  4.235e+11  6.462e+10   84.7%   41.4%    0.4861    0.4144
    own cells of fp_tile                          136  1.532e+11  1.193e+10   92.2%  100.0%    0.1759    0.1627
    all flops                                    4402  3.072e+12  4.818e+11   84.3%   62.0%    3.4892    2.9542

    register                                                  flops idle/cycle    idle    duty   idle mW
    u_axial/u_queue/entry                                       537      496.3   92.4%  100.0%    0.6305
    u_queue/entry_data[*]                                       256      239.1   93.4%  100.0%    0.3075
    u_mapper/g_numerator[*].held3_upper                         156      121.5   77.9%  100.0%    0.1580
    u_file/gen_column[*].gen_row[*].sum                         672      119.2   85.0%   20.9%    0.1513
    u_file/drain_data                                           112      111.9   99.9%  100.0%    0.1484
    u_axial/list_overlap                                         70       65.6   93.7%  100.0%    0.0817
    u_file/merge_total                                           88       60.5   68.7%  100.0%    0.0784
    u_axial/list_data                                            64       56.9   88.9%  100.0%    0.0724
    u_axial/voxel_data                                           64       56.9   88.9%  100.0%    0.0727
    run_data_q                                                   64       56.2   87.8%  100.0%    0.0715

Of the flops' 3.49 mW of clock-pin power, 2.95 mW (24% of the tile) is spent
in cycles that bring no new data. Only the mapper's stages, the file's sums
and the view registers sit behind clock gates. The segment queue's 537 entry
flops (0.63 mW in idle cycles) and the voxel queue's 384 flops (0.47 mW) load
through an enable in front of D and are clocked in every cycle, as are the
mapper's ``held3_upper`` and the file's ``drain_data``, which changes only
during a drain. These are where a clock gate would save most. This record
changes no design.

Release 1.1 against 1.0
-----------------------

::

    1.0 against 1.1, by unit (mW)

    unit                                       1.0 logic 1.0 flops       1.0 1.1 logic 1.1 flops       1.1    change
    voxel queue                                   0.1889    0.5526    0.7416    0.1951    0.5583    0.7534   +0.0118
    view registers                                0.0023    0.0025    0.0048    0.0025    0.0024    0.0050   +0.0002
    boundary mapper                               1.2439    0.9590    2.2029    2.0799    0.9722    3.0522   +0.8492
    transaxial merge                              0.0223    0.1061    0.1284    0.0198    0.1071    0.1269   -0.0015
    axial merge                                   0.9824    1.6482    2.6305    0.9768    1.6444    2.6212   -0.0093
    multiply lanes (4)                            1.2618    0.5239    1.7857    1.2222    0.5398    1.7620   -0.0237
    accumulator file                              1.1799    0.6130    1.7929    1.2129    0.6216    1.8345   +0.0415
    own cells of fp_tile                          0.1145    0.2125    0.3270    0.1181    0.2078    0.3258   -0.0012
    clock tree (buffers and inverters)            1.8348    0.0000    1.8348    1.8180    0.0000    1.8180   -0.0168
    clock gates (ICG)                             0.0576    0.0000    0.0576    0.0735    0.0000    0.0735   +0.0159
    scan path (buffers on scan in and enable)     0.0382    0.0000    0.0382    0.0357    0.0000    0.0357   -0.0026
    total                                         6.9268    4.6177   11.5445    7.7546    4.6535   12.4081   +0.8636

    1.0 against 1.1, the boundary mapper by function (mW)

    function                                   1.0 logic 1.0 flops       1.0 1.1 logic 1.1 flops       1.1    change
    control and handshakes                        0.0109    0.0168    0.0278    0.0071    0.0190    0.0261   -0.0017
    depth product: D0 + Dx x + Dy y               0.2239    0.0192    0.2431    0.2387    0.0184    0.2571   +0.0139
    normalisation and seed table                  0.0284    0.0232    0.0517    0.0199    0.0119    0.0318   -0.0199
    Newton step                                   0.1800    0.0235    0.2036    0.3597    0.0574    0.4171   +0.2135
    n product: N0 + Nx x + Ny y                   0.1022    0.0231    0.1253    0.0955    0.0219    0.1174   -0.0079
    m product: M0 + Mz z                          0.0007    0.0136    0.0143    0.0006    0.0136    0.0143   -0.0000
    n + Wn                                        0.0071    0.0219    0.0289    0.0078    0.0233    0.0311   +0.0021
    numerator products                            0.5582    0.1896    0.7478    1.0020    0.4172    1.4193   +0.6714
    shifts with saturation, transaxial order      0.0541    0.0858    0.1399    0.2292    0.0645    0.2936   +0.1537
    axial steps with saturation                   0.0177    0.0636    0.0813    0.0168    0.0637    0.0805   -0.0008
    carried registers                             0.0394    0.4787    0.5181    0.0276    0.2613    0.2889   -0.2292
    view parameters and bank selection            0.0008    0.0000    0.0008    0.0007    0.0000    0.0007   -0.0001
    shared by several of the above                0.0203    0.0000    0.0203    0.0727    0.0000    0.0727   +0.0524
    (drives nothing)                              0.0000    0.0000    0.0000    0.0017    0.0000    0.0017   +0.0017

    figure                             1.0       1.1    change
    power_mw                       11.5445   12.4081   +0.8636
    combinational_power_mw          5.0344    5.8630   +0.8287
    sequential_power_mw             4.6177    4.6535   +0.0358
    clock_power_mw                  1.8924    1.8915   -0.0009

1.0's mapper has eight stages and no held registers. Its groups are the area
record's for 1.0, merged into 1.1's rows (both Newton products in one row,
both halves of each numerator product in one, the shifts with the transaxial
order), and its r[7:0] and carried n and m go with the carried registers. Of
the tile's +0.864 mW, the mapper takes +0.849 mW. The numerator products give
+0.671 mW (+0.444 in logic, +0.228 in flops), the Newton step +0.214 and the
shifters +0.154, and the 377 carried flops that 1.1 dropped give back -0.229.
Outside the mapper the units moved by +0.014 mW together.

The cause is what the shared units' inputs do. In 1.0 each multiplier took the
same part of every row, and neighbouring rows have nearly the same reciprocal,
so r[15:8] changed little from row to row. In 1.1 one multiplier takes r[15:8]
in a row's first cycle and r[7:0] in its second. The changes a cycle of each
flop, counted from the two runs' activity files outside the script:

======= ============================= ====================================== =======
release register                      holds                                  changes
======= ============================= ====================================== =======
1.0     ``stage4_reciprocal[15:8]``   r[15:8], into the upper products       0.016
1.0     ``stage5_reciprocal_low``     r[7:0], into the lower products        0.149
1.1     ``stage3_half``               r[15:8], then r[7:0], into the one     0.296
                                      multiplier of each numerator
1.0     ``stage5_upper``              the upper products                     0.055
1.1     ``held3_upper``               the upper products, held               0.221
1.0     ``stage2_mantissa``           the first Newton product's factor      0.085
1.0     ``stage3_residual``           the second Newton product's factor     0.132
1.1     ``stage2_factor``             the mantissa, then the residual        0.280
======= ============================= ====================================== =======

On the same rows, the numerator products' logic takes 1.00 mW in 1.1 against
0.56 mW for both of 1.0's halves together. ``held3_upper`` is cleared as each
row arrives and loaded again in its first cycle, and it is clocked in every
cycle (duty 100%), as are ``stage2_factor`` and ``stage3_half``. The held
registers take back what the 441 dropped flops saved, so the mapper's flops
stay at 0.97 mW against 0.96, and the increase is in the logic, as the runs'
combinational figures show (+0.83 mW). The workload ran 22,882 cycles against
22,760, so the energy rose by 8.0% (255.8 against 236.7 nJ).

The top by part
---------------

::

    macro power: 8 tiles x 12.4081 + 10 SRAMs by Liberty 31.6353 + 10 x macro_mw 3.0000 = 160.9000 mW
    macros: sum 160.9000 mW, run 160.9000 mW

    part                                                  cells         mW       %
    tiles (8 x 12.4081 mW of the tile's run)                  0    99.2647   59.1%
    SRAMs by Liberty (10)                                    10    31.6353   18.8%
    SRAMs by the limits' macro_mw (10 x 3.0 mW)               0    30.0000   17.9%
    broadcast                                              4212     2.3495    1.4%
    ingress                                                1914     0.7702    0.5%
    egress                                                 1402     0.4711    0.3%
    result collector                                       2150     0.3301    0.2%
    AHB, configuration, sequencer, buffers' logic         11152     0.9056    0.5%
    reset synchronizer and feeders                           45     0.0137    0.0%
    own cells of fp_top                                     349     0.0211    0.0%
    clock tree (buffers and inverters)                      284     2.2945    1.4%
    clock gates (ICG)                                         8     0.0032    0.0%
    scan path (buffers on scan in and enable)               530     0.0033    0.0%
    total                                                         168.0623
    top: sum 168.0623 mW, run 168.0623 mW

The top's power table shows the tiles at 0. The run's ``macro_power_mw`` of
160.90 mW is exactly eight times the tile run's 12.408 mW, plus the ten SRAMs
at their Liberty figures (31.64 mW, 3.16 mW each), plus the limits'
``macro_mw`` of 3 mW for each SRAM. The AHB and configuration row holds
``u_ahb_slave``, the ``u_config_*`` units, both feeders, ``u_sequencer``,
``u_slab_writer`` and the logic of ``u_slab_buffers`` and
``u_result_buffers``. The clock tree includes the ten SRAM clock buffers.

The SRAMs' Liberty (the copies in the run's power folder, which differ from
the kit's only in the output's timing type) charges 1.345 pJ for each rise and
each fall of ``clk`` with no ``when`` condition, so 3.03 mW at 1.126 GHz
whether ``ce_in`` is high or not. ``we_in``, ``ce_in``, ``addr_in`` and
``wd_in`` take 0.013 pJ a transition (``wd_in`` the same under both states of
``we_in``), ``rd_out`` nothing, and leakage is 128.9 uW. A read, a write and
an idle cycle thus cost the same. On the workload the first set of slab SRAMs
is selected in 13.2% of cycles and written in 6.6%, the second set in 2.8% and
1.4%, the result SRAMs in 2.5% and 1.2%, and their other pins add 0.5 to 14 uW
per SRAM. The SRAMs' 61.6 mW is therefore the clock's rate times the Liberty's
clock energy, plus the limits' estimate, and does not follow their use.

What the figures leave out
--------------------------

The sign-off's activity comes from a simulation without cell delays, so every
net changes at most once a cycle and glitch power is not counted. Glitches are
largest in deep arithmetic, the multiplier trees and their adders above all.
In 1.1 the shared multipliers' inputs change in both cycles of a row, so their
glitch power would grow with them, and the +0.86 mW is more likely low than
high. This was not measured: no simulation with the layout's delays was run.

Not done: the clock-pin split and the idle table of 1.0's tile (only its split
by unit and function was run), and a split by kind at the top. The tile's
figure at the top is its own run's, with 10 fF on each output, not the loads it
sees there.
