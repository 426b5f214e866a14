#!/usr/bin/env python3
# Germander-WOU reference model

import argparse
import random
import sys
from collections import deque

UNIT_PORTS = 16
SLICES = 8
STREAMS = 32
EPOCHS = 16
SEQS = 128
STAGING_SLOTS = 64
COUNT_MAX = 65535
ACK_COUNT_MAX = 511
MERGED_COUNT_MAX = 8191
WINDOW_RESET = 16
NO_EPOCH = 127

CFG_ENABLE = 0x00
CFG_WINDOW = 0x10

# rules that --broken can turn off, so the self-test shows it catches them
BROKEN_RULES = ("window", "order", "saturate", "clamp", "flag-ack", "sideband")


class ModelError(Exception):
    pass


def clamp_window(data):
    value = data & 0x1F
    if value < 2:
        return 2
    if value > 16:
        return 16
    return value


def sideband(port, stream, seq, slot):
    return (port & 1) | (stream << 1) | (seq << 6) | (slot << 13)


def split_sideband(value):
    return {
        "port": value & 1,
        "stream": (value >> 1) & 0x1F,
        "seq": (value >> 6) & 0x7F,
        "slot": (value >> 13) & 0x3F,
        "reserved": value >> 19,
    }


class Epoch:
    def __init__(self, seq):
        self.seq = seq
        self.count = 0
        self.closed = False
        self.drained = False
        self.flag = None


class Flag:
    def __init__(self, stream, seq, slot, header):
        self.stream = stream
        self.seq = seq
        self.slot = slot
        self.header = header
        self.payload = []


class Stream:
    def __init__(self):
        self.epochs = deque([Epoch(0)])

    @property
    def open(self):
        return self.epochs[-1]

    def in_use(self):
        return len(self.epochs)

    def by_slot(self, slot):
        for epoch in self.epochs:
            if epoch.seq % EPOCHS == slot:
                return epoch
        return None


class Port:
    def __init__(self, streams):
        self.streams = [Stream() for _ in range(streams)]
        self.free_slots = list(range(STAGING_SLOTS))
        self.receiving = None
        self.beats_due = 0

    def staged_slots(self):
        return [e.flag.slot for s in self.streams for e in s.epochs if e.closed]


class Unit:
    """Transaction-level model of wou_top seen from its pins."""

    def __init__(self, streams=STREAMS, broken=()):
        self.stream_count = streams
        self.broken = set(broken)
        self.enable = 0xFFFF
        self.window = [WINDOW_RESET] * UNIT_PORTS
        self.ports = [Port(streams) for _ in range(UNIT_PORTS)]
        self.round_robin = [[0, 0] for _ in range(SLICES)]
        self.port_turn = [0] * SLICES

    # configuration

    def configure(self, packet):
        address = (packet >> 26) & 0xFF
        data = packet & 0xFFFF
        if address == CFG_ENABLE:
            self.enable = data
        elif CFG_WINDOW <= address < CFG_WINDOW + UNIT_PORTS:
            if "clamp" in self.broken:
                self.window[address - CFG_WINDOW] = data & 0x1F
            else:
                self.window[address - CFG_WINDOW] = clamp_window(data)

    # requests

    def ready(self, port):
        state = self.ports[port]
        return state.beats_due > 0 or bool(self.enable >> port & 1)

    def wait_reason(self, port, beat):
        """Why the beat waits at the head of the input buffer, or None."""
        state = self.ports[port]
        if state.beats_due > 0:
            return None
        stream = (beat >> 122) & 0x1F
        if stream >= self.stream_count:
            return None
        entry = state.streams[stream]
        if not beat >> 127 & 1:
            if entry.open.count >= COUNT_MAX:
                return "count"
            return None
        limit = self.window[port]
        if "window" in self.broken:
            limit += 1
        if entry.in_use() >= limit:
            return "window"
        if not state.free_slots:
            return "staging"
        return None

    def request(self, port, beat):
        """Take one beat. Returns the 12-bit tag, None for a payload beat,
        or raises when the beat must wait."""
        state = self.ports[port]
        if not self.ready(port):
            raise ModelError("port %d is disabled" % port)
        reason = self.wait_reason(port, beat)
        if reason:
            raise ModelError("beat waits: %s" % reason)

        # payload beats of the flag in progress
        if state.beats_due > 0:
            state.beats_due -= 1
            if state.receiving is not None:
                state.receiving.payload.append(beat)
            if state.beats_due == 0:
                state.receiving = None
            return None

        stream = (beat >> 122) & 0x1F
        is_flag = bool(beat >> 127 & 1)
        if is_flag:
            state.beats_due = 2
        if stream >= self.stream_count:
            return (stream << 7) | NO_EPOCH

        entry = state.streams[stream]
        epoch = entry.open
        if not is_flag:
            epoch.count += 1
            return (stream << 7) | epoch.seq

        # close the open epoch, open the next and stage the flag
        slot = state.free_slots.pop(0)
        flag = Flag(stream, epoch.seq, slot, beat & (1 << 64) - 1)
        epoch.closed = True
        epoch.drained = epoch.count == 0
        epoch.flag = flag
        entry.epochs.append(Epoch((epoch.seq + 1) % SEQS))
        state.receiving = flag
        return (stream << 7) | epoch.seq

    # acknowledgments

    def acknowledge(self, port, stream, slot, count):
        """Apply one merged acknowledgment at stream lookup."""
        if not 0 <= count <= MERGED_COUNT_MAX:
            raise ModelError("merged count %d does not fit 13 bits" % count)
        if stream >= self.stream_count:
            return
        epoch = self.ports[port].streams[stream].by_slot(slot)
        if epoch is None or epoch.drained:
            return
        if "saturate" in self.broken:
            epoch.count -= count
        else:
            epoch.count = max(epoch.count - count, 0)
        if epoch.closed and epoch.count <= 0:
            epoch.drained = True

    # release

    def eligible(self, port):
        state = self.ports[port]
        streams = []
        for number, entry in enumerate(state.streams):
            oldest = entry.epochs[0]
            if not oldest.closed:
                continue
            if "order" in self.broken:
                ready = [e for e in entry.epochs if e.closed and e.drained]
                ready = ready[:1]
            else:
                ready = [oldest] if oldest.drained else []
            if ready and len(ready[0].flag.payload) == 2:
                streams.append(number)
        return streams

    def release(self, slice_number):
        """Pick and release one flag of the slice, round-robin as the
        arbiter does. Returns (port, beats) or None."""
        turn = self.port_turn[slice_number]
        for offset in range(2):
            local = (turn + offset) % 2
            port = 2 * slice_number + local
            choices = self.eligible(port)
            if not choices:
                continue
            start = self.round_robin[slice_number][local]
            stream = min(choices, key=lambda s: (s - start) % self.stream_count)
            self.round_robin[slice_number][local] = (stream + 1) % self.stream_count
            self.port_turn[slice_number] = (local + 1) % 2
            return port, self.release_stream(port, stream)
        return None

    def release_stream(self, port, stream):
        state = self.ports[port]
        entry = state.streams[stream]
        if "order" in self.broken:
            epoch = [e for e in entry.epochs if e.closed and e.drained][0]
        else:
            epoch = entry.epochs[0]
        entry.epochs.remove(epoch)
        flag = epoch.flag
        state.free_slots.append(flag.slot)
        band = sideband(port % 2, stream, flag.seq, flag.slot)
        if "sideband" in self.broken:
            band |= 1 << 19
        return [
            (band << 64) | flag.header,
            flag.payload[0],
            flag.payload[1],
        ]


def merge(acks):
    """Merge acknowledgments {port, stream, epoch, count} at the hub: those
    for one port, stream and epoch add their counts."""
    merged = {}
    for port, stream, epoch, count in acks:
        if not 0 <= count <= ACK_COUNT_MAX:
            raise ModelError("acknowledgment count %d does not fit 9 bits" % count)
        key = (port, stream, epoch)
        merged[key] = merged.get(key, 0) + count
    return [key + (count,) for key, count in merged.items()]


# self-test


class Requester:
    def __init__(self, port, rng, streams, flag_share):
        self.port = port
        self.rng = rng
        self.streams = streams
        self.flag_share = flag_share
        self.queue = deque()
        self.flags_sent = [0] * STREAMS
        self.headers = 0

    def next_beats(self):
        stream = self.rng.randrange(self.streams)
        if self.rng.random() < self.flag_share:
            self.headers += 1
            header = (self.port << 48) | (stream << 40) | self.headers
            head = (1 << 127) | (stream << 122) | header
            payload = [self.rng.getrandbits(128), self.rng.getrandbits(128)]
            expect = self.flags_sent[stream] % SEQS
            self.flags_sent[stream] += 1
            return [("head", stream, head, expect, payload),
                    ("payload", stream, payload[0], None, None),
                    ("payload", stream, payload[1], None, None)]
        expect = self.flags_sent[stream] % SEQS
        return [("write", stream, stream << 122, expect, None)]


class SelfTest:
    def __init__(self, seed, broken, streams=STREAMS, ports=UNIT_PORTS):
        self.rng = random.Random(seed)
        self.unit = Unit(streams=streams, broken=broken)
        self.broken = set(broken)
        self.streams = streams
        self.ports = ports
        self.requesters = [Requester(p, self.rng, min(streams, 4), 0.3)
                           for p in range(ports)]
        self.completed = {}
        self.outstanding = {}
        self.flags = {}
        self.next_release = {}
        self.released = 0
        self.writes = 0
        self.flag_acks = []
        self.round = 0
        self.lowered = [0] * ports
        self.window_changes = False

    def fail(self, message):
        raise ModelError(message)

    def key(self, port, stream, seq):
        return (port, stream, seq)

    # check the model's counts against the writes still unacknowledged
    def check_counts(self):
        for port in range(self.ports):
            held = self.unit.ports[port].staged_slots()
            if sorted(held + self.unit.ports[port].free_slots) != list(range(STAGING_SLOTS)):
                self.fail("port %d: staging slots lost or held twice" % port)
            for stream in range(self.streams):
                entry = self.unit.ports[port].streams[stream]
                if entry.in_use() > max(self.unit.window[port], self.lowered[port]):
                    self.fail("port %d stream %d: %d epochs in use, window %d"
                              % (port, stream, entry.in_use(),
                                 self.unit.window[port]))
                slots = [e.seq % EPOCHS for e in entry.epochs]
                if len(set(slots)) != len(slots):
                    self.fail("port %d stream %d: one slot holds two epochs"
                              % (port, stream))
                for epoch in entry.epochs:
                    want = self.outstanding.get(self.key(port, stream, epoch.seq), 0)
                    if epoch.count != want:
                        self.fail("port %d stream %d epoch %d: count %d, %d unacknowledged"
                                  % (port, stream, epoch.seq, epoch.count, want))
                    if epoch.closed and epoch.drained != (want == 0):
                        self.fail("port %d stream %d epoch %d: drained %s with %d unacknowledged"
                                  % (port, stream, epoch.seq, epoch.drained, want))

    def offer(self, port):
        requester = self.requesters[port]
        if not requester.queue:
            requester.queue.extend(requester.next_beats())
        kind, stream, beat, expect, payload = requester.queue[0]
        if not self.unit.ready(port):
            return False
        if self.unit.wait_reason(port, beat):
            return False
        in_use = self.unit.ports[port].streams[stream].in_use()
        if kind == "head" and stream < self.streams and in_use >= self.unit.window[port]:
            self.fail("port %d stream %d: flag taken with %d epochs in use, window %d"
                      % (port, stream, in_use, self.unit.window[port]))
        tag = self.unit.request(port, beat)
        requester.queue.popleft()
        if kind == "payload":
            if tag is not None:
                self.fail("payload beat returned a tag")
            return True
        if tag >> 7 != stream or tag & 0x7F != expect:
            self.fail("port %d %s on stream %d: tag %03x, expected epoch %d"
                      % (port, kind, stream, tag, expect))
        if kind == "write":
            key = self.key(port, stream, expect)
            self.outstanding[key] = self.outstanding.get(key, 0) + 1
            self.completed.setdefault(key, 0)
            self.writes += 1
        else:
            self.flags[(port, stream, expect)] = (beat & (1 << 64) - 1, payload)
        return True

    def complete_some(self):
        # complete writes at random and acknowledge them coalesced, late
        for key, count in self.outstanding.items():
            if count > self.completed[key] and self.rng.random() < 0.2:
                self.completed[key] += self.rng.randint(1, count - self.completed[key])
        ready = [k for k, n in self.completed.items() if n > 0]
        for key in ready:
            if self.rng.random() < 0.3:
                self.send_ack(key, self.completed[key])

        # a destination that counts flags acknowledges them much later
        for entry in [f for f in self.flag_acks if f[0] <= self.round]:
            self.flag_acks.remove(entry)
            self.unit.acknowledge(*entry[1:], 1)

    def send_ack(self, key, count):
        # split over up to 16 inputs, then merge them again at the hub
        port, stream, seq = key
        while count > 0:
            parts = []
            for _ in range(self.rng.randint(1, 16)):
                part = min(count, self.rng.randint(1, ACK_COUNT_MAX))
                if part:
                    parts.append((port, stream, seq % EPOCHS, part))
                count -= part
            for ack in merge(parts):
                self.unit.acknowledge(*ack)
                self.completed[key] -= ack[3]
                self.outstanding[key] -= ack[3]
        if self.outstanding[key] == 0:
            del self.outstanding[key]
            del self.completed[key]

    def release_some(self, chance):
        for slice_number in range(SLICES):
            if 2 * slice_number >= self.ports or self.rng.random() > chance:
                continue
            picked = self.unit.release(slice_number)
            if picked:
                self.check_release(*picked)

    def check_release(self, port, beats):
        band = split_sideband(beats[0] >> 64)
        stream, seq, slot = band["stream"], band["seq"], band["slot"]
        if band["reserved"] or band["port"] != port % 2:
            self.fail("sideband %016x of port %d" % (beats[0] >> 64, port))
        expect = self.next_release.get((port, stream), 0)
        if seq != expect:
            self.fail("port %d stream %d released epoch %d before epoch %d"
                      % (port, stream, seq, expect))
        self.next_release[(port, stream)] = (seq + 1) % SEQS
        for (p, s, q), left in self.outstanding.items():
            if p == port and s == stream and (seq - q) % SEQS < SEQS // 2 and left:
                self.fail("port %d stream %d flag %d released with %d writes of epoch %d unacknowledged"
                          % (port, stream, seq, left, q))
        header, payload = self.flags.pop((port, stream, seq))
        if beats[0] & (1 << 64) - 1 != header or beats[1:] != payload:
            self.fail("port %d stream %d flag %d carries another flag's data"
                      % (port, stream, seq))
        if "flag-ack" in self.broken:
            due = self.round + self.rng.randint(1, 400)
            self.flag_acks.append((due, port, stream, seq % EPOCHS))
        self.released += 1

    # a lowered window holds new flags until releases bring the count below it
    def change_window(self):
        port = self.rng.randrange(self.ports)
        value = self.rng.randrange(32)
        self.lowered[port] = max(s.in_use() for s in self.unit.ports[port].streams)
        self.unit.configure((CFG_WINDOW + port) << 26 | value)

    def run(self, rounds):
        for self.round in range(rounds):
            for port in self.rng.sample(range(self.ports), self.ports):
                if self.rng.random() < 0.8:
                    self.offer(port)
            self.complete_some()
            self.release_some(0.4)
            if self.window_changes and self.rng.random() < 0.01:
                self.change_window()
            self.check_counts()

        # stop the requesters between flags, then drain everything
        for port in range(self.ports):
            while self.requesters[port].queue and self.requesters[port].queue[0][0] == "payload":
                self.offer(port)
            self.requesters[port].queue.clear()
        for _ in range(10000):
            for key in list(self.outstanding):
                self.completed[key] = self.outstanding[key]
                self.send_ack(key, self.completed[key])
            self.release_some(1.0)
            self.check_counts()
            if not self.flags:
                break
        if self.flags:
            self.fail("%d flags never released" % len(self.flags))


def check_configuration(broken):
    unit = Unit(broken=broken)
    for value in range(32):
        unit.configure((CFG_WINDOW + 3) << 26 | value)
        want = min(max(value, 2), 16)
        if unit.window[3] != want:
            raise ModelError("window value %d taken as %d, expected %d"
                             % (value, unit.window[3], want))
    unit.configure(0x7F << 26 | 0x1234)
    if unit.enable != 0xFFFF or unit.window[3] != 16:
        raise ModelError("write to an unused address changed a register")

    # a disabled port completes its flag write, then waits
    unit.request(5, (1 << 127) | (2 << 122))
    unit.configure(CFG_ENABLE << 26 | 0xFFDF)
    unit.request(5, 1)
    unit.request(5, 2)
    if unit.ready(5):
        raise ModelError("disabled port still ready after its flag write")


def check_limits(broken):
    unit = Unit(streams=20, broken=broken)

    # streams at or above STREAMS pass with epoch 127 and are not counted
    if unit.request(0, 25 << 122) != (25 << 7 | NO_EPOCH):
        raise ModelError("stream above STREAMS did not return epoch 127")
    unit.request(0, (1 << 127) | (25 << 122))
    unit.request(0, 0)
    unit.request(0, 0)
    if unit.eligible(0) or len(unit.ports[0].free_slots) != STAGING_SLOTS:
        raise ModelError("flag on a stream above STREAMS was staged")

    # an acknowledgment beyond the outstanding count leaves zero
    unit.request(1, 3 << 122)
    unit.request(1, (1 << 127) | (3 << 122))
    unit.acknowledge(1, 3, 0, 5)
    if unit.ports[1].streams[3].epochs[0].count != 0:
        raise ModelError("acknowledgment did not stop at zero")

    # sixteen inputs of 511 merge into one 13-bit count
    for _ in range(8176):
        unit.request(4, 6 << 122)
    unit.request(4, (1 << 127) | (6 << 122))
    for ack in merge([(4, 6, 0, 511)] * 16):
        unit.acknowledge(*ack)
    if not unit.ports[4].streams[6].epochs[0].drained:
        raise ModelError("merged count of 8,176 did not drain its epoch")

    # the 65th staged flag of a port waits for a staging slot
    for number in range(65):
        head = (1 << 127) | ((number % 5) << 122)
        if number == 64:
            if unit.wait_reason(5, head) != "staging":
                raise ModelError("65th flag not held for a staging slot")
            break
        unit.request(5, head)
        unit.request(5, 0)
        unit.request(5, 0)

    # the open count waits at 65,535
    entry = unit.ports[2].streams[0]
    entry.open.count = COUNT_MAX
    if unit.wait_reason(2, 0) != "count":
        raise ModelError("write not held at the count limit")


def self_test(seed, rounds, broken):
    print("configuration: clamp, unused address, disable inside a flag")
    check_configuration(broken)
    print("limits: streams above STREAMS, saturation, merge, staging, count limit")
    check_limits(broken)
    for number, window in enumerate([2, 3, 16, 0]):
        test = SelfTest(seed + number, broken)
        if window:
            for port in range(UNIT_PORTS):
                test.unit.configure((CFG_WINDOW + port) << 26 | window)
        else:
            test.window_changes = True
        test.run(rounds)
        print("random traffic %d: window %s, %d writes, %d flags released"
              % (number, window or "changing", test.writes, test.released))


def main():
    parser = argparse.ArgumentParser(description="Germander-WOU reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=2000)
    parser.add_argument("--broken", action="append", default=[],
                        choices=BROKEN_RULES)
    options = parser.parse_args()
    if not options.self_test:
        parser.print_help()
        return 0
    try:
        self_test(options.seed, options.rounds, options.broken)
    except ModelError as error:
        print("FAIL: %s" % error)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
