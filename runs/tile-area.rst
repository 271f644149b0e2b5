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
sustained workload (doc/spec.rst, Throughput). The throughput model, run with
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
