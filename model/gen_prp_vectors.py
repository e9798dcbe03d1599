import argparse
import random
import sys
from pathlib import Path

from nie_model import (
    PAGE, MAX_PAGES, STATUS_INVALID_FIELD, STATUS_PRP_OFFSET,
    ScatterEntry, build_prp, list_address,
)

WINDOW_BASE = 0x0000004000020000
LIST_INDEX = 0
SEED = 20260
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "prp_vectors.txt"


def page_address(rng):
    if rng.random() < 0.5:
        return rng.randrange(0x10, 0x100000) * PAGE
    return rng.randrange(0x100000, 0x1000000000000) * PAGE


def valid_list(rng, pages, entries, sector_4k, offset=None):
    """A list of the given page and entry count that passes every check, or None."""
    sector = PAGE if sector_4k else 512
    if offset is None:
        chance = 0.3 if sector_4k else 0.6
        offset = rng.randrange(1, PAGE // 4) * 4 if rng.random() < chance else 0
    if entries > pages:
        return None

    # Pages of each entry, the last one last
    split = sorted(rng.sample(range(1, pages), entries - 1)) if entries > 1 else []
    counts = [b - a for a, b in zip([0] + split, split + [pages])]

    lengths = []
    for index, count in enumerate(counts):
        start = offset if index == 0 else 0
        if index < len(counts) - 1:
            lengths.append(count * PAGE - start)
        else:
            low = (count - 1) * PAGE - start + 4
            high = count * PAGE - start
            total_before = sum(lengths)
            choices = [t for t in range(low, high + 1, 4) if (total_before + t) % sector == 0]
            if not choices:
                return None
            lengths.append(rng.choice(choices))

    addresses = []
    for index in range(len(counts)):
        base = page_address(rng)
        addresses.append(base + (offset if index == 0 else 0))
    total = sum(lengths)
    nlb = total // sector - 1
    scatter = [ScatterEntry(a, n) for a, n in zip(addresses, lengths)]
    scatter[-1].last = True
    return sector_4k, nlb, scatter


def random_valid(rng, pages, entries=None, sector_4k=None):
    for _ in range(1000):
        count = min(entries, pages) if entries else rng.randint(1, min(4, pages))
        four_k = rng.random() < 0.5 if sector_4k is None else sector_4k
        case = valid_list(rng, pages, count, four_k)
        if case:
            return case
    raise RuntimeError(f"no valid list of {pages} pages")


# REJECTIONS

def misaligned_address(rng):
    sector_4k, nlb, scatter = random_valid(rng, rng.randint(1, 8), sector_4k=False)
    scatter[0].address += rng.choice([1, 2, 3])
    return sector_4k, nlb, scatter


def misaligned_length(rng):
    sector_4k, nlb, scatter = random_valid(rng, rng.randint(1, 8), entries=1)
    scatter[0].length += rng.choice([1, 2, 3])
    return sector_4k, nlb, scatter


def later_entry_off_page(rng):
    sector_4k, nlb, scatter = random_valid(rng, rng.randint(2, 12), entries=rng.randint(2, 4))
    index = rng.randrange(1, len(scatter))
    scatter[index].address += rng.choice([4, 0x200, 0x800, 0xFFC])
    return sector_4k, nlb, scatter


def earlier_entry_ends_off_page(rng):
    while True:
        sector_4k, nlb, scatter = random_valid(rng, rng.randint(3, 12),
                                               entries=rng.randint(2, 4), sector_4k=False)
        index = rng.randrange(0, len(scatter) - 1)
        cut = rng.choice([4, 0x200, 0x800])
        if scatter[index].length > cut:
            scatter[index].length -= cut
            scatter[-1].length += cut
            return sector_4k, nlb, scatter


def total_short(rng):
    sector_4k, nlb, scatter = random_valid(rng, rng.randint(1, 20))
    return sector_4k, nlb + rng.randint(1, 4), scatter


def total_long(rng):
    nlb = 0
    while nlb == 0:
        sector_4k, nlb, scatter = random_valid(rng, rng.randint(2, 20))
    return sector_4k, nlb - rng.randint(1, nlb), scatter


def wrong_sector_size(rng):
    sector_4k, nlb, scatter = random_valid(rng, rng.randint(1, 16))
    return not sector_4k, nlb, scatter


def too_many_pages(rng):
    pages = rng.choice([66, 66, 67, 80, 128])
    for _ in range(1000):
        case = valid_list(rng, pages, rng.randint(1, 4), rng.random() < 0.5)
        if case:
            return case
    raise RuntimeError("no long list")


def shape_and_total(rng):
    sector_4k, nlb, scatter = later_entry_off_page(rng)
    return sector_4k, nlb + 3, scatter


REJECTIONS = [
    (misaligned_address, STATUS_PRP_OFFSET, 8),
    (misaligned_length, STATUS_PRP_OFFSET, 6),
    (later_entry_off_page, STATUS_PRP_OFFSET, 8),
    (earlier_entry_ends_off_page, STATUS_PRP_OFFSET, 8),
    (total_short, STATUS_INVALID_FIELD, 6),
    (total_long, STATUS_INVALID_FIELD, 6),
    (wrong_sector_size, STATUS_INVALID_FIELD, 8),
    (too_many_pages, STATUS_INVALID_FIELD, 6),
    (shape_and_total, STATUS_PRP_OFFSET, 4),
]


# EDGE CASES

def edge_cases():
    sixty_five = [ScatterEntry(0x80000000, MAX_PAGES * PAGE, True)]
    offset_sixty_five = [ScatterEntry(0x80000800, 64 * PAGE, True)]
    offset_sixty_six = [ScatterEntry(0x80000800, 64 * PAGE + 0xA00, True)]
    two_by_offset = [ScatterEntry(0x1234_5000_0E00, 0x400, True)]
    last_byte_page = [ScatterEntry(0x7FFC, 0x4, False), ScatterEntry(0x9000, 0x1FC, True)]
    four_entries = [ScatterEntry(0x10000, 0x1000), ScatterEntry(0x30000, 0x2000),
                    ScatterEntry(0x50000, 0x1000), ScatterEntry(0x70000, 0x1000, True)]
    return [
        ((True, 64, sixty_five), None),
        ((False, 511, offset_sixty_five), None),
        ((False, 516, offset_sixty_six), STATUS_INVALID_FIELD),
        ((False, 1, two_by_offset), None),
        ((False, 0, last_byte_page), None),
        ((True, 4, four_entries), None),
        ((False, 39, four_entries), None),
        ((False, 0, [ScatterEntry(0x10000, 0x200, True)]), None),
        ((True, 0, [ScatterEntry(0x10000, 0x1000, True)]), None),
        ((True, 0, [ScatterEntry(0x10200, 0x1000, True)]), None),
        ((True, 0, [ScatterEntry(0x10200, 0xE00, True)]), STATUS_INVALID_FIELD),
        ((False, 7, [ScatterEntry(0x10000, 0x800), ScatterEntry(0x20000, 0x800, True)]),
         STATUS_PRP_OFFSET),
    ]


# OUTPUT

def verdict_line(sector_4k, nlb, scatter):
    verdict = build_prp(scatter, nlb, sector_4k, list_address(WINDOW_BASE, LIST_INDEX))
    fields = [int(sector_4k), nlb, len(scatter)]
    for entry in scatter:
        fields += [entry.address, entry.length]
    entries = verdict.list_entries
    fields += [int(verdict.ok), verdict.status, verdict.prp1, verdict.prp2, len(entries)]
    fields += entries
    return verdict, " ".join(f"{value:x}" for value in fields)


def generate():
    rng = random.Random(SEED)
    cases = []

    # Valid lists, every page count
    for pages in range(1, MAX_PAGES + 1):
        cases.append((random_valid(rng, pages), None))
    for _ in range(60):
        pages = rng.choice([1, 2, 3, 4, 8, 16, 17, 33, 64, 65])
        cases.append((random_valid(rng, pages), None))

    cases += edge_cases()

    for make, status, count in REJECTIONS:
        for _ in range(count):
            cases.append((make(rng), status))

    lines = ["# generated by model/gen_prp_vectors.py",
             f"# window base {WINDOW_BASE:016x}, list {LIST_INDEX}; fields: sector_4k nlb "
             "n_entries {addr len} ok status prp1 prp2 n_list {entry}"]
    for (sector_4k, nlb, scatter), expected in cases:
        for entry in scatter:
            entry.last = False
        scatter[-1].last = True
        verdict, line = verdict_line(sector_4k, nlb, scatter)
        if expected is None and not verdict.ok:
            raise RuntimeError(f"valid case rejected: {line}")
        if expected is not None and verdict.status != expected:
            raise RuntimeError(f"case gave {verdict.status:04x}, wanted {expected:04x}: {line}")
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed file")
    parser.add_argument("--output", type=Path, default=OUTPUT)
    args = parser.parse_args()
    text = generate()
    if args.check:
        if not args.output.exists() or args.output.read_text() != text:
            print(f"{args.output} differs from its generator", file=sys.stderr)
            return 1
        print(f"{args.output} matches, {text.count(chr(10)) - 2} cases")
        return 0
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"wrote {args.output}, {text.count(chr(10)) - 2} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
