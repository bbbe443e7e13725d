#!/usr/bin/env python3
"""Edited copies of the routed top"""

import argparse
import os

# odb comes with OpenROAD's Python (openroad -python)
import odb

CELL = "g_col\\[0\\].u_seq/state\\[1\\]$_SDFFE_PP0P_"
NET = "g_col\\[0\\].u_seq/_0187_"


def say(text):
    print(f"edit_copy: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Edited copies of the routed top")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--edit", required=True, choices=["move", "unwire"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    db = odb.read_db(odb.dbDatabase.create(), arguments.odb)
    block = db.getChip().getBlock()

    if arguments.edit == "move":
        # shift one sequencer flop by one site
        inst = block.findInst(CELL)
        x, y = inst.getLocation()
        site = block.getRows()[0].getSite().getWidth()
        inst.setLocation(x + site, y)
        say(f"{inst.getName()} moved from {x} {y} to {x + site} {y}")
    else:
        # take the wire off a net that no test patch names
        net = block.findNet(NET)
        odb.dbWire_destroy(net.getWire())
        say(f"wire of {net.getName()} destroyed")

    odb.write_db(db, arguments.out)
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    code = main()
    os._exit(code)
