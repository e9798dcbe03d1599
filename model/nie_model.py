from dataclasses import dataclass, field

PAGE = 0x1000
DRIVES = 16
SQ_ENTRIES = 32
CQ_ENTRIES = 32
CID_SLOTS = 32
LISTS = 32
LIST_ENTRIES = 64
MAX_PAGES = LIST_ENTRIES + 1
COUNTER_MAX = 0xFFFF

# STATUS FIELDS
STATUS_INVALID_FIELD = 0x4002
STATUS_SQ_DELETION = 0x0008
STATUS_INVALID_NAMESPACE = 0x400B
STATUS_PRP_OFFSET = 0x4013

# WINDOW
DRIVE_SPAN = 0x2000
SQ_OFFSET = 0x0000
LIST_OFFSET = 0x0C00
LIST_BYTES = 0x200
CQ_OFFSET = 0x1000
SQE_BYTES = 64
CQE_BYTES = 16
BEAT_BYTES = 32


def list_address(window_base, index):
    return window_base + DRIVE_SPAN * (index // 2) + LIST_OFFSET + LIST_BYTES * (index % 2)


def cid_value(generation, slot):
    return ((generation & 0xFF) << 5) | (slot & 0x1F)


@dataclass
class Command:
    tag: int
    drive: int
    opcode: int
    nsid: int
    slba: int
    nlb: int
    reserved: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            tag=word & 0xFFFF,
            drive=(word >> 16) & 0xF,
            opcode=(word >> 20) & 0xFF,
            reserved=(word >> 28) & 0xF,
            nsid=(word >> 32) & 0xFFFFFFFF,
            slba=(word >> 64) & 0xFFFFFFFFFFFF,
            nlb=(word >> 112) & 0xFFFF,
        )

    def encode(self):
        return (self.tag & 0xFFFF) \
            | (self.drive & 0xF) << 16 \
            | (self.opcode & 0xFF) << 20 \
            | (self.reserved & 0xF) << 28 \
            | (self.nsid & 0xFFFFFFFF) << 32 \
            | (self.slba & 0xFFFFFFFFFFFF) << 64 \
            | (self.nlb & 0xFFFF) << 112

    @property
    def direction(self):
        return self.opcode & 0x3

    @property
    def has_list(self):
        return self.direction != 0


@dataclass
class ScatterEntry:
    address: int
    length: int
    last: bool = False

    @classmethod
    def decode(cls, word):
        return cls(address=word & (2**64 - 1),
                   length=(word >> 64) & 0xFFFFFFFF,
                   last=bool((word >> 96) & 1))

    def encode(self):
        return self.address | self.length << 64 | int(self.last) << 96


@dataclass
class Verdict:
    ok: bool
    status: int = 0
    prp1: int = 0
    prp2: int = 0
    pages: list = field(default_factory=list)

    @property
    def list_entries(self):
        return self.pages[1:] if len(self.pages) > 2 else []

    @property
    def needs_list(self):
        return self.ok and len(self.pages) > 2


@dataclass
class Completion:
    tag: int
    status: int
    engine: bool
    dw0: int = 0

    @property
    def word(self):
        return self.tag | self.status << 16 | int(self.engine) << 31 | self.dw0 << 32


@dataclass
class Doorbell:
    address: int
    data: int
    strobe: int


# PRP BUILD

def entry_pages(entry):
    first = entry.address - entry.address % PAGE
    end = entry.address + entry.length
    pages = [entry.address]
    page = first + PAGE
    while page < end:
        pages.append(page)
        page += PAGE
    return pages


def shape_ok(entries):
    for index, entry in enumerate(entries):
        if entry.address % 4 or entry.length % 4:
            return False
        if index > 0 and entry.address % PAGE:
            return False
        if index < len(entries) - 1 and (entry.address + entry.length) % PAGE:
            return False
    return True


def build_prp(entries, nlb, sector_4k, list_base=0):
    """Verdict of the PRP builder; list_base is the address PRP2 takes when a list is used."""
    if not entries:
        raise ValueError("a scatter list has at least one entry")
    for entry in entries:
        if entry.length == 0:
            raise ValueError("scatter entry of zero length")

    if not shape_ok(entries):
        return Verdict(False, STATUS_PRP_OFFSET)

    sector = PAGE if sector_4k else 512
    total = sum(entry.length for entry in entries)
    pages = [page for entry in entries for page in entry_pages(entry)]
    if total != (nlb + 1) * sector or len(pages) > MAX_PAGES:
        return Verdict(False, STATUS_INVALID_FIELD)

    if len(pages) == 1:
        prp2 = 0
    elif len(pages) == 2:
        prp2 = pages[1]
    else:
        prp2 = list_base
    return Verdict(True, 0, pages[0], prp2, pages)


# SUBMISSION ENTRY

def assemble_sqe(command, cid, prp1, prp2):
    sqe = bytearray(SQE_BYTES)
    sqe[0] = command.opcode
    sqe[2:4] = cid.to_bytes(2, "little")
    sqe[4:8] = command.nsid.to_bytes(4, "little")
    sqe[24:32] = prp1.to_bytes(8, "little")
    sqe[32:40] = prp2.to_bytes(8, "little")
    sqe[40:48] = command.slba.to_bytes(8, "little")
    sqe[48:50] = command.nlb.to_bytes(2, "little")
    return bytes(sqe)


def make_cqe(cid, sq_head, status, phase, dw0=0):
    cqe = bytearray(CQE_BYTES)
    cqe[0:4] = dw0.to_bytes(4, "little")
    cqe[8:10] = sq_head.to_bytes(2, "little")
    cqe[12:14] = cid.to_bytes(2, "little")
    cqe[14:16] = ((status << 1) | (phase & 1)).to_bytes(2, "little")
    return bytes(cqe)


# ENGINE STATE

@dataclass
class Namespace:
    nsid: int = 0
    active: bool = False
    sector_4k: bool = False


@dataclass
class Slot:
    busy: bool = False
    tag: int = 0
    generation: int = 0
    list_index: int | None = None


class Drive:
    def __init__(self):
        self.enabled = False
        self.dstrd = 0
        self.doorbell_base = 0
        self.namespaces = [Namespace() for _ in range(4)]
        self.sq = [bytes(SQE_BYTES)] * SQ_ENTRIES
        self.cq = [bytes(CQE_BYTES)] * CQ_ENTRIES
        self.clear_queues()

    def clear_queues(self):
        self.sq_tail = 0
        self.sq_head = 0
        self.cq_head = 0
        self.phase = 1
        self.pending = False
        self.unrung_tail = None
        self.unrung_head = None
        self.cq = [bytes(CQE_BYTES)] * CQ_ENTRIES

    def match(self, nsid):
        for namespace in self.namespaces:
            if namespace.active and namespace.nsid == nsid:
                return namespace
        return None

    def sq_full(self):
        return (self.sq_tail + 1) % SQ_ENTRIES == self.sq_head


@dataclass
class Accepted:
    slot: int
    cid: int
    sqe: bytes
    tail: int
    list_index: int | None


@dataclass
class Waiting:
    reason: str


class Engine:
    def __init__(self, window_base=0):
        if window_base % 0x20000:
            raise ValueError("window base is 128 KiB aligned")
        self.window_base = window_base
        self.drives = [Drive() for _ in range(DRIVES)]
        self.slots = [[Slot() for _ in range(CID_SLOTS)] for _ in range(DRIVES)]
        self.generation = [0] * DRIVES
        self.list_busy = [False] * LISTS
        # Lists are taken from the two PRP pairs in turn, and the first comes from lists 0 to 15.
        self.last_pair = 1
        self.lists = [[0] * LIST_ENTRIES for _ in range(LISTS)]
        self.unexpected = 0
        self.db_errors = 0
        self.rejects = 0
        self.waiting = None

    # REGISTERS

    def configure(self, drive, namespaces=(), dstrd=0, doorbell_base=0):
        state = self.drives[drive]
        state.dstrd = dstrd
        state.doorbell_base = doorbell_base & ~0x3
        for index, (nsid, sector_4k) in enumerate(namespaces):
            state.namespaces[index] = Namespace(nsid, True, sector_4k)

    def enable(self, drive):
        self.drives[drive].enabled = True

    def disable(self, drive):
        """Clear ENABLE and flush; returns the engine completions in their order on rc_cpl."""
        self.drives[drive].enabled = False
        completions = []

        # A command of the drive that waits for SQ room, a command ID or a list gives up the wait
        if self.waiting is not None and self.waiting[0].drive == drive:
            command, _ = self.waiting
            self.waiting = None
            completions.append(self._reject(command, STATUS_SQ_DELETION))

        return completions + self._flush(drive)

    # INTAKE

    def offer(self, command, entries=()):
        """Present one command and its scatter list; returns a Completion, Accepted or Waiting."""
        if self.waiting is not None:
            raise RuntimeError("commands wait in order: resume the waiting command first")
        if command.has_list and not entries:
            raise ValueError("a data command is followed by its scatter list")
        if not command.has_list and entries:
            raise ValueError("a command without data has no scatter list")

        drive = self.drives[command.drive]
        if command.direction == 3 or command.reserved:
            return self._reject(command, STATUS_INVALID_FIELD)
        if not drive.enabled:
            return self._reject(command, STATUS_SQ_DELETION)
        namespace = drive.match(command.nsid)
        if namespace is None:
            return self._reject(command, STATUS_INVALID_NAMESPACE)

        if command.has_list:
            verdict = build_prp(list(entries), command.nlb, namespace.sector_4k)
            if not verdict.ok:
                return self._reject(command, verdict.status)
        else:
            verdict = Verdict(True)

        self.waiting = (command, verdict)
        return self.resume()

    def resume(self):
        command, verdict = self.waiting
        drive = self.drives[command.drive]
        slots = self.slots[command.drive]
        if drive.sq_full():
            return Waiting("sq_full")
        free = [index for index, slot in enumerate(slots) if not slot.busy]
        if not free:
            return Waiting("no_cid")
        list_index = None
        if verdict.needs_list:
            spare = [index for index, busy in enumerate(self.list_busy) if not busy]
            if not spare:
                return Waiting("no_list")
            other_pair = [index for index in spare if index // (LISTS // 2) != self.last_pair]
            list_index = (other_pair or spare)[0]

        self.waiting = None
        prp2 = verdict.prp2
        if list_index is not None:
            self.list_busy[list_index] = True
            self.last_pair = list_index // (LISTS // 2)
            for index, page in enumerate(verdict.list_entries):
                self.lists[list_index][index] = page
            prp2 = list_address(self.window_base, list_index)

        slot_index = free[0]
        generation = self.generation[command.drive]
        self.generation[command.drive] = (generation + 1) & 0xFF
        slots[slot_index] = Slot(True, command.tag, generation, list_index)
        cid = cid_value(generation, slot_index)

        sqe = assemble_sqe(command, cid, verdict.prp1, prp2)
        drive.sq[drive.sq_tail] = sqe
        drive.sq_tail = (drive.sq_tail + 1) % SQ_ENTRIES
        drive.unrung_tail = drive.sq_tail
        return Accepted(slot_index, cid, sqe, drive.sq_tail, list_index)

    def _reject(self, command, status):
        self.rejects = min(self.rejects + 1, COUNTER_MAX)
        return Completion(command.tag, status, True)

    # DRIVE WINDOW

    def _decode(self, offset):
        drive, local = divmod(offset % 0x20000, DRIVE_SPAN)
        if SQ_OFFSET <= local < SQ_OFFSET + SQ_ENTRIES * SQE_BYTES:
            return drive, "sq", local - SQ_OFFSET
        if LIST_OFFSET <= local < LIST_OFFSET + 2 * LIST_BYTES:
            return drive, "list", local - LIST_OFFSET
        if CQ_OFFSET <= local < CQ_OFFSET + CQ_ENTRIES * CQE_BYTES:
            return drive, "cq", local - CQ_OFFSET
        return drive, "none", 0

    def read_beat(self, offset):
        """One 32-byte read beat at a window offset; returns (data, response)."""
        offset -= offset % BEAT_BYTES
        drive, region, local = self._decode(offset)
        state = self.drives[drive]
        if region == "none":
            return bytes(BEAT_BYTES), "DECERR"
        if region == "list":
            index = 2 * drive + local // LIST_BYTES
            first = (local % LIST_BYTES) // 8
            data = b"".join(entry.to_bytes(8, "little")
                            for entry in self.lists[index][first:first + 4])
            return data, "OKAY"
        if not state.enabled:
            return bytes(BEAT_BYTES), "SLVERR"
        if region == "sq":
            entry, half = divmod(local, SQE_BYTES)
            return state.sq[entry][half:half + BEAT_BYTES], "OKAY"
        entry = local // CQE_BYTES
        return state.cq[entry] + state.cq[entry + 1], "OKAY"

    def write_beat(self, offset, data, strobe):
        """One 32-byte write beat; strobe has a bit a byte. Returns the response."""
        offset -= offset % BEAT_BYTES
        drive, region, local = self._decode(offset)
        state = self.drives[drive]
        if region == "none":
            return "DECERR"
        if region != "cq" or not state.enabled:
            return "SLVERR"
        response = "OKAY"
        entry = local // CQE_BYTES
        written = False
        for half in range(2):
            mask = (strobe >> (16 * half)) & 0xFFFF
            if mask == 0xFFFF:
                state.cq[entry + half] = bytes(data[16 * half:16 * half + 16])
                written = True
            elif mask:
                response = "SLVERR"
        if written:
            state.pending = True
        return response

    def post_cqe(self, drive, entry, cqe):
        """Write one CQE as a half beat with its 16 strobes."""
        offset = drive * DRIVE_SPAN + CQ_OFFSET + entry * CQE_BYTES
        data = bytes(16) + cqe if entry % 2 else cqe + bytes(16)
        strobe = 0xFFFF << 16 if entry % 2 else 0xFFFF
        return self.write_beat(offset, data, strobe)

    # COMPLETION SCANNER

    def scan(self, drive):
        """Consume every new-phase CQE at the drive's head; returns the drive completions."""
        state = self.drives[drive]
        state.pending = False
        completions = []
        while True:
            cqe = state.cq[state.cq_head]
            word = int.from_bytes(cqe[14:16], "little")
            if (word & 1) != state.phase:
                break
            cid = int.from_bytes(cqe[12:14], "little")
            slot_index = cid & 0x1F
            slot = self.slots[drive][slot_index]
            if cid >> 13 == 0 and slot.busy and slot.generation == (cid >> 5) & 0xFF:
                dw0 = int.from_bytes(cqe[0:4], "little")
                completions.append(Completion(slot.tag, word >> 1, False, dw0))
                self._release(drive, slot_index)
            else:
                self.unexpected = min(self.unexpected + 1, COUNTER_MAX)
            state.sq_head = int.from_bytes(cqe[8:10], "little") & 0x1F
            state.cq_head = (state.cq_head + 1) % CQ_ENTRIES
            if state.cq_head == 0:
                state.phase ^= 1
            state.unrung_head = state.cq_head
        return completions

    def scan_pending(self):
        """Serve every pending drive once, in drive order."""
        completions = []
        for drive in range(DRIVES):
            if self.drives[drive].pending and self.drives[drive].enabled:
                completions += self.scan(drive)
        return completions

    def _release(self, drive, slot_index):
        slot = self.slots[drive][slot_index]
        if slot.list_index is not None:
            self.list_busy[slot.list_index] = False
        self.slots[drive][slot_index] = Slot(generation=slot.generation)

    # DRIVE FLUSH

    def _flush(self, drive):
        state = self.drives[drive]
        completions = []
        for slot_index, slot in enumerate(self.slots[drive]):
            if slot.busy:
                completions.append(Completion(slot.tag, STATUS_SQ_DELETION, True))
                self.rejects = min(self.rejects + 1, COUNTER_MAX)
                self._release(drive, slot_index)
        state.clear_queues()
        return completions

    # DOORBELLS

    def doorbell_address(self, drive, queue):
        state = self.drives[drive]
        return state.doorbell_base + (0 if queue == "sq" else 4 << state.dstrd)

    def doorbell(self, drive, queue, value):
        address = self.doorbell_address(drive, queue)
        upper = bool(address & 0x4)
        return Doorbell(address, value << 32 if upper else value, 0xF0 if upper else 0x0F)

    def ring(self):
        """Drain every unrung value in drive order, SQ tail before CQ head."""
        writes = []
        for drive in range(DRIVES):
            state = self.drives[drive]
            if not state.enabled:
                state.unrung_tail = state.unrung_head = None
                continue
            if state.unrung_tail is not None:
                writes.append(self.doorbell(drive, "sq", state.unrung_tail))
            if state.unrung_head is not None:
                writes.append(self.doorbell(drive, "cq", state.unrung_head))
            state.unrung_tail = state.unrung_head = None
        return writes

    def doorbell_response(self, response):
        if response != "OKAY":
            self.db_errors = min(self.db_errors + 1, COUNTER_MAX)
