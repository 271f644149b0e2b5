Fujieda-FP interface
====================

This is what is seen at the ports and registers of ``fp_top`` and of its
hardened tile ``fp_tile``. Formats and arithmetic are in the specification.
The window width W is 6.

Top ports
---------

===================== ===== ====== ===== ===================================================
port                  dir   width  edge  function
===================== ===== ====== ===== ===================================================
clk_core              in    1      west  core clock, 800 ps (1.25 GHz grade) or 888 ps
rst_core_n            in    1      west  core reset, low, asserted asynchronously
clk_fabric            in    1      east  AHB-Lite clock, 2.0 ns
rst_fabric_n          in    1      east  AHB-Lite HRESETn, released synchronously
vox_in_valid          in    1      west  beat valid
vox_in_data           in    128    west  two stream words, word 0 in 63:0
vox_in_ready          out   1      west  beat accepted when valid and ready are both high
sum_out_valid         out   1      east  word valid
sum_out_data          out   64     east  two sums, zero-extended to 32 bits each
sum_out_last          out   1      east  last word of a pass
sum_out_ready         in    1      east  word taken when valid and ready are both high
ahb_hsel              in    1      east  slave select
ahb_haddr             in    12     east  byte address
ahb_htrans            in    2      east  transfer type
ahb_hwrite            in    1      east  write
ahb_hsize             in    3      east  transfer size; only 2 (word) is accepted
ahb_hwdata            in    32     east  write data
ahb_hready            in    1      east  bus ready, from the interconnect
ahb_hreadyout         out   1      east  slave ready
ahb_hrdata            out   32     east  read data
ahb_hresp             out   1      east  ERROR when high
scan_en               in    1      west  scan shift enable
scan_mode             in    1      west  scan mode, bypasses the reset synchroniser
scan_in               in    9      west  chain inputs: 0 to 7 core (tile t first), 8 fabric
scan_out              out   9      west  chain outputs
===================== ===== ====== ===== ===================================================

Both streams are valid/ready: the sender holds data and valid until the
transfer, and the receiver may raise or drop ready at any time.
``vox_in_ready`` and ``sum_out_valid`` are low while ``rst_core_n`` is low,
from the moment it falls, so no transfer happens in the cycle in which the
reset is asserted. Both come from flops once the reset is released, and the
first beat can be accepted in the first cycle after the core leaves reset.

Tile ports
----------

All tile pins are on the edge that faces the spine. Every input goes straight
to a flop and every output comes straight from one. From release 1.2,
``run_valid`` and ``cfg_valid`` also drive the enables of the clock gates
over the input data flops, so that those flops load only with a valid.

=================== ===== ======= ============================================================
port                dir   width   function
=================== ===== ======= ============================================================
clk_core            in    1       core clock
rst_core_n          in    1       synchronous reset, low, from the top's synchroniser
run_valid           in    1       a row or a token this cycle
run_data            in    64      four voxels, voxel k in 16k+15:16k
run_x               in    10      row x
run_y               in    10      row y
run_z               in    10      height of voxel 0
run_last            in    1       this item is the pass-end token; data and coordinates ignored
run_credit          out   1       one-cycle pulse for each pop from the voxel queue
cfg_valid           in    1       write to this tile's view registers
cfg_address         in    5       bank in bit 4, parameter index 0 to 8 in bits 3:0
cfg_data            in    24      parameter value
drain_req           out   1       sums of a pass wait to be drained
drain_grant         in    1       the result collector serves this tile
drain_ready         in    1       read and clear the next column
drain_valid         out   1       drain_column and drain_data hold a column
drain_column        out   3       column index 0 to W - 1
drain_data          out   112     sums of rows 0 to 3, row j in 28j+27:28j
stat_busy           out   1       a row, token or sum is in the tile, or a drain is pending
stat_saturated      out   1       an update was clamped in the cycle before (a one-cycle pulse
                                    for each cycle with a clamp)
scan_en             in    1       scan shift enable
scan_in             in    1       chain input
scan_out            out   1       chain output
=================== ===== ======= ============================================================

Registers
---------

The AHB-Lite slave has 32-bit registers at word-aligned byte addresses.
Reserved bits read 0 and ignore writes.

============================ ======= ====== ====================================================
address                      name    access function
============================ ======= ====== ====================================================
0x000                        CTRL    W      bit 0 APPLY: 1 starts an apply of the view table
0x004                        STATUS  R/W1C  see below
0x010                        ID      R      identification, 0x4650_0160 (0x4650_016m at metal
                                            revision m), see below (from release 1.3)
0x100 + 0x40 t + 4 p         VIEW    R/W    tile t (0 to 7), parameter p (0 to 8) in bits 23:0
============================ ======= ====== ====================================================

``CTRL`` reads 0. 0x008 and 0x00C are not decoded.

ID bits:

===== ============== ==========================================================
bits  name           value
===== ============== ==========================================================
31:16 CODE           0x4650, the block's code
15:8  MAJOR          major release, 1
7:4   MINOR          minor release, 6
3:0   METAL          metal revision, 0; a change of the metal layers alone
                     raises it (specification, Identification)
===== ============== ==========================================================

A read of ID gets OKAY with zero wait states and its data from the read-data
flop, as every register's. A write to ID gets the two-cycle ERROR response and
changes nothing.

STATUS bits:

=== ================ =============================================================
bit name             meaning
=== ================ =============================================================
0   APPLY_PENDING    an apply is outstanding: requested and not yet acknowledged and
                     released
1   CORE_RESET       the core domain is in reset
2   CORE_BUSY        1 from the first beat of a pass taken at vox_in until its last
                     word is taken at sum_out, and 0 while the core domain is in reset
3   OVERRUN          sticky: a slab exceeded 1024 words; every dropped word sets it
4   SATURATED        sticky: an update was clamped at 2^28 - 1 in some tile; every
                     clamped update sets it
=== ================ =============================================================

Sticky bits are cleared by writing 1 to them at 0x004, and by the fabric reset.
An event after the clear sets the bit again. Events reach the bit within
about 30 core cycles and three fabric cycles, so an event up to that long
before a clear can still set it after the clear.
An event while ``rst_fabric_n`` is low is not recorded.
When a clear and a new event meet in one cycle, the event wins and the bit
stays 1. The other bits ignore writes.

AHB-Lite responses
~~~~~~~~~~~~~~~~~~

Every transfer completes with zero wait states and OKAY, except the following,
which get the two-cycle ERROR response and change nothing:

- ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0;
- an address that no register decodes;
- any write to ``ID``;
- a write to a VIEW register while an apply is outstanding;
- any write to ``CTRL`` while an apply is outstanding or while the core
  domain is in reset (the response must start before the write data arrives,
  so a write of 0 is refused too).

A CTRL write whose data phase carries ``APPLY`` = 1 counts as an outstanding
apply from that data phase on, so a VIEW or CTRL write in the address phase
that overlaps it gets ERROR, and a STATUS read there returns
``APPLY_PENDING`` = 1.

IDLE and BUSY transfers get OKAY with zero wait states. Read data is valid in
the data phase and comes from a flop.

Where requests meet
-------------------

======================================== =====================================================
case                                     outcome
======================================== =====================================================
same-cycle updates to one accumulator    summed before the write; the sum saturates once
entry
back-to-back updates to one entry        the second sees the first's sum, with no stall
drain against updates                    the next pass's updates wait ahead of the file until
                                         the drain ends; no update meets a column being drained
AHB write to VIEW during an apply        ERROR response, the table is unchanged
APPLY during an outstanding apply        ERROR response, no second apply
APPLY while the core is in reset         ERROR response, no apply
fabric reset during an apply             the apply completes; the core gets the whole frozen
                                         table, and the request clears when acknowledged
write whose data phase is cut by         may or may not take effect; an APPLY so cut is not
``rst_fabric_n``                         made
core reset during an apply               the apply is dropped on both sides, and nothing of it
                                         reaches the tiles' next pass
apply with both banks in use             the apply waits, ``APPLY_PENDING`` stays 1, until the
                                         older pass has drained
first row of a pass without its          held in the broadcast until the apply for that pass
configuration                            has been distributed
voxel beat while both slab sets are full ``vox_in_ready`` is low until a set is free
pass sums while both result buffers are  the collector grants no tile until a buffer is free
full
core reset shorter than 6 ns or than     not allowed; the apply handshake may then hang
three clk_fabric cycles
access in the first cycle after a reset  accepted: the first AHB transfer after
ends                                     ``rst_fabric_n`` rises, and the first voxel beat after
                                         the core leaves reset
======================================== =====================================================
