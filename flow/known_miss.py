def verdict(over, known_miss, passed):
    # a listed miss that has come within the device must leave the list
    fixed = [name for name in known_miss if name not in over]
    missed = [name for name in over if name in known_miss]
    over = [name for name in over if name not in known_miss]
    for name in missed:
        print(f"KNOWN MISS: {name} over the device, listed in the README's known issues")
    if fixed:
        print("FAIL: within the device but listed as a known miss: " + ", ".join(fixed))
        return 1
    if over:
        print("FAIL: over the device: " + ", ".join(over))
        return 1
    print("PASS: " + passed + (" apart from the known misses" if missed else ""))
    return 0
