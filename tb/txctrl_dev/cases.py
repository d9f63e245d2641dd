import random

from model import link_out as lo


def llr_word_count(modulation, size):
    bits = size * (2, 4, 6)[modulation] * 5
    return -(-bits // 48)


def random_symbol(rng, symbol, max_users=16, flag_rate=0.1):
    """Lane entry lists of one symbol, every stream with a random user mix."""
    lanes = []
    for lane in range(lo.LANES):
        entries = []
        for stream in (2 * lane, 2 * lane + 1):
            users = rng.randint(0, max_users)
            for user in range(users):
                modulation = rng.randint(0, 2)
                size = 12 * rng.choice([1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25])
                status = lo.GOOD if rng.random() >= flag_rate else rng.choice([lo.CORRUPT, lo.LOST])
                count = llr_word_count(modulation, size) if status == lo.GOOD else 0
                llr = [rng.getrandbits(48) for _ in range(count)]
                words = lo.make_packet(stream, user, symbol, modulation, size // 12, status,
                                       rng.getrandbits(48), llr)
                entries += lo.packet_entries(words)
        entries.append(lo.symbol_end_entry(symbol))
        lanes.append(entries)
    return lanes


def random_case(seed, symbols=3, first_symbol=0, max_users=16, spacing=0, burst=0):
    """Entries and arrival cycles of several symbols on four lanes.

    With spacing zero every entry is present from reset. Otherwise symbol k
    starts arriving at cycle k * spacing and each lane writes one entry per
    cycle in bursts of random length with random gaps.
    """
    rng = random.Random(seed)
    lanes = [[] for _ in range(lo.LANES)]
    arrivals = [[] for _ in range(lo.LANES)]
    for k in range(symbols):
        parts = random_symbol(rng, (first_symbol + k) & 0xFF, max_users)
        for lane in range(lo.LANES):
            time = max(k * spacing, arrivals[lane][-1] + 1 if arrivals[lane] else 0)
            for entry in parts[lane]:
                if spacing and burst and rng.random() < 1.0 / burst:
                    time += rng.randint(1, 3 * burst)
                lanes[lane].append(entry)
                arrivals[lane].append(time if spacing else 0)
                time += 1 if spacing else 0
    return lanes, arrivals


def end_queue_case(ahead, first_symbol=254, symbols=5, start=400, spacing=300, seed=40):
    """Entries and arrival cycles with one lane several symbols ahead of the rest.

    The lane given by ahead holds every entry from reset, so its symbol-end
    queue fills while the other lanes still wait for their first entry, which
    arrives at cycle start. Symbol k reaches the other lanes at
    start + k * spacing. Each stream sends one QPSK user of 12 per symbol.
    """
    rng = random.Random(seed)
    lanes = [[] for _ in range(lo.LANES)]
    arrivals = [[] for _ in range(lo.LANES)]
    for k in range(symbols):
        symbol = (first_symbol + k) & 0xFF
        for lane in range(lo.LANES):
            time = 0 if lane == ahead else start + k * spacing
            for stream in (2 * lane, 2 * lane + 1):
                llr = [rng.getrandbits(48) for _ in range(llr_word_count(0, 12))]
                words = lo.make_packet(stream, k, symbol, 0, 1, lo.GOOD, rng.getrandbits(48), llr)
                lanes[lane] += lo.packet_entries(words)
            lanes[lane].append(lo.symbol_end_entry(symbol))
            arrivals[lane] += [time] * (len(lanes[lane]) - len(arrivals[lane]))
    return lanes, arrivals


def numbered_case(seed, numbers, spacing=3000, burst=6, first_cycle=0, max_users=8, missing_end=None):
    """Entries and arrival cycles of symbols with the given numbers in order.

    Symbol k starts arriving at first_cycle + k * spacing. missing_end names
    (lane, k) whose symbol-end entry is left out, as a FIFO flush leaves it.
    """
    rng = random.Random(seed)
    lanes = [[] for _ in range(lo.LANES)]
    arrivals = [[] for _ in range(lo.LANES)]
    for k, number in enumerate(numbers):
        parts = random_symbol(rng, number & 0xFF, max_users)
        for lane in range(lo.LANES):
            entries = parts[lane][:-1] if missing_end == (lane, k) else parts[lane]
            time = max(first_cycle + k * spacing, arrivals[lane][-1] + 1 if arrivals[lane] else 0)
            for entry in entries:
                if rng.random() < 1.0 / burst:
                    time += rng.randint(1, 3 * burst)
                lanes[lane].append(entry)
                arrivals[lane].append(time)
                time += 1
    return lanes, arrivals
