#!/usr/bin/env python3

import os

HERE = os.path.dirname(os.path.abspath(__file__))
CELLS = 25


def masters(slvt, extra=()):
    cells = ["NAND2xp33_ASAP7_75t_SL" if index < slvt else "NAND2xp33_ASAP7_75t_L" for index in range(CELLS)]
    return cells + ["fakeram7_128x64"] + list(extra)


def write_verilog(name, cells):
    lines = ["// written by make_cases.py", "module aquarius_duc(a, y);", "  input a;", "  output y;"]
    for index, master in enumerate(cells):
        lines.append("  %s \\u_cell.g[%d]$_AND_  (\n    .A(a),\n    .B(a),\n    .Y(y)\n  );" % (master, index))
    lines += ["endmodule", ""]
    open(os.path.join(HERE, name), "w").write("\n".join(lines))


def write_def(name, cells):
    lines = ["# written by make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN aquarius_duc ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 20000 ) ;",
             "COMPONENTS %d ;" % len(cells)]
    for index, master in enumerate(cells):
        lines.append("    - u_cell.g\\[%d\\]$_AND_ %s + PLACED ( %d 1080 ) N ;" % (index, master, 1000 + 216 * index))
    lines += ["END COMPONENTS", "END DESIGN", ""]
    open(os.path.join(HERE, name), "w").write("\n".join(lines))


# 7 of 25 is exactly the limit of 28%
physical = ("TAPCELL_ASAP7_75t_L", "FILLERxp5_ASAP7_75t_R", "DECAPx2_ASAP7_75t_R")
write_verilog("good.v", masters(7))
write_def("good.def", masters(7, physical))
write_def("bad_share.def", masters(8, physical))
write_verilog("bad_master.v", masters(7, ("MYSTERY_CELL",)))
