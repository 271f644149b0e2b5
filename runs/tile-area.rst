Tile area by unit and function (1.0)
====================================

Run tile-area-1.0. The table is written by ``flow/report/area_table.py``
(``make area-table``) from the tile's synthesized netlist of release 1.0,
``build/fp_tile/1_synth.v`` of the clean build of commit 10ea185, whose
design sources are those of commit 89868f3. Cell area is the kit's cell
outline from its LEF files, before scan flops are swapped in and before the
clock tree and repair; the tile grows by about 13% from here to its routed
layout (5,426 um2 in run tile-w6-final).

How cells are put into functions: each register bit belongs to a function by
its name. A logic cell belongs to the one function whose registers or output
ports its outputs reach; one that reaches several is counted as shared. A
logic cell fed only by the view parameters and the bank registers would be
view-bank selection: synthesis folds nearly all of that selection into the
partial products of the parameter multipliers (AO32 and AO222 cells that take
the bank, the two banks' parameter bits and a coordinate bit), so it shows in
the product rows, and only 40 cells select alone. Cells of modules inside a
unit (clock gates, the four read-add-saturate ports, the segment queue) count
under their instance.

::

    By unit
    
    instance                     module                      cells       %   area um2       %
    u_mapper                     fp_boundary_mapper          16961   48.7%     2190.7   45.8%
    u_file                       fp_accumulator_file          6763   19.4%      954.7   20.0%
    u_axial                      fp_axial_merge               5375   15.4%      782.9   16.4%
    u_queue                      fp_voxel_queue               1220    3.5%      195.9    4.1%
    u_view                       fp_view_registers             503    1.4%      134.4    2.8%
    gen_lane[1].u_lane           fp_multiply_lane              816    2.3%      105.4    2.2%
    gen_lane[0].u_lane           fp_multiply_lane              788    2.3%      103.6    2.2%
    gen_lane[3].u_lane           fp_multiply_lane              807    2.3%      103.4    2.2%
    gen_lane[2].u_lane           fp_multiply_lane              797    2.3%      103.2    2.2%
    (own cells of fp_tile)       fp_tile                       560    1.6%       70.0    1.5%
    u_transaxial                 fp_transaxial_merge           259    0.7%       38.3    0.8%
    total                                                    34849             4782.6
    
    fp_boundary_mapper by function (16961 cells, 2190.7 um2)
    
    function                                               logic       um2   regs       um2     total      %
    control (valid, bank, clock gates)                        42       5.0      9       2.6       7.6   0.3%
    depth: D0 + Dx x + Dy y (two parameter products)        1580     188.8     35      10.2     199.0   9.1%
    normalisation and leading zeros                           52       5.6     23       6.8      12.4   0.6%
    seed table                                               380      35.5     16       4.7      40.2   1.8%
    Newton step, first product (residual)                    740      86.4     18       5.2      91.6   4.2%
    n: N0 + Nx x + Ny y (two parameter products)            1953     224.5     35      10.2     234.7  10.7%
    m: M0 + Mz z (one parameter product)                     878      99.6     34       9.9     109.5   5.0%
    Newton step, second product (reciprocal)                 736      87.7     16       4.7      92.4   4.2%
    n + Wn                                                   160      19.1     35      10.2      29.3   1.3%
    numerator products, upper half of r                     2366     294.3    156      45.5     339.8  15.5%
    numerator products, lower half of r and sum             3504     402.0    188      54.8     456.8  20.9%
    shifts with saturation                                  1256     140.8     96      28.0     168.8   7.7%
    transaxial order                                         123      11.4     48      14.0      25.4   1.2%
    axial steps with saturation                              528      56.6    120      35.0      91.5   4.2%
    carried: voxel data                                      509      22.3    512     149.3     171.6   7.8%
    carried: coordinates x, y, z                              40       1.7     60      17.6      19.3   0.9%
    carried: bank, last, miss                                 14       0.6     19       5.5       6.2   0.3%
    carried: shift, seed, r low half                          32       1.4     48      14.1      15.5   0.7%
    carried: n, m, n + Wn                                     42       1.8    173      50.4      52.3   2.4%
    view-bank selection                                       40       3.4      0       0.0       3.4   0.2%
    shared by several of the above                           345      23.5      0       0.0      23.5   1.1%
    
    fp_accumulator_file by function (6763 cells, 954.7 um2)
    
    function                                               logic       um2   regs       um2     total      %
    sums: 24 entries of 28 bits, with their write selection    1491     223.0    672     196.0     419.0  43.9%
    read-add-saturate ports (4)                             2258     277.8      0       0.0     277.8  29.1%
    same-address merge of the four lanes                     666      74.1    113      33.0     107.1  11.2%
    drain: column read and its registers                     473      62.4    121      35.3      97.7  10.2%
    control (dirty, saturated, clock gates)                   19       2.9      2       0.6       3.5   0.4%
    shared by several of the above                           948      49.7      0       0.0      49.7   5.2%
    
    fp_axial_merge by function (5375 cells, 782.9 um2)
    
    function                                               logic       um2   regs       um2     total      %
    voxel stage: spans, first rows and edge overlaps        1096     115.2    100      29.2     144.4  18.4%
    list stage: axial list of the row                        709      82.9    101      29.5     112.3  14.3%
    issue stage: lane fill                                   484      55.2    108      31.5      86.8  11.1%
    carried: voxel data (voxel, list, issue)                 547      73.1    192      56.0     129.1  16.5%
    segment queue (3 entries, with data)                    1747     295.0      0       0.0     295.0  37.7%
    shared by several of the above                           291      15.3      0       0.0      15.3   1.9%

What the table says
-------------------

The boundary mapper is 48.7% of the tile's cells and 45.8% of its area. Its
eleven products are 1,514 um2, 69% of it: the five parameter products (depth,
n and m, 543 um2), the Newton step's two (184 um2) and the four numerator
products, each split at bit 8 of the reciprocal r over two stages (797 um2
with their registers). The four shifts with saturation are 169 um2. The row's
voxel data is copied through all eight stages (512 flops, 172 um2), and
registers that only carry a row's values from stage to stage are 265 um2
together. The accumulator file is 20.0% of the tile, of which the 24 sums
with their write selection are 419 um2 and the four ports 278 um2. The axial
merge is 16.4%, of which the three-entry segment queue is 295 um2, most of it
the entries' voxel data and axial lists.

Plan for release 1.1
--------------------

The mapper is busy far less than its rate of one row a cycle asks for. A
tile's queue receives a row at most every 1.5 cycles, as its four credits
allow, and a row that hits keeps the issue stage busy about 2.5 cycles on the
sustained workload (Fujieda-FP specification, Throughput). The throughput model, run with
the mapper taking a row at most every second cycle, gives 29.83 updates per
cycle on the sustained workload and 24.34 on the clipped-stack workload, both
as at one row a cycle; every third cycle would give 29.65 and 22.67. The
bench's timed pass of rows that miss every tile asks for 1.5 cycles a row,
and those rows miss on depth.

Changes, with the saving each should give at synthesis (um2 of the 4,783 um2
above):

P1. Rows that miss on depth, other than pass-end tokens, leave the mapper at
    the normalisation stage, one a cycle, instead of running through it to the
    transaxial merge, which did nothing with them. Depth, normalisation and
    seed lookup stay as they are, at one row a cycle. No saving of its own:
    it keeps such rows at one a cycle under P2.

P2. The stages behind normalisation take a row every second cycle, on a
    free-running two-cycle beat, and each product unit is used twice a row:

    - The Newton step's two products share one multiplier: the residual in
      the beat's first cycle, the reciprocal in its second. About -85 um2.
    - Each numerator product keeps one multiplier of 35 x 8 bits, which
      forms q x r[15:8] in the first cycle into a held partial product and
      adds q x r[7:0] to it in the second. The four upper-half multipliers
      go. About -280 um2 (294 um2 of logic, less the selection of r's half).
    - Two shifts with saturation serve the four numerators: m and Mz in the
      first cycle into held values, n and n + Wn in the second. About -60 um2.
    - Stages 3 to 8 become three beat stages and the output register, with
      held values between the beat's cycles: the voxel data is copied five
      times instead of eight, and the carried n, m and n + Wn once. About
      415 fewer flops, -120 um2.

    Together about -545 um2, 11% of the tile's synthesized area. The
    parameter products n (two) and m (one) stay as they are: n's stage was
    the tile's second worst path in 1.0 (+24.2 ps in run tile-w6-final), and
    a shared multiplier would put a selection in front of it.

Directions weighed and not taken:

- Narrower products. The shift runs from 3 to 36 bits and the result is
  floor(q x r / 2^s), so every bit of the product below s can carry into the
  result, and the bits above s + 23 decide saturation; a narrower product is
  not exact.
- Numerator products in one stage without the split. 35 x 16 bits is twice
  the depth of the 35 x 8 product and sum that fill a stage now; the depth
  stage, with two 24 x 11 products, already leaves only +17.8 ps.
- The voxel data held once beside the pipeline. At one row a cycle a side
  buffer needs an entry for every row in flight, as many as the stages it
  replaces, plus its write and read selection. Under P2 fewer rows are in
  flight, which is where the data copies shrink.
- The view parameters read once a row. The bank selection is already folded
  into the products' partial-product cells (40 cells select alone).
- A different product structure. The reference document, Characterizing
  Approximate Adders and Multipliers Optimized under Different Design
  Constraints, Section 4, describes the exact structures: AND-gate partial
  products summed in a Wallace or Dadda tree, whose delay grows with log n
  (the Dadda tree with as few adders as possible), or in a carry-save array,
  whose delay grows with n, then a final adder; every other structure there
  is approximate and would not be bit-exact. Synthesis already builds each
  product as a tree with the fewest adders that its stage's time allows, and
  takes no option to force a form; an array would not fit the stages that
  hold products now. The saving comes from fewer products, not other ones.

Risks: the beat puts a selection in front of each shared multiplier and
shifter (one level each); rows that arrive in the beat's second cycle wait one
cycle; the bank a row reads must stay its own over the longer stay. The
clipped-stack figures at the new rate come from ``make bench-long`` and go
beside 1.0's 23.29.

Release 1.1: the same table, and each change's saving
------------------------------------------------------

Run tile-area-1.1: ``make area-table`` on the tile synthesized from the RTL
of the 1.1 mapper (commit 214d746; the netlist equals byte for byte that of
release 1.1's clean build of commit 65b342d), with the rules for the
1.1 mapper's register names in ``flow/report/area_table.py``.

::

    By unit
    
    instance                     module                      cells       %   area um2       %
    u_mapper                     fp_boundary_mapper          13351   42.0%     1687.9   39.3%
    u_file                       fp_accumulator_file          6838   21.5%      962.1   22.4%
    u_axial                      fp_axial_merge               5711   18.0%      788.4   18.3%
    u_queue                      fp_voxel_queue               1260    4.0%      201.2    4.7%
    u_view                       fp_view_registers             501    1.6%      134.3    3.1%
    gen_lane[2].u_lane           fp_multiply_lane              842    2.6%      105.8    2.5%
    gen_lane[1].u_lane           fp_multiply_lane              845    2.7%      105.5    2.5%
    gen_lane[0].u_lane           fp_multiply_lane              819    2.6%      105.1    2.4%
    gen_lane[3].u_lane           fp_multiply_lane              834    2.6%      105.0    2.4%
    (own cells of fp_tile)       fp_tile                       533    1.7%       66.2    1.5%
    u_transaxial                 fp_transaxial_merge           260    0.8%       38.2    0.9%
    total                                                    31794             4299.8
    
    fp_boundary_mapper by function (13351 cells, 1687.9 um2)
    
    function                                               logic       um2   regs       um2     total      %
    control (valid, held, bank, clock gates)                  24       3.4      9       2.7       6.1   0.4%
    depth: D0 + Dx x + Dy y (two parameter products)        1572     185.4     35      10.2     195.6  11.6%
    normalisation and leading zeros                           11       1.1      7       2.0       3.1   0.2%
    seed table                                               384      36.1     16       4.7      40.9   2.4%
    Newton step, both products on one multiplier            1302     154.0     34      10.0     164.0   9.7%
    n: N0 + Nx x + Ny y (two parameter products)            1764     202.7     35      10.2     212.9  12.6%
    m: M0 + Mz z (one parameter product)                     817      94.2     34       9.9     104.1   6.2%
    n + Wn                                                   207      21.7     35      10.2      31.9   1.9%
    numerator products, both halves of r on one multiplier each    3926     436.5    344     100.3     536.8  31.8%
    shifts with saturation, two shared, and transaxial order     917     102.8     96      28.0     130.8   7.7%
    axial steps with saturation                              540      58.4    120      35.0      93.4   5.5%
    carried: voxel data                                      320      14.0    320      93.3     107.3   6.4%
    carried: coordinates x, y, z                              40       1.7     60      17.5      19.2   1.1%
    carried: bank, last, miss                                  3       0.1      8       2.3       2.5   0.1%
    carried: shift, seed                                      12       0.5     12       3.5       4.1   0.2%
    carried: n                                                 6       0.3     35      10.2      10.5   0.6%
    view-bank selection                                       32       2.7      0       0.0       2.7   0.2%
    shared by several of the above                           262      20.9      0       0.0      20.9   1.2%
    (drives nothing)                                          12       1.3      0       0.0       1.3   0.1%
    
    fp_accumulator_file by function (6838 cells, 962.1 um2)
    
    function                                               logic       um2   regs       um2     total      %
    sums: 24 entries of 28 bits, with their write selection    1559     228.3    672     196.0     424.3  44.1%
    read-add-saturate ports (4)                             2255     278.3      0       0.0     278.3  28.9%
    same-address merge of the four lanes                     660      73.8    113      33.0     106.8  11.1%
    drain: column read and its registers                     481      63.7    121      35.3      99.0  10.3%
    control (dirty, saturated, clock gates)                   23       3.2      2       0.6       3.7   0.4%
    shared by several of the above                           952      50.1      0       0.0      50.1   5.2%
    
    fp_axial_merge by function (5711 cells, 788.4 um2)
    
    function                                               logic       um2   regs       um2     total      %
    voxel stage: spans, first rows and edge overlaps        1105     115.6    100      29.2     144.8  18.4%
    list stage: axial list of the row                        714      81.9    101      29.5     111.3  14.1%
    issue stage: lane fill                                   535      57.3    108      31.5      88.8  11.3%
    carried: voxel data (voxel, list, issue)                 657      74.2    192      56.0     130.2  16.5%
    segment queue (3 entries, with data)                    1877     296.7      0       0.0     296.7  37.6%
    shared by several of the above                           322      16.5      0       0.0      16.5   2.1%

Each change against the plan's estimate, from the function rows of the two
tables (um2 of cell area at synthesis):

============================================ ========= ========= ========= =========
change                                       1.0       1.1       saving    plan
============================================ ========= ========= ========= =========
Newton step on one multiplier                184.0     164.0     -20.0     -85
numerators on one 35 x 8 multiplier each     796.6     536.8     -259.8    -280
two shared shifters (with transaxial order)  194.2     130.8     -63.4     -60
carried registers (data, coordinates, flags, 264.9     143.6     -121.3    -120
shift, seed, n, m)
the mapper's other rows, unchanged RTL       751.1     712.9     -38.2     0
mapper                                       2,190.7   1,687.9   -502.8    -545
the tile's other units                       2,591.9   2,611.9   +20.0     0
tile                                         4,782.6   4,299.8   -482.8    -545
============================================ ========= ========= ========= =========

The tile has 31,794 cells against 34,849 (-8.8%) and 4,299.8 um2 of cells
against 4,782.6 (-10.1%). The Newton step saves a quarter of the estimate: its
one multiplier still needs the subtraction for the residual, the rounding of
the reciprocal and a selection of what loads the factor register, and the
multiplier is 16 x 18 bits where each of 1.0's was 16 x 16 or 16 x 18. Without
a ``keep`` on its product, synthesis built the product once for each of its
two readers and the step came to 246 um2, larger than in 1.0; with it, 164
um2. The other units moved by +0.8% between the two synthesis runs with
unchanged RTL, and the mapper's unchanged rows by -5%: synthesis chooses each
structure by the time its stage has, so a change in one place moves others.
The design review's count (finding A5) expected at most about -490 um2.
