#!/usr/bin/env python3
"""Bad inputs of the own sign-off checks, written into a scratch folder.

slvt_heavy.def is a tile outline with 6 of its 10 cells SLVT. foreign.spef
names a design, net and cell that no level has.
"""

import pathlib
import sys

SLVT_HEAVY_DEF = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 118800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_file/u_port_0/_001_ INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_file/u_port_0/_002_ INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_file/u_port_1/_003_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_file/u_port_1/_004_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1836 1080 ) N ;
    - u_mapper/_005_ BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_mapper/_006_ BUFx2_ASAP7_75t_SL + PLACED ( 2592 1080 ) N ;
    - u_mapper/_007_ INVx1_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
    - u_mapper/_008_ INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_queue/_009_ INVx1_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
    - u_queue/_010_ INVx1_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - run_valid + NET run_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 1116 24 ) N ;
    - run_credit + NET run_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 2016 24 ) N ;
END PINS
NETS 2 ;
    - run_valid ( PIN run_valid ) ( u_mapper/_005_ A ) + USE SIGNAL
      + ROUTED M2 ( 1116 1134 ) ( 2268 * ) ;
    - run_credit ( PIN run_credit ) ( u_mapper/_006_ Y ) + USE SIGNAL
      + ROUTED M2 ( 2016 1134 ) ( 2700 * ) ;
END NETS
END DESIGN
"""

FOREIGN_SPEF = """\
*SPEF "IEEE 1481-1998"
*DESIGN "not_fp_tile"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET no_such_net 1.0
*CONN
*I no_such_cell:A I
*CAP
1 no_such_net 1.0
*END
"""


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bad_inputs.py FOLDER")
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "slvt_heavy.def").write_text(SLVT_HEAVY_DEF)
    (folder / "foreign.spef").write_text(FOREIGN_SPEF)


if __name__ == "__main__":
    main()
