#!/usr/bin/env python3
"""Runs the wide-memory line buffer's SRAM schedule packet by packet and cycle by cycle, and checks it.

Where the specification leaves a choice, we take the reading under which the design works. A packet's SRAMs and
places are fixed when it is taken (cycle 1), after the line start that the packet itself makes, and a restart's
clearing of the bases does not reach packets already taken. A window that is not sent reads nothing, as in 1.3,
while a header fetch is made of every stored pixel that the next window needs, whether that window is sent or not.
"""

import argparse
import itertools
import multiprocessing
import sys
import time

SRAMS = 8
PLACES = 51
ROWS = 5
BASES = 4
READ_CYCLES = (8, 14, 21, 28, 35)
WRITE_CYCLES = (10, 17, 24, 31, 36)
FETCH_CYCLE = 9
FIRST_SELECT = 10
LAST_WRITE = 40
WIDTHS = range(3, 185)
RESET_WIDTH = 184

READ, FETCH, WRITE = 0, 1, 2
KIND_NAMES = ("read", "fetch", "write")

FAULTS = ("late_write", "fetch_row", "three_bases", "small_ring", "fetch_in_read_cycle", "no_cut",
          "bases_at_access")


def row_words(row):
    return max(0, 7 * row - 1), min(31, 7 * row + 5)


ROW_WORDS = tuple(row_words(row) for row in range(ROWS))


def describe(kind, row, line, column):
    return f"{KIND_NAMES[kind]} of row {row} of ({line}, {column})"


class CheckStopped(Exception):
    pass


# Raw stream

class Header:
    __slots__ = ("cycle", "kind", "sof", "sol", "words", "width")

    def __init__(self, cycle, kind, sof, sol, words, width):
        self.cycle = cycle
        self.kind = kind
        self.sof = sof
        self.sol = sol
        self.words = words
        self.width = width


class Builder:
    """Raw stream words at their cycles, with the marks of a legal stream unless told otherwise."""

    def __init__(self, width, heights=(2, 3, 2, 4, 5, 3)):
        self.items = []
        self.cycle = 0
        self.width = width
        self.heights = itertools.cycle(heights)
        self.height = next(self.heights)
        self.new_frame()

    def new_frame(self):
        self.column = 0
        self.line = self.height

    def header(self, kind, gap, words, sof=False, sol=False, width=0):
        self.cycle += gap
        self.items.append(Header(self.cycle, kind, sof, sol, words, width))
        self.cycle += 1 + words

    def advance(self):
        self.column += 1
        if self.column == self.width:
            self.column = 0
            self.line += 1

    def config(self, width, gap=0, words=32):
        self.header("config", gap, words, width=width)

    def pixel(self, gap=0, words=32, sof=None, sol=None):
        if sof is None:
            sof = self.column == 0 and self.line >= self.height
        if sof:
            self.column = 0
            self.line = 0
            self.height = next(self.heights)
        if sol is None:
            sol = self.column == 0
        self.header("pixel", gap, words, sof, sol)
        self.advance()

    def flush(self, gap=0, words=32):
        self.header("flush", gap, words)
        self.advance()

    def word(self, kind, gap=1):
        self.cycle += gap
        self.items.append((kind, self.cycle))
        self.cycle += 1

    def pixels(self, count, gaps=None, configs=()):
        for index in range(count):
            if index in configs:
                self.config(self.width, gaps() if gaps else 0)
            self.pixel(gaps() if gaps else 0)

    def frames(self, count, gaps=None, height=None):
        for _ in range(count):
            self.pixel(gaps() if gaps else 0, sof=True)
            self.height = height or self.height
            self.pixels(self.height * self.width - 1, gaps, configs=(self.width // 2,))

    def flush_sequence(self, gaps=None):
        for _ in range(self.width + 1):
            self.flush(gaps() if gaps else 0)
        self.new_frame()


class Taken:
    __slots__ = ("cycle", "kind", "restart", "sof", "width", "column", "cut")

    def __init__(self, cycle, kind, restart, sof, width, column, cut):
        self.cycle = cycle
        self.kind = kind
        self.restart = restart
        self.sof = sof
        self.width = width
        self.column = column
        self.cut = cut


def ingress(items, counts):
    """Stream packets that the block takes, by the stream states and framing errors of the interface."""
    running = False
    after_flush = False
    column = 0
    width = RESET_WIDTH
    pending_valid = True
    pending_width = RESET_WIDTH
    taken = []
    for item in items:
        if type(item) is tuple:
            if running:
                counts["framing errors"] += 1
            running = False
            continue
        cut = item.words if item.words < 32 else None
        if item.kind == "config":
            pending_valid = cut is None and 3 <= item.width <= 184
            if pending_valid:
                pending_width = item.width
            if cut is not None and running:
                counts["framing errors"] += 1
                running = False
            continue

        take = False
        restart = False
        if item.kind == "pixel":
            frame_width = pending_width if pending_valid else width
            if running:
                if item.sof:
                    take = not after_flush and column == 0 and frame_width == width
                else:
                    take = not after_flush and item.sol == (column == 0)
            restart = item.sof and not take
        else:
            take = running and (after_flush or column == 0)
        if restart:
            if running and not after_flush:
                counts["framing errors"] += 1
            counts["restarts"] += 1
            width = frame_width
            column = 0
            running = True
        elif not take:
            if running:
                counts["framing errors"] += 1
            running = False
            continue

        taken.append(Taken(item.cycle, item.kind, restart, item.sof, width, column, cut))
        after_flush = item.kind == "flush"
        column = (column + 1) % width
        if cut is not None:
            counts["framing errors"] += 1
            counts["cut stream packets"] += 1
            running = False
    return taken


# Line buffer as specified

class Plan:
    __slots__ = ("accesses", "loads", "line", "column")

    def __init__(self, accesses, loads, line, column):
        self.accesses = accesses
        self.loads = loads
        self.line = line
        self.column = column


class LineBuffer:
    """Bases, pointers and the schedule of each taken packet, as the RTL is to make them."""

    def __init__(self, fault, report):
        self.fault = fault
        self.report = report
        self.bases = 3 if fault == "three_bases" else BASES
        self.places = 46 if fault == "small_ring" else PLACES
        self.write_shift = 5 if fault == "late_write" else 0
        self.fetch_cycle = READ_CYCLES[0] if fault == "fetch_in_read_cycle" else FETCH_CYCLE
        self.parity = 0
        self.width = RESET_WIDTH
        self.clear()

    def clear(self):
        self.pointer = [0] * SRAMS
        self.base = [[0] * SRAMS for _ in range(self.bases)]
        self.base_line = [None] * self.bases
        self.lines = {}
        self.line = -1
        self.count = 0
        self.inflight = []

    def place(self, line, column, sram, cycle):
        slot = line % self.bases
        if self.base_line[slot] != line:
            self.report("base", cycle, sram, f"base replaced while a window reads its line: line {line} looked up, "
                        f"base {slot} holds line {self.base_line[slot]}")
        return (self.base[slot][sram] + column // 8) % self.places

    def begin_line(self, line, cycle):
        slot = line % self.bases
        for end, lines, label in self.inflight:
            if end <= cycle:
                continue
            for other in lines:
                if other != line and other % self.bases == slot:
                    self.report("base", cycle, None, f"base replaced while a window reads its line: line {line} "
                                f"takes the base of line {other}, which packet {label} reads until cycle {end}")
        self.base[slot] = list(self.pointer)
        self.base_line[slot] = line

    def take(self, packet, label):
        header = packet.cycle
        cycle = header + 1
        if packet.restart:
            if self.fault == "bases_at_access":
                for end, lines, other in self.inflight:
                    if end > cycle:
                        self.report("base", cycle, None, f"base replaced while a window reads its line: the restart "
                                    f"clears the bases of lines {sorted(lines)}, which packet {other} reads until "
                                    f"cycle {end}")
            self.clear()
            self.width = packet.width
        width = self.width
        column = packet.column
        if packet.sof:
            self.parity ^= 1
        if column == 0:
            self.line += 1
            self.lines[self.line] = (packet.kind == "pixel", self.parity)
            self.lines.pop(self.line - 6, None)
            self.begin_line(self.line, cycle)
        line = self.line
        if packet.cut is None or self.fault == "no_cut":
            limit = header + 64
        else:
            limit = header + packet.cut + 7
        accesses = []
        loads = []

        # tap reads of the window that the packet completes
        if self.count >= width + 1:
            if column:
                center_line, center_column = line - 1, column - 1
            else:
                center_line, center_column = line - 2, width - 1
            center = self.lines[center_line]
            if center[0]:
                top_left = (center_column - 1 + 3 * (center_line - 1)) % SRAMS
                for tap in range(8):
                    tap_line = center_line - 1 + tap // 3
                    tap_column = center_column - 1 + tap % 3
                    if not 0 <= tap_column < width:
                        continue
                    info = self.lines.get(tap_line)
                    if info is None or not info[0] or info[1] != center[1]:
                        continue
                    sram = (top_left + tap) % SRAMS
                    place = self.place(tap_line, tap_column, sram, cycle)
                    for row, offset in enumerate(READ_CYCLES):
                        if header + offset <= limit:
                            accesses.append((header + offset, READ, sram, place, row, tap_line, tap_column, tap))
                            loads.append((header + offset + 1, sram))

        # header fetches for the next window
        if not packet.restart:
            if column == 0:
                targets = ((line - 2, 0), (line - 2, 1), (line - 1, 0), (line - 1, 1))
            elif column + 1 < width:
                targets = ((line - 2, column + 1), (line - 1, column + 1))
            else:
                targets = ()
            for fetch_line, fetch_column in targets:
                info = self.lines.get(fetch_line)
                if info is None or not info[0]:
                    continue
                sram = (fetch_column + 3 * fetch_line) % SRAMS
                place = self.place(fetch_line, fetch_column, sram, cycle)
                if header + self.fetch_cycle <= limit:
                    accesses.append((header + self.fetch_cycle, FETCH, sram, place, 0, fetch_line, fetch_column, None))
                    if self.fault == "fetch_row":
                        loads.append((header + self.fetch_cycle + 1, sram))

        # row writes of the incoming pixel
        if packet.kind == "pixel":
            sram = (column + 3 * line) % SRAMS
            place = self.place(line, column, sram, cycle)
            if place != self.pointer[sram]:
                self.report("pointer", cycle, sram, f"pixel ({line}, {column}) goes to place {place}, "
                            f"the write pointer is at {self.pointer[sram]}")
            self.pointer[sram] = (self.pointer[sram] + 1) % self.places
            for row, offset in enumerate(WRITE_CYCLES):
                offset += self.write_shift
                if header + offset <= limit:
                    accesses.append((header + offset, WRITE, sram, place, row, line, column, None))

        self.count += 1
        read_lines = {access[5] for access in accesses if access[1] != WRITE}
        if read_lines:
            end = max(access[0] for access in accesses)
            self.inflight = [entry for entry in self.inflight if entry[0] > cycle]
            self.inflight.append((end, read_lines, label))
        return Plan(accesses, loads, line, column)


# Checks against the stream

class Results:
    def __init__(self, max_failures):
        self.max_failures = max_failures
        self.stopped = False
        self.failures = []
        self.kinds = {}
        self.widths = set()
        self.packets = 0
        self.stream_packets = 0
        self.windows = 0
        self.cut_windows = 0
        self.accesses = 0
        self.loads = 0
        self.operands = 0
        self.occupancy = {}
        self.gaps = {}
        self.cuts = {}
        self.counts = {"framing errors": 0, "restarts": 0, "cut stream packets": 0}

    def fail(self, kind, text):
        self.kinds[kind] = self.kinds.get(kind, 0) + 1
        self.failures.append((kind, text))
        if len(self.failures) >= self.max_failures:
            self.stopped = True
            raise CheckStopped()

    def merge(self, other):
        self.stopped |= other.stopped
        self.failures += other.failures
        for kind, count in other.kinds.items():
            self.kinds[kind] = self.kinds.get(kind, 0) + count
        self.widths |= other.widths
        for name in ("packets", "stream_packets", "windows", "cut_windows", "accesses", "loads", "operands"):
            setattr(self, name, getattr(self, name) + getattr(other, name))
        for width, held in other.occupancy.items():
            self.occupancy[width] = max(held, self.occupancy.get(width, 0))
        for table, others in ((self.gaps, other.gaps), (self.cuts, other.cuts)):
            for key, widths in others.items():
                table.setdefault(key, set()).update(widths)
        for name, count in other.counts.items():
            self.counts[name] += count


class Checker:
    """Ground truth of one run: where every pixel went, what every SRAM row and row register holds, and what
    every sent window needs."""

    def __init__(self, results):
        self.results = results
        self.busy = {}
        self.rows = [[None] * 256 for _ in range(SRAMS)]
        self.writes = [0] * SRAMS
        self.registers = [[] for _ in range(SRAMS)]
        self.stream = []
        self.pixels = {}
        self.fetched = {}
        self.frame = 0
        self.line = -1
        self.next_pixel = 0
        self.width = RESET_WIDTH
        self.label = ""

    def report(self, kind, cycle, sram, text):
        where = f"SRAM {sram}" if sram is not None else "line buffer"
        self.results.fail(kind, f"W={self.width} packet {self.label} cycle {cycle} {where}: {text}")

    def name(self, pixel):
        for line, column, kind, frame, number in self.stream[-3 * self.width - 8:]:
            if number == pixel:
                return f"({line}, {column})"
        return f"#{pixel}"

    def packet(self, packet, plan):
        results = self.results
        header = packet.cycle
        if packet.restart:
            self.stream = []
            self.pixels = {}
            self.fetched = {}
            self.line = -1
            self.frame += 1
        elif packet.sof:
            self.frame += 1
        if packet.column == 0:
            self.line += 1
        self.width = width = packet.width
        pixel = None
        if packet.kind == "pixel":
            pixel = self.next_pixel
            self.next_pixel += 1
        index = len(self.stream)
        self.stream.append((self.line, packet.column, packet.kind, self.frame, pixel))
        self.label = f"{index} ({packet.kind} {self.line}, {packet.column})"
        results.widths.add(width)
        results.stream_packets += 1
        if (plan.line, plan.column) != (self.line, packet.column):
            self.report("position", header + 1, None, f"line buffer places the packet at ({plan.line}, "
                        f"{plan.column}), the stream at ({self.line}, {packet.column})")

        # what the window needs
        cut = packet.cut
        expected = {}
        spans = []
        headers = []
        if index >= width + 1:
            center = self.stream[index - width - 1]
            if center[2] == "pixel":
                results.windows += 1
                if cut is not None:
                    results.cut_windows += 1
                    results.cuts.setdefault(cut, set()).add(width)
                srams = {}
                for tap in range(8):
                    tap_line = center[0] - 1 + tap // 3
                    tap_column = center[1] - 1 + tap % 3
                    if tap_line < 0 or not 0 <= tap_column < width:
                        continue
                    first = self.stream[tap_line * width]
                    if first[2] != "pixel" or first[3] != center[3]:
                        continue
                    tap_pixel = self.stream[tap_line * width + tap_column][4]
                    record = self.pixels.get(tap_pixel)
                    if record is None:
                        self.report("unwritten", header + 1, None, f"tap {tap} ({tap_line}, {tap_column}) was never "
                                    "written")
                        continue
                    sram = record[0]
                    if sram in srams:
                        self.report("shared", header + 1, sram, f"two stored taps of one window in one SRAM: taps "
                                    f"{srams[sram]} and {tap}")
                    srams[sram] = tap
                    if tap < 6:
                        headers.append((tap, tap_pixel, tap_line, tap_column))
                    for row in range(ROWS):
                        first_word, last_word = ROW_WORDS[row]
                        if cut is not None:
                            if first_word >= cut:
                                continue
                            last_word = min(last_word, cut - 1)
                        expected[(tap_pixel, row)] = [header + READ_CYCLES[row], tap, False, sram]
                        spans.append((sram, header + FIRST_SELECT + first_word, header + FIRST_SELECT + last_word,
                                      (tap_pixel, row), tap, first_word))

        for tap, tap_pixel, tap_line, tap_column in headers:
            held = self.fetched.get(tap_pixel)
            if held is None or held > header:
                self.report("header", header + 1, self.pixels[tap_pixel][0], f"header of tap {tap} ({tap_line}, "
                            f"{tap_column}) not in the header registers by cycle 1")

        # SRAM accesses in time order
        busy = self.busy
        rows_all = self.rows
        pixels = self.pixels
        stream = self.stream
        occupancy = results.occupancy.get(width, -1)
        results.accesses += len(plan.accesses)
        for access in sorted(plan.accesses):
            cycle, kind, sram, place, row, line, column, tap = access
            key = (sram, cycle)
            offset = cycle - header
            if key in busy:
                other = busy[key]
                self.report("collision", cycle, sram, f"two accesses in one cycle: {describe(*other[2:])} and "
                            f"{describe(kind, row, line, column)}")
            address = place * ROWS + row
            if kind == WRITE:
                if offset > LAST_WRITE:
                    self.report("late", cycle, sram, f"write after cycle 40: row {row} in cycle {offset}")
                if offset in READ_CYCLES:
                    self.report("write on read", cycle, sram, f"write of row {row} in tap read cycle {offset}")
                if line * width + column != index:
                    self.report("write", cycle, sram, f"write of ({line}, {column}), the packet is another pixel")
                if row == 0:
                    pixels[pixel] = (sram, place, self.writes[sram])
                    self.writes[sram] += 1
                rows_all[sram][address] = (cycle, pixel, row, cut is None or cut > ROW_WORDS[row][1])
                busy[key] = (WRITE, None, kind, row, line, column)
                continue

            position = line * width + column
            wanted = stream[position][4] if 0 <= column < width and 0 <= position < len(stream) else None
            record = pixels.get(wanted)
            content = rows_all[sram][address]
            data = content[1:3] if content is not None else None
            busy[key] = (kind, data, kind, row, line, column)
            if record is not None and record[0] == sram and record[1] == place and data is not None and \
                    data[0] == wanted and data[1] == row and content[3]:
                held = self.writes[sram] - record[2] - 1
                if held > occupancy:
                    occupancy = held
                    results.occupancy[width] = held
                if kind == FETCH:
                    self.fetched[wanted] = cycle + 1
                    continue
                need = expected.get((wanted, row))
                if need is not None and need[0] == cycle and need[1] == tap:
                    need[2] = True
                    continue
            what = describe(kind, row, line, column)
            if record is None:
                self.report("unwritten", cycle, sram, f"{what}, which is not stored")
            elif (sram, place) != record[:2]:
                self.report("place", cycle, sram, f"{what} at place {place}, the pixel is at SRAM {record[0]} "
                            f"place {record[1]}")
            elif data != (wanted, row):
                if content is None or content[0] >= cycle:
                    self.report("unwritten", cycle, sram, f"{what}, which is not yet written")
                else:
                    self.report("overwritten", cycle, sram, f"place overwritten before its last read: {what} "
                                f"finds row {content[2]} of {self.name(content[1])}")
            elif not content[3]:
                self.report("incomplete", cycle, sram, f"{what}, which a cut left incomplete")
            if kind == FETCH:
                continue
            need = expected.get((wanted, row))
            if need is None:
                if cut is not None and ROW_WORDS[row][0] >= cut:
                    self.report("after cut", cycle, sram, f"row read after the cut at bin word {cut}: {what}")
                else:
                    self.report("extra read", cycle, sram, f"{what} as tap {tap}, which the window does not need")
            elif need[0] != cycle or need[1] != tap:
                self.report("read cycle", cycle, sram, f"{what} as tap {tap} in cycle {offset}, needed as tap "
                            f"{need[1]} in cycle {need[0] - header}")

        for (wanted, row), (cycle, tap, done, sram) in expected.items():
            if not done:
                self.report("not read", cycle, sram, f"row {row} of tap {tap} {self.name(wanted)} not read in "
                            f"cycle {cycle - header}")

        # row register loads, in the cycle after an access
        results.loads += len(plan.loads)
        for cycle, sram in sorted(plan.loads):
            source = busy.get((sram, cycle - 1))
            if source is None:
                self.report("load", cycle, sram, "row register loaded without a read in the cycle before")
                data = None
            else:
                kind, data = source[:2]
                if kind == FETCH:
                    self.report("load fetch", cycle, sram, f"row register loaded by a header fetch "
                                f"({describe(*source[2:])})")
                elif kind == WRITE:
                    self.report("load write", cycle, sram, f"row register loaded after a write "
                                f"({describe(*source[2:])})")
                    data = None
            register = self.registers[sram]
            register.append((cycle, data))
            if len(register) > 16:
                del register[:-16]

        # each lane's operands, by the row register in its select cycles
        results.operands += len(spans)
        for sram, start, end, need, tap, first_word in spans:
            value = None
            for cycle, data in reversed(self.registers[sram]):
                if cycle < start:
                    value = data
                    break
                if cycle < end:
                    self.report("reload", cycle, sram, f"row register reloaded while it holds row {need[1]} of tap "
                                f"{tap} for cycles {start - header} to {end - header}")
            if value != need:
                found = f"row {value[1]} of {self.name(value[0])}" if value else "no row"
                self.report("operand", start, sram, f"bin word {first_word} of tap {tap} selected from {found}, "
                            f"needs row {need[1]} of {self.name(need[0])}")

        if results.stream_packets % 256 == 0:
            self.busy = {key: value for key, value in busy.items() if key[1] >= header - 80}


# Streams

def gap_pattern(width):
    """Every gap from 0 to 40 in turn, shuffled by the width."""
    counter = itertools.count(width % 41)
    return lambda: (next(counter) * 17) % 41


def back_to_back(width):
    """Frames until every SRAM's ring has turned, a flush, and a second sequence of one frame."""
    builder = Builder(width)
    builder.config(width)
    pixels = 0
    frames = 0
    while pixels < SRAMS * PLACES + 2 * width + 3 or frames < 3:
        builder.frames(1)
        pixels += builder.height * width
        frames += 1
    builder.flush_sequence()
    builder.config(width)
    builder.frames(1, height=2)
    builder.flush_sequence()
    return builder.items


def with_gaps(width):
    gaps = gap_pattern(width)
    builder = Builder(width, heights=(2, 3, 4))
    builder.config(width)
    frames = 0
    while frames < 3 or len(builder.items) < 130:
        builder.frames(1, gaps)
        frames += 1
    builder.flush_sequence(gaps)
    builder.config(width, gaps())
    builder.frames(2, gaps)
    builder.flush_sequence(gaps)
    return builder.items


CUT_WAYS = ("gap", "restart", "config", "bad tag", "pixel")


def cut_position(case, width):
    """Line and column of the cut packet, counted from its restart."""
    positions = ((1, width // 2), (2, 0), (1, width - 1), (1, 1), (0, min(2, width - 1)), (0, 0))
    return positions[(case // 5 + width) % len(positions)]


def with_errors(width, cuts):
    """Cuts at bin word k in every way, each followed by a restart at once or later, then the header errors and
    width changes."""
    builder = Builder(width, heights=(3, 2, 4))
    builder.config(width)
    restart_gap = 0
    for case, k in enumerate(cuts):
        way = CUT_WAYS[(case + width) % len(CUT_WAYS)]
        line, column = cut_position(case, width)
        builder.new_frame()
        if (line, column) == (0, 0):
            builder.pixel(restart_gap, words=k, sof=True)
        else:
            builder.pixel(restart_gap, sof=True)
            builder.pixels(line * width + column - 1)
            builder.pixel(words=k)

        # the header that cuts the packet, or the gap
        later = 1 + (case * 13 + width) % 40
        restart_gap = later
        if way == "restart":
            restart_gap = 0
        elif way == "config":
            if case % 2:
                builder.config(width, 0)
                restart_gap = 0
            else:
                builder.config(width, 0, words=k)
                restart_gap = 0
        elif way == "bad tag":
            builder.word("bad tag", 0)
        elif way == "pixel":
            builder.pixel(0, sof=False, sol=False)
            restart_gap = 0

    # a cut flush packet
    builder.new_frame()
    builder.frames(1)
    builder.flush(0)
    builder.flush(0, words=width % 32)

    # header errors, each followed by a restart
    builder.new_frame()
    builder.frames(1)
    builder.pixels(width + 1)
    builder.pixel(sof=True)
    builder.pixels(width + 1)
    builder.pixel(sol=True)
    builder.new_frame()
    builder.frames(1, gap_pattern(width))
    builder.pixel(sof=False, sol=False)
    builder.new_frame()
    builder.frames(1)
    builder.pixels(width // 2)
    builder.word("stray", 1)
    builder.pixel(0)
    builder.new_frame()
    builder.frames(1)
    builder.pixels(width + 1)
    builder.flush(0)
    builder.new_frame()
    builder.frames(1)
    builder.flush_sequence()
    builder.pixel(0, sof=False, sol=True)

    # width changes, with a flush and without
    other = WIDTHS[-1] + WIDTHS[0] - width
    builder.new_frame()
    builder.frames(1)
    builder.config(other)
    builder.flush_sequence()
    builder.width = other
    builder.frames(1)
    builder.config(width)
    builder.width = width
    builder.new_frame()
    builder.frames(2)
    builder.flush_sequence()
    return builder.items


ERROR_WIDTHS = tuple(range(3, 11)) + (17, 31, 32, 33, 64, 101, 150) + tuple(range(177, 185))
GAP_WIDTHS = tuple(range(3, 11)) + (23, 31, 32, 33, 47, 64, 96, 128, 160) + tuple(range(177, 185))


def error_stream(width):
    return with_errors(width, list(range(32)) if width < 100 else list(range(width % 2, 32, 2)))


STREAMS = {"errors": error_stream, "gaps": with_gaps, "back to back": back_to_back}


def jobs(widths):
    """Error and gap streams first, so that a fault shows early, then the widest streams first."""
    listed = [("errors", width) for width in ERROR_WIDTHS if width in widths]
    listed += [("gaps", width) for width in GAP_WIDTHS if width in widths]
    listed += [("back to back", width) for width in sorted(widths, reverse=True)]
    return listed


def check_job(job):
    stream, width, fault, max_failures, trace = job
    results = Results(max_failures)
    try:
        run_one(f"{stream} W={width}", width, STREAMS[stream](width), fault, results, trace)
    except CheckStopped:
        pass
    return results


def run_one(name, width, items, fault, results, trace):
    previous = None
    for item in items:
        if type(item) is Header:
            results.packets += 1
            if previous is not None and previous.words == 32 and item.cycle > previous.cycle + 33:
                results.gaps.setdefault(item.cycle - previous.cycle - 33, set()).add(width)
            previous = item
        else:
            previous = None
    checker = Checker(results)
    line_buffer = LineBuffer(fault, checker.report)
    line = -1
    for packet in ingress(items, results.counts):
        if packet.restart:
            line = 0
        elif packet.column == 0:
            line += 1
        index = 0 if packet.restart else len(checker.stream)
        checker.width = packet.width
        checker.label = f"{index} ({packet.kind} {line}, {packet.column})"
        plan = line_buffer.take(packet, checker.label)
        checker.packet(packet, plan)
        if trace:
            for cycle, kind, sram, place, row, pixel_line, pixel_column, tap in sorted(plan.accesses):
                tap_text = f" tap {tap}" if tap is not None else ""
                print(f"TRACE {name} packet {checker.label} cycle {cycle} SRAM {sram} {KIND_NAMES[kind]} "
                      f"place {place} row {row} pixel ({pixel_line}, {pixel_column}){tap_text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fault", choices=FAULTS, help="plant a fault in the schedule")
    parser.add_argument("--widths", help="first and last width, for example 3:10")
    parser.add_argument("--table", action="store_true", help="print the ring occupancy of every width")
    parser.add_argument("--trace", action="store_true", help="print every SRAM access")
    parser.add_argument("--max-failures", type=int, default=40)
    parser.add_argument("--jobs", type=int, default=4, help="processes")
    args = parser.parse_args()

    widths = WIDTHS
    if args.widths:
        first, last = (int(value) for value in args.widths.split(":"))
        widths = range(first, last + 1)

    started = time.monotonic()
    results = Results(args.max_failures)
    listed = [(stream, width, args.fault, args.max_failures, args.trace) for stream, width in jobs(widths)]
    processes = 1 if args.trace else max(1, args.jobs)
    with multiprocessing.Pool(processes) as pool:
        for result in pool.imap_unordered(check_job, listed):
            results.merge(result)
            if len(results.failures) >= args.max_failures:
                pool.terminate()
                break
    stopped = results.stopped
    seconds = time.monotonic() - started

    # the first failure of each kind, then others up to twenty
    shown = {}
    for kind, text in results.failures:
        shown.setdefault(kind, text)
    shown = list(shown.values())
    shown += [text for kind, text in results.failures if text not in shown][:max(0, 20 - len(shown))]
    for text in shown:
        print(f"FAIL {text}")
    if len(results.failures) > len(shown):
        print(f"... {len(results.failures) - len(shown)} more")

    if args.fault:
        print(f"fault planted: {args.fault}")
    checked = sorted(results.widths)
    if checked:
        print(f"widths {checked[0]} to {checked[-1]} ({len(checked)})")
    print(f"raw packets {results.packets}, stream packets {results.stream_packets}, windows sent {results.windows} "
          f"({results.cut_windows} cut)")
    print(f"SRAM accesses checked {results.accesses}, row register loads {results.loads}, "
          f"row register spans {results.operands}")
    print(f"restarts {results.counts['restarts']}, framing errors {results.counts['framing errors']}, "
          f"cut stream packets {results.counts['cut stream packets']}")
    gap_widths = [len(results.gaps.get(gap, ())) for gap in range(1, 41)]
    cut_widths = [len(results.cuts.get(k, ())) for k in range(32)]
    print(f"gaps 1 to 40 each at {min(gap_widths)} or more widths, cut windows at each bin word 0 to 31 at "
          f"{min(cut_widths)} or more widths")
    if results.occupancy:
        extremes = sorted((held, width) for width, held in results.occupancy.items())
        low, high = extremes[0], extremes[-1]
        peak = [width for width, held in results.occupancy.items() if held == high[0]]
        print(f"largest ring occupancy (writes into an SRAM between a pixel's write and its last read) {high[0]} of "
              f"{PLACES} places at W = "
              f"{', '.join(str(width) for width in sorted(peak))}; per width from {low[0]} (W = {low[1]}) "
              f"to {high[0]}")
        if args.table:
            for start in range(checked[0], checked[-1] + 1, 12):
                cells = [f"{width}:{results.occupancy[width]}" for width in range(start, min(start + 12,
                         checked[-1] + 1)) if width in results.occupancy]
                print("occupancy " + " ".join(cells))
    print(f"run time {seconds:.1f} s")

    failed = bool(results.failures)
    missing = [width for width in widths if width not in results.occupancy]
    if missing and not stopped:
        print(f"no window read at widths {missing}")
        failed = True
    if failed:
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(results.kinds.items())) or "coverage"
        print(f"SCHEDULE CHECK FAIL {len(results.failures)} failures{' (stopped)' if stopped else ''}: {kinds}")
        return 1
    largest = max(results.occupancy.values())
    print(f"SCHEDULE CHECK PASS {len(checked)} widths, {results.stream_packets} packets, {results.windows} windows, "
          f"{results.accesses} accesses, ring occupancy at most {largest} of {PLACES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
