# ----------------------------------------------------------------------------
# tosb_model.py  Port-level reference model of the staging buffer
# ----------------------------------------------------------------------------
from collections import deque
from dataclasses import dataclass, field

# ============================================================================
# Sizes and encodings
# ============================================================================
READ_LATENCY = 5
REGION_ROWS = 128
WORDS_PER_ROW = 8
DESC_DEPTH = 4
ACC_ROWS = 128
ACC_LANES = 8
E4M3 = 0
E2M1 = 1
BYTES_PER_ROW = {E4M3: 132, E2M1: 136}
GROUP_ROWS = {E4M3: 8, E2M1: 4}
COUNT_MAX = 0xFFFF

ID_VALUE = 0x0B5B0002
IDCODE_VALUE = 0x20B5B001
REG_ID = 0x000
REG_BIST_CTRL = 0x004
REG_BIST_STATUS = 0x008
REG_BIST_FAIL = 0x00C
REG_BIST_CYCLES = 0x010
REG_FRAME_ERRORS = 0x014

MASK128 = (1 << 128) - 1


class ModelError(Exception):
    pass


# ============================================================================
# Address map
# ============================================================================
def element_location(region, row, word):
    """Bank and bank row of element word `word` of `row` in `region`."""
    bank = 4 * region + (word & 3)
    bank_row = ((row & 0x7F) << 1) | ((word >> 2) & 1)
    return bank, bank_row


def port_location(port, addr):
    """Port 0 (A) reads region A, port 1 (B) region B; addr is {row, word}."""
    return element_location(port, (addr >> 3) & 0x7F, addr & 7)


def scale_tile(region):
    return region


# ============================================================================
# Copy shape and unpack
# ============================================================================
def copy_beats(rows, fmt):
    group = GROUP_ROWS[fmt]
    return rows * 4 + (rows + group - 1) // group


def done_bytes(rows, fmt, framing_error=False):
    if framing_error:
        return 0
    return rows * BYTES_PER_ROW[fmt]


def scale_word(fmt, scale_beat, row_offset):
    """Scale word of the row `row_offset` rows into its group."""
    beat_bytes = [(scale_beat >> (8 * i)) & 0xFF for i in range(32)]
    word = 0
    for w in range(WORDS_PER_ROW):
        if fmt == E4M3:
            value = beat_bytes[4 * row_offset + w // 2]
        else:
            value = beat_bytes[8 * row_offset + w]
        word |= value << (8 * w)
    return word


def beat_layout(fmt, rows, index):
    """Kind of beat `index` of a copy: ('scale', group) or ('element', j)."""
    group = GROUP_ROWS[fmt]
    full = 1 + 4 * group
    g, position = divmod(index, full)
    if position == 0:
        return "scale", g
    return "element", g * group * 4 + position - 1


@dataclass
class Descriptor:
    base: int
    rows: int
    fmt: int
    group: int
    copy_id: int = 0

    @classmethod
    def from_pins(cls, base, rows_minus_one, fmt, group):
        return cls(base & 0xFF, (rows_minus_one & 0x7F) + 1, fmt & 1, group & 0xF)


@dataclass
class ElementWrite:
    region: int
    row: int
    word: int
    data: int
    copy_id: int


@dataclass
class ScaleWrite:
    region: int
    row: int
    data: int
    copy_id: int


@dataclass
class Completion:
    copy_id: int
    group: int
    bytes: int


# ============================================================================
# Intake: queue, framing, unpack and completions
# ============================================================================
class Intake:
    def __init__(self):
        self.reset()

    def reset(self):
        self.queue = deque()
        self.active = None
        self.index = 0
        self.scale_beat = 0
        self.dropping = False
        self.ended = deque()
        self.frame_errors = 0
        self.next_id = 0

    # Descriptor queue
    def queue_full(self):
        waiting = len(self.queue) + len(self.ended) + (self.active is not None)
        return waiting >= DESC_DEPTH

    def accept_descriptor(self, descriptor):
        if self.queue_full():
            raise ModelError("descriptor accepted with the queue full")
        descriptor.copy_id = self.next_id
        self.next_id += 1
        self.queue.append(descriptor)

    def beat_allowed(self):
        return self.dropping or self.active is not None or bool(self.queue)

    # The tail dropped after a missing smem_last belongs to no copy
    def copies_open(self):
        return self.active is not None or bool(self.queue) or bool(self.ended)

    # Beats
    def accept_beat(self, data, last):
        if self.dropping:
            if last:
                self.dropping = False
            return []
        if self.active is None:
            if not self.queue:
                raise ModelError("beat accepted with no copy active")
            self.active = self.queue.popleft()
            self.index = 0

        copy = self.active
        writes = []
        kind, number = beat_layout(copy.fmt, copy.rows, self.index)
        if kind == "scale":
            self.scale_beat = data
        else:
            writes = self._element_writes(copy, number, data)
        self.index += 1

        # A copy ends at its descriptor's final beat or at an earlier
        # smem_last, and never waits for the beats after its count
        total = copy_beats(copy.rows, copy.fmt)
        if last and self.index < total:
            self._end(framing_error=True)
        elif not last and self.index == total:
            self.dropping = True
            self._end(framing_error=True)
        elif last:
            self._end(framing_error=False)
        return writes

    def _element_writes(self, copy, j, data):
        region = (copy.base >> 7) & 1
        row_offset = j // 4
        row = ((copy.base & 0x7F) + row_offset) % REGION_ROWS
        pair = j % 4
        writes = [
            ElementWrite(region, row, 2 * pair, data & MASK128, copy.copy_id),
            ElementWrite(region, row, 2 * pair + 1, (data >> 128) & MASK128, copy.copy_id),
        ]
        if pair == 0:
            in_group = row_offset % GROUP_ROWS[copy.fmt]
            writes.append(ScaleWrite(region, row, scale_word(copy.fmt, self.scale_beat, in_group),
                                     copy.copy_id))
        return writes

    def _end(self, framing_error):
        copy = self.active
        if framing_error:
            self.frame_errors = min(self.frame_errors + 1, COUNT_MAX)
        self.ended.append(Completion(copy.copy_id, copy.group,
                                     done_bytes(copy.rows, copy.fmt, framing_error)))
        self.active = None
        self.index = 0

    # A FRAME_ERRORS clear keeps the error counted at its own edge
    def clear_frame_errors(self, error_at_edge=False):
        self.frame_errors = int(error_at_edge)

    # Completions come in copy order, after the copy's final beat
    def complete(self, group, count):
        if not self.ended:
            raise ModelError("completion with no ended copy")
        expected = self.ended.popleft()
        if (group, count) != (expected.group, expected.bytes):
            raise ModelError(f"completion {group}/{count}, expected "
                             f"{expected.group}/{expected.bytes}")
        return expected


# ============================================================================
# Element and scale storage with old or new data per word
# ============================================================================
class Store:
    """Values a read may return: the committed one or any pending write."""

    def __init__(self):
        self.committed = {}
        self.pending = {}

    def write(self, key, value, copy_id):
        self.pending.setdefault(key, []).append((copy_id, value))

    def commit(self, copy_id):
        for key in list(self.pending):
            entries = self.pending[key]
            done = [value for cid, value in entries if cid <= copy_id]
            if done:
                self.committed[key] = done[-1]
            rest = [(cid, value) for cid, value in entries if cid > copy_id]
            if rest:
                self.pending[key] = rest
            else:
                del self.pending[key]

    def allowed(self, key):
        """None stands for an unwritten (unknown) word."""
        values = {self.committed.get(key)}
        values.update(value for _, value in self.pending.get(key, []))
        return values

    def clear(self):
        self.committed.clear()
        self.pending.clear()


# ============================================================================
# Accumulators
# ============================================================================
class Accumulators:
    def __init__(self):
        self.rows = [[None] * ACC_LANES for _ in range(ACC_ROWS)]

    def read(self, row):
        return list(self.rows[row & 0x7F])

    def write(self, row, mask, data):
        for lane in range(ACC_LANES):
            if (mask >> lane) & 1:
                self.rows[row & 0x7F][lane] = (data >> (32 * lane)) & 0xFFFFFFFF

    def clear(self):
        for row in self.rows:
            row[:] = [None] * ACC_LANES


def pack_lanes(lanes):
    """256-bit value of a row, or None if any lane is unknown."""
    if any(lane is None for lane in lanes):
        return None
    value = 0
    for index, lane in enumerate(lanes):
        value |= lane << (32 * index)
    return value


# ============================================================================
# Registers seen over APB (BIST abstract)
# ============================================================================
@dataclass
class BistStatus:
    busy: bool = False
    done: bool = False
    passed: bool = False
    fail: int = 0
    cycles: int = 0


def apb_read(address, status, frame_errors):
    """(prdata, pslverr) of an APB read."""
    offset = address & 0xFFC
    if offset == REG_ID:
        return ID_VALUE, 0
    if offset == REG_BIST_CTRL:
        return 0, 0
    if offset == REG_BIST_STATUS:
        return int(status.busy) | int(status.done) << 1 | int(status.passed) << 2, 0
    if offset == REG_BIST_FAIL:
        return status.fail & 0x3FFF, 0
    if offset == REG_BIST_CYCLES:
        return status.cycles & 0xFFFF, 0
    if offset == REG_FRAME_ERRORS:
        return frame_errors & 0xFFFF, 0
    return 0, 1


def apb_write_clears(address):
    """True if an APB write to address clears the frame error count."""
    return address & 0xFFC == REG_FRAME_ERRORS


def tap_status(status):
    return (int(status.busy) | int(status.done) << 1 | int(status.passed) << 2
            | (status.fail & 0x3FFF) << 3)


# ============================================================================
# Cycle model at the core ports
# ============================================================================
@dataclass
class Pending:
    """A read in flight: the values its pins may show in its return cycle."""
    cycle: int
    kind: str
    data: object = None
    scale: object = None
    last: bool = False


@dataclass
class Drain:
    row: int
    left: int


@dataclass
class Inputs:
    core_rst_n: int = 1
    smem_valid: int = 0
    smem_ready: int = 0
    smem_last: int = 0
    smem_data: int = 0
    smem_desc_valid: int = 0
    smem_desc_ready: int = 0
    smem_desc_base: int = 0
    smem_desc_rows: int = 0
    smem_desc_fmt: int = 0
    smem_desc_group: int = 0
    smem_done_valid: int = 0
    smem_done_group: int = 0
    smem_done_bytes: int = 0
    arr_a_valid: int = 0
    arr_a_addr: int = 0
    arr_b_valid: int = 0
    arr_b_addr: int = 0
    arr_acc_rd_en: int = 0
    arr_acc_rd_addr: int = 0
    arr_acc_wr_en: int = 0
    arr_acc_wr_addr: int = 0
    arr_acc_wr_mask: int = 0
    arr_acc_wr_data: int = 0
    arr_drain_valid: int = 0
    arr_drain_row: int = 0
    arr_drain_rows: int = 0


@dataclass
class Outputs:
    arr_ready: int = 0
    arr_drain_ready: int = 0
    arr_a_rvalid: int = 0
    arr_a_data: object = field(default_factory=set)
    arr_a_scale: object = field(default_factory=set)
    arr_b_rvalid: int = 0
    arr_b_data: object = field(default_factory=set)
    arr_b_scale: object = field(default_factory=set)
    arr_acc_rd_valid: int = 0
    arr_drain_data_valid: int = 0
    arr_drain_last: int = 0
    arr_acc_rd_data: object = None


class Tosb:
    """Core-clock behaviour at the ports, one call per cycle.

    smem_ready, smem_desc_ready and the completion pins depend on the bank
    traffic, so they are inputs here and the model checks that they are legal.
    Operand data and scale come back as sets of allowed values (old or new
    before the copy's completion, new after it); everything on the
    accumulator side is exact.
    """

    def __init__(self, scan_mode=0):
        self.scan_mode = scan_mode
        self.cycle_count = 0
        self.sync = [0, 0]
        self.intake = Intake()
        self.elements = Store()
        self.scales = Store()
        self.acc = Accumulators()
        self.bist_request = False
        self.bist_own = False
        self.returns = {}
        self.out = Outputs()
        self.drain = None

    def internal_reset_n(self, core_rst_n):
        return core_rst_n if self.scan_mode else self.sync[1]

    # Copy intake
    def _copy_cycle(self, pins, reset_n):
        if not reset_n:
            if pins.smem_ready or pins.smem_desc_ready or pins.smem_done_valid:
                raise ModelError("intake handshake or completion in core reset")
            self.intake.reset()
            return

        if pins.smem_done_valid:
            finished = self.intake.complete(pins.smem_done_group, pins.smem_done_bytes)
            self.elements.commit(finished.copy_id)
            self.scales.commit(finished.copy_id)

        if pins.smem_desc_ready and (self.intake.queue_full() or self.bist_request):
            raise ModelError("smem_desc_ready high with the queue full or BIST requested")
        if pins.smem_ready and not self.intake.beat_allowed():
            raise ModelError("smem_ready high with no copy active")

        if pins.smem_desc_valid and pins.smem_desc_ready:
            self.intake.accept_descriptor(Descriptor.from_pins(
                pins.smem_desc_base, pins.smem_desc_rows,
                pins.smem_desc_fmt, pins.smem_desc_group))
        if pins.smem_valid and pins.smem_ready:
            for write in self.intake.accept_beat(pins.smem_data, pins.smem_last):
                if isinstance(write, ElementWrite):
                    key = (write.region, write.row, write.word)
                    self.elements.write(key, write.data, write.copy_id)
                else:
                    self.scales.write((write.region, write.row), write.data, write.copy_id)

    def _operand_read(self, port, addr):
        row = (addr >> 3) & 0x7F
        word = addr & 7
        data = self.elements.allowed((port, row, word))
        scale = set()
        for value in self.scales.allowed((port, row)):
            scale.add(None if value is None else (value >> (8 * word)) & 0xFF)
        return data, scale

    # Accumulator port and drain
    def _acc_cycle(self, pins, accept, reset_n):
        now = self.cycle_count
        array_read = accept and pins.arr_acc_rd_en
        if array_read:
            self.returns.setdefault(now + READ_LATENCY, {})["acc"] = Pending(
                now, "acc", pack_lanes(self.acc.read(pins.arr_acc_rd_addr)))

        if reset_n and self.out.arr_drain_ready and pins.arr_drain_valid:
            self.drain = Drain(pins.arr_drain_row & 0x7F, (pins.arr_drain_rows & 0x7F) + 1)

        # A drain row takes each cycle with no array read
        finishing = False
        if self.drain is not None and not array_read:
            self.drain.left -= 1
            last = self.drain.left == 0
            self.returns.setdefault(now + READ_LATENCY, {})["drain"] = Pending(
                now, "drain", pack_lanes(self.acc.read(self.drain.row)), last=last)
            self.drain.row = (self.drain.row + 1) % ACC_ROWS
            if last:
                self.drain = None
                finishing = True

        # Writes are seen by reads issued in a later cycle
        if accept and pins.arr_acc_wr_en:
            self.acc.write(pins.arr_acc_wr_addr, pins.arr_acc_wr_mask, pins.arr_acc_wr_data)
        return finishing

    # One cycle
    def cycle(self, pins):
        now = self.cycle_count
        out = self.out
        reset_n = self.internal_reset_n(pins.core_rst_n)
        accept = bool(out.arr_ready)

        self._copy_cycle(pins, reset_n)

        for port, valid, addr in ((0, pins.arr_a_valid, pins.arr_a_addr),
                                  (1, pins.arr_b_valid, pins.arr_b_addr)):
            if accept and valid:
                data, scale = self._operand_read(port, addr)
                self.returns.setdefault(now + READ_LATENCY, {})[port] = Pending(
                    now, "operand", data, scale)

        finishing = self._acc_cycle(pins, accept, reset_n)

        # Edge: synchronizer and output registers
        self.sync = [pins.core_rst_n, self.sync[0]]
        nxt = Outputs()
        if reset_n:
            nxt.arr_ready = int(not self.bist_request and not self.bist_own)
            # The final row is arbitrated a cycle after its slot, so
            # arr_drain_ready rises two cycles after that slot.
            nxt.arr_drain_ready = int(self.drain is None and not finishing
                                      and not self.bist_request)
        else:
            self.drain = None
            self.returns.clear()

        returning = self.returns.pop(now + 1, {})
        for port, prefix in ((0, "arr_a_"), (1, "arr_b_")):
            if port in returning:
                setattr(nxt, prefix + "rvalid", 1)
                setattr(nxt, prefix + "data", returning[port].data)
                setattr(nxt, prefix + "scale", returning[port].scale)
        if "acc" in returning:
            nxt.arr_acc_rd_valid = 1
            nxt.arr_acc_rd_data = returning["acc"].data
        elif "drain" in returning:
            nxt.arr_drain_data_valid = 1
            nxt.arr_drain_last = int(returning["drain"].last)
            nxt.arr_acc_rd_data = returning["drain"].data

        self.out = nxt
        self.cycle_count += 1
        return out

    @property
    def frame_errors(self):
        return self.intake.frame_errors

    # BIST, abstract: the core only sees the request and the ownership
    def bist_begin(self):
        self.bist_request = True

    def bist_take(self):
        if self.intake.copies_open():
            raise ModelError("BIST took the macros before every accepted copy completed")
        self.bist_own = True
        self.bist_request = False
        self.elements.clear()
        self.scales.clear()
        self.acc.clear()

    def bist_release(self):
        self.bist_own = False
