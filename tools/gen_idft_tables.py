#!/usr/bin/env python3
"""Generate rtl/idft/idft_tables.svh from model/idft.py.

With --check the generator also runs the engine's address and twiddle
sequences on a memory image, lane by lane as the RTL does, and compares the
result with model.idft.transform for every size.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from model import idft  # noqa: E402

RADIX_CODE = {4: 0, 2: 1, 3: 2, 5: 3}
TABLE_CODE = {2: 0, 3: 1, 5: 2}


def size_fields(size):
    a, b, c = idft.factors(size)
    n1, n2, n3 = 2 ** a, 3 ** b, 5 ** c
    spans, _, inverse = idft.layout(size)
    v1, v2, v3 = inverse
    return {
        "quarter": size // 4,
        "passes": len(idft.plan(size)),
        "a": a,
        "b": b,
        "c": c,
        "w5lo": n2 if c else 0,
        "w5hi": 5 * n2 if c == 2 else 0,
        "n2": n2,
        "n23": n2 * n3,
        "v1": v1,
        "v2": v2 if b else 0,
        "v3n2": (v3 * n2) if c else 0,
    }


def pass_fields(size):
    """Iterator settings of every pass."""
    rows = []
    stride = 1
    spans, _, _ = idft.layout(size)
    field = {2: 1, 3: spans[0] // 4, 5: spans[0] // 4 * spans[1]}
    for number, p in enumerate(idft.plan(size)):
        if number == 0:
            rows.append(dict(radix=4, stride=1, span=1, table=0, dstep=0, lunit=0, shift=p.shift, factor=2))
            continue
        if p.factor == 2:
            dstep, lunit = 4 * p.twiddle_unit, p.twiddle_unit
        else:
            dstep, lunit = p.twiddle_unit, 0
        if p.lower == 1:
            dstep = lunit = 0
        if stride == field[p.factor]:
            dstep = 0
        rows.append(dict(radix=p.radix, stride=stride, span=field[p.factor], table=TABLE_CODE[p.factor],
                         dstep=dstep, lunit=lunit, shift=p.shift, factor=p.factor))
        stride *= p.radix
    return rows


def permute_two(a, low):
    """Factor-two memory index above the lane digit, from the low a-2 bits of n1."""
    n1 = low
    m = idft.digit_reverse(n1, idft.radices(2 ** a * 3)[2])
    return m >> 2


# layout simulation of the RTL

def simulate(i, q, size):
    spans, rads, inverse = idft.layout(size)
    quarter = size // 4
    memory_r = np.zeros((quarter, 4), dtype=np.int64)
    memory_i = np.zeros((quarter, 4), dtype=np.int64)
    f = size_fields(size)
    a = f["a"]

    # input placement with the writer's counters
    n1 = 0
    d3 = [0] * 5
    d5 = [0] * 2
    for k in range(size):
        lane = n1 >> (a - 2)
        a2 = permute_two(a, n1 & ((1 << (a - 2)) - 1))
        a3 = sum(d * 3 ** pos for pos, d in enumerate(d3))
        a35 = a3 + d5[0] * f["w5lo"] + d5[1] * f["w5hi"]
        address = a2 + (a35 << (a - 2))
        memory_r[address, lane] = i[k]
        memory_i[address, lane] = q[k]
        n1 = (n1 + 1) & (2 ** a - 1)
        pos = f["b"] - 1
        while pos >= 0:
            d3[pos] += 1
            if d3[pos] < 3:
                break
            d3[pos] = 0
            pos -= 1
        pos = f["c"] - 1
        while pos >= 0:
            d5[pos] += 1
            if d5[pos] < 5:
                break
            d5[pos] = 0
            pos -= 1

    tables = {code: idft.twiddle_table(factor) for factor, code in TABLE_CODE.items()}
    plan = idft.plan(size)
    for number, cfg in enumerate(pass_fields(size)):
        r = cfg["radix"]
        cos, sin = tables[cfg["table"]]
        out_r = np.zeros_like(memory_r)
        out_i = np.zeros_like(memory_i)
        seen = np.zeros(quarter, dtype=bool)
        if number == 0:
            # lane butterfly, written straight back
            for address in range(quarter):
                yr, yi, _ = idft.butterfly(4, list(memory_r[address]), list(memory_i[address]))
                out_r[address] = idft.saturate(2 * np.array(yr))
                out_i[address] = idft.saturate(2 * np.array(yi))
            memory_r, memory_i = out_r, out_i
            continue
        hi = lo = lo_other = lo_f = dacc = 0
        for group in range(quarter // r):
            base = hi + lo
            addresses = [base + j * cfg["stride"] for j in range(r)]
            xr = np.zeros((r, 4), dtype=np.int64)
            xi = np.zeros((r, 4), dtype=np.int64)
            for j, address in enumerate(addresses):
                assert not seen[address]
                seen[address] = True
                rr = memory_r[address].copy()
                ri = memory_i[address].copy()
                for t in range(4):
                    e = j * (dacc + t * cfg["lunit"])
                    assert e < len(cos)
                    wr, wi = int(cos[e]), int(sin[e])
                    half = 1 << (idft.TWIDDLE_FRAC - 1)
                    xr[j, t] = idft.saturate((int(rr[t]) * wr - int(ri[t]) * wi + half) >> idft.TWIDDLE_FRAC)
                    xi[j, t] = idft.saturate((int(rr[t]) * wi + int(ri[t]) * wr + half) >> idft.TWIDDLE_FRAC)
            for t in range(4):
                yr, yi, scale = idft.butterfly(r, [np.int64(v) for v in xr[:, t]], [np.int64(v) for v in xi[:, t]])
                if scale == 0:
                    yr = [v << idft.GUARD for v in yr]
                    yi = [v << idft.GUARD for v in yi]
                shift = cfg["shift"]
                for j, address in enumerate(addresses):
                    out_r[address, t] = idft.saturate(idft.round_shift(yr[j], idft.GUARD + shift))
                    out_i[address, t] = idft.saturate(idft.round_shift(yi[j], idft.GUARD + shift))
            # iterator step
            lo += 1
            lo_other += 1
            if lo_other == cfg["span"]:
                lo_other = 0
                lo_f += 1
                dacc += cfg["dstep"]
            if lo == cfg["stride"]:
                lo = lo_other = lo_f = dacc = 0
                hi += cfg["stride"] * r
        assert seen.all()
        memory_r, memory_i = out_r, out_i
        assert plan[number].radix == r

    # readout with the per-lane accumulators
    n1m = 2 ** a - 1
    result_r = np.zeros(size, dtype=np.int64)
    result_i = np.zeros(size, dtype=np.int64)
    k1 = [(lane * f["v1"]) & n1m for lane in range(4)]
    k2 = [(lane * f["v2"]) % f["n2"] for lane in range(4)]
    k3 = [(lane * f["v3n2"]) % f["n23"] for lane in range(4)]
    s1 = (4 * f["v1"]) & n1m
    s2 = (4 * f["v2"]) % f["n2"]
    s3 = (4 * f["v3n2"]) % f["n23"]
    for beat in range(quarter):
        for lane in range(4):
            bank = k1[lane] & 3
            address = (k1[lane] >> 2) + ((k2[lane] + k3[lane]) << (a - 2))
            result_r[4 * beat + lane] = memory_r[address, bank]
            result_i[4 * beat + lane] = memory_i[address, bank]
            k1[lane] = (k1[lane] + s1) & n1m
            k2[lane] = (k2[lane] + s2) % f["n2"]
            k3[lane] = (k3[lane] + s3) % f["n23"]
    return result_r, result_i


def sv_hex(width, value):
    return "%d'h%x" % (width, value & ((1 << width) - 1))


RADIX5_SPLIT = {"k1": 10, "sa": 9, "sapb": 10, "samb": 4, "c3": 9}
RADIX3_SPLIT = 10


def split_scale(name, split):
    """Multiplier constant of the bits above the split.

    Terms below the split sum to (v >> split) * scale plus a function of the
    low bits. A single term one place beyond the split, with a plus sign, is
    folded in as ((v >> split) * (2 scale + 1)) >> 1, which is exact.
    """
    terms = [(sign, exponent - idft.GUARD) for sign, exponent in idft.CSD[name]]
    scale = sum(sign * 2 ** (split - k) for sign, k in terms if k <= split)
    beyond = [(sign, k) for sign, k in terms if k > split]
    if not beyond:
        return scale, False
    assert beyond == [(1, split + 1)], (name, beyond)
    return 2 * scale + 1, True


def check_split():
    """The split products equal the model's shift-and-add products for every
    input of 21 bits."""
    v = np.arange(-2 ** 20, 2 ** 20, dtype=np.int64)
    for name, split in RADIX5_SPLIT.items():
        scale, fold = split_scale(name, split)
        high = (v >> split) * scale
        if fold:
            high >>= 1
        low = idft.cmul(np.arange(2 ** split, dtype=np.int64), name)
        if not np.array_equal(idft.cmul(v, name), high + low[v & (2 ** split - 1)]):
            print("split product of %s differs from the model" % name)
            return 1
    print("split products match the model for %d constants" % len(RADIX5_SPLIT))

    # the radix-3 unit splits c3 at 10 on a k1 multiplier and adds the lower
    # part as 14 l - floor(l / 8) - tail(l >> 6), with tail(u) = u + (u >> 2)
    scale, fold = split_scale("c3", RADIX3_SPLIT)
    if fold or scale != split_scale("c3", RADIX5_SPLIT["c3"])[0]:
        print("radix-3 unit scale of c3 differs from IDFT_C3_SCALE")
        return 1
    low = v & (2 ** RADIX3_SPLIT - 1)
    tail = (low >> 6) + (low >> 8)
    if not np.array_equal(idft.cmul(v, "c3"), (v >> RADIX3_SPLIT) * scale + 14 * low - (low >> 3) - tail):
        print("radix-3 unit product of c3 differs from the model")
        return 1
    print("radix-3 unit product of c3 matches the model")
    return 0


def generate(command):
    out = []
    out.append("// generated by %s, do not edit" % command)
    out.append("")
    out.append("localparam int IDFT_GUARD = %d;" % idft.GUARD)
    out.append("")

    # size lookup
    out.append("function automatic logic [6:0] idft_size_index(input logic [6:0] size12);")
    out.append("  case (size12)")
    for index, size in enumerate(idft.SIZES):
        out.append("    7'd%d: return 7'd%d;" % (size // 12, index))
    out.append("    default: return 7'h7f;")
    out.append("  endcase")
    out.append("endfunction")
    out.append("")

    fields = [("quarter", 9), ("passes", 3), ("a", 4), ("b", 3), ("c", 2), ("w5lo", 5), ("w5hi", 8),
              ("n2", 8), ("n23", 9), ("v1", 8), ("v2", 8), ("v3n2", 9)]
    out.append("typedef struct packed {")
    for name, width in fields:
        out.append("  logic [%d:0] %s;" % (width - 1, name))
    out.append("} idft_size_t;")
    out.append("")
    out.append("function automatic idft_size_t idft_size_cfg(input logic [5:0] index);")
    out.append("  idft_size_t s;")
    out.append("  s = '0;")
    out.append("  case (index)")
    for index, size in enumerate(idft.SIZES):
        f = size_fields(size)
        for name, width in fields:
            assert 0 <= f[name] < 2 ** width, (size, name, f[name])
        assigns = " ".join("s.%s = %d;" % (name, f[name]) for name, _ in fields)
        out.append("    6'd%d: begin %s end" % (index, assigns))
    out.append("    default: ;")
    out.append("  endcase")
    out.append("  return s;")
    out.append("endfunction")
    out.append("")

    pfields = [("radix", 2), ("stride", 8), ("span", 8), ("table_id", 2), ("dstep", 7), ("lunit", 6), ("shift", 2)]
    out.append("typedef struct packed {")
    for name, width in pfields:
        out.append("  logic [%d:0] %s;" % (width - 1, name))
    out.append("} idft_pass_t;")
    out.append("")
    out.append("function automatic idft_pass_t idft_pass_cfg(input logic [5:0] index, input logic [2:0] number);")
    out.append("  idft_pass_t p;")
    out.append("  p = '0;")
    out.append("  case ({index, number})")
    for index, size in enumerate(idft.SIZES):
        for number, cfg in enumerate(pass_fields(size)):
            values = dict(radix=RADIX_CODE[cfg["radix"]], stride=cfg["stride"], span=cfg["span"],
                          table_id=cfg["table"], dstep=cfg["dstep"], lunit=cfg["lunit"], shift=cfg["shift"])
            for name, width in pfields:
                assert 0 <= values[name] < 2 ** width, (size, number, name, values[name])
            assigns = " ".join("p.%s = %d;" % (name, values[name]) for name, _ in pfields)
            out.append("    {6'd%d, 3'd%d}: begin %s end" % (index, number, assigns))
    out.append("    default: ;")
    out.append("  endcase")
    out.append("  return p;")
    out.append("endfunction")
    out.append("")

    # factor-two digit reversal above the lane digit
    out.append("function automatic logic [5:0] idft_permute_two(input logic [3:0] a, input logic [5:0] low);")
    out.append("  logic [5:0] m;")
    out.append("  m = '0;")
    out.append("  case (a)")
    for a in range(2, 9):
        width = a - 2
        bits = []
        for bit in range(width):
            source = None
            for src in range(width):
                if permute_two(a, 1 << src) == 1 << bit:
                    source = src
            assert source is not None
            bits.append((bit, source))
        for value in range(1 << width):
            expect = permute_two(a, value)
            got = sum(((value >> src) & 1) << bit for bit, src in bits)
            assert expect == got
        if bits:
            out.append("    4'd%d: begin %s end" % (a, " ".join("m[%d] = low[%d];" % b for b in bits)))
    out.append("    default: ;")
    out.append("  endcase")
    out.append("  return m;")
    out.append("endfunction")
    out.append("")

    # twiddles, cosine in 35:18 and sine in 17:0, each table whole at its own
    # quarter of a 1,024-entry block RAM: W256 at 0, W243 at 256, W25 at 512
    entries = []
    for code, factor in sorted((code, factor) for factor, code in TABLE_CODE.items()):
        cos, sin = idft.twiddle_table(factor)
        base = 256 * code
        entries.extend([(0, 0)] * (base - len(entries)))
        entries.extend((int(c), int(s)) for c, s in zip(cos, sin))
    rows = ["  {%s, %s}" % (sv_hex(18, c), sv_hex(18, s)) for c, s in reversed(entries)]
    out.append("localparam int IDFT_TWIDDLE_ENTRIES = %d;" % len(entries))
    out.append("")
    out.append("localparam logic [%d:0][35:0] IDFT_TWIDDLE = {" % (len(entries) - 1))
    out.append(",\n".join(rows))
    out.append("};")
    out.append("")

    # radix-5 constant products: a MULT18X18D on the bits above the split and a
    # table of the exact product of the bits below it. sa and c3 share one
    # multiplier and one table, because radix-3 butterflies run on the radix-5
    # unit with c3 in place of sa
    for name, split in RADIX5_SPLIT.items():
        if name != "c3":
            out.append("localparam int IDFT_%s_SPLIT = %d;" % (name.upper(), split))
    out.append("")
    for name in ("k1", "sapb", "samb"):
        split = RADIX5_SPLIT[name]
        scale, fold = split_scale(name, split)
        out.append("function automatic logic signed [27:0] cm_%s_high(input logic signed [20:0] v);" % name)
        if fold:
            out.append("  return 28'((29'(v >>> %d) * 29'sd%d) >>> 1);" % (split, scale))
        else:
            out.append("  return 28'(v >>> %d) * 28'sd%d;" % (split, scale))
        out.append("endfunction")
        out.append("")
    assert RADIX5_SPLIT["sa"] == RADIX5_SPLIT["c3"]
    for name in ("sa", "c3"):
        scale, fold = split_scale(name, RADIX5_SPLIT[name])
        out.append("localparam logic signed [17:0] IDFT_%s_SCALE = 18'sd%d;" % (name.upper(), scale if fold else 2 * scale))
    out.append("")

    def low_table(name):
        split = RADIX5_SPLIT[name]
        low = idft.cmul(np.arange(2 ** split, dtype=np.int64), name)
        assert 0 <= low.min() and low.max() < 2 ** 17
        return [int(value) for value in low]

    for name, entries in (("K1", low_table("k1")), ("SAPB", low_table("sapb")), ("SAMB", low_table("samb")),
                          ("SA_C3", low_table("sa") + low_table("c3"))):
        rows = ["  %s" % sv_hex(18, value) for value in reversed(entries)]
        out.append("localparam logic [%d:0][17:0] IDFT_%s_LOW = {" % (len(entries) - 1, name))
        out.append(",\n".join(rows))
        out.append("};")
        out.append("")
    return "\n".join(out).rstrip() + "\n"


def check():
    rng = np.random.default_rng(7)
    for size in idft.SIZES:
        for trial in range(2):
            if trial == 0:
                i = rng.integers(-32768, 32768, size)
                q = rng.integers(-32768, 32768, size)
            else:
                i = np.round(rng.standard_normal(size) * 5800).astype(np.int64)
                q = np.round(rng.standard_normal(size) * 5800).astype(np.int64)
            expect = idft.transform(i, q, size)
            got = simulate(i, q, size)
            if not (np.array_equal(expect[0], got[0]) and np.array_equal(expect[1], got[1])):
                print("layout simulation differs from the model at size %d" % size)
                return 1
    print("layout simulation matches the model for %d sizes" % len(idft.SIZES))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="rtl/idft/idft_tables.svh")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if args.check:
        return check_split() or check()
    text = generate("tools/gen_idft_tables.py --out %s" % args.out)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
