# ============================================================================
# rhe_model.py : reference model of the rehoming engine at its ports
# ============================================================================

from dataclasses import dataclass, field

# command codes
OP_MOVE       = 1
OP_FLUSH      = 2
OP_INVALIDATE = 3

# completion status codes
STATUS_OK            = 0
STATUS_TAG_ABSENT    = 1
STATUS_FRAME_BUSY    = 2
STATUS_COUNT_FULL    = 3
STATUS_ENTRY_CHANGED = 4
STATUS_LAST_REF      = 5
STATUS_BAD_OP        = 6

# sizes and fixed latencies
LINES_PER_FRAME      = 64
ENTRIES_PER_BUCKET   = 8
GROUP_LIMIT          = 4
COMPLETION_DEPTH     = 8
COMMAND_DEPTH        = 4
LOCK_ENTRIES         = 32
FRONT_END_ENTRIES    = 30
LOCK_ANSWER_CYCLES   = 3
REDIRECT_CYCLES      = 5
LANDING_SLOTS        = 129
FILL_TAG             = 128
DRAIN_UNIT_CYCLES    = 16
COUNT_LIMIT          = 255
ID_VALUE             = 0x52484501

# register offsets
REG_ID           = 0x000
REG_BKT_BASE     = 0x004
REG_DRAIN_TIME   = 0x008
REG_STATUS       = 0x00C
REG_RD_CREDITS   = 0x010
REG_CPL_COUNT    = 0x014
REG_CPL_ID       = 0x018
REG_CPL_OLD      = 0x01C
REG_CPL_NEW      = 0x020
REG_CPL_POP      = 0x024
REG_MBIST_CTRL   = 0x028
REG_MBIST_STATUS = 0x02C
REG_MBIST_SEL    = 0x030
REG_MBIST_FAIL   = 0x034


# ============================================================================
# Words and addresses
# ============================================================================

@dataclass(frozen=True)
class Entry:
    tag:   int = 0
    frame: int = 0
    count: int = 0

    def encode(self):
        return (self.tag << 36) | (self.frame << 8) | self.count


EMPTY = Entry()


def decode_entry(word):
    return Entry(tag=(word >> 36) & 0xFFFFFFF, frame=(word >> 8) & 0xFFFFFFF, count=word & 0xFF)


def encode_bucket(entries):
    line = 0
    for index, entry in enumerate(entries):
        line |= entry.encode() << (64 * index)
    return line


def decode_bucket(line):
    return [decode_entry((line >> (64 * index)) & ((1 << 64) - 1)) for index in range(ENTRIES_PER_BUCKET)]


@dataclass(frozen=True)
class Command:
    op:     int
    id:     int
    bucket: int = 0
    tag:    int = 0
    frame:  int = 0

    def encode(self):
        return (self.op << 92) | (self.id << 84) | (self.bucket << 60) | (self.tag << 32) | self.frame


def decode_command(word):
    return Command(op=(word >> 92) & 0xF, id=(word >> 84) & 0xFF, bucket=(word >> 60) & 0xFFFFFF,
                   tag=(word >> 32) & 0xFFFFFFF, frame=word & 0xFFFFFFF)


def bucket_address(bkt_base, bucket):
    return ((bkt_base & 0x3FF) << 24) | (bucket & 0xFFFFFF)


def line_address(frame, line):
    return ((frame & 0xFFFFFFF) << 6) | (line & 0x3F)


@dataclass(frozen=True)
class Completion:
    id:     int
    status: int
    old:    int = 0
    new:    int = 0

    def encode(self):
        return (self.id << 60) | (self.status << 56) | (self.old << 28) | self.new


# ============================================================================
# Bucket steps
# ============================================================================

def find_tag(entries, tag):
    for index, entry in enumerate(entries):
        if entry.count != 0 and entry.tag == tag:
            return index
    return None


def prepare_member(entries, command, live_old):
    """Step 1 for one member: returns (status, old frame); changes entries."""
    index = find_tag(entries, command.tag)
    if index is None:
        return STATUS_TAG_ABSENT, 0
    entry = entries[index]
    if entry.frame == command.frame or entry.frame in live_old or command.frame in live_old:
        return STATUS_FRAME_BUSY, entry.frame
    if entry.count == COUNT_LIMIT:
        return STATUS_COUNT_FULL, entry.frame
    entries[index] = Entry(entry.tag, entry.frame, entry.count + 1)
    return STATUS_OK, entry.frame


def prepare_group(line, members, live_old):
    """Step 1 for a group: returns (new line, [(status, old)], written)."""
    entries = decode_bucket(line)
    live = set(live_old)
    results = []
    for command in members:
        status, old = prepare_member(entries, command, live)
        if status == STATUS_OK:
            live.add(old)
        results.append((status, old))
    new_line = encode_bucket(entries)
    return new_line, results, new_line != line


def commit_member(entries, tag, old, new):
    """Step 4 for one member: returns its final status; changes entries."""
    for index, entry in enumerate(entries):
        if entry.count != 0 and entry.tag == tag and entry.frame == old:
            if entry.count == 1:
                entries[index] = EMPTY
                return STATUS_LAST_REF
            entries[index] = Entry(entry.tag, new, entry.count - 1)
            return STATUS_OK
    return STATUS_ENTRY_CHANGED


def commit_group(line, members):
    """Step 4 for a group; members are (tag, old, new) of the accepted ones."""
    entries = decode_bucket(line)
    statuses = [commit_member(entries, tag, old, new) for tag, old, new in members]
    new_line = encode_bucket(entries)
    return new_line, statuses, new_line != line


def form_groups(commands):
    """Consecutive MOVEs of one bucket, up to four, as the queue offers them."""
    groups = []
    for command in commands:
        last = groups[-1] if groups else None
        if (command.op == OP_MOVE and last is not None and last[0].op == OP_MOVE
                and last[0].bucket == command.bucket and len(last) < GROUP_LIMIT):
            last.append(command)
        else:
            groups.append([command])
    return groups


# ============================================================================
# Command stream with every slot still live at each prepare
# ============================================================================

class Engine:
    """In-order command model for streams whose outcomes do not depend on
    when a slot drains: every allocated slot counts as live at each later
    prepare, and commits run after all prepares, group by group."""

    def __init__(self, bkt_base, image):
        self.bkt_base    = bkt_base
        self.image       = dict(image)
        self.completions = {}
        self.writes      = []

    def bucket_line(self, bucket):
        return self.image.get(bucket_address(self.bkt_base, bucket), 0)

    def write_bucket(self, bucket, line):
        address = bucket_address(self.bkt_base, bucket)
        self.image[address] = line
        self.writes.append((address, line))

    def run(self, commands):
        live_old = set()
        pending  = []
        for group in form_groups(commands):
            head = group[0]
            if head.op == OP_FLUSH:
                self.commit_pending(pending)
                pending = []
                live_old.clear()
                self.completions[head.id] = Completion(head.id, STATUS_OK)
                continue
            if head.op == OP_INVALIDATE:
                self.completions[head.id] = Completion(head.id, STATUS_OK)
                continue
            if head.op != OP_MOVE:
                self.completions[head.id] = Completion(head.id, STATUS_BAD_OP)
                continue
            line, results, written = prepare_group(self.bucket_line(head.bucket), group, live_old)
            if written:
                self.write_bucket(head.bucket, line)
            accepted = []
            for command, (status, old) in zip(group, results):
                if status == STATUS_OK:
                    live_old.add(old)
                    accepted.append((command, old))
                else:
                    self.completions[command.id] = Completion(command.id, status, old, command.frame)
            if accepted:
                pending.append(accepted)
        self.commit_pending(pending)
        return self.completions

    def commit_pending(self, pending):
        for accepted in pending:
            bucket = accepted[0][0].bucket
            members = [(command.tag, old, command.frame) for command, old in accepted]
            line, statuses, written = commit_group(self.bucket_line(bucket), members)
            if written:
                self.write_bucket(bucket, line)
            for (command, old), status in zip(accepted, statuses):
                self.completions[command.id] = Completion(command.id, status, old, command.frame)


# ============================================================================
# Redirect answers
# ============================================================================

@dataclass
class SlotUse:
    """One use of a tracker slot, as seen at the ports.  Cycles count the
    rising clk edges at which a transfer took place; the drain starts at the
    commit's bucket write, or at the last line write when none was seen."""
    old:          int
    new:          int
    writes:       dict = field(default_factory=dict)
    drain:        int = 0
    commit_write: int = None
    freed_after:  int = None

    def last_write(self):
        if len(self.writes) < LINES_PER_FRAME:
            return None
        return max(self.writes.values())

    def surely_live(self, cycle):
        last = self.last_write()
        if last is None:
            return True
        start = self.commit_write if self.commit_write is not None else last
        return cycle < start + self.drain

    def freed_before(self, cycle):
        return self.freed_after is not None and self.freed_after <= cycle

    def answers_moved(self, line, cycle):
        """Section 5: moved only for a line written before the lookup, and
        never in a cycle in which a line of this slot is written."""
        written = self.writes.get(line)
        if written is None or written >= cycle:
            return False
        return cycle not in self.writes.values()


def redirect_answers(uses, address, accepted):
    """Answers allowed for a lookup accepted at cycle `accepted`: returns
    (allowed set of (address, moved), whether the answer is fixed)."""
    frame = address >> 6
    line  = address & 0x3F
    allowed  = {(address, 0)}
    required = None
    for use in uses:
        if use.old != frame or use.freed_before(accepted):
            continue
        answer = (line_address(use.new, line), 1) if use.answers_moved(line, accepted) else (address, 0)
        allowed.add(answer)
        if use.surely_live(accepted):
            required = answer
    if required is not None:
        return {required}, True
    return allowed, False


# ============================================================================
# Lock table
# ============================================================================

class LockTable:
    """Cycle model of the lock table.  A claim accepted in cycle c is
    resolved in c against the table and the grants of the cycle before; the
    front end wins a same-cycle tie on one bucket unless the engine has
    reserved it with a refused claim; answers leave at c + 3."""

    def __init__(self):
        self.front_end = set()
        self.engine    = set()
        self.reserved  = set()
        self.answers   = []

    def step(self, cycle, front_claim=None, engine_claim=None, front_release=None, engine_release=None):
        if front_release is not None:
            self.front_end.discard(front_release)
        if engine_release is not None:
            self.engine.discard(engine_release)
        engine_first = engine_claim is not None and engine_claim in self.reserved
        engine_ok = self.claim_engine(engine_claim) if engine_first else None
        front_ok = None
        if front_claim is not None:
            front_ok = (front_claim not in self.front_end and front_claim not in self.engine
                        and front_claim not in self.reserved
                        and len(self.front_end) < FRONT_END_ENTRIES)
            if front_ok:
                self.front_end.add(front_claim)
            self.answers.append((cycle + LOCK_ANSWER_CYCLES, front_ok))
        if engine_claim is not None and not engine_first:
            engine_ok = self.claim_engine(engine_claim)
        return front_ok, engine_ok

    def claim_engine(self, bucket):
        ok = (bucket not in self.front_end and bucket not in self.engine
              and len(self.engine) < LOCK_ENTRIES - FRONT_END_ENTRIES)
        if ok:
            self.engine.add(bucket)
            self.reserved.discard(bucket)
        else:
            self.reserved.add(bucket)
        return ok

    def holders(self, bucket):
        return int(bucket in self.front_end) + int(bucket in self.engine)


# ============================================================================
# Read credits
# ============================================================================

class CreditCounter:
    """Credits held by the controller: none after reset, one more per credit
    pulse, one fewer per read beat, never above the landing slots."""

    def __init__(self):
        self.held = 0

    def step(self, credit, beat):
        if beat and self.held == 0:
            raise ValueError("read beat sent without a credit")
        self.held += int(credit) - int(beat)
        if self.held > LANDING_SLOTS:
            raise ValueError("more credits returned than landing slots")
        return self.held
