"""A layout's DEF read into OpenDB over the technology and cell LEFs, for scripts run under openroad -python."""

import os
import sys

import odb


def add_arguments(parser):
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])


def read(args, unreadable_status):
    db = odb.dbDatabase.create()
    odb.read_lef(db, args.tech_lef)
    for lef in args.lef:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None:
        print(f"cannot read {args.def_file}")
        finish(unreadable_status)
    block = chip.getBlock()
    return block, block.getDbUnitsPerMicron()


def finish(status):
    # openroad's interpreter reports sys.exit as an error, whatever the status
    sys.stdout.flush()
    os._exit(status)
