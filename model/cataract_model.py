#!/usr/bin/env python3
import argparse
import sys
from collections import namedtuple
from pathlib import Path

BLOCK_PIXELS = 64
PALETTE_SIZE = 8
PASSES = 3
STRINGS = 61
HISTORY = 4096
BUCKETS = 1024
PRED_SIZE = 32
MIN_MATCH = 4
EMPTY = 0xFFFF

INSERT_BUDGET = 16
MERGE_LIMIT = 4
LINK_BUDGET = 6
BEAT_BUDGET = 8

LITERAL_BITS = 31
MATCH_BITS = 19

FrameConfig = namedtuple("FrameConfig", "esc_threshold row_blocks max_links")
Palette = namedtuple("Palette", "colors symbols escapes used_count escape_any")
Run = namedtuple("Run", "position copy length value")
Token = namedtuple("Token", "position distance length pixel followed")
InsertPlan = namedtuple("InsertPlan", "hashes requests accesses carried")
Beat = namedtuple("Beat", "data keep last")


def pixel(red, green, blue):
    return (red << 20) | (green << 10) | blue


def components(value):
    return (value >> 20) & 0x3FF, (value >> 10) & 0x3FF, value & 0x3FF


def sad(first, second):
    total = 0
    for shift in (20, 10, 0):
        total += abs(((first >> shift) & 0x3FF) - ((second >> shift) & 0x3FF))
    return total


def exp_golomb_length(value):
    return 2 * ((value + 1).bit_length() - 1) + 1


def index_bits(symbol_count):
    return (symbol_count - 1).bit_length()


# palette unit

def nearest(value, centroids):
    best = 0
    best_distance = sad(value, centroids[0])
    for k in range(1, PALETTE_SIZE):
        distance = sad(value, centroids[k])
        if distance < best_distance:
            best = k
            best_distance = distance
    return best, best_distance


def cluster(pixels, esc_threshold):
    centroids = [pixels[9 * k] for k in range(PALETTE_SIZE)]

    for _ in range(PASSES):
        sums = [[0, 0, 0] for _ in range(PALETTE_SIZE)]
        counts = [0] * PALETTE_SIZE
        for value in pixels:
            k, _ = nearest(value, centroids)
            counts[k] += 1
            for c, part in enumerate(components(value)):
                sums[k][c] += part
        for k in range(PALETTE_SIZE):
            count = counts[k]
            if count:
                red, green, blue = ((s + count // 2) // count for s in sums[k])
                centroids[k] = pixel(red, green, blue)

    # final assignment
    assigned = []
    escapes = []
    for value in pixels:
        k, distance = nearest(value, centroids)
        assigned.append(k)
        escapes.append(distance > esc_threshold)

    used = sorted({k for k, escape in zip(assigned, escapes) if not escape})
    slot = {k: j for j, k in enumerate(used)}
    symbols = [len(used) if escape else slot[k] for k, escape in zip(assigned, escapes)]
    return Palette([centroids[k] for k in used], symbols, escapes, len(used), any(escapes))


# index-map coder

def map_runs(symbols, symbol_count):
    runs = []
    if symbol_count == 1:
        return runs
    p = 0
    while p < BLOCK_PIXELS:
        copy_length = 0
        if p >= 8:
            while p + copy_length < BLOCK_PIXELS and symbols[p + copy_length] == symbols[p + copy_length - 8]:
                copy_length += 1
        index_length = 1
        while p + index_length < BLOCK_PIXELS and symbols[p + index_length] == symbols[p]:
            index_length += 1
        if copy_length > index_length:
            runs.append(Run(p, True, copy_length, None))
            p += copy_length
        else:
            runs.append(Run(p, False, index_length, symbols[p]))
            p += index_length
    return runs


def map_fields(runs, width):
    fields = []
    for run in runs:
        if run.position >= 8:
            fields.append((1 if run.copy else 0, 1))
        if not run.copy:
            fields.append((run.value, width))
        value = run.length - 1
        size = exp_golomb_length(value)
        fields.append((value + 1, size))
    return fields


# string matcher

def rotate15(value, amount):
    return ((value << amount) | (value >> (15 - amount))) & 0x7FFF


def pixel_fold(pixel):
    return (pixel & 0x7FFF) ^ rotate15(pixel >> 15, 7)


def string_hash(pixels, p):
    value = 0
    for k in range(4):
        value ^= rotate15(pixel_fold(pixels[p + k]), (4 * k) % 15)
    return value


def head_bucket(value):
    return value & 0x3FF


def head_check(value):
    return (value >> 10) & 0xF


def head_word(value):
    return (value >> 2) & 0xFF


# bitstream

def frame_beats(fields):
    bits = "".join(format(value, "0%db" % width) if width else "" for value, width in fields)
    byte_count = (len(bits) + 7) // 8
    bits = bits.ljust(8 * byte_count, "0")
    data = bytes(int(bits[8 * j:8 * j + 8], 2) for j in range(byte_count))
    beats = []
    for start in range(0, byte_count, 8):
        chunk = data[start:start + 8]
        keep = (1 << len(chunk)) - 1
        beats.append(Beat(int.from_bytes(chunk, "little"), keep, start + 8 >= byte_count))
    return beats


BlockResult = namedtuple(
    "BlockResult",
    "frame number source mode palette runs tokens reuse palette_bits string_bits "
    "recon fields active banks column current_length row_length "
    "links_used beats_used heads inserts requests accesses stale")

FrameResult = namedtuple("FrameResult", "config blocks beats")


class Encoder:
    insert_budget = INSERT_BUDGET
    merge_limit = MERGE_LIMIT
    link_budget = LINK_BUDGET
    beat_budget = BEAT_BUDGET

    def __init__(self):
        self.frame = -1
        self.head = [EMPTY] * BUCKETS
        self.head_owner = [None] * BUCKETS
        self.chain = [EMPTY] * HISTORY
        self.chain_owner = [None] * HISTORY
        self.history = [0] * HISTORY
        self.current = []
        self.row_bank = []
        self.pending = []

    def start_frame(self, config):
        self.frame += 1
        self.config = FrameConfig(*config)
        self.head = [EMPTY] * BUCKETS
        self.head_owner = [None] * BUCKETS
        self.current = []
        self.row_bank = []
        self.row_start = False
        self.column = 0
        self.pending = []

    def window_top(self, n, p):
        return min(HISTORY - 1, 64 * n + p)

    def encode(self, frames):
        results = []
        for config, blocks in frames:
            self.start_frame(config)
            coded = [self.code_block(n, pixels) for n, pixels in enumerate(blocks)]
            fields = [field for block in coded for field in block.fields]
            results.append(FrameResult(self.config, coded, frame_beats(fields)))
        return results

    # head lookups

    def lookup(self, hashes):
        buckets = [head_bucket(value) for value in hashes]
        return [(self.head[bucket], self.head_owner[bucket]) for bucket in buckets]

    # inserts

    def insert_plan(self, recon):
        hashes = [string_hash(recon, q) for q in range(STRINGS)]
        requests = [q for q in range(STRINGS) if q == 0 or hashes[q] != hashes[q - 1]]
        accesses = []
        for q in requests:
            last = accesses[-1] if accesses else []
            if last and head_word(hashes[last[-1]]) == head_word(hashes[q]) and len(last) < self.merge_limit:
                last.append(q)
            else:
                accesses.append([q])
        carried = [q for access in accesses[:self.insert_budget] for q in access]
        return InsertPlan(hashes, requests, accesses, carried)

    def apply_inserts(self, number, hashes, carried):
        base = (64 * number) % HISTORY
        links = [EMPTY] * BLOCK_PIXELS
        owners = [None] * BLOCK_PIXELS
        for q in carried:
            bucket = head_bucket(hashes[q])
            links[q] = self.head[bucket]
            owners[q] = self.head_owner[bucket]
            self.head[bucket] = (head_check(hashes[q]) << 12) | ((base + q) % HISTORY)
            self.head_owner[bucket] = self.frame
        for q in range(BLOCK_PIXELS):
            self.chain[base + q] = links[q]
            self.chain_owner[base + q] = owners[q]

    def flush_inserts(self, before):
        while self.pending and self.pending[0][0] < before:
            number, hashes, carried = self.pending.pop(0)
            self.apply_inserts(number, hashes, carried)

    # greedy parse

    def compare(self, source, p, start, limit, beats):
        length = 0
        k = 0
        while beats > 0:
            beats -= 1
            whole = True
            for offset in range(8 * k, 8 * k + 8):
                if offset >= limit:
                    whole = False
                    break
                if source[p + offset] != self.history[(start + offset) % HISTORY]:
                    whole = False
                    break
                length = offset + 1
            if not whole or 8 * (k + 1) >= limit:
                break
            k += 1
        return length, beats

    def parse(self, n, source, hashes, entries):
        links = self.link_budget
        beats = self.beat_budget
        stale = 0
        tokens = []
        p = 0
        while p < BLOCK_PIXELS:
            best_length = 0
            best_distance = 0
            best_followed = 0
            if p < STRINGS:
                g = 64 * n + p
                last_distance = 0
                followed = 0
                candidate, owner = entries[p]
                check = head_check(hashes[p])
                while candidate != EMPTY:
                    position = candidate & 0xFFF
                    distance = (g - position) % HISTORY
                    if distance <= last_distance or distance < 65 + p or distance > self.window_top(n, p):
                        break
                    last_distance = distance
                    if owner != self.frame:
                        stale += 1
                    limit = min(64 - p, distance - 64 - p)
                    if candidate >> 12 == check and limit > best_length and beats > 0:
                        length, beats = self.compare(source, p, g - distance, limit, beats)
                        if length > best_length:
                            best_length = length
                            best_distance = distance
                            best_followed = followed
                    if followed < self.config.max_links and links > 0:
                        links -= 1
                        followed += 1
                        candidate = self.chain[position]
                        owner = self.chain_owner[position]
                    else:
                        break
            if best_length >= MIN_MATCH:
                tokens.append(Token(p, best_distance, best_length, None, best_followed))
                p += best_length
            else:
                tokens.append(Token(p, 0, 1, source[p], 0))
                p += 1
        return tokens, self.link_budget - links, self.beat_budget - beats, stale

    # one block through every stage

    def code_block(self, n, source):
        # the inserts of block n - 1 land after the lookups of block n
        self.flush_inserts(n - 1)

        hashes = [string_hash(source, p) for p in range(STRINGS)]
        entries = self.lookup(hashes)
        tokens, links_used, beats_used, stale = self.parse(n, source, hashes, entries)
        string_bits = 1 + sum(LITERAL_BITS if token.pixel is not None else MATCH_BITS for token in tokens)

        palette = cluster(source, self.config.esc_threshold)
        symbol_count = palette.used_count + palette.escape_any
        width = index_bits(symbol_count)
        runs = map_runs(palette.symbols, symbol_count)

        # predictor reuse
        column = self.column
        if column == 0:
            self.row_start = True
        row_start = self.row_start
        banks = (tuple(self.current), tuple(self.row_bank))
        active = self.row_bank if row_start else self.current
        reuse = [active.index(color) if color in active else None for color in palette.colors]

        fields = [(0, 1), (palette.used_count, 4), (int(palette.escape_any), 1)]
        for color, reference in zip(palette.colors, reuse):
            if reference is None:
                fields += [(0, 1), (color, 30)]
            else:
                fields += [(1, 1), (reference, 5)]
        fields += map_fields(runs, width)
        fields += [(value, 30) for value, escape in zip(source, palette.escapes) if escape]
        palette_bits = sum(size for _, size in fields)

        if palette_bits <= string_bits:
            mode = "palette"
            recon = [value if escape else palette.colors[symbol]
                     for value, escape, symbol in zip(source, palette.escapes, palette.symbols)]
            update = list(palette.colors) + [color for color in active if color not in palette.colors]
            update = update[:PRED_SIZE]
            if row_start:
                self.row_bank = list(update)
                self.row_start = False
            self.current = update
        else:
            mode = "string"
            recon = list(source)
            fields = [(1, 1)]
            for token in tokens:
                if token.pixel is None:
                    fields += [(1, 1), (token.distance, 12), (token.length - 4, 6)]
                else:
                    fields += [(0, 1), (token.pixel, 30)]

        self.column = 0 if column + 1 >= self.config.row_blocks else column + 1

        # write-back and deferred inserts
        base = (64 * n) % HISTORY
        self.history[base:base + BLOCK_PIXELS] = recon
        plan = self.insert_plan(recon)
        self.pending.append((n, plan.hashes, plan.carried))

        return BlockResult(
            self.frame, n, source, mode, palette, runs, tokens, reuse, palette_bits, string_bits,
            recon, fields, "row" if row_start else "current", banks, column,
            len(self.current), len(self.row_bank), links_used, beats_used,
            tuple(entry for entry, _ in entries), len(plan.carried), len(plan.requests), len(plan.accesses), stale)


# case files

def read_hex(path, width):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16) & ((1 << width) - 1))
    return words


def split_frames(words):
    frames = []
    open_frame = None
    for start in range(0, len(words) - len(words) % 16, 16):
        beats = words[start:start + 16]
        pixels = []
        for word in beats:
            data = word & ((1 << 120) - 1)
            pixels += [(data >> (30 * i)) & 0x3FFFFFFF for i in range(4)]
        first = bool((beats[0] >> 120) & 1)
        last = bool((beats[15] >> 121) & 1)
        if open_frame is None:
            if not first:
                continue
            open_frame = []
        open_frame.append(pixels)
        if last:
            frames.append(open_frame)
            open_frame = None
    return frames


def read_case(prefix):
    blocks = split_frames(read_hex(prefix + ".in.hex", 128))
    words = read_hex(prefix + ".cfg.hex", 32)
    configs = [tuple(words[3 * f:3 * f + 3]) for f in range(len(words) // 3)]
    configs = [(c[0] & 0xFFF, c[1] & 0x3FF, c[2] & 0x7) for c in configs]
    return list(zip(configs, blocks))


def trace_line(block):
    matches = " ".join("(%d,%d,%d%s)" % (t.position, t.distance, t.length,
                                          ",links=%d" % t.followed if t.followed else "")
                       for t in block.tokens if t.pixel is None)
    literals = sum(1 for t in block.tokens if t.pixel is not None)
    reuse = ",".join("-" if r is None else str(r) for r in block.reuse)
    return ("frame=%d block=%d mode=%s palette_bits=%d string_bits=%d used=%d escapes=%d "
            "reuse=[%s] active=%s pred=%d/%d literals=%d links=%d beats=%d "
            "empty_lookups=%d inserted=%d accesses=%d requests=%d matches=%s" % (
                block.frame, block.number, block.mode, block.palette_bits, block.string_bits,
                block.palette.used_count, sum(block.palette.escapes), reuse, block.active,
                block.current_length, block.row_length, literals, block.links_used,
                block.beats_used, block.heads.count(EMPTY), block.inserts, block.accesses, block.requests,
                matches or "none"))


def beat_word(beat):
    return beat.data | (beat.keep << 64) | (int(beat.last) << 72)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", metavar="CASE", required=True,
                        help="case prefix, for example tests/cases/workload")
    args = parser.parse_args()

    results = Encoder().encode(read_case(args.trace))
    for frame in results:
        for block in frame.blocks:
            print(trace_line(block))

    expected = Path(args.trace + ".out.hex")
    if expected.exists():
        words = [beat_word(beat) for frame in results for beat in frame.beats]
        if words != read_hex(expected, 80):
            print("model output differs from %s" % expected, file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
