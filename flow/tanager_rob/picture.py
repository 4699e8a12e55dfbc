#!/usr/bin/env python3
import struct
import sys
import zlib

COLOURS = {
    "macro": (90, 90, 90), "response_merge": (31, 119, 180), "staging_fifo": (255, 127, 14),
    "response_port": (44, 160, 44), "tag_return": (214, 39, 40), "ahb_registers": (148, 103, 189),
    "config_sync": (140, 86, 75), "status_sync": (227, 119, 194), "reset_control": (188, 189, 34),
    "top": (23, 190, 207),
}
OTHER = (127, 127, 127)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    dump, output, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lines = [line.split() for line in open(dump)]
    die_x, die_y = float(lines[0][1]), float(lines[0][2])
    scale = width / die_x
    height = int(die_y * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour, outline=False):
        px0, px1 = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
        py0, py1 = int((die_y - y1) * scale), max(int((die_y - y1) * scale) + 1, int((die_y - y0) * scale))
        for y in range(max(0, py0), min(height, py1)):
            for x in range(max(0, px0), min(width, px1)):
                if outline and py0 < y < py1 - 1 and px0 < x < px1 - 1:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    # Macros first as grey outlines, then cells coloured by unit.
    for kind, *box in lines[1:]:
        if kind == "macro":
            fill(*map(float, box), (225, 225, 225))
            fill(*map(float, box), COLOURS["macro"], outline=True)
    for kind, *box in lines[1:]:
        if kind != "macro":
            fill(*map(float, box), COLOURS.get(kind, OTHER))
    write_png(output, width, height, pixels)


if __name__ == "__main__":
    main()
