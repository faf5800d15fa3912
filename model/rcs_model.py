# ============================================================================
# rcs_model.py  Transaction-level reference model of the scheduler
# ============================================================================

from collections import deque

SLOTS        = 64
BUCKETS      = 256
WAYS         = 4
QUEUES       = 16
QUEUE_DEPTH  = 128
CHANNELS     = 16
DIES         = 8
DIE_CREDITS  = 16
PARTITIONS   = 4
LANES        = 2
WINDOW_DEPTH = 8

PKT_READ      = 0x1
PKT_CFG_WRITE = 0x2
PKT_CFG_READ  = 0x3
CPL_READ      = 0b01
CPL_CFG       = 0b10

REG_ID          = 0x000
REG_CONTROL     = 0x001
REG_AGE_LIMIT   = 0x002
REG_STATUS      = 0x003
REG_DROP_COUNT0 = 0x004
REG_BAD_PACKETS = 0x008
REG_BIST_STATUS = 0x010
REG_BIST_FAIL   = 0x011
BLOCK_ID        = 0x5243_5301
AGE_LIMIT_RESET = 0x10


class ModelError(Exception):
    """Stimulus or observed output breaks a rule of the interface."""


class NotModelled(Exception):
    """Behaviour that the model leaves to the testbench."""


def field(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


# Packet and word builders

def read_packet(queue, key_tag, channel, die, row=0, sectors=1, flags=0):
    return (PKT_READ << 124 | queue << 120 | key_tag << 104 | channel << 100
            | die << 97 | row << 73 | sectors << 69 | flags << 66)


def cfg_write_packet(address, data):
    return PKT_CFG_WRITE << 124 | address << 32 | data


def cfg_read_packet(address):
    return PKT_CFG_READ << 124 | address << 32


def done_event(reorder_tag, slot, die, result):
    return reorder_tag << 41 | slot << 35 | die << 32 | result


def read_completion(reorder_tag, result):
    return CPL_READ << 62 | reorder_tag << 51 | result


def bucket_of(key_tag):
    return (key_tag ^ (key_tag >> 8)) & 0xFF


# Cycle-level arbitration rules

def bank_port_grant(bist=False, write=False, issue=False, refill=False):
    for name, asked in (("bist", bist), ("write", write),
                        ("issue", issue), ("refill", refill)):
        if asked:
            return name
    return None


class ReorderArbiter:
    """Completion crossbar into the eight reorder banks, one cycle per call."""

    def __init__(self):
        self.pointer = [0] * 8

    def cycle(self, completions, drain_tag=None):
        granted = set()
        written = set()
        for bank in range(8):
            asking = [p for p, tag in completions.items() if tag & 7 == bank]
            if not asking:
                continue
            order = sorted(asking, key=lambda p: (p - self.pointer[bank]) % PARTITIONS)
            granted.add(order[0])
            written.add(bank)
            self.pointer[bank] = (order[0] + 1) % PARTITIONS
        drain_read = drain_tag is not None and (drain_tag & 7) not in written
        return granted, drain_read


# Key slot map

class SlotMap:

    def __init__(self):
        self.ways          = [[(False, 0)] * WAYS for _ in range(BUCKETS)]
        self.tag           = [0] * SLOTS
        self.valid         = [False] * SLOTS
        self.pins          = [0] * SLOTS
        self.alloc_pointer = 0
        self.repl_pointer  = 0

    def hit(self, key_tag):
        for valid, slot in self.ways[bucket_of(key_tag)]:
            if valid and self.valid[slot] and self.tag[slot] == key_tag:
                return slot
        return None

    def free_slot(self):
        for step in range(SLOTS):
            slot = (self.alloc_pointer + step) % SLOTS
            if self.pins[slot] == 0:
                return slot
        return None

    def take(self, key_tag):
        """Pin a slot for key_tag, return (slot, retired slot or None)."""
        slot = self.hit(key_tag)
        if slot is not None:
            self.pins[slot] += 1
            return slot, None

        slot   = self.free_slot()
        bucket = bucket_of(key_tag)
        ways   = self.ways[bucket]
        live   = [valid and self.valid[s] and bucket_of(self.tag[s]) == bucket
                  for valid, s in ways]
        if all(live):
            way = self.repl_pointer
            self.repl_pointer = (self.repl_pointer + 1) % WAYS
        else:
            way = live.index(False)

        retired = slot if self.valid[slot] else None
        ways[way]           = (True, slot)
        self.tag[slot]      = key_tag
        self.valid[slot]    = True
        self.pins[slot]     = 1
        self.alloc_pointer  = (slot + 1) % SLOTS
        return slot, retired

    def release(self, slot):
        if self.pins[slot] == 0:
            raise ModelError(f"pin count of slot {slot} would underflow")
        self.pins[slot] -= 1


# Partition

class Read:

    def __init__(self, reorder_tag, slot, key_tag, entry, index):
        self.reorder_tag = reorder_tag
        self.slot        = slot
        self.key_tag     = key_tag
        self.entry       = entry
        self.index       = index
        self.refilling   = False


class Die:

    def __init__(self, window_depth):
        self.window_depth = window_depth
        self.window       = []
        self.overflow     = deque()
        self.free_index   = list(range(DIE_CREDITS))
        self.age          = 0
        self.busy         = False
        self.busy_tag     = 0
        self.busy_slot    = 0

    def arrive(self, read):
        # A refill in flight holds its window position, so arrivals stay behind it
        if len(self.window) < self.window_depth and not self.overflow:
            self.window.append(read)
        else:
            self.overflow.append(read)

    def eligible(self):
        return [r for r in self.window if not r.refilling]

    def finish_refills(self):
        for read in self.window:
            read.refilling = False

    def leave(self, read):
        self.window.remove(read)
        self.free_index.append(read.index)
        self.free_index.sort()
        if self.overflow:
            refill = self.overflow.popleft()
            refill.refilling = True
            self.window.append(refill)


class Partition:

    def __init__(self, window_depth):
        self.dies            = [[Die(window_depth) for _ in range(DIES)] for _ in range(4)]
        self.die_pointer     = [0] * 4
        self.lane_slot       = [None] * LANES
        self.lane_pointer    = 0
        self.lane_ready      = [True] * LANES
        self.lane_rotation   = [0] * LANES
        self.holding         = [None] * 4
        self.sent            = []
        self.drop_count      = 0
        self.forward_pointer = 0

    def matches(self, read):
        return [lane for lane in range(LANES) if self.lane_slot[lane] == read.slot]

    def send_lanes(self):
        """One cycle of per-lane arbitration over the holding registers."""
        for lane in range(LANES):
            if not self.lane_ready[lane]:
                continue
            waiting = [c for c in range(4) if self.holding[c] and self.holding[c][0] == lane]
            if not waiting:
                continue
            channel = min(waiting, key=lambda c: (c - self.lane_rotation[lane]) % 4)
            request = self.holding[channel][1]
            self.holding[channel]     = None
            self.lane_rotation[lane]  = (channel + 1) % 4
            self.lane_slot[lane]      = field(request, 21, 16)
            self.sent.append((lane, request))

    def retire(self, slot):
        for lane in range(LANES):
            if self.lane_slot[lane] == slot:
                self.lane_slot[lane] = None


# Scheduler

class Scheduler:

    def __init__(self, window_depth=WINDOW_DEPTH, bist_mode=False):
        self.bist_mode     = bist_mode
        self.slot_map      = SlotMap()
        self.partitions    = [Partition(window_depth) for _ in range(PARTITIONS)]
        self.credits       = [DIE_CREDITS] * (CHANNELS * DIES)
        self.next_seq      = [0] * QUEUES
        self.head          = [0] * QUEUES
        self.occupancy     = [0] * QUEUES
        self.done_flag     = [False] * (QUEUES * QUEUE_DEPTH)
        self.result        = [0] * (QUEUES * QUEUE_DEPTH)
        self.drain_pointer = 0
        self.cfg_response  = None
        self.age_limit     = AGE_LIMIT_RESET
        self.bad_packets   = 0
        self.march_started = False
        self.refused       = None
        self.stall_reason  = None
        self.retired       = []
        self.checker       = OrderChecker()

    # Intake

    def host_packet(self, packet):
        """Offer one packet, True when it transfers and False when intake stalls."""
        if self.refused is not None and packet != self.refused:
            raise ModelError("host packet changed while it waited for ready")

        self.stall_reason = self._stall(packet)
        if self.stall_reason:
            self.refused = packet
            return False
        self.refused = None

        kind    = field(packet, 127, 124)
        address = field(packet, 43, 32)
        if kind == PKT_READ and not self.bist_mode:
            self._accept_read(packet)
        elif kind == PKT_CFG_WRITE:
            self._write_register(address, field(packet, 31, 0))
        elif kind == PKT_CFG_READ:
            self.cfg_response = CPL_CFG << 62 | address << 32 | self.read_register(address)
        else:
            self.bad_packets = min(self.bad_packets + 1, 0xFFFF)
        return True

    def _stall(self, packet):
        kind = field(packet, 127, 124)
        if kind == PKT_CFG_READ and self.cfg_response is not None:
            return "configuration read outstanding"
        if kind != PKT_READ or self.bist_mode:
            return None
        queue   = field(packet, 123, 120)
        channel = field(packet, 103, 100)
        die     = field(packet, 99, 97)
        if self.occupancy[queue] == QUEUE_DEPTH:
            return "queue full"
        if self.credits[channel * DIES + die] == 0:
            return "no die credit"
        if all(self.slot_map.pins):
            return "all slots pinned"
        return None

    def _accept_read(self, packet):
        queue   = field(packet, 123, 120)
        key_tag = field(packet, 119, 104)
        channel = field(packet, 103, 100)
        die     = field(packet, 99, 97)

        slot, retired = self.slot_map.take(key_tag)
        if retired is not None:
            self.retired.append(retired)
            for partition in self.partitions:
                partition.retire(retired)

        reorder_tag = queue << 7 | self.next_seq[queue]
        self.next_seq[queue]   = (self.next_seq[queue] + 1) % QUEUE_DEPTH
        self.occupancy[queue] += 1
        self.credits[channel * DIES + die] -= 1

        entry = (reorder_tag << 53 | slot << 47 | key_tag << 31
                 | field(packet, 96, 73) << 7 | field(packet, 72, 69) << 3 | field(packet, 68, 66))
        target = self.partitions[channel >> 2].dies[channel & 3][die]
        index  = target.free_index.pop(0)
        target.arrive(Read(reorder_tag, slot, key_tag, entry, index))
        self.checker.submitted(reorder_tag)

    # Selector

    def turn(self, channel):
        """The channel's turn with chan_ready high, giving its descriptor or None."""
        partition = self.partitions[channel >> 2]
        local     = channel & 3
        dies      = partition.dies[local]
        if partition.holding[local] is not None:
            return None

        for die in dies:
            die.finish_refills()

        choices = {}
        for number, die in enumerate(dies):
            eligible = die.eligible()
            if die.busy or not eligible:
                continue
            aged     = die.age >= self.age_limit
            matching = [r for r in eligible if partition.matches(r)]
            if aged:
                choices[number] = (2, eligible[0])
            elif matching:
                choices[number] = (1, matching[0])
            else:
                choices[number] = (0, eligible[0])
        if not choices:
            return None

        best   = max(rank for rank, _ in choices.values())
        start  = partition.die_pointer[local]
        number = min((d for d, (rank, _) in choices.items() if rank == best),
                     key=lambda d: (d - start) % DIES)
        read   = choices[number][1]
        partition.die_pointer[local] = (number + 1) % DIES

        for other in choices:
            die = dies[other]
            if other == number and read is die.window[0]:
                die.age = 0
            else:
                die.age = min(die.age + 1, 255)

        lanes = partition.matches(read)
        if lanes:
            lane = lanes[0]
        else:
            lane = partition.lane_pointer
            partition.lane_pointer ^= 1

        die = dies[number]
        die.leave(read)
        die.busy      = True
        die.busy_tag  = read.reorder_tag
        die.busy_slot = read.slot
        self.credits[channel * DIES + number] += 1

        descriptor = lane << 67 | number << 64 | read.entry
        request    = local << 33 | read.reorder_tag << 22 | read.slot << 16 | read.key_tag
        partition.holding[local] = (lane, request)
        partition.send_lanes()
        return descriptor

    # Done events and completions

    def done_cycle(self, partition_number, events):
        """Done events of one partition accepted in one cycle, {channel: event}."""
        partition = self.partitions[partition_number]
        accepted  = []
        for local in sorted(events, key=lambda c: (c - partition.forward_pointer) % 4):
            event = events[local]
            tag   = field(event, 51, 41)
            slot  = field(event, 40, 35)
            die   = partition.dies[local][field(event, 34, 32)]
            if not die.busy or die.busy_tag != tag:
                partition.drop_count = min(partition.drop_count + 1, 0xFFFF)
                continue
            if slot != die.busy_slot:
                raise ModelError(f"done event for tag {tag:#x} names slot {slot}, not {die.busy_slot}")
            die.busy = False
            accepted.append((local, tag, slot, field(event, 31, 0)))

        for local, tag, slot, result in accepted:
            partition.forward_pointer = (local + 1) % 4
            self.slot_map.release(slot)
            self.result[tag]    = result
            self.done_flag[tag] = True
            self.checker.completed(tag, result)
        return [tag for _, tag, _, _ in accepted]

    def done(self, channel, event):
        return self.done_cycle(channel >> 2, {channel & 3: event})

    def drain(self):
        """Next word on host_cpl, or None when no queue has a done head."""
        if self.cfg_response is not None:
            word, self.cfg_response = self.cfg_response, None
            return word
        for step in range(QUEUES):
            queue = (self.drain_pointer + step) % QUEUES
            tag   = queue << 7 | self.head[queue]
            if self.occupancy[queue] and self.done_flag[tag]:
                self.done_flag[tag]   = False
                self.head[queue]      = (self.head[queue] + 1) % QUEUE_DEPTH
                self.occupancy[queue] -= 1
                self.drain_pointer    = (queue + 1) % QUEUES
                return read_completion(tag, self.result[tag])
        return None

    # Configuration registers

    def read_register(self, address):
        if address in (REG_BIST_STATUS, REG_BIST_FAIL) and self.march_started:
            raise NotModelled("march results come from the macro models")
        status = int(all(self.slot_map.pins)) | int(self.bist_mode) << 1
        values = {REG_ID:          BLOCK_ID,
                  REG_AGE_LIMIT:   self.age_limit,
                  REG_STATUS:      status,
                  REG_BAD_PACKETS: self.bad_packets}
        for p in range(PARTITIONS):
            values[REG_DROP_COUNT0 + p] = self.partitions[p].drop_count
        return values.get(address, 0)

    def _write_register(self, address, data):
        if address == REG_AGE_LIMIT:
            self.age_limit = data & 0xFF
        elif address == REG_CONTROL and data & 1 and self.bist_mode:
            self.march_started = True


# Order checker for observed completion words

class OrderChecker:
    """Holds observed host_cpl words to the per-queue order rules."""

    def __init__(self):
        self.expected = [deque() for _ in range(QUEUES)]
        self.results  = {}

    def submitted(self, reorder_tag):
        self.expected[reorder_tag >> 7].append(reorder_tag)

    def completed(self, reorder_tag, result):
        self.results[reorder_tag] = result

    def observe(self, word):
        if field(word, 63, 62) != CPL_READ:
            return
        tag   = field(word, 61, 51)
        queue = tag >> 7
        if not self.expected[queue] or self.expected[queue][0] != tag:
            head = self.expected[queue][0] if self.expected[queue] else None
            raise ModelError(f"queue {queue} returned tag {tag:#x}, expected {head}")
        if tag not in self.results:
            raise ModelError(f"tag {tag:#x} returned before its done event")
        if self.results.pop(tag) != field(word, 31, 0):
            raise ModelError(f"tag {tag:#x} returned with a wrong result")
        self.expected[queue].popleft()
