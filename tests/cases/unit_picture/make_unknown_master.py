#!/usr/bin/env python3
# Writes a three-cell placement in which one cell names a master that no LEF defines. The picture script must fail
# on it.

import argparse
import pathlib

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac_dec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 30240 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 80 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_arith_engine.range_q\\[1\\]$_DFFE_PN1P_ sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - _000100_ sg13g2_inv_1 + PLACED ( 24000 3780 ) N ;
    - _000101_ sg13g2_nand2_9 + PLACED ( 24000 7560 ) FS ;
END COMPONENTS
NETS 2 ;
    - _000001_ ( u_arith_engine.range_q\\[1\\]$_DFFE_PN1P_ Q ) ( _000100_ A ) + USE SIGNAL ;
    - _000002_ ( _000100_ Y ) ( _000101_ A ) + USE SIGNAL ;
END NETS
END DESIGN
"""

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="path of the DEF to write")
arguments = parser.parse_args()
path = pathlib.Path(arguments.out)
path.parent.mkdir(parents=True, exist_ok=True)
path.write_text(DEF)
