#!/usr/bin/env python3
# ----------------------------------------------------------------
# view_digest.py: checksums of the views kept out of the repository
# ----------------------------------------------------------------
import hashlib
import mmap
import os
import sys

BGNLIB = 0x01
BGNSTR = 0x05
DATES_LENGTH = 24


def gds_digest(path):
    # KLayout stamps the library and every cell with the time of writing,
    # so those dates are hashed as zeros
    digest = hashlib.sha256()
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        size = len(data)
        position = 0
        start = 0
        while position < size:
            length = (data[position] << 8) | data[position + 1]
            if length < 4:
                if length == 0 and not any(data[position:]):
                    break
                raise SystemExit(f"{path}: bad record length {length} at byte {position}")
            kind = data[position + 2]
            if kind in (BGNLIB, BGNSTR):
                if length != 4 + DATES_LENGTH:
                    raise SystemExit(f"{path}: date record of {length} bytes at byte {position}")
                digest.update(data[start:position + 4])
                digest.update(bytes(DATES_LENGTH))
                start = position + length
            position += length
        digest.update(data[start:size])
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    dated = False
    with open(path, "rb") as handle:
        for line in handle:
            if not dated and line.startswith(b"*DATE "):
                dated = True
                continue
            digest.update(line)
    if not dated:
        raise SystemExit(f"{path}: no *DATE line")
    return digest.hexdigest()


def plain_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    paths = sys.argv[1:]
    if not paths:
        raise SystemExit("usage: view_digest.py FILE...")
    print("# " + "-" * 64)
    print("# tully_tlp.sha256: checksums of the netlist, SPEF and GDS")
    print("# " + "-" * 64)
    print("# SHA-256 of each file as built, except that the SPEF is hashed")
    print("# without its *DATE line and the GDS with its dates set to zero")
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"missing view {path}")
        if path.endswith(".gds"):
            value = gds_digest(path)
        elif path.endswith(".spef"):
            value = spef_digest(path)
        else:
            value = plain_digest(path)
        print(f"{value}  {os.path.basename(path)}")


if __name__ == "__main__":
    main()
