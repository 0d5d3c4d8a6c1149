#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bilby_model.py   Reference and queue model of the partitioner
# ------------------------------------------------------------------------------

import argparse
import collections
import multiprocessing
import random
import sys
import time
import zlib

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

LANES             = 4
PARTITIONS        = 16
BANKS             = 8
SLOTS             = 128
WINDOW            = 128
POINTER_MODULUS   = 256
SEQUENCE_MODULUS  = 1 << 16
READ_LATENCY      = 3
OUTPUT_CREDITS    = READ_LATENCY + 2
SKID_ENTRIES      = 2
MASK_32           = 0xFFFFFFFF
POLYNOMIAL        = 0xEDB88320

BURST_LENGTHS     = range(4, 125, 4)
DEFAULT_SEED      = 0
DEFAULT_COUNT     = 16
DEFAULT_BURST     = 32

# ------------------------------------------------------------------------------
# Hash
# ------------------------------------------------------------------------------

def crc_shift(value):
    crc = value & MASK_32
    for _ in range(32):
        if crc & 1:
            crc = (crc >> 1) ^ POLYNOMIAL
        else:
            crc >>= 1
    return crc


# G is linear, so the key term splits into one table per key byte
KEY_TABLES = [[crc_shift(byte << (8 * index)) for byte in range(256)]
              for index in range(4)]


def key_term(key):
    return (KEY_TABLES[0][key & 0xFF]
            ^ KEY_TABLES[1][(key >> 8) & 0xFF]
            ^ KEY_TABLES[2][(key >> 16) & 0xFF]
            ^ KEY_TABLES[3][(key >> 24) & 0xFF])


def row_crc(seed, key):
    return crc_shift(seed ^ key)


def select_partition(crc, count):
    return ((crc >> 16) * count) >> 16


def row_partition(seed_term, count, row):
    return select_partition(seed_term ^ key_term(row & MASK_32), count)

# ------------------------------------------------------------------------------
# Settings and registers
# ------------------------------------------------------------------------------

Settings = collections.namedtuple("Settings", "seed count burst_length")

ADDRESS_SEED         = 0x00
ADDRESS_PARTITIONS   = 0x04
ADDRESS_BURST_LENGTH = 0x08
ADDRESS_STATUS       = 0x0C
ADDRESS_ROWS_IN      = 0x10
ADDRESS_ROWS_OUT     = 0x14
ADDRESS_BURSTS       = 0x18
ADDRESS_BATCHES      = 0x1C
ADDRESS_STALL_CYCLES = 0x20
ADDRESS_SEQUENCE     = 0x40

OKAY   = 0b00
SLVERR = 0b10


class Registers:

    def __init__(self):
        self.reset()

    def reset(self):
        self.seed = DEFAULT_SEED
        self.count = DEFAULT_COUNT
        self.burst_length = DEFAULT_BURST

    def settings(self):
        return Settings(self.seed, self.count, self.burst_length)

    def write(self, address, data, strobe=0xF):
        if address == ADDRESS_SEED:
            mask = 0
            for byte in range(4):
                if strobe >> byte & 1:
                    mask |= 0xFF << (8 * byte)
            self.seed = (self.seed & ~mask | data & mask) & MASK_32
            return OKAY

        if address in (ADDRESS_PARTITIONS, ADDRESS_BURST_LENGTH):
            value = data & 0xFF
            if not strobe & 1:
                return SLVERR
            if address == ADDRESS_PARTITIONS:
                if not 1 <= value <= PARTITIONS:
                    return SLVERR
                self.count = value
            else:
                if value not in BURST_LENGTHS:
                    return SLVERR
                self.burst_length = value
            return OKAY

        return SLVERR

    def read(self, address, core):
        counters = {
            ADDRESS_SEED:         self.seed,
            ADDRESS_PARTITIONS:   self.count,
            ADDRESS_BURST_LENGTH: self.burst_length,
            ADDRESS_STATUS:       core.status(),
            ADDRESS_ROWS_IN:      core.rows_in,
            ADDRESS_ROWS_OUT:     core.rows_out,
            ADDRESS_BURSTS:       core.bursts,
            ADDRESS_BATCHES:      core.batches,
            ADDRESS_STALL_CYCLES: core.stall_cycles,
        }
        if address in counters:
            return counters[address] & MASK_32, OKAY
        offset = address - ADDRESS_SEQUENCE
        if 0 <= offset < 4 * PARTITIONS and offset % 4 == 0:
            return core.sequence[offset // 4], OKAY
        return 0, SLVERR

# ------------------------------------------------------------------------------
# Output beats
# ------------------------------------------------------------------------------

# rows holds lanes 0..k-1 (TKEEP all ones on them); an end beat has no rows
Beat = collections.namedtuple("Beat", "partition rows last user")


def burst_beats(partition, rows, user):
    beats = []
    for start in range(0, len(rows), LANES):
        last = start + LANES >= len(rows)
        beats.append(Beat(partition, tuple(rows[start:start + LANES]), last,
                          user and last))
    return beats


def end_beat(partition):
    return Beat(partition, (), True, True)

# ------------------------------------------------------------------------------
# Reference model, beat level
# ------------------------------------------------------------------------------

class Batch:

    def __init__(self, settings):
        self.settings = settings
        self.rows = [[] for _ in range(PARTITIONS)]
        self.closed = False


class ReferenceModel:

    def __init__(self):
        self.registers = Registers()
        self.batch_open = False
        self.batches_seen = []
        self.sequence = [0] * PARTITIONS
        self.rows_in = 0
        self.rows_out = 0
        self.bursts = 0
        self.batches = 0
        self.stall_cycles = 0

    def status(self):
        return int(self.batch_open)

    def sent(self, beat):
        """An egress beat taken at the m_axis handshake."""
        self.rows_out = (self.rows_out + len(beat.rows)) & MASK_32
        self.bursts = (self.bursts + int(beat.last)) & MASK_32

    def beat(self, rows, last):
        """An ingress beat at its port handshake: LANES rows, None for a null
        row. A batch takes the register values at its first beat."""
        if not self.batch_open:
            self.batches_seen.append(Batch(self.registers.settings()))
            self.batch_open = True
        batch = self.batches_seen[-1]
        seed_term = crc_shift(batch.settings.seed)

        for row in rows:
            if row is None:
                continue
            partition = row_partition(seed_term, batch.settings.count, row)
            batch.rows[partition].append(row)
            self.sequence[partition] = (self.sequence[partition] + 1) % SEQUENCE_MODULUS
            self.rows_in = (self.rows_in + 1) & MASK_32

        if last:
            batch.closed = True
            self.batch_open = False
            self.batches = (self.batches + 1) & MASK_32

    def expected(self, partition):
        """Expected egress of one partition: beats, and choices between two
        endings where a batch leaves no partial burst."""
        items = []
        for batch in self.batches_seen:
            rows = batch.rows[partition]
            length = batch.settings.burst_length
            active = partition < batch.settings.count
            full = len(rows) // length
            for index in range(full - 1):
                items.extend(burst_beats(partition, rows[index * length:(index + 1) * length], False))

            if not batch.closed or not active:
                if full:
                    items.extend(burst_beats(partition, rows[(full - 1) * length:full * length], False))
                continue

            remainder = rows[full * length:]
            if full and remainder:
                items.extend(burst_beats(partition, rows[(full - 1) * length:full * length], False))
                items.extend(burst_beats(partition, remainder, True))
            elif remainder:
                items.extend(burst_beats(partition, remainder, True))
            elif full:
                # The last full burst goes out either as a normal burst, with an
                # end beat after it, or as a flush burst that carries TUSER.
                last_burst = rows[(full - 1) * length:full * length]
                items.append((burst_beats(partition, last_burst, True),
                              burst_beats(partition, last_burst, False) + [end_beat(partition)]))
            else:
                items.append(end_beat(partition))
        return items


def compare_partition(expected, observed):
    errors = []
    position = 0

    def take(beats):
        return observed[position:position + len(beats)] == beats

    for item in expected:
        if isinstance(item, Beat):
            choices = ([item],)
        else:
            choices = item
        for beats in choices:
            if take(beats):
                position += len(beats)
                break
        else:
            got = observed[position] if position < len(observed) else "nothing"
            errors.append("beat %d: expected %s, got %s" % (position, choices[0][0], got))
            return errors

    if position != len(observed):
        errors.append("%d unexpected beats after %d" % (len(observed) - position, position))
    return errors


def compare_output(reference, observed_beats):
    errors = []
    streams = [[] for _ in range(PARTITIONS)]
    for beat in observed_beats:
        streams[beat.partition].append(beat)
    for partition in range(PARTITIONS):
        for error in compare_partition(reference.expected(partition), streams[partition]):
            errors.append("partition %d: %s" % (partition, error))
    return errors

# ------------------------------------------------------------------------------
# Queue model, cycle level
# ------------------------------------------------------------------------------

class ProtocolError(Exception):
    pass


class UniformSource:
    """Always valid, four rows with random keys, no TLAST."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.row_id = 0
        self.current = None

    def peek(self, cycle):
        if self.current is None:
            rows = []
            for _ in range(LANES):
                rows.append(self.row_id << 32 | self.random.getrandbits(32))
                self.row_id += 1
            self.current = (rows, False)
        return self.current

    def take(self):
        self.current = None


def rate_key(seed, index):
    """Key of the rate runs, shared with the testbench: the final mix of
    MurmurHash3 over the seed in bits 31:24 and the row index below."""
    value = (seed & 0xFF) << 24 | index & 0xFFFFFF
    value ^= value >> 16
    value = value * 0x85EBCA6B & MASK_32
    value ^= value >> 13
    value = value * 0xC2B2AE35 & MASK_32
    value ^= value >> 16
    return value


class RateSource(UniformSource):
    """Always valid, four rows with keys from rate_key, no TLAST."""

    def __init__(self, seed):
        super().__init__(seed)
        self.seed = seed

    def peek(self, cycle):
        if self.current is None:
            rows = [(self.row_id + lane + 1) << 32 | rate_key(self.seed, self.row_id + lane)
                    for lane in range(LANES)]
            self.row_id += LANES
            self.current = (rows, False)
        return self.current


class SoloSource:
    """Always valid, four rows a beat, all in one partition."""

    def __init__(self, partition, seed=DEFAULT_SEED, count=DEFAULT_COUNT):
        self.key = partition_key(partition, seed, count)
        self.row_id = 0
        self.current = None

    def peek(self, cycle):
        if self.current is None:
            rows = []
            for _ in range(LANES):
                rows.append(self.row_id << 32 | self.key)
                self.row_id += 1
            self.current = (rows, False)
        return self.current

    def take(self):
        self.current = None


def partition_key(partition, seed=DEFAULT_SEED, count=DEFAULT_COUNT):
    seed_term = crc_shift(seed)
    key = 0
    while row_partition(seed_term, count, key) != partition:
        key += 1
    return key


class ListSource:
    """Beats from a list, with random valid gaps."""

    def __init__(self, beats, gap_chance, seed):
        self.beats = collections.deque(beats)
        self.gap_chance = gap_chance
        self.random = random.Random(seed)
        self.valid = False

    def peek(self, cycle):
        if not self.beats:
            return None
        if not self.valid:
            self.valid = self.random.random() >= self.gap_chance
        return self.beats[0] if self.valid else None

    def take(self):
        self.beats.popleft()
        self.valid = False


class QueueModel:

    def __init__(self, depth=4, burst_length=DEFAULT_BURST, source=None,
                 count=DEFAULT_COUNT, seed=DEFAULT_SEED, ready_chance=1.0,
                 random_seed=1, credits=OUTPUT_CREDITS, from_read=False,
                 whole_beat=False, stop_on_error=True):
        self.depth = depth
        self.source = source if source is not None else UniformSource(random_seed)
        self.registers = Registers()
        self.registers.seed = seed
        self.registers.count = count
        self.registers.burst_length = burst_length
        self.register_writes = {}
        self.ready_random = random.Random(random_seed + 7)
        self.ready_chance = ready_chance
        self.from_read = from_read
        self.whole_beat = whole_beat
        self.stop_on_error = stop_on_error
        self.cycle = 0
        self.errors = []
        self.bad_reads = 0

        # ingress, S0 to S2
        self.port_ready = True
        self.ingress = collections.deque()
        self.hold = False
        self.batch_open = False
        self.batch_settings = self.registers.settings()
        self.stage_1 = None
        self.stage_2 = None

        # tag assigner, S3
        self.sequence = [0] * PARTITIONS
        self.free = [0] * PARTITIONS
        self.current_burst = burst_length
        self.flush = None

        # skid, bank queues, write registers, S4 and S5
        self.skid = collections.deque()
        self.queues = [collections.deque() for _ in range(BANKS)]
        self.write_register = [None] * BANKS

        # slot memory and bitmap, S6
        self.memory = [[None] * SLOTS for _ in range(PARTITIONS)]
        self.unread = [[False] * SLOTS for _ in range(PARTITIONS)]
        self.bitmap = [[False] * SLOTS for _ in range(PARTITIONS)]

        # commit and scheduler, S7 and S8
        self.commit = [0] * PARTITIONS
        self.issue = [0] * PARTITIONS
        self.read = [0] * PARTITIONS
        self.read_tag = [0] * PARTITIONS
        self.output_tag = [0] * PARTITIONS
        self.round_robin = 0
        self.candidate_ready = [False] * PARTITIONS
        self.candidate_rows = [0] * PARTITIONS
        self.candidate_user = [False] * PARTITIONS
        self.length_before = burst_length
        self.burst = None
        self.next_burst = None
        self.pending = [False] * PARTITIONS
        self.mark = [0] * PARTITIONS
        self.flush_burst = burst_length
        self.user_owed = set()
        self.flush_done = False

        # egress port, S9 and S10
        self.credits = credits
        self.read_pipe = [None] * 4
        self.output_queue = collections.deque()
        self.output_register = None
        self.output = []

        # figures
        self.rows_taken = 0
        self.rows_accepted = 0
        self.rows_sent = 0
        self.sent_by_partition = [0] * PARTITIONS
        self.stall_run = 0
        self.stall_cycles = 0

    # --------------------------------------------------------------------------
    # Checks
    # --------------------------------------------------------------------------

    def fail(self, text):
        self.errors.append("cycle %d: %s" % (self.cycle, text))
        if self.stop_on_error:
            raise ProtocolError(self.errors[-1])

    # --------------------------------------------------------------------------
    # One clk_core cycle
    # --------------------------------------------------------------------------

    def step(self):
        cycle = self.cycle
        skid_occupancy = len(self.skid)
        queue_lengths = [len(queue) for queue in self.queues]
        read_before = list(self.read)
        flush = self.flush
        self.flush = None
        flush_done = self.flush_done
        self.flush_done = False

        # egress port
        returned = 0
        if self.output_register is not None:
            if self.ready_chance >= 1.0 or self.ready_random.random() < self.ready_chance:
                beat = self.output_register
                self.output.append(beat)
                self.rows_sent += len(beat.rows)
                self.sent_by_partition[beat.partition] += len(beat.rows)
                self.output_register = None
        if self.output_register is None and self.output_queue:
            self.output_register = self.output_queue.popleft()
            returned += 1

        # The capture register feeds the output register directly when the
        # queue is empty, so the credit loop is the read latency plus two.
        capture = self.read_pipe[3]
        if capture is not None:
            if self.output_register is None:
                self.output_register = capture
                returned += 1
            else:
                self.output_queue.append(capture)
        self.read_pipe[3] = self.read_pipe[2]
        self.read_pipe[2] = self.macro_read(self.read_pipe[1])
        self.read_pipe[1] = self.read_pipe[0]
        self.read_pipe[0] = None

        # scheduler
        self.schedule(flush, read_before)

        # commit
        for partition in range(PARTITIONS):
            bits = self.bitmap[partition]
            pointer = self.commit[partition]
            for _ in range(LANES):
                slot = pointer % SLOTS
                if not bits[slot]:
                    break
                bits[slot] = False
                pointer = (pointer + 1) % POINTER_MODULUS
            self.commit[partition] = pointer

        # slot bank write side
        for bank in range(BANKS):
            entry = self.write_register[bank]
            if entry is not None:
                partition, tag, row = entry
                slot = tag % SLOTS
                if self.unread[partition][slot]:
                    self.fail("write of tag %d overwrites an unread row in partition %d slot %d"
                              % (tag, partition, slot))
                if self.bitmap[partition][slot]:
                    self.fail("bitmap bit of partition %d slot %d already set" % (partition, slot))
                self.memory[partition][slot] = (tag, row)
                self.unread[partition][slot] = True
                self.bitmap[partition][slot] = True
            queue = self.queues[bank]
            self.write_register[bank] = queue.popleft() if queue else None

        # skid to bank queues, lower lanes first
        if self.skid:
            head = self.skid[0]
            room = [self.depth - max(length - 1, 0) for length in queue_lengths]
            if self.whole_beat:
                need = [0] * BANKS
                for item in head:
                    if item is not None:
                        need[item[0]] += 1
                if any(need[bank] > room[bank] for bank in range(BANKS)):
                    room = [0] * BANKS
            for lane in range(LANES):
                item = head[lane]
                if item is not None and room[item[0]] > 0:
                    room[item[0]] -= 1
                    self.queues[item[0]].append(item[1:])
                    head[lane] = None
            if all(item is None for item in head):
                self.skid.popleft()

        # tag assigner
        accepted = self.tag_assigner(skid_occupancy)
        for partition in range(PARTITIONS):
            self.free[partition] = read_before[partition]

        # hash lanes and ingress
        if self.stage_2 is None or accepted:
            self.stage_2 = self.stage_1
            self.stage_1 = None
        hold = self.hold
        if flush_done:
            self.hold = False
        if self.stage_1 is None and self.ingress:
            head = self.ingress[0]
            if not (head[1] and hold):
                self.ingress.popleft()
                self.stage_1 = self.hash_beat(head)
                if head[1]:
                    self.hold = True
        self.ingress_port(cycle)

        self.credits += returned
        self.cycle += 1
        return accepted

    # --------------------------------------------------------------------------
    # Ingress port and batch settings
    # --------------------------------------------------------------------------

    def ingress_port(self, cycle):
        if cycle in self.register_writes:
            for address, data in self.register_writes[cycle]:
                self.registers.write(address, data)

        offered = self.source.peek(cycle)
        if offered is not None:
            if self.port_ready:
                rows, last = offered
                if not self.batch_open:
                    self.batch_settings = self.registers.settings()
                self.ingress.append((rows, last, self.batch_settings))
                self.rows_taken += sum(row is not None for row in rows)
                self.source.take()
                self.batch_open = not last
            else:
                self.stall_cycles += 1
        self.port_ready = len(self.ingress) < SKID_ENTRIES

    def hash_beat(self, beat):
        rows, last, settings = beat
        seed_term = crc_shift(settings.seed)
        lanes = []
        counts = {}
        for row in rows:
            if row is None:
                lanes.append(None)
                continue
            partition = row_partition(seed_term, settings.count, row)
            lanes.append((partition, counts.get(partition, 0), row))
            counts[partition] = counts.get(partition, 0) + 1
        return lanes, counts, last, settings

    # --------------------------------------------------------------------------
    # Tag assigner
    # --------------------------------------------------------------------------

    def tag_assigner(self, skid_occupancy):
        beat = self.stage_2
        if beat is None:
            self.stall_run = 0
            return False
        lanes, counts, last, settings = beat

        ready = skid_occupancy < SKID_ENTRIES
        if ready:
            for partition, count in counts.items():
                pointer = self.sequence[partition] % POINTER_MODULUS
                if (pointer + count - self.free[partition]) % POINTER_MODULUS > WINDOW:
                    ready = False
                    break
        if not ready:
            self.stall_run += 1
            return False
        self.stall_run = 0

        entry = [None] * LANES
        for lane, item in enumerate(lanes):
            if item is None:
                continue
            partition, prefix, row = item
            tag = (self.sequence[partition] + prefix) % SEQUENCE_MODULUS
            entry[lane] = (tag % BANKS, partition, tag, row)
        for partition, count in counts.items():
            self.sequence[partition] = (self.sequence[partition] + count) % SEQUENCE_MODULUS
            self.rows_accepted += count
        if counts:
            self.skid.append(entry)

        self.current_burst = settings.burst_length
        if last:
            marks = [sequence % POINTER_MODULUS for sequence in self.sequence]
            self.flush = (marks, settings.count, settings.burst_length)
        return True

    # --------------------------------------------------------------------------
    # Egress scheduler
    # --------------------------------------------------------------------------

    def schedule(self, flush, read_before):
        commit = self.commit

        # issue one beat of the current burst
        current_open = False
        burst = self.burst
        if burst is not None and self.credits > 0:
            partition, remaining, user = burst
            count = min(LANES, remaining)
            last = count == remaining
            self.read_pipe[0] = (partition, self.read_tag[partition], count, last, user and last)
            self.read[partition] = (self.read[partition] + count) % POINTER_MODULUS
            self.read_tag[partition] += count
            self.credits -= 1
            if last:
                current_open = True
                if user:
                    self.user_owed.discard(partition)
                    if not self.user_owed and not any(self.pending):
                        self.flush_done = True
            else:
                self.burst = (partition, remaining - count, user)
        elif burst is None:
            current_open = True

        # choice from the registered candidates, then the next candidates
        chosen = None
        if self.next_burst is None or current_open:
            chosen = self.choose()
        self.update_candidates(commit, read_before, chosen)
        if chosen is not None:
            partition, length, user = chosen
            self.issue[partition] = (self.issue[partition] + length) % POINTER_MODULUS
            if user:
                self.pending[partition] = False

        # The choice goes to the next-burst register, and reaches the current
        # burst only in the following cycle.
        if current_open:
            self.burst = self.next_burst
            self.next_burst = None
        if chosen is not None:
            self.next_burst = chosen

        # flush marks from the tag assigner
        if flush is not None:
            marks, count, burst_length = flush
            for partition in range(count):
                if self.pending[partition] or partition in self.user_owed:
                    self.fail("flush mark for partition %d while its flush is pending" % partition)
                self.pending[partition] = True
                self.mark[partition] = marks[partition]
                self.user_owed.add(partition)
            self.flush_burst = burst_length
        self.length_before = self.current_burst

    def choose(self):
        for offset in range(PARTITIONS):
            partition = (self.round_robin + offset) % PARTITIONS
            if self.candidate_ready[partition]:
                self.round_robin = (partition + 1) % PARTITIONS
                return (partition, self.candidate_rows[partition], self.candidate_user[partition])
        return None

    def update_candidates(self, commit, read_before, chosen):
        """Candidates are registered, so a choice sees them one cycle old. The
        chosen partition's candidate is formed as if its issue pointer had
        already moved by a burst."""
        for partition in range(PARTITIONS):
            issue = self.issue[partition]
            if self.from_read:
                issue = read_before[partition]
            available = (commit[partition] - issue) % POINTER_MODULUS
            if self.pending[partition]:
                left = (self.mark[partition] - self.issue[partition]) % POINTER_MODULUS
                final = left <= self.flush_burst
                rows = left if final else self.flush_burst
                ready = available >= rows
                user = final
            else:
                rows = self.current_burst
                ready = available >= rows
                user = False
            if chosen is not None and chosen[0] == partition:
                ready = (not self.pending[partition]
                         and available >= self.length_before + self.current_burst)
            self.candidate_ready[partition] = ready
            self.candidate_rows[partition] = rows
            self.candidate_user[partition] = user

    # --------------------------------------------------------------------------
    # Slot bank read side
    # --------------------------------------------------------------------------

    def macro_read(self, request):
        if request is None:
            return None
        partition, first_tag, count, last, user = request
        rows = []
        errors = len(self.errors)
        for tag in range(first_tag, first_tag + count):
            slot = tag % SLOTS
            if tag != self.output_tag[partition]:
                self.fail("partition %d reads tag %d out of order" % (partition, tag))
            self.output_tag[partition] = tag + 1
            if not self.unread[partition][slot]:
                self.fail("partition %d reads slot %d (tag %d) before it is written"
                          % (partition, slot, tag))
            stored = self.memory[partition][slot]
            if stored is None or stored[0] != tag % SEQUENCE_MODULUS:
                self.fail("partition %d slot %d holds tag %s, tag %d expected"
                          % (partition, slot, stored and stored[0], tag))
            self.unread[partition][slot] = False
            rows.append(stored[1] if stored else None)
            if len(self.errors) > errors:
                self.bad_reads += 1
                errors = len(self.errors)
        return Beat(partition, tuple(rows), last, user)

    # --------------------------------------------------------------------------
    # Runs
    # --------------------------------------------------------------------------

    def idle(self):
        return (self.stage_1 is None and self.stage_2 is None and not self.ingress
                and not self.skid and not any(self.queues)
                and all(entry is None for entry in self.write_register)
                and self.burst is None and self.next_burst is None
                and not any(self.candidate_ready) and not any(self.pending)
                and all(entry is None for entry in self.read_pipe)
                and not self.output_queue and self.output_register is None)

# ------------------------------------------------------------------------------
# Sizing and the review cases
# ------------------------------------------------------------------------------

HANG_CYCLES    = 2000
WARMUP_CYCLES  = 2000
MEASURE_CYCLES = 50000


def sustained(arguments):
    depth, burst_length, random_seed, cycles = arguments
    model = QueueModel(depth=depth, burst_length=burst_length, random_seed=random_seed)
    for _ in range(WARMUP_CYCLES):
        model.step()
    rows_in = model.rows_accepted
    rows_out = model.rows_sent
    for _ in range(cycles):
        model.step()
        if model.stall_run >= HANG_CYCLES:
            return depth, burst_length, None, None, model.cycle
    return (depth, burst_length,
            (model.rows_accepted - rows_in) / cycles,
            (model.rows_sent - rows_out) / cycles, None)


def hang_cycle(burst_length, random_seed, cycles, depth=4, whole_beat=False):
    model = QueueModel(depth=depth, burst_length=burst_length, random_seed=random_seed,
                       whole_beat=whole_beat)
    for _ in range(cycles):
        model.step()
        if model.stall_run >= HANG_CYCLES:
            return model.cycle - HANG_CYCLES
    return None


def hang_case(arguments):
    return arguments, hang_cycle(*arguments)


def run_pool(function, jobs, threads):
    if threads <= 1:
        return [function(job) for job in jobs]
    with multiprocessing.Pool(processes=threads) as pool:
        return pool.map(function, jobs)


def command_sizing(options):
    start = time.time()
    cycles = options.cycles
    jobs = [(depth, DEFAULT_BURST, options.seed, cycles) for depth in range(2, 9)]
    lengths = BURST_LENGTHS
    jobs += [(4, length, options.seed, cycles) for length in lengths if length != DEFAULT_BURST]
    results = run_pool(sustained, jobs, options.threads)
    table = {(depth, length): result for depth, length, *result in results}

    def line(depth, length):
        rows_in, rows_out, hang = table[(depth, length)]
        if hang is not None:
            return "%5d  %6d   hang at cycle %d" % (depth, length, hang)
        return "%5d  %6d  %8.3f  %8.3f" % (depth, length, rows_in, rows_out)

    print("Sustained rows per cycle, uniform keys over 16 partitions, %d cycles after %d"
          % (cycles, WARMUP_CYCLES))
    print()
    print("Depth  Burst   Ingress    Egress")
    for depth in range(2, 9):
        print(line(depth, DEFAULT_BURST))
    print()
    print("Depth  Burst   Ingress    Egress")
    for length in lengths:
        print(line(4, length))

    print()
    print("Window deadlock, depth 4, %d cycles per run, hang = S3 held %d cycles"
          % (options.deadlock_cycles, HANG_CYCLES))
    print()
    print("Burst  Seed  Result")
    cases = [(length, seed, options.deadlock_cycles) for length in (124, 128)
             for seed in range(1, 4)]
    failed = False
    for (length, seed, _), hang in run_pool(hang_case, cases, options.threads):
        if hang is None:
            text = "no hang"
        else:
            text = "hang from cycle %d" % hang
        print("%5d  %4d  %s" % (length, seed, text))
        if (length == 128) != (hang is not None):
            failed = True
    print()
    print("Elapsed %.1f s" % (time.time() - start))
    if failed:
        print("SIZING FAIL: burst length 128 must hang and 124 must not")
        return 1
    return 0

# ------------------------------------------------------------------------------
# Rates of the bench's rate phases
# ------------------------------------------------------------------------------

RATE_BURSTS  = (32, 64, 96, 124)
RATE_SEEDS   = (1, 2, 3, 4, 5)
PREFIX_LIMIT = 5000


def rate_run(arguments):
    """One rate phase as the bench runs it: from reset, an optional first
    batch of prefix rows in one partition that is flushed and drained, then
    warmup and measured cycles of a stream that never pauses. Returns the
    rows taken at the ingress and the rows sent per partition in the
    measured cycles."""
    burst_length, seed, partition, prefix, warmup, cycles = arguments
    if partition is None:
        source = RateSource(seed)
    else:
        source = SoloSource(partition)
    model = QueueModel(burst_length=burst_length, source=source)

    if prefix:
        key = partition_key(partition)
        beats = []
        for start in range(0, prefix, LANES):
            beats.append(([key if start + lane < prefix else None for lane in range(LANES)], False))
        beats.append(([None] * LANES, True))
        model.source = ListSource(beats, 0.0, seed)
        for _ in range(PREFIX_LIMIT):
            model.step()
            if not model.source.beats and model.idle():
                break
        else:
            raise ProtocolError("prefix of %d rows did not drain" % prefix)
        model.source = source

    for _ in range(warmup):
        model.step()
    rows_in = model.rows_taken
    sent = list(model.sent_by_partition)
    for _ in range(cycles):
        model.step()
    return (model.rows_taken - rows_in,
            [model.sent_by_partition[index] - sent[index] for index in range(PARTITIONS)])


def floor_3(value):
    return int(value * 1000) / 1000


def command_rates(options):
    start = time.time()
    # The bench takes its first beat at the second edge of a stream and counts
    # from the edge after the warmup, so the model warms up one cycle less.
    warmup = options.warmup - 1
    solo_warmup = options.solo_warmup - 1
    jobs = [(length, seed, None, 0, warmup, options.cycles)
            for length in options.bursts for seed in options.seeds]
    solo_jobs = [(options.solo_burst, 0, partition, options.solo_prefix, solo_warmup,
                  options.solo_cycles) for partition in range(PARTITIONS)]
    jobs += solo_jobs
    results = dict(zip(jobs, run_pool(rate_run, jobs, options.threads)))
    keep = 1 - options.margin / 100

    print("Rates of the bench's phases, %d cycles after %d, margin %.1f%%"
          % (options.cycles, options.warmup, options.margin))
    print()
    print("Uniform keys, rows per cycle at the ingress")
    print()
    print("Burst  " + "".join("  Seed %d" % seed for seed in options.seeds) + "   Pooled   Bound")
    bounds = {}
    for length in options.bursts:
        rates = []
        rows = 0
        for seed in options.seeds:
            taken, _ = results[(length, seed, None, 0, warmup, options.cycles)]
            rates.append(taken / options.cycles)
            rows += taken
        pooled = rows / (options.cycles * len(options.seeds))
        bounds[length] = floor_3(pooled * keep)
        print("%5d  " % length + "".join("%8.3f" % rate for rate in rates)
              + "%9.3f%8.3f" % (pooled, bounds[length]))

    print()
    # A burst cut by the end of a window moves one partition's count by up to
    # a burst length, so that is the margin of the partition bound.
    print("Uniform keys, rows per cycle sent per partition, pooled over the seeds")
    print()
    print("Burst  Partition 0 to 15" + " " * 99 + "Lowest   Bound")
    for length in options.bursts:
        sent = [0] * PARTITIONS
        for seed in options.seeds:
            _, rows = results[(length, seed, None, 0, warmup, options.cycles)]
            for partition in range(PARTITIONS):
                sent[partition] += rows[partition]
        pooled_cycles = options.cycles * len(options.seeds)
        rates = [rows / pooled_cycles for rows in sent]
        lowest = min(rates)
        print("%5d  " % length + "".join("%7.3f" % rate for rate in rates)
              + "%8.3f%8.3f" % (lowest, floor_3(lowest - length / pooled_cycles)))

    print()
    print("One partition alone, burst length %d, first batch of %d rows, %d cycles after %d"
          % (options.solo_burst, options.solo_prefix, options.solo_cycles, options.solo_warmup))
    print()
    print("Partition  Ingress   Bound")
    for partition, job in enumerate(solo_jobs):
        taken, _ = results[job]
        rate = taken / options.solo_cycles
        print("%9d  %7.3f %7.3f" % (partition, rate, floor_3(rate * keep)))
    print()
    print("Elapsed %.1f s" % (time.time() - start))
    return 0

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Seed, key, CRC, partition at count 16 and at count 5, from crc_bytes below
KNOWN_VECTORS = [
    (0x00000000, 0x00000000, 0x00000000,  0, 0),
    (0x00000000, 0x00000001, 0xB8BC6765, 11, 3),
    (0x00000000, 0x80000000, 0xEDB88320, 14, 4),
    (0xFFFFFFFF, 0x00000000, 0xDEBB20E3, 13, 4),
    (0x00000000, 0xDEADBEEF, 0x3B1EBF03,  3, 1),
    (0x12345678, 0x9ABCDEF0, 0xD7F2CDBD, 13, 4),
    (0xCAFEF00D, 0x00C0FFEE, 0xF5E29938, 15, 4),
    (0xFFFFFFFF, 0xFFFFFFFF, 0x00000000,  0, 0),
]


def crc_bytes(data, initial):
    """Reflected CRC-32 over bytes, no final inversion."""
    crc = initial
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (POLYNOMIAL if crc & 1 else 0)
    return crc


def read_vectors(path):
    vectors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit("%s:%d: expected five fields" % (path, number))
            vectors.append(tuple(int(field, 0) for field in fields))
    return vectors


def random_batches(generator, batches, max_beats):
    beats = []
    for _ in range(batches):
        for index in range(generator.randint(0, max_beats)):
            rows = []
            for _ in range(LANES):
                if generator.random() < 0.15:
                    rows.append(None)
                else:
                    rows.append(generator.getrandbits(64))
            beats.append((rows, False))
        rows = [None if generator.random() < 0.3 else generator.getrandbits(64)
                for _ in range(LANES)]
        beats.append((rows, True))
    return beats


def check_against_reference(seed, depth, gap_chance, ready_chance, count, burst_length,
                            settings_changes):
    generator = random.Random(seed)
    beats = random_batches(generator, 6, 60)
    source = ListSource(beats, gap_chance, seed)
    model = QueueModel(depth=depth, burst_length=burst_length, count=count,
                       seed=generator.getrandbits(32), source=source,
                       ready_chance=ready_chance, random_seed=seed)
    for cycle in generator.sample(range(1, 400), settings_changes):
        model.register_writes[cycle] = [
            (ADDRESS_SEED, generator.getrandbits(32)),
            (ADDRESS_PARTITIONS, generator.randint(1, PARTITIONS)),
            (ADDRESS_BURST_LENGTH, generator.choice(BURST_LENGTHS))]

    # The reference sees the same register writes and the beats taken at the
    # port, in the same cycles.
    reference = ReferenceModel()
    reference.registers = Registers()
    reference.registers.seed = model.registers.seed
    reference.registers.count = count
    reference.registers.burst_length = burst_length
    errors = []
    port = model.ingress_port

    def ingress_port(cycle):
        for address, data in model.register_writes.get(cycle, ()):
            reference.registers.write(address, data)
        before = len(model.ingress)
        port(cycle)
        if len(model.ingress) > before:
            rows, last, settings = model.ingress[-1]
            reference.beat(rows, last)
            if reference.batches_seen[-1].settings != settings:
                errors.append("cycle %d: settings %s, reference %s"
                              % (cycle, settings, reference.batches_seen[-1].settings))
    model.ingress_port = ingress_port

    for _ in range(200000):
        model.step()
        if not source.beats and model.idle() and model.cycle > 50:
            break
    else:
        return ["did not drain"]

    for beat in model.output:
        reference.sent(beat)
    rows_in = reference.registers.read(ADDRESS_ROWS_IN, reference)[0]
    rows_out = reference.registers.read(ADDRESS_ROWS_OUT, reference)[0]
    if rows_in != rows_out or rows_in != model.rows_accepted:
        errors.append("rows in %d, rows out %d, tagged %d" % (rows_in, rows_out, model.rows_accepted))
    return errors + compare_output(reference, model.output) + model.errors


def command_selftest(options):
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    # hash vectors
    vectors = read_vectors(options.vectors) if options.vectors else KNOWN_VECTORS
    for seed, key, crc, partition_16, partition_5 in vectors:
        check(row_crc(seed, key) == crc,
              "crc(seed %08X, key %08X) = %08X, expected %08X"
              % (seed, key, row_crc(seed, key), crc))
        check(select_partition(crc, 16) == partition_16,
              "partition of %08X at count 16 is %d, expected %d"
              % (crc, select_partition(crc, 16), partition_16))
        check(select_partition(crc, 5) == partition_5,
              "partition of %08X at count 5 is %d, expected %d"
              % (crc, select_partition(crc, 5), partition_5))

    # zlib.crc32 inverts the initial value and the result
    check(crc_bytes(b"123456789", MASK_32) ^ MASK_32 == 0xCBF43926, "CRC-32 check value")
    generator = random.Random(5)
    for _ in range(2000):
        seed = generator.getrandbits(32)
        key = generator.getrandbits(32)
        expected = crc_bytes(key.to_bytes(4, "little"), seed)
        check(row_crc(seed, key) == expected, "crc_shift against crc_bytes at %08X %08X" % (seed, key))
        check(zlib.crc32(key.to_bytes(4, "little"), seed ^ MASK_32) ^ MASK_32 == expected,
              "zlib relation at %08X %08X" % (seed, key))
        check(crc_shift(seed) ^ key_term(key) == expected, "seed term at %08X %08X" % (seed, key))
        count = generator.randint(1, PARTITIONS)
        check(0 <= select_partition(expected, count) < count, "partition range")

    # registers
    registers = Registers()
    core = ReferenceModel()
    check(registers.write(ADDRESS_BURST_LENGTH, 128) == SLVERR, "burst length 128 refused")
    check(registers.write(ADDRESS_BURST_LENGTH, 30) == SLVERR, "burst length 30 refused")
    check(registers.write(ADDRESS_BURST_LENGTH, 124) == OKAY, "burst length 124 taken")
    check(registers.write(ADDRESS_PARTITIONS, 0) == SLVERR, "partitions 0 refused")
    check(registers.write(ADDRESS_PARTITIONS, 17) == SLVERR, "partitions 17 refused")
    check(registers.write(ADDRESS_PARTITIONS, 5, strobe=0b0010) == SLVERR, "strobe 0 refused")
    check(registers.read(ADDRESS_PARTITIONS, core) == (16, OKAY), "partitions unchanged")
    check(registers.read(ADDRESS_BURST_LENGTH, core) == (124, OKAY), "burst length kept")
    registers.write(ADDRESS_SEED, 0x11223344)
    registers.write(ADDRESS_SEED, 0xAABBCCDD, strobe=0b0101)
    check(registers.read(ADDRESS_SEED, core) == (0x11BB33DD, OKAY), "seed strobes")
    check(registers.write(ADDRESS_ROWS_IN, 1) == SLVERR, "write to read-only")
    check(registers.read(0x24, core) == (0, SLVERR), "unmapped read")
    check(registers.read(0x41, core) == (0, SLVERR), "unaligned sequence read")

    # reference model by hand: one partition, burst length 8
    reference = ReferenceModel()
    reference.registers.count = 1
    reference.registers.burst_length = 8
    rows = list(range(1, 21))
    for start in range(0, 20, 4):
        reference.beat(rows[start:start + 4], start == 16)
    expected = reference.expected(0)
    flat = [item for item in expected if isinstance(item, Beat)]
    check(len(flat) == 5 and flat[-1].rows == (17, 18, 19, 20) and flat[-1].user
          and flat[1].last and not flat[1].user, "bursts of 8, 8 and 4")
    check(reference.sequence[0] == 20 and reference.batches == 1, "sequence and batch count")
    reference.beat([None] * LANES, True)
    check(reference.expected(0)[-1] == end_beat(0), "end beat of an empty batch")
    reference.beat([21, 22, 23, 24], False)
    reference.beat([25, 26, 27, 28], True)
    check(isinstance(reference.expected(0)[-1], tuple), "exact multiple leaves a choice")

    # settings at the first beat: a write inside a batch on a stream with no
    # idle cycle reaches the next batch
    generator = random.Random(9)
    beats = [([generator.getrandbits(64) for _ in range(LANES)], index in (9, 19))
             for index in range(20)]
    model = QueueModel(source=ListSource(beats, 0.0, 9))
    model.register_writes[3] = [(ADDRESS_PARTITIONS, 4), (ADDRESS_BURST_LENGTH, 8)]
    taken = []
    port = model.ingress_port

    def record_port(cycle):
        before = len(model.ingress)
        port(cycle)
        if len(model.ingress) > before:
            taken.append(model.ingress[-1][2])
    model.ingress_port = record_port
    for _ in range(400):
        model.step()
    check(len(taken) == 20
          and all(settings.count == 16 and settings.burst_length == 32 for settings in taken[:10])
          and all(settings.count == 4 and settings.burst_length == 8 for settings in taken[10:]),
          "a write inside a streamed batch reaches the next batch")

    # queue model against the reference, with gaps, back-pressure and changes
    cases = [(1, 4, 0.0, 1.0, 16, 32, 0), (2, 2, 0.3, 0.6, 5, 8, 0),
             (3, 3, 0.5, 0.3, 16, 4, 3), (4, 8, 0.1, 0.9, 1, 124, 2),
             (5, 4, 0.0, 0.5, 16, 12, 4)]
    for case in cases:
        try:
            errors = check_against_reference(*case)
        except ProtocolError as error:
            errors = [str(error)]
        check(not errors, "queue model against reference, case %s: %s" % (case, errors[:3]))

    # the review cases in short
    check(hang_cycle(128, 1, 8000) is not None, "burst length 128 must hang")
    check(hang_cycle(124, 1, 8000) is None, "burst length 124 must not hang")
    check(hang_cycle(32, 1, 6000, depth=3, whole_beat=True) is not None,
          "whole-beat enqueue at depth 3 must hang")
    check(hang_cycle(32, 1, 4000, depth=2) is None, "per-lane enqueue at depth 2 must not hang")
    # A partition alone at bursts of 96 idles one egress cycle per burst
    taken, _ = rate_run((96, 0, 7, 3, 199, 600))
    check(taken == 600 * 96 * 4 // 100, "partition alone at bursts of 96: %d rows in 600 cycles" % taken)
    broken = QueueModel(from_read=True, stop_on_error=False)
    for _ in range(5000):
        broken.step()
    check(broken.bad_reads, "eligibility from read must read unwritten slots")

    for failure in failures:
        print("FAIL " + failure)
    print("%d failed, %d vectors, %d queue cases" % (len(failures), len(vectors), len(cases)))
    if failures:
        print("SELFTEST FAIL")
        return 1
    print("SELFTEST PASS (eligibility from read: %d bad row reads in 5000 cycles)"
          % broken.bad_reads)
    return 0

# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Bilby-HPART reference and queue model")
    commands = parser.add_subparsers(dest="command", required=True)

    selftest = commands.add_parser("selftest", help="hash vectors, registers, model cross-check")
    selftest.add_argument("--vectors", help="file of seed key crc partition16 partition5")

    sizing = commands.add_parser("sizing", help="sustained rate by depth and burst length")
    sizing.add_argument("--cycles", type=int, default=MEASURE_CYCLES)
    sizing.add_argument("--deadlock-cycles", type=int, default=20000)
    sizing.add_argument("--seed", type=int, default=1)
    sizing.add_argument("--threads", type=int, default=4)

    rates = commands.add_parser("rates", help="rates and bounds of the bench's rate phases")
    rates.add_argument("--bursts", type=int, nargs="+", default=list(RATE_BURSTS))
    rates.add_argument("--seeds", type=int, nargs="+", default=list(RATE_SEEDS))
    rates.add_argument("--warmup", type=int, default=500)
    rates.add_argument("--cycles", type=int, default=1500)
    rates.add_argument("--solo-burst", type=int, default=96)
    rates.add_argument("--solo-prefix", type=int, default=3)
    rates.add_argument("--solo-warmup", type=int, default=200)
    rates.add_argument("--solo-cycles", type=int, default=600)
    rates.add_argument("--margin", type=float, default=1.0, help="percent below the model")
    rates.add_argument("--threads", type=int, default=4)

    options = parser.parse_args()
    if options.command == "selftest":
        return command_selftest(options)
    if options.command == "rates":
        return command_rates(options)
    return command_sizing(options)


if __name__ == "__main__":
    sys.exit(main())
