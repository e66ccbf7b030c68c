#!/usr/bin/env python3
# ----------------------------------------------------------------
# layout_picture.py: placement picture coloured by unit
# ----------------------------------------------------------------
import struct
import sys
import zlib

COLOURS = {
    "u_fabric_intake": (230, 25, 75),
    "u_window_map": (245, 130, 48),
    "u_posted_queue": (255, 200, 25),
    "u_np_queue": (210, 245, 60),
    "u_cpl_slots": (60, 180, 75),
    "u_issue_arbiter": (70, 240, 240),
    "u_credit_tracker": (0, 130, 200),
    "u_tag_allocator": (145, 30, 180),
    "u_tlp_packer": (240, 50, 230),
    "u_tx_lane0": (128, 0, 0),
    "u_tx_lane1": (128, 0, 0),
    "u_rx_lane0": (0, 0, 128),
    "u_rx_lane1": (0, 0, 128),
    "u_flit_receiver": (0, 128, 128),
    "u_cpl_receiver": (170, 110, 40),
}
OTHER = (160, 160, 160)
MACRO = (60, 60, 60)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(boxes_path, png_path, width):
    with open(boxes_path) as handle:
        lines = handle.read().split("\n")
    die_width, die_height = (float(value) for value in lines[0].split()[1:3])
    scale = width / die_width
    height = int(die_height * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    # Cells first, macros on top
    for wanted in ("cell", "macro"):
        for line in lines[1:]:
            if not line:
                continue
            kind, unit, x0, y0, x1, y1 = line.split()
            if kind != wanted:
                continue
            colour = MACRO if kind == "macro" else COLOURS.get(unit, OTHER)
            left = int(float(x0) * scale)
            right = max(left + 1, int(float(x1) * scale))
            top = height - 1 - int(float(y1) * scale)
            bottom = max(top + 1, height - 1 - int(float(y0) * scale))
            for row in range(max(top, 0), min(bottom, height)):
                start = (row * width + max(left, 0)) * 3
                end = (row * width + min(right, width)) * 3
                pixels[start:end] = bytes(colour) * ((end - start) // 3)
    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 600)
