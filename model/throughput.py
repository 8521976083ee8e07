#!/usr/bin/env python3
"""Cycle model of the lanes and the history path on the standard workload."""

# We step the top one cycle at a time: lanes, refill frontier and round offsets, and in each
# group the copy engine, the history unit and their crossbar ports, then the packer and the
# L2 stage. The history path follows the RTL register by register, so its figure can stand
# beside the bench's, while the parser, table builder and tile control are fixed delays.
# Parameters add source forwarding and the other remedies of runs/copy_chains.rst.

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOAD = os.path.join(ROOT, "tests", "cases", "workload", "stream.hex")
KINDS = ["texture"] * 3 + ["mesh"] * 2 + ["text"] * 3
NEVER = 1 << 40
GROUPS = 8
LANES = 32

LITERAL = 0
PAIR = 1
END = 2

RUN = 0
STREAM = 1
REPEAT = 2

# The first lookup is read off the RTL's workload run, whose first round offsets reach the
# copy engines in cycle 619, after the parser and the first table build. The others are
# the tile control and router paths, rounded.
FIRST_LOOKUP = 606
SWAP_DELAY = 5
LANE_TILE_GAP = 24
HISTORY_START = 6


class Params:
    """Sizes of the RTL as it stands, and the remedies, all off."""

    def __init__(self, **values):
        self.items = 32
        self.slots = 16
        self.owner_reads = 4
        self.window_words = 256
        self.window_slots = 32
        self.retire_lead = 16
        self.symbol_queue = 7
        self.report_credits = 5
        self.reply_credits = 2
        # source forwarding: None, "ideal" (every source known at issue, at no cost) or
        # "redirect" (forward records at the owners, redirect replies, reissued reads)
        self.forward = None
        self.records = "network"
        self.record_distance = 512
        self.records_a_word = 2
        self.record_queue = 8
        self.piece_limit = 2
        self.repeat_records = True
        self.redirect_whole = False
        self.present_piece = False
        self.redirect_via = "requester"
        self.retry_delay = 8
        # the RTL's form: the read behind a served first read can be redirected only once
        # it heads its queue, and a slot completed by a piece counts a cycle after the reply
        self.second_redirect = True
        self.piece_fill_delay = 0
        # words of the group's own output that its copy engine can read without the crossbar
        self.local_words = 0
        for name, value in values.items():
            if not hasattr(self, name):
                raise ValueError("no parameter %s" % name)
            setattr(self, name, value)


# workload

class Symbol:
    __slots__ = ("tile", "round", "lane", "kind", "length", "distance", "position", "first_bits",
                 "second_bits", "requests", "block", "report")

    def __init__(self, **fields):
        for name, value in fields.items():
            setattr(self, name, value)
        self.report = NEVER


class TracingLane(reference.Lane):
    """Lane of the reference model that notes each symbol with its lane and bit counts."""

    log = None

    def __init__(self, crc):
        super().__init__(crc)
        self.index = len(TracingLane.log["lanes"])
        self.marks = []
        TracingLane.log["lanes"].append(self)

    def symbol(self, litlen, dist):
        before = self.pointer
        self.marks = []
        result = super().symbol(litlen, dist)
        TracingLane.log["symbols"].append((self.index, before, self.marks, self.pointer, result))
        return result

    def code(self, table):
        self.marks.append(self.pointer)
        return super().code(table)


class Tile:
    def __init__(self, number, size, symbols):
        self.number = number
        self.size = size
        self.symbols = symbols
        self.lanes = [[symbol for symbol in symbols if symbol.lane == lane] for lane in range(LANES)]
        self.rounds = max(symbol.round for symbol in symbols) + 1
        self.end_word = ((size - 1) >> 5) * 4 + 3
        self.writer = [None] * size
        for symbol in symbols:
            for offset in range(symbol.length):
                self.writer[symbol.position + offset] = symbol


def load_workload(path=WORKLOAD):
    """Tiles of the stream, each with its symbols in (round, lane) order."""
    beats = reference.read_streams(path)[0]
    tiles = []
    saved = reference.Lane
    try:
        reference.Lane = TracingLane
        for tile in reference.parse(beats)[0]:
            TracingLane.log = {"lanes": [], "symbols": []}
            outcome = reference.decode_tile(tile)
            if outcome.error:
                raise ValueError("tile %d fails with error %d" % (tile.number, outcome.error))
            symbols = symbols_of(tile.number, TracingLane.log["symbols"], outcome.block_last_round)
            tiles.append(Tile(tile.number, tile.size, symbols))
    finally:
        reference.Lane = saved
    return tiles


def symbols_of(tile, log, block_last_round):
    symbols = []
    round_number = -1
    previous_lane = LANES
    position = 0
    for lane, before, marks, after, result in log:
        if lane <= previous_lane:
            round_number += 1
        previous_lane = lane
        kind = {"lit": LITERAL, "copy": PAIR, "eob": END}[result[0]]
        length = result[1] if kind == PAIR else int(kind == LITERAL)
        split = marks[1] if len(marks) > 1 else after
        symbols.append(Symbol(
            tile=tile, round=round_number, lane=lane, kind=kind, length=length,
            distance=result[2] if kind == PAIR else 0, position=position,
            first_bits=split - before, second_bits=after - split,
            requests=(after >> 5) - (before >> 5),
            block=sum(1 for last in block_last_round if last < round_number)))
        position += length
    return symbols


def byte_mask(low, high):
    """Mask of bytes low to high of a word."""
    return ((1 << (high + 1)) - 1) & ~((1 << low) - 1)


# crossbar

class Network:
    """One crossbar network: a queue a source, one grant a destination a cycle, round-robin,
    worked out a cycle ahead, and a credit back to the source for every pop."""

    def __init__(self, deliver, credit):
        self.deliver = deliver
        self.credit = credit
        self.queues = [collections.deque() for _ in range(GROUPS)]
        self.incoming = collections.defaultdict(list)
        self.grants = []
        self.priority = [0] * GROUPS

    def send(self, cycle, source, destination, payload):
        """A message that the source registers at its port in this cycle."""
        self.incoming[cycle + 1].append((source, destination, payload))

    def step(self, cycle):
        for destination, source in self.grants:
            _, payload = self.queues[source].popleft()
            self.deliver(cycle + 1, destination, source, payload)
            self.credit(cycle + 2, source)
        for source, destination, payload in self.incoming.pop(cycle, ()):
            self.queues[source].append((destination, payload))
        asking = collections.defaultdict(list)
        for source in range(GROUPS):
            if self.queues[source]:
                asking[self.queues[source][0][0]].append(source)
        self.grants = []
        for destination, sources in asking.items():
            start = self.priority[destination]
            winner = min(sources, key=lambda source: (source < start, source))
            self.priority[destination] = (winner + 1) % GROUPS
            self.grants.append((destination, winner))


# copy engine items

class Item:
    __slots__ = ("kind", "position", "length", "distance", "first_word", "last_word", "next_word",
                 "live", "started", "done", "reads", "slots", "need", "last_use", "fills", "filled",
                 "symbol", "issued")

    def __init__(self, kind, symbol, position, length, live):
        self.kind = kind
        self.symbol = symbol
        self.position = position
        self.length = length
        self.distance = symbol.distance
        self.first_word = position >> 3
        self.last_word = (position + length - 1) >> 3
        self.next_word = self.first_word
        self.live = live
        self.started = NEVER
        self.done = False
        self.reads = []
        self.slots = []
        self.issued = 0
        self.fills = 0
        self.filled = NEVER
        if kind == RUN:
            return
        source = position - self.distance
        last_source = position - 1 if kind == REPEAT else source + length - 1
        first_read = source >> 3
        for word in range(first_read, (last_source >> 3) + 1):
            self.reads.append((word, byte_mask(max(source, 8 * word) - 8 * word,
                                               min(last_source, 8 * word + 7) - 8 * word)))
        if kind == STREAM:
            # the reads under each destination word, and the last destination word of each read
            self.need = []
            self.last_use = [0] * len(self.reads)
            for word in range(self.first_word, self.last_word + 1):
                low = (max(position, 8 * word) - self.distance >> 3) - first_read
                high = (min(position + length - 1, 8 * word + 7) - self.distance >> 3) - first_read
                self.need.append((low, high))
                for read in range(low, high + 1):
                    self.last_use[read] = word - self.first_word

    def word_mask(self, word):
        return byte_mask(max(self.position, 8 * word) - 8 * word,
                         min(self.position + self.length - 1, 8 * word + 7) - 8 * word)


class Step:
    __slots__ = ("item", "fill", "word", "mask", "release")

    def __init__(self, item, fill, word, mask, release):
        self.item = item
        self.fill = fill
        self.word = word
        self.mask = mask
        self.release = release


class Request:
    __slots__ = ("group", "item", "word", "mask", "slot", "issued", "arrived", "served", "back",
                 "origin", "parent", "forwarder", "head", "answer", "retry")

    def __init__(self, group, item, word, mask, slot, issued):
        self.group = group
        self.item = item
        self.word = word
        self.mask = mask
        self.slot = slot
        self.issued = issued
        self.arrived = NEVER
        self.served = NEVER
        self.back = NEVER
        self.origin = None
        self.parent = None
        self.forwarder = None
        self.head = NEVER
        self.answer = None
        self.retry = 0


def forward_records(symbol):
    """(word, mask, distance) for every destination word of a copy. The record of a repeat
    copy moves the copy's first byte in that word back into the copy's source."""
    records = []
    last = symbol.position + symbol.length - 1
    for word in range(symbol.position >> 3, (last >> 3) + 1):
        low = max(8 * word, symbol.position)
        distance = symbol.distance
        if symbol.length > symbol.distance <= 64:
            distance *= (low - symbol.position) // symbol.distance + 1
        records.append((word, byte_mask(low - 8 * word, min(8 * word + 7, last) - 8 * word), distance))
    return records


# lane group

class Group:
    def __init__(self, sim, number):
        self.sim = sim
        self.number = number
        params = sim.params
        self.stats = collections.Counter()

        # copy engine
        self.rounds = collections.deque()
        self.round_left = None
        self.items = collections.deque()
        self.issue_at = 0
        self.issuing = None
        self.slot_free = [0] * params.slots
        self.slot_filled = [NEVER] * params.slots
        self.slot_pieces = [0] * params.slots
        self.slot_alloc = 0
        self.owner_count = [0] * GROUPS
        self.request_credit = 4
        self.write_credit = 4
        self.record_credit = 4
        self.redirect_credit = [1] * GROUPS
        self.request_used = -1
        self.step = None
        self.pend = None
        self.repeat_turn = collections.deque()
        self.records_out = collections.deque()
        self.reissues = []
        self.local = {}
        self.local_reads = []

        # history unit
        self.queues = [collections.deque() for _ in range(GROUPS)]
        self.redirect_queues = [collections.deque() for _ in range(GROUPS)]
        self.forward_queues = [collections.deque() for _ in range(GROUPS)]
        self.forward_credit = [1] * GROUPS
        self.records = {}
        self.answerable = {}
        self.round_robin = 0
        self.reply_credit = params.reply_credits
        self.staged = False
        self.retire_index = 0
        self.writes = []

    def start_tile(self):
        self.retire_index = 0
        self.records = {}
        self.local = {}

    # front: one item a cycle, a run of literals or one pair
    def front(self, cycle):
        sim = self.sim
        if self.round_left is None:
            if not self.rounds or self.rounds[0][0] > cycle or sim.history_open[self.rounds[0][1]] > cycle:
                return
            self.round_left = list(self.rounds[0][2])
        if len(self.items) >= sim.params.items:
            self.stats["ring full"] += 1
            return
        queues = sim.symbol_queues
        first = queues[self.round_left[0]]
        if first and first[0].report <= cycle and first[0].kind == PAIR:
            taken = self.round_left[:1]
        else:
            taken = []
            for lane in self.round_left:
                head = queues[lane]
                if not head or head[0].report > cycle or head[0].kind == PAIR:
                    break
                taken.append(lane)
        if not taken:
            return
        symbols = [queues[lane].popleft() for lane in taken]
        for lane in taken:
            sim.later(cycle + 1, sim.lane_pop, lane)
        del self.round_left[:len(taken)]
        if not self.round_left:
            self.rounds.popleft()
            self.round_left = None

        symbol = symbols[0]
        if symbol.kind == PAIR:
            repeat = symbol.length > symbol.distance <= 64
            item = Item(REPEAT if repeat else STREAM, symbol, symbol.position, symbol.length, cycle + 1)
            if repeat:
                self.repeat_turn.append(item)
            if sim.params.forward == "redirect" and symbol.distance <= sim.params.record_distance:
                if sim.params.repeat_records or not repeat:
                    if len(self.records_out) < sim.params.record_queue:
                        self.records_out.append(collections.deque(forward_records(symbol)))
                    else:
                        self.stats["copies without records"] += 1
        else:
            literals = [symbol for symbol in symbols if symbol.kind == LITERAL]
            if not literals:
                return
            item = Item(RUN, literals[0], literals[0].position, len(literals), cycle + 1)
        self.items.append(item)

    # issuer: source reads in symbol order, one word a cycle, reissued reads first
    def issue(self, cycle):
        params = self.sim.params
        done = self.issuing is None
        if self.reissues and self.request_credit > 0:
            self.reissue(cycle)
        if not done and self.request_used != cycle:
            item = self.issuing
            word, mask = item.reads[item.issued]
            slot = self.slot_alloc
            if self.slot_free[slot] > cycle:
                self.stats["issue wait"] += 1
            elif params.local_words and self.read_locally(cycle, word, mask, slot):
                done = self.take_slot(item, slot)
            elif self.request_credit > 0 and self.owner_count[word & 7] < params.owner_reads:
                self.slot_filled[slot] = NEVER
                self.slot_pieces[slot] = 1
                self.request_credit -= 1
                self.owner_count[word & 7] += 1
                self.request_used = cycle
                self.sim.read_issued(self, item, word, mask, slot, cycle)
                done = self.take_slot(item, slot)
            else:
                self.stats["issue wait"] += 1
        if done:
            self.issuing = None
            if self.issue_at < len(self.items) and self.items[self.issue_at].live <= cycle:
                item = self.items[self.issue_at]
                item.started = cycle + 1
                self.issue_at += 1
                if item.kind != RUN:
                    self.issuing = item

    def take_slot(self, item, slot):
        """Whether that was the item's last read."""
        self.slot_free[slot] = NEVER
        self.slot_alloc = (slot + 1) % self.sim.params.slots
        item.slots.append(slot)
        item.issued += 1
        return item.issued == len(item.reads)

    def reissue(self, cycle):
        waiting = [request for request in self.reissues
                   if request.retry <= cycle and self.redirect_credit[request.word & 7] > 0]
        if not waiting:
            return
        request = min(waiting, key=lambda request: request.item.position)
        owner = request.word & 7
        self.reissues.remove(request)
        self.redirect_credit[owner] -= 1
        self.request_credit -= 1
        self.request_used = cycle
        request.issued = cycle
        request.head = NEVER
        self.sim.requests.send(cycle, self.number, owner, request)

    # picker and word stage
    def ready(self, item, cycle, limit):
        """The item's next step, if it can be taken in this cycle."""
        if item.done or item.live > cycle or item.next_word >= limit:
            return None
        if item.kind == RUN:
            return Step(item, False, item.next_word, item.word_mask(item.next_word), ())
        if item.started > cycle:
            return None
        if item.kind == STREAM:
            index = item.next_word - item.first_word
            low, high = item.need[index]
            if high >= item.issued:
                return None
            for read in range(low, high + 1):
                if self.slot_filled[item.slots[read]] > cycle:
                    return None
            release = [item.slots[read] for read in range(low, high + 1) if item.last_use[read] == index]
            return Step(item, False, item.next_word, item.word_mask(item.next_word), release)
        if self.repeat_turn[0] is not item:
            return None
        if item.filled > cycle:
            if item.fills >= item.issued or self.slot_filled[item.slots[item.fills]] > cycle:
                return None
            return Step(item, True, None, 0, (item.slots[item.fills],))
        return Step(item, False, item.next_word, item.word_mask(item.next_word), ())

    def pick(self, cycle):
        accepted = self.step is None or self.word_stage(cycle)
        if self.pend is not None and (self.step is None or self.step.fill):
            self.send_pending(cycle)
        if not accepted:
            return
        self.step = None
        limit = self.sim.seen_pointer + self.sim.params.window_words
        for item in self.items:
            step = self.ready(item, cycle, limit)
            if step is None:
                continue
            self.step = step
            if step.fill:
                item.fills += 1
                if item.fills == len(item.reads):
                    item.filled = cycle + 1
            else:
                item.next_word += 1
                if item.next_word > item.last_word:
                    item.done = True
                    if item.kind == REPEAT:
                        self.sim.later(cycle + 1, self.repeat_turn.popleft)
            return
        if self.items:
            self.stats["nothing ready"] += 1

    def word_stage(self, cycle):
        """Whether the step in the word stage leaves it in this cycle. A partial word waits
        in the combining register until the next word from the stage lands elsewhere."""
        step = self.step
        if step.fill:
            self.release(cycle, step.release)
            return True
        if self.pend is not None and self.pend[0] == step.word:
            self.pend = (step.word, self.pend[1] | step.mask)
        elif self.pend is not None:
            if self.write_credit == 0 or self.pend[0] >= self.sim.seen_pointer + self.sim.params.window_words:
                return False
            self.write(cycle, *self.pend)
            self.pend = (step.word, step.mask)
        elif step.mask & 0x80 and self.write_credit > 0:
            self.write(cycle, step.word, step.mask)
        else:
            self.pend = (step.word, step.mask)
        self.release(cycle, step.release)
        if self.sim.params.local_words:
            self.word_formed(cycle, step.word, step.mask)
        return True

    def release(self, cycle, slots):
        for slot in slots:
            self.slot_free[slot] = cycle + 1
            self.slot_filled[slot] = NEVER

    def send_pending(self, cycle):
        if self.write_credit > 0 and self.pend[0] < self.sim.seen_pointer + self.sim.params.window_words:
            self.write(cycle, *self.pend)
            self.pend = None

    def write(self, cycle, word, mask):
        self.write_credit -= 1
        self.sim.writes.send(cycle, self.number, word & 7, (word, mask, None))

    def send_record(self, cycle):
        """The next forward record leaves once its word lies in the write window, on the
        record network or in a cycle that leaves the request port free."""
        if not self.records_out:
            return
        copy = self.records_out[0]
        word = copy[0][0]
        if word >= self.sim.seen_pointer + self.sim.params.window_words:
            return
        if self.sim.params.records == "network" and self.record_credit > 0:
            self.record_credit -= 1
            self.sim.record_network.send(cycle, self.number, word & 7, copy.popleft())
        elif self.sim.params.records == "request" and self.request_used != cycle and self.request_credit > 0:
            self.request_credit -= 1
            self.sim.requests.send(cycle, self.number, word & 7, copy.popleft())
        else:
            return
        if not copy:
            self.records_out.popleft()
        self.stats["records"] += 1

    def free_item(self, cycle):
        if self.items and self.items[0].done:
            if self.issue_at == 0:
                raise AssertionError("group %d frees an item that the issuer has not passed" % self.number)
            self.items.popleft()
            self.issue_at -= 1

    # local reads: the last local_words words that the group formed, and reads of the
    # group's own bytes that are still to be formed, filled as the word stage passes them
    def word_formed(self, cycle, word, mask):
        formed = self.sim.formed[self.sim.history_tile.number]
        for byte in range(8):
            if mask >> byte & 1 and 8 * word + byte < len(formed):
                formed[8 * word + byte] = cycle
        self.local[word] = self.local.pop(word, 0) | mask
        pinned = {read[1] for read in self.local_reads}
        for old in list(self.local):
            if len(self.local) <= self.sim.params.local_words:
                break
            if old not in pinned:
                del self.local[old]
        for read in list(self.local_reads):
            slot, waiting, needed = read
            if self.local.get(waiting, 0) & needed == needed:
                self.local_reads.remove(read)
                self.slot_filled[slot] = cycle + 1

    def read_locally(self, cycle, word, mask, slot):
        """Whether a read takes only bytes of this group's own items, each either held or
        still to be formed, and so waits for them here."""
        tile = self.sim.history_tile
        wanted = [8 * word + byte for byte in range(8) if mask >> byte & 1]
        if any(tile.writer[byte].lane // 4 != self.number for byte in wanted):
            return False
        formed = self.sim.formed[tile.number]
        held = self.local.get(word, 0)
        if any(formed[byte] <= cycle and not held >> (byte & 7) & 1 for byte in wanted):
            return False
        if held & mask == mask:
            self.slot_filled[slot] = cycle + 1
        else:
            self.local_reads.append((slot, word, mask))
        self.stats["local reads"] += 1
        return True

    # history unit
    def owner_step(self, cycle):
        sim = self.sim
        tile = sim.history_tile
        written = sim.written
        for word, mask, distance in self.writes:
            if distance is None:
                new = mask & ~written[word]
                written[word] |= mask
                if new:
                    sim.bytes_visible(word, new, cycle)
            elif 0 <= (word >> 3) - self.retire_index < sim.params.window_slots:
                kept = self.records.setdefault(word, [])
                kept.append((mask, distance))
                del kept[:-sim.params.records_a_word]
        self.writes = []

        # retire, counting the write that arrives now
        retire_index = self.retire_index
        retiring = False
        if tile is not None and sim.history_open[tile.number] <= cycle:
            word = 8 * retire_index + self.number
            if (word <= tile.end_word and word < sim.seen_pointer + sim.params.retire_lead
                    and written[word] | sim.past_end(word) == 0xFF):
                retiring = True
                self.retire_index += 1
                self.records.pop(word, None)
                sim.owner_fifo[self.number].append(cycle + 2)

        # serve one answerable head, round-robin; while a bank read is staged, only bank reads
        staged = self.staged
        self.staged = False
        popped = None
        choices = [key for key, answer in self.answerable.items() if not staged or answer[0] == "bank"]
        if choices and self.reply_credit > 0:
            start = self.round_robin
            key = min(choices, key=lambda key: (key < start, key))
            answer = self.answerable[key]
            request = self.queue_of(key).popleft()
            popped = key
            self.round_robin = (key + 1) % (3 * GROUPS)
            self.reply_credit -= 1
            if answer[0] == "redirect":
                answer = ("redirect", self.send_pieces(request, answer[1], cycle))
            if request.forwarder is not None:
                sim.later(cycle + 3, sim.forward_counted, request.forwarder, self.number)
            request.answer = answer
            request.served = cycle
            if answer[0] == "bank":
                self.staged = True
                sim.replies.send(cycle + 1, self.number, request.group, request)
            else:
                sim.replies.send(cycle, self.number, request.group, request)

        # answers for the heads of next cycle, with the write that arrived now
        self.answerable = {}
        for key in range(3 * GROUPS):
            queue = self.queue_of(key)
            if not queue:
                continue
            request = queue[0]
            word = request.word
            index = word >> 3
            if index < retire_index:
                if not (retiring and (index & 1) == (retire_index & 1)):
                    self.answerable[key] = ("bank",)
                continue
            if index - retire_index < sim.params.window_slots:
                if request.mask & ~written[word] == 0 or sim.known_origin(request, cycle):
                    self.answerable[key] = ("window",)
                    continue
                if word in self.records and (sim.params.second_redirect or key != popped or key % 3):
                    pieces = self.redirect(request, written[word])
                    if pieces:
                        self.answerable[key] = ("redirect", pieces)
                        continue
            if key % 3:
                self.answerable[key] = ("miss",)

    def queue_of(self, key):
        """Queues in turn: first reads, reissued reads and reads passed on by other owners,
        of each requesting group."""
        source, kind = divmod(key, 3)
        return (self.queues, self.redirect_queues, self.forward_queues)[kind][source]

    def redirect(self, request, written):
        """Reads that take the place of a parked one, through the record of the copy that
        makes its missing bytes, or None."""
        params = self.sim.params
        missing = request.mask & ~written
        moved = request.mask if params.redirect_whole else missing
        for mask, distance in reversed(self.records[request.word]):
            if moved & ~mask:
                continue
            pieces = {}
            for byte in range(8):
                if moved >> byte & 1:
                    source = 8 * request.word + byte - distance
                    pieces[source >> 3] = pieces.get(source >> 3, 0) | 1 << (source & 7)
            if params.present_piece and request.mask & ~moved:
                pieces[request.word] = pieces.get(request.word, 0) | (request.mask & ~moved)
            return sorted(pieces.items())
        return None

    def send_pieces(self, request, pieces, cycle):
        """Reads that replace a redirected one. With redirect_via "owner" the owner passes
        each on to the next owner itself where it holds a credit there. The rest are for
        the requester to reissue."""
        sim = self.sim
        engine = sim.groups[request.group]
        left = []
        for word, mask in pieces:
            piece = Request(request.group, request.item, word, mask, request.slot, cycle)
            piece.parent = request
            piece.retry = cycle
            engine.slot_pieces[request.slot] += 1
            owner = word & 7
            if sim.params.redirect_via == "owner" and self.forward_credit[owner] > 0:
                self.forward_credit[owner] -= 1
                piece.forwarder = self.number
                sim.forwards.send(cycle, self.number, owner, piece)
            else:
                left.append(piece)
        return left


class Sim:
    def __init__(self, tiles, params):
        self.tiles = tiles
        self.params = params
        self.cycle = 0
        self.actions = collections.defaultdict(list)
        self.groups = [Group(self, number) for number in range(GROUPS)]
        self.writes = Network(self.write_arrives, self.credit_to("write_credit"))
        self.requests = Network(self.request_arrives, self.credit_to("request_credit"))
        self.replies = Network(self.reply_arrives, self.credit_to("reply_credit"))
        self.record_network = Network(self.write_arrives, self.credit_to("record_credit"))
        self.forwards = Network(self.forward_arrives, lambda cycle, source: None)
        self.networks = [self.writes, self.requests, self.replies, self.record_network, self.forwards]

        # lanes and frontier
        for tile in tiles:
            for symbol in tile.symbols:
                symbol.report = NEVER
        self.lane_queue = [collections.deque(symbol for tile in tiles for symbol in tile.lanes[lane])
                           for lane in range(LANES)]
        self.symbol_queues = [collections.deque() for _ in range(LANES)]
        self.next_lookup = [0] * LANES
        self.credits = [params.report_credits] * LANES
        self.reserved = [0] * LANES
        self.fill = [0] * LANES
        self.left_bits = [0] * LANES
        self.second = [None] * LANES
        self.lane_tile = [-1] * LANES
        self.lane_start = [NEVER] * len(tiles)
        self.lane_start[0] = FIRST_LOOKUP
        self.block_open = [0] * len(tiles)
        self.frontier_tile = 0
        self.frontier = 0
        self.round_groups = []
        self.lane_bits = {}
        for tile in tiles:
            rounds = [[[] for _ in range(GROUPS)] for _ in range(tile.rounds)]
            for symbol in tile.symbols:
                rounds[symbol.round][symbol.lane // 4].append(symbol.lane)
            self.round_groups.append(rounds)
            for lane in range(LANES):
                total = 0
                for symbol in reversed(tile.lanes[lane]):
                    total += symbol.first_bits + symbol.second_bits
                    self.lane_bits[id(symbol)] = total

        # history side and packer
        self.history_open = [NEVER] * len(tiles)
        self.history_open[0] = 0
        self.history_tile = None
        self.written = None
        self.seen_pointer = 0
        self.owner_fifo = [collections.deque() for _ in range(GROUPS)]
        self.pointer = 0
        self.side = 0
        self.beats_left = 0
        self.beat_credits = 3
        self.l2_fifo = collections.deque()
        self.l2_beat = None
        self.end = None

        # records for the reports
        self.visible = [[NEVER] * tile.size for tile in tiles]
        self.formed = [[NEVER] * tile.size for tile in tiles]
        self.read_log = []
        self.front_wait = []

    def later(self, cycle, action, *arguments):
        self.actions[cycle].append((action, arguments))

    def credit_to(self, name):
        def credit(cycle, group):
            self.later(cycle, self.add_credit, group, name)
        return credit

    def add_credit(self, group, name):
        setattr(self.groups[group], name, getattr(self.groups[group], name) + 1)

    # network endpoints
    def write_arrives(self, cycle, owner, source, write):
        self.later(cycle, self.groups[owner].writes.append, write)

    def request_arrives(self, cycle, owner, source, request):
        self.later(cycle, self.request_pushed, owner, source, request)

    def request_pushed(self, owner, source, request):
        if isinstance(request, tuple):
            self.groups[owner].writes.append(request)
            return
        request.arrived = self.cycle
        queues = self.groups[owner].redirect_queues if request.parent else self.groups[owner].queues
        queues[source].append(request)

    def forward_arrives(self, cycle, owner, source, piece):
        self.later(cycle, self.forward_pushed, owner, source, piece)

    def forward_pushed(self, owner, source, piece):
        piece.arrived = self.cycle
        self.groups[owner].forward_queues[source].append(piece)

    def forward_counted(self, forwarder, owner):
        self.groups[forwarder].forward_credit[owner] += 1

    def reply_arrives(self, cycle, group, owner, request):
        engine = self.groups[group]
        request.back = cycle
        if request.parent is None:
            self.later(cycle + 1, self.owner_counted, group, owner)
        elif request.forwarder is None:
            self.later(cycle + 1, self.redirect_counted, group, owner)
        kind = request.answer[0]
        if kind == "redirect" and engine.slot_pieces[request.slot] - 1 > self.params.piece_limit:
            # no room for the pieces: the read is tried again as it was
            engine.slot_pieces[request.slot] -= len(request.answer[1])
            engine.stats["redirects refused"] += 1
            request.parent = request.parent or request
            kind = "miss"
        if kind == "miss":
            engine.stats["misses"] += 1
            request.retry = cycle + self.params.retry_delay
            request.forwarder = None
            engine.reissues.append(request)
            return
        if kind == "redirect":
            engine.stats["redirects"] += 1
            engine.reissues.extend(request.answer[1])
        engine.slot_pieces[request.slot] -= 1
        if engine.slot_pieces[request.slot] == 0:
            engine.slot_filled[request.slot] = cycle + (self.params.piece_fill_delay if request.parent else 0)

    def owner_counted(self, group, owner):
        self.groups[group].owner_count[owner] -= 1

    def redirect_counted(self, group, owner):
        self.groups[group].redirect_credit[owner] += 1

    def read_issued(self, group, item, word, mask, slot, cycle):
        request = Request(group.number, item, word, mask, slot, cycle)
        self.read_log.append(request)
        if self.params.forward == "ideal":
            request.origin = [self.origin(8 * word + byte, cycle) for byte in range(8) if mask >> byte & 1]
        self.requests.send(cycle, group.number, word & 7, request)

    def origin(self, byte, cycle):
        """Where a byte that is not written yet comes from, through every copy that makes it."""
        tile = self.history_tile
        visible = self.visible[tile.number]
        while visible[byte] > cycle and tile.writer[byte].kind == PAIR:
            byte -= tile.writer[byte].distance
        return byte

    def known_origin(self, request, cycle):
        if request.origin is None:
            return False
        visible = self.visible[self.history_tile.number]
        return all(visible[byte] <= cycle for byte in request.origin)

    def bytes_visible(self, word, mask, cycle):
        visible = self.visible[self.history_tile.number]
        for byte in range(8):
            if mask >> byte & 1 and 8 * word + byte < len(visible):
                visible[8 * word + byte] = cycle

    def past_end(self, word):
        last = self.history_tile.size - 1
        if 8 * word > last:
            return 0xFF
        if 8 * word + 7 > last:
            return 0xFF & ~((1 << (last - 8 * word + 1)) - 1)
        return 0

    def set_seen_pointer(self, value):
        self.seen_pointer = value

    # lanes: one lookup every two cycles, one for a literal or end-of-block and two for a pair
    def lane_pop(self, lane):
        self.reserved[lane] -= 1

    def lane_credit(self, lane):
        self.credits[lane] += 1

    def lane_fill(self, lane, bits):
        self.fill[lane] += bits

    def open_block(self, tile, block):
        self.block_open[tile] = max(self.block_open[tile], block)

    def lanes(self, cycle):
        for lane in range(cycle & 1, LANES, 2):
            if self.next_lookup[lane] > cycle:
                continue
            symbol = self.second[lane]
            if symbol is not None:
                if self.fill[lane] >= min(28, self.left_bits[lane]):
                    self.fill[lane] -= symbol.second_bits
                    self.left_bits[lane] -= symbol.second_bits
                    self.report(symbol, cycle + 4)
                    self.second[lane] = None
                    self.next_lookup[lane] = cycle + 2
                continue
            queue = self.lane_queue[lane]
            if not queue:
                continue
            symbol = queue[0]
            if self.lane_tile[lane] != symbol.tile:
                if self.lane_start[symbol.tile] > cycle:
                    continue
                self.lane_tile[lane] = symbol.tile
                self.fill[lane] = 128
                self.left_bits[lane] = self.lane_bits[id(symbol)]
            if (symbol.block > self.block_open[symbol.tile] or self.credits[lane] == 0
                    or self.reserved[lane] >= self.params.symbol_queue
                    or self.fill[lane] < min(28, self.left_bits[lane])):
                continue
            queue.popleft()
            self.credits[lane] -= 1
            self.reserved[lane] += 1
            self.fill[lane] -= symbol.first_bits
            self.left_bits[lane] -= symbol.first_bits
            self.next_lookup[lane] = cycle + 2
            if symbol.kind == PAIR:
                self.second[lane] = symbol
            else:
                self.report(symbol, cycle + 4)

    def report(self, symbol, cycle):
        symbol.report = cycle
        self.symbol_queues[symbol.lane].append(symbol)

    # frontier: reports in (round, lane) order, ranked a cycle after they reach the router
    def frontier_step(self, cycle):
        while self.frontier_tile < len(self.tiles):
            tile = self.tiles[self.frontier_tile]
            symbol = tile.symbols[self.frontier]
            if symbol.report + 2 > cycle:
                return
            self.frontier += 1
            self.later(cycle + 3, self.lane_credit, symbol.lane)
            if symbol.requests:
                self.later(cycle + 4, self.lane_fill, symbol.lane, 32 * symbol.requests)
            following = tile.symbols[self.frontier] if self.frontier < len(tile.symbols) else None
            if following is None or following.round != symbol.round:
                for group, lanes in enumerate(self.round_groups[tile.number][symbol.round]):
                    if lanes:
                        self.groups[group].rounds.append((cycle + 6, tile.number, lanes))
            if following is not None and following.block != symbol.block:
                self.later(cycle + SWAP_DELAY, self.open_block, tile.number, following.block)
            if following is None:
                if tile.number + 1 < len(self.tiles):
                    self.lane_start[tile.number + 1] = cycle + LANE_TILE_GAP
                self.frontier_tile += 1
                self.frontier = 0

    # packer: four retired words a cycle in tile order, into the L2 stage
    def open_history(self, number):
        tile = self.tiles[number]
        self.history_tile = tile
        self.written = [0] * (tile.end_word + 1)
        self.seen_pointer = 0
        self.pointer = 0
        self.side = 0
        self.beats_left = (tile.size + 31) // 32
        for group in self.groups:
            group.start_tile()

    def packer(self, cycle):
        tile = self.history_tile
        if tile is None or not self.beats_left:
            return
        owners = range(4 * self.side, 4 * self.side + 4)
        if not self.beat_credits:
            self.front_wait.append((cycle, tile.number, None))
            return
        if not all(self.owner_fifo[owner] and self.owner_fifo[owner][0] <= cycle for owner in owners):
            self.front_wait.append((cycle, tile.number, self.missing_byte()))
            return
        for owner in owners:
            self.owner_fifo[owner].popleft()
        self.pointer += 4
        self.later(cycle + 2, self.set_seen_pointer, self.pointer)
        self.side ^= 1
        self.beats_left -= 1
        self.beat_credits -= 1
        self.l2_fifo.append((cycle + 1, tile.number, self.beats_left == 0))
        if self.beats_left == 0 and tile.number + 1 < len(self.tiles):
            self.history_open[tile.number + 1] = cycle + HISTORY_START

    def missing_byte(self):
        """First byte of the next beat that no write has brought yet, or None."""
        for word in range(self.pointer, self.pointer + 4):
            missing = ~(self.written[word] | self.past_end(word)) & 0xFF
            if missing:
                return 8 * word + (missing & -missing).bit_length() - 1
        return None

    def l2(self, cycle):
        """Output register and its FIFO; l2_ready is low in cycles 3 and 11 of every 16."""
        if self.l2_beat is not None and cycle % 16 not in (3, 11):
            if self.l2_beat[2] and self.l2_beat[1] == len(self.tiles) - 1:
                self.end = cycle + 2
            self.l2_beat = None
        if self.l2_beat is None and self.l2_fifo and self.l2_fifo[0][0] <= cycle:
            self.l2_beat = self.l2_fifo.popleft()
            self.later(cycle + 2, self.beat_credit)

    def beat_credit(self):
        self.beat_credits += 1

    def run(self, limit=200000):
        """Cycles from the release of reset to the last status."""
        cycle = 0
        while self.end is None:
            self.cycle = cycle
            for action, arguments in self.actions.pop(cycle, ()):
                action(*arguments)
            if cycle in self.history_open:
                self.open_history(self.history_open.index(cycle))
            self.lanes(cycle)
            self.frontier_step(cycle)
            for group in self.groups:
                group.front(cycle)
                group.issue(cycle)
                group.pick(cycle)
                group.send_record(cycle)
                group.free_item(cycle)
            for group in self.groups:
                group.owner_step(cycle)
            self.packer(cycle)
            self.l2(cycle)
            for network in self.networks:
                network.step(cycle)
            cycle += 1
            if cycle > limit:
                raise RuntimeError("no end after %d cycles" % limit)
        return self.end


# reports

def chain_depths(sim):
    """Chain depth of every copy: 1 if none of its source bytes is still to come from another
    copy when its first read leaves, else one more than the deepest such copy."""
    first_read = {}
    for request in sim.read_log:
        first_read.setdefault(id(request.item.symbol), request.issued)
    depths = {}
    for tile in sim.tiles:
        visible = sim.visible[tile.number]
        for symbol in tile.symbols:
            if symbol.kind != PAIR:
                continue
            issued = first_read.get(id(symbol), NEVER)
            source = symbol.position - symbol.distance
            depth = 1
            for byte in range(source, source + min(symbol.length, symbol.distance)):
                producer = tile.writer[byte]
                if producer is not symbol and producer.kind == PAIR and visible[byte] > issued:
                    depth = max(depth, depths[id(producer)] + 1)
            depths[id(symbol)] = depth
    return depths


def depth_class(depth):
    return "1" if depth == 1 else "2" if depth == 2 else "3-4" if depth <= 4 else "5-9" if depth <= 9 else "10+"


def chain_report(sim, end):
    depths = chain_depths(sim)
    classes = ["1", "2", "3-4", "5-9", "10+"]
    copies = collections.Counter()
    chained = collections.Counter()
    for tile in sim.tiles:
        for symbol in tile.symbols:
            if symbol.kind == PAIR:
                name = depth_class(depths[id(symbol)])
                copies[name] += 1
                copies[name + " bytes"] += symbol.length
                if depths[id(symbol)] > 1:
                    chained[KINDS[tile.number]] += symbol.length
    total = sum(tile.size for tile in sim.tiles)
    print("copies by chain depth (copies, bytes):")
    for name in classes:
        print("  %-4s %6d %7d" % (name, copies[name], copies[name + " bytes"]))
    print("deepest chain: %d copies" % max(depths.values()))
    for kind in ("texture", "mesh", "text"):
        size = sum(tile.size for tile in sim.tiles if KINDS[tile.number] == kind)
        print("bytes of chained copies, %s: %.1f%%" % (kind, 100.0 * chained[kind] / size))
    print("bytes of chained copies, all: %.1f%%" % (100.0 * sum(chained.values()) / total))

    # what the next beat waits for, cycle by cycle
    waits = collections.Counter()
    for cycle, number, byte in sim.front_wait:
        if byte is None:
            waits["written, not yet retired"] += 1
            continue
        producer = sim.tiles[number].writer[byte]
        if producer.kind != PAIR:
            waits["a literal"] += 1
        elif depths[id(producer)] == 1:
            waits["a copy of depth 1"] += 1
        else:
            waits["a chained copy"] += 1
    print("cycles in which the next beat waits, by what it waits for:")
    for name, count in waits.most_common():
        print("  %-26s %5.1f%%" % (name, 100.0 * count / end))

    parked = collections.Counter()
    for request in sim.read_log:
        visible = sim.visible[request.item.symbol.tile]
        writer = sim.tiles[request.item.symbol.tile].writer
        late = [8 * request.word + byte for byte in range(8)
                if request.mask >> byte & 1 and visible[8 * request.word + byte] > request.arrived]
        if late:
            kinds = {"copy" if writer[byte].kind == PAIR else "literal" for byte in late}
            parked["+".join(sorted(kinds))] += request.served - request.arrived
    print("cycles that reads spend parked, by what their missing bytes come from:")
    for name, count in parked.most_common():
        print("  %-26s %5.1f%%" % (name, 100.0 * count / sum(parked.values())))


CONFIGS = {
    "rtl": {},
    "ideal": {"forward": "ideal"},
    "reply4": {"reply_credits": 4},
    "ideal-reply4": {"forward": "ideal", "reply_credits": 4},
    "reply4-local": {"reply_credits": 4, "local_words": 8},
    "redirect-request": {"reply_credits": 4, "forward": "redirect", "records": "request"},
    "redirect": {"reply_credits": 4, "forward": "redirect"},
    "redirect-local": {"reply_credits": 4, "forward": "redirect", "local_words": 8},
    "redirect-rtl": {"reply_credits": 4, "forward": "redirect", "record_queue": 9, "second_redirect": False,
                     "piece_fill_delay": 1},
    "redirect-one-record": {"reply_credits": 4, "forward": "redirect", "records_a_word": 1},
    "redirect-whole": {"reply_credits": 4, "forward": "redirect", "redirect_whole": True},
    "redirect-present-piece": {"reply_credits": 4, "forward": "redirect", "present_piece": True},
    "redirect-no-repeat": {"reply_credits": 4, "forward": "redirect", "repeat_records": False},
    "redirect-all-distances": {"reply_credits": 4, "forward": "redirect", "record_distance": 1 << 15},
    "redirect-owner": {"reply_credits": 4, "forward": "redirect", "redirect_via": "owner"},
}


def run(tiles, values):
    sim = Sim(tiles, Params(**values))
    end = sim.run()
    return sim, end


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stream", default=WORKLOAD)
    parser.add_argument("--config", choices=sorted(CONFIGS), default="rtl")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="change one parameter, for example reply_credits=4")
    parser.add_argument("--chains", action="store_true", help="print the chain statistics")
    parser.add_argument("--all", action="store_true", help="run every named configuration")
    args = parser.parse_args()
    tiles = load_workload(args.stream)
    total = sum(tile.size for tile in tiles)

    if args.all:
        for name, values in CONFIGS.items():
            _, end = run(tiles, values)
            print("%-24s %6d cycles %6.2f bytes a cycle" % (name, end, total / end))
        return 0

    values = dict(CONFIGS[args.config])
    for setting in args.set:
        name, value = setting.split("=", 1)
        if value.isdigit():
            value = int(value)
        elif value in ("True", "False"):
            value = value == "True"
        values[name] = value
    sim, end = run(tiles, values)
    print("%s: %d cycles, %.2f bytes a cycle" % (args.config, end, total / end))
    opens = sim.history_open + [end]
    for tile in tiles:
        cycles = opens[tile.number + 1] - opens[tile.number]
        print("  tile %d (%s, %d bytes): %d cycles" % (tile.number, KINDS[tile.number], tile.size, cycles))
    stats = collections.Counter()
    for group in sim.groups:
        stats.update(group.stats)
    for name, count in sorted(stats.items()):
        print("  %s: %.3f a group a cycle" % (name, count / end / GROUPS))
    if args.chains:
        chain_report(sim, end)
    return 0


if __name__ == "__main__":
    sys.exit(main())
