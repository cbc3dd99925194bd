#!/usr/bin/env python3
# ===========================================================================
# layout_checksum.py: checksums of a final DEF and GDS
# ===========================================================================
"""Print or compare the MD5 checksums of a layout's DEF and GDS.

The GDS writer stamps the library and every cell with the time of writing,
so the GDS checksum is taken with the dates of the BGNLIB and BGNSTR
records set to zero. Everything else is taken byte for byte."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_checksum(path):
    data = bytearray(open(path, 'rb').read())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f'layout_checksum: {path} ends inside a record header')
        length, record = struct.unpack_from('>HB', data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit(f'layout_checksum: {path} has a bad record length {length} at byte {offset}')
        if record in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if record == 0x04:
            break
    return hashlib.md5(bytes(data)).hexdigest()


def def_checksum(path):
    return hashlib.md5(open(path, 'rb').read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--expect', help='file with the expected lines, as this script prints them')
    args = parser.parse_args()

    lines = [f'def {def_checksum(args.def_path)}', f'gds {gds_checksum(args.gds)}']
    if not args.expect:
        print('\n'.join(lines))
        return

    expected = [line.strip() for line in open(args.expect)
                if line.strip() and not line.startswith('#')]
    if len(expected) != 2 or [line.split()[0] for line in expected] != ['def', 'gds']:
        sys.exit(f'layout_checksum: {args.expect} does not hold one def and one gds line')
    failed = False
    for line, want in zip(lines, expected):
        status = 'PASS' if line == want else 'FAIL'
        failed |= status == 'FAIL'
        print(f'{status}  {line}  (expected {want.split()[1]})')
    print('CHECKSUMS FAIL' if failed else 'CHECKSUMS PASS')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
