#!/usr/bin/env python3
import argparse
import json
import sys

from skeena.calendar import LaneConfig, check_table, table_from_registers
from skeena.gfp import decode_stream, encode_stream
from skeena.throughput import cm_for, gfp_bytes_per_frame, link_load_percent


def calendar_command(arguments):
    document = json.load(open(arguments.file))
    cases = document.get("cases", [document])
    mismatches = 0
    for case in cases:
        table = table_from_registers([int(str(value), 0) for value in case["cal_slot"]])
        lanes = [LaneConfig.from_register(int(str(value), 0)) for value in case["lane_cfg"]]
        result = check_table(table, lanes, case.get("depth", 128))
        expected = case.get("cal_status")
        matches = expected is None or int(expected, 0) == result.status
        mismatches += not matches
        print(f"{case.get('name', '-'):32} {'accepted' if result.accepted else 'rejected'} "
              f"CAL_STATUS 0x{result.status:02x} load {result.load} window {result.window}"
              f"{'' if matches else '  expected ' + expected}")
    return 1 if mismatches else 0


def encode_command(arguments):
    characters = [int(value, 16) for value in sys.stdin.read().split()]
    print(encode_stream(characters, arguments.superblocks, int(arguments.type, 0)).hex())
    return 0


def decode_command(arguments):
    result = decode_stream(bytes.fromhex("".join(sys.stdin.read().split())), synchronized=not arguments.hunt)
    print(" ".join(f"{character:03x}" for character in result.characters))
    print(f"frames {result.frames} pad blocks {result.pad_blocks} chec errors {result.chec_errors} "
          f"thec errors {result.thec_errors} crc errors {result.crc_errors}", file=sys.stderr)
    return 0


def throughput_command(arguments):
    bytes_per_frame = gfp_bytes_per_frame(arguments.slots, arguments.superblocks)
    print(f"GFP bytes a frame  {float(bytes_per_frame):.2f}")
    print(f"Cm on {arguments.tributary_slots} slots      {cm_for(bytes_per_frame, arguments.tributary_slots)}")
    print(f"link load          {float(link_load_percent(arguments.slots, arguments.superblocks)):.1f} %")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    calendar = commands.add_parser("calendar", help="check calendar tables from a JSON file")
    calendar.add_argument("file")
    calendar.set_defaults(handler=calendar_command)

    encode = commands.add_parser("encode", help="hex characters on stdin to a GFP-T lane stream")
    encode.add_argument("--superblocks", type=int, default=8)
    encode.add_argument("--type", default="0x0003")
    encode.set_defaults(handler=encode_command)

    decode = commands.add_parser("decode", help="GFP-T lane stream in hex on stdin to characters")
    decode.add_argument("--hunt", action="store_true", help="start without frame alignment")
    decode.set_defaults(handler=decode_command)

    throughput = commands.add_parser("throughput", help="GFP bytes and Cm of one lane")
    throughput.add_argument("--slots", type=int, default=7)
    throughput.add_argument("--superblocks", type=int, default=8)
    throughput.add_argument("--tributary-slots", type=int, default=7)
    throughput.set_defaults(handler=throughput_command)

    arguments = parser.parse_args()
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
