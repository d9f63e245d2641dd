"""One lane from its input FIFO records to its output FIFO entries.

The model assumes that the engine always takes a user and that the symbol
buffer always has room, which holds at the specification's load. Drops for
lack of room depend on timing and are checked in the lane testbench.
"""

import numpy as np

from model import backend
from model.link_out import (FIRST, LAST, build_packet, crc32_words, packet_entries,
                            packet_header, symbol_end_entry)

KIND_SAMPLE, KIND_START, KIND_USER, KIND_END, KIND_ABORT = range(5)
GOOD, CORRUPT, LOST = range(3)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def default_transform():
    from model import idft
    return idft.transform


def result_pairs(result, size):
    """Engine output as a list of (I, Q) integers, whatever form transform returns."""
    if isinstance(result, tuple) and len(result) == 2:
        out_i, out_q = result
    else:
        array = np.asarray(result)
        if np.iscomplexobj(array):
            out_i, out_q = array.real, array.imag
        else:
            out_i, out_q = array[:, 0], array[:, 1]
    pairs = [(int(a), int(b)) for a, b in zip(np.asarray(out_i), np.asarray(out_q))]
    if len(pairs) != size:
        raise ValueError(f"transform returned {len(pairs)} samples for size {size}")
    return pairs


def flagged_packet(stream, user, symbol, status):
    header = packet_header(stream, user["index"], symbol, user["modulation"], user["size12"],
                           status, 0)
    return packet_entries(build_packet(header, backend.report_word(), []))


def user_packet(stream, user, symbol, clip, transform):
    size = 12 * user["size12"]
    modulation = user["modulation"]
    i = np.array([s[0] for s in user["samples"]], dtype=np.int64)
    q = np.array([s[1] for s in user["samples"]], dtype=np.int64)
    result = result_pairs(transform(i, q, size), size)

    unit = backend.amplitude(size, modulation)
    sums = backend.accumulate(result, unit, modulation)
    estimate = backend.divide(*sums, unit, modulation, user["size12"])
    llrs = backend.demap(result, estimate, modulation, clip)
    words = backend.pack_llrs(llrs)

    header = packet_header(stream, user["index"], symbol, modulation, user["size12"], GOOD,
                           len(words))
    return packet_entries(build_packet(header, backend.report_word(estimate), words))


class Lane:
    def __init__(self, lane_index, transform=None):
        self.lane = lane_index
        self.transform = transform or default_transform()
        self.entries = []
        self.symbol = None
        self.kept = []

    def stream_id(self, stream):
        return 2 * self.lane + stream

    # user release in end-marker order
    def release(self, stream, index, status):
        symbol = self.symbol
        user = symbol["users"][stream][index]
        user["done"] = True
        if status == GOOD and user["count"] != 12 * user["size12"]:
            status = LOST
        if status == GOOD:
            self.kept.append(user)
            self.entries += user_packet(self.stream_id(stream), user, symbol["number"],
                                        symbol["clip"], self.transform)
        else:
            self.entries += flagged_packet(self.stream_id(stream), user, symbol["number"], status)

    def finish_if_complete(self):
        symbol = self.symbol
        if all(u["done"] for users in symbol["users"] for u in users):
            self.entries.append(symbol_end_entry(symbol["number"]))
            self.symbol = None

    def abort(self):
        if self.symbol is None:
            return
        for stream in (0, 1):
            for index, user in enumerate(self.symbol["users"][stream]):
                if not user["done"]:
                    self.release(stream, index, LOST)
        self.finish_if_complete()

    # record handling
    def record(self, record):
        kind = (record >> 33) & 7
        stream = (record >> 32) & 1
        symbol = self.symbol

        if kind == KIND_START:
            self.abort()
            counts = ((record >> 19) & 31, (record >> 14) & 31)
            self.symbol = {
                "number": (record >> 24) & 0xFF,
                "clip": max((record >> 10) & 15, 1),
                "users": [[{"index": k, "modulation": 0, "size12": 1, "samples": [],
                            "count": 0, "done": False, "listed": False} for k in range(min(c, 16))]
                          for c in counts],
                "current": [0, 0],
            }
            self.finish_if_complete()
            return

        if symbol is None:
            return

        if kind == KIND_USER:
            index = (record >> 28) & 15
            if index < len(symbol["users"][stream]):
                user = symbol["users"][stream][index]
                user["modulation"] = (record >> 26) & 3
                user["size12"] = (record >> 8) & 0x7F
                user["listed"] = True
        elif kind == KIND_SAMPLE:
            users = symbol["users"][stream]
            current = symbol["current"][stream]
            while current < len(users) and users[current]["count"] >= 12 * users[current]["size12"]:
                current += 1
            symbol["current"][stream] = current
            if current < len(users):
                users[current]["count"] += 1
                if not users[current]["done"]:
                    users[current]["samples"].append((signed16(record >> 16), signed16(record)))
        elif kind == KIND_END:
            index = (record >> 28) & 15
            verdict = (record >> 26) & 3
            users = symbol["users"][stream]
            if index < len(users) and not users[index]["done"]:
                self.release(stream, index, LOST if verdict == 3 else verdict)
                self.finish_if_complete()
        elif kind == KIND_ABORT:
            self.abort()


def run_lane(records, lane_index, transform=None, closed=False):
    """Output FIFO entries (50-bit {first, last, word}) in the order the RTL writes them.

    With closed set, the input FIFO is taken to close after the last record,
    which loses every user of the symbol in progress without an end marker.
    """
    lane = Lane(lane_index, transform)
    for record in records:
        lane.record(int(record))
    if closed:
        lane.abort()
    return lane.entries


__all__ = ["run_lane", "Lane", "FIRST", "LAST", "crc32_words"]
