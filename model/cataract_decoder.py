#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

HISTORY = 4096
PRED_SIZE = 32


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, data):
        self.bits = "".join(format(byte, "08b") for byte in data)
        self.position = 0

    def remaining(self):
        return len(self.bits) - self.position

    def read(self, width):
        if width > self.remaining():
            raise DecodeError("stream ends inside a field")
        value = int(self.bits[self.position:self.position + width] or "0", 2)
        self.position += width
        return value

    def exp_golomb(self):
        zeros = 0
        while self.read(1) == 0:
            zeros += 1
            if zeros > 6:
                raise DecodeError("run length code too long")
        return ((1 << zeros) | self.read(zeros)) - 1


def frame_bytes(beats):
    data = bytearray()
    for index, (word, keep, last) in enumerate(beats):
        final = index == len(beats) - 1
        if last != final:
            raise DecodeError("tlast on beat %d of %d" % (index, len(beats)))
        if keep == 0 or keep & (keep + 1):
            raise DecodeError("tkeep 0x%02x is not a run of low bytes" % keep)
        if not final and keep != 0xFF:
            raise DecodeError("partial beat inside a frame")
        count = keep.bit_length()
        if word >> (8 * count):
            raise DecodeError("data in bytes outside tkeep")
        data += word.to_bytes(8, "little")[:count]
    return bytes(data)


class Decoder:
    def __init__(self, row_blocks):
        self.row_blocks = row_blocks
        self.history = [0] * HISTORY
        self.current = []
        self.row_bank = []
        self.row_start = False
        self.column = 0

    def palette_block(self, reader, active):
        used_count = reader.read(4)
        escape_any = reader.read(1)
        if used_count > 8 or used_count + escape_any == 0:
            raise DecodeError("palette of %d colors, escape flag %d" % (used_count, escape_any))

        colors = []
        for _ in range(used_count):
            if reader.read(1):
                reference = reader.read(5)
                if reference >= len(active):
                    raise DecodeError("reference %d beyond predictor of %d" % (reference, len(active)))
                colors.append(active[reference])
            else:
                colors.append(reader.read(30))
        if len(set(colors)) != len(colors):
            raise DecodeError("palette repeats a color")

        # index map
        symbol_count = used_count + escape_any
        width = (symbol_count - 1).bit_length()
        if symbol_count == 1:
            symbols = [0] * 64
        else:
            symbols = []
            while len(symbols) < 64:
                p = len(symbols)
                copy = reader.read(1) if p >= 8 else 0
                value = None if copy else reader.read(width)
                length = reader.exp_golomb() + 1
                if p + length > 64:
                    raise DecodeError("run past the block end")
                if value is not None and value >= symbol_count:
                    raise DecodeError("index %d of %d symbols" % (value, symbol_count))
                for q in range(p, p + length):
                    symbols.append(symbols[q - 8] if copy else value)

        pixels = []
        escapes = 0
        for symbol in symbols:
            if symbol == used_count:
                pixels.append(reader.read(30))
                escapes += 1
            else:
                pixels.append(colors[symbol])
        if escape_any and escapes == 0:
            raise DecodeError("escape flag without escapes")

        update = colors + [color for color in active if color not in colors]
        return pixels, update[:PRED_SIZE]

    def string_block(self, reader, n):
        pixels = []
        while len(pixels) < 64:
            p = len(pixels)
            if reader.read(1) == 0:
                pixels.append(reader.read(30))
                continue
            distance = reader.read(12)
            length = reader.read(6) + 4
            top = min(HISTORY - 1, 64 * n + p)
            if p > 60 or distance < 65 + p or distance > top or length > min(64 - p, distance - 64 - p):
                raise DecodeError("match (%d, %d, %d) outside the window" % (p, distance, length))
            start = 64 * n + p - distance
            pixels += [self.history[(start + i) % HISTORY] for i in range(length)]
        return pixels

    def block(self, reader, n):
        if self.column == 0:
            self.row_start = True
        active = self.row_bank if self.row_start else self.current

        if reader.read(1) == 0:
            mode = "palette"
            pixels, update = self.palette_block(reader, active)
            if self.row_start:
                self.row_bank = list(update)
                self.row_start = False
            self.current = update
        else:
            mode = "string"
            pixels = self.string_block(reader, n)

        self.column = 0 if self.column + 1 >= self.row_blocks else self.column + 1
        base = (64 * n) % HISTORY
        self.history[base:base + 64] = pixels
        return mode, pixels

    def frame(self, beats):
        reader = BitReader(frame_bytes(beats))
        blocks = []
        while reader.remaining() >= 8:
            blocks.append(self.block(reader, len(blocks)))
        if reader.read(reader.remaining()):
            raise DecodeError("padding is not zero")
        return blocks


def split_beats(words):
    frames = []
    beats = []
    for word in words:
        beat = (word & ((1 << 64) - 1), (word >> 64) & 0xFF, bool((word >> 72) & 1))
        beats.append(beat)
        if beat[2]:
            frames.append(beats)
            beats = []
    if beats:
        raise DecodeError("stream ends without tlast")
    return frames


def decode(frames, row_blocks):
    if len(frames) != len(row_blocks):
        raise DecodeError("%d frames for %d configurations" % (len(frames), len(row_blocks)))
    return [Decoder(rows).frame(beats) for beats, rows in zip(frames, row_blocks)]


def read_words(path, width):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16) & ((1 << width) - 1))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case prefix, for example tests/cases/workload")
    args = parser.parse_args()

    config = read_words(args.case + ".cfg.hex", 32)
    row_blocks = [word & 0x3FF for word in config[1::3]]
    try:
        frames = decode(split_beats(read_words(args.case + ".out.hex", 80)), row_blocks)
    except DecodeError as error:
        print("decode error: %s" % error, file=sys.stderr)
        return 1
    for index, blocks in enumerate(frames):
        strings = sum(1 for mode, _ in blocks if mode == "string")
        print("frame=%d blocks=%d palette=%d string=%d" % (index, len(blocks), len(blocks) - strings, strings))
    return 0


if __name__ == "__main__":
    sys.exit(main())
