#!/usr/bin/env python3
import argparse
import sys
import zlib
from collections import deque
from pathlib import Path

# SIZES
LINE_PIXELS = 1024
LINE_WORDS = 384
FRAME_WORDS = 192
FRAME_PAYLOAD_BYTES = 1536
ANCILLARY_WORDS = 16
LINES_PER_CONTAINER = 768
SRAM_BANKS = 8
LINKS = 4
LINK_CREDITS = 4
MIN_IDLES = 6

# REGISTER ADDRESSES
TIMEOUT = 0x00
USER = 0x01
IRQ_MASK = 0x02
IRQ_CLEAR = 0x03
RESET = 0x04
RESTART = 0x05

# FLAGS BITS
FLAG_LINE_DROPPED = 0x01
FLAG_LINE_LENGTH = 0x02
FLAG_OVERFLOW = 0x04
FLAG_BAD_CONFIG = 0x08
FLAG_LINK_DOWN = 0x10
FLAG_CREDIT_ERROR = 0x20
FLAG_ANCILLARY_SKIPPED = 0x40

# HEADER CONSTANTS
R_CTL = 0x44
TYPE = 0x61
PACKET_CODE = 0xC3

# ORDERED SETS
K28_5 = 0xBC
IDLE = (0xBC, 0x95, 0xB5, 0xB5)
LINK_RESET = (0xBC, 0x49, 0xBF, 0x49)
SOF_I3 = (0xBC, 0xB5, 0x56, 0x56)
SOF_N3 = (0xBC, 0xB5, 0x36, 0x36)
EOF_THIRD = {"n": 0xD5, "t": 0x75, "a": 0xF5}

UNBALANCED_6B = {0, 1, 2, 4, 8, 15, 16, 23, 24, 27, 29, 30, 31}
UNBALANCED_4B = {0, 4, 7}

COUNTERS = (
    "lines_written", "lines_dropped", "short_lines", "long_lines",
    "overflows", "good_packets", "bad_packets", "lines_reissued",
    "link_down_events", "credit_errors", "frames_sent", "containers_started",
)

CROSSCHECK_FILE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "crosscheck_frames.hex"

# Selftest sets this to inject one known fault, so that the selftest can be shown to fail.
breakage = None


# PIXEL PATTERN AND PACKING

def pix(container, line, pixel):
    value = (container * 7 + line * 1031 + pixel * 13) * 0x9E3779B1 % 2**32
    return (value >> 8) & 0xFFFFFF


def pattern_line(container, line, pixels=LINE_PIXELS):
    return [pix(container, line, p) for p in range(pixels)]


def pack_line(pixels):
    data = bytearray()
    for value in pixels:
        data += bytes((value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF))
    data += bytes(-len(data) % 8)
    return [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]


def word_bytes(word):
    return list(word.to_bytes(8, "little"))


def little_endian(value, size):
    return list(value.to_bytes(size, "little"))


def crc32(data):
    crc = zlib.crc32(bytes(data))
    if breakage == "crc":
        crc ^= 1
    return crc


# CONFIGURATION PACKET

def config_packet(writes):
    head = PACKET_CODE << 16 | len(writes)
    body = [(address & 0xFF) << 16 | (data & 0xFFFF) for address, data in writes]
    check = head
    for value in body:
        check ^= value
    return [head] + body + [~check & 0xFFFFFF]


def parse_packet(pixels, overflow=False):
    """Return the packet's writes, or None for a bad packet."""
    if overflow or len(pixels) < 2:
        return None
    head = pixels[0]
    count = head & 0xF
    if head >> 16 != PACKET_CODE or (head >> 4) & 0xFFF != 0 or not 1 <= count <= 4:
        return None
    if len(pixels) != count + 2:
        return None
    check = 0
    for value in pixels[:count + 1]:
        check ^= value
    expected = check if breakage == "packet" else ~check & 0xFFFFFF
    if pixels[count + 1] != expected:
        return None
    return [(value >> 16, value & 0xFFFF) for value in pixels[1:count + 1]]


# RUNNING DISPARITY AND ORDERED SETS

def flips_disparity(byte, k):
    if k:
        if byte != K28_5:
            raise ValueError("only K28.5 is sent")
        return True
    six = (byte & 0x1F) in UNBALANCED_6B
    four = (byte >> 5) in UNBALANCED_4B
    return six != four


def eof_set(kind, positive):
    second = 0xB5 if positive else 0x95
    if breakage == "disparity":
        second ^= 0x20
    return (K28_5, second, EOF_THIRD[kind], EOF_THIRD[kind])


class LinkStream:
    """Byte stream of one link with its running disparity, cleared only by the chip reset."""

    def __init__(self):
        self.symbols = []
        self.positive = False

    def send(self, values, k_first=False):
        for position, value in enumerate(values):
            k = k_first and position == 0
            self.symbols.append((value, k))
            if flips_disparity(value, k):
                self.positive = not self.positive

    def ordered_set(self, values):
        self.send(values, k_first=True)

    def idles(self, count, link_reset=False):
        for _ in range(count):
            self.ordered_set(LINK_RESET if link_reset else IDLE)

    def frame(self, frame):
        self.idles(MIN_IDLES)
        self.ordered_set(frame.sof)
        self.send(frame.body)
        eof = eof_set(frame.eof_kind, self.positive)
        self.ordered_set(eof)
        return eof


# FRAMES

def header_bytes(container, line, index, link, user, line_flags, ancillary):
    short, long_line, overflow = line_flags
    if ancillary:
        payload_bytes = ANCILLARY_WORDS * 8
        offset = 0
    else:
        payload_bytes = FRAME_PAYLOAD_BYTES
        offset = line * 3072 + index * 1536
    if breakage == "header":
        offset += 1
    flags = index | ancillary << 1 | short << 2 | long_line << 3 | overflow << 4
    word0 = [R_CTL, TYPE, user & 0xFF, flags] + little_endian(container & 0xFFFFFFFF, 4)
    word1 = little_endian(line, 2) + [link, 0] + little_endian(offset, 4)
    word2 = [0, 0] + little_endian(payload_bytes, 2) + [0, 0, 0, 0]
    return word0 + word1 + word2


class Frame:
    def __init__(self, link, container, line, index, ancillary, line_flags, user, payload_words):
        self.link = link
        self.container = container
        self.line = line
        self.index = index
        self.ancillary = ancillary
        self.user = user
        self.header = header_bytes(container, line, index, link, user, line_flags, ancillary)
        self.payload = [b for word in payload_words for b in word_bytes(word)]
        self.crc = crc32(self.header + self.payload)
        self.body = self.header + self.payload + little_endian(self.crc, 4)
        self.sof = SOF_I3 if ancillary else SOF_N3
        last = not ancillary and line == LINES_PER_CONTAINER - 1 and index == 1
        self.eof_kind = "t" if last else "n"

    def bytes(self):
        """SOF through the last CRC byte."""
        return list(self.sof) + self.body


# CHIP

class LineEntry:
    def __init__(self, age, bank, container, line, words, flags, ancillary=False):
        self.age = age
        self.bank = bank
        self.container = container
        self.line = line
        self.words = words
        self.flags = flags
        self.ancillary = ancillary
        self.frames = 1 if ancillary else 2
        self.reissues = 0
        self.credited = set()

    def payload(self, index):
        size = ANCILLARY_WORDS if self.ancillary else FRAME_WORDS
        part = self.words[index * size:(index + 1) * size]
        return part + [0] * (size - len(part))


class LinkState:
    def __init__(self):
        self.state = "quiet"
        self.credits = 0
        self.uncredited = deque()
        self.in_progress = None


class Issue:
    def __init__(self, frame, entry, eof):
        self.frame = frame
        self.entry = entry
        self.reissue = entry.reissues
        self.eof = eof


class Chip:
    """Transaction model: runs and credit events in, issued frames per link out."""

    def __init__(self):
        self.streams = [LinkStream() for _ in range(LINKS)]
        self.issued = [[] for _ in range(LINKS)]
        self.vsync = False
        self.chip_reset()

    # RESETS

    def chip_reset(self):
        self.registers = {TIMEOUT: 16, USER: 0, IRQ_MASK: 0}
        for stream in self.streams:
            stream.positive = False
        self.datapath_reset()

    def datapath_reset(self):
        self.pixel_reset()
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.flags = 0
        self.line_number = 0
        self.container = 0
        self.free_banks = set(range(SRAM_BANKS))
        self.snapshot_free = True
        self.age = 0
        self.new_lines = deque()
        self.reissue_lines = []
        self.links = [LinkState() for _ in range(LINKS)]
        self.round_robin = 0

    def pixel_reset(self):
        self.frame_start = False

    def lane_reset(self, link):
        self._link_down(link)

    def restart(self, link):
        self._link_down(link)
        self.links[link].state = "quiet"

    # PIXEL INPUT

    def set_vsync(self, level):
        if self.vsync and not level:
            self.frame_start = True
        self.vsync = level

    def pixel_run(self, pixels, dropped=(), cut=False):
        """One run of pix_de high. dropped: word or entry indices lost to a full pixel FIFO.
        cut: a pixel path reset arrives after the line's first word reached the writer."""
        if self.vsync:
            self._config_run(pixels, overflow=bool(dropped))
        else:
            self._line_run(pixels, set(dropped), cut)

    def _count(self, name, flag=0):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF
        self.flags |= flag

    def _line_run(self, pixels, dropped, cut):
        frame_start = self.frame_start
        self.frame_start = False
        words = pack_line(pixels)
        kept = [word for index, word in enumerate(words) if index not in dropped]

        # A run that lost its first word is never opened by the writer.
        if 0 in dropped:
            self._count("overflows", FLAG_OVERFLOW)
            return

        line, bank = self._line_start(frame_start)
        if cut:
            if bank is not None:
                self.free_banks.add(bank)
            self.pixel_reset()
            return

        if dropped:
            self._count("overflows", FLAG_OVERFLOW)
        if bank is None:
            return
        count = min(len(kept), LINE_WORDS)
        long_line = len(kept) > LINE_WORDS
        short = count < LINE_WORDS
        self._count("lines_written")
        if short:
            self._count("short_lines", FLAG_LINE_LENGTH)
        if long_line:
            self._count("long_lines", FLAG_LINE_LENGTH)
        entry = LineEntry(self._next_age(), bank, self.container, line, kept[:count],
                          (int(short), int(long_line), int(bool(dropped))))
        self.new_lines.append(entry)
        self._schedule()

    def _line_start(self, frame_start):
        if frame_start and self.line_number != 0:
            self.container = (self.container + 1) & 0xFFFFFFFF
            self.line_number = 0
        line = self.line_number
        self.line_number = min(line + 1, LINES_PER_CONTAINER)
        if line >= LINES_PER_CONTAINER:
            self._count("lines_dropped", FLAG_LINE_DROPPED)
            return line, None
        if line == 0:
            self._ancillary_request()
        if not self.free_banks:
            self._count("lines_dropped", FLAG_LINE_DROPPED)
            return line, None
        bank = min(self.free_banks)
        self.free_banks.remove(bank)
        return line, bank

    def _next_age(self):
        self.age += 1
        return self.age

    # CONFIGURATION

    def _config_run(self, pixels, overflow):
        if overflow:
            self._count("overflows", FLAG_OVERFLOW)
        writes = parse_packet(pixels, overflow)
        if writes is None:
            self._count("bad_packets", FLAG_BAD_CONFIG)
            return
        self._count("good_packets")
        for address, data in writes:
            self._write_register(address, data)

    def _write_register(self, address, data):
        if address == TIMEOUT:
            self.registers[TIMEOUT] = data & 0xFFFF
        elif address in (USER, IRQ_MASK):
            self.registers[address] = data & 0xFF
        elif address == IRQ_CLEAR:
            self.flags &= ~data & 0xFF
        elif address == RESET:
            if data & 0x02:
                self.datapath_reset()
                return
            if data & 0x01:
                self.pixel_reset()
            for link in range(LINKS):
                if data >> (2 + link) & 1:
                    self.lane_reset(link)
        elif address == RESTART:
            for link in range(LINKS):
                if data >> link & 1:
                    self.restart(link)

    def irq(self):
        return bool(self.flags & self.registers[IRQ_MASK])

    # STATUS SNAPSHOT

    def snapshot_words(self):
        c = self.counters
        up_mask = sum(1 << n for n, link in enumerate(self.links) if link.state == "up")
        return [
            c["lines_written"] | c["lines_dropped"] << 16 | c["short_lines"] << 32 | c["long_lines"] << 48,
            c["overflows"] | c["good_packets"] << 16 | c["bad_packets"] << 32 | c["lines_reissued"] << 48,
            c["link_down_events"] | c["credit_errors"] << 16 | c["frames_sent"] << 32 | c["containers_started"] << 48,
            self.flags | up_mask << 8 | self.registers[TIMEOUT] << 16 | self.registers[USER] << 32,
        ] + [0] * 12

    def _ancillary_request(self):
        if self.snapshot_free:
            self.snapshot_free = False
            entry = LineEntry(self._next_age(), SRAM_BANKS, self.container, 0,
                              self.snapshot_words(), (0, 0, 0), ancillary=True)
            self.new_lines.append(entry)
            self._schedule()
        else:
            self.flags |= FLAG_ANCILLARY_SKIPPED
        self._count("containers_started")

    # LINKS AND CREDITS

    def link_up(self, link):
        """End of the quiet period: the credit input was low for one full timeout."""
        state = self.links[link]
        if state.state == "quiet":
            state.state = "up"
            state.credits = LINK_CREDITS
            self._schedule()

    def credit(self, link):
        state = self.links[link]
        if state.state != "up":
            return
        if not state.uncredited:
            self._count("credit_errors", FLAG_CREDIT_ERROR)
            return
        entry, index = state.uncredited.popleft()
        state.credits += 1
        entry.credited.add(index)
        if len(entry.credited) == entry.frames:
            self._free(entry)
        self._schedule()

    def timeout(self, link):
        state = self.links[link]
        if state.state == "up" and state.uncredited:
            self._link_down(link)

    def _free(self, entry):
        if entry.ancillary:
            self.snapshot_free = True
        else:
            self.free_banks.add(entry.bank)

    def _link_down(self, link):
        state = self.links[link]
        if state.state == "up":
            self._count("link_down_events", FLAG_LINK_DOWN)
        entries = []
        for entry, _ in state.uncredited:
            if entry not in entries:
                entries.append(entry)
        if state.in_progress is not None and state.in_progress not in entries:
            entries.append(state.in_progress)
        for entry in entries:
            entry.credited.clear()
            entry.reissues += 1
            self.reissue_lines.append(entry)
            self._count("lines_reissued")
        self.reissue_lines.sort(key=lambda e: e.age)
        state.state = "down"
        state.credits = 0
        state.uncredited.clear()
        state.in_progress = None
        self._schedule()

    # SCHEDULER

    def _next_ready(self):
        if self.reissue_lines:
            return self.reissue_lines[0]
        if self.new_lines:
            return self.new_lines[0]
        return None

    def _pick_link(self):
        for step in range(LINKS):
            link = (self.round_robin + step) % LINKS
            state = self.links[link]
            if state.state == "up" and state.in_progress is None and state.credits > 0:
                return link
        return None

    def _issue(self, link, entry, index):
        state = self.links[link]
        state.credits -= 1
        state.uncredited.append((entry, index))
        frame = Frame(link, entry.container, entry.line, index, entry.ancillary, entry.flags,
                      self.registers[USER], entry.payload(index))
        eof = self.streams[link].frame(frame)
        self.issued[link].append(Issue(frame, entry, eof))
        self._count("frames_sent")
        state.in_progress = entry if index + 1 < entry.frames else None

    def _schedule(self):
        progress = True
        while progress:
            progress = False
            for link, state in enumerate(self.links):
                if state.state == "up" and state.in_progress is not None and state.credits > 0:
                    self._issue(link, state.in_progress, 1)
                    progress = True
            entry = self._next_ready()
            link = self._pick_link() if entry is not None else None
            if link is not None:
                if self.reissue_lines and entry is self.reissue_lines[0]:
                    self.reissue_lines.pop(0)
                else:
                    self.new_lines.popleft()
                self.round_robin = (link + 1) % LINKS
                self._issue(link, entry, 0)
                progress = True


# CROSSCHECK CASE

def crosscheck_chip():
    chip = Chip()
    chip.chip_reset()
    chip.set_vsync(True)
    chip.pixel_run(config_packet([(TIMEOUT, 4), (USER, 0xA5)]))
    chip.set_vsync(False)
    for link in range(LINKS):
        chip.link_up(link)
    for line in range(2):
        chip.pixel_run(pattern_line(0, line))
    return chip


def crosscheck_frames(chip):
    entries = {}
    for link in range(LINKS):
        for issue in chip.issued[link]:
            if not issue.entry.ancillary:
                entries[issue.entry.line] = issue.entry
    frames = []
    for link in range(LINKS):
        for line in (0, 1):
            entry = entries[line]
            for index in (0, 1):
                frames.append(Frame(link, entry.container, line, index, False, entry.flags,
                                    chip.registers[USER], entry.payload(index)))
    return frames


def crosscheck_lines():
    chip = crosscheck_chip()
    lines = ["// generated by model/vtx_model.py crosscheck"]
    for frame in crosscheck_frames(chip):
        lines += ["%02x" % value for value in frame.bytes()]
    return lines


def write_crosscheck():
    CROSSCHECK_FILE.parent.mkdir(parents=True, exist_ok=True)
    CROSSCHECK_FILE.write_text("\n".join(crosscheck_lines()) + "\n")
    print("wrote %s" % CROSSCHECK_FILE)


# SELFTEST

def selftest():
    results = []

    def check(name, condition):
        results.append((name, bool(condition)))

    # CRC
    check("crc32 check value", crc32(b"123456789") == 0xCBF43926)

    # pattern values
    check("pattern p(0,0,1)", pix(0, 0, 1) == 0x08D12D)
    check("pattern p(3,767,1023)", pix(3, 767, 1023) == 0x46502E)
    words = pack_line(pattern_line(0, 0))
    check("packing 1024 pixels", len(words) == LINE_WORDS)
    check("packing byte order", words[0] & 0xFFFFFFFFFFFF == 0x08D12D << 24)
    check("packing pads a partial word", pack_line([0x030201, 0x060504, 0x090807])
          == [0x0807060504030201, 0x09])

    # disparity
    for kind in ("n", "t", "a"):
        for positive in (False, True):
            stream = LinkStream()
            stream.positive = positive
            eof = eof_set(kind, positive)
            stream.ordered_set(eof)
            check("EOF%s from RD%s ends negative" % (kind, "+" if positive else "-"), not stream.positive)
    stream = LinkStream()
    stream.ordered_set(SOF_N3)
    check("SOFn3 from RD- leaves RD+", stream.positive)
    stream.send([0x00])
    check("D0.0 keeps RD", stream.positive)
    check("EOFn after RD+ is BC B5 D5 D5", eof_set("n", stream.positive) == (0xBC, 0xB5, 0xD5, 0xD5))
    stream.send([0x03])
    check("D3.0 flips RD", not stream.positive)
    check("EOFn after RD- is BC 95 D5 D5", eof_set("n", stream.positive) == (0xBC, 0x95, 0xD5, 0xD5))
    for start in (False, True):
        stream = LinkStream()
        stream.positive = start
        stream.idles(3)
        check("IDLE keeps RD%s" % ("+" if start else "-"), stream.positive == start)
    stream = LinkStream()
    stream.idles(2, link_reset=True)
    check("LR from RD- ends RD-", not stream.positive)

    # header and frame layout
    header = header_bytes(0x01020304, 5, 1, 2, 0xA5, (1, 0, 1), False)
    check("header length", len(header) == 24)
    check("header word 0", header[:8] == [0x44, 0x61, 0xA5, 0x15, 0x04, 0x03, 0x02, 0x01])
    check("header word 1", header[8:16] == [0x05, 0x00, 0x02, 0x00, 0x00, 0x42, 0x00, 0x00])
    check("header word 2", header[16:24] == [0, 0, 0x00, 0x06, 0, 0, 0, 0])
    header = header_bytes(7, 0, 0, 3, 0, (0, 0, 0), True)
    check("ancillary header", header[3] == 0x02 and header[8:16] == [0, 0, 3, 0, 0, 0, 0, 0]
          and header[18:20] == [0x80, 0x00])
    frame = Frame(0, 0, 767, 1, False, (0, 0, 0), 0, [0] * FRAME_WORDS)
    check("video frame is 1568 bytes before EOF", len(frame.bytes()) == 1568)
    check("payload starts at byte 28", frame.bytes()[28:36] == [0] * 8 and frame.bytes()[4] == R_CTL)
    check("CRC at bytes 1564-1567", frame.bytes()[1564:] == little_endian(zlib.crc32(bytes(frame.body[:-4])), 4))
    check("frame 1 of line 767 ends EOFt", frame.eof_kind == "t")
    check("line cost 3192 link cycles", 2 * (len(frame.bytes()) + 4 + 4 * MIN_IDLES) == 3192)

    # configuration packet
    packet = config_packet([(TIMEOUT, 4), (USER, 0xA5)])
    check("packet words", packet == [0xC30002, 0x000004, 0x0100A5, 0x3DFF5C])
    check("packet accepted", parse_packet(packet) == [(TIMEOUT, 4), (USER, 0xA5)])
    check("bad check rejected", parse_packet(packet[:-1] + [packet[-1] ^ 1]) is None)
    check("long run rejected", parse_packet(packet + [0]) is None)
    check("overflow rejected", parse_packet(packet, overflow=True) is None)

    # scheduler: credits, timeout and reissue
    chip = Chip()
    chip.link_up(0)
    chip.link_up(1)
    chip.set_vsync(True)
    chip.set_vsync(False)
    for line in range(3):
        chip.pixel_run(pattern_line(0, line))
    lines_on = [[(i.frame.line, i.frame.index, i.frame.ancillary) for i in chip.issued[n]] for n in range(2)]
    check("round robin with the ancillary frame first",
          lines_on == [[(0, 0, True), (1, 0, False), (1, 1, False)],
                       [(0, 0, False), (0, 1, False), (2, 0, False), (2, 1, False)]])
    for _ in range(4):
        chip.credit(1)
    check("banks freed after every credit", chip.free_banks == set(range(SRAM_BANKS)) - {1})
    chip.credit(1)
    check("credit with an empty list is an error", chip.counters["credit_errors"] == 1)
    chip.timeout(0)
    check("timeout reissues the link's lines", chip.counters["lines_reissued"] == 2
          and chip.links[0].state == "down")
    check("reissued lines go to link 1 oldest first",
          [(i.frame.line, i.frame.ancillary, i.reissue) for i in chip.issued[1][4:]]
          == [(0, True, 1), (1, False, 1), (1, False, 1)])
    chip.restart(0)
    chip.credit(0)
    check("credits ignored while quiet", chip.counters["credit_errors"] == 1)
    check("link-down counted once", chip.counters["link_down_events"] == 1)

    # configuration and numbering
    chip = Chip()
    chip.set_vsync(True)
    chip.pixel_run(config_packet([(USER, 1), (USER, 2), (IRQ_MASK, 0x08)]))
    check("last write to one register wins", chip.registers[USER] == 2)
    chip.pixel_run(config_packet([(USER, 3)])[:-1] + [0])
    check("bad packet sets FLAGS bit 3 and irq", chip.flags == FLAG_BAD_CONFIG and chip.irq())
    chip.pixel_run(config_packet([(RESET, 0x02), (USER, 9)]))
    check("writes after a datapath reset still apply", chip.registers[USER] == 9
          and chip.counters["good_packets"] == 0 and not chip.irq())
    chip.set_vsync(False)
    chip.pixel_run(pattern_line(0, 0, 8))
    check("no frame issued while every link is quiet", not any(chip.issued))
    for link in range(LINKS):
        chip.link_up(link)
    chip.credit(0)
    chip.set_vsync(True)
    chip.set_vsync(False)
    chip.pixel_run(pattern_line(1, 0, 8))
    ancillary = [i for n in range(LINKS) for i in chip.issued[n] if i.frame.ancillary]
    check("frame start after a line starts container 1",
          [i.frame.container for i in ancillary] == [0, 1])
    check("snapshot counts containers before its own",
          [i.entry.words[2] >> 48 for i in ancillary] == [0, 1])
    check("short lines stored and flagged", chip.counters["short_lines"] == 2
          and chip.flags & FLAG_LINE_LENGTH)
    chip.set_vsync(True)
    chip.set_vsync(False)
    chip.pixel_run(pattern_line(2, 0, 8))
    check("held snapshot skips the ancillary frame", chip.flags & FLAG_ANCILLARY_SKIPPED)
    chip = Chip()
    chip.pixel_run(pattern_line(0, 0), cut=True)
    check("cut line frees its bank and keeps its number", 0 in chip.free_banks and chip.line_number == 1)
    chip.pixel_run(pattern_line(0, 1), dropped={5})
    chip.pixel_run(pattern_line(0, 2), dropped={0})
    entry = chip.new_lines[-1]
    check("overflow line stored short and flagged", entry.line == 1 and entry.flags == (1, 0, 1)
          and len(entry.words) == LINE_WORDS - 1)
    check("run without its first word is not a line", chip.counters["overflows"] == 2
          and chip.counters["lines_written"] == 1)
    chip = Chip()
    numbers = [chip._line_start(False)[0] for _ in range(LINES_PER_CONTAINER + 2)]
    check("line number stops at 768", numbers[-3:] == [767, 768, 768]
          and chip.counters["lines_dropped"] == LINES_PER_CONTAINER + 2 - SRAM_BANKS)

    # crosscheck file
    if CROSSCHECK_FILE.exists():
        check("crosscheck file matches the model", CROSSCHECK_FILE.read_text().splitlines() == crosscheck_lines())
    else:
        check("crosscheck file present", False)

    failed = [name for name, passed in results if not passed]
    for name, passed in results:
        print("%s  %s" % ("PASS" if passed else "FAIL", name))
    print("%d checks, %d failed" % (len(results), len(failed)))
    return 1 if failed else 0


def main():
    global breakage
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("crosscheck", "selftest"))
    parser.add_argument("--break", dest="breakage", choices=("crc", "disparity", "header", "packet"),
                        help="inject one fault into the model (selftest must then fail)")
    arguments = parser.parse_args()
    breakage = arguments.breakage
    if arguments.command == "crosscheck":
        if breakage:
            parser.error("--break is for selftest only")
        write_crosscheck()
        return 0
    return selftest()


if __name__ == "__main__":
    sys.exit(main())
