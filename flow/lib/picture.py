import struct
import sys
import zlib

# fills, drawn in this order
COLOURS = {
    "channel": (255, 236, 200),
    "cell": (120, 170, 120),
    "flop": (70, 110, 200),
    "slvt": (220, 80, 60),
    "spare": (240, 200, 0),
    "tap": (90, 90, 90),
    "macro": (150, 150, 150),
    "block": (200, 200, 225),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    boxes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(boxes_path) as boxes_file:
        die = [float(value) for value in boxes_file.readline().split()]
        boxes = [line.split() for line in boxes_file]
    if len(sys.argv) > 4:
        die = [float(value) for value in sys.argv[4:8]]
    scale = width / (die[2] - die[0])
    height = max(1, int((die[3] - die[1]) * scale))
    pixels = bytearray([255]) * (width * height * 3)
    for kind in COLOURS:
        colour = COLOURS[kind]
        for box in boxes:
            if box[0] != kind:
                continue
            x0, y0, x1, y1 = (float(value) for value in box[1:5])
            left = int((x0 - die[0]) * scale)
            right = max(left + 1, int((x1 - die[0]) * scale))
            top = int((die[3] - y1) * scale)
            bottom = max(top + 1, int((die[3] - y0) * scale))
            for y in range(max(0, top), min(height, bottom)):
                start = (y * width + max(0, left)) * 3
                end = (y * width + min(width, right)) * 3
                pixels[start:end] = bytes(colour) * ((end - start) // 3)
    for x in range(width):
        for y in (0, height - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"
    for y in range(height):
        for x in (0, width - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"
    write_png(png_path, width, height, pixels)


main()
