import specref

# a legal header: 16 users on stream 3, a user ending at subcarrier 1,199, adjacent users
BASE_USERS = [
    [(0, 0, 12), (1, 12, 48), (2, 600, 600)],
    [],
    [(1, 0, 1200)],
    [(0, 12 * u, 12) for u in range(16)],
    [],
    [(2, 100, 1080), (0, 1188, 12)],
    [(1, 300, 648), (2, 948, 240)],
    [(2, 1104, 96)],
]


def users_with(stream, entries):
    users = [list(u) for u in BASE_USERS]
    users[stream] = entries
    return users


def base_words(symbol=17):
    return specref.header_words(symbol, BASE_USERS)


def with_entry(users, stream, user, raw):
    return specref.header_words(17, users, entries={16 * stream + user: raw})


ACCEPTED = {
    "base": base_words(),
    "empty": specref.header_words(0, [[] for _ in range(8)]),
    "adjacent users": specref.header_words(17, users_with(1, [(0, 0, 600), (1, 600, 600)])),
    "ends at 1199": specref.header_words(17, users_with(1, [(2, 1188, 12)])),
    "sixteen users": specref.header_words(17, users_with(0, [(2, 72 * u, 72) for u in range(16)])),
    "size 1152": specref.header_words(17, users_with(1, [(0, 48, 1152)])),
    "gap between users": specref.header_words(17, users_with(1, [(0, 5, 12), (1, 1000, 36)])),
}

REJECTED = {
    "count 17": specref.header_words(17, BASE_USERS, counts=[3, 0, 1, 17, 0, 2, 2, 1]),
    "count 31 on an empty stream": specref.header_words(17, BASE_USERS, counts=[3, 31, 1, 16, 0, 2, 2, 1]),
    "count below the list": specref.header_words(17, BASE_USERS, counts=[2, 0, 1, 16, 0, 2, 2, 1]),
    "modulation 3": with_entry(BASE_USERS, 0, 1, specref.pack_entry(3, 12, 48)),
    "size 84": specref.header_words(17, users_with(1, [(0, 0, 84)])),
    "size 1188": specref.header_words(17, users_with(1, [(0, 0, 1188)])),
    "size 132": specref.header_words(17, users_with(1, [(0, 0, 132)])),
    "size code 0": with_entry(BASE_USERS, 0, 0, specref.pack_entry_raw(0, 0, 0)),
    "size code 108": with_entry(users_with(1, [(0, 0, 12)]), 1, 0, specref.pack_entry_raw(0, 0, 108)),
    "size code 125": with_entry(users_with(1, [(0, 0, 12)]), 1, 0, specref.pack_entry_raw(0, 0, 125)),
    "reserved bit 0": with_entry(BASE_USERS, 0, 2, specref.pack_entry(2, 600, 600, reserved=1)),
    "reserved bit 3": with_entry(BASE_USERS, 3, 15, specref.pack_entry(0, 180, 12, reserved=8)),
    "unsorted": specref.header_words(17, users_with(1, [(0, 600, 12), (0, 0, 12)])),
    "same start": specref.header_words(17, users_with(1, [(0, 24, 12), (0, 24, 12)])),
    "overlap": specref.header_words(17, users_with(1, [(0, 0, 24), (0, 12, 12)])),
    "overlap by one": specref.header_words(17, users_with(1, [(0, 0, 48), (0, 47, 12)])),
    "past 1199": specref.header_words(17, users_with(1, [(0, 1188, 24)])),
    "start 1200": with_entry(users_with(1, [(0, 0, 12)]), 1, 0, specref.pack_entry(0, 1200, 12)),
    "start 2040": with_entry(users_with(1, [(0, 0, 12)]), 1, 0, specref.pack_entry(0, 2040, 12)),
    "unused slot": with_entry(BASE_USERS, 1, 0, specref.pack_entry(0, 0, 12)),
    "unused slot after list": with_entry(BASE_USERS, 0, 3, specref.pack_entry(0, 1188, 12)),
    "unused slot reserved bit": with_entry(BASE_USERS, 4, 15, 1),
}


def bad_crc():
    words = base_words()
    words[-1] ^= 0x8000_0000
    return words


REJECTED["bad crc"] = bad_crc()
REJECTED["bad entry bit"] = (lambda w: w[:3] + [w[3] ^ (1 << 30)] + w[4:])(base_words())


RULES = ("crc", "count", "modulation", "reserved", "size", "order", "range", "unused")


def reference_accepts(words, skip=()):
    """Header verdict from the rules of the input frame, with any rules in skip left out."""
    if "crc" not in skip and specref.crc32_words(words[:-1]) != words[-1]:
        return False
    counts = [(words[0] >> (5 * s)) & 0x1F for s in range(8)]
    raw = []
    for word in words[1:65]:
        raw += [word >> 24, word & 0xFFFFFF]
    for s in range(8):
        if "count" not in skip and counts[s] > 16:
            return False
        end = -1
        for u in range(16):
            entry = raw[16 * s + u]
            if u >= counts[s]:
                if "unused" not in skip and entry:
                    return False
                continue
            modulation, first, code = entry >> 22, (entry >> 11) & 0x7FF, (entry >> 4) & 0x7F
            if "modulation" not in skip and modulation == 3:
                return False
            if "reserved" not in skip and entry & 0xF:
                return False
            if "size" not in skip and 12 * code not in specref.SIZES:
                return False
            if "order" not in skip and first <= end:
                return False
            end = first + 12 * code - 1
            if "range" not in skip and end > 1199:
                return False
    return True
